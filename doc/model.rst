.. ============================================================================
.. model.rst  Reference model, test content and step table
.. ============================================================================

============================================
Manacor-RFC reference model and test content
============================================

1. Reference model
==================

The reference model in ``model/rfc_model.py`` is a plain Python version of the
block code given in the specification, section 2 (Block code). It is written
for clarity, not speed. NUM_CANDIDATES and
the step table are read from ``rtl/rfc_pkg.sv``, and every function that
depends on them also takes them as arguments. Only the first NUM_CANDIDATES
entries of the table are used, in the same way as the package's four-entry
table.

The public functions are listed in the following table.

======================  ========================================================
Function                Result
======================  ========================================================
``encode``              the winner, the chosen path, levels, reconstruction,
                        cost and 512-bit code, with the trellis of every
                        candidate, for a step table and candidate-enable mask
``decode``              the 128 reconstructed samples of a code
``run_trellis``         the two-state trellis of one shift
``reencode``            levels, reconstruction and cost along a given path
``branch``              level, reconstruction and squared error of one choice
``pack_code``           the code of a candidate index, sample 0 and levels
``unpack_code``         the fields of a code
``pixel_beats``         the eight 160-bit input beats of a block
``slot_words``          the twenty 64-bit row-buffer words of a block
``code_words``          the eight 64-bit code words of a code
``output_beats``        the four 128-bit output beats of a code
``survivor_word``       the 32-bit survivor word of one sample index for up to
                        four lanes
======================  ========================================================

The trellis of each candidate is returned whole, so a unit test of the RTL can
compare intermediate results. Its fields are given in the following table,
indexed by sample i (0 to 127) and state s.

==========================  ====================================================
Field                       Content
==========================  ====================================================
``state_cost[i][s]``        cost of state s after sample i
``state_reconstruction``    reconstruction of state s after sample i
``survivor[i][s]``          survivor bit of state s at sample i (entry 0 is 0)
``final_state``             the final state, 0 on a tie
``cost``                    the candidate cost
``path[i]``                 the traced-back choice of sample i (entry 0 is 0)
==========================  ====================================================

The two trellis states hold the choice at a sample, not its reconstruction.
Where no level or range clamp binds, the reconstruction of a state does not
depend on the path, and the trellis finds the least-cost path exactly, which
is the nearer level of every sample with ties to the floor. Where a clamp
binds, two paths that end in the same state can differ in reconstruction, and
the survivor can miss a cheaper path. In the model's comparison with
exhaustive search over 300 nine-sample cases with binding clamps, 20 cases
had a cheaper path, with a median excess of 1.6% in cost. This follows from
the algorithm as specified, and the model keeps it.

With step 1 (shift 0) the two states of the trellis can stand in two
configurations only. Either both hold the same reconstruction and cost, or
state 1 holds one code more at a cost one higher. The reason is that from any
predecessor the floor is exact while its level is inside the field, and
otherwise the floor and the ceiling clamp to the same level. So the ceiling
differs from the floor only where the floor is exact, and then by one code.
Each case of the next sample, worked from either configuration, leads back to
one of the two. State 1 takes state 1's path only where state 1 stands one
code above state 0 and an upward step leaves state 0's clamped level two
codes or more short of the sample. Both states then take state 1's path and
come out equal. Two consequences follow. State 0 never costs more than state
1, so the final state of candidate 0 is always 0 and its cost is that of
state 0. And where state 1 has just taken state 1's path, a higher cost of
state 1 would change neither the next decisions nor the final state, because
the two states tie there and a tie goes to state 0 anyway.

2. Test content
===============

The project's own test content holds 280 blocks in eleven classes, made by
``model/gen_cases.py`` from a SplitMix64 generator with a fixed seed for each
class. The generator is part of the script, so the content does not depend on
the Python or NumPy version. The classes stand in the order of the following
table.

