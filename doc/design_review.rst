Design review findings
======================

The plan was reviewed before design work, and a second set of cases was
worked through it later. Each finding below was shown with a failing case,
and the plan was fixed without easing a requirement. The last column names
the test or run that covers the finding and its state in the clean rebuild
of commit f593a83.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - "32-bit I/Q" at the east port read as 32 bits in all, so samples
       above 16 bits were saturated.
     - serious
     - ``out_data[63:0]``, I in [63:32] and Q in [31:0]; 64-bit lane
       result.
     - Testbench compares all 64 bits with the model, with samples above
       16 bits in every case (passes).
   * - R2
     - Gates 0 to 8 and 503 to 511 trained on themselves or a guard gate
       when the window was shifted into the pulse.
     - serious
     - The 16 nearest gates inside the pulse and outside g-1..g+1.
     - Model assertion on every window, and full-pulse cases that cover
       gates 0 to 9 and 502 to 511 (passes).
   * - R3
     - A core reset between two beats misaligned every later snapshot,
       and a reset in mid-pulse left a short pulse that stalled the
       egress.
     - serious
     - Beats discarded until the first strobe after a reset, beat phase
       restarted at every strobe, the ending pulse's last gate sent to the
       lanes, short pulses defined.
     - Testbench runs with ``rst_n`` alone between beats and in mid-pulse,
       then a short pulse (passes).
   * - R4
     - Reset registers and registered test controls in the scan chains
       would reset the lanes during shift.
     - serious
     - Reset synchronizers and reset copies kept out of the chains and
       bypassed by ``test_mode``; ``scan_en`` and ``test_mode`` reach the
       lanes unregistered.
     - Scan shift simulation with an alternating flush on the routed
       netlists of both levels (``make checks``; passes).
   * - R5
     - Coefficients torn by a strobe during their writes, and old-pulse
       gates revalidating weights of the old direction.
     - serious
     - Shadow coefficients applied at a pulse start after a commit, a
       new-direction flag and a one-bit epoch per stored gate.
     - Testbench case with a direction change between back-to-back pulses
       and a strobe during the writes (passes).
   * - R6
     - ``reg_ack`` rose during a core reset for a write that the reset
       erased.
     - serious
     - Reworked by S6 below: the core reset clears the ``clk`` side of the
       handshake, and ``reg_ack`` changes only on ``reg_clk``.
     - Testbench runs with ``rst_n`` alone during a write and a read, then
       an access in the first cycle after the reset (passes).
   * - R7
     - 81 register-port signals could not pass the 25 um channel between
       lanes.
     - serious
     - Register port pins along the south edge, routed north on TopMetal1
       over the south lanes; the lane abstract blocks only its straps on
       TopMetal1.
     - Top global route and the floorplan check of pin sides and layers
       (both run; the register port routes over the south lanes on
       TopMetal1, and 3 tracks over the adjusted capacity remain on 3
       spine edges with free tracks).
   * - R8
     - A fifth MAC would add cells without shortening the pass.
     - serious
     - M = 5 only with a fourth iteration; the first synthesis count sets
       M against the estimate.
     - First-synthesis cell count per level with the schedule figures for
       the chosen M, in the runs record (recorded).
   * - R9
     - Scan flops raise the starting utilization from 52% to 58%, and
       sign-off's figure counts the SRAMs.
     - serious
     - Utilization defined with scan flops, over the lane core less SRAMs
       and halos, measured by the project's own script.
     - CI floorplan check, which prints the figure and fails above its
       bound (passes).
   * - R10
     - The ``in_data`` bit map ran off the bus.
     - minor
     - Channel c at bits 32(c mod 4)+31 : 32(c mod 4) of beat c/4.
     - Testbench channel-permutation case (passes).
   * - R11
     - State-memory traffic was undercounted, so one gate takes about 530
       cycles.
     - minor
     - Two gates overlapped, four slots for the pulse tail.
     - Workload figure ``gate_cycles`` with back-to-back full pulses
       (passes).
   * - R12
     - A source bursting after back-pressure could overrun the lanes.
     - minor
     - ``in_ready`` paces one snapshot per 120 cycles on average.
     - Testbench source offering snapshots back to back (passes).
   * - R13
     - TopMetal2 and Metal1 are both horizontal, so the top grid did not
       reach the spine cells.
     - minor
     - Metal1 rails and TopMetal1 straps in the spine under TopMetal2.
     - Sign-off grid and ir checks at the top (pass).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Direction A is committed, then software starts writing direction B
       into the shadow registers, and the pulse starts after four of the
       eight writes. The pulse would be steered with half of each.
     - serious
     - The commit copies the shadow registers into a pending bank in the
       cycle of the write; the pulse start loads the active bank from it.
     - Model and testbench case with a commit, partial shadow writes and
       a strobe before the rest (passes).
   * - S2
     - A source that marks gate 0 by sending its beat 0 in the strobe
       cycle would have that beat counted before the strobe, so every
       gate paired halves of two snapshots.
     - serious
     - A beat taken in the strobe cycle is beat 0 of gate 0; a half
       snapshot at the strobe is discarded and flagged.
     - Testbench cases with the strobe on beat 0 and between beats
       (passes).
   * - S3
     - After a 200-gate pulse and two direction changes, gate 400 found
       valid weights with a matching one-bit epoch from two directions
       back.
     - serious
     - At each pulse start the lanes clear the valid flags of gates above
       the ending pulse's last gate.
     - Model and testbench case: full pulse, short pulse, two commits,
       full pulse (passes).
   * - S4
     - A pulse of 12 gates gives gate 0 only nine candidates, so a
       sequencer waiting for 16 would stall the egress for good.
     - serious
     - A gate with fewer than 16 candidates emits its quiescent beam and
       invalidates its weights; pulses under 19 gates are defined.
     - Testbench pulses of 1, 18 and 19 gates (passes).
   * - S5
     - A cold start on an on-axis target quantizes q to zero, so alpha
       divides by zero.
     - serious
     - A zero numerator or denominator returns a zero step.
     - Directed case with small auxiliary channels, and the scalar unit's
       zero rule in the model (passes).
   * - S6
     - The raw core reset cleared ``reg_ack`` asynchronously while the
       ``reg_clk`` user was running, which can upset its flops.
     - serious
     - ``reg_ack`` changes only on ``reg_clk``; the core reset clears the
       ``clk`` side, and an acknowledge already crossing completes.
     - Testbench reset runs, and the sign-off crossings check of the
       handshake (both pass).

