.. ===========================================================================
.. correlation.rst : layer RC and stage margins against extraction
.. ===========================================================================

==================================
Correlation with the routed block
==================================

1 Design
========

Every stage before extraction times the block with the wire resistance and
capacitance per um of each layer, and the resistance of each via, from the
layer RC of the technology set-up. Placement, clock tree and global route
each repair setup to a written margin above zero, which must cover the
miscorrelation of that stage's estimate against the routed, extracted
result. The specification asks for the layer RC of M2 to M7 within 10 % of
extraction and for the 200 worst routed, extracted setup endpoints within
the global-route margin of their global-route estimate. ``make
rc_correlation`` and ``make slack_correlation`` measure both and print every
figure below.

The set-up now takes the layer RC from ``flow/setup/layer_rc_fitted.tcl``,
which ``scripts/check_rc_correlation.py`` wrote from a routed run, in place
of the values that ``flow/setup/platform.py`` works out from the kit's
extraction rules. ``LAYER_RC_FITTED`` names the file, and an empty value
goes back to the rules. No cell list or design rule changes with it.

2 Runs
======

Four whole runs were made, from synthesis to finishing, with ``make finish
BUILD_DIR=build/corr/<run>`` on 4 threads, each in about five minutes. Each
used a clean export of commit ``5f7c924`` with the files named in the table
laid over it, so that no uncommitted edit entered it. All were made on
2026-12-25.

=========== ===================================================== ==========
Run         Files over ``5f7c924``                                Finished
=========== ===================================================== ==========
corr/raw    none (layer RC from the extraction rules)             02:35
corr/fit    set-up with the layer RC fitted on corr/raw, no vias  02:47
corr/vias   set-up with layer and via RC fitted on corr/fit       02:56
corr/final  corr/vias and the margin files with their reasons     03:12
=========== ===================================================== ==========

The margin values of every run are those of the commit (placement 60 ps,
clock tree 20 ps, global route 20 ps). The margin files of corr/final differ
from the ones now kept only in their comments, which name both runs. The
flow is not repeatable to the last cell, so corr/vias and corr/final are two
layouts of the same inputs.

The table gives the block as each run left it, at SS in function mode from
the finishing stage's extraction.

=========== ========= ======== ========= ============ ============
Run         WNS (ps)  TNS (ps) Hold (ps) Route DRC    Area (um2)
=========== ========= ======== ========= ============ ============
corr/raw    98.6      0        6.1       531          19,851
corr/fit    115.5     0        6.1       531          19,849
corr/vias   105.1     0        7.3       531          20,041
corr/final  99.7      0        6.0       531          19,937
=========== ========= ======== ========= ============ ============

Hold is the worst of SS and FF. Every run left the same 531 detailed-route
violations, and extraction stopped on no net of any of them.

3 Layer RC
==========

3.1 Method
----------

The routed database is written as DEF and extracted with the kit's rules
once as they are, and once more for each metal level with every table of
that level scaled by two (coupling, fringe and resistance). The change of a
net's extracted capacitance (to ground and to other nets together, as the
timer counts it) and of the sum of its resistors is that level's share of
the net. Summed over every routed net on the default rule and divided by the
layer's routed length from the DEF, the shares give each layer's
capacitance and resistance per um. Capacitance that couples a wire to
another layer counts on the layer whose rules price it. The resistance that
is left of a net after its layers' shares belongs to its vias, and a
least-squares fit on the via count of each cut layer gives the resistance
of one via there.

No net is chosen or weighed and no model is fitted for the layers, so the
result does not rest on a sample. The earlier fit, a regression of each
net's total on its length per layer, moved by up to 12 % with its choice of
nets and terms. The check fails unless the layers' shares add up to the
whole extraction within 1 % and the via fit reaches r2 0.99. On the four runs the shares came to 0.17 to 0.18 % under the
whole and the via fit to r2 0.99992 to 0.99999. Two halves of the nets,
drawn by name, gave every layer's capacitance within 1 % of the whole block
on every run. Nets under 10 um differ by up to 15 % on M5 and M6 and by up
to 45 % on M7, where they hold little of the layer's wire.

The table compares the two methods on corr/raw.

=====  =================  ==================  ======
Layer  Regression         Layer shares        Diff
       (fF/um)            (fF/um)
=====  =================  ==================  ======
M2     0.1901             0.1973              -3.6 %
M3     0.1466             0.1426              +2.8 %
M4     0.1432             0.1477              -3.1 %
M5     0.1370             0.1383              -0.9 %
M6     0.1542             0.1485              +3.8 %
M7     0.1291             0.1295              -0.4 %
=====  =================  ==================  ======

3.2 Result
----------

Before the fit the layer RC came from the rules alone, which take each layer
between full metal below and above, with neighbours at minimum spacing and
one track away. The table gives it against extraction of corr/raw, the
difference being relative to extraction.

=====  ===========  ===========  ======  =========  =========  =======
Layer  R used       R extracted  Diff    C used     C extr.    Diff
       (kohm/um)    (kohm/um)            (fF/um)    (fF/um)
=====  ===========  ===========  ======  =========  =========  =======
M2     2.971e-02    2.920e-02    +1.7 %  0.1349     0.1973     -31.6 %
M3     3.129e-02    3.103e-02    +0.8 %  0.1410     0.1426     -1.1 %
M4     1.804e-02    1.796e-02    +0.4 %  0.1658     0.1477     +12.3 %
M5     1.899e-02    1.894e-02    +0.3 %  0.1670     0.1383     +20.7 %
M6     1.188e-02    1.187e-02    +0.1 %  0.1561     0.1485     +5.1 %
M7     1.251e-02    1.249e-02    +0.1 %  0.1722     0.1295     +32.9 %
=====  ===========  ===========  ======  =========  =========  =======

``rc_correlation`` failed on M2, M4, M5 and M7. M2 is denser than the rules
assume and M4, M5 and M7 sparser. Extraction put 64 % of all net resistance
in vias, which the layer RC had none of.

