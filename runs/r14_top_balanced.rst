.. ============================================================================
.. r14_top_balanced.rst  Top with the leaves of clk balanced, sign-off run
.. ============================================================================

====================================================
Run r14: top with balanced leaves, recorded sign-off
====================================================

This run took the top from synthesis to GDS on the slice of r12 with the
fixes of r13: each scan_in port enters through a buffer at its pin, and the
leaves of clk's tree are delayed at their inputs toward the 99th percentile
of the leaves' mean arrivals (flow/cts_balance.tcl). The slices were hung
by the latency of the driving tree net, as before. The run took 42 minutes
on eight threads. Global routing ended with no overflow (6.6% of the
tracks) and detailed routing with no violation.

1. Clock tree
=============

The balancing added 1,544 BUFx2 cells in two rounds and gave one register
that hung on a branch a leaf of its own:

.. code-block:: text

   [INFO FLW-0914] cts_balance: round 0, 1371 delay buffers toward 544.8 ps
   [INFO FLW-0914] cts_balance: round 1, 172 delay buffers toward 544.8 ps
   [INFO FLW-0915] cts_balance: 1 registers given a leaf, 1544 buffers, leaves from 532.2 to 612.9 ps
   [INFO FLW-0912] cts_post: 22 buffers at the aclk port, mean arrival 557.5 ps against 551.3 ps of clk

A trial on r13's tree at estimate had brought every port register within
12.3 ps of the mean. On this tree the leaves above the 99th percentile
stayed late: three long-wire repeaters that the tree step's repair put on
the branch to leaf 274 in the east strip make its registers (the merger's
cmp_data[0] and five more) 115 ps late after extraction. Sign-off's port
skew check, run on this layout alone, found 6 of 406 port registers over
44.4 ps, against 63 in r13.

2. Sign-off
===========

The balancing step had given each delay buffer and its output net one
name. SPEF maps nets and instances in one name space, so sign-off's
parasitics check found 1,466 nets without parasitics, and Verilator refused
the flow's netlist. The nets were renamed on the final database by
``make top-rename-nets`` (1,544 nets), and the balancing step now names
them apart. ``signoff run --record`` then ran whole (29 minutes on eight
cores, DRC the longest at 2,006 s) and gave the following figures.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Setup slack, SS                        -6.2 ps (2 endpoints)
Hold slack, FF, every mode             +0.9 ps
Clock latency (mean), SS               526 ps
Port register skew, SS                 111.5 ps (6 of 406 over)
Static drop, VDD / VSS                 1.92% / 1.97%
Power, workload                        199.6 mW
Placed cells (top only)                23,983
Mutant draws                           93% and 90%
DRC (kit deck)                         0
=====================================  ==============

It passed 25 checks. It failed on setup (-6.2 ps on two slice inputs in
func, capture and bist), electrical (7 pins at up to 0.350 ns of slew, the
scan_in buffers driving up to 130 um), clocks (the port register skew
above) and faults (below), and levels stayed open on the slice's mutant
draw. Each miss stands in signoff/pending with its figure. The rows were
written while the run was under way, so the run itself reports them as
failures.

Own checks on this layout: the scan shift simulation passed through all
128 chains on sign-off's netlist of the layout, SLVT share 13.2%, static IR
at 1.25 times the functional workload 1.73% on VDD, the floorplan check
(25 items) and the congestion map (no overflow in the centre channel)
passed. Clock skew across the levels failed: slices 4 and 5 hang 70.4 and
81.6 ps after the top's mean at SS, since they were hung by the latency of
their driving nets, whose drivers were 32 and 41 ps later than the target. Flat timing
gave no verdict: OpenSTA 3.1.0 ended with a segmentation fault or an
assertion in each of the eight mode and corner sessions after reading the
netlists and parasitics. The faults of these two checks therefore error.

3. A further run that did not finish (r15)
==========================================

A run from placement took the latest leaf as the target, gave each scan_in
port a BUFx4, and hung each slice by the arrival at its clock pin, trying
the twelve candidate nets nearest in latency (slices within 10 ps of their
targets, against up to 41 ps here). Its leaves came within 590 to 617 ps,
with 2,426 delay buffers, but hold repair after the tree stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 3935 endpoints with hold violations.
       final |       0 |    5523 |            0 |    +0.5% | -23.034 | -133.395 | u_merger/cmp_data[37]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The tree was about 60 ps deeper than here, and the 5% derate on the longer
unshared clock paths of the scan links needed more hold buffers than
repair allows by default (a fifth of the instances). The run was stopped
there, since the session had no time for another pass through routing and
sign-off, and the flow was set back to this run's settings so that the
repository rebuilds the recorded layout. The next pass must limit the
unshared delay (balance the leaves by their own arrival rather than a
chain per leaf, or hang the late branch higher) or raise the repair's
buffer limit, and keep the pin-based hang of the slices.
