.. ===========================================================================
.. lockstep.rst : release 1.1 RTL run in lockstep with release 1.0
.. ===========================================================================

=====================================
Lockstep comparison with release 1.0
=====================================

1 Harness
=========

Release 1.1 adds clock gates to the RTL for power: one at the clock of every
SRAM macro, passing it only while the macro is enabled, and one on each of
the three SVD datapath units (``u_sums``, ``u_angle`` and ``u_apply``), open
while an operation is issued or in flight and during reset. None of them may change a port of the
block. The lockstep harness in ``tests/lockstep`` runs the current RTL and the
frozen release 1.0 RTL side by side under the unchanged top-level testbench
and stops at the first cycle in which an output differs.

The frozen RTL is taken from commit ``c4f90cc``, whose ``rtl/`` is identical
to that of release 1.0 (``1cd0273``). ``rename.py`` copies each of the two
RTL sets under ``build/`` and renames every module that the set declares,
with the suffix ``_new`` for the current RTL and ``_r10`` for the frozen one.
Only module declarations and instantiations are renamed. The clock gate cell
``ICGx2_ASAP7_75t_L`` and the three macro models keep their names and are
shared. A name of an own module left anywhere else in the code stops the
copy.

``bft_lockstep.sv`` is a module named ``bft`` with the ports and the
parameter ``TAPS`` of ``rtl/bft.sv``. It instantiates ``bft_new`` and
``bft_r10`` on the same inputs and drives its outputs from ``bft_new``. The
testbench instantiates it as ``dut`` with no change. The table lists the
comparisons.

================================  =========================================
Compared at                       Outputs
================================  =========================================
every falling edge of clk_core    ``res_valid``, ``res_last``, ``res_data``,
                                  ``scan_out``
every falling edge of clk_reg     ``reg_ack``, ``reg_rdata``, ``scan_out``
every falling edge of clk_sample  ``scan_out``
================================  =========================================

The falling edge is where the testbench reads the outputs. The comparison is
``!==`` on every bit, so a bit that is X or Z in one copy only is a
difference and a bit that is X in both is not. Comparison starts at time 0,
before any reset. The first difference calls ``$error`` with the port, the
time and both values, and ends the run. At the end of a run the harness
prints the number of falling edges compared in each domain.

2 Running it
============

From the project root::

    tests/lockstep/run.sh

The script reads the RTL list from ``design.json`` (the frozen list from the
same file at ``c4f90cc``), makes the renamed copies and a run-time copy of
the kit's clock gate model under ``build/lockstep/run``, and runs the
simulator line of the own checks from ``tools/checks.mk`` at four threads.
Every run of the test plan in ``tb/README.rst`` runs with four seeds, the
sign-off's seed first, and with ``+period_ns`` from the first clock in
``design.json``. Logs and the command of each run are in
``build/lockstep/run/logs``.

A run passes only if the simulator exits with 0, the log holds
``BENCH PASS`` and no error line, no ``LOCKSTEP MISMATCH`` was printed, and
edges were compared in all three domains. The script prints one line per
run and exits with 1 if any run failed, if a file is missing, if the
renaming or the compilation fails, or if ``--only`` names no run. Options
are ``--rtl DIR`` (a changed copy of ``rtl/`` in place of the current RTL),
``--frozen COMMIT``, ``--out DIR``, ``--threads N`` and ``--only RUN``.

3 Results
=========

The run was made on 12-25 at 10:35 at commit ``ec0a237``, with the 1.1 RTL
change of eight files in the working tree, which was then committed
unchanged as ``036882d`` (the three gates ``u_sums_gate``, ``u_angle_gate``
and ``u_apply_gate`` in ``bft_svd``). It ended with::

    lockstep: PASS 44 of 44 runs in 64 s

The table gives each run with its seeds, the testbench's count of checks
and the falling edges of ``clk_core`` compared, over the four seeds. Every
run passed with 0 failed checks and no difference.

