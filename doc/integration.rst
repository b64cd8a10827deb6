===========================
ESPOO-TEX integration notes
===========================

ESPOO-TEX is delivered as one hard block, ``espoo_tex``, with its four
``l1_bank`` partitions merged in. It sits in each shader core between the
register file and the load-store unit. Its behaviour at the ports is
specified in *ESPOO-TEX ports and registers*, its structure in *ESPOO-TEX
design specification*, and the files we deliver in *ESPOO-TEX hand-off
views*.

Release 1.5 delivers ``espoo_tex`` again, with both levels rebuilt. Every
SRAM clock pin now has a clock gate of its own, four in each bank and four in
the reorder buffer, each enabled by its SRAM's access, and the bank's miss
queue entries and the top's counter snapshot have register clock gates
(*ESPOO-TEX design specification*, Release 1.5). STATUS.saturated is now in
the RTL. Release 1.4 delivered it as the ECO level ``espoo_tex_eco2``, which
is gone, so the chip integrates ``espoo_tex`` as it did up to release 1.3.
STATUS bit 2 works as in release 1.4 (*ESPOO-TEX ports and registers*,
Saturated flag).

Release 1.5 keeps release 1.4's outline, pins, bank placements, supply grid
and spare plan, so the outline, the pin and pad tables and the keep-outs
below hold as before. The bank's pins are now placed from a table of release
1.4's bank pins. What differs for the chip is the power, the timing views of
both levels, and the clock, crossing and scan figures, which are given below
for release 1.5.

Unless a figure names another run, the figures in these notes come from
release 1.5's layouts, built at commit ``05e8131``, the bank with the final
DEF sha256 ``aabf8443...`` and the top with ``df6ec8d0...``. The sign-off
figures are those of the development runs power1-L6 (the bank) and
power1-L10 (the top) on these layouts, where both levels passed (run record
power1). The release run ``release1.5`` rebuilds the same layouts from the
same commit. ``make pin-table`` writes the generated tables, the signal pins
from the top's committed pin table and the supply pins from the top's DEF.


Outline
=======

The block is a strip of 481.68 x 118.8 um, placed with its long side east to
west, the register file to the north and the load-store unit to the south.
The derivation of the outline is in *ESPOO-TEX design specification*,
section Floorplan. The rows start 2.16 um inside the die edge on every side,
so that ring holds pin wires and no cells.

The four banks lie in two mirrored pairs about a horizontal spine at
y = 54.54 to 64.26 um. The west block holds L0, the return merge, the two
reorder buffer SRAMs and, in its north-west corner, the AHB slave. The east
block holds the miss arbiter and the fill entry. A 4.32 um channel between
the pairs, at x = 255.31 to 259.63 um, carries the clock trunk from the north
edge.


Pins
====

Every signal pin is on the die edge, on M4 at the west and east edges and on
M5 at the north edge. The south edge has no pins. On the west and east edges
every bus runs in bit order with bit 0 at its southern end.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Place
   * - ``ret_``
     - West edge, south group, opposite the reorder buffer SRAMs (to the
       filter unit)
   * - ``req_``
     - West edge, north group, with ``req_valid`` next to ``ret_ready``
       (from the texture address unit)
   * - ``miss_``
     - East edge, south group (to the L2 crossbar)
   * - ``fill_``
     - East edge, north group, with ``fill_data`` centred on the spine
       (from the L2 crossbar)
   * - ``hclk``, ``hresetn``, ``ahb_``
     - North edge, at the west end (x 4 to 21 um)
   * - ``scan_en``, chains 0 to 3
     - North edge, after the AHB pins
   * - chains 4 to 11 (the banks)
     - North edge, over the pair channel beside ``clk``
   * - ``clk``, ``rst_n``
     - North edge, over the pair channel (x 257.5 um)

From release 1.3 every pin of the block is fixed by the top's pin table.
The layout places each pin from it, and the sign-off compares the routed
layout with it in name, edge, layer and position. *ESPOO-TEX design
specification*, Release 1.3, gives the plan behind it. Against release 1.2
every west and east pin moves once more, to the places below, while the
north edge keeps its places. A later release keeps every pin where it is
unless its release notes name the change.

