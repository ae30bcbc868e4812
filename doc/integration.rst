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
on those edges end on the die edge, as every other signal pin does, so the
rate converter can join them by abutment or land a wire on them from the
notch. Nothing of the block is drawn in the notch, on any layer. The
register port, the synchronizer report and the result stream sit on the
upper part of the west edge, and the scan ports on the south edge.

The block draws signals on M1 to M7. M8 and M9 carry its power mesh, whose
straps are also its supply pins (``VDD`` and ``VSS``). The chip's grid must
connect to those straps on M9 or above.

1.1 Outline and keep-out
------------------------

The die is the bounding box of 225.936 x 189.000 um less the notch of 75.330
x 75.600 um at the northeast corner. The abstract blocks every layer up to
M9 and the pad layer over the whole notched outline. Around each signal pin
that blockage is cut back by the wide-metal spacing of the pin's own layer
(0.072 um on M4 to M6), and on no other layer. A top therefore routes
nothing over the block, and its wires keep the normal spacing of their layer
to the outline.

The block needs no keep-out beyond its outline. Its cells stand at least
1.08 um inside every edge, the notch's inner edges included, and its M8 and
M9 straps end about 1 um short of the notch. The notch itself is free on
every layer, for the rate converter or anything else. A top's cells abutting
the block's edges, in the notch or outside, have not been checked against
the kit's rules at a top.

1.2 Pins
--------

Every signal pin is listed with its direction, clock, clock edge, layer,
side and position in *Signal pins of bft*, which ``scripts/pin_table.py``
generates from the final DEF. The table below groups the pins by interface
as the final DEFs of the base and of metal revision 1 place them in the
record run of release 1.6 (commit ``779b41b``), where the two are equal. The
groups, layers and spans are the ones given for releases 1.1 and 1.2.
Positions are pin centres in um from the die's southwest corner, and the
inset is the gap in um between a pin's outer end and the die edge. Every pin
has an inset of 0, the notch pins included.

=================  =====  ======  ===========  =========================  =====
Pins               Count  Layer   Side         Span (um)                  Inset
=================  =====  ======  ===========  =========================  =====
``rx0_*``          65     M5      notch south  x 152.460 to 188.268       0
``rx1_*``          65     M5      notch south  x 188.844 to 224.652       0
``rx2_*``          65     M6      notch west   y 115.216 to 151.184       0
``rx3_*``          65     M6      notch west   y 151.760 to 187.728       0
``clk_sample``     1      M5      notch south  x 151.884                  0
``rst_sample_n``   1      M6      notch west   y 114.704                  0
``sync_*``         26     M4, M6  west         y 77.776 to 92.316         0
``clk_core``       1      M4      west         y 94.524                   0
``rst_core_n``     1      M4      west         y 98.268                   0
``res_*``          67     M4      west         y 117.420 to 150.924       0
``reg_*``          79     M4, M6  west         y 151.404 to 186.896       0
``clk_reg``        1      M6      west         y 187.344                  0
``rst_reg_n``      1      M6      west         y 187.792                  0
``scan_*``         17     M5      south        x 126.924 to 211.980       0
=================  =====  ======  ===========  =========================  =====

Pins on the west edge are on M4, or on M6 where a macro stands within 3 um
of the edge, and those on the notch's west edge are all on M6. Pins on a
horizontal edge are on M5. Every pin shape is 0.3 um long, and the layer's
minimum width wide.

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
``clk_core``      1000 ps   ``sync_*``, ``res_*``
``clk_sample``    2272 ps   ``rx0_*`` to ``rx3_*``
``clk_reg``       5000 ps   ``reg_*``
================  ========  =====================================================

In scan shift every clock port is driven at 10 ns and ``scan_en`` is held at
1. Scan chains 0 to 5 shift on ``clk_core``, chain 6 on ``clk_sample`` and
chain 7 on ``clk_reg``. The scan flops have inverted outputs, so a chain's
output can be the complement of its input. Each chain's length and parity are
written by the flow with the netlist.

2.1 Latency inside the block
----------------------------

The latency is the delay from the block's clock pin to the clock pins of its
registers, in the routed block with its extraction. It was measured by
``make clock-latency`` (``scripts/clock_latency.tcl``) on metal revision
1's final database of the record run of release 1.6 (commit ``779b41b``),
one session a corner with that corner's cells, in function mode. Each
session read that run's sign-off SPEF of its corner (make variable
``LATENCY_SPEF_PATTERN``) in place of the finishing stage's, so that the
tables agree with the sign-off's ``clocks`` check (section 2.2). The base,
measured the same way on its own final database and SPEF, reads the same
figures to within 0.1 ps, with and without derates. Every register clocks
on the rising edge.

The table gives the latency without derates, for a top that applies its own
on-chip variation. Min is the earliest arrival and max the latest over every
register of the clock (macros not counted), and mean is the mean over the
registers of each one's early and late arrival. The ``clk_core`` registers
include the 92 spare flops. The port budgets count from the register whose
latency lies nearest that mean.

==============  ======  =========  ========  ========  ========
Clock           Corner  Registers  Min (ps)  Max (ps)  Mean (ps)
==============  ======  =========  ========  ========  ========
``clk_core``    SS      14,481     309.3     352.5     328.9
``clk_core``    TT      14,481     234.1     266.3     249.6
``clk_core``    FF      14,481     191.4     219.0     204.9
``clk_sample``  SS      505        139.9     158.4     147.6
``clk_sample``  TT      505        105.3     119.1     111.4
``clk_sample``  FF      505        85.4      97.0      91.2
``clk_reg``     SS      88         105.6     116.8     110.8
``clk_reg``     TT      88         80.0      90.5      84.3
``clk_reg``     FF      88         65.0      75.1      69.1
==============  ======  =========  ========  ========  ========

With the block's own derates (0.95 early and 1.05 late on cells and nets),
as the block's sign-off timing sees it, the range at SS widens to 293.8 to
370.1 ps for ``clk_core``, 132.9 to 166.3 ps for ``clk_sample`` and 100.3
to 122.6 ps for ``clk_reg``. The flow's own target writes both kinds to
``build/<block>/final/clock_latency_<corner>.txt`` from the finishing
stage's SPEF, whose arrivals lie a few ps later (section 2.2).

Each macro clock pin sits behind the clock gate in its SRAM wrapper, and the
gates hang on the register tree (*Beamforming training solver (bft): block
specification*, section 8). In the final netlists of the base and of metal
revision 1 from the record run, the netlist trace of section 9 finds all 18
macro clock pins behind their gates. The table gives their arrival without
derates, from the sessions above, which count each macro clock pin under the
clock that reaches it. The ``clk_core`` pins are the ten store macros'
clocks and the FIFOs' read clocks, and the ``clk_sample`` pins the FIFOs'
write clocks. All of these figures rest on the macros' typical-only pin
loads (section 9).

==============  ====  ===============  ===============  ===============
Clock           Pins  SS (ps)          TT (ps)          FF (ps)
==============  ====  ===============  ===============  ===============
``clk_core``    14    317.0 to 346.0   240.8 to 262.0   197.4 to 214.4
``clk_sample``  4     145.4 to 157.1   110.1 to 119.4   90.3 to 98.2
==============  ====  ===============  ===============  ===============

2.2 Skew at the port registers
------------------------------

Port registers are the registers that a signal port reaches through one
stage of logic (input registers) or that launch into a signal output (output
registers). Clocks, resets and ``scan_en`` are left out, and in function mode
the scan outputs are held at 0, so they have no output registers. The table
gives the spread of their latency without derates (max less min) and the
offsets of min and max from the clock's mean register latency, from the same
sessions as section 2.1.

