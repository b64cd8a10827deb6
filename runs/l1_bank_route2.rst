======================================================
route2: l1_bank with narrow channels and free corridors
======================================================

route1 reached zero global route overflow only on router draw 5, and SRAM 2 was
clocked 12 ps after the mean at SS and 15 ps at FF. route2 removes both causes
in the floorplan and in the SRAM clock hookup, and routes on the router's
default draw. The RTL is the frozen one (``e344ed0``); the layout scripts are
those of commit ``0f2a6e9``.

Cause of the overflow
=====================

We counted the cell area of the route1 placement by region (the SRAM channels,
the band below each SRAM and the middle):

=====================  =========  ==========================================
region                 use        largest units there
=====================  =========  ==========================================
west channel (20 um)   15%        hold buffers, input slices, tag flops
east channel (20 um)   9%         hold buffers, input slices
band below SRAM 1      60%        ``u_tags``, glue, ``u_miss``
band below SRAM 2      64%        ``u_pending``, hold buffers
middle                 56%        glue, ``u_tags``, ``u_pending``
=====================  =========  ==========================================

The channels, sized for taps in 2 um halos, stayed nearly empty, while the
placer put tag, miss queue and pending queue flops into the band below the
inner SRAMs. That band is the only way from a channel to the middle, because
the bank has no horizontal layer above M4 over an SRAM. On the routed layout
639 nets ran through the 14 um below SRAM 1, about 2,400 um of M2 and M4 wire,
mostly tag and queue nets whose cells sat in the band or the channel.

Fix
===

- The SRAM channels are 10 um (``SRAM_CHANNEL``), which leaves the slices'
  registers and hold buffers their room and gives the middle 20 um more.
  The outline is unchanged (209.088 x 51.84 um, 10,839 um2 against the goal
  of 10,950 um2).
- The band below each inner SRAM is a soft placement blockage. Global
  placement keeps cells out of it; its rows, taps and rails stay, and fill
  closes them, so the grid is unbroken. A hard blockage was tried first and
  refused by detailed placement, because the taps stand under it.
- The router's draw is no longer set. ``ROUTE_DRAW`` can name another draw
  for a judging run.
- Each SRAM clock buffer is fed from the nearest leaf buffer in the channel
  that the SRAM's pins face. The nearest leaf by distance alone had been on
  the far side of SRAM 2, and its wire ran round the SRAM through the band.
  A first fix that took any leaf on the pin side fed SRAM 0 from beyond SRAM 1
  (+22.7 ps at SS) before the channel bound was added.

Results
=======

Flow figures are from the stage summaries, the sign-off column from
``signoff run --only layout,timing,logic,decks,goals`` on the final layout.

==============================  =========  =========  =========  =========
figure                          route1     route2     route2     route2
                                final      grt        final      sign-off
==============================  =========  =========  =========  =========
global route overflow           0 (draw 5) 0 (default)
setup WNS at SS (ps)            +34.2      +22.0      +29.5      +35.8
hold WNS at FF (ps)             +9.8       +10.1      +10.1      +9.3
skew at SS / FF (ps)            16.1/13.1  22.5/19.1  13.7/12.7  13.3
port registers off the mean     6.2/7.7    15.3/12.4  8.5/7.4    8.4
at SS / FF (ps)
SRAMs from the mean at SS (ps)  up to +12  +5.6..+11.8 +1.1..+4.2
SRAMs from the mean at FF (ps)  up to +15  +7.9..+12.4 +5.4..+7.2
cells                           21,628     21,294     21,294     21,294
static IR drop                                                   0.50% (VSS)
==============================  =========  =========  =========  =========

Each SRAM at the final layout, against the mean register arrival (188.5 ps
at SS, 110.7 ps at FF):

======  ========  ========
SRAM    SS (ps)   FF (ps)
======  ========  ========
0       +4.2      +7.2
1       +3.7      +6.8
2       +1.5      +5.8
3       +1.1      +5.4
======  ========  ========

Two other draws were judged at global route, each from the same clock tree
database in a folder of its own: draws 3 and 7 both ended with zero overflow,
setup +22.9 and +23.2 ps at SS and hold +10.2 and +10.6 ps at FF.

The partial sign-off run passed all 22 checks that it ran (placement, grid,
size, structure, macros, LVS, equivalence, routing, electrical, parasitics,
slack, corners, crossings, power, rtl, IR, exceptions, constrained, clocks,
sdc, DRC, goals) in 11 minutes. It gave 34.60 mW and a static drop of 0.21%
on VDD and 0.50% on VSS, against a limit of 0.5%. The worst VSS point is the
clock buffer of SRAM 2 at the top of the east channel (x 185.9 um, y 50.5 um).
route1 had 0.20%. The narrow channel holds fewer M5 strap pairs, and this
margin is too thin to keep: it is listed as open below.

Open
====

- The bank's VSS drop of 0.50% sits at its limit. The strap pairs in the
  channels should be checked against the SRAM edges that their offset avoids.
- The function checks (bench, mutants, gatesim) were not part of this run.
