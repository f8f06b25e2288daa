.. ============================================================================
.. release.rst  Releases of Manacor-RFC
.. ============================================================================

====================
Manacor-RFC releases
====================

Release 1.2 is the last release: release 1.1 with the M8 and M9 bump
straps of the routed top widened by a metal-only change, which brings the
static drop at 1.25 times the worse workload to 2.54% and 2.47% (review
table, H11). Releases 1.1, 1.0.1 and 1.0 stay listed below with their
commits and rebuild commands.

1. Release 1.2
==============

1.1 The release
---------------

Release 1.2 is commit 866d6ab of this repository. Run r32 built it with
one ``make signoff RUN=r32 SIGNOFF_FLAGS=--release`` in a fresh clone of
that commit placed beside the locked specification, with build/ empty,
on a machine of this kind (15 cores, 47 GB), in 298 minutes, and make
exited with status 0. The target rebuilt release 1.1's slice and routed top
from the frozen RTL and scripts, ran the grid change on that top, signed
off the slice and the changed top, ran the functional ECO's own frozen and
equiv checks, built the hand-off views from the changed top and ran every
own check, which all passed. The clone's tree was clean after it. The run
is recorded in runs/r32_release.rst.

.. code-block:: text

   SIGNOFF PASS rfc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS manacor_rfc_grid: 32 passed; not applicable: antenna, rebuilt

Both runs applied the release bars, and the lock check compared the
locked limits (``signoff lock`` in the clone: LOCK PASS). The slice's
databases and views, release 1.1's routed top (func_eco/6_final.odb,
SHA-256 10d731c9...) and the changed top (grid_eco/6_final.odb,
70a8db15...) are the same files as runs r29 and r30. At the changed top,
frozen (netlist, placement, clock tree, pins, pin order, outline, M1 to M7
with V1 to V6, the two supply nets named as the exception) and equiv
pass, and the functional ECO's frozen and equiv pass on its own database.

1.2 What changed since 1.1
--------------------------

- The M8 and M9 bump straps of the top are 2.0 um wide in place of 1.6 um,
  at the same pitch and offset, with their cuts drawn again onto the M7
  straps that stay (review table, H11). The change is metal-only, made on
  release 1.1's routed top by make top-grid-eco (flow/grid_eco.tcl, 4
  threads pinned); no cell, signal wire or clock buffer changes. Metal on
  M8 and M9 grows by 25%, V7 cuts by 24% and V8 cuts by 56%.
- The top's sign-off configuration is signoff/manacor_rfc_grid.toml: the
  top's locked limits, the functional ECO's design and reference netlist,
  the bump feed points generated from the new grid
  (signoff/manacor_rfc_grid.bumps.toml, make top-grid-sources, checked by
  make top-grid-sources-check), [frozen] against release 1.1's database,
  goals holding every cell count at 0 and the rerouted nets at the two
  supply nets, and the faults of the own checks with the new
  grid_bumps_stale. make signoff runs signoff/manacor_rfc_eco.toml's
  frozen and equiv checks on the functional ECO's own database.
- make ir-drop holds the levels' summed drop at 1.25 times the worse
  workload to 2.70% on each rail, and to below 3% with each SRAM's power
  raised to an access in every cycle (the stricter reading). make
  ir-breakdown breaks the top's drop down by layer, and make ir-map draws
  it.
- The resynthesized netlist is the same file in every build folder, and
  make bist-rtl reads the functional ECO's own design file.
- The release run prints make's exit status.

1.3 The grid change's figures
-----------------------------

From run r32's reports, with release 1.1's (run r29) beside them:

=====================================  ==============  ==============
Figure                                 1.1 (r29)       1.2 (r32)
=====================================  ==============  ==============
signoff ir, top, 1 x functional        1.94%           1.63%
IR at 1.25 x, levels added, VDD / VSS  2.94% / 2.92%   2.54% / 2.47%
the same, stricter reading             3.27% / 3.28%   2.82% / 2.78%
setup slack, SS, every mode            +3.9 ps         +3.8 ps
hold slack, FF, every mode             +9.8 ps         +9.9 ps
flat timing, setup / hold              +2.9 / +3.8 ps  +2.8 / +3.6 ps
power, top with slices                 195.56 mW       195.56 mW
cells added, moved, resized, removed   --              0, 0, 0, 0
nets rerouted                          --              2 (VDD, VSS)
=====================================  ==============  ==============

