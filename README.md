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

The picture shows the routed slice of run r12, coloured by unit, with the
row-buffer SRAM in the south-west corner, the survivor SRAM in the
south-east corner and every pin on the north edge. The placed top of run
r14 is in runs/pictures/manacor_rfc_placed.png, with the merger in the east
strip, the distributor in the west strip and the channels between the
slices.

## Targets and results

The design is not signed off. Both levels are routed to GDS and have run the
whole sign-off command. The slice gives SIGNOFF OPEN, with its general
mutant draw as the only open item. The top gives SIGNOFF FAIL on the items
listed under Status, each of which stands in signoff/pending with its
figure. The following table gives each target of the requirements against
the latest measured figure, with the run or check that measured it.

| Target                         | Limit                    | Measured                                                      | Source                    |
|--------------------------------|--------------------------|---------------------------------------------------------------|---------------------------|
| Core clock at SS               | 888.8 ps, slack >= 0     | slice +23.9 ps every mode; top -6.2 ps on 2 endpoints         | signoff r12, r14          |
| Hold at FF                     | >= 0                     | slice +9.1 ps, top +0.9 ps, every mode                      | signoff r12, r14          |
| Throughput                     | <= 16 cycles a block     | 16.0 cycles a block (bench workload)                          | bench                     |
| Cells, slice                   | about 25,000             | 27,327 synthesized, 29,554 placed with tree and repair        | signoff size, r12         |
| Cells, top                     | about 12,000             | 11,507 synthesized, 23,983 placed, slices aside           | signoff size, r14         |
| NUM_CANDIDATES                 | 2 to 4, nearest size     | 2                                                             | r01                       |
| SLVT share                     | <= 25% of cells          | slice 20.8%, top 13.2%                                       | slvt-share                |
| Slice utilization              | 54%                      | 51.6% placed, 55.1% final                                     | floorplan check, r12      |
| Channels between slices        | <= 12 um                 | 11.99 um and 11.88 um                                         | floorplan check           |
| Outline                        | 2:1                      | 525.96 x 262.98 um                                            | floorplan check, r13      |
| Scan chains                    | <= 400 flops, within 5%  | slice 16 x 354-355, top 128 x 372-373, shift sim passes       | scan-sim, r12, r14        |
| Static IR drop (sign-off)      | slice 0.3%, top 2.1%     | slice 0.21%, top 1.92% VDD, 1.97% VSS                                         | signoff ir                |
| Static IR at 1.25 x workload   | <= 3% a rail             | slice 0.47%, top 1.73% (func, VDD), both at 1.25 x           | ir-drop                   |
| Port register skew             | 44.4 ps (5% of period)   | slice 23.3 ps, top 111.5 ps (6 of 406 over)                   | signoff clocks            |
| Centre channel congestion      | no overflow              | 0 overflow, mean use 81% M2, 73% M4, 71% M6                   | congestion-map, r14       |
| Reset, four-state              | no unknown control out   | pass at both levels                                           | reset-sim                 |
| DRC and LVS                    | clean                    | both levels clean (kit deck on sampled windows)               | signoff drc, lvs          |
| Coverage                       | 90% lines and branches   | 100% and 100% at both levels                                  | signoff coverage          |
| Mutants                        | 85% and 70%              | slice 83% and 90%, top 93% and 90%                                  | signoff mutants           |
| Sign-off                       | SIGNOFF PASS both levels | slice OPEN (mutants), top FAIL (items below)                  | signoff                   |

Slice figures come from the sign-off run recorded in runs/signoff.csv on
the layout of run r12 (flow of commit ce8c7ce). Top figures come from the
recorded sign-off run of run r14 (flow of this commit) and from the own
checks named.

## Status

Closed:

- specification, interface specification, integration notes and the
  review table, with the second-review cases S1 to S5 and the floorplan
  review cases P1 to P4
- reference model, test content (272 blocks) and the step table (0, 6 at
  two candidates)
- full-size RTL of every unit of both levels; RTL freeze is declared at
  commit a11cd13, the last commit that changed rtl/, and a later RTL change
  needs a reason from a report, a review or a failing test, written in its
  commit and in runs/
- self-checking testbench with twelve runs, passing on the RTL and on the
  synthesized and final netlists of both levels; coverage 100% at both
  levels, in CI with the mutant draws
- constraints for the four modes at both levels
- floorplan: the merger in a 30 um east strip (no global-route overflow),
  slice core sized for 54% after the tree, M5 straps at 1.8 um in the slice
- slice to GDS and its whole sign-off run (OPEN on the mutant draw only)
- top to GDS with aclk delayed to clk's mean, the leaves of clk's tree
  balanced, clock nets on M4 to M7, and its whole sign-off run, which
  passes hold in every mode, crossings, equivalence, the RTL match, DRC,
  LVS, IR, power, gate simulation and the mutant draws
- scan: 16 chains a slice, 128 top chains through the slices with 141
  lockup latches, buffered scan ports, and a scan shift simulation that
  passes through every chain of both final netlists
- own checks, each with a fault entry: scan shift and four-state reset
  simulations, flat timing, clock skew across levels, SLVT share, static IR
  at 1.25 times the worse workload, congestion map and floorplan targets on
  final databases; all pass at both levels except those listed below

Open, and why:

- top setup: -6.2 ps on two slice inputs at SS in func, capture and bist
- top slew: 7 pins at up to 0.350 ns against 0.32 ns, the scan_in buffers
  driving up to 130 um to their slices
- top port register skew: 6 of 406 port registers (the merger's
  cmp_data[0] and five more) 111.5 ps after the mean, on one leaf behind
  three repeaters that lies above the 99th percentile that the leaves are
  balanced to. Balancing to the latest leaf (r15) exhausted hold repair's
  buffer limit
- clock skew across the levels (own check): slices 4 and 5 hang up to
  81.6 ps after the top's mean, since a slice is hung by its driving net's
  latency; hanging by the pin's own arrival is tried in r15 and not yet in
  the flow
- flat timing (own check): OpenSTA 3.1.0 crashes on the flat top in every
  mode and corner, so the check gives no verdict (tool fault, listed in
  signoff/pending); the setup search that finished before a crash on r13
  found -67.3 ps on scan_in paths into a slice's first flop
- the faults of the flat-timing and clock-skew checks cannot be shown while
  those checks fail without them
- the slice's general mutant draw catches 25 of 30 (bar 85%); the five
  survivors change no port value or only latency
- the post-route ECO stage for the last hold, slew and capacitance misses
  is not yet part of the flow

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
| `make top-rename-nets` | nets named like an instance renamed (run r14's database) |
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
