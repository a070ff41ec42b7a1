Transmit bus repeaters
======================

The release layout put 11,822 repair buffers on the 768-bit transmit bus, about five on each
of its 2,304 stages of some 300 um, and 767.6 mm of wire. This pass found where they come
from, planned the bus's repeaters in the placement script instead, and mended three clock
steps that the new placement upset. The trials and the result below were built on the flow of release 1.0.1 (commit
``cfb75e9``) with its lanes, in builds of their own, the result with ``make gds-top``. On
main the same scripts are commits ``2545b79`` (repeaters), ``7757b20`` (clock steps) and
``83fc2b5`` (repeaters counted in ``make cell-classes``); the repair on the routed top
already padded only missed ends there. Their layout with the lanes and estimates of
``runs/lane_buffers_1.rst`` is run T5 of ``runs/top_buffers_1.rst``. The place
and route tool's log lines behind the figures below are in ``tools/logs/transmit_bus.rst``.

Cause
-----

A copy of the release's placement script that counted the bus's buffers after each step
gave these figures. The later figures come from the release's own layouts.

==================================  ============
After                               Bus buffers
==================================  ============
timed global placement              13,626
repair of slew, load and length     14,533
setup repair at placement           13,988
setup repair behind the tree        11,821
repair on the global routes         11,822
==================================  ============

The timed global placement keeps the buffers of its own repair, and it and the repair after
it string buffers along each stage at a pitch of about 60 um. The estimate behind both is the
platform's ``set_wire_rc`` value for signal wires, 32.3 ohm/um and 0.173 fF/um, which the
placement and the tree stage both use. Neither setup nor wire resistance sets the pitch. The
middle stage had 237 ps of setup slack at placement and got the same pitch, and with the bus
given M6 for the estimate the timed placement still put 13,345 buffers on it. With the bus
kept from the timed placement, the repair after it found 3,305 long wires and 4,064 slew
violations in the top and put 9,750 buffers on the bus, again about every 60 um. The repair on
the global routes, which estimates from the routes' own layers, added one buffer to the bus.

Wire values and stage delay
---------------------------

==========================================  ==========  ==========  ==============
Source                                      Layer       ohm/um      fF/um
==========================================  ==========  ==========  ==============
platform ``setRC.tcl``, ``set_layer_rc``    M4          20.3        0.189
platform ``setRC.tcl``, ``set_layer_rc``    M6          11.9        0.176
platform ``setRC.tcl``, ``set_wire_rc``     signal      32.3        0.173
extraction rules, narrowest wire            M4, M6      18.0, 11.9
release's extracted bus nets, mostly M4     M4          21.2        0.149
release's extracted bus nets, mostly M6     M6          15.9        0.163
==========================================  ==========  ==========  ==============

The extracted figures include the vias and the M2 pin stubs of each net. A 300 um stage was
timed in OpenSTA at SS with the 5% late derate, on a distributed RC line, with BUFx4f
repeaters and a flop's D pin as load. Each cell gives the delay from the driver's input and
the worst slew.

========  =============  ==============  ==============  ==============
Layer     Driver         No repeater     One repeater    Two repeaters
========  =============  ==============  ==============  ==============
M6        INVx3          144 ps, 320 ps  153 ps, 113 ps  173 ps, 70 ps
M6        port's BUFx2   262 ps, 501 ps  234 ps, 115 ps  236 ps, 70 ps
M4        INVx3          201 ps, 492 ps  184 ps, 154 ps  196 ps, 88 ps
M4        port's BUFx2   315 ps, 657 ps  266 ps, 155 ps  261 ps, 88 ps
estimate  INVx3          253 ps, 658 ps  207 ps, 190 ps  207 ps, 100 ps
estimate  port's BUFx2   348 ps, 785 ps  279 ps, 191 ps  268 ps, 100 ps
========  =============  ==============  ==============  ==============

The input stage has 294 ps from the pin's edge (``tx_in[205]`` in the release's report), the
output stage about 330 ps after clock-to-output, and the middle stage over 800 ps. Without a
repeater a stage breaks the 320 ps slew limit on M4 and from the port on M6, one repeater
meets slew and the budget on either layer and on the estimate, and a second one gains no
speed.

Fix
---

The placement now inserts the repeaters after the untimed placement and spaces them again
after the timed one. Each stage gets one beside its pin and the rest evenly spaced at most
150 um apart, or 100 um on the input stage, and each stage's inverter stands beside its
register. An input rises beside its pin into the corridor, and an output leaves the corridor
beside its pin. The bus's nets are kept from every repair but hold repair, which lifts the
mark in the tree, routing and ECO stages.

