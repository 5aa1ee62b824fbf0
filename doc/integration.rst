Jararaca-BTB integration guide
==============================

Jararaca-BTB is delivered to chip integration as a hardened macro, one flat
block of ASAP7 standard cells and 17 SRAM macros that runs at 900 MHz. Its
behaviour at the ports is defined in the Jararaca-BTB interface specification,
and its budgets are derived in the Jararaca-BTB implementation plan. This guide
gives what the top needs to place, route and time the block.

The block is 287.712 um wide and 194.4 um tall, with its origin at the lower
left corner. Its own signal routing uses M2 to M7, and M8 and M9 hold only its
supply straps.

Views
-----

``make handoff`` builds every view from the final layout into
``build/btb/handoff``. ``MANIFEST`` in that folder names the commit, the
checksum of the layout database the views were taken from and the checksum of
each file.

========================================= ============================================
File                                      Content and source
========================================= ============================================
``gds/btb.gds``                           The final layout, as streamed by the flow
``lef/btb.lef``                           Abstract: size, signal pins, supply pins,
                                          obstructions
``lib/btb_MODE_CORNER.lib``               Timing view of the functional (``func``) or
                                          shift (``shift``) mode at SS, TT or FF
``lib/btb_MODE_CORNER.sdc``               The constraints that view was written from,
                                          as applied, with the reference pins it chose
``netlist/btb.v``                         The final netlist, fill and tap cells
                                          included
``netlist/btb.pg.v``                      The same with supply connections
``spef/btb.spef``                         Parasitics of the final layout, for every
                                          corner
``sdc/btb_func.sdc``, ``btb_shift.sdc``   The committed constraints of both modes,
                                          with ``btb_common.sdc`` and ``btb_scan.sdc``
========================================= ============================================

Single targets are ``handoff-gds``, ``handoff-lef``, ``handoff-lib``,
``handoff-netlist``, ``handoff-spef`` and ``handoff-sdc``. ``handoff-lib`` also
runs ``handoff-check`` (see `Checks`_).

Pins
----

Signal pins sit on the die edge, on M3 at the north and south edges and on M4
at the east and west edges. The ranges below are in block coordinates.

===================================================== ====== ===== =================
Pins                                                  Edge   Layer Range (um)
===================================================== ====== ===== =================
``fetch_valid``, ``fetch_addr``, ``fetch_ready``,     north  M3    x 2.2 to 91.6
``pred_*``
``upd_*``                                             east   M4    y 86.2 to 108.2
``ring_clk``, ``ring_rst_n``, ``ring_in_*``,          west   M4    y 97.3 to 108.9
``ring_out_*``
``rst_n``, ``scan_enable``, ``scan_in``, ``scan_out`` south  M3    x 71.6 to 74.0
``clk``                                               south  M3    x 3.2
===================================================== ====== ===== =================

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 (vertical straps) and M8 (horizontal
straps), 1.6 um wide at a pitch of 21.6 um for each net. The first ``VDD``
straps start at x = 8.56 um on M9 and y = 8.56 um on M8, and each ``VSS``
strap starts 3.2 um to the left of or below its ``VDD`` strap. The top must join them from its own M8 and M9 grid.
The abstract obstructs M1 to M7 over the whole block and leaves M8 and M9 free
apart from the supply pins, so top wires may cross the block on M8 and M9 only.
The block's own static drop is judged by sign-off with its supply pins as the
sources, so the drop in the top's grid comes on top of it.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other. The clock tree
latency is part of every arc of the timing views, so the top must time the
block with propagated clocks. With ideal clocks the timer takes the latency
out of the arcs again.

======== ========= =========== ======================== ========================
Clock    ``func``  ``shift``   Uncertainty (setup/hold) Pin
======== ========= =========== ======================== ========================
clk      1.111 ns  10 ns       35 ps / 10 ps            ``clk``
ring_clk 10 ns     10 ns       35 ps / 10 ps            ``ring_clk``
======== ========= =========== ======================== ========================

