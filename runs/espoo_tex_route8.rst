================================================
route8: the top on release 1.2's RTL and spares
================================================

These runs rebuild the top from synthesis on, on release 1.2's RTL (commit
``e13ada5``) and the bank of release 1.2, each with 8 threads. route8 is
the layout of release 1.2. Each top run took 3 to 5 minutes.

What moved
==========

With the counters change and the spares in place, the first runs missed
the 10 ps gate before detailed routing, though release 1.0's route7 had
passed it with +15.5 ps. To tell the spares from the rest, the same flow
was run with parts taken out. ``top-s3`` is the spare plan of the
specification, without spine clusters (``runs/spares1.rst``).

=========  ====================================================  ==========  =====================================
run        difference from top-s3                                setup at    worst paths or outcome
                                                                 global
                                                                 route (ps)
=========  ====================================================  ==========  =====================================
top-s3     none                                                  +8.6        routed: +18.4 ps, but 96 router
                                                                             markers and port registers 37.2 ps
                                                                             off the mean clock (limit 30)
trial-A    no spare at all                                       -57.4       return bus, east station to merge
trial-B    no clusters at the control logic                      -21.4       return bus
trial-C    release 1.0's outline (nearest width step)            -29.1       return bus, with two hold buffers
                                                                             of 66 ps at the merge's D pin
trial-D    the bank with its bands kept free                     -67.0       L0 lookup registers, whose gated
                                                                             tree launched 100 ps late
trial-E    release 1.1's bank views                              -38.8       return bus
trial-F    release 1.0's counters RTL                            +2.5        routed: +15.4 ps, hold +12.4 ps,
                                                                             port registers 14.4 ps, no marker
=========  ====================================================  ==========  =====================================

The spares were not the cause: trial-A, with none, missed by the most.
Only the old counters RTL passed in this set, and it changes 63 cells of
14,000. The placement that synthesis feeds then comes out differently, and
the results spread over 75 ps. Two faults were common to the failing runs.

Clock branches after the first global route. The trunk's branches are
balanced on the first global route (``pre_global_route.tcl``). In every
run the reroute after the new delay buffers left the west block's tree
16.6 to 17.1 ps after the target that the round had set, and the other
branches early against it. The hold repair that follows then worked
against 50 to 77 ps of skew and added 3,400 to 4,000 hold buffers (2,347
in route7), some of them on the D pins where the long return and L0 paths
meet short ones.

Markers beside ``u_bank2``. top-s3 and the later trial-D3 (below) ended
with 96 router markers, all V6 cut spacing on VSS at x 259.683 um. The
west block's area at 52% had rounded up to one more width step
(42.336 um), which moved the banks by 0.432 um against the top's strap
pattern, so a V6 stack of the grid came to stand at the edge of
``u_bank2``'s pins.

Fixes
=====

- The second balance round: ``balance_clock`` runs again after the first
  round's update, measures every branch on the new routes and evens them out
  against the new latest branch. On trial-D's inputs this took global route
  from -67.0 to -13.6 ps (trial-D2), with the west block at 0.0 ps after the
  round. trial-E2 gave -12.6 ps on release 1.1's bank views. trial-D3 let
  trial-D2 through the gate at -20 ps to see the routed result: -13.5 ps, and
  the 96 V6 markers again.
- The west block takes the width step nearest its area at 52% instead of
  the next one up: 41.904 um, release 1.0's outline (481.68 x 118.8 um) and
  strap pattern, with the west block at 52.2%. Both fixes together are
  trial-G (the flow of commit ``3349494``, with its 14-cluster plan).
- trial-H judged each balance round on a full global route instead of an
  incremental one. Every full route moved the branches by up to 15 ps
  again, global route came out at -39.3 ps with 100 ps of skew, and the
  change was not kept.
