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

Catching 13 at the ports would need an exact sample schedule in the
interface. The interface gives the order of the samples and the throughput,
not the cycle in which a sample leaves, and a schedule in cycles would tie
every later change of the lane pipeline to it. We did not add one. Mutant
13 is caught instead by a credit check bound into the lanes (below), but
only in our own runs of the bench, so the sign-off draw still lists it.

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

Lost result credit
------------------

An output unit starts with four result credits, one for each entry of its
lane's result buffer in the egress. The checker in ``tb/output_unit_bind.sv``
is bound into the ``output_unit`` of every lane. It counts the samples that
left on ``res_valid`` and whose credit has not come back on
``credit_return``. The unit has drained when no finished sample waits for a
credit (``pending`` low), none is on ``res_valid`` and that count is zero.
At that point ``credits`` must be 4, and a credit that comes back with no
sample outstanding is an error too. The 4 is the entry count of the egress
buffer per lane, and the RTL has no parameter for it.

The sign-off command can't carry this checker. Listed among the bench files
of the design descriptions at commit 8f7482c, it fails the design check::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/output_unit_bind.sv:45 bind output_unit

The mutant runs also simulate each level as one flat netlist, with no
``output_unit`` instance and no internal names left, so a bind there has
nothing to attach to. A run of ``--only mutants`` at both levels on a
scratch copy of commit 38d1609 with a first version of the checker listed
(it checked every drained cycle, not only the start of each drain) gave the
same scores and survivors as the release, 13 among them. The checker is therefore left
out of the design descriptions, and ``make bound-bench`` runs the 11 runs
of the sign-off bench on the RTL with it, in ``make ci`` and in ``make
checks``. A run fails on a failed assertion, on a missing BENCH PASS, or
when a lane's checker did not print its ``bound`` line.

To see it fail, mutant 13 was applied by hand to a scratch copy of the RTL.
The send condition on line 85 of ``output_unit.sv`` became
``credits[1:0] != 2'd0`` and the credit update below it was left alone.
Because every lane uses the same module, all four lanes carry the change,
where the sign-off draw mutates lane 2 only. Every run still printed BENCH
PASS, which shows again that the ports don't change, but every run failed
on the checker, first in lane 0 with "output unit drained with 3 of 4 result
credits". The simulator's lines are kept with the tool logs.

==============================  ==========================  ==========================
Mutant 13                       Without the checker         With the checker (8f7482c)
==============================  ==========================  ==========================
Bench's own port checks         11 of 11 runs pass          11 of 11 runs print BENCH
                                (sign-off draw, 7bf9b42)    PASS
``make bound-bench``            no such check               11 of 11 runs fail, 10 to
                                                            1,822 checker errors each
Unmutated RTL                   11 pass                     11 pass, 31 s in all
==============================  ==========================  ==========================

The other two failures were also shown in scratch copies. An egress that
returns a credit to every lane on each sample fails the workload run with
"output unit got a result credit back with no result outstanding", and a
run with the checker left out (``BOUND_CHECKS=``) fails with "no credit
check in u_lane0".

=======================  ==========  ====================  ==========  ================
Default draw             Release     38d1609 with the      8f7482c     Survivors
                         (7bf9b42)   checker listed
=======================  ==========  ====================  ==========  ================
``gsc_lane``, all        26 of 30    26 of 30              26 of 30    5, 10, 16, 20
``gsc_lane``, control    17 of 20    17 of 20              17 of 20    102, 104, 111
``wragby_gsc``, all      26 of 30    26 of 30              26 of 30    13, 16, 21, 26
``wragby_gsc``, control  20 of 20    20 of 20              20 of 20    none
=======================  ==========  ====================  ==========  ================

The column 8f7482c is ``make bench`` for the top and ``signoff run
signoff/gsc_lane.toml --only mutants`` for the lane. ``make bench`` passed
there, with design, bench, coverage and mutants passed and lock not
applicable.

Not done: the sign-off scores are unchanged, and mutant 13 is still counted
as a survivor there. The checker is not run on netlists, since the gate
runs simulate the lane flat as well.

Mutant 13 at the ports
----------------------

