.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

=====================
Design review results
=====================

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding was worked as a concrete failing case. The table keeps
the case, its severity, the fix now in the specification, and the testbench
run or flow step that covers it. Runs are named as in the test plan
(``tb/README.rst``).

1 First review of the plan
==========================

The table lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A full-scale rank-one channel grows a column to 1.41 times full scale and wraps, and the other column to 0, so later rotations take the reciprocal square root of 0 and U divides by 0.
     - Tap select scales into +/-8,191 (two guard bits). Norms and singular values carry 18 bits or more. A rotation below the inner-product floor is skipped, and a singular value below the floor gives a zero U column.
     - Run ``corner`` (full-scale rank-one, zero matrix) bit-exact against the model. The model's singular values are held to a double-precision SVD (``model/check_svd.py``).
   * - R2
     - high
     - A sweep count of 6 to 8 exceeds 6,500 cycles, and a fixed issue pattern reads a column before its write-back for latencies of 39 to 42.
     - Sweep range 1 to 4, other writes refused with CFG_ERROR. Issue gated by write-back. Changeovers budgeted.
     - ``workload`` prints ``refine_cycles`` at 4 sweeps (goal 6,500). An assertion in ``bft_svd`` checks that no column is read before its write-back. ``registers`` checks the refusal.
   * - R3
     - medium
     - The SVD estimate left out its multipliers, and the west band was over-full.
     - SVD re-estimated at about 20,000 cells. Regions re-derived from unit areas at one density.
     - The first synthesis records unit cell counts and the TAPS choice (``runs/synthesis.rst``). The floorplan check holds utilization.
   * - R4
     - medium
     - Lock-step FIFO reads overflow when one valid stays low, and a stopped chain never ends its field.
     - Each chain reads its own FIFO and counts its own samples. Chains join at the holding banks, and a chain too far behind aborts the field.
     - ``skew``: skewed and stopped valids, status flag, no overflow.
   * - R5
     - medium
     - A read is acknowledged with data that a core reset cleared, and a register reset alone lets the core execute a request twice.
     - Either domain's reset clears both handshake halves. ``reg_ack`` stays low until both domains are out of reset. Every access is idempotent, so a repeated request has the effect of one.
     - ``reset_core``, ``reset_reg`` and ``sweep_register`` and ``sweep_fifo``: each reset in each cycle of a register transfer, and an access in the first cycle after each reset.
   * - R6
     - medium
     - A second field overwrote candidates not yet loaded, a held-back packet lost its vectors, and the correlator and the SVD could meet on the matrix store.
     - Candidates are copied at refinement start. A report is accepted only after the last candidate is loaded. Vector writes wait for the previous packet. The store's arbitration is specified.
     - ``fields``: a second field too early, a packet held back.

2 Second review of the plan
===========================

The second review found five more cases, listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The sample index had no origin. Counting from the report misaligns chains by the FIFO crossing, and counting from reset breaks after a core reset.
     - Each chain counts from the first sample of its first word after the report. The rx valids must be low from 20 ns before to 5 ns after the report.
     - ``workload`` and ``skew`` start every chain's stream after the report, with differing chain delays.
   * - S2
     - high
     - A field that ends short takes samples from the next field, and a sample reset in mid-field leaves it unaligned.
     - A report during a field aborts it and starts the new one. A sample reset or a FIFO overflow aborts the field.
     - ``fields``: a field one word short, then a report. ``reset_sample``: the abort is counted.
   * - S3
     - medium
     - Skew below one subfield can overwrite a holding bank during its drain and mix two sector pairs.
     - A chain that finishes a subfield before its bank has been drained aborts the field. The largest tolerated skew is stated.
     - ``skew``: skew on both sides of the stated limit.
   * - S4
     - medium
     - An asynchronously asserted reset reaches part of a register before an edge and part after it.
     - Both edges of every reset pass a two-stage synchronizer in each domain that it clears, and the minimum lengths allow for it.
     - ``sweep_register`` and ``sweep_fifo``: resets in each cycle of a register access. The crossings check of sign-off.
   * - S5
     - medium
     - Refusing a report cannot protect a pending packet's vectors from a refinement that was accepted earlier.
     - Reports are refused by the load rule only. A refinement stalls before its first vector write until the previous packet has been accepted.
     - ``fields``: a packet held back while the next field arrives.

3 Review of the clock gates
===========================

