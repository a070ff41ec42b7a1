Top repair and hold buffers
===========================

The layout of commit ``fa267b5`` placed 65,330 cells at the top, taps and fill aside, for
10,757 cells of logic and registers. Repair buffers (33,832) and hold buffers (19,539) made
up four fifths of it. This pass found the causes in the place-and-route logs, the clock
paths and a table of buffers by net group (``make cell-classes``, ``checks/cell_classes.py``),
and changed the scripts of commits ``ecaace8``, ``9a9c12c`` and ``5643921``. The trials ran
from the placed top of ``fa267b5`` in a build of their own, and the result was then rebuilt
in full.

Causes and fixes
----------------

Crosstalk cures. The repair on the global routes reported::

    [INFO RSZ-0037] Found 6444 long wires.
    [INFO RSZ-9972] Found 19891 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 24357 buffers in 21447 nets.

At placement only 26 nets were so counted, because the estimates route no wire over a lane
or an SRAM. The router's repair cures such nets against crosstalk, which no limit of the
design asks for, and it put 17,328 ``load_slew`` buffers on them, 9,048 on the transmit bus.
The cures are now off (place-and-route hook ``repair_settings``, ``tools/``). The same repair
then inserted 8 buffers in 3 nets. Without the cures, setup repair's x1 and x2 cells on the
``scan_en`` and ``scan_mode`` trees, which case analysis holds in both modes and the repairs
leave alone, reached 356 ps of slew in sign-off against 320 ps. The route stage now sizes
those 307 cells to x4.

Scan clock at the muxes. Before repair the clock tree stage had a hold TNS of -72.2 ns, of
which -76 ns fell on 2,040 top registers in shift at FF, behind the lanes' outputs. The
``scan_clk`` net ran from the west edge to both clock muxes as one long wire, and its slow
edge made the ``core_clk`` mux take 261 ps at FF with its two scan arcs 190 ps apart. The
lanes' ``scan_clk`` pins, fed from the same net before the mux, then shifted 113 ps earlier
than the copies of the ``core_clk`` branches had been set for. A clock buffer beside each
mux now drives its scan inputs. The lead loop then needed one delay buffer instead of
three, and a second loop puts one delay buffer ahead of the ``hclk`` mux, which brings the
``hclk`` registers within 3.7 ps of the ``core_clk`` registers in shift.

SRAM hold. At FF, 784 ``wd_in`` and 12 ``addr_in`` pins of the SRAMs needed 22.9 ns of hold
in all, against the SRAMs' 50 ps hold time at every corner, while the writes had at least
184 ps of setup slack at SS. Each SRAM's clock buffer now moves up its branch, two to five
levels, until the SRAM leads the leaf by at least 50 ps at FF (50.4 to 71.9 ps).

Hold margin on the global routes. After these fixes, the hold repair on the global routes
found one end below zero and still inserted 5,527 buffers (5,808 with a margin of 5 ps),
because it keeps slack in hand at ends that meet the margin. It now pads only the ends that
miss a margin of 5 ps (hook ``route_hold_options``) and inserted 7. The routed, extracted
top met hold at FF by 14.8 ps, so the ECO stage repaired nothing.

Tried and not kept. The transmit bus keeps 11,822 repair buffers, about five on each of its
2,304 segments of some 300 um between the pins and the two register stages. Most come from
the timed global placement. A placement that kept none of its repairs
(``-keep_resize_below_overflow 0``) had the repair after placement insert 18,195 buffers in
6,198 nets instead, and the clock tree stage then needed 5,496 hold buffers against 2,396,
so it was reverted. The bus has 64 ps of setup slack at its first stage and 65 ps at
``tx_out`` on the routed top. Moving it onto M6 and M7 alone, which would need fewer
repeaters, was not tried.

Placed cells of the top
-----------------------

From ``make cell-classes`` on each final layout.

==================================  ==================  ==================
Class                               ``fa267b5``         this pass
==================================  ==================  ==================
logic and remapped logic            6,646               6,632
flip-flops and clock gates          4,116               4,116
clock tree buffers                  354                 355
repair buffers                      33,832              19,849
hold buffers                        19,539              2,629
port buffers                        834                 834
cells without fill, decap and taps  65,330              34,424
==================================  ==================  ==================

=======================  ==============  ==============  ==============  ==============
Net group                Repair before   Repair after    Hold before     Hold after
=======================  ==============  ==============  ==============  ==============
transmit                 17,626          11,822          173             0
capture                  3,733           2,103           8,212           1,134
equalizer                3,643           1,938           4,673           457
scan                     2,516           1,189           4,408           489
boundary                 1,796           718             978             107
other groups             4,518           2,079           1,095           442
total                    33,832          19,849          19,539          2,629
=======================  ==============  ==============  ==============  ==============

Stage figures
-------------

From the flow's stage reports, the worst of both modes for hold. The earlier figures are
those of ``fa267b5``, except on the repaired global routes, whose report of ``fa267b5`` was
not kept. That row gives commit ``291dab6`` (``runs/top_route_2.rst``), which differs from
``fa267b5`` only in the power grid.

========================  ==================  ==================  ==============  ==============
Stage                     Setup SS, before    Setup SS, after     Hold, before    Hold, after
========================  ==================  ==================  ==============  ==============
clock trees, unrepaired   -593.9 ps           -605.5 ps           -213.6 ps       -43.7 ps
clock trees, repaired     +0.5 ps             +22.1 ps            +15.8 ps        +15.9 ps
global route, repaired    +10.2 ps            +5.7 ps             +16.4 ps        +6.9 ps
final, extracted          +28.9 ps            +56.8 ps            +16.5 ps        +14.8 ps
========================  ==================  ==================  ==============  ==============

The sign-off figures of the new layout (setup, hold, power and IR drop) are in
``runs/cottontail_tr_signoff_3.txt`` and in the README.
