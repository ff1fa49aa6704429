Spare cells in the base layers
==============================

Release 1.0 has no spare cells, so any logic fix after it would cost a full mask set. For 1.1 we
put spare gates and flops into the base layers, so that a later fix can be made in the metal
layers alone. The RTL, synthesis and the floorplan are unchanged. A new layout stage, ``spares``,
runs between global placement and the scan stitch. It places the spares, fixes them, ties them
off and writes ``build/pnr/spares.tsv``, which lists every spare with its cell, cluster, kind,
DEF origin, DEF orientation and clock domain. Every later stage checks each spare against that
table before it saves its database, and stops if one is missing, has another cell, has moved or
turned, is no longer fixed, or is wired differently. The figures below come from the layout of
commit efba92a and the whole sign-off run of record on it (``signoff.rst``). Release 1.0's figures
are those of its release run.

Clusters
--------

A cluster is 12 cells: INVx1, BUFx4f, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AO22x1
(the kit has no MUX2), XOR2x1, one SDFHx1 scan flop and one TIELOx1, all LVT. They are placed as
three abutted rows of about 2 um, with the tie cell in the middle row. Every gate input and the
flop's D sit on the tie net, and the gate outputs are open. The gates, ties and tie nets are
dont_touch. The flops are not, because the tree builder stops at a flop that it may not touch.

Cluster points come from a lattice over the core area. The core is split into 8 x 5 tiles of
20.04 x 20.03 um, and each tile's centre is one point. A point on a macro or in a halo moves to
the nearest row, which puts clusters into all seven channels of the macro row, above the row and
beside the checkpoint macro. A moved point that lands within half a pitch of a cluster already
placed is dropped. Of the 40 points, 14 moved and 2 were dropped, which leaves 38 clusters. A
cluster's rows go as blocks to the nearest free sites with the row's orientation, clear of taps,
halos and other spares.

We measure from a cell's centre to the centre of the nearest cluster's bounding box, in a straight
line, and give the Manhattan distance beside it. The stage stops if any row site lies more than
15 um from a cluster in a straight line. Row sites are sampled every 20 sites along the middle of
each row and at the row ends, so the limit also holds for every legal placement of the logic.
Before choosing 20 um we tried the same lattice in a few sizes on the placed rows:

==============  ========  ===================================
Lattice         Clusters  Farthest row site, straight line
==============  ========  ===================================
7 x 4           27        17.0 um
8 x 4           30        16.0 um
7 x 5           34        15.2 um
8 x 5           38        14.3 um
==============  ========  ===================================

A staggered lattice did no better, because the spares along the edges and in the channels still
need points of their own. The 38 clusters hold 380 gates, which is 1.68% of the 22,607 synthesized
cells, more than the 1% aimed at. All 464 spares come to 2.05%. A 7 x 5 lattice would give 1.50%
at 15.2 um.

From ``build/pnr/reports/spares.rpt``::

    Clusters          38, from a lattice of 8 x 5 points at a pitch of 20.04 x 20.03 um
    Lattice points    14 moved off macros and halos to the nearest row, 2 of them dropped beside a cluster
    Gates             380, 1.68% of the 22607 synthesized cells (all 464 spares 2.05%)
    Farthest row site from a cluster, straight line      14.36  at (161.41 101.11)
    Farthest row site from a cluster, Manhattan          20.30  at (161.41 101.11)

The logic cell figures in that report are taken on the global placement, where 232 cells still lie
on a macro or halo and are left out. On the final layout, as *Unst-BPU spare cells* gives them:

==============================================  ========  ==============================  ==================
Measure, final layout                           Distance  Cell                            Nearest spare
==============================================  ========  ==============================  ==================
Farthest logic cell from a cluster, straight    14.21 um  ``_24302_``                     cluster c09
Farthest logic cell from a cluster, Manhattan   20.06 um  ``_42409__1893``                cluster c37
Farthest logic cell from a core_clk spare flop  14.13 um  ``_37721_``                     ``spare_c24_flop``
Farthest port_clk register from a port spare    4.89 um   ``u_regport_port.rdata_q[18]``  ``spare_p3_flop``
==============================================  ========  ==============================  ==================

Register port and scan
----------------------

The register port's pin registers are found as the ``port_clk`` flops of ``u_regport_port``
(49 of them, along the west edge from y = 64 to 97 um). They are split by height into four
groups, and each group's centre gets a ``port_clk`` spare flop with its own tie cell. Each of
the four lies 0.27 to 0.65 um from the nearest pin register.

The chains are horizontal stripes of equal flop count, and the cluster flops sit on only five or
six heights, so the stitch now assigns them. Each stripe keeps one place, and 24 of the 38
``core_clk`` spare flops are matched to the stripes in height order with the least total distance
to the stripes' bands. The other 14 are stitched like any other flop. The ``port_clk`` spares fall
into stripes that already pass through ``port_clk``, so no lockup latch was added::

    scan_stitch: 3665 flops, 20 lockup latches, 153 scan_en leaves, wire mean 428.5 um, longest 1.19 of the mean

