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

The figures of this part come from route8 (layouts of release 1.2), flat timing of both levels with extracted parasitics (``6_final.spef`` for the top, ``l1_bank.spef`` on each bank instance) in the ``func`` mode, setup at SS and hold at FF, and the routed DEF (``espoo_tex.def``). 1744 drivers have no parasitics in the flat run.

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
     - M2 24, M3 15, M4 26, M5 13, M6 14, M7 8 (3397 um)
     - ``u_request_station_west``
     - 1
     - 0
     - 284.0
     - 76.7
   * - request, east pair
     - W to E
     - 52 and a valid per bank
     - M2 18, M3 6, M4 23, M5 7, M6 31, M7 16 (9499 um)
     - ``u_request_station_east``
     - 92
     - 0
     - 140.3
     - 144.1
   * - release, west pair
     - W to E
     - 6 and a valid per bank
     - M2 45, M3 40, M4 8, M5 7 (203 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 502.5
     - 57.9
   * - release, east pair
     - W to E
     - 6 and a valid per bank
     - M2 35, M3 7, M4 8, M5 6, M6 25, M7 20 (806 um)
     - ``u_request_station_east``
     - 0
     - 0
     - 342.8
     - 123.5
   * - invalidate, west pair
     - W to E
     - 1 per bank
     - M2 25, M3 29, M4 0, M5 46 (20 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 543.8
     - 68.2
   * - invalidate, east pair
     - W to E
     - 1 per bank
     - M2 13, M3 10, M4 25, M5 6, M6 37, M7 9 (117 um)
     - ``u_request_station_east``
     - 0
     - 0
     - 363.0
     - 146.2
   * - grant, west pair
     - W to E
     - 1 per bank
     - M2 43, M3 11, M4 11, M5 1, M6 34, M7 1 (45 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 527.3
     - 72.4
   * - grant, east pair
     - W to E
     - 1 per bank
     - M2 15, M3 1, M4 4, M5 3, M6 43, M7 34 (335 um)
     - ``u_request_station_east``
     - 1
     - 0
     - 172.1
     - 154.1
   * - dispatch credit, west pair
     - E to W
     - 1 per bank
     - M2 33, M3 49, M4 6, M5 12 (22 um)
     - ``u_return_station_west``
     - 0
     - 3
     - 563.2
     - 51.4
   * - dispatch credit, east pair
     - E to W
     - 1 per bank
     - M2 0, M3 3, M4 32, M5 5, M6 48, M7 12 (170 um)
     - ``u_return_station_east``
     - 0
     - 0
     - 558.5
     - 54.1
   * - miss credit, west pair
     - E to W
     - 1 per bank
     - M2 19, M3 5, M4 39, M5 5, M6 23, M7 9 (143 um)
     - ``u_fill_station_west``
     - 0
     - 0
     - 394.3
     - 102.7
   * - miss credit, east pair
     - E to W
     - 1 per bank
     - M2 4, M3 7, M4 31, M5 8, M6 40, M7 11 (211 um)
     - none
     - 2
     - 0
     - 340.9
     - 94.1
   * - fill, west pair
     - E to W
     - 264 and a valid per bank
     - M2 20, M3 8, M4 18, M5 7, M6 31, M7 17 (31696 um)
     - ``u_fill_station_west``
     - 287
     - 0
     - 150.8
     - 61.1
   * - fill, east pair
     - E to W
     - 264 and a valid per bank
     - M2 21, M3 4, M4 22, M5 5, M6 37, M7 11 (54212 um)
     - none
     - 401
     - 0
     - 170.0
     - 81.5
   * - return, west pair
     - E to W
     - 270 and a valid per bank
     - M2 30, M3 9, M4 14, M5 8, M6 22, M7 16 (31529 um)
     - ``u_return_station_west``
     - 158
     - 7
     - 191.1
     - 49.8
   * - return, east pair
     - E to W
     - 270 and a valid per bank
     - M2 31, M3 7, M4 26, M5 9, M6 20, M7 7 (31819 um)
     - ``u_return_station_east``
     - 287
     - 218
     - 164.1
     - 47.9
   * - miss, west pair
     - W to E
     - 40 and a valid per bank
     - M2 29, M3 9, M4 18, M5 3, M6 22, M7 19 (8931 um)
     - ``u_miss_station_west``
     - 119
     - 0
     - 278.5
     - 55.6
   * - miss, east pair
     - W to E
     - 40 and a valid per bank
     - M2 30, M3 8, M4 19, M5 11, M6 24, M7 8 (9666 um)
     - none
     - 144
     - 0
     - 323.5
     - 58.9
   * - want, west pair
     - E to W
     - 1 per bank
     - M2 19, M3 41, M4 38, M5 2 (39 um)
     - ``u_return_station_west``
     - 0
     - 2
     - 566.1
     - 57.9
   * - want, east pair
     - E to W
     - 1 per bank
     - M2 16, M3 4, M4 24, M5 7, M6 38, M7 11 (244 um)
     - ``u_return_station_east``
     - 0
     - 0
     - 510.1
     - 66.2
   * - hit and miss counts, west pair
     - E to W
     - 2 per bank
     - M2 5, M3 16, M4 23, M5 33, M6 21, M7 1 (59 um)
     - ``u_return_station_west``
     - 0
     - 3
     - 583.1
     - 46.1
   * - hit and miss counts, east pair
     - E to W
     - 2 per bank
     - M2 7, M3 3, M4 5, M5 4, M6 55, M7 26 (476 um)
     - ``u_return_station_east``
     - 1
     - 1
     - 549.2
     - 58.3

The tightest bus at SS is the request bus of the east pair with 140.3 ps of setup slack, and the tightest at FF the hit and miss counts bus of the west pair with 46.1 ps of hold slack.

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
     - 227.0
     - 59.3
     - 209.6 to 244.9
     - 55.6 to 62.9
   * - ``u_miss_station_west``
     - 82
     - 251.8
     - 59.1
     - 246.7 to 256.6
     - 55.6 to 62.6
   * - ``u_request_station_east``
     - 65
     - 261.5
     - 59.3
     - 257.9 to 265.6
     - 55.6 to 62.6
   * - ``u_request_station_west``
     - 65
     - 132.7
     - 59.4
     - 128.7 to 136.5
     - 55.6 to 62.9
   * - ``u_return_station_east``
     - 279
     - 287.6
     - 59.2
     - 267.6 to 304.5
     - 55.6 to 62.6
   * - ``u_return_station_west``
     - 279
     - 156.7
     - 59.2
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

The figures of this part come from route8 (layouts of release 1.2), flat timing of both levels with extracted parasitics (``6_final.spef`` for the top, ``l1_bank.spef`` on each bank instance) in the ``func`` mode, setup at SS and hold at FF, and the routed DEF (``espoo_tex.def``). 1744 drivers have no parasitics in the flat run.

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
     - 9600
     - 37.9 to 64.7
     - 54.4 to 64.0
     - 56.7 to 260.1
   * - return, west pair
     - M3
     - 2973
     - 32.9 to 66.5
     - -
     - 56.7 to 259.9
   * - return, west pair
     - M4
     - 4326
     - 32.9 to 74.7
     - 54.4 to 64.1
     - 56.8 to 259.5
   * - return, west pair
     - M5
     - 2426
     - 28.3 to 95.6
     - -
     - 56.8 to 258.2
   * - return, west pair
     - M6
     - 7006
     - 9.9 to 106.9
     - 19.1 to 97.9
     - 59.2 to 258.2
   * - return, west pair
     - M7
     - 5197
     - 9.9 to 106.9
     - -
     - 67.3 to 257.1
   * - fill, west pair
     - M2
     - 6234
     - 54.0 to 64.8
     - 54.4 to 64.3
     - 50.2 to 247.1
   * - fill, west pair
     - M3
     - 2443
     - 54.0 to 64.8
     - -
     - 50.2 to 246.2
   * - fill, west pair
     - M4
     - 5734
     - 54.1 to 64.7
     - 54.9 to 63.8
     - 50.2 to 245.6
   * - fill, west pair
     - M5
     - 2258
     - 54.0 to 64.8
     - -
     - 50.2 to 244.6
   * - fill, west pair
     - M6
     - 9708
     - 12.2 to 111.8
     - 25.1 to 96.5
     - 50.3 to 244.4
   * - fill, west pair
     - M7
     - 5319
     - 12.2 to 111.8
     - -
     - 50.3 to 241.1
   * - return, east pair
     - M2
     - 9729
     - 54.0 to 64.8
     - 56.0 to 63.1
     - 269.1 to 464.5
   * - return, east pair
     - M3
     - 2362
     - 54.0 to 64.8
     - -
     - 268.7 to 464.5
   * - return, east pair
     - M4
     - 8386
     - 54.1 to 64.7
     - 55.7 to 63.2
     - 268.7 to 464.6
   * - return, east pair
     - M5
     - 2796
     - 54.0 to 64.8
     - -
     - 268.7 to 464.6
   * - return, east pair
     - M6
     - 6432
     - 27.2 to 94.2
     - 42.6 to 78.4
     - 268.7 to 463.4
   * - return, east pair
     - M7
     - 2115
     - 27.2 to 94.2
     - -
     - 268.9 to 459.1
   * - fill, east pair
     - M2
     - 11316
     - 15.5 to 76.2
     - 54.3 to 64.4
     - 210.7 to 478.1
   * - fill, east pair
     - M3
     - 2408
     - 15.5 to 96.1
     - -
     - 210.6 to 478.6
   * - fill, east pair
     - M4
     - 11749
     - 17.1 to 96.1
     - 54.4 to 64.3
     - 209.5 to 478.6
   * - fill, east pair
     - M5
     - 2609
     - 17.1 to 96.1
     - -
     - 209.5 to 477.6
   * - fill, east pair
     - M6
     - 20007
     - 16.1 to 100.2
     - 36.8 to 77.8
     - 207.7 to 477.6
   * - fill, east pair
     - M7
     - 6123
     - 16.1 to 100.2
     - -
     - 207.7 to 477.6

The top's parasitics hold 1,116,534 coupling entries, each written once for each of its two nets, and 63,614 of them join a return net to a fill net. The capacitance between the buses, each entry counted once:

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
     - 13419
     - 1301
     - 416.73
   * - return, west pair
     - fill, east pair
     - 1193
     - 156
     - 40.07
   * - return, east pair
     - fill, east pair
     - 17195
     - 1885
     - 776.60

For scale, the total capacitance of each bus's nets on the top, and the part of it that is coupling to any other net:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bus
     - Nets
     - Total (fF)
     - Coupling (fF)
   * - fill, west pair
     - 796
     - 6366.07
     - 2746.85
   * - fill, east pair
     - 824
     - 11354.41
     - 5700.05
   * - return, west pair
     - 982
     - 6616.18
     - 2896.05
   * - return, east pair
     - 1321
     - 7093.70
     - 3526.60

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
     - 206.2
     - 191.1
     - 174.1
     - 49.4
     - 49.8
     - 50.1
   * - return, east pair
     - 182.2
     - 164.1
     - 142.0
     - 47.9
     - 47.9
     - 47.9
   * - fill, west pair
     - 151.7
     - 150.8
     - 115.1
     - 61.1
     - 61.1
     - 61.1
   * - fill, east pair
     - 179.6
     - 170.0
     - 152.5
     - 81.5
     - 81.5
     - 81.5

Doubling the coupling costs at most 35.7 ps of setup (fill, west pair), and removing it at most 0.4 ps of hold (return, west pair), and every bus keeps positive slack in every case.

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
