.. ===========================================================================
.. release_1_3.rst : release 1.3 of the bft block
.. ===========================================================================

===========
Release 1.3
===========

1 Runs
======

Release 1.3 has two layouts. The base is the release 1.2 design (RTL
``036882d``, same outline, floorplan, constraints and targets) laid out
with 92 groups of spare cells (*Spare cells of the release 1.3 base*). Metal
revision 1 is the base with ``STATUS`` bit 12 ``DONE`` and ``ID`` bits 7:4
``REVISION`` made by reconnecting spare cells, every cell and filler left
where it was (*Block flow on ASAP7*, section 11). Metal revision 1 is the
release. The base's final DEF is frozen by its digest, ``68b48172...``
(``0e791da``).

The record run was ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``70d93e3`` with an empty build folder, on 12-25 from 18:44 to
19:28 (44 minutes, with a CI run on four other cores for its first
minutes). It rebuilt the base to the recorded digest, signed it off, made
the revision on it and signed that off, and ran the own checks on both
layouts::

    SIGNOFF PASS bft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    revision: base DEF digest 68b48172c4534e1929fecf2d4a0e9d467fb5efbf58813f125c65adcd2cd98154 equals the record
    revision_patch: 2 registers changed, 1 new, 21 gates, 26 cut points
    revision 21 gates, 1 new registers, 2 changed registers, 59 nets routed again
    revision round 0: 0 routing violations, 0 antenna violations
    revision: the abstract equals the base's
    SIGNOFF PASS bft_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both layouts: ``xprop``, ``scan_shift``,
``slvt_share``, ``utilization``, ``rc_correlation``, ``slack_correlation``,
``scan_enable``, ``check-pin-edges`` and ``check-flow-generic``. The
changed figures of ``bft`` and the first figures of ``bft_rev1`` were
committed as ``runs/signoff.csv``.

Release 1.3 is commit ``5f22a2d``. From a clean checkout of it with an empty
build folder, ``make signoff`` ran on 12-25 from 19:30 to 20:15 (45
minutes, with a CI run on four other cores for its first minutes), then
``signoff run signoff/bft.toml --release --out build/signoff/release``
from 20:15 to 20:29 and ``signoff run signoff/bft_rev1.toml --release --out
build/signoff/release_rev1`` from 20:29 to 20:42 on the same build::

    SIGNOFF PASS bft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    revision: base DEF digest 68b48172c4534e1929fecf2d4a0e9d467fb5efbf58813f125c65adcd2cd98154 equals the record
    revision: the abstract equals the base's
    SIGNOFF PASS bft_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two release runs ended::

    SIGNOFF PASS bft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on both layouts, the record check passed on both
(17 items each), and ``tb/pending`` lists no row. The synthesized netlist
and the DEF of every stage of the base, and the revision's final DEF,
equal the record run's byte for byte, and every sign-off figure of both
configurations equals the record run's.

2 Frozen check and goals of metal revision 1
============================================

The frozen check compares the revision's final DEF with the base's that
make had just built and matched to the digest:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         base_layers 0 changes, pins 0 changes, pin_order 0 changes,
         outline 0 changes, ports 0 changes, clock_tree 0 changes
   PASS  goals        9 of 9 items passed
         cells_added 0 (at most 0), cells_removed 0 (at most 0),
         cells_resized 0 (at most 0), cells_moved 0 (at most 0),
         nets_rerouted 61 (at most 65)

Of the 61 nets, 59 are the patch's own (their pins changed) and 2 are
neighbours that the detailed router moved to close its own violations, a
scan enable net (``net576``) and ``u_svd._14818_`` (``nets.rpt`` of the
revision stage). The scan enable's worst hold on the revision is +23.5 ps
at FF against +23.9 ps on the base.

3 Spares used
=============

The patch synthesis may use only the spares' masters. Cut at the base's
nets, the patch is 21 gates and one flop, by cone as follows.

==========================  =====  ======  ======  ====  =====  =====  =====
Cone                        Flop   NAND2   NOR2    INV   AOI21  OAI21  Gates
==========================  =====  ======  ======  ====  =====  =====  =====
``DONE`` next state         1      1       0       1     1      1      4
``core_rdata[12]`` data     0      1       1       1     1      4      8
``core_rdata[4]`` data      0      0       1       2     2      4      9
Total                       1      2       2       4     4      9      21
==========================  =====  ======  ======  ====  =====  =====  =====

The new register ``u_regs.sticky_done`` is the spare flop ``spare_33_flop``,
already on the free ``clk_core`` tree and in its scan chain. Each gate went to the nearest free spare of its master, 2.4 to 27.2 um from
the mean of its inputs and loads. The data pins of the patch met setup by
235 ps and hold by 34 ps or more on the stage's extraction, so no spare
delay cell was needed. The spares left free, by unit, are given in the
integration notes (*Integration notes*, section 10.3): 1,082 of 1,104.

4 Release 1.2, base and metal revision 1
========================================

The table gives the sign-off figures of the release 1.2 release run and of
the 1.3 release run (equal to its record run). The worst setup path of both 1.3 layouts runs from the
``res_ready`` port to the result unit's data register, and the worst hold
path is a scan shift path in the SVD's matrix store at FF.

=================================  =====================  =====================  =====================
Figure                             Release 1.2            Base                   Metal revision 1
=================================  =====================  =====================  =====================
Setup (func, SS)                   +84.5 ps, SVD apply    +103.5 ps, result      +105.0 ps, result
Hold (FF)                          +8.0 ps, sample input  +6.6 ps, SVD store     +6.6 ps, SVD store
Scan enable hold (FF)              +1.8 ps                +23.9 ps               +23.5 ps
SLVT                               3.33 %                 4.10 %                 4.10 %
Cells after synthesis              71,740                 71,740                 71,862
Placed cells                       81,829                 83,368                 83,368
Cell area                          12,434.9 um2           12,644.9 um2           12,644.9 um2
Starting utilization               52.45 %                52.81 %                52.81 %
Power at the workload              40.41 mW               40.66 mW               40.57 mW
  of it macros                     28.00 mW               28.00 mW               28.01 mW
  sequential                       5.39 mW                5.56 mW                5.51 mW
  clock                            3.56 mW                3.59 mW                3.58 mW
  combinational                    3.47 mW                3.51 mW                3.47 mW
  leakage                          1.94 mW                1.95 mW                1.95 mW
IR drop (VDD)                      0.644 %                0.645 %                0.644 %
clk_core insertion                 337.3 ps               329.3 ps               329.3 ps
clk_core skew                      24.0 ps                27.0 ps                27.0 ps
Refinement (workload)              4,743 cycles           4,743 cycles           4,743 cycles
=================================  =====================  =====================  =====================

The revision's workload also reads ``STATUS`` and ``HDATA`` in new places
(the patched testbench), so its activity, and with it its power, is not
the base's exactly. The revision's synthesized netlist is the whole
patched RTL, which the equivalence check compares with the layout, so its
cell count is that synthesis's, not the layout's.
