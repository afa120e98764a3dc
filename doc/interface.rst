Wragby-GSC interface
====================

Wragby-GSC takes steered subarray snapshots on its west edge, cancels the
sidelobe interference in each range gate and emits one cancelled sample per
gate on its east edge. Software sets the look direction and a few options
through a request/acknowledge register port on the south edge. This document
gives what is seen at the ports and registers of the top level
(``wragby_gsc``) and of the lane partition (``gsc_lane``), fully enough to
build a testbench from. The arithmetic that produces each sample is given in
the plan, under Numeric formats and Gate processing.

Clocks and resets
-----------------

=============  ==========  ==================================================
Clock          Period      Use
=============  ==========  ==================================================
``clk``        6.944 ns    core clock, the receiver's ADC clock (144 MHz)
``reg_clk``    25 ns       register port (40 MHz), asynchronous to ``clk``
both, shift    40 ns       scan shift (25 MHz), mode ``shift``
=============  ==========  ==================================================

``rst_n`` resets the core (``clk`` domain) and ``reg_rst_n`` the register
port's own logic (``reg_clk`` domain). Both are active low, asserted
asynchronously and released through a two-flop synchronizer on their clock,
so the logic leaves reset two clock edges after the pin rises. Hold each
reset low for at least one period of its own clock. A reset of one domain
alone does the following.

* ``rst_n`` alone: every core register returns to its reset value (table
  below), the lanes lose their snapshots, gates in flight and stored weights,
  and ``in_ready`` is low. Samples not yet emitted are lost. After the reset
  the ingress discards every beat until the first ``pulse_strobe``. A
  register request waiting or arriving during the reset is served after the
  reset ends. An acknowledge that was already crossing to ``reg_clk`` when
  the reset started still completes, for a transfer that was served before
  the reset; its effect may have been cleared by the reset.
* ``reg_rst_n`` alone: ``reg_ack`` is low and requests are ignored while the
  reset lasts. A request that the core has already served is dropped
  without an acknowledge. A request still raised when the reset ends is
  taken as a new one, served and acknowledged, so a write that was already
  served is served again. Core registers and traffic are not affected.

``reg_ack`` changes only on a ``reg_clk`` edge, apart from the asynchronous
clear by ``reg_rst_n``. ``test_mode`` bypasses both reset synchronizers,
so the reset pins act directly during scan test.

Top-level ports
---------------

================  ====  =======  ====  ===============================================
Port              Dir   Width    Edge  Function
================  ====  =======  ====  ===============================================
``clk``           in    1        W     core clock
``rst_n``         in    1        W     core reset, active low
``in_valid``      in    1        W     beat valid
``in_data``       in    128      W     beat data
``in_ready``      out   1        W     beat ready, from a register
``pulse_strobe``  in    1        W     start of a new pulse, one cycle
``out_valid``     out   1        E     cancelled sample valid, one cycle per sample
``out_data``      out   64       E     cancelled sample, I in [63:32], Q in [31:0]
``out_gate``      out   9        E     range gate of the sample
``reg_clk``       in    1        S     register port clock
``reg_rst_n``     in    1        S     register port reset, active low
``reg_req``       in    1        S     request
``reg_we``        in    1        S     1 for a write, 0 for a read
``reg_addr``      in    12       S     byte address; bits [1:0] are ignored
``reg_wdata``     in    32       S     write data
``reg_ack``       out   1        S     acknowledge
``reg_rdata``     out   32       S     read data, valid while ``reg_ack`` is high
``test_mode``     in    1        W     scan test; bypasses the reset synchronizers
``scan_en``       in    1        W     scan shift enable
``scan_in``       in    52       W     scan chain inputs
``scan_out``      out   52       E     scan chain outputs
================  ====  =======  ====  ===============================================

All outputs come straight from registers. Input and output delays are given
in the plan under Timing budgets.

Scan chains 0 to 10 hold the top's ``clk`` registers, chain 11 its ``reg_clk``
registers, and chains 12 + 10n to 21 + 10n the registers of lane n. In
functional mode ``test_mode`` and ``scan_en`` are 0.

Snapshot ingress
----------------

