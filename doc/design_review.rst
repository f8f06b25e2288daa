.. ============================================================================
.. design_review.rst  Plan review findings and their coverage
.. ============================================================================

=========================
Manacor-RFC design review
=========================

1. Findings
===========

The plan was reviewed before design work against the requirements alone,
with each fault shown by a concrete case. A second reading of the plan added
the cases S1 to S5, and the design work found the cases D1 to D3. The
floorplan change of run r11 (wider east and north strips, a larger slice
core) was reviewed in the same way against the requirements and the plan,
which gave the cases P1 to P4. The top's clock structure of run r16 (trunk,
slice spine and one branch root per group of top registers) and the fix of
the broadcast bus were reviewed the same way before their runs, which gave
the cases C1 to C7. A review of the routed runs r12 and r14
against the specification's limits gave the cases F3 to F6 and F8; its
cases F1, F2 and F7 are C2, C1 and C4 here. Release 1.0 (run r24) was read
as an integration team reads a hand-off, which gave the cases H1 to H7;
H1.1 to H1.8 answer the surviving mutants of r24 (numbered as its mutant
lists number them), and H1.1 replaces an earlier row that took bit 24 of
the winner compare for a test gap. The work on them found H8 and H9. H8 is
fixed in release 1.1 by a functional ECO on the routed top, and H10.1 to
H10.6 give what such an ECO can break in a signed-off layout and the check
that covers each; every check that those rows name passed in release
1.1's run r29 on the rebuilt ECO'd top (runs/r29_release.rst). A reading
of release 1.1 found its static IR margin too thin (H11); release 1.2
fixes it by a metal-only grid change on the routed top, and H11.1 to H11.6
give what such a change can break and the check that covers each. A
reading of release 1.2 found three faults in the top's RTL and scan_en
untimed at sign-off (H12); they are mended in the RTL and the constraints
and carried into the routed top as a second functional ECO, and H13.1 to
H13.6 give what that ECO can break and the check that covers each. A
reading of that change found the Test-Logic-Reset mend one tck edge late
(H12.5). The
findings, their fixes and the test or run that covers each are given in
the following table. Bench runs are named by their plusargs.

=====  ===========================================  ========  ========================================  ==========================================
ID     Failing case                                 Severity  Fix                                       Covered by
=====  ===========================================  ========  ========================================  ==========================================
R1     Eight back-to-back beats put 1,280 bits      high      one-block staging buffer per slice, one   bench test=hold and test=workload,
       into a slice that writes 64 bits a cycle               credit per block and slot, ingest at the  staging overflow assertion in ingest
                                                              lowest port priority
R2     Partial groups at frame ends each take a     medium    one round robin across frames, pass       bench test=frames (1, 5, 33, 100 blocks)
       full 512-cycle pass                                    starts with the blocks that are in
R3     rst_n just before the status capture         high      request held until the result is loaded,  bench test=bist_stuck (rst_n around the
       turns a fail into a pass, a start during               result captured into tck registers        capture, start during rst_n)
       rst_n is lost
R4     A TRST pulse with TCK stopped leaves the     high      TAP controller and IR cleared             bench test=reset_tap, with a stuck bit in
       BIST instruction active                                asynchronously by trst_n                  every SRAM, so that the status that
                                                                                                        trst_n clears is not zero
R5     A registered ready accepts a beat in         high      synchronized reset gates every ready and  bench test=reset_core, test=reset_axi,
       reset, gated registers miss a sync reset               valid, forces clock gates open            test=reset_all, four-state reset run
R6     A 36 um centre spine is a channel three      high      slice array on a 45 um south band that    own floorplan check in CI
       times the 12 um limit                                  holds the keep-out
R7     A divided aclk in shift mode loses every     high      aclk delivered undivided in shift,        scan shift simulation with aclk = clk
       second bit of chains into the aclk domain              stated in the integration notes
R8     The centre channel needs 113% of its M4      medium    output bus cut to 64 bits, scan and       top global route congestion map
       and M6 tracks                                          north-bound nets on M7
R9     Trellis stage 3 holds a subtraction and a    medium    error formed from the residual in stage   placed timing of the slice at SS
       square (about 950 ps at SS)                            2, stage 3 holds only the square
