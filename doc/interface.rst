.. ===========================================================================
.. interface.rst : ports, registers and results of bft
.. ===========================================================================

=====================================
Beamforming training solver interface
=====================================

The block ``bft`` takes four receive chains' training samples and a report from
the synchronizer, and returns the best transmit and receive sector pair with
its singular values and vectors. This document gives what is seen at the ports
and registers. The arithmetic is specified in *Correlator and tap select*
(training format, channel matrices, norms) and in *SVD engine and capacity
unit* (singular values, vectors, score).

1 Ports
=======

The table lists every port. Widths are in bits, and every bus is little-endian
(bit 0 is the least significant).

==================  ====  =====  ============  ==================================
Port                Dir   Width  Clock         Function
==================  ====  =====  ============  ==================================
``clk_core``        in    1                    core clock, 1 GHz (850 MHz in releases 1.0 and 1.1)
``clk_sample``      in    1                    sample clock, 440 MHz
``clk_reg``         in    1                    register clock, 200 MHz
``rst_core_n``      in    1      async         core reset, active low
``rst_sample_n``    in    1      async         sample reset, active low
``rst_reg_n``       in    1      async         register reset, active low
``rx0_valid``       in    1      clk_sample    chain 0 word valid
``rx0_data``        in    64     clk_sample    chain 0 word, four samples
``rx1_*``           in           clk_sample    chain 1, as chain 0
``rx2_*``           in           clk_sample    chain 2, as chain 0
``rx3_*``           in           clk_sample    chain 3, as chain 0
``sync_valid``      in    1      clk_core      synchronizer report strobe
``sync_delay``      in    16     clk_core      path delay in samples
``sync_pairs``      in    9      clk_core      subfield count, 1 to 256
``res_valid``       out   1      clk_core      result beat valid
``res_last``        out   1      clk_core      last beat of a packet
``res_data``        out   64     clk_core      result beat
``res_ready``       in    1      clk_core      result beat accepted
``reg_req``         in    1      clk_reg       register request
``reg_we``          in    1      clk_reg       write when 1, read when 0
``reg_addr``        in    12     clk_reg       byte address
``reg_wdata``       in    32     clk_reg       write data
``reg_ack``         out   1      clk_reg       register acknowledge
``reg_rdata``       out   32     clk_reg       read data, valid with ``reg_ack``
``scan_en``         in    1                    scan shift enable, 0 in function
``scan_in``         in    8                    scan chain inputs
``scan_out``        out   8                    scan chain outputs
==================  ====  =====  ============  ==================================

The three clocks are mutually asynchronous. In function mode ``scan_en`` is
held at 0 and ``scan_in`` is ignored.

2 Resets
========

Each reset input is asynchronous and active low. Inside the block both of its
edges pass a two-stage synchronizer in every clock domain that it clears,
followed by one register. A domain therefore enters reset on the third rising
edge of its clock after the input falls, and leaves it on the third rising
edge after the input rises (one edge later when the input changes close to an
edge). The domain's registers are first cleared at the fourth edge after the
input falls. A result beat that the host takes at that edge is still
transferred, and a ``reg_ack`` that it sees there completes the access. A
report or sample word at the third edge after the input rises is still
ignored, and the first one taken is at the fourth.

The table gives what each reset clears and its minimum length.

================  =====================================================  =========
Reset             Clears                                                 Minimum
================  =====================================================  =========
``rst_core_n``    the whole core domain, the register values, the FIFO   20 ns
                  write sides, both halves of the register handshake
``rst_sample_n``  the four FIFOs (both sides); aborts a field in         20 ns
                  collection
``rst_reg_n``     both halves of the register handshake                  20 ns
================  =====================================================  =========

The minimum of ``rst_reg_n`` is four ``clk_reg`` cycles, so both halves of
the handshake are in reset at the same time. ``rst_core_n`` and
``rst_sample_n`` clear the FIFO write sides, and each read side must see its
write side cleared before it leaves reset. A write side clears its pointer and
drop count at the fourth ``clk_sample`` edge after the input falls, at most
11.4 ns later when its synchronizer resolves late. The cleared values then
pass two synchronizer stages and one register of the core domain, which takes
up to four ``clk_core`` cycles, and the read side leaves reset at the third
``clk_core`` edge after the input rises, two cycles after it at the earliest.
The input must therefore stay low for 11.4 ns plus two ``clk_core`` cycles,
13.7 ns at 850 MHz and 13.4 ns at 1 GHz, and the minimum of 20 ns covers
this. The resets may be asserted in any order and overlap freely.

