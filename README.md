<!-- ======================================================================= -->
<!-- README.md  Manacor-RFC implementation repository                        -->
<!-- ======================================================================= -->

# Manacor-RFC

Manacor-RFC is a trellis-quantized fixed-ratio reference frame compressor for
ASAP7 at 1.125 GHz. It stores every block of 128 reconstructed 10-bit pixels
in exactly 512 bits, so motion search can fetch any block with one 64-byte
burst. Eight identical slices (`rfc_slice`, hardened once and placed eight
times) each run a four-lane, two-state Viterbi trellis over the candidate
quantizer steps. The top (`manacor_rfc`) holds the input distributor, the
output merger, the AXI4-Lite registers, a TAP with an IEEE 1149.1
controller, and the memory BIST sequencer.

![Routed top at releases 1.0 and 1.0.1: eight slices, the distributor in the west strip, the merger in the east strip](runs/pictures/manacor_rfc_routed.png)

The picture shows the routed top of releases 1.0 and 1.0.1 (runs r24 and
r26, whose top is run r23's layout rebuilt file for file), with the eight
slices in two rows facing the centre channel, the distributor in the west
strip, the merger in the east strip and the keep-out on the south edge.
Every later change keeps it: the functional ECO of release 1.1 adds ten
cells beside the BIST sequencer, north of slice 5
(runs/pictures/manacor_rfc_func_eco.png), the grid change of release 1.2
draws only the M8 and M9 straps again, and the control interface ECO adds
25 cells beside the TAP and the register slave in the north strip
(runs/pictures/manacor_rfc_ctrl_eco.png: the north strip from x = 195 to
325 um, the ECO's cells in magenta, the TAP in green and the register
slave in violet). The routed slice is in runs/pictures/rfc_slice_routed.png.

## Targets and results

The last release is 1.2, commit 866d6ab: release 1.1 (release 1.0.1's
layouts with the functional ECO of the BIST start wait, review row H8)
with the M8 and M9 bump straps of the routed top widened from 1.6 to
2.0 um by a metal-only change (make top-grid-eco, review row H11), since
three quarters of the top's static drop built up on them
(runs/r30_grid_eco.rst). The ECOs leave rtl/ and tb/ as they were frozen,
apply their RTL and bench patches (eco/) to a copy, and edit the routed top
in place.

One `make signoff` from a fresh clone of 866d6ab beside the locked
specification, with build/ empty (run r32, runs/r32_release.rst), rebuilt
release 1.1's slice and routed top file for file (SHA-256, the same files
as run r29), ran the grid change on that top (the same database as run
r30, made in a working build), and gave SIGNOFF PASS at rfc_slice and at
manacor_rfc_grid (signoff/manacor_rfc_grid.toml, the locked limits of the
top) with the release bars (`--release`) and the lock check comparing the
locked limits (LOCK PASS), with frozen and equiv passing at the changed
top and at the functional ECO's own database, and signoff/pending empty.
It then built the hand-off views from the changed top and ran every own
check, which all passed; make exited with status 0, and the clone's
tree was clean after it.

After release 1.2 the tree holds the control interface change (review
rows H12 and H13), which is signed off in a working build but not yet a
release: Test-Logic-Reset reached by TMS drops a BIST request and the
TAP's held result from the rising tck edge that enters it, the register
decode ignores address bits 1:0, and axi_bvalid and axi_rvalid fall with
aresetn (eco/ctrl/ctrl_faults.patch); and sign-off times scan_en in
shift mode at both levels (constraints/). make top-ctrl-eco carries the
RTL change into release 1.2's routed top (eco/ctrl/ctrl_faults.tcl, 25
cells, no register added), and make signoff now ends on that top
(signoff/manacor_rfc_ctrl.toml, the locked limits of the top). Run r33
(runs/r33_ctrl_eco.rst) signed the slice off under its new constraints
(SIGNOFF PASS, 29 passed). Run r35 (runs/r35_tap_reset_entry.rst), in
the same build, made the ECO on run r32's databases with 0 routing
violations and again to the same files (SHA-256), gave SIGNOFF PASS at
the ECO'd top (manacor_rfc_ctrl: 31 passed, with frozen against release
1.2's database, equiv against the resynthesized patched RTL and faults
13 of 13; without the release bars, since it is no release run), passed
every own check on it and built its hand-off. The earlier layout of the
change in runs r33 and r34 (23 cells) comes from eco/ctrl/ctrl_faults.tcl
at commit 51187fc. No release run has rebuilt the change yet.

