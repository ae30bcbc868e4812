.. ===========================================================================
.. specification.rst : block specification, floorplan and clocking
.. ===========================================================================

======================================================
Beamforming training solver (bft): block specification
======================================================

1 Design
========

The block finds the best transmit and receive sector pair during MIMO beam
refinement of a 60 GHz WLAN modem. Four receive chains stream training
samples into four two-clock FIFOs. A correlator bank despreads each training
subfield into one 4x4 complex channel matrix per sector pair and stores it. A
sorter keeps the 16 pairs with the largest Frobenius norm. A one-sided complex
Jacobi SVD engine decomposes those candidates, a capacity unit scores their
singular values, and the winner's singular values and vectors leave on a
64-bit result stream. A request and acknowledge register port configures the
block and reads its status.

The block is one flat level, ``bft``, implemented on ASAP7 with 14 SRAM
macros. All datapath logic runs on the core clock. The sample clock only
writes the FIFOs, and the register clock only runs the register handshake.

The ports, registers and results are specified in *Beamforming training
solver interface*. The front-end arithmetic is specified in *Correlator and
tap select*, and the SVD and capacity arithmetic in *SVD engine and capacity
unit*. The unit boundaries are listed in *Units and their interfaces*.

2 Data flow
===========

The units are listed in data-flow order. Cell counts are the plan's estimates
for ``TAPS`` = 4, including scan. The measured counts of each synthesis are
recorded in the run records.

================================  ==========================================  ===========================  ======
Unit                              Function                                    Storage                      Cells
================================  ==========================================  ===========================  ======
``bft_fifo`` (x4)                 two-clock FIFO, Gray pointers, overflow     one 64x64 two-clock macro    1,000
``bft_corr``                      Golay dot product per chain, tap and        accumulators, holding banks  20,000
                                  slot, cover-code despreading
``bft_tapsel``                    joins the chains, strongest tap, scaling,                                3,000
                                  Frobenius norm
``bft_hstore``                    matrix store by pair, 512 bits a pair       eight 256x64 macros          500
``bft_sort``                      16 largest norms, ties to the lower pair    16 entries                   2,500
``bft_svd``                       one-sided complex Jacobi, two candidates    column store of A and V      20,000
                                  in flight
``bft_cap``                       capacity through a log2 table, winner       log table                    2,500
``bft_vstore``, ``bft_result``    U and V of 16 candidates, result packet     two 128x64 macros            1,500
``bft_regs``, ``bft_ctrl``        register handshake, registers, sequencing                                3,000
================================  ==========================================  ===========================  ======

A training field holds 1 to 256 subfields, one per sector pair in order. A
subfield is four cover slots of one 128-chip Golay sequence, 512 samples or
128 sample clocks, which is about 291 core cycles at 1 GHz. Each chain's
lanes read their own FIFO whenever it holds a word, one word per core cycle,
which is 2.27 times the sample word rate at 1 GHz (section 3.1). The chains are joined per subfield at the
holding banks, and a chain that drifts too far behind aborts the field.

The correlator tap window ``TAPS`` is a top-level parameter, planned 4 and
allowed 2 to 8. It sets most of the block's size, at about 5,000 cells a tap.
Every released layout has ``TAPS`` = 2 (section 6.1).

3 Clocks, resets and modes
==========================

The three clocks are mutually asynchronous. The SDC names each clock after
its port.

==============  =========  =============  ================================================
Clock           Frequency  Period in SDC  Domain
==============  =========  =============  ================================================
``clk_core``    1 GHz      1000 ps        datapath, control, registers, FIFO read sides
``clk_sample``  440 MHz    2272 ps        FIFO write sides
``clk_reg``     200 MHz    5000 ps        register port handshake
==============  =========  =============  ================================================

There are two modes. In ``func`` the clocks run as above and ``scan_en`` is 0.
In ``shift`` every clock port is driven at 100 MHz and ``scan_en`` is 1. Setup
uncertainty is 35 ps and hold uncertainty 8 ps on every clock in both modes.
Timing is signed off at the SS corner (0.63 V, 100 C) for setup and at SS and
FF for hold, with 5% on-chip variation on cells and nets, and 10% on the
macros, whose timing views are typical only.

3.1 Speed grade
---------------

From release 1.2 the block runs ``clk_core`` at 1 GHz (1000 ps). Releases 1.0
and 1.1 ran it at 850 MHz (1176 ps). The sample and register clocks, the shift
clock and every port budget given in nanoseconds are the same in both grades.
What follows from the core period:

==========================================  ==============  ==============
Figure                                      850 MHz         1 GHz
==========================================  ==============  ==============
Core cycle limit of refinement              6,500 cycles    6,500 cycles
Refinement time at that limit               7.64 us         6.50 us
Testbench workload's refinement             4,742 cycles,   4,743 cycles,
                                            5.58 us         4.74 us
