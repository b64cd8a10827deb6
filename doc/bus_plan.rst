=====================
ESPOO-TEX spine buses
=====================

The spine buses connect the west block of the top, the four ``l1_bank``
instances and the east block along the band of rows between the bank pairs.
Each bus leaves or enters a bank through pins on its spine edge and passes at
most one ``spine_station`` register on the way. The buses and their stations
are specified in *ESPOO-TEX design specification*, section Spine buses. This
note gives them as routed, with their timing across both levels. The split of
each bank port's period between the top and the bank is given in *ESPOO-TEX
port budgets*.

The tables in the two generated parts below are written by ``make bus-plan``
from flat timing of the final layouts, and each part names the layouts its
figures come from. The text around them is kept by hand.


Buses as routed
===============

Widths count the bank pins of one bank. Stations are the top instances whose
registers start or end the bus paths at the bank pins, and ``none`` means the
path runs from the east block straight to the bank (fill and miss credits of
the east pair) or from the bank straight to it (misses of the east pair).
Repeaters are the buffers and inverters inserted by the flow between the
station and the bank pins (every ``BUF`` or ``INV`` cell that is not in the
top's synthesized netlist, and every ``rebuffer``, ``split`` or ``wire``
cell), not counting the hold buffers, which are given on their own. A bus of a
pair counts each net and repeater common to both banks once. Layers give the
share of routed wire length on each layer and the total length. The slacks
are the worst over the bus's paths in both banks of the pair.

.. Generated part buses, written by make bus-plan. Edit flow/bus_plan.py, not this part.

The figures of this part come from route7 of both levels (bank layout of commit 0f2a6e9, top layout of commit 6e33610), flat timing of both levels with extracted parasitics (``6_final.spef`` for the top, ``l1_bank.spef`` on each bank instance) in the ``func`` mode, setup at SS and hold at FF, and the routed DEF (``espoo_tex.def``). 9 drivers have no parasitics in the flat run.

