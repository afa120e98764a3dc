Wragby-GSC integration notes
============================

Wragby-GSC is delivered as a hard macro, ``wragby_gsc``, for the receiver
ASIC, which carries two of them, one per polarization. Release 3.3 runs at
144 MHz and release 2.1 at 120 MHz, so each serves the receiver whose ADC
samples at that clock. The 3.3 block is 3,501.12 x 1,750.14 um and holds its own clock trees, four ``gsc_lane``
partitions, their twelve SRAMs and metal fill on every layer. These notes
are for the chip team that places it, powers it, times its ports and writes
the software that drives it.

Changes in release 3.3
----------------------

Release 3.3 replaces 3.2. It mends STATUS.SATURATED, which 3.2 could set
after a pulse in which no step saturated, or set again after a clear,
because the lanes judged two stale entries of their update pipeline at the
start of the next program (plan, Saturation flag ECO (release 3.3)).
Samples and weights were exact in 3.2 and are unchanged. The fix is a
metal-only ECO on three spare cells of each lane, so the base layers, cell
placement, outline, pins, supply stripes and clock trees of both levels
are those of 3.2, and only the metal and via masks of the lanes change.
The top's own database is that of 3.2. The mean ``clk`` arrivals in the
3.2 table below are unchanged, and the timing models differ from 3.2's
only by the lanes' new wiring. Three spares of each lane are now in use,
and the lane's ``spares.csv`` marks them (section Metal-only ECOs).

The shift-mode SDCs and timing models now time ``scan_en`` like the other
shift ports, except for hold at the top's 82 ``reg_clk`` pins, so the
chip's shift constraints time its scan-enable tree into the block's
``clk`` registers for setup and hold and into its ``reg_clk`` registers
for setup (section Timing the block in the chip).

Changes in release 3.2
----------------------

Release 3.2 replaces 3.1 for receivers with a 144 MHz ADC. Function at the
ports, register map, modes, outline, pins, port budgets and supply stripes
are those of 3.1. Both levels now carry spare-cell islands for metal-only
fixes (section Metal-only ECOs below), and the lanes' clocks are balanced
against the top's registers on the extracted routes. The block draws
73.85 mW on the workload at the typical corner (3.1: 72.98 mW). The clock
latency that the timing models carry changed, so a chip tree balanced to
the 3.1 views must be balanced again:

============================================  ==============  ==============
Mean ``clk`` arrival at the registers         3.1             3.2
============================================  ==============  ==============
top registers, slow / fast corner             2.409 / 0.954   2.649 / 1.081
lane registers (inside a lane), slow / fast   1.289 / 0.514   1.349 / 0.545
``reg_clk`` registers, slow / fast            0.952 / 0.377   0.952 / 0.381
============================================  ==============  ==============

The 3.2 figures come from the clock report of the clean build of commit
d85c3c3. Part of the rise is not new delay: the flow's extraction now takes
the technology LEF's via resistance, as sign-off does, where 3.1's took a
tenth of it, and the top's delay line holds its registers back to the
lanes that this made later.

Changes in release 3.1
----------------------

Release 3.1 replaces 3.0 for receivers with a 144 MHz ADC. It is the same
block at the same clock, with the function at the ports, register map,
modes, outline, pins, port budgets and supply stripes of 3.0, and draws
less power: 72.98 mW on the workload at the typical corner against
77.59 mW. Clock gates were added in front of registers that were clocked
while they held their value (plan, Power recovery (release 3.1)). For a
chip team only the clock tree's latency changed:

============================================  ==============  ==============
Mean ``clk`` arrival at the registers         3.0             3.1
============================================  ==============  ==============
top registers, slow / fast corner             2.533 / 1.012   2.409 / 0.954
lane registers (inside a lane), slow / fast   1.279 / 0.512   1.289 / 0.514
``reg_clk`` registers, slow / fast            0.933 / 0.370   0.952 / 0.377
============================================  ==============  ==============

The timing models of 3.1 carry the new latency, so a chip tree balanced to
3.0's views must be balanced again. Inside the lanes, ``snap_valid`` and
``srsp_valid`` now also enable the clock gates of the data pin registers,
which the lane's own sign-off and the block's timing models include. The
hand-off of 3.0 named the top as signed off OPEN on its power goal; 3.1 has
no open item.

