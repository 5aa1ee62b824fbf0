Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each fault below was shown with a concrete failing
case, and the plan was changed as the fix column says. A second reading of the
plan added the cases R-1 to R-3. Release 1.1's change, the ``DISABLE``
register, was reviewed in the same way before its RTL patch was written, by a
reviewer given only its specification change, the ECO's plan and the interface
specification, which gave ECO-1 to ECO-6. The plan of the 1.0 GHz speed grade
(release 1.2) and release 1.3's change, which keeps a stall pulse in a clear
requested over the ring out of ``LOOKUP_STALLS``, were reviewed in the same way
and gave SG-1 to SG-5 and ES-1 to ES-4. The spare-cell plan of release 1.4 gave
SP-1 to SP-5. Two faults of release 1.4, found by a directed case at the ports
and by reading the clock report against the statement of work rather than by
a review, gave RW-1 and CK-1. The last column names the test or run
that covers each fault.

================ ======== ============================================= ============================================= =============================================
Id               Severity Failing case                                  Fix                                           Covered by
================ ======== ============================================= ============================================= =============================================
DR-1             high     64 taken branches in 64 regions are           A failed allocation starts a reclaim of one   Testbench run ``reclaim``
                          installed and never run again. Every later    region, chosen by a rotating pointer. The
                          branch in a 65th region finds no free entry   region leaves the search and the update path
                          and is dropped, so the block stops learning.  walks the sets in free bank cycles until its
                                                                        count is zero.
DR-2             high     An update reads a row, a clear zeroes it,     The clear drains first: readies drop, the     Testbench run ``clear``
                          then the update writes its stale word back.   write in flight completes, a reclaim is
                          A lookup accepted as the clear starts reads   abandoned, queued updates are discarded and
                          a row that the clear is driving.              counted, and the lookup pipe empties.
DR-3             high     The kit's macro model ORs each write into     The project's own macro models write whole    Four-state run after reset, and the
                          the old word and drives X with the chip       words and hold read data, and are named for   invalidation case of testbench run
                          enable low, so an invalidation leaves the     every simulation.                             ``random``
                          valid bit set and ``pred_hit`` is unknown.
DR-4             high     ``rst_n`` falls and the registered readies    Each ready is its register ANDed with the     Testbench run ``resets``
                          still accept a transfer while the logic is    inverse of the synchronized reset. The ring
                          in reset. The ring node forwards a request    node's copy of the core state resets to busy,
                          to a core in reset.                           and a request caught by a reset gets an
                                                                        error.
DR-5             high     A ring register whose clock gate is enabled   The synchronized reset is ORed into every     Testbench run ``resets`` (register reads
                          only by its write strobe keeps its power-up   clock-gate enable, and the clear into the     after reset) on RTL and on the netlists from
                          value through reset.                          region entries' enables.                      random and all-ones starts
DR-6             high     With two 84 um macro rows, a 1.5:1 core at    The spine height and the west region's width  The floorplan run at the first synthesis
                          54% is 185 to 189 um tall, so a fixed 20 um   are derived from the outline, and long
                          spine and a 285 by 190 um die cannot both     east-west buses route on M5 to M7 over the
                          hold.                                         macros.
DR-7             medium   Region entries move the cell count by only    Synthesized, placed and final counts are      Cell counts at the first synthesis and
                          about 3,000 cells over the allowed range,     recorded apart, and ``REGION_ENTRIES`` is set placement, in the run records
                          while hold buffers and the tree add more.     to come nearest 48,000 placed cells.
DR-8             medium   Update registers at the far end of the spine  Port registers are placed within 45 ps of     The clock measurement on the routed layout
                          arrive 60 ps after the mean clock arrival,    the mean arrival at every corner. Each        and sign-off's clock check
                          outside the 55 ps window. A stitched          ``scan_out`` is ANDed with ``scan_enable``.
                          ``scan_out`` toggles in functional mode.
DR-9             medium   The Liberty view already charges 2.55 mW a    ``macro_mw`` adds 1.45 mW to each             Sign-off's power and IR checks
                          macro, so adding 4 mW counts 6.55 mW.         ``fakeram_256x128`` and nothing to the
                                                                        ``fakeram_256x64``.
R-1              high     A reclaim walk reads a set, an update reads   The walk and the updates share one sequencer. Testbench run ``reclaim`` (updates to the
                          the same set, the walk writes its copy, then  A walk step starts only when no update is     walked sets during the walk, counts checked
                          the update writes its stale copy back. A      between its read and write, and no update is  against the array)
                          way revives and a count goes wrong.           taken until the walk step has written.
R-2              medium   The ring has no ready, so a second request    The ring carries one outstanding request at   Testbench run ``ring``
                          during a four-phase handshake, or a response  a time. A response waits for a free slot, and
                          that meets a forwarded packet, has no stated  a second request for the node is dropped.
                          outcome.