The slice's figures are release 1.1's, on the same files. The breakdown
of the drop before and after the change is in runs/r30_grid_eco.rst.

1.4 What stands open in 1.2
---------------------------

signoff/pending is empty at both levels. The following stand open, each
listed in the README and, where it has one, in its review table row.

- The drop is solved with the bumps as ideal sources (no package or bump
  resistance), M8 and M9 at M7's sheet resistance, and no current-density
  limit, since the kit gives none. The breakdown's shares depend on the
  order in which layers are made ideal.
- The weaknesses of release 1.1 stand (section 2.4): the race runs' single
  tck phase, flow/func_eco.tcl's repeated code, the argued mutant
  survivors and the typical-only SRAM views.

1.5 How to rebuild 1.2
----------------------

As release 1.0 (section 4.5), at commit 866d6ab and with RUN=r32:

.. code-block:: sh

   git clone <repository> manacor && cd manacor
   git checkout 866d6ab
   mkdir -p /var/cache/manacor-build && ln -s /var/cache/manacor-build build
   make signoff RUN=r32 SIGNOFF_FLAGS=--release; echo "make exit status: $?"

Call it without -j. The slice is built at 8 threads, the start layout and
its post-route ECO at 7, the functional ECO at 8 and the grid change at 4
(pinned in Makefile.eco); these are the defaults. For the lock check to
compare, the clone must lie beside the locked specification; elsewhere the
check is not applicable.

2. Release 1.1
==============

2.1 The release
---------------

Release 1.1 is commit 15833c8 of this repository. Run r29 built it with
one ``make signoff RUN=r29 SIGNOFF_FLAGS=--release`` in a fresh clone of
that commit placed beside the locked specification, with build/ empty,
on this machine (15 cores, 47 GB), in 218 minutes. The target rebuilt
release 1.0.1's slice and routed top from the frozen RTL and scripts,
synthesized the patched RTL with the top's synthesis script, ran the
functional ECO on the routed top, signed off the slice and the ECO'd top,
built the hand-off views from the ECO'd top and ran every own check, which
all passed. The clone's tree was clean after it. The run is recorded in
runs/r29_release.rst.

.. code-block:: text

   SIGNOFF PASS rfc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS manacor_rfc_eco: 32 passed; not applicable: antenna, rebuilt

Both runs applied the release bars, and the lock check compared the
locked limits (``signoff lock`` in the clone: LOCK PASS). The slice's
databases and views and the top's start database (the post-route ECO's
eco/6_final.odb, SHA-256 43badcef163a6bd1...) are the same files as
release 1.0.1's run r26; the ECO'd database is the same file as run r28's,
which made the ECO in a working build. At the top, frozen (placement,
pins, pin order, outline and the clock tree but for the four new sinks)
and equiv (the layout against the resynthesized patched RTL) pass, and the
faults check sees the bench's race run and the gate-level race run fail
on release 1.0.1's start condition.

2.2 What changed since 1.0.1
----------------------------

- The BIST start race (review table, H8) is fixed. The sequencer starts
  BIST only once the request has been seen on clk in each of the four
  cycles before the start, so a block whose first beat is taken as the
  request arrives leaves the top before BIST starts. The request phase
  grows from 3 to 7 clk cycles, and request to done from 2,587 to 2,591
  cycles, with the datapath's drain on top as before. The interface
  specification, the specification and the test protocol state the wait;
  the integration notes no longer ask the SoC to stop the pixel stream
  before it requests BIST.
- The change is made as the requirements ask of a change to a frozen
  design: rtl/ and tb/ stay as frozen, and the RTL and bench changes are
  the patches eco/bist_start.patch and eco/bist_race_bench.patch, which
  make eco-source applies to a copy. The freeze commit is 94ec6b6. The
  slice does not change.
- The bench's two BIST runs gain the start race: a block's first beat on
  the first to fourth clk edge after the request's tck edge, and pixels
  offered through a whole run; every block that the top took must leave
  with the model's code before the protocol's core reset.
