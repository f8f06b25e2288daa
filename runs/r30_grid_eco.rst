.. ============================================================================
.. r30_grid_eco.rst  Run r30: the top's bump straps widened by a metal-only change
.. ============================================================================

=========================================================================
Run r30: where the top's static drop builds up, and the straps widened
=========================================================================

Run r30 is a working run on the build of release 1.1 (run r29's files,
copied into a working build folder): it breaks release 1.1's static drop
down by layer, runs the grid change on release 1.1's routed top, and signs
the changed top off with the record of its figures (``--record``). Its
figures come from the tree of commit 866d6ab, which added this record,
but for what changed after the run: the recipe line of make
top-grid-sources-check made silent (section 2.3), the picture's fixed
colour scale, and comments; release 1.2's run from a fresh clone is to
rebuild them from an empty build.

1. Where the drop builds up
===========================

1.1 Method
----------

The own IR check (make ir-drop) solves each rail of the top at 1.25 times
each workload, with the bumps as feed points on the M9 straps under their
pads. Its solver writes voltages only at cell and macro supply pins, not at
the grid's nodes, so the drop is broken down by solving again with layers
made nearly ideal (their resistance times 0.001; make ir-breakdown,
scripts/ir_breakdown.py). Starting at the bump, M9 is made ideal, then M9
and V8, and so on down to M1; each layer's share is the drop that making it
ideal took away, so the shares add up to the whole drop, in that order. A
second reading makes each layer alone ideal, which shows how much of the
drop runs sideways in it. The workload is BIST, the worse one on both
rails; the slice's own grid is the slice's run of the check.

1.2 Release 1.1's grid
----------------------

On release 1.1's top (r29's ECO'd database and its sign-off views), the
worst point of each rail is a slice's supply pin at the top: u_slice_2 on
VDD, u_slice_7 on VSS. The drop by segment, at 1.25 times the BIST
workload, is given in the following table.

==============  ========  ======  ========  ======  ===========  ===========
Segment         VDD mV    VDD     VSS mV    VSS     alone, VDD   alone, VSS
==============  ========  ======  ========  ======  ===========  ===========
M9              9.87      52.7%   10.95     57.9%   9.87         10.95
V8              0.35      1.9%    0.35      1.9%    1.06         1.15
M8              3.46      18.5%   3.80      20.1%   9.26         10.15
V7              0.26      1.4%    0.37      2.0%    0.72         0.85
M7              0.78      4.2%    0.93      4.9%    8.25         8.73
V6              0.49      2.6%    0.61      3.2%    0.38         0.47
M6 to M1        3.49      18.6%   1.88      9.9%    14.04        13.08
rest            0.02      0.1%    0.02      0.1%    --           --
top             18.72     100%    18.91     100%    --           --
slice's grid    1.87      --      1.52      --      --           --
sum             20.59     2.94%   20.43     2.92%   --           --
==============  ========  ======  ========  ======  ===========  ===========

The percentages of the sum are of 0.70 V; the others are of the top's
drop. The bump straps and their cuts (M9, V8, M8, V7) hold 74.5% of the
top's drop on VDD and 81.8% on VSS. M7 and the cuts onto the slices' M6
pins (V6) hold 6.8% and 8.1%, and M6 and below 18.6% and 9.9%: at the top
these are the top's own rails and straps and the slices' M6 pins, which
the solver takes as the slices' supply. The slice's own grid adds 1.87 and
1.52 mV, a tenth of the sum.

The second reading shows that the drop runs sideways: M9, M8, M7 and M6
each, made ideal alone, take 8 to 14 mV away, since each spreads the
current in its own direction between bumps that stand 50 um apart. The
first reading, from the bump down, puts the part that only the bump
straps can take away on M9 and M8.

.. image:: pictures/manacor_rfc_ir_r29.png

The picture (make ir-map, scripts/ir_map.py) shows release 1.1's top at
1.25 times the BIST workload, VDD on the left and VSS on the right, from
blue (no drop) to red (19 mV). The grey outlines are the slices, each
drawn by the one supply pin that the solver gives it at the top (a 10 um
square in its colour); the white squares are the 16 um bump pads with
their feed points on the M9 straps, and the white cross is each rail's
worst pin. The drop is highest at the slices between bumps of their rail
and in the centre channel midway between bump rows; the top's own cells
(dark grey where there are none) stay below it.

