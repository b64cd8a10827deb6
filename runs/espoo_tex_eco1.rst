=======================================================
espoo_tex_eco1: saturating counters as an ECO on route7
=======================================================

Release 1.1 makes the event counters saturate (*ESPOO-TEX ports and registers*,
Counters). The change is made by ``flow/espoo_tex_eco1/eco.tcl`` on release
1.0's final top database, which ``make`` rebuilt here from commit
``4838582`` with the same final DEF as release 1.0 (sha256 ``1ff0c6ab...``).
The bank is not touched. Every run used 8 threads.

The logic and its size estimate are in *ESPOO-TEX design specification*,
Release 1.1 ECO: 198 cells and 471 nets, with one more of each where the
reset tap is low in reset.

Runs
====

Four ECO runs decided something. ``eco1-1`` to ``eco1-3`` were judged by
``signoff run --only frozen`` with a trial ``[frozen]`` table that listed
every layer, so that the changed layers showed.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 10 34

   * - Run
     - Change
     - Cells added
     - Nets rerouted
     - Result
   * - ``eco1-1``
     - first run: signal routing on M2 to M7, reset tap at the nearest tree
       net
     - 198
     - 475
     - the sign-off's netlist reader stopped at a new net named like its cell
       (``eco1_acknowledge``); with nets named ``eco1_NAME_net``: placement,
       pins, ports, outline and clock tree unchanged, but M6 changed on 5
       nets and M7 on 1
   * - ``eco1-2``
     - new routes held to M2 to M5
     - 198
     - 476
     - M6 and M7 still changed: three tapped nets had wire there (the QN of
       ``l1_hit_event[1]`` and of ``request_event``, and reset tree net
       ``net3683``), which their new routes dropped
   * - ``eco1-3``
     - reset tap only at a tree net with no wire above M5 (``net3701``, low
       in reset, so one inverter more); the two event nets keep their wires
       and their new pins are joined to them
     - 199
     - 474
     - M7 to M9 unchanged; M6 changed by one new via, where the branch of
       ``request_event`` joined its M6 wire
   * - ``eco1-4``
     - the cells that read a kept net are placed beside its flop, so that the
       branch joins near the flop's pin
     - 199
     - 474
     - kept: M6 to M9 unchanged, no start cell moved or removed

``eco1-4`` is the ECO of release 1.1. Its report
(``build/espoo_tex_eco1/final/eco1.rpt``)::

    start    slow  setup   +29.6 ps  hold   +32.5 ps
    start    fast  setup  +218.1 ps  hold    +9.4 ps
    counters start setup  +128.3 ps  hold   +42.9 ps  worst of both corners, 128 count flop D pins
    cells    199 added
    fill     2466 fill and decap cells taken out of 28.9 x 24.0 um at (15.5, 94.3)
    place    199 cells, largest move from the first place 0.99 um
    kept     _03333_: wire above M5 kept, new pins joined to it
    kept     _05494_: wire above M5 kept, new pins joined to it
    nets     472 touched
    markers  0 after routing
    eco      slow  setup   +29.6 ps  hold   +32.5 ps
    eco      fast  setup  +218.1 ps  hold    +9.4 ps
    counters eco   setup   +87.5 ps  hold   +58.9 ps  worst of both corners, 128 count flop D pins

The edits, legalization, routing and extraction take seconds. The whole
stage, with the flow's final report and GDS merge, took under two minutes,
and a second run gave the same DEF (sha256 ``2a46af6d...`` both times).

The new cells and the nets that they touch are drawn over the counters'
corner of the west block in ``doc/images/espoo_tex_eco1.png`` (``make
picture-eco1``).

Taps
====

All 145 taps are QN nets of registers, listed in the report: the 128 count
bits, the eight increment bits (``l0_hit_event``, ``request_event``,
``l1_hit_event[2:0]``, ``l1_miss_event[2:0]``), the synchronized counter
request (``u_counter_request_sync.stage2``), the counter acknowledge, the
synchronized fabric reset (``u_fabric_reset_sync.stage2``), the operation
and index registers of the AHB side, and count_enable
(``u_control_sync.stage2[2]``). The core reset comes from ``u_reset_sync``
through its tree at ``net3701``, 11.8 um from the counters.

Frozen figures
==============

