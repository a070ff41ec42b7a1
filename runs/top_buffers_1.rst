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

T5 is T3 with the transmit bus's planned repeaters and the clock steps that came with them
(``runs/top_transmit_1.rst``): 5,605 repeaters and no repair buffer on the bus. The whole
design then places 250,944 cells, 944 over the target of 250,000. Its setup at SS is +9.5
ps in the flow's report, against +24.1 ps for T3, since the repair sizes the repeaters down
to the slack it aims at.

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
T5     918    6,753     25,808     +9.5 ps    +6.6     +6.1 ps         D
=====  =====  ========  =========  =========  =======  ==============  =====

The ``rebuffer`` cells are most of the repair buffers. Top cells leave out fill, decap,
taps and the lanes. Hold FF is in ps. With T3's top and run D's lanes the whole design places
253,427 cells (``make cell-classes``), against 279,712 in release 1.0.

Repair buffers by net group (``make cell-classes``):

=======================  ===========  ======  ======
Group                    Release 1.0  T3      T5
=======================  ===========  ======  ======
transmit                 11,822       7,658   0
equalizer                1,938        2,290   2,095
capture                  2,103        1,871   1,477
scan                     1,189        1,134   1,126
boundary                 718          695     660
lane control and status  626          548     593
other                    645          585     618
AHB                      532          489     485
fractional delay         150          99      107
loop                     89           107     125
clocks and resets        37           32      36
=======================  ===========  ======  ======

T5 also has 5,605 transmit repeaters, which the cell classes count apart.

Hold buffers fell from 1,134 to 519 (T3) and 669 (T5) in the capture group, from 457 to 232
and 157 in the equalizer group, and from 489 to 20 and 16 in the scan group.

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` ran in a clean clone of commit ``970bd9e``, whose
flow is T3 with the lanes of run D, from 07:38 to 09:09 UTC on 12 processors. The lines are
in ``runs/signoff_1.1_trial.txt``.

=====================  ==============================  ==================================
Figure                 tr_lane                         cottontail_tr
=====================  ==============================  ==================================
verdict                SIGNOFF PASS, 27 checks         SIGNOFF FAIL on ``ir``, 29 passed
setup slack            +13.4 ps (1.0: +18.0)           +27.5 ps (1.0: +51.7)
hold slack             +9.3 ps (1.0: +12.5)            +6.3 ps (1.0: +10.9)
power in the workload  16.3 mW (1.0: 16.6)             202.0 mW (1.0: 208.7)
cell area              4,725 um2 (1.0: 4,899.5)        3,408 um2 (1.0: 4,028)
IR drop, VDD           passed                          2.05% (limit 2%, 1.0: 1.56%)
=====================  ==============================  ==================================

The own checks all passed: flat timing setup +13.4 ps and hold +6.3 ps, ``core_clk`` skew
45.1 ps and insertion 516.9 ps, capture spread 3.4 ps, SLVT 10.36% overall, and every
chain of both levels shifting its length. The worst drop lies at ``rebuffer42209``
(647.8, 145.8 um), beside the transmit bus's second register stage in the corridor.

On T5's layout, sign-off's slack, electrical and IR checks alone ran (``--only``, the lane
timed by its views): setup +16.7 ps and hold +2.2 ps passed, and the drop failed at 2.41% on
VDD beside the first register stage (``_15283_``, 261.7, 148.5 um) and 2.01% on VSS beside
the second (``clkbuf_leaf_19__07048_``, 653.4, 152.6 um). Both trials thus move current into
the corridor's two register stages, where release 1.0 dropped 1.56%, and the cause was not
traced further. The record run's ``runs/signoff.csv`` is not committed, and no release run was
made, so neither layout is a release.

One fix was tried on T5 for the drop: the guides of the two register stages were widened
from 60 to 120 um along the corridor, to halve the current density beside them. The global
routes then missed setup by 242.7 ps on 79 ends, more than the route stage allows, and the
run stopped there, so it was dropped without an IR check. The drop is open
(``signoff/pending``).
