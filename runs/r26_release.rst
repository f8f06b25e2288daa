.. ============================================================================
.. r26_release.rst  Run r26: release 1.0.1 from a clean make signoff
.. ============================================================================

============================================================
Run r26: release 1.0.1 from one make signoff, build/ empty
============================================================

1. What ran
===========

A fresh clone of commit 1ab8369, placed beside the locked specification so
that the lock check had the locked limits to compare, with build/ a link
to an empty folder, ran the following command on this machine (15 cores,
47 GB), from 10:28 to 14:03 UTC on 2026-12-25:

.. code-block:: text

   make signoff RUN=r26 SIGNOFF_FLAGS=--release

The target's steps, with their thread counts and the times they ended
(from the files' times: each stage's database, the views, the sign-off
reports and the manifest). The slice's sign-off ran as a background job
beside the top's layout, and the hand-off beside the own checks:

==============================================  =======  ======
Step                                            Threads  Ended
==============================================  =======  ======
slice synthesis to GDS (make slice-final)       8        11:10
slice views, one corner and edge a session      8        11:14
slice: sign-off parasitics and power, copy      8        11:24
top synthesis to GDS on the views               7        11:59
slice: whole sign-off run, release bars         8        12:01
top post-route ECO, two rounds                  7        12:45
top: sign-off parasitics and power, copy        8        12:56
top timing views, a hold and a setup session    1        12:57
a corner
top: whole sign-off run, release bars           8        13:47
hand-off views (make handoff RUN=r26)           1        13:53
scan-sim, reset-sim, bist-netlist, own checks   6 jobs   14:03
==============================================  =======  ======

The target ended with exit status 0 after 215 minutes, against 306 for
release 1.0's run r24 in the old order.

2. The rebuilt layouts
======================

Every database of the run is the same file as release 1.0's (run r24),
compared by SHA-256, so the post-route ECO, whose mean clock arrival now
comes from the sign-off helper, picked r24's changes in both rounds:

.. code-block:: text

   rfc_slice   base/6_final.odb       657a5504d69b3b9a...  same as r24
   rfc_slice   views (lef, 3 lib, 3 latency)                same as r24
   manacor_rfc base/3_place.odb       390466aa4bbec43d...  same as r24
   manacor_rfc base/4_cts.odb         0ec85c10e69dc8eb...  same as r24
   manacor_rfc base/5_1_grt.odb       88841914b6d6e630...  same as r24
   manacor_rfc base/6_final.odb       c428b1e24ee8b909...  same as r24
   manacor_rfc eco1/6_1_fill.odb      2cb0dfbf8bff63ab...  same as r24
   manacor_rfc eco/6_final.odb        43badcef163a6bd1...  same as r24
   manacor_rfc top timing views (3 lib, 3 latency)          same as r25
   rfc_slice   base/6_final.gds       a93f51f6c15e6794...  same as r24's with its header dates fixed
   manacor_rfc eco/6_final.gds        ad82bd15b0f03323...  same as r24's with its header dates fixed

The GDS files carry fixed header dates (scripts/gds_stamp.py); r24's two
files, copied and given the same dates, are these files. The ECO's lines
repeat r24's:

.. code-block:: text

   eco: port register merger_rst_n_q$_DFF_P_ 77.3 ps before the clk mean 538.4 ps at SS, 4 delay cells, now -7.1 ps
   eco: after, slow setup 3.6 hold 19.7 ps, fast setup 160.6 hold 9.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   eco: after, slow setup 3.9 hold 19.8 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   eco: added {HB4xp67_ASAP7_75t_R 8 BUFx6f_ASAP7_75t_L 1}, resized or moved {INVx5_ASAP7_75t_R 1 BUFx4f_ASAP7_75t_SL 1}, 0 removed, 22 nets rerouted, 0 routing violations

So the routed pictures in runs/pictures show this run's layouts.

3. Sign-off, release bars
=========================

Both whole runs applied the release bars (``--release``), and the lock
check compared the locked limits:

.. code-block:: text

   SIGNOFF PASS rfc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS manacor_rfc: 31 passed; not applicable: frozen, antenna, rebuilt
   lock     2 of 2 items passed (both levels)
   levels   1 of 1 items passed (manacor_rfc)
   faults   6 of 6 items passed (rfc_slice), 5 of 5 (manacor_rfc)
   record   17 of 17 items passed (rfc_slice), 18 of 18 (manacor_rfc)

``signoff lock`` in the clone after the run gave LOCK PASS (0 of 2 locked
files missing or changed). The main figures of both reports
(report.json), the same as r24's but for the top's control mutants:

=============================  ===================  ===================
Figure                         rfc_slice            manacor_rfc
=============================  ===================  ===================
setup slack, SS, every mode    +23.9 ps             +3.9 ps
hold slack, FF, every mode     +9.1 ps              +9.9 ps
synthesized cells              27,327               11,507
placed cells                   29,554               17,441
die area                       10,422 um2           138,317 um2
power                          23.33 mW             195.55 mW
static IR drop, worse rail     0.21% (1.45 mV)      1.94% (13.6 mV)
lines and branches             100% and 100%        100% and 100%
mutants, all and control       86.7% and 90.0%      96.7% and 95.0%
=============================  ===================  ===================

The mutant figures at a release count the design's own bench alone; the
slice's extra bench, which the release does not count, brings the slice
to 90.0% and 90.0% in CI. The survivors, as the runs list them:

.. code-block:: text

   rfc_slice   survivor 1 (all): rtl/rfc_pass_control.sv:106: u_pass_control.next_valid stuck at 0 in '!next_valid'
   rfc_slice   survivor 14 (all): rtl/rfc_trellis_decision.sv:78: bit 24 of 'state_cost[c]' stuck at 0
   rfc_slice   survivor 19 (all): rtl/rfc_sram_256x32.sv:14: u_survivor.u_collar.ram_write stuck at 1 at pin we_in
   rfc_slice   survivor 29 (all): rtl/rfc_trellis_candidate.sv:252: bit 13 of 'stage3_cost[1] + ...' stuck at 1
   rfc_slice   survivor 98 (control): rtl/rfc_pass_control.sv:242: u_pass_control.tail_to_back inverted
   rfc_slice   survivor 101 (control): rtl/rfc_pass_control.sv:221: u_pass_control.back_started inverted
   manacor_rfc survivor 10 (all): rtl/rfc_row_buffer.sv:60: '~bist_mode' stuck at 1
   manacor_rfc survivor 92 (control): rtl/rfc_ingest.sv:103: 'beat_count == BEATS_PER_BLOCK - 1' stuck at 1

The top's survivor 108 of r24 (write_fire) is caught by the axi run. The
review table answers each survivor (H1.1 to H1.8).

4. Hand-off views
=================

.. code-block:: text

   pin_table: 673 top pins, 285 slice pins, 128 top chains of 372 to 373, 16 slice chains of 354 to 355
   handoff: 33 views of run r26 (slice r26) at commit 1ab83693752e (clean) in build/handoff/manifest.tsv

The top's Liberty and clock insertion files are those of make
top-timing-views (a hold and a setup session a corner), the same files as
run r25's.

5. Own checks
=============

Every own check passed with r24's figures, and the top's views passed the
view check at every corner:

.. code-block:: text

   scan: PASS   (rfc_slice: chains 16 of 16 intact, 354 to 355 flops, 5671 on chains of 5671 scan flops in the netlist)
   scan: PASS   (manacor_rfc: chains 128 of 128 intact, 372 to 373 flops, 47705 on chains of 47705 scan flops in the netlist)
   reset: PASS (rfc_slice)
   reset: PASS (manacor_rfc)
   pass    request to done 2587 clk cycles, expected 3 + 8 + 2560 + 16 = 2587
   stuck   read-out done 1, fail 0x0800, macros failing: slice 5 survivor
   bist_netlist: PASS
   flat_timing func/slow setup: worst slack 2.9 ps, total 0.0 ps, 0 endpoints failing, scan_lockup_in_3/Q to u_slice_0/u_ingest/final_word_q$_SDFFE_PN0P_/SI
   flat_timing func/fast hold: worst slack 4.2 ps, total 0.0 ps, 0 endpoints failing, pix_data[148] to u_distributor.capture_data_q[148]$_DFFE_PP_/D
   flat_timing shift/fast hold: worst slack 9.1 ps, total 0.0 ps, 0 endpoints failing, u_slice_0/bist_addr_q[7]$_DFF_P_/QN to u_slice_0/u_row_buffer.u_sram/u_macro/addr_in[7]
   clock_skew func/fast u_slice_1 registers against top: -10.0 ps (limit 44.4)
   clock_skew func/slow u_slice_2/u_row_buffer.u_sram/u_macro/clk against top: +29.9 ps (limit 44.4)
   view_arcs fast: view minus early arrival at most +0.0 ps (out_last rise)
   view_arcs manacor_rfc fast hold: outputs, view minus early arrival at most +0.0 ps (cmp_data[120] cell_fall from clk)
   view_arcs manacor_rfc fast hold: inputs, view minus top hold constraint at most +0.0 ps (pix_data[69] hold_rising fall_constraint to clk)
   view_arcs manacor_rfc slow setup: inputs, view minus top setup constraint at most +0.0 ps (rst_n setup_rising fall_constraint to clk)
   scan_in_exception: PASS   (func, capture and bist: 128 scan_in ports reach 128 SI pins)
   slvt_share rfc_slice: 6147 of 29554 cells SLVT, 20.8% (limit 25%)
   slvt_share manacor_rfc: 3259 of 17441 cells SLVT, 18.7% (limit 25%)
   ir_drop sum VDD: top bist 18.72 mV + slice bist 1.87 mV = 20.59 mV, 2.94% at 1.25x (limit below 3.0%)
   ir_drop sum VSS: top bist 18.91 mV + slice bist 1.52 mV = 20.43 mV, 2.92% at 1.25x (limit below 3.0%)
   congestion_map channel overflow: 0 tracks
   check_floorplan: 32 checks, 0 failed   (rfc_slice)
   check_floorplan: 25 checks, 0 failed   (manacor_rfc)

6. The clone after the run
==========================

``git status`` in the clone listed no change: the congestion check wrote
its picture into build/signoff-checks. That picture was copied into
runs/pictures/manacor_rfc_channel_congestion.png with this record; it
shows the same figures as r24's (0 overflow in the centre channel).

7. What the run does not hold
=============================

The commits after 1ab8369 change the documents, this record and the
slice's extra bench (the pass hand-over check and its handover run,
review table H1.5), which a release run does not count; CI ran them.