Review of the release 1.1 change
--------------------------------

The warm-start change of release 1.1 (plan, Deterministic warm starts) was
reviewed from the requirements, the plan and the RTL patch alone. The
review worked pulses of 1, 2, 7, 18 to 24, 127, 128 and 512 gates,
direction changes back to back and inside a pulse, a COMMIT inside a pulse,
a core reset mid-pulse and empty pulses through the rule and the patched
RTL, on paper and in a scratch testbench that compared every gate's warm
load with the rule at three snapshot spacings (100, 120 and 200 cycles).
It found no case where the RTL departs from the rule with CONTROL held,
and no gate that loaded before the same gate of the previous pulse had
stored its weights.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - CONTROL is read when a gate starts, and a gate can wait several
       hundred cycles for a free slot. Pulses of 36, 36 and 36 gates with
       WARM_EN cleared early in the third pulse: gates 27 to 31 of the
       second pulse started warm and gates 32 to 35, which waited for
       slots, started cold.
     - major
     - The rule holds while CONTROL is unchanged. The plan and the
       interface state when software may change it (no gate waiting to
       start). Taking CONTROL per pulse in the lane was built (384 ring
       registers and 6 more) and did not route as an ECO of the released
       lane, so it is left for a full rebuild. Listed open.
     - The model refuses a CONTROL change while a gate may start, and
       every case keeps to that (case ``control``, passes). Three ECO
       runs of the per-pulse version overflowed global routing (runs 3
       to 5 of the release 1.1 record).
   * - W2
     - The rule did not say that a gate without a training set, or with
       ADAPT_EN at 0, keeps its quiescent beam. Pulses of 19 then 18
       gates: gate 5 of the second pulse met all four conditions.
     - minor
     - Rule text: such gates emit the quiescent beam whatever the rule
       gives, as in Training set.
     - Exact checks of case ``late_gates`` with the pairs (19, 18) and
       (24, 18) (release 1.1 bench).
   * - W3
     - The plan's example claimed gates 6 to 35 of a 36-gate pulse
       followed by a one-gate pulse could start late. Only gates 27 to 35
       wait for the pulse's end. In version 1.0 runs of 36, 36, 1, 36 only
       gates 32 to 35 started cold at spacings of 100 and 120 cycles, and
       none at 200.
     - minor
     - Example corrected to gates 27 to 35.
     - Load pairs of case ``late_gates`` (release 1.1 bench).
   * - W4
     - Register figures did not agree: 47 removed and 10 added give 37
       fewer, synthesis gave 39 fewer.
     - minor
     - Plan gives the two registers that synthesis chose differently
       (bits of MAC operand words that hold equal values).
     - Register records of both syntheses.
   * - W5
     - ``snap_end`` and ``snap_last`` are no longer read in the lane, so
       the top's pulse-end tags drive nothing that is used.
     - note
     - The lane keeps the pins so that its outline, pins and the top
       stay as released. Sign-off lists them as unread inputs with the
       reason. The top's timing of those pins has no endpoint.
     - Structure check of the release 1.1 lane sign-off (passes with the
       listed inputs).

