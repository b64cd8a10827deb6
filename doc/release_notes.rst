=============================
ESPOO-TEX release notes
=============================

Release 1.5
===========

Release 1.5 takes back a quarter of the block's power at the same targets.
Each SRAM clock pin has a clock gate enabled by that SRAM's access, four in
each bank and one for each of ``rclk`` and ``wclk`` of the two ROB register
files, and the bank's miss queue entries and the top's counter snapshot get
a clock gate each (*ESPOO-TEX design specification*, Release 1.5). The RTL
carries release 1.4's STATUS.saturated, so ``espoo_tex`` is again the level
that the chip integrates. Both levels are rebuilt.

What an integrator sees change is power, the two levels' timing views and
their layouts inside the outline. STATUS[2] works as in release 1.4. The
pins, the outline, the bank placements, the power grid, the spare plan and
every register and response are release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - ``espoo_tex`` power at TT, bench workload
     - 169.26 mW
     - 126.82 mW
   * - ``l1_bank`` power at TT
     - 34.32 mW
     - 24.96 mW
   * - top's own power (``espoo_tex`` less four banks)
     - 32.00 mW
     - 26.98 mW
   * - setup at SS, bank / top
     - +35.7 / +81.9 ps
     - +46.5 / +71.0 ps
   * - hold at FF, bank / top
     - +7.9 / +9.2 ps
     - +12.5 / +9.8 ps
   * - skew over the top's registers at SS
     - 44.9 ps
     - 42.3 ps
   * - SLVT share, bank / top
     - 1.2% / 22.5%
     - 12.2% / 18.3%
   * - top's hold buffers
     - 1,986
     - 2,904

The saving in the SRAMs is the kit's models': they charge 1.345 pJ on every
clock edge whatever the enable holds, and a real SRAM draws less on an edge
without an access, so on silicon the gates save less. The 4 mW allowance
for each SRAM stands unchanged.

Changes
-------

- SRAM clock gates. The bank's SRAM gates open on a registered superset of
  ``ce_in`` (a fill beat, or an owned slot with a valid head or a ready
  pending entry), and the ROB's read gates on a registered superset of
  ``ren_in``, since the exact enables come too late for a gate clocked
  about 40 ps ahead of the registers. ``ce_in``, ``ren_in`` and ``wen_in``
  are exact as before. The gates' test enable is ``scan_en``, so the SRAMs
  are clocked at every shift edge, as before.
- Both levels' clock scripts hang each gate on the register tree so that
  the SRAM pins keep their arrival, with the BUFx12f between gate and pin.
  The SRAM pins form a region of the clock report.
- The bank's pins are placed from a table of release 1.4's pins, and the
  pin check holds the bank to it as it holds the top to its table.
- ``make signoff`` covers the two levels. Release 1.4's ECO level and its
  patches stay at its commit.

Open items
----------

- Bank SRAM ``g_ram[3]`` is clocked 23.6 ps after the bank's mean at SS,
  over its region's 20 ps.
- The return bus takes 552.3 ps of its 545 ps on the top side in flat
  timing at ``u_bank0`` and 549.4 ps at ``u_bank3``, with at least 159.6
  ps of slack on its paths, and the split stays.
- The top's global route leaves 13 gcell edges a track into the reserve
  (release 1.4: 4).
- The top's skew meets 45 ps on the placer's seed that the release takes,
  and its repeat on the default seed gave 50.6 ps.
- The open items of release 1.4 that remain are listed in the README.


Release 1.4
===========

Release 1.4 adds STATUS.saturated, bit 2 of STATUS: it reads 1 once a
counter has dropped events at its saturation since the last CMD clear or
core reset (*ESPOO-TEX ports and registers*, Counters). It is made as a
change to the metal and via masks of release 1.3's routed top, from its
spare cells (*ESPOO-TEX design specification*, Release 1.4 ECO). The level
is ``espoo_tex_eco2``. Its layout is release 1.3's in every cell, fill
cell, pin and the outline, and in every mask from V4 up; M1 to M4 and V1 to
V3 change. The bank is release 1.3's.