Bound of every clock crossing (one period)  1176 ps         1000 ps
Core scan ports and ``scan_en`` (30%)       353 ps          300 ps
Sample scan port (30% of 2272 ps)           682 ps          682 ps
Register scan port (30% of 5000 ps)         1500 ps         1500 ps
Core cycles a subfield (128 sample clocks)  about 247       about 291
Core read rate over the sample word rate    1.93            2.27
==========================================  ==============  ==============

The workload figures come from the release 1.1 and 1.2 record runs. The
testbench is the same in both. The one cycle between them lies in the step
from the last word's capture to its FIFO write, one sample period, which
holds two core edges at 850 MHz and three at 1 GHz in the sign-off's run
(*Last mutants and drop-count proof*, section 6). In the record run of
release 1.6 the base reads 4,743 cycles, and metal revision 1 and both
derivatives read 4,742. Their testbench is metal revision 1's patched copy,
whose change in release 1.4 moved the count (*Release 1.4*, section 1, and
*Last mutants and drop-count proof*, section 7.6).

The crossing bound applies without clock latency to the FIFO write pointers
into the core domain, the FIFO read pointers into the sample domain, the
register request into the core domain and its acknowledge back, and the raw
resets into their synchronizers' first stages. It is one core period in both
modes, so a Gray-coded pointer is captured with at most one bit in motion.
Both SDCs derive the bound and the scan budgets from the periods that they
set, so the two grades differ in one value of each SDC. The other port
budgets stay in ps: 470 ps on the synchronizer report and ``res_ready``,
520 ps on the result stream, 900 ps on the sample streams and 2500 ps on the
register port, each against its clock's mean register arrival.

Each reset is asynchronous at the port, and both of its edges pass a
two-stage synchronizer in every domain that it clears. Assertion is
synchronized too, so every flop of a domain enters reset on one clock edge.
This keeps a reset that falls close to an edge from clearing part of a
register (the read data of the register port, say) while its valid flag
keeps its old value. The flops then use synchronous reset, which suits the
kit's scan flops, since they have no reset pin. The reset lengths and the
effect of each reset on the other domains are given in the interface
specification, section 2.

4 Memories
==========

Every macro sits behind a wrapper module. The models of the two macros that
the kit ships without a usable one are the project's own
(``tb/macros/fakeram7_128x64.sv`` and ``tb/macros/fakeregfile_64x64.sv``).

===================  =====================  =====  ==================================  ============
Use                  Macro                  Count  Clocks                              Size (um)
===================  =====================  =====  ==================================  ============
Sample FIFOs         ``fakeregfile_64x64``  4      write clk_sample, read clk_core     8.36 x 28.0
Channel matrices     ``fakeram_256x64``     8      clk_core                            16.72 x 42.0
Singular vectors     ``fakeram7_128x64``    2      clk_core                            16.72 x 21.6
===================  =====================  =====  ==================================  ============

The wide-store derivative holds the channel matrices in two
``fakeram7_256x256`` macros instead (section 13.2).

The macros have typical timing views only, so timing derates them by 10%.
Their clock-to-output of 218 ps becomes about 240 ps. All pins sit on one
side edge on M4, and M1 to M4 are blocked over them. Figures that rest on
these views are estimates.

5 Latency and throughput
========================

5.1 Rotation write-back
-----------------------

A rotation must write back its two columns of A within 42 core cycles of
reading its first row, so that the next rotation sharing a column reads the
new values. Issue is gated by write-back, never by a fixed pattern. The
planned split of the read-to-write-back latency L is 38 cycles, given with
the measured schedule in *SVD engine and capacity unit*.

5.2 Refinement
--------------

Refinement must end within 6,500 core cycles, measured from the cycle in
which the last sample of the last subfield leaves its FIFO to the cycle in
which the last result beat is accepted, with ``res_ready`` held high. The
apply unit takes 8 cycles a rotation, so a candidate's round takes L + 8
cycles. The table gives the worst case at the largest sweep count of 4.

=====================================================================  ==========  ==========
Phase                                                                  L = 38      L = 42
=====================================================================  ==========  ==========
Last subfield drained, tap chosen, matrix written, sorter updated      250         250
8 candidate pairs x 4 sweeps x 3 rounds x (L + 8)                      4,416       4,800
7 changeovers of 36 cycles                                             252         252
Last U normalization, capacity, winner                                 60          60
Result packet                                                          40          40
Total                                                                  5,018       5,402
=====================================================================  ==========  ==========

The sweep count is therefore limited to 1 to 4: at 5 sweeps the worst case
exceeds 6,500 cycles at L = 42. The testbench's workload run measures the
figure (``bench_refine_cycles``), which the locked goal holds at 6,500.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle of width W and height H with its northeast corner
removed. The notch is W/3 wide and 0.4 H tall, snapped to the site grid, and
holds the front end's rate converter. The core is the L-shaped remainder, and
its area A_core = W H (1 - 0.4/3) = 0.8667 W H. The outline is sized for a
starting utilization of 53%:

    A_core = (A_cells + A_macros) / 0.53

