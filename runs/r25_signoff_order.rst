.. ============================================================================
.. r25_signoff_order.rst  Run r25: make signoff's new order on release 1.0
.. ============================================================================

=====================================================
Run r25: make signoff's new order on release 1.0
=====================================================

1. What ran
===========

Run r25 tried the new order of ``make signoff`` on the layouts of release
1.0, before a release run of 1.0.1 is made from an empty build. A clone of
commit 3b53a50 stood beside the locked specification, so that the lock
check had the locked limits to compare, with build/ a copy of run r24's
flow results, dated so that every stage was up to date, and with the
ECO's two variants removed. The target's steps after the slice's views
were run by hand with the release bars:

.. code-block:: text

   make -j 2 signoff-top-layout signoff-level-rfc_slice RUN=rh SIGNOFF_FLAGS=--release
   make top-eco ECO_CORES=7                                      (after the fix, at 5cefdfc)
   make signoff-level-manacor_rfc RUN=rh SIGNOFF_FLAGS=--release
   make -k -j 6 signoff-after RUN=rh

The slice's synthesis to GDS and its views were not run; r24 showed them
to repeat file for file.

2. The parallel make and the ECO's GDS
======================================

The ECO ran both rounds beside the slice's sign-off run. Its report and
GDS stages, which the ECO names together on one flow command, then ran at
the same time, since ``make -j 2`` hands its job slots down to the flow,
and the GDS merge started before the report had written the final DEF:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../manacor_rfc/eco//6_final.def (errno=2) in Layout.read
   make[3]: *** [/opt/orfs/flow/Makefile:681: do-gds-merged] Error 1
   rehearsal: layout phase failed

make signoff now starts the slice's sign-off as a background job of the
shell and runs the top's layout in a make without job slots (5cefdfc).
The report and GDS stages were run again in turn and passed.

3. Results
==========

The ECO, whose mean clock arrival now comes from the sign-off helper
(mean_clock_arrival), repeated r24's lines in both rounds and wrote the
same databases:

.. code-block:: text

   eco: port register merger_rst_n_q$_DFF_P_ 77.3 ps before the clk mean 538.4 ps at SS, 4 delay cells, now -7.1 ps
   eco: after, slow setup 3.9 hold 19.8 ps, fast setup 161.2 hold 10.0 ps, 0 setup and 0 hold endpoints, 0 slew and 0 capacitance pins
   eco1/6_1_fill.odb  2cb0dfbf8bff63ab...  same as r24
   eco/6_final.odb    43badcef163a6bd1...  same as r24

Both levels signed off with the release bars, the lock check comparing
the locked limits this time. The top's run, at 5cefdfc, read the top's
timing views of the new writer through its fault top_view_one_session:

.. code-block:: text

   SIGNOFF PASS rfc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS manacor_rfc: 31 passed; not applicable: frozen, antenna, rebuilt
   lock     files pass 0 of 2 locked files are missing or changed
   levels   rfc_slice pass build/signoff/rfc_slice/report.json says PASS
   faults   top_view_one_session pass the command exited with 2 and printed 'view_arcs: FAIL manacor_rfc fast'

The hand-off and the own checks ran six at a time and took 15 minutes,
against 67 in r24. Every own check passed with r24's figures, and the
top's views passed the view check at every corner:

.. code-block:: text

   flat_timing func/slow setup: worst slack 2.9 ps, total 0.0 ps, 0 endpoints failing, scan_lockup_in_3/Q to u_slice_0/u_ingest/final_word_q$_SDFFE_PN0P_/SI
   flat_timing func/fast hold: worst slack 4.2 ps, total 0.0 ps, 0 endpoints failing, pix_data[148] to u_distributor.capture_data_q[148]$_DFFE_PP_/D
   ir_drop sum VDD: top bist 18.72 mV + slice bist 1.87 mV = 20.59 mV, 2.94% at 1.25x (limit below 3.0%)
   stuck   read-out done 1, fail 0x0800, macros failing: slice 5 survivor
   view_arcs manacor_rfc fast hold: outputs, view minus early arrival at most +0.0 ps (cmp_data[120] cell_fall from clk)
   view_arcs manacor_rfc fast hold: outputs, the other arrival up to 109.9 ps from the arc (axi_awready cell_rise from aclk)
   view_arcs manacor_rfc slow setup: inputs, view minus top setup constraint at most +0.0 ps (rst_n setup_rising fall_constraint to clk)
   handoff: 33 views of run rh (slice rh) at commit 5cefdfcb2917 (clean) in .../build/handoff/manifest.tsv

The clone's tree was clean after the run, since the congestion picture
now goes into build/. The top's final GDS, with its dates fixed, is the
same file as r24's with the same stamp applied.

The times of the steps on this machine, with other work of up to 12
threads running beside them, are given in the following table.

==============================================  =========  ==========
Step                                            r24 (min)  r25 (min)
==============================================  =========  ==========
top ECO, two rounds                             49         54
slice: parasitics and power, whole run          43         51, beside the ECO
top: parasitics and power, views, whole run     58         54
hand-off and own checks                         67         15
==============================================  =========  ==========

4. The slice from an empty build
================================

The head of make signoff, which r25 left out, was run afterwards on its
own: a fresh clone of 08a175f with build/ empty ran ``make slice-final``
and ``make slice-abstract`` at 8 threads in 39 minutes. The abstract ran
no flow step, the final database is r24's, the seven views are r24's
byte for byte, and the GDS, its dates fixed by the stamp, is the same file
as r23's and r24's with the same stamp:

.. code-block:: text

   gds_stamp: .../rfc_slice/base/6_final.gds: 191 headers dated 1970-01-01 00:00:00 UTC
   rfc_slice  base/6_final.odb  657a5504d69b3b9a...  same as r24

5. Not run
==========

The slice's synthesis to GDS, its views and the top's synthesis to
routing were taken from r24's build. The bench of both sign-off runs was
that of 3b53a50 (slice) and 5cefdfc (top), before the later bench
changes of the axi, bist, hold and random runs. Those were run afterwards
on the same netlists by the gate-level check alone, at commit 82d5d6e:

.. code-block:: text

   signoff run signoff/rfc_slice.toml --only gatesim -j 7      PASS  gatesim      24 of 24 items passed, 370 s
   signoff run signoff/manacor_rfc.toml --only gatesim -j 7    PASS  gatesim      24 of 24 items passed, 290 s
