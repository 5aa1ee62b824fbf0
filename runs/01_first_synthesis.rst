First synthesis at full size
============================

The first synthesis of the complete RTL (commit 52f0b2a, ``REGION_ENTRIES`` at
64) gave 30,996 standard cells, 7,393 of them flip-flops, and the 17 macros. The
plan sizes the block at about 48,000 placed cells. Region entries cost about 190
cells each, so the largest allowed table brings the count nearest the plan, and
``REGION_ENTRIES`` was set to 80 (commit cf63936), as the design review's DR-7
asks. The pointer grows to 7 bits and the tag shrinks to 8.

====================== ============ ============
Figure                 64 entries   80 entries
====================== ============ ============
Cells                  30,996       34,294
Flip-flops             7,393        8,169
Clock gates            171          203
SLVT share             2.3%         5.9%
Cell area (um2)        4,676        5,205
====================== ============ ============

The synthesis timing report with ideal clocks showed the region search of the
update path as the worst path, from ``u_update.target_value`` to
``u_update.region_index``, at -389 ps. About 570 ps of it was the unbuffered
fanout of the target register to 80 comparators, and the rest was 34-bit
equality, an 80-way OR and the index encoder in one cycle. A second path ran
from the lookup port register through the bank arbiter's grant into the 80
reference counts, because the counts changed in the cycle of the write grant.

The search was split into a registered per-entry match vector and an encoder
in the next cycle, the target register was copied four times (20 entries each),
the count changes were taken from a registered write flag one cycle after the
grant, and the rotating reclaim pick was registered (commit 199b6ad). The
update latency stays at 7 cycles from acceptance to the array write, because
the search overlaps the bank read. The argument that a freed region entry
waits at least four cycles before it is reused was checked again with the
counts one cycle later: the earliest reuse is 5 cycles after the count reaches
zero.

====================== ============ ============
Figure                 cf63936      199b6ad
====================== ============ ============
Worst slack (ps)       -387         +78
Total negative (ps)    -6,483       0
Cells                  34,339       34,523
Flip-flops             8,180        8,631
====================== ============ ============

The slacks are synthesis's own, with ideal clocks and no layout. The proof of
the netlist against the RTL passed on both.
