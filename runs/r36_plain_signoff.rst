.. ============================================================================
.. r36_plain_signoff.rst  Run r36: make signoff without RUN from a fresh clone
.. ============================================================================

=====================================================================
Run r36: one plain make signoff from a fresh clone, build/ empty
=====================================================================

Run r36 runs ``make signoff`` as a clean checkout takes it, with no
variable on the command line: no RUN and no release bars. It checks that
the target builds both levels, signs them off and ends with the hand-off
and the own checks with make's exit status 0, where before commit 9dde6aa
the hand-off stopped on a missing run name after about five hours. It is
no release run, and builds the control interface change, which is no
release.

1. What ran
===========

A fresh clone of commit f90323e, placed beside the locked specification
so that the lock check had the locked limits to compare, with build/ a
link to an empty folder, ran the following on this machine (15 cores,
47 GB) from 08:04 to 14:21 UTC on 2026-12-28:

.. code-block:: text

   make signoff
   echo "make exit status: $?"

The second line printed:

.. code-block:: text

   make exit status: 0 after 22734 s

The target's steps, with their thread counts and the times they ended
(from the files' times and the log), are given in the following table.
The slice's sign-off ran beside the top's layout, and the functional ECO's
and the grid change's own checks beside the final top's sign-off.
The last step is make -k -j 6 signoff-after RUN=f90323e0894f (the
hand-off, scan-sim, reset-sim, bist-netlist and the own checks) and make
ir-map. A CI run of the same commit (.ci/run on another fresh clone, 6 to 8
threads) shared the machine from 08:05 to 08:39.

====================================================  =======  ======
Step                                                  Threads  Ended
====================================================  =======  ======
slice synthesis to GDS (make slice-final)             8        08:53
slice views, one corner and edge a session            8        08:57
slice: sign-off parasitics and power, copy            8        09:09
slice: whole sign-off run                             8        09:49
top synthesis to GDS on the views (start layout)      7        09:51
top post-route ECO, two rounds (make top-eco)         7        10:44
patched RTL, top's synthesis script (top-resynth)     7        10:45
functional ECO, report and GDS (make top-func-eco)    8        11:13
grid change, report and GDS, bump list check          4        11:21
control RTL resynthesized (top-resynth-ctrl)          7        11:21
control interface ECO, report and GDS (top-ctrl-eco)  8        11:46
functional ECO and grid change: frozen and equiv      4        11:49
final top: sign-off parasitics and power, copy        8        12:05
final top: whole sign-off run                         8        14:03
hand-off and own checks (signoff-after), ir-map       6 jobs   14:21
====================================================  =======  ======

The run took 379 minutes. ``git status --short`` in the clone after the
run listed nothing: the tree was clean.

2. The rebuilt layouts
======================

Every database is the same file, by SHA-256, as the run that first made
it (release 1.2's run r32, and run r35 for the control interface ECO,
made in a working build):

.. code-block:: text

   rfc_slice   base/6_final.odb         657a5504d69b3b9a...  same as r32
   rfc_slice   base/6_final.gds         a93f51f6c15e6794...  same as r32
   manacor_rfc base/6_final.odb         c428b1e24ee8b909...  same as r32
   manacor_rfc eco/6_final.odb          43badcef163a6bd1...  same as r32
   manacor_rfc func_eco/6_final.odb     10d731c9840e83e7...  same as r32
   manacor_rfc grid_eco/6_final.odb     70a8db154019e8da...  same as r32
   manacor_rfc grid_eco/6_final.gds     bfde3f05de911245...  same as r32
   manacor_rfc ctrl_eco/6_1_fill.odb    81bba7159407dde4...  same as r35
   manacor_rfc ctrl_eco/6_final.gds     02de05c8afe67c54...  same as r35

The control interface ECO repeated run r35's line:

.. code-block:: text

   func_eco: 25 cells added, 24 pins moved, 52 nets rerouted, 0 routing violations

3. Sign-off
===========

Neither whole run applied the release bars, since make signoff was given
no SIGNOFF_FLAGS. The lock check compared the locked limits at both
levels:

.. code-block:: text

   SIGNOFF PASS rfc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS manacor_rfc_ctrl: 32 passed; not applicable: antenna, rebuilt
   PASS  lock         2 of 2 items passed           (manacor_rfc_ctrl)
   PASS  frozen       5 of 5 items passed           (manacor_rfc_ctrl, against release 1.2's database)
   PASS  equiv        6 of 6 items passed           (manacor_rfc_ctrl, against the resynthesized patched RTL)
   PASS  faults       13 of 13 items passed         (manacor_rfc_ctrl)
   PASS  record       18 of 18 items passed         (manacor_rfc_ctrl)

The final top's figures are run r35's: setup slack +3.778 ps at SS and
hold +9.845 ps at FF in every mode, 29,165 timed endpoints, 11,543
synthesized and 17,476 placed cells, 195.56 mW, static IR drop 1.63%
(11.38 mV), mutants 96.7% and 95.0% with the survivors 10 and 92. The
slice's are release 1.2's: setup +23.9 ps, hold +9.1 ps, 23.33 mW, 0.21%
(1.45 mV). The functional ECO's and the grid change's own checks (make
signoff-eco-checks: frozen and equiv alone) passed, each run's verdict
PARTIAL since it runs those two checks alone.

4. Hand-off and own checks
==========================

signoff-after ran with the run name of the commit, which the hand-off's
manifest gives:

.. code-block:: text

   pin_table: 673 top pins, 285 slice pins, 128 top chains of 372 to 376, 16 slice chains of 354 to 355 in /work/r36/build/handoff/pins.rst
   handoff: 33 views of run f90323e0894f (slice f90323e0894f) at commit f90323e0894f (clean) in /work/r36/build/handoff/manifest.tsv

The manifest lists the same 33 views as run r35's
(runs/r35_handoff_manifest.tsv). 26 are the same files by SHA-256, the
GDS, netlists, LEFs, Liberty views, clock insertion and mode constraints
of both levels among them. The six SPEF files differ: each carries its
extraction's date in its header (``*DATE``), and they were not compared
line by line against run r35's, whose files are not on this machine. The
pin table differs from doc/pins.rst in its lines naming the run and the
commit alone.

Every own check passed, with run r35's figures:

.. code-block:: text

   reset: PASS (rfc_slice), reset: PASS (manacor_rfc)
   scan: PASS (both levels)
   pass    request to done 2591 clk cycles, expected 7 + 8 + 2560 + 16 = 2591
   stuck   read-out done 1, fail 0x0800, macros failing: slice 5 survivor
   race1   blocks taken 9, out before rst_n 9, wrong 0, lost 0, race block taken
   race4   blocks taken 8, out before rst_n 8, wrong 0, lost 0, race block refused
   bist_netlist: PASS
   flat_timing func/slow setup: worst slack 2.8 ps, total 0.0 ps, 0 endpoints failing
   flat_timing func/fast hold: worst slack 3.7 ps, total 0.0 ps, 0 endpoints failing
   flat_timing: PASS (func, shift, capture and bist at SS and FF)
   clock_skew func/fast u_slice_1 registers against top: -10.0 ps (limit 44.4)
   clock_skew: PASS
   view_arcs: PASS (both levels)
   scan_in_exception: PASS
   slvt_share rfc_slice: 6147 of 29554 cells SLVT, 20.8% (limit 25%)
   slvt_share manacor_rfc: 3259 of 17476 cells SLVT, 18.6% (limit 25%)
   congestion_map channel overflow: 0 tracks
   check_floorplan: 25 checks, 0 failed   (manacor_rfc)
   ir_drop sum VDD: top bist 15.93 mV + slice bist 1.87 mV = 17.81 mV, 2.54% at 1.25x (at most 2.70%)
   ir_drop sum VDD stricter: top bist_access 17.89 mV + slice bist_access 1.87 mV = 19.77 mV, 2.82% at 1.25x (limit below 3.0%)
   ir_drop sum VSS: top bist 15.76 mV + slice bist 1.52 mV = 17.28 mV, 2.47% at 1.25x (at most 2.70%)
   ir_drop sum VSS stricter: top bist_access 17.69 mV + slice bist_access 1.75 mV = 19.43 mV, 2.78% at 1.25x (limit below 3.0%)
   ir_drop: PASS
   ir_map bist VDD: worst 15.93 mV at u_slice_2 (190.8, 90.3) um, 62 feed points

5. What the run does not hold
=============================

* It is no release run: it applied no release bars, and its hand-off
  names the commit, not a release run.
* The commits after f90323e add this record and the README's text on it;
  they change no file that the run reads.
