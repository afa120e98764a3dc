Spare cells and the metal-only ECO drill (release 3.2)
======================================================

Release 3.2 adds spare-cell islands to both levels, a metal-only ECO stage
and a drill of it on the lane (plan, Spare cells and metal-only ECOs
(release 3.2)). The release figures come from the clean-checkout build of
d85c3c3 (``make -k signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"``,
134 minutes) and the ``--release`` runs on it, as the README's Status
gives them. The sections on the working build below record how the top
got there.

Spares against the plan
-----------------------

The islands were sited by ``flow/spares.tcl`` after global placement, and
``make spares-lane spares-top`` measured them on the final DEFs of the
clean build.

=======================  =============  ==============  =============  ==============
Figure                   Lane, plan     Lane, layout    Top, plan      Top, layout
=======================  =============  ==============  =============  ==============
islands                  38             36              40             43
spares (ties)            532            504 (180)       560            602 (215)
area, um2                11,651         11,039          12,264         13,185
farthest cell, um        150 at most    145.2           150 at most    147.0
spare state faults       0              0               0              0
=======================  =============  ==============  =============  ==============

The block holds 2,618 spares in 187 islands, 57,341 um2. They are tied
and draw leakage only, about 3 nW an island at typical. ``make
spares-lane-placed``, which CI runs, measures the lane's islands on the
placed DEF as well (farthest cell 137.7 um).

In the lane the tiles of the logic's extent (1,713 by 583 um) came out
12 by 3, of which 36 hold logic, and no island had to be added for the
reach. At the top three attempts were made. The first cut of the tiles by
the 2% share alone gave 57 islands in a trial placement, most of them
added for the edges of the 311 um band in which the top's logic lies.
Tiles sized by the reach then gave 37 and one more for a lone cell at the
east end (38 islands, 11,652 um2), but a diode that the lane-edge stage
places beside a lane pin after the islands lay 155.6 um from the nearest
island, so ``spares-top`` failed. The stage now counts the lane pins'
places in the reach, which added 13 islands along the band's edges (51),
3,374 um2 over the plan's estimate. Most of those served cells that were
already within 150 um, because the siting held the centres to 125 um for
legalizing and the island's extent. With the lane pins counted, 10 um of
margin is enough, and the top came out at 43 islands (the third attempt);
its farthest cell after layout is a lane-edge diode at 147.0 um.
The placement of the islands, with their reach, the state of every spare
and the hand-off table, is checked by ``scripts/spares.py``.
``make test-spares`` shows it failing on four bad copies of the lane
(an island without its xor2, an unfixed spare, a cell out of reach and an
untied input) and the scan chain check failing on a spare flop in a chain.

Both levels against 3.1
-----------------------

=========================  ==============  ==============  ==============  ==============
Figure                     Lane 3.1        Lane 3.2        Top 3.1         Top 3.2
=========================  ==============  ==============  ==============  ==============
cell area, um2 (goal)      500,832         512,472         449,135         459,027
                                           (512,483)                       (461,399)
setup, ns                  +0.434          +0.384          +0.207          +0.282
hold, ns                   +0.070          +0.063          +0.097          +0.082
hold buffers               468             474             493             486
workload power, mW         17.032          17.261          block 72.98     block 73.85
                                                                           (goal 73.98)
=========================  ==============  ==============  ==============  ==============

The lane's 0.23 mW rise is not traced. The spares draw only leakage, so
it comes from the placement around the islands, which also cost 601 um2
of cells beyond the islands themselves.

Top on the working build
------------------------

The first 3.2 top (08e4b8a), on the 3.1 clock tree and with 51 islands,
came out at 461,095 um2 with 498 hold buffers and failed its sign-off on
one path::

    FAIL  slack        44 of 45 items passed
            fail setup/func/slow_1p08V_125C: -0.02414 ns (at least 0), scan_in[50] to u_lane3/scan_in[8]

The flow's final report had read +0.063 ns on the same path. The cause
was the via resistance of the flow's extraction, and the fix, with the
lane trims on the extracted routes that followed from it, is in the run
record Clock balance 3.2. With those and the 10 um reach margin the top
came out at 459,027 um2 with 486 hold buffers, and flat setup at func
slow at +0.127 ns (-0.007 ns before).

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
wiring fault. Before routing, every touched net but the freed ties had
exactly one driver and a load. The new paths meet timing with room: setup
+4.65 ns at slow and hold +0.400 ns at fast into the new flop, hold
+0.310 ns from it into ``stat_sat``. The lane's worst slack stayed at
+0.285 / +0.073 ns (clean build).

==========================================  =========================================
Drill check                                 Result
==========================================  =========================================
equivalence, ECO netlist to drill RTL       EQUIVALENT (exit 0)
equivalence, ECO netlist to 3.2 RTL         NOT-EQUIVALENT (exit 1)
directed test, ECO netlist                  DRILL PASS, 5 flags at the cycles wanted
directed test, 3.2 netlist                  fails, 0 of 5 flags
base-layer check                            PASS, 9 base layers, 67,147 instances and
                                            260 pins equal, no net changed outside the
                                            19 touched
sign-off layout, decks, timing, frozen,     19 passed (drc, lvs, antenna, routing,
goals                                       slack, frozen base_layers among them)
ECO stage on bad changes                    fails on a second driver, a net without
(``make test-metal-eco``)                   load and the change on a 6.5 ns clock
==========================================  =========================================

The base-layer check found Via1 to Via4 and Metal2 to Metal5 changed,
Metal1 untouched, 14 nets rerouted and 14 reconnected. Most of the changed
area is metal fill (Metal5 fill 1,863 um2 against 284 um2 of Metal5
wire), since the stage removes and redoes the fill of the whole lane.
Density runs on the top's GDS, as for the release lane, and was not run
for the drill, since the drill was not merged into a top.

What was not done
-----------------

The drill's layout is not merged into a top, so density and the top's
decks did not run on it. The base-layer check compares against a GDS
streamed again from the same build, not against a handed-off one (design
review, S16), and the stage redoes the fill of the whole lane (S14). The
review's other open findings are listed in the design review with their
state. The lane's 0.23 mW rise over 3.1 is not traced.
