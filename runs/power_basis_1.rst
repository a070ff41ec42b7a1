Power on one basis
==================

Release 1.1 set the target that each level's power lies below release 1.0's. Since release
1.2 the lane's power comes from its own bench's workload run, in which the lane carries
traffic in about 90% of the cycles, while the top's workload run holds the lanes in reset
for its first 128 cycles. The two figures were therefore taken over different shares of
traffic, and no comparison on one basis had been run.

Both levels now measure power over a window of sustained traffic in their own workload
run, set by ``power.from_ns`` and ``power.to_ns`` in their sign-off configurations:

=========  ============  =============================================================
Level      Window        Chosen from the run's own log
=========  ============  =============================================================
lane       50 to 340 ns  the lane is released at its 13th word and its output is
                         compared with the model from about 45 ns to 344 ns
top        170 to 460 ns ``eq_valid`` rises at 167 ns and the last of the 299 model
                         words is compared at 466 ns
=========  ============  =============================================================

In both windows every lane is out of reset and the case's data flows from the ADC pins to
the equalizer outputs. Neither bench was changed.

Runs
----

Each level's ``power`` check ran alone (``signoff run CONFIG --only power``) with the
configurations of this commit, on two sets of layouts:

- release 1.2: the release build of commit 90378f6, whose final DEFs equal those that
  ``make`` rebuilds at this commit;
- release 1.0: commit 35f1036 rebuilt from a clean checkout in a build folder of its own
  (``make`` of both levels' views and GDS), then measured with this commit's benches and
  configurations.

Run alone, the top's check leaves the hardened lanes at zero, so the top's figures below
are its own cells and the thirteen SRAMs. A whole sign-off run adds each lane at the
lane's own figure, and the totals add eight lanes to the top.

Results
-------

All figures are in mW at TT over the windows above.

=====================  =========  =========  =========  =========  =========
Level and release      Internal   Switching  Leakage    Clock      Total
=====================  =========  =========  =========  =========  =========
lane, release 1.0      11.963     8.911      0.031      1.952      20.906
lane, release 1.2      11.778     8.781      0.034      1.862      20.592
top alone, 1.0         49.646     24.746     1.765      3.452      78.534
top alone, 1.2         47.430     24.414     1.722      3.269      75.942
top with eight lanes,                                              245.78
release 1.0
top with eight lanes,                                              240.68
release 1.2
=====================  =========  =========  =========  =========  =========

The clock column is the part of the total in the clock network. The top's totals include
39.02 mW of SRAM power (the SRAMs' Liberty power plus the margin that the top's
configuration adds, as in both releases).

On this basis release 1.2 lies below release 1.0 at both levels: the lane by 0.31 mW
(1.5%) and the top with its lanes by 5.1 mW (2.1%). Release 1.1's target is met. The top
has about 10,500 fewer cells than in release 1.0.

The figures that release 1.2 reported as missed, 19.7 mW for the lane and 231.2 mW for the
top, were whole-run averages. They compared the lane's 90% traffic with release 1.0's
16.6 mW, which came from the top's workload run, so they did not measure the target.

Not run
-------

The window's effect on the static drop was not run separately. The drop check takes the
power of the same window in the release run. Release 1.1's layouts were not measured,
since their lane is that of release 1.2.
