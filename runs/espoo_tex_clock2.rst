===============================================
clock2: the top's clock plan, trials and repeat
===============================================

These runs rebuild the top from its floorplan on release 1.2's netlist and
bank views, each with 4 threads, after the cause was read off route8 (run
record clock1). Every run from B2 on has the fixed pins of release 1.3
(*ESPOO-TEX design specification*, Release 1.3, Pin plan). A top run took
2 to 4 minutes to its final database. Figures are the flow's own on the
extracted routes (SS setup, FF hold, skew over the top's ``clk`` registers,
and the port registers' distance from the mean at SS as the flow's summary
counts them); the last column is the edges that global route leaves in the
5% reserve.

What each trial changed
=======================

=====  ==========================================================================
trial  change against the trial before (or the one named)
=====  ==========================================================================
S1     release 1.2's flow with the scan chains stitched one clock gate after another
S2     S1 with every clock net held to 1.2 times its bounding box for the router
S3     S1 without the two balance rounds on the first global route
G0     S1 with the gated nets built in one call with the tap trees
G2     G0 with the builder allowed to copy clock gates
B1     S1 with the branches evened out once more on the full route that ends global route
B2     B1 with the fixed pins, the west spine's offset in every balance round, and gates
       that come late moved up their tap's tree after the tree is built
B3     B2 with scan_en into the hclk flops bounded by the hclk period in the flow constraints
B4     B3 with detailed routing allowed from -25 ps at global route; B4s the same again;
       B4r with the placer's seed 2; B4d with the density 0.603 instead of 0.60
B5     B4 with the gate steps run again on the full route
B6     B5 with setup repaired after that balance (B6r seed 2, B6d density 0.603)
B8     B6 with gates of fewer than 16 registers left alone and the regions measured
       again after the moves (B8r, B8d)
B9     B8 with a second full route and a last balance after the repair (B9r, B9d)
C1     B8 with setup repaired up to 40 ps instead of 5 ps (C1r, C1d)
C2     C1 with every branch evened out towards the latest one after detailed routing
C3     C1 with the west spine aimed 10 ps early instead of 20 ps (C3r, C3d)
C4     C3 with slew repaired after the setup repair on the full route (C4r)
C5     C4 with a late branch losing a delay buffer after detailed routing (C5r);
       C6 and C6r are C5 and C5r with 8 threads instead of 4
C7     C5 with no offset for the west spine, after release 1.3's flat timing put
       the return bus of ``u_bank1`` 0.8 ps over its budget
=====  ==========================================================================

Results
=======

=====  =========  ========  =======  ============  ========  =======  =======
trial  global     setup     hold     skew SS / FF  port      hold     reserve
       route      SS (ps)   FF (ps)  (ps)          regs      buffers  edges
       setup                                       (ps)
=====  =========  ========  =======  ============  ========  =======  =======
S1     -33.3      --        --       77.3 / 79.5   --        1,776    27
S3     -17.8      --        --       66.4 / 64.0   --        --       19
G0     -105.7     --        --       339 / 217     --        --       --
B1     -51.1      --        --       67.6          --        --       17
B2     -34.0      --        --       43.4 / 43.7   --        --       10
B3     -16.0      +47.0     +10.2    51.6 / 58.0   27.4      2,025    6
B4r    -33.1      --        --       46.8          --        --       10
B4d    -89.1      --        --       54.4          --        --       54
B6     +47.0      +62.0     +9.1     43.3 / 34.2   22.1      2,098    165
B6r    +42.1      +47.7     +10.6    48.8 / 40.1   19.6      1,843    6
B6d    +12.4      +15.6     +9.2     84.8 / 82.2   37.0      3,695    17
B8     +54.0      +55.4     +8.1     48.2 / 30.5   25.2      2,097    5
B8r    +16.1      +25.0     +5.6     48.4 / 36.1   21.9      1,726    8
B8d    +31.9      +50.2     +8.7     56.6 / 55.0   25.8      2,193    27
B9     +6.8       +57.9     +9.2     58.0 / 36.2   31.3      2,097    3
B9r    +9.2       +23.7     +11.2    57.2 / 50.3   30.1      1,836    6
C1     +52.0      +56.7     +10.3    57.9 / 48.2   36.3      1,899    6
C1r    +51.6      +59.7     +8.3     60.4 / 54.7   20.3      1,771    4
C1d    +50.2      +52.5     +9.3     50.1 / 61.3   23.1      2,208    7
C2     +52.0      +73.7     +10.3    65.5 / 48.0   41.2      1,899    6
C3     +65.4      +77.2     +9.1     50.0 / 29.8   12.9      1,986    4
C3r    +72.5      +77.9     +11.4    44.5 / 44.7   15.9      1,915    5
C3d    +31.7      +39.1     +10.1    59.4 / 62.7   33.8      2,234    13
C4     +65.4      +77.3     +9.2     47.0 / 33.4   16.3      1,986    4
C4r    +72.5      +80.5     +11.6    45.5 / 41.6   15.9      1,968    6
C5     +65.4      +77.3     +9.2     44.8 / 33.4   22.1      1,986    4
C5r    +72.5      +73.5     +11.6    69.7 / 55.1   19.0      1,894    6
C7     --         +65.2     +7.6     49.7 / 40.9   15.0      1,985    4
=====  =========  ========  =======  ============  ========  =======  =======

