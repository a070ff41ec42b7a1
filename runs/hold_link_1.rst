Hold on the error-sum scan link
===============================

The worst hold of the top in sign-off is the scan link from ``u_error_sum.landed[110]`` to
``u_error_sum.landed[129]`` in shift mode at FF, where the QN output of the first flop drives
the SI input of the second. It read +4.8 ps on release 1.1 (run R of ``setup_paths.rst``) and
+2.4 ps on release 1.2 (run B1), whose route stage has the setup repair of commit ``1da2b3f``.
This record traces the 2.4 ps to the two layouts. Neither layout nor any flow script was
changed.

The cause is the detailed router. No cell of the link was resized, moved or added, and the
global routes of all its nets are the same in both runs. The router took different tracks
for 10 of the 36 clock nets of the link, and its other nets kept their geometry but gained or
lost coupling to neighbours that were routed differently. After the new setup repair,
2,302 cells elsewhere differ in size or threshold voltage from R, and the router then routed
15,894 of the 28,662 nets differently. The same global-repair databases routed again at
another thread count read +3.2 and +2.9 ps. The 2.4 ps is of the size of the router's own
spread on these clock nets.

Layouts and sessions
--------------------

The release builds of R and B1 use the same lane views. Their synthesized netlist and their floorplan,
placement and tree-stage databases (DEF and database files) have equal hashes, and the
global-route reports are identical. The global-repair, route, ECO and final databases
differ.

The figures come from these sources:

* the sign-off reports ``signoff/cottontail_tr/timing/shift/FF/hold.rpt`` of each build
* timing sessions in OpenROAD, set up as sign-off sets up shift at FF (its libraries,
  ``constraints/cottontail_tr_shift.sdc``, propagated clocks, on-chip variation), on the final
  DEF with sign-off's SPEF, which give the same link to 0.1 ps
* the same sessions on the final DEF with the flow's own SPEF, and on DEF files extracted
  again with sign-off's rules and via resistances
* the flow's stage reports ``cottontail_tr/<stage>/hold_shift_FF.txt`` and route logs
* comparisons of the DEF files (cells, pins, routing statements), of the routing guides in
  the global-repair databases, read in the place-and-route tool, and of sign-off's SPEF

The comparison scripts were written for this trace and are not kept in the repository.

Arrivals and delays
-------------------

The two clock paths share the tree from ``scan_clk`` through the port buffer, ten
repeaters, the ``core_clk`` scan multiplexer ``_13946_``, ``clkbuf_0__07048_`` and
``clkbuf_2_0_0__07048_``. The launch path then takes ``clkbuf_3_0_0__07048_`` and 9 more
buffers down to ``clkbuf_leaf_100__07048_``, and the capture path ``clkbuf_3_1_0__07048_``
and 8 more down to ``clkbuf_leaf_65__07048_``. All figures are from sign-off, in ps.

===============================================  ======  ======  ======
Figure                                           R       B1      Change
===============================================  ======  ======  ======
Launch clock at ``landed[110]/CLK`` (early)      600.9   596.5   -4.4
Capture clock at ``landed[129]/CLK`` (late)      676.8   674.4   -2.4
Common point ``clkbuf_2_0_0__07048_/Y``, early   399.5   396.3   -3.2
Common point ``clkbuf_2_0_0__07048_/Y``, late    452.7   449.1   -3.6
Clock reconvergence pessimism                    53.2    52.8    -0.4
Launch branch below the common point             201.4   200.2   -1.2
Capture branch below the common point            224.1   225.3   +1.2
Data path (CLK to QN, wire to SI)                43.3    43.3    0.0
Hold slack                                       +4.8    +2.4    -2.4
===============================================  ======  ======  ======

The common path arrives 3.2 ps earlier in B1, but the pessimism credit gives it back, so the
slack is the launch branch plus the data path, less the capture branch, the 10 ps of hold
uncertainty and the 5.8 ps hold time of the SDFHx1 flop. The data path did not move. Its
net ``_02990_`` has the same route and the same load (2.76 and 2.77 fF).

Each row below is one stage of a branch, the wire of the net into the named cell plus the
cell itself. The load is the total capacitance on that net as sign-off reads it, and the
route column tells whether the DEF files of R and B1 hold the same routing for it. Loads and
delays are given for R, then B1.

