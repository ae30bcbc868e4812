.. ===========================================================================
.. eco.rst : ECO stage with added and resized cells on the routed block
.. ===========================================================================

=================================================
ECO stage, cells added and resized after routing
=================================================

1 Design
========

The ECO stage (``make eco``) reads the routed database, extracts it, reads
each corner's SPEF into that corner's scenes and repairs slew, capacitance,
fanout, setup and hold. Setup is repaired to 5 ps and hold to 2 ps. Fill is
taken out, new and resized cells are legalized with every other cell
locked, fill is put back, and the nets of the changed cells go through an
incremental global route and a detailed route. The stage stops when the
router's check of the result finds any violation, so that an open net never
reaches extraction.

A block that meets every limit and margin is passed on unchanged. The stage
then copies the routed database, DEF and netlist as they are and routes
nothing. ``ECO_FORCE_HOLD_PIN`` names register inputs that get one hold
buffer each, whatever their slack. ``ECO_FORCE_RESIZE`` gives pairs of
instance and master, and each instance is resized, whatever its slack.
Both are empty in the flow and serve to exercise the stage on a block that
needs no repair.

2 Cause of the open net
=======================

The failing run was a trial on an earlier layout (``build/closure/eco_pad``),
whose routed database no longer exists. Hold repair added one HB1xp67 buffer
in front of ``report_delay[3]``'s D input, and the stage's report read::

    eco      cells added 1, resized 0, moved 0; nets routed again 2
    eco      1 routing violations

The router's check placed the open on the buffer's input net
(``net2523``) at (138.871, 85.995) on M1, beside ``report_delay[3]``, where
the new buffer stood. Its log said that the repair had already taken the wires off the net that it
split, and that the router went on from parts of the old wires for one net.

Probes on the present routed block (copies under ``build/eco/exp``) show how
the place-and-route tool handles such a net. Inside the incremental global
route session, the repair or ``insert_buffer`` takes the wires off every net
that it changes before the stage sees them, so the stage's
``odb::dbWire_destroy`` finds nothing to destroy on the split net. At the
detailed route the router puts back the part of the old wire that still
serves the net's other pins and routes only the new connection, because the
session's guides cover only that connection. The net that a new buffer
splits is therefore not rerouted whole, and its old wiring runs to the place
where the moved pin was. Where that place is crowded, the router could
not reach the new buffer's input pin, and the trial's router log gave too
few tracks at that point as the reason. The probes could not repeat the
open on the present layout, so this account rests on the trial's log and
on the probes' behaviour, not on a repeated failure.

The remedy of the usual ECO recipe, destroying the split net's whole wire,
was tried and makes matters worse. The table gives the probes, each with
four forced buffers on register inputs at four crowded places (the D inputs
of two ``u_tapsel`` column registers, ``rx_data_q[140]`` and
``u_regs.count_refused[0]``). They route without timing, and "nets
continued" is the router's own count of nets that it went on from old
wires.

======================================================== ============== ==========================
Probe                                                    Nets continued Router check
======================================================== ============== ==========================
Stage order, wires left to the session (``pc``)          2              0 violations
Split nets' wires destroyed before the edit (``pe``)     0              2 opens at far loads
Edits outside the session, nets reconnected (``pd``)     0              2 opens at far loads
======================================================== ============== ==========================

The two continued nets are the split nets with four loads each. Destroyed,
each was routed only over its new connection, 0.63 um against 144 um
before, and its loads in other columns were left open.

3 Changes to the stage
======================

No change of the routing steps was found that removes the fault.
Destroying the split nets' wires, the first suspect, opens them, so ``flow/stages/eco.tcl`` keeps the order of the incremental
route, leaves the split nets' wires to the session and says why in a
comment. Only nets that still carry wires, those of resized or moved cells,
are destroyed, and section 6 shows that a resized cell routes clean so. The check at the end of the stage remains the guard against an open
net. The other changes are these:

- A block with nothing to repair is passed on as copied files, with no
  incremental route and no detailed route.
