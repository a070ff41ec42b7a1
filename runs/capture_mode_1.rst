Scan capture mode, first timing
===============================

A capture cycle runs with ``scan_mode`` high and ``scan_en`` low. Every clock multiplexer of
both levels then passes ``scan_clk``, so the ``lane_clk``, ``core_clk`` and ``hclk`` domains
and the RAMs take the same edge through branches that the tree builder balanced only within
their own clock. The FIFO's two sides, the Gray pointers and their synchronizers, and the
AHB crossings become same-clock paths whose hold depends on that branch skew.

``constraints/tr_lane_capture.sdc`` and ``constraints/cottontail_tr_capture.sdc`` time this
cycle. They differ from the shift constraints only in ``scan_en``, held at 0 by case
analysis, so every flop takes its functional input and every clock gate follows its
functional enable. The tester's port timing is that of shift (inputs 5 ns after the edge,
outputs strobed 5 ns before the next). They hold no exception between registers. The only
exception is the bound on ``core_rst_n`` and ``hresetn`` at the top, which reach only the
clear pins of the two reset synchronizers while ``scan_mode`` bypasses them, as in shift.

Both sign-off configurations and the flat timing check gained the mode. It was first timed
on the layouts of release 1.1 (the release build of commit ``1c5ff61``), with the
configurations of commit ``cb0f91b`` (``signoff run ... --only slack,sdc,constrained,exceptions``)
and the flat check of commit ``f760d11``.

Branch skew
-----------

Before any change, the flat capture sessions gave these arrivals of ``scan_clk``, grouped by
the clock that each register has in functional mode (``checks/clocks.py``).

=====================  =========  ====================  ====================
Branch                 Registers  SS, ps                FF, ps
=====================  =========  ====================  ====================
SRAM clock pins        13         904.3 to 1149.1       485.3 to 636.5
``hclk``               76         1019.8 to 1164.8      571.9 to 659.3
``lane_clk`` (lanes)   13,184     1031.3 to 1318.3      565.9 to 729.5
``core_clk`` (top)     4,026      1059.0 to 1232.7      582.1 to 688.2
``core_clk`` (lanes)   27,792     1095.0 to 1268.6      597.0 to 696.6
all branches                      414.0 spread          244.2 spread
=====================  =========  ====================  ====================

The ``lane_clk`` range is the widest because the capture row of each lane hangs on an early
branch for the ADC window. The SRAMs come earliest, and their clock-to-output of several
hundred picoseconds covers that.

Slack
-----

==============  ===============  ===============  ===============  ===============
Mode            Lane setup       Lane hold        Top setup        Top hold
==============  ===============  ===============  ===============  ===============
func, SS        +13.4 ps         +27.0 ps         +32.6 ps         +35.6 ps
func, FF        +169.8 ps        +9.3 ps          +188.6 ps        +4.8 ps
shift, SS       +4726.5 ps       +27.0 ps         +1961.6 ps       +35.6 ps
shift, FF       +4844.7 ps       +9.3 ps          +1533.0 ps       +4.8 ps
capture, SS     +4726.5 ps       +27.0 ps         +1961.6 ps       +35.6 ps
capture, FF     +4844.7 ps       +9.3 ps          +1533.0 ps       +4.8 ps
==============  ===============  ===============  ===============  ===============

Flat timing across the hierarchy gave capture setup +1961.6 ps at SS and +1533.0 ps at FF,
and hold +27.0 ps and +4.8 ps, the figures of shift. At the top, the worst hold on a
functional input in capture is +9.1 ps at FF (``u_capture.g_ram[0].u_ram.u_macro/wd_in[61]``),
the bridge's synchronizers keep at least +10.1 ps and the bus slave's +28.7 ps.

Capture closed with no buffer added, and the crossings' ``set_max_delay`` bounds in
functional mode are untouched. The reason is that shift already timed the same paths. The
scan flop's Liberty keeps its setup and hold checks on ``D`` whatever ``SE`` is held at, so
the shift sessions timed every functional path on ``scan_clk`` too, and they were closed
there by feeding the lanes' ``scan_clk`` pins through copies of the ``core_clk`` branches
(the integration guide, Scan). Capture differs only at the clock gates, which now
follow their enables, and no worst path runs through one.

The lane's timing views carry capture. ``checks/model_vs_flat.py`` in capture gave the same
worst setup at both corners and the same worst hold at FF as flat timing (hold at SS: +35.6 ps
with the models, +27.0 ps flat, whose worst path lies inside a lane). The models were at most
70.6 ps pessimistic on one endpoint and at most 54.3 ps optimistic, on a setup slack of
4.6 ns, and 45.1 ps on a hold slack of 553.6 ps (``hrdata[4]``).

Not checked
-----------

No test pattern was generated or simulated in capture, and the testbench does not run a
capture cycle. The TT corner is timed by sign-off alone.
