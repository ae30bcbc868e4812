.. ===========================================================================
.. closure.rst : closure of the routed block, causes and figures
.. ===========================================================================

=======
Closure
=======

The block was routed and almost clean at commit ``eefd637``. This record
takes it from there to the closure run. It gives the baseline, each class
of violation with its cause and fix, the repeatability of the flow, the
stage margins and the closure run's figures. Four classes have records of
their own: the DRC marker (``drc_v0m1.rst``), the ECO stage (``eco.rst``),
the notch pins and hand-off views (``views.rst``) and the last mutants and
the drop count's equivalence (``verification.rst``).

1 Baseline
==========

The baseline ran ``make signoff`` from a clean checkout of commit
``30f0ba1`` (the layout inputs of ``eefd637`` and the new outline goal of
the limits) into an empty build folder, from 05:51 to 06:16 on 12-25. The
flow rebuilt every stage in 8 minutes. The sign-off command was then killed
by the kernel for lack of memory, 385 s into its run, while other jobs of
the closure ran beside it. It had printed sixteen checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 39 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  bench        17 of 17 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  crossings    7 of 7 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 284 s
   PASS  electrical   13 of 13 items passed, 286 s
   PASS  corners      11 of 11 items passed, 292 s
   PASS  slack        36 of 36 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  macros       15 of 15 items passed, 385 s

The remaining checks (drc, routing, rtl, gatesim, mutants, power, IR drop,
activity and record) gave no verdict. The layout is the one of ``eefd637``
at every stage (section 2), so the partial run of that layout stands for
them: DRC failed on one V0.M1.AUX.3 marker, and routing passed. The own
checks ran after the kill:

.. code-block:: text

   PASS xprop
   PASS scan_shift
   PASS slvt_share
   PASS utilization
   PASS rc_correlation
   OPEN slack_correlation (listed in signoff/pending): slack_correlation: FAIL largest
        difference +38.5 ps at u_sort.stays[0]$_DFF_P_/D (global-route margin 20 ps,
        200 endpoints), 18 failed

The finishing stage read setup +151.0 ps at SS and hold +8.6 ps at FF. The
whole sign-off of the closure is run with nothing else on the machine.

2 Repeatability
===============

Two layouts of identical inputs had been seen to differ. Each stage's DEF
and netlist of the baseline run were compared with those of the layout of
``eefd637``, built earlier in another folder, with the comment and date lines
left out. Both ran at the pinned count of four threads.

=========  ================  ================  =========
Stage      Baseline          ``eefd637``       Result
=========  ================  ================  =========
synth      ``744b6bec62ae``  ``744b6bec62ae``  same
floorplan  ``af6ef3ff06f8``  ``af6ef3ff06f8``  same
pdn        ``f178e31a3526``  ``f178e31a3526``  same
place      ``170cd5a0990f``  ``170cd5a0990f``  same
cts        ``b2141b66d1bc``  ``b2141b66d1bc``  same
groute     ``9be0c1483640``  ``9be0c1483640``  same
droute     ``951522d833e8``  ``951522d833e8``  same
eco        ``951522d833e8``  ``951522d833e8``  same
final      ``951522d833e8``  ``951522d833e8``  same
=========  ================  ================  =========

