Sign-off run of record
======================

Release 1.1
-----------

The whole sign-off run on the tree of commit efba92a, the layout with spare cells and the shift
constraints that time ``scan_en``, made with ``make signoff SIGNOFF_FLAGS=--record``
(``signoff run signoff/unst_bpu.toml --out build/signoff/unst_bpu -j 8 --record``) after the
layout was rebuilt at its fixed thread counts. It took 11 minutes, and its figures are in
``runs/signoff.csv`` (commit a6f08e4), against which the release run of 1.1 is compared
(``release_1.1.rst``). The verdict lines of its log, with the notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  lvs          7 of 7 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 153 s
    PASS  electrical   19 of 19 items passed, 153 s
    PASS  slack        63 of 63 items passed, 154 s
    PASS  corners      14 of 14 items passed, 154 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  crossings    17 of 17 items passed, 272 s
    PASS  rtl          6 of 6 items passed, 348 s
    PASS  macros       11 of 11 items passed, 351 s
    PASS  power        5 of 5 items passed, 458 s
    PASS  routing      6 of 6 items passed, 575 s
    PASS  equiv        6 of 6 items passed, 576 s
    PASS  bench        17 of 17 items passed, 578 s
    PASS  coverage     3 of 3 items passed, 580 s
    PASS  drc          3 of 3 items passed, 592 s
    PASS  ir           2 of 2 items passed, 600 s
    PASS  gatesim      24 of 24 items passed, 604 s
    PASS  constrained  26 of 26 items passed, 610 s
    PASS  clocks       33 of 33 items passed, 610 s
    PASS  sdc          31 of 31 items passed, 611 s
    PASS  exceptions   3 of 3 items passed, 611 s
    PASS  mutants      2 of 2 items passed, 646 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unst_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  starting utilization: 53.0% of 16060 um2 from 22621 instances, target 53%; 55.0% when placed

The own checks that ``make signoff`` runs after it passed too: the scan flush through all 24
chains of the placed and final netlists, the four-state reset check, the SLVT share (0.01%), the
floorplan and scan check, the clock report and the base-layer check against the digest of the same
layout.

==================================  ============================  ============================
Figure                              1.0 (f6cfb5a)                 1.1 (efba92a)
==================================  ============================  ============================
Setup slack, func and capture, SS   +104.0 ps                     +109.8 ps
Output setup, capture, SS           +178.1 ps                     +172.5 ps
Hold slack, every mode, FF / SS     +14.1 / +35.5 ps              +13.8 / +38.6 ps
Port skew, core_clk, SS             3.2 ps                        3.7 ps (limit 58.8 ps)
Clock slew at registers, TT         24.3 ps                       22.6 ps
Power, workload                     36.7 mW (29.0 mW macros)      36.8 mW (29.0 mW macros)
Static IR drop, workload            1.81% VSS, 1.52% VDD          1.81% VSS, 1.55% VDD
Die area                            16,627 um2                    16,627 um2
Cell area, cells in the layout      3,663 um2, 26,549             3,741 um2, 27,358
Signal wire                         261,918 um                    263,321 um
Timed endpoints, exceptions         29,415, 56                    33,233, 55
==================================  ============================  ============================

The endpoints grew by the ``scan_en`` checks in shift mode and the spare flops (``scan_en.rst``),
and the cells by the 464 spares and the repairs around them (``spares.rst``). The worst hold is now
the scan link from ``spare_p0_flop`` into the pin register beside it.

The 20 worst setup paths
~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of 1.0 moved by 60.8 ps between two layouts whose RTL differs by one TAP
register, so we compared the 20 worst setup endpoints of func mode at the slow corner of this run
with those of 1.0's release run, each endpoint timed in both layouts. ``make path_compare
PATHS_OLD=<1.0 run>`` lists the worst endpoints of each run from its slack table, reads the path to
every one of them in OpenSTA on each run's database and SPEF (``flow/scripts/worst_paths.tcl``,
which reproduces sign-off's worst slack to 0.1 ps) and splits the change into the launch clock (for
these input paths the arrival at the reference register that the input budget counts from), the
capture clock, the cell delays and the wire delays of the data path (``flow/scripts/path_compare.py``).
All 39 endpoints (one is in both lists) are the speculative loop state ``u_core.u_loop.loop_spec``
written under the update inputs, and capture mode has the same worst paths. Figures in ps:

