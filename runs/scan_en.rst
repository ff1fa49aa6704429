Scan enable timing in shift mode
================================

Up to release 1.0 every mode held ``scan_en`` by case analysis, at 0 in
func and capture and at 1 in shift, so no mode timed its transitions. The shift constraints now
leave it free, and nothing else changes. Shift mode then times ``scan_en`` as the ``core_clk``
input it already was, with 40% of the 10 ns shift period as its budget (input delay 4.0 ns late,
0 early), for setup and hold into every scan enable pin at all three corners. Func and capture
keep it at 0.

We judged the change first on the release 1.0 layout, so that every difference comes from the
constraints alone. The run below is on that layout (``build/pnr/final.def``, ``final.gds`` and
``build/syn/unst_bpu.v`` of the 1.0 build), with the constraints of this change::

    signoff run signoff/unst_bpu.toml --only sdc,constrained,exceptions,slack,electrical,clocks,crossings,corners \
        --out build/signoff_runs/scanen -j 4

All eight checks passed::

    PASS  crossings    17 of 17 items passed, 124 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  slack        63 of 63 items passed, 256 s
    PASS  corners      14 of 14 items passed, 256 s
    PASS  clocks       33 of 33 items passed, 758 s
    PASS  constrained  26 of 26 items passed, 758 s
    PASS  sdc          31 of 31 items passed, 759 s
    PASS  exceptions   3 of 3 items passed, 759 s
    figures: period_ns=1.176 setup_slack_ns=0.10396 hold_slack_ns=0.014104 timed_endpoints=33065 exceptions=55 ...

What the change adds
--------------------

We compared the slack of every endpoint that the sign-off timer lists for each mode and corner
(``timing/<mode>/<corner>/sta.tsv``) with that of the release 1.0 run. Shift mode gains exactly
the pins that ``scan_en`` drives, and nothing else, at every corner.

==============================================  =======  =======  =======
New endpoints in shift mode, each corner        Pins     Setup    Hold
==============================================  =======  =======  =======
``scan_en`` to SE of the scan flops             3,623    3,623    3,623
``scan_en`` to SE of the clock gates            27       27       27
Functional D inputs at the shift period         0        0        0
Paths between ``core_clk`` and ``port_clk``     0        0        0
Macro pins, clock gating, recovery, removal     0        0        0
==============================================  =======  =======  =======

The fan-out of the ``scan_en`` port ends on these 3,650 pins alone. It reaches no macro pin and no
gate on a clock, so no clock gating check is inferred, and the SE pins of the 27 clock gates are
checked by their own setup and hold arcs. The recovery checks (79 endpoints) are those of 1.0.

The functional D paths at the shift period and the functional paths between ``core_clk`` and
``port_clk`` were timed in shift mode before this change too. The D pin of the ASAP7 scan flop
(SDFHx1) has, beside its two checks under ``!SE``, a setup and a hold check with no condition, and
case analysis on SE leaves that one in place. 1.0's shift mode therefore already had 5,531 D
endpoints, with the crossings between the two clocks among them (the 36 shift hold misses of the
clock tree record were on these paths). Their slacks are unchanged, for example at the fast
corner in both runs::

    slack	min	hold	0	0.031847	u_regport_core.error_clear$_DFF_P_/D	u_regport_port.cmd_wdata[2]$_DFFE_PP_/QN
    slack	min	hold	0	0.031405	u_regport_port.rdata_q[18]$_DFFE_PP_/D	u_regport_core.rdata[18]$_DFFE_PP_/QN

Worst slacks of the new paths, from the same files:

=================================  ==========  ============  ==========
``scan_en`` (ps)                   Slow (SS)   Typical (TT)  Fast (FF)
=================================  ==========  ============  ==========
Setup into scan flops              5,339.0     5,528.6       5,635.6
Setup into clock gates             5,482.5     5,624.9       5,702.9
Hold into scan flops               169.1       109.2         76.1
Hold into clock gates              190.1       134.4         101.5
=================================  ==========  ============  ==========

::

    shift/SS  slack	max	setup	0	5.339011	u_core.u_update.tage_data_q[172]$_DFFE_PP_/SE	scan_en
    shift/SS  slack	min	hold	0	0.169134	u_core.u_loop.loop_trip[70]$_DFFE_PP_/SE	scan_en
    shift/FF  slack	max	setup	0	5.635604	u_core.u_update.tage_data_q[172]$_DFFE_PP_/SE	scan_en
    shift/FF  slack	min	hold	0	0.076127	u_regport_core.update_count[1]$_DFFE_PP_/SE	scan_en

