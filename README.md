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

![Routed top of run r23: eight slices, the distributor in the west strip, the merger in the east strip](runs/pictures/manacor_rfc_routed.png)

The picture shows the routed top of run r23, with the eight slices in two
rows facing the centre channel, the distributor in the west strip, the
merger in the east strip and the keep-out on the south edge. The routed
slice is in runs/pictures/rfc_slice_routed.png.

## Targets and results

Both levels are signed off by the sign-off command on this machine:
the slice's whole run gives SIGNOFF PASS (run r12's layout, rebuilt,
judged on its current GDS), and the top's whole run on run r23 gives
SIGNOFF PASS, with signoff/pending empty. The top of run r23 was built
from the committed flow on the slice's new views. Every own check passes
on r23. `make signoff` has not run as one piece from a clean checkout, and
release 1.0 is not recorded (see Status).
The following table gives each target of the requirements against the
latest measured figure, with the run or check that measured it.

| Target                        | Limit                        | Measured                                                                         | Source                         | Run, commit                         |
|-------------------------------|------------------------------|----------------------------------------------------------------------------------|--------------------------------|-------------------------------------|
| Core clock at SS              | 888.8 ps, slack >= 0         | slice +23.9 ps every mode; top +3.9 ps every mode                                | signoff                        | r12 381fad7; r23 6701bb5            |
| Hold at FF                    | >= 0                         | slice +9.1 ps, top +9.9 ps, every mode                                           | signoff                        | r12 381fad7; r23 6701bb5            |
| Throughput                    | <= 16 cycles a block         | 16.0 cycles a block (bench workload)                                             | bench                          | r12 381fad7; r23 6701bb5            |
| Latency, idle design          | fixed                        | 958 clk cycles, checked on every slice                                           | bench test=frames              | RTL a11cd13                         |
| Cells, slice                  | about 25,000                 | 27,327 synthesized, 29,554 placed with tree and repair                           | signoff size                   | r12 381fad7                         |
| Cells, top                    | about 12,000                 | 11,507 synthesized, 17,441 placed, slices aside                                  | signoff size, cell_kinds       | r23 6701bb5                         |
| NUM_CANDIDATES                | 2 to 4, nearest size         | 2                                                                                | r01                            | r01 4492d14                         |
| SLVT share                    | <= 25% of cells              | slice 20.8%, top 18.7%                                                           | slvt-share                     | r12 381fad7; r23 6701bb5            |
| Slice utilization             | 54%                          | 51.6% placed, 55.1% final                                                        | floorplan check                | r12 381fad7                         |
| Channels between slices       | <= 12 um                     | 11.99 um and 11.88 um                                                            | floorplan check                | r23 6701bb5                         |
| Outline                       | 2:1, freeze outline          | 525.96 x 262.98 um (138,317 um2), slice 10,422 um2                               | floorplan check, signoff goals | r12 381fad7; r23 6701bb5            |
| Scan chains                   | <= 400 flops, within 5%      | slice 16 x 354-355, top 128 x 372-373                                            | scan-sim                       | r12 381fad7; r23 6701bb5            |
| Static IR drop (sign-off)     | slice 0.3%, top 2.1%         | slice 0.21%, top 1.94% on the worse rail (13.6 mV), run r23                      | signoff ir                     | r12 381fad7; r23 6701bb5            |
| Static IR at 1.25 x workload  | <= 3% a rail, levels added   | top+slice 2.94% VDD, 2.92% VSS (BIST, the worse workload)                        | ir-drop                        | r12 381fad7; r23 6701bb5            |
| Port register skew            | 44.4 ps (5% of period)       | within the limit at both levels, every corner (slice 23.3 ps)                    | signoff clocks                 | r12 381fad7; r23 6701bb5            |
| Clock slew at TT              | 60 ps                        | within the limit on every register clock pin at both levels                      | signoff clocks                 | r12 381fad7; r23 6701bb5            |
| Cross-level clock skew        | 44.4 ps                      | slices within 10.0 ps of the top at SS and FF, SRAMs within 29.9 ps              | clock-skew                     | r12 381fad7; r23 6701bb5            |
| Flat timing across the levels | slack >= 0                   | setup +2.9 ps at SS, hold +4.2 ps at FF, every mode                              | flat-timing                    | r12 381fad7; r23 6701bb5            |
| Slice views against the slice | within 3 ps                  | every clock-to-output arc within 0.0 ps at SS, FF and TT                         | view-arcs                      | r12 381fad7 (views f087bb6)         |
| scan_in setup exception       | proved where it applies      | func, capture, bist: 128 ports reach 128 SI pins, SE held at 0; fails in shift   | scan-in-exception              | r12 381fad7; r23 6701bb5            |
| Centre channel congestion     | no overflow                  | 0 overflow in the channel's global route                                         | congestion-map                 | r23 6701bb5                         |
| Reset, four-state             | no unknown control out       | pass at both levels                                                              | reset-sim                      | RTL a11cd13                         |
| Memory BIST, whole netlist    | all 16 pass, stuck bit found | pass run 16 of 16; stuck bit read back on its macro alone; March C- 2,560 cycles | bist-netlist                   | r12 381fad7; r23 6701bb5            |
| DRC and LVS                   | clean                        | clean at both levels                                                             | signoff drc, lvs               | r12 381fad7; r23 6701bb5            |
| Coverage                      | 90% lines and branches       | 100% and 100% at both levels                                                     | signoff coverage               | r12 381fad7; r23 6701bb5            |
| Mutants                       | 85% and 70%                  | slice 87% and 90%, top 97% and 90%                                               | signoff mutants                | r12 381fad7; r23 6701bb5            |
| Sign-off                      | SIGNOFF PASS both levels     | slice PASS, top PASS (run r23)                                                   | signoff                        | r12 381fad7; r23 6701bb5            |

