=============
Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Every finding
below has its failing case, its severity, the fix now in *ESPOO-TEX design
specification*, and the test or run that covers it. Rows R15 and R16 come
from the same kind of review of the later change of the return path from
credits to slots, and R17 from a second review of the plan. Rows R18 to R25
come from reading the layouts of route1 as a hand-off, and R26 from reading
those of route2 the same way. Each names the run that closes it, or what
stays open.

Bench runs are named by their ``+test=`` argument. The three reset runs are
repeated from random start states. ``lock_messages`` and ``bank_pipeline``
are the protocol models (see *Protocol models*). Where a model only follows a
rule by construction, the row names the RTL assertion or the bench run that
checks it instead. The design's assertions, among them the lock counter
checks (no decrement from 0, no increment from 63), are active in every bench
run except those from random start states.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A fill wakes many pending requests and their returns, which had
       priority, hold the single reorder buffer write port for tens of
       cycles. L0 hits taken meanwhile overrun the 8-entry L0 hit FIFO while
       ``req_ready`` is still high. One hit is lost and the reorder buffer
       head never completes.
     - serious
     - Closed by construction by the return slots. An L0 hit passes a
       6-stage delay line into its own slot, which nothing else may use, so
       it can neither wait nor be lost.
     - ``+test=fills`` (a burst of woken returns under a sustained L0 hit
       stream, no loss, order kept), the merge assertion (at most one input
       valid)
   * - R2
     - A request on a filling line is looked up in the cycle in which the
       last beat is written. It reads the old state and enters the pending
       queue at the edge at which the match wakes only the older entries, so
       it is never woken and returns stop. With readiness by sector, the
       allocating plain request gives back the only lock after beat 0 and the
       way is reallocated while beats 1 to 3 still arrive.
     - serious
     - Readiness is by line, at the last beat. A lookup on that line in that
       cycle is written ready by a bypass from the fill input register.
       Every request on a filling line keeps its lock until the last beat.
     - ``bank_pipeline`` (liveness and the read-before-last-beat assertion,
       each shown by a seeded fault), ``+test=fills`` (a lookup at every
       cycle offset of a fill, last beat included)
   * - R3
     - Two quads of one line miss L0 back to back and get two entries. Both
       returns carry the same set, way and half, so the merge cannot tell
       which entry each belongs to, and one quad's texels are later returned
       as L0 hits for the other.
     - serious
     - Installing requests carry their 4-bit L0 entry number out and back,
       and a return is installed only into that entry.
     - ``+test=fills`` (neighbouring quads of one line missing L0 back to
       back, then L0 hits on each)
   * - R4
     - With 12 L0 misses to new lines every entry is pending, and a 13th
       miss evicts one of them. A release built from its fields lowers a
       counter twice, or without a release a lock leaks, and the old return
       is installed into an entry that now belongs to the 13th request.
     - serious
     - Victims are chosen only among invalid and valid entries. With all 12
       pending the request goes plain.
     - ``+test=limits`` (12 outstanding L0 misses, then a 13th). In
       ``lock_messages`` the rule is part of the model, and a seeded fault
       that breaks it is caught.
   * - R5
     - The kit's simulation models of both SRAM types OR new data into old,
       so refilled ways and reused reorder buffer entries read back mixed
       data. The register file's model also has single-port pins, so a
       netlist cannot bind to it.
     - serious
     - The project has its own behavioural models with overwrite writes and
       exactly the Liberty's pins. Read data is registered.
     - every bench run on the RTL and, in sign-off ``gatesim``, on the
       netlists, with ``+test=workload`` past 64 requests and
       ``+test=limits`` over refilled ways of one set
   * - R6
     - A core reset alone in mid-traffic. The handshake outputs are still
       high at the first edge after ``rst_n`` falls and a transfer is taken
       in reset. A fill for a miss sent before the reset arrives after it and
       is written into a way that a new line has taken under the same id.
       A line cut by the reset shifts every later line's beats.
     - serious
     - ``req_ready``, ``ret_valid``, ``miss_valid`` and ``fill_ready`` are
       gated by the raw ``rst_n``. A core reset belongs to the whole texture
       path, which *ESPOO-TEX integration notes* require and the bench's L2
       model obeys.
     - ``+test=reset_core`` (reset in every cycle of a miss and its fill,
       then requests at once)
   * - R7
     - The fabric releases ``hresetn`` synchronously and the master starts
       a transfer in the next cycle. A release synchronizer keeps the slave
       in reset one cycle longer, and the write is lost with OKAY.
     - serious
     - The AHB slave uses ``hresetn`` directly as its synchronous reset,
       timed as an input. A synchronized copy only informs the core side.
     - ``+test=reset_fabric`` (write and read in the first cycle after
       ``hresetn`` rises)
   * - R8
     - A core reset alone with valid L0 entries. Their group sits behind a
       clock gate enabled only by writes, gets no edge in reset and stays
       valid while the bank counters clear. Later releases wrap counters to
       63 and lock ways for good.
     - serious
     - Every clock gate's enable is ORed with its domain's reset.
     - ``+test=reset_core`` (L0 full and every queue busy) and
       ``+test=reset_both``, both also from random start states, and the
       four-state reset simulation ``tb/reset_xcheck_tb.sv``
   * - R9
     - A core reset clears the counter snapshot just before the ``hclk``
       edge that loads ``ahb_hrdata``, before the reset flag reaches the AHB
       side, and the read ends OKAY with wrong data.
     - minor
     - The snapshot register has no reset.
     - ``+test=reset_core`` (reset in every cycle of a counter read),
       ``+test=reset_both``
   * - R10
     - An invalidate clears every lock counter while L0 still sends up to 12
       releases. Those that arrive after the clear wrap counters to 63.
     - minor
     - L0 is cleared without sending releases.
     - ``+test=invalidate`` (L0 full of valid entries)
   * - R11
     - The west block planned at 20 x 114 um holds about 2,730 flops, the
       reorder buffer SRAMs and the AHB slave at about 83%, and the L0 hit
       FIFO and return merge do not fit. The 52% held only as a strip
       average.
     - serious
     - The west block is sized from its own units and holds the return merge
       and the L0 hit delay line. Its own utilization is checked.
     - the top's floorplan script, which sizes the west block from its own
       content and prints its own utilization, and
       ``flow/check_floorplan.py`` (utilization of the placed strip)
   * - R12
     - The 18 SRAMs at 4 mW each give about 1.4 W/mm2 over the strip, about
       2 W/mm2 with logic. Single bump feed points would read about 3% of
       drop, over the top's 2.5% share.
     - serious
     - 16 um bump pads, 50 um apart on each rail, with 1.6 um M8 and M9
       straps under every pad and feed points along the M9 straps.
     - sign-off ``ir`` at both levels
   * - R13
     - The top's port registers were to be clock-gated. A gate's delay and a
       hand-built trunk leave them outside the 30 ps window around the mean
       clock arrival, and the clock check fails.
     - serious
     - Port registers use data enables. The trunk ends at taps, the tree
       builder works below them with every gated net listed, and the SRAM
       clock pins hang on the register tree.
     - sign-off ``clocks`` at both levels, ``flow/checks/clock_report.tcl``
       (port registers against the mean arrival)
   * - R14
     - A bank height of 53 um is not on the grid of two rows and the M2 and
       M4 pitches, so the MX copy lands off the rail and track grid.
     - minor
     - Height a multiple of 2.16 um, width a multiple of 0.432 um, origin on
       that grid.
     - ``flow/check_floorplan.py`` (banks in R0 above and MX below the
       spine, pins facing it), and the top's floorplan script, which refuses
       a bank outline off the grid
   * - R15
     - With return credits, each bank of a pair had its own credits, so both
       banks could return in the same cycle onto their one pair bus, which
       had no arbitration. The merge ORs the two returns and both are
       corrupted.
     - serious
     - Return slots. Each dispatch cycle owns the return merge register six
       cycles later and only its owner returns in it, so no two returns meet
       anywhere on the return path.
     - RTL assertions (a bank reads only in a slot it owns, no fill write and
       read in one cycle, one bank of a pair returning at a time, at most one
       merge input valid), ``+test=hitmix`` and ``+test=workload`` with all
       banks mixed
   * - R16
     - With slots, a hit stream to three banks fills every dispatch cycle.
       The fourth bank's quads that waited for a fill get no grant, the
       reorder buffer head waits on them, and the stream stalls until 64
       requests are outstanding.
     - minor
     - After 8 cycles of a bank's want bit without a grant, the dispatcher
       holds one request and grants that slot.
     - ``+test=hitmix`` (a hit stream that never addresses a bank with
       returns waiting)
   * - R17
     - The top's IR limits give a current only to the two reorder buffer
       SRAMs. The four banks, with 16 SRAMs, are hardened blocks, and if
       they drew no current the top's drop would be computed without them
       and pass falsely.
     - serious
     - No change. For a hardened block the sign-off command adds each
       instance's power from the block's own sign-off run by default, so the
       top's total includes all four banks.
     - the top's sign-off ``power`` and ``ir``: in run ``signoff1`` each bank
       counts 34.52 mW (its own run ``signoff2``), the top draws 170.3 mW in
       all, and the drop is 2.38% against 2.5%
   * - R18
     - The spine stations stood where global placement dropped them: the
       east pair's return station spread from x 12 to 471 um, the west
       pair's miss station sat inside the east pair, and the miss bus of
       ``u_bank0`` took 546.7 ps of its 545 ps top-side budget.
     - serious
     - A fence of spine rows for each station, derived from the bus table:
       beside the pair's control pins for a near pair, at the boundary
       between the pairs for a far one.
     - route2 of the top: the miss bus of ``u_bank0`` meets its budget
       (*ESPOO-TEX port budgets*), the long buses carry 1,418 repeaters and
       hold buffers against 2,744 (*ESPOO-TEX spine buses*). The return bus
       of ``u_bank2`` took 551.1 ps of its top-side budget (R26).
   * - R19
     - Hold at FF at the top was +2.0 ps after 7,195 hold buffers, most of
       them on the return buses, because the stations' gated trees reached
       over the whole strip and put capture 50 to 70 ps after launch.
     - serious
     - The station fences (R18), the platform's delay cells HB1xp67 to
       HB4xp67 free for hold repair, and a hold margin of 10 ps.
     - route2 of the top: 3,474 hold buffers, hold +9.4 ps at FF in the
       flow and +3.2 ps in flat timing, the twenty worst hold paths listed by
       ``make hold-paths``
   * - R20
     - The bank routed without overflow only on router draw 5. Its 20 um
       SRAM channels stayed nearly empty while tag and queue flops filled
       the band below the inner SRAMs, the only way across them.
     - moderate
     - 10 um channels and a soft placement blockage over the band below each
       inner SRAM; no draw is set.
     - route2 of the bank: zero overflow on the default draw and on draws 3
       and 7
   * - R21
     - The top looped over eight router seeds until one routed, which an
       ECO would break.
     - moderate
     - One full route on the default draw; the make rule stops on edges over
       the tracks.
     - route2 of the top: no edge over the tracks, but 6 edges one track
       into the 5% reserve (draws 3 and 7: 2 and 5). Five more attempts in
       the run record of route7 (1 to 10 edges). Open as
       ``route-reserve-espoo_tex``.
   * - R22
     - The spine buses ran 29 to 52% of their wire on M2 and M4, against
       the plan's M6 and M7.
     - minor
     - Kept on M2 to M7: held to M6 and M7 they took the clock trunk's
       tracks and delayed the clock by 90 ps.
     - judging runs ``grt2-m6m7`` and ``grt2-m4m7`` of the top
   * - R23
     - SRAM 2 of the bank was clocked 12 ps after the mean at SS and 15 ps
       at FF. Its clock buffer was fed from a leaf on the far side of the
       SRAM, whose wire ran round it.
     - minor
     - Each SRAM clock buffer is fed from a leaf in the channel that its
       pins face.
     - route2 of the bank: SRAMs +1.1 to +4.2 ps at SS, +5.4 to +7.2 ps at
       FF
   * - R24
     - The project's clock report had not been run on the top, and it did
       not count the banks' registers.
     - minor
     - The report adds each hardened block's registers at its clock pin
       plus the tree inside it from its timing view.
     - ``make check-clocks`` on route2: port registers within 24.0 ps at SS
       and 20.2 ps at FF, banks 8 to 14 ps before the mean
   * - R25
     - The bank's static drop rose to 0.50% on VSS at SRAM 2's clock
       buffer, at the top of the narrower east channel.
     - minor
     - Closed in release 1.2. Both buffers of the channel shared one VSS
       rail, fed by a single via stack because the channel's other VSS
       strap lies 0.03 um outside the rows. Each SRAM clock buffer now
       stands over a strap pair that reaches its row, on rails of its own:
       0.21% on VSS, at an SRAM pin.
     - ``runs/l1_bank_ir2.rst``, sign-off of the bank in ``release1.2``
   * - R26
     - After detailed routing both spine regions were clocked about 20 ps
       before the mean register arrival at SS, 12 ps earlier than global
       route had them, and the east pair's return station captured the
       return bus of ``u_bank2`` that early: 551.1 ps of its 545 ps top-side
       budget.
     - moderate
     - A hook after detailed routing extracts the top and delays the east
       spine region towards the mean with one buffer at its tap. The west
       region stays early, since its fill station launches the fill bus,
       which meets its budget only so.
     - route7 of the top: return 534.6 ps, fill 535.7 ps, dispatch 503.4 ps
       of 545 on the top side, top-side hold of the return bus +3.9 ps
       (*ESPOO-TEX port budgets*); runs route3 to route7 compared in their
       record


