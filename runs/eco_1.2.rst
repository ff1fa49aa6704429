Release 1.2 change record
=========================

Release 1.2 adds CONTROL[3] (``alloc_disable``) and the revision's identity to release 1.1 in the
metal layers alone. This record covers how the change was made on 1.1's layout, what it took and
what it cost, and what was not run. The figures come from the whole sign-off run of record on
commit c190595 (``make signoff SIGNOFF_FLAGS=--record``), which signed off 1.1 and then 1.2, unless
a line names another run.

Start
-----

The change starts from a rebuild of 1.1. ``make`` rebuilt every layout stage from 1.1's RTL at the
fixed thread counts, and the ECO build then checked the rebuilt layout against the committed digest
before it went on::

    base_check: PASS, 443 groups equal to flow/base/unst_bpu.digest, 260205 cells, 2398 shapes on M1, M8 and M9

The rebuilt ``final.def`` and ``final.v`` have the SHA-256 prefixes ``ea1de5ab63b6`` and
``385da7e1834f``, those that the dry run of 1.1's release read. The gate was seen to stop the change
on the copy of the final DEF with one cell moved a site, which the base-layer check's own bad input
makes (``make eco_base_failure``)::

    handoff_failures: a 1.1 layout with one cell moved: eco: the rebuilt 1.1 layout differs from flow/base/unst_bpu.digest, so the change is not made  PASS

What the change took
--------------------

The dry run (*Dry run of CONTROL[3] alloc_disable and the 1.2 identity*) maps the change
description onto 1.1's netlist and spare table, and its connection list is what the layout got.
The change takes 27 spares and exchanges the set and reset nets of two IDCODE flops. Against the
dry run of 1.1's release it has six more cells, and two rules that the first sign-off trials asked
for:

* The identity (five gates and the two exchanges): ID bits 1:0 on ``spare_c30_aoi21``,
  ``spare_c30_and2`` and ``spare_c22_or2``, IDCODE bits 29:28 on ``spare_c15_ao22`` and
  ``spare_c15_or2``. Every identity bit was within reach, so none keeps its 1.1 value.
* A hold delay on ``spare_c16_buf`` between the pin buffer of ``rp_wdata[3]`` and the new
  ``port_clk`` flop (below).
* The pin buffer of ``rp_wdata[3]`` was an XOR2 with one input tied, and sign-off's electrical check
  asks for a buffer or inverter at each port that switches (``port_buffers: 1 ports meet logic with
  no buffer or pad between: rp_wdata[3]``). A cell on a port is now built from buffers alone, and
  takes ``spare_c15_buf``, 29.4 um from the pin.
* The buffer of cluster c22 is kept for the control net's first repeater. Taken by the pin buffer, it
  had left the repeater on ``spare_c30_buf``, 135 um from the next one, and the dry run's estimate
  of the control path 5 ps under its 35 ps margin.
* Every buffer is built from a spare buffer. The hold delay was first an XOR2 with one input tied,
  and the hand-off context check then read ``rp_wdata[3]`` 3.3 ps looser in the timing model than in
  the flat timing (below).

The routed length of each new net against the dry run's estimate, a Manhattan spanning tree over
the pin centres (``flow/scripts/net_lengths.py`` on the 1.2 DEF):

======================  ==============  ===========  ======================
Net                     Estimate (um)   Routed (um)  Layers
======================  ==============  ===========  ======================
``alloc_disable_1``     122.8           150.6        M2 to M7
``alloc_disable_2``     115.0           117.4        M2 to M7
``alloc96_n``           79.2            79.2         M2 to M7
``alloc94_n``           39.0            39.2         M2 to M6
``rp_wdata[3]``         29.4            29.3         M2 to M7
``rdata0_next``         26.3            26.2         M2 to M5
``alloc29_n``           24.7            24.6         M2 to M7
``wdata_delayed``       21.3            21.3         M2 to M7
``wdata_in``            19.8            19.7         M2 to M6
``idcode29_next``       14.6            14.4         M2 to M7
``idcode28_next``       13.4            13.2         M2 to M7
======================  ==============  ===========  ======================

Only the first repeater's net is much longer than its tree: it serves nine OR2 inputs spread over
the update logic, and the router took it around the M7 bands.

Timing through the change
-------------------------

The dry run estimated setup in the functional mode at the slow corner only. The table gives its
estimate of the least slack at each existing pin that the change drives, and at the D pins of the
two new flops, beside the sign-off slack of the worst path through the pin in each mode, setup at
the slow corner and hold at the fast one. The second table gives the least slack over all these pins
in each mode at every corner (``make change_slack_report`` on the run of record, with
``flow/scripts/change_slack_table.py``). All figures are in ps.

