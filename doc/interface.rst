=============================
ESPOO-TEX ports and registers
=============================

ESPOO-TEX is the two-level texture cache of one shader core. It takes one
bilinear quad request a cycle on its west edge and returns 128-bit texel quads
in request order on the same edge. Lines that miss are requested from the L2
crossbar on the east edge, which sends them back as four fill beats. A 32-bit
AHB-Lite slave on the fabric clock holds the control and counter registers.
The internal design is described in *ESPOO-TEX design specification*.

The unit has no write path for texels. Every quad returned is taken from the
last fill of its line, so a testbench with a fixed memory image can check
every return against that image.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps (1.1 GHz).
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low. It is asserted asynchronously and released
       through a synchronizer.
   * - ``hclk``
     - in
     - 1
     -
     - AHB fabric clock, 2.5 ns, asynchronous to ``clk``. It may stop while
       ``clk`` runs. The core keeps serving requests, and an AHB transfer in
       progress ends once ``hclk`` runs again.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, synchronous to ``hclk`` as AMBA requires.
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - A request is offered.
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - The request is taken at this edge if ``req_valid`` is high.
   * - ``req_line``
     - in
     - 40
     - ``clk``
     - Line address of a 128-byte line.
   * - ``req_quad``
     - in
     - 3
     - ``clk``
     - Quad in the line. Bits [2:1] give the sector and bit [0] the half.
   * - ``req_tag``
     - in
     - 5
     - ``clk``
     - Returned unchanged on ``ret_tag``.
   * - ``ret_valid``
     - out
     - 1
     - ``clk``
     - A quad is returned.
   * - ``ret_ready``
     - in
     - 1
     - ``clk``
     - The return is taken at this edge if ``ret_valid`` is high.
   * - ``ret_data``
     - out
     - 128
     - ``clk``
     - The quad.
   * - ``ret_tag``
     - out
     - 5
     - ``clk``
     - The request's ``req_tag``.
   * - ``miss_valid``
     - out
     - 1
     - ``clk``
     - A line is requested from the L2.
   * - ``miss_ready``
     - in
     - 1
     - ``clk``
     - The miss is taken at this edge if ``miss_valid`` is high.
   * - ``miss_line``
     - out
     - 40
     - ``clk``
     - Line address of the missing line.
   * - ``miss_id``
     - out
     - 8
     - ``clk``
     - The way allocated for the line, {way[1:0], set[3:0], bank[1:0]}.
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - A fill beat is offered.
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - High from the fourth ``clk`` edge after ``rst_n`` rises (fifth with a
       late synchronizer) until ``rst_n`` falls.
   * - ``fill_data``
     - in
     - 256
     - ``clk``
     - One sector of the line.
   * - ``fill_id``
     - in
     - 8
     - ``clk``
     - The ``miss_id`` of the miss that the beat answers.
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size. Only 3'b010 (32 bits) is legal.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data.
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - The previous transfer on the bus has completed.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Low while this slave inserts a wait state.
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - High for an ERROR response.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data.
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 12
     - shift
     - Scan chain inputs. Bits [2:0] feed the top's ``clk`` chains, bit [3]
       the top's ``hclk`` chain, and bits [4+2b] and [5+2b] the two chains of
       bank b.
   * - ``scan_out``
     - out
     - 12
     - shift
     - Scan chain outputs, in the same order as ``scan_in``.

Every input bit is used. The AHB slave decodes ``ahb_hsize`` and
``ahb_haddr[1:0]`` to reject sub-word and misaligned accesses.


Address fields
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Use
   * - bank
     - ``req_line[1:0]``
     - One of the four L1 banks.
   * - set
     - ``req_line[5:2]``
     - One of 16 sets of four ways in the bank.
   * - L1 tag
     - ``req_line[39:6]``
     - 34-bit tag.
   * - sector
     - ``req_quad[2:1]``
     - 256-bit sector of the line, also the fill beat number.
   * - half
     - ``req_quad[0]``
     - Half 0 is bits [127:0] of the sector, half 1 is bits [255:128].

