=============================================
release1.3: release 1.3 from a clean checkout
=============================================

Commit ``6b5217e`` was cloned into a fresh folder, with ``build/`` a link to
an empty folder, an empty home folder and 8 threads (``THREADS=8``,
``SIGNOFF_JOBS=8``). In that checkout:

1. ``make signoff`` rebuilt both levels from the RTL to GDS, ran the whole
   sign-off of ``l1_bank`` and ``espoo_tex`` and the project's checks, the
   spare-cell and pin checks among them. One pass, 34 minutes 22 seconds
   (2,062 s), exit 0.
2. ``signoff run signoff/l1_bank.toml --release`` (4 jobs) and ``signoff run
   signoff/espoo_tex.toml --release`` (8 jobs), side by side on the build of
   step 1: both done in 17 minutes 28 seconds (1,048 s).
3. ``make handoff HANDOFF_RUN="release1.3, the bank of release 1.2 and the
   top of trial C5"``, which filled ``build/handoff/l1_bank`` and
   ``build/handoff/espoo_tex``; the manifests name commit ``6b5217e``.

Two DRC draws of the top and a trial run shared the machine.

Layouts
=======

The bank's final DEF has sha256 ``b9db93a3...``, equal to release 1.2's: the
bank was rebuilt from the same inputs to the same layout. The top's final
DEF has sha256 ``5b91b501...``, equal to trial C5 (4 threads) and C6 (8
threads) of the clock plan. The top's GDS of trial C6, on which the DRC
seeds below ran, has the same size as the release's and differs from it only
in the time stamps of the library and its structures (1,168 bytes).

Verdicts
========

::

    make signoff
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS slvt: at most 22.5% against 28%
    PASS shift: 2 chains
    PASS shift: 12 chains
    PASS xprop: no control output unknown after reset, 2 misses, 3 returns   (RTL and netlist)
    PASS flat timing: setup 39.4 ps, hold 9.6 ps at SS                      (func)
    PASS flat timing: setup 237.1 ps, hold 7.6 ps at FF                     (func)
    PASS flat timing: setup 6458.1 ps, hold 23.2 ps at SS                   (shift)
    PASS flat timing: setup 6704.9 ps, hold 7.6 ps at FF                    (shift)
    PASS clock report: port registers within 14.9 / 12.3 ps (bank, SS / FF), 14.0 / 11.7 ps (top)
    PASS spares: l1_bank, all 9 items pass
    PASS spares: espoo_tex, all 9 items pass
    PASS pins: all 616 signal pins of espoo_tex stand as pins.csv gives them (name, edge, layer, position)

    signoff run signoff/l1_bank.toml --release
    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/espoo_tex.toml --release
    SIGNOFF PASS espoo_tex: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs report ``"release": true`` and no check left out. The
record check compared the top's figures with ``runs/signoff.csv``, written
from trial C6, and passed.

Sign-off excerpts of the top
============================

Timing, functional mode::

    setup/func/SS  pass 0.081931 ns, ret_ready to u_reorder_buffer.count[4]$_DFF_P_/D
    hold/func/SS   pass 0.011297 ns, u_l0_buffer.lookup_line[36]$_DFF_P_/QN to u_bank_dispatch.dsp_tag[30]$_DFF_P_/D
    setup/func/FF  pass 0.23178 ns, miss_ready to u_miss_arbiter.read_pointer[3][1]$_DFFE_PP_/D
    hold/func/FF   pass 0.009191 ns, ahb_hwdata[3] to u_control.u_ahb.counter_write_data[3]$_DFFE_PP_/D

Clocks::

    port_skew/func/SS/clk pass 0.019141 ns (at most 0.04545), u_fill_entry.bus_data[45]$_DFF_P_/CLK at 0.3881, mean 0.4072
    port_skew/func/FF/clk pass 0.013589 ns (at most 0.04545), u_fill_entry.beat[0]$_DFF_P_/CLK at 0.2401, mean 0.2537
    slew/func/TT          pass 31.877 ps (at most 60)
    figure clock_skew_ns  0.0474

The project's clock report, by region (``make check-clocks``, SS then FF)::

    region       registers  planned     mean  minimum  maximum mean off worst off
    east_block        803     +0.0    407.7    394.0    419.1     +0.7     12.9
    spine_east        572     +0.0    399.7    388.4    414.5     -7.2     18.5
    spine_west        701    -10.0    401.3    380.9    406.4     +4.4     16.0
    west_block       3408     +0.0    409.1    377.6    422.5     +2.2     29.3
    u_bank0 to u_bank3  (pin and tree inside)   +4.7 to +6.7 from the mean
    clk 5484 registers: 377.7 to 422.5 ps, skew 44.8 ps

    east_block        803     +0.0    249.6    241.1    256.8     -2.2     10.6
    spine_east        572     +0.0    242.5    234.0    257.3     -9.2     17.7
    spine_west        701    -10.0    241.9    235.0    249.1     +0.1      7.3
    west_block       3408     +0.0    255.8    243.7    267.4     +4.1     15.7
    u_bank0 to u_bank3  (pin and tree inside)   -6.2 to -2.1 from the mean
    clk 5484 registers: 234.0 to 267.5 ps, skew 33.4 ps

Every region's mean lies within 20 ps of its aim at both corners, and every
register at FF. At SS the west block's earliest L0 registers lie 29.3 ps
before its aim.

