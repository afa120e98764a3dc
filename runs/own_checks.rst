Own checks seen failing
=======================

Every check that the project writes was run once on a bad input and seen
to fail, then on the real input and seen to pass. The bad inputs were made
in copies outside the repository. This record lists what was run.

==========================  ==========================================  ===============================================
Check                       Bad input                                   Result
==========================  ==========================================  ===============================================
``cell_list.py``            a Liberty with no cells; a function with    exit 1, "the library holds no cells"; "cannot
                            ``#``; a function naming a missing pin      parse function"; "names C, which is no input"
``census.py``               a netlist with ``sg13g2_buf_1`` and         "FAIL: 2 off-list cells", exit 1; exit 2
                            ``sg13g2_nand4_1``; a DEF with
                            ``dlygate4sd3_1``; a DEF with a wrong
                            COMPONENTS count
``check_floorplan.py``      the 512x64 turned from FS to N and          3 failed (orientation, pin edge, routing
                            routing allowed up to TopMetal1             layer), exit 1
``make_cases.py --check``   a READ turned into a WRITE in               "regmap.stim: differs", exit 1
                            ``regmap.stim``
testbench                   a flipped bit, two swapped samples, a       BENCH FAIL naming case, sample, expected and
                            dropped sample, a wrong gate, a wrong       actual values
                            read value, a missing case file
``route.tcl`` stop          a TopMetal1 blockage over a pin             "1 DRC markers", exit 1
``gds.py``                  the technology LEF left out                 "vias lost", exit 1
``scan_chains.py``          ``SCD`` pins swapped between two chains     "crossed over", exit 1
scan shift (R4)             a lane's reset bypass wired to a chain      8 of 52 chains fail, about 660 wrong bits each
                            flop
scan shift                  one flop's ``SCE`` tied low                 chain 1 fails, ``scan_out`` unknown
control X                   egress fill counter without reset           ``in_ready``, ``out_valid`` unknown, FAIL
``hold_buffers.py``         repair buffers counted from the scan-swap   10.45%, FAIL
                            database
round trip                  limit tightened to 20 cycles                FAIL at 22 and 21 cycles
bound credit check          mutant 13 by hand in every lane; an egress  all 11 runs fail, "drained with 3 of 4 result
(``bound-bench``)           that returns a credit to every lane; the    credits"; workload fails, "credit back with no
                            checker left out                            result outstanding"; "no credit check in
                                                                        u_lane0"
``flat_timing.tcl``         placed netlists without parasitics; the     "no parasitics"; 9,197 drivers without
                            lane SPEF given as the top's                parasitics, FAIL
``clock_report.tcl``        placed database without parasitics          "no parasitics", FAIL
``base_layers.py``          a small layout of kit cells with one cell   exit 1 for each, "moved: 1", "flipped: 1",
                            moved, flipped, removed (a fill cell) or    "removed: 1", "u_cell_1 sg13g2_nand2_1 ->
                            its master swapped, in DEF and GDS; a       sg13g2_nor2_1", base layers differ; exit 2,
                            GatPoly box in the GDS alone; a missing     "could not run", for the missing GDS, the
                            GDS, an unknown DEF keyword, a DEF cut      unknown keyword, the cut DEF and the map
                            short, a layer map without Metal3
==========================  ==========================================  ===============================================

The hold-buffer check could not be shown failing on a real over-repair,
because the router's hold repair stopped at its buffer limit first, so the
demonstration counts every repair buffer instead.

The base-layer check was also run on the release 3.1 layouts of the
clean-checkout build of 3641fdf, with ``make base-layers THREADS=2``. Two
byte-equal copies of that build passed at both levels (lane 67 s, top
204 s, under 1 GB). For the lane we streamed its DEF again with
``flow/gds.py`` and got a GDS equal byte for byte to the released one. A
copy of the DEF with a 6 um Metal2 stub added to net ``_00002_``, streamed
the same way, passed with this line (70 s)::

    PASS base layers of gsc_lane: 9 base layers and 67430 instances equal; metal changes on Metal2, 1 nets rerouted, 0 reconnected

A copy with ``_18903_`` turned from ``sg13g2_inv_2`` into
``sg13g2_buf_2`` failed (82 s)::

    FAIL base layers of gsc_lane: base layers differ: Activ.drawing GatPoly.drawing Cont.drawing; 1 instances differ in the DEF (0 added, 0 removed, 0 moved, 0 flipped, 0 resized, 1 swapped); metal changes on Metal1, 0 nets rerouted, 0 reconnected

The check does not test that the ECO's GDS was streamed from the ECO's
DEF. A metal shape in the GDS alone passes and is only listed. It compares
a text's string and place, not its size or orientation. Changes of PINS,
FILLS and VIAS are counted but do not fail. No metal-only ECO of the lane
or the top has been run through it yet.
