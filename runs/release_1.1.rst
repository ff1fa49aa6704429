Release 1.1
===========

Release 1.1 is commit c88ed2a. It was cloned into an empty folder, with ``build/`` a link to an
empty cache folder, and built and judged there with two commands::

    make signoff SIGNOFF_FLAGS=--release     # 21:45:29 to 21:59:54 UTC, 865 s
    make handoff                             # 21:59:54 to 22:12:17 UTC, 743 s

The first ran synthesis, every layout stage to the GDS (the spare cells included) and the bump
sources, then ``signoff run signoff/unst_bpu.toml --out build/signoff/unst_bpu -j 8 --release`` and
the own checks, the base-layer check among them. The layout stages ran on their fixed 4 threads,
detailed routing included, and the sign-off command on 8. The second wrote the hand-off views and
ran their checks and their bad inputs. Both exited 0, and the clone had no changed file
afterwards, so the generated bump sources equal the committed ones.

The clone's synthesized and final netlists and its final DEF are byte-identical to those of the
run of record on commit efba92a (``signoff.rst``), which were built in another folder. Their GDS
files differ in 696 bytes, all in the date fields of the library record and the 115 structure
records.

Sign-off
--------

The verdict lines of the release run, with the notes left out::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 126 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  crossings    17 of 17 items passed, 151 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   19 of 19 items passed, 184 s
    PASS  slack        63 of 63 items passed, 184 s
    PASS  corners      14 of 14 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  placement    4 of 4 items passed, 305 s
    PASS  rtl          6 of 6 items passed, 307 s
    PASS  coverage     3 of 3 items passed, 529 s
    PASS  macros       11 of 11 items passed, 554 s
    PASS  power        5 of 5 items passed, 555 s
    PASS  bench        17 of 17 items passed, 588 s
    PASS  clocks       33 of 33 items passed, 589 s
    PASS  constrained  26 of 26 items passed, 589 s
    PASS  exceptions   3 of 3 items passed, 589 s
    PASS  sdc          31 of 31 items passed, 590 s
    PASS  routing      6 of 6 items passed, 622 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  gatesim      24 of 24 items passed, 646 s
    PASS  ir           2 of 2 items passed, 664 s
    PASS  mutants      2 of 2 items passed, 688 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS unst_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the 21 recorded figures with ``runs/signoff.csv``, written by the run of
record on efba92a, and every one was equal.

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
Setup slack, func and capture, SS   +109.8 ps (``upd_valid`` to ``u_loop.loop_spec[135]``)
Output setup, capture, SS           +172.5 ps (``core_rst_n`` to ``upd_ready``)
Hold slack, every mode, FF / SS     +13.8 ps / +38.6 ps (``spare_p0_flop`` to a pin register's SI)
``scan_en`` in shift, SS / FF       setup +5,437.0 / +5,681.8 ps, hold +172.1 / +80.1 ps
Power, workload                     36.8 mW (29.0 mW macros)
Static IR drop, workload            1.81% on VSS (11.4 mV), 1.55% on VDD (9.7 mV)
Die area                            16,627 um2 (goal at most 16,700 um2)
Cells, synthesized / size check     22,607 / 22,532, and 27,358 placed, 464 of them spares
==================================  ==========================================================

Own checks
----------

The own checks of ``make signoff`` passed on the same layout:

* The floorplan and scan check: 847 of 2,539 M7 tracks free, chains of 152 to 153 flops, chain wire
  at most 1.17 times the mean, 20 lockup latches, 1 to 6 ``core_clk`` spare flops on every chain.
* The scan flush through all 24 chains of the placed and final netlists (197 shift cycles), the
  four-state reset check on the RTL and the synthesized netlist, and the SLVT share.
* The clock report: every macro leads its launching registers by 61.5 to 73.8 ps at the fast
  corner.
* The base-layer check: ``base_check: PASS, 443 groups equal to flow/base/unst_bpu.digest, 260205
  cells, 2398 shapes on M1, M8 and M9``. The digest was written from the layout of the run of
  record and committed before this run, so the check shows that a clean rebuild repeats the
  released base layers.

Hand-off
--------

``make handoff`` wrote every view and passed the check of each. Its views are byte-identical to
those that ``make handoff`` wrote from the run of record's layout, apart from the dates in the three
SPEF files.

=================================  ===================================================================
Check                              Result
=================================  ===================================================================
``abstract_check``                 PASS, 19 items, 638 of 638 pins, 847 of 2,539 M7 tracks free
``sdc_check``                      PASS, 45 slacks within 0.43 ps and 27 reference pins within 0.25 ps
                                   of sign-off, 3 modes at 3 corners
``context_check``                  PASS, 9 modes and corners of 638 rows, none more optimistic than
                                   0.20 ps, 38 rows more pessimistic by over 2 ps, by up to 12.0 ps
``chain_table_check``              PASS, 24 chains, 3,665 scan flops, 20 lockup latches
``spare_table_check``              PASS, 464 spares in 38 clusters and 4 port groups
=================================  ===================================================================

Each check then failed on its bad inputs, 13 in all, among them the base-layer check on a copy of
the final DEF with ``u_core.u_ckpt.u_clock_gate.u_icg`` moved one site east::

    base_check: cells row 313 y 85320: differs, overlapping in the rebuilt row: u_core.u_ckpt.u_clock_gate.u_icg  FAIL

and on a moved M8 strap and an unreadable DEF, the spare table check on a copy with
``spare_c05_nand2`` moved, the abstract check on four faulty abstracts, the constraints check on
three faulty SDC files, the chain table check on a short chain and the context check on the fast
model against slow flat timing.

Not run in the release run
--------------------------

The BIST load, the moved bump arrays (``power.rst``), the dry run of the planned change
(``dry_run_1.2.rst``) and the ``scan_en`` and path reports (``scan_en.rst``, ``signoff.rst``) were
made on the layout of the run of record, which the release run repeats byte for byte, and were not
run again here.