2. The change
=============

2.1 What the breakdown calls for
--------------------------------

Three quarters of the top's drop and more lie on M8, M9 and their cuts, so
the change is metal-only on those layers, on release 1.1's routed top. M8
and M9 carry power only, so no signal wire is in the way. The least
change that reaches the target widens the straps from 1.6 to 2.0 um, the
widest that the technology LEF allows on M8 and M9, at the same pitch (a
VDD and a VSS strap every 8 um) and offset: 25% more metal on both layers,
with 2.0 um left between straps against the 1.0 um that the LEF asks
between wide wires. The bumps stand where they stood, and the feed points
under them are the same 120 points, since the straps' centres stay.

Denser straps were also solved: the same stage with a pair every 6.0 um
(2.0 um straps, 1.0 um apart) gave 11.47 mV on VDD and 10.44 mV on VSS at
the top in BIST, against 15.93 and 15.76 mV for the wider straps at the
old pitch. It was not taken, since the wider straps reach the target with
less change.

2.2 The stage
-------------

make top-grid-eco runs flow/grid_eco.tcl at 4 threads on the functional
ECO's routed database (build/flow/results/asap7/manacor_rfc/func_eco/
6_final.odb, SHA-256 10d731c9..., the same file as runs r28 and r29,
rebuilt by make from committed files). The script removes each supply
net's M8 and M9 straps, the cuts between M8 and M9 and from M7 onto M8,
and the M9 supply pins, and pdngen draws them again: an existing grid
holds M7 and all below, and a new grid adds the M8 and M9 straps, their
cuts onto the M7 straps that are there, and the M9 straps as supply pins.
The script compares every supply shape that it keeps, place by place, with
the start's, and stops where one differs; it was seen to stop with one M5
strap removed in a copy. The flow's final report and GDS follow on the
variant (grid_eco), written at the same 4 threads. Two runs of the script
wrote the same database (SHA-256 70a8db15...).

The stage's counts were the following (VDD; VSS alike).

.. code-block:: text

   grid_eco: VDD removed M9 65, M8 32, M8-M9 2080, M7-M8 3074, 1 pins
   grid_eco: VDD now M9 65, M8 32, M8-M9 2080, M7-M8 3074, M6-M7 4849, M7 97, M6 194, M5 515, ...
   grid_eco: VDD keeps 147248 shapes below the new cuts as they were
   grid_eco: VSS keeps 149254 shapes below the new cuts as they were

The metal and cuts of each rail (scripts/grid_metal.tcl) are given in the
following table.

==================  ==============  ==============  ==============  ==============
Layer               VDD before      VDD after       VSS before      VSS after
==================  ==============  ==============  ==============  ==============
M7, um2             13,548          13,548          13,542          13,542
M8, um2             26,570          33,212          27,565          34,470
M9, um2             27,127          33,907          27,545          34,428
V7 cuts             451,878         559,363         465,255         576,030
V8 cuts             407,680         636,480         426,888         666,468
==================  ==============  ==============  ==============  ==============

The bump feed points for sign-off are generated from the new database by
scripts/power_sources.tcl (make top-grid-sources) into
signoff/manacor_rfc_grid.bumps.toml; make top-grid-sources-check, which
make signoff runs after the stage, regenerates them into a copy and fails
where the committed list differs (seen to fail on a list with one point
moved 0.2 um, fault grid_bumps_stale).

2.3 Sign-off of the changed top
-------------------------------

signoff/manacor_rfc_grid.toml signs the changed top off: the locked limits
of the top, the functional ECO's design and reference netlist, the new
bump list, the faults of the own checks (moved from the functional ECO's
file, with the new grid_bumps_stale), and a [frozen] table against
release 1.1's database (func_eco/6_final.odb) that keeps the netlist,
placement, clock tree, pins, pin order and outline and freezes M1 to M7
with V1 to V6. The new V7 cut arrays have their enclosures on M7, which
the check counted as two changes of M7 (one for each supply net) in a
first trial; the table names VDD and VSS as its exception, with that
reason. M1 to M6 and V1 to V6 passed with no change and no exception, the
supply pins (the M9 straps) were not counted as changed pins, and the
figures were cells_added 0, cells_moved 0, cells_resized 0, cells_removed
0 and nets_rerouted 2 (the two supply nets), which the goals bound.

