Jararaca-BTB testbench
======================

The testbench ``tb/btb_tb.sv`` drives the block's ports against the reference
model ``model/btb_model.sv``. It is run four ways:

============================ ================================================ ==========================================
Command                      What runs                                        Design
============================ ================================================ ==========================================
``signoff run ... --only``   the twelve runs of ``design.json``, port checks  RTL at ``REGION_ENTRIES`` 80, synthesized
``bench,coverage,mutants``   only; sign-off's coverage and mutants use them   and final netlists (gatesim)
``make bench-configs``       the same twelve runs plus three more, with the   RTL at ``REGION_ENTRIES`` 48, 64 and 80
                             white-box checks on (``tb/bench.mk``,
                             ``tools/bench.sh``)
``make xprop``               ``tb/btb_xprop_tb.sv`` in four states from an    RTL at 80
                             unknown start
``make bench-sim``           the twelve runs of 1.0's and 1.1's benches and   RTL of 1.0, 1.1 and 1.3 at 80
                             1.3's bench with its new runs, white-box and
                             plain, in the project's simulator
============================ ================================================ ==========================================

Sign-off forbids a bench that reaches inside the design, and runs its bench on
flattened netlists where the names inside do not exist, so everything that
looks inside is compiled only when ``BTB_WHITEBOX`` is defined, and the
parameter is set only when ``BENCH_REGION_ENTRIES`` is. Sign-off defines
neither, so its build has neither.

Runs
----

The ``saturate`` run drives ``UPDATES_APPLIED`` to 65,535 with 65,535
not-taken misses, reads it three short of, at and past saturation, and then
sees the five other counters count with it held: a dropped branch, a taken hit
invalidated for want of a region, a reclaim, stall cycles, and a clear that
discards queued branches. With ``+counters=all`` (in ``make bench-configs``)
it drives all six counters to 65,535 and past it, each read exactly three
short of saturation and again past it: about 3,900 clears with a full queue for
``UPDATES_DISCARDED``; 65,540 rounds of a drop, a lost-region invalidation that
ends the reclaim that the drop started, and a refill, for ``UPDATES_DROPPED``,
``UPDATES_INVALIDATED`` and ``RECLAIMS``; and 65,540 stall cycles from lookups
that hold a bank with updates waiting on it. That run takes minutes, too long
for sign-off's 40 seconds. The specification allows no preset of a counter.

``make bench-configs`` adds runs from an all-ones start
(``+verilator+rand+reset+1``) and from a second random start to the twelve.

White-box checks
----------------

* Every cycle, the chip enable, write enable and address of all 17 macros
  against the Macro accesses table of the memory map: each lookup accepted at
  the ports reads the two macros of its bank at its row in the next cycle; each
  update read is both macros of the bank of the next branch in acceptance order
  and the replacement row; its write enables exactly the macro that holds the
  way the model wrote, and the replacement macro only for a use; a branch that
  the model leaves unchanged writes nothing; walk steps read the sets in order
  from set 0 after a reset; a clear writes all 17 macros at rows 0 to 255 in
  order; no macro is enabled in any other cycle. Where the model cannot know
  the outcome of a branch (the reclaim run ends reclaims in the model at times
  of its own), the bank and row are checked and the write only for its form.
* At the end of every core reset, every register in the first table of the
  specification's State after reset section, with its value, including each
  queue entry's load from the update port and each region value's load from
  the search value; at the end of every ring reset, the ring node's; after
  every clear, every word of every macro.

Mutants that the sign-off bench cannot catch
--------------------------------------------

Sign-off's mutants check (seed 1) leaves two survivors of 30. No test at the
ports can catch either, so the sign-off figure stays at 28 of 30 whatever the
bench does; both are caught by the checks above.

================================================ ========================================================
Survivor                                         Why no port shows it
================================================ ========================================================
2: ``rtl/btb_update_queue.v:68``, queue entry 8  The entry is written before it is read after every
clock-gate enable without its ``reset`` term     reset, so its value after a reset never reaches a port.
                                                 The reset term only makes the entry known after a reset.
                                                 Caught by ``make xprop`` (entry 8 unknown at the end of
                                                 the reset) and by the white-box reset check.
