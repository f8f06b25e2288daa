.. ============================================================================
.. r33_ctrl_eco.rst  Run r33: the control interface mended on the routed top
.. ============================================================================

===================================================================
Run r33: the control interface mended on release 1.2's routed top
===================================================================

Run r33 is a working run on run r32's databases (release 1.2), copied
into a working build folder: it lays the control interface mends into the
routed top by a functional ECO and signs both levels off again, the slice
under its new constraints. Its figures come from the tree of commit
58a9858 (the ECO's scripts, the constraints and the configurations); the
commits after it hold documents and this record.

1. The faults and their mends
=============================

Three faults of release 1.2 lie in the top's RTL, and one in the
constraints of both levels (review rows H12.1 to H12.4).

- The TAP cleared its BIST request and held result only on trst_n or on
  loading the result, so Test-Logic-Reset reached by five tck cycles with
  tap_tms at 1 kept a request. With tck stopped after it, the run closed
  the pixel input for good, since rst_n does not clear the request.
  Test-Logic-Reset now clears the request, done and the fail bits on tck.
- The register slave compared all twelve address bits in its write
  decode, its CTRL write select and its read decode, so an address with
  bits 1:0 not 0 answered SLVERR. The three compare bits 11:2 alone.
- axi_bvalid and axi_rvalid were gated by the synchronized reset, which
  reaches the slave on the fourth aclk edge after aresetn falls. Both are
  now gated by aresetn itself as well; their release stays synchronized.
  constraints/manacor_rfc.sdc bounds the new path to one aclk period less
  the outputs' 800 ps budget, with its reason.
- Both levels' constraints held scan_en at 1 by case analysis in shift
  mode, so no path from it was timed. Shift mode now holds test_mode
  alone (at the top), and scan_en is timed as data at the 10 ns shift
  clock with its 40% input budget. The flow's own mode is unchanged:
  write_sdc of the old and new files in that mode gave the same output on
  r32's slice and top databases at every stage that reads them.

The RTL mends are eco/ctrl/ctrl_faults.patch, applied after the patches
of eco/ to a copy (make ctrl-source), and the bench's tests
eco/ctrl/ctrl_bench.patch, with the runs tap_reset_request,
axi_address_bits and axi_reset_valid. The bench's AXI monitor and port
checker held the valids during the first three aclk edges of aresetn, as
the old RTL gave them; the patch holds them to the new rule in every run.
Each of the three faults, written back into a copy of the patch, fails its
run (faults tap_reset_request_kept, axi_address_bits_decoded and
axi_valid_reset_late).

2. The ECO
==========

make top-ctrl-eco runs flow/func_eco.tcl with eco/ctrl/ctrl_faults.tcl at
8 threads on release 1.2's routed top (grid_eco/6_final.odb, SHA-256
70a8db15...). Synthesis made the TAP's controller one-hot, with
state_q[0] as Test-Logic-Reset, so each of the 18 cleared registers takes
its old D input ANDed with that flop's QN through one buffer. The write
decode read aw_addr_q[1:0] inverted at one gate, whose two pins now read
a tie cell at 1; the read decode read axi_araddr[1:0] at one OR gate,
whose pins now read a tie cell at 0. Each valid is ANDed with aresetn's
input buffer output ahead of its output buffer. The script checks every
tapped net back to its register or port, and the loads of each moved
input.

.. code-block:: text

   func_eco: net net306 is port aresetn through input307
   func_eco: output513/A moved from net512 to eco_axi_bvalid_gated
   func_eco: output547/A moved from net546 to eco_axi_rvalid_gated
   func_eco: _7693_ reach 3 registers, all u_axi_regs.*
   func_eco: _4902_ reach 33 registers, all u_axi_regs.*
   func_eco: before, slow setup 3.8 hold 20.1 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   func_eco: after, slow setup 3.8 hold 20.1 ps, fast setup 161.1 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   func_eco: 23 cells added, 24 pins moved, 49 nets rerouted, 0 routing violations

runs/pictures/manacor_rfc_ctrl_eco.png shows the north strip from x = 195
to 325 um with the 23 cells in magenta, among the TAP (green) and the
register slave (violet).

A first layout put each valid's AND gate between the output buffer and
the port. Its sign-off run failed electrical (port_buffers: "2 ports meet
logic with no buffer or pad between: axi_bvalid, axi_rvalid"), and the
gates now stand ahead of the buffers. The same run had failed structure
on axi_araddr[1:0], which no gate reads any more; the final top's
configuration lists them as unread inputs, with the reason. The ECO's
repeatability at its pinned 8 threads was not shown by a second run.

3. Sign-off
===========

The slice's whole run with its new constraints (``make
signoff-level-rfc_slice SIGNOFF_FLAGS=--record``, 6 threads):

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  crossings    8 of 8 items passed
   PASS  faults       8 of 8 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup (+23.9 ps) and hold (+9.1 ps) are release 1.2's. The shift mode