One plain `make signoff`, with no RUN and no release bars, from a fresh
clone of f90323e beside the locked specification with build/ empty (run
r36, runs/r36_plain_signoff.rst), rebuilt every database of the change
file for file (SHA-256: the same files as runs r32 and r35), gave
SIGNOFF PASS at rfc_slice (30 passed) and at manacor_rfc_ctrl (32
passed, LOCK PASS, frozen, equiv and faults 13 of 13) with run r35's
figures, built the hand-off under the commit's short id as its run name
and passed every own check; make exited with status 0 after 379
minutes. Without RUN, make signoff names the run by the checkout's
commit, and it stops before any flow step where neither names one.

The following table gives each target of the requirements against its
figure in the final design, with the check and the run that measured it:
runs r33 (the slice's sign-off) and r35 (the top's sign-off at commit
d3c2501, the own checks at 743fb39, the hand-off at 3152ff3) for the control
interface change, and release 1.2's run r32 where the change leaves the
figure as r32 measured it and no later run measured it again.

| Target                        | Limit                        | Measured                                                                         | Source                         | Run, commit                         |
|-------------------------------|------------------------------|----------------------------------------------------------------------------------|--------------------------------|-------------------------------------|
| Core clock at SS              | 888.8 ps, slack >= 0         | slice +23.9 ps every mode; top +3.8 ps every mode                                | signoff                        | r33 58a9858; r35 d3c2501            |
| Hold at FF                    | >= 0                         | slice +9.1 ps, top +9.8 ps, every mode                                           | signoff                        | r33 58a9858; r35 d3c2501            |
| Throughput                    | <= 16 cycles a block         | 16.0 cycles a block (bench workload)                                             | bench                          | r35 d3c2501                         |
| Latency, idle design          | fixed                        | 958 clk cycles, checked on every slice                                           | bench test=frames              | r35 d3c2501                         |
| Cells, slice                  | about 25,000                 | 27,327 synthesized, 29,554 placed with tree and repair                           | signoff size                   | r33 58a9858                         |
| Cells, top                    | about 12,000                 | 11,543 synthesized (patched RTL), 17,476 placed, slices aside                    | signoff size                   | r35 d3c2501 (1.0.1: 11,507, 17,441) |
| NUM_CANDIDATES                | 2 to 4, nearest size         | 2                                                                                | r01                            | r01 4492d14                         |
| SLVT share                    | <= 25% of cells              | slice 20.8%, top 18.6%                                                           | slvt-share                     | r35 743fb39                         |
| Slice utilization             | 54%                          | 55.1% final; 51.6% placed (make test's placed slice)                             | floorplan check                | r35 743fb39; CI 5a153bf             |
| Channels between slices       | <= 12 um                     | widest 11.98 um between slices, centre channel 11.88 um                          | floorplan check                | r35 743fb39                         |
| Outline                       | 2:1, freeze outline          | 525.96 x 262.98 um (138,317 um2), slice 10,422 um2                               | floorplan check, signoff goals | r35 743fb39                         |
| Scan chains                   | <= 400 flops, within 5%      | slice 16 x 354-355, top 128 x 372-376                                            | scan-sim                       | r35 743fb39                         |
| Static IR drop (sign-off)     | slice 0.3%, top 2.1%         | slice 0.21%, top 1.63% on the worse rail (11.4 mV); 1.94% (13.6 mV) before the grid change | signoff ir            | r33 58a9858; r35 d3c2501; r29 15833c8 |
| Static IR at 1.25 x workload  | <= 3% a rail, levels added; own bar 2.70% | top+slice 2.54% VDD, 2.47% VSS (BIST), stricter reading 2.82% and 2.78%; 2.94% and 2.92% before the grid change | ir-drop | r35 743fb39; r29 15833c8 |
| Port register skew            | 44.4 ps (5% of period)       | within the limit at both levels, every corner (top 26.6 ps, slice 23.3 ps)      | signoff clocks                 | r33 58a9858; r35 d3c2501            |
| Clock slew at TT              | 60 ps                        | within the limit on every register clock pin at both levels (top 40.3 ps, slice 41.1 ps) | signoff clocks          | r33 58a9858; r35 d3c2501            |
| Cross-level clock skew        | 44.4 ps                      | slices within 10.0 ps of the top at SS and FF, SRAMs within 29.8 ps              | clock-skew                     | r35 743fb39                         |
| Flat timing across the levels | slack >= 0                   | setup +2.8 ps at SS, hold +3.7 ps at FF, every mode (scan_en timed in shift)      | flat-timing                    | r35 743fb39                         |
| Slice views against the slice | within 3 ps                  | every clock-to-output arc within 0.0 ps at SS, FF and TT                         | view-arcs                      | r35 743fb39                         |
| Top views against the top     | within 3 ps                  | every clock-to-output, combinational arc and input constraint within 0.0 ps at SS, FF and TT | view-arcs          | r35 743fb39                         |
| scan_in setup exception       | proved where it applies      | func, capture, bist: 128 ports reach 128 SI pins, SE held at 0; fails in shift   | scan-in-exception              | r35 743fb39                         |
| Centre channel congestion     | no overflow                  | 0 overflow in the channel's global route                                         | congestion-map                 | r35 743fb39                         |
| Reset, four-state             | no unknown control out       | pass at both levels (the top on the patched RTL)                                 | reset-sim                      | r35 743fb39                         |
| Memory BIST, whole netlist    | all 16 pass, stuck bit found | pass 16 of 16, stuck bit on its macro alone, 2,591 cycles; start race: blocks on edges 1 to 3 out before rst_n | bist-netlist | r35 743fb39                         |
| DRC and LVS                   | clean                        | clean at both levels                                                             | signoff drc, lvs               | r33 58a9858; r35 d3c2501            |
| Coverage                      | 90% lines and branches       | 100% and 100% at both levels (the top on the patched RTL)                       | signoff coverage               | r33 58a9858; r35 d3c2501            |
| Pass hand-over (slice)        | back end over before the next pass ends | every reachable state, every request timing, each pair of pass sizes: smallest margin 31 cycles | handover-reach | r27 5a153bf |
| Mutants                       | 85% and 70%                  | slice 90% and 90% (87% at a release, without its extra bench), top 97% and 95%   | signoff mutants                | r33 58a9858; r35 d3c2501; CI 5a153bf |
| Sign-off                      | SIGNOFF PASS both levels     | SIGNOFF PASS at rfc_slice (r33) and manacor_rfc_ctrl (r35), frozen and equiv passing at the ECO'd top, LOCK PASS; release 1.2 (r32) passed with the release bars, and the grid change's and functional ECO's own frozen and equiv on the same databases | signoff | r33 58a9858; r35 d3c2501; r32 866d6ab |

Figures marked r35 come from run r35 (runs/r35_tap_reset_entry.rst): the
sign-off command's report of manacor_rfc_ctrl, run at commit d3c2501, and
the own checks named, run at 743fb39; the latency of 958 cycles is from
the top's bench in that run (test=frames: 8 lone blocks, first output
beat 958 cycles after the eighth input beat). Figures marked r33 come
from the slice's sign-off report in run r33 (runs/r33_ctrl_eco.rst), the
same layout as release 1.2's. Figures marked r32 come from the release
run of 1.2 (runs/r32_release.rst) at commit 866d6ab, and those marked r29
from release 1.1's run r29 (the top before the grid change;
doc/release.rst, section 1.3). Figures marked CI come from .ci/run on a fresh clone of the
commit named; run r27 is the reachability lane of such a run
(runs/r27_handover_reach.rst). NUM_CANDIDATES was chosen at the first
synthesis (r01). The run records are listed in runs/runs.rst.

