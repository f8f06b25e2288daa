.. ============================================================================
.. r35_tap_reset_entry.rst  Run r35: Test-Logic-Reset clears on entry
.. ============================================================================

==============================================================
Run r35: Test-Logic-Reset clears on the edge that enters it
==============================================================

Run r35 is a working run in the build folder of runs r33 and r34. It lays
out the control interface ECO again, on release 1.2's routed top, with a
mend of the TAP's Test-Logic-Reset clear, and signs the result off with
the own checks and the hand-off. The slice is run r33's, unchanged. The
ECO stage ran at commit 395d3d5 and the views and own checks at 743fb39,
whose change script and layout are those of the final tree; the whole
sign-off run ran at d3c2501, and the hand-off was built again at 3152ff3
on a clean tree.

1. Cause and fix
================

The control interface change cleared the BIST request and the TAP's held
done and fail bits while state_q was Test-Logic-Reset, which is on the
first rising tck edge spent in the state, one edge after it is entered.
Five tck cycles with TMS at 1 from Run-Test/Idle pass that edge, but from
a state five steps away (Capture-DR, Shift-DR, Pause-DR, Capture-IR,
Shift-IR, Pause-IR) the fifth edge only enters the state. With tck
stopped there, as in mission mode, the request stayed, the run went
ahead and the pixel input stayed closed through every core reset.

The clear now acts also on the edge that enters the state. Select-IR-Scan
with TMS at 1 is the only way into Test-Logic-Reset from another state,
so the RTL clears when state_q is Test-Logic-Reset, or Select-IR-Scan with
TMS at 1. A first form compared state_next with Test-Logic-Reset. It is
the same function of the four-bit state, but synthesis kept it as a
compare of the recoded next state, and signoff equiv then found the 18
cleared registers' next states different from the layout's on state codes
that are not one-hot:

.. code-block:: text

   FAIL  equiv   5 of 6 items passed
         fail registers: 18 of 2425 registers' next states differ from the synthesised netlist:
         u_tap.bist_request, u_tap.status_done_q, u_tap.status_fail_q[0], ...

The final form passes equiv (6 of 6) against the same layout.

In the layout, state_q[0] is the one-hot Test-Logic-Reset flop, whose D
input is 1 exactly on the edges that enter the state or stay in it. The
change script (eco/ctrl/ctrl_faults.tcl) now ANDs the flop's QN with its
D input inverted, ahead of the buffer that gates the 18 cleared registers'
D inputs, so the ECO adds 25 cells where it added 23.

2. Layout
=========

make top-resynth-ctrl and make top-ctrl-eco ran from release 1.2's
database at the pinned 8 threads, from 07:19 to 07:44 UTC:

.. code-block:: text

   func_eco: cell eco_tap_entering_reset_inverter INVx1_ASAP7_75t_R at (314.550, 248.940) um
   func_eco: cell eco_tap_outside_reset_gate AND2x2_ASAP7_75t_R at (313.740, 249.210) um
   func_eco: before, slow setup 3.8 hold 20.1 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   func_eco: after, slow setup 3.8 hold 20.1 ps, fast setup 161.1 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   func_eco: 25 cells added, 24 pins moved, 52 nets rerouted, 0 routing violations

A second run of the stage into a variant of its own (make top-ctrl-eco
CTRL_ECO_VARIANT=ctrl_eco_repeat, 07:51 to 08:15) gave the same
6_1_fill.odb (SHA-256 81bba7159407dde4...) and 6_final.gds
(02de05c8afe67c54...) and the same stage log lines. The picture
runs/pictures/manacor_rfc_ctrl_eco.png shows the north strip from x = 195
to 325 um with the 25 cells in magenta.

3. Test
=======

The bench run test=reset_core +tap_reset_entry walks the TAP from
Run-Test/Idle to each of the six start states with a request pending
behind 40 blocks held in the slices, sends five TMS cycles at 1 and
stops tck low after the fifth. It then lets the held blocks leave, reads
STATUS 4,000 clk cycles later, asserts rst_n for 8 cycles and requires
the next blocks to be taken. On the first form of the mend (fault
tap_reset_entry_late, which puts the clear back to state_q alone) every
start state fails on its own:

.. code-block:: text

   ERROR  Test-Logic-Reset from Capture-DR, STATUS after the held blocks left: register 0x008 reads 0x00000005, want 0x00000001
   ERROR  Test-Logic-Reset from Capture-DR, blocks after rst_n: 8 blocks still unsent after 3200 cycles
   ...
   ERROR  Test-Logic-Reset from Pause-IR, STATUS after the held blocks left: register 0x008 reads 0x00000005, want 0x00000001
   ERROR  Test-Logic-Reset from Pause-IR, blocks after rst_n: 8 blocks still unsent after 3200 cycles

The run's last check, the TAP's BIST status after tck starts again, passes
on both forms, since the first edge with TMS at 1 in the state clears the
request in either. The twelve bench runs took 11.2 s together.

4. Sign-off
===========