No stage differs, so the flow's scripts hold no unordered iteration, seed or
free thread count that shows at these inputs. The earlier difference came
from layouts whose inputs differed: the placement margin went from 60 to
65 ps between them, and a change of any stage input, however small, gives
another global placement and everything after it. Section 4 shows the size
of that effect. The thread count is part of every stage's stamp, so a run at
another count redoes the stages, and such layouts were not compared. The
placement seed (``PLACE_SEED``, default 1, the placer's own) is now a setting
of the flow. A run at seed 1 repeated the default layout exactly, stage for
stage.

3 Slack correlation
===================

3.1 Report
----------

On the layout of ``eefd637`` the own check read:

.. code-block:: text

   info miscorrelation groute stage   200  -0.5  10.2  -22.8  38.5  30.0  38.5  20.0
   info miscorrelation cts routed     200   5.0   6.3  -19.2  30.9  23.8  30.9  20.0
   slack_correlation: FAIL largest difference +38.5 ps at u_sort.stays[0]$_DFF_P_/D
       (global-route margin 20 ps, 200 endpoints), 18 failed

3.2 Diagnosis
-------------

The path to ``u_sort.stays[0]`` starts at the tap select's ``best_energy``
registers and runs through an inverter and a buffer tree into the sorter's
chain of sixteen compare gates. Its worst arrival was 1,189.7 ps at global
route and 1,224.6 ps after routing, and 21 ps of the 35 ps lay on one net,
``_1826_``, from the tap select at (122.6, 38.3) to the sorter's buffer at
(112.9, 166.6). Its wire delay was 26.9 ps in the global-route estimate and
47.8 ps extracted.

The global route gave ``_1826_`` 139.7 um of M7. The detailed router ran it
on 62.0 um of M3, 69.8 um of M5 and 8.8 um of M7. M3 has 2.5 times the
resistance of M7 per um (0.031 against 0.012 ohm/um in the fitted layer RC),
and the estimate prices the guides' layers. Over the whole block the same
move was common:

=====  ==============  ==============
Layer  Guides (um)     Routed (um)
=====  ==============  ==============
M2     53,636          103,066
M3     139,045         174,490
M4     103,738         77,714
M5     72,568          61,604
M6     69,933          53,448
M7     50,216          22,423
=====  ==============  ==============

Of the 1,994 nets with over 20 um of M6 and M7 guides, 926 were routed with
under half of that length there. M2 gains also from pin access, which the
guides do not count. M7 was 11.7% full at global route, so no crowding
forced the move. The router chooses layers by slack, and the 200 worst
endpoints all had over 150 ps. A detailed route of the same global route
without timing moved the nets just the same and left 15 endpoints outside
20 ps.

The sorter sits at the top of the core, 150 um from the tap select, which
is why its input nets are long. Its 640 entry registers stand with the SVD
sequencer's candidate registers (centres at (66.2, 176.9) and (65.9,
176.0)), which read the sorter's 128-bit candidate list, while 41 bits come
in from the tap select through buffer trees. The placer shortens the wide
bus, which is the sound choice, and the congestion map has no hot area near
the sorter (the tightest, 89%, lies in the matrix store's pin channels at
(70.7, 6.8)). The placement was kept, and the fix went to layer
assignment.

3.3 Fix
-------

The global-route stage holds every signal net whose pins span over a set
length to a layer range, in both routers, and buffers added later on such a
net take the setting over (``flow/stages/groute.tcl``, settings
``groute_long_net_length`` and ``groute_long_net_layers`` in
``block/bft/margins_backend.tcl``). Three settings were tried on the same
placement, and the differences are global-route estimate less routed slack
over the 200 worst endpoints (ps):

==============================  =====  ====  =====  =====  =========  =========  ===========
Setting                         Nets   Mean  SD     Min    Max        CTS max    Setup (ps)
==============================  =====  ====  =====  =====  =========  =========  ===========
none (``eefd637``)              0      -0.5  10.2   -22.8  +38.5      +30.9      +151.0
over 50 um on M6 to M7          1,639  0.0   5.6    -14.3  +19.9      +39.4      +141.4
over 100 um on M6 to M7         324    -3.2  5.9    -19.5  +14.1      +23.4      +139.1
over 100 um on M4 to M7         324    -3.8  6.1    -21.0  +10.7      +18.2      +140.2
==============================  =====  ====  =====  =====  =========  =========  ===========

CTS max is the largest optimistic difference of the clock-tree estimate on
the routed netlist. With 1,639 nets on M6 and M7 those layers grew crowded,
and the SVD's row sums lost 28 ps on average. The last setting keeps long
nets off M2 and M3 and leaves the router the choice among the faster
layers. It was taken. The worst global-route difference is then on the
pessimistic side (-21.0 ps at ``u_result.res_data[52]``), where the
estimate of a 38-load buffer net exceeds its routed tree.

