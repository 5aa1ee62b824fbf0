ECO 1: the DISABLE register
===========================

Release 1.1 adds the ring register ``DISABLE`` to the routed 1.0 database of
commit 8bbfda9 as a functional ECO (``make eco1``). The 1.0 flow still rebuilds
its own database, whose final DEF keeps the md5 that ``views/MANIFEST`` names
(2c6008c702cebe428e164222960c28b5). The change, its plan and its review are in
``eco/README.rst`` and the design review, entries ECO-1 to ECO-6.

Edits
-----

``eco/edit.tcl`` runs as the change script of the post-route stage on a copy of
the 1.0 database after its own repair (``build/btb/eco/btb.odb``). Each group of
cells was written by hand from one statement of ``eco/rtl.patch``, with the
inversions of the kit's flip-flops (D holds the value, QN its complement), and
every object is found from a register or port name. The script stops where a
structure that it expects is missing, and writes its edits to
``build/eco1/reports/eco1_edits.txt``. Its first complete run found what the
review had predicted: 1.0 has no register for ring write data bit 1, which
synthesis had dropped as unread, so the ECO adds it in the ring chain.

============================= ===== =================================================
Group                         Cells Placed beside
============================= ===== =================================================
``ring_wdata[1]`` and its      2    ``ring_wdata[0]``, west edge
hold cell
``command_learning`` and its   2    ``command_clear``
gate
Address decode of 0x0A         3    the command registers
Load enable                    2    ``reading``
``DISABLE`` bits               6    ``reading``
Read-back and error            6    ``core_rdata[0]``, ``core_rdata[1]``,
                                    ``core_error``
Prediction gate                2    the gate of the inverted ``show`` term, x = 142 um
Queue gate and buffers         3    the push AND at x = 254 um, and half way
============================= ===== =================================================

The 26 cells were legalized into free sites with every other cell locked, and
the 24 nets of 1.0 that gained or lost a pin had their wires taken up before the
incremental global route. The constraints were then read again, so that the
ring crossing's exceptions, whose cell queries ran before the edits, cover the
new registers. The stage's repair followed with every 1.0 cell and net held.

Three runs
----------

The first run left the 1.0 nets free and the constraints as read before the
edits. The repair then saw ``ring_wdata[1]`` to ``command_learning`` as a
single-clock path, 114 ps short of hold, and inserted 1,010 hold buffers, most of
them on scan paths of 1.0 that met hold at sign-off. Reading the constraints
again removed the false path, but the repair still added 1,020 buffers. It
times on the global route's parasitics, on which about a thousand scan paths
lie under its 12 ps margin, while sign-off's extraction puts them at 12.9 ps or
more. Holding every 1.0 net and cell (don't-touch) limited it to the ECO's own
nets, where it added 5 hold cells.

The second layout failed sign-off's ``parasitics`` and ``electrical`` checks.
The new ring register had been named without the escaped brackets of the
database's other names, so extraction could not find its pins, and the
``disable_learning`` flip-flop drove the 240 um net to the queue itself, with a
slew of 508 ps at SS against the limit of 320 ps. The third run names the
register as the database does and drives the net through two buffers.

======================================= ============ ============ ============
Figure                                  Run 1        Run 2        Run 3
======================================= ============ ============ ============
Cells of the edits                      23           24           26
Cells of the repair                     1,010        5            5
Worst slew, ``disable_learning`` net    n/a          508 ps       within limit
Sign-off ``parasitics``                 n/a          5 nets open  pass
======================================= ============ ============ ============

Timing before and after
-----------------------

Sign-off's figures, with ``--only slack`` on the 1.0 layout and ``--only``
timing and layout checks on the layout of run 3:

=================== ============= ============= ============= =============
Slack               1.0 func      1.1 func      1.0 shift     1.1 shift
=================== ============= ============= ============= =============
Setup, SS           +112.2 ps     +112.2 ps     +773.4 ps     +773.1 ps
Setup, TT           +227.7 ps     +227.1 ps     +885.9 ps     +885.7 ps
Setup, FF           +277.4 ps     +276.7 ps     +947.2 ps     +947.1 ps
Hold, SS            +37.9 ps      +37.9 ps      +37.9 ps      +37.9 ps
Hold, TT            +21.0 ps      +21.0 ps      +21.0 ps      +21.0 ps
Hold, FF            +12.9 ps      +12.9 ps      +12.9 ps      +12.9 ps
=================== ============= ============= ============= =============

The new paths, from the flow's extraction of the final layout (func mode, scan
enable free):

=================================== ============== ==============================
Path                                Slack          Worst endpoint
=================================== ============== ==============================
``disable_prediction``, setup SS    +420.4 ps      ``target_word[15]``
``disable_learning``, setup SS      +476.6 ps      ``occupancy[2]``
``upd_ready_reg`` through the new   +612.2 ps      the input gate's enable
AND2, setup SS
Into ``disable_*``, setup SS        +475.2 ps      ``disable_prediction`` D
Read-back into ``core_rdata``,      +611.2 ps      ``core_rdata[0]``
setup SS
New registers, hold FF              +21.6 ps       ``disable_learning`` SI
``ring_wdata[1]`` D, hold FF        +23.5 ps       through its hold cell
=================================== ============== ==============================

The stage's own report (``build/eco1/reports/eco.txt``): hold at FF was -4.3 ps
before its repair, at the scan input of ``disable_prediction``, and +13.5 ps
after; setup at SS stayed at +108.9 ps. The router left no marker.

Frozen figures and goals
------------------------

Sign-off's ``frozen`` check compares the final DEF with 1.0's. Ports, pins, pin
order, outline and placement are unchanged; the clock tree gains the four new
registers as sinks, which ``[frozen] except`` lists, and no clock cell.

=================== ======== ======== ============================================
Figure              Measured Bound    Derivation
=================== ======== ======== ============================================
``cells_added``     31       26 to 34 the 26 cells of the edits, and at most one
                                      hold cell on each of the 8 data and scan
                                      inputs of the new registers, the only nets
                                      that the repair may change
``cells_removed``   0        0        the ECO removes nothing
``cells_resized``   0                 every 1.0 cell is held
``cells_moved``     0                 every 1.0 cell is locked while the new ones
                                      are legalized
``nets_rerouted``   59       70       26 nets of the edits, at most 8 of the
                                      repair, the 24 nets of 1.0 whose wires the
                                      script takes up, and up to 12 neighbours
                                      that the router rewires beside the new cells
                                      (4 in this run: ``_20318_``, ``_21330_``,
                                      ``_37615_``, ``net3804``)
=================== ======== ======== ============================================

The 24 nets taken up are the eight command address outputs, the outputs of
``reading``, ``command_write``, ``command_clear`` and ``ring_wdata[0]``, the
core reset copy, two scan enable nets, the input buffer of
``ring_in_data[1]``, three clock nets that gain a sink (the command gate's, the
request gate's and the leaf of ``reading``), the old D nets of ``core_rdata[0]``,
``core_rdata[1]`` and ``core_error``, the inverted ``show`` term and the ready
net of the push AND.

What was not checked here
-------------------------

This record covers the layout checks. The bench, coverage, mutants, gate-level
runs, power, IR, DRC and the hand-off checks of 1.1 are in the whole sign-off
run and the release runs of doc/release.rst, section Release 1.1. The edits were
derived by hand, so their only proof is the equivalence of the final netlist
with the patched RTL (sign-off's ``equiv`` and ``rtl`` checks pass) and the
bench on that netlist.
