.. ===========================================================================
.. drc_v0m1.rst : V0.M1.AUX.3 marker traced to the router's M1 wires
.. ===========================================================================

==================================
V0.M1.AUX.3 in the finished layout
==================================

1 Report
========

Every placed cell reaches its M1 pins from the diffusion and gate contacts
through V0 cuts, and the deck wants each cut exactly as wide as the M1 that
carries it, across that metal's length. The sign-off DRC of the finished
layout at commit ``eefd637`` (``--only drc,routing,lvs``) printed one marker
of that rule, on the 88 of the die's 437 windows that the deck draws.

The item of the sign-off report and the deck's marker line read:

.. code-block:: text

   rule/V0.M1.AUX.3  fail  1 of 'V0 must exactly be the same width as M1
                           along the direction perpendicular to the M1
                           length' at (171.37, 65.75) in bft; stock blocks
                           have none
   V0.M1.AUX.3 171.357 65.737 171.375 65.755

2 Diagnosis
===========

The cut belongs to the cell ``u_svd._52122_`` (``AOI21x1_ASAP7_75t_L``,
placed at (171.126, 65.610) with orientation FS). It lies on the horizontal
bar of its input pin ``A2``, which is 18 nm tall and runs from x = 171.316
to 171.382, so the cut matches the pin's M1 on its bottom and top edges.
The net ``u_svd._17319_`` arrives on M2 at y = 65.763, drops to M1 through
a VIA12 on the pin, runs down an M1 wire on the M1 track at x = 171.369 and
leaves on M2 through a second VIA12 at y = 65.727. The router added two M1
patches beside the wire. The wire covers the cut's bottom and top edges,
and the bar already extends past its left and right edges, so the merged
M1 is wider than the cut in both directions.

The stage that drew it is detailed routing. The detailed-route step ran
with ``-bottom_routing_layer M1`` while the flow's lowest signal layer is
``MIN_ROUTING_LAYER`` = M2. The router was therefore free to route signal
wires on M1 across the cells' pins (1,444 um of M1 wire in the layout).
Pin access alone draws only via enclosures on a pin. The ECO stage routed
no net in either layout, and fill, taps, the power grid and the GDS merge
draw no M1 over a cell's V0.

3 Fix
=====

``flow/stages/droute.tcl`` now gives the router ``MIN_ROUTING_LAYER`` as its
bottom layer, so that no signal wire is drawn on M1 and M1 pins are reached
by VIA12 only. The ECO stage (``flow/stages/eco.tcl``) passes the same
``-bottom_routing_layer M1`` to its own detailed route and needs the same
change. It was left untouched here, because it belongs to the ECO work, so
an ECO that routes nets again can still draw M1 wires until it is changed.

``scripts/count_v0m1.py`` counts the construction over the whole GDS, where
the deck samples windows. It merges the cells' M1 with the routed M1 (the
top cell's wires and patches and the via cells' enclosures) and takes every
V0 cut that routed M1 touches. A cut counts when the merged M1 extends past
it on its left or right side and also on its bottom or top side, so that it
matches the metal's width in neither direction. Cuts covered on all four
sides, which is the case that the deck marked, are counted apart. The
script exits with 1 when the count is not zero and with 2 when it cannot
read the layout.

.. code-block:: text

   $PYTHON_EXE scripts/count_v0m1.py build/drc/bft/final/bft.gds

4 Runs
======

The rebuilt layout ``build/drc`` was made with ``make finish BUILD_DIR=
build/drc THREADS=3`` in a clean export of commit ``30f0ba1`` with the new
``droute.tcl`` laid over it, so that no uncommitted edit of the shared
checkout entered it. The comment above the detailed-route command was
reworded after the run, and the commands are the same. Synthesis and every
stage up to global routing gave the same netlist and placement as the
layout of ``eefd637``. The sign-off ran with ``--only drc,routing,lvs`` on
a copy of the configuration whose files point at ``build/drc``, with the
default seed and so on the same window draw. It printed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 176 s
   PASS  routing      6 of 6 items passed, 550 s
   PASS  drc          3 of 3 items passed, 1396 s
           note: the deck ran on 88 of the die's 437 windows; --seed draws others
           note: 54909 markers lie in 12 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL bft_drc (not signed off): 3 passed; ...

The count script printed on the two layouts:

.. code-block:: text

   count_v0m1: build/bft/final/bft.gds
   count_v0m1: 5463374 V0 cuts, 2007771 under routed M1
   count_v0m1: 2244 with no width match, 8 of them under M1 on all four sides
   count_v0m1: count 2244                                        (exit 1)

   count_v0m1: build/drc/bft/final/bft.gds
   count_v0m1: 5463374 V0 cuts, 1993390 under routed M1
   count_v0m1: 0 with no width match, 0 of them under M1 on all four sides
   count_v0m1: count 0                                           (exit 0)

The table compares the layout of ``eefd637`` with the rebuilt one. The
timing figures are those of the ECO stage's report in function mode, setup
at SS and hold at FF.

============================================= ============ ============
Figure                                        ``eefd637``  ``build/drc``
============================================= ============ ============
Deck markers V0.M1.AUX.3 (88 windows)         1            0
Deck markers in stock rules (not judged)      54,297       54,909
DRC check                                     fail         pass
Routing check                                 6 of 6       6 of 6
LVS check                                     7 of 7       7 of 7
Cuts without width match (whole die)          2,244        0
Of these, covered on all four sides           8            0
V0 cuts under routed M1                       2,007,771    1,993,390
Total wire (um)                               494,192      494,473
Vias                                          717,276      738,860
Router violations left, antenna violations    0, 0         0, 0
Worst setup slack (ps)                        151.0        151.1
Worst hold slack (ps)                         8.6          8.7
Detailed-route wall time (s)                  66.8         22.4
============================================= ============ ============

The eight cuts covered on all four sides in the old layout lie at
(115.632, 44.676), (143.172, 15.786), (154.728, 21.186), (171.357, 65.737),
(179.781, 41.705), (179.928, 73.566), (198.180, 47.376) and
(200.952, 82.206). The deck marked the fourth, and the window layouts of
that run hold none of the other seven. The other 2,236
cuts keep one matching edge, which the deck does not mark, but the metal
around them is wider than the cut all the same.

The markers in rules that stock blocks break too are not judged, but their
mix moved with the routing. M1.S.4-5 (82), M1.S.6 (23) and V1.S.4 (420) are
gone, while M4.S.5 rose from 379 to 502, M5.S.5 from 44 to 60 and
V5.M6.AUX.2 from 3,207 to 4,219. The wire moved up with them, as the next
table shows from the detailed-route logs.

===== ============ ============
Layer ``eefd637``  ``build/drc``
      (um)         (um)
===== ============ ============
M1    1,444        0
M2    103,066      87,646
M3    174,490      146,284
M4    77,714       88,021
M5    61,604       78,471
M6    53,448       59,053
M7    22,423       34,996
===== ============ ============

5 Not checked
=============

The deck ran on the same 88 windows as before, and no other seed was run.
The whole-die figure comes from the count script alone, which reads the
same GDS but is not the deck. No other sign-off check (timing, power,
antenna) was run on the rebuilt layout, and the changed detailed routing
moves the parasitics slightly, so slack and slack correlation must be
judged again in the next whole run. The ECO stage's own detailed route
still allows M1, as section 3 notes.
