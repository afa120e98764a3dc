Wragby-GSC design plan
======================

Wragby-GSC is the adaptive generalized sidelobe canceller of one polarization
of a weather-radar receive beamformer. Eight subarray channels arrive as
16-bit I/Q snapshots, one per 150 m range gate, 512 gates per pulse. The top
steers each snapshot to the look direction, forms the quiescent beam d and
seven blocked auxiliary channels u0 to u6, and broadcasts the blocked
snapshot to four lane partitions. Lane n owns the gates with gate mod 4 = n.
For each of its gates a lane solves the weights w that minimize the residual
power over 16 neighbouring training gates, by conjugate-gradient (CG)
iterations warm-started from the same gate of the previous pulse, and emits
the cancelled sample y = d - w^H u. The block runs at 144 MHz (release 3.0;
release 2.1 serves 120 MHz) in IHP SG13G2, on the approved cell list.

This document is the specification. Ports, transfers and registers are in
the interface document. A bit-accurate reference model in ``model/`` follows
this text and generates the test cases.

Data flow
---------

A snapshot arrives every 120 core cycles (1.2 MS/s at the 144 MHz ADC clock)
as two 128-bit beats. The ingress captures the beats at the pins, assembles
the snapshot and numbers it within its pulse. The steering unit multiplies
each channel by its complex coefficient with one shared pipelined multiplier,
eight channels in eight cycles. The blocking unit forms d and u0 to u6, and
the broadcast unit sends the four 64-bit words of the blocked snapshot to all
four lanes, which store it in their snapshot ring.

Each lane keeps a ring of the 64 most recent blocked snapshots in its 256x64
SRAM. When the training set of one of its gates is complete, the lane runs a
warm-start pass and two CG iterations on its MAC array, asks the scalar
unit at the top for each step size, forms the cancelled sample and sends it
to the top. The egress emits the samples of the four lanes in gate order.

Numeric formats
---------------

All values are two's complement integers. ``X >>> n`` is an arithmetic shift
right (rounding toward minus infinity), ``sat16`` clamps to
[-32768, 32767], ``sat12`` to [-2048, 2047], and ``X12`` of a 16-bit value X
is ``X >>> 4``, the top 12 bits, taken on I and Q alike. A complex value has
16-bit I and Q unless said otherwise.

================  ==========================================================
Quantity          Format
================  ==========================================================
channel x_c       16-bit I and Q from the port
coefficient a_c   16-bit I and Q, Q1.14 (16384 is 1.0)
steered z_c       16-bit I and Q
d, u0..u6         16-bit I and Q, four per 64-bit word
MAC operands      12-bit I and Q (``X12``)
w, r, p, q        16-bit I and Q per element, seven elements each
inner products    32-bit, non-negative
step              12-bit unsigned mantissa m, 6-bit exponent e:
                  step = m * 2^(e - 11)
sample y          32-bit I and Q, 8 fraction bits over d
================  ==========================================================

Steering and blocking
~~~~~~~~~~~~~~~~~~~~~

For each channel c, with x = x_c and a = a_c::

    zI = sat16((xI*aI - xQ*aQ + 2^13) >>> 14)
    zQ = sat16((xI*aQ + xQ*aI + 2^13) >>> 14)

The blocked snapshot is::

    d  = sat16((z0 + z1 + ... + z7 + 4) >>> 3)        on I and Q
    ui = sat16((zi - z(i+1) + 1) >>> 1)   for i = 0..6, on I and Q

The reset coefficient 1.0 passes every channel unchanged.

Training set
~~~~~~~~~~~~

Gate g of a pulse whose last gate is L trains on the 16 gates nearest to g
that lie inside the pulse and outside g-1..g+1. With ``lower = max(0, g-1)``
and ``upper = max(0, L-g-1)`` candidates on either side:

* If ``lower + upper < 16`` the gate has no training set. It emits its
  quiescent beam (w = 0) and its stored weights are marked invalid. Every
  gate of a pulse shorter than 18 gates is such a gate, and so is every gate
  when CONTROL.ADAPT_EN is 0. In an 18-gate pulse only gates 0 and 17 have
  a training set, and from 19 gates on every gate has one.
* Otherwise ``nlo = min(lower, max(8, 16 - upper))`` and ``nhi = 16 - nlo``,
  and the training gates are g-1-nlo .. g-2 and g+2 .. g+1+nhi. In the
  middle of a pulse that is g-9..g-2 and g+2..g+9; gate 0 takes 2..17 and
  gate 511 of a full pulse 494..509.

A lane starts gate g once the pulse has ended (L is known) or once the
snapshot of gate g+1+nhi, computed with L = 511, has arrived. The latest
snapshot that any gate waits for is g+9, or gate 18 for gates 0 to 9.

Gate processing
~~~~~~~~~~~~~~~

The numbers below are exact, so the order in which a lane accumulates does
not change the result. U_k,i is element i of the blocked snapshot of training
gate k (u0..u6), D_k its beam, and sums over k run over the 16 training
gates. ``Ld`` is CONTROL.DIAG_LOAD as the gate's pulse took it (Per-pulse
CONTROL).

1. Start weights. If the pulse's WARM_EN is 1 and the gate's stored weights are
   valid with the direction epoch of the gate's pulse, W is the stored
   vector. Otherwise W = 0.

2. Warm-start pass. For each training gate k::

       s      = (conj(D12_k) << 9) - sum_i conj(U12_k,i) * W12_i
       s12    = sat12(s >>> 9)                    on I and Q
       acc_i += U12_k,i * s12                     (complex, exact)

   then ``R_i = sat16((acc_i >>> 10) - diag(W_i, Ld))`` and P = R, where
   ``diag(X, Ld)`` is 0 for Ld = 0 and ``X >>> Ld`` otherwise, and
   ``diag3(X, Ld)`` is 0 for Ld = 0 and ``X >>> (Ld + 3)`` otherwise.
   ``num = sum_i (R12_i.I^2 + R12_i.Q^2)``.