A reset of one domain alone has these effects on the others:

* ``rst_sample_n`` alone aborts a field in collection, which counts in
  ``ABORTS``. A report checked while the core domain is in the sample reset
  is accepted and starts a field that is aborted at once. A refinement, a pending result packet and the registers are not
  affected.
* ``rst_reg_n`` alone drops a register request in flight. Register values,
  fields, refinements and packets are not affected. A dropped write that
  clears can lose an event when it is taken again (section 6.1).
* ``rst_core_n`` clears everything except the synchronizers of the other
  domains. Sample words arriving while it is active are dropped.

No port accepts a transfer while the logic behind it is in reset. Sample words
are dropped without being counted in ``OVERFLOWS``, a report is ignored and
not counted, ``res_valid`` and ``reg_ack`` are held low, and a register
request waits.

3 Sample streams
================

Each chain has a valid-only stream. A word is transferred on each rising edge
of ``clk_sample`` at which ``rxN_valid`` is 1. A word holds four complex
samples, sample j (0 the earliest) in bits 16j+15 to 16j, with I in the low
byte and Q in the high byte, both two's complement. The stream has no back
pressure. Each chain's words enter a 64-word FIFO that the core domain
empties at up to 2.27 times the peak word rate at 1 GHz, so a FIFO overflows
only while the core domain is in reset or its clock is stopped. A word that finds the FIFO
full is dropped and counted in ``OVERFLOWS``. The count is exact for up to
65,535 words dropped while the core clock is stopped.

Words arriving outside a field are read and discarded. The four rx valids must
all be 0 from 20 ns before until 5 ns after the ``clk_core`` edge that samples
a report, and ``clk_core`` must have run without a stop for at least 150
cycles before that edge, so that the FIFOs are empty when a field starts. A
FIFO can hold 64 words when the core clock restarts, and 150 cycles empty a
full FIFO that still receives words at the sample rate until the 20 ns
window, at either speed grade. Each chain counts its own samples from the
first sample of its first word after the report.

A write side takes its first word at the fourth ``clk_sample`` edge after
``rst_sample_n`` or ``rst_core_n`` rises, or at the fifth when its
synchronizer resolves late, up to 11.4 ns after the rise. The first word of a
field must therefore come at least 12 ns after either input rises.

4 Synchronizer report
=====================

A report is one ``clk_core`` cycle with ``sync_valid`` at 1. ``sync_delay``
gives the sample index of the first subfield along the main path and
``sync_pairs`` the number of subfields, which is the number of sector pairs
trained. The report is accepted when all of these hold:

* ``sync_pairs`` is 1 to 256,
* ``sync_delay`` is at least ``floor((TAPS-1)/2)``, so the earliest tap lies
  at sample 0 or later,
* no completed field is waiting for its refinement to load its last
  candidate.

An accepted report increments ``FIELDS`` and starts a field. If a field was
still in collection, that field is aborted first (``ABORTS`` and
``STATUS.ABORTED``). A refused report increments ``REFUSED`` and sets
``STATUS.REFUSED``, and changes nothing else. A field in collection goes on
as if the report had not come, and when no field is in collection the
samples that follow it are discarded.

A field in collection is also aborted by ``rst_sample_n``, by a FIFO overflow,
and when the receive chains drift too far apart (the skew limit is given in
*Correlator and tap select*). An aborted field writes no more matrices and
starts no refinement.

4.1 Abort at the end of a field
-------------------------------

The last matrix of a field is written to the matrix store in one
``clk_core`` cycle, called W below. Cycles are counted from the cycle in
which the last of the four FIFOs delivers the field's last word, the word
that holds sample b(TAPS-1, P-1) + 511 (*Correlator and tap select*,
sections 3.3 and 9). W is cycle 18 + 4 ``TAPS``, which is 26 for ``TAPS`` = 2.
The word is delivered about one ``clk_sample`` period and one to three
``clk_core`` cycles after the ``clk_sample`` edge that takes it, depending on
the phase of the two clocks.

An abort by ``rst_sample_n`` or by a report is decided in one ``clk_core``
cycle, called the abort cycle. For ``rst_sample_n`` it is the first cycle in
which the core domain holds the sample reset, which begins at the third
``clk_core`` edge after the input falls (section 2). For a report it is the
second cycle after the one in which ``sync_valid`` is 1, in which the report
is checked. The table gives the outcome against W.

===============  ======================================  ======================================
Abort cycle      ``rst_sample_n``                        Report
===============  ======================================  ======================================
before W         field aborted, last matrix not written  accepted, field aborted, last matrix
                                                         not written
