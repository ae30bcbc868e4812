.. ===========================================================================
.. verification.rst : last mutants and the drop count's equivalence
.. ===========================================================================

=====================================
Last mutants and drop-count proof
=====================================

1 Mutant 6: drop count past 8,192 words
=======================================

Each FIFO counts its dropped words in a 16-bit Gray count that crosses to
the core clock, and the core adds the difference to the chain's 8-bit
``OVERFLOWS`` field, which saturates at 255. Mutant 6 holds Gray bit 13 at 1
in the parity that gives bit 11 of the count at the read side. The count is
then wrong by 2,048 only while bit 13 is 0, and the error changes when the
count passes 8,192, which no earlier test reached with ``OVERFLOWS`` below
its saturation.

The registers run (``+test=registers +seed=3``) now ends with a reset of all
three domains and six batches of dropped words on every chain. Each batch
stops the core clock, fills the FIFOs with 64 words and drops the given
number, then restarts the clock, checks ``OVERFLOWS`` and clears it. The
table lists the batches.

=====  =======  ==================  ===================
Batch  Dropped  Count after batch   ``OVERFLOWS`` field
=====  =======  ==================  ===================
1      8,190    8,190               255 (saturated)
2      1        8,191               1
3      1        8,192               1
4      1        8,193               1
5      3,000    11,193              255 (saturated)
6      200      11,393              200
=====  =======  ==================  ===================

The run streams about 11,800 words at the sample clock. Its simulated time
grew from 47 to 76 us and its time in the simulator from 0.85 to 1.25 s.
The twelve runs of the bench took 5.4 s in all, and every run ended with
``BENCH PASS``. The sign-off command's bench and gatesim checks passed on
this bench (``--only bench``: 17 of 17 items, 66 s; ``--only gatesim -j 1``:
24 of 24 items, 1,376 s). On the final netlist the registers run took 35 s
in the simulator.

The mutants check was run on this bench::

    signoff run signoff/bft.toml --only mutants -j 3 --out build/verif/signoff-mut

It printed the first line below, and its ``report.json`` holds the two
items::

    PASS  mutants      2 of 2 items passed, 300 s
    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutant 6 is caught by the registers run at batch 3, where chain 0 reads 255
for one dropped word::

    FAIL OVERFLOWS after 1 words, 8192 dropped since the reset: read 0x010101ff, expected 0x01010101

Mutants 93 and 94 are the two survivors left.

2 Mutants 93 and 94
===================

The two mutants are given below.

