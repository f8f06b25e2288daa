.. ============================================================================
.. r28_func_eco.rst  Run r28: the BIST start wait as a functional ECO
.. ============================================================================

===================================================
Run r28: the BIST start wait as a functional ECO
===================================================

1. Cause and change
===================

Release 1.0.1 starts memory BIST when the synchronized request is 1 and the
idle flag reads the datapath drained. The flag sees the pixel port two
registers late (capture register, then the flag), and the registered ready
falls one cycle after the request is seen, so a block whose first beat is
taken on the second or third clk edge after the request's tck edge is
missed (review table, H8). BIST then runs with that block in its slice,
the block leaves about 520 ns after the TAP reads done, and the core reset
of the test protocol can drop it.

The change is one condition in the sequencer: the run starts only once the
request has been seen on clk in each of the four cycles before the start
(a four-flop thermometer, closed_q). The frozen RTL stays as it is, and the
change is the patch eco/bist_start.patch, which make eco-source applies to
a copy in build/eco/source with the bench's race run (eco/bist_race_bench.patch).
The request phase grows from 3 to 7 clk cycles and request to done from
2,587 to 2,591 cycles; the datapath's drain comes on top, as before.

The bench's race run, run on sequencers cut to shorter waits, gives the
margin of the four cycles:

==============  =========================  ===================
Wait (cycles)   First beat on edge 1 to 3  Request to done
==============  =========================  ===================
0 (1.0.1)       edges 2 and 3 fail         2,587
1               edge 3 fails               2,588
2               pass                       2,589
3               pass                       2,590
4 (this ECO)    pass                       2,591
==============  =========================  ===================

A first beat on the fourth edge is refused at a block boundary by both
sequencers, since the registered ready has fallen by then.

2. Start and reference
======================

The start is the top's routed database of release 1.0.1, the post-route
ECO's build/flow/results/asap7/manacor_rfc/eco/6_final.odb, SHA-256
43badcef163a6bd1..., the same file as runs r24 and r26 built. In this
working build it is the file that those runs' commands wrote; make rebuilds
it from the frozen RTL and scripts. The reference netlist is the patched
RTL synthesized by the top's own synthesis script (make top-resynth,
resynth/1_2_yosys.v): 11,200 cells against the frozen synthesis's 11,507,
since ABC maps the whole top anew, with the same registers plus the four
of closed_q.

3. The ECO stage
================

make top-func-eco ran flow/func_eco.tcl with the change script
eco/bist_start.tcl at 8 threads (FUNC_ECO_CORES, pinned), then the flow's
final report and GDS on the variant func_eco. The script traces every net
that it taps back to its register, holds the cones of the two gates whose
input moves to the sequencer's registers, adds the cells beside the
sequencer with every start cell locked, hangs the flops on the leaf net of
the sequencer's done flop, stitches them after the nearest scan flop of
that leaf, and routes only the touched nets again.

.. code-block:: text

   func_eco: net net6718 is u_status.idle$_SDFF_PN0_/QN through net6718 <- wire6719 <- wire6720
   func_eco: net net5899 is control_rst_n_q$_DFF_P_/QN through net5899 <- place5900 <- place5901 <- wire8312
   func_eco: net _0044_ is u_bist_sequencer.u_request_sync.q$_DFF_P_/QN through _0044_
   func_eco: _4412_, _4373_ reach 34 registers, all u_bist_sequencer.*
   func_eco: _4412_/A moved from net6718 to eco_idle_closed_n
   func_eco: _4373_/A moved from _1958_ to eco_idle_closed
   func_eco: u_status.blocks_in\[29\]$_SDFF_PP0_/SI moved from _0045_ to eco_closed_n_3
   func_eco: scan chain u_bist_sequencer.done$_SDFFE_PN0P_ -> u_bist_sequencer.closed_q\[0\]$_SDFF_PN0_ -> ... -> u_bist_sequencer.closed_q\[3\]$_SDFF_PN0_ -> u_status.blocks_in\[29\]$_SDFF_PP0_
   func_eco: before, slow setup 3.9 hold 19.8 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   func_eco: after, slow setup 3.9 hold 19.9 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   func_eco: 10 cells added, 3 pins moved, 17 nets rerouted, 0 routing violations