What an integrator sees change is STATUS bit 2 alone. The pins, the
outline, the bank, the timing views' ports and every other register bit and
response are release 1.3's. A STATUS read that ignored bit 2 behaves as
before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of the top
     - Release 1.3
     - Release 1.4 (ECO)
   * - setup at SS (sign-off)
     - +81.9 ps
     - +79.5 ps
   * - hold at FF (sign-off)
     - +9.2 ps
     - +9.3 ps
   * - skew over the top's registers at SS (clock report)
     - 44.9 ps, 5,484 clk registers (release1.4's rebuild of it)
     - 44.9 ps, 5,485
   * - cells added, removed, moved, resized (frozen)
     -
     - 0, 0, 0, 0
   * - nets rerouted (frozen)
     -
     - 48, one of them not the change's own
   * - spares used
     -
     - 16 of 280 (3 of the 20 flops)
   * - masks changed
     -
     - M1 to M4, V1 to V3

Changes
-------

- STATUS[2] saturated, on the fabric side through a two-flop synchronizer
  without reset, so a fabric reset leaves it. It is set by an addition
  that a counter clamps at 0xFFFF_FFFF with counting enabled and no load of
  that counter in the cycle, and cleared by CMD clear counters and by a core
  reset. A counter write does not clear it.
- The hand-off gains ``build/handoff/espoo_tex_eco2``, with the ECO's
  top in the same files as release 1.3's top, its spare list and the table
  of the used spares (``espoo_tex_spares_used.csv``).
- The spare check takes a table of used spares, and ``make signoff``
  signs off the ECO level and runs the project's checks on its layout.

What the spare plan taught
--------------------------

The change was made in the metal masks on its first well-founded attempt,
but three points of the spare plan bore on it:

- Synthesis keeps no carry out of a saturating addition and no read-select
  decode, so a patch rebuilds them from nets that it did keep.
- One flop a cluster puts the synchronizer's two stages in two clusters;
  they stood 4.6 um apart here only because the counters had two clusters
  side by side.
- The nets of count_enable and of the reset tree near the counters reach
  M5 to M7, so they were tapped once, beside their trees, through a spare
  buffer and a tree net 0.8 um from the gate, to keep M5 and up unchanged.

Open items
----------

- The return bus of ``u_bank1`` uses 545.8 ps of its 545 ps on the top side
  on the ECO's layout too, with 152 ps of slack on the flat path
  (``port-budget-return-bank1`` in ``signoff/pending``). The split is kept:
  moving it would change the constraints that the bank, kept as released,
  was signed off with.
- Release 1.3's open items stand: skew over placer seeds, the route
  reserve, the bank's DRC windows, the top's power, the spine's spares, top
  mutant 26 and the SRAMs' typical-only views.
- The twelve bench runs take about 44 s on a quiet machine (46 s in the
  release run), over the 40 s that keep the gate-level and mutant checks
  quick; release 1.3's took 41 s.

Release 1.4 is commit ``da2b62d``. From a clean checkout of it with
``build/`` empty and an empty home folder, ``make signoff`` rebuilt the bank
and release 1.3's top to release 1.3's final DEFs, made the ECO on the
rebuilt top (final DEF sha256 ``fe60ab5c...``, as in its development runs)
and signed off the three levels in one pass of 71 minutes, with every project
check passing; ``signoff run --release`` then passed on all three (36
minutes side by side, run ``release1.4``). A first attempt on ``18687c1``
failed only on the ECO's planted-fault check, when the machine's disk filled
(``runs/release1.4.rst``).

Release 1.3
===========

Release 1.3 rebuilds the top with its clock tree built to a plan of
arrivals and with every pin placed from a committed table (*ESPOO-TEX
design specification*, Release 1.3). The RTL (frozen at ``e13ada5``), the
bench, the bank and the spare plan are release 1.2's. The layouts are the
bank of release 1.2, rebuilt from the same inputs, and the top of trial C5
of the clock plan.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure of the top
     - Release 1.2 (route8)
     - Release 1.3
   * - setup at SS (sign-off)
     - +16.4 ps
     - +81.9 ps
   * - hold at FF (sign-off)
     - +11.8 ps
     - +9.2 ps
   * - skew over the top's registers, SS / FF (clock report)
     - 74.1 / 77.4 ps
     - 44.8 / 33.4 ps
   * - port registers off the mean clock (sign-off)
     - 24.9 ps
     - 19.1 ps
   * - hold buffers
     - 6,843
     - 1,986
   * - cells of the layout
     - 27,427
     - 22,829
   * - cell area (sign-off)
     - 4,041.4 um2
     - 3,856.7 um2 (-4.6%)
   * - the top's own power at TT (top less four banks)
     - 31.31 mW (168.57 mW less 4 x 34.32 mW)
     - 32.00 mW (169.26 mW less 4 x 34.32 mW), +2.2%
   * - static drop, worst rail
     - 2.33% (VSS)
     - 2.34% (VSS)
   * - edges in the route reserve
     - 11
     - 4
   * - mutants caught
     - 29/30, 19/20
     - 29/30, 19/20

Release 1.3 is commit ``6b5217e``. From a clean checkout of it with
``build/`` empty and an empty home folder, ``make signoff`` rebuilt both
levels and signed them off in one pass of 34 minutes, with every project
check passing, the pin check among them; ``signoff run --release`` then
passed on both levels (17.5 minutes, run ``release1.3``). The bank's final
DEF equals release 1.2's (sha256 ``b9db93a3...``).

Changes
-------

- The top's scan chains take the flops of one clock gate after another.
  Release 1.2's chains, stitched by place alone, crossed between gated
  trees at 2,776 hops, which 5,044 of its hold buffers padded (run record
  clock1).
- The clock plan aims every branch at one arrival and the west spine 10 ps
  before it, for the fill bus. The flow evens the branches out on the full
  global route as well, moves late clock gates up their tap's tree, gives
  early ones delay buffers, takes a delay buffer from a branch that detailed
  routing left late, and repairs setup up to 40 ps (run record clock2).
- Pins. From release 1.3 every pin of the top is placed from the pin table
  ``flow/espoo_tex/pins.csv``, which ``make pin-plan`` writes from the pin
  plan, and ``make check-pins-espoo_tex``, a step of ``make signoff``,
  fails on any pin moved, missing or added. Against release 1.2 every west
  and east pin moves once more, with each bus in bit order and bit 0 at its
  south end (*ESPOO-TEX integration notes*, Pins); the north edge does not
  move. A later release keeps every pin where it is unless its notes name
  the change.
- The flow constraints bound ``scan_en`` into the ``hclk`` flops by the
  ``hclk`` period; sign-off's modes are unchanged.

Open items
----------

- Skew: the release layout meets the 45 ps aimed at (44.8 ps at SS), the
  repeat run with the placer's seed 2 does not (69.7 ps), and some L0
  registers of the west block lie 29.3 ps from their region's aim at SS,
  over the 20 ps asked; every region's mean lies within it (run record
  clock2).
