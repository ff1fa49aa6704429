Baseline at 1 GHz
=================

Release 2.0 is the 1 GHz grade of 1.2's function, built again from the RTL on 1.1's die. This
record times the placed design at ``core_clk`` = 1000 ps twice, first with the settings of 1.2
and then with synthesis and the placement repairs set for the new clock, and draws the closure
plan from the paths of both. Nothing here is routed or has a clock tree, so every timing figure
is a placement estimate with ideal clocks, the flow's macro clock lead of 70 ps and the
typical-only macro views under their 10% derate.

Runs
----

Run 1 is commit 77b1770 as it stands, whose layout flow and constraints are 1.2's with the clock
at 1000 ps and the die fixed. Run 2 adds the three settings below, which are
commits de27e7f and 9a91d59, and the hold-out of the ``scan_en`` tree (fd55cd8). Each run was made
with an empty build folder, with ``make layout_place`` (synthesis, floorplan at 1.1's fixed die, pins, M7 bands, grid,
scan swap, placement, spares, scan stitch and detailed placement).

======  ==========================================================================================
Run     Settings
======  ==========================================================================================
run 1   1.2's synthesis and layout settings, only the clock at 1000 ps
run 2   three changes (below): synthesis aims at 97% of the period, the repairs may take SLVT, and
        detailed placement runs a setup repair with 15 ps in hand
======  ==========================================================================================

Run 2 changes these settings, each chosen from a path of run 1.

* Synthesis (``tools/synth.tcl``): ``set_layout_estimate -figures {derate 0.05 aim 0.97}``. Run 1's
  synthesis met its own layout estimate with 1 ps, on ``upd_valid`` into ``loop_spec[84]``, and the
  same paths missed by 31 ps after placement. The 5% derate lengthens only paths between registers,
  and every failing path of run 1 starts at a port, so we aim at 970 ps instead, which holds 30 ps
  on the port paths too. Synthesis then met its estimate with 30 ps to spare.
* Repairs (``flow/setup.tcl``): SLVT is no longer barred in the layout repairs. The failing path
  of run 1 had 2 or 3 SLVT cells among its 9 to 11, and the sizer had nothing faster to offer.
  RVT stays barred, since a free sizer turns most cells to RVT for leakage.
* Detailed placement (``flow/detail_place.tcl``): ``repair_timing -setup -setup_margin 15`` after
  ``repair_design``, with the nets of the ``scan_en`` tree held out of it (below). Run 1 ran only ``repair_design``, which fixes slew and load but no setup, and
  left 160 endpoints failing. The 15 ps are half the tree's 30 ps skew bound, since a capture
  flop can sit that much before the mean clock arrival that the port budgets count from, and the
  repair adds its own allowance for the wires to come.

As first made, run 2 failed the scan enable item of the floorplan check, which CI runs::

    FAIL  scan enable: 2518 of 3667 scan enables reached through buffers, 1 loads on the port, at most 24 on one net, 6 levels

The setup repair had rebuilt a fifth of the ``scan_en`` tree with pairs of SLVT inverters
(``INVx1``, ``INVx3``), although the functional constraints hold ``scan_en`` at 0. The check
follows buffers only, as the tree is built of them, so the stage now marks the tree's 176 nets
``dont_touch`` for the setup repair alone and releases them after it, and the check passes. Every
figure of run 2 in this record is from that layout, made by ``make layout_place`` on commit
fd55cd8. The first layout of run 2 was 1.2 ps worse in setup (+28.5 ps) and otherwise within
a few ps in every group.

The repair in run 2 found 88 endpoints under its margin, removed 322 buffers and inserted 137,
resized 2,285 cells (1,174 of them to another threshold), swapped pins on 105 and rebuilt 268
logic cones. ``make equivalence EQUIVALENCE_NETLIST=build/pnr/detail_place.v`` proves run 2's
placed netlist equal to the RTL (EQUIVALENT, exit 0).

Headline figures
----------------

=======================================  ============================  ============================
Figure                                   Run 1                         Run 2
=======================================  ============================  ============================
Synthesis, own estimate                  met with 1 ps                 met with 30 ps
Synthesized cells (standard cells)       22,874 (22,860)               22,938 (22,924)
Setup, worst at SS (func)                -31.1 ps                      +29.7 ps
Setup, failing endpoints, TNS            160, -3,635.8 ps              0, 0 ps
Setup, worst at SS (capture)             -31.1 ps                      +29.7 ps
Hold, worst at FF (func)                 +3.3 ps                       +2.9 ps
Placed cells, cell area                  25,668, 3,572.1 um2           25,570, 3,566.2 um2
SLVT share, synthesized                  761 (3.33%)                   1,470 (6.41%)
SLVT share, placed                       137 (0.53%)                   1,328 (5.19%)
Starting utilization                     53.1% (16,059.9 um2 core)     53.1%
Placed utilization, taps included        55%                           55%
Early sign-off on the placed DEF         PARTIAL, 5 of 5 passed        PARTIAL, 5 of 5 passed
=======================================  ============================  ============================