Changes in release 3.0
----------------------

Release 3.0 is the block for a receiver whose ADC samples at 144 MHz. The
function at the ports, the register map, the modes and the sizing are those
of 2.1, case for case, and a receiver with a 120 MHz ADC keeps release 2.1.
For a chip team these changed:

==================  ==============================  ==============================
Item                2.1                             3.0
==================  ==============================  ==============================
``clk``             120 MHz (8.333 ns)              144 MHz (6.944 ns)
range gate          150 m at 1 MS/s                 125 m at 1.2 MS/s
ingress and         5.416 ns (65%)                  4.514 ns (65%)
``in_ready``
``pulse_strobe``,   3.3 ns and 3.8 ns               unchanged, in ns
``out_*``
scan ports in the   4.167 ns (50%), ``scan_en``     3.472 ns (50%), ``scan_en``
functional mode     timed for setup and hold        for hold only (timed in
                                                    the shift mode)
block outline       3,485.76 x 1,742.58 um          3,501.12 x 1,750.14 um
lane outline        1,726.08 x 706.86 um            1,733.76 x 710.64 um
top pins            placed from the netlist         placed from the pin plan
supply stripes      35, x 4.80 to 3,480.96 um       35, x 4.80 to 3,496.32 um
==================  ==============================  ==============================

The ingress budget is 65% of the period in both releases, as the 3.0
limits give it, which leaves the channelizer 0.9 ns less at 144 MHz than
the 5.4 ns that the requirements name for its wiring across the die. The
chip team must confirm that the channelizer's output and ``in_ready``
path fit 4.51 ns (design review, Y1). The register port (25 ns), scan
shift (40 ns), resets and the test modes are unchanged. Every pin keeps
its 2.1 edge and layers, and the pin tables under Placement give the new
positions, which later logic-only releases keep.

Changes in release 2.1
----------------------

For software, CONTROL now has a simple rule. Each pulse takes CONTROL
once, when its gate 17 is accepted, and all its gates use that value
however long they wait in the lanes. Software may write CONTROL at any
time: a write served before a pulse's gate 17 reaches that pulse, and one
served later reaches the next pulse that takes CONTROL. A pulse of 17
gates or fewer takes nothing, since none of its gates adapts. Software
written for 2.0, which wrote CONTROL only while no gate waited to start,
sees the same outputs as before. The interface document gives the exact
cycle of the take and the outcomes of a write in that cycle and of each
reset (interface, CONTROL once per pulse).

The block and lane outlines, the supply stripes, the timing budgets, the
lane's pins and each pin's edge and layers are those of 2.0. The top's pins
moved along their edges, because the floorplan places them from the
netlist. They stay within the stretches of 2.0 (west and east edges 718
to 1,025 um, the register port in the channel mouth, 1,730.88 to 1,754.88
um), but single pins and buses changed places within them (``in_valid``,
for example, from 789.18 to 903.42 um). The pin tables under
Placement give the new positions. The timing models, GDS and netlists are
new builds of the 2.1 layout. The hand-off adds the lane's shift-mode timing
models (``gsc_lane_shift_<corner>.lib``) beside its functional ones.

Changes in release 2.0
----------------------

The ports' function, the register map and the timing budgets are those of
release 1.1. For a chip team these changed:

==================  ==============================  ==============================
Item                1.1                             2.0
==================  ==============================  ==============================
block outline       3,751.68 x 1,874.88 um          3,485.76 x 1,742.58 um
lane outline        1,859.04 x 759.78 um            1,726.08 x 706.86 um
register port pins  south edge, TopMetal1, 1,317    south edge, Metal2 and Metal4,
                    to 2,377 um                     1,732 to 1,754 um
``in_ready``        west edge by placement          west edge by constraint
supply stripes      37, x 4.80 to 3,746.88 um       35, x 4.80 to 3,480.96 um
workload power      135.9 mW (typical)              63.5 mW (typical)
timing models       functional                      functional and shift mode
==================  ==============================  ==============================

