Clock balance 3.2
=================

The top's tree (``flow/top_cts.tcl``) hangs each of the four lanes on a tap
of the register tree and trims it so that the lane's registers land on the
top's. In release 3.1 flat timing at func slow had only +0.017 ns of setup,
on lane 1's scan output ``scan_out[22]``, because the lanes landed from
0.14 ns early to 0.04 ns late.

Landing in 3.1
--------------

We read the lanes against the top's registers in a flat session of the
3.1 working build (final netlists and SPEF of both levels, the same
session as ``make flat-timing``). Offsets are lane register mean less top
register mean, each midway between early and late, in ns (positive: late):

======  ======  ======  ======  ======
Corner  lane 0  lane 1  lane 2  lane 3
======  ======  ======  ======  ======
slow    +0.041  +0.031  -0.026  -0.138
fast    +0.024  +0.020  +0.030  -0.018
======  ======  ======  ======  ======

The tree stage had judged the same lanes at +0.097, +0.081, +0.027 and
-0.064 ns at slow (``cts_clock.txt``), so every lane came out 0.05 to
0.07 ns earlier than the balance saw.

Cause
-----

We timed the 3.1 tree-stage database under each parasitic source in turn:

==================================================  ==============  ======================
Parasitics on the 3.1 tree                          Top mean, slow  Lane offsets, slow
==================================================  ==============  ======================
balance's global route (as in 3.1)                  2.238           +.093 +.073 +.040 -.043
routing stage's global-route settings               2.342           +.102 +.071 +.049 -.101
only the long-net rule added                        2.355           +.092 +.077 +.026 -.117
final extraction, nominal RC (final database)       2.316           +.067 +.057 +.009 -.108
final extraction, slow RC (final database)          2.409           +.030 +.020 -.041 -.159
==================================================  ==============  ======================

Three causes stand out:

* The routing stage keeps the 782 signal nets that span more than 500 um
  on Metal4 and Metal5, and the balance's global routes did not. Routed,
  the clock crosses those nets lower down, with more capacitance, and the
  register tree came out 0.10 ns later than the balance had judged it.
  A lane branch is mostly buf_16 stages 500 um apart and grew by less,
  so lane 3 ended 0.06 ns earlier on the long-net rule alone.
* The slow extraction scales resistance by 1.10 and capacitance by 1.12
  and the fast one by 0.90 and 0.88, while the estimates use the
  platform's nominal values. The 2.4 ns register tree moves further than
  a lane branch, so the lanes landed another 0.04 to 0.05 ns early at
  slow and 0.02 ns late at fast.
* The tap search took the nearest tap either side of the target, and
  trims can only delay. Lanes 0 and 1 landed 0.09 to 0.10 ns late in the
  balance and stayed so, while lane 3 stayed early because one buf_8
  trim step overshot at fast.

The tree-stage repair ran on placement estimates, where the lanes read
0.07 to 0.18 ns late at slow. It worked on lane scan outputs at -0.174 ns
that the routes did not show, and left a ``u_steering`` multiplier path at
+0.052 ns after routing.

Fix
---

All in ``flow/top_cts.tcl`` and the clock settings of ``flow/top.cfg.tcl``:

* Each repair corner gets the platform's layer and wire values scaled by
  that corner's extraction factors (``set_layer_rc -corner``).
* The balance's global routes keep long signal nets on Metal4 and Metal5
  as the routing stage does, and the setting is reset before the stage
  saves, like the guides.
* A lane hangs on the tap that lands it latest without passing the top
  registers. Each trim step tries buf_2, buf_4 and buf_8 and keeps the
  cell that brings the lane nearest. A lane that lands late loses its
  last trim if that brings it nearer. Trims are judged against the top
  registers read again at every try, since lanes 2 and 3 hang on the
  delay line that feeds all of them.
* The repair after the tree runs on global routes (incremental, as in the
  routing stage), and the trims are judged again after it.

Results
-------

All figures are from the build folder ``/var/cache/wragby/h_clock_build``.
The 3.1 column is the copy of the 3.1 working build (commit c8f37f9), the
3.2 column run 2 (commit db785be), rebuilt from the tree stage with the 3.1
lane views. Flat figures are from ``make flat-timing``, top figures from
the flow's final stage (flow SPEF, slow RC scaled as above).

