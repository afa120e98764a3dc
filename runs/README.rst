Runs
====

Each row is one run of the flow from a clean build at the commit named.
Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup
uncertainty; before the clock tree the clocks are ideal. Area is the
standard-cell area of the placed database, buffers from repair included.

==========  =========  ==========  =======  =======  ========  ========  ===  ==========  ===========================
Commit      Level      Stage       WNS ns   TNS ns   Hold ns   Overflow  DRC  Area um2    Record
==========  =========  ==========  =======  =======  ========  ========  ===  ==========  ===========================
f132256     gsc_lane   placement   +0.640   0.000    n/a       n/a       n/a  672,616     first_placement.rst (M = 4)
f132256     top        placement   -0.350   -0.618   n/a       n/a       n/a  549,471     first_placement.rst
cc787d1     gsc_lane   placement   +0.703   0.000    n/a       n/a       n/a  577,097     first_placement.rst (M = 2)
cc787d1     top        placement   +0.349   0.000    n/a       n/a       n/a  558,772     first_placement.rst
==========  =========  ==========  =======  =======  ========  ========  ===  ==========  ===========================

Hold, overflow and DRC are not measured before the clock tree and routing.

==========  =========  ==========  =======  =======  ========  ========  ===  ==========  ===========================
Commit      Level      Stage       WNS ns   TNS ns   Hold ns   Overflow  DRC  Area um2    Record
==========  =========  ==========  =======  =======  ========  ========  ===  ==========  ===========================
8bff3a6     gsc_lane   sign-off    +0.641   0.000    +0.052    0         0    603,907     first_full_pass.rst
8bff3a6     top        sign-off    +0.683   0.000    +0.063    3 edges   0    571,304     first_full_pass.rst
2534ae6     gsc_lane   sign-off    +0.641   0.000    +0.052    0         0    603,907     flat_timing.rst
2534ae6     top        sign-off    +0.721   0.000    +0.095    5 edges   0    576,705     flat_timing.rst
7bf9b42     gsc_lane   sign-off    +0.641   0.000    +0.052    0         0    603,907     fill.rst
7bf9b42     top        sign-off    +0.824   0.000    +0.110    4 edges   0    573,653     fill.rst
9ccd625     gsc_lane   sign-off    +0.641   0.000    +0.052    0         0    603,907     release_1.0.rst
9ccd625     top        sign-off    +0.615   0.000    +0.105    4 edges   0    576,444     release_1.0.rst
423ea08     gsc_lane   sign-off    +0.640   0.000    +0.052    0         0    601,038     eco_1.1.rst (ECO)
423ea08     top        sign-off    +0.615   0.000    +0.105    4 edges   0    576,444     eco_1.1.rst (1.0 layout)
8625790     gsc_lane   sign-off    +0.613   0.000    +0.060    0         0    495,491     area_power_2.0.rst (2.0)
8625790     top        sign-off    +0.350   0.000    +0.094    0         0    450,688     area_power_2.0.rst (2.0)
e177f72     gsc_lane   sign-off    +0.628   0.000    +0.061    0         0    494,585     control_2.1.rst (2.1)
e177f72     top        sign-off    +0.524   0.000    +0.086    0         0    448,901     control_2.1.rst (2.1)
2593d92     gsc_lane   sign-off    +0.352   0.000    +0.064    0         0    500,114     speed_3.0.rst (3.0)
2593d92     top        sign-off    +0.157   0.000    +0.072    0         0    446,399     speed_3.0.rst (3.0)
3641fdf     gsc_lane   sign-off    +0.434   0.000    +0.070    0         0    500,832     power_3.1.rst (3.1)
3641fdf     top        sign-off    +0.207   0.000    +0.097    0         0    449,135     power_3.1.rst (3.1)
12e71d4     gsc_lane   sign-off    +0.384   0.000    +0.063    0         0    512,470     spares_eco_3.2.rst (work)
08e4b8a     top        sign-off    -0.024   -0.024   +0.089    0         0    461,095     spares_eco_3.2.rst (work)
d85c3c3     gsc_lane   sign-off    +0.384   0.000    +0.063    0         0    512,472     spares_eco_3.2.rst (3.2)
d85c3c3     top        sign-off    +0.282   0.000    +0.082    0         0    459,027     clock_balance_3.2.rst (3.2)
dcf337e     gsc_lane   sign-off    +0.384   0.000    +0.063    0         0    512,472     eco_saturation_3.3.rst (work)
280cba1     top        sign-off    +0.282   0.000    +0.082    0         0    459,027     eco_saturation_3.3.rst (work)
==========  =========  ==========  =======  =======  ========  ========  ===  ==========  ===========================

Sign-off rows come from the whole runs of ``make -k signoff
SIGNOFF_FLAGS=--record`` on a clean checkout; both gave SIGNOFF PASS. At
2534ae6 the project's own checks passed as well, flat timing included. The
run of 1a62c58, which only adds a testbench case, gave the same layout
figures and ``runs/signoff.csv`` unchanged.

