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

====== ========= ========== ===============
Mode   ``clk``   ``ring_clk`` ``scan_enable``
====== ========= ========== ===============
func   1.111 ns  10 ns      0
shift  10 ns     10 ns      1
====== ========= ========== ===============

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