=====================================  ==========================  ==========================
Figure                                 3.1 (c8f37f9)               3.2 run 2 (db785be)
=====================================  ==========================  ==========================
lane offsets, slow (ns)                +.041 +.031 -.026 -.138     +.087 +.085 +.010 +.003
lane offsets, fast (ns)                +.024 +.020 +.030 -.018     +.044 +.043 +.040 +.037
flat func slow setup, all paths        +0.017                      +0.090
flat func slow setup, registers only   +0.052                      +0.320
flat func fast hold                    +0.082                      +0.082
top setup / hold, flow final           +0.052 / +0.084             +0.034 / +0.084
top setup / hold, sign-off             +0.207 / +0.097             not run
top hold buffers                       493                         742
top cell area (um2)                    449,135                     468,010
first global route of the top          0 edges over                0 edges over
top clock network power                2.954 mW                    not measured
=====================================  ==========================  ==========================

The east lanes now land within 0.01 ns of the top registers at slow. The
west lanes still land 0.09 ns late at slow, where the balance judged them
+0.019 and +0.014 ns. Both hang on ``clknet_1_0_0_clk``, and the trunk nets
ahead of it carry 15 to 40% more capacitance routed than in the global-route
estimate (``clkbuf_0_clk``'s net 0.059 pF estimated, 0.083 pF extracted),
which the long-net rule does not cover. Their scan outputs, which cross the
die to the east edge, remain the worst flat paths (``scan_out[16]``,
+0.090 ns).

A third run (run 3) kept the new balance and put the repair back on
placement estimates. It ended at -0.006 ns of top setup after routing,
454,810 um2 and 875 hold buffers, so the area and hold-buffer growth of
run 2 does not come from the repair on global routes alone. The new taps
land every lane early and trims bring it up, which moves hold at the lane
crossings, and the route stage's hold repair added most of the buffers.

Clock network power of 3.1
--------------------------

The top's clock network rose from 2.789 to 2.954 mW between the clean
builds of 3.0 and 3.1. We summed the sign-off power of each clock cell
(``signoff/wragby_gsc/power/instances.tsv`` of both clean builds), which
gives the breakdown's totals exactly:

=============================  ==========  ==========  =========
Cells (count 3.0 / 3.1)        3.0 (mW)    3.1 (mW)    Change
=============================  ==========  ==========  =========
clk tree ahead of the gates,   0.747       0.970       +0.223
upper levels (32 / 50)
clk tree leaves (49 / 46)      0.996       0.959       -0.037
clock gates (61 / 66)          0.134       0.147       +0.013
lane branches (17 / 16)        0.592       0.601       +0.009
delay line (4 / 2)             0.067       0.040       -0.027
gated subtrees (692 / 669)     0.202       0.200       -0.002
reg_clk tree (10 / 7)          0.052       0.038       -0.014
total                          2.789       2.954       +0.165
=============================  ==========  ==========  =========

The rise lies in the free-running part of the register tree. The tree
builder made it one level deeper in 3.1 (depth 11 to 13 against 10 to 12,
753 buffers against 761), with 18 more buffers above the leaves, 6 more of
them buf_16. These switch on every cycle, unlike the gated subtrees that
lost 23 buffers. The five new ingress and egress gates each add a gated
subtree that the builder balances against the plain registers, which is
the likely reason for the extra level. The extra latency took two
delay-line buffers away, which recovered 0.027 mW of it.

What failed or went unchecked
-----------------------------

* Flat setup is +0.090 ns against the goal of +0.10, held by the west
  lanes' late landing on the trunk estimate.
* Top area (468,010 um2) and hold buffers (742) are well over 3.1's
  449,135 um2 and 493. Their cause was not traced.
* Sign-off was not run on the 3.2 layouts, so the top's sign-off setup
  and hold in both modes are unknown, and so is its clock network power.
* Run 2 was rebuilt once from the tree stage on the committed code and gave
  the same figures. Runs 1 and 3 were built once, and global routes move clock
  arrivals by some tens of ps between runs of the same stage.
* The shift mode was not run in flat timing for 3.2.

Via resistance and the landing on the routes
---------------------------------------------

The top's sign-off of the working build at 08e4b8a missed setup by
0.024 ns on ``scan_in[50]`` into lane 3, where the flow's final report read
+0.063 ns. We timed the same netlist under the flow's SPEF and under
sign-off's. The last net of the path (an inv_2 across the die to the lane
pin) carries nearly the same capacitance in both (0.305 and 0.293 pF), but
786 ohm in the flow's and 2,151 ohm in sign-off's. The platform's wire
values set each via layer to a tenth of the technology LEF's resistance
(2 ohm a cut on Via1 to Via4, where the LEF gives 20), the database keeps
what they set, and the flow's extraction read them from there. Sign-off
sets the LEF's values before it extracts. Extracted again with the LEF's
values, the flow's net came to 2,136 ohm.

