Area and power by unit and group for release 2.0
================================================

Release 2.0 is to recover area and power without changing the block's
function. Before anything changes, we measure release 1.1 by unit, from a
synthesis that keeps the hierarchy, and by group, from the sign-off runs
of its layouts. Later sections will hold the same figures for 2.0.

Release 1.1
-----------

All layout and power figures come from the clean build of commit 423ea08,
which built and signed off release 1.1 (configurations ``gsc_lane_eco``
and ``wragby_gsc_eco``, see Release 1.1: the warm-start change as an
ECO). The synthesis figures come from
main's sources, which are those of 1.1.

Synthesis by unit
~~~~~~~~~~~~~~~~~

The hierarchical synthesis uses the release script, the level's functional
SDC and the approved cells, with every module kept. The top takes the lane
as a black box, as the release synthesis does. It was run at commit
7b84296 in a fresh build folder with::

    make breakdown-synth breakdown-registers THREADS=4

It took 11 seconds for both levels. The units are the instances below each
level's top module. The SRAM wrappers are taken out of the stores and the
vector unit into rows of their own, and the multipliers are shown inside
their units. Area is standard-cell area at synthesis, and the SRAM macros
are listed apart.

================================  ======  =======  =====  =========  ===========
Lane unit                         Cells   Area     Share  Registers  Clock gates
                                          (um2)
================================  ======  =======  =====  =========  ===========
MAC pair                          11,517  198,096  40.5%  1,636      12
of which 2 complex multipliers    5,609   79,101   16.2%  334        0
Vector unit                       6,566   109,938  22.5%  795        9
of which 4 multipliers            3,442   51,186   10.5%  272        0
Sequencer                         4,636   80,755   16.5%  650        0
Output unit                       2,671   47,271   9.7%   386        3
of which 1 multiplier             1,218   18,080   3.7%   81         0
Weight store                      1,114   24,689   5.0%   256        0
Snapshot store                    463     11,032   2.3%   135        0
SRAM wrapper 512x64               97      3,440    0.7%   64         0
SRAM wrapper 256x64               97      3,442    0.7%   64         0
SRAM wrapper 64x64                112     3,671    0.8%   64         0
Lane's own cells                  308     6,637    1.4%   99         0
Total                             27,581  488,970  100%   4,149      24
================================  ======  =======  =====  =========  ===========

The three SRAM macros add 293,772 um2 (512x64 150,102, 256x64 93,181,
64x64 50,489). The MAC pair is ``serial_macs.u_mac_array``, and the
wrappers sit below ``u_weight_store``, ``u_snap_store`` and
``u_vector_unit``.

=====================  ======  =======  =====  =========  ===========
Top unit               Cells   Area     Share  Registers  Clock gates
                               (um2)
=====================  ======  =======  =====  =========  ===========
Egress                 4,543   113,915  26.3%  1,299      0
Steering               6,056   90,517   20.9%  450        1
Register file          2,779   70,085   16.2%  839        0
Scalar unit            2,148   49,203   11.4%  541        1
Ingress                1,223   43,778   10.1%  722        4
Blocking               1,865   39,554   9.1%   408        0
Broadcast              395     19,351   4.5%   395        0
Register port          180     5,810    1.3%   83         0
Reset control          16      530      0.1%   8          0
Top's own cells        84      642      0.1%   0          0
Total                  19,289  433,384  100%   4,745      6
=====================  ======  =======  =====  =========  ===========

Kept borders cost little here. The release synthesis of the same sources
(``make synth-lane synth-top``, same build) gives 27,459 cells, 483,325
um2 and 4,137 registers for the lane and 19,301 cells, 431,550 um2 and
4,745 registers for the top, so the unit figures are within 1.2% of the
flat netlist's. The lane's cell count equals the 1.1 sign-off's
``synth_cells``, and both register records equal those of the release
build byte for byte.

Area after layout
~~~~~~~~~~~~~~~~~

The layouts are grouped instance by instance from the final DEF of each
level (``eco/gsc_lane/pnr/final.def`` and ``eco/wragby_gsc/pnr/final.def``
of the release build). Clock buffers are the buffers and inverters whose
outputs reach only clock pins, directly or through other such cells. Hold
buffers are those that hold repair inserted (named ``hold*``). The other
buffers come from repair, port buffering and synthesis. Inverters off the
clock tree count as logic.

