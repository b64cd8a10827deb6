===============
Protocol models
===============

The line locks, the fill matching and the ordering of reads against fills are
checked in two Murphi models before the bank RTL is written:
``model/lock_messages.m`` for the messages between L0 and a bank, and
``model/bank_pipeline.m`` for one bank cycle by cycle. ``make model`` builds
both with the model checker from the Debian package ``rumur`` (the target
installs it when it is missing), compiles the generated C with ``-O2 -mcx16``
and runs each checker on 4 threads with a limit of 300 s. It fails on a
failed invariant or assertion, a deadlock, a violated liveness property, an
unhit cover, or a checker that has not finished in time. Logs are written to
``build/model/``. The target is not part of CI.

Both models use scalarsets for lines, ways, L0 entries and request numbers,
so states that differ only by a renaming are stored once, and every field
that is idle (a free request, an invalid entry, an empty register) is
undefined. Lines all map to one set of one bank, since locks of different
sets never interact.


Message model
=============

The model holds an L0 with its entries, the request path into the bank as an
ordered queue, the bank's tags, line states, lock counters, pending queue and
SRAM contents (a line number, or nothing while a fill is partly written), the
L2's outstanding misses, and the releases and returns in flight. Releases and
returns are delivered in any order and after any delay.

The messages are:

- a request, plain or installing with its entry number, at the L0 lookup
- the bank lookup of the head request: a hit on a valid line (read at once
  or queued ready), a hit on a filling line (queued), or a miss that takes an
  unlocked way, writes the tag and sends a miss
- a read of any ready pending entry, which starts the return and gives back
  a plain request's lock
- a return, which installs an installing request into its own entry with the
  way
- a release of a replaced valid entry, which lowers the way's count
- a fill as two steps (beats 0 to 2, then the last beat, which makes the line
  valid and readies every entry on it), one line at a time
- invalidate, only with nothing outstanding, clearing L0 without releases and
  every line state and count

L0's victim is any invalid or valid entry that passes allocation rules 1 and
3, which covers every LRU order. A request may also go plain at any time,
which covers ``CTRL.l0_enable`` at 0 and an LRU victim that fails rule 3. The
bank's victim is any unlocked way, which covers invalid-first and every
pseudo-LRU state. A message that arrives in a state that does not expect it
(a fill beat for a way that is not filling, a return for an entry that is not
pending or holds another line, a release of a count of 0, a read of a line
that is not valid) fails an assertion.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - lines (one set)
     - 5
   * - ways
     - 4
   * - L0 entries
     - 4
   * - quads of a line
     - 1
   * - requests in flight
     - 3
   * - pending queue
     - 2
   * - releases in flight
     - 2 (an eviction that would send a third waits)

It checks these invariants in every state:

- the count of every way equals its pending entries, plus installing returns
  in flight on it, plus valid L0 entries on it, plus releases in flight to it
- no count underflows or exceeds its bound (assertions at every change)
- a filling line is locked, a locked way is allocated, and an unlocked way
  chosen as victim is neither filling nor waiting for a fill
- a line is in one way only, every pending entry is on its own line, and a
  ready entry is on a valid line
- every valid L0 entry is included in L1 (its way holds its line and is
  valid)
- every installing request in flight still owns a pending entry with its
  line and quad
- L0 holds (pending or valid) entries of at most three lines of the set
- every read returns its own line's data

Deadlock freedom is checked with a drain mode. The rule ``stop traffic`` can
fire in any state and blocks new requests until everything outstanding is
back, and only then can ``resume traffic`` fire. Every rule that remains
enabled in drain mode moves a request, fill or release forward, so no drain
path repeats a state. The deadlock check therefore shows that from every
reachable state, with no new traffic, every path returns every request and
delivers every release.

What the model leaves out:

- two quads of a line. With 2 quads the checker had seen 12.4 million states
  after 8 minutes and was still growing, so the two-entries-per-line case of
  rule 1 (design review R3) is left to the testbench.
- the L0 LRU order, L0 hits (they change no lock) and other sets and banks.
- timing, return slots and credits, which are in the pipeline model.
- the order of returns, which the reorder buffer restores and neither model
  checks.


Pipeline model
==============

