.. ===========================================================================
.. correlation.rst : training format and front-end arithmetic
.. ===========================================================================

============================
Correlator and tap select
============================

1 Design
========

The front end turns the four receive chains' training samples into one
scaled 4x4 complex channel matrix per sector pair. Each chain's samples leave
its own two-clock FIFO (``bft_fifo``) in the core domain. In ``bft_corr`` the
chain feeds ``TAPS`` correlator lanes, one per tap of the window around the
path delay. A lane correlates each cover slot against the Golay sequence and
despreads the four slot sums into four transmit accumulators. At the end of a
subfield the lane's four results move into the chain's holding bank, and the
lane goes on with the next subfield. ``bft_tapsel`` drains a subfield once
the banks of all four chains hold it, chooses the strongest tap, and delivers
that tap's scaled matrix with its squared Frobenius norm.

Each chain reads its own FIFO in every cycle in which it holds a word and
counts its own samples, so the chains may arrive skewed. They are joined only
at the holding banks. A chain that falls too far behind aborts the field.

All arithmetic below is exact integer arithmetic. The reference model
(``model/corr.py``) computes the same results bit for bit.

2 Training format
=================

2.1 Sample words
----------------

A 64-bit word holds four complex samples. Sample j (0 the earliest) sits in
bits 16j+15 to 16j, with I in the low byte and Q in the high byte, both 8-bit
two's complement. One word is written per ``clk_sample`` cycle with the
chain's valid at 1.

2.2 Golay sequence
------------------

The training sequence Ga is the length-128 Golay sequence built by the
recursion below, with A0 = B0 = delta (the length-1 sequence 1).

    A_k(n) = W_k A_{k-1}(n) + B_{k-1}(n - D_k)

    B_k(n) = W_k A_{k-1}(n) - B_{k-1}(n - D_k)

The table gives the delays and weights of the seven steps. Ga = A_7.

======  ====  ====  ====  ====  ====  ====  ====
k       1     2     3     4     5     6     7
======  ====  ====  ====  ====  ====  ====  ====
D_k     1     8     2     4     16    32    64
W_k     -1    -1    -1    -1    +1    -1    -1
======  ====  ====  ====  ====  ====  ====  ====

As a bit string, with a 1 for a chip of -1 and chip 0 in the most significant
bit of the first hexadecimal digit, Ga is::

    6af365fc950c65fc950c9a03950c65fc

The string is the output of ``model/golay.py``, which also checks that A_7
and B_7 are complementary. Ga holds 64 chips of each sign.

2.3 Subfield
------------

A subfield is four cover slots s = 0 to 3 of the same 128-chip sequence Ga,
512 samples in all. Transmit chain t weights slot s by H[t][s] of the 4x4
Sylvester Hadamard matrix, whose rows are listed in the table.
H[t][s] is -1 where t AND s has an odd number of set bits.

=====  ===========================
t      H[t][0..3]
=====  ===========================
0      +1  +1  +1  +1
1      +1  -1  +1  -1
2      +1  +1  -1  -1
3      +1  -1  -1  +1
=====  ===========================

A training field holds P subfields (1 to 256), one per sector pair, back to
back. Subfield m belongs to pair m.

3 Field timing
==============

3.1 Field start and sample origin
---------------------------------

The control unit starts a field with a ``field_start`` pulse, which carries
the path delay d (``field_delay``) and the subfield count P
(``field_pairs``). Each chain counts its own samples from 0. Sample 0 is
sample 0 of the first word with ``word_valid`` at 1 that the chain's FIFO
delivers in a cycle after ``field_start``. A word delivered in the cycle of
``field_start`` or earlier is discarded.

The receive front end must hold all four rx valids at 0 from at least 20 ns
before until at least 5 ns after the ``clk_core`` edge that samples the
report, and ``clk_core`` must have run without a stop for at least 150 cycles
before that edge, because a FIFO can hold 64 words when the clock restarts.
The FIFOs are then empty at the report. A word written after that
edge leaves its FIFO no earlier than seven core cycles after it, so the
control unit must assert ``field_start`` within four core cycles of the edge.

3.2 Tap window
--------------

The window has ``TAPS`` taps (a top-level parameter, 2 to 8, planned 4). Tap k
(0 to ``TAPS`` - 1) lies at sample offset o_k = k - c from the path delay,
where c = floor((TAPS-1)/2). For ``TAPS`` = 4 the offsets are -1, 0, 1 and 2.
Subfield m of tap k starts at sample

    b(k, m) = d + o_k + 512 m

The control unit refuses a report with d < c, so b(0, 0) is never negative.