From the frozen check of the sign-off command against release 1.0's final
DEF, with placement, pins, pin order, outline, ports, clock tree and the
layers V5 and M6 to Pad kept:

=================  ========  =========  ======
figure             estimate  target     eco1-4
=================  ========  =========  ======
cells_added        199       298 max    199
cells_removed      0         0 max      0
cells_moved        0         0 max      0
cells_resized      0                    0
nets_rerouted      472       708 max    474
=================  ========  =========  ======

The two nets that the ECO did not touch but that changed are ``_11280_`` and
``net1274``. The router moved one M1 to M2 pin access of each beside a new
cell (a via and a short M2 stub, and one end extension), and nothing else of
them.

Timing
======

From the sign-off's slack check, release 1.0's top (``release1``) against
the ECO (``eco1-signoff``, and the same in ``release1.1``):

======================  ===========  ===========
figure                  release 1.0  ECO
======================  ===========  ===========
setup at SS, worst      +34.8 ps     +35.4 ps
hold at FF, worst       +8.6 ps      +8.6 ps
======================  ===========  ===========

The worst setup and hold of the top are those of release 1.0 at both
corners, since no worst path passes the counters. Into the count flops,
setup at SS falls from +128.3 to +87.5 ps, by the new OR2 and the longer
wires, and hold at FF rises from +42.9 to +58.9 ps. No repair was needed,
and none ran. The worst counter path after the ECO runs from
``l1_hit_event[1]`` through the adder and ``eco1_l1_hits_d31`` into
``count[31]`` of L1_HITS.

The stage ends with a guard: it stops when a path falls below both its
margin (5 ps of setup, 5 ps of hold, the top's route margins) and its slack
at the start, or when a count flop falls below its margin, so that a repair
is written for exactly what the ECO breaks. On ``eco1-4`` it passed (``repair
none needed``). Run on a scratch copy with the setup margin at 100 ps, above
the counters' +87.5 ps, it stopped as it should::

    Error: eco.tcl, 497 the ECO breaks timing, which needs a repair: count flops setup +87.5 ps, hold +58.9 ps

DRC windows
===========

The drc check of the sign-off command runs the deck on a sample of the
die's 10 um windows, 118 of the top's 588 (the bank: 36 of 126), and
``--seed`` draws another sample. ``flow/drc_windows.py`` counts which
windows a run's files hold (each file is told by the window that most of its
shapes overlap; a file that no window wins clearly counts for none) against
the windows that hold a new or moved cell, or a new wire or via of a
rerouted net, against release 1.0's DEF. The ECO changed 11 windows.

Each run is ``signoff run signoff/espoo_tex_eco1.toml --only drc --seed N``
with its own ``--out``, on the final layout of ``eco1-4``. The window files
are written at the start of a run, so a seed whose windows added no changed
window was stopped then and is not counted as checked.

=======  ========  =============  ===============================  =========
seed     verdict   windows told   changed windows it holds         union
=======  ========  =============  ===============================  =========
default  PASS      118            7                                118
1        PASS      118            8                                168
2        PASS      118            7                                201
5        PASS      118            8, among them (4, 10)            218
3, 4     stopped                  neither (4, 10) nor (4, 11)
6 to 16  stopped                  (4, 11) in none
=======  ========  =============  ===============================  =========

The four complete runs checked 218 of the 588 windows and 10 of the 11
changed ones, with no marker beyond the 16 stock rules that the check does
not judge. Window (4, 11) was drawn by none of the 17 samples. Its changed
shapes (parts of twelve rerouted nets, the longest a 0.85 um M3 segment) lie
at x = 39.32 to 40.02 um, within 0.7 um of its west edge, and were inside
the file of window (3, 11) in the default run, which extends to x = 41.04
um. Whether the check reports a marker found outside a window's own tile is
not stated by the command, so the window stays open in ``signoff/pending``
as ``drc-windows-espoo_tex_eco1``, with a ``tool:`` reason. The counting
script failed on its own first version, which took a file's window from the
centre of its cells and gave 117 windows for 118 files in seed 1; it now
counts such a file for no window.

Not checked here
================

- The kept nets' long wires on M6 are unchanged, but their new branches
  were routed by the router with the old wire in place. That this joins
  them is shown by the sign-off's routing check, not by the ECO script.
