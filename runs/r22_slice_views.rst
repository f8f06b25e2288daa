.. ============================================================================
.. r22_slice_views.rst  Slice views against the slice, runs r21 to r23
.. ============================================================================

==============================================================
Runs r21 to r23: slice views, clock leaves, early port register
==============================================================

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
(7 threads). Its tree stage split 25 leaves and its hold repair placed
1,506 hold buffers, against 1,136 in r20, since the fast view no longer
hides the early arrivals of slice outputs.
