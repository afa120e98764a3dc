Deterministic warm starts in the release 1.1 bench
==================================================

Release 1.1 warm-starts gate g only from gate g of the pulse just before
(plan, Deterministic warm starts), so we took the late-gate outcomes out of
the model and made the testbench compare every sample exactly. The changes
are patches of the 1.0 sources in ``eco/``, applied by ``make eco-sources``
after the lane patch: the model patch holds the model, the case generator
and the cases' README, and the testbench patch holds only the testbench.
The testbench also takes ``+cases=DIR``, because sign-off runs it from the
project's root, where ``tests/cases`` holds the 1.0 cases. The case
``late_gates`` now plays the pairs of the run record Late warm starts and
meeting requests, the 13 load pairs of its run A and the 8 write pairs,
each after a carrier of 60 gates (or of n_P where that is longer) and
followed by a third pulse of 19 gates, 2,619 samples in all. The other 16
cases play as before, and their records lose the other-outcome flags.

What was run
------------

With four simulator threads, one job at a time, at commit 8ef42f2 and again
at bff0b47, which adds ``+cases``::

    make eco-sources      # 6.0 s
    make eco-bench        # every bench run on the 1.1 RTL, 42.5 s and 39.8 s
    make eco-bench-1.0    # the late-gate run on the 1.0 RTL, 4.4 s and 4.1 s

The sign-off bench runs in Verilator, so we also ran ``signoff run
signoff/wragby_gsc.toml --only design,bench -j 4`` on scratch copies of
the project. At 8ef42f2 two copies held the patched testbench and cases,
one with the 1.0 ``rtl/`` and one with ``build/eco/src/rtl``. The 1.1 copy
passed all 15 bench items with 9.8 s of simulation for the 11 runs (the
longest, ``test=short_pulses``, 3.6 s). The unchanged 1.0 bench and cases
on the 1.0 RTL took 16.1 s in the same way, so the longer ``late_gates``
stays well inside the 40 s budget and no run was added. At bff0b47 a copy
of the tree with ``build/eco/src`` in place and a design description that
names the patched RTL, testbench and cases, with ``+cases`` added to each
of 1.0's plusargs, passed all 15 items in 9.1 s. Pointed at the 1.0 RTL it
failed in ``test=short_pulses`` alone, as below.

On the 1.0 RTL only the run that plays ``late_gates`` fails, in the
simulator and in Verilator alike, where the times read 100 ns earlier::

    ERROR [509594.931 ns, case late_gates, record 109] sample 76: expected gate 16 I ffffedfc Q 000007cc, got gate 16 I 00000e84 Q ffffe9f8
    ERROR [510595.011 ns, case late_gates, record 110] sample 77: expected gate 17 I 00001d62 Q ffffef05, got gate 17 I 00003d37 Q 00000bd7
    ERROR [716178.123 ns, case late_gates, record 316] sample 282: expected gate 17 I ffffcec2 Q ffffc68f, got gate 17 I 000012f7 Q 00000497
    BENCH FAIL: 8 error(s), first: [509594.931 ns, case late_gates, record 109] sample 76: expected gate 16 I ffffedfc Q 000007cc, got gate 16 I 00000e84 Q ffffe9f8
            fail run/test=short_pulses: BENCH FAIL: 8 error(s), first: [509494.923 ns, case late_gates, record 109] sample 76: expected gate 16 I ffffedfc Q 000007cc, got gate 16 I 00000e84 Q ffffe9f8, after: case short_pulses: 99 expected samples, 99 required; see OUT/bench/run.test=short_pulses.log

On the 1.1 RTL the same run gave::

    case late_gates: 2619 expected samples, 2619 required
    case late_gates: 2619 samples matched, 0 optional absent, 0 reads checked, 320036 cycles
    BENCH PASS
    +test=short_pulses: BENCH PASS on the 1.1 RTL