So quad q of a line is half q[0] of sector q[2:1], and the line is the four
sectors in beat order.


Handshakes
==========

All ``clk`` ports use valid and ready. A transfer happens at each rising edge
of ``clk`` at which both are sampled high.

- ``ret_valid`` and ``miss_valid``, once high, stay high with their payload
  unchanged until the transfer. The only exception is a core reset, which
  drops them at once.
- ``req_ready`` and ``fill_ready`` come from registers, gated only by
  ``rst_n``, and never depend on ``req_valid`` or ``fill_valid`` in the same
  cycle.
- The unit does not rely on ``req_valid`` being held until it is taken.

``req_ready`` is low during a core reset and for a few cycles after it (see
Resets), while ``CTRL.enable`` is 0 in the core, while the limit of
outstanding requests is reached (see Requests and returns), and during an
invalidate. It also falls when the request behind the
port has to wait, because its bank has no free input buffer entry or because
of the fairness hold (see Throughput). Since ``req_ready`` is registered, it
falls one cycle after such a wait starts, and a request taken in that cycle is
held inside the unit and handled normally. Each cycle of waiting costs one
accepted request.

The AHB slave follows AHB-Lite. Transfers with ``ahb_hsel`` low, and IDLE or
BUSY transfers, get a zero-wait OKAY and have no effect. A SEQ transfer is
handled like a NONSEQ one.


Requests and returns
====================

Every accepted request gets exactly one return, with the quad of its line and
position and with its ``req_tag``. Returns leave in the order in which the
requests were accepted, whatever their banks and whether they hit L0 or L1 or
missed.

A request is outstanding from the edge at which it is taken until the edge
at which its quad is taken on the return port, so a quad that waits on
``ret_valid`` still counts. At most 64 requests are outstanding.

A request hits L0 when ``CTRL.l0_enable`` is 1 and a valid L0 entry holds its
line and quad. It then uses no bank. Every other request goes to its bank,
which looks it up once and counts it as an L1 hit (the line is valid or being
filled) or an L1 miss (a way is allocated).


L0 allocation
-------------

L0 has 12 entries, each holding one quad of one line. A request that misses
L0 is *installing* if an entry is allocated for it and *plain* otherwise. An
entry is allocated when all of these hold:

1. No entry, pending or valid, already has the request's line and quad.
2. A victim exists among the invalid and valid entries. Pending entries are
   never chosen. The victim is an invalid entry if there is one, else the
   least recently used valid entry.
3. Among the pending or valid entries other than the victim, at most two have
   the same bank and set (``req_line[5:0]``) and a different line. Entries
   are counted, not lines, so two quads of one other line count as two. L0
   therefore holds entries of at most three lines of one L1 set.
4. ``CTRL.l0_enable`` is 1.

The new entry is pending until its request's quad returns, which makes it
valid. LRU order over all entries is updated on every L0 hit and every
allocation.


Line locks and L1 allocation
----------------------------

Every L1 line has a lock count. A request takes a lock on its line when its
bank looks it up. A plain request gives its lock back when its quad is read
from the bank. An installing request passes its lock to its L0 entry, which
gives it back when the entry is replaced. A line that is being filled stays
locked at least until its last beat is written, because its allocating
request keeps its lock until it reads after that beat.

A request whose line is neither valid nor being filled allocates a way of its
set among its unlocked ways (count zero):

- The victim is the lowest-numbered unlocked invalid way, if there is one.
- Otherwise the victim follows the pseudo-LRU bits of the set. Bit 0 selects
  the pair (1 for ways 2 and 3), bit 1 the way within ways 0 and 1, and bit 2
  the way within ways 2 and 3 (1 for the higher way). Where the pair or way
  that a bit selects has no unlocked way, its sibling is taken instead.
