.. ============================================================================
.. r12_slice_resized.rst  Slice with a larger core and grouped scan chains
.. ============================================================================

=========================================================
Run r12: slice with a larger core and grouped scan chains
=========================================================

The slice of r08 left two misses: 59.9% final utilization against the 54%
target, from about 4,000 hold buffers on scan links between clock branches,
and a static drop of 0.35% against the 0.3% share, at a clock leaf beside
the survivor SRAM. This run took the slice from synthesis to GDS at commit
ce8c7ce with three changes:

* scan chains stitched one clock group at a time (the order of r10)
* a core of 110.376 x 90.45 um (9,984 um2) in place of 107.784 x 88.29 um,
  sized from r10's rise of 3.7 points through the tree
* M5 strap pairs every 1.8 um in place of 2.7 um. The grid of the r08
  layout was rebuilt with each pitch and its drop solved with the sign-off
  command's power and sources: 0.35% at 2.7 um, 0.24% at 1.8 um and 0.18%
  at 1.35 um. The middle pitch was taken, since it costs less of M5.

The flow took 40 minutes on seven threads, 30 of them in detailed routing,
which ended with no violation.

1. Results
==========

The chains hold 354 or 355 flops in 30 clock groups. Hold repair after the
tree added 2.7% of cell area, against 6.3% in r08. ``signoff run --record``
gave the following figures (runs/signoff.csv).

=====================================  ==============  ==============
Figure                                 r08             r12
=====================================  ==============  ==============
Setup slack, SS, every mode            +17.1 ps        +23.9 ps
Hold slack, FF, every mode             +9.7 ps         +9.1 ps
Utilization, final                     59.9%           55.1%
Placed cells                           32,052          29,554
Static drop, VDD / VSS                 0.35% / 0.36%   0.21% / 0.17%
Clock latency (mean), SS               241 ps          248 ps
Clock skew                             44.8 ps         46.7 ps
Port register skew, SS                 --              23.3 ps
Power, workload                        23.2 mW         23.4 mW
DRC (kit deck)                         0               0
=====================================  ==============  ==============

The utilization lies inside the floorplan check's band of 51% to 57% at
placement (51.6%) and on the final database (55.1%). The drop's worst point
moved to a clock leaf beside the row buffer's pins (20.5, 43.5 um).

Every check passed except the general mutant draw (25 of 30, unchanged) and
two rows of signoff/pending that no longer fail (the drop and the fault of
the floorplan check, which now passes without it). The rows were removed
and the run repeated without --record.

2. Own checks
=============

On the final layout the SLVT share is 20.8% (6,147 of 29,554 cells), the
own IR run gives 0.47% on VDD at 1.25 times the functional workload (the
worse of the two, at 17.0 mW against 16.5 mW for BIST), and the floorplan
check passes its 32 items.
