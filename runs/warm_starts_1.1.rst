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
            fail run/test=short_pulses: BENCH FAIL: 8 error(s), first: [509494.923 ns, case late_gates, record 109] sample 76: expected gate 16 I ffffedfc Q 000007cc, got gate 16 I 00000e84 Q ffffe9f8, after: case short_pulses: 99 expected samples, 99 required; see /var/cache/wragby/tb3_scratch/so10_out/bench/run.test=short_pulses.log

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
