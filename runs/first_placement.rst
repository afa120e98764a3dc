First placement of both levels
==============================

The first placed runs took both levels through floorplan, scan swap, grid,
global placement, scan stitching and repair at 8.333 ns, with ideal clocks.
Each level ran in under 20 s.

Top scan chains
---------------

At commit 47c7750 the top stopped at scan stitching. The top has 4,738
``clk`` registers, and the interface gave it nine ``clk`` chains, which
hold at most 4,500 at 500 a chain::

    4738 registers on clk need chains of 527, over 500

The top's registers are real: the egress result buffers, the three
coefficient banks and the broadcast copies. We widened the scan ports from
50 to 52 so that the top has eleven ``clk`` chains and one ``reg_clk``
chain (commit f132256). The chains now hold 417 to 431 registers, and the
``reg_clk`` chain 80.

A path that no mode has
-----------------------

With the chains fixed, the top placed at -0.350 ns (TNS -0.618 ns). Both
failing paths started at ``test_mode``, which the flow's SDC left free
with a half-cycle input delay, and ended at the lanes' reset pins through
the reset bypass mux::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
    -0.350   slack (VIOLATED)

``test_mode`` is 0 in ``func`` and 1 in ``shift``, and never changes within
a mode, so no edge launches that path. The flow's SDC now holds it at 0, as
the sign-off modes do (commit cc787d1), and ``scan_en`` stays free so that
shift paths still get hold repair.

Results
-------

=========================  ===================  ===================
Figure                     before (f132256)     after (cc787d1)
=========================  ===================  ===================
lane M                     4                    2
lane outline               1,974.7 x 808.9 um   1,857.6 x 759.8 um
lane utilization           51.70%               51.91%
lane placed WNS            +0.640 ns            +0.703 ns
top die                    3,983.0 x 1,992.1    3,748.8 x 1,874.9
top placed WNS / TNS       -0.350 / -0.618 ns   +0.349 / 0.000 ns
lane channels              24.0 um              24.0 um
=========================  ===================  ===================

Lane utilization is the architecture's figure (cells with scan flops over
the rows outside the SRAMs and halos), measured by
``scripts/check_floorplan.py``. The worst placed lane path is the 512x64
read into its register, with ideal clocks. The register-port pins on the
south edge made the pin placer warn that only 14 tracks lead out below the
south lanes; those nets are meant to run north on TopMetal1 and were not
routed in this run.
