Top repair and hold buffers
===========================

Release 1.0 placed 34,424 cells at the top, fill, decap and taps aside: 19,849 repair
buffers (11,822 of them on the transmit bus) and 2,629 hold buffers. The runs below took
the top from synthesis to its final layout on a build folder of their own, at two to four
threads, with the lanes of the runs in ``runs/lane_buffers_1.rst``. Counts come from the
final netlist of each run, slacks from the flow's final stage report, which times the
lanes by their views.

Runs
----

T1 took the lanes of run C, hold repair with the RVT delay cells and the chains stitched by
clock branch (the top's chains go through the same procedure as the lane's). Its top had
8,453 hold buffers. The repair on the routed top had found 7 ends short of hold and
inserted 5,187 buffers:

::

    Found 7 endpoints with hold violations.
        0 |       0 |       0 |  +0.0% |  -1.458 |  -1.458 | u_tx_pipeline.middle[740]/D
    final |    1042 |    5187 |  +0.4% |  17.088 |   0.000 | u_tx_pipeline.data_out[193]/SI

That repair lacked the option that pads missed ends only, which the repair on the global
routes already had. With it (T1b) the same route drew no hold buffer and 3,266 stayed.

The hold buffers of T1b were traced to their ends: 878 on ``u_eq_output.eq_data`` data
inputs, 826 on the RAM stages' data inputs and 410 on ``eq_data`` scan inputs. On the
final, extracted layout these ends met hold by 40 to 78 ps, the buffers included. They had
gone in after the tree, where the estimated wires spread the registers' clock over 70 ps
at SS (``eq_data[322]`` clocked at 299 ps and ``eq_data[321]`` at 385 ps at FF); once
routed and extracted the spread was 51 ps. T2 repairs hold after the tree to 0 ps instead
of 10, and T3 estimates the wires from the extraction rules in every stage from the tree
on, as the lanes do (their run D), and repairs the routed top to 6 ps. Sign-off had read
the top's hold 4 ps below the flow's final report in release 1.0 (+10.9 against +14.8 ps),
because it times the lanes flat where the flow times their views, and the repair on the
routed top still only ran when an end failed outright.

With estimates from the rules, the repairs after the tree took out 10,669 buffers and
put in 3,465, and those on the global routes took out 2,653 and put in 877. The tree's
skew over the top's registers fell from 50.6 to 19.0 ps at SS and its insertion from
504.7 to 465.2 ps.

T4 also estimated from the rules in the floorplan and the placement. The timed placement
then kept few repairs, and the top reached +12.1 ps of setup on the global routes, but
after detailed routing setup was -183.6 ps and the ECO left -160.4 ps; the estimates had
warned that all signal layers were closed in places along one axis
(``EST-0332``). It was dropped.

=====  =====  ========  =========  =========  =======  ==============  =====
Run    Hold   rebuffer  Top cells  Setup SS   Hold FF  Shift hold FF   Lanes
=====  =====  ========  =========  =========  =======  ==============  =====
1.0    2,629  19,099    34,424     +56.8 ps   +14.8    +14.8 ps        1.0
T1     8,453  18,128    39,249     +41.7 ps   +17.1    +17.1 ps        C
T1b    3,266  18,128    34,062     +46.8 ps   +3.6     +13.4 ps        C
T2     2,279  18,126    33,074     +33.9 ps   +3.4     +2.9 ps         C
T3     993    14,545    28,291     +24.1 ps   +7.2     +6.2 ps         D
T4     713    8,946     24,296     -160.4 ps  +6.3     +6.3 ps         D
=====  =====  ========  =========  =========  =======  ==============  =====

The ``rebuffer`` cells are most of the repair buffers. Top cells leave out fill, decap,
taps and the lanes. Hold FF is in ps. With T3's top and run D's lanes the whole design places
253,427 cells (``make cell-classes``), against 279,712 in release 1.0.

T3's repair buffers by net group, against release 1.0 (``make cell-classes``):

=======================  ===========  ======
Group                    Release 1.0  T3
=======================  ===========  ======
transmit                 11,822       7,658
equalizer                1,938        2,290
capture                  2,103        1,871
scan                     1,189        1,134
boundary                 718          695
lane control and status  626          548
other                    645          585
AHB                      532          489
fractional delay         150          99
loop                     89           107
clocks and resets        37           32
=======================  ===========  ======

Hold buffers fell from 1,134 to 519 in the capture group, from 457 to 232 in the equalizer
group and from 489 to 20 in the scan group.