Three builds of the working tree show what the fix needs:

=======================================  ==========  ==========  ==============  ===========
Build (working tree, lane and top)       top area    top hold    flat func slow  lane area
                                         (um2)       buffers     setup (ns)      (um2)
=======================================  ==========  ==========  ==============  ===========
before (08e4b8a)                         461,095     498         -0.007          512,470
LEF vias in estimates and extraction     468,950     1,362       not run         512,699
LEF vias in extraction only              462,345     571         +0.088          512,472
and balance, lane trims, repair 0.12     459,027     486         +0.127          512,472
=======================================  ==========  ==========  ==============  ===========

With the LEF's vias in the estimates too, the route stage's hold repair
found 79 ends under its 0.1 ns margin and added 953 buffers, mostly on scan
paths of the register file. The platform's values are a fit of wires and
vias together against extraction, so the estimates keep them and only the
extraction takes the LEF's vias (``cut_resistance`` in ``flow/common.tcl``).

On the extracted routes the lanes then landed 0.11 to 0.19 ns early at
slow, since the register tree has a via stack at every sink and the lane
branches have few. The tree stage now balances with the LEF's vias, which
took up about half of that. The rest lies in the trunk ahead of
``clknet_1_0_0_clk``, which carries more capacitance routed than in the
global routes. The post-route stage (``flow/eco.tcl``) therefore measures
each lane against the top registers on the extracted routes at both repair
corners and puts as many buf_8 trims ahead of its branch as bring the worst
corner nearest, timing a trim on the lane's first one. It added one to
lanes 1, 2 and 3, and the repair after it keeps 0.12 ns of setup, with pin
swaps allowed, since the top's own multiplier paths read the same in flat
timing. The top's spare reach margin also went from 25 to 10 um, which
took 8 of the 14 islands that had been added for cells already within
150 um.

Landing in flat timing, lane register mean less top register mean, in ns
(``make flat-timing`` on the working build at 8f2ac0b):

======  ======  ======  ======  ======  ==============================
Corner  lane 0  lane 1  lane 2  lane 3  build
======  ======  ======  ======  ======  ==============================
slow    +0.041  +0.031  -0.026  -0.138  3.1 (c8f37f9)
fast    +0.024  +0.020  +0.030  -0.018  3.1 (c8f37f9)
slow    -0.133  -0.179  -0.191  -0.114  LEF vias in extraction only
slow    +0.044  +0.007  -0.005  -0.003  3.2 (8f2ac0b)
fast    +0.023  +0.007  +0.036  +0.038  3.2 (8f2ac0b)
======  ======  ======  ======  ======  ==============================

Flat timing at func slow then reads +0.127 ns of setup on a
``u_steering`` multiplier path and +0.215 ns on the crossings, with hold
at +0.085 ns at fast. The top's sign-off timing and goals groups
(``signoff run --only timing,goals``) gave setup +0.282 ns and hold
+0.082 ns on that build.

The tree-stage repair still runs on placement estimates. Moving it onto
global routes cost 249 hold buffers and 18,875 um2 in run 2 above, and the
lanes' landing is now settled on the extracted routes after it, where the
route stage's and the post-route repairs time the trims.

State on main
-------------

Release 3.2 (README, Status) carries the via-resistance fix, the balance
with the LEF's vias and the post-route lane trims; the fix of run 2 above
is not merged, and its commit is kept as ``runs/clock_balance_3.2.patch``
(``git format-patch -1 db785be``). The clean build of d85c3c3 repeated the
working build's layouts exactly (final DEFs equal) and gave the same flat
figures: setup +0.127 ns at func slow and hold +0.085 ns at func fast.
Sign-off on that build reads top setup +0.282 ns and hold +0.082 ns,
486 hold buffers and 459,027 um2.

The top's clock network power was not broken down again for 3.2. The
block draws 73.85 mW against 3.1's 72.98 mW, of which the lanes' placement
around the spares takes 0.23 mW each.
