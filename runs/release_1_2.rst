.. ===========================================================================
.. release_1_2.rst : release 1.2 of the bft block
.. ===========================================================================

===========
Release 1.2
===========

1 Runs
======

Release 1.2 is the 1 GHz speed grade of the block: ``clk_core`` at 1000 ps
in function mode, with every other target of release 1.1 kept, in the same
outline. The RTL is unchanged from its release 1.1 freeze, ``036882d``. The
speed record (*Speed grade*) gives where the timing stood at 1000 ps and
each measure with its run. The constraints derive the crossing bound and
the scan budgets from the period (``a49e29d``), the tree stage repairs the
scan enable's hold (``c55bddf``), placement clocks the clock gates ahead of
their registers (``34439c9``), and the stage margins are 80, 30 and 35 ps
(*Timing correlation*, section 9).

The record run was ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``f6e1bfa`` with an empty build folder, on 12-25 from
14:51 to 15:12 (20 minutes 33 seconds). It ended ``SIGNOFF PASS bft: 28
passed``, every own check passed, and ``--record`` wrote the changed
figures into ``runs/signoff.csv``, which was committed alone as
``e7130bc``.

Release 1.2 is commit ``542b043``. From a clean checkout of it with an empty
build folder and nothing else heavy on the machine, ``make signoff`` ran on
12-25 from 15:26 to 15:45 (18 minutes 29 seconds) and then ``signoff run
signoff/bft.toml --release --out build/signoff/release`` on the same build,
from 15:45 to 15:58 (12 minutes 45 seconds). Both ended in
``SIGNOFF PASS``, and ``tb/pending`` lists no item.

2 Sign-off command
==================

The release run printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  bench        17 of 17 items passed, 67 s
   PASS  macros       15 of 15 items passed, 134 s
   PASS  crossings    7 of 7 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  parasitics   3 of 3 items passed, 195 s
   PASS  electrical   13 of 13 items passed, 195 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  corners      11 of 11 items passed, 205 s
   PASS  lvs          7 of 7 items passed, 315 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  power        5 of 5 items passed, 545 s
   PASS  constrained  19 of 19 items passed, 730 s
   PASS  clocks       22 of 22 items passed, 730 s
   PASS  exceptions   3 of 3 items passed, 730 s
   PASS  sdc          22 of 22 items passed, 730 s
   PASS  mutants      2 of 2 items passed, 735 s
   PASS  gatesim      24 of 24 items passed, 745 s
   PASS  rtl          7 of 7 items passed, 748 s
   PASS  drc          3 of 3 items passed, 750 s
   PASS  ir           2 of 2 items passed, 754 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   frozen, rebuilt, antenna, levels, faults (nothing of the kind in the block)
   figures: bench_refine_cycles=4743 bench_sample_overflows=0
            synth_cells=71740 die_area_um2=42702 core_area_um2=41810
            cell_area_um2=12435 wire_length_um=4.9251e+05 power_mw=40.41
            period_ns=1 setup_slack_ns=0.084451 hold_slack_ns=0.008023
            timed_endpoints=62818 exceptions=22 excepted_endpoints=836
            max_delays_ns=1
   SIGNOFF PASS bft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run of ``make signoff`` before it printed the same checks and figures,
``SIGNOFF PASS bft: 29 passed`` with ``record 17 of 17``, and the own
checks:

.. code-block:: text

   PASS xprop
   PASS scan_shift
   PASS slvt_share
   PASS utilization
   PASS rc_correlation
   PASS slack_correlation
   PASS scan_enable
   PASS check-pin-edges
   PASS check-flow-generic

Their figures, the same in the record run, are in the record *Own sign-off
checks of bft*, section 3.

3 Release 1.1 against 1.2
=========================

The table compares the release runs of the two releases. Power is at TT on
the workload, timing at the worst corner of both modes, and the clock
figures are the sign-off's ``clk_core`` insertion delay at SS (the mean
register arrival) and its skew.

===================================  ==================  ==================
Figure                               1.1 (``20e62d0``)   1.2 (``542b043``)
===================================  ==================  ==================
``clk_core`` period                  1176 ps (850 MHz)   1000 ps (1 GHz)
Setup slack, worst path's unit       +115.8 ps,          +84.5 ps,
                                     ``u_svd.u_apply``   ``u_svd.u_apply``
Hold slack, worst path               +7.8 ps, SVD        +8.0 ps, sample
                                     column store (FF)   input (FF)
SLVT share of cells                  0.04% (33)          3.33% (2,726)
Cells after synthesis                70,324              71,740
Cell area without macros (um2)       12,336.5            12,434.9
Utilization of the L core            52.19%              52.45%
Power, total (mW)                    39.13               40.41
Macros, stated power (mW)            16.80               16.80
Macros, clock pins and leakage (mW)  11.18               11.20
Registers (mW)                       4.95                5.39
Clock tree and gates (mW)            3.05                3.56
Combinational logic (mW)             3.15                3.47
Leakage, part of the above (mW)      1.91                1.94
Leakage of SLVT logic (mW)           0.0003              0.023
IR drop, VDD and VSS                 0.641%, 0.488%      0.644%, 0.489%
Clock insertion delay (ps)           342.7               337.3
Clock skew (ps)                      28.3                24.0
Refinement, workload (cycles)        4,742               4,743
Refinement, workload (time)          5.58 us             4.74 us
===================================  ==================  ==================

The period fell by 15%, and the power rose by 3.3%. The register, clock and
logic groups grew by 9 to 17%, about the rise of the clock rate, while the
stated macro power and the FIFOs' sample-side pins, which run on
``clk_sample``, stayed. The SLVT cells that the setup repair chose add
0.02 mW of leakage at TT.

4 Repeatability
===============

The DEF and netlist of every stage of the release build, from synthesis to
finishing, were compared with those of the record run's build, with comment
and date lines left out. Every one was the same, and so were the own
checks' closing lines.

5 Hand-off
==========

``make signoff`` built the hand-off folder ``build/bft/views/`` from the
final database, with ``MANIFEST.csv`` naming commit ``542b043`` and the
Liberty models written at the 1000 ps constraints, one corner a session.
None of it is committed. The timing models against the block and the
integration figures of release 1.2 are in the record *Hand-off views of the
bft*, section 7, and in *Integration notes*.

Releases 1.0 (``1cd0273``) and 1.1 (``20e62d0``) stay buildable from clean
checkouts of their commits.

6 What the release leaves open
==============================

Nothing fails. The mutants check passes at 29 of 30 (one set aside) and 18
of 20. Mutant 24 survives the top-level testbench and is killed by the
matrix store's unit testbench; mutant 93's model-checking proof timed out;
mutant 94 was proved equivalent at the correlator's outputs. The rtl check
proves 13,756 of 15,000 next states and covers the rest by random cycles.
The scan enable's hold margin at one scan flop is 1.8 ps at FF (*Own
sign-off checks of bft*, section 6.5), and at-speed capture is not
supported. The ECO stage found nothing to repair, so its own repairs have
still not run on this block. The DRC deck judged 88 of the die's 437
windows. Power, IR drop and the paths through the SRAMs rest on
typical-only macro views and stated macro power, and are estimates.
