Release 2.0
===========

Release 2.0, the 1 GHz speed grade of release 1.2's function with new base layers, is commit
8fd70f1. It was cloned into an empty folder beside the project's own, with ``build/`` a link to an
empty cache folder, and built and judged there with two commands::

    make signoff SIGNOFF_FLAGS=--release     # 10:01:02 to 10:32:42 UTC, 1,900 s
    make handoff                             # 10:32:42 to 10:47:27 UTC, 885 s

The first built 2.0 from its RTL to the GDS, signed it off under the release bars, ran the own
checks on its layout, checked the base layers against the committed digest, and then exported
release 1.2's commit, rebuilt 1.1 and 1.2 there with that tree's own make file and compared them
with their digest. The layout stages ran on their fixed 4 threads and the sign-off command on 8.
The second wrote the hand-off views from the 2.0 layout and ran their checks and their bad inputs.
Both exited 0, and the clone had no changed file afterwards, so the regenerated bump sources
equal the committed ones. The lock, whose limits and testbench the clone holds, compared equal.

The clone's synthesized netlist, final netlist and final DEF are byte-identical to those of the
whole run of record on commit 190d795 (``final.def`` SHA-256 prefix ``944ebc4ddbdf``), built in
another folder, and its GDS differs only in its date fields, as the base-layer check and the
record check confirm. A CI run of the same commit in another clone ran beside it.

Sign-off
--------

The verdict lines, with the notes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  placement    4 of 4 items passed, 121 s
    PASS  lvs          7 of 7 items passed, 147 s
    PASS  electrical   19 of 19 items passed, 257 s
    PASS  parasitics   3 of 3 items passed, 259 s
    PASS  slack        63 of 63 items passed, 260 s
    PASS  corners      14 of 14 items passed, 260 s
    PASS  grid         7 of 7 items passed, 385 s
    PASS  crossings    17 of 17 items passed, 432 s
    PASS  coverage     3 of 3 items passed, 550 s
    PASS  clocks       33 of 33 items passed, 566 s
    PASS  constrained  26 of 26 items passed, 566 s
    PASS  exceptions   3 of 3 items passed, 566 s
    PASS  sdc          31 of 31 items passed, 567 s
    PASS  routing      6 of 6 items passed, 603 s
    PASS  equiv        6 of 6 items passed, 697 s
    PASS  bench        17 of 17 items passed, 698 s
    PASS  macros       11 of 11 items passed, 702 s
    PASS  power        5 of 5 items passed, 777 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  rtl          6 of 6 items passed, 842 s
    PASS  gatesim      24 of 24 items passed, 864 s
    PASS  ir           2 of 2 items passed, 898 s
    PASS  mutants      2 of 2 items passed, 918 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS unst_bpu_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the 21 recorded figures of ``unst_bpu_1g`` with ``runs/signoff.csv``,
and every one was equal: setup +21.8 ps and hold +13.9 ps, 22,936 synthesized cells, 3,767.5 um2
of cells, 43.587 mW at the workload and the bench figures among them.

Own checks
----------

The own checks of ``make signoff`` passed on the layout::

    scan_flush: PASS, 24 chains flushed in 197 shift cycles
    xcheck rtl: PASS, 5 control outputs known after reset
    xcheck netlist: PASS, 5 control outputs known after reset
    vt_share: build/pnr/final.v  27591 cells: LVT 25862 (93.73%), SLVT 1535 (5.56%), RVT 194 (0.70%)  SLVT limit 28%  PASS
    floorplan check: every item passed
    clock report: every macro leads its registers by 40.0 ps or more at the fast corner
    ties: 246 tie cells after fill.odb, at most 8 loads, on spare_c00_tielo_1
    spares: 540 of 540 in place after fill.def
    base_check: PASS, 443 groups equal to flow/base/unst_bpu_1g.digest, 259842 cells, 2398 shapes on M1, M8 and M9
    release_digest: PASS, 92 items equal to flow/base/release_1.2.digest

The scan flush ran on the placed and final netlists, the four-state reset check on the RTL and the
synthesized netlist, and the floorplan check on the placed layout, where the starting utilization
is 53.2% and the placed one 55.3%. The rebuild of 1.1 and 1.2 from commit 1020255 gave all 92
digest items equal.

Hand-off
--------

``make handoff`` wrote the 19 views from the 2.0 layout and passed the check of each.

=============================  =====================================================================
Check                          Result
=============================  =====================================================================
``abstract_check``             PASS, 19 items, 638 of 638 pins, 847 of 2,539 M7 tracks free
``abstract_release_check``     PASS, the size, 638 signal pins, 2 supply pins and 16 M7 openings of
                               the abstract written from 1.1's rebuilt layout, obstructions equal
``sdc_check``                  PASS, 45 slacks within 0.6 ps and 27 reference pins within 0.7 ps of
                               sign-off, 3 modes at 3 corners
``context_check``              PASS, 9 modes and corners of 638 rows, none more optimistic than
                               0.18 ps, 31 rows more pessimistic by over 2 ps, by up to 12.4 ps
``chain_table_check``          PASS, 24 chains, 3,669 scan flops, 20 lockup latches
``spare_table_check``          PASS, 540 spares in 38 clusters and 4 port groups, none in use
=============================  =====================================================================

Each check then failed on its bad inputs, 14 in all: the abstract check on a moved pin, a flipped
direction, a closed band and narrow bands, the comparison with 1.1's abstract on a moved pin, a
closed band and a wider outline, the constraints check on three faulty SDC files, the chain table
on a short chain, the spare table on a moved row and a relisted cell, and the context check on the
fast model against slow timing. An M2 obstruction trimmed inside the outline passed the comparison
with its layer named, as it may. The abstract is byte-identical to the one that the same command
wrote in the build of the run of record.

Not run
-------

* The IR at the six moved bump arrays and at the BIST load is not part of the release run. It was
  run on the same layout with ``--only power,ir`` (run record *Closing the 1 GHz grade*, section
  Static IR).
* The dry run of the example change was not repeated here (run record *Dry run of a metal-only
  change on the base layers of 2.0*).
* ``make check_failures`` is not part of the release run. CI runs it.
