.. ===========================================================================
.. spares.rst : spare cells of the release 1.3 base
.. ===========================================================================

===================================
Spare cells of the release 1.3 base
===================================

1 Runs
======

The base of release 1.3 is the release 1.2 design laid out with spare
cells. The spare stage, ``flow/stages/spares.tcl``, runs inside placement
after the first global placement and before scan stitching, whenever the
block gives a settings file (``SPARE_SETTINGS``, which the layout makefile
sets to ``block/bft/spares.tcl``). The group, count, density rule and
distance are derived in *Beamforming training solver (bft): block
specification*, section 6.4.

The base was built from the working tree on commit ``0edf0a6`` with the spare
stage added, at 4 threads and placement seed 1, with ``make place
place-guards`` and then ``make cts grt route eco finish``. Synthesis, the
floorplan and the power grid were the release 1.2 record build's, which the
stamps confirmed (the netlist and floorplan databases were byte for byte the
same). Placement took 14 seconds and the stages from the tree to finishing 3
minutes 47 seconds.

2 Spare groups
==============

The stage printed the following lines, and its inventory
(``place/spares.rpt``) lists every group with its place.

.. code-block:: text

   spares: 71740 cells, 14982 registers
   spares: 92 groups, 2 of them added at uncovered registers
   spares: 92 groups, 127.43 um2, largest register distance 27.23 um

The 90 groups shared out by weight left registers farther than 30 um from
any group in two places, and one group was added at each. Timing-driven
placement then moved the registers, and on the placed layout the largest
distance is 23.98 um. The groups lie in the units' regions as the following
table shows, each group counted for the unit with the most cell area in its
20 um bin.

==================  ======
Unit region         Groups
==================  ======
SVD engine          52
Correlator          18
Sorter              8
Capacity unit       5
Tap select          5
Sample FIFOs        3
Result unit         1
==================  ======

The control and register units have no bin of their own, since their cells
share bins with the SVD engine and the correlator.

A one-off script read the final database against the spare cells listed in
the placed DEF. Every one of the 1,196 spare cells has the master, place and
orientation that it had there and is still fixed, and every group's centre
is where the spare stage put it, so neither timing-driven placement, repair,
the tree, the router nor the ECO stage moved or resized one. Nothing holds the flops' masters but the run
itself, because they may not be dont-touch, and repair left them as they
were. The same script traced every spare flop's clock back to its port.
All 92 have their clock pins on leaf nets of the ``clk_core`` tree, reached
from the port through buffers alone, 10 to 13 levels with the trunk, and
none behind a clock gate. All 92 are stitched
into the ``clk_core`` chains (chains 0 to 5 of 2,413 and 2,414 flops,
15,074 of 15,074 scan flops stitched, ``make check-floorplan``).

3 Timing and utilization
========================

The following table compares the base with the release 1.2 record build,
both on the flow's own estimates (placement at SS with ideal clocks, the
finishing stage on its extraction). Sign-off was not run on the base.

===============================  ===============  ===============
Figure                           Release 1.2      Base, spares
===============================  ===============  ===============
Placement setup WNS, TNS         +126.3, 0.0 ps   +167.5, 0.0 ps
Placement hold WNS               +12.4 ps         +12.3 ps
Finish setup, SS function        +69.7 ps         +94.2 ps
Finish hold, SS function         +21.8 ps         +18.4 ps
Finish hold, FF function         +8.0 ps          +5.7 ps
Finish setup, SS shift           +841.1 ps        +846.7 ps
Finish hold, FF shift            +8.0 ps          +5.7 ps
Placed utilization with repair   53.06%           53.56%
Router violations                0                0
===============================  ===============  ===============

The placed utilization counts every cell after placement repair. It rose by
0.50 points, of which the spares are 0.35, the rest being repair on a
different global placement. The utilization guard does not read this figure
(section 5).

4 Placed-design guard
=====================

``make place-guards`` checks the spares on the placed database against the
block's settings: the groups shared out by weight, every group complete,
the per-master counts, the spare area, the dont-touch marks and fixed
places, the flops' clock net and the largest register distance. On the
release 1.2 record build's placed database, which has no spares, it printed
these lines and exited 1:

.. code-block:: text

   FAIL spare_groups         0 groups, 0 by weight (set 90), 0 added for reach, 0 spare cells outside a group
   FAIL spare_masters        10 masters a group, 0 groups incomplete, 10 masters off count {SDFHx1_ASAP7_75t_L 0} ...
   FAIL spare_area           0.00 um2 in 0 groups of 1.3851 um2, 0.00 % of the other cells' 11748.9 um2
   FAIL spare_hold           0 spare cells movable , 0 dont-touch faults
   FAIL spare_clock          0 spare flops off the clk_core port net
   FAIL spare_distance       14982 registers, largest distance to a group inf um (limit 30.0) at core_domain_rst$_DFF_P_
   place_guards: FAIL

A copy of the base's placed database was then made with faults planted:
one NAND2 of a group removed, one inverter made movable, the dont-touch mark
taken off an XOR2 and put on a flop, one flop's clock pin moved to its tie
net, and two whole groups removed. Each item failed on its own fault, and
the two missing groups left a register 31.70 um from the nearest group:

.. code-block:: text

   FAIL spare_groups         90 groups, 88 by weight (set 90), 2 added for reach, 0 spare cells outside a group
   FAIL spare_masters        10 masters a group, 1 groups incomplete, 1 masters off count {NAND2x1_ASAP7_75t_L 179}
   FAIL spare_area           124.57 um2 in 90 groups of 1.3851 um2, 1.06 % of the other cells' 11803.0 um2
   FAIL spare_hold           1 spare cells movable spare_6_inv_0, 2 dont-touch faults {spare_7_xor2_0 not dont-touch} ...
   FAIL spare_clock          1 spare flops off the clk_core port net spare_9_flop
   FAIL spare_distance       14982 registers, largest distance to a group 31.70 um (limit 30.0) at ...
   place_guards: FAIL

On the base it printed:

.. code-block:: text

   PASS spare_groups         92 groups, 90 by weight (set 90), 2 added for reach, 0 spare cells outside a group
   PASS spare_masters        10 masters a group, 0 groups incomplete, 0 masters off count
   PASS spare_area           127.43 um2 in 92 groups of 1.3851 um2, 1.08 % of the other cells' 11803.0 um2
   PASS spare_hold           0 spare cells movable , 0 dont-touch faults
   PASS spare_clock          0 spare flops off the clk_core port net
   PASS spare_distance       14982 registers, largest distance to a group 23.98 um (limit 30.0) at rx_data_q\[255\]$_DFF_P_
   place_guards: PASS

5 Utilization guard
===================

The guard read the floorplan DEF, which holds no spares. It now reads the
layout that the placement stage writes right after the spare stage
(``place/bft_spares.def``), where the netlist's cells stand before
placement repair and the spares are in place. A block without spare
settings is still judged on its floorplan. Fill is left out in either case.
The guard keeps its limit, 53.5% against the 53% that the outline was
derived at. The following table gives its readings.

===============================================  ===========  ===========  =======
Layout read                                      Spares       Spare area   Reading
===============================================  ===========  ===========  =======
Floorplan DEF, the former reading                none         0            52.45%
Layout after the spare stage, base               92 groups    127.4 um2    52.81%
Same, scratch build with 180 groups set          181 groups   250.7 um2    53.15%
Placed DEF after repair, for comparison          92 groups    127.4 um2    53.56%
===============================================  ===========  ===========  =======

The doubled case was a placement run in a scratch build folder with a copy
of the settings that sets 180 groups (one group was added for reach), not a
DEF edited by hand. Its reading is higher by exactly the 123.3 um2 of the 89
groups more. On a missing layout the guard prints ``FAIL inputs`` and exits
1. The placed DEF would read 53.56% on the base and fail the guard, but that
figure holds placement's buffers and sizes, which the outline's starting
utilization never counted.

6 Equivalence and generic flow
==============================

``make equiv-place`` proved the placed netlist equal to the RTL with the
spares left in the compared copy:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...
   instances dropped: 0 in the golden, 4689 in the candidate

