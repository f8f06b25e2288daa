.. ============================================================================
.. ir_drop.rst  Own static IR check on the r12 slice and r14 top
.. ============================================================================

==============================================================
Own static IR check: every power, both rails, both workloads
==============================================================

The own IR check (``make ir-drop``, scripts/ir_drop.tcl) judges the
specification's limit of 3% per rail at 1.25 times the worse of the
functional and BIST workloads, with the slice's drop added to the top's.
Sign-off measures each level alone at 1 times the functional workload. On
the slice of run r12 and the top of run r14 the check had given 1.73% on
VDD at the top at 1.25 times, below sign-off's 1.92% on VDD and 1.97% on
VSS at 1 times with the same workload. It was run again on both levels'
sign-off views of those runs, and this record gives the cause, the fix and
the figures before and after.

1. Cause
========

The check counted a different power from sign-off's in three ways, and
solved with the M8 and M9 straps less resistive than sign-off's.

SRAM power. Sign-off adds the specification's SRAM power for IR (2.5 mW
per 256x64, 1.5 mW per 256x32) to each SRAM's Liberty power in the bench's
workload, which gives 5.69 and 4.67 mW. The check replaced the Liberty
power (3.19 and 3.17 mW, nearly all the macro's clock energy) by those
figures, so a slice counted 17.02 mW against sign-off's 23.38 mW, and the
top 148.71 mW against 199.62 mW, since each slice counts at the top with
its own level's power.

Power in the solver. The check loaded the cell Liberty in the session that
solved the grid, for its BIST activity. The solver then counts the timer's
own power of every cell, whatever power the script sets on it. With every
instance set to zero, the check still gave a drop of 1.48 mV on the
slice's VDD, against 3.28 mV with its powers. The powers printed in the log
were therefore not those solved. The timer's power was the one of the BIST
activity in both workloads, so the functional and BIST drops differed by
less than 2%, and the factor of 1.25 reached only the set powers.

Straps above M7. The kit gives M8 and M9 no resistance, and the top's
database holds the flow's estimate of 0.336 and 0.356 ohm a square.
Sign-off gives them M7's 0.401 ohm a square.

The BIST activity also left the gated clock branches at the probability
that their enables propagated (about half the clock's rate), where its own
comment claimed the full rate. The limit was judged as over 3% rather than
at or over.

The lines of the check before the fix were the following.

.. code-block:: text

   ir_drop rfc_slice func VDD: 17.02 mW at 1x, drop 3.28 mV (0.47%) at 1.25x, worst at clkbuf_leaf_6_clk_regs
   ir_drop rfc_slice bist VDD: 16.50 mW at 1x, drop 3.33 mV (0.48%) at 1.25x, worst at clkbuf_leaf_6_clk_regs
   ir_drop manacor_rfc func VDD: 148.71 mW at 1x, drop 12.10 mV (1.73%) at 1.25x, worst at wire5806
   ir_drop func VDD: top 12.10 mV + slice 3.28 mV = 2.20% (limit 3.0%)
   ir_drop manacor_rfc func VSS: 148.71 mW at 1x, drop 11.88 mV (1.70%) at 1.25x, worst at u_slice_7

2. Fix
======

Each level now runs in two sessions. The power step loads the Liberty, the
layout, the typical parasitics and the BIST mode of the level's SDC, sets
the BIST activity and writes each instance's power into a table of the
same form as sign-off's instance table. The drop step loads the layout
alone, as sign-off's analysis does, and sets every instance's power from
sign-off's table (functional) or the power step's table (BIST), times
1.25. Each SRAM gets the specification's access power on top of its
Liberty power in both workloads, read from the slice's limits. Each slice
at the top counts with its own level's total of the workload. M8, M9 and
the pad layer take M7's sheet resistance and V9 takes V8's. The bump
sources at the top are unchanged.

Both rails are solved in both workloads. At each level and on each rail
the worse workload is the one with the larger drop, and the worst drops of
the two levels add, wherever they lie. The check fails when a rail's sum
is at or over 3%, when the slice alone is, or when a table, a drop or the
slice's result is missing or cannot be read.

At 1 times the functional workload the check now gives sign-off's figures
exactly: 23.38 mW and 1.45 mV (VDD), 1.18 mV (VSS) on the slice, and
199.62 mW and 13.42 mV (VDD), 13.76 mV (VSS) on the top.

3. BIST workload
================

BIST runs March C- on all sixteen SRAMs at once, and starts only once the
datapath has drained. Its power was derived with the timer from the
following activity, with no simulation.

* The address, data and write registers of the sequencer, of the
  channel's broadcast copies and of each slice's pins, and each collar's
  expected-data and compare registers, switch at every cycle, the most a
  register can do. The SRAMs' read data and the slice's BIST address,
  data and write pins switch at every cycle too.
* Mode and valid are held high. Every other register and every other
  input holds, so the datapath is idle.
* Every clock runs at its full rate into every register, gated branches
  included, although the enables of the slice's 29 clock gates come from
  the idle datapath.
* Each SRAM takes its Liberty power at this activity (its clock energy of
  1.345 pJ an edge at every cycle, and 0.013 pJ per input transition),
  plus the specification's access power, as in the functional workload.

A slice then draws 26.22 mW in BIST against 23.38 mW in the functional
workload. The timer's groups for one slice in BIST are given in the
following table.

===================  =======
Group                mW
===================  =======
Clock tree           8.38
Registers            7.39
Logic                0.15
SRAMs, Liberty       6.31
SRAMs, access        4.00
Total                26.22
===================  =======

The top's own cells draw 10.21 mW in BIST, so the top counts 219.97 mW
against 199.62 mW in the functional workload.

4. Results
==========

The figures of the fixed check, at 1.25 times, on the r12 slice and the
r14 top are given in the following table, with those before the fix and
sign-off's at 1 times. Powers are at 1 times.

===============================  ================  ================  ================
Figure                           Before            After             Sign-off, 1 x
===============================  ================  ================  ================
Slice power, func                17.02 mW          23.38 mW          23.38 mW
Slice VDD, func                  0.47%             0.26% (1.81 mV)   0.21%
Slice VSS, func                  0.38%             0.21% (1.47 mV)   0.17%
Slice power, BIST                16.50 mW          26.22 mW          --
Slice VDD, BIST                  0.48%             0.27% (1.87 mV)   --
Slice VSS, BIST                  0.39%             0.22% (1.52 mV)   --
Top power, func                  148.71 mW         199.62 mW         199.62 mW
Top VDD, func                    1.73%             2.40% (16.78 mV)  1.92%
Top VSS, func                    1.70%             2.46% (17.20 mV)  1.97%
Top power, BIST                  142.50 mW         219.97 mW         --
Top VDD, BIST                    1.63%             2.67% (18.72 mV)  --
Top VSS, BIST                    1.64%             2.73% (19.12 mV)  --
Sum VDD, func                    2.20%             2.65%             --
Sum VSS, func                    2.08%             2.67%             --
Sum VDD, BIST                    2.11%             2.94%             --
Sum VSS, BIST                    2.03%             2.95%             --
===============================  ================  ================  ================

BIST is the worse workload on both rails at both levels, and the check
passes with 2.94% on VDD and 2.95% on VSS against 3%. The worst points are
at a slice's supply pins at the top (u_slice_2 on VDD, u_slice_7 on VSS)
and at the slice's clkbuf_leaf_6_clk_regs (VDD) and FILLER_158_360 (VSS).
The check's last lines were the following.

.. code-block:: text

   ir_drop sum func VDD: 18.58 mV, 2.65% at 1.25x, both levels in this workload
   ir_drop sum bist VDD: 20.60 mV, 2.94% at 1.25x, both levels in this workload
   ir_drop sum VDD: top bist 18.72 mV + slice bist 1.87 mV = 20.60 mV, 2.94% at 1.25x (limit below 3.0%)
   ir_drop sum func VSS: 18.67 mV, 2.67% at 1.25x, both levels in this workload
   ir_drop sum bist VSS: 20.64 mV, 2.95% at 1.25x, both levels in this workload
   ir_drop sum VSS: top bist 19.12 mV + slice bist 1.52 mV = 20.64 mV, 2.95% at 1.25x (limit below 3.0%)
   ir_drop: PASS

5. Bad input
============

The fault hot_workload multiplies each instance's power in the slice's
table by 30. It was planted in a copy of the r12 slice's views, and the
fixed check failed on it as the sign-off configuration expects.

.. code-block:: text

   ir_drop rfc_slice func power: 585.43 mW at 1x, 731.78 mW at 1.25x
   ir_drop: FAIL rfc_slice func VDD 7.74%, rfc_slice func VSS 6.30% at or over 3.0%

6. Estimates and what is not checked
====================================

The BIST power is an estimate from assumed activity, not from a
simulation of the BIST run. Two of its choices decide the verdict, since
the margin is 0.05 points. Both were also run on the same views.

* With the gated branches stopped, as their enables would hold them, a
  slice draws 17.83 mW in BIST and the functional workload is the worse.
  The sums are then 2.65% (VDD) and 2.67% (VSS).
* The specification gives the SRAM power for IR without a port use. The
  check adds it unchanged in both workloads. If it stands for the
  functional port use (304 and 254 of 512 cycles) and is raised to an
  access at every cycle (4.21 and 3.02 mW), the BIST sums are 3.27% (VDD)
  and 3.31% (VSS), over the limit.

The SRAM models are the kit's fakeram abstracts at the typical corner
only, so every SRAM figure is an estimate. The levels' worst drops are
added at their worst points, which overstates the sum where they lie
apart. The slice's drop is taken as equal in all eight slices. Current
density on the straps is not judged. The top's drop rests on the bump
sources as sign-off's configuration lists them, with no package
resistance.
