.. ============================================================================
.. eco.rst  Post-route repair stage, trial on the routed top of r14
.. ============================================================================

==================================================
Post-route repair stage: trial on the top of r14
==================================================

The post-route stage (flow/eco.tcl, ``make top-eco``) repairs the last few
hold, slew and capacitance misses of a routed top. It starts from the routed
database alone (6_final.odb and the SDC that the flow wrote beside it) with
sign-off's parasitics, read for each corner by ``read_spef -corner``. It
writes 6_1_fill.odb of its own flow variant (``eco``), on which the flow's
final report and GDS steps then run. This record covers its trial on the
routed top of r14.

1. Cause
========

The first trial of the stage ran on the routed top of r11 with a hold margin
of 20 ps. On sign-off's parasitics, 1,097 endpoints were under that margin,
and the stage added 1,184 cells, most of them hold buffers in the east
strip. The run took an hour, and detailed routing ended with violations:

.. code-block:: text

   [INFO RSZ-0046] Found 1097 endpoints with hold violations.
   [INFO FLW-0921] eco: 1184 cells added, 89 resized or moved, 0 removed, 1310 nets unrouted
   [ERROR FLW-0924] eco: detailed routing left 157 violations, see .../6_1_fill_drc.rpt

The hold misses of r11 came from its clock tree (r11_top_east_strip,
section 2), and a margin of 20 ps made the stage a second hold repair of a
whole strip. Hold belongs to the tree step, where it was mended at its
cause after r11 (clock nets on M4 to M7, a hold margin of 40 ps, and the
leaves of clk balanced in r14), and r14 ended with hold at +0.9 ps in
sign-off. The stage now keeps a margin of 5 ps for the last few endpoints,
and the HB delay cells are used there alone.

2. Stage
========

The stage reads both corners' Liberty, the routed database, its SDC and
sign-off's parasitics. Fillers are taken out and the global router is
started in incremental mode. Then repair_design mends slew and capacitance,
repair_timing mends setup by sizing and pin swaps, and repair_timing mends
hold with HB1xp67 to HB4xp67 freed for that step alone. The flow's own list
of cells not to use bars every xp cell. Every cell that repair left
unchanged is LOCKED while detailed_placement legalizes the new and resized
cells, and is PLACED again after it. The nets of every added, resized or
moved cell lose their wires (odb::dbWire_destroy), and the incremental
global route, detailed route, antenna repair, fill and global_connect
follow. A net whose pin loses its access point (DRT-1231) loses its wire
too, and routing starts again, at most three times.

A detailed routing that leaves any violation or open net fails the stage
(FLW-0925, FLW-0926), and its database is written as 6_0_eco-failed.odb, so
that make does not take it for a finished stage. The figures before repair
(sign-off's parasitics) and after it (the flow's extraction of the new
layout, read for each corner) close the log.

The stage is set by the following make variables.

=================  ===========================================  ===============================
Variable           Default                                      Use
=================  ===========================================  ===============================
ECO_ODB            base 6_final.odb                             routed database
ECO_SDC            base 6_final.sdc                             the flow's written constraints
ECO_SPEF_SLOW      build/signoff-views/.../SS.spef              parasitics of the slow corner
ECO_SPEF_FAST      build/signoff-views/.../FF.spef              parasitics of the fast corner
ECO_HOLD_MARGIN    5 ps                                         hold repair margin
ECO_SETUP_MARGIN   0 ps                                         setup repair margin
ECO_SLEW_MARGIN    15%                                          slew repair margin
ECO_CAP_MARGIN     10%                                          capacitance repair margin
ECO_HOLD_CELLS     HB1xp67 to HB4xp67, every Vt                 cells freed for hold repair
ECO_CORES          4                                            threads, pinned
ECO_VARIANT        eco                                          flow variant of the result
=================  ===========================================  ===============================

3. Trial on r14
===============

The trial ran ``make top-eco`` on a copy of r14's routed results and
sign-off parasitics, on four threads. The flow's extraction of r14's own
layout gives exactly the figures of sign-off's parasitics in the flow's
mode (setup -6.2 ps, hold -0.2 ps, 7 slew pins), so the figures before and
after in the following table compare like with like. They are in the
flow's mode, with scan_en free, from the flow's SDC.

=====================================  ==================  ==================
Figure                                 r14                 After the stage
=====================================  ==================  ==================
Setup slack, SS                        -6.2 ps (2)         +9.8 ps
Hold slack, SS                         +20.4 ps            +33.7 ps
Setup slack, FF                        +149.0 ps           +148.0 ps
Hold slack, FF                         -0.2 ps (3)         +0.03 ps
Pins over the slew limit               7 (0.350 ns)        0
Pins over the capacitance limit        0                   0
Cells added                            --                  1 (HB4xp67)
Cells resized                          --                  11
Nets rerouted                          --                  24
Detailed-route violations              0                   0
Antenna violations                     0                   0
=====================================  ==================  ==================

The stage's own lines give the same figures:

.. code-block:: text

   [INFO FLW-0924] eco: before, slow setup -6.2 hold 20.4 ps, fast setup 149.0 hold -0.2 ps,
                   2 setup and 3 hold endpoints, 7 slew and 0 capacitance pins
   [INFO FLW-0924] eco: after, slow setup 9.8 hold 33.7 ps, fast setup 148.0 hold 0.0 ps,
                   0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   [INFO FLW-0924] eco: added {HB4xp67_ASAP7_75t_R 1}, resized or moved {BUFx5_ASAP7_75t_R 2
                   BUFx4_ASAP7_75t_R 7 BUFx4f_ASAP7_75t_L 1 BUFx3_ASAP7_75t_R 1}, 0 removed,
                   24 nets rerouted, 0 routing violations

Slew was mended by sizing alone. Seven buffers drove the pins over the
limit (three scan_in buffers driving up to 130 um and four of the
placement's repeaters), and three more within the margin were sized up
with them. The two setup endpoints (slice inputs in_data[24] of slices 6
and 7) were mended by sizing the repeater that drives the 65 fF branch to
them (place3568, BUFx3 to BUFx4f). One HB4xp67 was put on the scan link
into the merger's inflight_q[1] (hold +4.6 ps, under the margin).

Sign-off was then run on the trial's layout (the parasitics, slack,
electrical, clocks, routing, antenna and placement checks) through a copy
of the configuration that pointed at the trial's files. Its figures, taken
over every mode, are compared with those of r14 in the following table.

=====================================  ========================  ========================
Figure (sign-off)                      r14                       After the stage
=====================================  ========================  ========================
Setup slack, SS                        -6.2 ps (2 endpoints)     +13.9 ps
Hold slack, FF                         +0.9 ps                   +1.1 ps
Slew, worst pin                        0.350 ns (7 over 0.32)    0.317 ns (0 over)
Capacitance                            0 pins over               0 pins over
Port register skew, SS                 111.5 ps (6 of 406 over)  111.4 ps (6 of 406 over)
Routing (opens, shorts, LEF rules)     pass                      pass
Placed cells (top only)                23,983                    23,984
=====================================  ========================  ========================

.. code-block:: text

   pass setup/func/SS: 0.013871 ns (at least 0), cmp_ready to u_merger/cmp_data[14]$_DFFE_PP_/D
   pass hold/func/FF: 0.001079 ns (at least 0), cmp_ready to u_merger/cmp_data[12]$_DFFE_PP_/D
   pass slew/func/SS: 0 pins over; worst wire5263/A 0.3166 ns (at most 0.32)
   pass opens: 0 of 24803 signal nets open
   pass rules: 0 violations

The stage took 33 minutes on four threads, 30 of them in detailed routing,
and the final report and GDS another 5. Detailed routing goes over the whole
die in its first two iterations, however small the change: 15 and 14
minutes here, with 256 and 90 violations before the fourth iteration left
none.

4. What failed or went unchecked
================================

- The three hold endpoints of the merger (cmp_data[0], [12] and [14]) were
  not repaired. Two of them have about 10 ps of setup slack at SS, which
  no delay cell leaves intact, and repair_timing stopped with RSZ-0064. They moved
  from -0.2 to +0.03 ps by the load changes around them, not by a repair.
  Their cause is the late leaf of the clock tree in the east strip (r14
  record, section 1), which the tree must mend. The 5 ps margin is
  therefore not reached.
- repair_timing on a routed database gives each net that it changes a new
  global route in place of its wire. Its buffer removal then stopped with
  GRT-0703 on a pin without a route, so setup repair is held to sizing and
  pin swaps.
- The resizer's own tables are not counts: the hold step's table reported
  no buffer while it had added the HB4xp67, and r11's trial reported 62 and
  96 buffers against the 1,184 new cells that the stage counted. The stage
  counts cells itself by comparing the instances, and the difference in
  r11's trial was not traced.
- The incremental global route reported one overflowed gcell on M2
  (GRT-0115) for the six nets it rerouted, and runs with -allow_congestion.
  Detailed routing ended without violation.
- The DRT-1231 retry was not exercised on r14, since no pin lost its access
  point. It was seen once on r11's trial.
- Two runs of the stage on the same inputs, both on four threads, gave
  identical DEF (every cell and wire). Their databases differ in a few
  bytes near the end of the file, and their SDCs in the date line. The
  first run read a script that differed only in its summary line and
  comments. It stopped in its last lines, after its results were written,
  because the script was changed while it ran (openroad reads a script
  line by line). No other thread count was tried.
- The stage's own check on the routing has not yet been seen to fail. A
  run meant to stop the router early (DETAILED_ROUTE_END_ITERATION = 1)
  routed clean, because the stage did not pass that variable to the router
  then. It now does, as the flow's own routing step does, but the failing
  run (FLW-0926, 6_0_eco-failed.odb, make stopping) is still to be made.
  The clean run above had the same script apart from that line, the
  REPAIR_PDN_VIA_LAYER line and one comment. Neither variable is set in the
  flow, so both lines leave its routing unchanged.
- In sign-off, clocks stayed open on the port register skew of r14, which
  the stage does not touch. The pending rows of slack and electrical failed
  as rows under which nothing fails any more. DRC and LVS with the kit's
  decks, power, IR, the function and logic checks, and the project's own
  checks were not run on the trial's layout.
- 5_route.odb of r14 predates the renaming of its balancing nets (r14
  record, section 2), so sign-off's parasitics do not match its nets. The
  stage was therefore started from 6_final.odb, and a start from
  5_route.odb was not tried.
