.. ===========================================================================
.. first_signoff.rst : first partial sign-off of the routed block
.. ===========================================================================

====================================
First partial sign-off of the layout
====================================

1 Run
=====

The first routed and extracted layout (placement at commit ``c4f90cc``, clock
tree, routing and finishing as in the back-end stages of that time) was
checked with::

    signoff run signoff/bft.toml --only size,structure,crossings,placement,macros,grid,antenna,
        corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff/try1

Function checks, equivalence, power, IR drop, DRC and LVS were left for the
whole run.

2 Results
=========

Setup, hold, clocks and constraints passed at every corner and in both
modes. The figures line read::

    figures: synth_cells=73008 ... cell_area_um2=12315 period_ns=1.176 setup_slack_ns=0.11602
             hold_slack_ns=0.001632 timed_endpoints=61168 exceptions=22 excepted_endpoints=708

Three checks failed. The table gives each fault, its cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sign-off line
     - Cause
     - Fix
   * - ``structure``: 2 unread inputs, ``reg_addr[0]``, ``reg_addr[1]``
     - The register port ignores the byte bits of its address, as the
       interface specification says.
     - Listed under ``[[allow]]`` with that reason.
   * - ``crossings``: ``other/rst_core_n`` matches no crossing
     - The shift-mode entry for the resets came first, and shift mode is not
       searched, since it only shifts scan chains.
     - Entry removed; the functional ``reset`` entry stands.
   * - ``electrical``: 19 pins over the 320 ps slew limit at SS (worst
       ``rebuffer57/A`` at 523 ps), 8 at TT
     - One net from timing repair (``net50``) drives a row of rebuffer
       cells and was never repaired after routing.
     - Post-route repair and an ECO stage on the routed database.
   * - ``electrical``: 45 ports meet logic with no buffer
     - The placement stage buffered no port.
     - ``buffer_ports`` in the placement stage.

The router also left 531 markers on that layout, 524 where the sample pins
touch the notch's edge and 7 where the stacked matrix-store macros abut,
which the sign-off routing check counts (4 of them in its own run).
