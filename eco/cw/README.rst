.. ===========================================================================
.. README.rst : patch series of the derivative bft_cw
.. ===========================================================================

=====================================
bft_cw, the two-macro matrix store
=====================================

1 Design
========

The derivative ``bft_cw`` is the compact derivative ``bft_c`` with its channel
matrix store on two ``fakeram7_256x256`` macros instead of eight
``fakeram_256x64``. Function, register map and ``ID`` are those of metal
revision 1, cycle for cycle at the store's ports. All eight banks share one
address and are written and read together, so macro 0 holds banks 0 to 3
(bits 0 to 255 of a row, entries 0 to 7) and macro 1 holds banks 4 to 7
(entries 8 to 15). A register read enables only the macro of its entry
(``host_entry[3]``).

2 Patches
=========

The series applies after the patches of metal revision 1 (``eco/rev1``). The
block's ``rtl/``, ``tb/``, ``model/`` and ``design.json`` stay as they are.
The table lists the series.

==================  ==========================================================
Patch               Contents
==================  ==========================================================
``10_rtl.patch``    ``bft_hstore.sv`` on two macros, the wrapper
                    ``bft_ram_256x256.sv`` with its clock gate, and
                    ``design.json`` with the new file, macro, settings and
                    constraints
``20_tb.patch``     the simulation model ``tb/macros/fakeram7_256x256.sv``
                    and the store lockstep testbench
                    ``tb/store_lockstep_tb.sv``
``30_tb.patch``     the top-level testbench's ``HDATA`` read aimed at the
                    SVD's store read, which must take 5 core cycles, the
                    longest wait that the design reaches
==================  ==========================================================

3 Wide macro model
==================

The model is written from the macro's abstract (``rd_out``, ``wd_in``,
``addr_in``, ``we_in``, ``ce_in``, ``clk``, no write mask) and its timing
view, which gives read data one clock edge after the address. A write
replaces the whole word. The views do not say what the output shows during a
write or while ``ce_in`` is low. The model returns the old word on a write and
holds its output while ``ce_in`` is low, as the models of the 256x64 and
128x64 macros do, so the two stores can be compared cycle for cycle.

4 Store lockstep test
=====================

``tests/store_lockstep/run.sh`` runs the block's eight-bank store and the
derivative's two-macro store side by side on the same random traffic. The
block's copy is renamed to ``bft_hstore_eight`` in the build folder. Writes,
SVD reads and register reads meet in the same and adjacent cycles, and
resets fall in the middle of the traffic with an access in the first cycle
after each. The table gives the cycles in which each output is compared.

=========================  ===================================================
Output                     Compared
=========================  ===================================================
``host_ack``               every cycle
``host_data``              every cycle
``rd_data``, whole row     every cycle after a write or an SVD read
``rd_data``, by bank       every other cycle, every bank except the three
                           other banks of a macro that a register read
                           enabled since the last write or SVD read
Gated macro clock          every cycle, an edge at a macro exactly when one
                           of its four banks has one in the eight-bank store
=========================  ===================================================

Those three banks differ by design. The eight-bank store enables the bank of
the entry alone and keeps the old word on the others, while the two-macro
store shows the read row on all four banks of the macro. The design reads
``rd_data`` only in the cycle after an SVD read (the preload) and the entry's
own 32 bits after a register read, which the bank of that entry carries in
both stores. The bench finds the enabled macro from its own model of the
request handshake, whose ``host_ack`` is checked against the eight-bank store
in every cycle out of reset.

A run fails on any mismatch, on fewer compared cycles than it ran, or when a
traffic case or check count stays below its minimum. The runner's ``--fault``
option makes a faulty copy of the two-macro store in the build folder:
``wrong_half`` swaps the write data of banks 3 and 7 between the macros,
``wrong_enable`` lets a register read enable the macro of ``host_entry[2]``
and ``free_clock`` leaves the macro clock ungated. ``make store-lockstep``
runs the test, and ``make store-lockstep-faults`` requires every faulty copy
to fail on a mismatch.

5 Applying the series
=====================

``make BLOCK=bft_cw design-source`` copies ``rtl/``, ``tb/``, ``model/`` and
``design.json`` to ``build/bft_cw/src/tree``, applies ``eco/rev1`` and then
this folder, each in name order, and writes ``build/bft_cw/src/design.json``.
Each patch is made from a scratch copy of the tree after the patches before
it, with paths relative to the repository root under the prefixes ``a/`` and
``b/``. The series is applied with one path level stripped and no fuzz.