=====  =====  =============  ========================================================
First  Count  Class          Content
=====  =====  =============  ========================================================
0      16     flat           constant blocks, including 0, 1023, 511 and 512
16     16     ramp_slow      ramps of 0.05 to 2 per sample, rising and falling
32     16     ramp_steep     ramps of 6 to 72 per sample that run into the rails
48     16     noise_small    a constant with noise of 1 to 6 codes
64     16     noise_large    uniform noise over the whole range, or 48 to 400 codes
80     24     edges          one to six steps between random levels, half with
                             noise of one code
104    16     steps_full     square waves between 0 and 1023 with periods of 2 to
                             128 samples, then single steps at samples 1, 2, 37,
                             118, 119, 120, 121 and 127, both polarities
120    16     saturation     content held at or driven into 0 and 1023
136    120    natural        two to four low-frequency cosines with noise of one
                             to three codes, from smooth to textured
256    16     rail_landings  full-scale steps from a rail that make large squared
                             errors decide near ties in the survivor compare, both
                             polarities
272    8      winner_ties    the two candidate costs equal or one apart either
                             way, at costs of 9,523 to 53,441
=====  =====  =============  ========================================================

The classes rail_landings and winner_ties are directed at the RTL and are left out of the step
table sweep of section 4, which uses the first 256 blocks.

One more directed class, high_costs, stands in files of its own, so that the
workload run and its power activity stay as they were. Its 12 blocks are
square and pulse waves of swings from 520 to 1023, periods of 2 to 8 samples
and both polarities. Step 1 saturates on the swings, which step 64 follows,
so candidate 1 wins each block. The top bit of candidate 0's cost is bit 24
in four blocks, bit 25 in four and bit 26 in four, and that cost lies less
than the bit's weight above candidate 1's cost, so a winner compare that lost
the bit would pick candidate 0. One block of each group lies within 2^17 of
its bit. The main content has no cost with bit 26 set, and none with bit 25
set within 2^25 of the other candidate's cost. The costs of the model are
given in the following table.

==  =====  ======  ====  =====  =======  ===========  ===========  ==========
#   Swing  Period  High  Phase  Hangs    Candidate 0  Candidate 1  Above 2^k
                                from
                                1023
==  =====  ======  ====  =====  =======  ===========  ===========  ==========
0   520    2       1     1      no       16,788,600   506,880      11,384
1   624    4       1     0      no       16,781,168   774,144      3,952
2   1008   6       1     5      no       22,018,054   6,204,928    5,240,838
3   1023   6       1     5      yes      22,681,243   6,485,014    5,904,027
4   792    8       3     2      no       33,592,536   3,593,216    38,104
5   816    5       2     4      yes      33,655,221   5,661,696    100,789
6   1023   6       2     5      no       44,039,803   10,974,379   10,485,371
7   1023   3       1     2      yes      44,324,125   12,381,739   10,769,693
8   1023   6       2     0      yes      67,191,881   12,182,060   83,017
9   1008   5       2     1      yes      67,394,901   12,451,072   286,037
10  1023   8       3     2      yes      68,501,832   9,838,642    1,392,968
11  1023   5       2     1      yes      69,566,796   12,965,197   2,457,932
==  =====  ======  ====  =====  =======  ===========  ===========  ==========

Sample i of a block is the swing when (i + phase) mod period is below the
number of high samples, and 0 otherwise, and a hanging wave is 1023 less
that. The frames run of the testbench sends each block to every slice and
checks every code.

3. Vector files
===============

The vector files stand in ``tests/cases/`` and are written by
``model/gen_cases.py``. Each begins with one comment line that names the file
and its generator, which both Icarus Verilog and Verilator accept in
``$readmemh``. Line n + 2 of a hex file belongs to block n. The files are
described in the following table.

=========================  ===========================================================
File                       Content of each line after the comment
=========================  ===========================================================
``blocks.hex``             one block, 320 hex digits (1,280 bits), sample j at bits
                           10j + 9 to 10j, so the last digit holds bits 3 to 0 of
                           sample 0
