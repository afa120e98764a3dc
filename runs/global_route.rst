Top global route
================

The release of 7bf9b42 routed the top clean in detail, but its global
route ended over capacity. The router gives two figures. The rip-up rounds
count the edges of the two-dimensional grid that are short of tracks, and
the final result, once every net has its layers, lists the gcell edges over
the adjusted capacity of each layer::

    [INFO GRT-9038] Overflow: 6 tracks on 6 gcell edges, 4 edges short of tracks.
    [INFO GRT-9010] 37 gcell edges exceed the adjusted capacity by 40 tracks; all have free tracks.
    Metal3          212442        107008           50.37%             2 /  0 / 38

Where and why
-------------

The edges over capacity lie in the first two gcell rows of the spine above
the south lanes and below the north lanes (y 770 and 1,102 um), between
x = 1,240 and 2,280 um, and all but two are on Metal3. Their nets are the
long east-west buses between the lanes' spine edges and the far end of the
spine: lane 0's results, whose pins sit near x = 1,000 um, run to the
egress at the east edge, and the snapshot bus runs from the broadcast unit
to the west lanes' pins near x = 300 um. Both ends of these nets lie in the
spine's edge rows, so the router runs them along those rows on Metal3, the
first horizontal layer, which the cells' own pin access also needs. Metal5
above was 45% used. A count of the routed wires across x = 1,500 um shows
15 to 20 horizontal wires in each edge row against 12 to 16 in the middle
of the spine.

Fix
---

Nets whose pins span more than 500 um east to west (1,050 nets) are kept
to Metal4 and Metal5 (``long_net_span`` in ``flow/top.cfg.tcl``). The
incremental update after repair then left one Metal2 edge over, in the gcell
above a cluster of lane 0's pins (x = 511 um), where the pins stand one
track apart on Metal2 and Metal4. A full global route after the repair
clears it (``reroute_after_repair``). The lane is routed as before.

=====================================  ===================  ===================  ===================
Top global route (edges over)          7bf9b42              2145751              9ccd625 (1.0)
=====================================  ===================  ===================  ===================
First route, per layer (GRT-9010)      37 edges, 40 tracks  0                    15 edges, 15 tracks
After repair, incremental              22 edges, 22 tracks  1 edge, 1 track      14 edges, 14 tracks
Full route after repair                not run              0                    5 edges, 5 tracks
Edges short of tracks, first / full    4 / not run          5 / 5                5 / 4
=====================================  ===================  ===================  ===================

The figures of 2145751 are from ``make route-top`` on the lane of the
release of 7bf9b42, with the layout tool's run time at about 20 s for the
top. Those of 9ccd625 come from the clean build of version 1.0, whose lanes
fill their rows with decap cells (``runs/fill.rst``). The new lane views
moved the top's placement, and the first route then had 15 edges over,
all a single track, so the fix is not robust to such changes. After
antenna repair, the last update of the routes before detailed routing,
the incremental route of 2145751 had one Metal2 edge over, in the gcell
above a cluster of lane 0's pins.

What did not work
-----------------

Each of these was a global route of the same placement or a rebuild of the
top from its floorplan, judged by the same two figures.

==============================================  ===============================================
Try                                             Result
==============================================  ===============================================
Placement density held to 30% in a 15 um band   first route 6 edges short, edge rows still full
along each lane edge
Lane halo in the spine doubled to 7.56 um       18 and 17 edges over
Spine strap pitch doubled to 151.2 um           4 edges short, no change
Metal3 adjustment 0.4 or 0.3 at the top         9 or 3 edges over, 4 short
Lane pins two tracks apart                      15 edges over after repair
South register pins 4 tracks apart, 700 um      4 edges short, 26 over
span
South lanes moved up one row                    5 edges short
==============================================  ===============================================

Open
----

The target of no overflow is not met. The first route of version 1.0 has
15 edges one track over, against 37 edges and 40 tracks before, and the
rip-up rounds still end with four or five edges short of tracks. No
setting above changed that count.

