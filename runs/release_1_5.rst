.. ===========================================================================
.. release_1_5.rst : release 1.5 of the bft block
.. ===========================================================================

===========
Release 1.5
===========

1 Runs
======

Release 1.5 adds the wide-store derivative, level ``bft_cw``: the compact
derivative with its channel-matrix store on two 256x256 macros, in the
compact derivative's outline and with its pins (*Beamforming training
solver (bft): block specification*, section 13; *Layout runs of the
wide-store derivative*). The block's two layouts and the compact derivative
stay as released. ``make signoff`` builds and signs off all four levels and
then checks the released digests (``block/bft/released.sha256``), which
now hold twelve results.

1.1 Limits
----------

The first record run of the derivative (``fe365f0``, section 5) ended
``SIGNOFF OPEN bft_cw`` on ``power``, ``ir`` and the power goal. Its limits
stated ``macro_mw`` for ``fakeram_256x64``, which the derivative does not
hold, and the sign-off stops on a listed master that is not in the layout
before it measures. The limits were corrected to list only the masters
that the layout holds (``fakeram7_256x256`` 6.0 mW, ``fakeram7_128x64`` and
``fakeregfile_64x64`` 0.8 mW each), with every other line unchanged, and
copied in alone (``4b4387f``; ``signoff lock`` passed).