The cell counts and shares are those of ``make vt_share`` on the synthesized and placed netlists
(the limit is 28%, and both pass). The placed netlists also hold 192 and 188 RVT cells, the scan
enable tree (BUFx4) and the 22 lockup latches, which the scan stitch puts in. The starting
utilization is the floorplan's figure, cells at their scan twins' area (3,325.5 um2 in run 1,
3,325.3 um2 in run 2) and the macros (5,207.7 um2) over 1.1's core of 160.326 x 100.170 um, and the
placed figure is ``report_design_area`` after detailed placement. The setup and hold figures come
from the stage's own ``report_figures`` line and the path groups below. Capture mode times
``core_clk`` at the same 1000 ps, and its worst path is the same loop table path.

Path groups
-----------

``make speed_report`` times a placed database by path group, as the flow times it (the SDC of
each mode, the macro clock lead, wires estimated from the placement), and times the sign-off run
of release 1.2 in the same groups with 1.2's own constraints (commit 1020255). For run 2::

    make speed_report SPEED_NAME="run 2" SPEED_MORE_RUNS="--run 'run 1' <run 1>/build/reports/speed" \
        SPEED_RELEASE_SIGNOFF=<release build>/signoff/unst_bpu_1_2 \
        SPEED_RELEASE_PLACED=<release build>/pnr/detail_place.odb

Run 1's clone holds 1.2's flow files, which the report scripts are not part of, so its folder was
made by the same script with the same environment, called directly. Every table of this section
is generated by ``flow/scripts/speed_tables.py`` and copied here unchanged.

Each cell gives the worst setup slack of the group at SS and how many of its endpoints fail.
Input groups hold every path from the interface's inputs, output groups every clocked path to its
outputs, so the paths from the reset pins stand apart. Register endpoints go to the stage that
writes them, by register name (``flow/scripts/speed_report.tcl`` has the list). The loop table's
speculative counts are written in P3 and in U1, so the startpoint decides for them, the fold and
early-read registers of the history count as P0, and the checkpoint read of R2 is among the macro
paths. U2 has no registers of its own, as its write registers drive the macro pins, so it is the
write port group into the macros.

The columns:

* run 1 and run 2: the placed designs at 1000 ps.
* 1.2 placed: the placed database of the 1.1 layout that 1.2 was made on, at 1176 ps with 1.2's
  constraints. Set against the next column, it shows what each group gained or lost between
  placement and sign-off at 850 MHz.
* 1.2: the release sign-off run of 1.2 at 1176 ps, timed again on its layout and extracted wires.
  It agrees with sign-off's own figures: +110.0 ps worst in func, +307.0 ps from ``core_rst_n`` to
  ``upd_ready`` in func and +172.5 ps in capture.
* 1.2 less loss: that slack less what the shorter period takes from the group. A budget in ps, a
  ``set_max_delay`` of one core period or a path between ``core_clk`` registers loses 176.5 ps, the scan ports 60% of it (their budget is 40% of
  the period), and the register port, the TAP, ``port_rst_n`` and the ``port_clk`` and ``tck``
  registers nothing.

======  =========================================================  ==================  =================  =================  ========  =============
Group   Paths                                                      run 1               run 2              1.2 placed         1.2       1.2 less loss
======  =========================================================  ==================  =================  =================  ========  =============
input   fetch request                                              +99.7 (0 of 307)    +111.4 (0 of 307)  +142.0 (0 of 307)  +124.9    -51.6
output  fetch response                                             +91.8 (0 of 153)    +115.4 (0 of 153)  +236.1 (0 of 153)  +269.9    +93.4
input   update and redirect                                        -31.1 (160 of 353)  +29.7 (0 of 353)   +44.6 (0 of 353)   +110.0    -66.5
output  update and redirect                                        +5.1 (0 of 1)       +59.9 (0 of 1)     +178.6 (0 of 1)    +204.9    +28.4
input   register port                                              +5880.5 (0 of 14)   +5882.0 (0 of 14)  +5881.2 (0 of 13)  +5768.4   +5768.4
output  register port                                              +5735.3 (0 of 33)   +5733.4 (0 of 33)  +5747.0 (0 of 33)  +5744.4   +5744.4
input   TAP                                                        +11744.9 (0 of 8)   +11733.2 (0 of 8)  +11732.3 (0 of 8)  +11717.0  +11717.0
output  TAP                                                        +1816.5 (0 of 1)    +1803.7 (0 of 1)   +1797.8 (0 of 1)   +1809.2   +1809.2
input   scan and test                                              +477.6 (0 of 24)    +477.6 (0 of 24)   +583.2 (0 of 24)   +452.1    +346.2
output  scan and test                                              +344.2 (0 of 24)    +364.6 (0 of 24)   +449.4 (0 of 24)   +476.0    +370.1
reset   core_rst_n to fetch_req_ready, fetch_rsp_valid, upd_ready  +7.8 (0 of 3)       +68.1 (0 of 3)     +290.7 (0 of 3)    +307.0    +130.5
reset   port_rst_n to rp_ack                                       +5896.8 (0 of 1)    +5897.0 (0 of 1)   +5896.5 (0 of 1)   +5898.2   +5898.2
reset   reset pins to registers                                    +851.1 (0 of 81)    +853.8 (0 of 81)   +979.2 (0 of 81)   +1007.1   +830.6
======  =========================================================  ==================  =================  =================  ========  =============

