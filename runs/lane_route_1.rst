Lane to GDS
===========

The lane was taken from placement through the clock trees, routing, repair on the
extracted routes and fill, on commit ``c0fd6ed``, with 8 threads. Every stage took under
half a minute. The figures are at SS unless noted.

============================  ============  ===========  ========  ====  ==============  ================
Stage                         Setup WNS     Hold SS/FF   Overflow  DRC   Logic cells     core_clk mean,
                              (ps)          (ps)                                         skew (ps)
============================  ============  ===========  ========  ====  ==============  ================
place (ideal clocks)          -19.5         +3.3 / -     -         -     28,644          ideal
clock trees                   +22.3         +30.2/+10.0  -         -     29,799          214, 5.4
global route and repair       +7.6          +31.5/+12.1  0         -     30,251          212, 7.4
detailed route (extracted)    +12.6         +24.4/+8.6   -         0     30,251          199, 4.7
repair on extracted routes    +12.6         +37.1/+14.1  -         0     30,653          199, 4.7
final, filled                 +12.5         +37.2/+14.2  -         0     30,653          199, 4.7
============================  ============  ===========  ========  ====  ==============  ================

The lane_clk tree outside the capture row has a mean insertion of 212 ps and 18.7 ps of
skew. The capture row hangs on an early branch at 118 to 122 ps. Its data-minus-clock
arrival spreads over 3.6 ps at SS and 3.3 ps at FF, and both window edges keep at least
224 ps of slack. Data minus clock is -91 to -95 ps at SS rather than near zero, because
the port buffer, the clock mux and two buffers set a floor of about 120 ps on the clock
path, while the data pins drive the flops through one buffer each.

The whole sign-off run on the routed lane (commit ``14d65e0``, excerpt in
``tr_lane_signoff_1.txt``) passed 23 checks, among them slack (setup +18.0 ps, hold
+12.5 ps), DRC, LVS, routing, IR drop, crossings, equivalence, coverage and mutants. It
failed four:

* gatesim and record failed only on pending rows that no longer had a failure under
  them. The gate-level bench had been fixed to wait for the first core reset before
  judging eq_valid, and the record row was written by that run.
* clocks stopped because the capture-row offset named ``u_capture.word_rst_n``, which the
  netlist calls by another name. The entry now names ``u_capture.word*``.
* sdc fails on ``lane_rst_n``, which is judged against the mean clock arrival
  (0.1436/0.4436 ns) because the locked limits give the pin window to ``adc_data`` only.
  This stays open in ``signoff/pending``.
