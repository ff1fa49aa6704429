Error clear and BIST result release: mends and new layouts of both levels
==========================================================================

Two faults of the RTL that both levels share were mended at their cause, and both levels were
laid out again from the RTL and signed off. Every figure below comes from builds of this tree at 4
layout threads, in ``build/`` for ``unst_bpu_1g`` and ``build/unst_bpu_t8/`` for the derivative,
unless a line names another run.

The error clear
---------------

*Unst-BPU interface*, section Where requests meet, says that an error and an error clear in the
same cycle leave the error bit set. The core side of the register port registered the clear of a
CONTROL write (``error_clear <= control_write && cmd_wdata[2]``), so the ring applied it at the edge
after the one that loads CONTROL's other bits. An error set at the edge that ends the access cycle
was cleared one edge later, and the ring's priority of a new error over a clear only protected the
errors of the following cycle. The clear is now taken from the access cycle itself (commit
e1295b5), so an error and a clear meet at one edge and the error wins. The redirect recovery sets
the bit in the same statement as a plain update's error, so it follows the same rule.

The BIST result flops and trst_n
--------------------------------

``trst_n`` cleared ``done_seen``, ``done_taken`` and ``fail_result`` of the TAP asynchronously,
and on the first ``tck`` edge after the release they load from the synchronized done and the core's
fail flags whatever ``tap_tms`` is. A release inside the removal window, widened by the skew of the
``trst_n`` net, could free ``done_seen`` an edge before ``done_taken``, so that done reads 0 until
the next start, or ``done_taken`` before a fail flag, so that a failing macro reads as a pass. The
constraints cut the removal check from ``trst_n`` with the reason that TMS is high, which holds for
the controller, the instruction and data registers, the start request and ``tap_tdo`` (their next
state in Test-Logic-Reset is their reset value) but not for these flops.

They now leave reset through a two-flop reset synchronizer on ``tck`` (``bpu_async_reset_sync``,
asynchronous assertion, release through two flops), so all of them leave it at one timed edge, the
third or fourth after ``trst_n`` rises. We checked every flop that ``trst_n`` clears. The synchronizer's
second stage loads its reset value at the first edge like the controller, and its first stage is
read only by the second. The reasons of the removal exception in the func, capture and shift
constraints and of the ``trst_n`` crossing entry now name exactly those flops.

Tests
-----

``tests/faults`` holds a directed test of each case, written from the documents and committed
before the mends (dd5328c). ``make fault_failures`` runs both on a copy of the RTL with the faults
put back by the reverse of the mends and must see exactly the three fault cases fail.

=========================================  ======================  ======================
Case                                       RTL before the mends    RTL with the mends
=========================================  ======================  ======================
``clear_u1_same_cycle``                    STATUS[0] = 0, fail     STATUS[0] = 1, pass
Five other offsets of ``clear_u1_*``       pass                    pass
``no_clear_u1_*``, six offsets             pass                    pass
``trst_done_taken_late``                   done reads 0, fail      pass
``trst_fail_flag_late``                    flag lost, fail         pass
``trst_plain``, ``trst_done_seen_late``    pass                    pass
=========================================  ======================  ======================

The results are the same at both levels (16 cases each). The failure lines before the mends were,
at the ten-table grade::

    FAULT TEST FAIL clear_u1_same_cycle: STATUS reads 00000000 with error bit 0, expected 1 (wrong-tag U1 in cycle 1797, CONTROL write of 00000007 made in cycle 1797)
    FAULT TEST FAIL trst_done_taken_late: after trst_n, BIST register reads 0800 (done 0, running 0, fail flags 00001000000000), expected 0801 (done 1, running 0, fail flags 00001000000000)
    FAULT TEST FAIL trst_fail_flag_late: after trst_n, BIST register reads 0001 (done 1, running 0, fail flags 00000000000000), expected 0801 (done 1, running 0, fail flags 00001000000000)

``fault_failures`` passed at both levels, and with only the error clear put back it failed because
``bist_trst`` passed. The bench's 12 lines, mutants and coverage passed at both levels in the runs
of record below. The lockstep against release 2.0 (``make equal_loads``) failed on the mended RTL,
since 2.0's registered clear is gone and its error bit falls one cycle later, and the TAP's result
flops load two ``tck`` edges later after ``trst_n``. It now allows exactly these two differences
and counts the cycles that each left out: 0 to 10 for the error bit and 92 to 1,411 for the TAP
result, over the 12 lines with 0 mismatches. The force model of the TAP test cannot show the
timing of the release. The next section does.

Timing of the release
---------------------

``make tap_reset_release`` times the reset pin of every result flop on the sign-off run's extracted
layout, recovery at SS and removal at FF in every mode, and fails if a pin has no timed path or is
released from anything but the synchronizer's output stage. With the removal check into those pins
cut, as the old exception did, it fails (``make tap_reset_release_failure``)::

    tap_reset_release: FAIL, 16 of 16 result flops: u_tap.done_seen$_DFF_PN0_/RESETN has no timed removal path; ...