=============================  ===============================  =============  ========  ===========
Launch stage, into             Net                              Load (fF)      Route     Delay (ps)
=============================  ===============================  =============  ========  ===========
``clkbuf_3_0_0__07048_``       ``clknet_2_0_0__07048_``         27.43, 28.19   same      28.1, 28.2
``clkbuf_4_0__f__07048_``      ``clknet_3_0_0__07048_``         12.12, 11.50   differs   23.5, 22.8
``clkbuf_5_1_0__07048_``       ``clknet_4_0__f__07048_``        38.51, 37.73   differs   31.1, 29.8
``clkbuf_6_3_0__07048_``       ``clknet_5_1_0__07048_``         24.96, 26.84   differs   26.9, 27.7
``clkbuf_7_4_0__07048_``       ``clknet_6_3_0__07048_``         10.69, 10.73   same      13.8, 13.9
``clkbuf_8_3__f__07048_``      ``clknet_7_4_0__07048_``         15.10, 15.29   same      12.8, 12.8
``clkbuf_9_7__f__07048_``      ``clknet_8_3__f__07048_``        12.69, 12.47   differs   14.4, 14.2
``clkbuf_leaf_52__07048_``     ``clknet_9_7__f__07048_``        2.29, 2.29     same      10.0, 10.0
``clkbuf_11_0__f__07048_``     ``clknet_leaf_52__07048_``       7.73, 7.70     differs   14.6, 14.6
``clkbuf_leaf_100__07048_``    ``clknet_11_0__f__07048_``       31.75, 31.78   differs   23.2, 23.4
``landed[110]`` CLK            ``clknet_leaf_100__07048_``      17.48, 17.49   same      3.0, 2.8
=============================  ===============================  =============  ========  ===========

=============================  ===============================  =============  ========  ===========
Capture stage, into            Net                              Load (fF)      Route     Delay (ps)
=============================  ===============================  =============  ========  ===========
``clkbuf_3_1_0__07048_``       ``clknet_2_0_0__07048_``         28.37, 29.14   same      23.3, 23.8
``clkbuf_4_1__f__07048_``      ``clknet_3_1_0__07048_``         17.63, 17.53   same      37.2, 37.4
``clkbuf_5_2_0__07048_``       ``clknet_4_1__f__07048_``        44.45, 44.32   differs   39.8, 39.7
``clkbuf_6_5_0__07048_``       ``clknet_5_2_0__07048_``         32.98, 33.08   differs   24.1, 24.1
``clkbuf_7_6_0__07048_``       ``clknet_6_5_0__07048_``         7.15, 7.12     same      12.0, 12.0
``clkbuf_8_6_0__07048_``       ``clknet_7_6_0__07048_``         2.80, 2.80     same      10.1, 10.1
``clkbuf_9_8_0__07048_``       ``clknet_8_6_0__07048_``         2.79, 2.79     same      13.3, 13.3
``clkbuf_10_2__f__07048_``     ``clknet_9_8_0__07048_``         39.24, 39.76   differs   35.9, 36.3
``clkbuf_leaf_65__07048_``     ``clknet_10_2__f__07048_``       32.32, 32.52   same      25.8, 26.0
``landed[129]`` CLK            ``clknet_leaf_65__07048_``       22.56, 22.65   same      2.6, 2.6
=============================  ===============================  =============  ========  ===========

The launch side lost 1.2 ps mostly on
``clknet_3_0_0__07048_`` and ``clknet_4_0__f__07048_``, whose wires into the next buffer
fell from 7.7 to 7.1 ps and from 14.3 to 13.0 ps, while ``clknet_5_1_0__07048_`` gave back
0.7 ps. The capture side gained 1.2 ps in small steps, the largest on
``clknet_2_0_0__07048_`` (wire to ``clkbuf_3_1_0__07048_`` from 8.4 to 8.8 ps), which kept
its route, and on ``clknet_9_8_0__07048_`` (0.4 ps), which did not. Every buffer of both
branches is the same BUFx12f LVT cell in both layouts.

From sign-off's ``hold.rpt`` of R::

                    0.0169    0.0030    0.6009 ^ u_error_sum.landed[110]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    0.0182    0.0026    0.6768 ^ u_error_sum.landed[129]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0532    0.6336   clock reconvergence pessimism
                                        0.0048   slack (MET)

and of B1::

                    0.0167    0.0029    0.5965 ^ u_error_sum.landed[110]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    0.0183    0.0026    0.6744 ^ u_error_sum.landed[129]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0528    0.6316   clock reconvergence pessimism
                                        0.0024   slack (MET)

What differs between the layouts
--------------------------------

The 37 nets of the link (the 36 clock nets from the ``scan_clk`` port down to both flops and
the data net) were compared in the DEF files of the tree, global-repair, route and final
stages. No pin on them changed its cell, cell size, threshold voltage, place or orientation
in any stage, and no pin was added. Their routing guides in the two global-repair databases
are identical, while 2,426 other nets have different guides, none of them a tree net.

After detailed routing, 10 of the 36 clock nets hold different routing:
``net87588`` in the shared repeater chain, ``clknet_3_0_0``, ``clknet_4_0__f``,
``clknet_5_1_0``, ``clknet_8_3__f``, ``clknet_leaf_52`` and ``clknet_11_0__f`` on the launch
branch, and ``clknet_4_1__f``, ``clknet_5_2_0`` and ``clknet_9_8_0`` on the capture branch
(all ``*__07048_``). The changes are short moves to other tracks and layers within the same
guides, and the wire lengths agree to within 0.8 um. For example, ``clknet_4_0__f__07048_``
runs on M6 at y = 99.728 um instead of 99.664 um between x = 256.4 and 296.3 um. The clock
nets that kept their routing changed load through coupling, as ``net87585`` did (9.14 to
8.32 fF on the same route).