=============================  ========  =============  ==============  ================  ============  =============  ===============
Pin                            Estimate  Setup func SS  Setup shift SS  Setup capture SS  Hold func FF  Hold shift FF  Hold capture FF
=============================  ========  =============  ==============  ================  ============  =============  ===============
``_25965_/A``                  130       261.9          9085.9          261.9             118.6         118.6          118.6
``_25966_/C``                  213       331.2          9155.2          331.2             100.9         100.9          100.9
``_25985_/A``                  101       263.4          9087.4          263.4             124.0         124.0          124.0
``_25986_/C``                  182       323.7          9147.7          323.7             114.9         114.9          114.9
``_25988_/A``                  224       350.4          9174.4          350.4             111.0         111.0          111.0
``_29649_/A``                  157       270.5          9094.5          270.5             121.8         121.8          121.8
``_29650_/A``                  167       297.1          9121.1          297.1             108.6         108.6          108.6
``_29651_/A``                  193       322.3          9146.3          322.3             95.8          95.8           95.8
``_30873_/C``                  197       345.6          9169.6          345.6             111.7         111.7          111.7
``_30874_/A``                  188       331.9          9155.9          331.9             120.1         120.1          120.1
``_30880_/A``                  162       293.7          9117.7          293.7             109.9         109.9          109.9
``_30880_/B``                  175       298.9          9122.9          298.9             115.7         115.7          115.7
``_30881_/C``                  261       390.2          9214.2          390.2             109.6         109.6          109.6
``_30998_/A``                  257       378.0          9202.0          378.0             94.7          94.7           94.7
``_31150_/A``                  321       444.8          9268.8          444.8             91.9          91.9           91.9
``_31150_/B``                  301       419.8          9243.8          419.8             100.2         100.2          100.2
``_31213_/A``                  205       323.8          9147.8          323.8             96.5          96.5           96.5
``_31213_/B``                  231       351.9          9175.9          351.9             90.3          90.3           90.3
``_31215_/A``                  128       285.9          9109.9          285.9             125.7         125.7          125.7
``_31217_/C``                  336       462.5          9286.5          462.5             102.2         102.2          102.2
``_31403_/C``                  276       394.9          9218.9          394.9             93.0          93.0           93.0
``_31604_/A``                  344       470.3          9294.3          470.3             107.0         107.0          107.0
``rebuffer1531/A``             169       306.0          9130.0          306.0             100.0         100.0          100.0
``rebuffer1532/A``             86        222.0          9046.0          222.0             134.5         134.5          134.5
``remap2829/A``                167       287.9          9111.9          287.9             117.1         117.1          117.1
``remap2842/A``                240       372.3          9196.3          372.3             121.9         121.9          121.9
``spare_c30_flop/D``           620       655.9          9464.9          640.9             43.9          24.2           43.9
``spare_p1_flop/D``            5806      5776.0         5776.0          5776.0            22.0          22.0           22.0
``u_regport_core.rdata[0]/D``  652       633.8          9441.3          617.3             66.8          53.5           66.8
``u_regport_core.rdata[1]/D``  507       501.3          9325.3          501.3             53.4          41.3           53.4
``u_regport_core.rdata[3]/D``  606       584.0          9391.2          567.2             44.5          40.3           44.5
``u_tap.idcode_dr[28]/D``      19496     19484.2        19484.2         19484.2           42.6          42.6           42.6
``u_tap.idcode_dr[29]/D``      19453     19446.0        19446.0         19446.0           40.7          40.7           40.7
=============================  ========  =============  ==============  ================  ============  =============  ===============

=======  ======  ================  ===================  ===============  ===================
Mode     Corner  Least setup (ps)  At                   Least hold (ps)  At
=======  ======  ================  ===================  ===============  ===================
func     SS      222.0             ``rebuffer1532/A``   56.8             ``spare_p1_flop/D``
func     TT      496.8             ``rebuffer1532/A``   36.5             ``spare_p1_flop/D``
func     FF      652.2             ``rebuffer1532/A``   22.0             ``spare_p1_flop/D``
shift    SS      5776.0            ``spare_p1_flop/D``  56.8             ``spare_p1_flop/D``
shift    TT      5834.1            ``spare_p1_flop/D``  36.5             ``spare_p1_flop/D``
shift    FF      5866.9            ``spare_p1_flop/D``  22.0             ``spare_p1_flop/D``
capture  SS      222.0             ``rebuffer1532/A``   56.8             ``spare_p1_flop/D``
capture  TT      496.8             ``rebuffer1532/A``   36.5             ``spare_p1_flop/D``
capture  FF      652.2             ``rebuffer1532/A``   22.0             ``spare_p1_flop/D``
=======  ======  ================  ===================  ===============  ===================

