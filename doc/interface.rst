.. ============================================================================
.. interface.rst  Ports, registers and resets of Manacor-RFC
.. ============================================================================

===============================
Manacor-RFC interface
===============================

1. Ports
========

The ports of ``manacor_rfc`` are listed by interface in the following table.
Widths are in bits, and every input and output is timed against the clock
named in its row.

==================  ====  =====  =======  ====================================
Port                Dir   Width  Clock    Function
==================  ====  =====  =======  ====================================
clk                 in    1               core clock, 888.8 ps
aclk                in    1               register clock, clk divided by 2,
                                          edge-aligned
tck                 in    1               TAP clock, 10 ns, asynchronous
rst_n               in    1      async    core reset, active low
aresetn             in    1      async    register reset, active low
trst_n              in    1      async    TAP reset, active low
pix_data            in    160    clk      16 samples of 10 bits
pix_valid           in    1      clk      beat offered
pix_last            in    1      clk      last block of a frame
pix_ready           out   1      clk      beat accepted
cmp_data            out   128    clk      a quarter of a block code
cmp_valid           out   1      clk      beat offered
cmp_last            out   1      clk      last block of a frame
cmp_ready           in    1      clk      beat accepted
axi_awaddr          in    12     aclk     write address
axi_awprot          in    3      aclk     ignored
axi_awvalid         in    1      aclk
axi_awready         out   1      aclk
axi_wdata           in    32     aclk
axi_wstrb           in    4      aclk     byte enables
axi_wvalid          in    1      aclk
axi_wready          out   1      aclk
axi_bresp           out   2      aclk     OKAY or SLVERR
axi_bvalid          out   1      aclk
axi_bready          in    1      aclk
axi_araddr          in    12     aclk     read address
axi_arprot          in    3      aclk     ignored
axi_arvalid         in    1      aclk
axi_arready         out   1      aclk
axi_rdata           out   32     aclk
axi_rresp           out   2      aclk     OKAY or SLVERR
axi_rvalid          out   1      aclk
axi_rready          in    1      aclk
tap_tms             in    1      tck      sampled on the rising edge
tap_tdi             in    1      tck      sampled on the rising edge
tap_tdo             out   1      tck      changes on the falling edge
test_mode           in    1      static   1 in shift and capture
scan_en             in    1      clk      1 in shift
scan_in             in    N      clk      scan chain inputs
scan_out            out   N      clk      scan chain outputs
==================  ====  =====  =======  ====================================

N is the number of scan chains, given in the integration notes.

2. Pixel stream
===============

2.1 Transfers
-------------

A beat is transferred on a rising edge of clk where pix_valid and pix_ready
are both 1. A block is eight consecutive transferred beats, and beat j carries
samples 16j to 16j + 15, with sample 16j + m in pix_data bits 10m + 9 to 10m.
The encoder must hold pix_data, pix_last and pix_valid stable while pix_valid
is 1 and pix_ready is 0. Beats of one block need not be back to back.

pix_last is read only with the eighth beat of a block, where 1 marks the last
block of a frame. It is ignored on every other beat. Frames need no other
marker, and a frame end costs no throughput.

2.2 Flow control
----------------

pix_ready is 1 while the distributor's two-beat input buffer has room, and 0
during rst_n. Block n since the last core reset goes to slice n mod 8, and its
first beat leaves the buffer only when that slice holds a credit. When the
slice has no free slot, the first two beats of the block are taken and
pix_ready falls inside the block until a slot frees.

A BIST request closes the input at a block boundary. From the fourth rising clk
edge (the fifth where the synchronizer takes the request an edge late) after
the rising tck edge that leaves Update-IR with BIST_START, pix_ready is 1 only
to complete a block that is already partly transferred.
It stays 0 from the end of that block until the next core reset, unless
Test-Logic-Reset drops the request before the run starts. Every block whose first beat
was transferred leaves on cmp_* before the run starts, because the run waits
until the request has been seen on clk for four cycles and the datapath has
drained.

3. Compressed stream
====================

