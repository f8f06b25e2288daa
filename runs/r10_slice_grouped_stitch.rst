.. ============================================================================
.. r10_slice_grouped_stitch.rst  Scan chains grouped by clock branch
.. ============================================================================

================================================
Run r10: slice scan chains grouped by clock gate
================================================

The routed slice of r08 and r09 took about 4,000 hold buffers after the
clock tree, nearly all on scan inputs, and its final utilization rose from
54.0% at placement to 59.7%. The chains were stitched in one serpentine
order over all scan flops, so that almost every link ran between flops on
different branches of the tree (29 clock gates and the free branch). With
the hold buffers taken out of the database of r09, 1,927 of the 2,301
links between clock groups missed the 15 ps hold margin.

A variant of the stitching script grouped the flops by the net on their
clock pin (30 groups), ordered each group along a Hilbert curve and joined
the groups at their nearest ends, which left 29 links between groups. It
was run through the clock tree in a work folder of its own, with the flow
of commit edae543 otherwise unchanged.

=====================================  ============  ============
Figure (after the clock tree)          serpentine    grouped
=====================================  ============  ============
Hold endpoints found                   4,115         2,527
Hold buffers                           4,823         2,004
Area added by hold repair              +6.6%         +2.7%
Utilization                            59.8%         57.7%
Setup WNS after repair                 +19.0 ps      +22.7 ps
Hold WNS after repair                  +14.6 ps      -1.2 ps
Scan link length at placement          8,005 um      14,257 um
=====================================  ============  ============

The remaining misses between leaves of one group come from the derate on
the clock buffers that two flops do not share, and one chain's first flop,
clocked 34 ps after the mean arrival that its port delay counts from, was
left at -1.2 ps by the repair (RSZ-0064). Since the grouped order still
misses the utilization target and adds a hold miss at a scan input, and a
rebuild of both levels did not fit the time of this pass, the variant was
not adopted. It is the starting point for the next slice run, together with
a fix at the chains' first flops.