- Every completed lookup that hits or allocates points the bits of its set
  away from its way. A reset or an invalidate clears them.
- A miss to a set whose four ways are all locked waits in its bank until one
  is unlocked.

When L0 replaces a valid entry for a request, the lock given back is removed
before that request is looked up in the bank, so the request itself and every
later one can allocate that way.


Miss and fill protocol
======================

A request that allocates a way causes exactly one miss. Later requests to that
line while it is being filled wait for the same fill and cause no miss.

- ``miss_line`` is the full line address and ``miss_id`` names the allocated
  way as {way, set, bank}.
- The way stays allocated until the last beat of its fill is written, so a
  ``miss_id`` is never outstanding twice.
- ``miss_ready`` may stay low for any time. Misses then wait in the unit and
  the banks stall, which in turn lowers ``req_ready``.
- Misses of one bank reach the port in their order. The order between banks
  is free.

The L2 answers every miss with exactly one fill of four beats.

- Every beat carries the miss's ``miss_id`` on ``fill_id``.
- Beat k carries sector k of the line on ``fill_data``, and the beats come in
  the order 0, 1, 2, 3.
- The four beats of one line are not interleaved with beats of another line.
  Idle cycles between beats are allowed.
- Fills may come in any order of lines, and as early as the cycle after the
  miss transfer.
- ``fill_ready`` is high outside core reset, so every beat offered is taken.
  The L2 port only has to honour ``fill_ready`` in reset.

Banks 0 and 1 lie behind banks 2 and 3 as seen from the miss and fill port.
Their misses reach the port one cycle later, and their fill beats are written
one cycle later. Hits do not see this difference.

A fill for an id with no outstanding miss, a fifth beat, or interleaved beats
break the protocol, and the result is not defined. Every request on a missing
line returns only after the last beat of its fill, so an L2 that never answers
a miss stops the returns.


Latency and throughput
======================

Latency is counted in ``clk`` edges from the edge at which
``req_valid && req_ready`` is sampled to the edge at which
``ret_valid && ret_ready`` is sampled.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Limit
     - Measured (testbench run ``latency``)
   * - L1 hit, any bank
     - 12
     - 10
   * - L0 hit
     - 4
     - 3

Both are uncontended figures. That means ``ret_ready`` is high, every older
request has already returned or returns within its own figure, and an L1 hit
does not wait in its bank (its input buffer holds nothing older, the lookup
does not stall, and no fill beat is written in the bank in its read cycle).

Throughput:

- A stream of hits from any mix of banks and of L0 and L1 hits keeps one
  request accepted and one quad returned every cycle while ``ret_ready`` is
  high.
- After back-pressure on ``ret_ready`` or after misses, the quads held in
  the reorder buffer run out and newly arriving quads take over. One cycle
  without a return can occur at that change.
- The fill port takes one beat a cycle and the miss port sends at most one
  miss a cycle.
- Quads that waited for a fill go out in cycles in which no request is
  dispatched. When a bank has had such a quad waiting for 8 cycles without
  being given one, the unit holds one request for a cycle to make room for it
  (the fairness hold).
- A fill beat written in a bank takes that bank's SRAM for the cycle. A hit
  whose read it displaces waits in its bank like a quad that waited for a
  fill. While a request is dispatched every cycle, the fairness hold gives
  it a slot if nothing else does, and its quad comes at most 14 cycles late.
  The bank's request for a slot reaches the dispatcher two edges after the
  displaced read, the hold takes the ninth cycle of asking, and the slot
  reaches the bank three edges later. Every return behind that quad waits
  for it, so the returns can stop for up to 14 cycles. The bound grows by 9
  cycles for each quad that the bank reads first and for each fill beat that
  takes the slot given, and by one for each hold given first to another
  bank.


Registers
=========

