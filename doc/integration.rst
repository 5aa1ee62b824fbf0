Jararaca-BTB integration guide
==============================

Jararaca-BTB is delivered to chip integration as a hardened macro, one flat
block of ASAP7 standard cells and 17 SRAM macros (sixteen ``fakeram_256x128``
for the branch array and one ``fakeram_256x64`` for the replacement state) that
runs at 900 MHz. Its behaviour at the ports is defined in the Jararaca-BTB
interface specification, and its budgets are derived in the Jararaca-BTB
implementation plan. This guide gives what the top needs to place, power,
route, time and test the block.

The block is 287.712 um wide and 194.400 um tall, with its origin at the lower
left corner. Its signals are routed on M2 to M7, and M8 and M9 hold only its
supply straps. The figures below are from the layout of commit 8bbfda9
(release 1.0), and each table names the run that gave it.

Releases and parts
------------------

=========== ========================= ============ ========================================
Release     Part                      Core clock   What it is
=========== ========================= ============ ========================================
1.0         900 MHz cores             1.111 ns     The layout of commit 8bbfda9
1.1         900 MHz cores             1.111 ns     1.0 with the ring register ``DISABLE``,
                                                   a functional ECO on the 1.0 layout
1.2         1.0 GHz server cores      1.000 ns     1.1's layout after a timing ECO:
                                                   144 cells changed to faster
                                                   threshold-voltage flavours in place;
                                                   sign-off open, replaced by 1.3
1.3         both parts                1.000 ns and 1.2's layout with ``LOOKUP_STALLS``
                                      1.111 ns     corrected around a clear, a functional
                                                   ECO of one gate
1.4         both parts                1.000 ns and 1.3's layout with 69 groups of spare
                                      1.111 ns     cells in free sites, as the base for
                                                   metal-only ECOs
1.5         both parts                1.000 ns and 1.4's layout with a reclaim's walk
                                      1.111 ns     steps taking turns with branches, a
                                                   metal-only ECO of one pin
=========== ========================= ============ ========================================

No release is signed off, because the skew of ``clk`` over every sink misses
the specification's 80 ps in every release (see `Clocks`_). Sign-off's own
runs give SIGNOFF PASS for every release but 1.2.

Release 1.5 is the release for both parts. It differs from 1.4 in one input pin
of one gate, moved to another net, and the two nets routed again: while a
reclaim runs, its walk steps take turns with branches whenever the queue holds
any (see `Reclaim erratum of releases 1.0 to 1.4`_). No cell is added, removed,
resized or moved, and its GDS differs from 1.4's in M2 to M7 and V1 to V6 only,
so its outline, pins, supplies, placement, clock tree and spare cells are 1.4's,
and a top built on 1.4's abstract takes 1.5's unchanged. Its views are in
``views/eco3/``, with the spare map, which is 1.4's: the 1.0 GHz part times it
with ``views/eco3/sdc``, and the 900 MHz part with ``views/eco1/sdc``. Its
abstract equals 1.4's. It meets setup at 1.0 ns with +56.5 ps at SS and hold
with +12.9 ps at FF (whole sign-off run of ``signoff/btb_eco3.toml``), and at
900 MHz +167.5 ps of setup. At 900 MHz, sign-off's power and drop checks of
1.1's configuration on the 1.5 layout give 70.895 mW and 0.573% (``make
eco3-power-900``, commit 06036b9, on the layout of a000f7d), 1.4's figures to
within 1 uW.

Release 1.4 served both parts before 1.5. It differs from 1.3 only by the
spare cells and their tie nets (see `Spare cells`_): 828 cells in free sites
and 138 new nets, with every 1.3 cell, connection, wire and clock-tree sink
kept (sign-off's frozen check). Its outline, pins, supplies and clock tree are
1.3's, so a top built on 1.3's abstract takes 1.4's unchanged. Its views are in
``views/spares/``, with the spare map: the 1.0 GHz part times it with
``views/spares/sdc``, and the 900 MHz part with ``views/eco1/sdc``. At 900 MHz,
sign-off's power and drop checks of 1.1's configuration on the 1.4 layout give
70.896 mW and 0.573% (``make spares-power-900``, commit 87580bb), 1.3's
figures to within 2 uW. Its GDS
differs from 1.3's only in the row gaps that took a spare (base layers and
fill) and on M1 to M4 and V1 to V3 there and along the tie nets.

