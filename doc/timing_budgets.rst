==============
Timing budgets
==============

Every core-side path between the top and a lane crosses the partition boundary once, so
each top-level cycle of 1000 ps is shared between the two levels. The lane is signed off
alone against its share, and the top is timed with the lane's Liberty views, which carry
the lane's share as arcs. The constraints of both levels are in ``constraints/``, one file
for each level and mode. Figures are for the SS corner, in ps unless a unit is given.


Core-side ports of the lane
===========================

Reach on the floorplan
----------------------

The lane is about 100 x 80 um and the eight copies sit in one row with 12 um channels, so
lane i spans x = 5 + 112 i to 105 + 112 i on the 900 um die. The lane's core ports are on
its north edge at y = 85 um, except the boundary ports, which are on the west and east
edges. The loop logic sits at the centre of the die (x of about 450 um), just north of
lanes 3 and 4.

=====================================  =================================  ==============
Ports                                  Register at the top                Longest reach
=====================================  =================================  ==============
``fd_mu``, ``fd_skip``, ``fd_stuff``   phase accumulator, centre          410 um
``ctl_run``                            start control, centre              410 um
``err_partial``, ``stat_*``            landing registers, centre          410 um
``smp_data``                           output strip on the north edge     150 um
``raw_data``                           capture staging, below the RAMs    60 um
``bnd_*``                              boundary registers in the channel  40 um
``core_rst_n``                         last core reset stage              150 um
=====================================  =================================  ==============

The outer lanes set the reach. The north-edge midpoint of lane 0 is at x = 55 um, so the
mu broadcast and the error return each run about 395 um along the channel and 15 um up to
the centre. Every lane is the same hardened block, so every lane gets the budget of the
farthest one.

Delay figures
-------------

The split uses these planning figures, which are estimates until a placed top gives real
ones:

===================================================  ===========
Item                                                 Figure
===================================================  ===========
flop clock-to-output                                 60 ps
flop setup                                           30 ps
buffered wire on M4 to M6                            1.2 ps/um
``core_clk`` skew across the hierarchy (limit)       100 ps
setup uncertainty                                    30 ps
===================================================  ===========

The wire figure is the one behind the transmit derivation in the specification (Port
budgets), where 420 ps of clock-to-output and wire reach a register about 300 um from
the pins.

Split of the cycle
------------------

An input budget I is the time from the mean clock arrival to the data at the lane pin, so
the lane keeps 1000 - I - 30 for the path from the pin into its input register. An output
budget O is the time that the top needs after the lane pin, so the lane keeps 1000 - O - 30
from its output register to the pin. The top share must also hold the 100 ps of skew
between a top register and a lane register.

=============  ==========  ==========  ======  =====  ==========  =========
Direction      Top path    With skew   Budget  Lane   Lane path   Lane left
=============  ==========  ==========  ======  =====  ==========  =========
into lane      552         652         700     270    80          190
out of lane    522         622         650     320    180         140
=============  ==========  ==========  ======  =====  ==========  =========

The top path into the lane is the clock-to-output of the accumulator register and 410 um
of wire (60 + 410 x 1.2). The top path out of the lane is 410 um of wire and the setup of
the landing register (410 x 1.2 + 30). Inside the lane the input register sits at the pin
(a buffer, 20 um and setup), and the farthest output register, a column output register,
is about 100 um from the north edge.

With I = 700 the mu broadcast keeps 148 ps for skew, and with O = 650 the error return
keeps 128 ps, both more than the 100 ps limit. Both budgets have a minimum of 0, so the top must deliver no input
before the mean clock arrival and the lane must hold its outputs until then.

The interpolated boundary samples into an odd lane (``bnd_smp_out`` of lane 2c to
``bnd_smp_in`` of lane 2c+1) pass no top register. That path holds both lane shares and
the wire between them, so the wire may take up to O + I - 1000 + 30 = 380 ps, which is
about 300 um against the 40 um that the channel needs.

The scan outputs of the lane carry the same output budget against the clock of their
chain in functional mode. At the top they are cut in functional mode, because the chains
of the east lanes end about 900 um from the scan pins.


ADC window
==========

``adc_data`` and ``lane_rst_n`` are stable from 350 ps before to 350 ps after each rising
lane clock edge at the pins. They are timed against the lane clock at the port, with no
reference register, as an input delay of at most 650 and at least 350. With a capture
flop at clock insertion L and a data path d, the setup slack is 1000 + L - 650 - d - setup
- 30 and the hold slack is 350 + d - L - hold - 10. The capture row therefore hangs on an
early branch of the lane clock tree so that L is close to d, and both window edges then
keep about 290 ps.

``lane_rst_n`` takes the window of the data, because a release that one lane samples a
cycle later than the others would misalign the lanes without any flag.


Crossings and asynchronous inputs
=================================

Each crossing is bounded with ``set_max_delay -ignore_clock_latency`` and its hold check
is removed. Asynchronous clock groups are not used, because they would remove the bound as
well.

============================  ================================  ===========  ==============
Crossing                      Paths                             Bound        Level
============================  ================================  ===========  ==============
``lane_clk`` to ``core_clk``  Gray write pointer, FIFO words,   1000         lane
                              lane reset status
``hclk`` to ``core_clk``      request level, core reset         1000         top
                              answer, held address and data
``core_clk`` to ``hclk``      acknowledge, core reset           1000         top
                              indication, read result
``core_rst_n``, ``hresetn``   clear pins of the reset           1000         top
                              synchronizers
============================  ================================  ===========  ==============

The bound is one core period, the shortest period on either side of every crossing. For
the Gray pointer it keeps the skew between pointer bits below one write cycle, so the
synchronizer never sees two steps at once. Held data is taken two synchronizer stages
after its level changes, which is at least 2000 ps on ``core_clk`` and 8000 ps on
``hclk``, so the same bound leaves it settled with margin.

At the top, the lane clocks reach only the lanes, and no top path joins them with another
clock. Their crossings are bounded inside the lane.


Scan shift and capture
======================

In shift mode ``scan_mode`` and ``scan_en`` are high and every clock mux passes
``scan_clk`` (10 ns), so the mode has one clock. The functional clocks are held low by
case analysis, because the mapped clock mux keeps a redundant arc from its unselected
input. In functional mode ``scan_clk`` and the scan inputs are held low for the same
reason.

At the top, each lane chain leaves the lane through its own scan port. The top can time
those chains in shift mode only if the lane's timing views carry arcs from ``scan_clk``.
Write the views from the functional constraints with ``scan_clk`` added as a clock, the
case analysis on ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` removed, and
``scan_clk`` physically exclusive with the functional clocks. Views written for
functional mode alone leave the ``lane_clk`` chain outputs untimed at the top.

Capture mode differs from shift only in ``scan_en``, which is held low, so every flop takes
its functional input and every clock gate follows its enable. The same views serve it,
because they keep the functional arcs of every port against ``scan_clk`` too.

The tester is taken to change inputs 5 ns after the scan clock edge and to strobe outputs
5 ns before the next one. Every data input therefore has an input delay of 5000 (minimum
and maximum), and every output an output delay of at most 5000 and at least 0.
