Spare cells and the metal-only ECO drill (release 3.2, in progress)
==================================================================

Release 3.2 adds spare-cell islands to both levels, a metal-only ECO stage
and a drill of it on the lane (plan, Spare cells and metal-only ECOs
(release 3.2)). Every figure here comes from the working build of main
(``build`` on ``/var/cache/wragby/b32``) at the commits named. No clean
checkout of 3.2 was built, and 3.2 is not released: release 3.1 (3641fdf)
stays the signed-off block.

Spares against the plan
-----------------------

The islands were sited by ``flow/spares.tcl`` after global placement, and
``make spares-lane spares-top`` measured them on the final DEFs (lane at
12e71d4, top at 08e4b8a).

=======================  =============  ==============  =============  ==============
Figure                   Lane, plan     Lane, layout    Top, plan      Top, layout
=======================  =============  ==============  =============  ==============
islands                  38             36              40             51
spares (ties)            532            504 (180)       560            714 (255)
area, um2                11,651         11,039          12,264         15,638
farthest cell, um        150 at most    145.2           150 at most    146.0
spare state faults       0              0               0              0
=======================  =============  ==============  =============  ==============

In the lane the tiles of the logic's extent (1,713 by 583 um) came out
12 by 3, of which 36 hold logic, and no island had to be added for the
reach. At the top three attempts were made. The first cut of the tiles by
the 2% share alone gave 57 islands in a trial placement, most of them
added for the edges of the 311 um band in which the top's logic lies.
Tiles sized by the reach then gave 37 and one more for a lone cell at the
east end (38 islands, 11,652 um2), but a diode that the lane-edge stage
places beside a lane pin after the islands lay 155.6 um from the nearest
island, so ``spares-top`` failed. The stage now counts the lane pins'
places in the reach, which added 13 islands along the band's edges (51).
The top's spare area is therefore 3,374 um2 over the plan's estimate.
The placement of the islands, with their reach, the state of every spare
and the hand-off table, is checked by ``scripts/spares.py``.
``make test-spares`` shows it failing on four bad copies of the lane
(an island without its xor2, an unfixed spare, a cell out of reach and an
untied input) and the scan chain check failing on a spare flop in a chain.

Lane 3.2 against 3.1
--------------------

The lane's sign-off run on the working build (``signoff run
signoff/gsc_lane.toml -j 6``, 12e71d4, 42 minutes) passed 29 checks and
failed only ``record``, since ``runs/signoff.csv`` still holds the 3.1
release's figures and the cell area moved by more than 2%::

    FAIL  record       16 of 17 items passed
            fail cell_area_um2: 5.1247e+05, recorded as 5.0083e+05 (within 1e+04)
    SIGNOFF FAIL gsc_lane (not signed off): 29 passed; failed: record

=====================  ===========  ===========
Figure                 3.1          3.2 (work)
=====================  ===========  ===========
cell area, um2         500,832      512,470 (goal 512,483)
setup, ns              +0.434       +0.384
hold, ns               +0.070       +0.063
workload power, mW     17.032       17.261
hold buffers           468          474
=====================  ===========  ===========

The 0.23 mW rise is not traced. The spares are tied and draw only leakage,
so it comes from the placement around the islands, which also cost 601
um2 of cells beyond the islands themselves.

Top 3.2 layout
--------------

The top at 08e4b8a, still on the 3.1 clock tree, came out at 461,095 um2
(goal 461,399) with 498 hold buffers (3.1: 493), +0.037 ns setup in the
flow's final report and no global-route edge over capacity. An earlier run
of the same tree with 38 islands had 1,144 hold buffers and 462,639 um2,
so the lanes' landing still swings the hold repair by hundreds of buffers
from one placement to the next. Flat timing on this build fails:

=====  =====  ==========  ========  =======
Mode   Corner Paths       Setup ns  Hold ns
=====  =====  ==========  ========  =======
func   slow   registers   +0.072    +0.247
func   slow   crossing    -0.007    +0.401
func   fast   all         +1.506    +0.077
=====  =====  ==========  ========  =======