3. Two iterations at MACS_PER_LANE = 2 (three at 3 and 4). CG pass::

       s      = sum_i conj(U12_k,i) * P12_i
       s12    = sat12(s >>> 12)
       acc_i += U12_k,i * s12

   then ``Q_i = sat16((acc_i >>> 10) + diag3(P_i, Ld))`` and
   ``den = max(0, sum_i (P12_i.I * Q12_i.I + P12_i.Q * Q12_i.Q))``.
   The scalar unit returns alpha = step(num, den). Then, on I and Q::

       W_i = sat16(W_i + apply(alpha, P_i, 14))
       R_i = sat16(R_i - apply(alpha, Q_i, 11))

   Except after the last iteration, ``num' = sum_i |R12_i|^2`` as above,
   beta = step(num', num), ``P_i = sat16(R_i + apply(beta, P_i, 11))`` and
   num = num'.

   ``apply((m, e), X, c)`` multiplies m by X (a 29-bit product) and shifts
   by ``sh = c - e``. For sh > 0 it is ``(m*X + 2^(sh-1)) >>> sh``; for
   sh <= 0 it is ``m*X << -sh``. Either way the result is clamped to
   [-2^17, 2^17 - 1] before it is added.

4. Sample. With the gate's own beam D and channels U at full 16 bits::

       t = (D << 13) - sum_i conj(W_i) * U_i
       y = (t + 16) >>> 5                         on I and Q, 32 bits

   t needs 35 bits; y always fits in 32.

5. The final W is written to the weight store as the gate's weights, valid,
   with the direction epoch of the gate's pulse.

Saturation of s12, of any sat16 in steps 2 and 3 or of an apply clamp sets
STATUS.SATURATED. The clamps of steering and blocking do not. The diagonal loading adds lambda*I to the training Gram
matrix, with lambda = 2^(23 - Ld) in the units above. The warm-start
pass is b - (R + lambda I) w in the same units, hence the ``diag`` term.

Step sizes
~~~~~~~~~~

``step(num, den)`` for 32-bit non-negative num and den:

* If num = 0 or den = 0, m = 0 and e = 0, so the step is zero. A zero
  denominator comes from normal data (a training set with very small
  auxiliary channels), and the zero step then leaves w unchanged.
* Otherwise, with ``ln`` and ``ld`` the positions of the leading ones of
  num and den, ``N = (num << (31-ln)) >> 20`` and
  ``D = (den << (31-ld)) >> 20`` (12 bits each, top bit set), and
  ``Qt = floor(N * 4096 / D)``, which lies in 2048..8190. If Qt >= 4096,
  m = Qt >> 1 and e = ln - ld, else m = Qt and e = ln - ld - 1.

Directions and stored weights
-----------------------------

Each lane keeps a one-bit direction epoch, which toggles at every pulse start
that carries the new-direction flag, and a valid flag and epoch bit for each
of its 128 gates. A gate warm-starts only from valid weights whose epoch
equals that of its own pulse, and gates of an old pulse that finish after
the next pulse has started write the old epoch, so they can never revalidate
weights for the new direction.

At every pulse start that reports the end of a previous pulse with last gate
L, the lane clears the valid flags of its gates above L. Every valid entry
then comes from the pulse just before, and the one-bit epoch cannot alias
after a short pulse and two direction changes. A core reset clears all
valid flags and sets the epoch to 0.

A gate of an old pulse can still be in flight when the clear happens (a
full pulse followed by a one-gate pulse, say). Each gate in flight therefore
counts the pulse starts after its own, saturating at 2, and writes its
weights as valid only if the count is at most 1. Otherwise it writes them
invalid, so a late write can never revalidate a cleared entry.

A gate loads its stored weights when it starts, which can be well after
its pulse has ended. If two pulse starts have passed by then, the clear
above may already have removed them, and the gate starts cold. This
happens to the last gates of a pulse that is followed by a pulse of one to
seven gates, and to gates of a short following pulse that wait for a write
landing after the next start. Which gates are affected depends on the
lane's timing, so the reference model, which starts every gate as soon as
it can, gives both outcomes for the gates that can be affected. The
interface document gives those gates under Warm starts after short pulses.
Release 1.1 replaces the clear and the count of pulse starts with the rule
under Deterministic warm starts.

Units
-----

Top units lie along the spine from west to east.

================  ============================================================
Unit              Function
================  ============================================================
``ingress``       pin capture registers, ``in_ready`` pacing, beat assembly,
                  gate counter, strobe and reset rules
``steering``      one pipelined complex multiplier for the eight channels;
                  active coefficients loaded at a pulse start
``blocking``      d and u0..u6 with rounding to 16 bits
``broadcast``     a register copy of the ``snap_`` bus for each pair of
                  lanes, the east copy loaded from the west one at mid-spine
``scalar_unit``   request slot per lane, round-robin arbiter, normalizer,
                  radix-2 divider, step formatter
``egress``        four-entry result buffer per lane, gate-ordered merge,
                  ``out_*`` registers at the east pins
``reg_port``      ``reg_clk`` handshake and the crossing into ``clk``
``reg_file``      the register map, in the ``clk`` domain
================  ============================================================

Lane units.

==================  ========================================================
Unit                Function
==================  ========================================================
``snap_store``      ring of 64 blocked snapshots in the 256x64 SRAM; writes
                    take priority and reads resume
``lane_sequencer``  up to four gates in flight, pass order, scalar requests,
                    updates, results in gate order
``mac_array``       MACS_PER_LANE complex MACs on 12-bit I/Q with exact
                    accumulators, and the inner-product reduction
``vector_unit``     w, r, p and q of each gate in flight in the 64x64 SRAM,
                    and the step updates
``weight_store``    weights of the lane's 128 gates in the 512x64 SRAM, with
                    a valid flag and a direction epoch per gate
``output_unit``     the cancelled sample y at 32-bit I and Q
==================  ========================================================

The sizing parameter is ``MACS_PER_LANE`` (M). A pass takes
16 x max(4, ceil(14/M)) cycles, because the snapshot memory gives one word
a cycle: 112 cycles at M = 2, 80 at M = 3 and 64 at M = 4. Iterations per
gate are 2 at M = 2 and 3 at M = 3 and 4. M = 5 would shorten nothing unless
the fifth MAC took the updates and a fourth iteration, and it is not built.

M is set at the first synthesis to come nearest the estimate of 17,000
cells a lane. The lane was built at M = 4 first and then at M = 2, with
these logic cells (buffers and ties aside, clean build of commit cc787d1):

====  ===========  =========  ====================
M     Logic cells  Registers  Cycles per gate (sim)
====  ===========  =========  ====================
2     27,172       4,172      479.5
4     33,236       4,527      479.4
====  ===========  =========  ====================

M = 2 comes nearest, so the lane is built with ``MACS_PER_LANE = 2`` and two
iterations a gate. At M = 2 one MAC forms s = u^H p, one element a cycle,
while the other accumulates q for the previous snapshot. M = 3 is not built
(elaboration stops), because one MAC would have to serve both s and q.
Even at M = 2 the lane is 60% over its estimate, so the planned size is
corrected to about 27,000 logic cells a lane and 18,400 at the top, about
128,000 in all, rather than cutting function to reach 81,000.

Lane schedule
~~~~~~~~~~~~~

At M = 2 a gate keeps the MAC array busy for three passes of about 130
cycles (112 reads, the pipeline drain and the reduction). Three scalar round
trips of about 22 cycles come on top (alpha, beta, alpha), with the updates
and the state memory traffic, so one gate takes well over 480 cycles from
start to sample. A lane starts a gate every 480 cycles, so two gates are
normally in flight, one running its pass while the other waits for a step
or the state memory. At the tail of a pulse, where several gates wait for
its end, up to four are in flight.

Scalar round trip
~~~~~~~~~~~~~~~~~

The round trip runs from the cycle in which a lane's MAC array produces the
last product of an inner product to the cycle in which the returned step is
registered in that lane. With the scalar unit idle it is 22 cycles, and the
limit is 24.

======================================  ======
Stage                                   Cycles
======================================  ======
lane reduction and request register     3
lane to spine register                  1
arbitrate and normalize                 3
divide (13-bit quotient, radix 2)       13
format and response register            1
spine to lane register                  1
total                                   22
======================================  ======

The divider serves the four lanes one at a time. Each lane asks three times
per 480-cycle gate interval, so the unit is busy about 200 of every 480
cycles and a request waits at most three divisions.

Clocks and resets
-----------------

``clk`` enters on the west edge beside the ingress. The top's tree runs a
trunk along the spine to the four lane clock pins and the top registers,
and is balanced against the lanes' internal latency from their timing
views. Inside a lane the SRAMs are clocked about 0.5 ns ahead of the
registers, from the trunk of the lane tree. That adds read time to the
SRAM paths and removes most of the hold padding that their 0.85 to 1.05 ns
hold time (slow corner) would need.

``reg_clk`` serves only the register port's capture and acknowledge
registers at the south edge. The request level crosses into ``clk`` through
a two-flop synchronizer, and the done level back through another. The
address, write data and read data are held stable while the synchronized
level that qualifies them crosses.

Every register bank that loads under an enable sits behind a clock gate,
so that it is clocked only in the cycles in which it loads (since release
2.0, see Area and power recovery). Each gate is a ``clock_gate`` instance on
``sg13g2_slgcp_1`` with its test enable on ``scan_en``.

Scan
~~~~

Every flop is a scan flop, swapped after the floorplan and stitched by
placement after the first global placement. Chains hold at most 500 flops,
never mix clock domains and never end on a synchronizer's first stage.
The top has eleven ``clk`` chains and one ``reg_clk`` chain, and each lane ten
chains, which go straight to top ports. In mode ``shift`` both clocks run at
40 ns, ``scan_en`` and ``test_mode`` are 1, the clock gates are held open by
their test enable and the SRAMs' ``A_MEN`` is held low. The reset
synchronizers and the registered reset copies sent to the lanes are the only
flops left out of the chains, and ``test_mode`` bypasses each of them with
its reset pin, which the tester holds inactive during shift. A chain bit
reaching a reset register would otherwise clear a whole lane in mid-shift.

Timing budgets
--------------

Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV derates on
cells and nets, 0.25 ns setup and 50 ps hold uncertainty, and hold is also
closed at the fast corner. At 144 MHz (release 3.0) that leaves about
5.9 ns of logic in the 6.944 ns cycle after clock-to-output, setup and
uncertainty, before the derate. A 12x12 multiply is split over two stages
and the accumulate has its own. The SRAM read is the longest fixed delay
(6.4 to 6.7 ns from the clock for the 512x64 and 5.2 to 5.5 ns for the
others), so nothing but a wire lies between ``A_DOUT`` and its register,
and the 512x64's read has two cycles (Speed grade 3.0, SRAM paths).

Port delays count from the mean clock arrival at the registers.

================================  ===========  ==========================
Ports                             Mode         Outside delay
================================  ===========  ==========================
``in_valid``, ``in_data``         func         input 4.51 ns (65%)
``in_ready``                      func         output 4.51 ns (65%), 50 fF
``pulse_strobe``                  func         input 3.3 ns
``out_*``                         func         output 3.8 ns
``reg_*`` inputs                  func         input 12.5 ns of 25 ns
``reg_ack``, ``reg_rdata``        func         output 12.5 ns of 25 ns
every port                        shift        50% of 40 ns each way
================================  ===========  ==========================

The ingress therefore has 2.43 ns after its input delay, so its capture
registers sit within 100 um of the west pins and have no logic in front.
Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF unless the
table says otherwise.

Lane ports are registered on both sides, with only wire and buffers
between the lane pin and the top register. The lane is therefore given 40%
of the cycle inside for each port and the top the other 60%, which is
2.78 ns inside the lane for a clock-to-output or a path to a capture
register at 144 MHz, far more than either needs.

Cell list
---------

A build-time script derives the approved list from the installed kit's
Liberty. It drops the weakest drive of each combinational function offered
in several drives, every combinational cell with four or more inputs, and
the delay cells. Synthesis, repair, the clock tree and fill use only the
list, and a census of each level's final netlist and layout finds no other
cell.

Floorplan
---------

The die is a 2:1 rectangle. Two lanes sit above and two below an east-west
spine of top logic: ``u_lane0`` south-west and ``u_lane2`` south-east in R0,
``u_lane1`` north-west and ``u_lane3`` north-east mirrored (MX), so every
lane's spine edge faces the spine. The channel between the two lanes of a
row is 24 um, inside the 25 um limit.

Lane
~~~~

A lane is drawn with its spine edge to the north. The 256x64 and the
512x64 sit side by side on the south edge, mirrored so that their pin edges
face up into the logic, and the 64x64 sits in the north-east corner with its
pin edge down. Every SRAM has a 10 um halo without rows. The logic band
between them follows the data flow: the snapshot store and the MACs over
the 256x64, the weight store and output unit over the 512x64, the vector
unit under the 64x64. All lane ports are on the north edge, from west to
east the snapshot bus (over the 256x64), configuration, status and test,
the scalar request and response, the clock at the middle of the edge, and
the results (over the 512x64).

Lane utilization is the standard-cell area with every flop counted as its
scan twin (the netlist after the scan swap, before repair and the clock
tree), over the rows, which are the core less the SRAMs and their halos.
The outline was sized from the frozen netlist: the free area is the cell
area over 52%, the SRAMs and halos are added, and the width follows from a
2.5:1 aspect, but at least 1,589 um for the two south SRAMs side by side
and 1,647 um for the north edge's pins beside the 64x64. Rows were then
added until utilization was at most 52%. ``make derive-outline`` does
this from the lane netlist. At each RTL freeze the die and core of both
levels are fixed in the layout settings, so a later netlist cannot move
them. Release 2.0 derived a lane of 1,726.08 x 706.86 um (1,716.48 x
699.30 um core, 452,277 um2 of cells with scan flops, 51.94%) and a die of
3,485.76 x 1,742.58 um from its netlist at commit 8625790; 1.0 and 1.1
had 1,859.04 x 759.78 um and 3,751.68 x 1,874.88 um. The floorplan check fails when the
netlist after the scan swap would fill more than 52% of the lane's rows.

========================================  ======================
Figure (clean build, commit cc787d1)      Value
========================================  ======================
cell area, flops as scan flops            550,531 um2
rows (core less SRAMs and halos)          1,060,602 um2
lane utilization                          51.91%
lane core                                 1,848.0 x 752.2 um
lane outline                              1,857.6 x 759.8 um
========================================  ======================

The architecture estimated 380,000 um2 of lane cells and a lane of about
1,650 x 655 um. The lane built at two MACs has 1.45 times that area, so the
outline grows to 1,857.6 x 759.8 um. The outline is fixed from the frozen
netlist.

Top
~~~

The die is two lanes and a channel wide and half as high, in 2.0
3,485.76 x 1,742.58 um. The spine takes the 321.3 um that the lanes leave.
Its 320,811 um2 of synthesized cells fill 30% of its rows (1.0: 347.8 um
and 33.9%). ``clk`` and the ingress
pins are on the west edge within the spine, with the ingress capture
registers fenced into a strip 90 um from the west edge so that they lie
within 100 um of their pins. The egress and scan outputs are on the east
edge. Since release 2.0 the register port's 81 pins stand in the south
mouth of the 24 um channel between ``u_lane0`` and ``u_lane2``, on Metal2
and Metal4, and their nets run north through the channel into the spine,
so none crosses a lane. The channel's track budget:

========================================  ======
Vertical tracks in the 24 um channel      Tracks
========================================  ======
Metal2 (0.48 um pitch)                    50
Metal4 (0.48 um pitch)                    50
TopMetal1 (taken by the spine's straps)   0
register port nets                        81
share used                                81%
========================================  ======

No cells stand in the channel, so the router keeps Metal2 and Metal4
whole there and in two gcell rows of the spine above it, where the nets
fan out; elsewhere in the spine Metal2 keeps 35% of its tracks and
Metal3 60%. The first global route of both levels then has no edge over
capacity (run record Top global route). Versions 1.0 and 1.1 spread the
pins along the south edge and ran the nets over the south lanes on
TopMetal1, which left 15 edges over.

Power grid
~~~~~~~~~~

Lanes have Metal1 rails and TopMetal1 straps (2.2 um wide, 75.6 um pitch),
which are their supply pins. The SRAM supply pins (``VDD!``, ``VDDARRAY!``
and ``VSS!``) run upright on Metal4, so Metal5 straps (2 um wide, 22.68 um
pitch) cross each SRAM in a macro grid and join the TopMetal1 straps above.
The top has Metal1 rails and TopMetal1 straps in the spine, and TopMetal2
straps (4 um wide, 100 um pitch) over the whole die, which are the block's
supply pins and land on the lanes' TopMetal1 pins. One pair of TopMetal1
straps runs up each channel, so that the TopMetal2 straps over the lanes and
over the spine form one grid.

The IR-drop budget is 3% per rail in all, 1.5% inside a lane from its
TopMetal1 pins and 1.5% at the top from its TopMetal2 pins to the cells and
lane pins, because the drops of the two levels add.

Metal fill
~~~~~~~~~~

The kit's density rules ask for at least 35% of each of Metal1 to Metal5 and
25% of each top metal over the whole die, and 25% of Metal2 to Metal5 in
every 800 um window. Routing alone covers 13% to 16% of Metal2 to Metal5 and
under 8% of the top metals, so both levels add fill after routing. The fill
goes in before extraction, so that the parasitics and the lane's timing
views include its capacitance.

The lane fills Metal1 to Metal5 inside its outline. The top fills the same
layers in the spine and the channels, where the lane abstracts leave room,
and both top metals over the whole die, because it routes TopMetal1 over the
lanes and owns TopMetal2. Fill shapes are 1 to 5 um wide on the lower
metals and 5 by 10 um on the top metals. They keep 0.45 um from wiring on
Metal2 and Metal3, 0.6 um on the other lower metals and 3 um on the top
metals. The 0.45 um on Metal2 and Metal3 is the most that still reaches 35%
over a lane. The cells alone cover 35.1% of the die in Activ, which is too close
to the 35% floor. The lanes therefore fill the gaps in their rows with
decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``, ahead of plain
fill), which brings the die to 38.6%, and the top adds the kit's Activ and
GatPoly fill in its free area outside the rows, the die margins and the
channel between the lanes, for another 0.26 points.

Extraction and post-route repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level is extracted once per corner on the filled layout, with the
kit's pattern rules, which are the rules sign-off extracts with. The kit's
minimum and maximum rule sets read about 2.5 times that capacitance, so
they give only the spread: the slow corner takes 1.10 times the
resistance and 1.12 times the capacitance, the fast corner 0.90 and 0.88.

A repair stage then times the filled layout on those parasitics at the
slow and fast corners. Where setup or hold is under its margin (0.02 ns,
and 0.07 ns for hold at the top, where flat timing moves the port
references by 40 to 60 ps) or a slew, load or fanout limit is broken, it sizes cells and
adds buffers from the approved list, routes the touched nets again and
fills the die anew. On the release layouts it found nothing to repair.

Deterministic warm starts (release 1.1)
---------------------------------------

In version 1.0 the start weights of some gates depend on the lane's timing
after short pulses (interface, Warm starts after short pulses), so the same
input can give two outputs. Release 1.1 changes the lane as an ECO on the
released layout. Its rule reads only the sequence at the ports.

Warm-start rule
~~~~~~~~~~~~~~~

Pulses are counted from the core reset, and an empty pulse, which has no
pulse start, does not count. A gate that has no training set, or that
starts with ADAPT_EN at 0, emits its quiescent beam as before. Every other
gate g of pulse p starts from the weights with which gate g of pulse p-1
finished when all of these hold, and from W = 0 otherwise:

* WARM_EN is 1,
* pulse p-1 exists and has a gate g (its last gate is g or higher),
* gate g of pulse p-1 had a training set, with ADAPT_EN at 1 (from 2.1 in
  the CONTROL value that pulse p-1 took), and
* pulse p carries no new direction.

Gate g of pulse p-1 then depends only on the inputs, so every sample
follows from the port sequence, whatever the lane's timing. Both kinds of
late gate go. A gate that starts late still finds the weights of its
previous pulse, because nothing clears them any more, and a gate that
finishes late always stores its weights as valid. No write can change a
later warm start other than that of the same gate in the next pulse.

CONTROL is still read when each gate starts. A gate can wait for a free
slot for several hundred cycles, so the rule holds only while CONTROL
stays unchanged from the start of the first gate that could read the old
value to the start of the last. Software therefore changes CONTROL only
while no gate is waiting to start, which is after the last sample of the
previous pulse has left and before the next pulse has 18 snapshots or
ends, or while the block is idle. The reference model has always
refused a change at any other time. Taking CONTROL once per pulse in the
lane would lift that restriction. It was built and tried as part of this
ECO (design review, W1) and did not fit, as the ECO record shows, so it is
left for a full rebuild of the lane. Release 2.1 is that rebuild (Per-pulse CONTROL).

For example, a 36-gate pulse followed by a one-gate pulse and then a
36-gate pulse: gates 0 to 35 of the second 36-gate pulse all start cold,
because the one-gate pulse has no gate 1 to 35 and its gate 0 has no
training set. Gates 27 to 35 of the first 36-gate pulse wait for its end,
so they start only after the one-gate pulse has started, and version 1.0
could start them cold. They now start from the weights of the pulse before
it whenever that pulse trained them.

Lane logic
~~~~~~~~~~

The start pointer already walks the pulses in order and learns each
pulse's last gate L as it moves past it. It now keeps L + 1 (10 bits, 0
after a core reset), and a gate starts with its warm-start enable only if
its number is below that count. Every gate stores its weights with the
valid flag of its training set whenever it finishes. The sequencer already
holds a gate's load until the same gate of any older pulse in flight has
stored its weights, and stores happen in pulse order, so the entry that a
gate of pulse p loads was written by pulse p-1 whenever the count admits
it. The epoch bit stays, so that a new direction still starts every gate
of its pulse cold.

