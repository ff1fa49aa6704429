Sign-off run of record
======================

The whole sign-off run on the tree of commit f8244e2, made with ``signoff run
signoff/unst_bpu.toml --out build/signoff/unst_bpu -j 8 --record`` after ``make layout bumps``.
Its figures are in ``runs/signoff.csv``. The lines below are the verdict lines of its log, and
a few figures from its report, with the notes left out::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  placement    4 of 4 items passed, 237 s
    PASS  grid         7 of 7 items passed, 250 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  crossings    15 of 15 items passed, 424 s
    PASS  parasitics   3 of 3 items passed, 530 s
    PASS  electrical   19 of 19 items passed, 530 s
    PASS  corners      14 of 14 items passed, 531 s
    PASS  slack        63 of 63 items passed, 531 s
    PASS  rtl          6 of 6 items passed, 642 s
    PASS  coverage     3 of 3 items passed, 873 s
    PASS  routing      6 of 6 items passed, 926 s
    PASS  bench        17 of 17 items passed, 930 s
    PASS  power        5 of 5 items passed, 1078 s
    PASS  clocks       33 of 33 items passed, 1098 s
    PASS  constrained  26 of 26 items passed, 1098 s
    PASS  exceptions   3 of 3 items passed, 1098 s
    PASS  sdc          31 of 31 items passed, 1100 s
    PASS  macros       11 of 11 items passed, 1168 s
    PASS  gatesim      24 of 24 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 1270 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unst_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==========================
Figure                          Value
==============================  ==========================
Setup slack, func, SS           +85.3 ps
Setup slack, shift, SS          +1,820 ps
Hold slack, func, FF            +5.9 ps
Hold slack, shift, FF           +4.4 ps
Clock skew, core_clk            26 ps
Clock slew at registers, TT     22.2 ps
Port skew                       4.7 ps
Power, workload                 36.6 mW (29.0 mW macros)
Static IR drop, workload        2.38% (15.0 mV)
Utilization, placed             55.3%
Cells, synthesized / placed     22,655 / 25,744
DRC and router violations       0 / 0
Mutants caught                  93% of 30, 100% of 20
Coverage, lines / branches      100% / 100%
==============================  ==========================

The static IR drop of the BIST load was run apart on the layout before the last scan change
(2.29%, see the power record). The sign-off command does not trace scan chains, measure the SLVT
share or check the four-state reset behaviour. Those are the own checks, run on the same layout
with ``make floorplan_check clock_report checks_final`` and ``make checks``: all 24 chains flush,
SLVT is 0.01% of cells, every control output is known after a two-edge reset, and every macro
clock pin leads its launching registers by 52.7 to 65.5 ps at the fast corner.
