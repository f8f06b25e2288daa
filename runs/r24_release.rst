.. ============================================================================
.. r24_release.rst  Run r24: release 1.0 from a clean make signoff
.. ============================================================================

==========================================================
Run r24: release 1.0 from one make signoff, build/ empty
==========================================================

1. What ran
===========

A fresh clone of commit 0c20676, with build/ a link to an empty folder,
ran the following command on this machine (15 cores, 47 GB), from
17:33 to 22:39 UTC on 2026-12-24:

.. code-block:: text

   make signoff RUN=r24 SIGNOFF_FLAGS=--release

The target's steps, with their thread counts and the times they ended
(from the files' times: each stage's database, the sign-off reports and
the manifest):

==============================================  =======  ======
Step                                            Threads  Ended
==============================================  =======  ======
slice synthesis to GDS (make slice-final)       8        18:17
slice views, one corner and edge a session      8        18:21
top synthesis to GDS on the views               7        19:02
top post-route ECO, two rounds                  7        19:51
slice: sign-off parasitics and power, copy      8        20:05
slice: whole sign-off run, release bars         8        20:34
top: sign-off parasitics and power, copy        8        20:40
top: whole sign-off run, release bars           8        21:32
hand-off views (make handoff RUN=r24)           3        21:39
scan-sim, reset-sim, bist-netlist, own checks   1 each   22:39
==============================================  =======  ======

2. The rebuilt layouts
======================

Every database of the run is the same file as the one of the runs
recorded before it: the slice's final database and its seven views as
those of run r12 rebuilt at 381fad7 and written by the view script of
f087bb6, the top's placed, clock tree, global route and routed databases
as those of run r23, and the top's final database after the ECO as r23's.
The SHA-256 of each pair was compared:

.. code-block:: text

   rfc_slice  base/6_final.odb        657a5504d69b3b9a...  same as r12
   rfc_slice  views (lef, 3 lib, 3 latency)                same as r12's views of f087bb6
   manacor_rfc base/3_place.odb       390466aa4bbec43d...  same as r23
   manacor_rfc base/4_cts.odb         0ec85c10e69dc8eb...  same as r23
   manacor_rfc base/5_1_grt.odb       88841914b6d6e630...  same as r23
   manacor_rfc base/6_final.odb       c428b1e24ee8b909...  same as r23
   manacor_rfc eco/6_final.odb        43badcef163a6bd1...  same as r23

The GDS files differ from r23's in their header's date alone, which the
merge writes. The ECO's summary repeats r23's:

.. code-block:: text

   eco: before, slow setup 3.6 hold 19.7 ps, fast setup 161.2 hold 9.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   eco: after, slow setup 3.9 hold 19.8 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   eco: added {HB4xp67_ASAP7_75t_R 8 BUFx6f_ASAP7_75t_L 1}, resized or moved {INVx5_ASAP7_75t_R 1 BUFx4f_ASAP7_75t_SL 1}, 0 removed, 22 nets rerouted, 0 routing violations

So the routed pictures of r12 and r23 (runs/pictures) show this run's
layouts.

3. Sign-off, release bars
=========================

Both whole runs applied the release bars (``--release``):

.. code-block:: text

   SIGNOFF PASS rfc_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   figures: ... synth_cells=27327 die_area_um2=10422 core_area_um2=9983.5 cell_area_um2=4415.6 wire_length_um=1.2449e+05 power_mw=23.328 period_ns=0.8888 setup_slack_ns=0.02393
   SIGNOFF PASS manacor_rfc: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   figures: ... synth_cells=11507 die_area_um2=1.3832e+05 core_area_um2=1.3662e+05 cell_area_um2=2402.3 wire_length_um=2.944e+05 power_mw=195.55 period_ns=0.8888 setup_slack_ns=0.00389

Both reports carry ``"release": true`` and the verdict PASS. The record
check held each level's figures to runs/signoff.csv (slice 17 of 17, top
18 of 18 items), which holds r23's and r12's.

The lock check was not applicable in the clone: no locked specification
lies beside it, so it compared nothing. ``signoff lock`` in the working
copy, whose signoff/ files are those of 0c20676, gave LOCK PASS (0 of 2
locked files missing or changed).

The main figures of both reports (report.json):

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
port register skew             23.3 ps              26.9 ps
clock slew at TT, worst        41.1 ps              42.4 ps
lines and branches             100% and 100%        100% and 100%
mutants, all and control       86.7% and 90.0%      96.7% and 90.0%
router violations, DRC         0, 0                 0, 0
=============================  ===================  ===================

The surviving mutants, as the runs list them:

.. code-block:: text

   rfc_slice   survivor 1 (all): rtl/rfc_pass_control.sv:106: u_pass_control.next_valid stuck at 0 in '!next_valid'
   rfc_slice   survivor 14 (all): rtl/rfc_trellis_decision.sv:78: bit 24 of 'state_cost[c]' stuck at 0
   rfc_slice   survivor 19 (all): rtl/rfc_sram_256x32.sv:14: u_survivor.u_collar.ram_write stuck at 1 at pin we_in
   rfc_slice   survivor 29 (all): rtl/rfc_trellis_candidate.sv:252: bit 13 of 'stage3_cost[1] + ...' stuck at 1
   rfc_slice   survivor 98 (control): rtl/rfc_pass_control.sv:242: u_pass_control.tail_to_back inverted
   rfc_slice   survivor 101 (control): rtl/rfc_pass_control.sv:221: u_pass_control.back_started inverted
   manacor_rfc survivor 10 (all): rtl/rfc_row_buffer.sv:60: '~bist_mode' stuck at 1
   manacor_rfc survivor 92 (control): rtl/rfc_ingest.sv:103: 'beat_count == BEATS_PER_BLOCK - 1' stuck at 1
   manacor_rfc survivor 108 (control): rtl/rfc_axi_regs.sv:163: u_axi_regs.write_fire stuck at 1