====================  =========================  ==================  ==================  ==================  =======  =============
Group                 Paths                      run 1               run 2               1.2 placed          1.2      1.2 less loss
====================  =========================  ==================  ==================  ==================  =======  =============
register to register  P0                         +55.0 (0 of 304)    +113.6 (0 of 304)   +114.1 (0 of 304)   +200.2   +23.7
register to register  P1                         +72.3 (0 of 218)    +138.7 (0 of 218)   +238.5 (0 of 218)   +289.6   +113.1
register to register  P2                         +139.4 (0 of 338)   +94.5 (0 of 338)    +336.1 (0 of 338)   +401.9   +225.4
register to register  P3                         +44.2 (0 of 298)    +149.1 (0 of 282)   +120.3 (0 of 290)   +149.6   -26.9
register to register  P4                         +231.4 (0 of 524)   +217.5 (0 of 524)   +400.4 (0 of 524)   +318.1   +141.6
register to register  U0                         +294.9 (0 of 15)    +514.6 (0 of 15)    +354.9 (0 of 15)    +400.1   +223.6
register to register  U1                         +42.8 (0 of 1269)   +103.6 (0 of 1285)  +124.4 (0 of 1277)  +153.8   -22.7
register to register  other                      +100.3 (0 of 119)   +155.1 (0 of 119)   +159.4 (0 of 118)   +194.4   +17.9
register to register  port_clk and tck           +9505.8 (0 of 86)   +9512.8 (0 of 86)   +9555.5 (0 of 85)   +9412.3  +9412.3
register to register  crossing                   +819.5 (0 of 70)    +816.2 (0 of 74)    +994.5 (0 of 72)    +994.9   +818.4
register to register  scan connection            +392.5 (0 of 3643)  +376.0 (0 of 3643)  +460.5 (0 of 3641)  +463.1   +286.6
register to register  clock gate enable          +260.9 (0 of 27)    +412.5 (0 of 27)    +349.1 (0 of 27)    +212.4   +35.9
into macros           two-port read address, P1  +42.8 (0 of 104)    +117.6 (0 of 104)   +174.3 (0 of 104)   +209.3   +32.8
into macros           two-port write port, U2    +205.6 (0 of 1768)  +301.6 (0 of 1768)  +422.1 (0 of 1768)  +288.8   +112.3
into macros           checkpoint macro           +263.5 (0 of 264)   +274.3 (0 of 264)   +358.9 (0 of 264)   +301.5   +125.0
out of macros         two-port read data, P2     +148.9 (0 of 449)   +174.4 (0 of 449)   +219.3 (0 of 449)   +259.0   +82.5
out of macros         checkpoint read data, R2   +7.7 (0 of 769)     +69.6 (0 of 769)    +105.0 (0 of 769)   +165.6   -10.9
====================  =========================  ==================  ==================  ==================  =======  =============

=====  =========================================================  ==================  ==================  ==================  =======  =============
Group  Paths                                                      run 1               run 2               1.2 placed          1.2      1.2 less loss
=====  =========================================================  ==================  ==================  ==================  =======  =============
reset  core_rst_n to fetch_req_ready, fetch_rsp_valid, upd_ready  -11.1 (1 of 3)      +46.7 (0 of 3)      +114.8 (0 of 3)     +172.5   -4.0
reset  port_rst_n to rp_ack                                       +5805.5 (0 of 1)    +5801.6 (0 of 1)    +5816.1 (0 of 1)    +5830.0  +5830.0
reset  reset pins to registers                                    +231.1 (0 of 1892)  +272.7 (0 of 1892)  +298.2 (0 of 1890)  +295.4   +118.9
=====  =========================================================  ==================  ==================  ==================  =======  =============

The 1.2 less loss column is what 1.2's layout would give at 1 GHz with the clock changed alone.
It misses on the fetch request inputs (-51.6 ps), the update inputs (-66.5 ps), P3 (-26.9 ps), U1
(-22.7 ps), the checkpoint read (-10.9 ps) and, in capture, the reset into the handshake outputs
(-4.0 ps). Synthesized again for 1000 ps (run 1), every one of them but the update inputs and the
capture reset comes out positive at placement.

Worst paths
-----------

