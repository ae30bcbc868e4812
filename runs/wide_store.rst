.. ===========================================================================
.. wide_store.rst : layout runs of the wide-store derivative
.. ===========================================================================

========================================
Layout runs of the wide-store derivative
========================================

1 The derivative
================

The wide-store derivative (level ``bft_cw``) is the compact derivative with
its channel-matrix store on two ``fakeram7_256x256`` macros. Its settings
are in ``block/bft_cw/``, started from ``block/bft_c/``, and the store,
channel, regions and pins are derived in *Beamforming training solver
(bft): block specification*, section 13. Every run below was made with
``make BLOCK=bft_cw`` at placement seed 1 in ``build/bft_cw/``, at 8
threads unless a run names another count. Setup is at SS and hold at FF in
function mode, on the stage's own estimate up to global route and on the
finishing stage's extraction after it.

2 Attempt 1: one shared channel
===============================

2.1 Floorplan
-------------

The first layout was made from the settings of ``13303ee`` with the SDCs of
``15215be``, the compact derivative's layer RC, margins, power grid, clock
and spare settings. Both macros stand on the store's south band facing one
channel sized from track demand. The floorplan stage printed the following
lines.

.. code-block:: text

   floorplan: starting utilization 68.5 % by the block's formula
   floorplan: store shared, 971 nets over 48.8 tracks per um, channel 30.186 um,
              keep-out 5.130 um, store 96.686 x 85.104 um
   floorplan: PASS region correlator units   4614 um2 in   7905 um2 of rows, density 0.58, at most 0.66
   floorplan: PASS region svd        units   6926 um2 in  10885 um2 of rows, density 0.64, at most 0.66
   floorplan: PASS matrix read 61.8 um from the notch's inner corner, at least 30.2 (0.15 W)
   floorplan: utilization 68.34 % of the core polygon

The pins came from the compact derivative's released DEF, and
``scripts/pin_copy.py`` read the same 455 pins back from this floorplan's
DEF. The power grid stage found every macro's M4 power stripes reached: 219
a wide macro, with at least 13 vias each.

2.2 Placement to sign-off
-------------------------

The stages gave the figures of the following table.

=================  ==========  =========  ===============================================
Stage              Setup (ps)  Hold (ps)  Other
=================  ==========  =========  ===============================================
Placement          +126.4      +8.8       69.51% of the core polygon
Clock tree         +17.5       +10.0      71.6%
Global route       +69.4       +8.8       no overflow, 0.1% of the die above 100%,
                                          tightest 104% at (104.9, 85.5) um
Finishing stage    +85.4       +8.3       0 routing violations, 0 antenna violations
Sign-off           +100.7      +8.0       ``clk_core`` insertion 326.3 ps, skew 25.6 ps
=================  ==========  =========  ===============================================

The tree stage's +17.5 ps is its own estimate on the stage's netlist, about
22 ps pessimistic on average against the routed layout on this seed
(*Correlation with the routed block*, section 13). The sign-off of this
layout passed every check but ``power`` and ``ir``, which stopped on the
first version of the limits (section 6), and ``record``. Every own check passed.

3 The other arrangement: one channel a macro
============================================

One channel a macro, both macros in R0 and the western channel along the
die's edge, was laid out from a scratch copy of the settings of
``13303ee`` in a scratch build folder, with the same netlist. Each channel
takes half the nets and one keep-out, 15.174 um. The floorplan guard
stopped it::

   floorplan: FAIL region svd        units   6926 um2 in  10036 um2 of rows, density 0.69, at most 0.66

To compare it at global route, the scratch copy raised the density limit to
0.70. Its spare stage then stopped at a register in the eastern channel
(``spares: no room for a group within 30.0 um of the register at 63.45
40.95``), and the scratch copy also raised the spare distance to 100 um.
The comparison at global route is given in the following table, with the
route-guide demand of ``scripts/congestion_map.py`` in cells of 4 um with
the layer adjustments held back. A pin edge is the band of the macro's
keep-out in front of its pins.

=====================================  =====================  =====================
Item                                   Shared channel         One channel a macro
=====================================  =====================  =====================
First global route overflow            5,350 tracks on 2,098  11,046 tracks on 5,535
                                       edges                  edges
