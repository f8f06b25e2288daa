.. ============================================================================
.. specification.rst  Manacor-RFC specification and plan
.. ============================================================================

=============================
Manacor-RFC specification
=============================

1. Design
=========

Manacor-RFC compresses the reconstructed 10-bit pixels of a video encoder at
a fixed ratio. Every block of 128 samples is stored in exactly 512 bits, one
64-byte burst, so motion search can fetch any block directly. Blocks enter on
a 160-bit stream at 16 samples a beat and leave in input order on a 128-bit
stream at four beats a block. The sustained rate is one block every 16 core
cycles at 1.125 GHz.

Each sample is predicted from the reconstruction of the sample before it in
the block. For each candidate quantizer step 2^k, a two-state Viterbi trellis
decides for every sample whether its level is the floor or the ceiling of the
scaled residual. It keeps the cheaper path into each state, which can miss the
least squared error where a clamp binds (reference model notes, section 1).
The candidate with the least total error wins, and its code fills the 512 bits
exactly.

The design has two levels. ``rfc_slice`` holds one compression pipeline and
is hardened once and placed eight times. ``manacor_rfc`` holds the eight
slices, the input distributor, the output merger, the AXI4-Lite registers,
the TAP, the BIST sequencer and the reset synchronizers.

2. Block code
=============

2.1 Layout
----------

The code of a block has the fixed layout given in the following table. Bit 0
is sent first, in bit 0 of the first output beat.

============  ==============================================
Bits          Field
============  ==============================================
1:0           candidate index c
11:2          sample 0, raw
487:12        levels of samples 1 to 119, 4 bits each
511:488       levels of samples 120 to 127, 3 bits each
============  ==============================================

The level of sample i (1 to 119) stands at bit 12 + 4(i - 1), and the level
of sample i (120 to 127) at bit 488 + 3(i - 120). Levels are two's
complement. A level of samples 1 to 119 lies in -8 to 7, and a level of
samples 120 to 127 in -4 to 3.

2.2 Decoding
------------

The decoder reads the candidate's shift k from the step table and forms the
reconstruction as follows.

.. code-block:: text

   rec[0] = sample 0 field
   rec[i] = clamp(rec[i-1] + level[i] * 2^k, 0, 1023)      i = 1 .. 127

2.3 Encoding
------------

For a candidate with shift k, a sample i of 1 or more and a predecessor
reconstruction p, the two branches are formed as follows (ch is 0 for the
floor and 1 for the ceiling).

.. code-block:: text

   r        = x[i] - p                                    -1023 .. 1023
   f        = r >>> k                                     floor of r / 2^k
   level    = clamp(f + ch, low(i), high(i))
   rec      = clamp(p + level * 2^k, 0, 1023)
   metric   = (x[i] - rec)^2

The trellis state is the choice ch made at the sample. At sample 0 both
states load rec = x[0] and a cost of 0. At each later sample, the new state
ch takes the predecessor state s with the lower sum cost[s] + metric(rec[s],
ch), and state 0 on a tie. The survivor bit of (i, ch) records that s. After
sample 127 the final state is the one with the lower cost, state 0 on a tie,
and its cost is the candidate's cost. Costs are unsigned and 27 bits wide,
which holds the worst case of 127 x 1023^2.

The winner is the enabled candidate with the least cost, the lower index on
a tie. Candidate 0 is always enabled, and the others follow the register
field CTRL.cand_enable. Traceback starts at the final state s[127] and forms
s[i-1] = survivor(i, s[i]) for i = 127 down to 2. Re-encoding walks the block
forward once more with the chosen choices s[1] to s[127] and writes the levels
into the layout of section 2.1. The encoder's reconstruction then equals the
decoder's exactly.

2.4 Step table
--------------

The step table is a parameter of the specification. NUM_CANDIDATES is 2 to 4
and sets the size of the slice, not its throughput. The table used for each
value was chosen from the reference model's measured error on the project's
test content, as given in section 8.

3. Units and schedule
=====================

3.1 Slice units
---------------

Each slice contains the units listed in the following table.