The 20 worst endpoints of each run in func at SS, with the cells of the data path from the
startpoint's output (clock to Q left out), the buffers and inverters among them, the cells by
threshold (LVT, SLVT, RVT) and by drive strength, the data path delay in ps and the share of it
spent in wires. The endpoints are all flops, so their ``$_DFFE_PP_`` suffix is left out.

====  =====  ============  ==============================  ===============  ==========  ============================  =====  ==========
Rank  Slack  Startpoint    Endpoint                        Cells (buffers)  L / SL / R  Drives                        Path   Wire share
====  =====  ============  ==============================  ===============  ==========  ============================  =====  ==========
1     -31.1  upd_valid     u_core.u_loop.loop_spec[106]/D  10 (6)           8 / 2 / 0   x1 3, x2 2, x6 4, x8 1        301.4  0.11
2     -30.4  upd_valid     u_core.u_loop.loop_spec[109]/D  10 (6)           8 / 2 / 0   x1 3, x2 2, x6 4, x8 1        300.7  0.11
3     -30.4  upd_redirect  u_core.u_loop.loop_spec[129]/D  9 (5)            7 / 2 / 0   x1 3, x2 1, x6 4, x8 1        302.1  0.11
4     -30.1  upd_redirect  u_core.u_loop.loop_spec[126]/D  10 (6)           7 / 3 / 0   x1 1, x2 3, x3 1, x6 4, x8 1  301.8  0.11
5     -29.8  upd_valid     u_core.u_loop.loop_spec[110]/D  10 (6)           8 / 2 / 0   x1 2, x2 2, x6 5, x8 1        305.1  0.11
6     -29.8  upd_valid     u_core.u_loop.loop_spec[91]/D   10 (6)           8 / 2 / 0   x1 2, x2 2, x6 5, x8 1        305.5  0.11
7     -29.3  upd_valid     u_core.u_loop.loop_spec[61]/D   10 (6)           8 / 2 / 0   x1 2, x2 2, x4 1, x6 4, x8 1  304.9  0.10
8     -29.3  upd_redirect  u_core.u_loop.loop_spec[135]/D  10 (6)           7 / 3 / 0   x1 1, x2 3, x3 1, x6 4, x8 1  301.3  0.11
9     -28.7  upd_valid     u_core.u_loop.loop_spec[92]/D   10 (6)           8 / 2 / 0   x1 2, x2 2, x6 5, x8 1        304.4  0.11
10    -28.3  upd_valid     u_core.u_loop.loop_spec[72]/D   10 (6)           8 / 2 / 0   x1 2, x2 2, x4 1, x6 4, x8 1  303.9  0.10
11    -28.2  upd_valid     u_core.u_loop.loop_spec[119]/D  10 (6)           8 / 2 / 0   x1 1, x2 3, x6 5, x8 1        303.9  0.11
12    -28.0  upd_valid     u_core.u_loop.loop_spec[75]/D   10 (6)           8 / 2 / 0   x1 2, x2 2, x4 1, x6 4, x8 1  303.7  0.10
13    -27.6  upd_valid     u_core.u_loop.loop_spec[73]/D   10 (6)           8 / 2 / 0   x1 2, x2 2, x4 1, x6 4, x8 1  303.3  0.10
14    -26.9  upd_valid     u_core.u_loop.loop_spec[82]/D   10 (6)           8 / 2 / 0   x1 2, x2 2, x6 5, x8 1        303.2  0.11
15    -26.9  upd_redirect  u_core.u_loop.loop_spec[123]/D  9 (5)            7 / 2 / 0   x1 3, x2 1, x6 4, x8 1        299.3  0.11
16    -26.8  upd_redirect  u_core.u_loop.loop_spec[36]/D   11 (7)           8 / 3 / 0   x1 1, x2 3, x4 1, x6 5, x8 1  293.4  0.11
17    -26.8  upd_redirect  u_core.u_loop.loop_spec[121]/D  9 (5)            7 / 2 / 0   x1 3, x2 1, x6 4, x8 1        299.3  0.11
18    -26.6  upd_redirect  u_core.u_loop.loop_spec[39]/D   11 (7)           8 / 3 / 0   x1 1, x2 3, x4 1, x6 5, x8 1  293.4  0.11
19    -26.5  upd_valid     u_core.u_loop.loop_spec[130]/D  10 (6)           7 / 3 / 0   x1 1, x2 3, x6 5, x8 1        301.9  0.11
20    -26.4  upd_valid     u_core.u_loop.loop_spec[68]/D   10 (6)           8 / 2 / 0   x1 1, x2 3, x4 1, x6 4, x8 1  301.7  0.10
====  =====  ============  ==============================  ===============  ==========  ============================  =====  ==========

