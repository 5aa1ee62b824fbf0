Hold margin
===========

The layout of sign-off's run at commit 6e3fb34 held +6.9 ps of hold slack at the fast
corner, because hold was repaired to a 5 ps margin and detailed routing took a
few picoseconds of it. A block handed to integration needs more, since the top's
own clock and wires come on top. The margin was raised to 15 ps (commit
4a600f2), judged first in a scratch build at detailed route (FF hold +10.7 ps,
setup +102.9 ps by the flow's estimate, no router marker) before the whole run.

================================ =============== ===============
Figure                           6e3fb34         4a600f2
================================ =============== ===============
Hold margin of the repair        5 ps            15 ps
Setup slack (sign-off, func SS)  +110.8 ps       +93.0 ps
Hold slack (sign-off, FF)        +6.9 ps         +11.2 ps
Buffers and delay cells          9,190           11,502
Cells (taps and fill aside)      44,506          46,818
Utilization                      56.1%           56.4%
Clock insertion, skew (SS)       279.9, 36.9 ps  277.9, 36.3 ps
IR drop                          0.52%           0.52%
Global route edges over reserve  71              78
================================ =============== ===============

The whole sign-off run at commit 4a600f2, with ``--record``, ended in
``SIGNOFF PASS btb: 28 passed``. The cell count moved closer to the planned
48,000 as a side effect, since the extra cells are hold padding on the memories'
inputs. The landing test passed on a clean clone of the same commit, and ``make signoff``
from a clean clone of commit 7dea0ec rebuilt the layout and ended in ``SIGNOFF PASS
btb: 29 passed`` with all seven of the project's own checks passing.