S1's hold buffers are those of the tree and global route stages (580 and
1,196, against 2,053 and 4,237 in route8). A dash is a run stopped at the
gate before detailed routing or not carried on.

What was learned
================

- Chains by clock gate (S1) took three quarters of the hold buffers away at
  once; every later run has 1,700 to 2,300 against route8's 6,843.
- Holding the clock nets to their length (S2) changed no figure: the router
  kept to it anyway. Dropping the balance on the first route (S3) left the
  full routes' skew in place. The builder balances no gated net that is
  built in the same call as its tap (G0), and it made no copy of a gate
  when allowed to (G2).
- The full route that ends global route is where the arms of the trunk
  moved (B1). Evened out on that route, the skew at global route fell to
  43 to 55 ps (B2 to B8).
- B2's miss came from the flow constraints alone: ``scan_en`` into the
  ``hclk`` flops counted from ``clk``'s mean arrival of 466 ps, leaving 170
  ps; sign-off holds ``scan_en`` by case analysis there.
- B4s repeated B4 to the bit. B4r and B4d missed at global route on the
  east pair's return bus into the return merge, after the balance that came
  after the stage's repair; setup repaired after the balance (B6) cured it.
- The gate steps ran away once (B6d: 23 gates moved, then 393 delay
  buffers), because the regions were measured before the moves. Measured
  again after them and limited to gates of 16 registers or more (B8), they
  added 9 to 30 delay buffers.
- A second full route after the repair (B9) undid the repair, and B8r and
  B9r ended 30 ps under B8 and B9, on the path from ``ret_ready`` into the
  reorder buffer's count. Repair up to 40 ps (C1) brought the three draws
  within 7.2 ps of each other.
- Evening out every branch towards the latest after detailed routing (C2)
  raised the skew: one delay step is 22 ps at SS and 12 ps at FF, and the
  banks' branches differ from the west block's by about 15 ps between the
  corners, so they ended 6 ps late at SS and 10 ps early at FF.
- With the west spine 20 ps early, its port registers reached 36.3 ps from
  the mean (C1). 10 ps early (C3) keeps them at 13 to 16 ps.
- C3's sign-off failed one slew: a setup repair after the full-route
  balance had left a 112 um spine hop on one buffer, 327 ps against the
  cells' 320 ps after detailed routing. C4 repairs slew after it, and its
  electrical check passed.
- C4 left the west spine 20.4 ps after its aim at SS, since a branch could
  only be delayed. In C5 a branch more than half a buffer late loses the
  delay buffer next to its tap, towards the mean after detailed routing; C5
  removed one there, and the west spine ended 4.4 ps from its aim. In C5r
  the same step brought the west spine's mean to 6.5 ps from its aim, but
  its registers spread from 369.0 to 401.5 ps and the east spine's from
  401.8 to 438.8 ps, and the skew rose to 69.7 ps.
- C6 and C6r, with 8 threads, gave the same final DEFs as C5 and C5r (sha256
  5b91b501... and 71a1f2e5...): the result does not depend on the thread
  count.
- Release 1.3's flat timing put the return bus of ``u_bank1`` at 545.8 ps
  of its 545 ps on the top side, captured in the west spine 10 ps early,
  while the fill bus that the offset was for had 52 ps left. Without the
  offset (C7) the skew rose to 49.7 ps at SS, so the release keeps it and
  the return bus stays 0.8 ps over.

The final flow
==============

C5 is the flow of commit ``c53f612``. Its repeat run C5r changes only the
placer's seed (``GLOBAL_PLACEMENT_ARGS=-random_seed 2``):

==============================  ============  ============  ============
figure                          C5            C5r           difference
==============================  ============  ============  ============
setup at SS (ps)                +77.3         +73.5         3.8
hold at FF (ps)                 +9.2          +11.6         2.4
hold buffers                    1,986         1,894         4.6%
skew SS / FF (ps)               44.8 / 33.4   69.7 / 55.1
port registers off the mean     22.1          19.0
cells                           22,829        22,870
edges in the route reserve      4             6
==============================  ============  ============  ============

Setup and hold buffers lie within the 10 ps and 20% that the repeat asks.
The skew does not repeat: C5 meets the 45 ps aimed at, C5r does not, and
C3d, with the density 0.5% higher, reached 59.4 ps. After three different
attempts (gate steps, evening out every branch after detailed routing, a
smaller offset with two-way steps) what limits it is the spread inside a
region: the L0 gates' trees still end 20 to 30 ps apart after routing, the
spine regions' station trees can spread over 30 ps, and the one delay step
cannot match both corners at once. The figures of the release
run are in the release 1.3 record.