11: ``rtl/sram_256x128.v:10``, bank 4 high       With the chip enable stuck at 1 the macro reads in
macro's chip enable stuck at 1                   cycles where it would idle. Its read data is sampled
                                                 only in the cycle after a lookup's or an update's own
                                                 read, before any extra read can change it, and the
                                                 writes are unchanged, so no port differs in any cycle;
                                                 only power does. Caught by the white-box macro check.
================================================ ========================================================

Sign-off may also set such a mutant aside by its own analysis of a RAM's idle
pins, which did not finish on this design.

Release 1.1
-----------

Release 1.1 adds the ring register ``DISABLE``. Its bench and model changes are
``eco/bench.patch`` and ``eco/model.patch``, which are applied with the RTL
patch to the copy under ``build/eco1/src`` that ``eco/design.json`` describes.
The copy keeps the twelve runs of release 1.0, and sign-off allows no more, so
the tests of ``DISABLE`` run at the end of the ``ring`` run. ``+test=disable``
runs them alone. ``make eco1-bench-configs`` runs the copy with the white-box
checks on, and sign-off's bench, coverage and mutants use its port checks.

In the copy, 0x0A is a mapped register. The ``resets`` run reads it as 0 after
a reset, and the ``ring`` run writes and reads it. The model holds the register,
which a core reset clears and a clear leaves. A branch dropped by ``LEARNING``
is not given to the model, so it makes no version of its set.

=================== ========================================================================
Part                What it checks
=================== ========================================================================
Register            Read-back after writes of 16 patterns (all ones reads 0x3). A write of
                    ``DISABLE`` with bit 0 at 1 starts no clear, a write of ``CONTROL``
                    with bit 1 at 1 leaves ``DISABLE``, and 0x0B stays unmapped.
Write edge          Ten writes, in which each field is set and cleared alone and beside
                    the other, and the two fields are swapped. A lookup that hits is
                    accepted in every cycle, and a branch to an empty set is offered in
                    every cycle from the request on. A lookup of every branch afterwards
                    shows which ones were applied.
Traffic             Fourteen writes amid random lookups and branches on a few sets, both
                    offered in every cycle. The counters and region counts are checked
                    against the model at idle after every third write, and in the port
                    build after every write that changes ``LEARNING``.
Queued branches     The queue is filled under lookups that hold its bank, and then
                    ``LEARNING`` is set. Every queued branch is applied and found, and
                    ``upd_ready`` stays 1 from the first cycle in which the queue has room.
Counted nowhere     With every region entry in use and lookups holding bank 0, branches
                    that would be dropped, invalidated for want of a region, invalidated,
                    overwritten or installed change no counter or region count, and
                    neither ``STATUS`` nor ``VALID_ENTRIES``. A clear then discards none
                    of them and leaves ``DISABLE``.
Clears and resets   ``PREDICTION`` across a clear, both fields across a core reset, a core
                    reset at 11 points of a write's transfer, and a ring reset. Requests to
                    ``DISABLE`` during a reset or a clear are refused and change nothing.
=================== ========================================================================

The white-box build takes the write edge from the register block. It is the
edge that ends a cycle in which ``reading`` is 1 for a write to 0x0A. Every
prediction and every accepted branch is judged by the table of the interface
specification, and the write-edge part fails unless a prediction is checked and
a branch accepted in each cycle from ``w - 4`` to ``w + 4``. Both ``DISABLE``
bits are compared with their expected value in every cycle, and the reset check
includes them and ``command_learning``.

The port build knows only that the edge lies after the request arrives and
before the response leaves. A prediction in that window is recorded with the
settings that it fits. While a write changes ``LEARNING``, the branches accepted
from the window on are held back from the model until the queue is idle, when
``UPDATES_APPLIED`` tells how many were taken. Meanwhile the bench offers only
branches that no other traffic touches: taken branches to sets of rows 192 to
255 outside bank 0, in the region of a branch that stays installed. The recorded
predictions and branches must then fit one write edge in the window. A write
that reaches both fields one cycle late fits an edge one cycle later, so only
the white-box build catches it.

