Jararaca-BTB interface specification
====================================

Jararaca-BTB is the branch target buffer of the CPU core. It holds 16,384 taken
branches in eight ways by 2,048 sets, answers one lookup per clock cycle with a
48-bit predicted target five cycles after the fetch address is sampled, and
learns from resolved branches sent by the back end. This document defines what
is seen at the ports and through the configuration ring, and is the reference
for the testbench and the reference model. The memory organization is in the
Jararaca-BTB memory map, and the ring registers are in the Jararaca-BTB ring
register map.

Parameters
----------

=================== ======= =====================================================
Parameter           Default Meaning
=================== ======= =====================================================
``REGION_ENTRIES``  64      Region table entries, 48 to 80
``RING_NODE_ID``    1       Node number of this block on the configuration ring
=================== ======= =====================================================

The region pointer in an entry is ``P = ceil(log2(REGION_ENTRIES))`` bits wide
(6 for 48 to 64 entries, 7 for 65 to 80), and the partial tag is ``15 - P`` bits
wide. The ring register ``ID`` reports ``REGION_ENTRIES``.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every input except
the clocks, the resets and ``scan_enable`` is sampled on the rising edge of its
clock. Every output is driven from a register, through at most one AND gate.

========================= === ========= ===========================================
Port                      Dir Clock     Description
========================= === ========= ===========================================
``clk``                   in            Core clock, 900 MHz
``rst_n``                 in  async     Core reset, active low
``fetch_valid``           in  clk       A lookup is offered
``fetch_addr[47:0]``      in  clk       Fetch address of the lookup
``fetch_ready``           out clk       A lookup offered in this cycle is accepted
``pred_valid``            out clk       A prediction is driven in this cycle
``pred_hit``              out clk       The prediction found a taken branch
``pred_position[3:0]``    out clk       Instruction slot of the predicted branch
``pred_target[47:0]``     out clk       Predicted target address
``upd_valid``             in  clk       A resolved branch is offered
``upd_pc[47:0]``          in  clk       Address of the resolved branch
``upd_target[47:0]``      in  clk       Its target address
``upd_taken``             in  clk       The branch was taken
``upd_ready``             out clk       A resolved branch offered in this cycle is accepted
``ring_clk``              in            Ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``            in  async     Ring reset, active low
``ring_in_valid``         in  ring_clk  A ring packet arrives
``ring_in_data[47:0]``    in  ring_clk  The arriving packet
``ring_out_valid``        out ring_clk  A ring packet leaves
``ring_out_data[47:0]``   out ring_clk  The leaving packet
``scan_enable``           in            Scan shift enable, 0 in functional mode
``scan_in[15:0]``         in  clk       Scan chain inputs (chain 15 is clocked by ``ring_clk``)
``scan_out[15:0]``        out clk       Scan chain outputs, 0 while ``scan_enable`` is 0
========================= === ========= ===========================================

A transfer on the fetch or update interface takes place in a cycle in which
both valid and ready are 1 at the rising edge of ``clk``. The sender may change
or drop valid at any time, and ready does not depend on valid in the same cycle.

Addresses and entries
---------------------

Instructions are 4 bytes long, so a 64-byte fetch block holds 16 instruction
slots. The fields of an address ``a`` are:

=============== ============================== ==================================
Field           Bits                           Use
=============== ============================== ==================================
offset          ``a[5:2]``                     Slot within the fetch block
set             ``a[16:6]``                    One of 2,048 sets
bank            ``a[8:6]``                     Bank of the set
row             ``a[16:9]``                    Row of the set within its bank
tag             ``a[25:17]`` (``a[24:17]``     Partial tag, 9 bits for a 6-bit
                for a 7-bit pointer)           pointer and 8 bits for a 7-bit one
region value    ``a[47:14]``                   Upper target bits, kept once in the region table
low target      ``a[13:2]``                    Kept in the entry
=============== ============================== ==================================

A branch is identified by its set, tag and slot, so two branch addresses with
the same set, tag and slot are the same branch to the block. Target bits 1 and
0 are always 0 in a prediction.

Each set holds eight ways. A valid way holds a tag, a slot, the low target and
a pointer to a region table entry. Within one set, no two valid ways hold the
same tag and slot.

Lookup
------

A lookup accepted at the rising edge that ends cycle ``n`` is answered in cycle
``n + 5``: ``pred_valid`` is 1 in that cycle and is sampled by the fetch unit at
the rising edge that ends it. Every accepted lookup gives exactly one
prediction, in order, one per cycle at most. ``pred_valid`` is 0 in every other
cycle.

