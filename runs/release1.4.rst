=============================================
release1.4: release 1.4 from a clean checkout
=============================================

Commit ``da2b62d`` was cloned into a fresh folder, with ``build/`` a link to
an empty folder, an empty home folder and 8 threads (``THREADS=8``,
``SIGNOFF_JOBS=8``). In that checkout:

1. ``make signoff`` rebuilt both levels from the RTL to GDS, made the ECO
   from the rebuilt top, ran the whole sign-off of ``l1_bank``,
   ``espoo_tex`` and ``espoo_tex_eco2`` and the project's checks on release
   1.3's levels and on the ECO. One pass, 70 minutes 58 seconds (4,258 s),
   exit 0.
2. ``signoff run --release`` on the three levels: the bank (3 jobs), the
   ECO (6 jobs) and the top (6 jobs) side by side, each with its own
   ``--out``, all done in 36 minutes 14 seconds (2,174 s; the top's took
   1,844 s). A second release run of the top, which the run script starts
   after the others, was stopped after 906 s as a duplicate.
3. ``make handoff HANDOFF_RUN="release1.4"``, which filled
   ``build/handoff/l1_bank``, ``build/handoff/espoo_tex`` and
   ``build/handoff/espoo_tex_eco2``.

A first attempt on commit ``18687c1`` (the same flow and configuration,
without the pending row of the return bus and the record's DRC section)
failed in step 1 on the ECO's ``faults`` check alone: the disk filled while
the check copied the project eight times for its planted faults (``No space
left on device``), and all eight ended in an error. Every other check of the
three levels and every project check passed there. Old trial folders were
removed, and the run was made again from an empty build on ``da2b62d``.

Layouts
=======

=========================  =================  ======================================
level                      final DEF sha256   against
=========================  =================  ======================================
``l1_bank``                ``b9db93a3...``    release 1.2 and 1.3, equal
``espoo_tex`` (the start)  ``5b91b501...``    release 1.3, equal
``espoo_tex_eco2``         ``fe60ab5c...``    the ECO stage's runs ``eco2-3`` and its
                                              repeat, equal
=========================  =================  ======================================

The base of the ECO was rebuilt from the same inputs to release 1.3's final
DEFs, and the ECO stage, run on it, gave the same final DEF as its two
development runs.

Verdicts
========

::

    make signoff
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS espoo_tex_eco2: 32 passed; not applicable: antenna, rebuilt
    PASS slvt: at most 22.5% against 28%                                    (release 1.3's levels, and the ECO)
    PASS shift: 2 chains / 12 chains                                       (the ECO: 12 chains)
    PASS xprop: no control output unknown after reset, 2 misses, 3 returns   (RTL and netlists, both)
    PASS flat timing: setup 39.4 ps, hold 9.6 ps at SS                      (func, both)
    PASS flat timing: setup 237.1 ps, hold 7.6 ps at FF                     (func; the ECO 237.2 ps)
    PASS flat timing: setup 6458.1 ps, hold 23.2 ps at SS                   (shift; the ECO 6457.8 ps)
    PASS flat timing: setup 6704.9 ps, hold 7.6 ps at FF                    (shift; the ECO 6703.8 ps)
    PASS clock report: port registers within 14.0 / 11.7 ps (top and ECO, SS / FF)
    PASS spares: l1_bank, all 9 items pass
    PASS spares: espoo_tex, all 9 items pass
    PASS spares: espoo_tex, all 10 items pass                               (the ECO, with the used table)
    the bad case failed as expected:
    FAIL spares/open: 1 spare output driving a net: spare_c14_b_or2_1 Y drives eco2_hrdata2 (1 other pins)
    PASS pins: all 616 signal pins of espoo_tex stand as pins.csv gives them  (the top and the ECO)

::

    signoff run signoff/l1_bank.toml --release
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/espoo_tex.toml --release
    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/espoo_tex_eco2.toml --release
    SIGNOFF PASS espoo_tex_eco2: 32 passed; not applicable: antenna, rebuilt

Each release run reports ``"release": true`` with no check left out. The
record checks compared the three levels with ``runs/signoff.csv`` and passed;
the ECO's rows were written by its first whole run ``eco2-signoff1``.

Sign-off excerpts of the ECO's release run::

    PASS  frozen       13 of 13 items passed
          base_layers 0 changes, pins 0 changes, outline 0 changes, layer/V4 ... layer/M9 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 48
    PASS  equiv        6 of 6 items passed                  (against the patched RTL synthesized)
    PASS  crossings    11 of 11 items passed                (synchroniser/spare_c07_a_flop among them)
    PASS  slack        42 of 42 items passed
          setup/func/SS  0.079544 ns, ret_ready to u_reorder_buffer.count[4]$_DFF_P_/D
          hold/func/FF   0.00925 ns, ahb_hwdata[3] to u_control.u_ahb.counter_write_data[3]$_DFFE_PP_/D
    PASS  faults       8 of 8 items passed

Figures
=======

From the sign-off reports of the release run and the project's checks:

=========================================  ==============  ==============  ================
figure                                     l1_bank         espoo_tex       espoo_tex_eco2
=========================================  ==============  ==============  ================
setup at SS, func                          +35.7 ps        +81.9 ps        +79.5 ps
hold at FF, func                           +7.9 ps         +9.2 ps         +9.3 ps
setup at TT, func                          +134.5 ps       +184.6 ps       +185.2 ps
static drop, worst rail                    0.21% (VSS)     2.34% (VSS)     2.34% (VSS)
power at TT                                34.32 mW        169.26 mW       169.26 mW
port registers off the mean, SS            15.6 ps         19.1 ps         19.1 ps
skew over the top's registers, SS / FF                     44.9 / 33.4 ps  44.9 / 33.4 ps
registers clk / hclk (clock report)                        5,484 / 91      5,485 / 93
cells placed                               21,893          22,829          22,829
synthesis cells                            17,608          14,032          13,976
cells added, removed, moved, resized                                       0, 0, 0, 0
nets rerouted                                                              48
wire length                                                501,713 um      501,979 um
mutants caught, all / control              29/30, 20/20    29/30, 19/20    29/30, 18/20
planted faults caught                                                      8 of 8
=========================================  ==============  ==============  ================

The ECO's synthesis cells are those of the patched RTL, synthesized for the
equivalence check; the layout keeps release 1.3's cells. Its control
mutants are a new draw over the patched RTL, 18 of 20 against the bar of 14;
the survivors lie in the bank's input buffer and the dispatch starvation
counter, outside the patch. The hclk registers gained the three spare flops
of the crossing's two stages (the flag is on clk). The bench's runs took 46
s in the ECO's run, over the 40 s that the sign-off asks for speed.

Against the README
==================

Compared line by line with the README of ``da2b62d``: every release 1.3
figure stands (setup, hold, drop, latency and throughput, SLVT, port
registers, outline, cells, spares, mutants). Two differ: the top's skew at
SS reads 44.9 ps in this run's clock report on the same DEF as release 1.3,
where the README gave 44.8 ps from release1.3, and the ECO's figures, new in
this release, come from this run. The README now carries both levels and the
ECO from ``release1.4``.

Not checked here
================

- The DRC seeds of the ECO (default draw and seed 1) ran on the GDS of the
  development run ``eco2-3``, whose DEF equals the release's; the release
  run drew the default windows only.
- The first attempt's failure was of the machine, not of the design, and
  no check of it is counted here.
