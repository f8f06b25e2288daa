.. ============================================================================
.. integration.rst  Integration notes and test protocol
.. ============================================================================

==============================
Manacor-RFC integration notes
==============================

1. Design
=========

Manacor-RFC is handed to chip integration as two hardened levels.
``rfc_slice`` is placed eight times inside ``manacor_rfc``, and the SoC
places ``manacor_rfc`` once in each encoder pipe. The top is a 2:1
rectangle with the pixel stream on the west edge, the compressed stream on
the east edge and the AXI4-Lite, TAP, clock, reset and test pins on the
north edge. The south edge carries no pin and holds the keep-out for the
SoC's process monitor and thermal sensor.

The top is release 1.2's with the control interface ECO, which is
signed off in a working build and not yet a release. Release 1.2 is
release 1.0.1's routed top (run r26) with one functional ECO, the BIST
start wait, which changes ten cells beside the BIST sequencer, and a grid
change that widens the M8 and M9 bump straps and changes nothing else in
the layout; run r32 built it from an empty build/ with one make signoff.
The control interface ECO adds 25 cells beside the TAP and the register
slave and moves no pin (run r35). The slice is release 1.0.1's layout,
unchanged, signed off again under the constraints that time scan_en in
shift mode (run r33). The views and figures below come from runs r33
(the slice's sign-off) and r35 (the top's sign-off, own checks and
hand-off) unless marked r32. The known weaknesses that concern
integration are listed in section 9.

2. Hand-off views
=================

2.1 Contents
------------

Every view is taken from a level's final database, in one folder with a
subfolder a level. The views are listed in the following table, where
LEVEL is ``rfc_slice`` or ``manacor_rfc``.

