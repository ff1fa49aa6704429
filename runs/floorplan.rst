Floorplan: macro row or L
=========================

The design review (DR-11) left one floorplan question open until the first
synthesis: whether the thirteen two-port macros fit in one row along the south
edge, or whether the channels between them fill up so far that the bimodal,
corrector and checkpoint macros must move to the east edge in an L. The rule
was to keep the row unless a channel is over about 65% full, counted as the
area of the cells placed in it over the area of its rows.

Run
---

We ran the layout flow through detailed placement on the first synthesized
netlist, with the functional constraints and the macro clock lead, and then the
floorplan check::

    make layout floorplan_check

The netlist has 22,912 cells and 3,703 registers, about half the cell count the
plan was sized for. With the scan flops counted at their own area the cells
take 3,330 um2 and the macros 5,208 um2, so at 53% the core comes to
160.54 by 100.44 um and the die to 162.70 by 102.60 um (1.59:1). The plan's
182 by 114 um assumed 48,000 cells.

Because the row spans the full width, the smaller die takes its loss from the
channels. Each mirrored pair now shares a channel of 7.94 um instead of about
10.5 um, and the macro at the east end of the row (``u_tage_t9``) faces a
channel of 4.11 um of its own. The keep-out of 0.54 um on each pin face leaves
6.86 um of rows in a pair channel.

Channel densities
-----------------

Figures from the floorplan check after detailed placement, west to east.

==========================  =============  =======
Channel                     Width (um)     Density
==========================  =============  =======
u_tage_t8, u_tage_t6        7.94           38%
u_tage_t4, u_tage_t2        7.94           53%
u_tage_t0, u_sc_w0          7.94           53%
u_bimodal, u_sc_w1          7.94           47%
u_tage_t1, u_tage_t3        7.94           49%
u_tage_t5, u_tage_t7        7.94           52%
u_tage_t7, u_tage_t9        4.11           39%
==========================  =============  =======

Every channel is under 65%, so the row stays. The busiest are the channels of
``u_tage_t4`` and ``u_tage_t2`` and of ``u_tage_t0`` and ``u_sc_w0``, at 53%.

Two things make these figures look better than the channels will be. First,
the hold cells are not in yet. At one and a half cells (BUFx2, 0.073 um2) per
macro input, a pair's 288 inputs add about 31 um2 to a channel of about
230 um2 of rows, which is 14 points, so the busiest channels would come to
about 67%. Second, global placement runs at a target density of 0.60, which
caps any bin near that figure and pushes the rest of a channel's logic out
past the macro tops. The clock tree stage must therefore report the channel
densities again, with the hold cells placed. If a pair channel then goes over
65%, the L floorplan is the next step.

Other results
-------------

================================  ==========================================
Item                              Result
================================  ==========================================
Global placement overflow         0.099, timing repair added 3.5% cell area
Setup WNS, TNS (slow corner)      0 ps, 0 ps; worst slack +54 ps
Worst setup path                  ``upd_valid`` to ``u_loop.loop_spec[36]``,
                                  1,052 ps
Worst path into a macro           ``u_tage_t8`` read address, +194 ps
Worst hold (ideal clocks)         +2.9 ps, scan input of an update register
Scan chains                       24 of 150 to 151 flops, 10 lockup latches,
                                  wire 393 um on average, longest 1.20 times
M7 tracks kept end to end         848 of 2,542
================================  ==========================================

The timing figures are with ideal clocks, estimated wires and the typical-only
macro views under their 10% derate, so they are estimates. An early sign-off
run on the placed DEF passed its taps, constraints and exceptions.

A first analysis of the grid on the placed design, with the bumps on a 50 um
grid, the macros at the specification's 2.0 and 3.0 mW and the logic at an
assumed activity of 0.2 (36.6 mW in all), gave a static drop of 0.95% on VDD
and 0.86% on VSS. It is an estimate, and sign-off's drop on the real workload
is still to come.

Not checked in this run: global routing and its overflow, the clock tree, and
hold repair and the channel densities after it.

Later changes
-------------

Two changes to the placed design followed from the runs after it.

The scan stitch left ``u_port_reset_sync.stage1`` feeding ``lockup_0``, which the
crossings check rejects, because a synchronizer's first stage must feed its own
second stage and nothing else. The stitch now finds the synchronizers by the
flop names of their modules (``stage1`` and ``stage2``) and orders the two stages
of each as one unit, first stage first, so a chain never leaves a first stage
except into its second stage. The floorplan check has an item for this, which
fails on the old chains::

    FAIL  synchronizer stages: chain_14 passes from u_port_reset_sync.stage1$_DFF_P_ to lockup_0; ...

Each chain also now takes its core_clk flops first and its port_clk flops last
(see the routing record), and still changes clock once.

The first detailed route left 532 spacing faults along four pin edges of the
row, which the routing record explains. Every pin edge now stands at one phase
of the vertical M3 and M5 tracks, which moves each macro by up to 0.43 um and
narrows the pair channels from 7.94 to 7.68 um. The lone channel of
``u_tage_t9`` is 4.17 um.

Channel densities with the hold cells placed, from the floorplan check on the
filled design (``make floorplan_check FLOORPLAN_CHECK_STAGE=fill``):

==========================  =============  =======
Channel                     Width (um)     Density
==========================  =============  =======
u_tage_t8, u_tage_t6        7.68           40%
u_tage_t4, u_tage_t2        7.68           53%
u_tage_t0, u_sc_w0          7.68           53%
u_bimodal, u_sc_w1          7.68           52%
u_tage_t1, u_tage_t3        7.68           51%
u_tage_t5, u_tage_t7        7.68           53%
u_tage_t7, u_tage_t9        4.17           40%
==========================  =============  =======

The hold cells went mostly elsewhere, since the macro clock lead left few macro
inputs short of hold, so every channel stays under 65% and the row stands. The
placed cells, taps included, take 55.2% of the core.