The weight store's clear at each pulse start, the pulse numbers of the
gates in flight and the count of pulse starts that decided late stores are
removed. The lane then no longer reads ``snap_end`` and ``snap_last``. In
1.1 the pins stayed, so that the lane's outline, pins and the top stayed as
released, and the top kept driving them. Release 2.0 removes them.

Counted from the rule, the change removes 47 registers (the
two pin registers of 10 bits, the arrival and walk pulse counters of 6
bits each, four 6-bit pulse numbers and one flag) and adds 10, so 37 fewer
in all. The logic loses the 128-entry clear decoder with its mask, the
pulse-age subtractor and its multiplexer, and gains one 10-bit compare,
about 300 cells fewer. Synthesis of that first version with the release
script gave 27,462 cells with 4,137 registers against 27,789 and 4,176 for
1.0. Two of the 39 fewer registers are not ours: synthesis kept bit 16 of
one MAC operand word and dropped bit 32 of three others, which hold the
same values, where 1.0 had kept the opposite set.

Taking CONTROL once per pulse (design review, W1) would add 384 registers
for 64 ring slots of six bits and 6 for the start pointer, with a 64-way
read multiplexer of six bits. Synthesis of that version gave 28,716 cells
with 4,523 registers.

ECO targets
~~~~~~~~~~~