============  =================================================================
Unit          Function
============  =================================================================
ingest        eight-beat staging buffer, 160-to-64-bit repacking, row-buffer
              writes at the lowest port priority
row buffer    fakeram_256x64, twelve slots of 20 words, port arbiter, BIST collar
slot list     free list and the in-order queue of blocks
pass control  forward-pass start rule and lane assignment
fetch         sample fetch for the four lanes of a forward pass
trellis       all candidates by two states, one sample a cycle, four lanes
survivor      fakeram7_256x32, two halves of 128 words, BIST collar
traceback     one survivor word read a cycle, 4 x 127 choice bits
re-encode     levels from the chosen path, two samples a cycle over the lanes
packer        header and levels into 64-bit code words, written into the slot
output        fixed-latency burst of the oldest completed block
============  =================================================================

3.2 Schedule
------------

Block n goes to slice n mod 8 in one round-robin order that runs on across
frames, so at full rate a slice receives one block every 128 cycles and the
slices are staggered by 16 cycles. The distributor sends a block only while
the slice holds a credit. A credit stands for a free staging buffer and a
free row-buffer slot, and a slice has at most one credit outstanding.

A slice starts a forward pass as soon as its trellis is free and at least one
block is fully written into its row buffer. The pass takes the blocks that are
in, up to four, and runs empty lanes idle. Sample i of lane b enters the
trellis in cycle 4i + b of the pass, so a pass takes 512 cycles. The phases of
one group of four blocks follow each other as shown in the following table,
where P is the start of the forward pass.

=============  ================================================================
Cycles from P  Phase
=============  ================================================================
-384 to 0      blocks 0 to 3 arrive, 20 words each
0 to 512       forward trellis
512 to ~680    traceback, 126 survivor reads, sharing the port with the next pass
~680 to ~940   re-encode, codes written into the blocks' own slots
~940 onwards   output, one block per 128 cycles on the merger's request
=============  ================================================================

The row-buffer port is used 304 of every 512 cycles at full rate (80 ingest
writes, 80 fetch reads, 80 re-encode reads, 32 code writes and 32 output
reads). The survivor port is used by 127 writes and 126 reads a period. Port
priority on the row buffer is, from the highest: output reads, fetch reads,
re-encode reads, code writes, ingest writes.

The merger requests one block at a time from a slice, and the slice answers
with its eight code words on eight consecutive cycles, four cycles after the
request. A slice takes a new request at most once every 24 cycles, because
four back-to-back bursts at the top port priority would starve the fetch of
the forward pass. The merger requests each slice once every 64 cycles at the
most, so the pacing never limits throughput.

A block's slot is freed when its last code word has been read out. When the
output is held, slots stop being freed and input is refused through the
credits, so nothing is dropped.

3.3 Trellis loop
----------------

The reconstruction of sample i of a lane returns as the prediction of its
sample i + 1 four cycles later. The loop is built as four stages:

1. residual and clamped levels of both choices, per state and candidate
2. reconstruction, clamp to 0 to 1023, and error formed from the residual
3. square
4. add-compare-select of the 27-bit costs

No stage holds both a carry chain and the square. Stage 4 decides the
compare with a single carry chain, because stage 2 already forms the
difference of the two state costs and stage 4 adds the two metrics to it in
carry-save form. Each candidate keeps its own copy of the sample register, so
that stage 1 drives no shared net. The SRAMs are outside the
loop, behind registers.

3.4 Memory layout
-----------------

Row-buffer slot s occupies words 20s to 20s + 19. The 1,280 sample bits of a
block form one string with sample j at bits 10j + 9 to 10j, and word w of the
slot holds string bits 64w + 63 to 64w. The code overwrites words 0 to 7 of
the slot, with code bits 64w + 63 to 64w in word w. Word w is written only
after re-encode has read it.

A survivor word holds the decisions of one sample index for the four lanes.
Bit 8b + 2c + s is the survivor of lane b, candidate c and state s. The words
of a pass stand at 128h + i, where the half h alternates between passes.

3.5 Latency
-----------