R10    A 1.8% top IR share holds only at low        medium    0.3% slice and 2.1% top, bumps modelled   signoff ir at both levels, own IR run at
       power density                                          as pad-sized sources on M8 and M9         1.25 x the worse workload
S1     An asynchronous reset assertion changes      high      resets synchronized in assertion and      bench test=reset_core and test=reset_axi,
       pix_ready inside the encoder's setup                   release, ports gated by register outputs  crossings check
       window
S2     A core reset in mid-block leaves both        high      both neighbours abandon a partial block   bench test=reset_core at every beat
       streams misaligned                                     and restart at beat 0, stated in the      position of both streams
                                                              interface specification
S3     clk to aclk pin skew breaks hold on          medium    20 ps maximum skew in the integration     SDC inter-clock uncertainty in every mode
       crossings between the related clocks                   notes, added to the inter-clock
                                                              uncertainty both ways
S4     test_mode on the ICG test enable hides       medium    ICG test enable driven by scan_en         clock gate wrapper, capture-mode timing
       stuck clock-gate enables from scan
S5     A core reset just after BIST ends clears     high      done and fail bits kept out of rst_n      bench test=bist_stuck (rst_n in each cycle
       the fail bits before the TAP loads them                until the TAP has loaded them             around the capture)
D1     Registers start at random in gate            medium    assertions hold once rst_n has been low   signoff gatesim at the slice (three random
       simulation, and the synchronized reset arms            for four cycles in a row                  starts and all ones)
       the assertions before it has reached the
       slices
D2     The OR of the returned words folds into      high      words merged one column at a time, the    runs r09 and r11, congestion map of the
       wide gates and the merger FIFO fills the               whole merger fenced into a 30 um east     centre channel
       channel's east end, so top global routing              strip
       overflows
D3     A serpentine scan order links flops on       medium    chains stitched one clock group at a      runs r10 and r12, floorplan check on the
       different clock branches, which takes 4,000            time, core sized for the tree's hold      placed and final slice
       hold buffers and lifts slice utilization to            buffers
       59.9%
P1     The resized slice core holds 51.5% at        medium    the plan states both stages, placement    floorplan check on the placed slice (CI)
       placement, 0.5 points above the check's                near 51.5% and near 55% after the tree,   and on the final slice
       51% floor, and 55% after the tree, not 54%             both held to 51% to 57%
P2     A 10.4 um east strip over the full height    medium    none: a 10 um column would carry the      run r11 (no overflow at 30 um); the
       would hold the merger at 46%, so the 30 um             FIFO's 129-bit write and read buses       narrow strip was not run
       strip costs 7.8% of die area                           along its length; area cost recorded
P3     Returned words of different columns meet     medium    none needed: the column merge is          bench test=hold and test=workload,
       when consecutive requests come back with               combinational, with one register after    assertion one_word_source in the channel
       different latencies                                    the OR, so every column has the same
                                                              latency
P4     cmp_ready reaches output registers spread    low       port budget timed in every mode           signoff timing and early port budgets on
       along a 263 um edge, about 437 ps against                                                        the top
       375 ps by estimate
C1     One register set drives the 160-bit beat     high      the slice view carries a 160 ps slew      top setup and electrical at SS in every
       bus into all eight slices, so the last                 limit on every input, so the flow's       mode; own flat timing
       buffer of the far column's branch drives               repair buffers the bus; one register set
       65 fF, the slice pin sees a 793 ps edge                a column (r16) overflowed the centre
       and setup misses by 6.2 ps (r14)                       channel in global routing and was
                                                              dropped
C2     Delay chains on 1,544 leaves bring the       high      trunk to the hub, a slice spine and one   top run record: latency, delay cells and
       top's registers to the slices' depth; the              root per group of top registers, each     placed cells by kind; hold repair's
       mean latency of 526 ps costs 5% derate on              delayed once at its root                  buffer count
       every unshared clock path
C3     A slice hung by its driving net's latency    high      slices on a symmetric H from the hub,     own cross-level skew check; flat timing
       without the wire to its pin arrives up to              each checked and delayed by its own       of the boundary paths
       81.6 ps late (slices 4 and 5, r14)                     pin's arrival
