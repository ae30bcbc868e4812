.. ===========================================================================
.. runs.rst : table of the block's runs
.. ===========================================================================

====
Runs
====

The table lists every run of the block that decided something. Timing is at
SS in function mode, from the stage's own estimate before routing and from
extraction after it. Hold is the worst of SS and FF. Area is the cell area
without macros. A record of each run stands beside this table where the
last column names one.

.. list-table::
   :header-rows: 1
   :widths: 5 14 12 9 8 9 8 8 10 17

   * - Run
     - Commit and date
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - ``c44280a``, 12-25 00:53
     - synthesis, TAPS 2 to 5
     - -77.5
     - -975
     - not timed
     - 
     - 
     - 11,265 at TAPS 4
     - ``synthesis.rst``
   * - 2
     - ``09154ce`` with edits, 12-25 01:23
     - placement
     - +146.6
     - 0
     - -11.3, ideal clocks
     - 
     - 
     - 
     - this table
   * - 3
     - ``5f7c924`` (back-end scripts before commit), 12-25 02:25
     - finishing, extracted
     - +133.0
     - 0
     - +5.8 at FF
     - 0
     - 531
     - 
     - ``first_signoff.rst`` (layout of 12-25 01:44)
   * - 4
     - ``7fdc5aa`` with later edits, 12-25 03:56
     - finishing, partial sign-off
     - +162.0
     - 0
     - +8.7 at FF
     - 0
     - 0 (router)
     - 
     - routing, electrical and slack checks pass
   * - 5
     - ``b6c544f``, 12-25 04:35, clean checkout
     - whole sign-off
     - +162.0
     - 0
     - +8.7
     - 0
     - 124 (deck, M4.S.2)
     - 12,634
     - ``signoff_whole.rst``
   * - 6
     - ``eefd637``, 12-25 05:30
     - finishing, DRC, LVS and routing checks
     - +151.0
     - 0
     - +8.6 at FF
     - 0
     - 1 (deck, V0.M1.AUX.3)
     - 
     - ``signoff_whole.rst``, section 5
   * - 7
     - ``30f0ba1``, 12-25 05:51, clean checkout
     - whole sign-off, killed for memory after 16 checks
     - +151.0
     - 0
     - +8.6 at FF
     - 0
     - not judged
     - 
     - ``closure.rst``, section 1
   * - 8
     - ``30f0ba1`` with the long-net settings, 12-25 06:05 to 06:23
     - finishing, three settings on one placement
     - +141.4, +139.1, +140.2
     - 0
     - +8.5 to +8.6 at FF
     - 0
     - 
     - 
     - ``closure.rst``, section 3
   * - 9
     - ``555b554``, seeds 1, 2 and 3, 12-25 06:57 to 07:12
     - finishing, slack correlation
     - +101.5, +68.0, +104.0
     - 0
     - +7.5, +6.5, +8.8 at FF
     - 0
     - 
     - 
     - ``closure.rst``, section 4
   * - 10
     - ``5af3b42``, 12-25 07:57, clean checkout
     - whole sign-off, SIGNOFF PASS, then three seeds
     - +146.1
     - 0
     - +8.4
     - 0
     - 0
     - 12,617
     - ``closure.rst``, sections 4 and 6
   * - 11
     - ``13a811c``, 12-25 08:34, clean checkout
     - whole sign-off, SIGNOFF PASS, closure
     - +110.8
     - 0
     - +8.5
     - 0
     - 0
     - 12,571
     - ``closure.rst``, section 6
   * - 12
     - ``41f7f14``, 12-25 09:00, clean checkout
     - whole sign-off, SIGNOFF PASS, closure
     - +110.8
     - 0
     - +8.5
     - 0
     - 0
     - 12,571
     - ``closure.rst``, section 6
   * - 13
     - ``1cd0273``, 12-25 09:01, clean checkout
     - release 1.0: whole sign-off, then ``--release``
     - +110.8
     - 0
     - +8.5
     - 0
     - 0
     - 12,571
     - ``release_1_0.rst``
   * - 14
     - 1.1 working tree, 12-25 10:26 (the 1.1 RTL before the review's
       findings, with one SVD gate)
     - finish; sign-off power, clocks, slack and electrical (one SVD gate,
       no inferred gates; 41.15 mW)
     - +113.9
     - 0
     - +8.3
     - 0
     - 0
     - not reported
     - ``power.rst``, section 3
   * - 15
     - ``8d6debc`` (its layout), 12-25 10:50
     - whole sign-off, SIGNOFF FAIL on the pending power row and the record
       only; 39.03 mW; ``rc_correlation`` failed at 10.1% (M7)
     - +157.0
     - 0
     - +5.4
     - 0
     - 0
     - 12,322
     - ``power.rst``, section 3; ``correlation.rst``, section 7
   * - 16
     - ``56d7aa6``, 12-25 11:38, clean checkout
     - whole sign-off with ``--record``, SIGNOFF PASS, every own check
       passed; 39.13 mW
     - +115.8
     - 0
     - +7.8
     - 0
     - 0
     - 12,337
     - ``release_1_1.rst``
   * - 17
     - ``76d51a3``, 12-25 12:02, clean checkout
     - first release run of 1.1: whole sign-off, then ``--release``, both
       SIGNOFF PASS; ``make check`` failed at this commit on two floorplan
       guards
     - +115.8
     - 0
     - +7.8
     - 0
     - 0
     - 12,337
     - ``release_1_1.rst``
   * - 18
     - ``20e62d0``, 12-25 12:54, clean checkout
     - release 1.1: whole sign-off, then ``--release``, both SIGNOFF PASS;
       39.13 mW
     - +115.8
     - 0
     - +7.8
     - 0
     - 0
     - 12,337
     - ``release_1_1.rst``
   * - 19
     - ``20e62d0``, 12-25 14:09, release 1.1 build
     - release 1.1's routed layout timed at 1000 ps on the sign-off's
       extraction, no layout step (run R11 of ``speed.rst``)
     - -61.4
     - -5,256
     - --
     - --
     - --
     - 12,337
     - ``speed.rst``, section 1.1
   * - 20
     - ``a49e29d``, 12-25 13:57
     - release 1.1's netlist laid out at 1000 ps (run S1); sign-off
       ``slack`` +74.2 ps
     - +66.3
     - 0
     - +7.4
     - 0
     - 0
     - 12,404
     - ``speed.rst``, section 1.2
   * - 21
     - ``a49e29d``, 12-25 13:58
     - synthesis at 1000 ps (run S2); sign-off ``slack`` +76.5 ps;
       ``scan_enable`` failed by one hold miss
     - +63.7
     - 0
     - +8.6
     - 0
     - 0
     - 12,456
     - ``speed.rst``, section 2.1
   * - 22
     - ``c55bddf``, 12-25 14:13
     - scan enable hold repair after the tree (run S3); sign-off
       ``slack``, ``electrical`` and ``clocks`` passed, setup +77.8 ps
     - +64.8
     - 0
     - +8.1
     - 0
     - 0
     - 12,469
     - ``speed.rst``, section 2.2
   * - 23
     - ``c55bddf``, 12-25 14:18, seeds 2 and 3
     - margin round 1; seed 2 failed ``slack_correlation`` on the
       placement margin at two clock-gate enables
     - --
     - 0
     - --
     - 0
     - 0
     - --
     - ``correlation.rst``, section 9
   * - 24
     - ``e9dfdea``, 12-25 14:26, seeds 1 to 3
     - margin round 2 (135, 20, 20 ps); seeds 2 and 3 failed
       ``slack_correlation``
     - +86.5
     - 0
     - +7.2
     - 0
     - 0
     - 12,424 to 12,537
     - ``correlation.rst``, section 9
   * - 25
     - ``34439c9``, 12-25 14:35, seeds 1 to 3
     - margin round 3 (80, 30, 35 ps) with the clock gates' lead at
       placement; all three passed ``slack_correlation``; seed 1 drew
       40.41 mW
     - +69.7
     - 0
     - +7.5
     - 0
     - 0
     - 12,424 to 12,463
     - ``correlation.rst``, section 9
   * - 26
     - ``34439c9`` with a 15 ps skew bound, 12-25 14:44
     - tree experiment (run T15): 40.84 mW, clock power +0.41 mW; not
       kept
     - +83.0
     - 0
     - +7.0
     - 0
     - 0
     - 12,485
     - ``speed.rst``, section 2.4
   * - 27
     - ``f6e1bfa``, 12-25 14:51, clean checkout
     - whole sign-off with ``--record`` at 1000 ps, SIGNOFF PASS, every own
       check passed; 40.41 mW
     - +84.5
     - 0
     - +8.0
     - 0
     - 0
     - 12,435
     - ``release_1_2.rst``
   * - 28
     - ``542b043``, 12-25 15:26, clean checkout
     - release 1.2: whole sign-off, then ``--release``, both SIGNOFF PASS;
       every stage equal to run 27
     - +84.5
     - 0
     - +8.0
     - 0
     - 0
     - 12,435
     - ``release_1_2.rst``
   * - 29
     - scratch from the release 1.2 placement, 12-25 17:25
     - first base with spare cells, to finish
     - +94.2
     - 0
     - +5.7
     - 0
     - 0
     - 
     - ``spares.rst``
   * - 30
     - ``d2150f2``, 12-25 17:58, clean checkout
     - release 1.3 base: whole sign-off of ``bft`` (SIGNOFF PASS), own checks; digest recorded
     - +103.5
     - 0
     - +6.6
     - 0
     - 0
     - 12,645
     - ``spares.rst``
   * - 31
     - scratch from run 30, 12-25 18:25
     - base with placement seed 2: ``make base-digest`` fails as it should
     - +66.6
     - 0
     - +7.8
     - 0
     - 0
     - 
     - ``spares.rst``
   * - 32
     - ``70d93e3``, 12-25 18:44, clean checkout
     - release 1.3 record: ``bft`` and ``bft_rev1`` SIGNOFF PASS with ``--record``, every own check of both
     - +105.0
     - 0
     - +6.6
     - 0
     - 0
     - 12,645
     - ``release_1_3.rst``
   * - 33
     - ``5f22a2d``, 12-25 19:30, clean checkout
     - release 1.3: whole sign-off of ``bft`` and ``bft_rev1``, then ``--release`` on both, all SIGNOFF PASS; every stage equal to run 32
     - +105.0
     - 0
     - +6.6
     - 0
     - 0
     - 12,645
     - ``release_1_3.rst``
   * - 34
     - ``4f7dfe1``, 12-25 21:15, clean checkout
     - base and metal revision 1 rebuilt with a set-up folder of their own: released digests 6 of 6 equal
     - +95.2
     - 0
     - +7.6
     - 0
     - 0
     - 12,645
     - ``derivative.rst``
   * - 35
     - scratch from run 34, 12-25 21:37
     - base with placement seed 2: ``make released-digests`` fails (4 of 6) as it should
     - 
     - 
     - 
     - 0
     - 0
     - 
     - ``design_review.rst``
   * - 36
     - ``6e103a4``, 12-25 21:19, working tree
     - derivative, attempt 1 (the block's layer RC): finish, own checks, sign-off all but ``record``
     - +90.7
     - 0
     - +8.5
     - 0
     - 0
     - 12,618
     - ``derivative.rst``
   * - 37
     - ``cb83314``, 12-25 21:46, working tree
     - derivative, attempt 2 (own layer RC): finish, correlation checks; seeds 2 and 3 for the margins
     - +80.0
     - 0
     - +6.7
     - 0
     - 0
     - 
     - ``derivative.rst``, ``correlation.rst``
   * - 38
     - ``7c7c99a``, 12-25 22:04, clean checkout
     - release 1.4 record: ``bft``, ``bft_rev1`` and ``bft_c`` SIGNOFF PASS with ``--record``, every own check of the three, digests 6 of 6
     - +87.4
     - 0
     - +6.7
     - 0
     - 0
     - 12,624
     - ``release_1_4.rst``
   * - 39
     - ``a1bc450``, 12-25 23:10, clean checkout
     - release 1.4: whole sign-off of ``bft``, ``bft_rev1`` and ``bft_c``, then ``--release`` on the three, all SIGNOFF PASS; every stage equal to run 38
     - +87.4
     - 0
     - +6.7
     - 0
     - 0
     - 12,624
     - ``release_1_4.rst``
   * - 40
     - ``13303ee`` with the SDCs of ``15215be``, 12-26 01:29
     - wide-store derivative, attempt 1 (shared channel, the compact derivative's layer RC, 8 threads): sign-off of every check but power, ir and record
     - +100.7
     - 0
     - +8.0
     - 0
     - 0
     - 12,601
     - ``wide_store.rst``
   * - 41
     - scratch copy of ``13303ee``, 12-26 01:26
     - one channel a macro, to global route (density guard and spare reach raised in the copy): 1 track of overflow
     - +67.1 (grt)
     - 0
     - +8.5 (grt)
     - 1
     - 
     - 
     - ``wide_store.rst``
   * - 42
     - ``f15262d``, 12-26 02:17
     - wide-store derivative, attempt 2 (own layer RC, spare reach from the macro's edge): sign-off of every check, open on power, ir and the power goal
     - +55.3
     - 0
     - +8.1
     - 0
     - 0
     - 12,567
     - ``wide_store.rst``, ``correlation.rst``
   * - 43
     - ``fe365f0``, 12-26 02:33, clean checkout
     - release 1.5 candidate record: ``bft``, ``bft_rev1`` and ``bft_c`` SIGNOFF PASS, ``bft_cw`` SIGNOFF OPEN (power, ir, goals), every own check of the four, digests 9 of 9; ``bft_cw`` equal to run 42
     - +55.3
     - 0
     - +8.1
     - 0
     - 0
     - 12,567
     - ``release_1_5.rst``
   * - 44
     - ``ad5a44c``, 12-26 03:52, clean checkout
     - release 1.5 candidate: whole sign-off of the four levels, ``bft``, ``bft_rev1`` and ``bft_c`` SIGNOFF PASS, ``bft_cw`` SIGNOFF OPEN (power, ir, goals), digests 9 of 9; both derivatives equal to run 43
     - +55.3
     - 0
     - +8.1
     - 0
     - 0
     - 12,567
     - ``release_1_5.rst``
   * - 45
     - ``4b4387f``, 12-26 05:29, run 43's build
     - sign-off of ``bft_cw``'s run 43 layout with the corrected limits: every item of power, ir and the power goal passing (39.39 mW, 0.697% and 0.470%), open rows still listed
     - +55.3
     - 0
     - +8.1
     - 0
     - 0
     - 12,567
     - ``release_1_5.rst``
   * - 46
     - ``b1e8daf``, 12-26 05:59, clean checkout
     - release 1.5 record: SIGNOFF PASS on ``bft``, ``bft_rev1``, ``bft_c`` and ``bft_cw``, every own check of the four, digests 9 of 9; ``bft_cw`` equal to run 43
     - +55.3
     - 0
     - +8.1
     - 0
     - 0
     - 12,567
     - ``release_1_5.rst``
   * - 47
     - ``4db8b82``, 12-26 07:45, clean checkout
     - release 1.5: whole sign-off of the four levels and ``signoff run --release`` on each, SIGNOFF PASS on all eight, every own check, digests 12 of 12; layouts and figures equal to run 46
     - +55.3
     - 0
     - +8.1
     - 0
     - 0
     - 12,567
     - ``release_1_5.rst``
   * - 48
     - ``ff57f40`` to ``9a00442``, 12-26 10:34, clean clone
     - every command of the README and the flow document but ``make signoff``: the four levels to their views, metal revision 1's views, lockstep, proofs; digests 12 of 12; ``tests/formal/run.sh`` fails on its undecided miter of mutant 93 as documented
     -
     -
     -
     -
     -
     -
     - ``new_user.rst``
   * - 49
     - ``ca564d1`` on run 47's build, 12-26 11:32
     - function checks of the four levels with the orders testbench (``--only function``): design, bench, coverage, gatesim and mutants pass on each; recorded figures unchanged
     -
     -
     -
     -
     -
     -
     - ``release_1_5.rst``
   * - 50
     - ``18094c0``, 12-26 19:44, own build folder
     - ``signoff run signoff/bft_rev1.toml --only coverage`` on metal revision 1's sources without the sample reset mend: SIGNOFF FAIL on ``reset_hold`` (field still in collection at edge 0 of setting 0)
     -
     -
     -
     -
     -
     -
     - ``release_1_6.rst``
   * - 51
     - ``779b41b``, 12-26 19:47, build folder of the layout stages
     - release 1.6 record: SIGNOFF PASS on ``bft``, ``bft_rev1``, ``bft_c`` and ``bft_cw``; metal revision 1 with 153 nets routed again (bound 162); ``bft_c`` +76.2 ps and ``bft_cw`` +73.1 ps laid out again; every own check but metal revision 1's ``slack_correlation``, which crashed and passes with ``52bcc49``; digests 6 of 12 against the 1.5 record; figures of ``bft_rev1``
     - +104.2
     - 0
     - +6.6
     - 0
     - 0
     - 12,645
     - ``release_1_6.rst``
   * - 52
     - ``23d7509``, 12-26 21:50, clean clone
     - CI with an empty ``HOME``: ``check: 20 passed, 0 failed`` in 14.5 minutes beside the release run, metal revision 1's coverage with ``reset_hold`` included
     -
     -
     -
     -
     -
     -
     - ``release_1_6.rst``
   * - 53
     - ``b06a14e``, 12-26 21:42, clean checkout
     - release 1.6: ``make signoff`` from an empty build folder, SIGNOFF PASS on the four levels, 41 own checks, digests 12 of 12, figures equal to run 51; ``signoff run --release`` SIGNOFF PASS on ``bft`` and ``bft_rev1``, not run on ``bft_c`` and ``bft_cw``
     - +104.2
     - 0
     - +6.6
     - 0
     - 0
     - 12,645
     - ``release_1_6.rst``