Review of the release 2.0 change
--------------------------------

The area and power recovery of release 2.0 (plan, Area and power recovery)
was reviewed from the requirements, the plan and the change to the RTL,
constraints and flow alone, against the budgets that it could break. The
review found no fault. What it worked through:

* Multiplier paths at the slow corner, from the flow's reports and its own
  timing run of the lane's final netlist: lane MAC multiplier ``u_s``
  +0.529 ns (1.0 had +0.64), ``u_a`` +0.690, vector unit +0.676, output
  unit +0.696, top steering with pre-adders +0.318, top worst +0.278 ns.
  400,000 random and corner operand sets through ``complex_multiply`` in
  both forms matched the exact product.
* Hold at the SRAM pins: worst +0.059 ns at the fast corner (snapshot
  store), with the SRAMs clocked 0.5 ns ahead of the registers. The read
  data registers, now loaded only the cycle after a read, hold what 1.1
  held, because the SRAM's output changes only on a read.
* Clock gates in scan shift and at reset: the scan flush passes on every
  chain of both levels, the four-state run passes, every gated register
  with an asynchronous reset keeps it and its gate opens during reset, and
  the synchronous clears of 1.1 lie inside the new enables.
* Round trip and gate interval: alpha 22 and beta 21 cycles (limit 24),
  samples 119.46 cycles apart on the workload, as in 1.1.
* The removals the plan argues (valid and epoch flags, widths, gate
  numbers without lane bits, egress gate bits, one broadcast copy per lane
  pair): port traces of 1.1 and 2.0, recorded every cycle on all 11
  testbench runs, are byte for byte identical.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - V1
     - No fault. A mutant that removes the reset of one group of the
       snapshot store's pulse-start flags survived the review's own mutant
       draw, because no case holds a stale pulse-start flag across a core
       reset.
     - risk (test)
     - The RTL resets the flags. A case with a core reset after a pulse
       whose start lies in ring slots 48 to 55 would cover it. Not added,
       because the cases are those of release 1.1.
     - The sign-off mutant draws of both levels pass without it (lane 26
       of 30, top 27 of 30 at the 2.0 RTL).
   * - V2
     - No fault. A mutant that inverts one bit of the new-direction ring
       flags survived in the review's draw, because only some ring slots
       start a new-direction pulse in the cases.
     - risk (test)
     - As V1: a direction case with a new-direction start in every ring
       slot would cover it.
     - As V1.

Review of the release 2.1 change
--------------------------------

