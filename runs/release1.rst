====================================================
release1: release 1.0 from a clean checkout
====================================================

Commit ``6e33610`` was cloned into a fresh folder, with ``build/`` a link to
an empty folder and an empty home folder, and 8 threads. In that checkout:

1. ``make signoff`` rebuilt both levels from the RTL to GDS (synthesis, bank
   flow and views, top flow), ran the whole sign-off of the bank and then of
   the top, and the project's checks. One pass, 55 minutes 42 seconds,
   exit 0.
2. ``signoff run signoff/l1_bank.toml --release`` and then
   ``signoff run signoff/espoo_tex.toml --release``, on the build of step 1.
3. ``make handoff``, which built the top's views and filled
   ``build/handoff/l1_bank`` and ``build/handoff/espoo_tex``.

The layouts are route7 of both levels: the bank's DEF is that of commit
``0f2a6e9``, and the top's final DEF has the same sha256 (``1ff0c6ab...``)
as the one that route7 built in the working folder.

Verdicts
========

::

    make signoff
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS slvt: at most 8.6% against 28%
    PASS shift: 2 chains
    PASS shift: 12 chains
    PASS xprop: no control output unknown after reset, 2 misses, 3 returns   (RTL and netlist)
    PASS flat timing: setup 41.0 ps, hold 29.3 ps at SS                      (func)
    PASS flat timing: setup 232.3 ps, hold 3.3 ps at FF                      (func)
    PASS flat timing: setup 6340.2 ps, hold 31.5 ps at SS                    (shift)
    PASS flat timing: setup 6671.2 ps, hold 3.5 ps at FF                     (shift)
    PASS clock report: port registers within 8.5 / 7.5 ps (bank, SS / FF), 21.3 / 16.1 ps (top)

    signoff run --release
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   5 min 10 s
    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults        14 min 17 s

Both release runs report ``"release": true`` and no check left out. Both
``record`` checks passed (25 and 26 figures within 2% of
``runs/signoff.csv``). The release runs took less time than the runs of
step 1 because the sign-off command reused the results of its tools on
unchanged inputs.

Against the README
==================

The README of the release commit gave the figures of route2 (``signoff3``,
``signoff4``). Line by line against this run:

=================================  ===========================  ===========================
line                               README at ``6e33610``        ``release1``
=================================  ===========================  ===========================
setup at SS                        +35.8 bank, +30.7 top        +35.8 bank, +34.8 top
hold at FF                         +9.3 bank, +8.6 top          +9.3 bank, +8.6 top
static IR drop                     0.50% bank, 2.32% top        0.4963% bank, 2.319% top
                                                                (VDD 1.94%)
L1 hit latency, farthest bank      10 in every bank             10 in every bank, farthest
                                                                ``u_bank3``
L0 hit latency                     3                            3
hit stream throughput              1.000 and 1.000              1.000 and 1.000
SLVT share                         bank 1.7%, top 8.6%          bank 1.7%, top 8.6%
port registers from the mean       bank 8.4, top 26.9 ps        bank 8.4, top 25.2 ps
outline                            10,839 and 57,224 um2        10,839 and 57,224 um2
bank cells (synthesis)             17,612                       17,608
top cells (synthesis)              13,975                       13,969
DRC, LVS                           clean                        clean
mutants                            bank 29/30, 20/20;           bank 29/30, 20/20;
                                   top 29/30, 18/20             top 29/30, 18/20
power                              169.0 mW (integration        169.0 mW, bank 34.60 mW
                                   notes)
=================================  ===========================  ===========================

Top setup (+4.1 ps) and port skew (-1.7 ps) moved with the clock hook of
route7, as its record expected. The cell counts of the README come from
synthesis runs ``synth2-pq24`` and ``synth1``; sign-off counts the mapped
netlist of the rebuild, 4 and 6 cells fewer. Every other line is equal. The
README now gives the figures of this run.

Hand-off
========

``make handoff`` took 37 s. The manifests name commit ``6e33610`` with a
clean work tree, and the run "release1, route7 of both levels".

=========  =====  ===========  ==========================================
level      files  bytes        top files by size
=========  =====  ===========  ==========================================
l1_bank    10     79,995,255   GDS 27.8 MB, DEF 23.6 MB, SPEF 20.8 MB
espoo_tex  10     188,130,783  GDS 75.9 MB, SPEF 64.7 MB, DEF 39.5 MB
=========  =====  ===========  ==========================================

The byte counts are those of the ten view files (manifest and
``SHA256SUMS`` aside). The top's DEF and GDS and the bank's GDS, LEF and
Liberty views in the hand-off have the sha256 that the top's release run
lists as its inputs. The script found the four bank placements in the top's
GDS with the same records as the bank's GDS.

Open at the release
===================

- ``route-reserve-espoo_tex`` in ``signoff/pending``: 6 gcell edges one
  track into the 5% reserve at global route (``runs/espoo_tex_route7.rst``).
  The sign-off command's release bars do not read the project's own rows,
  and detailed routing ends with no marker.
- The bank's static drop, 0.4963% against 0.5% (review row R25).
- Top mutant 26 (a lock count of 32), neither caught nor proved unreachable.
- The SRAMs have typical-only timing views: their paths are estimates.