Release 1.3 served both parts before 1.4. It differs from 1.2 in one AND3
cell, placed in a free site, and four nets routed again: the stall event of
``LOOKUP_STALLS`` is gated from a ring clear's first cycle until the clear ends
(see `LOOKUP_STALLS erratum of releases 1.0 to 1.2`_). Its outline, pins,
supplies, placement of every 1.2 cell and clock tree are 1.2's, so a top built
on 1.2's abstract takes 1.3's unchanged, and its timing and power figures are
1.2's to within 0.6 ps of setup and 0.1 uW. Its views are in ``views/eco2/``:
the 1.0 GHz part times it with ``views/eco2/sdc``, and the 900 MHz part with
``views/eco1/sdc``, with which the 1.3 layout passes every timing check
(+167.7 ps of setup at SS, +12.9 ps of hold at FF). At 900 MHz, sign-off's
power and drop checks of 1.1's configuration on the 1.3 layout give 70.894 mW
and 0.573% (``make eco2-power-900``, commit a8ca735), 1.1's figures to within
1 uW. Its GDS differs from 1.2's
in the base and middle-of-line layers of the new cell (Active, GCut, LIG,
LISD, V0, SDT), in M1 to M7 and V1 to V6, and in nothing above M7.

The three releases have the same outline, pins, pin order and supplies, and the
same clock tree; 1.1 and 1.2 have the same function, and 1.1 and 1.2 differ
from 1.0 only by ``DISABLE`` (see `Configuration ring`_). What differs between
them is what a top reads for timing and power:

* Timing views and constraints: ``views/`` for 1.0, ``views/eco1/`` for 1.1 and
  ``views/1ghz/`` for 1.2. The 1.2 constraints (``views/1ghz/sdc``) clock
  ``clk`` at 1.000 ns and bound the resets and the ring crossings to 1.0 ns;
  the port budgets are the same picoseconds as 1.0's (fetch address in 500 ps,
  prediction out 555 ps, updates in and ``upd_ready`` out 610 ps, ring 4 ns),
  since the neighbours' logic does not change with the period. The 1.2 timing
  views are those of the 1.2 layout.
* Power: 1.2 draws more at 1.0 GHz, since every dynamic term scales with the
  clock (see `Power`_).
* SLVT share: 1.63% of the cells in 1.2, 1.44% in 1.0 and 1.1.

The 1.2 layout meets setup at 1.0 ns with +56.6 ps at SS and hold with +12.9 ps
at FF in both modes (whole sign-off run of ``signoff/btb_1ghz.toml``). Timed
with release 1.1's 900 MHz constraints it passes every timing check with +167.7
ps of setup at SS and the same hold, so one GDS, 1.2's, serves both parts: the
900 MHz part times it with ``views/eco1/sdc``, and the 1.0 GHz part with
``views/1ghz/sdc``. The 1.2 timing views were written with the 1.0 GHz
constraints; their arcs were not compared with views written at 900 MHz.

Sign-off's own run of release 1.2 stays SIGNOFF OPEN: the locked testbench
fails one run at 1.0 ns, on a counter of release 1.1's function that the grade
keeps (see `LOOKUP_STALLS erratum of releases 1.0 to 1.2`_). The figures below
are 1.0's unless a table names 1.1, 1.2 or 1.3.

Pins
----

Every signal pin is one shape on the die edge, on M3 at the north and south
edges and on M4 at the east and west edges. The fetch and prediction pins sit
on the north edge above the logic, the update pins on the east edge at the
spine between the macro rows, and the ring pins on the west edge. ``clk``,
``rst_n`` and the scan pins are on the south edge, with ``clk`` at the
south-west corner. The tables are generated by ``make pin-table`` from the
final DEF of commit 8bbfda9, and the generator fails unless every port of the
RTL has exactly one pin, of its own direction, on a die edge. Every pin's
position is listed in `Pin list`_, and the same tables stand alone as the
Jararaca-BTB pin table.

.. include:: pins.rst
   :start-after: .. pin table starts here
   :end-before: .. supply straps start here

Supplies
--------

