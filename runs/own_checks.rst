.. ===========================================================================
.. own_checks.rst : own sign-off checks, results and failure runs
.. ===========================================================================

==========================
Own sign-off checks of bft
==========================

1 Checks
========

Seven targets of the specification are not measured by the signoff command
and are held by the project's own scripts, and two more checks hold the
hand-off. Each one runs as ``make <key>`` (``make own-checks`` runs the first
seven, and ``make signoff`` all nine), prints one line per item and ends with
``<key>: PASS`` or ``<key>: FAIL`` and its figure. A missing input, an
unparsed line, a crash or a time-out fails the check. The simulator and
layout tool command lines are in ``tools/checks.mk``, the targets in
``flow/checks.mk`` and the results in ``build/checks/<key>``.

The table gives what each check reads and the rule it holds.

========================  ================================  ==========================================
Key                       Reads                             Rule
========================  ================================  ==========================================
``xprop``                 RTL, synthesized netlist, final   no control output unknown after any reset,
                          netlist when built                data known while its valid or ack is high
``scan_shift``            final netlist (else the latest    every chain shifts three patterns out after
                          stitched layout), chain record    exactly its length with its parity, and
                                                            every flop holds its bit and shifts on its
                                                            chain's clock; every clock gate's test
                                                            enable comes from ``scan_en`` and its
                                                            clock pulses with its port in shift
``slvt_share``            final netlist, else the latest    SLVT instances at most 35 % of standard
                          layout or synthesis               cells, fill and taps left out
``utilization``           floorplan DEF, cell LEF sizes     the die is the frozen outline, and cell,
                                                            tap and macro area fill at most 53.5 % of
                                                            its L core (the outline was derived at
                                                            53 %)
``rc_correlation``        routed database, kit extraction   fitted R and C per um of M2 to M7 within
                          rules, layer RC file              10 % of the values used before extraction
``slack_correlation``     final database and SPEF, global-  each of the 200 worst routed setup
                          route database, margins           endpoints (func, SS) within the global-
                                                            route margin of its estimate
``scan_enable``           final database and netlist, the   ``scan_en`` from its port meets setup and
                          sign-off's SPEF (else the         hold at every scan flop's and clock
                          finishing stage's), shift SDC     gate's SE pin at SS, TT and FF, with its
                                                            case analysis lifted (section 6)
``check-pin-edges``       final DEF and GDS, abstract       every signal pin touches its die edge,
                                                            and no obstruction lies over it or its
                                                            way out
``check-flow-generic``    ``flow/``, interface, RTL,        no file of the flow names the block, its
                          block settings                    units, instances, ports or macros
========================  ================================  ==========================================

2 Method notes
==============

2.1 Simulation models
---------------------

Both simulation checks run in four states with the cells' timing off. The
kit's cell models carry the RVT suffix only, so ``scripts/check_sim_cells.py``
writes a run-time copy with LVT and SLVT names under ``build/checks/models``.
In that copy every flop and latch switches 10 ps after its clock while clock
buffers and clock gates stay at zero delay, so a flop behind a deeper clock
tree cannot see its neighbour's new value. The kit's model of
``fakeram_256x64`` ORs each write into the stored word, which from an unknown
start keeps the stored bits unknown. The run-time copy writes the word. It
still drives unknown read data while ``ce_in`` is low, which reaches no
control output.

2.2 Four-state start-up
-----------------------

The bench ``tests/xprop/tb_xprop.sv`` starts with every register and memory
unknown, and drives every data input unknown while its valid, request or
report strobe is low. It asserts all three resets together at their minimum
lengths (20, 10 and 20 ns), then runs a short register access, one field of
one pair with its 19-beat result packet, and each reset alone (the sample
reset in mid-field, the register reset during an access). Monitors start on
the third rising edge after the first release and stay on. At every falling
clock edge they flag an unknown ``res_valid``, ``res_last``, ``reg_ack`` or
``scan_out``, and an unknown ``res_data`` or ``reg_rdata`` while its valid or
acknowledge is high. A phase also fails when its accesses or its packet do
not complete. The RTL runs with the block's ``TAPS``. The design's own
assertions are switched off until the first reset has reached every domain,
because before that they read unknown state.

2.3 Scan shift
--------------

``scripts/check_scan_shift.py`` checks the chain record against the netlist
(every flop a scan flop, every scan flop on exactly one chain, positions,
lengths and parities consistent) and writes the chain description that
``tests/scan/tb_scan.sv`` includes. The bench holds ``scan_en`` at 1 and runs
all three clock ports at the 100 MHz shift rate, each with its own phase in
the shift cycle (``clk_core`` first, then ``clk_sample``, then ``clk_reg``).
It shifts an alternating pattern, a walking one and pseudo-random bits
through all eight chains, and compares ``scan_out`` in every cycle with the
input bit of exactly one chain length earlier, inverted for odd parity. In 32
consecutive cycles of the random pattern it reads every flop of every chain
after each of the three clock edges, so that each flop must hold its bit and
must shift on the clock that the record gives its chain. The four-state
simulator of ``tools/checks.mk`` runs the 74,240-cell final netlist with the
kit's cell models through 8,113 shifts in about 3 s, so a two-state build
with cells from Liberty functions is not needed at this size.