C4     Port registers on a leaf behind three        medium    the west and east strips each get their   signoff clocks (port register skew)
       long-wire repeaters arrive 111.5 ps late               own root at the strip's centre, so no
       (r14)                                                  leaf of theirs hangs on a long run
C5     A group far from the port (east strip)       medium    every group is delayed to the latest      run record: mean arrival of each group
       could come later than the slices, so                   consumer, slices included, by the same    and slice after balancing
       the slices would need the delay instead                step, in either direction
C6     aclk's 62 registers arrive about 300 ps      medium    aclk delayed at its port to clk's mean,   signoff crossings and timing of the aclk
       before clk's mean, which breaks hold on                unchanged                                 to clk paths in every mode
       the related-clock paths
C7     The slice's own insertion delay of about     low       not changed in this release: the          run record of r16; the slice's latency
       230 ps sets the depth of every top                     slice's tree is balanced against its      breakdown is given in the specification
       branch                                                 gated branches (clock gate and two        (clocking)
                                                              levels)
F3     The own flat-timing check ended without a    high      the check reads every figure of a path    own flat-timing check in every mode and
       verdict in every mode and corner, and the              before the next search (OpenSTA frees     corner, run record flat_timing
       slice's view held each input's setup as one            found paths then); the view's setup is
       figure at a 0 ps edge with no slew limit,              written at a 160 ps edge, hold at 0 ps,
       so -6.2 ps at the top read -142.3 ps flat              and each input pin carries the 160 ps
                                                              as its limit
F4     The own IR check gave 1.73% at 1.25 x the    high      SRAM access power added to the Liberty    own IR check at both levels, run record
       functional workload against the sign-off               power, the drop solved from the layout    ir_drop; fault hot_workload
       command's 1.92% and 1.97% at 1 x, since it             alone, both rails, BIST on all slices
       replaced the SRAMs' power and solved with              against the functional workload, the
       the timer's power loaded                               levels' worst drops added
F5     A slowed ingest write grant changes only     low       latency of a lone block into an idle      bench test=frames, eight lone blocks,
       latency, and no bench run measured it                  design fixed at 958 clk cycles in the     one a slice; the slowed grant gives 977
                                                              specification (Latency)
F6     The BUFx2 at each scan input drives up to    medium    BUFx4 at each scan input; the post-route  signoff electrical at the top
       130 um to its slice and reaches 0.350 ns               ECO repairs slew on sign-off's
       of slew against 0.32 ns at sign-off (r14)              extraction
F8     A post-route ECO at a 20 ps hold margin      medium    hold repaired at its cause by the clock   make top-eco, run r18 (2 delay cells, 0
       placed 1,122 hold buffers in the east                  structure (C2); the committed ECO stage   routing violations), run record eco
       strip and left 157 detailed-route                      repairs the last endpoints at a 10 ps
       violations (r11 trial)                                 margin with delay cells, in two rounds,
                                                              and a routing violation fails it
F9     scan_in is timed at speed in func, capture   high      setup from scan_in dropped in those       make scan-in-exception on the final
       and bist, where scan_en holds every flop               three modes, hold kept; shift times it    netlists (fails in shift); signoff slack
       on D, and missed by 35.0 ps into slice 3               at 100 MHz                                at the top, run r20
       behind the ECO's pin buffers (r18)
F10    Two long leaves of the channel's tree        medium    leaves whose registers span over 60 um    signoff clocks at the top, runs r21 and
       reach 102.1 ps of clock slew at TT                     are split at the tree stage (clustering   r23 (clock slew passes)
       against 60 ps (r17)                                    held to 40 um was not honoured by the
                                                              tree builder, r20: 128.2 ps)
F11    After routing the top's registers arrive     medium    one more delay cell at each group root    own clock-skew check, runs r19 and r20
       11 to 18 ps before the slices' and the                 after the balance at estimate
       row-buffer SRAMs up to 46.1 ps after the
       top's mean against 44.4 ps (r19)
F12    A buffer added at a slice pin over 120 ps    medium    the ECO sizes up the driver of a slow     make top-eco, runs r19 and r20
       cost that in_data path 68 ps of setup                  edge on sign-off's parasitics and
       (r19 ECO)                                              buffers no pin
