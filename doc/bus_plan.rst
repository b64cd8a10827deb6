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

The figures of this part come from route1 (layouts of commit 10c34e3, snapshot), flat timing of both levels with extracted parasitics (``6_final.spef`` for the top, ``l1_bank.spef`` on each bank instance) in the ``func`` mode, setup at SS and hold at FF, and the routed DEF (``espoo_tex.def``). 43 drivers have no parasitics in the flat run.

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
     - M2 57, M3 11, M4 19, M5 3, M6 6, M7 3 (6545 um)
     - ``u_request_station_west``
     - 59
     - 0
     - 209.9
     - 122.4
   * - request, east pair
     - W to E
     - 52 and a valid per bank
     - M2 9, M3 2, M4 20, M5 4, M6 49, M7 16 (21469 um)
     - ``u_request_station_east``
     - 224
     - 0
     - 151.2
     - 203.4
   * - release, west pair
     - W to E
     - 6 and a valid per bank
     - M2 61, M3 11, M4 19, M5 3, M6 5, M7 2 (811 um)
     - ``u_request_station_west``
     - 9
     - 0
     - 291.8
     - 124.9
   * - release, east pair
     - W to E
     - 6 and a valid per bank
     - M2 10, M3 2, M4 20, M5 4, M6 48, M7 16 (3059 um)
     - ``u_request_station_east``
     - 29
     - 0
     - 195.5
     - 214.3
   * - invalidate, west pair
     - W to E
     - 1 per bank
     - M2 55, M3 9, M4 5, M5 1, M6 27, M7 3 (159 um)
     - ``u_request_station_west``
     - 2
     - 0
     - 333.0
     - 174.6
   * - invalidate, east pair
     - W to E
     - 1 per bank
     - M2 0, M3 2, M4 16, M5 7, M6 65, M7 10 (434 um)
     - ``u_request_station_east``
     - 4
     - 0
     - 194.4
     - 249.5
   * - grant, west pair
     - W to E
     - 1 per bank
     - M2 24, M3 8, M4 1, M5 6, M6 53, M7 9 (315 um)
     - ``u_request_station_west``
     - 3
     - 0
     - 347.8
     - 145.9
   * - grant, east pair
     - W to E
     - 1 per bank
     - M2 6, M3 1, M4 8, M5 1, M6 61, M7 22 (894 um)
     - ``u_request_station_east``
     - 12
     - 0
     - 201.7
     - 238.5
   * - dispatch credit, west pair
     - E to W
     - 1 per bank
     - M2 32, M3 7, M4 24, M5 2, M6 32, M7 3 (320 um)
     - ``u_return_station_west``
     - 4
     - 0
     - 362.1
     - 114.0
   * - dispatch credit, east pair
     - E to W
     - 1 per bank
     - M2 4, M3 1, M4 4, M5 2, M6 68, M7 20 (917 um)
     - ``u_return_station_east``
     - 13
     - 0
     - 181.4
     - 222.9
   * - miss credit, west pair
     - E to W
     - 1 per bank
     - M2 28, M3 4, M4 29, M5 2, M6 31, M7 6 (466 um)
     - ``u_fill_station_west``
     - 5
     - 0
     - 215.1
     - 194.2
   * - miss credit, east pair
     - E to W
     - 1 per bank
     - M2 1, M3 0, M4 2, M5 0, M6 80, M7 17 (262 um)
     - none
     - 2
     - 0
     - 423.0
     - 118.8
   * - fill, west pair
     - E to W
     - 264 and a valid per bank
     - M2 29, M3 6, M4 23, M5 4, M6 30, M7 8 (55117 um)
     - ``u_fill_station_west``
     - 691
     - 0
     - 147.7
     - 73.4
   * - fill, east pair
     - E to W
     - 264 and a valid per bank
     - M2 16, M3 5, M4 17, M5 7, M6 37, M7 17 (43879 um)
     - none
     - 350
     - 10
     - 172.1
     - 86.5
   * - return, west pair
     - E to W
     - 270 and a valid per bank
     - M2 33, M3 9, M4 19, M5 8, M6 22, M7 8 (27706 um)
     - ``u_return_station_west``
     - 97
     - 126
     - 158.3
     - 61.0
   * - return, east pair
     - E to W
     - 270 and a valid per bank
     - M2 18, M3 12, M4 10, M5 11, M6 34, M7 15 (18445 um)
     - ``u_return_station_east``
     - 132
     - 567
     - 143.0
     - 35.6
   * - miss, west pair
     - W to E
     - 40 and a valid per bank
     - M2 22, M3 3, M4 21, M5 3, M6 37, M7 13 (28242 um)
     - ``u_miss_station_west``
     - 374
     - 0
     - 168.4
     - 157.4
   * - miss, east pair
     - W to E
     - 40 and a valid per bank
     - M2 24, M3 5, M4 15, M5 4, M6 42, M7 9 (13301 um)
     - none
     - 173
     - 0
     - 305.1
     - 63.8
   * - want, west pair
     - E to W
     - 1 per bank
     - M2 5, M3 3, M4 20, M5 4, M6 51, M7 18 (383 um)
     - ``u_return_station_west``
     - 6
     - 0
     - 361.5
     - 108.1
   * - want, east pair
     - E to W
     - 1 per bank
     - M2 2, M3 0, M4 12, M5 7, M6 60, M7 19 (972 um)
     - ``u_return_station_east``
     - 9
     - 0
     - 212.9
     - 203.2
   * - hit and miss counts, west pair
     - E to W
     - 2 per bank
     - M2 19, M3 5, M4 19, M5 3, M6 43, M7 11 (566 um)
     - ``u_return_station_west``
     - 2
     - 0
     - 465.8
     - 84.9
   * - hit and miss counts, east pair
     - E to W
     - 2 per bank
     - M2 0, M3 2, M4 7, M5 1, M6 68, M7 22 (1740 um)
     - ``u_return_station_east``
     - 16
     - 0
     - 185.5
     - 197.4