======================  =====================================================
File                    Contents
======================  =====================================================
LEVEL.gds               final layout (the top's holds the slices' layout)
LEVEL.lef               abstract, pins and obstructions
LEVEL.v                 netlist without fill, decap and tap cells
LEVEL_slow.lib          timing view at SS, 0.63 V, 100 C
LEVEL_fast.lib          timing view at FF
LEVEL_typical.lib       timing view at TT
LEVEL_CORNER.latency    mean clock insertion of the level's own registers
                        (the slice's as one value in seconds)
LEVEL_SS.spef           parasitics of the SS corner, and likewise
                        LEVEL_FF.spef and LEVEL_TT.spef
LEVEL_MODE.sdc          constraints of mode func, shift, capture or bist
pins.rst                pin order and scan chains of both levels
manifest.tsv            every file above with its source and checksum
======================  =====================================================

The slice's LEF, Liberty and latency files are the views that the top was
built on, unchanged. The netlists are written from the final databases, so
their net names match the parasitics. Both levels' timing views are written
by ``write_timing_model`` from the routed level and its parasitics, each
corner in a hold session and a setup session of its own, from the
constraints without their driving cells and with derates of 1. The SoC
applies its own drivers and on-chip variation to both.

Each clock-to-output arc of a view is moved so that at the smallest load
of its table it gives the level's own arrival, wire to the pin included,
measured on the routed level at that corner: the late arrival in the slow
and typical views, the early one in the fast view, which serves hold. A
view has one arc for each output edge, so setup through the fast view and
hold through the slow and typical views read the other arrival. On the
slice that lies up to 52.4 ps and 101.6 ps away (out_avail), and flat
timing covers those paths. On the top it lies up to 191.8 ps away at SS,
109.9 ps at FF and 139.0 ps at TT (axi_awready from aclk), so hold at SS
or TT and setup at FF, read through the top's views, are optimistic by up
to that much. The top's views take setup at a 160 ps
input edge, which each data input carries as its limit, and hold at a
sharp edge. The top's two combinational arcs, from aresetn to axi_bvalid
and axi_rvalid, are moved in the same way to the top's own late delay at
the 160 ps edge, in the fast view too, since the top's constraints time
no hold from aresetn (section 4.2 of the specification gives the rule for
the two valids); at the smallest load axi_bvalid rises 189.9 ps after
aresetn at SS and 104.5 ps at FF (run r35). make view-arcs holds every
arc and input constraint of both levels' views to the routed level
within 3 ps (0.0 ps in runs r26, r28, r29, r32, r34 and r35). The
three parasitic files of a level are one extraction, because ASAP7 has one
RC rule set, and are named by corner so that every corner has its own file.

The mode constraints are the project's constraints read in each mode on the
routed level, with all three corners loaded, and written back as plain SDC
in ps and fF (the file opens with ``set_units``). Port budgets in them
count from a named register clock pin (``-reference_pin``), the register
whose clock arrival lies nearest the mean at every corner, so they stand for
the budgets of section 6 on this layout only. They keep the block's
driving cell (BUFx4_ASAP7_75t_R), its 10 fF load and 5% on-chip
variation, and the slice's keep a 10% derate on its SRAMs.

The top's LEF covers the whole outline on every layer except the keep-out,
which is open on M1 to M7 and on the base layers, so that the SoC can place
and route its monitor there. The top's M8 and M9 supply straps and their
vias cross the keep-out, so M8 and M9 stay closed over it. The supply pins
are the M9 straps, 2.0 um wide with a VDD and a VSS strap every 8 um (1.6
um wide up to release 1.1).

2.2 Building
------------

The views are built by ``make handoff``, which empties its folder, writes
every view and fails when a view is missing or empty, when a copy differs
from its source, or when the folder holds a file that the manifest does not
name. Its variables are given in the following table.

======================  ========================  ==============================
Variable                Default                   Meaning
======================  ========================  ==============================
RUN                     none, must be given       run of the top, in the manifest
SLICE_RUN               RUN                       run of the slice
HANDOFF                 build/handoff             output folder
HANDOFF_FLOW            build/flow                flow results and slice views
HANDOFF_SIGNOFF_VIEWS   build/signoff-views       each level's sign-off copy
HANDOFF_THREADS         3                         threads of each tool session
TOP_TIMING_VIEWS        build/flow/top-timing-    the top's timing views and
                        views                     clock insertion
======================  ========================  ==============================

The top's timing views and clock insertion files are written by make
top-timing-views, which make signoff runs before the top's whole sign-off
run, and the hand-off copies them as it copies the slice's. make signoff
builds the hand-off after both levels' sign-off runs. On the same build
the hand-off is built again with the following command.

.. code-block:: text

   make handoff RUN=r35 SLICE_RUN=r33

The manifest is a tab-separated file with one line a view, giving the path,
kind, level, corner or mode, run, size, SHA-256 and source. Its first lines
give the repository's commit and whether tracked files differed from it.
The parasitics come from the copy that each level's last sign-off run
leaves (make signoff-views), so that copy must be of the same run as the
flow results.

3. Floorplan and pins
=====================

3.1 Outline and keep-out
------------------------

The top is 525.96 x 262.98 um. The keep-out is the 30 x 45 um rectangle
from x = 247.98 to 277.98 um and y = 0 to 45 um. It holds no cell of the
top, no signal wire and no bump, and carries only the M8 and M9 supply
straps named in section 2.1. No pin stands on the south edge, and the
SoC's wires reach the monitor across the keep-out's south side, on M1 to
M7. The slices stand on a 45 um south band and in two rows of four above
it, and the placed slices are given in the pin tables.

3.2 Pin order
-------------

Every pin of both levels, with its edge, order along the edge, layer and
coordinate, and the bit order of every bus, is given in the generated pin
tables (Manacor-RFC pins and scan chains, sections 1 to 6). The neighbours
meet the top as follows:

- the encoder meets the pixel stream (pix_data, pix_valid, pix_last,
  pix_ready) on the west edge, on M4
- the memory fabric meets the compressed stream (cmp_data, cmp_valid,
  cmp_last, cmp_ready) on the east edge, on M4
- the SoC's register fabric, JTAG chain, clock and reset controllers and
  test controller meet the AXI4-Lite, TAP, clock, reset, test_mode, scan_en,
  scan_in and scan_out pins on the north edge, on M5

Each wide bus keeps its bit order along its edge, as section 2 of the pin
tables gives it, and the neighbour's pins should follow the same order to
avoid crossings.

4. Clocks
=========

The SoC delivers three clocks at the block's pins, as given in the
following table.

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

The port budgets of section 6 count from the mean clock arrival at the
block's own registers, not from the clock pin. The SoC's clock tree must
therefore treat each clock pin as a sink whose insertion is the one given
in the latency files and in the timing views' clock-tree arcs
(max_clock_tree_path and min_clock_tree_path), listed in section 8.

5. Resets
=========

The three resets are asynchronous inputs, each synchronized inside the block
to its own clock, and their minimum lengths are given in the interface
specification (section 5.1). trst_n must be asserted at power-up. Inside the
block the path from rst_n to its synchronizer is bounded to two clk periods,
from aresetn to two aclk periods and from trst_n to 40% of the tck period. A
core reset abandons any partial block on both streams, so the encoder must
restart at beat 0 of a new block and the memory fabric must drop a partly
received block when rst_n is asserted.

In test mode (test_mode = 1) rst_n and aresetn bypass their synchronizers
and reach the reset registers directly, so the tester controls them in
every capture cycle.

6. Port budgets
===============

The constraints give every port the budget outside the block shown in the
following table, for an input as the latest arrival and for an output as
the time that the receiver needs, both after the mean clock arrival of
section 4. Every -min is 0.

============================================  =====  ==================  =========
Ports                                         Clock  Outside (-max)      Edge
============================================  =====  ==================  =========
pix_data, pix_valid, pix_last, pix_ready      clk    355 ps              west
cmp_data, cmp_valid, cmp_last, cmp_ready      clk    445 ps              east
test_mode, scan_en, scan_in, scan_out         clk    40% of the period   north
axi_* (every AXI4-Lite port)                  aclk   800 ps              north
tap_tms, tap_tdi, tap_tdo                     tck    4 ns (40%)          north
============================================  =====  ==================  =========

tap_tdo is launched on the falling edge of tck. The constraints drive every
input with BUFx4_ASAP7_75t_R and load every output with 10 fF. The SoC's
drivers must be at least as strong and its loads at most as large, or the
block's timing must be checked again with the SoC's own. In shift mode the
test ports' budget is 40% of 10 ns and every other port keeps its at-speed
figure.

scan_in is read only while scan_en is 1, so in the func, capture and bist
modes its setup is not timed and its hold is. make scan-in-exception
checks on the final netlists that every scan_in port reaches only the SI
pins of scan flops whose SE is held at 0 in those modes.

7. Power and IR drop
====================

The static IR drop must stay within 3% a rail at 1.25 times the worse of
two workloads, full-rate compression and memory BIST on all slices. That is
2.4% at the workload itself, shared as 0.3% for the slice and 2.1% for the
top, since the drops of the levels add. The whole 3% is used inside the
block, from the bump pads to the cells. The SoC's package, bumps and any
redistribution layer are outside it, so the SoC must hold every bump pad at
the nominal supply within its own budget.

The block's analysis feeds each rail from its bumps alone, as a source the
size of a 16 um pad on the M9 straps beneath it. The SoC's bump map must
match the grid given in the following table.

=======================  ==================================================
Item                     Value
=======================  ==================================================
pitch                    50 um in x and y
sites                    11 columns by 5 rows, centred on the die
first site               x = 12.98 um, y = 31.49 um from the lower left
supply                   VDD where column + row is even, VSS where odd
left out                 the site at x = 262.98, y = 31.49 um (keep-out)
count                    28 VDD and 26 VSS bumps
=======================  ==================================================

The measured drops are given in section 8.

8. Figures
==========

The figures that integration depends on are collected in the following
table, with the run and check that made each. A figure marked as an
estimate rests on the SRAM views, which exist at the typical corner only
and are read at every corner with a 10% derate, or on the slice's abstract,
by which the top is timed.

=====================================  =============================  =====  ==================  ==========================
Figure                                 Value                          Run    Source              Basis
=====================================  =============================  =====  ==================  ==========================
Slice setup slack, SS, every mode      +23.9 ps                       r33    sign-off            estimate, typical SRAM
Slice hold slack, FF, every mode       +9.1 ps                        r33    sign-off            estimate, typical SRAM
Top setup slack, SS, every mode        +3.8 ps                        r35    sign-off            estimate, slice abstract
Top hold slack, FF, every mode         +9.8 ps                        r35    sign-off            estimate, slice abstract
Top clock insertion, clk, SS/TT/FF     533.3 / 398.9 / 321.5 ps       r35    hand-off latency    top registers only
Top clock insertion, aclk, SS/TT/FF    526.7 / 380.8 / 294.8 ps       r35    hand-off latency    top registers only
Top clock insertion, tck, SS/TT/FF     61.1 / 45.8 / 37.1 ps          r35    hand-off latency    top registers only
Slice clock insertion, SS/TT/FF        229.5 / 169.6 / 135.4 ps       r32    slice views         slice registers
Port register skew, top                26.6 ps, within 44.4 ps        r35    sign-off            measured
Power, top with eight slices           195.6 mW                       r35    sign-off            estimate, typical SRAM
Power, one slice                       23.3 mW                        r33    sign-off            estimate, typical SRAM
IR drop at 1 x, slice (sign-off)       0.21% (1.45 mV)                r33    sign-off            func workload
IR drop at 1 x, top (sign-off)         1.63% (11.4 mV), worse rail    r35    sign-off            func workload
IR drop at 1.25 x, slice, VDD          0.27% (1.87 mV), BIST          r35    ir-drop own check   estimate, SRAM power
IR drop at 1.25 x, top, VDD            2.28% (15.93 mV), BIST         r35    ir-drop own check   estimate, SRAM power
IR drop at 1.25 x, levels added        2.54% / 2.47%, at most 2.70%   r35    ir-drop own check   estimate, SRAM power
=====================================  =============================  =====  ==================  ==========================

Run r32 rebuilt the slice of runs r12, r24, r26 and r29 and the changed
top of run r30 file for file, with the same figures; runs r33 and r35
signed that slice and the ECO'd top off, and r35's hand-off folder gives
the top's insertion figures. The slice's insertion is that of its views,
which are release 1.2's files. They are the
mean of the early and late arrival at the level's own registers, with the constraints' 5% derates, and the top's
leave out the registers inside the slices. The own IR check takes the
specification's SRAM access powers (2.5 mW per 256x64, 1.5 mW per 256x32)
on top of their Liberty power, finds the BIST workload the worse of the two
at both levels, and scales it by 1.25. Its percentages are of 0.7 V. The chain lengths are not repeated
here. They stand in the pin tables (sections 8 and 9), generated from the
same databases.

9. Known weaknesses
===================

signoff/pending is empty at both levels. Release 1.2 (run r32) gives
SIGNOFF PASS at rfc_slice and at the changed top, manacor_rfc_grid, with
the release bars and LOCK PASS, from a fresh clone with build/ empty, as
releases 1.0 (run r24), 1.0.1 (run r26) and 1.1 (run r29) did on the
layouts before it. The control interface change gives SIGNOFF PASS at
rfc_slice (run r33) and at the ECO'd top, manacor_rfc_ctrl (run r35), in
a working build on release 1.2's databases, without the release bars; no
release run has rebuilt it. The following weaknesses concern integration.

- A timing view has one clock-to-output arc for each output edge, so the
  top's fast view gives the early arrival and its slow and typical views
  the late one; the other arrival lies up to 191.8 ps away (section 2.1).
  The SoC should time paths that need both with the top's netlist and
  parasitics.
- The slice's own port protocol is stated in the specification (section
  3.6, Slice ports) and checked by the slice's extra bench
  (tb/rfc_slice_tb.sv), except the outputs during rst_n, a change of
  cfg_cand_enable between passes and the length of out_avail's pause
  after a request; the slice is meant to be used inside the top, whose
  ports this document specifies.
