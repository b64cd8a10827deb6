===========================================
release1.2: release 1.2 from a clean checkout
===========================================

Commit ``5348c77`` was cloned into a fresh folder, with ``build/`` a link to
an empty folder, and 8 threads (``THREADS=8``, ``SIGNOFF_JOBS=8``). The home
folder was the machine's own. In that checkout:

1. ``make signoff`` rebuilt both levels from the RTL to GDS, ran the whole
   sign-off of ``l1_bank`` and ``espoo_tex`` and the project's checks, the
   spare-cell checks among them. One pass, 43 minutes 10 seconds (2,590 s),
   exit 0.
2. ``signoff run signoff/l1_bank.toml --release`` (4 jobs) and ``signoff run
   signoff/espoo_tex.toml --release`` (8 jobs), side by side on the build of
   step 1: 10 min 26 s for the bank, 16 min 40 s for the top.
3. ``make handoff HANDOFF_RUN="release1.2, route8 of both levels"``, which
   filled ``build/handoff/l1_bank`` and ``build/handoff/espoo_tex``.

Other runs shared the machine (DRC seeds, a CI dry run), so the durations
are longer than on an idle machine. The rebuilt layouts are those of the
working folder: the bank's final DEF has sha256 ``b9db93a3...`` and the
top's ``1b931053...``, so the DRC seeds below, run on the working folder's
layouts, apply to the release.

Verdicts
========

::

    make signoff
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS slvt: at most 11.5% against 28%
    PASS shift: 2 chains
    PASS shift: 12 chains
    PASS xprop: no control output unknown after reset, 2 misses, 3 returns   (RTL and netlist)
    PASS flat timing: setup 18.8 ps, hold 23.2 ps at SS                      (func)
    PASS flat timing: setup 213.9 ps, hold 7.6 ps at FF                      (func)
    PASS flat timing: setup 6378.0 ps, hold 23.2 ps at SS                    (shift)
    PASS flat timing: setup 6688.1 ps, hold 7.6 ps at FF                     (shift)
    PASS clock report: port registers within 14.9 / 12.3 ps (bank, SS / FF), 23.7 / 21.2 ps (top)
    PASS spares: l1_bank, all 9 items pass
    PASS spares: espoo_tex, all 9 items pass

    signoff run signoff/l1_bank.toml --release
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/espoo_tex.toml --release
    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs report ``"release": true`` and no check left out.

Figures against the README
==========================

Each line of the README's table, with the figure of this run:

=================================  ============================  ============================  =====
target                             README                        release run                   same
=================================  ============================  ============================  =====
setup at SS                        +35.7 bank, +16.4 top         +35.7 ps, +16.4 ps            yes
hold at FF                         +7.9 bank, +11.8 top          +7.9 ps, +11.8 ps             yes
static IR drop (VSS, worst)        0.21% bank, 2.33% top         0.2077%, 2.3299%              yes
L1 and L0 hit latency              10 and 3 cycles               10 in every bank, 3           yes
hit stream throughput              1.000 and 1.000               1 and 1 a cycle               yes
SLVT share                         bank 1.2%, top 11.5%          1.2%, 11.5%                   yes
port registers from the mean       15.6 ps bank, 24.9 ps top     15.6 ps, 24.9 ps              yes
port budgets                       all met                       flat timing equal to route8   yes
starting utilization               52.0% bank, 52.2% top         floorplans unchanged          yes
outline                            10,839 and 57,224 um2         10,839 and 57,224 um2         yes
synthesis cells                    17,608 bank, 14,032 top       17,608, 14,032                yes
spare cells                        364 bank, 280 top             364 and 280, all items pass   yes
DRC, LVS                           no marker, LVS clean          drc and lvs pass              yes
mutants caught                     29/30, 20/20; 29/30, 19/20    29/30, 20/20; 29/30, 19/20    yes
=================================  ============================  ============================  =====