4 Stage margins
===============

The margins were measured on three layouts of one commit each, drawn with
placement seeds 1, 2 and 3 (``make finish BUILD_DIR=build/s2 PLACE_SEED=2``
and so on, then ``make slack_correlation``). Each layout gives the 200 worst
routed endpoints, and the written rule of the margin files (mean + 3 SD or
the worst difference, whichever is larger, rounded up to 5 ps) was applied
to the 600 differences together. A margin steers its stage's repair, which
resized 10,779 cells at a placement margin of 65 ps and 5,191 at 55 ps, so a
new margin draws new layouts. The rule was therefore applied in rounds, each
at a commit that carried the margins of the round before, and each margin is
the largest result.

=========================  ==================  ==================  ==================  ========
Estimate against routed    Round 1             Round 2             Round 3             Margin
                           (``555b554``)       (``5af3b42``)       (``13a811c``)
=========================  ==================  ==================  ==================  ========
placement, routed netlist  +25.3 +/- 9.5,      +29.2 +/- 12.5,     +23.7 +/- 10.9,     70 (65)
                           max +49.9, rule 55  max +65.0, rule 70  max +57.5, rule 60
clock tree, routed         +3.5 +/- 5.2,       +2.1 +/- 6.6,       -0.2 +/- 9.2,       30 (20)
netlist                    max +18.6, rule 20  max +15.4, rule 25  max +13.9, rule 30
global route               -4.1 +/- 3.7,       -5.3 +/- 4.5,       -4.7 +/- 3.9,       30 (20)
                           worst -27.1,        worst -22.3,        worst -22.5,
                           rule 30             rule 25             rule 25
margins in use (ps)        65, 20, 20          55, 20, 30          70, 25, 30
setup slack at SS (ps)     +101.5, +68.0,      +139.6, +74.8,      +105.2, +139.6,
                           +104.0              +112.0              +120.1
=========================  ==================  ==================  ==================  ========

Each cell gives mean +/- SD of the difference in ps, the worst difference
and the rule's value. The margin column gives the value of the closure with
the one before the closure in brackets. In round 2 the placement estimate
of seed 3 lay +65.0 ps above its routed slack, over that round's 55 ps
margin. In round 3 the clock-tree differences spread to -33.1 ps on the
pessimistic side, and mean + 3 SD reached 27.3 ps while no optimistic
difference exceeded +13.9 ps. The global-route margin rose for its
pessimistic side. On seed 2 of round 1 the estimate of the path to
``u_tapsel.entry_energy[0][23]`` read 101.8 ps against 128.9 ps routed,
with each stage of the tap select's adder chain 1 to 2 ps slower and the
launch clock 5 ps later than extraction. No optimistic difference of any
round exceeded +7.4 ps at global route. The seeds alone move the finished
setup slack by up to 65 ps, which is the size of the effect that any change
of a stage input has on the global placement.

The hold margins were checked on the same nine layouts. The worst hold at
FF fell by at most 3.5 ps from the clock tree (margin 10 ps) and 1.1 ps from
global route (margin 5 ps) to the extracted layout.

A fourth round at the closure commit checks the margins of section 6's
layout (section 9).

5 The other classes
===================

=================================  ================================================  ================
Class                              Cause and fix                                     Record
=================================  ================================================  ================
DRC V0.M1.AUX.3 at (171.37,        The detailed route ran from M1, and a router      ``drc_v0m1.rst``
65.75)                             M1 wire over a cell's V0 widened the metal
                                   round the cut. Signal routing now starts at
                                   ``MIN_ROUTING_LAYER`` (M2) in the route and
                                   the ECO. The construction stood at 2,244 cuts
                                   of the old layout and at none after.
