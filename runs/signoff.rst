Sign-off run of record
======================

The whole sign-off run on commit 61503f7, made with ``signoff run signoff/unst_bpu.toml --out
build/signoff/unst_bpu -j 8 --record`` after ``make layout bumps``, which found every stage up to
date. Its figures are in ``runs/signoff.csv``. The lines below are the verdict lines of its log, and
a few figures from its report, with the notes left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  placement    4 of 4 items passed, 125 s
    PASS  lvs          7 of 7 items passed, 140 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  parasitics   3 of 3 items passed, 230 s
    PASS  electrical   19 of 19 items passed, 230 s
    PASS  slack        63 of 63 items passed, 231 s
    PASS  corners      14 of 14 items passed, 231 s
    PASS  rtl          6 of 6 items passed, 252 s
    PASS  routing      6 of 6 items passed, 326 s
    PASS  crossings    15 of 15 items passed, 354 s
    PASS  macros       11 of 11 items passed, 362 s
    PASS  bench        17 of 17 items passed, 657 s
    PASS  coverage     3 of 3 items passed, 671 s
    PASS  gatesim      24 of 24 items passed, 694 s
    PASS  drc          3 of 3 items passed, 698 s
    PASS  mutants      2 of 2 items passed, 744 s
    PASS  power        5 of 5 items passed, 757 s
    PASS  ir           2 of 2 items passed, 844 s
    PASS  clocks       33 of 33 items passed, 888 s
    PASS  constrained  26 of 26 items passed, 888 s
    PASS  exceptions   3 of 3 items passed, 888 s
    PASS  sdc          31 of 31 items passed, 889 s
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
``test=bist_resets`` included.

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
