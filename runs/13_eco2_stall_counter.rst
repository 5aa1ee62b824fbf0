ECO 2: the stall counter and a ring clear (release 1.3)
========================================================

Release 1.3 is release 1.2's routed layout with one functional change:
``LOOKUP_STALLS`` no longer counts a stall pulse that falls from the first cycle
of a ring-requested clear at the ports until the clear ends (``make eco2``,
``eco2/``; the folder's README gives the stage). Releases 1.0, 1.1 and 1.2 are
unchanged and rebuild to the DEF md5 sums of their manifests.

Cause
-----

The locked bench's ``saturate`` run failed at 1.0 ns on release 1.2 (record of
the speed grade, section The saturate run at 1.0 ns): ``LOOKUP_STALLS`` read 7
after 6 stall cycles at the ports. Every release drove the event as
``stall_request``, so a pulse in the cycle of ``clear_request``, or after it
while the clear runs, was counted although the ports show the clear there. A
scratch copy that gated the event by ``clear_active`` alone passed the
released runs, but the review of this change (ES-1) showed the pulse in the
request's own cycle, and the new ``clear_stall`` run confirms it: gated so, the
run fails on its request case only. The patch gates by ``clear_request |
clear_active``.

The edit
--------

The event register ``u_regs.event_pulse[5]`` takes its D from a NOR2 of the
stall register's QN (through one buffer) and the reset; synthesis folded the
synchronous reset there. ``eco2/edit.tcl`` finds these by query, adds one
``AND3x1_ASAP7_75t_R`` of that NOR's output and the QN nets of
``u_regs.clear_request`` and ``u_update.clear_active``, and moves the event
register's D to its output. The register sits 73 um west of the NOR and both
clear registers (2 and 32 um from the NOR), so the gate was placed
beside the NOR; detailed placement put it in a free site 0.27 um away with
every other cell locked. The three nets whose pins changed and the new net
were routed, and the 1.0 flow's post-route stage then extracted the routes and
repaired at SS and FF with every other cell and net held.

============================= ============================================= =============================================
Run                           What happened                                 Action
============================= ============================================= =============================================
1 (working tree)              The script found no event register: the       Names are matched with their escapes
                              database keeps DEF's escapes in names         removed
                              (``event_pulse\[5\]``)
2 (working tree)              The edit stopped on release 1.2's             The edited cells and nets are freed; the
                              do-not-touch marks (ODB-0370 on the event     script marks every other one itself
                              register's D)
3 (working tree)              Edit and route clean, but the stage's repair  The edit script routes its nets before the
                              timed the edited nets before they were        stage's repair
                              routed, as ideal wires, and added one HB1
                              hold cell on the event net. On the extracted
                              result the path through the gate had 84.7 ps
                              of hold at FF, so the cell was needless
4, commit 29932d3             One AND3 added, nothing repaired, 4 nets      Sign-off run below
                              routed again, no router marker
============================= ============================================= =============================================

Run 3's sign-off gave SIGNOFF FAIL only on its goal of one added cell (2
added, the hold cell), the views not yet committed and the record; every
timing, layout, deck and logic check passed.

The change list
---------------

``make eco2-changes`` writes the change list (``flow/def_changes.py``, from the
1.2 and 1.3 final DEFs) and the GDS comparison by layer
(``flow/gds_layer_diff.py``, an XOR of each merged layer). Excerpt of the
change list:

.. code-block:: text

   added eco2_stall_event_gate AND3x1_ASAP7_75t_R at 95526 105840 N
   connections _08484_: _42657_/A _42668_/A eco2_stall_event_gate/C u_update.clear_active$_SDFF_PP1_/QN u_update.u_queue.write_pointer\[3\]$_SDFF_PP0_/SI
   connections _08604_: _42656_/A _63114_/A eco2_stall_event_gate/B u_core_reset.u_sync.second_stage$_DFF_P_/SI u_regs.clear_request$_SDFF_PP0_/QN
   connections _28269_: _53904_/Y eco2_stall_event_gate/A
   connections eco2_stall_event: eco2_stall_event_gate/Y u_regs.event_pulse\[5\]$_SDFF_PP0_/D
   # cells added 1, removed 0, resized 0, moved 0, filler cells changed 31; nets with new connections 4, nets rerouted with the same connections 0

The goals of ``signoff/btb_eco2.toml`` follow from it: exactly one cell added
(the gate; the repair may change only the gate and its net, and found nothing),
none removed, resized or moved, and at most 4 nets rerouted (the three whose
pins changed and the new one). The same script on the 1.1 and 1.2 DEFs gives
1.2's figures (144 resized, 37 nets rerouted), as sign-off counted them.

Timing, power and the new paths
-------------------------------

Before is release 1.2's recorded sign-off run, after the recorded run of
release 1.3 (``runs/signoff.csv``); both at 1.0 GHz with the grade's
constraints and sign-off's own extraction.

