Release 1.0
===========

Release 1.0 is commit ``35f1036``. Its release run took a clean clone of that commit, with
``build/`` a link to an empty folder, and ran::

    make -k signoff handoff handoff-timing four-state THREADS=8 CORES=4-11 \
        SIGNOFF_OPTIONS='--release -j 5'

``make signoff`` built both levels from synthesis to GDS in 7 minutes and started the
whole sign-off of each level side by side with the release bars, under which an open item
fails and the main figures must lie within 2% of ``runs/signoff.csv``. The lane's run passed
in 34 minutes. The top's run, at five workers beside the lane's run and the second draw of
the DRC windows below, had checked 137 of its 383 DRC windows after 75 minutes, which would
have ended it too late for this release. It was stopped with the make, and the same command
that ``make signoff`` runs was started again in the same checkout and build with ten
workers::

    signoff run signoff/cottontail_tr.toml --release -j 10

The project's own checks, the hand-off views, the comparison of the top's timing with the
lane's models against flat timing and the four-state reset simulation then ran in the same
checkout and build, each from its make target::

    make -k checks CHECK_RUN='the release run of commit 35f1036'
    make -k handoff handoff-timing four-state

``make signoff`` of this commit does not give ``SIGNOFF PASS`` at the top by itself. It
starts the two sign-off runs side by side, and the top's run takes the lane's verdict and its
power for the eight copies when it starts, before the lane's run has passed. A later run of
``make signoff`` from a clean clone of commit ``5d4600a``, which holds the same design and
scripts, gave ``SIGNOFF PASS`` for the lane and failed the top on ``levels`` (no run of the
lane had judged its GDS) and ``record`` (power 76.0 mW against the recorded 208.7 mW). Its
log is not kept here. The top above passed only because its run was started again after
the lane's had passed. Release 1.0.1 (commit ``cfb75e9``, ``runs/release_1.0.1.rst``) is the
first whose ``make signoff`` runs the lane first and signs off both levels in one run.

The release run rebuilt both levels byte for byte as the record run had built them (the
same SHA-256 of each final DEF), so its figures equal the recorded ones.

A first attempt, on commit ``636d181``, built both levels and then stopped in both sign-off
runs: the two makes that ``make signoff`` started side by side raced on the content stamps.
Commit ``35f1036`` starts the two sign-off runs straight from the sign-off command, and the
release run above began again from an empty build folder.

Verdicts
--------

=====================  ========================================  ======================================
Step                   Result                                    Record
=====================  ========================================  ======================================
lane sign-off          SIGNOFF PASS, 28 checks passed            ``runs/tr_lane_signoff_4.txt``
top sign-off           SIGNOFF PASS, 31 checks passed            ``runs/cottontail_tr_signoff_4.txt``
own checks             PASS, 7 of 7 checks                       ``runs/checks_3.txt``
hand-off views         all 22 views and the black box written    ``runs/handoff_1.txt``
models against flat    PASS, largest difference 61.9 ps          ``runs/handoff_1.txt``
four-state reset       passed                                    this run's log
=====================  ========================================  ======================================

The figures of both levels lay within 2% of ``runs/signoff.csv``, which the record runs of
the same layouts had written (commit ``c8fb79d`` for the top), and the record check of each
level passed (17 of 17 items). The top's run at ten workers passed its DRC check 4,257 s after it
started, its last check but the record and the levels.

Second draw of the DRC windows
------------------------------

The deck of the sign-off command checks a sample of windows. On the final layouts, which
the release run rebuilt identically, the ``drc`` group ran once more with ``--seed 2``:

=========  ========================  ========================  ======
Level      Default draw              Seed 2                    Result
=========  ========================  ========================  ======
lane       36 of 99 windows          36 of 99, drawn anew      PASS
top        383 of 1,911 windows      383 of 1,911, drawn anew  PASS
=========  ========================  ========================  ======

Neither draw found a judged marker. The markers of the rules that stock blocks break too
are counted and not judged by the deck: 13,108 and 12,545 in the lane, 123,921 and 132,039
in the top. The excerpts are in ``runs/drc_seed_2.txt``.