==============  ======  =====================  =====  ===========  ===============
Clock           Corner  Port registers         Count  Spread (ps)  From mean (ps)
==============  ======  =====================  =====  ===========  ===============
``clk_core``    SS      input                  109    31.2         -16.2 to +15.0
``clk_core``    SS      output                 66     24.5         -11.5 to +13.0
``clk_core``    TT      input                  109    25.8         -13.2 to +12.6
``clk_core``    TT      output                 66     16.5         -8.2 to +8.3
``clk_core``    FF      input                  109    24.6         -11.7 to +12.9
``clk_core``    FF      output                 66     13.1         -6.2 to +6.9
``clk_sample``  SS      input                  260    13.2         -6.5 to +6.7
``clk_sample``  TT      input                  260    10.2         -5.1 to +5.1
``clk_sample``  FF      input                  260    9.8          -4.6 to +5.3
``clk_reg``     SS      input                  47     9.4          -4.4 to +5.1
``clk_reg``     SS      output                 33     10.2         -5.2 to +5.0
``clk_reg``     TT      input                  47     7.1          -4.3 to +2.8
``clk_reg``     TT      output                 33     6.9          -2.3 to +4.6
``clk_reg``     FF      input                  47     5.7          -4.1 to +1.6
``clk_reg``     FF      output                 33     6.9          -2.1 to +4.8
==============  ======  =====================  =====  ===========  ===============

The spread is the script's own, and the offsets are taken from its
rounded minimum, maximum and mean, so the two can differ by 0.1 ps. With the
block's derates the spread at SS is 64.0 ps (input) and 57.4 ps (output) on
``clk_core``, 28.0 ps on ``clk_sample`` and 20.5 ps (input) and 21.3 ps
(output) on ``clk_reg``. The base has one ``clk_core`` input register
fewer (108), and its spreads and offsets differ by at most 0.1 ps.

The sign-off command's ``clocks`` check passed on both layouts in the
record run of release 1.6 (22 of 22 items each). The table gives its port
skew on metal revision 1 in function mode, the largest offset of a port
register's arrival from the clock's mean arrival, with the arrival of the
register that sets it (Worst). The limit is 5% of the clock's period, so it
fell from 58.8 ps to 50.0 ps on ``clk_core`` with the 1 GHz grade.

==============  ======  =========  =========  ===========  =========  ==========
Clock           Corner  Registers  Mean (ps)  Worst (ps)   Skew (ps)  Limit (ps)
==============  ======  =========  =========  ===========  =========  ==========
``clk_core``    SS      109        329.3      322.9        6.4        50.0
``clk_core``    TT      109        249.9      243.2        6.6        50.0
``clk_core``    FF      109        205.1      213.0        7.9        50.0
``clk_sample``  SS      260        147.8      150.2        2.4        113.6
``clk_sample``  TT      260        111.5      109.7        1.9        113.6
``clk_sample``  FF      260        91.3       94.0         2.7        113.6
``clk_reg``     SS      79         111.0      109.3        1.7        250.0
``clk_reg``     TT      79         84.4       86.4         2.0        250.0
``clk_reg``     FF      79         69.2       72.0         2.7        250.0
==============  ======  =========  =========  ===========  =========  ==========

The worst register on ``clk_core`` is ``report_delay[15]`` at SS and TT and
``u_svd.u_apply.u_u_q_q.high[17]`` at FF. On ``clk_sample`` it is
``rx_data_q[159]`` at SS, ``rx_data_q[64]`` at TT and ``rx_data_q[193]`` at
FF, and on ``clk_reg`` ``u_regs.reg_rdata[2]`` at SS and
``u_regs.reg_rdata[5]`` at TT and FF. In scan shift mode the check counts
115, 260 and 79 port registers, allows 500 ps, and reads the same skews
except for ``clk_core`` at FF (8.2 ps, at
``u_svd.u_apply.u_u_q_q.high[12]``). The base reads the same skews to within
0.04 ps and the same registers, except ``report_delay[7]`` on ``clk_core``
at SS, with 108 ``clk_core`` port registers in function mode and 114 in scan
shift mode.