- ``ECO_FORCE_HOLD_PIN`` inserts one hold buffer (the first HB1 cell of the
  hold list) before each named pin, inside the same session as the repairs,
  and the report gives each pin's hold slack before and the estimate after.
- The detailed route runs whenever the stage repairs.

``ECO_FORCE_HOLD_PIN`` and ``ECO_FORCE_RESIZE`` are part of the stage's
content stamp in ``flow/backend.mk``.

4 Demonstration
===============

``scripts/eco_demo.sh`` copies the routed block of ``build`` (commit
``eefd637``, layout inputs equal to those of ``30f0ba1``) into ``build/eco``
with the set-up and the synthesized netlist. Because the content stamps hash
file names as well as contents, ``make`` would redo every stage in the new
folder from synthesis, so the script passes ``-o`` with the copied routed
database. It runs the ECO stage on the copy as it is, then ``make finish``
with ``ECO_FORCE_HOLD_PIN`` set to ``report_delay[3]``'s D input, times that
input on the finished layout with each corner's SPEF, and runs the sign-off
checks ``lvs``, ``routing`` and ``drc`` on a copy of the configuration that
points at the copy's files. The hold-buffer run recorded here was made on 2026-12-25
with 3 threads and took 12 minutes. Its log is ``build/eco/eco_demo.log``.
An earlier run of the same script gave the same reports. Since the
recorded run, the stage has gained the forced resize and a comment at its
detailed route, and the script takes the resize and the list of checks
(section 6). The hold-buffer run was not repeated with them.

On the block as it is, the stage reported::

    routed   ff_func   setup   411.1 ps, tns       0.0 ps, hold     8.6 ps
    eco      nothing misses, routed block passed on unchanged
    eco_demo: unchanged bft.odb
    eco_demo: unchanged bft.def
    eco_demo: unchanged bft.v

With the forced buffer it reported::

    eco      cells added 1, resized 0, moved 0; nets routed again 2
    eco      added     1 HB1xp67_ASAP7_75t_L
    eco      forced hold buffer on report_delay[3]$_DFF_P_/D, hold 19.4 ps before, 29.5 ps estimated after
    eco      0 routing violations

The finished layout gave::

    endpoint report_delay\[3\]$_DFF_P_/D hold slack 29.4 ps on the finished layout
    buffer eco_hold10263 pin A net net9203 wired 1 pins hold9725/Y eco_hold10263/A
    buffer eco_hold10263 pin Y net eco_hold_net9741 wired 1 pins eco_hold10263/Y report_delay\[3\]$_DFF_P_/D

The sign-off command printed::

    PASS  lvs          7 of 7 items passed, 158 s
    FAIL  drc          3 of 4 items passed, 478 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (171.37, 65.75) in bft; stock blocks have none
    PASS  routing      6 of 6 items passed, 485 s

Its routing figures gave ``router_violations=0``. The one DRC marker is the
one that the routed block already had at commit ``eefd637``, at the same
place, 38 um from the new buffer (138.67, 85.32). It is open in
``signoff/pending`` and is not the ECO's. The demonstration script exits
with an error on it, as on any failed check.

The table compares the runs of the stage before and after the change. The
first ran on the earlier layout with a trial version of the stage, the next two
on the present layout with the stage of ``0ed80e0``, and the last two are
the demonstration. ``repro1`` ran that stage through ``make eco`` with a
hold margin of 9 ps, and its reports were later overwritten by the
demonstration, so its figures are those that the stage printed.
``dbg2`` ran a copy of that stage with the forced buffer and debugging
prints added (``build/eco/exp/eco_dbg.tcl``).

====================== ======= ============ ============= ======= ===========
Run                    Stage   Cells added  Router check  LVS     Layout
====================== ======= ============ ============= ======= ===========
``closure/eco_pad``    trial   1            1 open        no run  not written
``eco/exp/repro1``     old     2            0             no run  written
``eco/exp/dbg2``       old     1            0             no run  written
Nothing to repair      new     0            no run        no run  copied
Forced buffer          new     1            0             pass    written
====================== ======= ============ ============= ======= ===========

