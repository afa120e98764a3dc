Model against layout
====================

The chip will time ``wragby_gsc`` by its Liberty model, so we checked the
model against flat timing of the layout it came from. The layouts, SPEF and
lane views are those of the release build of commit 7bf9b42, copied and not
rebuilt. The top's models were written from them by ``make handoff``, one
corner per session, with the lane's view script as it stands at the
release, and compared by ``make model-vs-layout``. Each run times every port at the slow and fast
corners in the functional mode, once with the model in a one-instance
wrapper and once flat on the routed top with its four lanes on the flow's
SPEF. Port delays count from the clock edge at the block's pin in both.
The target is 25 ps between the worst setup slacks, and between the worst
hold slacks, of each port group.

Cause and fix
-------------

The first comparison (commit c304c39) put most ports 15 to 40 ps apart,
the model always on the optimistic side. The flat run had read the kit's
copy of the cell Liberty, as the project's flat timing check does, while
the flow, the models and sign-off read the layout platform's copy. The two
differ in revision::

    platform copy:  revision : "$Revision: 0.1.3 $";
    kit copy:       revision : "$Revision: 0.1.4 $";

With the flat run on the platform's copy as well (commit 8ffab44, run
again at 783e5cf with the same figures), the
copy that the model was written with, four of the five groups agree within
6 ps. The difference between the two revisions stays a fact for the chip
team, and the integration notes give it.

=============  =====  ======  =====================  ======================
Group          Check  Corner  Kit Liberty (c304c39)  Flow Liberty (8ffab44)
=============  =====  ======  =====================  ======================
ingress        setup  slow    +29.6 ps, miss         -3.0 ps
ingress        hold   slow    +25.4 ps, miss         -0.8 ps
egress         setup  slow    +28.9 ps, miss         -2.9 ps
egress         hold   slow    +34.9 ps, miss         +1.8 ps
register port  setup  slow    +9.5 ps                -2.5 ps
register port  hold   slow    +8.8 ps                -0.7 ps
test           setup  slow    +37.2 ps, miss         -5.6 ps
test           hold   slow    +27.2 ps, miss         -0.6 ps
resets         setup  slow    +1,735.8 ps, miss      +1,728.0 ps, miss
ingress        setup  fast    +16.1 ps               -1.8 ps
ingress        hold   fast    +15.1 ps               -0.5 ps
egress         setup  fast    +16.5 ps               -1.3 ps
egress         hold   fast    +19.2 ps               +0.6 ps
register port  setup  fast    +5.9 ps                -0.6 ps
register port  hold   fast    +4.9 ps                -0.2 ps
test           setup  fast    +27.6 ps, miss         -1.9 ps
test           hold   fast    +15.1 ps               -0.3 ps
resets         setup  fast    +699.9 ps, miss        +695.5 ps, miss
=============  =====  ======  =====================  ======================

Each figure is the model's worst slack of the group less the flat run's,
so a positive figure is an optimistic model. Over single ports, leaving out
the resets, the median difference was 28.3 ps at the slow corner and
16.1 ps at the fast one on the kit's Liberty, and -0.5 ps and -0.3 ps on
the flow's. The resets have no hold check in either run, because the SDC
declares hold from the asynchronous reset pins meaningless.

Lines from the comparison of commit 8ffab44::

    corner  group          ports  check  model_ns  flat_ns  diff_ps  port_max_ps  result
    slow    resets         2      setup  8.347     6.619    +1728.0  2364.9       MISS
    slow    ingress        131    setup  -0.927    -0.924   -3.0     3.0          pass
    slow    test           106    setup  -1.820    -1.815   -5.6     70.2         pass
    fast    resets         2      setup  8.366     7.670    +695.5   978.4        MISS
    model against layout: FAIL (2 misses)

Misses
------

