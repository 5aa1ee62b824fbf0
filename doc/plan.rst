Jararaca-BTB implementation plan
================================

Jararaca-BTB is the region-compressed branch target buffer of the CPU core. It
holds 16,384 taken branches in eight ways by 2,048 sets, answers one lookup per
cycle with a 48-bit target five cycles after the fetch address is sampled, and
learns from resolved branches sent by the back end. It is built in ASAP7 at
900 MHz as one flat block of standard cells and 17 SRAM macros. Its behaviour
at the ports is defined in the Jararaca-BTB interface specification, the array
organization in the Jararaca-BTB memory map and the registers in the
Jararaca-BTB ring register map. This document is the implementation
specification: units, pipeline, clocking, floorplan and budgets.

The block is implemented flat. The lookup pipe and the region table share the
critical cycles, and a partition between them would only add budgets and views.

Release 1.1 adds the ring register ``DISABLE`` as a functional ECO on the routed
1.0 database, with the 1.0 RTL, constraints and layout scripts unchanged. Its
cells, placement, scan, clocking and crossing are planned in ``eco/README.rst``;
everything else in this plan holds for both releases.

Units
-----

=================== ====================== =====================================================
Unit                Modules                Content
=================== ====================== =====================================================
Lookup pipe         ``btb_lookup``,        Port register, bank decode, per-bank compare and
                    ``btb_bank``,          first-taken pick, bank select
                    ``btb_bank_select``
Region table        ``btb_region_table``   ``REGION_ENTRIES`` entries in flip-flops, read by
                                           pointer, searched by value, counted
Target assembly     ``btb_target``         Region read, target assembly, output registers
Update path         ``btb_update``,        Input register, 16-entry queue, sequencer, victim
                    ``btb_update_queue``   choice, pseudo-LRU, reference counting, reclaim, clear
Configuration ring  ``btb_ring_node``,     Ring node on ``ring_clk``, handshake into the core
                    ``btb_core_regs``      domain, register map
Wrappers            ``sram_256x128``,      Memories, clock gates and synchronizers
                    ``sram_256x64``,
                    ``clock_gate``,
                    ``synchronizer``,
                    ``reset_sync``
=================== ====================== =====================================================

Lookup pipeline
---------------

===== ===========================================================================
Stage Work
===== ===========================================================================
L0    ``fetch_valid`` and ``fetch_addr`` are captured in the port register
L1    Bank decode and arbitration, row address and chip enable to both macros of the
      bank, which capture them at the end of the cycle
L2    Macro read, compare of valid, tag and slot on all eight ways in the bank's
      channel, first-taken pick, per-bank result register
L3    Bank select of the eight result registers, registered beside the region table
L4    Region read by pointer, target assembly, output registers that drive ``pred_*``
===== ===========================================================================

The pick in L2 is flat. Way ``i`` is chosen when it is a candidate, no lower way
is a candidate with a slot at or below its slot, and no higher way is a
candidate with a smaller slot. The chosen fields are then combined by AND-OR.
Because no two valid ways of a set share a tag and a slot, at most one way is
chosen.

Clocks, resets and modes
------------------------

====== ========= ============ ===============
Mode   ``clk``   ``ring_clk`` ``scan_enable``
====== ========= ============ ===============
func   1.111 ns  10 ns        0
shift  10 ns     10 ns        1
====== ========= ============ ===============

The two clocks are asynchronous. The ring node hands requests to the core over a
four-phase handshake: the request and acknowledge bits pass through
``synchronizer`` instances, and the address, write data and read data are held
stable while the bit that qualifies them is asserted. Each crossing path is
bounded by ``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``, and so are the two reset inputs.

Each reset is synchronized in its own domain by ``reset_sync`` and applied
synchronously, because the kit's scan flip-flops have no asynchronous reset.
The synchronized reset is ORed into every clock-gate enable, so that gated
registers load their reset value.

Clock gates sit on the region entries, the queue entries, each bank's result
and holding registers and the ring registers. Each is the kit's integrated
clock gate behind the ``clock_gate`` wrapper, with its test enable on
``scan_enable``.

Timing budgets
--------------