The check averages the same registers as section 2.1 (14,481, 505 and 88),
each at the midpoint of its early and late rising arrival, but keeps the
block's derates in place. With derates the latency script read all nine of
the check's means to within 0.1 ps, and without them its means lie 0.1 to
0.4 ps lower, as the table of section 2.1 shows. The flow's own
``make clock-latency`` reads the finishing stage's SPEF, which the timing
views also read. That extraction gives each via the router extractor's own
resistance (about 28 ohm on V1 to V3, against the kit's 17.2 ohm in the
sign-off's extraction, *Correlation with the routed block*, section 3.2),
and with it the script's means with derates lie 2.2 to 5.4 ps above the
check's, 5.4 ps for ``clk_core`` at every corner. These figures come from
a second ``make clock-latency`` on the same database with the finishing
stage's SPEF of each corner.

3 Resets
========

The resets may be driven straight from the chip's reset controller, without
synchronization, because the block synchronizes both edges in every domain.
Each reset must stay asserted for at least its minimum length (*Beamforming
training solver interface*, section 2). The block leaves reset three clock
cycles after the reset input rises, and ignores transfers until then.

The table gives each reset's minimum length and what it clears.

================  =======  ============================================================
Reset             Minimum  Clears
================  =======  ============================================================
``rst_core_n``    20 ns    the whole core domain, the register values, the FIFO write
                           sides and both halves of the register handshake
``rst_sample_n``  20 ns    the four FIFOs, both sides
``rst_reg_n``     20 ns    both halves of the register handshake
================  =======  ============================================================

A domain enters reset on the third rising edge of its clock after the input
falls and leaves it on the third after the input rises, one edge later when
the input changes close to an edge. The resets may be asserted and released
in any order and may overlap. The clocks that a reset clears must run while
it is asserted. The minimum of ``rst_reg_n`` is four ``clk_reg`` cycles. The
minimum of ``rst_core_n`` and ``rst_sample_n`` lets the FIFO read sides see
their write sides' cleared pointers and drop counts before they leave reset:
the write side clears at most 11.4 ns after the input falls, and the cleared
values take up to four ``clk_core`` cycles to reach the read side, which
leaves reset two cycles after the input rises at the earliest. That needs
13.7 ns at 850 MHz, and the minimum is 20 ns.

4 Front-end rules
=================

The front end must keep all four rx valids low from 20 ns before until 5 ns
after the core clock edge that samples a synchronizer report, and it must
send the first training subfield of each chain after that window. The core
clock must have run without a stop for at least 150 cycles before that edge,
because a FIFO can hold 64 words when the clock restarts, and the first word
of a field must come at least 12 ns after ``rst_sample_n`` or ``rst_core_n``
rises, because no word is taken before then. A field
whose chains drift apart by more than the stated skew limit is aborted.

5 Power
=======

The power figures of the block come from the sign-off command's ``power``
and ``ir`` checks in the record run of release 1.6 (commit ``779b41b``), on
the routed and extracted layouts with the testbench's workload as activity
and ``clk_core`` at 1000 ps. Metal revision 1 draws 40.65 mW at TT on that
workload, of which the macros take 28.02 mW, and the base 40.66 mW. The
workload ends in 14.55 us on the base (591.7 nJ). Metal revision 1's
testbench times its register reads in core cycles, which stretches its
workload to 14.66 us and 595.7 nJ (*Release 1.5*, section 7).

Release 1.2, the first at 1 GHz, drew 40.4 mW (record run of commit
``f6e1bfa``). Release 1.1 drew 39.1 mW with ``clk_core`` at 1176 ps (record
run of commit ``56d7aa6``), and release 1.0 67.9 mW, before the macro
clocks, the SVD datapath and the register groups that share a load enable
were gated (*Beamforming training solver (bft): block specification*,
section 8). At 1 GHz the workload ended sooner, in 14.55 us against 15.40
us in the release build of 1.1 (commit ``20e62d0``). Its energy fell from
603 nJ to 588 nJ, and its power rose by 1.3 mW. The macros' views give
only an energy for each edge at a pin and a leakage, so each macro is also
given a fixed power of 1.5 mW (``fakeram_256x64``) or 0.8 mW (the other two
kinds).

5.1 Supply pins
---------------

``VDD`` and ``VSS`` are the block's only supply nets. Their pins are the
straps of the M8 and M9 mesh, each 1.6 um wide. The M9 straps run north and
south with the two nets alternating every 5.4 um, so each net has one strap
every 10.8 um (20 for ``VDD``, 21 for ``VSS``). The M8 straps run east and
west at the same pitch per net. Straps beside the notch end about 1 um
short of it. The mesh is built by
``block/bft/pdn.tcl``: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7
landing pads only under the M8 straps, then M8 and M9. V6 and V8 cuts are
drawn at a pitch of 0.078 um and 0.114 um to meet the kit's via spacing.

The chip's grid joins the block on its M9 straps, from M9 or from the pad
layer above, and must feed every M9 strap of both nets.

5.2 IR drop
-----------

The specification allows a static drop of 2% per rail at the typical corner.
The sign-off command's ``ir`` check in the record run of release 1.6 read
the drops below on metal revision 1 at the workload's power of 40.65 mW,
with every M9 pin of the block held at the supply over its whole length.
The base reads the same places and figures at this rounding. The worst
point of each rail is the supply pin of a FIFO macro (``g_fifo[3]`` on
``VDD``, ``g_fifo[2]`` on ``VSS``). Release 1.2 read 0.644% and 0.489%
(record run of commit ``f6e1bfa``), and release 1.1 (record run of commit
``56d7aa6``) is given for comparison.

=======  ========  =========  ================  ====================
Rail     Drop (%)  Drop (mV)  Worst at (um)     Release 1.1 drop (%)
=======  ========  =========  ================  ====================
``VDD``  0.645     4.51       145.346, 173.808  0.641
``VSS``  0.488     3.42       145.346, 126.240  0.488
=======  ========  =========  ================  ====================

That is the share of the drop that the block used. The drop of the chip's
grid up to the block's M9 straps comes on top of it, and the sign-off
command checked the block alone.

6 Port timing
=============

The block's constraints assume the surroundings below in each mode. Every
budget counts from the mean latency of the clock at the block's registers
(section 2.1). An input delay is the time after that clock edge at which the
input settles at the pin, and an output delay is the time that the
surroundings need the output before the next such edge. Every minimum delay
is 0, so an input may change no earlier than that edge, and the surroundings
must accept an output that changes from that edge on.

6.1 Function mode
-----------------

The table gives the function-mode budgets of every signal port.

====================================================  ==============  ==============  ============
Ports                                                 Clock           Input max       Output max
====================================================  ==============  ==============  ============
``rx*_valid``, ``rx*_data``                           ``clk_sample``  900 ps
``sync_*``, ``res_ready``                             ``clk_core``    470 ps
``res_valid``, ``res_last``, ``res_data``             ``clk_core``                    520 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  ``clk_reg``     2500 ps
``reg_ack``, ``reg_rdata``                            ``clk_reg``                     2500 ps
``scan_in[0:5]``, ``scan_out[0:5]``                   ``clk_core``    300 ps          300 ps
``scan_in[6]``, ``scan_out[6]``                       ``clk_sample``  682 ps          682 ps
``scan_in[7]``, ``scan_out[7]``                       ``clk_reg``     1500 ps         1500 ps
``scan_en``                                           each clock      300, 682 and
                                                                      1500 ps
``rst_*_n``                                           own clock       0 ps (note)
====================================================  ==============  ==============  ============

Note: a raw reset is timed only to the first stage of its synchronizers,
within one core period (1000 ps) without clock latency, and has no hold
check.

Scan ports and ``scan_en`` take 30% of their chain's period. The clocks
carry a setup uncertainty of 35 ps and a hold uncertainty of 8 ps. Every
input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF. In
function mode ``scan_en`` is held at 0.

The budgets given in ps are those of release 1.1. The 1 GHz grade changes
only what the constraints derive from the core period: the core scan ports
and the ``clk_core`` budget of ``scan_en`` fell from 353 ps to 300 ps, and
the bound of every clock crossing and raw reset from 1176 ps to 1000 ps
(*Beamforming training solver (bft): block specification*, section 3.1).
The block's timing views are written from these function-mode
constraints, with ``clk_core`` at 1000 ps (*Hand-off views of the bft*,
section 7).

In the record run of release 1.6 the sign-off's timing met the budgets at
every corner on both layouts, as part of a worst setup slack of +104.2 ps
and hold slack of +6.6 ps over all paths on metal revision 1 (the base
+103.5 ps and +6.6 ps). Release 1.2 read +84.5 ps and +8.0 ps (record run of
commit ``f6e1bfa``) and release 1.1 +115.8 ps and +7.8 ps (record run of
commit ``56d7aa6``). The table gives the worst slack that the record run
reported at the signal outputs of metal revision 1 in function mode, with
the port that sets it. The base reads ``reg_*`` slacks within 0.1 ps of
these, and ``res_*`` slacks up to 1.9 ps larger. The inputs are not
tabulated, because the sign-off's tables keep only the worst start of each
endpoint, so an input path that is not the worst at its endpoint is not
listed there.

======  ====================  ===================  =====================  ===================
Corner  ``res_*`` setup (ps)  ``res_*`` hold (ps)  ``reg_*`` setup (ps)   ``reg_*`` hold (ps)
======  ====================  ===================  =====================  ===================
SS      250.7 (res_data 31)   116.6 (res_data 18)  2219.6 (reg_rdata 19)  124.1 (reg_ack)
TT      314.4 (res_data 15)   79.2 (res_data 18)   2298.1 (reg_rdata 19)  84.5 (reg_ack)
FF      349.8 (res_data 15)   57.4 (res_data 18)   2340.9 (reg_rdata 19)  60.7 (reg_ack)
======  ====================  ===================  =====================  ===================

6.2 Scan shift mode
-------------------

Every clock runs at 10 ns and ``scan_en`` is held at 1. Every signal port,
scan ports included, has an input and output budget of 3000 ps (30% of the
period) against the clock of its domain: ``clk_sample`` for ``rx*`` and
``scan_in[6]``/``scan_out[6]``, ``clk_core`` for ``sync_*``, ``res_*`` and
chains 0 to 5, ``clk_reg`` for ``reg_*`` and chain 7. ``scan_en`` is timed
against all three clocks. Clock crossings keep the function mode's bound of
1000 ps.

Capture also runs at the shift rate, with ``scan_en`` kept to the 3000 ps
budget of this mode. At-speed capture at 1 GHz is not supported
(*Beamforming training solver (bft): block specification*, section 9),
because the scan enable tree alone takes almost a whole core period. In the
record run of release 1.6 the own check ``scan_enable`` timed that tree on
metal revision 1 at up to 901.6 ps from the port to the last test-enable
pin at SS (901.1 ps on the base), and found all 15,413 test-enable pins
(15,074 scan flops, the spare flops included, and 339 clock gates) meeting
setup and hold in this mode at SS, TT and FF.

7 Scan chains
=============

The block has eight chains, stitched by location after placement, each
inside one clock domain. The table gives each chain of the base as the
placement stage of the record run of release 1.6 recorded it
(``scan_chains.txt`` beside the placed database). The chains hold 15,074
scan flops, the netlist's 14,982 registers and the 92 spare flops, which
release 1.2 did not have. Metal revision 1 keeps the chains, and in the
same run the own check ``scan_shift`` shifted each chain of its final
netlist with these lengths and parities. A scan flop has only an inverted
output, so the value shifted in reaches position N inverted N times, and
``scan_out`` is the complement of ``scan_in`` delayed by the chain length
when that length is odd.

=====  ==============  ======  =================
Chain  Clock           Flops   ``scan_out``
=====  ==============  ======  =================
0      ``clk_core``    2,413   inverted
1      ``clk_core``    2,414   not inverted
2      ``clk_core``    2,413   inverted
3      ``clk_core``    2,414   not inverted
4      ``clk_core``    2,413   inverted
5      ``clk_core``    2,414   not inverted
6      ``clk_sample``  505     inverted
7      ``clk_reg``     88      not inverted
=====  ==============  ======  =================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Every flop shifts on the
rising edge. Each ``scan_out`` passes an AND gate with ``scan_en``, so it
reads 0 in function mode. A full load takes 2,414 shift cycles, set by the
longest chains.

8 Abstract and antennas
=======================

The abstract carries no antenna data. The kit's technology LEF has no
antenna rules and its cell LEFs give no gate or diffusion areas, so neither
the block's own antenna checks, which found no violation at global and
detailed route of the base and at the revision stage of metal revision 1 in
the record run of release 1.6, nor any abstract written from it can say
anything about antennas. A top that checks antennas must take each input
pin's gate area from the cell that the final netlist connects to it.

Those cells are listed by ``make netlist-trace`` (``scripts/netlist_trace.py``),
which reads the final netlist with the slow corner's Liberty views and writes
``build/<block>/final/netlist_trace.txt``. In the final netlists of the
base and of metal revision 1 from the record run of release 1.6, whose
traces are equal, every signal input drives the input of exactly one cell,
a buffer, a delay cell or an inverter, except ``scan_en``, which drives
two, and ``reg_addr[1:0]``, which are unread. The table gives the cell
behind each input. Cells marked SLVT are the super-low threshold kind, and
every other cell is of the low threshold kind.

=========================================  ======  ==================================================
Inputs                                     Count   Cell input pins on each
=========================================  ======  ==================================================
Other signal inputs                        327     one ``HB1xp67`` (delay cell)
``sync_delay[10,6,5,4,3]``                 5       one ``INVx1``
``sync_delay[9,8,7,2]``, ``scan_in[1]``    5       one ``INVx2``
``sync_delay[0]``                          1       one ``HB2xp67`` (delay cell)
``res_ready``                              1       one ``BUFx6f`` (SLVT)
``rst_core_n``, ``scan_in[6]``             2       one ``BUFx2``
``scan_in[7]``                             1       one ``BUFx12f``
``scan_en``                                1       one ``BUFx12f`` and one ``AND2x2``
``reg_addr[1:0]``                          2       none
``clk_core``, ``clk_sample``, ``clk_reg``  3       one ``BUFx24``
=========================================  ======  ==================================================

The ``BUFx12f`` on ``scan_en`` is the first buffer of the scan enable
tree, and the ``AND2x2`` is the gate that clears ``scan_out[0]`` in
function mode (section 7). In release 1.2 the second load was a hold delay
cell (``HB2xp67``) in front of the ``SE`` pin of
``u_tapsel.entry_energy[0][21]``, and in release 1.1 the ``SE`` pin of a
scan flop.

9 Estimates
===========

The SRAM macros have typical views only, which every corner reuses with a
derate of 0.90 early and 1.10 late. Their power is only the pin energies
and leakage of those views and the fixed power of section 5. The figures
below rest on those views and are estimates:

* the power of 40.65 mW and the IR drop of 0.645% (``VDD``) and 0.488%
  (``VSS``) of metal revision 1 (section 5), in which the macros take
  28.02 mW,
* setup and hold of every path that starts or ends at a macro, at SS and FF,
* the latency at the macros' clock pins (section 2.1), which rests on their
  typical pin loads.

No signal port reaches a macro pin without a register between them. The
netlist trace of section 8, on the final netlists of the base and of metal
revision 1 from the record run of release 1.6, found no macro pin in the
combinational fanout of any of the 344 data inputs (every input but the
three clocks and ``scan_en``) nor in the combinational fanin of any of the
107 outputs. The
trace stops at flops, clock gates and macros, and takes every input of a
combinational cell to reach its outputs. It fails when it finds a macro pin
on either side, so ``make netlist-trace`` guards this paragraph for a new
netlist. The register latencies, the port register skew, the port budgets
and the timing views' port arcs therefore do not rest on the macros' views.

``scan_en`` reaches the clock pins of all 14 macros (18 clock pins, the FIFO
macros having two each) through the test enables of their clock gates, and
is held at 0 in function mode. The table gives its whole fanout through
combinational cells in the same traces.

=======================================  ======
Reached by ``scan_en``                   Count
=======================================  ======
Scan enable pins of scan flops           15,074
Test enable pins of clock gates          339
AND gates that clear ``scan_out``        8
Buffers between the port and those pins  310
=======================================  ======

Every scan flop and every clock gate of the netlist is in that count.

10 Metal revision 1
===================

Metal revision 1 is the base layout of release 1.3, the release 1.2 design
laid out with spare cells, changed on the metal layers alone by
reconnecting some of those spares. Nothing changes at the pins. The
die, the abstract, the pins, their layers and places, the supply straps and
the port budgets are those of the base, and the flow stops when it writes
the revision's views if their abstract differs from the base's. The table
gives the registers that change, which are specified in *Beamforming
training solver interface*, sections 6.2 and 7.

==========  =========  ==========================  ===============================
Register    Bits       Base                        Metal revision 1
==========  =========  ==========================  ===============================
``ID``      7:4        ``REVISION`` reads 0        ``REVISION`` reads 1
``STATUS``  12         reads 0, writes ignored     ``DONE``, set when the last
                                                   beat of a result packet is
                                                   transferred, write 1 to clear
==========  =========  ==========================  ===============================

Metal revision 1 also aborts a field whose report is checked in one of the
last two core cycles of the sample reset's hold in the core domain. The
base starts that field and does not abort it (*Beamforming training solver
interface*, sections 2 and 8).

10.1 Telling the revision from the base
---------------------------------------

The two layouts have the same pins and abstract, so only a register read
tells them apart. ``ID`` bits 7:4 read 0 in the base and in every release up
to 1.2, and 1 in metal revision 1, so ``ID`` reads 0xBF70000T and 0xBF70001T
respectively. Software that uses ``DONE`` must check ``REVISION`` first,
because bit 12 of ``STATUS`` reads 0 in the base.

10.2 Views
----------

A chip built with metal revision 1 must take the revision's views, which the
flow writes from the revision's final layout. Its netlists, timing models,
SPEF and GDS differ from the base's, while its abstract is the same file
apart from comment lines.

10.3 Spares left free
---------------------

The base holds 92 spare groups (*Beamforming training solver (bft): block
specification*, section 6.4). Each group has one scan flop and eleven gates
besides its tie cell, 1,104 spare flops and gates in all. Metal revision 1
uses three flops and 59 gates. The table gives the spares left free after
the change in the record run of release 1.6 (commit ``779b41b``), by the
unit of the nearest placed cell that is not a spare, for a further change
on the metal layers.

=========================  ======  ======  ======  ======  ======  ======  ======  ======  =======  =====
Unit                       SDFHx1  NAND2   NOR2    INV     AOI21   OAI21   XOR2    BUF     HB1xp67  Total
=========================  ======  ======  ======  ======  ======  ======  ======  ======  =======  =====
``u_svd``                  48      93      96      104     48      46      52      50      49       586
``u_corr``                 15      22      24      27      16      17      18      19      18       176
``u_tapsel``               8       12      11      11      6       7       5       6       7        73
``u_sort``                 4       13      7       9       5       5       6       6       7        62
``u_cap``                  6       9       7       4       3       2       2       2       3        38
``u_result``               2       4       5       6       3       4       4       4       3        35
``u_regs``                 3       4       5       6       2       0       1       2       2        25
``g_fifo[0]``              2       3       4       6       3       1       1       1       1        22
``g_fifo[3]``              1       2       2       2       0       0       0       0       0        7
``g_fifo[1]``              0       1       1       0       0       1       1       1       1        6
``u_ctrl``                 0       0       2       2       1       1       0       0       0        6
``u_hstore``               0       0       2       0       0       0       1       0       0        3
``u_rst_sample_core``      0       0       0       0       0       0       1       1       1        3
Total                      89      163     166     177     87      84      92      92      92       1,042
=========================  ======  ======  ======  ======  ======  ======  ======  ======  =======  =====

The counts are the revision stage's own list of free spares
(``revision.rpt``), each spare counted with the unit of the nearest placed
cell that is not a spare. Every ``XOR2``, buffer and delay cell is still
free. The register unit and the correlator, where the change was made,
keep 3 flops and 22 gates and 15 flops and 161 gates.

10.4 Targets and results
------------------------

Metal revision 1's layout is the one made again for release 1.6, the
release 1.3 base with a new revision stage on it. The following table gives
the specification's targets against its figures from the record run of
release 1.6: ``make signoff SIGNOFF_FLAGS=--record`` on commit ``779b41b``,
on a build folder whose layout stages had been filled from the same
sources (*Release 1.6*, section 3.1). Sign-off figures are from that run's
report and the own checks' figures from its own checks, the spare distance
from the base's spare stage and the free spares from the revision stage's
list, summed over the units. The base's own figures are given in *Release
1.3*, section 4, and the record run of release 1.6 read them again
unchanged. SS is 0.63 V and 100 C. On-chip variation is 5% on cells and
nets and 10% on the macros, whose views are typical only, so paths through
them are estimates (section 9).

.. list-table::
   :header-rows: 1
   :widths: 40 50 10

   * - Target
     - Measured
     - Met
   * - Core clock 1 GHz at SS with on-chip variation, setup uncertainty
       35 ps
     - worst setup slack +104.2 ps over both modes and all corners
       (``res_ready`` port to the result unit)
     - yes
   * - Hold at SS and FF, uncertainty 8 ps
     - worst hold slack +6.6 ps (scan shift path in the SVD store, FF)
     - yes
   * - Sample 440 MHz, register 200 MHz, scan shift 100 MHz, all
       asynchronous
     - ``sdc`` 22 of 22, ``crossings`` 7 of 7 (every crossing bounded by
       one core period, 1.000 ns), ``clocks`` 22 of 22
     - yes
   * - Clock gates timed in both modes at every corner
     - ``slack`` 36 of 36 with the gating checks, 15,088 clock pins;
       clock-pin slew at most 32.6 ps against 60 ps at TT
     - yes
   * - Scan enable from its port to every scan-enable and clock-gate
       test-enable pin, within the budget of *Beamforming training solver
       (bft): block specification*, section 9
     - own check ``scan_enable``: 15,413 pins at SS, TT and FF, worst setup
       +5,898.4 ps, worst hold +24.3 ps at FF
     - yes
   * - Port budgets (sample 0.9 ns, synchronizer 470 ps, result 520 ps,
       register 2.5 ns, scan at 30% of each period)
     - ``constrained`` 19 of 19; port-register skew at most 7.9 ps in
       function mode against 50 ps (``clk_core``, FF), and 8.2 ps in scan
       shift mode against 500 ps
     - yes
   * - Power at the workload at most 45 mW (TT), at 1 GHz
     - 40.65 mW (estimate: macro power as stated)
     - yes
   * - SLVT at most 35% of cells
     - 4.10% (3,418 of 83,368 cells), chosen by the flow's own setup
       repair
     - yes
   * - Outline fixed at 225.936 x 189.000 um (die area at most 42,702
       um2), derived at 53% starting utilization
     - the frozen outline, 42,702 um2 bounding box; netlist and spares
       fill 52.81% of the L core after the spare stage, against the 53.5%
       guard
     - yes
   * - Spare cells, about 1% of the cell area, every register within 30 um
       of a group
     - 92 groups, 1,196 cells, 127.4 um2; largest register distance 27.2
       um; 1,042 of 1,104 spare gates and flops free after metal revision
       1 (section 10.3)
     - yes
   * - Metal revision 1 on the metal layers alone
     - ``frozen`` 6 of 6 against the base (``base_layers``, pins, pin
       order, outline, ports, clock tree: 0 changes); 0 cells added,
       removed, resized or moved; 153 nets routed again against a bound of
       162
     - yes
   * - Base frozen
     - the rebuilt base's final DEF equals the recorded digest (``make
       base-digest``), and its final DEF, GDS and abstract and metal
       revision 1's abstract equal their released digests; metal revision
       1's final DEF and GDS are new in release 1.6 and were recorded from
       this run
     - yes
   * - Signals on M1 to M7, M8 and M9 power only
     - ``routing`` 6 of 6, 0 of 83,659 nets open, 0 router violations
     - yes
   * - DRC (no class beyond a stock block's) and LVS
     - ``drc`` 3 of 3 (deck on 88 of 437 windows), ``lvs`` 7 of 7
     - yes
   * - Static IR drop within 2% per rail
     - 0.645% on ``VDD`` (4.51 mV), 0.488% on ``VSS``, macro power as
       stated (estimate)
     - yes
   * - Layer R and C within 10% of extraction, M2 to M7
     - own check ``rc_correlation``: worst 2.2%, so the fit of release 1.1
       stands
     - yes
   * - 200 worst endpoints within the global-route margin
     - own check ``slack_correlation`` failed in the record run, because
       a patch flop's data pin among the 200 worst endpoints has no finite
       estimate in the base's stages and the script stopped on it. The
       check of commit ``52bcc49`` leaves the patch's data pins to the
       revision stage's own timing (*Block flow on ASAP7*, section 11.1,
       step 7) and, on the same build, reads 199 endpoints within 35 ps,
       worst -20.3 ps (against the base's stage estimates)
     - yes, with ``52bcc49``
   * - Written pre-route margins from measured miscorrelation
     - placement 80, clock tree 30, global route 35 ps, and the tree's
       scan enable hold target of 20 ps (*Correlation with the routed
       block*, sections 9 and 10)
     - yes
   * - Refinement within 6,500 core cycles
     - 4,742 cycles, 4.74 us at 1 GHz (testbench workload)
     - yes
   * - No sample overflow in the workload
     - 0
     - yes
   * - Function: bench, coverage, mutants, gate-level simulation,
       equivalence
     - on the patched sources: ``bench`` 17 of 17; lines 99.8% and
       branches 99.4% by the released testbench (99.9% and 99.5% with the
       further testbenches); mutants 30 of 30 and 18 of 20; ``gatesim`` 24
       of 24, ``equiv`` 6 of 6, ``rtl`` 7 of 7
     - yes
   * - Every pin reachable from its die edge
     - every pin on its edge in DEF, GDS and abstract (``check-pin-edges``);
       the revision's abstract equals the base's
     - yes
   * - About 50,000 cells (estimate)
     - 71,740 cells after synthesis at ``TAPS`` = 2 (71,679 for the
       patched RTL)
     - over

The block holds about 72,000 cells against the planned 50,000, mostly in
the SVD engine, whose products are pipelined for the slow corner
(*First synthesis*). The DRC deck samples windows of the die, 88 of the
block's 437 and 72 of the derivatives' 357.

10.5 Pictures
-------------

The following picture is metal revision 1's floorplan, drawn from the
final DEF of the record run of release 1.6 by ``make
revision-floorplan-picture REVISION_PICTURE=doc/layout_rev1.png``, which
draws it with ``scripts/floorplan_picture.py`` at 1000 px and scales it to
800 px. The file is generated, and is committed with that target.

.. image:: layout_rev1.png
   :alt: Metal revision 1 floorplan, final layout

``doc/floorplan.png`` is the same picture of the release 1.3 base at 1000
px, drawn by ``make floorplan-picture`` from the base's final DEF, whose
cells and places metal revision 1 keeps. The base's placed view is
``runs/layout.png``.

11 Compact derivative
=====================

The compact derivative is a second hard macro with the function of metal
revision 1 in a smaller notched die. Its ports, their clocks, the port
budgets, the resets, the front-end rules and the registers are those of
metal revision 1 (sections 2 to 6 and 10), and it is timed with the same
constraints. Its outline, its pin positions and the top cell of its views
differ. The figures below come from the derivative's layout in the record
run of release 1.6 (commit ``779b41b``, *Release 1.6*, section 3.1), laid
out from the derivative's own settings and metal revision 1's sources of
that release.

11.1 Outline and keep-out
-------------------------

The die is the bounding box of 201.636 x 169.290 um less the notch of 75.330
x 75.600 um at the northeast corner, which is the block's notch, so the same
rate converter fits it. The bounding box is 34,135.0 um2 and the die 28,440.0
um2. The abstract, the pin cut-backs, the 1.08 um inset of the cells and
the free notch follow the rules of section 1.1.

11.2 Pins
---------

The derivative has the block's 455 signal pins on the same edges and layers
by the same rules. The following table groups them as the final DEF of the
layout placed them. Positions are pin centres in um from the die's southwest
corner, and the inset is the gap in um between a pin's outer end and the die
edge.

=================  =====  ======  ===========  =========================  =====
Pins               Count  Layer   Side         Span (um)                  Inset
=================  =====  ======  ===========  =========================  =====
``rx0_*``          65     M5      notch south  x 128.124 to 163.980       0
``rx1_*``          65     M5      notch south  x 164.508 to 200.364       0
``rx2_*``          65     M6      notch west   y 95.504 to 131.472        0
``rx3_*``          65     M6      notch west   y 132.048 to 168.016       0
``clk_sample``     1      M5      notch south  x 127.596                  0
``rst_sample_n``   1      M6      notch west   y 94.992                   0
``sync_*``         26     M4      west         y 87.084 to 93.804         0
``clk_core``       1      M4      west         y 94.428                   0
``rst_core_n``     1      M4      west         y 95.436                   0
``res_*``          67     M4      west         y 105.180 to 135.228       0
``reg_*``          79     M4, M6  west         y 135.612 to 167.248       0
``clk_reg``        1      M6      west         y 167.696                  0
``rst_reg_n``      1      M6      west         y 168.080                  0
``scan_*``         17     M5      south        x 113.292 to 189.180       0
=================  =====  ======  ===========  =========================  =====

The west pins start above the matrix store, whose top with its halo lies at
86.45 um, so the synchronizer pins are all on M4, while the block has some
of them on M6 beside a store macro. The ``reg_*`` pins beside the vector
store are on M6.

11.3 Telling the derivative from the block
------------------------------------------

The derivative has the function of metal revision 1, so its registers read
as that revision's do. ``ID`` reads 0xBF70001T and ``STATUS`` bit 12 is
``DONE``. A register read therefore cannot tell it from metal revision 1.
Its layout is told apart by the top cell of its hand-off views, ``bft_c``,
which the flow writes in place of the netlist's top module name ``bft``.
The following table gives where the name appears.

=============================================  ====================================
View                                           Top cell
=============================================  ====================================
GDS (``bft_c.gds``)                            top cell ``bft_c``
Abstract (``bft_c.lef``)                       ``MACRO bft_c``, ``FOREIGN bft_c``
Timing models (``bft_c_<corner>.lib``)         ``cell ("bft_c")``
Netlists (``bft_c.v``, ``bft_c_physical.v``)   ``module bft_c``
SPEF (``bft_c_<corner>.spef``)                 ``*DESIGN "bft_c"``
SDC (``bft_c_<mode>.sdc``)                     ``current_design bft_c``
=============================================  ====================================

The layout that the sign-off checks, the final DEF and GDS of the
derivative's build, keeps the netlist's top module name ``bft``. A chip
that holds both the block and the derivative takes the derivative's views,
so that the two top cells differ.

11.4 Clocks and port timing
---------------------------

The clocks, their periods, the port budgets and the modes are those of
sections 2 and 6. ``clk_core`` enters at 0.558 H, 8 um above the matrix
store, and not at mid-height. The latency and skew tables of sections 2.1
and 2.2 were measured on the block and do not hold for the derivative, so
a top must not take the block's. The derivative's were measured by ``make
BLOCK=bft_c clock-latency`` as in section 2.1, on the final database of
the record run of release 1.6 with that run's sign-off SPEF. The following
table gives them without derates, over the registers of each clock.

==============  ======  =========  ========  ========  ========
Clock           Corner  Registers  Min (ps)  Max (ps)  Mean (ps)
==============  ======  =========  ========  ========  ========
``clk_core``    SS      14,482     304.9     349.1     326.1
``clk_core``    TT      14,482     230.9     262.3     246.5
``clk_core``    FF      14,482     189.1     214.4     201.6
``clk_sample``  SS      505        137.9     156.3     146.1
``clk_sample``  TT      505        104.1     116.7     109.8
``clk_sample``  FF      505        85.0      95.0      89.3
``clk_reg``     SS      88         189.9     205.8     198.9
``clk_reg``     TT      88         144.3     156.8     151.4
``clk_reg``     FF      88         118.2     128.9     124.2
==============  ======  =========  ========  ========  ========

At SS the derivative's mean ``clk_core`` latency lies 2.8 ps below that of
section 2.1, and its ``clk_reg`` latency 88.1 ps above it. Placement put 40
of the 88 ``clk_reg`` registers, all 32 ``reg_rdata`` registers among
them, in the channel between the store's two western macro columns, at y
3.0 to 45.4 um, while the ``reg_*`` pins lie at y 135.6 to 167.2 um. The
tree reaches them through six and seven levels, with 17 buffers and 474 um
of wire, where the block's tree has three levels, 10 buffers and 271 um
(``scripts/clock_trace.tcl`` on both layouts with the sign-off's SS
extraction). The sign-off read a ``clk_core`` skew of 25.7 ps and a
port-register skew of 8.2 ps in both modes. Metal revision 1 reads 27.0 ps,
and 7.9 ps in function mode.

11.5 Power and supply pins
--------------------------

The supply pins are the straps of the block's M8 and M9 mesh, at the same
widths and pitches. On the smaller die there are 18 ``VDD`` and 19 ``VSS``
straps on M9, and 15 ``VDD`` and 16 ``VSS`` straps on M8. The record run
of release 1.6 read 40.62 mW at the workload (40.65 mW on metal revision
1 with the same testbench), of which 28.00 mW is in the macros, and a
static drop of 0.675% on ``VDD`` (4.72 mV, at a clock buffer of the rx0
FIFO) and 0.374% on ``VSS``, against the 2% limit and the block's 0.645%
and 0.488%. Power and drop rest on the macros' stated power, as on the
block (section 5).

11.6 Spares left free
---------------------

The derivative has no metal revision, so every spare is free: 90 groups
of one scan flop, two NAND2, two NOR2, two inverters, one AOI21, one OAI21,
one XOR2, one BUFx2 and one HB1 delay cell, each with its tie cell, 1,170
spare cells in all (124.7 um2). Every register lies within 28.5 um of a
group at the spare stage. The ``spare_cells`` check holds each one's
master and place on the final layout to the spare stage's record.

11.7 Scan chains
----------------

The derivative has the block's eight chains, with 15,075 scan flops, the
netlist's 14,985 registers and 90 spare flops. The following table gives
each chain as the placement stage of the record run of release 1.6
recorded it, and the own check ``scan_shift`` of that run shifted every
chain of the final netlist with these lengths and parities.

=====  ==============  ======  =================
Chain  Clock           Flops   ``scan_out``
=====  ==============  ======  =================
0      ``clk_core``    2,413   inverted
1      ``clk_core``    2,414   not inverted
2      ``clk_core``    2,414   not inverted
3      ``clk_core``    2,413   inverted
4      ``clk_core``    2,414   not inverted
5      ``clk_core``    2,414   not inverted
6      ``clk_sample``  505     inverted
7      ``clk_reg``     88      not inverted
=====  ==============  ======  =================

A full load takes 2,414 shift cycles.

11.8 Targets and results
------------------------

The derivative's layout is the one made again for release 1.6 from its own
settings. The following table gives its targets against its figures from
the record run of release 1.6 (commit ``779b41b``, *Release 1.6*, section
3.1). Every target of the block holds at the derivative, whose limits are
the block's with its own bounding box.

.. list-table::
   :header-rows: 1
   :widths: 40 50 10

   * - Target
     - Measured
     - Met
   * - Bounding box at most 34,160 um2, the block's notch (75.330 x 75.600
       um), H/W 0.84
     - 201.636 x 169.290 um, 34,135 um2; starting utilization 68.96%
       against the specification's 69% (guard 69.5%)
     - yes
   * - Core clock 1 GHz at SS with on-chip variation, setup uncertainty
       35 ps
     - worst setup slack +76.2 ps (``res_ready`` port to the result unit)
     - yes
   * - Hold at SS and FF, uncertainty 8 ps
     - worst hold slack +7.5 ps (scan shift hop, FF)
     - yes
   * - Scan enable to every test-enable pin within its budget
     - 15,414 pins at SS, TT and FF; worst hold +26.2 ps at FF
     - yes
   * - Port budgets, clocks, crossings, constraints
     - ``sdc``, ``clocks``, ``crossings``, ``constrained`` and
       ``exceptions`` all pass; port-register skew 8.2 ps against 50 ps
     - yes
   * - Power at the workload at most 45 mW (TT)
     - 40.62 mW (estimate: macro power as stated)
     - yes
   * - SLVT at most 35% of cells
     - 4.05% (3,381 of 83,383 cells)
     - yes
   * - Spare cells, about 1% of the cell area, every register within 30 um
       of a group
     - 90 groups, 1,170 cells, 124.7 um2; largest register distance 28.5
       um at the spare stage; every spare's master and place kept to the
       final layout
     - yes
   * - Signals on M1 to M7, M8 and M9 power only; DRC and LVS
     - ``routing`` 6 of 6, 0 router violations; ``drc`` 3 of 3, ``lvs`` 7
       of 7
     - yes
   * - Static IR drop within 2% per rail
     - 0.675% on ``VDD``, 0.374% on ``VSS`` (estimate: macro power as
       stated)
     - yes
   * - Layer R and C within 10% of extraction, M2 to M7
     - worst 2.9%, with the derivative's own fit (the block's read 9.8%
       low, and 10.9% on another seed)
     - yes
   * - 200 worst endpoints within the global-route margin
     - all 200 within 35 ps, worst -28.6 ps
     - yes
   * - Written pre-route margins from measured miscorrelation
     - the block's placement 80, tree 30, global route 35 ps and scan
       enable target 20 ps hold on three seeds of the derivative (rule:
       75, 20, 20 and 7 ps; *Correlation with the routed block*, section
       12)
     - yes
   * - Refinement within 6,500 core cycles; no sample overflow
     - 4,742 cycles; 0
     - yes
   * - Function on metal revision 1's patched sources
     - ``bench`` 17 of 17, lines 99.8% and branches 99.4% by the released
       testbench (99.9% and 99.5% with the further testbenches), mutants
       30 of 30 and 18 of 20, ``gatesim`` 24 of 24, ``equiv`` 6 of 6,
       ``rtl`` 7 of 7
     - yes
   * - The base's released layout unchanged
     - the base's final DEF, GDS and abstract equal their recorded
       digests, and so does the derivative's abstract; the derivative's
       final DEF and GDS are new in release 1.6 and were recorded from
       this run
     - yes

