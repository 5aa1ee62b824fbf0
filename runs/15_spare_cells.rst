Spare cells (release 1.4)
=========================

Release 1.4 is release 1.3's routed layout with 69 groups of spare cells in
free sites and their tie nets, with no change of function (``make spares``,
``spares/``). The plan, each kind's radius and the grid are derived in the
implementation plan, section Spare cells. Releases 1.0 to 1.3 are unchanged.

The stage
---------

``spares/place.tcl`` opens release 1.3's database before fill
(``build/eco2/eco/btb.odb``) and finds rows, macros and logic cells by query.
It lays a 12 by 8 grid of 24 um pitch over the core, moves each group whose
point has no row to the nearest row, and creates the groups' cells at their
points. Detailed placement then legalizes only the new cells, every other cell
locked; the script fails if any start cell moved. Coverage is measured from the
placed spares, and a group is added wherever a logic cell lies beyond a kind's
radius (none was needed after legalization).

``spares/route_ties.tcl`` reads the placed DEF in a scratch session, turns
every routed net into a special net whose shapes are its wires, vias and
patches, and routes the 138 tie nets alone, globally and in detail. Only their
wiring is taken back: ``spares/splice.py`` puts it into the placed DEF, whose
other net statements stay byte for byte as placed. ``spares/load.tcl`` reads
that DEF, sets the supply rules again and times it, and the 1.0 flow's final
stage fills it and writes the netlists, SPEF and GDS.

Where a spare's pin has no access point under the held wiring, or a router
marker touches a spare, the stage bars that site and a cell's width either
side, and places and routes the groups again
(``spares/place_and_route.sh``). The SDFHx2 flip-flop draws M2 inside its
outline, so placed under a held M2 wire it shorts with it; most rounds moved
one flip-flop:

========== ============================================ ===============
Rounds     Router result                                Spares moved
========== ============================================ ===============
1 to 3     no access point for 20, 18 and 1 spare pins  10, 11, 1
4          21 markers, shorts of flip-flop M2 with held 40
           wires
5          no access point for 5 pins                   3
6 to 15    1 to 11 markers, mostly one flip-flop in the 1 to 10 each
           dense west cluster
16         routed, 0 markers                            (94 sites
                                                        barred)
========== ============================================ ===============

The rounds take about 5 minutes, and the whole stage with fill and GDS about 8.

Failed runs
-----------

============================= ============================================= =============================================
Run                           What happened                                 Action
============================= ============================================= =============================================
1 (working tree)              Legalization set members of two dense groups  Coverage is measured from the placed spares,
                              up to 7 um from their point, beyond the 3 um  and a group added where it fails; the
                              allowance                                     allowance stays in the pitch
2 (working tree)              The router found no access point for 38       Sites barred and groups placed again, in
                              spare pins                                    rounds
3 (working tree)              21 markers: the flip-flop's own M2 shorts     Router markers bar sites too, with a cell's
                              held M2 wires                                 width either side
4 (working tree)              Barred sites overlapped neighbours, and       Bars are taken away before the placement
                              the placement check failed                    check
5 (commit 5c193ee)            Stage clean in 16 rounds; sign-off failed     The supply rules are set again after the
                              grid and ir only: 1,394,242 supply pins of    DEF is read (commit 64ae56e)
                              fill, spares and ECO 1's cells on no net,
                              since a DEF carries the connections but not
                              the rules that the final stage applies
6 (commit f610711)            Sign-off run below
============================= ============================================= =============================================

The map first named orientations as the database does (R0, MX); it now writes
the DEF's names (N, FS), which the spare check compares.

The change list
---------------

``reports/spare_changes.txt`` lists 828 added cells and 138 added nets. Against
1.3's final DEF, ``make spares-changes`` counts 828 cells added, 0 removed,
resized or moved, 138 nets with new connections and 0 nets rerouted with the
same connections. The goals of ``signoff/btb_spares.toml`` follow: exactly 828
cells added (69 groups of ten spares and two tie cells), none removed, resized
or moved, and exactly 138 nets rerouted, which sign-off counts for new nets.

