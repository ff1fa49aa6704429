Dry run of a metal-only change on the base layers of 2.0
========================================================

Release 2.0 gets new base layers, so a later fix in the metal layers must start from 2.0's own
layout, digest and spare table. We ran the base-layer check and its bad inputs, the dry run, the
metal change and the mask comparison on the final layout of 2.0, built by ``make`` in the tree of
commit 0a0ca57 (``final.def`` SHA-256 prefix ``944ebc4ddbdf``, ``final.v`` ``92e466c992f2``,
``spares.tsv`` ``636a46252d0b``), which is byte-identical to the layout of run C of the closure
record and to the layout that sign-off passed. The change that we routed is an example and is not
planned for any release.

Base-layer digest
-----------------

``make base_digest`` wrote ``flow/base/unst_bpu_1g.digest`` (453 lines) from this final DEF, and
``make base_check`` compared the same DEF with it::

    base_check: PASS, 443 groups equal to flow/base/unst_bpu_1g.digest, 259842 cells, 2398 shapes on M1, M8 and M9

The digest has the groups of 1.1's digest in 1.2's commit (1,133 rows, 638 signal pins on four
sides, 14 macros off the rows, 371 cell rows, 24 M1 bands, 17 M8 bands and 20 M9 bands). Every group
but the cell rows also has 1.1's count and SHA-256, so the rows, pins, macro places, rails and
straps of this layout equal 1.1's. The cells of 2.0's spare clusters, the three ties
``spare_cNN_tielo_0`` to ``_2`` among them, are held by name, master and place like every other
cell, so the digest names no spare kind. Each bad input failed on the group that its maker named:

================================  ===========================================================================================================================
Target                            Line
================================  ===========================================================================================================================
``make base_check_moved``         ``base_check: cells row 316 y 86130: differs, overlapping in the rebuilt row: u_core.u_ckpt.u_clock_gate.u_icg FAIL``
``make base_check_strap``         ``base_check: m8 y 48000-54000: differs FAIL``
``make base_check_unreadable``    ``base_check: FAIL, cannot read build/base/failures/unreadable.def: line 257228: unreadable point near '( 126306 86130 FS'``
================================  ===========================================================================================================================

The example change
------------------

The change description is ``flow/eco_plan/example_2.0.eco``. It adds STATUS[5] (``update_seen``,
read only, reset 0), which is set by the first update that the core accepts after a core reset and
stays set until the next reset. A ``core_clk`` spare flop holds the bit. An AOI21 sets it from the
update pulse (``u_core.u_update.accept_pulse``) and clears it while the core is in reset, and an
AND2 and an AO22 load it into ``u_regport_core.rdata[5]`` on a STATUS read. The inverter of the
description is built from a spare NAND2 with its inputs joined.

The dry run found every signal of the description in the netlist by its function and made the
plan::

    make dry_run eco_layout eco_masks DRY_RUN_CHANGE=flow/eco_plan/example_2.0.eco "DRY_RUN_LAYOUT=the final layout of 2.0"
    dry_run: PASS, 5 spares within reach, 6 function checks hold, 17 pins in build/eco/plan/connections.tsv, build/eco_plan/dry_run.rst

Every spare that it took lies in cluster c22 at (10.9, 71.0) um, beside the register port, and each
pin is within 7.2 um of what it connects to, against the cap of 30 um:

=====================  ============  ===================  ==========================================
Cell                   Build         Spare                Distance by pin (um)
=====================  ============  ===================  ==========================================
``seen_next``          AOI21         ``spare_c22_aoi21``  A1 7.2, A2 1.3, B 2.8, Y 0.7
``seen_flop``          flop          ``spare_c22_flop``   D 0.7, QN 1.3/0.3/0.5
``seen_inv``           NAND2 (A=B)   ``spare_c22_nand2``  A 0.3, B 0.5, Y 0.3
``status_read``        AND2          ``spare_c22_and2``   A 6.2, B 2.7, Y 0.5
``status_read_mux``    AO22 (B1=B2)  ``spare_c22_ao22``   A1 0.5, A2 0.3, B1 6.9, B2 7.0, Y 6.8
=====================  ============  ===================  ==========================================

Other spares lie close by as well. By the spare table, the port groups p0 and p1 (one ``port_clk``
flop each) are 13 um from c22's centre, and the clusters c23, c15 and c30 and the port group p2
about 20 um (Manhattan, centre to centre). So four clusters of gates lie within 20 um of the
register port. The change takes 5 of the table's 540 spares.

Estimated timing
----------------

The estimates come from the dry run's own setup timing of the same DEF, in the functional mode at
the slow corner, with the margin of 35 ps:

=================================  ===================  ==========  ==========
Pin or path                        Before (ps)          Added (ps)  Left (ps)
=================================  ===================  ==========  ==========
``u_regport_core.rdata[5]/D``      449                  41          408
``accept_pulse`` into the flop     856                  18          838
the flop's own QN into its D       939                  119         821
core reset (``net575``) into D     785                  25          760
``net575``, one load added         550                  4.9         545
=================================  ===================  ==========  ==========