=========================  ================  ================
Standard cells (um2)       Lane              Top
=========================  ================  ================
Logic                      285,216 (23,762)  194,767 (14,230)
Registers                  262,740 (4,136)   301,285 (4,745)
Repair and port buffers    25,835 (2,580)    40,804 (4,091)
Clock buffers              17,271 (687)      19,712 (784)
Hold buffers               4,467 (463)       10,270 (1,114)
Clock gates                740 (24)          185 (6)
Ties                       4,768 (657)       131 (18)
All standard cells         601,038 (32,309)  567,152 (24,988)
=========================  ================  ================

Instance counts are in parentheses. The groups add up to the sign-off
report's ``cell_area_um2`` of the lane. At the top that figure (576,444
um2) also counts the 1,707 antenna diodes (9,292 um2). The hold buffer
shares, 0.74% at the lane and 1.81% at the top, equal those of the
release table on the project's front page. Of the lane's 657 tie cells,
617 hold the SRAM macros' unused pins, 38 came with the netlist change
of 1.1 and 2 from synthesis.

=========================  ===========  ===========
Apart (um2)                Lane         Top
=========================  ===========  ===========
SRAM macros                293,772      none
Fill                       40,178       696,612
Decap                      420,469      none
Antenna diodes             none         9,292
Taps                       none         none
Core (report)              1,391,186    1,273,056
Die (report)               1,412,461    7,033,950
Utilization (report)       64.32%       489.08%
=========================  ===========  ===========

The kit has no tap cells. Sign-off's utilization counts macros, so the
lane's 64.32% includes its SRAMs (51.94% by the project's own definition
of the release table), and the top's 489% counts the four lanes over the top's
own core. The top's standard cells fill 45.3% of that core.

Power by group
~~~~~~~~~~~~~~

Power is the sign-off per-instance table of each level at the typical
corner (1.2 V, 25 C) over the workload bench, grouped like the area. The
clock network is the clock buffers and the clock gates. Each level's own
cells add up to its report's ``power_mw``, less the lanes at the top.

===================  =======  =======  ========  =====
Power (mW)           Lane     Top      Block     Share
===================  =======  =======  ========  =====
Registers            14.167   16.865   73.534    54.1%
Clock network        6.878    10.646   38.156    28.1%
Combinational        4.411    0.617    18.260    13.4%
SRAMs                1.474    none     5.895     4.3%
Fill, decap, diodes  0.026    none     0.103     0.1%
Total                26.955   28.128   135.948   100%
===================  =======  =======  ========  =====