The per-pulse CONTROL change of release 2.1 (plan, Per-pulse CONTROL) was
reviewed from the requirements, the plan and the patch alone, with the 2.0
and 2.1 RTL to simulate. Scratch testbenches of the whole top drove random
CONTROL writes with lanes held back on purpose, so that snapshots in flight
reached the limit of 32 in every run, and compared 2.0 and 2.1 on the same
stimulus. At 8,233 gate starts of pulses of 18 or more gates, every lane
held the value its pulse took, and a copy of the lane with its pin
registers always open gave 14 mismatches. Nothing was synthesized or timed
in the review, and the model beyond the patch was not read.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or disposition
     - Covered by
   * - X1
     - The interface still gave the warm-start condition with ADAPT_EN
       as read when the gate started. A pulse that took ADAPT_EN = 1 and
       then saw it cleared before its gate 30 started still trains gate
       30, so gate 30 of the next pulse starts warm.
     - fault (text)
     - The interface and the plan give ADAPT_EN by the value the pulse
       took.
     - Case ``control_random`` (ADAPT_EN writes while gates wait), and
       the bound check below.
   * - X2
     - "Software that kept the 2.0 rule sees 2.0's outputs" holds only if
       a write counts once ``reg_ack`` has risen. A write requested while
       beat 0 of gate 17 transfers is served after the take and misses
       the pulse in 2.1, where 2.0 gates read it. With writes acknowledged
       before that beat, 2.0 and 2.1 gave identical outputs on three
       seeds of 60 pulses (314 to 432 writes).
     - risk
     - The interface names ``reg_ack`` before beat 1 of gate 17 as the
       point, and says a request still waiting may land on either side.
     - The 34 cases of 2.0, regenerated byte for byte by the 2.1 model,
       pass on the 2.1 RTL (bench, 11 runs).
   * - X3
     - The model no longer refuses any CONTROL write, so it gives one
       answer for a write served within a few cycles of a take, where the
       RTL can give either.
     - risk
     - The cases order every access against the beats by the generator's
       64-cycle rule, and the take sweep accepts either outcome for the
       pulse it meets, with the same-cycle outcome asserted in the
       register file.
     - Cases ``control_take`` and ``control_random``, ``make meetings``.
   * - X4
     - No fault. The held copy rests on the flight limit with a margin of
       one snapshot (15 waiting gates and 18 of the next pulse against 32),
       and nothing in the RTL guarded it.
     - note
     - The ingress stops elaboration when the flight limit no longer
       leaves that margin and asserts the limit. A check bound into the
       top compares every gate start with the value its pulse took.
     - ``make bound-bench``: every gate start checked in all runs (6,482
       on the 34 cases alone), all equal; with the lane's pin registers
       never reloading, the control run fails it. The hold itself is
       tested on a lane of the testbench's own, held back by its result
       credits (run ``lane_hold``), which fails with the hold left open.
   * - X5
     - No fault. The pin registers load once more at the edge that starts
       the first gate, which the plan did not say.
     - note
     - Plan text corrected.
     - As X4.
   * - X6
     - No fault. A write served in the take cycle reaches the next pulse,
       and a CONTROL read returns the written register, never the copy.
     - note
     - None.
     - Case ``control_take`` and its same-cycle assertion.
   * - X7
     - The taken copy's clock gate does not open during reset, so with a
       reset held low from time zero the copy stays unknown in four-state
       simulation until the first take. The outputs do not change, since
       every gate that reads the copy starts after a take.
     - risk (simulation)
     - Kept as the register file's other gated banks have been since 2.0.
       The asynchronous reset sets the copy whenever the reset has an
       edge, as in every bench and in silicon.
     - The four-state reset run of ``make checks`` (passes).
   * - X8
     - The plan said a write cut off by the port reset was either served
       or never reached the core. A write can still be served up to two
       ``clk`` cycles after ``reg_rst_n`` falls, without an acknowledge.
     - risk (text)
     - Plan text corrected. The behaviour is that of 2.0.
     - Case ``control_resets``.
   * - X9
     - A CONTROL write requested during a core reset is served once the
       reset ends, so the first pulse takes the written value, not 0x3.
     - risk (text)
     - Behaviour of 2.0, now stated in the interface. The port gives no
       acknowledge while the core is in reset.
     - Cases ``core_reset`` and ``control_resets``.
   * - X10
     - No fault found by reading. No budget path is lengthened. The lane's
       ``cfg_`` capture registers now hang off a clock gate.
     - note
     - None.
     - Lane and top sign-off timing of 2.1 (slack, constrained and
       clock groups pass).
   * - X11
     - No fault. Both new clock gates take ``scan_en`` as test enable, the
       copy and the lane's pin registers keep their resets, and the top
       gains 7 flops.
     - note
     - None.
     - Scan flush of ``make checks`` on every chain of both levels.
   * - X12
     - No fault. The delay ring reads the same words for pointer values 0
       to 9 and words 8 and 9 for 10 to 15.
     - note
     - None.
     - ``make equivalence-lane`` with X free (passes in 28 s).
   * - X13
     - No fault. Pulses of 17 gates or fewer take nothing, and their gates
       have no training set, so neither the model's fallback nor the lanes'
       held value changes a sample.
     - note
     - None.
     - Cases ``short_pulses`` and ``late_gates``.

The 2.1 cases add the two tests that the 2.0 review asked for (V1 and V2,
cases ``ring_reset`` and ``direction_slots``). ``direction_slots`` catches
an inverted new-direction flag in a scratch lane. ``ring_reset`` cannot
catch a lost reset of the flags, because a slot's flags are written by the
snapshot that arrives in it before any read, so V1 stays without a port
test (run record Cases for per-pulse CONTROL).