Sign-off's coverage of the copy is 100% of its 340 lines and 117 branches. Its
mutants check (seed 1) catches 28 of 30 and 20 of 20 control mutants, leaving
the two survivors of the table above, and draws none from the new logic. A
second draw (``--seed 2``) took one mutant of the ``DISABLE`` register, which
the bench caught.

The fault ``eco1_prediction_tied`` of ``signoff/btb_eco1.toml`` removes the
``PREDICTION`` term from ``show`` in the copy's ``btb_target``, and the
white-box bench at ``REGION_ENTRIES`` 80 then fails in the ``ring`` run.

Release 1.2
-----------

Release 1.2 is the 1.0 GHz speed grade of release 1.1's layout, and its function
is release 1.1's. Its design description (``grade/design.json``) names the
patched copy with ``clk`` at 1.0 ns, and the locked bench runs at that period in
sign-off's bench, gate-level, coverage and mutants checks of
``signoff/btb_1ghz.toml``, with the ring clock at 10 ns. The four-state bench
(``make 1ghz-xprop``) runs at its own period on the same RTL. The bench, the
model and their patches are used as released.

At 1.0 ns the ring clock is exactly ten core periods, so every ring edge falls
at the same phase of the core clock (0.2 ns before a rising core edge), and the
crossings of the ring node and the register block are simulated at that one
phase only. The runs of the same RTL at 1.111 ns (``signoff/btb_eco1.toml`` and
``make eco1-bench-configs``) sweep the phase, since 10 ns is not a multiple of
1.111 ns.

Eleven of the twelve runs pass at 1.0 ns, in sign-off's port build and in the
white-box build (``DESIGN_JSON=grade/design.json bash tools/bench.sh OUT 80``).
``saturate`` fails: it reads ``LOOKUP_STALLS`` as 7 after counting 6 stalls at
the ports. The clear that the run requests after its stall phase starts in the
cycle of a stall pulse, which the RTL counts, while the bench sees that cycle's
``fetch_ready`` of 0 as the clear's first and counts no stall. At 1.0 ns the
clear starts in that cycle in every run; the run also fails at 1.02 ns and
passes at 0.98, 1.05, 1.111 and 1.2 ns. The fault is in the counter's RTL of all
three releases, not in timing (run record of the speed grade, section The
saturate run at 1.0 ns). The run stays in the bench as a listed miss, and
sign-off's bench, gatesim, coverage and mutants items of the grade stand in
``signoff/pending``. Coverage and mutants of the same RTL at 1.111 ns are
release 1.1's (100%, 28 of 30 and 20 of 20, with the two survivors of the table
above).

Release 1.3
-----------

Release 1.3 stops ``LOOKUP_STALLS`` from counting a stall pulse that falls
where a ring clear starts. The bench of the release is release 1.1's, unchanged,
and its twelve runs are the sign-off limit, so the runs that check the fix
stand in a second bench, ``btb_clear_tb``. It is made in the copy under
``build/eco2/src`` from the released bench by ``eco2/bench.patch``, which
renames the module and adds the plusarg ``+ring_ns`` (ring clock period, 10.0
by default) and the run ``clear_stall``. The twelve released runs give the
same output in both benches, at 1.0 ns and 1.111 ns in the white-box build.

An update to a bank that lookups hold in every cycle waits 16 cycles and then
stalls one, so ten not-taken misses to bank 3 under such lookups give a stall
every 23 cycles. In each round of ``clear_stall`` a clear is requested over
the ring while this train runs. With ``clear_request`` in cycle ``c``, the
clear starts at the ports in cycle ``c + 1``, when ``upd_ready`` falls, and a
stall pulse in cycle ``s`` holds ``fetch_ready`` at 0 in cycle ``s + 1``. The
run tells four cases apart:

========== ============ ==========================================================
Case       Stall pulse  Seen at the ports
========== ============ ==========================================================
before     ``c - 1``    A stall cycle (``fetch_ready`` 0, ``upd_ready`` 1) just
                        before ``upd_ready`` falls
