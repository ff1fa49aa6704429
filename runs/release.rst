Release 1.0
===========

Release 1.0 is commit 411fff8. It was cloned into an empty folder, with ``build/`` a link to an
empty cache folder, and built and judged there with two commands::

    make signoff SIGNOFF_FLAGS=--release     # 18:08:57 to 18:25:27 UTC, 990 s
    make handoff                             # 18:25:27 to 18:36:37 UTC, 670 s

The first ran synthesis, every layout stage to the GDS and the bump sources, then ``signoff run
signoff/unst_bpu.toml --out build/signoff/unst_bpu -j 8 --release`` and the own checks. The
layout stages ran on 4 threads, detailed routing included, and the sign-off command on 8. The
second wrote the hand-off views and ran their checks and their bad inputs, with at most four
single-thread timing sessions at once. Both exited 0, and the clone had no changed file
afterwards, so the generated bump sources equal the committed ones.

The same two commands had run an hour before on commit 9761671, which differs only in the
context check and the documents, and passed as well (1,087 s and 315 s, with the context check
then timed in the layout tool). The two builds gave byte-identical synthesized and final netlists
and final DEF. Their GDS files differ in 738 bytes, all in the date fields of the library and
structure records. The IR runs on the moved bump arrays (``power.rst``) were made on that layout.

Sign-off
--------

The verdict lines of the release run, with the notes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  crossings    15 of 15 items passed, 136 s
    PASS  lvs          7 of 7 items passed, 144 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  electrical   19 of 19 items passed, 177 s
    PASS  slack        63 of 63 items passed, 178 s
    PASS  corners      14 of 14 items passed, 178 s
    PASS  grid         7 of 7 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  rtl          6 of 6 items passed, 516 s
    PASS  macros       11 of 11 items passed, 542 s
    PASS  constrained  26 of 26 items passed, 563 s
    PASS  clocks       33 of 33 items passed, 564 s
    PASS  exceptions   3 of 3 items passed, 564 s
    PASS  sdc          31 of 31 items passed, 564 s
    PASS  bench        17 of 17 items passed, 567 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  coverage     3 of 3 items passed, 648 s
    PASS  gatesim      24 of 24 items passed, 653 s
    PASS  drc          3 of 3 items passed, 688 s
    PASS  power        5 of 5 items passed, 690 s
    PASS  mutants      2 of 2 items passed, 729 s
    PASS  ir           2 of 2 items passed, 768 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS unst_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the 21 recorded figures with ``runs/signoff.csv``, written by the run
of record on the tree of f6cfb5a (``signoff.rst``), and every one was equal. Of the 134 figures of
the run, only the RTL simulation time differed from that run.

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
Setup slack, func and capture, SS   +104.0 ps (``upd_redirect`` to ``u_loop.loop_spec[73]``)
Output setup, capture, SS           +178.1 ps (``core_rst_n`` to ``upd_ready``)
Hold slack, every mode, FF / SS     +14.1 ps / +35.5 ps
Power, workload                     36.7 mW (29.0 mW macros)
Static IR drop, workload            1.81% on VSS (11.4 mV), 1.52% on VDD (9.6 mV)
Die area                            16,627 um2 (goal at most 16,700 um2)
Cells, synthesized / size check     22,607 / 22,532, and 26,549 placed
==================================  ==========================================================

The own checks on the same layout passed: the floorplan and scan check (847 of 2,539 M7 tracks
free, chains of 150 to 151 flops, the longest chain wire 1.20 times the mean, 20 lockup latches),
the scan flush of all 24 chains on the placed and the final netlist, the four-state reset check on
the RTL and the synthesized netlist, the SLVT share (0.02% in the final netlist) and the macro
clock report (every macro leads its registers by 53.3 ps or more at FF).

Hand-off
--------

