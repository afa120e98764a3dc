Tests for release 3.2
=====================

Release 3.2 changes tests only, and the RTL stays as frozen for 3.1 at
commit 81580db. The lane hold bench now holds its adapting pulse to the
model, which kills the three gate mutants of 3.1 that it passed, and the
``lane_hold`` run also plays a new case for the one survivor of the top's
3.1 draw that changes the function. The other three survivors of that draw
are equivalent at the ports, and we give the reason for each.

Lane hold bench
---------------

Up to 3.1 the bench answered every scalar request with a mantissa of 2048,
and 2048 plus four bits of the request in the timing phases, with the
exponent pins tied to 0. It ran the adapting pulse twice, with prompt and
with late responses, and compared the two runs with each other. A lane
that drops the mantissa of an alpha response (M2, response gate on
``srsp_kind`` too), or whose second MAC never takes s12 (M9, M10), gives
wrong samples in both runs. Where the missing value is unknown, as in the
four-state simulator, both runs carry the same unknown and the comparison
passes (power record, Checks of the new gates).

The bench now answers each request with the step that the scalar unit
gives for its numerator and denominator, as a 12-bit mantissa and an
exponent, after 20 cycles in the first timing phase and 150 in the second.
The pulse's snapshot words come from ``tests/extra/lane_hold.hex``, which
``model/make_extra.py`` writes together with the model's sample of each of
the 11 lane 0 gates (44 gates, WARM_EN 0, DIAG_LOAD 3, ended by the next
pulse's start). Both phases must give exactly those samples. The
generator asserts that the three steps of every gate differ and that no
sample equals its quiescent beam. A missing or short data file fails the
run (``missing tests/extra/lane_hold.hex``, ``ends before entry 98``).

The mutants were rebuilt as scratch copies of the 3.1 RTL outside the
repository. M9 and M10 were last built on the first 3.1 form of the s12
gate, so they were carried over to the frozen form. M10' is the form of
191bb1d, whose operand gate does not open in reset either.

======  =================================================  ==================  ==================  =============
Copy    Change (3.1 RTL)                                   Before, simulator   Before, Verilator   After, both
======  =================================================  ==================  ==================  =============
M2      response pin gate on ``srsp_valid && srsp_kind``   passes              fails               fail, gate 0
M9      ``s12_fresh`` cleared on every advance, so never   fails               fails               fail, gate 0
        set
M10     s12 operand gate enabled by ``!rst_n`` alone       fails               fails               fail, gate 0
M10'    s12 operand gate enable tied to 0                  passes              passes              fail, gate 0
real    none                                               passes              passes              pass
======  =================================================  ==================  ==================  =============

"Before" is the 3.1 bench (commit c8f37f9). Where it failed, it failed by
the comparison of its two phases, because the operands or the mantissa
register keep a value of the prompt phase across the reset before the late
one, and Verilator gives its other unknowns a value too. That is
incidental, and M2 in the simulator and M10' in both show the hole that
the power record names. The
new bench fails every copy at the first adapted gate, in the prompt phase:

::

    M2    ERROR [86427.747 ns, lane hold] gate 0 gave xxxxxxxxxxxxxxxx with scalar responses after 20 cycles, the model ffffecaf00001ee2
    M9    ERROR [86427.747 ns, lane hold] gate 0 gave fffe6dc4fffcec7d with scalar responses after 20 cycles, the model ffffecaf00001ee2
    M10   ERROR [86427.747 ns, lane hold] gate 0 gave fffe6dc4fffcec7d with scalar responses after 20 cycles, the model ffffecaf00001ee2
    M10'  ERROR [86427.747 ns, lane hold] gate 0 gave xxxxxxxxxxxxxxxx with scalar responses after 20 cycles, the model ffffecaf00001ee2
    real  lane hold: 11 results matched the model under prompt and late scalar responses

The lines are from ``make bound-bench-12`` on each copy (simulator, two
threads), run as in the record Seen-failing checks on 3.0. In Verilator
the first errors name the same gate with the values of a two-state start.

The bench's own part of the run takes the same simulated time as before,
156 us, and 0.8 s in Verilator.

Survivors of the top's 3.1 draw
-------------------------------

The default draw of the 3.1 sign-off left four survivors of the all draw
at the top (26 of 30). Each was judged from the RTL and then run in the
sign-off command's own mutated netlist (``+signoff_mutant=N``) with
``+verbose``, so that every sample with its cycle, every accepted snapshot
with its cycle and every register access were printed. The traces of all
12 runs were compared with those of the same netlist unmutated, from an
all-ones start as sign-off runs it, and for mutant 7 also from two random
starts of the ``core_reset`` and ``lane_hold`` runs.

=======  ===============================================  ===========  =================================================
Mutant   Change                                           Result       Reason or test
=======  ===============================================  ===========  =================================================
7        pulse-start flags of ring slots 48 to 55 in      equivalent   The walk counts a flag only in a slot that has
         lane 3 never reset                                            arrived since the reset (offset below
                                                                       ``available``, and slots behind the gate only
                                                                       inside its pulse), and a snapshot writes its
                                                                       flag with word 0, before word 3 counts it.
                                                                       This is review finding V1. Traces identical.
12       the clock gate cell of lane 2's vector update    equivalent   The update datapath then loads at the falling
         datapath takes the inverted clock                in RTL       edge what it loads at the next rising edge
                                                          simulation   unmutated. Its results reach the rising-edge
                                                                       registers one cycle early, and every one of
                                                                       them is read later, from a row register that
                                                                       is still loaded. Mutant 16 of 1.0 was the same
                                                                       change. Traces identical.
24       lane 2's MAC requests snapshot reads while idle  equivalent   Only from a reset to the lane's first pass,
         (``state == RUN`` true in IDLE)                               since the read count moves only in RUN and is 64
                                                                       after every pass. The reads lose to writes and
                                                                       sample reads, the output unit takes the SRAM
                                                                       output two cycles after its own grant, and the
                                                                       elements they feed carry the first-snapshot tag,
                                                                       so the first pass loads over every accumulator
                                                                       and sum they reached. Mutant 26 of 1.0 was the
                                                                       same. Traces identical.
29       lane 2's walk takes a start flag in the slot     killed by    A lane polls gate 2 of a pulse as soon as its
         just before the gate (offset -1) without         case         gate 0 has arrived, and the slot of gate 1
         asking whether that slot has arrived             ``stale_     still holds the flag of the snapshot 64 earlier.
                                                          start``      Where that was a pulse start, the mutant ends
                                                                       the pulse at gate 0 and the lane renumbers
                                                                       the rest.
=======  ===============================================  ===========  =================================================

The case ``stale_start`` (``tests/extra``, from ``model/make_extra.py``)
plays a 63-gate pulse from ring slot 0 and then a 20-gate pulse whose gate
1 comes 8,000 cycles after its gate 0. By then every lane has finished the
first pulse and looks at gates 2 and 3 of the second, with slot 0 still
holding the first pulse's start flag. The testbench plays it after the
lane hold bench in the ``lane_hold`` run (``+test=lane_hold
+cases=tests/extra +case=stale_start``), so it counts at a release as
well, where extra benches do not. The real RTL passes it, and mutant 29
fails on the first sample of lane 2::

    ERROR [285874.064 ns, case stale_start, record 95] sample 65: expected gate 2 I ffffff3f Q ffffe331, got gate 2 I ffffe744 Q 00001b58

A scratch copy of the RTL that drops the same test in all four lanes
fails it as well (below). The run now takes 318 us of simulated time and
3.2 s in sign-off's Verilator build, against 156 us and 1.4 s in the 3.1
sign-off.

Scores and checks
-----------------

=====================  =================  =================  ======================
Figure                 3.1 (3641fdf)      0ac5a49            Run
=====================  =================  =================  ======================
top, all draw          26 of 30           27 of 30           top mutants run
top, control draw      19 of 20           19 of 20           top mutants run
top survivors, all     7, 12, 24, 29      7, 12, 24          top mutants run
lane, all draw         27 of 30           27 of 30           lane mutants run
lane, control draw     19 of 20           19 of 20           lane mutants run
coverage, top          99.2%, 97.8%       99.2%, 97.8%       top mutants run
coverage, lane         98.8%, 97.9%       98.8%, 97.9%       lane mutants run
bench runs, Verilator  top 82, lane 65 s  top 82, lane 65 s  sign-off's bench check
=====================  =================  =================  ======================

The 3.1 column is the clean-checkout sign-off of the release. The top's
figures come from ``signoff run signoff/wragby_gsc.toml --only
design,bench,coverage,mutants -j 4`` on commit 0ac5a49 with its own output
folder (mutants 873 s), and the lane's from the same groups of
``signoff/gsc_lane.toml`` with ``-j 2`` (mutants 1,371 s). The lane keeps
its 3.1 survivors, 12, 13 and 25 of the all draw and 110 of the control
draw. The bench time is the sign-off command's own sum of its 12 runs,
which it notes against its 40 s. The longer ``lane_hold`` run does not
show in it, because the other runs came out shorter in this build.

The own checks ran on commit 0ac5a49 with ``make -k bound-bench gate-hold
pin-data THREADS=2`` and a check folder of their own (12 min 40 s in all,
exit 0). Every bound run printed BENCH PASS with its checks, and the
``lane_hold`` run now checks 71 gate starts, 92 weight-store reads and the
lane hold bench's 11 samples against the model::

    +test=lane_hold,+cases=tests/extra,+case=stale_start: BENCH PASS with the bound checks, 71 gate starts checked, 92 weight-store reads checked

``make gate-hold`` passed all 12 runs on the 3.0 RTL, with every one of
its 25 scopes seeing idle edges, and ``make pin-data`` passed with
1,458,930 cycles compared in each lane. The copy of the RTL that takes
the flag of the slot before the gate without its arrival test, in all four
lanes, fails the ``lane_hold`` run there on a bound check first (``lane 2
started a gate of pulse 2, which has taken no CONTROL``) and then on
sample 65 as above.

What failed or went unchecked
-----------------------------

* Mutants 7, 12 and 24 still count as survivors in the draw, since the
  command's proof does not decide them. The reasons above are arguments
  backed by identical traces, and no proof.
* Mutant 12 is equivalent only in zero-delay RTL simulation. In silicon a
  falling-edge gate would give half-cycle paths, which timing would show.
* The control draw's survivor 93 (lane 2's first pass sets a pending
  scalar request) was not examined.
* The Verilator runs of the old bench on the mutant copies were made with
  the sign-off command's options but not through the command.
* ``model/make_extra.py --check``, like ``model/make_cases.py --check``,
  is run by hand and not in CI.
