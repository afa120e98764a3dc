Rebuild of release 2.0
======================

Main now holds the 2.1 sources, so version 2.0 is built from its release
commit in the manner of 1.0 and 1.1. ``make rebuild-2.0`` exports commit
a4d9bbe into ``build/release-2.0/src``, where no shared folder lies beside
it, runs that commit's own ``make -k signoff SIGNOFF_FLAGS="--record -j
4"`` there, and compares the figures of its two sign-off reports with the
rows that the 2.0 release build recorded (``runs/signoff_2.0.csv``, a copy
of ``runs/signoff.csv`` as it stood at the release), with
``scripts/compare_record.py``.

It was run once, in the background at commit 837eb36 of main, from 16:45
to 17:48 UTC (63 minutes, beside other work). The export's make exited 0,
and every figure matched::

    SIGNOFF PASS gsc_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS wragby_gsc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    RECORD MATCH: 28 of 28 figures within 0.0001

The lock check is not applicable there, because the export has no shared
folder beside it. Otherwise the verdicts are those of the release build,
one check fewer at each level. The 14 figures of each level (among them
cell area 495,491 and 450,688 um2, setup slack +0.613 and +0.350 ns, hold
slack +0.060 and +0.094 ns, and 63.471 mW for the block) equal the
record to within a relative 5e-6. CI does not run the rebuild.