``codes_all.hex``          the expected 512-bit code with all candidates enabled, 128
                           hex digits, bit 0 in the last digit
``codes_c0.hex``           the expected code with only candidate 0 enabled, in the
                           same format
``manifest.txt``           the block count, NUM_CANDIDATES, the step table, and one
                           line per class with its first block, count and name, then
                           one line per separate class with its count, name and files
``blocks_high_costs.hex``  the blocks of class high_costs, in the format of
                           ``blocks.hex``
``codes_high_costs.hex``   the expected codes of class high_costs with all
                           candidates enabled, in the format of ``codes_all.hex``
=========================  ===========================================================

The committed vectors are made with the package's NUM_CANDIDATES (2) and step
table (0, 6) by the following command, which takes about 1 s.

.. code-block:: text

   python3 model/gen_cases.py

The command ``python3 model/gen_cases.py --check`` regenerates the vectors
in memory with the package's NUM_CANDIDATES and table, compares them line by
line with ``tests/cases/``, and exits with 1 on a missing file or a
difference. It was seen to fail on a copy with one hex digit changed.

4. Step table
=============

The error of a table is measured on the 256 test blocks. For each block the
candidate cost is the squared error of its reconstruction, so the error of a
table on a block is the least cost among its shifts. Two measures are given.
MSE is the mean squared error per sample over all blocks, with sample 0
included, and its PSNR is given for a peak of 1023. Block dB is the mean over
blocks of each block's PSNR, with 1/12 added to each block's MSE so that a
lossless block scores as a block with rounding error. Every table of distinct
shifts from 0 to 9 was evaluated for NUM_CANDIDATES of 4, 3 and 2, by the
following command, which takes about 2 s.

.. code-block:: text

   python3 model/gen_cases.py --sweep

The table was chosen by block dB. MSE over all blocks is set almost entirely
by the full-scale step and large-noise classes, whose errors are three to five
orders of magnitude above those of the smooth classes, and the tables that
minimize it drop shift 0 and raise the natural class's error by a factor of
four to two hundred. Block dB weighs every block alike, so it follows the
quality of typical content. The overall results are given in the following
table. Rows marked chosen have the best block dB of their size, rows marked
least MSE the least MSE, rows marked least natural the least error on the
natural class, and the other rows were chosen for comparison around the
starting table 0, 2, 4, 6.

==  ========  =============  =========  =======  ========
NC  Table     Selection      MSE        PSNR dB  Block dB
==  ========  =============  =========  =======  ========
4   0,2,4,6   listed         2258.656   26.66    59.51
4   0,1,3,5   listed         5629.591   22.69    58.77
4   1,2,4,6   listed         2258.850   26.66    55.68
4   0,2,3,5   listed         5629.536   22.69    58.75
4   0,1,2,3   least natural  12528.640  19.22    57.01
4   2,6,7,9   least MSE      77.499     41.30    55.99
4   0,2,6,9   chosen         232.958    36.52    62.20
3   0,2,4     listed         9000.081   20.66    57.62
3   0,3,6     listed         2262.284   26.65    58.96
3   2,4,6     listed         2259.423   26.66    53.15
3   0,1,2     least natural  18539.619  17.52    55.29
3   2,6,8     least MSE      144.320    38.60    55.13
3   0,3,9     chosen         1320.778   28.99    60.31
2   0,4       listed         9001.764   20.65    56.38
2   0,6       listed         2286.715   26.61    56.55
2   2,6       listed         2264.816   26.65    52.67
2   0,2       least natural  18543.063  17.52    55.02
2   5,8       least MSE      295.337    35.49    44.61
2   0,6       chosen         2286.715   26.61    56.55
==  ========  =============  =========  =======  ========

The error of each class is given in the following table, as mean squared error
per sample.