Before anything else changed, the derivative's layout of the first record
run was signed off with the corrected limits (``signoff run
signoff/bft_cw.toml`` on that build folder, ``tb/pending`` still holding
the three rows). Items of its ``report.json`` and its verdict line::

    power  total      pass  39.39 mW on the run test=workload, mode func, corner TT
    ir     drop/VDD   pass  0.69657 % (at most 2), 4.88 mV at clkbuf_4_8__f_clk_core_tap2430 (112.131, 86.13)
    ir     drop/VSS   pass  0.46986 % (at most 2), 3.29 mV at clkbuf_leaf_71_clk_core_tap2430 (112.104, 85.86)
    goals  power_mw   pass  39.39 (at most 45)
    power  pending/*  fail  nothing fails under the pending row bft_cw:power: remove the row
    SIGNOFF FAIL bft_cw (not signed off): 25 passed; failed: power, ir, goals, record

Every item of the three checks passed. The checks failed only on their
open rows, under which nothing failed any more, and ``record`` failed on
the new ``power_mw`` figure, which only a record run writes. The rows were removed (``b1e8daf``), and ``power`` and
``ir`` were run again alone on the same layout and passed.

1.2 Record run
--------------

The record run was ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``b1e8daf`` with an empty build folder, on 12-26 from 05:59 to
07:37 (99 minutes with other work on the machine, ``make`` exit 0)::

    SIGNOFF PASS bft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    revision: base DEF digest 68b48172c4534e1929fecf2d4a0e9d467fb5efbf58813f125c65adcd2cd98154 equals the record
    revision: the abstract equals the base's
    SIGNOFF PASS bft_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bft_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bft_cw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS bft_cw check-dropin
    released_digests: PASS 9 of 9 equal

Every own check passed on all four layouts: ``xprop``, ``scan_shift``,
``slvt_share``, ``utilization``, ``rc_correlation``,
``slack_correlation``, ``scan_enable``, ``spare_cells``,
``check-pin-edges`` and ``check-flow-generic``, and on ``bft_cw``
``check-dropin``. The run added ``bft_cw``'s ``power_mw`` of 39.39 mW to
``runs/signoff.csv`` (``69e5499``), and no other row changed. The
derivative's final DEF, GDS and abstract are byte for byte those of the
first record run of ``fe365f0``, and every figure of its report equals
that run's.

The derivative's final DEF, GDS and abstract from this build joined the
released digests (``4db8b82``). The check gave 12 of 12 on the record
build, and 10 of 12 with the final layout of placement seed 2 put in the
derivative's place::

    FAIL def bft_cw/final/bft.def: 7ea25630391d154b differs from the record 234ca97cbaba73ff
    FAIL gds bft_cw/final/bft.gds: 70e71582858484ed differs from the record 8c3141014cff028c
    PASS lef bft_cw/views/bft_cw.lef: 312633a98e96f2d8 equals the record
    released_digests: FAIL 10 of 12 equal

1.3 Release run
---------------

Release 1.5 is ``4db8b82``, the record's code with the twelve digests and
the further testbenches of section 3. Its release run was ``make signoff``
from a clean checkout of ``4db8b82`` with an empty build folder, on 12-26
from 07:45 to 09:07 (82 minutes, ``make`` exit 0), then ``signoff run
signoff/bft.toml --release --out build/signoff/release`` to 09:22,
``signoff run signoff/bft_rev1.toml --release --out
build/signoff/release_rev1`` to 09:35, ``signoff run signoff/bft_c.toml
--release --out build/signoff/release_c`` to 09:47 and ``signoff run
signoff/bft_cw.toml --release --out build/signoff/release_cw`` to 10:00,
one after another on the same build, each with exit 0::

    SIGNOFF PASS bft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    revision: base DEF digest 68b48172c4534e1929fecf2d4a0e9d467fb5efbf58813f125c65adcd2cd98154 equals the record
    revision: the abstract equals the base's
    SIGNOFF PASS bft_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_cw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS bft_cw check-dropin
    released_digests: PASS 12 of 12 equal

    (release bars)
    SIGNOFF PASS bft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_cw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on all four layouts, ``check-dropin`` included, and
``record`` passed on every level against ``runs/signoff.csv``. ``tb/pending``
held no row. The final DEF and GDS of both derivatives equal the record
run's, and every figure of the four reports equals the record's but the
simulators' run time and coverage, whose lines rose from 99.79 to 99.86%
and branches from 99.36 to 99.49% with the further testbenches. At the
release bars the sign-off counts the released testbench alone: its
default mutant draw passed on every level (``bft_cw``: 30 of 30 and 18 of
20, survivors 93 and 94 of section 8.4 of *Last mutants and drop-count
proof*).

2 Wide-store derivative against the compact derivative
======================================================

The following table compares the two derivatives, ``bft_c`` from release
1.4's record run and ``bft_cw`` from this release's record run, whose
figures the release run repeats (section 1). Power is the sign-off's at
the workload (TT) by group, and drop its static IR drop, both estimates
with the macros' stated power. Store figures count the store's macros,
channels and halo.
Demand is the route-guide demand of the global route
(``scripts/congestion_map.py``), the mean and the highest 4 um cell.

=================================  ==============================  ==============================
Item                               ``bft_c``                       ``bft_cw``
=================================  ==============================  ==============================
Macros                             14 (8 ``fakeram_256x64``)       8 (2 ``fakeram7_256x256``)
Store macro signal pins            1,112 (8 x 139)                 1,046 (2 x 523)
Store footprint                    99.712 x 85.370 um              96.686 x 85.104 um
Pin channels                       2 x 16.416 um                   1 x 30.186 um
Die                                201.636 x 169.290 um            201.636 x 169.290 um
Starting utilization               68.93%                          68.78%
Placed utilization                 69.91%                          69.53%
Setup, worst (SS)                  +87.4 ps                        +55.3 ps
Hold, worst (FF)                   +6.7 ps                         +8.1 ps
Scan enable hold (FF)              +26.9 ps                        +23.8 ps
SLVT                               4.29% (3,593 of 83,833)         2.19% (1,828 of 83,321)
Cells, synthesis and placed        71,671 and 83,833               71,783 and 83,321
Hold cells in front of the store   712 for 592 inputs              512 for 532 inputs
Power at the workload              40.69 mW                        39.39 mW
Macros, of which leakage           27.99 mW, 1.80 mW               27.16 mW, 1.03 mW
Clock, sequential, combinational   3.71, 5.50, 3.49 mW             3.34, 5.49, 3.40 mW
Leakage, all                       1.94 mW                         1.16 mW
IR drop VDD, VSS                   0.761%, 0.550%                  0.697% (4.88 mV), 0.470%
``clk_core`` insertion, skew       330.5 ps, 30.2 ps               317.4 ps, 25.8 ps
Demand at the store's pin edges    30.7 to 54.7% / up to 136.6%    24.8 and 29.7% / up to 87.6%
Demand in the channels             55.5 and 53.4% / 136.6%         50.1% / 113.2%
Demand at the channel mouths       64.3 and 61.6% / 88.5%          66.9% / 101.5%
Refinement                         4,742 cycles                    4,742 cycles
=================================  ==============================  ==============================

Setup is 32 ps lower on the wide-store derivative, at the same path
as on the compact derivative (``res_ready`` to ``u_result.res_data``).
Seeds 2 and 3 of the same settings reach +77.7 and +84.3 ps on that path,
with the result unit placed as on seed 1 (seed 3) or further from its pins
(seed 2), so the loss is the timing repair on this seed's placement: two
more hold cells and a repair buffer on the ``res_ready`` cone, 61.2 ps
together (*Layout runs of the wide-store derivative*, section 8). No
placement setting follows from that, and the layout was kept. Power falls
by 1.3 mW, of which 0.77 mW is the store's Liberty leakage and the rest
clock and logic power.

3 Function
==========

Mutant draws with ``--seed 1``, ``2`` and ``3`` on the block and on the
derivative's patched copy left 22 survivors to the released testbench.
Three further testbenches of the same top (``tests/extra_bench/``), which
every level's sign-off configuration lists, now catch ten of them, ten are
proved equivalent by model checking, and two stay open with their reasons
(*Last mutants and drop-count proof*, section 9). With the further
testbenches every draw passes but seed 1's control draw, 13 of 20 on both
levels, whose survivors but one are proved and which the sign-off counts
without reading proofs. The released testbench is unchanged, the RTL too,
and at a release the sign-off counts the released testbench alone. The
whole sign-off's default draw passed on every level in both runs.

4 Setup on the released seed
============================

The derivative's setup of +55.3 ps was traced on its three seeds and on
the compact derivative (*Layout runs of the wide-store derivative*, section
8). Seed 1's ``res_ready`` cone carries two more hold cells and a repair
buffer than the others, 61.2 ps together on the worst path, and a select
buffer whose loads stand east of every ``res_data`` register. The result
unit stands where seed 3 has it, and seed 3 reaches +84.3 ps on the same
paths, so no region or pin-side placement follows from the trace. The
layout was kept.

5 Earlier runs of the derivative
================================

The first record run of the derivative, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of ``fe365f0`` on 12-26 from
02:33 to 03:47, ended ``SIGNOFF PASS`` on ``bft``, ``bft_rev1`` and
``bft_c`` and ``SIGNOFF OPEN bft_cw`` (25 passed; open: power, ir, goals)
on the limits of section 1.1, with every own check passing and the nine
digests equal. Its ``bft_cw`` rows in ``runs/signoff.csv`` were committed
as ``ad5a44c``. ``make signoff`` from a clean checkout of ``ad5a44c``, from
03:52 to 05:04, gave the same verdicts, and both derivatives' final DEF
and GDS equal to that record's. The layouts of this release's runs equal
both.

6 Documents
===========

The specification's section 13, the interface's section 8, the
integration notes' section 12, the flow document's section 14 and the
review's section 7 (W1 to W3) describe the derivative. The verification
record's sections 8 and 9 hold its testbench and mutant work, and the
correlation record's sections 12.7 and 13 its correlation.
