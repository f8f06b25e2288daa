.. ============================================================================
.. r32_release.rst  Run r32: release 1.2 from a clean make signoff
.. ============================================================================

================================================================
Run r32: release 1.2 from one make signoff, build/ empty
================================================================

1. What ran
===========

A fresh clone of commit 866d6ab, placed beside the locked specification so
that the lock check had the locked limits to compare, with build/ a link
to an empty folder, ran the following commands on this machine (15 cores,
47 GB; the processor reports 2.6 GHz) from 19:24 UTC on 2026-12-26 to
00:22 UTC on 2026-12-27:

.. code-block:: text

   make signoff RUN=r32 SIGNOFF_FLAGS=--release
   echo "make exit status: $?"

The second line printed:

.. code-block:: text

   make exit status: 0

The target's steps, with their thread counts and the times they ended
(from the files' times), are given in the following table, with the time
each took in release 1.1's run r29 where r29 ran it. The slice's sign-off
ran beside the top's layout, the functional ECO's own checks beside the
changed top's sign-off, and the hand-off beside the own checks.

====================================================  =======  ======  ========
Step                                                  Threads  Ended   r29, min
====================================================  =======  ======  ========
slice synthesis to GDS (make slice-final)             8        20:05   33
slice views, one corner and edge a session            8        20:07   2
slice: sign-off parasitics and power, copy            8        20:19   11
slice: whole sign-off run, release bars               8        20:52   26
top synthesis to GDS on the views (start layout)      7        20:54   24
top post-route ECO, two rounds (make top-eco)         7        21:39   44
patched RTL, top's synthesis script (top-resynth)     7        21:40   1
functional ECO, report and GDS (make top-func-eco)    8        22:02   20
grid change, report and GDS, bump list check          4        22:09   --
functional ECO: frozen and equiv alone                4        22:11   --
changed top: sign-off parasitics and power, copy      8        22:18   7
top timing views, hold and setup session a corner     3        22:20   2
changed top: whole sign-off run, release bars         8        23:56   58
hand-off views (make handoff RUN=r32)                 3        00:03   6
scan-sim, reset-sim, bist-netlist, own checks         6 jobs   00:22   10
====================================================  =======  ======  ========

The run took 298 minutes, against 218 for release 1.1's run r29, which
had no grid change. Other work ran on the machine beside it from the
slice's routing on, which slows a run but does not change its files,
since every stage's thread count is pinned.

2. The rebuilt layouts
======================

Every database that release 1.1 built is the same file as run r29's, and
the grid change's is the same file as run r30's, which was made in a
working build, compared by SHA-256:

.. code-block:: text

   rfc_slice   base/6_final.odb         657a5504d69b3b9a...  same as r29
   rfc_slice   base/6_final.gds         a93f51f6c15e6794...  same as r29
   rfc_slice   views (lef, 3 lib, 3 latency)                 same as r29
   manacor_rfc base/3_place.odb         390466aa4bbec43d...  same as r29
   manacor_rfc base/4_cts.odb           0ec85c10e69dc8eb...  same as r29
   manacor_rfc base/5_1_grt.odb         88841914b6d6e630...  same as r29
   manacor_rfc base/6_final.odb         c428b1e24ee8b909...  same as r29
   manacor_rfc eco1/6_1_fill.odb        2cb0dfbf8bff63ab...  same as r29
   manacor_rfc eco/6_final.odb          43badcef163a6bd1...  same as r29
   manacor_rfc eco/6_final.gds          ad82bd15b0f03323...  same as r29
   manacor_rfc resynth/1_2_yosys.v      10077b4fa307f53d...  same as r30
   manacor_rfc func_eco/6_final.odb     10d731c9840e83e7...  same as r29
   manacor_rfc func_eco/6_final.v       2525d2770be0cfa2...  same as r29
   manacor_rfc func_eco/6_final.gds     cfc17d1db39e5e08...  same as r29
   manacor_rfc grid_eco/6_final.odb     70a8db154019e8da...  same as r30
   manacor_rfc grid_eco/6_final.gds     bfde3f05de911245...  same as r30

The functional ECO and the grid change repeated their earlier lines:

.. code-block:: text

   eco: added {HB4xp67_ASAP7_75t_R 8 BUFx6f_ASAP7_75t_L 1}, resized or moved {INVx5_ASAP7_75t_R 1 BUFx4f_ASAP7_75t_SL 1}, 0 removed, 22 nets rerouted, 0 routing violations
   func_eco: after, slow setup 3.9 hold 19.9 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   func_eco: 10 cells added, 3 pins moved, 17 nets rerouted, 0 routing violations
   grid_eco: VDD keeps 147248 shapes below the new cuts as they were
   grid_eco: VSS keeps 149254 shapes below the new cuts as they were

3. Sign-off, release bars
=========================

Both whole runs applied the release bars (``--release``), and the lock
check compared the locked limits:

.. code-block:: text

   SIGNOFF PASS rfc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS manacor_rfc_grid: 32 passed; not applicable: antenna, rebuilt
   lock     3 of 3 items passed (rfc_slice), 2 of 2 (manacor_rfc_grid)
   frozen   20 of 20 items passed (manacor_rfc_grid, against release 1.1's database)
   equiv    6 of 6 items passed (manacor_rfc_grid, against the resynthesized patched RTL)
   levels   1 of 1 items passed (manacor_rfc_grid)
   goals    7 of 7 items passed (manacor_rfc_grid; no cell added, moved, resized or removed, 2 nets rerouted)
   faults   8 of 8 items passed (rfc_slice), 8 of 8 (manacor_rfc_grid)
   record   17 of 17 items passed (rfc_slice), 18 of 18 (manacor_rfc_grid)

The functional ECO's own checks (make signoff-eco-checks) ran on its own
database beside the changed top's sign-off: frozen 6 of 6 against release
1.0.1's layout and equiv 6 of 6 against the resynthesized RTL, the run's
verdict PARTIAL since it runs those two checks alone. ``signoff lock`` in
the clone after the run gave LOCK PASS. The top's faults include
grid_bumps_stale, the bump list left at the old grid, in a release run for
the first time.

The main figures of the changed top's report (report.json), with release
1.1's beside them, are given in the following table.

=============================  ===================  ===================
Figure                         1.1 (r29)            1.2 (r32)
=============================  ===================  ===================
setup slack, SS, every mode    +3.894 ps            +3.792 ps
hold slack, FF, every mode     +9.789 ps            +9.918 ps
synthesized cells              11,200, resynthesis  11,200, resynthesis
wire length, signal            294,429 um           294,429 um
power                          195.56 mW            195.56 mW
port register skew             26.8 ps              26.7 ps
static IR drop, worse rail     1.94% (13.6 mV)      1.63% (11.38 mV)
mutants, all and control       96.7% and 95.0%      96.7% and 95.0%
=============================  ===================  ===================

The slice's figures are release 1.1's: setup +23.9 ps, hold +9.1 ps,
23.33 mW, 0.21% (1.45 mV). The mutant survivors are release 1.1's, 10 and
92 at the top (runs/r29_release.rst, section 3).

4. Hand-off views
=================

The hand-off views were built from the changed top and the slice:

.. code-block:: text

   pin_table: 673 top pins, 285 slice pins, 128 top chains of 372 to 376, 16 slice chains of 354 to 355
   handoff: 33 views of run r32 (slice r32) at commit 866d6ab6108a (clean) in build/handoff/manifest.tsv

The manifest (runs/r32_handoff_manifest.tsv) marks each view against
release 1.1's (runs/r29_handoff_manifest.tsv): 14 are the same files (the
slice's GDS, netlist, LEF, Liberty, clock insertion and mode constraints,
and the top's netlist), and 19 differ. The top's GDS, LEF, Liberty, clock
insertion, parasitics and mode constraints differ as the grid change and
its extraction make them (the top's clk insertion moves by 0.1 to 0.2 ps,
533.2, 398.8 and 321.5 ps at SS, TT and FF). The slice's three SPEF files
differ in their date line alone, and the pin table in its run and commit
lines. doc/pins.rst is this run's pin table.

5. Own checks
=============

Every own check passed, with run r30's figures where the grid change
moves them and run r29's elsewhere:

.. code-block:: text

   scan: PASS   (rfc_slice: chains 16 of 16 intact, 354 to 355 flops, 5671 on chains of 5671 scan flops in the netlist)
   scan: PASS   (manacor_rfc: chains 128 of 128 intact, 372 to 376 flops, 47709 on chains of 47709 scan flops in the netlist)
   reset: PASS (rfc_slice)
   reset: PASS (manacor_rfc)
   pass    request to done 2591 clk cycles, expected 7 + 8 + 2560 + 16 = 2591
   stuck   read-out done 1, fail 0x0800, macros failing: slice 5 survivor
   race1   blocks taken 9, out before rst_n 9, wrong 0, lost 0, race block taken
   race4   blocks taken 8, out before rst_n 8, wrong 0, lost 0, race block refused
   bist_netlist: PASS
   flat_timing func/slow setup: worst slack 2.8 ps, total 0.0 ps, 0 endpoints failing, scan_lockup_in_3/Q to u_slice_0/u_ingest/final_word_q$_SDFFE_PN0P_/SI
   flat_timing func/fast hold: worst slack 3.6 ps, total 0.0 ps, 0 endpoints failing, pix_data[148] to u_distributor.capture_data_q[148]$_DFFE_PP_/D
   clock_skew func/fast u_slice_0 registers against top: -9.9 ps (limit 44.4)
   clock_skew func/slow u_slice_3/u_row_buffer.u_sram/u_macro/clk against top: +29.9 ps (limit 44.4)
   view_arcs fast: view minus early arrival at most +0.0 ps (out_last rise)
   view_arcs manacor_rfc fast hold: outputs, view minus early arrival at most +0.0 ps (cmp_data[82] cell_rise from clk)
   view_arcs manacor_rfc slow setup: inputs, view minus top setup constraint at most +0.0 ps (rst_n setup_rising rise_constraint to clk)
   scan_in_exception: PASS
   slvt_share rfc_slice: 6147 of 29554 cells SLVT, 20.8% (limit 25%)
   slvt_share manacor_rfc: 3259 of 17451 cells SLVT, 18.7% (limit 25%)
   ir_drop sum VDD: top bist 15.93 mV + slice bist 1.87 mV = 17.81 mV, 2.54% at 1.25x (at most 2.70%)
   ir_drop sum VDD stricter: top bist_access 17.89 mV + slice bist_access 1.87 mV = 19.77 mV, 2.82% at 1.25x (limit below 3.0%)
   ir_drop sum VSS: top bist 15.76 mV + slice bist 1.52 mV = 17.28 mV, 2.47% at 1.25x (at most 2.70%)
   ir_drop sum VSS stricter: top bist_access 17.69 mV + slice bist_access 1.75 mV = 19.43 mV, 2.78% at 1.25x (limit below 3.0%)
   ir_drop: PASS
   ir_map bist VDD: worst 15.93 mV at u_slice_2 (190.8, 90.3) um, 62 feed points
   congestion_map channel overflow: 0 tracks
   check_floorplan: 32 checks, 0 failed   (rfc_slice)
   check_floorplan: 25 checks, 0 failed   (manacor_rfc)

The race runs at gate level (race2 and race3 as race1) and the memory
BIST runs repeat release 1.1's counts, since the grid change changes no
cell or signal wire.

6. The clone after the run
==========================

The run's last lines printed make's exit status and then ``git status
--short``, which listed nothing: the clone's tree was clean after the
run. The run's IR picture, written into build/signoff-checks, shows the
same figures as the committed runs/pictures/manacor_rfc_ir_r30.png.

7. What the run does not hold
=============================

The commits after 866d6ab change the documents and records, copy this
run's pin table into doc/pins.rst and its manifest into runs/, and hold the
work that followed the release (the control interface change, run r33),
which this run did not build.
