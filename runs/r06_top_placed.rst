.. ============================================================================
.. r06_top_placed.rst  Top placed with fences, scan flops and M9 grid
.. ============================================================================

=====================================================
Run r06: top placed with fences, scan flops, M9 grid
=====================================================

The top was taken from synthesis to placement by ``make top-check`` on the
placed slice of r02 (its abstract from placement with a trial clock tree).
The run had scan flops in the top's own logic (the TAP and the
synchronizers kept plain flops, and the chains are not yet stitched), the
fences of r03 to r05 released before legalization, setup repair after
detailed placement, and the power grid up to M9. The top's outline grew
with the slice to 495.72 x 247.86 um. On eight threads the run took 7.6
minutes from synthesis, of which global placement took 2.3.

1. Timing
=========

In the placement of commit 6bf76ee, without fences, the worst path ran
from cmp_ready into the enables of the merger's output registers, at -63.7
ps. With the merger's output stage in the east strip that path now meets,
at +0.4 ps. The setup repair found 77 failing endpoints and left one:

.. code-block:: text

   [INFO RSZ-0094] Found 77 endpoints with setup violations.
          0* | ... | -164.784 |   -76428.8 |    -1713.3 |     77 | cmp_valid
       final | ... |   -5.172 |   -75911.7 |       -5.2 |      1 | cmp_valid

That endpoint is the cmp_valid port, which is gated by the merger's reset
term. The RTL gives the distributor, the merger, the control and the
channel a reset register each, all loaded from the same synchronized reset,
but synthesis merged the four equal registers into one, which keeps the
channel's name (channel_rst_n_q). That register stands in the channel, and
its output crosses half the die to the east edge through four buffers
(423.7 ps arrival against 418.8 ps required, 421.5 ps in the repeat). Keeping the four registers
apart (a keep attribute on them in the top's RTL, or a synthesis setting
that stops the merge of these registers) puts the merger's copy beside the
port. Neither was tried here: the RTL is owned elsewhere, and a change of
synthesis settings needs a rerun of both levels.

The run was repeated once with the same scripts and a fresh slice
abstract, and the repeat gave slightly different figures. Those of the
repeat are given in the following table, at the slow corner for setup and
the fast corner for hold, with placement parasitics and ideal clocks, in
the flow's own mode.

=====================  ============================================
Figure                 Value
=====================  ============================================
Top cells (no taps)    13,105, of which 2,334 scan flops
Top cell area          1,845 um2
SLVT share             21.8% of the top's cells
Setup WNS, TNS         -2.7 ps, -2.7 ps (one endpoint, cmp_valid)
Next worst             +0.45 ps (u_status idle register)
Hold WNS (fast)        -6.9 ps, 4 endpoints (u_channel registers)
Floorplan check        19 checks, 0 failed
Run time               7.4 minutes, slice abstract to placement
=====================  ============================================

The hold figure was first -8,815.7 ps, on scan_en into the aclk
registers' SE pins. The flow's multicycle on scan_en counted setup in
capture (aclk) cycles and hold in launch (clk) cycles, which put the hold
edge 8.9 ns late. Both counts are now in clk cycles (-start), and the
figures in the table are from the corrected constraints.

2. Power grid and keep-out
==========================

M8 and M9 straps of 1.6 um carry power only, in pairs every 8 um, joined
M8 to M9 with a cut pitch of 0.114 um, and M6 to M7 with 0.078 um over the
cells and the slices' M6 pins. The supply pins are on M9. The bump feed
points for sign-off are written by ``make top-sources`` into the top's
configuration: 25 VDD and 25 VSS bumps on a 50 um grid centred on the die,
two or three strap points under each 16 um pad, none on the keep-out. The
final report alone gets set_layer_rc for M8 and M9, since only its drop
analysis needs it.

The first placement of this grid failed the supply check:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_163_3_Left_1188/VDD at location (243.054um, 45.090um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The keep-out's routing obstructions had been widened to whole rows, up to
45.09 um, and so touched the VDD rail of the row above it in the channel
between slices 1 and 2, whose short segment was then cut off. The
obstructions now have the keep-out's own size (30 x 45 um), while the
placement blockage and the cut rows keep the widened edge.

3. Not run
==========

Congestion was not estimated, since global routing was not run. Static IR
drop with the bump sources was not run. The top's scan chains, the lockup
latches and the chains through the slices are not stitched, so the check
counts the 2,334 open scan inputs apart and does not judge chains.
