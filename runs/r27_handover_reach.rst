.. ============================================================================
.. r27_handover_reach.rst  Run r27: the slice's pass hand-over by reachability
.. ============================================================================

================================================================
Run r27: the slice's pass hand-over by exhaustive reachability
================================================================

1. What ran
===========

Run r27 is the reachability lane of .ci/run on a fresh clone of commit
5a153bf with an empty HOME, on this machine (15 cores, 47 GB), beside the
other three lanes of the test command, on 2026-12-25:

.. code-block:: text

   make handover-reach REACH_JOBS=4 REACH_OUT=build/ci/handover-reach

It took 435 s. The check (scripts/handover_reach.py) has Yosys read the
slice's RTL files that designs/rfc_slice.json lists, with the SRAM macros
and the clock gate cell as black boxes, flatten it under the harness
tb/handover_reach.sv and keep the cone of the harness's checks alone. Each
search's model is written as AIGER and searched by scripts/aig_reach.cpp,
which visits every state reachable from reset under every value of the
inputs that the cone reads, each distinct state once, until no new state
appears. The model holds 311 registers and about 2,500 AND gates; the
cone reads two inputs, the request choice and the hold choice of the
harness. The search reports the inputs that nothing reads:

.. code-block:: text

   aig_reach: inputs read: req_choice hold_choice
   aig_reach: inputs that no gate, latch or output reads: bist_addr (8 bits) bist_clear (1 bits) bist_data (1 bits) bist_valid (1 bits) bist_write (1 bits) cfg_cand_enable (2 bits) clk (1 bits) in_data (160 bits) in_last (1 bits) scan_en (1 bits) scan_in (16 bits) test_mode (1 bits)

So neither the pixels, nor the frame flag, nor the candidates, nor the
BIST bus without bist_mode, nor the scan ports can change the timing that
the checks judge. bist_mode is held at 0 (function mode); the specification
(section 3.6) has the top stop traffic before BIST and reset the core
after it.

2. What is checked
==================

In every reachable cycle (the harness's output bad):

* end_busy: no pass reaches cycle 491 (of 0 to 511) while the back end of
  the pass before it is valid (--margin 20: the back end is over by the
  cycle at which the pass after the next is committed);
* writ_busy: no pass completes its survivor words while a back end is
  valid;
* late_start: a back end's traceback starts in the cycle that the back end
  is loaded, and one pass's survivor words wait for it then.

The search also reports, over every reachable cycle in which a pass runs
and the back end of the pass before it is valid, the smallest number of
cycles left to that pass's end: the hand-over margin.

Each search scripts the beat bus: blocks come in groups, each group is sent
once the passes before it are committed, and each block's eight beats
follow its credit. The first group is one block, then groups of four and
the rest fill 12 - A - B slots, then the groups of the pair A, B (1 to 4
blocks each). The sink's requests are free in every cycle in which
out_avail is 1, so the search covers every number of the waiting blocks
read during the first pass's back end, up to the 12 - A - B that the slots
can hold, at every timing. Each pair is searched three times: as scripted
(pAB); with B's group sent at a free cycle, so that its pass starts on
time, with fewer blocks, or late from an idle pass control (pAB_late); and
with every register but the harness's reset counter starting from a
pseudo-random value, as registers without a reset do (pAB_random).

3. Results
==========

Every search visited every reachable state and passed. States visited and
smallest margin, by pair (first pass's blocks, second pass's blocks):

====  ==========  ===========  ===========  ======
Pair  States      States late  States rand  Margin
====  ==========  ===========  ===========  ======
1 1   990,026     18,734,791   990,026      40
1 2   725,484     24,578,949   725,484      40
1 3   732,719     32,961,036   732,719      49
1 4   710,669     44,148,624   710,669      39
2 1   784,484     17,591,568   784,484      36
2 2   718,160     22,031,119   718,160      46
2 3   725,423     30,962,691   725,423      37
2 4   690,530     40,063,998   690,530      34
3 1   804,995     15,615,213   804,995      39
3 2   746,133     21,294,161   746,133      36
3 3   703,262     30,578,465   703,262      34
3 4   378,393     25,252,326   378,393      35
4 1   828,083     14,517,372   828,083      33
4 2   738,272     20,053,825   738,272      32
4 3   413,095     17,277,396   413,095      31
4 4   317,968     19,043,750   317,968      34
====  ==========  ===========  ===========  ======

The margin is the smallest over the three searches of a pair (the late
search of pair 1 4 gave 39, the others of a pair gave the same figure).
It counts every pass of a search, the earlier passes too. The smallest,
31 cycles, is a pass of four followed by one of three with five requests
during the first pass's back end, the same 31 cycles that the directed
search of the review table (H1.5) had found before this check existed. The zero and the
pseudo-random starts gave the same state counts for every pair.

The report of the run, in full, is build/ci/handover-reach/report.txt of
the clone; its lines read, for example:

.. code-block:: text

   p43: PASS: 413095 states, margin 31, passes 1:1 2:4 3:4 4:3
   p43_late: PASS: 17277396 states, margin 31, passes 1:1 2:4 3:4 4:1 4:2 4:3 5:1 5:2
   handover_reach: 48 scripts, 0 failed, 0 without verdict; smallest margin 31 cycles

4. The check failing
====================

Two runs on the same commit show the check failing. With --margin 40 the
pass of four followed by three fails, and the search gives the requests
that lead there:

.. code-block:: text

   python3 scripts/handover_reach.py --only p43 --margin 40
   handover_reach: FAIL p43: aig_reach: bad reached (end_busy), 2062 cycles from the initial state / aig_reach: cycles with an input at 1: 1913:req_choice 1943:req_choice 1988:req_choice 2018:req_choice 2051:req_choice

With the fault back_end_slow (tests/cases/faults, the re-encode advancing
on every other cycle) applied to a clone, the same search fails without
any request, as the slice's configuration lists it (fault
back_end_slow_reach):