with A_cells the synthesized cell area including scan, and A_macros = 7,277
um2 for the 14 macros. The aspect ratio H/W is kept at the plan's 0.84. The
floorplan script derives W and H from the netlist, and the outline is fixed
at RTL freeze. The compact derivative has an outline of its own
(section 12.2).

The RTL was frozen at commit ``c4f90cc`` with ``TAPS`` = 2. The outline
derived from its netlist at 53% of the L-shaped core is fixed as below. Later
RTL changes need a reason from a report, a review or a failing test. The one
later change, the clock gates of release 1.1 (``036882d``), gives the RTL of
every released layout, and the outline stayed.

======================  =========================================================
Item                    Value
======================  =========================================================
Die polygon (um)        (0, 0), (225.936, 0), (225.936, 113.400),
                        (150.606, 113.400), (150.606, 189.000), (0, 189.000)
Bounding box            225.936 x 189.000 um, 42,701.9 um2
Die area                37,007.0 um2
Notch                   75.330 x 75.600 um at the northeast corner
Core                    the die less 1.08 um on every edge, 36,115 um2
======================  =========================================================

The synthesis of ``c4f90cc`` counted 71,587 cells at ``TAPS`` = 2, against
the planned 50,000 (that run has no row in the run table). The base's
synthesis in the release run of ``4db8b82`` counts 71,740, of which the SVD
engine holds 41,549 against the planned 20,000, because its multipliers are
pipelined in two stages for the slow corner and every flop of the kit has
an inverted output only, so each register carries an inverter.

6.2 Regions
-----------

The regions place each unit along the data flow and keep the sample fan-out
away from the 512-bit matrix read. Coordinates are fractions of W and H from
the southwest corner.

==================  ============  ======================  =================================================
Region              x             y                       Contents
==================  ============  ======================  =================================================
Matrix store        0 to 0.5      0 to the macro stack    eight 256x64 macros in four columns of two, each
                                  and its halo            pair of columns facing one shared pin channel
SVD                 0 to 0.45     above the store to 0.8  column store along the south side, capacity unit
West band           0 to 0.45     0.8 to 1                the 128x64 macros at the west edge, result
                                                          stream, register port
Correlator south    0.5 to 1      0 to 0.6                rx0 and rx1 FIFOs under the notch's south edge
                                                          with their lanes, tap select, sorter, control
Correlator north    0.45 to 0.67  0.6 to 1                rx2 and rx3 FIFOs beside the notch's west edge
                                                          with their lanes
==================  ============  ======================  =================================================

The 512-bit matrix read runs north from the store's pin channels into the
SVD, at least 0.15 W from the notch's inner corner. Each chain's 64-bit word
fans out only inside its own cluster, and the clusters pass tap select a
narrow drain bus. Macros are placed by script from these regions, in R0 or
MY only so that their M4 pins stay reachable, with a keep-out halo at the pin
edge for hold buffers.

6.3 Pins
--------

Sample pins sit on the notch's inner edges, in chain order from the inner
corner outwards: rx0 and rx1 on the notch's south edge, rx2 and rx3 on its
west edge, with ``clk_sample`` and ``rst_sample_n`` at the corner. The
register port, synchronizer, result stream, ``clk_core``, ``clk_reg`` and
their resets sit on the upper 60% of the west edge, with ``clk_core`` at
mid-height. Scan ports sit on the south edge under the correlator.

6.4 Spare cells
---------------

The base layout of release 1.3 carries groups of spare cells, so that a
later change can be made on the metal layers alone. The flow creates them
after the first global placement. Every group holds one scan flop and a set
of gates, all LVT at the smallest drive that the flow uses. The gates' inputs
and the flop's data input are tied low through the group's own tie cell, and
the gates' outputs are left open. The gates and the tie cell are dont-touch.
The flop is not, because the tree builder must reach it: it is clocked from
the ungated ``clk_core`` tree and stitched into a ``clk_core`` scan chain,
so that a register made from it keeps full scan and needs no clock-tree
change. Every spare instance name begins with ``spare_``.

A group is sized for one new register bit of the kind that a metal fix of
this block adds, a sticky status bit with its set, clear and read logic
being the typical case. Its cells are listed in the following table.

=================  =====  ==========  ==================================================
Master             Count  Area (um2)  Use
=================  =====  ==========  ==================================================
``SDFHx1``         1      0.3645      the new register bit, scanned and on the free tree
``NAND2x1``        2      0.1750      set and clear terms, address decode
``NOR2x1``         2      0.1750      the same terms in the other polarity
``INVx1``          2      0.0875      inversions, since the kit's flops have an inverted
                                      output only; with its input tied low, a logic 1
