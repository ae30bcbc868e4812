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

The documents' revision of release 1.5 changes no design input and makes
no new layout or sign-off run. The tables of targets and results of metal revision 1, the
compact derivative and the wide-store derivative are in the integration
notes, sections 10.4, 11.8 and 12.6, each with the run that made its
figures. Metal revision 1's floorplan picture (``doc/layout_rev1.png``) is
drawn from the final DEF of this release run by ``make
revision-floorplan-picture``.

7 Metal revision 1 against release 1.3
======================================

Metal revision 1's layout is the one of release 1.3, and its final DEF,
GDS and abstract equal their digests in this release run. Its RTL and
constraints are unchanged. The following table gives the figures of its
release 1.3 release run (*Release 1.3*, section 4) that differ in the
release run of 1.5, from the ``make signoff`` report (coverage with the
further testbenches) and the ``--release`` report (every other figure).

==================================  ==============  ========================
Figure                              Release 1.3     Release 1.5
==================================  ==============  ========================
Power at the workload               40.57 mW        40.65 mW
  sequential                        5.51 mW         5.54 mW
  combinational                     3.47 mW         3.49 mW
  clock                             3.58 mW         3.59 mW
  macros                            28.01 mW        28.02 mW
IR drop, ``VDD``                    0.644 %         0.645 % (0.64457 %)
Refinement (workload)               4,743 cycles    4,742 cycles
Lines, released testbench           99.8 %          99.79 %
Branches, released testbench        99.4 %          99.36 %
Lines, further testbenches too      none            99.86 %
Branches, further testbenches too   none            99.49 %
==================================  ==============  ========================

Power and refinement moved with the testbench patch of release 1.4
(*Release 1.4*, section 1), whose register clock burst times every
``HDATA`` and ``ID`` read in core cycles. For each such read the bench
takes ``clk_reg`` off its 5 ns grid and raises it once in every core cycle
until ``reg_ack`` rises (*Last mutants and drop-count proof*, section 7.6).
The burst moves the runs' timing. The workload made 87 traffic reads
instead of 75, and its refinement took 4,742 cycles, while the same bench
with the burst switched off gave 4,743 cycles again. Why the burst moves
the refinement by one cycle was not traced. The workload is also the
activity from which power is taken, and the power check of this run reads
its ``clk_reg`` at 5.0343 ns on average against the constraint's 5 ns.
The added 0.08 mW lies in the sequential, combinational and clock power,
and which units draw it was not traced. The base, whose testbench has no
burst, reads 40.66 mW and 4,743 cycles in both releases.

The ``VDD`` drop rose by less than 0.001 percentage points, and its 4.51
mV is unchanged at that rounding. The layout, grid and limits are the
same, so the drop follows the workload's power. This was reasoned from
the inputs and not traced further.

Coverage at the release bars counts the released testbench alone, which
covers 1,415 of 1,418 lines and 772 of 777 branches, 99.8% and 99.4% at
release 1.3's rounding. The further testbenches of section 3 are listed in
every level's configuration and count in a ``make signoff`` run, which
therefore covers 1,416 lines and 773 branches. The point that they add is
``bft_cap.sv`` line 164 and its case branch.

Every other figure of *Release 1.3*, section 4, is unchanged: setup +105.0
ps, hold +6.6 ps, scan enable hold +23.5 ps, SLVT 4.10% (3,418 of 83,368
cells), 71,862 cells after synthesis and 83,368 placed, ``clk_core``
insertion 329.3 ps and skew 27.0 ps. The mutants check reads 30 of 30 and
18 of 20 in both releases.

The README of release 1.3 gave the port-register skew as 8.2 ps against
50 ps. That figure, unchanged in this run, is the largest over both modes
and is set in scan shift mode (``clk_core``, FF), whose limit is 500 ps.
In function mode this run reads at most 7.9 ps against 50 ps, and the
documents now give each figure against its own limit.

This run used version 1.6d of the sign-off command. The version of the
release 1.3 run is not recorded, and no difference above is traced to
it.

8 Commands and repository
=========================