Final overflow                         0                      1 track
Die above 100%                         0.1%                   0.5%
Tightest area                          104%                   108%
Wire length                            573,801 um             603,447 um
Setup at global route                  +69.4 ps               +67.1 ps
Pin edge, macro 0 (mean / highest)     24.7% / 61.2%          41.7% / 131.3%
Pin edge, macro 1                      32.5% / 92.0%          14.2% / 109.3%
Channel(s)                             52.4% / 109.2%         53.7% / 136.3% and
                                                              11.9% / 109.3%
Channel mouth(s)                       71.3% / 105.2%         66.3% / 122.4% and
                                                              64.4% / 111.4%
=====================================  =====================  =====================

The die-edge channel is the crowded one, because every net of macro 0 leaves
it at the west edge, while the eastern channel is mostly empty. The shared
channel has no overflow, shorter wires and lower demand at both pin edges,
so it was kept. The map of the split arrangement was not kept.

4 Attempt 2: the derivative's own layer RC
==========================================

On three placement seeds of attempt 1, ``rc_correlation`` read M6
capacitance 5.3 to 7.3% over its own extraction, so the layer RC was
refitted on seed 1's extraction (``8f594b7``). With it the first placement
left 18 registers over the wide macros, up to 17 um from their edges, and
the spare stage stopped::

   spares: no room for a group within 30.0 um of the register at 17.896 62.87

Detailed placement puts such registers beside the macro, so their reach is
now measured from the macro's edge where a level asks
(``spare_reach_from_macro_edge``, ``f15262d``). The block's and the compact
derivative's placements, which leave 19 and 13 registers over macros, do
not ask: their spare stage is unchanged, and the block placed again from
release 1.4's synthesis gave the released placed DEF byte for byte. The
layout of ``f15262d`` gave the figures of the following table.

=================  ==========  =========  ===============================================
Stage              Setup (ps)  Hold (ps)  Other
=================  ==========  =========  ===============================================
Placement          +126.8      +10.3      69.53%, 18 registers over macros, 90 groups,
                                          largest register distance 28.29 um
Clock tree         +15.5       +10.0      71.5%
Global route       +38.7       +7.9       no overflow (6,147 tracks at first), 0.0% of the
                                          die above 100%, tightest 103% at (132.2, 67.3) um
Finishing stage    +44.9       +7.6       0 routing violations, 0 antenna violations
Sign-off           +55.3       +8.1       ``clk_core`` insertion 317.4 ps, skew 25.8 ps
=================  ==========  =========  ===============================================

