First placement on the designed floorplan
=========================================

The floorplan script derives the outline from the netlist: every flip-flop is
counted as its scan twin, and the core is sized so that cells and macros fill
54% of it at a 1.5:1 aspect ratio. The height is rounded to a 2.16 um step, so
that both macro rows stay on the M4 track grid, and the width follows from the
area. On the netlist of commit cf63936:

======================= ==============================
Item                    Value
======================= ==============================
Die                     286.416 x 194.400 um
Core                    282.096 x 190.080 um (1.484:1)
Spine height            22.08 um (core height less 2 x 84 um)
West region width       88.18 um
Channel between a pair  15.0 um
Utilization             54.04% (5,800 um2 of cells, 23,174 um2 of macros)
======================= ==============================

The spine comes out at 22 um, which is the case that the design review's DR-6
found in conflict with a fixed 285 by 190 um die: with the sizes derived from
the outline the two no longer disagree.

After global placement, scan stitching, repair and detailed placement the
design held 38,202 cells (taps and fill aside) at 54.7% utilization. The 15
core chains hold 537 or 538 flip-flops each and the ring chain 101. Timing at
the slow corner with ideal clocks, 5% derates and 35 ps of uncertainty:

========================== =========
Figure                     Value
========================== =========
Worst setup slack          -8.3 ps
Total negative slack       -16.6 ps
Failing endpoints          2
========================== =========

The failing paths ran from ``u_update.bank_index`` through the bank arbiter and
the update path's event logic into the status counters of ``u_regs`` (26 to 28
stages). The events were registered at the counters' inputs, which delays each
count by one cycle, invisible at the ring (commit d3cb9fb). Early sign-off on
the placed DEF then failed only because ``scan_in`` had no input delay in the
functional mode once the chains were stitched. The scan ports were given 40% of
the period in both modes (commit d3cb9fb).