W                field aborted, last matrix written      accepted, field aborted, last matrix
                                                         written
after W          not aborted, field completes            refused, field completes
===============  ======================================  ======================================

A report whose abort cycle comes after W is refused because the completed
field waits for its refinement (section 4). In every case the field is
either counted in ``ABORTS`` and gives no result packet, or completes,
gives its packet and is not counted. Pair P-1 of the matrix store holds
either its previous matrix or the field's own, as ``HDATA`` shows. A report
that is accepted starts its own field, which collects as usual.

The abort cycle and the delivery of the last word each pass a two-stage
synchronizer, so in silicon either can come one cycle later than in the
count above when its input changes close to a clock edge. The outcome then
follows the table for the cycles that occur. A ``rst_sample_n`` that falls
five or more ``clk_core`` cycles before W therefore always leaves the
previous matrix, and one that falls in W or later always lets the field
complete.

5 Refinement and results
========================

When the last subfield of a field has been stored, the sorter holds the
``min(16, sync_pairs)`` pairs with the largest norm. The refinement of that
field starts once the SVD engine is idle and the result unit has taken the
winner of the previous refinement. It copies the candidates and the
``SWEEPS`` and ``SNR`` values at its start. The next report can be accepted
once the refinement has loaded its last candidate.

A refinement writes the singular vectors of its candidates to the vector store
only after the previous result packet has been accepted to its last beat.
Until then it stalls before its first vector write, and the previous packet
keeps its pair, score and singular values. A refinement ends within 6,500
``clk_core`` cycles, counted from the cycle in which the last sample word of
the field leaves its FIFO to the cycle in which the last result beat is
accepted, with ``res_ready`` held at 1 and no earlier packet pending.

5.1 Result stream
-----------------

A beat is transferred on each ``clk_core`` edge at which ``res_valid`` and
``res_ready`` are both 1. While ``res_valid`` is 1 and ``res_ready`` is 0,
``res_valid``, ``res_last`` and ``res_data`` hold their values. A packet has
19 beats, and ``res_last`` is 1 on beat 18 only.

The table gives the layout of a packet.

=====  ==============  =========================================================
Beat   Bits            Contents
=====  ==============  =========================================================
0      7:0             pair index of the winner
0      12:8            candidate count, 1 to 16
0      19:16           winner's candidate rank, 0 to 15
0      15:13, 31:20    0
0      63:32           winner's capacity score
1      31:0, 63:32     singular values of columns 0 and 1
2      31:0, 63:32     singular values of columns 2 and 3
3-10   63:0            U, word w = 0 to 7 on beat 3+w
11-18  63:0            V, word w = 0 to 7 on beat 11+w
=====  ==============  =========================================================

Word w of U or V holds entry 2w in bits 31:0 and entry 2w+1 in bits 63:32.
Entry ``e = 4*row + col`` is a complex value with I in bits 15:0 and Q in bits
31:16. Column ``col`` of U and V belongs to singular value ``col``. The number
formats are those of *SVD engine and capacity unit*.

6 Register port
===============

6.1 Handshake
-------------

