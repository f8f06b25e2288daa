.. ============================================================================
.. flat_timing.rst  Flat timing across the levels, slice r12 and top r14
.. ============================================================================

===========================================================
Flat timing across the levels: slice r12 in the top of r14
===========================================================

The flat timing check reads the top's final netlist linked to the slice's,
the parasitics of the top and of each of the eight slices (read_spef -path
per copy) and the top's SDC, one OpenSTA 3.1.0 session for each mode and
corner. All figures below come from the sign-off copies of slice run r12
and top run r14. Until this record, every session ended in a segmentation
fault or an assertion, so the check gave no verdict.

1. Cause of the crash
=====================

The design itself reads and times without fault. Sessions that stopped
after each step (both netlists with the SDC, then one slice's parasitics,
then all eight, then the top's, and with the SDC read before or after the
parasitics) all timed to the end. With every parasitic read, func mode at
SS gave a worst setup slack of -142.3 ps.

The crash lay in the check's script. OpenSTA frees the paths that
find_timing_paths returns as soon as another search runs (report_checks or
find_timing_paths), and the script read the worst path's endpoint after
its report_checks. The following reproduces it on a netlist of two
DFFHQNx1 flops in series (SS Liberty of the sequential cells only).

.. code-block:: tcl

   create_clock -name clk -period 500 [get_ports clk]
   set paths [find_timing_paths -path_delay min]
   report_checks -path_delay min
   get_property [lindex $paths 0] slack

The last command ends in a segmentation fault in every trial, and without
the report_checks it returns 51.98. A search with no result, taken for
the cause in run r13, does not crash on that netlist. On the top the same
fault showed as:

.. code-block:: text

   stl_vector.h:1149: ... [with _Tp = sta::TableBlock<sta::Vertex>*; ...]: Assertion '__n < this->size()' failed.

Before the crash, the setup line had printed start and end points read
from freed paths (axi_arvalid to u_axi_regs.axi_rdata[29] for a path that
runs from u_channel.slice_in_data[24] into slice 7), so the path names in
earlier flat figures are not reliable.

2. Fix and verdicts
===================

The check now reads slack, start point and end point of the worst path
before any other search, and takes the count of failing endpoints from
OpenSTA's endpoint violation count. The ways tried are listed in the
following table.

=====================================================  ===========================================
Way                                                    Outcome
=====================================================  ===========================================
sta, netlists, link and SDC alone                      timed, no crash
sta, one slice's SPEF with -path, then all eight        timed, no crash
sta, the top's SPEF, SDC before or after parasitics     timed, no crash
openroad, same script                                   stops at link_design without a technology
                                                        LEF (ORD-2010); with LEFs and
                                                        link_design -hier (ORD-0011, in
                                                        development) one of eight rfc_slice
                                                        instances is found, so no copy gets
                                                        its parasitics
sta, each path's figures read before the next search   verdict in all eight sessions
=====================================================  ===========================================

The verdicts before and after the fix are given in the following table
(slack in ps, 5% OCV, SRAMs at 10%). Each session took about three minutes
and 3.4 GB.

=======  ======  ==========  ========  =======  ======  =======
Mode     Corner  Before      Setup     Failing  Hold    After
=======  ======  ==========  ========  =======  ======  =======
func     slow    no verdict  -142.3    457      +20.8   FAIL
func     fast    no verdict  +99.1     0        +4.9    PASS
shift    slow    no verdict  +777.0    0        +20.8   PASS
shift    fast    no verdict  +882.5    0        +4.9    PASS
capture  slow    no verdict  -142.3    457      +20.8   FAIL
capture  fast    no verdict  +99.1     0        +4.9    PASS
bist     slow    no verdict  -142.3    457      +20.8   FAIL
bist     fast    no verdict  +99.1     0        +4.9    PASS
=======  ======  ==========  ========  =======  ======  =======

.. code-block:: text

   flat_timing func/slow setup: worst slack -142.3 ps, total -17346.4 ps, 457 endpoints failing, u_channel.slice_in_data[24]$_DFF_P_/QN to u_slice_7/u_ingest/staging[504]$_DFF_P_/D
   flat_timing func/fast setup: worst slack 99.1 ps, total 0.0 ps, 0 endpoints failing, scan_in[46] to u_slice_2/u_ingest/staging[882]$_DFF_P_/SI
   flat_timing func/fast hold: worst slack 4.9 ps, total 0.0 ps, 0 endpoints failing, u_merger/fifo_count_q[3]$_SDFF_PN0_/QN to u_merger/inflight_q[1]$_SDFF_PN0_/SI

The clock skew check across the levels also gives its verdict: FAIL,
with slices 4 and 5 at +70.4 and +81.6 ps from the top's mean at SS
(+44.6 and +50.5 ps at FF) against 44.4 ps, and their SRAMs up to
+109.2 ps.

3. Flat timing against the slice's view
=======================================