The endpoint's hold slack is given below at the fast corner in function
mode, where it is least. The sign-off figures are from the ``slack`` check
on the routed block as built (``build/eco/signoff-asbuilt``) and on the
demonstration layout (``build/eco/signoff-eco-slack``), both of which
passed all 36 items.

====================================== =========== =========== ===========
Endpoint ``report_delay[3]`` D input   Stage (ps)  Finish (ps) Sign-off
                                                               (ps)
====================================== =========== =========== ===========
Before the buffer                      19.4        not read    20.2
After the buffer                       29.5 (est.) 29.4        30.1
====================================== =========== =========== ===========

5 Hold margin
=============

The stage repairs hold to 2 ps (``ECO_HOLD_MARGIN`` in ``flow/backend.mk``).
It reads hold on its own extraction, with each corner's SPEF in that
corner's scenes, and the margin must cover what that reading gains over
sign-off's. The table sets the stage's worst hold against the ``slack``
check of the sign-off command on the same layout. The routed block of
``eefd637`` was checked in ``build/eco/signoff-asbuilt``, and the earlier
trial with 2,076 hold buffers in ``build/closure/signoff_eco_trial``.

======================================= ====== ============== ==============
Layout                                  Corner Stage (ps)     Sign-off (ps)
======================================= ====== ============== ==============
``eefd637`` as routed                   FF     8.6            8.0
``eefd637`` as routed                   SS     15.6           15.7
Demonstration, one forced buffer        FF     8.6            8.0
Trial with 2,076 new buffers            FF     12.2 estimate  7.4
======================================= ====== ============== ==============

On unchanged wires the stage read the worst hold 0.6 ps above sign-off at
FF. For the forced buffer its estimate was 0.1 ps above the finished
layout's extraction and 0.6 ps below sign-off (29.5 against 29.4 and
30.1 ps). A margin of 2 ps covers the larger optimistic difference with
room to spare. It does not cover a large repair, whose new nets the stage
only estimates, so such a layout must have its hold signed off before it
is taken.

6 Resized cells
===============

The stage resizes a cell with ``replace_cell``, the resizer's own command,
inside the incremental global route session. The cell is then
legalized with every other cell locked, the wires of its nets are destroyed,
and the session and the detailed router route those nets whole. The report
gives each forced resize with its masters and places before and after.

The two earlier probes that failed (``build/eco/exp/rz1`` and ``rz2``) ran
their own detailed route with M1 as its lowest layer, while the flow routes
signals from M2. The same probe scripts with only that layer changed
(``build/eco2/exp/rz1m2`` and ``rz2m2``) routed both nets of the swapped
inverter with 0 violations. The session and the stage's handling of the
wires were not at fault, so the routing steps are unchanged. A comment at
the stage's detailed route now says that its layers must stay those of the
routed block.

The trials in the table ran a copy of the stage with debug prints and
switches (``build/eco2/exp/eco_try.tcl``) on a copy of the routed block of
``eefd637``, each with one resize and no timing repair. Every one reported
0 violations in the router's check, and both nets of the cell were wired
again.

====== ================================ ============ ===== =============== ============
Trial  Cell and masters                 Swap         Moved Wires destroyed Router check
====== ================================ ============ ===== =============== ============
``t1`` ``rebuffer1306``, BUFx2 to BUFx3 replace_cell yes   by the stage    0
``t2`` ``rebuffer1306``, BUFx2 to BUFx3 swapMaster   yes   by the stage    0
``t3`` ``rebuffer1146``, BUFx2 to BUFx3 replace_cell no    by the stage    0
``t5`` ``rebuffer1146``, BUFx2 to BUFx3 swapMaster   no    by the stage    0
``t6`` ``rebuffer1146``, BUFx2 to BUFx3 replace_cell no    by the session  0
``t4`` ``rebuffer2739``, INVx8 to INVx6 replace_cell no    by the stage    0
``t7`` ``rebuffer2739``, INVx8 to INVx6 swapMaster   no    by the stage    0
``t8`` ``rebuffer2739``, INVx8 to INVx6 replace_cell no    by the stage    0
====== ================================ ============ ===== =============== ============

