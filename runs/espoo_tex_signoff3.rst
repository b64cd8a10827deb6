==========================================
espoo_tex sign-off run 3: SIGNOFF PASS
==========================================

The whole sign-off command ran on the routed top of ``route1``, built on the
routed bank, after two fixes that the first whole run asked for. The layout
was not changed by either.

- Gate-level runs from random and all-ones starts stopped at time 0 on the
  bank's credit assertion, because the bank's registered reset reads high for
  its first two edges. Each bank assertion now looks at the design two edges
  after its attempt (commit ``e344ed0``, assertions only, same netlist).
- ``ahb_htrans[0]`` is unread, since the slave takes single transfers and
  answers SEQ as NONSEQ and BUSY as IDLE. It is listed under ``[[allow]]``
  with that reason.

Run 2 then passed every check but record, which failed only on its own stale
pending row. Run 3, without that row, is the one below. The bank's own run on
the same GDS and RTL passed (``levels``).

::

    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  crossings    10 of 10 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 229 s
    PASS  electrical   13 of 13 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  slack        42 of 42 items passed, 267 s
    PASS  corners      11 of 11 items passed, 267 s
    PASS  grid         7 of 7 items passed, 292 s
    PASS  power        4 of 4 items passed, 342 s
    PASS  ir           2 of 2 items passed, 396 s
    PASS  bench        16 of 16 items passed, 410 s
    PASS  clocks       16 of 16 items passed, 437 s
    PASS  constrained  19 of 19 items passed, 437 s
    PASS  exceptions   3 of 3 items passed, 437 s
    PASS  sdc          21 of 21 items passed, 438 s
    PASS  rtl          6 of 6 items passed, 457 s
    PASS  routing      6 of 6 items passed, 475 s
    PASS  coverage     3 of 3 items passed, 610 s
    PASS  macros       11 of 11 items passed, 661 s
    PASS  gatesim      24 of 24 items passed, 858 s
    PASS  drc          3 of 3 items passed, 1746 s
    PASS  mutants      2 of 2 items passed, 1783 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

==================================  ===========  ===========  ===========
figure                              run 1        run 2        run 3
==================================  ===========  ===========  ===========
verdict                             FAIL         FAIL         PASS
gatesim                             0 of 24      24 of 24     24 of 24
structure                           unread       pass         pass
                                    htrans[0]
setup slack, SS                     +24.5 ps     +24.5 ps     +24.5 ps
hold slack, FF                      +2.0 ps      +2.0 ps      +2.0 ps
power with four banks               170.3 mW     170.3 mW     170.3 mW
IR drop (limit 2.5%)                2.38%        2.38%        2.38%
==================================  ===========  ===========  ===========

What was not checked
====================

- Antenna: the kit has no antenna rules.
- Paths through the SRAMs rest on their typical-only views with a 10% derate,
  so their slack is an estimate.
- Hold at FF is only +2.0 ps at the top, and flat timing across both levels
  reads +1.7 ps (doc/bus_plan.rst), so an ECO that moves the top's clock or the
  bank's views needs hold margin first.
- The port budget of the bank 0 miss bus is missed by 1.7 ps on the top side
  (``signoff/pending``), although its path has +168.4 ps of slack.