Release 1.4 review
==================

Release 1.4 adds STATUS.saturated (*ESPOO-TEX ports and registers*, Saturated
flag) as a metal-only change from the spare cells of release 1.3's top. We
reviewed the RTL patch, the spare table and the tap table of the change in the
same way as the plan, by working cases through them. Rows E1 to E5 give the
findings. Bench runs are those of the ECO's sign-off configuration, which
applies the bench patch to release 1.3's bench, and the planted faults are its
``[[fault]]`` entries (*ESPOO-TEX verification*, Release 1.4 bench). That
configuration, its faults and the spare table stay at release 1.4's commit
``da2b62d``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - A carry that adds nothing sets the flag. A counter's adder carries out
       of bit 31 whenever the count plus the cycle's events passes
       0xFFFF_FFFF, also with count_enable at 0, at the edge of a load of that
       counter and at the edge of a clear. The saturation drops no event
       there, and software would read a stopped count that never was.
     - moderate
     - A clamp is the carry with count_enable at 1 and no load of that
       counter, and a clear wins over a clamp at its edge. A load of another
       counter leaves the clamp in place.
     - ``+test=ahb`` (events onto all four counters at 0xFFFF_FFFF with
       count_enable at 0, count_enable falling and rising at the clamping
       edge, a load of REQUESTS at its clamping edge, a load of L1_MISSES at
       the clamping edge of REQUESTS, a clear at the clamping edge), and the
       planted faults ``eco2_count_enable_ignored``, ``eco2_load_ignored``,
       ``eco2_any_load_blocks`` and ``eco2_clear_cycle``, each caught by
       ``ahb``
   * - E2
     - The flag, or a stage of its synchronizer, is a spare flop on a gated
       clock leaf. Under a counter's clock gate the flag would take an edge
       only when that counter counts, and would miss the clamps of the other
       counters and the clear. A stage on a gated branch of ``hclk`` would
       stop the crossing.
     - serious
     - The flag is the spare flop of cluster c07 on
       ``clknet_leaf_60_clk_tap_west_block``, and the two stages are those of
       c17 and c15 on ``clknet_leaf_3_hclk``. In release 1.3's final netlist
       both leaves are buffer chains from the ``clk`` and ``hclk`` ports, with
       no clock gate in them.
     - the gate-level bench on the ECO's netlist (sign-off ``gatesim``), whose
       ``ahb`` run clamps each counter alone, equivalence of the ECO's netlist
       with the patched RTL synthesized, which compares each register's
       clock, and the spare table ``flow/espoo_tex_eco2/spares.csv``, which
       names each spare flop's clock leaf
   * - E3
     - The leaves that take the three spare flops as new sinks gain load and
       delay. A later arrival on a leaf eats into the hold margin of every
       register that it clocks, not only of the new flops.
     - moderate
     - Hold is timed and repaired on the ECO's layout, and each touched leaf
       is checked against the clock plan.
     - run record ``espoo_tex_eco2`` (hold per touched leaf, clock report)
   * - E4
     - The change reads 18 nets of the start netlist, each of which gains a
       load. A tap on a path near its setup limit, such as the top carry of a
       counter's adder, can push that path past its slack.
     - moderate
     - Every tap is taken on the net that the tap table gives for its signal
       and polarity, and its slack is timed after the ECO.
     - run record ``espoo_tex_eco2``, first section (tap nets and their
       slack)
   * - E5
     - At a clear the flag's fall crosses on a synchronizer of its own,
       beside the counter handshake. If it reached ``hclk`` after busy fell,
       software that clears the counters and reads STATUS as soon as busy
       reads 0 would still see the flag.
     - minor
     - No change. Busy falls after three crossings against the flag's one.
       With the flag's synchronizer late and busy's path on time, the flag
       reads 0 two ``hclk`` edges before busy does.
     - *ESPOO-TEX ports and registers*, Saturated flag (the edge count), and
       ``+test=ahb`` (STATUS read back to back after each clear, the first
       read with busy at 0 returning 0)