For release 1.1 we looked again for a sequence at the ports of
``wragby_gsc`` in which lane 2's fourth result buffer matters. There is
none that a rule of the interface can judge, so mutant 13 stays a survivor
of the default draw and the testbench gets no change for it.

The mutant wastes one cycle at the first send after each core reset,
because the unit then holds four credits and sends only with one to three.
That credit is lost, and lane 2 runs with three buffers from then on. A
lane keeps its gates in three places between gate start and the east port,
so lane 2 can hold eight gates instead of nine.

==========================================  ===========  =========
Place                                       Unmutated    Mutant 13
==========================================  ===========  =========
result buffer in the egress (credits)       4            3
output unit, finished sample waiting        1            1
sequencer slots                             4            4
gates between gate start and the east port  9            8
==========================================  ===========  =========

These figures decide whether the ninth place can show at the ports. The
first two were measured on lane 2 in the scratch runs below.

==============================================  ==========================  ====================
Figure                                          Value                       Source
==============================================  ==========================  ====================
credit round trip, from the cycle an entry      4 cycles to ``res_valid``,  measured
leaves the egress                               5 until the new entry
                                                can leave
output unit, start to finished sample           38 to 42 cycles             measured
one gate in a lane, start to sample             about 480 cycles            plan, Lane schedule
accepted snapshots waiting for samples          at most 32                  interface, Snapshot
                                                                            ingress
snapshots a gate waits for beyond its own       9 (gates 0 to 9 wait for    plan, Training set
                                                gate 18)
shortest pulse in which a lane-2 gate trains    19 gates                    plan, Training set
==============================================  ==========================  ====================

The egress takes gate e only from lane e mod 4, so the order and the
number of samples cannot change. The interface gives no sample latency,
and it defines ``in_ready`` by port events alone, the pacing credit and
the 32 accepted snapshots whose samples have not left. The ingress counts
samples at ``out_valid``, so a later sample moves ``in_ready`` just as the
interface says. A port test can therefore see the mutant only in a sample
value, and a value changes only when a gate's weight load or write moves
across a pulse start.

The interface bounds the write-kind gates through ``in_ready`` alone, so
any lane timing stays within the outcomes that it lists. For a load gate g
of a pulse P, followed by Q and R, the mutant would have to hold g's start
past the first snapshot of R. That needs lane 2's sequencer full while its
output unit waits for a credit, so a blocking gate of another lane and
everything after it must be accepted and waiting: eight earlier lane-2
gates, the rest of P, all of Q and the first snapshot of R. A lane-2 gate that trains lies in a pulse
of at least 19 gates, where lane 2 owns every fourth gate, and no pulse
gives lane 2 more than one gate in three. The fewest snapshots that hold
all of this number 31 + n_Q. With Q of one to seven gates, g is then a
listed load gate anyway. With eight or more, the count passes the 32 that
``in_ready`` allows.

What remains is timing. With three entries full, lane 2's fourth finished
sample waits in the output unit, and the sample step of its next gate waits
behind it. When the egress takes lane 2's oldest entry, the waiting sample
is on ``res_valid`` 4 cycles later, and the next one about 45 cycles later
if the vector unit is free. The egress asks for that next sample only after
the lane that held it up has sent four more samples through its own output
unit, which takes at least 4 x 38 = 152 cycles. So the delay is absorbed, and only the wasted
cycle after a reset reaches the port. This is an argument, backed by the
search below, and not a proof.

The fourth entry is therefore not needed to meet the interface. It lets
lane 2 run one sample further ahead of a slow lane. Long pulses at one
gate every 120 cycles never use it (the workload holds at most one entry
per lane), short pulses do, and in the runs below it never moved a sample.
The RTL is frozen and keeps it.

Runs
~~~~

All runs used scratch copies of commit 5fa6dae outside the repository,
built with the sign-off command's Verilator options unless the simulator
is named. Mutant 13 was made by hand in lane 2 alone, as the draw places
it, by giving ``output_unit`` an input that ``gsc_lane`` ties to
``lane_id == 2`` and sending on ``credits[1:0] != 2'd0`` when it is set.
A probe copy of the testbench printed every ``out_valid`` and ``in_ready``
change and counted, in lane 2, the cycles in which a gate could start but
the sequencer was full while the output unit waited for a credit. The
simulator's lines are kept with the tool logs.