The bench stops after eight errors. To count every miss of the 1.0 RTL we
ran ``late_gates`` alone in a scratch copy of the testbench with the limit
raised: 64 of the 2,619 samples differ. The load kind lost 19 warm starts,
gates 16 to 18 of (19, 1), 16 to 20 of (21, 2), 24 and 25 of (26, 5), 32 to
35 of (36, 1) and 48 to 51 of (52, 2), the same gates as in run A. The
write kind lost gate 17 of the second pulse in all eight pairs, and gate 18
as well in (19, 19). The other 45 misses are the warm starts that carry
those weights on, in gates 16 to 18 of the third pulse, the next carrier
and the next first pulse.

========================  =======  ==================================  ===========
Case                      Samples  1.0 RTL                             1.1 RTL
========================  =======  ==================================  ===========
``late_gates``            2,619    64 differ, first at sample 76       all exact
``workload``              1,437    all exact                           all exact
``weight_flags``          1,614    all exact                           all exact
``backlog``               214      all exact                           all exact
``control``               160      all exact                           all exact
``clear_race``            154      all exact                           all exact
``direction``             110      all exact                           all exact
``short_pulses``          99       all exact                           all exact
``core_reset``            73       41 required and exact, 32 optional  same
                                   absent
``saturation``            66       all exact                           all exact
``ingress``               64       all exact                           all exact
``zero_den``              60       all exact                           all exact
``gate_overlap``          58       all exact                           all exact
``meetings``              44       all exact                           all exact
``permutation``           40       all exact                           all exact
``reg_reset``             30       all exact                           all exact
``regmap``                10       all exact                           all exact
========================  =======  ==================================  ===========

``direction``, ``ingress`` and ``short_pulses`` had 45 late gates in
version 1.0's cases, and the 1.0 RTL had started all of them as the model
does, so they stay exact on it. Three runs of ``late_gates`` alone on the
1.1 RTL with random source gaps (``+gaps``, seeds 3 to 5) passed as well.
The gaps move the lanes' timing only a little.

Load gates after 8- and 9-gate pulses
-------------------------------------

Review finding O2 is a case that version 1.0 gets wrong and its model
does not list: a load gate that starts cold although the pulse after it
has 8 or 9 gates. Only scratch runs had it, so at c641ecc ``late_gates``
begins with three such sequences. Each starts from a core reset with
LOOK_A committed and a scene of its own seed, plays its pulses back to
back and ends with one snapshot of a new pulse:

====  ======================  ==========================  ===========================
Seed  Pulses (gates)          Gate that 1.0 starts cold   ``late_gates`` sample
====  ======================  ==========================  ===========================
7     21, 25, 41, 33, 8       32 of the 33-gate pulse     119
5329  33, 29, 25, 33, 31, 8   28 of the 31-gate pulse     276
5335  21, 25, 26, 41, 30, 9   28 of the 30-gate pulse     428
====  ======================  ==========================  ===========================

The first is the finding's own sequence, and its stimulus is that of the
scratch case ``o1_load8`` apart from the drain count, which in version 1.0
also counted the other outcomes. The other two are random sequences 329
and 335 of the Mutants search, cut with version 1.0's bench to the
shortest tail that still misses the same gate. The third failing search
sequence, 299, had already been cut to the first.
The sequences come before the pairs because the bench stops after eight
errors. The core reset after them puts the lanes back where the case
started, so the pairs give the same samples as before, 439 places later.
``late_gates`` now has 3,058 samples.

We ran with four simulator threads, one job at a time::

    make eco-sources      # 4.5 s
    make eco-bench        # all 11 runs, 32.5 s
    make eco-bench-1.0    # 5.7 s
    make test-handoff     # 27 passed

On the 1.1 RTL every run passed, and ``test=short_pulses`` gave::

    case late_gates: 3058 expected samples, 3058 required
    case late_gates: 3058 samples matched, 0 optional absent, 2 reads checked, 378966 cycles
    BENCH PASS
    +test=short_pulses,+cases=build/eco/src/tests/cases: BENCH PASS on the 1.1 RTL