The fit of corr/raw was taken into the set-up for corr/fit, and the check
then passed at 1.5 %. The fit of corr/fit, now with the vias, is the one in
``flow/setup/layer_rc_fitted.tcl``. The table gives it against extraction
of corr/final.

=====  ===========  ===========  ======  =========  =========  =======
Layer  R used       R extracted  Diff    C used     C extr.    Diff
       (kohm/um)    (kohm/um)            (fF/um)    (fF/um)
=====  ===========  ===========  ======  =========  =========  =======
M2     2.920e-02    2.921e-02    -0.0 %  0.1975     0.1963     +0.6 %
M3     3.103e-02    3.105e-02    -0.1 %  0.1435     0.1432     +0.2 %
M4     1.796e-02    1.797e-02    -0.1 %  0.1485     0.1453     +2.2 %
M5     1.894e-02    1.896e-02    -0.1 %  0.1404     0.1364     +2.9 %
M6     1.186e-02    1.187e-02    -0.1 %  0.1506     0.1543     -2.4 %
M7     1.249e-02    1.250e-02    -0.1 %  0.1298     0.1286     +0.9 %
=====  ===========  ===========  ======  =========  =========  =======

The via resistance in use is given below with the fit of corr/final.

=========  ========  =============  ========
Cut layer  Used      Extracted      Vias
           (ohm)     (ohm)
=========  ========  =============  ========
V1         27.70     27.72          277,565
V2         27.83     27.81          340,307
V3         27.82     27.83          74,558
V4         20.80     20.80          21,537
V5         20.88     20.89          8,336
V6         15.60     15.59          3,478
=========  ========  =============  ========

``rc_correlation`` passes on corr/vias at 2.4 % and on corr/final at 2.9 %::

    ok   closure    layer shares sum to 77389.6 fF of 77526.5 fF (-0.18 %, limit 1 %)
    ok   via fit    6 cut layers, rank 6, r2 0.99999, rms 0.87 ohm
    ok   M5          1.89361e-02  1.89603e-02    -0.1%  1.40436e-01  1.36427e-01    +2.9%  (64372 um)
    rc_correlation: PASS largest difference 2.9 % on M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 (limit 10 %)

3.3 Seen to fail
----------------

On corr/fit the check passed at 0.0 % with its own fitted file as the layer
RC, and with the M4 capacitance of that file raised 15 % it printed ``FAIL
M4 ... +15.0%`` and ``rc_correlation: FAIL largest difference 15.0 %``. An
early version that read only the first metal level of the rules failed on
closure (``-99.71 %``) instead of printing a result.

4 Stage margins
===============

4.1 Method
----------

The 200 worst setup endpoints of the routed, extracted block (func mode, SS
corner) are timed again with the estimate that each stage repairs against:
placement parasitics and ideal clocks for placement, placement parasitics
and the built tree for the clock tree, and global-route parasitics for
global route. The difference d is the estimated slack less the routed slack, so a
positive d is an optimistic estimate that the stage margin must cover.

Each estimate is taken on its own stage's database. Placement and clock tree
are also timed on the routed netlist. Between those stages and routing the
repairs resize cells on paths that meet their margins, trading slack for
area (on corr/vias the global-route repair resized 1,699 cells, 1,450 of
them down), so on the stage's own database d holds that trade as well as
the error of the estimate. On the routed netlist the cells
are the same on both sides and d is the error of the estimate alone, which
is what a margin must cover, since a later repair spends only slack above
its own margin. The global-route stage is followed by no resizing, so its
own database serves. ``slack_correlation`` holds each endpoint within the
global-route margin of its global-route estimate, and the placement and
clock-tree margins at or above the largest d of their estimates on the
routed netlist.

A margin is the mean of d plus three standard deviations, or the worst d
(on the optimistic side, and on both sides for global route), whichever is
larger, rounded up to 5 ps. It is taken over corr/vias and corr/final
together, the two layouts made with the layer RC in use.

4.2 Result
----------

The table gives d over the 200 endpoints of each run, in ps.

==========  ===================  =====  ====  ======  =====  ========
Run         Estimate             Mean   SD    Min     Max    Mean+3SD
==========  ===================  =====  ====  ======  =====  ========
corr/raw    placement, stage     17.4   21.8  -36.1   72.4   82.7
corr/raw    placement, routed    29.5   10.6  6.1     58.5   61.2
corr/raw    clock tree, stage    8.5    5.2   -4.0    22.2   24.0
corr/raw    clock tree, routed   8.8    5.0   -3.3    22.1   23.8
corr/raw    global route         11.9   3.9   4.1     23.5   23.6
corr/fit    placement, routed    30.2   9.6   8.6     50.5   59.2
corr/fit    clock tree, routed   7.2    6.8   -7.6    25.3   27.7
corr/fit    global route         5.3    3.9   -4.2    15.6   17.0
corr/vias   placement, stage     72.3   22.1  -16.9   122.2  138.5
corr/vias   placement, routed    27.0   9.8   6.8     53.1   56.5
corr/vias   clock tree, stage    45.2   27.3  -55.8   99.7   127.0
corr/vias   clock tree, routed   4.8    4.4   -13.4   15.3   18.1
corr/vias   global route         -2.2   3.4   -12.9   9.5    8.1
corr/final  placement, stage     41.6   23.3  -30.4   121.3  111.4
corr/final  placement, routed    27.7   11.7  1.8     51.6   63.0
corr/final  clock tree, stage    6.2    6.1   -6.5    25.6   24.5
corr/final  clock tree, routed   5.4    4.8   -6.9    17.1   19.9
corr/final  global route         -2.8   4.4   -19.3   7.0    10.3
==========  ===================  =====  ====  ======  =====  ========

