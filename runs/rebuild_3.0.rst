Rebuild of release 3.0
======================

Main now holds the 3.1 sources, so version 3.0 is built from its commit in
the manner of 2.1. ``make rebuild-3.0`` exports commit 2593d92 into
``build/release-3.0/src``, where no shared folder lies beside it, runs
that commit's own ``make -k signoff SIGNOFF_FLAGS="--record -j 6"`` there,
and compares the figures of its two sign-off reports with the rows of the
3.0 clean-checkout build (``runs/signoff_3.0.csv``, a copy of
``runs/signoff.csv`` as it stood at 3.0) with ``scripts/compare_record.py``.

It was run once, in the background at low priority from commit 8726aa8 of
main (whose ``releases.mk`` is the present one), from 04:19 to 07:00 UTC
beside the 3.1 work. The export's make exited 0, and every figure matched::

    SIGNOFF PASS gsc_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN wragby_gsc (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
    RECORD MATCH: 29 of 29 figures within 0.0001

The top reads OPEN on its listed power goal (77.59 mW against 75.93), as it
did at 3.0, and the lock check is not applicable, because the export has
no shared folder beside it. The figures of each level (among them cell
area 500,114 and 446,399 um2, setup slack +0.352 and +0.157 ns, and 77.59
mW for the block) equal the record. CI does not run the rebuild.