=================  ============  =====================================  =====================================
Level              Result flops  Recovery at SS (func, capture, shift)  Removal at FF (func, capture, shift)
=================  ============  =====================================  =====================================
``unst_bpu_1g``    16            +19,797.6 ps at ``done_taken``         +20.1 ps at ``done_seen``
``unst_bpu_t8``    14            +19,849.9 ps at ``fail_result[7]``     +20.6 ps at ``fail_result[1]``
=================  ============  =====================================  =====================================

Every path starts at ``u_tap.u_result_reset_sync.rst_n``. The sign-off command's own slack check
names the same endpoints as the worst recovery and removal of the block in every mode and corner,
for example at the ten-table grade::

    recovery/func/SS 19.798 ns (at least 0), u_tap.u_result_reset_sync.rst_n$_DFF_PN0_/QN to u_tap.done_taken$_DFFE_PN0P_/RESETN
    removal/func/FF 0.020143 ns (at least 0), u_tap.u_result_reset_sync.rst_n$_DFF_PN0_/QN to u_tap.done_seen$_DFF_PN0_/RESETN

Layouts
-------

Both levels were laid out again from the RTL with ``make layout`` (no ECO on the old databases,
since the new synchronizer adds flops and the clear removes one). Floorplan, outline, pins, bands,
bumps and the macro clock lead constraints are unchanged. Global route ended without overflow at
both levels. At ten tables the first route had one edge over capacity by one track, gone after the
repair behind it, and the tightest area read 108% (104% at eight). Detailed route ended with no
violation at either level.

=====================  =====================  =====================  =====================  =====================
Stage (flow timer)     1g setup / hold (ps)   1g cells               t8 setup / hold (ps)   t8 cells
=====================  =====================  =====================  =====================  =====================
Synthesis              \-                     23,226                 \-                     21,065
Detailed placement     +71.0 / +3.7           25,939                 +94.6 / +4.8           23,700
Clock tree             +39.2 / +10.1          26,911                 +59.3 / +10.0          24,624
Global route           +41.1 / +10.0          27,469                 +34.9 / +10.2          25,102
Detailed route         +58.1 / +7.1           27,469                 +61.4 / +5.8           25,102
ECO                    +56.2 / +14.3          28,236                 +61.4 / +14.3          25,811
Leakage stage, fill    +30.8 / +14.3          28,236                 +30.2 / +14.3          25,811
=====================  =====================  =====================  =====================  =====================

Sign-off
--------

The runs of record are ``make signoff_level LEVEL=unst_bpu_1g SIGNOFF_FLAGS=--record``, started
on commit 2a3da93, and ``make signoff_level LEVEL=unst_bpu_t8 SIGNOFF_FLAGS=--record`` on commit
18e7c0d. The commits between them change tests and documents only. Both gave SIGNOFF PASS with 28
checks passed and wrote their figures to ``runs/signoff.csv``.

=============================  ============================  ============================  ============================  ============================
Figure                         ``unst_bpu_1g``               2.1 (run of record, 4df4362)  ``unst_bpu_t8``               First pass (c4cc91c)
=============================  ============================  ============================  ============================  ============================
Setup at SS, func and capture  +29.4 ps                      +36.3 ps                      +34.4 ps                      +39.3 ps
Worst setup path               ``upd_redirect`` to P3 valid  update input                  ``upd_valid`` to rsp_valid    \-
Hold at FF, every mode         +13.7 ps                      +13.5 ps                      +13.9 ps                      +14.1 ps
Power at the workload          40.915 mW (goal 42.2)         40.956 mW                     35.594 mW (goal 36.2)         35.631 mW
Standard cells of that         6.641 mW                      6.679 mW                      6.054 mW                      6.09 mW
IR at the workload, VDD / VSS  1.84% / 2.08%                 \- / 2.08%                    1.34% / 2.01%                 1.35% / 2.01%
Cells, synthesized / layout    23,226 / 28,236               23,147 / 28,271               21,065 / 25,811               21,026 / 25,918
VT of the layout               LVT 28.1%, SLVT 0.12%         SLVT 0.18%                    LVT 28.3%, SLVT 0.11%         SLVT 0.15%
Wire length                    278,764 um                    273,564 um                    244,940 um                    241,246 um
=============================  ============================  ============================  ============================  ============================

