.. ============================================================================
.. r02_slice_scan_flops.rst  Slice placed with scan flops and chains
.. ============================================================================

=============================================
Run r02: slice placed with scan flops, chains
=============================================

The slice was taken from synthesis to placement by ``make slice-check`` with
the flip-flops swapped for scan flops after the floorplan and the chains
stitched by location after global placement. The RTL was that of commit
72247ce, in which the rst_n feedthrough to the output ports is gone. Eight
threads were used, and synthesis to placement took about 5 minutes.

1. Scan flops
=============

OpenROAD's scan_replace fails on ASAP7, so the project's script swaps each
DFFHQNxN for the SDFHxN of the same drive and threshold, joins SE to
scan_en and leaves SI open. The flow already keeps DFFHQx4, which has no
scan twin, out of synthesis. The tool's own line:

.. code-block:: text

   [INFO FLW-0900] scan_replace: 5671 flops swapped for scan flops, 0 kept off the chains

SDFHx1 is 0.27 um wider than DFFHQNx1, so the 5,671 flops add about 415
um2 of cells. At the old outline (8,738 um2 of core) that would have put
the slice near 59%, outside the 54% target. The slice was widened and
raised to 109.944 x 90.45 um (9,516 um2 of core), still a width of the
height plus 19.5 um, so that the top keeps its 2:1 outline. The top grew
with it to 495.72 x 247.86 um.

2. Chains
=========

After global placement the scan flops are walked in a serpentine over
bands of ten rows and the walk is cut into sixteen runs of equal length,
one for each scan_in port. The tie cells that the RTL put on scan_out are
removed as the ports are moved to the last flop of each chain.

.. code-block:: text

   [INFO FLW-0901] scan_stitch: 5671 scan flops on 16 chains of 354 to 355
   PASS scan/chains: 16 chains, 0 broken
   PASS scan/length: longest chain 355 flops, limit 400
   PASS scan/balance: chains of 354 to 355 flops, within 5% required

The chain check was seen to fail on a copy of the placed database with one
scan input disconnected (``FAIL scan/chains: 16 chains, 1 broken``, with
coverage and balance failing beside it).

3. Results
==========

The placed figures are compared with the run before the change in the
following table. Slack is at the slow corner with placement parasitics and
ideal clocks, in the flow's own mode (scan_en free). Hold is at the fast
corner before the clock tree.

===================  ======================  ======================
Figure               Commit 6bf76ee          This run (72247ce)
===================  ======================  ======================
Outline              105.894 x 86.4 um       109.944 x 90.45 um
Utilization          54.4%                   53.9%
Cells (no taps)      not recorded            25,981
Cell area            not recorded            4,044 um2
SLVT share           not recorded            23.9%
Setup WNS            -4.9 ps                 +89.8 ps
Setup TNS            not recorded            0
Hold WNS (fast)      not recorded            -8.3 ps, 32 endpoints
===================  ======================  ======================

The worst setup path now runs from the in_valid port through the ingest
control into the slot list's last flags (744.8 ps arrival against 834.6
ps required). The old worst path, rst_n straight to the output ports, is
gone with the RTL change, and the setup repair added after detailed
placement found nothing to do (RSZ-0098). Every hold miss is on a write
data pin of the survivor memory, whose view asks for 50 ps of hold; these
are left to the hold repair after the clock tree.

The SLVT share is 23.9% against the limit of 25%, so little room is left
for the repairs after the tree. ``signoff run --early`` on the placed
database passed (lock, placement taps, sdc, constrained, exceptions), with
the stitched scan ports constrained by the slice's port budgets.
Congestion was not estimated, since global routing was not run.