``VDD`` and ``VSS`` are pins made of the block's top straps, vertical on M9
and horizontal on M8, 1.6 um wide at a pitch of 21.6 um for each net. Each
``VSS`` strap lies 3.2 um west of or below its ``VDD`` strap. Inside the block
the straps are joined at every crossing and reach the rows and the macros
through M7 to M5. The table comes from the same run of ``make pin-table``.

.. include:: pins.rst
   :start-after: .. supply straps start here
   :end-before: .. every pin starts here

The top joins the block from its own M8 and M9 grid. The intended way is to run
the top's straps at the block's pitch of 21.6 um and to place the block so that
its straps fall on the top's tracks of the same net. The top's M9 and M8 straps
then run over the block on its pins and join them along their whole length,
which is what the sign-off IR check assumes (see `IR drop at the block's
pins`_). A top grid of another pitch can cross the block on M9 between the
block's M9 straps and drop vias onto the block's M8 pins of the same net. The
block's M9 straps are then fed only through its own M8 to M9 vias, and its drop
will be larger than the sign-off figure.

The abstract obstructs M1 to M7 over the whole block and leaves M8 and M9 free
apart from the supply pins, so top wires can cross the block on M8 and M9 only,
between the straps.

Clocks
------

``clk`` enters on M3 at the south-west corner and ``ring_clk`` on M4 at the
west edge. The two are asynchronous to each other, and in ``shift`` mode both
run at 100 MHz. Each clock pin is timed as driven by a ``BUFx4_ASAP7_75t_R``,
like every other input.

======== ========= =========== ========================
Clock    ``func``  ``shift``   Uncertainty (setup/hold)
======== ========= =========== ========================
clk      1.111 ns  10 ns       35 ps / 10 ps
ring_clk 10 ns     10 ns       35 ps / 10 ps
======== ========= =========== ========================

Release 1.2 clocks ``clk`` at 1.000 ns in ``func`` and keeps the rest of the
table. Its clock tree is 1.1's, so the arrivals below hold for it within a
picosecond (``make 1ghz-clock-report``: insertion 310.7, 244.1 and 210.2 ps, skew
65.7, 50.4 and 44.2 ps at SS, TT and FF).

Each clock has a tree of its own. The top should deliver the edge at ``clk``
early by the block's insertion delay, so that its own registers on the fetch,
prediction and update paths are clocked with the block's registers, because the
port budgets count from the mean arrival at those registers. The mean arrival
is from the clocks check of the whole sign-off run at commit 8bbfda9. The
latest arrival and the skew are from ``make clock-report`` on the same layout.
Both modes give the same figures. The skew includes the held words of the
banks, which are clocked up to 39 ps after the mean on purpose (Jararaca-BTB
implementation plan, Clock tree); sign-off's own figure at SS is 64.6 ps.
Counted over every sink of ``clk``, the 17 memory clock pins included, the
skew is 110.7 ps at SS, 86.5 ps at TT and 74.3 ps at FF (releases 1.1 to 1.5:
111.1 or 111.0, 86.8 and 74.5 ps), over the specification's 80 ps at SS and
TT, because the memories are clocked 32 to 72 ps ahead of the register mean at
SS on purpose. This is an open miss of every release; the memories' leads are
inside the block and in the arcs of its timing views.

======== ====== ========== ============ ==========
Clock    Corner Mean (ps)  Latest (ps)  Skew (ps)
======== ====== ========== ============ ==========
clk      SS     271.7      310.3        66.3
clk      TT     212.3      243.8        50.3
clk      FF     181.7      209.9        43.9
ring_clk SS     80.3       85.7         8.2
ring_clk TT     61.3       64.0         4.2
ring_clk FF     51.6       52.8         3.9
======== ====== ========== ============ ==========

The registers on the port paths of ``clk`` (170 in ``func``) are clocked within
25.7 ps of the mean at SS, against the 55.5 ps that sign-off allows. The clock
tree latency is part of every arc of the timing views, so the top must time the
block with propagated clocks. With ideal clocks the timer takes the latency out
of the arcs again.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean arrival of
the port's clock at the block's registers, not from the clock pin. The
committed constraints set the delays through the sign-off helper
``at_mean_arrival``, which takes the mean tree latency as the reference once
the tree is built (``signoff help timing``). Sign-off's ``sdc`` check holds
them to the specification's port entries, which allow tighter budgets only.
Minimum delays are 0 on every port, so every port keeps its hold check. Inputs
are driven by a ``BUFx4_ASAP7_75t_R`` and outputs are loaded with 10 fF.