======  ==========================================  ==============================================
Mutant  Place                                       Change
======  ==========================================  ==============================================
93      ``u_corr.g_chain[3].u_chain.g_lane[0]``,    ``slot_real`` held at 1 in
        ``bft_corr_lane.sv`` line 221               ``spread_write <= slot_real & (slot_index == 2'd3)``
94      ``u_corr``, ``bft_corr.sv`` line 125        ``field_start`` held at 1 as the load condition
                                                    of ``pairs_held``
======  ==========================================  ==============================================

Subfield P, the subfield past the end of the field that every lane counts
only to catch a stopped chain, is never written in the frozen design. Mutant
93 lets lane 0 of chain 3 write it, which changes only that lane's bank and
``entry_full``. A chain is complete only when all its lanes are full, the
clear at the end of the field or at the next field start empties the entry,
and the next subfield rewrites all four bank words before a drain reads
them. Mutant 94 makes ``pairs_held`` follow ``field_pairs`` in every cycle.
The two values differ only between a reset and the next field start,
because ``field_pairs`` has no reset, and ``pairs_held`` is read only by the
drain, which runs after a field start.

Each mutant was written into a copy of the RTL under ``build/verif/`` and
proved in two steps by ``tools/mutant_equiv.py``, which ``make
mutant-equiv`` runs. Mutant 93 sits in one lane of eight, so a parameter that
is 0 everywhere else carries the change down to that instance. Synthesis
builds the mutant's netlist, which is first proved equal to the mutant's
own RTL. The same netlist is then compared with the frozen RTL after a
reset held on all three domains for 16 clock ticks, with scan
enable at 0. The second step is sequential, because the mutated register's
next state differs from the frozen one. Each mutant ran on its own with one
thread and a budget of 1,500 s, for example::

    python3 tools/mutant_equiv.py --mutants 94 --out build/verif/mutants_94 --top bft \
        --parameter TAPS=2 --design-json design.json --libs <SS cells and macros> \
        --clocks clk_core clk_sample clk_reg --resets rst_core_n rst_sample_n rst_reg_n \
        --scan-enable scan_en --threads 1 --wall 1500

The script printed::

    mutant 93: netlist against the mutant's RTL: exit 0
    mutant 93: netlist against the frozen RTL from reset: exit 2
    mutant_equiv: not proved: 93
    mutant 94: netlist against the mutant's RTL: exit 0
    mutant 94: netlist against the frozen RTL from reset: exit 2
    mutant_equiv: not proved: 94

Exit 2 means no answer. The equivalence checker found no relation between
the registers of the two designs within its budget, and gave no
counterexample. Two further attempts ended the same way. An earlier run of
mutant 94 let synthesis merge the mutant's registers and did not couple the
unreset registers of the two designs. A second run of each mutant with
``--mode replace --wall 1800``, in which every start of the mutant after the
reset must act as some start of the frozen design, printed::

    mutant 93: netlist against the frozen RTL, mode replace: exit 2
    mutant 94: netlist against the frozen RTL, mode replace: exit 2

Neither mutant is proved, and neither can be killed by a test, because no
difference was found to test. Both stay survivors, resting on the reasoning
above. The make target fails until they are proved, which is the intended
verdict of an undecided proof.

3 Drop-count equivalence
========================

The sign-off command's rtl check compares the final netlist with the RTL
register by register and leaves the points that its solver does not decide
to 64 random runs of 20,000 cycles. Its note names the first three points in
alphabetical order, which are bits of the FIFOs' drop count, but the drop
count is a small part of the list. The whole sign-off run recorded in
*Whole sign-off, first complete* printed::

    PASS  rtl          7 of 7 items passed, 1034 s
            note: not a full proof: 1246 of 46377 compare points rest on 20000 random cycles
            (g_fifo[0].u_fifo.drop_seen_bin[0], g_fifo[0].u_fifo.drop_seen_bin[2],
            g_fifo[0].u_fifo.drop_seen_bin[4] and 1243 more)

The check was run again on the layout of commit ``eefd637`` and on two
synthesized netlists. The check reads the final netlist from the layout's
DEF, so each synthesized netlist was linked and written as an unplaced DEF,
and a copy of ``signoff/bft.toml`` under ``build/verif/`` pointed its
``synth`` and ``def`` entries at them::

    signoff run signoff/bft.toml --only rtl -j 3 --out build/verif/signoff-rtl-base
    signoff run build/verif/bft_base.toml --only rtl -j 3 --out build/verif/signoff-rtl-synthbase
    signoff run build/verif/bft_prov.toml --only rtl -j 3 --out build/verif/signoff-rtl-prov

The runs printed these notes::

    not a full proof: 1261 of 46377 compare points rest on 20000 random cycles (final layout)
    not a full proof: 1257 of 46377 compare points rest on 20000 random cycles (synthesis, current settings)
    not a full proof: 1267 of 46377 compare points rest on 20000 random cycles (synthesis, provable rewrites)

The table gives the undecided points of each run by unit, from the check's
list of points.

=========================  ==============  ===============  ================
Unit                       Final layout    Synthesis,       Synthesis,
                                           current          provable
                                                            rewrites only
=========================  ==============  ===============  ================
``u_svd`` products, sums   1,090           1,078            1,090
``u_tapsel`` energies      105             105              105
``u_cap`` products         50              51               50
``u_corr``, ``u_sort``     3               7                6
FIFO drop count            13              16               16
total of 46,377            1,261           1,257            1,267
=========================  ==============  ===============  ================

Nearly all points are products, squares and their sums in the SVD engine,
the tap select and the capacity unit, with a few sums and compares in the
correlator and the sorter. That is the case of restructured arithmetic that
the check expects. The drop-count points are all bits of
``drop_seen_bin``, the binary form of the synchronized Gray count, and only
its even bits 0 to 6 (parities of 16, 14, 12 and 10 Gray bits). Every other
bit of it and every other drop-count register (``drop_bin``, ``drop_gray``,
the synchronizers, ``drop_reported``, ``rd_drops``) was proved.

Synthesis neither merges, re-encodes nor retimes these registers. The
register record of the synthesis run lists all 448 drop-count flops of the
four FIFOs as kept under their RTL names, each storing the RTL's value
(the flops' only output, QN, gives its complement), and no register of the
block as retimed. The next state of every
``drop_seen_bin`` bit was traced back to the synchronizer flops in the
synthesized and in the final netlist, and equals the RTL's parity for 2,000
random inputs in every FIFO. The form differs. Synthesis shares the 16
parities as one chain of 15 XOR and XNOR gates (bit k is Gray bit k XOR bit
k+1 of the result), while the RTL writes a separate reduction for every bit.
The same cone cut out on its own, with the Gray bits as inputs, is proved at
once by the same solver and budget, so the wide parities stay undecided only
inside the whole-block comparison. Why they do there was not found.

A synthesis run that leaves out the rewrites hardest to prove still builds
the shared chain, and the check left 16 drop-count points and 1,267 in all.
No synthesis setting was found that removes the points, and none is
proposed. The synthesized netlist of the current settings is identical to
``build/bft/synth/bft.v``, so the layout downstream stands as it is.

The drop count is nevertheless proved without random runs. The table lists
the proofs, of which the first and the last chain the RTL to the final
netlist.

========================================  ===================================  ======================
Comparison                                Run                                  Result
========================================  ===================================  ======================
RTL and synthesized netlist               ``make equiv-synth``                 equivalent
RTL and placed netlist                    ``make equiv-place``                 equivalent
synthesized netlist and final netlist     ``signoff ... --only equiv``         6 of 6 items passed
========================================  ===================================  ======================

The first row was run here on ``build/verif/bft/synth/bft.v``
(``BUILD_DIR=build/verif``), in about a minute, with scan enable held at 0.
The second is the flow's own check of the layout of commit ``eefd637``. The
third was run here on the same layout with ``-j 1 --out
build/verif/signoff-equiv`` and printed::

    PASS  equiv        6 of 6 items passed, 35 s
            note: compared only with scan_en = 0

The sign-off equiv check fails on any undecided point and printed no note of
random runs. The drop count of the final netlist is therefore proved equal
to the RTL with scan enable at 0, its functional value. The rtl check's own
note stays as it is.

4 Proofs of mutants 93 and 94 by model checking
===============================================

Both mutants were taken again with the open model checker (SymbiYosys on
Yosys, with ABC and Yices). The proofs are under ``tests/formal/`` and run
with one command, which exits with 1 unless every named proof passes::

    tests/formal/run.sh [ctrl_pairs] [m94] [m93] [m94z]

Without arguments it runs ``ctrl_pairs``, ``m94`` and ``m93``, on one thread
each and at most two at a time, in ``build/formal`` (``WORK_DIR`` moves it).
The table gives the outcome.

======  ==================================================  ========================  ==========
Mutant  Method                                              Verdict                   Wall time
======  ==================================================  ========================  ==========
94      signal pairing, then k-induction of ``drain_last``  proved equivalent         30 s
93      signal pairing, then PDR on the lane's outputs      undecided (time-out)      1,204 s
======  ==================================================  ========================  ==========

Mutant 94 is proved equivalent by model checking. Mutant 93 is not proved
and stays a survivor that rests on the reasoning in section 2. The sign-off
mutants check counts both as survivors in any case, because it does not read
these proofs.

4.1 Model
---------

``prepare.py`` copies the correlator's three RTL files and the tap select
from ``rtl/`` and writes the mutant copy, with its module names given the
suffix ``_mut``. Every edit names the frozen text that it replaces and stops
the run if that text is not found exactly once. Mutant 93 is carried to lane
0 of chain 3 by a parameter that is 0 in every other lane.

The correlator runs on ``clk_core`` alone. Every register of ``bft_corr``,
``bft_corr_chain`` and ``bft_corr_lane`` is on ``clk`` or on a clock gate
of ``clk``, so the proofs use one clock (``multiclock off``). Each clock
gate is replaced in the copies by an enable on ``clk``. The cell's latch
passes ``ENA | SE`` while the clock is low, so with ``scan_en`` at 0 the
gated register loads in exactly the cycles in which the enable is high.
``prepare.py`` stops if a gate or its clock does not have the expected form.
The ten gates of the four files are converted.

The two copies power up in the same state. The 241 registers and memories
of the correlator are listed from the elaborated unit and assumed equal in
the first step, in which ``rst`` is held. From the second step on, ``rst``
and every input are free, and ``scan_en`` is 0. ``TAPS`` is 2, as in the
block.

4.2 Mutant 94
-------------

Mutant 94 changes only the load of ``pairs_held`` in ``bft_corr``, which
feeds only ``drain_last``. The proof has two steps.

``corr_equiv.ys`` pairs every signal of the frozen and mutant correlators by
name, apart from ``pairs_held`` and ``drain_last``, and proves each pair
equal whenever the pairs that feed it were equal in the cycle before
(``equiv_simple`` and ``equiv_induct``). From one power-up state this holds
in every cycle, for any inputs and without a reset. The pairs are signal
bits, and every register and memory bit of the correlator but
``pairs_held`` is among them. It printed::

    Found 9120 $equiv cells in equiv:
      Of those cells 9120 are proven and 0 are unproven.
      Equivalence successfully proven!

Every output of the correlator other than ``drain_last`` is among these
pairs, ``drain_pair`` included. The second step (``mutants.sby``, task
``m94``, ``corr_miter.sv``) takes ``drain_pair`` as equal, leaves the drain
controls free, and proves by k-induction of depth 3 (smtbmc with Yices) that
``drain_last`` is equal in every cycle with ``drain_ready``. Two invariants
are proved with it. The mutant's ``pairs_held`` is the ``field_pairs`` of the
cycle before (0 after a reset), and the frozen ``pairs_held`` equals that
value while ``field_active`` is high. SymbiYosys printed::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The second step assumes that ``field_pairs`` changes only in a cycle with
``field_start``, or in the cycle after a reset. The control unit loads both
registers from one condition, but loads ``field_pairs`` during a reset as
well. ``ctrl_pairs.sby`` proves this on ``bft_ctrl`` with all its inputs
free and from any state (ABC PDR, under 1 s). The control unit's own
assertions are left out of that run, because they assume a driven bench.

The unit of the proof is ``bft_corr``. Its outputs go only to the tap select
and the control unit, and the tap select reads ``drain_last`` only when it
takes a drain with ``drain_ready`` high (the pair and last flag register in
``bft_tapsel.sv``). That use was read from the RTL and is not part of the
proof. With it, the block's outputs are the same for the mutant as for the
frozen design, from one power-up state and a reset.

4.3 Mutant 93
-------------

Mutant 93 changes only lane 0 of chain 3, so ``lane_miter.sv`` places a
mutant lane beside that lane of the frozen correlator and gives it the
frozen lane's inputs. The frozen tap select drives the drain, with its tap
choice (``chosen_tap``) left free, because it depends on the data and a free
value covers every order in which taps can be read. The mutant lane's
outputs are checked in the cycles in which the chain uses them. These are
``collision`` in every cycle, ``entry_full`` while the other lane of the
chain is full, and ``bank_head`` when the drain register of chain 3 takes
tap 0. While the checks hold, the rest of the mutant block stays equal to
the frozen block, so these inputs are the ones that the mutant lane would
take in the block.

``lane_equiv.ys`` first pairs the signals of the two lanes as for mutant
94, with ``spread_write``, ``bank``, ``entry_full`` and the signals computed
from them left out, and proves every pair equal (508 of 508 signal bits).
The miter takes the equality of the paired lane registers as given.
``slot_real`` and ``sum_real`` are not among them, because the mutant lane
does not read them and its copies are removed as unused. ABC PDR then ran on
the remaining problem (1,341 latches) with a time-out of 1,200 s and
ended::

    summary: Elapsed clock time [H:MM:SS (secs)]: 0:20:01 (1201)
    summary: engine_0 (abc pdr) did not return a status
    DONE (TIMEOUT, rc=8)

Earlier attempts gave no verdict either. The same miter without the
equalities of the first step reached the time-out of 1,200 s. Miters of
two whole correlators on one tap select, whose copies powered up in
unrelated states, were stopped after about four minutes for both mutants.
For mutant 94, PDR on a miter of the two whole correlators and k-induction
with the equality of every register as an invariant were each stopped after
about four minutes, before the two-step proof above was written.

A bounded check of the lane miter with ABC ``bmc3`` (a scratch variant of
task ``m93``, run with a first equality list that still included
``slot_real`` and ``sum_real``) found no difference in the first 159 cycles
after the reset and then reached its time-out of 1,500 s. That depth reaches
subfield P only in a field of 0 pairs, which the control unit refuses, and
not a field of one pair with its drain, so it adds little and is no proof.

Mutant 93 therefore stays unproved. ``run.sh m93`` fails on the time-out,
which is the intended verdict of an undecided proof.

4.4 Checks on bad inputs
------------------------

Each check was seen to fail once on a bad input, as the table lists.

=============================================  ===========================================================
Bad input                                      Result
=============================================  ===========================================================
``m94z``, the condition of line 125 held at 0  fails in the base case at step 2, on the invariant of the
                                               mutant's ``pairs_held`` (``run.sh m94z`` exits with 1)
``corr_equiv.ys`` with an empty skip list      9 of 9,130 pairs unproven, all bits of ``pairs_held``,
                                               exit 1
``lane_equiv.ys`` without the bank words       136 of 644 pairs unproven, all bits of ``bank``, exit 1
``ctrl_pairs.sv`` without the reset exemption  assertion fails at step 1, where a reset loads
                                               ``field_pairs`` without ``field_start``
=============================================  ===========================================================

4.5 Run times
-------------

The times below were taken with one thread per proof. The first row ran the
two proofs side by side.

==================================  ==========  ==================
Command                             Wall time   Result
==================================  ==========  ==================
``run.sh ctrl_pairs m94``           30 s        PASS
``run.sh m94z``                     27 s        FAIL (intended)
``run.sh m93``                      1,204 s     FAIL (time-out)
==================================  ==========  ==================

``ctrl_pairs`` takes under 1 s. None of the proofs is part of CI, and the
default run takes about 20 minutes because of ``m93``. The PDR step of
``m93`` was not run on a bad input, because it never reached a verdict.

5 Matrix store unit test and mutant 24
======================================

Mutant 24 of the release 1.1 record run holds the term
``host_req & ~host_wait & ~host_ack & ~wr_en`` of ``u_hstore.host_go`` at 1
(``bft_hstore.sv`` line 35). The store then starts a register read in every
cycle without an SVD read, so ``host_ack`` rises without a request and the
selected bank is clocked in idle cycles. The top-level testbench accepts any
acknowledge latency and the mutant runs leave out the assertion
``host_ack |-> host_req`` of ``bft_regs``, so the mutant survives there.

5.1 Bench
---------

``tests/unit/hstore/run.sh [SEED]`` runs ``bft_hstore`` with its eight
``bft_ram_256x64`` wrappers, the bench macro model ``fakeram_256x64`` and the
behavioral clock gate cell of the SVD unit bench. The simulator line is the
one in ``CHECK_SIM_RUN`` (four states, cell timing off), with two threads.
``RTL_DIR`` points the run at another copy of the RTL, and ``CYCLES`` sets
the length (20,000 by default). A run passes only on exit 0 with a
``PASS tb_hstore`` line.

The bench first writes every pair once, then drives random traffic in
segments that are quiet, light, heavy or saturated with writes and SVD reads,
never both in one cycle. A requester holds ``host_req``, ``host_pair`` and
``host_entry`` through the cycle of ``host_ack`` and drops the request in
the next cycle, as ``bft_regs`` does. Inputs change on the falling edge, and
every cycle the outputs are compared with a model of the store. The model
grants a register read in a cycle with a request, no read in flight and
neither a write nor an SVD read, and expects ``host_ack`` exactly two cycles
later. The table lists the checks.

=====================================  ======================================================
Check                                  Expected
=====================================  ======================================================
``host_ack``                           high exactly in the cycle the model gives, never
                                       without ``host_req``
``host_data`` with ``host_ack``        entry ``host_entry`` of the last word written to
                                       ``host_pair``
``rd_data``, each bank                 the bank's word of the last read pair, from the
                                       cycle after the read until the bank's next access
Gated macro clock, each bank           one rising edge in each cycle after the bank's
                                       ``ce`` is high (write, SVD read, or a register read of
                                       entry 2m or 2m + 1), none in any other cycle
Traffic                                at least one register read per 100 cycles, one held
                                       read per 1,000, a hold of 20 cycles or more, and a
                                       sixteenth of the register reads on every bank
=====================================  ======================================================

The two-cycle acknowledge latency is the design's. *Units and their
interfaces* section 4.3 gives the priorities, the held request and the
one-cycle macro read but no latency, so the bench fixes the present one. The
word that a macro returns during a write is not part of its interface and is
not checked.

5.2 Runs
--------

The bench passed on ``rtl/`` with seeds 1 to 8, and with 200,000 cycles at
seed 11. The run of seed 1 printed::

    tb_hstore: seed 1, 20000 cycles, 4569 writes, 4477 SVD reads
    tb_hstore: 1527 register reads, 492 of them held, longest hold 257 cycles
    tb_hstore: 1527 host_data checks, 91936 bank word checks
    PASS tb_hstore: 20000 cycles, 1527 register reads

Its edge counts per bank (9,207 to 9,252) equal the model's. Each faulty
copy below was made under ``build/hstore/`` from ``rtl/`` and run with, for
example::

    RTL_DIR=$PWD/build/hstore/mutant24 tests/unit/hstore/run.sh

The table lists the faults and their results at seed 1.

================  ==================================================  ======  ====================================================
Copy              Change                                              Exit    First line
================  ==================================================  ======  ====================================================
``mutant24``      line 35: ``assign host_go = 1'b1 & ~rd_en;``        1       ``ERROR cycle 2: host_ack 1, expected 0``
``gate3``         ``bft_ram_256x64`` gets a parameter ``STUCK`` ORed  1       ``ERROR cycle 258: bank 3 macro clock: 1 edges,
                  into its gate enable, set for bank 3 alone                  expected 0``
``priority``      ``~rd_en`` taken out of ``host_go``                 1       ``ERROR cycle 270: host_ack 1, expected 0``
``entry``         ``host_data`` taken from entry ``host_entry ^ 1``   1       ``ERROR cycle 259: host_data 0x642ea0a3, expected
                                                                              0xdf17d76a (pair 35 entry 10)``
================  ==================================================  ======  ====================================================

Every faulty run stopped after 10 errors with
``FAIL tb_hstore: stopped after 10 errors``. Mutant 24's errors go on
with ``host_ack without host_req`` from cycle 4. The ``gate3`` fault is of
the kind of the set-aside mutant 20, a gate enable held at 1, and only
bank 3 failed. Each run took under 0.2 s.

The sign-off's mutants check counts only the top-level testbench, so mutant
24 stays a survivor there. This bench is not part of that check or of CI.
It holds ``scan_en`` at 0, never resets the store during a read and never
changes ``host_pair`` or ``host_entry`` while a request is held. No fault
in the one-cycle read latency of ``rd_data`` was planted.

6 Refinement count at 1 GHz
===========================

The workload's ``bench_refine_cycles`` read 4,742 in releases 1.0 and 1.1
and reads 4,743 in release 1.2. The RTL and the workload case are the same
in releases 1.1 and 1.2, and ``tb/bft_tb.sv`` is the same file (blob
``a541d5a``) from release 1.0 on. The only input of the figure that changed
is the core period that the sign-off passes to the bench as
``+period_ns``, which ``design.json`` set to 1.0 in ``a49e29d``.

6.1 Cause
---------

The bench counts from the first core edge after the last field word enters
the sample input register to the core edge that accepts the last result
beat. That word is written into the four FIFOs one sample period (2272 ps)
after its capture, and from the first core edge after this write the count
is 4,740 cycles in every probe run below. The sample period between capture
and write spans 1.93 core periods at 850 MHz and 2.27 at 1 GHz, so it holds
one or two core edges at 850 MHz and two or three at 1 GHz, as the phase of
the two clocks at the capture decides. In the Verilator run at seed 1, as
the sign-off runs the bench, it holds two edges at 1176 ps and three at 1000
ps, which gives 4,742 and 4,743. Every later event, from the FIFO read of
the last word to the accepted last beat, comes exactly one core edge later
at 1 GHz, so the core's own work is unchanged. The phase follows from the
whole run before the field, including the random hold of each register
request, and the team simulator, which draws other holds, gives 4,742 at
both periods.

6.2 Runs
--------

The sign-off's bench check was run on this tree, and its compiled bench was
then run once more with the release 1.1 period::

    signoff run signoff/bft.toml --only bench -j 4 --out $OUT/so
    $OUT/so/bench/obj/bench +verilator+seed+1 +test=workload +period_ns=1.176

The own builds take the RTL files of ``design.json`` (``$RTL``), the bench
macro models and the behavioral clock gate cell of the front-end unit
benches, and run from the repository's root, where the bench reads its
cases::

    verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
        --top-module refine_probe --Mdir $OUT/obj_probe -o refine_probe \
        tb/macros/*.sv tests/unit/front/ICGx2_ASAP7_75t_L.sv $RTL \
        tb/bft_tb.sv tests/cases/refine_probe.sv
    $OUT/obj_probe/refine_probe +verilator+seed+1 +test=workload +period_ns=1.0

The plain build is the same line with ``--top-module bft_tb`` and without
the probe. The team simulator ran the same files with the line of
``CHECK_SIM_RUN`` (``tools/checks.mk``), two threads and the same
plusargs. The table lists the runs at seed 1, all of the one testbench
file, so the release 1.1 bench at 1000 ps and the release 1.2 bench at
1176 ps are among them.

==============================  =========  ===========  =============  ======
Run                             Simulator  Core period  Sample period  Count
==============================  =========  ===========  =============  ======
Sign-off bench check            Verilator  1000 ps      2272 ps        4,743
Sign-off bench, rerun           Verilator  1176 ps      2272 ps        4,742
Plain build                     Verilator  1176 ps      2272 ps        4,742
Plain build                     Verilator  1000 ps      2272 ps        4,743
Probe build                     Verilator  1176 ps      2272 ps        4,742
Probe build                     Verilator  1000 ps      2272 ps        4,743
Plain and probe builds          Team       1176 ps      2272 ps        4,742
Plain and probe builds          Team       1000 ps      2272 ps        4,742
==============================  =========  ===========  =============  ======

The bench check passed with 17 of 17 items in 22 s, and every run above
ended with ``BENCH PASS``. Verilator was version 5.046.

6.3 Timeline of the last field word
-----------------------------------

The probe ``tests/cases/refine_probe.sv`` instantiates the unchanged bench
and prints the core edge of each event, counting the bench's start edge as
edge 0. The table gives its Verilator runs at seed 1.

=====================================  ============  ============
Event                                  1176 ps       1000 ps
=====================================  ============  ============
Last field word captured               9580.795 ns   9580.795 ns
Start edge, after the capture          1.078 ns      0.118 ns
FIFO write, after the start edge       1.194 ns      2.154 ns
Core edges from capture to write       2             3
Last field word read from the FIFOs    edge 4        edge 5
Every chain complete                   edge 12       edge 13
Refinement starts                      edge 34       edge 35
SVD done                               edge 4,706    edge 4,707
Last result beat accepted              edge 4,742    edge 4,743
=====================================  ============  ============

Counted from the start edge, the two timelines first differ at the FIFO
write. At 1176 ps it comes 18 ps after core edge 1, and at 1000 ps 154 ps
after core edge 2, so the write pointer's two synchronizer stages and the
read take edges 2 to 4 in the first run and edges 3 to 5 in the second.
From the read to the accepted beat both runs take 4,738 edges.

In the team simulator the register requests are held for other random
lengths (the fourth request rises at 205.231 ns there and at 210.231 ns in
Verilator), and the last field word is captured at 9585.339 ns. At 1000 ps
the start edge then comes 0.574 ns after the capture, the window holds two
core edges and the count is 4,742.

6.4 Spread over seeds
---------------------

The bench's seed sets the register request holds and so the phase at the
capture. The probe build was run with ``+seed=1`` to ``+seed=24`` at both
periods, and the table counts the runs by the core edges between capture
and write.

============  =================================  ======  ======
Core period   Core edges from capture to write   Runs    Count
============  =================================  ======  ======
1176 ps       1                                  1       4,741
1176 ps       2                                  23      4,742
1000 ps       2                                  11      4,742
1000 ps       3                                  13      4,743
============  =================================  ======  ======

In all 48 runs the count is 4,740 plus that number of edges, the read of
the last word comes two edges after the first core edge past the write, and
the bench passed. The figure can therefore move by one cycle with any change
of the bench's timing before the field, at either speed grade.

6.5 Not checked
---------------

The clock start offsets of the bench (413 ps and 907 ps) were not varied, so
the phase spread was seen only through the seeds and the team simulator. The
simulation has no metastability. On silicon the phase is free and a
synchronizer may resolve a cycle late, so the block's count can differ by a
cycle between fields, which was not measured. The release 1.0 RTL was not
rerun, and its 4,742 is taken from its record run.

The bench builds its core clock from half periods rounded to 1 ps by its
timescale but divides by the nominal period. At a period whose half is not a
whole picosecond the figure is then too high, as at 975 ps, where the
accepted beat is edge 4,742 and the bench prints 4,747. The half periods of
both speed grades (588 ps and 500 ps) are exact, so the release figures are
not affected.

The probe is not part of CI or of the sign-off's bench, because it reaches
inside the block. It prints ``PROBE FAIL`` at the end of a run that misses
one of its events, as the ``sweep_register`` run (seed 9) showed. The team
simulator then exits with 1, but the Verilator build prints the error and
exits with 0, so its log must be read. Every probe run in the tables above
printed the whole timeline.

7 Metal revision 1 testbench
============================

The testbench of metal revision 1 is the patch ``eco/rev1/30_tb.patch``,
which ``make revision-src`` applies to the copy of ``tb/`` after the RTL and
model patches. The released ``tb/`` is unchanged. The new cases test
``STATUS.DONE``, ``ID.REVISION`` and the bound on an ``HDATA`` read's
acknowledge as *Beamforming training solver interface* sections 6.1, 6.2
and 7 state them, at the ports only. The sign-off allows a bench twelve runs
at most, and the released bench has twelve, so the cases run inside the
released runs and the run list of ``design.json`` stays as it is. The table
of cases is in ``tb/README.rst`` section 3.1.

7.1 Released checks
-------------------

Four released expectations change with the revision. The ``ID`` check at
the start of every run and in the registers run expects 0xBF70001T, and the
three reads that compare the whole of ``STATUS`` after a packet (the
workload run's, the registers run's after field A and the reset_reg run's
last) expect ``DONE`` as well. The released bench failed on the patched RTL
at exactly these points, 19 failed checks in all, and at no other check.

7.2 Results
-----------

The runs were made on the patched copy, built with Verilator 5.046 as the
sign-off builds it, at ``+period_ns=1.0``. The table gives each run's checks
and simulated time before and after the patch.

==================================  ======  ======  ========  ========
Run                                 Checks  Checks  Time      Time
                                    1.2     rev1    1.2 (us)  rev1 (us)
==================================  ======  ======  ========  ========
workload                            12      210     15        15
registers, seed 3                   296     455     73        74
reset_core, seed 4                  65      82      21        25
reset_sample, seed 5                74      127     11        14
reset_reg, seed 6                   32      210     6         28
reset_all, seeds 7 and 8            51      51      14        14
sweep_register, seed 9              373     373     47        47
sweep_fifo, seed 10                 284     284     59        59
skew, seed 11                       58      76      26        26
fields, seed 12                     70      272     50        76
corner, seed 13                     70      102     15        15
==================================  ======  ======  ========  ========

Every run ended with ``BENCH PASS``, and the twelve took 7.1 s together.
The fields, reset_reg, reset_core, reset_sample, workload and registers
runs also passed at core periods of 1.176 and 0.909 ns, and the eleven
distinct runs passed in the team simulator (four states, two threads). The
sign-off command was run on a copy of ``signoff/bft.toml`` whose ``design``
names the patched copy's ``design.json``::

    signoff run $OUT/bft_scratch.toml --only design,bench --out $OUT/so

It printed::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 22 s
    figures: bench_refine_cycles=4743 bench_sample_overflows=0

In the fields run the held last beat was released at each of 12 core edges
around a ``STATUS`` access, once for a read and once for a write of 1 to
``DONE``. A position counts the core edges after the ``clk_reg`` edge that
takes the request, up to the transfer. The run printed::

    DONE against a STATUS access, position:DONE, r-1:1 r0:1 r1:1 r2:1 r3:1 r4:0 r5:0 ...
        w-1:0 w0:0 w1:0 w2:0 w3:0 w4:1 w5:1 ...
    ok   DONE against a STATUS access: read sees DONE up to position 3, write of 1 leaves it from 4

The read sees ``DONE`` from a transfer before its execution, and the order
in its own cycle is free. The set wins over a write of 1 in the same cycle,
so the first position at which the write leaves ``DONE`` set must be the
last one at which the read sees it, or the next. A clear that won moves the
write's boundary one position later.

In the reset_reg run ``rst_reg_n`` fell in 21 steps of 0.5 ns from the
raising of ``reg_req`` during a write of 1 to ``DONE``, with the held last
beat transferred 5 ns into the reset. The twelve falls up to 5.5 ns after
``reg_req`` (1.5 ns after the edge that took it) dropped the write, which
was taken again after the reset and left ``DONE`` at 0. The nine later falls
let the write be acknowledged first, and ``DONE`` stayed 1. A slow host that
held its acknowledged write of 1 across the reset also lost the beat's
``DONE``. These are the outcomes that section 7 of the interface states.

Every ``HDATA`` read that no reset met was timed from the ``clk_reg`` edge
that took it to the edge that raised ``reg_ack``, 357 reads over the twelve
runs. The longest took 20.0 ns, and the longest other read 15.0 ns. The
interface allows 5 ``clk_core`` periods plus one ``clk_reg`` period more
than another read, 25 ns at 1 GHz. The bench holds the reads to the tighter 20 ns, the
register periods that 5 core cycles can cross, because a synchronizer never
resolves late in simulation.

The workload run reads ``HDATA`` once in each subfield. The first sixteen
reads found that a read taken 26.5 to 27.2 ns after a subfield's last word
entered its input register meets that subfield's matrix write. The other
sixteen read pair 0 within five core cycles from just before that time.
Whether a read waited cannot be seen at the ports. A scratch build that
counted the store's waiting cycles from inside the block found 6 of the
workload's 107 ``HDATA`` reads delayed by one cycle, four of them aimed
ones, and none by two. Before the reads were aimed, no read of any run had
waited.

7.3 Checks on bad inputs
------------------------

Each new check was run on a faulty copy of the patched RTL under ``$OUT``,
built without the RTL's own assertions as the mutants check builds it. The
table gives each copy, the runs that failed and the first new check that
failed.

=================  =============================================  ====================  ===================================================
Copy               Change                                         Runs failed           First failing new check
=================  =============================================  ====================  ===================================================
``never``          ``DONE`` never set                             6                     ``DONE right after the last beat of packet 1``
``first_beat``     set by every transferred beat                  3                     ``DONE after 9 beats of packet 1``
``presented``      set by the last beat without ``res_ready``     3                     ``DONE with the last beat of packet 1 held``
``clear_wins``     a write of 1 wins over the set                 1 (fields)            ``read sees DONE up to position 3, write of 1
                                                                                        leaves it from 5``
``rev0``           ``REVISION`` 0                                 12                    ``ID reads 0xbf700002, expected 0xBF70001T``
``write0``         any ``STATUS`` write clears ``DONE``           1 (registers)         ``DONE after clearing ABORTED alone``
``abort_sets``     an aborted field sets ``DONE``                 3                     ``DONE set by an aborted field``
``refused_sets``   a refused report sets ``DONE``                 1 (registers)         ``DONE set by refused reports``
``core_keep``      ``rst_core_n`` leaves ``DONE``                 4                     ``STATUS read in the first cycle after it``
                                                                                        (rst_core_n in mid-packet)
``reg_reset``      ``rst_reg_n`` clears ``DONE``                  1 (reset_reg)         ``STATUS read in the first cycle after it``
                                                                                        (rst_reg_n in mid-packet)
``sample_reset``   ``rst_sample_n`` clears ``DONE``               1 (reset_sample)      the same, after rst_sample_n
``retake_once``    a write taken again after the reset is not     1 (reset_reg)         ``rst_reg_n 4.0 ns after reg_req, taken again
                   executed again                                                       after the reset: DONE 0 expected``
``hdata_late3``    ``HDATA`` store request 3 core cycles late     1 (workload)          ``HDATA read acknowledged 25.0 ns after it was
                                                                                        taken, bound 20.0 ns``
``m24``            mutant 24 (below)                              1 (workload)          ``HDATA pair 0 entry 2, taken 29.0 ns after
                                                                                        subfield 18 ended``
=================  =============================================  ====================  ===================================================

``retake_once`` failed at the falls of 4.0 to 5.5 ns only, so in those four
steps the write had executed before the reset dropped it, the order of the
review's case S4. It passed the slow host's case. ``hdata_late2``, with the
store request 2 cycles late, passed every run, and so did the free reads
of ``hdata_late3``, which failed only on the five reads that waited for a
write. A bound one core cycle short is therefore not seen. The checks that
guard the bench itself failed on a scratch bench: the set-meets-clear sweep
with 3 steps (``the steps do not reach both outcomes``), the ``rst_reg_n``
sweep with 5 steps (``5 taken again, 0 acknowledged before the reset``) and
a last beat released one edge late (``testbench: read of STATUS against the
last beat at position -1 transferred at position 0``).

7.4 Mutants and mutant 24
-------------------------

The mutants check was run on the same configuration::

    signoff run $OUT/bft_scratch.toml --only mutants -j 3 --out $OUT/mut

It printed::

    PASS  mutants      2 of 2 items passed, 248 s
    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutant 24 (section 5) is now caught, by the workload run. The bound alone
cannot catch it, since the mutant answers an ``HDATA`` read sooner, never
later. It starts a store read in every cycle without an SVD read, a
correlator write cycle included, in which the macro's address is the
written pair. A read that executes one cycle after a matrix write therefore
returns the written pair's old word, and an aimed read did::

    FAIL workload: HDATA pair 0 entry 2, taken 29.0 ns after subfield 18 ended: read 0xffffffff, expected 0x0117ff62

The same bench without aimed reads left it a survivor (29 of 30). Mutants
93 and 94 remain the control survivors of sections 2 and 4.

7.5 Not covered
---------------

The port check of the ``HDATA`` bound resolves a register period, so at
these clock phases a read whose acknowledge level rises one cycle after the
interface's worst case passes. The worst case itself, a correlator write
next to an SVD read, cannot arise under the field rules and was not
produced, and no read was aimed at the SVD engine's reads. The
set-meets-clear relation catches a clear that wins only because this design
returns the old value to a read in the cycle of the set. Whether a dropped
write had also executed before the reset is not visible at the ports, and
the slow host's case is the only one in which the bench knows of both
executions. Each reset case ran at one seed and one point of the packet.
The gate-level runs and the coverage check were not run on the patched
bench. Its fields and reset_reg runs grew by 26 and 22 us of simulated time,
which lengthens the gate-level runs, and the workload's register reads add
activity to the run from which power is taken.
