Sign-off run of record
======================

The whole sign-off run on commit bdb8b6c, made with ``signoff run signoff/unst_bpu.toml --out
build/signoff/unst_bpu -j 8 --record`` after ``make layout bumps``, which found every stage up to
date. Its figures are in ``runs/signoff.csv``. The lines below are the verdict lines of its log, and
a few figures from its report, with the notes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  lvs          7 of 7 items passed, 147 s
    PASS  rtl          6 of 6 items passed, 196 s
    PASS  crossings    15 of 15 items passed, 282 s
    PASS  parasitics   3 of 3 items passed, 338 s
    PASS  electrical   19 of 19 items passed, 338 s
    PASS  slack        63 of 63 items passed, 339 s
    PASS  corners      14 of 14 items passed, 339 s
    PASS  equiv        6 of 6 items passed, 424 s
    PASS  routing      6 of 6 items passed, 457 s
    PASS  coverage     3 of 3 items passed, 694 s
    PASS  macros       11 of 11 items passed, 701 s
    PASS  bench        17 of 17 items passed, 704 s
    PASS  constrained  26 of 26 items passed, 707 s
    PASS  clocks       33 of 33 items passed, 707 s
    PASS  exceptions   3 of 3 items passed, 708 s
    PASS  sdc          31 of 31 items passed, 708 s
    PASS  gatesim      24 of 24 items passed, 716 s
    PASS  drc          3 of 3 items passed, 730 s
    PASS  mutants      2 of 2 items passed, 766 s
    PASS  power        5 of 5 items passed, 794 s
    PASS  ir           2 of 2 items passed, 868 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unst_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
Setup slack, func and capture, SS   +84.1 ps (``upd_redirect`` to ``u_loop.loop_spec[92]``)
Output setup, capture, SS           +43.2 ps (``core_rst_n`` to ``upd_ready``), the worst setup
Setup slack, shift, SS              +4,797 ps
Hold slack, every mode, FF          +14.1 ps (scan input of ``u_corrector.weight[18]``)
Hold slack, every mode, SS          +37.4 ps
Port skew, core_clk, SS             5.0 ps (limit 58.8 ps)
Clock slew at registers, TT         22.9 ps
Power, workload                     36.7 mW (29.0 mW macros)
Static IR drop, workload            1.82% on VSS (11.4 mV), 1.68% on VDD (10.6 mV)
Die area                            16,616 um2 (goal at most 16,700 um2)
Cells, synthesized / size check     22,655 / 22,580 (buffers and ties aside)
Cell area in the layout             3,667 um2
Signal wire                         260,157 um
DRC and router violations           0 / 0
Mutants caught                      30 of 30 (1 more proved equivalent), control 20 of 20
Coverage, lines / branches          699 of 699 / 340 of 340
==================================  ==========================================================

Against the run of record on f8244e2, setup in the functional mode is the same (+84.1 against
+85.3 ps), worst hold went from +4.4 to +14.1 ps, and static IR from 2.38% to 1.82%. The worst setup
slack of the block is now the raw ``core_rst_n`` path to ``upd_ready``, which only the capture mode
times, and which the spread placement lengthened (see *Closure with margin*). The gate simulation
ran every bench run on the synthesized and the final netlist, ``test=bist_hold`` and
``test=bist_resets`` included. An earlier whole run on commit 61503f7, before the last bench
change, gave the same verdict and the same figures.

The size check reads the limits file's ``cells`` (46,000) as the planned size and bounds the
synthesized count at 1.5 times that (69,000). The specification's planned size is about 23,000
cells with a ceiling of 46,000, and 22,580 meets both readings.

The BIST load and the bump array moved by half a pitch were run apart on the same layout (see the
power record). The sign-off command does not trace scan chains, measure the SLVT share or check the
four-state reset behaviour. Those are the own checks, run on the same layout with ``make
floorplan_check FLOORPLAN_CHECK_STAGE=fill clock_report checks_final`` and ``make checks``: every
floorplan item passes (channels 40% to 45%, 846 of 2,537 M7 tracks free end to end), all 24 chains
flush, SLVT is 0.01% of cells, every control output is known after a two-edge reset, and every
macro clock pin leads its launching registers by 62.2 to 76.8 ps at the fast corner.