A snapshot is eight complex channels of 16-bit I and 16-bit Q, sent as two
beats. Beat 0 carries channels 0 to 3 and beat 1 channels 4 to 7. Channel c
sits at bits 32(c mod 4)+31 down to 32(c mod 4) of its beat, I in the upper
16 bits and Q in the lower 16 bits, both two's complement.

A beat is transferred in every cycle in which ``in_valid`` and ``in_ready``
are both high. ``in_valid`` may be high in any cycle and ``in_data`` may
change freely while it is low. ``in_ready`` is low while the core is in
reset. Otherwise ``in_ready`` admits a beat 0 only against a credit. The
ingress holds two credits after reset, each beat 0 takes one, and one comes
back every 120 cycles while fewer than two are held. So any t cycles admit
at most 2 + t/120 snapshots. A beat that a strobe makes beat 0 in a cycle
held open for beat 1 takes the next credit in advance. ``in_ready`` also
drops when 32 snapshots have been accepted whose samples have not been
emitted yet. Once beat 0 of a
snapshot has been transferred, ``in_ready`` stays high until beat 1 has been
transferred.

``pulse_strobe`` is high for one cycle and marks the start of a pulse. A beat
transferred in the strobe cycle is beat 0 of gate 0 of the new pulse. The
previous snapshot must be complete before that cycle: a snapshot of which
only beat 0 has been transferred when the strobe comes is discarded, and
STATUS.BEAT_DROPPED is set. Gates are numbered from 0 in arrival order. A
pulse holds at most 512 gates. A snapshot whose beat 1 is transferred after
gate 511 and before the next strobe is discarded, and STATUS.GATE_OVERFLOW
is set. A beat 0 there that a strobe cuts off sets BEAT_DROPPED only. A pulse ends
at the next strobe, or after gate 511, whichever comes first. A strobe with
no snapshot before the next strobe starts an empty pulse, which produces no
sample.

Beats transferred after a core reset and before the first strobe are
discarded without a status flag.

Cancelled output
----------------

``out_valid`` is high for one cycle for each sample, with the sample on
``out_data`` and its gate on ``out_gate``. Samples leave in gate order,
0 up to the last gate of each pulse, and pulses in order. Every accepted
snapshot of a pulse produces exactly one sample. There is no back-pressure on
the east port. A sample can leave only when the pulse's later snapshots that
its training set needs have arrived, or when the pulse has ended. A strobe
alone releases nothing. The lanes learn that a pulse of fewer than 512 gates
has ended from the first snapshot of the next pulse. So a dwell whose last
pulse is shorter is drained by a further 512-gate pulse, or by one more
snapshot, whose own sample then waits in turn.

The sample is the 32-bit I and 32-bit Q of the cancelled output y, in two's
complement, as defined in the plan under Gate processing. It carries 8
fraction bits relative to the 16-bit beam.

Warm starts after short pulses
------------------------------

From release 1.1 on, every sample is the one the plan's Gate processing
gives, and the start weights of each gate follow from the sequence at the
ports alone, whatever the lanes' timing. Pulses are counted from the last
core reset, and an empty pulse does not count. Gate g of a pulse starts from
the weights with which gate g of the pulse just before finished when all of
these hold, and from W = 0 otherwise:

* WARM_EN is 1 in the CONTROL value that the gate's pulse took,
* a pulse before it exists and has a gate g (its last gate is g or higher),
* gate g of that pulse had a training set and ADAPT_EN was 1 in the
  CONTROL value that pulse took, and
* the pulse of the gate carries no new direction (no COMMIT took effect at
  its start).

A gate may start long after the next pulse has begun, and may finish
after the one after that, without changing anything above. For example, a
19-gate pulse, an 18-gate pulse and a 19-gate pulse: gate 17 of the 18-gate
pulse starts from gate 17 of the first pulse, however late that gate
finishes, and gate 17 of the last pulse starts from gate 17 of the 18-gate
pulse. Gate 0 of the last pulse starts from gate 0 of the 18-gate pulse,
and gates 1 to 16 and 18 start cold, because the 18-gate pulse trained none
of them and has no gate 18. The reference model computes every sample, and
the testbench compares each one exactly (test case ``late_gates``).

CONTROL once per pulse
----------------------

