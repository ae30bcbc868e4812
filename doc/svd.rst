.. ===========================================================================
.. svd.rst : SVD engine and capacity unit
.. ===========================================================================

=============================
SVD engine and capacity unit
=============================

1 Design
========

The SVD engine ``bft_svd`` decomposes every refinement candidate, a 4x4
complex channel matrix A, as A = U S V^H with a one-sided complex Jacobi
method (Hestenes) in fixed point. Rotations act on pairs of columns of A and
of V, so the columns converge to orthogonal directions, their norms become
the singular values and V collects the rotations. The capacity unit
``bft_cap`` turns each candidate's singular values into a score and keeps the
best candidate.

Two candidates are processed at a time, each in its own slot of the column
store. A slot holds the four columns of A and the four columns of V as
registers. Every column is a shift register of its four rows, so a column is
read and written one row per cycle, row 0 first. One rotation pipeline is
shared by both slots. It reads the rows of two columns, accumulates their
squared norms and inner product, computes the rotation and applies it to the
four rows of A and then to the four rows of V.

After the last sweep, one more pass over each column pair gives the squared
column norms. Their square roots are the singular values, and U is A divided
column by column by them. The slot then sends its U and V to the vector store,
while the next candidate's matrix is shifted in behind them.

The arithmetic is given bit by bit in sections 3 to 8, and ``model/svd.py`` is
the reference for it. Section 10 gives the cycle schedule.

2 Ports
=======

The ports of ``bft_svd`` are listed below. All are on ``clk_core``. Multi-bit
inputs marked as copied are taken in the cycle in which ``start`` is high.

=====================  ====  ======================================================
Port                   Dir   Meaning
=====================  ====  ======================================================
``clk``                in    core clock
``rst``                in    synchronous reset, active high
``scan_en``            in    test enable of the clock gates
``start``              in    pulse, starts a refinement, ignored while ``busy``
``cand_count[4:0]``    in    candidates, 0 to 16, copied
``cand_pair[127:0]``   in    pair of rank r in bits 8r+7:8r, copied
``sweeps[2:0]``        in    sweeps, 1 to 4, copied
``hs_rd_en``           out   matrix store read, one cycle
``hs_rd_pair[7:0]``    out   pair to read
``hs_rd_data[511:0]``  in    the matrix, one cycle after ``hs_rd_en``
``loaded_last``        out   pulse, 2 cycles after ``hs_rd_en`` of the last candidate
``busy``               out   high from the cycle after ``start`` to that of ``done``
``done``               out   pulse, 2 cycles after the last ``sv_valid``
``vs_wr_allow``        in    vector store writes may proceed
``vs_wr_en``           out   vector store write, never while ``vs_wr_allow`` is low
``vs_wr_sel``          out   0 for U, 1 for V
``vs_wr_addr[6:0]``    out   8 * rank + word
``vs_wr_data[63:0]``   out   entries 2 * word (bits 31:0) and 2 * word + 1
``sv_valid``           out   pulse, one candidate's singular values
``sv_last``            out   with ``sv_valid`` of the last candidate
``sv_rank[3:0]``       out   candidate rank
``sv_pair[7:0]``       out   candidate pair
``sv_value[127:0]``    out   four singular values, column 0 in bits 31:0
=====================  ====  ======================================================

The ports of ``bft_cap`` are listed below.

=====================  ====  ======================================================
Port                   Dir   Meaning
=====================  ====  ======================================================
``clk``, ``rst``       in    core clock, synchronous reset
``start``              in    pulse, clears the winner and copies ``snr``
``snr[3:0]``           in    noise power exponent, copied at ``start``
``sv_valid``           in    from ``bft_svd``
``sv_last``            in    from ``bft_svd``
``sv_rank[3:0]``       in    from ``bft_svd``
``sv_pair[7:0]``       in    from ``bft_svd``
``sv_value[127:0]``    in    from ``bft_svd``
``win_valid``          out   pulse, the winner after the last candidate
``win_rank[3:0]``      out   winner's rank
``win_pair[7:0]``      out   winner's pair
``win_score[31:0]``    out   winner's score, bits 31:17 zero
``win_value[127:0]``   out   winner's singular values
=====================  ====  ======================================================

3 Number formats
================

All parts are two's complement unless marked unsigned. Qm.n has m integer bits,
sign included, and n fraction bits. A is kept in the units of the input
matrix, whose entries lie within +/-8191, so its two top bits are guard bits.
A rotation keeps every row norm, so an entry can grow to the row norm, at most
sqrt(8) times 8191, which is 23,168.