The block is the top's own cells plus four times the lane. The top's
report already counts it so. Its ``power_mw`` of 135.948 mW holds a
``macro_power_mw`` of 107.820 mW, which is exactly four times the lane's
26.955 mW, and its own cells add up to the rest. The lane's figure is that
of ``u_lane0`` in the workload (the lane's bench instance), so the other
three lanes are taken to switch alike. Our clock network equals the
report's ``clock_power_mw`` at both levels, and its registers equal
``sequential_power_mw``.

Registers and their clock take 82% of the block's power, and the logic
between them only 13%. The top's clock network alone (10.6 mW) is 38% of
the top's own power, with 784 clock buffers over the 3.75 mm die.
Register power by unit, from the same table with registers named by their
RTL path:

=================  =========  ======  ===================  =========  ======
Lane unit          Registers  mW      Top unit             Registers  mW
=================  =========  ======  ===================  =========  ======
MAC pair           1,623      6.352   Egress               1,299      5.205
Sequencer          650        3.061   Register file        839        4.343
Weight store       320        1.442   Scalar unit          541        2.458
Vector unit        859        1.173   Blocking             408        1.653
Snapshot store     199        1.128   Broadcast            395        1.643
Output unit        386        0.584   Ingress              722        0.936
Lane's own         99         0.428   Steering             450        0.423
                                      Register port        83         0.153
                                      Reset control        8          0.051
=================  =========  ======  ===================  =========  ======

Largest register groups
~~~~~~~~~~~~~~~~~~~~~~~

From the register records of the release synthesis
(``synth/reports/registers.tsv`` of each level), grouped by RTL name with
the indexes taken out. Gated bits are those behind a clock gate already,
and ``u_mac_array`` stands for ``serial_macs.u_mac_array``.

=====================================================  =====  =====
Lane register group                                    Bits   Gated
=====================================================  =====  =====
``u_mac_array.accumulator_bank[].u_second.value``      248    248
``u_mac_array.operand_bank[].u_word.value``            244    244
``u_mac_array.delay_element[][]``                      240    240
``u_mac_array.accumulator_bank[].beam_free.u_first``   186    186
``u_weight_store.epoch_flags``                         128    0
``u_weight_store.valid_flags``                         128    0
``u_lane_sequencer.num[][]``                           108    0
``u_lane_sequencer.request_value[][]``                 108    0
``u_mac_array.reduced``                                64     64
``snap_data_q``                                        64     0
``u_output_unit.res_data``                             64     0
``u_output_unit.u_snapshot_hold.value``                64     64
All 205 groups                                         4,137  2,555
=====================================================  =====  =====

=====================================================  =====  =====
Top register group                                     Bits   Gated
=====================================================  =====  =====
``u_egress.entry_data[][]``                            1,024  0
``u_ingress.g_beat[].beat_word``                       512    512
``u_broadcast.snap_data``                              256    0
``u_reg_file.active[][]``                              256    0
``u_reg_file.pending[][]``                             256    0
``u_reg_file.shadow[][]``                              256    0
``u_blocking.blocked[][]``                             224    0
``u_egress.entry_gate[][]``                            144    0
``u_ingress.data_pin``                                 128    0
``u_scalar_unit.request_den[][]``                      128    0
``u_scalar_unit.request_num[][]``                      128    0
``u_blocking.word_data``                               64     0
All 171 groups                                         4,745  990
=====================================================  =====  =====

The lane's MAC pair is gated already and still draws 6.4 mW in its
registers, because it works most cycles. The top gates only a fifth of
its registers. Its egress entries and the register file's three banks
(1,792 bits) hold their values for many cycles, and the registers of these
two units draw 9.5 mW, so they are the first candidates for clock gates.

Commands and checks
~~~~~~~~~~~~~~~~~~~

The layout and power figures were made at commit 7b84296 with::

    R=/var/cache/wragby/rel12_build
    make breakdown-power POWER_LANE_SIGNOFF=$R/signoff/gsc_lane_eco \
        POWER_TOP_SIGNOFF=$R/signoff/wragby_gsc_eco \
        POWER_LANE_DEF=$R/eco/gsc_lane/pnr/final.def \
        POWER_TOP_DEF=$R/eco/wragby_gsc/pnr/final.def \
        POWER_LANE_VIEWS=$R/eco/gsc_lane/views POWER_OUT=build/breakdown/power_1.1.txt

Without these variables the target reads this build's own sign-off runs
and final DEFs. Each script was seen to fail (exit 2) on a bad input. The
unit table stopped on a cell line of the synthesis report with a word
added::

    unit_breakdown: /tmp/bad2.txt:516: cannot read '146     1324.512   sg13g2_buf_2 (port)'

The power breakdown stopped on a build without a layout (``no such file
... build/gsc_lane/views/gsc_lane.lef``) and on a power table whose total
of one instance read ``n/a``::

    power_breakdown: /tmp/badpower/power/instances.tsv:5000: cannot read 'FILLER_115_1050 ...'

The register groups stopped on a record line with its last field cut.

Not measured
~~~~~~~~~~~~

Power by unit is given for registers only. The layout's buffers, clock tree
and most logic cells carry no RTL path after synthesis and repair, so
their power cannot be assigned to units by name. Area by unit after
layout is not measured for the same reason. The three lanes other than
``u_lane0`` were not simulated for power, and no corner other than typical
was looked at. Release 1.0 was not broken down. The second copy of the
release build (``make rebuild-1.1``) was not compared, because it had not
finished.


Release 2.0
-----------

The 2.0 figures come from the build that was signed off (RTL at 8625790,
``make signoff-lane signoff-top SIGNOFF_FLAGS=--record``; SIGNOFF PASS at
both levels), with ``make breakdown-synth breakdown-registers
breakdown-power`` on the same build folder. The build was brought up stage
by stage in one folder. A fresh clone of commit a4d9bbe, built and signed
off from an empty build folder by ``make -k signoff SIGNOFF_FLAGS="--record
-j 10"`` (44 minutes, SIGNOFF PASS at both levels, every own check passed),
wrote the same figures to ``runs/signoff.csv``, and its hand-off GDS and
timing models are byte for byte those of this build.

Before and after
~~~~~~~~~~~~~~~~

=========================================  ==================  ==================
Figure                                     1.1 (423ea08)       2.0
=========================================  ==================  ==================
lane synthesis: cells / registers          27,459 / 4,137      21,801 / 3,527
top synthesis: cells / registers           19,301 / 4,745      13,782 / 4,098
lane standard-cell area after layout       601,038 um2         495,491 um2 (-17.6%)
top standard-cell area (sign-off figure)   576,444 um2         450,688 um2 (-21.8%)
lane clock gates / top clock gates         24 / 6              78 / 60
lane die                                   1,859.04 x 759.78   1,726.08 x 706.86
die                                        3,751.7 x 1,874.9   3,485.8 x 1,742.6
lane utilization (own, at the start)       51.94%              51.94%
workload power, lane, typical              26.95 mW            14.82 mW
workload power, block, typical             135.95 mW           63.47 mW (-53%)
setup slack, lane / top (sign-off)         +0.640 / +0.615 ns  +0.613 / +0.350 ns
hold slack, lane / top (sign-off)          +0.052 / +0.105 ns  +0.060 / +0.094 ns
hold buffers, lane / top                   0.74% / 1.81%       0.83% / 2.80%
IR drop, lane / top                        0.12% / 0.08%       0.06% / 0.05%
clock insertion, lane / top, slow (mean)   1.438 / 2.605 ns    1.225 / 2.470 ns
clock spread, lane / top, slow             0.228 / 0.342 ns    0.210 / 0.350 ns
longest scan chain                         424                 365
first global route, lane / top             2 / 15 edges        0 / 0 edges
DRC, LVS                                   clean               clean
census of final netlists and layouts       clean               clean
=========================================  ==================  ==================

The largest cuts came from clock gates in place of load-enable
multiplexers, from registers that the function no longer needs (the
weight store's 256 flags, the lanes' pulse-end pins and their drivers,
partial products held where operands do), from bits that the values never
reach, and at the top from the three-multiplier steering product. Power
fell most in the registers, whose clock pins are now toggled only when
they load: 14.17 to 6.29 mW in a lane.

Synthesis by unit
~~~~~~~~~~~~~~~~~

===============================  ==============  ======  ========  ======  =========  ===========  ========
Unit                             Module           Cells  Area um2   Share  Registers  Clock gates  SRAM um2
===============================  ==============  ======  ========  ======  =========  ===========  ========
gsc_lane (own cells)             gsc_lane           198     5,728    1.4%         99            0
u_weight_store                   weight_store         0         0    0.0%          0            0
u_weight_store/u_sram            sram_512x64        100     3,529    0.9%         65            1   150,102
serial_macs.u_mac_array          mac_serial      10,010   178,277   44.7%      1,493           28
  of which 2 x complex_multiply                   4,771    67,701   17.0%        248            0
u_lane_sequencer                 lane_sequencer   3,346    65,609   16.5%        617           23
u_snap_store                     snap_store         418    10,106    2.5%        135            8
u_snap_store/u_sram              sram_256x64        100     3,531    0.9%         65            1    93,181
u_vector_unit                    vector_unit      5,178    87,761   22.0%        635           10
  of which 2 x split_multiply                     1,698    24,008    6.0%         88            0
u_vector_unit/u_sram             sram_64x64          99     3,629    0.9%         65            1    50,489
u_output_unit                    output_unit      2,245    40,537   10.2%        353            6
  of which 1 x split_multiply                     1,100    15,898    4.0%         64            0
Total                                            21,694   398,707  100.0%      3,527           78   293,772
===============================  ==============  ======  ========  ======  =========  ===========  ========

Standard cells only.
3 SRAM macros of 293,772 um2 are shown apart.

======================  =============  ======  ========  ======  =========  ===========  ========
Unit                    Module          Cells  Area um2   Share  Registers  Clock gates  SRAM um2
======================  =============  ======  ========  ======  =========  ===========  ========
wragby_gsc (own cells)  wragby_gsc         23       198    0.1%          0            0
u_steering              steering        5,298    74,839   23.2%        305            1
u_ingress               ingress         1,154    41,973   13.0%        701            5
u_reg_port              reg_port           92     4,218    1.3%         83            2
u_blocking              blocking        1,207    27,245    8.4%        334           10
u_reset_control         reset_control      16       530    0.2%          8            0
u_reg_file              reg_file        1,742    51,993   16.1%        839           13
u_broadcast             broadcast         140     6,822    2.1%        138            2
u_scalar_unit           scalar_unit     1,234    31,146    9.6%        423           10
u_egress                egress          2,945    83,878   26.0%      1,267           17
Total                                  13,851   322,842  100.0%      4,098           60         0
======================  =============  ======  ========  ======  =========  ===========  ========

Standard cells only.
4 instances of gsc_lane are black boxes, not counted.

Layout area and power by group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Standard-cell area after layout (um2)

=======================  ================  ================
Group (instances)                gsc_lane        wragby_gsc
=======================  ================  ================
logic                    226,446 (18,429)   120,238 (9,841)
repair and port buffers    21,238 (2,100)    28,484 (2,860)
hold buffers                  4,106 (428)    12,385 (1,361)
clock buffers                16,636 (673)      19,512 (758)
registers                 224,064 (3,527)   260,321 (4,098)
clock gates                    2,406 (78)        1,851 (60)
ties                             595 (82)          123 (17)
standard cells           495,491 (25,317)  442,915 (18,995)
SRAM macros                   293,772 (3)             0 (0)
fill                      32,037 (11,924)  639,923 (56,013)
decap                    343,306 (29,255)             0 (0)
antenna diodes                      0 (0)     7,773 (1,428)
cell area (report)                495,491           450,688
core (report)                   1,200,334         1,090,610
die (report)                    1,220,097         6,074,216
utilization (report)               65.75%           488.82%
=======================  ================  ================

Workload power at the typical corner (mW), each level's own cells

======================  ========  ==========  ======  ======
Group                   gsc_lane  wragby_gsc   Block   Share
======================  ========  ==========  ======  ======
clock network              2.988       2.283  14.237   22.4%
registers                  6.290       1.404  26.563   41.9%
combinational              4.050       0.501  16.702   26.3%
SRAMs                      1.471       0.000   5.886    9.3%
fill, decap and diodes     0.021       0.000   0.084    0.1%
own total                 14.821       4.188  63.471  100.0%
copies in the block            4           1
report power_mw           14.821      63.471
of which held blocks       0.000      59.283
======================  ========  ==========  ======  ======

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

Removing the lanes' ``res_gate`` bits 1 and 0, which the top no longer
reads, moved the lane's mutant draw from 26 to 25 of 30, so it was undone
for this release and the open pins stay. A fence for the register port's
registers over the channel's mouth made the top's first global route worse
(run record Top global route). Synthesis at a free period with an area
trade-off gave a larger lane (805,000 um2 with SRAMs against 767,000) and
was dropped. Power was not measured per unit for logic, because layout
cells carry no RTL name.

Two own checks failed on the 2.0 layouts and were mended after sign-off,
without a change to the design or its layout. ``make model-vs-layout``
read the functional models' resets 311 ps too good at the slow corner,
because the model constraints had nothing standing for the reset bound's
ends at the test-mode bypass inputs, which repair had buffered to 1.19 ns
(run record Model against layout, Release 2.0). ``make equivalence-lane``
found no answer within its hour, because the MAC pair's ten-word delay
ring reads X beyond its words and the job treated X as a free value; it
now treats X as don't-care (``tools/README.rst``, Equivalence).
