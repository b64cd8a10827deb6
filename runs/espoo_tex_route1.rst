=============================================
route1: espoo_tex from placement to sign-off
=============================================

The top was taken from its placed database through the clock trunk and tree,
global and detailed routing, fill and the final database to a GDS merged with
the routed bank's GDS, and the whole sign-off run was made on it. It is built
on the routed bank's views (LEF, Liberty at SS, TT and FF, GDS). Every layout,
timing, clock and power check passes: setup +24.5 ps at SS, hold +2.0 ps at
FF, port registers within 18.4 ps of the mean, IR drop 2.38 %, no marker of
the router or of the deck beyond the stock rules. The run fails on the netlist
simulations, on one unread input and on the missing recorded figures, none of
them from the layout. All three stand in ``signoff/pending``.

What was run
============

- ``make final-espoo_tex views-espoo_tex`` with 8 threads, settings in
  ``flow/espoo_tex/route.mk``, from the floorplan on, since the power grid
  changed there.
- ``signoff run signoff/espoo_tex.toml -j 4``, the whole run (28 minutes, most
  of it in the deck).

From the floorplan to the views the flow took 3 minutes 19 seconds while
another sign-off run held four cores: placement 12 s, clock tree 18 s, global
route 23 s, detailed route 17 s, fill, final report and GDS merge 12 s, views
15 s.

Placement
=========

The first placement on the routed views (+36 ps at SS) spread the L0 and the
return merge along the west pair's spine segment: the west block was 38 %
full and the spine 53 %, and one gated group of the L0 spanned 250 um. Global
route then overfilled the spine's horizontal tracks, and the gated trees ran to
255 ps. Fences would have kept the port, repair and clock buffers out of the
blocks as well (a fenced run reached -937 ps with 18,500 slew buffers). A
partial placement blockage now holds the spine between the blocks at 30 %
during global placement and is removed before legalization:

==============================  =============  =============
figure                          free           spine at 30 %
==============================  =============  =============
west block utilization          38.2 %         56.9 %
east block utilization          7.6 %          47.2 %
spine utilization               52.6 %         15.6 %
setup WNS at SS, ideal clocks   +36.3 ps       +98.3 ps
==============================  =============  =============

Scan enable gets eleven clk periods of setup in the flow (it switches only in
the shift mode at 10 ns), and the input delay that the flow constraints give
``rst_n`` is taken off after the tree, where it would carry the whole clock
latency into the reset's bound.

Clock tree
==========

``clk`` comes down the pair channel to a root buffer in the spine, and the
trunk runs west and east to a buffer at each pair's bank pins, which drives the
taps: one buffer for each bank pin and one for each region (west block, west
and east spine segments, east block). The trunk nets keep the double width and
spacing rule. The builder works below the taps in two passes, first the 117
gated nets and then the four region taps and ``hclk``, so that each tap's tree
sees the delay behind its clock gates. In one pass it built the tap trees
first, and the registers spread over 348 ps; in two passes each tap's tree
came within 25 ps.

The branches are then evened out with BUFx2 delay buffers ahead of the early
taps. A bank counts by its pin arrival plus the tree inside it from its timing
view (197 ps at SS, 123 ps at FF), so that the bank's registers stand with the
top's. The balance runs after the tree on placement parasitics and again on a
first global route, because on their routes the spine trees came out 20 ps
later and put chain-end registers 40 ps off the mean. The ROB SRAM clock pins
hang on buffers beside the nearest leaf of the west block's register tree.

Global route
============

- The router's repairs buffered every net over the banks against switching
  neighbours: 54,476 buffers in one ``repair_design`` at global route,
  385 % of capacity. Those cures are off (``tools/layout_settings.tcl``).
- With a reserve of 25 % a layer the spine ended 50 to 200 gcell edges over
  the derated capacity after repair, and 1 to 5 with 10 to 15 %. The reserve
  is 5 % on every layer, and after the flow's repairs the design is routed
  once more in full, with up to eight seeds until no edge is over (seed 8 in
  this run).
- Hold came out up to 17 ps worse on the extracted routes than on the global
  routes, so hold is repaired with 20 ps in hand (7,200 hold buffers over the
  two stages).

Detailed route
==============

The router left 91 to 93 end-of-line markers on M6 at the pins of the banks
above the spine, one at every bank strap. An M6 supply pair of the top lay
against that pin edge (64.53 to 64.82 um, edge at 64.80 um), so the M6 landings
on the pins beside each strap had no room. An M6 obstruction along the pin
edge only moved the markers to M4 and M5 (148). The M6 pairs are now placed
with one centred on the spine, 3 um from both pin edges, and the route closes
with no marker.