The following picture is the derivative's floorplan, drawn by ``make
BLOCK=bft_c floorplan-picture`` from its final DEF of the record run of
release 1.6. Its placed view, drawn by ``make BLOCK=bft_c picture`` from
the same run's placement, is ``runs/layout_c.png``.

.. image:: floorplan_c.png
   :alt: Compact derivative floorplan, final layout

12 Wide-store derivative
========================

The wide-store derivative is a third hard macro with the function of metal
revision 1, in the compact derivative's outline and with the compact
derivative's pins, so its abstract takes the compact derivative's place in
a top. Only the matrix store inside differs, two 256x256 macros in place of
eight 256x64 macros. Its ports, port budgets, resets, registers and
constraints are those of section 11, and it reads as metal revision 1 does
(``ID`` 0xBF70001T). Figures come from the record run of release 1.6
(commit ``779b41b``, *Release 1.6*, section 3.1), whose layout was made
from the derivative's own settings and the patched sources of that
release.

12.1 Outline and pins
---------------------

The outline, the notch, the 455 signal pins (name, layer and rectangle)
and the supply pins on M8 and M9 equal the compact derivative's, section
11.1 and 11.2. ``make BLOCK=bft_cw check-dropin`` compares the two
abstracts and passed in the record run: 457 pins with 523 shapes and 20
obstructions equal. The pin table of section 11.2 holds for both.