==============  ===============  ========  ==================  ======
Run             Seeds            Checks    clk_core edges      Result
==============  ===============  ========  ==================  ======
workload        1, 21, 41, 61    12        13,104 to 13,121    PASS
registers       3, 23, 43, 63    295, 296  40,446 to 40,586    PASS
reset_core      4, 24, 44, 64    65        19,592 to 19,711    PASS
reset_sample    5, 25, 45, 65    74        9,911 to 10,042     PASS
reset_reg       6, 26, 46, 66    32        5,310 to 5,374      PASS
reset_all       7, 27, 47, 67    51        13,155 to 13,201    PASS
sweep_register  9, 29, 49, 69    319       33,665 to 33,890    PASS
sweep_fifo      10, 30, 50, 70   284       52,411 to 52,559    PASS
skew            11, 31, 51, 71   57        27,100 to 27,181    PASS
fields          12, 32, 52, 72   70        45,383 to 45,472    PASS
corner          13, 33, 53, 73   70        13,503 to 13,576    PASS
==============  ===============  ========  ==================  ======

Over the 44 runs, 1,096,414 falling edges of ``clk_core``, 280,242 of
``clk_reg`` and 616,730 of ``clk_sample`` were compared. Three of the result
lines follow::

    lockstep workload       seed 1   PASS  12 checks, 0 failed    edges core 13104 reg 3082 sample 6783       1.2 s
    lockstep registers      seed 3   PASS  296 checks, 0 failed   edges core 40586 reg 15137 sample 33312     2.4 s
    lockstep sweep_fifo     seed 10  PASS  284 checks, 0 failed   edges core 52411 reg 12327 sample 27128     2.3 s

The whole set took 65.3 s of wall time at four threads, and no run took more
than 2.9 s. The set was run again on the committed RTL at commit ``d1b6839``
(``tests/lockstep/run.sh --threads 2``) and ended ``lockstep: PASS 44 of 44
runs in 65 s``. An earlier run of the same set on the RTL with a single datapath
gate (``u_datapath_gate``) also passed 44 of 44 with the same checks and
compared edges.

4 Failing demonstrations
========================

Three changed copies of ``rtl/`` were made under ``build/lockstep`` and run
with ``--rtl``. ``rtl/`` itself was not changed. The table gives each change
and its result over the full set of 44 runs.

======================  ==============================================  =============
Copy                    Change                                          Result
======================  ==============================================  =============
``bad_macro``           the gate of ``bft_ram_128x64`` enabled by
                        ``ce`` delayed one cycle (two lines)            40 of 44 runs
                                                                        fail
``bad_datapath``        ``read_active`` left out of the enable of the
                        three datapath gates, so the issue cycle is     36 of 44 runs
                        not clocked (one line)                          fail
``bad_syntax``          a missing semicolon in ``bft_ram_256x64``       compile error,
                                                                        4 of 4 fail
======================  ==============================================  =============

In ``bad_macro`` the vector store reads from a macro that gets no clock
edge, and the first packet beat comes out unknown::

    lockstep workload       seed 1   FAIL  stopped                edges core 12870 reg 3027 sample 6662       1.1 s  mismatch res_data at 15136.0 ns: new 64'hxxxxxxxxxxxxxxxx, frozen 64'h2a5afdcd0533020f
    lockstep: FAIL 4 of 44 runs passed in 42 s

In ``bad_datapath`` the result differs in the data of the first beat::

    lockstep reset_core     seed 4   FAIL  stopped                edges core 6779 reg 1595 sample 3509        0.5 s  mismatch res_data at 7973.0 ns: new 64'h89bc00000401, frozen 64'h894500000401
    lockstep: FAIL 8 of 44 runs passed in 38 s

Both scripts exited with 1. The four ``sweep_register`` runs passed in both
copies, because that run produces no packet. The four ``workload`` runs also
passed with ``bad_datapath``, so the workload alone does not catch a datapath
gate that leaves out the issue cycle. The other nine runs catch it with every
seed. With ``bad_syntax`` every run stopped at compilation with exit 1, and
``--only`` with an unknown run name ended with
``lockstep: FAIL no run named nosuch`` and exit 1.

5 Random start state
====================

The plan's run of ``reset_all`` from a random start state is not part of the
lockstep set. The simulator's random start draws each copy's state
separately, so the copies start from different states. A trial of
``reset_all`` (seed 8) with the wrapper in the random-start part, and with
the comparison started only after every reset port had been low and high
once (a variant of the harness that was not kept), stopped at the first
compared edge after the resets (25 ns) on ``res_data``, which has no reset
and holds each copy's random start value until the first packet. The same
trial also reported failed RTL assertions at 1 ns in both copies (for
example ``sv_while_scoring`` in ``bft_cap``), before any reset, because the
random start also sets the ``checks_on`` flags that hold those assertions off
until a reset. A single copy of the current RTL from the same random start
reported the same assertion failures and then passed the run's 51 checks.
A difference between two randomly started copies therefore says nothing
about the 1.1 change, and the variant was dropped.

