.. ===========================================================================
.. views.rst : hand-off views, notch pins and model timing
.. ===========================================================================

=========================
Hand-off views of the bft
=========================

The bft is handed to the top as one folder of views, all written from the
final database of one layout. This record gives the folder's contents, the
move of the sample-stream pins onto the notch's edges, and the port timing
of each timing model against the block's own timing on its extraction.

Every figure below comes from one build of the working tree on commit
30f0ba1 (``git describe`` gives ``30f0ba1-dirty``), made with
``make finish views compare-views BUILD_DIR=build/views THREADS=3``. The
working tree then also held uncommitted changes to the detailed-route and
ECO stages, so the layout differs from that of eefd637 in more than its pins
(section 2.4).

1 Views
=======

``make views`` writes the folder ``$(BUILD_DIR)/bft/views/``. The views
come from two kinds of session of the place-and-route tool on the final
database: one writes the abstract, both netlists and the constraints of each
mode, and one a corner writes that corner's timing model. The GDS and the
SPEF files are copied from the finish stage. ``MANIFEST.csv`` lists every
file with its size, SHA-256, the stage that wrote it and the checkout.

The folder holds these files.

==================  ========  ================================================
File                Stage     Content
==================  ========  ================================================
bft.gds             finish    merged layout, the memory macros as empty cells
bft.lef             views     abstract, notched outline, obstructions by layer
bft_SS.lib          views     timing model, functional mode, slow corner
bft_TT.lib          views     timing model, functional mode, typical corner
bft_FF.lib          views     timing model, functional mode, fast corner
bft.v               views     netlist without fill, decap and tap cells
bft_physical.v      views     netlist with every cell and the supplies
bft_SS.spef         finish    extraction, slow corner
bft_TT.spef         finish    extraction, typical corner
bft_FF.spef         finish    extraction, fast corner
bft_func.sdc        views     functional constraints, written after reading
bft_shift.sdc       views     shift constraints, written after reading
NOTES.txt           views     what a user of the views must know
MANIFEST.csv        views     size, checksum, stage and checkout of each file
==================  ========  ================================================

The three SPEF files hold the same extraction, because the kit has one set
of extraction rules. The memory macros have no layout in the kit, so their
cells in the GDS are empty and keep only their placement, as NOTES.txt says.
The ASAP7 tap cell also closes every row, so the cells left out of
``bft.v`` are the fill, decap and tap cells. The session finds them as the
cells without a signal pin, which is also how endcap cells would be found.

1.1 Abstract
------------

The abstract writer gives the block its bounding box and blocks every layer
over it. Each such obstruction is turned into the die's polygon, so the
notch is free for the top. On a layer that carries pins, the polygon is
cut back around each pin by that layer's wide-metal spacing (0.072 um on M4
to M6), so a wire of the top can land on the pin from its edge without
meeting the obstruction. The session stops with an error when a signal pin
does not end on a die edge.

2 Pins on the notch edges
=========================

2.1 Cause
---------

Where the die is a polygon, the database fills its bounding box outside the
polygon with a placement blockage and an obstruction on every layer. The
router takes the obstruction on a routing layer as wide metal. The 262
sample-stream pins on the notch's inner edges (M5 on the south edge, M6 on
the west edge) therefore stood 0.072 um inside the die at eefd637, and the
abstract's obstruction, the die polygon, covered both the pins and the gap
to the edge. The rate converter at the top could reach them neither by
abutment nor by a wire.

2.2 Fix
-------

The pins now end on their edges (``block/bft/pins.tcl``). After the pins
are placed, the floorplan stage cuts the notch obstruction of each pin's
layer back around that pin by the layer's wide-metal spacing
(``flow/stages/floorplan.tcl``). Elsewhere the obstruction stays on the
edge, on every layer. This matters because sign-off rebuilds the
obstruction from the outline in the DEF, on every layer and up to the
edge, and so holds every wire other than the pin's own 0.072 um off the
notch. A pin on the edge itself is not marked against that obstruction by
the routing check, as the trials below show.

The first two ways in the table were tried on copies of the eefd637
global-route database, with the notch pins moved onto their edges and the
block routed again without timing (``build/views/scratch``). The third is
the fix, run in the flow. The table gives the router's count at the end of
detailed routing and the sign-off routing check of the result.

============================================  ======  ======================
Notch obstruction                             Router  Sign-off routing check
============================================  ======  ======================
unchanged, on the edge on every layer         524     not run
set back 0.072 um on every routing layer      0       9 markers (fail)
cut back only around each pin, on its layer   0       pass
============================================  ======  ======================