The edges short of tracks belong to the register port. In a scratch global
route of the release top (the ``edges`` database of 9ccd625), we
disconnected the ports of one interface at a time and routed again:

==========================  ==========================================
Ports left out              Rip-up rounds, edges short of tracks
==========================  ==========================================
none                        4
``reg_*``                   0
``in_*``                    4
``out_*``                   4
``scan_*``                  5
==========================  ==========================================

The register port's pins stand on the south edge, under the south lanes,
as the specification places them, and their nets climb over the lanes on
TopMetal1 between the lanes' supply straps. The placer warns of the same
place (PPL-0301: 40 pins behind ``u_lane0``, where 38 nets have 14 tracks
to get out), and the router's tightest area lies there (x = 1,728 um,
y = 0 to 29 um, 122% of what detailed routing can fill). Spreading the
pins four tracks apart over a 700 um span did not help (table above), so
the next try is to set each pin in line with a free TopMetal1 track
between the lane straps. Detailed routing ends with no DRC marker, as
before, and the router's routability check reports the die routable with
no area above 100%.

Register port through the south channel (release 2.0)
-----------------------------------------------------

Release 2.0 moves the register port's 81 pins into the south mouth of the
channel between ``u_lane0`` and ``u_lane2``, on Metal2 and Metal4, so
that their nets run north through the channel to the spine and no longer
cross the lanes. The channel is 24 um wide, which gives 50 tracks on each
of Metal2 and Metal4. TopMetal1 in the channel carries the spine's strap
pair, so it is left out of the budget. At the global adjustments of the
spine (0.65 on Metal2, 0.15 on Metal4) the channel would have 17 + 42 =
59 tracks for 81 nets. No cells stand in the channel, so its Metal2 needs
no room for pin access, and the budget counts both layers whole: 100
tracks for 81 nets, 81% full.

The router's region adjustment can only take capacity away, so a region
adjustment of 0 in the channel changed nothing (first trial below).
``flow/route.tcl`` now sets the adjustments of the layers in
``channel_full_layers`` as regions on both sides of the channel and above
it, and leaves the channel whole.

The trials used the 1.1 top netlist and lane views (the clean build of
423ea08) in a scratch build, with the 2.0 floorplan and routing scripts,
up to the first global route:

==================================  ==========================  ================================
Trial                               First route (GRT-9010)      Where
==================================  ==========================  ================================
1.1 as released                     15 edges, 15 tracks         register nets over the lanes
pins in the channel, region         355 edges, 477 tracks       the channel, 15 to 16 tracks a
adjustment 0 in the channel                                     gcell for 20 to 23 nets
pins in the channel, channel        1 edge, 1 track             snapshot bus at ``u_lane3``'s
layers whole                                                    pins, no register net
==================================  ==========================  ================================

The rip-up rounds of the last trial end with no edge short of tracks.
The one edge left over belongs to the snapshot bus under the north-east
lane's pins, which the 2.0 netlists will move. The router opens every
global route with pattern routes that ignore congestion (its first overflow
line, here 5,285 tracks on 2,525 edges), and its own rounds then move nets
off the full edges. What we count, as the own check does
(``make global-route-lane global-route-top``), is what the first global
route hands on: the edges over capacity at its end (GRT-9010), before the
repair and before any later full route rips the nets up again.

Release 2.0 layouts
~~~~~~~~~~~~~~~~~~~

On the 2.0 netlists and outline the channel is 1,730.88 to 1,754.88 um,
and the pins of the first layout stood one track apart on both layers over
it. Each row below is a layout run of the 2.0 sources (first global route
of each level, edges over capacity by GRT-9010, read by
``make global-route-lane global-route-top``):