2.4 Counts and areas
--------------------

``slvt_share`` counts instances whose cell is on the set-up's SLVT list
against those on its SLVT and LVT lists. Macros and fill and tap cells of
either flavour are left out, and a cell on neither list fails the check.
``utilization`` takes cell sizes from the LEF and everything else from the
floorplan DEF. The die must have the six corners of the frozen outline
(``FROZEN_OUTLINE`` in ``block/bft/checks.mk``). The core is the die polygon
moved in by the row margin, which must be equal on all four sides. The
outline was derived at 53% starting utilization with the release 1.0
netlist, and a later netlist may fill it less but not more. The tolerance of
0.5 points above 53% covers the snapping of the outline and the notch to the
0.054 um site and 0.27 um row grid (under 0.2 points) and the taps, which
the floorplan only estimates. The check reports the netlist's utilization.

3 Results on the block
======================

The table gives each check's line in the release 1.2 record run (``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``f6e1bfa``, record *Release 1.2*, section 1), at the 1000 ps core clock.

=======================  ======  ===========================================================
Key                      Result  Figure
=======================  ======  ===========================================================
``xprop``                PASS    0 of 18 phases with unknown outputs or missing traffic
                                 (RTL, synthesized and final netlists)
``scan_shift``           PASS    8 of 8 chains, 14,982 flops; 339 of 339 clock gates take
                                 ``scan_en`` and pulse with their port in shift
``slvt_share``           PASS    3.33 % SLVT (2,726 of 81,829 cells)
``utilization``          PASS    52.45 % of the L core in the frozen outline (at most 53.5)
``rc_correlation``       PASS    largest difference 1.4 % over M2 to M7 and V1 to V6
``slack_correlation``    PASS    200 of 200 within the 35 ps global-route margin, worst
                                 -9.7 ps; placement and clock-tree estimates within
                                 their margins (+56.1 against 80 ps, +12.7 against 30 ps)
``scan_enable``          PASS    15,321 pins at SS, TT and FF; worst setup +5,929.5 ps,
                                 worst hold +1.8 ps (FF, section 6.5)
``check-pin-edges``      PASS    455 signal pins on their edges in DEF, GDS and abstract
``check-flow-generic``   PASS    20 files under ``flow/`` name nothing of the block
=======================  ======  ===========================================================

At release 1.1 (record run of ``56d7aa6``) the figures were 0.04 % SLVT,
52.19 % utilization, 2.6 % layer RC, a worst global-route difference of
-29.5 ps against a 30 ps margin, and 19 files under ``flow/``, and
``scan_enable`` was not yet a check; on that layout it fails by one hold
miss of -64.1 ps (section 6).

At release 1.0 (closure run of ``41f7f14``) the figures were 0.23 % SLVT,
52.82 % utilization, 6.2 % layer RC and a worst global-route difference of
-10.7 ps. The margins and the measurements behind them are in the record
*Closure*, section 4, and in the record of the correlation runs, section 7.

4 Failure runs
==============

Every check was made to fail once on a bad input. The table gives the input
and the closing line it printed.

========================  =====================================================  ==================================================
Key                       Bad input                                              Printed
========================  =====================================================  ==================================================
``xprop``                 copy of ``rtl/bft_result.sv`` without the reset of     ``FAIL rtl reset_all ... res_valid unknown 41
                          ``res_valid``                                          times, first x at 26.000 ns``, ``xprop: FAIL 2 of
                                                                                 6 phases with unknown outputs or missing traffic``
``scan_shift``            chain record with positions 100 and 101 of chain 3     ``FAIL chain 3 clk_core output errors 0 ...; 2 of
                          swapped                                                2016 flops wrong, first at position 100``,
                                                                                 ``scan_shift: FAIL 7 of 8 chains, 12562 flops``
``scan_shift``            chain record giving chain 7 (``clk_reg``) to           ``FAIL chain 7 clk_sample output errors 0 ...; 88
                          ``clk_sample``                                         of 88 flops wrong``
``slvt_share``            synthesized netlist with every LVT cell renamed to     ``slvt_share: FAIL 100.00 % SLVT (64971 of 64971
                          its SLVT twin                                          cells, limit 35 %)``
``utilization``           floorplan DEF with the notch taken out of the die      ``FAIL outline 4 vertices ... not an L``,
                          (the check before release 1.1)                         ``utilization: FAIL 45.57 % of the L core``
