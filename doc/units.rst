.. ===========================================================================
.. units.rst : unit boundaries and internal interfaces
.. ===========================================================================

==========================
Units and their interfaces
==========================

1 Conventions
=============

Every unit below runs on ``clk_core`` unless a port says otherwise. Units take
``clk`` and an active-high synchronous reset ``rst``. The reset comes from a
two-stage synchronizer that passes both edges of the raw reset, so every flop
of a domain enters and leaves reset on the same edge. A pulse is high for
exactly one cycle. Buses of several fields are flattened with field 0 in the
lowest bits.

A complex entry is 32 bits: the real part (I) in bits 15:0 and the imaginary
part (Q) in bits 31:16, both two's complement. A 4x4 complex matrix is 512
bits: entry ``e = 4*row + col`` sits in bits ``32*e+31 : 32*e``. For a channel
matrix the row is the receive chain and the column the transmit chain.

2 Reset synchronizers
=====================

The top level instantiates one ``bft_reset_sync`` for each raw reset in each
domain that it clears. The table lists the active-high outputs.

=====================  ============  ===============================================
Output                 Clock         Cleared by it
=====================  ============  ===============================================
``core_rst``           clk_core      whole core domain, both handshake halves
``core_sample_rst``    clk_core      FIFO read sides, aborts a field in collection
``core_reg_rst``       clk_core      core half of the register handshake
``sample_rst``         clk_sample    FIFO write sides
``sample_core_rst``    clk_sample    FIFO write sides
``reg_rst``            clk_reg       register half of the handshake
``reg_core_rst``       clk_reg       register half of the handshake
=====================  ============  ===============================================

A FIFO write side is reset by ``sample_rst | sample_core_rst``, its read side
by ``core_rst | core_sample_rst``. The OR is registered in each domain, so the
reset reaches its flops one cycle after the synchronizer output.

3 Wrappers
==========

Each wrapper holds one cell or one macro, so the flow finds it by module. An
SRAM wrapper also holds the clock gate of each of its macro's clock pins.
The gate passes an edge only in a cycle in which the macro is enabled, and
its test enable is ``scan_en``.

=======================  =====================================================
Module                   Contents and ports
=======================  =====================================================
``bft_reset_sync``       two plain flops; ``clk``, ``arst_n``, ``rst``
``bft_sync``             two plain flops; ``clk``, ``d``, ``q`` (one bit)
``bft_clock_gate``       ``ICGx2_ASAP7_75t_L``; ``clk``, ``enable``,
                         ``scan_en``, ``gclk``
``bft_ram_256x64``       ``fakeram_256x64`` and a gate enabled by ``ce``;
                         ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``,
                         ``wdata[63:0]``, ``rdata[63:0]``
``bft_ram_128x64``       ``fakeram7_128x64`` and a gate; same ports,
                         ``addr[6:0]``
``bft_regfile_64x64``    ``fakeregfile_64x64``, a gate on ``wclk`` enabled by
                         ``wen`` and one on ``rclk`` enabled by ``ren``;
                         ``wclk``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``,
                         ``rclk``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``,
                         ``scan_en``
=======================  =====================================================

Read data of every macro is valid in the cycle after the address is presented
with ``ce`` (or ``ren``) high, and holds until the next read.

4 Data path interfaces
======================

4.1 FIFO (``bft_fifo``, one per receive chain)
----------------------------------------------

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

The read side takes a word in every cycle in which the FIFO is not empty.
There is no ready signal.

4.2 Correlator and tap select (``bft_corr``, ``bft_tapsel``)
------------------------------------------------------------

``bft_corr`` takes the four FIFO outputs and the field control, and holds the
per-chain holding banks. ``bft_tapsel`` drains the banks, chooses the tap and
delivers one scaled matrix per sector pair. Every signal between the two is
named ``drain_*`` on both modules, so the top level connects them by name.

=========================  ======  ============================================
Port (corr)                Dir     Meaning
=========================  ======  ============================================
``word_valid[3:0]``        in      ``rd_valid`` of FIFOs 0 to 3
``word_data[255:0]``       in      ``rd_data`` of FIFOs 0 to 3
``field_start``            in      pulse, starts a field (aborts one in progress)
``field_delay[15:0]``      in      path delay of the accepted report
``field_pairs[8:0]``       in      subfield count of the accepted report, 1 to 256
``sample_rst``             in      ``core_sample_rst``
``overflow[3:0]``          in      ``rd_overflow`` of FIFOs 0 to 3
``field_active``           out     high from ``field_start`` until done or abort
``field_abort``            out     pulse, the field was aborted
=========================  ======  ============================================

=========================  ======  ============================================
Port (tapsel)              Dir     Meaning
=========================  ======  ============================================
``scale[1:0]``             in      right shift before saturation
``mat_valid``              out     pulse, one channel matrix is ready
``mat_pair[7:0]``          out     its pair index (subfield number)
``mat_data[511:0]``        out     the scaled matrix, entries within +/-8191
``mat_norm[31:0]``         out     its squared Frobenius norm
``field_done``             out     pulse, after ``mat_valid`` of the last pair
=========================  ======  ============================================