.. Generated part pins, written by make pin-table. Edit flow/pin_table.py, not this part.

The pins below are those of the pin table (``flow/espoo_tex/pins.csv``), which places every signal pin of the block. Positions are pin centres in um from the lower left corner of the die, along the edge: x on the north edge, y on the west and east edges. Each row is one run of a bus at one pitch, from its first pin, the one nearest the origin, to its last, with every bit between them in order.

.. list-table::
   :header-rows: 1
   :widths: 7 18 6 6 17 17 9 17

   * - Edge
     - Pins
     - Count
     - Layer
     - First pin
     - Last pin
     - Pitch (um)
     - Position (um)
   * - north
     - ``hclk``
     - 1
     - M5
     - ``hclk``
     - 
     - 
     - 4.140
   * - north
     - ``hresetn``
     - 1
     - M5
     - ``hresetn``
     - 
     - 
     - 4.332
   * - north
     - ``ahb_hsel``
     - 1
     - M5
     - ``ahb_hsel``
     - 
     - 
     - 4.524
   * - north
     - ``ahb_htrans[1:0]``
     - 2
     - M5
     - ``ahb_htrans[1]``
     - ``ahb_htrans[0]``
     - 0.192
     - 4.716 to 4.908
   * - north
     - ``ahb_hwrite``
     - 1
     - M5
     - ``ahb_hwrite``
     - 
     - 
     - 5.100
   * - north
     - ``ahb_hsize[2:0]``
     - 3
     - M5
     - ``ahb_hsize[2]``
     - ``ahb_hsize[0]``
     - 0.192
     - 5.292 to 5.676
   * - north
     - ``ahb_haddr[11:0]``
     - 12
     - M5
     - ``ahb_haddr[11]``
     - ``ahb_haddr[0]``
     - 0.192
     - 5.868 to 7.980
   * - north
     - ``ahb_hready``
     - 1
     - M5
     - ``ahb_hready``
     - 
     - 
     - 8.172
   * - north
     - ``ahb_hwdata[31:0]``
     - 32
     - M5
     - ``ahb_hwdata[31]``
     - ``ahb_hwdata[0]``
     - 0.192
     - 8.364 to 14.316
   * - north
     - ``ahb_hreadyout``
     - 1
     - M5
     - ``ahb_hreadyout``
     - 
     - 
     - 14.508
   * - north
     - ``ahb_hresp``
     - 1
     - M5
     - ``ahb_hresp``
     - 
     - 
     - 14.700
   * - north
     - ``ahb_hrdata[31:0]``
     - 32
     - M5
     - ``ahb_hrdata[31]``
     - ``ahb_hrdata[0]``
     - 0.192
     - 14.892 to 20.844
   * - north
     - ``scan_en``
     - 1
     - M5
     - ``scan_en``
     - 
     - 
     - 23.052
   * - north
     - ``scan_in[3:0]``
     - 4
     - M5
     - ``scan_in[0]``
     - ``scan_in[3]``
     - 0.192
     - 23.244 to 23.820
   * - north
     - ``scan_out[3:0]``
     - 4
     - M5
     - ``scan_out[0]``
     - ``scan_out[3]``
     - 0.192
     - 24.012 to 24.588
   * - north
     - ``scan_in[11:4]``
     - 8
     - M5
     - ``scan_in[4]``
     - ``scan_in[11]``
     - 0.144
     - 255.516 to 256.524
   * - north
     - ``clk``
     - 1
     - M5
     - ``clk``
     - 
     - 
     - 257.484
   * - north
     - ``rst_n``
     - 1
     - M5
     - ``rst_n``
     - 
     - 
     - 257.772
   * - north
     - ``scan_out[11:4]``
     - 8
     - M5
     - ``scan_out[4]``
     - ``scan_out[11]``
     - 0.144
     - 258.060 to 259.068
   * - west
     - ``ret_data[127:0]``
     - 128
     - M4
     - ``ret_data[0]``
     - ``ret_data[127]``
     - 0.384
     - 23.868 to 72.636
   * - west
     - ``ret_tag[4:0]``
     - 5
     - M4
     - ``ret_tag[0]``
     - ``ret_tag[4]``
     - 0.384
     - 73.020 to 74.556
   * - west
     - ``ret_valid``
     - 1
     - M4
     - ``ret_valid``
     - 
     - 
     - 74.940
   * - west
     - ``ret_ready``
     - 1
     - M4
     - ``ret_ready``
     - 
     - 
     - 75.324
   * - west
     - ``req_valid``
     - 1
     - M4
     - ``req_valid``
     - 
     - 
     - 76.092
   * - west
     - ``req_ready``
     - 1
     - M4
     - ``req_ready``
     - 
     - 
     - 76.284
   * - west
     - ``req_tag[4:0]``
     - 5
     - M4
     - ``req_tag[0]``
     - ``req_tag[4]``
     - 0.192
     - 76.476 to 77.244
   * - west
     - ``req_quad[2:0]``
     - 3
     - M4
     - ``req_quad[0]``
     - ``req_quad[2]``
     - 0.192
     - 77.436 to 77.820
   * - west
     - ``req_line[39:0]``
     - 40
     - M4
     - ``req_line[0]``
     - ``req_line[39]``
     - 0.192
     - 78.012 to 85.500
   * - east
     - ``miss_line[39:0]``
     - 40
     - M4
     - ``miss_line[0]``
     - ``miss_line[39]``
     - 0.192
     - 29.436 to 36.924
   * - east
     - ``miss_id[7:0]``
     - 8
     - M4
     - ``miss_id[0]``
     - ``miss_id[7]``
     - 0.192
     - 37.116 to 38.460
   * - east
     - ``miss_valid``
     - 1
     - M4
     - ``miss_valid``
     - 
     - 
     - 38.652
   * - east
     - ``miss_ready``
     - 1
     - M4
     - ``miss_ready``
     - 
     - 
     - 38.844
   * - east
     - ``fill_valid``
     - 1
     - M4
     - ``fill_valid``
     - 
     - 
     - 39.612
   * - east
     - ``fill_ready``
     - 1
     - M4
     - ``fill_ready``
     - 
     - 
     - 39.756
   * - east
     - ``fill_id[7:0]``
     - 8
     - M4
     - ``fill_id[0]``
     - ``fill_id[7]``
     - 0.144
     - 39.900 to 40.908
   * - east
     - ``fill_data[255:0]``
     - 256
     - M4
     - ``fill_data[0]``
     - ``fill_data[255]``
     - 0.144
     - 41.052 to 77.772