Review of the release 3.0 change
--------------------------------

The 144 MHz grade (plan, Speed grade 3.0) was reviewed from the
requirements, the plan and the patch from 2.1 alone, with the budgets
recomputed from the figures the plan gives. Nothing was simulated or timed
in the review. It found no fault in the SRAM budgets (the 6.36 ns window,
-0.21 and +6.73 ns for the weight store, +1.13 ns for the ring and the
vector state, 5.22 and 6.19 ns into the pins), the cycle budget, the 60/40
lane split, the setup 2 and hold 1 values, the load program's steps or the
round trip, which nothing on its path changes. Y2 and Y7 were then settled
by the 3.0 layouts, the others by the runs named below (run record Speed
grade 3.0).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or disposition
     - Covered by
   * - Y1
     - The requirements give the ingress and ``in_ready`` 5.4 ns because
       the channelizer sits across the die, a wire delay that does not
       shrink with the clock. The 3.0 limits keep 65% of the period,
       4.51 ns, which leaves the chip 0.89 ns less outside the block.
     - major (open)
     - The 3.0 request and its locked limits give 65% (4.51 ns), and the
       block is closed to them. At 5.4 ns the capture would have 1.54 ns
       inside, which the present ingress does not meet. The integration
       notes state the 144 MHz ingress budget, and the README lists the
       point for the chip team to confirm.
     - Sign-off slack at 4.51 ns (run record Speed grade 3.0, Ingress).
   * - Y2
     - The scan outputs have half a cycle (3.47 ns) to the east ports in
       the functional mode, and a west lane's output reaches its edge
       1.5 to 1.7 ns after the top's clock. By the plan's own wire figures
       the slack lies between +0.32 and -0.38 ns.
     - major (risk)
     - The first 3.0 top missed by 0.065 ns on ``scan_out[15]`` from
       lane 0, while repair spent itself on the flow-only ``scan_en``
       paths. With those left out of the flow's setup repair the path met.
     - Top layouts of the run record Speed grade 3.0 and sign-off slack.
   * - Y3
     - The bound-bench rule could pass with nothing checked: the reads
       counted were summed over all lanes and never required, and the
       load check counted nothing, so cold loads only would pass.
     - major
     - Each check now prints its count with its instance, and
       ``make bound-bench`` fails unless every lane checked reads and
       start weights over the runs together. The simulator ends a run
       with an error on any failed assertion, which fails the rule.
     - ``make bound-bench`` (run record Seen-failing checks on 3.0).
   * - Y4
     - A MAC grant of the state port during a start-weight load would
       break its fixed step schedule and the idle cycle after each read.
     - major (risk)
     - No fault: the sequencer grants the port only while the vector unit
       is neither started nor busy. An assertion now states it.
     - ``no_grant_in_load`` in ``make bound-bench``, seen failing on a
       sequencer copy that grants while the unit is busy.
   * - Y5
     - The idle check read the wrapper's request pins, not the array's
       enables, and the zero-delay memory model gives the same data at
       both edges, so a wrapper that loads at the first edge passes at the
       ports and survives sign-off's mutant draw, which runs without the
       bound checks.
     - minor
     - The idle check and the read count now use the array's ``A_MEN`` and
       ``A_REN``. A model that turns the array output unknown for the
       first cycle was not built, so the weakness against sign-off's draw
       stays listed.
     - ``make bound-bench``. README, open items.
   * - Y6
     - The multicycle path names only ``-through A_DOUT``, and nothing
       showed that only the wrapper's 64 registers are reached.
     - minor
     - No change: setup and hold paths through ``A_DOUT[*]`` end at
       exactly the 64 ``read_data`` registers of the wrapper and nowhere
       else.
     - Timing query on the routed lane (run record Speed grade 3.0).
   * - Y7
     - "Neither multiplier gains a stage" was shown on a lane netlist
       whose synthesis had relaxed the clock.
     - minor
     - The lane synthesized at the full 6.944 ns placed at +0.596 ns and
       routed at +0.293 ns, with the MAC product and the vector unit's
       multiplier among the worst paths.
     - Lane layouts of the run record Speed grade 3.0.
   * - Y8
     - "The four cycles come out of idle time" rested on the scalar
       unit's busy figure, not on the vector unit's.
     - minor
     - Text mended: the plan now gives what the load delays and that the
       workload run keeps its gate interval.
     - Bench run ``test=workload`` (``bench_gate_cycles`` 120).
   * - Y9
     - The cost estimate mixed bases (1.1% of synthesis area against
       1.5% of layout area) and did not add 2.1's 10% for layout.
     - minor
     - Text mended to name each base. The goals stand as set before the
       first layout.
     - Goals in sign-off.
   * - Y10
     - The wrapper's two read stages have no reset and only the first is
       held by ``test_mode``.
     - note
     - No hazard: reads stop in reset and a reset lasts more than two
       cycles, and in shift mode the array is disabled.
     - Four-state run (``make control-x``) and scan flush.
   * - Y11
     - Small mismatches of text: 6.6 against 6.73 ns, the two hold-time
       ranges, "two assertions", 2.92 against 2.93 ns.
     - note
     - Plan text mended. The RTL comment's 6.4 to 6.6 ns is the access
       time at the layout's loads and stays with the frozen RTL.
     - None.