The resets missed at both corners in release 1.0 and stayed in as listed
misses until the hand-off of release 1.1 (Bounds at the model's pins). The
SDC bounds ``rst_n`` and ``reg_rst_n`` by
``set_max_delay -ignore_clock_latency`` of one core period. The model folds
the clock tree into its check at the pin, so it can't ignore the latency,
and reads ``rst_n`` 2.4 ns too good at the slow corner. The chip must
constrain both pins by the bound that the integration notes give, not by
the model.

Within the test group ``scan_en`` reads 70.2 ps too good at the slow
corner. Its worst flat path ends at a ``reg_clk`` register under the
one-period bound between the clocks, an exception that the model writer
leaves out (it warns that exceptions with ``-to`` are dropped). The group's
worst slack is at a scan output, so the group passes, but the integration
notes ask for ``scan_en`` to be constrained by that bound too.

The comparison was seen to fail on bad inputs. ``make test-handoff`` gives
it a group 30 ps apart (exit 1), a port timed in one run only (exit 1), an
unreadable value, a missing port, a port in no group and a missing file
(exit 2 each), and equal or near tables, which pass.

Not checked
-----------

The shift mode has no model and was not compared. Its budgets are half of
a 40 ns period. The typical model was written but not compared, because
the target names the slow and fast corners. The lane's own timing views
were not compared with the lane's layout here, and only enter through the
top's ports that reach a lane, such as the lane scan chains.

Release 1.0
-----------

The comparison was run again on the clean build of commit 9ccd625
(``make model-vs-layout`` after ``make handoff``), with both runs on the
platform's cell Liberty::

    corner  group          ports  check  model_ns  flat_ns  diff_ps  port_max_ps  result
    slow    resets         2      setup  7.495     5.150    +2344.9  2344.9       MISS
    slow    ingress        131    setup  -0.941    -0.938   -3.0     3.0          pass
    slow    egress         74     setup  0.128     0.131    -2.8     2.9          pass
    slow    register port  79     setup  9.937     9.940    -3.0     3.0          pass
    slow    test           106    setup  -1.915    -1.913   -2.2     96.1         pass
    fast    resets         2      setup  8.069     7.102    +967.2   967.2        MISS
    model against layout: FAIL (2 misses)

Every other group and check agrees within 3.0 ps at both corners. The
resets stay the listed miss described above.

Bounds at the model's pins
--------------------------

The hand-off of release 1.1 fixes the reset misses at their cause. The
functional SDC bounds ``rst_n`` and ``reg_rst_n``, and every path between
``clk`` and ``reg_clk``, by ``set_max_delay -ignore_clock_latency`` of one
core period. The model writer folds the clock tree into each check at the
clock pin (the setup arc of ``rst_n`` is the path delay less the latency of
its synchronizer), which is right for a clocked arrival. Applied at the
model's pins, though, the bound counts from the clock pin, and the path gets
the tree as credit. That bound also hid a second case. ``scan_en``'s worst
flat path ends at a ``reg_clk`` register under the crossing bound, and the
model read that path 620 ps too good at the slow corner. The group's worst
slack was at a scan output until the port budgets were counted from the
mean clock arrival, as sign-off counts them.

The models are now written from, and timed with, model constraints
(``scripts/model_sdc.tcl``). They are the functional hand-off SDC with the
bounded paths of ``rst_n`` (into ``clk`` registers), ``reg_rst_n`` and
``scan_en`` (into ``reg_clk`` registers) cut and restated as an input delay
on the capturing clock. Each delay is raised until one endpoint has exactly
its slack under the bound, so no endpoint reads better::

    model_sdc: rst_n on clk, input delay 2.122 ns, 2 endpoints up to 0.2 ps tighter than the bound
    model_sdc: reg_rst_n on reg_clk, input delay 17.166 ns, 2 endpoints up to 0.0 ps tighter than the bound
    model_sdc: scan_en on reg_clk, input delay 23.939 ns, 80 endpoints up to 2.5 ps tighter than the bound

The models themselves came out byte for byte as release 1.0's, because the
writer drops port delays and leaves out exceptions with ``-through``. What
changed is what they are timed with. ``make model-vs-layout`` now times the
model with these constraints, and the flat layout with the functional
hand-off SDC, both with the budgets counted from the mean arrival as
numbers. Its rule is one-sided. A group may read worse on the model by any
amount, and better by 25 ps at most.

The run below is ``make handoff-1.0`` and ``make model-vs-layout-1.0`` at
commit d0ac81c, on a copy of the release build of commit 9ccd625. The first
column is the release 1.0 comparison above, the second the new model timed
with the functional hand-off SDC, bounds and all, and the third the check as
it now stands. Figures are the model's worst slack of the group less the
flat run's, in ps.

=============  =====  ======  ===========  ================  ===============
Group          Check  Corner  Release 1.0  Bounds at model   Model constraints
=============  =====  ======  ===========  ================  ===============
resets         setup  slow    +2,344.9     +2,344.9, miss    -0.2
ingress        setup  slow    -3.0         +0.1              +0.1
ingress        hold   slow    -0.7         -0.7              -0.7
egress         setup  slow    -2.8         -2.8              -2.8
egress         hold   slow    +1.7         +1.7              +1.7
register port  setup  slow    -3.0         -3.1              -3.1
register port  hold   slow    -2.4         -2.4              -2.4
test           setup  slow    -2.2         +96.1, miss       -2.9
test           hold   slow    -0.7         -0.7              -0.7
resets         setup  fast    +967.2       +967.2, miss      -0.3
ingress        setup  fast    -1.6         +0.1              +0.1
ingress        hold   fast    -0.4         -0.4              -0.4
egress         setup  fast    -1.2         -1.2              -1.2
egress         hold   fast    +0.6         +0.6              +0.6
register port  setup  fast    -0.1         -0.1              -0.1
register port  hold   fast    -0.2         -0.2              -0.2
test           setup  fast    +0.0         -0.0              -0.0
test           hold   fast    -0.3         -0.3              -0.3
=============  =====  ======  ===========  ================  ===============

Over single ports the model now reads 2.6 ps better than the layout at
most (``reg_wdata[14]`` setup, slow) and 8.0 ps worse at most. The median
is -0.5 ps at the slow corner and -0.2 ps at the fast one. ``scan_en`` reads
-2.9 ps (slow) and -0.0 ps (fast), where the 1.0 record had +96.1 ps.

Lines from the comparison, and from the same comparison with the model
timed with the functional SDC, which shows the check failing on an
optimistic model::

    slow    resets         2      setup  5.150     5.150    -0.2     -0.4         pass
    slow    test           106    setup  0.356     0.359    -2.9     -8.0         pass
    fast    resets         2      setup  7.102     7.102    -0.3     -0.3         pass
    model against layout: pass (0 misses)

    MISS slow resets setup: model 7.495 ns, flat 5.150 ns
    MISS slow test setup: model 0.455 ns, flat 0.359 ns
    MISS fast resets setup: model 8.069 ns, flat 7.102 ns
    model against layout: FAIL (3 misses)

``make test-handoff`` now gives the comparison an optimistic ingress and
reset port (exit 1) and a pessimistic ingress port (exit 0), and runs the
model constraints on a small block, where they must read no port better
than the bound and leave no ``set_max_delay`` behind.

On the way, the model constraints' own check (no endpoint better than
under the bound) failed on ``scan_en`` at ``reg_rdata[16]`` by 9 fs, the
single-precision rounding of a slack near 124 ns. It now allows 0.1 ps
(commit d0ac81c).

