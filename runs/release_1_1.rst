.. ===========================================================================
.. release_1_1.rst : release 1.1 of the bft block
.. ===========================================================================

===========
Release 1.1
===========

1 Runs
======

Release 1.1 recovers power on the release 1.0 block, at the same clocks and
in the same outline. Every SRAM macro clock is gated in its wrapper, the
SVD's sums, angle and apply units are gated by rotation, and synthesis
infers 241 register clock gates (record *Power*). The RTL is frozen at
commit ``036882d``.

The record run was ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``56d7aa6`` with an empty build folder, on 12-25 from
11:38 to 11:58. It ended ``SIGNOFF PASS bft: 28 passed``, every own check
passed, and ``--record`` wrote the changed figures into
``runs/signoff.csv``, which was committed alone as ``76d51a3``.

Release 1.1 is commit ``20e62d0``. From a clean checkout of it with an empty
build folder and nothing else heavy on the machine, ``make signoff`` ran on
12-25 from 12:54 to 13:13 (18 minutes 30 seconds) and then ``signoff run
signoff/bft.toml --release --out build/signoff/release`` on the same build,
from 13:13 to 13:26 (12 minutes 41 seconds). Both ended in
``SIGNOFF PASS``, and ``tb/pending`` lists no item.

A first release run at ``76d51a3`` also ended ``SIGNOFF PASS`` in both
commands (12:02 to 12:39), but ``make check`` failed there: two guards of
the floorplan target did not fit the 1.1 layout. One still required 53 +/-
0.5% utilization, and the rule that no scan chain ends on a synchronizer's
first stage stopped with an error on a chain that ends behind a macro
output. Both were mended (``5a3ee1b``, ``ec4468c``), which changed no input
of the layout, and the release was run again at ``20e62d0``.

2 Sign-off command
==================

The release run printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  bench        17 of 17 items passed, 92 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  crossings    7 of 7 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  macros       15 of 15 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  electrical   13 of 13 items passed, 190 s
   PASS  slack        36 of 36 items passed, 194 s
   PASS  corners      11 of 11 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  routing      6 of 6 items passed, 454 s
   PASS  power        5 of 5 items passed, 599 s
   PASS  gatesim      24 of 24 items passed, 654 s
   PASS  constrained  19 of 19 items passed, 658 s
   PASS  clocks       22 of 22 items passed, 658 s
   PASS  exceptions   3 of 3 items passed, 658 s
   PASS  sdc          22 of 22 items passed, 659 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  rtl          7 of 7 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 729 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   frozen, rebuilt, antenna, levels, faults (nothing of the kind in the block)
   figures: bench_refine_cycles=4742 bench_sample_overflows=0
            synth_cells=70324 die_area_um2=42702 core_area_um2=41810
            cell_area_um2=12336 wire_length_um=4.8686e+05 power_mw=39.126
            period_ns=1.176 setup_slack_ns=0.11583 hold_slack_ns=0.007823
            timed_endpoints=62818 exceptions=22 excepted_endpoints=836
            max_delays_ns=1.176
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
   PASS check-pin-edges
   PASS check-flow-generic

The own checks' figures, the same in the record run, were: ``xprop`` 0 of 18 phases with unknown outputs
or missing traffic; ``scan_shift`` 8 of 8 chains and 14,982 flops, with 339
of 339 clock gates taking ``scan_en`` and pulsing in shift; ``slvt_share``
0.04% (33 of 80,388 cells); ``utilization`` 52.19% of the L core in the
frozen outline; ``rc_correlation`` 2.6% at most; ``slack_correlation``
every one of the 200 worst endpoints within 30 ps of its global-route
estimate (worst -29.5 ps); 455 of 455 pins on their edges.

3 Release 1.0 against 1.1
=========================

The table compares the release runs of the two releases. Power is at TT on
the workload, timing at the worst corner of both modes, and the clock
figures are the sign-off's ``clk_core`` insertion delay at SS and its skew.

=================================  ===========  ===========
Figure                             1.0          1.1
                                   (1cd0273)    (20e62d0)
=================================  ===========  ===========
Power, total (mW)                  67.91        39.13
Macros, stated power (mW)          16.80        16.80
Macros, clock pins and leakage     33.96        11.18
Registers (mW)                     9.18         4.95
Clock tree and gates (mW)          4.71         3.05
Combinational logic (mW)           3.25         3.15
Leakage, part of the above (mW)    1.91         1.91
Cells after synthesis              72,957       70,324
Cell area without macros (um2)     12,571       12,336
Utilization of the L core          52.82%       52.19%
Setup slack (ps)                   +110.8       +115.8
Hold slack (ps)                    +8.5         +7.8
IR drop, VDD and VSS               0.741%,      0.641%,
                                   0.609%       0.488%
Clock insertion delay (ps)         331.7        342.7
Clock skew (ps)                    31.6         28.3
Clock gates                        85           339
=================================  ===========  ===========

4 Repeatability
===============

The DEF and netlist of every stage of the release build, from synthesis to
finishing, were compared with those of the record run's build, with comment
and date lines left out, for both release runs. Every one was the same, and
so were the own checks' closing lines.

5 Hand-off
==========

``make signoff`` built the hand-off folder ``build/bft/views/`` from the
final database, as for release 1.0, with ``MANIFEST.csv`` naming commit
``20e62d0``. None of it is committed. The timing models against the block
and the integration figures of release 1.1 are in the record *Hand-off
views of the bft*, section 6, and in *Integration notes*.

Release 1.0 stays buildable from a clean checkout of ``1cd0273``.

6 What the release leaves open
==============================

Nothing fails. The mutants check passes at 29 of 30 (one set aside) and 18
of 20. Mutant 24 survives the top-level testbench and is killed by the
matrix store's unit testbench; mutant 93's model-checking proof timed out;
mutant 94 was proved equivalent at the correlator's outputs (record *Last
mutants and drop-count proof*, sections 4 and 5). The rtl check proves
13,758 of 15,000 next states and covers the rest by random cycles. The
timing of ``scan_en`` before a capture edge is not checked. The DRC deck
judged 88 of the die's 437 windows. Power, IR drop and the paths through
the SRAMs rest on typical-only macro views and stated macro power, and are
estimates.
