.. ============================================================================
.. r34_ctrl_signoff.rst  Run r34: the control interface ECO's top signed off
.. ============================================================================

=====================================================================
Run r34: the control interface ECO's top signed off, views mended
=====================================================================

Run r34 is a working run in run r33's build folder, on r33's databases:
the ECO'd top of the control interface change (runs/r33_ctrl_eco.rst)
and the slice as run r33 signed it off under its new constraints. It
repeats the ECO stage to show that it gives the same files, mends the
fault that made make view-arcs fail on the ECO'd top, and makes the top's
whole sign-off run, the own checks and the hand-off. Its figures come from
the tree of commit dca173c (sign-off) and 21bda9e (own checks and
hand-off; the commits between change the hand-off manifest reader and the
review table alone).

1. What ran
===========

On this machine (15 cores, 47 GB), on 2026-12-27:

==========================================================  =======  ============
Step                                                        Threads  UTC
==========================================================  =======  ============
the ECO stage again into a variant of its own (make         8        01:39-02:09
top-ctrl-eco CTRL_ECO_VARIANT=ctrl_eco_repeat)
top: sign-off parasitics and power, copy, top timing        8, 3     02:04-02:25
views (first steps of make signoff-level-manacor_rfc_ctrl)
top: whole sign-off run with --record (same target)         8        02:25-04:23
scan-sim, reset-sim, bist-netlist, own checks (make -k -j   6 jobs   02:27-02:55
6 signoff-after RUN=r34 SLICE_RUN=r33; make ir-map)
hand-off views (make handoff RUN=r34 SLICE_RUN=r33)         3        03:04-03:12
==========================================================  =======  ============

The own checks read the sign-off views that the first steps of the
sign-off target had copied (the parasitics and power run of the same
database). signoff-after's first hand-off failed (section 4) and was run
again on its own after the mend.

2. The ECO repeats
==================

The second run of the ECO stage at its pinned 8 threads gave the same
files as run r33's, by SHA-256, and the same lines of the stage's log:

.. code-block:: text

   ctrl_eco/6_1_fill.odb           0944e5d961d4dcdb...  r33
   ctrl_eco_repeat/6_1_fill.odb    0944e5d961d4dcdb...  r34, the same
   ctrl_eco/6_final.gds            730d9c906651712f...  r33
   ctrl_eco_repeat/6_final.gds     730d9c906651712f...  r34, the same
   func_eco: 23 cells added, 24 pins moved, 49 nets rerouted, 0 routing violations

The stage took 23 minutes, and its report and GDS 6 more.

3. The views against the top
============================

make view-arcs had failed on the ECO'd top's setup views at SS, FF and TT
(run r33, section 4): aresetn's setup to aclk read -225.4 ps in the fast
view and 904.5 ps on the top. The view was right and the check was not.
The check builds each input constraint from the timer's path ends and
meant to leave out the ends at output ports, but it tested only for an
output delay. aresetn now has a max-delay bound to axi_bvalid and
axi_rvalid, and an end under a max-delay bound is no output-delay end,
so the check took the two port ends as aresetn's setup to aclk: the
path's delay plus the outputs' 800 ps budget. It now leaves out every
path end at a port.