The core period is 1,111 ps, less 35 ps of setup uncertainty, so 1,076 ps is
available to every register-to-register path at the slow corner, before the
5% derates on cells and nets.

========================== ===================================================
Path                       Budget
========================== ===================================================
L2 macro read              218 ps typical, 240 ps with the 10% derate on the
                           typical-only view
L2 compare and pick        about 400 ps of logic after the macro read, leaving
                           about 400 ps for the setup time and the wires in the
                           bank channel
Fetch input to L0          1,111 - 500 - 35 = 576 ps from the port to the
                           register's data pin
L4 to prediction output    1,111 - 555 - 35 = 521 ps from the clock edge to the
                           port, clock-to-output included
Update input               1,111 - 610 - 35 = 466 ps to the input register at
                           the east end of the spine
``upd_ready`` output       466 ps from the clock edge to the port
Ring ports                 4 ns of the 10 ns ring period
Scan ports (shift)         4 ns of the 10 ns shift period
========================== ===================================================

Port budgets count from the mean clock arrival at the registers. The registers
on the fetch, prediction and update paths are placed within 45 ps of that mean
at every corner, against the 5% (55 ps) that sign-off allows.

Floorplan
---------

The outline is a rectangle, wider than tall, sized so that standard cells and
macros fill 54% of the core at a 1.5:1 aspect ratio. Every flip-flop is counted
as its scan twin, because scan is inserted after the floorplan. The height is
rounded to a 2.16 um step (eight rows), which keeps both macro rows on the M4
track grid, and the width follows from the area on a 0.432 um step. The
floorplan script derives every size below from the netlist.

======================= ====================================== =================================
Item                    Derivation                             Value at RTL freeze
======================= ====================================== =================================
Cell area               netlist, flip-flops as SDFH            5,929 um2
Macro area              16 x 1,404.5 + 702.2 um2               23,174 um2
Core area               (cells + macros) / 0.54                53,867 um2
Core height             sqrt(area / 1.5), 2.16 um step         190.080 um
Core width              area / height, 0.432 um step           283.392 um (1.491:1)
Die                     core and a 2.16 um margin              287.712 x 194.400 um
Spine height            core height - 2 x 84 um                22.08 um
West region width       core width - macro field               89.2 um
======================= ====================================== =================================

The west third holds the logic. The fetch and prediction pins are placed on the
north edge above it, the ring pins on the west edge, and the clock, reset and
scan pins on the south edge with ``clk`` at the west end. The replacement-state
macro (``fakeram_256x64``) stands in the west region against the south macro
row, with its top on the spine's lower edge and its pins facing west.

The east two thirds hold the sixteen data macros in two rows of four bank pairs,
flush with the north and south core edges, banks 0 to 3 in the north row and 4
to 7 in the south row, west to east. In each pair the low macro is mirrored
(MY) so that its pins face east and the high macro is unmirrored (R0) with its
pins facing west, and the 15 um channel between them holds the bank's compare,
pick, result and holding registers. Pairs stand back to back, 0.128 um apart,
which keeps the spacing of wide M4 shapes between the macros' obstructions.

The spine between the macro rows carries the row addresses, chip enables and
write data east and the bank results west on M5 to M7, over the macros, which
block only M1 to M4. Its rows hold the update input registers, placed in a 12 um
region at its east end beside the update pins, and repeaters.

Spare cells
-----------

From release 1.4 the layout holds groups of spare cells, so that a later
functional fix can be made in the metal and via layers alone. Each group serves
the fixes that the block has needed: ECO 1 added a register bit with its load
enable, address decode and read-back (AND, NOR and AND-OR gates, inverters and a
buffer), and ECO 2 gated one register input with an AND3.

