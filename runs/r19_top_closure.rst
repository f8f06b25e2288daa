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
sizing took it up.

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
extraction, since a first round's rerouting left one repeater input at
325.6 ps. A first run of both rounds on r20 still read the flow's written
SDC, whose input budgets hang on the register that was nearest the mean
clock arrival at the tree stage. Sign-off chooses that register again on
the routed layout, and its timing checks of that result read setup
-2.6 ps from pix_valid to u_distributor.port_beat_q[1], which the ECO had
read at +5.3 ps. The flow's own timer gave the same -2.6 ps once the
committed SDC was read after the parasitics, so the ECO now does that, and
both rounds ran again on r20. Their figures are given in the following
table.

=============================  ===============  ===============  ===============
Figure (ECO's extraction)      before           first round      second round
=============================  ===============  ===============  ===============
Setup slack, SS                -8.1 ps          +1.0 ps          +1.1 ps
Hold slack, FF                 -7.0 ps          +9.4 ps          +9.4 ps
Slew misses                    5                1                0
Cells added                    --               47               0
Cells resized                  --               6                2
Detailed-route violations      --               0                0
=============================  ===============  ===============  ===============

The first round sized five drivers of slow edges, for example:

.. code-block:: text

   [INFO FLW-0928] eco: place4720 sized to BUFx16f_ASAP7_75t_L, u_slice_4/in_data[17] at 157.2 ps against 160.0 ps
   [INFO FLW-0928] eco: wire7325 sized to BUFx16f_ASAP7_75t_L, wire7324/A at 314.8 ps against 320.0 ps

5. Clock leaves of r20 and the split of run r21
===============================================

Sign-off's timing checks of r20 after the first run of both ECO rounds
(not recorded) read 128.2 ps of clock slew at TT on 29 of 2,565 register
clock pins and port register skew of 53.7 ps at SS on 2 of 402 port
registers, against 60 and 44.4 ps. The long leaves came from the tree builder itself: in r20's
database right after the tree, the channel's leaves spanned up to 138.7 um
(17 registers), whatever the 40 um diameter that it was given, and the
registers did not move afterwards.

.. code-block:: text

   net clknet_leaf_9_clk_channel_root_net driver BUFx8_ASAP7_75t_L loads 17 x 253.7..376.4 y 147.6..163.5 slew_ss 137.9

The own flat-timing check of r20 failed hold at FF by 8.3 ps on 42 paths
from a slice's last scan flop to the top's lockup latch behind it, whose
clock arrives 93 ps after the slice's flop at FF, 71 ps after the top's
mean of 313.2 ps; sign-off, through the slice's view, reads them at
+8.1 ps or more. Whether these latches hang on the long leaves was not
checked.

flow/cts_post.tcl can split every leaf of the top whose registers span
more than RFC_LEAF_SPAN um, before the balance and timing repair: a copy
of the leaf buffer on the same input net takes the far half, and each
buffer moves to the middle of its registers. Run r21 (r20's flow with a
span of 60 um, from synthesis, at 7 threads) split 22 leaves and reached
global routing with setup +5.2 ps, hold +10.0 ps and no overflow:

.. code-block:: text

   [INFO FLW-0913] cts_post: 22 long leaves split

It was stopped in its second round of detailed routing, when the process
group of r20's ECO was ended. Routed again from its global route, without
an ECO, its widest leaf of the channel's tree spans 58.2 um (8 registers)
against r20's 138.7 um. There was no time left for its ECO and sign-off,
so its clock slew, port skew and flat hold were not measured, the split
stays off in flow/backend.mk, and the layout carried on is r20's.
Its routed layout is in runs/pictures/manacor_rfc_r21_routed.png.

6. Recorded sign-off run (r20)
==============================

The pending rows were written from a run of the timing checks alone, and
``signoff run --record`` then ran whole on r20's ECO layout. A first whole
run was stopped once its crossings check failed: with the setup exception,
scan_in counted as an asynchronous input in func, capture and bist (118
crossings into the slices' scan inputs). signoff/manacor_rfc.toml now lists
it as a static crossing in those modes, with the proof as its reason, and
the second whole run, whose figures follow, gave SIGNOFF OPEN (29 checks passed, clocks open).

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Setup slack, SS, every mode            +1.1 ps
Hold slack, FF, every mode             +8.1 ps
Port register skew, SS                 53.7 ps (2 of 402 over 44.4)
Clock slew, TT                         128.2 ps on 29 of 2,565 pins
Static drop, VDD / VSS                 1.94% on the worse rail (13.5 mV)
Placed cells (top only)                17,061
Mutant draws                           97% and 90%
DRC, LVS                               clean, clean
=====================================  ==============================

The placed cells of the top, counted by scripts/cell_kinds.tcl, are given
in the following table beside r18's.

==========  ========  ========
Kind        r18       r20
==========  ========  ========
logic       8,470     8,489
registers   2,423     2,423
scan ports  256       256
lockup      142       142
clock       578       344
hold        944       1,172
repeaters   4,230     4,235
placed      17,043    17,061
==========  ========  ========

7. Own checks on r20
====================

Scan shift through all 128 chains (372 to 373 flops each), four-state
reset at both levels, memory BIST through the TAP on the whole final
netlist (16 of 16 pass, the planted stuck bit read back on slice 5's
survivor memory alone, March C- in 2,560 cycles at every macro), the
scan_in exception proof in func, capture and bist, SLVT (19.1%), the
cross-level skew check (slices within 9.5 ps of the top's registers and
SRAMs within 33.3 ps at SS), the IR check (2.94% on VDD and 2.92% on VSS with both levels added, BIST the worse workload) and the floorplan
and congestion checks (both levels; no overflow in the centre channel) passed. Flat timing passed at SS
(setup +0.3 ps) and failed hold at FF by 8.3 ps in func, capture and bist
and by 5.6 ps in shift, as given in section 5.

.. code-block:: text

   flat_timing func/fast hold: worst slack -8.3 ps, total -143.6 ps, 42 endpoints failing, u_slice_6/u_traceback/choices[344]$_DFF_P_/QN to scan_lockup_out_103/D
   bist    request to done 2587 clk cycles, expected 3 + 8 + 2560 + 16 = 2587

8. Not run
==========

``make signoff`` did not run as one piece. Its steps ran one at a time,
from an empty build/, with the recipe's thread counts: the slice to its
views, the top to GDS (in a second work tree on the same slice views),
the ECO, each level's parasitics and power checks, the whole sign-off runs,
the hand-off views and the own checks. Run r21 was not routed to the end.