Power grid
==========

The first whole run measured 7.26 % of drop on VDD and 9.56 % on VSS, at the
ROB SRAMs. Sign-off takes 0.4 ohm a square on M7 to M9 and 6 to 12 ohm a cut,
and the grid's 1.6 um M8 and M9 straps under the pads alone spread the
current too thinly. The sign-off's own drop script was run on variants of the
grid on the routed database:

=======================================================  ======  ======
grid                                                     VDD     VSS
=======================================================  ======  ======
straps under the pads only (first run)                   7.26 %  9.56 %
four more M8 and M9 straps a net, 5 and 10 um aside      3.64 %  4.34 %
and M7 pairs every 5.4 um in place of 12.96 um           2.60 %  3.09 %
and a ROB SRAM grid of wide M5 and M6 every 2.16 um      2.40 %  2.47 %
and M6 straps every 4.32 um over the banks               1.84 %  2.36 %
=======================================================  ======  ======

The last is the grid in ``flow/espoo_tex/pdn.tcl``; the whole run read
1.95 % and 2.38 % (limit 2.5 %). The hot spot is the west block, which has
no VSS pad above it.

Results
=======

Flow figures come from the stage summaries
(``build/espoo_tex/*/espoo_tex_*_summary.rpt``); the final ones use the
extracted parasitics, read once for each corner.

==============================  ========  ========  ========  ========  =========
figure                          place2    cts1      grt1      route1    sign-off
==============================  ========  ========  ========  ========  =========
setup WNS at SS (ps)            +98.3     +8.9      +7.3      +22.5     +24.5
setup TNS at SS (ps)            0         0         0         0         0
hold WNS at SS (ps)                       +25.5     +33.5     +31.3     +28.1
hold WNS at FF (ps)                       +12.4     -5.1      +1.6      +2.0
clock mean SS / FF (ps)                   386 /     429 /     405 /     407 /
                                          229       260       251       253
skew SS / FF (ps)                         37.2 /    73.2 /    45.9 /    55.7
                                          39.2      77.2      53.9
port registers off the mean               12.2 /    8.2 /     10.6 /    18.4
SS / FF (ps)                              7.7       13.0      14.7
clock slew at registers (ps)              41.3      53.2      41.4      33.9 (TT)
overflow (gcell edges)                              0
router markers                                                0         0
cells                           20,045    25,533    28,493    28,493    28,493
cell area, taps included (um2)  4,027     4,287     4,513     4,513     4,449
utilization outside the banks   35.7 %    42.1 %    44.1 %    44.1 %
SLVT share                      8.5 %     7.6 %     10.4 %    10.4 %
==============================  ========  ========  ========  ========  =========

The place2 area is that of the top's cells and SRAMs; sign-off counts cells
without fill, decap and taps. The banks' registers sit 16 to 19 ps after the
top's mean at SS in the final layout (6 to 9 ps at FF).

Sign-off
========

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 132867 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    FAIL  gatesim      0 of 24 items passed
    SIGNOFF FAIL espoo_tex (not signed off): 27 passed; failed: gatesim, structure, record

- ``gatesim``: every netlist run stops at time 0 in the random and all-ones
  start states on the bank's assertion ``credit_overflow``, which is armed
  before any reset because the bank's ``rst_n`` comes from a top register.
- ``structure``: ``ahb_htrans[0]`` is never read.
- ``record``: ``runs/signoff.csv`` holds no figures of the top yet.

Power at the top counts all four banks, each with the 34.52 mW of the bank's
own sign-off run: 170.3 mW in all, of which 158.2 mW in macros (four banks at
34.52 mW and two ROB SRAMs at 10.06 mW, 6.06 mW by their Liberty and the 4 mW
that the limits add) and 12.1 mW in the top's cells. The drop analysis takes the same 170 mW.

Open
====

- The first whole run, on the layout before the grid and pin-edge changes,
  also failed hold at FF by 1.9 ps on two scan paths and the buffer check on
  ``scan_out[3]``, which the hclk chain's last flop drove directly; hold is
  now repaired with 20 ps in hand, and the scan stitch gives a bufferless scan
  output a buffer of its own.
- The check of the global route counts edges over the derated capacity; the
  spine ends within a track of it, and a full route can take several seeds.
- Flat timing across both levels was not run for this layout.
