First pass of the eight-table derivative
========================================

The derivative ``unst_bpu_t8`` is release 2.1's RTL with ``NUM_TAGGED`` = 8, built by the same
scripts with ``make LEVEL=unst_bpu_t8``. This record covers its first pass: the outline derived
from its netlist, the floorplan, one layout to GDS and a whole sign-off run. Every figure below
comes from builds of this tree in ``build/unst_bpu_t8/``, each at 4 layout threads. The run of
record is ``make signoff_level LEVEL=unst_bpu_t8 SIGNOFF_FLAGS=--record`` on commit c4cc91c.

Outline
-------

Synthesis at 1000 ps with 2.1's settings and the derivative's define gave 21,069 cells (3,474
registers), against the plan's estimate of about 21,200 and 23,161 for the ten-table grade.
Sign-off's size check counts 21,026 of them as logic, under the limit of 42,400. ``make outline
LEVEL=unst_bpu_t8`` then sized the die from that netlist, each flop at its scan twin's area::

    outline: cells 3070.1 um2, 12 macros 4646.0 um2, core 152.604 x 95.310 um, die 154.764 x 97.470 um (15084.8 um2)

=============================================  ================
Item                                           Area (um2)
=============================================  ================
11 two-port macros                             3,090
Checkpoint macro                               1,556
Cells, scan flops at their scan twins' area    3,070
Total placed                                   7,716
Core at 53%                                    14,559
Core 152.604 x 95.310 um (1.60:1)              14,545
Die 154.764 x 97.470 um (1.59:1)               15,085
=============================================  ================

The floorplan check reads a starting utilization of 53.0% from the scan-inserted netlist. The
outline is committed (``flow/levels/unst_bpu_t8.outline``) and is now a fixed input.

Floorplan
---------

The row keeps the ten-table grade's pairs around the middle, so the lone macro of an odd count,
``u_tage_t6``, stands at the west end facing east. The first try put it at the east end, as the
script did for thirteen macros. That paired ``u_bimodal`` with ``u_sc_w0`` and ``u_sc_w1`` with
``u_tage_t1``, and the floorplan check's order item failed, because ``u_tage_t3`` and ``u_tage_t7``
stood nearer the middle than ``u_tage_t2`` and ``u_tage_t6``. The script now puts the lone macro at
the end that keeps the bimodal table the west macro of its pair.

At 2.1's widths (7.68 um a pair channel, 4.17 um the lone one) the row leaves about 18 um of the
core free. We placed three ways of sharing it, each with 2.1's macro clock lead, and judged them at
detailed placement.

=========================  ==========================================  ===========  =============
Share of the free width    Channel density after placement, west to    Setup at SS  Order by
                           east (lone t6, t4|t2, t0|sc0, bim|sc1,                       history
                           t1|t3, t5|t7)
=========================  ==========================================  ===========  =============
Even, 10.53 um a pair      28, 40, 44, 37, 40, 37%                     +96.1 ps     kept
In proportion to the even  37, 36, 44, 37, 39, 39%                     +87.9 ps     t1 nearer than
share's cell area                                                                   t0, t5 than t4
East channels widest       47, 41, 43, 38, 36, 33%                     +85.9 ps     kept
=========================  ==========================================  ===========  =============