The whole run (``signoff run signoff/manacor_rfc_ctrl.toml -j 8 --record``,
the commands of make signoff-level-manacor_rfc_ctrl after its parasitics
and power run, which had run on the same database for the own checks) at
commit d3c2501, after ``make ctrl-source``, from 08:29 to 10:09 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  faults       13 of 13 items passed
   tap_reset_entry_late pass caught by bench:run/test=reset_core,tap_reset_entry: BENCH FAIL, after: 9971.0 ns  ERROR  Test-Logic-Reset from Capture-DR, STATUS after the held bloc...
   SIGNOFF PASS manacor_rfc_ctrl: 31 passed; not applicable: antenna, rebuilt, record

The other items (structure, design, placement, crossings, grid,
parasitics, electrical, corners, macros, power, coverage, rtl,
exceptions, clocks, constrained, sdc, ir, routing, levels, goals) passed
as in run r34. Setup slack is +3.778 ps at SS and hold +9.845 ps at FF in
every mode, over 29,165 timed endpoints, as in run r34. The reference
netlist of the patched RTL has 11,543 cells, 341 more than run r34's,
from the same synthesis script on the changed TAP; the layout it is
proved against has 25 ECO cells where r34's had 23. Mutants are 96.7% and
95.0% with release 1.2's two survivors, and coverage is 100% of lines and
branches.

Commit b796ead, after the run, folds the bench patch's two dispatch
cases of the control mend runs into one task and reads a run's
standalone watchdog from the same table as its appended share. On it,
``signoff run --only lock,design,bench`` passed (bench 17 of 17), and the
run test=reset_core +tap_reset_entry with the fault tap_reset_entry_late
applied, built and run by hand, failed with the same 12 errors. The
whole run above, its faults item included, ran the earlier form.

5. Own checks and hand-off
==========================

make -k -j 6 signoff-after RUN=r35 SLICE_RUN=r33 and make ir-map, from
08:03 to 08:28 UTC, on the sign-off views of the ECO'd top's parasitics
and power run (07:44 to 07:59): every check passed, with the figures of
run r34 but for the SLVT count (two cells more).

.. code-block:: text

   scan: PASS   (top 128 chains of 372 to 376 flops, slice 16 of 354 to 355)
   reset: PASS (rfc_slice), reset: PASS (manacor_rfc)
   bist_netlist: PASS   (request to done 2591 clk cycles; race runs 3558 to 3560)
   flat_timing func/slow setup: worst slack 2.8 ps; func/fast hold: worst slack 3.7 ps
   flat_timing: PASS   (func, shift, capture and bist at SS and FF)
   clock_skew func/fast u_slice_1 registers against top: -10.0 ps (limit 44.4)
   clock_skew func/slow u_slice_3/u_row_buffer.u_sram/u_macro/clk against top: +29.8 ps (limit 44.4)
   view_arcs: PASS   (both levels, SS, FF and TT, combinational arcs within 0.0 ps)
   slvt_share manacor_rfc: 3259 of 17476 cells SLVT, 18.6% (limit 25%)
   scan_in_exception: PASS; congestion_map channel overflow: 0 tracks; check_floorplan: 32 checks, 0 failed
   ir_drop sum VDD: top bist 15.93 mV + slice bist 1.87 mV = 17.81 mV, 2.54% at 1.25x (at most 2.70%)
   ir_drop sum VSS: top bist 15.76 mV + slice bist 1.52 mV = 17.28 mV, 2.47% at 1.25x (at most 2.70%)
   ir_drop sum VDD stricter: 19.77 mV, 2.82%; VSS stricter: 19.43 mV, 2.78% (limit below 3.0%)

The hand-off (make handoff RUN=r35 SLICE_RUN=r33), part of signoff-after
and built again at 3152ff3 in 6 minutes, gave all 33 views;
runs/r35_handoff_manifest.tsv holds its manifest, marked against release
1.2's: 13 views unchanged, the top's LEF among them. Against run r34's
hand-off, the top's GDS, netlist, parasitics, three Liberty views and
slow latency file (tck 61.1 ps, 61.0 in r34) changed, and its mode
constraints, fast and typical latency files and LEF did not. doc/pins.rst
is the hand-off's pin table, its rows unchanged.

6. Before and after
===================

The following table compares the top of run r34 with that of run r35.

=========================================  ==============  ==============
Figure                                     r34             r35
=========================================  ==============  ==============
ECO cells added, nets rerouted             23, 49          25, 52
Synthesized cells, patched RTL             11,202          11,543
Placed cells, slices aside                 17,474          17,476
Setup slack, SS, every mode                +3.778 ps       +3.778 ps
Hold slack, FF, every mode                 +9.845 ps       +9.845 ps
Sign-off faults                            12 of 12        13 of 13
STATUS after entry from Capture-DR (RTL)   0x5             0x1
=========================================  ==============  ==============

7. What is not checked
======================

* No release run from a fresh clone has rebuilt the ECO and signed it
  off; the ECO's files are shown to repeat by a second run in the same
  build folder (section 2), from the same start files.
* The instruction register still takes IDCODE on the first edge spent in
  Test-Logic-Reset, one edge after the state is entered. No port shows
  it, since any scan needs further tck edges, and the bench's TAP model
  does the same: the new run steps once with TMS at 1 after tck starts
  again, before it reads the BIST status.
* The new bench run holds blocks with cmp_ready at 0 before the request
  and starts from each state with tdi at 0. It does not vary the tck
  phase against clk, and runs on the RTL and, through gatesim, on the
  netlists without delays.