- The SRAMs have typical views alone, read at every corner with a 10%
  derate, so every path through an SRAM and every power and IR figure
  that includes one is an estimate (section 8).
- The three parasitic files of each level are one extraction (one RC
  rule set in ASAP7), so SS and FF differ in the cells alone.
- The port budgets count from the register of the top whose clock arrival
  lies nearest the mean of the top's own registers. Read flat with the
  slices, the mean of all registers lies 7.0 ps earlier at FF, and the
  flat check counts the clk ports' budgets from a register 5.7 ps earlier
  (pix_data[148] hold: +4.2 ps flat, +9.9 ps in sign-off; run record of
  runs r21 to r23, section 6). Both pass.

10. Test protocol
=================

10.1 Modes
----------

The block has four modes, set by test_mode and scan_en as given in the
specification (section 4.3). test_mode is static within a test. The clock
gates take scan_en as their test enable, so they are open in shift and
follow their functional enables in capture. The TAP's flip-flops are on no
chain.

10.2 Scan ports and chains
--------------------------

The top has scan_in and scan_out buses of 128 bits (the RTL's
TOP_SCAN_CHAINS), one chain a bit, and chain i runs from scan_in[i] to
scan_out[i] through one chain of one slice. The length and polarity of
every chain, the slice it passes and its top flip-flops before and after
the slice are given in the pin tables (sections 8 and 9), generated by
scripts/pin_table.py from the final databases. Lockup latches stand where a
chain enters or leaves a slice and where it passes from clk to aclk. They
hold data for half a cycle and add no shift cycle. The scan flip-flops have
an inverting output only, so a chain of an odd number of flip-flops inverts
its data. The scan shift simulation of the final netlists (make scan-sim)
measures every chain's length and polarity by simulation as well.