F13    The slice's views read slice outputs later   high      the view's conditions are set before the  make view-arcs at SS, FF and TT (every
       than the slice gives them: the fast view's             first timing update, hold and setup       arc within 0.0 ps; the old views fail,
       clock-to-scan_out 247.6 ps against                     models in sessions of their own, each     15.4 ps off at FF); own flat-timing
       232.3 ps, since write_timing_model kept the            clock-to-output table anchored at the     check on runs r23 and r24, built on
       SDC's 5% derate, and up to 52 ps after the             slice's arrival at its smallest load,     these views (passes every mode, hold
       early arrival, since the view has one late             the fast view on early arrivals           +4.2 ps at FF)
       arc; hold at the lockup latches read
       +8.1 ps through the view and -8.3 ps flat
       (r20)
F14    merger_rst_n_q, a port register, is          medium    the ECO puts delay cells on the clock     signoff clocks at the top, run r23 (44 of
       clocked 53.6 ps (r20) and 67.7 ps (r21)                pin of a port register over 30 ps before  44 items); ECO logs of runs r22 and r23
       before the mean at SS against 44.4 ps                  the mean at SS until it is within 10 ps
H1.1   Bit 24 of candidate 0's cost stuck at 0 in   low       none needed: the stuck bit only adds      bench test=frames (class high_costs on
       its compare with candidate 1 survives the              candidate 0 as a second winner where      every slice); model tests of the step-1
       slice's draw (survivor 14)                             candidate 1 wins too, the winners merge   trellis; vectors 64 and 256 to 271 already
                                                              by OR so the index stays 1, and           lie in the window and never showed it
                                                              candidate 0's final state is always 0 at
                                                              step 1 (model notes, section 1); the
                                                              deciding compare, candidate 1 against
                                                              candidate 0, gets the class high_costs
                                                              (bits 24 to 26 of a cost set)
H1.2   Bit 13 stuck at 1 in candidate 0's           low       none needed: that path is taken only      model tests test_unit_step_transitions and
       state-1-to-state-1 path cost survives the              where both states come out equal, and a   test_unit_step_states_equal_or_one_apart
       slice's draw (survivor 29)                             raised state-1 cost then changes neither  on every test block, random blocks and
                                                              the next choice nor the final state,      every sample value
                                                              since ties go to state 0 (model notes,
                                                              section 1)
H1.3   next_valid stuck at 0 in the commit term     low       none needed: next_valid is set only by a  the argument alone; no port can show it
       '!next_valid' of the pass control survives             commit, which leaves the pass cycle at
       the slice's draw (survivor 1)                          492 or later, and is cleared at the pass
                                                              end, so it is 0 at every commit point
                                                              (pass idle or cycle 491) and the term
                                                              never decides; the command's proof stops
                                                              at 8 frames, the invariant spans 20
                                                              cycles
H1.4   The survivor memory's write enable stuck at  low       no RTL fault: the stuck enable writes     slice extra bench rfc_slice_tb test=bist
       1 survives the slice's draw (survivor 19)              the expected value on a BIST read, so no  (read expecting 1 over 0, clear, read
                                                              functional port changes (each traceback   again: the mutant gives bist_fail 01
                                                              read takes the old word first, and the    against 11); an extra bench does not count
                                                              pass start rule keeps every word read     at a release
                                                              once before the next pass into that half
                                                              rewrites it), but a second read after a
                                                              clear no longer fails; the test was
                                                              missing, since the top's March C-
                                                              sequencer never issues such a read and
                                                              the shared bench cannot drive the
                                                              slice's BIST port
