==========================================================
route3 to route7: the spine clock after detailed routing
==========================================================

These runs rebuild the top from the floorplan on, on the bank of route2
(commit ``0f2a6e9``) and the frozen RTL (``e344ed0``), each with 8 threads.
The whole top flow took under two minutes a run. route7 is the layout of
commit ``6e33610`` and the one that the release run rebuilds.

The miss
========

After route2 the return bus of ``u_bank2`` used 551.1 ps of its 545 ps
top-side budget in flat timing at SS, with +169.1 ps of path slack. The clock
summary of route2 at global route and after detailed routing showed why:

==================  ==============  ==================
region (SS, ps)     global route    detailed route
==================  ==============  ==================
west block          -0.1            +2.8
spine west          -8.1            -18.5
spine east          -7.0            -20.1
east block          +9.6            +12.9
banks               -7.8 to -14.5   -8.2 to -12.7
==================  ==============  ==================

The trunk is balanced on the first global route, and the repairs that follow
are judged on global-route parasitics. On the extracted routes both spine
regions came out about 12 ps earlier against the rest of the clock than the
estimate had them. The east spine region holds the return station of the
east pair, whose capture clock sets the top side of the return bus.

The fix
=======

``flow/espoo_tex/route_clock.tcl`` runs as the hook after detailed routing.
It extracts the routed top and reads the result for both corners, measures
each trunk branch as ``balance_clock`` does at the earlier stages, and adds a
BUFx2 ahead of the tap of each named branch while that brings the branch
nearer its target. The nets of the new cells are routed again (the router
takes only those, and the markers are mended as after the main route), the
top is extracted again, and the next round is judged on the new figures.
Hold is repaired below 5 ps.

The choice of branches and target was made on port budgets in flat timing at
SS and FF (``make port-budgets``) over five runs:

======  ==========================  ========  =======  ===========  ==================  ==========================
run     branches, target, fences    setup SS  hold FF  skew SS/FF   port registers      port budgets
                                    (ps)      (ps)     (ps)         off mean SS/FF
======  ==========================  ========  =======  ===========  ==================  ==========================
route2  none, fences 35%            +29.6     +9.4     44.2 / 32.4  23.9 / 20.3         return over by 6.1
route3  all, latest, 35%            +29.6     +9.4     33.3 / 15.6  11.0 / 5.1          fill over by 13.9
route4  spine east, latest, 30%     +33.9     +11.8    47.6 / 39.9  25.4 / 21.8         met; return hold on the
                                                                                        top side crossed by 8.7
route5  all but spine west,         +16.0     +11.8    47.6 / 39.9  28.1 / 23.3         not run
        latest, 30%
route6  spine east, latest, 35%     +29.6     +7.4     47.4 / 30.8  22.7 / 16.8         met; return hold on the
                                                                                        top side crossed by 6.5
route7  spine east, mean, 35%       +29.6     +9.4     41.3 / 30.8  21.3 / 16.1         met
======  ==========================  ========  =======  ===========  ==================  ==========================

Setup and hold are the flow's figures on the extracted routes. Moving every
branch to the latest one (route3) gave the best skew, but the west spine
region then launched the fill bus into the west pair 29 ps later, and its top
side went 13.9 ps over. The fill path to ``u_bank0`` runs from the fill
station's flop through weak inverters and a load buffer to the bank pin
(slew 111 to 183 ps at SS), which repair leaves so because the path has
+126 ps of slack. That side meets its budget only with the west region early,
so the west region is left alone. Delaying the east region to the latest
branch (route6, two buffers) took the top side of the return bus's hold
budget below zero. One buffer towards the mean (route7) meets both.

In route4 and route5 the hold repair of the hook still worked to the flow's
10 ps and added 1,400 and 720 hold buffers. With 5 ps, as in route7, hold on
the extracted routes stayed at +9.4 ps and nothing was added.

route7 against route2:

==================================  =============  =============
figure                              route2         route7
==================================  =============  =============
return bus of u_bank2, top side     551.1 ps       534.6 ps
fill bus of u_bank0, top side       536.0 ps       535.7 ps
dispatch of u_bank3, top side       484.5 ps       503.4 ps
return, top-side hold margin        +14.4 ps       +3.9 ps
spine east at SS / FF (ps)          -20.1 / -18.1  -3.5 / -8.9
skew at SS / FF (ps)                44.2 / 32.4    41.3 / 30.8
port registers off the mean,        23.9 / 20.3    21.3 / 16.1
SS / FF (ps)
cells                               22,906         22,907
==================================  =============  =============

``port-budget-return-bank2`` is closed. Every bank port group meets its
budget on both sides. Dispatch, fill, scan in, return and scan out are met
with less than 5% of the period left on one side (``doc/port_budgets.rst``).

Route reserve
=============

Global route is unchanged by the hook: no gcell edge over the tracks, 6
edges one track into the 5% reserve. In route7 four of them lie at x 297 um
in the upper half of the spine rows, inside the east pair's return station
near its east end, one at x 136 um at the west end of the west pair's return
station, and one is a vertical edge at x 151 um where the clock root and the
trunk meet on M7, the only vertical layer that clock nets above the leaves
may take there. The router gives the edge at x 297 um a capacity of 22
tracks where our own count of the DEF's tracks less the supply shapes gives
34 (M2 13, M4 12, M6 9). Guides cross it with 23 nets, against 39 at
x 292 um.

Five attempts were judged at global route, each from the floorplan on
unless said otherwise:

===================================================  ====================  =========
attempt                                              edges in the reserve  setup SS
                                                                           (ps)
===================================================  ====================  =========
router effort 50, 100 and 200 rounds, on the global  7, 7, 7               --
route database of route2
return stations at 25%, the others at 35%            8                     +16.1
every station at 30% (route4)                        1                     +17.4
rail via stacks of the M5 straps kept only at every  6                     -13.2
third pair inside the spine rows
request and return stations of the east pair beside  10                    -27.9
the east pair's control pins
===================================================  ====================  =========

Thinning the via stacks left the edge at x 297 um in place, so they are not
what the router subtracts there, and what it is was not found. Moving the
east pair's stations moved the edges to the new station ends and cost setup.
The edges follow the places where the spine buses end at a station fence.
The 30% fences came within one edge, but put the port registers 25 ps off the
mean and needed 1,400 hold buffers in the hook, so route7 keeps 35%. The row
stays in ``signoff/pending``. Detailed routing ended with no marker in every
run.

Open
====

- ``route-reserve-espoo_tex`` (above).
- The ROB SRAMs are clocked 20 to 27 ps after the mean at SS, as in route2.
- The west spine region is 19.8 ps before the mean at SS on purpose. It is
  what the fill bus's budget needs, and no data-side repair of the fill
  path to its budget was made.