6 Clock gates in the scan shift check
=====================================

The scan shift check (``make scan_shift``) shifts patterns through the
chains of the stitched netlist with ``scan_en`` high. A clock gate whose
test enable does not pass the clock stops the flops behind it and fails
their chain, but the 18 gates that clock only macros (8 at the FIFO
register files, 8 at ``u_hstore`` and 2 at ``u_vstore``) clock no scan flop,
and a fault at their test enable went unseen. On a copy of the release 1.0
final netlist with the test enable of
``g_fifo[0].u_fifo.u_rd_gate.u_icg`` tied to 0, the check as it was passed
all eight chains and ended with ``scan_shift: PASS 8 of 8 chains, 14982
flops``. With the test enable of
``u_corr.g_chain[0].u_chain.g_lane[0].u_lane.u_accumulate_gate.u_icg``
tied to 0 instead, a gate that clocks flops, the same check failed chain 5.

``scripts/check_scan_shift.py`` now has three more items. The table lists
them.

=====================  ====================================================
Item                   Rule
=====================  ====================================================
``gate test enables``  the SE pin of every clock gate cell is driven from
                       the ``scan_en`` port through buffers alone (since
                       widened to buffers and an even number of
                       inverters, which the timing repair puts on the
                       scan enable tree)
``gate clocks``        the CLK pin of every clock gate is traced to a clock
                       port through buffers and other clock gates
``gates in shift``     in the shift simulation, the GCLK pin of every clock
                       gate rises exactly as often as its clock port
=====================  ====================================================

For the last item the generated ``scan_chains.svh`` counts the rising edges
of every gate's GCLK and of every clock port, and prints them at the end of
the run. A netlist with no clock gate fails all three items. The table gives
the results, from the check run in ``build/lockstep/scan`` with the own
checks' models and simulator line.

=====================================  =====  ====================================================
Netlist                                Gates  Result
=====================================  =====  ====================================================
release 1.0 final                      85     PASS, every item ok, 9645 rising edges of every
                                              gated clock
release 1.0 final, one SE tied to 0    85     FAIL: ``gate test enables`` 84 of 85 (tied to
                                              1'b0), ``gates in shift`` 84 of 85 (the gate
                                              rose 908 times against 9645), chains all ok
release 1.1 placed, taps removed       96     PASS, every item ok
release 1.1 final                      96     PASS, every item ok
release 1.1 final, one SE tied to 0    96     FAIL: ``gate test enables`` 95 of 96, ``gates in
                                              shift`` 95 of 96 (the gate rose 6605 times against
                                              9645), chains all ok
=====================================  =====  ====================================================

The release 1.0 netlist was the final netlist of the release run. The 1.1
netlists were the placement stage's ``bft.v`` of 12-25 10:25 and the
finishing stage's ``bft.v`` of 12-25 10:31, with the chain record of that
placement, built from the RTL with a single datapath gate. The 4,689 tap
cells of the placed netlist were taken out because they have no simulation
model. In the placed netlist the datapath gate clocks 3,954 flops directly.
The doctored 1.1 copy has the test enable of
``u_hstore.g_bank[0].u_ram.u_gate.u_icg`` tied to 0, and the check as it
was before the change passed it with ``scan_shift: PASS 8 of 8 chains, 14982
flops``. The 1.1 netlists with three datapath gates were not yet built, so
the check has not run on them.

7 Limits
========

* Outputs are compared at falling edges only. A glitch or a difference that
  lasts less than half a cycle and is gone by the falling edge is not seen.
* ``scan_out`` is tied to 0 in both RTL sets, so its comparison holds
  trivially until the chains are stitched.
* The harness compares the RTL only. Netlists, and register clock gates that
  synthesis may infer, are not compared by it.
* The harness has been run in the team simulator only, not in Verilator.
* Random start states are not compared (section 5).
* ``sweep_register`` produces no packet, and the workload did not catch the
  changed datapath gate of section 4.
