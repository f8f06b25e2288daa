# ============================================================================
# Makefile  Manacor-RFC build, test and sign-off targets
# ============================================================================

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
# Levels signed off: the slice and the final top, the control interface ECO
# of the top. signoff/manacor_rfc.toml judges the top's start layout, release
# 1.0.1's, signoff/manacor_rfc_eco.toml the functional ECO, release 1.1's,
# and signoff/manacor_rfc_grid.toml the grid change, release 1.2's.
LEVELS   := rfc_slice manacor_rfc_ctrl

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

bench: ctrl-source
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

mutants: ctrl-source
	$(SIGNOFF) run signoff/rfc_slice.toml --only mutants --out build/signoff/rfc_slice.mutants
	$(SIGNOFF) run signoff/manacor_rfc_ctrl.toml --only mutants --out build/signoff/manacor_rfc_ctrl.mutants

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
# if any did. The slice's sign-off runs beside the top's layout, and the
# hand-off beside the own checks, since neither reads what the other writes.
# Call it without -j: a parallel make hands its job slots down to the flow,
# whose stages named together (the ECO's report and GDS) must run in turn.
# Layouts repeat exactly only at the thread count that built them: the
# slice was built at 8 threads, the top of run r20 and its ECO at 7, and
# the functional ECO of run r28, the grid change of run r30 and the control
# interface ECO of run r35 at the 8, 4 and 8 that Makefile.eco pins.
# RUN names the run in the hand-off's manifest; without it, make signoff
# names the run by the checkout's commit
signoff_run   := $(or $(RUN),$(shell git rev-parse --short=12 HEAD 2>/dev/null))
SIGNOFF_CORES ?= 8
SLICE_CORES   ?= 8
TOP_CORES     ?= 7
CHECK_JOBS    ?= 6
ECO_CHECK_CORES ?= 4

.PHONY: signoff-top-layout signoff-eco-checks signoff-after

signoff:
	@[ -n "$(signoff_run)" ] || { echo "signoff: no run name; give RUN, for example RUN=r14, or run in a git checkout"; exit 1; }
	$(MAKE) slice-final FLOW_CORES=$(SLICE_CORES)
	$(MAKE) slice-abstract FLOW_CORES=$(SLICE_CORES)
	$(MAKE) signoff-level-rfc_slice & slice=$$!; \
	$(MAKE) signoff-top-layout; layout=$$?; \
	wait $$slice; \
	exit $$layout
	$(MAKE) signoff-eco-checks & eco=$$!; \
	$(MAKE) signoff-level-manacor_rfc_ctrl; ctrl=$$?; \
	wait $$eco; \
	exit $$ctrl
	status=0; \
	$(MAKE) -k -j $(CHECK_JOBS) signoff-after RUN=$(signoff_run) || status=1; \
	$(MAKE) ir-map || status=1; \
	for level in $(LEVELS) manacor_rfc_eco manacor_rfc_grid; do \
	  if [ -e build/signoff/$$level.failed ]; then echo "signoff: $$level did not pass"; status=1; fi; \
	done; \
	exit $$status

# The start layout of release 1.0.1 at its own thread counts, then the
# functional ECO on it, the grid change on that and the control interface
# ECO last, at the counts pinned in Makefile.eco, and a check that the
# committed bump feed points are the grid's
signoff-top-layout:
	$(MAKE) top-final FLOW_CORES=$(TOP_CORES)
	$(MAKE) top-eco ECO_CORES=$(TOP_CORES)
	$(MAKE) top-resynth FLOW_CORES=$(TOP_CORES)
	$(MAKE) top-func-eco
	$(MAKE) top-grid-eco
	$(MAKE) top-grid-sources-check
	$(MAKE) top-resynth-ctrl FLOW_CORES=$(TOP_CORES)
	$(MAKE) top-ctrl-eco

# The functional ECO of release 1.1 and the grid change of release 1.2 keep
# their own checks of the change on their own databases, frozen against the
# layout before each and equiv against the RTL resynthesized; the rest of
# sign-off judges the control interface ECO, the final top. Their goals are
# left out, since the locked ones need a whole run's figures; the frozen
# runs print the figures that their own goals bound.
signoff-eco-checks: signoff-eco-checks-manacor_rfc_eco signoff-eco-checks-manacor_rfc_grid

signoff-eco-checks-%:
	mkdir -p build/signoff
	rm -f build/signoff/$*.failed
	$(SIGNOFF) run signoff/$*.toml -j $(ECO_CHECK_CORES) --only frozen,equiv --out build/signoff/$* || touch build/signoff/$*.failed

# One level's sign-off. A first run of the parasitics and power checks alone
# gives the copy that the faults of the whole run read, and the top's
# timing views, which a fault of the top checks, are written from it. A
# failed whole run is marked, and make signoff goes on to the other level.
# The own checks read the final top's views as the top's.
views_level = $(patsubst %_ctrl,%,$(patsubst %_grid,%,$(patsubst %_eco,%,$(1))))

# The final top's bench, equiv and faults read the patched copy of the
# sources, so it is written again before that level's runs
signoff-level-manacor_rfc_ctrl: ctrl-source

signoff-level-%:
	mkdir -p build/signoff
	rm -f build/signoff/$*.failed
	-$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only parasitics,power --out build/signoff/$*.views
	-$(MAKE) signoff-views LEVEL=$(call views_level,$*) SIGNOFF_RUN=build/signoff/$*.views
	$(if $(filter manacor_rfc%,$*),$(MAKE) top-timing-views || touch build/signoff/$*.failed)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$* || touch build/signoff/$*.failed
	-$(MAKE) signoff-views LEVEL=$(call views_level,$*) SIGNOFF_RUN=build/signoff/$*

signoff-after: handoff scan-sim reset-sim bist-netlist own-checks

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
