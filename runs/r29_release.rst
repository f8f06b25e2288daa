.. ============================================================================
.. r29_release.rst  Run r29: release 1.1 from a clean make signoff
.. ============================================================================

================================================================
Run r29: release 1.1 from one make signoff, build/ empty
================================================================

1. What ran
===========

A fresh clone of commit 15833c8, placed beside the locked specification so
that the lock check had the locked limits to compare, with build/ a link
to an empty folder, ran the following command on this machine (15 cores,
47 GB), from 22:46 on 2026-12-25 to 02:24 UTC on 2026-12-26:

.. code-block:: text

   make signoff RUN=r29 SIGNOFF_FLAGS=--release

The target's steps, with their thread counts and the times they ended
(from the files' times: each stage's database, the views, the sign-off
reports, the manifest and the log). The slice's sign-off ran as a
background job beside the top's layout, and the hand-off beside the own
checks:

====================================================  =======  ======
Step                                                  Threads  Ended
====================================================  =======  ======
slice synthesis to GDS (make slice-final)             8        23:19
slice views, one corner and edge a session            8        23:21
slice: sign-off parasitics and power, copy            8        23:32
top synthesis to GDS on the views (start layout)      7        23:56
slice: whole sign-off run, release bars               8        23:58
top post-route ECO, two rounds (make top-eco)         7        00:40
patched RTL, top's synthesis script (top-resynth)     7        00:41
functional ECO, report and GDS (make top-func-eco)    8        01:01
ECO'd top: sign-off parasitics and power, copy        8        01:08
top timing views, hold and setup session a corner     3        01:10
ECO'd top: whole sign-off run, release bars           8        02:08
hand-off views (make handoff RUN=r29)                 3        02:14
scan-sim, reset-sim, bist-netlist, own checks         6 jobs   02:24
====================================================  =======  ======

The run took 218 minutes, against 215 for release 1.0.1's run r26, which
had no resynthesis and no functional ECO. The log holds no error line from
make, and the target's last step, which names each level that did not pass,
named none. The exit status itself was not captured, since the target ran
in the background.

2. The rebuilt layouts
======================

Every database that release 1.0.1 built is the same file as run r26's,
compared by SHA-256, and the functional ECO's database is the same file as
run r28's, which was made in a working build:

.. code-block:: text

   rfc_slice   base/6_final.odb        657a5504d69b3b9a...  same as r26
   rfc_slice   views (lef, 3 lib, 3 latency)                same as r26
   manacor_rfc base/3_place.odb        390466aa4bbec43d...  same as r26
   manacor_rfc base/4_cts.odb          0ec85c10e69dc8eb...  same as r26
   manacor_rfc base/5_1_grt.odb        88841914b6d6e630...  same as r26
   manacor_rfc base/6_final.odb        c428b1e24ee8b909...  same as r26
   manacor_rfc eco1/6_1_fill.odb       2cb0dfbf8bff63ab...  same as r26
   manacor_rfc eco/6_final.odb         43badcef163a6bd1...  same as r26 (the ECO's start)
   manacor_rfc func_eco/6_final.odb    10d731c9840e83e7...  same as r28
   manacor_rfc func_eco/6_final.v      2525d2770be0cfa2...  same as r28
   manacor_rfc func_eco/6_final.gds    cfc17d1db39e5e08...  same as r28
   rfc_slice   base/6_final.gds        a93f51f6c15e6794...  same as r26
   manacor_rfc eco/6_final.gds         ad82bd15b0f03323...  same as r26
   manacor_rfc top timing views (3 lib, 3 latency)          same as r28

The post-route ECO repeated r26's lines in both rounds, and the functional
ECO r28's:

.. code-block:: text

   eco: added {HB4xp67_ASAP7_75t_R 8 BUFx6f_ASAP7_75t_L 1}, resized or moved {INVx5_ASAP7_75t_R 1 BUFx4f_ASAP7_75t_SL 1}, 0 removed, 22 nets rerouted, 0 routing violations
   func_eco: before, slow setup 3.9 hold 19.8 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   func_eco: after, slow setup 3.9 hold 19.9 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   func_eco: 10 cells added, 3 pins moved, 17 nets rerouted, 0 routing violations

The resynthesized netlist (resynth/1_2_yosys.v) is the same as r28's in
every line but the src attributes of the patched sequencer's cells, 188
lines that name the patched file by the build folder's real path (here
/var/cache/manacor/r29build, in r28 the working build's folder). Its
logic, and the ECO'd database, do not depend on it. A rebuild into another
build folder gives a resynthesized netlist that differs from this one in
those attributes alone.

3. Sign-off, release bars
=========================

Both whole runs applied the release bars (``--release``), and the lock
check compared the locked limits:

.. code-block:: text

   SIGNOFF PASS rfc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS manacor_rfc_eco: 32 passed; not applicable: antenna, rebuilt
   lock     2 of 2 items passed (rfc_slice), 1 of 1 (manacor_rfc_eco)
   frozen   6 of 6 items passed (manacor_rfc_eco; clock_tree: frozen.except allows 4 changes)
   equiv    6 of 6 items passed (manacor_rfc_eco, against the resynthesized patched RTL)
   levels   1 of 1 items passed (manacor_rfc_eco)
   goals    5 of 5 items passed (manacor_rfc_eco; cells_moved, cells_resized and cells_removed at most 0)
   faults   8 of 8 items passed (rfc_slice), 7 of 7 (manacor_rfc_eco)
   record   17 of 17 items passed (rfc_slice), 18 of 18 (manacor_rfc_eco)

``signoff lock`` in the clone after the run gave LOCK PASS (0 of 2 locked
files missing or changed). The slice's faults include back_end_slow, the
extra bench's hand-over fault, which release 1.0.1's configuration added
after run r26; this is its first release run. The top's faults include
bist_start_unwaited (the bench's race run catches release 1.0.1's start
condition: "caught by bench:run/test=bist,race") and
bist_start_unwaited_race (the gate-level race run on release 1.0.1's
netlists: "not out on cmp_* before rst_n").

The ECO's figures, from the frozen check against the start database:

==================  =====  =================================================
Figure              Value  Basis
==================  =====  =================================================
cells_added         10     the stage's ten cells
cells_moved         0      every start cell locked
cells_resized       0
cells_removed       0
nets_rerouted       46     17 of the stage's, the rest neighbours whose wires
                           the detailed router changed while it cleared its
                           violations
==================  =====  =================================================

The main figures of both reports (report.json):

=============================  ===================  ===================
Figure                         rfc_slice            manacor_rfc_eco
=============================  ===================  ===================
setup slack, SS, every mode    +23.9 ps             +3.9 ps
hold slack, FF, every mode     +9.1 ps              +9.8 ps
synthesized cells              27,327               11,200 (resynthesis)
placed cells                   29,554               17,451
die area                       10,422 um2           138,317 um2
power                          23.33 mW             195.56 mW
static IR drop, worse rail     0.21% (1.45 mV)      1.94% (13.6 mV)
lines and branches             100% and 100%        100% and 100%
mutants, all and control       86.7% and 90.0%      96.7% and 95.0%
=============================  ===================  ===================

The mutant figures at a release count the design's own bench alone; the
slice's extra bench brings the slice to 90.0% and 90.0% in CI. The
survivors are release 1.0.1's (runs/r26_release.rst, section 3); the top's
two are:

.. code-block:: text

   manacor_rfc survivor 10 (all): rtl/rfc_row_buffer.sv:60: '~bist_mode' stuck at 1
   manacor_rfc survivor 92 (control): rtl/rfc_ingest.sv:103: 'beat_count == BEATS_PER_BLOCK - 1' stuck at 1

4. Hand-off views
=================

.. code-block:: text

   pin_table: 673 top pins, 285 slice pins, 128 top chains of 372 to 376, 16 slice chains of 354 to 355
   handoff: 33 views of run r29 (slice r29) at commit 15833c85cdc3 (clean) in build/handoff/manifest.tsv

Of the 33 views, 25 are the same files as the hand-off of run r28. The
others differ in their headers alone: the six SPEF files in their date
line, the pin table in its run and commit lines, and the slice's GDS is
r26's file where r28's working build held an older copy. doc/pins.rst is
this run's pin table.

5. Own checks
=============

Every own check passed, with run r28's figures:

.. code-block:: text

   scan: PASS   (rfc_slice: chains 16 of 16 intact, 354 to 355 flops, 5671 on chains of 5671 scan flops in the netlist)
   scan: PASS   (manacor_rfc: chains 128 of 128 intact, 372 to 376 flops, 47709 on chains of 47709 scan flops in the netlist)
   reset: PASS (rfc_slice)
   reset: PASS (manacor_rfc)
   pass    request to done 2591 clk cycles, expected 7 + 8 + 2560 + 16 = 2591
   stuck   read-out done 1, fail 0x0800, macros failing: slice 5 survivor
   race1   blocks taken 9, out before rst_n 9, wrong 0, lost 0, race block taken        PASS from all four starts
   race2   blocks taken 9, out before rst_n 9, wrong 0, lost 0, race block taken        PASS from all four starts
   race3   blocks taken 9, out before rst_n 9, wrong 0, lost 0, race block taken        PASS from all four starts
   race4   blocks taken 8, out before rst_n 8, wrong 0, lost 0, race block refused      PASS from all four starts
   bist_netlist: PASS
   flat_timing func/slow setup: worst slack 2.9 ps, total 0.0 ps, 0 endpoints failing, scan_lockup_in_3/Q to u_slice_0/u_ingest/final_word_q$_SDFFE_PN0P_/SI
   flat_timing func/fast hold: worst slack 3.8 ps, total 0.0 ps, 0 endpoints failing, pix_data[148] to u_distributor.capture_data_q[148]$_DFFE_PP_/D
   flat_timing shift/fast hold: worst slack 9.1 ps, total 0.0 ps, 0 endpoints failing, u_slice_0/bist_addr_q[7]$_DFF_P_/QN to u_slice_0/u_row_buffer.u_sram/u_macro/addr_in[7]
   clock_skew func/fast u_slice_1 registers against top: -9.9 ps (limit 44.4)
   clock_skew func/slow u_slice_3/u_row_buffer.u_sram/u_macro/clk against top: +30.0 ps (limit 44.4)
   view_arcs fast: view minus early arrival at most +0.0 ps (out_last rise)
   view_arcs manacor_rfc fast hold: outputs, view minus early arrival at most -0.0 ps (scan_out[52] cell_rise from clk)
   view_arcs manacor_rfc fast hold: inputs, view minus top hold constraint at most +0.0 ps (pix_data[17] hold_rising fall_constraint to clk)
   view_arcs manacor_rfc slow setup: inputs, view minus top setup constraint at most -0.0 ps (pix_data[127] setup_rising fall_constraint to clk)
   scan_in_exception: PASS   (func, capture and bist: 128 scan_in ports reach 128 SI pins)
   slvt_share rfc_slice: 6147 of 29554 cells SLVT, 20.8% (limit 25%)
   slvt_share manacor_rfc: 3259 of 17451 cells SLVT, 18.7% (limit 25%)
   ir_drop sum VDD: top bist 18.72 mV + slice bist 1.87 mV = 20.59 mV, 2.94% at 1.25x (limit below 3.0%)
   ir_drop sum VSS: top bist 18.91 mV + slice bist 1.52 mV = 20.43 mV, 2.92% at 1.25x (limit below 3.0%)
   congestion_map channel overflow: 0 tracks
   check_floorplan: 32 checks, 0 failed   (rfc_slice)
   check_floorplan: 25 checks, 0 failed   (manacor_rfc)

The race runs at gate level take a block whose first beat arrives on the
first, second or third clk edge after the BIST request's tck edge, and
each such block leaves with the model's code before the protocol's core
reset; on the fourth edge the input has closed at the block boundary and
the block is refused. Request to done is 2,591 clk cycles with no block
taken and 3,558 to 3,560 with the race block drained first.

6. The clone after the run
==========================

``git status`` in the clone listed no change. The run's congestion
picture, written into build/signoff-checks, differs from the committed
runs/pictures/manacor_rfc_channel_congestion.png in its file bytes and
shows the same figures (0 overflow in the centre channel); it was copied
there with this record.

7. What the run does not hold
=============================

The commits after 15833c8 change the documents and this record and copy
this run's pin table into doc/pins.rst. The resynthesized netlist's src
attributes name the build folder (section 2), so that file, though not
the layout, depends on where build/ points.
