.. ===========================================================================
.. README.rst : patch series of metal revision 1
.. ===========================================================================

=======================
bft metal revision 1
=======================

1 Design
========

Metal revision 1 is the base layout of release 1.3 with two functional
changes, made on the metal layers alone by reconnecting spare cells of the
base. It adds ``STATUS`` bit 12, ``DONE``, which is set when the last beat of
a result packet is transferred and cleared by a write of 1, and sets ``ID``
bits 7:4, ``REVISION``, to 1, so ``ID`` reads 0xBF70001T. It also aborts a
field whose report was checked while the core domain held the sample reset,
a field that the base starts and does not abort. The registers and the reset
are specified in *Beamforming training solver interface*, sections 2, 6.2
and 7.

2 Patches
=========

The base's ``rtl/``, ``tb/`` and ``model/`` stay as they are. The revision's
changes to them are unified diffs in this folder, named so that they apply in
name order. The table lists the series.

==================  ==========================================================
Patch               Contents
==================  ==========================================================
``10_rtl.patch``    ``bft.sv`` forms ``packet_done`` from ``res_valid``,
                    ``res_ready`` and ``res_last``, and ``bft_regs.sv`` adds
                    ``DONE`` and ``REVISION``
``20_model.patch``  ``bft_model.py`` gains the ``ID`` value with
                    ``REVISION`` and the sticky bits of ``STATUS`` with
                    ``DONE``, and ``check_model.py`` checks them
``30_tb.patch``     the testbench's expected ``ID`` and ``DONE`` values and
                    its cases for them
``40_rtl.patch``    ``bft_corr.sv`` registers the sample reset and aborts a
                    field whose ``field_start`` follows a check cycle in it
==================  ==========================================================

3 Applying the series
=====================

``make revision-src`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/bft_rev1/src/tree``, applies every ``*.patch`` of this folder in name
order and writes ``build/bft_rev1/src/design.json``, which names the patched
files. The copy is made again whenever a patch or a copied file changes.
``BUILD_DIR`` moves it like any other build.

Each patch is made from a scratch copy of the sources, with the paths of both
sides relative to the repository root under the prefixes ``a/`` and ``b/``
(for example ``a/rtl/bft_regs.sv``). The series is applied with one path level
stripped and no fuzz, so a patch whose context no longer matches the base
stops the build instead of landing on other lines.
