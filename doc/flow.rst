.. ===========================================================================
.. flow.rst : the block flow, for a new block
.. ===========================================================================

====================
Block flow on ASAP7
====================

1 Design
========

The flow takes one flat block from its RTL to a routed, extracted layout and
its hand-off views on ASAP7. It is made of three parts. ``flow/`` holds what
every block shares, which is a technology set-up that builds run-time views
from the installed kit, the make rules of every stage, and the stage scripts.
``block/<name>/`` holds what one block decides for itself, namely its
settings, outline and macro placement, pins, power grid, clock trunks and
stage margins. ``tools/`` holds the command lines of the team's tools, so
that the rest names none of them (see ``tools/README.rst``).

Every stage is started by ``make`` from the repository root and writes its
results to ``build/<name>/<stage>/``. A stage reads the database that the one
before it saved, and is redone only when the content of its inputs or its
settings changes. The block is chosen on the command line with ``BLOCK``,
which the top Makefile sets to ``bft`` and ``flow/flow.mk`` requires.

The layout stages are OpenROAD Tcl scripts, run by the place-and-route tool
that ``tools/tools.mk`` names (``OPENROAD_EXE``). Synthesis and equivalence
are run through ``tools/``.

2 Stages and their results
==========================

2.1 Order
---------

The stages run in this order: set-up, synthesis, floorplan, power grid,
placement, clock tree, global route, detailed route, ECO, finishing and
hand-off views. Equivalence of the synthesized and the placed netlist with
the RTL runs beside them. A target builds every stage before it that is
missing or out of date, so ``make finish BLOCK=<name>`` takes an empty build
folder to GDS.

The table lists each stage with its target, its folder under
``build/<name>/`` and what it writes besides the database.

===============  ===================  =============  =========================================
Stage            Target               Folder         Results besides the database
===============  ===================  =============  =========================================
Set-up           ``setup``            (note 1)       views, cell lists, layer RC
Synthesis        ``synth``            ``synth``      ``<name>.v`` (flat), ``<name>_hier.v``,
                                                     ``stages/``, ``reports/``, ``synth.log``
Equivalence      ``equiv-synth``,     ``equiv``      ``pass`` when the proof holds
                 ``equiv-place``
Floorplan        ``floorplan``        ``floorplan``  outline, macros, pins, taps, scan flops
Power grid       ``pdn``              ``pdn``        grid checked on ``VDD`` and ``VSS``
Placement        ``place``            ``place``      ``scan_chains.txt``, ``timing.rpt``,
                                                     with spares ``spares.rpt`` and
                                                     ``<name>_spares.def`` (section 10)
Clock tree       ``cts``              ``cts``        ``cts.rpt``, ``clock_tree.rpt``,
                                                     ``timing.rpt``, ``endpoints_ss.rpt``
Global route     ``groute``           ``groute``     ``<name>.guide``, congestion reports,
                                                     ``antenna.rpt``, ``timing.rpt``,
                                                     ``endpoints_ss.rpt``
Detailed route   ``droute``           ``droute``     fill, ``drc.rpt``, ``drc_check.rpt``,
                                                     ``antenna.rpt``
ECO              ``eco``              ``eco``        ``eco.rpt``, ``electrical.rpt``, SPEF of
                                                     each corner, after a repair ``drc.rpt``
                                                     and ``drc_check.rpt``
Finishing        ``finish``           ``final``      GDS, SPEF of each corner, each mode's
                                                     SDC, ``<name>_pg.v``, ``timing.rpt``,
                                                     ``endpoints_ss.rpt``
Hand-off views   ``views``            ``views``      section 9
===============  ===================  =============  =========================================

Note 1: the set-up writes to ``build/<name>/platform/`` (``PLATFORM_DIR``),
one folder for each level (section 5.1).

Every layout stage writes ``<name>.odb``, ``<name>.def`` and ``<name>.v`` and
its log ``stage.log``. The stages from the clock tree on also write
``time.txt`` (wall time and peak memory). The database, DEF and netlist of
each stage are written at its end, after its checks, so a stage that stops
on an error leaves no database behind.

2.2 Restarting
--------------

A stage can be run alone once the stage before it has a database. ``make
groute BLOCK=<name>`` redoes global route and nothing else when the clock
tree's database and every other input are unchanged. A change to a block file
redoes the first stage that reads it and every stage after it whose input
database changed. Because each stamp holds the content of the database before
it, a stage that writes the same database as before stops the rerun there.

To redo a stage whose inputs have not changed, its stamp
(``build/<name>/<stage>/inputs.sha``) is removed. The ``clean-synth``,
``clean-layout`` and ``clean-backend`` targets remove whole groups of stage
folders, and ``clean-platform`` the set-up.

The own checks (``make own-checks`` and the single checks in
``flow/checks.mk``) read what the stages have built and build nothing, so a
missing stage result fails the check rather than starting the flow.
``make clock-latency`` writes the clock latency at the register pins of the
final database for integration, one file a corner
(``final/clock_latency_<corner>.txt``). ``LATENCY_SPEF_PATTERN`` points it at
another extraction, such as the sign-off's
(``build/signoff/<name>/parasitics/CORNER.spef``, with ``CORNER`` standing
for the corner), whose via resistance is lower than the finishing stage's. ``make hold-paths`` writes the worst hold paths
of each mode at FF, scan inputs apart from the other endpoint pins
(``final/hold_paths_<mode>.txt``); ``HOLD_SPEF`` and ``HOLD_LIBS`` point it
at the sign-off's extraction and Liberty. ``make setup-paths`` writes the
worst setup paths of one stage (``PATHS_STAGE``) at SS and sorts them by
unit and by cause (``<stage>/setup_paths.txt``), and ``make netlist-trace``
lists the loads of every input port, the macro pins that ports reach
through logic and the scan enable's fanout (``final/netlist_trace.txt``).

Two steps of the stages concern clock gates and the scan enable. Placement
times the clocks as ideal, so it sets each clock gate's clock pin early by
the lead that the tree will give it, estimated from the pins that the gate
feeds (``flow/stages/gate_latency.tcl``). Every mode holds the scan enable
constant, so the clock tree stage repairs its hold once more with that case
analysis lifted, and ``make scan_enable`` times it from its port on the
final layout.

3 A new block
=============

A new block gets a folder of its own, ``block/<name>/``, and is built with
``BLOCK=<name>`` on the make command line. Nothing under ``block/bft/`` and
nothing under ``flow/`` is edited for it. The steps are:

1. Write ``block/<name>/block.mk`` with the variables of section 3.1.
2. Give the design description (``DESIGN_JSON``, by default ``design.json``)
   the block's RTL under ``files``. A second block in the same checkout sets
   ``DESIGN_JSON`` to a file of its own in its ``block.mk``.
3. Write one SDC for each mode and name them in ``block.mk``.
4. Write the block's Tcl files of section 3.2, using those of
   ``block/bft/`` as examples of the commands, never as includes.