10.3 Shift
----------

A shift is set up and run as follows.

1. Hold trst_n low, which keeps the TAP in Test-Logic-Reset, and set
   test_mode = 1.
2. Hold rst_n and aresetn high.
3. Set scan_en = 1.
4. Run clk and aclk as one undivided 100 MHz clock, in phase at the pins
   within the 20 ps of section 4, and tck at 10 ns.
5. Apply as many shift cycles as the longest chain has flip-flops, with the
   data of each shorter chain padded at its start.

10.4 Capture
------------

A capture follows a shift as follows.

1. Set scan_en = 0 at least one shift period (10 ns) before the first
   capture edge, and set it back to 1 at least one shift period after the
   last. scan_en is timed at 100 MHz only.
2. Keep test_mode = 1 and trst_n low, and drive rst_n and aresetn to the
   value that the pattern needs for the capture cycles (normally high).
3. Switch the clock controller to the functional clocks, clk at 888.8 ps
   and aclk divided by 2 and edge-aligned, and give the pattern's launch and
   capture pulses at speed.
4. Return to the shift clock and shift out while the next pattern shifts
   in.

After scan test the block's state is arbitrary. rst_n, aresetn and trst_n
must all be asserted for their minimum lengths, with test_mode = 0, before
functional use.

10.5 TAP
--------

