Top repair buffers and IR drop, second pass
===========================================

Run T5 of ``runs/top_buffers_1.rst`` left the top with two misses: the whole design placed
250,944 cells (fill, decap and taps aside) against the target of 250,000, and sign-off's IR
check read 2.41% on VDD beside the transmit bus's first register stage and 2.01% on VSS
beside the second, against the top's 2%. The runs below took the top from placement (or
from the floorplan, where the power grid changed) to its final layout, each in a build of
its own with the lanes of run D (``runs/lane_buffers_1.rst``), at four threads. Counts come
from ``checks/cell_classes.py`` on each final DEF, the flow's slacks from its final stage
report, and sign-off's from ``signoff run signoff/cottontail_tr.toml --only ...`` on the
run's layout, with the lane timed by its views. The chosen flow is commits ``85a65a0``
(placement estimates and repairs), ``ea782ef`` (M5 straps) and ``f5cb0f5`` (port buffers).

Where the drop comes from
-------------------------

Sign-off's instance power of T5 (``power/instances.tsv`` of its IR run) was summed in 10 um
squares over the final DEF, macros aside:

==================  ========  ==========  =========  ===========  =======
Square (um)         Total     Inverters   Registers  Clock tree   Drop
==================  ========  ==========  =========  ===========  =======
T5, (650, 150)      0.998 mW  0.57 mW     0.35 mW    0.07 mW      2.41%
T5, (240, 150)      0.895 mW  0.43 mW     0.37 mW    0.09 mW
T3, (650, 150)      0.696 mW  0.11 mW     0.29 mW    0.07 mW      2.05%
==================  ========  ==========  =========  ===========  =======

T3 is the layout of the record run of commit ``970bd9e`` (before the bus's planned
repeaters); its ``rebuffer`` cells took a further 0.22 mW in that square. Each of T5's two
hottest squares held 141 to 159 stage registers (``SDFHx1``) and about as many of the
inverters that drive the bus from them, which the placement had moved beside their
registers. The placer packed the stages at its 0.6 target density inside their 60 um guides,
and the rails of those rows draw from a pair of M5 straps every 10.8 um. The worst drop of
T5 lay at ``_15283_`` (261.7, 148.5 um), one of the first stage's inverters.

Runs
----

I1. Free sites beside the stage registers (8 a side) and their inverters (4 a side), and the
timed global placement keeping none of its own repairs (``-keep_resize_below_overflow 0``).

I2. The second change of I1 alone.

I3. I2 with a pair of M5 straps every 5.4 um instead of 10.8 um (``flow/cottontail_tr/pdn.tcl``).

C1. I2 with the placement's wires estimated from the extraction rules on the later stages'
routing layers (hook ``estimate_settings``, as the stages from the tree on already do). The
placement's repairs had sized the top for the platform's signal wire value, 32.3 ohm/um,
where the routed bus extracted at 16 to 21 ohm/um (``runs/top_transmit_1.rst``).

C2. C1 with I3's straps.

C3. C1 with I1's free sites.

C4. C2 with a buffer at every input port that has no kept buffer. C1's and C2's sign-off
failed the electrical check's port buffers on ``core_rst_n`` and ``hresetn``: the tree stage
had skipped both because a repair buffer stood at each, and the repair after the tree took
those out. Only a buffer marked kept, or one on a kept net such as a transmit repeater, now
counts, and the tree stage buffered 86 ports instead of 49.

Results
-------

Top cells by class (fill, decap and taps aside); the whole design adds 8 lanes of 28,142:

=====  ======  ==========  =========  ==========  =========  ====  ====  =====  ======  ============
Run    Repair  rebuffer\*  load_slew  max_length  Repeaters  Hold  Port  Clock  Top     Whole design
=====  ======  ==========  =========  ==========  =========  ====  ====  =====  ======  ============
T5     7,322   6,753       519        50          5,605      918   834   236    25,808  250,944
I1     8,774   3,349       3,602      1,823       5,669      441   834   314    26,896  252,032
I2     7,467   4,089       2,379      998         5,605      290   843   307    25,361  250,497
I3     7,655   4,167       2,453      1,034       5,605      2296  843   282    27,535  252,671
C1     6,045   2,000       2,741      1,304       5,624      128   833   285    23,763  248,899
C2     6,133   2,345       2,646      1,142       5,624      64    833   296    23,779  248,915
C4     6,177   2,276       2,656      1,245       5,624      61    870   296    23,853  248,989
=====  ======  ==========  =========  ==========  =========  ====  ====  =====  ======  ============