A block that enters an idle design has a fixed latency. When STATUS.idle is
1, the eight beats of a block are transferred on consecutive clk edges and
cmp_ready is held at 1, the first beat of its code is transferred exactly 958
clk cycles after the edge that transferred its eighth beat. This holds for
every slice. A block that arrives while its slice is busy waits for the
slice's next forward pass and for the blocks ahead of it at the merger, so
its latency depends on the traffic and is not fixed.

The 958 cycles follow from the pipeline as given in the following table. Each
row gives the clk edge of an event, counted from the edge that transferred
the eighth beat.

=========  ======================================================================
Edge       Event
=========  ======================================================================
-2 to 17   the 20 row-buffer words written, one a cycle, the first two cycles
           after the first beat entered the slice
3          eighth beat enters the slice, behind the pixel input, distributor
           and channel registers
18         forward pass committed, one cycle after the last word
38         forward pass starts, 20 cycles after the commit
40 to 548  samples 0 to 127 of lane 0 enter the trellis, one every four cycles
556        winner and final state decided, after the four trellis stages, the
           final-state compare and the candidate compare
558        traceback starts, 126 survivor reads
945        last code word written into the slot, after re-encode and packing
946        block available for output
949        merger request reaches the slice
953        first code word leaves the slice, four cycles after the request
958        first beat on cmp_data with cmp_valid
=========  ======================================================================

In an idle slice no other block uses the row-buffer port, so the ingest
writes one word every cycle and no later step waits for the port. The
testbench's frames run sends eight such blocks of different content, one to
each slice, and checks the figure on every one.

3.6 Slice ports
---------------

The slice (rfc_slice) is used inside the top alone, and its ports keep the
following protocol, which the top's units follow and the slice's own bench
(tb/rfc_slice_tb.sv) drives and checks. Every port is timed on clk. Cycle
k is the clock period that ends at a rising edge of clk, and a signal is 1
in cycle k when it is 1 at that edge.

=======================  =====================================================
Ports                    Rule
=======================  =====================================================
rst_n                    synchronous, active low. in_credit, out_valid,
                         out_last, out_data and out_avail are 0, and stat_idle
                         is 1, from the first rising edge at which rst_n is 0;
                         they are formed from reset registers alone, so no
                         gate on rst_n lies on an output path
in_credit                1 for one cycle when the staging buffer is empty, a
                         slot is free and no credit is outstanding; the next
                         credit comes after the eighth beat of the block that
                         took this one, once the staging buffer has passed
                         that block's last word on towards the row buffer
in_valid, in_data,       one block of eight beats follows each credit, one
in_last                  beat in each cycle in which in_valid is 1, with any
                         number of idle cycles before and between beats.
                         in_data and in_last are read in those cycles alone,
                         and in_last only with the eighth beat, where it marks
                         the last block of a frame. A beat sent without an
                         outstanding credit breaks the protocol and is not
                         detected
out_avail                1 while a completed block waits and no request was
                         made in the last 23 cycles
out_req                  1 for one cycle, only in a cycle in which out_avail
                         is 1, so requests are at least 24 cycles apart
out_valid, out_data,     the oldest completed block (blocks leave in the order
out_last                 in which they came in) answers a request in cycle k
                         with out_valid 1 in cycles k+4 to k+11 and code words
                         0 to 7 on out_data, word 0 holding code bits 63 to 0;
                         out_last is 1 with word 7 if the block's in_last was
                         1. out_data and out_last are 0 whenever out_valid is
                         0
stat_idle                1 when no beat is staged and no slot holds a block (a
                         slot reserved by an unused credit holds none); it is
                         registered, so it follows the last change by a cycle
cfg_cand_enable          read when the first sample of a forward pass enters
                         the trellis; bit 0 counts as 1. A change takes effect
                         at the next pass
bist_mode, bist_valid,   registered at the slice's inputs. While the
bist_write, bist_addr,   registered bist_mode is 1 both memories belong to the
bist_data, bist_clear    bus and every functional access is blocked, so the
                         top stops traffic before it and resets the core after
                         it. bist_valid 1 in cycle k makes one access to word
                         bist_addr of both memories: with bist_write 1 it
                         writes bist_data into every bit of the word, with
                         bist_write 0 it compares every bit with bist_data.
                         Without bist_mode the bus is ignored