``AOI21x1``        1      0.1166      the register's next state, set or held and not cleared
``OAI21x1``        1      0.1166      a new bit merged into a read multiplexer
``XOR2x1``         1      0.1750      compares
``BUFx2``          1      0.0729      a new load on a long or heavily loaded net
``HB1xp67``        1      0.0583      hold delay on a short new path
``TIELOx1``        1      0.0437      the group's tied inputs
Group              13     1.3851
=================  =====  ==========  ==================================================

The groups take about 1% of the standard-cell area. Release 1.2 has
12,434.9 um2 of cells (record run of ``f6e1bfa``, run table row 27), which
gives 124.3 um2, or 124.3 / 1.3851 = 89.8 groups, rounded to 90.

The core is cut into bins of 20 um. Each bin is weighted by the cell area
that the first global placement put into it, with the cells of the control,
register, result and sorter units counted twice, because decode and status
logic is where a metal fix is most likely. The 90 groups are shared out over
the bins in proportion to weight by the largest remainder. A bin with several
groups is cut along x into slices of equal cell area, and each group is
placed at the area-weighted centroid of its slice, on the nearest free row
stretch outside macros, halos, blockages and tap cells. The groups are then
fixed in place, so that later placement, repair and the clock tree leave them
where they are.

Every register must have a group within 30 um, measured between cell
centres along x plus along y. A connection of that length on M3 adds about
4.2 fF and 2 ps of wire delay with the flow's layer RC. Where a register is
farther from every group after the weighted share, a group is added at the
centroid of the uncovered registers near it.

The base's figures, from the layout in *Spare cells of the release 1.3
base* (run table row 30), are given in the following table. The released
digests hold that layout, and the release run of ``4db8b82`` rebuilt it with
the same spare stage and utilization figures. The starting utilization counts
the netlist's cells, the spares, the taps and the macros before placement
repair, and the utilization guard reads it from the layout after the spare
stage, since the floorplan holds no spares.

===================================  ===========================================
Item                                 Value
===================================  ===========================================
Groups by weight                     90
Groups added for reach               2
Spare cells                          1,196 in 92 groups, 127.4 um2
Largest register distance            23.98 um on the placed layout
Starting utilization                 (11,531.0 + 127.4 + 136.7 + 7,276.5) um2 /
                                     36,115.4 um2 = 52.81%, guard 53.5%
===================================  ===========================================

7 Power grid
============

The grid has M1 and M2 rails, M5 and M6 straps over the core and the macros,
which reach the macros' M4 pins, and an M8 and M9 mesh that also forms the
block's supply pins. M7 carries signals and short landing pads only. Nothing
is drawn in the notch. Static drop stays within 2% per rail at the typical
corner, with 1.5 mW per 256x64 macro, 6.0 mW per 256x256 macro (section
13.1) and 0.8 mW per other macro.

8 Clock structure
=================

``clk_core`` enters at mid-height on the west edge and runs as a trunk to the
middle of the block before the tree is built. ``clk_sample`` gets a small tree
at the notch's inner corner, and ``clk_reg`` one on the west edge.

Every macro clock pin is gated in its SRAM wrapper. The gate passes an edge
only in a cycle in which the macro is enabled: ``ce`` for the matrix and
vector stores, and the write and read enables for a FIFO's two clocks. The
macros' enables stay connected, so a macro sees the same accesses as with a
free clock. The gates hang on the register tree, and the tree builder
balances the gated macro pins against the registers.

Clock gates in the RTL also sit at each correlator lane group, the holding
banks, the sorter, each SVD candidate slot, the column stores and the
SVD's sums, angle and apply units, whose gates are open while a rotation is
in flight (*SVD engine and capacity unit*, section 10.1). Synthesis adds a
gate to every group of 8 or more register bits that share a load enable,
except the result and register port registers, which stay on free
branches. Every gate is the kit's ``ICGx2_ASAP7_75t_L``, and its test
enable is ``scan_en``, so every clock runs in the ``shift`` mode. The flow
joins the test enables of the inferred gates, which synthesis ties low, to
``scan_en`` when it swaps in the scan flops. The power that the gates save
is recorded in the power record of release 1.1.

9 Scan
======

The block has full scan in eight chains. Each chain stays inside one clock
domain, so no chain needs a lockup latch: chains 0 to 5 on ``clk_core``,
chain 6 on ``clk_sample`` and chain 7 on ``clk_reg``. The flow swaps every
flop for its scan twin after the floorplan and stitches the chains by
location after a first global placement. No chain ends on a synchronizer's
first stage. The kit's scan flops have only an inverted output, so a chain
may invert, and the shift simulation allows for each chain's parity.