The top's sign-off times each slice by its Liberty view. Flat and view
figures on the boundary paths in func mode are compared in the following
table (worst slack in ps, flat against view).

=========================  ================  ================  ================  ================
Paths                      Setup, SS         Hold, SS          Setup, FF         Hold, FF
=========================  ================  ================  ================  ================
top into slice inputs      -142.3 / -6.2     +87.3 / +96.2     +161.1 / +260.2   +22.0 / +30.6
scan_in into slices        -81.3 / +60.4     +56.6 / +33.6     +99.1 / +184.8    +17.7 / +11.1
slice outputs to top       +34.2 / +22.5     +78.3 / +108.9    +379.8 / +373.7   +38.4 / +52.5
slice scan_out to top      +41.7 / +27.8     +114.4 / +145.5   +201.6 / +198.1   +47.8 / +63.5
=========================  ================  ================  ================  ================

Both levels' parasitics join at the slice pins in the flat run. The top's
net3567 carries 62.93 fF of wire flat, which is its own 57.54 fF and the
1.35 fF of each of the four slices' in_data[24] port nets. The figures
still differ by far more than a few ps, for three reasons.

Slow edges at the slice inputs. write_timing_model gives each input pin
one scalar setup and hold, and the view was written at an input transition
of 0 ps. The top delivers much slower edges. place3568 (BUFx3) drives
in_data[24] of slices 4 to 7 over 65 fF, and the edge reaches 793 ps at
slice 7's pin, where the first cell inside (hold2625, BUFx2) then takes
142.8 ps. Views written in a scratch session from the same routed slice
put the top's worst input path at -6.2 ps (0 ps), -67.2 ps (320 ps) and
-128.5 ps (794 ps), against -142.3 ps flat. The view's pins carry no slew
limit, so neither the top's repair nor its sign-off sees these edges.

One clock-to-output per edge. The view carries a single delay from clk to
each output edge, which the top derates by 5% for hold. For slice 7's
out_data[21] the early delay is 325 ps flat and 356.5 ps from the view
(375.3 ps as written), so hold on slice outputs reads 30.6 ps (SS) and
14.1 ps (FF) better at the top than flat, and about 9 ps better on the
inputs. How write_timing_model arrives at 375.3 ps was not traced.

The port reference. The top's SDC counts port budgets from the register
nearest the mean clock arrival. Flat, the mean is over all 47,808
registers and the reference is a slice register at 583.1 ps. At the
top's sign-off it is over the top's own 2,424 registers (555.6 ps), so
port inputs arrive 27.5 ps later in the flat run at SS.

4. Setup on scan_in in func mode
================================

Run r13's flat run reported -67.3 ps on scan_in paths into a slice's first
flop at SS. In r14 the same paths give -81.3 ps flat and +60.4 ps at the
top. The SI pin of SDFHx1 has two setup arcs conditional on SE (when
D*SE and !D*SE) and one without a condition. With scan_en held at 0 in
func mode, OpenSTA disables the two conditional arcs by constant and keeps
the unconditional one, both flat and at the top (and the view, written in
the flow's mode with scan_en free, keeps scan_in's setup arcs too). The
condition is therefore not the cause. The paths differ because scan_in[46]
reaches slice 2's pin with a 651 ps edge (scan_in_buffer_46 driving 47 fF),
which the view's zero-slew setup does not see, and because of the 27.5 ps
port reference above. In r13 the port drove 57 fF with no buffer, which
the same mechanism fits.

Flat timing is the right one of the two on these paths. The view hides
the slow edges, so a change to the slice's abstract is needed: setup
written at the kit's 320 ps limit, hold at 0 ps, and the limit carried on
each input pin. Written so in a scratch session and timed at the top, it
gave -67.2 ps on the inputs and -0.8 ps on scan_in at SS (+217.7 and
+141.6 ps at FF) with hold unchanged. The top then shows 733 slice pins
over the limit at SS (559 at FF), worst 957.6 ps at
u_slice_7/in_data[136], and has to bring its edges there under 320 ps
before flat and view can agree.

5. Faults of the own checks
===========================

Both faults were planted in a scratch copy of the sign-off views. The
parasitics gap made the flat check fail with "320 drivers without
parasitics" (40 nets in each of the eight slices), and the heavy slice
capacitance made the skew check fail with "clock_skew: FAIL func/slow"
(slices +289.1 to +364.9 ps). Both checks also fail on the layout without
a fault, so the sign-off command's faults check cannot yet show either.

6. Not checked
==============

Only the r12 and r14 layouts were timed. The boundary comparison covers
func mode alone, and the changed view was written and timed at the top in
func mode at SS and FF only. The flat check judges setup, hold and
parasitics, and not slew, so the edges over 320 ps inside the slices do not
fail it. The whole-design worst hold at FF is +4.9 ps flat and +0.5 ps with
the view. The latter is the port path from cmp_ready into the merger, whose
reference lies 11.0 ps later flat (+11.7 ps there), and the rest of that
difference was not traced.
