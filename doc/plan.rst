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
  the rules of the interface note, and sends a release {bank, set, way} when
  it replaces a valid entry. The return of an installing request writes the
  data and way into its own entry and makes it valid.
- ``reorder_buffer`` gives a 64-entry index at acceptance. Data is held in two
  ``fakeregfile_64x64`` behind ``rob_ram`` (quad bits [63:0] and [127:64]),
  tags and ready bits in flops. A quad for the head goes straight to the
  output register when that register is free or being emptied. Reads from the
  SRAM take a cycle, so the buffer reads one quad ahead to keep one a cycle
  after back-pressure ends.
- ``bank_dispatch`` loads the dispatch register each cycle with a request for
  one bank, an L0 hit, or a grant of the free cycle to a bank that wants one
  (round robin over the banks' want bits). A request needs a credit for its
  bank's input buffer. Without one the L0 lookup stage holds and
  ``req_ready`` falls.
- ``spine_station`` is a plain register stage of a given width, without
  ready. Every spine bus uses them.
- ``return_merge`` ORs the two pair return buses and the L0 hit delay line
  into the return merge register, selects the half, writes the reorder buffer
  and installs into L0. An assertion checks that at most one input is valid.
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
credit-controlled towards the spine, and the merge gave L1 returns priority over L0 hits, which waited in an
8-entry FIFO. Two faults follow from that.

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
rule 3 of the interface note). In every set at least one way is then locked
only by pending-queue entries, and these drain without new traffic:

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
from an entry whose request is still in flight. The protocol models listed
below check both rules.

Invalidate
----------

An invalidate stops acceptance and waits until the reorder buffer is empty
and the pipeline idle. No fill can then be in flight, because every miss has a request waiting for
it. L0 is cleared without sending releases, because the banks clear every
counter in the same operation and a late release would wrap one. Then
``inv_valid`` clears every line state, counter, locked flag and pseudo-LRU in
all banks in one cycle, and acceptance resumes.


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

Lock counter width
------------------

The count of one line is at most the sum of:

- the pending queue, up to ``PQ_DEPTH`` <= 24 entries,
- the L0 entries on the line, at most 8 because each holds another quad
  (allocation rule 1),
- releases still in flight on the release bus, at most one a cycle over its
  few stages, fewer than 12.

This stays below 44 for every allowed depth, so 6 bits (63) hold it. Five bits
(31) would not, because 24 queued requests and 8 L0 quads of one line already
reach 32.

Pending queue
-------------

``PQ_DEPTH`` is a sizing parameter with a range of 8 to 24, planned at 16. It
sets how many misses a bank hides, not the peak rate, and it moves the bank's
size more than anything else. It is set from the first synthesis (see Sizing
from the first synthesis).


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
MX. The spine is a channel of about 10 um of rows along the middle, inside the
banks' halos, holding the stations, repeaters and each pair's return merge.
Plain channels between partitions are at most 10 um wide. Starting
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

The SRAMs stand as columns against the outer edge, 42 um tall, in two pairs
whose pins (all on M4, on one side) face the logic between them. Nothing
crosses an SRAM below M5, so a band of standard cells along the spine edge
carries everything that crosses the bank. Each 64-bit slice of the fill and
return data stays next to its SRAM, and only the row and the enables cross.
All bank pins are on the spine edge, the slices' pins near their SRAMs.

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
The two reorder buffer SRAMs take 2 x 8.36 x 28 um = 468 um2. The floorplan
script reports the west block's own utilization. The east block holds only
the miss arbiter and the fill entry and is narrow. Partitions use M1 to M5,
the top routes up to M7, and M8 and M9 carry power.


Spine buses
===========

The spine buses run east and west on M6 over the partitions, with M7 for the
short runs down to stations and bank pins. Widths follow from the bank ports.

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 40 26

   * - Bus
     - Dir
     - Width
     - Contents
     - Stations
   * - request
     - W to E
     - 60
     - tag 34, set 4, sector 2, half 1, ROB index 6, installing 1, L0 entry
       4, and a valid and a grant for each bank
     - one between the dispatch register and every bank
   * - release
     - W to E
     - 9
     - bank 2, set 4, way 2, valid 1
     - a hop a cycle
   * - invalidate
     - W to E
     - 1
     -
     - a hop a cycle
   * - return, one per pair
     - E to W
     - 271
     - data 256, ROB index 6, half 1, installing 1, L0 entry 4, way 2,
       valid 1
     - the pair merge (A+7)
   * - fill
     - E to W
     - 268
     - data 256, set 4, way 2, sector 2, and a valid for each bank
     - a hop a cycle from the fill input register
   * - miss, one per bank
     - W to E
     - 41
     - valid 1, tag 34, set 4, way 2
     - a hop a cycle
   * - credits
     - both
     - 1 each
     - dispatch credit per bank (to the west), miss credit per bank (from
       the east)
     - a hop a cycle
   * - want and counts
     - E to W
     - 3 per bank
     - want bit, L1 hit pulse, L1 miss pulse
     - a hop a cycle

The east pair's return bus crosses the west pair, the west pair's miss buses
cross the east pair, and the fill bus crosses the east pair. About 695 wires
pass the middle of the strip: the request bus without the west pair's valids
and grants (56), release (9), invalidate (1), the east pair's return (271),
the fill bus without the east pair's valids (266), the west pair's misses
(82), and 10 single wires (west pair's miss credits, east pair's dispatch
credits, want bits and counts). At the M6 pitch of 64 nm they need 44.5 um
of the strip's height, so M6 stays under half used while the strip is taller
than 89 um.

The bus plan adds, for each bus, its repeaters and the worst slack from flat
timing with extracted parasitics across both levels. Those columns come from
the flat timing run.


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


Sizing from the first synthesis
===============================

The first synthesis of the bank runs at ``PQ_DEPTH`` = 16. We take the
pending queue's own cell count divided by 16 as the cost of one entry, and
set ``PQ_DEPTH`` to the value in 8 to 24 that brings the bank nearest 21,000
cells. The lock counters and the deadlock argument hold over that whole
range.

From the same run:

- the bank's core area follows from its cell area and the SRAM area at 52%,
  rounded up to the outline grid, keeping the strip near 4:1,
- the west block's width follows from its own units at the same
  utilization,
- the strip outline is the sum.

The chosen depth, the cell counts and the outline go into the run record of
that synthesis.


Protocol models
===============

The lock protocol, the fill matching and the ordering rules are the block's
main job, so they are model-checked in Murphi before the bank RTL. There are
two models, run by ``make model`` outside CI.

- ``lock_messages`` covers the messages between L0 and the banks (requests
  with their installing flag and entry, returns, releases, fill beats and
  invalidate). A message that a state does not expect is an error. It checks
  that every lock is given back exactly once, that a return is installed only
  into its own entry, that L0 never chooses a pending victim or holds four
  lines of one set, that every request returns with the right line's data in
  order, and that no state deadlocks.
- ``bank_pipeline`` follows one bank cycle by cycle with its tables (tags,
  line states, counters, pending queue, fill input register and slots) and
  only the stalls and bypasses stated here. It checks the fill bypass at the
  last beat, that no entry waits forever, that a fill write and a read never
  share the port, that a released way can be allocated at the next edge, and
  that a bank returns only in its own slots.

Their sizes, what they leave out, what they found and every counterexample
turned into a test are in *Protocol models*.
