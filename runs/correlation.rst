.. ===========================================================================
.. correlation.rst : layer RC and stage margins against extraction
.. ===========================================================================

==================================
Correlation with the routed block
==================================

1 Design
========

Every stage before extraction times the block with per-layer wire resistance
and capacitance from the layer RC file of the technology set-up. Placement,
clock tree and global route each repair setup to a written margin above zero,
which must cover the miscorrelation of that stage's estimate against the
routed, extracted result. The specification asks for the layer RC of M2 to
M7 within 10 % of extraction and for the 200 worst routed, extracted setup
endpoints within the global-route margin of their global-route estimate.
``make rc_correlation`` and ``make slack_correlation`` measure both and print
every figure below.

The figures below come from one flow run of the synthesized netlist (TAPS 2,
64,977 cells) through detailed routing, with the flow scripts and margins as
they stand. Routing left 531 violations, and extraction in the finishing
stage stopped on one short, so the routed slack was taken from the SPEF that
``rc_correlation`` extracts with the kit's rules (``rcx_patterns.rules``),
which keeps the shorted net (``make slack_correlation
SLACK_SPEF=build/checks/rc_correlation/extracted.spef``). No run of the block's own build folder has reached routing yet.

2 Layer RC
==========

2.1 Method
----------

The routed database is written as DEF and extracted with the kit's rules. The
DEF gives each net's routed length on every layer and its vias by type, and
the SPEF gives its total capacitance (coupling included) and the sum of its
resistors. A least-squares fit over all nets with at least 2 um of wire then
gives resistance and capacitance per um of every layer, with a resistance and
capacitance per via of each type fitted alongside, so that vias do not load a
layer. Nets on a non-default rule (the clock trunks) and nets that touch
another net are left out. The fitted values are written as
``build/checks/rc_correlation/layer_rc_fitted.tcl`` in the form of the layer
RC file, for the set-up to adopt.

2.2 Result
----------

The fit used 27,339 nets. Resistance is fitted exactly (r2 1.0000),
capacitance with r2 0.971. The table compares the values used before
extraction with the fit, the difference being relative to the fit.

=====  ============  ============  ======  ===========  ===========  ======
Layer  R before      R fitted      Diff    C before     C fitted     Diff
       (kohm/um)     (kohm/um)             (fF/um)      (fF/um)
=====  ============  ============  ======  ===========  ===========  ======
M2     2.971e-02     2.970e-02     +0.0 %  0.1349       0.1866       -27.7 %
M3     3.129e-02     3.129e-02     -0.0 %  0.1410       0.1589       -11.3 %
M4     1.804e-02     1.804e-02     -0.0 %  0.1658       0.1465       +13.2 %
M5     1.899e-02     1.899e-02     +0.0 %  0.1670       0.1414       +18.1 %
M6     1.188e-02     1.187e-02     +0.1 %  0.1561       0.1591       -1.9 %
M7     1.251e-02     1.250e-02     +0.1 %  0.1722       0.1178       +46.2 %
=====  ============  ============  ======  ===========  ===========  ======

Resistance meets the target on every layer, since both sides take it from
the same minimum-width entry of the rules. Capacitance misses it on five of
the six layers. The set-up averages neighbours at minimum spacing and one
track away. The fit lies above that on M2 and M3 and below it on M4, M5 and
M7, which suggests denser wiring than assumed on the lower layers and sparser
on the upper ones. The coupling of each layer has not been measured apart.
The fitted vias come out at 15.6 to 27.8 ohm, which the layer RC file has no
place for yet.

With the fitted file given as the layer RC, the same check passes at 0.0 %.

The capacitance fit depends on the choice of nets more than the resistance
fit does. The table gives the largest change of each layer's fitted
capacitance over twelve fits (nets of at least 2, 10 or 30 um, with or
without the via terms, with or without a constant per net), and the median
capacitance per um of the nets of at least 10 um that run 90 % or more on one
layer.

=====  ==============  ===============  ==============
Layer  Largest change  Single-layer     Single-layer
       of the fit      nets             median (fF/um)
=====  ==============  ===============  ==============
M2     8.7 %           20               0.1675
M3     12.4 %          381              0.1458
M4     7.4 %           188              0.1440
M5     6.0 %           79               0.1429
M6     4.6 %           75               0.1312
M7     7.9 %           10               0.1459
=====  ==============  ===============  ==============

The misses on M2, M5 and M7 hold in every variant. M3 ranges from -11 to
-21 % and M4 from +5 to +14 %, so their verdict rests on the method. The
single-layer nets are few on M2 and M7 and are not typical of the block's
wiring, and on M6 and M7 they differ from the fit by about a fifth. A fit to
extraction of long single-layer wires at the block's own density would
settle the upper layers, and has not been run. The fitted values should be
taken again from the block once its routing is clean.

3 Stage margins
===============

3.1 Method
----------

The 200 worst setup endpoints of the routed, extracted block (func mode, SS
corner) are timed again on the placement, clock tree and global-route
databases, each with the estimate that its stage repairs against: placement
parasitics and ideal clocks after placement, placement parasitics and the
built tree after the clock tree, global-route parasitics after global route.
The difference d is the estimated slack less the routed slack, so a positive
d is an optimistic estimate that the stage margin must cover.

3.2 Result
----------

The table gives the miscorrelation of each stage on these 200 endpoints,
with the margin that each stage now repairs to.

=============  ======  =====  ======  ======  ========  ========  ======
Stage          Mean d  SD     Min d   Max d   Mean+3SD  Max abs   Margin
               (ps)    (ps)   (ps)    (ps)    (ps)      d (ps)    (ps)
=============  ======  =====  ======  ======  ========  ========  ======
Placement      36.0    20.1   14.4    108.0   96.3      108.0     60
Clock tree     10.4    5.1    -1.7    22.4    25.7      22.4      20
Global route   10.9    4.9    -3.0    18.7    25.6      18.7      10
=============  ======  =====  ======  ======  ========  ========  ======

Every stage is optimistic on average. A margin of the mean plus three
standard deviations leaves, if the differences are normal, about one endpoint
in 740 whose routed slack falls short of its estimate by more than the
margin. On that rule the margins become 97 ps after placement, 26 ps after
the clock tree and 26 ps after global route. The global-route margin of 26 ps also covers the
largest difference seen (18.7 ps), while the present 10 ps leaves 136 of the
200 endpoints outside it, so ``slack_correlation`` fails. The placement
estimate is the loosest because its clocks are ideal and its wires are not yet
detoured, and its largest difference (108 ps) lies beyond three standard
deviations.

These margins rest on the layer RC as it stands. Once the fitted layer RC is
adopted, the estimates of every stage change, and the miscorrelation must be
measured again before the margins are written.