==================================  ========================  =======================
Quantity                            Format                    Range
==================================  ========================  =======================
A, I and Q parts                    16-bit integer            saturated to 16 bits
V, I and Q parts                    Q2.14                     starts as identity
U, I and Q parts                    Q2.14                     within +/-1
alpha, beta (squared column norms)  34-bit unsigned integer   exact
gamma_i, gamma_q (inner product)    35-bit integer            exact
Scaled d, h_i, h_q                  16-bit unsigned           largest in [2^15, 2^16)
Mantissa m                          18-bit unsigned, Q2.16    [1, 4)
Reciprocal square root y            17-bit unsigned, Q0.17    (0.5, 1)
cos2, sin_i, sin_q                  18-bit unsigned, Q1.17
c2 (c squared)                      17-bit unsigned, Q0.17    [0.5, 1)
u = 1 - c, s_i, s_q                 17-bit, Q1.16             u in [0, 1), s within +/-0.71
Singular value                      32-bit unsigned, Q16.16   input units
Score                               17-bit unsigned, Q7.10
==================================  ========================  =======================

Below, ``>>`` is an arithmetic right shift (floor), ``rnd(x)`` is
``(x + 2^15) >> 16`` and ``sat(x)`` limits x to -32768 and 32767.

4 Rotation
==========

4.1 Sums
--------

A rotation on columns p and q of a slot reads rows 0 to 3 of both columns of A
(``p_i``, ``p_q``, ``q_i``, ``q_q`` for the I and Q parts) and forms exactly::

    alpha   = sum over rows (p_i^2 + p_q^2)
    beta    = sum over rows (q_i^2 + q_q^2)
    gamma_i = sum over rows (p_i*q_i + p_q*q_q)
    gamma_q = sum over rows (p_i*q_q - p_q*q_i)

so that gamma = gamma_i + j gamma_q is a_p^H a_q.

4.2 Skip floor
--------------

A rotation is skipped when ``|gamma_i| < 4`` and ``|gamma_q| < 4`` (zero
included), or when the scaled parts h_i and h_q of section 4.3 are both zero,
which happens when ``2 |gamma|`` is below 2^-15 of the largest of the three scaled
quantities. A skipped rotation applies the identity (u = s_i = s_q = 0), so it
takes the same cycles as any other and rewrites its columns unchanged.

4.3 Common scaling
------------------

The angle depends only on the ratios of beta - alpha, 2 gamma_i and
2 gamma_q, so they are scaled together into 16 bits::

    D   = |beta - alpha|,   H_i = 2|gamma_i|,   H_q = 2|gamma_q|
    n   = position of the leading one of (D | H_i | H_q)
    d, h_i, h_q = each of D, H_i, H_q shifted right by n - 15 (n >= 15)
                  or left by 15 - n (n < 15)

The signs are kept apart. ``sign_d`` is set when beta < alpha, and
``sign_i`` and ``sign_q`` are set when gamma_i and gamma_q are negative.

4.4 Angle
---------

With x = d^2 + h_i^2 + h_q^2, the reciprocal square root of section 5 gives
``(e, m) = normalize(x)`` and ``y = rsqrt(m)``, and then::

    cos2  = (d   * y) >> e            cos(2 theta), Q1.17
    sin_i = (h_i * y) >> e            sin(2 theta) |gamma_i| / |gamma|, Q1.17
    sin_q = (h_q * y) >> e
    c2    = min((2^17 + cos2) >> 1, 2^17 - 1)
    k     = rsqrt(2 * c2)             1/(2c) in Q0.17, so 1/c in Q1.16
    c     = (c2 * k) >> 17            Q0.16
    u     = max(2^16 - c, 0)
    s_i   = (sin_i * k) >> 18,        negated when sign_d differs from sign_i
    s_q   = (sin_q * k) >> 18,        negated when sign_d differs from sign_q

Here theta is the rotation angle with ``tan(2 theta) = 2 |gamma| / (beta - alpha)``
and ``|theta| <= pi/4``, c = cos(theta), and s_i + j s_q = s e with
s = sin(theta) and ``e = gamma / |gamma|``. For x the exponent e is always 15 or 16. The second
reciprocal square root takes 4c^2 = 2 * c2 in Q2.16, which lies in [2, 4).

4.5 Apply
---------

The rotation a_p' = c a_p - s conj(e) a_q, a_q' = s e a_p + c a_q with c = 1 - u
is applied to every row of A and then of V, with the same arithmetic for
both::

    p_i' = sat(rnd((p_i << 16) - u*p_i - s_i*q_i - s_q*q_q))
    p_q' = sat(rnd((p_q << 16) - u*p_q - s_i*q_q + s_q*q_i))
    q_i' = sat(rnd((q_i << 16) - u*q_i + s_i*p_i - s_q*p_q))
    q_q' = sat(rnd((q_q << 16) - u*q_q + s_i*p_q + s_q*p_i))

