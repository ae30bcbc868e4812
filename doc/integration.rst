.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=================
Integration notes
=================

1 Placement in the chip
=======================

The block is delivered as a hard macro with a notched outline. The notch at
the northeast corner is left free for the front end's rate converter, which
drives the four sample streams into the notch's two inner edges. The pins
on those edges stand 0.072 um inside the die edge, the wide-metal spacing of
their layer, so a top that joins them by abutment must bridge that gap. Nothing of
the block is drawn in the notch, on any layer. The register port, the
synchronizer report and the result stream sit on the upper part of the west
edge, and the scan ports on the south edge.

The block draws signals on M1 to M7. M8 and M9 carry its power mesh, whose
straps are also its supply pins (``VDD`` and ``VSS``). The chip's grid must
connect to those straps on M9 or above.

2 Clocks
========

The three clocks are asynchronous to each other, and the block contains every
synchronizer that it needs. Every port budget counts from the mean clock
arrival at the block's registers, so the chip's clock tree must deliver each
clock to the block's clock pin with the latency that the block's timing views
assume (zero insertion delay outside the block).

================  ========  =====================================================
Clock             Period    Ports timed against it
================  ========  =====================================================
``clk_core``      1176 ps   ``sync_*``, ``res_*``
``clk_sample``    2272 ps   ``rx0_*`` to ``rx3_*``
``clk_reg``       5000 ps   ``reg_*``
================  ========  =====================================================

In scan shift every clock port is driven at 10 ns and ``scan_en`` is held at
1. Scan chains 0 to 5 shift on ``clk_core``, chain 6 on ``clk_sample`` and
chain 7 on ``clk_reg``. The scan flops have inverted outputs, so a chain's
output can be the complement of its input. Each chain's length and parity are
written by the flow with the netlist.

3 Resets
========

The resets may be driven straight from the chip's reset controller, without
synchronization, because the block synchronizes both edges in every domain.
Each reset must stay asserted for at least its minimum length (interface
specification, section 2). The block leaves reset three clock cycles after the
reset input rises, and ignores transfers until then.

4 Front-end rules
=================

The front end must keep all four rx valids low from 20 ns before until 5 ns
after the core clock edge that samples a synchronizer report, and it must
send the first training subfield of each chain after that window. A field
whose chains drift apart by more than the stated skew limit is aborted.

5 Power
=======

The power figures of the block come from the sign-off run on the routed and
extracted layout with the testbench's workload as activity. The macros are
added at 1.5 mW for each 256x64 macro and 0.8 mW for each other macro, since
their views carry no power.