From release 2.1 on a pulse takes CONTROL once, and every gate of the
pulse uses that value, however long it waits for a slot in its lane. The
pulse takes it when its gate 17 (its 18th snapshot) is accepted, at the
second rising ``clk`` edge after the edge at which the pins transfer beat 1
of that snapshot. The value taken is the one CONTROL held before that
edge. A pulse of 17 gates or fewer takes nothing, because none of its
gates has a training set and CONTROL changes none of its samples.

Software may therefore write CONTROL at any time. A write reaches every
pulse whose gate 17 is accepted after the write is served. For example,
with pulses of 36 gates and WARM_EN cleared while the first gates of the
third pulse arrive, every gate of the second pulse starts warm from the
first and every gate of the third starts cold, whichever gates are still
waiting in the lanes when the write is served.

Release 2.0 read CONTROL when each gate started and asked software to
write it only after the last sample of the previous pulse had left and
before the next pulse had 18 snapshots or ended, or while the block was
idle. A write kept to that rule, with ``reg_ack`` seen high before beat 1
of the pulse's gate 17 is transferred, is served before the pulse it was
meant for takes CONTROL and after the pulse before took its own, so
software that kept the 2.0 rule sees exactly the outputs of 2.0. A request
still waiting for ``reg_ack`` when that beat is transferred may be served
on either side of the take.

A core reset sets CONTROL to 0x00000003 and drops every pulse in flight
with the value it took. The first pulse after the reset takes CONTROL at
its own gate 17. A reset of the register port alone changes neither
CONTROL nor a value that a pulse has taken.

Version 1.0 clears the stored weights above the last gate of the ending
pulse at each pulse start, and stores a gate's weights as valid only if at
most one pulse start has passed since its own. After a short pulse a gate
that its lane starts or finishes late can therefore start cold where
release 1.1 warm-starts it. With pulses P, Q and R in a row, of n_P and n_Q
gates, this can happen to gate g of P when Q has 1 to 7 gates and g is at
least n_Q and n_P + n_Q - 31, and to gate g of Q that warm-starts from gate
g of P when g is at least n_P + n_Q - 31. The change then carries on through
the warm starts of gate g in later pulses. Version 1.0's model lists the
cold outcome of such gates as well, and its testbench accepts either.
Random sequences later showed the first kind also with Q of 8 and 9 gates
(pulses of 21, 25, 41, 33 and 8 gates: gate 32 of the 33-gate pulse), which
version 1.0's model does not list (design review, O2).

Register port
-------------

The port is a four-phase request/acknowledge handshake on ``reg_clk``. The
requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
``reg_req`` in the same cycle, and holds all four until ``reg_ack`` is high.
It then lowers ``reg_req`` and may start the next request once ``reg_ack`` is
low again. ``reg_rdata`` is valid while ``reg_ack`` is high after a read. The
port serves one request at a time, so two requests never meet. A request is
served in the ``clk`` domain, so its order against snapshots is the order of
the cycles in which each is seen there. ``reg_ack`` rises at most 6
``reg_clk`` cycles after ``reg_req`` is first high at a ``reg_clk`` edge, and
falls at the second ``reg_clk`` edge after ``reg_req`` falls. The bound holds
at both ``clk`` grades (6.944 and 8.333 ns) and allows one extra cycle at
each of the two synchronizers, which a simulation does not take (it gives
at most 4).

A request that is held across a core reset is served once the reset ends.
A CONTROL write held in this way is therefore served after the reset, and
the first pulse after it takes the written value.
If the reset falls between the service and the acknowledge, the request may
be served twice. No register has a side effect on read, and a second write
of the same value has no further effect, so this is harmless.

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. Reads of
unused addresses return 0 and writes to them are ignored. Bits not listed
read 0.

=========  ============  ====  ===========  ===========================================
Address    Name          Type  Reset        Content
=========  ============  ====  ===========  ===========================================
0x000      ID            RO    0x57475343   block identifier
0x004      CONTROL       RW    0x00000003   [0] ADAPT_EN, [1] WARM_EN, [7:4] DIAG_LOAD
0x008      COMMIT        RW    0x00000000   write: commit the shadow coefficients;
                                            read: [0] COMMIT_PENDING
0x00C      STATUS        W1C   0x00000000   [0] BEAT_DROPPED, [1] GATE_OVERFLOW,
                                            [2] SATURATED
0x010      PULSE_COUNT   RO    0x00000000   [15:0] pulses started since reset
0x014      LAST_GATE     RO    0x000001FF   [8:0] last gate of the pulse that ended
                                            most recently
