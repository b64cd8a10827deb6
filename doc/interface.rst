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
     - AHB fabric clock, 2.5 ns, asynchronous to ``clk``.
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
     - High at every edge outside core reset.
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
- ``req_ready`` is low during core reset, while ``CTRL.enable`` is 0, while 64
  requests are outstanding, during an invalidate, and in a cycle in which the
  request's bank has no free input buffer entry. It can also fall for single
  cycles while banks return quads that waited for a fill (see Throughput).

The AHB slave follows AHB-Lite. Transfers with ``ahb_hsel`` low, and IDLE or
BUSY transfers, get a zero-wait OKAY and have no effect.


Requests and returns
====================

Every accepted request gets exactly one return, with the quad of its line and
position and with its ``req_tag``. Returns leave in the order in which the
requests were accepted, whatever their banks and whether they hit L0 or L1 or
missed. At most 64 requests are outstanding (accepted and not yet returned).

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
   the same bank and set (``req_line[5:0]``) and a different line. So L0 holds
   entries of at most three lines of one L1 set.
4. ``CTRL.l0_enable`` is 1.

The new entry is pending until its request's quad returns, which makes it
valid. A valid victim that is replaced gives its lock on the L1 line back. LRU
order over the 12 entries is updated on every L0 hit and every allocation.


Miss and fill protocol
======================

A request whose line is neither valid nor being filled in its bank allocates a
way among the unlocked ways of its set (an invalid way first, else by
pseudo-LRU) and causes exactly one miss. Later requests to that line while it
is being filled wait for the same fill and cause no miss.

- ``miss_line`` is the full line address and ``miss_id`` names the allocated
  way as {way, set, bank}.
- The way stays allocated until the last beat of its fill is written, so a
  ``miss_id`` is never outstanding twice.
- ``miss_ready`` may stay low for any time. Misses then wait in the unit and
  the banks stall, which in turn lowers ``req_ready``.
- Misses from different banks reach the port in round-robin order. Misses of
  one bank keep their order.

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
   :widths: 40 20 20

   * - Case
     - Limit
     - Design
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
All four banks have the same latency.

Throughput:

- A stream of hits from any mix of banks and of L0 and L1 hits keeps one
  request accepted and one quad returned every cycle while ``ret_ready`` is
  high.
- The fill port takes one beat a cycle and the miss port sends at most one
  miss a cycle.
- A fill beat written in a bank takes that bank's SRAM for the cycle. A return
  that wanted it waits for a later free cycle.
- Quads that waited for a fill go out in cycles in which no request is
  dispatched. When a bank has had such a quad waiting for 8 cycles,
  ``req_ready`` falls for one cycle to make room for it.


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
     - [0] busy, [1] core_reset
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

CTRL, CMD and STATUS answer with zero wait states. Counter reads and writes
cross to ``clk`` and insert wait states until the crossing completes, then end
OKAY.

- A write to CTRL takes effect in the core two to three ``clk`` cycles later.
- STATUS.busy is set by the CMD write itself, so a STATUS read right after it
  sees 1. It stays high until the command is done. It is also high while a
  counter access crosses, and can stay high for a few ``hclk`` cycles after
  the access ends while the handshake returns to idle.
- STATUS.core_reset is high while the AHB side sees the core in reset.
- CMD bits written 0 do nothing. A write with both bits set runs both
  commands, in an order that is free.

The counters are 32 bits on ``clk``. They count only while count_enable is 1
in the core, wrap at 2^32, and are cleared by CMD clear and by a core reset.
An invalidate and a fabric reset leave them alone. L1_HITS and L1_MISSES can
add up to four in one cycle, one for each bank. A bank counts each request
once, when its lookup completes. So with count_enable held at 1 and the unit
idle, REQUESTS equals L0_HITS + L1_HITS + L1_MISSES counted over the same
requests.

A counter read returns one snapshot of the count, taken in one ``clk`` cycle
between the address phase and the end of the access. A counter write loads
the written value, so that a wrap can be tested.


AHB errors
----------

These accesses end with the two-cycle ERROR response, change no register and
start no command:

- a transfer with ``ahb_hsize`` other than 3'b010 or with ``ahb_haddr[1:0]``
  not zero,