- trial-G placed only 14 clusters at the top (196 spares, 1.4% of the
  synthesis cells). trial-I has the plan's 20 (a 14 um column pitch in the
  west block, six clusters at the control logic): global route +4.5 ps,
  routed +21.2 ps, but detailed routing left the west spine region 38 ps
  before the mean, and the flow's summary put port registers 48.5 ps off
  it.
- route8 is trial-I with the routing hook's balance aiming the west spine
  region 20 ps before the mean (``ROUTE_BALANCE_BRANCHES = spine_east
  spine_west:-20``): one more delay buffer there. The fill bus keeps its
  early launch (30.8 ps left on its top side) and the return station's
  registers come within 23.7 ps of the mean.

=====================================  ==============  ==============  ==============  ==============
figure                                 route7          trial-D3        trial-G         route8
=====================================  ==============  ==============  ==============  ==============
spare clusters                         0               14              14              20
setup at global route, SS (ps)         +15.5           -13.6           -8.0            +4.5
setup after routing, SS (ps)           +29.6           -13.5           +37.4           +23.7
hold after routing, FF (ps)            +9.4            +10.4           +12.1           +12.2
skew SS / FF (ps)                      41.3 / 30.8     48.6 / 51.2     45.4 / 52.3     74.1 / 77.4
port registers off the mean, clock     21.3 / 16.1     --              20.6 / --       23.7 / 21.2
report SS / FF (ps)
router markers                         0               96              0               0
cells                                  22,907          26,394          27,394          27,427
edges in the 5% route reserve          6               10              20              11
=====================================  ==============  ==============  ==============  ==============

These are the flow's figures on the extracted routes, with the project's
clock report for the port registers. The sign-off of trial-G gave setup
+46.3 ps, hold +11.4 ps and port skew 21.1 ps; that of route8 setup +16.4
ps, hold +11.8 ps and port skew 24.9 ps, both with every check passing but
the record of figures. route8's sign-off figures are in
``runs/release1.2.rst``.

route8 has less setup margin than trial-G (+16.4 against +46.3 ps at
sign-off) and more skew: the worst path runs from ``req_valid`` into the
reorder buffer's count, and the skew sits inside the west block, where the
L0 entries' gated trees came out latest. It was kept because it carries the
planned 2% of spares.

Route reserve
=============

route8's global route ends with no gcell edge over the tracks and 11 edges
one track into the 5% reserve (route7: 6; trial-G: 20). They lie in the
spine rows at the station fences: x 128.8 to 163.0 um (the west pair's
request and return stations, five edges), 222.3 and 253.1 um (its fill and
miss stations), 262.8 um (the east pair's request station) and 279.3 and
297.0 um (its return station, three edges). route7's lay at the return
stations as well. The top's clusters are all in
the west and east blocks, at least 90 um from any of them, so the spares do
not add to the reserve. route8 has 6,843 hold buffers, 366 of them in the
station fences, against 3,474 and 125 in route7, and the edges lie where
those fences are. ``route-reserve-espoo_tex`` stays open with
route8's 11 and the best figure, 6 in route7.

The cells
=========

route8 has 27,427 cells against route7's 22,907. 320 are spare and tie
cells, and 6,843 are hold buffers (3,474 in route7). They are hold buffers of the fast corner, added at
global route against the skew that the branches still had after balancing.
The top's cells reach 40.5% of the core outside the banks (37.5% in route7).

Flat timing
===========

The project's flat timing of route8 with both levels passes: setup +18.8 ps
and hold +23.2 ps at SS, setup +213.9 ps and hold +7.6 ps at FF in the
``func`` mode. The timing documents (*ESPOO-TEX port budgets*, *ESPOO-TEX
spine buses*) were written from it with ``make timing-docs``; every bank
port group meets its budget, the dispatch group with 6.9 ps left on the
bank side and the return group with 14.8 ps on the top side. 1,744 drivers
have no parasitics in that run, against 9 in route7: the open outputs of the
spare cells (4 x 364 in the banks and 280 at the top) are 1,736 of them.