The candidate holds 15,413 storage elements against the reference's 15,188,
the spare flops among them. Their data inputs are tied and scan enable is
held at 0, so they need not be taken out, and the dropped instances are
only the taps and end caps.

``make check-flow-generic`` passes on the flow, the spare stage included (23
files). A copy of the flow with a line naming the control, register, result
and sorter units planted in its spare stage failed with ``flow_generic: FAIL
1 lines under ... name bft or its units, ports or macros``.

7 Base sign-off and its digest
==============================

The base was built from a clean checkout of ``d2150f2`` with an empty build
folder (``make finish views``), and ``scripts/signoff_all.sh bft`` then ran
the whole sign-off and the own checks. The tree stage there already repairs
the scan enable to its derived target (*Correlation with the routed block*,
section 10). The sign-off printed::

    SIGNOFF PASS bft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s

and every own check passed (``xprop``, ``scan_shift`` through the 92 spare
flops, ``slvt_share``, ``utilization``, ``rc_correlation``,
``slack_correlation``, ``scan_enable``, ``check-pin-edges``,
``check-flow-generic``). The main figures against release 1.2 are given in
the following table.

=================================  ===============  ===============
Figure                             Release 1.2      Base
=================================  ===============  ===============
Setup slack (func, SS)             +84.5 ps         +103.5 ps
Hold slack (FF)                    +8.0 ps          +6.6 ps
Scan enable hold (FF)              +1.8 ps          +23.9 ps
Power at the workload              40.41 mW         40.66 mW
Cell area                          12,434.9 um2     12,644.9 um2
Starting utilization               52.45 %          52.81 %
clk_core insertion, skew           337.3, 24.0 ps   329.3, 27.0 ps
IR drop                            0.644 %          0.645 %
Refinement (workload)              4,743 cycles     4,743 cycles
=================================  ===============  ===============

The spare inventory is ``place/spares.rpt`` of the build: 92 groups, 90 by
weight and 2 added for reach, 1,196 cells of 127.4 um2, the largest
register distance 27.23 um at the stage. The routed base is drawn in
``layout.png`` beside this record.

The digest of the final DEF, comment lines left out, was written by ``make
base-digest-record`` and committed as ``block/bft/base_def.sha256``
(``68b48172...``). ``make base-digest`` was then run twice on a second
build folder that started from the same synthesis and floorplan. Built
with the placement seed changed to 2 and nothing else, the base failed::

    revision: the base's final DEF (953f97b6...) is not the recorded base (68b48172...)
    make: *** [flow/revision.mk:67: .../bft_rev1/base_def.sha256] Error 1

Built again with the committed settings, from placement on, it passed::

    revision: base DEF digest 68b48172... equals the record

A make call that changed ``THREADS`` in the build of the sign-off reran the
base's layout stages, because the thread count is part of every stage's
settings. The sign-off was stopped, the base rebuilt with the committed
settings (same digest) and the sign-off started again. The ECO stage
passes an unchanged block on as copies that keep their old dates, so make
runs it again on every call; its output does not change, and the stage is
left as it is, because it is an input of the frozen base.

8 Open items
============

* The spare flops are kept at their master only because repair did not
  choose to resize them. A later change of repair could, and the guard
  checks the masters on the placed database only.
* The register distance is measured on cell centres, and the stage meets it
  on the first global placement. Registers move afterwards, and the guard is
  what holds the placed layout to it.

9 Spare cells on the final layouts
==================================

The placement guard reads the spares on the placed database only, and a
later repair could still resize or move one, the flops above all, since
they may not be dont-touch. ``scripts/check_spare_cells.py`` compares every
spare in the layout that the placement stage writes after the spare stage
(``place/bft_spares.def``) with the final DEF. Every instance named
``spare_*`` must be there with the same master, location, orientation and
placement status, and the final DEF may hold no spare that the record
lacks. One line is printed for every failing instance, up to 20 and then a
count. A missing DEF, a COMPONENTS section that never ends or whose count
differs from the one declared, a place that cannot be parsed and a record
without spares all fail the check.

The place is compared exactly. The spare stage fixes every spare (FIRM)
before its own legalization and writes the record after it, and the
legalizer and every later placement step leave fixed cells where they are.
The DEF gives them as FIXED. No stage after the spare stage may move a
spare, so no tolerance is allowed.