The largest change in coupling found is on ``net90942``, from ``rebuffer91047`` to
``rebuffer91048``, which runs beside ``clknet_4_0__f__07048_`` and ``clknet_5_1_0__07048_``.
The tree stage left both as INVx2 SLVT. The setup repair of R sized them to INVx3 and INVx2
SLVT, and that of B1 to INVx4 and INVx4 SLVT, at the same places. With the same guide, the
router laid the net on M6 alone in R (80.2 um) and took 26.3 um of it to M4 in B1. In
sign-off's SPEF its coupling to ``clknet_4_0__f__07048_`` fell from 3.57 to 2.48 fF and to
``clknet_5_1_0__07048_`` from 1.25 to 0 fF. ``net85555`` (``load_slew85555``, BUFx2 SLVT in
R and BUFx3 LVT in B1) left the side of ``clknet_4_0__f__07048_`` in the same way
(0.92 fF to 0).

Which step caused it
--------------------

The route stage of R ran its repairs on the global routes in one call, and that of B1 as
separate steps. Their logs report the same sequence and differ only in the setup repair:

==================================  ====================================  ====================================
Step                                R                                     B1
==================================  ====================================  ====================================
Design repair                       1 cell resized                        1 cell resized
Setup repair                        2,715 cells resized (799 up, 1,052    1,148 cells resized, all up
                                    down, 864 to another threshold
                                    voltage)
Hold repair                         6 and 6 buffers                       6 and 6 buffers
First ``detailed_placement``        no cell moved                         no cell moved
Scan enable and mode sizing         285 cells                             285 cells
Second ``detailed_placement``       14.3 um in all, 1.0 um at most        15.8 um in all, 1.0 um at most
==================================  ====================================  ====================================

In the global-repair databases, 2,302 cells differ in size or threshold voltage and 131 in
place. None of them is a tree buffer or sits on the link. Detailed placement moved no clock
buffer and neither flop. The flow timed the link at +8.64 ps in R and +8.61 ps in B1 on the
global routes, and at +9.19 and +7.12 ps after detailed routing, with its own extraction.

The difference therefore first appears in detailed routing. The router received the same
guides for the link and a different design around it, and routed 15,894 of 28,662 nets
differently, 128 of the 253 tree nets among them. The ECO stage of B1 added five hold
buffers on five other nets and left the link alone (+7.12 ps in the flow before and after
it). Extraction of the route-stage DEF with sign-off's rules gives +4.8 and +2.4 ps, as on
the final DEF. Neither the ECO nor the fill moved the link.

The detailed routing of the route stage, with the stage's own settings, was run again from
both global-repair databases with 2 threads (the release builds used 8). Two such runs of R
gave identical routes. Against the original route of R, the rerun routed 17,241 nets
differently, 140 tree nets among them and 9 of the link's clock nets.

=============================================================  ======  ======
Link hold slack (ps)                                           R       B1
=============================================================  ======  ======
Flow, global routes, estimated wires                           +8.64   +8.61
Flow, after detailed routing, flow's extraction                +9.19   +7.12
Flow, final                                                    +9.14   +7.07
Sign-off                                                       +4.8    +2.4
Route-stage DEF, sign-off's extraction                         +4.8    +2.4
Routed again with 2 threads, sign-off's extraction             +3.2    +2.9
=============================================================  ======  ======

Commit ``1da2b3f`` lowered the figure only through the detailed routes. The router is
repeatable for one thread count, but any change in its input, or in the thread count, moves
these clock nets by a few tenths of a picosecond each. The four routings of the two
databases read from +2.4 to +4.8 ps, so you should not read the +2.4 ps as an effect of the
new repair on hold.

Not checked
-----------

* The router was not rerun with the 8 threads of the release builds. Whether R returns
  exactly at 8 threads was not shown, and only two layouts per thread count were compared.
* Only this link was traced, at FF in shift mode. The other modes and corners of the link,
  and other hold ends that moved, were not looked at.
* Coupling was treated as grounded capacitance, as sign-off does. Crosstalk was not
  analysed.
* The flow reads this link 4.3 to 4.7 ps above sign-off on the same DEF (9.1 against 4.8 ps
  in R). The timer, constraints and libraries were the same in both sessions, so the gap
  lies in the extraction, but it was not traced. The ECO margin of 6 ps therefore does not
  reach the link.
* The timing sessions leave the nets of the ``*_sync/`` synchronizers without parasitics,
  because of the escaped separator in their names. They do not give sign-off's worst hold
  for the whole design. The link's nets are all annotated.
* Only ``net90942`` and ``net85555`` were followed among the neighbours. The coupling of the
  other clock nets was compared as totals.
* No fix was tried.
