Rebuild of release 3.1
======================

``make rebuild-3.1`` exported commit 3641fdf into ``build/release-3.1/src``,
where no shared folder lies beside it, ran that commit's own ``make -k
signoff SIGNOFF_FLAGS="--record -j 3"`` there, and compared the figures of
its two sign-off reports with the rows of the 3.1 clean-checkout build,
kept in ``runs/signoff_3.1.csv`` (a copy of ``runs/signoff.csv`` as it
stood at 3.1).

It was run once from commit 872180b of main, in the background at low
priority beside the 3.2 work, from 11:07 to 14:03 UTC. Both sign-off runs
passed and every figure matched::

    SIGNOFF PASS gsc_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS wragby_gsc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    RECORD MATCH: 29 of 29 figures within 0.0001

The lock check is not applicable, because the export has no shared folder
beside it. The export's make exited 2 all the same, in its own checks:
``make gate-hold`` takes the 3.0 RTL with ``git archive 2593d92``, and the
export has no git history (``fatal: not a git repository``). Every other
own check of 3.1 ran. The rebuild targets export with ``git archive``, so
``rebuild-3.1`` now clones main's repository and checks out 3641fdf
instead, which gives it that history. The target in that form has not been
run. CI does not run the
rebuild.