The typical-corner model and its constraints were written but not compared,
and the shift mode still has no model. The lanes' own models were not
compared with the lanes' layout.

On the clean release build of 423ea08, ``make model-vs-layout`` (release
1.1) and ``make model-vs-layout-1.0`` both passed with 0 misses. In 1.1 the
resets read 0.2 ps (slow) and 0.3 ps (fast) worse on the model than flat,
and no group is more than 3.1 ps apart.

Shift mode and the typical corner
---------------------------------

Release 2.0 hands off a timing model of the scan shift mode as well, one
for each corner, for the chip's scan timing. ``make model-vs-layout`` now
compares both modes' models with the flat layout at the slow, typical and
fast corners, each against the hand-off SDC of its own mode and corner.
The figures below are from the 1.0 layouts, SPEF, lane views and sign-off
reports of the clean release build of commit 423ea08, copied into a build
folder, with the top's timing views removed. ``make handoff`` and ``make
model-vs-layout`` ran at commit 8aea7be with a clean tree. Main's sources
are already those of 1.1, so make was given ``-o`` on the final databases,
netlists, SPEF, DEF and GDS of both levels and on the lane's views, which
the content stamps would otherwise rebuild. The hand-off took 36 seconds
in 30 timer sessions and made 40 files, and the comparison took 12 seconds.
The functional models came out byte for byte as the build's own.

