==========================
ESPOO-TEX hand-off views
==========================

ESPOO-TEX is handed off as two hardened levels: the partition ``l1_bank``,
placed four times inside the top, and the top ``espoo_tex``, whose GDS holds
the four banks merged in. The chip integrates the top. The bank's views are
handed off as well, because the top's timing and layout were closed on them
and a rebuild of the top needs them. How the chip places and feeds the top is
in *ESPOO-TEX integration notes*.


Building the hand-off
=====================

``make handoff`` fills one folder for each level, ``build/handoff/l1_bank``
and ``build/handoff/espoo_tex`` (release 1.4 added
``build/handoff/espoo_tex_eco2``, which stays at its commit). It first builds the views of both levels
(``views-l1_bank``, ``views-espoo_tex``), which rebuild every layout stage
whose inputs changed, and then only copies files and hashes them. Each folder
holds the files below, named after the level, and a manifest.

The hand-off of release 1.3 is made this way in the clean checkout of the
release commit, right after its ``make signoff`` and ``signoff run
--release`` (run ``release1.3``)::

    make handoff HANDOFF_RUN="release1.3, the bank of release 1.2 and the top of trial C5"

Before it copies anything, the target runs the spare-cell check on each
level's final DEF against the plan that placement wrote, and writes the list
of spare cells into the folder. A level whose spares are missing, moved,
resized or untied gets no hand-off. Release 1.1's ECO top is handed off from
its own commit, ``50a2436``.

On a build folder whose layouts must not change while the flow files move
on, the views are taken as they stand with ``HANDOFF_FROM_VIEWS=1``, which
is needed there. The layout rules hash their inputs
on every call, so once the flow files have changed, make would otherwise redo
every stage behind the views. In this form the target refuses a level whose
views are missing or older than its final DEF. ``HANDOFF_RUN`` names the run
in the manifests. On a frozen copy of a run, ``BUILD`` points at the copy and
``HANDOFF_DIR`` keeps the output out of it.

The manifest (``manifest.txt``) lists every file with its size and sha256,
the commit of the repository, and each changed file if the work tree was
dirty. ``SHA256SUMS`` holds the same hashes for ``sha256sum -c``. The script
that writes them also reads the top's GDS and stops unless every bank
instance refers to a structure with the same records as the bank's own GDS.

The hand-off of ``release1.3`` holds these folders:

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 16 30

   * - Level
     - Folder
     - Files
     - Bytes
     - Largest files
   * - ``l1_bank``
     - ``build/handoff/l1_bank``
     - 11
     - 80,650,029
     - GDS 27.9 MB, DEF 23.8 MB, SPEF 21.0 MB
   * - ``espoo_tex``
     - ``build/handoff/espoo_tex``
     - 11
     - 194,839,278
     - GDS 78.3 MB, SPEF 67.4 MB, DEF 41.0 MB

Release 1.4 adds ``build/handoff/espoo_tex_eco2``, made by ``make handoff``
in the clean checkout of ``da2b62d`` after its release runs (``make handoff
HANDOFF_RUN="release1.4"``, run ``release1.4``). It holds the ECO's top in
the same files as ``espoo_tex``, its spare list from the spare check with
the table of used spares, and that table itself
(``espoo_tex_spares_used.csv``): 12 files, 194,907,852 bytes. The top and
bank folders of release 1.4 have the same files as release 1.3's, 11 files
of 194,839,278 and 80,650,029 bytes, with DEFs equal to release 1.3's. The
chip integrates the ECO's top; the top of release 1.3 stays in the hand-off
as the start of the metal-only change.

Release 1.5 is handed off in the same two folders by ``make handoff
HANDOFF_RUN="release1.5"`` in the clean checkout of ``05e8131`` after its
release runs (run ``release1.5``): 11 files and 81,934,977 bytes for
``l1_bank``, 11 files and 198,401,515 bytes for ``espoo_tex``, with the
final DEFs of the release run (``aabf8443...`` and ``df6ec8d0...``). In the
top's GDS the script found the 4 placements of ``l1_bank`` with 195,903
shapes and 273,566 cell placements, the same records as the bank's own GDS.
The manifests name ``05e8131`` with a clean work tree. The chip integrates
``espoo_tex`` again; release 1.4's ``espoo_tex_eco2`` stays at its commit.

The file counts leave out the manifest and ``SHA256SUMS``. In the top's GDS
the script found 4 placements of ``l1_bank``, whose structure has 195,937
shapes and 269,542 cell placements, the same records as the bank's GDS and
not an empty abstract. Both GDS files place the SRAMs without a structure
(see What the views do not cover). The manifests name commit ``6b5217e``
with a clean work tree. The bank's DEF has the same sha256 as release 1.2's.