.. End of generated part pins.


Keep-outs over the strip
========================

The block routes its signals on M1 to M7 and uses M8 and M9 for its supply
grid. Its LEF obstructs M1 to M9 over the whole outline, with the M9 supply
straps as the only pins inside it. The chip must therefore route nothing
over the block on M1 to M9, and may place only its bump pads above it, each
on a strap of its own net as listed under Power.

The abstract has no halo. The block needs none for itself, since its rows
keep 2.16 um from the edge, but the chip must leave its router room to reach
the edge pins from outside on M4 and M5. Inside the block, the banks and the
reorder buffer SRAMs keep halos of 1.08 um in x and 0.54 um in y, which
matter only to a rebuild of the top.


Power
=====

The block has one supply, ``VDD``, and its ground, ``VSS``, at 0.70 V
typical (0.63 V at SS, 0.77 V at FF). On the sign-off workload at the
typical corner it takes 126.8 mW, about 181 mA, of which 115.5 mW is in
macros. The four banks take 24.96 mW each, from the bank's own run, and the
two reorder buffer SRAMs 7.83 mW each, 4 mW of that added by the limits. The
top's own cells take 11.3 mW (sign-off of power1-L10). Release 1.4 took
169.3 mW, and the SRAM clock gates make most of the difference.

Each rail has 16 um bump pads at a 50 um pitch, and the VSS lattice is offset
from the VDD lattice by half a pitch in x and in y. A 1.6 um M9 strap runs
under every column of pads, and a 1.6 um M8 strap under every row, with four
more straps of each layer 5 and 10 um to either side of each pad lattice. The
chip must put a pad on every place in the table below. Sign-off fed each net
at five points along the M9 strap under each pad, from one pad edge to the
other.