On the loads of the eight allocation gates every estimate is below the sign-off slack, by 114 to
162 ps. The dry run takes the platform's mean wire (32.3 ohm/um) for each new net, and the router
put the long control net on M5 to M7, whose resistance is a third of that. At the register port and
the TAP the estimates lie within 36 ps of sign-off on either side. Five of them are above it, by up
to 30 ps at the D pin of ``spare_p1_flop`` and 22 ps at ``rdata[3]``, where short nets meet paths
that sign-off times from a port with its input budget, so the estimate is not a bound there. Every
pin keeps over 200 ps. In shift mode ``core_clk`` has a 10 ns period, so its setup slacks are large.

Hold was not estimated. The first whole sign-off trial of the change, before the delay was added,
found the path from the pin ``rp_wdata[3]`` into ``spare_p1_flop`` at 2.8 ps at the fast corner in
every mode, under the 10 ps that the layout's own hold repair keeps everywhere else (the pin
registers beside it have three hold buffers each). One spare buffer on that path gave 22.0 ps.
The block's worst hold is 13.8 ps, on a scan path of 1.1 that the change does not touch.

Routing
-------

The routing stage (``flow/metal_change.tcl``) reads 1.1's final DEF, moves the 113 pins of the
connection list, removes the wiring of the 69 nets that they touch and routes those nets again, with
every other net marked to stay. It then checks that the routed netlist is the ECO netlist::

    metal_change: 113 pins moved, 69 nets changed, 25 of them new
    metal_change: 0 routing violations, 0 wiring faults
    eco_netlist: PASS, 27372 instances with the masters of build/pnr/final.v, exactly the 113 pins of build/eco/plan/connections.tsv changed, 25 new nets declared, build/eco/final.v

Sign-off's frozen check counts 100 nets rerouted (``nets_rerouted``), and a comparison of the
two DEFs (``flow/scripts/rerouted_nets.py``) finds the same nets: the 69 of the change and 31
neighbours that the router moved to make way for them, although they were marked to stay. Without
the marks it had moved 80 in a trial. The neighbours are ``_01744_``, ``_04606_``, ``_04666_``,
``_04671_``, ``_05328_``, ``_06071_``, ``_10921_``, ``_11303_``, ``_11341_``, ``_11350_``,
``_11369_``, ``_11458_``, ``_11574_``, ``_15580_``, ``clknet_0_tck``,
``macro_clock_channel_52492``, ``net1387``, ``net1389``, ``net1456``, ``net1467``, ``net2125``,
``net2128``, ``net2239``, ``net2372``, ``net2481``, ``net2580``, ``net264``, ``net300``,
``net726``, ``net907`` and ``scan_en_leaf_net_150``. Two of them are clock nets (the root of the
``tck`` tree and a channel net of the macro clock) and one a ``scan_en`` leaf. Four kept their
length and extent and only moved a via or a patch.

The kept M7 bands stay free: the floorplan check on the 1.2 layout counts 847 of 2,539 M7 tracks free
from the south edge to the north edge, and the scan chains, 24 of 152 to 153 flops, are 1.1's.

Masks
-----

The 1.1 and 1.2 GDS files were compared layer by layer (``make eco_masks``). Twelve layers change,
every one a signal routing layer, and every other layer, M1, the supply mesh and every base layer
among them, is identical:

=========  ===============  ===============  ==================  ====================
Layer      Polygons in 1.1  Polygons in 1.2  Differing polygons  Differing area (um2)
=========  ===============  ===============  ==================  ====================
M2 (20/0)  414276           414408           333                 2.0358
V1 (21/0)  1243822          1243847          251                 0.0813
V2 (25/0)  151777           151845           484                 0.1568
M3 (30/0)  309937           310191           320                 4.9435
V3 (35/0)  64044            64138            256                 0.1106
M4 (40/0)  143713           144031           192                 6.9888
V4 (45/0)  52333            52436            151                 0.0870
M5 (50/0)  88349            88749            157                 6.5917
V5 (55/0)  16910            17016            152                 0.1167
M6 (60/0)  29844            30132            118                 13.7900
V6 (65/0)  20194            20276            92                  0.0942
M7 (70/0)  7636             7759             46                  8.3652
=========  ===============  ===============  ==================  ====================