With the obstruction unchanged the router reported one end-of-line and one
short marker a pin ("violations lie between ports or fixed metal and a notch
of the die, which counts as an obstruction ... No wire mends them"). With
it set back on every layer, other nets' wires came within 0.072 um of the
notch on M4 to M7, which the sign-off routing check marks as
``Metal_Spacing`` against its own obstruction. The eefd637 DEF with only
its notch pins moved onto the edge, its wires unchanged, passed the
sign-off routing check (0 markers), which showed that a pin on the edge is
not marked there.

2.3 Results
-----------

``make check-pin-edges`` runs ``scripts/check_pin_edges.py`` on the final
DEF and GDS and on the abstract. It fails on a signal pin that does not
touch a die edge in any of the three, and on any area of an abstract
obstruction of the pin's layer over the pin or over the strip between the
pin and its nearest edge. The table compares the eefd637 layout, with an
abstract written by the eefd637 views script, against this build. The
eefd637 sign-off figures are those of "Whole sign-off, first complete",
section 5.

===========================================  ==================  ==========
Check                                        eefd637             This build
===========================================  ==================  ==========
DEF pins touch the die edge                  262 fail            0 fail
abstract pins touch the die edge             262 fail            0 fail
no obstruction over a pin or its strip       717 fail            0 fail
GDS pin shapes touch the die edge            262 fail            0 fail
router markers after detailed route          0                   0
sign-off routing check                       pass                pass
sign-off DRC, sampled windows                fail (1 V0 marker)  pass
===========================================  ==================  ==========

On this build the sign-off command (``--only routing,drc``) printed::

    PASS  routing      6 of 6 items passed, 420 s
    PASS  drc          3 of 3 items passed, 1238 s
            note: the deck ran on 88 of the die's 437 windows; --seed draws others

On eefd637 the pin check printed, in part::

    FAIL  DEF signal pins touch the die edge: 262 failures
          clk_sample M5 0.072 um from its edge
    FAIL  no abstract OBS over a pin or its strip to the edge: 717 failures
          clk_core M4: 0.00720 um2 of OBS over the pin
          clk_sample M5: 0.00173 um2 of OBS over the strip to the edge

and exited 1. The 717 failures are the 455 signal pins, each under the die
polygon of its layer, and the 262 strips of the notch pins.

The sign-off DRC checks a sample of the die, here 88 of its 437 windows,
and only one of those (window 86) held metal on a notch edge, nine shapes on
the west edge. The kit's KLayout deck was therefore also run, outside
sign-off, on two strips of the merged GDS along the notch's inner edges (3 um
by 76 um on the south edge and 3.5 um by 76 um on the west edge), for this
build and for eefd637 (``build/views/notch_drc``). Away from the strips' cut
edges, where clipping leaves false markers, this build showed only markers
of M4.S.5 (6) and M5.S.5 (6). Both rules are among those that the passing
sign-off run lists but does not judge. The eefd637 strips showed the same
two rules (6 and 4) and one M1.S.4-5 marker.

2.4 Side effects
----------------

The table compares the finish stage's figures of both layouts. Both have
no router marker after detailed routing.

======================  ==========  ==========
Scene, figure (ps)      eefd637     This build
======================  ==========  ==========
ss_func setup slack     151.0       101.6
ss_func hold slack      15.5        17.9
ff_func setup slack     407.4       371.3
ff_func hold slack      8.6         7.5
======================  ==========  ==========

Setup at the slow corner is 49 ps lower. The build also carried the
uncommitted detailed-route and ECO changes named above, and the share of
the pin move in that change was not separated. Every scene still meets
setup and hold.

3 Timing of the models
======================

``make compare-views`` runs ``scripts/compare_views.tcl`` twice for each
corner, once on the model side and once on the block side, and
``scripts/compare_views.py`` then writes the tables below. The model side
reads the technology LEF, the abstract and the corner's timing model into a
fresh session, under a top that instantiates the block with every port
passed straight through. The block side reads the final database with the
corner's SPEF. Both read the functional constraints as the models were
written from them (without input drivers), so the clocks, loads, derates,
case analysis and exceptions are the same.

The block's own port delays are taken from the mean clock arrival at its
registers, which a model cannot hold. In both sessions each port group's
delays are therefore set to zero against its clock at the port, and the
clock uncertainty to zero. A slack then reads as the figure of the model:
setup is the period less the setup slack, hold is the negated hold slack,
and clock to output is the data arrival at the port. Each figure is the
worst over the group's paths that start and end on the group's own clock.
Paths across clocks and the reset inputs are left out.

Note that the model must be the first library read in its session. The
first library sets the units of the constraints, and with the memories'
views (nanoseconds and picofarads) read first, every number of the
constraints was taken in those units.

The tables give, for each corner, the figure of the model and of the block
and their difference. They were written by ``scripts/compare_views.py``
from the run named at the top of this record.