One Murphi rule is one edge of the bank clock. It computes every register of
the bank from the registers before the edge and loads the input registers
from the environment, which chooses at each edge a dispatch (a request with
its line and installing flag, a grant while ``rsp_want`` is high, or
nothing), a release of a way that L0 holds, and the next fill beat (the L2
may start any outstanding miss, then sends beats 0 to 3 of that line in
order with idle cycles allowed). The model holds:

- tags, line states (invalid, filling, valid), lock counters and locked
  flags
- the input buffer (a request arriving at edge D makes the next cycle a slot
  cycle)
- the pending queue in age order with its ready bits
- the fill input register, and the SRAM as a line number for each beat of
  each way (unknown after the way is allocated)
- the release input register and ``rsp_want``
- an L0 reduced to the number of valid entries on each way, plus the
  installing requests in flight, with allocation rule 3

In a cycle the bank does what the design specification states: a fill beat
in the fill input register is written and takes the SRAM port; in a slot
cycle without a fill write, a head request that hits a valid line reads at
once (fast hit, no pending entry needed), otherwise the oldest ready entry
reads; a head request that needs a pending entry and finds the queue full,
or misses with all four ways locked, stays in the buffer. The lookup takes a
lock, a plain read gives one back, a release in the release input register
gives one back, and the locked flag is written from the next count at the
same edge. At the edge that writes beat 3, the line becomes valid and every
pending entry on its way becomes ready. A lookup on that line in that cycle
is written ready by the bypass from the fill input register. A miss takes an
unlocked invalid way first, and otherwise any unlocked valid way (a rule
``choose victim`` fixes the way just before the cycle).

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Size
   * - lines (one set)
     - 5
   * - ways
     - 4
   * - beats of a fill
     - 4
   * - input buffer
     - 2
   * - pending queue
     - 2
   * - requests in flight
     - 3
   * - L0 entries holding lines of the set
     - 4

It checks:

- no read before the last beat of its line is written, and every read
  (queued or fast) finds all four beats written by its own line
- the count of every way equals its pending entries, plus valid L0 entries
  on it, plus a release in the release input register, and the locked flag
  equals count != 0 after every edge
- no counter underflow or overflow, and no victim that is locked or filling
- a line in one way only, pending entries on their own lines, ready entries
  on valid lines, the fill input register on a filling way of its own line
- liveness: from every reachable state, once traffic stops (no new requests
  and no releases), some sequence of cycles returns every request, so every
  request that entered the pending queue is read. The deadlock check also
  runs.

Covers make the run fail if a case is never reached. All are reached: a
lookup in the cycle of the last beat (860 states), a miss on a fully locked
set (7,565), a miss waiting for a release in the release register (3,593), a
lookup stalled on a full queue, a slot lost to a fill beat, a fast hit, three
lines held by L0, and a valid victim.

What the model leaves out:

- the miss queue and miss credits. One set has at most four misses, and the
  queue holds four, so the stall on a full miss queue with no credit is not
  reached. The testbench covers it with misses to many sets.
- the spine and the dispatch credit loop: a request enters the input buffer
  only when an entry is free before the edge.
- the return path after the SRAM read (return register, merge, reorder
  buffer). A read completes at the edge that samples the SRAM.
- the pseudo-LRU bits (replaced by a free choice among unlocked valid ways)
  and the dispatcher's fairness counter. The liveness check asks that some
  schedule of grants and fill beats drains the bank, not every fair one.
- a read checks all four beats of its line instead of its own sector, which
  is stricter than needed.


Lock bound model
================

``model/lock_bound.m`` was written after the RTL to bound one line's lock
count. It follows the lock holders of one bank in message steps: L0 entries
with their line and quad, the requests between the L0 lookup and their
return in order, the pending queue, and the release that an installing
request sends when it replaces a valid entry. Both lines are valid in L1 and
never replaced, since a count is 0 whenever its way is reallocated. A release
travels with the request that caused it and may reach the counter at any
time before that request's lookup, which covers the RTL: the release
register is loaded at the L0 allocation edge, one stage ahead of the
dispatch register, and reaches the counter one edge before the earliest
lookup of that request or of any later one. An installing request to
another bank carries only its release through this bank's path. A looked-up
request reads at once or takes a pending entry, and stalls on a full queue,
and any pending entry may be read, which covers slots, grants and fills.

.. list-table:: Lock bound model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - lines
     - 2
     - 64 a bank
   * - quads of a line
     - 3
     - 8
   * - L0 entries
     - 4
     - 12
   * - pending queue
     - 3
     - 24
   * - requests in flight to the bank
     - 4
     - 64