======== ====================== ===================== ==========================
Kind     Cell                   Inputs tied to        Use
======== ====================== ===================== ==========================
dff      SDFHx2_ASAP7_75t_L     low (D, SI, SE, CLK)  a register bit
nand2    NAND2x2_ASAP7_75t_L    high                  decode, enable
nor2     NOR2x2_ASAP7_75t_L     low                   decode, enable
inv0     INVx2_ASAP7_75t_L      high                  polarity
inv1     INVx2_ASAP7_75t_L      high                  polarity
and3     AND3x2_ASAP7_75t_L     high                  gating, as in ECO 2
or3      OR3x2_ASAP7_75t_L      low                   gating
ao22     AO22x2_ASAP7_75t_L     high                  select, read-back
xor2     XOR2x2_ASAP7_75t_L     low                   compare, parity
buf      BUFx2_ASAP7_75t_L      low                   a long new net
tielo    TIELOx1_ASAP7_75t_L    drives the low net
tiehi    TIEHIx1_ASAP7_75t_L    drives the high net
======== ====================== ===================== ==========================

The flip-flop is the design's scan flip-flop type at its next drive. The gates
and the buffer are at x2 drive and LVT, because a metal-only connection adds a
wire that a smallest-drive cell cannot afford. At SS, a NAND2xp5 into 30 um of
M2 and one far input pin takes 84 ps and a NOR2xp33 140 ps, against +56.7 ps of
setup margin at 1.0 GHz.

Each kind's radius is the M2 length (x plus y, as the wire is routed) at which
the wire adds 25 ps at SS to the cell's own delay. The delay is read from the
kit's Liberty tables at SS with a 40 ps input slew, into the wire (46.2 ohm and
0.1845 fF per um, the platform's M2 figures) and a 0.6 fF pin at its end, plus
the wire's Elmore delay. ``spares/plan.py`` gives these figures.

====== ========= ======= ============== ============
Kind   Unloaded  Radius  At its radius  At 30 um
====== ========= ======= ============== ============
dff    67.4 ps   27.0 um 92.4 ps        95.0 ps
nand2  18.7 ps   34.5 um 43.5 ps        40.0 ps
nor2   15.1 ps   36.5 um 39.9 ps        34.9 ps
inv    11.1 ps   31.0 um 35.7 ps        35.0 ps
and3   34.7 ps   33.0 um 59.7 ps        57.3 ps
or3    42.2 ps   35.0 um 67.0 ps        63.3 ps
ao22   36.1 ps   38.0 um 61.0 ps        55.3 ps
xor2   43.3 ps   34.5 um 68.1 ps        64.6 ps
buf    28.7 ps   40.0 um 53.5 ps        46.5 ps
====== ========= ======= ============== ============

Every group holds every kind, so the flip-flop's radius of 27 um sets the
spacing. The group points lie on a square grid whose pitch is that radius less a
3 um allowance for legalization, 24 um. Measured along routes, no point of the
core is then farther than one pitch from a grid point. A grid point that falls
on a macro or its keep-out has no row, and its group moves to the nearest row.
A moved group within half a pitch of another is dropped, as is a group with no
logic cell within one pitch. Where legalization or a move leaves a logic cell
beyond a kind's radius of every spare of that kind, the stage adds a group at
that cell.

The release 1.4 layout has 69 groups: 68 of the 12 by 8 grid (65 grid points
moved off macros, of which 24 merged, and 4 over no logic) and one added. The
828 cells (690 spares and 138 tie cells) are 1.93% of the 42,957 standard
cells, taps and fill aside, and take 100.6 um2, 0.19% of the core. The worst
distance from a logic cell to a spare of each kind is 23.8 to 24.9 um. These
figures come from the spare map of commit f610711.

A spare's inputs are tied to its own group's tie cells, and its output is left
open. Instances are named ``spare_gNNN_KIND`` and the tie nets
``spare_gNNN_lo`` and ``spare_gNNN_hi``. The spare flip-flops are off the scan
chains, with their clock, scan enable and scan input tied low, and full scan is
counted over the functional flip-flops. A fix that uses a spare flip-flop takes
its clock from a nearby leaf net of the tree and stitches it into a chain in the
same metal change, ahead of the chain's output gate.

A metal-only fix that puts a spare of a kind on a path needs at least that
kind's delay at its radius in setup slack at SS, and more where the driver's own
wire grows. The counts below are endpoints of the 1.4 layout whose slack at SS
lies below that delay, from ``make spares-endpoints`` on the layout of commit
f610711.