now times 5,700 more endpoints (5,671 scan flops' SE pins and 29 clock
gates' test enables); a timing run of the slice alone on the same
database and constraints (``signoff run signoff/rfc_slice.toml --only
timing``) gave those paths 4.952 ns of setup slack at SS and 24.4 ps of
hold slack at FF. runs/signoff.csv holds the new timed endpoints (51,996)
and exceptions (1).

The top's whole run (``signoff run signoff/manacor_rfc_ctrl.toml -j 8
--record``, after the parasitics and power run and the top's timing
views) was ended at 00:54 UTC, after 50 minutes, to give CI the machine,
since its bench had failed for the reason below. The items that had
reported before the bench all passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  frozen       5 of 5 items passed
   PASS  crossings    14 of 14 items passed
   PASS  electrical   25 of 25 items passed
   PASS  corners      17 of 17 items passed
   PASS  slack        72 of 72 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks       44 of 44 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          40 of 40 items passed

routing passed too (6 of 6). bench and gatesim failed on one run, and
coverage, mutants, ir, drc, goals, faults and record never reported, so
the top is not signed off by this record:

.. code-block:: text

   FAIL  bench        16 of 17 items passed
           fail run/test=reset_axi,axi_reset_valid: BENCH FAIL, after: 289.9 ns  ERROR  write response dropped or changed before bready
           fail synth/test=reset_axi,axi_reset_valid: fails from seed1, seed2, seed3, ones (gatesim)
           fail final/test=reset_axi,axi_reset_valid: fails from seed1, seed2, seed3, ones (gatesim)

The run compiled a patched bench made before the bench patch was in the
tree (build/eco/ctrl_source was last written by make top-resynth-ctrl,
which ran before it; make signoff writes it again in the same step), so
the bench held the valids to the old rule against the mended RTL and
netlists. The bench on the current sources passed 17 of 17 outside the
whole run, and CI's function lane runs it; the whole run has to be
repeated after make ctrl-source.
frozen holds placement, pins, pin order, outline and the clock tree to
release 1.2's database; equiv proves the layout against the resynthesized
patched RTL (make top-resynth-ctrl), in which aw_addr_q[1:0] no longer
exist; the layout keeps the two flops on their scan chains. slack covers
scan_en in shift mode and the bound from aresetn to the two valids in
every mode. The function checks of the patched RTL ran beside it outside
the whole run: the bench passed 17 of 17, mutants 96.7% and 95.0% with
release 1.2's two survivors, coverage 100% of lines and branches.

4. Own checks
=============

On the ECO'd top's final netlist and the patched RTL:

.. code-block:: text

   scan: PASS   (manacor_rfc: chains 128 of 128 intact, 372 to 376 flops, 47709 on chains of 47709 scan flops in the netlist)
   reset: PASS (manacor_rfc)
   pass    request to done 2591 clk cycles, expected 7 + 8 + 2560 + 16 = 2591
   stuck   read-out done 1, fail 0x0800, macros failing: slice 5 survivor
   race1   blocks taken 9, out before rst_n 9, wrong 0, lost 0, race block taken
   race4   blocks taken 8, out before rst_n 8, wrong 0, lost 0, race block refused
   bist_netlist: PASS

The gate-level BIST runs go through the TAP, Test-Logic-Reset by TMS
first, and read the result after the core reset as before. make
own-checks gave the following; its IR picture was not drawn and the
hand-off of the ECO'd top was not built.

.. code-block:: text

   flat_timing func/slow setup: worst slack 2.8 ps, total 0.0 ps, 0 endpoints failing, scan_lockup_in_3/Q to u_slice_0/u_ingest/final_word_q$_SDFFE_PN0P_/SI
   flat_timing shift/fast hold: worst slack 3.7 ps, total 0.0 ps, 0 endpoints failing, pix_data[148] to u_distributor.capture_data_q[148]$_DFFE_PP_/D
   flat_timing: PASS   (every mode and corner, scan_en timed in shift)
   clock_skew func/fast u_slice_0 registers against top: -9.9 ps (limit 44.4)
   slvt_share manacor_rfc: 3259 of 17474 cells SLVT, 18.7% (limit 25%)
   scan_in_exception: PASS
   congestion_map channel overflow: 0 tracks
   check_floorplan: 32 checks, 0 failed
   ir_drop: PASS
   view_arcs manacor_rfc fast setup: aresetn setup_rising rise_constraint to aclk: view -225.4 ps, top 904.5 ps
   view_arcs manacor_rfc fast setup: aresetn setup_rising fall_constraint to aclk: view -217.2 ps, top 918.2 ps
   view_arcs: FAIL manacor_rfc fast setup: 2 arcs off the top by more than 3 ps or missing
   view_arcs: FAIL manacor_rfc slow setup: 2 arcs off the top by more than 3 ps or missing

The top's setup views hold aresetn's setup to aclk about 1.1 ns away from
the top's own figure, at SS and FF, where release 1.2's views held it
within 0.0 ps. aresetn now has two bounds, two aclk periods to its
synchronizers and one period to the two valids, and the view writer
(scripts/handoff_liberty.tcl) was not changed for the second; the cause
was not found in this run, and the views are not fit for hand-off until
it is. Run r34 found it in the check, not in the views
(runs/r34_ctrl_signoff.rst, section 3).

5. What is not checked
======================

* The top's whole sign-off run had not ended and its bench failed on a
  stale copy of the bench (section 3); the views against the top fail
  on aresetn (section 4); the hand-off of the ECO'd top was not built.
* No release run from a fresh clone has rebuilt the ECO, and no second
  run of the stage has shown it repeats at its pinned 8 threads.
* The bound from aresetn to the valids is checked by sign-off's slack on
  the layout; no simulation with the layout's delays shows the valids
  low at the master's aclk edge one period after aresetn falls.
