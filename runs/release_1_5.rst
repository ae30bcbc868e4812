.. ===========================================================================
.. release_1_5.rst : release 1.5 candidate of the bft block
.. ===========================================================================

=====================
Release 1.5 candidate
=====================

1 Runs
======

Release 1.5 was to add the wide-store derivative, level ``bft_cw``: the
compact derivative with its channel-matrix store on two 256x256 macros, in
the compact derivative's outline and with its pins (*Beamforming training
solver (bft): block specification*, section 13; *Layout runs of the
wide-store derivative*). The block's two layouts and the compact derivative
stay as released, and ``make signoff`` now builds and signs off all four
and checks nine released digests (``block/bft/released.sha256``).

The record run was ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``fe365f0`` with an empty build folder, on 12-26 from 02:33 to
03:47 (74 minutes, ``make`` exit 0)::

    SIGNOFF PASS bft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    revision: base DEF digest 68b48172c4534e1929fecf2d4a0e9d467fb5efbf58813f125c65adcd2cd98154 equals the record
    revision: the abstract equals the base's
    SIGNOFF PASS bft_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bft_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bft_cw (not signed off): 25 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    released_digests: PASS 9 of 9 equal

Every own check passed on all four layouts: ``xprop``, ``scan_shift``,
``slvt_share``, ``utilization``, ``rc_correlation``,
``slack_correlation``, ``scan_enable``, ``spare_cells``,
``check-pin-edges`` and ``check-flow-generic``, and on ``bft_cw``
``check-dropin``. ``bft_cw``'s first figures were committed as
``runs/signoff.csv`` (``ad5a44c``); the other three levels' rows did not
change.

``bft_cw`` is open on three items only, ``power``, ``ir`` and the
``power_mw`` goal, and each stands in ``tb/pending``. Its locked limits
state ``macro_mw`` for ``fakeram_256x64``, which the derivative does not
hold, and the sign-off stops on a listed master that is not in the layout
before it measures anything (*Layout runs of the wide-store derivative*,
section 6). A locked file can neither be edited nor overridden, so the
items cannot close in this release, and only ``SIGNOFF PASS`` is signed
off. There is therefore no release 1.5: release 1.4 stays the release, and
this record stands for the candidate. The same two checks, run once with
that entry left out of a scratch copy of the limits, passed at 39.39 mW and
0.697%, which is no sign-off.

After the record run the derivative's SDCs gained a branch that leaves the
macro derate out where a top reads the block through its timing model, so
that ``compare-views`` runs (``398f8ad``). The layout made with the new
SDCs at 8 threads equals the record run's at 4 byte for byte: synthesis
netlist, final DEF, GDS and abstract. ``make signoff`` on a clean checkout
of ``ad5a44c`` gave the same verdicts and results (section 4).

2 Wide-store derivative against the compact derivative
======================================================

The following table compares the two derivatives, both from the record
run, except power and drop of ``bft_cw``, which come from the scratch run of
section 1. Store figures count the store's macros, channels and halo.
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
Power at the workload              40.69 mW                        39.39 mW (scratch run)
Macros, of which leakage           27.99 mW, 1.81 mW               27.16 mW, 1.03 mW
Clock, sequential, combinational   3.71, 5.50, 3.49 mW             3.34, 5.49, 3.40 mW
Leakage, all                       1.94 mW                         1.16 mW
IR drop VDD, VSS                   0.761%, 0.550%                  0.697%, 0.470% (scratch run)
``clk_core`` insertion, skew       330.5 ps, 30.2 ps               317.4 ps, 25.8 ps
Demand at the store's pin edges    30.7 to 54.7% / up to 136.6%    24.8 and 29.7% / up to 87.6%
Demand in the channels             55.5 and 53.4% / 136.6%         50.1% / 113.2%
Demand at the channel mouths       64.3 and 61.6% / 88.5%          66.9% / 101.5%
Refinement                         4,742 cycles                    4,742 cycles
=================================  ==============================  ==============================

Setup is 32 ps lower on the wide-store derivative, at the same path
as on the compact derivative (``res_ready`` to ``u_result.res_data``), and
the cause is the placement of the result unit's select tree on this seed
(*Layout runs of the wide-store derivative*, section 4). Power falls by 1.3
mW, of which 0.77 mW is the store's Liberty leakage and the rest clock and
logic power.

3 Documents
===========

The specification's section 13, the interface's section 8, the integration
notes' section 12, the flow document's section 14 and the review's section
7 (W1 and W2) describe the derivative. The verification record's section
8 holds its testbench work, and the correlation record's sections 12.7 and
13 its correlation.

4 Run of the candidate
======================

``make signoff`` from a clean checkout of ``ad5a44c`` (the record's
settings with the SDC branch of ``398f8ad``, the fixed macro count of the
floorplan check and the record's figures) with an empty build folder, on
12-26 from 03:52 to 05:04 (72 minutes, ``make`` exit 0)::

    SIGNOFF PASS bft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bft_cw (not signed off): 26 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults
    released_digests: PASS 9 of 9 equal

Every own check passed on all four layouts, ``check-dropin`` included.
``record`` passed on every level against ``runs/signoff.csv``. The final DEF
and GDS of both derivatives and ``bft_cw``'s synthesis netlist equal the
record run's, and every figure of ``bft_cw``'s report but the simulators'
run time equals the record's. ``signoff run --release`` was not run, since
there is no release.