## Releases

Release 1.2 is commit 866d6ab, the last release: release 1.1's layouts
with the grid change of the top. doc/release.rst (section 1) lists what
changed, the change's figures, what stands open and how to rebuild it;
runs/r32_release.rst records the run that built and signed it off, in a
fresh clone placed beside the locked specification:

    git checkout 866d6ab
    ln -s /var/cache/manacor-build build     # an empty folder outside the clone
    make signoff RUN=r32 SIGNOFF_FLAGS=--release; echo "make exit status: $?"

The run took 4 hours 58 minutes on 15 cores (slice 8 threads, start layout 7,
functional ECO 8, grid change 4, sign-off 8), with the slice's sign-off
beside the top's layout and the hand-off beside the own checks, while
other work shared the machine.

Release 1.1 is commit 15833c8, release 1.0.1's layouts with the
functional ECO of the BIST start wait (doc/release.rst, section 2; run
r29, runs/r29_release.rst), rebuilt with the same command at that commit
and RUN=r29 in 3 hours 38 minutes.

Release 1.0.1 is commit 1ab8369, on release 1.0's layouts.
doc/release.rst (section 3) lists what changed, what stands open and how
to rebuild it; runs/r26_release.rst records the run that built and signed it off, in
a fresh clone placed beside the locked specification:

    git checkout 1ab8369
    ln -s /var/cache/manacor-build build     # an empty folder outside the clone
    make signoff RUN=r26 SIGNOFF_FLAGS=--release