The shift SDC holds ``scan_en`` and ``test_mode`` at 1 by case analysis,
so neither port has a path in shift and the shift model has no arcs on
them. The resets keep the functional mode's bound of one core period,
which ignores clock latency. With ``test_mode`` at 1, ``rst_n`` goes
straight to 958 reset pins at the top (the lanes counted by their views)
instead of its two synchronizers, and ``reg_rst_n`` to 7. A first shift
model, written straight from the shift hand-off SDC, read the resets far
too good, ``rst_n`` by 2.3 ns and ``reg_rst_n`` by 622 ps at the slow
corner::

    MISS slow resets setup: model 3.158 ns, flat 0.840 ns
    MISS typ resets setup: model 5.216 ns, flat 3.774 ns
    MISS fast resets setup: model 6.400 ns, flat 5.432 ns
    model against layout: FAIL (3 misses)

The shift models are therefore written from model constraints as the
functional ones are, with ``rst_n`` restated on ``clk`` and ``reg_rst_n``
on ``reg_clk``. ``scan_en`` is left off the shift list because it has no
path there. At the slow corner::

    model_sdc: rst_n on clk, input delay 33.801 ns, 958 endpoints up to 1396.9 ps tighter than the bound
    model_sdc: reg_rst_n on reg_clk, input delay 32.167 ns, 7 endpoints up to 1.3 ps tighter than the bound

The 958 reset pins of ``rst_n`` are clocked up to 1.4 ns apart, and one
arrival can match the bound only at the latest of them. The model reads
``rst_n`` 39.7 ps worse than the layout at the slow corner, which the
one-sided rule allows.

==========  ================  ==================
Corner      Resets in shift,  Resets in shift,
            straight from     model constraints
            the shift SDC
==========  ================  ==================
slow        +2,317.4, miss    -39.7
typ         +1,442.0, miss    -21.8
fast        +967.7, miss      -11.6
==========  ================  ==================

The model constraints script now also checks its list. Each input path
that no clock launches, or that a clock other than its launching one
captures, must be listed, each listed entry must match such a path, and
no output may be reached across clocks. On these databases the paths it
found were exactly the lists of the two modes. Two trials stopped it,
the functional list given to the shift SDC and the shift list without
``reg_rst_n``::

    model_sdc: BOUNDS lists scan_en:reg_clk, which has no bounded path
    model_sdc: reg_rst_n:reg_clk is a bounded port path that BOUNDS leaves out

``make test-handoff`` sees each of the three checks stop on the small
block and now has 34 cases, all of which gave the exit code they expect.

The check passed with 0 misses. Each figure is the model's worst slack of
the group less the flat run's, in ps. The resets have no hold check in
either mode.