The ECO starts from the released lane's routed and filled database and
applies only what differs from the released netlist. No start cell moves.
Fill cells give way where new cells go and are placed again afterwards.
The frozen check of sign-off counts what changed, and we set these goals
before the first ECO run. The trial with per-pulse CONTROL would have
needed goals of 1,500 added cells and 5,000 rerouted nets, which were set
for it and not reached, because it did not route.

=================  ======  ======  ========================================
Figure             Lane    Top     Basis
=================  ======  ======  ========================================
cells_added        200     0       10 registers and about 50 gates of new
                                   logic, plus buffers and fill
cells_removed      1,000   0       47 registers and about 350 gates, with
                                   their buffers
cells_moved        0       0       start cells are locked
nets_rerouted      1,500   0       nets of the changed cells and the scan
                                   chains through the removed registers
=================  ======  ======  ========================================

The top keeps its netlist, placement, pins and outline, and is repaired
only if timing with the new lane views needs it, by the post-route repair
stage. Such repair cells would be listed under the frozen check's
exceptions, with its figures raised by them.

Area and power recovery (release 2.0)
-------------------------------------

Release 2.0 is a full rebuild with the function, clocks, modes, ports,
register map and SRAMs of 1.1, ``MACS_PER_LANE = 2`` and its iterations,
the 120-cycle gate and a scalar round trip of at most 24 cycles. Every
output at the ports stays bit for bit as 1.1 gives it on the testbench and
every case. What changes is how much logic does it, how often its
registers are clocked, and the outline around it.

Where the area and power go
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The measurement of 1.1 by unit and by group is in the run record Area and
power, release 2.0. In short, the 1.1 lane has 601,038 um2 of standard
cells after layout, of which 263,000 um2 are its 4,136 scan flops and
288,000 um2 logic, and the top has 576,444 um2, of which 302,000 um2 are
its 4,745 scan flops. At the typical corner on the workload a lane takes
27.0 mW and the whole block 135.9 mW. Three quarters of a lane's power is
clocking: 14.2 mW in the registers, almost all of it at their clock pins,
and 6.7 mW in the clock buffers. The top's own 28 mW is the same story
(16.9 mW registers, 10.0 mW clock buffers, 0.5 mW logic). Most registers
hold their value for most cycles, yet every cycle clocks them, and most
of those that load under an enable do it through a feedback multiplexer.

Synthesis today maps for speed against a missed estimate (lane worst
slack -1.27 ns with ideal clocks), which costs area everywhere: the same
RTL built for area alone has 75,000 um2 less logic in a lane. The layout
then repairs the real paths, which are far fewer.

Changes
~~~~~~~

The savings below are estimates from the 1.1 synthesis, made before the
change. The measured figures of each change are kept with the change and
in the run record.

======  ==========================================  ============  ===========  ================================
Level   Change                                      Area (um2)    Power (mW)   Cost
======  ==========================================  ============  ===========  ================================
lane    clock gates on the wide enabled registers   -10,000       -5 per lane  one gate delay on the enables;
        (MAC accumulator and operand banks, flags,                             none in cycles
        sequencer requests, output registers)
lane    weight-store valid flags removed (below)    -10,000       -0.3         none
lane    constant and equal registers removed        -2,000        small        none
lane    SRAM selects only in access cycles          0             -0.5         none
lane    multiplier stages register the pre-added    -5,000        -0.3         1 ns more in the second stage;
        operands, not the partial products                                     only if placed slack allows
top     three-multiplier complex product in         -12,000       -0.5         17-bit pre-adders ahead of the
        steering                                                               multipliers, same latency
top     clock gates on the egress entries, the      -20,000       -10          one gate delay on the enables
        register file banks, broadcast, blocking,
        scalar requests and ingress pins
top     lanes' pulse-end pins and their drivers     -2,500        -0.2         none
both    synthesis at higher effort, with area       -3% of logic  small        run time
        weighed once timing is met
both    smaller outline, shorter nets               -5,000 lane,  small        none
                                                    -10,000 top
lane    tied SRAM inputs share a tie cell, eight    -3,500        0            none
        pins at most (617 tie cells today)
======  ==========================================  ============  ===========  ================================

Together these come to about 40,000 to 50,000 um2 a lane (7 to 9%) and
55,000 to 65,000 um2 at the top (10 to 11%), and about 30 mW of the
block's 136 mW (22%). The lane is short of its 10% on these estimates, so
every other register group of the lane is looked at for bits that its
values cannot reach and for work that another unit's idle cycles could do.

The valid flags go for this reason. Since 1.1 a gate of pulse p writes its
weights back whenever it has loaded, and it stores W = 0 when it has no
training set or starts with ADAPT_EN at 0. A gate whose flag would be
invalid therefore stores zero weights, and a warm start from zero weights
is the same as a cold start, which starts from W = 0. Reading every entry
as valid gives the same outputs for every sequence, which is why the
mutant that writes every flag valid survived in 1.1. The epoch check
stays, because a new direction must still start every gate cold whatever
its stored weights.

A clock gate replaces an enable only where the register loads exactly when
the old enable is high and holds otherwise. Its test enable is
``scan_en``, so every chain shifts through it, and registers with an
asynchronous reset keep it, so a gate held closed at reset changes
nothing. No register that the SRAMs read is moved to another edge, so the
SRAM pins keep their hold figures.

Left out
~~~~~~~~

* Sharing the MAC array's multipliers with the output unit, whose
  16 x 16 multiplier is idle most of a gate: the sequencer would have to
  interleave the output products with the third pass, which changes the
  schedule that the 480-cycle interval and the round trip were checked on.
* Latches in place of flip-flops for the wide banks: the cell list has
  no latch that the scan flow can stitch.
* Shorter words: the formats are the specification's, and the widths of
  the accumulators and products follow from them.
* Per-pulse CONTROL (design review, W1), which is not part of this
  release (built in 2.1, Per-pulse CONTROL).

Goals
~~~~~

These goals are fixed before the first 2.0 layout and stand as
``[[goal]]`` entries in the sign-off configurations. The outline goals
follow once the 2.0 netlist is synthesized (Floorplan), also before the
first layout.

==========================================  =====================  ======================
Figure                                      Lane                   Top
==========================================  =====================  ======================
standard-cell area after layout             at most 540,900 um2    at most 518,800 um2
(``cell_area_um2``)                         (1.1: 601,038)         (1.1: 576,444)
workload power, typical, whole block        n/a                    at most 122.3 mW
(``power_mw``)                                                     (1.1: 135.9)
first global route, edges over capacity     0                      0
==========================================  =====================  ======================