Notch pins 72 nm inside the edge   The outline's obstruction over the notch was      ``views.rst``
                                   wide metal to the router. It is now cut back by
                                   the wide-metal spacing around each pin on its
                                   own layer, and the pins end on the edge in the
                                   DEF, GDS and abstract (``check-pin-edges``).
ECO stage could not add a cell     The earlier open net could not be reproduced;     ``eco.rst``
                                   the probes that failed routed from M1. One
                                   forced hold buffer and one forced resize
                                   routed with 0 violations and passed LVS, and an
                                   unchanged block passes through as copied files.
Mutant 6                           A new step of the registers run drops past        ``verification.rst``
                                   8,192 words; the mutant is caught.
Mutants 93 and 94                  Proofs against the frozen RTL ended undecided,    ``verification.rst``
                                   so they stay survivors on the reasoning given.
FIFO drop-count equivalence        The rtl check's undecided points are mostly       ``verification.rst``
                                   SVD and tap-select arithmetic, of which the
                                   drop count is 13 to 16. No synthesis setting
                                   removes them. The drop count is proved through
                                   the synthesized netlist with the equivalence
                                   checker, and the final netlist against it.
=================================  ================================================  ================

6 Closure run
=============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
``41f7f14`` with an empty build folder, on 12-25 from 08:41 to 09:00 (20
minutes), with nothing else on the machine. It rebuilt every stage, the ECO
(nothing to repair, the routed block passed through) and the views, ran the
sign-off command, which wrote its figures to ``runs/signoff.csv``, and then
the own checks. Two earlier runs of the same kind had also signed off: at
``5af3b42`` (setup +146.1 ps, hold +8.4 ps) and at ``13a811c``, each followed
by a round of section 4 that changed a margin. The clock-tree margin of
``41f7f14`` changed the names and order of the clock-tree stage's hold
buffers, but the final layout holds the same cells at the same places as
that of ``13a811c``, and every figure, check line and path below is the same
in both runs. The records that quote the layout of ``13a811c`` (the
integration notes, the pin table and the views record) therefore hold for
the closure.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  power        5 of 5 items passed, 504 s
   PASS  gatesim      24 of 24 items passed, 546 s
   PASS  routing      6 of 6 items passed, 605 s
   PASS  ir           2 of 2 items passed, 625 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  drc          3 of 3 items passed, 636 s
   PASS  rtl          7 of 7 items passed, 636 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_refine_cycles=4742 bench_sample_overflows=0 synth_cells=72957
            die_area_um2=42702 core_area_um2=41810 cell_area_um2=12571
            wire_length_um=4.9501e+05 power_mw=67.905 period_ns=1.176
            setup_slack_ns=0.11082 hold_slack_ns=0.008515 timed_endpoints=62312
   SIGNOFF PASS bft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS xprop
   PASS scan_shift
   PASS slvt_share
   PASS utilization
   PASS rc_correlation
   PASS slack_correlation
   PASS check-pin-edges
   PASS check-flow-generic

The lines above are a selection; every check of the command passed or had
nothing to judge. The own checks read:

.. code-block:: text

   xprop: PASS 0 of 18 phases with unknown outputs or missing traffic (rtl, synth, final)
   scan_shift: PASS 8 of 8 chains, 14982 flops
   slvt_share: PASS 0.23 % SLVT (189 of 83022 cells, limit 35 %)
   utilization: PASS 52.82 % of the L core (target 53.0 +/- 0.5)
   rc_correlation: PASS largest difference 6.2 % on M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 (limit 10 %)
   slack_correlation: PASS largest difference -10.7 ps at u_svd.u_sums.u_p_q_q_i.high[23]$_DFF_P_/D
       (global-route margin 30 ps, 200 endpoints), 0 failed

The figures before and after the closure are these.

