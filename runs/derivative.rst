.. ===========================================================================
.. derivative.rst : layout runs of the compact derivative
.. ===========================================================================

=====================================
Layout runs of the compact derivative
=====================================

1 The derivative
================

The compact derivative (level ``bft_c``) lays out metal revision 1's function
in a notched die of at most 34,160 um2, 80% of the block's bounding box. Its
settings are in ``block/bft_c/``, and the outline, regions, pins and clock
entry are derived in *Beamforming training solver (bft): block
specification*, section 12. Every run below was made at 4 threads and
placement seed 1 in ``build/bft_c/``, with ``make BLOCK=bft_c``.

2 Attempt 1
===========

2.1 Settings
------------

The first layout was made from the settings of commit ``6e103a4``: the
outline of the area limit, the matrix store and vector store placed as on the
block, every FIFO under the notch's south edge, and ``clk_core`` entering
8 um above the store with its trunk at the same height. The stage margins,
layer RC, power grid, clock tree and spare settings were the block's. The
reason for each choice is the plan's. The rows above the store and west of
the notch could not take the SVD, the rx2 and rx3 lanes and the capacity
unit, so the rx2 and rx3 FIFOs moved under the notch with their lanes, and
half the height falls inside the store's upper macros, so the clock entry
moved above the store.

2.2 Floorplan
-------------

The floorplan stage printed the following lines.

.. code-block:: text

   floorplan: starting utilization 68.8 % by the block's formula
   floorplan: die 201.636 x 169.290 um, notch 75.330 x 75.600 um, L core 27643 um2
   floorplan: PASS region correlator units   4613 um2 in   7628 um2 of rows, density 0.60, at most 0.66
   floorplan: PASS region svd        units   6956 um2 in  11517 um2 of rows, density 0.60, at most 0.66
   floorplan: PASS matrix read 42.2 um from the notch's inner corner, at least 30.2 (0.15 W)
   floorplan: utilization 68.60 % of the core polygon

2.3 Placement to sign-off
-------------------------

The stages gave the figures of the following table, each from its own
log. Setup is at SS and hold at FF in the functional mode, on the stage's
own estimate up to global route and on the finishing stage's extraction
after it.

=================  ==========  =========  ========================================
Stage              Setup (ps)  Hold (ps)  Other
=================  ==========  =========  ========================================
Placement          +126.1      +10.8      69.72% utilization, 91 spare groups
Clock tree         +44.5       +10.0      809 tree buffers, 71.8% utilization
Global route       +78.3       +7.6       overflow 0, tightest 107%
Detailed route     +83.7       +8.4       0 violations, 0 antenna violations
Finish             +82.2       +7.9       72.4% utilization before fill
=================  ==========  =========  ========================================

The spare stage placed 90 groups by weight and one more at uncovered
registers (126.04 um2), with the largest register distance 29.07 um. The
ECO stage found nothing to repair. A sign-off run of this layout
(``signoff run signoff/bft_c.toml``, with the revision's testbench patch as
it then stood) passed 28 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for the derivative yet. It read setup
+90.7 ps, hold +8.5 ps at FF, 40.39 mW, IR drop 0.80% and a ``clk_core``
skew of 32.4 ps.

2.4 Layer RC on the derivative
------------------------------

The own check ``rc_correlation`` passed on this layout, but with little room.
The block's fit read the extracted capacitance low on every layer, by 7.5%
on M2, 8.5% on M3, 9.8% on M4, 8.4% on M5, 9.8% on M6 and 6.2% on M7,
against the limit of 10%. Resistances and vias agreed within 0.3%. The
denser die puts more neighbours beside each wire, so coupling rises, and
the block's fit no longer describes it. On a layout of placement seed 2 the
check failed, at 10.9% on M6 (*Correlation with the routed block*, section
12.2).

3 Attempt 2
===========

3.1 Settings
------------

The layer RC was refitted on attempt 1's own extraction by the flow's
procedure (``block/bft_c/layer_rc_fitted.tcl``, commit ``cb83314``). Nothing
else changed. The set-up's stamp holds the file, so every stage was made
again, synthesis included, which reads the layer RC for its wire estimates.

3.2 Results
-----------

