# ============================================================================
# Makefile  Manacor-RFC build, test and sign-off targets
# ============================================================================

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
LEVELS   := rfc_slice manacor_rfc

.PHONY: all test ci model-test vectors check-vectors bench mutants early signoff signoff-views clean

all: test

# ----------------------------------------------------------------------------
# Reference model and test content
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

vectors:
	$(PYTHON) model/gen_cases.py

check-vectors:
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Function checks of the sign-off command
# ----------------------------------------------------------------------------

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	$(SIGNOFF) run signoff/rfc_slice.toml --only mutants --out build/signoff/rfc_slice.mutants
	$(SIGNOFF) run signoff/manacor_rfc.toml --only mutants --out build/signoff/manacor_rfc.mutants

-include Makefile.flow
-include Makefile.handoff
-include Makefile.eco
-include Makefile.checks
-include Makefile.signoff-checks
-include Makefile.bist

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Both levels to GDS, the hand-off views, the sign-off command at each level
# and the project's own checks. Every step runs; the target fails at the end
# if any did.
# Layouts repeat exactly only at the thread count that built them: the
# slice was built at 8 threads, the top of run r20 and its ECO at 7.
SIGNOFF_CORES ?= 8
SLICE_CORES   ?= 8
TOP_CORES     ?= 7

signoff:
	$(MAKE) slice-abstract FLOW_CORES=$(SLICE_CORES)
	$(MAKE) top-final FLOW_CORES=$(TOP_CORES)
	$(MAKE) top-eco ECO_CORES=$(TOP_CORES)
	status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only parasitics,power --out build/signoff/$$level.views; \
	  $(MAKE) signoff-views LEVEL=$$level SIGNOFF_RUN=build/signoff/$$level.views; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	  $(MAKE) signoff-views LEVEL=$$level; \
	done; \
	$(MAKE) handoff RUN=$(RUN) || status=1; \
	$(MAKE) -k scan-sim reset-sim bist-netlist own-checks || status=1; \
	exit $$status

# The own checks and their faults read a level's final layout, netlist,
# parasitics and power from a copy of its last sign-off run, since every run
# empties its own folder first. make signoff takes a first copy from a run
# of the parasitics and power checks alone, so that the faults of the whole
# run find the level's own layout, parasitics and power.
SIGNOFF_RUN ?= build/signoff/$(LEVEL)

signoff-views:
	rm -rf build/signoff-views/$(LEVEL)
	mkdir -p build/signoff-views/$(LEVEL)
	cp -r $(SIGNOFF_RUN)/layout $(SIGNOFF_RUN)/parasitics build/signoff-views/$(LEVEL)/
	if [ -d $(SIGNOFF_RUN)/power ]; then cp -r $(SIGNOFF_RUN)/power build/signoff-views/$(LEVEL)/; fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test ci:
	scripts/ci_test.sh

clean:
	rm -rf build/*