=========================================== ========= === ============ ============
Ports                                       Clock     Dir ``func``     ``shift``
=========================================== ========= === ============ ============
``fetch_valid``, ``fetch_addr``             clk       in  500 ps       500 ps
``fetch_ready``, ``pred_*``                 clk       out 555 ps       555 ps
``upd_valid``, ``upd_pc``, ``upd_target``,  clk       in  610 ps       610 ps
``upd_taken``
``upd_ready``                               clk       out 610 ps       610 ps
``ring_in_*``                               ring_clk  in  4,000 ps     4,000 ps
``ring_out_*``                              ring_clk  out 4,000 ps     4,000 ps
``scan_in[14:0]``, ``scan_out[14:0]``       clk       in, 444 ps       4,000 ps
                                                      out
``scan_in[15]``, ``scan_out[15]``           ring_clk  in, 444 ps       4,000 ps
                                                      out
=========================================== ========= === ============ ============

The block keeps the rest of the period less the 35 ps of setup uncertainty,
for example 576 ps from the fetch pins to the port register and 466 ps for the
update inputs at 900 MHz. The functional ports keep their ``func`` budgets in
``shift``. The scan ports have 40% of the core period in ``func`` and 40% of
the 10 ns period in ``shift``, and ``scan_in[15]`` and ``scan_out[15]`` count
from ``ring_clk`` in both.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each enters a
two-flop synchronizer in its own domain, so it takes effect at the second
rising edge of its clock after it is asserted and ends at the second rising
edge after it is released.

=============== ============================= ===========================
Reset           Minimum length                Clocks that must run
=============== ============================= ===========================
``rst_n``       4 cycles of ``clk``           ``clk``
``ring_rst_n``  4 cycles of ``ring_clk``      ``ring_clk`` and ``clk``
=============== ============================= ===========================

The two resets are independent, and no order between them is required. At
power-up both can be held asserted until both clocks have run for at least
40 ns (four ring cycles, which also covers four core cycles), and released in
either order. ``ring_rst_n`` needs ``clk`` because the core drops its side of
the ring handshake when it sees a request withdrawn.

After ``rst_n`` the block clears its arrays in 256 cycles. ``fetch_ready`` and
``upd_ready`` are 0 from the cycle in which the synchronized reset is asserted
until the clear ends, so the top must wait for them rather than count cycles.
Ring requests are answered with an error until then. The constraints bound
each reset from its pin to its synchronizer to one core period (1,111 ps, with
``set_max_delay -ignore_clock_latency``) and do not time hold on it, so the
views carry a setup arc only.

Configuration ring
------------------

The block is node 1 (``RING_NODE_ID`` as built) of the core's configuration
ring on ``ring_clk``. A packet for another node passes through in one
``ring_clk`` cycle. The ring carries at most one outstanding request, so the
requester must send a request and wait for its response before it sends the
next one. A second request for this node that arrives before the first has been
answered breaks that rule, and it is dropped with no response. The latency of a
request is about four ``ring_clk`` cycles plus four ``clk`` cycles and is not
specified further, so the requester must wait for the response rather than
count cycles.

A request is answered with an error while the core is in reset or clearing,
and for an address outside the Jararaca-BTB ring register map or a write to a
read-only register. A write of 1 to ``CONTROL.CLEAR`` starts the clear before its
success response leaves the block, and both ready outputs are then 0 until it
ends.

Release 1.1 adds the register ``DISABLE`` (0x0A) for debug. ``PREDICTION`` makes
every prediction a miss while lookups keep their timing, and ``LEARNING`` makes
the block accept and drop every resolved branch while ``upd_ready`` keeps its
rule. A core reset sets both to 0, and a clear leaves them. A write applies to
predictions driven from the second cycle after its write edge and to branches
accepted from the first, as the interface specification gives in section
Disable, so by the time the response arrives every later prediction and branch
follows it. Release 1.0 answers requests to 0x0A with an error. Debug software
can tell the releases apart by reading ``DISABLE`` after a successful read of
``ID``. Release 1.1 has the same ports, pins, outline and clock tree as 1.0, so
its views take the place of 1.0's at the top with no other change.

Scan
----