The registers are 32 bits wide at byte offsets of ``ahb_haddr``. Bits not
listed read as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CTRL
     - RW
     - 0x7
     - [0] enable (``req_ready`` is low when 0), [1] l0_enable,
       [2] count_enable
   * - 0x04
     - CMD
     - WO, reads 0
     - 0
     - [0] invalidate, [1] clear counters. Writing 1 starts the command.
   * - 0x08
     - STATUS
     - RO
     -
     - [0] busy, [1] core_reset, [2] saturated (release 1.4)
   * - 0x10
     - L0_HITS
     - RW
     - 0
     - Requests that hit L0.
   * - 0x14
     - L1_HITS
     - RW
     - 0
     - Bank lookups that found the line valid or being filled.
   * - 0x18
     - L1_MISSES
     - RW
     - 0
     - Bank lookups that allocated a way.
   * - 0x1C
     - REQUESTS
     - RW
     - 0
     - Requests accepted.

CTRL is reset only by ``hresetn`` and keeps its value over a core reset.

- CTRL, CMD and STATUS answer with zero wait states.
- A counter read or write crosses to ``clk`` in a four-phase handshake and
  inserts wait states until the handshake is back to idle, then ends OKAY.
  The request and the core's acknowledge each cross a two-flop synchronizer
  as they rise and as they fall, and each crossing ends at the second or
  third edge of the receiving clock. At the clock periods of the Ports table
  an access takes 7 to 11 wait states. An access behind a clear waits for
  the clear's handshake first and takes at most 20. It never waits behind
  more than one clear, nor for an invalidate.
- The core takes a value written to CTRL at the second or third ``clk`` edge
  after the ``hclk`` edge that ends the write (the CTRL window).
  ``req_ready`` is registered and follows CTRL.enable one edge later, so a
  request can still be taken at the third ``clk`` edge after that ``hclk``
  edge (the fourth with a late synchronizer).
- STATUS.busy is high from a CMD write that starts a command until that
  command is done in the core, so a STATUS read right after the CMD write
  sees 1.
- STATUS.core_reset is high while ``rst_n`` is low. It crosses to ``hclk``
  through a two-flop synchronizer and follows each change of ``rst_n`` at the
  second or third ``hclk`` edge after it.
- STATUS.saturated is high from a count that stopped at 0xFFFF_FFFF until a
  clear or a core reset (see Saturated flag).
- CMD bits written 0 do nothing. A write with both bits set runs both
  commands, in an order that is free.


Counters
--------

The counters are 32 bits on ``clk``. They are cleared by CMD clear and by a
core reset. An invalidate and a fabric reset leave them alone.

- Every event passes two registers at the top before it is added, and is
  counted only if count_enable is 1 in the core at that edge. A request is
  counted two ``clk`` edges after the edge at which it is taken, and an L0
  hit two edges after its dispatch. A bank lookup is counted four edges
  after it completes, since its pulse first crosses the bank's output
  register and the return station.
- L1_HITS and L1_MISSES can add up to four in one cycle, one for each bank.
  A bank counts each request once, when its lookup completes. L0_HITS and
  REQUESTS add at most one a cycle.
- A counter write loads the written value, so that the top of the range can
  be tested. A load, or a clear, replaces the count at one ``clk`` edge, and
  the events that would have been added to that counter at that edge are
  dropped.
- A counter read returns one snapshot of the count, taken at one ``clk``
  edge between the address phase and the end of the access.

Release 1.1 and later: every counter saturates.

- An addition that would carry past 0xFFFF_FFFF leaves the counter at
  0xFFFF_FFFF, whether the cycle adds 1, 2, 3 or 4.
- A saturated counter stays at 0xFFFF_FFFF until a clear, a load or a core
  reset. A load or a clear still wins over the events of its cycle, and a
  load of 0xFFFF_FFFF is saturated at once.
- Reset values, wait states, snapshots and error responses are as in
  release 1.0.

Release 1.0 wraps instead: the count is kept modulo 2^32, so that
0xFFFF_FFFF plus 2 reads 1. At 1.1 GHz REQUESTS wraps after 3.9 s, and
L1_HITS, with four events a cycle, after about one second at full rate.