H1.5   tail_to_back and back_started inverted in    low       none needed, both are equivalent in       make handover-reach (run r27, and CI): 48
       the pass control survive the slice's                   function mode: 98 loads back_base from    searches, every reachable state visited,
       control draw (survivors 98 and 101)                    tail_base in every cycle but the          smallest margin 31 cycles (four then three
                                                              hand-over's, so it differs only once      blocks, five requests); it fails with the
                                                              tail_base takes the next pass's slots at  fault back_end_slow_reach and with
                                                              that pass's end; 101 lets back_started    --margin 40. The slice extra bench still
                                                              toggle, so a second traceback could       checks the hand-over in every run
                                                              start only while a back end is valid and  (test=handover replays the 31-cycle
                                                              a later pass's survivor words wait.       requests)
                                                              Neither shows if every back end is over
                                                              by cycle 491 of the next pass, its
                                                              traceback starts in the cycle it is
                                                              loaded with one pass's survivor words
                                                              waiting, and no pass completes its
                                                              survivor words while a back end is
                                                              valid. make handover-reach proves these
                                                              on the RTL for every pair of pass sizes
                                                              (1 to 4 each, the other slots holding
                                                              blocks that the sink may ask for) under
                                                              every request timing, the second pass on
                                                              time or starting late, and from zeros
                                                              and from one pseudo-random start of the
                                                              registers; the beats' data,
                                                              cfg_cand_enable, the BIST bus and the
                                                              scan ports reach none of them, and beats
                                                              take the row buffer only when no one
                                                              else asks for it, so beat timing counts
                                                              only through the pass sizes and starts
                                                              that the searches cover
H1.6   write_fire stuck at 1 moves axi_bresp while  low       interface: each response field changes    bench test=axi (the mutant fails it: bresp
       axi_bvalid is low after a write whose                  only in the cycle its valid rises and     changed without a new response)
       address is taken before its data, and after            holds between responses; the axi run
       aresetn (top survivor 108)                             drives moving address, data and strobes
                                                              with the valids low and with one channel
                                                              taken first
H1.7   '~bist_mode' stuck at 1 in a slice's         low       none needed: the packer asks for a code   bench test=bist and test=bist_stuck
       code-write grant survives the top's draw               write only while a block holds its slot,  (pixels offered through the whole run,
       (survivor 10)                                          BIST starts only when every slot list is  none taken, fail bits unchanged, blocks
                                                              idle, and no ingest write is granted      correct after rst_n)
                                                              during BIST; the pixel port's refusal
                                                              from the BIST request is now stated
                                                              exactly
H1.8   The last-beat compare stuck at 1 in a        low       none needed: the frame flag of the        the argument alone; no port can show it
       slice's ingest survives the top's control              block's own slot is written 0 on beats 1
       draw (survivor 92)                                     to 7, since the distributor raises
                                                              beat_last on the eighth alone, and its
                                                              true value on the eighth, and it is read
                                                              only when the coded block is requested
H2     The fault inputs that the project writes     low       moved to tests/cases/faults, both         signoff faults at both levels, run r25
       stood in tests/faults, outside tests/cases             sign-off configurations updated           (slice 6, top 5 faults caught)
       where the requirements keep the project's
       own test inputs
H3     CI took 35 minutes at 6 threads in r24's     low       the function checks of both levels run    CI on fresh clones at the defaults (flow 8
       record against an aim of 20, with every                beside the flow lane (slice placement,    threads, function checks 6 each): c092f34
       step run one after the other                           early checks, floorplan check, views,     10 of 10 steps in 909 s, the tree of
                                                              top synthesis), each in its own log       a6a9e49 with the slice's extra bench in
                                                                                                        955 s
H4     The top's timing views held one late         high      each corner written in a hold and a       make view-arcs at SS, FF and TT on the top
       clock-to-output arc per output edge,                   setup session as the slice's views are,   (every arc and input constraint within 0.0
       written at sharp input edges: the fast view            every clock-to-output table anchored at   ps); fault top_view_one_session, which
       read up to 120.8 ps after the early arrival            the top's own arrival with its pin wire   fails at FF; run r25
       (axi_awready), which hides hold misses in              by clock and edge, early in the fast
       the SoC, and setup held no input edge (59.8            view, setup at a 160 ps edge set as each
       ps short at SS for a 160 ps edge)                      input's limit; written before the top's
                                                              sign-off run (make top-timing-views)
H5     make signoff's congestion check wrote its    low       the picture goes into                     git status after run r25 (clean)
       picture over the committed one, so a                   build/signoff-checks; make
       release clone's tree was not clean after               congestion-picture copies a recorded
       the run                                                run's into runs/pictures
H6     make slice-abstract ran the slice's finish   medium    the abstract reads the routed database    make -n slice-final on a finished build
       step again, and the GDS merge dated its                and runs no flow step;                    runs the stamp alone; r23's and r24's GDS
       headers anew, so a slice sign-off taken                scripts/gds_stamp.py sets every library   of both levels identical once stamped;
       before it no longer matched the GDS and the            and cell header of a final GDS to         levels check at the top, run r25; the
       top's levels check failed                              SOURCE_DATE_EPOCH (0 by default) after    slice rebuilt from an empty build gives
                                                              each finish and the ECO                   the same database, views and stamped GDS
                                                                                                        (record r25, section 4)