The block has 16 scan chains, stitched in the layout. Chains 0 to
14 hold the flip-flops of the core domain and are clocked by ``clk``, and chain
15 holds those of the ring node and is clocked by ``ring_clk``. Every scan input
and output is on the south edge. Each flip-flop passes its inverted output to
the next scan input, so a chain of odd length delivers its data inverted at
``scan_out``. Each ``scan_out`` bit is the last flip-flop of its chain ANDed
with ``scan_enable``.

The lengths and polarities below are from the scan shift simulation of the
final netlist of commit 8bbfda9 (``make scan-shift``), which shifted a pattern
through all 16 chains with no wrong bit. The chains keep the flops that they
were stitched with by location, and visit them in the order of their clock
arrival after the tree is built.

=================================== ========== ========== =============
Chains                              Clock      Flip-flops At ``scan_out``
=================================== ========== ========== =============
0, 3, 6, 9, 12                      clk        568        true
1, 2, 4, 5, 7, 8, 10, 11, 13, 14    clk        569        inverted
15                                  ring_clk   101        inverted
=================================== ========== ========== =============

=========== =============== =========== ============
Mode        ``scan_enable`` ``clk``     ``ring_clk``
=========== =============== =========== ============
``func``    0               1.111 ns    10 ns
``shift``   1               10 ns       10 ns
=========== =============== =========== ============

In ``func`` the scan muxes select their functional inputs and every
``scan_out`` is 0, and the ``func`` views hold ``scan_enable`` at 0 by case
analysis, so it has no arcs in them. In ``shift`` every flip-flop takes its
scan input and the clock gates are open through their test enables. The timer
passes no rising edge through a clock gate whose test enable is held at 1, so
the ``shift`` views were written with ``scan_enable`` free. They contain the
scan paths, ``scan_enable``'s own setup and hold arcs and the functional paths
at the shift period.

Spare cells
-----------

From release 1.4 the layout holds 69 groups of spare cells, placed in free
sites among the logic and in the channels between the memories, so that a later
functional fix can be made in the metal and via layers alone. Each group holds
a scan flip-flop (SDFHx2), a NAND2, a NOR2, two inverters, an AND3, an OR3, an
AO22, an XOR2 and a buffer, all LVT at x2 drive, and a TIELO and a TIEHI cell.
Every spare input is tied to its group's tie cells and every spare output is
open. The flip-flops are off the scan chains with their clock tied low, so they
neither load the clock tree nor change a chain. The implementation plan,
section Spare cells, derives the group, each kind's radius and the grid.

The spare map ``views/spares/spare_map.csv`` lists every spare and tie cell by
instance name, cell, kind, group and placement (lower-left corner in um, size
and DEF orientation). It is written by the spare stage and committed with the
other 1.4 views, and sign-off's rebuilt check compares it with each rebuild.
Names follow ``spare_gNNN_KIND`` (for example ``spare_g023_nand2``) and the tie
nets ``spare_gNNN_lo`` and ``spare_gNNN_hi``, so a later ECO finds them in the
netlist and the DEF by name alone.

A metal-only fix takes the nearest spare of each kind it needs, moves the
spare's inputs from the tie net to the fix's nets and connects its output. Each
kind lies within its radius (27 um for the flip-flop, 31 to 40 um for the
gates, along routes) of every logic cell. A spare flip-flop that is used takes
its clock from a nearby leaf net of the tree and is stitched into a scan chain
in the same metal change. The spares add 1.93% to the cell count and no
function. The 1.4 abstract holds 1.3's pins, supply pins and obstructions (in
another order), and its timing views differ from 1.3's by at most 0.32 in a
table value (ps or fF) and in the cell area, 100.6 um2 larger.

Release 1.5's fix moved one pin of an existing gate and used no spare, so all
69 groups are still free; ``views/eco3/spare_map.csv`` is 1.4's map, and
``make eco3-check-spares`` checks it against the 1.5 layout.

Power
-----