=================  =====  =====  ======  ======  =======  ======  =====  ======  ========
Endpoint           1.0    1.1    Moved   Launch  Capture  Cells   Wires  Stages  Worst 20
=================  =====  =====  ======  ======  =======  ======  =====  ======  ========
loop_spec[90]      104.0  132.1  +28.2   +12.2   +12.3    -35.5   +0.9   9/9     1.0
loop_spec[30]      105.8  123.7  +17.9   +12.2   +13.6    -10.6   -0.3   9/9     1.0
loop_spec[96]      106.3  128.3  +22.0   +12.2   +11.7    -24.0   +0.4   9/8     1.0
loop_spec[37]      106.6  123.2  +16.6   +12.2   +13.6    -9.3    -0.3   9/9     1.0
loop_spec[98]      106.8  128.4  +21.7   +12.2   +12.4    -21.8   -0.2   9/8     1.0
loop_spec[99]      107.3  130.1  +22.9   +12.2   +12.3    -30.1   +0.7   9/9     1.0
loop_spec[95]      107.3  128.5  +21.2   +12.2   +11.7    -29.5   +0.9   9/9     1.0
loop_spec[91]      107.5  127.4  +19.9   +12.2   +12.3    -27.2   +0.9   9/9     1.0
loop_spec[94]      107.7  117.9  +10.2   +12.2   +11.7    -17.8   +0.9   9/9     1.0 and 1.1
loop_spec[97]      108.1  118.8  +10.8   +12.2   +13.4    -17.3   +1.0   9/9     1.0
loop_spec[92]      108.5  118.6  +10.0   +12.2   +12.3    -17.0   +0.9   9/9     1.0
loop_spec[93]      108.7  118.2  +9.5    +12.2   +12.3    -16.7   +1.0   9/9     1.0
loop_spec[73]      108.9  133.7  +24.8   +12.2   +9.1     -18.9   +0.3   10/10   1.0
loop_spec[74]      109.2  130.7  +21.5   +12.2   +12.1    -23.8   +1.1   10/8    1.0
loop_spec[78]      109.3  130.1  +20.8   +12.2   +12.1    -23.4   +1.3   10/8    1.0
loop_spec[33]      109.6  125.0  +15.4   +12.2   +13.3    -8.2    -0.3   9/9     1.0
loop_spec[70]      109.7  130.7  +20.9   +12.2   +12.1    -23.3   +1.2   10/8    1.0
loop_spec[34]      109.9  123.8  +13.9   +12.2   +13.4    -6.7    -0.3   9/9     1.0
loop_spec[31]      110.0  122.2  +12.2   +12.2   +13.6    -5.0    -0.2   9/9     1.0
loop_spec[38]      110.3  122.4  +12.1   +12.2   +13.7    -4.8    -0.2   9/9     1.0
loop_spec[135]     127.9  109.8  -18.1   +12.2   +12.0    +15.8   +0.2   9/10    1.1
loop_spec[136]     129.4  111.9  -17.5   +12.2   +12.0    +14.9   +0.3   9/10    1.1
loop_spec[156]     135.9  114.2  -21.7   +12.2   +11.0    +20.9   -3.7   9/10    1.1
loop_spec[86]      128.9  115.3  -13.6   +12.2   +10.9    +14.9   -3.2   9/10    1.1
loop_spec[85]      128.9  115.7  -13.2   +12.2   +10.9    +14.9   -3.0   9/10    1.1
loop_spec[133]     126.7  116.7  -10.0   +12.2   +12.4    +9.3    +0.3   9/10    1.1
loop_spec[80]      128.5  116.7  -11.7   +12.2   +12.1    +23.9   -3.1   9/10    1.1
loop_spec[132]     126.8  116.8  -10.1   +12.2   +12.4    +9.0    +0.6   9/10    1.1
loop_spec[137]     126.7  116.9  -9.8    +12.2   +12.3    +8.6    +0.6   9/10    1.1
loop_spec[134]     126.2  117.1  -9.1    +12.2   +12.5    +8.5    +0.3   9/10    1.1
loop_spec[138]     126.6  117.1  -9.5    +12.2   +12.4    +8.6    +0.4   9/10    1.1
loop_spec[130]     127.0  117.2  -9.8    +12.2   +11.9    +8.5    +0.3   9/10    1.1
loop_spec[88]      129.3  117.3  -12.0   +12.2   +11.0    +23.6   -3.4   9/10    1.1
loop_spec[84]      129.6  117.5  -12.1   +12.2   +12.1    +23.4   -3.0   9/10    1.1
loop_spec[139]     127.9  117.5  -10.4   +12.2   +11.6    +8.8    +0.4   9/10    1.1
loop_spec[82]      130.3  117.6  -12.7   +12.2   +12.0    +23.3   -2.5   9/10    1.1
loop_spec[131]     127.7  117.7  -10.0   +12.2   +11.7    +8.5    +0.3   9/10    1.1
loop_spec[129]     136.4  117.9  -18.5   +12.2   +10.4    +15.5   +0.3   8/9     1.1
loop_spec[89]      129.9  117.9  -12.0   +12.2   +10.6    +22.7   -3.2   9/10    1.1
=================  =====  =====  ======  ======  =======  ======  =====  ======  ========