The sums before rounding fit in 34 bits. Saturation is not reached for inputs
within +/-8191.

5 Reciprocal square root
========================

A positive integer x is normalized as::

    e = floor(log2(x) / 2)
    m = x << (16 - 2e)   when 2e <= 16,   x >> (2e - 16)   otherwise

so that x = m * 4^e / 2^16 and m lies in [2^16, 2^18). Then 1/sqrt(x) is
y * 2^-(17 + e) with ``y = rsqrt(m)``.

The seed table has two halves of 64 cells. Octave o is bit 17 of m. Cell i of
octave o covers m from (1 + o)(1 + i/64) to (1 + o)(1 + (i + 1)/64), and its
index is bits 15:10 of m for octave 0 and bits 16:11 for octave 1. Each cell
holds::

    y0   = floor(2^17 / sqrt((1 + o)(1 + (i + 0.5)/64)) + 0.5)     17 bits
    cube = (y0^3 + 2^30) >> 31                                     20 bits

One Newton step, written with the cube so that it takes a single product,
gives::

    y = min((3 * y0 * 2^19 - m * cube + 2^19) >> 20, 2^17 - 1)

Its relative error lies between -2.8e-5 and +0.9e-5 for every m.

6 Sweeps
========

A sweep is three rounds of two rotations on disjoint column pairs, (0,1) and
(2,3), then (0,2) and (1,3), then (0,3) and (1,2). The two rotations of a
round commute, so the result does not depend on their order. The sweep count
is copied from ``sweeps`` at ``start``. The register unit refuses values
outside 1 to 4, and the engine treats 0 as 1 and 5 to 7 as 4.

7 Singular values and U
=======================

After the last sweep the squared norm of every column j is formed as in
section 4.1 (alpha_j) and::

    sigma_j = 0                                            alpha_j = 0
    sigma_j = min((m * y) >> (17 - e), 2^32 - 1)           otherwise

with ``(e, m) = normalize(alpha_j)`` and ``y = rsqrt(m)``. The singular values
stay in column order, so they are not sorted.

U is A with every column scaled by 1/sigma_j, which is y * 2^-e. The weight w
and the shift are::

    w = 2^16 - (y >> 1),          shift = 14 - e       for e <= 14
    w = 2^16 - (y >> (e - 13)),   shift = 0            for e > 14

and every part a of column j becomes::

    U part = sat(rnd(((a << shift) << 16) - w * (a << shift)))

which is the apply arithmetic of section 4.5 with u = w and s_i = s_q = 0.
The shift cannot overflow, since every part of column j is below 2^(e+1). When
alpha_j is below 64 (sigma_j below 8), column j of U is set to zero in place of
that result.

8 Capacity and winner
=====================

The score of a candidate is the sum over its four singular values of
log2(1 + sigma^2 / 2^snr), with sigma in input units and ``snr`` from the
register of the same name (0 to 15, reset value 8). With sigma in Q16.16::

    r     = sigma >> 8
    P     = r^2 + 2^(snr + 16)                 49 bits
    t     = position of the leading one of P
    i     = bits t-1 to t-6 of P
    term  = ((t - 16 - snr) << 10) + L[i]
    score = sum of the four terms              Q7.10

The log table holds ``L[i] = floor(1024 * log2(1 + (i + 0.5)/64) + 0.5)`` for
i from 0 to 63. The winner is the candidate with the highest score. Among equal
scores the lower rank wins.

9 Output words
==============

A candidate of rank r writes 16 words to the vector store, U words 0 to 7 at
addresses 8r to 8r + 7 with ``vs_wr_sel`` low and then V words 0 to 7 with
``vs_wr_sel`` high. Word w holds entry 2w in bits 31:0 and entry 2w + 1 in bits
63:32, where entry e is row e/4 and column e mod 4. An entry has I in bits
15:0 and Q in bits 31:16. Rows of U are receive chains and rows of V transmit
chains, and column j of both belongs to sigma_j.

``sv_valid`` of a candidate is high in the cycle after its last V word is
written, so ``bft_cap`` never names a winner whose vectors are not in the
store. Candidates are reported in rank order, and ``sv_valid`` pulses are at
least 16 cycles apart. ``win_valid`` is high 11 cycles after the ``sv_valid``
that carries ``sv_last``.

10 Schedule
===========

10.1 Rotation pipeline
----------------------