Metal-only ECOs
---------------

From release 3.2 both levels carry spare-cell islands, so that a late fix
can go in on the metal and via masks alone. Each island holds two scan
flops (``sg13g2_sdfrbpq_1``) and twelve gates (nand2 twice, inv, buf, nor2,
and2, or2, xor2, xnor2, mux2, a21oi, o21ai), every input tied low by the
island's own tie cells. Spare flops sit in reset with their clock tied,
outside the scan chains and the clock trees. Every standard cell lies
within 150 um of an island that offers every type. The spares are named
``spare_NN_*`` and the hand-off lists them, with master, position,
island and use, in ``spares.csv`` of each level: 36 islands (504 spares) in each
lane and 43 islands (602 spares) at the top, 2,618 spares in the block.
The 3.1 views hold no spare.

A fix is written as a change description in ``eco/`` and run by the
metal-only ECO stage (``flow/metal_eco.tcl``) on the level's routed
release database. Each line names a new cell by its master and its pins'
nets, or moves an existing pin to another net:

::

    cell framing_error sg13g2_sdfrbpq_1 D=framing_next CLK=pin:stat_sat$_DFF_PN0_/CLK RESET_B=pin:stat_sat$_DFF_PN0_/RESET_B Q=new:framing_error
    connect stat_sat$_DFF_PN0_/D stat_sat_next

The stage maps each cell onto the nearest free spare of its master, frees
the spare's tied inputs, connects the nets, removes the wires of every
touched net and routes them again, redoes the metal fill, and extracts
and times the result. It stops if any instance was added, removed, moved,
flipped or resized, if a net goes over the fanout limit of 8 (a new flop
needs a clock leaf with room), or if antenna, DRC or wiring faults remain.
``make base-layers`` then compares the ECO's GDS with the release's on
every base layer and the DEFs instance by instance, and names the metal
and via layers that changed.

Release 3.3 is the first fix made this way (``eco/saturation/change.txt``,
``make saturation``). It takes an o21ai, an or2 and an and2 from islands
26 and 28 of the lane, changes 11 nets and no instance, and the ECO
netlist is proved equivalent to its RTL patch. The lane's views are
written again from the changed lane, and the 3.2 top is streamed again
around it and signed off with them. In the lane's ``spares.csv`` the
column ``use`` names the ECO cell that took a spare, or reads ``free``.

The drill, ``make drill``, is practice and not part of any release. It flags a snapshot beat that carries
``snap_new_dir`` without ``snap_start`` on ``stat_sat``, with one new flop
and four gates on the lane's spares. The stage changed 19 nets and no
instance, and the drill's netlist is equivalent to its RTL patch
(``eco/drill/rtl.patch``). The drill writes no lane views and does not
time the top against them, which a real fix does.

Hand-off views
--------------

``make handoff`` collects the views of the release from the databases it
was signed off with into ``build/handoff/``, and rebuilds nothing that is
up to date. The top's abstract, timing models and
SDCs are written from the final layout, each corner in a session of its
own. The lane's files are for reference and for flat timing of the whole
block. The views of release 3.3 are made by ``make saturation-handoff``
from the ECO's layouts and sign-off records, with the same file names, in
``build/eco/saturation/handoff/``, while ``make handoff`` gives those of
the 3.2 databases.

================================================  =======================================================
File in ``build/handoff/``                        Content
================================================  =======================================================
``wragby_gsc/wragby_gsc.gds``                     filled layout, lanes, cells and SRAMs merged in
``wragby_gsc/wragby_gsc.lef``                     abstract: signal pins by edge, TopMetal2 supply pins,
                                                  blockages on Metal1 to TopMetal2
``wragby_gsc/wragby_gsc_slow.lib``                functional timing model, slow corner (1.08 V, 125 C)
``wragby_gsc/wragby_gsc_typ.lib``                 functional timing model, typical corner (1.20 V, 25 C)
``wragby_gsc/wragby_gsc_fast.lib``                functional timing model, fast corner (1.32 V, -40 C)
``wragby_gsc/wragby_gsc_model_slow.sdc``          constraints of the functional model at each corner
``wragby_gsc/wragby_gsc_model_typ.sdc``
``wragby_gsc/wragby_gsc_model_fast.sdc``
``wragby_gsc/wragby_gsc_shift_slow.lib``          timing model of the scan shift mode at each corner,
                                                  with ``test_mode`` held at 1 and arcs on ``scan_en``
