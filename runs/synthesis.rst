.. ===========================================================================
.. synthesis.rst : first synthesis and the choice of the tap window
.. ===========================================================================

===============
First synthesis
===============

1 Run
=====

The first synthesis of the whole block sets the correlator tap window
``TAPS``, the one parameter that the architecture leaves open (2 to 8). The
netlist is built at the slow corner (SS, 0.63 V, 100 C) from LVT and SLVT
cells against the functional constraints, with registers kept by name and
the units kept as modules for counting. The command was::

    make synth equiv-synth TAPS=4 DESIGN_JSON=<design.json with every rtl/*.sv>

and the same for ``TAPS`` of 2, 3 and 5, each in a build folder of its own.
``design.json`` listed no RTL files at the time, so the runs read a copy of
it whose list holds the 29 files under ``rtl/`` (content hash of the set
``50e4dc7472f9``). The tree was at commit ``c44280a`` with nine of those
files not yet committed (``bft_corr*``, ``bft_fifo``, ``bft_tapsel``, the
wrappers and synchronizers). The synthesis rerun is automatic once
``design.json`` lists the files, because the list is part of the stage's
content stamp.

2 Cell counts
=============

The table gives the cells of each unit at the planned window of four taps.
Logic excludes buffers and tie cells. The scan column is the area once every
flop is swapped for its scan twin, which keeps the cell count. Macros are not
counted as cells.

===================  ======  ======  ======  ======  =========  ==========
Unit                 Cells   Logic   Flops   Macros  Area um2   With scan
===================  ======  ======  ======  ======  =========  ==========
top level              630     619     305       0      104.1       126.3
``bft_fifo`` (x4)      823     823     248       4      125.4       143.5
``bft_corr``         27747   27716    7004       0     4069.6      4580.2
``bft_tapsel``        4710    4706     780       0      660.5       717.3
``bft_hstore``         347     345      34       8       50.0        52.5
``bft_sort``          3103    3102     702       0      452.0       503.2
``bft_svd``          35866   35838    5381       0     5085.4      5477.7
``bft_cap``           2630    2630     521       0      366.0       404.0
``bft_vstore``          89      89       1       2       10.2        10.2
``bft_result``         751     750     388       0      152.1       180.4
``bft_regs``          1167    1167     271       0      159.5       179.2
``bft_ctrl``           202     202      71       0       30.2        35.3
total                78065   77987   15706      14    11264.9     12409.9
===================  ======  ======  ======  ======  =========  ==========

The total against the window is given below. Each tap costs about 6,500
cells, all of it in the correlator.

=====  ======  ============  ===========  =====
TAPS   Cells   ``bft_corr``  ``bft_svd``  SLVT
=====  ======  ============  ===========  =====
2      64977   14410         36159        3.4%
3      71737   21215         36114        3.2%
4      78065   27747         35866        2.8%
5      83753   33426         35927        2.7%
=====  ======  ============  ===========  =====

Two taps come nearest 50,000 cells, so ``block/bft/block.mk`` sets
``TAPS = 2``. The block is still 30% over the estimate at two taps. The SVD
engine holds 36,000 cells against the 20,000 of the plan and the correlator
7,000 a tap against 5,000. About one cell in five is an inverter at a flop
output (13,201 ``INVx1`` for 12,562 flops at two taps): the kit's flops and
scan flops have only an inverted output, and registers keep their polarity
for the equivalence and RTL checks.

3 Timing at SS
==============

The synthesis tool gives two figures for the ``TAPS = 2`` netlist. Its
estimate of the layout (wires, clock tree, port buffers) meets the 1176 ps
core clock with 2 ps to spare::

    Note: [FLOW-040] 64991 cells, 12562 of them registers, area 16470.2; the clock of
    1176 ps is met with 2 ps to spare, by an estimate of the layout

Its timer, with ideal clocks and wires by fan-out alone before any repair,
gives a worst slack of -77.5 ps and a total negative slack of -975.4 ps. The
20 worst endpoints of that timer are listed below, for the RTL work on long
paths. Fifteen are in the SVD engine (norm sums, products and the angle
unit) and five in the correlator lane group sums.

=====  =============================================================  ======================================  ======
Rank   Endpoint (D pin)                                               Start point (clock pin)                  Slack
=====  =============================================================  ======================================  ======
1      ``u_svd/u_sums.alpha[33]``                                     ``u_svd/u_seq.stage[2]``                 -77.5
2      ``u_svd/u_sums.alpha[32]``                                     ``u_svd/u_seq.stage[2]``                 -64.1
3      ``u_corr/g_chain[1].u_chain.g_lane[0].u_lane.group_sum_q[9]``  ``u_corr/g_chain[1].u_chain.phase[1]``   -39.2
4      ``u_svd/u_angle.u_square_h_q.product[31]``                     ``u_svd/u_angle.hold_a_x2[1]``           -38.1
5      ``u_svd/u_sums.alpha[31]``                                     ``u_svd/u_seq.stage[2]``                 -34.9
6      ``u_corr/g_chain[2].u_chain.g_lane[1].u_lane.group_sum_i[9]``  ``u_corr/g_chain[2].u_chain.phase[0]``   -32.0
7      ``u_svd/u_angle.u_square_h_q.product[30]``                     ``u_svd/u_angle.hold_a_x2[1]``           -30.0
8      ``u_corr/g_chain[2].u_chain.g_lane[1].u_lane.group_sum_q[9]``  ``u_corr/g_chain[2].u_chain.phase[0]``   -29.0
9      ``u_svd/u_sums.u_p_q_q_q.product[31]``                         ``u_svd/u_sums.row_reg[17]``             -26.9
10     ``u_corr/g_chain[2].u_chain.g_lane[1].u_lane.group_sum_i[8]``  ``u_corr/g_chain[2].u_chain.phase[0]``   -26.7
11     ``u_svd/u_angle.u_square_h_i.product[31]``                     ``u_svd/u_angle.hold_a_x1[3]``           -23.8
12     ``u_svd/u_sums.u_p_q_q_q.product[30]``                         ``u_svd/u_sums.row_reg[17]``             -22.6
13     ``u_corr/g_chain[0].u_chain.g_lane[0].u_lane.group_sum_i[9]``  ``u_corr/g_chain[0].u_chain.phase[1]``   -20.9
14     ``u_svd/u_angle.u_newton.product[37]``                         ``u_svd/u_angle.newton_mantissa[14]``    -20.8
15     ``u_svd/u_angle.u_square_d.product[31]``                       ``u_svd/u_angle.hold_a_x0[3]``           -20.4
16     ``u_svd/u_angle.x0_7[10]``                                     ``u_svd/u_sums.alpha[0]``                -20.3
17     ``u_svd/u_sums.u_p_q_q_i.product[31]``                         ``u_svd/u_sums.row_reg[39]``             -19.7
18     ``u_svd/u_sums.u_p_i_q_i.product[30]``                         ``u_svd/u_sums.row_reg[44]``             -17.7
19     ``u_svd/u_angle.u_product2.product[31]``                       ``u_svd/u_angle.product_b[1]``           -15.7
20     ``u_svd/u_sums.u_p_i_q_q.product[30]``                         ``u_svd/u_sums.row_reg[48]``             -14.4
=====  =============================================================  ======================================  ======

The worst path by the layout estimate runs from ``u_svd/u_sums.row_reg[17]``
to ``u_svd/u_sums.u_p_q_q_q.product[31]``. The sequencer's ``stage``
register starts the three worst paths of the timer, into the sum register
``alpha``. SLVT cells are 3.4% of the total, far under the 35% cap. The synthesis timer does not time hold.

4 Checks on the netlist
=======================

The ``TAPS = 2`` netlist was proved equal to the RTL (``make equiv-synth``,
under a minute)::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0;
    ... control_rule: off ... boxes, compared at their pins alone: 14

The check was seen to fail on a bad input: a copy of an earlier netlist of
this flow with one ``XNOR2x2`` turned into an ``XOR2x2`` ended with no
answer after a 600 s budget (exit 2), and the make target fails on any exit
code but 0.

The early sign-off run on this netlist (``signoff run signoff/bft.toml
--early build/bft/synth/bft.v``) passes ``lock``, ``sdc``, ``constrained``
and ``exceptions`` in both modes. Its first attempt failed ``sdc`` because
an early derate of 0.9 on the macros' setup and hold checks loosened hold.
The constraints now derate only the macros' late checks.

5 Not covered
=============

Hold, the clock tree and the scan swap are not in these figures. Cell counts
come from one synthesis each at medium effort. A change of seed or RTL moves
them by a few percent. In shift mode, OpenSTA leaves the registers behind the
clock gates untimed, because an ICG whose SE pin is held at 1 passes no edge
there. The sign-off tool times them, so this affects only repair in the
layout flow.