The block is tested with shift and capture cycles both at the shift rate,
with every clock port driven at 100 MHz (10 ns) as in the ``shift`` mode.
``scan_en`` changes at its port at most 30% of the shift period (3000 ps)
after a clock edge, counted like every port budget of that mode from the
clock's mean register arrival. A change from shift to capture must settle at
the scan enable pin (SE) of every scan flop and at the test enable pin (SE)
of every clock gate before that pin's next clock edge, less the setup
uncertainty of 35 ps and the setup time of the pin. The change back to shift
may come at the clock edge itself (0 ps) and must not reach any of these
pins within its hold time plus the hold uncertainty of 8 ps. The scan outputs,
which ``scan_en`` also reaches, keep their own port budgets. The own check
``scan_enable`` times these paths on the final layout at SS, TT and FF with
the case analysis on ``scan_en`` lifted.

At-speed capture at the functional core rate is not supported. The shift
budget alone is three core periods, and the scan enable tree takes up to
902 ps from the port to its last pin at SS on the base and metal revision 1,
1,056 ps on the compact derivative and 968 ps on the wide-store derivative
(own check ``scan_enable`` in the record run of release 1.6), so the enable
could not settle within a 1000 ps core cycle with its setup even if it
switched at the clock edge.

10 Flow
=======

The flow is synthesis, then the project's own Tcl stages in the
place-and-route tool: floorplan, power grid, scan insertion, placement, scan
stitching, clock tree, global route, detailed route with fill, ECO, and
finishing (extraction, netlist, GDS). The ECO stage repairs the routed
database with its own extracted parasitics and stops when the router leaves
a violation, so finishing always reads a closed layout. Each stage writes a database and a DEF and restarts
from its own input. A set-up step builds the technology views from the
installed kit at build time, and may only remove cells or tighten rules. It
writes the cell lists, the merged Liberty per corner and the layer RC.

Each pre-route stage repairs setup to a written margin, derived from the
measured miscorrelation between that stage's estimate and the routed,
extracted result. The margins and the correlation record behind them are
kept with the block's files.

11 Metal revision 1
===================

Metal revision 1 was first released in release 1.3 and changed in release
1.6. It starts from the base layout of release 1.3, which is the release
1.2 design laid out with spare cells, and is changed on the metal layers
alone. Its new logic is made by reconnecting
spare cells of the base, and every cell keeps its place and its master. The
revision adds these functions:

* ``STATUS`` bit 12, ``DONE``, write 1 to clear, set when the last beat of a
  result packet is transferred, so that a host that polls ``STATUS`` can see
  a refinement finish,
* ``ID`` bits 7:4, ``REVISION``, which read 1, so ``ID`` reads 0xBF70001T,
* a stated bound on the acknowledge of an ``HDATA`` read, which changes no
  logic and holds for the base as well,
* a corrected statement on a write that clears and is taken again after a
  reset of the register domain alone,
* from release 1.6, the abort of a field whose report is checked while the
  core domain holds the sample reset, a field that the base starts and does
  not abort.

The base reads ``REVISION`` as 0 and ``STATUS`` bit 12 as 0. The registers
and the cases in which requests meet are specified in *Beamforming training
solver interface*, sections 6.1, 6.2 and 7. The changes to the RTL, the model
and the testbench are kept as patches that the build applies to a copy of the
sources, so the base's own sources stay as they are.

12 Compact derivative
=====================

12.1 Function and targets
-------------------------

The compact derivative, sign-off level ``bft_c``, is a second layout of
metal revision 1's function in a smaller die. Its netlist is synthesized
and scan-inserted from the same patched copy of the sources that the
sign-off of metal revision 1 checks, so ``ID`` reads 0xBF70001T and
``STATUS`` has ``DONE``. ``TAPS`` stays 2, and no RTL changes. The
derivative's layout is the one laid out again from the same settings for
release 1.6, and the released digests hold it. Its figures in this section
come from the record run of release 1.6 (commit ``779b41b``), in which the
netlist has 71,731 cells, of which 14,985 are registers.

The derivative keeps every target of the block at release 1.3: the clocks,
modes and constraints of sections 3 and 3.1, the port budgets, the SLVT
share, the signal layers, the IR drop, the correlation limits, the
refinement limit and the power at the workload. One target is added. The
bounding box of the die must be at most 34,160 um2, which is 80% of the
block's 42,701.9 um2. The block's outline, targets and layouts stay as
released.

The derivative's layout is told apart from the block's by the top cell of
its hand-off views, not by a register (*Integration notes*, section 11).

12.2 Outline
------------

The outline has the block's shape. The notch at the northeast corner keeps
its size, 75.330 x 75.600 um, because it holds the same rate converter, so
it is no longer a fixed share of W and H. H/W stays 0.84. W is the largest
multiple of the site width (0.054 um) at or below sqrt(34,160 / 0.84) =
201.660 um, and H the largest multiple of the row height (0.27 um) at or
below 0.84 W. The outline is fixed in the derivative's floorplan settings
and is given in the following table.

======================  =========================================================
Item                    Value
======================  =========================================================
Die polygon (um)        (0, 0), (201.636, 0), (201.636, 93.690),
                        (126.306, 93.690), (126.306, 169.290), (0, 169.290)