``wragby_gsc/wragby_gsc_shift_typ.lib``
``wragby_gsc/wragby_gsc_shift_fast.lib``
``wragby_gsc/wragby_gsc_shift_model_slow.sdc``    constraints of the shift-mode model at each corner
``wragby_gsc/wragby_gsc_shift_model_typ.sdc``
``wragby_gsc/wragby_gsc_shift_model_fast.sdc``
``wragby_gsc/wragby_gsc.v``                       final netlist with every instance, fill and antenna
                                                  diodes included
``wragby_gsc/wragby_gsc_functional.v``            final netlist without physical-only cells (fill, decap,
                                                  antenna diodes)
``wragby_gsc/wragby_gsc_slow.spef``               parasitics of the top's own wiring, fill included, at
                                                  each corner
``wragby_gsc/wragby_gsc_typ.spef``
``wragby_gsc/wragby_gsc_fast.spef``
``wragby_gsc/wragby_gsc_func_slow.sdc``           functional mode constraints at each corner
``wragby_gsc/wragby_gsc_func_typ.sdc``
``wragby_gsc/wragby_gsc_func_fast.sdc``
``wragby_gsc/wragby_gsc_shift_slow.sdc``          scan shift mode constraints at each corner
``wragby_gsc/wragby_gsc_shift_typ.sdc``
``wragby_gsc/wragby_gsc_shift_fast.sdc``
``wragby_gsc/census_netlist.txt``                 cell census of the final netlist
``wragby_gsc/census_layout.txt``                  cell census of the final layout (DEF)
``wragby_gsc/pins.rst``                           the pin tables below, written from the abstract
``gsc_lane/gsc_lane.gds``                         lane layout
``gsc_lane/gsc_lane.lef``                         lane abstract, as the top was built with it
``gsc_lane/gsc_lane_slow.lib``                    lane timing models at each corner
``gsc_lane/gsc_lane_typ.lib``
``gsc_lane/gsc_lane_fast.lib``
``gsc_lane/gsc_lane_shift_slow.lib``              lane timing models of the scan shift mode at each
                                                  corner, with ``test_mode`` held at 1 and arcs on
                                                  ``scan_en``; both modes' lane models are compared with
                                                  the lane's layout by ``make model-vs-layout-lane``
``gsc_lane/gsc_lane_shift_typ.lib``
``gsc_lane/gsc_lane_shift_fast.lib``
``gsc_lane/gsc_lane.v``                           lane final netlist with every instance
``gsc_lane/gsc_lane_functional.v``                lane final netlist without physical-only cells
``gsc_lane/gsc_lane_slow.spef``                   lane parasitics at each corner
``gsc_lane/gsc_lane_typ.spef``
``gsc_lane/gsc_lane_fast.spef``
``gsc_lane/census_netlist.txt``                   lane census of the final netlist
``gsc_lane/census_layout.txt``                    lane census of the final layout
``manifest.txt``                                  every file above with its SHA-256, size and origin
================================================  =======================================================

The manifest gives the commit of the checkout (and says whether it had
uncommitted changes), the sign-off verdict and report time of each level,
and for each file the build file it was copied or made from with that
file's time. A file that sign-off read, such as the GDS or the SDC that a
hand-off SDC was written from, is compared with the hash in the sign-off
report, and ``make handoff`` fails if the two differ or if either level's
sign-off did not pass. The pin tables of these notes are compared with the
abstract in the same run.

Reading the SDCs
~~~~~~~~~~~~~~~~

The project's own SDCs count each port budget from the mean clock arrival
at the block's registers, through procedures of the sign-off command. The
hand-off SDCs hold the same constraints as the timer reads them after the
clock tree, written out again by the timer with every port delay a number
counted from the clock edge at the block's pin. They source nothing and
need only the Liberty, netlist and SPEF of the hand-off, with the lanes by
their timing models. The numbers include the block's own clock tree, so
each corner has its own file, to be read with the Liberty and SPEF of that
corner.