Open findings
-------------

These were found with the RTL frozen. Version 1.0's RTL was not changed,
and the interface gives its behaviour as it is. Release 1.1 fixes O1 and O2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - O1
     - The plan limited late cold starts to the last gates of a pulse
       followed by one of one to seven gates. Pulses of 19 to 24 gates
       followed by pulses of 18 to 22 gates also lost warm starts at
       gates 17 and 18 of the second pulse, because the weight write of
       the first pulse landed after the next pulse start and was written
       invalid. The changed weights then carry on into every later warm
       start of the same gate.
     - minor
     - Fixed in release 1.1 by the warm-start rule (plan, Deterministic
       warm starts). Version 1.0 is not changed, and the interface gives
       its late gates beside the rule.
     - Release 1.1 bench with every sample exact: case ``late_gates``
       with the 21 pulse pairs that lost warm starts in 1.0, each followed
       by a third pulse, and every other case (``make eco-bench`` passes).
       The 1.0 RTL misses 64 of the pairs' 2,619 samples
       (``make eco-bench-1.0``; run record Deterministic warm starts in
       the release 1.1 bench).
   * - O2
     - Version 1.0 also starts load gates cold after a following pulse of
       8 or 9 gates, beyond the interface's bound of 1 to 7. Pulses of 21,
       25, 41, 33 and 8 gates, then one snapshot: gate 32 of the 33-gate
       pulse started cold, and 1.0's model does not list that outcome.
     - minor
     - Fixed in release 1.1, whose rule has no load kind. Version 1.0 is
       not changed, and the interface notes the case.
     - Found by random pulse sequences, 3 of 500 (run record Mutants,
       Found on the way). Case ``late_gates`` now begins with this
       sequence and two more from those runs, (33, 29, 25, 33, 31, 8) and
       (21, 25, 26, 41, 30, 9), and run ``test=short_pulses`` of the
       release 1.1 bench checks every sample exactly (``make eco-bench``
       passes). The 1.0 RTL misses the load gate of each sequence and no
       other sample of them (``make eco-bench-1.0``; run record
       Deterministic warm starts in the release 1.1 bench).

Review of the release 3.1 change
--------------------------------

