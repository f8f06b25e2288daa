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

![Placed top level: eight slices in two rows, distributor west, merger east](runs/pictures/manacor_rfc_placed.png)

The picture shows the placed top level of run r06: eight slices in two
rows facing the centre channel, the distributor on the west edge, the
merger on the east edge and the south band with the keep-out.

## Targets and results

The design is not signed off. Both levels are placed on their designed
floorplans. The clock trees, routing, GDS and the whole sign-off run have
not been done yet. The following table gives each target of the
requirements against the latest measured figure, with the run or check
that measured it. Figures from placement use placement parasitics and ideal
clocks, and are estimates.

| Target                         | Limit                    | Measured                                         | Source            |
|--------------------------------|--------------------------|--------------------------------------------------|-------------------|
| Core clock at SS               | 888.8 ps, WNS >= 0       | slice +89.8 ps, top -2.7 ps after placement      | r02, r06          |
| Hold at FF                     | >= 0                     | slice -8.3 ps, top -6.9 ps before hold repair    | r02, r06          |
| Throughput                     | <= 16 cycles a block     | 16.0 cycles a block (bench workload)             | bench, 72247ce    |
| Cells, slice                   | about 25,000             | 27,975 at first synthesis, 25,981 placed         | r01, r02          |
| Cells, top                     | about 12,000             | 13,105 placed                                    | r06               |
| NUM_CANDIDATES                 | 2 to 4, nearest size     | 2                                                | r01               |
| SLVT share                     | <= 25% of cells          | slice 23.9%, top 21.8%                           | r02, r06          |
| Slice utilization              | 54%                      | 53.9%                                            | r02               |
| Channels between slices        | <= 12 um                 | 11.99 um                                         | r06, floorplan check |
| Outline                        | 2:1                      | 495.72 x 247.86 um                               | r06               |
| Keep-out 30 x 45 um            | free of cells and wires  | free (placement)                                 | floorplan check   |
| Scan chains                    | <= 400 flops, within 5%  | slice 16 chains stitched; top not stitched       | r02               |
| Static IR drop                 | <= 3% at 1.25 x worst    | not run                                          | --                |
| BIST, clean and stuck bit      | pass on final netlists   | pass on RTL; netlists not run                    | bench, 72247ce    |
| Sign-off                       | SIGNOFF PASS both levels | not run; `--early` PARTIAL with no failure       | CI                |

The figures come from commit dba300f unless a row names another. The bench
and mutant results come from CI on commit 0773070.

## Status

Closed:

- specification, interface specification, integration notes and the
  review table, with the second-review cases S1 to S5
- reference model, test content and the step table (0, 6 at two candidates)
- full-size RTL of every unit of both levels
- self-checking testbench with twelve runs, passing on the RTL and on the
  RTL as Yosys reads it, and catching enough mutants at the top level
- constraints for the four modes at both levels, and both levels placed on
  their floorplans with scan flip-flops, within 5% of the period at SS

Open, and why:

- top-level scan stitching and lockup latches, clock trees, routing, GDS,
  abstracts from the routed slice, and the whole sign-off run at both
  levels: not started
- the top's one setup miss (-2.7 ps at cmp_valid): synthesis merges the four
  unit reset registers into one in the centre channel (run r06)
- hold before repair at both levels, and static IR drop: not run
- the project's own scan shift simulation, four-state reset simulation,
  flat timing and IR scripts: not written yet; Icarus cannot read the
  RTL's concurrent assertions, so the four-state run needs them stripped
- coverage is not yet in CI
- the slice's general mutant draw catches 24 of 30 (80%, bar 85%); it stands
  in signoff/pending until the bench checks the survivors' behaviour


## Use

The test command, which CI runs, is

    make test

It runs the reference model's tests, checks the committed vectors, runs
`signoff run --only lock,design,bench,mutants` at both levels, takes the
slice through global placement, runs `signoff run --early` at both levels and
holds the placed slice to the floorplan targets. It prints
`ci: N passed, N failed` as its last line.

Other targets are listed in the following table.

| Target              | Function                                              |
|---------------------|-------------------------------------------------------|
| `make model-test`   | reference model tests (pytest)                        |
| `make vectors`      | regenerate tests/cases from the reference model       |
| `make bench`        | bench runs of both levels under `signoff`             |
| `make slice-place`  | slice through synthesis, floorplan and placement      |
| `make top-synth`    | top synthesis                                         |
| `make signoff`      | every level to GDS and the whole sign-off             |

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