The worst setup paths at both levels are update inputs against their 650 ps budget, as in 2.1. The
ten-table grade lost 6.9 ps there against 2.1's layout, which was placed from another netlist (79
cells fewer); the path was not improved, since it meets timing with the flow's margin. Every own
check of ``make signoff_level`` passed at both levels once the digests below were written: scan
flush on the placed and final netlists (24 chains, 153 to 154 flops at ten tables, 143 at eight),
the four-state reset check, VT share, floorplan check, clock report, macro lead check (109/162 ps
against the report's 116/169 ps at ten tables, 105/158 against 111/165 at eight), leakage check,
tie and spare checks, and the fault tests.

IR at BIST and at the moved bump arrays
---------------------------------------

The BIST load and the bump arrays moved by half a pitch were run on the same layouts with
``signoff run signoff/LEVEL.toml --only power,ir`` (``-D load=test=bist -D
window_start=bist_start_ns -D window_end=bist_end_ns``, or ``-D bumps=`` a file of ``make
bumps_shifted``), each with an ``--out`` of its own. Every run passed its ``ir`` items. The figures
are the worst drop on VDD and on VSS.

==========================  ===================  ===================
Run                         1g VDD / VSS (%)     t8 VDD / VSS (%)
==========================  ===================  ===================
Workload, run of record     1.84 / 2.08          1.34 / 2.01
BIST                        1.64 / 2.02          1.28 / 1.93
Bumps moved 25 um east      1.93 / 1.75          1.54 / 1.59
Bumps moved 25 um north     1.77 / 1.30          1.37 / 1.18
Bumps moved both ways       1.40 / 1.34          1.21 / 1.16
Bumps moved 25 um west      1.81 / 1.57          1.37 / 1.43
Bumps moved 25 um south     1.44 / 1.65          1.14 / 1.57
Bumps moved east and south  1.52 / 1.55          1.30 / 1.33
==========================  ===================  ===================

Power at BIST was 38.714 mW at ten tables and 33.809 mW at eight. The centred array stays the
worst alignment at both levels, with the worst drop on VSS at the easternmost macro of the row.

Digests
-------

The layouts changed, so the ten-table grade no longer equals release 2.1's digest. Each level is
now held to the digest of its own run of record by ``make record_check``
(``flow/base/unst_bpu_1g.record.digest``, final DEF ced38cde3359, and
``flow/base/unst_bpu_t8.record.digest``, final DEF ba371241c1b1, 46 items each), and
``record_changed_failure`` fails on a DEF with one cell moved a site. The base-layer digests of
both levels were written from the same builds, so the derivative's base-layer check now passes and
its pending row is gone. Release 2.1 stays rebuildable from its commit and is held to its own
digest by ``make release_rebuild``.

Repeat from a clean clone
-------------------------

``make signoff`` from a clean clone of commit 182298d with an empty build folder gave SIGNOFF PASS
for both levels (28 passed each, every recorded figure equal), and every own check passed. Both
layouts were byte-identical to their runs of record::

    record_check: unst_bpu_1g in build against flow/base/unst_bpu_1g.record.digest
    release_digest: PASS, 46 items equal to flow/base/unst_bpu_1g.record.digest
    record_check: unst_bpu_t8 in build/unst_bpu_t8 against flow/base/unst_bpu_t8.record.digest
    release_digest: PASS, 46 items equal to flow/base/unst_bpu_t8.record.digest

The rebuilds of 1.1 and 1.2, 2.0 and 2.1 from their commits gave 92, 46 and 46 items equal to
their digests, and the make exited with 0 after 94 minutes. CI in a fresh clone of 137a1f7 with an
empty ``HOME`` gave 20 passed and 0 failed in 1,007 s, with those rebuilds running beside it.

Not run
-------

The clock gate enables (``make gate_enables``) and the scan enable (``make scan_enable_report``)
were timed again on both runs of record, and every check of them passed:

=====================================  =====================  =====================
Report                                 ``unst_bpu_1g``        ``unst_bpu_t8``
=====================================  =====================  =====================
Register gate enables, setup at SS     61 gates, +45.4 ps     59 gates, +48.7 ps
Register gate enables, hold at FF      +93.4 ps               +120.5 ps
Macro gate enables, setup / hold       27 gates, +140.4 /     23 gates, +104.1 /
                                       +125.2 ps              +113.9 ps
scan_en setup / hold at SS             +5,308.9 / +81.0 ps    +5,200.0 / +73.3 ps
scan_en setup / hold at FF             +5,616.9 / +36.4 ps    +5,559.5 / +34.9 ps
=====================================  =====================  =====================

The speed report by path group, the congestion maps and the VT report by unit were not run again
on these layouts. The dry runs of the
example metal changes (``flow/eco_plan/example_2.0.eco`` and ``example_2.1.eco``) belong to the
base layers of 2.0 (commit 8fd70f1) and 2.1 (commit e8aa7da) and were not run on the new ones.

``make handoff`` was run on the new ten-table layout and failed three checks, which belong to the
hand-off of 3.0. ``context_check`` read three handshake outputs of the func models looser than
flat timing, by up to 6.09 ps at SS against the bar of 2 ps::

    context_check func slow: fetch_req_ready registers -5.75 ps at arrival_max, FAIL, looser
    context_check func slow: fetch_rsp_valid registers 6.09 ps at setup_slack, FAIL, looser
    context_check func slow: upd_ready registers 4.65 ps at setup_slack, FAIL, looser

``sdc_check`` found 6 of 54 slacks 1.3 to 1.5 ps from sign-off's against 1 ps, since the reference
pin of the port budgets arrives 1.03 ps from sign-off's, and the chain and spare tables in
``doc/unst_bpu_1g/`` are still 2.1's. The derivative's hand-off was not run.