Lines of the hand-off run::

    hand-off: 19 views in build/handoff
    abstract_check: PASS, 19 items, the abstract matches the layout and places, opens and routes in a top
    chain_table: PASS, 24 chains, 3623 scan flops, 20 lockup latches, 23 chains inverted and 1 true, in build/handoff/sca...
    sdc_check: PASS, 45 slacks and 27 reference pins of 3 modes at 3 corners within 1 ps of sign-off
    context_check: PASS, 9 modes and corners agree with the flat timing, tables in build/handoff/checks/context
    abstract_check_failures: PASS, the abstract check failed on each faulty copy
    sdc_check_failures: PASS, the constraints check failed on each faulty copy
    check_failures: fast model against slow flat timing: context_check func slow: FAIL, 476 rows looser or unmatched, 0 f...
    handoff_failures: chain 5 one flop short in the scan definition: chain_table: chain_5: scan_out[5] is driven by u_cor...

The context check, pair by pair: the figure on which the top is most optimistic against the flat
timing (at most 2 ps may pass), and the one on which it is most pessimistic.

=================  ========================  ==========================
Mode and corner    Most optimistic           Most pessimistic
=================  ========================  ==========================
func slow          +0.31 ps, upd_valid       -7.06 ps, tap_tdi
func typical       +0.09 ps, upd_meta[65]    -5.02 ps, tap_tdi
func fast          +0.11 ps, upd_addr[34]    -4.01 ps, tap_tdi
shift slow         +0.31 ps, upd_valid       -10.84 ps, core_rst_n
shift typical      +0.09 ps, upd_addr[14]    -6.69 ps, port_rst_n
shift fast         +0.11 ps, upd_addr[34]    -4.69 ps, port_rst_n
capture slow       +0.31 ps, upd_valid       -10.56 ps, core_rst_n
capture typical    +0.09 ps, upd_meta[65]    -7.30 ps, core_rst_n
capture fast       +0.11 ps, upd_addr[34]    -4.69 ps, port_rst_n
=================  ========================  ==========================

The hand-off SPEF is the sign-off extraction's, and the constraints and context checks time in
OpenSTA. The layout tool's own extraction read 9% more wire capacitance, and its timer put 22 of
the 45 worst slacks more than 1 ps from sign-off's (``tools/README.rst``). OpenROAD's own model
writer was tried once on func and capture at slow and fast and on shift at slow. Its models carry
late delays only and came out up to 158 ps optimistic in the same comparison, so the models stay
the layout tool's.

Changes since the previous run of record
----------------------------------------

Two faults were found while the hand-off checks and the chip-test notes were written.

A Capture-DR of the BIST register took the synchronized done live, while the fail flags are taken
one ``tck`` edge after it rises and are cleared at a start. The new bench test ``test=bist_read``
shows what that did:

=============================================  ==================  ======================
Read                                           Previous TAP        Release 1.0
=============================================  ==================  ======================
45 ``tck`` cycles after a failing run's start  16'h0001 (a pass)   done = 0
46 or more cycles after it                     16'h0101            16'h0101
First read straight after a new start          16'h0001            16'h0000 or 16'h0002
First read straight after a clean start        16'h0001            16'h0000 or 16'h0002
=============================================  ==================  ======================

The register now captures a done bit that is set on the edge that takes the flags, so every read
with done = 1 carries them. The first read with done = 1 now follows 46 cycles in Run-Test/Idle.
The views after each reset are unchanged, and all twelve bench lines pass.

The abstract opened each M7 band by the minimum spacing, 0.032 um, but the kit spaces a wire from
an obstruction by the obstruction's width, 0.072 um. In a top with a wire on every M7 track, the
router found the outer tracks of every band in violation, 814 usable tracks where the abstract
promised 846 on the previous layout. The bands now open by 0.072 um, and the same test finds all
847 tracks of this layout clean.

Continuous integration
----------------------

``.ci/run`` passed in a fresh clone of commit 9f9f550, the README of the release, with an empty
``HOME``: 8 steps passed and none failed. It runs the bench and mutants, synthesis and the layout
to detailed placement, the equivalence proof, the early sign-off, the floorplan check, the own
checks and the document parse, not the hand-off.

Not checked
-----------

The BIST read timing was simulated at the nominal clocks. No mode times the transitions of
``scan_en``. The IR drop with the bump array moved was run at the six half-pitch moves and with
the BIST load, and at no other offset. The layer breakdown of the IR drop was not run again on
this layout.
