Clock trees and the macro clock lead
====================================

The macros' input hold is 55 ps after the 10% derate, and 63 ps with the hold
uncertainty. The specification meets it mostly by skew: every macro clock pin
must lead the registers that launch into the macro by at least 40 ps at the
fast corner (DR-10). The macro clock pins sit behind the clock gates in the RAM
wrappers (``u_read_gate``, ``u_write_gate`` and ``u_clock_gate``), one gate per
pin, so the lead is built on the gates' clock inputs.

Runs
----

All runs start from the same placed database and use both corners, the slow
one for setup and the fast one for hold, with the macro views in both. The
lead is the mean clock arrival of a macro's launching registers less the
arrival at its clock pin, each midway between early and late, as the clock
report prints it::

    make layout_cts
    make clock_report CLOCK_REPORT_STAGE=cts

First we let the tree builder build the register trees with the gates taken
off the clock, and hung the 27 gates on the root net of the core_clk tree. Every
lead came out negative (-51 to -28 ps slow, -19 to +3 ps fast). The path report
showed why::

    1   25.15  307.44  160.10 1398.55 ^ u_core.u_tage_t0.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
               230.59    1.28 1399.83 ^ u_core.u_tage_t0.u_macro/rclk (fakeregfile_128x64)

A macro clock pin loads 25 fF, and the ICGx1 of the wrapper takes 160 ps and a
230 ps edge to drive it at the slow corner. The gates are now sized up to ICGx5,
which gives a 54 ps edge at the pin at the slow corner, inside the 60 ps that
sign-off allows at the typical one.

With strong gates on the clock port itself the leads were still near zero,
because one net from the port to 27 gates along the 160 um row had a 200 ps
edge at its far end. The branch now has a root buffer at the port and one
buffer for each channel of the row (eight in all). That branch is as deep as
the register tree, about 100 ps at the fast corner from the port to a macro
pin, so it alone gives no lead either. The core_clk register tree therefore
starts behind a few delay buffers (BUFx4f) at the port. The CTS script adds them one
at a time until every macro leads by 50 ps at the fast corner, which leaves
10 ps for routing. Seven buffers were needed, about 16 ps each at the slow
corner and 9 ps at the fast one.

The first sign-off timing run then found 36 hold misses in shift mode, where
port_clk and core_clk are timed together, by up to -165 ps. All ran from
port_clk registers into core_clk synchronizers and command registers, because
the port_clk tree had 60 ps of insertion against 260 ps on core_clk. The port_clk
tree now also starts behind delay buffers, added until its mean arrival meets
that of core_clk at the slow corner (13 buffers, within 1 ps slow and 2 ps
fast). The tck tree is left as it is, since shift mode keeps tck apart.

Results
-------

Figures of the final run, at the clock tree stage and after routing and fill
(extracted wires).

=====================================  =================  =================
Item                                   After the tree     Final
=====================================  =================  =================
Macro lead, fast corner                59.6 to 71.9 ps    63.1 to 74.5 ps
Macro lead, slow corner                110.0 to 126.6 ps  114.7 to 129.6 ps
core_clk insertion, slow / fast        270 / 158 ps       268 / 156 ps
core_clk skew, slow / fast             8.4 / 7.8 ps       7.5 / 7.4 ps
port_clk insertion, slow / fast        274 / 157 ps       271 / 155 ps
tck insertion, slow / fast             70 / 40 ps         64 / 37 ps
Setup worst slack (slow)               +70 ps             +89 ps
Hold worst slack (fast)                +10 ps             +10 ps
Hold cells inserted                    309                946
Cells (no macros, taps or fill)        25,550             26,025
=====================================  =================  =================

The smallest lead is that of the checkpoint macro. Its clock pin and gate lie
at the top of the macro, about 35 um above the branch buffer that it shares
with ``u_tage_t5``. The lead at the slow corner
is about 115 to 130 ps, more than the plan's 70 ps, because the fast corner
keeps only 0.57 of it. The extra lead costs setup only on paths into the macros,
whose worst slack is still +191 ps (``u_tage_t4`` read address, slow corner).

Notes
-----

The tree builder's bound on skew (30 ps) comes from the tool settings as
``CTS_ARGS``. Hold repair runs with a 10 ps margin at the tree and again on the
global routes, where most of the hold cells went in (534 of 946), and the ECO
stage adds the last ones with the test modes timed too (103).

Sign-off's clocks check, which judges clock slew at the typical corner and the
skew of port registers, passed 33 of 33 items on the final layout.
