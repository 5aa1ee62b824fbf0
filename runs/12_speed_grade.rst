Speed grade at 1.0 GHz: the timing ECO of release 1.2
======================================================

Release 1.2 is release 1.1's routed layout timed with the core clock at 1.0 GHz
and given a post-route timing ECO (``make 1ghz``, ``grade/timing_eco.tcl``; the
grade's README gives the stage). Releases 1.0 and 1.1 are unchanged: their RTL,
constraints, layout scripts and committed views are as released, and their
layouts rebuild to the DEF md5 sums of ``views/MANIFEST`` and
``views/eco1/MANIFEST``.

Before the ECO
--------------

Release 1.1's routed layout (the final DEF of ``make eco1``, md5
f5f7b6713c0f402e35849b7db06af0c5) was timed with the grade's constraints by
``signoff run signoff/btb_1ghz.toml --only timing -D layout=build/eco1``
(constraints of commit 4f05e7f). Every class met setup and hold; the worst
setup slack at SS fell from +112.2 ps at 900 MHz to +1.2 ps. The first read of
the constraints stopped on the crossing pin count (12 launching registers in
1.1, where the file first expected 22), which is the count check failing once
on a wrong input; the count was corrected before the run.

.. include:: 1ghz_paths_before.rst
   :start-line: 3

Six endpoints were within 25 ps of failing and twelve within 50 ps: the 14-bit
ripple carry of the region counts (``decrement_deltas`` into
``gen_entry[*].count[14]``, a chain of 14 full adders, none SLVT), ``upd_valid``
into the queue's ``occupancy``, ``upd_ready_reg`` and input clock gate, and the
valid-entry count. Their hold slack at FF was 39 ps or more, so the margin to
aim at was set by setup alone: the ECO was to lift every class as far as swaps
allow, aiming at 150 ps and stopping where a step gained less than it cost.

Runs of the stage
-----------------

Each run took a copy of the routed 1.1 database (``build/eco1/eco``) and timed
it on its own extraction at SS and FF. Slacks in this section are the stage's
own; sign-off's figures follow below.

============================ ===================================================== ===========================================
Run                          What happened                                         Action
============================ ===================================================== ===========================================
1 (scratch, twice)           The repair changed nothing, at the tool's default     The stage takes every mark off and sets its
                             price of period in area and at 30: every 1.0 cell and own: registers, clock gates, clock cells,
                             net of the database still carried the do-not-touch    clock nets and memories held
                             mark that release 1.1's edit script had set
2 (scratch)                  Swaps took setup at SS from -2.1 to +59.7 ps with     Hold repair pads only endpoints that miss
                             145 cells; the hold repair then added 1,011 HB1 hold  the margin (``-hold_missed_only``); none
                             cells at endpoints that met hold, for "coupling and   did
                             variation" padding, and worst hold at FF moved only
                             from 13.5 to 13.6 ps
3 (scratch)                  The price of period in area raised from 30 to 100:    Kept at 30
                             the same +59.7 ps with 137 cells
4 (scratch)                  Second and third repairs with the two limiting        Not adopted: the grade's worst path stays
                             endpoints left out took the rest to +65.8 and +66.8   where it was, and the next limits are
                             ps with 58 more swaps                                 themselves close to fully swapped
5, commit 189d471            The release 1.2 layout (price 30): 144 cells changed, none       Sign-off run below
                             added, moved or removed, 53 nets routed again, no
                             router marker; setup +59.7 ps at SS, hold 13.5 ps at
                             FF with the scan enable free
============================ ===================================================== ===========================================

A rerun of run 5 in another folder at the same thread count wrote the same
DEF (md5 a1d3591a9a3ee5de1650ef29d7327432 after the stage), and so did the
stage once its repair commands had moved to the tools' hooks (commit 59711f5):
the final DEF keeps md5 4df42c1f4767175587297026ec337c7f.

The change list
---------------

``build/1ghz/reports/timing_eco_changes.txt`` lists every changed cell. The
timer chose 121 swaps to a faster flavour of the same cell and 23 sizes of the
same width that are also faster flavours (``INVx1`` to ``INVxp33`` or
``INVxp67``, ``NAND2x1`` to ``NAND2xp67``, ``NOR2x1`` to ``NOR2xp67``): a smaller
input load for the driver before, in the same footprint.