Bounding box            201.636 x 169.290 um, 34,135.0 um2 (79.9% of the block's)
Die area                28,440.0 um2
Notch                   75.330 x 75.600 um, 37.4% of W and 44.7% of H
Core                    the die less 1.08 um on every edge, 27,643.5 um2
======================  =========================================================

The smaller outline is the purpose of the release, so the derivative's
starting utilization is not the block's 53%. By the formula of section 6.4,
with the layout's cells, spares and taps, it is

    (11,543.0 + 124.7 + 117.4 + 7,276.5) um2 / 27,643.5 um2 = 68.96%

against 52.81% on the block. This is the derivative's stated starting
utilization of 69%, and the utilization guard holds it at 69.5% or less.
The floorplan stage, which counts the scan flops' extra area before the
swap and the taps by estimate, prints 68.8% by the same formula.

12.3 Regions and macros
-----------------------

The rows do not shrink evenly. The store and the notch keep their size, so
the rows above the store and west of the notch fall by about a third, from
about 13,650 to 8,700 um2, while the bounding box falls by a fifth. The
regions are therefore sized from each unit's cell area in the netlist,
scan flops counted, at one density. The store's two pin channels count as
SVD rows, and the units that do not fit above the store go under the notch
with the rest of the correlator. The floorplan stage stops when a
region's units exceed a density of 0.66 of its free rows, or when the
matrix read leaves the east channel less than 0.15 W from the notch's
inner corner.

The following table gives the two regions and the figures that the
floorplan stage printed in the record run of release 1.6.

===========  ===============================  ===============================  ===================
Region       Boxes (um)                       Units                            Cells in free rows
===========  ===============================  ===============================  ===================
SVD          0 to 126.31 by 86.45 to 169.29,  ``u_svd``, ``u_vstore``,         6,928 um2 in
             and the store's pin channels     ``u_result``, ``u_regs``,        11,517 um2 (0.60)
             (17.80 to 34.22 and 67.66 to     ``u_hstore``
             84.07 by 0 to 86.45)
Correlator   100.79 to 201.64 by 0 to 93.69   the four FIFOs, ``u_corr``,      4,615 um2 in
                                              ``u_tapsel``, ``u_sort``,        7,628 um2 (0.61)
                                              ``u_ctrl``, ``u_cap``
===========  ===============================  ===============================  ===================

The matrix read leaves the east channel 42.2 um from the notch's inner
corner, against 0.15 W = 30.2 um. The regions set the macro placement and
the density guard. No placement constraint holds a unit in its region.
The placed density of each region on the layouts made with these regions
is recorded in *Layout runs of the compact derivative*, section 5.

The macros are placed as in the following table. The matrix store is the
block's, four columns of two with 16.416 um pin channels, and its top with
the halo lies at 86.45 um. Every FIFO sits under the notch's south edge, so
that each chain's lanes cluster round their own FIFO.

========================  ==============================  ===========  ==========================
Macros                    Lower left corner (um)          Orientation  Place
========================  ==============================  ===========  ==========================
Matrix store, 8           x 1.080, 34.216, 50.936,        MY, R0,      four columns of two,
                          84.072, y 1.104 and 43.392      MY, R0       southwest
Vector store, 2           (1.080, 146.592),               MY, R0       northwest corner
                          (34.216, 146.592)
FIFOs, chains 3, 2, 0, 1  x 105.624, 134.460, 163.350,    R0           under the notch's south
                          192.186, y 64.608                            edge, west to east
========================  ==============================  ===========  ==========================

12.4 Pins
---------

The pins keep their edges. The sample streams sit on the notch's inner
edges in chain order from the inner corner, as on the block, since those
edges keep their length. On the west edge, half the height falls inside the
store's upper macros, so the west pins start above the store. The
synchronizer occupies 0.5 to 7.5 um above the store's top, ``clk_core`` 7.5
to 8.5 um above it (0.558 H) and ``rst_core_n`` the next micron. The result
stream takes 0.62 H to 0.80 H and the register port 0.80 H to the top.
The scan ports sit on the south edge from 0.55 W to 0.95 W. Pin positions
are given in *Integration notes*, section 11.2.

12.5 Clocks and power grid
--------------------------

The clock trees keep the block's structure. The ``clk_core`` trunk runs at
the height of its pin, above the store, because at 0.5 H its points would
lie inside the store's upper macros. The tree stage stops when a trunk
point lies inside a macro, and for the derivative also when it lies inside
a macro's halo. The trunk and root points are given in the following
table, as shares of W and H.

==============  ==============================  =======================================
Clock           Points (x, y)                   Place
==============  ==============================  =======================================
``clk_core``    x 0.03, 0.19, 0.35 and 0.53,    from the west edge over the store's
                y 0.558                         top, short of the notch's inner corner
``clk_sample``  (0.619, 0.542)                  inside the inner corner, between the
                                                FIFOs of chains 3 and 2
``clk_reg``     (0.04, 0.843)                   west edge, under the first vector macro
==============  ==============================  =======================================

The power grid is the block's, with the same layers, widths and pitches.
The macros' power density is unchanged, and the standard cells' rises by
about 44%, which scales the block's drop of 0.645% to an estimate of about
0.93%, within the 2% limit. In the record run of release 1.6 the
sign-off's ``ir`` check measured 0.675% on ``VDD`` on the derivative and
0.645% on the block, so the block's strap pitches are kept (*Integration
notes*, section 11.5).

