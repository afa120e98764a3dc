Saturation flag ECO (release 3.3)
=================================

Release 3.2 could set STATUS.SATURATED after a pulse in which no step of
the arithmetic saturated, and set it again after software had cleared it.
The cause and the change are in the plan (Saturation flag ECO (release
3.3)). This record gives the runs that showed the fault, put the change
on the lane's spares and signed off both levels. Every figure below comes
from the working build ``/var/cache/wragby/b33``, which rebuilt 3.2 from
scratch at commit 8c02f09 with the same figures as the 3.2 clean build
(lane 512,472 um2 and 474 hold buffers, top 459,027 um2 and 486). A
clean checkout of 3.3 (commit 04db021, the same sign-off inputs) built
later gave the same figures (section Clean build).

Fault seen at the ports
-----------------------

The ECO's test case ``saturation_reads`` reads STATUS once the samples of
each of its seven pulses have left, so no gate is in flight at any read.
``make saturation-test-release`` plays it on the 3.2 RTL:

::

    ERROR [102728.700 ns, case saturation_reads, record 74] read 0x00c: expected 00000000 under mask ffffffff, got 00000004
    ERROR [185628.700 ns, case saturation_reads, record 127] read 0x00c: expected 00000000 under mask ffffffff, got 00000004
    ERROR [263853.700 ns, case saturation_reads, record 176] read 0x00c: expected 00000000 under mask ffffffff, got 00000004
    BENCH FAIL: 3 error(s), first: [102728.700 ns, case saturation_reads, record 74] ...

Records 74, 127 and 176 are the reads after the third pulse (a plane wave
after full-scale noise, nothing saturates) and after the two quiet pulses
that follow a saturating pulse and a clear. A probe bound into lane 0's
vector unit showed the stale lower-half residual entry judged with the new
exponent 6, a sum of -40,806 against the 16-bit limit. With the RTL patch
the case passes, in sign-off's bench (Verilator) and in the simulator, at
MACS_PER_LANE = 2 and, in a probe copy with the lane default set to 4 and
the numeric cases generated for three iterations, at 4.

A random probe, not committed, ran 24 cases of about 620 gates each
(14,939 gates in 464 pulses of 1 to 90 gates, noise, plane waves, two
waves and coherent data at levels from 63 to 32,767), with an exact
STATUS read, a clear and a read after every pulse. On the patched RTL it
found no false or missed SATURATED at either MAC count (68 and 85
saturating pulses, all read back as 4). On the 3.2 RTL, 8 seeds at each
count gave false reads in three of them, all of the pattern above.

ECO stage
---------

``make build/eco/saturation/gsc_lane/pnr/final.odb`` ran
``flow/metal_eco.tcl`` on the 3.2 lane's final database with
``eco/saturation/change.txt`` in 16 s:

::

    cell period_in_range  spare_26_o21ai_1_b1  sg13g2_o21ai_1  1249.0  567.0  70.9 um from its nets
    cell issue_allowed    spare_28_or2_2_b1    sg13g2_or2_2    1352.2  567.0  87.9 um from its nets
    cell issue_valid      spare_28_and2_2_b1   sg13g2_and2_2   1349.3  567.0  66.5 um from its nets
    3 cells mapped onto spares, 1 pins moved, 11 nets touched
    instances_changed 0, antenna_violations 0, drc_markers 0, wiring_faults 0

The worst path through the new cells has +1.079 ns of setup at slow and
+0.407 ns of hold at fast, from ``u_vector_unit.period[2]`` and
``phase[2]`` to ``tag1[2]``. The first run of the stage extracted the slow
and fast corners only, and the lane's typical view could not be written;
the stage now extracts every parasitic corner and still judges the
repair corners. ``make saturation-equivalence`` proved the ECO netlist
EQUIVALENT to the patched RTL and NOT-EQUIVALENT to the 3.2 RTL, where
the checker's diagnosis names ``u_vector_unit.tag1[2]`` fed by
``eco_issue_valid`` in place of ``_11411_``.

After the ECO, ``make saturation-spares`` finds the three spares in use and
0 state faults on the other 501, and the same check without the stage's
report fails on 11 faults. The islands as placed still reach every cell
within 145.2 um, while the nearest free spare of every type is 153.1 um
from the farthest cell, two cells being over 150 um, since the o21ai of
island 26 was theirs.

Sign-off
--------

``make -k saturation THREADS=8 SIGNOFF_FLAGS="--record -j 12"`` at commit
dcf337e signed off the lane. The top's first whole run failed one check:

::

    SIGNOFF PASS gsc_lane_saturation: 30 passed; not applicable: rebuilt, levels, faults, record
    ERROR frozen       0 of 1 items passed, 4 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL wragby_gsc_saturation (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, faults, record

The top keeps its 3.2 database, so its DEF is the start file byte for
byte, and the check does not compare a layout with itself; a copy under
another name gave the same error. Commit 280cba1 starts the top's
``[frozen]`` from the 3.2 top's netlist, with ports, netlist and clock
tree kept, and the top's whole run with ``--record -j 12`` then passed:

::

    SIGNOFF PASS wragby_gsc_saturation: 31 passed; not applicable: rebuilt, faults, record

==========================  ============  ============  ============  ============
Figure                      Lane 3.2      Lane 3.3      Top 3.2       Top 3.3
==========================  ============  ============  ============  ============
setup slack, ns             +0.384        +0.384        +0.282        +0.282
hold slack, ns              +0.063        +0.063        +0.082        +0.082
cell area, um2              512,472       512,472       459,027       459,027
workload power, mW          17.261        17.237        73.85         73.76
timed endpoints             16,873        20,486        19,654        23,821
mutants (all, control)      27, 19        26, 19        27, 19        27, 19
coverage (lines, branches)  98.8, 97.9%   99.5, 98.8%   99.2, 97.8%   99.7, 98.4%
==========================  ============  ============  ============  ============

The lane's ``frozen`` check counts 0 cells added, removed, resized or
moved and 12 nets rerouted, with ports, pins, pin order, outline and base
layers unchanged; the top's finds its ports, netlist and clock tree
unchanged. The top's power is that of the block, four lanes included.

The timed endpoints grew with ``scan_en`` in the shift mode (run record
Scan enable in the shift mode 3.2). The lane's mutant draw changed with
the sources' paths in the patched copy. Its survivors are 12 (a clock gate's
test enable), 13 (``gate_index`` never reset), 25 (a pass candidate stuck
at 0) and 20, ``out_last`` never reset, which is new to the draw: the
register is loaded at every sample with the index beside it before the
output unit takes it, so by our reading of the RTL no port sees its reset
value (not proved).
The top's survivors are 7, 12 and 24, as in 3.2, and control mutant 93.

Checks and what was not run
---------------------------

The rest of ``make saturation`` passed: the project's checks on the ECO's
layouts (scan chains and shift, flat timing, clock report, hold buffers,
floorplan), the RTL checks on the patched sources with the ECO's bench
runs, the base-layer check against 3.2 (9 base layers, 67,147 instances
and 260 pins equal, 8 nets rerouted on Via1 to Metal5, none outside the
stage's list), the spare check and the equivalence proofs. Flat timing
gives func slow setup +0.127 ns and fast hold +0.085 ns, as in 3.2.

The vector unit's other gated pipelines were read for the same pattern:
the energy pipeline's last issue is at step 29 and drains by step 31,
before the gate closes at step 32, and the direction program's last issue
is at step 23, six steps before its end. The MAC array and the serial MAC
flush their pipelines before their gates close (plan, Change).

The 3.2 levels were signed off again in whole in the same build with the
new shift SDCs (``gsc_lane`` 29 and ``wragby_gsc`` 30 passed). Not run:
the ECO at MACS_PER_LANE = 4 in sign-off (only the probe copy above), and
the drill against the ECO's lane.

Clean build
-----------

A clean checkout of commit 04db021 (sign-off inputs those of 280cba1)
was built in an empty build folder (``/var/cache/wragby/clean33``) with
``make -k signoff THREADS=8 SIGNOFF_FLAGS="--record -j 12"``, which ran
from 07:30 to 09:30 UTC on 2026-12-25 and exited 0, then ``make
saturation-handoff THREADS=4`` and ``signoff run --release`` on each ECO
level with its own output folder. Verdicts: ``gsc_lane`` 29 and
``wragby_gsc`` 30 passed, the drill partial with 19 passed,
``gsc_lane_saturation`` 30 and ``wragby_gsc_saturation`` 31 passed, and
with ``--release`` 31 and 32 passed. The group lines are in
``runs/release_3.3_clean.txt``.

Compared with the working build: the figures that ``--record`` wrote left
``runs/signoff.csv`` unchanged at all five levels, the flat timing
reports of the ECO's checks are equal line for line, the model check's
comparison table is equal, and the 45 hand-off files have the same
SHA-256, the top's GDS included. The mutant survivors are those listed
above.

Outside make, the kit's antenna deck in the stricter form given in the
sign-off command's notes was run with KLayout on the hand-off's top GDS
(lanes merged): no marker in any of its 31 categories, 11 min 45 s.
