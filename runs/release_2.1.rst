Release 2.1
===========

Release 2.1, the 1 GHz grade with register clock gating and its leakage recovered, is commit
e8aa7da. It was cloned into an empty folder beside the grade's locked limits, with ``build/`` a
link to an empty cache folder, and built and judged there with two commands::

    make signoff SIGNOFF_FLAGS=--release     # 17:39:34 to 18:25:30 UTC, 2,756 s
    make handoff                             # 18:25:30 to 18:40:48 UTC, 918 s

The first built 2.1 from its RTL to the GDS, signed it off under the release bars, ran the own
checks on its layout, checked the base layers against the committed digest, and then exported the
commits of releases 1.2 and 2.0, rebuilt 1.1, 1.2 and 2.0 there with each tree's own make file and
compared them with their digests. The layout stages ran on their fixed 4 threads and the sign-off
command on 8. The second wrote the hand-off views from the 2.1 layout and ran their checks and
their bad inputs. Both exited 0, and the clone had no changed file afterwards.

The clone's synthesized netlist, final netlist and final DEF are byte-identical to those of the
whole run of record on commit 4df4362 (``final.def`` SHA-256 prefix ``5c1924568cbd``, ``final.v``
``3a7fd8583244``, synthesized netlist ``033d8bc8ec56``), built in another folder. The first
candidate of 2.1, commit 1deb54a, signed off in its own release run but failed the hand-off's
context check; the next section gives the cause and the fix, and its release run follows as it
was made. A CI run of e8aa7da in another clone ran beside the release run.

Sign-off
--------

The verdict lines, with the notes left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  lvs          7 of 7 items passed, 146 s
    PASS  crossings    17 of 17 items passed, 156 s
    PASS  placement    4 of 4 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  electrical   19 of 19 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 250 s
    PASS  corners      14 of 14 items passed, 251 s
    PASS  slack        63 of 63 items passed, 251 s
    PASS  grid         7 of 7 items passed, 255 s
    PASS  routing      6 of 6 items passed, 272 s
    PASS  rtl          6 of 6 items passed, 321 s
    PASS  macros       11 of 11 items passed, 693 s
    PASS  bench        17 of 17 items passed, 740 s
    PASS  coverage     7 of 7 items passed, 740 s
    PASS  power        5 of 5 items passed, 750 s
    PASS  constrained  26 of 26 items passed, 850 s
    PASS  clocks       33 of 33 items passed, 851 s
    PASS  exceptions   3 of 3 items passed, 851 s
    PASS  sdc          31 of 31 items passed, 852 s
    PASS  drc          3 of 3 items passed, 976 s
    PASS  ir           2 of 2 items passed, 995 s
    PASS  gatesim      24 of 24 items passed, 1049 s
    PASS  mutants      2 of 2 items passed, 1141 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS unst_bpu_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed (3 of 3 items), since the clone lay beside the grade's locked limits, and
the project lists no pending row. The record check compared the 21 recorded figures of ``unst_bpu_1g`` with
``runs/signoff.csv``, and every one was equal: 40.956 mW at the workload, setup +36.3 ps and hold
+13.5 ps, 23,147 synthesized cells and 3,840.1 um2 of cells among them.

Own checks
----------

The own checks of ``make signoff`` passed on the layout, and the rebuilds of the three earlier
releases equalled their digests::

    scan_flush: PASS, 24 chains flushed in 198 shift cycles
    xcheck rtl: PASS, 5 control outputs known after reset
    xcheck netlist: PASS, 5 control outputs known after reset
    vt_share: build/syn/unst_bpu.v  23147 cells: LVT 22397 (96.76%), SLVT 750 (3.24%), RVT 0 (0.00%)  SLVT limit 28%  PASS
    vt_share: build/pnr/detail_place.v  25829 cells: LVT 25480 (98.65%), SLVT 154 (0.60%), RVT 195 (0.75%)  SLVT limit 28%  PASS
    scan_flush: PASS, 24 chains flushed in 198 shift cycles
    vt_share: build/pnr/final.v  28271 cells: LVT 7592 (26.85%), SLVT 51 (0.18%), RVT 20628 (72.97%)  SLVT limit 28%  PASS
    floorplan check: every item passed
    clock report: 27 macro clock gates, and 61 register clock gates on the register tree with every register timed
    clock report: every macro leads its registers by 40.0 ps or more at the fast corner
    macro_lead_check: PASS, constraints/macro_clock_lead.sdc has 109 ps at the macro clock pins and 162 ps at their gates, within 25 ps of the clock report's 111 ps at the macro clock pins and 163 ps at their gates
    leakage_check: build/pnr/leakage.def against build/pnr/eco.def: 31206 components, 20464 with a new threshold (L->R 20416, SL->L 31, SL->R 17)
    leakage_check: places, orientations, nets and wiring unchanged  PASS
    ties: 246 tie cells after fill.odb, at most 8 loads, on spare_c00_tielo_1
    spares: 540 of 540 in place after fill.def
    base_check: PASS, 443 groups equal to flow/base/unst_bpu_1g.digest, 258241 cells, 2398 shapes on M1, M8 and M9
    release_digest: PASS, 92 items equal to flow/base/release_1.2.digest
    release_digest: PASS, 46 items equal to flow/base/release_2.0.digest