``make spares-compare`` judges the 1.4 GDS against 1.3's with the change list
(``flow/gds_spare_compare.py``):

.. code-block:: text

   pass  gaps: 29159 free row spans in the 1.3 placement before fill (0 cells differ from 1.3 final); 828 of 828 spares inside 329 of them
   pass  fillers: 16346 removed, 12909 added, 29255 inside gaps with a spare, 0 outside; 329 gaps with a spare tiled by spares and fillers in 1.4, 0 holes or overlaps
   pass  GDS vias: 556505 of 556505 1.3 via placements held, 0 removed, 2614 added, 0 of them off the tie nets, 0 tie-net vias missing
   pass  base layers: XOR 551.3855 um2 on 9 layers, 0.000000 um2 outside the 329 gaps with a spare
   pass  metal layers: XOR 40.2048 um2 on 7 layers, 0.000000 um2 outside the spare footprints and tie wiring; tie wiring missing from the 1.4 GDS 0.000000 um2

The base layers that differ are Gate, GCut, Active, LIG, LISD, V0, SDT, SLVT
and LVT (new fill swaps filler flavours inside the gaps), the metal layers M1
to M4 and V1 to V3. Nothing differs above M4.

Timing, power and the layout
----------------------------

Before is release 1.3's recorded sign-off run, after the recorded run of
release 1.4 (``runs/signoff.csv``); both at 1.0 GHz with the grade's
constraints and sign-off's own extraction.

============================ ===================== =====================
Figure                       Before (release 1.3)  After (release 1.4)
============================ ===================== =====================
Setup, func SS / TT / FF     +56.7 / +133.9 /      +56.6 / +133.8 /
                             +173.7 ps             +174.3 ps
Setup, shift SS / TT / FF    +662.1 / +774.7 /     +662.1 / +774.7 /
                             +836.1 ps             +836.1 ps
