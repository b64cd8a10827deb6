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

The figures of this part come from release1.3, a clean checkout of 6b5217e, flat timing of both levels with extracted parasitics (``6_final.spef`` for the top, ``l1_bank.spef`` on each bank instance) in the ``func`` mode, setup at SS and hold at FF, and the routed DEF (``espoo_tex.def``). 1748 drivers have no parasitics in the flat run.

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
     - M2 23, M3 13, M4 22, M5 14, M6 16, M7 11 (3439 um)
     - ``u_request_station_west``
     - 5
     - 0
     - 275.4
     - 76.0
   * - request, east pair
     - W to E
     - 52 and a valid per bank
     - M2 20, M3 6, M4 20, M5 8, M6 33, M7 14 (9264 um)
     - ``u_request_station_east``
     - 95
     - 0
     - 168.3
     - 105.6
   * - release, west pair
     - W to E
     - 6 and a valid per bank
     - M2 27, M3 36, M4 23, M5 7, M6 6, M7 1 (229 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 467.8
     - 63.0
   * - release, east pair
     - W to E
     - 6 and a valid per bank
     - M2 13, M3 9, M4 19, M5 7, M6 32, M7 20 (855 um)
     - ``u_request_station_east``
     - 6
     - 0
     - 281.8
     - 107.8
   * - invalidate, west pair
     - W to E
     - 1 per bank
     - M2 9, M3 21, M4 50, M5 20 (38 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 513.3
     - 84.4
   * - invalidate, east pair
     - W to E
     - 1 per bank
     - M2 62, M3 11, M4 19, M5 7, M6 2 (111 um)
     - ``u_request_station_east``
     - 0
     - 0
     - 420.2
     - 137.2
   * - grant, west pair
     - W to E
     - 1 per bank
     - M2 24, M3 22, M4 52, M5 2 (59 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 510.7
     - 74.4
   * - grant, east pair
     - W to E
     - 1 per bank
     - M2 33, M3 6, M4 17, M5 3, M6 30, M7 11 (259 um)
     - ``u_request_station_east``
     - 1
     - 0
     - 358.9
     - 132.7
   * - dispatch credit, west pair
     - E to W
     - 1 per bank
     - M2 20, M3 55, M4 20, M5 5 (24 um)
     - ``u_return_station_west``
     - 0
     - 5
     - 524.9
     - 81.3
   * - dispatch credit, east pair
     - E to W
     - 1 per bank
     - M2 11, M3 6, M4 15, M5 2, M6 53, M7 13 (174 um)
     - ``u_return_station_east``
     - 0
     - 0
     - 529.0
     - 71.3
   * - miss credit, west pair
     - E to W
     - 1 per bank
     - M2 58, M3 11, M4 24, M5 1, M6 6, M7 0 (121 um)
     - ``u_fill_station_west``
     - 0
     - 0
     - 425.9
     - 111.2
   * - miss credit, east pair
     - E to W
     - 1 per bank
     - M2 1, M3 5, M4 2, M5 7, M6 64, M7 22 (247 um)
     - none
     - 0
     - 0
     - 456.3
     - 93.4
   * - fill, west pair
     - E to W
     - 264 and a valid per bank
     - M2 19, M3 8, M4 19, M5 8, M6 31, M7 15 (31205 um)
     - ``u_fill_station_west``
     - 287
     - 0
     - 165.9
     - 61.3
   * - fill, east pair
     - E to W
     - 264 and a valid per bank
     - M2 21, M3 4, M4 23, M5 6, M6 36, M7 10 (50098 um)
     - none
     - 387
     - 0
     - 167.2
     - 62.6
   * - return, west pair
     - E to W
     - 270 and a valid per bank
     - M2 26, M3 10, M4 23, M5 8, M6 20, M7 13 (30967 um)
     - ``u_return_station_west``
     - 247
     - 16
     - 164.4
     - 55.8
   * - return, east pair
     - E to W
     - 270 and a valid per bank
     - M2 24, M3 7, M4 28, M5 10, M6 25, M7 6 (32233 um)
     - ``u_return_station_east``
     - 300
     - 80
     - 178.8
     - 49.6
   * - miss, west pair
     - W to E
     - 40 and a valid per bank
     - M2 18, M3 7, M4 16, M5 5, M6 33, M7 21 (9197 um)
     - ``u_miss_station_west``
     - 96
     - 1
     - 322.3
     - 56.0
   * - miss, east pair
     - W to E
     - 40 and a valid per bank
     - M2 19, M3 9, M4 24, M5 10, M6 29, M7 10 (9614 um)
     - none
     - 160
     - 0
     - 334.1
     - 45.6
   * - want, west pair
     - E to W
     - 1 per bank
     - M2 44, M3 37, M4 17, M5 2 (35 um)
     - ``u_return_station_west``
     - 0
     - 4
     - 526.1
     - 77.7
   * - want, east pair
     - E to W
     - 1 per bank
     - M2 27, M3 3, M4 26, M5 6, M6 30, M7 9 (228 um)
     - ``u_return_station_east``
     - 0
     - 0
     - 535.4
     - 74.4
   * - hit and miss counts, west pair
     - E to W
     - 2 per bank
     - M2 23, M3 26, M4 24, M5 27 (62 um)
     - ``u_return_station_west``
     - 0
     - 10
     - 507.6
     - 72.7
   * - hit and miss counts, east pair
     - E to W
     - 2 per bank
     - M2 18, M3 4, M4 25, M5 4, M6 37, M7 11 (445 um)
     - ``u_return_station_east``
     - 1
     - 0
     - 537.3
     - 75.1

The tightest bus at SS is the return bus of the west pair with 164.4 ps of setup slack, and the tightest at FF the miss bus of the east pair with 45.6 ps of hold slack.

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
     - 226.7
     - 59.3
     - 209.6 to 244.7
     - 55.6 to 62.9
   * - ``u_miss_station_west``
     - 82
     - 251.9
     - 59.3
     - 246.8 to 256.6
     - 55.6 to 62.6
   * - ``u_request_station_east``
     - 65
     - 261.6
     - 59.3
     - 257.9 to 265.6
     - 55.6 to 62.6
   * - ``u_request_station_west``
     - 65
     - 132.8
     - 59.3
     - 128.7 to 136.5
     - 55.6 to 62.9
   * - ``u_return_station_east``
     - 279
     - 287.2
     - 59.2
     - 267.5 to 304.5
     - 55.6 to 62.9
   * - ``u_return_station_west``
     - 279
     - 156.8
     - 59.2
     - 137.8 to 175.3
     - 55.6 to 62.6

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

The figures of this part come from release1.3, a clean checkout of 6b5217e, flat timing of both levels with extracted parasitics (``6_final.spef`` for the top, ``l1_bank.spef`` on each bank instance) in the ``func`` mode, setup at SS and hold at FF, and the routed DEF (``espoo_tex.def``). 1748 drivers have no parasitics in the flat run.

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
     - 8056
     - 40.6 to 64.8
     - 54.7 to 64.3
     - 57.2 to 255.6
   * - return, west pair
     - M3
     - 3109
     - 40.3 to 64.8
     - -
     - 57.2 to 255.6
   * - return, west pair
     - M4
     - 6977
     - 40.3 to 64.7
     - 54.5 to 64.2
     - 56.8 to 256.0
   * - return, west pair
     - M5
     - 2460
     - 33.9 to 64.8
     - -
     - 56.8 to 256.0
   * - return, west pair
     - M6
     - 6334
     - 16.3 to 107.0
     - 25.6 to 93.8
     - 56.8 to 256.0
   * - return, west pair
     - M7
     - 4031
     - 16.3 to 107.0
     - -
     - 56.9 to 255.4
   * - fill, west pair
     - M2
     - 5808
     - 54.0 to 64.8
     - 54.8 to 63.9
     - 50.3 to 258.1
   * - fill, west pair
     - M3
     - 2535
     - 54.0 to 64.8
     - -
     - 50.3 to 246.0
   * - fill, west pair
     - M4
     - 5926
     - 54.1 to 64.7
     - 54.7 to 63.7
     - 50.2 to 245.3
   * - fill, west pair
     - M5
     - 2521
     - 54.0 to 64.8
     - -
     - 50.2 to 244.6
   * - fill, west pair
     - M6
     - 9662
     - 18.6 to 108.4
     - 28.8 to 97.9
     - 50.4 to 233.3
   * - fill, west pair
     - M7
     - 4753
     - 18.6 to 108.4
     - -
     - 50.6 to 233.3
   * - return, east pair
     - M2
     - 7849
     - 54.0 to 64.8
     - 55.8 to 63.5
     - 268.6 to 464.5
   * - return, east pair
     - M3
     - 2244
     - 54.0 to 64.8
     - -
     - 269.0 to 464.5
   * - return, east pair
     - M4
     - 9103
     - 54.1 to 64.7
     - 56.1 to 63.7
     - 269.0 to 464.6
   * - return, east pair
     - M5
     - 3156
     - 54.0 to 64.8
     - -
     - 269.0 to 464.6
   * - return, east pair
     - M6
     - 7941
     - 32.5 to 96.3
     - 51.0 to 77.2
     - 268.2 to 461.0
   * - return, east pair
     - M7
     - 1940
     - 32.5 to 96.3
     - -
     - 268.2 to 441.1
   * - fill, east pair
     - M2
     - 10360
     - 31.6 to 83.3
     - 54.2 to 64.3
     - 210.6 to 478.6
   * - fill, east pair
     - M3
     - 2128
     - 15.5 to 83.3
     - -
     - 210.6 to 478.7
   * - fill, east pair
     - M4
     - 11648
     - 15.5 to 83.0
     - 54.2 to 64.5
     - 210.5 to 478.7
   * - fill, east pair
     - M5
     - 3161
     - 15.5 to 99.2
     - -
     - 210.5 to 477.9
   * - fill, east pair
     - M6
     - 17881
     - 18.6 to 99.2
     - 40.6 to 72.9
     - 209.2 to 477.4
   * - fill, east pair
     - M7
     - 4921
     - 18.6 to 99.2
     - -
     - 209.2 to 476.4

The top's parasitics hold 1,151,986 coupling entries, each written once for each of its two nets, and 60,928 of them join a return net to a fill net. The capacitance between the buses, each entry counted once:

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
     - 13163
     - 1512
     - 470.68
   * - return, west pair
     - fill, east pair
     - 794
     - 124
     - 27.91
   * - return, east pair
     - fill, east pair
     - 16507
     - 2063
     - 762.22

For scale, the total capacitance of each bus's nets on the top, and the part of it that is coupling to any other net:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bus
     - Nets
     - Total (fF)
     - Coupling (fF)
   * - fill, west pair
     - 791
     - 6534.04
     - 2943.73
   * - fill, east pair
     - 846
     - 11022.91
     - 5718.53
   * - return, west pair
     - 1079
     - 6663.37
     - 2963.14
   * - return, east pair
     - 1198
     - 7183.69
     - 3596.99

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
     - 190.3
     - 164.4
     - 132.0
     - 55.5
     - 55.8
     - 56.2
   * - return, east pair
     - 213.7
     - 178.8
     - 125.8
     - 49.6
     - 49.6
     - 49.6
   * - fill, west pair
     - 202.6
     - 165.9
     - 83.6
     - 61.3
     - 61.3
     - 61.3
   * - fill, east pair
     - 187.7
     - 167.2
     - 119.8
     - 62.6
     - 62.6
     - 62.6

Doubling the coupling costs at most 82.3 ps of setup (fill, west pair), and removing it at most 0.3 ps of hold (return, west pair), and every bus keeps positive slack in every case.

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