The sign-off power figure is 70.89 mW, from the power check of the whole
sign-off run at commit 8bbfda9. It is the power of the final netlist with its
extracted parasitics, at TT in ``func``, on the activity of the testbench's
workload run (a lookup in every cycle and an update offered in one cycle of
eight, 31.3 us at 900 MHz). Of it, 66.58 mW is the 17 macros. Their Liberty
views charge the clock pin 1.345 pJ at each edge whether the macro is enabled
or not (2.42 mW at 900 MHz) and 0.13 mW of leakage, so every macro counts
2.55 mW as if it were accessed in every cycle. The sign-off configuration adds
1.45 mW to each ``fakeram_256x128``, which brings it to the 4 mW of the
Jararaca-BTB implementation plan (Budgets), the specification's figure for a
macro read in every cycle. That setting is kept, so that the IR check sees the
largest current the macros can draw. The logic, clock tree included, draws the
other 4.31 mW.

The workload estimate charges each macro its read budget only in the cycles in
which it is accessed. The specification budgets a ``fakeram_256x128`` at 4 mW
while it is read in every cycle and at 0.2 mW while it is idle, so a macro
accessed in a fraction ``d`` of the cycles draws ``0.2 + 3.8 d`` mW. A lookup
reads both macros of its bank (Jararaca-BTB memory map, Sets and banks), and
the workload looks up in every cycle, which makes 2 macro reads a cycle. A
processed branch reads both macros of its bank and writes back at most one,
and reads and writes its row of the replacement state once each (memory map,
Replacement state). At one branch in eight cycles (2,750 updates in the
workload run's 22,000 cycles of traffic) that is at most 0.375 data macro
accesses and 0.25 replacement-state accesses a cycle. Writes are charged at
the read budget. The ``fakeram_256x64`` has no budget of its own and is charged
at the larger macro's figures, which overstates it. The logic's share is taken
from the sign-off figure, which already follows the workload's activity.

=================== ============= ============== ====================================
Part                Sign-off (mW) Estimate (mW)  Estimate's basis
=================== ============= ============== ====================================
16 x 256x128 macros 64.02         12.2           16 x 0.2 + 3.8 x (2 + 0.375)
256x64 macro        2.56          1.2            0.2 + 3.8 x 0.25
Logic               4.31          4.3            clock 2.05, registers 1.41,
                                                 gates 0.85
Total               70.89         17.7
=================== ============= ============== ====================================

At 1.0 GHz (release 1.2) every dynamic term grows by a ninth. The sign-off
figure is 78.68 mW, from the whole sign-off run of ``signoff/btb_1ghz.toml``:
each ``fakeram_256x128`` is charged 4.44 mW, the specification's 4 mW per read
in every cycle at 900 MHz taken at 1.0 GHz, since a read costs the same energy;
the Liberty view gives 2.82 mW of it and the configuration adds 1.62 mW. The 17
memories take 73.91 mW and the logic 4.76 mW. On the workload the estimate
above becomes about 19.3 mW: the memories' idle 3.4 mW, their accesses' 9.98 mW
scaled by 1.0/0.9 to 11.08 mW, and the logic's 4.76 mW from the 1.0 GHz run. The timing ECO changed leakage by about 1 uW (2.281 mW at TT).

The estimate rests on the memories' budget figures, not on a characterized
view, and leaves out reclaim walks, clears and glitches. A top that plans its
supply for the workload can take about 18 mW at 900 MHz and TT. The IR figure
below is taken at the sign-off power, so it bounds the drop at the estimate.

Known weaknesses
----------------

Memory views
~~~~~~~~~~~~

Both memories have a typical Liberty view only. The constraints derate their
delays by 10% each way at every corner, and the timing views inherit the
derate, so every path through a memory is an estimate at SS and FF. Their power
is what the Liberty view and the sign-off setting state (see `Power`_). The
block's GDS holds the memories as empty cells, so the top must merge the
memories' own layouts, and sign-off's DRC and LVS saw only their LEF pins and
obstructions.

IR drop at the block's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off computed the static drop with ideal supplies on the 13 M9 pin shapes
of each rail, at the sign-off power of 70.89 mW, in the whole sign-off run at
commit 8bbfda9. The drop of the top's bumps and grid comes on top of it.

====== ================ ==============================================================
Rail   Drop             Worst place
====== ================ ==============================================================
VDD    0.57% (4.01 mV)  clock buffer ``clkbuf_5_8__f_clk`` at (258.7, 149.9) um
VSS    0.53% (3.68 mV)  ``gen_bank[3].u_bank.u_mem_high.u_macro`` at (277.2, 150.1) um
====== ================ ==============================================================

The specification limits the drop on each rail to 3% of the 0.7 V supply.
Where the chip holds every cell to that limit, the top must leave the block
0.57% (4.01 mV) of it, so its own drop up to the block's M9 pins must stay
within 2.43% (17.0 mV). The block's share holds only while every M9 strap is
fed along its length (see `Supplies`_).

LOOKUP_STALLS erratum of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification counts no stall in ``LOOKUP_STALLS`` from the first
cycle of a clear requested over the ring until the clear ends. Releases 1.0 to
1.2 count a stall pulse of the update path that falls in the clear's first
cycles, while the update path still waits for a bank. ``fetch_ready``
is then 0 for the clear, or falls together with ``upd_ready`` at the clear's
start, so the ports show no stall for the pulse. After such a clear the counter
reads one more than the stalls seen at the ports. A clear meets at most one
such pulse, because the pulses of a waiting command are 16 cycles apart and the
command gets its bank once the last lookup accepted before the clear has left
it. The pulse frees the bank as a counted one does.

Whether a clear meets a pulse depends on the traffic and on the core cycle in
which the clear starts, which moves with the phase of the ring clock. At 1.0 ns
(release 1.2) the ring clock is exactly ten core periods, and the locked
testbench's ``saturate`` run meets the case in every run. At 1.111 ns (releases
1.0 and 1.1) the phase moves from one ring cycle to the next and the run
passes, but a part in the field can still count one stall too many.

