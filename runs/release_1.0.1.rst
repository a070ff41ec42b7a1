Release 1.0.1
=============

Release 1.0.1 is commit ``cfb75e9``. It holds the design, constraints and scripts of release
1.0 (commit ``35f1036``) and changes only ``make signoff``, which now runs the lane's whole
sign-off first and the top's only once the lane's has passed, each with every processor
that ``nproc`` counts for the make (``SIGNOFF_JOBS``). The top's run takes the lane's verdict
and its power for the eight copies when it starts, so the two runs side by side had judged
an unsigned lane.

Release run
-----------

A clean clone of ``cfb75e9``, with ``build/`` a link to an empty folder, ran one
``make signoff`` with the release bars, uninterrupted::

    taskset -c 0-9 make signoff THREADS=8 CORES=0-9 SIGNOFF_OPTIONS=--release

The make was held to ten processors so that other work could use the rest of the machine,
so ``nproc`` gave each sign-off run ten workers.

============================  ========  ========  ========  =====================================
Step                          Started   Ended     Time      Result
============================  ========  ========  ========  =====================================
build, both levels to GDS     05:46:33  05:53:48  7 min     passed
lane sign-off                 05:53:48  06:11:55  18 min    SIGNOFF PASS, 28 checks passed
top sign-off                  06:11:55  07:17:50  66 min    SIGNOFF PASS, 31 checks passed
own checks                    07:17:50  07:27:56  10 min    PASS, 7 of 7 checks
============================  ========  ========  ========  =====================================

Times are UTC on 2026-12-21: the start of the make, the stamps that ``make signoff`` writes
into its log, and the time of its last line. The whole make took 1 h 41 min. The top's DRC check, its
longest, passed 3,949 s after the top's run started. The log's sign-off lines and the
checks' verdicts are in ``runs/release_1.0.1_signoff.txt``.

The own checks gave the release 1.0 figures: flat timing setup +18.0 ps and hold +9.3 ps,
``core_clk`` skew 32.8 ps and insertion 553.3 ps, capture spread 4.1 ps, SLVT 9.74% overall,
and every scan chain of both levels shifting its length.

Both levels rebuilt the layouts of release 1.0 byte for byte (the same SHA-256 of each final
DEF as the build of commit ``5d4600a``), and every figure equals the recorded one in
``runs/signoff.csv``:

=====================  =====================  =====================
Figure                 tr_lane                cottontail_tr
=====================  =====================  =====================
setup slack            +18.0 ps               +51.7 ps
hold slack             +12.5 ps               +10.9 ps
power in the workload  16.6 mW                208.7 mW
cell area              4,899.5 um2            4,027.8 um2
die area               8,305.4 um2            1.8505e5 um2
record check           17 of 17 items         17 of 17 items
levels check           not applicable         1 of 1 item
=====================  =====================  =====================

The lane's mutant check passed with one control survivor, 106 (``rtl/tr_lane.v``, line
133), as in release 1.0; the README lists it. The top's passed with survivors 28 and 102.

An earlier attempt at the same commit ran out of disk space while the top's sign-off
checked its DRC windows, about 45 minutes into the top's run, after the lane's run had
passed. The disk had been filled by copies of build folders for other work, and the make ended
without a verdict for the top. The folders were removed, and the run above started again
from a fresh clone and an empty build folder.