With the layer RC from the rules the global-route estimate was 11.9 ps
optimistic on average and four endpoints lay outside the 20 ps margin. The
fitted layer RC halved that bias, and the via resistance took out the rest.
On corr/vias and corr/final the estimate is 2 to 3 ps pessimistic, and no
endpoint lies outside 20 ps::

    info miscorrelation groute stage                  200      -2.8     4.4    -19.3      7.0      10.3     19.3       20.0
    ok   margin cts                                   20 ps against the largest optimistic difference +17.1 ps on the routed netlist
    slack_correlation: PASS largest difference -19.3 ps at u_corr.g_chain[2].u_chain.g_lane[0].u_lane.group_sum_i[10]$_DFF_P_/D (global-route margin 20 ps, 200 endpoints), 0 failed

The placement estimate stays about 27 ps optimistic, mostly from the
tree's latency under OCV, which ideal clocks do not see. On the stage's own
database placement and clock tree swing widely from run to run (the
clock-tree mean from 6.2 to 45.2 ps), with how much slack the later repairs
spent on area.

4.3 Margins
-----------

The table gives each margin from corr/vias and corr/final together (400
endpoint samples).

============  =====  ====  ========  ======  ========  ======
Stage         Mean   SD    Mean+3SD  Worst   Margin    Before
              (ps)   (ps)  (ps)      (ps)    (ps)      (ps)
============  =====  ====  ========  ======  ========  ======
Placement     27.4   10.8  59.8      +53.1   60        60
Clock tree    5.1    4.6   19.0      +17.1   20        20
Global route  -2.5   3.9   9.3       -19.3   20        20
============  =====  ====  ========  ======  ========  ======

No margin had to grow. The placement margin was a starting value and is now
measured. The clock-tree margin would have had to grow to 30 ps without the
via resistance (corr/fit, worst +25.3 ps). ``block/bft/margins.tcl`` and
``block/bft/margins_backend.tcl`` give each value with its measurement.

4.4 Seen to fail
----------------

On corr/vias the check failed with the global-route margin set to 10 ps
(three endpoints outside it, ``global-route margin 10 ps``) and with the
placement margin set to 50 ps (``FAIL margin place 50 ps against the
largest optimistic difference +53.1 ps``). With the margins in use the same
run passes. On corr/raw it fails, on four endpoints beyond 20 ps and on
the clock-tree margin.

5 At the closure commit
=======================

The sections above record the first fit, on commit ``5f7c924``. This
section gives the same measurements on the closure run of commit
``41f7f14`` (record *Closure*, section 6), whose layout rests on the fitted
layer RC of section 3 (``block/bft/layer_rc_fitted.tcl``).

5.1 Layer RC against extraction
-------------------------------

``rc_correlation`` fitted each layer's R and C per um and each via's
resistance to the kit's extraction of the routed closure layout and
compared them with the values in use. Vias held 64.5% of all net
resistance (20,376.7 of 31,615.5 kohm), and the via fit reached r2 0.99997.

=====  ==========  ===========  =======  ==========  ===========  =======  =========
Layer  R in use    R fitted     Diff     C in use    C fitted     Diff     Length
       (kohm/um)   (kohm/um)             (fF/um)     (fF/um)               (um)
=====  ==========  ===========  =======  ==========  ===========  =======  =========
M2     2.91993e-2  2.91364e-2   +0.2 %   0.197509    0.197742     -0.1 %   87,526
M3     3.10317e-2  3.10036e-2   +0.1 %   0.143462    0.139945     +2.5 %   143,562
M4     1.79550e-2  1.79642e-2   -0.1 %   0.148517    0.147203     +0.9 %   87,459
M5     1.89361e-2  1.89579e-2   -0.1 %   0.140436    0.142944     -1.8 %   78,531
M6     1.18638e-2  1.18687e-2   -0.0 %   0.150565    0.151634     -0.7 %   60,951
M7     1.24910e-2  1.25240e-2   -0.3 %   0.129805    0.138314     -6.2 %   36,276
=====  ==========  ===========  =======  ==========  ===========  =======  =========

Every layer lies within the 10% target, and the largest difference is the
capacitance of M7 (6.2%). Since the first fit, M7 also carries long nets
that the global-route stage holds to M4 to M7. The fitted file was left as
it is, because it passes.

5.2 Stage margins
-----------------

The margins were measured again on three seeds of each of three commits and
set by their written rule (record *Closure*, section 4): placement 70 ps,
clock tree 30 ps and global route 30 ps, with the hold margins of 10 and
5 ps unchanged.

5.3 The 200 worst endpoints
---------------------------

On the closure layout every one of the 200 worst routed endpoints lies
within the 30 ps global-route margin of its estimate. The table gives the
estimate less the routed slack in ps.

===========================  =========  ======  ====  ======  ======  ========  ======
Estimate                     Endpoints  Mean    SD    Min     Max     Mean+3SD  Margin
===========================  =========  ======  ====  ======  ======  ========  ======
placement, stage netlist     200        +22.9   18.0  -20.8   +81.2   +76.9
clock tree, stage netlist    200        -0.3    20.2  -61.7   +48.2   +60.3
global route                 200        -3.9    3.4   -10.7   +2.9    +6.2      30
placement, routed netlist    200        +26.0   12.7  +3.2    +57.5   +64.2     70
clock tree, routed netlist   200        +4.2    4.0   -10.3   +13.9   +16.2     30
===========================  =========  ======  ====  ======  ======  ========  ======

The estimates on the stages' own netlists include the later repairs, and
the margins are held against those on the routed netlist.

6 Open points
=============

The points below were written on the first fit. The first and the third
were settled at the closure (section 5, and the record *Closure*, section
4), and the last concerns those runs alone.

* The runs are of commit ``5f7c924``. Changes to the floorplan, pins,
  clock tree, routing and finishing that are not in it will move every
  figure here, and both checks must run again on the block's own build
  once they are in.
* The worst routed endpoint meets by about 100 ps, so no stage repaired
  setup near its margin, and the 200 endpoints are paths that no repair
  held at the margin. A tighter block must measure again.
* The global-route estimate reached -19.3 ps on corr/final, at the
  correlator lanes' ``group_sum_i[10]``, which were also the worst on
  corr/vias. A later layout can pass 20 ps there, and the margin will then
  have to grow.
* Only function mode at SS was measured. Shift mode and the other corners
  were not.