============================ ===================== =====================
Figure                       Before (release 1.2)  After (release 1.3)
============================ ===================== =====================
Setup, func SS / TT / FF     +56.6 / +134.1 /      +56.7 / +133.9 /
                             +173.8 ps             +173.7 ps
Setup, shift SS / TT / FF    +662.1 / +774.7 /     +662.1 / +774.7 /
                             +836.1 ps             +836.1 ps
Hold, func and shift         +37.9 / +21.0 /       +37.9 / +21.0 /
SS / TT / FF                 +12.9 ps              +12.9 ps
Clock skew (sign-off, SS)    64.1 ps               64.1 ps
Port registers (sign-off)    25.9 ps               25.8 ps
SLVT share                   1.63% (685 cells)     1.63% (685 of 42,129)
Leakage (TT)                 2.28083 mW            2.28083 mW
Power (TT, workload)         78.6755 mW            78.6754 mW
IR drop VDD                  0.637% (4.46 mV)      0.637% (4.46 mV)
Nets rerouted (sign-off)     37 (against 1.1)      4 (against 1.2)
Router markers               0                     0
============================ ===================== =====================

``make eco2-new-paths`` times the paths through the new gate and every path
that the two clear registers start, one corner a session, on a sign-off run's
layout and extraction. The scan enable at 0 and left free gave the same
figures:

=================================== ============= ============= ============= =============
Paths                               Setup SS      Hold SS       Setup FF      Hold FF
=================================== ============= ============= ============= =============
Through the new gate, 1.3           541.1         132.1         763.2         59.4
From ``clear_request``, 1.2 / 1.3   672.6 / 666.1 51.6 / 54.2   823.4 / 820.1 20.5 / 22.0
From ``clear_active``, 1.2 / 1.3    361.3 / 327.9 47.3 / 69.5   643.0 / 628.9 18.7 / 29.1
=================================== ============= ============= ============= =============

Slacks in ps. The new load on ``clear_active``'s output costs its worst setup
path (to ``u_update.walk_set``) 33.4 ps at SS and leaves it far from
limiting, and no hold slack of either register falls. The layout is also timed
with release 1.1's 900 MHz constraints (``make eco2-timing-900``): every timing
check passed, setup +167.7 ps at SS and hold +12.9 ps at FF in both modes, as
for 1.2.

Function
--------

The released bench passes unchanged at 1.0 ns in sign-off (bench 16 of 16,
gatesim 24 of 24 on the synthesized and final netlists), and at 1.111 ns
through the same checks run by ``make eco2-bench-900``. Coverage is 100% of
lines and branches and mutants 28 of 30 and 20 of 20 at 1.0 ns, with the same
two survivors as every release (testbench document). The clear-stall runs
(testbench document, Release 1.3) pass on 1.3's RTL at 1.111 ns and 1.0 ns in
both builds, and fail on 1.2's at both periods:

.. code-block:: text

   FAIL  test=clear_stall,period_ns=1.111
           ERROR 8843.400 ns cycle 7953: LOOKUP_STALLS 75, 74 stall cycles seen, after a clear of the after case
   FAIL  test=clear_stall,period_ns=1.0
           ERROR 3013.400 ns cycle 3013: LOOKUP_STALLS 30, 29 stall cycles seen, after a clear of the request case
   eco2-clear-bench: grade/design.json, 400 s, FAILED

Sign-off's faults check planted the 1.2 event (``eco2_event_ungated``) and the
event gated by ``clear_active`` alone (``eco2_event_clear_active_only``), and
``make eco2-clear-bench-fault`` failed on each.

Sign-off
--------

``signoff run signoff/btb_eco2.toml --record`` on the layout of commit 29932d3
gave SIGNOFF PASS: 31 checks passed, antenna, levels and record not applicable.
Frozen kept ports, pins, pin order, outline, placement and clock tree against
the 1.2 final DEF; goals: 1 cell added, 0 removed, resized or moved, 4 nets
rerouted; rebuilt: the views of ``views/eco2``; faults 2 of 2. The hand-off
netlist is proved equal to the patched RTL (``make eco2-handoff-checks``),
and its SPEF equals sign-off's extraction.

What was not checked
--------------------

Power at 900 MHz was not measured, the ``ring`` run at a ring clock of 10.05 ns
is left out of the new runs (it fails in the port build on a simulation race
whose cause was not found), and the hand edit rests, as ECO 1's did, on the
equivalence proof and the benches; no tool derived it.

Added after the release commit:

- Power at 900 MHz, ``make eco2-power-900``: sign-off's ``power`` and ``ir``
  checks of release 1.1's configuration on the 1.3 layout, both passed:
  70.894 mW (1.1: 70.893 mW), drop 0.573% (4.01 mV). The workload ran at
  1.112 ns, as 1.1's did (the simulators round its half period to 556 ps). A
  first attempt, with 1.3's configuration and a design description at
  1.111 ns, stopped in sign-off: the workload's clock did not match the
  functional mode's 1.0 ns.
- The ``ring`` run's failure at 10.05 ns comes from Verilator 5.046 missing
  clock edges, not from the design (run record Simulator edges).