3.3 End of field
----------------

A chain's field ends with the word that holds its last needed sample,
b(TAPS-1, P-1) + 511. Words before the word that holds b(0, 0) carry no
needed sample and are discarded, as are all words after the end of the field
until the next ``field_start``. The field is done when tap select has
delivered the matrix of pair P-1, which it marks with ``field_done``.

4 Arithmetic
============

4.1 Correlation
---------------

Let x_r[i] be sample i of receive chain r, a complex number with integer I
and Q parts. For subfield m, tap k, receive chain r and transmit chain t the
correlator computes

    X[r][t][k] = sum over s = 0..3 of H[t][s] * S[r][k][s]

    S[r][k][s] = sum over n = 0..127 of Ga[n] * x_r[b(k, m) + 128 s + n]

separately for the I and the Q part, without rounding. Because Ga holds 64
chips of each sign, every slot sum S lies within plus or minus 16,320 (15
bits) and every X within plus or minus 65,280 (17 bits).

4.2 Scaling
-----------

Each real component is scaled by

    y = saturate(x >>> scale, -8191, +8191)

where ``>>>`` is an arithmetic right shift (rounding towards minus infinity)
and ``scale`` is the ``SCALE`` register value, 0 to 3, with a reset value of
3. The saturation is symmetric, so -8192 and below become -8191. At scale 3
no 8-bit input saturates, because the largest magnitude 65,280 becomes 8,160.

4.3 Tap choice and norm
-----------------------

The energy of tap k is

    E_k = sum over the 16 entries (r, t) of yI^2 + yQ^2

taken over the tap's scaled matrix. The chosen tap is the one with the
largest E_k, and among equal energies the lowest k. ``mat_norm`` is E of the
chosen tap. It is below 2^31, because 32 squares of at most 8,191 sum to at
most 2,146,959,392.

4.4 Matrix format
-----------------

``mat_data`` is the chosen tap's scaled matrix. Entry e = 4r + t (receive
chain r, transmit chain t) sits in bits 32e+31 to 32e, with yI in the low 16
bits and yQ in the high 16 bits, each 16-bit two's complement.
``mat_norm[31]`` is always 0.

5 FIFO
======

Each receive chain has one ``bft_fifo`` around one ``fakeregfile_64x64``
macro, 64 words deep. The write side runs on ``clk_sample`` and writes every
word whose valid is 1, unless the FIFO is full. The read side runs on
``clk_core`` and reads in every cycle in which the FIFO holds a word, with no
ready signal. The pointers cross between the clocks in Gray code through
two-stage synchronizers. The macro clocks are gated by the write and read
enables, and its write mask is tied to all ones.

The FIFO ports are listed in the table.

======================  ======  ==================================================
Port                    Dir     Meaning
======================  ======  ==================================================
``clk_wr``, ``wr_rst``  in      sample clock and write-side reset
``wr_valid``            in      registered copy of ``rxN_valid``
``wr_data[63:0]``       in      registered copy of ``rxN_data``
``clk_rd``, ``rd_rst``  in      core clock and read-side reset
``rd_valid``            out     a word leaves the FIFO in this cycle
``rd_data[63:0]``       out     that word
``rd_overflow``         out     core domain, words were dropped
``rd_drops[15:0]``      out     with ``rd_overflow``, how many words
``scan_en``             in      test enable of the unit's clock gates
======================  ======  ==================================================

A word written at a ``clk_sample`` edge leaves the FIFO in the third or
fourth core cycle that starts after that edge, depending on the phase of the
two clocks. A word that finds the FIFO full is dropped and counted in the
write domain. The count crosses into the core domain in Gray code, one bit
changing per dropped word. The read side compares the count with the one
it reported last and gives the difference on ``rd_drops`` with one
``rd_overflow`` pulse, so every drop is reported a few cycles after the core
clock runs again. A FIFO overflows mostly
while the core clock is stopped, so the count is 16 bits wide and keeps up
to 65,535 unreported words. Either reset clears its own side, and the read side takes the count as
reported while it is in reset. The top level resets both sides whenever
either domain is in reset.

6 Correlator
============

6.1 Lanes
---------

A chain keeps its latest two words. In each cycle with a new word, every lane
that is running takes the group of four samples whose last sample lies in
that word, which is always a group of four consecutive chips of one slot. The
lane adds the four samples, each multiplied by its chip, into its slot sum.
After the last group of a slot, the slot sum is added into the four transmit
accumulators over the next four cycles, with the signs of H. After slot 3 the
four results go into the lane's entry of the holding bank instead, and the
accumulators start again.