* The 14 to 16 clock nets on a non-default rule are left out of the fit.
  The clock estimate takes the mean of M5 and M6, whose fit holds signal
  wires at default spacing.
* Every run left 531 detailed-route violations.

7 Release 1.1
=============

7.1 Layer RC
------------

``rc_correlation`` on the first 1.1 candidate layout (the layout of commit
``8d6debc``, seed 1) failed on one layer. The M7 capacitance fitted to
extraction was 1.44441e-1 fF/um against 1.29805e-1 in use (-10.1%, limit
10%), with every other layer and via within 2.7%. M7 carried 32,748 um of
wire against 36,276 um at release 1.0, and its pieces under 10 um, whose
capacitance per um lies 25.4% above the layer's mean, weighed more. The
fitted file of that run replaced ``block/bft/layer_rc_fitted.tcl`` (commit
``e9ff270``), as the flow document's refitting procedure says, and every
stage was rebuilt. On the new layout the check passed with its largest
difference at 2.6% (M7 capacitance, 30,489 um), vias 63.8% of all net
resistance and a via fit of r2 0.99999.

=====  ===========  ===========  =======  ===========  ===========  =======  =========
Layer  R in use     R fitted     Diff     C in use     C fitted     Diff     Length
       (kohm/um)    (kohm/um)             (fF/um)      (fF/um)               (um)
=====  ===========  ===========  =======  ===========  ===========  =======  =========
M2     2.91287e-2   2.91473e-2   -0.1 %   0.196919     0.197290     -0.2 %   85,454
M3     3.10072e-2   3.10117e-2   -0.0 %   0.139722     0.141069     -1.0 %   142,634
M4     1.79631e-2   1.79685e-2   -0.0 %   0.146620     0.146890     -0.2 %   89,787
M5     1.89515e-2   1.89573e-2   -0.0 %   0.144286     0.146277     -1.4 %   77,313
M6     1.18679e-2   1.18687e-2   -0.0 %   0.150123     0.153114     -2.0 %   60,547
M7     1.24980e-2   1.24973e-2   +0.0 %   0.144441     0.140814     +2.6 %   30,489
=====  ===========  ===========  =======  ===========  ===========  =======  =========

7.2 Stage margins
-----------------

The stage margins were measured by their written rule on the three layouts
of each candidate, drawn with placement seeds 1, 2 and 3 (``make finish
BUILD_DIR=build/s2 PLACE_SEED=2`` and so on), each followed by ``make
slack_correlation``. ``scripts/margin_rule.py`` pooled the 600 differences
of each stage (ps). Round 4 is the first candidate (``8d6debc``), whose
layer RC failed, and round 5 the candidate with the refitted layer RC
(``e9ff270``).

===========================  =============================  =============================  ======
Estimate against routed      Round 4 (``8d6debc``)          Round 5 (``e9ff270``)          In use
===========================  =============================  =============================  ======
placement, routed netlist    +30.4 +/- 10.3, max +65.7,     +31.6 +/- 12.3, max +55.4,     70
                             mean + 3 SD 61.2, rule 70      mean + 3 SD 68.6, rule 70
clock tree, routed netlist   +0.1 +/- 8.5, max +14.2,       +0.7 +/- 8.9, max +17.6,       30
                             mean + 3 SD 25.6, rule 30      mean + 3 SD 27.4, rule 30
global route                 -4.9 +/- 3.5, worst -20.5,     -4.0 +/- 5.0, worst -29.5,     30
                             mean + 3 SD 5.6, rule 25       mean + 3 SD 11.1, rule 30
===========================  =============================  =============================  ======

Each rule lies at or under the margin in use, so the margins of release 1.0
stay. All six layouts passed ``slack_correlation``. In round 5 the worst
global-route differences were -29.5, -14.2 and -13.1 ps; the first, at
``u_result.res_data[61]``, is pessimistic (the estimate read 108.1 ps
against 137.6 ps routed) and lies 0.5 ps inside the margin. The worst hold
at FF in the flow's own timing fell from 10.0 ps after the clock tree to
7.9, 7.2 and 8.4 ps on the finished layouts of round 5, within the tree's
hold margin of 10 ps, and by at most 1.0 ps from global route, within its
margin of 5 ps.

8 Release 1.2: the result register's global-route estimate
=============================================================

On the release build of 1.1 the largest global-route difference of
``slack_correlation`` was -29.5 ps at ``u_result.res_data[61]$_DFFE_PP_/D``
(estimate 108.1 ps, routed 137.6 ps), 0.5 ps inside the 30 ps margin. The
estimate was pessimistic. This section traces that difference. It arises
where the detailed router laid the wires of three nets on other layers than
their guides, not in the estimate, so the flow was left unchanged.

8.1 Method
----------

The path into the endpoint was reported on the global-route database with
the global-route estimate and on the finished database with the finishing
stage's SS SPEF, in function mode at SS with the release's own SDC
(``clk_core`` at 1176 ps). ``scripts/groute_layer_probe.tcl`` times both
as the check does and writes the estimate's SPEF. It gave the check's slack
on all 200 endpoints on both databases, to 0.001 ps.
``scripts/spef_net_path.py`` gives a net's capacitance and resistance and
the resistance from its driver to one load, and ``scripts/guide_layers.py`` the wire per layer in the guides
and in the routed DEF. ``scripts/slack_differences.py`` sums the 200
endpoints. The global-route run was::

    PROBE_DB=<build>/bft/groute/bft.odb PROBE_SDC=<build>/bft/final/bft_func.sdc \
    PROBE_ENDPOINTS=<build>/checks/slack_correlation/final.txt PROBE_OUT=est.txt \
    PROBE_SPEF=est.spef PROBE_PATH='u_result.res_data[61]$_DFFE_PP_/D' \
    make --eval 'probe: ; $(CHECK_LAYOUT_ENV) $(CHECK_LAYOUT_RUN) scripts/groute_layer_probe.tcl' \
        probe BUILD_DIR=<build>

For the routed side ``PROBE_DB`` names the finished database and
``PROBE_ROUTED_SPEF`` its SS SPEF.