Hand-off
--------

``make handoff`` wrote the views from the 2.1 layout, and every check passed:

=============================  =====================================================================
Check                          Result
=============================  =====================================================================
``abstract_check``             PASS, 19 items, the abstract matches the layout and places, opens and
                               routes in a top
``abstract_release_check``     PASS, the size, 638 signal pins, 2 supply pins and 16 M7 openings of
                               the abstract written from 1.1's rebuilt layout, obstructions equal
``sdc_check``                  PASS, 45 slacks and 27 reference pins of 3 modes at 3 corners within
                               1 ps of sign-off
``context_check``              PASS, 9 modes and corners; no port of a model more optimistic than
                               flat timing by over 0.89 ps (func, fast corner, ``rp_ack``), and
                               none over 0.24 ps in shift and capture
``chain_table_check``          PASS, 24 chains, 3,683 scan flops, 20 lockup latches
``spare_table_check``          PASS, 540 spares in 38 clusters and 4 port groups, none in use
=============================  =====================================================================

The context check's summary lines for the func models::

    context_check func slow: PASS, 638 rows, largest difference 4.48 ps at fetch_req_valid (all, required_min), largest looser difference 0.24 ps at upd_br_valid[0] (all, required_min), 2 rows tighter by more than 2.0 ps (largest 4.48 ps at fetch_req_valid (all, required_min))
    context_check func typical: PASS, 638 rows, largest difference 5.14 ps at fetch_req_valid (all, required_min), largest looser difference 0.16 ps at upd_br_valid[1] (all, required_min), 3 rows tighter by more than 2.0 ps (largest 5.14 ps at fetch_req_valid (all, required_min))
    context_check func fast: PASS, 638 rows, largest difference 4.30 ps at fetch_req_valid (all, required_min), largest looser difference 0.89 ps at rp_ack (registers, arrival_max), 1 rows tighter by more than 2.0 ps (largest 4.30 ps at fetch_req_valid (all, required_min))
    context_check: PASS, 9 modes and corners agree with the flat timing, tables in build/handoff/checks/context

Each check then failed on its bad inputs, 15 in all: the abstract check on a moved pin, a flipped
direction, a closed band and narrow bands, the comparison with 1.1's abstract on a moved pin, a
closed band, a wider outline and a trimmed M2 obstruction (which it names), the chain table on a
short chain, the constraints check on three faulty SDC files, the spare table on a moved row and a
relisted cell, and the context check on the fast model against slow timing.

CI
--

``.ci/run`` in a fresh clone of commit e8aa7da with an empty ``HOME``, beside the release run,
took 979 s::

    PASS signoff_function
    PASS layout
    PASS equivalence
    PASS signoff_early
    PASS floorplan_check
    PASS own_checks
    PASS check_failures
    PASS enable_assertions
    PASS enable_failures
    PASS equal_loads_short
    PASS equal_loads_failures
    PASS documents
    12 passed, 0 failed

Not run
-------

* The IR at the six moved bump arrays and at the BIST load is not part of the release run. It was
  run on the layout of record, which this one equals, with ``--only power,ir`` (run record *Power
  of release 2.1*, section Static IR).
* The dry run of the example change was not repeated here (run record *Dry run of a metal-only
  change on the base layers of 2.1*, made on the same layout).
* ``make check_failures`` is not part of the release run. CI ran it. ``make layout_check_failures``
  was run on the layout of record, which this one equals (the macro lead check, the leakage check
  and the gate enable report each failed on its bad inputs).

The context check and the repeater
----------------------------------

