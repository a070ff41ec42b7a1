Fractional-delay width
======================

The fractional delay ``mu`` sets the multiplier widths of every Farrow column, so
``MU_BITS`` is the sizing parameter of the design. The lane was synthesized at every
legal width with the same script and constraints (slow corner, all three threshold
flavours, registers kept, 1.0 ns) on commit ``af46ded``.

=========  ======  ==========  ===================  ========
MU_BITS    Cells   Area (um2)  Worst slack (ps) *   SLVT
=========  ======  ==========  ===================  ========
6          23,821  3,825       -64                  10.6%
7          24,276  3,866       -56                  9.6%
8          26,886  4,204       -61                  8.9%
9          26,895  4,211       -86                  8.2%
10         29,167  4,513       -68                  8.1%
=========  ======  ==========  ===================  ========

\* Ideal clocks and fan-out wires, before any repair.

Widths 8 and 9 come within 0.5% of the 27,000-cell estimate of a lane, and with the
top's 10,749 cells both give about 225,800 cells in all against the 231,000 planned.
The two counts differ by 9 cells, because the radix-4 recoding of mu gives both
widths the same number of partial products in most stages. Width 8 is kept: it is
the planned resolution and has 25 ps more slack.

Placement and the clock trees add buffers and scan, so the placed counts are larger
(28,078 cells in the placed lane).