The whole run (``make signoff-level-manacor_rfc_grid
SIGNOFF_FLAGS=--record``, 8 threads) gave 30 checks passed, among them
frozen (20 of 20), equiv, grid, routing, drc, lvs, ir, slack and goals, and
failed one: faults, on the new fault grid_bumps_stale, whose text
'top-grid-sources-check: FAIL' make printed in the run without the fault
too, as it echoed the recipe line that holds it. That line is now silent,
and a run of the faults check alone then passed (section 2.4). The record
check wrote the run's 16 main figures to runs/signoff.csv. The functional
ECO's own checks ran beside it on its own database (make
signoff-eco-checks: frozen 6 of 6 against release 1.0.1's layout, equiv 6
of 6), as make signoff now runs them; a first try that took its goals in
too failed, since the locked goals need a whole run's figures.

.. code-block:: text

   SIGNOFF FAIL manacor_rfc_grid (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record
   SIGNOFF PARTIAL manacor_rfc_eco (not signed off): 2 passed; not run: ...

The antenna check is not applicable at this level, as at every level and
release before: the kit's technology LEF holds no antenna rule (no
ANTENNA statement), so there is nothing for check_antennas to judge. The
change adds supply metal alone, which joins no gate of a signal net.

2.4 Checks seen to fail
-----------------------

Each check that this change adds was run once on a bad input:

* make ir-drop with its new bars on release 1.1's grid: FAIL on both
  rails, as stated (2.94% and 2.92% over 2.70%) and stricter (3.27% and
  3.28% at or over 3%); section 3.1.
* make top-grid-sources-check on a bump list with one point moved 0.2 um:
  FAIL; as the fault grid_bumps_stale, the faults check alone (``signoff
  run signoff/manacor_rfc_grid.toml --only faults``) then passed 8 of 8,
  the seven faults moved from the functional ECO's file among them.
* flow/grid_eco.tcl with one kept M5 strap of VDD removed after pdngen (a
  copy of the script outside the project): it stopped with "VDD's shapes
  below the new cuts differ from the start's".

3. The target
=============

3.1 Own IR check
----------------

The own IR check now reads the SRAM power for IR in two ways (specification,
section 7): as stated, held to at most 2.70% on each rail for the levels'
sum at 1.25 times the worse workload, and under the stricter reading (each
SRAM's figure raised from the functional port use to an access in every
cycle, 4.21 and 3.04 mW, in the BIST workload), held to below 3%. It prints
both and fails on either. Before and after the change, on the same check,
the figures were the following.

=====================================  ==============  ==============
Figure, 1.25 x, levels added           Release 1.1     Run r30
=====================================  ==============  ==============
VDD, functional                        2.65%           2.29%
VDD, BIST (worse, as stated)           2.94%           2.54%
VDD, BIST, stricter reading            3.27%           2.82%
VSS, functional                        2.63%           2.23%
VSS, BIST (worse, as stated)           2.92%           2.47%
VSS, BIST, stricter reading            3.28%           2.78%
Top alone, VDD / VSS, BIST             18.72 / 18.91   15.93 / 15.76
                                       mV              mV
Top alone, VDD / VSS, stricter         21.02 / 21.22   17.89 / 17.69
                                       mV              mV
Verdict                                FAIL            PASS
=====================================  ==============  ==============

On release 1.1's grid the new check fails on both bars, as it must; the
old check's bar (below 3% as stated) passed it. The slice's figures are
unchanged: 1.87 and 1.52 mV in BIST, 1.87 and 1.75 mV under the stricter
reading. The check's last lines on the new grid:

.. code-block:: text

   ir_drop sum VDD: top bist 15.93 mV + slice bist 1.87 mV = 17.81 mV, 2.54% at 1.25x (at most 2.70%)
   ir_drop sum VDD stricter: top bist_access 17.89 mV + slice bist_access 1.87 mV = 19.77 mV, 2.82% at 1.25x (limit below 3.0%)
   ir_drop sum VSS: top bist 15.76 mV + slice bist 1.52 mV = 17.28 mV, 2.47% at 1.25x (at most 2.70%)
   ir_drop sum VSS stricter: top bist_access 17.69 mV + slice bist_access 1.75 mV = 19.43 mV, 2.78% at 1.25x (limit below 3.0%)
   ir_drop: PASS