The register port uses a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` is 1. The block executes the access in the core domain
and raises ``reg_ack``, with the read data on ``reg_rdata``. The host then
lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may start
once ``reg_ack`` is 0.

While both domains run, the host sees ``reg_ack`` at 1 at the fourth
``clk_reg`` edge after the edge that first samples ``reg_req`` at 1, for every
register but ``HDATA``. Each of the two synchronizers on the way can resolve
one edge late, so the bound is the sixth edge. When ``reg_req`` rises again
in the cycle in which ``reg_ack`` falls, the block first lowers its previous
acknowledge level through two more synchronizers, and ``reg_ack`` is seen at
the fifth edge, or the ninth at the latest. After ``clk_core`` restarts from
a stop, the block may first lower the acknowledge level of the access before
the stop, so an access whose ``reg_req`` is first sampled within six
``clk_reg`` edges of the restart sees ``reg_ack`` by the eighth edge, or the
twelfth at the latest. Section 6.2 gives the time that an ``HDATA`` read
adds.

A request is taken when ``reg_req`` is 1, ``reg_ack`` is 0 and both the
register and the core domains are out of reset. A request in flight when
either domain enters reset is dropped without an acknowledge, and may or may
not have been executed. A request that is still held when the resets end is
taken again. A read changes no register, and a repeated write to an RW
register leaves the same state, so these accesses have the effect of one when
they are executed twice. A write that clears does not. A sticky bit of
``STATUS`` that is set between the two executions is cleared again where the
write data holds a 1, and a counter loses the counts made between them.
Section 7 gives these cases.

Bits 1:0 of ``reg_addr`` are ignored. A read of an address not in the map
returns 0, and a write to it or to a read-only register is acknowledged and
ignored.

6.2 Register map
----------------

The table lists the registers. RW registers read back the bits that they
hold. Every bit that the map does not list reads 0.
Counter registers saturate at their largest value, and a write of any value
clears them.

=======  ===========  ======  ============  ===================================
Address  Name         Access  Reset         Contents
=======  ===========  ======  ============  ===================================
0x000    ID           RO      0xBF7000RT    bits 3:0 the tap count ``TAPS``,
                                            bits 7:4 ``REVISION``
0x004    SWEEPS       RW      4             bits 2:0 sweep count, 1 to 4
0x008    SCALE        RW      3             bits 1:0 correlator right shift
0x00C    SNR          RW      see below     bits 3:0 capacity scale
0x010    STATUS       RO/W1C  0             see below
0x014    FIELDS       RO/WC   0             bits 15:0 accepted reports
0x018    REFUSED      RO/WC   0             bits 15:0 refused reports
0x01C    ABORTS       RO/WC   0             bits 15:0 aborted fields
0x020    OVERFLOWS    RO/WC   0             bits 8c+7:8c words of chain c
                                            dropped at a full FIFO
0x030    HADDR        RW      0             bits 7:0 pair, bits 11:8 entry
0x034    HDATA        RO                    matrix store entry at ``HADDR``
=======  ===========  ======  ============  ===================================

``SWEEPS`` accepts only the values 1 to 4. A write of any other value is
refused: the register keeps its value and ``STATUS.CFG_ERROR`` is set. The
reset value and range of ``SNR`` are given in *SVD engine and capacity unit*.
``SCALE`` is copied when a field starts, and ``SWEEPS`` and ``SNR`` when a
refinement starts, so a write applies to the next field or refinement.

``REVISION`` (R in the map) numbers the metal revisions of the layout. It is 0
up to release 1.2 and in the base layout of release 1.3, and 1 in metal
revision 1 and in both derivatives (section 8), so ``ID`` reads 0xBF70000T
and 0xBF70001T respectively.

The table gives the bits of ``STATUS``. Writing 1 to a sticky bit clears it.

=====  ===============  ======  ==============================================
Bit    Name             Access  Meaning
=====  ===============  ======  ==============================================
0      FIELD_ACTIVE     RO      a field is in collection
1      REFINE_BUSY      RO      a refinement is running or waiting to start
2      PACKET_PENDING   RO      a result packet has not been fully accepted
8      ABORTED          W1C     a field was aborted
9      REFUSED          W1C     a report was refused
10     CFG_ERROR        W1C     a register write was refused
11     OVERFLOW         W1C     a sample word was dropped
12     DONE             W1C     a result packet was accepted to its last beat
=====  ===============  ======  ==============================================

``DONE`` is set at the ``clk_core`` edge at which the last beat of a packet is
transferred (``res_valid``, ``res_ready`` and ``res_last`` all 1). A host that
polls ``STATUS`` can tell from it that a refinement has finished and its
packet has been taken, which ``REFINE_BUSY`` and ``PACKET_PENDING`` cannot
show because they also read 0 before the refinement starts. Like the other
sticky bits, ``DONE`` is cleared by ``rst_core_n`` and kept through
``rst_reg_n`` and ``rst_sample_n``. It exists from metal revision 1. In the
base layout and up to release 1.2, bit 12 reads 0 and a write to it is
ignored.

``HDATA`` returns entry ``HADDR[11:8]`` of the channel matrix of pair
``HADDR[7:0]`` as the matrix store holds it, in the entry format of section
5.1. Matrices of pairs that the current field has not reached yet read as
their previous contents.

An ``HDATA`` read takes a matrix store cycle that neither the correlator nor
the SVD engine uses, because both have priority over it. The correlator writes
one matrix per subfield in a single cycle, and its writes are more than
``4*TAPS`` cycles apart. The SVD engine reads in at most one cycle of four,
because a fetch waits until the previous read has been captured and the
preload buffer that it filled has been emptied. At most two consecutive
cycles are therefore taken, a write and a read in either order, and the next
one is free. The table gives the time from the ``clk_core`` cycle in which the
core half of the handshake executes a request to the first cycle in which it
raises its acknowledge level.

=================================  ===========================
Access                             ``clk_core`` cycles
=================================  ===========================
``HDATA`` read, store free         4
``HDATA`` read, worst case         6
any other access                   1
=================================  ===========================

In the worst case the first two cycles after execution are taken, the read
starts in the third, its data is captured in the fourth and acknowledged in
the fifth, and the level rises in the sixth. An ``HDATA`` read therefore adds
at most 5 ``clk_core`` cycles to an access, and its ``reg_ack`` comes at most
5 ``clk_core`` periods plus one ``clk_reg`` period later than that of a read
of another register made at the same time. The bound holds in every release
and revision, because metal revision 1 changes none of the logic concerned.

7 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address or
resource. An outcome stated for one ``clk_core`` cycle holds in the logic, but
a host cannot place a register access on a chosen core cycle, because the
access crosses two synchronizers (section 6.1). For such a host the order of
the two requests is free, and only the outcome of each order is fixed. The
rows on ``DONE`` apply from metal revision 1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``HDATA`` read while the correlator writes or the SVD reads the matrix
       store
     - The read waits for a free store cycle, at most two cycles (section
       6.2). Against a write of the same pair the order is free: the old or
       the new entry is read.
   * - Counter read in the cycle it increments
     - The read returns the count before the increment, and the increment is
       kept.
   * - Counter clear in the cycle it increments
     - The clear wins and the increment is lost.
   * - Sticky bit cleared in the cycle it is set
     - The set wins.
   * - Last beat of a packet in the cycle of a write of 1 to ``STATUS`` bit
       12
     - The set wins and ``DONE`` reads 1.
   * - Last beat of a packet at the ``clk_core`` edge at which the core
       domain's reset first acts
     - The reset wins and ``DONE`` reads 0. No beat is transferred later in
       the reset.
   * - Last beat of a packet during a reset of the register or sample domain
       alone
     - ``DONE`` is set and the reset leaves it set.
   * - Write to ``STATUS`` dropped by a reset of the register domain alone
       and taken again
     - A sticky bit set between the two executions, ``DONE`` included, is
       cleared again where the write data holds a 1. Its event is not seen.
   * - Counter clear dropped by a reset of the register domain alone and
       taken again
     - The counts made between the two executions are lost.
   * - Counter read during a reset of the register domain alone
     - The read is executed after the reset and returns the count at that
       time. Events during the reset are counted.
   * - Register written during a field or refinement
     - Applies to the next one.
   * - Write to ``SCALE`` executed in the cycle in which a report is accepted
     - The field takes the previous value. ``SWEEPS`` and ``SNR`` written in
       the cycle in which a refinement starts behave alike.
   * - Report during a field in collection
     - The field is aborted and the new one starts.
   * - Report or ``rst_sample_n`` at the last matrix
       write of the field in collection
     - Before the write, the field is aborted and the matrix is not
       written. In the write's cycle, the field is aborted and the matrix
       is written. After it, the field completes and a report is refused
       (section 4.1).
   * - Report while a completed field waits for its refinement to load its
       last candidate
     - Refused and counted.
   * - Malformed report during a field in collection
     - Refused and counted; the field goes on.
   * - Refinement ready while a packet is pending
     - It runs, and stalls before its first vector write until the packet's
       last beat.
   * - Report during a reset of the core domain
     - Ignored, not counted.
   * - Report during a reset of the sample domain alone
     - Accepted and counted in ``FIELDS``. The field is aborted at once
       (``ABORTS``, ``STATUS.ABORTED``).
   * - ``rst_sample_n`` while no field is in collection
     - No effect. A refinement that loads or runs and its packet go on, and
       nothing is counted.

8 Layouts
=========

Metal revision 1 (``bft_rev1``), the compact derivative (``bft_c``) and the
wide-store derivative (``bft_cw``) have the same ports and registers. The
wide-store derivative holds the channel matrices in two 256x256 macros in
place of eight 256x64 macros, which is not visible at the ports. Its ports
and registers behave as the compact derivative's, cycle for cycle, and
``ID`` reads 0xBF70001T in both. The ``HDATA`` access times of section 6.2
and the outcomes of sections 4.1 and 7 hold unchanged. The two derivatives
are told apart from the block and from each other by the top cell of their
hand-off views (*Integration notes*, sections 11 and 12), and metal revision
1 from the base by ``ID`` (section 6.2).

The base layout (``bft``) differs from the other three in two points. Its
``STATUS.DONE`` reads 0 (section 6.2), and a report checked in one of the
last two core cycles of the sample reset's hold in the core domain starts a
field that is not aborted. That field collects as one accepted after the
reset.