====== ============== ================ ================
Kind   At its radius  Below, 1.0 GHz   Below, 900 MHz
====== ============== ================ ================
dff    92.4 ps        191              0
and3   59.7 ps        1                0
ao22   61.0 ps        1                0
or3    67.0 ps        2                0
xor2   68.1 ps        2                0
others 35.7-53.5 ps   0                0
====== ============== ================ ================

Of the 19,909 setup endpoints, only the two paths from ``upd_valid``, into the
enable of the update queue's input clock gate (+59.6 ps on the router's extraction, +56.6 ps in sign-off) and into
``upd_ready``, are below a gate's delay at 1.0 GHz. The first is the path that
limits the 1.0 GHz margin, and the fix that would widen it, a register ahead of
the gate's enable, is a change of the update interface's cycle timing that a
metal-only change cannot make. At 900 MHz every endpoint can take a spare of
every kind.

Power grid
----------

============ ============================== ======================================
Layer        Shape                          Purpose
============ ============================== ======================================
M1, M2       rails on every row             cell supply
M5           0.12 um straps, 5.4 um pitch   reach the macros' M4 supply pins
M6           0.288 um straps, 5.4 um pitch
M7           0.544 um straps, 10.8 um pitch stitching
M8, M9       1.6 um straps, 21.6 um pitch   block supply pins ``VDD`` and ``VSS``
============ ============================== ======================================

Signals are routed on M1 to M7. The vias between M6 and M7 and between M8 and
M9 are spaced by cut pitch to keep the via spacing rules.

Clock tree
----------

``clk`` enters at the south-west corner. The tree is built from the register
sinks with the clock wires estimated on M5. The memories' clock pins are taken
off before the tree is built, since the tree builder would put them on a
separate macro tree, and ``ring_clk`` has a tree of its own. After the tree the
constraints are read again, so that the port budgets count from the mean clock
arrival, and setup and hold are repaired at the slow and fast corners.

Three steps after the tree set the hold of the memories and the scan chains.

- The two memories of a bank share one clock buffer, fed from the tree net whose
  timed arrival comes nearest to a 70 ps lead over the register mean at SS. The
  lead covers the 50 ps hold requirement of the write data, which is the held
  word registered beside the memories and merged through one AND-OR, and gives
  the read path the same time.
- Where a bank's lead falls short, the clock gate of its held words gets up to
  six clock buffers at its output. A buffer is added only while the held words
  stay within 60 ps of the register mean at SS on the placement's estimate,
  which keeps the skew of the tree, held words included, under 80 ps, and while
  the read data into them keeps 15 ps over the hold target at SS, where the
  memories' clock-to-output of 196 ps does not scale.
- Each scan chain keeps its flops but is reordered to visit its clock nets from
  the latest mean arrival to the earliest, by distance within a net. A shift
  path then never ends on a later net, and a path within one net keeps the
  common-path credit of the whole tree. The head takes ``scan_in``, so it is
  the flop nearest the register mean.

Hold is repaired to 5 ps at the tree, to 12 ps on the global routes and to 12 ps
on the extracted routes after detailed routing (the ``eco`` stage), on top of the
10 ps hold uncertainty.

The memory leads are designed skew, and they count in the skew of ``clk`` like
the held words, since the statement of work's 80 ps is taken over every sink of
the clock. Over every sink the tree is 110.7 ps at SS, 86.5 ps at TT and 74.3 ps
at FF, over the limit at SS and TT: the registers alone span 66.3 ps, and the
plan of a 70 ps lead puts the replacement memory 71.7 ps ahead of their mean.
Meeting 80 ps needs every lead under about 41 ps at SS, hold padding on the
write data that the lead now covers, and a new tree. Releases 1.0 to 1.5 keep
this tree, the miss is listed as open in each level's row of the pending list,
and no release is signed off while it stands. The port registers are the
registers at the far end of a timed path from an input or to an output, as
sign-off counts them. Reset synchronizers, whose ports have no launching clock,
and clock gates on port paths are not among them.

