.. ===========================================================================
.. place_guards.rst : the placed-design guards seen to fail
.. ===========================================================================

====================
Placed-design guards
====================

1 What they hold
================

``make place-guards`` runs ``scripts/check_place_guards.tcl`` on the placed
database and scans its log and the placement log. It fails on an
unconstrained port or endpoint in either mode (``check_setup``), a constraint
name that matches nothing (the timer's "not found" and "does nothing"
warnings), an illegal macro (not fixed, not R0 or MY, off the manufacturing
grid, outside the die polygon, or overlapping another macro) and a supply pin
that is unconnected or on a net of the other kind.

2 Seen to fail
==============

A copy of the placed database was made with one FIFO macro unfixed, turned
to MX and moved onto its neighbour, and with the VDD pin of one cell
disconnected. It was checked against two copies of the functional SDC, one
without its output delays and one with two lookups of names that do not
exist. The guard printed::

    FAIL constrained          bad.sdc: check_setup reports untimed ports or endpoints
    PASS constrained          bad2.sdc: check_setup clean
    FAIL macros               14 macros, 3 faults {g_fifo\[0\].u_fifo.u_ram.u_macro not fixed} ...
    FAIL supplies             1 supply pins unconnected, 0 on a net of the other kind _2724_/VDD
    place_guards: FAIL

and exited 1. Its log held three "not found" or "does nothing" warnings
from the second SDC, which fail the ``sdc_names`` step of the make target.
On the placed block all five items pass.
