.. ===========================================================================
.. new_user.rst : README and flow commands run from a clean clone
.. ===========================================================================

===================================
Commands of the README and the flow
===================================

1 Run
=====

Every command that the README (section *Using the repository* and the
commands it names) and *Block flow on ASAP7* give was run as a new user
would run it, ``make signoff`` aside. The run started from a clean clone of
``ff57f40`` with an empty build folder, on 12-26 from 10:34 to 11:30. Each
command ran from the clone's root with an empty ``HOME``, on 8 of the
machine's cores, with its output and ``/usr/bin/time -v`` kept beside it.

No command of either document gives ``THREADS``, and the flow document
pins the layout stages to 4 threads and counts the thread count in their
stamps (sections 7 and 12), so every make ran at its defaults: 4 threads
for the layout stages, synthesis, equivalence and the own checks. Two
levels were laid out side by side at most, and the proofs ran beside them,
so the times below are taken under that load.

The main branch moved to ``9a00442`` during the run. That range changes
documents and adds the make target ``revision-floorplan-picture``, and no
input of a layout, so the clone was brought to ``9a00442``, the new target
was run and the released digests were checked again.

2 Results
=========

The following table gives each command, where it is named, its wall time
and its result. Section numbers are those of *Block flow on ASAP7*, and the
README is cited by its section.