A beat is transferred on a rising edge of clk where cmp_valid and cmp_ready
are both 1. Each block leaves as four beats in input order, and beat q carries
code bits 128q + 127 to 128q. cmp_last is 1 on the fourth beat of a block
whose eighth input beat carried pix_last, and 0 on every other beat.
cmp_valid stays 1 and cmp_data and cmp_last stay stable until the beat is
transferred. The sustained rate with cmp_ready held at 1 is one block every 16
clk cycles.

When cmp_ready is held at 0, completed blocks wait in the slices and slots
stop being freed. With cmp_ready held at 0 from an idle design, 98 blocks and
the first two beats of the next are taken before pix_ready stays 0. No beat is
dropped on either stream.

4. Registers
============

4.1 Access
----------

The registers are read and written over AXI4-Lite on aclk. The write address
and write data channels are accepted independently, in either order, and the
write takes effect and its response is offered once both have arrived. One
write and one read are outstanding at most. Read data is offered on the cycle
after the read address is accepted. axi_bresp changes only in the cycle in
which axi_bvalid rises, and axi_rdata and axi_rresp only in the cycle in which
axi_rvalid rises, so between responses they hold the last one. aresetn sets
all three to 0. Bits 1:0 of an address are ignored.
Accesses to a mapped address answer OKAY. Any other address answers SLVERR,
reads return 0 and writes have no effect. Writes honour axi_wstrb.

A read returns each register as it stands at the aclk edge that accepts its
address. The counters and STATUS.idle follow their events by two clk edges, so
a read accepted two or more clk edges after a transferred beat sees it.

4.2 Map
-------

The registers are listed in the following table.

=======  ===========  ======  ============  ======================================
Offset   Name         Access  Reset value   Fields
=======  ===========  ======  ============  ======================================
0x000    ID           RO      0x52464301    identification
0x004    CTRL         RW      all enables   [NC-1:0] cand_enable, [8] counters_clear
0x008    STATUS       RO      see below     [0] idle, [1] bist_busy, [2] input_closed,
                                            [31:3] read 0
0x00C    BLOCKS_IN    RO      0             blocks accepted
0x010    BLOCKS_OUT   RO      0             blocks sent
0x014    FRAMES_OUT   RO      0             blocks sent with cmp_last
=======  ===========  ======  ============  ======================================

CTRL.cand_enable holds one bit for each of the NC candidates, and bits at NC
and above read 0. Bit 0 always reads 1, because candidate 0 is always
enabled. A slice samples the field when it starts a forward pass, so a change
applies to every block of later passes and to no block of a running one.
Writing 1 to CTRL.counters_clear clears the three counters, and the bit always
reads 0.

STATUS.idle is 1 when no block is held in the distributor, any slice or the
merger. A block is held from the transfer of its first beat until the transfer
of its fourth code beat. STATUS.bist_busy is 1 from the BIST request being
seen on the core clock until its result is held. STATUS.input_closed is 1 from
the start of a BIST run until the next core reset.

BLOCKS_IN counts blocks whose eighth beat was transferred, BLOCKS_OUT blocks
whose fourth beat was transferred, and FRAMES_OUT those among them with
cmp_last. The counters run in the clk domain, wrap at 2^32 and are cleared by
rst_n.

4.3 Collisions
--------------

Requests that meet on one register have the outcomes given in the following
table.

=============================================  =====================================
Case                                           Outcome
=============================================  =====================================
read and write of one register accepted in     the read returns the value before
the same aclk cycle                            the write
counters_clear and a counted event             counters_clear acts on the second clk
                                               edge after the later of the AW and W
                                               handshakes, and a block transferred
                                               on that edge is counted after the
                                               clear
CTRL written during a forward pass             the pass keeps the enables it sampled
BIST requested while blocks are in flight      input closes at a block boundary,
                                               the blocks drain, then BIST runs
pix_last on a beat other than the eighth       ignored
=============================================  =====================================

5. Resets
=========

5.1 Lengths
-----------

The minimum length of each reset is given in the following table. Each length
covers the two-flop synchronizer, the reset register and the registered reset
pipeline to the farthest slice, with the reset seen for at least one cycle at
every register.

=========  ====================  ==========================================
Reset      Minimum length        Scope
=========  ====================  ==========================================
rst_n      8 clk cycles          every clk register but the held BIST
                                 result