It checks in every state:

- the count of every line equals its plain pending entries, plus its
  installing requests past their lookup, plus its valid L0 entries, plus the
  releases in flight to it
- each quad of a line holds at most one lock from L0 (a valid entry, an
  installing request past its lookup or a release in flight)
- no count exceeds the pending queue depth plus the quads of a line
- a count at that bound only comes with a full pending queue

Covers show that the bound is reached, also with a release in flight and
with an install returning. With the design's sizes the bound is 24 + 8 = 32,
reached only when all 24 pending entries of the bank are plain requests on
that line and L0 holds a lock for each of its eight quads.

What the model leaves out:

- allocation rule 3, the LRU order, l0_enable and L0 hits. A request may go
  plain at any time and any entry that is not pending may be the victim,
  which only adds behaviour.
- misses, fills and return slots. They decide when an entry is read, and
  the model lets any entry be read at any time.
- the lookup's use of the locked flags. In the RTL both the victim choice and
  the stall on a fully locked set act only in a lookup that has a free
  pending entry, so no lookup reads the flag of a count at the bound.


Results
=======

Rumur 2025.02.02 (Debian package 2025.02.02-1), 4 threads, from two runs of
``make model`` on a busy machine:

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
     - Result
   * - ``lock_messages``
     - 182 bits
     - 3,636,162
     - 23,962,947
     - 136 to 155 s
     - no error
   * - ``bank_pipeline``
     - 234 bits
     - 255,300
     - 2,298,121
     - 75 to 85 s
     - no error
   * - ``lock_bound``
     - 129 bits
     - 1,548,615
     - 7,366,500
     - 52 to 62 s
     - no error

The pipeline time includes the liveness pass, which takes about half of it.
A whole ``make model`` with generation and compilation took 3 min 40 s and
4 min 6 s.
The ``lock_bound`` figures come from a later ``make model`` with all five
models, which took 5 min 7 s, and from one run of its checker alone.
Larger message models did not finish within the limit: 5 L0 entries with 2
quads reached 15.6 million states in 10 minutes, and 4 entries with 2 quads
12.4 million in 8 minutes.


Seeded faults
=============

Each model was broken on purpose in a scratch copy to confirm that the
checker finds the fault. Where a structural invariant fired first, it was
removed in a second copy to reach the symptom that the RTL would show.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Fault
     - Model
     - Checker result
     - Rule it shows
   * - L0 may choose a pending victim
     - ``lock_messages``
     - invariant "installing request owns its pending entry" after 2
       requests; without it, assertion "install into another request's
       entry" (302 states)
     - allocation rule 2 (design review R4)
   * - allocation rule 3 dropped
     - ``lock_messages``
     - invariant "at most three lines"; without it, deadlock after 26 steps
       (289,978 states, 6 s)
     - rule 3 and the deadlock argument
   * - rule 3 counts valid entries only
     - ``lock_messages``
     - deadlock after 26 steps (406,371 states, 10 s)
     - rule 3 must count pending entries
   * - last-beat bypass removed
     - ``bank_pipeline``
     - deadlock (18,983 states, 2 s); with the deadlock check off, the
       liveness property fails
     - bypass at the last beat (design review R2)
   * - readiness at every beat instead of the last
     - ``bank_pipeline``
     - assertion "read before the last beat is written" (152 states)
     - readiness by line at the last beat (R2, second case)
   * - locked flag written from the count before the edge
     - ``bank_pipeline``
     - assertion "victim is locked" (200,557 states, 17 s)
     - flag written from the next count
   * - allocation rule 1 dropped (a second entry for a line and quad)
     - ``lock_bound``
     - invariant "at most one L0 lock a quad" (1,919 states); without it,
       "count at the bound only with a full queue" (191,696 states, 3 s)
     - rule 1 keeps the count within 32
   * - a release may reach the counter after its request's lookup
     - ``lock_bound``
     - invariant "count at the bound only with a full queue" (169,214
       states, 5 s)
     - the release runs ahead of its request


Decisions the models forced
===========================

These are fixed by the models and belong in the design specification:

- The match at the edge that writes beat 3 readies only entries that were in
  the pending queue before that edge. The entry written at that edge takes
  its ready bit from the lookup: ready for a valid line, or for a filling
  line whose (set, way) is in the fill input register with sector 3 in that
  cycle, else not ready.