The floorplan check passes on the placed layout, with a new item for the spares::

    PASS  chain spares: every chain carries 1 to 6 core_clk spare flops, 38 in all
    PASS  chain lengths: 152 to 153 flops
    PASS  chain wire: mean 426 um, longest 1.17 of the mean, limit 1.5

Buffer drive
------------

The first layout had BUFx2 as the cluster buffer. The dry run of the planned CONTROL[3] change
(``dry_run_1.2.rst``) needs repeaters on a net of about 240 um from the register port to the
update registers, and a BUFx2 there reached only 121 um within half the slew limit and took about
90 ps a segment. The cluster buffer is now BUFx4f, which reaches 144 um, so the net takes two
repeaters instead of three. A whole sign-off run on the first layout, before this change, had
passed every check with setup at +117.2 ps and hold at +12.3 ps. Everything else in the clusters is as before, and the figures below
are those of the layout with BUFx4f.

Layout
------

Every stage from the scan stitch to fill printed the full count, such as::

    spares: 464 of 464 in place after the clock tree
    spares: 464 of 464 in place after cts
    spares: 464 of 464 in place after fill

Global routing ends with no edge over capacity, and detailed routing and the ECO with no
violation. The tie-fanout repair of detailed placement leaves the spare ties alone (38 ties keep
several loads, up to 23 on one net). Two builds from the floorplan gave the same final DEF byte
for byte, and the whole layout from the synthesized netlist takes about 2.5 minutes with 4
threads.

===================================  ================  ================  ============================
Figure                               1.0               1.1               Run
===================================  ================  ================  ============================
Cells in the layout                  26,549            27,358            sign-off placement
Cell area                            3,663.1 um2       3,741.3 um2       sign-off
Setup, worst (SS)                    +104.0 ps         +109.8 ps         sign-off slack
Hold, worst (FF)                     +14.1 ps          +13.8 ps          sign-off slack
Routed wire                          261,918 um        263,321 um        sign-off routing
Global route, edges over capacity    0                 0                 flow, global route
Router and DRC violations            0                 0                 flow; sign-off routing, drc
Clock pins on trees                  3,742             3,784             sign-off clocks
Scan flops, chain lengths            3,623, 150-151    3,665, 152-153    floorplan check
Chain wire mean, longest             414 um, 1.20      426 um, 1.17      floorplan check
Macro clock lead, FF                 53.3-67.7 ps      61.5-73.8 ps      clock report
===================================  ================  ================  ============================

The worst hold is now a scan link, ``spare_p0_flop`` into ``u_regport_port.cmd_addr[6]`` on its
SI pin, at +13.8 ps at the fast corner in every mode. The spare flop stands 0.65 um from that pin
register, and the ECO holds the link at its margin of 10 ps. The worst setup path moved, and
``signoff.rst`` compares the 20 worst paths with those of 1.0 and gives the cause of each that
moved by more than 20 ps.

Checks
------

The whole sign-off run of record passed every check (``signoff.rst``). No check read a spare as a
fault. The structure check found no unlisted constant output or undriven pin, the equivalence and
RTL checks proved the registers of the RTL with the spare flops beside them, the crossings check
found no unlisted crossing, and the gate simulation ran the TAP, BIST and planted-fault runs on the
routed netlist with the spares in it. The equivalence checker proved ``detail_place.v`` equal to
the RTL in CI, and the scan flush shifted through all 24 chains of the placed and final netlists.

Each new check was seen to fail on a bad input:

* The spare count, on a copy of ``detail_place.def`` without ``spare_c05_nand2`` (in ``make
  check_failures``, about 2 s)::

      spares: spare_c05_nand2 is missing

* The spare count in each stage, on copies of the final database with one fault each: a spare
  removed, another cell, moved, turned, no longer fixed, a gate input on another cluster's tie,
  a gate output with a load, a flop's D off the tie, CLK on ``tck``, SE and QN disconnected. Each
  was caught, for example ``CLK of spare_c05_flop traces to 'tck', not to core_clk``. This was a
  one-off run on the first layout, and only the removed spare is in ``check_failures``.
* The chain spares item of the floorplan check, on release 1.0's placed layout::

      FAIL  chain spares: chain_0 has no core_clk spare flop; chain_1 has no core_clk spare flop; ...

* The spare table check, on a copy of *Unst-BPU spare cells* with ``spare_c05_nand2`` one site
  east (in ``handoff_failures``), which names the line that differs.

Open items
----------

* The gates come to 1.68% of the synthesized cells, not the planned 1%, to hold every row site
  within 15 um of a cluster. A 7 by 4 lattice would give 1.19% with sites up to 17.0 um away.
* The tie-low cells each drive up to 23 pins. Neither Liberty nor the SDC limits fanout, and the
  repairs warn about these nets but leave them as they are.
* DRC runs on 38 of the die's 187 windows, which sign-off draws, as in every run of 1.0. Two more
  draws on the layout of the run of record, ``signoff run ... --only drc --seed 2`` and ``--seed
  3`` (``build/signoff_runs/drc_seed2`` and ``drc_seed3``), passed as well. Which windows the draws
  covered was not worked out, so it is not shown that every cluster lay under the deck.