- ``route-reserve-espoo_tex``: 4 edges in the route reserve of the top
  (release 1.2: 11, release 1.0: 6).
- The return bus of ``u_bank1`` uses 545.8 ps of its 545 ps on the top side
  (*ESPOO-TEX port budgets*), since the west spine is clocked 10 ps early
  for the fill bus; the path keeps 152 ps of slack. The fill bus now has 52
  ps left, so the offset can go; with none (trial C7) the skew rose to 49.7
  ps, and the release keeps it.
- DRC coverage: the bank's union stands at 102 of 126 windows
  (``drc-windows-l1_bank``, a ``tool:`` row); the top's new layout had the
  default draw and seeds 1 and 2, 191 of its 588 windows.
- The top's own power at TT rose by 0.7 mW against route8 although it has
  4,600 fewer cells: repair of setup up to 40 ps took the top's SLVT share
  from 11.5% to 22.5%.
- The spine holds no spares; top mutant 26 and the SRAMs' typical-only
  views stand as in release 1.2.

Release 1.2
===========

Release 1.2 rebuilds both levels from an RTL with release 1.1's saturating
counters (*ESPOO-TEX ports and registers*, Counters), frozen at commit ``e13ada5``,
and puts spare cells into both, so that the next functional change can be
made in metal alone. The bank's RTL is release 1.0's. The layouts are
route8 of both levels.

.. list-table::
   :header-rows: 1
   :widths: 32 22 22 24

   * - Figure
     - Release 1.0 / 1.1
     - Release 1.2 bank
     - Release 1.2 top
   * - setup at SS (sign-off)
     - +35.8 ps bank, +34.8 ps top (+35.4 ps ECO top)
     - +35.7 ps
     - +16.4 ps
   * - hold at FF (sign-off)
     - +9.3 ps bank, +8.6 ps top
     - +7.9 ps
     - +11.8 ps
   * - static drop (worst rail)
     - 0.50% bank, 2.32% top
     - 0.21% (VSS, at an SRAM pin)
     - 2.33% (VSS)
   * - power at TT
     - 34.6 mW bank, 169.0 mW top
     - 34.3 mW
     - 168.6 mW
   * - port registers off the mean clock
     - 8.4 ps bank, 25.2 ps top
     - 15.6 ps
     - 24.9 ps
   * - spare cells (spares and ties)
     - none
     - 26 clusters, 364 + 52
     - 20 clusters, 280 + 40
   * - cells of the layout
     - 21,294 bank, 22,907 top
     - 21,893
     - 27,427
   * - edges in the route reserve
     - 6 at the top
     -
     - 11
   * - mutants caught
     - 29/30 and 20/20 bank, 29/30 and 18/20 top
     - 29/30, 20/20
     - 29/30, 19/20

