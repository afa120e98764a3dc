Scan enable in the shift mode 3.2
=================================

Both shift SDCs held ``scan_en`` at 1 by case analysis together with
``test_mode``, and the functional SDCs hold it at 0 under sign-off. A pin
under case analysis is a constant, so no sign-off run, and no flat run,
timed a path from ``scan_en`` to the SE pin of a scan flop or the test
enable of a clock gate. A rebuild or an ECO could lengthen the
scan-enable tree by any amount and every timing check would still pass.
We saw that on the 3.2 lane: with ``scan_en``'s input delay pushed to
36 ns by a scratch line in the old shift SDC, sign-off timing passed
unchanged.

Fix
---

The shift SDCs now hold only ``test_mode`` at 1. ``scan_en`` was already
in the port lists of both, so it takes the 20 ns half-cycle budget on
``clk`` like the other shift ports, for setup and hold. At the top it also
reaches chain 11 and the register port's two clock gates on ``reg_clk``
(82 pins). The functional crossing bound from ``clk`` to ``reg_clk``
(6.944 ns, clock latency left out) then caught those paths with their
20 ns budget counted in, and read -21.866 ns on
``u_reg_port.reg_rdata[16]$_DFF_P_/SCE`` flat at slow. They now have a
bound of their own, one shift period from the ``clk`` edge. Their hold
stays cut by the crossings' hold exception, so those 82 pins have setup
only.

Two other ways were tried and dropped. A ``-min`` delay on ``reg_clk``
gave those pins a hold check, but the hand-off's model constraints script
then swaps it with the early ``-max`` it sets while restating the port,
and stops (``reads better from scan_en than under the bound``). False
paths between the two launches fail sign-off's crossing check (``no bound
on the paths to u_reg_port.access_index[0]$_DFF_P_/SCE``). Written with
``-through [get_ports scan_en]`` the bound works in the timer, but
sign-off's exception check reads it as matching no path, and with
``-through [get_nets scan_en]`` sign-off's timer crashed.