Every hand-off file that a sign-off run read has the same sha256 as in that
run. The bank's DEF, GDS and constraints are those of its release run, and
the top's DEF, GDS and constraints, with the bank's GDS, LEF and Liberty
views that the top was closed on, are those of the top's release run. Both
runs passed (``runs/release1.3.rst``). Sign-off reads the synthesis netlists, which are not part
of the hand-off.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 11 17 36 36

   * - View
     - File
     - How it is made
     - Read by sign-off
   * - GDS
     - ``LEVEL.gds``
     - The flow's merge of the final DEF with the cells' GDS, and at the top
       with the routed bank's GDS.
     - ``drc`` and ``lvs`` of each level, ``levels`` at the top. The top's
       run reads the bank's GDS as its macro.
   * - LEF
     - ``LEVEL.lef``
     - An abstract of the final DEF, written in a session of its own. Pins,
       and obstructions over the whole outline on every routing layer the
       level uses (M1 to M5 for the bank, M1 to M9 for the top).
     - The bank's, by the top's run (``macros``, ``placement``,
       ``routing``). The top's is read by no check.
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - A timing model of the final layout with the flow's parasitics,
       written in one session for each corner. The bank's uses its flow
       constraints and the top's its functional constraints, both without
       driving cells, whose delay would otherwise be counted into every arc.
     - The bank's, by the top's run at its slow, typical and fast corners
       (``slack``, ``corners``, ``clocks``, ``electrical``, ``macros``).
       The top's is read by no check.
   * - Spare list
     - ``LEVEL_spares.csv``
     - Written by the spare-cell check (``flow/checks/spares.py``) from the
       final DEF: every spare and tie cell with its kind, master, cluster,
       place, orientation, status, the tie cell that holds its inputs and
       the distance to it. A metal-only change finds its spares here.
     - Read by no check of the sign-off. ``make signoff`` runs the spare
       check on both levels.
   * - Netlist
     - ``LEVEL.v``
     - The flow's final netlist, with the scan chains stitched.
     - None. Sign-off writes its own final netlist from the DEF for
       ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``gatesim``.
   * - SPEF
     - ``LEVEL.spef``
     - The flow's extraction of the final layout with the kit's rules.
       One file serves SS, TT and FF.
     - None. Sign-off extracts afresh from the DEF (``parasitics``).
   * - DEF
     - ``LEVEL.def``
     - The final database, fill included.
     - Every layout and timing check, and the netlist checks through it.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode, copied from the repository.
     - Each mode of ``slack``, ``sdc``, ``constrained``, ``exceptions``,
       ``clocks``, ``corners`` and ``electrical``. ``power`` uses ``func``.

One SPEF serves all three corners because the ASAP7 kit has a single set of
extraction rules, with one density model and no minimum or maximum RC
variant. Sign-off does the same: its parasitics of the top at SS, TT and FF
in ``release1`` are byte-identical, with 85.08 pF of wire capacitance at
each corner. Extracting per corner would give three equal files.

The SDC files source the sign-off command's ``sdc.tcl``, whose
``at_mean_arrival`` turns each port budget into a delay against the register
nearest the mean clock arrival. A team without that file must give each port
delay a reference pin of its own, or read the delays against the clock as
an approximation that ignores the block's insertion delay.


What the views do not cover
===========================

- The SRAMs (``fakeram_256x64`` in the bank, ``fakeregfile_64x64`` in the
  top) have a typical timing view only. Their slow and fast arcs are that
  view with a 10% derate, so every Liberty arc and every slack through an
  SRAM is an estimate.
- The SRAMs have no layout. Both GDS files place them as references without
  a structure, and the chip must merge the SRAM supplier's GDS.
- The LEF files are abstracts. They give pins and blanket obstructions, not
  the wires inside, so the chip cannot route over a level or check spacing
  into it from the LEF.
- The timing models leave out path exceptions with ``-through`` or ``-to``,
  which can make them tighter than the layout. The top's model is for the
  functional mode only, and the bank's was written with ``scan_en`` free, as
  its flow closed it.
- There is one extraction, at the kit's single RC, and no corner of wire
  resistance or capacitance.
- Crosstalk is not analysed. The timer grounds every coupling capacitance at
  its full value, and no delay or glitch from switching neighbours is
  computed.
- Current density and electromigration are not judged. The static drop is
  checked from the pads down, not the chip's drop above them.
- The kit has no antenna rules, so neither level was checked for antennas.
- No view times a capture at speed. The shift mode runs at 10 ns.