.. Generated part supply, written by make pin-table. Edit flow/pin_table.py, not this part.

The supply pins and bump pads below are those of release1.5 of the top (commit 05e8131, DEF df6ec8d0...), read from the top's DEF (espoo_tex.def) and the pad lattice of the floorplan. Each pad is 16 um square, centred on a strap of its own net.

.. list-table::
   :header-rows: 1
   :widths: 7 7 7 9 15 6 24 15

   * - Net
     - Layer
     - Straps
     - Strap width (um)
     - Strap y (um)
     - Pads
     - Pad centre x (um)
     - Pad centre y (um)
   * - ``VDD``
     - M9
     - 48
     - 1.600
     - 2.151 to 116.649
     - 18
     - 28.340 to 428.340, every 50
     - 21.900, 71.900
   * - ``VSS``
     - M9
     - 48
     - 1.600
     - 2.151 to 116.649
     - 18
     - 53.340 to 453.340, every 50
     - 46.900, 96.900

.. End of generated part supply.

From the pads down, the static drop is 1.41% on VDD and 1.86% on VSS
against the top's limit of 2.5% (sign-off of power1-L10). The bank's own
drop is 0.20% on VDD and 0.22% on VSS against its limit of 0.5% (sign-off of
power1-L6), which leaves the two levels 2.08% together against 3%. The
top's worst point is on VSS at a clock buffer in the south-west corner of
the west block, at (9.5, 23.2) um, to the west of and below the nearest VSS
pad. The chip's own drop above the pads is not part of these figures, and
the 3% budget of the block does not cover it.


Clocks and resets
=================