Software that uses the counter around a clear should read it before writing
``CONTROL.CLEAR`` and again once the clear has ended, when requests are answered
with success again. On releases 1.0 to 1.2 the difference between the two reads
is the number of stalls seen at the ports, or one more, so a check against a
count of its own must allow one extra count for each clear requested in
between.

Release 1.3 fixes the erratum. It counts no stall pulse from the clear's first
cycle until the clear ends.

Reclaim erratum of releases 1.0 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.4 a reclaim takes a walk step only when the update path is
free with the queue empty, or in turn with branches while the queue is full. A
branch takes five cycles from leaving the queue to the update path's next free
cycle, six with a write, so a stream of one resolved branch every 5 or 6 cycles
keeps a branch queued at every free cycle, and the walk makes no progress for as
long as the stream lasts; a denser stream does the same. ``STATUS.RECLAIM`` then
stays 1, and every taken branch into a region that the table does not hold is
dropped (``UPDATES_DROPPED``), so the block learns no new region until the
stream pauses. With no branch for some cycles the walk goes on, and the reclaim
ends within about 10,000 cycles of quiet. No prediction is wrong: the table only
stops taking new regions, and the branches that needed one are dropped and
counted.

Release 1.5 fixes the erratum. While branches are queued, walk steps and
branches take turns, so a reclaim ends after at most 2,048 walk steps, at most
one branch between two of them, and the cycles that each waits for its bank
(interface specification, section Region reclaim).

DRC on a sample of windows
~~~~~~~~~~~~~~~~~~~~~~~~~~

ASAP7 has no sign-off DRC deck. Sign-off runs the flow's KLayout deck on the
die's 10 um windows, on 36 of them or a fifth, whichever is more (``signoff
help decks``). The die has 580 windows (29 by 20), and the deck ran on 116 of
them in the first whole sign-off run (commit 6e3fb34) and on 116 in the last
(commit 8bbfda9). The run's seed picks the windows, and ``--seed`` draws
others. The other 464 windows of each run, four fifths of the die, were not
checked by the deck. In the windows of the last run it found no marker beyond
the 68,727 markers of 12 rules that stock blocks break too, which are not
judged.

Over the whole die, the router's checker found no marker with the technology
LEF's rules, the GDS was held to the database wire by wire, and LVS traced
every pin through the GDS's metal and vias without extracting devices. The
top's own DRC of the merged chip must cover the block in full.

Views
-----

``make handoff`` builds every view from the final layout into
``build/btb/handoff``; ``make eco1-handoff`` and ``make 1ghz-handoff`` build
release 1.1's and 1.2's into ``build/eco1/handoff`` and ``build/1ghz/handoff``,
committed under ``views/eco1/`` and ``views/1ghz/`` with a manifest each. The abstract, the timing views and the constraints are
also committed under ``views/``, taken from release 1.0's final layout, and
``make handoff-views`` refreshes them from a new one. Sign-off compares a
rebuild with the committed copies. The GDS, the netlists and the SPEF stay
build products, and ``views/MANIFEST`` holds their md5 sums, so a delivery can
be matched with the committed views.