.. table:: Corner SS

   ===============  ==========  ======================  ==========  ==========  ==================
   Port group       Clock       Figure                  Model (ps)  Block (ps)  Model - block (ps)
   ===============  ==========  ======================  ==========  ==========  ==================
   sample_inputs    clk_sample  setup                   5.4         5.4         +0.0
   sample_inputs    clk_sample  hold                    90.6        90.6        +0.0
   core_inputs      clk_core    setup                   202.2       202.3       -0.1
   core_inputs      clk_core    hold                    272.6       272.6       +0.0
   core_outputs     clk_core    clock to output, late   541.8       541.7       +0.1
   core_outputs     clk_core    clock to output, early  417.3       417.5       -0.2
   register_in      clk_reg     setup                   229.6       229.7       -0.1
   register_in      clk_reg     hold                    88.9        88.9        +0.0
   register_out     clk_reg     clock to output, late   402.3       402.1       +0.2
   register_out     clk_reg     clock to output, early  250.2       250.3       -0.1
   scan_in_core     clk_core    setup                   -97.3       -97.3       +0.0
   scan_in_core     clk_core    hold                    263.8       263.8       +0.0
   scan_out_core    clk_core    clock to output, late   none        none        no path
   scan_out_core    clk_core    clock to output, early  none        none        no path
   scan_in_sample   clk_sample  setup                   -7.9        -7.9        +0.0
   scan_in_sample   clk_sample  hold                    67.8        67.8        +0.0
   scan_out_sample  clk_sample  clock to output, late   none        none        no path
   scan_out_sample  clk_sample  clock to output, early  none        none        no path
   scan_in_reg      clk_reg     setup                   51.7        51.7        +0.0
   scan_in_reg      clk_reg     hold                    19.3        19.3        +0.0
   scan_out_reg     clk_reg     clock to output, late   none        none        no path
   scan_out_reg     clk_reg     clock to output, early  none        none        no path
   ===============  ==========  ======================  ==========  ==========  ==================

.. table:: Corner TT

   ===============  ==========  ======================  ==========  ==========  ==================
   Port group       Clock       Figure                  Model (ps)  Block (ps)  Model - block (ps)
   ===============  ==========  ======================  ==========  ==========  ==================
   sample_inputs    clk_sample  setup                   -7.8        -7.8        +0.0
   sample_inputs    clk_sample  hold                    75.7        75.7        +0.0
   core_inputs      clk_core    setup                   119.8       119.8       +0.0
   core_inputs      clk_core    hold                    211.1       211.1       +0.0
   core_outputs     clk_core    clock to output, late   398.0       397.7       +0.3
   core_outputs     clk_core    clock to output, early  314.0       314.1       -0.1
   register_in      clk_reg     setup                   157.0       156.9       +0.1
   register_in      clk_reg     hold                    73.4        73.4        +0.0
   register_out     clk_reg     clock to output, late   286.6       286.5       +0.1
   register_out     clk_reg     clock to output, early  186.6       186.7       -0.1
   scan_in_core     clk_core    setup                   -90.7       -90.7       +0.0
   scan_in_core     clk_core    hold                    205.7       205.7       +0.0
   scan_out_core    clk_core    clock to output, late   none        none        no path
   scan_out_core    clk_core    clock to output, early  none        none        no path
   scan_in_sample   clk_sample  setup                   -14.9       -14.9       +0.0
   scan_in_sample   clk_sample  hold                    61.2        61.1        +0.1
   scan_out_sample  clk_sample  clock to output, late   none        none        no path
   scan_out_sample  clk_sample  clock to output, early  none        none        no path
   scan_in_reg      clk_reg     setup                   38.0        38.0        +0.0
   scan_in_reg      clk_reg     hold                    9.8         9.8         +0.0
   scan_out_reg     clk_reg     clock to output, late   none        none        no path
   scan_out_reg     clk_reg     clock to output, early  none        none        no path
   ===============  ==========  ======================  ==========  ==========  ==================