The clock gates planned for release 1.1 (*Power*, sections 2 and 2.1) were
worked through against the specification before the RTL change. Slack and
clock arrival figures come from the release 1.0 sign-off run (run 13, commit
``1cd0273``), some of them from a timing session on that run's layout,
parasitics and constraints. Cell figures come from the kit's Liberty. Figures
at the macros rest on their typical-only views and are estimates. The table
lists the findings. Where the change was made otherwise than the finding
proposed, the fix column says so. The runs that cover each finding are
those of the record run of release 1.1 (record *Release 1.1*, section 1),
the lockstep comparison with the release 1.0 RTL (record *Lockstep
comparison with release 1.0*) and the power record (*Power*, section 3).

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case (or case worked)
     - Finding or fix
     - Covered by
   * - G1
     - high
     - A core reset arrives while a rotation is in the apply unit. It clears the issue shift register, so the gate's enable falls and the sums, angle and apply units get no further edge. Their 3,954 registers have no reset in the 1.0 netlist, so a control copy among them (the restart and load flags decoded one cycle ahead, *SVD engine and capacity unit* section 10.1) keeps its last value until the next issue. A column store load flag left high there would corrupt the candidate that the next refinement preloads. The gate-level runs from random and all-ones starts meet the same state.
     - The gate's enable is the issue strobe or any of the 38 stage bits or the unit's synchronous reset, so the three units are clocked through every reset. A control that acts outside the three units is kept outside the gate. Done so: each of the three gates is enabled by the issue strobe, the stage bits or the core reset. The column stores' load flags sit in the column stores, outside the three units.
     - Lockstep comparison with the 1.0 RTL, 44 of 44 runs including ``reset_core`` and ``reset_all`` with four seeds each; the own ``xprop`` check on the RTL, synthesized and final netlists (0 of 18 phases with unknown outputs); ``gatesim`` 24 of 24 in the record run.
   * - G2
     - medium
     - The first rotation after an idle spell of 39 cycles or more. Gated registers load at the ends of offsets 0 to 38 (the rows into the products at the end of offset 0), so the enable must be high in all 39 cycles. An enable built from registered stage bits alone drops the offset 0 edge of this rotation only, because later rotations issue 8 cycles apart and overlap. A stage count that ends at offset 37 drops the last V write-back of a refinement in the same way.
     - The enable takes the issue strobe of the same cycle (the signal that sets stage 1) and the stage bits of offsets 1 to 38. An assertion in ``bft_svd`` checks that every load of a register in the three units falls in a cycle with the enable high. The issue strobe has 636 ps of setup slack into stage 1 at SS. At the gate it loses about 40 ps to the gate's setup (55 ps against 15 to 20 ps for a flop), about 50 ps to the OR of 39 bits and about 60 ps to the gate's earlier clock, which leaves about 0.45 ns. Done so, with the issue strobe through the sequencer's ``read_active``. The assertion was not added; the lockstep comparison stands in for it.
     - Lockstep comparison, 44 of 44 runs; with the issue cycle left out of the enable, 36 of 44 runs failed (record *Lockstep comparison with release 1.0*, section 4). The three gates' enables met setup at SS by 296.8 to 325.5 ps in the record run.
   * - G3
     - medium
     - One gate drives all 3,954 clock pins of the three units. In release 1.0 the 14,389 ``clk_core`` register clock pins lie between 320.6 and 352.2 ps at SS (mean 331.7 ps), and each of the 85 gates hangs on a leaf net with at most 640 pins (the sorter's) and two buffer levels below it. A subtree of about 80 leaf buffers under one gate adds two or three levels of about 30 ps each. The port register ``u_svd.u_apply.u_s_i_q_q.low[13]`` (the first register of scan chain 0) is already 15.2 ps from the mean, and the port-skew limit is 58.8 ps (5% of the period). At FF, 441 of the 668 hold endpoints that enter the three units from outside have less than 50 ps of slack.
     - The gate is replicated, one for each multiplier or squarer group of the three units (about 30 gates of at most 150 pins, all on the same enable), so that each hangs at leaf level as the 1.0 slot gates do. Scan chains neither start nor end in the gated group. The 486 registers of the three units that have their own enables are left out of the inferred gates, so that no register sits behind two gates. Done otherwise: one gate for each of the three units, not one for each multiplier group, and synthesis puts its own gates behind them on registers with enables. The tree builder built a tree behind each gate.
     - Record run: ``port_skew/func/SS/clk_core`` 13.5 ps against 58.8 ps, and 6.7 and 5.9 ps at TT and FF; ``hold/func/FF`` and ``hold/shift/FF`` +7.8 ps.
   * - G4
     - medium
     - The wrapper's ``ICGx2_ASAP7_75t_L`` drives one macro clock pin of 25 fF and its wire, about 28 fF in all. Its Liberty gives a rising output transition of about 107 ps at TT and 165 ps at SS for a 40 ps input slew, against the clock-pin limit of 60 ps at TT. In release 1.0 the tree builder put a ``BUFx24`` below each FIFO gate, and the FIFO clock pins saw 20 ps at SS.
     - Each store gate keeps one clock buffer below it, as the FIFO gates have, so the macros' leaf buffers move below the gates instead of going away. The gate is placed at the macro's pin edge. The tree builder put a ``BUFx24`` below each store gate, as at the FIFO gates, and left the gates beside the registers they serve.
     - Record run: ``slew/func/TT`` and ``slew/shift/TT`` 29.4 ps at most against 60 ps, 0 of 14,982 pins over; electrical 13 of 13.
   * - G5
     - medium
     - A store macro's gated clock arrives later than its 1.0 leaf buffer did. At FF the worst store macro input hold is 14.9 ps (``u_hstore.g_bank[1]``, ``wd_in[36]`` from a tap select column register, 50 ps needed), with that macro's clock at 223 ps. Of the 738 store macro input hold endpoints at FF, 88 have less than 20 ps and 426 less than 30 ps. The 1.0 FIFO read gate (gate clock pin 177 ps, gate 20 ps, buffer 21 ps, macro clock pin 220 ps at FF) would keep the arrival, but 20 ps later needs new hold buffers on 88 pins and 30 ps later on 426.
     - The gate and its buffer take the place of the 1.0 macro leaf buffer at the same tree depth. The halo at the pin edge keeps room for about five hold buffers an input.
     - Record run: ``hold/func/FF`` +7.8 ps; the worst macro input hold at FF is 13.3 ps (``u_hstore.g_bank[2]``, ``wd_in[33]``) above the timing view's hold requirement.
   * - G6
     - none
     - The bank's ``ce`` of the same cycle must reach the gate's latch before the edge at the gate. That edge comes about 57 ps before the edge at the macro pin, as at the 1.0 FIFO read gate (250 ps against 307 ps at SS), and the gate's setup of 55 ps equals the derated macro's. The worst store enable is ``ce_in`` of matrix store bank 6 from ``u_ctrl.field_start``, with 544 ps at the macro pin, which gives about 490 ps at a gate. The vector store's write and read select from ``packet_pending`` has 669 ps, about 610 ps at a gate. The enable of the 1.0 gate on the matrix store's host data register (from ``host_wait``) had 834 ps, and the FIFO read gate's enable 659 ps against 645 ps at the macro.
     - No failing case. The enable's hold at FF had 104 ps at the 1.0 FIFO read gate, and the cell's hold requirement is negative.
     - Record run: every one of the 339 gates is timed at its enable in both modes at SS, TT and FF. The worst enable setup is +187.5 ps at SS (an SVD column store gate) and the worst of the ten store macro gates +453.3 ps; the worst enable hold is +45.2 ps at FF.
   * - G7
     - high
     - The gates of measure 2 are inferred by synthesis, not instantiated through ``bft_clock_gate``, and the synthesis command that infers them can only tie their test enable to a constant. With it tied low, a register behind such a gate shifts in ``shift`` only when its functional enable, decoded from the shifting state, happens to be 1. About 1,760 registers (*Power* section 1.4) in chains 0 to 5, and ``reg_rdata`` in chain 7, would lose bits.
     - The scan insertion step connects the test enable of every inferred gate to ``scan_en`` and counts them. The sign-off's gate-level runs hold ``scan_en`` at 0, its equivalence check compares function mode only, and its mutants check sets aside a change that shows only when a test pin rises, so the scan shift simulation is the only check of this wiring. Done so: the floorplan stage joins the test enable of every clock gate to ``scan_en`` (241 inferred gates in release 1.1), and the own ``scan_shift`` check now checks every gate.
     - The own ``scan_shift`` check in the record run: 339 of 339 gates take ``scan_en`` through buffers and an even number of inverters, and every gated clock rises with its port in shift. It failed on a netlist with one test enable tied low and on one behind a single inverter (*Own sign-off checks of bft*, section 4).
   * - G8
     - medium
     - ``res_data`` (64 bits) loads with an enable from ``res_ready``, so measure 2 puts a gate on these port registers. Their setup slack in 1.0 is 184.6 ps at SS (``res_ready`` to ``res_data[49]``), the least of the 5,473 enabled-register endpoints, of which 10 have less than 200 ps and 91 less than 250 ps. At the gate the enable loses about 40 ps of setup and about 57 ps of clock lead, which leaves about 90 ps, and the port registers' clock moves by the gate's delay against the 58.8 ps port-skew limit.
     - Port registers, and registers whose enable path had less than 250 ps in 1.0, stay ungated. The 272 free registers of tap select, result, control and sorter took 0.29 mW together in 1.0, so little saving is lost. Done so for the result and register port registers (``REGISTER_CLOCK_GATE_EXCEPT``). No other register was left out by its 1.0 slack.
     - Record run: ``setup/func/SS`` +115.8 ps, ``port_skew/func/SS/clk_core`` 13.5 ps, ``output_hold/func/FF`` +52.2 ps.
   * - G9
     - medium
     - *Units and their interfaces* section 3 has each wrapper hold exactly one cell or macro, so that the flow finds it by module, and lists the wrappers' ports. A gate inside ``bft_ram_256x64``, ``bft_ram_128x64`` or ``bft_regfile_64x64`` breaks that rule and adds ``scan_en`` to their ports. Moving the FIFO gates renames ``g_fifo[n].u_fifo.u_rd_gate`` and ``u_wr_gate`` wherever they are named, for no saving at the FIFOs.
     - The FIFO gates stay in ``bft_fifo``. Each store bank gets its own ``bft_clock_gate`` beside its wrapper in ``bft_hstore`` and ``bft_vstore`` (ten in all), enabled by that bank's ``ce``. Not followed: release 1.1 puts the gates in the SRAM wrappers, and *Units and their interfaces* section 3 now lets a wrapper hold its macro's clock gates. The flow finds macros by their LEF class, not by module.
     - A build through placement and the clock tree, which find the macros by their LEF class, in every 1.1 layout; ``crossings`` 7 of 7 in the record run; the lockstep comparison.
   * - G10
     - low
     - Each reset alone during a matrix store write, a vector store read and a FIFO write and read. A bank's enable is its ``ce``, made from registers with synchronous reset, so it changes only after an edge and the latch holds it through the high phase. An access in the cycle in which a reset reaches its domain completes as in 1.0, and later cycles have ``ce`` at 0, so no edge is lost or added. ``rst_reg_n`` alone drops a pending ``HDATA`` read either before its bank is enabled or after the read, never in between.
     - No failing case, provided that no enable uses a raw reset port or a synchronizer's ``arst_n``. Such an enable can change within the latch's setup window and cut the gated pulse short.
     - Lockstep comparison over ``reset_core``, ``reset_sample``, ``reset_reg``, ``reset_all``, ``sweep_register`` and ``sweep_fifo``, four seeds each, all passed.
   * - G11
     - low
     - In ``shift`` every gate passes, so the ten store macros are clocked at each shift edge with ``ce`` and ``we`` from shifting registers, as in 1.0, and their contents after a scan test are undefined. In capture each gate follows its enable from the scanned-in state. The sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so the path from ``scan_en`` to the gates' test enables, and its fall before a capture edge, is timed in neither mode.
     - The capture timing of ``scan_en`` stays unchecked and is recorded so. The timer passes no edge through a gate whose test enable is held at 1, so the flow's own ``shift`` timing leaves the gated macros untimed unless ``scan_en`` is left free there. The sign-off times them (1,306 macro hold endpoints in ``shift`` at FF in 1.0).
     - Record run: ``hold/shift/SS`` and ``hold/shift/FF`` passed; the own ``scan_shift`` check. The capture timing of ``scan_en`` is not checked.
   * - G12
     - low
     - At power-up every gate's latch is unknown. After reset the bank enables and the stage bits are 0, so each latch takes 0 in the first low phase and the gated clocks stop. Macro outputs stay unknown until their first read, as in 1.0.
     - No control output depends on a gated value, unless a control copy sits behind the SVD gate (G1).
     - The own ``xprop`` check in the record run (RTL, synthesized and final netlists).
   * - G13
     - low
     - An ``HDATA`` read needs one bank, since macro m holds entries 2m and 2m + 1. If ``ce`` rises on all eight banks, as for an SVD read, each host read clocks eight macros, about 19 pJ more than one bank at 1.345 pJ an edge, or about 0.4 mW while a host reads ``HDATA`` every 50 ns.
     - A host read enables bank ``host_entry[3:1]`` alone, and ``HDATA`` selects that bank by a registered copy of the entry. Writes and SVD reads still enable all eight banks. The RTL of release 1.0 already enables the one bank (``host_entry[3:1]``) for a host read.
     - ``registers`` runs of the lockstep comparison, four seeds, all passed.
   * - G14
     - low
     - The saving of the SVD gate assumes an operation in flight in about 30% of cycles. Rotations issue 8 cycles apart into a pipeline 39 cycles long, so the enable stays high for most of the sequencer's busy share of 35.7%. The saving in registers is then about 3.3 mW times 0.64, or 2.1 mW.
     - Measures 1 to 3 then give about 40.7 mW instead of 40.5 mW, still within the goal of 45 mW.
     - The sign-off's power check: 39.13 mW in the record run, with the SVD's gated registers seeing 19.9% of the core clock's edges (*Power*, section 3).
   * - G15
     - low
     - A store write whose ``ce``, address and data come from registers on the free clock is taken at the gated edge, which in simulation comes a delta cycle after the free edge. The macro takes the old values only if the gated clock rises before those registers update, as it does with the kit's gate model for the 1.0 FIFOs. A gate model that drives its output by a nonblocking assignment would move every store access by one cycle, in simulation alone.
     - Every new gate uses ``bft_clock_gate`` and the kit cell's model.
     - Lockstep comparison with the kit's clock gate model (a run-time copy), 44 of 44 runs.

4 Review of the speed grade
===========================

The plan for the 1 GHz speed grade of release 1.2 was reviewed against the
specification before any change. The table lists the four failing cases
found and where each now stands. No register stage was added in the end,
so the pipeline review that P1 asks for had no change to work through
(*Speed grade*, section 2.3). The runs that cover each finding are those of
the speed record (*Speed grade*) and of the record run of release 1.2
(record *Release 1.2*, section 1).

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Finding or fix
     - Covered by
   * - P1
     - high
     - A stage added to the SVD's root products moves rotation A's second mantissa load from offset 19 to 20, which is offset 12 of rotation B when B issues 8 cycles after A, so A takes B's c and s, and A's read of a held value at offset 26 comes after B has overwritten it. A stage in every multiplier puts the read-to-write-back latency at 42, the limit itself. The plan named the 7 spare cycles of that latency as the room for stages.
     - The 8-cycle issue window binds, not the spare cycles of the latency. A stage must move the holding registers and decoded controls with it, or go where the schedule allows (the apply sums), and any such change is reviewed with two rotations issued 8 cycles apart among its cases. Done so: the grade met without a stage, and the RTL stays at its 1.1 freeze, ``036882d``, with the latency at 35 cycles.
     - *Speed grade*, sections 1.3 and 2: every stage of runs S1 to S3 ended with no failing endpoint. The record run: the sequencer's assertions ``read_after_write_back`` and ``issue_spacing`` in every bench run, and ``refine_cycles`` in the workload run against 6,500.
   * - P2
     - high
     - The design description keeps ``clk_core`` at 1.176 ns, and the sign-off runs every bench, gate-level and workload run at that period. Its power check then finds the workload at 1.176 ns against the SDC's 1.000 ns and fails, first in ``make signoff``, since the bench in CI agrees with the description.
     - The period and target in the design description change in the same commit as the constraints. Done in ``a49e29d``.
     - The record run: the ``power`` check and the bench, gatesim and workload runs at 1.000 ns.
   * - P3
     - medium
     - With ``--release`` a pending row no longer keeps an item open, so if the grade were still missed after three attempts the release command would fail, while the plan expected it to pass.
     - If the grade is missed, no release 1.2 is made. The work lands with its pending rows, ``make signoff`` ends open on exactly those items, and the README keeps 1.1 as the signed-off release. Not needed: the grade met at the first attempt.
     - *Speed grade*, the runs of section 1.2; the record run and the release run with ``tb/pending`` holding no row.
   * - P4
     - medium
     - Both SDCs typed the crossing bound as 1176 ps and the function SDC the core scan budget as 353 ps. Changing only the clock passes every check, while the FIFO read pointer then steps every 1.000 ns under a 1.176 ns bound, so its Gray code is no longer held to one bit a capture.
     - Each SDC derives its crossing bound and scan budgets from the periods that it sets. Done in ``a49e29d`` (*Block specification*, section 3.1).
     - The record run: the ``sdc``, ``constrained`` and ``crossings`` checks at 1.000 ns, with the max delay of 1.000 ns in each mode's effective constraints.

5 Review of spare cells and metal revision 1
============================================

The plan for the spare cells of the release 1.3 base and for metal revision
1 was reviewed against the requirements and the release 1.2 records before
the change. The table lists the five failing cases found and where each now
stands. The spare stage and the utilization guard are described in *Spare
cells of the release 1.3 base*, and the revision flow and the frozen base in
*Block flow on ASAP7*, sections 11 and 12. The record run of release 1.3, ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``70d93e3``, gave
SIGNOFF PASS for ``bft`` and ``bft_rev1`` with every own check of both
layouts passing (*Release 1.3*, section 1); the figures below come from it.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A later commit changes an input of the shared flow, which the generic spare stage invites. Any such change gives another global placement, so ``make signoff`` builds another base, the patch maps onto its spares, and ``[frozen]`` starts from that base. ``base_layers`` then passes, although the revision is no longer a metal change of the signed-off base.
     - Once the base is signed off its inputs stay as they are. ``make base-digest-record`` records the digest of its final DEF, comment lines left out, in ``block/bft/base_def.sha256``, and ``make base-digest``, on which the patch synthesis and the patch cones depend, fails when a rebuilt base differs. Work for the next block goes into copies of the stages. A make call with another ``THREADS`` value was seen to build the base's layout stages again.
     - ``make base-digest``, seen failing on a base built with the placement seed changed to 2 and passing on a second build with the committed settings (*Spare cells of the release 1.3 base*, section 7); in the record run a clean checkout rebuilt the base to the recorded digest before the revision was made.
   * - S2
     - high
     - The patch synthesized as usual has no spare of its kind. The flop comes out as a plain ``DFF``, since scan flops are kept out of synthesis, and the one-hot read multiplexers as ``OA332`` and ``OA22`` cells, which no group holds, so mapping by kind stops at the first gate.
     - The patched RTL is synthesized a second time with every cell barred but the spares' masters, with a plain flop standing for the spare scan flop. The patch cones are cut from that netlist at nets whose signatures match base nets, and each gate is placed on the nearest free spare of its master. Signatures are no proof, so the sign-off's ``equiv`` check of ``bft_rev1`` compares the revision with the whole patched synthesis.
     - The revision's patch log (``patch.rpt`` and ``revision.rpt``, the master, spare and distance of each gate): 2 registers changed and 1 new, 21 gates and 1 flop on spares at 2.4 to 27.2 um in the record run. The ``equiv`` (6 of 6) and ``rtl`` (7 of 7) checks of ``bft_rev1`` in the record run.
   * - S3
     - medium
     - The utilization guard reads the floorplan DEF, and the spares come after global placement, so the guard reads 52.45% whatever the spare area is. With 1% of the cell area added the true figure is near 52.8%.
     - The guard reads the layout that placement writes right after the spare stage, before placement repair, with the spares in place, and keeps its limit of 53.5%.
     - The ``utilization`` check on the base, 52.81%. A scratch placement with 180 groups set read 53.15%, higher by the area of the 89 further groups (*Spare cells of the release 1.3 base*, section 5).
   * - S4
     - medium
     - The host writes 1 to ``STATUS`` to clear packet A's ``DONE``, and the write executes. ``rst_reg_n`` alone falls before ``reg_ack`` and drops the request. Packet B's last beat sets ``DONE``, and the request, still held, is taken again after the reset and clears it, so the host never sees B finish. Every access was stated to be idempotent, which fails for any sticky bit set between the two executions.
     - The interface no longer claims that a repeated write has the effect of one, and states the outcome in its table of requests that meet (*Beamforming training solver interface*, section 7).
     - The ``reset_reg`` run of the patched testbench (``eco/rev1/30_tb.patch``): a write of 1 to ``DONE`` with ``rst_reg_n`` falling at 21 points of the access and a last beat transferred during the reset, checking the stated outcome. The bench of ``bft_rev1`` passed 17 of 17 in the record run.
   * - S5
     - medium
     - The plan connected the nets and then routed again. On this block, edits made outside the incremental session had left two opens at far loads, and so had destroying split nets' wires first (*ECO stage, cells added and resized after routing*, section 2). The patch adds loads to buffered nets with many loads and cuts the data nets of two read data registers.
     - The revision stage follows the ECO stage's procedure. It opens the incremental global route, makes every connection inside it, destroys wires only on nets whose pins changed, stops on the router's check, and leaves the layout to the sign-off's ``lvs``.
     - The router's check in the revision log, 0 routing and 0 antenna violations in the record run of release 1.6 (commit ``779b41b``), with 153 nets changed (147 of the patch, 6 neighbours) and the supply nets unchanged. The ``routing`` (6 of 6) and ``lvs`` (7 of 7) checks and ``frozen`` (6 of 6, ``nets_rerouted`` 153 against 162) of ``bft_rev1`` in that run.

6 Review of the compact derivative
==================================

The plan for the compact derivative of release 1.4 was reviewed against the
requirements and the release 1.3 records before the change. The table lists
the five failing cases found and where each now stands. The derivative is
specified in *Beamforming training solver (bft): block specification*,
section 12, and the released digests, the per-level set-up and the steps of
a new level in *Block flow on ASAP7*, sections 5.1, 12 and 13. Figures of
the derivative come from its layout, attempt 2 in *Layout runs of the
compact derivative*, section 3, unless a row names another run. The record
run of release 1.4 (*Release 1.4*, section 1) rebuilt that layout byte for
byte and signed off all three layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - The plan kept every target of the block, but the block's formula gives (11,531 + 127 + 115 + 7,277) / 27,643 um2 = 68.9% starting utilization in the derivative's outline. The block's 53% needs about 35,950 um2 of core, the block's own.
     - The derivative's starting utilization is about 69% by design, because the smaller outline is the purpose of the release. The block keeps 53%. The specification states the derivative's figure, and the utilization guard holds it at 69.5% or less (``OUTLINE_UTILIZATION`` 69 in ``block/bft_c/checks.mk``).
     - The ``utilization`` check on the layout after the spare stage: 19,055.2 um2 over 27,643.5 um2 = 68.93%, at most 69.5. The floorplan check on its floorplan: 68.48%. The outline table of the specification, section 12.2.
   * - D2
     - high
     - Above the store and west of the notch the rows fall from about 13,650 to 8,700 um2, while about 8,500 um2 of cells were planned there (SVD, the rx2 and rx3 lanes, capacity, result, registers and vector store), 97% before repair against 31% under the notch. The SVD would spill round the inner corner into the rx2 and rx3 clusters.
     - Regions are sized from each unit's measured cell area at one density before layout. The store's pin channels count as SVD rows. Every FIFO and the whole correlator, with the tap select, sorter, control and capacity unit, go under the notch. The floorplan stage stops when a region's density exceeds 0.66. No placement constraint holds a unit in its region, and the placer put the sorter and the capacity unit above the store and part of the SVD under the notch, with each region still within its density.
     - The floorplan guard: SVD 6,933 um2 in 11,517 um2 of rows (0.60) and correlator 4,604 in 7,628 (0.60). Seen to fail with the block's unit plan: ``FAIL region svd units 8258 um2 in 11517 um2 of rows, density 0.72, at most 0.66``. Placed density 0.61 and 0.60 (``scripts/region_density.py``). Route guide demand mean 43.7%, highest 136.6% in the store's east pin channel (block 34.9% and 105.4%), highest 98.7% at the notch's inner corner. Global route without overflow and 0 routing violations.
   * - D3
     - medium
     - 0.5 H = 84.6 um falls inside the store's upper macros (43.4 to 85.4 um). ``clk_core`` and the synchronizer pins go onto M6 over a macro column, and the four trunk points at 0.5 H fall inside the macro columns, so legalization pushes the trunk buffers onto the store's top edge, the block's congested band.
     - ``clk_core`` enters at 0.558 H, 8 um above the store's top at 86.45 um, and its trunk runs at that height. The tree stage stops on a trunk point inside a macro, and inside a macro's halo where the level sets ``clock_trunk_clear_of_halos``, as the derivative does. The block prints the halo case only, because its released ``clk_sample`` root lies 0.8 um inside a FIFO's halo and its layout is frozen.
     - The tree stage's check, seen to fail with the block's trunk at 0.5 H (``cts: clk_core trunk point {0.03 0.50} at 6.05 84.64 um lies in macro u_hstore.g_bank\[1\].u_ram.u_macro``) and with the ``clk_sample`` root moved into the halo of the rx2 FIFO. The floorplan check's ``pin_order``, ``clk_core`` at 0.558 H. The tree stage of the layout: ``clk_core`` latency 349.2 to 373.9 ps and skew 24.7 ps by the tree builder's report, setup +78.0 ps at SS.
   * - D4
     - medium
     - The digest covered only the base's final DEF. The GDS, abstract, view and revision stages run after it and are shared, so a change made for the derivative's top cell could change the block's released GDS, LEF or metal revision 1 while the digest still matched. Metal revision 1 had no digest.
     - ``block/bft/released.sha256`` records the digests of the final DEF, the GDS with its dates set to zero and the abstract of the base and of metal revision 1, taken from the release run's build of 1.3 before any shared change. ``make released-digests`` fails on a differing or missing file, and ``make signoff`` runs it after the base and its revisions.
     - ``make released-digests``: 6 of 6 equal on the release build of 1.3, and 5 of 6 on a copy in which one spare cell of the base's final DEF was moved by one site (``FAIL def bft/final/bft.def``). The block and metal revision 1 rebuilt from a clean checkout of ``4f7dfe1`` (the per-level set-up) with an empty build folder, and the same build brought to ``ab7c897`` (the tree stage's check and the views' top cell, which redid the tree and the views): 6 of 6 equal each time. Seen to fail on a changed input: the base rebuilt at placement seed 2 gave ``released_digests: FAIL 4 of 6 equal`` (its final DEF and GDS differ, its abstract does not), and rebuilt again with the committed settings, 6 of 6. The record and release runs of release 1.4 (*Release 1.4*, section 1).
   * - D5
     - medium
     - The technology set-up folder was one per build and is stamped with the level's fitted layer RC file, so building the derivative rebuilt the block's set-up and every stage after it, and two builds at once wrote one folder.
     - Each level has its own set-up folder, ``build/<level>/platform``, and its own checks folder, ``build/<level>/checks``. A make of another level started from this level's recipes drops the level settings inherited through the environment (``LEVEL_SETTINGS`` in ``flow/flow.mk``).
     - The block rebuilt from a clean checkout of ``4f7dfe1`` with its own set-up folder: 6 of 6 digests equal. The record run's ``make signoff`` (``7c7c99a``) built and signed off the block and metal revision 1, passed the digests 6 of 6, and then built the derivative in ``build/bft_c/`` with its own set-up. After the derivative's build started, its log names no stage of ``build/bft/`` or ``build/bft_rev1/``; the derivative's source copy was only confirmed unchanged.

The review also recomputed and found sound the derivative's outline, the
row fill of about 61% at the start, the macro fit under the notch, the
hold-buffer keep-out at the pin channels, the matrix read's 42 to 45 um
from the inner corner against 30 um, the pin pitches on every edge, an IR
drop of about 0.93% scaled from the block's, and the clock-gate lead model
on a smaller tree. The drop measured 0.761%. Measured gate by gate, the lead
model is early on average on the derivative, but 44 of 339 gates are late
by up to 51.3 ps (40 by up to 58.6 ps on the block's release 1.3 layout),
each with over 240 ps of enable slack (*Correlation with the routed block*, section 12).

7 Review of the wide-store derivative
=====================================

The plan for the wide-store derivative of release 1.5 was reviewed against
the requirements and the release 1.4 records before the change. The table
lists the two failing cases found, a third that the first record run
showed, and where each now stands. The derivative
is specified in *Beamforming training solver (bft): block specification*,
section 13, and a level with another macro master in *Block flow on
ASAP7*, section 14.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - high
     - The block's SDCs pick the derated macros by name. With ``fakeram7_256x256`` in the netlist, the ``fakeram_256x64`` pattern matches nothing while the SDC's own count guard still passes on the other two masters, so the wide macro gets no 10% derate and every store path is signed off about 27 ps optimistic. Adding the name to the block's SDC changes an input of the three released layouts.
     - ``constraints/bft_cw_func.sdc`` and ``bft_cw_shift.sdc`` are the derivative's own. They derate the masters of the instances whose Liberty cell has a memory group, and stop the reading tool when any master outside the kit's standard cells is not among them. The block's SDCs are unchanged.
     - The guard, seen to fail in the router and in the timing engine on a scratch Liberty of the wide macro without its memory group (``macro masters {fakeram7_128x64 fakeram7_256x256 fakeregfile_64x64} but derated {fakeram7_128x64 fakeregfile_64x64}``). Synthesis still finds that macro a memory by itself, so there the guard passed. The sign-off's ``sdc`` check, 22 of 22 with no pattern that matches nothing. The same check with the block's SDCs on the derivative's netlist failed (``cell 'fakeram_256x64' not found``, store macros derated 5%). A timing run with the new SDCs gives the store macros' clock to ``rd_out`` 239.8 ps late and 196.2 ps early (218 ps typical). The released digests, 12 of 12 (*Release 1.5*, section 1).
   * - W2
     - medium
     - The compact derivative places its west-edge core pins from its store's top, 86.448 um with the gap between stacked macros. One 84 um macro has no gap, so a pin plan derived again would move 28 west-edge pins 0.288 um down, and the derivative's abstract would no longer stand in the compact derivative's place.
     - The derivative's ``pins.tcl`` places every signal pin at the compact derivative's recorded layer, centre and size, from ``block/bft_cw/pin_places.txt``, which ``scripts/pin_copy.py`` writes from the compact derivative's released DEF. ``clk_core``'s entry and trunk stay at 0.558 H. ``make check-dropin``, which the whole sign-off runs, holds the two abstracts' outline, obstructions and pins equal.
     - ``check-dropin``: 457 pins with 523 shapes and 20 obstructions equal to the compact derivative's. Seen to fail on the released abstract with ``clk_core`` moved one M4 track (``FAIL geometry pin clk_core M4 RECT 0 94.416 0.3 94.44 -> M4 RECT 0 94.464 0.3 94.488``) and on twelve bad abstracts in CI (a moved pin, a pin on another layer, a missing or extra pin, another size or notch, and unreadable files).

   * - W3
     - high
     - The derivative's limits stated ``macro_mw`` for ``fakeram_256x64``, a master that the derivative does not hold. The sign-off's power check requires every listed master in the layout with a power above zero, so ``power``, ``ir`` and the power goal stopped before measuring (``power.macro_mw: fakeram_256x64 must be a macro of the layout``), and the record run of ``fe365f0`` ended open on those three.
     - The limits list only the masters that the layout holds: ``fakeram7_256x256`` 6.0 mW, ``fakeram7_128x64`` 0.8 mW and ``fakeregfile_64x64`` 0.8 mW. The store's stated power stays 12.0 mW.
     - The sign-off's power check itself, which stopped on the stale entry. With the corrected limits the same layout passed ``power`` (39.39 mW), ``ir`` (0.697% ``VDD``, 0.470% ``VSS``) and the power goal, and the record run of ``b1e8daf`` ended ``SIGNOFF PASS bft_cw`` (*Release 1.5*, section 1).

The review also recomputed and found sound the wide macro's pins and size,
its Liberty view equal to the 256x64 macro's apart from width and area, the
macro's M4 power stripes at 0.768 um, which the block's macro grid reaches
by query, the stated power density over the macro, the store's function
cycle for cycle, the shared channel, the trunk at 0.558 H and the starting
utilization. It noted the hold-buffer keep-out at twice the pin density as
a watch item, and the derivative sizes it from the densest band of pins
(5.13 um a side against 2.31 um spread over the edge).
