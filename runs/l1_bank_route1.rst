===========================================
route1: l1_bank from placement to sign-off
===========================================

The bank was taken from its placed database (``place2``, +54.2 ps at SS with
ideal clocks) through the clock tree, global and detailed routing, fill and the
final database to a GDS and its views, and the whole sign-off run was made on
it. Every layout and timing check passes. The run fails only on mutants and on
the missing recorded figures, both listed in ``signoff/pending``.

What was run
============

- ``make cts-l1_bank route-l1_bank final-l1_bank views-l1_bank`` with 8
  threads, settings in ``flow/l1_bank/route.mk``.
- ``make signoff-l1_bank``: the whole sign-off run with 4 cores.
- ``make check-clocks-l1_bank-SS check-clocks-l1_bank-FF check-slvt
  check-shift-l1_bank`` on the final layout.

Each flow stage took under 5 s (tree 4.6 s, global route 4.8 s, detailed
route 3.0 s, fill 0.7 s, final report 1.9 s, GDS merge 3.3 s, views 5 s). The
sign-off run took 12 minutes.

Clock tree
==========

The tree starts at the clock pin in the middle of the south edge and is built
with LVT buffers (BUFx16f at the root, BUFx4 to BUFx12f below), 20 ps of skew
at most and a 50 ps slew aim. The four SRAM clock pins are taken off the clock
before the tree is built and hung on the register tree afterwards.

The first try put each SRAM pin straight onto the nearest leaf net. Its 25 fF
pin slowed that leaf to 139 ps of slew at the registers, and the leaf's
registers came 34 ps after the mean::

    slow       4860    202.8    209.5    243.8     40.9       1063     34.3
    clock slew at register pins, worst corner 139.1 ps

Each SRAM now gets a buffer of its own, fed from the net that feeds the nearest
leaf buffer. A BUFx4 like the leaf's clocked the SRAMs 23 to 31 ps late at SS;
a BUFx12f brings them within 7 ps of the mean. After the tree, the constraints
are sourced once more, so that the port delays count from the register
nearest the mean, and setup and hold are repaired at SS and FF together with a
10 ps hold margin kept in the bank.

Global route
============

The flow's incremental routes after repair left 30 gcell edges one track over
their derated capacity. All were in the strip of 0.288 um between SRAM 1's north
end and the die edge, which the router used as a shortcut across the SRAM. That
strip is now closed to M2 to M4 above every SRAM.

The overflow then moved to the corridor below the inner SRAMs, the bank's only
way across them, mostly at its mouth below SRAM 1. A complete new route after
repair ended 3 to 8 tracks over there in six draws, and 2 to 3 over after
annealing the placement first. Padding the corridor's cells moved none of them.
In the flow's own sequence (first route, repair, incremental updates) the
default draw ended one track over, draws 2, 3, 4 and 6 one to three over, and
draws 1 and 5 clean. Draw 5 gave the better setup (+26.9 ps against +23.5 ps),
so ``GRT_SEED`` is 5. The make rule stops before detailed routing on any
overflow, and the detailed route hook stops on setup worse than -10 ps at SS.

Results
=======

Flow figures come from the stage summaries (``build/l1_bank/*/l1_bank_*_summary.rpt``).
The final ones use the extracted parasitics, read once for each corner.

==============================  ========  ========  ========  ========  =========
figure                          place2    cts1      grt1      route1    sign-off
==============================  ========  ========  ========  ========  =========
setup WNS at SS (ps)            +54.2     +12.8     +26.9     +34.2     +38.0
setup TNS at SS (ps)            0         0         0         0         0
hold WNS at FF (ps)                       +10.0     +10.2     +9.8      +9.1
clock mean arrival SS / FF                209.6 /   212.4 /   201.4 /   200.8 /
(ps)                                      124.7     126.7     120.3     120.3
skew at SS / FF (ps)                      15.1 /    21.2 /    16.1 /    15.7
                                          14.3      19.3      13.1
port registers off the mean               8.3 /     14.2 /    6.2 /     8.2
at SS / FF (ps)                           8.5       13.4      7.7
clock slew at registers (ps)              47.8 SS   50.8 SS   45.7 SS   32.8 TT
global route overflow                                0
router markers / DRC                                          0         0
cell area (um2, taps incl.)     3287.7    3492.4    3553.1    3553.1    3512.6
utilization                     56.8%     58.7%     59.3%     59.3%     59.3%
SLVT share of cells             11.5%     3.3%      2.9%      2.9%
==============================  ========  ========  ========  ========  =========

The sign-off column is the command's figures: its port skew is the worst
corner's, its cell area leaves out the taps, and its clock slew is the
typical corner's, against a limit of 60 ps. It also gave static IR drop of
0.20% (limit 0.5%), 34.5 mW on the workload, 0 DRC violations beyond the
12,005 markers of rules that stock blocks break, and a typical-corner mean
arrival of 148.9 ps.

The project's checks on the final layout passed: port registers within 6.2 ps
of the mean at SS and 7.7 ps at FF, SLVT 2.9% of the bank's cells, and both
scan chains of 2,430 flops shifted without a wrong bit.

Sign-off
========

::

    FAIL  mutants      1 of 2 items passed, 719 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for l1_bank: run once with --record, and commit it
    SIGNOFF FAIL l1_bank (not signed off): 26 passed; failed: mutants, record

The mutant survivors sit in the lock counters, the line states' fill match, the
pending queue's install read, the pseudo-LRU write and the lookup's set select.
They need bench runs that reach them, not layout work. The recorded figures
need a whole run with ``--record`` on this layout. Both stand in
``signoff/pending``.

Open
====

- Hold at FF is 9.1 ps at sign-off, 0.9 ps under the 10 ps margin the flow aims
  for, so flat timing at the top keeps about 3 to 5 ps of it.
- SRAM 2 is clocked 12 ps after the mean at SS and 15 ps at FF, against 2 ps
  after the tree. The cause was not traced.
- The corridors below the inner SRAMs are the bank's tightest routing. A later
  floorplan should give them room rather than rely on the route draw.
- The figures of paths through the SRAMs rest on their typical-only timing view
  and are estimates.
