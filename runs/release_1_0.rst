.. ===========================================================================
.. release_1_0.rst : release 1.0 of the bft block
.. ===========================================================================

===========
Release 1.0
===========

1 Run
=====

Release 1.0 is commit ``1cd0273``. From a clean checkout of it, with an
empty build folder and nothing else on the machine, ``make signoff`` ran on
12-25 from 09:01 to 09:21 (19 minutes 51 seconds) and then
``signoff run signoff/bft.toml --release --out build/signoff/release`` on
the same build, from 09:21 to 09:36 (14 minutes 27 seconds). Both ended in
``SIGNOFF PASS``. The block is signed off, and ``signoff/pending`` is empty.

2 Sign-off command
==================

The release run printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  bench        17 of 17 items passed, 93 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  crossings    7 of 7 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  macros       15 of 15 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   13 of 13 items passed, 209 s
   PASS  slack        36 of 36 items passed, 213 s
   PASS  corners      11 of 11 items passed, 215 s
   PASS  lvs          7 of 7 items passed, 317 s
   PASS  routing      6 of 6 items passed, 516 s
   PASS  gatesim      24 of 24 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 710 s
   PASS  power        5 of 5 items passed, 731 s
   PASS  drc          3 of 3 items passed, 738 s
   PASS  clocks       22 of 22 items passed, 770 s
   PASS  constrained  19 of 19 items passed, 770 s
   PASS  exceptions   3 of 3 items passed, 770 s
   PASS  sdc          22 of 22 items passed, 770 s
   PASS  ir           2 of 2 items passed, 857 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   frozen, rebuilt, antenna, levels, faults (nothing of the kind in the block)
   figures: bench_refine_cycles=4742 bench_sample_overflows=0 synth_cells=72957
            die_area_um2=42702 core_area_um2=41810 cell_area_um2=12571
            wire_length_um=4.9501e+05 power_mw=67.905 period_ns=1.176
            setup_slack_ns=0.11082 hold_slack_ns=0.008515 timed_endpoints=62312
            exceptions=22 excepted_endpoints=836 max_delays_ns=1.176
   SIGNOFF PASS bft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run of ``make signoff`` before it printed the same checks and figures,
``SIGNOFF PASS bft: 29 passed``, and the own checks:

.. code-block:: text

   PASS xprop
   PASS scan_shift
   PASS slvt_share
   PASS utilization
   PASS rc_correlation
   PASS slack_correlation
   PASS check-pin-edges
   PASS check-flow-generic

The record check compared the run's figures with ``runs/signoff.csv``,
written by the closure run of ``41f7f14``, and every one was equal.

3 Repeatability
===============

The DEF and netlist of every stage of the release build, from synthesis to
finishing, were compared with those of the closure run of ``41f7f14``, with
comment and date lines left out. Every one was the same. The release differs
from the closure commit in documents and records only.

4 Hand-off
==========

``make signoff`` built the hand-off folder ``build/bft/views/`` from the
final database: the abstract, both netlists, each mode's SDC, the timing
models at SS, TT and FF, the GDS with the SRAMs as empty black-box cells, the
SPEF of each corner, the notes, the set-up's cell lists and layer RC, and
``MANIFEST.csv``, which names commit ``1cd0273`` and the stage of each file.
None of these is committed. The models were compared with the block's own
timing on the closure layout, with no difference over 0.3 ps (record
*Hand-off views of the bft*, section 5).

5 What the release leaves open
==============================

Nothing fails. The mutants check passes with two control mutants surviving
(93 and 94), whose proofs against the frozen RTL ended undecided. The rtl
check notes 1,261 of 46,377 compare points resting on random cycles. The
DRC deck judged 88 of the die's 437 windows. Power, IR drop and the paths
through the SRAMs rest on typical-only macro views and are estimates.