.. code-block:: text

   handover_reach: FAIL p43: aig_reach: bad reached (end_busy), 1058 cycles from the initial state / aig_reach: cycles with an input at 1: / aig_reach: FAIL after 1058 states

The sign-off command's faults check of the slice, run alone on the
working checkout at commit 4a46dd6 (``signoff run signoff/rfc_slice.toml
--only faults -j 4``, with the checkout's own build, not a fresh one),
passed all 8 faults in 671 s, the two hand-over faults among them:

.. code-block:: text

   back_end_slow_reach  pass  the command exited with 1 and printed 'handover_reach: FAIL p43'
   back_end_slow        pass  the command exited with 1 and printed 'a pass ended while the back end of the pass before it still ran'

Since commit 4a46dd6 a search also fails (without a verdict) when no back
end ran beside a next pass or when a scripted pass was not committed with
its blocks, so that a script that misses its scenario cannot pass. A copy
whose prefix groups held five blocks showed it once:

.. code-block:: text

   handover_reach: NO VERDICT p11: 784281 states, margin 36, passes 1:1 2:4 3:4 4:2 5:1; scripted passes 2:5 4:1 were not committed

5. What it covers and what it does not
======================================

The search is exhaustive over the request timings and the start of the
second pass, for each pair of pass sizes; the following holds it to every
input sequence of the protocol:

* the beats' data, cfg_cand_enable, the BIST bus and the scan ports reach
  none of the checks (section 1);
* ingest writes take the row buffer only when no other unit asks for it,
  and the slot list passes on only the ready count (to the commit) and the
  count of coded blocks (to out_avail), so the beats' timing counts only
  through the size and the start of each pass, which the pairs and their
  late searches cover;
* a third pass is committed at cycle 491 of the second, and with every back
  end over by then (the margin of 20 that the check asks) nothing of the
  third pass reaches the first pass's back end, so no search needs one.

Once, on a clone of 5a153bf whose pass control had mutant 101's change
written in (back_started toggling where the design holds it; the copy is
not committed), the searches p43, p43_random and p44 passed as well, with
453,284 states for p43.

What it does not cover: the netlist (it reads the RTL as Yosys reads it);
BIST mode with a pass running (the protocol resets the core after BIST);
the pass before the pair starting late, which is argued the same as on
time, since its back end is over before the pair's first pass ends. The
registers without a reset start from zeros and from one pseudo-random
value each, not from every value.