Setup fell by 45 ps against attempt 1, and the global route already had
most of the loss, while its estimate stayed within 14.6 ps of the routed
layout. The worst paths are still the result stream's, from ``res_ready``
through 13 to 15 levels and fanouts of 17 to 21 into ``u_result.res_data``
(51.0 ps on the finishing stage's extraction). Seeds 2 and 3 of the same
settings finished at +77.4 and +77.2 ps, so the loss is this seed's and
not the fit's. Section 8 traces it to the hold cells and repair buffers on
this seed's ``res_ready`` cone. The target is met, and the path was not
changed.

The route-guide demand of this layout is given in the following table
against the compact derivative's release 1.4 layout, at the same places
relative to the store and the notch. The compact derivative's pin edges are
the 2.32 um keep-outs in front of its four columns.

==========================  =================  ============================
Area                        Wide-store         Compact derivative (1.4)
==========================  =================  ============================
Whole die                   42.0% / 137.9%     43.7% / 136.6%
Pin edges                   24.8% / 61.0% and  46.3%, 54.7%, 52.2%, 30.7% /
                            29.7% / 87.6%      up to 136.6%
Channel(s)                  50.1% / 113.2%     55.5% / 106.8% and
                                               53.4% / 136.6%
Channel mouth(s)            66.9% / 101.5%     64.3% / 88.5% and
                                               61.6% / 87.9%
Notch's inner corner        53.3% / 106.2%     55.2% / 98.7%
==========================  =================  ============================

The highest cell, 137.9%, is at x 120 to 124 um and y 144 to 152 um, where
the rx3 pins on M6 come in at the notch's west edge. The map is
``runs/congestion_cw.png``, the placement picture ``runs/layout_cw.png``
and the unit picture ``doc/floorplan_cw.png``, all of this layout.

5 Where the units land
======================

No placement constraint holds a unit in its region. ``scripts/region_density.py``
on the finishing stage's DEF of attempt 1 gives the SVD region 6,909 of
11,755 um2 of rows (0.59) and the correlator region 4,879 of 8,044 um2
(0.61), and seeds 2 and 3 within 0.01. The following table gives the area
of each unit outside its planned region, in um2, against the compact
derivative's released layout.

==============================  ==================  ==========  ==========  ==========
Unit                            Compact derivative  Seed 1      2           3
==============================  ==================  ==========  ==========  ==========
SVD, under the notch            1,291               776         888         851
Sorter, above the store         449                 0           0           0
Capacity unit, above the store  409                 410 (all)   406         415
Tap select, store's channel     410                 239         187         222
Registers, control, FIFOs       32, 21, 7           33, 15, 7   25, 17, 73  25, 14, 25
==============================  ==================  ==========  ==========  ==========

The capacity unit stands above the store at x 3 to 29 um and y 109 to 156
um, beside the result unit it feeds, and part of the SVD stands under the
notch at x 113 to 152 um and y 46 to 90 um. On seed 1 the worst setup slack
of a path touching a moved cell was 125.6 ps inside the capacity unit and
131.7 ps inside the SVD, and between units 308.9 ps (a reset path into the
capacity unit), 333.1 ps (``u_corr`` to the tap select) and 453.0 ps (SVD to
the store's address), every one at least 40 ps above the layout's worst
path. These were measured on attempt 1's layouts. Attempt 2's final DEF was
measured for area alone and gives the same pattern: 854 um2 of the SVD
under the notch, the capacity unit above the store (406 um2), the sorter in
its region, and 236 um2 of the tap select outside its region. Its paths
between units were not timed again.

6 Power and IR drop
===================

The derivative's limits state the macros' power as ``macro_mw = {
fakeram7_256x256 = 6.0, fakeram7_128x64 = 0.8, fakeregfile_64x64 = 0.8 }``,
so the store's stated power stays 12.0 mW. Their first version also listed
``fakeram_256x64``, which the derivative does not hold, and the sign-off's
``power`` and ``ir`` checks stop on a listed master that is not in the
layout before they measure::

   ERROR power  0 of 1 items passed
         error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

With the corrected limits, a sign-off of the layout of ``fe365f0`` passed
every item of ``power``, ``ir`` and the power goal, and failed those checks
only on their three open-item rows, under which nothing failed any more.
The rows were removed, and the record run of ``b1e8daf`` (*Release 1.5*,
section 1) signed the same layout off with the same figures. The following table
gives them against the compact derivative's record run of release 1.4, by
the sign-off's groups. Macro leakage is the macros' Liberty leakage,
which their power includes.

=======================  ======================  ==========================
Item                     Wide-store              Compact derivative (1.4)
=======================  ======================  ==========================
Power at the workload    39.39 mW                40.69 mW
Macros                   27.16 mW                27.99 mW
Macro leakage            1.03 mW                 1.80 mW
Sequential               5.49 mW                 5.50 mW
Clock                    3.34 mW                 3.71 mW
Combinational            3.40 mW                 3.49 mW
Leakage, all             1.16 mW                 1.94 mW
Drop, VDD                0.697% (4.88 mV)        0.761%
Drop, VSS                0.470%                  0.550%
=======================  ======================  ==========================

7 Guards seen to fail
=====================

Each new guard was run once on a scratch copy of the settings that should
fail it.

* The floorplan's region guard, with one channel a macro (section 3).
* The power grid's macro reach, with the macro grid's M4 to M5 connection
  left out: ``pdn: 550 macro power stripes take no via``, 219 on each wide
  macro and 56 on each vector macro.
* The spare stage's reach, on attempt 2 before ``f15262d`` (section 4).
* The SDCs' derate guard and the drop-in check are recorded in the review
  table (*Design review*, section 7).

8 The result stream on three seeds
==================================

The worst setup paths of seed 1 run from ``res_ready`` into
``u_result.res_data``. They were traced on four layouts with
``scripts/result_trace.tcl``, which times a finished database at SS in
function mode and writes the worst path cell by cell, the places of the
result unit and of the ``res_ready`` cone into ``res_data``, and the
slack of every ``res_data`` register. ``scripts/result_trace.py`` turns the
traces into the tables below and checks the result pins against each
layout's final DEF. The layouts are:

* seed 1, the release 1.5 record run of ``fe365f0``,
* seeds 2 and 3, built from ``8f594b7`` with the spare stage of
  ``f15262d`` (their placement logs print that stage's line for registers
  over macros), so the same settings as ``fe365f0`` but the seed,
* the compact derivative's release 1.4 layout.

The three ``bft_cw`` layouts share the synthesized netlist and the
floorplan DEF byte for byte. Seed 1 and the compact derivative were timed
with the sign-off's SS extraction, and every ``bft_cw`` seed with its
finishing stage's SS extraction. The trace gives 87.4 ps on the compact
derivative as the sign-off does, and 56.1 ps on seed 1 where the sign-off
gives 55.3 ps. The sign-off times its own copy of the database and of the
cell libraries, which the trace did not read, and the 0.8 ps were not
traced further. A trace was run as follows, with one folder and
extraction for each layout::

    STAGE_INPUT=<build>/bft_cw/final/bft.odb TRACE_SPEF=<build>/bft_cw/final/bft_SS.spef \
    TRACE_SDC=constraints/bft_cw_func.sdc TRACE_OUT=seed1.txt \
    make --eval 'trace: ; env THREADS=4 LIB_FILES="$(SS_LIB_FILES)" $(CHECK_LAYOUT_RUN) scripts/result_trace.tcl' \
        trace BLOCK=bft_cw BUILD_DIR=<build>
    python3 scripts/result_trace.py seed1=seed1.txt seed2=seed2.txt seed3=seed3.txt c14=c14.txt \
        --def seed1=<build>/bft_cw/final/bft.def ... --base seed1

8.1 Worst paths
---------------

The following table gives the worst ``res_ready`` path of each layout.
The clock term is the capture register's early clock arrival less the
late arrival of the register that the port budget refers to. The wire sum
adds the Manhattan distances between a driver's output and the next input,
and the straight line runs from the ``res_ready`` pin to the register's
data pin. Hold cells are those that the repair named ``hold``.

=====================  =======  ==========  ==========  ======  =====  ========  ========
Layout, extraction     Slack    Port to D   Hold cells  Stages  Clock  Wire sum  Straight
                       (ps)     (ps)        (ps)                (ps)   (um)      (um)
=====================  =======  ==========  ==========  ======  =====  ========  ========
Seed 1, sign-off       56.1     363.0       89.5        13      -52.7  52.1      8.5
Seed 1, finishing      51.0     368.0       90.0        13      -52.8  52.1      8.5
Seed 2, finishing      77.7     330.2       71.8        10      -63.4  56.1      39.1
Seed 3, finishing      84.3     336.1       67.5        9       -52.2  30.5      21.8
Compact 1.4, sign-off  87.4     334.6       55.4        10      -49.7  41.0      29.8
=====================  =======  ==========  ==========  ======  =====  ========  ========

The clock term of seed 1 lies within the others' range, so the loss is in
the data path. Seed 1's worst path is given cell by cell in the following
table, on the sign-off's extraction. Delay includes the input wire, and
the wire column gives the distance to the next cell.

=================  =========  ===============  ==========  ======  ====  =========
Instance           Cell       Place (um)       Delay (ps)  Fanout  Wire  Net (um)
                                                                   (um)
=================  =========  ===============  ==========  ======  ====  =========
``input45``        BUFx6f     1.60, 106.52     15.5        1       10.0  9.9
``hold8379``       HB3xp67    7.58, 110.83     51.1        1       0.6   0.5
``hold3736``       BUFx6f     7.59, 110.56     20.7        3       1.0   4.3
``_0813_``         NOR2x2     8.64, 110.57     11.3        3       1.6   1.8
``hold3289``       BUFx6f     8.24, 111.38     17.3        2       0.9   0.8
``_0814_``         OR3x1      9.03, 111.10     30.4        2       1.1   1.6
``rebuffer8247``   BUFx3      8.67, 111.64     23.2        2       1.2   1.0
``_0831_``         OR2x6      9.70, 111.11     35.7        21      0.2   56.9
``rebuffer8239``   BUFx6f     10.24, 111.11    37.0        13      15.7  26.3
``_0864_``         OA332x1    22.24, 107.59    39.2        1       3.4   3.4
``_0865_``         OA222x2    19.32, 107.61    41.9        1       12.3  12.3
``_0866_``         INVx1      7.31, 107.86     12.5        1       1.6   1.5
``_0867_``         AO22x1     6.82, 108.67     27.2        1       0.7   0.8
``res_data[4]``    SDFHx1     6.33, 108.42     0.0         .       .     .
=================  =========  ===============  ==========  ======  ====  =========

Against the other three layouts the path carries two more hold cells
(``hold3736`` and ``hold3289``) and one more repair buffer
(``rebuffer8247``), 61.2 ps together, and the 13 loads of
``rebuffer8239`` stand at x 17.5 to 24.1 um, east of every ``res_data``
register (x 1.9 to 14.9 um). The path therefore runs 43.6 um beyond the
straight line, against 8.7 to 17.0 um on the others. The other cells are
gates of the synthesized result unit.

8.2 Placement of the result unit
--------------------------------

The following table gives where the ``res_data`` registers and the
``res_ready`` cone into them land. The 67 result pins stand on the west
edge at x 0.15 um and y 105.2 to 135.2 um (centroid y 120.2 um) on every
layout, the same in each final DEF as in its database. The spread is the
RMS distance from the centroid.

=====================  ===============  ==============  ============  ===========  ======
Layout                 Registers        Cone centroid   Cone box x    Cone spread  Cone
                       centroid (um)    (um)            (um)          (um)         cells
=====================  ===============  ==============  ============  ===========  ======
Seed 1                 3.8, 122.3       7.6, 124.0      1.4 to 24.1   11.6         305
Seed 2                 16.6, 132.0      17.4, 133.0     13.5 to 23.4  10.6         284
Seed 3                 3.9, 122.2       6.7, 123.8      1.5 to 16.3   10.1         287
Compact 1.4            10.3, 127.9      13.5, 129.8     1.4 to 23.9   8.5          283
=====================  ===============  ==============  ============  ===========  ======

Seed 3 places the result unit where seed 1 does, with the ``res_data``
registers' centroid 5.8 um (Manhattan) from the pins' centroid on both.
Seed 2 and the compact derivative place those registers 28.3 and 17.8 um
from it. Seed 3, seed 2 and the compact derivative reach 84.3, 77.7 and
87.4 ps on ``res_ready``, so the unit's distance from the pins does not set
the slack.

8.3 The whole cone
------------------

The following table gives the slack of the 64 ``res_data`` registers from
``res_ready`` and how many of each layout's 20 worst setup endpoints start
at ``res_ready``.

=====================  =====  =====  ========  ===============  =========  ===========
Layout, extraction     Worst  Mean   Below 80  Mean port to D   Mean       Top 20 from
                       (ps)   (ps)   ps        (ps)             stages     ``res_ready``
=====================  =====  =====  ========  ===============  =========  ===========
Seed 1, sign-off       56.1   87.8   12        333.7            13.0       20
Seed 1, finishing      51.0   83.1   24        338.1            13.0       20
Seed 2, finishing      77.7   101.9  1         314.4            9.0        18
Seed 3, finishing      84.3   101.1  0         321.0            9.1        6
Compact 1.4, sign-off  87.4   103.6  0         316.6            9.8        20
=====================  =====  =====  ========  ===============  =========  ===========

On the finishing stage's extraction, seed 1 is 18.8 and 18.0 ps worse than
seeds 2 and 3 on average over the 64 registers, and worse on 60 and 57 of
them. The data path accounts for 23.8 and 17.1 ps of that, and the clock
for less than 2.5 ps. Seed 1 thus loses on the whole cone, whose paths
hold three to four stages more than on any other layout.

8.4 Cause and decision
----------------------

The setup of seed 1 is set by the timing repair on this seed's placement.
Its ``res_ready`` paths carry more hold cells and repair buffers than
those of the other layouts, 13.0 stages on average against 9.0 to 9.8, and
the select buffer of the low bits drives its loads at x 17.5 to 24.1 um,
east of every ``res_data`` register. The result unit itself stands as it does on seed 3, which
makes 84.3 ps on the same paths.

No placement setting follows from the trace. A region or a pin-side
placement for the result unit would hold it where seed 1 and seed 3 already
have it. The layout stays, and the target is met. Of the five repair cells
on seed 1's worst path, ``hold3736`` and ``hold3289`` first appear in the
clock tree stage's DEF and ``hold8379``, ``rebuffer8247`` and
``rebuffer8239`` in the global route's. Why those stages placed them on
this seed, and not on the others, was not traced.