The power recovery (plan, Power recovery (release 3.1)) was reviewed from
the requirements, the plan and the RTL patch from 3.0 alone. Nothing was
simulated or timed in the review. It found no fault in the enables it
could see, the ``s12_fresh`` flag, the pin registers' load edges, the
round trip (no cycle is added) or the shift mode (every new gate is held
open by ``scan_en``), and the plan's arithmetic for changes 1 to 3 held.
The findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix or disposition
     - Covered by
   * - Z1
     - The first s12 operand gate sat behind the MAC pipeline gate, so
       the operand registers were one gate deeper than the rest of the
       multiplier. Every multiplier path of the second MAC would launch
       late, and ``u_s12`` to ``b_real_q`` would lose the gate delay of
       hold, with no delay cell to repair it.
     - major
     - Fixed before any layout: the gate hangs on ``clk`` beside the
       pipeline gate with enable ``advance`` and the s12 flag, and the
       flag moves to the pipeline clock.
     - Lane sign-off timing in both modes (run record Power recovery
       3.1) and the mutant runs H10 and H22.
   * - Z2
     - The exactness of each enable rests on the 3.0 next-state logic,
       and no run compared the two. The lane equivalence check has the
       same gate on both sides, and the top bench never moves
       ``snap_data`` while ``snap_valid`` is low.
     - minor
     - ``make gate-hold`` binds every 3.1 enable as a hold condition
       into the 3.0 RTL, and ``make pin-data`` runs shadow lanes whose
       data pins are unknown while invalid. The first found that the
       s12 operand gate, closed in reset, kept older operands than 3.0
       across a core reset, so that gate now opens in reset.
     - ``make gate-hold`` (nine checks, 12 runs) and ``make pin-data``
       (12 runs, 1.44 million cycles a lane), each seen failing once
       (run record Power recovery 3.1).
   * - Z3
     - The plan said every new gate opens in reset. The pin data gates
       do not, so those registers are unknown until their first load.
     - minor
     - Plan corrected. Nothing reads them before their valid.
     - ``make pin-data`` and the four-state run.
   * - Z4
     - ``snap_valid`` and ``srsp_valid`` now end at gate enables whose
       clock arrives early, so about 2.3 ns of their 2.78 ns remain, and
       the lane's timing view must carry the gating check.
     - minor
     - Plan corrected.
     - Lane sign-off port budgets, ``make model-vs-layout`` and flat
       timing.
   * - Z5
     - Change 5 was counted at 71 flops (74 in the patch), the plan
       said no top bank idles over 0.06 mW beside a 0.36 mW sum, and the
       estimate with change 4 was not updated for change 5.
     - minor
     - Plan corrected (74 flops, about 72.1 mW with both).
     - ``make breakdown-power`` on 3.1.
   * - Z6
     - Change 5 claimed no area, but only the expected gate loses an
       enable multiplexer.
     - minor
     - Estimate set to +120 um2.
     - Top cell area after layout.
   * - Z7
     - The estimates left out the new gates' own clock load, and
       ``s12_fresh`` was a new flop on the free clock.
     - minor
     - ``s12_fresh`` moved to the pipeline clock. Savings are measured
       net of the gates.
     - ``make breakdown-power`` on 3.1.
   * - Z8
     - The plan's timing section did not cover change 5, whose egress
       gate takes all four lanes' ``res_valid``.
     - minor
     - Plan corrected.
     - Top sign-off timing.
   * - Z9
     - Change 3 touches only the two-MAC build, and the plan did not
       say which build is made.
     - none
     - Plan states ``MACS_PER_LANE`` 2.
     - None needed.
   * - Z10
     - The weight-store comment fix came in the same commit as the
       change, and the multiplier had unused ports in its first form.
     - none
     - The ports went with Z1. The comment fix is listed in the commit
       message.
     - None needed.

Review of the release 3.2 change
--------------------------------

