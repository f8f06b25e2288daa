.. ============================================================================
.. r13_top_routed.rst  Top routed on the resized slice, aclk balanced
.. ============================================================================

===============================================
Run r13: top routed on the resized slice of r12
===============================================

The top was taken from synthesis to GDS on the views of the slice of r12,
in the outline of commit ce8c7ce (525.96 x 262.98 um), with the fixes that
r11's sign-off run called for: aclk delayed at its port by 18 buffers to
clk's mean arrival, clock nets routed on M4 to M7, and repair margins of
30% slew, 20% load and 40 ps hold. The run took 39 minutes on eight
threads. Global routing ended with no overflow, and detailed routing with
no violation.

1. Sign-off
===========

``signoff run`` ran whole on the layout after a run of its parasitics and
power checks, whose views the faults of the own checks read. It passed 26
checks, among them setup and hold in every mode at every corner (72 items),
crossings, equivalence and the RTL match, DRC, LVS, IR, gate simulation and
the mutant draws. The figures are given in the following table.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Setup slack, SS, every mode            +18.2 ps
Hold slack, FF, every mode             +21.8 ps
Clock latency (mean), SS               461 ps
Port register skew, SS                 96.2 ps
Static drop, VDD / VSS                 1.92% / 1.95%
Power, workload                        197.3 mW
Placed cells (top only)                21,678
DRC (kit deck)                         0
=====================================  ==============

It failed on the following.

* clocks: 63 of 406 port registers lie more than 44.4 ps from the mean
  arrival, worst the merger's output registers at +96 ps. The tree's last
  branches into the east strip are long, and repair put repeaters on six of
  them (wire5106 to wire5111, 35 to 40 ps each). One register of the
  distributor hung straight on a level-5 branch, 76 um from its driver,
  with 91 ps of clock slew at TT against 60.
* electrical: two pins at 0.33 and 0.322 ns of slew against 0.32 ns, and
  115 scan_in ports that meet a flop or latch with no buffer between.
* levels: the slice's report still said FAIL on two stale pending rows,
  since fixed (the slice now gives SIGNOFF OPEN).
* faults: the own checks of flat timing and skew fail on this layout
  without their faults (below), so their faults cannot be shown.
* record: no row for the top in runs/signoff.csv yet.

2. Own checks
=============

The scan shift simulation of the final netlists passed through all 128
chains (372 to 373 flops) and the reset simulation passed at both levels.
The clock skew check across the levels put the slices' registers 55 ps
after the top's mean and their SRAMs 82 ps after it: the slice's clock pin
was hung by the latency of the tree net's driver, without the wire to the
pin. Flat timing gave a setup miss of -67.3 ps on scan_in paths into a
slice's first flop (162 endpoints), where the port drove 57 fF of wire
with no buffer. OpenSTA then crashed (segmentation fault) in its search for
failing hold paths, which found none, so the check gave no verdict.

3. Fixes for the next run
=========================

* the leaves of clk's tree are delayed to the 99th percentile of their
  arrivals (cts_balance.tcl), which brought every port register within
  12.3 ps of the mean on this run's tree at estimate, and registers on a
  branch get a leaf of their own (run r14)
* each scan_in port enters through a buffer at its pin (run r14)
* the flat timing script skips the search for failing paths where the
  worst slack is not negative
* hanging a slice's clock pin by the arrival at the pin itself was tried in
  r15 and is not yet in the flow
