.. ============================================================================
.. r09_top_congestion.rst  Top global routing overflows in the centre channel
.. ============================================================================

====================================================
Run r09: top global routing overflows in the channel
====================================================

The top was taken from synthesis through the clock tree on the routed
slice's views (r08 layout, views of commit e1fcc5a), with its 128 scan
chains stitched through the slices and 166 lockup latches. Global routing
then did not converge in three placements of the merger's FIFO. The runs
were stopped or left to run with the overflow passed on, as listed below.

1. Placement and clock tree
===========================

Placed setup slack was +1.2 ps at SS and hold -6.2 ps before the tree, with
128 chains of 372 to 373 flops. The clock tree hung each slice's clock pin
on the tree net whose latency, plus the slice's own mean register latency
of 229.5 ps, comes nearest the mean of the top's registers:

.. code-block:: text

   cts_post: u_slice_0/clk on clknet_1_0_2_clk, driver at 238.1 ps for a target of 223.1 ps
   cts_post: u_slice_7/clk on clknet_1_1_2_clk, driver at 240.4 ps for a target of 224.2 ps

The top's own tree has a mean insertion delay of about 452 ps at SS. After
the tree, 1,775 hold buffers went in, and four setup endpoints were left at
-108.6 ps (-129.9 ps in run E). The worst is the scan input of an AXI
register behind the clk-to-aclk lockup latch, a path that the flow's own
mode times at the functional periods and sign-off only in the shift mode
at 100 MHz. The other three were not read.

2. Global routing
=================

Global routing ran 30 extra iterations to remove overflow in each case and
did not clear it. The following table gives the overflowed gcells at the
tenth iteration.

====  ==============================  ============  =======================================
Run   Merger FIFO                     Overflowed    Where
====  ==============================  ============  =======================================
A     placed freely                   11,200        east end of the centre channel
B     fenced in the south band        11,618        over slice 6 (M7 lanes under straps)
C     fenced in the east strip        --            GPL-0301, strip 171% full
D     placed freely, overflow passed  11,153        centre channel x 360 to 480 um
====  ==============================  ============  =======================================

In run D, 10,000 of the 11,153 gcells overflow horizontally, and 8,413 of
them have no capacity at all: they lie over the slices just north and
south of the channel, where the top has only M7, which runs vertically. The
channel itself is over its tracks at its east end, where the merger's FIFO
(1,032 flops and their write enables) sits beside the 160-bit pixel
broadcast and the returned words. The OR of the eight slices' words is
written as one loop over the slices, and synthesis mapped each bit to a
four-input OR for slices 0 to 3 (placed near x = 200 um) and a five-input
OR for the rest (near x = 320 um), read from the clock tree's database for
bits 0 and 37. Up to 256 word bits thus run side by side along the channel
towards those gates, instead of 64 at any point.
In run B, the FIFO's buses crossed the south row of slices on M7, and 10,502
of the overflowed gcells were M7 gcells under the top's M7 straps, which
have no vertical capacity.

A fifth run (E) placed the top with the returned words merged one column
at a time (commit a11cd13). Placed setup slack rose to +18.4 ps, and the
overflowed gcells at the tenth iteration fell from 11,153 to 9,315 (4,838
against 7,637 at the fifteenth). After two rounds of 30 iterations the
router gave up with the overflow below and handed it on:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1232209        222618           18.07%             5 /  2 / 5656
   M3             1460399        231588           15.86%             1 /  3 / 3924
   M4             1142642        155108           13.57%             6 /  1 / 1059
   M5             1053225        115644           10.98%             1 /  2 / 608
   M6              719516         64651            8.99%             7 /  0 / 1940
   M7              636801          8987            1.41%             0 /  1 / 317
   Total          6244792        798596           12.79%            20 /  9 / 13504
   [WARNING GRT-0115] Global routing finished with congestion.

The whole die uses 12.8% of its tracks, so the overflow is local. The map
(runs/pictures/manacor_rfc_overflow.png, drawn by ``make overflow-map`` from
the router's report at the tenth iteration of its second round) puts it at
the east end of the centre channel and along the edges of the last
column's slices, around the merger.

.. image:: pictures/manacor_rfc_overflow.png

3. Next
=======

The channel's horizontal demand must fall below its tracks. Run E merges
the returned words one column of slices at a time, so that 64 bits pass any
point of the channel, and that cut the overflow by a third. What remains is
the merger's FIFO beside the channel's east end. It needs room outside the
channel for itself and its buses, which the floorplan must make, for
example with a wider east strip or with a column of the south band kept for
it. Run D was stopped once run E had the newer RTL. Run E went on with the
overflow handed to the detailed router, which had not finished when this
record was written.
