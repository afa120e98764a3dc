Release 1.1: the warm-start change as an ECO
============================================

Release 1.1 changes one rule in the lane: a gate warm-starts only from the
same gate of the pulse just before (plan, Deterministic warm starts). We
made the change as a functional ECO on the released lane, the way it would
be done on a block that is already in a chip. Version 1.0 stays buildable as
it was, and ``make signoff`` now builds both releases from a clean checkout
and signs off all four configurations.

How the ECO runs
----------------

``make eco-sources`` copies version 1.0's RTL, testbench, model and cases
into ``build/eco/src`` and applies the patches in ``eco/``. The patched lane
is synthesized with the release script. The stage ``flow/netlist_change.tcl``
then starts from the released lane's routed and filled database:

1. It writes the released netlist and builds the target netlist from the
   new synthesis (``scripts/eco_target.py``). Every flop keeps the scan
   twin it has in the layout, the ten chains keep their order with the
   removed flops left out, and the scan outputs come from the chains' last
   flops.
2. The router's netlist change applies only what differs. Registers pair
   by name, the other nets are proved equal, and every cell and wire that
   still serves stays. Logic that no longer drives anything is removed.
3. Start cells are locked. The new cells are spread thinly over the free
   room near their logic by the global placer (target density 0.35) and
   legalized.
4. Each new flop goes into the chain of its nearest flop, ahead of it, and
   a new flop on a clock leaf that already drives eight sinks moves to the
   nearest leaf of the same clock with room.
5. Fill goes back into the rows, the touched nets are routed again
   (incremental global route, then detailed route), and the metal fill is
   redone.

The release's own post-route repair, final extraction, GDS and view stages
follow unchanged, on the ECO's folders. The top's released filled database
is timed with the new lane views by the same repair stage, which found
nothing to repair, so its final DEF and netlist equal the release's byte
for byte (``make eco-top-unchanged``).

Figures against the goals
-------------------------

The frozen check of the lane's sign-off counts the change against the
released final layout. The goals were set in the plan before the first ECO
run.

===================  ========  =======  ===============================================
Figure               Goal      Lane     Content
===================  ========  =======  ===============================================
cells_added          200       117      10 registers of the previous pulse's length,
                                        56 gates, 37 tie-low and 1 tie-high cells from the
                                        netlist change, 13 buffers from the repair
cells_removed        1,000     155      50 registers, 71 gates, 15 hold and 7 repair
                                        buffers, 2 clock leaves left without sinks and
                                        the 10 input buffers of the pulse-end pins
cells_moved          0         0        start cells locked
cells_resized        none      2        post-route repair
nets_rerouted        1,500     403
===================  ========  =======  ===============================================

Three of the removed registers are not ours. Synthesis now drops bit 32 of
three MAC operand words, which equal bits it keeps. It kept bit 16 of a
fourth word instead, which the netlist change found equal to a signal
already there and left out again.

The netlist change ties the outputs of the 37 removed registers that old
logic still reads (the pulse counters, the pulse numbers and the pin
registers of the pulse end) to 0, their reset value, with one tie cell
each, and keeps the logic behind them where it still serves. That logic
now computes constants, such as the old clear mask, which is always empty.
Removing it would need constant propagation on the routed netlist, which
neither the router nor OpenROAD offers, so it stays. Equivalence with the
patched RTL passes, and the cost is within the goals.
The frozen check cannot run on the top (see below), so its goals are
pending with a 'tool:' reason and the byte comparison stands in.

Before and after
----------------

Figures of the lane from the sign-off command and the flow's final
report, and of the top from the sign-off command, in the clean build of the
release. The top's layout is 1.0's, so only its timing with the new lane
views and its own checks could move.

=====================================  ===============  ===============
Figure                                 1.0              1.1
=====================================  ===============  ===============
Lane synthesis cells / registers       27,786 / 4,176   27,459 / 4,137
Lane logic cells (sign-off)            27,047           26,722
Lane instances with fill               82,772           82,921
Lane cell area                         603,907 um2      601,038 um2
Lane utilization at the start (own)    51.94%           51.94%
Lane setup / hold (sign-off)           +0.641 / +0.052  +0.640 / +0.052
Lane setup slow / hold fast (flow)     +0.521 / +0.060  +0.520 / +0.060
Lane hold buffers                      478, 0.76%       463, 0.74%
Lane IR drop                           0.12%            0.12%
Lane power (workload, typical)         27.13 mW         26.95 mW
Lane chains, longest                   418              418 (chain 0 at 393)
Lane clock insertion / spread, slow    1.438 / 0.228    1.438 / 0.231
Top setup / hold (sign-off)            +0.615 / +0.105  +0.615 / +0.105
Top hold buffers                       1.81%            1.81%
Top IR drop                            0.08%            0.08%
Flat timing setup (func, slow)         +0.421           +0.502
Flat timing hold (func, fast)          +0.060           +0.060
Top chains, longest                    424              424
Scan flush, 52 chains                  pass             pass
Four-state run, round trip             pass, 22 / 21    pass, 22 / 21
DRC, LVS                               clean            clean
Density, lowest (Metal2)               37.10%           37.18%
Census                                 clean            clean
=====================================  ===============  ===============