============================  =======================  =======================
Figure                        ``eefd637`` (baseline)   ``41f7f14`` (closure)
============================  =======================  =======================
Setup slack, sign-off (ps)    +162.0 (``b6c544f``)     +110.8
Hold slack, sign-off (ps)     +8.7 (``b6c544f``)       +8.5
DRC markers judged            1 (V0.M1.AUX.3)          0
V0 cuts wider in M1           2,244                    0 (count at ``5af3b42``)
Notch pins off the edge       262                      0
Global-route difference (ps)  -22.8 to +38.5           -10.7 to +2.9
Clock-tree estimate max (ps)  +30.9                    +13.9
IR drop, VDD                  0.645 %                  0.741 %
Power (mW)                    68.0                     67.9
Cell area (um2)               12,634                   12,571
============================  =======================  =======================

The setup slack of the baseline column comes from the whole run of
``b6c544f``, as the baseline's own run gave no verdict on it. The count of
V0 cuts was taken by ``scripts/count_v0m1.py`` on the GDS of ``5af3b42``,
whose routing settings are those of the closure.

7 Worst paths
=============

``scripts/worst_paths.py`` read the sign-off command's timing reports of the
closure run (``41f7f14``) and of the release 1.0 run (``1cd0273``), whose
layouts are the same, and found the same paths and figures in both. The five
worst setup paths at SS of each mode are:

.. code-block:: text

   func SS setup
        110.8 ps  clk_core     u_svd.u_apply.u_u_q_q.high[0]  -> u_svd.u_apply.u_u_q_q.product[32]
        112.5 ps  clk_core     u_svd.u_apply.u_s_i_q_i.high[0] -> u_svd.u_apply.u_s_i_q_i.product[32]
        117.9 ps  clk_core     u_svd.u_angle.coef_s_q[36]     -> u_svd.u_apply.u_s_q_p_q.low[24]
        122.9 ps  clk_core     u_svd.u_apply.u_u_p_q.high[0]  -> u_svd.u_apply.u_u_p_q.product[32]
        124.5 ps  clk_core     u_svd.u_apply.row_s_i[56]      -> u_svd.u_apply.u_s_i_q_q.high[24]
   shift SS setup
        946.8 ps  path delay   u_regs.hold_wdata[11]          -> u_regs.cmd_wdata[11]
        962.5 ps  path delay   u_regs.core_rdata[16]          -> u_regs.reg_rdata[16]
        973.9 ps  path delay   u_regs.hold_wdata[9]           -> u_regs.cmd_wdata[9]
        978.1 ps  path delay   u_regs.core_rdata[23]          -> u_regs.reg_rdata[23]
        981.0 ps  path delay   u_regs.hold_index[1]           -> u_regs.cmd_index[1]

The register suffixes ``$_DFF_P_`` and the like are left out here and
below. The setup paths in function mode are the SVD's pipelined products in
the apply and angle units, from the registered partial products (``high``,
``low``) to the product register, and from the rotation coefficients into
the next partial products. The arithmetic depth of one pipeline stage limits
them. In shift mode the worst setup paths are the register port's
clock-domain crossings under their ``set_max_delay`` of 1.176 ns, far from
binding.

7.1 Scan-chain hops
-------------------

The sign-off command's hold reports give five paths for each clock at FF.
With ``--split-hold`` the script sorts them by the pin that each path ends
on. In both modes the five worst, all on ``clk_core``, end on a scan input:

.. code-block:: text

   func FF hold, scan pins (7 of 15 reported paths)
          8.5 ps  clk_core     u_svd.g_slot[1].u_store.g_column[1].a_rows[1][14] -> u_svd.g_slot[0].u_store.g_column[1].v_rows[1][14]
          9.6 ps  clk_core     u_svd.g_slot[1].u_store.g_column[3].v_rows[2][24] -> u_svd.g_slot[0].u_store.g_column[1].v_rows[2][30]
          9.6 ps  clk_core     u_svd.u_angle.u_square_h_i.product[3] -> u_svd.u_angle.u_square_h_q.product[2]
          9.6 ps  clk_core     u_svd.u_preload.rows[0][96]    -> u_svd.u_preload.rows[0][22]
          9.6 ps  clk_core     u_svd.u_preload.rows[1][81]    -> u_svd.u_preload.rows[3][81]
   shift FF hold, scan pins (7 of 15 reported paths)
          8.5 ps  (the same five paths as in func)