=============  =====  ======  ======  ======  ======  ======  ======
Group          Check  func                    shift
-------------  -----  ----------------------  ----------------------
\              \      slow    typ     fast    slow    typ     fast
=============  =====  ======  ======  ======  ======  ======  ======
resets         setup  -0.2    -0.3    -0.3    -39.7   -21.8   -11.6
ingress        setup  +0.1    +0.1    +0.1    -0.2    -0.1    -0.0
ingress        hold   -0.7    -0.6    -0.4    -0.7    -0.6    -0.4
egress         setup  -2.8    -1.9    -1.2    -2.8    -1.9    -1.2
egress         hold   +1.7    +1.1    +0.6    +1.7    +1.1    +0.6
register port  setup  -3.1    -1.3    -0.1    -3.1    -1.3    -0.1
register port  hold   -2.4    -1.6    -0.2    -2.4    -1.6    -0.2
test           setup  -2.9    +0.1    -0.0    -2.2    -0.1    +0.0
test           hold   -0.7    -0.5    -0.3    -0.7    -0.5    -0.3
=============  =====  ======  ======  ======  ======  ======  ======

Over single ports the model reads 2.6 ps better than the layout at most
in either mode (``reg_wdata[14]`` setup, slow). Leaving out the resets,
the median is -0.5, -0.4 and -0.2 ps at the slow, typical and fast
corners in both modes. The functional
runs time 389 ports and the shift runs 388, because ``test_mode`` has no
path in either mode and ``scan_en`` none in shift.

The shift model can't time ``scan_en`` or ``test_mode``. The chip must
hold both at 1 in its own shift constraints, and their change between
shift and capture stays unconstrained, since the capture cycle has no
SDC in this release. The lanes' own models were still not compared with
the lanes' layout. The targets as they stand were run only with ``-o``
on this copied build, and were checked on an empty build folder with
``make -n`` alone. The figures of the 2.0 layouts follow.

Release 2.0
-----------

``make handoff model-vs-layout`` on the 2.0 build (RTL at 8625790, the
layouts signed off in that build folder) first failed on the functional
models' reset group, which read better than flat timing by more than the
25 ps allowed::

    MISS func-slow resets setup: model 7.450 ns, flat 7.139 ns
    MISS func-typ resets setup: model 7.806 ns, flat 7.619 ns
    MISS func-fast resets setup: model 7.999 ns, flat 7.888 ns
    model against layout: FAIL (3 misses)

The flat run's worst ``rst_n`` path does not end at a synchronizer. The
bound of one core period from ``rst_n`` also ends at the unselected input
(``A1``) of the test-mode reset bypass multiplexers, where the functional
mode's case analysis on ``test_mode`` stops the path and no clock
captures it. In 2.0 repair buffered that branch::

    max_delay/setup group asynchronous
    u_reset_control.u_core_reset_sync.data_out$_DFF_PN0_/RESET_B   8.08  0.59  7.49 (MET)
    max_delay/setup group path delay
    _10252_/A1 (sg13g2_mux2_2)                                     8.33  1.19  7.14 (MET)

The model constraints script restated only the ends that a clock
captures, so the model had no check standing for the bypass inputs. It
now also collects each listed port's bounded ends that no clock captures,
and where the worst of them has less slack than every register, raises
the port's input delay until the registers see that slack. A port with
such ends must be in its list. On the 2.0 databases (commit f1399f7)::

    model_sdc: rst_n on clk, input delay 2.332 ns, 2 endpoints up to 350.3 ps tighter than the bound
    model_sdc: rst_n, 5 unclocked ends under the bound, worst 7.139 ns; arrival raised 332.7 ps
    model_sdc: reg_rst_n, 1 unclocked ends under the bound, worst 7.668 ns; arrival raised 0.0 ps

The shift mode selects the bypass, so ``rst_n`` has no unclocked end there
and its shift constraints did not change. The small block of ``make
test-handoff`` now has a bypass multiplexer, held by a tie cell, whose
unselected input is reached later than the registers' reset pins. With the
script as it stood, the check that no port reads better on the model
constraints than on the project's SDC failed on it
(``MISS slow resets setup: model 4.377 ns, flat 3.511 ns``, 33 passed,
1 failed); with the change all 34 cases pass.

