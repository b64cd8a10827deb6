=====================================================
ir2: the bank's VSS drop at the SRAM clock buffers
=====================================================

Release 1.0's bank dropped 0.4963% on VSS against its 0.5% share (review
row R25). The sign-off's ir check put the worst node at
``sram_clock_buffer_2`` (185.868, 50.49 um), and its voltage map
(``ir/VSS.voltage.csv`` of the release 1.1 run) showed the whole row
segment round it at 3.45 mV, against 1.5 mV or less anywhere else.

Cause
=====

The four SRAM clock buffers are ``BUFx12f_ASAP7_75t_L``, placed 3 um from
each SRAM's clock pin by ``flow/l1_bank/post_cts.tcl``. At TT each draws
about 20 uW (the power run of the sign-off), the most of any standard cell
in the bank. Two of them stand in each channel between facing SRAMs.

The geometry of the channel between SRAMs 2 and 3, read from the final
database:

========================  ==================================================
object                    x (um)
========================  ==================================================
SRAM 2 (MY)               165.672 to 182.392
rows of the channel       184.41 to 190.35
VSS straps (M5)           184.26 to 184.38, 188.58 to 188.70
VDD straps (M5)           184.452 to 184.572, 188.772 to 188.892
SRAM 3 (R0)               192.368 to 209.088
``sram_clock_buffer_2``   185.382 to 186.354, row 185 (50.22 um, MX)
``sram_clock_buffer_3``   189.27 to 190.242, row 185
========================  ==================================================

The west VSS strap ends 0.03 um short of the rows, so it has no via to
their rails. Every VSS rail of the channel is fed by the one via stack at
188.64 um, through M1 and M2 rails 0.018 um wide. Both buffers stood in the
same row, so they shared that VSS rail and its one stack, and buffer 2 drew
its current over 2.5 um of rail to reach it. The VDD rails have a stack at
both straps, which is why VDD read only 0.206%.

Fix
===

Commit ``261a0cd``: each SRAM clock buffer is fixed over a strap pair whose
VDD and VSS straps both lie on its row segment, in the row nearest its pin
that shares no rail with another SRAM clock buffer. The buffer, its clock
source and its wire to the SRAM pin are otherwise unchanged, so the SRAM
clocks stay within 7 ps of the mean register arrival (flow summary of the
final bank: +0.4 to +5.2 ps at SS).

Figures
=======

Both from the sign-off's ir check, static, each rail over its 48 M5 pin
shapes:

=======================  ===================================  ===================================
figure                   release 1.0 (``release1``)           release 1.2 bank (``signoff-r12``)
=======================  ===================================  ===================================
VSS                      0.4963% at ``sram_clock_buffer_2``   0.2077% at ``g_ram[1].u_ram.u_ram``
                         (185.868, 50.49)                     (35.09, 30.336)
VDD                      0.2063% at ``g_ram[2].u_ram.u_ram``  0.2063% at ``g_ram[2].u_ram.u_ram``
                                                              (174.032, 30.72)
power at TT              34.60 mW                             34.32 mW
=======================  ===================================  ===================================

The first trial layout with the fix (``ir1``, before the spare clusters
were kept out of the bands below the inner SRAMs) read the same 0.2077%
and 0.2061%. The bank now leaves 58% of its share. The new hot spots are
the SRAMs' own pins, which carry the 4 mW that the specification gives each
SRAM; the drop there is the SRAM grid's, not a cell's.

The buffers' new places, from the final DEF: ``sram_clock_buffer_0`` at
(19.764, 50.22), ``_1`` at (19.764, 50.76), ``_2`` at (188.244, 49.68) and
``_3`` at (188.244, 51.30).