On 1deb54a's layout the func models read ``fetch_req_ready``, ``fetch_rsp_valid`` and
``upd_ready`` up to 3.68 ps earlier than the flat timing of the netlist in OpenSTA, at all three
corners. The models are written by the layout tool's timer. Both timers report the same path,
from ``u_core_reset_sync.stage2`` through the bypass gate ``_24317_`` (NOR2) and an OR2x6 into the
synchronized reset and the outputs' AND gates, but at SS OpenSTA gives ``_24317_/Y`` an edge of
33.4 ps and the layout tool's timer 25.2 ps, and the OR2x6 behind it then takes 66.9 against
64.0 ps. The gate's other input is ``test_mode``, held at 0 by case analysis in func, at the end
of 117 um of wire from its port buffer at the west edge: OpenSTA gives that input a 101 ps edge
and carries it into the gate's output edge, and the layout tool's timer leaves it out. With that
edge set to 15 ps in OpenSTA, its flat arrivals came within 0.6 ps of the models at every corner
(``tools/README.rst``).

The ECO stage (commit a3423e4) therefore gives every load of ``test_mode``'s port buffer that
lies over 40 um from it a repeater (BUFx4, kept through the leakage stage) at the loads' centre::

    eco: test_mode load _24318_/A at 109.1 um from its port buffer
    eco: test_mode load _24317_/A at 116.7 um from its port buffer
    eco: a repeater drives 2 test_mode loads

Nothing else in the layout moved: the ECO changed one cell more than before (939), the leakage
stage gave ten cells the other twin of the same footprint, and the fill followed them. A whole
sign-off run on that layout passed (29 checks, the lock among them), and ``make handoff`` passed
every check and failed each on its bad inputs. The context check now reads::

    context_check func slow: PASS, 638 rows, largest difference 4.48 ps at fetch_req_valid (all, required_min), largest looser difference 0.24 ps at upd_br_valid[0] (all, required_min), 2 rows tighter by more than 2.0 ps (largest 4.48 ps at fetch_req_valid (all, required_min))
    context_check func typical: PASS, 638 rows, largest difference 5.14 ps at fetch_req_valid (all, required_min), largest looser difference 0.16 ps at upd_br_valid[1] (all, required_min), 3 rows tighter by more than 2.0 ps (largest 5.14 ps at fetch_req_valid (all, required_min))
    context_check func fast: PASS, 638 rows, largest difference 4.30 ps at fetch_req_valid (all, required_min), largest looser difference 0.89 ps at rp_ack (registers, arrival_max), 1 rows tighter by more than 2.0 ps (largest 4.30 ps at fetch_req_valid (all, required_min))
    context_check: PASS, 9 modes and corners agree with the flat timing, tables in build/handoff/checks/context

The sign-off timer now reads those outputs 2.8 ps earlier at SS than on 1deb54a
(``upd_ready`` +62.6 ps against +59.8 ps, the fetch response +92.0 against +89.2 ps). The whole
sign-off run with ``--record`` on commit 4df4362 then gave the figures of ``runs/signoff.csv``:
40.956 mW, setup +36.3 ps, hold +13.5 ps and 28,271 cells, against 40.955 mW, +36.3 ps, +13.4 ps
and 28,270 on 1deb54a's layout. The base-layer digest was written again (11 cell rows differ) and
the dry run of the example change repeated on it (*Dry run of a metal-only change on the base
layers of 2.1*).

OpenSTA's own model writer was tried in the layout tool's place on 1deb54a's views, and its
outputs' early arrivals lay over 100 ps above flat timing, which hides hold at a top, so the
models are still written by the layout tool.

First candidate, commit 1deb54a
-------------------------------

The first candidate of release 2.1 was commit 1deb54a. It was cloned into an empty folder, with ``build/`` a link to an empty cache folder, and
built and judged there with two commands::

    make signoff SIGNOFF_FLAGS=--release     # 14:31:15 to 15:14:44 UTC, 2,609 s
    make handoff                             # 15:14:44 to 15:31:38 UTC, 1,014 s, exit 2 on context_check

The first built 2.1 from its RTL to the GDS, signed it off under the release bars, ran the own
checks on its layout, checked the base layers against the committed digest, and then exported the
commits of releases 1.2 and 2.0, rebuilt 1.1, 1.2 and 2.0 there with each tree's own make file and
compared them with their digests. The layout stages ran on their fixed 4 threads and the sign-off
command on 8. The second wrote the hand-off views from the 2.1 layout and ran their checks and
their bad inputs. The first exited 0. The second exited 2, because ``context_check`` failed on the func
models as the pending row ``handoff_context_check`` says, and every other check passed. The clone
had no changed file afterwards, so the regenerated bump sources equal the committed ones.