H7     The ECO averaged the clock latency with its  low       the ECO takes mean_clock_arrival of the   run r25: both ECO rounds repeat r24's
       own code beside the sign-off helper that               helper                                    lines and write r24's databases (SHA-256)
       the SDC's port budgets count from, so the
       two could drift apart
H8     A block whose first beat is taken on the     medium    release 1.1: BIST starts only once the    bench test=bist and test=bist_stuck with
       second or third clk edge after the BIST                request has been seen on clk in each of   +race (first beats on the 1st to 4th clk
       request's tck edge passes the idle check,              the four cycles before the start, so the  edge after the request's tck edge, pixels
       which sees the design three registers late:            idle flag, two cycles behind the pixel    offered through a whole run), which fail
       BIST then runs with the block in its                   port, has seen every block taken before   on edges 2 and 3 with release 1.0.1's
       slice's staging buffer, the block leaves               the input closed, with two cycles spare   start (fault bist_start_unwaited); the
       about 520 ns after the TAP reads done, and             (eco/bist_start.patch); carried into the  race run of make bist-netlist on the final
       the core reset that follows BIST can drop a            routed top as a functional ECO (H10)      netlist and of make bist-rtl, which fail
       block the encoder saw accepted                                                                   on release 1.0.1's netlist and RTL on
                                                                                                        edges 2 and 3 (fault
                                                                                                        bist_start_unwaited_race)
H9     The random run's last phase could set the    medium    the drain keeps its ready rate; seeds 1   bench test=random; seeds 3 to 200 pass
       output's ready rate after the drain had                and 2, which the bench runs, were not     outside the bench
       begun, sometimes to 0, so 28 of the seeds 3            affected
       to 200 ended with blocks missing and no
       mutant
H10    The functional ECO of release 1.1 edits a    medium    make top-func-eco: flow/func_eco.tcl      the rows below
       signed-off layout in place, so it can break            runs eco/bist_start.tcl on the start
       what the layout had earned, as listed in               database, ten cells in free sites beside
       H10.1 to H10.6                                         the sequencer with every start cell
                                                              locked, the four flops on the
                                                              sequencer's leaf clock net, only the
                                                              touched nets routed again
H10.1  A start cell moved, resized or removed by    medium    every start cell locked while the new     signoff frozen: placement, pins, pin_order
       legalizing or by the edit                              cells are legalized; no start cell is     and outline kept (cells_moved 0,
                                                              resized or removed                        cells_removed 0, cells_resized 0)
H10.2  A new clock sink without balance, or a       medium    the new flops hang on the leaf net of     signoff frozen: clock_tree kept but for
       clock cell changed                                     the sequencer's own flops, and no clock   the four new sinks, named with their
                                                              cell is added                             reason; signoff clocks (port register
                                                                                                        skew, clock slew) and slack at every
                                                                                                        corner; make clock-skew across the levels
H10.3  A scan chain broken, reordered or            medium    the new flops are stitched as a run       make scan-sim on the final netlist (every
       unbalanced                                             after the nearest scan flop on the same   chain shifted end to end, lengths); the
                                                              leaf clock, so no lockup is needed        pin table's chain lengths
H10.4  A net left open or shorted by the reroute    high      the touched nets get incremental global   the stage's own log (no open net, 0
                                                              routes and are routed again, and the      violations); signoff routing, drc and lvs
                                                              stage stops on an open net or a routing
                                                              violation (a first run that started the
                                                              incremental router after the edit left
                                                              the edited nets without routes and
                                                              stopped there)
H10.5  Hold missed on the new flops, whose D pins   medium    the post-route repair rounds are run      the stage's paths to each new D pin at FF
       are fed from registers beside them                     again only where timing asks for them     and SS; signoff slack in every mode at
                                                                                                        every corner; make flat-timing across the
                                                                                                        levels