Hold buffers by path group (clock survey of the same layout, at FF)::

    input port fill_data                      714 buffers  256 endpoints
    scan shift hops                           293          240
    return merge to L0 buffer                 174          164
    return merge to reorder buffer            170          124
    input port req_line                       119           74
    request stage to L0 buffer                106           46
    L0 buffer to return merge                 100           66
    bank outputs to east return station        80           78
    others                                    230
    total                                   1,986

Targets of the top
==================

=========================================  ======================  ==========================  =====
target                                     route8 (release 1.2)    release 1.3                 met
=========================================  ======================  ==========================  =====
setup at SS with OCV, at least +30 ps      +16.4 ps                +81.9 ps                    yes
hold at FF, at least +5 ps                 +11.8 ps                +9.2 ps                     yes
hold buffers, at most 3,000                6,843                   1,986                       yes
skew over the top's registers at SS,       74.1 ps                 44.8 ps                     yes
at most 45 ps, offsets included
each region within 20 ps of its aim        --                      means yes; at SS 29.3 ps    no
                                                                   for some west block
                                                                   registers
port registers within 30 ps of the mean    24.9 ps                 19.1 ps (sign-off)          yes
the top's own power at TT                  31.31 mW                32.00 mW                    --
cell area (sign-off)                       4,041.4 um2             3,856.7 um2                 --
cells of the layout                        27,427                  22,829                      --
edges in the route reserve                 11                      4                           yes
repeat run within 10 ps and 20%            --                      3.8 ps and 4.6% (C5r)       yes
=========================================  ======================  ==========================  =====

The top's own power is the top's total at TT less the four banks at 34.32
mW each: 168.57 mW for route8 and 169.26 mW here. It rose by 0.7 mW with
4,598 fewer cells, because repair of setup up to 40 ps raised the SLVT share
of the top from 11.5% to 22.5%. The repeat run C5r (placer's seed 2) is in
the clock plan record; its skew, 69.7 ps, does not repeat the release's.

route8's worst setup path ran from ``req_valid`` into the reorder buffer's
count (+16.4 ps). With the pins of the table it is no longer among the 20
worst; the top is now limited by ``ret_ready``, the count's other input,
at +81.9 ps, and flat across both levels by a path inside the bank's lock
counters (+39.4 ps), which the release keeps from release 1.2.

Figures against the README
==========================

=================================  ============================  ============================  =====
target                             README                        release run                   same
=================================  ============================  ============================  =====
setup at SS                        +35.7 bank, +81.9 top         +35.7 ps, +81.9 ps            yes
hold at FF                         +7.9 bank, +9.2 top           +7.9 ps, +9.2 ps              yes
static IR drop (VSS, worst)        0.21% bank, 2.34% top         0.2077%, 2.3394%              yes
L1 and L0 hit latency              10 and 3 cycles               10 in every bank, 3           yes
hit stream throughput              1.000 and 1.000               1 and 1 a cycle               yes
SLVT share                         bank 1.2%, top 22.5%          at most 22.5%                 yes
port registers from the mean       15.6 ps bank, 19.1 ps top     15.6 ps, 19.1 ps              yes
top's clock skew at SS             44.8 ps                       44.8 ps (clock report)        yes
top's hold buffers                 1,986                         1,986                         yes
port budgets                       return of u_bank1 0.8 ps      545.8 ps of 545 ps            yes
                                   over
outline                            10,839 and 57,224 um2         10,839 and 57,224 um2         yes
synthesis cells                    17,608 bank, 14,032 top       17,608, 14,032                yes
spare cells                        364 bank, 280 top             364 and 280, all items pass   yes
DRC, LVS                           no marker, LVS clean          drc and lvs pass              yes
mutants caught                     29/30, 20/20; 29/30, 19/20    29/30, 20/20; 29/30, 19/20    yes
=================================  ============================  ============================  =====

Spare cells
===========

The spares are release 1.2's plan, placed in the same way:

==================================  ==========================  ==========================
figure                              ``l1_bank``                 ``espoo_tex``
==================================  ==========================  ==========================
clusters                            26                          20
spares (ties)                       364 (52)                    280 (40)
share of the layout's logic cells   1.69% of 21,477             1.25% of 22,379
farthest logic cell from a spare    about 35 um (``rebuffer``   about 239 um (the west
of each kind                        cells beside the SRAMs)     pair's miss station)
farthest spare flop from a clock    33.7 um                     5.6 um
leaf driver
farthest spare flop from a clock    80.3 um                     69.8 um
gate
==================================  ==========================  ==========================

DRC windows
===========

The drc check runs the deck on 36 of the bank's 126 windows and 118 of the
top's 588 a draw. The bank's layout is release 1.2's, whose union over the
default draw and seeds 1 to 25 is 102 windows. On the top's new layout the
default draw of this run and seeds 1 and 2 on trial C6's GDS (``signoff run
signoff/espoo_tex.toml --only drc --seed N``, each with its own ``--out``)
reach 191 of the 588 windows (``flow/drc_windows.py``). Every draw passed,
with no marker beyond the stock rules that the check does not judge.

Not checked
===========

- The top's DRC covers 191 of 588 windows; the rest were not drawn.
- The top's worst skew does not repeat over placer seeds (run record clock2).
- The edges of ``clk``, ``hclk`` and ``rst_n`` were read off this layout at
  SS and FF; their pin loads were not measured again.