12.6 Spare cells
----------------

The derivative carries the block's spare groups, shared out by the same
weights and distance. The figures of the layout's spare stage in the record
run of release 1.6 are given in the following table.

===================================  ===========================================
Item                                 Value
===================================  ===========================================
Groups by weight                     90
Groups added for reach               0
Spare cells                          1,170 in 90 groups, 124.7 um2
Largest register distance            28.48 um at the spare stage
===================================  ===========================================

13 Wide-store derivative
========================

13.1 Function and targets
-------------------------

The wide-store derivative, sign-off level ``bft_cw``, is the compact
derivative with its channel-matrix store on two 256x256 macros in place of
eight 256x64 macros. Function, register map and ``ID`` (0xBF70001T) are
those of metal revision 1 and the compact derivative, cycle for cycle at
the ports (*Beamforming training solver interface*, section 8). Its sources
are metal revision 1's patched copy with a further series, ``eco/cw``, that
changes the store and adds the wrapper ``bft_ram_256x256`` with its clock
gate. The block's RTL stays at 036882d. The derivative's layout is the
one laid out again from the same settings for release 1.6. Its figures in
this section come from the record run of release 1.6 (commit ``779b41b``),
in which the netlist has 72,018 cells, of which 14,985 are registers.

The derivative keeps every target of the compact derivative (section 12.1)
at the same outline and bounding box, 34,135.0 um2 against the limit of
34,160. Each 256x256 macro is stated at 6.0 mW, the 1.5 mW of each of the
four 256x64 macros whose bits it holds, so the store's stated 12.0 mW and
its load on the grid do not change.

13.2 Memories
-------------

Only the matrix store changes. The following table compares the two
stores.

==========================  ==========================  ==========================
Item                        Compact derivative          Wide-store derivative
==========================  ==========================  ==========================
Macro                       ``fakeram_256x64``          ``fakeram7_256x256``
Count                       8                           2
Size (um)                   16.72 x 42.0                33.25 x 84.0
Signal pins per macro       139, west edge, M4,         523, west edge, M4,
                            0.288 um pitch              0.144 um pitch
Area of the store's macros  5,618 um2                   5,586 um2
Macros in the die           14                          8
==========================  ==========================  ==========================

The wide macro's pins lie in bands on its west edge: 256 read outputs from
0.06 to 36.78 um, 256 write inputs from 39.76 to 76.48 um, the address at
79.45 to 80.46 um, and the write enable, chip enable and clock at 83.44 to
83.72 um. It has no write mask, and none is needed, because the store writes
whole rows. Its Liberty view has the 256x64 macro's timing (218 ps clock to
output, 10% derate), leakage (128.9 uW) and energy (1.345 pJ an edge). Its
simulation model is the project's own (``tb/macros/fakeram7_256x256.sv`` in
the series), with a one-cycle read. It returns the old word on a write and
holds its output while ``ce_in`` is low, as the other models do.

13.3 Store mapping
------------------

All eight banks share one address and are written and read together, so
four banks go into each macro. A register read enables only the macro that
holds its entry, selected by ``host_entry[3]``. The mapping is given in the
following table.

=========  =======  ==============  ============  ===========================
Macro      Banks    Row bits        Entries       Register read enables it
=========  =======  ==============  ============  ===========================
Macro 0    0 to 3   0 to 255        0 to 7        ``host_entry[3]`` = 0
Macro 1    4 to 7   256 to 511      8 to 15       ``host_entry[3]`` = 1
=========  =======  ==============  ============  ===========================

The store's ``host_ack`` and ``host_data`` are the compact derivative's in
every cycle. Its 512-bit read port is the same in every cycle after a write
or an SVD read, which is where the SVD's preload takes it. After a register
read, the three other banks of the enabled macro show the read row, where
the eight-bank store keeps its old word. No logic reads them then, so
nothing differs at the block's ports. The store lockstep test compares both
stores on random traffic by these rules (``tests/store_lockstep``).

13.4 Floorplan
--------------

The outline, notch, vector store, FIFOs, regions' rules and spare groups
are the compact derivative's. Both store macros stand on the store's south
band with their pin edges facing one shared channel, macro 0 mirrored (MY)
at the west edge of the core and macro 1 in R0. The channel carries every
store net north to one mouth into the SVD's rows above the store.