- A hit on a valid line in a slot cycle whose SRAM port is taken by a fill
  write is not a fast hit. It needs a pending entry (written ready) and
  stalls if the queue is full, and the slot is lost.
- A fast hit needs no pending entry, so a full pending queue never stalls it.
- The full-queue stall uses the occupancy before the edge. An entry freed by
  a read at that edge is not offered to the lookup of the same cycle.
- A slot read uses the ready bits before the edge, so an entry readied at
  edge n is read at the earliest in a slot cycle after edge n.
- The victim is chosen from the locked flags. A way allocated at edge n reads
  as locked from that edge, so a second miss in the next cycle cannot take
  it, and a way whose last lock is released at edge n is free for a lookup
  sampled at edge n+1.
- An unlocked way is never filling and never has a fill outstanding, because
  every request on a filling line, the allocating one included, keeps its
  lock until it reads after the last beat. The RTL can assert this at
  allocation.
- A fill beat for a way may arrive at the edge after its allocation. The bank
  accepts it.
- ``rsp_want`` is computed from the queue after the edge. A grant that finds
  no ready entry left is simply unused.
- Releases need no ordering against requests or returns. A release holds its
  count above zero until it arrives, so a late release can only delay a miss
  on that set. Returns need no ordering for the locks either, since an
  installing return names its entry and L0 records the way at install.
- Allocation rule 3 counts pending entries as well as valid ones. A pending
  entry becomes a lock holder at its return without any further allocation.
- A request may go plain at any time (``CTRL.l0_enable`` at 0, or an LRU
  victim that fails rule 3) without risk, and valid entries keep their locks
  while ``l0_enable`` is 0.
- Invalidate needs the release path empty as well as the reorder buffer,
  because a release that arrives after the counters are cleared underflows.
  Every release leaves L0 at the allocation of a request that is still
  outstanding, so an empty reorder buffer implies an empty release path as
  long as a release reaches its bank in fewer edges than the shortest L1
  return (10).
- A lock count is at most the pending queue depth plus the 12 L0 entries
  plus the releases in flight to its way, since an L0 entry holds one lock,
  either as its request's pending entry, as its return in flight, or as a
  valid entry.
- The lock bound model tightens this: a count is at most the pending queue
  depth plus the quads of a line, 32 in the design, because rule 1 gives L0
  one lock a quad and a release reaches the counter before the lookup of any
  request allocated after it. A count of 32 comes only with a full pending
  queue, in which no lookup allocates, so the zero test of the locked flag
  never decides anything at 32. Six bits remain needed for the count itself
  and its assertions.


Tests from the counterexamples
==============================

- Last beat (R2): a request misses on line L. While the fill of L is coming
  in, a second request to L is timed so that its bank lookup falls in the
  cycle in which beat 3 of L is in the bank's fill input register. Both must
  return L's data and returns must continue. Sweep the second request over
  every cycle offset of the fill, from before beat 0 to after beat 3.
- Read before the last beat (R2): requests to L queued during the fill must
  not return before beat 3 is written, even for sector 0.
- Pending victim (R4): 12 L0 misses to distinct lines held back at the L2,
  then a 13th L0 miss. The 13th goes plain and sends no release. After the
  fills, every request returns its own data, L0 hits on the 12 lines return
  the right quads, and no lock counter assertion fires.
- Four lines of a set: lines A to E share a bank and set. A, B and C miss L0
  and are installed, then D misses L0 and must go plain (an L1 miss, not
  installed, so a later request to D is not an L0 hit). Then E must allocate
  D's way and return. A variant issues A, B and C back to back and D after
  A's return but before B's and C's, so that B and C are still pending in L0
  when D is allocated.
- Locked flag: a full set with its four ways filled, then two misses to new
  lines of that set in consecutive cycles, and a release of a way's last lock
  with a miss looked up at each offset around it. The second miss must not
  take the way the first one allocated, and the released way must be taken
  at the edge after the release and not before.
- Count at the bound: plain requests on a line whose fill is held take all
  24 pending entries of the bank, and eight installing requests on the
  line's eight quads wait behind them. After the last beat each installing
  request reads in a granted slot and keeps its lock, and plain requests on
  the pending quads read in their own slots and hold the count at 32. Every
  request must return its own data, the eight quads must then be L0 hits,
  and after L0 is flushed all four ways of the set must take a miss.