A path into the new flop has no slack before the change, so its "Before" is the time from its start
to the flop's required time.

The least slack left is 408 ps, 373 ps above the margin. Every new net stays under 80 ps of slew
against its bound of 160 ps.

Routing of the change
---------------------

``make eco_layout`` checked the final DEF against the digest, wrote the ECO netlist and routed the
change on the final layout, the detailed routing in 7 s::

    base_check: PASS, 443 groups equal to flow/base/unst_bpu_1g.digest, 259842 cells, 2398 shapes on M1, M8 and M9
    eco_netlist: PASS, 27605 instances with the masters of build/pnr/final.v, exactly the 17 pins of build/eco/plan/connections.tsv changed, 4 new nets declared, build/eco/netlist/unst_bpu.v
    metal_change: 17 pins moved, 13 nets changed, 4 of them new
    metal_change: 0 routing violations, 0 wiring faults
    metal_change: 13 nets routed again, 1 other nets moved
    eco_netlist: PASS, 27605 instances with the masters of build/pnr/final.v, exactly the 17 pins of build/eco/plan/connections.tsv changed, 4 new nets declared, build/eco/final.v

The stage counts one other net moved by the router, and the DEF comparison
(``flow/scripts/rerouted_nets.py``) names one neighbour, ``_04937_``, beside the 13 changed nets.
The stage's own timing on its own extraction, every mode at both corners, reads the same before
and after:

==============  ===================  =====================
Figure          Final layout (ps)    After the change (ps)
==============  ===================  =====================
worst setup     22.06                22.06
worst hold      14.11                14.11
==============  ===================  =====================

Masks
-----

``make eco_masks`` compared the two GDS files layer by layer::

    mask_compare: PASS, 12 of 42 layers changed, all of them signal routing: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7

==========  ==================  ====================
Layer       Differing polygons  Differing area (um2)
==========  ==================  ====================
M2 (20/0)   46                  0.2172
V1 (21/0)   33                  0.0107
V2 (25/0)   63                  0.0204
M3 (30/0)   50                  0.9966
V3 (35/0)   46                  0.0199
M4 (40/0)   27                  1.2998
V4 (45/0)   20                  0.0115
M5 (50/0)   15                  1.0857
V5 (55/0)   14                  0.0108
M6 (60/0)   11                  2.9632
V6 (65/0)   9                   0.0092
M7 (70/0)   4                   0.5181
==========  ==================  ====================

The comparison was seen to fail on a copy of the changed GDS with one M1 rectangle added::

    make eco_masks_failure
    handoff_failures: an M1 rectangle added to the changed GDS: mask_compare: FAIL, layers outside the signal routing changed: 19/0 M1  PASS

Every layer below V1 and from V7 up is identical. M1 has no differing area, but it holds three
polygons more (859,729 against 859,726), whose area is covered by shapes that were already there.
The change sits inside one cluster, yet it reaches M6 and M7, because the metal-change stage removes
and routes again the whole of every net that gains or loses a pin. The core reset net ``net575``
(101 um) went from M2 to M6 before and to M7 after, and the flop's QN net, 13 um long, was routed up
to M7.

Changes to the scripts for 2.0
------------------------------

* The dry run's report stopped on a change that needs no repeater, because its table of repeated
  segments was empty. An empty table is now left out (``flow/eco_plan/report.py``).
* The connection list's header named the releases (``net_1_1 net_1_2``). It is now ``instance pin
  net_before net_after``, in the dry run, the ECO netlist check, the metal-change stage and
  ``rerouted_nets.py``. The three that read it each refused a copy of this plan's list with the old
  header, each run once by hand on the final layout::

      eco_netlist: build/eco_oldheader/connections.tsv: the header is not 'instance pin net_before net_after'  FAIL
      rerouted_nets: build/eco_oldheader/connections.tsv is not a connection list
      Error: metal_change.tcl, 34 metal_change: build/eco_oldheader/connections.tsv does not begin with the header 'instance pin net_before net_after'

* The dry run's report spoke of the 1.1 slack, 1.1 and 1.2 values and the 1.2 RTL, and its default
  layout name was "the final 1.1 layout". It now speaks of the slack and values before and after the
  change.

The spare kinds and the three ties per cluster needed no change. The dry run reads each spare's kind
from the table and finds each tie by its Liberty function, and the connection list took inputs off
all three ties of c22 (``spare_c22_low_0`` to ``_2``).

Not run
-------

* No sign-off run was made of the changed layout, so DRC, LVS, the frozen check and sign-off
  timing were not run on it, and ``make eco_checks`` (scan flush, X check, floorplan check) was not
  run.
* Hold was not estimated by the dry run. The stage's own timing found no hold path below 14.11 ps
  after the change, which is not a sign-off figure.
* The change has no RTL and was not simulated or proved equivalent.
* ``spare_c22_tielo_0`` drives nothing after the change, since all seven of its loads moved. The
  spare check of the layout flow was not run on the changed layout.
* The dry run's and the ECO netlist check's own bad inputs are tied to the 1.2 change and stay in
  1.2's tree, and they were not run here.
