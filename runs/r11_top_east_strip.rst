.. ============================================================================
.. r11_top_east_strip.rst  Merger in a wide east strip, first routed top
.. ============================================================================

======================================================
Run r11: merger in a wide east strip, first routed top
======================================================

The top of r09 overflowed at the east end of the centre channel, where the
placer had put the merger's FIFO. This run widened the east strip so that
the whole merger could be fenced into it for global placement, and took the
top to GDS on the slice views of r08 (slice 109.944 x 90.45 um). The
outline was 517.32 x 258.66 um, with an east strip of 31.59 um and a north
strip of 20.79 um; the flow was otherwise that of commit ce8c7ce, whose
outline is sized for the larger slice of r12. The run took 35 minutes on
seven threads, 20 of them in detailed routing.

1. Placement and routing
========================

The east fence held 6,586 cells and 952 um2 in 6,999 um2 (14%), and
placement closed setup at +29.0 ps with ideal clocks. Legalizing after the
fences were released moved cells at most 46 um. Global routing then used
6.4% of the tracks with no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1532927        169667           11.07%             0 /  0 /  0
   M4             1425861        104220            7.31%             0 /  0 /  0
   M6              899355         52304            5.82%             0 /  0 /  0
   Total          7787827        495655            6.36%             0 /  0 /  0

The centre channel's mean track use was 81% on M2, 74% on M4 and 73% on M6
(``make congestion-map`` on the global route, which passed). Detailed
routing ended with no violation.

2. First sign-off run of the top
================================

``signoff run`` ran whole on this layout through a copy of the configuration
that pointed at the trial's files and bumps (about 45 minutes on seven cores).
DRC (the kit deck on 271 windows), LVS, the grid, IR, power, placement,
routing, gate simulation, bench, coverage and mutants passed. It failed on
the following items.

=====================================  ==============================================================
Item                                   Cause and fix
=====================================  ==============================================================
setup, -62.5 ps, 22 endpoints          clk's tree is 487 ps deep to balance the slices, aclk's 108 ps,
                                       so the half-cycle clk-to-aclk lockup paths lost 380 ps; the
                                       tree step now delays aclk at its port to clk's mean arrival
hold, -18.7 ps at FF, 12 endpoints     top scan links into the west strip, whose clock trunk came out
                                       slower than the tree step's M5 estimate; clock nets are now
                                       routed on M4 to M7, the hold margin is 40 ps, and a post-route
                                       ECO stage is written
slew, 0.457 ns at SS, 121 pins         long top nets whose extracted slew exceeds the global-route
                                       estimate; repair now keeps 30% slew and 20% load margins
port skew, 72.5 ps against 44.4 ps     the merger's output registers at the east end are clocked
                                       late; 51 of 410 port registers over at SS
scan port budgets                      no [[timing.port]] entry for scan_in and scan_out; added at
                                       40% of the clk period, as the SDC gives them
structure                              unread AXI protection bits and write data bits with no CTRL
                                       bit behind them, and response bit 0 tied low, listed under
                                       [[allow]] with their reasons
crossings                              no [[crossing]] entry for the BIST handshake, the resets and
                                       trst_n; entries added, with the reset bypass of capture mode
equiv and rtl                          the slices' scan inputs, tied low in the RTL, are driven by
                                       the chains; held at 0 for the comparison under [[inserted]]
faults                                 the copies lacked the top's own views; make signoff now takes
                                       them from a run of the parasitics and power checks first
=====================================  ==============================================================

The earlier account of the clk-to-aclk lockup paths (r09) was wrong: sign-off
times them in the functional modes as well, since case analysis on scan_en
leaves the scan input's setup check in place.

3. Not run
==========

The own checks of the top were not run on this layout, since it rests on
the older slice and outline.
