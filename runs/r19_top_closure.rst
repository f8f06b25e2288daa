.. ============================================================================
.. r19_top_closure.rst  Top closure runs r19 and r20 and their ECO
.. ============================================================================

==========================================================
Runs r19 and r20: scan_in exception, clock leaves, ECO
==========================================================

Both runs took the top from synthesis to GDS on this machine, from an
empty build/, on the slice rebuilt here from the same commit and settings
as run r12. The rebuilt slice's sign-off run gives r12's setup slack
(+23.9 ps), hold slack (+9.1 ps) and power (23.33 mW), its record check
passed on all 17 figures, and its abstract gives the same 229.7 ps of
insertion delay at SS. The two top runs differ only in one
delay cell at each group root of the clock (r20) and in the thread count
(8 for r19, 7 for r20).

1. scan_in setup in the functional modes
========================================

Run r18's setup miss of 35.0 ps lay on paths from scan_in ports into the
first scan flops of slice 3, timed at 888.8 ps in func, capture and bist
against a 40% input budget. In those modes scan_en is held at 0, and a
scan flop's next state with SE at 0 is its D input alone (the Liberty
function of every SDFH and SDFL cell), so nothing samples scan_in at
speed. constraints/manacor_rfc.sdc now drops the setup check from scan_in
in those three modes and keeps its hold check. The shift mode times
scan_in at 100 MHz as before, and the flow's own mode gives it the shift
period, as it does scan_en.

make scan-in-exception proves the exception on the final netlists of both
levels, read flat: every path from each scan_in port, through every arc,
ends on the SI pin of a scan flop whose SE pin the mode's case analysis
holds at 0, and each scan flop cell's next_state with SE at 0 does not
depend on SI. On the placed top of r19 it passed in func (128 ports reach
128 SI pins) and failed in shift, where the same 128 endpoints have SE at 1:

.. code-block:: text

   scan_in_exception shift: scan_in[121] reaches u_slice_7/u_packer/complete_word[166]$_DFF_P_/SI, whose SE is 1 in shift
   scan_in_exception: FAIL 128 endpoints of scan_in are timed in shift

2. Clock leaves
===============

The tree builder's automatic clustering had left two long leaves of the
channel's tree at 102.1 ps of clock slew at TT against 60 ps (r17, r18).
flow/manacor_rfc/clock_tree.tcl now holds every leaf of the top's trees
to 16 registers within 40 um:

.. code-block:: text

   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 16 and with maximum cluster diameter of 40.0 um.

3. Clock balance after routing
==============================

Run r19 balanced the group roots to the slices at estimate as r17 did.
After routing, the own clock-skew check (flow extraction, SS) read the
top's registers 11.1 to 18.5 ps ahead of the slices, and the row-buffer
SRAMs of slices 4 to 6 up to 46.1 ps behind the top's mean against
44.4 ps. Run r20 adds one BUFx2 (about 18 ps) at each group root after the
balance (RFC_CLOCK_GROUP_EXTRA in flow/backend.mk):

.. code-block:: text

   [INFO FLW-0924] clock_balance: 1 more delay cells at each root (channel 561.5, north 555.3, west 546.7, east 557.9)

The following table gives the routed figures of both runs before the ECO.

=================================  ==========  ==========
Figure (SS unless noted)           r19         r20
=================================  ==========  ==========
Top registers, mean insertion      510.7 ps    524.4 ps
Slices' registers against top      +11.1 to    -8.6 to
                                   +18.5 ps    +5.8 ps
Clock-skew check                   FAIL        PASS
Setup slack before the ECO         +0.1 ps     -8.1 ps
Hold slack before the ECO, FF      -5.7 ps     -7.0 ps
Slew misses before the ECO         5           5
Global-route overflow              0           0
=================================  ==========  ==========

r20's setup miss lay on slice 0's out_data[32] through the OR tree of the
merge bus to the channel's word register in the east strip, behind an
OR3x1 with a 172.7 ps output edge and a BUFx2 driving 20 fF. The ECO's
sizing took it up. r20 is the layout carried on.

4. Post-route ECO
=================

The first ECO on r19 still put a buffer at every slice input over 120 ps.
It moved setup from +0.1 to -13.5 ps: u_slice_7/in_data[16], at +54.5 ps
before, lost 68 ps behind its new buffer. The edge of 170.1 ps at that pin
came from a BUFx3 driving 26.3 fF to the in_data pins of slices 6 and 7.
Sized on sign-off's parasitics with the wire kept, that buffer gives
150.6 ps as a BUFx4f and 133.3 ps as a BUFx6f. flow/eco.tcl now sizes the
driver of each slow edge up one step at a time until the pin is 10% below
its limit, and buffers no pin. The setup and hold margins became 5 and
10 ps, since in r19's ECO a setup endpoint moved by 4.3 ps and a
repaired hold endpoint by at least 7.2 ps once the ECO's nets were routed
and extracted.

The ECO runs in two rounds, the second from the first one's database and
extraction, since the first round's rerouting left one repeater input at
325.6 ps. Its figures on r20 are given in the following table.

=============================  ===============  ===============  ===============
Figure                         before           first round      second round
=============================  ===============  ===============  ===============
Setup slack, SS                -8.1 ps          +1.0 ps          +1.1 ps
Hold slack, FF                 -7.0 ps          +9.9 ps          +10.0 ps
Slew misses                    5                1                0
Cells added                    --               87               1
Detailed-route violations      --               0                0
=============================  ===============  ===============  ===============