The TAP controller, the instruction register, BYPASS and IDCODE follow IEEE
1149.1. The block has no boundary-scan register, so the standard's
boundary-scan instructions are left to the SoC's own TAP. The instruction
register is 4 bits wide and captures 0101. Instruction and data registers
shift least significant bit first, tap_tdo changes on the falling edge of
tck and is 0 outside Shift-IR and Shift-DR. The instructions are given in
the following table, from the TAP's RTL.

============  ======  ===========  =====  ==================================
Instruction   Code    Register     Bits   Capture and effect
============  ======  ===========  =====  ==================================
IDCODE        0001    IDCODE       32     0x15246001, selected in
                                          Test-Logic-Reset
BIST_START    1000    bypass       1      captures 0; the BIST request is
                                          raised on Update-IR
BIST_STATUS   1001    BIST status  18     captures the held result
BYPASS        1111    bypass       1      captures 0; also every unused code
============  ======  ===========  =====  ==================================

The BIST status register holds the fail bits in bits 15:0, done in bit 16
and the pending request in bit 17, so the first bit shifted out is fail bit
0. A BIST_START loaded while a request is pending is ignored.

10.6 Memory BIST
----------------

A BIST run is started and read through the TAP as follows, with
test_mode = 0 and scan_en = 0 and every clock at its functional rate.

1. Hold trst_n low, or send five tck cycles with tap_tms = 1, to reach
   Test-Logic-Reset, which drops any earlier request and its held result
   on the rising tck edge that enters it, so tck may stop after the
   fifth cycle. trst_n must rise with tap_tms = 1 or with tck stopped,
   so that the controller stays in Test-Logic-Reset whichever tck edge
   first sees the release. Test-Logic-Reset after step 2 drops the
   request again.
2. Load the instruction BIST_START (1000). The request is raised on
   Update-IR and held in the tck domain.