``utilization``           a frozen outline 1 um taller than the die, and         ``FAIL outline ... not the frozen outline``;
                          separately a derived utilization of 52 %               ``FAIL utilization ... 52.80 %, at most 52.5``
``scan_shift``            release 1.0 final netlist with the test enable of      ``gate test enables`` 84 of 85 and ``gates in
                          one FIFO read gate tied to 0 (the check before         shift`` 84 of 85 failed; the check before them
                          release 1.1 passed it)                                 passed (*Lockstep*, section 6)
``scan_shift``            1.1 candidate's final netlist with one inferred        ``FAIL gate test enables 338 of 339 ... (1
                          gate's test enable moved behind one inverter of the    inverters from port scan_en)``, ``scan_shift:
                          scan enable tree                                       FAIL 7 of 8 chains``
``rc_correlation``        fitted layer RC with the M4 capacitance raised 15 %    ``FAIL M4 ... +15.0%``, ``rc_correlation: FAIL
                          (the unchanged fitted file passes at 0.0 %)            largest difference 15.0 %``
``slack_correlation``     the margins as they stand (10 ps); with 20 ps the      ``slack_correlation: FAIL largest difference
                          same run passes                                        +18.7 ps ... (global-route margin 10 ps, 200
                                                                                 endpoints)``
``check-pin-edges``       final layout of ``eefd637``, whose notch pins stood    262 pins off the edge in the DEF, abstract and
                          72 nm inside the die edge                              GDS, 717 obstruction overlaps, exit 1
``check-flow-generic``    a copy of ``flow/`` with a unit's instance name in a   the line named, ``flow_generic: FAIL``
                          comment of the clock-tree script
========================  =====================================================  ==================================================

5 Open points
=============

* ``slack_correlation`` and the margins rest on the 200 worst endpoints of
  each layout. Paths with more slack were not compared.
* ``rc_correlation`` compares the layer RC in use with a fit to extraction
  of the same layout, so it shows how well the estimates track extraction,
  not how well the kit's extraction rules track silicon.

6 Scan enable timing
====================

6.1 Method
----------

``scan_en`` is held by case analysis in both modes, so sign-off never times
its net. The check ``scan_enable`` (``scripts/check_scan_enable.py`` and
``scripts/check_scan_enable.tcl``) times it against the budget of the
specification, section 9. It reads the final database in the layout tool,
once per corner in a session of its own with that corner's cells, then the
shift SDC, and lifts the case analysis on the port with
``unset_case_analysis``. The port's input delays, the clock periods, the
uncertainties and the derates are therefore the SDC's own, and the timer
applies each pin's setup and hold time from Liberty.

The SDC gives the port a delay against each of the three clocks. A path is
taken only when it is launched and captured by the same clock, because a
path launched against one clock and captured by another ends on the SDC's
crossing bound for synchronized data, which does not describe a quasi-static
enable. Each pin keeps its worst setup and hold path, and the port-to-pin
delay is read from the same path.

The pin list is the SE pin of every ``SDF*`` and ``ICG*`` instance in the
database, together with every endpoint that ``scan_en`` reaches. The counts
must equal the instances of those cells in the final Verilog netlist, and
every pin needs a setup and a hold path. A pin without one fails the check,
and so does a missing input, an unread report line, a crash or a corner that
did not run. The scan outputs are judged against their own port budgets.

The extraction is the sign-off's (``build/signoff/<block>/parasitics``) when
it exists for every corner and is not older than the final database, and
the finishing stage's SPEF otherwise. ``SCAN_ENABLE_SPEF_PATTERNS`` and
``SCAN_ENABLE_SDC`` in ``flow/checks.mk`` override both choices.

6.2 Results on release 1.1
--------------------------

The check ran on the release build of commit ``20e62d0`` with ``make
scan_enable BUILD_DIR=<copy>``, where the copy held that build's final
database, final netlist, the finishing stage's and the sign-off's
extractions, and the platform views. The sign-off's extraction was used.
All 14,982 flop SE pins and 339 clock-gate SE pins were found and timed at
every corner, matching the netlist. The table gives the figures, with the
SDC's derates.

======  ==========  ==========  ==========  ==========  ==============  ==============
Corner  Flop setup  Flop hold   Gate setup  Gate hold   Flop port to    Gate port to
        (ps)        (ps)        (ps)        (ps)        pin (ps)        pin (ps)
======  ==========  ==========  ==========  ==========  ==============  ==============
SS      +5864.3     -64.1       +5987.7     +88.9       0.6 to 999.9    76.8 to 771.6
TT      +6104.1     -50.2       +6243.3     +59.8       0.6 to 782.3    57.9 to 591.3
FF      +6232.2     -36.5       +6360.9     +46.6       0.7 to 674.1    47.4 to 499.9
======  ==========  ==========  ==========  ==========  ==============  ==============