request    ``c``        ``fetch_ready`` 0 in the cycle in which ``upd_ready`` falls
after      ``c + 1``    Hidden by the clear, and placed by the train's period one
                        cycle after the fall
later      ``c + 2``    Hidden by the clear, and placed two cycles after the fall
========== ============ ==========================================================

Only the stall of the before case is counted. The clear cannot move the
train's pulses up to ``c + 2``, which is what lets the ports place the hidden
cases. A round whose train is too short or uneven to place them is reported as
unknown. After each clear ``LOOKUP_STALLS`` is read over the ring and must
equal the stall cycles seen at the ports. The traffic starts after a delay
that moves by one cycle a round for 32 rounds, and later rounds aim the delay
at a case not yet met. The run fails if a case is still missing after 96
rounds, and prints how often each was met::

    clear_stall cases: before 2, request 2, after 2, later 2 (32 clears, 24 none, 0 unknown)

In the white-box build each clear is also classified from
``dut.u_update.stall_request``, ``dut.u_regs.clear_request`` and
``dut.u_update.clear_active``. The run fails where the two classifications
differ, or where ``upd_ready`` does not fall in the cycle after
``clear_request``.

At 1.0 ns a ring clock of 10 ns puts every ring edge at one phase of the core
clock. At 10.05 ns, slower than the specification's 100 MHz, the ring edges
move by 0.05 ns a ring cycle, and ``clear_stall`` adds up to 19 idle ring
cycles before each request to bring its ring edge to the phase least visited.
The run prints how many of 20 phases the requests met, which is all 20 at
10.05 ns and at 1.111 ns, and one at 1.0 ns with 10 ns.

The new runs are ``+test=clear_stall +ring_ns=10.0``,
``+test=clear_stall +ring_ns=10.05`` and ``+test=clear +ring_ns=10.05``, each
about 1 to 2 s long. They are the extra bench of release 1.3's sign-off
configuration, whose coverage and mutants checks run them at 1.0 ns in the
port build, and ``make eco2-clear-bench`` runs them at 1.111 ns and 1.0 ns in
both builds.

With ``CLEAR_BENCH_DESIGN=grade/design.json`` the make target runs them on
release 1.2's RTL. There ``clear_stall`` fails at both core and both ring
periods in both builds, on the request, after and later cases, and ``clear``
passes. ``tests/cases/eco2_stall_event.py`` plants a fault in the copy, and
``make eco2-clear-bench-fault`` runs the new runs at 1.0 ns on the copy as it
stands, in the port build:

================= ===================================== ======================================
Fault             ``ev_stall``                          Result
================= ===================================== ======================================
``ungated``       ``stall_request``, as in releases     Both ``clear_stall`` runs fail on the
                  1.0 to 1.2                            request, after and later cases
``clear_active``  ``stall_request & ~clear_active``     Both ``clear_stall`` runs fail on the
                                                        request case only
none              ``stall_request & ~(clear_request |   All three runs pass
                  clear_active)``
================= ===================================== ======================================

The first error line of each failing run is of the form ``LOOKUP_STALLS 30, 29
stall cycles seen, after a clear of the request case``.

The ``ring`` run with ``+ring_ns=10.05`` is not among sign-off's runs. At
1.0 ns it fails in Verilator's port build, where ``UPDATES_APPLIED`` ends one
short of the branches that the queue took, and it passes in the project's
simulator in both builds at both periods (``make bench-sim``). The cause lies in
Verilator 5.046, not in the design or the bench's checks: in a time step in
which a process woken by a delay goes on to wait on ``clk``, every process that
waits on ``clk`` misses that edge (section The bench in two simulators). The
bench's ring helpers wait 0.1 ns after a falling ring edge and then for a
falling edge of ``clk``; at 10.05 ns that wake falls on an edge of ``clk`` every
ten ring cycles. In a copy of the run traced once (the trace is not kept), the latch of the applied-counter's clock gate
missed the falling edge of ``clk`` at 43,540.0 ns, with its enable at 1, so that
counter's clock stayed shut for one count.


Release 1.5
-----------