Each chain's ``TAPS`` lanes sit together and take only their own chain's
word. The word registers, each lane's sum stage, its accumulators and its
bank entry have their own clock gates, enabled only in the cycles in which
they change.

6.2 Ports
---------

``bft_corr`` has the ports in the table. ``clk`` is ``clk_core`` and ``rst``
is ``core_rst``.

=========================  ======  ============================================
Port                       Dir     Meaning
=========================  ======  ============================================
``word_valid[3:0]``        in      ``rd_valid`` of FIFOs 0 to 3
``word_data[255:0]``       in      ``rd_data`` of FIFOs 0 to 3, chain r in
                                   bits 64r+63 to 64r
``field_start``            in      pulse, starts a field (restarts one in
                                   progress)
``field_delay[15:0]``      in      path delay d, read at ``field_start``
``field_pairs[8:0]``       in      subfield count P, read at ``field_start``
``sample_rst``             in      ``core_sample_rst``
``overflow[3:0]``          in      ``rd_overflow`` of FIFOs 0 to 3
``field_active``           out     a field is in collection
``field_abort``            out     pulse, the field was aborted
``scan_en``                in      test enable of the clock gates
``drain_*``                        drain bus to tap select (section 7.1)
=========================  ======  ============================================

``field_active`` is 1 from the cycle after ``field_start`` up to and
including the cycle of ``field_done`` or ``field_abort``.

7 Tap select
============

7.1 Drain bus
-------------

Tap select reads the holding banks through the drain bus, which carries one
bank entry of each chain per cycle. Every signal has the same name on both
modules. The table gives the direction from ``bft_corr``.

=========================  ======  ============================================
Port (corr)                Dir     Meaning
=========================  ======  ============================================
``drain_ready``            out     the banks of all chains hold subfield
                                   ``drain_pair`` complete
``drain_pair[7:0]``        out     the subfield held, counted from 0
``drain_last``             out     ``drain_pair`` is subfield P-1
``drain_tap[2:0]``         in      tap to read
``drain_shift``            in      rotate tap ``drain_tap`` of every bank by
                                   one entry
``drain_data[135:0]``      out     the entry that left, the cycle after
                                   ``drain_shift``
``drain_release``          in      pulse, with the last ``drain_shift`` of a
                                   subfield, frees the banks
``drain_done``             in      pulse with ``field_done``, from the same
                                   register
``drain_flush``            out     pulse, ``field_start`` or ``field_abort``
=========================  ======  ============================================

Chain r's entry sits in ``drain_data`` bits 34r+33 to 34r, with X's I part in
the low 17 bits and its Q part in the high 17 bits. Each bank entry holds the
four transmit results of one tap, and four shifts return them in the order
t = 0, 1, 2, 3 and leave the entry as it was.

7.2 Sequence
------------

When ``drain_ready`` is 1, tap select reads the subfield in two passes. The
first pass reads taps 0 to ``TAPS`` - 1, four shifts each, and computes their
energies. The second pass reads the chosen tap again and loads its scaled
entries into the output register, with ``drain_release`` on its last shift.
The scale is taken at the start of the drain. ``mat_valid`` follows with
``mat_pair`` set to ``drain_pair``, and ``field_done`` follows the cycle after
``mat_valid`` of subfield P-1.

The table lists the ports of ``bft_tapsel`` besides ``clk``, ``rst`` and the
drain bus.

=========================  ======  ============================================
Port (tapsel)              Dir     Meaning
=========================  ======  ============================================
``scale[1:0]``             in      right shift before saturation
``mat_valid``              out     pulse, one channel matrix is ready
``mat_pair[7:0]``          out     its pair index (subfield number)
``mat_data[511:0]``        out     the scaled matrix (section 4.4)
``mat_norm[31:0]``         out     its squared Frobenius norm
``field_done``             out     pulse, the cycle after ``mat_valid`` of the
                                   last pair
``scan_en``                in      test enable of the clock gates
=========================  ======  ============================================

``mat_valid`` and ``field_done`` are never 1 in the cycle of ``drain_flush``
or later in the same field.

8 Joining, skew and abort
=========================

8.1 Holding banks
-----------------

Each chain holds one subfield's results in its bank, one entry per tap. A
lane writes its entry when it finishes the subfield, and the subfield is
complete on that chain when the last tap has written. The banks are freed
together by ``drain_release``. A lane that finishes subfield m+1 while its
entry still holds subfield m aborts the field, because the result cannot be
stored. This covers a chain a whole subfield behind, a chain that stops, and a
skew too large for the drain. To catch a chain that stops in the last
subfield, every lane keeps counting past the end of the field and finishes a
subfield P that is never written. Its words are discarded as before.