With the change the check passed with 0 misses. Each figure is the
model's worst slack of the group less the flat run's, in ps:

=============  =====  ======  ======  ======  ======  ======  ======
Group          Check  func                    shift
-------------  -----  ----------------------  ----------------------
\              \      slow    typ     fast    slow    typ     fast
=============  =====  ======  ======  ======  ======  ======  ======
resets         setup  +0.6    +0.5    +0.4    -37.4   -24.0   -19.6
ingress        setup  +0.5    +0.4    +0.2    +0.5    +0.4    +0.3
ingress        hold   -1.0    -0.7    -0.5    -1.0    -0.7    -0.5
egress         setup  -2.9    -2.0    -1.3    -2.9    -2.0    -1.3
egress         hold   +1.9    +1.2    +0.7    +1.9    +1.2    +0.7
register port  setup  -17.9   -12.1   -9.1    -17.9   -12.1   -9.1
register port  hold   -3.4    -2.5    -1.3    -3.4    -2.5    -1.3
test           setup  -204.3  -153.0  -41.4   +0.6    +0.6    +0.4
test           hold   -0.5    -0.3    -0.1    -0.5    -0.3    -0.1
=============  =====  ======  ======  ======  ======  ======  ======

Over single ports the model reads 14.7 ps better than the layout at most
(the hold of ``reg_rdata[18]`` at the slow corner, in both modes). The
functional test group's setup reads up to 204 ps worse on the model,
because ``scan_en``'s 82 ``reg_clk`` registers are clocked up to 552 ps
apart and its restated delay matches the latest. The lanes' own models
were still not compared with the lanes' layout.

Lane models against the lane's layout
-------------------------------------

The lane's own timing models had never been compared with the lane's
layout. ``make model-vs-layout-lane`` now does so, and ``make
model-vs-layout`` runs it after the top's check, which is unchanged
(``model-vs-layout-top``). It times each lane model in a one-instance
wrapper with its model constraints, and the lane's routed netlist
(``final.v``) flat on its own SPEF with the lane's hand-off SDC of the same
mode and corner, in both modes at the slow, typical and fast corners, and
compares the worst setup and hold slack of each lane port group with
``scripts/compare_ports.py --groups lane --optimistic-only``. The groups are
the resets (``rst_n``), the lane number (``lane_id``), the snapshot input,
the scalar request and response, the results with ``res_credit``, the
control pins (``cfg_*``, ``stat_sat``) and the test pins. The check was
first run with no tolerance at all (``LANE_MODEL_TOLERANCE_PS`` 0 ps), and
then set to the top's 25 ps for the reason below.

The lane had no hand-off SDC and no shift-mode model. ``make handoff`` now
writes lane hand-off SDCs of both modes and corners from
``constraints/gsc_lane.sdc`` and ``gsc_lane_shift.sdc`` with
``scripts/handoff_sdc.tcl``, and checks each against the lane's own SDC, as
the top's are checked: every port and endpoint within 1 ps (``lane hand-off
SDC against the lane's: pass (0 misses)``, 12,144 endpoints in each
functional run and 8,312 in each shift run). Both lane
SDCs bound only ``lane_id``, by two core periods without clock latency, so
the model constraints restate each of its bits on ``clk``
(``scripts/model_sdc.tcl``, BOUNDS ``lane_id[0]:clk lane_id[1]:clk`` in both
modes; its check found exactly these paths, and without the list it stopped
with ``lane_id[0]:clk is a bounded port path that BOUNDS leaves out``). At
the slow corner::

    model_sdc: lane_id[0] on clk, input delay -7.444 ns, 137 endpoints up to 475.9 ps tighter than the bound
    model_sdc: lane_id[0] on clk, input delay 24.223 ns, 137 endpoints up to 475.9 ps tighter than the bound   (shift)