The prediction is computed on the set of the fetch address. A way is a
candidate when it is valid, its tag equals the tag of the fetch address, and its
slot is greater than or equal to the offset of the fetch address. If there is
no candidate, ``pred_hit``, ``pred_position`` and ``pred_target`` are 0. Otherwise
the candidate with the smallest slot is chosen (the lowest way number among
equal slots), ``pred_hit`` is 1, ``pred_position`` is its slot and ``pred_target``
is ``{region value, low target, 2'b00}`` of that way. While ``pred_valid`` is 0,
``pred_hit``, ``pred_position`` and ``pred_target`` are 0. They are also 0 in a
prediction to which ``DISABLE.PREDICTION`` applies (see `Disable`_).

``fetch_ready`` is 1 in every cycle except:

* during a core reset and the array clear that follows it, and during a clear
  requested over the ring (see `Clear`_);
* one cycle after an update or a reclaim walk step has waited 16 cycles for
  its bank (see `Bank sharing`_).

With no update waiting on the bank of the lookup stream, the block accepts one
lookup in every cycle. Lookups never change the table or the replacement state.

Update
------

Resolved branches are accepted into a 16-entry queue and processed one at a
time, in the order accepted. The queue holds 16 branches besides the one in
process, which leaves the queue when its processing starts, so 17 are accepted
while the update path waits for a bank. A clear discards and counts the branch
in process unless its read has been done. ``upd_ready`` is 0 while the queue
cannot take another branch, during a core reset and the clear that follows it,
and during a clear requested over the ring. A branch accepted while
``upd_ready`` is 1 is never lost except by a reset or a clear (see `Clear`_), or
while learning is turned off (see `Disable`_).

Processing a branch compares its set, tag and slot (from ``upd_pc``) with the
eight ways of its set. The branch hits when a valid way holds the same tag and
slot. The outcome is:

=========== ==== ===================================================================
``taken``   Hit  Result
=========== ==== ===================================================================
1           yes  The way is overwritten with the new target; it is a use of the way
1           no   The new target is installed in the first invalid way (lowest
                 number), else in the victim way of the replacement state; it is a
                 use of the way
0           yes  The way is invalidated
0           no   Nothing changes
=========== ==== ===================================================================

Installing or overwriting needs a region table entry for the new target's
region value (see `Region table`_). When none can be had, a taken branch that
missed is dropped and a taken branch that hit invalidates its way. Each is
counted (``UPDATES_DROPPED`` and ``UPDATES_INVALIDATED``) and the replacement
state is not changed.

Every branch processed, whatever its outcome, increments ``UPDATES_APPLIED``.

Replacement state
~~~~~~~~~~~~~~~~~

Each set has a seven-bit tree pseudo-LRU state ``b[6:0]``, zero after a clear.
The victim is found by walking the tree from ``b[0]``, where 0 selects the lower
half and 1 the upper half:

* ``b[0]`` selects ways 0 to 3 (0) or ways 4 to 7 (1);
* ``b[1]`` selects ways 0 and 1 (0) or ways 2 and 3 (1), and ``b[2]`` selects
  ways 4 and 5 (0) or ways 6 and 7 (1);
* ``b[3]``, ``b[4]``, ``b[5]`` and ``b[6]`` select the lower (0) or upper (1) way
  of the pairs 0-1, 2-3, 4-5 and 6-7.

A use of way ``w`` sets the three bits on the path to ``w`` to point away from
it. For example, a use of way 2 sets ``b[0] = 1``, ``b[1] = 0`` and ``b[4] = 1``.
Invalidations do not change the state, and lookups never read it.

Region table
~~~~~~~~~~~~

The region table has ``REGION_ENTRIES`` entries. Each holds a 34-bit region
value and a 15-bit reference count, the number of valid ways that point to it.
An entry with count 0 is free, and its value has no meaning.

When a branch is processed, its target's region value is searched among the
entries with a nonzero count that are not being reclaimed. A match is used.
Otherwise a free entry receives the value. Which free entry is chosen is not
visible at the ports, except through the ring's region read-back. A branch takes
the lowest-numbered entry that is free once every earlier branch and walk step
has written its counts. An entry gets its new value no sooner than four cycles
after its count reached 0, so that a lookup that read a way pointing to the old
value still assembles the old target.

Counts change in the cycle after the way is written. Overwriting a way
decrements the count of its old region and increments that of its new one, and
installing over a valid victim or invalidating a way decrements the old
region. The counts are exact at all times: the sum of all counts equals the
number of valid ways, which ``VALID_ENTRIES`` reports.

Region reclaim
~~~~~~~~~~~~~~

A failed allocation starts a reclaim when none is running. The region to reclaim
is chosen by a rotating pointer: the first entry with a nonzero count at or
after the entry following the last one reclaimed (the search starts at entry 0
after a reset or clear). The entry is chosen from the counts before the failing
branch's own write, so a taken hit whose way held the entry's last reference
ends that reclaim at once. From then on that entry no longer matches in the
search, and the block walks the sets in bank cycles that lookups and updates
leave free, invalidating every way that points to the entry, until its count is
0. The reclaim then ends and ``RECLAIMS`` is incremented. One reclaim runs at a
time. ``STATUS`` shows whether a reclaim runs and which entry it reclaims.

The walk and the updates never interleave on one set: each step of the walk
reads a set and writes it back before the next branch is processed, and no walk
step starts while a branch is between its read and its write. A walk step
starts whenever the update path is free and the queue is empty, and otherwise
after each branch processed, so while branches are queued, walk steps and
branches take turns. A reclaim therefore ends after at most 2,048 walk steps,
at most one branch between two of them, and the cycles that each waits for its
bank. Releases 1.0 to 1.4 take a walk step between branches only while the
queue is full (an erratum, described in the Jararaca-BTB integration guide),
and release 1.5 takes turns as given here.

While a reclaim runs, a branch whose target falls in the reclaimed region is
given another entry, which may then hold the same value.

Bank sharing
~~~~~~~~~~~~

Each bank can do one access a cycle. A lookup owns the bank of its set in the
cycle after it is accepted. Processing a branch reads its bank and later writes
it, each in a cycle that no lookup uses. An update or a reclaim walk step that
has waited 16 cycles for a free cycle of its bank clears ``fetch_ready`` for one
cycle, which leaves the bank free two cycles later. With lookups on its bank in
every cycle, a branch accepted at the edge that ends cycle ``n`` into an idle
update path holds ``fetch_ready`` at 0 in cycle ``n + 20`` for its read and, if
it writes, in cycle ``n + 42`` for its write. The stalls are counted in
``LOOKUP_STALLS``, except those that fall in a clear requested over the ring.
A stall pulse in such a clear still clears ``fetch_ready`` and frees the bank,
but is not counted (see `Clear`_).

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== =====================================================
Case                            Outcome
=============================== =====================================================
Lookup and update on one set    The lookup returns the set as it was either before
                                or after the update, never a mix of the two
Update and update on one set    Processed in the order accepted; the second sees the
                                effect of the first
Same branch queued twice        The second is processed as a hit on the way written
                                by the first, if the first installed it
Update and reclaim on one set   Never interleaved; the order between them is free
Lookup after a region is freed  A lookup that read a way before its region entry
                                was freed returns the old target
Clear and traffic               See `Clear`_
``DISABLE`` write and traffic   See `Disable`_
Ring request during core reset  Answered with an error (see `Configuration ring`_)
=============================== =====================================================

An update becomes visible to lookups no sooner than three cycles after it is
accepted. With the update path idle (``STATUS.IDLE``) and no lookup on its bank,
it becomes visible within 12 cycles of being accepted. A lookup's result is
fixed in the cycle after it is accepted, so a later update never changes a
prediction already in flight.

The testbench checks each prediction against the versions of its set that these
rules allow, and nothing looser: the version after every update accepted three
or more cycles before the lookup, back to the oldest version not ruled out,
where a version is ruled out when its set was seen newer by an earlier lookup,
when an update that replaced it was accepted with the update path idle and 12
cycles passed with no lookup on its bank, when it was replaced by an update that
the ring showed processed, or when a lookup accepted earlier showed an update at
or after the one that replaced it visible (updates are processed in order, so
one shown visible shows all before it). Where the window holds one version the
prediction is exact. What the specification leaves free, and the check with it,
is the cycle in which an update becomes visible between these bounds: three to
12 cycles after acceptance with the update path idle, and with no stated bound
when branches queue up or lookups hold the bank, beyond one stall cycle for
every 16 cycles that an update waits.

With ``DISABLE`` in use, a branch dropped by ``LEARNING`` is no update: it makes
no version and rules none out. A prediction to which ``PREDICTION`` applies is
checked to be all zero and shows nothing about its set, so it rules no version
out. Where the bench does not know the write edge, each prediction and each
branch between the write's request and its response may follow either setting,
with one change in the order given in `Disable`_.

Disable
-------

The ring register ``DISABLE`` (release 1.1) turns predictions and learning off
for debug. Its two fields act on their own or together, each from the cycle
that the table below gives.

While ``DISABLE.PREDICTION`` is 1, lookups are accepted, the banks are read and
every accepted lookup is answered five cycles later as usual, but every
prediction has ``pred_hit``, ``pred_position`` and ``pred_target`` at 0, as for
a lookup with no candidate.

While ``DISABLE.LEARNING`` is 1, ``upd_ready`` follows its usual rule and every
branch accepted is dropped at the port. A dropped branch does not enter the
queue and changes no way, replacement state, region entry, count or counter,
nor ``STATUS``. Branches accepted before, in the queue or in process, are
processed as usual, and a clear still discards those not yet processed. A
reclaim goes on as usual, since it is no branch.

A write to ``DISABLE`` changes the register at one rising edge of ``clk``, the
write edge, after the request has arrived on ``ring_in`` and before the
response leaves on ``ring_out``. A ring reset that withdraws the request while
the core performs it leaves the write in effect with no response (see
`Configuration ring`_), and then only the request's arrival bounds the write
edge. Let the write edge end cycle ``w``:

============================ =================================================
Transfer                     Setting that applies
============================ =================================================
Prediction driven in cycle   The new ``PREDICTION`` from cycle ``w + 2`` on, the
                             old one up to cycle ``w + 1``, whenever its lookup
                             was accepted
Branch accepted at the edge  The new ``LEARNING`` from the edge that ends cycle
that ends a cycle            ``w + 1`` on, the old one up to the edge that ends
                             cycle ``w``
============================ =================================================

A lookup accepted at the edge that ends cycle ``w - 3`` or later is therefore
answered with the new setting, although it was in flight when the write took
effect. The write edge is not visible at the ports. Seen from there, every
prediction driven and every branch accepted before the request arrives follows
the old setting, and every one after the response has left follows the new one,
unless a core reset intervenes. In between, each field changes once: in
acceptance order for branches, and in the order driven for predictions, with
``LEARNING`` reaching branches one cycle before ``PREDICTION`` reaches
predictions. A core reset sets both fields to 0 like the other core registers,
so a write performed just before a core reset can be answered with success and
yet leave ``DISABLE`` at 0.

Clear
-----

A clear sets every way of every set invalid, zeroes every replacement state and
every region count, and sets ``VALID_ENTRIES`` to 0. It follows every core reset
and is requested by writing 1 to ``CONTROL.CLEAR`` over the ring. The clear
writes zeros to every row of every memory, which takes 256 cycles.

During a clear both ready outputs are 0 and the block is busy to the ring. A
clear requested over the ring:

1. starts at a rising edge of ``clk`` after the ring write that requested it
   has arrived and before its response leaves on ``ring_out``;
2. sets ``upd_ready`` to 0, and ``fetch_ready`` to 0 one cycle later;
3. completes the write of the branch being processed, if its read has been
   done, and abandons a running reclaim;
4. discards the queued branches not yet processed, adding their number to
   ``UPDATES_DISCARDED``;
5. waits until every accepted lookup has been answered;
6. writes the memories, then sets both ready outputs to 1 in the same cycle.
   Both ready outputs rise in the 258th cycle after a core reset ends, and 259
   to 263 cycles after a ring clear's first cycle, as the lookups in flight
   allow.

Every lookup accepted before the clear is answered from the table as it was
before the clear. No lookup accepted after the clear hits until a new branch is
installed.

A clear requested over the ring starts at the ports in the cycle in which
``upd_ready`` falls for it, and ``fetch_ready`` is 0 for the clear from the next
cycle until the clear ends. With a full queue ``upd_ready`` is already 0, and
the clear's first cycle is the one before ``fetch_ready`` is 0 for the clear.
With a full queue, a stall pulse in the clear's first cycle makes
``fetch_ready`` fall in that cycle. The update path can still cause a stall in
the clear's first cycles, while lookups accepted before the clear hold the bank
it waits for. The stall keeps its effect on the bank, and a stall in the first
cycle makes ``fetch_ready`` fall there, together with ``upd_ready``. No stall is
counted in ``LOOKUP_STALLS`` from the clear's first cycle until the clear ends,
whether or not a stall pulse falls in those cycles. A stall in the cycle before
the first is counted.

Releases 1.0 to 1.2 count a stall pulse that falls in the clear's first cycles
(an erratum, described in the Jararaca-BTB integration guide), and release 1.3
does not.

Resets
------

Each reset is asynchronous at its port and is synchronized in its own clock
domain by two flip-flops. The synchronized reset is applied in the cycles from
the second rising edge after the port is asserted to the second after it is
released. Registers take their reset values at the edges that end those cycles,
no prediction is driven after the first of them, and a ring packet sampled at
one of them is lost.

========================== ======================================================
Reset                      Effect
========================== ======================================================
``rst_n`` alone            Core domain: the lookup pipe, the queue, the update
                           path, the region table and the counters are reset, then
                           the arrays are cleared. A lookup or branch accepted in
                           the two cycles after ``rst_n`` falls is discarded; no
                           prediction is driven for such a lookup. The ring node
                           answers requests with an error until the clear ends.
``ring_rst_n`` alone       Ring domain: the node forgets any request and response
                           in progress, and packets arriving during the reset are
                           lost, those for other nodes too. A register write that
                           the core has already performed stays done. The core
                           domain is not affected.
Both                       Both of the above
========================== ======================================================

=============== =============================== ===================================
Reset           Minimum length                  Condition
=============== =============================== ===================================
``rst_n``       4 cycles of ``clk``             ``clk`` running
``ring_rst_n``  4 cycles of ``ring_clk``        ``ring_clk`` and ``clk`` running
=============== =============================== ===================================

The lengths cover the two synchronizer stages and one cycle with the reset
applied. A core reset needs no ring cycles, because the core stays busy to the
ring for the 256 cycles of the clear that follows it, which is over 28 ring
cycles. A ring reset needs the core clock because the core drops its side of the
request handshake when it sees the request withdrawn.

No interface accepts a transfer while the logic behind it is in reset:
``fetch_ready`` and ``upd_ready`` are 0 from the cycle in which the synchronized
core reset is asserted until the clear after it ends, and the first transfer can
be accepted in the first cycle in which they are 1 again.

State after reset
~~~~~~~~~~~~~~~~~

A reset sets or loads the registers below in every cycle in which it is
applied, so from any starting state they hold these values in the cycle after
it ends. The synchronizer flip-flops of both resets, of ``ring_req`` and of
``core_ack`` and ``core_busy`` have no reset: they follow their inputs. The
clock-gate latches follow their enables while the clock is low.

======================= ============================================= ==========================================
Unit                    Set by the reset                              Loaded during the reset
======================= ============================================= ==========================================
Lookup pipe             ``port_valid``, ``fetch_ready_reg`` and the   ``port_addr`` from ``fetch_addr`` in every
                        valid of stages l2 to l4 at 0                 cycle, and the stage bank numbers after it
Each bank               the l2 valid, ``result_hit``, the update-read ``result_slot``, ``result_low_target``,
                        flag and ``update_match_ways`` at 0           ``result_region`` and ``held`` from the
                                                                      macros' read data
Bank select, target     ``target_hit``, ``pred_valid``, ``pred_hit``, the l4 slot, low target and region from
                        ``pred_position`` and the predicted target    the banks' results
                        at 0
Update sequencer        request, write, waiting, deciding and walk    nothing
                        flags, ``walk_set``, the stall counter and
                        pulse, ``reclaim_active``, ``reclaim_entry``
                        and the rotating pointer, the count-write
                        flag and ``valid_entries`` at 0; the clear
                        active and writing at 1 from row 0, the
                        discard pulse at 0
Update queue            input valid, both pointers, the occupancy and the input register and all 16 entries from
                        ``upd_ready_reg`` at 0                        the update port: at the end of the reset
                                                                      each entry holds what ``upd_*`` carried
                                                                      two cycles before it ended
Region table            every count at 0 (a clear does the same)      every value with the search value, the
                                                                      target of the branch last taken from the
                                                                      queue
Core registers          command registers, event pulses, discard      nothing
                        amount, the six counters, the handshake
                        state and ``DISABLE`` (release 1.1) at 0,
                        and ``core_busy`` at 1
Ring node               request held, ``ring_req``, answer ready,     nothing
                        ``ring_out_valid`` and ``ring_out_data`` at 0
Memories                the clear after a core reset writes every     nothing
                        word of all 17 macros to 0 (256 cycles)
======================= ============================================= ==========================================

The registers left unknown by a reset, and until when:

* each bank's l2 tag and offset, until a lookup of the bank, and the read data
  of each macro (and so the l3 and l4 fields and ``held``), until its first
  read: each is used only with a valid that the reset clears;
* the update path's branch registers (bank, row, tag, slot, target, taken),
  read result, decision (masks, decrement, install flag, new replacement bits)
  and the region table's registered copies of the decrement and of the entry
  to increment, until the first branch or walk step reaches them: each is
  loaded before the step that reads it, and the count and value writes are
  enabled only by flags that the reset clears;
* ``core_error`` and ``core_rdata`` in the core domain, and ``ring_write``,
  ``ring_addr``, ``ring_wdata``, ``answer_error`` and ``answer_data`` in the
  ring node, until the first request: they are not reset on purpose, since
  the other domain may still sample them for two of its cycles after a reset
  of this one, and each is loaded before the handshake that reads it.

The queue's registers, which the reset loads from the update port rather than
clears, are known after a reset whenever the port is, at no cost in reset
wiring. The region values and bank results that it loads are known once the
first branch has been taken from the queue and the macros have been read.

The bench's white-box runs (``make bench-configs``) check, at the end of every
core and ring reset and from a random and from an all-ones start, the value of
every register that the first table says the reset sets, and the queue entries
and region values that it loads, and every memory word after every clear. The
four-state run (``make xprop``) checks from an unknown start that the
registers that the reset sets, and the queue, are known at the end of the
first reset, and that the outputs are known from then on.

Configuration ring
------------------

The ring carries one 48-bit packet per ``ring_clk`` cycle between the nodes of
the core. The requester sends a request to one node and waits for its response
before sending the next request on the ring, so the ring carries at most one
outstanding request at a time.

Packet format
~~~~~~~~~~~~~

=========== ================================== ======================================
Bits        Request                            Response
=========== ================================== ======================================
``[47]``    0                                  1
``[46:41]`` node number of the target          node number of the responder
``[40]``    1 write, 0 read                    1 error, 0 success
``[39:32]`` register address                   register address of the request
``[31:0]``  write data (0 for a read)          read data (0 for a write or an error)
=========== ================================== ======================================

Node behaviour
~~~~~~~~~~~~~~

A packet is a request for this node when bit 47 is 0 and bits 46 to 41 equal
``RING_NODE_ID``. The node takes such a request off the ring. Every other packet
is passed on unchanged one ``ring_clk`` cycle after it arrives.

The node hands the request to the core over a four-phase handshake and answers
it on ``ring_out`` with a response of its own node number. A request is answered
with an error, without reaching the registers, when the core is in reset or
clearing. A request that arrives less than 3 ring cycles plus 4 core cycles
after ``rst_n`` falls or a clear's first cycle, or less than 4 ring cycles plus
6 core cycles after the reset or clear ends, can be answered either way. A
request that the core has not acknowledged when a core reset begins is answered
with an error too. A request to an address that is not in the register map, or a
write to a read-only register, is answered with an error and changes nothing.

A response is sent in a cycle in which no packet is being passed on, and waits
otherwise. ``ring_out_data`` is 0 in every cycle in which ``ring_out_valid`` is
0. An error response carries data 0 and the address of the request.

A request that arrives after the previous response, while the core still shows
the previous acknowledge, is held and handed over once the acknowledge falls. A
second request for this node that arrives before the first has been answered
breaks the ring's rule, and it is dropped and gets no response.

A request whose acknowledge reaches the node in the same ``ring_clk`` cycle as
the core's busy indication is answered with its result, because the core
performed it. A ring reset that withdraws a request while the core is performing
it ends the handshake without a response, and the access (a clear among them)
still takes effect, and such a clear starts within two ring cycles after the
ring reset takes effect.

The core performs a write of 1 to ``CONTROL.CLEAR`` before it starts the clear
and shows itself busy, so the write is answered with success, after the clear
has started, and a clear is never answered with an error unless a core reset
intervenes.

A read answered with success returns the register's value at one instant
between the request's arrival and its response. The latency of a request is
about four ``ring_clk`` cycles plus four ``clk`` cycles and is not specified
further.

Scan
----

The block has 16 scan chains: chains 0 to 14 hold the flip-flops of the core
domain and chain 15 those of the ring domain. In shift mode ``scan_enable`` is
1 and both clocks run at 100 MHz. Each ``scan_out`` bit is the last flip-flop of
its chain ANDed with ``scan_enable``, so all ``scan_out`` bits are 0 in
functional mode. The chains are assembled in the layout. The RTL has the scan
ports, with ``scan_out`` tied to 0 and ``scan_in`` unread.
