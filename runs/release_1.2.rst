Release 1.2
===========

Release 1.2 is commit 1020255, on release 1.1 (commit c88ed2a). It was cloned into an empty folder
beside the project's own, with ``build/`` a link to an empty cache folder, and built and judged
there with two commands::

    make signoff SIGNOFF_FLAGS=--release     # 01:14:00 to 01:55:32 UTC, 2,492 s
    make handoff                             # 01:55:32 to 02:12:17 UTC, 1,005 s

The first rebuilt release 1.1 from its RTL to the GDS and signed it off under the release bars with
its own checks, the base-layer check among them. It then patched a copy of the RTL and testbench
with ``eco/``, synthesized it, checked the rebuilt 1.1 against the base-layer digest, ran the dry
run of the change to its connection list, wrote the ECO netlist, routed the change on 1.1's layout,
streamed its GDS, and signed off 1.2 under the release bars with its own checks. The layout stages
ran on their fixed 4 threads and the sign-off command on 8. The second wrote the hand-off views from
the 1.2 layout and ran their checks and their bad inputs. Both exited 0, and the clone had no
changed file afterwards, so the regenerated dry run record and bump sources equal the committed
ones. The locked limits, RTL, testbench and base-layer digest were copied again before the release,
and equal the project's copies.

The clone's synthesized netlists of 1.1 and 1.2, both final netlists, both final DEFs, the ECO
netlist and the connection list are byte-identical to those of the run of record on commit c190595
(*Release 1.2 change record*), built in another folder. The 1.2 GDS files differ in 696 bytes, all
in date fields.

Sign-off
--------

The verdict lines of the two sign-off runs, with the notes left out. Release 1.1::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 122 s
    PASS  placement    4 of 4 items passed, 135 s
    PASS  grid         7 of 7 items passed, 153 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  electrical   19 of 19 items passed, 291 s
    PASS  slack        63 of 63 items passed, 292 s
    PASS  corners      14 of 14 items passed, 292 s
    PASS  rtl          6 of 6 items passed, 313 s
    PASS  crossings    17 of 17 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 427 s
    PASS  routing      6 of 6 items passed, 540 s
    PASS  macros       11 of 11 items passed, 545 s
    PASS  bench        17 of 17 items passed, 586 s
    PASS  coverage     3 of 3 items passed, 684 s
    PASS  gatesim      24 of 24 items passed, 725 s
    PASS  drc          3 of 3 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 789 s
    PASS  power        5 of 5 items passed, 821 s
    PASS  clocks       33 of 33 items passed, 866 s
    PASS  constrained  26 of 26 items passed, 867 s
    PASS  sdc          31 of 31 items passed, 868 s
    PASS  exceptions   3 of 3 items passed, 868 s
    PASS  ir           2 of 2 items passed, 901 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS unst_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  frozen       9 of 9 items passed, 95 s
    PASS  placement    4 of 4 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 171 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  electrical   19 of 19 items passed, 310 s
    PASS  parasitics   3 of 3 items passed, 310 s
    PASS  slack        63 of 63 items passed, 311 s
    PASS  corners      14 of 14 items passed, 311 s
    PASS  crossings    18 of 18 items passed, 364 s
    PASS  rtl          6 of 6 items passed, 485 s
    PASS  routing      6 of 6 items passed, 545 s
    PASS  power        5 of 5 items passed, 627 s
    PASS  macros       11 of 11 items passed, 640 s
    PASS  bench        17 of 17 items passed, 657 s
    PASS  coverage     3 of 3 items passed, 662 s
    PASS  equiv        6 of 6 items passed, 744 s
    PASS  gatesim      24 of 24 items passed, 770 s
    PASS  ir           2 of 2 items passed, 809 s
    PASS  drc          3 of 3 items passed, 819 s
    PASS  mutants      2 of 2 items passed, 856 s
    PASS  constrained  26 of 26 items passed, 862 s
    PASS  clocks       33 of 33 items passed, 862 s
    PASS  exceptions   3 of 3 items passed, 863 s
    PASS  sdc          31 of 31 items passed, 864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS unst_bpu_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared the 21 recorded figures of its design with ``runs/signoff.csv``, and
every one was equal.

Own checks
----------

