.. ===========================================================================
.. signoff_whole.rst : first whole sign-off from a clean checkout
.. ===========================================================================

==============================
Whole sign-off, first complete
==============================

1 Run
=====

``make signoff`` ran in a clean checkout of commit ``b6c544f`` (frozen RTL
``c4f90cc``, ``TAPS`` = 2) on 2026-12-25, with an empty build folder. It
rebuilt the set-up, synthesis, every layout stage, the ECO (which found
nothing to repair) and the hand-off views, then ran the sign-off command and
the project's own checks. The whole target took 21 minutes on 15 cores.

2 Sign-off command
==================

Twenty-seven checks passed, and two failed. The lines below are the
command's own::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 124 of 'Min. horizontal spacing between M4 : 40nm' at (96.22, 74.89)
            in bft, (96.19, 74.89) in bft, (96.22, 76.04) in bft and 121 more; stock blocks have none
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bft: run once with --record, and commit it
    figures: bench_refine_cycles=4742 bench_sample_overflows=0 synth_cells=72957 die_area_um2=42702
             core_area_um2=41810 cell_area_um2=12634 wire_length_um=4.9426e+05 power_mw=68.038
             period_ns=1.176 setup_slack_ns=0.16197 hold_slack_ns=0.008715
    SIGNOFF FAIL bft (not signed off): 27 passed; failed: drc, record

The equivalence of the final netlist with the RTL rests for 1,246 of 46,377
compare points (the FIFOs' drop count) on 20,000 random cycles, as the
command notes. Mutant 6, a bit of the 16-bit drop count, survives because no
short test drops 8,192 words. Mutants 93 and 94 survive and were shown by
reasoning, and by a simulation for 93, unable to reach an output. Power and
IR drop rest on the macros' stated power, so they are estimates.

3 Own checks
============

The project's own checks printed::

    PASS xprop
    PASS scan_shift
    PASS slvt_share
    PASS utilization
    PASS rc_correlation
    FAIL slack_correlation: largest difference -19.2 ps at
         u_corr.g_chain[2].u_chain.g_lane[1].u_lane.group_sum_q[10]$_DFF_P_/D
         (global-route margin 20 ps, 200 endpoints), 1 failed

Every one of the 200 worst endpoints lay within the 20 ps global-route margin.
The failed item is the check's second rule, which holds each pre-route
margin to the worst optimistic difference on the routed netlist::

    info miscorrelation place routed   200  31.0  9.8  6.2  64.9  60.4  64.9  60.0
    FAIL margin place                  60 ps against the largest optimistic difference +64.9 ps

4 Diagnosis and fixes
=====================

The DRC markers sit on the pin edges of six of the eight 256x64 macros of
the matrix store (x = 17.8, 73.7 and 96.2 um), where routed M4 wires end
within 24 nm of a macro's M4 pin in x. The router's LEF rules pass them, and
the kit's deck does not. The two macros whose pins face the west pin channel
(x = 40.264 um) show none. The item is open in ``signoff/pending``.

The placement margin was raised from 60 to 65 ps, the next 5 ps step above
the measured 64.9 ps. That layout has not been signed off again. The record
check failed only for want of ``runs/signoff.csv``. A second run of the
command with ``--record`` on the same layout gave the same verdicts and
figures and wrote that file. Its IR drop check read 0.645% (4.5 mV) of the
supply, against the 2% limit.

5 After the run
===============

Two changes followed, and the layout was rebuilt at commit ``eefd637``
without a whole sign-off. The merged GDS now leaves the three SRAM macros as
empty cells, which the command takes as black boxes, as in a stock block. The
M4.S.2 markers were gaps of 24 nm between the SRAM abstract's own signal pins
and its M4 supply straps. The placement margin went from 60 to 65 ps.

A run of the command with ``--only drc,lvs,routing,macros`` on that layout
printed::

    PASS  lvs          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (171.37, 65.75) in bft; stock blocks have none

The finishing stage read setup +151.0 ps and hold +15.5 ps at SS and +8.6 ps
at FF. The own check ``slack_correlation`` on the same layout failed::

    info miscorrelation groute stage   200  -0.5  10.2  -22.8  38.5  30.0  38.5  20.0
    info miscorrelation cts routed     200   5.0   6.3  -19.2  30.9  23.8  30.9  20.0
    slack_correlation: FAIL largest difference +38.5 ps at u_sort.stays[0]$_DFF_P_/D
        (global-route margin 20 ps, 200 endpoints), 18 failed

All 18 endpoints are the sorter's ``stays`` registers, whose global-route
estimate was 20 to 38 ps optimistic. Both items stand open in
``signoff/pending``. The V0 marker has not been diagnosed.
