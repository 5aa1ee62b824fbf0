First clock tree and routing
============================

The placed design of commit 199b6ad was taken through the clock tree, routing,
fill and the GDS merge. The first sign-off timing run failed
``electrical/port_buffers``: 58 ports (``fetch_valid``, ``ring_in_data`` and
others) met logic cells directly. Ports are now buffered before the tree is
built, which added 155 input and 119 output buffers.

The memories' fast-corner hold requirement of about 50 ps on every input drove
the hold repair: before repair, 1,630 of the 2,326 failing endpoints at the fast
corner were memory write-data inputs, 550 were scan inputs in shift paths and
146 other data inputs. Allowing the kit's delay cells halved the number of hold
cells, and hanging each memory's clock pin three buffer levels above the leaves
instead of on the leaves cut it by another fifth, because the memories are then
clocked 40 to 70 ps ahead of the registers.

===================================== ============ ========== ========== ==========
Stage                                 SS setup     SS hold    FF setup   FF hold
===================================== ============ ========== ========== ==========
Clock tree, before repair             -6.6         -50.6      +201.3     -58.9
Clock tree, after repair              +28.5        +17.8      +195.0     +5.8
Global route, after repair            +118.4       +23.7      +268.7     +7.1
Detailed route, extracted             +128.9       +19.6      +280.3     +4.8
===================================== ============ ========== ========== ==========

Slacks in ps, worst over the functional mode, from the flow's own reports.

Global routing left 86 gcell edges one track over the capacity that the global
router reserves for detailed routing, at the mouths of the bank channels, with
no edge over the physical track count. Lower layer adjustments cleared the
count but put 4.8% of the die over capacity, so the 0.25 adjustment was kept,
and detailed routing closed. Detailed routing then left 7 M4 spacing markers,
all between the obstructions of macros placed back to back (the bank pairs, and
the replacement-state macro against bank 4). The floorplan now keeps 0.128 um
between them, and the next run (commit 7a4db22) routed with no
marker.

The project's clock measurement on the extracted layout, both modes alike:

====== =========== ======= ==================== ===================
Corner Insertion   Skew    Port registers,      ``ring_clk``
                           worst from the mean  insertion and skew
====== =========== ======= ==================== ===================
SS     296.5 ps    42.3 ps 18.9 ps              93.8 and 7.8 ps
TT     232.7 ps    34.8 ps 15.2 ps              70.3 and 6.2 ps
FF     204.0 ps    35.5 ps 13.6 ps              58.6 and 5.9 ps
====== =========== ======= ==================== ===================

The design then held 45,004 placed cells (taps and fill aside): 26,535 logic
cells, 8,631 flip-flops, 9,635 buffers and delay cells and 203 clock gates, at
55.9% utilization. DRC and LVS were not run in this record.