==  =======  =====  =========  ==========  ===========  ===========  =========  ==========  ==========  =======
NC  Table    flat   ramp_slow  ramp_steep  noise_small  noise_large  edges      steps_full  saturation  natural
==  =======  =====  =========  ==========  ===========  ===========  =========  ==========  ==========  =======
4   0,2,4,6  0.000  0.000      1.317       0.028        3180.436     291.894    32497.457   18.068      0.446
4   0,1,3,5  0.000  0.000      0.985       0.028        10743.176    1153.165   77587.846   8.045       0.483
4   1,2,4,6  0.000  0.495      1.274       0.485        3180.436     291.894    32497.457   18.248      0.716
4   0,2,3,5  0.000  0.000      0.801       0.028        10743.176    1153.165   77587.846   8.063       0.389
4   0,1,2,3  0.000  0.000      2.409       0.028        24421.796    8539.783   153558.292  9663.868    0.290
4   2,6,7,9  0.000  1.475      15.062      1.391        807.329      251.821    0.000       24.971      1.603
4   0,2,6,9  0.000  0.000      15.062      0.028        3233.447     300.821    0.000       24.214      0.446
3   0,2,4    0.000  0.000      1.317       0.028        18241.046    3526.919   120187.929  277.254     0.446
3   0,3,6    0.000  0.000      2.790       0.028        3222.068     294.769    32497.457   24.542      1.001
3   2,4,6    0.000  1.475      1.317       1.391        3180.436     291.894    32497.457   18.825      1.603
3   0,1,2    0.000  0.000      1920.322    0.028        28322.082    18122.773  200014.245  39190.462   0.347
3   2,6,8    0.000  1.475      15.062      1.391        1519.702     277.988    317.505     24.971      1.603
3   0,3,9    0.000  0.000      2.838       0.028        11063.781    5639.684   0.000       1598.764    1.001
2   0,4      0.000  0.000      3.204       0.028        18241.046    3526.929   120187.929  278.965     3.554
2   0,6      0.000  0.000      47.888      0.028        3239.967     314.070    32497.457   52.646      37.112
2   2,6      0.000  1.475      15.062      1.391        3233.447     300.821    32497.457   24.971      1.603
2   0,2      0.000  0.000      1920.365    0.028        28322.082    18158.937  200014.245  39190.535   0.446
2   5,8      0.000  85.877     12.201      7.844        2311.108     885.418    317.505     34.970      83.702
2   0,6      0.000  0.000      47.888      0.028        3239.967     314.070    32497.457   52.646      37.112
==  =======  =====  =========  ==========  ===========  ===========  =========  ==========  ==========  =======

The chosen tables are 0, 2, 6, 9 for four candidates, 0, 3, 9 for three and
0, 6 for two. NUM_CANDIDATES was set to 2 at the first synthesis (run record
r01), so the package holds 0, 6.

5. Verification of the model
============================

``model/test_model.py`` runs under pytest in about 11 s. It checks the
following:

- hand-computed branches, including the clamps at 0 and 1023 and both field
  limits
- the code layout, which tiles exactly 512 bits, and the header fields
- decoding against the encoder's reconstruction on all test blocks and on
  random blocks, for tables of four, three and two candidates
- every survivor bit against the compare rule, and the tie rules of the final
  state and the winner
- the trellis against exhaustive search and against a second implementation
  that keeps whole survivor paths, on short blocks
- the candidate-enable mask, with bit 0 ignored
- the bit order of the input beats, row-buffer words, code words and survivor
  words
- the committed vectors against a fresh generation, and the table in their
  manifest against the package
- the cost offsets of the winner_ties class, and that a step-1 candidate never
  costs more in state 1 than in state 0
- that candidate 0's cost in each high_costs block less its top bit no longer
  exceeds candidate 1's
- the two configurations of a step-1 trellis of section 1, on all test
  blocks and on random blocks, and for every sample value from either
  configuration with predictions near both rails and mid-scale, in both
  fields