8.2 The path
------------

The path starts at the input ``res_ready``, whose delay refers to a
register's clock, and runs through the input buffer, a hold buffer and six
gates of the result control to ``rebuffer1585``. Its net ``net1585`` has 54
loads in the result multiplexer (pin B1 or C2 of OA332x1 and OA22x2 cells),
and two OA332x1 stages of bit 61 follow. Every cell of the data and clock
paths is the same cell and size in both databases. The table gives each part's delay and its share of the
difference, positive where the estimate is slower.

=========================================  ===========  ========  ==========
Part of the path                           Global       Routed    Share
                                           route (ps)   (ps)      (ps)
=========================================  ===========  ========  ==========
Launch clock less capture clock            -1128.0      -1129.6   +1.6
``res_ready`` to ``rebuffer1585/A``        225.0        222.6     +2.4
``rebuffer1585`` (BUFx6f)                  36.8         46.3      -9.5
``net1585`` to ``u_result._0946_/B1``      34.2         15.9      +18.3
``u_result._0946_`` (OA332x1)              80.3         71.3      +9.0
Net ``u_result._0546_``                    3.5          1.9       +1.5
``u_result._0947_`` (OA332x1) and net      75.7         69.7      +6.0
Last two gates and setup                   59.5         59.4      +0.1
Total                                                             +29.5
=========================================  ===========  ========  ==========

``net1585`` and the two multiplexer stages after it hold 25.3 ps. The
estimate's slew at ``u_result._0946_/B1`` is 131.3 ps against 101.7 ps
routed, and the two OA332x1 outputs carry 5.86 and 4.30 fF against 4.70
and 3.75 fF. The buffer's own delay is shorter in the estimate, because the
resistance in front of the loads hides part of their capacitance from it.

8.3 The nets
------------

The table gives the three nets in the estimate and in the finishing
stage's extraction. The path resistance is that from the driver to the
load on the path.

===================  ==========  ==========  ==========  ==========  ==========  ==========
Net                  C estimate  C routed    R estimate  R routed    Path R      Path R
                     (fF)        (fF)        (ohm)       (ohm)       estimate    routed
===================  ==========  ==========  ==========  ==========  ==========  ==========
``net1585``          12.08       12.16       5,975       6,098       1,523       693
``u_result._0546_``  5.33        4.17        1,018       725         1,018       725
``u_result._0547_``  3.70        3.15        558         625         558         625
===================  ==========  ==========  ==========  ==========  ==========  ==========

The estimate prices ``net1585`` within 2 % of extraction in total, since
the layer and via RC are fitted, but it places the resistance in front of
the loads. The table gives each net's wire per layer in um, in the guides
and as routed.

===================  ========  =====  =====  =====  =====  =====  =====  =====
Net                  Source    M2     M3     M4     M5     M6     M7     Total
===================  ========  =====  =====  =====  =====  =====  =====  =====
``net1585``          guides    18.2   24.5   20.5   1.1    0.0    0.0    64.4
``net1585``          routed    12.5   14.3   1.2    5.1    35.3   8.8    77.2
``u_result._0546_``  guides    23.4   0.6    3.4    0.0    0.0    0.0    27.4
``u_result._0546_``  routed    0.1    0.7    27.0   0.3    0.0    0.0    28.1
``u_result._0547_``  guides    0.0    0.0    0.0    3.4    19.9   0.0    23.4
``u_result._0547_``  routed    0.0    3.1    20.0   0.0    0.0    0.0    23.1
===================  ========  =====  =====  =====  =====  =====  =====  =====

The guides hold ``net1585`` on M2 to M5. The detailed router, which weighs
nets by slack, laid 44 of its 77 um on M6 and M7 as a trunk along the loads
(x 34 to 62 um, driver at 37 um), with the branches to the pins on M2 and
M3, and the resistance to the far loads fell to less than half.
``u_result._0546_`` was routed on M4 where its guide ran on M2, which has
0.197 fF/um against 0.147 fF/um on M4. The wires changed between global
and detailed route, so the cause lies outside the estimate. A layer RC fitted
over the whole block cannot foresee such a move for one net.

8.4 Test with the routed layers
-------------------------------

The global-route database was loaded again with ``net1585`` held to M6-M7
and the two multiplexer nets to M4 through the layout hooks'
``hold_nets_to_layers``, those nets alone routed again on the grid, and the
estimate taken anew (``PROBE_LAYERS='{net1585} M6-M7 {u_result._0546_
u_result._0547_} M4-M4'``). The table gives the estimate less the routed
slack in ps.

================================  ========  =====  ====  ======  =====
Estimate (release 1.1 layout)     Endpoint  Mean   SD    Min     Max
================================  ========  =====  ====  ======  =====
Global route as the stage left    -29.5     -5.6   6.9   -29.5   +3.8
Three nets held to upper layers   -14.4     -4.6   5.2   -19.4   +3.8
================================  ========  =====  ====  ======  =====

The path resistance of ``net1585`` fell from 1,523 to 991 ohm, its wire
delay to 21.1 ps and its slew at the load to 110.9 ps. Half of the
difference at the endpoint is left. Held to M6-M7 on the grid, the net has
8,037 ohm in all against 6,098 ohm routed, because every pin is then
reached by a stack of vias from M6, where the detailed router left the
branches to the pins on M2 and M3.

8.5 The other endpoints
-----------------------

The 27 largest differences of the 200 endpoints are all result-register
endpoints, and each of their paths passes ``net1585``. The table gives the
two groups (release 1.1 layout, ps).

====================================  =========  ======  ====  ======  =====
Endpoints                             Count      Mean    SD    Min     Max
====================================  =========  ======  ====  ======  =====
``u_result.res_data``                 41         -15.6   7.2   -29.5   -0.6
All others                            159        -3.1    3.9   -12.5   +3.8
====================================  =========  ======  ====  ======  =====

With the three nets held as in section 8.4 the result group moves to -10.4
ps on average (worst -19.4 ps) and the others stay as they were. Each bit's
multiplexer drives its own nets, and only the two of bit 61 were moved.

