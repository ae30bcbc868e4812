.. ===========================================================================
.. speed.rst : the 1 GHz speed grade, from the paths that bind
.. ===========================================================================

===========
Speed grade
===========

Release 1.1 is signed off with ``clk_core`` at 1176 ps. Release 1.2 runs it
at 1000 ps (*Block specification*, section 3.1), with every other target
kept. This record gives where the timing stood at 1000 ps before any change,
the plan of measures drawn from the failing paths, and what each measure
gave. Every figure names its run. Timing is at SS in function mode, with
35 ps of setup uncertainty and the 5% derates of the SDC.

The runs are these. Each was made from the commit named, into a build
folder of its own, and timed by ``make setup-paths`` (``scripts/setup_paths.tcl``
and ``scripts/setup_paths.py``) at each stage and by the sign-off's
``slack`` check on the finished layout.

====  ==========================================================  ================
Run   What                                                        Commit
====  ==========================================================  ================
R11   release 1.1's routed layout (release build of ``20e62d0``)  ``20e62d0``
      timed at 1000 ps with the sign-off's extraction
S1    release 1.1's synthesized netlist, laid out anew at 1000    ``a49e29d``
      ps by the flow of 1.1, which read the 1000 ps SDC
S2    the same flow with synthesis at 1000 ps                     ``a49e29d``
S3    S2 with the scan enable's hold repair after the tree        ``c55bddf``
M1-3  three rounds of placement seeds 1 to 3 for the stage        ``c55bddf``,
      margins (*Timing correlation*, section 9)                   ``e9dfdea``,
                                                                  ``34439c9``
T15   round 3's seed 1 with the tree's skew bound at 15 ps        ``34439c9``
      instead of 30 ps                                            and that edit
====  ==========================================================  ================

1 Where the timing stood
========================

1.1 The 1.1 layout at 1000 ps
-----------------------------

Timed at 1000 ps on its own extraction (run R11), release 1.1's routed
layout fails on 235 ``clk_core`` endpoints, with a worst slack of -61.4 ps
and a total negative slack of -5,256 ps. At 1176 ps the same layout and
extraction give +114.6 ps, and the sign-off gave +115.8 ps. Release 1.1's
own stage databases, timed at 1000 ps by ``scripts/setup_paths.tcl`` as each
stage times itself (ideal clocks at placement, with the clock gates' lead of
section 2.3), give the table below. Failing endpoints and negative slack
are counted at zero slack.

==================================  ========  =======  ==========
Release 1.1 stage at 1000 ps        WNS (ps)  Failing  TNS (ps)
==================================  ========  =======  ==========
Placement                           -35.4     71       -962
Clock tree                          -64.9     265      -6,928
Global route                        -80.4     298      -8,732
Routed, sign-off's extraction       -61.4     235      -5,256
==================================  ========  =======  ==========

The table below gives the 200 worst endpoints of the routed layout at
1000 ps by unit. Depth counts the cells of the
data path, cells and wires are their delays, and the clock cost is the
launch latency less the capture latency, as derated, less the
reconvergence credit.

==================  =====  ==========  =====  ======  ======  ======
Endpoint unit       Paths  Worst (ps)  Depth  Cells   Wires   Clock
                                              (ps)    (ps)    (ps)
==================  =====  ==========  =====  ======  ======  ======
``u_svd.u_apply``   69     -61.4       27.3   933.2   5.4     25.8
``u_corr``          16     -57.9       26.4   940.3   8.5     19.6
``u_tapsel``        12     -50.5       28.8   961.4   3.9     18.5
``u_svd.u_angle``   41     -49.8       28.3   933.1   5.9     15.5
``u_result``        45     -39.1       12.7   425.5   23.2    34.6
``u_cap``           1      -37.6       27.0   957.5   11.9    14.9
``u_svd.u_sums``    16     -35.2       25.3   955.2   4.9     16.5
==================  =====  ==========  =====  ======  ======  ======

The worst path runs from the angle unit's coefficient register
``u_svd.u_angle.coef_s_q[19]`` through 29 cells (950.3 ps) into the apply
unit's partial product ``u_svd.u_apply.u_s_q_q_i.low[24]``, as at release
1.0. The correlator's worst starts at a lane's phase register with 44
loads, the tap select's at the squares of the energy sums. The result
register's paths start at ``res_ready``, whose 470 ps input budget leaves
about 480 ps inside the block. No path fails on wire: wires take 4 to 23 ps
of each. Logic depth is the cause throughout, with high fanout at the
coefficient and phase registers. The clock cost is 15 to 35 ps, of which
the derates are about 32 ps before a reconvergence credit of 20 to 45 ps,
and no clock-gate enable is among the 200 worst at 1000 ps.

1.2 Release 1.1's netlist laid out at 1000 ps
---------------------------------------------

