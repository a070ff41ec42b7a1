First placement of both levels
==============================

Both levels were synthesized at the slow corner and placed on their planned floorplans
on commit ``af46ded``, with scan flops swapped in, 5% OCV and the full uncertainty, and
timed at SS with placement parasitics and ideal clocks.

Lane
----

The lane outline came out at 99.4 x 79.7 um of core for 4,577 um2 of cells with scan, a
start utilization of 57.8%. Placement met timing without restructuring.

=====================  ===========
Figure                 Value
=====================  ===========
Cells (placed)         28,078
Worst setup slack      +13.4 ps
Worst hold slack       -11.2 ps (ideal clocks, no hold repair yet)
SLVT share             8.6%
Chains                 lane_clk 1,648 flops, core_clk 3 x 1,154
=====================  ===========

The closest paths are the second Horner stage (+13 ps) and the detector's local sum
(+15 ps). Only the capture row is fenced, because the placer closes a region to every
cell outside it. The columns fall west to east in sample order from the pin order alone,
and the floorplan check holds that order.

Top
---

Before repair the worst path missed by 144 ps, from the phase accumulator to the lanes'
``fd_mu`` pins::

    u_accumulator/phase_reg[9] -> ... FAx1 chain ... -> u_lane0/fd_mu[6]   slack -144 ps

The accumulator's phi + v + step had been mapped to two ripple adders in series. Sizing
and buffering alone left -90 ps, and repair closed the path only by rebuilding 88 logic
cones. The RTL now reduces the three operands with a carry-save stage before one adder
(commit ``3f98412``), which a SAT miter proves equal to the old module. The top has not
been placed again since.

=====================  ===========
Figure                 Value
=====================  ===========
Worst setup slack      +62.5 ps after repair (-144 ps before)
Worst hold slack       +40 ps (ideal clocks)
Global route overflow  none (trial global route)
Instances              50,496, of which 15,520 taps
SLVT share             21% of logic cells
=====================  ===========

Not checked here: clock trees, hold after the tree, routing and IR drop with real power.