The insertion delays below were measured by ``make clock-report`` on the
signed-off layout of commit 4a600f2, from the clock pin to the register clock
pins, in both modes alike.

======== =============== =============== ===============
Clock    SS (ps)         TT (ps)         FF (ps)
======== =============== =============== ===============
clk      277.9           220.5           191.6
ring_clk 100.8           78.2            67.1
======== =============== =============== ===============

Port budgets
------------

Every input is modelled as driven by a ``BUFx4_ASAP7_75t_R``, and every output
is loaded with 10 fF. Delays count from the mean clock arrival at the block's
registers, not from the clock pin. The top must keep its own part of each
path within the outside share given here.

=========================================== ========= ========== ==========
Ports                                       Clock     Input      Output
=========================================== ========= ========== ==========
``fetch_valid``, ``fetch_addr``             clk       500 ps
``fetch_ready``, ``pred_*``                 clk                  555 ps
``upd_valid``, ``upd_pc``, ``upd_target``,  clk       610 ps
``upd_taken``
``upd_ready``                               clk                  610 ps
``ring_in_*``                               ring_clk  4,000 ps
``ring_out_*``                              ring_clk             4,000 ps
``scan_in[14:0]``, ``scan_out[14:0]``       clk       40%        40%
``scan_in[15]``, ``scan_out[15]``           ring_clk  40%        40%
=========================================== ========= ========== ==========

The scan ports keep 40% of the period of their clock in both modes (444 ps
for ``clk`` in ``func``, 4,000 ps otherwise). Minimum delays are 0 on every port, so each port keeps
its hold check.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each enters a
two-flop synchronizer of its own domain, so the top must bound each path to
the pin to one core period (1,111 ps, with ``set_max_delay
-ignore_clock_latency``) and must not time hold on it. In the views the resets
have a setup arc only. A reset must be held for 4 cycles of its clock.

Scan
----

``scan_enable`` is 0 in functional mode, and the ``func`` views hold it there
by case analysis, so it has no arcs in them and ``scan_out`` is constant 0.
In shift mode both clocks run at 100 MHz. The timer passes no rising edge
through a clock gate whose test enable is held at 1, so the ``shift`` views
were written with ``scan_enable`` free. They contain the scan paths and
``scan_enable``'s own setup and hold arcs, and the functional paths at the
shift period as well. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``ring_clk``.

How the views are made
----------------------

The timing views are written by ``flow/handoff.tcl`` in one session for each
mode and corner, with only that corner's Liberty loaded. With several corners
in one session, the fast view takes the slow corner's clock-to-output and
hides hold misses at the top. Each session reads the final database, the
final SPEF and the constraints with the clock tree counted as built, so that
the port delays take their reference pins. The constraints are copies of the
committed ones without the ``set_driving_cell`` line, which are generated
under ``build/btb/handoff_sdc``. The timing model would otherwise count the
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
an earlier output than a slower one, late and early. The hand-off run at
commit 4a600f2 gave the following in both modes, with no warnings while
loading.

====== ============ ==============
Corner Latest (ps)  Earliest (ps)
====== ============ ==============
SS     572.7        387.8
TT     417.7        292.1
FF     331.1        240.0
====== ============ ==============

Limits of the views
-------------------

* The timing model leaves out path exceptions that use ``-through`` or
  ``-to``, which are the clock domain crossings inside the block. The model
  may then be too tight, never too loose.
* The SRAMs have a typical view only. Their delays carry a derate of 10% each
  way at every corner, and the views inherit it.
* ASAP7 has one set of extraction rules, so one SPEF serves all three corners.
  There is no RC corner spread.
* The views contain no power data, and the LEF contains no antenna values
  (ASAP7 has no antenna rules).
* The views are of the layout in ``build/btb/final`` at the time of the run.
  The hand-off does not resynthesize or lay out again unless ``make handoff``
  finds the layout stale, and ``MANIFEST`` records which layout was used.
