Hand-off of the release build
=============================

``make handoff`` ran on a copy of the release build of commit 7bf9b42,
which had passed sign-off at both levels, from commit 783e5cf with a clean
tree and with no hand-off files or top views left from earlier runs. It
took 23 seconds. The only tool runs were the top's abstract and
its three timing models, one session each, and every layout stage and
view of the release was reused as it was. A second call wrote only the
manifest (9 seconds). The manifest found both sign-off reports at PASS
and every file that sign-off read equal to what it read:

::

    commit 783e5cfa804dcd69fa9dc639e8709f14e090e08a, clean tree
    sign-off gsc_lane: PASS, report written 2026-12-22 19:20:17 UTC
    sign-off wragby_gsc: PASS, report written 2026-12-22 19:49:30 UTC
    wragby_gsc/wragby_gsc.gds  114931910  7c38483a...0702  copy build/wragby_gsc/pnr/final.gds  signed off (wragby_gsc)
    gsc_lane/gsc_lane.gds       56061854  e7620f75...f1c5  copy build/gsc_lane/pnr/final.gds    signed off (gsc_lane, wragby_gsc)

The top abstract came out as the chip needs it, with one change by the
script. The writer blocks every layer over the whole die, TopMetal2 and
its supply pins included, which would keep the chip grid off the pins on
the kit's top layer. The script opens each supply stripe from edge to edge
and blocks the bands between them. It first checks the database that no
other TopMetal2 shape, fill included, lies within 3 um of a stripe or its
run to the edges::

    abstract: VDD has 18 TopMetal2 pin shapes
    abstract: VSS has 19 TopMetal2 pin shapes
    abstract: 37 supply stripes, 38 TopMetal2 bands blocked

The abstract has 394 signal pins, the two supply pins and blockages on
Metal1 to TopMetal2.

=================================  ===========  ==========
Census of the final files          wragby_gsc   gsc_lane
=================================  ===========  ==========
instances, netlist and layout      90,914       80,917
physical-only (fill, antenna)      66,107       48,567
in the netlist without them        24,807       32,350
off-list cells                     none         none
=================================  ===========  ==========

The census of each netlist equals that of its layout and the release's
census of the final layout, because this build has no ECO.

Checks seen failing
-------------------

The first call stopped at the pin tables, because the integration notes of
the release had none::

    pin_table: doc/integration.rst differs from build/handoff/wragby_gsc/wragby_gsc.lef in: West edge:, East edge:, South edge:

A trial line added to the shift SDC stopped the manifest, because sign-off
had read the file without it::

    manifest: constraints/wragby_gsc_shift.sdc is not the file that sign-off of wragby_gsc read

One TopMetal2 fill shape added 1.2 um above a VDD stripe, in a scratch copy
of the final database, stopped the abstract before it wrote anything::

    1 TopMetal2 shapes lie within 3.0 um of a supply stripe's run

That call also showed a fault of the manifest's own. It compared each
census with the hash of the DEF that it was made from and failed them.
Commit 7dff2cf compares the source in the build instead. ``make
test-handoff`` runs sixteen cases on small inputs, and all sixteen gave the
exit code they expect.

Not done
--------

The records above come from the copied build of 7bf9b42. Version 1.0 ran
``make handoff`` on the clean build of 9ccd625 (27 files, 427 MB, every
file that sign-off read matching its record; ``runs/release_1.0.rst``). No
shift-mode timing model was written. The SDC
files are handed off as committed and source the sign-off command's SDC
procedures, so they can't be read outside this project without them (until
release 1.1, SDCs written by the timer).

SDCs written by the timer
-------------------------

For release 1.1 the hand-off SDCs are no longer the committed files. The
timer reads the project's SDC on the final netlist and SPEF of the top,
with the lanes by their timing models, after the clock tree as sign-off
does, and writes it again with ``write_sdc`` (``scripts/handoff_sdc.tcl``).
Each port delay is then a number counted from the clock edge at the block's
pin, so there is one file for each mode and corner, and nothing is sourced.
An output delay against a reference pin also takes the clock reconvergence
credit of the tree that the launching register shares with the reference,
which a number can't carry. The script moves each resolved delay by what
its port's worst path lacks against a run of the project's SDC::

    handoff_sdc: delays of 390 ports resolved, 320 moved, by 0.001 ps at most at inputs and 215.689 ps at outputs

``make handoff`` then times the top with each written file in a fresh
session that refuses a ``source`` and the sign-off command's procedures,
and compares every port and every endpoint with the run of the project's
SDC, setup and hold, within 1 ps. The model's constraints are made from the
functional files (run record Model against layout).

``make handoff-1.0`` ran at commit d0ac81c on a copy of the release build of
commit 9ccd625, with no hand-off files or top views left from earlier runs,
and took 42 seconds. The tool sessions were the top's abstract, three
timing models and their constraints, and for each mode and corner a run of
the project's SDC, the writer and a run of the written file, 25 in all. No synthesis or layout
stage ran. A second call wrote only the manifest (8 seconds). Both sign-off
reports were at PASS, every file that sign-off read matched its record, and
the 35 files came to 428 MB. The abstract and the three timing models are
byte for byte those of release 1.0.

====================  ========  ==========  ==========================
Mode and corners      Ports     Endpoints   Largest difference, any
                                            port or endpoint
====================  ========  ==========  ==========================
func, slow typ fast   392       15,832      0.002 ps
shift, slow typ fast  392       11,083      0.004 ps
====================  ========  ==========  ==========================

The check was seen failing. With the ``-max`` input delay of
``in_data[5]`` raised by 10 ps in the written slow functional file, the
group's worst slack stayed the same and the per-item rule stopped the
hand-off::

    func-slow   ingress          131    setup  0.910       0.910       +0.0     -10.0        MISS
    MISS func-slow ingress setup: 1 items apart, such as in_data[5]
    MISS func-slow ends on clk setup: 1 items apart, such as u_ingress.data_pin[5]$_DFF_P_/D
    hand-off SDC against the project's: FAIL (2 misses)

``make test-handoff`` runs the same chain on a small block (project-style
SDC, writer, fresh run, comparison) and fails it on a moved input delay and
on a written file that sources the sign-off command's procedures. It has
27 cases and takes about 7 seconds.

``make handoff`` hands off release 1.1 from ``build/eco`` and the
``*_eco`` sign-off records. On the clean release build of 423ea08 it made
34 files, the SDC check passed (0 misses) and the manifest lists the top's
sign-off as OPEN, with its open checks (frozen, goals, mutants), which the
manifest accepts only for a level named with ``--open``. ``make
handoff-1.0`` made 1.0's 34 files on the same build. The lane's SDC is
still not handed off.