The spare cells, the metal-only ECO stage, the drill and the base-layer
check (plan, Spare cells and metal-only ECOs (release 3.2)) were reviewed
from the requirements, the plan and the patch alone, before the top's
clock-balance change existed. Nothing was run in the review. Its 26
findings and their state at the end of the 3.2 work:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Id
     - Finding
     - State
   * - S1
     - The stage checks the reach on island centres before siting them.
     - Partly closed. The stage still measures island centres, and ``make spares-lane spares-top`` measures the sited islands on the final DEF, which failed once at the top (155.6 um) and led to the lane-pin reach points. CI now runs the same check on the lane's placed DEF after ``make place-lane`` (``make spares-lane-placed``, a few seconds). It passed on the working build (36 islands, farthest cell 137.7 um) and failed with the reach cut to 100 um (2,567 cells beyond). The top is not placed in CI, so its placed reach is still seen only in the full build.
   * - S2
     - Siting ignores fixed cells other than islands and fence regions.
     - Open. No fixed standard cells lie in the rows at that stage in either level, and ``check_placement`` in the placed stage passed at both levels.
   * - S3
     - Island x is snapped from x = 0, not from the row origin.
     - Open. Both cores start on a site multiple (4.80 um), so every island lies on sites. Sign-off's placement check passed.
   * - S4
     - The 4.8 um keep-out between islands holds only along x.
     - Open. The plan's wording is wider than the code.
   * - S5
     - The tile rule counts the whole island height, not half.
     - Plan corrected to say what the code does.
   * - S6
     - The lane sits at the edge between reach and share, and the tile loop has no cap.
     - Open. The lane's target was 35 and the reach tiles gave 36.
   * - S7
     - The stage and the check reach different sets of cells.
     - Partly closed: the top's stage now counts the lane pins, where the later diodes and buffers go. The check counts every core cell of the final DEF, which is the stricter side.
   * - S8
     - The check takes the mix from the DEF, so a type removed everywhere passes.
     - Fixed. The check holds every island to the level's set mix and the layout to the island and cell counts of the placement stage's report, and holds every spare tie to the fanout limit of 8. ``make test-spares`` shows it failing on a copy of the lane without any buf_2 spare, one without a whole island and one with a tie serving 14 inputs, and ``make spares-lane spares-top`` pass on the working build (36 and 43 islands).
   * - S9
     - Nothing shows that the router changed only the touched nets.
     - Fixed. Given the ECO stage's report, the base-layer check fails on every net rerouted, reconnected, added or removed that the stage did not touch. The freed spare ties are among the touched nets. ``make test-base-layers`` shows it failing on a copy with an untouched net rerouted and passing when that net is listed, and a report without its net count cannot be read. ``make drill-base-layers`` passes the stage's report. Run with those arguments on the working build's drill layout, the check passed (19 nets touched, 8 of them spare ties, none changed outside them).
   * - S10
     - No check of drivers and loads on the touched nets.
     - Fixed. Before routing, the stage requires exactly one driver and at least one load on every touched net except the freed ties. ``make test-metal-eco`` shows it stopping on a change that gives a net a second driver and on one that leaves a new net without a load. The drill passes it (19 nets touched).
   * - S11
     - The ECO stage saves before its verdict, and slack does not fail it.
     - Fixed. The stage fails on negative setup or hold slack at any repair corner and writes its database, DEF, netlist and parasitics only after a passing verdict. ``make test-metal-eco`` runs the drill's change on a 6.5 ns clock, which fails at -0.159 ns setup at slow and leaves no output. The drill itself passes (setup +0.285 ns, hold +0.073 ns, worst corners).
   * - S12
     - ECO timing scope and parasitics are not shown.
     - Open. Sign-off's parasitics and slack checks passed on the drill's layout from its own extraction.
   * - S13
     - The spare flop is chosen by the centroid of all its nets, not by its clock leaf.
     - Open. On the drill the flop lies 19 um from its nets and hold is +0.309 ns.
   * - S14
     - Metal fill of the whole lane is redone.
     - Open. Most of the drill's metal difference is fill (run record Spare cells and the metal-only ECO drill).
   * - S15
     - The base-layer check does not hold the GDS to the DEF.
     - Fixed. The check fails when the DEF shows rerouted nets and no metal or via layer differs in the GDS, or the reverse. ``make test-base-layers`` covers both cases, and ``make drill-base-layers`` still passes on the drill (14 nets rerouted, metal changes on Via1 to Metal5).
   * - S16
     - The base GDS is streamed again from the current build.
     - Open.
   * - S17
     - Pin and special-net changes are reported but never fail.
     - Fixed for pins. A moved, added or removed pin, or one on another layer, fails the check, and ``make test-base-layers`` shows it failing on a moved pin. Special nets, fill, blockages, regions, rows and tracks are still listed only, under a heading that says they are not judged. The drill keeps all 260 pins.
   * - S18
     - The drill test lacks a new direction without valid and consecutive framing beats, and accepts any failure on the release netlist.
     - Fixed: both cases added, and the release netlist must fail by missing all five flags.
   * - S19
     - Exit code 1 alone is taken as a difference.
     - Fixed: the verdict line is required as well.
   * - S20
     - A used spare keeps its name and stays outside the chains.
     - Open. The drill's flop is not scanned.
   * - S21
     - Tied spare flops may read as unclocked registers.
     - Closed by runs: sign-off's constrained check passed at both levels with the spares.
   * - S22
     - The cost of clocking the spares was off by about 37 times.
     - Plan corrected to 0.35 mW a lane.
   * - S23
     - The text names a21o while the mix holds a21oi.
     - Plan corrected: the island holds the inverting form, which serves both polarities with the island's inverter.
   * - S24
     - Spares against the starting utilization, and the top's island estimate.
     - Partly closed. The top's reach margin at siting fell from 25 to 10 um, since 13 of the 14 islands added at 25 um served cells already within 150 um. The top now has 43 islands against the estimate of 40 and meets its area goal (run record Clock balance 3.2). Whether the spares count against the 52% starting utilization is still not stated in the plan.
   * - S25
     - The reach is Euclidean and counts one cell of a type.
     - Open.
   * - S26
     - A metal-only change cannot add an antenna diode.
     - Open. The drill's nets passed the antenna check.
