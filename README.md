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

![Routed top of run r18: eight slices, the distributor in the west strip, the merger in the east strip](runs/pictures/manacor_rfc_routed.png)

The picture shows the routed top of run r18, with the eight slices in two
rows facing the centre channel, the distributor in the west strip, the
merger in the east strip and the keep-out on the south edge. The routed
slice of run r12 is in runs/pictures/rfc_slice_routed.png.

## Targets and results

The design is not signed off. Both levels are routed to GDS and have run the
whole sign-off command, each after its pending rows were written. The slice
gives SIGNOFF PASS. The top gives SIGNOFF OPEN on the items listed under
Status, each of which stands in signoff/pending with its figure and cause.
The following table gives each target of the requirements against the
latest measured figure, with the run or check that measured it.

| Target                         | Limit                    | Measured                                                      | Source                    |
|--------------------------------|--------------------------|---------------------------------------------------------------|---------------------------|
| Core clock at SS               | 888.8 ps, slack >= 0     | slice +23.9 ps every mode; top -35.0 ps on 5 scan_in endpoints | signoff r12, r18          |
| Hold at FF                     | >= 0                     | slice +9.1 ps, top +2.4 ps, every mode                        | signoff r12, r18          |
| Throughput                     | <= 16 cycles a block     | 16.0 cycles a block (bench workload)                          | bench                     |
| Latency, idle design           | fixed                    | 958 clk cycles, checked on every slice                        | bench test=frames         |
| Cells, slice                   | about 25,000             | 27,327 synthesized, 29,554 placed with tree and repair        | signoff size, r12         |
| Cells, top                     | about 12,000             | 11,507 synthesized, 17,043 placed, slices aside               | signoff size, r18         |
| NUM_CANDIDATES                 | 2 to 4, nearest size     | 2                                                             | r01                       |
| SLVT share                     | <= 25% of cells          | slice 20.8%, top 19.1%                                        | slvt-share                |
| Slice utilization              | 54%                      | 51.6% placed, 55.1% final                                     | floorplan check, r12      |
| Channels between slices        | <= 12 um                 | 11.99 um and 11.88 um                                         | floorplan check           |
| Outline                        | 2:1, freeze outline      | 525.96 x 262.98 um (138,317 um2), slice 10,422 um2            | floorplan check, signoff goals |
| Scan chains                    | <= 400 flops, within 5%  | slice 16 x 354-355, top 128 x 372-373                         | scan-sim, r12, r18        |
| Static IR drop (sign-off)      | slice 0.3%, top 2.1%     | slice 0.21%, top 1.91% VDD, 1.94% VSS                         | signoff ir                |
| Static IR at 1.25 x workload   | <= 3% a rail, levels added | top+slice 2.94% VDD, 2.92% VSS (BIST, the worse workload)           | ir-drop                   |
| Port register skew             | 44.4 ps (5% of period)   | slice 23.3 ps, top 34.1 ps (0 of 412 over)                    | signoff clocks            |
| Clock slew at TT               | 60 ps                    | top 102.1 ps on 6 of 2,565 clock pins                         | signoff clocks, r18       |
| Cross-level clock skew         | 44.4 ps                  | slices within 18.3 ps; row-buffer SRAMs of slices 0-3 +45.7 ps | clock-skew, r18           |
| Flat timing across the levels  | slack >= 0               | setup -23.7 ps at SS (2 scan_in endpoints), hold +2.4 ps      | flat-timing, r18          |
| Centre channel congestion      | no overflow              | 0 overflow in the channel's global route                      | congestion-map, r17       |
| Reset, four-state              | no unknown control out   | pass at both levels                                           | reset-sim                 |
| Memory BIST, whole netlist     | all 16 pass, stuck bit found | pass run 16 of 16; stuck bit read back on its macro alone; March C- 2,560 cycles | bist-netlist              |
| DRC and LVS                    | clean                    | clean at both levels                                          | signoff drc, lvs          |
| Coverage                       | 90% lines and branches   | 100% and 100% at both levels                                  | signoff coverage          |
| Mutants                        | 85% and 70%              | slice 87% and 90%, top 97% and 90%                            | signoff mutants           |
| Sign-off                       | SIGNOFF PASS both levels | slice PASS, top OPEN (items below)                            | signoff                   |

Slice figures come from the sign-off run recorded in runs/signoff.csv on
the layout of run r12 (flow of commit ce8c7ce; its bench and mutant tests
of commit 5fa5b5d). Top figures come from the recorded sign-off run of run
r18 (flow of commit cfdd285) and from the own checks named. The run records
are listed in runs/runs.rst; run r18 is recorded in
runs/r17_top_clock_structure.rst.

## Status

Closed:

- specification, interface specification, integration notes with the
  test protocol and the pin order, and the review table with the cases C1
  to C7 of the clock structure and F3 to F6 of the routed runs' review
- reference model, test content (280 blocks) and the step table (0, 6 at
  two candidates)
- full-size RTL of both levels; RTL freeze stands at commit a11cd13, the
  last commit that changed rtl/
- testbench with a latency check of 958 cycles on every slice; coverage
  100% at both levels; slice mutant draws 87% and 90%
- slice signed off (SIGNOFF PASS, run r12 layout)
- top clock structure: trunk to the hub, a symmetric spine to the eight
  slice pins and one delayed root per group of top registers (38 delay
  cells instead of 1,544); port register skew 34.1 ps against 44.4 ps;
  slices within 18.3 ps of the top's registers
- slice view with setup at a 160 ps edge and that limit on its inputs, so
  that flat and hierarchical timing agree within about 11 ps
- post-route ECO stage (make top-eco) and the hand-off views (make handoff)
  with a manifest
- own checks that give their verdicts: flat timing (the earlier crash was
  the script's use of freed paths), IR on both rails at 1.25 times the
  worse of the functional and BIST workloads, scan shift, four-state reset,
  memory BIST through the TAP on the whole final netlist, SLVT, floorplan
  and congestion

Open, and why (each in signoff/pending):

- top setup: -35.0 ps on 5 scan_in endpoints into slice 3, from the ECO's
  buffers at the slice scan inputs; an ECO pass without them met setup
  (+0.03 ps) but left 4 slice scan inputs over the 160 ps edge limit
- top slew: 1 pin at 0.330 ns against 0.32 ns, ahead of one of those
  buffers
- top clock slew: 102.1 ps at TT against 60 ps on 6 registers of two long
  leaves of the channel's tree; sizing the leaf buffers gave 96 ps, and
  splitting the leaves cost 30 ps of setup
- cross-level skew (own check): the row-buffer SRAMs of slices 0 to 3 are
  +45.1 to +45.7 ps after the top's mean at SS against 44.4 ps
- flat timing (own check): the same scan_in miss, -23.7 ps flat
- the faults of the flat-timing and clock-skew checks cannot be shown while
  those checks fail without them
- the clean `make signoff` from an empty build/ was not run as one piece:
  the slice's layout is run r12's, the top's views were written again from
  it, and each level's sign-off ran on its own
- release 1.0 is not recorded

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
| `make own-checks`   | flat timing, skew, SLVT, IR, congestion, floorplan    |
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
