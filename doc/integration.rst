.. ============================================================================
.. integration.rst  Integration notes and test protocol
.. ============================================================================

==============================
Manacor-RFC integration notes
==============================

1. Clocks
=========

The SoC delivers three clocks at the block's pins, as given in the following
table.

=======  ==========================  ========================================
Clock    Functional delivery         Shift mode
=======  ==========================  ========================================
clk      888.8 ps                    10 ns
aclk     clk divided by 2, rising    equal to clk, undivided
         edges aligned with clk
tck      10 ns, asynchronous         10 ns
=======  ==========================  ========================================

clk and aclk are timed as related clocks, and paths between them have no
synchronizer. The skew between the clk and aclk pins must stay within 20 ps
at every corner, in both directions. The block's constraints add those 20 ps
to the setup and hold uncertainty of every path between the two clocks in
every mode, so block sign-off holds for any skew within the limit.

In shift mode the SoC's clock controller must deliver aclk undivided and equal
to clk, because the scan chains run from the slices into the aclk domain. A
divided aclk in shift mode loses every second bit of those chains.

2. Resets
=========

The three resets are asynchronous inputs, each synchronized inside the block
to its own clock, and their minimum lengths are given in the interface
specification. A core reset abandons any partial block on both streams, so
the encoder must restart at beat 0 of a new block and the memory fabric must
drop a partly received block when rst_n is asserted.

3. Test protocol
================

3.1 Scan
--------

Scan mode needs test_mode = 1 for both shift and capture, and scan_en = 1 for
shift. All three clocks run at 10 ns in shift. Capture runs at speed with the
functional clocks. In test mode the reset synchronizers are bypassed, so the
tester controls rst_n and aresetn directly. They are held high while the
chains shift, and trst_n is held low, which keeps the TAP, whose flops are
on no chain, in Test-Logic-Reset.

The top has 128 chains (scan_in and scan_out bits of the same index), each
of 372 or 373 flops, and each passes through one chain of one slice:
chains 16k to 16k + 15 run through slice k. The scan flops have an
inverting output only, so a chain inverts its data when it holds an odd
number of flops. Lockup latches at every slice boundary and at the change
from clk to aclk hold data for half a cycle and add no shift cycle. The
exact length and polarity of each chain are printed by the scan shift
simulation of the final netlists (make scan-sim).

3.2 Memory BIST
---------------

A BIST run is started and read through the TAP as follows.

1. Hold trst_n low, or send five tck cycles with tap_tms = 1, to reach
   Test-Logic-Reset. trst_n must rise with tap_tms = 1 or with tck
   stopped, so that the controller stays in Test-Logic-Reset whichever
   tck edge first sees the release.
2. Load the instruction BIST_START (1000). The request is raised on
   Update-IR.
3. Wait for the run. The datapath drains first, then March C- takes about
   2,600 clk cycles.
4. Load BIST_STATUS (1001) and shift out its 18 bits. Repeat until bit 16
   (done) is 1. Bits 15:0 give one fail bit per macro.
5. Assert rst_n before using the datapath again, because BIST destroys the
   memory contents and input stays closed until a core reset.