.. table:: Corner FF

   ===============  ==========  ======================  ==========  ==========  ==================
   Port group       Clock       Figure                  Model (ps)  Block (ps)  Model - block (ps)
   ===============  ==========  ======================  ==========  ==========  ==================
   sample_inputs    clk_sample  setup                   -14.1       -14.1       +0.0
   sample_inputs    clk_sample  hold                    68.7        68.7        +0.0
   core_inputs      clk_core    setup                   77.1        77.1        +0.0
   core_inputs      clk_core    hold                    178.5       178.5       +0.0
   core_outputs     clk_core    clock to output, late   320.4       320.0       +0.4
   core_outputs     clk_core    clock to output, early  255.1       255.2       -0.1
   register_in      clk_reg     setup                   119.5       119.6       -0.1
   register_in      clk_reg     hold                    67.9        67.9        +0.0
   register_out     clk_reg     clock to output, late   221.1       221.0       +0.1
   register_out     clk_reg     clock to output, early  150.0       150.1       -0.1
   scan_in_core     clk_core    setup                   -87.9       -87.9       +0.0
   scan_in_core     clk_core    hold                    172.6       172.6       +0.0
   scan_out_core    clk_core    clock to output, late   none        none        no path
   scan_out_core    clk_core    clock to output, early  none        none        no path
   scan_in_sample   clk_sample  setup                   -19.3       -19.3       +0.0
   scan_in_sample   clk_sample  hold                    56.0        56.0        +0.0
   scan_out_sample  clk_sample  clock to output, late   none        none        no path
   scan_out_sample  clk_sample  clock to output, early  none        none        no path
   scan_in_reg      clk_reg     setup                   30.9        30.9        +0.0
   scan_in_reg      clk_reg     hold                    9.5         9.5         +0.0
   scan_out_reg     clk_reg     clock to output, late   none        none        no path
   scan_out_reg     clk_reg     clock to output, early  none        none        no path
   ===============  ==========  ======================  ==========  ==========  ==================

No difference exceeds 0.4 ps. The largest are on the clock-to-output
figures, whose model arcs are tables over the clock port's slew and the
output load. The 5 fF load of the constraints falls between their points,
so the model interpolates where the block computes the delay on the
extracted output net, and differences of this size are expected from that.

The scan outputs have no timed path in the functional mode on either side.
Each scan output is the AND of its chain's last register with the scan
enable, which the functional mode holds low. The models accordingly carry no
arc on the eight scan outputs. Their timing at the top needs the shift
mode, for which no model is written.

4 Not checked
=============

These were not run or stay weak.

* Of sign-off, only the routing and DRC checks were run on this build
  (``--only routing,drc -j 3``). LVS, the macro check and the timing checks
  were not run after the pin move. The DRC sample reached the notch edges in
  one window only, and the strips of section 2.3 were checked with the kit's
  deck outside sign-off, without its list of judged rules.
* The cut in the notch obstruction reaches one wide-metal spacing beside
  each pin. In the router's view, a wire of another net on the track next to
  a notch pin, on the pin's layer, could then end about 4 nm nearer the notch
  than sign-off's obstruction allows. No such wire was marked in this build,
  but nothing in the flow prevents one in a later build.
* The timing comparison holds at one operating point: ideal input slews,
  the 5 fF output load of the constraints, no clock uncertainty and port
  delays of zero. The model's tables at other slews and loads, the reset
  inputs, paths across clocks and the shift mode were not compared.
* The abstract was read back only by the place-and-route tool, in the model
  sessions of the comparison. No other reader was tried.
* ``check-pin-edges`` is not in the list of the own checks, so
  ``make own-checks`` does not run it.
* The eefd637 abstract in section 2.3 was written by the eefd637 views
  script from the eefd637 final database into the build folder of this
  work, because the block's own views folder held an abstract of an older
  layout. The router trials of section 2.2 ran on copies of the eefd637
  global-route database, outside the flow.

5 Closure layout
================

The closure run of commit 13a811c wrote its views folder from its own final
database, with every notch pin on its edge. Its models were compared with
that database by ``scripts/compare_views.tcl`` and
``scripts/compare_views.py`` as committed at 13a811c, which set the port
delays and the clock uncertainty to zero as section 3 describes. Of the 48
figures with a path, 37 differ by 0.0 ps, 7 by 0.1 ps, 3 by 0.2 ps and 1 by
0.3 ps. The other 18 are the scan outputs, which again have no path in the
functional mode on either side.

The table gives the rows of each corner whose difference is 0.2 ps or more.

======  ============  ========  ======================  ==========  ==========  ==================
Corner  Port group    Clock     Figure                  Model (ps)  Block (ps)  Model - block (ps)
======  ============  ========  ======================  ==========  ==========  ==================
SS      register_out  clk_reg   clock to output, late   406.3       406.0       +0.3
SS      core_outputs  clk_core  clock to output, early  418.6       418.8       -0.2
TT      core_outputs  clk_core  clock to output, early  312.1       312.3       -0.2
FF      register_out  clk_reg   clock to output, late   225.7       225.5       +0.2
======  ============  ========  ======================  ==========  ==========  ==================

The largest differences are again on the clock-to-output figures, for the
reason given in section 3.

The folder of the closure run holds the files below, as its ``MANIFEST.csv``
lists them, each with commit 13a811c. Besides the files of section 1 it
carries the layer RC settings and the cell lists of the platform setup
stage under ``platform/``. ``MANIFEST.csv`` does not list itself, nor the
session logs and ``inputs.sha`` that the folder also holds.