=================== ========
Flavour change      Cells
=================== ========
RVT to LVT          64
LVT to SLVT         71
RVT to SLVT         8
LVT to RVT          1
Total               144
=================== ========

By cell: 56 inverters, 19 full adders (the region counts' carry chains), 10
AND2, 6 AND5, 5 buffers and 48 others. No register, clock gate, clock buffer
or memory changed, and no cell was added, moved or removed. A swap keeps every
pin shape, so its nets keep their wires; the 23 resized cells have other pin
shapes, and the stage took up the wires of their 53 nets and routed them again
(sign-off counts 37 nets whose wiring differs from the start).

The goals of ``signoff/btb_1ghz.toml`` follow from this list: no cell added,
removed or moved (the stage adds hold cells only where a swap takes hold below
its margin, and this layout needed none; any later need shows as a goal to
review); 130 to 160 cells resized, the 144 of the list within about 10%; at
most 60 nets rerouted, the stage's 53 with a small margin.

After the ECO
-------------

.. include:: 1ghz_paths_after.rst
   :start-line: 3

No endpoint is within 50 ps of failing. The worst is the path from ``upd_valid``
into the enable of the queue's input clock gate (+56.6 ps at SS in sign-off):
the input arrives 610 ps after the reference register's clock (293.8 ps), the
five cells behind it (the input buffer, an AND2x4, two INVx6 and an OR2x4) are
all SLVT after the ECO and take 124 ps with the wire, and the gate itself is
clocked at 179.2 ps, 92 ps before the reference, because it sits ahead of the
registers that it clocks. Its enable setup at SS is 53.5 ps. The ECO can't
gain more here: the gate is a clock-tree cell, which the frozen clock tree
holds, and the path has no cell left to swap. A larger margin needs an RTL
change (a register on ``upd_valid`` ahead of the gate's enable) or a wider
update input budget.

============================ ===================== =====================
Figure                       Before (1.1 at 1 GHz) After (release 1.2)
============================ ===================== =====================
Setup, func SS               +1.2 ps               +56.6 ps
Setup, func TT / FF          +116.1 / +165.7 ps    +134.1 / +173.8 ps
Hold, func and shift FF      +12.9 ps              +12.9 ps
Hold, func and shift TT / SS +21.0 / +37.9 ps      +21.0 / +37.9 ps
Setup, shift SS / TT / FF    +662.1 / +774.7 /     +662.1 / +774.7 /
                             +836.1 ps             +836.1 ps
SLVT share                   1.44% (606 cells)     1.63% (685 cells)
Leakage (TT)                 2.2800 mW             2.2808 mW
Power (TT, workload)         78.674 mW             78.676 mW
IR drop VDD / VSS            0.637% / 0.583%       0.637% / 0.583%
Router markers               0                     0
============================ ===================== =====================

Before: ``--only timing`` and ``--only power,ir`` runs of
``signoff/btb_1ghz.toml`` with ``-D layout=build/eco1``. After: the whole
sign-off run recorded in ``runs/signoff.csv``. Power and IR charge each
``fakeram_256x128`` 4.44 mW, the specification's 4 mW per read budget at 900
MHz taken at 1.0 GHz (a read costs the same energy), of which the Liberty view
gives 2.82 mW and the configuration adds 1.62 mW; the 16 memories so take 71.1
mW of the total, and the 256x64 memory its Liberty figure. The ECO moved
leakage by about 1 uW; the SLVT share bound (32%) was never near, and hold at
FF did not move, so what limits the margin is the paths themselves, as above.

Timed with release 1.1's constraints at 900 MHz (``signoff run
signoff/btb_eco1.toml --only timing -D layout=build/1ghz``), the 1.2 layout
passed every timing check, with setup +167.7 ps at SS and hold +12.9 ps at FF in
both modes, so its GDS also serves the 900 MHz part.

The clock tree is 1.1's: insertion 310.7, 244.1 and 210.2 ps at SS, TT and
FF, skew 65.7, 50.4 and 44.2 ps, port registers within 24.5 ps of the mean at
SS (``make 1ghz-clock-report``).

Sign-off
--------

``signoff run signoff/btb_1ghz.toml --record`` on the layout of commit 189d471
gave SIGNOFF OPEN: 27 checks passed, among them every check of timing, layout,
decks and logic, frozen (ports, pins, pin order, outline, placement, clock tree
and logic held against the 1.1 final DEF, 0 changes each), goals (0 cells
added, removed or moved, 144 resized, 37 nets rerouted), rebuilt (the views of
``views/1ghz``) and the fault ``grade_slvt_swap``; antenna, levels and record
had nothing to judge. Open, as ``signoff/pending`` lists them: the locked
bench's ``saturate`` run at 1.0 ns, on RTL (bench) and on both netlists
(gatesim), and so coverage and mutants, which could not be measured; see
below. The run wrote the grade's rows of ``runs/signoff.csv``.

From a clean clone of commit 97bcf91, ``make signoff`` rebuilt the grade's
final DEF to md5 4df42c1f4767175587297026ec337c7f and its run of
``signoff/btb_1ghz.toml`` gave the same verdict, 28 passed with the record's 19
figures within 2%; the ``--release`` run from a second clone failed on the four
open items only. Neither sign-off's timing logs nor the stage's log show a
warning of a path delay ending on a pin that paths go on from, which 1.0's
constraints give 60 times a run.

The own checks on the grade's layout pass: ``make 1ghz-scan-shift`` (15 core
chains, chain 1 of 572, ring chain of 102), ``1ghz-xprop`` (the locked
four-state bench, at its own period, on release 1.1's function),
``1ghz-clock-report``, ``1ghz-vt-share``, ``1ghz-check-floorplan-final``,
``1ghz-check-eco`` and ``1ghz-handoff-checks``. The views of ``make
1ghz-handoff`` load with no warning, every port figure of the timing views
agrees with the block's own timing within 0.57 ps, the SPEF equals sign-off's
extraction, the abstract matches the final DEF and the hand-off netlist is
proved equal to the patched RTL. The latest clock-to-output at SS is 583.5 ps,
against 609.7 ps in 1.1, since swaps also fell on output paths.

The saturate run at 1.0 ns
--------------------------

The locked bench runs at the design description's period, 1.0 ns. Its
``saturate`` run reads ``LOOKUP_STALLS`` as 7 where it counted 6 stall cycles.
A scratch copy of the bench that printed the update path's stall pulses showed
the seventh pulse in cycle 331,373, the cycle in which the clear requested by
the run's ``discard_round`` starts. The RTL counts every stall pulse
(``ev_stall`` is ``stall_request``); at the ports the stall's ``fetch_ready`` of
0 is the first cycle of the clear, so the bench counts a clear and no stall.
The ring clock is exactly ten core periods at 1.0 ns, so the clear starts in
the same core cycle every time; at 1.111 ns the phase sweeps and this run's
clear misses the pulse. The same run fails at 1.02 ns and passes at 0.98, 1.05,
1.111 and 1.2 ns. The mismatch is in release 1.1's function, and in 1.0's: it
is not a timing fault, and a release 1.0 or 1.1 part would count the same
extra stall whenever a ring-requested clear starts in the cycle of a stall
pulse.

A scratch copy of the patched RTL with the stall event gated by the clear
(``ev_stall = stall_request & ~clear_active`` in ``btb_update``) passed all
twelve runs of the white-box bench at 1.0 ns, and ``saturate`` at 1.02 and
1.111 ns. That is a functional change, which this grade may not make (its
function is release 1.1's and its frozen table keeps the logic), so the four
items stand in ``signoff/pending`` and the change is left for a functional ECO.

What was not checked
--------------------

- Coverage and mutants at 1.0 ns, which the failing run prevents; release
  1.1's figures (100%, 28 of 30 and 20 of 20) are for the same RTL at 1.111 ns.
- The ring crossings at more than one phase at 1.0 ns (see the testbench
  document, section Release 1.2).
- Gate-level runs with delays, as for 1.0 and 1.1.