The own checks of ``make signoff`` passed on both layouts. On 1.2 they gave::

    base_check: PASS, 443 groups equal to flow/base/unst_bpu.digest, 260205 cells, 2398 shapes on M1, M8 and M9
    dry_run: PASS, 27 spares within reach, 39 function checks hold, 4 of 4 optional bits changed, 113 pins in build/eco/plan/connections.tsv, runs/dry_run_1.2.rst
    eco_netlist: PASS, 27372 instances with the masters of build/pnr/final.v, exactly the 113 pins of build/eco/plan/connections.tsv changed, 25 new nets declared, build/eco/final.v
    scan_flush: PASS, 24 chains flushed in 197 shift cycles
    xcheck rtl: PASS, 5 control outputs known after reset
    xcheck netlist: PASS, 5 control outputs known after reset
    vt_share: build/eco/final.v  27358 cells: LVT 27161 (99.28%), SLVT 3 (0.01%), RVT 194 (0.71%)  SLVT limit 28%  PASS
    PASS  M7 bands: 847 of 2539 M7 tracks free from the south edge to the north edge in 16 bands, 847 needed
    floorplan check: every item passed
    clock report: every macro leads its registers by 40.0 ps or more at the fast corner
    mask_compare: PASS, 12 of 42 layers changed, all of them signal routing: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7

The four-state reset check ran on the patched RTL, its synthesized netlist and the 1.2 final
netlist.

Hand-off
--------

``make handoff`` wrote every view from the 1.2 layout and passed the check of each.

=============================  =====================================================================
Check                          Result
=============================  =====================================================================
``abstract_check``             PASS, 19 items, 638 of 638 pins, 847 of 2,539 M7 tracks free
``abstract_release_check``     PASS, the 640 pins, shapes and obstructions of the abstract written
                               from 1.1's layout
``sdc_check``                  PASS, 45 slacks within 0.49 ps and 27 reference pins within 0.25 ps
                               of sign-off, 3 modes at 3 corners
``context_check``              PASS, 9 modes and corners of 638 rows, none more optimistic than
                               0.20 ps, 38 rows more pessimistic by over 2 ps, by up to 12.0 ps
``chain_table_check``          PASS, 24 chains, 3,665 scan flops, 20 lockup latches, the committed
                               table of 1.1
``spare_table_check``          PASS, 464 spares in 38 clusters and 4 port groups, 27 used by 1.2
=============================  =====================================================================

Each check then failed on its bad inputs, 18 in all. Among them were the base-layer check on a copy of 1.1's final DEF with one cell
moved, a moved M8 strap and an unreadable DEF, the abstract checks on five faulty abstracts (the
comparison with 1.1's abstract among them, on the copy with ``core_clk`` moved), the constraints
check on three faulty SDC files, the chain table check on a short chain, the spare table check on a
moved row, the context check on the fast model against slow timing, the mask comparison on a copy of
the 1.2 GDS with one M1 rectangle added, and the ECO netlist check on three faulty lists and
netlists::

    handoff_failures: an M1 rectangle added to the 1.2 GDS: mask_compare: FAIL, layers outside the signal routing changed: 19/0 M1  PASS
    eco_netlist_failure: the SETN line of idcode_dr[28] left out of the list: eco_netlist: u_tap.idcode_dr[28]$_DFFE_PN1P_/SETN goes from net6 to net1977 but is not in the connection list  PASS
    check_failures: core_clk moved by one M5 track against release 1.1's abstract: abstract_release_check: build/handoff/checks/abstract_failures/moved_pin.lef differs from build/handoff/release_1.1/unst_bpu.lef: pin core_clk differs FAIL  PASS

The gate that stops the change on a 1.1 layout that differs from the digest was added to these bad
inputs after the release commit (``make eco_base_failure``), and was seen to stop it on the layout of
the run of record (*Release 1.2 change record*).

Not run in the release run
--------------------------

The change slack report, the comparison of endpoint slacks with 1.1, the extra DRC draws and the
DRC window report (*Release 1.2 change record*), and the ``scan_en`` report, were made on the layout
of the run of record, which the release run repeats byte for byte, and were not run again here. The
IR runs with the bump array moved and the BIST load were made on 1.1 only. The dry run's own bad
inputs (``make dry_run_failure``) were not run here. On the layout of the run of record one of them
first stopped on another line, because it removes the buffer that the change keeps for its
repeater. After its correction (commit 6bef6ea) every one of the six failed on its own line there.