=====================================  ======
File                                   Stage
=====================================  ======
bft.lef                                views
bft.v                                  views
bft_physical.v                         views
bft_func.sdc                           views
bft_shift.sdc                          views
NOTES.txt                              views
bft_SS.lib                             views
bft_TT.lib                             views
bft_FF.lib                             views
bft.gds                                finish
bft_SS.spef                            finish
bft_TT.spef                            finish
bft_FF.spef                            finish
platform/layer_rc.tcl                  setup
platform/lists/clock_buffers.txt       setup
platform/lists/clock_gates.txt         setup
platform/lists/clock_inverters.txt     setup
platform/lists/dont_use.txt            setup
platform/lists/dont_use_synthesis.txt  setup
platform/lists/fill.txt                setup
platform/lists/hold.txt                setup
platform/lists/tap.txt                 setup
platform/lists/tie.txt                 setup
platform/lists/vt_lvt.txt              setup
platform/lists/vt_slvt.txt             setup
=====================================  ======

6 Release 1.1
=============

The record run of commit 56d7aa6, whose layout is that of the release
commit 20e62d0, wrote its views folder from its own final database. Its
``MANIFEST.csv`` lists the same 25 files as that of the closure run, each
with the stage below and commit 56d7aa6, and it does not list itself, the
session logs or ``inputs.sha``. The three SPEF files are again identical.
The table gives each file's size and the first 16 digits of its SHA-256.
Every file of the folder was read back against its size and checksum in
the manifest, and all 25 matched.

=====================================  ======  ===========  ==================
File                                   Stage   Bytes        SHA-256 (first 16)
=====================================  ======  ===========  ==================
bft.lef                                views   104,059      4a3b3e85518f9bee
bft.v                                  views   12,696,614   a9822b912dbd9119
bft_physical.v                         views   24,022,161   efa8deb52de98b82
bft_func.sdc                           views   218,952      7181116a35fe34ac
bft_shift.sdc                          views   219,324      f9ec4fb3835007d6
NOTES.txt                              views   1,277        c78bedcca9e8d772
bft_SS.lib                             views   1,143,081    00b46e5b1d39b560
bft_TT.lib                             views   1,153,924    6d9c176a1ad02878
bft_FF.lib                             views   1,157,145    7de3c92e5c97c3bb
bft.gds                                finish  101,930,908  6a799eb597c0e958
bft_SS.spef                            finish  92,356,328   ed5a3ff838defa34
bft_TT.spef                            finish  92,356,328   ed5a3ff838defa34
bft_FF.spef                            finish  92,356,328   ed5a3ff838defa34
platform/layer_rc.tcl                  setup   1,367        0c9128bf26dd7527
platform/lists/clock_buffers.txt       setup   133          c15974a1b1a4178e
platform/lists/clock_gates.txt         setup   90           cc39047c569f5b9f
platform/lists/clock_inverters.txt     setup   110          69c1db6eb0a3b769
platform/lists/dont_use.txt            setup   3,673        2361dc683b3516c7
platform/lists/dont_use_synthesis.txt  setup   3,913        c955a8c32155e093
platform/lists/fill.txt                setup   142          94d5e762ef41f7e7
platform/lists/hold.txt                setup   98           0952b816fe90a97a
platform/lists/tap.txt                 setup   20           a1d2f1e8a65b9338
platform/lists/tie.txt                 setup   40           8b69fb162d650a27
platform/lists/vt_lvt.txt              setup   4,093        5e92e4fbce8ed43e
platform/lists/vt_slvt.txt             setup   4,295        a24fb3f52d4149b8
=====================================  ======  ===========  ==================

The models of this folder were compared with the record run's final
database by ``make compare-views`` on a copy of its final and views folders
in a build folder of its own, with the comparison scripts of commit 555b554,
which have not changed since. The copy's
final database, abstract and timing models were marked old (``make -o``),
so that make wrote only the comparison and rebuilt no view. The scripts set
the port delays and the clock uncertainty to zero, as section 3 describes. Of the 48 figures
with a path, 39 differ by 0.0 ps, 5 by 0.1 ps, 3 by 0.2 ps and 1 by 0.3 ps,
and ``compare_views.py`` reported no difference over its limit of 3 ps. The
other 18 are the scan outputs, which have no path in the functional mode on
either side.

The table gives the rows whose difference is 0.2 ps or more.

