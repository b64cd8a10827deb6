======================
ESPOO-TEX verification
======================

ESPOO-TEX is checked at the top level by one self-checking testbench,
``espoo_tex_tb``, which drives all four ports of ``espoo_tex``: the texture
address unit on the request port, the filter unit on the return port, an L2
model on the miss and fill ports and an AHB-Lite master on the register port.
The same bench serves both levels. The bank's sign-off configuration runs it
with ``dut.u_bank0`` as the bank under test, and the top's with the whole
design.

The bench keeps a scoreboard of every accepted request and checks each
returned quad against a hash of its line and quad position, which is also what
the L2 model fills. A quad from the wrong line, sector, half or refill
therefore shows at once. On top of the data check the bench watches the
handshake rules of every port, the miss IDs, the hit counters against its
own count, and the design's own assertions, which stop the run when they
fire. The reference model (``model/espoo_tex_model.py``) and the case
generator (``model/make_cases.py``) write the directed cases in
``tests/cases/*.hex``, which give the expected data, miss and L0 hit of each
request.


Bench runs
==========

The sign-off command allows twelve runs of a bench, and the bench has
twelve. New cases are therefore added to the run whose subject they share,
and the lists of runs (the ``bench`` sections of ``design.json`` and
``designs/l1_bank.json``, and ``BENCH_TESTS`` in the simulator's make file)
are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``workload``
     - a texture-like stream with random back-pressure, then a resident hit
       stream that must keep one accept and one return a cycle
   * - ``latency``
     - uncontended L1 hits in each bank, L0 hits and the latency figures
   * - ``locks``
     - line locks: L0 holders, held fills, victim order, the lock ladder up to
       16 locks on a way, release timing at each offset, a line's count at
       its bound of 32
   * - ``hitmix``
     - mixes of L0 and L1 hits at full rate, fairness of woken entries
   * - ``limits``
     - full reorder buffer, full pending queue, full miss queues, round
       robin, twelve L0 misses, installing reads from every pending entry,
       pending entry ages, enables
   * - ``fills``
     - a lookup at every cycle offset of a fill, late last beats, fill
       isolation by way, out-of-order fills with gaps
   * - ``invalidate``
     - invalidate while the reorder buffer drains, with L0 full and in
       mid-traffic
   * - ``ahb``
     - register map, refused accesses, pipelined transfers, counters
   * - ``reset_core``, ``reset_fabric``, ``reset_both``
     - each reset alone and together, at every cycle offset of a miss, a
       counter read and a command, and in mid-traffic
   * - ``cases``
     - the three directed case files

The sign-off command builds the bench in Verilator and runs it from the
project's root. ``make bench-sim`` runs the same twelve runs in the
simulator in four states, and ``make bench-random`` repeats the reset runs
from random starting values.

On commit ``f3e94f5`` every run passed in all three ways. The sign-off
command (``signoff run --only lock,design,bench,mutants,coverage``, as CI
calls it) passed ``bench`` at both levels, 15 items for the bank and 16 for
the top. Coverage was 240 of 240 lines and 93 of 93 branches in the bank, and
754 of 756 lines and 258 of 261 branches at the top. The simulator passed 12
of 12 runs and the random-start reset runs 9 of 9.

The twelve runs took 55 s together in the bank's sign-off run and 43 s in the
top's, above the 40 s that the sign-off command advises for mutants and
gate-level runs. Most of the growth is the pending age case, which took the
``limits`` run from about 8,800 to 28,258 cycles. ``locks`` (28,021 cycles)
is the other long run.

The case that drives a line's count to 32 adds 1,095 cycles to ``locks``
(29,116 cycles). On a loaded machine the sign-off command's twelve runs took
71 s without it and 72 s with it, so the runs are still above 40 s.


Latency measurements
====================

Latency is counted from the edge that samples ``req_valid && req_ready`` to
the edge that samples ``ret_valid && ret_ready``, with the return port always
ready and one request in flight at a time. The ``latency`` run misses a fresh
line in each bank, then requests quads 1 to 7 of it once each, which are L1
hits, and then quads 4 to 7 again, which are L0 hits. Every L1 hit of a bank
must take the same number of cycles, and every bank the same as bank 0. The
run then repeats four requests with ``CTRL.l0_enable`` at 0 and checks that
they take the L1 path.

The run prints one figure per bank (``l1_hit_latency_cycles_bank0`` to
``_bank3``), the farthest bank with its latency
(``l1_farthest_bank``, ``l1_hit_latency_cycles_farthest``), the worst bank
(``l1_hit_latency_cycles``) and the L0 hit (``l0_hit_latency_cycles``). The
last two are the figures that the top's goals read as
``bench_max_l1_hit_latency_cycles`` (limit 12) and
``bench_max_l0_hit_latency_cycles`` (limit 4). The farthest bank is
``u_bank3``, in the lower row of the east pair. Its centre is farthest from
the request pins on the west edge (at y = 86.8 um in the layout of
``route1``), and also farthest when the distances to the request and return
pins are added. The stations give every bank
the same latency in cycles, so the farthest bank is named for the record and
checked like the others.

The same run was made on the routed netlists of both levels together: the
top's netlist with its four instances of the bank's netlist, the platform's
cell models, the bench's SRAM models and no timing, in the simulator. The
target is ``make bench-netlist-latency``. Its netlists default to the
``final`` folders of both levels (``BENCH_NETLIST_TOP``,
``BENCH_NETLIST_BANK``), so it can be repeated on later layouts. It was run on
the frozen layouts of ``route1`` (``latency1``) and again with
``make bench-netlist-latency`` on the layouts of ``route2`` (``latency2``)
and of ``route7`` (``latency3``), with the same figures.

.. list-table:: L1 hit latency in cycles (limit 12)
   :header-rows: 1

   * - Bank
     - Place
     - RTL, Verilator
     - RTL, simulator
     - Routed netlists, simulator
   * - ``u_bank0``
     - west pair, upper row
     - 10
     - 10
     - 10
   * - ``u_bank1``
     - west pair, lower row
     - 10
     - 10
     - 10
   * - ``u_bank2``
     - east pair, upper row
     - 10
     - 10
     - 10
   * - ``u_bank3`` (farthest)
     - east pair, lower row
     - 10
     - 10
     - 10

.. list-table:: Other latencies in cycles
   :header-rows: 1

   * - Case
     - Limit
     - RTL
     - Routed netlists
   * - L0 hit
     - 4
     - 3
     - 3
   * - L1 miss with an L2 answering in 4 cycles
     - none
     - 32
     - 32

Every L1 hit of a bank took the same number of cycles in all three runs. All
figures come from the bench of commit ``f3e94f5``, the netlist figures on the
layouts of ``route1`` (``runs/latency1.rst``), ``route2`` and ``route7``
(runs ``latency2`` and ``latency3`` in ``runs/runs.csv``).


Mutants
=======

The sign-off ``mutants`` check draws 30 mutants over all modules and 20 more
in control logic at each level and counts a mutant as caught when some bench
run fails or hangs. A mutant that a proof shows to change no output is
replaced by another draw. The bars are 26 of 30 and 14 of 20. The figures
below come from the sign-off command's ``mutants`` check on each level with
the default draw (``runs/mutants2.rst``). Each control set is counted after
the one mutant that the command proved equivalent was replaced.

.. list-table::
   :header-rows: 1

   * - Level
     - Set
     - Bench of ``02d3618``
     - Bench of ``f3e94f5``
   * - ``l1_bank``
     - all modules
     - 29 of 30
     - 29 of 30
   * - ``l1_bank``
     - control logic
     - 19 of 20
     - 20 of 20
   * - ``espoo_tex``
     - all modules
     - 29 of 30
     - 29 of 30
   * - ``espoo_tex``
     - control logic
     - 18 of 20
     - 18 of 20

Survivors and their answers
---------------------------

Pending queue age select (``l1_bank``, control mutant 103). The term that
lets a higher entry that is older block entry 9 was stuck at 0 for the pair
(9, 17). Entry 9 is then read together with entry 17 whenever these two are
the oldest ready entries and 17 is the older one. The earlier case in
``limits`` orders only the 23 neighbouring pairs. The new case
``pending_age_pairs`` fills all 24 entries of a bank with misses on held
lines, frees and refills them one at a time in the order of a path through
all 24 entries, so that this order becomes the age order, and then lets all 24
fills go back to back. The fill beats hold the SRAM port until every entry is
ready, so the reads follow the path and each neighbour pair of the path meets
as the two oldest ready entries. The 24 paths are the 12 zigzag Hamiltonian
paths of 24 vertices, each walked both ways, which together make every ordered
pair of entries neighbours once. All 24 paths run in bank 0, about 18,000
cycles, and banks 1 to 3 take one path each, walked both ways (46 ordered
pairs each), to keep the run short. The case is part of the ``limits`` run,
which now catches the mutant.

Lock flag at a clear with a plain read (``l1_bank``, mutant 25). The locked
flag of a count that a plain read lowers ignores the clear. The flag then
differs only after an edge at which the clear (invalidate or bank reset) and
a plain read of a pending entry meet. The model ``reset_and_invalidate``
proves that this never happens with the invalidate, and that at a bank reset
it happens only at the first reset edge, which is always followed by a second
one. After the first edge the count is 0 and the input buffer and pending
queue are empty, so no lookup reads the flag, and the second edge, still in
reset, writes it to 0. The mutant cannot be
reached through the ports and stays a survivor.

Input buffer entry written while full (``espoo_tex``, control mutant 97).
The tag field of the bank's input buffer is written at every edge, full or
not. The model ``input_buffer`` shows that with the dispatcher's credits the
write slot of a full buffer is always the head's own entry, whose copy is
already in the head register and which is never read again: a pop loads the
head from the entry after it. A copy of the model with the write made at
full passes every check too. The mutant is therefore equivalent under the
credit loop and stays a survivor.

Dispatcher wait counter without reset (``espoo_tex``, control mutant 91). The
counter is also cleared by a low ``rsp_want`` from the bank's station, and
the stations are cleared by the first edge of a core reset. The model
``reset_and_invalidate`` proves that a core reset always spans two edges, so
the counter is 0 after the second one as in the design. In the cycle between
them the dispatcher's lookup input is already cleared and its grant registers
and pointer are reset at the second edge, so nothing outside sees the
difference. The mutant stays a survivor.

Lock count at 32 (``espoo_tex``, mutant 26). Bit 5 of the count of line 21 in
``u_bank1`` is ignored when the flag of an unchanged count is written, so a
count of exactly 32 reads as unlocked. The count of a way is the number of
its holders: plain pending entries on it, installing requests past their
lookup, valid L0 entries and releases in flight. L0 holds at most one of
these for each quad of the line. Allocation rule 1 allows one entry a quad,
and the release of a replaced entry leaves L0 one stage ahead of the request
that replaced it, so it reaches the counter before any later request on that
quad is looked up. A way therefore holds at most 24 + 8 = 32 locks, and 32
only when all 24 pending entries of the bank are plain requests on its line.
The locked flags are read by the victim choice and by the stall on a fully
locked set, and both act only in a lookup that has a free pending entry, so
no lookup ever reads the flag of a count of 32. The mutant is equivalent.
The model ``lock_bound`` proves both steps at reduced sizes, and its
invariants fail when rule 1 is dropped or when a release may arrive after its
request's lookup (see *Protocol models*, section Lock bound model).

The bound is reached. The case ``count_at_the_bound`` in ``locks`` fills the
pending queue of bank 2 with 24 plain requests on a line whose fill is held,
and eight installing requests on its eight quads wait behind them. After the
last beat each of them reads in a granted slot and keeps its lock, and plain
requests behind them read in their own slots and hold the count at 32 for 24
edges. With the mutant applied to every line in a scratch copy of the RTL, the
flag of that line reads 0 in those 24 cycles and all twelve runs still pass in
the simulator. With the count held to five bits in a scratch copy, the counter
underflow assertion fails in ``locks``, while all twelve runs of the bench
without the case pass on that copy. A five-bit count would wrap to 0 only in
cycles in which no lookup reads the flag, so it would not show at the ports
either. The six bits keep the count exact and its assertions true. The command
cannot prove the mutant equivalent within its time, so it stays a survivor.
Two steps of this argument are not model-checked: the step from the model's
reduced sizes to 24 entries and 8 quads rests on the written argument, and
that the flags are read only with a free pending entry is read from the
lookup RTL, which the model does not contain.

Protocol models
---------------

Three models were added to ``make model``. All pass, and each was seen to
fail on a seeded fault.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Model
     - Checks
     - States
     - Seeded fault
   * - ``input_buffer``
     - the bank's input buffer of 8 entries with the credit loop: no request
       into a full buffer, the head and the entries behind it hold the
       requests in order, the write slot of a full buffer is the head's
       entry
     - 1,480
     - write pointer stepping by two: "entries behind the head" fails
   * - ``reset_and_invalidate``
     - the reset synchronizer, the bank's two reset registers, the invalidate
       handshake and a request's path from acceptance to the return port:
       the bank's invalidate never meets a pending entry, a bank reset cycle
       with a pending entry is followed by another, every core and bank
       reset spans at least two edges
     - 549
     - invalidate without the drain: first invariant fails; a one-stage
       synchronizer: "a core reset of one edge" fails
   * - ``lock_bound``
     - the lock holders of one bank with L0 entries by line and quad and the
       release ahead of its request: at most one L0 lock a quad, no count
       above the queue depth plus the quads of a line, a count at that bound
       only with a full queue
     - 1,548,615
     - rule 1 dropped: "at most one L0 lock a quad" fails; a release after
       its request's lookup: "count at the bound only with a full queue"
       fails

The request path in ``reset_and_invalidate`` may stall at every stage but
never move faster than the design's pipeline, since a later request only
widens the margin. The fabric may move ``inv_request`` at any time.


Saturating counters
===================

Release 1.1 changed the bench for the saturating counters, as a patch at
commit ``50a2436``; release 1.2 carries that change in ``tb/`` itself.
Every case of release 1.0 stays except the three wrap cases of the ``ahb``
run, which become saturation cases:

- L0_HITS and REQUESTS from 0xFFFF_FFFD, one event at a time with a read
  after each, then six L0 hits in consecutive cycles from 0xFFFF_FFFE.
- Bursts of one, two, three and four L1 events in one cycle, each twice,
  with L1_MISSES from 0xFFFF_FFFE and L1_HITS from 0xFFFF_FFFD and then the
  other way round. Each counter is loaded while still saturated from the
  burst before, which covers a load while saturated.
- Four events at one edge from 0xFFFF_FFFB, for misses and for hits, which
  must read 0xFFFF_FFFF on the next edge.
- More events after saturation, the four counters loaded with 0xFFFF_FFFF
  (saturated at once) and then given a miss, an L1 hit and an L0 hit, a
  load and a clear while saturated, and a core reset of saturated counters
  at the end of ``reset_core``.
- Reads timed onto the edge that saturates REQUESTS and the edges on
  either side. The slave raises its counter request two ``hclk`` edges
  after the address phase and the core takes the snapshot at its third
  edge after that, so the bench starts such a read only where the request
  edge lies at least 0.1 ns from a core edge, and knows the snapshot's cycle.

Dispatch sends one request a cycle, so four lookups complete in one cycle
only where held lookups are let go together. Banks 1 and 2 each hold a miss
behind a full miss queue with ``miss_ready`` low, bank 0 holds a miss to a
set whose four ways are locked (one by the oldest L0 entry), and bank 3
gets a fresh miss whose L0 allocation releases that lock. When the miss
port opens, banks 1 and 2 get their credits in the same cycle as bank 0's
release and bank 3's lookup. A probe in a scratch copy of the bench saw
bursts of 2, 2, 3, 3, 4, 4, 4 and 4 misses in one cycle with as many hits in
the next, for bench seeds 1, 2, 3 and 7, and every timed read on its
predicted edge. Release 1.0's bench never had more than two events in a
cycle. ``counters_against_scoreboard`` checks REQUESTS = L0_HITS + L1_HITS
+ L1_MISSES only while no counter reads 0xFFFF_FFFF. The model saturates
too, and the case generator still writes the committed case files byte for
byte.

On the saturating RTL the sign-off bench passes 16 of 16 items (release 1.2's
run ``release1.2`` too). On release
1.0's RTL the ``ahb`` run fails at its first saturation case (an L0 hit
from 0xFFFF_FFFD reads 0). A scratch run that goes on after failures showed
every check that depends on the wrap failing there. The mutant bars hold
on the patched RTL and on release 1.2's RTL (29 of 30, 19 of 20 in control,
run ``release1.2``); the survivors are top mutants 26 and 97, none of the
drawn mutants falls in the new logic, and eleven mutants of it made by hand (a
wrap, a stuck saturation, a wrong top value, the carry taken from bit 31,
lost increment bits and others) are all caught by ``ahb``. Release 1.0's
bench passed with bit 2 of both L1 event registers stuck at 0, which the
new bench catches. Coverage is 753 of 755 lines and 260 of 263 branches.

Release 1.3 keeps the RTL and the bench of release 1.2, whose ``tb/`` is now
compared with its locked copy. Its run ``release1.3`` gives the same results:
the bench passes 16 of 16 items at the top and 15 of 15 in the bank, the
mutant bars hold at 29 of 30 and 19 of 20 in control at the top, 29 of 30 and
20 of 20 in the bank, and the gate-level runs pass on the new top netlist.

The bursts and timed reads depend on the RTL's timing: the west station,
the shared request station, the arbiter's turn order and the crossing.
Where these change, ``ahb`` fails with its message, and the schedule has to
be worked out again. The ``ahb`` run grows from 2,898 to 8,140 cycles.


Release 1.5 bench
=================

Release 1.5's bench is release 1.4's, folded into ``tb/`` unchanged and
locked before the power work, so the workload that the power is measured
on does not move (*ESPOO-TEX design specification*, Release 1.5). The
clock gates change no cycle of any output, and every run passes as it
did.

The gates add checks of their own:

- An assertion in ``l1_bank`` fails when the SRAM slices' enable is high
  without their gate's enable (``access_covers_enable``), and one in
  ``reorder_buffer`` when a read issues without the read gate's enable.
  Both are checked on every cycle of every run.
- Four planted faults in ``tests/faults`` narrow or widen a gate's enable
  and are ``[[fault]]`` entries of the top's sign-off configuration. The
  sign-off's ``faults`` check caught all four (run below).
- ``make check-sram-clocks-l1_bank`` and ``-espoo_tex`` check on the routed
  layouts that every SRAM clock pin hangs behind its gate through buffers
  only and that no gate is unloaded, and the self-test shows the check
  failing on an ungated pin and on an unloaded gate.
- The scan shift check flushes every chain through the gated registers, and
  the gates' test enable is ``scan_en``, so in shift mode the SRAMs are
  clocked at every edge.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Fault
     - Change
     - Caught by
   * - ``gate_bank_access_narrow``
     - the bank's SRAM gate enable leaves out a valid head's fast hit
     - ``workload``: the assertion in ``l1_bank`` and a wrong quad
   * - ``gate_rob_read_narrow``
     - the ROB read gate enable leaves out the read of the entry after the
       head
     - ``workload``: the assertion in ``reorder_buffer``
   * - ``gate_miss_entry_any``
     - every miss queue entry's gate opens at the tail's load
     - ``locks``: a miss sent again for a line still unfilled
   * - ``gate_snapshot_first_only``
     - the snapshot gate opens only for a read of the first counter
     - ``workload``: a read of L1_MISSES returns a stale value

The faults ran on commit ``4d460b2`` (``signoff run signoff/espoo_tex.toml
--only faults``). The mutant figures of release 1.5 are in the release
record ``release1.5``. A mutant in the new gating logic that changes no
output is listed there with that reason.


Release 1.4 bench
=================

Release 1.4 adds STATUS.saturated (*ESPOO-TEX ports and registers*, Saturated
flag). As with the RTL, ``tb/`` stayed as it was in release 1.4. The bench
change was ``eco/eco2_bench.patch``, which ``make eco2-src`` applied to the
copy of ``tb/`` beside the patched RTL. Release 1.5 folds the patch into
``tb/`` unchanged (commit ``beda59d``); the patch, the ECO's configuration
and its planted faults stay at release 1.4's commit ``da2b62d``. It only adds. Release 1.3's cases run first
and unchanged, and the new cases follow them in three of the twelve runs, so
the list of runs is the same. The model needs no patch, because it has no
STATUS and no counter write, and the case files hold no STATUS record.

Release 1.3's exact STATUS compares all still hold on the patched RTL. In
``ahb`` they come before the run's first clamp, and in ``reset_core`` they come
in or after a core reset, which clears the flag. The other runs test only
STATUS.busy.

New cases
---------

Each check of the flag waits three ``hclk`` cycles and then compares the whole
STATUS word, with unknown bits failing. After each clear the bench reads
STATUS eight times back to back, with no counter access in between. Busy
must be high at the first read, and the first read with busy at 0 must
return 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Case
   * - ``ahb``
     - REQUESTS from 0xFFFF_FFFE to 0xFFFF_FFFF leaves the flag at 0, and the
       next request sets it.
   * - ``ahb``
     - The flag holds over loads of REQUESTS and L0_HITS, over events that
       add and over an invalidate, and a clear clears it.
   * - ``ahb``
     - Each of L0_HITS, L1_MISSES and L1_HITS is loaded with 0xFFFF_FFFF,
       which leaves the flag at 0, and one event sets it.
   * - ``ahb``
     - Bursts of two, three and four L1 events in one cycle, once onto
       L1_MISSES and once onto L1_HITS, from the held lookups of release
       1.1's burst cases. The clamping counter starts where the burst's last
       event is the one dropped, the other where the burst ends at
       0xFFFF_FFFF exactly. The flag is 0 after the loads and 1 after the
       burst.
   * - ``ahb``
     - With count_enable at 0, all four counters at 0xFFFF_FFFF take an L0
       hit, a miss and an L1 hit, and the flag stays 0.
   * - ``ahb``
     - count_enable falls at the edge at which REQUESTS would clamp, from
       0xFFFF_FFFE with a request counted at the edge before. REQUESTS reads
       0xFFFF_FFFF and the flag stays 0.
   * - ``ahb``
     - count_enable rises one edge after a request onto REQUESTS at
       0xFFFF_FFFF, and the flag stays 0. It rises at the request's edge, and
       the flag is set.
   * - ``ahb``
     - A load of REQUESTS at its clamping edge. REQUESTS reads the loaded
       value and the flag stays 0.
   * - ``ahb``
     - A load of L1_MISSES at the clamping edge of REQUESTS sets the flag.
   * - ``ahb``
     - A clear at the clamping edge of REQUESTS, with the flag set before.
       REQUESTS reads 0 and the flag is cleared.
   * - ``reset_core``
     - A core reset after a clamp. STATUS reads 0x2 in the reset and 0 after
       it.
   * - ``reset_core``
     - A core reset that falls anywhere in a cycle while REQUESTS clamps at
       every edge. STATUS reads 0 and the counters 0 after it.
   * - ``reset_fabric``
     - ``hresetn`` with the flag set, then with it clear. STATUS keeps the
       flag, also in a read in the first cycle after ``hresetn``.

The edge cases write CTRL, CMD or a counter with the start rule of the timed
counter reads. A CTRL or CMD write moves its register at the ``hclk`` edge at
which a counter access raises its request, and both cross into the core
through two flops, so the bench knows the edge at which a new count_enable
counts, a clear clears or a load loads. A request pushed ``REQUEST_COUNT_DELAY``
cycles before that edge counts in REQUESTS at it. Where the counter's value
cannot tell the edges apart, two cases pin the edge between them, as the two
count_enable rises do. A probe in a scratch copy of the bench showed each
timed event on its edge, and every burst as one edge that adds 2, 3 or 4, for
bench seeds 1, 2, 3 and 7.

Results
-------

All runs below are of commit ``40b4ef5`` unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Check
     - Result
   * - ``signoff run signoff/espoo_tex_eco2.toml --only design,bench``
     - design 14 of 14 items, bench 16 of 16
   * - the twelve runs in the simulator, four states
     - 12 of 12
   * - the three reset runs from random starts 1, 2 and 3
     - 9 of 9
   * - ``ahb``, ``reset_core`` and ``reset_fabric`` on the ECO's routed
       netlist in the build folder (sha256 ``53aa9668...``) with the bank's
       final netlist, in the simulator with no timing, by
       ``make bench-netlist-latency`` with the patched bench
     - 3 of 3
   * - the sign-off bench on release 1.3's RTL with the bench patch, in a
       scratch copy
     - 13 of 16. ``ahb``, ``reset_core`` and ``reset_fabric`` fail at their
       first check that expects the flag set.
   * - the same with a bench that goes on after a failure
     - 19 checks fail, every one that expects the flag set

After the clears busy fell at the third to fifth of the eight reads, and each
first read with busy at 0 returned 0. The new cases take ``ahb`` from 8,140 to
13,012 cycles, ``reset_core`` from 13,632 to 13,995 and ``reset_fabric`` from
7,755 to 7,977, which makes the twelve runs 4.0% longer (142,781 cycles
against 137,324).

Planted faults
--------------

Each planted fault adds ``eco/eco2_rtl_mutant.patch``, a mutant of the patched
``hit_counters.sv`` that ``make eco2-src`` applies after the RTL patch. They
stand as ``[[fault]]`` entries in the ECO's sign-off configuration, and
``signoff run signoff/espoo_tex_eco2.toml --only faults`` needs no layout for
them. It caught all eight.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Mutant
     - Caught by
   * - ``eco2_never_set``
     - the set writes 0
     - ``ahb``, REQUESTS clamps
   * - ``eco2_never_cleared``
     - neither a clear nor a core reset clears the flag
     - ``ahb``, the first clear, after release 1.3's saturation cases had
       set the flag
   * - ``eco2_misses_left_out``
     - a clamp of L1_MISSES is ignored
     - ``ahb``, one L1 miss onto 0xFFFF_FFFF
   * - ``eco2_count_enable_ignored``
     - a clamp does not need count_enable
     - ``ahb``, events with count_enable at 0
   * - ``eco2_load_ignored``
     - a clamp does not look at the load of its counter
     - ``ahb``, the load of REQUESTS at its clamping edge
   * - ``eco2_any_load_blocks``
     - a write to any counter masks every clamp of its cycle
     - ``ahb``, the load of L1_MISSES at the clamping edge of REQUESTS
   * - ``eco2_clear_cycle``
     - a clamp wins over a clear at its edge
     - ``ahb``, the clear at the clamping edge
   * - ``eco2_reset_ignored``
     - a core reset does not clear the flag
     - ``reset_core``, STATUS in a core reset after a clamp

Scan after the release 1.4 ECO
------------------------------

This section holds for release 1.4's ECO alone. From release 1.5 the flag
and its synchronizer are synthesized flops of ``hit_counters`` and
``control_sync``, stitched into the chains like every other flop.

The ECO's three flops are spares: ``spare_c07_a_flop`` (the flag, on
``clk``) and ``spare_c17_a_flop`` and ``spare_c15_a_flop`` (the two
synchronizer stages, on ``hclk``). Their SE and SI inputs stay on the tie
cells of their clusters, so they are on no scan chain and take their D input
in every mode, shift included.

What scan cannot reach in the patch:

- The flag and both stages can be neither loaded nor read by scan.
- The eleven gates of the flag's next state (the count_enable copy, the four
  per-counter ORs, the two AND3s, the clear inverter and the NOR3, with the
  flag's own QN) feed only the flag, so no stuck-at fault on them is seen at
  a scan flop or an output.
- The synchronizer's two inverters feed only the stages.
- Of the read side, the NOR3's input from the second stage is set by no
  scan flop. The NOR3's read-source inputs and both inputs of the OR2 are
  seen at the output ``ahb_hrdata[2]``, with the read source registers on
  their chain.

These faults are left to the functional bench, which runs on the ECO's
netlist in the sign-off's gate-level check. The shift check passes on the
ECO's netlist with the bank's (12 chains, ``make checks-eco2``).