Release 1.5 review
==================

Release 1.5 gates the SRAM clocks and a few register groups to recover
power (*ESPOO-TEX design specification*, Release 1.5). The review of its
plan against the RTL, the clock scripts and release 1.4's power and
activity figures found five faults, P1 to P5. Each row gives the fix in the
plan and the test or run that covers it. Run names are those of the run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - Both levels' clock scripts took every SRAM clock pin off the clock
       and hung it on a new BUFx12f of the ungated tree. With a gate in
       front of each SRAM, the gate would be left unloaded and the SRAMs
       clocked on every edge again, and equivalence would fail only after
       layout.
     - serious
     - The scripts take the gate's clock pin off the clock instead, keep the
       BUFx12f between gate and pin, join the gate to the register tree, and
       stop on an SRAM pin on an ungated net or an unloaded gate.
     - ``make check-sram-clocks-l1_bank`` and ``-espoo_tex`` on the routed
       layouts, ``check-sram-clocks-selftest`` (both faults fail), sign-off
       ``equiv`` and ``power`` of the release run
   * - P2
     - An ICGx1 driving the 25 fF pin gives 357 ps of transition and 176 ps
       of delay at SS, over the SRAMs' 227 ps limit, and repair cannot upsize
       it. Clocked that much earlier, the ROB's read enable through
       ``ret_ready`` would miss setup.
     - serious
     - The gate drives the BUFx12f beside the pin (about 63 ps together),
       joined to the tree up to three levels above the pin's leaf. The bank
       and ROB read gates take registered supersets of their enables, with
       the duty that they cost in the power record.
     - sign-off ``electrical`` and ``slack`` at SS, the ``sram_clocks``
       region of the clock report, *ESPOO-TEX power record*
   * - P3
     - Gating register groups by duty alone moves their check to the gate's
       enable, clocked 19 to 52 ps earlier with more setup than a flop. The
       LRU, ready bits and lock counters, written by the lookup in its own
       cycle, would fall under the 30 ps target in flat timing.
     - serious
     - Gates only for groups whose enable comes from registers or kept
       90 ps at SS, never on port registers, and never on lookup-written
       state. Two groups qualify.
     - the register gating table of the specification, flat timing at SS
       (``make checks``)
   * - P4
     - The top's SLVT cells leak 0.1 mW at TT in all, so a lower share
       recovers almost no power.
     - minor
     - The threshold mix is no measure of the release, and its share stays
       at or below release 1.4's 22.5%.
     - sign-off SLVT figure and ``check-slvt`` of the release run
   * - P5
     - The 45 ps skew over the top's registers was met on one kept layout
       only (69.7 ps on another seed), and the rebuilt top adds gated SRAM
       branches in the west block.
     - minor
     - 45 ps stays the aim. A miss after three attempts stays open with its
       cause from the clock survey.
     - clock report of the release run and of a repeat run on another
       placer seed (run record ``release1.5``)