bist_fail                bit 0 for the row buffer, bit 1 for the survivor
                         memory: set from cycle k+3 by a mismatching read in
                         cycle k and held until bist_clear. bist_clear 1 in
                         cycle k clears both from cycle k+2, with or without
                         bist_mode; rst_n clears them too
scan_en, scan_in,        scan_en 1 shifts the 16 chains one bit a cycle from
scan_out, test_mode      scan_in to scan_out and holds every clock gate open.
                         test_mode drives nothing inside the slice
=======================  =====================================================

In the top the merger requests a slice at most once every 64 cycles and the
distributor sends beats only against credits, so the top keeps this
protocol with room to spare. The slice's bench checks the credit rule, the
answer to a request (its latency, eight words in a row, out_last, zero data
between bursts and the order of the blocks), stat_idle while blocks are
held, the fail bits four cycles after an access and across a clear, and a
BIST bus driven at random without bist_mode. It does not check the outputs
during rst_n, a change of cfg_cand_enable between passes or the length of
the pause of out_avail after a request. The scan ports are covered by the
sign-off command's scan checks and the own scan shift check. The pass
hand-over inside the slice, which the ports do not show, is held by an
exhaustive reachability check over every request timing for each pair of
pass sizes (make handover-reach): each back end is over by cycle 491 of
the next pass.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The clocks are listed in the following table. Their SDC names are the port
names.

=======  ==================================  =========  ====================
Clock    Period (func, capture, bist)        Shift      Domain
=======  ==================================  =========  ====================
clk      888.8 ps                            10 ns      slices, distributor,
                                                        merger, BIST
aclk     1777.6 ps, edge-aligned with clk    10 ns      AXI4-Lite registers
tck      10 ns, asynchronous                 10 ns      TAP
=======  ==================================  =========  ====================

The SoC divides aclk from clk and delivers it edge-aligned at the block's
pins, so clk and aclk are timed as related clocks and need no synchronizer.
The pin skew between them is limited in the integration notes. In shift mode
aclk is delivered undivided, equal to clk, because the chains run through
both domains. tck crosses to clk through two-flop synchronizers.

4.2 Resets
----------

Each domain has its own reset. rst_n and aresetn are synchronized in both
assertion and release by two plain flip-flops and a reset register of their
domain, and every control flip-flop of the domain resets synchronously from
that register. Registers that hold only data behind a valid flag, such as
the staging buffer, the lane words and the pipeline data, have no reset.
Ports other than axi_bvalid and axi_rvalid are therefore gated only by
register outputs, and no output to running logic changes except at a clock
edge. The synchronized reset gates every ready and valid output of its
domain and forces every clock gate of the domain open. axi_bvalid and
axi_rvalid are also gated by aresetn itself, so that they fall as it is
asserted, as AMBA AXI requires of a slave in reset (AMBA AXI and ACE
Protocol Specification, section A3.1.2); their release stays synchronized.
trst_n clears the TAP controller, the instruction register and the TAP's
BIST request and status asynchronously, and Test-Logic-Reset clears the
request and status on tck as well, from the rising edge that enters the
state, since IEEE 1149.1 disables the test logic in that state. What each
reset alone does, and its minimum length, are given in the interface
specification.

4.3 Modes
---------

The modes are listed in the following table. Every mode is signed off at the
SS and FF corners with 25 ps setup and 8 ps hold uncertainty and 5% on-chip
variation.

=========  ==========  ===========  ===========================================
Mode       test_mode   scan_en      Clocks
=========  ==========  ===========  ===========================================
func       0           0            clk 888.8 ps, aclk 1777.6 ps, tck 10 ns
shift      1           1            all clocks 10 ns
capture    1           0            as func
bist       0           0            as func, the BIST sequencer owns the SRAMs
=========  ==========  ===========  ===========================================

4.4 Clock distribution
----------------------