The worst path of 1.0 started at ``upd_redirect`` and that of 1.1 at ``upd_valid``. Both enter the
AND3 of ``upd_valid`` and ``upd_redirect`` that starts the loop state's write select, which repair
rebuilt in both layouts (``remap2797`` in 1.0, ``remap3112`` in 1.1) with the two ports on swapped
pins. They have the same input budget, so the change of start point is not a change of path. The clock parts move together in every row. The mean clock arrival at the registers,
from which the input budget counts, is 12.2 ps later, because the trees now also drive the 42 spare
flops, and each capture flop's own arrival is 9.1 to 13.7 ps later, so launch and capture cancel to
within 3 ps. Wire delays changed by at most 3.7 ps. The moves come from the cell delays of the data
path, where timing repair built the write select of the loop state differently.

Eleven endpoints moved by more than 20 ps:

* ``loop_spec[90]``, ``[95]``, ``[96]``, ``[98]`` and ``[99]`` gained 21.2 to 28.2 ps. In 1.0 the
  select gate ``_37649_`` (OA211x2) drove a BUFx3 that repair had added (``rebuffer2701``, fanout
  9), and each of these flops was reached through an AO332 and an AO22 behind it. In 1.1 the same
  gate is an SLVT OA211x2 with no buffer behind it, and its loads are split between it and a new
  OA21x2 and INVx4 pair, so the paths lose the buffer's 33 ps and 21.8 to 35.5 ps of cell delay in
  all.
* ``loop_spec[70]``, ``[73]``, ``[74]`` and ``[78]`` gained 20.8 to 24.8 ps. In 1.0 they hung on a
  second branch of the select, an INVx2, a NAND2 and a BUFx3 from repair (``rebuffer1870``) ahead of
  an OA332. In 1.1 repair made that branch a single OR2x2 (two stages fewer for three of them, and
  an OA21 chain for ``[73]``), 18.9 to 23.8 ps faster.
* ``loop_spec[156]`` lost 21.7 ps and is now the third worst. In 1.0 it was reached through a BUFx3
  and an OR2x6 and then an OA21 and a BUFx3 (``rebuffer1864``). In 1.1 the OR2x6 is an OR2x2 with a
  BUFx6f behind it and an extra INVx2, one stage more, for 20.9 ps more cell delay. The other 1.1
  endpoints in the table (``[129]`` to ``[139]`` and ``[80]`` to ``[89]``) lost 9.1 to 18.5 ps the
  same way and are within 20 ps.

The cells that we looked up on these paths (the select gate, the AO332 and OA332 gates and two of
the flops) moved by 0.1 to 1.4 um, and the median cell of the block moved by 0.5 um. The spares took sites at the first global placement, legalization moved the
logic around them by fractions of a micron, and the repairs at the clock tree, global routing and
the ECO, each of which fixes the worst path it sees and then the next, then took other buffering and
sizing choices on this high-fanout select. None of the moves is a change of logic or of constraint.
The same kind of repair choice explains the move of 1.0: the worst path there went to another
endpoint between two layouts whose placement differed in the same small way.

Release 1.0
-----------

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
