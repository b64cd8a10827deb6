=====================
ESPOO-TEX spine buses
=====================

The spine buses connect the west block of the top, the four ``l1_bank``
instances and the east block along the band of rows between the bank pairs.
Each bus leaves or enters a bank through pins on its spine edge and passes at
most one ``spine_station`` register on the way. The buses and their stations
are specified in *ESPOO-TEX design specification*, section Spine buses. This
note gives them as routed, with their timing across both levels.

Every figure below comes from one run, flat timing on the routed layouts of
route1 (top) and route1 (bank), in the ``func`` mode with the SS corner for
setup and the FF corner for hold. ``make bus-report`` makes it and writes
``build/checks/bus_report/SS.txt`` and ``FF.txt``.


Buses as routed
===============

Widths count the bank pins of one bank. Stations are the top instances whose
registers start or end the bus paths at the bank pins, and ``none`` means the
path runs from the east block straight to the bank (fill and miss credits of
the east pair) or from the bank straight to it (misses of banks 2 and 3).
Repeaters are the buffers and inverters inserted by the flow between the
station and the bank pins (every ``BUF`` or ``INV`` cell that is not in the
top's synthesized netlist, and every ``rebuffer``, ``split`` or ``wire``
cell). Hold buffers are counted with them and also given on their own. A bus
of a pair counts each net and repeater common to both banks once. Layers give
the share of routed wire length on each layer and the total length.