With count_enable held at 1, the counters cleared together and the unit idle,
REQUESTS equals L0_HITS + L1_HITS + L1_MISSES. From release 1.1 this holds
only while no counter has saturated.


Saturated flag
--------------

Release 1.4 adds STATUS.saturated, bit 2, so that software can tell whether a
count has stopped at 0xFFFF_FFFF. STATUS bits 0 and 1, wait states, error
responses and the counters are as in release 1.3. While the flag reads 0, no
counter has dropped an event at its saturation since the last clear or core
reset.

The flag is a sticky register in the core. It takes the free-running ``clk``,
not a counter's gated clock, so that it sees the clamps of all four counters.
It reaches the AHB side through a two-flop synchronizer on ``hclk``, and a
STATUS read returns the synchronizer's second flop.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - At a ``clk`` edge with
     - the flag
   * - an addition clamped at 0xFFFF_FFFF
     - is set. The addition carries past 0xFFFF_FFFF while count_enable is 1
       in the core, and that counter is neither loaded nor cleared at the
       edge. The cycle may add 1, 2, 3 or 4, to any of the four counters.
   * - a CMD clear counters
     - is cleared, also when a counter clamps at the same edge.
   * - a core reset
     - is cleared from the first edge of the reset on.
   * - a counter write
     - keeps its value. A load cannot bring back the events that were
       dropped, so the flag is cleared only together with the counters. A
       load of the clamping counter at the edge of its clamp drops that
       edge's events as any load does (see Counters), and sets nothing. A
       clamp of another counter at that edge still sets the flag.
   * - an invalidate, a fabric reset, or count_enable at 0
     - keeps its value. With count_enable at 0 no counter adds anything, so
       a carry out of its adder sets nothing.

A counter that reaches 0xFFFF_FFFF exactly, or is loaded with it, has dropped
nothing and leaves the flag at 0. The next event that it counts sets it.

After a core reset the flag reads 0. A fabric reset leaves it as it was. The
fabric-side synchronizer has no reset, like that of STATUS.core_reset, so the
flag is valid at the end of any fabric reset of two or more ``hclk`` cycles,
and a STATUS read in the first cycle after ``hresetn`` rises returns it. The
two flags cross on separate synchronizers, so for up to two ``hclk`` cycles at
the start of a core reset a read can show STATUS.core_reset at 1 with the
flag still set.

We count ``hclk`` edges H1, H2 and so on from the ``clk`` edge at which the
flag changes, H1 being the first ``hclk`` edge after it. H1 may or may not
capture the change, since the synchronizer's first flop can resolve one edge
late. The read data is combinational from the second flop during the data
phase, so the first read that shows the change is the one whose data phase
starts at the edge at which the second flop takes it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Second flop takes the change at
     - First read data phase with it
   * - nominal
     - H2
     - from H2 to H3
   * - first flop one edge late
     - H3
     - from H3 to H4

A read therefore sees a clamp, or the fall at a clear or a core reset, from
the second or the third ``hclk`` edge after the ``clk`` edge, at most 7.5 ns
later.

STATUS after a clear
~~~~~~~~~~~~~~~~~~~~

The first STATUS read that shows busy at 0 after a CMD clear also shows the
flag at 0, unless a counter written after the clear has clamped since, and
outside a core reset it then returns 0. The clear and the core's counter
acknowledge change at the same ``clk`` edge C. The flag's fall then needs one
crossing into ``hclk``, while busy falls only after three: the acknowledge
into ``hclk``, the fall of the request into ``clk``, and the fall of the
acknowledge back into ``hclk``. The table counts the edges with one late
resolution allowed in each synchronizer. The worst case for the order has the
flag's synchronizer late and every step of busy's path on time.