The block has two clocks and two resets, all entering on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 30 28

   * - Pin
     - x (um)
     - Period
     - Mean register arrival after the pin, SS / TT / FF
     - Edge the block was closed with
   * - ``clk``
     - 257.484
     - 909 ps
     - 467.1 / 357.9 / 296.4 ps (the top's 5,485 registers)
     - 46.6 ps at SS, 27.2 ps at FF, 8.5 fF pin
   * - ``hclk``
     - 4.140
     - 2.5 ns
     - 166.4 / 126.1 / 103.2 ps (93 registers)
     - 21.9 ps at SS, 11.3 ps at FF, 3.2 fF pin
   * - ``rst_n``
     - 257.772
     - asynchronous
     - to the reset synchronizer
     - 107.3 ps at SS, 64.5 ps at FF, 22.0 fF pin
   * - ``hresetn``
     - 4.332
     - ``hclk``
     - AHB input, 1.25 ns budget
     -

The mean arrivals are the sign-off figures of power1-L10. The edges are the
slowest transitions at the first cells behind each pin, read off release
1.5's top layout with its extracted parasitics, every input driven by a
BUFx4_ASAP7_75t_R cell as the constraints require. The pin loads are those
of the top's Liberty views at SS and equal the extracted load of each pin's
net. ``rst_n`` runs 16.8 fF of wire to two inverters, which makes it the
heaviest of the three. The chip's tree should give ``clk`` an edge no slower
than the one above, because a slower edge moves the insertion delay and with
it every port budget.

``clk`` runs from its pin down the pair channel to a root buffer in the
spine, then west and east to eight taps (four bank pins and four regions),
each branch aimed at one arrival and the west spine region 10 ps before it
(*ESPOO-TEX design specification*, Release 1.3, Clock plan). From release
1.5 each SRAM clock pin hangs on this tree behind its clock gate and a
BUFx12f, aimed at the arrival of the registers around it (*ESPOO-TEX design
specification*, Release 1.5, Clocking the SRAM gates). The top's registers
spread from 446.1 to 488.4 ps at SS (42.3 ps of skew) and from 275.5 to
330.2 ps at FF (54.8 ps), and the registers on port paths lie within 21.0 ps
of the mean at SS and 15.2 ps at FF, against a limit of 30 ps (``make
check-clocks`` on the layouts above, with the extracted parasitics). The
sign-off's own clock check reports 56.0 ps of skew and port registers within
20.7 ps of the mean at SS (power1-L10). Inside each bank the registers
arrive on average 181.4 ps after the bank's clock pin at SS and 106.1 ps at
FF, by the clock tree path tables of its Liberty views, which carry the
insertion delay. The bank's own clock report gives 21.3 ps of skew at SS and
19.1 ps at FF.

Every port budget counts from the block's mean register arrival, not from
the pin. The chip's clock tree must therefore treat ``clk`` as a sink with
the mean insertion delay above, so that the neighbours' port registers are
clocked at the pin's arrival plus 467.1 ps at SS. Any offset between a
neighbour's register and our mean is taken out of that port's budget.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer clocked by ``clk``, so the chip may release it at any time. Its
paths are bounded to one ``clk`` period from the pin, with no hold check.
The reset must be long enough for the banks and the AHB side to see it, as
*ESPOO-TEX ports and registers*, section Resets, gives. A core reset belongs
to the whole texture path: the texture address and filter unit and this
unit's L2 crossbar port must be reset with it, so that no return or fill for
a request taken before it is sent or expected after it.

``hresetn`` comes from the fabric, released synchronously to ``hclk`` as
AMBA requires, and is timed as an AHB input. It also feeds the core's
synchronizer of the fabric reset, which is bounded to its input delay plus
one ``clk`` period (2,159 ps).


AHB clock and crossings
=======================

``hclk`` is the AHB fabric clock at 400 MHz and is asynchronous to ``clk``.
The 93 registers of the slave and of the STATUS.saturated synchronizer sit in
the north-west corner of the strip, next to the AHB pins. Every path between
the two clocks is bounded to one ``clk`` period (909 ps) without clock
latency, and has no hold check. Each ends in a two-flop synchronizer or in a
register that is held while a synchronized handshake stands.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - Crossing
     - Scheme
     - Count
     - Reason
   * - ``rst_n`` to ``u_control.u_core_reset_sync``
     - synchronizer
     - 1
     - The fabric side's flag that the core is in reset
   * - ``rst_n`` to the core reset synchronizer
     - reset
     - 2
     - Asserted asynchronously, released through the synchronizer
   * - ``hresetn`` to ``u_control.u_fabric_reset_sync``
     - synchronizer
     - 1
     - The core side's flag that the fabric is in reset
   * - CTRL bits (``u_control.u_ahb.control``)
     - synchronizer
     - 3
     - Quasi-static settings
   * - Command and counter requests
     - synchronizer
     - 2
     - Four-phase handshakes from the fabric side
   * - Command and counter acknowledges
     - synchronizer
     - 2
     - Four-phase handshakes from the core side
   * - Counter operation, index and write data
     - qualified
     - 726
     - Held by the fabric side while its request stands
   * - STATUS.saturated (``u_control.u_counters.counter_saturated`` to
       ``u_control.u_saturated_sync``)
     - synchronizer
     - 1
     - A sticky flag, read on the fabric side as STATUS bit 2
   * - Counter snapshot
     - qualified
     - 32
     - Held by the core side while its acknowledge stands

The counts are the crossings that the sign-off ``crossings`` check found in
the final netlist, 770 in all, each with the structure of its scheme
(sign-off of power1-L10). The chip needs no constraint of its own between
the two clocks, and no relation between their phases.


Port budgets
============

The block constrains its ports with these delays, counted from its mean
clock arrival. The surrounding units must meet them. A path from a
neighbour's register to an input, or from an output to a neighbour's
register, may take the budget, including the neighbour's clock offset from
our mean arrival. Every port has a minimum delay of 0, so the block was
closed for hold with inputs that change no earlier than its mean clock
arrival. A neighbour whose clock runs ahead of that mean must make up the
difference in delay.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Budget
     - Share
   * - West (``req_``, ``ret_``)
     - 364 ps
     - 40% of the ``clk`` period
   * - East (``miss_``, ``fill_``)
     - 455 ps
     - 50% of the ``clk`` period
   * - AHB (``ahb_``, ``hresetn``)
     - 1.25 ns
     - 50% of the ``hclk`` period
   * - ``scan_in``, ``scan_out`` except bit 3, in the functional mode
     - 273 ps
     - 30% of the ``clk`` period
   * - ``scan_in[3]``, ``scan_out[3]``, in the functional mode
     - 750 ps
     - 30% of the ``hclk`` period

Setup uncertainty is 27 ps and hold uncertainty 8 ps. Each input was closed
with a BUFx4_ASAP7_75t_R driving it and each output with a 5 fF load. The
sign-off ran with setup slack of +71.0 ps at SS and hold slack of +9.8 ps at
FF (power1-L10), timing the banks through their Liberty views. Timed flat
across both levels with the extracted parasitics of each, the functional
mode has setup slack of +72.7 ps at SS, into a bank's input unit, and hold
slack of +10.0 ps at FF (``make check-flat-timing`` on the layouts above).
The worst hold paths rest on the minimum input delay of 0 above.

Inside the block, every bus group between the banks and the top meets its
budget in flat timing of release 1.5 but the return bus. The return of
``u_bank0`` uses 552.3 ps of its 545 ps on the top side, because the west
spine region that captures it is clocked 10 ps early for the fill bus, and
the return of ``u_bank3`` uses 549.4 ps. The path of ``u_bank0`` keeps
162.3 ps of slack, since the bank's side uses 194.4 of its 364 ps, and no
return path of the four banks has less than 159.6 ps. The dispatch bus is
met with 1.4 ps left on the bank's side. *ESPOO-TEX port budgets* gives
each group.


Scan
====

The block has 12 scan chains behind ``scan_en``, ``scan_in[11:0]`` and
``scan_out[11:0]``. No chain mixes the two clocks. The two flops of the core
reset synchronizer are the only registers left out. The flag of
STATUS.saturated and its synchronizer are ordinary scan flops from release
1.5, the flag on a ``clk`` chain and the synchronizer on chain 3. The
lengths below are traced from ``scan_in`` to ``scan_out`` through the routed
netlists of both levels by the shift check (``make check-shift`` on the
layouts above). Each of the top's ``clk`` chains takes the flops of one
clock gate after another.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Flops
     - Contents
   * - 0, 1, 2
     - ``clk``
     - 1,828, 1,828, 1,827
     - The top's core registers
   * - 3
     - ``hclk``
     - 93
     - The AHB slave and the STATUS.saturated synchronizer
   * - 4 to 11
     - ``clk``
     - 2,430 each
     - Two chains of each bank, bank b on bits 4+2b and 5+2b

In the shift mode ``scan_en`` is held high and both clocks run at 10 ns
(100 MHz). Every port, scan pins included, has 3 ns (30% of the period)
outside the block, from the same mean arrivals as in the functional mode,
and ``rst_n`` and the crossings are bounded to one shift period. Sign-off
passed the shift mode with setup slack of +6.50 ns at SS and hold slack of
+9.8 ps at FF (power1-L10). Flat timing gives +6.50 ns of setup slack as
well, and +10.0 ps of hold slack. A full load of the longest chain
takes 2,430 shifts, 24.3 us.

``scan_en`` is held low in the functional mode, and the block is not timed
for a capture at speed. The flow gave ``scan_en`` eleven ``clk`` periods of
setup, so the tester must let it settle for one shift period before the
next edge.


Miss and fill port
==================

The L2 crossbar port honours ``fill_ready`` only in reset. Outside core
reset the block takes a fill beat every cycle, so the port can send beats
without looking at it. Every miss must be answered with one fill of four
beats, in sector order and without interleaving lines, as *ESPOO-TEX ports
and registers* specifies.
