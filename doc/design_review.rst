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