The worst flat path at the slow corner is the same in both releases, from
lane 0's register ``held_element[17]`` through the top to ``scan_out[14]``
in functional mode. It reads 81 ps better in 1.1. We did not trace why.

Verdicts
--------

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 423ea08
with an empty build folder took 107 minutes and gave::

    SIGNOFF PASS gsc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS wragby_gsc: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS gsc_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN wragby_gsc_eco (not signed off): 28 passed; open: mutants, frozen, goals; not applicable: rebuilt, faults, record

The 1.0 layouts of this build equal those of the 1.0 release byte for
byte, and an earlier clean build of the same inputs gave the same 1.1
layouts. With ``--release`` (``--out build/signoff_release/NAME``)::

    SIGNOFF PASS gsc_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL wragby_gsc_eco (not signed off): 29 passed; failed: mutants, frozen, goals; not applicable: rebuilt, faults

A release admits no open item, so the top cannot pass until its three are
closed. Lines of the sign-off reports (paths shortened)::

    gsc_lane_eco    PASS  frozen   6 of 6 items passed
                          note: placement: frozen.except allows 155 changes
    gsc_lane_eco    PASS  equiv    6 of 6 items passed
                          note: compared only with scan_en = 0
    gsc_lane_eco    PASS  mutants  2 of 2 items passed
    wragby_gsc_eco  OPEN  frozen   0 of 1 items passed
                          error run: frozen.start is the final layout itself
    wragby_gsc_eco  OPEN  mutants  1 of 2 items passed
                          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    wragby_gsc_eco  PASS  levels   1 of 1 items passed

Every own check of ``make signoff`` passed on both releases, and
``make eco-top-unchanged`` printed "the top's final layout and netlist
equal the release's". ``make handoff model-vs-layout`` (1.1, 34 files,
every group of the model within 3.1 ps of flat timing)
and ``make handoff-1.0 model-vs-layout-1.0`` passed on the same build.

What failed on the way
----------------------

* Given the plain synthesis netlist, the netlist change swapped all 4,126
  scan flops back to plain flops and removed the wiring of 9,234 nets. The
  target netlist with the released scan chains brought that down to 71
  changed register inputs and 240 nets.
* The first complete run left two clock leaves driving 13 and 12 sinks,
  over the fanout limit of 8, because the netlist change hung the new
  flops on their neighbours' leaf. The stage now moves such flops to the
  nearest leaf with room (up to 165 um away). Setup and hold of the lane
  did not move.
* The design review's finding W1 (CONTROL read when a gate starts) led to a
  version that takes CONTROL once per pulse: 384 registers in the snapshot
  ring and 6 at the start pointer, 1,569 new cells and 1,799 changed nets.
  It did not route as an ECO. Run 3 spread the new cells at density 0.62
  and left 212 gcell edges short of tracks (up to 192%), run 4 spread them
  at 0.35 and left 257 (194%), and run 5, a scratch copy of the stage,
  fenced the cluster into the free corner east of the 512x64 SRAM and left
  2,564 edges short (up to 1,339% inside the fence). The lane went back to
  the first version, and the plan and interface say when CONTROL may change.
* The frozen check at the top stops with "frozen.start is the final layout
  itself", because the top's final DEF equals the release's. The check and
  the top's ECO goals are pending with a 'tool:' reason.
* The first clean build left the input buffers of ``snap_end`` and
  ``snap_last`` driving nothing. Extraction gave their outputs no
  parasitics, so the own flat timing and clock reports failed on 40 and 10
  unannotated drivers. The stage now removes buffers that drive nothing,
  and the frozen exceptions list them.
* The own checks of the ECO first ran with the lane views and the top RTL
  overridden for the checks' sub-make. That changed the inputs of the 1.0
  top's stages, which were rebuilt with the ECO lane's views, and a flat
  run on the rebuilt top failed by 23 ps. The checks now override only
  their own variables, and the release build shows the 1.0 top unchanged.
* The first frozen run listed ``FILLER_*`` as an exception. The check does
  not count fill cells, so the entry matched nothing and failed, and the
  exceptions are now the 145 removed cells of the change's report.

Not run
-------

* Per-pulse CONTROL, which would lift the restriction of W1, did not
  route as an ECO and is not in 1.1.
* The 1.1 top has no frozen figures, because the check does not run on an
  unchanged layout. The byte comparison with 1.0 stands in.
* The typical hand-off model is not compared with the layout, and shift
  mode has no model.
* The old logic that the netlist change fed with constants was not removed
  (see above).
