.. ============================================================================
.. r22_slice_views.rst  Slice views against the slice, runs r21 to r23
.. ============================================================================

===============================================================
Runs r21 to r23: slice views, clock leaves, early port register
===============================================================

1. The slice's views against the slice
======================================

The own flat-timing check of run r20 found hold at -8.3 ps at FF on 42
paths from a slice's last scan flop to the top's lockup latch behind it,
which sign-off, reading the slice through its fast view, passed at
+8.1 ps or more. The fast view gave clock-to-scan_out[7] 247.6 ps at its
smallest load (1.44 fF). Timed alone at the fast corner on its own
netlist and parasitics, with no driving cell and derates of 1, the slice
gives 221.6 ps early and 230.0 ps late at that load.

Three causes, each measured in an openroad session on the routed slice:

- write_timing_model keeps the delays of the first timing update after
  the parasitics are read. The abstract script measured the slice's mean
  latency first, with the SDC's 5% derates, and set the derates to 1
  after it: the model kept the derated delays. Written in a session whose
  first update already had derates of 1, the same arc reads 232.3 ps.
  Changing the derates after that update changed nothing in the model
  (tried with 0.5 early and late).
- The model leaves out the wire between an output's last cell and its
  pin: out_avail's arc read 461.2 ps at SS, where the slice gives
  468.2 ps at the same load.
- The view has one arc for each output edge, the late one. At FF the
  early arrival lies up to 52.4 ps before it (out_avail), so hold at the
  top on paths from slice outputs reads that much too well.
- write_timing_model also leaves every output's load at 0 once it has
  written the model, and a load set after the parasitics did not reach
  the port; both are met by measuring before the model is written, with
  the load set before the parasitics.

flow/rfc_slice/abstract.tcl now sets the view's conditions before the
first timing update, writes the hold and the setup model in sessions of
their own, and moves each clock-to-output table whole so that its first
entry is the slice's own arrival at that load: the late one in the slow
and typical views, the early one in the fast view, which the top uses
for hold. Only the clock-to-output arcs changed; the input setup and hold
constraints are the same to the last digit. Against the views of r20:

.. code-block:: text

   fast     cell_rise  87 outputs, -12.9 to -15.7 ps   (derates only)
   slow     cell_rise  87 outputs, -27.2 to -36.4 ps   (derates only)

make view-arcs holds each view against the slice's final netlist and
sign-off parasitics of its corner (sta, every output, both edges):

.. code-block:: text

   view_arcs fast: view minus early arrival at most +0.0 ps (out_last rise)
   view_arcs fast: late arrival up to 52.4 ps from the arc (out_avail rise): setup at the top on slice outputs rests on flat timing by that much
   view_arcs: PASS
   view_arcs slow: view minus late arrival at most -0.0 ps (bist_fail[0] rise)
   view_arcs slow: early arrival up to 101.6 ps from the arc (out_avail rise): hold at the top on slice outputs rests on flat timing by that much
   view_arcs: PASS
   view_arcs typical: view minus late arrival at most +0.0 ps (stat_idle fall)
   view_arcs: PASS

On r20's fast view, the input on which it must fail, it fails on all 174
arcs, the worst 63.0 ps after the early arrival (out_avail rise) and
15.4 ps after the late one (scan_out[13]).

The top's hand-off view (scripts/handoff_liberty.tcl) had the same
derate fault and now drops the SDC's derates while the SDC is read. Its
arcs are still the late ones and still leave out the pin wires; the
integration notes say so.

2. Clock leaves split at the tree stage (r21)
=============================================

Run r21 is r20's flow with RFC_LEAF_SPAN = 60: 22 leaves split, the widest
channel leaf 58.2 um after routing against 138.7 um. A sign-off run of
the clocks check alone on its routed layout (flow extraction, no ECO):

.. code-block:: text

   OPEN  clocks       35 of 44 items passed, 255 s
   fail port_skew/func/SS/clk: 0.067686 ns (at most 0.04444), merger_rst_n_q$_DFF_P_/CLK at 0.4573, mean 0.525; 1 of 402 port registers over

