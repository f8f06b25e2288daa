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
output merger, the AXI4-Lite registers, the IEEE 1149.1 TAP and the memory
BIST sequencer.

![Routed top at release 1.0: eight slices, the distributor in the west strip, the merger in the east strip](runs/pictures/manacor_rfc_routed.png)

The picture shows the routed top at release 1.0 (run r24, whose top is
run r23's layout rebuilt file for file), with the eight slices in two
rows facing the centre channel, the distributor in the west strip, the
merger in the east strip and the keep-out on the south edge. The routed
slice is in runs/pictures/rfc_slice_routed.png.

## Targets and results

Release 1.0 is commit 0c20676 (doc/release.rst). One `make signoff` from
a fresh clone of it with build/ empty (run r24) took both levels to GDS
and gave SIGNOFF PASS at rfc_slice and at manacor_rfc with the release
bars (`--release`), with signoff/pending empty, then built the hand-off
views and ran every own check, which all passed. Its layouts are those of
runs r12 (slice) and r23 (top), rebuilt file for file. The following
table gives each target of the requirements against run r24's figure,
with the check that measured it.

| Target                        | Limit                        | Measured                                                                         | Source                         | Run, commit                         |
|-------------------------------|------------------------------|----------------------------------------------------------------------------------|--------------------------------|-------------------------------------|
| Core clock at SS              | 888.8 ps, slack >= 0         | slice +23.9 ps every mode; top +3.9 ps every mode                                | signoff                        | r24 0c20676                         |
| Hold at FF                    | >= 0                         | slice +9.1 ps, top +9.9 ps, every mode                                           | signoff                        | r24 0c20676                         |
| Throughput                    | <= 16 cycles a block         | 16.0 cycles a block (bench workload)                                             | bench                          | r24 0c20676                         |
| Latency, idle design          | fixed                        | 958 clk cycles, checked on every slice                                           | bench test=frames              | r24 0c20676                         |
| Cells, slice                  | about 25,000                 | 27,327 synthesized, 29,554 placed with tree and repair                           | signoff size                   | r24 0c20676                         |
| Cells, top                    | about 12,000                 | 11,507 synthesized, 17,441 placed, slices aside                                  | signoff size                   | r24 0c20676                         |
| NUM_CANDIDATES                | 2 to 4, nearest size         | 2                                                                                | r01                            | r01 4492d14                         |
| SLVT share                    | <= 25% of cells              | slice 20.8%, top 18.7%                                                           | slvt-share                     | r24 0c20676                         |
| Slice utilization             | 54%                          | 55.1% final (r24); 51.6% placed (make test's placed slice)                       | floorplan check                | r24 0c20676; CI 9b82349             |
| Channels between slices       | <= 12 um                     | widest 11.98 um between slices, centre channel 11.88 um                          | floorplan check                | r24 0c20676                         |
| Outline                       | 2:1, freeze outline          | 525.96 x 262.98 um (138,317 um2), slice 10,422 um2                               | floorplan check, signoff goals | r24 0c20676                         |
| Scan chains                   | <= 400 flops, within 5%      | slice 16 x 354-355, top 128 x 372-373                                            | scan-sim                       | r24 0c20676                         |
| Static IR drop (sign-off)     | slice 0.3%, top 2.1%         | slice 0.21%, top 1.94% on the worse rail (13.6 mV)                               | signoff ir                     | r24 0c20676                         |
| Static IR at 1.25 x workload  | <= 3% a rail, levels added   | top+slice 2.94% VDD, 2.92% VSS (BIST, the worse workload)                        | ir-drop                        | r24 0c20676                         |
| Port register skew            | 44.4 ps (5% of period)       | within the limit at both levels, every corner (slice 23.3 ps)                    | signoff clocks                 | r24 0c20676                         |
| Clock slew at TT              | 60 ps                        | within the limit on every register clock pin at both levels                      | signoff clocks                 | r24 0c20676                         |
| Cross-level clock skew        | 44.4 ps                      | slices within 10.0 ps of the top at SS and FF, SRAMs within 29.9 ps              | clock-skew                     | r24 0c20676                         |
| Flat timing across the levels | slack >= 0                   | setup +2.9 ps at SS, hold +4.2 ps at FF, every mode                              | flat-timing                    | r24 0c20676                         |
| Slice views against the slice | within 3 ps                  | every clock-to-output arc within 0.0 ps at SS, FF and TT                         | view-arcs                      | r24 0c20676                         |
| scan_in setup exception       | proved where it applies      | func, capture, bist: 128 ports reach 128 SI pins, SE held at 0; fails in shift   | scan-in-exception              | r24 0c20676                         |
| Centre channel congestion     | no overflow                  | 0 overflow in the channel's global route                                         | congestion-map                 | r24 0c20676                         |
| Reset, four-state             | no unknown control out       | pass at both levels                                                              | reset-sim                      | r24 0c20676                         |
| Memory BIST, whole netlist    | all 16 pass, stuck bit found | pass run 16 of 16; stuck bit read back on its macro alone; March C- 2,560 cycles | bist-netlist                   | r24 0c20676                         |
| DRC and LVS                   | clean                        | clean at both levels                                                             | signoff drc, lvs               | r24 0c20676                         |
| Coverage                      | 90% lines and branches       | 100% and 100% at both levels                                                     | signoff coverage               | r24 0c20676                         |
| Mutants                       | 85% and 70%                  | slice 87% and 90%, top 97% and 90%                                               | signoff mutants                | r24 0c20676                         |
| Sign-off                      | SIGNOFF PASS both levels     | slice PASS, top PASS, both with the release bars                                 | signoff                        | r24 0c20676                         |

Every figure marked r24 comes from the release run (runs/r24_release.rst):
the sign-off command's reports of both levels and the own checks named,
on the same layouts; the latency of 958 cycles is from the top's bench
in that run (test=frames: 8 lone blocks, first output beat 958 cycles
after the eighth input beat). NUM_CANDIDATES was chosen at the first
synthesis (r01). The run records are listed in
runs/runs.rst.

## Release 1.0

Release 1.0 is commit 0c20676. doc/release.rst lists what it holds, what
stands open and how to rebuild it; runs/r24_release.rst records the run
that built and signed it off:

    ln -s /var/cache/manacor-build build     # an empty folder outside the clone
    make signoff RUN=r24 SIGNOFF_FLAGS=--release

The run took 5 hours 6 minutes on 15 cores (slice 8 threads,
top 7, sign-off 8).

## Status

Closed:

- specification, interface specification, integration notes with the
  test protocol and the pin order, and the review table with the cases C1
  to C7 of the clock structure and F3 to F14 of the routed runs' review
- reference model, test content (280 blocks) and the step table (0, 6 at
  two candidates)
- full-size RTL of both levels; RTL freeze stands at commit a11cd13, the
  last commit that changed rtl/
- testbench with a latency check of 958 cycles on every slice; coverage
  100% at both levels; slice mutant draws 87% and 90%
- both levels signed off: one `make signoff` from a fresh clone of commit
  0c20676 with build/ empty (run r24) gave SIGNOFF PASS at rfc_slice and
  at manacor_rfc with the release bars, and every own check passed;
  release 1.0 (doc/release.rst, runs/r24_release.rst)
- top clock structure: trunk to the hub, a symmetric spine to the eight
  slice pins, one delayed root per group of top registers with one more
  delay cell after the balance, and long leaves split at the tree stage
- scan_in setup dropped in the modes where scan_en is 0, with a proof on
  the final netlists (make scan-in-exception), which fails in shift mode
- post-route ECO stage in two rounds (make top-eco): slow extracted edges
  fixed by sizing their drivers, an early port register's clock delayed,
  setup by sizing and hold with delay cells, on sign-off's parasitics and
  port budgets
- the slice's timing views written at the top's conditions and anchored
  at the slice's own arrivals, the fast view on the early ones, held to
  the slice by make view-arcs; with them the top's clocks check (clock
  slew and port register skew) and the own flat-timing check pass (r23, r24)
- hand-off views (make handoff) with a manifest, built by run r24, and the
  pin table of doc/pins.rst from the same run
- own checks that give their verdicts: flat timing, the slice's views
  against the slice (make view-arcs), cross-level skew, IR
  on both rails at 1.25 times the worse of the functional and BIST
  workloads, scan shift, four-state reset, memory BIST through the TAP on
  the whole final netlist, SLVT, floorplan and congestion

Open, and why (signoff/pending is empty, so no target is open; the
following weaknesses stand in release 1.0):

- surviving mutants of the release run: six in the slice's draw (among
  them bit 24 of a candidate's cost in the winner compare, which a block
  whose candidate 0 cost lies above 2^24 would show; the test content's
  winner ties reach costs of 53,441 only) and three in the top's; no
  better test was written for them, and both draws pass their limits
  (86.7% and 90.0%, 96.7% and 90.0%)