========================================= ====== ============================================
File                                      Where  Content and source
========================================= ====== ============================================
``gds/btb.gds``                           build  The final layout, as streamed by the flow,
                                                 with the memories as empty cells
``lef/btb.lef``                           both   Abstract: size, signal pins, supply pins,
                                                 obstructions
``lib/btb_MODE_CORNER.lib``               both   Timing view of the functional (``func``) or
                                                 shift (``shift``) mode at SS, TT or FF
``lib/btb_MODE_CORNER.sdc``               build  The constraints that view was written from,
                                                 as applied, with the reference pins it chose
``netlist/btb.v``                         build  The final netlist, fill and tap cells
                                                 included
``netlist/btb.pg.v``                      build  The same with supply connections
``spef/btb.spef``                         build  Parasitics of the final layout, for every
                                                 corner, extracted from the final DEF with
                                                 the platform's rules as sign-off does
``sdc/btb_func.sdc``, ``btb_shift.sdc``   both   The committed constraints of both modes,
                                                 with ``btb_common.sdc`` and ``btb_scan.sdc``
========================================= ====== ============================================

Single targets are ``handoff-gds``, ``handoff-lef``, ``handoff-lib``,
``handoff-netlist``, ``handoff-spef`` and ``handoff-sdc``. ``handoff-lib`` also
runs ``handoff-check`` (see `Checks`_).

The timing views are written in one session for each mode and corner, with
only that corner's Liberty loaded. With several corners in one session, the
fast view takes the slow corner's clock-to-output and hides hold misses at the
top. Each session reads the final database, the hand-off SPEF and the constraints
with the clock tree counted as built, so that the port delays take their
reference pins. The constraints are copies of the committed ones without the
``set_driving_cell`` line, because the timing model would otherwise count the
slow library's driver into every arc at every corner.

The committed constraints source the port budget helper
``/opt/signoff/sdc.tcl`` by its full path, so a timer that reads
``sdc/btb_func.sdc`` must see that file at the same place. The applied copies
beside the Liberty views need no helper.

Checks
------

``handoff-check`` loads each Liberty view in OpenSTA in a session of its own,
instantiates it in a top that brings out every port, and times the
clock-to-output of the ``clk`` outputs with propagated clocks and a 10 fF
load. It fails if a view does not load, or if a faster corner does not give
an earlier output than a slower one, late and early. Since commit eebb81c it
also holds each port's arcs to the block's own timing at that port, and
``handoff-checks`` adds the abstract against the final DEF, the SPEF against
sign-off's extraction and a proof of the hand-off netlist against the RTL.
The hand-off run on the layout of commit 8bbfda9 gave the following in both
modes, with no warnings while loading. Each view's port figures agreed with the
block's own timing within 0.65 ps, the SPEF equalled sign-off's extraction
(86.2 pF), and the netlist was proved equal to the RTL.

====== ============ ==============
Corner Latest (ps)  Earliest (ps)
====== ============ ==============
SS     609.4        364.2
TT     442.2        274.8
FF     355.2        226.2
====== ============ ==============

Limits of the views
-------------------

* The timing model leaves out path exceptions that use ``-through`` or
  ``-to``, which are the clock domain crossings inside the block. The model
  may then be too tight, never too loose.
* ASAP7 has one set of extraction rules, so one SPEF serves all three corners.
  There is no RC corner spread.
* The views contain no power data, and the LEF contains no antenna values
  (ASAP7 has no antenna rules).
* The delay arcs carry no on-chip variation derate, while the setup and hold
  arcs do. The top must apply the block's 5% early and late derate to the
  views, as the hand-off check does.
* The abstract obstructs M1 to M7 over the whole block, the edge pins on M3 and
  M4 included. A top router that will not enter a pin through an obstruction
  of its own layer must reach the pins from outside the block's edge.
* The views are of the layout in ``build/btb/final`` at the time of the run.
  The hand-off does not resynthesize or lay out again unless ``make handoff``
  finds the layout stale, and ``MANIFEST`` records which layout was used.

Pin list
--------

Every signal pin, from the same run of ``make pin-table``.

.. include:: pins.rst
   :start-after: .. every pin starts here
