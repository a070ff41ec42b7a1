Top setup paths and the repair on the global routes
===================================================

The top closes setup at the slow corner (SS) in the functional mode on its transmit bus.
Release 1.1 (commit ``1c5ff61``) read +32.6 ps there in sign-off. Run C2 of "Top repair
buffers and IR drop, second pass" (``runs/top_buffers_2.rst``, section Runs) read +1.6 ps,
although it differed from C4, the release's flow, only in the tree stage's port-buffer
rule (commit ``f5cb0f5``). This record names the worst paths, traces the 31 ps between the
two layouts to the repair on the global routes, and tests a change to that repair.

Each run below was made in a build of its own from the release build, with the release's
lanes and placement. Sign-off's figures come from ``signoff run signoff/cottontail_tr.toml
--only slack`` on the run's layout (``--only slack,electrical`` for B1), and the flow's from
its stage reports.

=====  ===================================================================================
Run    Flow
=====  ===================================================================================
R      The release build of commit ``1c5ff61``, which is the C4 flow
C2r    R's placement with ``f5cb0f5`` taken back, from the tree stage on
A1     R with the last pass of the setup repair on the global routes left out
       (``-skip_last_gasp``), from the route stage on
A2     C2r with A1's change
B1     R with the setup repair on the global routes sizing cells up only and at their own
       threshold voltage (``-skip_size_down -skip_vt_swap``), from the route stage on
B2     C2r with B1's change
=====  ===================================================================================

C2r repeats C2 exactly. Its flow's final report read +2.74 ps and sign-off +1.56 ps, as in
the earlier record.

Worst paths of the release
--------------------------

Every group below is clocked by ``core_clk`` at both ends. The ports count from the mean
clock arrival of the top's registers, which sign-off takes at the register nearest to it
(``u_capture.g_ram[1].stage[1]``, 449.8 ps at SS). The hclk to core_clk crossings, bound
by a maximum delay, keep 397 ps or more.

========================================  ========================================  =====  ==========  =========
Start                                     End                                       Ends   Under       Worst
                                                                                           100 ps      (ps)
========================================  ========================================  =====  ==========  =========
``tx_in[*]``                              ``u_tx_pipeline.middle[*]``               768    429         +32.6
``u_tx_pipeline.data_out[*]``             ``tx_out[*]``                             768    291         +46.0
``u_error_sum.landed[*]``                 ``u_error_sum.error_total[*]``            21     1           +91.9
SRAM ``rd_out``                           ``u_registers.result_data[*]``            26     1           +99.1
``u_bridge.access_address[*]``            clock gate enables of ``u_capture``       12     0           +113.1
``u_start.ctl_run``                       ``u_lane0/ctl_run``                       1      0           +119.5
``u_bridge.access_address[*]``            SRAM ``ce_in``                            3      0           +119.8
``u_capture.state[*]``                    SRAM ``ce_in``                            9      0           +120.2
``u_bridge.access_address[*]``            ``u_registers.result_data[*]``            6      0           +121.6
``u_error_sum.error_total[*]``            ``u_loop_filter.integrator[*]``           24     0           +128.0
``u_loop_filter.integrator[*]``           ``u_loop_filter.increment[*]``            16     0           +128.8
``u_bridge.access_address[*]``            SRAM ``addr_in``                          44     0           +131.1
========================================  ========================================  =====  ==========  =========