4. Hand-off views
=================

make handoff RUN=r24 wrote 33 views with their manifest (build/handoff,
not committed): for each level the GDS, the netlist, the LEF, Liberty and
clock insertion at SS, FF and TT, SPEF at SS, FF and TT and the SDC of
func, shift, capture and bist, and the pin table of both levels.

.. code-block:: text

   pin_table: 673 top pins, 285 slice pins, 128 top chains of 372 to 373, 16 slice chains of 354 to 355
   handoff: 33 views of run r24 (slice r24) at commit 0c20676755f6 (clean) in build/handoff/manifest.tsv

The top's clock insertion files give (mean of early and late at the top's
own registers, ps):

=======  =====  =====  =====  =========
Clock    SS     TT     FF     Registers
=======  =====  =====  =====  =========
clk      533.3  398.9  321.5  2,423
aclk     526.9  380.9  294.9  62
tck      61.1   45.9   37.1   78
=======  =====  =====  =====  =========

The pin table differs from the one of r23 and r12 in its header alone (run
and commit); doc/pins.rst is this run's.

5. Own checks
=============

After the hand-off, make signoff ran scan-sim, reset-sim, bist-netlist
and every own check on the sign-off copies of both levels. All passed,
and the target ended with exit status 0 after 306 minutes (user time
1,228 minutes). The lines:

.. code-block:: text

   scan: PASS   (rfc_slice: chains 16 of 16 intact, 354 to 355 flops, 5671 on chains of 5671 scan flops in the netlist)
   scan: PASS   (manacor_rfc: chains 128 of 128 intact, 372 to 373 flops, 47705 on chains of 47705 scan flops in the netlist)
   reset: PASS (rfc_slice)
   reset: PASS (manacor_rfc)
   pass    request to done 2587 clk cycles, expected 3 + 8 + 2560 + 16 = 2587
   pass    March C- at all 16 macros' pins: clk cycles 653 to 3212, 2560 cycles, 10n with n = 256
   stuck   planted bit 17 stuck at 1 in word 156 of bist_netlist_tb.dut.u_slice_5.u_survivor/u_sram/u_macro
   stuck   read-out done 1, fail 0x0800, macros failing: slice 5 survivor
   bist_netlist: PASS
   flat_timing func/slow setup: worst slack 2.9 ps, total 0.0 ps, 0 endpoints failing, scan_lockup_in_3/Q to u_slice_0/u_ingest/final_word_q$_SDFFE_PN0P_/SI
   flat_timing func/fast hold: worst slack 4.2 ps, total 0.0 ps, 0 endpoints failing, pix_data[148] to u_distributor.capture_data_q[148]$_DFFE_PP_/D
   flat_timing shift/fast hold: worst slack 9.1 ps, total 0.0 ps, 0 endpoints failing, u_slice_0/bist_addr_q[7]$_DFF_P_/QN to u_slice_0/u_row_buffer.u_sram/u_macro/addr_in[7]
   flat_timing: PASS   (8 sessions: func, shift, capture, bist at SS and FF)
   clock_skew func/slow u_slice_0 registers against top: -6.5 ps (limit 44.4)
   clock_skew func/fast u_slice_1 registers against top: -10.0 ps (limit 44.4)
   clock_skew func/slow u_slice_2/u_row_buffer.u_sram/u_macro/clk against top: +29.9 ps (limit 44.4)
   clock_skew: PASS   (SS and FF)
   view_arcs fast: view minus early arrival at most +0.0 ps (out_last rise)
   view_arcs: PASS   (SS, FF and TT)
   scan_in_exception: PASS   (func, capture and bist: 128 scan_in ports reach 128 SI pins)
   slvt_share rfc_slice: 6147 of 29554 cells SLVT, 20.8% (limit 25%)
   slvt_share manacor_rfc: 3259 of 17441 cells SLVT, 18.7% (limit 25%)
   ir_drop manacor_rfc bist VDD: 18.72 mV (2.67%) at 1.25x, worst at u_slice_2
   ir_drop sum VDD: top bist 18.72 mV + slice bist 1.87 mV = 20.59 mV, 2.94% at 1.25x (limit below 3.0%)
   ir_drop sum VSS: top bist 18.91 mV + slice bist 1.52 mV = 20.43 mV, 2.92% at 1.25x (limit below 3.0%)
   ir_drop: PASS
   congestion_map channel overflow: 0 tracks
   congestion_map: PASS
   check_floorplan: 32 checks, 0 failed   (rfc_slice: utilization 55.1%)
   check_floorplan: 25 checks, 0 failed   (manacor_rfc: outline 526.0 x 263.0 um, 2.000 to 1; widest channel between slices 11.98 um)

The congestion check rewrites its committed picture
(runs/pictures/manacor_rfc_channel_congestion.png), so the clone's tree
was not clean after the run; the picture of this run is the committed
one.

6. CI
=====

.ci/run on a fresh clone of 0c20676 with an empty HOME (6 threads, run
beside the release run's last steps) gave ``ci: 10 passed, 0 failed`` in
35 minutes.
