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

The branches are evened out with delay buffers ahead of the taps. The
arrival that each tap and each clock gate aims at, the reasons for the one
offset (the west spine region, 10 ps early for the fill bus), and the steps
of the flow that build the tree to it are given in *Release 1.3*, Clock
plan.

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
  the floorplan, and stitched by location after global placement. From
  release 1.3 each of the top's chains takes the flops of one clock gate
  after another, each gate's flops in a serpentine of their own, so that a
  hop crosses between gated trees only where one gate's flops end
  (*Release 1.3*, Clock plan).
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

Release 1.1 made the four event counters saturate (see *ESPOO-TEX ports and
registers*, Counters) as a functional ECO on release 1.0's routed top: 199
combinational cells legalized into sites freed from fill, 474 nets rerouted
on M1 to M5, the bank untouched. Its RTL, bench and model changes
stood as patches, and its stage and sign-off configuration live at commit
``50a2436`` (see the README's release table). Release 1.2 carries the same
function in the RTL.


Release 1.2
===========

Release 1.2 rebuilds both levels from an RTL with release 1.1's counters,
with spare cells in both levels, so that a later fix can be made in metal
alone.

RTL freeze
----------

The RTL is frozen again at commit ``e13ada5``, which applies release 1.1's
three patches to ``rtl/``, ``tb/`` and the model unchanged. The bank's RTL
is the same as at ``e344ed0``. An RTL change after this commit needs a
reason from a report, the review table or a failing test.

Spare cells
-----------

A metal-only fix can only use cells that are already placed. The spares are
drawn from what a fix in this design needs. Release 1.1's change took
inverters, NOR3, AND3, OR2, OR4, OR5, majority gates and a strong buffer. A
fix that adds state needs a flop, and a fix on a bus bit needs a buffer that
drives a long wire.

The spares stand in clusters of 14 cells in two rows, each row with one tie
cell in its middle. Every cluster holds every kind:

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 40

   * - Kind
     - Cell
     - Per cluster
     - Used for
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
     - polarity, since every flop has only QN
   * - or2
     - ``OR2x2_ASAP7_75t_L``
     - 2
     - forcing a D input, the commonest fix in release 1.1
   * - nand2, nor2
     - ``NAND2x1``, ``NOR2x1`` (L)
     - 1 each
     - small decode
   * - nor3, and3
     - ``NOR3x1``, ``AND3x1`` (L)
     - 1 each
     - operation and index decode
   * - or4, or5
     - ``OR4x1``, ``OR5x1`` (L)
     - 1 each
     - wide detects (all ones, blocking terms)
   * - majority
     - ``MAJx2_ASAP7_75t_L``
     - 1
     - carry
   * - ao22
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - a select between two sources
   * - buffer
     - ``BUFx6f_ASAP7_75t_L``
     - 1
     - a bus bit or a wide fanout
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - new state, a scan flop so that full scan can be kept
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 2
     - holds every input of its row low

The gates are LVT, the faster of the two flavours that synthesis maps to,
since a fix lengthens the path it lands on. The flop is RVT like every
other register.

The count is about 2% of each level's logic cells. The bank's synthesis has
17,612 cells, so 26 clusters (364 spares and 52 tie cells). The top's own
logic has about 14,000 cells, so 20 clusters (280 spares and 40 tie cells).

Places
------

The clusters stand on a lattice over each level's standard-cell rows and at
the logic most likely to change. A lattice point that falls on no row (on
an SRAM, say) is dropped. Each cluster takes the free two-row place nearest
its point, within 6 um.

- Bank: a lattice of 30 x 12.8 um over the core, two points down each
  channel between facing SRAMs, and two clusters each at the centroids of
  the lock counters (``u_locks``), the LRU state that allocation reads
  (``u_tags.lru``) and the pending queue (``u_pending``). The bands below
  the inner SRAMs stay free, since they carry the wires out of the
  channels. In the middle of the bank no standard cell should be more
  than about 22 um (Manhattan) from a cluster. Beside the SRAMs it is
  farther, because the lattice points on the SRAMs are dropped.
- Top: lattices of 14 x 28.6 um over the west block and 10 x 28.6 um over
  the east block, two clusters at the AHB slave, three at the counters and
  one at the control synchronizers. The spine gets none. Outside the
  station fences its rows are kept for the repeaters and the ways up to M6,
  and the route reserve at the end of release 1.0 lay where the buses enter
  the return stations. Inside the fences the stations' registers line up
  with their buses, and in a trial with two clusters in each long fence
  the return and fill buses lost 41 ps at global route. No cluster comes
  within 4 um in x or four rows in y of a fence. A fix in a station, a
  plain register stage, takes its spares from the nearer block, so the
  station cells are the farthest from a cluster, up to about 240 um (the
  middle of the west pair's fill station). In the blocks no cell should be
  more than about 25 um from a cluster.

The measured figures are in the spare list of each level's hand-off views
and in the run records. The clusters of route8, one mark each (``make
doc-pictures``):

.. image:: images/l1_bank_spares.png
   :alt: l1_bank with its 26 spare clusters marked

.. image:: images/espoo_tex_spares.png
   :alt: espoo_tex with its 20 spare clusters marked in the west and east blocks

Clocking a spare flop
---------------------

A spare flop's clock input is tied low like its other inputs. A fix that
uses it cuts the tie on M1 or M2 and joins the clock pin to a leaf net of
the clock tree, or to a clock gate's output where the new state belongs to a
gated group. Release 1.4 chooses the leaf by the hold and arrival of the
sinks already on it (*Release 1.4 ECO*, Clock leaves). The lattice spreads the clusters over the rows
where the registers stand, so each spare flop lies beside leaf buffers; the
spare list gives the distance from each spare flop to the nearest leaf
driver and to the nearest clock gate. One more sink on a leaf adds a few
picoseconds there, which a fix must time.

How the flow keeps them
-----------------------

The spares are created after global placement and scan stitching, so no
spare flop is on a chain, and are placed FIXED. The gates, the tie cells and
the tie nets are dont_touch, so that repair neither resizes nor buffers
them. The flops are not dont_touch, because a dont_touch flop stops the
clock tree builder. With their clock tied low they have no timing path, so
no repair touches them either, and the spare check shows that none moved or
changed master. The flow's own constraint check leaves out only the tied
clock pins of the spare flops.

The spares count in every figure: cells, utilization, power and IR drop.
The starting utilization of each level is reported with and without them.
The bank's outline stays as in release 1.0. The top's west block is sized
from the synthesized area as before, at the width step nearest its area at
52%, so release 1.2's counters leave it 41.904 um wide and the die 481.68 x
118.8 um, as in release 1.0. The spares add about 47 um2 to
the bank and 37 um2 to the top, 0.4 and 0.1 points of starting
utilization.

SRAM clock buffers and the bank's drop
--------------------------------------

Release 1.0's bank dropped 0.4963% on VSS against its 0.5% share, at
``sram_clock_buffer_2``. Each SRAM clock buffer (``BUFx12f``) draws about
20 uW at TT, the most of any standard cell in the bank. In the channel
between SRAMs 2 and 3 the rows run from 184.41 to 190.35 um, and the VSS
strap of the west pair stands at 184.26 to 184.38 um, just outside the rows,
so the channel's VSS rails have a via stack at one strap only. Both buffers
of that channel sat on one VSS rail, one of them 2.5 um from its only via.
In release 1.2 each SRAM clock buffer is fixed over a strap pair whose VDD
and VSS straps both cross its row, in a row that shares no rail with another
SRAM clock buffer.


Release 1.3
===========

Release 1.3 fixes every pin of the top from a committed table, so that
each pin stands in the same place in every layout built from it, and builds
the top's clock tree to a plan of arrivals. The RTL, the bank and the spare
plan are release 1.2's.

Pin plan
--------

Up to release 1.2 the router's pin placer ordered the west and east edges
after a first global placement. It put each pin near the cells that it saw
at that moment, so these pins moved from release to release and the bits of
most buses stood mixed along the edge. From release 1.3 the layout places
every signal pin from the pin table ``flow/espoo_tex/pins.csv``, which
``make pin-plan`` writes from the rules below and the floorplan numbers, and
the pin placer finds nothing left to place. The north edge keeps release
1.2's places exactly.

On the west and east edges every pin is on M4, on an M4 track (y = 0.012 +
n x 0.048 um), and inside the part of the edge that faces rows (y 2.16 to
116.64 um). Every bus runs in bit order with bit 0 at its southern end. Each
edge holds two groups, and the handshake pins of both groups stand where
the groups meet, 0.768 um (16 tracks) apart.

.. list-table::
   :header-rows: 1
   :widths: 8 46 8 7 10 21

   * - Edge
     - Pins, south to north
     - Count
     - Layer
     - Pitch (um)
     - y (um)
   * - west
     - ``ret_data[0]`` to ``[127]``, ``ret_tag[0]`` to ``[4]``,
       ``ret_valid``, ``ret_ready``
     - 135
     - M4
     - 0.384
     - 23.868 to 75.324
   * - west
     - ``req_valid``, ``req_ready``, ``req_tag[0]`` to ``[4]``,
       ``req_quad[0]`` to ``[2]``, ``req_line[0]`` to ``[39]``
     - 50
     - M4
     - 0.192
     - 76.092 to 85.500
   * - east
     - ``miss_line[0]`` to ``[39]``, ``miss_id[0]`` to ``[7]``,
       ``miss_valid``, ``miss_ready``
     - 50
     - M4
     - 0.192
     - 29.436 to 38.844
   * - east
     - ``fill_valid``, ``fill_ready``, ``fill_id[0]`` to ``[7]``,
       ``fill_data[0]`` to ``[255]``
     - 266
     - M4
     - 0.144
     - 39.612 to 77.772

We derived the order and the places from the data flow of route8 of release
1.2. Its registers stand where route8's own pins drew them, so they give
the side on which each group's logic lies rather than exact places, and
the places are taken from the macros and the spine, which do not move.
These are the first registers behind each input group, the last registers
before each output group, and the logic that they serve, in route8:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Pins
     - Registers or logic
     - y in route8 (um)
   * - ``req_line``
     - skid and request registers of ``u_request_stage``
     - 55.2 to 104.1, median 91.1
   * - ``req_tag``, ``req_quad``
     - the same, for tag and quad
     - 53.1 to 62.2
   * - (request path)
     - ``u_l0_buffer`` lookup registers
     - 42.8 to 98.7, median 69.9
   * - (request path)
     - L0 entry state (valid, pending, age)
     - 70.9 to 91.9, median 83.7
   * - ``ret_data[63:0]``
     - ``u_reorder_buffer.ret_data``
     - 9.3 to 48.7, median 24.8
   * - ``ret_data[127:64]``
     - ``u_reorder_buffer.ret_data``
     - 60.6 to 92.2, median 70.3
   * - ``ret_tag``
     - ``u_reorder_buffer.ret_tag``
     - 43.6 to 62.0
   * - (return path)
     - reorder buffer SRAMs, low and high, with their read ports
       (``rdata_out``) on their west sides
     - 23.76 to 51.76 (ports 23.868 to 29.916) and 66.96 to 94.96
       (ports 67.068 to 73.116)
   * - ``req_valid``, ``ret_ready``
     - ``u_reorder_buffer.count``
     - 103.3 to 106.8
   * - ``fill_data``
     - ``u_fill_entry.bus_data``
     - 15.5 to 73.6, median 57.6
   * - ``fill_id``, ``fill_valid``
     - ``u_fill_entry`` set, way, valid and beat registers
     - 52.0 to 77.4
   * - ``miss_line``
     - ``u_miss_arbiter.miss_line``
     - 22.5 to 97.3, median 45.4
   * - ``miss_id``
     - ``u_miss_arbiter.miss_id``
     - 30.7 to 97.1, median 66.7
   * - (miss path)
     - miss queue of ``u_miss_arbiter``
     - 14.4 to 99.0, median 49.0

West edge:

- The return group faces the reorder buffer. ``ret_data[63:0]`` is read
  from the low SRAM and ``ret_data[127:64]`` from the high one, and route8
  kept each half's output registers by its own SRAM. ``ret_data`` therefore
  starts at the low SRAM's first read port (``rdata_out[0]``, y 23.868) and
  runs towards the high SRAM's last (``rdata_out[63]``, y 73.116). The
  widest whole-track pitch that fits 127 steps into these 49.248 um is 8
  tracks, 0.384 um, which puts ``ret_data[127]`` at 72.636, 0.48 um short of
  the last port. ``ret_tag``, ``ret_valid`` and ``ret_ready`` follow at the
  same pitch.
- The request group stands above the return group, at 0.192 um (4 tracks,
  the pitch of the AHB pins on the north edge). It faces the request stage
  and L0's entry state, and L0's lookup registers lie between it and the
  dispatcher on the spine. It stays below the AHB slave and the counters
  in the north-west corner (y 100 to 116 um in route8).
- route8's worst setup path (+23.7 ps at SS) runs from the input
  ``req_valid``, which has 364 ps outside the block, through the accept gate
  and a chain of full adders into ``u_reorder_buffer.count``. The count
  also takes ``ret_ready``, so ``req_valid`` stands next to ``ret_ready``
  across the gap, with ``ret_valid`` and ``req_ready`` beside them, and the
  count can stand at the edge beside all four. In route8 the pin placer
  had put these four pins within 8 um of each other (y 102.2 to 110.1) and
  the count registers 11 to 13 um from the edge, and the plan keeps the
  pins as close.

East edge:

- The fill group is centred on the spine, because ``u_fill_entry`` passes
  the fill bus west along it to both bank pairs, and route8's fill
  registers stood there too. At 0.144 um (3 tracks) the 256 bits of
  ``fill_data`` take 36.72 um (41.052 to 77.772), so no bit stands more
  than 18.4 um from the middle of the spine (y 59.40) in an east block
  8.64 um wide. ``fill_id``, ``fill_ready`` and ``fill_valid`` continue
  south of ``fill_data`` at the same pitch.
- The miss group stands below the fill group at 0.192 um, on the side where
  route8 had the ``miss_line`` registers and the miss queue, both with their
  median south of the spine's middle.

The return and fill groups cross the spine band (y 54.54 to 64.26 um). We
found no reason to keep pins clear of it, because the stations and the
spine buses lie between the two blocks and the blocks' own rows in that
band hold ordinary logic.

The north edge keeps the places that release 1.2 gave it from the floorplan
numbers: the AHB pins from 2 um east of the west block's west side, most
significant bit first, then ``scan_en`` and chains 0 to 3 after a 2 um gap,
all at 0.192 um, ``clk`` and ``rst_n`` from the middle of the pair channel
at 0.288 um, and the banks' scan pins at 0.144 um on either side of them,
each pin on the M5 track nearest its place. The pin table holds these
places as they were.

The placement stage stops when a signal pin of the block has no row in the
table or a row names no pin, and when a pin does not land exactly where
its row places it. ``make check-pins-espoo_tex``, a step of ``make
signoff``, compares the routed layout with the table (name, edge, layer and
position) and fails on any pin moved, missing, added or on another layer.
A change of the floorplan numbers changes the table only through ``make
pin-plan``, and the release that carries it names it in its release notes.


Clock plan
----------

Release 1.2 built the top's tree and then evened out its branches three
times, on estimates that the later routes did not keep, and left hold repair
to pad what the moment's skew gave. Its registers spread over 74 ps at SS,
and 6,843 hold buffers stood in 27,427 cells. From release 1.3 each tap has
an aimed arrival, the structure of the tree brings the registers there, and
the balance steps only even out what routing moves. The cause of release
1.2's figures is in the run record of clock1.

Arrivals
~~~~~~~~

Every register of the top and every bank register (the arrival on the bank's
clock pin plus the tree inside it, from its timing view) aims at one common
arrival T at each corner, with one exception. T is not a number of the plan:
it is the arrival of the latest branch, which the balance steps bring the
others to.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Tap
     - Aimed at
     - Reason
   * - ``u_bank0`` to ``u_bank3``
     - T
     - The bank port budgets count from the mean arrival on both sides of
       each port, and the bank's port registers must lie within 30 ps of it.
   * - west block
     - T
     - It holds the request, L0, reorder buffer and return merge registers,
       which meet the west edge's ports (364 ps outside) and the return buses.
   * - west spine (request, return, fill and miss stations of the west
       pair)
     - T - 10 ps
     - The fill station launches the fill bus into banks 0 and 1, up to 180
       um from it. Its top side used 514.2 of its 545 ps in release 1.2
       with the launch 20 ps early, and 10 ps early leaves it about 20 ps.
       The same region captures the west pair's returns and misses and the
       request bus from the west block, whose earlier capture costs them
       10 ps of setup and gives them 10 ps of hold, and its return
       station's registers are port registers of the banks, which must
       stay within 30 ps of the mean.
   * - east spine (request and return stations of the east pair)
     - T
     - It captures the request bus from the west block and launches the
       east pair's returns to the return merge, the longest paths of the
       top in opposite directions, so neither gets skew.
   * - east block
     - T
     - Its registers meet the east edge's ports.
   * - clock gates
     - their region's aim
     - A gate's registers count with its region.
   * - reorder buffer SRAM clock pins
     - the west block's aim
     - They hang on the net of the leaf buffer nearest their pins.

Each region's registers are to lie within 20 ps of their aim, and the top's
own registers within 45 ps of each other at SS, the west spine's offset
included. Port registers stay within 30 ps of the mean arrival.

Clock gates
~~~~~~~~~~~

The top has 117 clock gates. Each gate's own tree is built first, with the
gate as its root, and the tap's tree then drives the gate's clock pin among
the region's registers. The tree builder allows for the delay of a gate and
its tree only roughly, and a gate whose registers spread over the block (an
L0 entry's data bits stand beside the read multiplexer's bit slices) gets a
tree of up to four levels. After the tree is built and again on the full
global route, every gate of 16 registers or more is measured against the
ungated registers of its region:

- a gate more than half a delay buffer late (11 ps at SS, 6 ps at FF) moves
  its clock pin one level up the tap's tree, twice at most, and back if that
  made it worse,
- a gate that is early gets up to two delay buffers ahead of its clock pin,
  while each one brings it nearer its region at the worse corner.

The 64 gates of the reorder buffer's tags have 5 registers each and are left
as built; they spread over 14 ps in release 1.2.

Scan chains take the flops of one clock gate after another, each gate's
flops in a serpentine of their own (*Scan*). A hop between two gates' trees
had up to 150 ps of separate tree whose derates counted against hold, and
such hops took 5,044 of release 1.2's hold buffers.

How the flow builds it
~~~~~~~~~~~~~~~~~~~~~~

- Clock tree stage: the trunk by hand (root buffer in the pair channel, one
  buffer for each half, a tap for each bank pin and region), the gated
  trees, the tap trees with a skew bound of 20 ps, the SRAM clock pins, then
  delay buffers ahead of the taps towards the latest branch with the west
  spine 10 ps before it, and the gate steps above, all on placement
  estimates. Hold is repaired with 10 ps in hand.
- Global route: the branches are evened out twice on a first route; the
  stage then repairs setup and hold and routes every net in full, which
  takes the clock nets another way. The branches and gates are evened out
  once more on that full route, and setup is repaired after it.
- Detailed route: on the extracted routes, the two spine regions get delay
  buffers towards the mean arrival (the west one 10 ps before it), and hold
  is repaired where it falls under 5 ps.

Hold repair is left with what the plan cannot remove: the inputs with no
time outside (``fill_data``, ``req_line``), and the short paths between
registers whose gates stand on different trees. The hold buffers of each
path group, by the clock survey of route8 and of release 1.3's top, with
the step meant to remove them:

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 44

   * - Path group
     - Release 1.2
     - Release 1.3
     - Step
   * - scan hops
     - 5,044
     - 293
     - chains by clock gate; the rest are hops between gates and slabs
   * - bank outputs to the east return station
     - 218
     - 80
     - branches evened out on the full route, where the east arm had
       come 20 ps late
   * - return merge to L0 buffer, L0 buffer to itself
     - 275
     - 202
     - L0 gates moved up or delayed towards their region
   * - request stage to L0 buffer
     - 156
     - 106
     - the same
   * - return merge to reorder buffer
     - 160
     - 170
     - none: the return merge and the tag gates stand on different trees
   * - input ``fill_data``
     - 703
     - 714
     - none: the inputs have no time outside and meet the east block's
       registers at the mean arrival
   * - input ``req_line``
     - 67
     - 119
     - none, as above, at the west block
   * - all others
     - 220
     - 302
     -
   * - total
     - 6,843
     - 1,986
     -


Release 1.4 ECO
===============

Release 1.4 added STATUS.saturated (*ESPOO-TEX ports and registers*,
Registers and Counters) as a change to the metal and via masks of release
1.3's routed top, built from its spare cells, with the bank untouched. Its
patches, stage script, spare table and sign-off configuration live at
commit ``da2b62d`` (see the README's release table). Release 1.5 carries
the same function in the RTL.


Release 1.5
===========

Release 1.5 rebuilds both levels to take back the power that the SRAM clock
pins draw on cycles with no access. Release 1.4's sign-off puts
``espoo_tex`` at 169.26 mW at TT on the bench's workload, four banks at
34.32 mW and 32.00 mW of the top's own. The kit's SRAM models charge
1.345 pJ on every clock edge, 2.96 mW a pin, whatever the enable holds, so
the 18 SRAMs' 20 clock pins draw 59 mW, most of it on cycles without an
access. Every figure here comes from *ESPOO-TEX power record*, Release 1.4
baseline, and the gains measured on the release run are in its release 1.5
section.

RTL freeze
----------

The RTL freeze of release 1.2 is reopened for the measures below only.
Commit ``beda59d`` folds release 1.4's two patches into ``rtl/`` and
``tb/`` unchanged, and the bench stays as it is from there on, so the
workload that the power is measured on does not move. Each later RTL
change names its measure here and in its commit: ``e365cec`` adds the
SRAM clock gates and ``a37f87a`` the two register gates. The RTL is frozen
again at ``a37f87a``, before the final layouts. A later RTL change needs a
reason from a report, the review table or a failing test.

SRAM clock gates
----------------

Each SRAM clock pin gets a clock gate of its own, an ICGx1 in
``bank_ram`` and ``rob_ram``: four in each bank and two in each ROB
register file, one for ``rclk`` and one for ``wclk``. ``ce_in``,
``ren_in`` and ``wen_in`` stay exact. The gate's enable must settle before
the gate's clock edge, which comes about 40 ps ahead of the registers'
(see *Clocking the SRAM gates*), so where the exact access is decided late
in the cycle the gate takes a superset of it built from registers.

.. list-table::
   :header-rows: 1
   :widths: 20 36 16 28

   * - Clock pin
     - Gate enable
     - Duty
     - Expected gain
   * - bank SRAM ``clk`` (4 a bank)
     - ``beat_valid or (slot_owned and (head_valid or queue_ready))``, a
       superset of ``ce_in``, whose fast hit comes from this cycle's tag
       compare
     - 0.195 to 0.235 (``ce_in`` 0.195)
     - 9.06 to 9.52 mW a bank, 36.2 to 38.1 mW for four
   * - ROB ``rclk`` (2)
     - ``issue_now or after_ready``, a superset of ``ren_in``, which goes
       through ``ret_ready``
     - at least 0.421 (``ren_in``)
     - up to 3.43 mW
   * - ROB ``wclk`` (2)
     - ``merge_valid``, equal to ``wen_in`` and a register
     - 0.727
     - 1.61 mW

The supersets hold by construction: a fast hit needs a valid head and an
owned slot, and a read issue needs the head ready with nothing in the read
stage or the entry after it ready. Assertions in ``l1_bank`` and
``reorder_buffer`` check them on every cycle of every bench run. Both SRAM
models hold their read data over an edge with the enable low, so a
suppressed edge changes nothing that the logic sees.

The gates' test enable is ``scan_en``. In shift mode every gate is open and
the SRAMs are clocked at every shift edge, with ``ce_in``, ``we_in`` and
the addresses driven from flops that are shifting, as in release 1.4, so
an SRAM's content after a shift is undefined. No SRAM is on a chain.

The overhead is one ICGx1 a pin and, at the top, one more BUFx12f, since
the ROB's two pins no longer share a buffer. The expected gain of the gates
is 36.2 to 38.1 mW in the four banks and up to 5.04 mW in the ROB, at most
43.1 mW for ``espoo_tex``, against the targets of at most 26.0 mW for the
bank, 28.0 mW for the top's own and 132 mW in all. The saving is the kit's
models': a real SRAM draws less on an edge without an access, so on silicon
the gates save less. The 4 mW allowance for each SRAM stands unchanged.

Register gating
---------------

A register group gets a clock gate when its enable is low on most of the
workload's cycles, it has at least eight flops to a gate, it is not a port
register (its D from an input port or its Q into an output port with no
register between), its enable comes straight from registers or kept at
least 90 ps of setup at SS in release 1.4, and it is not state that the
lookup writes in its own cycle (LRU, ready bits, lock counters keep their
data enables). The gate moves the check to its enable pin, clocked earlier
and with more setup than a flop.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 12 34

   * - Group
     - Flops
     - Load duty
     - Gain
     - Decision
   * - bank miss queue entries
     - 160
     - 0.25 to 0.5
     - 0.105 mW
     - a gate for each of the four entries, enabled from the pointer,
       count and credits
   * - top counter snapshot
     - 32
     - 0.002
     - 0.024 mW
     - one gate, enabled by the read operation
   * - bank input buffer entries
     - 400
     - 0.125 to 0.25
     - 0.395 mW
     - none: port registers of ``dsp_*``
   * - bank pending queue age bits
     - 276
     - 0.08
     - 0.220 mW
     - none: each bit is written when either of its two entries is the
       free one, so no eight bits share an enable
   * - top L0 age bits
     - 32
     - 0.08 to 0.12
     - 0.022 mW
     - none: 26 enables over 32 bits
   * - AHB read data and counter write data
     - 32 each
     - 0.01, 0.0
     - 0.015 mW each
     - none: port registers of ``ahb_hrdata`` and ``ahb_hwdata``

The spine stations are gated already, and the record puts the data that
moves on the spine without a valid at 0.15 mW, so no spine measure is
made. The threshold mix is no measure either: the top's SLVT cells leak
about 0.1 mW at TT in all. The SLVT share stays at or below release 1.4's
22.5% and is reported.

Kept from release 1.4
---------------------

The outline, the top's pin table, the bank placements, the power grid and
the spare plan are release 1.4's. The bank's pins are placed from
``flow/l1_bank/pins.csv``, a table written from release 1.4's final bank
layout, because the router would otherwise place the control pins anew
for the new netlist. The top's west block is held at release 1.4's 41.904
um: the width step nearest 52% of its new cell area is one step wider,
which would move the banks 0.432 um against the strap pattern.

Clocking the SRAM gates
-----------------------

An ICGx1 cannot drive the SRAM's 25 fF clock pin within the SRAMs' 227 ps
transition at SS (357 ps of transition and 176 ps of delay), and ICG cells
are kept from repair. Each gate therefore drives a BUFx12f beside its pin,
the buffer that fed the pin before, and the pair takes about 63 ps at SS.
Both levels' clock scripts take each gate's clock input off the clock before
the tree is built and, once it is built, join it to the register tree near
the leaf buffer nearest to the pin: at that leaf's input net or up to three
levels above it, whichever brings the SRAM pin nearest to the mean arrival
of that leaf's registers at the worse corner. At the top, whose west block
tree is shallow, a gate still more than 12 ps off gets a BUFx2 ahead of its
clock pin where that brings it nearer. The bank takes none: there such
buffers gained nothing once routed (run record power1). The SRAM pins so keep the
arrival of release 1.4's clock plan (the bank's mean, the west block's aim
at the top), and the clock report gives them as a region with their
buffer and gate. The scripts stop when an SRAM pin is on a net without a
gate, is unconnected, or a gate is unloaded; ``make
check-sram-clocks-selftest`` shows the routed check failing on both faults.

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