The same path gives the top its first combinational arcs: aresetn to
axi_bvalid and to axi_rvalid. The check read no combinational arc.
write_timing_model gives them without the wire from the output buffer
to the pin, 4.4 ps short of the top at SS. The view writer
(scripts/handoff_liberty.tcl) now moves each combinational table so that
its smallest load gives the top's own late delay at the view's 160 ps
input edge, in every view, since the top's constraints time no hold from
aresetn. The check compares each combinational arc in its setup session,
fails on a top path from an input to an output that the view lacks, and
fails on a view arc of a type that it does not read. With the mend left
out of the writer, the slow view's arcs are 4.4 ps off and the check fails
(fault top_view_through_unanchored, in the top's sign-off faults).

.. code-block:: text

   view_arcs manacor_rfc slow setup: inputs, view minus top setup constraint at most -0.0 ps (pix_data[58] setup_rising rise_constraint to clk)
   view_arcs manacor_rfc slow setup: combinational arcs, view minus top late delay at most -0.0 ps (axi_rvalid cell_fall from aresetn)
   view_arcs manacor_rfc fast hold: outputs, view minus early arrival at most +0.0 ps (scan_out[123] cell_rise from clk)
   view_arcs manacor_rfc fast setup: combinational arcs, view minus top late delay at most -0.0 ps (axi_bvalid cell_rise from aresetn)
   view_arcs manacor_rfc typical setup: combinational arcs, view minus top late delay at most -0.0 ps (axi_rvalid cell_fall from aresetn)
   view_arcs: PASS   (both levels, SS, FF and TT, hold and setup sessions)

The top's late delays from aresetn at the smallest load are 189.9 ps
(axi_bvalid rising) at SS and 104.5 ps at FF, inside the bound of one
aclk period less the outputs' 800 ps budget (977.6 ps at speed).

4. Hand-off
===========

make handoff stopped at its manifest: the reader of the last release's
manifest took eight columns alone, and release 1.2's manifest has a
ninth (each view marked against release 1.1's). It now takes a ninth
column of new, unchanged or changed, and fails on any other word. The
hand-off then built all 33 views; runs/r34_handoff_manifest.tsv holds
its manifest, marked against release 1.2's.

- unchanged (13): the slice's GDS, netlist, LEF, Liberty and latency
  files, its func, capture and bist constraints, and the top's LEF (the
  ECO moved no pin).
- changed: the top's GDS, netlist, views, latency files, parasitics and
  four mode constraints (the ECO, aresetn's bound, scan_en timed in
  shift); the slice's shift constraints (scan_en timed); the pin table,
  whose header names the runs and commit (its rows are release 1.2's);
  and the slice's parasitics, which are the slice's r33 sign-off files
  and carry that run's date in their header.

doc/pins.rst is the hand-off's pin table.

5. Sign-off
===========

The whole run (``signoff run signoff/manacor_rfc_ctrl.toml -j 8 --record``,
make signoff-level-manacor_rfc_ctrl, after ``make ctrl-source`` wrote the
patched sources again) from 02:25 to 04:23 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    14 of 14 items passed
   PASS  frozen       5 of 5 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  corners      17 of 17 items passed
   PASS  slack        72 of 72 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          40 of 40 items passed
   PASS  bench        17 of 17 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       12 of 12 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS manacor_rfc_ctrl: 31 passed; not applicable: antenna, rebuilt, record

The figures that it wrote to runs/signoff.csv (manacor_rfc_ctrl): setup
slack +3.778 ps at SS and hold +9.845 ps at FF, every mode; 11,202 cells
synthesized from the patched RTL, 17,474 placed; 29,165 timed endpoints,
2,349 more than release 1.2's top, the scan flops' SE pins and clock gate
test enables in shift mode; cell area 2,406.5 um2. setup in shift mode
from scan_en has 4.51 ns at SS (scan_en to u_slice_1/scan_en) and the
port register skew is 26.6 ps at SS in func mode. The static drop is
1.63% on VDD (11.4 mV) and 1.61% on VSS. frozen holds placement, pins,
pin order, outline and the clock tree to release 1.2's database, equiv
proves the layout against the resynthesized patched RTL, and the bench
(17 of 17), gatesim (24 of 24), coverage (100% of 1,418 lines and 643
branches) and mutants (96.7% and 95.0%, release 1.2's two survivors) ran
on the patched sources. faults passed 12 of 12, among them the three RTL
mends' faults and top_view_through_unanchored (section 3). The run had no
release bars, since it is no release run; lock compared the locked
limits (2 of 2).

6. Own checks
=============

Every own check passed (make -k -j 6 signoff-after and make ir-map, with
the hand-off repeated as in section 4):

.. code-block:: text

   scan: PASS   (both levels; top 128 chains of 372 to 376 flops)
   reset: PASS (rfc_slice), reset: PASS (manacor_rfc)
   race1   blocks taken 9, out before rst_n 9, wrong 0, lost 0, race block taken
   race4   blocks taken 8, out before rst_n 8, wrong 0, lost 0, race block refused
   bist_netlist: PASS   (pass 2591 cycles, stuck bit on slice 5's survivor alone)
   flat_timing func/slow setup: worst slack 2.8 ps, total 0.0 ps, 0 endpoints failing
   flat_timing func/fast hold: worst slack 3.7 ps, total 0.0 ps, 0 endpoints failing
   flat_timing shift/fast hold: worst slack 3.7 ps; shift/slow setup 785.8 ps
   flat_timing: PASS   (func, shift, capture and bist at SS and FF)
   clock_skew func/fast u_slice_1 registers against top: -10.0 ps (limit 44.4)
   clock_skew func/slow u_slice_3/u_row_buffer.u_sram/u_macro/clk against top: +29.8 ps (limit 44.4)
   slvt_share manacor_rfc: 3259 of 17474 cells SLVT, 18.7% (limit 25%)
   scan_in_exception: PASS   (func, capture, bist: 128 ports reach 128 SI pins)
   congestion_map channel overflow: 0 tracks
   check_floorplan: 32 checks, 0 failed
   ir_drop sum VDD: top bist 15.93 mV + slice bist 1.87 mV = 17.81 mV, 2.54% at 1.25x (at most 2.70%)
   ir_drop sum VSS: top bist 15.76 mV + slice bist 1.52 mV = 17.28 mV, 2.47% at 1.25x (at most 2.70%)
   ir_drop sum VDD stricter: 19.77 mV, 2.82% at 1.25x (limit below 3.0%)
   ir_drop sum VSS stricter: 19.43 mV, 2.78% at 1.25x (limit below 3.0%)
   ir_map: PASS

7. What is not checked
======================

* No release run from a fresh clone has rebuilt the ECO and signed it
  off; the ECO's files are shown to repeat by a second run in the same
  build folder (section 2), from the same start files.
* The combinational arcs carry the late delay in the fast view too: the
  top's constraints leave hold from aresetn untimed (a false path), so
  the top gives no early figure. A hold check at the SoC through these
  two arcs at FF reads the late delay at a 160 ps edge.
* The bound from aresetn to the valids is checked by sign-off's slack on
  the layout; no simulation with the layout's delays shows the valids low
  at the master's aclk edge one period after aresetn falls.