The worst path runs from the west edge to the first register stage of the bus. Its launch
clock is the reference register's late arrival, reached through the clock gate
``u_capture.g_ram[1].u_stage_gate.u_icg``, and its capture clock is the early arrival at
``u_tx_pipeline.middle[128]``, 13 buffers below the ``core_clk`` mux on the leaf
``clkbuf_leaf_22__07048_`` (fanout 41). Every net of the path is a kept transmit net, so it
holds no repair buffer, and each stage has a fanout of 1. From ``timing/func/SS/setup.rpt``::

                    0.0163    0.0013    0.4876 ^ u_capture.g_ram[1].stage[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.5500    1.0376 ^ input external delay
     1    1.6714    0.0184    0.0067    1.0443 ^ tx_in[128] (in)
     1   10.4461    0.0426    0.0299    1.0742 ^ transmit_repeater1821/Y (BUFx3_ASAP7_75t_SL)
     1   12.7698    0.0859    0.0626    1.1368 ^ transmit_repeater1820/Y (BUFx2_ASAP7_75t_L)
     1   17.5504    0.1021    0.0671    1.2040 ^ transmit_repeater1819/Y (BUFx2_ASAP7_75t_SL)
     1   18.8149    0.1097    0.0745    1.2784 ^ transmit_repeater1818/Y (BUFx2_ASAP7_75t_SL)
                    0.1167    0.0156    1.2940 ^ u_tx_pipeline.middle[128]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
                    0.0262    0.0011    1.4087 ^ u_tx_pipeline.middle[128]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0300    1.3787   clock uncertainty
                              0.0000    1.3787   clock reconvergence pessimism
                             -0.0521    1.3266   library setup time
                                        0.0326   slack (MET)

The port lies at (0.0, 114.2) um, the repeaters at x = 5.8, 38.7, 107.8 and 177.0 um, and the
register at (246.4, 155.0) um. The data takes 256.4 ps from the port. The reference and the
capture register share the tree down to ``clkbuf_6_1_0__07048_``, but a port's delay earns no
credit for a common clock path, so the 78.9 ps between the reference's late arrival and the
register's early one is lost in full. The two latencies differ by 5.1 ps at their midpoints
between early and late, and the other 73.8 ps is the spread between early and late arrival on
the two clock paths.

What moves the bus
------------------

In C2r the transmit outputs came first instead: ``u_tx_pipeline.data_out[86]`` to
``tx_out[86]`` at +1.6 ps, then the inputs at +13.1 ps. The same bit reads +68.9 ps in R.
The 37 ports that ``f5cb0f5`` buffers (``haddr[0]`` and ``haddr[2]`` to ``[15]``,
``hwdata[0]`` to ``[15]``, ``hwrite``, ``core_rst_n``, ``hresetn``, ``scan_clk``,
``scan_en`` and ``scan_mode``) lie on none of these paths. The transmit inputs drive kept
repeaters, which both rules leave alone.

The clock tree is not the cause. It is built before the port buffers go in, and both runs
reported the same tree before repair (worst setup -556.58 ps, the same SRAM taps). In
sign-off the mean register latency is 449.8 ps in R and 448.2 ps in C2r, the first bus
stage is 3.1 ps later in C2r and the output stage 2.8 ps earlier, both in favour of C2r.
Placement is not the cause either: none of the 1,536 bus registers moved, and the cells of
``tx_out[86]`` stand at the same places in both layouts. Their sizes differ:

=========================  ============================  ============================
Cell of ``tx_out[86]``     R                             C2r
=========================  ============================  ============================
``_12314_``                INVx4, SLVT, 37.6 ps          INVx2, SLVT, 61.4 ps
``transmit_repeater1492``  BUFx3, SLVT, 73.2 ps          BUFx2, SLVT, 101.0 ps
``transmit_repeater1493``  BUFx3, SLVT, 70.3 ps          BUFx2, SLVT, 91.4 ps
``transmit_repeater1494``  BUFx2, SLVT, 59.1 ps          BUFx2, SLVT, 62.5 ps
Arrival at the port        835.0 ps                      904.0 ps
=========================  ============================  ============================

The bus's 5,624 repeaters by threshold voltage after each stage show where the two runs
part (SLVT / LVT / RVT):

===================  ===================  ===================
After                R                    C2r
===================  ===================  ===================
Placement            2,816 / 2,612 / 196  2,816 / 2,612 / 196
Tree stage           3,123 / 930 / 1,571  3,331 / 722 / 1,571
Global-route repair  3,277 / 780 / 1,567  1,498 / 2,555 / 1,571
Final                3,277 / 780 / 1,567  1,498 / 2,555 / 1,571
===================  ===================  ===================

The runs first part at the tree stage's repair, which starts from the netlist with or
without the 37 buffers. It resized 23,949 cells in R and 20,638 in C2r. The global routes
then missed setup at four ends by up to 16.3 ps in R, and at one SRAM read
(``u_registers.result_data[3]``) by 33.9 ps in C2r. Without options the setup repair on the
global routes sizes every cell again for slack and area, on paths that met as well. It
resized 2,715 cells in R, 864 of them to another threshold voltage, and 5,147 in C2r, 2,524
of them to another threshold voltage. The repair cannot buffer the bus, whose nets are
kept, so the bus kept whatever slack that sizing stopped at. The flow's global-repair report
read ``setup SS: worst slack 19.68 ps`` in R and ``7.54 ps`` in C2r. Detailed routing took
C2r to 3.04 ps, and the ECO stage repairs only a miss below zero. Against R, the 768 output
ends of C2r lost 26.8 ps on average (standard deviation 19.9 ps), the input ends 6.1 ps and
the other 9,682 ends gained 0.8 ps.

The port buffers only change where the repairs start. The bus has the least slack of the
design and cannot be buffered, so its worst end takes whatever margin the last sizing pass
before detailed routing happens to leave.

Repair on the global routes
---------------------------

The setup repair on the global routes (``flow/cottontail_tr/route.tcl``) now sizes cells up
only and keeps their threshold voltage. Hold repair and the second setup round, which runs
only where the first leaves a miss, are unchanged. Leaving out the repair's last pass (A1,
A2) was not enough. In A2 the repair on the global routes still resized 4,639 cells, 2,012 of
them to another threshold voltage, and the flow's final report read +10.9 ps.

