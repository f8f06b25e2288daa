.. ============================================================================
.. r03_top_fences.rst  Fences of the top units in placement
.. ============================================================================

=====================================================
Runs r03 to r05: fences of the top units in placement
=====================================================

The top was placed with its units held to their strips: the distributor
(pixel input registers) to the west strip, the merger's output stage to the
east strip, and the AXI registers, the TAP and the BIST sequencer to the
north strip. Members are found by instance name, since registers keep their
module's name; unnamed gates join the fence whose registers alone they feed.
Three runs failed before the fences were used in the way that the final run
uses them. Each took about 10 minutes on eight threads, most of it in global
placement.

1. r03: global placement diverged
=================================

The east fence was first the whole merger, and since the east strip alone
looked too small for its FIFO, a second box under the last slice column was
added to its region. The global placer reported that region as

.. code-block:: text

   [INFO GPL-0015] Region area:                 28270.374 um^2
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,...

The two boxes hold about 6,600 um2. The placer took the bounding box of the
region, which covers the two eastern slices, so the merger was spread over
them and never converged. Each fence is now one rectangle, and only the
merger's output stage (cmp_data, cmp_valid, cmp_last, out_full and the FIFO
count and read pointer, whose enables follow cmp_ready) is fenced. The FIFO
is left free.

2. r04 and r05: legalization failed
===================================

With one box a fence, global placement converged, but detailed placement
failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 440 instances:
   [ERROR DPL-0036] Detailed placement failed.

The global placer keeps a fence's members inside it but lets other cells
into it, and the detailed placer treats every fence as exclusive. Inverters
and tie cells were left in the west and north strips, and the FIFO's flops
overfilled the east end of the centre channel, from which the default
displacement limit of 100 rows (27 um) reaches no free row. In r05 each
cell inside a fence was added to it before legalization (683 cells), with
a displacement limit of 120 um by 100 um. Legalization then put other
cells into the fences itself:

.. code-block:: text

   [INFO FLW-0903] fence_strays: 683 cells joined the fence they stand in
   [WARNING DPL-0008] Region placement check failed (68).
   [ERROR DPL-0033] detailed placement checks failed.

3. Fix
======

The fences now hold global placement only. They are released ahead of
detailed placement, which keeps each cell near where global placement put
it, and the larger displacement limit stays so that the channel's excess
moves into the south band. A trial on the r05 database legalized with a
clean check_placement. The run that followed is r06.

The bounding-box area and the exclusivity were not seen in the placer's
documentation, only in these runs. The placer also counted 1,321 um2 of
fixed cells in every fence, the same figure for all three, which left the
west fence 551 um2 of free area for 367 um2 of cells (GPL-1004, a minimum
density of 0.67 against the target of 0.55). It was not traced further.
