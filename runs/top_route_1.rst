Top to GDS
==========

The top was re-synthesized with the carry-save accumulator, placed again, given its
core_clk and hclk trees with the SRAM clock pins hung on the register tree, repaired at SS
and FF, routed to M7 with M8 and M9 for power, repaired on the extracted routes, filled,
and merged with the lane's GDS. The scripts are those of commit ``fc44fb2``; the lane views
came from the routed lane.

The first whole sign-off run on this layout (excerpt in ``cottontail_tr_signoff_1.txt``)
passed slack in every mode and corner (42 of 42 items), IR drop at the bump array with each
SRAM at 3 mW, routing, LVS, crossings, equivalence with the synthesized netlist and the
RTL, power, coverage, the bench and gate-level simulation (24 of 24). It failed four checks by the time the excerpt was
taken:

* structure: 24 top inputs are unread and not listed (hburst, hprot and 17 more).
* electrical: 782 ADC, lane clock and lane reset ports reach the lanes' pins without a
  buffer at the top level.
* clocks: one boundary-pipeline clock pin has 67.6 ps of slew at TT against 60 ps.
* constrained: in shift mode the eight lane_clk chain outputs were unconstrained, because
  the lane views of that run still held the scan ports by case analysis. Commit
  ``e085161`` writes views that keep the scan arcs, and early sign-off of the top passes
  with them (30 of 30 sdc items); the whole run has not been repeated since.

DRC, mutants, levels and record had not finished. The first three
items stand in ``signoff/pending``.
