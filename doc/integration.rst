===========================
ESPOO-TEX integration notes
===========================

ESPOO-TEX is delivered as one hard block, ``espoo_tex``, with its four
``l1_bank`` partitions merged in. It sits in each shader core between the
register file and the load-store unit. Its behaviour at the ports is
specified in *ESPOO-TEX ports and registers*, and its structure in
*ESPOO-TEX design specification*.


Views
=====

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The top with the four banks merged.
   * - LEF
     - Abstract of ``espoo_tex`` with pins, obstructions on M1 to M7, and
       the power straps on M8 and M9.
   * - Liberty
     - Slow (SS, 0.63 V, 100 C), typical and fast (FF) corners, each
       written on its own.
   * - Netlist
     - Verilog of the top and of ``l1_bank``, with the scan chains stitched.
   * - SPEF
     - Parasitics of the top and of ``l1_bank`` at each corner.
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes.

The SRAMs have a typical view only. Their timing at the slow and fast corners
rests on that view with a 10% derate, so the block's slow and fast arcs
through the SRAMs are estimates.


Placement and pins
==================

The block is a strip of about 4:1, placed with its long side east to west,
the register file to the north and the load-store unit to the south. Its
outline is given in *ESPOO-TEX design specification*, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Edge
   * - ``req_``, ``ret_``
     - West, facing the texture address and filter unit
   * - ``miss_``, ``fill_``
     - East, facing the L2 crossbar
   * - ``ahb_``, ``hclk``, ``hresetn``
     - North, near the west end
   * - ``clk``, ``rst_n``
     - North, at the middle
   * - ``scan_``
     - North

The block routes signals on M1 to M7 and uses M8 and M9 for power only, so
the chip routes no signals over it.


Clocks and resets
=================

- ``clk`` connects at the middle of the north edge. The block's clock
  insertion delay is in its Liberty views, and the chip's tree must balance
  the neighbouring units' port registers to it.
- ``hclk`` is the AHB fabric clock, asynchronous to ``clk``.
- ``rst_n`` is the core reset, asserted asynchronously. A core reset belongs
  to the whole texture path. The texture address and filter unit and this
  unit's L2 crossbar port must be reset by the same reset, so that no
  return or fill of a request taken before it is sent or expected after it.
- ``hresetn`` comes from the fabric, released synchronously to ``hclk`` as
  AMBA requires. It is timed as an input against the AHB budget.

The minimum length of each reset is given in *ESPOO-TEX ports and
registers*, section Resets.


Power
=====

The block's main straps are on M8 and M9, 1.6 um wide under every bump pad.
The chip must place 16 um pads at 50 um pitch on each rail over the block,
on those straps. The block meets its static IR limit of 3% from the pads
down, and the chip's drop above the pads is not part of it. Each SRAM is
counted at 4 mW.


Scan
====

The block has 12 scan chains behind ``scan_en``, ``scan_in[11:0]`` and
``scan_out[11:0]``. Both clocks shift at 10 ns (100 MHz). The assignment of
the bits to the chains is in *ESPOO-TEX ports and registers*. The chain
lengths come from the layout run.


Port budgets
============

The block constrains its ports with these delays, counted from its mean clock
arrival. The surrounding units must meet them. A path from a neighbour's
register to an input, or from an output to a neighbour's register, may take
the budget, including the neighbour's clock offset from our mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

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

Setup uncertainty is 27 ps and hold
uncertainty 8 ps.


Miss and fill port
==================

The L2 crossbar port honours ``fill_ready`` only in reset. Outside core
reset the block takes a fill beat every cycle, so the port can send beats
without looking at it. Every miss must be answered with one fill of four
beats, in sector order and without interleaving lines, as *ESPOO-TEX ports
and registers* specifies.
