Jararaca-BTB ring register map
==============================

The registers are 32 bits wide and are reached over the configuration ring
with the packet format of the Jararaca-BTB interface specification. Addresses
are word addresses of eight bits. They are registers of the core domain, so
every request is answered with an error while the core is in reset or clearing.

Counters are 16 bits wide, count up from 0 after a core reset, saturate at
65,535, and are not changed by a clear. Reserved bits read as 0.

Register summary
----------------

============ ======================== ====== ========================================================
Address      Name                     Access Content
============ ======================== ====== ========================================================
0x00         ``ID``                   R      Identification and sizes
0x01         ``CONTROL``              W      Clear request
0x02         ``STATUS``               R      Update path and reclaim state
0x03         ``VALID_ENTRIES``        R      Number of valid ways
0x04         ``UPDATES_DROPPED``      R      Taken misses dropped for want of a region
0x05         ``UPDATES_INVALIDATED``  R      Taken hits invalidated for want of a region
0x06         ``UPDATES_DISCARDED``    R      Queued branches discarded by clears
0x07         ``RECLAIMS``             R      Region reclaims completed
0x08         ``UPDATES_APPLIED``      R      Branches processed
0x09         ``LOOKUP_STALLS``        R      Cycles in which an update or a walk step held off lookups
0x0A         ``DISABLE``              RW     Prediction and learning off (release 1.1)
0x40 + i     ``REGION_VALUE[i]``      R      Region entry i, target bits 45 to 14
0x90 + i     ``REGION_STATE[i]``      R      Region entry i, count and upper bits
============ ======================== ====== ========================================================

``i`` runs from 0 to ``REGION_ENTRIES - 1``. Every other address is unmapped.
A request to an unmapped address, a write to a read-only register and a read
of ``CONTROL`` are answered with an error.

``DISABLE`` is new in release 1.1. Release 1.0 answers every request to 0x0A
with an error. Software can tell the releases apart by reading ``DISABLE``
after a read of ``ID`` has succeeded, with no clear requested since, because
both releases answer every request with an error during a reset or a clear.

Register fields
---------------

``ID`` (0x00)

======= ================= =======================================
Bits    Field             Value
======= ================= =======================================
31:24   ``MAGIC``         0x4A
23:16   ``REGIONS``       ``REGION_ENTRIES``
15:8    ``WAYS``          8
7:0     ``SET_BITS``      11
======= ================= =======================================

``CONTROL`` (0x01)

======= ================= ===============================================
Bits    Field             Meaning
======= ================= ===============================================
0       ``CLEAR``         Writing 1 starts a clear before the response
                          leaves
======= ================= ===============================================

A write with ``CLEAR`` at 0 is answered with success and does nothing.

``STATUS`` (0x02)

======= ================= ===============================================
Bits    Field             Meaning
======= ================= ===============================================
0       ``IDLE``          Queue empty, no branch in process, no reclaim
1       ``RECLAIM``       A reclaim is running
14:8    ``RECLAIM_ENTRY`` Region entry being reclaimed, or last
                          reclaimed; 0 after a reset or clear
20:16   ``QUEUED``        Branches in the queue, 0 to 16
======= ================= ===============================================

``VALID_ENTRIES`` (0x03)

======= ================= ===============================================
Bits    Field             Meaning
======= ================= ===============================================
14:0    ``COUNT``         Valid ways, equal to the sum of all region counts
======= ================= ===============================================

Counters (0x04 to 0x09)

======= ================= ===============================================
Bits    Field             Meaning
======= ================= ===============================================
15:0    ``COUNT``         Events counted since the last core reset
======= ================= ===============================================

``LOOKUP_STALLS`` counts the cycles in which a stall of the update path holds
``fetch_ready`` at 0. No stall is counted from the first cycle of a clear
requested over the ring, the cycle in which ``upd_ready`` falls for it, until
the clear ends, although a stall pulse in those cycles still holds
``fetch_ready`` at 0 and frees the bank. A stall in the cycle before is counted.
The interface specification gives the cycles in its sections Bank sharing and
Clear. Releases 1.0 to 1.2 also count a stall pulse in the clear's first cycles,
so the counter can read one more than the stalls seen at the ports for each
such clear (an erratum). Release 1.3 does not.

``DISABLE`` (0x0A)

======= ================= ===============================================
Bits    Field             Meaning
======= ================= ===============================================
0       ``PREDICTION``    1: every prediction is a miss, with its outputs at 0
1       ``LEARNING``      1: accepted branches are dropped
======= ================= ===============================================

Both fields are 0 after a core reset. A clear, requested over the ring or
following a reset, leaves them as they are, and so does a ring reset. Reads
return the value written last since the last core reset, or 0 if none was,
with bits 31 to 2 at 0. Writes ignore bits 31 to 2. The interface
specification gives the cycle from which a write applies to lookups and to
branches.

``REGION_VALUE[i]`` (0x40 + i)

======= ================= ===============================================
Bits    Field             Meaning
======= ================= ===============================================
31:0    ``VALUE_LOW``     Bits 45 to 14 of the region value
======= ================= ===============================================

``REGION_STATE[i]`` (0x90 + i)

======= ================= ===============================================
Bits    Field             Meaning
======= ================= ===============================================
14:0    ``COUNT``         Reference count, 0 for a free entry
17:16   ``VALUE_HIGH``    Bits 47 and 46 of the region value
31      ``RECLAIM``       The entry is being reclaimed
======= ================= ===============================================

A free entry's value bits are undefined. The value and the state of one entry
are read in two requests, so they agree only while the update path is idle.