The worst setup pin is ``u_svd.u_angle.u_product2.high[11]$_DFF_P_/SE`` at
every corner. The scan outputs met with at least +3491.6 ps setup and
+112.8 ps hold. The check failed with this line::

    scan_enable: FAIL worst setup +5864.3 ps (SS, u_svd.u_angle.u_product2.high[11]$_DFF_P_/SE),
    worst hold -64.1 ps (SS, u_tapsel.entry_energy[0][18]$_DFF_P_/SE), 15321 test-enable pins
    at 3 corners, 3 failed

Exactly one pin misses hold, the same one at all three corners. Its SE pin
sits on the port's own net beside the root buffer of the tree
(``rebuffer442``), 0.6 ps from the port, while its clock arrives behind the
gate ``u_tapsel.u_sum_gate.u_icg``. At SS the change reaches the pin at
327.6 ps, and the hold requirement is 391.7 ps (clock at 374.3 ps, 8 ps
uncertainty and 9.4 ps hold time). The other 15,320 pins meet hold, the
nearest by +16.5, +10.3 and +10.6 ps at SS, TT and FF
(``u_sort.entry_norm[12][12]$_DFFE_PP_/SE``). With the finishing stage's extraction the same pin
missed by 65.4, 49.4 and 37.5 ps, and the largest port-to-pin delay was
1036.1 ps at SS.

A scratch copy of the shift SDC with the minimum delay of ``scan_en``
raised from 0 to 70 ps passed at +5.9 ps (``scan_enable: PASS``). This was a
probe of the margin needed and is no change of the budget. The miss is
closed in the layout by hold repair of the scan enable's tree (section 6.4).

6.3 Failure runs
----------------

The table gives each bad input and the line it printed.

============  ==============================================  ==================================================
Case          Bad input                                       Printed
============  ==============================================  ==================================================
budget        scratch shift SDC with ``shift_budget`` at      ``FAIL SS flop SE setup -1635.7 ps ... 14982 pins
              105 % of the shift period                       below zero``, ``scan_enable: FAIL worst setup
                                                              -1635.7 ps (SS, ...), 9 failed``
open pin      final database with the SE pin of               ``FAIL SS clock-gate SE timed 338 of 339 timed
              ``u_sort.clockgate$_2`` disconnected            (339 in the netlist), first untimed
                                                              u_sort.clockgate$_2/SE``, at each corner
no database   no final database                               ``scan_enable: FAIL inputs missing``
no timer      the layout tool replaced by ``false``           ``FAIL SS exit 1``, ``scan_enable: FAIL no corner
                                                              timed``
============  ==============================================  ==================================================

6.4 Open points
---------------

* The release 1.1 layout fails the check by the one hold miss above. From
  commit ``c55bddf`` the tree stage repairs the scan enable's hold with its
  case analysis lifted, and the first 1 GHz layout then passed with +9.3 ps
  at FF (*Speed grade*, section 2.2). The release 1.2 figures are in
  section 3.
* ``make own-checks`` and ``make signoff`` run ``scan_enable``.
* Paths of ``scan_en`` launched against one clock and captured by another
  are not judged. The budget follows the SDC, which gives the port one delay
  per clock, while a tester drives a single edge for all three domains.
* The check was not run on a release 1.2 layout.

6.5 Results on release 1.2
--------------------------

From commit ``c55bddf`` the tree stage repairs the scan enable's hold with
its case analysis lifted. In the release 1.2 record run (``f6e1bfa``) the
check read the sign-off's extraction and passed. The table gives its
figures.

======  ==========  ==========  ==========  ==========  ==============  ==============
Corner  Flop setup  Flop hold   Gate setup  Gate hold   Flop port to    Gate port to
        (ps)        (ps)        (ps)        (ps)        pin (ps)        pin (ps)
======  ==========  ==========  ==========  ==========  ==============  ==============
SS      +5983.6     +18.0       +5929.5     +188.0      76.5 to 870.9   153.6 to 871.4
TT      +6222.2     +5.0        +6196.7     +145.7      52.8 to 652.5   119.5 to 653.0
FF      +6341.9     +1.8        +6320.5     +117.6      39.8 to 549.9   99.6 to 550.5
======  ==========  ==========  ==========  ==========  ==============  ==============

The worst hold pin is again ``u_tapsel.entry_energy[0][21]$_DFF_P_/SE``,
now 39.8 ps behind the port at FF. Its margin of 1.8 ps at FF is thin:
the tree stage repaired it to 10 ps on its own estimate, and the extraction
took most of that back. The scan outputs met with at least +3,223.1 ps
setup and +68.0 ps hold.