Nothing else enters shift timing. We timed every input pin of every
flop, clock gate, SRAM and lane flat at slow with the old and the new
shift SDC. Exactly the 18,615 SE and test-enable pins that ``scan_en``
drives (the 374 spare flops' tied pins aside) were newly timed for setup,
and all but the 82 on ``reg_clk`` for hold. 67 data pins moved by 0.5 ps
at most. Data pins, clock gate enables and the SRAM wrapper's read
registers were already timed in shift, because the cells' data checks have
no condition on SE.

Results
-------

We ran sign-off timing (``signoff run ... --only timing``) and ``make
flat-timing`` on the layout rebuilt from scratch in
``/var/cache/wragby/b33``, copied to ``/var/cache/wragby/h_scan``. Sign-off
wrote ``so_lane_timing`` and ``so_top_timing`` there, and with the old SDCs
``so_lane_timing_head`` and ``so_top_timing_head``. Worst slack of the
paths from ``scan_en`` in the shift mode, in ns:

=========================  ======  ======  ======  ==================================================
Level                      slow    typ     fast    End pin (slow)
=========================  ======  ======  ======  ==================================================
lane, setup                15.061  16.860  17.904  ``u_lane_sequencer.diag_load[3][2]$_DFF_PN0_/SCE``
lane, hold                 0.439   0.249   0.140   ``u_lane_sequencer.request_den[7]$_DFF_PN0_/SCE``
top, setup at lane pins    10.101  13.903  16.083  ``u_lane3/scan_en``
top, setup, own ``clk``    12.931  15.629  17.180  ``u_egress.u_queue_gate.u_cell/SCE``
top, setup, ``reg_clk``    11.548  14.810  16.694  ``u_reg_port.reg_rdata[16]$_DFF_P_/SCE``
top, hold                  0.468   0.268   0.150   ``u_steering.x_q[7]$_DFF_P_/SCE``
flat, setup                9.830   -       15.995  ``u_lane3/u_lane_sequencer.num[1][10]$_DFF_PN0_/SCE``
flat, setup, ``reg_clk``   11.190  -       16.592  ``u_reg_port.reg_rdata[16]$_DFF_P_/SCE``
flat, hold                 0.453   -       0.162   ``u_steering.x_q[7]$_DFF_P_/SCE``
=========================  ======  ======  ======  ==================================================

The top's hold at the lane pins is 2.597, 1.562 and 0.968 ns. At fast the
flat setup end moves to ``diag_load[3][2]`` in lane 3, and the ``reg_clk``
ends at both levels to ``reg_rdata[26]``. The hold ends stay.

================================  ===============  ===============
Sign-off timing, shift mode       old shift SDCs   new shift SDCs
================================  ===============  ===============
lane timed endpoints              16,873           20,486
top timed endpoints               19,654           23,821
endpoints from ``scan_en``        none             3,613 and 4,167
lane, ``scan_en`` at 36 ns        pass             fail, -0.939 ns
================================  ===============  ===============

The worst shift slack of every item is unchanged at both levels except
the output holds at slow and fast, which moved by 0.04 ps at most. With the
pushed input delay, sign-off now fails as it should::

    FAIL  slack        41 of 42 items passed, 52 s
            fail setup/shift/slow_1p08V_125C: -0.93937 ns (at least 0), scan_en to u_lane_sequencer.diag_load[3][2]$_DFF_PN0_/SCE; 445 of 10752 endpoints miss, by 146.6 ns in all

Flat timing now prints a ``scan_en`` line in the shift mode and fails when
``scan_en`` has no path. Given the old top shift SDC it failed::

    flat timing: no scan_en path found
    flat timing shift slow: FAIL

Hand-off
--------

The lane's shift models gained setup and hold arcs on ``scan_en``, equal
to those of its functional models. The top's shift model constraints stop
on the ``reg_clk`` paths unless ``scan_en:reg_clk`` is among the shift
bounds of the hand-off, as it was in the functional ones up to 2.1::

    model_sdc: scan_en:reg_clk is a bounded port path that BOUNDS leaves out

With it (``MODEL_BOUNDS_shift`` given on make's command line, and since
then set in ``flow/handoff.mk``), the models
were written, and the hand-off SDC check of both levels and ``make
model-vs-layout`` passed at all three corners. ``scan_en`` reads 9.839 ns
of setup on the model at slow against 9.838 ns flat, and 14.898 against
14.893 ns on the lane's model.

Later runs in the main working build: whole sign-off of the 3.2 levels
with these SDCs (``gsc_lane`` 29 passed, ``wragby_gsc`` 30 passed), and the
full 3.3 hand-off with its manifest (run record Saturation flag ECO
(release 3.3)). Not run: flat timing at the typical corner, which the
check does not run. The bound on the ``reg_clk`` paths stays in the model constraints
after the restatement, so a chip timing the model can read them better
than the layout by up to the ``reg_clk`` tree's latency (0.88 ns at slow).
This was not measured by endpoint. Flat they have 1.36 ns (slow) and
0.60 ns (fast) more slack than the ``clk`` paths, so they do not set the
port's slack.

Hold of ``scan_en`` on the top's shift model
--------------------------------------------

Probe on the 3.3 hand-off made in the working build of release 3.3
(README, Status), run outside make in a scratch folder:
the top's shift model at the slow and fast corners, in the model check's
wrapper netlist with the shift model constraints of the same corner, timed
by the router's timer with ``report_checks -from [get_ports scan_en] -to
[get_clocks reg_clk] -path_delay min``.

- As written, the model constraints give no such path at either corner:
  ``scan_en``'s minimum input delay is on ``clk`` alone,
  and the hold exception from ``clk`` to ``reg_clk`` cuts it. Its hold
  on ``clk`` reads +0.14 ns (fast) and +0.44 ns (slow).
- The Liberty still carries a hold arc from ``scan_en`` to ``reg_clk``
  (library hold time -0.84 ns at fast, -2.31 ns at slow for the probe's
  transitions). With a scratch minimum input delay of 0 on ``reg_clk``
  added, the model reads that hold at +0.75 ns (fast) and +2.16 ns
  (slow).

No check compares that arc with the layout, whose hold at the 82 pins is
cut by the same exception, so the second figure says nothing about the
block and is not a hold check of it. The integration notes (Timing the
block in the chip) say that the chip cannot time ``scan_en``'s hold at
those pins with the hand-off's models and constraints.