Each of them is a hop of a scan chain, from one flop's ``QN`` straight to
the ``SI`` pin of the next flop, with no cell between. The chains are
stitched by location after placement, so a hop joins neighbouring flops of
unrelated function, such as the ``a_rows`` store of one SVD slot and the
``v_rows`` store of the other.

The hops are timed in function mode too. The kit's scan flop has two hold
arcs on ``SI`` that are conditioned on ``SE`` and a third with no
condition, and the timer keeps that third arc when ``scan_en`` is held at 0.
The ``D`` pin has the same third arc, so shift mode times the functional
paths as well. Both modes have the same clock tree and the same 8 ps hold
uncertainty, and the sign-off gives every hold endpoint of function mode
the same slack in shift mode but two scan inputs, which have 3 to 4 ps more
there (over 20 ps in both).

A hop's data path is the launching flop's clock-to-output delay alone,
about 30 ps at FF. The capture flop's late clock arrival, less the
reconvergence credit, plus the 8 ps uncertainty and about 7 ps of library
hold time, leaves the worst hop 8.5 ps. Of the 14,982 scan inputs, 19 have
under 10 ps.

7.2 Functional hold paths
-------------------------

The reports hold too few paths for the worst functional ones, as the five
of ``clk_core`` are all hops. ``scripts/hold_paths.tcl`` therefore timed
every hold endpoint of the final layout at FF, with the sign-off command's
own extraction and each mode's constraints, and listed the worst of each
class of endpoint pin. It was run in OpenROAD on the final DEF of the
release run, with the sign-off command's copy of the kit's Liberty, and the
same session gave the sign-off's slack at every hold endpoint of both modes
to within 0.05 ps. Of the 31,022 endpoints of function mode, 14,982 are
scan inputs, 15,941 are functional pins (``D``, clock-gate enables and
macro data, address and enable pins) and 99 are output ports, which the
script leaves out. The sign-off's copy leaves out the ``when`` condition of
the clock gates' CLK to GCLK arc. With the flow's own Liberty, which keeps
it, OpenROAD timed only 14,293 of the 31,030 hold endpoints of shift mode.

The five worst functional hold paths are the same in both modes, with the
same slack.

==========  ====================================================  =================================================  ============
Slack (ps)  Start                                                 End (``D`` pin)                                    Limit
==========  ====================================================  =================================================  ============
10.4        ``sync_delay[12]`` (input)                            ``report_delay[12]``                               input budget
10.4        ``rx1_data[63]`` (input)                              ``rx_data_q[127]``                                 input budget
10.5        ``reg_addr[9]`` (input)                               ``u_regs.hold_index[7]``                           input budget
10.6        ``g_fifo[2].u_fifo.g_drop_sync[5].u_drop_sync.meta``  ``g_fifo[2].u_fifo.g_drop_sync[5].u_drop_sync.q``  flop to flop
10.7        ``u_svd.u_angle.signs_8[1]``                          ``u_svd.u_angle.signs_9[1]``                       flop to flop
==========  ====================================================  =================================================  ============

An input path starts at the input budget's minimum delay of 0, taken at the
early clock arrival of the budget's reference register. The capture
register's late arrival comes 31 ps (``clk_core``), 12 ps (``clk_sample``)
and 14 ps (``clk_reg``) after it, and a port path gets no reconvergence
credit. The hold repair put a hold buffer (``HB1xp67`` or ``HB2xp67``) on
each of these inputs, which leaves them at 10.4 to 10.5 ps. The two
flop-to-flop paths, the second stage of a drop-count synchronizer and one
stage of the angle unit's sign pipeline, run from one flop's ``QN`` through
one inverter to the next flop's ``D``, about 35 ps at FF against 30 ps for
a hop. The repairs at the clock tree and global route (margins 10 and 5 ps)
treat scan inputs and functional pins alike, and the worst of the two
classes lie 1.9 ps apart.

