Mutant survivors
================

The sign-off command's mutation check draws 30 mutants over all modules and
20 in control logic, and the bars are 26 and 14. At commit 2534ae6 the top
caught 26 of 30 and 20 of 20, and the lane 26 of 30 and 17 of 20, so the
draw over all modules had no margin. Each survivor was run against the
unmutated design with a scratch copy of the testbench that prints every
``out_valid`` and ``in_ready`` change and every ``reg_ack``, and the two
traces were compared.

New test
--------

The generated case ``backlog`` (``model/make_cases.py``) runs in the
``short_pulses`` run. It plays a 160-gate pulse whose level steps between
100 and 28000 every 16 gates, eight one-gate pulses, then pulses of 26, 1
and 19 gates, with WARM_EN at 0. A lane at the top end then fills its four
result buffers while another still works on the long tail, and the
19-gate pulse starts gates out of order while a one-gate sample waits. It
catches three survivors of other draws:

=======  =======  ===========================================================
Draw     Mutant   What it broke
=======  =======  ===========================================================
seed 2   95       lane 0 keeps a spent credit and overruns its egress buffer
seed 3   7        lane 3 raises SATURATED when a small step meets a stale
                  vector of loud data
seed 3   24       lane 0 starts a pass for the wrong slot
=======  =======  ===========================================================

======  ==================  ==================  ==================
Draw    All, before         All, after          Control, after
======  ==================  ==================  ==================
0       26 of 30            26 of 30            20 of 20
2       25 of 30            26 of 30            17 of 20
3       25 of 30            28 of 30            18 of 20
======  ==================  ==================  ==================

Survivors of the default draw
-----------------------------

None of the four can be caught at the ports with inputs that the
specification allows.

=======  ============================================  ===========================================
Mutant   Change                                        Why no port test sees it
=======  ============================================  ===========================================
13       lane 2 output unit sends only with 1 to 3     A credit is lost once, so lane 2 has three
         credits (``credits != 0`` loses bit 2)        buffers in place of four. In 10 of the 11
                                                       runs its first sample after each core reset
                                                       leaves one cycle later. Values, gates and
                                                       order never change, and the interface fixes
                                                       no sample latency.
16       lane 2 vector unit clocked on the falling     The vector pipeline sees the same inputs
         edge                                          and its results reach their users half a
                                                       cycle early, at steps where nothing else has
                                                       changed. All 11 runs are identical cycle for
                                                       cycle.
21       the 64 x 64 SRAM is enabled while             Needs test_mode at 1, which functional mode
         test_mode is 1                                excludes, and every word the array holds is
                                                       written by its own gate before it is read
                                                       after the core reset that follows scan.
26       snapshot reads are requested while the MAC    Only between a reset and the lane's first
         is idle                                       pass. These reads lose every arbitration and
                                                       their data is overwritten by the pass's own
                                                       first snapshot. All runs are identical.
=======  ============================================  ===========================================

Catching 13 would need an exact sample schedule in the interface. The
interface gives the order of the samples and the throughput, not the cycle
in which a sample leaves, and a schedule in cycles would tie every later
change of the lane pipeline to it. We did not add one, so 13 stays a listed
survivor.

Other draws
-----------

The survivors of draws 2 and 3 that are left change nothing at the ports
(seed 2: 1, 4, 25, 93; seed 3: 9, 20, 100, 109), or only move a sample or
register access by one cycle (seed 2: 23, 110), or need an arrival order
that no run and no sequence of 40 random pulses produced (seed 2: 102, where
another lane's response for the same slot must arrive while lane 0 waits to
start its update). They are recorded here and not chased further.

The default draw comes from ``signoff run signoff/wragby_gsc.toml --only
lock,design,bench,coverage,mutants`` on the commit that adds the case;
draws 2 and 3 add ``--seed 2`` and ``--seed 3``. The lane's configuration
gave 26 of 30 and 17 of 20 before and after, with the same survivors.
