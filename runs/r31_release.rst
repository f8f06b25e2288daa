.. ============================================================================
.. r31_release.rst  Run r31: release 1.2's run, stopped after the slice
.. ============================================================================

==========================================================
Run r31: release 1.2's run, stopped after the slice
==========================================================

Run r31 was to build and sign off release 1.2 (commit 866d6ab) with one
make signoff from an empty build. It ran on a machine of this kind that
is about three times slower than the one of runs r29 and r30, and was
stopped after the slice, since it could not end within a working
session. Release 1.2 is therefore not made; release 1.1 (run r29) stays
the last release.

1. What ran
===========

A fresh clone of commit 866d6ab, placed beside the locked specification,
with build/ a link to an empty folder, ran the following commands on this
machine (15 cores, 47 GB; the processor reports 2.0 GHz) from 08:13:46
UTC on 2026-12-26:

.. code-block:: text

   make signoff RUN=r31 SIGNOFF_FLAGS=--release
   echo "make exit status: $?"

Its process group was ended at 10:11:42 UTC, during the top's global
placement, so make gave no exit status of its own and the second line did
not run. The steps that had ended, with their thread counts, their end
times (from the files' times) and the time the same step took in release
1.1's run r29, which ran the same make steps on the same scripts:

====================================================  =======  ======  ==========  ==========
Step                                                  Threads  Ended   r31, min    r29, min
====================================================  =======  ======  ==========  ==========
slice synthesis to GDS (make slice-final)             8        10:01   107         33
slice views, one corner and edge a session            8        10:05   4           2
top synthesis (start layout's first stage)            7        10:07   2           --
====================================================  =======  ======  ==========  ==========

The slice's whole sign-off run and the top's placement had started and
were ended with the group. The slice's detailed routing alone took 84
minutes (from its global route's end at 08:32 to 09:56), its first two
iterations 18 and 22 minutes.

2. The rebuilt slice
====================

The slice's database and GDS and its seven views are the same files as
release 1.1's (run r29), compared by SHA-256 with run r29's record and its
hand-off manifest (runs/r29_handoff_manifest.tsv):

.. code-block:: text

   rfc_slice   base/6_final.odb                 657a5504d69b3b9a...  same as r29
   rfc_slice   base/6_final.gds                 a93f51f6c15e6794...  same as r29
   rfc_slice   views/rfc_slice.lef              f673ae4619a25466...  same as r29
   rfc_slice   views/rfc_slice_slow.lib         b365f5dfe037e3ce...  same as r29
   rfc_slice   views/rfc_slice_fast.lib         6550616b03e51806...  same as r29
   rfc_slice   views/rfc_slice_typical.lib      68fb6e890c430171...  same as r29
   rfc_slice   views/rfc_slice_slow.latency     21c2d7078fd6120d...  same as r29
   rfc_slice   views/rfc_slice_fast.latency     e07810a0e5a7c38f...  same as r29
   rfc_slice   views/rfc_slice_typical.latency  b43a8009bf29882d...  same as r29

So this machine's tools rebuild the slice file for file at the pinned 8
threads, as the faster machine did.

3. Why it was stopped
=====================

The slice's flow took 3.2 times as long as in run r29. Run r29 took 218
minutes from an empty build; at that ratio release 1.2's run, which adds
the grid change and a second sign-off configuration of the top, would
take about 12 hours, longer than a working session on this machine lasts,
and a session's end ends every run. The stages' thread counts are pinned,
since a stage repeats its database exactly only at a fixed count, so more
threads would not rebuild release 1.1's files. The run was stopped, and
the machine given to CI on the same code: .ci/run on a fresh clone of
833d1f6 (866d6ab with two record commits) with an empty HOME gave ci: 14
passed, 0 failed in 1715 s, from 10:12 to 10:40, where a clone of release
1.1 took 950 s on the faster machine.

4. Continued in its build folder
================================

After CI, the stopped run's clone and build folder were used again, no
longer as a release: make top-final (7 threads) took the top's start
layout on from its placement, and beside it make
signoff-level-rfc_slice SIGNOFF_FLAGS=--release (8 threads) signed the
slice off, from 10:41 UTC.

The slice's whole run, with the release bars, gave the following verdict
from 11:01 to 12:00 (faults and record after it), with setup +23.9 ps
and hold +9.1 ps, 27,327 synthesized cells and 23.33 mW, release 1.1's
figures:

.. code-block:: text

   SIGNOFF PASS rfc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's start layout repeated run r29's databases:

.. code-block:: text

   manacor_rfc base/3_place.odb        390466aa4bbec43d...  same as r29
   manacor_rfc base/4_cts.odb          0ec85c10e69dc8eb...  same as r29
   manacor_rfc base/5_1_grt.odb        88841914b6d6e630...  same as r29
   manacor_rfc base/6_final.odb        c428b1e24ee8b909...  same as r29

The top's placement had been stopped in its global placement with the
run, and make began it again from the last database written (3_2); the
same files came out. The top's detailed routing took 56 minutes, and its
start layout ended at 12:17 UTC, both jobs with exit status 0; the start
layout's post-route ECO, the functional ECO, the grid change and the
top's sign-off were not run.

5. What it does not give
========================

No sign-off verdict, hand-off view, own check or exit status of release
1.2 comes from this run. The grid change's figures stay those of run r30,
in a working build on release 1.1's files (runs/r30_grid_eco.rst). Release
1.2 is to be made by the same command from a fresh clone of its commit on
a machine that ends it within a session, as fast as the one of run r29.
