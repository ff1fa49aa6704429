Closure with margin: IR drop, hold and global routing
=====================================================

The sign-off run of record on the tree of f8244e2 passed with little to spare in three places: a
static drop of 2.38% against 2.4%, a worst hold of +4.4 ps at the fast corner, and a global route
that ended 6 tracks over the reduced capacity on 6 gcell edges before detailed routing was
started anyway. This record follows each to its cause. We rebuilt that layout from the committed
files first (``make layout bumps`` on commit 0acde82, whose flow equals f8244e2's) and got the same
figures, so every comparison below starts from the layout of the run of record.

Three layouts were judged, each through sign-off's slack, power and ir checks (``--only
slack,power,ir``, with electrical and clocks added on the final one):

==========  ====================================================================
Layout      Changes against the run of record
==========  ====================================================================
base        none (rebuilt)
mesh        M8 and M9 mesh widened, scan_en leaves grouped by place, ECO hold margin
final       the same, with the placement density target at 0.45
==========  ====================================================================

The final layout is the one of the run of record that follows this work.

Where the static drop is taken
------------------------------

``make ir_breakdown`` solves the grid of the final database once as built and then again with one
more group of layers short-circuited each time, from the bumps down. The drop that disappears at
each step is what that group takes. It uses the instance power of a sign-off power run, the
specification's macro power and the feed points of ``signoff/bumps.toml``, with the platform's
wire models for the sheet resistances (M8 and M9 take M7's, since the models give them none).
Its worst drop reads within 10% of sign-off's: 16.1 mV against 15.0 mV on VSS of the base layout.

==========================  =============  =============  =============  =============
Layer group                 Base, VSS      Base, VDD      Final, VSS     Final, VDD
==========================  =============  =============  =============  =============
Worst drop (own model)      16.10 mV       12.20 mV       12.54 mV       9.99 mV
M9, V8, M8                  11.82          6.19           8.50           5.48
V7, M7, V6, M6, V5          0.27           0.36           0.44           0.22
M5, V4, M4                  0.37           0.60           0.50           0.62
V3, M3, V2                  0.52           0.72           0.68           0.72
M2, V1, M1                  3.12           4.33           2.43           2.96
==========================  =============  =============  =============  =============

The worst VSS drop of the base layout is at ``u_tage_t9``, the east end of the macro row. The row
draws 26 of the 36.6 mW in the south third of the die, and its east end is about 55 um from the VSS
bump at (131.2, 76.2) and 76 um from the one at (81.2, 26.2). Nearly three quarters of the drop is
taken in the M8 and M9 mesh on that way, and the via stacks and the macro grids down to the M4
pins take little over one millivolt together. On VDD, whose bumps at (31.2, 26.2) and
(131.2, 26.2) sit over the row, the worst point is a clock gate in the middle of the row, and the
rails under the logic take a third.

Halving one layer's resistance in the same model showed which part of the mesh matters: M9
(north to south, towards the bumps) saved 4.0 mV, M8 2.6 mV and M7 0.9 mV. The M8 straps were
1.6 um on a 5.2 um pitch for each pair, a third of the layer for each net. M8 allows at most 2 um,
and M9 has no limit. We tried two meshes, each through the whole flow:

=========================  ============================  ====================  ==================
Mesh                       M9 straps under a 16 um pad   Own model, VSS / VDD  Sign-off, VSS / VDD
=========================  ============================  ====================  ==================
M8 1.6/5.2, M9 1.6/5.2     3 or 4                        16.10 / 12.20 mV      2.38% / 1.83%
M8 2.0/6.0, M9 3.0/8.0     2 or 3                        12.54 / 9.35 mV       1.84% / 1.64%
M8 2.0/6.0, M9 5.0/12.0    1 or 2                        11.76 / 9.75 mV       not run
=========================  ============================  ====================  ==================

(width and pitch in um). The wider M9 of the third gains less than its width suggests, because the
specification's bump reading feeds each strap at one point, so fewer straps under a pad feed the
mesh at fewer points. We kept the second. The mesh lies above the signal layers and the M7 bands,
so the global route and the M7 tracks are the same as without it. On the final layout sign-off
reads 1.82% on VSS and 1.68% on VDD, against the aim of 2.16%.

The remaining drop is still mostly in the mesh (8.5 of 12.5 mV in the model). More could come from
a denser bump reading, which the specification does not give, or from moving the checkpoint
macro's current off the east end, which the floorplan does not offer.

Hold margin
-----------

The worst hold of the base layout was +4.4 ps in shift mode at the fast corner, from
``u_regport_core.ack`` into ``u_regport_port.u_ack_sync.stage1``, and +5.9 ps in func from
``upd_meta[129]`` into ``u_core.u_update.u1_meta[129]``. The ECO stage ran only on a miss and then
repaired to 5 ps, so margins of a few ps were left as they came out of detailed routing. It now
runs whenever the worst hold of any of the three modes is under 10 ps at the fast corner, and
repairs to 12 ps. On the final layout it added 818 cells (65 um\ :sup:`2`, 1.8%) and rerouted
261 nets, and sign-off reads +14.1 ps at FF in func, shift and capture, on a scan connection
between two neighbouring corrector flops (``weight[22]`` into the SI pin of ``weight[18]``). No
macro path is among the worst. The macro clock branch was left as it was, since every macro clock
pin leads its launching registers by 62.2 to 76.8 ps at FF (``make clock_report`` on the final
layout), well over the 40 ps that the design review asks for.

The shift path above ends on the D pin of a scan flop whose scan input is selected in shift mode.
The scan flop's Liberty gives D a hold check with no condition, beside the two that hold only with
SE low, so the check applies whatever SE is, and sign-off times it in shift mode::

    0.0039    0.1700   library hold time
    ...
    0.0044   slack (MET)      u_regport_core.ack$_DFFE_PP_/QN to u_regport_port.u_ack_sync.stage1$_DFF_P_/D

In shift mode the flop takes SI, so this check is pessimistic there. We keep it met anyway, with
the same margin as the rest.

Global route before detailed routing
------------------------------------

The first layout of the synthesized netlist had no overflow. The stitch that followed, which
moved each chain's port_clk flops into one stretch in the middle of the chain, brought back 15
edges over capacity in the first global route and 6 after repair, and five of those six had a
scan_en leaf net among their nets. The scan_en leaves each took 24 flops in chain order, so once a
chain ran out to the port_clk flops on the west edge and back, its groups spanned the die::

    scan_en_leaf_net_110   25 pins   x 2.8 to 80.8 um, y 66.4 to 68.6 um
    scan_en_leaf_net_112   25 pins   x 1.9 to 80.1 um, y 68.8 to 70.2 um

The leaves now take compact groups of up to 24 flops by halving the longer side of their box, and
each branch a compact group of up to eight leaves. That left 2 edges over capacity, both inside
the history logic at (60.4, 57.0), which the placer had packed at its density target of 0.60 while
the west of the core stayed almost empty (the logic takes about a third of the area beside the
macros). At a target of 0.45 the logic spreads, and the global route ends with no edge over
capacity.

=================================  ==========  ==========  ==========
Global route                       base        mesh        final
=================================  ==========  ==========  ==========
Edges over capacity, first route   15          7           0
Edges over capacity, repaired      6           2           0
Tightest area                      110%        107%        105%
Die above 100%                     2.0%        1.5%        0.5%
Wire, repaired (um)                308,541     304,404     321,024
=================================  ==========  ==========  ==========

The global route stage now stops with an error when any edge is over capacity, so detailed
routing can no longer start from overflow. On the mesh layout, which has 2 such edges, it stops::

    Error: global_route.tcl, 38 global_route: 2 gcell edges over capacity, see build/pnr/reports/congestion_repaired.rpt

The spread placement costs setup on one path that only the test modes time: the raw
``core_rst_n`` reaches ``upd_ready`` within a core period, and that path has +43.2 ps in capture
mode at the slow corner, the worst setup slack of the block. The worst functional setup slack is
+84.1 ps.