.. list-table::
   :header-rows: 1
   :widths: 26 16 9 31 18

   * - Command
     - Named in
     - Time
     - Result
     - Failure and fix
   * - ``make check``
     - README, *Using the repository*
     - 6 min 43 s
     - ``check: 20 passed, 0 failed``
     -
   * - ``make lockstep``
     - README
     - 41 s
     - ``lockstep: PASS 44 of 44 runs``
     -
   * - ``make place``, ``make finish``, ``make views``
     - README, sections 2.1 and 9
     - 2 s, 4 min 3 s, 25 s
     - base to GDS and its views, manifest of 25 files
     -
   * - ``make BLOCK=bft_c finish``, ``views``
     - README
     - 4 min 39 s, 30 s
     - pass
     -
   * - ``make BLOCK=bft_cw finish``, ``views``
     - README
     - 3 min 41 s, 29 s
     - pass
     -
   * - ``make revision-src``
     - README, section 11.1
     - 1 s
     - patched sources written
     -
   * - ``make revision``
     - README, section 11.1
     - 2 min 20 s
     - metal revision 1 to GDS, base DEF digest equal to the record
     -
   * - ``make revision revision-views``
     - README (``make signoff``), section 11.1
     - 34 s
     - ``revision: the abstract equals the base's``, manifest of 25 files
     -
   * - ``make base-digest``
     - README, sections 11.1 and 12
     - 2 s
     - pass, with no output, since ``make revision`` had made it
     -
   * - ``make released-digests``
     - README (``make signoff``), sections 12 and 13.1
     - 35 s
     - ``PASS 12 of 12 equal``, at ``ff57f40`` and at ``9a00442``
     - section 3.2
   * - ``make BLOCK=bft_cw check-dropin``
     - README, section 14.6
     - 0 s
     - 457 pins with 523 shapes and 20 obstructions equal
     - section 3.2
   * - ``make BLOCK=bft_cw store-lockstep``, ``store-lockstep-faults``
     - README
     - 1 s, 1 s
     - 3 of 3 seeds pass, each fault caught by 3 of 3 seeds
     -
   * - ``make own-checks``
     - README, section 2.2
     - 1 min 8 s
     - 8 of 8 pass (also on ``bft_c``, 1 min 12 s, and ``bft_cw``, 1 min)
     -
   * - ``make scan_enable``, ``make spare_cells``
     - README, section 2.2
     - 10 s, 1 s
     - pass, worst hold +24.5 ps at FF on the finishing extraction
     -
   * - ``make check-pin-edges``
     - README
     - 3 s
     - 4 of 4 items pass (also on ``bft_cw``)
     -
   * - ``make check-flow-generic``
     - README, section 8
     - 0 s
     - 26 files under ``flow/`` name nothing of the block
     -
   * - ``make compare-views``
     - README
     - 21 s
     - 0 differences over 3 ps (also on ``bft_cw``, 17 s)
     -
   * - ``make clock-latency``
     - README, section 2.2
     - 10 s
     - pass (also on ``bft_cw``, 8 s)
     -
   * - ``make hold-paths``
     - README, section 2.2
     - 6 s
     - worst scan 7.6 ps, functional 8.7 ps (finishing extraction)
     -
   * - ``make setup-paths``
     - README, section 2.2
     - 3 s
     - pass, and 4 s with ``PATHS_STAGE=groute``
     -
   * - ``make netlist-trace``
     - README, section 2.2
     - 6 s
     - 83,382 cells, 0 violations
     -
   * - ``make floorplan-picture``
     - README
     - 8 s
     - pass on ``bft``, ``bft_c`` and ``bft_cw``, 8 s each
     -
   * - ``make gate-lead``
     - README
     - 10 s
     - 339 gates, error mean +9.2 ps, 40 late by up to 58.6 ps
     -
   * - ``make scan-enable-difference``
     - README
     - 11 s
     - worst difference -10.9 ps, target 2 ps
     -
   * - ``tests/formal/run.sh``
     - README, *Model-checking proofs of mutants*
     - 20 min 40 s
     - exit 1, ``run.sh: FAIL``: ``ctrl_pairs`` and ``m94`` proved, ``m93``
       timed out after 20 min 1 s
     - section 3.1
   * - ``tests/formal/run.sh ctrl_pairs m94``, ``run.sh m94z``
     - *Model-checking proofs of mutants*
     - 23 s, 21 s
     - pass, and ``m94z`` fails as it must
     -
   * - ``tests/formal/m93_proof.sh``
     - README and the same
     - 7 s
     - ``m93_proof: PASS``
     -
   * - ``tests/formal/corr_pairs.sh``, ``corr_pairs.sh pairs_load_bad``
     - README and the same
     - 2 min 42 s, 2 min 31 s
     - pass, and the wrong input ends ``NOT PROVED`` as it must
     -
   * - ``svd_proof.sh``, ``front_fifo_proof.sh``, ``lane_proof.sh``,
       ``lane_reach.sh``, ``store_proof.sh``, ``cap_proof.sh``
     - README and the same
     - 47 s, 2 min 33 s, 49 s, 36 s, 3 min 59 s, 5 s
     - each passes with its wrong inputs failing
     -
   * - ``make revision-floorplan-picture``, with
       ``REVISION_PICTURE=doc/layout_rev1.png``
     - README of ``9a00442``
     - 7 s, 7 s
     - the picture written again equals the committed one byte for byte
     -
   * - ``make setup``, ``make synth BLOCK=bft``
     - sections 4.1 and 3
     - 0 s, 1 s
     - nothing to redo
     -
   * - ``make equiv-synth``, ``make equiv-place``
     - section 2.1
     - 18 s, 2 s
     - equivalent
     -
   * - ``make groute BLOCK=bft`` with its stamp removed
     - section 2.2
     - 30 s
     - global route alone redone, to the same database, after which ``make
       finish views`` ran no stage
     -
   * - ``make finish views``, a second time
     - section 12
     - 4 s
     - no stage run
     -
   * - ``make place-guards``, ``make utilization``
     - section 10.3
     - 2 s, 1 s
     - pass, 52.81 %
     -
   * - ``make rc_correlation BLOCK=bft RC_RUN_LABEL=<run>``
     - section 5.2
     - 39 s
     - pass, largest difference 2.0 %
     -
   * - ``make finish`` and ``make slack_correlation`` with
       ``BUILD_DIR=<run>_a`` and ``_b`` at ``PLACE_SEED=2`` and ``3``
     - section 6.3
     - 4 min 3 s and 4 min 27 s, 11 s and 14 s
     - pass at -11.4 and -11.8 ps, and the rule gives 70, 20 and 15 ps
       against 80, 30 and 35 ps in use
     - section 3.2
   * - ``make revision-patch``, ``make revision REVISION=rev1``, ``make
       BLOCK=bft REVISION=rev1 revision-src``
     - sections 11.1 and 13.1
     - 3 s, 5 s, 0 s
     - nothing to redo
     -
   * - ``make revision-check-scan_shift``
     - section 11.1
     - 11 s
     - 8 of 8 chains, 15,074 flops
     -
   * - ``make base-digest-record``
     - section 12
     - 2 s
     - the recorded digest written again and equal, with only the header's
       checkout changed, and the committed file put back
     -
   * - ``make clock-latency`` with ``LATENCY_SPEF_PATTERN``, ``make
       hold-paths`` with ``HOLD_SPEF``
     - section 2.2
     - 9 s, 7 s
     - pass on the sign-off extraction of the release run, worst scan hold
       6.6 ps (and 6.6 ps in OpenROAD, 2 min 54 s)
     -
   * - ``make clean-synth``, ``clean-layout``, ``clean-backend``,
       ``clean-platform``
     - section 2.2
     - 1 s or less each
     - folders removed, but ``clean-backend`` leaves the views' set-up stamp
     - section 3.3
   * - A new level by section 13.1, steps 1 to 3, 5, 8 and 9
     - sections 3 and 13.1
     - 35 s, 18 s, 2 s, 4 min 28 s, 12 s, 39 s
     - floorplan, placement, ``check-floorplan``, finish and views, slack
       and layer RC all pass, and the final DEF equals ``bft_c``'s recorded
       digest
     - section 4
   * - ``make BLOCK=bft_cw design-source``
     - section 14.1, *bft_cw, the two-macro matrix store*, section 5
     - 0 s
     - pass
     -
   * - ``make synth TAPS=3``
     - *Tools*, section 3
     - 26 s
     - 78,362 cells, run into a build folder of its own
     -
   * - the two equivalence targets as *Tools*, section 4, named them
     - *Tools*, section 4, at ``ff57f40``
     - 0 s
     - ``No rule to make target``
     - stale names, corrected to ``equiv-synth`` and ``equiv-place`` at
       ``9a00442``