The new placements upset three steps of the clock tree stage. Four SRAM clock buffers climbed
to one branch 23 to 170 um away and clocked the second stage's registers 30 ps late, so that
the port registers lay 33.5 ps off the mean (limit 30) and the global routes missed by 20.9 ps
at ``tx_out``. An SRAM that climbs to a branch more than 60 um away now joins it through a tap
buffer beside the branch. Stopping the climb there instead kept the spread at 13.2 ps but cost
3,382 hold buffers at the tree stage, against 2,567 with the taps. In another placement the
placement's repair hung the ``core_clk`` mux's two scan inputs on buffers 140 um apart, and
the tree stage needed 9,611 hold buffers. Each mux's scan inputs are now joined on one net,
and the wire to the mux after its move to the port is repeated every 100 um, which brought
that placement to 1,085.

With two repeaters on the input stage, the extracted routes missed hold by 1.5 ps at
``tx_in[707]``. The ECO's repair, which keeps slack in hand, then added 4,180 hold buffers.
Sign-off's slack check then passed with 9.5 ps of hold. Padding only the missed ends, as on
the global routes, added one buffer, but left 3.9 ps at ``tx_in[713]``, which sign-off read as
-5.3 ps. The input stage's register takes the late
clock, about 80 ps after the early clock of the reference register at SS, so the stage now
gets the 100 um pitch. The ECO keeps the missed-ends rule, and on this layout it found
nothing to repair.

Tried and not kept
------------------

- M6 for the bus's estimate, with the tool's layer command. The estimated wire capacitance of
  the bus rose by about 55% (46.8 to 73.4 fF on ``tx_in[205]``), above the extracted 0.15 to
  0.16 fF/um, and the timed placement still added 13,345 buffers.
- Planned repeaters without keeping the repairs off. The repair after placement added 3,711
  buffers for slew and length, and the bus ended at 13,735 after setup repair. A wire length
  limit of 200 um on that repair found 6,266 long wires and ended at 13,238.
- M4 to M6 for the bus on the global routes. 1,812 gcell edges were over their adjusted
  capacity, against 798 to 1,177 in the runs without it, the port registers lay 42 ps off the
  mean, and the repaired global routes missed setup by 38.8 ps, so the stage stopped. M6 and
  M7 alone were not tried.
- Repeaters on a straight line from pin to register, through the SRAM row. The global routes'
  clock skew was 58.6 ps against 46.8 ps on the corridor path, and their hold repair added
  about 2,300 buffers against 1,295.

Result
------

From the final stage reports and ``make cell-classes`` on the final DEF.

===================================  ============  ============
Figure                               Release       This pass
===================================  ============  ============
bus repair buffers                   11,822        0
bus repeaters                        0             5,615
bus hold buffers                     0             0
bus nets                             15,660        9,455
bus wire                             767.6 mm      774.3 mm
top repair buffers                   19,849        7,990
top hold buffers                     2,629         1,805
top clock tree buffers               355           378
top cells without fill and taps      34,424        27,449
whole design without fill and taps   279,712       272,737
setup SS, final                      +56.8 ps      +33.4 ps
hold SS, final                       +25.8 ps      +36.0 ps
hold FF, final                       +14.8 ps      +13.7 ps
hold shift FF, final                 +14.8 ps      +13.7 ps
port registers off the mean, SS      10.2 ps       12.9 ps
global route overflow                0             0
router violations, final             0             0
===================================  ============  ============

On the bus, setup at SS is 43.9 ps at the first stage, 283 ps at the second and 33.4 ps at
``tx_out`` (64.1, 166 and 63.8 ps in the release), and hold is at least 14.5 ps (FF, input
stage). The setup repair sizes the repeaters for slack and area, so the bus keeps no more
slack than the repair aims at.

======================  ==================  ==================  ==============  ==============
Stage                   Setup SS, release   Setup SS, now       Hold, release   Hold, now
======================  ==================  ==================  ==============  ==============
clock trees, repaired   +22.1 ps            +17.0 ps            +15.9 ps        +15.1 ps
global route            -102.3 ps           -102.5 ps           -50.6 ps        -38.2 ps
global route, repaired  +5.7 ps             +14.6 ps            +6.9 ps         +5.2 ps
final, extracted        +56.8 ps            +33.4 ps            +14.8 ps        +13.7 ps
======================  ==================  ==================  ==============  ==============

Hold is the worst of both modes and corners. Sign-off's slack check (``--only slack``)
passed on the new layout with +38.8 ps of setup and +10.7 ps of hold, against +51.7 and
+10.9 ps in the release's sign-off. Its electrical and clock checks passed too, with 24.3 ps
of clock skew, the port registers within 12.7 ps of the mean and 27.1 ps of clock slew. The top flow took 8 minutes from placement to
GDS with three threads (placement 2 min 5 s, trees 1 min 17 s, routing 2 min 42 s, ECO 32 s,
finish 26 s, GDS 55 s).

Not checked
-----------

The whole sign-off was not run on the new layout, only its slack, electrical and clock
checks, so DRC, LVS, routing, power, IR drop and the rest stand unchecked. The lane was not rebuilt. In shift
the ``hclk`` registers still take the clock 97 ps after the ``core_clk`` registers, which the
delay loop ahead of the ``hclk`` mux cannot mend, since it only delays ``hclk``, and hold
repair pads those paths.