- an access to an unmapped offset (0x0C, or 0x20 and above),
- a write to STATUS,
- a CMD write while STATUS.busy is high,
- a counter read or write while the core is in reset, including an access
  that is still waiting when the core reset reaches the AHB side.

A read of CMD is legal and returns 0.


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
   * - Requests to a line and quad whose L0 entry is pending
     - They go plain to the bank and are not L0 hits. A request looked up in
       L0 at the edge at which the entry becomes valid goes plain, and one
       looked up one edge later hits.
   * - Two quads of one line that miss L0 back to back
     - Each allocates its own entry, and each return is installed only into
       its own entry.
   * - A fill beat and a read in one bank in one cycle
     - The fill beat is written and the read waits for a later free cycle.
   * - A release and an allocation in one set
     - A way whose last lock is released at edge n can be allocated by a
       lookup sampled at edge n+1. A lookup sampled at edge n still sees it
       locked.
   * - A release and a new lock on one line in one cycle
     - Both count.
   * - Two returns at the reorder buffer's write port
     - Cannot happen. Each write cycle of the port belongs to one dispatch
       cycle and only its owner returns in it.
   * - Misses of two banks in one cycle
     - Both are sent, one after the other. The order between banks is free.
   * - An invalidate against traffic
     - Acceptance stops. Requests already accepted return normally and their
       fills are taken. Once no request is outstanding, L0 is cleared without
       giving locks back, and every L1 line state, lock counter, locked flag
       and pseudo-LRU is cleared in one cycle. Then acceptance resumes and
       STATUS.busy falls. Every later request misses both levels.
   * - A CTRL write against traffic
     - Each changed bit takes effect at one ``clk`` edge in the window given
       above. Requests accepted before that edge follow the old value. No
       accepted request is dropped. With l0_enable at 0, L0 neither hits nor
       allocates, but pending entries are still installed and valid entries
       stay. They hit again once l0_enable returns to 1.
   * - A counter write or clear against counting
     - An event in the cycle of the load is either counted or lost. This
       order is free.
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
       every bank (tags, line states, lock counters, locked flags, pseudo-LRU,
       input buffer, pending queue, miss queue), the miss FIFOs, the fill beat
       counter, the counters, and the core side of the crossings.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - The AHB slave, CTRL (to 0x7), STATUS.busy and the fabric side of the
       crossings.

The core reset must cover its release synchronizer (two ``clk`` cycles), the
extra reset stage of the banks (one cycle), and three ``hclk`` cycles in which
the AHB side learns of it and ends its half of any handshake. That is
3 + 3 x 2.5 ns / 0.909 ns, about 11.3 cycles, and 16 leaves margin. The fabric
reset covers the two to three ``clk`` cycles in which the core side learns of
it and ends its half.

Core reset alone:

- ``req_ready``, ``ret_valid``, ``miss_valid`` and ``fill_ready`` fall as
  ``rst_n`` falls, without waiting for a clock edge, and stay low until the
  whole core, banks included, is out of reset. A request offered at the first
  edge with ``req_ready`` high is taken and handled normally.
- CTRL keeps its value, and the AHB side keeps working. STATUS.core_reset
  shows the reset. Counter accesses end in ERROR while it lasts.
- A counter read that meets the reset ends either OKAY with a count from
  before the reset, or in ERROR. It never returns another value.
- A CMD write during the core reset ends OKAY. The command is either dropped
  or carried out after the reset, which is free. Both leave L0 and L1 empty.

A core reset belongs to the whole texture path. The texture address and
filter unit and this unit's L2 crossbar port are reset with it, so no return
or fill for a request accepted before the reset is expected or sent after it.
The testbench's L2 model follows this rule.

Fabric reset alone:

- While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
  OKAY, and no transfer is taken.
- The core keeps serving requests. A command or counter access that had
  already reached the core is either completed there or dropped, which is
  free. CTRL returns to 0x7 and the core follows it within the CTRL window.
- A transfer whose address phase is sampled at the first ``hclk`` edge with
  ``hresetn`` high is taken and handled normally.

Both resets together clear all of the above. When ``hresetn`` ends first, the
AHB side takes transfers at once, and counter accesses end in ERROR until
STATUS.core_reset falls.