Hold, func and shift         +37.9 / +21.0 /       +37.9 / +21.0 /
SS / TT / FF                 +12.9 ps              +12.9 ps
Setup and hold at 900 MHz    +167.7 / +12.9 ps     +167.6 / +12.9 ps
(1.1's constraints, SS / FF)
Clock skew (sign-off, SS)    64.1 ps               64.1 ps
Port registers (sign-off)    25.8 ps               25.8 ps
Clock tree sinks             8,652                 8,652
SLVT share                   1.63% (685 of 42,129) 1.59% (685 of 42,957)
Leakage (TT)                 2.2808 mW             2.2821 mW
Power (TT, workload)         78.6754 mW            78.6768 mW
IR drop VDD                  0.637% (4.46 mV)      0.637% (4.46 mV)
Power and drop at 900 MHz    70.894 mW, 0.573%     70.896 mW, 0.573%
(1.1's configuration)
Cell area                    6,704.1 um2           6,804.7 um2
Wire length                  539,996 um            540,481 um
Nets rerouted (sign-off)     4 (against 1.2)       138 (against 1.3),
                                                   all new tie nets
Router markers               0                     0
============================ ===================== =====================

The worst setup path is still ``upd_valid`` into the enable of the update
queue's input clock gate. It lost 0.14 ps at SS, and the 900 MHz figure 0.1 ps,
from coupling to the new tie wires on re-extraction; the stage's own extraction
read 59.7 ps before and 59.6 ps after. Hold is unchanged at every corner. The
900 MHz figures are from ``make spares-timing-900`` (sign-off's timing checks of
``signoff/btb_eco1.toml`` on the 1.4 layout), where every timing check passed.
The 900 MHz power and drop are from ``make spares-power-900`` (sign-off's
``power`` and ``ir`` checks of the same configuration, run at commit 87580bb on
the same layout; 1.3's from ``make eco2-power-900``).
The clock report (``make spares-clock-report``) gives 1.3's figures to the
tenth of a picosecond: insertion 310.7 ps at SS, skew 65.7 ps, port registers
within 24.5 ps of the mean. Leakage grows by 1.3 uW with the 828 cells.

At 1.0 GHz, ``make spares-endpoints`` counts the setup endpoints at SS whose
slack lies below each kind's delay at its radius (implementation plan, section
Spare cells): 191 of 19,909 for the flip-flop (92.4 ps), 1 or 2 for the
complex gates (AND3, AO22, OR3, XOR2, 59.7 to 68.1 ps), and none for the
inverters, NAND2, NOR2 and buffer. The two below a gate's delay both start at
``upd_valid``. At 900 MHz none lies below any kind's delay.

Sign-off
--------

``signoff run signoff/btb_spares.toml --record`` on the layout of commit
f610711 gave SIGNOFF PASS: 31 checks passed, antenna, levels and record not
applicable, rows recorded at commit e9ff18a. Frozen kept ports, pins, pin order,
outline, placement, clock tree and netlist against the 1.3 final DEF, except
``spare*``; goals: 828 cells added, 0 removed, resized or moved, 138 nets
rerouted; rebuilt: the views of ``views/spares`` and the spare map; faults 7 of
7 (1.3's two planted events and the five spare faults). The run before it, on
the layout of commit 5c193ee, failed grid and ir only (run 5 above).

Function
--------

The spares add no function: sign-off's equivalence check proves the 1.4
netlist equal to 1.3's synthesized netlist register by register, its frozen
check keeps every 1.3 cell and connection (``netlist``, except ``spare*``),
and its structure check finds no new constant output or unread input. The
released bench passes unchanged at 1.0 ns in sign-off (bench 16 of 16, gatesim
24 of 24 on the synthesized and final netlists, the clear-stall runs among
them), with 100% of lines and branches covered and the same two surviving
mutants as every release. The RTL, bench and design description are 1.3's
files, so the bench at ``REGION_ENTRIES`` 48, 64 and 80 and the clear-stall
runs of ``make eco2-bench-configs`` and ``make eco2-clear-bench`` hold for 1.4
as they ran for 1.3.

The spare check (``make spares-check``) finds every spare input on its group's
tie net, every output open, and every logic cell within each kind's radius of
a spare of that kind. The scan checks count full scan over the 8,635
functional flip-flops and leave the 69 tied spare flip-flops out:

.. code-block:: text

   pass  spare inputs tied to their group's net: 1587 of 1587, 0 floating; 0 on another net
   pass  138 tie nets, each its tie cell and its group's inputs alone, 0 not
   pass  spare outputs unloaded: 690 without a net, 0 alone on a net, 0 loaded
   pass  dff: worst 24.89 um from _49842_ to spare_g037_dff, 0 of 42129 logic cells beyond 27.0 um
   pass  buf: worst 24.73 um from _55158_ to spare_g023_buf, 0 of 42129 logic cells beyond 40.0 um
   ok    8635 of 8635 scan flops on a chain
   69 tied spare flip-flops left out

Each own check was seen to fail once on a planted fault, by sign-off's faults
check: a spare input left floating and a group moved in the map (spare check),
a spare flip-flop's scan enable moved off its tie (floorplan and scan-chain
checks), and a stray M3 rectangle away from any spare (GDS comparison).

Release runs
------------

From a clean clone of commit 87580bb with an empty ``build/`` and ``HOME``,
``make signoff`` rebuilt the 1.4 final DEF to 70b75086ee5023906fe93e106a335850
with the four earlier ones, gave SIGNOFF PASS for 1.4 (32 passed, faults 7 of
7, record 19 of 19, 3,468 s) beside the other levels' verdicts, and passed
every own check of 1.4 among 45 of 45. The release notes, section Release runs
of 1.4, give the run, its times and the earlier run at e9ff18a that ran out of
memory.

What was not checked
--------------------

The spares are not simulated in a fix: no metal-only ECO has been made with
them, and the radii rest on the Liberty delay into an M2 wire, not on a routed
connection. The endpoint counts by slack take one spare stage on a path and
leave out the growth of the driver's own wire. The GDS comparison trusts the
tie nets' wiring in the 1.4 DEF, which DRC and LVS judge. The bench at ``REGION_ENTRIES`` 48, 64 and 80
was not run again, since 1.4's sources are 1.3's files.