.. list-table::
   :header-rows: 1
   :widths: 16 7 12 25 14 10 8 8

   * - Bus
     - Dir
     - Width
     - Layers (% of wire)
     - Stations
     - Repeaters
     - Setup SS (ps)
     - Hold FF (ps)
   * - request, west pair
     - W to E
     - 52 and a valid per bank
     - M2 57, M3 11, M4 19, M5 3, M6 6, M7 3 (6545 um)
     - ``u_request_station_west``
     - 59
     - 209.9
     - 122.4
   * - request, east pair
     - W to E
     - 52 and a valid per bank
     - M2 9, M3 2, M4 20, M5 4, M6 49, M7 16 (21469 um)
     - ``u_request_station_east``
     - 224
     - 151.2
     - 203.4
   * - release, west pair
     - W to E
     - 6 and a valid per bank
     - M2 61, M3 11, M4 19, M5 3, M6 5, M7 2 (811 um)
     - ``u_request_station_west``
     - 9
     - 291.8
     - 124.9
   * - release, east pair
     - W to E
     - 6 and a valid per bank
     - M2 10, M3 2, M4 20, M5 4, M6 48, M7 16 (3059 um)
     - ``u_request_station_east``
     - 29
     - 195.5
     - 214.3
   * - invalidate, west pair
     - W to E
     - 1 per bank
     - M2 55, M3 9, M4 5, M5 1, M6 27, M7 3 (159 um)
     - ``u_request_station_west``
     - 2
     - 333.0
     - 174.6
   * - invalidate, east pair
     - W to E
     - 1 per bank
     - M2 0, M3 2, M4 16, M5 7, M6 65, M7 10 (434 um)
     - ``u_request_station_east``
     - 4
     - 194.4
     - 249.5
   * - grant, west pair
     - W to E
     - 1 per bank
     - M2 24, M3 8, M4 1, M5 6, M6 53, M7 9 (315 um)
     - ``u_request_station_west``
     - 3
     - 347.8
     - 145.9
   * - grant, east pair
     - W to E
     - 1 per bank
     - M2 6, M3 1, M4 8, M5 1, M6 61, M7 22 (894 um)
     - ``u_request_station_east``
     - 12
     - 201.7
     - 238.5
   * - dispatch credit, west pair
     - E to W
     - 1 per bank
     - M2 32, M3 7, M4 24, M5 2, M6 32, M7 3 (320 um)
     - ``u_return_station_west``
     - 4
     - 362.1
     - 114.0
   * - dispatch credit, east pair
     - E to W
     - 1 per bank
     - M2 4, M3 1, M4 4, M5 2, M6 68, M7 20 (917 um)
     - ``u_return_station_east``
     - 13
     - 181.4
     - 222.9
   * - miss credit, west pair
     - E to W
     - 1 per bank
     - M2 28, M3 4, M4 29, M5 2, M6 31, M7 6 (466 um)
     - ``u_fill_station_west``
     - 5
     - 215.1
     - 194.2
   * - miss credit, east pair
     - E to W
     - 1 per bank
     - M2 1, M3 0, M4 2, M5 0, M6 80, M7 17 (262 um)
     - none
     - 2
     - 423.0
     - 118.8
   * - fill, west pair
     - E to W
     - 264 and a valid per bank
     - M2 29, M3 6, M4 23, M5 4, M6 30, M7 8 (55117 um)
     - ``u_fill_station_west``
     - 691
     - 147.7
     - 73.4
   * - fill, east pair
     - E to W
     - 264 and a valid per bank
     - M2 16, M3 5, M4 17, M5 7, M6 37, M7 17 (43879 um)
     - none
     - 360 (10 hold)
     - 172.1
     - 86.5
   * - return, west pair
     - E to W
     - 270 and a valid per bank
     - M2 33, M3 9, M4 19, M5 8, M6 22, M7 8 (27706 um)
     - ``u_return_station_west``
     - 223 (126 hold)
     - 158.3
     - 61.0
   * - return, east pair
     - E to W
     - 270 and a valid per bank
     - M2 18, M3 12, M4 10, M5 11, M6 34, M7 15 (18445 um)
     - ``u_return_station_east``
     - 699 (567 hold)
     - 143.0
     - 35.6
   * - miss, bank 0
     - W to E
     - 40 and a valid
     - M2 24, M3 4, M4 23, M5 3, M6 33, M7 13 (13983 um)
     - ``u_miss_station_west``
     - 180
     - 168.4
     - 196.9
   * - miss, bank 1
     - W to E
     - 40 and a valid
     - M2 21, M3 3, M4 20, M5 3, M6 41, M7 13 (14260 um)
     - ``u_miss_station_west``
     - 194
     - 188.3
     - 157.4
   * - miss, bank 2
     - W to E
     - 40 and a valid
     - M2 29, M3 6, M4 16, M5 5, M6 35, M7 9 (6796 um)
     - none
     - 89
     - 311.8
     - 71.1
   * - miss, bank 3
     - W to E
     - 40 and a valid
     - M2 19, M3 5, M4 14, M5 3, M6 49, M7 9 (6504 um)
     - none
     - 84
     - 305.1
     - 63.8
   * - want, west pair
     - E to W
     - 1 per bank
     - M2 5, M3 3, M4 20, M5 4, M6 51, M7 18 (383 um)
     - ``u_return_station_west``
     - 6
     - 361.5
     - 108.1
   * - want, east pair
     - E to W
     - 1 per bank
     - M2 2, M3 0, M4 12, M5 7, M6 60, M7 19 (972 um)
     - ``u_return_station_east``
     - 9
     - 212.9
     - 203.2
   * - hit and miss counts, west pair
     - E to W
     - 2 per bank
     - M2 19, M3 5, M4 19, M5 3, M6 43, M7 11 (566 um)
     - ``u_return_station_west``
     - 2
     - 465.8
     - 84.9
   * - hit and miss counts, east pair
     - E to W
     - 2 per bank
     - M2 0, M3 2, M4 7, M5 1, M6 68, M7 22 (1740 um)
     - ``u_return_station_east``
     - 16
     - 185.5
     - 197.4

Every bus meets setup and hold. The tightest are the return buses, with
143.0 ps of setup slack at SS (``u_bank3``) and 35.6 ps of hold slack at FF
(east pair). The worst slacks of the whole flat run (11.5 ps setup at
``u_miss_arbiter``, 26.2 ps hold at a scan input inside ``u_bank1``) are on no spine bus.
The flat check's lower input slacks of ``u_bank1`` and ``u_bank2`` (129.5 and
145.5 ps) are on bank inputs outside the buses (reset, scan enable or scan
inputs), because every bus pin is covered above.

The stations were not placed midway along their buses, and most sit next to
the unit at the far end of the bus. This table gives the mean position of each station's registers
in the routed DEF. The west pair spans x = 46.2 to 255.3 um and the east pair
x = 259.6 to 468.7 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Station
     - x (um)
     - Next to
   * - ``u_request_station_west``
     - 62.7
     - dispatcher, west end of the west pair
   * - ``u_request_station_east``
     - 63.0
     - dispatcher, west end of the west pair
   * - ``u_return_station_west``
     - 83.0
     - west end of the west pair
   * - ``u_return_station_east``
     - 350.7
     - middle of the east pair
   * - ``u_fill_station_west``
     - 311.8
     - inside the east pair's span
   * - ``u_miss_station_west``
     - 409.2
     - miss arbiter, inside the east pair's span

