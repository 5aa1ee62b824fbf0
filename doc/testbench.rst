Jararaca-BTB testbench
======================

The testbench ``tb/btb_tb.sv`` drives the block's ports against the reference
model ``model/btb_model.sv``. It is run three ways:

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
