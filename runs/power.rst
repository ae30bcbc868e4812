.. ===========================================================================
.. power.rst : workload power of the block and its recovery
.. ===========================================================================

=====
Power
=====

1 Release 1.0
=============

The figures in this section come from the sign-off's power check in the
release 1.0 run (commit ``1cd0273``, run 13 of the run table). That check
runs the workload test of the testbench on the final netlist, for 15,404 ns
(13,098 core cycles at 1.176 ns), and computes power at TT from the
extracted parasitics. Its per-instance table was sorted with
``scripts/power_breakdown.py --run build/signoff/bft --limits
signoff/bft.limits.toml``.

1.1 Groups
----------

The sign-off's own figures split the 67.9 mW as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Note
   * - Macros, stated power
     - 16.80
     - a fixed power for each macro instance, from the limits
   * - Macros, Liberty clock pins
     - 32.11
     - 1.345 pJ for every edge at a macro clock pin
   * - Macros, leakage
     - 1.80
     -
   * - Registers
     - 9.18
     -
   * - Clock tree and clock gates
     - 4.71
     -
   * - Combinational logic
     - 3.25
     -
   * - Total
     - 67.91
     - of which 1.91 mW leakage

1.2 Units
---------

Per unit, with the macros' stated power left out (it adds 12.0 mW to the
matrix store, 1.6 mW to the vector store and 3.2 mW to the FIFOs):

.. list-table::
   :header-rows: 1

   * - Unit
     - Total mW
     - Macros
     - Registers
     - Other cells
   * - Matrix store (``u_hstore``)
     - 19.34
     - 19.33
     - 0.00
     - 0.00
   * - FIFOs (four)
     - 10.50
     - 9.80
     - 0.63
     - 0.07
   * - SVD engine (``u_svd``)
     - 7.68
     - 0
     - 5.96
     - 1.72
   * - Top level (clock tree, hold and repair buffers, port registers)
     - 5.30
     - 0
     - 0.27
     - 5.03
   * - Vector store (``u_vstore``)
     - 4.83
     - 4.83
     - 0.00
     - 0.00
   * - Correlator (``u_corr``)
     - 2.27
     - 0
     - 1.20
     - 1.07
   * - Capacity unit, taps, registers, result, control, sorter
     - 1.17
     - 0
     - 1.12
     - 0.05

Of the top level's 5.03 mW in cells, the ``clk_core`` tree takes 3.86 mW
(300 leaf buffers 3.15 mW, the upper levels 0.69 mW, the trunk 0.06 mW),
the ``clk_sample`` and ``clk_reg`` trees 0.20 mW, the ten macro leaf
buffers 0.15 mW, and 7,091 hold buffers 0.21 mW.

1.3 Macro enables
-----------------

Each macro's enable duty is the share of the workload in which its enable
is high. The clock edges are counted at the macro's clock pin.

.. list-table::
   :header-rows: 1

   * - Macros
     - Enable duty
     - Clock edges at the pin
     - Clock-pin power, each
   * - Matrix store banks (8, ``fakeram_256x64``)
     - 0.37% (``ce_in``)
     - every ``clk_core`` edge
     - 2.29 mW
   * - Vector store banks (2, ``fakeram7_128x64``)
     - 1.04% (``ce_in``)
     - every ``clk_core`` edge
     - 2.29 mW
   * - FIFO write side (4, ``fakeregfile_64x64``)
     - 96.8% (``wen_in``)
     - 96.8% of ``clk_sample`` edges (gated)
     - 1.15 mW
   * - FIFO read side (same macros)
     - 50.1% (``ren_in``)
     - 50.1% of ``clk_core`` edges (gated)
     - 1.15 mW

The ten store macros are clocked in every core cycle and accessed in about
1% of them, so they take 22.9 mW of clock-pin power for 0.2 mW of
accesses. The FIFO clocks are gated already, and each FIFO is written with
every sample and read every second core cycle.

1.4 Register enables
--------------------

For a register on a free clock, the table gives the share of its clock's
edges at which its output changes, which is a lower bound of its load
duty. For a register behind a clock gate, the clock duty is the share of
``clk_core`` edges that pass the gate. Registers of the register and sample
clocks are shown against their own clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - mW
     - Clock duty
     - Output duty
   * - SVD engine
     - free
     - 4,777
     - 5.62
     - 100%
     - 3.3%
   * - SVD engine
     - gated
     - 2,560
     - 0.34
     - 6.7%
     - 1.6%
   * - Correlator
     - gated
     - 3,416
     - 0.70
     - 10.2%
     - 2.2%
   * - Correlator
     - free
     - 452
     - 0.51
     - 100%
     - 2.3%
   * - FIFOs
     - free
     - 680
     - 0.63
     - 100%
     - 2.4%
   * - Capacity unit
     - free
     - 545
     - 0.57
     - 100%
     - 0.6%
   * - Top-level port registers
     - free
     - 291
     - 0.27
     - 100%
     - 21%
   * - Register unit
     - free
     - 271
     - 0.22
     - 100%
     - 0.0%
   * - Tap select, result, control, sorter
     - free
     - 272
     - 0.29
     - 100%
     - 0.0 to 0.2%
   * - Tap select, result, sorter, stores
     - gated
     - 1,701
     - 0.02
     - 0.0 to 0.8%
     - 0.0 to 0.2%