Run S1 took release 1.1's synthesized netlist through the flow of 1.1 with
the 1000 ps SDC, seed 1. The table gives each stage. Failing endpoints and
negative slack are counted at zero slack, on the stage's own timing.

==================  ==========  ===========  ==========  ===============
Stage               WNS (ps)    Failing      TNS (ps)    Worst endpoint
==================  ==========  ===========  ==========  ===============
Placement (ideal)   +119.9      0            0           ``u_svd.u_angle``
Clock tree          +56.8       0            0           ``u_result``
Global route        +65.4       0            0           ``u_svd.g_slot``
                                                         (a gate enable)
Finished, own SPEF  +66.3       0            0           ``u_result``
Sign-off            +74.2       0            0           ``u_result``
==================  ==========  ===========  ==========  ===============

The flow's own setup repair at placement closed the grade. Its table opened
at a worst slack of +42.0 ps, under the placement margin of 70 ps, and it
resized 10,733 cells, 6,198 of them to their SLVT twins, and added 73
buffers. The
finished block holds 4.79% SLVT cells (3,877 of 80,902), against 0.04% at
release 1.1. Sign-off's hold was +7.4 ps at FF. The worst paths of the
finished layout are the result register's, from ``res_ready`` through 12
cells (323 ps) after the 470 ps budget, with a clock cost of 48 ps because
the result registers are clocked 30 to 50 ps ahead of the reference
register that the port budgets count from. The SVD's apply and angle units
follow at +85 ps.

1.3 Plan of measures
--------------------

The paths fail on logic depth alone, by about 60 ps, in units whose cells
are nearly all LVT. The plan took the measures in the order of their cost.

#. **Threshold voltage.** SLVT on the failing paths, by the flow's own setup
   repair, which swaps a cell to its SLVT twin where that buys slack.
   Estimated gain: an SLVT cell is 15 to 20% faster than its LVT twin in the
   kit's SS Liberty (mid-table slew and load, INVx1 to XOR2xp5), so about 100 ps on a 950 ps path if most of its cells swap, with a
   share of a few percent of cells. Measured in run S1: the grade met with
   +74.2 ps at sign-off and 4.79% SLVT.
#. **Synthesis at 1000 ps.** Synthesis aims at 80% of the SDC's period, so at
   1000 ps it aims at 800 ps and builds shallower logic on the deep paths.
   Estimated gain: 20 to 40 ps on the SVD and tap-select paths, for about
   1% more area, and fewer SLVT swaps. Measured in run S2.
#. **Clock tree.** The clock cost on the worst register paths is 15 to 35 ps.
   The derates add about 32 ps to it, and the reconvergence credit gives 20
   to 45 ps back, because the trunk and upper tree are common to both ends.
   A shorter trunk therefore gains nothing, and a tree 10% shorter below the
   branch points about 3 ps. Better balance could take up to the skew of
   about 20 ps that remains on the worst register paths. Judged by a run
   (section 2.4).
#. **Placement.** No path fails on wire, so no placement setting was
   changed.
#. **Pipeline.** Not needed: with the measures above no unit is short.
   The SVD's schedule is unchanged (section 2.3).
#. **ECO.** Whatever the routed block still misses is repaired by the ECO
   stage. It found nothing to repair in any run of this record (section
   2.6).

2 Measures
==========

2.1 Synthesis at 1000 ps
------------------------

Run S2 synthesized release 1.1's RTL with the 1000 ps SDC (the flow's
default aim of 80%, so 800 ps). Synthesis gave 71,754 cells and 17,547.8 um2
against 70,338 cells and 17,452.9 um2 at 1176 ps (+0.5% area), and met its
aim by 4.3 ps. The placement repair then resized 3,920 cells, 2,009 of them
to SLVT, against 10,733 and 6,198 in run S1.

==================  ===========  ===========
Stage               S1 WNS (ps)  S2 WNS (ps)
==================  ===========  ===========
Placement (ideal)   +119.9       +129.4
Clock tree          +56.8        +61.2
Global route        +65.4        +62.5
Finished, own SPEF  +66.3        +63.7
Sign-off setup      +74.2        +76.5
Sign-off hold       +7.4         +8.6
SLVT share          4.79%        3.58%
Utilization         52.19%       52.45%
==================  ===========  ===========

Every stage ended with no failing endpoint in both runs. The gain at
sign-off is 2.3 ps, with 948 fewer SLVT cells. Its worst path moved from the
result register to the tap select (``u_tapsel.square_in[0][1]`` to
``u_tapsel.entry_energy[0][26]``, 27 cells, 848.5 ps) and the apply unit,
and the result register's paths gained about 15 ps. S2 is the flow of the
committed design, since synthesis reads the SDC.

2.2 Scan enable hold
--------------------