R-3              medium   Acknowledge and busy of a ring-requested      For a clear requested over the ring, the core Testbench run ``clear`` (every clear
                          clear cross in separate synchronizers, so     shows busy only after the request's handshake response is a success)
                          busy can arrive first and the clear is        has completed. A core reset shows busy at
                          answered with an error.                       once.
ECO-1            high     The plan clocked the two DISABLE flip-flops   The flip-flops take the ungated leaf that     Testbench run ring (core reset while a field
                          from the leaf net of reading. Read as the     clocks reading, and keep their value through  is set, and the reset check of both bits) on
                          gated answer clock, a core reset never        the AO22. The edit script fails unless that   the ECO's final netlist in sign-off's gate
                          reaches them, since reading is 0 during a     net leads back to clk through buffers only.   simulation; sign-off's equiv and rtl checks
                          reset and their reset comes through D, so                                                   at the ECO level
                          DISABLE = 3 survives the reset.
ECO-2            medium   1.0 never reads ring write data bits 31 to 1, The ECO adds ring_wdata[1] beside bit 0,      Testbench run ring (read-back of each bit
                          so synthesis dropped their registers. The     under the request gate, behind a hold cell    alone); scan-shift simulation of the ECO
                          plan loads LEARNING from ring_wdata[1], which like bit 0's, and after it in the ring chain. layout (ring chain of 102); sign-off's equiv
                          the routed database lacks.                                                                  check
ECO-3            medium   The rule by which the bench checks            The interface specification states that       Testbench run ring, traffic part (14 writes
                          predictions still rules out versions as in    dropped branches make no version, that        amid random lookups and branches), in the
                          1.0. A forced miss rules out the version that predictions to which PREDICTION applies rule  white-box build (make eco1-bench-configs) and
                          a later lookup may still return, and a        nothing out, and that between request and     the port build (sign-off's bench)
                          dropped branch counts as an update that       response either setting may apply, with one
                          replaced a version.                           change.
ECO-4            low      Three sentences contradicted the table of     The sentences follow the table: each field    Testbench run ring, write-edge part (a
                          write effect: both fields said to change in   changes once, LEARNING one cycle before       prediction and a branch in every cycle from
                          one cycle, predictions said to be 0 while the PREDICTION; the Lookup section refers to the  four before to four after the write edge) and
                          bit is 1 (not so in the first cycle after the predictions to which the bit applies; both    a core reset at 11 points of a write's
                          write edge), and read-back and port behaviour statements hold unless a core reset           transfer
                          that a core reset just after a write breaks.  intervenes.
ECO-5            low      The plan quoted 1.0 slacks of other paths for The nets are timed as single-cycle paths with Sign-off's slack check at the ECO level; ECO
                          the two long nets, while the specification    no exception, and the run record gives each   1 run record
                          fixes single-cycle outcomes.                  new path's slack after the ECO.
ECO-6            low      Software that reads 0x0A during a reset or a  The register map tells software to read       Testbench run ring, clears-and-resets part
                          clear gets an error from 1.1 too, and takes   DISABLE after a successful read of ID with no (requests during a reset or a clear refused)
                          the block for 1.0.                            clear requested since.                        and register part (reads after the clear)
SG-1             high     The plan let coverage and mutants of the 1.1  In 1.2 the ``saturate`` run fails at 1.0 ns,  Sign-off's coverage and mutants on release
                          copy stand for the grade, with the survivors  so neither could be measured at the grade's   1.3's configuration at 1.0 ns
                          listed in the document Jararaca-BTB           period.
                          testbench.
SG-2             medium   The hand-off rules copied every               The grade's constraints are kept in a folder  ``make signoff`` rebuilding 1.0 and 1.1 to
                          ``constraints/*.sdc`` and read                of their own, and each level has its own      their manifests, and sign-off's rebuilt check
                          ``btb_$mode.sdc`` by name, so a 1.0 ns SDC    hand-off rules.
                          would have entered the released views.
SG-3             medium   A fresh layout in the frozen outline fails    The grade keeps 1.1's placement.              ``make 1ghz-check-floorplan-final`` and
                          the 54% floorplan check once synthesis at 1.0                                               ``make 1ghz-scan-shift`` on the grade's
                          ns adds logic.                                                                              layout
SG-4             medium   CI would have run early sign-off on one level Every level keeps its lock, design, bench and The landing test (CI)
                          only.                                         early sign-off steps in CI.
SG-5             low      At 1.0 ns the 10 ns ring clock is an exact    The runs at 1.111 ns sweep the alignment.     Release 1.3's drifting-ring runs at 1.0 ns
                          multiple of the core period, so the crossing  This missed a case, because the one alignment
                          is simulated at one alignment.                at 1.0 ns met a clear starting on a stall
                                                                        pulse, which no run at 1.111 ns had met.
ES-1             high     Gating the event by ``clear_active`` alone    The event is gated by ``clear_request |       The three cases of the new run
                          misses a stall pulse in the cycle of          clear_active``, and the interface             ``clear_stall``, and the sign-off fault that
                          ``clear_request``. It makes ``fetch_ready`` 0 specification states the rule.                gates by ``clear_active`` alone
                          one cycle before the clear does, in the cycle
                          in which ``upd_ready`` falls for the clear.
                          The released bench takes that cycle as the
                          clear's first and counts no stall, so the
                          counter still reads one too many.
ES-2             medium   The released bench already holds sign-off's   The new runs are an extra bench in release    The design check of the 1.3 level in CI
                          twelve runs, so runs added in the design      1.3's sign-off configuration, and ``make
                          description fail the design check.            eco2-clear-bench`` runs them at 1.111 ns and
                                                                        1.0 ns.
ES-3             medium   ``make signoff`` cannot give SIGNOFF PASS at  The release bar is that 1.0, 1.1 and 1.3      ``make signoff`` of release 1.3 in a clean
                          every level while 1.2 stays open on its       pass, and that 1.2 stays open on exactly its  clone
                          listed erratum.                               four pending rows.
ES-4             low      In simulation without delays, moving the ring The ring period is not a multiple of the core The drifting-ring runs and their count of the
                          clock's start within one core cycle gives at  period (10.05 ns).                            cases met
                          most two edge orders, so a sweep of start
                          times repeats cases.
SP-1             high     Sign-off's frozen check counts new nets as    ``nets_rerouted`` is bounded to exactly the   Sign-off's ``frozen`` and ``goals`` of the
                          rerouted, and each group adds two tie nets,   map's tie-net count. The tie nets are routed  1.4 level
                          so a bound of 0 fails. The router also moves  alone in a session where every other net's
                          neighbours and clock trunks.                  wiring is held as special wires.
SP-2             high     The scan-chain and floorplan checks count     Full scan is counted over the functional      ``make spares-scan-shift`` and
                          every SDFH flip-flop and fail unless each is  flip-flops. Spare flip-flops with D, SI, SE   ``spares-check-floorplan-final``, and the
                          chained.                                      and clock on their group's tie net are left   sign-off fault with one spare input off its
                                                                        out, and any other unchained flop fails.      tie
SP-3             medium   A smallest-drive spare into 30 um of M2 costs Gates and the buffer at x2 drive and LVT,     The spare plan in the implementation plan,
                          70 to 120 ps at SS, above the +56.7 ps        each kind's radius from its Liberty delay,    and ``spares/endpoints.tcl``
                          margin, so it fixes no near-critical path.    and the endpoints that each kind can serve
                                                                        stated by slack.
SP-4             medium   A grid of pitch 2R leaves its corners 60 um   R along routes, pitch R less a placement      ``make spares-check`` and its two sign-off
                          from a spare along routes, so a distance      allowance, groups moved off macros into       faults
                          check fails by construction.                  rows, and figures taken from the written map.
SP-5             medium   Fill is placed again around every spare, so   The GDS comparison is written against the     ``make spares-compare`` and its sign-off
                          a rule that base layers differ only inside    change list: base layers only in the row      fault
                          spare footprints fails on a correct layout.   gaps that received a spare, metal only on the
                                                                        tie nets and inside spare footprints, and
                                                                        fill changes bounded to those gaps.
RW-1             high     With every region entry in use, a taken miss  A walk step takes its turn after each branch  The ``reclaim_stream`` run of release 1.5's
                          into a new region starts a reclaim, and a     whenever a reclaim runs (release 1.5), and    bench at REGION_ENTRIES 80 and 48, 1.111 ns
                          stream of one branch every 5 or 6 cycles      the interface specification bounds a          and 1.0 ns, and the two sign-off faults of
                          keeps a branch queued at every idle cycle of  reclaim's length by its walk steps, the       the 1.5 level
                          the update path. The walk, which waited for   branches between them and the bank waits.
                          an empty queue or a full one, makes no step,
                          so the reclaim of DR-1 never ends and the
                          block learns no new region while the stream
                          lasts.
CK-1             medium   The own clock report left the 17 memory clock The report counts every sink of ``clk``, the  The own clock report of every level, its
                          pins out of insertion and skew, so the 80 ps  memories' clock pins included, and fails      pending rows, ``make
                          skew target was met over registers only;      over 80 ps unless ``signoff/pending`` lists   eco3-clock-report-pending`` and ``make
                          over every sink it is 111.0 ps at SS.         the miss under its own key with its figure.   clock-report-pending-levels``
================ ======== ============================================= ============================================= =============================================