Clock slew at TT passes at every pin (own measurement on the same layout:
46.7 ps the worst, 0 of 2,565 over 60 ps, against 128.2 ps and 29 pins on
r20's final layout, read the same way). RFC_LEAF_SPAN = 60 is now set in
flow/backend.mk.

3. The early port register (r22)
================================

merger_rst_n_q drives the merger's reset and, through it, cmp_valid. The
tree builder hung it on a small leaf of the channel's tree, three levels
below the group root where the channel's other registers sit four or five
below: 53.6 ps before the mean at SS in r20 and 67.7 ps in r21. The ECO
now puts delay cells (BUFx2) on the clock pin of each port register that
is over 30 ps before its clock's mean at SS, one at a time, until it is
within 10 ps. Port registers are those that a data input reaches or that
reach an output, in the functional mode.

Run r22 is the top built with the derate-corrected views before the
tables were anchored (a preview, not rebuilt from committed files), with
the committed two-round ECO on the anchored views:

.. code-block:: text

   eco: before, slow setup 8.3 hold 10.9 ps, fast setup 173.3 hold -7.8 ps, 0 setup and 3 hold endpoints, 14 slew and 0 capacitance pins
   eco: port register merger_rst_n_q$_DFF_P_ 67.2 ps before the clk mean 530.3 ps at SS, 4 delay cells, now +2.9 ps
   eco: added {HB4xp67_ASAP7_75t_R 144 BUFx4f_ASAP7_75t_L 3 BUFx6f_ASAP7_75t_L 1 BUFx16f_ASAP7_75t_R 7 BUFx2_ASAP7_75t_L 4}, ... 325 nets rerouted, 0 routing violations
   eco: after, slow setup 8.1 hold 28.1 ps, fast setup 175.4 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins

The 144 hold cells of the first round sit on the paths that the fast
view now gives at the slice's early arrival.

4. Run r23
==========

Run r23 is the top rebuilt from the committed flow on the anchored views
(flow files of commit f087bb6, ECO of commit 6701bb5, 7 threads). Its
tree stage split 25 leaves and its hold repair placed 1,506 hold buffers,
against 1,136 in r20, since the fast view no longer hides the early
arrivals of slice outputs. The two ECO rounds:

.. code-block:: text

   eco: before, slow setup -2.1 hold 13.9 ps, fast setup 160.8 hold -2.0 ps, 2 setup and 2 hold endpoints, 18 slew and 0 capacitance pins
   eco: port register merger_rst_n_q$_DFF_P_ 77.3 ps before the clk mean 538.4 ps at SS, 4 delay cells, now -7.1 ps
   eco: after, slow setup 3.6 hold 19.7 ps, fast setup 160.6 hold 9.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   eco: after, slow setup 3.9 hold 19.8 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins

Both rounds routed with 0 violations. The placed cells of the top, slices
aside, counted by scripts/cell_kinds.tcl on the final database:

.. code-block:: text

   logic 8,536   registers 2,423   scan_ports 256   lockup 140
   clock 380     hold 1,491        repeaters 4,215  placed 17,441

A sign-off run of slack, clocks and electrical alone on the final layout
passed all three, clocks with 44 of 44 items once the pending row was
removed (setup_slack_ns=0.00389, hold_slack_ns=0.009892). The own checks
on the same layout:

.. code-block:: text

   flat_timing func/slow setup: worst slack 2.9 ps, scan_lockup_in_3/Q to u_slice_0/u_ingest/final_word_q$_SDFFE_PN0P_/SI
   flat_timing func/fast hold: worst slack 4.2 ps, pix_data[148] to u_distributor.capture_data_q[148]$_DFFE_PP_/D
   flat_timing shift/fast hold: worst slack 9.1 ps, u_slice_0/bist_addr_q[7]$_DFF_P_/QN to u_slice_0/u_row_buffer.u_sram/u_macro/addr_in[7]
   flat_timing: PASS in func, shift, capture and bist at SS and FF
   clock_skew: PASS (slices within 10.0 ps of the top's mean, SRAMs within 29.9 ps, SS and FF)
   ir_drop sum VDD: top bist 18.72 mV + slice bist 1.87 mV = 20.59 mV, 2.94% at 1.25x (limit below 3.0%)
   ir_drop sum VSS: top bist 18.91 mV + slice bist 1.52 mV = 20.43 mV, 2.92% at 1.25x (limit below 3.0%)
   slvt_share manacor_rfc: 3259 of 17441 cells SLVT, 18.7% (limit 25%)
   congestion_map channel overflow: 0 tracks
   scan_in_exception: PASS in func, capture and bist
   view_arcs: PASS at SS, FF and TT
   scan: 128 of 128 chains intact, 372 to 373 flops
   bist_netlist: PASS (request to done 2,587 clk cycles)

The flat hold at FF is +4.2 ps where sign-off reads +9.9 ps through the
views. The 42 lockup paths of r20 now pass flat. The flat check's worst
hold path is an input path of the top's own (pix_data[148] into the
distributor), which no view enters. Section 6 traces the difference to the
register that the port budget counts from.

5. Whole sign-off run of r23
============================

The whole run (-j 11, after the pending rows were removed) passed 29
checks and failed one:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       44 of 44 items passed
   PASS  electrical   25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed      (96.7% and 90.0%)
   PASS  faults       4 of 4 items passed
   FAIL  levels       0 of 1 items passed
         fail rfc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL manacor_rfc (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

The slice's layout is r12's, but make slice-abstract, run here after the
slice's sign-off run to write the new views, ran the slice's finish step
again, and its GDS merge wrote a new file with a new date in its header
(the database is unchanged, by checksum). No slice run had judged that
file, so levels failed, and the top's power check counted no power for
the slices: power_mw 8.93 and an IR figure of 0.39% for the top's own
cells. These two figures are not taken into the targets.

The slice's whole run on the current GDS then gave SIGNOFF PASS (30
passed, record 17 of 17), and a run of levels, power and IR at the top,
with --record, passed all three:

.. code-block:: text

   PASS  power        5 of 5 items passed     (each rfc_slice counts with the 23.33 mW of its own run)
   PASS  ir           2 of 2 items passed     (VDD 1.9104 %, 13.4 mV at u_slice_2; VSS 1.9364 %, 13.6 mV at u_slice_7; at most 2.1)
   PASS  levels       1 of 1 items passed
   figures: power_mw=195.55

runs/signoff.csv holds the whole run's figures of r23 and this power
figure. A second whole run of the top (-j 15, --record) on the same layout then
gave:

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS manacor_rfc: 30 passed; not applicable: frozen, antenna, rebuilt, record

6. Flat hold at FF against sign-off, traced
===========================================

A session of the flat check's own design script (func mode, FF, r23's
sign-off netlists and parasitics) printed the mean clk arrival of each
kind of register (the first line in seconds), midway between early and
late as the sign-off command's SDC helper measures it, the register that at_mean_arrival chose,
and the hold path from pix_data[148]:

.. code-block:: text

   probe: registers 47807, mean all default 3.181797177107768e-10
   probe: top 2423 mean 324.77 ps
   probe: slice 45368 mean 317.82 ps
   probe: sram 16 mean 334.32 ps
   probe: chosen clk,u_slice_0/u_trellis/input_valid$_SDFF_PN0_/CLK

The same path in the two analyses (ps):

=================================  ===========================  ===========================
Figure                             sign-off (views)             flat check
=================================  ===========================  ===========================
port budget counted from           u_merger/fifo_q[921]/CLK     u_slice_0/u_trellis/
                                                                input_valid/CLK
its early arrival                  304.2                        298.5
data path, port to D               63.1                         63.1
capture clock, early               343.7                        343.7
hold slack                         +9.9                         +4.2
=================================  ===========================  ===========================

The whole difference of 5.7 ps lies in the reference register. In the
top's database the helper leaves out the blocks (slices and SRAMs) and
takes the mean over the top's 2,423 registers; in the flat session, which
has no database, it takes all 47,807, of which the slices' 45,368 arrive
7.0 ps earlier on average, so it picks a register inside slice 0 and the
port's hold budget starts 5.7 ps earlier. Data path and capture clock
agree to 0.1 ps. The flat figure is the more pessimistic one, and both
pass. Run r14's cmp_ready difference of 11.0 ps (record flat_timing,
section 6) also lay in the reference register; whether the same mean
caused it was not traced on r14. Neither check was changed.

The session sourced scripts/flat_design.tcl with the flat check's
settings for func at FF, then ran the following (abridged: the loop that
sorts the registers by name and prints each kind's mean is left out):

.. code-block:: tcl

   lassign [::clock_arrival::measure clk] name pins means
   # mean of each kind: registers named u_slice_* (the SRAMs apart) and the rest
   foreach {k v} [array get ::clock_arrival::chosen] { puts "probe: chosen $k" }
   report_checks -path_delay min -from [get_ports {pix_data[148]}] -format full_clock_expanded
