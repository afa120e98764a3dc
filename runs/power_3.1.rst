Power recovery 3.1
==================

Release 3.0 (commit 2593d92) missed its workload-power goal of 75.93 mW
at 77.59 mW. This record holds the breakdown of that build that every 3.1
change answers to, the cause of the top's hold-buffer growth in the 3.0
attempt with smaller lane clock buffers, each change against its estimate
and the 3.1 figures against 3.0.

Breakdown of 3.0
----------------

We ran ``make breakdown-power breakdown-activity`` on the clean-checkout
build of 2593d92 (its sign-off power tables, final DEFs and the
workload's activity). Each instance goes to a group by its cell, and to
the unit of its RTL path. Cells that synthesis or layout named take the
unit that most of their loads belong to, so logic goes with the registers
it feeds and a clock buffer with the registers it clocks.

==================  ========  ==========  ======  ======
Group               Lane      Top         Block   Share
==================  ========  ==========  ======  ======
clock network       3.605     2.789       17.210  22.2%
registers           7.540     1.691       31.849  41.0%
combinational       5.197     0.580       21.366  27.5%
SRAMs               1.770     0.000        7.079   9.1%
fill and diodes     0.022     0.000        0.086   0.1%
own total           18.133    5.060       77.590
==================  ========  ==========  ======  ======

By unit (mW, one lane and the top's own cells)::

    Unit                     clock tree  registers  logic  repair and hold  SRAMs   total
    serial_macs.u_mac_array       1.958      5.239  3.870            0.332  0.000  11.399
    u_snap_store                  0.217      0.404  0.013            0.028  1.348   2.010
    u_vector_unit                 0.446      0.745  0.375            0.061  0.354   1.981
    gsc_lane (own)                0.336      0.483  0.371            0.025  0.000   1.237
    u_lane_sequencer              0.521      0.379  0.023            0.003  0.000   0.926
    u_output_unit                 0.067      0.271  0.075            0.009  0.000   0.423
    u_ingress                     0.559      0.427  0.008            0.013  0.000   1.007
    u_steering                    0.138      0.358  0.314            0.034  0.000   0.844
    wragby_gsc (own)              0.713      0.000  0.044            0.060  0.000   0.817
    u_egress                      0.467      0.244  0.010            0.005  0.000   0.726

The MAC array takes 63% of a lane. Its registers load at every advance of
the pipeline (82% of cycles) and carry new data on most of them, and its
logic is the two complex multipliers and their adders, which do the
block's work. The plan (Power recovery, Where the power goes) lists the
ten costliest groups.

A scan flop costs about 34 fJ for each edge at its clock pin and 20 fJ for
each change at its data pin, in the typical Liberty, whatever the edge
loads. ``scripts/register_activity.py`` gives each bank the share of cycles
with an edge (Edges), the value changes and input changes a flop and cycle
(Change, Input), and from these the power in mW of edges that load an
unchanged value (Idle) and of input changes (Inputs). Over a lane, idle edges cost
3.20 mW and input changes 1.33 mW of the 7.54 mW of its registers. The
banks clocked while their value holds, with an idle cost of 0.02 mW or
more outside the MAC pipeline::

    Bank                                Flops  Edges  Change  Input   Idle Inputs     mW
    snap_data_q                            64  1.000   0.008  0.008  0.308  0.003  0.322
    u_lane_sequencer.phase                 16  1.000   0.002  0.002  0.077  0.000  0.087
    srsp_mant_q                            12  1.000   0.005  0.005  0.058  0.000  0.061
    u_a.b_difference (MAC)                 13  0.818   0.021  0.021  0.050  0.002  0.062
    u_a.b_sum_upper (MAC)                  12  0.818   0.021  0.021  0.046  0.001  0.055
    u_a.b_real_q (MAC)                     12  0.818   0.023  0.023  0.046  0.002  0.054
    u_lane_sequencer.iteration              8  1.000   0.000  0.000  0.039  0.000  0.040
    u_snap_store.arrival_count              7  1.000   0.001  0.001  0.034  0.000  0.033
    u_lane_sequencer.next_index             7  1.000   0.000  0.000  0.034  0.000  0.035
    srsp_exp_q                              6  1.000   0.006  0.006  0.029  0.000  0.031
    u_lane_sequencer.request_pending        4  1.000   0.000  0.000  0.019  0.000  0.025

    u_egress.fill                          12  1.000   0.001  0.001  0.058  0.000  0.075
    u_ingress.gate_count                   10  1.000   0.001  0.001  0.048  0.000  0.049
    u_ingress.pulse_last_gate               9  1.000   0.000  0.000  0.044  0.000  0.057
    u_ingress.newest_gate                   9  1.000   0.001  0.001  0.044  0.000  0.043
    u_egress.expected                       9  1.000   0.001  0.001  0.044  0.000  0.043
    u_egress.write_pointer                  8  1.000   0.001  0.001  0.039  0.000  0.038
    u_egress.read_pointer                   8  1.000   0.001  0.001  0.039  0.000  0.038
    u_ingress.in_flight                     6  1.000   0.002  0.002  0.029  0.000  0.034

The largest costs of input changes are the MAC's seven accumulator banks
and its ten-word delay ring (0.71 mW a lane), which share one data bus
each. Only one bank or word loads at a time, but every flop sees every
change. Holding the bus per bank would take about 400 gates a lane, some
3,700 um2, which the lane's area goal does not leave, so they stay.

Top hold buffers with a smaller lane tree
-----------------------------------------

In the 3.0 attempt with smaller lane clock buffers the top needed 1,154
and 1,442 hold buffers instead of 535. Most of them came from the hold
repair at global route (``flow/route.tcl``), not from the tree stage,
which had added 265 to 381 in every build. We read the fast-corner hold
paths of the 3.0 build and of both trial builds from their ``edges.odb``,
in the same two-corner session and global route as that repair, against
the clock arrival at the capture registers and at the lanes.

The top balances its registers against the lanes in ``flow/top_cts.tcl``:
a delay line ahead of the register tree holds the top registers back to
the latest lane, and each lane then hangs on a tap and is trimmed, using
the lane's latency from its timing view. In 3.0 all of that was judged on
placement estimates at the slow corner. On the global routes the top's
register tree comes out 0.10 to 0.17 ns later (2.496 to 2.662 ns at slow
and 1.132 to 1.235 ns at fast in the second trial, 2.355 to 2.533 ns in
3.0, where the extracted figure is 2.533 ns), because its nets carry 20 to
50% more capacitance routed than estimated. The lane branches are routed
on Metal3 to Metal5 with less resistance than the estimate, so the lanes'
pin slew falls (0.116 to 0.079 ns at slow for lane 0) and their latency
with it. Every lane therefore lands early on the routes where hold is
repaired::

    lane offset at global route, ns (negative: early)     slow                      fast
    3.0                                   -0.102 -0.021 -0.025 -0.035   -0.100 -0.069 +0.016 +0.010
    trial with buf_2 and buf_4 lanes      -0.148 -0.144 -0.079 -0.061   -0.160 -0.155 -0.062 -0.047

With the trial lanes about 230 paths from the lanes into the egress and
the scalar unit fell from 0.15 ns or more to 0.10 to 0.15 ns, and the
repair padded each with two to four ``buf_2``, for example::

   0.037    0.583 ^ u_lane3/clk (gsc_lane)
   0.712    1.295 v u_lane3/sreq_den[11] (gsc_lane)
   0.001    1.295 v u_scalar_unit.g_request[3].den[11]$_DFF_P_/D
   0.001    1.226 ^ u_scalar_unit.g_request[3].den[11]$_DFF_P_/CLK
  -0.093    1.171   library hold time
            0.124   slack (MET)

The smaller lane buffers made this worse because they add 0.12 ns of lane
latency at slow and only 0.04 ns at fast (1.159 to 1.283 ns and 0.478 to
0.523 ns), which brought a fifth delay-line buffer. In the second trial
the tree builder also hung the ingress capture registers four levels
deeper than the reference register of the port budgets, which put 154
ingress port paths under the margin. That depends on placement and not on
the lanes.

The fix judges the delay line, every tap tried and the trims on global
routes of the clock (``estimate_parasitics -global_routing`` after a
global route, about 2 s each), and judges each lane at both repair
corners from that corner's view. The register tree itself is built as
before. A clock wire setting for the placement estimate (``set_wire_rc
-clock`` on Metal4, Metal5, both, or scaled) changed nothing, since the
estimate prices tree nets by their expected layers. Runs to the route
stage's hold repair, once each:

==========================  =====  ======  =====================  ================  ===========  ===========
Top tree                    Delay  Trims   Offsets at fast (ns)   Lane paths under  Hold         Cell area
                            line                                  0.15 ns           buffers      (um2)
==========================  =====  ======  =====================  ================  ===========  ===========
3.0, 3.0 lanes              4      1/2/0/0 -.100 -.069 +.016 +.010  0               535          446,399
3.0, trial lanes            5      1/1/0/0 -.160 -.155 -.062 -.047  235             1,442-1,458  ~456,000
on routes, trial lanes      3      0/0/0/0 -.044 -.047 -.003 +.009  1               909          450,194
on routes, 3.0 lanes        3      0/0/1/1 -.001 -.005 +.057 +.034  0               523          446,823
==========================  =====  ======  =====================  ================  ===========  ===========

The first two rows count every hold buffer of the finished top, the last
two those after the route stage, whose area is before antenna repair. The
lane paths that the trial padded are gone. Of the 636 buffers that the
route stage still added with the trial lanes, 300 went to the ingress
depth effect above. Placement noise alone has moved such counts by a few
hundred buffers, so the offsets and the lane paths under 0.15 ns are the
firmer evidence. The lanes now land up to 0.06 ns late at slow with the
trial lanes and 0.11 ns with the 3.0 lanes, since trims can only delay.

Checks of the new gates
-----------------------

Each enable was broken once in a scratch copy of the RTL (commit 1992d66,
and its s12 mutants again on 191bb1d, whose operand gate hangs beside the
pipeline gate), and the bound bench ran all 12 runs on every copy, as in
the run record Seen-failing checks on 3.0. The bench killed 16 of 25.

==================================================  ==========================================
Mutants                                             Result
==================================================  ==========================================
M1, M12 pin data gates on the registered valid;     killed, unknown or wrong samples
M2 response gate on ``srsp_kind`` too
M3, M4, M5, M13, M17 phase enable without           killed, a slot never leaves its phase
``srsp_valid``, ``mac_finished``, ``vec_done``,
``start_gate`` or ``pass_dispatch``
M7, M18 without the strobes or ``mac_start``        killed, a held start runs a second pass
M8, M15 arrival gate on word 0 or without           killed, first gate wrong
``snap_valid``
M9, M10, M22, H10, H22 s12 flag or operand gate     killed, unknown or wrong samples
broken
M6, M14 without ``issue_pending`` or                equivalent, implied by the other terms
``request_load``
M11, M16, H11, H16, H25 extra s12 operand loads     equivalent, each writes the held value or
                                                    one overwritten before a valid product
M19, M20 without ``vec_start`` or ``out_start``     equivalent, the unit is already busy and
                                                    its own done clears the strobe
M21 without ``sreq_valid``                          survived the bench, not equivalent: a
                                                    request held a second cycle
M23, M24 phase or arrival gate without its reset    survived the bench, equivalent in
term                                                silicon, wrong in a run that starts at 0
==================================================  ==========================================

Two checks were added for the three survivors that are not equivalent. A
scalar port check bound into every lane asserts one-cycle requests with one
outstanding (Interface, Lane partition ports). It checks 5,867 to 6,382
requests a lane over the 12 runs and fails all 12 on M21 (``scalar request
of slot 0, kind 1 held for a second cycle``). ``make reset-start`` holds a
lone lane in reset from time zero on registers that start at 0, with five
gated registers forced away from their reset values, and checks that they
clear and the idle lane stays silent. It prints ``RESET START PASS`` on
the 3.1 RTL and fails on M23 (``sequencer count is 03 after the reset, not
00``) and M24 (``arrival count is 28 after the reset, not 00``). From X
both mutants pass, which is why it starts at 0.

Every enable was also checked against the 3.0 next-state logic. ``make
gate-hold`` binds nine hold conditions, each the 3.1 enable evaluated on
3.0 signals, into the 3.0 RTL (commit 2593d92) and runs the 12 bench runs,
requiring every check in every scope to see idle edges (about 170,000 a
check in the workload run). With the s12 operand gate closed in reset it
failed in ``core_reset`` and ``control`` (a core reset between an s12 load
and the next advance, where 3.0's operands took the new s12), so that gate
now opens in reset, and all 12 runs pass. Each check was seen failing
once, with a term dropped from its enable or on a mutated copy. ``make
pin-data`` runs a shadow of every lane whose ``snap_data``, ``srsp_mant``
and ``srsp_exp`` are unknown while their valid is low, and compares its
outputs with the lane's at every edge: 12 runs pass on 3.1 and on 3.0,
about 1.44 million cycles a lane. A 3.0 copy that loads a response again
in the cycle after ``srsp_valid`` passes the bench and fails it.

The lane hold bench passed M2, M9 and M10. Its mantissa is constant, and it
compares two runs of the same pulse that carry the same unknown operands,
which is a weakness of that bench that the other runs covered.

Layouts of 3.1
--------------

The RTL was frozen at commit 81580db, after the review's fixes and the
s12 gate's reset term. Placed at the slow corner with scan flops, clock
gates, OCV and uncertainty, the lane had +0.562 ns (3.0: +0.596 ns) and
476,541 um2 became 477,071 um2 (+530). Three faults were met on the way to
the first complete build:

* The lane's sign-off bench failed ``test=lane_hold``: the testbench's own
  lane took the next cycle's snapshot data and mantissa. The testbench
  wrote the lane's pins at the clock edge, and in sign-off's two-state
  simulator the registers behind the new pin gates, whose clock comes
  through the gate's model a step later, saw the new value. The lane hold
  bench now drives its lane's pins 0.1 ns after the edge, as a register
  would, and all 15 bench items pass. Our own simulator had passed the
  run, since it orders the gate's clock ahead of the testbench's writes.
* The first global route of the top went 373 edges over capacity (3.0:
  0). The clock balance's global routes had left their layer adjustments,
  guides and gcell grid in the tree stage's database, so the routing stage
  derated Metal2 and Metal4 globally and again in its south-channel
  regions (92% and 35% of their resources instead of 66% and 21%). The
  tree stage now clears all three before it saves, and the first global
  route has 0 edges over at both levels.
* The top's tree-stage repair still runs on placement estimates, where the
  lanes, balanced on routes, land up to 0.10 ns late. Its worst path there
  is a lane's scan output at -0.174 ns, which the routed figures do not
  show (+0.239 ns after routing), and the repair recovered less area than
  in 3.0 (764 cells sized down against 1,186). The top's cells came to
  449,135 um2 against 446,399 in 3.0, within the goal of 451,601.

Changes against their estimates
-------------------------------

Measured on the sign-off power runs of the 3.1 build against those of
3.0 (``make breakdown-power breakdown-activity`` on both). Register power
is that of the gated banks themselves. The clock networks fell as a whole,
and are not split between the changes.

==  ====================================  =========  ================  ==========
#   Change                                Estimate   Registers         Area
                                          (mW)       measured (mW)     (um2)
==  ====================================  =========  ================  ==========
1   lane pin data registers on their      -0.45      -0.380 a lane     lane +718
    valid                                 a lane     (0.414 to 0.034)  for 1 to 3
2   sequencer phase block and arrival     -0.20      -0.228 a lane     (estimate
    count on their events                 a lane     (0.240 to 0.012)  +240)
3   second MAC's s12 operands after an    -0.16      -0.119 a lane
    s12 load                              a lane     (0.171 to 0.052)
5   top ingress and egress banks on       -0.40      -0.388            top +2,736
    their events                                     (0.395 to 0.007)  (estimate
                                                                       +120)
==  ====================================  =========  ================  ==========

==================  =========  =========  =========  =========
Group (mW)          Lane 3.0   Lane 3.1   Top 3.0    Top 3.1
==================  =========  =========  =========  =========
clock network       3.605      3.239      2.789      2.954
registers           7.540      6.812      1.691      1.298
combinational       5.197      5.190      0.580      0.602
SRAMs               1.770      1.769      0          0
fill and diodes     0.022      0.022      0          0
total               18.133     17.032     5.060      4.853
==================  =========  =========  =========  =========

The lane's clock network fell by 0.366 mW, twice the share the estimates
gave it, because the gated banks' leaves no longer toggle and the pin
registers' 64 and 18 flops sat on the free clock. At the top the clock
network rose by 0.165 mW against the gates' saving, with 790 clock
buffers against 804 and two delay-line buffers instead of four. We did
not trace that rise. The tree-stage repair sized up more cells than in
3.0 (above), which took the top's 2,736 um2. The block draws 72.98 mW:
four lanes save 4.40 mW and the top 0.21 mW.

3.1 against 3.0
---------------

===============================  ====================  ====================
Figure                           3.0 (2593d92)         3.1
===============================  ====================  ====================
block workload power, typical    77.59 mW              72.98 mW
cell area, lane / top            500,114 / 446,399     500,832 / 449,135
setup slack, lane / top          +0.352 / +0.157 ns    +0.434 / +0.207 ns
hold slack, lane / top           +0.064 / +0.072 ns    +0.070 / +0.097 ns
flat timing, func slow setup     +0.166 ns             +0.017 ns
top hold buffers                 535                   493
IR drop, lane / top              0.09% / 0.09%         0.07% / 0.05%
mutants, lane / top (all)        26 / 26 of 30         27 / 26 of 30
===============================  ====================  ====================

Setup at sign-off gained at both levels, so no change spent the margin
that the plan allowed (0.1 ns). The flat timing across the hierarchy lost
0.149 ns on a lane's scan output in the functional mode, because lane 1
now lands 0.03 ns after the top's registers where it landed early in 3.0.

What failed or went unchecked
-----------------------------

* Change 4 (smaller lane clock buffers) was not built on 3.1, and the
  ingress depth effect that it met in 3.0 was not fixed.
* The hold fix's trial runs on the 3.0 databases ran only to the route
  stage's hold repair, once each, and before the fix of the leftover
  routing data, so their counts are indicative.
* The top's tree-stage repair was left on placement estimates.
* The review's cover for Z4 (the lane view's gating check at the two pins)
  rests on the lane's sign-off and the models' check against layout; no
  separate look at the Liberty was made.

Release build
-------------

A fresh clone of commit 3641fdf with an empty build folder ran ``make -k
signoff SIGNOFF_FLAGS="--record -j 12"`` (exit 0, every own check passed),
and its lane and top came out the same as the working build's last
layouts, figure for figure (72.98 mW, 500,832 and 449,135 um2, +0.434
and +0.207 ns). ``signoff run --release`` then ran on each level with its
own output folder, and ``make handoff model-vs-layout`` passed with 0
misses. The README gives the verdicts.