``t7`` and ``t8`` ran without legalization, as the failed probe did. In
``t6`` the stage left the wires alone, and the session removed them at its
end with this warning::

    [WARNING GRT-1278] This incremental session removed the detailed wires of 2 net(s)
    whose global routes it kept (first: u_svd._02599_).

The forced resize went through ``make finish`` by ``scripts/eco_demo.sh``
with ``DEMO=build/eco2``, ``RESIZE="rebuffer1306 BUFx3_ASAP7_75t_L"`` and
``CHECKS=lvs,routing``. Its log is ``build/eco2/eco_demo.log``. The buffer
sits between both of its neighbours, and BUFx3 is one site wider, so
legalization moved it one site right and one row down. The stage on the
block as it is again passed it on unchanged, and with the resize it
reported::

    eco      cells added 0, resized 1, moved 0; nets routed again 2
    eco      forced resize of rebuffer1306, BUFx2_ASAP7_75t_L at (172.314, 80.190)
             to BUFx3_ASAP7_75t_L at (172.368, 79.920) um
    eco      0 routing violations

The finished layout gave::

    endpoint rebuffer1306/Y setup slack 288.0 ps, hold slack 69.8 ps on the finished layout

The sign-off command, run with ``--only lvs,routing -j 3`` into
``build/eco2/signoff``, printed::

    PASS  lvs          7 of 7 items passed, 90 s
    PASS  routing      6 of 6 items passed, 346 s

Its figures gave ``router_violations=0``. The ``lvs`` check found 0 of
83,434 nets open and the ``routing`` check 0 of 83,432 signal nets. Since
this run, ``flow/stages/eco.tcl`` has changed in one comment only.

The table sets the earlier probes against the same probes routed from M2
and the forced resize through the stage.

=================================================== ============== ============= ====================
Run                                                 Resize         Router check  Sign-off
=================================================== ============== ============= ====================
``eco/exp/rz1``, probe from M1                      INVx8 to INVx6 2 opens       no run
``eco/exp/rz2``, probe from M1, pins reconnected    INVx8 to INVx6 1,341 spacing no run
``eco2/exp/rz1m2``, probe from M2                   INVx8 to INVx6 0             no run
``eco2/exp/rz2m2``, probe from M2, pins reconnected INVx8 to INVx6 0             no run
Forced resize through the stage                     BUFx2 to BUFx3 0             lvs and routing pass
=================================================== ============== ============= ====================

The stage's checks of ``ECO_FORCE_RESIZE`` were seen to stop it on an odd
count (``rebuffer1306`` alone), on an instance that does not exist
(``rebuffer99999``) and on a master that does not exist (``BUFx9``), in
``build/eco2/exp/bad_odd``, ``bad_cell`` and ``bad_master``.

7 Not checked
=============

- The open of the earlier trial was not repeated on the present layout, in
  ten runs that added one to four buffers at eight places, so the stage has
  not been seen to route through that fault. Its check still stops it there,
  as it did in that trial.
- No cell was resized or moved by the repairs themselves, because the
  routed block misses nothing. They swap masters with the same command as
  the forced resize, so they are expected to route alike, but that was not
  run.
- Why the router leaves the nets open when it may use M1 was not traced.
  The cause rests on the two probes that differ in that layer alone.
- The hold-buffer demonstration was not repeated with the changed script,
  which now writes the sign-off results to ``$DEMO/signoff``.
- Only one forced resize went through ``make``. Neighbours stay locked, so
  a resize with no free site near the cell was not tried.
- On the resized layout only ``lvs`` and ``routing`` were signed off. DRC,
  timing and the GDS checks were not run, and its timing was read only at
  the buffer's output, on the flow's own extraction.
- The forced buffer sat on an input path with 19 ps of hold slack. A buffer
  on the block's worst hold endpoints, in the pin channels beside the
  macros, was not tried.