H10.6  The layout's logic differs from the new      high      every net that the edit taps is traced    signoff equiv against the resynthesized
       RTL, or the edit changes logic outside the             to its register, and the gates whose      RTL and rtl against the patched RTL;
       start (the idle flag's inverter also feeds             input moves must reach the sequencer's    signoff gatesim; make bist-netlist's race
       the STATUS read)                                       registers alone (a first edit that moved  run on the final netlist
                                                              the shared inverter's input failed equiv
                                                              on axi_rdata[0])
H11    The top's static drop at 1.25 times the      medium    make top-grid-eco: flow/grid_eco.tcl      make ir-drop (at most 2.70% as stated,
       BIST workload was 2.94% against 3%, and                redraws the M8 and M9 straps 2.0 um wide  below 3% under the stricter reading);
       3.27% with each SRAM accessed in every                 in place of 1.6 on release 1.1's routed   signoff ir at both levels; make ir-
       cycle; the grid change that fixes it edits             top; the breakdown (make ir-breakdown)    breakdown before and after
       a signed-off layout, so it can break what              puts three quarters of the top's drop on
       H11.1 to H11.6 list                                    M9, M8 and their cuts
H11.1  A new strap or cut shorts a signal wire or   high      M8 and M9 carry no signal wire (the top   signoff routing, drc and lvs on the new
       the other supply                                       routes on M2 to M7); pdngen places cuts   GDS; signoff grid
                                                              only where a strap of one net crosses
                                                              one of the same net
H11.2  A cut lands on the wrong net, or a strap is  high      the new grid adds cuts between M7, M8     signoff grid (each supply net in one piece
       left floating                                          and M9 of one net, and keeps the old M7   and fed); signoff lvs; the IR check's
                                                              straps and all below                      solver (every shape of each net connected)
H11.3  A bump off its strap, or the bump list for   medium    the feed points are generated from the    make top-grid-sources-check (the committed
       sign-off left at the old grid                          new grid by scripts/power_sources.tcl,    list equals the generator's on the new
                                                              with the bumps where they stood, 50 um    database); power_sources stops on a bump
                                                              apart, none on the keep-out               with no strap under it
H11.4  A layer below M8, a cell or a pin of the     high      the script removes only M8, M9, their     signoff frozen against release 1.1's
       start changed                                          cuts (V7, V8) and the M9 supply pins,     database: netlist, placement, clock_tree,
                                                              and counts every other shape before and   pins, pin_order, outline, and the layers
                                                              after                                     M1 to M7 with V1 to V6 (goals: no cell
                                                                                                        added, moved, resized or removed)
H11.5  A signal wire's parasitics change under a    medium    the wider M8 straps add coupling to the   signoff parasitics and slack on the new
       wider strap, and with them timing                      M7 wires below them; no wire moves        extraction in every mode at every corner;
                                                                                                        make flat-timing; signoff record (figures
                                                                                                        within 2% of the recorded run)
H11.6  Metal density or width over the rules on     medium    2.0 um is the technology LEF's widest on  signoff routing (technology LEF rules) and
       the wider straps                                       M8 and M9, with 2.0 um between straps     drc (the kit's deck) on the new GDS
H12    Release 1.2's control interface had three    medium    eco/ctrl/ctrl_faults.patch, carried into  the rows H12.1 to H12.4 and H13
       RTL faults and untimed scan_en, given in               the routed top by an ECO (H13), and
       H12.1 to H12.4                                         the constraints of both levels
H12.1  Test-Logic-Reset reached by TMS kept a BIST  medium    Test-Logic-Reset clears the request and   bench test=bist +race +tap_reset_request
       request and the TAP's held result, so a                the held done and fail bits, as trst_n    (request dropped before its run and after
       run could go ahead and, with tck stopped               does                                      its start, with tck stopped, with blocks
       after it, leave the pixel input closed                                                           held) and test=reset_tap, which fail
       through every core reset                                                                         without the mend (fault
                                                                                                        tap_reset_request_kept)
H12.2  An address with bits 1:0 not 0 answered      medium    the read decode, the write decode and     bench test=axi +axi_address_bits (every
       SLVERR, though the interface ignores them              the CTRL write select compare bits 11:2   register at offsets 1 to 3, both channel
                                                              alone                                     orders), which fails without the mend
                                                                                                        (fault axi_address_bits_decoded)