Synthesis gave 71,671 cells (71,862 with the block's fit). The table gives
the stages as for attempt 1.

=================  ==========  =========  ========================================
Stage              Setup (ps)  Hold (ps)  Other
=================  ==========  =========  ========================================
Placement          +159.6      +12.8      69.91% utilization, 90 spare groups
Clock tree         +78.0       +10.0      840 tree buffers, 71.9% utilization
Global route       +75.0       +7.9       overflow 0, tightest 106%
Detailed route     +79.9       +6.7       0 violations, 0 antenna violations
ECO                +79.9       +6.7       1 buffer for 10 slew and 1 load misses
Finish             +80.0       +6.7       72.4% utilization before fill
=================  ==========  =========  ========================================

The spare stage placed 90 groups by weight, none added, with the largest
register distance 27.87 um. After detailed routing the extracted layout had
10 slew and 1 capacitance misses, and the ECO stage mended them with one
BUFx3 and two nets routed again, with 0 routing violations. Refitted, the
layer RC agrees with extraction within 2.7% (M7), and the 200 worst
endpoints lie within 15.6 ps of their global-route estimate, against 20.4 ps
on attempt 1. Attempt 2 is the derivative's layout.

4 Congestion
============

Global routing of attempt 2 first overflowed 10,937 tracks on 4,642 edges
(10,406 on attempt 1 and 2,609 on the block's release layout) and ended with
none. The router's tightest area was at (65.0, 38.8) to (67.3, 41.0) um, at
the pin edge of the store's third column, 106% of what detailed routing can
fill, and 0.5% of the die stood above 100% (107% and 0.8% on attempt 1, 97%
and 0.0% on the block). ``scripts/congestion_map.py`` turns the global
route's guides into demand against track supply, with the layer adjustments
held back, in cells of 4 um. The table compares both attempts with the
block's release 1.3 layout, each area taken at the same place relative to
the store and the notch.

==========================  ==============  ==============  ==============
Area                        Attempt 2       Attempt 1       Block (1.3)
==========================  ==============  ==============  ==============
Whole die, mean             43.7%           43.6%           34.9%
Whole die, highest          136.6%          125.1%          105.4%
Notch's inner corner        54.2% / 98.7%   52.3% / 85.1%   42.0% / 72.1%
Correlator under the notch  46.6% / 100.3%  47.0% / 106.4%  38.1% / 92.6%
Store's pin channels        38.3% / 136.6%  40.9% / 125.1%  27.7% / 105.4%
Above the store             54.4% / 123.1%  53.2% / 123.0%  41.0% / 102.4%
==========================  ==============  ==============  ==============

Pairs give the mean and the highest cell. The demand rises by about a
quarter everywhere, as the smaller die implies, and the hot cells stay where
the block has them: down the middle of the store's two pin channels (x 24
to 28 and 72 to 76 um), where the matrix read runs north, and along the
store's top edge (y 84 to 92 um), where it turns into the SVD. On attempt 2
the hottest cells lie in the east channel at y 32 to 48 um, where the tap
select stands. The notch's inner corner, which the plan named as the risk,
stays under 100%. The map is ``runs/congestion_c.png`` (generated by
``scripts/congestion_map.py`` from attempt 2's global route; red at 100%,
dark red above).

5 Placed density by region
==========================

``scripts/region_density.py`` sums the placed cells by region and unit
(taps left out). The following table gives both attempts' placements
against the block's release 1.3 placement, with the same regions.

===========  ======================  ======================  ======================
Region       Attempt 2               Attempt 1               Block (1.3)
===========  ======================  ======================  ======================
SVD          7,207 in 11,864 (0.61)  7,179 in 11,864 (0.61)  7,306 in 17,392 (0.42)
Correlator   4,725 in 7,915 (0.60)   4,700 in 7,915 (0.59)   4,625 in 11,891 (0.39)
===========  ======================  ======================  ======================

Areas are in um2 of cells in um2 of rows. Both placements match the plan's
densities (0.60 and 0.60), but the placer trades units between the regions.
On attempt 2 about 1,290 um2 of the SVD stands in the correlator's region,
between the FIFOs and round the notch's inner corner, the sorter (446 um2)
and the capacity unit (407 um2) stand above the store, and the tap select
fills much of the store's east channel. On attempt 1 the sorter stood under
the notch and 800 um2 of the SVD crossed. No region is over its density,
and timing and routing met, so no placement region was imposed. The unit
picture is ``doc/floorplan_c.png``, and the placement picture
``runs/layout_c.png``, both of attempt 2.

6 Guards seen to fail
=====================

The region guard and the tree stage's trunk check were each run once on a
copy of the derivative's settings that should fail them, in a scratch build
folder.

* With the block's unit plan (the capacity unit and the rx2 and rx3 lanes and
  FIFOs above the store), the floorplan stage stopped with ``FAIL region svd
  units 8258 um2 in 11517 um2 of rows, density 0.72, at most 0.66``.
* With the block's ``clk_core`` trunk at half the height, the tree stage
  stopped with ``cts: clk_core trunk point {0.03 0.50} at 6.05 84.64 um lies
  in macro u_hstore.g_bank\[1\].u_ram.u_macro``.
* With the ``clk_sample`` root moved to (136.00, 93.19) um, inside the halo
  of the rx2 FIFO, the tree stage stopped with ``lies in the halo of macro
  g_fifo\[2\].u_fifo.u_ram.u_macro``.

The block keeps the halo case as a printed line, because its released
``clk_sample`` root lies 0.8 um inside the same FIFO's halo on the block and
its layout is frozen.

7 Not done
==========

* Attempt 2 met every target, so no third attempt was made.
* The plan's units per region are a capacity plan. The placer was left free
  to trade units between regions, and it did.
* The demand map counts guides against tracks. It leaves out the supply
  grid's blockages and the router's own via and pin-access cost, so it
  reads a little lower than the router's own figures.