The worst path runs from the top's ``scan_in[49]`` port into the first flop
of lane 3's chain. The top's whole sign-off run on this build (``signoff
run signoff/wragby_gsc.toml -j 8``, 08e4b8a, 60 minutes) passed 28 checks,
drc, lvs, power and goals among them, and failed three::

    FAIL  slack        44 of 45 items passed
            fail setup/func/slow_1p08V_125C: -0.02414 ns (at least 0), scan_in[50] to u_lane3/scan_in[8]
    FAIL  levels       0 of 1 items passed
            fail gsc_lane: build/signoff/gsc_lane/report.json says FAIL
    FAIL  record       14 of 16 items passed
    SIGNOFF FAIL wragby_gsc (not signed off): 28 passed; failed: slack, levels, record

The block draws 73.83 mW at the typical corner (goal 73.98 mW), hold is
+0.089 ns, and the cell area of 461,100 um2 meets its goal. The lanes
land +0.030, +0.027, +0.093 and +0.048 ns late against the top registers
after the tree stage (``cts_clock.txt``).

The clock-balance fix (run record Clock balance 3.2, commit db785be) was
tried on the 3.1 lanes and not merged: it brings flat setup to +0.090 ns
but costs 18,875 um2 and 249 hold buffers at the top.

ECO stage and drill
-------------------

``make drill`` applies ``eco/drill/rtl.patch`` to a copy of the lane RTL
and runs ``flow/metal_eco.tcl`` on the lane's final database with
``eco/drill/change.txt``. The stage mapped the five cells in 6 s:

==================  =========================  ================  ==============
Change cell         Spare                      Master            From its nets
==================  =========================  ================  ==============
framing_not_start   spare_03_inv_2_b1          sg13g2_inv_2      86.4 um
framing_beat        spare_03_and2_2_b1         sg13g2_and2_2     60.6 um
framing_next        spare_00_and2_2_b1         sg13g2_and2_2     123.7 um
framing_error       spare_19_sdfrbpq_1_a1      sg13g2_sdfrbpq_1  19.0 um
framing_merge       spare_21_or2_2_b1          sg13g2_or2_2      30.7 um
==================  =========================  ================  ==============

It touched 19 nets (the five new ones, the three pin-register outputs, the
old ``stat_sat`` next state, the clock leaf and reset net of ``stat_sat``
and eight tie nets), changed no instance, and left no antenna, DRC or
wiring fault. The new paths meet timing with room: setup +4.65 ns and hold
+0.409 ns into the new flop at fast, hold +0.309 ns from it into
``stat_sat``. The lane's worst slack stayed at +0.292 / +0.076 ns.

==========================================  =========================================
Drill check                                 Result
==========================================  =========================================
equivalence, ECO netlist to drill RTL       EQUIVALENT (exit 0)
equivalence, ECO netlist to 3.2 RTL         NOT-EQUIVALENT (exit 1)
directed test, ECO netlist                  DRILL PASS, 5 flags at the cycles wanted
directed test, 3.2 netlist                  fails, 0 of 5 flags
base-layer check                            PASS, 9 base layers and 67,147 instances
sign-off layout, decks, timing, frozen      18 passed (drc, lvs, antenna, routing,
                                            slack, frozen base_layers among them)
==========================================  =========================================

The base-layer check found Via1 to Via4 and Metal2 to Metal5 changed,
Metal1 untouched, 14 nets rerouted and 14 reconnected. Most of the changed
area is metal fill (Metal5 fill 1,863 um2 against 284 um2 of Metal5
wire), since the stage removes and redoes the fill of the whole lane.
Density runs on the top's GDS, as for the release lane, and was not run
for the drill, since the drill was not merged into a top.

What was not done
-----------------

The 3.2 goals of flat setup (+0.10 ns) and of the top's spare estimate
are missed, the top misses setup at sign-off, and no clean-checkout
build, release run, hand-off or model-vs-layout of 3.2 was made. The review's
findings are listed in the design review with their state.