====  =====  ============  ==============================  ===============  ==========  ==================================  =====  ==========
Rank  Slack  Startpoint    Endpoint                        Cells (buffers)  L / SL / R  Drives                              Path   Wire share
====  =====  ============  ==============================  ===============  ==========  ==================================  =====  ==========
1     29.7   upd_valid     u_core.u_loop.loop_spec[50]/D   9 (5)            0 / 9 / 0   x1 2, x2 1, x4 1, x6 4, x8 1        237.0  0.16
2     32.2   upd_valid     u_core.u_loop.loop_spec[131]/D  8 (4)            0 / 8 / 0   x1 1, x2 2, x4 1, x6 3, x8 1        232.9  0.14
3     32.7   upd_valid     u_core.u_loop.loop_spec[132]/D  9 (5)            0 / 9 / 0   x1 1, x2 2, x3 1, x4 1, x6 3, x8 1  232.3  0.14
4     33.5   upd_redirect  u_core.u_loop.loop_spec[20]/D   8 (4)            0 / 8 / 0   x1 2, x2 2, x6 4                    233.8  0.13
5     34.1   upd_valid     u_core.u_loop.loop_spec[135]/D  9 (5)            0 / 9 / 0   x1 1, x2 2, x3 1, x4 1, x6 3, x8 1  231.2  0.14
6     34.6   upd_valid     u_core.u_loop.loop_spec[136]/D  8 (4)            0 / 8 / 0   x1 1, x2 2, x4 1, x6 3, x8 1        230.3  0.14
7     34.6   upd_valid     u_core.u_loop.loop_spec[137]/D  8 (4)            0 / 8 / 0   x1 1, x2 2, x4 1, x6 3, x8 1        230.2  0.14
8     34.7   upd_valid     u_core.u_loop.loop_spec[130]/D  8 (4)            0 / 8 / 0   x1 1, x2 2, x4 1, x6 3, x8 1        230.0  0.14
9     34.7   upd_valid     u_core.u_loop.loop_spec[108]/D  8 (4)            0 / 8 / 0   x1 2, x2 1, x4 1, x6 3, x8 1        229.4  0.16
10    34.8   upd_valid     u_core.u_loop.loop_spec[126]/D  9 (5)            0 / 9 / 0   x1 2, x2 1, x4 1, x6 4, x8 1        230.5  0.14
11    35.0   upd_valid     u_core.u_loop.loop_spec[133]/D  8 (4)            0 / 8 / 0   x1 1, x2 2, x4 1, x6 3, x8 1        229.5  0.14
12    35.1   upd_valid     u_core.u_loop.loop_spec[134]/D  8 (4)            0 / 8 / 0   x1 1, x2 2, x4 1, x6 3, x8 1        229.5  0.14
13    35.2   upd_valid     u_core.u_loop.loop_spec[100]/D  8 (4)            0 / 8 / 0   x1 2, x2 1, x4 1, x6 3, x8 1        228.8  0.16
14    35.3   upd_valid     u_core.u_loop.loop_spec[138]/D  8 (4)            0 / 8 / 0   x1 1, x2 2, x4 1, x6 3, x8 1        230.9  0.14
15    35.6   upd_valid     u_core.u_loop.loop_spec[54]/D   10 (6)           0 / 10 / 0  x1 3, x2 2, x4 1, x6 3, x8 1        229.5  0.16
16    36.1   upd_valid     u_core.u_loop.loop_spec[107]/D  8 (4)            0 / 8 / 0   x1 2, x2 1, x4 1, x6 3, x8 1        227.9  0.16
17    36.7   upd_redirect  u_core.u_loop.loop_spec[25]/D   8 (4)            0 / 8 / 0   x1 2, x2 2, x6 4                    232.7  0.13
18    36.9   upd_valid     u_core.u_loop.loop_spec[150]/D  8 (4)            0 / 8 / 0   x1 1, x2 3, x6 4                    234.1  0.13
19    36.9   upd_valid     u_core.u_loop.loop_spec[155]/D  8 (4)            0 / 8 / 0   x1 1, x2 3, x6 4                    234.2  0.13
20    37.2   upd_valid     u_core.u_loop.loop_spec[139]/D  9 (4)            0 / 9 / 0   x1 1, x2 3, x4 1, x6 3, x8 1        232.5  0.14
====  =====  ============  ==============================  ===============  ==========  ==================================  =====  ==========

Run 1's 20 worst are all one path, from ``upd_valid`` or ``upd_redirect`` into the speculative
counts of the loop table, and the group's 160 failing endpoints are all ``loop_spec`` bits. The
path is short on logic but wide: of its 10 cells, 6 are the inverters and buffers of the tree
that carries the handshake to the 160 bits, and wires take 11% of its delay. A port budget of
650 ps leaves it 315 ps, and it takes 301 ps before the flop's setup. In run 2 the same path takes
228 to 237 ps, every cell on it SLVT, and meets with 29.7 ps.

The worst path of every ``core_clk`` group of run 2 (func, SS), described in the same way:

====================  =========================================================  ===============  ===========  =====  ==========
Group                 Paths                                                      Cells (buffers)  L / SL / R   Path   Wire share
====================  =========================================================  ===============  ===========  =====  ==========
input                 fetch request                                              7 (3)            6 / 1 / 0    347.0  0.06
output                fetch response                                             6 (3)            5 / 1 / 0    257.9  0.04
input                 update and redirect                                        9 (5)            0 / 9 / 0    237.0  0.16
output                update and redirect                                        4 (3)            1 / 3 / 0    182.5  0.14
input                 scan and test                                              1 (1)            1 / 0 / 0    50.1   0.16
output                scan and test                                              3 (3)            3 / 0 / 0    139.0  0.09
reset                 core_rst_n to fetch_req_ready, fetch_rsp_valid, upd_ready  4 (3)            0 / 4 / 0    255.9  0.19
reset                 reset pins to registers                                    1 (1)            0 / 1 / 0    72.4   0.31
register to register  P0                                                         12 (2)           10 / 2 / 0   718.8  0.02
register to register  P1                                                         15 (5)           14 / 1 / 0   739.8  0.04
register to register  P2                                                         18 (14)          14 / 4 / 0   760.9  0.03
register to register  P3                                                         17 (3)           11 / 6 / 0   686.9  0.01
register to register  P4                                                         13 (5)           11 / 2 / 0   633.7  0.03
register to register  U0                                                         8 (2)            7 / 1 / 0    351.7  0.07
register to register  U1                                                         24 (6)           13 / 11 / 0  715.6  0.00
register to register  other                                                      16 (8)           13 / 3 / 0   716.7  0.06
register to register  crossing                                                   2 (1)            2 / 0 / 0    65.1   0.00
register to register  scan connection                                            0 (0)            0 / 0 / 0    0.1    1.00
register to register  clock gate enable                                          7 (6)            4 / 3 / 0    437.9  0.07
into macros           two-port read address, P1                                  10 (5)           6 / 4 / 0    660.2  0.11
into macros           two-port write port, U2                                    7 (6)            4 / 3 / 0    480.0  0.07
into macros           checkpoint macro                                           6 (4)            5 / 1 / 0    504.7  0.09
out of macros         two-port read data, P2                                     13 (2)           13 / 0 / 0   583.6  0.03
out of macros         checkpoint read data, R2                                   13 (2)           11 / 2 / 0   702.0  0.04
====================  =========================================================  ===============  ===========  =====  ==========

Wires take 5% or less of the register paths and at most 18% of the port paths, so the delay at
placement is logic and fan-out, and the floorplan is not what limits any group yet.

Hold
----

=====  ==========  =============  ==========================================================
Run    Hold slack  Startpoint     Endpoint
=====  ==========  =============  ==========================================================
run 1  3.3         scan_in[5]     u_core.u_predict.g_table[8].u_channel.ctr[1]$_DFF_P_/SI
run 1  3.6         upd_meta[119]  u_core.u_update.u1_meta[119]$_DFF_P_/D
run 1  3.8         upd_meta[114]  u_core.u_update.u1_meta[114]$_DFF_P_/D
run 2  2.9         scan_in[6]     u_core.u_predict.g_table[8].u_channel.ctr[1]$_DFF_P_/SI
run 2  3.1         scan_in[5]     u_core.u_predict.g_table[8].u_channel.useful[1]$_DFF_P_/SI
run 2  3.6         scan_in[4]     u_core.u_predict.g_table[8].u_channel.useful[2]$_DFF_P_/SI
=====  ==========  =============  ==========================================================


Placement sees no hold miss at FF, with ideal clocks and the macro clock lead modelled, and the
tightest ends are scan inputs and update inputs straight from their ports. Hold is repaired after
the clock tree (``cts`` and ``eco``), as in 1.x, so these margins are no measure of the final one.

IR drop
-------

Sign-off's power and ir checks do not run on the placed DEF. With ``-D def=build/pnr/detail_place.def``
(a new ``def`` entry in the ``[vars]`` of ``signoff/unst_bpu_1g.toml``, whose default stays
``build/pnr/final.def``) both stop at extraction::

    ERROR power        0 of 1 items passed, 190 s
            error run: extraction found no routed net; see .../power_workload/parasitics/SS.log

The power run does simulate its workload on the placed netlist before that, and writes the pin
activities. ``make speed_ir`` takes them (``SPEED_ACTIVITY``), computes the instance power of the
placed design at SS (``flow/scripts/placed_power.tcl``), and solves each rail with the project's
``flow/scripts/ir_breakdown.tcl``, with the macros at the 1 GHz figures of the locked limits
(2.36 mW per two-port macro, 3.53 mW for the checkpoint macro, 34.21 mW in all) and the feed
points of ``signoff/bumps.toml``. Run 2's placed design, workload (``test=workload``, seed 1) and
BIST (``test=bist``) loads, made with::

    signoff run signoff/unst_bpu_1g.toml --only power -D def=build/pnr/detail_place.def \
        --out build/signoff_runs/power_workload -j 4
    signoff run signoff/unst_bpu_1g.toml --only power -D def=build/pnr/detail_place.def -D load=test=bist \
        -D window_start=bist_start_ns -D window_end=bist_end_ns --out build/signoff_runs/power_bist -j 4
    make speed_ir SPEED_ACTIVITY=build/signoff_runs/power_workload/activity/activity.tcl \
        SPEED_IR_OUT=build/reports/ir_placed/workload
    make speed_ir SPEED_ACTIVITY=build/signoff_runs/power_bist/activity/activity.tcl \
        SPEED_IR_OUT=build/reports/ir_placed/bist