Release 1.5 lets a reclaim's walk steps take turns with branches whenever the
queue holds any. ``eco3/bench.patch`` adds the run ``reclaim_stream`` to
release 1.3's ``btb_clear_tb``, in the copy under ``build/eco3/src``; no
earlier run changes. The run gives every region entry one taken branch, entry
0's in set 2047 so that its reclaim needs a walk over every set, and a taken
miss into a new region, which is dropped and starts the reclaim of entry 0.
For the next 60,000 cycles a not-taken branch to a random set, with a tag that
no way holds, arrives every 5 or 6 cycles, with no lookup, and ``STATUS`` is
read over the ring every 200 cycles. The run fails if ``STATUS.RECLAIM`` still
reads 1 after the stream, reads 1 again after it has read 0, or never reads 1;
the state at idle, with the model's reclaim ended, and a strict lookup of the
dropped branch, installed again, follow. It prints the cycle by which the
reclaim ended::

    reclaim_stream: 10911 branches in 60000 cycles, 300 STATUS reads; reclaim ended by cycle 20659 of the stream

``make eco3-reclaim-bench`` runs it at ``REGION_ENTRIES`` 80 and 48, at
1.111 ns and 1.0 ns, white-box and plain, with 1.3's three clear-stall runs at
80. It is also in the extra bench of release 1.5's sign-off configuration,
whose coverage and mutants checks run it at 1.0 ns, and ``make
eco3-netlist-bench`` runs it with 1.3's three on 1.5's synthesized and final
netlists in the project's simulator. On release 1.4's RTL
(``RECLAIM_BENCH_DESIGN=eco2/design.json``) every ``reclaim_stream`` run fails
with ``STATUS.RECLAIM still 1 after 60000 cycles``. The script
``tests/cases/eco3_walk_turn.py`` plants a walk term in the copy for
sign-off's faults check, which runs ``make eco3-reclaim-bench-fault`` at
1.0 ns in the port build:

=============== ================================================ ==========================
Fault           Walk term of the start                           Result
=============== ================================================ ==========================
``full_queue``  ``~|occupancy | (occupancy[4] & ~step_walk)``,   ``reclaim_stream`` fails
                as in releases 1.0 to 1.4
``empty_queue`` ``~|occupancy``                                  ``reclaim_stream`` fails
none            ``~|occupancy | ~step_walk``                     ``reclaim_stream`` passes
=============== ================================================ ==========================

The bench in two simulators
---------------------------

Sign-off runs the bench in Verilator (5.046 on this machine), and the project's
own runs use its own simulator. In a time step in which a process woken by a
delay goes on to wait on ``clk``, Verilator 5.046 runs none of the processes
that wait on ``clk`` for that edge; the ICG model's latch is one of them. The
bench's ring helpers (``ring_tick``, ``ring_clocks``) wait 0.1 ns after a
falling ring edge and then often on ``clk``, so the wake meets a core edge
every ten ring cycles with a 10.05 ns ring clock at 1.0 ns, and every 139 ring
cycles at 1.111 ns with 10 ns. At 1.111 ns both simulators round the half
period of 0.5555 ns to 556 ps, so those runs run at 1.112 ns.

``make sim-edges-signoff`` shows the fault in a small test and fails; ``make
sim-edges`` runs the same test in the project's simulator, which sees every
edge. ``make bench-edges`` counts the edges made and seen in each run of a copy
of 1.3's bench. In Verilator, ``reclaim`` and ``reset_transfer`` at 1.111 ns
miss three edges and one, and the 10.05 ns runs at 1.0 ns miss three
(``clear_stall``) and twelve (``clear``). All of these runs pass in both
simulators except ``ring`` at 10.05 ns, which fails in Verilator alone. The
project's simulator misses no edge in any run (run record Simulator edges).

``make bench-sim`` is the stand-in: every run of the benches of 1.0 and 1.1 at
1.111 ns and of 1.3's bench with its new runs and the ``ring`` run at 10.05 ns,
at 1.111 ns and 1.0 ns, white-box and plain, in the project's simulator. All
112 pass, and it fails ``saturate`` on release 1.2's RTL at 1.0 ns. The bench
itself is unchanged, since its helpers are part of the released bench of all
four releases.
