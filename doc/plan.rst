==============================
ESPOO-TEX design specification
==============================

ESPOO-TEX is the two-level texture cache of one shader core's texture unit,
built in ASAP7 at 1.1 GHz (``clk``, 909 ps). It takes one bilinear quad
request a cycle from the texture address unit on its west edge and returns
128-bit texel quads in request order to the filter unit on the same edge.
Misses go to the L2 crossbar on the east edge. A 32-bit AHB-Lite slave on the
fabric clock ``hclk`` (2.5 ns, asynchronous) holds control and counters.

The block is built as two levels. The partition ``l1_bank`` is hardened once
and placed four times (``u_bank0`` to ``u_bank3``, bank b takes the lines with
``line[1:0]`` = b), and the top ``espoo_tex`` holds L0, the reorder buffer,
the dispatch and return paths, the miss and fill ports and the AHB slave.

What is seen at the ports and registers, including every ordering rule and
the resets, is specified in *ESPOO-TEX ports and registers*. This note covers
how the design meets it.


Function
========

- L0 is a 12-entry fully associative buffer of 128-bit quads with true LRU.
  It is inclusive in L1, and every entry holds a lock on its L1 line.
- L1 has four banks interleaved by line address. Each bank is 8 KB, 4-way,
  16 sets, 64 lines of 128 bytes, stored in four 256x64 SRAMs. It reads one
  256-bit sector a cycle.
- The reorder buffer has 64 entries and returns quads in request order.
- Misses go out as line requests and come back as four 256-bit fill beats.

Top units
---------

- ``l0_buffer`` keeps 12 entries of {line, quad, way, state, data}, with
  states invalid, pending and valid. It finds L0 hits and allocates entries by
  the rules of *ESPOO-TEX ports and registers*, and sends a release
  {bank, set, way} when it replaces a valid entry. The return of an
  installing request writes the data and way into its own entry and makes it
  valid.
- ``reorder_buffer`` gives a 64-entry index at acceptance. Data is held in two
  ``fakeregfile_64x64`` behind ``rob_ram`` (quad bits [63:0] and [127:64]),
  tags and ready bits in flops. A quad for the head goes straight to the
  output register when that register is free or being emptied, and every
  quad is written to the SRAMs as well. Reads from the SRAM take a cycle, so
  the buffer reads one quad ahead to keep one a cycle after back-pressure
  ends. A request counts against the 64 entries until the return port takes
  its quad, so the output register holds one of them.
