.. ===========================================================================
.. release_1_4.rst : release 1.4 of the bft block
.. ===========================================================================

===========
Release 1.4
===========

1 Runs
======

Release 1.4 adds the compact derivative, level ``bft_c``: metal revision
1's function in a notched die of 201.636 x 169.290 um (34,135 um2, 80% of
the block's bounding box), at every other target of the block
(*Beamforming training solver (bft): block specification*, section 12;
*Layout runs of the compact derivative*). The block's two layouts, the base
and metal revision 1, stay as released in 1.3, and ``make signoff`` now
builds and signs off all three and checks the block's released digests
(``block/bft/released.sha256``).

The record run was ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of ``7c7c99a`` with an empty build folder, on 12-25 from 22:04 to
22:57 (53 minutes). It rebuilt the base to the recorded digest, signed it
off, made metal revision 1 on it and signed that off, compared the block's
six released results with their digests, and then built and signed off the
derivative in its own build folder and set-up::

    SIGNOFF PASS bft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    revision: base DEF digest 68b48172c4534e1929fecf2d4a0e9d467fb5efbf58813f125c65adcd2cd98154 equals the record
    revision: the abstract equals the base's
    SIGNOFF PASS bft_rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    released_digests: PASS 6 of 6 equal
    SIGNOFF PASS bft_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on all three layouts: ``xprop``, ``scan_shift``,
``slvt_share``, ``utilization``, ``rc_correlation``, ``slack_correlation``,
``scan_enable``, ``spare_cells``, ``check-pin-edges`` and
``check-flow-generic``. The first figures of ``bft_c`` and the changed
figures of ``bft_rev1`` were committed as ``runs/signoff.csv``. Metal
revision 1's layout is the one of release 1.3, and only its testbench
changed (*Verification*, section 7.6), which moved its refinement from
4,743 to 4,742 cycles and its power at the workload from 40.57 to 40.65 mW.
After the derivative's build started, the log names no stage of the block
or of metal revision 1, and the derivative's final DEF and GDS equal those
of attempt 2 of *Layout runs of the compact derivative* byte for byte.

Release 1.4 is commit ``a1bc450``. From a clean checkout of it with an
empty build folder, ``make signoff`` ran on 12-25 from 23:10 to 12-26
00:03 (53 minutes, with a CI run on other cores for its first minutes),
then ``signoff run signoff/bft.toml --release --out
build/signoff/release`` from 00:03 to 00:15, ``signoff run
signoff/bft_rev1.toml --release --out build/signoff/release_rev1`` to 00:29
and ``signoff run signoff/bft_c.toml --release --out
build/signoff/release_c`` to 00:44, one after another on the same build::

    SIGNOFF PASS bft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    released_digests: PASS 6 of 6 equal
    SIGNOFF PASS bft_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three release runs ended::

    SIGNOFF PASS bft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bft_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on all three layouts, the record check passed on
each, and ``tb/pending`` lists no row. The synthesized netlist and the DEF
of every stage of the base and of the derivative, their GDS, and metal
revision 1's final DEF, GDS and abstract equal the record run's byte for
byte (DEF and GDS by the digests of ``scripts/release_digest.py``), and
every sign-off figure of the three configurations equals the record run's.

2 Metal revision 1 and the derivative
=====================================

The table gives the sign-off figures of metal revision 1 and the derivative
from the release run, which equal the record run's. Both have the same function, netlist source, testbench
and constraints. The worst setup path of both runs from the ``res_ready``
port to the result unit's data register. The worst hold path of the
derivative is a scan shift hop from the control unit to the register port
at FF, and that of metal revision 1 lies in the SVD's matrix store.

=================================  =======================  =======================
Figure                             Metal revision 1         Derivative
=================================  =======================  =======================
Bounding box                       225.936 x 189.000 um,    201.636 x 169.290 um,
                                   42,701.9 um2             34,135.0 um2
Starting utilization               52.81 %                  68.93 %
Placed utilization                 53.56 %                  69.91 %
Setup (func, SS)                   +105.0 ps                +87.4 ps
Hold (FF)                          +6.6 ps                  +6.7 ps
Scan enable hold (FF)              +23.5 ps                 +26.9 ps
SLVT                               4.10 %                   4.29 %
Cells after synthesis              71,862                   71,671
Placed cells                       83,368                   83,833
Cell area                          12,644.9 um2             12,623.6 um2
Wire length                        494,298 um               455,681 um
Power at the workload              40.65 mW                 40.69 mW
  of it macros                     28.02 mW                 27.99 mW
  sequential                       5.54 mW                  5.50 mW
  clock                            3.59 mW                  3.71 mW
  combinational                    3.49 mW                  3.49 mW
  leakage                          1.95 mW                  1.94 mW
IR drop (VDD / VSS)                0.645 % / 0.488 %        0.761 % / 0.550 %
clk_core insertion                 329.3 ps                 330.5 ps
clk_core skew                      27.0 ps                  30.2 ps
Global route, die above 100 %      0.0 %                    0.5 %
Route guide demand, mean           34.9 %                   43.7 %
Refinement (workload)              4,742 cycles             4,742 cycles
=================================  =======================  =======================

The derivative's cells are synthesized with its own layer RC, which is
fitted to its own extraction and reads more capacitance than the block's,
so its netlist differs slightly from the block's. Its clock power and
skew are a little higher, and the cause was not traced. Route guide demand is measured by ``scripts/congestion_map.py``
on each global route (*Layout runs of the compact derivative*, section 4).
The derivative's margins, scan enable hold target and layer RC were checked
on three placement seeds (*Correlation with the routed block*, section 12).