Slice figures come from the whole sign-off run on the slice rebuilt from
an empty build/ at commit 381fad7 (flow of run r12), which gave SIGNOFF
PASS. Top figures come from the second whole sign-off run of run r23
(flow of commit f087bb6, ECO of commit 6701bb5) and from the own checks
named, on the same layout. The top's mutant draws in r23's run are
96.7% and 90.0%. The run records are listed in
runs/runs.rst; runs r19 to r21 are recorded in runs/r19_top_closure.rst,
runs r21 to r23 in runs/r22_slice_views.rst.

## Status

Closed:

- specification, interface specification, integration notes with the
  test protocol and the pin order, and the review table with the cases C1
  to C7 of the clock structure and F3 to F12 of the routed runs' review
- reference model, test content (280 blocks) and the step table (0, 6 at
  two candidates)
- full-size RTL of both levels; RTL freeze stands at commit a11cd13, the
  last commit that changed rtl/
- testbench with a latency check of 958 cycles on every slice; coverage
  100% at both levels; slice mutant draws 87% and 90%
- slice signed off (SIGNOFF PASS), rebuilt from an empty build/ with the
  same figures as run r12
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
  slew and port register skew) and the own flat-timing check pass (r23)
- hand-off views (make handoff) with a manifest
- own checks that give their verdicts: flat timing, the slice's views
  against the slice (make view-arcs), cross-level skew, IR
  on both rails at 1.25 times the worse of the functional and BIST
  workloads, scan shift, four-state reset, memory BIST through the TAP on
  the whole final netlist, SLVT, floorplan and congestion

Open, and why (signoff/pending is empty):

- the first whole run of r23's top failed levels alone, because the
  slice's GDS had been re-merged after the slice's own run (make
  slice-abstract runs the slice's finish step, whose merge writes the date
  into the GDS header); after the slice's whole run on the current GDS,
  the top's second whole run gave SIGNOFF PASS. A rebuild that runs make
  slice-abstract after the slice's sign-off run needs the slice run again
- `make signoff` did not run as one piece: its steps ran one at a time
  with the recipe's settings and thread counts, the slice from an empty
  build/ at commit 381fad7, the top of r23 from the flow of commit f087bb6
  and its ECO from commit 6701bb5
- release 1.0 is not recorded: it needs the clean `make signoff` run
- the hand-off folder (make handoff) and the top's clock insertion
  figures in the integration notes are run r20's, not rebuilt for r23
- flat hold at FF reads +4.2 ps on a top input path (pix_data[148]) where
  sign-off reads +9.9 ps overall; the difference was not traced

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

| Target              | Function                                              | Run, commit                         |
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
| tests/cases/   | generated test content and expected codes                |
| constraints/   | SDC by level and mode                                    |
| flow/          | ORFS configuration and the project's Tcl hooks           |
| scripts/       | the project's own checks                                 |
| signoff/       | sign-off configuration, limits and pending items         |
| doc/           | specification, interface, integration notes, review      |
| runs/          | run table, run records and layout pictures               |