=========================  ==============  ==============  ==============  ==============
Figure                     Workload, VSS   Workload, VDD   BIST, VSS       BIST, VDD
=========================  ==============  ==============  ==============  ==============
Power, logic / total       7.53 / 41.74    7.53 / 41.74    4.65 / 38.86    4.65 / 38.86
Worst drop                 14.52 mV        9.86 mV         14.09 mV        9.44 mV
Share of 0.63 V            2.31%           1.57%           2.24%           1.50%
Worst point                ``u_tage_t9``   ``u_sc_w1``     ``u_tage_t9``   ``u_bimodal``
M9, V8, M8                 10.05           6.05            10.53           5.63
V7, M7, V6, M6, V5         0.46            0.27            1.33            1.87
M5, V4, M4                 0.51            0.53            0.26            0.44
V3, M3, V2                 0.60            0.60            0.28            0.40
M2, V1, M1                 2.90            2.43            1.69            1.09
=========================  ==============  ==============  ==============  ==============

Power is in mW and the drops by layer group in mV. The limit is 2.4% at the load. The worst VSS drop is at ``u_tage_t9``, the east end of the macro
row, as in 1.1, and the mesh from the bumps takes three quarters of it. On 1.1 this model read
16.1 mV where sign-off read 15.0 mV (*Closure with margin*), so the workload drop by sign-off is
likely nearer 2.15%. The model leaves out the clock tree, whose buffers and wires do not exist
yet, the routed wires (power is on wires estimated from the placement), and any current of the
macros beyond the specification's figures, which are the same in both loads. IR was not run on
run 1.

Early sign-off
--------------

``signoff run signoff/unst_bpu_1g.toml --early build/pnr/detail_place.def --out
build/signoff_runs/early -j 4`` passed on both placed DEFs, with SIGNOFF PARTIAL as its best
verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 5 s
    PASS  constrained  26 of 26 items passed, 181 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, port_rst_n, trst_n
    PASS  exceptions   3 of 3 items passed, 181 s
    PASS  sdc          31 of 31 items passed, 182 s
    figures: timed_endpoints=33253 exceptions=55 excepted_endpoints=8254 max_delays_ns=31

(run 2; run 1 gave the same items with 33,241 timed endpoints and 8,238 excepted).

Past placement
--------------

To see what the routed run will meet first, run 2's layout was taken on with ``make layout`` on
commit 3ef0b0d, which has the flow of fd55cd8. The clock tree stage, with its own setup and hold
repairs, ended nearly met, and global routing then stopped, since the flow fails on any overflow
before detailed routing::

    figures cts: setup_wns -0.82 setup_tns -0.82 setup_worst -0.82 hold_wns 0.00 hold_tns 0.00 hold_worst 10.01 cells 26255 cell_area 3640.2
    [INFO GRT-9011] Tightest area (84.4, 80.9) (86.6, 83.2) um: 108% of what detailed routing can fill; 0.3% of the die is above 100%.
    Error: global_route.tcl, 38 global_route: 2 gcell edges over capacity, see build/pnr/reports/congestion_repaired.rpt

Both edges are vertical, one track over (29 on 28 and 19 on 18), near (87 to 93, 82) um. The
cells there are 139 AO32, 94 AO221 and 34 OR5 gates, and following their outputs leads to the
history's ``drop_q`` registers, so it is the wide selection of the history bits that leave the
folds, packed into one spot. 1.1's layout, on the same outline and at the same density target,
routed with no overflow, which points to this netlist's placement of that logic rather than to
the outline. Nothing past global routing was
run, and no sign-off figure of 2.0 exists yet.

Closure plan
------------

Run 2 meets every group at placement, so the plan is drawn from the two paths that failed in
run 1, from the groups that are thinnest in run 2, and from what each group gained or lost
between placement and sign-off on 1.2. In the order we would take them:

1. Routed run with run 2's settings (layout). Take run 2 through the clock tree, routing and the
   ECO, and run sign-off's slack, power and ir checks (``--only slack,power,ir``). Every figure
   above is a placement estimate, and the next decisions need routed ones. Its global route first
   needs the two overflowed edges over the history's ``drop_q`` selection cleared (above): cell
   padding or a lower density over that logic at placement, judged at global route, is the fix we
   would try first. On 1.2 the update
   inputs gained 65 ps between placement and sign-off and the P0, P3, U1 and checkpoint read
   groups 29 to 86 ps, while the write port and clock gate groups lost 133 and 137 ps. Added to
   run 2's figures, these changes leave every group above +85 ps, the thinnest being the reset into
   the handshake outputs in func, ``upd_ready`` and the update and fetch request inputs (86 to
   97 ps). That is a rough guide only, since 1.2's repairs after placement had more slack to spend.