The tightest bus at SS is the return bus of the east pair with 143.0 ps of setup slack, and the tightest at FF the return bus of the east pair with 35.6 ps of hold slack.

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
     - 311.5
     - 60.5
     - 36.2 to 472.9
     - 42.9 to 85.3
   * - ``u_miss_station_west``
     - 82
     - 409.7
     - 51.5
     - 351.5 to 472.4
     - 18.9 to 92.3
   * - ``u_request_station_east``
     - 65
     - 63.5
     - 59.3
     - 28.2 to 116.5
     - 49.1 to 98.8
   * - ``u_request_station_west``
     - 65
     - 63.2
     - 58.8
     - 28.2 to 117.3
     - 49.4 to 96.7
   * - ``u_return_station_east``
     - 279
     - 350.9
     - 60.0
     - 12.2 to 471.3
     - 11.9 to 100.4
   * - ``u_return_station_west``
     - 279
     - 82.7
     - 58.8
     - 11.2 to 258.4
     - 40.5 to 97.2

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

The figures of this part come from route1 (layouts of commit 10c34e3, snapshot), flat timing of both levels with extracted parasitics (``6_final.spef`` for the top, ``l1_bank.spef`` on each bank instance) in the ``func`` mode, setup at SS and hold at FF, and the routed DEF (``espoo_tex.def``). 43 drivers have no parasitics in the flat run.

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
     - 9268
     - 40.1 to 66.8
     - 54.9 to 64.4
     - 30.1 to 259.6
   * - return, west pair
     - M3
     - 2539
     - 40.0 to 80.3
     - -
     - 30.3 to 259.4
   * - return, west pair
     - M4
     - 5227
     - 38.8 to 80.3
     - 54.6 to 64.4
     - 30.3 to 257.9
   * - return, west pair
     - M5
     - 2250
     - 29.6 to 81.4
     - -
     - 30.4 to 253.6
   * - return, west pair
     - M6
     - 6072
     - 27.9 to 93.7
     - 31.2 to 85.7
     - 30.4 to 253.6
   * - return, west pair
     - M7
     - 2350
     - 27.9 to 93.7
     - -
     - 32.7 to 252.5
   * - fill, west pair
     - M2
     - 16150
     - 43.1 to 85.4
     - 54.6 to 64.0
     - 35.8 to 475.3
   * - fill, west pair
     - M3
     - 3437
     - 43.1 to 85.4
     - -
     - 37.0 to 475.2
   * - fill, west pair
     - M4
     - 12478
     - 43.2 to 83.6
     - 54.9 to 64.1
     - 37.8 to 475.2
   * - fill, west pair
     - M5
     - 2318
     - 38.1 to 88.4
     - -
     - 39.9 to 473.7
   * - fill, west pair
     - M6
     - 16313
     - 27.8 to 94.3
     - 42.5 to 85.2
     - 42.2 to 472.9
   * - fill, west pair
     - M7
     - 4421
     - 27.8 to 94.3
     - -
     - 47.2 to 470.9
   * - return, east pair
     - M2
     - 3264
     - 12.0 to 101.1
     - 55.0 to 64.2
     - 32.7 to 473.8
   * - return, east pair
     - M3
     - 2202
     - 12.0 to 101.1
     - -
     - 29.2 to 473.6
   * - return, east pair
     - M4
     - 1917
     - 12.0 to 101.0
     - 54.3 to 64.6
     - 29.2 to 473.6
   * - return, east pair
     - M5
     - 2099
     - 14.8 to 101.0
     - -
     - 30.1 to 473.5
   * - return, east pair
     - M6
     - 6227
     - 14.8 to 100.9
     - 31.2 to 85.6
     - 31.0 to 473.5
   * - return, east pair
     - M7
     - 2736
     - 14.8 to 100.9
     - -
     - 32.7 to 470.9
   * - fill, east pair
     - M2
     - 7023
     - 10.1 to 113.5
     - 54.3 to 64.7
     - 160.6 to 479.4
   * - fill, east pair
     - M3
     - 2260
     - 10.1 to 113.6
     - -
     - 160.6 to 479.1
   * - fill, east pair
     - M4
     - 7411
     - 10.2 to 113.6
     - 54.2 to 67.5
     - 160.6 to 479.1
   * - fill, east pair
     - M5
     - 3240
     - 10.6 to 108.8
     - -
     - 162.5 to 478.3
   * - fill, east pair
     - M6
     - 16425
     - 11.7 to 108.8
     - 29.3 to 103.3
     - 162.5 to 478.3
   * - fill, east pair
     - M7
     - 7519
     - 11.7 to 108.8
     - -
     - 163.2 to 478.3

