.. ============================================================================
.. r07_yosys_read_mismatch.rst  RTL as Yosys reads it failed the bench
.. ============================================================================

===============================================
Run r07: RTL as Yosys reads it failed the bench
===============================================

The first mutant run at both levels stopped before drawing a mutant,
because the bench failed with no mutant on the RTL as Yosys reads it
(commit 62fea55):

.. code-block:: text

   ERROR mutants  0 of 1 items passed, 160 s
     error run: with no mutant on, run test=workload of manacor_rfc_tb does
     not pass on the RTL as Yosys reads it: BENCH FAIL ... block 0
     (vector 89, codes_all): code differs from bit 23

Each module in turn was
replaced by its Yosys-read form (read_slang, proc, opt_clean,
write_verilog) under the RTL bench. The packer and the survivor unit
failed, and every other module passed. Both hold a variable part-select
write that follows a whole-word assignment in one always_comb:

.. code-block:: systemverilog

   merged = second_lane == '0 ? '0 : collected;
   merged[second_lane*LANE_BITS +: LANE_BITS] = LANE_BITS'(second_bits);

Both now build the word with a mask and a shift (commit 72247ce).
The workload run then passed on the Yosys-read slice and top, and all twelve
RTL runs still pass. Variable part-select writes in always_ff blocks (the
ingest staging buffer) read correctly and were left as they are.

A later reduction of the failing construct points at the simulator rather
than at Yosys. The Yosys output is correct by the language standard and
Icarus Verilog simulates it correctly, while Verilator 5.046 drops a
negative offset in a part-select wider than its vector (such as
``a[$signed(-8) +: 64]`` on a 4-bit ``a``), which is the form the Yosys
output takes. Whether the synthesized netlist is affected is therefore not
settled; gate-level simulation of both netlists has not been run yet. The
masked form avoids the construct in every tool.