clk enters at the middle of the north edge, straight above the vertical
channel between the second and third columns of slices. A trunk of BUFx12
buffers, one every 80 um or less, runs down that channel to the hub where
it crosses the centre channel. From the hub, a symmetric H of the same
buffers reaches the eight slice clock pins: one tap midway between each pair
of columns, then one tap at each column, which drives the two slices facing
each other across the channel. Every slice therefore sees the same cells
and the same wire lengths. Two further runs along the centre channel carry
clk to the roots of the west and east strips, at the middle of each strip's
height. The north strip's root sits at the clock entry and the channel's
root at the hub. The tree builder grows a tree below each of the four roots
and nothing above them.

A slice's registers see the arrival at its clock pin plus the slice's own
insertion delay. That sum is the latest of all, so every group root is
delayed to it once, by a chain of delay cells ahead of the root, and the
group's registers share the chain. Routing leaves the top's long trees
faster than the estimate, so each root gets one more delay cell (about
18 ps at SS) after the balance. aclk, whose 62 registers need no trunk,
is delayed at its port to clk's mean arrival. The latency and skew budgets
are derived in the following table, from the slice's abstract and the
top's tree before routing (run r17), with the routed figures of the own
clock-skew check where they differ.

=====================  ======================================================
Item                   Budget
=====================  ======================================================
stage of the trunk     about 47 ps a BUFx12 with 80 um of wire at SS, 30 ps
                       at FF
slice pin              entry, two trunk stages, the hub and four stages of the
                       H, about 310 ps at SS and 188 ps at FF
slice insertion        230 ps at SS and 136 ps at FF (mean of the slice's
                       registers in its abstract)
register latency       about 540 ps at SS and 324 ps at FF for every group
                       before routing; after routing (run r20) the top's
                       registers average 524.4 ps at SS, the slices 515.8
                       to 530.2 ps
group means            within 10 ps of the slices at FF and 25 ps at SS,
                       after the delay chains
skew of port           44.4 ps (5% of the period) at every corner, of which
registers              the spread of group means takes 25 ps and each tree's
                       own skew the rest
derate                 5% of the unshared latency on each side of a path;
                       only the entry and the trunk (about 80 ps at SS) are
                       shared by all groups, so a path between groups loses
                       about 46 ps of setup at SS, and a short one needs
                       about 27 ps of hold at FF, which hold buffers give
=====================  ======================================================

The slice's own insertion delay was left unchanged. Its register tree is
balanced against the gated branches, each of which holds a clock gate and
two levels of buffers, so three delay buffers (83 ps at SS) precede the
register tree's root. A shallower slice would shorten every top branch by
the same amount, at the cost of a new slice layout and its sign-off.

5. Floorplan
============

The top is a 2:1 rectangle. Slices stand in two rows of four, with every
channel between slices at most 12 um wide. The 30 x 45 um keep-out for the
SoC's process monitor and thermal sensor is centred on the south edge, so the
slice array stands on a 45 um band along the south edge that holds the
keep-out, top logic and decap. The top row of slices is mirrored about the x
axis, so every slice faces the centre channel with its pins. The west strip
holds the pixel input registers and the distributor, the east strip the
merger and its FIFO, and a thin north strip the registers, the TAP, the BIST
sequencer and the clock and reset entry. The centre channel carries the
160-bit beat bus, the 64-bit output bus and their controls with their
pipeline registers. Scan and other north-bound nets leave the channel on M7
over the slices.

With slice width w and height h, the top is 4w + 3 x 12 + 10 + 30 wide and
45 + 2h + 12 + 21 high, and the 2:1 ratio gives w = h + 20. The east strip
is 30 um wide because the merger's FIFO (eight entries of 129 bits) and its
output stage take about 950 um2 of cells, which neither a 10 um strip nor
the east end of the centre channel can hold. The row buffer sits in the
slice's south-west corner with its pins facing east, and the survivor memory
in the south-east corner with its pins facing west. The trellis stands
between them, and all slice pins are on the north edge. The slice's core is
sized so that its utilization stays near 54% once the clock tree and its
hold buffers are in, at about 51.5% after placement and 55% after the tree.