12.2 Telling the derivatives apart
----------------------------------

The top cell of the views is ``bft_cw``, in the places that section 11.3
lists for ``bft_c``. A register read cannot tell the two derivatives apart.

12.3 Macros
-----------

The following table lists the macros of the two derivatives.

=========================  ======================  ==================================
Macro                      Compact derivative      Wide-store derivative
=========================  ======================  ==================================
``fakeram_256x64``         8 (matrix store)        none
``fakeram7_256x256``       none                    2 (matrix store), 6.0 mW each as
                                                   stated
``fakeram7_128x64``        2 (vector store)        2 (vector store)
``fakeregfile_64x64``      4 (sample FIFOs)        4 (sample FIFOs)
=========================  ======================  ==================================

12.4 Clocks and port timing
---------------------------

The clock latencies were measured by ``make BLOCK=bft_cw clock-latency`` on
the final database of the record run with its sign-off SPEF, as in section
11.4. The following table gives them without derates, over the registers
of each clock.

==============  ======  =========  ========  ========  ========
Clock           Corner  Registers  Min (ps)  Max (ps)  Mean (ps)
==============  ======  =========  ========  ========  ========
``clk_core``    SS      14,482     309.2     353.4     330.5
``clk_core``    TT      14,482     233.0     268.0     250.2
``clk_core``    FF      14,482     190.3     220.3     204.9
``clk_sample``  SS      505        145.7     164.9     154.4
``clk_sample``  TT      505        109.7     124.1     116.2
``clk_sample``  FF      505        88.8      102.2     94.4
``clk_reg``     SS      88         105.9     115.2     110.2
``clk_reg``     TT      88         79.9      87.4      83.5
``clk_reg``     FF      88         64.9      72.0      68.1
==============  ======  =========  ========  ========  ========

