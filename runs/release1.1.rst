===========================================
release1.1: release 1.1 from a clean checkout
===========================================

Commit ``50a2436`` was cloned into a fresh folder, with ``build/`` a link to
an empty folder, an empty home folder and 8 threads (``THREADS=8``, and
``SIGNOFF_JOBS=8`` for the sign-off runs). In that checkout:

1. ``make signoff`` rebuilt release 1.0's two levels from the RTL to GDS,
   made the ECO of release 1.1 on the rebuilt top, ran the whole sign-off of
   ``l1_bank``, ``espoo_tex`` and ``espoo_tex_eco1``, and the project's
   checks on release 1.0 and on the ECO. One pass, 84 minutes 38 seconds
   (5,078 s), exit 0.
2. ``signoff run signoff/espoo_tex_eco1.toml --release`` on the build of
   step 1.
3. ``make handoff``, which built the views of the tops and filled
   ``build/handoff/l1_bank``, ``build/handoff/espoo_tex`` and
   ``build/handoff/espoo_tex_eco1``.

The rebuilt layouts are those of the working folder: the top's final DEF
has sha256 ``1ff0c6ab...`` (route7, release 1.0) and the ECO's final DEF
``2a46af6d...`` (``eco1-4``).

Verdicts
========

::

    make signoff
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS espoo_tex_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    release 1.0:
    PASS slvt: at most 8.6% against 28%
    PASS shift: 2 chains
    PASS shift: 12 chains
    PASS xprop: no control output unknown after reset, 2 misses, 3 returns   (RTL and netlist)
    PASS flat timing: setup 41.0 ps, hold 29.3 ps at SS                      (func)
    PASS flat timing: setup 232.3 ps, hold 3.3 ps at FF                      (func)
    PASS flat timing: setup 6340.2 ps, hold 31.5 ps at SS                    (shift)
    PASS flat timing: setup 6671.2 ps, hold 3.5 ps at FF                     (shift)
    PASS clock report: port registers within 8.5 / 7.5 ps (bank, SS / FF), 21.3 / 16.1 ps (top)
    release 1.1, on the ECO top with release 1.0's bank:
    PASS slvt: at most 8.5% against 28%
    PASS shift: 12 chains
    PASS xprop: no control output unknown after reset, 2 misses, 3 returns   (patched RTL and netlist)
    PASS flat timing: setup 41.7 ps, hold 29.3 ps at SS                      (func)
    PASS flat timing: setup 232.5 ps, hold 3.5 ps at FF                      (func)
    PASS flat timing: setup 6340.2 ps, hold 31.5 ps at SS                    (shift)
    PASS flat timing: setup 6671.2 ps, hold 3.5 ps at FF                     (shift)
    PASS clock report: port registers within 21.3 / 16.1 ps (SS / FF)

    signoff run signoff/espoo_tex_eco1.toml --release
    SIGNOFF PASS espoo_tex_eco1: 31 passed; not applicable: antenna, rebuilt, faults   29 min 44 s

The release run reports ``"release": true`` and no check left out.

``espoo_tex_eco1`` ran every check that applies: frozen, equiv, rtl, bench,
gatesim, mutants, coverage, timing in both modes at SS, TT and FF, drc,
lvs, ir, power, levels with the unchanged bank, goals and record. Its
``levels`` check read the bank's run of step 1, and its ``record`` check
found 26 figures within 2% of ``runs/signoff.csv``.

The ECO's frozen figures against its targets (*ESPOO-TEX design
specification*, Release 1.1 ECO):

=================  ========  =========  ============
figure             estimate  target     release1.1
=================  ========  =========  ============
cells_added        199       298 max    199
cells_removed      0         0 max      0
cells_moved        0         0 max      0
cells_resized      0                    0
nets_rerouted      472       708 max    474
=================  ========  =========  ============

Against the README
==================

The README of the release commit, line by line against this run:

=================================  ===========================  ===========================
line                               README at ``50a2436``        ``release1.1``
=================================  ===========================  ===========================
setup at SS                        +35.8 bank, +34.8 top        +35.8 bank, +34.8 top,
                                                                +35.4 ECO top
hold at FF                         +9.3 bank, +8.6 top          +9.3 bank, +8.6 top and
                                                                ECO top
static IR drop                     0.50% bank, 2.32% top        0.4963% bank, 2.319% top,
                                                                2.320% ECO top (VSS)
L1 hit latency                     10 in every bank             10 in every bank (all three)
L0 hit latency                     3                            3
hit stream throughput              1.000 and 1.000              1 and 1
SLVT share                         bank 1.7%, top 8.6%          8.6% at most, 8.5% ECO
port registers from the mean       bank 8.4 ps, top 25.2 ps     8.4, 25.2, 25.2 ps (ECO)
outline                            10,839 and 57,224 um2        the same, ECO unchanged
synthesis cells                    17,612 bank, 13,975 top      17,608, 13,969, 14,032
                                                                (patched RTL)
DRC, LVS                           no marker in the windows     no marker in the windows
                                   checked, LVS clean           checked at all three, LVS
                                                                clean
mutants                            bank 29/30 20/20, top        bank 29/30 20/20, top
                                   29/30 18/20                  29/30 18/20, ECO 29/30
                                                                18/20
ECO cells, nets (release notes)    199 and 474                  199 and 474
=================================  ===========================  ===========================

The synthesis cell counts differ from the README's synthesis runs by 4 and
6 cells, as at release 1.0. The ECO's control mutants read 18 of 20 here
and 19 of 20 in the recorded run ``eco1-signoff``, where the command set
survivor 91 aside by rule; both are above the bar of 14.

Hand-off
========

``make handoff`` in the same checkout wrote the three folders. Their
manifests name commit ``50a2436`` with a clean work tree and the run
"release1.1". The ECO top's folder holds ``espoo_tex.*`` from the ECO's
layout, with release 1.0's bank merged into its GDS.

Not done in this run
====================

- ``signoff run --release`` was not run again on ``l1_bank`` and
  ``espoo_tex``; their release runs are those of release 1.0
  (``release1``), on the same layouts.
- The extra DRC seeds of the ECO top ran in the working folder on the same
  ECO layout (same DEF sha256), not in this checkout
  (``runs/espoo_tex_eco1.rst``, DRC windows).