======================  ===============================================  ==========================================
Run                     What                                             Result
======================  ===============================================  ==========================================
``m13-base``            the 11 bench runs, unmutated, in Verilator and   11 BENCH PASS in each
                        in the simulator
``m13-lane2``           the 11 bench runs with mutant 13, in Verilator   11 BENCH PASS in each
                        and in the simulator
``m13-trace``           the traces of both, compared                     Values and order are equal. Lane 2's
                                                                         first sample after each reset leaves
                                                                         one cycle later in 10 runs, and
                                                                         nothing else moves. Unmutated, lane 2's
                                                                         buffer is full for 998 cycles of
                                                                         ``short_pulses``.
``m13-search``          500 random pulse sequences in both designs,      497 pass in both. Values never differ,
                        from three families: a long pulse followed by    and timing differs only at the first
                        short pulses and by P, Q and R, mixed lengths    lane-2 sample after the reset (393
                        with idle gaps, and pulses of 21 to 42 gates     sequences, once with the sample behind
                        that load lanes 0 and 1, sent at full rate       it). A missing credit never held a
                                                                         lane-2 start. 17 sequences reached 32
                                                                         waiting snapshots. The other 3 fail in
                                                                         both on the same sample (below).
======================  ===============================================  ==========================================

Found on the way
~~~~~~~~~~~~~~~~

The random sequences also gave an outcome that the interface does not
list, on the unmutated RTL and in both simulators. After pulses of 21, 25,
41, 33 and 8 gates, with one snapshot of a new pulse after them, gate 32 of
the 33-gate pulse starts cold. The interface lists such load gates only
when the pulse after the warm one has one to seven gates (Warm starts
after short pulses). The scratch case ``o1_load8`` plays this sequence
with the generator's ``Case`` class (seed 7, the jammer scene, the LOOK_A
bank committed first), and fails on sample 137::

    ERROR [144532.395 ns, case o1_load8, record 140] sample 137: expected gate 32 I fffff282 Q 00001864, got gate 32 I 0000001e Q 0000103c

Three of the 500 search sequences failed the same way, after warm pulses
of 30, 31 and 35 gates and following pulses of 8 and 9 gates. With the
model's ``SHORT_PULSE`` raised to 17, all four cases pass, so the sample is
the cold start. This is the seven-gate limit that the record Late warm
starts and meeting requests calls unproven (Not checked), and here it
fails in runs that reach 28 to 31 waiting snapshots. It is open and not
changed here. Mutant 13 plays no part in it.

Release 1.1 draws
-----------------

The sign-off draws of release 1.1 run on the patched sources in the clean
build of the release (``runs/eco_1.1.rst``). At the lane the draw is that of
1.0 but for numbering: 26 of 30 and 17 of 20, with the same survivors (the
unreset ``res_last``, the inverted first-flag word test, the inverted
request kind bit and the stuck pass choice, and 102, 104 and 111 of the
control draw). At the top the change moves one mutant of the default draw
into the weight store, and it survives:

=======  ============================================  ===========================================
Mutant   Change                                        Why no port test sees it
=======  ============================================  ===========================================
3        lane 1 weight store writes every valid flag   A flag is written invalid only by a gate
         as 1                                          without a training set or with ADAPT_EN
                                                       at 0. Such a gate loads zero weights and
                                                       stores them again, so a later warm start
                                                       from them equals a cold start. The
                                                       mutant is equivalent, but the command's
                                                       proof did not decide it in its time.
=======  ============================================  ===========================================

With 13, 16, 21 and 26 as in 1.0, the top's draw catches 25 of 30 against
a bar of 26. The item stays open in ``signoff/pending``. The design and the
draw were not changed, and no port test exists for any of the five.

Release 3.1 draw
----------------

The top's default draw of release 3.1 left survivors 7, 12, 24 and 29 of
the all draw (26 of 30). Mutant 29 is now caught by the case
``stale_start`` in the ``lane_hold`` run, and 7, 12 and 24 are equivalent
at the ports, with their reasons in the run record Tests for release 3.2.
Mutants 12 and 24 are the changes of survivors 16 and 26 of 1.0 above.