5. Run ``make synth BLOCK=<name>``, then each layout stage in turn, reading
   its ``stage.log`` and reports before the next one.

The flow reads the block's RTL top as ``DESIGN_NAME`` and its macros'
views from the kit by the names in ``MACROS``.

3.1 Settings in block.mk
------------------------

The table lists the variables that every block sets in its ``block.mk``, as
the header of ``flow/flow.mk`` names them.

======================  ========================================================
Variable                Meaning
======================  ========================================================
``DESIGN_NAME``         RTL top and the name of every result file
``MACROS``              macro names, each with a LEF and a Liberty file in the
                        kit, which the set-up copies
``CLOCKS``              clock ports, in the order that scan chains are numbered
``RESET_PORTS``         reset ports, marked as resets in synthesis and used by
                        scan stitching to find synchronizer first stages
``MODES``               mode names, in the order of ``SDC_FILES``, the first
                        being the mode of the worst endpoint reports
``SDC_FUNC``            functional SDC, read by synthesis and placement
``SDC_SHIFT``           scan shift SDC
``SDC_FILES``           the SDC of every mode, in the order of ``MODES``
``SCAN_ENABLE_PORT``    scan enable, held by case analysis in each mode
``SCAN_IN_PORTS``       scan input bus, whose width sets the number of chains
``SCAN_OUT_PORTS``      scan output bus, as wide as the input bus
``SYNTH_KEEP_MODULES``  units kept as modules in synthesis, so that every cell
                        name starts with its unit's instance path
``TAPS``                top-level parameter passed to synthesis and
                        equivalence (section 10)
======================  ========================================================

A block may also set ``DESIGN_JSON`` and ``LAYER_RC_FITTED`` (section 5),
which ``flow/flow.mk`` sets only where ``block.mk`` has not, and the
register clock gates that synthesis infers:

================================  ==============================================
Variable                          Meaning
================================  ==============================================
``REGISTER_CLOCK_GATE``           the kit's clock gate cell; empty for none
``REGISTER_CLOCK_GATE_MIN_BITS``  fewest register bits that share an enable
                                  and get a gate
``REGISTER_CLOCK_GATE_EXCEPT``    registers that keep their multiplexers, as
                                  ``unit/register`` patterns
================================  ==============================================

3.2 Block files
---------------

The stages source the block's Tcl files at fixed points. The table lists each
file, the stage that sources it and what it must leave behind.

==========================  ===========  ===================================================
File                        Stage        Must do or set
==========================  ===========  ===================================================
``floorplan.tcl``           floorplan    ``initialize_floorplan`` with the die and core,
                                         ``source $::env(TRACKS_TCL)``, macros placed and
                                         fixed, rows cut around them
``pins.tcl``                floorplan    every signal port placed (``place_pin``), after
                                         ``floorplan.tcl``, whose variables it may read
``pdn.tcl``                 power grid   the whole grid (``pdngen``), with supply nets
                                         ``VDD`` and ``VSS`` and the block's supply pins
``margins.tcl``             placement    ``place_setup_margin`` in ps
``spares.tcl``              placement    optional, the spare groups of section 10:
                                         ``spare_cells``, ``spare_tie_cell``,
                                         ``spare_clock``, ``spare_groups``, ``spare_bin``,
                                         ``spare_unit_patterns``, ``spare_unit_weight``,
                                         ``spare_separator``, ``spare_distance``, and
                                         optionally ``spare_reach_from_macro_edge``
``cts.tcl``                 clock tree,  ``clock_trunk(<clock>)`` (buffer points as shares of
                            placement    the die), ``clock_trunk_buffer``, ``clock_root_buffer``,
                                         ``clock_buffers``, ``clock_max_skew``,
                                         ``clock_max_slew``, and the clock gates' lead
                                         before the tree: ``clock_gate_delay``,
                                         ``clock_level_delay``, ``clock_gate_direct_sinks``,
                                         ``clock_level_fanout``
``margins_backend.tcl``     clock tree,  ``cts_setup_margin``, ``cts_hold_margin``,
                            global       ``groute_setup_margin``, ``groute_hold_margin``,
                            route, ECO   ``groute_layer_adjustments``, and optionally
                                         ``cts_scan_enable_hold_margin`` (by default the
                                         clock tree hold margin),
                                         ``groute_long_net_length`` and
                                         ``groute_long_net_layers`` (nets spanning more
                                         than the length are held to the layer range)
``checks.mk``               own checks   ``CHECK_MACRO_MODELS``, ``XPROP_BENCH``,
                                         ``XPROP_ARGS``, ``SCAN_BENCH``,
                                         ``SCAN_CHAIN_COUNT``, ``SLVT_LIMIT``,
                                         ``OUTLINE_UTILIZATION``,
                                         ``FROZEN_OUTLINE`` (a make include), and for
                                         a further level ``UTILIZATION_BASIS`` and
                                         ``DROP_IN_OF`` (sections 13 and 14.6)
``layer_rc_fitted.tcl``     set-up       optional, named by ``LAYER_RC_FITTED``
==========================  ===========  ===================================================

After ``pins.tcl`` the floorplan stage cuts the outline's routing
obstructions back around each pin, places taps every ``TAP_DISTANCE`` um,
swaps every flop for its scan twin and joins the test enable of every clock
gate to the scan enable port. Synthesis ties the test enables of the gates
that it infers low, and the registers behind them would not shift. Every clock-tree cell named in
``cts.tcl`` must be on the set-up's clock buffer list, or the stage stops.
The tree stage also stops when a trunk point lies inside a macro, and
inside a macro's halo where ``cts.tcl`` sets ``clock_trunk_clear_of_halos``
to 1. Without that setting a point in a halo is only printed, because the
first block's released ``clk_sample`` root lies 0.8 um inside a FIFO's halo
and its layout is frozen.

4 Technology set-up
===================

4.1 Views
---------

``make setup`` runs ``flow/setup/platform.py`` on the installed kit
(``KIT_DIR``, by default the ASAP7 platform under ``$FLOW_HOME``) and writes
``build/<name>/platform/``. Every stage depends on its stamp, so a new kit
file, a change to the script, to ``MACROS`` or to the fitted layer RC redoes
the set-up and every stage after it. The set-up only takes cells away or
tightens rules. It never adds a cell or loosens a rule of the kit.

The table lists what the set-up writes.

==========================================  ==================================================
File                                        Contents
==========================================  ==================================================
``lef/tech.lef``                            the kit's technology LEF, copied
``lef/cells_lvt.lef``, ``cells_slvt.lef``   the LVT and SLVT cell LEFs, copied
``lef/<macro>.lef``                         each macro of ``MACROS``
``lib/cells_<corner>.lib``                  one Liberty per corner (SS, TT and FF), with the
                                            LVT and SLVT cells merged into one library (the
                                            merge stops if two files disagree on a unit, a
                                            template or a cell)