No new path fails, so no fix is needed. The layout flow repairs hold in all three modes at its ECO
stage, to 10 ps at the fast corner, so a hold miss on the 1.1 layout would be repaired there. The
smallest new hold slack, 76 ps at the fast corner, needs no repair.

Network delay and window
------------------------

The sign-off timer reports slacks, not the delay of the ``scan_en`` network, so we read the delays
in OpenSTA on this run's own database, SPEF, Liberty copies and shift constraints. Its slacks at
all 7,300 ``scan_en`` checks of each corner equal the sign-off timer's within 0.001 ps. The delays
are arrivals from the ``scan_en`` pin with the OCV derates (0.95 early, 1.05 late). The window is
read with the port's delay set to 0 against the ideal ``core_clk`` edge, so it counts from the
edge at the block's ``core_clk`` pin.

==============================================  ===============  ===============
``scan_en`` (ps)                                Slow (SS)        Fast (FF)
==============================================  ===============  ===============
Delay to the scan flops, least and most         222.7 to 536.0   111.3 to 274.2
Delay to the clock gates, least and most        43.8 to 236.0    24.6 to 130.5
Spread over all 3,650 pins                      492.2            249.6
Steady before the next edge at the clock pin    390.2            205.7
Steady after an edge at the clock pin           60.4             60.1
==============================================  ===============  ===============

The latest pin is in the update stage at both corners (``u_core.u_update.tage_data_q[172]`` slow,
``[250]`` fast), and the earliest is the clock gate ``u_core.u_tage_t6.u_write_gate.u_icg``. The
slow-corner figure of 536 ps is close to the single measurement of 525 ps that the 1.0 notes gave.
The integration notes now give this table in place of that measurement.

Paths between the two clocks
----------------------------

Shift mode times ``core_clk`` and ``port_clk`` as one 100 MHz source with no exception between
them, as in 1.0. We listed every start and end pair between them in OpenSTA, each with its worst
path:

==========================================  =====  ==========  =============  =============
Kind                                        Pairs  Endpoints   Setup SS / FF  Hold SS / FF
==========================================  =====  ==========  =============  =============
Functional, ``port_clk`` to ``core_clk``    319    36          9,558 / 9,752  80.3 / 31.8
Functional, ``core_clk`` to ``port_clk``    33     33          9,748 / 9,844  61.7 / 31.4
Scan, through the lockup latches            20     20          4,792 / 4,886  5,002 / 4,992
==========================================  =====  ==========  =============  =============

Every one of them holds. The functional pairs are the register port's request and command into
``core_clk`` (1 and 318, as the crossings check counts them) and its acknowledge and read data back
(1 and 32). The setup search listed 312 of the 319 pairs into ``core_clk``, and the other seven end
on ``u_regport_core.rdata[0]``, whose worst setup path the sign-off run times.

In shift these paths matter only at the edge of a capture. The last shift edge comes from the
shared source, and the first capture pulse of either clock must follow it by at least one shift
period, which the setup check covers. Their hold would matter only if the tester pulsed both
clocks together from one source in a capture. The integration notes clock ``port_clk`` apart from
``core_clk`` in capture and ask that only one of them pulse in each capture, so nothing in the
project says that such a capture exists. The hold is met anyway, so no exception was needed and
none was added.

Before and after
----------------

==========================================  ========================  =========================
Figure                                      1.0                       This run
==========================================  ========================  =========================
Timed endpoints, all modes                  29,415                    33,065
Exceptions                                  56                        55 (no case on scan_en)
Shift endpoints each corner, setup / hold   11,321 / 9,508            14,971 / 13,158
Shift worst setup, SS                       4,792.3 ps, ``lockup_1``  same path and value
Shift worst hold, SS / FF                   35.5 / 14.1 ps            same paths and values
Shift port registers, core_clk / port_clk   856 / 46                  3,572 / 51
Shift port skew of core_clk, SS             3.2 ps                    3.3 ps (limit 500 ps)
Crossings items                             15, shift not searched    17, none unlisted in shift
==========================================  ========================  =========================

