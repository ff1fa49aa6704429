Sign-off run of record
======================

The whole sign-off run on the tree of commit f6cfb5a, the first with the BIST register fix, made
with ``make signoff SIGNOFF_FLAGS=--record`` (``signoff run signoff/unst_bpu.toml --out
build/signoff/unst_bpu -j 8 --record``) after synthesis and the layout were rebuilt from that RTL.
Its figures are in ``runs/signoff.csv`` (commit 8b0dbea), against which the release run of 1.0 is
compared (``release.rst``). The lines below are the verdict lines of its log, with the notes left
out::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  placement    4 of 4 items passed, 125 s
    PASS  lvs          7 of 7 items passed, 133 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  electrical   19 of 19 items passed, 211 s
    PASS  corners      14 of 14 items passed, 211 s
    PASS  slack        63 of 63 items passed, 211 s
    PASS  routing      6 of 6 items passed, 346 s
    PASS  crossings    15 of 15 items passed, 487 s
    PASS  macros       11 of 11 items passed, 518 s
    PASS  coverage     3 of 3 items passed, 540 s
    PASS  rtl          6 of 6 items passed, 544 s
    PASS  equiv        6 of 6 items passed, 576 s
    PASS  bench        17 of 17 items passed, 624 s
    PASS  gatesim      24 of 24 items passed, 668 s
    PASS  drc          3 of 3 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 728 s
    PASS  power        5 of 5 items passed, 747 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  clocks       33 of 33 items passed, 916 s
    PASS  constrained  26 of 26 items passed, 916 s
    PASS  exceptions   3 of 3 items passed, 916 s
    PASS  sdc          31 of 31 items passed, 916 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unst_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
Setup slack, func and capture, SS   +104.0 ps (``upd_redirect`` to ``u_loop.loop_spec[73]``)
Output setup, capture, SS           +178.1 ps (``core_rst_n`` to ``upd_ready``)
Setup slack, shift, SS              +1,812 ps (``tap_tdo``), +4,792 ps between registers
Hold slack, every mode, FF          +14.1 ps
Hold slack, every mode, SS          +35.5 ps
Port skew, core_clk, SS             3.2 ps (limit 58.8 ps)
Clock slew at registers, TT         24.3 ps
Power, workload                     36.7 mW (29.0 mW macros)
Static IR drop, workload            1.81% on VSS (11.4 mV), 1.52% on VDD (9.6 mV)
Die area                            16,627 um2 (goal at most 16,700 um2)
Cells, synthesized / size check     22,607 / 22,532 (buffers and ties aside)
Cell area in the layout             3,663 um2, 26,549 cells placed
Signal wire                         261,918 um
==================================  ==========================================================

Against the earlier record on bdb8b6c, the worst setup rose by 60.8 ps. The new placement put the
capture-mode reset path to ``upd_ready`` at +178.1 ps, where it had been the worst path at +43.2
ps, so the functional input path from ``upd_redirect`` is now the worst. The change in the RTL is
one register and its gating in the TAP, so the rest is placement variation.