The shift models ``gsc_lane_shift_<corner>.lib`` are written from the shift
model constraints, each corner in a session of its own and without the
ports' driving cells, as the top's are, and handed off beside the
functional ones. They have no arcs on ``scan_en`` and ``test_mode``. The
functional lane models stay the layout flow's views, which the top was laid
out and signed off with. Written from the functional model constraints in
the same way, they came out identical to the flow's at all three corners,
so their names and content did not change.

The runs used the release 2.0 layouts, SPEF and views of the lane and the
top, copied into a build folder of their own (``make
BUILD=... HANDOFF_SOURCE=...``, the copies in a folder of the build that no
rule of the flow writes). ``make handoff`` took 50 seconds from an empty
hand-off and checks folder, at commit 7f5cd7b with a clean tree, and made 43
files, the 40 of the 2.0 hand-off and the three lane shift models. The 40
came out byte for byte as the 2.0 hand-off's, but for the first line of the
four census files, which names the source's path, and the manifest's
sign-off check passed. ``make -k model-vs-layout`` then took 18 seconds. The top's
comparison came out line for line as the 2.0 record's (0 misses).

Result: the lane check fails
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane models read better than the lane's layout in several groups at
every corner, by 3.7 ps at most (one port: the hold of ``res_data[43]``
at the slow corner), and the check failed with 33 misses::

    MISS func-slow snapshot setup: model 2.161 ns, flat 2.158 ns
    MISS func-slow results hold: model 0.297 ns, flat 0.294 ns
    ...
    lane model against layout: FAIL (33 misses)

Each figure is the model's worst slack of the group less the flat run's,
in ps; a positive figure is an optimistic model. ``lane_id`` has no hold
check in either run.

=============  =====  ======  ======  ======  ======  ======  ======
Group          Check  func                    shift
-------------  -----  ----------------------  ----------------------
\              \      slow    typ     fast    slow    typ     fast
=============  =====  ======  ======  ======  ======  ======  ======
resets         setup  +2.0    +1.9    +1.6    +2.0    +1.9    +1.6
resets         hold   -2.5    -2.3    -1.8    -2.5    -2.3    -1.8
lane number    setup  -9.1    -5.2    -2.9    -9.1    -5.2    -2.9
snapshot       setup  +3.6    +3.0    +2.3    +3.6    +3.0    +2.3
snapshot       hold   -4.0    -3.3    -2.5    -4.0    -3.3    -2.5
scalar         setup  -4.8    -3.5    +0.6    -4.8    -3.5    +0.6
scalar         hold   -3.8    -3.2    -2.4    -3.8    -3.2    -2.4
results        setup  +2.4    +2.8    -2.9    +2.5    +2.8    -2.9
results        hold   +3.6    +2.7    +2.0    +3.6    +2.7    +2.0
control        setup  +3.4    +2.9    +2.2    +3.4    +2.9    +2.2
control        hold   -3.9    -3.3    -2.5    -3.9    -3.3    -2.5
test           setup  +3.6    +3.0    +2.2    -4.6    -3.5    -2.9
test           hold   -3.9    -3.2    -2.4    -3.9    -3.2    -2.4
=============  =====  ======  ======  ======  ======  ======  ======

The worst optimistic figure is +3.6 ps at the slow corner, +3.0 ps at the
typical and +2.3 ps at the fast one, in both modes.

Cause
~~~~~

The pattern is a clock that arrives later on the model than on the
layout: inputs read better for setup and worse for hold, outputs better
for hold and worse for setup. The model itself is not at fault. With the
driving cells taken out of both the model constraints and the hand-off
SDC, the two runs agree within 0.006 ps at every port at the slow corner,
and with an ideal 101 ps ramp on ``clk`` in place of its driving cell,
within 0.1 ps on every clock-side figure.