0x040+4c   COEF_SHADOW   RW    0x40000000   channel c (0 to 7): [31:16] I, [15:0] Q
0x080+4c   COEF_ACTIVE   RO    0x40000000   coefficient in use for channel c
=========  ============  ====  ===========  ===========================================

CONTROL.ADAPT_EN enables adaptation. With it cleared every gate emits its
quiescent beam and marks its stored weights invalid. CONTROL.WARM_EN lets a
gate start from the weights of the same gate in the previous pulse; with it
cleared every gate starts from zero weights. CONTROL.DIAG_LOAD (0 to 15)
sets the diagonal loading, 0 being none (see the plan). A pulse takes
CONTROL when its gate 17 is accepted (CONTROL once per pulse), so a change
applies to the pulses whose gate 17 is accepted after it.

The steering coefficients are Q1.14 (0x4000 is 1.0). A write to COMMIT,
with any data, copies all eight COEF_SHADOW registers into a pending bank in
the cycle of the write and sets COMMIT_PENDING. At the next pulse start (the
first accepted snapshot after a strobe) the pending bank becomes the active
one, COMMIT_PENDING clears and the pulse carries the new-direction flag to
the lanes. Shadow writes after the commit therefore never reach the pending
pulse. The pulse start takes effect in the registers when the steering unit
takes gate 0, up to about 20 cycles after its beat 1 was transferred, so
software that reads COMMIT_PENDING or PULSE_COUNT after a strobe must allow
for that. A second commit before the pulse start replaces the pending
bank.

STATUS bits are set by hardware and cleared by writing 1 to them. SATURATED
is set when any lane saturates a step of its arithmetic (see the plan).

PULSE_COUNT counts pulse starts and wraps at 65,535. LAST_GATE holds the
last gate of the pulse that ended most recently, and 511 after reset.
LAST_GATE takes a pulse's last gate at the second rising ``clk`` edge after
the edge at which the pins take the strobe, or beat 1 of gate 511, that
ends it. An empty pulse leaves it unchanged.

Meeting requests
----------------

A register request is served in one ``clk`` cycle, and the register file
takes a pulse start and the status events in one cycle each, so two of them
can meet in a cycle. The table gives the outcome wherever requests can meet
on one register, resource or reset, and says where the order is free. The
cycle of service cannot be seen at the ports, so software that needs a
definite order waits for ``reg_ack`` before the strobe, or 64 ``clk``
cycles after the last beat or strobe before the request.

============================  ================================================  ==============
Meeting                       Outcome                                           Case
============================  ================================================  ==============
COMMIT served in the cycle    The start activates the bank that was pending     ``meetings``
the register file takes a     before this cycle, if any, and flags the new
pulse start                   direction for it. The new commit stays pending
                              for the following pulse start.
COMMIT between the strobe     Applies at this pulse start, because the start    ``meetings``
and that cycle                takes effect in the register file only when the
                              steering unit takes gate 0.
COEF_SHADOW write against     Cannot meet, because the port serves one request  ``direction``
a COMMIT                      at a time. The commit copies the shadow bank as
                              every earlier write left it.
COEF_SHADOW write against     No effect on the pulse. Only a commit moves       ``direction``
a pulse start                 shadow values towards the active bank.
CONTROL write served in the   The pulse takes the value before the write. The   ``control_take``
cycle a pulse takes CONTROL   write applies from the next pulse that takes
                              CONTROL.
CONTROL write against gate    No effect on the gates of pulses that have taken  ``control_random``
starts                        CONTROL. Which gates wait in the lanes does not
                              matter.
Read in the cycle a           Returns the value before that cycle's change      ``meetings``
register changes              (PULSE_COUNT, LAST_GATE, COMMIT_PENDING,
                              COEF_ACTIVE, STATUS).
STATUS write of 1 in the      The bit stays set.                                ``meetings``
cycle of its event
STATUS.SATURATED clear        The order is free. A gate in flight may saturate  ``saturation``
while gates are in flight     before or after the clear.
``rst_n`` during a register   As under Clocks and resets: served after the      ``core_reset``
access                        reset, possibly twice.
``reg_rst_n`` during a        The request is dropped without an acknowledge.    ``reg_reset``
register access               Core registers are not affected.
``pulse_strobe`` or           Ignored until the third rising ``clk`` edge       ``meetings``,
``in_valid`` while the core   after ``rst_n`` rises, and ``in_ready`` is low    ``core_reset``
leaves reset                  until then. A strobe at that edge or later
                              starts a pulse.
