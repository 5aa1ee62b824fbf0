ECO 3: reclaim walk steps between branches (release 1.5)
=========================================================

Release 1.5 is release 1.4's routed layout with one functional change: while a
reclaim runs, its walk steps take turns with branches whenever the queue holds
any (``make eco3``, ``eco3/``; the folder's README gives the stage). Releases
1.0 to 1.4 are unchanged and rebuild to the DEF md5 sums of their manifests.
The same release counts the memories' clock pins in the own clock report's
skew, which no layout of 1.0 to 1.5 meets.

Cause
-----

The sequencer of ``btb_update`` started a walk step only when it was idle with
the queue empty, or in turn with branches while the queue was full
(``~|occupancy | (occupancy[4] & ~step_walk)``). A branch takes five cycles
from its pop to the sequencer's next idle cycle, six with a write, so a stream
of one branch every 5 or 6 cycles leaves one branch or more queued at every
idle cycle, and the walk never gets a step. A taken branch dropped for want of
a region takes the same five cycles, so a stream of branches into new regions
kept away the very reclaim that would give them an entry. The new run
``reclaim_stream`` shows it at the ports: on release 1.4's RTL
``STATUS.RECLAIM`` still reads 1 after 60,000 cycles of such a stream, at
``REGION_ENTRIES`` 80 and 48, at 1.111 ns and 1.0 ns, in both builds.

The walk term becomes ``~|occupancy | ~step_walk`` (``eco3/rtl.patch``):
``step_walk`` holds whether the operation last started was a walk step, so
with branches queued the two take turns. A reclaim then ends after its walk
steps, at most 2,048, with at most one branch between two of them, plus the
cycles that each waits for its bank.

The edit
--------

``eco3/edit.tcl`` runs in the 1.0 flow's post-route stage on a copy of release
1.4's routed database before fill. Its first version looked for the walk term
in the form that a fresh synthesis of the patched RTL gives,
``OA21(step_walk, ~occupancy[4], |occupancy)``, found none in the layout and
stopped, as it is written to. Release 1.4's netlist, restructured by the 1.0
flow's repair, builds the complement of the walk start as
``remap6166 = AO21(A1 = remap6164, A2 = |occupancy, B = ...)`` with
``remap6164 = NAND2(A = ~step_walk, B = occupancy[4])``. The script now finds
that NAND by query (one input from ``step_walk``'s QN through no inverter, the
other from ``occupancy[4]``'s QN through one), checks that it drives the AO21's
A1 alone and that A2 is an OR tree of the five occupancy bits, and moves the
NAND's B pin from ``net920`` to ``_08482_``. The NAND then gives ``step_walk``
and the AO21 the complement of the new start. No spare is needed.

The two nets were taken up and routed again in the script, with no router
marker, and the stage's repair then ran on the extracted routes at SS and FF
with every cell and net held, and changed nothing.

============================= ============================================= =============================================
Run                           What happened                                 Action
============================= ============================================= =============================================
``make eco3``, first edit     Stopped: no OA21 of ``step_walk`` and         The layout's netlist read by query; the
                              ``~occupancy[4]`` in the database             script rewritten for its NAND2 and AO21
``make eco3``                 1 pin moved, 2 nets routed again, 0 router    Kept
                              markers; repair 0 cells added, changed or
                              removed; the stage's own timing +59.6 ps
                              setup at SS, +13.5 ps hold at FF, as before
``make eco3-changes``         Cells added, removed, resized and moved 0,    Kept; ``make eco3-metal-only`` judges both
                              filler 0; 2 nets with new connections,        lists and fails on a planted cell change
                              ``_08482_`` and ``net920``, and no other net  and on a planted base-layer difference
                              rerouted. The GDS differs from 1.4's in M2
                              to M7 and V1 to V6 only
============================= ============================================= =============================================

The bench
---------

``eco3/bench.patch`` adds ``reclaim_stream`` to release 1.3's ``btb_clear_tb``.
Every region entry takes one taken branch, entry 0's in the last set so that
its reclaim needs a walk over every set, and a taken miss into a new region
starts the reclaim of entry 0. A not-taken miss to a random set, with a tag
that no way holds, then arrives every 5 or 6 cycles for 60,000 cycles with no
lookup, while ``STATUS`` is read over the ring every 200 cycles. The run fails
when ``STATUS.RECLAIM`` still reads 1 after the stream, when it reads 1 again
after it has read 0, or when the reclaim was never seen; the state at idle and
a lookup of the dropped branch, installed again after the reclaim, follow.

``make eco3-reclaim-bench`` (``eco3/bench.mk``) builds the bench at
``REGION_ENTRIES`` 80 and 48, white-box and plain, and runs it at 1.111 ns and
1.0 ns, with release 1.3's three clear-stall runs at 80:

================================ ========================================== ==========================================
RTL                              ``reclaim_stream``                         Clear-stall runs
================================ ========================================== ==========================================
1.4, with                        Fails in all 8 builds and periods,         12 of 12 pass
``RECLAIM_BENCH_DESIGN`` set to  ``STATUS.RECLAIM`` still 1 after 60,000
``eco2/design.json``             cycles, the reclaim never seen to end
1.5                              Passes in all 8: the reclaim ends by cycle 12 of 12 pass
                                 20,646 to 20,659 of the stream, with
                                 10,906 to 10,914 branches in it
================================ ========================================== ==========================================

On release 1.4's RTL at ``REGION_ENTRIES`` 48 and 1.111 ns, the Verilator
builds also report errors besides the reclaim's: three white-box read-order
errors 5,000 cycles apart in the white-box build, and ``UPDATES_APPLIED`` two
short of the branches accepted in both builds. The same two runs in the
project's simulator report the reclaim error alone. The spacing is that of
the ring and core edges that meet in Verilator 5.046's missed-edge fault (run
record Simulator edges); none of the 1.5 runs shows such an error. ``make
bench-sim`` runs 1.5's bench, its twelve released runs, 1.3's four extra runs
and ``reclaim_stream`` at both periods in both builds, in the project's
simulator: 68 of 68 pass (180 of 180 over releases 1.0, 1.1, 1.3 and 1.5, in
80 s).

On the netlists, ``make eco3-netlist-bench`` runs ``reclaim_stream`` and
1.3's three clear-stall runs, plain build, in the project's simulator with the
kit's cell models: all 16 pass on 1.5's synthesized and final netlists at
1.111 ns and 1.0 ns, the reclaim ending by cycle 20,659 as on the RTL. On
1.4's final netlist (``make eco3-netlist-bench-1.4``) the new run fails at
both periods. Sign-off's gatesim check runs the twelve released runs only.

Sign-off's faults check plants two walk terms in the patched copy
(``tests/cases/eco3_walk_turn.py``) and runs ``make
eco3-reclaim-bench-fault``: 1.4's ``~|occupancy | (occupancy[4] & ~step_walk)``
and ``~|occupancy`` alone.

Clock skew over every sink
--------------------------

The statement of work holds the skew of ``clk`` to 80 ps, and its clock risk
names the macros among the sinks the root must reach. The own clock report
took skew over the registers only, the held words among them, and listed the
memories apart. It now counts the 17 memory clock pins as sinks of ``clk``:

========= ======================= ======= ======= =======
Level     Skew over               SS      TT      FF
========= ======================= ======= ======= =======
1.0       registers               66.3    50.3    43.9
1.0       every sink              110.7   86.5    74.3
1.1 - 1.5 registers               65.7    50.4    44.2
1.1       every sink              111.1   86.8    74.5
1.2 - 1.5 every sink              111.0   86.8    74.5
========= ======================= ======= ======= =======

Insertion delay does not change, since the memories are early. Both modes give
the same figures. The memories lead the register mean by 32 to 72 ps at SS by
design (implementation plan, Clock tree): the lead covers the 50 ps hold of
the write data and gives the read path the same time. Meeting 80 ps needs every
lead under about 41 ps, hold padding on the write data and a new clock tree,
which a metal-only release cannot give. Each level's miss is listed in
``signoff/pending`` under the name of its clock report's make target
(``clock-report``, ``eco1-clock-report`` and so on) with its figure, and the
check fails over 80 ps unless the row gives this run's worst figure. ``make
eco3-clock-report-pending`` runs the 1.5 report, which passes with its row,
and judges the same logs again with the row removed and with its figures
moved by 1 ps; both fail with ``over: skew``. ``make
clock-report-pending-levels`` does the same for every level on the logs of its
last report. Sign-off's ``clock_skew_ns`` counts registers only, 64.1 ps at SS
on 1.4. Because the clock report passes only on its row, no release is signed
off.