aresetn    4 aclk cycles         AXI4-Lite slave and CTRL
trst_n     1 ns, no tck needed   TAP controller, instruction register and
                                 the TAP's BIST status and request
=========  ====================  ==========================================

trst_n must be asserted at power-up, because the TAP's BIST request can
otherwise come up set and start a run.

5.2 Core reset alone
--------------------

rst_n clears the distributor, the merger, every slice and the counters, and
aborts a BIST run. A block that was partly transferred on either stream is
abandoned. After rst_n the encoder must start again at beat 0 of a new block,
and the memory fabric must discard a partly received block. Both round robins
restart at slice 0. rst_n passes two synchronizer flip-flops, the reset
register and a unit reset register, so a transfer can still complete on the
first four rising clk edges at which rst_n is low. From the fifth edge at which
rst_n is low until the fifth edge after it rises, pix_ready and cmp_valid are
0 and no beat is transferred, and pix_ready can be 1 again from the sixth edge
after the rise. A read of STATUS or a counter accepted from the sixth edge at
which rst_n is low until the sixth edge after it rises returns 0, idle
included. The one exception is STATUS.bist_busy, which a BIST request held
across the reset can set in a read accepted on that sixth edge after the rise.
CTRL keeps its value. A BIST request that is held by the TAP survives the
reset and keeps the input closed, and its run starts after release. The held
BIST result is not cleared, so a core reset cannot change what the TAP reads.

5.3 Register reset alone
------------------------

aresetn clears the AXI4-Lite slave and CTRL. axi_bvalid and axi_rvalid fall
with aresetn, without an aclk edge, and are 0 at every aclk edge at which
aresetn is low. The other AXI ready and valid outputs are 0 from the fourth
rising aclk edge at which aresetn is low, and all of them stay 0 until the
third edge after it rises. An access that was in progress is abandoned
without a response. The datapath keeps running, and passes that start after
the reset use the reset value of CTRL.cand_enable.

5.4 TAP reset alone
-------------------

trst_n puts the TAP controller in Test-Logic-Reset with IDCODE selected, with
or without tck running. Test-Logic-Reset, reached by trst_n or by five tck
cycles with tap_tms at 1, drops a BIST request and clears the TAP's held done
and fail bits. A request dropped before its run starts leaves no run and
reopens the input. A BIST run that has already started on the core clock
completes, but its result is discarded, the TAP reads done as 0, and the next
core reset reopens the input. The discarded run holds no result when it ends. A request
raised while it still runs receives that run's result, and a later request
starts a run of its own.

6. TAP
======

6.1 Instructions
----------------

The TAP controller, the instruction register, BYPASS and IDCODE follow IEEE
1149.1. The block has no boundary-scan register, so the standard's
boundary-scan instructions are left to the SoC's own TAP. The instruction
register is 4 bits wide and captures 0101. The instructions are listed in the
following table. Data registers are shifted least significant bit first.

============  ======  =========  =============================================
Instruction   Code    DR bits    Function
============  ======  =========  =============================================
IDCODE        0001    32         0x15246001, selected in Test-Logic-Reset
BIST_START    1000    1          raises the BIST request on Update-IR
BIST_STATUS   1001    18         captures status on Capture-DR
BYPASS        1111    1          bypass, also every unused code
============  ======  =========  =============================================

The BIST_STATUS register holds the fail bits in bits 15:0, done in bit 16 and
the pending request in bit 17. Fail bit 2s stands for the row buffer of slice
s and bit 2s + 1 for its survivor memory. tap_tdo is 0 outside Shift-IR and
Shift-DR.

6.2 BIST handshake
------------------

Loading BIST_START clears the TAP's held done and fail bits. The TAP holds the
BIST request until it has loaded the result. The core side starts a run when
the synchronized request has been 1 for four clk cycles in a row, it holds no
result and it finds the datapath drained. The four cycles cover the idle flag's
delay behind the pixel port, so a block taken just before the input closed is
seen as in flight. At the end it holds done and the sixteen fail bits. The TAP
loads them on the rise of the synchronized done and then drops its request. The
core side clears done when the synchronized request falls, and the fail bits at
the next start. Neither is cleared by rst_n.
