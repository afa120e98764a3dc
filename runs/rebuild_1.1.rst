Rebuild of releases 1.0 and 1.1
===============================

Main now holds the 2.0 sources, so versions 1.0 and 1.1 are built from
their release commit. ``make rebuild-1.1`` exports commit 423ea08 into
``build/release-1.1/src``, where no shared folder lies beside it, runs that
commit's own ``make -k signoff SIGNOFF_FLAGS=--record`` there, and compares
the figures of its four sign-off reports with the rows that the 1.1
release build recorded (``runs/signoff_1.1.csv``, a copy of
``runs/signoff.csv`` as it stood at the release), with
``scripts/compare_record.py``.

It was run once, at commit 3b74e16 of main, from 07:57 to 10:00 UTC (two
hours and three minutes, beside other work). The export's make exited 0,
and every figure matched::

    SIGNOFF PASS gsc_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS wragby_gsc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS gsc_lane_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN wragby_gsc_eco (not signed off): 27 passed; open: mutants, frozen, goals; not applicable: lock, rebuilt, faults, record
    RECORD MATCH: 56 of 56 figures within 0.0001

The lock check is not applicable there, because the export has no shared
folder beside it, which is the point: the lock now holds the 1.1
testbench, which the 1.0 sources do not match. Otherwise the verdicts are
those of the release build, one check fewer at each level. The 1.1 top
stays open on the same three items as at its release. The comparison
script was seen to fail on a record with one lane figure changed
(``cell_area_um2`` 613,907 against 603,907). CI does not run the rebuild.