The README of this revision gives the commands and folders briefly. The
following table describes each command of release 1.5 in full.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make check``
     - The test command of every landing: function checks (design,
       testbench, coverage, mutants, with the further testbenches of
       ``tests/extra_bench/``) beside synthesis, placement, the
       placed-design guards, the floorplan and scan targets, equivalence of
       the placed netlist and the early sign-off, the design and testbench
       of metal revision 1 on its patched sources, both derivatives through
       placement with their guards and floorplan targets, the store
       lockstep test with its faulty copies, and the test cases of the
       spare, gate-lead and drop-in checks. About seven to ten minutes.
   * - ``make signoff``
     - Rebuilds every stage of the base from the checkout to GDS, the ECO
       and the hand-off views, signs it off with the project's own checks,
       then makes metal revision 1 on it (``make revision
       revision-views``) and signs that off with its own checks, then
       builds and signs off the compact derivative (``BLOCK=bft_c``) and
       the wide-store derivative (``BLOCK=bft_cw``, with its drop-in check
       against the compact derivative's abstract), each in its own build
       folder, and last compares the released results of the block and
       both derivatives with their digests (``make released-digests``, 12
       files). About 75 minutes on 15 cores. ``SIGNOFF_FLAGS=--record`` or
       ``--release`` is passed to the sign-off command.
   * - ``make BLOCK=bft_c <target>``, ``make BLOCK=bft_cw <target>``
     - Any target on a derivative, whose results go to ``build/<level>/``
       and whose views are named after the level.
   * - ``make BLOCK=bft_cw check-dropin``, ``make BLOCK=bft_cw
       store-lockstep``, ``make BLOCK=bft_cw store-lockstep-faults``
     - The wide-store derivative's abstract against the compact
       derivative's, read from both levels' views, so ``make BLOCK=bft_c
       views`` and ``make BLOCK=bft_cw views`` must have run; its
       two-macro store against the eight-bank store on random traffic, and
       three faulty copies that must fail.
   * - ``make revision-src``, ``make revision``, ``make base-digest``
     - The patched copy of the sources, metal revision 1's layout
       (``build/bft_rev1/bft/final/``), and the check of the rebuilt base
       against its recorded digest.
   * - ``make released-digests``
     - Compares the twelve released results in the build folder with their
       recorded digests and fails on a missing file, so all four layouts
       and their views must be built first (``make finish views``, ``make
       revision revision-views``, ``make BLOCK=bft_c finish views`` and
       ``make BLOCK=bft_cw finish views``, about 20 minutes when run one
       after another on four threads).
   * - ``make revision-floorplan-picture``
     - Metal revision 1's floorplan picture from an existing final layout
       of the revision, drawn at 1000 px and scaled to 800 px, to
       ``build/bft_rev1/bft/final/floorplan.png`` or to
       ``REVISION_PICTURE``. It never remakes the layout.
   * - ``make place``, ``make finish``, ``make views``
     - One part of the flow. Each stage reruns only when its inputs'
       content changes. ``make views`` writes the hand-off folder
       ``build/bft/views/`` with its manifest.
   * - ``make own-checks``, ``make check-pin-edges``, ``make
       check-flow-generic``
     - The project's own checks (``make scan_enable`` and ``make
       spare_cells`` among them).
   * - ``make compare-views``, ``make clock-latency``, ``make hold-paths``,
       ``make setup-paths``, ``make netlist-trace``, ``make
       floorplan-picture``, ``make gate-lead``, ``make
       scan-enable-difference``
     - Timing models against the block, clock latency per corner, the
       worst hold paths by pin class, a stage's worst setup paths by unit
       and cause, the input ports' loads and the macro trace, the
       floorplan picture, the clock gates' lead against placement's model,
       the scan enable's hold estimate against extraction.
   * - ``make lockstep``
     - Runs every testbench run on the current RTL beside the release 1.0
       RTL and stops at the first output difference (about one minute;
       needs the repository's history).
   * - ``tests/formal/run.sh``, ``tests/formal/corr_pairs.sh`` and
       ``tests/formal/*_proof.sh``
     - Model-checking proofs of mutant survivors (needs Yosys,
       SymbiYosys, ABC and Yices). ``run.sh`` takes about 20 minutes and
       ends ``run.sh: FAIL``, because its miter of 93 times out.
       ``m93_proof.sh`` proves mutant 93, and ``run.sh ctrl_pairs m94``
       passes in under a minute. Each of the others takes under five
       minutes (*Model-checking proofs of mutants*).

The following table gives the folders of the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Folder
     - Contents
   * - ``doc/``
     - Specification, interface, correlator, SVD, unit interfaces, review
       table, integration notes and pin table, the flow's own document
   * - ``rtl/``
     - SystemVerilog, one module per file; ``bft.sv`` is the top
   * - ``model/``
     - Bit-exact reference model and its checks against the specification
       and a double-precision SVD
   * - ``tb/``, ``tests/``
     - Locked top-level testbench, its test plan and the open items
       (``tb/pending``), generated cases, unit benches, the own checks'
       benches, the lockstep harness and the model-checking proofs
   * - ``constraints/``
     - SDC of the modes ``func`` and ``shift``, the block's and the
       wide-store derivative's (macro derates found by query)
   * - ``flow/``
     - The generic flow: technology set-up, make rules and stage scripts.
       It names nothing of this block.
   * - ``block/bft/``
     - The block's own settings, floorplan, pins, power grid, clock,
       margins, fitted layer RC, own-check settings and the digests of its
       released results
   * - ``block/bft_c/``, ``block/bft_cw/``
     - The compact derivative's and the wide-store derivative's settings,
       beside the block's
   * - ``signoff/``
     - Sign-off configurations of the base (``bft``), of metal revision 1
       (``bft_rev1``), of the compact derivative (``bft_c``) and of the
       wide-store derivative (``bft_cw``), and the locked limits
   * - ``eco/``
     - Patch series of metal revision 1 (``rev1``: RTL, model, testbench)
       and of the wide-store derivative (``cw``: the store, its wrapper,
       the wide macro's model, the store lockstep test and a testbench
       case), applied to copies
   * - ``scripts/``
     - Own checks, guards, pictures and run helpers
   * - ``tools/``
     - Everything that names the team's tools
   * - ``runs/``
     - Table of runs and the records of the runs that decided something

9 Documents' revision
=====================

The documents' revision of release 1.5 changes no RTL, constraint, layout
script, level setting or released result, and makes no release run. It
adds one testbench and one proof, and brings the documents up to the
released layouts.

* The README is cut to the block, metal revision 1's picture and targets,
  one paragraph a derivative and the open points. What left it stands in
  the integration notes (sections 10.4, 10.5, 11.8 and 12.6) and in
  sections 7 and 8 above.
* *Beamforming training solver interface*, section 4.1, fixes the outcome
  of an abort against a field's last matrix write, and section 7 gives
  every meeting of two requests its outcome. The orders testbench
  (``tests/extra_bench/bft_orders_tb.sv``) checks the rows that no test
  checked, and catches tap select's mutant 109 (*Last mutants and
  drop-count proof*, section 9.6).
* The apply unit's positive saturation is bounded out of reach by
  ``tests/formal/apply_sat_proof.sh`` (the same record, section 9.7).
* The specification, the interface, the integration notes, the flow
  document and the tools' notes were read through for figures of earlier
  releases given as current, figures without their run, names that no
  longer exist and tables that split rows, and each was fixed.
* Every command of the README and the flow document but ``make signoff``
  was run from a clean clone (*Commands of the README and the flow*).

The function checks of the four levels were run with the orders testbench
by ``signoff run signoff/<level>.toml --only function``, each with its own
output folder, from a checkout of ``ca564d1`` whose build folder was that
of this release run, 12-26 11:32 to 12:31. The following table gives their
results. The recorded figures (refinement cycles and sample overflows)
equal ``runs/signoff.csv``, so nothing was recorded again.

=========  ======  =====  ==========  ===========  ============  =========  ==========
Level      Design  Bench  Lines (%)   Branches     Mutants,      Control    Gatesim
                                      (%)          all           mutants
=========  ======  =====  ==========  ===========  ============  =========  ==========
bft        14/14   17/17  99.86       99.49        29 of 30      18 of 20   24 of 24
bft_rev1   14/14   17/17  99.86       99.49        30 of 30      18 of 20   24 of 24
bft_c      14/14   17/17  99.86       99.49        30 of 30      18 of 20   24 of 24
bft_cw     14/14   17/17  99.86       99.49        30 of 30      18 of 20   24 of 24
=========  ======  =====  ==========  ===========  ============  =========  ==========

The base took 4,743 refinement cycles and the other three levels 4,742,
with no sample overflow. The default mutant draws are the released
ones and leave the known survivors (*Last mutants and drop-count proof*,
sections 4 and 8). Coverage is that of all benches together, as before the
orders testbench.
