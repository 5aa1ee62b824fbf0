Jararaca-BTB memory map
=======================

The branch array is kept in sixteen ``fakeram_256x128`` macros in eight bank
pairs, and the replacement state in one ``fakeram_256x64`` macro. Every macro is
a single-port memory without a write mask, so every write replaces a whole
word. The withdrawn ``fakeram7_256x256`` shape is not used.

Sets and banks
--------------

The set index is fetch address bits 16 to 6. Bits 8 to 6 select the bank, so
that eight sequential fetch blocks fall in eight different banks, and bits 16 to
9 select the row within the bank.

====== ================ ================= ================================
Bank   Set index bits   Low macro         High macro
====== ================ ================= ================================
k      ``a[8:6] = k``   ways 0 to 3       ways 4 to 7
====== ================ ================= ================================

A lookup reads both macros of its bank at the row ``a[16:9]``, in one cycle. An
update reads both macros and writes back the one that holds the changed way.

Word layout
-----------

Way ``w`` of a set occupies bits ``32 * (w mod 4) + 31`` to ``32 * (w mod 4)`` of
the row in the low macro (ways 0 to 3) or the high macro (ways 4 to 7). A way
holds one 32-bit entry. With a 6-bit region pointer (48 to 64 region entries):

====== ================ ==============================================
Bits   Field            Content
====== ================ ==============================================
31     valid            The way holds a branch
30:22  tag              Branch address bits 25 to 17
21:18  slot             Branch address bits 5 to 2
17:6   low target       Target bits 13 to 2
5:0    region           Region table entry of target bits 47 to 14
====== ================ ==============================================

With a 7-bit pointer (65 to 80 entries) the tag is branch address bits 24 to
17 in bits 30 to 23, the slot is in bits 22 to 19, the low target in bits 18 to
7 and the region in bits 6 to 0. An invalid way is written as all zeros.

Replacement state
-----------------

The ``fakeram_256x64`` macro holds the pseudo-LRU state of all 2,048 sets. Row
``a[16:9]`` holds the eight sets of that row, one per bank: byte ``k`` holds the
state of bank ``k``, with tree bit ``b[j]`` in bit ``8k + j`` and bit ``8k + 7`` at 0.
Only the update path reads and writes it, and each write replaces the whole
row with only one byte changed.

Macro accesses
--------------

Each macro is enabled only in the cycles below; in every other cycle its chip
enable is 0. The specification budgets two macro reads per lookup for IR drop
and power: a lookup reads the two macros of its bank and nothing else.

================================ ================================== ===================================== ==============================
Operation                        Cycle                              Data macros of bank ``k``             Replacement macro
================================ ================================== ===================================== ==============================
Lookup in bank ``k``             the cycle after it is accepted     low and high read at row ``a[16:9]``  idle
Branch, read                     a cycle no lookup uses bank ``k``  low and high read at the branch's row read at the same row
Branch, write                    a later cycle no lookup uses       the macro that holds the written way  written at the same row if the
                                 bank ``k``                         (low for ways 0 to 3, high for 4 to   branch uses the way (install or
                                                                    7) written, the other idle            overwrite), else idle
Branch that changes nothing      no write cycle                     (read only)                           (read only)
Reclaim walk step, read          as a branch read                   low and high read at the walked row   read at the same row
Reclaim walk step, write         as a branch write, only if a way   each macro that holds a way of the    idle
                                 of the entry is found              reclaimed entry written
Clear                            256 cycles, rows 0 to 255 in order all sixteen written with zeros        written with zeros
Core reset                       every cycle of the reset           all sixteen written at row 0          written at row 0
================================ ================================== ===================================== ==============================

A branch that changes nothing is a not-taken miss or a taken branch dropped for
want of a region. An invalidation (a not-taken hit, or a taken hit that finds no
region entry) writes the way's macro and leaves the replacement state alone.
Lookups and updates never meet on one bank in a cycle, and at most one update
access runs in any cycle, so outside a clear at most five macros are enabled in
a cycle (a lookup's two reads beside a branch's three) and at most two are
written. The bench's white-box runs (``make bench-configs``) check every
macro's chip enable, write enable and address against this table in every
cycle, with the bank and row of each branch and which macros its write enables
taken from the reference model in the order the branches were accepted.

Macro instances
---------------

============================================== ==================== =========
Instance                                       Master               Content
============================================== ==================== =========
``gen_bank[k].u_bank.u_mem_low.u_macro``       ``fakeram_256x128``  bank k, ways 0 to 3
``gen_bank[k].u_bank.u_mem_high.u_macro``      ``fakeram_256x128``  bank k, ways 4 to 7
``u_update.u_plru.u_macro``                    ``fakeram_256x64``   replacement state
============================================== ==================== =========

Capacity
--------

======================= ==========================================
Item                    Size
======================= ==========================================
Sets                    2,048 (8 banks of 256 rows)
Ways                    8
Branches                16,384
Data array              16 x 256 x 128 bits = 524,288 bits
Replacement state       256 x 64 bits (2,048 x 7 bits used)
Region table            ``REGION_ENTRIES`` x (34 + 15) bits in flip-flops
======================= ==========================================