========================================================  =====  ===========================
Top run                                                   Lane   Top
========================================================  =====  ===========================
trial netlists (lane and top branches merged), Metal3     0      3 (Metal3 at the channel's
adjustment 0.5                                                   north mouth)
same, register port registers fenced over the mouth       0      33 (at the fence's sides)
same, Metal3 adjustment 0.4, no fence                     0      0
2.0 netlists at 8625790                                   0      9 (register nets at the
                                                                 channel's top and bottom)
regions snapped to whole gcells, two gcell rows of the    0      0
spine above the channel kept whole
release 2.0, fresh clone of a4d9bbe, ``make signoff``     0      0 (global route 2 after
                                                                 repair: 2 edges)
========================================================  =====  ===========================

The fourth row came from the partial gcells at the channel's sides. A
region's adjustment reaches every gcell that it touches, so the gcells
that straddle a lane's edge and the channel got the spine's Metal2
adjustment and kept 3 to 6 tracks. The regions now stop at the last whole
gcell outside the channel (``gcell_size`` in ``flow/top.cfg.tcl``), and the
nets, which fan out east and west as they enter the spine, keep Metal2 and
Metal4 whole for two gcell rows above the channel (``channel_mouth``).
Trials with that strip at 20, 40 and 60 um before the snapping gave 7, 9
and 6 edges. The release build's figures are those of the last row; the
full route after repair then has 2 edges over, and detailed routing ends
with no DRC marker.

Release 2.1 layouts
~~~~~~~~~~~~~~~~~~~

The 2.1 lane kept the 2.0 outline and pins, and its first global route had
no edge over in every run. At the top the register port's nets again
overflowed where they turn east and west at the channel's north mouth, now
on Metal3 and Metal5 as well, by one track in two to four gcells. The spine's
rows are a third full, so both horizontal layers give up fewer tracks there
(``layer_adjustments`` in ``flow/top.cfg.tcl``). Rows are layout runs of the
2.1 sources in the build folder (first global route, edges over by
GRT-9010, read by ``scripts/route_overflow.py``):

=========================================================  =====  ==========================
Top run                                                    Lane   Top
=========================================================  =====  ==========================
2.1 netlists, 2.0 settings (Metal3 0.4, Metal5 0.15)       0      4 (Metal3 and Metal5 at
                                                                  the north mouth)
same, Metal3 0.35, Metal5 0.1                              0      0
top synthesis kept best of four draws, lanes trimmed       0      2 (Metal5, west of the
onto the top registers                                            north mouth)
same, Metal5 0.05                                          0      0, detailed routing 0 DRC
=========================================================  =====  ==========================

The release figures come from the clean-checkout build of the 2.1 commit
(README, Status).

Release 3.0 layouts
~~~~~~~~~~~~~~~~~~~

Both outlines were derived again for 3.0 (plan, Speed grade 3.0,
Outline), and the top's pins now follow the pin plan, so the register
port's pins stand two to a track on Metal2 and Metal4 in the channel's
mouth. The layer adjustments of 2.1 were kept. Every 3.0 layout in the
working build and the clean-checkout build of commit 2593d92 had no edge
over capacity in its first global route. The own check of that build::

    PASS: first global route of gsc_lane has 0 edges over capacity (target 0)
    first global route: 0 edges over by 0 tracks; 0 edges short of tracks in the last round it reported
    PASS: first global route of wragby_gsc has 0 edges over capacity (target 0)

Detailed routing ended with 0 DRC markers at both levels, and sign-off's
DRC passed at both.

Release 3.1 layouts
~~~~~~~~~~~~~~~~~~~

The settings of 3.0 were kept. The first 3.1 top went 373 edges over
capacity in its first global route, because the tree stage's own global
routes of the clock had left their layer adjustments, guides and gcell
grid in its database, and the routing stage derated Metal2 and Metal4 a
second time over the south channel's regions (run record Power recovery
3.1, Layouts). With those cleared before the tree stage saves, both levels
had no edge over capacity::

    PASS: first global route of gsc_lane has 0 edges over capacity (target 0)
    first global route: 0 edges over by 0 tracks; 0 edges short of tracks in the last round it reported; pattern routes 987 tracks on 553 edges
    PASS: first global route of wragby_gsc has 0 edges over capacity (target 0)
