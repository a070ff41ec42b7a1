Lane repair and hold buffers
============================

Release 1.0 placed 30,661 cells in each lane, fill, decap and taps aside, of which 1,883
were hold buffers and 1,374 repair buffers (``doc/cell_classes.rst``). The runs below took
the lane alone from placement to its final layout, each on a build folder of its own, at
two to four threads. Changes A to D are the commits from ``f7685b6`` to ``d5a7577``. Counts come from the final netlist of each run, slacks from the
flow's final stage report, and the last run's slacks also from ``signoff run
signoff/tr_lane.toml --only slack,electrical`` on its layout.

Where the hold buffers went
---------------------------

Each hold buffer of the release layout was followed forward through other hold and repair
buffers to the pins that it serves:

============================================  ============
Endpoint                                      Hold buffers
============================================  ============
FIFO entry flops, scan input (SI)             1,048
FIFO entry flops, data input (D)              164
gates in front of registers                   150
column sample flops, SI                       84
FIFO read data flops, SI                      81
boundary window flops, D (``bnd_raw_in``)     69
other                                         287
============================================  ============

Three quarters were in shift mode, on scan inputs. The tree stage found 2,144 ends short
of the 10 ps margin, the worst at ``u_fifo.g_entry[1].data[52]/SI`` (-42.5 ps at FF):

::

    u_capture.word[48]/CLK                        64.67   (capture row branch)
    u_fifo.g_entry[1].data[52]/SI  arrival       106.45
    u_fifo.g_entry[1].data[52]/CLK               139.83   (behind the entry's clock gate)
    slack (VIOLATED)                             -37.90

The lane_clk chain had been stitched by location alone. The 16 FIFO entries interleave
bit by bit, each behind its own clock gate, so nearly every link of the chain crossed from
one gated branch to another, or from the early capture row into an entry, and the
branches share no tree below the gates.

The repairs after global routing and on the routed lane padded every end below the margin
plus slack in hand at ends that met it: the routed repair found one end 1.4 ps short of
10 ps and inserted 402 hold buffers, and the global-route repair 452. The top already
limited both to missed ends.

Changes
-------

A. The chains are stitched one clock branch at a time: the flops behind one clock gate, the
   capture row, and the free flops, each snaked by location, the branches from west to
   east (``flow/tr_lane/scan.tcl``). The repairs after global routing and on the routed
   lane pad missed ends only, as at the top (``route_hold_options``).
B. Hold repair may use the RVT delay cells ``HB1xp67`` to ``HB4xp67``, which the platform's
   bar on cells under unit drive had left out, so that one cell serves where two or three
   buffers did (``repair_hold`` in ``flow/common.tcl``). They are barred again for every
   other repair.
C. The timed global placement keeps none of its repairs
   (``-keep_resize_below_overflow 0``). It had kept 1,406 buffers, sized for the placement's
   wire estimates, and the repair after the tree then inserted what the tree stage's timing
   needed.
D. Wires are estimated from the extraction rules from the placement on
   (``estimate_settings``, a hook). With the platform's wire values alone the estimates were
   pessimistic (sign-off read setup 9 ps better than the flow's final report on B's layout),
   and the repair after the tree bought the difference back with buffers.

Results
-------

=====  ============  ==============  ===========  ==============  =============
Run    Hold buffers  Repair buffers  Lane cells   Setup SS, flow  Hold FF, flow
=====  ============  ==============  ===========  ==============  =============
1.0    1,883         1,374           30,661       +12.5 ps        +14.2 ps
A      673           1,233           not counted  +18.5 ps        +10.1 ps
B      426           1,233           29,127       +18.6 ps        +10.3 ps
C      457           654             28,818       +27.9 ps        +10.1 ps
D      415           0               28,142       +7.4 ps         +10.4 ps
=====  ============  ==============  ===========  ==============  =============

Lane cells leave out fill, decap and taps. After A the FIFO entries' scan inputs took no
hold buffer. What is left is mostly functional: the capture row, which is clocked about
75 ps ahead of the FIFO entries so that it meets the ADC window, into the entries' data
inputs, the boundary inputs at their port budgets, and links between SLVT flops, whose
clock-to-output is 26 ps where RVT's is 41.

Sign-off's timing of three of the layouts (``--only slack,electrical`` for B and D, the
release run for 1.0) against the flow's final report:

=====  ==============  ==================  =============  =================
Run    Setup SS, flow  Setup SS, sign-off  Hold FF, flow  Hold FF, sign-off
=====  ==============  ==================  =============  =================
1.0    +12.5 ps        +18.0 ps            +14.2 ps       +12.5 ps
B      +18.6 ps        +27.6 ps            +10.3 ps       +9.8 ps
D      +7.4 ps         +13.4 ps            +10.4 ps       +9.3 ps
=====  ==============  ==================  =============  =================

Hold at FF agrees within 1.7 ps. No margin was changed: the lane keeps its 10 ps hold
margin on top of the specification's 10 ps hold uncertainty. B's layout also passed
the DRC check (36 windows) with the delay cells in it.

Tried and dropped: a hold margin of 5 ps on D took the hold buffers only from 415 to 394 and
setup from +7.4 to +5.6 ps, so the lane keeps 10 ps. Not tried: the lane's 413 port buffers
and the 223 ``load_slew`` buffers of D, which drive the ``scan_en`` tree and 59 other nets
that the repair after placement found too near their slew limits.
