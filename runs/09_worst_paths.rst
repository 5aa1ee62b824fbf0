Worst paths and congestion
==========================

Worst paths
-----------

The table and the full path in `worst_paths.rst`_ are taken from sign-off's own
timing of the layout of commit 8bbfda9 (``python3 flow/worst_paths.py
build/signoff/btb --commit 8bbfda9 --output runs/worst_paths.rst``). What limits
each:

- Setup, func, SS (+112.2 ps). The reference count of a region entry is added to
  its delta in a ripple adder of 14 full adders (``count`` is 16 bits) and
  captured behind the entry's clock gate. The carry chain is most of the data
  path.
- Hold, func and shift, FF (+12.9 ps). A scan hop between two queue-entry flops on
  one clock net, with no logic between QN and SI. It is set by the 12 ps margin of
  the post-route repair on top of the 10 ps hold uncertainty; 1,250 such hops end
  under 15 ps.
- Ring crossing bound (+773.4 ps). The ring request address into the core's
  region index, bounded by one core period (``set_max_delay -ignore_clock_latency``)
  and limited by the address decode, a full adder and an AND.
- Into a memory, setup (+175.6 ps). The clear's write enable into the write data
  of a north bank, through the AND-OR that merges the held word. The memories are
  clocked 32 to 72 ps ahead of the register mean at SS, and that lead comes off
  every input path.
- Into a memory, hold (+22.8 ps at FF). A held word into ``wd_in``, against the
  memory's 50 ps hold requirement. The lead, the held words' delayed clock and,
  on the north banks, one delay cell a bit cover it.
- Out of a memory, setup (+229.6 ps). Read data into the bank's result register,
  behind the memory's 196 ps clock-to-output and the way select.
- Out of a memory, hold (+64.3 ps at SS). Read data into a held word, whose clock
  is delayed by up to three buffers. It bounds the held words' delay together
  with the skew limit, since the memories' clock-to-output is the same at every
  corner.

Congestion
----------

The global router reported 78 gcell edges over the capacity that it keeps for
detailed routing on the layout of commit 4a600f2, all with free tracks. Mapping
the 102 entries of its congestion report (``build/btb/reports/congestion.rpt``)
on the layout of commit 3d37a4a, which kept that floorplan, against the macros
put every one within 2 um of a memory's pin column, the
channel-side edge where 128 write data, 128 read data, address and enable pins
sit on M4. None lay at the channels' mouths into the spine. Cells were placed up
to the 0.5 um halo, so the horizontal tracks beside the pins served both the
pins and the cells' own wiring.

The halo on the memories' sides was raised to 2 um (``macro_halo_x``). A hard
placement blockage along the pin edge was tried first and dropped, since it lay
over the row-end cells that the taps stage places inside the halo. A 3 um halo
cut the report further (16 entries against 21) but added 460 hold cells and cost
11 ps of setup in scratch builds from the same netlist. With 2 um:

=================================== =========== ===========
Figure                              4a600f2     8bbfda9
=================================== =========== ===========
Edges over reserve after repair     78          32
Congestion report entries           91          32
Setup, sign-off, func SS            +93.0 ps    +112.2 ps
=================================== =========== ===========

Of the 32 edges left, 31 are horizontal, on M6, within 3 um of the pin columns
of the south row, one track over each, and one is vertical in the spine. All
have free tracks, and detailed routing leaves no marker.

.. _worst_paths.rst: worst_paths.rst