The SVD's free registers are of two kinds. About 1,760 registers in the
block have a load enable in the RTL and a free clock (in the SVD's angle
unit and sequencer and top, the capacity unit, the correlator lanes and the
result unit), and they take about 1.9 mW. About 2,600 SVD registers have no
enable at all: the multiplier pipelines of the sums, angle and apply units,
which take 3.3 mW. They carry data only while the sequencer has an
operation in one of its 38 stages, and each stage bit is set in 3.2% of
the workload's cycles. The sequencer is busy in 35.7% of them.

2 Plan
======

The measures are taken in the order of their estimated saving. Each
estimate is the clock-pin power of the clock edges that no longer reach the
pins, less the power of the gates that are added.

.. list-table::
   :header-rows: 1

   * - Measure
     - What changes
     - Estimated saving
   * - 1. Macro clock gates
     - A clock gate in each SRAM wrapper passes an edge only when the macro
       is enabled, with its test enable from ``scan_en``. The FIFOs' two
       gates move from the FIFO into the register-file wrapper.
     - 22.9 mW (store macros, with their leaf buffers), nothing more at the FIFOs
   * - 2. Inferred register gates
     - Synthesis replaces the load-enable multiplexer of every group of
       registers that share an enable by the kit's clock gate.
     - 1.5 mW in registers, 0.3 mW in leaf buffers
   * - 3. SVD datapath gate
     - One gate in the SVD engine clocks the sums, angle and apply units only
       while an operation is in flight (issued, or in one of the 38 stages).
     - about 2.3 mW in registers and 0.4 mW in leaf buffers, if about
       30% of cycles have an operation in flight
   * - 4. Clock tree
     - With most sinks behind gates, the tree is reviewed for its leaf
       count, buffer sizes and trunk, within the skew and timing limits.
     - included above; the remainder is judged on the first 1.1 layout
   * - 5. Threshold mix
     - Left as it is: leakage is 1.9 mW, of which 1.8 mW is in the macros.
     - none

Measures 1 to 3 give an estimate of 67.9 - 22.9 - 1.8 - 2.7 = 40.5 mW,
against the goal of 45 mW at most. Measure 1 alone would leave about
45.0 mW, so it is not enough by itself. The 16.8 mW of stated macro power
and the FIFOs' 9.2 mW of clock-pin power stay, since every sample is
written and read.

2.1 Structure of the gates
--------------------------

Every gate is the kit's integrated clock gate (a latch that is open while
the clock is low, and an AND), instantiated through the block's clock gate
wrapper. Its enable is the wrapper's access condition of the same cycle,
and its test enable is ``scan_en``, so every gate passes the clock in the
``shift`` mode.

* Single-port SRAM wrapper (matrix store and vector store): the gate's
  enable is the macro's ``ce``. The macro's ``ce``, ``we``, address and data
  pins stay connected as before, so the macro still sees its enable at the
  gated edge.
* Register-file wrapper (FIFO): one gate on the write clock, enabled by the
  write enable, and one on the read clock, enabled by the read enable.
* SVD datapath: one gate clocks the sums, angle and apply units. Its enable
  is the sequencer's issue strobe ORed with its 38 stage bits, so it is on
  from the cycle in which an operation is issued until the cycle after it
  leaves stage 38. Registers of these units that must hold between
  operations keep their own enables.

The clock tree builder balances the gated branches against the free ones,
as it did for the FIFO macros' gates in release 1.0, so the macros no
longer need leaf buffers of their own.

3 Release 1.1
=============

3.1 Runs
--------

Each measure was judged on a finished layout by the sign-off's power check
(``signoff run ... --only power,clocks,slack,electrical``), whose figures
are quoted below. The table lists the runs.

