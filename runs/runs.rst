.. ===========================================================================
.. runs.rst : table of the block's runs
.. ===========================================================================

====
Runs
====

The table lists every run of the block that decided something. Timing is at
SS in function mode, from the stage's own estimate before routing and from
extraction after it. Hold is the worst of SS and FF. Area is the cell area
without macros. A record of each run stands beside this table where the
last column names one.

.. list-table::
   :header-rows: 1
   :widths: 5 14 12 9 8 9 8 8 10 17

   * - Run
     - Commit and date
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - ``c44280a``, 12-25 00:53
     - synthesis, TAPS 2 to 5
     - -77.5
     - -975
     - not timed
     - 
     - 
     - 9,640 at TAPS 2
     - ``synthesis.rst``
   * - 2
     - ``09154ce`` with edits, 12-25 01:23
     - placement
     - +146.6
     - 0
     - -11.3, ideal clocks
     - 
     - 
     - 19,846 with macros
     - this table
   * - 3
     - ``5f7c924`` (back-end scripts before commit), 12-25 02:25
     - finishing, extracted
     - +133.0
     - 0
     - +5.8 at FF
     - 0
     - 531
     - 
     - ``first_signoff.rst`` (layout of 12-25 01:44)
