.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

==========
Runs table
==========

Every run that decided something is listed in the following table. Slack
is in ps at the slow corner (setup) and the fast corner (hold), from
placement parasitics with ideal clocks until the clock tree is built. Area
is the standard cell area without taps, at the top without the slices. A
dash marks a figure that the stage does not give, and the commit is that of
the RTL (r03 ran before the packer and survivor edits of 72247ce), and
the flow scripts of r02 to r06 were not yet committed. Runs r03 to r05 are recorded
together in r03_top_fences, the others each under their own name. From
r08 on, a routed stage gives the slack of its sign-off run. For r09, setup
is from placement and hold from the clock tree's repair, and the overflow
is the count of overflowed gcells at the tenth iteration of global routing.
r10 was a trial of the stitching order and was not adopted. r11 ran on the
slice views of r08 in an outline sized for them (517.32 x 258.66 um), and
its TNS is the sum of the setup misses of the func mode at SS. r13 ran the
flow of commit 475c6d5 without its leaf balancing and scan input buffers,
r14 is the flow of the commit that added its record, and r15 was a trial
that stopped in hold repair after the tree. r16 gave the broadcast bus one
register set per column and overflowed in global routing (the overflow is
the count after 25 extra iterations), r17 is the new clock structure routed
with one register set, and r18 is r17 after the post-route ECO stage; the
three are recorded together in r17_top_clock_structure. The slice's row
r12 gives the figures of its recorded sign-off run, which ran again on the
same layout with the later bench and gave SIGNOFF PASS. r19 to r21 ran on a
new machine from an empty build/, on the slice rebuilt there from the
commit and settings of r12 (its sign-off run gave r12's figures and SIGNOFF
PASS): r19 at 8 threads, r20 with one more delay cell at each group root of
the top's clock at 7 threads, and r21 as r20 with long clock leaves split
at the tree stage. The three are recorded together in r19_top_closure, and
their slack is that of the sign-off command where a sign-off run read the
layout, else of the flow's extraction before the ECO. Runs r21 to r23
(views written at the top's conditions, long leaves split, early port
register delayed) are recorded in r22_slice_views; r22's slack is the
ECO's own on the flow's extraction. r24 is release 1.0: one make signoff
of both levels from a fresh clone with build/ empty, with the release
bars, which rebuilt the layouts of r12 and r23 file for file; it is
recorded in r24_release. r25 ran make signoff's new order (the slice's
sign-off beside the top's ECO, the own checks side by side) on a copy of
r24's build, from the ECO on, and is recorded in r25_signoff_order. r26
is release 1.0.1: one make signoff from a fresh clone of 1ab8369 beside
the locked specification with build/ empty, which rebuilt r24's databases
file for file; it is recorded in r26_release. r27 is not a layout run, and
its row has no layout figures: the slice's pass hand-over by exhaustive
reachability on the RTL (make handover-reach) as the CI lane of a fresh
clone of 5a153bf ran it (smallest margin 31 cycles), recorded in
r27_handover_reach. r28 is the functional ECO of the BIST start wait (make
top-func-eco) on r26's routed top in a working build, with the ECO'd top's
sign-off run, own checks and hand-off; its slack is the sign-off command's,
and it is recorded in r28_func_eco. r29 is release 1.1: one make signoff
from a fresh clone of 15833c8 beside the locked specification with build/
empty, which rebuilt r26's slice and start database and r28's ECO'd top
file for file; it is recorded in r29_release. r30 is the grid change of
the top (make top-grid-eco: the M8 and M9 bump straps widened from 1.6 to
2.0 um by a metal-only stage) on r29's routed top in a working build,
with the breakdown of the static drop before and after, the changed top's
sign-off run and the own IR check; its slack is the sign-off command's,
and it is recorded in r30_grid_eco. r31 is release 1.2's run from a
fresh clone of 866d6ab, stopped after the slice's flow and views (the
same files as r29's), since on this machine it could not end within a
session; continued in its build folder, no longer as a release, it
signed the slice off and rebuilt the top's start layout as r29's files.
Its row gives the slice's sign-off figures, and it is recorded in
r31_release. r32 is release 1.2: one make signoff from a fresh clone of
866d6ab beside the locked specification with build/ empty, on a faster
machine of the same kind, which rebuilt r29's slice and ECO'd top and
r30's grid change file for file; it is recorded in r32_release. r33 is
the control interface ECO (make top-ctrl-eco) on r32's routed top in a
working build, with the slice's sign-off under its new constraints; the
slice's row gives its sign-off figures, and the top's the ECO stage's own
extraction, since the top's sign-off run had not ended when it was
recorded in r33_ctrl_eco. r34 is the control interface ECO's top signed
off in r33's build: the ECO stage run again to the same files, the top's
whole sign-off run, the own checks and the hand-off; its slack is the
sign-off command's, and it is recorded in r34_ctrl_signoff. r35 lays
out the control interface ECO again, with Test-Logic-Reset clearing on
the edge that enters it, and signs it off in the same build; it is
recorded in r35_tap_reset_entry. r36 is one plain make signoff (no RUN,
no release bars) from a fresh clone of f90323e beside the locked
specification with build/ empty, which rebuilt r32's and r35's databases
file for file and ended with the hand-off named by the commit; its rows
give the sign-off command's figures, and it is recorded in
r36_plain_signoff.