The area figures are 90% of 1.1's, and the power figure 90% of the
block's. The sign-off command counts SRAMs, fill, taps and decaps apart
from ``cell_area_um2`` at the lane. At the top it counts the tap and
antenna cells in (9,300 um2 in 1.1), which only makes that goal harder.

Per-pulse CONTROL (release 2.1)
-------------------------------

Up to 2.0 every gate read CONTROL when its lane started it, and a gate can
wait several hundred cycles for a slot. Software therefore had to change
CONTROL only while no gate waited to start, which it cannot know without
tracking the block's queue (design review, W1). From 2.1 on a pulse takes
CONTROL once, and every gate of the pulse uses the value it took.

Rule
~~~~

A pulse takes CONTROL when its gate 17, its 18th snapshot, is accepted.
In the register file that is the second rising ``clk`` edge after the edge
at which the pins transfer beat 1 of that snapshot, and the value taken is
the one CONTROL held before that edge. A write served in the same cycle
therefore reaches the next pulse, not this one, just as a read in that
cycle returns the old value. A pulse of 17 gates or fewer takes nothing,
because none of its gates has a training set and CONTROL changes none of
its samples.

Gate 17 is the earliest snapshot that lets any gate start before the pulse
has ended (gate 0 trains on gates 2 to 17), and a pulse that ends earlier
has no gate with a training set. So no gate can start before its pulse has
taken CONTROL, and the 2.0 rule (write only after the last sample of the
previous pulse has left and before the next pulse has 18 snapshots or
ends, or while idle) always puts a write before the pulse it was meant
for takes CONTROL, and after the previous pulse took its own. Software
that kept the 2.0 rule sees exactly 2.0's outputs, and the model with the
new rule writes the 34 cases of release 2.0 byte for byte.

A core reset sets CONTROL to 0x3 and drops every pulse in flight, with
any value it took, so the next pulse takes its value afresh. A reset of
the register port alone changes neither CONTROL nor a value that a pulse
has taken. A write that the port reset cuts off may still be served in
the core without an acknowledge, as for any register (interface, Meeting
requests).

How many values are live
~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 trial kept six bits for each of the ring's 64 slots, 384
registers a lane, and did not route as an ECO. Far fewer values can be in
use at once. The ingress holds the source once 32 accepted snapshots wait
for their samples, and samples leave in gate order. A taken value is in
use until the last gate of its pulse has started, so while it is in use
that gate and every later accepted snapshot count against the 32. For two
taken values to be in use with a third pulse taking its own, the oldest
pulse would hold at least one waiting gate and the next two at least 18
snapshots each, 37 in all. At most two values are therefore in use in the
block, which would need one entry for each.

A lane needs less. Its walk starts its first gate of a pulse (gate n of
lane n, n at most 3) only after gate 17 has arrived, so after the pulse
took CONTROL. At that moment the pulse's gates n to L (at least 15 when
the pulse has a training set) and the first 18 snapshots of any later
pulse that has taken CONTROL would count against the 32, 33 in all. So
when a lane starts its first gate of a pulse, the newest taken value is
always that pulse's own.

The register file therefore keeps one taken copy of CONTROL and drives it
to the lanes on the existing ``cfg_`` pins. Each lane keeps the copy that
its pin registers hold when it starts its first gate of a pulse, and holds
it until its walk moves to the next pulse. The pin registers load while
the walk has not yet started a gate of its pulse, the last time at the
edge that starts its first gate, so they are the held value. No pulse can
take CONTROL at that edge (above), so the first gate and the later ones
see the same copy. The forms weighed:

==========================================  =========  ==================
Form                                        Registers  Lane pins
==========================================  =========  ==================
six bits for each ring slot (1.1 trial)     390 a      unchanged
                                            lane
one entry for each pulse that can be in     12 + 1     six more
use, selected by pulse parity in the lane   at the
                                            top, 1 a
                                            lane
one taken copy at the top, held by the      7 at the   unchanged
lanes' pin registers                        top, 0 a
                                            lane
==========================================  =========  ==================

The last form is built. The lane's outline, pins and timing budgets stay
as in 2.0.

Cost estimate
~~~~~~~~~~~~~

Made before the RTL, from the 2.0 synthesis and the kit's cell areas.

=====  =====================================  =========  ==========  ========
Level  Change                                 Registers  Area (um2)  Power
=====  =====================================  =========  ==========  ========
top    taken copy of CONTROL, 6 scan flops    +7         +500        +0.01 mW
       behind a clock gate, and the
       ingress flag of gate 17
top    gate-17 compare on the gate counter    0          +30         0
lane   clock gate on the six ``cfg_`` pin     0          +60         -0.01 mW
       registers and the walk's
       first-gate decode
lane   delay ring read kept in range          0          +40         0
       (below)
=====  =====================================  =========  ==========  ========

In all about +100 um2 of cells a lane and +530 um2 at the top after
synthesis, and some 10% more after layout (buffers and clock tree, as
in 2.0), so +110 um2 a lane and +600 um2 at the top. Power changes by less
than 0.05 mW for the block. The lane's starting utilization stays below
52% in the 2.0 outline (51.94% with 452,277 um2 of scan cells, room for
about 520 um2), so the outline and pins stay.

Delay ring
~~~~~~~~~~

The MAC pair's delay line is a ring of ten words read at a 4-bit pointer
that wraps at 9. The RTL read pointer values 10 to 15 as unknown, which
reset never reaches but the equivalence check must consider. The read now
takes words 8 and 9 for pointer values 8 to 15 by the pointer's low bit,
so every read stays in range, at the cost of at most a few gates.

Goals
~~~~~