The run took 3 hours 35 minutes on 15 cores (slice 8 threads, top 7,
sign-off 8), with the slice's sign-off beside the top's layout and the
hand-off beside the own checks.

Release 1.0 is commit 0c20676 (doc/release.rst, section 4), built and
signed off by run r24 (runs/r24_release.rst) with the same command at
that commit and RUN=r24, in 5 hours 6 minutes.

## Status

Closed:

- specification, interface specification, integration notes with the
  test protocol and the pin order, and the review table with the cases C1
  to C7 of the clock structure, F3 to F14 of the routed runs' review and
  H1 to H9 of the reading of release 1.0, and the slice's port protocol
  (specification, section 3.6)
- reference model, test content (280 blocks and the 12 high_costs blocks)
  and the step table (0, 6 at two candidates)
- full-size RTL of both levels; RTL freeze stood at commit a11cd13, the
  last commit that changed rtl/, and was broken once for the BIST start
  wait (review table, H8): the frozen RTL is now rtl/ with eco/*.patch
  applied, frozen at commit 94ec6b6, which added the patch; rtl/ and the
  slice are unchanged
- functional ECO of the top (make top-func-eco, run r28): the BIST start
  waits until the request has been seen on clk for four cycles, so a
  block taken as the request arrives leaves before BIST starts; ten cells
  in free sites beside the sequencer on release 1.0.1's routed top, no
  start cell moved, resized or removed, the four new flops on the
  sequencer's leaf clock and scan chain, 17 nets routed again, repeatable
  at its pinned 8 threads (a second run gave the same database);
  SIGNOFF PASS of the ECO'd top with frozen (placement, pins, pin order,
  outline, clock tree but for the four new sinks) and equiv against the
  resynthesized RTL, every own check passing on it, and its hand-off;
  made in a working build (r28) and rebuilt file for file by the release
  run (r29); the race runs of the bench and of make
  bist-netlist fail on release 1.0.1 (faults bist_start_unwaited and
  bist_start_unwaited_race)
- testbench with a latency check of 958 cycles on every slice, moving AXI
  payloads with the valids low, pixels offered through BIST, and pass
  hand-overs under back-pressure at each phase, and a second bench on the
  slice's own ports that checks the pass hand-over from inside the pass
  control in every run; coverage 100% at both levels
- both levels signed off: release 1.2 (run r32, SIGNOFF PASS at
  rfc_slice and manacor_rfc_grid with the release bars and LOCK PASS from
  a fresh clone, frozen and equiv passing at the changed top and at the
  functional ECO, make's exit status 0, the tree clean after it),
  whose slice, start database and functional ECO are release 1.1's (run
  r29) files, and its start database release 1.0's (run r24); and the
  control interface change in a working build: the slice under its new
  constraints (run r33, SIGNOFF PASS, 29 passed) and the ECO'd top (run
  r35, SIGNOFF PASS at manacor_rfc_ctrl, 31 passed, LOCK PASS), both
  rebuilt file for file by one plain make signoff from a fresh clone of
  f90323e without the release bars (run r36, make's exit status 0)
- top clock structure: trunk to the hub, a symmetric spine to the eight
  slice pins, one delayed root per group of top registers with one more
  delay cell after the balance, and long leaves split at the tree stage
- scan_in setup dropped in the modes where scan_en is 0, with a proof on
  the final netlists (make scan-in-exception), which fails in shift mode
- post-route ECO stage in two rounds (make top-eco) on sign-off's
  parasitics and the sign-off helper's mean clock arrival
- timing views of both levels written at the level's conditions, a hold
  and a setup session a corner, anchored at the level's own arrivals with
  the pin wire, the fast view on the early ones, and the top's two
  combinational arcs (aresetn to the AXI valids) at its late delay, held
  to the routed level by make view-arcs at SS, FF and TT (faults
  top_view_one_session and top_view_through_unanchored)
- hand-off views (make handoff) with a manifest, and the pin table of
  doc/pins.rst, from the ECO'd top of run r35 and the slice of run r33
  (runs/r35_handoff_manifest.tsv: 13 views unchanged against release
  1.2's, the top's LEF among them; the top's chain through the BIST
  sequencer is four flops longer than release 1.0.1's, 376)
- a stage is redone only when its inputs change: the slice's views read
  the routed database without a flow step, and final GDS files carry fixed
  header dates; make signoff leaves the tree clean
- the slice's pass hand-over proved by exhaustive reachability (make
  handover-reach, run r27, in CI): every state that the slice's RTL
  reaches under every request timing, for each pair of pass sizes, on time
  and late, keeps each back end over by cycle 491 of the next pass
  (smallest margin 31 cycles), which shows the pass control's survivors 98
  and 101 unobservable (review table, H1.5); the fault back_end_slow_reach
  makes it fail
- static IR margin (release 1.2, runs r30 and r32, review row H11): the
  drop broken down by layer (make ir-breakdown), the M8 and M9 bump
  straps widened by a metal-only change of the routed top (make
  top-grid-eco), frozen against release 1.1's database (netlist,
  placement, clock tree, pins, outline, M1 to M7 with their cuts, the new
  cuts' M7 enclosures on VDD and VSS excepted), and the bump list
  generated from the new grid and checked (make top-grid-sources-check);
  make ir-drop at most 2.70% as stated and below 3% under the stricter
  reading on each rail
- the control interface's RTL faults (review rows H12.1 to H12.5): each
  mend has a bench run that fails without it (faults
  tap_reset_request_kept, tap_reset_entry_late, axi_address_bits_decoded,
  axi_valid_reset_late), among them Test-Logic-Reset entered on the fifth
  TMS cycle from each of the six states five steps away with tck stopped
  after it (test=reset_core +tap_reset_entry), and the whole bench,
  mutants (96.7% and 95.0%) and coverage (100%) pass on the patched RTL;
  carried into release 1.2's routed top by a functional ECO (make
  top-ctrl-eco, review row H13): 25 cells, no start cell moved, resized
  or removed, 0 routing violations, the same files from a second run at
  its pinned 8 threads (run r35)
- scan_en timed at sign-off in shift mode at both levels, into every scan
  flop's SE pin and every clock gate's test enable, against its port
  budget at the 10 ns shift clock (slice: 5,700 endpoints, setup +4.95 ns,
  hold +24.4 ps at FF), carried by the shift mode's hand-off SDC; both
  levels signed off under it (runs r33 and r35; the top times 2,349 more
  endpoints than release 1.2, 29,165)
- the resynthesized netlists name the patched sources as
  build/eco/source and build/eco/ctrl_source wherever build/ lies, and
  make bist-rtl simulates the final design's own file list
- own checks that give their verdicts: flat timing, both levels' views
  against the levels (make view-arcs), cross-level skew, IR on both rails
  at 1.25 times the worse of the functional and BIST workloads, scan
  shift, four-state reset, memory BIST through the TAP on the whole final
  netlist, SLVT, floorplan and congestion

Open, and why (signoff/pending is empty: release 1.2 and the control
interface change meet every target, and the following weaknesses stand):

- the control interface change is no release: no release run from a
  fresh clone has rebuilt the ECO and signed it off with the release
  bars (runs r33 and r35 are working builds on release 1.2's databases,
  and run r36 rebuilt the change from a fresh clone without the release
  bars)
- the top's views give the two combinational arcs from aresetn the late
  delay in the fast view too, since the top's constraints time no hold
  from aresetn; no simulation with the layout's delays shows the valids
  low at the master's aclk edge a period after aresetn falls (sign-off's
  slack checks the bound)
- flow/func_eco.tcl repeats flow/eco.tcl's figures procedure, route
  arguments and extraction tail, since eco.tcl belongs to the frozen
  start layout
- the static drop is solved with the bumps as ideal sources (no package or
  bump resistance) and M8 and M9 at M7's sheet resistance, and current
  density on the straps is not judged (the kit gives no limit)
- run r28 found the ECO's own faults as it went (a gate whose cone
  reached the STATUS read, an incremental router started too late, flop
  names read as bus bits); each is caught now by a check of the stage or
  of sign-off (review table, H10.4 and H10.6; runs/r28_func_eco.rst,
  section 4)
- the race runs place the request at one tck phase and model no
  synchronizer metastability, so a first beat on the fourth clk edge is
  always refused and never taken; the gate-level race run sends its race
  block to slice 0 only, from an idle datapath
- surviving mutants: the slice's draw keeps five survivors (90.0% and
  90.0%) and the top's two (96.7% and 95.0%), which the sign-off command
  counts as survivors. Each is shown unobservable in the review table:
  three of the slice's and both of the top's by argument (H1.1 to H1.3,
  H1.7, H1.8), the pass control's tail_to_back and back_started (H1.5) by
  the hand-over reachability with an argument, in function mode and on the
  RTL; its limits are listed in runs/r27_handover_reach.rst (the netlist,
  BIST with a pass running, registers without reset from two starts
  alone). The survivor memory's write enable stuck at 1 (H1.4) is caught
  only by the slice's extra bench (tb/rfc_slice_tb.sv), which the sign-off
  command does not count at a release, so a release run gives the slice
  86.7%
- the slice's extra bench does not check the slice's outputs during
  rst_n, a change of cfg_cand_enable between passes or the length of
  out_avail's pause after a request (specification, section 3.6), and it
  repeats the main bench's vector, clock and watchdog code
- the winner compare's cost output (winner_cost, dec_cost) has no load
  and is removed by synthesis
- the random run checks seeds 1 and 2 only; seeds 3 to 200 were run once
  outside the bench, and the response-hold watcher runs in the axi run
  alone
- the SRAM views exist at the typical corner alone, so figures through the
  SRAMs are estimates
- the post-route ECO sizes a driver up along a list of buffer sizes, and
  a driver whose size is not in the list starts from the list's first
  size; it works as built and was left as it is

The flat and sign-off hold figures on the top's input path pix_data[148]
(+4.2 and +9.9 ps) differ by the register that the port budget counts
from: flat, the mean of all registers includes the slices', 7.0 ps earlier
at FF (record of runs r21 to r23, section 6).

## Use

The test command, which CI runs, is

    make test

It runs the reference model's tests, checks the committed vectors, runs
`signoff run --only lock,design,bench,mutants,coverage` on the slice and on
the final top's patched RTL (make ctrl-source first), takes the slice
through global placement, writes its views, synthesizes the top's frozen
RTL and its patched RTL, runs `signoff run --early` on the slice and on
both top netlists, holds the placed slice to the floorplan and scan
targets, and proves the slice's pass hand-over by reachability (make
handover-reach). The function checks of the two levels and the
reachability run beside the flow steps, each in its own log, and the test
prints every step's log and verdict at the end, then `ci: N passed, N
failed` as its last line. On a fresh clone of b796ead with an empty
HOME it gave ci: 14 passed, 0 failed in 1892 s at the default thread
counts (flow 8, function checks 6 each, 4 reachability searches at once;
CI_THREADS, CI_FUNCTION_THREADS and CI_REACH_JOBS set them), with one
Verilator build of the bench sharing the machine for 13 of its 32
minutes; the final top's function lane (bench, coverage and mutants
on the patched RTL) ends last, and the 20 minutes aimed at were not met.
Alone on a machine of this kind, a fresh clone of 15833c8 (release 1.1)
took 950 s.
The reachability lane takes up to 12 GB at 4 searches.

Other targets are listed in the following table.

| Target              | Function                                              |
|---------------------|-------------------------------------------------------|
| `make model-test`   | reference model tests (pytest)                        |
| `make vectors`      | regenerate tests/cases from the reference model       |
| `make bench`        | bench runs of both levels under `signoff`             |
| `make slice-place`  | slice through synthesis, floorplan and placement      |
| `make top-synth`    | top synthesis                                         |
| `make slice-final`  | slice to GDS                                          |
| `make slice-abstract` | slice LEF, Liberty and clock latency, one corner a session |
| `make top-final`    | top to GDS on the slice's views                       |
| `make top-eco`      | post-route ECO of the routed top (start of the functional ECO) |
| `make eco-source`   | the frozen RTL and bench with eco/*.patch applied, in build/eco/source |
| `make top-resynth`  | the patched RTL through the top's synthesis script (equiv's reference) |
| `make top-func-eco` | the functional ECO (eco/bist_start.tcl) on the routed top |
| `make top-grid-eco` | the grid change (flow/grid_eco.tcl) on the functional ECO's top: release 1.2's layout |
| `make ctrl-source`  | the frozen RTL and bench with eco/*.patch and eco/ctrl/*.patch applied, in build/eco/ctrl_source |
| `make top-resynth-ctrl` | that RTL through the top's synthesis script (the final top's equiv reference) |
| `make top-ctrl-eco` | the control interface ECO (eco/ctrl/ctrl_faults.tcl) on the grid change's top: the top's final layout |
| `make top-grid-sources` | the bump feed points of the new grid, into signoff/manacor_rfc_grid.bumps.toml (`-check` compares) |
| `make ir-breakdown` | the top's drop by layer, solved again with layers made ideal, after make ir-drop |
| `make ir-map`       | picture of the top's drop on both rails, after make ir-drop |
| `make top-timing-views` | the top's Liberty and clock insertion, a hold and a setup session a corner |
| `make handoff RUN=rNN` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level, with a manifest |
| `make pin-table RUN=rNN` | pin order and scan chains of both levels (doc/pins.rst) |
| `make bist-netlist` | memory BIST through the TAP and the BIST start race on the whole final netlist |
| `make bist-rtl`     | the same runs on the final design's RTL (designs/manacor_rfc_ctrl.json) |
| `make scan-sim`     | scan shift simulation through every chain             |
| `make reset-sim`    | four-state reset simulation of both levels            |
| `make own-checks`   | flat timing, skew, both levels' views, scan_in exception, SLVT, IR, congestion, floorplan |
| `make congestion-picture` | copy the congestion check's picture into runs/pictures |
| `make handover-reach` | the slice's pass hand-over by exhaustive reachability (REACH_JOBS searches at once, up to 3 GB each) |
| `python3 scripts/slice_bench.py --test NAME` | one run of the slice's extra bench on the RTL, outside the sign-off command (its fault back_end_slow uses it) |
| `make overflow-map` | map of the top's global-route overflow report         |
| `make signoff [RUN=rNN]` | every level to GDS, sign-off, hand-off and the own checks (without -j); the hand-off's manifest names the run RUN, or the commit's short id |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, KLayout and a
C++17 compiler (g++, for the reachability search).

## Layout of the repository

| Folder         | Contents                                                 |
|----------------|----------------------------------------------------------|
| rtl/           | SystemVerilog RTL, one module per file (frozen, release 1.0.1's) |
| eco/           | the functional ECOs: RTL and bench patches and layout change scripts (eco/ctrl: the control interface) |
| tb/            | testbenches of the top and the slice, SRAM models        |
| model/         | Python reference model and test content generator       |
| tests/cases/   | test content, expected codes, fault inputs (faults/)     |
| constraints/   | SDC by level and mode                                    |
| flow/          | ORFS configuration and the project's Tcl hooks           |
| scripts/       | the project's own checks                                 |
| signoff/       | sign-off configuration, limits and pending items         |
| doc/           | specification, interface, integration notes, review      |
| runs/          | run table, run records and layout pictures               |
