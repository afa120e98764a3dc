Cases for per-pulse CONTROL (release 2.1)
==========================================

Release 2.1 lets a pulse take CONTROL once, when its gate 17 is accepted
(interface, CONTROL once per pulse). This record adds the cases that test
the rule and the two test gaps of the 2.0 design review (V1, V2), runs them
on the 2.1 and 2.0 RTL, and gives the sign-off function checks at both
levels. The RTL was not changed.

Cases
-----

All seven are written by ``model/make_cases.py``; ``--check`` confirms the
34 locked files byte for byte and the 14 new ones (48 files). They play in
existing runs. A twelfth run, ``lane_hold``, tests the lane alone (Lane
hold run, below).

=====================  ==========  =========  =======  =========================================
Case                   Run         Snapshots  Cycles   What it holds
=====================  ==========  =========  =======  =========================================
``control_w1``         control     109        18,339   36, 36 and 36 gates, WARM_EN cleared
                                                       after the third pulse's first snapshot
``control_random``     control     397        53,334   writes of all 16 DIAG_LOAD values with
                                                       ADAPT_EN and WARM_EN drawn, early, before
                                                       and after gate 17, near pulse ends and
                                                       between pulses; pulses of 19 to 30 gates
                                                       with 1 to 18 between, until every value
                                                       has been taken
``control_take``       regmap      153        23,807   a write swept across the take in eight
                                                       steps of one clk cycle (OVERLAP)
``control_resets``     control     234        33,481   port resets with a write and a read of
                                                       CONTROL at the first reg_clk edge after
                                                       them, core resets with a read and a write
                                                       raised during them, each while a pulse
                                                       past gate 17 has gates waiting
``control_direction``  control     217        31,701   COMMIT and CONTROL in one pulse, before
                                                       and after its gate 17
``ring_reset``         core_reset  149        23,348   starts in slots 0, 49 and 52, core reset
                                                       in the third pulse, then 64 gates
``direction_slots``    direction   1,154      142,462  new-direction starts in all 64 ring slots
=====================  ==========  =========  =======  =========================================