4.3 Matrix store (``bft_hstore``)
---------------------------------

=========================  ======  ============================================
Port                       Dir     Meaning
=========================  ======  ============================================
``wr_en``                  in      ``mat_valid``
``wr_pair[7:0]``           in      ``mat_pair``
``wr_data[511:0]``         in      ``mat_data``
``rd_en``                  in      SVD read, one cycle
``rd_pair[7:0]``           in      pair to read
``rd_data[511:0]``         out     the matrix, in the cycle after ``rd_en``
``host_req``               in      register read request, held until ``host_ack``
``host_pair[7:0]``         in      pair of the register read
``host_entry[3:0]``        in      entry of the register read
``host_ack``               out     pulse, ``host_data`` is valid
``host_data[31:0]``        out     the entry
=========================  ======  ============================================

Macro m (0 to 7) holds entries 2m and 2m+1 of each pair at address ``pair``.
Writes take priority over SVD reads, which take priority over register reads.
A write and an SVD read in the same cycle never happen by the field rules; an
assertion checks it.

4.4 Sorter (``bft_sort``)
-------------------------

=========================  ======  ============================================
Port                       Dir     Meaning
=========================  ======  ============================================
``clear``                  in      pulse at ``field_start``
``ins_valid``              in      ``mat_valid``
``ins_norm[31:0]``         in      ``mat_norm``
``ins_pair[7:0]``          in      ``mat_pair``
``cand_count[4:0]``        out     candidates held, 0 to 16
``cand_pair[127:0]``       out     pair of rank 0 (largest norm) to rank 15
=========================  ======  ============================================

Ranks are ordered by norm, largest first. Among equal norms the lower pair
index ranks first. An insertion is complete before the next one can arrive
(matrices are at least 100 cycles apart).

4.5 SVD engine (``bft_svd``) and capacity unit (``bft_cap``)
------------------------------------------------------------

=========================  ======  ============================================
Port (svd)                 Dir     Meaning
=========================  ======  ============================================
``start``                  in      pulse, starts a refinement
``cand_count[4:0]``        in      copied at ``start``
``cand_pair[127:0]``       in      copied at ``start``
``sweeps[2:0]``            in      copied at ``start``, 1 to 4
``hs_rd_en``               out     matrix store read
``hs_rd_pair[7:0]``        out     pair to read
``hs_rd_data[511:0]``      in      the matrix, one cycle after ``hs_rd_en``
``loaded_last``            out     pulse, the last candidate has been read
``busy``                   out     high from ``start`` until ``done``
``done``                   out     pulse, every vector written and every
                                   ``sv_valid`` given
``vs_wr_allow``            in      vector writes may proceed
``vs_wr_en``               out     vector store write, only while allowed
``vs_wr_sel``              out     0 for U, 1 for V
``vs_wr_addr[6:0]``        out     ``8*rank + word``
``vs_wr_data[63:0]``       out     entries ``2*word`` and ``2*word+1``
``sv_valid``               out     pulse, one candidate's singular values
``sv_last``                out     with ``sv_valid`` of the last candidate
``sv_rank[3:0]``           out     candidate rank
``sv_pair[7:0]``           out     candidate pair
``sv_value[127:0]``        out     four 32-bit singular values, column 0 first
=========================  ======  ============================================

``bft_cap`` takes the ``sv_*`` signals, ``start`` and the register value
``snr[3:0]``, and gives ``win_valid`` (pulse, after the last candidate),
``win_rank[3:0]``, ``win_pair[7:0]``, ``win_score[31:0]`` and
``win_value[127:0]``.

4.6 Vector store (``bft_vstore``) and result (``bft_result``)
-------------------------------------------------------------

``bft_vstore`` holds U in one ``bft_ram_128x64`` and V in the other. Its write
port takes the ``vs_wr_*`` signals, and its read port ``rd_en``, ``rd_sel``,
``rd_addr[6:0]`` and ``rd_data[63:0]`` (one cycle later) serves the result
unit. A write and a read of the same macro in one cycle never happen, because
writes wait for ``vs_wr_allow``; an assertion checks it. Its ``scan_en``
input reaches the wrappers' clock gates.

``bft_result`` takes ``win_*``, reads the winner's words from the vector store
and drives ``res_valid``, ``res_last`` and ``res_data``. Its output
``packet_pending`` is high from ``win_valid`` until the last beat is accepted;
``vs_wr_allow`` is its inverse.

4.7 Control (``bft_ctrl``) and registers (``bft_regs``)
-------------------------------------------------------

``bft_ctrl`` registers the synchronizer report, applies the acceptance rules,
starts fields and refinements and counts refusals and aborts. It starts a
refinement when a field is done, the SVD is idle and the result unit holds no
winner that has not been taken, which keeps the vector store rule safe.

``bft_regs`` holds both halves of the register handshake and the register
file. The ``clk_reg`` half is reset by ``reg_rst | reg_core_rst``, the core half
by ``core_rst | core_reg_rst``. Register values live in the core domain and are
reset by ``core_rst`` alone.