An input's ``-max`` is its budget plus the late arrival of the clock at the
register nearest the mean, and its ``-min`` the early arrival. An output's
``-max`` is its budget less the early arrival, and its ``-min`` the late
arrival, negated. Outputs also keep the clock reconvergence credit that the
tree they share with that register gave them, so their values differ a
little from port to port. The figures below are those of the release 1.0
databases (``make handoff-1.0`` at commit d0ac81c). At the slow corner, for
example, ``in_valid`` has a ``-max`` of 8.021 ns (5.416 + 2.605) and a
``-min`` of 2.357 ns, and ``out_valid`` a ``-max`` of 1.246 ns (3.8 less
2.357, and less 0.198 of reconvergence credit).

======  ===================  =======================
Corner  ``clk``, late/early  ``reg_clk``, late/early
======  ===================  =======================
slow    2.605/2.357 ns       0.828/0.749 ns
typ     1.622/1.468 ns       0.508/0.460 ns
fast    1.084/0.981 ns       0.329/0.298 ns
======  ===================  =======================

The functional hand-off SDCs time ``scan_en`` for hold only, because it is
0 in functional operation, and the other scan ports keep their half-cycle
budgets at the functional clock. The shift SDCs hold only ``test_mode`` at
1 and time ``scan_en`` as a port like the others, for setup and hold at
every SE pin and clock-gate test enable on ``clk``. Its 82 paths into the
``reg_clk`` registers have a setup bound and no hold check (see the port
budgets in section Timing the block in the chip).
``make handoff`` times the top once with each written SDC alone, in a fresh
session, and once with the project's SDC, and fails unless every port and
every endpoint takes the same setup and hold slack within 1 ps.

Placement
---------

The snapshot input, ``clk`` and the scan inputs are on the west edge, the
cancelled output and the scan outputs on the east edge and the register
port on the south edge. The north edge has no pins. Positions below are from
the block's lower-left corner, in the R0 orientation, and are written by
``scripts/pin_table.py`` from the abstract, which ``make handoff`` checks.
From release 3.0 every pin stands where the pin plan puts it (plan, Speed
grade 3.0, Pins): each group has a first track and a pitch counted from
the track nearest the middle of its edge, so a release that changes only
the logic moves no pin. Pins of a bus alternate between the two layers.
The scan buses are split by lane, lanes 0 and 2 at the south end of their
edge and the top's own chains with lanes 1 and 3 at the north end.

West edge:

==============  =========  ==============  =================
Pins            Direction  Layers          y (um)
==============  =========  ==============  =================
test_mode       input      Metal3          722.82
scan_in[51:0]   input      Metal3, Metal5  723.66 to 1027.32
rst_n           input      Metal3          816.48
in_data[127:0]  input      Metal3, Metal5  819.00 to 933.24
scan_en         input      Metal3          873.60
clk             input      Metal3          875.28
in_valid        input      Metal3          876.96
pulse_strobe    input      Metal3          877.80
in_ready        output     Metal3          878.64
==============  =========  ==============  =================

East edge:

==============  =========  ==============  =================
Pins            Direction  Layers          y (um)
==============  =========  ==============  =================
scan_out[51:0]  output     Metal3, Metal5  723.66 to 1027.32
out_data[63:0]  output     Metal3, Metal5  844.20 to 907.20
out_valid       output     Metal3          871.92
out_gate[8:0]   output     Metal3, Metal5  872.76 to 879.48
==============  =========  ==============  =================

South edge:

===============  =========  ==============  ==================
Pins             Direction  Layers          x (um)
===============  =========  ==============  ==================
reg_wdata[31:0]  input      Metal2, Metal4  1740.96 to 1748.16
reg_addr[11:0]   input      Metal2, Metal4  1748.64 to 1751.04
reg_clk          input      Metal2          1751.52
reg_rst_n        input      Metal4          1751.52
reg_req          input      Metal2          1752.00
reg_we           input      Metal4          1752.00
reg_ack          output     Metal2          1752.48
reg_rdata[31:0]  output     Metal2, Metal4  1752.96 to 1760.16
===============  =========  ==============  ==================

