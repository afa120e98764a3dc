Per-pulse CONTROL (release 2.1)
===============================

Release 2.1 lets each pulse take CONTROL once, when its gate 17 is
accepted, and every gate of the pulse uses that value (plan, Per-pulse
CONTROL). The register file keeps the copy that the newest pulse took and
drives it on the lanes' existing ``cfg_`` pins. Each lane's pin registers
follow it only until the lane starts its first gate of a pulse, and then
hold it for the rest of the pulse. The same release keeps the MAC pair's
delay ring read inside its ten words. The RTL is frozen at commit e7b0cff,
where the placed slack at the slow corner was +0.515 ns in the lane and
+0.678 ns at the top (limit -0.417 ns, 5% of the period). This record
follows the change from the estimate to the layout. The cases are in the
run record Cases for per-pulse CONTROL.

Cost against the estimate
-------------------------

The estimate was made in the plan before the RTL. Synthesis figures are
the synthesizer's own (cells, registers, area with the SRAMs in the lane),
layout figures those of the flow's final stage in the build folder.

==================================  ===============  ===============  ===============
Figure                              2.0 (a4d9bbe)    estimate         2.1
==================================  ===============  ===============  ===============
lane registers                      3,527            +0               3,527
lane cells, synthesis               21,804           about +5         21,619
lane area, synthesis                694,854 um2      +100 um2         692,893 um2
lane scan cells, starting           452,277 um2,     below 52%        450,316 um2,
utilization                         51.94%                            51.71%
lane cell area, layout              495,491 um2      +110 um2         494,585 um2
top registers                       4,098            +7               4,105
top cells, synthesis                13,786           about +10        13,785
top area, synthesis                 320,811 um2      +530 um2         321,158 um2
top cell area, layout               450,688 um2      +600 um2         448,901 um2
==================================  ===============  ===============  ===============

The lane came out 1,961 um2 smaller at synthesis. The change adds a clock
gate and a zero compare, and the rest is the synthesizer's draw: a small
change of the text reorders the gates it meets, which moves the result by
about 1% either way. The top's first synthesis drew the other way, 3,830
um2 over 2.0 for 7 registers and a compare, spread over logic that did
not change (2,546 ``a21o`` cells became 1,898, with 542 more ``nand3`` and
261 more ``nand2``; the cells carry no unit names, so the units were not
told apart). The top's synthesis now keeps the best
of four draws (``TOP_SYNTH_DRAWS`` in the Makefile), which gave 321,158
um2, 347 um2 over 2.0 against the estimate of 530. The lane keeps its
single draw, and its netlist is byte for byte the one it had.

Top cell area and the lanes' clock
----------------------------------

With the one-draw netlist the top ended at 453,252 um2 against the goal of
451,288, and two attempts at the clock tree, where the layout's growth
over 2.0 sat, did not recover it. The first global route of that layout
also had four edges over capacity (run record Top global route, Release
2.1 layouts).

==========================================  ==============================  ============  ==========  ======
Top run (same lane)                         lanes against top registers     route stage   cell area   first
                                            (ns, minus is early)            hold buffers  (um2)       route
==========================================  ==============================  ============  ==========  ======
one draw, 2.0 flow                          -0.133, -0.016, -0.063, -0.065  856           453,252     4
branch may take three more buffers          -0.041, -0.064, -0.020, -0.093  1,478         459,609     5
trim buffers measured before legalizing     -0.026, +0.100, -0.005, -0.078  1,151         458,758     2
one draw, Metal3 and Metal5 adjusted        -0.133, -0.016, -0.063, -0.065  n/a           453,683     0
trims measured after legalizing             -0.032, -0.037, +0.043, +0.040  n/a           454,362     0
best of four draws, trims                   -0.014, -0.031, -0.003, -0.009  n/a           448,389     2
same, Metal5 adjusted (release)             -0.014, -0.031, -0.003, -0.009  561           448,901     0
==========================================  ==============================  ============  ==========  ======

Where the table says n/a, the next run in the same folder had replaced
that run's route log before its hold buffers were read.

The clock attempts followed the hold buffers. A lane whose registers run
ahead of the top's makes every result path into the egress a hold path,
and the route stage's hold repair added 856 to 1,478 buffers where 2.0,
with its lanes within 0.024 ns, added 929. More buffers on a branch moved
the lanes but still left lane 3 0.093 ns early. Trim buffers ahead of a
branch, sized by the timer before the branch buffers were legalized,
overshot by up to 0.1 ns, since legalizing moved the lanes by as much. The
flow now hangs no lane on another lane's branch and trims each lane after
legalizing, keeping a trim only if it brings the lane nearer
(``flow/top_cts.tcl``). That put the lanes within 0.043 ns, and it also
mended the flat timing of the block, where the early lanes had pulled the
mean clock arrival down and left a scan output 0.044 ns short in the
functional mode (``make flat-timing``, func slow). The area itself came
back only with the synthesis draws.

Figures against 2.0
-------------------

From the sign-off reports of the two release builds (``runs/signoff_2.0.csv``
for 2.0, the clean-checkout build of 2.1 in the README for 2.1):

===========================================  ===================  ===================
Figure                                       2.0 (a4d9bbe)        2.1
===========================================  ===================  ===================
lane cell area                               495,491 um2          494,585 um2
top cell area                                450,688 um2          448,901 um2
setup slack, slow corner, lane / top         +0.613 / +0.350 ns   +0.628 / +0.524 ns
hold slack, lane / top                       +0.060 / +0.094 ns   +0.061 / +0.086 ns
workload power, typical, lane / block        14.82 / 63.47 mW     14.62 / 62.61 mW
IR drop, lane / top                          0.06% / 0.05%        0.06% / 0.05%
hold buffers, lane / top                     0.83% / 2.80%        0.78% / 1.98%
flat timing, setup / hold                    +0.263 / +0.059 ns   +0.377 / +0.062 ns
longest scan chain                           365                  366
lanes' registers against the top's           within 0.024 ns      within 0.031 ns
mutants, lane (all, control)                 26, 14               26, 15
mutants, top (all, control)                  26, 18               26, 19
===========================================  ===================  ===================

The change itself adds 7 flops and a few gates. The other differences
come with the new layouts of both levels (synthesis draws, placement and
the lanes' clock landing), and they were not traced to single causes.

Other figures
-------------

``make equivalence-lane`` now passes with the reference's unknown values
free (28 s), since every read of the delay ring stays in range
(``tools/README.rst``, Equivalence). The lane's outline, pins and abstract
are those of 2.0: the LEF differs only in the pins' antenna figures.

What failed on the way
----------------------

* The first sign-off of the lane failed its mutant bar, 25 of 30. The new
  survivor (7) opened the lane's CONTROL hold, which no sequence at the
  ports can reach, because a lane in the block starts every gate long
  before the next pulse takes CONTROL. The testbench now holds a lane of
  its own back by its result credits (run ``lane_hold``), which catches it
  (run record Cases for per-pulse CONTROL).
* The testbench's first lane run released the lane's reset on a clock
  edge, so the walk's pulse base loaded at that edge and every sample read
  the next snapshot. The reset is now released on the falling edge, as the
  top's synchronizer does.
* The first wiring of the lane run let the run go on after its end and
  report that it had no cases, which Verilator showed and the simulator
  used for the other checks did not.