The run of 7bf9b42 (45 minutes) adds metal fill at both levels and the
kit's density rules at the top, which passed. Its slacks are the sign-off
command's, which extracts the wiring without the fill. The own flat timing,
which reads the flow's SPEF with the fill, gave setup +0.216 ns and hold
+0.044 ns (``runs/fill.rst``).

``parasitic_corners.rst`` compares the kit's extraction rule sets and the
corner scales that the final views now use, and ``eco.rst`` covers the
post-route repair stage, with a trial at a hold margin of 0.15 ns on the
lane. Both were made without a whole sign-off run, and both changes are in
the release build of 9ccd625 (version 1.0, ``release_1.0.rst``), which
passed sign-off and the release bars at both levels. ``outline.rst`` fixes
the outline of both levels, ``global_route.rst`` records the top's global
route overflow, which is still open, and ``paths.rst`` lists the worst
paths of the release.

The hand-off views of the release build and the check of the top's timing
model against its layout were made from a copy of the 7bf9b42 build
without a new layout run. Their records are Hand-off of the release build
and Model against layout.

The release 1.1 bench, with every sample exact on the patched sources, is
recorded in Deterministic warm starts in the release 1.1 bench. It passes
on the 1.1 RTL and misses 67 ``late_gates`` samples on the 1.0 RTL, three
of them the load gates of review finding O2.

Release 1.1 is the warm-start change made as an ECO on the 1.0 lane
(``eco_1.1.rst``). Its rows above come from the clean build of 423ea08,
which also rebuilt and signed off 1.0 with the same figures.

Area and power by unit and group for release 2.0 (``area_power_2.0.rst``)
measures release 1.1 before the area and power recovery of 2.0: a
synthesis that keeps every module, the release build's layouts by cell
group, and its workload power by group. Registers and their clock take 82%
of the block's 135.9 mW.

The shift-mode models of the top, and the model check of both modes at
all three corners, were run on the 1.0 layouts of the 423ea08 build
(Model against layout, section Shift mode and the typical corner).

The 2.0 rows come from the signed-off 2.0 build (RTL at 8625790), brought up
stage by stage in one build folder rather than from a clean checkout; the
overflow column is the first global route's. ``rebuild_1.1.rst`` records
the rebuild of releases 1.0 and 1.1 from commit 423ea08.

Release 2.1 adds ``control_2.1.rst`` (the change, its cost against the
estimate and the top's layout attempts), ``control_cases_2.1.rst`` (the new
cases, which fail on 2.0, and the lane hold run) and ``rebuild_2.0.rst``.

Release 3.0 adds ``speed_3.0.rst`` (the path classes at first placement of
the 2.1 RTL at 6.944 ns, the fix of each, the layouts up to the release,
and the three power attempts), ``pin_plan_3.0.rst`` (the top's pins from a
plan in the layout settings instead of the pin placer),
``seen_failing_3.0.rst`` (every own check and bound check rerun on its bad
input against the 3.0 RTL) and ``rebuild_2.1.rst``. The layout figures of
the first two come from runs in working build folders, not from a clean
checkout.

Release 3.1 adds ``power_3.1.rst`` (the 3.0 breakdown by unit, group and
register bank, the cause and fix of the top's hold-buffer growth, the
checks of the new gates, the layouts, and each change against its
estimate) and ``rebuild_3.0.rst``. Its sign-off rows come from the
clean-checkout build of its release commit.

Release 3.2 adds ``tests_3.2.rst`` (the lane hold bench held to the model,
the case ``stale_start``, and the survivors of the top's 3.1 mutant draw,
from sign-off runs of the function groups), ``spares_eco_3.2.rst`` (the
spare islands against the plan, both levels against 3.1 and the ECO
drill), ``clock_balance_3.2.rst`` (the lanes' landing in 3.1 and 3.2, the
via-resistance cause, the fix and the trace of the 3.1 clock-network
rise) and ``rebuild_3.1.rst``. Its sign-off rows come from the
clean-checkout build of d85c3c3; the rows marked work are from the working
build before the fix. ``release_3.2.txt`` holds the group lines and verdicts of
those runs, cut from their logs.

Release 3.3 adds ``eco_saturation_3.3.rst`` (the fault at the ports, the
metal-only ECO on the lane's spares, its sign-off and checks) and
``scan_enable_3.2.rst`` (``scan_en`` timed in the shift mode, measured on
the 3.2 layout). Their rows come from the working build that rebuilt 3.2
from scratch; the ECO's overflow column is that of the 3.2 routes, which
it keeps. A clean checkout of 04db021 then gave the same sign-off figures
at all five levels (``--record`` left ``signoff.csv`` unchanged).
``release_3.3.txt`` holds the group lines and verdicts of the working
build's runs, and ``release_3.3_clean.txt`` those of the clean build and
its ``--release`` runs, cut from their logs.