Set before the first 2.1 layout as ``[[goal]]`` entries: cell area after
layout at most 495,601 um2 a lane (2.0's 495,491 and 110) and 451,288
um2 at the top (2.0's 450,688 and 600), block workload power at the
typical corner at most 63.52 mW (2.0's 63.47 and 0.05), and the 2.0
outline of both levels. The first global route of both levels has no edge
over capacity.

RTL freeze and outcome
~~~~~~~~~~~~~~~~~~~~~~

The 2.1 RTL is frozen at commit e7b0cff. Placed at the slow corner, with
scan flops, clock gates, OCV and uncertainty, the lane had +0.515 ns and
the top +0.678 ns of slack, well inside 5% of the period. The lane came out
at 51.71% starting utilization in the 2.0 outline, so both outlines and
the lane's pins stay as in 2.0. The top's pin placer, which works from the
netlist, moved the top's pins along their 2.0 edges and stretches. The change cost 7 registers at the
top and none in the lanes, as estimated. Synthesis draws moved both levels
by more than the change itself, and the top now keeps the best of four
draws. The figures against the estimate are in the run record Per-pulse
CONTROL.

In the block a lane never falls far enough behind for its hold of a
pulse's CONTROL to matter, so the hold is tested on a lane of its own that
the testbench holds back by its result credits (run record Cases for
per-pulse CONTROL, Lane hold run).

Speed grade 3.0 (144 MHz)
-------------------------

Release 3.0 is the same block for a receiver that samples at 144 MHz. The
gate rate stays 1/120 of the ADC clock, so a range gate is 125 m at
1.2 MS/s, a pulse still has up to 512 gates, and each lane still starts a
gate every 480 cycles. ``clk`` runs at 6.944 ns. The register port
(25 ns), scan shift (40 ns), the uncertainties, derates, port budgets in
ns and the register map are as in 2.1. Receivers with a 120 MHz ADC keep
release 2.1.

Cycle budget
~~~~~~~~~~~~

At the slow corner a register-to-register path has 6.944 ns less 0.25 ns
of uncertainty, about 0.33 ns of scan-flop setup and 0.4 ns of clock to
output, so about 5.9 ns of logic and wire before the 5% derate. The
deepest logic of 2.1 is the lane's split multiplier (42 stages from the
MAC state to its third partial product) and the top's steering multiplier
(38 stages). Synthesized for 6.944 ns, the 2.1 RTL placed with both
multipliers above +0.3 ns of slack (run record Speed grade 3.0), so
neither gains a stage.

SRAM paths
~~~~~~~~~~

Each lane holds the three single-port SRAMs of 2.1, and every one takes
its clock 0.5 ns ahead of the lane's registers. The figures are the kit's
slow Liberty (1.08 V, 125 C) over its load and slew tables, with the 5%
late derate on the access time. A read counts from the register clock
(lead subtracted) to the wrapper's capture register, whose setup is
0.335 ns. A path into the SRAM loses the lead and must meet the pin's own
setup time.

==================  ================  ===========  ==============  ===============
SRAM                Access time       Arrival      One cycle       As built in 3.0
                    (Liberty)         at register  (6.36 ns)
==================  ================  ===========  ==============  ===============
weight store        6.42 to 6.73 ns   6.57 ns      -0.21 ns        two cycles,
512x64                                                             +6.73 ns
snapshot ring       5.15 to 5.46 ns   5.23 ns      +1.13 ns        one cycle
256x64
vector state        5.15 to 5.46 ns   5.23 ns      +1.13 ns        one cycle
64x64
==================  ================  ===========  ==============  ===============

The pins of all three SRAMs have nearly the same setup times: up to 0.97 ns at
``A_MEN`` and ``A_WEN``, 0.65 ns at ``A_REN``, and none at ``A_ADDR`` and
``A_DIN`` (their tables read -0.07 ns and -0.31 ns at worst). From a
register clock to an SRAM pin that leaves 6.944 - 0.5 - 0.25 - 0.97 =
5.22 ns for the enables and 6.19 ns for the address, less the launching
register's 0.4 ns, which is far more than their decodes need. The hold
times over the whole tables (up to 1.38 ns at the address and 1.22 ns at
the data, 0.85 to 1.05 ns at the loads and slews met in the layout) are met
by the lead and the hold repair, as in 2.1.

The weight-store read cannot reach a register in one cycle, so its
wrapper takes the array output at the second edge after the read. The
array's output changes only after a read, so the vector unit keeps the
weight store idle in the cycle after each read: the start-weight load
reads its four words on steps 1, 3, 5 and 7 and writes each into the
vector state on the even step three later, instead of reading on steps 1
to 4. The constraints give the read path two cycles for setup and keep
hold on the launch edge. Bound assertions stand for the multicycle
path (``tb/weight_read_bind.sv``, run in ``make bound-bench``): no access
reaches the array in the cycle after a read, the wrapper register loads
only at the second edge after a read, and every start weight written into
the vector state is the word read three cycles before, with no read two
cycles before, so that the first cycle's data is never used. The MAC array
holds no grant of the state port during a load, and every lane must check
reads and start weights in the runs together. The path through ``A_DOUT``
reaches exactly the 64 wrapper registers.

Pipelines at 6.944 ns
~~~~~~~~~~~~~~~~~~~~~

No other unit gains a stage. The start-weight load is the only program
that grows.

=====================  ==========================================  =================
Unit                   Pipeline at 6.944 ns                        Cycles added
=====================  ==========================================  =================
ingress                pin capture, beat assembly, gate count      0
steering               operand register, split multiply, sum       0
blocking, broadcast    as in 2.1                                   0
scalar unit            arbitrate and normalize 3, divide 13,       0 (round trip
                       format 1                                    22 and 21)
weight store           array, wrapper register two cycles later    +1 a read
vector unit            start-weight load, 7 to 11 steps            +4 a gate start
MAC array              operand, two multiply stages, accumulate    0 a CG pass
output unit, egress    as in 2.1                                   0
=====================  ==========================================  =================

A CG pass stays at 112 reads with its drain and reduction, and the scalar
round trip stays at 22 cycles (21 for beta), within the limit of 24. The
load runs once a gate, before the warm-start pass, so a gate takes four
cycles longer from start to sample, and the gate interval of 480 cycles
is unchanged. While the load runs, the MAC array and the other gates' updates
wait up to 11 cycles for the state port instead of 7. The testbench's
workload run, at a snapshot every 120 cycles, still ends with every sample
on time (``bench_gate_cycles`` 120) on the 3.0 RTL.

Lane port budgets
~~~~~~~~~~~~~~~~~

The 60/40 split of 2.1 is kept and derived again at 6.944 ns. The lane
keeps 40% (2.78 ns) from its clock for a clock to output or a pin buffer,
setup and uncertainty, about 1.1 ns in 2.1's layout. The top keeps 60%
(4.17 ns) for its clock to output or capture and the repeated wire along
the spine. A lane output leaves the lane 2.9 to 3.1 ns after the lane's
clock pin in its timing view, and the top's tree clocks the lanes about
1.4 ns ahead of its own registers, so the output reaches the lane's edge
about 1.6 ns after the top's clock. That leaves about 4.7 ns for the wire
to the far end of the spine (about 3.5 mm, about 1.8 ns repeated) and the
capture register. The scan outputs, which have only half a cycle (3.47 ns)
to the east ports in the functional mode, are the tightest of these.

Ingress capture
~~~~~~~~~~~~~~~

The ingress and ``in_ready`` keep 65% of the period (4.51 ns), which leaves
2.43 ns inside, where 2.93 ns were left at 120 MHz. The capture registers
already sit within 90 um of the west pins with nothing in front of them,
so the ingress is unchanged.

Pins
~~~~

From 3.0 on the top's pins come from a pin plan in the layout settings
and not from the netlist, so that a later release that changes logic only
moves no pin and the chip team's pin tables stay valid. Each group of
ports has its edge, layers, first track and pitch, counted in tracks from
the one nearest the middle of the die's edge. The edges, layers and
stretches are those of 2.1, with ``clk`` alone at the middle of the spine
on the west edge and the register port in the mouth of the south channel.
The ingress pins stand together round ``clk``, since the capture registers
have only 2.43 ns. The floorplan check holds every pin to its planned layer
and to its planned position within 0.005 um. The groups and the order
along each edge are in the run record Pin plan for 3.0.

Cost estimate
~~~~~~~~~~~~~

The 2.1 RTL was synthesized and placed at 6.944 ns before the change
(run record Speed grade 3.0, first placement). Its lane synthesis relaxed
the whole clock around the weight-store read (the synthesizer's note that
one path missing by far relaxes the clock), so its lane area (+2,923 um2
over 2.1) is low. The top, which has no such path, came out 1,887 um2
(0.6%) over 2.1 at synthesis. The estimate below also counts what the
change frees, since with the read given two cycles the lane is
synthesized at the full 6.944 ns. The first synthesis of the change had
already run when the estimate was written, and its lane came out 7,513
um2 over 2.1 (1.1% of the lane's synthesis area with its SRAMs, 1.5% of
its standard-cell area after layout). That measured figure is taken as the
lane's estimate, with no further margin for layout, and the top's is its
synthesis share (0.6%) applied to its layout area.

=====  ===============================================  =========  ===========  =========
Level  Change                                           Registers  Area (um2)   Power
=====  ===============================================  =========  ===========  =========
lane   second read register stage in the weight store,  +1         +60          0
       load program on odd steps
lane   synthesis for 6.944 ns across the lane           0          +7,500
top    synthesis for 6.944 ns                           0          +2,700
block  clock at 144 MHz                                                         x 1.2
block  area added by synthesis                                                  +0.8 mW
=====  ===============================================  =========  ===========  =========

After layout that is +7,600 um2 a lane (1.5% of 2.1's 494,585 um2) and
+2,700 um2 at the top (0.6% of 448,901 um2). The workload power at the
typical corner scales with the clock from 62.61 mW to 75.13 mW, and the
area added by synthesis (about 1% of the logic) adds about 0.8 mW.

Outline
~~~~~~~

The lane's scan cells come to about 457,800 um2, 52.6% of the 2.1
outline's free core, so the 2.1 outline no longer fits at 52% starting
utilization. It is derived again from the 3.0 netlist at the freeze
(``make derive-outline``) with the same rules: 52% utilization, SRAMs on
the lane's long edges, a 2:1 top die and 24 um channels, within the
locked ceilings of 1,413,000 and 7,035,000 um2.

Goals
~~~~~

Set before the first 3.0 layout as ``[[goal]]`` entries: cell area after
layout at most 502,185 um2 a lane (2.1's 494,585 and 7,600) and 451,601
um2 at the top (2.1's 448,901 and 2,700), block workload power at the
typical corner at most 75.93 mW (2.1's 62.61 mW at 144 MHz, 75.13 mW, and
0.8), and the new outline of both levels. The first global route of both
levels has no edge over capacity.

RTL freeze and outcome
~~~~~~~~~~~~~~~~~~~~~~

The 3.0 RTL is frozen at commit 9e172eb. Placed at the slow corner with
scan flops, clock gates, OCV and uncertainty, the lane had +0.485 ns and
the top -0.154 ns, the latter on ``scan_en`` paths into the lanes that
only the flow timed (sign-off's functional mode holds ``scan_en`` at 0),
so both were within 5% of the period (-0.347 ns). The outline was then
derived again as above, and the goals set. The change cost one register
a lane, as estimated, and the start-weight load four cycles a gate. The
path classes at first placement, the fix of each and the layouts up to the
release are in the run record Speed grade 3.0.

Against the goals the release has 500,114 um2 of cells a lane (goal
502,185) and 446,399 um2 at the top (goal 451,601), both outlines as
derived, and no edge over capacity in the first global route of either
level. The workload power is 77.59 mW against the goal of 75.93 mW: the
estimate counted the area that synthesis adds for 6.944 ns but not the
larger cells and clock tree that drive it, 0.59 mW a lane over 2.1 at
144 MHz. Smaller clock buffers in the lanes would meet the power goal but
cost the top more hold buffers than its area goal allows, so the power
goal stays open (run record Speed grade 3.0, Power).

Power recovery (release 3.1)
----------------------------

Release 3.1 is the 3.0 block at the same grade, with the same function,
ports, clocks, modes, register map, outline and pin plan. It brings the
workload power under the 3.0 goal of 75.93 mW by work at the causes that
the breakdown of the 3.0 build names. Everything here is planned against
that build (commit 2593d92, its clean-checkout sign-off runs).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The block draws 77.59 mW at the typical corner, 18.13 mW in each lane and
5.06 mW in the top's own cells (``make breakdown-power``). Four lanes make
up 93% of it, and within a lane the MAC array alone takes 11.4 mW. The
ten costliest groups of the block, with every lane counted, are:

==========================  ============  ========
Unit (level)                Group         mW
==========================  ============  ========
MAC array (lane)            registers     20.96
MAC array (lane)            logic         15.48
MAC array (lane)            clock tree     7.83
snapshot store (lane)       SRAMs          5.39
vector unit (lane)          registers      2.98
lane sequencer (lane)       clock tree     2.08
lane pin registers (lane)   registers      1.93
vector unit (lane)          clock tree     1.79
snapshot store (lane)       registers      1.62
lane sequencer (lane)       registers      1.52
==========================  ============  ========

A scan flop costs about 34 fJ for each clock edge at its pin and 20 fJ for
each change at its data input in the typical Liberty, whether or not the
edge loads a new value. From the workload's activity (``make
breakdown-activity``), edges that load an unchanged value cost 3.20 mW a
lane and input changes that no edge takes 1.33 mW. Most of the first is
in the MAC pipeline, whose registers take every advance (82% of cycles)
and carry new data on most of them. The rest is in banks that are clocked
on every cycle, or every advance, while their value holds:

=====================================  =====  ========  ========  ==========
Bank (lane)                            Flops  Edges     Change    Idle edges
                                              a cycle   a cycle   (mW)
=====================================  =====  ========  ========  ==========
snapshot data pin register             64     1.000     0.008     0.308
scalar response pin registers          18     1.000     0.005     0.087
sequencer slot phases, iterations,     38     1.000     0.002     0.170
head, count, strobes
snapshot arrival count                 7      1.000     0.001     0.034
s12 operand registers of the second    37     0.818     0.022     0.142
MAC
=====================================  =====  ========  ========  ==========

The accumulator banks and the delay ring of the MAC array take their
shared data bus at every flop (0.71 mW of input changes a lane), but
holding that bus per bank would cost about 3,700 um2 of gating a lane,
more than the lane's area goal leaves. The top's banks that hold their
value cost 1.02 mW in all, spread over some 60 banks of which the
largest idles away 0.06 mW.

Changes
~~~~~~~

Every new gate is the clock-gate wrapper, held open by ``scan_en`` in
shift. The gates of state with a reset, and the s12 operand gate, whose
registers took s12 during a reset in 3.0, are also open while the reset
is asserted, as the existing ones are. The gates of the pin data
registers are not, since nothing reads them before their first load.
Estimates are for one lane, with the block figure for four. The idle
edges saved are the table's, and the clock tree behind each new gate
(about 10 fJ an edge for a leaf's pin and wire) adds about a fifth.

==  ========================================  ===========  =========  =========
#   Change                                    Area (um2)   Lane (mW)  Block (mW)
==  ========================================  ===========  =========  =========
1   snapshot data and scalar response pin     +60          -0.45      -1.8
    registers load only with their valid
    pin, which is the only time the lane
    reads them
2   the sequencer's phase block takes an      +80          -0.20      -0.8
    edge only on an event (gate start,
    dispatch, pass or vector done, request,
    response, or a strobe to clear); the
    arrival count only on a snapshot's
    last word
3   the second MAC's s12 operand registers    +100         -0.16      -0.6
    load at the first advance after s12
    changes, instead of at every advance
4   the lane's clock tree from smaller        0            -0.47      -1.9
    buffers, once the top's hold repair
    does not grow with it (measured in 3.0)
5   the top's ingress numbering, snapshots    +120         --         -0.4
    in flight and last gate, and the
    egress pointers, fills and expected
    gate take an edge only on their events
==  ========================================  ===========  =========  =========

Changes 1 to 3 are RTL and together come to about -0.8 mW a lane and
-3.2 mW for the block, 74.4 mW, for about +240 um2 a lane. Change 5 takes
the top's five largest idle banks (74 flops, 0.36 mW of idle edges) for
five gates, less the enable multiplexer of the expected gate, and
brings the estimate to 74.0 mW. Change 4 is
measured (run record Speed grade 3.0, Power) and goes in only if the
cause of the top's hold-buffer growth is found and fixed, since it cost
the top up to 13,500 um2 of cells in 3.0. With changes 4 and 5 the estimate is
about 72.1 mW. The lane is built with two MACs (``MACS_PER_LANE`` 2), the
only build that change 3 touches.

Each change is exact at the lane's pins. The pin registers are read only
under their valid (the snapshot store writes the SRAM with ``snap_valid``,
the sequencer loads a response with ``srsp_valid``). The phase block's
next state equals its present state whenever none of the listed events
is true and every strobe is already clear. The s12 operand registers
held between two loads of s12 already hold that value. At the top, each
gated block changes only on its listed events (``res_valid`` or a take for
the egress queues, a take for the expected gate, a beat or the strobe for
the numbering, a beat 0, a sample or a discard for the snapshots in flight),
and the last gate is loaded only while it differs from 511 or on the
strobe.

Timing
~~~~~~

The new enables are short. Changes 1 and 2 put ``snap_valid`` and
``srsp_valid`` (through the pin buffer) and the sequencer's arbitration
in front of a clock gate, whose clock arrives about 0.2 ns ahead of the
registers it drives. The pin enables keep about 2.3 ns of their 40% share
(2.78 ns) before the gate's setup, and the sequencer's arbitration is
under 2 ns deep, against the MAC multiplier paths that set the lane's
+0.352 ns. The s12 operand gate hangs on the lane clock beside the MAC
pipeline gate, with enable ``advance`` and the s12 flag, so the operand
registers keep the multiplier's clock depth and its paths their launch
time. At the top, the egress queue gate takes all four lanes'
``res_valid`` pins, which arrive from registers in the lanes inside the
60% share, and the ingress gates take the pin registers' outputs. So we
expect setup slack at both levels to stay within 0.1 ns of 3.0's, and
hold, the round trip and the port budgets outside those two lane pins to
be unchanged.

Goals
~~~~~

Set before the first 3.1 layout, none looser than 3.0's: block workload
power at the typical corner at most 75.93 mW, planned at least 1 mW under
it (74.93 mW), since synthesis draws and clock trees moved the 3.0 figure
by about 0.5 mW; cell area after layout at most 502,185 um2 a lane and
451,601 um2 at the top; the 3.0 outlines (1,232,080 and 6,127,460 um2);
the 3.0 pin plan, held by the floorplan check; and positive setup slack
in both modes at both levels.

RTL freeze and outcome
~~~~~~~~~~~~~~~~~~~~~~

The 3.1 RTL is frozen at commit 81580db. The lane placed at +0.562 ns
(3.0: +0.596 ns) with 530 um2 more cells. Change 4 was left out: changes
1 to 3 and 5 met the plan's aim with room, and even with the top's hold
fixed (run record Power recovery 3.1) the smaller lane buffers cost the
top about 3,800 um2 of hold buffers on their first trial. The fix of the
top's tree itself went in, since it is the cause of that growth.

Measured on the working build's sign-off runs (run record Power recovery
3.1), a lane draws 17.032 mW (3.0: 18.133 mW) and the top's own cells
4.853 mW (5.060 mW), so the block draws 72.98 mW, 2.95 mW under the goal
and 1.95 mW under the plan's aim. The register power of the gated banks
fell by 0.380, 0.228 and 0.119 mW a lane for changes 1, 2 and 3 (estimated
with their clock share at 0.45, 0.20 and 0.16), and the lane's clock
network by 0.366 mW, about twice the share that the estimate gave it.

Spare cells and metal-only ECOs (release 3.2)
---------------------------------------------

Release 3.2 is the 3.1 block with spare cells in both levels, so that a
late fix can go in on the metal and via masks alone, and with the top's
clock balance fixed at its cause. Function, ports, clocks, modes, register
map, sizing, outline and pins stay as in 3.1 (commit 3641fdf, RTL
81580db). The RTL does not change.

Spare mix
~~~~~~~~~

Each island holds the same fourteen spares, chosen from the approved
list by what late fixes in this design need. A fix at a pin or a status
bit usually takes a register and a few gates of inversion, gating and
merging. Datapath fixes need an exclusive-or and a multiplexer, and the
and-or-invert forms cover the synthesized control logic (the a21o and
o21ai forms are the most used cells of both levels, and the island holds
the inverting a21oi, which serves both polarities with the island's
inverter).

=====================  =====  =================================================
Cell                   Count  Reason
=====================  =====  =================================================
``sg13g2_sdfrbpq_1``   2      the scan flop of almost every register, with reset
``sg13g2_nand2_2``     2      the most general gate
``sg13g2_inv_2``       1      polarity
``sg13g2_buf_2``       1      a repeater or a delay for hold
``sg13g2_nor2_2``      1      gating and merging
``sg13g2_and2_2``      1      qualifying a strobe with its valid
``sg13g2_or2_2``       1      merging flags
``sg13g2_xor2_1``      1      compares and parity
``sg13g2_xnor2_1``     1      compares
``sg13g2_mux2_2``      1      a select or a hold loop
``sg13g2_a21oi_2``     1      and-or control terms
``sg13g2_o21ai_1``     1      or-and control terms
=====================  =====  =================================================

Every input is tied low by ``sg13g2_tielo`` cells inside the island, at
most eight inputs a tie (the kit's fanout limit), so five ties an island.
Tying low holds a spare flop in reset with its clock, data and scan
inputs still, so a spare never switches. Spare flops take no ``clk``.
Clocking them would cost about 34 fJ an edge each, 4.9 uW at 144 MHz, or
0.35 mW a lane for its 72 spare flops and 1.9 mW for the block, and put
them into the tree's balance, while an ECO that needs a flop can take a leaf of the right
clock with room under the fanout limit, which most leaves have (the tree
clusters up to eight sinks). The ECO cost is one more sink on that leaf,
a few picoseconds of skew that the ECO's timing shows. Spares sit
outside the scan chains, and a fix that adds a register leaves it
outside them too unless the change says otherwise.

Count and islands
~~~~~~~~~~~~~~~~~

The islands are placed after global placement, when the logic's extent
and density are known. The extent is cut into tiles just small enough
that every cell of a tile lies within 145 um of an island at the tile's
centre, counting half the island's width and its whole height (5 um are
left for the legalizer). Where that gives fewer tiles with logic than 2% of the
level's placed cells needs, the tiles are made finer. Each island goes to
the centroid of its tile's cells, or as far towards it from the tile's
centre as keeps every cell of the tile in reach, so the islands follow
the data flow and sit in the densest logic, the MAC array and vector
unit in the lane and the ingress, broadcast and egress band at the top.
A cell still farther than 125 um from an island centre (140 um at the
top, where the lane pins count as cells too) gets an island of its own. Each island is two rows, about 46 by 7.6 um, on free rows at
least 4.8 um from another island.

In a lane the reach sets the count. The logic spans about 1,713 by 583 um,
cut into 12 by 3 tiles. At the top the logic is a band 3,486 um long and
311 um high between the lane rows, so the tiles are 2 rows of 19, and
the reach again needs more islands than the 2% share (25). A first cut
of the tiles by the share alone, before this rule, gave 57 islands at
the top in a trial placement, most of them added for the band's edges.

The reach figure is that every standard cell of a level lies within
150 um of an island that offers every spare type, measured from the
cell's centre to the farthest of the island's nearest cell of each type.
``scripts/spares.py`` measures it on the final DEF, checks that every
spare is fixed, tied and without fanout, and writes the spare table of
the hand-off.

Spares are created fixed and don't-touch, with their tie nets
don't-touch, so repair, sizing, buffer removal and the legalizer leave
them alone. Equivalence ignores them, since they drive nothing, and the
census and the scan chain check list them apart.

Estimates
~~~~~~~~~

An island is 270.4 um2 of spares and 36.3 um2 of ties, 306.6 um2. The
3.1 global placement, which 3.2 repeats, gives 36 tiles with logic in a
lane and 37 at the top, and the reach can add one or two at the edges.
The estimate is therefore 38 islands (11,651 um2) a lane and 40 islands
(12,264 um2) at the top, 532 and 560 spares, or 2.1% and 3.1% of the
3.1 placed cells. The spares' leakage is about 3 nW an island at the
typical corner, so their power is nil. The placement around the islands
moves the block's power by the same noise as a new draw, about 0.5 mW.

ECO stage
~~~~~~~~~

A metal-only ECO starts from a level's routed release database and a
change description committed in ``eco/``. The stage maps each new cell
onto the nearest free spare of its master, frees the spare's tied
inputs, connects the nets, routes only the touched nets again, redoes
the metal fill, extracts and times. No instance is added, removed,
moved, flipped or resized, fill and tap cells included. The base-layer
check then compares the ECO's GDS with the release's on every layer
below Metal1, and their DEFs instance by instance.

Drill
~~~~~

The drill is a practice change and not part of the release. A snapshot
beat that carries ``snap_new_dir`` without ``snap_start`` is a framing
fault of the ingress, which the lane absorbs today. The drill registers
``snap_valid & snap_new_dir & ~snap_start`` in a new flop and merges it
into the next state of ``stat_sat``, so the top's STATUS.SATURATED
reports it. That is one flop and four gates (an inverter, two and2 and an
or2) at the lane's pins and its status register.

Goals
~~~~~

Set before the first complete 3.2 build, from the estimates above: cell
area after layout at most 512,483 um2 a lane (3.1's 500,832 and 11,651)
and 461,399 um2 at the top (449,135 and 12,264); block workload power at
the typical corner at most 73.98 mW (3.1's 72.98 mW and 1 mW); the 3.0
outlines (1,232,080 and 6,127,460 um2); the 3.0 pin plan, held by the
floorplan check; positive setup slack in both modes at both levels; and
flat setup at func slow of at least +0.10 ns with positive hold.

Tests
~~~~~

The lane hold run holds its adapting pulse to the model. The testbench
answers each scalar request with the step that the scalar unit gives for
it, as mantissa and exponent, and both timing phases must give the
model's sample of every gate, so a lane that drops a response value or an
operand fails at its first adapted gate. The same run then plays the case
``stale_start``, in which the lanes look at the first gates of a pulse
while the ring slot after its start still holds the start flag of the
pulse 63 snapshots before. A slot's flag may be read only once its
snapshot has arrived (run record Tests for release 3.2).

Saturation flag ECO (release 3.3)
---------------------------------

Release 3.3 is the 3.2 block with a fault of STATUS.SATURATED mended by a
metal-only ECO on the lanes' spare cells, and with ``scan_en`` timed at
sign-off. Function, ports, clocks, modes, register map, sizing, outline
and pins stay as in 3.2 (commit 8f72529, RTL 81580db). The 3.2 RTL and
scripts stay as they are, so that make rebuilds the 3.2 databases, and
the change goes in as patches in ``eco/saturation`` that make applies to a
copy of the sources.

Fault
~~~~~

The alpha update issues the second results (the Q products) of word k in
phases 0 and 1 of period k + 1. It runs on to step 32 for its energy sum,
into period 5, and the issue rule had no upper bound, so it also issued
two entries for a fifth word, at steps 30 and 31. They were still in the
tag pipeline behind the multipliers when the update finished and the
vector unit's clock gate closed. The first two edges of the next update
or direction program, of any slot, moved them into the last stage, where
the saturation check judged an old Q element times the old mantissa,
shifted by the new exponent, against the residual row of the previous
program. That sum can overflow when no step of the arithmetic saturates,
and it can repeat a clamp that the previous update already reported.
Nothing is written from these entries, so samples and weights stayed
exact, and only ``stat_sat`` and STATUS.SATURATED were wrong.

Change
~~~~~~

The two issue slots of period 5 carry no valid bit, so the pipeline holds
only invalid entries when the clock gate closes, and every check in it
(the apply clamp, the sum's saturation and the enables of the result
registers) reads the valid bit. The MAC array's pipelines advance only
on a valid entry, a drain or a reduction, and their saturation checks
are qualified by the advance, so they do not keep entries of this kind.

In gates, the valid bit at the first tag register becomes the old one
AND (phase[2] OR period <= 4), since the residual slots sit in phases 0
and 1 and the first-result slots in phases 4 and 5. That is an o21ai for
period <= 4, an or2 and an and2, all three from the spare mix, and the
tag register's data pin moves to the and2. The ECO netlist is proved
equivalent to the patched RTL, and the same proof against the 3.2 RTL
fails and names that register.

Goals
~~~~~

The ECO adds no cell, so it keeps the 3.2 goals: cell area after layout
at most 512,483 um2 a lane and 461,399 um2 at the top, block workload
power at most 73.98 mW, the 3.0 outlines and pin plan, positive setup
and hold in both modes at both levels, now with ``scan_en`` timed in
shift mode, and flat setup at func slow of at least +0.10 ns with
positive hold. The top keeps its 3.2 database cell for cell and wire for
wire, and only its GDS is streamed again around the changed lane.

Tests
~~~~~

The case ``saturation_reads``, generated from the model and played in the
numeric run, sends seven pulses and reads STATUS after each one's samples
have left, when no gate is in flight, so every read is exact. Noise with
small final alpha exponents is followed by a plane wave whose first
exponents are larger, two saturating pulses are cleared and followed by
quiet ones, and the generator asserts which pulses saturate in the model.
The 3.2 RTL fails it at the three reads after pulses that saturate
nothing, which ``make saturation-test-release`` requires. The case is
part of the ECO's test patch, with one line of the testbench's numeric
list, because the tree's testbench is the locked one.