.. list-table::
   :header-rows: 1
   :widths: 15 6 11 24 14 8 7 7 7

   * - Bus
     - Dir
     - Width
     - Layers (% of wire)
     - Stations
     - Repeaters
     - Hold buffers
     - Setup SS (ps)
     - Hold FF (ps)
   * - request, west pair
     - W to E
     - 52 and a valid per bank
     - M2 24, M3 15, M4 23, M5 13, M6 14, M7 11 (3476 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 249.4
     - 84.1
   * - request, east pair
     - W to E
     - 52 and a valid per bank
     - M2 19, M3 6, M4 16, M5 6, M6 34, M7 19 (9839 um)
     - ``u_request_station_east``
     - 98
     - 0
     - 125.0
     - 146.0
   * - release, west pair
     - W to E
     - 6 and a valid per bank
     - M2 32, M3 30, M4 6, M5 9, M6 7, M7 16 (242 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 481.2
     - 79.0
   * - release, east pair
     - W to E
     - 6 and a valid per bank
     - M2 24, M3 9, M4 19, M5 6, M6 25, M7 17 (778 um)
     - ``u_request_station_east``
     - 0
     - 0
     - 311.2
     - 132.7
   * - invalidate, west pair
     - W to E
     - 1 per bank
     - M3 10, M4 37, M5 53 (20 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 561.1
     - 71.7
   * - invalidate, east pair
     - W to E
     - 1 per bank
     - M2 3, M3 1, M4 20, M5 9, M6 45, M7 21 (129 um)
     - ``u_request_station_east``
     - 0
     - 0
     - 402.4
     - 138.0
   * - grant, west pair
     - W to E
     - 1 per bank
     - M2 43, M3 14, M4 12, M5 4, M6 16, M7 11 (65 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 503.1
     - 82.3
   * - grant, east pair
     - W to E
     - 1 per bank
     - M2 35, M3 3, M4 3, M5 1, M6 32, M7 25 (296 um)
     - ``u_request_station_east``
     - 1
     - 0
     - 307.5
     - 127.5
   * - dispatch credit, west pair
     - E to W
     - 1 per bank
     - M2 34, M3 41, M4 16, M5 9 (16 um)
     - ``u_return_station_west``
     - 0
     - 3
     - 587.6
     - 61.9
   * - dispatch credit, east pair
     - E to W
     - 1 per bank
     - M2 0, M3 0, M4 10, M5 4, M6 59, M7 27 (241 um)
     - ``u_return_station_east``
     - 0
     - 0
     - 575.6
     - 53.7
   * - miss credit, west pair
     - E to W
     - 1 per bank
     - M2 41, M3 8, M4 29, M5 4, M6 12, M7 6 (149 um)
     - ``u_fill_station_west``
     - 0
     - 0
     - 410.2
     - 126.8
   * - miss credit, east pair
     - E to W
     - 1 per bank
     - M2 2, M3 10, M4 3, M5 13, M6 64, M7 9 (247 um)
     - none
     - 0
     - 0
     - 449.4
     - 118.1
   * - fill, west pair
     - E to W
     - 264 and a valid per bank
     - M2 20, M3 8, M4 17, M5 6, M6 31, M7 19 (32236 um)
     - ``u_fill_station_west``
     - 320
     - 0
     - 147.3
     - 58.3
   * - fill, east pair
     - E to W
     - 264 and a valid per bank
     - M2 20, M3 4, M4 22, M5 5, M6 38, M7 11 (54227 um)
     - none
     - 386
     - 0
     - 134.6
     - 98.2
   * - return, west pair
     - E to W
     - 270 and a valid per bank
     - M2 28, M3 8, M4 18, M5 8, M6 23, M7 14 (31361 um)
     - ``u_return_station_west``
     - 137
     - 9
     - 148.2
     - 52.0
   * - return, east pair
     - E to W
     - 270 and a valid per bank
     - M2 30, M3 7, M4 27, M5 8, M6 21, M7 7 (33307 um)
     - ``u_return_station_east``
     - 261
     - 47
     - 185.9
     - 37.3
   * - miss, west pair
     - W to E
     - 40 and a valid per bank
     - M2 27, M3 7, M4 13, M5 2, M6 32, M7 19 (8642 um)
     - ``u_miss_station_west``
     - 13
     - 0
     - 415.0
     - 60.9
   * - miss, east pair
     - W to E
     - 40 and a valid per bank
     - M2 27, M3 9, M4 22, M5 9, M6 24, M7 10 (9556 um)
     - none
     - 147
     - 0
     - 303.2
     - 40.2
   * - want, west pair
     - E to W
     - 1 per bank
     - M2 13, M3 27, M4 59, M5 2 (31 um)
     - ``u_return_station_west``
     - 0
     - 2
     - 581.3
     - 63.7
   * - want, east pair
     - E to W
     - 1 per bank
     - M2 11, M3 2, M4 11, M5 6, M6 58, M7 12 (239 um)
     - ``u_return_station_east``
     - 0
     - 0
     - 525.0
     - 73.6
   * - hit and miss counts, west pair
     - E to W
     - 2 per bank
     - M2 9, M3 32, M4 54, M5 5 (40 um)
     - ``u_return_station_west``
     - 0
     - 5
     - 591.7
     - 55.7
   * - hit and miss counts, east pair
     - E to W
     - 2 per bank
     - M2 2, M3 2, M4 10, M5 3, M6 57, M7 26 (540 um)
     - ``u_return_station_east``
     - 0
     - 0
     - 547.9
     - 59.0

The tightest bus at SS is the request bus of the east pair with 125.0 ps of setup slack, and the tightest at FF the return bus of the east pair with 37.3 ps of hold slack.

Each station's registers are placed as follows (origins in um, the mean and the extent):

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 20 20

   * - Station
     - Registers
     - x
     - y
     - x extent
     - y extent
   * - ``u_fill_station_west``
     - 268
     - 226.9
     - 59.3
     - 209.1 to 244.9
     - 55.6 to 62.6
   * - ``u_miss_station_west``
     - 82
     - 252.0
     - 59.2
     - 246.2 to 256.6
     - 55.6 to 62.9
   * - ``u_request_station_east``
     - 65
     - 261.5
     - 59.1
     - 257.9 to 265.6
     - 55.6 to 62.6
   * - ``u_request_station_west``
     - 65
     - 132.7
     - 59.1
     - 128.7 to 136.5
     - 55.6 to 62.9
   * - ``u_return_station_east``
     - 279
     - 287.5
     - 59.3
     - 268.0 to 304.4
     - 55.6 to 62.6
   * - ``u_return_station_west``
     - 279
     - 156.5
     - 59.3
     - 137.8 to 175.3
     - 55.6 to 62.9

.. End of generated part buses.

The stations are not placed midway along their buses, and most sit next to
the unit at the far end of the bus. A station's registers are not kept
together either, and the extents of most stations cover much of the strip.
So the east pair's request bus and the west pair's fill and miss buses cover
most of the strip between the station and the bank pins, and they carry the
most repeaters and wire.

The plan puts the long runs on M6 with M7 for the short runs down to the
stations and bank pins. The layer shares show that the router follows it only
in part, because M2 and M4 still carry a large share of most long buses, and
the short hops from a station to the bank next to it run mainly on M2 to M4.

Most repeaters of the return buses are hold buffers. A bank output comes
straight from a register and the return station is close, so the hold repair
pads these paths.


Where the return buses meet the fill bus
========================================

The two 256-bit return buses (one for each pair, from the banks to their
return station) and the 256-bit fill bus (from the fill entry in the east
block to the east pair and on through the west fill station to the west
pair) run in opposite directions along the same band of rows, on the same
layers. The return buses run mainly over their own pair, while the fill bus
spans the strip, so the fill nets pass the return nets of both pairs.

The timer cannot tell the delay that one bus's switching adds to the other.
It grounds every coupling capacitance of the parasitics at its full value,
and it has no crosstalk analysis. We therefore bound the effect with two
copies of the top's parasitics, one with every coupling entry between a
return net and a fill net removed and one with those entries doubled, and
time each copy flat at both corners. Removing the coupling stands for the
other bus switching the same way at the same time, and doubling it for the
other bus switching the opposite way (a Miller factor of 2). The grounded
value is what sign-off times. Setup is hurt most by the doubled case and hold
by the removed case.

.. Generated part coupling, written by make bus-plan. Edit flow/bus_plan.py, not this part.

The figures of this part come from route7 of both levels (bank layout of commit 0f2a6e9, top layout of commit 6e33610), flat timing of both levels with extracted parasitics (``6_final.spef`` for the top, ``l1_bank.spef`` on each bank instance) in the ``func`` mode, setup at SS and hold at FF, and the routed DEF (``espoo_tex.def``). 9 drivers have no parasitics in the flat run.

The wires of the two buses on each layer, from the routed DEF (lengths and extents in um, the band holding the middle 90% of the length of a layer's horizontal wires):

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 20 18 20

   * - Bus
     - Layer
     - Length
     - y extent
     - y band
     - x extent
   * - return, west pair
     - M2
     - 8870
     - 54.0 to 74.4
     - 54.5 to 64.5
     - 56.9 to 259.9
   * - return, west pair
     - M3
     - 2617
     - 42.2 to 79.0
     - -
     - 56.9 to 259.6
   * - return, west pair
     - M4
     - 5604
     - 42.2 to 79.0
     - 54.4 to 64.4
     - 56.8 to 259.5
   * - return, west pair
     - M5
     - 2462
     - 42.0 to 79.8
     - -
     - 56.8 to 259.4
   * - return, west pair
     - M6
     - 7330
     - 12.5 to 103.9
     - 24.7 to 88.2
     - 57.1 to 258.1
   * - return, west pair
     - M7
     - 4479
     - 12.5 to 103.9
     - -
     - 58.7 to 256.6
   * - fill, west pair
     - M2
     - 6342
     - 54.0 to 64.8
     - 54.4 to 64.0
     - 50.2 to 246.7
   * - fill, west pair
     - M3
     - 2454
     - 54.0 to 64.8
     - -
     - 50.2 to 246.2
   * - fill, west pair
     - M4
     - 5446
     - 54.1 to 64.7
     - 54.9 to 64.0
     - 50.2 to 244.9
   * - fill, west pair
     - M5
     - 2046
     - 54.0 to 64.8
     - -
     - 50.2 to 244.6
   * - fill, west pair
     - M6
     - 9858
     - 14.9 to 105.2
     - 24.8 to 96.0
     - 50.9 to 241.3
   * - fill, west pair
     - M7
     - 6091
     - 14.9 to 105.2
     - -
     - 50.9 to 241.3
   * - return, east pair
     - M2
     - 9888
     - 54.0 to 64.8
     - 55.2 to 63.0
     - 269.0 to 464.6
   * - return, east pair
     - M3
     - 2329
     - 54.0 to 64.8
     - -
     - 269.0 to 464.6
   * - return, east pair
     - M4
     - 8997
     - 54.1 to 64.7
     - 55.5 to 63.4
     - 269.2 to 464.6
   * - return, east pair
     - M5
     - 2827
     - 54.0 to 64.8
     - -
     - 270.2 to 464.6
   * - return, east pair
     - M6
     - 7085
     - 30.0 to 94.7
     - 46.3 to 77.5
     - 270.4 to 464.3
   * - return, east pair
     - M7
     - 2180
     - 30.0 to 94.7
     - -
     - 271.5 to 436.2
   * - fill, east pair
     - M2
     - 10946
     - 17.2 to 77.0
     - 54.3 to 64.6
     - 210.1 to 478.4
   * - fill, east pair
     - M3
     - 2340
     - 15.8 to 84.4
     - -
     - 210.1 to 478.6
   * - fill, east pair
     - M4
     - 11886
     - 15.8 to 84.4
     - 54.4 to 64.5
     - 210.6 to 478.6
   * - fill, east pair
     - M5
     - 2610
     - 15.8 to 85.7
     - -
     - 210.6 to 477.6
   * - fill, east pair
     - M6
     - 20390
     - 17.7 to 100.0
     - 33.7 to 78.9
     - 210.6 to 477.6
   * - fill, east pair
     - M7
     - 6054
     - 17.7 to 100.0
     - -
     - 211.9 to 476.8

The top's parasitics hold 1,100,152 coupling entries, each written once for each of its two nets, and 62,560 of them join a return net to a fill net. The capacitance between the buses, each entry counted once:

.. list-table::
   :header-rows: 1
   :widths: 24 24 14 14 24

   * - Return bus
     - Fill bus
     - Entries
     - Net pairs
     - Coupling (fF)
   * - return, west pair
     - fill, west pair
     - 12514
     - 1302
     - 394.16
   * - return, west pair
     - fill, east pair
     - 1128
     - 164
     - 42.96
   * - return, east pair
     - fill, east pair
     - 17638
     - 1974
     - 816.60

For scale, the total capacitance of each bus's nets on the top, and the part of it that is coupling to any other net:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bus
     - Nets
     - Total (fF)
     - Coupling (fF)
   * - fill, west pair
     - 816
     - 6334.29
     - 2742.00
   * - fill, east pair
     - 838
     - 11385.84
     - 5852.18
   * - return, west pair
     - 963
     - 6598.42
     - 2958.15
   * - return, east pair
     - 1125
     - 7451.45
     - 3803.16

Worst slack of each bus with the coupling between the two buses removed, as extracted (grounded at its full value), and doubled, in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Bus
     - Setup, removed
     - Setup, grounded
     - Setup, doubled
     - Hold, removed
     - Hold, grounded
     - Hold, doubled
   * - return, west pair
     - 163.1
     - 148.2
     - 110.7
     - 52.0
     - 52.0
     - 52.0
   * - return, east pair
     - 198.5
     - 185.9
     - 120.2
     - 35.9
     - 37.3
     - 37.3
   * - fill, west pair
     - 157.4
     - 147.3
     - 97.7
     - 58.3
     - 58.3
     - 58.3
   * - fill, east pair
     - 161.3
     - 134.6
     - 110.0
     - 96.0
     - 98.2
     - 100.6

Doubling the coupling costs at most 65.7 ps of setup (return, east pair), and removing it at most 2.2 ps of hold (fill, east pair), and every bus keeps positive slack in every case.

.. End of generated part coupling.


Method
======

The report script (``flow/checks/bus_report.tcl``) reads the same inputs as
the flat timing check: the routed netlist and parasitics of the top, the
bank's netlist and parasitics from its views for each instance, and the
``func`` constraints with propagated clocks. For each bank and bus it finds
the path ends through the bus's pins, one per endpoint, and takes the worst
slack, and it traces the cone from the pins to the first registers on the
top's side for the stations, repeaters and nets. Wire lengths, layers and
extents come from the ``ROUTED`` and ``NEW`` segments of those nets in the
top's routed DEF, and station positions from its ``COMPONENTS``. The coupling
copies are made by ``flow/bus_plan.py``, which finds the coupling entries of
the top's parasitics whose two nodes belong to a return net and a fill net,
and removes or doubles them on both nets along with each net's total.

What was not checked:

- The SRAMs have a typical view only, derated by 10% at SS and FF. No bus
  path passes through an SRAM, but the bank's internal paths behind the
  port registers do.
- The ``shift`` mode is not reported here. The flat timing check covers it.
- A net that also feeds another branch is counted whole. The east pair's
  fill nets include the run on to the west fill station.
- The hierarchical pin is no timing point, so the net that crosses the bank
  boundary counts with the top.
- Coupling inside the banks and between a bus and the bank's own wires under
  it is left as extracted, because only the top's parasitics are copied.