The sizes in whole sites and rows are given in the following table.

==========================  ===================
Item                        Size (um)
==========================  ===================
Slice outline               112.536 x 92.61
Slice core                  110.376 x 90.45
Top outline                 525.96 x 262.98
West strip                  9.99
Channels between columns    11.988
East strip                  29.862
South band                  45.09
Centre channel              11.88
North strip                 20.79
==========================  ===================

Slices route on M1 to M6, with M1 and M2 rails, M5 and M6 straps and supply
pins on M6. The top routes on M1 to M7, with M7 straps over the slices joined
to their M6 pins, and M8 and M9 carry power only, in straps 2.0 um wide (the
technology LEF's widest) with a VDD and a VSS strap every 8 um. Bumps stand
on a 50 um grid, VDD and VSS alternating, none in the keep-out, each modelled
as a feed point on every M9 strap of its net under its 16 um pad. Up to
release 1.1 the M8 and M9 straps were 1.6 um wide; release 1.2 widened them
by a metal-only change of the routed top.

6. Test
=======

Scan flip-flops replace flip-flops after synthesis by the project's own
script. Chains are ordered by placement, hold at most 400 flip-flops each and
lie within 5% of one another. They run inside each slice and continue into
the top's aclk domain, with a lockup latch at every slice boundary and every
change of clock. The TAP flip-flops are not on chains. Clock gates are ICG
cells whose test enable is scan_en, so that they are forced open in shift and
follow their functional enables in capture.

Memory BIST runs March C- at core clock on all sixteen SRAMs at once over a
pipelined broadcast bus. Each collar compares its read data and keeps a sticky
fail bit. The TAP starts the run and reads one fail bit per macro and a done
bit. BIST destroys the memory contents, so it starts only once the request
has been seen for four clk cycles and the datapath has drained, and input
stays closed after it until a core reset.

7. Budgets
==========

The main budgets are derived in the following table.

====================  =========================================================
Item                  Budget
====================  =========================================================
core period           888.8 ps, less 25 ps uncertainty and 5% OCV, leaves
                      about 820 ps
pixel input           355 ps outside, about 465 ps to the first register
compressed output     445 ps outside, about 375 ps from the last register
AXI4-Lite             800 ps outside on a 1777.6 ps period
clk to aclk skew      20 ps at the pins, added to inter-clock uncertainty
SRAM read             218 ps typical clock to data, 10% derate, then a register
IR drop               3% at 1.25 x the worse workload is 2.4% at 1 x, shared as
                      0.3% slice and 2.1% top; the own check holds the levels'
                      sum at 1.25 x to 2.70% (below the table)
SRAM power for IR     2.5 mW per 256x64, 1.5 mW per 256x32
cells                 25,000 a slice, 12,000 in the top, 212,000 in all
SLVT                  at most 25% of cells
====================  =========================================================

The SRAM power for IR is given without a port use. The own IR check (make
ir-drop) reads it in the following two ways, prints the figures of both, and
fails where either misses its bar.

* As stated: each SRAM's Liberty power at the workload's activity plus the
  figure above, in the functional and the BIST workload alike. The levels'
  sum at 1.25 times the worse of the two workloads must be at most 2.70% of
  0.70 V on each rail, a tenth of the limit to spare.
* Stricter: the figure stands for the functional port use, 304 of 512
  cycles on the row buffer and 253 of 512 (127 writes and 126 reads) on the
  survivor memory (section 3.2), and March C- accesses every SRAM in every
  cycle, so it is raised to 4.21 mW per 256x64 and 3.04 mW per 256x32 in the
  BIST workload. The levels' sum at 1.25 times must be below 3% on each rail.

8. Reference model and step table
=================================

The Python reference model in model/ is bit exact to section 2 and gives the
expected result of every testbench run. NUM_CANDIDATES is 2, the value whose
first synthesis came nearest the planned slice size, and the step table is
0, 6. The model's measured error of every table, and the choice of 0, 2, 6, 9,
0, 3, 9 and 0, 6 for four, three and two candidates, are given in the
reference model notes, section 4 (Step table).