Release 1.2 is commit ``5348c77``. From a clean checkout of it with
``build/`` empty, ``make signoff`` rebuilt both levels and signed them off in
one pass of 43 minutes, with every project check passing, and ``signoff run
--release`` then passed on both levels (10 and 17 minutes, run
``release1.2``, recorded in ``runs/release1.2.rst``). ``make handoff``
built the views of both levels with their spare lists in the same
checkout; the manifests name ``5348c77`` with a clean work tree.

What changed against release 1.1:

- The counters' change is in ``rtl/``, ``tb/`` and the model; the ECO
  stage and its patches stay at commit ``50a2436``.
- Spare clusters in both levels, placed after global placement from each
  level's plan, fixed and tied, and checked in the routed layout by the
  spare-cell check, whose list goes into the hand-off views.
- The bank's SRAM clock buffers stand over strap pairs that reach their
  rows, which took the bank's drop from 0.50% to 0.21% (review row R25).
- The top's west block takes the width step nearest its area, which keeps
  release 1.0's outline, and the clock trunk is balanced twice on the first
  global route and, after detailed routing, aims the west spine region 20
  ps before the mean (``runs/espoo_tex_route8.rst``).
- The outline and the edges of every pin group are release 1.0's, but the
  router's pin placer ordered the west and east buses again, so their bits
  stand at other places along the edge (*ESPOO-TEX integration notes*, the
  pin table of route8). The north edge is unchanged.
- The top has about 4,500 more cells than route7, nearly all hold buffers of
  the fast corner, and less setup margin (+16.4 ps).

Open items of release 1.2
-------------------------

- ``route-reserve-espoo_tex``: 11 edges in the route reserve of the top
  (release 1.0: 6), at the station fences, none near a spare.
- DRC coverage: the deck runs on a sample of windows. Over all seeds run
  the union is 302 of the top's 588 windows, above the half aimed at, and
  102 of the bank's 126, short of 90% (``drc-windows-l1_bank``, a
  ``tool:`` row). No draw found a marker.
- The spine holds no spares, so a fix in a station takes spares from the
  nearer block, up to 239 um away.
- Top mutant 26 and the SRAMs' typical-only views stand as in release 1.1.


Release 1.1
===========

Release 1.1 makes the four event counters saturate at 0xFFFF_FFFF instead
of wrapping (*ESPOO-TEX ports and registers*, Counters). It is made as a functional
ECO on release 1.0's routed top, and the bank is release 1.0's. The design
of release 1.0 is frozen: ``rtl/``, the model and the flow are unchanged,
and the change stands as patches in ``eco/``. The bench of release 1.0
gained one case on main, a line's lock count at its bound of 32.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Figure
     - Release 1.0
     - Release 1.1 (``espoo_tex_eco1``)
   * - setup at SS, top
     - +34.8 ps
     - +35.4 ps
   * - hold at FF, top
     - +8.6 ps
     - +8.6 ps
   * - setup into the count flops at SS (flow timing)
     - +128.3 ps
     - +87.5 ps
   * - static drop, top
     - 2.32% VSS, 1.94% VDD
     - 2.32% VSS, 1.94% VDD
   * - power, top with the banks
     - 169.0 mW
     - 169.0 mW
   * - cells added, removed, moved
     -
     - 199, 0, 0 (targets at most 298, 0, 0)
   * - nets rerouted
     -
     - 474 (target at most 708)
   * - layers changed
     -
     - M1 to M5 and their vias; V5 and M6 to M9 unchanged
   * - mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Release 1.1 is commit ``50a2436``. From a clean checkout of it with