The script also runs in the router's own timer, whose figures differ from
the sign-off's. Paths from a register agree within 0.1 ps up to 15 ps of
slack, and read up to 2.2 ps lower up to 20 ps and up to 15.6 ps lower over
all. Input paths read up to 8.6 ps lower. Each input budget counts from the
register that the session picks as the one nearest the clock's mean, and
for ``report_delay[12]`` the router picks a register whose early arrival is
1.0 ps earlier, so it reads 9.4 ps. Output ports read up to 18.2 ps lower.
The larger differences were not traced, and the figures above are therefore
those of the OpenROAD run.

8 Not checked or still open
===========================

* The deck checks 88 of the 437 windows of the die. The V0 construction was
  counted over the whole GDS, and the notch pins by ``check-pin-edges``, but
  the other rules were seen only in those windows.
* Mutants 93 and 94 survive; their proofs against the frozen RTL ended
  undecided (``verification.rst``).
* The rtl check rests on random cycles for 1,261 of 46,377 compare points,
  mostly SVD and tap-select arithmetic, and notes it. The equivalence check
  against the synthesized netlist proves all of them.
* The ECO's resize was shown on one forced cell; resizing by the repairs
  themselves was not exercised, because the routed block misses nothing.
* Layouts at other thread counts were not compared.
* Power and IR drop rest on the macros' stated power, and paths through the
  macros on their typical-only views, so those figures are estimates.

9 Margins at the closure commit
===============================

Seeds 2 and 3 were drawn again at the closure commit ``41f7f14``, whose
clock-tree margin is 30 ps. As with seed 1 (section 6), each final layout
holds the same cells at the same places as the same seed of ``13a811c``,
and the own check gave the same differences. The rule therefore gives the
figures of round 3 on the closure commit's three layouts: placement 60 ps,
clock tree 30 ps and global route 25 ps, each at or under the margin in use
(70, 30 and 30 ps). All three layouts pass ``slack_correlation``, the worst
global-route differences being -10.7, -22.5 and -21.6 ps, and their setup
slack at SS in the finishing stage is +105.2, +139.6 and +120.1 ps.

10 Release 1.2 at 1000 ps
=========================

``scripts/worst_paths.py --split-hold`` read the sign-off command's timing
reports of the release 1.2 record run (``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of ``f6e1bfa``). The five worst setup paths at SS in
function mode are these:

.. code-block:: text

   func SS setup
        84.5 ps  clk_core     u_svd.u_apply.u_s_i_q_i.high[0]  -> u_svd.u_apply.u_s_i_q_i.product[32]
        84.6 ps  clk_core     res_ready                        -> u_result.res_last
        90.0 ps  clk_core     res_ready                        -> u_result.res_data[7]
        91.2 ps  clk_core     u_svd.u_angle.u_product2.high[5] -> u_svd.u_angle.u_product2.product[33]
        91.7 ps  clk_core     u_svd.u_apply.u_u_p_i.low[8]     -> u_svd.u_apply.u_u_p_i.product[32]
   shift SS setup
       841.4 ps  path delay   u_regs.hold_index[2]             -> u_regs.cmd_index[2]
       854.1 ps  path delay   u_regs.hold_we                   -> u_regs.cmd_we
       854.5 ps  path delay   u_regs.hold_index[1]             -> u_regs.cmd_index[1]
       861.4 ps  path delay   u_regs.hold_index[0]             -> u_regs.cmd_index[0]
       863.5 ps  path delay   u_regs.core_rdata[17]            -> u_regs.reg_rdata[17]

As at release 1.0 the SVD's pipelined products limit function mode, from
the partial products to the product register in the apply and angle units.
The result stream's control and data registers follow, from ``res_ready``
with its 470 ps input budget. In shift mode the register port's crossings
bind under their bound of one core period, now 1000 ps.