Power at TT is 34.32 mW for the bank and 168.6 mW for the top with its
four banks. The VDD drop is 0.2063% in the bank and 1.926% at the top.

Spare cells
===========

From the spare-cell check of this run (the lists are in the hand-off
folders as ``LEVEL_spares.csv``):

==================================  ==========================  ==========================
figure                              ``l1_bank``                 ``espoo_tex``
==================================  ==========================  ==========================
clusters                            26                          20
spares (ties)                       364 (52)                    280 (40)
each kind                           2 inverter, 2 or2, 1 each of nand2, nor2, nor3, and3, or4, or5,
                                    majority, ao22, buffer and flop, per cluster
share of the synthesis cells        2.1% of 17,608              2.0% of 14,032
share of the layout's logic cells   1.69% of 21,477             1.04% of 26,977
farthest logic cell from a spare    about 35 um (``rebuffer``   about 239 um (the west
of each kind                        cells beside the SRAMs)     pair's miss station, in the
                                                                spine)
farthest spare flop from a clock    33.7 um                     4.3 um
leaf driver
farthest spare flop from a clock    80.3 um                     32.2 um
gate
==================================  ==========================  ==========================

All spares are FIXED at the places that placement planned, keep their
masters, have every input on their row's tie net and their outputs open.
The starting utilization, by the synthesis areas over the core, is 52.0%
for the bank without spares and 52.4% with them; the top's spares add 0.1
points to its 52.2%.

DRC windows
===========

The drc check runs the deck on a sample of 10 um windows: 36 of the bank's
126 and 118 of the top's 588 a draw. Further seeds were run with ``signoff
run ... --only drc --seed N``, each with its own ``--out``, on the final
layouts, and ``flow/drc_windows.py`` counted the windows that the runs'
files hold. Every draw passed, with no marker beyond the stock rules that
the check does not judge.

=========  =================================  ====================  ==========================
level      seeds                              windows in the union  aim
=========  =================================  ====================  ==========================
l1_bank    default, 1 to 25                   102 of 126 (81%)      90%, not reached
espoo_tex  default, 1 to 10                   302 of 588 (51%)      half, reached
=========  =================================  ====================  ==========================

The unions grew by one or two windows a draw at the end (bank: 99 after
seed 19, 102 after seeds 23 to 25; top: 251 after seed 6, 302 after seed 10; seeds 6 and 8 each held one
file that no window could be told for, which is not counted).
In the bank the windows never drawn are those wholly over the four SRAMs,
whose cells are empty in the kit's GDS, and some of their neighbours along
the north edge. At the top the draws fall in the west and east blocks and
the spine, and less often inside the banks, whose own layout the bank's
draws checked; the top's union passed half at seed 9. The bank's stays open
as a ``tool:`` row in ``signoff/pending`` (``drc-windows-l1_bank``).

Hand-off
========

=========  ==========================  =====  ===========  ===============================
level      folder                      files  bytes        largest files
=========  ==========================  =====  ===========  ===============================
l1_bank    ``build/handoff/l1_bank``   11     80,652,355   GDS 27.9 MB, DEF 23.8 MB,
                                                           SPEF 21.0 MB
espoo_tex  ``build/handoff/espoo_tex`` 11     197,167,332  GDS 79.3 MB, SPEF 67.2 MB,
                                                           DEF 42.3 MB
=========  ==========================  =====  ===========  ===============================

Each folder holds the views, the two mode SDCs and the spare list, with the
manifest and ``SHA256SUMS`` (counted in the bytes, not in the files). The
manifests name commit ``5348c77`` with a clean work tree. The top's GDS
places 4 x ``l1_bank``, whose structure has 195,937 shapes and 269,542 cell
placements, the same records as the bank's own GDS.

Not run here
============

- The CI dry run of the same commit passed in 1,914 s on the loaded
  machine (``make ci`` in a clean clone with an empty home).
- No DRC draw beyond those listed, and no check of the windows that no draw
  reached.
