=========================================
spares1: placing the spare-cell clusters
=========================================

The plan is in *ESPOO-TEX design specification*, Release 1.2, Spare cells.
``flow/spares.tcl`` runs after global placement and scan stitching in both
levels, with 8 threads. These runs decided where the clusters may stand.

Bank
====

=========  ======================================================  ==========================
run        change                                                  result
=========  ======================================================  ==========================
bank-s1    lattice 20.9 x 17.1 um over the core, two clusters      24 clusters; the SRAM
           each at the lock counters, LRU and pending queue        channels and the band
                                                                   below the SRAMs empty
bank-s2    lattice 26.1 x 12.8 um                                  24 clusters, the same
                                                                   places left empty
bank-s3    only hard blockages block (the soft ones over the       30 clusters (420 spares,
           channels and the bands thin out global placement),      2.4% of the synthesis
           two points down each SRAM channel                       cells)
bank-s4    lattice 29.9 x 12.8 um                                  26 clusters (364 spares,
                                                                   2.1%), two of them in the
                                                                   bands below the inner
                                                                   SRAMs
bank-s5    the bands below the inner SRAMs (with their 2 um        26 clusters, the bands
           halo) kept out, as the floorplan keeps them for the     free; layout of release
           wires out of the channels                               1.2
=========  ======================================================  ==========================

bank-s5's first keep-out had no effect: the default of the keep-out list
was set after the plan file was read and overwrote it. The clusters then
stood at x 43.09 and 162.54 um, 0.36 um and 1.1 um into the bands. With the
order mended and the SRAM halo added they start at 45.47 and end at
163.62 um.

Placement of bank-s5 (flow summary): setup +42.1 ps at SS, utilization
57.2% with the spares and 56.7% without, 19,004 cells besides the 416 spare
and tie cells (46.6 um2). Release 1.0's placement had the same 19,004
cells. At the floorplan, by the synthesis areas, the bank's starting
utilization is 52.0% without the spares and 52.4% with them.

Top
===

=========  ======================================================  ==========================
run        change                                                  result at global route
=========  ======================================================  ==========================
top-s1     lattices over the west and east blocks and one line     -76.2 ps: two clusters
           along the spine at a 60 um pitch, 2 rows from the       in the rows below the
           fences                                                  request and miss station
                                                                   fences (54.54 um), which
                                                                   the floorplan keeps for
                                                                   repeaters
top-s2     spine clusters only inside the fences, 4 um from their  -40.9 ps on the return
           ends and two rows from their edges, as group members    bus of the east pair and
           (two in each long fence)                                the fill bus of the west
                                                                   pair
top-s3     no cluster in the spine                                 +8.6 ps
=========  ======================================================  ==========================

In top-s2 the clusters sat in the middle rows of the return and fill
stations, among the registers that carry the buses through, and both buses
lost most of their slack. The spine therefore gets no spares. The margin
round the fences is four rows in y from top-s3 on, which also covers the
1.08 um of repeater rows at the top and bottom of the spine.

The counts of the layout of release 1.2 are in its run records. top-s3's
global route came out +8.6 ps, but the later runs showed that the top's
timing after the counters change moved by tens of picoseconds from run to
run whether spares were in or not (*route8*), so no spare decision rests on
global-route slack alone.