The register port's pins stand within 1,740.96 to 1,760.16 um, the mouth
of the channel between the block's two south lanes, two pins a track on
Metal2 and Metal4. Before release 2.0 they were spread over two stretches of the
south edge on TopMetal1 (1,317 to 2,377 um on the 1.1 outline).

Keep-outs
~~~~~~~~~

The abstract blocks Metal1 to TopMetal1 over the whole outline, and
TopMetal2 everywhere except the supply stripes, which are open from the
west edge to the east edge. No chip wiring may cross the block, and chip
fill must stay outside the outline, because the block carries its own fill
and its SPEF includes it. We ask for a placement halo of 12 um on the west,
east and south edges, where the pins are, so that the chip wiring can fan
out on the pin layers, and 5 um on the north edge, which covers the 3 um
that the kit's top-metal fill keeps from other metal.

Two instances
~~~~~~~~~~~~~

Place the block in R0 or MX. Both keep the snapshot input on the west, the
output on the east and the TopMetal2 stripes running east to west, and MX
moves the register port to the north edge. The top itself places two of
its lanes in MX, and those passed DRC and LVS, so mirroring about the x
axis is known to work for this block's contents. MY and R180 have not been
tried, and R90 and R270 would turn the stripes across the chip's TopMetal2
and are not supported. For the two polarizations we suggest one column, the lower
block in R0 and the upper one in MX, so that the two pinless edges face
each other and both register ports face outwards. The facing edges then
need only their two 5 um halos between them. Side by side, both blocks in
R0, the east edge of the left block faces the snapshot pins of the right
one, and the channel between them must carry its output and scan wiring
as well as the right block's inputs.

Power
-----

The supply pins are 35 TopMetal2 stripes, each 4.0 um high and running from
x = 4.80 to 3,496.32 um. The lowest VSS stripe starts at y = 21.78 um and the
lowest VDD stripe at y = 71.78 um, each repeating every 100 um, which gives 18 VSS and 17 VDD
stripes. In MX the pattern mirrors about the block's centre line. TopMetal2
is the kit's top layer, so the chip grid joins the block on TopMetal2
itself, by straps that lie on the stripes or run into them from the west or
east edge.

The specification's IR-drop limit is 1.5% per rail inside a lane, from its
TopMetal1 pins, and 1.5% at the top, from the block's TopMetal2 pins to the
cells and lane pins. Sign-off measured 0.06% in a lane and 0.05% at the top
on the 2.0 build (0.08% at the top in 1.0 and 1.1), with every TopMetal2 pin
held at 1.2 V along its whole length. The chip grid must keep its own drop
to the stripes out of that budget, and a stripe that is fed only at its ends
adds drop along its 3.7 mm that the figure above does not include. The block
took 63.5 mW at the typical corner in the sign-off workload in 2.0, about 53 mA
(136.5 mW in 1.0).

Clocks and resets
-----------------

``clk`` is the receiver's ADC clock at 144 MHz (6.944 ns) in release 3.2
and at 120 MHz (8.333 ns) in release 2.1, and must be the same clock as the
channelizer's, because the snapshot port is synchronous
and has 65% of the cycle outside the block. ``reg_clk`` at 40 MHz (25 ns)
is asynchronous to ``clk`` and may come from anywhere. Both resets may be
asserted at any time and are released inside through two-flop
synchronizers on their own clock. Hold ``test_mode`` and ``scan_en`` at 0 in
normal operation.

The block's own trees put ``clk`` at its registers 2.649 ns after the pin at
the slow corner and 1.081 ns after it at the fast corner (mean arrival), and
``reg_clk`` 0.952 and 0.381 ns after its pin (clock report of the clean
build of 3.2 at d85c3c3; 3.1 had 2.409, 0.954, 0.952 and 0.377 ns). The timing models carry these
delays as their clock tree paths, so the chip's tree must treat the clock
pins as sinks with that insertion delay, or the port paths will miss hold.

Timing the block in the chip
----------------------------