The own check ``scan_enable`` (*Own sign-off checks of bft*, section 6),
added for this release, failed on run S2 by one hold miss of -50.7 ps at SS,
a scan flop on the port's own net. The tree stage now repairs hold once
more with the scan enable's case analysis lifted (commit ``c55bddf``, run
S3). It inserted 259 hold buffers, and ``scan_enable`` passed with +9.3 ps
at FF on the finishing stage's extraction. The finished layout met setup by
64.8 ps on its own extraction.

2.3 Clock gates in the placement estimate
-----------------------------------------

The stage margins were measured anew on three placement seeds a round
(runs M1 to M3). In round 1 one layout failed ``slack_correlation``: two
clock-gate enables were estimated at placement 126 and 131 ps more kindly
than the routed block gave them. Placement times every clock pin at the
ideal edge, while the tree clocks each gate ahead of its registers by the
gate's delay and the tree behind it. On run S3 that lead was 28 to 46 ps for
the 245 gates with no buffer behind them, about 30 ps more for each level
of tree, and 186 ps for the gate of the SVD's angle unit (1,072 registers,
five levels). At 1176 ps the enables had 187 ps of slack and never reached
the 200 worst endpoints, so release 1.1 did not meet this.

Placement now sets each gate's clock pin early by an estimated lead (commit
``34439c9``). The written rule then gave placement 80 ps, the tree 30 ps and
global route 35 ps, and round 3 with those margins stayed within them on
all three seeds (*Timing correlation*, section 9). The lead puts the gate
enables into the placement repair: a path that will lose 100 ps to the tree
is repaired to its margin with that loss counted.

2.4 Clock tree
--------------

Run T15 bounded the tree's skew at 15 ps where the flow uses 30 ps, on the
placement of round 3's seed 1. The table sets it against that seed (run M3,
seed 1). Latency and skew are the tree stage's own figures at SS, power
comes from the sign-off's power check of each layout (``--only power``).

=========================================  ==============  ==============
Figure                                     Skew bound 30   Skew bound 15
=========================================  ==============  ==============
``clk_core`` register arrival at SS (ps)   375.2 to 392.3  383.5 to 396.5
Mean insertion delay at SS (ps)            383.3           390.2
Clock buffers                              766             782
Worst setup, finished layout (ps)          +69.7           +83.0
Worst hold at FF, finished layout (ps)     +8.0            +7.0
Clock power at the workload (mW)           3.555           3.963
Power at the workload (mW)                 40.41           40.84
=========================================  ==============  ==============

The tighter bound took 13 ps of skew cost off the worst paths, for 0.41 mW
(11%) more clock power and 1 ps less hold. The grade meets with about 70 ps
without it, so the bound stays at 30 ps. A shorter trunk was not tried, for
the reason in section 1.3.

The sign-off's own figures for the ``clk_core`` tree before and after the
speed grade are these (insertion delay as the mean register arrival at SS,
skew and worst clock-pin slew at TT as the ``clocks`` check gives them, and
clock power from the ``power`` check):

=============================  ================  ================
Figure                         Release 1.1       1 GHz record run
                               (``20e62d0``)     (``f6e1bfa``)
=============================  ================  ================
Insertion delay at SS (ps)     342.7             337.3
Skew (ps)                      28.3              24.0
Worst clock-pin slew (ps)      29.4              31.3
Clock power (mW)               3.05 at 850 MHz   3.56 at 1 GHz
=============================  ================  ================

At 1 GHz release 1.1's 3.05 mW would be 3.58 mW, so the 1.2 tree costs no
more for each edge.

2.5 Threshold voltage
---------------------

The flow's own setup repair chose every SLVT cell, as it swaps a cell to its
twin only where that buys slack. On round 3's seed 1 the block holds 3.33%
SLVT cells (2,726 of 81,829, limit 35%). In the sign-off's power check of
that layout the SLVT logic leaks 0.023 mW at TT, and the rest of the logic
0.108 mW, against 0.0003 and 0.108 mW at release 1.1, so the swaps add about
0.02 mW of the 40.41 mW.

2.6 ECO
-------

In every run of this record the ECO stage found no setup miss below its
5 ps margin, no hold miss below 2 ps and no electrical violation, and
passed the routed block on unchanged (``eco.rpt``: "nothing misses"). Its
own repairs therefore did not run on the 1 GHz layout either. The one miss
found after routing, the scan enable's hold, was repaired at the tree stage
instead (section 2.2), so that its hold buffers (259 in run S3, 276 in the
record run) are placed and routed with the rest of the block rather than
added to the routed block by incremental routing.

2.7 Pipeline
------------

No register stage was added. The SVD's read-to-write-back latency stays at
35 cycles and its issue window at 8 cycles, so the schedule of the
*SVD engine and capacity unit* specification stands as it is, and the RTL
stays at its release 1.1 freeze, ``036882d``.
