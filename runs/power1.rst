=================================================
power1: release 1.5's layouts, from first to kept
=================================================

These runs rebuild both levels from the release 1.5 RTL (SRAM clock gates,
the miss queue and snapshot gates) with 8 threads, the bank first and the
top on the bank's views. A level took one to three minutes to its final
database. Figures are the flow's own on the extracted routes: setup at SS,
hold at FF, the skew over the top's ``clk`` registers at SS and the port
registers' distance from the mean at SS, as the final summaries give them.
The sign-off figures of the kept layouts are in the release record.

What each run changed
=====================

=====  ===============================================================================
run    change against the run before
=====  ===============================================================================
L1     first layouts: both clock scripts hang each SRAM gate on the register tree
L2     the top's gates evened out once more on the extracted routes
L3     bank setup repaired to 40 ps instead of 5 ps
L4     bank hold repaired on the extracted routes after detailed routing
L5     a BUFx2 ahead of a top SRAM gate that no tree net brings within 12 ps
L6     the bank's pins placed from the table of release 1.4's pins; bank global
       route on draw 1
L7     the top's west block held at release 1.4's width
L8     L7 with the top's gates held to their regions' aims on the extracted routes
L9     L7 without the gate balance on the extracted routes
L10    L9 on the placer's seed 2 (kept)
=====  ===============================================================================

Results
=======

=====  ==============  ==============  ==========  ==========  ============  ============
run    bank setup,     top setup,      top skew    top port    ROB SRAM      router
       hold (ps)       hold (ps)       SS (ps)     regs (ps)   pins (ps)     markers
=====  ==============  ==============  ==========  ==========  ============  ============
L1     +23.4, +8.8     +63.6, +11.6    76.7        45.1        +14.7, +17.7  0
L2     as L1           +63.2, +11.6    63.6        24.3        +12.7, +11.4  0
L3     +46.4, +1.2     +77.6, +7.5     32.1        9.1         --            0
L4     +46.4, +12.5    +78.9, +12.1    42.8        20.4        +37.9, -6.0   0
L5     as L4           +100.4, +11.5   51.4        27.1        +13.7, -4.8   96
L6     +31.0, +12.8    +50.4, +10.1    65.4        25.0        +4.4, +2.7    96
L7     as L6           +45.3, +5.4     66.2        37.1        +7.0, -5.3    0
L8     as L6           +20.3, +5.6     77.9        58.1        +11.5, +0.2   0
L9     as L6           +48.1, +5.8     50.6        27.7        +10.8, -0.3   0
L10    as L6           +76.2, +10.0    42.3        20.9        +5.8, -0.4    0
=====  ==============  ==============  ==========  ==========  ============  ============

The ROB SRAM column gives the latest and earliest of the four ROB clock
pins against the mean arrival at SS (not read for L3).

What was learned
================

- Bank setup. With a setup margin of 5 ps the bank's worst sign-off path
  was ``dsp_tag[4]`` into the head register with three hold buffers on it,
  +23.3 ps at SS against the project's 30 ps. Repaired to 40 ps, the
  bank's sign-off setup is +40.1 ps (L4) and +46.5 ps (L6 on).
- Bank hold. L3's bank kept 1.2 ps of hold at FF on ``fill_data[115]``
  after detailed routing, where global route had given it 10 ps. The hold
  hook after detailed routing added 666 buffers and left +12.5 ps.
- SRAM arrivals. The bank's tree levels lie 25 to 30 ps apart. On the
  level that puts it nearest, one bank SRAM still came 24 ps after the
  mean in L5. Delay buffers ahead of the bank's gates put all four within
  6 ps on the placement's estimates, but no nearer once routed (12.9 to
  23.9 ps), and left the bank's global route three tracks into the
  reserve, so the bank takes none. In the top's shallower west block tree
  one ROB SRAM came 21 ps after its leaf's registers on the nearest net
  and far before them one level up. The BUFx2 brought it to +13.5 ps (L5).
  A third try joined each bank gate to the input net of another leaf near
  it, or up to two levels above one, where the arrival promised to bring
  the SRAM 3 ps nearer: it found such a net for one SRAM only, and that
  SRAM came out no nearer. With the bank's pins of release 1.4 (L6 on),
  the level choice alone put the bank SRAMs at +0.2, +0.9, -5.9 and +23.6
  ps at SS, and ``g_ram[3]`` stays 3.6 ps over its region's 20 ps.
- Bank pins. The rebuilt bank had 134 of its 651 pins elsewhere than
  release 1.4's, because the router placed the control pins within their
  stretch (L1 to L5). From L6 every pin is placed from the table. With
  them the default draw of the global route ended with one gcell edge a
  track into the reserve at the inner corner of SRAM 3, a full route after
  the repair with six, and a soft blockage below the outer SRAMs failed
  the route. Draw 1 ends with none.
- Router markers. The 96 V6 spacing markers on VSS beside ``u_bank2`` of
  L5 and L6 came with a west block one width step wider than release
  1.4's (482.112 um die), which moved the banks 0.432 um against the
  strap pattern, as in release 1.2. Held at release 1.4's width (L7 on),
  the die is 481.68 um again and the markers are gone.
- Gates on the extracted routes. L2's balance brought the west pair's
  return station gate from 31 ps early back to its region. On later
  layouts it moved 13 to 30 gates up their trees and left the west spine
  30 ps late (L7) or the port registers 58 ps off the mean (L8, aimed at
  the regions' aims instead of their ungated registers). It is not kept.
- Skew. Over these layouts the skew at SS ran from 32.1 to 77.9 ps with
  small changes in the netlist or the flow. In L9 the east block's branch
  came 25 ps late after detailed routing, and the route stage's balance
  delays only the spine branches. On the placer's seed 2 (L10) the same
  netlist and flow kept 42.3 ps, 20.9 ps at the port registers and 10.0 ps
  of hold at FF, and L10 is the release's layout. L9 is its repeat on
  another seed: the two differ by 8.3 ps of skew.
- Route reserve. L10's global route ends with 13 gcell edges a track into
  the reserve, in the spine rows at the station fences (release 1.4: 4).
  L1's top had 4. L10 has 2,904 hold buffers against release 1.4's 1,986.

Not kept or not checked
=======================

- No full sign-off ran on the tops before L10. Runs started on L5 and L9
  were stopped when the layout changed; L9's had passed every check it had
  reached but the crossings check, which lacked the entry of STATUS.saturated's
  synchronizer, added for L10. The banks of L1, L4 (the same as L5's) and L6
  had full sign-off runs: L1's passed but for ``record`` at
  +23.3 ps of setup, L4's at +40.1 ps and 25.02 mW, and L6's, the kept
  bank, passed with ``--record``. The top of L10 had a full run with
  ``--record`` (see the release record).