Each changed layer was needed for these reasons:

* V1: the change lands new vias on the M1 pins that it reconnects (spare inputs off their tie nets,
  spare outputs, moved loads) and lifts the old ones. Each via's M1 enclosure lies within its pin,
  which is why M1 itself is unchanged.
* M2 and M3, V2: every changed net starts on M2 at its pins, and the short nets inside a cluster
  (the control bit's mux and reset, the read-back gates) run on M2 and M3 alone.
* M4 and M5, V3 and V4: the nets between clusters, 10 to 40 um.
* M6 and M7, V5 and V6: the long nets. The control net's two repeated segments (117 and 151 um), the
  loads of the allocation gates, the IDCODE gates into the TAP and the pin net of ``rp_wdata[3]``
  were routed up to M7, and neighbours on M6 and M7 moved to make way. Two trials kept the change's
  nets to M2 to M6 and to M2 to M5 by a routing rule. 16 and 18 of them still needed the layers
  above, with 21 and 47 neighbours moved, so no mask would have been saved, and the rule is not
  used.

The frozen check of sign-off compares M1 as drawn objects and counts each V1 via that lands on or
leaves an M1 pin as an M1 change (``layer/M1: 62 changes: _01644_ (VIA12 new at 111.969 30.861)``,
in the first trial). The change's configuration lists the 67 nets whose V1 landings changed
(``make eco_via_landings``) as exceptions, and the mask comparison stands in for the check on them.

Worst paths of 1.2 against 1.1
------------------------------

The endpoint slacks of the two sign-off runs of the run of record were compared in every mode at
both corners (``flow/scripts/slack_compare.py``). The fan-out of the change starts at each of its 69
nets and runs through logic to the register and output pins, 2,711 pins and nets in all.

The ten worst setup endpoints of 1.2 in the functional mode at the slow corner, against 1.1:

==================================  =============  ========  ========
Endpoint                            From           1.1 (ps)  1.2 (ps)
==================================  =============  ========  ========
``u_core.u_loop.loop_spec[135]/D``  ``upd_valid``  109.8     110.0
``u_core.u_loop.loop_spec[136]/D``  ``upd_valid``  111.9     112.1
``u_core.u_loop.loop_spec[156]/D``  ``upd_valid``  114.2     114.4
``u_core.u_loop.loop_spec[86]/D``   ``upd_valid``  115.3     115.4
``u_core.u_loop.loop_spec[85]/D``   ``upd_valid``  115.7     115.9
``u_core.u_loop.loop_spec[133]/D``  ``upd_valid``  116.7     116.8
``u_core.u_loop.loop_spec[132]/D``  ``upd_valid``  116.8     116.9
``u_core.u_loop.loop_spec[80]/D``   ``upd_valid``  116.7     116.9
``u_core.u_loop.loop_spec[137]/D``  ``upd_valid``  116.9     117.1
``u_core.u_loop.loop_spec[134]/D``  ``upd_valid``  117.1     117.2
==================================  =============  ========  ========

The five worst hold endpoints of 1.2 at the fast corner, against 1.1 (every mode gives the same):

======================================================  ===================================================  ========  ========
Endpoint                                                From                                                 1.1 (ps)  1.2 (ps)
======================================================  ===================================================  ========  ========
``u_regport_port.cmd_addr[6]/SI``                       ``spare_p0_flop/QN``                                 13.8      13.8
``u_core.u_predict.g_table[5].u_channel.ctr[0]/SI``     ``spare_c03_flop/QN``                                14.0      14.0
``u_core.u_predict.u_corrector.magnitude[101]/SI``      ``u_core.u_predict.u_corrector.magnitude[123]``      14.2      14.2
``u_core.u_predict.g_table[4].u_channel.p2_row[6]/SI``  ``u_core.u_predict.g_table[6].u_channel.p2_row[3]``  14.3      14.3
``u_core.u_update.tage_mask_q[95]/SI``                  ``u_core.u_update.tage_data_q[251]``                 14.4      14.4
======================================================  ===================================================  ========  ========

No endpoint outside that fan-out moved by more than 5 ps in any mode or corner, so none needs a
cause. The largest move outside it is +4.2 ps, at ``u_core.u_predict.u_corrector.p2_sc1_row[3]/D``
(setup, functional, slow corner). Inside it the largest is -75.3 ps, at
``u_core.u_update.tage_mask_q[20]/D``, whose path now runs through an allocation gate, with 305 ps
left. The 20 worst setup endpoints all moved by 0.1 to 0.2 ps. Two recovery endpoints of 1.1 are
gone and two are new: the set and reset pins of ``u_tap.idcode_dr[28]`` and ``[29]`` that ``trst_n``
reaches changed places, and the new flops' D pins are timed for the first time.

DRC windows
-----------

The sign-off DRC ran its deck on 38 of the die's 187 windows, which it draws at random and
cuts from the GDS. Taking each window as the extent of the via shapes in its cut
(``make eco_drc_windows``), 11 of the change's 69 nets have wire in a window, 250 of their 1,371 um
of wire, and 2 of its 27 spares lie in one (``spare_c21_or2`` and ``spare_c35_or2``). So the run of
record judged about a fifth of the change by the deck.

Two more draws were made on the same layout, each with no violation::

    signoff run signoff/unst_bpu_1_2.toml --only drc --seed 2 --out build/signoff_runs/drc12_seed2 -j 4
    PASS  drc          3 of 3 items passed, 384 s
    signoff run signoff/unst_bpu_1_2.toml --only drc --seed 3 --out build/signoff_runs/drc12_seed3 -j 4
    PASS  drc          3 of 3 items passed, 370 s

Over the three draws, 114 windows with overlaps, 24 of the 69 nets have wire in a window, 673 um of
it counting overlaps twice, and 5 of the 27 spares lie in one. More than half of the change's wire
was never under the deck. The router reported no violation on the whole layout.

Test on the RTL of 1.1
----------------------

The directed test of DR-19 was run once with the 1.2 testbench on 1.1's RTL, in a configuration of
its own with the bench's error limit raised. It failed with 392 errors, among them::

    BENCH FAIL register 00 against the model reads 42500a01, expected 42500a02 (at 2361.300 ns)
    BENCH FAIL register 08 after writing CONTROL = 0xb reads 00000003, expected 0000000b (at 5481.300 ns)
    BENCH FAIL write that the model does not make: u_tage_t1 row 66 mask ...ffff0000 data ...61fe0000 (at 5648.578 ns)
    BENCH FAIL CONTROL = 0xb: a claim at table 1 row 64 was made (provider 1/0, candidate 2/1 free 1/1 u 0) (at 7384.354 ns)
    BENCH FAIL register 08 after a BIST run reads 00000003, expected 0000000b (at 10491.300 ns)
    BENCH FAIL 392 errors

The phases with CONTROL = 0x3 and 0x7 fail only on the ID read, as they should on 1.1.

Sign-off
--------

The verdict lines of the run of record for 1.2, with the notes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  frozen       9 of 9 items passed, 121 s
    PASS  placement    4 of 4 items passed, 138 s
    PASS  grid         7 of 7 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 173 s
    PASS  crossings    18 of 18 items passed, 271 s
    PASS  rtl          6 of 6 items passed, 328 s
    PASS  electrical   19 of 19 items passed, 426 s
    PASS  parasitics   3 of 3 items passed, 427 s
    PASS  slack        63 of 63 items passed, 428 s
    PASS  corners      14 of 14 items passed, 428 s
    PASS  routing      6 of 6 items passed, 455 s
    PASS  power        5 of 5 items passed, 513 s
    PASS  macros       11 of 11 items passed, 593 s
    PASS  ir           2 of 2 items passed, 626 s
    PASS  bench        17 of 17 items passed, 630 s
    PASS  equiv        6 of 6 items passed, 746 s
    PASS  coverage     3 of 3 items passed, 762 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  clocks       33 of 33 items passed, 866 s
    PASS  constrained  26 of 26 items passed, 866 s
    PASS  exceptions   3 of 3 items passed, 866 s
    PASS  sdc          31 of 31 items passed, 867 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unst_bpu_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not run or not judged
---------------------

* The IR runs with the bump array moved, and the BIST load, were not run again on 1.2. Its cells and
  supply grid are 1.1's, and sign-off's own IR check ran on the workload.
* Two DRC draws beyond sign-off's own were made, and more than half of the change's wire still lies
  outside every window that the deck judged.
* The dry run did not estimate hold, shift or capture timing, recovery and removal at the exchanged
  set and reset pins, or the slew of the nets as routed. Sign-off judged all of them.
* Traffic made no decay in the directed test, whose decays come from metadata that it writes itself.
  No test changes CONTROL[3] with an update in flight, which the interface does not allow.
* The mutants were drawn once, with the default seed, and one of them falls in the new logic.
* The frozen check does not judge M1 on the 67 nets that it lists as exceptions. The mask comparison
  judges the M1 layer as a whole.