======  ============  ========  ======================  ==========  ==========  ==================
Corner  Port group    Clock     Figure                  Model (ps)  Block (ps)  Model - block (ps)
======  ============  ========  ======================  ==========  ==========  ==================
SS      core_outputs  clk_core  clock to output, early  424.3       424.6       -0.3
SS      register_out  clk_reg   clock to output, late   321.5       321.3       +0.2
TT      core_outputs  clk_core  clock to output, early  316.3       316.5       -0.2
FF      register_out  clk_reg   clock to output, late   170.5       170.3       +0.2
======  ============  ========  ======================  ==========  ==========  ==================

The largest difference, 0.3 ps, is again on a clock-to-output figure, for
the reason given in section 3, and no figure differs by more than in the
closure run's comparison of section 5. As there, the comparison holds at
the one operating point of section 3 only.

7 Release 1.2
=============

The record run of commit f6e1bfa (release 1.2), the 1 GHz speed grade,
wrote its views folder from its own final database. Its ``MANIFEST.csv``
lists the same 25 files as that of release 1.1, each with the stage below
and commit f6e1bfa, and it does not list itself, the session logs or
``inputs.sha``. The three SPEF files are again identical. The abstract,
``NOTES.txt`` and the platform files carry the same checksums as in release
1.1 (section 6), because the outline, the pins and the set-up did not
change. The table gives each file's size and the first 16 digits of its
SHA-256. Every file of the folder was read back against its size and
checksum in the manifest, and all 25 matched. The same read-back, given a
manifest with one checksum altered, reported that file.

=====================================  ======  ===========  ==================
File                                   Stage   Bytes        SHA-256 (first 16)
=====================================  ======  ===========  ==================
bft.lef                                views   104,059      4a3b3e85518f9bee
bft.v                                  views   12,930,067   8a0204d0d05b95ec
bft_physical.v                         views   24,361,046   dc04af2414330462
bft_func.sdc                           views   221,886      731246ac7cb7eb82
bft_shift.sdc                          views   222,258      317f7ba9521b77e7
NOTES.txt                              views   1,277        c78bedcca9e8d772
bft_SS.lib                             views   1,142,059    28e8e2c2b9161875
bft_TT.lib                             views   1,161,899    45fb8e86dec35b90
bft_FF.lib                             views   1,165,780    35559cf553cb2c24
bft.gds                                finish  103,812,200  db249b2eeeffda55
bft_SS.spef                            finish  93,669,894   50f2f167edb261eb
bft_TT.spef                            finish  93,669,894   50f2f167edb261eb
bft_FF.spef                            finish  93,669,894   50f2f167edb261eb
platform/layer_rc.tcl                  setup   1,367        0c9128bf26dd7527
platform/lists/clock_buffers.txt       setup   133          c15974a1b1a4178e
platform/lists/clock_gates.txt         setup   90           cc39047c569f5b9f
platform/lists/clock_inverters.txt     setup   110          69c1db6eb0a3b769
platform/lists/dont_use.txt            setup   3,673        2361dc683b3516c7
platform/lists/dont_use_synthesis.txt  setup   3,913        c955a8c32155e093
platform/lists/fill.txt                setup   142          94d5e762ef41f7e7
platform/lists/hold.txt                setup   98           0952b816fe90a97a
platform/lists/tap.txt                 setup   20           a1d2f1e8a65b9338
platform/lists/tie.txt                 setup   40           8b69fb162d650a27
platform/lists/vt_lvt.txt              setup   4,093        5e92e4fbce8ed43e
platform/lists/vt_slvt.txt             setup   4,295        a24fb3f52d4149b8
=====================================  ======  ===========  ==================

The timing models were written at the 1 GHz constraints. Each corner's model
came from a session of its own, as the folder's logs show: ``views_SS.log``,
``views_TT.log`` and ``views_FF.log`` each hold one session of the
place-and-route tool, which read only its own corner's cell library besides
the memories' views, the functional constraints of the checkout
(``constraints/bft_func.sdc``, ``clk_core`` at 1000 ps) and its own
corner's SPEF. The abstract, the netlists and the constraints came from a
fourth session (``views.log``), and the folder's ``bft_func.sdc`` sets
``clk_core`` to 1000 ps. The table gives the minimum period that each model
states for ``clk_core``, against the models of the release build of 1.1
(commit 20e62d0).

======  ======================  ======================
Corner  Release 1.2 model (ps)  Release 1.1 model (ps)
======  ======================  ======================
SS      930.3                   1069.8
TT      663.2                   768.4
FF      528.3                   602.3
======  ======================  ======================

The slow model's figure lies under the 1000 ps period. Each model session
warned that the model leaves out path exceptions that are given with a
``-through`` or ``-to`` option, so that the model may be too tight there.
In the functional constraints those are the four crossing bounds between
the clocks and the hold checks removed between them. They concern only
paths across clocks, which the comparison below leaves out, so how a model
times such a path was not checked. The release 1.1 model sessions gave the
same warning.