The fault hot_workload (each instance of the slice's table at 30 times)
still fails the check, in each release run's faults check.

3.2 Breakdown after the change
------------------------------

make ir-breakdown on the changed top, with the same method, gives the
following table, with release 1.1's figures beside it.

==============  ==============  ==============  ==============  ==============
Segment         VDD, 1.1, mV    VDD, r30, mV    VSS, 1.1, mV    VSS, r30, mV
==============  ==============  ==============  ==============  ==============
M9              9.87            8.08            10.95           8.91
V8              0.35            0.29            0.35            0.35
M8              3.46            2.63            3.80            2.87
V7              0.26            0.24            0.37            0.34
M7              0.78            0.69            0.93            0.79
V6              0.49            0.49            0.61            0.60
M6 to M1        3.49            3.49            1.88            1.88
rest            0.02            0.02            0.02            0.02
top             18.72           15.93           18.91           15.76
slice's grid    1.87            1.87            1.52            1.52
sum             20.59 (2.94%)   17.80 (2.54%)   20.43 (2.92%)   17.28 (2.47%)
==============  ==============  ==============  ==============  ==============

The change took 2.8 mV off VDD and 3.2 mV off VSS, all of it on M9, M8
and their cuts, and a little on M7 (the new cuts onto it stand 25% wider);
the segments below are as they were. M9, M8 and their cuts still hold 71%
and 79% of the top's drop on the two rails. The breakdown's sum (17.80 mV)
is the sum of the rounded figures; the check gives 17.81 mV.

.. image:: pictures/manacor_rfc_ir_r30.png

The picture shows the changed top at 1.25 times the BIST workload on the
same colour scale as section 1.2's (0 to 19 mV): the same places are the
worst, at lower drop.

3.3 Sign-off figures and timing
-------------------------------

=====================================  ==============  ==============
Figure                                 Release 1.1     Run r30
=====================================  ==============  ==============
signoff ir, top, 1 x functional        1.94% (13.56    1.63% (11.38
                                       mV)             mV)
signoff ir, slice, 1 x functional      0.21% (1.45     0.21%, the same
                                       mV)             layout
Setup slack, SS, every mode            +3.894 ps       +3.792 ps
Hold slack, FF, every mode             +9.789 ps       +9.918 ps
Power, top with slices                 195.558 mW      195.559 mW
Wire length, signal                    294,429 um      294,429 um
=====================================  ==============  ==============

The locked limits are 2.1% at the top and 0.3% at the slice. The worst
setup path is the same in both runs, from the lockup latch scan_lockup_in_3
to u_slice_0/scan_in[3] in func, capture and bist at SS, and it lost 0.10
ps: the clock trunk's wires to the latch (clk_entry, clk_trunk_1 and on)
run on M7 under the M8 straps, which now stand 25% wider, and carry up to
0.07 fF more, so the latch's clock arrives 0.2 to 0.3 ps later. No wire
moved. Hold gained 0.13 ps.

4. Findings of the review of release 1.1
========================================

* The resynthesized netlist named the patched sequencer by the build
  folder's real path, relative to the project (the reader resolves the
  link that build/ is). make top-resynth now writes that prefix back as
  build/eco/source after synthesis. Resynthesized with the flow's work in
  another folder (/var/cache/manacor/ana/rs) and build/ linked elsewhere,
  the netlist is the same file (SHA-256 10077b4f...) as r29's with its
  path written the same way.
* make bist-rtl reads the ECO design's file list (designs/
  manacor_rfc_eco.json) as it stands: scripts/bist_netlist.py --design,
  which fails where the list's sequencer is not the one whose timing the
  counts follow. The clean run passed on it (4 starts, 3,464.1 ns each).
* The release run of 1.2 records make's exit status
  (runs/r31_release.rst).

5. What is not checked
======================

* The drop is still solved with the bumps as ideal sources, with no
  package or bump resistance, and M8 and M9 at M7's sheet resistance.
* Current density on the straps and cuts is not judged: the kit gives
  no limit.
* The breakdown's shares depend on the order in which layers are made
  ideal; the second reading is given beside it for that reason.
* The levels' worst drops are added wherever they lie, and every slice
  is taken to drop as the slice's own run.
