.. ============================================================================
.. r01_first_synthesis.rst  Cell count at the first synthesis
.. ============================================================================

======================================
Run r01: cell count at first synthesis
======================================

The slice was synthesized by the project's flow (ORFS, hierarchical, no ABC
mapping of adders, LVT, RVT and SLVT allowed, WC Liberty) at each value of
NUM_CANDIDATES, on the RTL of commit 4492d14 with only the package changed.
The counts come from ``synth_stat.txt`` of each run and include the two SRAM
macros as one cell each.

=====  ==============  =====================
NC     Slice cells     Against 25,000 planned
=====  ==============  =====================
2      27,975          +11.9%
3      32,542          +30.2%
4      37,049          +48.2%
=====  ==============  =====================

The count grows by about 4,500 cells a candidate, mostly the two squarers,
the four-stage ring of both states and the cost registers of each candidate.
NUM_CANDIDATES was set to 2, the value nearest the planned 25,000 cells, and
the step table to 0, 6, the table of two candidates chosen by the reference
model (model notes, section 4). Throughput does not change with it: the
bench's workload still measures 16.0 cycles a block.

The slice stays above its estimate at NC = 2. The largest units other than
the trellis are the ingest staging buffer (1,280 flip-flops, as the plan
sizes it), re-encode, the packer and the fetch lane buffers.