8.6 At 1.000 ns
---------------

The release 1.1 layout was taken again with the committed SDC of the 1 GHz
speed grade. The platform, netlist, floorplan, grid, placement and clock
tree of the release build (made at 1176 ps) were copied, and global route,
detailed route, ECO and finishing were run again, unchanged, with ``make
route finish THREADS=4``. Every copied stage was named to make with ``-o``,
because the new SDC changes their input stamps. The four stages took 40,
20, 35 and 11 s. The place and clock-tree rows of the check then compare
stages repaired at different periods, and only the global-route row is
read here.

``slack_correlation`` passed with its largest difference at -18.6 ps::

    info miscorrelation groute stage                  200      -3.5     3.9    -18.6      3.8       8.1     18.6       30.0
    slack_correlation: PASS largest difference -18.6 ps at u_result.res_data[50]$_DFFE_PP_/D (global-route margin 30 ps, 200 endpoints), 0 failed

``u_result.res_data[61]`` was not among the 200 worst routed endpoints
(41.9 to 87.2 ps). The 40 result-register endpoints averaged -7.7 ps
against -2.5 ps for the others (worst -9.9 ps). The worst path into
``res_data[50]`` again passes ``net1585``, whose wire delay to
``u_result._1011_/B1`` was 27.4 ps in the estimate (falling) against
15.0 ps routed (rising). Its guides held 16.0 um on M2, 23.9
on M3, 22.8 on M4 and none above M5, and the detailed router laid 35.6 um
on M6 and 9.0 um on M7. Held to M6-M7 on this layout, the grid route kept
15.4 um of the net on M2, and the difference at ``res_data[50]`` went to
-19.8 ps, so the test of section 8.4 did not carry over to this layout.

8.7 Result
----------

Nothing was changed in the flow. The per-layer and via RC of the estimate
agree with extraction, and the difference comes from the detailed router
moving ``net1585`` and the multiplexer nets to other layers. The
result-register endpoints stay the tail of the global-route estimate, 5 to
12 ps more pessimistic on average than the rest of the block, and inside
the 30 ps margin on both layouts. Holding the result control's nets to the upper layers in both
routers would make guides and wires agree, but it changes the layout of
every later run and was not made.

Not examined or not settled:

* About 14 ps of the difference at ``res_data[61]`` is left after the
  layer test, and it was not assigned further (clock 1.6 ps, the input
  path 2.4 ps, ``u_result._0547_``'s capacitance and the grid tree of
  ``net1585``).
* At 1.000 ns the layer cause rests on the wires alone, since the grid
  route took the asked layers only in part.
* The worst endpoint outside the result register on the 1.1 layout,
  ``group_sum_i[10]`` of correlator chain 2, lane 1 (-12.5 ps, where the
  inverter ``rebuffer943`` is 9.9 ps slower in the estimate), was not
  examined.
* Function mode at SS alone was timed, on two layouts of one netlist, and
  the 1.000 ns layout rests on a placement and clock tree made at 1176 ps.

9 Release 1.2: layer RC and stage margins at 1000 ps
====================================================

9.1 Layer RC
------------

``rc_correlation`` on the release 1.2 candidate layout (commit
``34439c9``, seed 1) passed with its largest difference at 1.4% (M3 and M4
capacitance), so the layer RC of ``e9ff270`` stays. The table gives the
layers.

=====  ===========  ===========  =======  ===========  ===========  =======  =========
Layer  R in use     R fitted     Diff     C in use     C fitted     Diff     Length
       (kohm/um)    (kohm/um)             (fF/um)      (fF/um)               (um)
=====  ===========  ===========  =======  ===========  ===========  =======  =========
M2     2.91287e-2   2.91437e-2   -0.1 %   0.196919     0.198598     -0.8 %   86,387
M3     3.10072e-2   3.10074e-2   -0.0 %   0.139722     0.141657     -1.4 %   142,864
M4     1.79631e-2   1.79679e-2   -0.0 %   0.146620     0.148641     -1.4 %   91,831
M5     1.89515e-2   1.89571e-2   -0.0 %   0.144286     0.144982     -0.5 %   80,738
M6     1.18679e-2   1.18680e-2   -0.0 %   0.150123     0.149874     +0.2 %   58,098
M7     1.24980e-2   1.24977e-2   +0.0 %   0.144441     0.143567     +0.6 %   31,938
=====  ===========  ===========  =======  ===========  ===========  =======  =========

The vias V1 to V6 were within 0.2% of the resistance in use.

9.2 Stage margins
-----------------

The margins were measured by their written rule on three layouts a round,
drawn with placement seeds 1, 2 and 3, each followed by ``make
slack_correlation``, and pooled by ``scripts/margin_rule.py`` (600
differences a stage, in ps). Every round started from the 1 GHz netlist of
run S3 (*Speed grade*, section 2.2).

==============================  ===========================  ===========================  ===========================  ======
Estimate against routed         Round 1 (``c55bddf``,        Round 2 (``e9dfdea``,        Round 3 (``34439c9``,        In use
                                margins 70/30/30)            margins 135/20/20)           margins 80/30/35)
==============================  ===========================  ===========================  ===========================  ======
placement, routed netlist       +31.0 +/- 13.4, max +130.7,  +38.1 +/- 19.6, max +162.3;  +32.6 +/- 14.6, max +66.0,   80
                                rule 135                     with the gates' lead         rule 80
                                                             +35.4 +/- 13.6, max +63.4,
                                                             rule 80
clock tree, routed netlist      +0.3 +/- 5.7, max +13.1,     +2.6 +/- 6.7, max +30.0,     +1.4 +/- 4.1, max +16.7,     30
                                rule 20                      rule 30                      rule 20
global route                    -3.7 +/- 3.6, worst -17.3,   -2.5 +/- 5.3, worst -32.3,   -3.6 +/- 3.1, worst -12.0,   35
                                rule 20                      rule 35                      rule 15
==============================  ===========================  ===========================  ===========================  ======

