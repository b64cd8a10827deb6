=================================================
route2: espoo_tex with its stations in fences
=================================================

route2 rebuilds the top on the bank of route2 from the floorplan on. It puts
each spine station where the bus table of *ESPOO-TEX design specification*
(Spine buses) needs it, lets hold repair use the platform's delay cells, and
routes once on the router's default draw. The RTL is the frozen one
(``e344ed0``); the layout scripts are those of commit ``817726b`` on the bank
of commit ``0f2a6e9``. Every stage ran with 8 threads.

Stations
========

The bus report of route1 placed each station where global placement had
dropped its registers: the east pair's return station spread from x 12 to
471 um, the west pair's miss station sat inside the east pair (the cause of
the open port budget of ``u_bank0``), the fill station at x 312 um. A station
that is spread along the strip does not cut its bus in two, and its gated
clock tree reached over the whole strip.

The floorplan script now writes a box of spine rows for each station, and
the floorplan hook makes it an exclusive fence for the station's registers and
clock gate:

- near pair (request and return of the west pair): beside the west pair's
  control pins, centred on them (x 128.7 to 176.7 um);
- far pair (fill and miss of the west pair, request and return of the east
  pair): at the boundary between the pairs, centred on the pair channel
  (x 209.1 to 305.9 um), so that each run across the strip is cut into
  halves of about 210 um.

Each box is wide enough for its cells at 35%, with 1.08 um of rows left free
at the top and bottom of the spine for repeaters and for the ways up to M6.
We judged the fence size at global route:

==============================  ===========  =========  ==========  ===========
fences                          edges over   setup SS   hold FF     skew SS
                                reserve      (ps)       (ps)        (ps)
==============================  ===========  =========  ==========  ===========
55%, full spine height          149          -136.2     +10.9       41.3
30%, full spine height          first route stopped (GRT-0232): 1,778 nets
                                across 2,176 tracks at x 260 to 311 um
25%, 1.08 um free               3            +6.1       +9.5        47.9
35%, 1.08 um free (route2)      6            +15.5      +10.1       29.1
35%, 1.62 um free               6            -8.2       -0.1        --
35%, 2.16 um free               45           -98.1      -22.6       --
==============================  ===========  =========  ==========  ===========

The 55% fences collected the station registers and the bank pins of the
east pair's first slices in 50 um of spine, and the horizontal tracks at both
ends of that group overflowed. The bands left free above and below the
stations carry the repeaters and the vias up to M6.

Hold and the clock tree
=======================

We took the twenty worst hold paths at FF in flat timing of route1
(``make hold-paths``). All but two ended at the east pair's return station,
launched from the fill station or the miss arbiter through scan inputs, with
the capture clock 49 to 70 ps after the launch clock::

      slack  launch capture   skew hold  start -> end (ps)
        1.7   236.5   286.2  +49.7    1  u_fill_station_west.data_out[180] -> u_return_station_east.data_out[198]
        7.0   221.1   291.2  +70.1    3  u_miss_arbiter...value[15] -> u_return_station_east.data_out[246]
        8.5   229.4   280.6  +51.2    2  u_return_station_west.data_out[40] -> u_return_station_east.data_out[144]

Both ends hung on gated trees below the spine taps: the return station's
gate drove six levels of buffers over 460 um, 150 ps below the gate, against
120 ps for the fill station's. The bank registers were not among them. The
cause was the spread of the stations, so the fences above are the main fix.
With them, the gated trees of the stations stay within their boxes.

Three more changes went into the same run:

- Hold repair may use HB1xp67 to HB4xp67, which the platform's ``*xp*``
  pattern had barred. The other weak cells stay out.
- The hold margin of repair is 10 ps, as in the bank, against 20 ps.
- The taps are balanced against the bank's internal insertion from its new
  views (179.2 ps at SS, 107.3 ps at FF).

==================================  =============  =============
figure                              route1         route2
==================================  =============  =============
cells, final                        28,493         22,906
hold buffers                        7,195 (BUFx)   3,474 (3,471 HB)
hold buffers on the east return     567            47
bus
hold WNS at FF, flow                +1.6           +9.4
hold WNS at FF, flat                +1.7           +3.2
setup WNS at SS, flow               +22.5          +29.6
setup WNS at SS, flat               +11.5          +41.6
skew at SS / FF, flow (ps)          45.9 / 55.7    44.2 / 32.4
port registers off the mean,        14.7 / --      23.9 / 20.3
SS / FF (ps), flow
==================================  =============  =============

The worst hold paths at FF now start at the top's input ports
(``req_line`` and ``req_tag`` to the request stage's skid registers, +3.2 to
+5.6 ps), whose launch counts from the mean arrival (212.1 ps) while the
west block's registers are clocked 46 ps later. The bank-to-station paths no
longer appear among the twenty worst. The remaining hold buffers sit mostly
on these input paths and on the return and fill buses, where the repair
pads paths to the 10 ps margin.

Skew did not fall as far as placement promised. After the tree it was
24.4 ps at SS and 16.7 ps at FF, and 29.1 ps at global route, but the
balancing is done on the first global route, and detailed routing left the
spine regions 18 to 20 ps before the mean and the ROB SRAMs 27 ps after it
at SS. That is what limits the return bus of ``u_bank2`` (below).

Spine bus layers
================

We held every signal net that reaches the spine rows and spans more than
60 um (2,091 nets) to M6 and M7 in a run of its own. Global route then ended
with 6 edges in the reserve, but the clock's mean arrival rose from 323.5 ps
after the tree to 413.9 ps, skew to 59.4 ps, and setup missed by 119.5 ps:
the trunk and the upper levels of the tree also run on M6 and M7, and lost
their tracks. Holding only the 149 nets longer than 100 um to M4 to M7 gave
+30.7 ps of setup but +0.6 ps of hold at FF and 56.8 ps of skew. With all
layers free the same database met +15.5 ps and +10.1 ps with 29.1 ps of
skew, so the spine buses keep M2 to M7. The bus plan now gives 14 to 38% of
their wire on M6.

Routing
=======

The loop over eight router seeds is gone: the stage routes once in full on
the default draw. It ends with no gcell edge over the tracks and 6 edges one
track into the 5% reserve, inside the station fences (x 297 um and 136 um).
The make rule now stops on edges over the tracks and counts those in the
reserve in the summary. Two other draws, judged from the same tree database
in folders of their own, ended with 2 and 5 edges in the reserve and none
over the tracks (setup +25.0 and -3.7 ps at SS). Detailed routing then left
no router marker. The congestion maps of both levels are in
``doc/images/*_congestion.png``.

Open
====

- The top's global route does not reach zero edges in the reserve
  (``route-reserve-espoo_tex`` in ``signoff/pending``).
- The return bus of ``u_bank2`` takes 551.1 ps on the top side of its
  545 ps budget (``port-budget-return-bank2``); its path has +169.1 ps of
  slack. The miss bus of ``u_bank0``, open after route1, now meets its
  budget, and its row is closed.
- The placement stage reports -305.4 ps at SS on ideal clocks, because the
  far stations' hops of 210 um are repaired only after the tree; the tree
  stage ends at +20.9 ps.
- Clock balance after detailed routing (spine regions 18 to 20 ps early,
  ROB SRAMs 27 ps late at SS) was not reworked.