``lib/<macro>.lib``                         each macro's Liberty, copied (typical only)
``gds/cells_*.gds``                         the cell layouts of both flavours
``lists/*.txt``                             the cell lists of section 4.2
``layer_rc.tcl``                            layer and via RC for every estimate (section 5)
``rcx_patterns.rules``                      the kit's extraction rules, copied
``klayout/asap7.ly*``                       KLayout technology and layer files
``make_tracks.tcl``                         the kit's routing tracks
==========================================  ==================================================

The set-up stops if any corner has other cells than SS, or if a cell has
timing but no layout.

4.2 Cell lists
--------------

The set-up writes one list per purpose, one cell a line, to
``build/<name>/platform/lists/``. The table gives each list, how many cells
the set-up of commit ``30f0ba1`` wrote to it, what it removes or restricts,
and why. The set-up of every level in the release run of ``4db8b82`` wrote
the same counts.

==========================  =====  ============================================================
List                        Cells  Purpose
==========================  =====  ============================================================
``dont_use.txt``            169    Barred from every layout stage (``set_dont_use``). It holds
                                   the flops without a scan twin (``DFFHQx4``, ``DFFLQx4``),
                                   flops with asynchronous set and reset, since no scan flop
                                   has them, negative-edge flops and latches, so that no
                                   chain mixes edges, SLVT flops and clock gates, so that the
                                   SLVT share goes to logic, the small cells with dense pins
                                   (``xp`` and ``x1p`` drives, but the ``HB`` delay cells),
                                   against congestion, and the full adder, whose adders were
                                   slow on this kit.
``dont_use_synthesis.txt``  181    The list above and the scan flops, which go in by swap
                                   after the floorplan, and the ``HB`` delay cells, which are
                                   kept for hold repair in layout.
``vt_lvt.txt``              202    Every LVT cell with timing. The flow's threshold group
                                   for flops, clock cells, taps and fill.
``vt_slvt.txt``             202    Every SLVT cell with timing, which the SLVT share check
                                   counts.
``clock_buffers.txt``       7      LVT buffers of drive 4 to 24 that the clock tree may use
                                   (``CTS_BUF_LIST``). The block's ``cts.tcl`` must choose
                                   from these.
``clock_inverters.txt``     6      LVT inverters of drive 4 to 13 (``CLOCK_INVERTERS``).
``clock_gates.txt``         5      LVT integrated clock gates ``ICGx1`` to ``ICGx5``
                                   (``CLOCK_GATE_CELLS``).
``tap.txt``                 1      ``TAPCELL_ASAP7_75t_L``, used as tap and as endcap.
``fill.txt``                7      LVT fillers and decaps. Fill and the ECO add the SLVT twin
                                   of each, so that fill matches its neighbours' flavour.
``hold.txt``                5      ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``, the cells of a
                                   hold buffer that the ECO stage inserts by name.
``tie.txt``                 2      ``TIEHIx1`` and ``TIELOx1``, given to synthesis.
==========================  =====  ============================================================

The dont-use list is read through ``DONT_USE_CELLS`` by placement, clock
tree, global route and ECO, and it is part of the placement stamp. The clock
inverter and clock gate lists are exported for the stages, and no stage of
this flow reads them. Hold repair in the stages picks its own cells
within the dont-use list.

5 Layer and via RC
==================

5.1 Values in use
-----------------

Every estimate before extraction (synthesis, placement, clock tree, global
route) times wires with the resistance and capacitance per um of each
signal layer and the resistance of each via, from
``build/<name>/platform/layer_rc.tcl``. The set-up writes that file from
the block's ``LAYER_RC_FITTED`` file (``block/bft/layer_rc_fitted.tcl``). With
``LAYER_RC_FITTED`` empty it works the values out from the kit's extraction
rules instead, which price each layer for one fixed neighbourhood and give no
via resistance. Signal nets are estimated over M2 to M7 and clock nets over
M5 and M6.

The fitted file of the first block was measured on its routed layout. There the
rules' capacitance lay up to 33% from extraction (M7), and extraction put
64% of all net resistance in vias, which the rules leave out (record
*Correlation with the routed block*, section 3). A new block with another
density of wiring must measure its own (section 5.2), and keeps its file in
its own folder with ``LAYER_RC_FITTED = block/<name>/layer_rc_fitted.tcl`` in
its ``block.mk``.

Each level has its own set-up folder, ``build/<name>/platform/``, because
the set-up is stamped with the level's fitted layer RC file. With one folder
shared by two levels, a build of one level would redo the other's set-up
and every stage after it, and two builds at once would write the same
folder. A make of another level started from a recipe of this one (``make
signoff`` does so) inherits this level's exported settings through the
environment. ``flow/flow.mk`` drops those that a level may set for itself
(``LEVEL_SETTINGS``, among them ``PLATFORM_DIR``, ``DESIGN_JSON``, ``TAPS``
and ``VIEW_CELL``), so that each level reads its own.

5.2 Refitting on a routed block
-------------------------------

The own check ``rc_correlation`` measures the layer RC on the routed block
and always writes the fitted values. It has no separate fitting option. The
procedure is:

1. Build the block to ``finish`` (or at least ``droute``) with the layer RC
   in use.
2. Run ``make rc_correlation BLOCK=<name> RC_RUN_LABEL='<run>'``. The check
   writes the routed DEF of the final database (else the detailed route's)
   and extracts it once with the kit's rules and once for each metal level
   with every table of that level doubled. The change of each net's
   extracted capacitance and resistance is that level's share of the net.
   Summed over every routed net on the default rule and divided by the
   layer's routed length, the shares give each layer's R and C per um. What
   is left of a net's resistance belongs to its vias, and a least-squares
   fit on each net's via count per cut layer gives one via's resistance.
3. Read the check's log (``build/<name>/checks/rc_correlation/check.log``).
   The check fails unless the shares add up to the whole extraction within 1%,
   the via fit reaches r2 0.99, and every layer of M2 to M7 and every via
   layer lies within 10% of the values in use.
4. Copy ``build/<name>/checks/rc_correlation/layer_rc_fitted.tcl``, whose
   header names the routed database and the run label, to the block's
   ``LAYER_RC_FITTED`` file.
5. Rebuild. The set-up's stamp holds the file, so the set-up, synthesis and
   every layout stage are redone. Run ``rc_correlation`` again on the new
   layout, where it must pass, and then re-derive the stage margins
   (section 6), which move with the layer RC.

A net that the extraction finds touching another is left out of the fit, as
are nets on a non-default rule (the clock trunks). The first block needed two
rounds. The rules' values failed on M2, M4, M5 and M7, the first fit passed
at 1.5%, and the fit of that layout, with the vias, passed at 2.4% and 2.9%
on two further layouts (record *Correlation with the routed block*, section
3).

6 Stage margins
===============

6.1 Margins in use
------------------

Placement, clock tree and global route each repair setup to a margin above
zero, and clock tree and global route repair hold to a margin. The ECO stage
repairs the routed block on its own extraction to small margins. The table
gives each margin of the first block since release 1.2 and where it is set.
Both derivatives keep the same values in their own margin files.

==============================  =======  ============================================
Margin                          Value    Set in
==============================  =======  ============================================
Placement setup                 80 ps    ``block/bft/margins.tcl``
Clock tree setup                30 ps    ``block/bft/margins_backend.tcl``
Clock tree hold                 10 ps    ``block/bft/margins_backend.tcl``
Clock tree scan enable hold     20 ps    ``block/bft/margins_backend.tcl``
Global route setup              35 ps    ``block/bft/margins_backend.tcl``
Global route hold               5 ps     ``block/bft/margins_backend.tcl``
ECO setup                       5 ps     ``ECO_SETUP_MARGIN``, ``flow/backend.mk``
ECO hold                        2 ps     ``ECO_HOLD_MARGIN``, ``flow/backend.mk``
==============================  =======  ============================================

6.2 Written rule
----------------

A setup margin covers the difference d between the stage's estimate and the
routed, extracted slack of the 200 worst setup endpoints (function mode, SS
corner). A positive d is an optimistic estimate. The margin is the mean of d
plus three standard deviations, or the worst d, whichever is larger, rounded
up to 5 ps. It is taken over the endpoints of at least two layouts of one
commit together. For placement and clock tree the estimate is taken on the
routed netlist, so that resizing by later repairs is left out. For global
route it is taken on the stage's own database and the worst d counts on both
sides.

A margin steers its stage's repair, and the layout tool's repair resizes
cells even on paths that meet the margin, so a new margin draws new layouts.
The rule is therefore applied in rounds, each at a commit that carries the
margins of the round before, until a round's results lie at or under the
margins in use. Each margin is the largest result of the rounds. The first
block took three rounds (record *Closure*, sections 4 and 9), and three more
at 1000 ps for release 1.2, which gave the values in use (record
*Correlation with the routed block*, section 9.2).

A hold margin covers the largest fall of the worst fast-corner hold slack
from the stage to the extracted layout, seen in the stage logs of the same
layouts.

The ECO margins rest on four layouts of the first block, on which the worst
setup slack of the flow's extraction read 8 to 18 ps below the sign-off
command's, and hold between registers agreed within 1 ps.

Each margin file gives every value with its measurement in a comment, and a
new value is written there with the runs that gave it.

6.3 Re-deriving the margins
---------------------------

1. Build two layouts of one commit into two build folders, for example
   ``make finish BLOCK=<name> BUILD_DIR=build/<run>_a`` and ``_b``. Two runs
   of identical inputs at the pinned thread count give the same layout
   (section 7), so the further layouts are drawn with other placement
   seeds (``PLACE_SEED=2``, ``3``; the placer's own default is 1), which
   the stamps count as another setting.
2. Run ``make slack_correlation BLOCK=<name> BUILD_DIR=build/<run>_a``, and
   the same for ``_b``. Each run writes per-endpoint slacks to
   ``build/<run>_a/<name>/checks/slack_correlation/`` (``final.txt``,
   ``place_routed.txt``, ``cts_routed.txt``, ``groute.txt``) and a table of
   mean, standard deviation, minimum, maximum and mean plus three standard
   deviations per estimate to ``miscorrelation.txt``.
3. Pool the differences of both layouts for each stage and apply the rule
   of section 6.2 (``scripts/margin_rule.py``, given both layouts'
   ``slack_correlation`` work folders), and write the values into the
   block's margin files with their figures.
4. Rebuild and run ``slack_correlation`` again. It fails if any of the 200
   endpoints lies outside the global-route margin of its global-route
   estimate, or if the placement or clock-tree margin is below the largest
   optimistic difference of its estimate on the routed netlist.
5. For the hold margins, compare the ``ff_func`` hold slack that the
   ``cts`` and ``groute`` stage logs print with the one that the ``finish``
   stage log prints, on the same layouts.

The check was seen to fail with the global-route margin set to 10 ps and
with the placement margin set to 50 ps on the first block (record
*Correlation with the routed block*, section 4.4).

7 Threads and repeatability
===========================

The layout stages run with ``THREADS`` threads, pinned to 4 in
``flow/layout.mk``, and detailed routing with ``DROUTE_THREADS``, which
defaults to ``THREADS``. Both are part of the stamps of the stages that use
them, so a run at another count redoes those stages. ``BACKEND_CPUS`` can
pin the stages from the clock tree on to a CPU list with ``taskset``.
Synthesis and equivalence run with 4 threads each (``SYNTH_THREADS``,
``EQUIV_THREADS``), and the own checks with ``CHECK_THREADS``.

Every stage is redone when the content of its inputs changes, never their
dates. Each stage has a stamp, ``inputs.sha``, that holds one hash of the
contents of its input files and of its settings text (thread count, tool
version, layer range, margins and the like). Make rewrites the stamp on every
run, but replaces the old one only when the hash differs, and the stage
depends on the stamp alone. A checkout, a copy or a ``touch`` therefore
redoes nothing, and an edit that leaves a file's content as it was redoes
nothing either.

Two runs of identical inputs at the pinned thread count gave identical
databases at every stage, compared by the DEF and the netlist of each
stage. The baseline run of commit ``30f0ba1`` was compared with the layout of
commit ``eefd637`` (run record *Closure*, section on repeatability).

8 Generic flow check
====================

``make check-flow-generic`` runs ``scripts/check_flow_generic.sh``, which
searches every file under ``flow/`` for the names of the block. The names
are the design name, every port of the interface specification (read from
its port table), every module of the RTL, every instance name that follows a
module or its parameter list in the RTL, and the block's clocks, resets, scan
ports, kept units and macros from ``block.mk``. Names match as whole words,
and the design name also inside a longer name, such as an SDC file named
after it. The check prints every line found and a count by name, and fails
if any is found or if it cannot read its inputs. A macro's name may reach the
flow only through ``MACROS``.

The check was seen to pass on a copy of ``flow/`` in a build folder, in
which the names it had found were replaced, and to fail on that copy with one
instance name of the RTL planted in a comment of the clock-tree script, naming
that line. Port names (including one matched by a bus pattern of the
interface table), a macro name, a hierarchical instance path and the design
name inside a file name were each found in a second planted copy, and two
near names (``result_data``, ``abft``) were not.

Run on ``flow/`` of commit ``30f0ba1`` with the edits then in the working
tree, it failed on 11 lines. They held the default ``BLOCK``, the macro model
names of the own checks, the routed database named in the header of the
fitted layer RC, and the scan port names in the messages of
``flow/stages/scan_stitch.tcl``. The flow now asks for ``BLOCK``, the fitted
layer RC lives in the block's folder, the own checks take their benches and
limits from ``block/<name>/checks.mk`` (``CHECK_MACRO_MODELS``,
``XPROP_BENCH``, ``XPROP_ARGS``, ``SCAN_BENCH``, ``SCAN_CHAIN_COUNT``,
``SLVT_LIMIT``, ``OUTLINE_UTILIZATION``), and the scan stitching names its
chain-end cells without the block's ports. The check then passed on
``flow/``. Some of the first block's choices remain in ``flow/`` without a
name the check can see, and a new block must know them:

* ``TAPS``, a parameter of the first block's RTL, is part of the synthesis
  and equivalence stamps and is passed to both.
* The ECO margins were measured on the first block (section 6).

9 Hand-off folder
=================

``make views`` writes the hand-off of the final database to
``build/<name>/views/``: the abstract (``<name>.lef``), the logical and
physical netlists, each mode's SDC, one timing model per corner, the GDS,
the SPEF of each corner, ``NOTES.txt`` and ``MANIFEST.csv`` (size, checksum,
stage and checkout of every file). The files and their top cell are named
after ``VIEW_CELL``, which is ``DESIGN_NAME`` unless the level's
``block.mk`` names another top cell (section 13). The stages' own results
keep ``DESIGN_NAME``.

The set-up's cell lists and layer RC go beside the views, so that a top built
from the folder uses the same cells and wire estimates. The table gives their
place.

===================================  ============================================================
File in ``build/<name>/views/``      Copied from
===================================  ============================================================
``platform/lists/*.txt``             ``build/<name>/platform/lists/``, every list of section 4.2
``platform/layer_rc.tcl``            ``build/<name>/platform/layer_rc.tcl``
===================================  ============================================================

Both are listed in ``MANIFEST.csv`` with the stage ``setup``.

10 Spare cells
==============

10.1 Spare stage
----------------

A block that may later need a change on the metal layers alone is laid out
with groups of spare cells. The spare stage (``flow/stages/spares.tcl``)
runs inside placement, after the first global placement and before scan
stitching, whenever the block has a settings file ``block/<name>/spares.tcl``.
The layout makefile passes that file as ``SPARE_SETTINGS`` and counts it in
the placement stamp. A block without it is placed as before.

The stage weights every placed cell by its area, with the cells of the
listed units counted more, and sums the weights over square bins of the
core. The groups are shared out over the bins in proportion to weight by the
largest remainder. A bin with several groups is cut along x into slices of
equal cell area, and each group goes to the centroid of its slice, on the
nearest free row stretch outside macros, halos, blockages and fixed cells. A
register that is then farther from every group than the set distance gets a
group of its own near it, and the stage stops if no row has room for it
within that distance.

The table lists the variables that the block's ``spares.tcl`` sets.

===============================  ===================================================
Variable                         Meaning
===============================  ===================================================
``spare_cells``                  masters of one group with the count of each,
                                 exactly one of them sequential (the group's flop)
``spare_tie_cell``               tie cell that holds the group's inputs low, which
                                 must be on the set-up's tie list
``spare_clock``                  clock port whose tree clocks the spare flops
``spare_groups``                 groups shared out by weight
``spare_bin``                    bin edge in um
``spare_unit_patterns``          instance name patterns of the units that count more
``spare_unit_weight``            factor on the area of those units' cells
``spare_separator``              hierarchy separator, by which the inventory names
                                 a cell's unit
``spare_distance``               largest distance in um from a register's centre to
                                 the nearest group's centre, along x plus along y
``spare_reach_from_macro_edge``  optional, 1 to measure the reach of a register that
                                 the first placement left over a macro from the
                                 macro's edge, next to which detailed placement
                                 puts it
===============================  ===================================================

The first block's group, count and distance are derived in *Beamforming
training solver (bft): block specification*, section 6.4.

The stage writes ``place/spares.rpt``, which lists the groups by weight and
those added for reach, the area, the largest register distance, the count
of each master and the place of every group. It also writes
``place/<name>_spares.def``, the layout as it stands right after the stage.

10.2 What the stage leaves
--------------------------

Every spare instance name begins with ``spare_``, followed by the group
(``spare_<n>``, or ``spare_add<n>`` for a group added for reach) and the
cell. Each group is left as follows:

* the gates, the tie cell and its net are dont-touch, so no repair of a later
  stage uses, resizes or removes them,
* every gate input and the flop's data input hang on the group's tie net, and
  the gate outputs are open,
* the flop is not dont-touch, because the tree builder must reach it. Its
  clock pin is on the net of the ``spare_clock`` port, so it ends on the
  ungated leaf tree, and its scan enable is on the scan enable port, so
  stitching puts it into a chain of that clock,
* every cell is placed FIRM, so that timing-driven placement, repair, the
  tree and the router leave it where it is.

10.3 Guards
-----------

``make place-guards`` checks the spares on the placed database against the
block's settings. The table gives its spare items, each of which fails on
its own fault.

==================  ==========================================================
Item                Fails when
==================  ==========================================================
``spare_groups``    the groups by weight differ from ``spare_groups``, or a
                    spare cell lies outside a group
``spare_masters``   a group lacks a master or holds another count of one
``spare_area``      the spare area is not the group area times the groups
``spare_hold``      a spare cell is movable, a gate or tie cell is not
                    dont-touch, or a flop is
``spare_clock``     a spare flop's clock pin is not on the ``spare_clock``
                    port net
``spare_distance``  a register lies farther than ``spare_distance`` from
                    every group
==================  ==========================================================

The utilization guard (``make utilization``) reads ``place/<name>_spares.def``
when the block has spare settings, since the floorplan holds no spares. There
the netlist's cells stand before placement repair, with the spares, taps and
macros, and the guard keeps its limit.

11 Metal revisions
==================

11.1 Procedure
--------------

A metal revision changes a signed-off base on the metal layers alone, by
reconnecting its spare cells. Every cell keeps its place and master, and
only wires and vias change. ``make revision REVISION=<rev>`` (``rev1`` by
default) runs the steps below in this order, each redone only when its inputs
change. Results go to ``build/<name>_<rev>/``.

1. The changes to ``rtl/``, ``tb/`` and ``model/`` are unified diffs in
   ``eco/<rev>/``, with both sides relative to the repository root under
   ``a/`` and ``b/``. ``make revision-src`` copies the three folders to
   ``src/tree``, applies every ``*.patch`` in name order with one path level
   stripped and no fuzz, and writes ``src/design.json``, which names the
   patched files. A patch whose context no longer matches stops the build.
   The base's own sources are never patched.
2. The base's final DEF is compared with its recorded digest
   (``make base-digest``, section 12). The patch synthesis and the patch
   cones depend on it, and through them every stage that reads the base.
3. The whole patched design is synthesized as the base was, in
   ``<name>/synth/``. This netlist is the reference of the revision's
   equivalence check.
4. ``scripts/revision_dont_use.py`` reads the masters of the base's spares
   from its final DEF and bars every other cell of the libraries, except a
   plain flop (``REVISION_FLOP``, ``DFFHQNx1``) that stands for the spare
   scan flop, the clock gates and the tie cells. The patched design is
   synthesized again with that list in ``patch/``, so that every gate of a
   patch cone has a spare of its own kind. Synthesized as usual, the change
   came out as a plain flop and ``OA332`` and ``OA22`` cells, which no group
   holds.
5. ``scripts/revision_patch.py`` (``make revision-patch``) compares the
   base's final netlist with the patch netlist. Every net gets a signature,
   its value on random words of the register states, input ports and macro
   outputs, which both netlists share by name. A register whose next state
   has another signature is changed, and one that the base lacks is new. The
   cone of each is walked back from its data pin and cut wherever a net has
   the signature of a base net, so that the patch reuses the base's logic.
   The script stops if a base register is missing or an output port changes
   (scan outputs apart, which stitching drives). It writes ``patch.tcl`` and
   ``patch.rpt``. Signatures are no proof. The sign-off's ``equiv`` check
   proves the result.
6. The revision stage (``flow/stages/revision.tcl``) reads the base's final
   database. A spare gate counts as free while its output is open, and a
   spare flop while its data input is tied. Each new register takes the free
   spare flop nearest to its loads, and each gate the free spare of its
   master nearest to the mean of its inputs and loads. The stage then opens
   the incremental global route, makes every connection inside it with the
   spares' dont-touch marks lifted for the edit alone, destroys the wires of
   the nets whose pins changed and of no other, and closes the session. It
   routes in detail and stops on the router's check (``detailed_route
   -check_only``) or an antenna violation, writing no database.
7. On its own extraction the stage times the data pins that the patch feeds.
   A setup miss stops it, because spare cells cannot resize a path. A pin
   below the hold margin (``REVISION_HOLD_MARGIN``, the ECO stage's 2 ps) is
   given the nearest free spare delay cell ahead of it, in a new incremental
   session that routes only that pin's net and the cell's two nets, for at
   most three rounds. No cell is added, removed, resized or moved.
8. ``scripts/revision_nets.py`` compares the nets of the base's and the
   revision's DEF and writes ``nets.rpt``, marking each changed net as the
   patch's own or as a neighbour that the router moved. It fails if a
   supply net changed.
9. The finishing stage runs on the revision's database (``<name>/final/``,
   with the SPEF of each corner), and the GDS is merged from its DEF.

``make revision-views`` writes the hand-off views of the revision to
``<name>/views/`` under the revision's build folder and fails unless its
abstract, comment lines left out, equals the base's.

The own checks of the revision run as ``make revision-check-<key>`` (for
example ``make revision-check-scan_shift``), which runs check ``<key>`` on the
revision's build folder and patched design. The revision keeps the base's
placement, tree and global route, so ``place``, ``cts`` and ``groute`` of the
base are linked into the revision's build folder, where the checks that
compare routed timing with a stage's estimate read them.

The table lists the revision's result files.

==================================  ===================================================
File in ``build/<name>_<rev>/``     Contents
==================================  ===================================================
``src/tree``, ``src/design.json``   patched copy of the sources and its design description
``<name>/synth/<name>.v``           whole patched design, the equivalence reference
``patch/dont_use.txt``              cells barred from the patch synthesis
``patch.rpt``, ``patch.tcl``        changed and new registers, gates and cut points
``<name>/revision/revision.rpt``    free spares before the change, each register's and
                                    gate's spare and distance, every net routed again, the
                                    router's check, patch timing and hold repairs, spares
                                    left free by unit
``<name>/revision/nets.rpt``        nets changed against the base
``<name>/final/``                   finished revision: database, DEF, netlist, SPEF, GDS
``<name>/views/``                   hand-off views of the revision
==================================  ===================================================

11.2 Sign-off of a revision
---------------------------

Each revision has its own sign-off configuration,
``signoff/<name>_<rev>.toml`` (name ``<name>_<rev>``), which includes its
own locked limits. It names the patched design description, the whole
patched synthesis as the netlist of ``equiv`` and the revision's final DEF
and GDS. Its ``[frozen]`` table takes the base's final DEF as the start and
keeps ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``ports`` and
``clock_tree``. Its goals allow no cell added, removed, resized or moved,
and bound the nets routed again at the patch's own nets plus one tenth,
rounded up, for neighbours that the router moves.

``make signoff`` builds and signs off the base, then runs ``make revision
revision-views`` for each revision of ``SIGNOFF_REVISIONS`` (by default
``REVISION`` when ``eco/<rev>/`` holds patches) and signs it off with its
own checks (``scripts/signoff_all.sh <name>_<rev>`` with
``CHECK_PREFIX=revision-check-``). It then builds and signs off each level
named in ``SIGNOFF_LEVELS`` of the top ``Makefile`` with its own checks, in
its own folder and set-up (section 13), and last compares the released
results of every level with their digests (section 12). It fails when any
of these fails, after running them all.

11.3 Metal revision 1 of the first block
----------------------------------------

The table gives the revision stage's figures for metal revision 1 of the
first block, from the record run of release 1.6 (commit ``779b41b``), whose
base is the one of the recorded digest.

====================================  ==============================================
Figure                                Value
====================================  ==============================================
Registers                             3 changed, 3 new
Gates                                 59 (21 ``NAND2``, 18 ``NOR2``, 8 ``OAI21``,
                                      7 ``INV``, 5 ``AOI21``), 59 cut points
Spare from its inputs and loads       gates 0.7 to 21.3 um, new registers 5.6 to
                                      19.8 um from their loads
Nets routed again                     147 of the patch, 6 neighbours moved
Router's check                        0 routing and 0 antenna violations
Patch data pins, stage extraction     6 pins, setup 155.0 ps or more, hold
                                      13.5 ps or more, no hold repair
Finishing, SS function                setup +95.0 ps, hold +18.0 ps
Finishing, FF function                hold +7.6 ps
====================================  ==============================================

12 Frozen base
==============

The ``[frozen]`` table compares a revision only with the base that make has
just built. If any input of the base changed after its sign-off, make would
build another base, and the revision would pass against it while no longer
being a metal change of the signed-off masks. The base is therefore frozen
once it is signed off.

``make base-digest-record`` writes the digest of the base's final DEF,
comment lines left out, to ``block/<name>/base_def.sha256``, with the
checkout that it was written from in its header. It is run once, when the
base is signed off. ``make base-digest`` compares the rebuilt base's final
DEF with that record and fails when they differ, and every revision step
that reads the base depends on it.

Every input of the base must then stay as it is: the RTL, the constraints,
the block's settings, the tool versions, and every make setting that enters
a stage's settings, such as ``THREADS``, ``DROUTE_THREADS``, ``PLACE_SEED``
and ``PLACE_DENSITY``. A make call with another ``THREADS`` value built the
base's layout stages again, from the floorplan on, because the thread count
is part of their settings. The digest check is what shows that such a base
is no longer the signed-off one, so the base must be built with the
settings that it was signed off with. A shared stage, makefile or script
may change for another level only where the change is generic, read from
a level's own settings, and leaves the block's released results as they
are, which the released digests below show.

The base's DEF digest does not cover the GDS, the abstract, metal
revision 1 or the other levels, whose stages run after the base's final DEF
or share its scripts. So ``block/bft/released.sha256`` records the digests
of every released layout: the base's of release 1.3 (commit ``5f22a2d``),
taken from its release run's build, and the abstracts of the three other
levels, with the final DEF and GDS that metal revision 1 and both
derivatives have had since release 1.6, taken from the record run of
``779b41b``. ``scripts/release_digest.py``
reads a DEF or LEF without its comment lines and a GDS with the dates of
its library and structure headers set to zero, so that a rebuild on
another day gives the same digest. ``make released-digests`` compares the
files of the build folder with the record and fails on a difference or a
missing file, and ``make signoff`` runs it after every level is built and
signed off. The following table lists the recorded files, whose paths
count from the build folder.

==============================  ==============================================
File                            Result
==============================  ==============================================
``bft/final/bft.def``           final DEF of the base
``bft/final/bft.gds``           GDS of the base
``bft/views/bft.lef``           abstract of the base
``bft_rev1/bft/final/bft.def``  final DEF of metal revision 1
``bft_rev1/bft/final/bft.gds``  GDS of metal revision 1
``bft_rev1/bft/views/bft.lef``  abstract of metal revision 1, with the same
                                digest as the base's
``bft_c/final/bft.def``         final DEF of the compact derivative
``bft_c/final/bft.gds``         GDS of the compact derivative
``bft_c/views/bft_c.lef``       abstract of the compact derivative
``bft_cw/final/bft.def``        final DEF of the wide-store derivative
``bft_cw/final/bft.gds``        GDS of the wide-store derivative
``bft_cw/views/bft_cw.lef``     abstract of the wide-store derivative
==============================  ==============================================

The check passed 6 of 6 on the release build of 1.3. It failed on a copy of
that build in which one spare cell of the base's final DEF was moved by one
site, with the line ``FAIL def bft/final/bft.def: 5fd78589b72ac54a differs
from the record 68b48172c4534e19`` and 5 of 6 equal. The block rebuilt from
a clean checkout of ``4f7dfe1``, with its own set-up folder, gave all six
digests equal, and so did the same build brought to ``ab7c897``, after the
tree stage's trunk check and the views' top cell. The base rebuilt at
placement seed 2 failed the check with 4 of 6 equal (its final DEF and GDS
differ, its abstract does not). The record run of release 1.4 passed it
with 6 of 6. With the compact derivative's three results added it passed
9 of 9 on the release build of 1.4 and in the record run of ``b1e8daf``,
and with the wide-store derivative's three it passed 12 of 12 on that
record build and in the release run of ``4db8b82``. It failed with 10 of 12
on the record build with the wide-store derivative's final layout of
placement seed 2 in its place (*Release 1.5*, section 1.2). The record run
of release 1.6 read 6 of 12 against that record, the six results of the
three relaid levels' final DEF and GDS differing, before they were recorded
again (*Release 1.6*, section 3.1).

The ECO stage passes a block that meets its limits on unchanged, as copies
of its input files. The copies are dated when they are written, so the
stage is redone only when the content of its inputs changes, like the
other stages. Up to release 1.3 the copies kept their inputs' dates, and make
ran the ECO stage again on every call. On the block rebuilt at ``4f7dfe1``,
a second ``make finish views`` ran no stage at all, and the six digests were
equal.

13 A new level from the flow
============================

13.1 Procedure
--------------

A level is a folder of settings under ``block/`` with a sign-off
configuration of its own. A second layout of an existing design, such as
the compact derivative ``bft_c``, is started from the block's folder as
follows. Nothing under the block's folder is edited for it, and a change
under ``flow/`` or ``scripts/`` must be generic and leave the block's
released results as they are (section 12).

1. Copy ``block/<source>/`` to ``block/<name>/``.
2. In ``block.mk`` keep ``DESIGN_NAME``, the netlist's top module. Where the
   source is a metal revision, set ``SOURCE_LEVEL`` and ``SOURCE_REVISION``
   and point ``DESIGN_JSON`` at that revision's patched design description,
   which the new level's make writes by calling ``make BLOCK=<source>
   REVISION=<rev> revision-src``. Such a level has no metal revisions of
   its own, because ``flow/flow.mk`` leaves out the revision rules for it.
   Set ``VIEW_CELL`` to the level's name.
3. Set the outline in ``floorplan.tcl``, and size the regions from each
   unit's measured cell area at one target density, with the density guard
   that stops the floorplan. Run ``make floorplan BLOCK=<name>`` and read
   its ``floorplan:`` lines.
4. Place the pins (``pins.tcl``) and the clock trunks and roots
   (``cts.tcl``) for the new outline, with ``clock_trunk_clear_of_halos``
   set to 1.
5. Write ``floorplan_checks.tcl`` with the level's targets. ``make
   check-floorplan BLOCK=<name>`` reads it once the level is placed.
6. In ``checks.mk`` set ``FROZEN_OUTLINE``, ``OUTLINE_UTILIZATION`` (the
   level's starting utilization, stated in its specification) and
   ``UTILIZATION_BASIS``.
7. Write ``signoff/<name>.toml`` with its own locked limits file, and add
   the level to ``SIGNOFF_LEVELS`` in the top ``Makefile``. CI then builds
   the level through placement and runs its place guards and
   ``check-floorplan``.
8. Build with ``make finish views BLOCK=<name>``. The level's set-up and own
   checks go to ``build/<name>/platform/`` and ``build/<name>/checks/``, so
   no stage of another level is redone.
9. Check the copied margins and layer RC on the new layout with
   ``slack_correlation`` and ``rc_correlation``, and derive them again by
   sections 5.2 and 6.3 where they fail.
10. After any shared change, rebuild the block, its revisions and every
    level whose results are recorded (``make finish views``, ``make
    revision revision-views``, ``make BLOCK=bft_c finish views`` and
    ``make BLOCK=bft_cw finish views``), and run ``make released-digests``
    with the block's ``BLOCK``. It must pass. With only the block and its
    revision built, it fails with 6 of 12 equal and the derivatives' files
    missing.

13.2 Level files
----------------

The following table lists the files of a new level and what each holds for
it.

========================================  ============================================================
File                                      Sets
========================================  ============================================================
``block.mk``                              ``SOURCE_LEVEL``, ``SOURCE_REVISION``, ``DESIGN_JSON`` and
                                          ``VIEW_CELL``
``floorplan.tcl``                         the fixed outline, regions from unit area, the region
                                          density and read clearance guards, the macro placement
``pins.tcl``                              the pin plan on the new outline
``cts.tcl``                               trunk and root points clear of the macros and their halos,
                                          ``clock_trunk_clear_of_halos``
``floorplan_checks.tcl``                  targets of ``check-floorplan``: ``notch_size``,
                                          ``die_area_limit``, ``clock_core_share``,
                                          ``target_utilization``, ``utilization_basis``
                                          and ``placed_regions`` (boxes in um)
``checks.mk``                             ``FROZEN_OUTLINE``, ``OUTLINE_UTILIZATION``,
                                          ``UTILIZATION_BASIS``
``margins.tcl``, ``margins_backend.tcl``  stage margins, checked on the new layout by the rule of
                                          section 6.2
``layer_rc_fitted.tcl``                   layer RC, compared with the level's own extraction
``pdn.tcl``, ``spares.tcl``               power grid and spare groups
``signoff/<name>.toml``                   sign-off configuration, including the locked
                                          ``signoff/<name>.limits.toml``
``Makefile`` (top)                        ``SIGNOFF_LEVELS``, the levels that ``make signoff`` signs
                                          off after the block
========================================  ============================================================

13.3 The compact derivative
---------------------------

The compact derivative was started from ``block/bft/`` by this procedure,
with metal revision 1 (``rev1``) as its source and ``bft_c`` as its views'
top cell. Its outline, regions, pins and clocks are derived in
*Beamforming training solver (bft): block specification*, section 12, and
its layout runs are recorded in *Layout runs of the compact derivative*.
Both new guards were seen to fail on the derivative. With the block's unit
plan, which kept the capacity unit and the rx2 and rx3 lanes and FIFOs above
the store, the floorplan stage stopped on the SVD region at a density of
0.72 against 0.66. With the block's ``clk_core`` trunk at 0.5 H, the tree
stage stopped on a trunk point inside a store macro.

Step 9 changed the layer RC. With the block's fit, ``rc_correlation`` read
the derivative's extracted capacitance 6.2% to 9.8% low on M2 to M7, within
the 10% limit but with little room, so the layer RC was refitted on the
derivative's own extraction, and the layout made again agrees within 2.7%
(*Layout runs of the compact derivative*, sections 2.4 and 3). The power
grid, spare groups and margin files are still the block's. On that layout
``slack_correlation`` passed, with the 200 worst endpoints within 15.6 ps of
their global-route estimate against the margin of 35 ps. The rule of
section 6.2, applied to three placement seeds of the derivative, gave
placement 75, clock tree 20 and global route 20 ps, and a scan enable hold
target of 7 ps, all within the block's margins, which the derivative keeps
(*Correlation with the routed block*, section 12).

14 A level with another macro master
====================================

A level may hold a macro master that no other level holds, as the
wide-store derivative ``bft_cw`` does with ``fakeram7_256x256``. Its
masters are settings of the level, and no shared stage or script names
one. The level is started by the procedure of section 13.1, and the
following items change with the master.

14.1 Sources
------------

The level's RTL is the block's frozen RTL with patch series applied to a
copy. ``SOURCE_SERIES`` in ``block.mk`` lists the series' folders in order
(``eco/rev1 eco/cw``), and ``flow/series.mk`` copies ``rtl/``, ``tb/``,
``model/`` and ``design.json`` to ``build/<level>/src/tree`` and applies
every patch with ``patch -p1 -F0`` (``make BLOCK=<level> design-source``
writes the copy alone). A patch may edit ``design.json``, so
that the file list names the new wrapper and ``macros`` the new master.
``DESIGN_JSON`` names the copy's design description, which
``scripts/revision_design.py`` writes.

The new wrapper keeps the clock gate of the others, and the testbench
patch adds the project's own simulation model of the macro, written from
the abstract's pin list and the Liberty view's one-cycle read. The kit's
model is not used. The level's ``[[macro]]`` entry in its sign-off
configuration, and ``CHECK_MACRO_MODELS`` in its ``checks.mk``, name the
model in the copy.

14.2 Settings
-------------

The following table lists where a level names its macro masters.

==================================  ============================================================
File                                Item
==================================  ============================================================
``block.mk``                        ``MACROS``, the masters whose views the set-up copies
``floorplan.tcl``                   ``store_master_name`` and the other masters, found in the
                                    netlist by master
``floorplan_checks.tcl``            ``macro_counts``, ``store_master`` and
                                    ``read_channel_count``
``pdn.tcl``                         a macro grid for a master that needs its own pitch
                                    (``-cells``), the default macro grid for the rest
``checks.mk``                       ``CHECK_MACRO_MODELS``
``signoff/<level>.toml``            ``[[macro]]`` with the model, and the level's own SDCs
==================================  ============================================================

14.3 Derates in the SDC
-----------------------

The macros have a typical Liberty view only, and every corner derates them
by 10%. The block's SDCs name the derated masters, and they are inputs of
the released layouts, so a level with another master has SDCs of its own
(``constraints/bft_cw_func.sdc`` and ``bft_cw_shift.sdc``). These find the
derated masters by query, as the masters of the instances whose Liberty
cell has a memory group. A guard then compares them with every master in
the netlist that is not a standard cell and stops the reading tool on a
difference, so a macro that the query misses is never timed underated.

14.4 Pin channels and keep-outs
-------------------------------

A store channel is sized from track demand. Every signal net on the pins
that face the channel runs through it to the channel's mouth, so the width
is the net count over the vertical tracks per micron on M3, M5 and M7, after
the share that the power straps take and the global router's adjustment,
plus the hold-buffer keep-outs of the macros that face it. The keep-out is
sized for about five buffers an input at a density of 0.5. For a store
macro the densest band of inputs sets it, a bus's pins over their own span,
where that needs more than the whole edge.

14.5 Power straps
-----------------

The macro grid's M5 straps must cross every M4 power stripe of a macro.
The level's ``pdn.tcl`` reads each macro's power pins on M4 from its
abstract after the grid is built, and stops when a stripe takes no via
from the straps. The block's macro pitch of 2.7 um gives every stripe of
the wide macro, 0.768 um apart, at least 13 vias.

14.6 Pins of a drop-in layout
-----------------------------

A level that takes another level's place in a top keeps its pins.
``scripts/pin_copy.py`` writes the other layout's signal pins from its
final DEF to ``pin_places.txt`` (layer, centre and size), which the
level's ``pins.tcl`` places again, and ``FLOORPLAN_EXTRA_INPUTS`` makes the
floorplan stage depend on the table. ``DROP_IN_OF`` in ``checks.mk`` names
the other level, and ``make check-dropin``, run by the whole sign-off, holds
the two abstracts' outlines, obstructions and pins equal.

14.7 Stated macro power
-----------------------

The level's limits state the power of each macro master, and they must
list exactly the masters that the level holds. The sign-off's ``power``
check stops on a listed master that is not in the layout before it
measures, and ``ir`` and the power goal stop with it. The wide-store
derivative's first limits still listed ``fakeram_256x64`` and its first
record run ended open on those three checks (*Design review results*,
section 7, W3). Compare the masters of ``macro_mw`` with ``MACROS`` in
``block.mk`` before the level's first whole sign-off.