The cells and their places are given in the following table.

=====================================  ======================  ==================
Cell                                   Master                  Place (um)
=====================================  ======================  ==================
u_bist_sequencer.closed_q[0]           SDFHx1_ASAP7_75t_L      263.520, 244.080
u_bist_sequencer.closed_q[1]           SDFHx1_ASAP7_75t_L      262.764, 245.160
u_bist_sequencer.closed_q[2]           SDFHx1_ASAP7_75t_L      262.764, 245.430
u_bist_sequencer.closed_q[3]           SDFHx1_ASAP7_75t_L      262.764, 245.700
eco_closed_gate_0                      NOR2x1_ASAP7_75t_R      261.846, 244.620
eco_closed_gate_1                      NOR3x1_ASAP7_75t_R      262.062, 245.160
eco_closed_gate_2                      NOR3x1_ASAP7_75t_R      262.980, 243.540
eco_closed_gate_3                      NOR3x1_ASAP7_75t_R      262.062, 245.700
eco_idle_closed_gate_n                 OR2x2_ASAP7_75t_R       261.738, 245.160
eco_idle_closed_gate                   NOR2x1_ASAP7_75t_R      262.548, 244.890
=====================================  ======================  ==================

The 17 nets that the stage routed again are the ten new ones, the two that
feed the thermometer (the request and the reset), the idle flag's net, the
sequencer's leaf clock net clknet_4_15__leaf_clk_north_root_net, its scan
enable net5912 and the two scan nets that the new run of flops splits. The
stage's own timing after extraction gives the new flops' D pins 33.0 to
47.2 ps of hold slack at FF and 558.2 to 567.4 ps of setup slack at SS, so
no repair round followed. runs/pictures/manacor_rfc_func_eco.png shows the
ten cells in magenta beside the sequencer (yellow), north of slice 5.

4. Runs that failed first
=========================

Three earlier layouts of this stage were dropped, each for a cause that the
checks found.

- The first edit moved the input of _4370_, the inverter of the idle flag,
  to the gated flag. The inverter also feeds the STATUS read of AXI4-Lite,
  so equiv and rtl failed on u_axi_regs.axi_rdata[0]. The edit now leaves
  the inverter as it is and gates the two start gates behind it, and the
  script checks that those gates reach the sequencer's registers alone;
  that check fails when given _4370_.
- The first routing started the incremental global router after the edit,
  so it saw no changed net (Routed nets: 0), and detailed routing left the
  edited nets open; the stage stopped on them (FLW-0949). The router is now
  started before the edit (17 nets routed).
- The flops were first named without escaping their brackets, which the
  database keeps escaped in register names. The parasitics writer then
  took closed_q[k] for a bus bit, and sign-off's parasitics check found 11
  nets with partial parasitics, all on the new flops' pins.

The script's net trace was also seen to fail when told that the idle net
comes from the reset register.

5. Logic of the ECO'd top
=========================

The sign-off command's frozen, equiv and rtl checks on the layout (the
configuration signoff/manacor_rfc_eco.toml):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 4 changes
   PASS  rtl          6 of 6 items passed
   PASS  parasitics   3 of 3 items passed

==================  =====  =================================================
Figure              Value  Basis
==================  =====  =================================================
cells_added         10     the stage's ten cells
cells_moved         0      every start cell locked
cells_resized       0
cells_removed       0      fill cells aside
nets_rerouted       46     17 of the stage's, the rest neighbours whose wires
                           the detailed router changed while it cleared its
                           violations
==================  =====  =================================================

The clock tree's four changes are the new sinks on the sequencer's leaf,
named in [frozen] with their reason; placement, pins, pin order and
outline have none.

6. Function of the patched RTL
==============================

