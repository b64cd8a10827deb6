=======================================================
latency1: hit latency per bank, RTL and routed netlists
=======================================================

The ``latency`` run of the bench now prints the uncontended L1 hit latency of
each bank, names the farthest bank (``u_bank3``, lower row of the east pair,
farthest from the request and return pins) and keeps the two figures that the
top's goals read. The same run was made on the routed netlists of both levels
from the frozen layouts of ``route1``.

What was run
============

- The bench at commit ``f3e94f5`` in Verilator, as the sign-off command
  builds it (the ``bench`` check of ``make ci-sources-espoo_tex``), and in
  the simulator (``make bench-sim``).
- ``make bench-netlist-latency`` on the same commit, on
  ``snap_route1/espoo_tex/final/espoo_tex.v`` with its four ``l1_bank``
  instances from ``snap_route1/l1_bank/final/l1_bank.v``, the platform's cell
  models with renamed copies for the LVT and SLVT cells, the bench's SRAM
  models, ``-nospecify`` and every register starting unknown. ``scan_en`` is
  held at 0 by the bench. The netlists of ``route1`` list no fill, tap or
  decap cells, and the platform's empty models of them are passed for a
  netlist that does. A run without the bank's netlist stops at
  elaboration on the missing ``l1_bank``, so the run does use the netlists.

Figures
=======

::

    latency bank 0: L1 hit 10..10 cycles
    ...
    latency: L0 hit 3 cycles, L1 miss with a 4-cycle L2 32 cycles
    latency: farthest bank 3 (u_bank3), L1 hit 10 cycles
    FIGURE l1_hit_latency_cycles 10
    FIGURE l0_hit_latency_cycles 3
    BENCH PASS

=========================  ======  ============  ============  ================
figure                     limit   RTL,          RTL,          routed netlists,
                                   Verilator     simulator     simulator
=========================  ======  ============  ============  ================
L1 hit, ``u_bank0``        12      10            10            10
L1 hit, ``u_bank1``        12      10            10            10
L1 hit, ``u_bank2``        12      10            10            10
L1 hit, ``u_bank3``        12      10            10            10
L0 hit                     4       3             3             3
L1 miss, 4-cycle L2        none    32            32            32
=========================  ======  ============  ============  ================

The netlist run took under a second to build and run (857 cycles). The
target was seen to fail on a missing netlist and on a run given the top's
netlist in place of the bank's (no ``l1_bank``, no verdict).

What was not checked
====================

- The netlist run has no timing. It shows that the layouts keep the cycle
  counts of the RTL, not that the paths meet the clock, which the sign-off
  timing checks cover.
- Only the ``latency`` run was made on the netlists
  (``BENCH_NETLIST_TESTS`` can name others).
- The final layouts now being built were not run. The target reads
  ``build/*/final`` by default, so it can be repeated on them.