- Only ``slack`` of the timing checks was run on the demonstration layout.
  Clocks, electrical limits and parasitics were not.
- The DRC check fails on the one marker that the routed block already had,
  so ``scripts/eco_demo.sh`` ends with an error until that marker is
  cleared.
- The stage's check of ``ECO_FORCE_HOLD_PIN`` was seen to stop it on a pin
  that does not exist (``report_delay[99]``, ``build/eco/exp/badpin``).

8 Release 1.2
=============

At 1000 ps the stage ran on every layout of the speed grade (*Speed grade*,
runs S1 to S3, the three rounds of margin seeds and the record run of
``f6e1bfa``) and repaired nothing on any of them. Its report on the record
run's routed block reads as follows (setup and hold are the stage's own, on
its own extraction, with each corner's SPEF in its scenes).

.. code-block:: text

   routed   ss_func   setup    69.7 ps, tns       0.0 ps, hold    21.8 ps
   routed   ff_func   setup   261.6 ps, tns       0.0 ps, hold     7.9 ps
   routed   ss_shift  setup   841.1 ps, tns       0.0 ps, hold    21.8 ps
   routed   ff_shift  setup   921.7 ps, tns       0.0 ps, hold     7.9 ps
   routed   slew 0, capacitance 0, fanout 0 violations
   eco      nothing misses, routed block passed on unchanged

Every figure is above the stage's margins of 5 ps for setup and 2 ps for
hold, and no electrical limit is broken, so the stage passed the routed
block on as its copy, and its repairs did not run. The sign-off of the same
layout agreed (record *Release 1.2*, section 1). The one miss found after
routing at 1000 ps, the scan enable's hold at a scan flop on the port's own
net, is not timed by the stage, since every mode holds that port constant.
It was repaired at the tree stage (*Speed grade*, section 2.2), so that its
hold buffers (276 in the record run) are placed and routed with the rest of
the block rather than added to the routed block by incremental routing.

9 Hold repair of a metal revision, from spare delay cells
=========================================================

The revision stage repairs hold at the patch's data pins with spare delay
cells alone (*Block flow on ASAP7*, section 11). On the metal revision 1 layouts
the patch's pins met the 2 ps margin by 34 ps or more, so the repair had
nothing to do. It was exercised on a development layout of the base (the
spare placement of release 1.3 before the scan enable change in the tree
stage), with the same patch and ``REVISION_HOLD_MARGIN`` raised to 60 ps
in a scratch build. The stage's report gave::

    timing   round 1 u_regs.core_rdata[12]$_DFFE_PP_/D   setup   389.5 ps, hold    43.0 ps
    timing   round 1 u_regs.core_rdata[4]$_DFFE_PP_/D    setup   375.4 ps, hold    59.6 ps
    timing   round 1 spare_33_flop/D                     setup   209.4 ps, hold    46.6 ps
    hold     round 1 u_regs.core_rdata[12]$_DFFE_PP_/D   delayed by spare_24_hb1_0, 8.1 um away
    hold     round 1 u_regs.core_rdata[4]$_DFFE_PP_/D    delayed by spare_33_hb1_0, 12.9 um away
    hold     round 1 spare_33_flop/D                     delayed by spare_34_hb1_0, 14.2 um away
    revision round 1: 0 routing violations, 0 antenna violations
    timing   round 2 u_regs.core_rdata[12]$_DFFE_PP_/D   setup   329.0 ps, hold    66.5 ps
    timing   round 2 u_regs.core_rdata[4]$_DFFE_PP_/D    setup   337.8 ps, hold    72.9 ps
    timing   round 2 spare_33_flop/D                     setup   149.1 ps, hold    72.0 ps

Each spare delay cell added 13 to 25 ps of hold in one round, and the
second incremental session routed clean. The sign-off was not run on this
scratch layout, so its equivalence, routing and LVS rest on the stage's own
router check only. Setup misses at a patch pin stop the stage with an
error, because spare cells cannot resize a path; that branch was not
exercised.