- The top's layout is release 1.0.1's routed top, rebuilt by make file for
  file, with a functional ECO (make top-func-eco: flow/func_eco.tcl with
  eco/bist_start.tcl, 8 threads pinned): ten cells in free sites beside the
  BIST sequencer, no start cell moved, resized or removed, the four new
  flops scan flops on the sequencer's leaf clock, stitched after the
  nearest scan flop of that leaf (chain 53, now 376 flops), and 17 nets
  routed again. The stage's log lists each cell, pin and net it changed.
- The top's sign-off configuration is signoff/manacor_rfc_eco.toml: the
  top's locked limits, the settings shared with the start layout's
  configuration (signoff/manacor_rfc.common.toml), [frozen] against the
  start database with the four new clock sinks named, equiv with
  files.synth naming the resynthesis (make top-resynth), goals holding
  cells_moved, cells_resized and cells_removed at 0, and the faults
  bist_start_unwaited and bist_start_unwaited_race.
- make bist-netlist runs the race at gate level on the final netlist
  through the TAP (four runs, first beat on edges 1 to 4), and make
  bist-rtl runs it on the RTL.
- The hand-off, doc/pins.rst and the test protocol come from the ECO'd
  top (the top's chains are 372 to 376 flops).
- Release 1.1 also holds the work that landed after release 1.0.1 and
  before the ECO (section 3.1): the slice's extra bench checks the pass
  hand-over in every run, make handover-reach proves it by reachability
  (run r27, in CI), and the slice's fault back_end_slow ran at a release
  for the first time in r29.
- CI runs the ECO configuration's function checks on the patched RTL with
  the race runs, and the early sign-off of the resynthesized netlist.

2.3 The ECO's figures
---------------------

From the frozen check of run r29 against the start database, and the
reports of runs r26 and r29:

=============================  ===================  ===================
Figure                         1.0.1 (r26)          1.1 (r29)
=============================  ===================  ===================
cells added, moved             --                   10, 0
cells resized, removed         --                   0, 0
nets rerouted                  --                   46 (17 of the stage)
setup slack, SS, every mode    +3.9 ps              +3.9 ps
hold slack, FF, every mode     +9.9 ps              +9.8 ps
synthesized cells              11,507               11,200 (resynthesis)
placed cells                   17,441               17,451
power                          195.55 mW            195.56 mW
static IR drop, worse rail     1.94%                1.94%
IR at 1.25 x, levels added     2.94% / 2.92%        2.94% / 2.92%
flat timing, setup / hold      +2.9 / +4.2 ps       +2.9 / +3.8 ps
mutants, all and control       96.7% and 95.0%      96.7% and 95.0%
lines and branches             100% and 100%        100% and 100%
BIST request to done           2,587 cycles         2,591 cycles
=============================  ===================  ===================

The slice's figures are release 1.0.1's (section 3), on the same files.

2.4 What stands open in 1.1
---------------------------

signoff/pending is empty at both levels. The following stand open, each
listed in the README and, where it has one, in its review table row.

- The race runs place the BIST request at one tck phase and model no
  synchronizer metastability, so a first beat on the fourth clk edge is
  always refused and never taken; the gate-level race run sends its race
  block to slice 0 only, from an idle datapath.
- The resynthesized netlist's src attributes name the build folder's real
  path, so that file (not the layout) differs between build folders
  (runs/r29_release.rst, section 2).
- flow/func_eco.tcl repeats flow/eco.tcl's figures procedure, its
  detailed-route arguments and its extraction tail, since eco.tcl is a
  script of the frozen start layout; and make bist-rtl reads the frozen
  RTL list with the patched sequencer put in its place, rather than the
  ECO design's list (the same RTL for this ECO).
- The weaknesses of release 1.0.1 that this release does not touch stand:
  the slice's control survivors settled by reachability with an argument
  (H1.5), the survivor memory's write enable caught only by the slice's
  extra bench, which a release does not count (H1.4), the argued
  survivors (H1.1 to H1.3, H1.7, H1.8), the slice's port protocol items
  that its extra bench does not check, seeds 1 and 2 alone in the random
  run, the unloaded winner cost output and the typical-only SRAM views.

2.5 How to rebuild 1.1
----------------------

As release 1.0 (section 4.5), at commit 15833c8 and with RUN=r29:

.. code-block:: sh

   git clone <repository> manacor && cd manacor
   git checkout 15833c8
   mkdir -p /var/cache/manacor-build && ln -s /var/cache/manacor-build build
   make signoff RUN=r29 SIGNOFF_FLAGS=--release

Call it without -j. The slice is built at 8 threads (SLICE_CORES), the
start layout and its post-route ECO at 7 (TOP_CORES) and the functional
ECO at 8 (FUNC_ECO_CORES, pinned in Makefile.eco); these are the
defaults. For the lock check to compare, the clone must lie beside the
locked specification; elsewhere the check is not applicable.

3. Release 1.0.1
================

3.1 The release
---------------

Release 1.0.1 is commit 1ab8369 of this repository. Run r26 built it with
one ``make signoff RUN=r26 SIGNOFF_FLAGS=--release`` in a fresh clone of
that commit placed beside the locked specification, with build/ empty,
on this machine (15 cores, 47 GB), in 215 minutes. Both levels gave
SIGNOFF PASS with the release bars and the lock check comparing the
locked limits (LOCK PASS), every own check passed, the target exited
with 0 and the clone's tree was clean after it. Every database is the
same file as release 1.0's (SHA-256), and the GDS files are release 1.0's
with fixed header dates. The run is recorded in runs/r26_release.rst.

.. code-block:: text

   SIGNOFF PASS rfc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS manacor_rfc: 31 passed; not applicable: frozen, antenna, rebuilt

Its figures are release 1.0's (section 4.3), with the top's control
mutants at 95.0% (survivor 108 is caught by the axi run). The commits
after 1ab8369 change the documents and records, the slice's extra bench,
which a release does not count, and the slice's configuration entries
that go with it: every run of the extra bench checks the pass hand-over
from inside the pass control, its handover run replays the worst output
bursts found, and the fault back_end_slow (run by scripts/slice_bench.py)
shows the check failing (review table, H1.5). CI ran them; the fault ran
in a release run first in release 1.1's run r29 (section 2).

3.2 What changed since 1.0
--------------------------

Release 1.0.1 keeps the layouts of release 1.0: the RTL, the constraints
and the flow steps that build the databases are unchanged. It changes
tests, views, the build's bookkeeping and CI, as follows.

- The top's timing views are written as the slice's are, a hold and a
  setup session a corner, each clock-to-output table anchored at the
  top's own arrival with its pin wire, early in the fast view, setup at a
  160 ps input edge. make view-arcs holds them to the routed top at SS,
  FF and TT, and the fault top_view_one_session shows the check failing
  on views written the old way.
- The bench checks more: the class high_costs of test content (costs
  above 2^24) in the frames run, back-pressure and input gaps at each
  phase of a slice's pass in the hold run, moving AXI4-Lite payloads with
  the valids low and held response fields in the axi run, and pixels
  offered through a whole BIST run in the bist runs. A fault in the
  random run's drain, which left blocks missing for some seeds other than
  the two that the bench runs, is mended. The interface specification
  states the response fields' hold and the pixel port's refusal during
  BIST exactly. A second bench drives the slice's own ports (an extra
  bench of the slice's configuration). Each surviving mutant of release
  1.0 is killed, argued unobservable or listed open in the review table
  (H1.1 to H1.8).
- The fault inputs of the sign-off configurations live in
  tests/cases/faults.
- make slice-abstract reads the routed slice without running a flow step,
  and every final GDS gets fixed header dates, so the same database gives
  the same file.
- make signoff leaves the tree clean: the congestion picture is written
  into build/, and make congestion-picture copies a recorded run's.
- The post-route ECO takes its mean clock arrival from the sign-off
  helper that the constraints use. Runs r25 and r26 rebuilt the ECO's
  databases with it, the same files as release 1.0's.
- CI runs the function checks of both levels beside the flow lane (909 s
  on a fresh clone of c092f34, 955 s with the slice's extra bench), and
  make signoff runs the slice's sign-off beside the top's layout and the
  hand-off beside the own checks (run r26: 215 minutes against 306 for
  release 1.0).

3.3 What stands open in 1.0.1
------------------------------

The following stand open, each with its row in the review table.

- The BIST start race (H8): a block that starts on the second or third
  clk edge after the BIST request is missed by the idle check that starts
  BIST, and the core reset that follows BIST can drop it. The RTL does not
  change in this release, and the integration notes ask the SoC to stop
  the pixel stream before it requests BIST.
- Two surviving mutants of the slice's control draw are not settled:
  tail_to_back and back_started inverted (H1.5). They change no port
  while the back end of a pass ends before the next pass ends; the
  smallest margin found is 31 cycles, by a directed search over the
  output requests, and the slice's extra bench checks the hand-over in
  every run, but no proof bounds the back end's stalls. The survivor memory's write enable
  stuck at 1 (H1.4) is caught by the slice's extra bench, which the
  sign-off command does not count at a release. Three more of the slice's
  and two of the top's are argued unobservable (H1.1 to H1.3, H1.7,
  H1.8).
- The slice's own port protocol was not stated in the documents at
  1ab8369; the specification states it since (section 3.6), and the
  slice's extra bench checks all of it but the outputs during rst_n, a
  change of cfg_cand_enable between passes and the length of out_avail's
  pause.
- The random run checks seeds 1 and 2 only, and the two benches repeat
  their vector, clock and watchdog code.
- The winner compare's cost output has no load and is removed by
  synthesis.
- The SRAMs have typical views alone, so figures through them are
  estimates.

3.4 How to rebuild 1.0.1
------------------------

As release 1.0 (section 4.5), at commit 1ab8369 and with RUN=r26:

.. code-block:: sh

   git clone <repository> manacor && cd manacor
   git checkout 1ab8369
   mkdir -p /var/cache/manacor-build && ln -s /var/cache/manacor-build build
   make signoff RUN=r26 SIGNOFF_FLAGS=--release

Call it without -j. For the lock check to compare, the clone must lie
beside the locked specification; elsewhere the check is not applicable.

4. Release 1.0
==============

4.1 The release
---------------

Release 1.0 is commit 0c20676 of this repository. Run r24 built it
with one ``make signoff RUN=r24 SIGNOFF_FLAGS=--release`` in a fresh clone
of that commit, with build/ empty, on this machine (15 cores, 47 GB). The
target took both levels to GDS, ran the sign-off command with its release
bars at each level, built the hand-off views and ran every own check.
The commits after 0c20676 up to 2e21ab6 change only the records and the
documents that give its figures; the later ones belong to releases 1.0.1 and 1.1.
The run is recorded in runs/r24_release.rst.

4.2 What 1.0 holds
------------------

================================  ==========================================================
Item                              Where
================================  ==========================================================
RTL of both levels                rtl/ (frozen at commit a11cd13)
Constraints, every mode           constraints/ (func, shift, capture and bist, and the
                                  flow's own mode)
Flow to GDS                       flow/ and Makefile.flow (slice, its views, top), Makefile.eco
                                  (post-route ECO of the top)
Sign-off configuration            signoff/ (the specification's limits, unchanged;
                                  signoff/pending empty)
Hand-off views                    make handoff: GDS, LEF, Liberty at SS, FF and TT, netlist,
                                  SPEF at SS, FF and TT and the SDC of every mode of each
                                  level, with a manifest (build/handoff, built, not committed)
Pin order and scan chains         doc/pins.rst, written by scripts/pin_table.py
Specification, interface          doc/specification.rst, doc/interface.rst
Integration notes                 doc/integration.rst (test protocol, what the SoC supplies,
                                  estimates marked)
Review table                      doc/design_review.rst
Reference model and test content  model/, tests/cases/
Own checks                        scripts/, Makefile.checks, Makefile.signoff-checks,
                                  Makefile.bist
================================  ==========================================================

4.3 Figures of run r24
----------------------

Both levels gave SIGNOFF PASS with the release bars, with signoff/pending
empty:

.. code-block:: text

   SIGNOFF PASS rfc_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS manacor_rfc: 30 passed; not applicable: lock, frozen, antenna, rebuilt

=============================  ===================  ===================
Figure                         rfc_slice            manacor_rfc
=============================  ===================  ===================
setup slack, SS, every mode    +23.9 ps             +3.9 ps
hold slack, FF, every mode     +9.1 ps              +9.9 ps
synthesized cells              27,327               11,507
placed cells                   29,554               17,441
die area                       10,422 um2           138,317 um2
power                          23.33 mW             195.55 mW
static IR drop, worse rail     0.21%                1.94%
mutants, all and control       86.7% and 90.0%      96.7% and 90.0%
lines and branches             100% and 100%        100% and 100%
DRC, LVS                       clean                clean
=============================  ===================  ===================

The own checks of the same run:

=====================================  ==================================================
Own check                              Result of run r24
=====================================  ==================================================
scan-sim                               PASS: slice 16 chains of 354 to 355, top 128
                                       chains of 372 to 373, every chain intact
reset-sim                              PASS at both levels
bist-netlist                           PASS: 16 of 16 macros pass; the stuck bit in slice
                                       5's survivor memory reads back as fail 0x0800
                                       alone; request to done 2,587 clk cycles
flat-timing                            PASS every mode: setup +2.9 ps at SS, hold +4.2 ps
                                       at FF (func, capture, bist), +9.1 ps in shift
clock-skew                             PASS: slices within 10.0 ps of the top's mean,
                                       SRAMs within 29.9 ps, SS and FF
view-arcs                              PASS at SS, FF and TT (within 0.0 ps)
scan-in-exception                      PASS in func, capture and bist
slvt-share                             PASS: slice 20.8%, top 18.7%
ir-drop                                PASS: 2.94% VDD, 2.92% VSS at 1.25 x BIST,
                                       levels added
congestion-map                         PASS: 0 overflow in the centre channel
floorplan-final                        PASS: slice 32 checks, top 25 checks
=====================================  ==================================================

The README's targets table gives every target of the requirements with
these figures, and runs/r24_release.rst the tools' lines.

4.4 What stands open in 1.0
---------------------------

signoff/pending is empty: no target is open at either level. The
following weaknesses are known and stand in this release.

- Surviving mutants: six in the slice's draw and three in the top's
  (runs/r24_release.rst, section 3). No better test was written for them.
  Both draws pass their limits. This list said that one of them, bit 24
  of a candidate's cost in the winner compare, could be shown by a block
  whose candidate 0 cost lies above 2^24. That was wrong: the test
  content already held such blocks, and the mutant changes no output
  (review table, H1.1).
- The top's timing views hold one late clock-to-output arc for each
  output edge, without the output's pin wire, so hold on the top's outputs
  read through them is an estimate (integration notes, section 9).
- The SRAMs have typical views alone, read at every corner with a 10%
  derate: every path, power and IR figure through them is an estimate.
- make slice-abstract runs the slice's finish step again, and its GDS
  merge writes a new date into the header. A slice sign-off run taken
  before it no longer matches the GDS, and the top's levels check then
  fails. make signoff orders the steps so that this cannot happen; a run
  made by hand must repeat the slice's sign-off.
- The post-route ECO finds port registers with a list search and averages
  clock latencies with its own code beside the sign-off helper's. Both
  work as built and were left as they are.
- make signoff's congestion check writes its picture over the committed
  one in runs/pictures, so a clone's tree is not clean after the run.
- The lock check had nothing to compare in the release run's clone, which
  has no locked specification beside it. ``signoff lock`` in the working
  copy, on the same signoff/ files, gives LOCK PASS.
- Flat and sign-off hold on the top's input pix_data[148] read +4.2 and
  +9.9 ps. The difference lies in the register the port budget counts
  from (flat, the mean includes the slices' registers, 7.0 ps earlier at
  FF; record of runs r21 to r23, section 6). Both pass.

4.5 How to rebuild 1.0
----------------------

The rebuild needs the installed ``signoff`` command, OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, Python 3 with pytest and KLayout.

.. code-block:: sh

   git clone <repository> manacor && cd manacor
   git checkout 0c20676
   mkdir -p /var/cache/manacor-build && ln -s /var/cache/manacor-build build
   make signoff RUN=r24 SIGNOFF_FLAGS=--release

Layouts repeat exactly only at the thread counts that built them: the
slice at 8 threads (SLICE_CORES), the top and its ECO at 7 (TOP_CORES),
which are the target's defaults. The run took 5 hours 6 minutes on this machine.
The target's last lines give each level's verdict, and it exits with 1 if
any step failed. The hand-off folder is build/handoff, with its manifest
in build/handoff/manifest.tsv.