The ECO configuration's function checks on the patched RTL (signoff run
--only lock,design,bench,mutants,coverage) passed: the bench's 12 runs
with the race in the two BIST runs, lines and branches 100% and 100%, and
mutants 96.7% and 95.0% with the same two survivors as release 1.0.1
(rtl/rfc_row_buffer.sv:60 and rtl/rfc_ingest.sv:103, review table H1.7 and
H1.8). Two mutants of the draw fell in the patched sequencer, and the
bench caught both: mutant 16 inverts the start condition's terms before
the wait (line 99) and mutant 90 holds bit 7 of the address register at 1.
The race in the BIST runs, with the wait taken out (fault
bist_start_unwaited), fails on edges 2 and 3:

.. code-block:: text

   ERROR  first beat on edge 2: TAP reads done with block 9 still inside (first beat on edge 2, eighth on edge 9)
   bist_race: first beat on edge 2: the held blocks left 521.8 ns after the TAP read done
   ERROR  first beat on edge 3: TAP reads done with block 14 still inside (first beat on edge 3, eighth on edge 10)

The gate-level race run of make bist-netlist fails the same way on release
1.0.1's final netlists, from all four starts:

.. code-block:: text

   race2   start 1   FAIL block 8 (vector 78), taken on clk edges 1249 to 1256, not out on cmp_* before rst_n; ... lost 1
   race3   start 1   FAIL block 8 (vector 148), taken on clk edges 1250 to 1257, not out on cmp_* before rst_n; ... lost 1

7. Sign-off of the ECO'd top
============================

make signoff-level-manacor_rfc_eco ran the parasitics and power checks
alone, copied their views, wrote the top's timing views (make
top-timing-views) and ran the whole configuration at 7 threads with
--record, which wrote the ECO's rows of runs/signoff.csv. The slice's
sign-off is release 1.0.1's, on the same slice files, which the levels
check read.

.. code-block:: text

   SIGNOFF PASS manacor_rfc_eco: 31 passed; not applicable: antenna, rebuilt, record
   faults   7 of 7 items passed (bist_start_unwaited and bist_start_unwaited_race among them)
   goals    5 of 5 items passed (cells_moved, cells_resized and cells_removed at most 0)
   levels   1 of 1 items passed

The main figures against release 1.0.1's top (run r26) are given in the
following table.

