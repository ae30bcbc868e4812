.. ===========================================================================
.. eco.rst : ECO stage with added cells on the routed block
.. ===========================================================================

=====================================
ECO stage, cells added after routing
=====================================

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
buffer each, whatever their slack. It is empty in the flow and serves to
exercise the stage on a block that needs no repair.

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
are destroyed, and section 6 shows that this fails for a cell resized by
hand. The check at the end of the stage remains the guard against an open
net. The other changes are these:

- A block with nothing to repair is passed on as copied files, with no
  incremental route and no detailed route.
- ``ECO_FORCE_HOLD_PIN`` inserts one hold buffer (the first HB1 cell of the
  hold list) before each named pin, inside the same session as the repairs,
  and the report gives each pin's hold slack before and the estimate after.
- The detailed route runs whenever the stage repairs.

``ECO_FORCE_HOLD_PIN`` is part of the stage's content stamp in
``flow/backend.mk``.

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
points at the copy's files. The run recorded here was made on 2026-12-25
with 3 threads and took 12 minutes. Its log is ``build/eco/eco_demo.log``.
An earlier run of the same script gave the same reports. Since the
recorded run, ``flow/stages/eco.tcl`` has changed in one comment only.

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

6 Not checked
=============

- The open of the earlier trial was not repeated on the present layout, in
  ten runs that added one to four buffers at eight places, so the stage has
  not been seen to route through that fault. Its check still stops it there,
  as it did in that trial.
- No cell was resized or moved by the repairs in any run here, so the
  stage has not been shown to resize. Two probes swapped the master of one
  inverter (``rebuffer2739``, INVx8 to INVx6) inside the session. With the
  stage's handling, which destroys the wires of nets that still carry them
  (``build/eco/exp/rz1``), the router left both of its nets unrouted, two
  opens. With the cell's pins disconnected and connected again instead
  (``rz2``), both nets were routed but 1,341 spacing violations were left,
  most on M1. A resize that keeps its wires is therefore an open fault of
  the stage, which its end check stops.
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
