=============================================================
espoo_tex_eco2: STATUS.saturated from release 1.3's spares
=============================================================

Release 1.4 adds STATUS.saturated (*ESPOO-TEX ports and registers*,
Counters) as a metal-only change on release 1.3's routed top. The patch,
its spare table and the rules that chose its taps and clock leaves are in
*ESPOO-TEX design specification*, Release 1.4 ECO. The start is release
1.3's final top, which ``make`` rebuilt here from the committed files to
the same final DEF as release 1.3 (sha256 ``5b91b501...``); the bank was
not rebuilt and is release 1.3's (``b9db93a3...``). Every run used 8
threads. The release run that signs the level off is ``release1.4``
(``runs/release1.4.rst``).

Taps before the change
======================

The first section of the stage's report (``make eco2-survey``, and the same
lines at the head of ``eco2.rpt``), on release 1.3's netlist with its own
extraction. Setup is the worst slack through the tap's driver, at SS. Every
tap was checked by ``flow/espoo_tex_eco2/taps.py`` to carry its signal in
its polarity.

=============  ==============================  ==========  ======  =========
net            signal                          setup, SS   wire    to spare
=============  ==============================  ==========  ======  =========
``_11537_``    L0_HITS carry into bit 31, inv  +237.1 ps   M3      3.0 um
``_03201_``    L0_HITS count[31], inv          +473.4 ps   M3      3.7 um
``net3387``    L0_HITS load                    +435.7 ps   M2      3.6 um
``_11708_``    L1_HITS carry into bit 30, inv  +179.1 ps   M2      7.7 um
``_03232_``    L1_HITS count[30], inv          +365.6 ps   M3      9.1 um
``_03233_``    L1_HITS count[31], inv          +448.8 ps   M3      9.6 um
``_09567_``    L1_HITS load                    +227.2 ps   M3      9.3 um
``_11752_``    L1_MISSES carry into 30, inv    +201.0 ps   M3      7.2 um
``_03264_``    L1_MISSES count[30], inv        +458.3 ps   M3      7.6 um
``_03265_``    L1_MISSES count[31], inv        +546.2 ps   M3      8.8 um
``_09573_``    L1_MISSES load                  +272.3 ps   M4      9.1 um
``_09542_``    REQUESTS carry into 31, inv     +173.0 ps   M3      5.5 um
``_03297_``    REQUESTS count[31], inv         +555.1 ps   M3      5.2 um
``net3383``    REQUESTS load                   +399.6 ps   M3      5.2 um
``_05152_``    count_enable, inv               +446.1 ps   M6      4.1 um
``_09553_``    clear, inv                      +333.7 ps   M4      2.1 um
``net9058``    core reset, high in reset       +316.6 ps   M5      0.8 um
``_03137_``    read source[1], inv             +836.6 ps   M3      3.5 um
``_07096_``    read source[0]                  +868.6 ps   M4      5.7 um
``net401``     read data bit 2 before its      +889.1 ps   M3      7.3 um
               port buffer
=============  ==============================  ==========  ======  =========

Synthesis kept no net for the carry out of bit 31 of any counter and none
for the STATUS read select, so the change could not be made on the taps
that the change request names. The first attempt rebuilt both from nets
that synthesis kept (the carries into bits 30 and 31, the top count bits,
the read source register), and it is the one that landed. The least setup
at a carry tap is +173.0 ps (REQUESTS), against a patch of two to four
gates and about 10 um of wire, so no carry lacked slack. Every spare kind
has a cluster within 20 um of the taps' centre (c03, c07, c14 to c17, c19).
For the core reset the report lists the twelve nearest tree nets; the four
nearest ones with no wire above M4 stand 12 um and more from the gate.

``taps.py`` was seen to fail on a bad expectation: with the polarity of
``_11537_`` turned and ``load1`` named on a net that does not exist, it
printed ``FAIL taps: _11537_ is not carry_into31_0 (true) but inverted
polarity`` and ``FAIL taps: _09568_x is not load1 (true) but another
function`` and ended with status 1.

Runs
====

Three runs of the stage decided something. Each was judged by the frozen
check of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Run
     - Change
     - Result
   * - ``eco2-1``
     - new and rerouted nets on M2 to M4 by ``set_routing_layers``, every
       tap joined where it stood, the core reset from ``net3661`` (12 um
       away, wire on M2)
     - route clean, new paths +152.9 ps setup and +33.7 ps hold, but V4 to
       M7 changed on seven nets that gained pins: their branches went up to
       M5, M6 and M7 (``clknet_leaf_3_hclk`` and ``net3661`` to M7). The
       incremental global route kept the layer range of the first route for
       nets that already had wire
   * - ``eco2-2``
     - every touched net held to M2 to M4 with ``set_net_routing``
     - M7 and V6 unchanged; ``_05152_`` (count_enable) lost its own vias to
       M5 and M6, since its M6 wire left the range, and the long branch of
       ``net3661`` moved three neighbours (two clock nets and
       ``scan_in[1]``) up onto M5 and M6
   * - ``eco2-3``
     - nets whose own wire reaches above M4 are left out of the hold and
       tapped once, by a short branch: count_enable through the spare
       buffer of c19 (4.1 um from its flop), the core reset from
       ``net9058`` (0.8 um from the NOR3 of c16)
     - frozen passes with V4 to M9 held; kept