The clone's synthesized netlist, final netlist and final DEF are byte-identical to those of the
whole run of record on commit f4ce046 (``final.def`` SHA-256 prefix ``b42a7e07e1bf``, ``final.v``
``2baf0b3144a0``, synthesized netlist ``033d8bc8ec56``), built in another folder. A CI run of the
same commit in another clone ran beside it.

Sign-off of 1deb54a
~~~~~~~~~~~~~~~~~~~

The run was made without the grade's locked limits beside it, so its lock check had nothing to
compare. The other verdict lines, with the notes left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  placement    4 of 4 items passed, 112 s
    PASS  lvs          7 of 7 items passed, 142 s
    PASS  crossings    17 of 17 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  electrical   19 of 19 items passed, 267 s
    PASS  slack        63 of 63 items passed, 268 s
    PASS  corners      14 of 14 items passed, 268 s
    PASS  grid         7 of 7 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  coverage     7 of 7 items passed, 639 s
    PASS  rtl          6 of 6 items passed, 676 s
    PASS  routing      6 of 6 items passed, 752 s
    PASS  power        5 of 5 items passed, 767 s
    PASS  macros       11 of 11 items passed, 790 s
    PASS  constrained  26 of 26 items passed, 805 s
    PASS  clocks       33 of 33 items passed, 805 s
    PASS  exceptions   3 of 3 items passed, 805 s
    PASS  sdc          31 of 31 items passed, 806 s
    PASS  bench        17 of 17 items passed, 807 s
    PASS  ir           2 of 2 items passed, 899 s
    PASS  gatesim      24 of 24 items passed, 907 s
    PASS  drc          3 of 3 items passed, 919 s
    PASS  mutants      2 of 2 items passed, 1107 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS unst_bpu_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the 21 recorded figures of ``unst_bpu_1g`` with ``runs/signoff.csv``, and
every one was equal: 40.955 mW at the workload, setup +36.3 ps and hold +13.4 ps, 23,147
synthesized cells and 3,840 um2 of cells among them. The clone lay where the locked limits of the
grade are not beside it, so the lock check had nothing to compare (N/A). The lock was compared on
the project's own checkout of the same commit (``signoff lock``: LOCK PASS, 0 of 7 locked files
missing or changed, 1 pending row, which is the project's own). The row
``handoff_context_check`` of ``signoff/pending`` names one of the project's own checks and no
check of the sign-off command, and the verdict stayed SIGNOFF PASS.

Own checks of 1deb54a
~~~~~~~~~~~~~~~~~~~~~

The own checks of ``make signoff`` passed on the layout, and the rebuilds of the three earlier
releases equalled their digests::

    scan_flush: PASS, 24 chains flushed in 198 shift cycles
    xcheck rtl: PASS, 5 control outputs known after reset
    xcheck netlist: PASS, 5 control outputs known after reset
    vt_share: build/syn/unst_bpu.v  23147 cells: LVT 22397 (96.76%), SLVT 750 (3.24%), RVT 0 (0.00%)  SLVT limit 28%  PASS
    vt_share: build/pnr/detail_place.v  25829 cells: LVT 25480 (98.65%), SLVT 154 (0.60%), RVT 195 (0.75%)  SLVT limit 28%  PASS
    scan_flush: PASS, 24 chains flushed in 198 shift cycles
    vt_share: build/pnr/final.v  28270 cells: LVT 7591 (26.85%), SLVT 51 (0.18%), RVT 20628 (72.97%)  SLVT limit 28%  PASS
    floorplan check: every item passed
    clock report: 27 macro clock gates, and 61 register clock gates on the register tree with every register timed
    clock report: every macro leads its registers by 40.0 ps or more at the fast corner
    macro_lead_check: PASS, constraints/macro_clock_lead.sdc has 109 ps at the macro clock pins and 162 ps at their gates, within 25 ps of the clock report's 111 ps at the macro clock pins and 163 ps at their gates
    leakage_check: build/pnr/leakage.def against build/pnr/eco.def: 31205 components, 20464 with a new threshold (L->R 20416, SL->L 31, SL->R 17)
    leakage_check: places, orientations, nets and wiring unchanged  PASS
    ties: 246 tie cells after fill.odb, at most 8 loads, on spare_c00_tielo_1
    spares: 540 of 540 in place after fill.def
    base_check: PASS, 443 groups equal to flow/base/unst_bpu_1g.digest, 258243 cells, 2398 shapes on M1, M8 and M9
    release_digest: PASS, 92 items equal to flow/base/release_1.2.digest
    release_digest: PASS, 46 items equal to flow/base/release_2.0.digest