The chip times the block with the Liberty model of each corner. The
functional models (``wragby_gsc_<corner>.lib``) hold ``test_mode`` at 0 and
time ``scan_en`` for hold only, and the other scan ports at the functional
clock. The shift models (``wragby_gsc_shift_<corner>.lib``) hold
``test_mode`` at 1 and time the chains and ``scan_en`` at the 40 ns shift
clock, for the chip's scan timing. They carry setup and hold arcs from
``scan_en`` to ``clk``, so the chip times its own scan-enable tree into
the block's ``clk`` registers with them. The Liberty also carries a setup
and a hold arc from ``scan_en`` to ``reg_clk``, but the shift model
constraints restate ``scan_en`` on ``reg_clk`` with a maximum input delay
alone and keep the crossings' hold exception, so with them only the setup
bound of the port budgets below is timed there, and no hold path from
``scan_en`` to ``reg_clk`` is. The chip therefore cannot time
``scan_en``'s hold at the 82 ``reg_clk`` pins with these models and
constraints, and the model check does not compare that hold arc with the
layout, whose hold there is cut as well. They have no arcs on
``test_mode``, and the chip holds it at 1 in its own shift constraints.
Every model was written from the model constraints below without the
ports' driving cells, so the chip's own drivers and loads count once.

The port budgets that the block was built to are those of the functional
SDC, counted from the mean clock arrival at the block's registers:

=======================================  ========  ============  ============
Ports                                    Clock     Max (ns)      Min (ns)
=======================================  ========  ============  ============
``in_valid``, ``in_data``, input         clk       4.514 (65%)   0.0
``in_ready``, output                     clk       4.514 (65%)   0.0
``pulse_strobe``, input                  clk       3.3           0.0
``out_valid``, ``out_data``,             clk       3.8           0.0
``out_gate``, output
``reg_req``, ``reg_we``, ``reg_addr``,   reg_clk   12.5          0.0
``reg_wdata``, input
``reg_ack``, ``reg_rdata``, output       reg_clk   12.5          0.0
``test_mode``, ``scan_en``, ``scan_in``  clk       3.472 (50%)   0.0
except bit 11, input
``scan_out`` except bit 11, output       clk       3.472 (50%)   0.0
``scan_in[11]``, ``scan_out[11]``        reg_clk   12.5 (50%)    0.0
=======================================  ========  ============  ============

Every input is driven by an ``sg13g2_buf_4`` and every output loads 20 fF
(``in_ready`` 50 fF). The clock uncertainty is 0.25 ns for setup and
0.05 ns for hold, with 5% early and late derates on cells and nets. The
reset pins have no clock in the block's SDCs. Each must reach its
synchronizer within one core period (6.944 ns at 144 MHz) of the pin,
clock latency left out. In the scan shift mode both clocks run at 40 ns and
every port has half of that, ``scan_en`` included on ``clk``. ``scan_en``
also reaches chain 11 and the register port's two clock gates on
``reg_clk``. Those paths must arrive within one shift period (40 ns) of the
``clk`` edge at the pin, clock latency left out, and have no hold check.
The shift models' constraints restate them on ``reg_clk``.

Model constraints
~~~~~~~~~~~~~~~~~

A timing model folds the block's clock tree into its checks at the clock
pin. A bound that ignores clock latency, such as those on the resets and
on ``scan_en`` above, then counts from the clock pin when it is applied at
the model's pins, and gives the path the whole tree as credit (2.3 ns for
``rst_n`` at the slow corner). The models are therefore written from, and
must be timed with, their own constraints (``wragby_gsc_model_*.sdc``).
These are the functional hand-off SDC with each bounded port path restated
as an input delay on the clock of the registers it reaches. Each delay is
set so that the latest-clocked of those registers sees exactly the bound
and the others a little less, never more. The bound on ``rst_n`` also ends
at the unselected inputs of the test-mode reset bypass multiplexers, where
no clock captures and a model has no check. Where such an end has less
slack than every register, the port's delay is raised until the registers
see that slack. In release 2.0 that decides ``rst_n`` at every corner, by
333 ps at the slow one. On the release 2.0 databases (``make handoff`` at
commit f1399f7) the delays are:

=============  ===========  ==========  ==========  ==========
Port           Clock        Slow (ns)   Typ (ns)    Fast (ns)
=============  ===========  ==========  ==========  ==========
``rst_n``      clk          2.332       1.339       0.780
``reg_rst_n``  reg_clk      17.301      16.960      16.772
``scan_en``    reg_clk      23.978      22.688      21.964
=============  ===========  ==========  ==========  ==========

``scan_en`` keeps its ``clk`` budget for the ``clk`` registers beside this
delay. A chip that releases its resets from registers on ``clk`` and
``reg_clk`` can time them at the model against these arrivals. A chip that
takes them as asynchronous pins must bound them from the block's pin as
above, outside the model.

Model against layout
~~~~~~~~~~~~~~~~~~~~

``make model-vs-layout`` times the ports once with the model, in a wrapper
netlist with one instance of it and the model constraints, and once flat on
the routed block with its lanes on the flow's parasitics and the hand-off
SDC of the same mode, for both modes at the slow, typical and fast
corners. The model may read a port group
worse than the layout by any amount, and better by 25 ps at most. That is
half of the 50 ps hold uncertainty, so a model error within it leaves the
chip at least half of its hold margin. The wrapper run applies the SDC's 5%
derates to the model as to any other cell, and the chip should do the same.

On the release 2.0 databases (``make model-vs-layout`` at commit f1399f7)
no port group of either mode reads more than 1.9 ps better on the model
than flat at any corner, and no single port more than 14.7 ps (the hold of
``reg_rdata[18]`` at the slow corner); the resets read 0.6 ps better at
most. The test
group's setup reads up to 204 ps worse on the model in the functional
mode, where ``scan_en``'s delay on ``reg_clk`` is set by its latest
register. The figures are in the run record Model against layout.

The models, like the layout flow and sign-off, use the standard-cell
Liberty that the layout platform carries, revision 0.1.3 of the kit's
cells. The kit in ``$PDK_ROOT`` holds revision 0.1.4, whose delays on the
block's port paths run about 1% longer (28 ps in the median at the slow
corner and 16 ps at the fast one). A chip that signs off with revision
0.1.4 should keep that much margin on the block's ports, or time the block
flat from the netlists and SPEF of both levels with the same Liberty.

Test
----

Scan has 52 chains. ``scan_in[11:0]`` and ``scan_out[11:0]`` serve the top's
own registers, chain 11 on ``reg_clk`` and the others on ``clk``, and lane n
uses bits 12 + 10n to 21 + 10n. The chains hold 21,441 flops.

========================  =======  ==========  =====================
Chains                    Clock    Length      Source
========================  =======  ==========  =====================
0 to 9                    clk      424 each    top
10                        clk      417         top
11                        reg_clk  80          top
12 to 51, ten per lane    clk      418, and    lanes 0 to 3
                                   414 in the
                                   last of
                                   each lane
========================  =======  ==========  =====================

A load takes 424 shift cycles. Shift runs at 25 MHz on both clocks with
``test_mode`` and ``scan_en`` at 1. Hold both reset pins inactive (high)
through the shift, because ``test_mode`` connects them straight to the
registers. The SRAMs are disabled while ``test_mode`` is 1. No chain inverts
its data. Only the shift mode is constrained, and the capture cycle has no
SDC of its own in this release.

Snapshot and output ports
-------------------------

The channelizer may offer snapshots back to back. ``in_ready`` paces them to
one per 120 cycles on average, which is the rate that the lanes sustain,
so the channelizer needs room for a few snapshots of backlog only if it
produces them faster than 1 MS/s. Raise ``pulse_strobe`` once per pulse,
with or before beat 0 of gate 0. Samples leave in gate order with no
back-pressure, so the moment estimator must take one sample per cycle at
worst.

Software
--------

After a core reset, write CONTROL if the defaults (adaptation and warm
starts on, no loading) do not suit, write the eight COEF_SHADOW registers
and then COMMIT. The direction applies from the next pulse start. To change
direction, write the new coefficients and COMMIT at any time; the pulse that
starts next uses the committed set entire, even if later shadow writes are
still under way. Clear STATUS flags by writing 1 to them.