3. The request crosses to clk through a two-flop synchronizer. Input closes
   at the next block boundary, the blocks in flight drain, and the run
   starts when the request has been seen on clk for four cycles and the
   datapath is idle. The drain depends on the traffic before the request.
   Every block whose first beat was taken leaves on cmp_* before the run
   starts.
4. The run takes the cycles given in the following table.
5. Load BIST_STATUS (1001) and shift out its 18 bits. Repeat until bit 16
   (done) is 1, because done reaches the TAP through a two-flop synchronizer
   on tck and the drain has no fixed length.
6. Assert rst_n before using the datapath again, because BIST destroys the
   memory contents and input stays closed until a core reset.

The phases of a run are given in the following table in clk cycles, from
the rise of the request at the TAP on an idle datapath. The counts follow
from the BIST sequencer's RTL for the 256 words of both SRAM types.

===========  ==========================  ======  ============================
Phase        March C- element            Cycles  Function
===========  ==========================  ======  ============================
request                                  6 or 7  two-flop synchronizer, four
                                                 cycles with the request held
                                                 and the start edge, by tck's
                                                 phase
setup                                    8       collars' fail bits cleared
march 0      up (w0)                     256     one write a word
march 1      up (r0, w1)                 512     read, compare, write
march 2      up (r1, w0)                 512
march 3      down (r0, w1)               512
march 4      down (r1, w0)               512
march 5      up (r0)                     256     one read a word
drain                                    16      last compares reach the result
===========  ==========================  ======  ============================

Done rises 2,584 cycles after the start edge. The broadcast bus passes a
register in the centre channel and one in each slice, and every collar
compares its read data a cycle after the read, so the drain covers the
return of the last fail bits. The test words are all 0 or all 1, the same
bit in every position of a word.

Measured counts are not repeated here. The counts measured on the final
netlists of runs r12 and r14, from the request to done and from the TAP's
Update-IR to the status read, stand in the run record Memory BIST runs on
the whole final netlist (section 3). Run r20's netlists gave the same 2,587
cycles from request to done (record of runs r19 to r21, section 7), before
the start wait. The ECO'd top of runs r28, r29, r32, r34 and r35 gives 2,591 cycles, and
with a block taken on the first to third clk edge after the request's tck
edge it waits for that block to leave, 3,558 to 3,560 cycles in the race
run of make bist-netlist (runs/r32_release.rst, section 5; runs r34 and
r35 the same).

The fail bits name the sixteen macros as given in the following table.
Slice s stands in column s/2 from the west, the even slices in the south
row and the odd ones mirrored in the north row.

=====  ==============================================  ===============
Bit    Macro instance                                  SRAM
=====  ==============================================  ===============
0      u_slice_0/u_row_buffer.u_sram/u_macro           fakeram_256x64
1      u_slice_0/u_survivor/u_sram/u_macro             fakeram7_256x32
2      u_slice_1/u_row_buffer.u_sram/u_macro           fakeram_256x64
3      u_slice_1/u_survivor/u_sram/u_macro             fakeram7_256x32
4      u_slice_2/u_row_buffer.u_sram/u_macro           fakeram_256x64
5      u_slice_2/u_survivor/u_sram/u_macro             fakeram7_256x32
6      u_slice_3/u_row_buffer.u_sram/u_macro           fakeram_256x64
7      u_slice_3/u_survivor/u_sram/u_macro             fakeram7_256x32
8      u_slice_4/u_row_buffer.u_sram/u_macro           fakeram_256x64
9      u_slice_4/u_survivor/u_sram/u_macro             fakeram7_256x32
10     u_slice_5/u_row_buffer.u_sram/u_macro           fakeram_256x64
11     u_slice_5/u_survivor/u_sram/u_macro             fakeram7_256x32
12     u_slice_6/u_row_buffer.u_sram/u_macro           fakeram_256x64
13     u_slice_6/u_survivor/u_sram/u_macro             fakeram7_256x32
14     u_slice_7/u_row_buffer.u_sram/u_macro           fakeram_256x64
15     u_slice_7/u_survivor/u_sram/u_macro             fakeram7_256x32
=====  ==============================================  ===============

The instance names are those of the final netlists, in which the slice's
row buffer keeps a flattened name (u_row_buffer.u_sram) and its survivor
memory a hierarchical one.