``eco2-3`` is the ECO. Its report (``build/espoo_tex_eco2/final/eco2.rpt``)::

    kept     _05152_: wire to M6 kept, new pins joined to it
    kept     net9058: wire to M5 kept, new pins joined to it
    nets     47 touched: 16 new, 21 gaining pins, 10 losing pins
    markers  0 after routing
    eco      slow  setup   +77.3 ps  (start   +77.3 ps)
    eco      slow  hold     +9.7 ps  (start    +9.7 ps)
    eco      fast  setup  +230.2 ps  (start  +230.2 ps)
    eco      fast  hold     +9.2 ps  (start    +9.2 ps)
    new      setup  +119.1 ps  hold   +35.0 ps  worst of both corners, into the spare flops and ahb_hrdata[2]
    leaf     clknet_leaf_3_hclk                       hold FF  +37.8 ps before,  +32.5 ps after, 3 sinks with the new one
    leaf     clknet_leaf_60_clk_tap_west_block        hold FF  +22.4 ps before,  +21.3 ps after, 9 sinks with the new one
    guard    every path at or above its margin, or no worse than at the start

The stage takes about three minutes, with the flow's final report and GDS
merge. Run twice from the same start, it gave the same final DEF (sha256
``fe60ab5c...`` both times).

The used spares and the wire that the change added, over the counters' and
the AHB slave's corner of the west block (``make picture-eco2``):

.. image:: ../doc/images/espoo_tex_eco2.png
   :alt: espoo_tex_eco2: the 16 used spares in red and the new wires coloured by layer, M2 to M4

Clock leaves
============

The candidates within 30 um of each spare flop, from the stage's report.
A leaf is eligible with at least 15 ps of hold at FF and no wire above M4.

=====================  ================================  =====  ========  ===========  ======
spare flop             leaf                              sinks  hold FF   SS from      reach
                                                                          the mean
=====================  ================================  =====  ========  ===========  ======
``spare_c07_a_flop``   ``clknet_leaf_60_clk_tap_west_    8      +22.4 ps  +0.5 ps      6.6 um
                       block`` (chosen)
                       ``clknet_leaf_59_...``            17     +21.7 ps  +0.8 ps      8.8 um
                       ``clknet_leaf_58_...``            20     +18.4 ps  +1.6 ps      4.6 um
                       ``clknet_leaf_55_...``,           19     +17.1 /   +3.8 / +4.6  19.5 /
                       ``clknet_leaf_57_...``                   +23.3 ps  ps           12.4 um
                       six more                                 under 15  or M5 to M7
                                                                ps
``spare_c17_a_flop``,  ``clknet_leaf_3_hclk`` (chosen)   1      +37.8 ps  -1.0 ps      15.0 /
``spare_c15_a_flop``                                                                   10.4 um
                       ``clknet_leaf_0``, ``1``, ``2``   32,    +11.9,    +0.7, -0.2,  1.3 to
                       ``_hclk``                         30,    +12.9,    -0.7 ps      10.3 um
                                                         27     +9.3 ps
=====================  ================================  =====  ========  ===========  ======

The nearest leaf of the flag's flop (``leaf_58``, 4.6 um) was passed over
for one 2 um farther whose arrival lies nearer the mean, and the hclk leaves
of the AHB slave, all within 10 um of the stages, for one with a single
sink: ``leaf_2`` holds release 1.3's worst hold path. After the change the
sinks already on each touched leaf keep +32.5 ps (hclk) and +21.3 ps (clk)
of hold at FF. The project's clock report on the ECO's layout counts 5,485
clk and 93 hclk registers, the three spare flops among them: skew at SS
44.9 ps over the top's registers (release 1.3: 44.9 ps over 5,484), hclk
6.4 ps, every region's mean within 20 ps of its aim. The spare flops sit
among the port registers of hclk at +4.8 ps from the mean (limit 30).

Masks
=====

From ``flow/espoo_tex_eco2/layer_diff.py``, release 1.3's final DEF against
the ECO's, counting wire segments, vias (on their cut and both metals) and
patches:

======  =====  =======  ====
layer   added  removed  nets
======  =====  =======  ====
M1      92     76       47
V1      92     76       47
M2      316    196      48
V2      96     28       44
M3      316    61       44
V3      100    8        34
M4      152    12       34
======  =====  =======  ====

V4 and every layer above it are unchanged, as the frozen check holds them.
The change needs the masks of M1 to M4 and V1 to V3. 48 nets changed: the
47 that the change touched and ``net4052``, a scan-enable net beside the
NOR3 of c16, which lost one M2 patch of 0.036 x 0.018 um when the router
cleaned up the patches round the new pins.

Frozen figures
==============

