.. ============================================================================
.. r08_slice_routed.rst  First routed slice and its first sign-off run
.. ============================================================================

=================================================
Run r08: slice routed, first whole sign-off run
=================================================

The slice was taken from synthesis to GDS by ``make slice-final`` at commit
708b838, on eight threads, in 37 minutes, and ``signoff run
signoff/rfc_slice.toml`` then ran whole on it (21 minutes on six cores).

1. Clock tree and repair
========================

The two SRAM clock pins were taken off the tree builder's macro tree and
hung on the nearest register leaf (3.0 and 4.3 um from the leaf driver).
After the tree, the SDC was read again so that the port budgets count from
the mean clock arrival, and setup and hold were repaired at both corners.
Setup needed five resizes (clock gate enables of the ingest unit). Hold
needed 4,011 buffers, nearly all on scan inputs, where each chain link runs
from QN straight to SI between flops on different gated branches:

.. code-block:: text

   [INFO RSZ-0046] Found 4337 endpoints with hold violations.
           0 |  0 |    0 | 0 | +0.0% | -47.688 | -6947.413 | u_trellis/stage3_index[0]$_DFF_P_/SI
       final |  0 | 4011 | 0 | +6.3% |  15.004 |     0.000 | u_trellis/...stage2_rec[0][10]$_DFF_P_/SI

Global routing used 18.9% of the resources with no overflow (M2 36.7%, M3
31.0%). Detailed routing ended with no violation after its iterations.

2. Sign-off figures
===================

The sign-off run gave the following figures for this layout.

=====================================  ==========
Figure                                 Value
=====================================  ==========
Setup slack, func, SS                  +18.1 ps
Hold slack, func, FF                   +4.0 ps
Clock latency (mean), SS               241 ps
Clock skew                             44.8 ps
Utilization (with SRAMs)               59.7%
Placed cells                           32,052
Power, workload                        23.2 mW
Static drop                            0.19%
DRC (kit deck)                         0
=====================================  ==========

Every mode passed setup and hold at every corner (72 items). The run
failed on the following, each with its cause and fix:

* equiv and rtl: the configuration had no [[inserted]] entry for the scan
  ports yet, so every register's next state differed. The entry was added.
* structure: cfg_cand_enable[0] and test_mode are unread in the slice by
  design. Both are listed under [[allow]] with their reasons.
* electrical: eight scan_out ports were driven straight from a flop. The
  slice's stitching script now puts a buffer at each scan output.
* gatesim: every run failed at the first clock edge on an assertion of the
  top's channel, because registers start at random and the synchronized
  reset has not yet reached the unit reset registers. The assertions of
  every module now hold from the first reset on. The BIST run with a stuck
  bit also failed in the netlists, because its instance pattern did not
  match the flattened SRAM name. The pattern now uses wildcards, which the
  SRAM models accept.
* record: no runs/signoff.csv existed yet.

The mutant bar stayed open at 24 of 30, as listed in signoff/pending.

3. Second route
===============

The slice was built again from synthesis at commit e1fcc5a, with the
buffered scan outputs, and took 38 minutes to GDS. Detailed routing again
ended with no violation. The sign-off run recorded in runs/signoff.csv ran
on this layout. It started on the RTL of commit aafb60a, whose changes since
e1fcc5a touch only assertions, and the top's word return (commit a11cd13)
changed while it ran, so its later checks read that version. The slice holds
neither change. It gave the following figures.

=====================================  ==========
Figure                                 Value
=====================================  ==========
Setup slack, every mode, SS            +17.1 ps
Hold slack, every mode, FF             +9.7 ps
Clock latency (mean), SS               247 ps
Clock skew                             48.4 ps
Utilization (with SRAMs)               59.9%
Placed cells                           32,328
Power, workload                        23.3 mW
Static drop                            0.36%
DRC (kit deck), LVS                    0, pass
=====================================  ==========

Gate simulation, equivalence, the RTL match, structure and the electrical
checks now pass. The run fails on the static drop (0.35% on VDD and 0.36% on
VSS against 0.3%, at a clock leaf buffer beside the survivor SRAM, where the
first route read 0.19%) and on one fault entry, whose check fails without
the fault on the utilization target. Both stand in signoff/pending, with
the mutant draw.
