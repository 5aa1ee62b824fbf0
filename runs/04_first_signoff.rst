First sign-off
==============

The first whole sign-off run, on the layout of commit 7a4db22, passed 24 checks
and failed five, none of them on the layout itself:

.. code-block:: text

   FAIL  structure    fail constant_output: pred_target[0], pred_target[1]
                      fail unread_input: 52 unread inputs not listed ...
   FAIL  crossings    fail unlisted/func: 64 crossings with no [[crossing]] entry
   ERROR power        power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR ir           (same)
   ERROR record       runs/signoff.csv has no row for btb

The unread inputs are the fetch and branch address bits above the 8-bit partial
tag and below the instruction slot, and the two target bits that are always 0.
They were listed under ``[[allow]]`` with that reason. The crossings are the two
resets into their synchronizers, the request, acknowledge and busy bits of the
ring handshake (synchronizers), and the request and answer words that the
handshake holds stable (qualified). The ``fakeram_256x64`` entry of
``macro_mw`` was 0, which the check refuses; it was removed, since the
replacement-state macro gets nothing on top of its Liberty power. A run of the
four checks alone then passed, and the outline was frozen at commit 6e3fb34.

The whole run at commit 6e3fb34, with ``--record``, ended in ``SIGNOFF PASS btb:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.

========================== ============================= =================
Figure                     Value                         Check
========================== ============================= =================
Setup slack                +110.8 ps (func, SS)          slack
Hold slack                 +6.9 ps (func and shift, FF)  slack
Clock latency, skew        255.8 ps, 39.2 ps             clocks
Port registers from mean   16.5 ps                       clocks
Clock pin slew             30.4 ps                       clocks
Power                      71.0 mW, 66.6 mW of it macros power
IR drop                    0.52% (3.6 mV)                ir
Placed cells               44,506 (taps and fill aside)  placement
Utilization                56.1%                         placement
Wire length                526,353 um                    routing
Router markers             0                             routing
DRC markers beyond stock   0 (116 of 580 windows)        drc
Mutants caught             28 of 30, 20 of 20 control    mutants
========================== ============================= =================

``make signoff`` from a clean clone of commit cf074ed then rebuilt every result
from synthesis to GDS and ended with ``SIGNOFF PASS btb: 29 passed``, the record
check now comparing the figures with ``runs/signoff.csv``, and with all seven of
the project's own checks passing (scan shift, four-state run, clock report, Vt
share, and the floorplan check on the placed and the final layout).

What stays weak: the hold margin at the fast corner is 6.9 ps, because hold
repair aims at 5 ps. The IR drop is fed at all 13 M9 pin shapes of each rail,
so the drop in the top's grid comes on top of it. The memories' timing and
power come from their typical-only views and are estimates. DRC ran on a fifth
of the die's windows, as the check does by default. The two surviving mutants
(a queue entry's clock-gate enable without its reset term, and a chip enable
stuck at 1) change no port in any cycle: the first only loads data that is
never read before it is written again, and the second only adds reads whose
data nothing uses.