Repair buffers by net group (``make cell-classes``):

=======================  =====  =====  =====  =====  =====  =====  =====
Group                    T5     I1     I2     I3     C1     C2     C4
=======================  =====  =====  =====  =====  =====  =====  =====
equalizer                2,095  2,692  2,061  2,236  1,449  1,420  1,420
capture                  1,477  1,996  1,714  1,752  1,647  1,617  1,685
scan                     1,126  1,174  1,123  1,127  1,015  1,063  1,054
boundary                 660    863    705    683    465    487    487
lane control and status  593    580    577    553    459    478    477
other                    618    679    468    488    411    453    458
AHB                      485    549    552    555    392    400    381
fractional delay         107    101    125    124    107    124    119
loop                     125    106    94     99     79     71     76
clocks and resets        36     34     48     38     21     20     20
transmit                 0      0      0      0      0      0      0
=======================  =====  =====  =====  =====  =====  =====  =====

Hold buffers fell in the capture group from 669 (T5) to 0 (C2, C4), and in the equalizer
group from 157 to 0.

Timing in the flow's final report and in sign-off, and the drop:

=====  ========  =======  ========  ============  ============  ========  ========
Run    Setup SS  Hold FF  Shift FF  Sign-off       Sign-off      IR, VDD   IR, VSS
                                    setup          hold
=====  ========  =======  ========  ============  ============  ========  ========
T5     +9.5 ps   +6.6     +6.1      +16.7 ps      +2.2 ps       2.41%     2.01%
I1     +24.7 ps  +7.9     +6.3                                  1.79%     1.61%
I2     +4.9 ps   +6.6     +6.3
I3     +17.7 ps  +13.5    +9.8                                  1.42%     1.24%
C1     +27.4 ps  +7.0     +6.3      +16.8 ps      +1.5 ps       2.10%     1.71%
C2     +2.7 ps   +6.1     +6.1      +1.6 ps       +4.9 ps       1.27%     1.11%
C4     +38.6 ps  +8.8     +6.0      +32.6 ps      +4.8 ps
=====  ========  =======  ========  ============  ============  ========  ========

Hold columns are in ps. Blank cells were not run. Sign-off's hold is the fast corner in the
functional mode in every run that gave one; C1's worst end was ``u_bridge.access_address[13]`` on its scan input, where
sign-off saw both clock paths 7.6 and 11.3 ps later than the flow and kept 1.5 ps of the
flow's 7.0.

What was kept and what was dropped
----------------------------------

- The M5 straps every 5.4 um (I3, C2) took the drop from 2.41% to 1.27% at no cost in cells
  and without a router violation, and are kept. The worst drop still lies among the first
  stage's registers (``u_tx_pipeline.middle[138]`` in I3).
- The free sites beside the stages (I1) took the drop only to 1.79% and cost about 1,500
  repair buffers against I2, most of them ``load_slew`` and ``max_length`` buffers, as the
  stages spread over the corridor. With C1's estimates (C3) the global routes missed setup by
  121.5 ps on 79 ends, the worst at ``tx_out[93]``: the register ``data_out[93]`` drove its
  inverter and the next scan input over 40 fF at 628 ps of slew, on a net that the placement
  keeps from repair, as it does every net of the bus. The run stopped there and the free
  sites were dropped. T6 of ``runs/top_buffers_1.rst`` (stages 120 um wide) failed the same
  stage with the same number of ends; its paths were not read.
- The placement's estimates from the rules with its own repairs dropped (C1) took 2,045
  cells out against T5, and are kept. Both changes alone (I2) took 447.
- I3's 2,296 hold buffers came from the tree stage's hold repair; C2, which differs from I3
  only in the placement's estimates, took 64. The cause was not traced.

The flow's setup at SS moved between +2.7 and +38.6 ps among C1, C2 and C4, and sign-off's
between +1.6 and +32.6 ps, though C2 and C4 differ only in 37 port buffers: the repairs
close each layout to their own margins, and small changes upstream move the worst path. All
three met setup and hold in sign-off, C2 by 1.6 ps.

Not checked
-----------

Only the sign-off checks named above ran on these layouts; the whole sign-off runs on the
release's own build. The lanes were not rebuilt.