The sign-off's hold reports give five paths for each clock at FF. Twelve of
the fifteen end on a scan input, each a hop of a scan chain from one flop's
``QN`` to the next flop's ``SI`` (section 7.1), and three on functional
pins, all sample inputs of the receive chains:

.. code-block:: text

   func FF hold, scan pins (12 of 15 reported paths)
         8.5 ps  clk_core     u_corr.g_chain[0].u_chain.g_lane[0].u_lane.accumulator_i[3][13]
                                                      -> u_corr.g_chain[0].u_chain.g_lane[0].u_lane.bank[2][31]
         8.7 ps  clk_core     u_corr.g_chain[1].u_chain.g_lane[0].u_lane.slot_valid
                                                      -> u_corr.g_chain[1].u_chain.g_lane[1].u_lane.slot_sum_q[3]
         8.8 ps  clk_core     u_svd.u_preload.rows[0][71] -> u_svd.u_preload.rows[1][79]
         9.0 ps  clk_sample   g_fifo[1].u_fifo.drop_gray[8] -> g_fifo[1].u_fifo.drop_bin[10]
         9.2 ps  clk_core     u_svd.g_slot[0].u_store.g_column[3].a_rows[1][28]
                                                      -> u_svd.g_slot[0].u_store.g_column[1].a_rows[0][31]
   func FF hold, functional pins (3 of 15 reported paths)
         8.0 ps  clk_sample   rx1_data[10] -> rx_data_q[74]
         8.5 ps  clk_sample   rx1_data[58] -> rx_data_q[122]
         9.0 ps  clk_sample   rx1_data[2]  -> rx_data_q[66]
   shift FF hold
         the same paths and figures as in func

The sign-off reports only five paths a clock, so ``make hold-paths`` ranked
every hold endpoint of the record run's final layout on the sign-off's own
FF extraction, in OpenROAD as the tools' notes advise (``HOLD_LAYOUT`` set
to the final DEF, ``HOLD_SPEF`` to ``parasitics/FF.spef`` of that run and
``CHECK_LAYOUT_RUN='openroad -no_splash -exit'``). Its worst figures equal
the sign-off's.

.. code-block:: text

   class        endpoints worst (ps)
   scan             14982        8.5
   functional       16151        8.0

   functional, worst 5
          8.0  rx1_data[10]  -> rx_data_q[74]/D
          8.5  rx1_data[58]  -> rx_data_q[122]/D
          9.0  rx1_data[2]   -> rx_data_q[66]/D
          9.5  rx1_data[9]   -> rx_data_q[73]/D
          9.7  sync_delay[0] -> report_delay[0]/D
   scan, worst 5
          8.5  u_corr.g_chain[0].u_chain.g_lane[0].u_lane.accumulator_i[3][13]/QN
                 -> u_corr.g_chain[0].u_chain.g_lane[0].u_lane.bank[2][31]/SI
          8.7  u_corr.g_chain[1].u_chain.g_lane[0].u_lane.slot_valid/QN
                 -> u_corr.g_chain[1].u_chain.g_lane[1].u_lane.slot_sum_q[3]/SI
          8.8  u_svd.u_preload.rows[0][71]/QN -> u_svd.u_preload.rows[1][79]/SI
          9.0  g_fifo[1].u_fifo.drop_gray[8]/QN -> g_fifo[1].u_fifo.drop_bin[10]/SI
          9.2  u_svd.g_slot[0].u_store.g_column[3].a_rows[1][28]/QN
                 -> u_svd.g_slot[0].u_store.g_column[1].a_rows[0][31]/SI

The worst functional hold paths are port inputs: the receive chains' sample
words into their input registers and the synchronizer report's delay into
its register, each behind the delay cell (``HB1xp67``) that drives the
port's net, against the port's minimum input delay of 0 ps. The scan hops
of the correlator lanes and the SVD stores follow within 1.2 ps.
