=============================================
release1.5: release 1.5 from a clean checkout
=============================================

Commit ``05e8131`` was cloned into a fresh folder, with ``build/`` a link to
an empty folder, an empty home folder and 8 threads (``THREADS=8``,
``SIGNOFF_JOBS=8``). In that checkout:

1. ``make signoff`` rebuilt both levels from the RTL to GDS, ran the whole
   sign-off of ``l1_bank`` and ``espoo_tex`` and the project's checks on
   them, the spare-cell, pin and SRAM clock gate checks among them.
   One pass, 51 minutes (3,060 s), exit 0.
2. ``signoff run --release`` on both levels side by side, each with its own
   ``--out``, the bank with 4 jobs and the top with 8: both done in 25
   minutes 36 seconds (1,536 s).
3. ``make handoff HANDOFF_RUN="release1.5"``, which filled
   ``build/handoff/l1_bank`` and ``build/handoff/espoo_tex``.
   31 s: 11 files in each folder, 81,934,977 bytes for the bank and
   198,401,515 for the top, manifests naming ``05e8131`` with a clean tree.

A CI dry run of the same commit on another clean clone with an empty home
passed in 862 s.

Layouts
=======

=============  =================  ==========================================
level          final DEF sha256   against
=============  =================  ==========================================
``l1_bank``    ``aabf8443...``    run power1-L6 and its sign-off, equal
``espoo_tex``  ``df6ec8d0...``    run power1-L10 and its sign-off, equal
=============  =================  ==========================================

Both layouts came out equal to the development runs that wrote
``runs/signoff.csv``, so those runs' figures and the release run's are the
same, and the ``record`` check compared them.

Verdicts
========

::

    make signoff
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS espoo_tex: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS slvt: at most 18.3% against 28%                     (bank 12.2%, top 18.3%)
    PASS shift: 2 chains / 12 chains
    PASS xprop: no control output unknown after reset, 2 misses, 3 returns   (RTL and netlists)
    PASS flat timing: setup 72.7 ps, hold 29.5 ps at SS       (func)
    PASS flat timing: setup 232.8 ps, hold 10.0 ps at FF      (func)
    PASS flat timing: setup 6504.1 ps, hold 33.6 ps at SS     (shift; FF: 6734.1 ps, 10.0 ps)
    PASS clock report: port registers within 14.3 / 12.0 ps (bank SS / FF), 21.0 / 15.2 ps (top SS / FF)
    PASS spares: l1_bank, all 9 items pass    (364 spares, 52 ties, 1.60% of 22,772 logic cells)
    PASS spares: espoo_tex, all 9 items pass  (280 spares, 40 ties, 1.19% of 23,572 logic cells)
    PASS pins: all 616 signal pins of espoo_tex stand as pins.csv gives them
    PASS pins: all 651 signal pins of l1_bank stand as pins.csv gives them
    PASS SRAM clocks: 4 SRAM clock pins of l1_bank behind their gates, no gate unloaded
    PASS SRAM clocks: 4 SRAM clock pins of espoo_tex behind their gates, no gate unloaded
    the ungated case failed as expected / the unloaded case failed as expected

    signoff run --release
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   ("release": true)
    SIGNOFF PASS espoo_tex: 31 passed; not applicable: frozen, antenna, rebuilt                 ("release": true)

Power
=====

The sign-off's power check at TT on the bench's workload, against release
1.4's release run. *ESPOO-TEX power record*, Release 1.5, gives the gain of
each measure against the specification's expected gain.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group (mW)
     - ``l1_bank`` 1.4
     - ``l1_bank`` 1.5
     - top's own 1.4
     - top's own 1.5
   * - clock
     - 1.571
     - 1.667
     - 3.173
     - 2.852
   * - sequential
     - 3.255
     - 3.115
     - 3.482
     - 3.428
   * - combinational
     - 1.094
     - 1.110
     - 5.221
     - 5.030
   * - macro (with 4.0 mW a SRAM)
     - 28.396
     - 19.069
     - 20.125
     - 15.666
   * - total
     - 34.315
     - 24.962
     - 32.001
     - 26.977
   * - target
     - --
     - 26.0
     - --
     - 28.0

``espoo_tex`` draws 126.823 mW (release 1.4: 169.261 mW, target 132 mW).
The SRAM gates' enables ran at a duty of 0.212 in the bank (``ce_in``
0.195), 0.520 on the ROB's read gates (``ren_in`` 0.421) and 0.727 on its
write gates (equal to ``wen_in``). Measured gains: 9.33 mW a bank, 2.84 mW
on the ROB's read pins and 1.61 mW on its write pins, 41.76 mW for the 20
SRAM clock pins (expected: 9.06 to 9.52 mW a bank, up to 3.43 and 1.61 mW).
The miss queue gates gained 0.139 mW a bank (expected 0.105) and the
snapshot gate 0.041 mW (expected 0.024). The saving in the SRAMs is the
kit's models': a real SRAM draws less on an edge without an access, so on
silicon the gates save less.

Timing
======

Worst paths of the sign-off's ``slack`` check in the ``func`` mode:

=============  ======  ========  ===================================================================
level          corner  slack     path
=============  ======  ========  ===================================================================
``l1_bank``    SS      +46.5 ps  ``dsp_set[1]`` to ``u_input.head_set[1]`` (setup)
``l1_bank``    FF      +12.5 ps  ``u_return.rsp_data[30]`` (hold)
``espoo_tex``  SS      +71.0 ps  ``req_valid`` to ``u_reorder_buffer.count[3]`` (setup)
``espoo_tex``  FF      +9.8 ps   ``ahb_hwdata[13]`` to ``u_control.u_ahb.counter_write_data[13]``
                                 (hold)
