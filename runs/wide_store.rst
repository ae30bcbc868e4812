.. ===========================================================================
.. wide_store.rst : layout runs of the wide-store derivative
.. ===========================================================================

=======================================
Layout runs of the wide-store derivative
=======================================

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
layout passed every check but ``power`` and ``ir``, which stop on the locked
limits (section 6), and ``record``. Every own check passed.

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
settings finished at +77.4 and +77.2 ps, so the loss is this seed's
placement of the result unit's select tree, not the fit. The target is met,
and the path was not changed.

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

=====================  ==================  ==========  =====  =====
Unit                   Compact derivative  Seed 1      2      3
=====================  ==================  ==========  =====  =====
SVD, under the notch   1,291               776         888    851
Sorter, above the      449                 0           0      0
store
Capacity unit, above   409                 410 (all)   406    415
the store
Tap select, in the     410                 239         187    222
store's channel
Registers, control,    32, 21, 7           33, 15, 7   25,    25,
FIFOs                                                  17,    14,
                                                       73     25
=====================  ==================  ==========  =====  =====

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

The locked limits of ``bft_cw`` state the macros' power as
``macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x64 = 1.5, fakeram7_128x64
= 0.8, fakeregfile_64x64 = 0.8 }``. The derivative holds no
``fakeram_256x64``, and the sign-off's ``power`` and ``ir`` checks stop on
a listed master that is not in the layout::

   ERROR power  0 of 1 items passed
         error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

A locked file can neither be edited nor overridden by an including file,
so ``power``, ``ir`` and the power goal stand open in ``tb/pending``. To
measure the layout, the two checks were run once on attempt 2 with a
scratch configuration equal to ``signoff/bft_cw.toml`` whose included
limits were a copy with the ``fakeram_256x64`` entry alone removed, written
to a scratch folder::

   sed 's/, fakeram_256x64 = 1.5//' signoff/bft_cw.limits.toml > $OUT/bft_cw_probe.limits.toml
   sed 's#signoff/bft_cw.limits.toml#'$OUT'/bft_cw_probe.limits.toml#' signoff/bft_cw.toml > $OUT/bft_cw_probe.toml
   signoff run $OUT/bft_cw_probe.toml --only power,ir --out $OUT/so

It passed both, and is no sign-off. The following table gives its figures
against the compact derivative's record run of release 1.4.

=======================  ======================  ==========================
Item                     Wide-store (probe)      Compact derivative (1.4)
=======================  ======================  ==========================
Power at the workload    39.39 mW                40.69 mW
Macros                   27.16 mW                27.99 mW
Leakage                  1.16 mW                 not split out
Clock                    3.34 mW                 3.71 mW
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