``clk_core`` arrives 4.4 ps later on average at SS than on the compact
derivative, and ``clk_reg`` 88.7 ps earlier. All 88 ``clk_reg`` registers
stand above the store, the 32 ``reg_rdata`` registers at y 87.5 to 129.9
um, so the ``clk_reg`` tree has the block's three levels and 10 buffers,
with 243 um of wire (``scripts/clock_trace.tcl`` with the sign-off's SS
extraction). The ``clk_core`` tree has 758 buffers against the compact
derivative's 784, and two store clock pins instead of eight. The sign-off
read a ``clk_core`` skew of 26.9 ps and a port-register skew of 11.0 ps in
both modes, against 25.7 and 8.2 ps on the compact derivative. A top that
swaps the compact derivative for this one must take these latencies, not
section 11.4's.

12.5 Power, supply and spares
-----------------------------

The following table gives the sign-off's power at the workload (TT) by
group, and its static IR drop, against the compact derivative, both from
the record run of release 1.6. Macro power is the macros' Liberty power
plus the power that the limits state for them, 6.0 mW for each 256x256
macro, so power and drop are estimates. Macro leakage is the macros'
Liberty leakage, which their power includes.

=======================  ==================  ==================
Item                     Wide-store          Compact derivative
=======================  ==================  ==================
Power at the workload    39.66 mW            40.62 mW
Macros                   27.18 mW            28.00 mW
Macro leakage            1.03 mW             1.80 mW
Sequential               5.49 mW             5.48 mW
Clock                    3.53 mW             3.69 mW
Combinational            3.45 mW             3.44 mW
Leakage, all             1.16 mW             1.94 mW
Drop, ``VDD``            0.695% (4.86 mV)    0.675%
Drop, ``VSS``            0.426%              0.374%
=======================  ==================  ==================