From the frozen check of the sign-off command, with base layers, pins,
outline and V4 to M9 held:

================  ======
figure            eco2-3
================  ======
cells_added       0
cells_removed     0
cells_moved       0
cells_resized     0
nets_rerouted     48
================  ======

Spares
======

The spare check on the ECO's layout, with the used spares taken from the
committed table::

    PASS spares/open: the outputs of all 264 spares in the layout are open, besides the 16 that the change uses
    PASS spares/used: 16 spares used (and3 2, buffer 1, flop 3, inverter 3, nor3 2, or2 1, or4 2, or5 2) in clusters c07, c14, c15, c16, c17, c19, each rewired as the table gives; left there: c07 10, c14 12, c15 11, c16 12, c17 10, c19 13

Without the table's last row it failed as it should::

    FAIL spares/open: 1 spare output driving a net: spare_c14_b_or2_1 Y drives eco2_hrdata2 (1 other pins)

The longest new net is ``eco2_count_disabled``, 26.4 um: the count_enable
copy from the buffer of c19 to the four ORs in c07, c15 and c17.

Synchronizer
============

The flag (``spare_c07_a_flop``, clk) crosses into hclk through
``spare_c17_a_flop`` and ``spare_c15_a_flop``, 4.6 um apart, both on
``clknet_leaf_3_hclk``. Between the stages run 9.0 um of wire (6.2 um from
the first stage's QN to the inverter of c15 and 2.9 um on to the second
stage's D). The stage-to-stage path has +2,327.8 ps of setup slack at SS,
the time left to resolve within one ``hclk`` period::

    sync     stage to stage 9.0 um of wire, setup +2327.8 ps at SS (time left to resolve)

The crossings check passes with the synchroniser declared from
``spare_c07_a_flop``.

Timing against release 1.3
==========================

From the sign-off's slack check, release 1.3's top against the ECO's first
whole sign-off run (``eco2-signoff1``, SIGNOFF PASS, 30 checks):

=======================  ===========  ===========
figure                   release 1.3  ECO
=======================  ===========  ===========
setup at SS, worst       +81.9 ps     +79.5 ps
setup at TT, worst       +184.6 ps    +185.3 ps
hold at FF, worst        +9.2 ps      +9.3 ps
hold at SS, worst        +11.3 ps     +11.3 ps
=======================  ===========  ===========

The worst setup path is release 1.3's, ``ret_ready`` to
``u_reorder_buffer.count[4]``, and the worst hold path too,
``ahb_hwdata[3]`` into the AHB slave. A clock survey of both layouts
(``flow/espoo_tex/clock_survey.tcl`` at SS and FF, ``eco2-survey``) lists
the 20 worst paths of each group. Of the hold paths at FF none moved by
more than 0.3 ps. Of the setup paths at SS, those of the clk group outside
the counters lost 0.7 to 0.8 ps, and two groups lost more, both on the
patch's own taps: the loads of L1_HITS from ``counter_index[1]`` 17.4 to
21.6 ps (``_09567_``, a NOR2x1, drives the new OR5 and its 9 um branch; the
worst of them keeps +231.5 ps), and the reads of ``ahb_hrdata[1]`` and
``[2]`` 22.7 and 57.6 ps (the new OR2 before the port buffer; +820.4 ps
left). The new paths pass sign-off; the stage gives +119.1 ps setup and
+35.0 ps hold into the spare flops and ``ahb_hrdata[2]``.

Flat timing with the bank on the ECO's layout: func SS +39.4 / +9.6 ps, FF
+237.2 / +7.6 ps, as release 1.3. The return bus of ``u_bank1`` takes
545.8 ps of its 545 ps on the top side, as in release 1.3 (the change does
not touch the spine).

DRC windows
===========

The ECO's new shapes lie in 5 of the die's 588 windows, which
``flow/drc_windows.py`` finds from the new wires and vias of the touched
nets against the start. The default draw of the sign-off's DRC holds 4 of
them, and window (1, 11) is not in it. Short starts of seeds 1 to 4 (each
stopped once its window files were written) showed seed 1 holding it, so
seed 1 ran in full with its own ``--out``, on the ECO's GDS (the same DEF
as the release, ``fe60ab5c...``):

=======  =======  =============  ===============  =====
draw     verdict  windows told   changed windows  union
=======  =======  =============  ===============  =====
default  PASS     118            4 of 5           118
1        PASS     118            4 of 5           165
=======  =======  =============  ===============  =====

Together they checked all 5 changed windows and 165 of the 588, with no
marker beyond the 17 stock rules that the check does not judge. The one
neighbour that changed, ``net4052``, lost a patch and gained no shape; its
window (1, 10) is among the five.

Not checked here
================

- The branches of the taps that keep their wires (``_05152_`` to M6,
  ``net9058`` to M5) were joined by the router with the old wire in place.
  That they join is shown by the sign-off's routing and LVS checks.
- The stage's own timing uses the router's extraction, which gives the
  top's worst setup as +77.3 ps against the sign-off's +79.5 ps.
