.. ============================================================================
.. r17_top_clock_structure.rst  Top clock structure, ECO and sign-off
.. ============================================================================

=====================================================================
Runs r16 to r18: top clock structure, post-route ECO and sign-off run
=====================================================================

These runs replaced the top's stock clock tree and its 1,544 leaf delay
chains (r14) with a structure built from the floorplan, gave the slice's
view a slew limit on its inputs, and added a post-route ECO stage. All
three ran on the slice of run r12, whose views were written again from its
routed database with the new input model.

1. Clock structure
==================

flow/manacor_rfc/clock_tree.tcl builds the trunk from the clk pin, which
now enters above the vertical channel between the second and third columns,
to the hub in the centre channel, a symmetric H of BUFx12 cells from the hub
to the eight slice clock pins, two runs along the channel to the west and
east strips, and one root per group of top registers. The tree builder then
grows trees below the four roots only. flow/manacor_rfc/clock_balance.tcl
delays each root to the slices' arrival (pin arrival plus the abstract's
229.7 ps). Run r17 gave the following balance at estimate:

.. code-block:: text

   [INFO FLW-0920] clock_tree: north    146 sinks, root at 253.1 258.8
   [INFO FLW-0920] clock_tree: channel  399 sinks, root at 253.1 143.6
   [INFO FLW-0920] clock_tree: west     552 sinks, root at 5.6 143.6
   [INFO FLW-0920] clock_tree: east    1328 sinks, root at 510.5 143.6
   [INFO FLW-0922] clock_balance: round 2, target 539.8 ps, 0 delay cells (channel 539.8, north 537.9,
                   west 532.6, east 539.4, u_slice_0 534.8, ..., u_slice_7 533.7)
   [INFO FLW-0923] clock_balance: 38 delay cells at the branch roots and slice pins
   [INFO FLW-0912] cts_post: 21 buffers at the aclk port, mean arrival 539.5 ps against 537.9 ps of clk

At the fast corner the group means came within 10 ps of the slices
(r16's tree, measured before hold repair), so one balance at SS holds at
both corners. Each 80 um trunk stage takes about 47 ps at SS, and the H
reaches the slice pins at about 310 ps, so the latency stays near r14's
526 ps. What changed is its structure: 38 delay cells instead of 1,544, and
hold repair inserted 1,008 buffers after the tree at a 10 ps margin, of
which about 800 sit on the 160 pixel inputs (their minimum input delay of
0 against a capture register 40 to 60 ps later at FF).

2. Broadcast bus (r16)
======================

Run r16 gave the beat bus, its controls and the slice reset one register
set per column of slices, kept apart in synthesis, and moved each set to
its column's pins after global placement. Global routing then overflowed
in the centre channel next to the hub and over the third column (51 gcells
after 25 extra iterations, 4,918 after the router gave up the clock nets'
rules), since the bus to the far columns and each column's own bus ran
side by side. Holding the sets in place through global placement made it
diverge (GPL-0307), and fencing them into the channel gave a negative
target density (GPL-0305). The RTL went back to one register set (it is
unchanged since a11cd13). The cause of r14's miss was the slow edge at the
slice pin, which the slice's view now limits to 160 ps, so the flow's
repair buffers the bus. Run r17 routed with no overflow in global routing
(6.5% of the tracks) and no violation in detailed routing, in 48 minutes at
six threads.

3. Sign-off before and after the ECO
====================================

The timing, electrical and clock checks of the sign-off command on r17
found setup -28.2 ps at SS on 5 endpoints (slice 0's out_data into the
channel's word register, bist mode), hold -7.2 ps at FF on one aclk to clk
path, 23 slice scan inputs over the view's 160 ps limit (worst 0.382 ns)
and 6 registers of the channel's tree over the clock slew limit (102 ps at
TT against 60 ps). Port register skew passed. The ECO stage (Makefile.eco)
repairs these on the routed database.

4. Post-route ECO (r18)
=======================

Three ECO passes ran on r17's routed database, each at eight threads in
about 24 minutes with no detailed-route violation left. The first sized up
the leaf buffers of the slow clock leaves and repaired slew, setup by
sizing and hold with delay cells: sign-off then read setup +0.03 ps and
hold +3.7 ps, but 4 slice scan inputs stayed over the view's 160 ps (worst
0.259 ns) and the leaves' clock slew over 60 ps (96 ps at TT). The second
split the slow leaves, which fixed their slew, but their registers' clocks
came about 30 ps earlier and the channel's word registers missed setup by
29.7 ps. The third, which the flow keeps, leaves the clock alone and gives
every slice input over 120 ps at SS a buffer beside the pin:

.. code-block:: text

   [INFO FLW-0924] eco: before, slow setup -28.2 hold 12.1 ps, fast setup 173.5 hold -7.2 ps,
                   5 setup and 1 hold endpoints, 23 slew and 0 capacitance pins
   [INFO FLW-0924] eco: after, slow setup -29.9 hold 9.5 ps, fast setup 155.2 hold 2.4 ps,
                   4 setup and 0 hold endpoints, 1 slew and 0 capacitance pins
   [INFO FLW-0924] eco: added {HB4xp67_ASAP7_75t_R 2 BUFx16f_ASAP7_75t_R 1 BUFx4f_ASAP7_75t_L 32
                   BUFx6f_ASAP7_75t_L 1}, resized or moved {OR3x2_ASAP7_75t_R 2 BUFx3_ASAP7_75t_L 1},
                   0 removed, 79 nets rerouted, 0 routing violations

The buffers at the slice scan inputs lengthen the scan_in port paths past
their 40% budget, so this pass trades the slew misses for a setup miss of
35.0 ps on 5 scan_in endpoints. The first pass is the better layout of the
three. It was not kept because its results were removed before the
third pass and the session had no time for another pass and sign-off run.
Its repair is the third pass without the input buffers and with the leaf
sizing, which the stage no longer has.

5. Placed cells by kind
=======================

scripts/cell_kinds.tcl counted the placed cells of the top (slices aside)
as given in the following table.

==========  ========  ============
Kind        r14       r18
==========  ========  ============
logic       12,558    8,470
registers   2,423     2,423
scan ports  256       256
lockup      141       142
clock       2,171     578
hold        3,657     944
repeaters   2,777     4,230
placed      23,983    17,043
==========  ========  ============

The logic kind counts every cell that no name rule of the script matches.
Both runs start from the same synthesized netlist of 11,507 cells, and
r14's larger logic count was not traced to the cells behind it.

6. Recorded sign-off run (r18)
==============================

``signoff run --record`` ran whole on the ECO layout after the pending rows
were written, at eight threads while the own checks ran beside it. Its
figures are given in the following table.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Setup slack, SS                        -35.0 ps (5 scan_in endpoints)
Hold slack, FF, every mode             +2.4 ps
Port register skew, SS                 34.1 ps (0 of 412 over 44.4)
Clock slew, TT                         102.1 ps on 6 of 2,565 pins
Static drop, VDD / VSS                 1.91% / 1.94%
Placed cells (top only)                17,043
Mutant draws                           97% and 90%
=====================================  ==============================

Own checks on this layout: scan shift through all 128 chains of the flow's
final netlist (Verilator compiled it, so no net shares an instance's name),
memory BIST through the TAP on the whole final netlist (16 of 16 pass,
the planted stuck bit read back on slice 5's survivor memory alone, March
C- in 2,560 cycles at every macro), SLVT 19.1%, the floorplan check (25
items), the congestion map (no overflow in the channel) and the IR check
(2.94% VDD and 2.92% VSS with both levels added, BIST the worse workload)
passed. Flat timing failed at SS in func, capture and bist (-23.7 ps on
the scan_in paths) and passed in shift and at FF; clock skew across the
levels failed at SS by 1.3 ps on the row-buffer SRAMs of slices 0 to 3 and
passed at FF.