The difference lies in what a driver sees at the lane's ``clk`` pin. The
pin reaches the clock tree's root buffer (``clkbuf_0_clk``, 15.6 fF of
input) over 33.6 fF of wire. A Liberty pin has one lumped capacitance,
49.9 fF here, so on the model the SDC's ``sg13g2_buf_4`` drives all of it
at once: 60.2 ps and a 101.3 ps slew at the slow corner. On the layout
the wire's resistance shields part of it, and the same driver switches in
58.3 ps with a 99.8 ps slew. The later and slower edge at the model's pin
accounts for the 3.6 ps. The data inputs show the same effect, smaller,
through their own wire: up to +1.6 ps on the hold of ``rst_n`` (6.6 fF of
wire to four loads, since repair replaced its pin buffer) and +0.1 to
+0.7 ps on others, which the clock's effect hides in most groups. Every
Liberty model of a pin with wire behind it does this under a driver; the
top's models show it too (+1.9 ps on the egress hold in the 2.0 record),
within their 25 ps.

The model writer (``write_timing_model``) has no setting for it. A
capacitance range on ``clk`` with the root buffer's input alone as its
least value, tried on a copy of the slow model, swung the other way, 66 ps
pessimistic. The cause can be reduced in the layout: a buffer at the
``clk`` pin, as every other switching port of the lane has. On a scratch
run of the lane from its 2.0 placement with such a buffer (an
``sg13g2_buf_16`` inserted at the pin right after the clock tree in
``flow/lane_cts.tcl``, not committed), the wire behind ``clk`` fell from
33.6 to 2.4 fF and the worst optimistic group from +3.6 to +1.0 ps at the
slow corner (+0.7 typical, +0.4 fast; the lane check still failed, 31
misses, since the data-pin effect remains). The same run moved the lane's
mean register clock arrival from 1.225 to 1.269 ns at the slow corner,
its setup slack from 0.529 to 0.509 ns, its hold slack from 0.244 to
0.208 ns and its hold buffers from 428 to 440. No Liberty model can meet
a 0 ps rule exactly under a driving cell, and even with the pin buffer
31 groups stayed a little optimistic, so the buffer was not taken into
the 2.1 layout. The lane check instead uses the top's tolerance of 25 ps,
under which the top's models have passed since 1.1, and the README lists
the few picoseconds by which both levels' models read better than their
layouts.

The check fails on a bad model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of the slow functional lane model, with every setup table
of the ``snap_data`` bus lowered by 30 ps, read 33.6 ps too good on the
snapshot setup. Under the top's 25 ps, where the real models pass
(``LANE_MODEL_TOLERANCE_PS=25``: 0 misses), it failed on that group alone::

    func-slow   snapshot     69     setup  2.191     2.158    +33.6    +33.6        MISS
    lane model against layout: FAIL (1 misses)

``make test-handoff`` gains four lane cases for the comparison (equal
tables, an optimistic snapshot port at 0 ps, a pessimistic results port,
and a top table under the lane groups, which stops with exit 2), and
passes 38 of 38.

Not checked
~~~~~~~~~~~

The targets ran on copies of the 2.0 databases; on an empty build folder
they were checked with ``make -n`` only.
The lane shift models were not read by the top's layout or sign-off, which
still read only the functional lane models, and the top's shift models are
written with the functional lane views as before.

Release 2.1
-----------

On the clean-checkout build of 2.1 (README, Status), ``make handoff
model-vs-layout`` made 43 files (the 40 of 2.0 and the lane's three
shift-mode models) and passed at both levels with 0 misses:
``model against layout: pass (0 misses)`` for the top and ``lane model
against layout: pass (0 misses)`` for the lane, in both modes at the slow,
typical and fast corners. The worst group that reads better on a model
than on the layout is the top's register port, hold at the fast corner, by
9.9 ps at one port, and the lane's snapshot input, setup at the slow
corner, by 2.4 ps. Both are inside the 25 ps tolerance and come from the
lumped pin wire described above.