.. list-table::
   :header-rows: 1
   :widths: 36 22 20 22

   * - Step after the clear at C
     - Synchronizer
     - Edges
     - Worst case for the order
   * - The flag's fall shows in STATUS
     - flag, into ``hclk``
     - 2 or 3 ``hclk`` edges after C
     - data phase from H3
   * - The slave sees the acknowledge
     - acknowledge, into ``hclk``
     - 2 or 3 ``hclk`` edges after C
     - H2
   * - The slave drops its request
     - none
     - the next ``hclk`` edge
     - H3
   * - The core sees the request fall
     - request, into ``clk``
     - 2 or 3 ``clk`` edges later
     - second ``clk`` edge after H3
   * - The core drops its acknowledge
     - none
     - the next ``clk`` edge
     - third ``clk`` edge after H3, more than 1.8 ns after it
   * - The slave sees the acknowledge fall, busy reads 0
     - acknowledge, into ``hclk``
     - 2 or 3 ``hclk`` edges later
     - data phase from H5 at the earliest

H4 comes 2.5 ns after H3, so the acknowledge's fall reaches the first flop at
H4 at the earliest and the second at H5. In the worst case the flag reads 0
from H3 and busy still reads 1 until H5, two ``hclk`` edges of margin. Any
other late resolution only delays busy.

The counters restart from 0, so events alone cannot set the flag again
before that read. A counter access waits only for the clear, not for an
invalidate, and its wait states hold the bus. A counter written right behind
the clear is therefore loaded before any STATUS read can be issued, and a
count that it clamps can set the flag before that read.


AHB errors
----------

These accesses end with the two-cycle ERROR response, change no register and
start no command:

- a transfer with ``ahb_hsize`` other than 3'b010 or with ``ahb_haddr[1:0]``
  not zero,
- an access to an unmapped offset (0x0C, or 0x20 and above),
- a write to STATUS,
- a CMD write while STATUS.busy is high, or with its address phase in the
  data phase of a CMD write that starts a command, whatever the data (a
  write with STATUS.core_reset high in its data phase, or one that ends in
  ERROR, starts none),
- a counter read or write whose address phase comes while STATUS.core_reset
  is high,
- a counter read or write that is still waiting when the core reset reaches
  the AHB side, if the core has not yet acknowledged it.

A counter access that the core has acknowledged before the reset reaches the
AHB side ends OKAY. A read then returns the snapshot taken before the reset. A
read of CMD is legal and returns 0.


Where requests meet
===================

These are the cases in which two requests, or a request and other traffic,
meet on one line, entry or resource. Every outcome keeps the data of the last
fill and the acceptance order of the returns.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Requests to a line whose fill is in flight
     - They wait for the last beat of the fill, even when their own sector
       has already been written, and then return in order.
   * - A lookup in the cycle in which the last beat of the line's fill is
       written
     - The request is ready at once, like those that arrived earlier.
   * - A request and L0
     - A request is looked up in L0 one edge after it is taken, or later
       while dispatch holds. An L0 hit returns the quad that L0 holds then,
       also ahead of older requests still waiting in its bank.
   * - Requests to a line and quad whose L0 entry is pending
     - They go plain to the bank and are not L0 hits. A request looked up in
       L0 at the edge at which the entry becomes valid goes plain, and one
       looked up one edge later hits.
   * - Two quads of one line that miss L0 back to back
     - Each allocates its own entry, and each return is installed only into
       its own entry.
   * - A fill beat and a read in one bank in one cycle
     - The fill beat is written and the read waits for a later free cycle.
   * - A lock given back and an allocation in one set
     - A lock given back by L0 is removed before the lookup of the request
       that caused it (see Line locks and L1 allocation). A plain request's
       lock is removed at its read, and a lookup one cycle later can take
       the way.
   * - A lock given back and a new lock on one line in one cycle
     - Both count.
   * - Two returns at the reorder buffer's write port
     - Cannot happen. Each write cycle of the port belongs to one dispatch
       cycle and only its owner returns in it.
   * - Misses of two banks in one cycle
     - Both are sent, one after the other, in an order that is free.
   * - An invalidate against traffic
     - Acceptance stops within four ``clk`` edges of the ``hclk`` edge that
       ends the CMD write (five with a late synchronizer), and a request
       taken up to then is served before the invalidate. These requests
       return normally, their fills are taken, and the last quad must be
       taken on the return port.
       Then L0 is cleared without giving locks back, and every L1 line state,
       lock count and pseudo-LRU is cleared in one cycle. Acceptance resumes
       and STATUS.busy falls. Every later request misses both levels.
   * - A CTRL write against traffic
     - Each changed bit takes effect at one ``clk`` edge in the CTRL window.
       Requests accepted before that edge follow the old value. No accepted
       request is dropped. With l0_enable at 0, L0 neither hits nor
       allocates, but pending entries are still installed and valid entries
       stay. They hit again once l0_enable returns to 1.
   * - A counter write or clear against counting
     - The events of that edge are dropped (see Counters).
   * - Two L0 allocations for one line and quad
     - Cannot happen (allocation rule 1).

