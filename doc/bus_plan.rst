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

The figures of this part come from release1.5, the layouts of commit 05e8131 (bank DEF aabf8443..., top DEF df6ec8d0...), flat timing of both levels with extracted parasitics (``6_final.spef`` for the top, ``l1_bank.spef`` on each bank instance) in the ``func`` mode, setup at SS and hold at FF, and the routed DEF (``espoo_tex.def``). 1760 drivers have no parasitics in the flat run.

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
     - M2 19, M3 14, M4 26, M5 13, M6 17, M7 11 (3502 um)
     - ``u_request_station_west``
     - 8
     - 0
     - 189.6
     - 90.1
   * - request, east pair
     - W to E
     - 52 and a valid per bank
     - M2 18, M3 7, M4 24, M5 7, M6 28, M7 16 (9601 um)
     - ``u_request_station_east``
     - 87
     - 0
     - 188.5
     - 120.6
   * - release, west pair
     - W to E
     - 6 and a valid per bank
     - M2 30, M3 29, M4 9, M5 13, M6 12, M7 6 (244 um)
     - ``u_request_station_west``
     - 1
     - 0
     - 435.2
     - 82.1
   * - release, east pair
     - W to E
     - 6 and a valid per bank
     - M2 27, M3 10, M4 10, M5 4, M6 26, M7 23 (862 um)
     - ``u_request_station_east``
     - 0
     - 0
     - 334.8
     - 129.4
   * - invalidate, west pair
     - W to E
     - 1 per bank
     - M2 31, M3 14, M4 5, M5 50 (22 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 503.4
     - 89.4
   * - invalidate, east pair
     - W to E
     - 1 per bank
     - M2 22, M3 8, M4 53, M5 14, M6 4 (120 um)
     - ``u_request_station_east``
     - 0
     - 0
     - 329.7
     - 165.4
   * - grant, west pair
     - W to E
     - 1 per bank
     - M2 48, M3 13, M4 38, M5 1 (48 um)
     - ``u_request_station_west``
     - 0
     - 0
     - 481.2
     - 88.7
   * - grant, east pair
     - W to E
     - 1 per bank
     - M2 52, M3 6, M4 21, M5 0, M6 18, M7 2 (229 um)
     - ``u_request_station_east``
     - 0
     - 0
     - 305.6
     - 130.2
   * - dispatch credit, west pair
     - E to W
     - 1 per bank
     - M2 19, M3 62, M4 15, M5 4 (15 um)
     - ``u_return_station_west``
     - 0
     - 4
     - 564.6
     - 53.0
   * - dispatch credit, east pair
     - E to W
     - 1 per bank
     - M2 1, M3 3, M4 16, M5 7, M6 55, M7 19 (200 um)
     - ``u_return_station_east``
     - 0
     - 3
     - 498.1
     - 77.5
   * - miss credit, west pair
     - E to W
     - 1 per bank
     - M2 35, M3 6, M4 3, M5 1, M6 28, M7 27 (151 um)
     - ``u_fill_station_west``
     - 0
     - 0
     - 385.2
     - 106.3
   * - miss credit, east pair
     - E to W
     - 1 per bank
     - M2 2, M3 2, M4 8, M5 3, M6 60, M7 25 (227 um)
     - none
     - 1
     - 0
     - 413.8
     - 119.0
   * - fill, west pair
     - E to W
     - 264 and a valid per bank
     - M2 21, M3 9, M4 20, M5 8, M6 28, M7 14 (31139 um)
     - ``u_fill_station_west``
     - 303
     - 0
     - 152.4
     - 69.9
   * - fill, east pair
     - E to W
     - 264 and a valid per bank
     - M2 23, M3 6, M4 23, M5 6, M6 32, M7 10 (53515 um)
     - none
     - 432
     - 0
     - 135.8
     - 85.4
   * - return, west pair
     - E to W
     - 270 and a valid per bank
     - M2 29, M3 9, M4 21, M5 7, M6 20, M7 14 (32297 um)
     - ``u_return_station_west``
     - 224
     - 30
     - 162.3
     - 53.4
   * - return, east pair
     - E to W
     - 270 and a valid per bank
     - M2 29, M3 9, M4 25, M5 8, M6 21, M7 8 (35905 um)
     - ``u_return_station_east``
     - 361
     - 249
     - 159.6
     - 64.5
   * - miss, west pair
     - W to E
     - 40 and a valid per bank
     - M2 23, M3 7, M4 16, M5 4, M6 27, M7 23 (9430 um)
     - ``u_miss_station_west``
     - 108
     - 0
     - 310.9
     - 53.1
   * - miss, east pair
     - W to E
     - 40 and a valid per bank
     - M2 22, M3 9, M4 20, M5 11, M6 26, M7 12 (10090 um)
     - none
     - 162
     - 1
     - 260.2
     - 50.2
   * - want, west pair
     - E to W
     - 1 per bank
     - M2 29, M3 48, M4 22, M5 2 (43 um)
     - ``u_return_station_west``
     - 0
     - 7
     - 509.8
     - 64.2
   * - want, east pair
     - E to W
     - 1 per bank
     - M2 53, M3 10, M4 12, M5 2, M6 17, M7 6 (239 um)
     - ``u_return_station_east``
     - 1
     - 2
     - 415.2
     - 74.7
   * - hit and miss counts, west pair
     - E to W
     - 2 per bank
     - M2 22, M3 53, M4 16, M5 9 (34 um)
     - ``u_return_station_west``
     - 0
     - 11
     - 536.6
     - 56.2
   * - hit and miss counts, east pair
     - E to W
     - 2 per bank
     - M2 18, M3 4, M4 4, M5 3, M6 48, M7 24 (506 um)
     - ``u_return_station_east``
     - 1
     - 8
     - 426.3
     - 81.0

The tightest bus at SS is the fill bus of the east pair with 135.8 ps of setup slack, and the tightest at FF the miss bus of the east pair with 50.2 ps of hold slack.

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
     - 55.6 to 62.6
   * - ``u_miss_station_west``
     - 82
     - 252.2
     - 59.3
     - 246.7 to 256.6
     - 55.6 to 62.9
   * - ``u_request_station_east``
     - 65
     - 261.4
     - 59.3
     - 257.9 to 265.6
     - 55.6 to 62.9
   * - ``u_request_station_west``
     - 65
     - 132.6
     - 59.5
     - 128.7 to 136.5
     - 55.9 to 62.9
   * - ``u_return_station_east``
     - 279
     - 286.4
     - 59.3
     - 267.4 to 304.5
     - 55.6 to 62.9
   * - ``u_return_station_west``
     - 279
     - 156.6
     - 59.3
     - 137.8 to 175.3
     - 55.6 to 62.9

.. End of generated part buses.

The stations are not placed midway along their buses. The west pair's
stations stand over the west pair, and the east pair's request and return
stations at the west end of the east pair, next to the pair channel. Each
station's registers stay in the spine rows and spread over at most 38 um in
x. The fill and return buses, 256 bits wide, carry most of the repeaters and
wire. Of the narrow buses, the east pair's request bus and the two miss
buses carry the most.

The plan puts the long runs on M6 with M7 for the short runs down to the
stations and bank pins. The layer shares show that the router follows it only
in part, because M2 and M4 still carry a large share of most long buses, and
the short hops from a station to the bank next to it run mainly on M2 to M4.

Most of the hold buffers on the buses are on the return buses, above all on
the east pair's. A bank output comes straight from a register and the return
station is close, so the hold repair pads these paths.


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

The figures of this part come from release1.5, the layouts of commit 05e8131 (bank DEF aabf8443..., top DEF df6ec8d0...), flat timing of both levels with extracted parasitics (``6_final.spef`` for the top, ``l1_bank.spef`` on each bank instance) in the ``func`` mode, setup at SS and hold at FF, and the routed DEF (``espoo_tex.def``). 1760 drivers have no parasitics in the flat run.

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
     - 9476
     - 54.0 to 64.8
     - 54.9 to 64.4
     - 57.1 to 253.8
   * - return, west pair
     - M3
     - 2982
     - 54.0 to 64.8
     - -
     - 57.1 to 253.7
   * - return, west pair
     - M4
     - 6697
     - 54.1 to 64.7
     - 54.6 to 64.5
     - 56.8 to 253.7
   * - return, west pair
     - M5
     - 2368
     - 54.0 to 64.8
     - -
     - 56.8 to 252.6
   * - return, west pair
     - M6
     - 6336
     - 18.4 to 103.7
     - 27.5 to 96.0
     - 56.8 to 252.6
   * - return, west pair
     - M7
     - 4438
     - 18.4 to 103.7
     - -
     - 58.3 to 252.3
   * - fill, west pair
     - M2
     - 6668
     - 54.0 to 64.8
     - 54.4 to 63.8
     - 50.2 to 245.5
   * - fill, west pair
     - M3
     - 2885
     - 54.0 to 64.8
     - -
     - 50.2 to 247.2
   * - fill, west pair
     - M4
     - 6103
     - 54.1 to 64.7
     - 54.6 to 64.0
     - 50.2 to 247.2
   * - fill, west pair
     - M5
     - 2380
     - 54.0 to 64.8
     - -
     - 50.2 to 246.0
   * - fill, west pair
     - M6
     - 8804
     - 19.1 to 107.8
     - 29.5 to 96.6
     - 50.7 to 246.0
   * - fill, west pair
     - M7
     - 4300
     - 19.1 to 107.8
     - -
     - 50.7 to 245.1
   * - return, east pair
     - M2
     - 10384
     - 54.0 to 64.8
     - 56.1 to 63.9
     - 268.9 to 464.6
   * - return, east pair
     - M3
     - 3207
     - 54.0 to 64.8
     - -
     - 268.4 to 464.6
   * - return, east pair
     - M4
     - 9024
     - 54.1 to 64.7
     - 55.9 to 64.0
     - 268.4 to 464.6
   * - return, east pair
     - M5
     - 2881
     - 54.0 to 64.8
     - -
     - 269.1 to 464.6
   * - return, east pair
     - M6
     - 7481
     - 24.1 to 98.7
     - 48.4 to 85.6
     - 269.1 to 464.1
   * - return, east pair
     - M7
     - 2927
     - 24.1 to 98.7
     - -
     - 270.2 to 462.5
   * - fill, east pair
     - M2
     - 12219
     - 35.3 to 82.9
     - 54.1 to 64.1
     - 210.7 to 478.6
   * - fill, east pair
     - M3
     - 3014
     - 20.1 to 100.1
     - -
     - 209.6 to 478.6
   * - fill, east pair
     - M4
     - 12488
     - 20.1 to 100.1
     - 54.2 to 64.3
     - 208.9 to 478.6
   * - fill, east pair
     - M5
     - 3046
     - 20.1 to 100.2
     - -
     - 208.9 to 478.3
   * - fill, east pair
     - M6
     - 17299
     - 14.5 to 100.7
     - 32.2 to 72.3
     - 208.3 to 477.0
   * - fill, east pair
     - M7
     - 5449
     - 14.5 to 100.7
     - -
     - 208.3 to 472.1

The top's parasitics hold 1,179,182 coupling entries, each written once for each of its two nets, and 71,170 of them join a return net to a fill net. The capacitance between the buses, each entry counted once:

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
     - 15808
     - 1652
     - 528.37
   * - return, west pair
     - fill, east pair
     - 666
     - 112
     - 31.05
   * - return, east pair
     - fill, east pair
     - 19111
     - 2201
     - 825.61

For scale, the total capacitance of each bus's nets on the top, and the part of it that is coupling to any other net:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bus
     - Nets
     - Total (fF)
     - Coupling (fF)
   * - fill, west pair
     - 787
     - 6533.47
     - 2925.23
   * - fill, east pair
     - 880
     - 11675.82
     - 5900.10
   * - return, west pair
     - 1070
     - 7076.28
     - 3293.26
   * - return, east pair
     - 1426
     - 8029.33
     - 3865.88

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
     - 180.0
     - 162.3
     - 144.6
     - 50.2
     - 53.4
     - 56.5
   * - return, east pair
     - 183.3
     - 159.6
     - 113.4
     - 63.2
     - 64.5
     - 65.9
   * - fill, west pair
     - 176.1
     - 152.4
     - 102.9
     - 69.9
     - 69.9
     - 69.9
   * - fill, east pair
     - 137.5
     - 135.8
     - 124.5
     - 85.4
     - 85.4
     - 85.4

Doubling the coupling costs at most 49.5 ps of setup (fill, west pair), and removing it at most 3.2 ps of hold (return, west pair), and every bus keeps positive slack in every case.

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
