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