8.2 Skew limit
--------------

The skew at a core cycle is the largest minus the smallest number of samples
that the four FIFOs have delivered in the field up to that cycle. A field
whose skew never exceeds L samples is never aborted for skew, where

    L = 456 - 16 TAPS - 4 floor((TAPS+2)/4)

which is 388 samples (97 words) for ``TAPS`` = 4. The bound is exact for the
worst case, in which the leading chain's FIFO delivers a word in every core
cycle. With the leading chain at the sample rate, which is one word per 2.27
core cycles, larger skews pass. A skew of 516 samples or more in the cycle in
which the leading chain delivers the last word of a subfield on tap 0 always
aborts the field.

L follows from the pipeline. The bank entry of the last tap is full 7 cycles
after the last word of the slowest chain, the drain starts 2 cycles later and
takes 4 ``TAPS`` + 8 cycles, and the banks are free in the cycle after
``drain_release``, 17 + 4 ``TAPS`` cycles after that word. A lane checks its
entry 3 cycles after its word. On one chain, the last word of subfield m on
the last tap and the last word of subfield m+1 on tap 0 are 128 - q words
apart, where

    q = floor(((d - c + 3) mod 4 + TAPS - 1) / 4)

is at most floor((TAPS+2)/4). Hence L = 4 (128 - q - (17 + 4 TAPS) + 3) for
the largest q.

8.3 Abort and restart
---------------------

While a field is active, and before the cycle of ``field_done``, it is
aborted with one ``field_abort`` pulse when any of these occurs:

* a lane finishes a subfield while its bank entry still holds the previous
  one (section 8.1),
* ``sample_rst`` is 1,
* the field's ``field_start`` came in the cycle after one with
  ``sample_rst`` at 1, so its report was checked in the sample reset's hold
  (from metal revision 1, where the event is the field's first active cycle;
  the base leaves such a field active),
* any ``overflow`` bit is 1.

The pulse comes in the cycle after the event. The control unit sets the
status flag and counts the abort. An aborted field delivers no further
matrix, and words are discarded until the next ``field_start``.

A ``field_start`` while a field is active restarts the front end. The old
field gives no further matrix and no ``field_abort``, since the control unit
counts the restart itself. A ``field_abort`` that would fall in the cycle of a
``field_start`` is suppressed.

9 Latency and throughput
========================

``mat_valid`` of subfield m comes 18 + 4 ``TAPS`` core cycles after the cycle
in which the last of the four FIFOs delivers the word holding sample
b(TAPS-1, m) + 511, which is 34 cycles for ``TAPS`` = 4. Every matrix leaves
tap select before the next subfield can complete. The last words of two
subfields are 128 words apart on every chain, so at least 128 cycles, and the
banks are free again 17 + 4 ``TAPS`` cycles after the last word, which is 49
cycles for ``TAPS`` = 8. Matrices are therefore at least 128 cycles apart.

10 Verification
===============

``correlate_field`` in ``model/corr.py`` takes the words that each chain's
FIFO delivers after ``field_start`` (four lists of 64-bit words), d, P,
``TAPS`` and the scale,
and returns the list of (pair, ``mat_data``, ``mat_norm``), the chosen taps,
and the field's end state. The end state is ``done`` after every subfield,
``abort`` when some chain's tap 0 finishes subfield m+1 (P included) while
another chain has not finished subfield m, and ``incomplete`` when neither
happens. An incomplete field stays active until the next ``field_start``.
After an abort the model returns the matrices of the subfields that all
chains finished, which tap select delivers before the abort as long as the
skew stays within L. ``skew_limit`` in the same file gives L.

The unit testbench under ``tests/unit/front`` runs the FIFOs, the correlator
and tap select against the model. Its direct run drives the correlator one
word per cycle and confirms L (no abort at L, an abort at L + 4) and the
latency of section 9 for every ``TAPS`` from 2 to 8.

The model does not model timing. A testbench should treat the timing cases
as follows:

* Skewed valids with a difference of at most L - 4 samples between the rx
  valid streams, the 4 allowing for the FIFO crossing, must give the model's
  matrices and no abort.
* A chain that stops while another finishes two more subfields than it
  (subfield P counted) must give the model's matrices up to the stop and one
  ``field_abort``. With one more subfield, the field stays in collection until
  the next report.
* Skews between L - 4 and 516 samples may or may not abort, depending on the
  clock phases, and should only be checked for the matrices delivered before
  any abort.