=====  ==========  ==========  ======  ======  ========  ========  ======
Run    Global      Global      Routed  Final   Sign-off  Sign-off  Cells
       routes      repair                      setup     hold
=====  ==========  ==========  ======  ======  ========  ========  ======
R      -16.3       +19.7       +41.5   +38.6   +32.6     +4.8      23,844
C2r    -33.9       +7.5        +3.0    +2.7    +1.6      +4.9      23,770
A1     -16.3       +30.2       +42.0   +41.8   +28.9     +4.5      23,845
A2     -33.9       +9.0        +10.9   +10.9                       23,771
B1     -16.3       +14.4       +46.4   +45.5   +35.9     +2.4      23,849
B2     -33.9       +32.8       +43.2   +43.1   +33.2     +4.3      23,863
=====  ==========  ==========  ======  ======  ========  ========  ======

All figures are in ps, setup at SS and hold at FF. Cells are the top's logic cells of the
flow's final report, and a blank was not run. In B1 and B2 the global-route repair resized
1,148 and 1,147 cells, all of them up, and the bus kept the tree stage's threshold voltages.
Its worst ends in sign-off were ``tx_in[235]`` (+35.9 ps) in B1 and ``tx_in[148]``
(+33.2 ps) in B2, and the transmit outputs kept 55.7 and 57.9 ps. B1 passed the electrical
check. Its hold fell to +2.4 ps at FF, at ``u_error_sum.landed[129]``, from +4.8 ps in R.

Not checked
-----------

B1 was signed off for slack and the electrical check only. Its IR drop, clocks, routing,
DRC, LVS, antennas, power and equivalence were not run. Its bus holds 3,123 SLVT repeaters,
against 3,277 in R and 1,498 in C2r. Each setting ran on two layouts only, so the spread of B1's result
over other upstream changes is not known. The second setup round on the global routes
keeps its old options, since no run reached it, and the ECO stage's repair was not
changed. The flow's own reports take ``u_tx_pipeline.data_out[114]`` as the reference
register and credit up to 56 ps of common clock path on the transmit outputs, which
sign-off does not. That difference was not traced. The lanes were not rebuilt.