The two reads are the testbench's ID reads after every second core reset.
On the 1.0 RTL the first three errors are the three load gates, and the
first of them has the values of the scratch run::

    ERROR [554931.891 ns, case late_gates, record 140] sample 119: expected gate 32 I fffff282 Q 00001864, got gate 32 I 0000001e Q 0000103c
    ERROR [731379.339 ns, case late_gates, record 312] sample 276: expected gate 28 I fffffbe3 Q 000009c9, got gate 28 I 000012fe Q 00002113
    ERROR [899967.825 ns, case late_gates, record 477] sample 428: expected gate 28 I fffffff6 Q 00001b37, got gate 28 I 000008e6 Q ffffe4f6
    +test=short_pulses: the 1.0 RTL misses late_gates samples, as it must

With the error limit raised in a scratch copy of the testbench, the 1.0
RTL misses 67 samples: these three and the 64 of the pairs, each 439
samples later than before (the first at 515). Verilator gave the same
three errors 100 to 225 ns earlier, in ``signoff run
signoff/wragby_gsc_eco.toml --only design,bench -j 4`` on a scratch copy
with the 1.0 RTL in ``build/eco/src/rtl``.

The same sign-off groups on scratch copies of the 1.1 sources, before and
after the change and run one after the other, passed all 15 bench items:

======================  ========================  ==========================
Verilator               Before (057e4e9)          After (c641ecc)
======================  ========================  ==========================
All 11 runs             10.7 s                    13.0 s
``test=short_pulses``   3.9 s                     4.7 s
======================  ========================  ==========================

``make eco-bench-ci``'s two sign-off runs, repeated with ``-j 4`` in the
work tree under heavier load, took 15.1 s (top) and 15.7 s (lane) for
all runs, with ``test=short_pulses`` at 7.0 and 5.9 s. The 40 s budget
holds, and no run was added.

Checks seen failing
-------------------

==================================  ==========================================  =============================================
Check                               Bad input                                   Result
==================================  ==========================================  =============================================
exact sample (``eco-bench``)        last bit of sample 199 of                   BENCH FAIL, "sample 199: expected gate 13
                                    ``late_gates.exp`` flipped in the build     I ffffc9c6 Q ffffbfdb, got ... Q ffffbfda"
no other outcomes (bench)           version 1.0's ``late_gates.exp``, which     BENCH FAIL, "bad record 41 in
                                    lists other outcomes                        .../late_gates.exp"
late-gate run must miss             ``TOP_RTL`` pointed at the 1.1 RTL          exit 1, "+test=short_pulses: the 1.0 RTL missed
(``eco-bench-1.0``)                                                             no late_gates sample"
O2 gate warm-starts (case           the 41-gate pulse of the first sequence     AssertionError in ``case_late_gates``, the
generator)                          cut to 30 gates                             generator exits 1
==================================  ==========================================  =============================================

What failed on the way
----------------------

The first scratch sign-off copy lacked the plan, the model, the layout
settings and the SDC, so its design check failed on the missing files. With
them copied in, it passed.

We also ran coverage and mutants on the 1.1 scratch copy. Coverage passed
(98.27% of lines, 97.38% of branches), but the default draw caught only 25
of 30 mutants over all modules, against the bar of 26 (20 of 20 in control
logic). Four survivors are the known 13, 16, 21 and 26 of version 1.0. The
new one, number 3, writes every valid flag of the lane 1 weight store as 1.
We expect that no port test can catch it: a gate that stores an invalid
flag has no training set or runs with ADAPT_EN at 0, so it has loaded zero
weights and stores them again. A warm start from zero weights then gives
the cold start's sample. This is an argument, not a proof, and release 1.1
needs an answer to it before its sign-off. If the argument holds, no bench
could catch it, and the bench patch is not its cause.

Not checked
-----------

The lane's design description runs the same bench through the top, and it
was not run on its own. Neither was gate-level simulation of 1.1. The
source gaps change the lanes' timing only slightly, so the rule's
independence of timing rests on the plan's argument and on the 21 pairs
above, not on a sweep of lane timing.

The three O2 sequences miss on the 1.0 RTL at the bench's own timing only.
We did not play them with source gaps, which may move the lanes enough for
1.0 to start those gates warm. The 1.1 samples do not depend on it, and
``eco-bench-1.0`` still has the pairs' misses.