=====  ===========  ==========  ========  ========  ========  ========  =====  ==========  ========
Run    Level        Stage       WNS       TNS       Hold      Overflow  DRC    Area (um2)  Commit
=====  ===========  ==========  ========  ========  ========  ========  =====  ==========  ========
r01    rfc_slice    synthesis   --        --        --        --        --     3,800       4492d14
r02    rfc_slice    placement   +89.8     0         -8.3      --        --     4,044       72247ce
r03    manacor_rfc  global pl.  failed    --        --        --        --     --          6bf76ee
r04    manacor_rfc  legalize    failed    --        --        --        --     --          72247ce
r05    manacor_rfc  legalize    failed    --        --        --        --     --          72247ce
r06    manacor_rfc  placement   -2.7      -2.7      -6.9      --        --     1,845       72247ce
r07    both         RTL read    failed    --        --        --        --     --          62fea55
r08    rfc_slice    routed      +17.1     0         +9.7      0         0      4,610       e1fcc5a
r09    manacor_rfc  global rt.  +18.4     0         +14.9     9,315     --     --          a11cd13
r10    rfc_slice    clock tree  +22.7     0         -1.2      --        --     --          edae543
r11    manacor_rfc  routed      -62.5     -482      -18.7     0         0      2,175       ce8c7ce
r12    rfc_slice    routed      +23.9     0         +9.1      0         0      4,416       ce8c7ce
r13    manacor_rfc  routed      +18.2     0         +21.8     0         0      2,610       475c6d5
r14    manacor_rfc  routed      -6.2      -10.8     +0.9      0         0      2,777       7342a55
r15    manacor_rfc  clock tree  failed    --        -23.0     --        --     --          --
r16    manacor_rfc  global rt.  +1.4      --        +7.6      51        --     --          9d312b3
r17    manacor_rfc  routed      -28.2     -47.7     -7.2      0         0      --          94492b5
r18    manacor_rfc  ECO         -35.0     -83.6     +2.4      0         0      2,374       cfdd285
r19    manacor_rfc  routed      +0.1      0         -5.7      0         0      --          b630340
r20    manacor_rfc  ECO         +1.1      0         +8.1      0         0      2,365       ee94aea
r21    manacor_rfc  global rt.  +5.2      0         +10.0     0         --     --          05963f5
r22    manacor_rfc  ECO         +8.1      0         +10.0     0         0      --          6701bb5
r23    manacor_rfc  ECO         +3.9      0         +9.9      --        0      2,402       6701bb5
r24    rfc_slice    routed      +23.9     0         +9.1      --        0      4,416       0c20676
r24    manacor_rfc  ECO         +3.9      0         +9.9      --        0      2,402       0c20676
r25    rfc_slice    routed      +23.9     0         +9.1      --        0      4,416       3b53a50
r25    manacor_rfc  ECO         +3.9      0         +9.9      --        0      2,402       5cefdfc
r26    rfc_slice    routed      +23.9     0         +9.1      --        0      4,416       1ab8369
r26    manacor_rfc  ECO         +3.9      0         +9.9      --        0      2,402       1ab8369
r27    rfc_slice    RTL reach   --        --        --        --        --     --          5a153bf
r28    manacor_rfc  func. ECO   +3.9      0         +9.8      --        0      2,405       3c28f3e
r29    rfc_slice    routed      +23.9     0         +9.1      --        0      4,416       15833c8
r29    manacor_rfc  func. ECO   +3.9      0         +9.8      --        0      2,405       15833c8
r30    manacor_rfc  grid ECO    +3.8      0         +9.9      --        0      2,405       866d6ab
r31    rfc_slice    routed      +23.9     0         +9.1      --        0      4,416       866d6ab
r32    rfc_slice    routed      +23.9     0         +9.1      --        0      4,416       866d6ab
r32    manacor_rfc  grid ECO    +3.8      0         +9.9      --        0      2,405       866d6ab
r33    rfc_slice    routed      +23.9     0         +9.1      --        0      4,416       58a9858
r33    manacor_rfc  ctrl. ECO   +3.8      0         +10.0     --        0      --          58a9858
r34    manacor_rfc  ctrl. ECO   +3.8      0         +9.8      --        0      2,406       dca173c
r35    manacor_rfc  ctrl. ECO   +3.8      0         +9.8      --        0      2,407       d3c2501
r36    rfc_slice    routed      +23.9     0         +9.1      --        0      4,416       f90323e
r36    manacor_rfc  ctrl. ECO   +3.8      0         +9.8      --        0      2,407       f90323e
=====  ===========  ==========  ========  ========  ========  ========  =====  ==========  ========