L0 never replaces a pending entry (allocation rule 2) and never holds more
than three lines of one L1 set (rule 3), so a set always keeps a way that L0
does not lock and the requests stalled on a fully locked set drain.


Resets
======

Each domain can be reset alone. No port takes a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - L0, the reorder buffer, the dispatch credits, every pipeline stage,
       every bank (tags, line states, lock counts, pseudo-LRU, input buffer,
       pending queue, miss queue), the miss FIFOs, the fill beat counter, the
       counters, and the core side of the crossings.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - The AHB slave, CTRL (to its reset value), STATUS.busy and the fabric
       side of the crossings.

The core reset must reach the banks through their two extra register stages,
and must last until the AHB side has seen it and ended its half of any
handshake, which takes at most 4 ``hclk`` cycles (10 ns). 16 ``clk`` cycles
are 14.5 ns. The fabric reset must last until the core side has seen it and
ended its half, about one ``hclk`` cycle and three ``clk`` cycles (5.2 ns).

Core reset alone:

- ``req_ready``, ``ret_valid``, ``miss_valid`` and ``fill_ready`` fall as
  ``rst_n`` falls, without waiting for a clock edge.
- ``req_ready`` rises only once the banks are out of reset and CTRL has
  been synchronized into the core again, which takes the CTRL window after
  the release synchronizer lets the core go. A request offered at the first
  edge with ``req_ready`` high is taken and handled normally.
- CTRL keeps its value, and the AHB side keeps working. STATUS.core_reset
  shows the reset, and counter accesses end as listed in AHB errors.
- A CMD write with STATUS.core_reset high in its data phase ends OKAY, the
  command is dropped, and STATUS.busy does not rise for it. A command still
  running in the core when the reset starts ends with it. The reset leaves
  L0, L1 and the counters cleared in any case, and from release 1.4
  STATUS.saturated at 0.

A core reset belongs to the whole texture path. The texture address and
filter unit and this unit's L2 crossbar port are reset with it, so no return
or fill for a request accepted before the reset is expected or sent after it.
The testbench's L2 model follows this rule.

Fabric reset alone:

- While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
  OKAY, and no transfer is taken.
- The core keeps serving requests. CTRL returns to its reset value and the
  core follows it within the CTRL window.
- An invalidate that has reached the core runs to its end. A counter access
  or clear that has reached the core is either done or dropped, which is
  free.
- A transfer whose address phase is sampled at the first ``hclk`` edge with
  ``hresetn`` high is taken and handled normally, and STATUS.core_reset is
  correct from that edge.
- STATUS.saturated keeps its value through the fabric reset (release 1.4).

Both resets together clear all of the above. When ``hresetn`` ends first, the
AHB side takes transfers at once, and counter accesses end in ERROR until
STATUS.core_reset falls.
