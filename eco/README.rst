Jararaca-BTB ECO 1: prediction and learning disable
====================================================

Release 1.1 adds the ring register ``DISABLE`` (0x0A) to release 1.0 as a
functional ECO on the routed 1.0 database. The 1.0 RTL, constraints and layout
scripts are unchanged, so ``make`` still rebuilds the 1.0 database. This folder
holds the RTL patch, the bench and model changes and the edit script. The
register is described in the Jararaca-BTB ring register map and its timing
in the Jararaca-BTB interface specification, section Disable.

RTL change
----------

====================== =========================================================
Module                 Change
====================== =========================================================
``btb_ring_node``      No change in the source. Write data bit 1
                       (``ring_wdata[1]``) now has a reader, so synthesis keeps
                       its register, which 1.0 had dropped as unused.
``btb_core_regs``      Command register ``command_learning`` takes write data
                       bit 1 beside ``command_clear`` (bit 0), under the same
                       clock gate. ``disable_prediction`` and
                       ``disable_learning`` are loaded from them in the cycle
                       after a write to 0x0A is accepted (``reading``), and are
                       reset by the core reset only. 0x0A reads back both bits,
                       and writes to it are answered with success.
``btb_target``         The l4 term that enables the output register
                       (``show``) is also 0 while ``disable_prediction`` is 1,
                       so ``pred_hit``, ``pred_position`` and ``pred_target``
                       load 0.
``btb_update_queue``   The push (``accept``) is also 0 while
                       ``disable_learning`` is 1. ``upd_ready_reg`` keeps its
                       rule, so a dropped branch leaves the queue as it was.
``btb_update``,        Ports that carry the two bits from the register block to
``btb``                the target and the queue.
====================== =========================================================

Edits on the database
---------------------

The edits are made by hand from the patched RTL, one group of cells for each
changed statement. Every object is found by query from a register or port
name: the D pin of a named register, the driver of that net, and the cell
inputs driven by named registers. The script stops when a structure that it
expects is not there.

Every register of the kit's scan flip-flop (``SDFHx1``) holds its D input and
drives its complement on QN, as synthesis maps every other register.

========================== ========================= =========================================
Group                      Cells                     Function
========================== ========================= =========================================
Ring write data bit 1      ``SDFHx1``, ``HB1``       ``ring_wdata[1]`` from the input buffer of
                                                     ``ring_in_data[1]`` through a hold cell,
                                                     under the request gate, like bit 0
Command register           ``SDFHx1``, ``NOR2``      ``command_learning`` = ring write data
                                                     bit 1 and not reset, clocked by the
                                                     command gate like ``command_clear``
Address decode             ``AND4``, ``NOR2``,       ``disable_address_n``: the command
                           ``NAND4``                 address is not 0x0A
Load enable                ``OR3``, ``INV``          write of 0x0A in the ``reading`` cycle
DISABLE bits (two)         ``SDFHx1``, ``AO22``,     hold or load, then not reset; clocked
                           ``NOR2`` each             every cycle from the ungated leaf net
                                                     that clocks ``reading``
Read-back (bits 0 and 1)   ``INV``, ``NOR3`` and     ``core_rdata[b]`` D gains the bit on a
                           ``OR2`` each              read of 0x0A
Error                      ``AND2``                  ``core_error`` D is 0 for 0x0A
Prediction gate            ``INV``, ``OR2``          the inverted ``show`` net is forced to 1
Queue gate                 ``BUFx4f`` twice,         the ``upd_ready_reg`` input of the push
                           ``AND2``                  AND is 0 while learning is off; the
                                                     buffers carry the bit from the register
                                                     block, one beside it and one half way
========================== ========================= =========================================

That is 4 flip-flops and 22 other cells. The register-block cells and
``ring_wdata[1]`` go into free sites beside the command, answer and request
registers on the west side of the core. The
inverter and OR2 of the prediction gate go beside the gate that forms the
inverted ``show`` term (reset or not ``target_hit``) near the core's centre,
and the queue's AND2 beside the push AND, east of centre. The two long nets
from the register block (``disable_prediction`` and ``disable_learning``) are
timed as single-cycle paths like every other path, since the specification
fixes the cycle from which each field applies. There is no timing exception.

New paths
---------

================================== ========================================
Path                               Through
================================== ========================================
``disable_prediction`` to the 51   INV, long net, OR2, the existing
output registers of ``btb_target`` ``show`` inverters
``disable_learning`` to the queue  AND2 on the registered side of the push
push                               AND, then the existing adder and ready
                                   logic
``upd_ready_reg`` to the push      one AND2 more than in 1.0
Command and address registers to   decode, load enable, AO22, NOR2
``disable_*``
``disable_*`` to ``core_rdata``    NOR3, OR2
================================== ========================================

The input path from ``upd_valid``, which sets the slack at ``upd_ready_reg``
in 1.0 (+129 ps at SS), keeps its cells, since the new AND2 sits on the
flip-flop side of the push AND. The slack of each new path after the ECO is
given in the run record.

Scan, clock and crossing
------------------------

The three core flip-flops are stitched into the core chain that passes
through ``command_clear``, between it and its successor, with the scan enable
net of ``command_clear``. ``ring_wdata[1]`` follows ``ring_wdata[0]`` in the
ring chain. The project's scan-shift simulation traces the chains from the
final DEF.

``command_learning`` takes the command gate's output net and ``ring_wdata[1]``
the ring request gate's, as their neighbours do. The two ``DISABLE``
flip-flops take the ungated leaf net that clocks ``reading``, so the core reset
reaches them in every cycle in which it is applied. The script checks that this
net leads back to ``clk`` through buffers only. No clock cell is added or
moved.

``command_learning`` loads ``ring_wdata[1]`` from the ring domain under the
command gate, whose enable follows the synchronized request, which is the
qualified scheme that ``command_clear`` uses. The ``DISABLE`` bits are loaded
from core-domain registers only.

Repair, routing and limits
--------------------------

The edits run as the change script of the layout's post-route stage on a copy
of the routed and repaired 1.0 database. Cells of 1.0 keep their size and
place: the script marks them don't-touch before the stage's repair, so it can
only add buffers. Fill is put back afterwards by the final stage, so fill cells
where new cells stand are the only 1.0 cells that are taken out.