- ``bank_dispatch`` loads the dispatch register each cycle with a request for
  one bank, an L0 hit, or a grant of the free cycle to a bank that wants one
  (round robin over the banks' want bits). A request needs a credit for its
  bank's input buffer. Without one the L0 lookup stage holds. ``req_ready``
  is registered, so a skid register behind the request register takes the
  request accepted in the cycle in which the hold starts, and each cycle of
  hold costs one accept.
- ``spine_station`` is a plain register stage of a given width, without
  ready. Every spine bus uses them.
- ``return_merge`` ORs the two pair return buses and the L0 hit delay line
  into the return merge register, selects the half, writes the reorder buffer
  and installs into L0. An assertion checks that at most one input is valid.
  An L0 hit whose quad can go straight to the output register does so at the
  dispatch edge, and otherwise enters the delay line, which carries only its
  ROB index and L0 entry. The quad is read from L0 again as the hit leaves.
- ``miss_arbiter`` at the east end keeps a 4-entry FIFO for each bank, fed with
  credits, and sends round robin onto the miss port.
- ``fill_entry`` at the east end holds the fill input register and drives the
  fill bus west, with a beat counter for the sector and a valid for each bank.
- ``ahb_slave`` on ``hclk``, ``control_sync`` for the crossings and
  ``hit_counters`` on ``clk``.
- Wrappers: ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``rob_ram`` and
  ``bank_ram``. Kit cells and macros are instantiated only inside them.

Bank units
----------

- ``bank_input`` holds the input buffer of dispatched requests (``IB_DEPTH``
  = 8) and the release, invalidate and fill input registers. It pulses
  ``dsp_credit`` when an entry leaves.
- ``bank_tags`` keeps 64 tags in flops, a line state (invalid, filling,
  valid) per line and a 3-bit pseudo-LRU per set.
- ``lock_counters`` keeps 64 six-bit counters and a locked flag per line.
- ``bank_lookup`` compares the head of the input buffer against the four
  ways, picks a victim among the unlocked ways, allocates, decides the stalls
  and chooses what uses the SRAM port.
- ``pending_queue`` holds requests that have a lock and wait for the SRAM,
  ``PQ_DEPTH`` entries of {ROB index, L0 entry, set, way, sector, half,
  installing, ready}.
- ``bank_ram`` is four ``fakeram_256x64``, each a 64-bit slice of the sector,
  addressed by the row {set, way, sector}.
- ``miss_queue`` is a 4-entry FIFO of misses, sent with credits from the east
  FIFO (counter starts at 4).

Every bank output comes straight from a register and every input goes into a
register, or into the input buffer, before any logic. This is what lets the
bank's port budget below give the top most of the period.


Pipeline
========

Edge A is the edge at which the request is taken. Every bank has the same
latency, because the west pair gets stations that match the east pair's.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - L1 hit
     - L0 hit
   * - A
     - request register
     - request register
   * - A+1
     - L0 lookup register (hit, entry, allocation, ROB index)
     - same
   * - A+2
     - dispatch register, the request's slot
     - output register (bypass) or L0 hit delay line
   * - A+3
     - spine station (request)
     - transfer, latency 3
   * - A+4
     - bank input buffer
     -
   * - A+5
     - lookup, the SRAM samples the row
     -
   * - A+6
     - bank return register
     -
   * - A+7
     - spine station, pair merge
     -
   * - A+8
     - return merge register
     - leaves the delay line if it did not bypass
   * - A+9
     - output register and reorder buffer write
     -
   * - A+10
     - transfer, latency 10
     -

The latency limits in *ESPOO-TEX ports and registers* leave two spare
cycles on the L1 path. We keep them for a lookup split in two or one more
return station, if closure needs either, and for nothing else.


Return slots
============

Every cycle the dispatch register (edge D = A+2) carries exactly one of a
request for bank b, an L0 hit, a grant for bank g, or nothing. That cycle is
the slot D, and it owns the return merge register at D+6. Only its owner may
return in it: bank b, the L0 hit delay line, or bank g. So at most one return
reaches the merge register in a cycle, and no return path needs arbitration,
a buffer or a credit. The reorder buffer entry was given at acceptance, so
the merge register always writes.

In the bank, the slot is owned in the lookup cycle that follows the input
edge at which the request or grant arrived (D+2), and the SRAM samples at
D+3. In that cycle the bank uses the port, in this priority:

1. A fill beat that is to be written takes the port, and the slot is lost.
2. The looked-up request reads if it hits a valid line and does not stall
   (a fast hit).
3. Otherwise the oldest ready pending entry reads.

A lookup in a cycle without a slot (a request that waited behind a stall)
never reads the SRAM. A hit on a valid line then enters the pending queue as
ready. Banks with ready pending entries raise a registered want bit, and the
dispatcher grants them the cycles in which it has nothing else. When a bank's
want bit has been high for 8 cycles without a grant, the dispatcher holds one
request for a cycle and grants that slot, so a hit stream to other banks
cannot starve it.

Why slots replace the return credits
------------------------------------

The first version of the design gave each bank a return queue,
credit-controlled towards the spine, and the merge gave L1 returns priority
over L0 hits, which waited in an 8-entry FIFO. Two faults follow from that.

- The credits counted buffer space but not cycles of the pair bus. The two
  banks of a pair could both return in one cycle onto their one pair bus,
  with nothing to arbitrate between them.
- A burst of miss returns (16 requests woken by one fill, or many outstanding
  misses) held the single reorder buffer write port. L0 hits taken meanwhile
  overflowed the FIFO while ``req_ready`` stayed high (*Design review*, R1).
  The fix then needed a count of the hits in flight to hold the lookup stage.

With slots both cases are gone by construction. A bank returns only in a
slot it owns, so the two banks of a pair never meet on the pair bus. An L0 hit
enters a fixed 6-stage delay line and leaves it exactly in its own slot,
which no one else may use, so it never waits and the delay line cannot
overflow. The price is that returns that waited for a fill need free slots,
which the grants and the fairness hold provide.


Line locks
==========

A lock is one count on its line's counter. The rules are:

- A request takes a lock at lookup, on a hit (valid or filling line) or on a
  miss that allocates.
- A plain request gives it back when it reads the SRAM, in the same cycle for
  a fast hit, so the net change is zero.
- An installing request keeps it, and the lock passes to its L0 entry. The
  entry gives it back with a release when it is replaced.
- Releases travel on their own bus and every bank takes one every cycle, so
  releases never wait behind requests.
- Allocation takes only an unlocked way. A miss to a set with all four ways
  locked stalls.

The next count is count + (lookup take) - (read of a plain request) -
(release), and the locked flag is written at the same edge from the next
count. So a way released at edge n can be allocated by a lookup sampled at
edge n+1. The path from counter through zero test and victim choice back to
the counter is the one single-cycle loop in the bank that cannot be
pipelined. Assertions check that a counter never decrements from 0 and never
increments from 63.

Readiness in the pending queue is by line. When the last beat of a fill is
written, its (set, way) is matched against every entry and the matches become
ready. A lookup on that line in the same cycle read the line state before the
write, so it is written ready by a bypass from the fill input register. Every
request on a filling line, the allocating one included, keeps its lock until
all four beats are in. This keeps the way from being reallocated while beats
are still arriving.

No deadlock on locked sets
--------------------------

L0 locks last until eviction, and evictions need new allocations, which can
be stalled behind a locked set. L0 therefore never allocates an entry that
would make it hold entries of four different lines in one L1 set (allocation
rule 3 of *ESPOO-TEX ports and registers*). In every set at least one way is
then locked only by pending-queue entries, and these drain without new
traffic:

- A pending entry on a filling line becomes ready at the last beat. Fills are
  always taken, because ``fill_ready`` is high outside reset and a fill write
  always wins the SRAM port.
- A ready entry reads in a slot. Slots come from grants in every idle
  dispatch cycle and from the fairness hold. When requests stall, the
  dispatch register runs idle and every slot is free for grants.
- A plain entry gives its lock back at the read. No new lookup in the bank
  takes a lock meanwhile, because the stalled request heads the input buffer.

So the stalled set gets an unlocked way and the stalled request proceeds. A
pending victim is never chosen in L0 (rule 2), so a release is never built
from an entry whose request is still in flight. The message model follows
both rules and checks for deadlock, and seeded faults that break either rule
are caught (see Protocol models).

Invalidate
----------

An invalidate stops acceptance and waits until the reorder buffer count is
zero, which includes the quad in the output register. No fill can then be in
flight, because every miss has a request waiting for it. No release can be in
flight either, because a release leaves L0 at the allocation of a request
that is still outstanding and reaches its bank in fewer edges than the
shortest L1 return (10). L0 is cleared without sending releases, because the
banks clear every counter in the same operation and a late release would
wrap one. L0 is cleared and the ``inv_valid`` pulse is registered at the same
edge, and the pulse passes the request stations to clear every line state,
counter, locked flag and pseudo-LRU in all banks in one cycle. Then acceptance
resumes.


Sizes and margins
=================

Bank input buffer
-----------------

A dispatch at edge D reaches the input buffer at D+2 and leaves it at the
lookup edge D+3, when ``dsp_credit`` is registered. The credit crosses one
station (D+4), reaches the dispatcher's counter (D+5) and can be spent again
by the dispatch at D+6. A hit stream to one bank therefore has 6 credits in
flight, and ``IB_DEPTH`` = 8 adds 2 entries to ride through a stall without
losing the rate.

L0 hit delay line
-----------------

An L0 hit that cannot bypass to the output register is in the dispatch cycle
D and must reach the merge register at the edge D+6 that its slot owns. It is
loaded at D and moves one stage a cycle, so the delay line has exactly 6
stages, with at most one hit in each.

Each stage holds the ROB index and the L0 entry (10 bits), not the quad, and
the quad is read from the entry as the hit leaves. This is safe because only
a younger request can put a new line into that entry, and its data reaches L0
at least 8 edges after its dispatch, after the hit has left at D+6.

Lock counter width
------------------

The count of one line is the number of its holders: plain pending-queue
entries on it, installing requests past their lookup, valid L0 entries of
its quads, and releases still in flight. It is at most 32:

- the pending queue, up to ``PQ_DEPTH`` <= 24 entries,
- the L0 entries on the line, at most 8 because each holds another quad
  (allocation rule 1).

A release in flight does not add to this. When L0 replaces the entry of a
quad, its release is applied to the counter three edges later, and a new
request for that quad cannot reach its lookup before five edges, so the two
never overlap on one quad. The count reaches 32 only when all 24 entries of
the bank's queue are plain requests on that line, and then no lookup reads
the locked flags, since victim choice and the all-locked stall both wait
for room in the queue. The protocol model ``lock_bound`` checks these
rules at reduced sizes (see *Protocol models*).

Six bits (63) hold the count. Five bits (31) would not, because 24 queued
requests and 8 L0 quads of one line reach 32, which the testbench case
*count at the bound* drives and the counter assertions check.

Pending queue
-------------

``PQ_DEPTH`` is a sizing parameter with a range of 8 to 24, planned at 16. It
sets how many misses a bank hides, not the peak rate, and it moves the bank's
size more than anything else. It is set to 24 (see Sizing).


Floorplan
=========

The block is a strip of about 4:1 between the shader core's register file
(north) and its load-store unit (south). From west to east it holds:

- the west block of the top (L0, reorder buffer with its two SRAMs, request
  and output registers, dispatcher, L0 hit delay line, return merge, AHB
  slave and counters),
- the west bank pair (banks 0 and 1),
- the east bank pair (banks 2 and 3),
- the east block of the top (miss arbiter and fill entry).

In each pair one bank sits above the spine in R0 and the other below it in
MX. The spine is a band of rows along the middle, inside the banks' halos,
holding the stations, repeaters and each pair's return merge. Plain channels
between partitions are at most 10 um wide. Starting
utilization is 52%, counting standard cells and SRAMs over the core area, for
the strip and for each block on its own.

Pins:

- ``req_`` and ``ret_`` on the west edge,
- ``miss_`` and ``fill_`` on the east edge,
- ``ahb_``, ``hclk`` and ``hresetn`` on the north edge near the west end,
- ``clk`` and ``rst_n`` at the middle of the north edge,
- ``scan_`` on the north edge.

Bank
----

The four SRAMs of a bank take 4 x 16.72 x 42 um = 2,809 um2. The bank's core
area is (2,809 um2 + cell area) / 0.52, with the cell area from synthesis.
With the 2,766 um2 of cells of the sizing synthesis (before scan) this gives
10,721 um2.

- The height is the multiple of 2.16 um nearest to the height of a 4:1
  core plus one free row at the south and north edges, which keep the outer
  rails and strap ends inside the outline. That is 51.84 um, with 51.30 um of
  rows.
- The width is the core area over the rows, rounded up to 0.432 um, which is
  209.088 um.

The outline is 209.088 x 51.84 um, aspect 4.03.

The SRAMs stand as columns against the outer edge, 42 um tall, in two pairs
whose pins (all on M4, on one side) face the logic between them. Nothing
crosses an SRAM below M5, so a band of standard cells along the spine edge
carries everything that crosses the bank. Each 64-bit slice of the fill and
return data stays next to its SRAM, and only the row and the enables cross.
All bank pins are on the spine edge, the slices' pins near their SRAMs.

The channel between the two SRAMs of a pair is 10 um, enough for the
slices' registers and the hold buffers at the SRAM inputs. The band below
each inner SRAM is the only way from a channel to the logic in the middle,
so it is kept free of cells by a soft placement blockage and left to the
wires. Its rows, taps and rails stay, and fill closes them.

One abstract must serve both orientations, so the outline is on a grid:

- The height is a multiple of 2.16 um. That is the least common multiple of
  two rows (2 x 0.27 um, so that MX keeps the rail order), the M2 pitch
  (0.036 um) and the M4 pitch (0.048 um).
- The width is a multiple of 0.432 um, the least common multiple of the site
  (0.054 um) and the M1, M3 (0.036 um) and M5 (0.048 um) pitches.
- The bank's origin is placed on the same grid.

Top
---

The west block is sized from its own units, not from the strip average.
The two reorder buffer SRAMs take 2 x 8.36 x 28 um = 468 um2 and stand at the
east side of the west block, one on either side of the spine, with their pins
facing the logic. The east block holds only the miss arbiter and the fill
entry. Partitions use M1 to M5, the top routes up to M7, and M8 and M9 carry
power.

The floorplan script derives the strip from the top's synthesis and the bank
outline. These are its figures in the first placement of the top:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - core height
     - 2 x 51.84 um of banks and a 10.8 um spine, 114.48 um
   * - spine
     - 10.8 um from bank to bank, 9.72 um of rows inside the halos
   * - west block
     - 2,491 um2 of cells, with flops counted as scan flops, and SRAMs at
       52% over 114.48 um, 41.904 um wide (own utilization 51.9%)
   * - east block
     - 8.64 um wide, the least width that gives the east edge's pins room
       for their buffers (own utilization 44.5%)
   * - channels
     - 2.16 um between each block and its pair, 4.32 um between the pairs
       for the clock trunk from the north edge
   * - core
     - 477.36 x 114.48 um at (2.16, 2.16)
   * - die
     - 481.68 x 118.80 um, a 2.16 um margin on every side, aspect 4.05
   * - pads
     - 18 for VDD and 18 for VSS

The banks and the reorder buffer SRAMs stand at these origins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - Origin (um)
     - Orientation
   * - ``u_bank0``
     - (46.224, 64.800)
     - R0
   * - ``u_bank1``
     - (46.224, 2.160)
     - MX
   * - ``u_bank2``
     - (259.632, 64.800)
     - R0
   * - ``u_bank3``
     - (259.632, 2.160)
     - MX
   * - reorder buffer SRAM, high half
     - (35.694, 66.960)
     - R0
   * - reorder buffer SRAM, low half
     - (35.694, 23.760)
     - R0


Spine buses
===========

The spine buses run east and west along the spine and over the partitions on
M2 to M7. Held to M6 and M7, as first planned, they took the tracks of the
clock trunk and the upper tree levels, which run there too, and the clock
arrived 90 ps later (run record of route2), so the router keeps all layers
for them. Widths follow from the bank ports.
As built, both pairs have a request station and a return station, and only
the west pair has a fill station and a miss station.

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 40 26

   * - Bus
     - Dir
     - Width
     - Contents
     - Stations
   * - request, one per pair
     - W to E
     - 65
     - tag 34, set 4, sector 2, half 1, ROB index 6, installing 1, L0 entry
       4, release set 4 and way 2, and for each bank of the pair a valid, a
       grant and a release valid, and the invalidate
     - request station of each pair (A+3)
   * - return, one per pair
     - E to W
     - 270 and a valid
     - data 256, ROB index 6, L0 entry 4, installing 1, half 1, way 2, merged
       from the pair's two banks
     - return station of each pair (A+7)
   * - bank status, one per pair
     - E to W
     - 8
     - want bit, dispatch credit, L1 hit pulse and L1 miss pulse for each
       bank of the pair
     - in the pair's return station
   * - fill
     - E to W
     - 264 and 4 valids
     - data 256, set 4, way 2, sector 2, and a valid for each bank
     - fill station for the west pair, which also carries that pair's miss
       credits
   * - miss, one per bank
     - W to E
     - 40 and a valid
     - tag 34, set 4, way 2
     - miss station for the west pair (82 bits), none for the east pair
   * - miss credits
     - E to W
     - 1 per bank
     - one pulse per east FIFO entry freed
     - in the fill station for the west pair

Each station stands in a fence of spine rows that the floorplan script
derives from this table. A station exists to cut its bus in two, so it sits
where that happens:

- A bus between a block and the pair next to it (request and return of the
  west pair) has its station beside that pair's control pins, centred on
  them, at x 128.7 to 176.7 um in the layout of route2.
- A bus between a block and the far pair (fill and miss of the west pair,
  request and return of the east pair) has its station at the boundary
  between the pairs, centred on the pair channel, at x 209.1 to 305.9 um.
  Each run of about 420 um across the strip is then cut into two halves of
  about 210 um.

Each fence is wide enough for its station's cells at 35%, and leaves 1.08 um
of rows free at the top and bottom of the spine for the repeaters and the
ways up to M6. Left to the placer, the stations spread along the whole strip
(see the run record of route2).

Every bank gets its requests through one station and its returns through one
station, so the hit latency is the same in all four banks. The fill and miss
paths of the west pair have one station more than those of the east pair, so
fills and misses of banks 0 and 1 are one cycle later than those of banks 2
and 3. Hits do not see this.

Four buses pass the middle of the strip: the east pair's request bus (65),
its return bus with its bank status (279), the fill bus to the west station
with the west pair's miss credits (268) and the west pair's misses (82).
These 694 wires need 44.4 um at the M6 pitch of 64 nm, 39% of the core
height.

Each bus with its layers, stations, repeaters and worst slack from flat timing
with extracted parasitics across both levels is in *ESPOO-TEX spine buses*, and
so is the check of the bank's port budgets against that run.


Bank port budgets
=================

Every bank port is one register from the boundary, so the bank needs little
of the period at its pins and the top needs most of it for the spine hop
(wire, repeaters and the pair merge). We give the top 60% of the period.

- Inputs and outputs of the bank are constrained at 545 ps (0.6 x 909 ps),
  counted from the mean clock arrival.
- Inside the bank this leaves 909 - 545 - 27 = 337 ps after the setup
  uncertainty (27 ps). An input has that long from the pin to its register,
  and an output from its register's clock to the pin.
- On the top side, a path from a bank output pin to a station, or from a
  station to a bank input pin, has the 545 ps.

Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode. The
budgets of the top's own ports are in *ESPOO-TEX integration notes*.


Clocks
======

``clk`` enters at the middle of the north edge and runs south to the spine,
then east and west along it, as a hand-built trunk with double width and
spacing. The trunk ends at taps:

- each bank's single clock pin, at the middle of its spine edge,
- one tap for each top region (west block, each spine segment, east block).

Below the taps the clock tree builder works, with every gated net listed. The
SRAM clock pins hang on the register tree. The top's tree is balanced against
the bank's clock latency from its timing views, because the port budgets
count from the mean arrival and the port registers sit at both ends of the
strip.

The branches are evened out with delay buffers ahead of the taps, after the
tree on placement estimates and again on the first global route. Detailed
routing then leaves both spine regions about 12 ps earlier against the rest,
so the east spine region, which holds only the east pair's request and
return stations, gets one more delay buffer towards the mean arrival on the
extracted routes. The west spine region stays early on purpose. Its fill
station launches the fill bus into the west pair, whose top side meets its
budget only so.

Registers on port paths (request register, output register, fill input
register, miss output register, AHB port registers) have no clock gates and
use data enables instead. They must lie within 30 ps of the mean clock
arrival at the slow and fast corners. A clock gate adds tens of picoseconds
of insertion delay at the slow corner, which that window cannot absorb.

``hclk`` enters at the north-west corner and serves only the AHB slave and
its side of the crossings, a small tree of its own.

Both clocks run at 10 ns in the ``shift`` mode.


Resets
======

- ``rst_n`` is asserted asynchronously and released through ``reset_sync``
  (two flops) on ``clk``. The banks get one more register stage at the top.
- ``hresetn`` is released synchronously to ``hclk`` by the fabric, so the
  AHB slave uses it directly as its synchronous reset. It is timed as an
  input. A release synchronizer would miss a transfer in the first cycle
  after reset.
- Every other flop resets synchronously, because ASAP7 has no scan flop with
  an asynchronous reset. Data path registers have no reset.
- Every clock gate's enable is ORed with its domain's reset, so gated groups
  are cleared in reset too.
- ``req_ready``, ``ret_valid``, ``miss_valid`` and ``fill_ready`` are ANDed
  with the raw ``rst_n``, so they fall as it falls, before any synchronous
  reset has acted.

Minimum lengths and what each reset clears are in *ESPOO-TEX ports and
registers*, section Resets.


Crossings
=========

- CTRL bits reach ``clk`` through ``sync_2ff``. They are quasi-static.
- Commands and counter accesses use a four-phase handshake.
- Counter snapshots and load values cross in a held register that the
  handshake qualifies. The snapshot register has no reset, so a core reset
  cannot corrupt a read that is completing on ``hclk``.
- Each side learns of the other's reset through a synchronized flag, and
  clears its half of the handshake on its own reset and on that flag.

Each crossing is constrained with ``set_max_delay`` of one ``clk`` period and
``set_false_path -hold``. The synchronizer or handshake makes the data safe,
and the maximum delay keeps the skew between the bits of a held value below
one sampling period.


Power grid
==========

The static IR limit of 3% per rail is split between the levels, because
their drops add. The top gets 2.5% and the bank 0.5%.

- The bank uses M1 and M2 rails and M5 straps. The straps cross the SRAMs' M4
  rails and are the bank's power pins. They run north to south, so MX keeps
  their positions.
- The top uses M6 and M7 straps and main straps on M8 and M9.
- The top is fed from 16 um bump pads, 50 um apart on each rail, with 1.6 um
  M8 and M9 straps under every pad and feed points along the M9 straps under
  each pad.
- Each SRAM counts 4 mW, so a bank carries 16 mW of SRAM power and the 18
  macros 72 mW.
- The top's IR check takes each bank instance's power from the bank's own
  power run (SRAMs plus cells at the workload's activity), the usual
  treatment of a hardened block. The top's total therefore includes all four
  banks.


Scan
====

- Flops are mapped to ``DFFHQNx1`` in synthesis, swapped to ``SDFHx1`` after
  the floorplan, and stitched by location after global placement.
- The bank has two chains. The top has three ``clk`` chains and one ``hclk``
  chain. No chain ends on a synchronizer.
- The banks' chains are joined to the top's scan ports, which gives 12
  chains, so ``scan_in`` and ``scan_out`` are 12 bits. The assignment of the
  bits is in *ESPOO-TEX ports and registers*.
- ``scan_out`` is tied low in the RTL and connected by the stitching.
- ``clock_gate`` takes ``scan_en`` on its test enable, so gated groups shift.


Threshold voltages
==================

Synthesis maps to RVT and LVT cells. SLVT cells are allowed only in repair,
and a script holds them to at most 28% of the cells at each level and
overall.


Sizing
======

The first synthesis of the bank runs at ``PQ_DEPTH`` = 16, and we set
``PQ_DEPTH`` to the value in 8 to 24 that brings the bank nearest 21,000
cells. The lock counters and the deadlock argument hold over that whole
range.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - ``PQ_DEPTH``
     - Bank cells
   * - first synthesis
     - 16
     - about 16,200
   * - sizing synthesis
     - 24
     - about 17,600, with the synthesis margin

Even the deepest queue leaves the bank about 3,400 cells short of 21,000, so
the target is out of reach within 8 to 24 and ``PQ_DEPTH`` is set to 24, the
nearest value. A deeper queue also hides more misses in each bank. The bank
outline follows from the sizing synthesis (see Floorplan).

Synthesis aims 100 ps inside the core clock (setup uncertainty 127 ps in
place of 27 ps). Scan flops, OCV, the clock tree and wires take about that
much after the floorplan, and without the margin synthesis spends the whole
slack on area. With it, the bank's first placement has 54 ps of setup slack
at the slow corner.

The top has about 14,000 cells of its own in the synthesis of its first
placement, about 1,300 of them in the control path (AHB slave, crossings and
counters). That is below the estimate of 18,000 for two reasons. The L0 hit
delay line carries ROB indices and L0 entries rather than quads, and the
return slots leave the top without return buffers.


RTL freeze
==========

The RTL is frozen at commit ``e344ed0``. From there on an RTL change needs a
reason from a report, a review or a failing test. The figures below come
from that commit's synthesis at the SS corner (runs ``synth2-pq24`` of the
bank and ``synth1`` of the top, whose netlists that commit left unchanged).
SRAM areas are the LEF outlines.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 20 24

   * - Level
     - Cells
     - Standard cells
     - SRAMs
     - Outline at 52%
   * - ``l1_bank``
     - 17,612
     - 2,766 um2
     - 4 x 702.2 um2
     - 209.088 x 51.84 um
   * - ``espoo_tex`` (own)
     - 13,975
     - 2,520 um2
     - 2 x 234.1 um2
     - 481.68 x 118.8 um die, core 477.36 x 114.48 um

The top's outline counts each bank by its own cells and SRAMs, and 52% of
the strip's core is reached at the first placement (52.2%).



Release 1.1 ECO
===============

Release 1.1 makes the four event counters saturate (see *ESPOO-TEX
interface*, Counters). Release 1.0 is frozen, so the change is made as a
functional ECO on its routed top rather than by a new build. ``rtl/``,
``tb/``, the model and the flow of release 1.0 stay as they are, and
``make`` still rebuilds release 1.0. The RTL, model and testbench changes
stand as patches in ``eco/``, which ``make eco1-src`` applies to a copy under
``build/espoo_tex_eco1/src``. The bank is not touched: the top keeps release
1.0's ``l1_bank`` GDS and timing views.

In RTL the change is one line of ``hit_counters``: the next count is
``sum[32] ? 32'hFFFF_FFFF : sum[31:0]``, with ``sum`` the 33-bit sum of the
count and its increment. The clock gate's enable is unchanged, since a
saturated count with events still takes a clock and loads 0xFFFF_FFFF again.

Logic
-----

The ECO is written from register outputs, so that it does not depend on how
synthesis built the adder. The flops have only an inverted output, so every
tap is a QN net. For each counter, ``saturate`` is high when the count plus
its increment carries out of bit 31, the core is out of reset, count_enable
is 1, and neither a load of this counter nor a clear comes in the cycle. Each
of the 32 D inputs then takes ``D | saturate``. This gives 0xFFFF_FFFF
exactly where release 1.1 wants it, and leaves the start D logic in place.

- The count is all ones when no QN of the count is high: OR4 cells over four
  bits each, and two OR4 cells over those.
- L1_HITS and L1_MISSES add three bits. Their carry out of bits 2:0 is a
  ripple of one OR2 and two majority cells, which work on inverted inputs as
  on true ones because majority is self-dual. Bit 3 then joins the carry in
  one OR2.
- L0_HITS and REQUESTS add one bit, which joins the blocking term.
- ``operation = request && !acknowledge && fabric running`` is rebuilt from
  the synchronized request, the counter acknowledge and the synchronized
  fabric reset, and decoded with the operation and index registers into
  ``clear`` and one ``load`` for each counter.
- The core reset is taken from the reset tree at the net nearest the
  counters that has no wire above M5, with one inverter where that net is
  low in reset.

Taps
----

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Registers
     - QN nets
     - Used for
   * - ``u_control.u_counters.g_counter[0..3].count[31:0]``
     - 128
     - all ones, and the carry out of bits 2:0
   * - ``u_control.u_counters.l0_hit_event``, ``request_event``,
       ``l1_hit_event[2:0]``, ``l1_miss_event[2:0]``
     - 8
     - the increments
   * - ``u_control.u_counter_request_sync.stage2``,
       ``u_control.u_counters.counter_acknowledge``,
       ``u_control.u_fabric_reset_sync.stage2``
     - 3
     - ``operation``
   * - ``u_control.u_ahb.counter_operation[1:0]``,
       ``u_control.u_ahb.counter_index[1:0]``
     - 4
     - ``clear`` and ``load``
   * - ``u_control.u_control_sync.stage2[2]``
     - 1
     - count_enable
   * - ``u_reset_sync.stage2``, through its tree
     - 1
     - core reset

Size estimate
-------------

The estimate was made from the logic above before the first ECO run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Cells
     - New nets
     - Nets rerouted
   * - shared operation decode (4 INV for the acknowledge, operation and
       index bits, NOR3, 2 AND3)
     - 8
     - 8
     - 8
   * - reset inverter, where the tap is low in reset
     - 0 or 1
     - 0 or 1
     - 0 or 1
   * - L0_HITS and REQUESTS, each: 8 + 2 OR4, AND3 load, OR5 blocking term,
       NOR3, BUFx6f, 32 OR2
     - 2 x 46
     - 2 x 46
     - 2 x 46
   * - L1_HITS and L1_MISSES, each: OR2 and 2 MAJ for the carry, OR2 for bit
       3, 7 + 2 OR4, AND3 load, OR4 blocking term, NOR3, BUFx6f, 32 OR2
     - 2 x 49
     - 2 x 49
     - 2 x 49
   * - taps: 128 count QN, 8 increment QN, 8 control QN, 1 reset tree net
     -
     -
     - 145
   * - D nets of the 128 count flops, which now end at an OR2
     -
     -
     - 128
   * - Total
     - 198 or 199
     - 198 or 199
     - 471 or 472

No register or clock cell is added, so the clock tree and the scan chains
stay as they are. The ECO's own targets, bounds on the frozen figures, are
1.5 times the estimate with the inverter: at most 298 cells added and 708
nets rerouted, with no start cell moved or removed. Timing repair is not
planned: the new logic is four to six gates from the registers, and every
counter path had more than 100 ps of setup slack at SS in release 1.0.

Placement and routing
---------------------

The ECO runs on release 1.0's final top database with the flow's settings
of the later stages and a fixed thread count. Each OR2 is placed at its
flop, and the other cells at the mean place of the cells on their nets. The
fill and decap cells in a box 2 um round those places are taken out, the new
cells are legalized with every start cell locked, and fill is put back round
them. Only the nets of the new cells lose their wires, and they are routed
again by an incremental global route and detailed route on M1 to M5. Two
tapped nets already run on M6 (``l1_hit_event[1]`` and ``request_event``).
They keep their wires, and the cells that read them are placed beside their
flops, so that the new branches join below M6. M6 to M9 then stay exactly as
in release 1.0.

The stage ends by extracting the result and timing it at SS and FF. It stops
where a path falls below both the route margins (5 ps of setup and of hold)
and its slack at the start, or where a count flop falls below a margin, so
that a repair is added only for what the ECO breaks.

Protocol models
===============

The lock protocol, the fill matching and the ordering rules are the block's
main job, so they are model-checked in Murphi before the bank RTL. There are
two models, run by ``make model`` outside CI.

- ``lock_messages`` covers the messages between L0 and the banks (requests
  with their installing flag and entry, returns, releases, fill beats and
  invalidate). A message that a state does not expect is an error. It checks
  that every lock is given back exactly once, that a return is installed
  only into its own entry, that L0 never holds four lines of one set, that
  every read returns its own line's data, and that no state deadlocks. That
  L0 never chooses a pending victim is a rule of the model, and a seeded
  fault that breaks it is caught.
- ``bank_pipeline`` follows one bank cycle by cycle with its tables (tags,
  line states, counters, pending queue, fill input register and slots) and
  only the stalls and bypasses stated here. It checks the fill bypass at the
  last beat, that no read comes before the last beat of its line, that no
  entry waits forever, and that no victim is locked or filling. That a fill
  write and a read never share the port, and that a bank returns only in its
  own slots, are rules the model follows by construction. RTL assertions
  check both.

Neither model checks the order of returns. That is the reorder buffer's job,
and the testbench checks it.

Their sizes, what they leave out, what they found and every counterexample
turned into a test are in *Protocol models*.