The models were compared with the record run's final database by ``make
compare-views`` on a copy of its final and views folders in a build folder
of its own, with the comparison scripts of commit 555b554, which have not
changed since. As for release 1.1, the copy's final database, abstract and
timing models were marked old (``make -o``), so that make wrote only the
comparison and rebuilt no view. Both sides read the functional
constraints of the checkout, with ``clk_core`` at 1000 ps, as their logs
show. The scripts set the port delays
and the clock uncertainty to zero, as section 3 describes. Of the 48
figures with a path, 38 differ by 0.0 ps, 7 by 0.1 ps, 2 by 0.2 ps and 1 by
0.3 ps, and ``compare_views.py`` reported no difference over its limit of
3 ps. The other 18 are the scan outputs, which have no path in the
functional mode on either side.

The table gives the rows whose difference is 0.2 ps or more.

======  ============  ========  ======================  ==========  ==========  ==================
Corner  Port group    Clock     Figure                  Model (ps)  Block (ps)  Model - block (ps)
======  ============  ========  ======================  ==========  ==========  ==================
SS      core_outputs  clk_core  clock to output, early  419.5       419.8       -0.3
SS      register_out  clk_reg   clock to output, late   350.9       350.7       +0.2
TT      core_outputs  clk_core  clock to output, early  313.4       313.6       -0.2
======  ============  ========  ======================  ==========  ==========  ==================

The largest difference, 0.3 ps, is again on a clock-to-output figure, for
the reason given in section 3, and equals the largest of sections 5 and 6.
As there, the comparison holds at the one operating point of section 3
only.

8 Release 1.3
=============

The record run of release 1.3 (*Release 1.3*, section 1) wrote the views
of the base into ``build/bft/views/`` and, with ``make revision-views``,
those of metal revision 1 into ``build/bft_rev1/bft/views/``: GDS, LEF,
Liberty at SS, TT and FF (one corner a session), both netlists, SPEF per
corner, SDC per mode and the manifest. The revision's abstract, comment
lines left out, equals the base's, and the target printed::

    revision: the abstract equals the base's

A chip built with metal revision 1 takes the revision's views. The timing
models of the revision were not compared with its own extraction
(``make compare-views`` was not run on either layout of 1.3); the pins,
their budgets and the clock tree are the base's, and the base's and the
revision's port timing in the sign-off differ by at most 1.4 ps
(output setup at SS, 251.4 against 250.0 ps).

9 Metal revision 1: views against the layout
============================================

The timing models of metal revision 1 in the release build of 1.3
(``build/bft_rev1/bft/views/``) were compared with the revision's own final
database and extraction (``build/bft_rev1/bft/final/``). The comparison ran
in a worktree of 5f22a2d whose build folder is that release build, with the
comparison scripts of commit 555b554, which have not changed since. The
revision's final DEF and abstract, comment lines left out, carry the digests
that ``block/bft/released.sha256`` records for metal revision 1, and the
abstract, the three models and the three SPEF files match the folder's
``MANIFEST.csv`` in size and checksum.

The command was the sub-make that ``make revision-check-compare-views``
starts, with the revision's final database, abstract and models marked old::

    make BUILD_DIR=build/bft_rev1 PLATFORM_DIR=build/platform \
        DESIGN_JSON=build/bft_rev1/src/design.json THREADS=4 COMPARE_THREADS=3 \
        BACKEND_CPUS=11-13 -o build/bft_rev1/bft/final/bft.odb \
        -o build/bft_rev1/bft/views/bft.lef -o build/bft_rev1/bft/views/bft_SS.lib \
        -o build/bft_rev1/bft/views/bft_TT.lib -o build/bft_rev1/bft/views/bft_FF.lib \
        compare-views

``make revision-check-compare-views`` itself was not run. At 5f22a2d the
revision's folder has no detailed-route or ECO stage, and the finish stage's
stamp needs the ECO database, so its sub-make would route the base's global
route again and write a new final database over the revision's. A dry run
(``make -n``) listed the detailed-route, ECO, finish and views sessions ahead
of the comparison. With the marks above, make ran only the six comparison
sessions and ``compare_views.py``. A listing of the release build's files
with sizes and dates, taken before and after, differed only in the new
``views_compare`` folder.

The base of 1.3 had not been compared either (section 8). Its models were
compared in the same way, from the base's build folder, into a folder of
their own (``COMPARE_DIR=build/bft_rev1/bft/views_compare/base``), so that
the revision has a reference from the same build.

Of the revision's 48 figures with a path, 37 differ by 0.0 ps, 8 by 0.1 ps,
2 by 0.2 ps and 1 by 0.3 ps, and ``compare_views.py`` printed::

    compare_views: 0 differences over 3 ps