``make spare_cells`` checks the block. A metal revision reconnects spares
but never changes a master or a place, and its place stage is a link to
the base's, so ``make revision-check-spare_cells`` holds metal revision 1
to the base's record. ``make BLOCK=bft_c spare_cells`` checks the
compact derivative against its own record. The check is one of the own
checks that ``make signoff`` runs on each layout.

9.1 Release 1.3
---------------

The script was run directly on the release build of 1.3 (made by
``5f22a2d``), with the base's record against each final DEF. The following
table gives the results.

==========================================  =======  ======
Final DEF                                   Spares   Result
==========================================  =======  ======
Base, ``bft/final/bft.def``                 1,196    PASS
Metal revision 1, ``bft_rev1/bft/final``    1,196    PASS
==========================================  =======  ======

Both runs printed::

    info masters AOI21x1_ASAP7_75t_L 92, BUFx2_ASAP7_75t_L 92, HB1xp67_ASAP7_75t_L 92, INVx1_ASAP7_75t_L 184, ...
    spare_cells: PASS 1196 spares, masters and places as placed

The record run of the same layouts passed in the same way. The DEFs of the
release build's placement, tree, global route, detailed route, ECO and
revision stages passed as well, so no stage changed a spare on the way. The
three make targets were run on a scratch build folder holding links to the
release build's record and final DEFs. The block and the revision printed
the lines above, and the derivative failed on its missing record.

9.2 Failing runs
----------------

Scratch copies of the released base's final DEF were made with one fault
each, and one of the final DEF of metal revision 1. Every run failed with
exit status 1, as the following table shows.

==============================================  =====================================================
Fault planted                                   Line printed
==============================================  =====================================================
``spare_0_flop`` resized to SDFHx2              ``master spare_0_flop SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L``
``spare_0_nand2_0`` moved east by one site      ``place spare_0_nand2_0 FIXED (11.988 93.420) N -> FIXED (12.042 93.420) N``
``spare_2_inv_0`` turned from FS to N           ``place spare_2_inv_0 FIXED (11.232 130.950) FS -> FIXED (11.232 130.950) N``
``spare_3_tie`` made PLACED                     ``place spare_3_tie FIXED (8.802 150.390) FS -> PLACED (8.802 150.390) FS``
``spare_1_xor2_0`` deleted, count corrected     ``missing spare_1_xor2_0 (XOR2x1_ASAP7_75t_L, FIXED (12.906 109.890) FS)``
``spare_add2_flop`` added                       ``added spare_add2_flop (SDFHx1_ASAP7_75t_L, FIXED (40.014 43.470) FS)``
All 92 spare flops resized                      20 lines, then ``... 72 more faults``
One spare deleted, count left                   ``final unreadable: ... COMPONENTS declares 219283, 219282 read``
DEF cut inside COMPONENTS                       ``final unreadable: ... ends inside COMPONENTS``
Final DEF missing                               ``final ... is missing``
Floorplan DEF given as the record               ``no instance named spare_* in the record ...``
Metal revision 1, ``spare_0_flop`` resized      ``master spare_0_flop SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L``
==============================================  =====================================================

The resized flop printed::

    FAIL master   spare_0_flop SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L
    spare_cells: FAIL 1196 spares: 1 master, 0 place, 0 missing, 0 added

``make spare_cells`` on a scratch build folder whose final DEF was the
resized copy printed the same lines and failed. The same faults are kept as
a test on small hand-made layouts (``tests/spare_cells/run.sh``, inputs in
``tests/cases/spare_cells/``), with eleven bad inputs and one good one, and
all twelve end as expected. The landing checks run it. Run
with a checker that always passes, eleven of the twelve cases failed.

9.3 Open items
--------------

* The check reads the DEFs alone. The GDS is written from the final DEF and
  is not read, and neither is the final netlist.
* It holds the final layout to the record, not the record to the block's
  settings. The placement guard checks the group's masters and counts on
  the placed database.
* Nothing in the flow keeps a spare flop at its master. A resize is now
  caught on the finished layout, not prevented.