=============================  ===================  ===================
Figure                         r26 (1.0.1)          r28 (ECO'd top)
=============================  ===================  ===================
setup slack, SS, every mode    +3.9 ps              +3.9 ps
hold slack, FF, every mode     +9.9 ps              +9.8 ps
synthesized cells              11,507               11,200 (resynthesis)
placed cells                   17,441               17,451
cell area                      2,402.3 um2          2,404.5 um2
wire length                    294,400 um           294,429 um
timed endpoints                26,784               26,816
power                          195.55 mW            195.56 mW
static IR drop, worse rail     1.94% (13.6 mV)      1.94% (13.6 mV)
port register skew             26.9 ps              26.8 ps
lines and branches             100% and 100%        100% and 100%
mutants, all and control       96.7% and 95.0%      96.7% and 95.0%
=============================  ===================  ===================

8. Own checks on the ECO'd top
==============================

make scan-sim, reset-sim, bist-netlist and own-checks ran at 5 jobs on
the ECO'd top's final netlist and parasitics (the copy of the parasitics
and power run, the same extraction as the whole run's). Every check
passed:

.. code-block:: text

   scan: PASS   (manacor_rfc: chains 128 of 128 intact, 372 to 376 flops, 47709 on chains of 47709 scan flops in the netlist)
   scan: PASS   (rfc_slice: chains 16 of 16 intact, 354 to 355 flops)
   reset: PASS (rfc_slice)
   reset: PASS (manacor_rfc)       the patched RTL
   pass    request to done 2591 clk cycles, expected 7 + 8 + 2560 + 16 = 2591
   stuck   request to done 2591 clk cycles, expected 7 + 8 + 2560 + 16 = 2591
   race1   request to done 3558 clk cycles, at least 2591 with a block taken     PASS from all four starts
   race2   request to done 3559 clk cycles, at least 2591 with a block taken     PASS from all four starts
   race3   request to done 3560 clk cycles, at least 2591 with a block taken     PASS from all four starts
   race4   request to done 2591 clk cycles, expected 2591 with no block taken    PASS from all four starts
   bist_netlist: PASS
   flat_timing func/slow setup: worst slack 2.9 ps, total 0.0 ps, 0 endpoints failing
   flat_timing func/fast hold: worst slack 3.8 ps, total 0.0 ps, 0 endpoints failing, pix_data[148] to u_distributor.capture_data_q[148]$_DFFE_PP_/D
   flat_timing shift/fast hold: worst slack 9.1 ps, total 0.0 ps, 0 endpoints failing
   clock_skew func/fast u_slice_1 registers against top: -9.9 ps (limit 44.4)
   clock_skew func/slow u_slice_3/u_row_buffer.u_sram/u_macro/clk against top: +30.0 ps (limit 44.4)
   view_arcs manacor_rfc fast hold: outputs, view minus early arrival at most -0.0 ps
   view_arcs manacor_rfc slow setup: inputs, view minus top setup constraint at most -0.0 ps
   scan_in_exception: PASS   (func, capture and bist)
   slvt_share manacor_rfc: 3259 of 17451 cells SLVT, 18.7% (limit 25%)
   ir_drop sum VDD: top bist 18.72 mV + slice bist 1.87 mV = 20.59 mV, 2.94% at 1.25x (limit below 3.0%)
   ir_drop sum VSS: top bist 18.91 mV + slice bist 1.52 mV = 20.43 mV, 2.92% at 1.25x (limit below 3.0%)
   congestion_map channel overflow: 0 tracks
   check_floorplan: 25 checks, 0 failed   (manacor_rfc, on the ECO'd database)

The flat hold at pix_data[148] reads +3.8 ps against r26's +4.2 ps: the
port budget counts from the register nearest the mean clock arrival, and
the four new flops move the mean. The chain through the sequencer grows
by the four flops to 376, within 5% of the shortest (372).

The stage also ran a second time into its own variant at the same 8
threads and wrote the same database (SHA-256 10d731c9840e83e7...); its
parasitics file differs in its header date alone.

9. Hand-off
===========

make handoff RUN=r28 SLICE_RUN=r26 built the hand-off from the ECO'd top
and release 1.0.1's slice, and make pin-table wrote doc/pins.rst from the
same databases. Pins and their order are unchanged; the top's chain 53,
which runs through the BIST sequencer, is four flops longer:

.. code-block:: text

   handoff: 33 views of run r28 (slice r26) at commit 9c3bb1038635 (clean)
   pin_table: 673 top pins, 285 slice pins, 128 top chains of 372 to 376, 16 slice chains of 354 to 355 in doc/pins.rst

CI (.ci/run) on a fresh clone of f30db83 with an empty HOME, beside the
release-bar run of section 10 on 7 threads: ci: 14 passed, 0 failed in
1046 s, with the ECO's function checks, its resynthesis and its early
check among the steps.

10. The release bars
====================

The whole configuration ran once more with the release bars (signoff run
--release, 7 threads), on the same layout and views, with the record
check comparing the figures that section 7's run recorded. signoff lock
in the working checkout gave LOCK PASS, and signoff/pending is empty.

.. code-block:: text

   PASS  record       18 of 18 items passed
   PASS  faults       7 of 7 items passed
   SIGNOFF PASS manacor_rfc_eco: 32 passed; not applicable: antenna, rebuilt
   LOCK PASS

11. What the run does not hold
==============================

- It is not a release run. The slice, its views and the start database
  are release 1.0.1's files, built by runs of the same commands, not
  rebuilt here from a fresh clone; make signoff now rebuilds them and runs
  the ECO on them, which release 1.1's run r29 showed later: the same
  start database and the same ECO'd database (runs/r29_release.rst).
- The ECO's timing rests on the slice's abstract and the SRAMs' typical
  views, as release 1.0.1's does.
- The race runs place the request at one phase of tck against clk and
  model no synchronizer metastability, so the first beat on the fourth
  edge is refused in every case; the gate-level run sends the race block
  to slice 0 from an idle datapath.
- The own checks read the copy of the parasitics and power run, which is
  the whole run's extraction of the same layout; the hand-off reads the
  whole run's copy.