A rotation, or a normalization pass of section 7, is issued in cycle t and
then runs on fixed offsets from t, as the table below lists. Every product and
square is formed in two registered stages. The first registers the partial
products of the operand halves and the second their sum.

==========  ===========================================================
Offset      Step
==========  ===========================================================
0 to 3      read rows 0 to 3 of columns p and q of A
1 to 6      products and sums, complete at the end of offset 6
7 to 9      differences and magnitudes, leading ones, common scaling
10 to 12    squares and x
13 to 16    seed, Newton step, y
17 to 19    cos2, sin_i, sin_q and c2, or sigma_p
20 to 23    seed, Newton step, k
24 to 26    c, u, s_i and s_q, or sigma_q and the U weights
26 to 29    read rows 0 to 3 of A into the apply unit
30 to 33    read rows 0 to 3 of V into the apply unit
31 to 34    write rows 0 to 3 of A
35 to 38    write rows 0 to 3 of V
==========  ===========================================================

A row read into the apply unit at offset n is written back at the end of
offset n + 5. The read-to-write-back latency L is therefore 35 cycles. A
rotation that shares a column with one issued in cycle t can issue in cycle
t + 35, 7 cycles inside the limit of 42 and 3 inside the planned 38.

The controls of the sums, the apply unit, the write-back and the singular
value store are decoded from the issue shift register one cycle ahead and
registered. Registers that feed many multiplier inputs or wide selects are
kept in one copy for each group that they drive. These are the restart flags
of the sums, the rows into the products, the coefficients and the load flags
of the column store. In a normalization pass the weights are cleared after
the last row of A has entered the apply products, so the rows of V are
written back unchanged.

The sums, angle and apply units hold nothing from one rotation to the next:
each of their registers is written at an offset of its rotation and read at
a later offset of the same one. Each unit is therefore clocked through a
gate that is open from the issue cycle until offset 38 of the last rotation
in flight, and while the core reset is asserted, which clears their
registered controls. Between refinements and in idle cycles of a
refinement their registers hold.

10.2 Issue
----------

A rotation is issued only when both its columns of A have been written back,
never by a fixed pattern, and at least 8 cycles after the previous issue,
since the apply unit takes 8 cycles a rotation (4 rows of A, then 4 of V). A
value that the pipeline keeps for more than one cycle is written at one offset
and read within the next 8, so two rotations never share a register. The
slots take turns by rounds: a slot issues both rotations of its round and then
gives way to the other slot. A slot whose columns are not yet written back
lets the other slot issue. A slot's round therefore starts L + 8 = 43 cycles
after its previous round, and the other slot's round fits in between. The
normalization passes form a last round, issued in the same way.

An assertion in the sequencer checks that no column of A is read while an
operation in flight has still to write it back, that no column of V is read
before its write-back, and that no changeover reads a slot with an operation
in flight.

10.3 Changeover
---------------

A slot whose normalization passes have written back A and V sends its 16
words, one a cycle. At the second word of every row the four columns shift by
one row, and the next candidate's row enters behind them, from the preload
register for A and as a row of the identity for V. The slot issues its first
rotation in the cycle after its last word, while the other slot goes on. Only
one slot sends at a time. The preload register is filled from the matrix store
whenever it is empty and a candidate remains, so the next matrix is waiting.
At the start both slots are filled in turn, in 4 cycles each.

A word waits in the output register while ``vs_wr_allow`` is low, and the
sending slot does not shift until the word has been written. Nothing else in
the engine waits, so a stall delays only the changeover.

10.4 Refinement time
--------------------

The unit testbench measured the cycles from ``start`` to ``done`` with
``vs_wr_allow`` high, listed below. For 16 candidates they follow
344 (3S + 1) + 200 for S sweeps, where 344 is 8 (L + 8).

==========  ======  ======
Candidates  Sweeps  Cycles
==========  ======  ======
16          4       4,672
16          3       3,640
16          2       2,608
16          1       1,576
2           4       609
1           4       592
0           4       2
==========  ======  ======

The budget of 6,500 cycles from the last sample to the last result beat then
holds as follows, with the planned figures for the other steps.

======================================================  ======
Step                                                     Cycles
======================================================  ======
Last subfield drained, tap chosen, matrix written        250
Refinement, 16 candidates at 4 sweeps                    4,672
Winner after ``done``                                    9
Result packet                                            40
Total                                                    4,971
======================================================  ======

11 Special cases
================