``build/`` empty, ``make signoff`` rebuilt release 1.0, made the ECO on its
top and signed off all three configurations in one pass of 85 minutes, and
``signoff run signoff/espoo_tex_eco1.toml --release`` then passed (run
``release1.1``, recorded in ``runs/release1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - ``l1_bank``
     - ``espoo_tex``
     - ``espoo_tex_eco1``
   * - ``make signoff``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - ``signoff run --release``
     - release 1.0's run
     - release 1.0's run
     - SIGNOFF PASS, 31 checks, 30 min
   * - project checks
     - as at release 1.0
     - as at release 1.0
     - scan shift (12 chains), reset X checks on the patched RTL and the
       netlists, clock report, SLVT share, flat timing in both modes

The hand-off views of all three were built in the same checkout
(``build/handoff/espoo_tex_eco1`` for the ECO top), with manifests that
name commit ``50a2436`` and a clean work tree.

The ECO adds 199 combinational cells beside the counters, written from
register outputs, and routes their 472 nets again. The router also moved
the pin access of two untouched nets beside new cells. No timing repair
was needed. The record of the ECO runs is ``runs/espoo_tex_eco1.rst``.

DRC of release 1.1. The sign-off command runs the deck on a sample of 10 um
windows: 118 of the top's 588 in each run, and 36 of the bank's 126.
Further seeds were run on the ECO top until the sample stopped adding
windows that the ECO changed. Of its 11 changed windows, 10 were checked
(seeds default, 1, 2 and 5, whose union is 218 of the 588 windows). Window (4, 11) was drawn by no seed. Its changed shapes lie
within 0.7 um of its west edge and were inside the file of window (3, 11)
on which the deck ran, which stands in for it and is listed as open.

Open items of release 1.1
-------------------------

- ``drc-windows-espoo_tex_eco1`` in ``signoff/pending``: window (4, 11) of
  the ECO top was not drawn by the drc check (above).
- The open items of release 1.0 below stand, except top mutant 26, which is
  now shown to change no output: a line's count reaches 32 only with its
  bank's pending queue full, and then no lookup reads the locked flags
  (*ESPOO-TEX verification*, Survivors and their answers). It stays a
  survivor of the sign-off command's draw.


Release 1.0
===========

Release 1.0 of ESPOO-TEX, the texture cache with the partition ``l1_bank``
placed four times in the top ``espoo_tex``, is commit ``6e33610``. Its
layouts are route7 of both levels on the RTL frozen at commit ``e344ed0``.

From a clean checkout of that commit with ``build/`` empty, ``make
signoff`` rebuilt both levels to GDS and signed them off in one pass of
56 minutes, and ``signoff run --release`` then passed on both levels (run
``release1``, recorded in ``runs/release1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - ``l1_bank``
     - ``espoo_tex``
   * - ``make signoff``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks, 5 min
     - SIGNOFF PASS, 30 checks, 14 min
   * - project checks
     - scan shift (2 chains), reset X check, clock report, SLVT share
     - scan shift (12 chains), reset X check, clock report, SLVT share,
       flat timing of both levels in both modes

Setup slack at SS is +35.8 ps in the bank and +34.8 ps at the top, hold
slack at FF +9.3 and +8.6 ps. The static drop is 0.50% in the bank and
2.32% at the top. The L1 hit takes 10 cycles in every bank and the L0 hit 3.
Every bank port group meets its budget on both sides. The README gives
every target with its figure.

DRC of release 1.0 was run by the sign-off command on a sample of 10 um
windows, 36 of the bank's 126 and 118 of the top's 588, and found no marker
in them. The rest of each die was not checked by the deck.

The hand-off views of both levels (``make handoff``) were built in the same
checkout. Their manifests name commit ``6e33610`` with a clean work tree,
and the files that the release runs read have the same sha256 there
(*ESPOO-TEX hand-off views*).

Open items
==========

None of these is a check of the sign-off command, and none fails a release
bar. Each stays open with its reason.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Reason
     - Where
   * - Route reserve of the top
     - Global route ends with no gcell edge over the tracks, but 6 edges
       one track into the 5% reserve, where the spine buses end at the
       return stations' fences. Five attempts moved the edges or traded
       them against clock skew and hold buffers. Detailed routing ends
       with no marker.
     - ``route-reserve-espoo_tex`` in ``signoff/pending``, run record of
       route7
   * - Bank IR drop at its limit
     - 0.4963% on VSS against 0.5%, at the clock buffer of SRAM 2 at the
       top of the east channel. No margin is left in the bank's share.
     - review row R25
   * - Top mutant 26
     - A lock count of exactly 32 on one line needs the pending queue and
       the L0 to hold that line together, which the bench does not reach.
       It is neither caught nor proved unreachable. The mutant bars pass
       (29 of 30, 18 of 20).
     - run record ``mutants2``
   * - SRAM timing
     - The SRAMs have typical-only timing views, derated by 10%, so every
       path through them is an estimate.
     - *ESPOO-TEX hand-off views*

Changes since the first full pass
=================================

- Station fences in the spine, derived from the bus table (route2).
- Hold repair with the platform's delay cells and a 10 ps margin (route2).
- The bank's SRAM channels at 10 um with soft blockages below the inner
  SRAMs, and one global route on the router's default draw at both levels
  (route2).
- The east spine region balanced again on the extracted routes after
  detailed routing, which closed the return budget of ``u_bank2`` (route7).