The proportional share gave ``u_tage_t0|u_sc_w0`` 12.0 um, and the placer filled it to the same
44%, so that channel's density follows the logic above it rather than its width. The east share
moved cells from the east channels to the west ones. Every pair channel holds two tables' hash,
compare, P2 and write registers, BIST multiplexers and comparators, so the even share is the one the
data flow asks for, and it gave the best slack. It is the floorplan script's default, so the
derivative sets no channel widths (``CHANNEL_WIDTHS`` in the level's settings is empty).

The floorplan check on the filled layout gives every channel under the 65% limit::

    PASS  channel density: u_tage_t6|u_tage_t4 32%, u_tage_t4|u_tage_t2 46%, u_tage_t0|u_sc_w0 50%,
          u_bimodal|u_sc_w1 41%, u_tage_t1|u_tage_t3 41%, u_tage_t5|u_tage_t7 39%; limit 65%

The checkpoint macro stands 0.014 um from the east edge and 5.42 um above the row with its pins
west. The pins keep 2.1's edges and order (251 north, 253 east, 132 west, 2 south). The M7 bands,
counted on the new width, keep 806 of 2,418 tracks free end to end in 16 bands. The supply mesh
has 2.1's layers, widths and pitches.

The bump array is centred on the die. Bump feed points were first written by the ten-table
grade's rule, which counted whole pitches inside the die along each edge. At 97.47 um that gave
one row in the middle and two rows over the north and south edges, nine bumps where six serve. The
rule now takes whichever grid, a bump at the middle or the middle between two bumps, puts fewer pads
over the die. The ten-table grade's feed points are unchanged by it, and the derivative has three
columns (x = 27.4, 77.4 and 127.4 um) and two rows (y = 23.7 and 73.7 um), 15 feed points.

The derivative's own outline reference (``flow/base/unst_bpu_t8.outline.tsv``) was written from
this layout, so the check's items against it only hold later layouts to this one. The shape, the
third of M7, the bump array and the pins' sides and order are checked on their own.

Macro clock lead
----------------

The first layout took 2.1's lead model (109 ps at the macro clock pins, 158 at their gates) as a
start. Its clock report gave 105.2 ps at the 23 macro clock pins and 158.4 at their gates, and
``make macro_lead_sdc LEVEL=unst_bpu_t8`` wrote 105/158 ps into the derivative's own constraint.
The layout of record was built again from synthesis with it. Its tree leads by 112.9 and 166.5 ps
on average, within the check's 25 ps, and every macro leads its launching registers by 60.6 to
71.2 ps at FF (bar 40 ps) and 101.9 to 120.2 ps at SS.

Layout
------

==================  ==========  ============  =======  ==============
Stage               Setup (ps)  Hold (ps)     Cells    Cell area um2
==================  ==========  ============  =======  ==============
detailed placement  +69.1       +2.5          23,546   3,284.3
clock tree          +66.1       +10.0         24,573   3,402.2
global route        +48.9       +10.0         25,221   3,458.4
detailed route      +77.0       +9.3          25,221   3,458.4
ECO                 +76.1       +14.4         25,918   3,513.5
leakage and fill    +30.0       +14.3         25,918   3,513.5
sign-off            +39.3 (SS)  +14.1 (FF)    25,918   3,513.5
==================  ==========  ============  =======  ==============

The stage figures are the flow's own, at SS for setup and FF for hold. The placement gate asks for
a worst setup within 5% of the period, and placement met it with +69.1 ps. With 2.1's lead the same
floorplan had read +96.1 ps, since that model gave the macro clock gates more time. Global route
overflowed by 3,416 tracks in its first pass and by none after its extra iterations, with the
tightest area at 104% of what detailed routing can fill. Detailed routing ended with no violation.
The leakage stage takes every group down to its guard of 30 ps at the flow's estimate, which is why
the flow reads less there than sign-off.

Sign-off
--------

The run of record gave::

    SIGNOFF PASS unst_bpu_t8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     7 of 7 items passed
    PASS  slack        63 of 63 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed

Its ``record`` check was not applicable, because the run wrote the derivative's first rows into
``runs/signoff.csv``. An earlier whole run of the same layout, started on 9006991 while the
testbench change was not yet committed and the bump file still held the nine-bump array, had
failed that check alone, for want of those rows. After it the own checks ran: scan flush on the placed and final
netlists (24 chains in 188 shift cycles), the four-state reset check, the VT share, the floorplan
check (every item), the clock report, the macro lead check, the leakage check, the tie check (238
ties, at most 8 loads) and the spare check (512 of 512) passed. The base-layer check failed,
because the derivative's base-layer digest is written only at its release; it stands in
``signoff/pending``.

Paths by group
~~~~~~~~~~~~~~

``make speed_report LEVEL=unst_bpu_t8`` timed the placed database, the sign-off run of record, and
2.1's sign-off run from its release run (a build of e8aa7da on this machine) in the same groups.
Slack at SS in func, in ps:

=========================================  ==========  ==========  ===========
Group                                      Placed      Signed off  2.1 signed
                                                                   off
=========================================  ==========  ==========  ===========
Fetch request input                        +69.0       +41.5       +37.2
Fetch response output                      +144.6      +99.1       +92.0
Update and redirect input                  +103.4      +50.2       +36.3
``upd_ready``                              +84.9       +80.6       +62.6
P0                                         +129.4      +47.4       +48.5
P1                                         +132.2      +53.6       +62.5
P2                                         +234.8      +89.0       +106.8
P3                                         +83.9       +44.3       +44.5
P4                                         +214.7      +59.9       +145.2
U1                                         +81.0       +42.1       +44.8
Clock gate enables                         +108.2      +49.2       +40.8
Two-port read address, P1                  +91.7       +49.6       +59.1
Two-port write port, U2                    +360.0      +212.1      +183.7
Checkpoint read data, R2                   +96.3       +39.3       +39.2
Two-port read data, P2                     +180.4      +50.0       +44.9
=========================================  ==========  ==========  ===========

The worst path signed off is the checkpoint read into the history's ``drop_q`` selection
(+39.3 ps, R2), as in 2.1 (+39.2 ps). P4 signs off 85 ps below 2.1's figure: its worst path has
15 cells and 810 ps against 14 cells and 705 ps in 2.1, and its endpoints were not read in this
pass. In capture the path from ``core_rst_n``
to the handshake outputs signs off at +52.0 ps (2.1: +70.2) and the reset pins to the registers at
+61.8 ps (2.1: +169.1). Hold is +14.1 ps at FF in every mode.

Cells and thresholds
~~~~~~~~~~~~~~~~~~~~

The final layout holds 25,918 cells besides macros, taps and fill (3,513.5 um2), against 28,271
in 2.1. ``vt_share`` gives 73.1% RVT, 26.7% LVT and 0.15% SLVT (38 cells), against 2.1's 0.18%.
The leakage stage took the leakage at SS from 354.9 to 178.9 uW (``make vt_units_leakage``).

Power
~~~~~

Power at the workload (func, SS, 1000 ps) from the run of record, against 2.1's of record:

==================  ==========  =========
Component (mW)      Derivative  2.1
==================  ==========  =========
Power               35.631      40.956
Macros              29.541      34.277
Clock               1.396       1.474
Sequential          2.627       2.881
Combinational       2.067       2.324
Leakage (in the     0.161       0.177
above)
==================  ==========  =========

The goal is at most 36.2 mW, so 0.57 mW is left. The standard cells draw 6.09 mW, against 6.68 mW
in 2.1, with two tables' channels fewer.

Static IR
~~~~~~~~~

Early, on the placed database (``make speed_ir`` with the activities of a power run on the placed
DEF, macros at 2.36 and 3.53 mW), the worst drop was 2.12% at the workload (13.37 mV on VSS at
``u_tage_t7``) and 2.05% at BIST, both under 2.4%. The run of record gives 2.01% (12.65 mV) at the
workload on the routed layout.

The BIST load and the bump array moved by half a pitch were run on the same layout with
``signoff run signoff/unst_bpu_t8.toml --only power,ir`` (``-D load=test=bist -D
window_start=bist_start_ns -D window_end=bist_end_ns``, or ``-D bumps=`` a file of ``make
bumps_shifted LEVEL=unst_bpu_t8``). Every run passed its ``ir`` items.

==========================  ==========  ==========  =================================
Run                         VDD (%)     VSS (%)     Worst place
==========================  ==========  ==========  =================================
Workload, run of record     1.35        2.01        VSS at ``u_tage_t7``
BIST (33.793 mW)            1.29        1.94        VSS at ``u_tage_t7``
Bumps moved 25 um east      1.54        1.59        VSS at ``u_tage_t7``
Bumps moved 25 um north     1.37        1.24        VDD at ``u_tage_t6``
Bumps moved both ways       1.14        1.19        VSS at the macro clock root
Bumps moved 25 um west      1.35        1.46        VSS at the macro clock root
Bumps moved 25 um south     1.15        1.58        VSS at ``u_tage_t7``
Bumps moved east and south  1.30        1.33        VSS at ``u_tage_t7``
==========================  ==========  ==========  =================================

The centred array is the worst alignment, as for the ten-table grade (2.08% in 2.1), and the drop
is largest at the east end of the macro row, in the south-east corner of the die.

Rebuild from a clean clone
--------------------------

``make signoff`` in a clean clone of 59be293 with an empty build folder rebuilt the derivative
from its RTL, and its synthesized netlist, final netlist and final DEF were byte-identical to those
of the run of record (final DEF prefix a8b7100984bd). Its sign-off gave SIGNOFF PASS with 28
checks passed, the record check among them with every figure equal, and the own checks gave the
same results, base_check failing for want of the digest. The ten-table grade built beside it
equalled 2.1's digest in all 46 items.

What was not run
----------------

The hand-off views of the derivative, with the rename to ``unst_bpu_t8`` and their checks, come with
its closure and release, and none was written here. The base-layer digest of the derivative is
likewise written at its release. The timing of the derivative in a top was not run.