In round 1 seed 2 failed ``slack_correlation`` on the placement margin. Its
two worst placement differences, +130.7 and +125.8 ps, were the enables of
two column-store clock gates of the SVD. The tree clocks a gate ahead of
its registers by the gate's own delay and the tree behind it, 28 to 186 ps
on the first 1 GHz layout, while placement timed every clock pin at the
ideal edge. Raising the placement margin to the rule's 135 ps in round 2
only moved the worst difference to +162.3 ps, again at gate enables, so
the cause was fixed in the estimate: placement, and the placement rows of
``slack_correlation`` and ``make setup-paths``, now set each gate's clock
pin early by a lead estimated from the clock pins that it feeds
(``flow/stages/gate_latency.tcl``, with the figures in
``block/bft/cts.tcl``). A first version missed 59 gates that repair had
sized to cells outside the platform's gate list, and left one of them
+113.3 ps optimistic; gates are now found by the Liberty's clock-gate
attribute. Round 2's layouts timed with the lead gave the rule 80 ps.

Round 3 used 80, 30 and 35 ps, and each rule came out at or under them,
so they stand: each margin is the largest result of the rounds that used
the present estimate. All three layouts of round 3 passed
``slack_correlation``, with their worst global-route differences at -9.7,
-12.0 and -10.6 ps. The worst hold at FF in the flow's own timing fell from
10.0 ps after the tree to 8.0, 8.5 and 7.5 ps on the finished layouts, and
by at most 1.2 ps from global route, within the hold margins of 10 and
5 ps.

10 Release 1.3: the scan enable's hold target of the clock tree
===============================================================

The clock tree stage repairs the hold of ``scan_en`` to every SE pin with
the case analysis lifted, because no mode times the enable's change. It
used the tree's hold margin of 10 ps as its target, and on the release 1.2
record the ``scan_enable`` check found +1.8 ps at FF at
``u_tapsel.entry_energy[0][21]``. The target is derived here as the setup
margins are: a floor above the sign-off's 0 ps, plus the worst fall of the
enable's hold from the tree's estimate to the extracted layout, rounded up
to 1 ps.

10.1 Method
-----------

``make scan-enable-difference`` runs ``scripts/scan_enable_difference.py``
on the layouts named in ``SCAN_ENABLE_LAYOUTS``. For each corner it times
the enable twice, on the tree stage's database with placement-estimated
wires and on the final database with extraction, in shift mode with the
case analysis lifted and against each pin's own clock, as the
``scan_enable`` check does. The difference is the estimate less the
extracted slack, so a positive value is an optimistic estimate. Only pins
whose estimate is under 30 ps (``SCAN_ENABLE_BELOW``) count, and the
target is ``SCAN_ENABLE_FLOOR`` (2 ps) plus the worst counted difference
over every layout and corner.

The placement estimate leaves out the wires of nets held constant. Made
under the case analysis and then timed with it lifted, it put
``u_svd.g_slot[1].u_store.g_column[1].v_rows[3][22]`` at -17.7 ps on the
release 1.2 tree database, where the stage's repair had seen +25.9 ps, so
the script estimates again after lifting the case analysis. It then
agrees with the repair at the worst pin (+1.2 ps, against +1.4 ps in the
repair's log, which precedes the stage's last legalization). On the extracted
side it gave the same slack as the ``scan_enable`` check at all 15,321
pins of the release 1.2 record at FF.

The six layouts below have both a tree database and a finished, extracted
layout. The release 1.2 record is byte-identical to seed 1 of round 3 in
both, so that seed is not counted twice.

==============  ====================================  =================================
Layout          Source                                Extraction
==============  ====================================  =================================
rec12           release 1.2 record (round 3, seed 1)  sign-off, SS, TT and FF
r2s1 to r2s3    round 2 (``e9dfdea``), seeds 1 to 3   finishing stage
r3s2, r3s3      round 3 (``34439c9``), seeds 2 and 3  finishing stage
==============  ====================================  =================================

The sign-off SPEF of rec12 is older than the copy of its final database,
so it was named with ``SCAN_ENABLE_LAYOUT_SPEFS``. The finishing stage's
FF extraction of rec12 gave +2.9 ps at ``u_tapsel.entry_energy[0][21]``,
1.1 ps above sign-off.

10.2 Result
-----------

The run took about 50 s in 4 sessions of one thread each. The table
gives, for each layout and corner, the counted pin with the largest
difference.

======  ======  ========  =========  ==========  ==============================================================
Layout  Corner  Estimate  Extracted  Difference  Pin
                (ps)      (ps)       (ps)
======  ======  ========  =========  ==========  ==============================================================
rec12   FF      +28.8     +23.2      +5.5        ``u_svd.u_preload.rows[0][56]``
rec12   SS      +28.6     +26.7      +1.9        ``u_svd.g_slot[1].u_store.g_column[1].a_rows[2][19]``
rec12   TT      +29.0     +23.8      +5.2        ``u_svd.g_slot[0].u_store.g_column[1].v_rows[3][19]``
r2s1    FF      +22.2     +22.2      -0.0        ``u_corr.g_chain[2].u_chain.g_lane[1].u_lane.slot_sum_q[10]``
r2s1    SS      +25.5     +28.9      -3.4        ``u_tapsel.entry_energy[0][21]``
r2s1    TT      +26.8     +26.7      +0.1        ``u_corr.g_chain[2].u_chain.g_lane[1].u_lane.bank[3][27]``
r2s2    FF      +27.8     +27.1      +0.7        ``u_svd.g_slot[1].u_store.g_column[1].v_rows[3][3]``
r2s2    SS      +21.1     +21.1      +0.0        ``u_tapsel.square_in[4][10]``
r2s2    TT      +18.9     +19.5      -0.6        ``u_corr.g_chain[2].u_chain.g_lane[0].u_lane.accumulator_q[2][16]``
r2s3    FF      +14.6     +2.6       +12.0       ``u_sort.entry_pair[4][3]``
r2s3    SS      +25.0     +7.3       +17.7       ``u_sort.entry_pair[4][3]``
r2s3    TT      +17.6     +3.6       +14.1       ``u_sort.entry_pair[4][3]``
r3s2    FF      +28.5     +20.7      +7.8        ``u_sort.entry_pair[2][0]``
r3s2    SS      +24.1     +19.7      +4.4        ``u_sort.entry_norm[13][21]``
r3s2    TT      +7.9      +6.2       +1.7        ``u_sort.entry_norm[13][21]``
r3s3    FF      +17.9     +11.8      +6.1        ``u_svd.u_seq.pairs[35]``
r3s3    SS      +20.2     +13.7      +6.6        ``u_svd.u_seq.pairs[44]``
r3s3    TT      +27.1     +18.8      +8.4        ``u_svd.u_seq.pairs[35]``
======  ======  ========  =========  ==========  ==============================================================