=============  ======  ========  ===================================================================

Flat timing across both levels (``make checks``): setup +72.7 ps and hold
+29.5 ps at SS, setup +232.8 ps and hold +10.0 ps at FF in the ``func``
mode, and setup +6,504.1 ps and hold +33.6 ps at SS in the ``shift`` mode.

Clock report and SRAM pins
==========================

The top's clock report at SS (``make checks``)::

    clock       sinks  minimum     mean  maximum     skew
    clk          5485    446.1    471.0    488.4     42.3
    region           pins  planned     mean  minimum  maximum mean off worst off  within 20 ps of the plan
    sram_clocks         4     +0.0    474.3    470.7    476.8     +3.2      5.8  mean yes, all yes
    PASS clock report: port registers within 21.0 ps of the mean arrival, limit 30 ps

The bank's::

    clk          4860    177.0    183.9    198.3     21.3
    sram_clocks         4     +0.0    188.6    178.1    207.5     +4.7     23.6  mean yes, all no
      g_ram[3].u_ram.u_ram/clk                        207.5    +23.6  sram_clock_buffer_3 (BUFx12f_ASAP7_75t_L) < g_ram[3].u_ram.u_gate.u_icg (ICGx1_ASAP7_75t_R)
    PASS clock report: port registers within 14.3 ps of the mean arrival, limit 30 ps

At the SRAM pins, by a timing script of our own on the final layouts with
their extracted parasitics at SS: every SRAM clock pin has a transition of
21 to 29 ps, against the SRAMs' 227 ps, and the sign-off's ``electrical``
check passed with all its items. The SRAM read paths and the hold at the
SRAM inputs against release 1.4's release layouts:

=============================  =============  =============
figure (ps)                    release 1.4    release 1.5
=============================  =============  =============
bank SRAM read, setup at SS    +575.4         +587.3
bank SRAM inputs, hold at FF   +10.7          +20.6
ROB SRAM read, setup at SS     +445.3         +391.5
ROB SRAM inputs, hold at FF    +22.9          +26.2
=============================  =============  =============

The ROB's read path lost 53.8 ps at SS, with 391.5 ps left. The bank's
``g_ram[3]`` clock pin, 23.6 ps after the mean, lies outside its region's
20 ps; the cause is in run record power1.

Skew and its repeat
===================

On the placer's seed 2, which the release takes, the skew over the top's
registers at SS is 42.3 ps. The same netlist and flow on the default seed
(power1-L9) gave 50.6 ps, 8.3 ps more, so the two runs lie within 10 ps of
each other. L9's east block branch came 25 ps late after detailed routing,
which the route stage's balance does not correct.

DRC windows
===========

The sign-off's ``drc`` check runs the deck on a draw of the die's 10 um
windows. On the top's layout the default draw of the top's sign-off and
seeds 1, 2 and 3 (``signoff run signoff/espoo_tex.toml --only drc --seed
N``, each with its own ``--out``, on the same DEF) checked 208 of its 588
windows together (``flow/drc_windows.py``: 118, 162, 190 and 208 after each
draw), against release 1.3's 191. Every draw passed with no marker outside
the stock rules. The bank was drawn by the default draw alone, 36 of its
126 windows, which is the ``tool:`` row ``drc-windows-l1_bank``.

Against the README
==================

Every figure of the README's table was read again from the release run
(the sign-off's ``report.json`` of both levels and the log of ``make
signoff``) and is the same:

=================================  ===========================================  =====
README row                         release run                                  same
=================================  ===========================================  =====
power at TT                        bank 24.9616 mW, top 126.8232 mW, top's      yes
                                   own 26.98 mW
setup at SS                        bank +46.5 ps, top +71.0 ps, flat +72.7 ps   yes
hold at FF                         bank +12.5 ps, top +9.8 ps, flat +10.0 ps    yes
static IR drop                     bank 0.218%, top 1.864%                      yes
L1 and L0 hit latency              10 and 3 cycles                              yes
hit stream throughput              1.000 and 1.000                              yes
SLVT share                         bank 12.2%, top 18.3%                        yes
port registers from the mean       bank 14.3 ps, top 21.0 ps at SS              yes
top's clock skew at SS             42.3 ps                                      yes
SRAM clock pins                    top 5.8 ps at most, bank +23.6 ps at most    yes
top's hold buffers                 2,904 (same final netlist)                   yes
top's route reserve                13 edges (same global route log)             yes
port budgets                       flat timing of the same layouts              yes
outline                            10,839 and 57,224 um2                        yes
spare cells                        364 and 280, all 9 items of each pass        yes
DRC, LVS                           no marker, LVS clean                         yes
mutants                            bank 29/30 and 20/20, top 29/30 and 19/20,   yes
                                   faults 4/4
=================================  ===========================================  =====

Open
====

- Bank SRAM ``g_ram[3]``'s clock pin comes 23.6 ps after the bank's mean
  arrival at SS, over its region's 20 ps (release 1.4: +9.0 ps at most).
- The return bus takes 552.3 ps of its 545 ps on the top side at
  ``u_bank0`` and 549.4 ps at ``u_bank3``, with at least 159.6 ps of slack
  on its paths (``port-budget-return-bank1``).
- The top's global route leaves 13 gcell edges a track into the reserve
  (release 1.3 and 1.4: 4) (``route-reserve-espoo_tex``).
- The top's skew is 42.3 ps on the placer's seed 2, and 50.6 ps on the
  default seed.
- The bank's DRC windows (``drc-windows-l1_bank``, a ``tool:`` row), the
  bench's 46 s against 40 s, the spine's distance from spares, and top
  mutant 26 with control mutants 91 and 97 stay as in the README.