2. Update inputs into the loop table (RTL, if the routed run misses). ``upd_valid`` and
   ``upd_redirect`` reach all 160 ``loop_spec`` bits through the squash, which must act at the
   edge ending R0, inside a 650 ps budget. Run 1 missed by 31.1 ps on 160 endpoints, and run 2
   meets by 29.7 ps only with every cell of the path in SLVT, so no setting has anything left to
   give. The fix is to take the port off these flops: register the squash for the loop table and
   cancel the speculative write one cycle later, or let the write go and rely on R2, where a valid
   redirect copies every retired count into the speculative ones (an invalid one starts the
   recovery to the reset state). Either changes the RTL and needs the loop rules of the specification and the redirect
   tests checked. The gain is the port budget: the ``loop_spec`` endpoints would then be P3 and U1
   register paths (+149.1 and +103.6 ps in run 2).
3. Reset forcing of the handshake outputs in capture (layout). ``core_rst_n`` to ``upd_ready``
   missed by 11.1 ps in capture in run 1 and meets by 46.7 ps in run 2 (+68.1 ps in func). The
   path in func is four cells, three of them the port buffer, repeaters and the output buffer,
   all SLVT, with 19% of its 256 ps in wire. The fix is to place each output's gate at its pin and
   give the three gates a port buffer of their own, apart from the reset synchronizer, which we
   expect to gain 20 to 40 ps. 1.2 gained 58 ps here between placement
   and sign-off, so this is a watch item unless the routed run shows it under 20 ps.
4. Static IR (floorplan and grid). The workload drop is 2.31% on VSS by the own model against 2.4%,
   with the clock tree still to add. The mesh takes three quarters of it. A wider M9 (5.0 um on a
   12.0 um pitch) took 0.8 mV off on 1.1's layout (*Closure with margin*), but the M9 straps are
   the block's supply pins, so a change must keep the pins of the abstract that the top expects.
   We would first read sign-off's figure on the routed run, and change the grid only if it is over
   2.2%.
5. Paths from the macros and into them (RTL, if needed). The checkpoint read into the history's
   early-read flops (R2) is 13 cells and 702 ps, +69.6 ps in run 2 (+7.7 ps in run 1). The write
   ports, the checkpoint macro's inputs and the macro clock gates' enables all start at
   ``u_mbist.running`` (+301.6, +274.3 and +412.5 ps in run 2), whose fan-out of over 2,000 pins
   is a tree of 6 buffers of 7 cells on the gate enable path. On 1.2 these three groups lost 133,
   57 and 137 ps after placement: the built lead is 100 to 119 ps at SS against the 70 ps modelled,
   and the flow's lead model does not give the clock gates, which stand on the leading branch,
   their early clock at all. That should be mended first, in the macro lead constraints, so that
   placement sees these paths as sign-off does. A register copy of ``running`` in each RAM wrapper
   is the RTL fix if the routed run shows them short, and would take the tree off every macro
   input path.
6. Fetch request input (none for now). The worst fetch request path is 7 cells
   and 347 ps, +111.4 ps in run 2, and lost 17 ps between placement and sign-off on 1.2.

Not run or weak
---------------

* No clock tree, routing or whole sign-off run was made, so no figure here is a sign-off figure.
  Timing uses ideal clocks, placement wires and typical-only macro views.
* Run 2 changes three settings at once. The synthesis change alone is seen in synthesis (30 ps
  estimate), but the share of each in the placed result was not measured.
* SLVT is now allowed in every layout stage that repairs (placement, clock tree, ECO), and its
  share was checked on the placed netlist only (5.19%).
* The setup repair rebuilt 268 logic cones. Equivalence of the placed netlist passes, and so do
  sign-off's size, structure, equiv, rtl and crossings checks on it (``signoff run
  signoff/unst_bpu_1g.toml --only size,equiv,rtl,structure,crossings -D
  def=build/pnr/detail_place.def``, 5 of 5 on fd55cd8's layout), so the folded CONTROL[3] registers
  pair with the RTL by name. None of them was run on a routed netlist.
* Sign-off's power and ir checks cannot run on an unrouted DEF. The IR figures are the own model's,
  with the power of the placed design and no clock tree. The ``def`` entry in the configuration
  was used for that power run, and for nothing else yet. IR was run on run 2 only.
* Hold was reported in func only, at placement.
* The 1.2 placed column is the placed database of the 1.1 rebuild, whose RTL lacks CONTROL[3] and
  the identity change, timed with 1.2's constraints.
* A core period's loss is taken as the 176.5 ps between 850 MHz and 1 GHz. 1.2's SDC rounds its
  period to 1176 ps, so the 1.2 less loss column is 0.5 ps pessimistic.
