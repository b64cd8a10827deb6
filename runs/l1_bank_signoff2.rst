==========================================
l1_bank sign-off run 2: SIGNOFF PASS
==========================================

The whole sign-off command ran on the routed bank of ``route1`` (both modes,
SS, TT and FF), after the bench gained the directed cases that kill the
mutants of the first run. The layout, RTL and constraints were those of
``route1``, so only the function checks could change.

Result
======

::

    SIGNOFF PASS l1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  lvs          7 of 7 items passed, 65 s
    PASS  crossings    2 of 2 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  macros       7 of 7 items passed, 172 s
    PASS  routing      6 of 6 items passed, 193 s
    PASS  power        3 of 3 items passed, 232 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   13 of 13 items passed, 241 s
    PASS  slack        36 of 36 items passed, 241 s
    PASS  corners      11 of 11 items passed, 241 s
    PASS  rtl          6 of 6 items passed, 270 s
    PASS  ir           2 of 2 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 358 s
    PASS  exceptions   3 of 3 items passed, 395 s
    PASS  constrained  19 of 19 items passed, 395 s
    PASS  clocks       10 of 10 items passed, 395 s
    PASS  sdc          20 of 20 items passed, 396 s
    PASS  bench        15 of 15 items passed, 470 s
    PASS  gatesim      24 of 24 items passed, 521 s
    PASS  drc          3 of 3 items passed, 532 s
    PASS  mutants      2 of 2 items passed, 604 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

Figures
=======

===================================  ==============  ===============
figure                               run 1           run 2
===================================  ==============  ===============
verdict                              FAIL            PASS
mutants caught, all / control        23 of 30 / 20   29 of 30 / 19
setup slack, func SS                 +38.0 ps        +38.0 ps
hold slack, func FF                  +9.1 ps         +9.1 ps
clock skew / port skew               15.7 / 8.2 ps   15.7 / 8.2 ps
clock latency at SS / FF             200.8 / 120.3   200.8 / 120.3
clock slew at TT                     32.8 ps         32.8 ps
power (workload)                     34.5 mW         34.5 mW
IR drop (limit 0.5%)                 0.20%           0.20%
DRC violations / router violations   0 / 0           0 / 0
utilization                          59.3%           59.3%
===================================  ==============  ===============

What was not checked
====================

- Antenna: the kit has no antenna rules, so the check is not applicable.
- Paths through the SRAMs use their typical-only view with a 10% derate,
  so their slack is an estimate.
- Two mutants survive. The flag of a lock counter that meets a clear on the
  edge of a plain read cannot be reached, because an invalidate is issued
  only with the reorder buffer empty. One pair of the pending queue's age
  select is left to the 23 adjacent pairs that the bench orders.
