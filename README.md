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

![Routed slice: row buffer SRAM south-west, survivor SRAM south-east, pins north](runs/pictures/rfc_slice_routed.png)

The picture shows the routed slice of run r08, coloured by unit, with the
row-buffer SRAM in the south-west corner, the survivor SRAM in the
south-east corner and every pin on the north edge. The placed top level is
in runs/pictures/manacor_rfc_placed.png.

## Targets and results

The design is not signed off. The slice is routed to GDS and has run the
whole sign-off command, which leaves four items open (below). The top is
placed with its scan chains stitched through the slices and its clock tree
built, but its global routing overflows in the centre channel (run r09), so
it has no routed database, no GDS and no whole sign-off run yet. The
following table gives each target of the requirements against the latest
measured figure, with the run or check that measured it.

| Target                         | Limit                    | Measured                                                | Source                 |
|--------------------------------|--------------------------|---------------------------------------------------------|------------------------|
| Core clock at SS               | 888.8 ps, slack >= 0     | slice +17.1 ps routed, every mode; top +18.4 ps placed   | signoff, r09           |
| Hold at FF                     | >= 0                     | slice +9.7 ps routed, every mode; top not routed        | signoff                |
| Throughput                     | <= 16 cycles a block     | 16.0 cycles a block (bench workload)                    | bench                  |
| Cells, slice                   | about 25,000             | 27,246 synthesized, 32,052 placed with tree and repair  | signoff size, r08      |
| Cells, top                     | about 12,000             | 13,526 placed with scan and lockups, taps aside         | r09                    |
| NUM_CANDIDATES                 | 2 to 4, nearest size     | 2                                                       | r01                    |
| SLVT share                     | <= 25% of cells          | slice 19.3% routed; top 22.5% placed                    | slvt-share, r09        |
| Slice utilization              | 54%                      | 54.0% placed, 59.9% routed (4,000 hold buffers)         | floorplan-final, r10   |
| Channels between slices        | <= 12 um                 | 11.99 um                                                | floorplan check        |
| Outline                        | 2:1                      | 495.72 x 247.86 um                                      | r06                    |
| Scan chains                    | <= 400 flops, within 5%  | slice 16 x 354-355, top 128 x 372-373, shift sim passes | scan-sim, r09          |
| Static IR drop (sign-off)      | slice 0.3%, top 2.1%     | slice 0.35% VDD, 0.36% VSS; top not run                 | signoff ir             |
| Static IR at 1.25 x workload   | <= 3% a rail             | slice 0.77% (func, VSS), top not run                    | ir-drop                |
| Reset, four-state              | no unknown control out   | pass at both levels                                     | reset-sim              |
| DRC and LVS                    | clean                    | slice clean; top not routed                             | signoff drc, lvs       |
| Coverage                       | 90% lines and branches   | 100% and 100% at both levels                            | signoff coverage       |
| Mutants                        | 85% and 70%              | slice 83% and 90%, top 93% and 90%                      | signoff mutants        |
| Sign-off                       | SIGNOFF PASS both levels | slice FAIL (items below); top not run whole             | signoff                |

Slice figures come from the sign-off run recorded in runs/signoff.csv, on
the layout built at commit e1fcc5a (later commits change the RTL only in
assertions and in the top's word return, which the slice does not hold).
Top figures come from the runs named.

## Status

Closed:

- specification, interface specification, integration notes and the
  review table, with the second-review cases S1 to S5
- reference model, test content (272 blocks) and the step table (0, 6 at
  two candidates)
- full-size RTL of every unit of both levels
- self-checking testbench with twelve runs, passing on the RTL and on the
  slice's synthesized and final netlists; coverage 100% at both levels,
  in CI with the mutant draws
- constraints for the four modes at both levels
- slice to GDS: clock tree with the SRAM clocks on the register tree,
  routing with no violation, views written one corner a session from the
  routed slice, sign-off run whole
- scan: slice chains and the top's 128 chains through the slices with
  lockup latches, buffered scan outputs, and a scan shift simulation that
  passes through every chain of the slice's final netlist and of the top's
  placed netlist
- own checks, each with a fault entry: scan shift and four-state reset
  simulations, flat timing, clock skew across levels, SLVT share, static IR
  at 1.25 times the worse workload, congestion map and floorplan targets on
  final databases. Those of the top wait on its routing

Open, and why:

- top routing: global routing overflows in the east half of the centre
  channel (r09). Merging the returned words one column at a time cut the
  overflowed gcells by a third; the merger's FIFO still crowds the
  channel's east end, and it fits neither the south band (its buses then
  cross the slices on M7) nor the east strip
- top GDS and the top's whole sign-off run, flat timing and the top's IR:
  wait on top routing
- slice static drop 0.35% and 0.36% against the 0.3% limit, at a clock leaf
  buffer beside the survivor SRAM (signoff/pending)
- slice utilization 59.9% after the clock tree against the 54% target:
  about 4,000 hold buffers on scan links between clock branches; chains
  grouped by clock gate halve them (r10) but were not yet rebuilt
- the slice's general mutant draw catches 25 of 30 (bar 85%); the five
  survivors change no port value or only latency (signoff/pending)
- RTL freeze is not declared: the top's word return and FIFO placement may
  still change the top's RTL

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
| `make handoff`      | GDS, LEF, Liberty, netlist, SPEF and SDC of each level |
| `make scan-sim`     | scan shift simulation through every chain             |
| `make reset-sim`    | four-state reset simulation of both levels            |
| `make own-checks`   | flat timing, skew, SLVT, IR, congestion, floorplan    |
| `make overflow-map` | map of the top's global-route overflow report         |
| `make signoff`      | every level to GDS, sign-off and the own checks       |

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