``pulse_strobe`` in the       The beat is beat 0 of gate 0 of the new pulse,    ``ingress``
cycle of a beat 1             the half snapshot is discarded and BEAT_DROPPED
                              is set.
============================  ================================================  ==============

The ``meetings`` case sweeps a COMMIT, a read of PULSE_COUNT and a STATUS
clear across a pulse start or a BEAT_DROPPED event in steps of one ``clk``
cycle, and accepts either order at the ports, where the cycle of service is
not seen. The testbench plays it in its register-map run. The project's own
check ``make meetings`` plays the same run with an assertion bound into the
register file, which checks the same-cycle outcomes above and fails when a
sweep never reaches its cycle. The sign-off command's bench may not reach
inside the design, so that assertion stays out of it.

Lane partition ports
--------------------

All lane ports are on the lane's spine edge. Inputs are registered at the
pin inside the lane and outputs come from registers, except ``clk``,
``rst_n``, ``lane_id``, ``test_mode``, ``scan_en`` and the scan chains.

==================  ====  =====  ===================================================
Port                Dir   Width  Function
==================  ====  =====  ===================================================
``clk``             in    1      core clock
``rst_n``           in    1      reset, active low, synchronous release (a registered copy)
``lane_id``         in    2      lane number n; the lane owns gates with gate mod 4 = n
``snap_valid``      in    1      blocked snapshot word valid
``snap_word``       in    2      word index 0 to 3
``snap_start``      in    1      gate 0 of a new pulse (on all four words)
``snap_new_dir``    in    1      with ``snap_start``: the pulse uses a new look direction
``snap_data``       in    64     two complex values, first in [63:32]
``sreq_valid``      out   1      scalar request, one cycle
``sreq_kind``       out   1      0 alpha, 1 beta
``sreq_slot``       out   2      gate slot that asks
``sreq_num``        out   27     numerator
``sreq_den``        out   27     denominator
``srsp_valid``      in    1      scalar response, one cycle
``srsp_kind``       in    1      kind of the request answered
``srsp_slot``       in    2      slot of the request answered
``srsp_mant``       in    12     step mantissa, unsigned
``srsp_exp``        in    6      step exponent, two's complement
``res_valid``       out   1      cancelled sample, one cycle
``res_gate``        out   9      gate of the sample
``res_last``        out   1      the gate is the last of its pulse
``res_data``        out   64     sample, I in [63:32], Q in [31:0]
``res_credit``      in    1      one result buffer at the top was freed
``cfg_adapt_en``    in    1      CONTROL.ADAPT_EN
``cfg_warm_en``     in    1      CONTROL.WARM_EN
``cfg_diag_load``   in    4      CONTROL.DIAG_LOAD
``stat_sat``        out   1      one-cycle pulse: a step saturated
``test_mode``       in    1      scan test, not registered
``scan_en``         in    1      scan shift enable, not registered
``scan_in``         in    10     scan chain inputs
``scan_out``        out   10     scan chain outputs
==================  ====  =====  ===================================================

A snapshot reaches the lanes as four words on consecutive cycles, word 0
first, each carrying the same flags. Words of successive snapshots may
follow on consecutive cycles, at the rate and with the 32 snapshots in
flight that the top's ingress allows (Snapshot ingress). Lanes number the gates of a pulse by
arrival, so the gate itself is not sent. Word 0 holds d and u0, word 1
u1 and u2, word 2 u3 and u4, and word 3 u5 and u6. Each complex value is 32
bits, I in the upper 16. Every lane receives every snapshot and stores it.

A lane has at most one scalar request outstanding. It sends the next request
only after the response to the previous one, so the top's request slot for
the lane is always free when a request arrives, and no ready signal is
needed. Responses return the slot and kind of the request. A response may
come any number of cycles after its request, one at the least.

A lane emits its results in gate order. It starts with four result credits
after reset, spends one for each ``res_valid`` and regains one for each
``res_credit`` pulse. The top returns a credit when it takes a result out of
that lane's four-entry buffer.