Every pin is a scan flop's SE. The largest fall, at
``u_sort.entry_pair[4][3]`` of r2s3, is not an extraction error. The
global-route stage's electrical repair split the net of ``rebuffer796``
from 66 loads to 34, and the enable's delay from the port to the pin at
FF fell from 55.4 to 41.1 ps, 13.5 ps of it on that net.
No later stage repairs the enable's hold, so the target has to cover that
too. The worst difference depends on the bound as follows: 12.0 ps under
15 ps, 14.1 ps under 20 ps, 17.2 ps under 25 ps and 17.7 ps under 30 and
40 ps. Taken over all pins it is 56.7 ps, at a pin estimated at +252.7 ps.

The worst pin of each layout at FF tells more than the differences, as
the next table shows.

======  ===========  =================================  ==========  ===========
Layout  Pins under   Worst pin at FF                    Estimate    Extracted
        30 ps                                           (ps)        (ps)
======  ===========  =================================  ==========  ===========
rec12   53           ``u_tapsel.entry_energy[0][21]``   +1.2        +1.8
r2s1    117          ``u_tapsel.entry_energy[0][21]``   +2.8        +6.4
r2s2    48           ``u_sort.entry_norm[13][21]``      +3.2        +5.7
r2s3    58           ``u_svd.u_sums.row_i[3]``          +4.3        -1.3
r3s2    64           ``u_sort.entry_norm[13][21]``      +3.5        +2.9
r3s3    64           ``u_svd.u_seq.pairs[44]``          +4.7        +1.4
======  ===========  =================================  ==========  ===========

On every layout the tree's repair stopped short of its 10 ps at the worst
pin, and the stage log says that not every hold check could be repaired
within the margin. Extraction did not take the margin back. The repair
never reached it. With the case analysis lifted, every path from
``scan_en`` also has a setup check that fails, because function mode gives
the enable 300 ps of the 1 ns period and shift mode bounds the paths
launched against the other clocks. At ``u_tapsel.entry_energy[0][21]`` on
rec12's tree database these read -774 ps (SS, function mode) and
-2,312 ps (SS, shift mode), so the repair adds no delay there. On r2s3 the
worst pin fell from +4.3 to -1.3 ps, so that layout would have failed the
``scan_enable`` check, which was not run on it.

10.3 Target
-----------

The target is 2 ps plus 17.7 ps, rounded up to 20 ps, and is set as
``cts_scan_enable_hold_margin`` in ``block/bft/margins_backend.tcl``. The
FF rows alone would give 14 ps.

10.4 The tree stage at the new target
-------------------------------------

The tree stage was run four times on the placement of the release 1.2
record, on 4 threads. ``flow/stages/cts.tcl`` gives ``cts_hold_margin`` to
the enable's repair as well, so the runs used a copy of it in the build
folder whose enable repair took ``cts_scan_enable_hold_margin``, with the
changes named in the table. The worst hold of the enable at FF was read
from each tree database with the script's estimate.

=========================================================  ============  ===========  ===========
Enable repair                                              Hold buffers  Worst at FF  Utilization
                                                           added         (ps)
=========================================================  ============  ===========  ===========
10 ps, every endpoint (the stage as committed)             276           +1.2         54.6 %
20 ps, every endpoint                                      11,523        +1.2         56.4 %
20 ps, enable paths only                                   4             +1.2         54.6 %
20 ps, enable paths only, setup checks may fail            2             +25.9        54.6 %
=========================================================  ============  ===========  ===========

The first row gave a DEF identical to the record's tree stage. Given to
the repair of every endpoint, 20 ps padded the whole block, because the
first hold repair leaves many endpoints just above 10 ps. The
enable's paths alone were chosen by hold false paths from every register
and every other input port for the one call. The last row adds
``-allow_setup_violations``, and its two buffers delay the whole enable,
giving +25.9 ps at FF and +61.1 ps at SS at the worst pin. The setup
checks that it breaks exist only with the case analysis lifted. In shift
mode against each pin's own clock the record's enable meets setup by
5,929 ps or more in the ``scan_enable`` check, which was not run on the
trial layouts.

10.5 The stage changed
----------------------

The tree stage now repairs the enable's paths alone to
``cts_scan_enable_hold_margin``, with ``-allow_setup_violations``, and
removes the temporary hold false paths with ``unset_path_exceptions``
before the constraints are read again. On the first base with spare cells,
laid out from placement to finish with this stage, the repair added 3
buffers (estimated worst +22.9 ps), the tree's closing report again shows
the hold of every endpoint (+10.0 ps at FF), and ``make scan_enable`` on
the finishing stage's extraction gave::

    scan_enable: PASS worst setup +5866.5 ps (SS, u_svd.clockgate$_10/SE),
    worst hold +24.5 ps (FF, u_svd.u_angle.x2_8[11]$_DFF_P_/SE),
    15413 test-enable pins at 3 corners, 0 failed

The sign-off figure of the base is given in *Spare cells of the release
1.3 base*.

10.6 Open points
----------------

* Five of the six layouts were read on the finishing stage's extraction,
  which on rec12 read 1.1 ps above sign-off at the worst pin.
* Only shift mode was timed. The stage repairs the enable in both modes.
* The layouts behind the target had no spare cells.