The top's parasitics hold 1,157,102 coupling entries, each written once for each of its two nets, and 40,794 of them join a return net to a fill net. The capacitance between the buses, each entry counted once:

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
     - 9138
     - 868
     - 341.07
   * - return, west pair
     - fill, east pair
     - 659
     - 72
     - 25.10
   * - return, east pair
     - fill, west pair
     - 6068
     - 614
     - 198.35
   * - return, east pair
     - fill, east pair
     - 4532
     - 481
     - 158.34

For scale, the total capacitance of each bus's nets on the top, and the part of it that is coupling to any other net:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bus
     - Nets
     - Total (fF)
     - Coupling (fF)
   * - fill, west pair
     - 1215
     - 11952.22
     - 6084.84
   * - fill, east pair
     - 852
     - 8424.55
     - 3944.17
   * - return, west pair
     - 1041
     - 5831.50
     - 2618.24
   * - return, east pair
     - 1518
     - 3643.45
     - 1560.50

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
     - 165.0
     - 158.3
     - 134.2
     - 56.2
     - 61.0
     - 62.2
   * - return, east pair
     - 151.9
     - 143.0
     - 134.5
     - 30.3
     - 35.6
     - 42.6
   * - fill, west pair
     - 164.1
     - 147.7
     - 117.7
     - 73.4
     - 73.4
     - 73.4
   * - fill, east pair
     - 178.0
     - 172.1
     - 166.6
     - 86.5
     - 86.5
     - 86.5

Doubling the coupling costs at most 30.0 ps of setup (fill, west pair), and removing it at most 5.3 ps of hold (return, east pair), and every bus keeps positive slack in every case.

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