The scan flush ran on the placed and final netlists, the four-state reset check on the RTL and the
synthesized netlist, and the floorplan check on the placed layout, where the starting utilization
is 53.4% and the placed one 55.4%.

Hand-off of 1deb54a
~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote the views from the 2.1 layout. Every check passed but ``context_check``:

=============================  =====================================================================
Check                          Result
=============================  =====================================================================
``abstract_check``             PASS, 19 items, 638 of 638 pins, 847 of 2,539 M7 tracks free
``abstract_release_check``     PASS, the size, 638 signal pins, 2 supply pins and 16 M7 openings of
                               the abstract written from 1.1's rebuilt layout, obstructions equal
``sdc_check``                  PASS, 45 slacks and 27 reference pins of 3 modes at 3 corners within
                               1 ps of sign-off
``context_check``              FAIL, 3 of 9 modes and corners: the func models at the slow, typical
                               and fast corners read up to 3.68 ps looser than flat timing on
                               ``fetch_req_ready``, ``fetch_rsp_valid`` and ``upd_ready`` from the
                               core reset synchronizer; shift and capture pass, none looser than
                               0.24 ps
``chain_table_check``          PASS, 24 chains, 3,683 scan flops, 20 lockup latches
``spare_table_check``          PASS, 540 spares in 38 clusters and 4 port groups, none in use
=============================  =====================================================================

The failing rows::

    context_check func slow: fetch_req_ready registers -3.09 ps at arrival_max, FAIL, looser
    context_check func slow: fetch_rsp_valid registers 2.71 ps at setup_slack, FAIL, looser
    context_check func slow: upd_ready registers 2.76 ps at setup_slack, FAIL, looser
    context_check func typical: fetch_req_ready registers -3.68 ps at arrival_max, FAIL, looser
    context_check func fast: fetch_req_ready registers -3.33 ps at arrival_max, FAIL, looser
    context_check func fast: fetch_rsp_valid registers -3.35 ps at arrival_max, FAIL, looser

The path runs from ``u_core_reset_sync.stage2`` through a buffer of 44 loads with a 77 ps edge at
SS into the AND gates of the three handshake outputs. A trial layout that kept every port buffer
sizable through the repairs failed on the same outputs in func, by 2.5 to 3.1 ps, so the size of
the port buffers is not the cause. The integration notes ask a top to keep 4 ps on these outputs in func until the models are
written again.

Each check then failed on its bad inputs, 15 in all: the abstract check on a moved pin, a flipped
direction, a closed band and narrow bands, the comparison with 1.1's abstract on a moved pin, a
closed band, a wider outline and a trimmed M2 obstruction (which it names), the chain table on a
short chain, the constraints check on three faulty SDC files, the spare table on a moved row and a
relisted cell, and the context check on the fast model against slow timing.

CI of 1deb54a
~~~~~~~~~~~~~

``.ci/run`` in a fresh clone of commit 1deb54a with an empty ``HOME``, beside the release run,
took 897 s::

    PASS signoff_function
    PASS layout
    PASS equivalence
    PASS signoff_early
    PASS floorplan_check
    PASS own_checks
    PASS check_failures
    PASS enable_assertions
    PASS enable_failures
    PASS equal_loads_short
    PASS equal_loads_failures
    PASS documents
    12 passed, 0 failed

Not run of 1deb54a
~~~~~~~~~~~~~~~~~~

* The IR at the six moved bump arrays and at the BIST load is not part of the release run. It was
  run on the layout of record, which this one equals, with ``--only power,ir`` (run record *Power
  of release 2.1*, section Static IR).
* The dry run of the example change was not repeated here (run record *Dry run of a metal-only
  change on the base layers of 2.1*).
* ``make check_failures`` is not part of the release run. CI ran it. ``make layout_check_failures``
  was run on the layout of record (the macro lead check, the leakage check and the gate enable
  report each failed on its bad inputs).