The channel width comes from track demand. Its nets need vertical tracks on
M3, M5 and M7, after the share that the straps take and the global router's
adjustment, and the hold-buffer keep-outs of both macros come on top. The
following table gives the figures.

=======================================  =================================================
Item                                     Value
=======================================  =================================================
Signal nets on the store's pins          971 (1,046 pins; address, write enable and
                                         repeated write bits share nets; clocks left out)
Tracks per um, M3                        27.78 x (1 - 0) x (1 - 0.25) = 20.83
Tracks per um, M5                        20.83 x (1 - 0.071) x (1 - 0.15) = 16.45
Tracks per um, M7                        15.63 x (1 - 0.131) x (1 - 0.15) = 11.54
Channel for the nets                     971 / 48.82 = 19.89 um
Keep-out a side                          5.13 um
Channel width                            19.89 + 2 x 5.13, on the site grid: 30.186 um
Store                                    96.686 x 85.104 um with the halo
Matrix read from the notch's corner      61.8 um, against 0.15 W = 30.2 um
=======================================  =================================================

The plan's first figure was 32.8 um, the two channels of the compact
derivative added, for 1,046 pins. The keep-out is sized for five hold
buffers (BUFx2, 0.0729 um2) an input at a density of 0.5 behind the densest
band of inputs, the 256 write inputs over 36.72 um:
256 / 36.72 x 5 x 0.0729 / 0.5 = 5.08 um, 5.13 on the site grid. Spread
over the whole 84 um edge the same formula gives 2.31 um. The address and
control inputs (20 against 80 on the compact derivative) fall outside the
band.

The regions are the compact derivative's, re-derived with the new store.
The floorplan stage printed the following densities in the record run of
release 1.6.

===========  ==================================  ===============================  ===================
Region       Boxes (um)                          Units                            Cells in free rows
===========  ==================================  ===============================  ===================
SVD          0 to 126.31 by 86.18 to 169.29,     ``u_svd``, ``u_vstore``,         6,955 um2 in
             and the channel, 34.33 to 64.52     ``u_result``, ``u_regs``,        10,885 um2 (0.64)
             by 0 to 86.18                       ``u_hstore``
Correlator   97.77 to 201.64 by 0 to 93.69       the four FIFOs, ``u_corr``,      4,611 um2 in
                                                 ``u_tapsel``, ``u_sort``,        7,905 um2 (0.58)
                                                 ``u_ctrl``, ``u_cap``
===========  ==================================  ===============================  ===================

With one channel a macro, both macros in R0 and the western channel along
the die's edge, the SVD region's density is 0.69 and the floorplan stage
stops. That arrangement was also compared at global route and is the worse
of the two (*Layout runs of the wide-store derivative*, section 3).

The macros are placed as in the following table.

========================  ================================  ===========  ==========================
Macros                    Lower left corner (um)            Orientation  Place
========================  ================================  ===========  ==========================
Matrix store, 2           (1.080, 1.104), (64.516, 1.104)   MY, R0       south band, one channel
Vector store, 2           (1.080, 146.592),                 MY, R0       northwest corner
                          (34.216, 146.592)
FIFOs, chains 3, 2, 0, 1  x 102.600, 132.462, 162.324,      R0           under the notch's south
                          192.186, y 64.608                              edge, west to east
========================  ================================  ===========  ==========================

No placement constraint holds a unit in its region. Where the units land
on the layouts made with these regions is recorded in *Layout runs of the
wide-store derivative*, section 5.

13.5 Pins and clocks
--------------------

Every signal pin keeps the compact derivative's layer, centre and size, so
the derivative's abstract stands in the compact derivative's place.
``block/bft_cw/pin_places.txt`` holds the 455 pins, written by
``scripts/pin_copy.py`` from the compact derivative's released DEF, and the
pin plan is not derived again. Derived from the new store, whose top lies
0.288 um lower than the compact derivative's stacked macros, the core pins
of the west edge would move. ``make check-dropin`` holds the two abstracts
equal. The clock trunks and roots are the compact derivative's, with
``clk_core`` entering and running at 0.558 H, 8.2 um above the store.

13.6 Power grid
---------------

The grid is the compact derivative's. The macro grid's M5 straps, 2.7 um
apart, cross the wide macro's M4 power stripes, which stand 0.768 um apart.
The power grid stage reads every macro's M4 power stripes from its abstract
and stops when one takes no via. Each wide macro's 219 stripes take at
least 13 vias. The stated macro power density over the store is 2.15
uW/um2 against 2.14 on the compact derivative.

13.7 Spare cells
----------------

The spare groups follow the block's rules: 90 groups by weight, none added
for reach, 124.66 um2, with the largest register distance 28.01 um at the
spare stage. The reach of a register that the
first placement leaves over a store macro is measured from the macro's edge
(``spare_reach_from_macro_edge``).