3 Failures and fixes
====================

3.1 The default proof run
-------------------------

``tests/formal/run.sh`` without arguments exits 1 after about 21 minutes,
because its whole-correlator miter of mutant 93 times out::

    m93: lane_equiv.status:  Of those cells 508 are proven and 0 are unproven.
    m93: SBY 10:56:30 [mutants_m93] DONE (TIMEOUT, rc=8)
    run.sh: FAIL

*Model-checking proofs of mutants* says that this task does not finish and
that a time-out fails, but the command table of the README and of *Release
1.5*, section 8, calls it only undecided. The table should say that the
command ends ``run.sh: FAIL``, that ``m93_proof.sh`` is the proof of
mutant 93, and that ``run.sh ctrl_pairs m94`` passes in under a minute.

3.2 Prerequisites that are not written
--------------------------------------

``make released-digests`` reads the results of all four levels and fails
on a missing file. Step 10 of section 13.1 asks for the block and its
revisions to be rebuilt before it, and with only those in the build folder
it fails::

    FAIL lef bft_cw/views/bft_cw.lef: missing
    released_digests: FAIL 6 of 12 equal

The step should name the four builds (``make finish views``, ``make
revision revision-views``, ``make BLOCK=bft_c finish views`` and ``make
BLOCK=bft_cw finish views``), and the command table should list
``released-digests`` with them. ``make BLOCK=bft_cw check-dropin`` likewise
reads the compact derivative's abstract, so it needs ``make BLOCK=bft_c
views`` first. Step 3 of section 6.3 names no command for pooling the
differences, which ``scripts/margin_rule.py`` does from the two
``slack_correlation`` folders.

3.3 Views after clean-backend
-----------------------------

``make clean-backend`` removes the views folder but not its set-up stamp
(``views_setup.done``). A following ``make views`` therefore copies no
cell lists or layer RC into the views, writes a manifest without the 12
set-up files and exits 0. On a scratch level the manifest listed 13 files
instead of 25. The fix removes the stamp with the folder and stops the
manifest when ``platform/`` is missing. With it, ``make views`` stopped on
the old folder (``views: build/<level>/views/platform is missing``), and after
``make clean-backend`` it wrote all 25 files. Make files are no stage input,
so the fix redoes no stage.

4 New level
===========

The procedure of section 13.1 was run into a scratch level copied from
``block/bft_c/`` with only ``VIEW_CELL`` changed, which needs no edit of a
committed file. Steps 1 to 3, 5, 8 and 9 passed, and the scratch level's
final DEF has the compact derivative's recorded digest. Steps 4 and 6 had
nothing to change. Step 7 was not run, because it edits the top
``Makefile`` and needs a locked limits file of the new level, and the level
was not signed off. The scratch level was removed afterwards.

5 Notes and what was not run
============================

* ``make base-digest`` prints nothing when ``make revision`` has already
  compared the digest, so its pass is only the exit code.
* ``make base-digest-record`` rewrites the committed record. It is meant
  for the sign-off of a new base only.
* ``LATENCY_SPEF_PATTERN`` and ``HOLD_SPEF`` need the sign-off's
  extraction, which only ``make signoff`` writes. Here they read that of
  the release run of ``4db8b82``, whose layouts have the same digests.
  Without ``LATENCY_DIR`` and ``HOLD_DIR`` the results overwrite the
  finishing stage's files under ``final/``.
* The own checks read the finishing stage's extraction without a sign-off
  folder, so ``scan_enable`` gave +24.5 ps hold where the README gives
  +23.5 ps from the sign-off's.
* ``make synth TAPS=3`` was run into its own build folder so that the
  released build kept its stamps.
* Not run: ``make signoff``, ``signoff run --release`` and
  ``scripts/signoff_all.sh`` (a whole sign-off), step 7 of section 13.1,
  a new block with RTL of its own (section 3), the refit and rebuild of
  sections 5.2 (steps 4 and 5) and 6.3 (steps 3 to 5), which write the
  block's committed files, and ``HOLD_LIBS``, for which no sign-off
  Liberty was at hand.