- make slice-abstract runs the slice's finish step again, whose GDS merge
  writes a new date into the header, so a slice sign-off run taken before
  it no longer matches its GDS and the top's levels check fails; make
  signoff runs the slice's sign-off after it, and the flow does not guard
  a run made by hand
- the top's timing views hold late clock-to-output arcs alone, without
  the output's pin wire (integration notes, section 9)
- the SRAM views exist at the typical corner alone, so figures through the
  SRAMs are estimates
- the post-route ECO finds port registers with a list search and averages
  clock latencies with its own code beside the sign-off helper's; both
  work as built and were left as they are
- make signoff's congestion check writes its picture over the committed
  runs/pictures/manacor_rfc_channel_congestion.png (the comment names
  the run), so a clone's tree is not clean after the run
- the lock check is not applicable in a clone with no locked
  specification beside it, as the release run's was; `signoff lock` in the
  working copy gives LOCK PASS on the same signoff/ files

The flat and sign-off hold figures on the top's input path pix_data[148]
(+4.2 and +9.9 ps) differ by the register that the port budget counts
from: flat, the mean of all registers includes the slices', 7.0 ps earlier
at FF (record of runs r21 to r23, section 6).

## Use

The test command, which CI runs, is

    make test

It runs the reference model's tests, checks the committed vectors, runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels, takes
the slice through global placement, writes its views, runs `signoff run
--early` at both levels and holds the placed slice to the floorplan and
scan targets. It prints
`ci: N passed, N failed` as its last line.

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
| `make top-eco`      | post-route ECO of the routed top (final layout)       |
| `make handoff RUN=rNN` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level, with a manifest |
| `make pin-table RUN=rNN` | pin order and scan chains of both levels (doc/pins.rst) |
| `make bist-netlist` | memory BIST through the TAP on the whole final netlist |
| `make scan-sim`     | scan shift simulation through every chain             |
| `make reset-sim`    | four-state reset simulation of both levels            |
| `make own-checks`   | flat timing, skew, scan_in exception, SLVT, IR, congestion, floorplan |
| `make overflow-map` | map of the top's global-route overflow report         |
| `make signoff RUN=rNN` | every level to GDS, sign-off, hand-off and the own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, and KLayout.

## Layout of the repository

| Folder         | Contents                                                 |
|----------------|----------------------------------------------------------|
| rtl/           | SystemVerilog RTL, one module per file                   |
| tb/            | top-level testbench and SRAM simulation models           |
| model/         | Python reference model and test content generator       |
| tests/cases/   | test content, expected codes, fault inputs (faults/)     |
| constraints/   | SDC by level and mode                                    |
| flow/          | ORFS configuration and the project's Tcl hooks           |
| scripts/       | the project's own checks                                 |
| signoff/       | sign-off configuration, limits and pending items         |
| doc/           | specification, interface, integration notes, review      |
| runs/          | run table, run records and layout pictures               |