H12.3  axi_bvalid and axi_rvalid stayed 1 on the    medium    both valids are gated by aresetn itself   bench test=reset_axi +axi_reset_valid
       first three aclk edges at which aresetn was            in front of their ports, and their        (eight fall phases, both valids, at every
       low, against AMBA AXI's rule for a slave               release stays synchronized; the path      aclk edge and just after the fall), which
       in reset                                               from aresetn has its own bound            fails without the mend (fault
                                                                                                        axi_valid_reset_late); signoff timing of
                                                                                                        the bound
H12.4  scan_en held by case analysis in every       medium    shift mode keeps case analysis on         signoff slack and clocks in shift mode at
       sign-off mode, so no path from it was                  test_mode alone, so scan_en is timed as   both levels (scan_en into every SE pin and
       timed at either level, nor in the hand-off             data at 10 ns against its port budget;    clock gate test enable); the hand-off SDC
       SDC                                                    the flow's own mode is unchanged          of the shift mode
H12.5  The mend of H12.1 cleared one tck edge       medium    the clear also acts on the edge that      bench test=reset_core +tap_reset_entry
       after Test-Logic-Reset was entered, so                 enters the state, from Select-IR-Scan     (five TMS cycles from Capture-DR,
       five TMS cycles from a state five steps                with TMS at 1; the layout change gates    Shift-DR, Pause-DR, Capture-IR, Shift-IR
       away, with tck stopped after them, kept                the cleared registers with state_q[0]'s   and Pause-IR, tck stopped, blocks held),
       the request and let the run go ahead                   D input as well as its output             which fails without the mend (fault
                                                                                                        tap_reset_entry_late); signoff equiv
H13    The control interface ECO edits release      medium    make top-ctrl-eco: flow/func_eco.tcl      the rows below
       1.2's signed-off top in place, so it can               runs eco/ctrl/ctrl_faults.tcl, 25 cells
       break what H13.1 to H13.6 list                         in free sites, no register added, only
                                                              the touched nets routed again
H13.1  A start cell moved, resized or removed, or   medium    every start cell locked while the new     signoff frozen against release 1.2's
       a clock cell or sink changed                           cells are legalized; no flop is added,    database: placement, pins, pin_order,
                                                              so the clock tree keeps its sinks         outline and clock_tree (goals
                                                                                                        cells_moved, cells_resized and
                                                                                                        cells_removed at 0)
H13.2  A tapped net is not the signal the edit      high      each tapped net is traced to its          signoff equiv against the resynthesized
       means, or a moved input reaches logic                  register or port through buffers alone,   RTL; signoff gatesim; the stage's log
       outside the change                                     the address gates' loads are listed and   (each tap, pin and net)
                                                              checked, and their outputs must reach
                                                              the register slave alone
H13.3  A scan chain broken: aw_addr_q[1:0] lose     medium    the two flops stay on their chains; only  make scan-sim on the final netlist
       their decode load but stay chained                     their decode input moves to a tie cell
H13.4  A net left open or shorted by the reroute    high      the stage stops on an open net or a       the stage's own log (0 violations);
                                                              routing violation                         signoff routing, drc and lvs
H13.5  Timing of the new gates: the TAP's D pins,   medium    the TAP's clear gates sit beside their    signoff slack in every mode at every
       the valids' path to their ports, and the               flops on tck; the valid gates beside      corner, with the aresetn bound; make
       new path from aresetn                                  their output buffers                      flat-timing across the levels
H13.6  The top's timing views misstate the new      medium    scripts/handoff_liberty.tcl moves each    make view-arcs at SS, FF and TT, which
       path from aresetn to the two valids, or                combinational arc to the top's own late   compares every combinational arc and
       read its bound as a setup arc                          delay with the pin wire; make view-arcs   fails on a top path that the view lacks;
                                                              leaves every path end at a port out of    fault top_view_through_unanchored
                                                              the input constraints
=====  ===========================================  ========  ========================================  ==========================================

2. Checked and found to hold
============================

The review also worked through the following and found no fault: the 512-bit
layout for every candidate, 27-bit costs, 20 words a block and 240 of 256
row-buffer words, the port use of 304 of 512 cycles on the row buffer and 254
on the survivor memory, code write-back trailing the sample reads, survivor
halves never needed twice, blocks leaving in input order, the port budgets and
the edge pin counts.
