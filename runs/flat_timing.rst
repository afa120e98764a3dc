Flat timing: port hold at the fast corner
==========================================

The flat timing check (``scripts/flat_timing.tcl``, run by ``make
flat-timing``) times the routed top with its four routed lanes and the
parasitics of each. At commit 0fc367b it missed hold by 14 ps at the fast
corner, in both modes, while each level passed sign-off alone:

.. code-block:: text

   min   -0.014  scan_in[0] -> u_ingress.data_pin[12]$_DFF_P_/SCD
   min    0.001  pulse_strobe -> u_ingress.strobe_pin$_DFF_PP0_/D
   min    0.009  in_data[53] -> u_ingress.data_pin[53]$_DFF_P_/D

Cause
-----

Every miss and near miss was a top input port into the ingress registers.
The port budgets count from the mean clock arrival at the registers. In the
top's own runs the lanes are timing views, so the mean covers the top's 4,663
registers only. In the flat run it also covers the 16,716 lane registers, and
those sit ahead of the top's. The reference pin that the constraints pick
was a lane register at 0.911 ns, while the ingress registers capture at
about 1.08 ns, so every input path lost that difference.

The mean arrivals of the rebuilt layout, from the flat run's own report
(midway between early and late, ns):

=========  ====================  ====================
Corner     Top registers         Lane registers
=========  ====================  ====================
slow       2.384                 2.251 to 2.307
fast       1.013                 0.952 to 0.972
=========  ====================  ====================

The top's tree hangs each lane on the tap that brings its registers nearest
the top's mean, judged on placement parasitics at the slow corner. After
routing the lanes land 40 to 60 ps ahead at the fast corner and 80 to 130 ps
at the slow one. The branches read later on placement parasitics than once
extracted (the last branch buffer of ``u_lane0``: 1.15 ns estimated, 1.11 ns
extracted), and the tap steps are coarse.

Fix
---

The top's hold repair now keeps 0.1 ns of margin instead of 0.05 ns
(``flow/top.cfg.tcl``), which covers the 40 to 60 ps shift of the
reference at the fast corner. The lane already used 0.1 ns. The flat check
also prints the mean arrivals above and the worst paths of the whole design,
not only those through a lane pin.

==============================  ==========  ==========
Flat run, worst hold (ns)       0fc367b     this fix
==============================  ==========  ==========
func, fast, all paths           -0.014      +0.019
func, fast, register to reg.    +0.021      +0.021
func, fast, lane crossings      +0.127      +0.128
shift, fast, all paths          -0.014      +0.019
func, slow, all paths           +0.080      +0.176
==============================  ==========  ==========

Setup is unchanged inside the lanes (+0.272 ns at the slow corner on the
flow's parasitics, scaled by 1.12). The top's hold buffers rose from 224 to
394 after the tree. Both columns come from layouts rebuilt on this machine
with ``make gds-top`` and ``make flat-timing``.

Left open: the lanes still sit ahead of the top's registers by up to 133 ps
at the slow corner. Moving them later would take a finer tap than the tree
offers, and it is not needed for any check.

Release run
-----------

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
2534ae6 gave SIGNOFF PASS at both levels, and every own check passed:

.. code-block:: text

   SIGNOFF PASS gsc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS wragby_gsc: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing func fast: pass          (hold +0.019 ns)
   wragby_gsc: 25108 cells, 567610 um2; hold buffers (named hold*) 1509, 13837 um2, 2.44% of cell area (limit 8%)

The top's sign-off hold rose from +0.063 to +0.095 ns and its setup from
+0.683 to +0.721 ns. Global routing of the top left one track short on each
of 5 spine edges (3 before), and detailed routing and DRC were clean.