The other 18 are the scan outputs, which have no path in the functional mode
on either side, and each model session warned that the eight scan outputs
have no timing arc. The base of 1.3 gave the same counts.

The table gives the largest difference, model less block, of each corner and
kind of figure.

======  ======================  ==========================  ======================
Corner  Figure                  Metal revision 1 (ps)       Base of 1.3 (ps)
======  ======================  ==========================  ======================
SS      setup                   +0.0                        +0.0
SS      hold                    +0.0                        +0.0
SS      clock to output, late   +0.1                        +0.1
SS      clock to output, early  -0.3                        -0.3
TT      setup                   +0.1                        +0.1
TT      hold                    +0.0                        +0.0
TT      clock to output, late   +0.1                        +0.1
TT      clock to output, early  -0.2                        -0.2
FF      setup                   +0.0                        +0.0
FF      hold                    +0.0                        +0.0
FF      clock to output, late   +0.1                        +0.1
FF      clock to output, early  -0.2                        -0.2
======  ======================  ==========================  ======================

The next table gives the revision's rows whose difference is 0.2 ps or more,
with the difference of the same row in the base of 1.3 and in release 1.2
(section 7, which lists only rows of 0.2 ps or more).

======  ============  ========  ======================  ==========  ==========  ==================  ========  ===========
Corner  Port group    Clock     Figure                  Model (ps)  Block (ps)  Model - block (ps)  Base 1.3  Release 1.2
======  ============  ========  ======================  ==========  ==========  ==================  ========  ===========
SS      core_outputs  clk_core  clock to output, early  424.6       424.9       -0.3                -0.3      -0.3
TT      core_outputs  clk_core  clock to output, early  317.0       317.2       -0.2                -0.2      -0.2
FF      core_outputs  clk_core  clock to output, early  255.3       255.5       -0.2                -0.2      under 0.2
======  ============  ========  ======================  ==========  ==========  ==================  ========  ===========

The largest difference, 0.3 ps, is again on a clock-to-output figure, for
the reason given in section 3. It is within the 3 ps limit of
``compare_views.py`` and equals the largest of sections 5 to 7. Release 1.2
also had SS ``register_out`` clock to output, late, at +0.2 ps, which is
+0.1 ps in the revision. The revision's figures differ from the base's by at
most 0.1 ps, on four rows of the model side or the block side. The block side
of the revision reaches 103 register endpoints from ``core_inputs`` against
102 in the base, and which endpoint was added was not traced.

These were left out or stay weak.

* As in the earlier sections, the comparison holds at the one operating
  point of section 3. The models' tables at other slews and loads, the reset
  inputs, paths across clocks and the shift mode were not compared.
* ``compare_views.py`` printed a difference over its limit but still exited
  with 0 at this run. It has since been changed to fail: given the same copy
  with one model figure raised by 5 ps, it now prints ``compare_views: FAIL,
  1 differences over 3 ps`` and exits with 1.
* The revision's model timing was compared only with the revision's own
  extraction of the flow. The sign-off extraction and the derivative's views
  were not part of this run.

10 Compact derivative: views against the layout
===============================================

The derivative's views name their top cell ``bft_c`` (the GDS top cell,
the abstract's macro, the timing models' cell and the netlists' module), so
that a chip can hold the block and the derivative side by side. They were
compared with the derivative's own final database and extraction, on the
layout of attempt 2 (*Layout runs of the compact derivative*, section 3)::

    make BLOCK=bft_c THREADS=4 COMPARE_THREADS=2 BUILD_DIR=<attempt 2> compare-views

The model side reads ``bft_c.lef`` and ``bft_c_<corner>.lib`` and
instantiates the cell ``bft_c`` in its top. ``compare_views.py`` printed::

    compare_views: 0 differences over 3 ps

The following table gives the largest difference of each corner, which is
again a clock-to-output figure of ``core_outputs``.

======  ============  ========  ======================  ==========  ==========  ==================
Corner  Port group    Clock     Figure                  Model (ps)  Block (ps)  Model - block (ps)
======  ============  ========  ======================  ==========  ==========  ==================
SS      core_outputs  clk_core  clock to output, early  420.9       421.2       -0.3
TT      core_outputs  clk_core  clock to output, late   399.5       399.2       +0.3
FF      core_outputs  clk_core  clock to output, late   317.5       317.1       +0.4
======  ============  ========  ======================  ==========  ==========  ==================

The largest, +0.4 ps at FF, lies within the 3 ps limit and 0.1 ps above
the block's largest (section 9). The scan outputs have no path in the
functional mode on either side, as on the block. The same points as in
section 9 were left out: other operating points, the reset inputs, paths
across clocks, the shift mode and the sign-off's extraction.