Format changes, all in ``tests/cases/README.rst``: ``.exp`` bits 89 and 90
list a pulse with two outcomes (the model's, then the other), and the
testbench holds every gate of such a pulse to one of them; op 0A with
payload[128] is a write raised during a core reset; op 08 with payload[130]
gives the access raised at the first ``reg_clk`` edge after a port reset.
Old files keep their meaning, since they have none of these bits.

For ``control_take`` the generator copies the model before the swept write
and serves the write in the copy only after gate 17, so the copy gives the
other outcome. A one-gate pulse after each 18-gate pulse leaves no weights
that depend on the outcome, and the generator asserts that both models
agree on everything outside the met pulse.

Results on 2.1 and 2.0
----------------------

The bench was built as sign-off builds it (Verilator, the command's
options) against the worktree's RTL and against the 2.0 RTL of a4d9bbe
exported to ``/var/cache/wragby/tb_rtl20``, and each case played alone
(``+case=NAME``). The 34 earlier cases pass on both.

=====================  =====  ========  ==================================================
Case                   2.1    2.0       Why 2.0 fails
=====================  =====  ========  ==================================================
``control_w1``         pass   fail (4)  Gates 32 to 35 of the second pulse started after
                                        the write and read WARM_EN = 0, so they started
                                        cold; 2.1 runs them with the value the second
                                        pulse took, warm. Exactly the W1 gates.
``control_random``     pass   fail (8)  First at gate 10 of the fourth pulse (19 gates),
                                        which took the value written after gate 15; a
                                        write after its last snapshot was served while
                                        gates 10 to 17 still waited, and 2.0 used it.
``control_take``       pass   pass      At the ports either outcome is allowed. In 2.0
                                        both trained gates (0 and 17) start after the
                                        write in every step, so all eight pulses took the
                                        new value (2.1: four of eight the old one). The
                                        take cycle is checked by ``make meetings`` only.
``control_resets``     pass   fail (8)  Gates 19 to 26 of the first pulse waited for its
                                        end while CONTROL 23 was written before the
                                        second pulse; 2.0 used diag 2. The bench stops at
                                        8 errors, before the port-reset part.
``control_direction``  pass   fail (8)  Gates 24 to 27 of the second pulse started after
                                        the write of 41 (WARM_EN 0) and went cold; gates
                                        15 to 18 of the third started after the write of
                                        93 and used diag 9 and warm starts.
``ring_reset``         pass   pass      Not a 2.1 change (review V1).
``direction_slots``    pass   pass      Not a 2.1 change (review V2).
=====================  =====  ========  ==================================================

All 11 runs pass in ``make -j4 bound-bench THREADS=1`` with the credit
checks bound into the lanes, and ``make meetings`` passes.

Same-cycle check of the take
----------------------------

``tests/meetings/reg_file_meetings.sv`` now also checks, bound into the
register file, that the taken copy (``cfg_*``) loads only in a take and
then with CONTROL as it was in the take cycle, that a write one cycle
before the take reaches it, and it counts the writes in the cycle before,
in and after a take. The regmap run (``make meetings``, in ``make ci`` and
``make checks``) must meet all three or fails at the end. In the run::

    296786.241 ns: CONTROL write one cycle after the take of CONTROL
    315862.767 ns: CONTROL write of 03 met the take of CONTROL a1
    334947.627 ns: CONTROL write one cycle before the take of CONTROL

Seen failing, both from scratch inputs under ``/var/cache/wragby/tb_bad``:

* a copy of ``reg_file.sv`` whose taken copy takes a write of the same
  cycle: ``take of CONTROL: the taken copy is 03, CONTROL in the take cycle
  was a1``, while the port check still printed BENCH PASS;
* ``control_take`` generated with one step only (``+cases=``): ``CONTROL
  sweep missed a cycle: write before the take 0, in its cycle 0, after it 0``.

Review gaps V1 and V2
---------------------

Two scratch lanes, the same change in all four lanes:

* V2, slot 43's new-direction flag inverted: ``direction_slots`` fails
  (gate 0 of the pulse that starts in slot 43 warm-starts); ``direction``
  and ``weight_flags`` pass.
* V1, the flag group of slots 48 to 55 without reset: every case passes,
  ``ring_reset`` too. A slot's flags are written by the snapshot that
  arrives in it, and a lane reads only slots that have arrived since the
  reset (the window's ``offset < available``, the walk's arrived base), so
  a stale flag is overwritten before any read. The sign-off draw agrees
  (survivor 7 below). ``ring_reset`` stays, as the review asked, but it
  cannot catch this mutant at the ports.

Sign-off function checks
------------------------

``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants
-j 4`` at commit 89bca2c, into ``/var/cache/wragby/tb_so_top`` and
``tb_so_lane``:

=================  ======================  ======================
Check              ``wragby_gsc``          ``gsc_lane``
=================  ======================  ======================
lock, design       pass                    pass
bench              pass (11 runs)          pass (11 runs)
coverage, lines    98.25% (1295 of 1318)   97.33% (837 of 860)
coverage, branch   97.02% (488 of 503)     96.39% (320 of 332)
mutants, all       26 of 30 (bar 26)       25 of 30: FAIL
mutants, control   19 of 20 (bar 14)       14 of 20 (bar 14)
=================  ======================  ======================

Top survivors: 7 (V1 above), 12 (an inverted clock at a clock gate pin),
24 (``state == RUN`` bit stuck in lane 2's snapshot request), 29
(``offset < available_wide`` stuck at 1 in lane 2), and 93 of the control
draw (``iteration == 0`` stuck at 0 in lane 2's request).

The lane's draw fails its bar by one. Its survivors are 7 (``!rst_n``
inverted in ``control_open || !rst_n``, the enable of the new ``cfg_`` pin
registers), 12 (a clock gate's test pin), 13 (``gate_index`` not reset),
17 (``mac_value && fresh_alpha`` stuck at 0) and 24 (a pass choice
candidate stuck at 0), and in the control draw 99 (``control_open`` stuck
at 1), 102, 103, 104, 108 and 110. Survivors 7 and 99 are the 2.1 change:
the pin registers follow the top's taken copy at every gate start instead
of holding the copy of the walk's pulse. That shows at the ports only when
a lane starts a gate of one pulse after the next pulse has taken CONTROL,
that is with the lane 18 or more snapshots behind. A scratch lane with
``control_open`` stuck at 1 passed every case, 12 scratch sequences of 8
pulses with a new CONTROL value in each, and five sequences that make the
lanes fall behind (the three of ``late_gates`` that start with a reset,
the ``backlog`` lengths, and 60, 40 and four of 19 gates), each with a
write in every pulse. No test for them was found in this session.

The gatesim group was not run: it needs the synthesized netlists under
``build/``, and this worktree has none.

Run times
---------

The sign-off figure ``rtl_simulation_s`` sums the runs' times, against a
budget of 40 s. The machine's load moved through the session, so the
figures are given as measured:

=========================================  ==========  ============
Measurement                                e9f106e     89bca2c
=========================================  ==========  ============
sign-off bench, start of session           22.65 s     n/a
sign-off bench, end of session             38.59 s     45.21 s
runs one at a time, same binaries          35.78 s     47.65 s
cycles of all cases in the 11 runs         1.07 M      1.39 M
=========================================  ==========  ============

Per run, one at a time (s, base / new): workload 5.79 / 6.29, core_reset
0.41 / 1.30, reg_reset 0.32 / 0.34, direction 0.77 / 5.10, regmap 0.59 /
1.61, control 1.22 / 9.01, ingress 0.72 / 0.81, short_pulses 15.77 /
13.82, numeric 1.55 / 1.05, gaps 1.88 / 1.93, weights 6.76 / 6.39. The
cases add 31% to the cycles; on the quiet machine of the session's start
that is about 30 s of 40, and the longest run (short_pulses) is unchanged.
Under the later load sign-off noted "the runs took 43 s in all; over 40 s
makes gatesim and mutants slow" (45 s in the bench-only run, 47 s in
the lane's run), where the unchanged bench took 38.6 s.

Before the final cases, ``control_random`` (was 544 snapshots),
``control_direction`` (277), ``control_resets`` (250) and ``ring_reset``
(161) were shortened. ``direction_slots`` is 44% of the added cycles and
cannot be much shorter: 64 new-direction starts need 64 pulses that train
(18 gates or more) at 120 cycles a snapshot.

Lane hold run
-------------

Survivors 7 and 99 open the lane's hold of its pulse's CONTROL, so that the
pin registers follow the top's copy at every gate start. In the block no
sequence at the ports shows that: with four slots a lane starts every gate
of a pulse within about one gate time of its pulse's end, and the next
pulse takes CONTROL only at its 18th snapshot, 1,920 cycles or more after
its first. The lane's own contract is wider, so the testbench now holds a
lane of its own (``tb/lane_hold.sv``, run ``+test=lane_hold``). It feeds a
40-gate pulse while the pins carry ADAPT_EN 0, keeps the lane's result
credits back so that its slots fill, then feeds 20 snapshots of a second
pulse and, at its gate 17, sets the pins to ADAPT_EN 1 and DIAG_LOAD 3 as
the top would. Only then do the credits come back. Gate 36 of the first
pulse starts after that, and every one of the pulse's ten results must be
the quiescent beam of its own snapshot (D shifted left by 8). Step requests
get a unit step, so a gate that adapts moves off its beam. The run takes
0.6 s of simulation.

Copies of the RTL with the hold left open (``control_open`` stuck at 1,
and the clock gate's enable ORed with ``rst_n`` instead of its inverse, as
mutants 99 and 7 do) fail it at gate 36 (``gave ff587504007a9fa6, not its
quiescent beam ffb1c900006b1400``). With the run in the bench the lane's
draw is 26 of 30 and 15 of 20 (``signoff run signoff/gsc_lane.toml --only
lock,design,bench,coverage,mutants -j 4``, on the working tree that became
commit d9b1359, and again in the release build). The lane's survivors are 12, 13,
17 and 24 of the all draw, the four of 2.0, and 102, 103, 104, 108 and 110
of the control draw. Survivor 17 (the stored inner product of an alpha
request never written) needs an alpha result to meet a busy request port,
and a probe on the workload and weights runs counted 3,602 and 2,850 alpha
results, none of them so.

Not done
--------

* The bench total is over 40 s in the loaded measurements (47 s in the
  lane's run above), which the sign-off command notes and does not fail.
  The cases stay in the sign-off bench, since the release bars count only
  its runs.
* ``direction_slots`` uses 18-gate pulses, where only gates 0 and 17
  train, so it covers the new-direction flags of lanes 0 and 1 only. Pulses
  of 19 gates (64 x 19 snapshots, 5% longer) would cover all four lanes.
* V1 has no port test (above).
* ``control_resets`` was not checked on 2.0 past its first 8 errors, so
  the 2.0 outcome of its port-reset part is not seen alone.
* The same-cycle check runs in the regmap run only; it is not bound in
  the other runs, and not in gate-level runs.