So the east pair's request bus and the west pair's fill and miss buses cover
most of the strip between the station and the bank pins, and they carry the
most repeaters and wire. The layers follow the plan only partly:

- The long buses run 30% to 49% of their wire on M6 and 8% to 17% on M7, but
  M2 and M4 still carry 29% to 52% of it.
- The west pair's request, release and invalidate are a short hop from their
  station and run mainly on M2 to M4 (M2 55% to 61%).

Most repeaters of the return buses are hold buffers (126 of 223 in the west
pair, 567 of 699 in the east pair). A bank output comes straight from a
register and the return station is close, so the hold repair pads these
paths.

Method
======

The report script (``flow/checks/bus_report.tcl``) reads the same inputs as
the flat timing check: the routed netlist and parasitics of the top, the
bank's netlist and parasitics from its views for each instance, and the
``func`` constraints with propagated clocks. For each bank and port group it
finds the path ends through the group's pins, one per endpoint, and takes the
worst slack, and it traces the cone from the pins to the first registers on
the top's side for the stations, repeaters and nets. The wire lengths come
from the ``ROUTED`` and ``NEW`` segments of those nets in the top's routed
DEF.

What was not checked:

- 43 drivers have no parasitics in the flat run. Every one of them drives a
  net without loads (rebuffers and other cells whose loads were removed, and
  unused outputs of full adders, one of them in each bank), so no timed path
  depends on them.
- The SRAMs have a typical view only, derated by 10% at SS and FF. No bus
  path passes through an SRAM, but the bank's internal paths behind the
  port registers do.
- The ``shift`` mode is not reported here. The flat timing check covers it.
- A net that also feeds another branch is counted whole. The east pair's
  fill nets include the run on to the west fill station.
- The hierarchical pin is no timing point, so the net that crosses the bank
  boundary counts with the top (see below).


Port budgets against flat timing
================================

The bank's ports are constrained at 545 ps against the mean clock arrival,
which leaves the bank 364 ps of the 909 ps period with the 27 ps setup
uncertainty (*ESPOO-TEX design specification*, section Bank port budgets).
The mean arrival here is that of every ``clk`` register of the flat design,
417.3 ps at SS.

For an input, the top's share is the arrival at the first pin inside the bank
less the mean arrival, and the bank's share is the rest of the period less
the slack (pin to register, with setup time and uncertainty). For an output,
the bank's share is the arrival at the last pin inside the bank less the mean
arrival, plus the uncertainty, and the top's share is the rest less the
slack. Each figure is the largest over the group's paths in the four banks,
and the bank named is the one where it occurs.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 22 24

   * - Port group
     - Dir
     - Top share, of 545 ps
     - Bank share, of 364 ps
     - Budget
   * - request
     - input
     - 484.7 (bank 2)
     - 347.9 (bank 3)
     - within
   * - grant
     - input
     - 462.0 (bank 3)
     - 249.1 (bank 2)
     - within
   * - release
     - input
     - 479.6 (bank 2)
     - 251.9 (bank 3)
     - within
   * - invalidate
     - input
     - 471.0 (bank 2)
     - 243.9 (bank 3)
     - within
   * - fill
     - input
     - 513.1 (bank 0)
     - 310.0 (bank 1)
     - within
   * - miss credit
     - input
     - 467.8 (bank 1)
     - 235.2 (bank 0)
     - within
   * - dispatch credit
     - output
     - 512.7 (bank 3)
     - 226.2 (bank 2)
     - within
   * - return
     - output
     - 543.0 (bank 2)
     - 246.4 (bank 2)
     - within
   * - miss
     - output
     - 546.7 (bank 0)
     - 245.1 (bank 3)
     - top share over by 1.7 ps
   * - want
     - output
     - 487.2 (bank 2)
     - 230.6 (bank 3)
     - within
   * - hit and miss counts
     - output
     - 516.5 (bank 2)
     - 264.1 (bank 2)
     - within

Every bank share stays inside 364 ps. The largest is that of the request
inputs (347.9 ps at ``u_bank3``), which reach the input buffer's registers
through hold buffers and the buffer's write selection. On the top's side only
the misses of the west pair pass 545 ps, by 1.7 ps at ``u_bank0``, whose
misses run to the miss station inside the east pair's span and are charged
with the boundary net. That bus still has 168.4 ps of slack, because the bank
uses about 200 ps of its 364 ps. The return buses come next, with 543.0 ps at
``u_bank2``.