.. list-table::
   :header-rows: 1

   * - Layout
     - Measures
     - Power (mW)
     - Setup, hold at sign-off (ps)
   * - Release 1.0 (``1cd0273``, release run)
     - none
     - 67.91
     - +110.8, +8.5
   * - 1.1 working layout, 12-25 10:31
     - 1 and 3, with one gate for the three SVD units, enabled without
       the reset, and no inferred gates (the RTL before the review's
       findings G1 and G3 were taken in, committed as ``036882d``
       with them)
     - 41.15
     - +113.9, +8.3
   * - 1.1 candidate (``8d6debc``, the layout of ``b6aee32``)
     - 1, 2 and 3, with a gate for each SVD unit that also runs in reset
     - 39.03
     - +157.0, +5.4
   * - Candidate with a clock tree of smaller buffers (measure 4,
       not kept)
     - 1, 2 and 3; tree buffers up to ``BUFx12f`` with a slew aim of
       60 ps
     - 39.06
     -
   * - Release 1.1 (record run of ``56d7aa6``, whose layout is that of
       the release commit ``20e62d0``)
     - 1, 2 and 3, with the layer RC refitted on the candidate
     - 39.13
     - +115.8, +7.8

Every check that these runs made passed, and the record run passed the whole
sign-off. The whole sign-off of the first candidate (``8d6debc``) failed
only on its pending power row and its record, and its own ``rc_correlation``
check failed (record *Correlation with the routed block*, section 7). The goal of 45 mW is met with 5.9 mW to spare. The figures below
are those of the record run unless a row names another.

3.2 Groups and units
--------------------

The sign-off's groups of release 1.1 against release 1.0 (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0
     - 1.1
     - Change
   * - Macros, stated power
     - 16.80
     - 16.80
     - 0
   * - Macros, Liberty clock pins and leakage
     - 33.96
     - 11.18
     - -22.78
   * - Registers
     - 9.18
     - 4.95
     - -4.23
   * - Clock tree and clock gates
     - 4.71
     - 3.05
     - -1.66
   * - Combinational logic
     - 3.25
     - 3.15
     - -0.10
   * - Total
     - 67.91
     - 39.13
     - -28.78

By measure, as read from the per-instance tables of the runs of section
3.1:

* Measure 1 took the ten store macros from 24.17 to 1.41 mW, of which
  1.29 mW is their leakage. Each matrix bank now sees 0.4% of the core
  clock's edges and each vector bank 1.0%, their enable duties. The FIFO
  macros stay at 9.78 mW, since they are written with every sample and
  read every second core cycle.
* Measure 3 took the SVD's registers from 5.96 to 3.40 mW on the working
  layout. The SVD's gated registers see 24% of the core clock's edges on
  average there and 20% in the candidate, against the 30% that the plan
  assumed for the three units alone.
* Measure 2 put 241 inferred gates over 2,950 register bits, and took the
  registers from 6.62 to 4.95 mW and the clock from 3.30 to 2.93 mW
  against the working layout. Synthesis gave 70,177 cells against 72,849
  without inferred gates, because the gates replace the enables'
  multiplexers.

3.3 Clock tree
--------------

The ``clk_core`` tree is a trunk of four ``BUFx24`` from the west edge to
the middle of the block and a tree from there, whose leaves also feed the
clock gates, with a tree behind each gate. The sign-off's figures before
and after (insertion delay at SS, skew and the worst clock-pin slew at
TT, over all clocks):

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion delay (ps)
     - Skew (ps)
     - Clock pin slew (ps)
     - Tree buffers (mW)
     - Clock gates (mW)
   * - Release 1.0
     - 331.7
     - 31.6
     - 31.4
     - 4.61
     - 0.10
   * - 1.1 candidate (``8d6debc``)
     - 336.1
     - 22.6
     - 31.6
     - 2.70
     - 0.23
   * - Release 1.1
     - 342.7
     - 28.3
     - 29.4
     - 2.83
     - 0.22

The tree's power is mostly the switching of the leaf nets, whose
capacitance is that of the register clock pins and their wires (1.65 of the
2.70 mW in the candidate), and the gates remove it wherever they are shut.
The trunk takes 0.06 mW. A tree of buffers no larger than ``BUFx12f``, with
a slew aim of 60 ps at SS, was built from the same netlist: it used 933
buffers against 662, and its buffers took 2.66 mW, 0.04 mW less, but the
sign-off's clock group (buffers and gates) came to
2.97 mW against 2.93 mW and the block to 39.06 mW against 39.03 mW. Its
insertion delay was 334.0 ps, its skew 31.8 ps and its worst clock-pin
slew 40.5 ps. It was not kept.
The trunk and the tree settings of release 1.0 stay.

3.4 Threshold mix
-----------------

Leakage is 1.92 mW, of which 1.80 mW is in the macros. The logic's share,
0.11 mW, is too small for a change of threshold voltage to matter, so the
mix stays as in release 1.0 (0.24% SLVT cells in the candidate).
