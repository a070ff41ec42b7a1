Lane power with the lane's own bench
====================================

Sign-off takes a level's power from the workload run of that level's bench, and the top
counts each lane with the lane's own figure. Until release 1.1 the lane's bench was the top's
testbench reaching ``dut.u_lane0``, so the lane's power came from the top's workload run.
The lane testbench is now the lane's bench (``runs/lane_bench.rst``), and its own
``workload`` run gives the figure. The lane's layout did not change: it is byte for byte the
layout of release 1.1.

Both figures come from a whole lane sign-off on that layout, the first from release 1.1's
release run and the second from the record run whose figures commit ``11ed4b1`` holds
(``signoff run signoff/tr_lane.toml --record``), followed at the top by ``--only
power,levels --record`` on the layout of the new repair on the global routes. The release
run of release 1.2 repeats both.

==========================  ==========================  ==========================
Figure (TT)                 Top's workload run          Lane's workload run
==========================  ==========================  ==========================
run length                  528.4 ns                    364.0 ns
lane held in reset          the first 128 cycles        the first 4 cycles
words read by the lane      299 of the case             328 (case and traffic)
energy                      8.62 nJ                     7.16 nJ
internal power              9.76 mW                     11.32 mW
switching power             6.52 mW                     8.32 mW
clock power                 1.84 mW                     1.86 mW
lane power                  16.32 mW                    19.67 mW
top power, lanes included   204.4 mW                    231.2 mW
==========================  ==========================  ==========================

The lane's own run spends 90% of its cycles in traffic. The top's run holds the lanes in
lane reset while it reads the identity register and writes the loop register, and then
stops 52 cycles after the case ends, so the lanes carry traffic in about 57% of it. The lane
drew less energy in its own run than in the top's, but over a shorter run, so its average
power rose by 3.4 mW. The top's figure rose by eight times that, because it counts each lane
at the lane's own figure while its own logic keeps the top's run.

The power targets of this release, below 16.6 mW for the lane and 208.7 mW for the top, were
set from release 1.0's figures, which came from the top's run. Measured as sign-off now
measures them, the unchanged layouts miss both, so both stay listed as open. A comparison on
one basis would need either the top's schedule replayed at the lane's ports or a window of
sustained traffic at both levels. Neither was run, and the lane bench was not changed to
bring its figure down.

Not checked: the power of a window of sustained traffic at either level, and glitch power,
which sign-off leaves out at both.