The measured columns below are in ps, from the clock report (``make
clock-report``) on the final layout of commit 8bbfda9; the row over every sink
is from the report of commit a000f7d on the same layout, rebuilt to its
manifest. The shift mode gives the same figures. A memory's figure is its clock arrival less the mean arrival of the
``clk`` registers, so a negative figure is a lead.

========================================= ====== ======================== ====== ====== ======
Item                                      Limit  Plan                     SS     TT     FF    
========================================= ====== ======================== ====== ====== ======
Insertion delay of ``clk``                350 ps 300 ps                   310.3  243.8  209.9 
Skew of ``clk``, held words               80 ps  as the tree builder      66.3   50.3   43.9  
included                                         gives it                                     
Skew of ``clk`` over every sink,          80 ps  not planned              110.7  86.5   74.3  
memories included                                                                             
Port registers of ``clk`` from the mean   45 ps  170 in func, 185 in      25.3   16.9   12.4  
                                                 shift, sign-off allows                       
                                                 55 ps                                        
Port registers of ``ring_clk``            45 ps  62 in func, 63 in shift, 3.1    1.6    2.8   
from the mean                                    sign-off allows 500 ps                       
Mean register arrival of ``clk``                                          271.3  211.7  181.0 
Held words from the mean, latest                 60 ps at SS, placement   39.0   32.0   28.9  
Memory clocks from the register mean      none   70 ps early at SS                            
``gen_bank[0].u_bank.u_mem_high.u_macro``                                 -34.4  -20.3  -12.4 
``gen_bank[0].u_bank.u_mem_low.u_macro``                                  -34.0  -20.0  -12.1 
``gen_bank[1].u_bank.u_mem_high.u_macro``                                 -58.8  -38.0  -26.9 
``gen_bank[1].u_bank.u_mem_low.u_macro``                                  -62.3  -41.4  -30.2 
``gen_bank[2].u_bank.u_mem_high.u_macro``                                 -32.5  -18.4  -10.5 
``gen_bank[2].u_bank.u_mem_low.u_macro``                                  -33.4  -19.3  -11.4 
``gen_bank[3].u_bank.u_mem_high.u_macro``                                 -61.7  -40.1  -28.5 
``gen_bank[3].u_bank.u_mem_low.u_macro``                                  -63.3  -41.6  -30.0 
``gen_bank[4].u_bank.u_mem_high.u_macro``                                 -53.1  -38.0  -29.7 
``gen_bank[4].u_bank.u_mem_low.u_macro``                                  -57.1  -41.8  -33.4 
``gen_bank[5].u_bank.u_mem_high.u_macro``                                 -60.7  -45.0  -36.6 
``gen_bank[5].u_bank.u_mem_low.u_macro``                                  -61.6  -45.9  -37.5 
``gen_bank[6].u_bank.u_mem_high.u_macro``                                 -52.1  -39.8  -33.0 
``gen_bank[6].u_bank.u_mem_low.u_macro``                                  -53.1  -40.8  -33.9 
``gen_bank[7].u_bank.u_mem_high.u_macro``                                 -61.3  -44.8  -36.0 
``gen_bank[7].u_bank.u_mem_low.u_macro``                                  -65.2  -48.7  -39.8 
``u_update.u_plru.u_macro``                                               -71.7  -54.5  -45.4 
========================================= ====== ======================== ====== ====== ======

The north banks 0 and 2 lead by only 32 to 34 ps at SS, because the tree nets
near them arrive late, and a far net costs more in wire than it gains. Their
held words carry three buffers each, as many as the skew bound allows, and the rest of
their write data is padded by the hold repair.

Budgets
-------

================= ==================================================================
Item              Plan
================= ==================================================================
Cells             42,100 placed, taps and fill aside, as measured on the final layout of
                  commit 8bbfda9 (42,097), where the statement of work estimated 48,000.
                  ``REGION_ENTRIES`` is 80, the largest allowed size
Vt                LVT unrestricted, SLVT at most 32% of the cells
IR drop           3% per rail, with each ``fakeram_256x128`` at 4 mW. The Liberty view
                  already charges 2.55 mW, so 1.45 mW is added to each, and nothing to
                  the ``fakeram_256x64``
================= ==================================================================
