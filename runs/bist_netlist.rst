.. ============================================================================
.. bist_netlist.rst  Memory BIST on the whole final netlist
.. ============================================================================

===========================================
Memory BIST runs on the whole final netlist
===========================================

The two BIST runs were simulated on the top's final netlist of run r14 with
all eight slices from the slice's final netlist of run r12, each slice
holding the project's own models of its two SRAMs. Both netlists are the
layout views written by the levels' sign-off runs. The testbench drives only
the top's ports: clk, aclk edge-aligned at half rate, tck at 10 ns on its
own phase, the three resets, AXI4-Lite reads of STATUS, and the TAP through
IEEE 1149.1 sequences. Cells are Verilator models read from the kit's
Liberty, as in the scan shift simulation, with no delays.

1. Commands
===========

The runs were made with the following commands. ``bist-netlist`` builds the
simulator once and runs the clean and the stuck-bit run, each from random
starts 1, 2 and 3 of every flop, memory and bench variable and from all
ones. ``bist-netlist-fault`` repeats the stuck-bit run with the bit left
out.

.. code-block:: text

   make -f Makefile.bist bist-netlist
   make -f Makefile.bist bist-netlist-fault

The netlist paths default to ``build/signoff-views/{manacor_rfc,rfc_slice}/
layout/final.v`` and are set by ``BIST_TOP_NETLIST`` and
``BIST_SLICE_NETLIST``. At the time of the runs these held the r14 top
(MD5 7a24ffaf) and the r12 slice (MD5 12fd7472). ``make bist-netlist``
was run again on the final netlist of top run r23 (MD5 8d7477c2) with the
same slice: both runs passed from all four starts, with the same cycle
counts as below (request to done 2,587 clk cycles, March C- over 2,560
cycles at all 16 macros' pins).

2. Results
==========

Both runs gave their expected read-out from all four starts, as the
following table shows. The stuck bit was planted by the SRAM model's
``+stuck_ram``, ``+stuck_addr``, ``+stuck_bit`` and ``+stuck_value`` in the
survivor memory of slice 5, which is fail bit 11.

=====================  =============  ===============  ================  ======
Run                    Starts         BIST_STATUS      Macros flagged    Result
=====================  =============  ===============  ================  ======
clean                  1, 2, 3, ones  18'h10000        none              pass
word 156, bit 17 at 1  1, 2, 3, ones  18'h10800        slice 5 survivor  pass
same, no bit planted   1, 2, 3, ones  18'h10000        none              fail
=====================  =============  ===============  ================  ======

The TAP read-out of the stuck-bit run is given below. The clean run's lines
are the same with fail 0x0000. The request bit is 1 while the run goes on,
and the TAP drops it when it loads done and the fail bits. A core reset
after the run leaves the read-out as it was and reopens the input. The
eight polls between 898.1 ns and 2968.1 ns read the same as these two.

.. code-block:: text

   stuck bit 17 at 1 in word 156 of bist_netlist_tb.dut.u_slice_5.u_survivor/u_sram/u_macro
    458.1 ns  tap  IDCODE 32'h15246001
    468.0 ns  axi  STATUS 0x00000001  idle 1  bist_busy 0  input_closed 0  (before BIST)
    568.1 ns  tap  BIST_START updated
    672.5 ns  axi  STATUS 0x00000007  idle 1  bist_busy 1  input_closed 1  (BIST running)
    898.1 ns  tap  BIST_STATUS 18'h20000  request 1  done 0  fail 0x0000  (poll)
   2968.1 ns  tap  BIST_STATUS 18'h20000  request 1  done 0  fail 0x0000  (poll)
   3198.1 ns  tap  BIST_STATUS 18'h10800  request 0  done 1  fail 0x0800  (poll)
   3207.3 ns  axi  STATUS 0x00000005  idle 1  bist_busy 0  input_closed 1  (BIST done)
   3458.1 ns  tap  BIST_STATUS 18'h10800  request 0  done 1  fail 0x0800  (after rst_n)
   3463.3 ns  axi  STATUS 0x00000001  idle 1  bist_busy 0  input_closed 0  (after rst_n)

With no bit planted, the stuck-bit run read no failing macro and the
target failed (make's exit status 2) with the following lines.

.. code-block:: text

   stuck   3202.0 ns  result  request 0  done 1  fail 0x0000  expected fail 0x0800
   stuck   start 1       3 s for 3464.1 ns simulated  FAIL fail bits 0x0000, want 0x0800; no BENCH PASS; fail bits 0x0000, expected 0x0800
   bist_netlist: FAIL stuck from start 1: fail bits 0x0000, want 0x0800; ...
   make: *** [Makefile.bist:24: bist-netlist-fault] Error 1

Three more plants, each from start 1 alone, were each reported as their
own macro and no other: word 0, bit 0 at 0 in the row buffer of slice 0
(0x0001), word 255, bit 63 at 1 in the row buffer of slice 7 (0x4000), and
word 128, bit 31 at 0 in the survivor memory of slice 2 (0x0020).

3. March C- cycle count
=======================

Both SRAMs are 256 words deep, and the sequencer's 8-bit address covers
them, so n = 256. March C- is up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), which is 10n operations, and the sequencer issues one
operation a cycle on the broadcast bus. A monitor bound to every SRAM model
compared each access with the March C- order (address, read or write, and
write data) and counted the cycles. Every one of the 16 macros saw 2,560
operations (1,280 reads and 1,280 writes) in one unbroken window of 2,560
clk cycles, the same window at every macro, with no wrong access.

The whole run from the TAP's request to the sequencer's done is made up as
the following table shows. The count was taken on the netlist's nets
bist_request and bist_done, which the bench observes and never drives.

=========================================  ==========
Part                                       clk cycles
=========================================  ==========
Two-flop synchronizer and start decision   3
Setup (collar fail bits cleared)           8
March C-, 10n                              2,560
Drain to the returned fail bits            16
Request to done, expected                  2,587
Request to done, measured                  2,587
=========================================  ==========

At 888.8 ps, March C- takes 2.28 us and the whole run 2.30 us. Through the
TAP, done was read 2,630 ns after Update-IR of BIST_START, at the eleventh
poll, since one DR scan of BIST_STATUS from Run-Test/Idle takes 23 tck
cycles.

4. Simulation time
==================

The simulator was built with Verilator on four jobs in 334 s. Each run
covers 3,464 ns (3,897 clk cycles) and took 3 to 7 s on one thread, and the
whole target 375 s. The fault target reuses the simulator and took 17 s.

5. Failed attempt
=================

The first build with four starts failed the clean and the stuck-bit run
from the all-ones start alone. The bench's window flag started at 1 and was
cleared at time 0, so every monitor printed an empty report (0 operations)
before its real one, and the check counted 32 monitors for 16 fail bits.
The monitors now report only on a fall of the window after time 0, and all
four starts pass.

6. The start race on the ECO'd top
==================================

Run r28 added a third run, race, and the request phase now follows the
sequencer that the netlist was built from (BIST_SEQUENCER, the patched
copy for the ECO'd top). The race run streams blocks from the committed
test content, then places a new block's first beat on the first, second,
third or fourth clk edge after the request's tck edge, asserts that the
beat was offered on that edge, and follows the test protocol: done, the
result, and every taken block out on cmp_* with the model's code before
rst_n. On release 1.0.1's final netlists (run r26) the cases of the
second and third edge fail from all four starts, since BIST starts with
the block in its slice, and the clean and stuck-bit runs still give
2,587 cycles. On the ECO'd top's final netlist of run r28 every run passes
from all four starts, with 2,591 cycles request to done (3 + 4 of the
request phase), 3,558 to 3,560 where a block was taken on the first to
third edge, and the fourth edge's beat refused. make bist-rtl runs the
same on the RTL. runs/r28_func_eco.rst gives the lines.

7. Not checked
==============

The runs leave the following unchecked.

- Timing. The simulation has no delays, and BIST mode at speed rests on
  sign-off's timing of the bist mode.
- Four-state behaviour. Verilator is two-state, so unknowns are replaced
  by the random and all-ones starts.
- BIST requested with blocks in flight, rst_n or trst_n during a run, and
  a start issued inside rst_n. The datapath is idle at the start here.
  The top-level testbench has runs for them (bist_stuck, reset_tap),
  which were not repeated on this whole netlist.
- Read data at the macros. The monitors check the operations that reach
  the SRAM pins, and only the collars compare read data.
- One stuck bit a run. Two faulty macros, coupling faults and address
  decoder faults were not planted.
- One phase between tck and clk, and the functional mode only (test_mode
  and scan_en at 0, scan_in at 0).