A zero matrix skips every rotation, gives four zero singular values and zero
U, and V stays the identity. A full-scale rank-one matrix leaves one column
with all the energy and three columns of rounding noise below the U floor, so
their U columns are zero. With an odd count the last candidate runs alone in
its slot, and a count of 1 works the same way. A count of 0 gives ``done``
without any ``sv_valid``, and ``bft_cap`` then gives no ``win_valid``. A
``start`` while ``busy`` is ignored by ``bft_svd``, but it clears the winner in
``bft_cap``, so the control unit must not give one.

A reset clears the control state of both units: no operation is in flight,
both slots are empty, ``busy``, ``done``, ``sv_valid`` and ``win_valid`` are
low, and no vector store write is pending. The column store, the preload and
the datapath registers are not reset.

12 Accuracy
===========

The singular values are held to a double-precision SVD of the same input
matrix. Both sets are sorted in descending order. At 4 sweeps every sigma_j
(in input units, the word divided by 2^16) must lie within
2^-11 sigma_max + 4 of its reference, where sigma_max is the largest reference
singular value. Every element of V^H V - I must lie within 2^-9. No tolerance
is stated for fewer sweeps.

13 Verification
===============

``model/check_svd.py`` runs the model over 444 matrices: the zero matrix,
full-scale rank-one matrices with every part at +8191 or -8191 in 27 sign
patterns, identity, Hadamard, single-entry, tiny (parts of -3 to 3), equal
columns, and 400 random matrices of eight kinds (uniform, full scale, rank one
to three, spread singular values, near identity, small). It exits 1 when
either tolerance of section 12 is broken. The worst singular value error was
0.68 of the tolerance in that run, and 0.71 over 10,000 matrices from five
seeds (``--seed 1`` to ``5``, ``--count 2000``). With ``--perturb 1`` it adds
1/64 of sigma_max to one result and fails.

The seed table (``rtl/bft_svd_seed.sv``) and the log table block of
``rtl/bft_cap.sv`` are generated from the rules of sections 5 and 8 by
``python3 model/svd.py tables rtl``. The unit testbench first checks them
against the model with ``--check``.

The unit testbench (``tests/unit/svd/run.sh``) runs ``bft_svd`` and
``bft_cap`` with stand-ins for the matrix store and vector store through 11
refinements of 109 matrices, among them the zero matrix and the full-scale
rank-one matrices of review finding R1. It covers counts of 0, 1, 2, 3, 7
and 16, all sweep counts, snr of 0, 3, 5, 8 and 15, equal scores, and
``vs_wr_allow`` held high, toggled at random or low for 240 of every 700
cycles. The matrix store stand-in drives noise on ``hs_rd_data`` except in the
cycle after ``hs_rd_en``. Every singular value, U and V word and winner
matched the model bit for bit. With ``--corrupt`` one expected value is
changed and the run fails. Four changed copies of the sequencer each stopped
the testbench on an assertion. Three of them, which ignore the write-back of
column q or release the columns of A 7 cycles or 1 cycle early, failed the
read check of section 10.2, and the fourth, which releases the columns of V
4 cycles early, failed the changeover check. These copies are not kept.

Trial synthesis of ``bft_svd`` and ``bft_cap`` alone used the block flow's
SS library (0.63 V, 100 C), dont-use list and register policy, with the
functional clock of 1176 ps, 35 ps setup uncertainty and a 5% late derate.
Inputs arrive 150 ps after the clock edge (the matrix store data 260 ps) and
outputs are needed 300 ps before it. The synthesis aims at a share of the
period and spends the time that is left on smaller cells, so the slack
depends on that aim as much as on the pipeline. The table below gives cells
and worst setup slack in ps, by the synthesis timer with ideal clocks and
wires by fan-out, before any repair.

=============================  ===========  ======  ===========  ======
Synthesis aim                  ``bft_svd``  Slack   ``bft_cap``  Slack
=============================  ===========  ======  ===========  ======
Full period (the flow's aim)   40,787       -78.5   2,742        -25.2
80% of the period              41,854       +166.1  2,760        +212.7
Built for a 760 ps period      42,582       +316.9  2,775        +324.6
=============================  ===========  ======  ===========  ======

At the full period every stage ends near zero slack. At 80% of the period
every path of both units keeps more than the 150 ps that placement and the
clock tree are expected to take, for 2.6% more cells. The worst of those paths
run from the coefficient registers into the first stage of the apply
products. The whole block, synthesized with the flow's script at the 80% aim,
gave ``bft_svd`` 42,241 cells and ``bft_cap`` 2,749, and no path of either
unit below +172 ps. ``bft_svd`` contains 20 multipliers of up to 18 by 20 bits
and 7 squarers. ``bft_cap`` forms its 24-bit square as three products of the
halves of the root and adds them in its noise sum, which keeps its latency.
No placement was run.