Every slack line of 1.0's func, capture and shift timing at all three corners is found with the
same value in this run (19,588 a corner in func, 21,330 in capture and 21,352 in shift), so no check
dropped out. Every item of the eight checks in 1.0's ``report.json`` is in this run's, and they
differ only as the table shows.

Hand-off
--------

``make handoff`` ran on the same layout with ``SIGNOFF_OUT=build/signoff_runs/scanen``, so that the
constraints check compares against this run. Since ``flow/setup.tcl`` changed after 1.0, every
layout stage's stamp differs, and a plain ``make handoff`` would rebuild the whole layout. Make was
given ``-o`` for every database, stamp and final file under ``build/pnr``, the synthesized netlist
and the macro views, and the same options through ``MAKE`` for its sub-makes. It took 12 minutes.
Every check passed and every run on a bad input failed as intended, with no change under
``flow/handoff``:

* ``sdc_check``: 45 slacks and 27 reference pins of 3 modes at 3 corners within 1 ps of sign-off.
* ``context_check``: 9 modes and corners of 638 rows each, 22 rows tighter by more than 2 ps and
  none looser, as in 1.0. The shift models now carry setup and hold arcs from ``scan_en`` against
  ``core_clk`` and ``port_clk``, and its rows agree with the flat timing within 0.11 ps. The flat
  timing there counts from the hand-off's reference register, so it reads the ``scan_en`` hold
  slack as 160.3 ps slow and 74.9 ps fast. The top's bound on ``core_rst_n`` in shift moved by
  0.3 ps at the slow corner.
* ``abstract_check`` and ``chain_table_check`` pass as before, and each fails on its bad inputs.

On the release 1.1 layout
-------------------------

The whole sign-off run of record of release 1.1 (``runs/signoff.rst``) times the same paths on the
layout with spare cells, which adds 42 spare scan flops to the ``scan_en`` tree. Its shift mode has
15,366 setup and 13,454 hold endpoints at each corner. Worst slacks of the ``scan_en`` paths, from
its ``timing/shift/<corner>/sta.tsv``:

=================================  ==========  ============  ==========
``scan_en`` (ps)                   Slow (SS)   Typical (TT)  Fast (FF)
=================================  ==========  ============  ==========
Setup into scan flops              5,437.0     5,594.5       5,681.8
Setup into clock gates             5,477.6     5,620.7       5,698.9
Hold into scan flops               172.1       112.0         80.1
Hold into clock gates              201.1       142.2         108.2
=================================  ==========  ============  ==========

``make scan_enable_report`` reads the network and the window from the same run with
``flow/scripts/scan_enable.tcl`` in OpenSTA, on the run's database, SPEF and Liberty copies, with
the wires read before the constraints so that the reference pin is the one sign-off takes. Its
slacks with the budget agree with the table above. These are the figures that the integration
notes give::

    scan_enable SS: 3665 flop and 27 clock gate enable pins
    scan_enable SS: setup slack 5437.0 ps, hold slack 172.1 ps with the budget
    scan_enable SS: steady 280.0 ps before and 68.7 ps after a core_clk edge at the pin
    scan_enable SS: flops reached 227.6 to 433.5 ps after the pin
    scan_enable SS: clock_gates reached 44.1 to 228.9 ps after the pin
    scan_enable FF: setup slack 5681.8 ps, hold slack 80.1 ps with the budget
    scan_enable FF: steady 152.5 ps before and 62.2 ps after a core_clk edge at the pin
    scan_enable FF: flops reached 113.8 to 230.8 ps after the pin
    scan_enable FF: clock_gates reached 24.8 to 128.3 ps after the pin

The latest scan enable pin now comes 433.5 ps after the port at the slow corner, against 536.0 ps
on the 1.0 layout, because the scan stitch rebuilt the ``scan_en`` tree for the new flop places.
The script stops when no path leaves ``scan_en``. Run with the constraints of 1.0, which hold it
at 1 in shift, it failed with ``scan_enable: no path from scan_en``.

Open and unchecked
------------------

* The delays and the window come from our own OpenSTA session on the sign-off run's data, not from
  a sign-off report. Its slacks match the sign-off timer's.
* No capture at shift speed with both clocks pulsed together is timed for hold beyond what shift
  mode already checks. The integration notes ask for one clock per capture.