The supply pins, straps and grid are the compact derivative's.

The derivative has no metal revision, so every spare is free: 90 groups
of one scan flop, two NAND2, two NOR2, two inverters, one AOI21, one OAI21,
one XOR2, one BUFx2 and one HB1 delay cell, each with its tie cell, 1,170
spare cells in all (124.7 um2). Every register lies within 28.0 um of a
group at the spare stage (28.5 um on the compact derivative). The
``spare_cells`` check holds each one's master and place on the final
layout to the spare stage's record. The scan chains have the lengths and
parities of the compact derivative's eight (section 11.7), with the same
15,075 scan flops.

12.6 Targets and results
------------------------

The derivative's layout is the one made again for release 1.6 from its own
settings. The following table gives its targets against its figures from
the record run of release 1.6 (commit ``779b41b``, *Release 1.6*, section
3.1). Its limits are the compact derivative's, with 6.0 mW stated for each
256x256 macro.

.. list-table::
   :header-rows: 1
   :widths: 40 50 10

   * - Target
     - Measured
     - Met
   * - The compact derivative's outline and pins, so that its abstract
       takes that place
     - 201.636 x 169.290 um; ``check-dropin``: 457 pins with 523 shapes
       and 20 obstructions equal to ``bft_c``'s; starting utilization
       68.89% (guard 69.5%)
     - yes
   * - Core clock 1 GHz at SS with on-chip variation, setup uncertainty
       35 ps
     - worst setup slack +73.1 ps (in the correlator, from a chain's
       ``phase`` register to a lane's group sum)
     - yes
   * - Hold at SS and FF, uncertainty 8 ps
     - worst hold slack +8.8 ps (``reg_wdata`` input to its hold
       register, FF)
     - yes
   * - Scan enable to every test-enable pin within its budget
     - 15,408 pins at SS, TT and FF; worst hold +30.6 ps at FF
     - yes
   * - Port budgets, clocks, crossings, constraints, macro derates
     - ``sdc`` 22 of 22 with both store macros derated by query;
       ``clocks``, ``crossings``, ``constrained`` and ``exceptions`` pass;
       port-register skew 11.0 ps in function mode against 50 ps (11.0 ps
       in scan shift mode against 500 ps)
     - yes
   * - Power at the workload at most 45 mW (TT)
     - 39.66 mW, of which the macros 27.18 mW (estimate: macro power as
       stated)
     - yes
   * - Static IR drop within 2% per rail
     - 0.695% on ``VDD`` (4.86 mV), 0.426% on ``VSS`` (estimate: macro
       power as stated)
     - yes
   * - SLVT at most 35% of cells
     - 2.91% (2,441 of 83,918 cells)
     - yes
   * - Spare cells by the block's rules
     - 90 groups, 1,170 cells, 124.7 um2; every spare's master and place
       kept to the final layout
     - yes
   * - Signals on M1 to M7, M8 and M9 power only; DRC and LVS
     - ``routing`` 6 of 6, 0 router violations; ``drc`` 3 of 3, ``lvs`` 7
       of 7
     - yes
   * - Layer R and C within 10% of extraction, M2 to M7
     - worst 4.8%, with the derivative's own fit (the compact derivative's
       read M6 up to 7.3% high)
     - yes
   * - 200 worst endpoints within the global-route margin
     - all 200 within 35 ps, worst -13.9 ps
     - yes
   * - Written pre-route margins from measured miscorrelation
     - the block's 80, 30 and 35 ps and scan enable target 20 ps hold on
       three seeds (rule: 70, 15, 25 and 4 ps; *Correlation with the
       routed block*, section 13)
     - yes
   * - Refinement within 6,500 core cycles; no sample overflow
     - 4,742 cycles; 0
     - yes
   * - Function on its own patched sources
     - ``bench`` 17 of 17, lines 99.9%, branches 99.5% (99.8% and 99.4% by
       the released testbench alone), mutants 30 of 30 and 18 of 20
       (default draw, released testbench), ``gatesim`` 24 of 24,
       ``equiv`` 6 of 6, ``rtl`` 7 of 7. The store lockstep against the
       eight-bank store and the mutant draws of seeds 1 to 3 (*Last
       mutants and drop-count proof*, section 9) were run on the sources
       of release 1.5 and not again on these
     - yes
   * - Views of top cell ``bft_cw`` against the layout
     - ``make BLOCK=bft_cw compare-views`` on the layout of the record run:
       48 figures, none over 3 ps, largest 0.3 ps
     - yes
   * - The base's released layout unchanged
     - the base's final DEF, GDS and abstract equal their recorded
       digests, and so do the abstracts of metal revision 1 and both
       derivatives (``released-digests`` 6 of 12 against the record of
       release 1.5); the final DEF and GDS of metal revision 1 and of both
       derivatives are new in release 1.6 and were recorded from this run
     - yes

The following picture is the derivative's floorplan, drawn by ``make
BLOCK=bft_cw floorplan-picture`` from its final DEF of the record run of
release 1.6. Its placed view, drawn by ``make BLOCK=bft_cw picture`` from
the same run's placement, is ``runs/layout_cw.png``.

.. image:: floorplan_cw.png
   :alt: Wide-store derivative floorplan, final layout
