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
cells_added          200       118      10 registers of the previous pulse's length,
                                        logic, fanout and repair buffers
cells_removed        1,000     145      47 registers and their logic, 19 hold and
                                        repair buffers, 2 empty clock leaves
cells_moved          0         0        start cells locked
cells_resized        none      2        post-route repair
nets_rerouted        1,500     402
===================  ========  =======  ===============================================

Three of the removed registers and one of the added ones are not ours.
Synthesis now keeps bit 16 of one MAC operand word and drops bit 32 of
three others, which hold the same values, the opposite of 1.0's choice.
The frozen check cannot run on the top (see below), so its goals are
pending with a 'tool:' reason and the byte comparison stands in.

Before and after
----------------

@TABLE@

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
* The first frozen run listed ``FILLER_*`` as an exception. The check does
  not count fill cells, so the entry matched nothing and failed, and the
  exceptions are now the 145 removed cells of the change's report.

Not run
-------

@NOTRUN@
