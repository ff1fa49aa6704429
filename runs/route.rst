Routing, ECO and the first sign-off timing
==========================================

The routed design is the row floorplan after the clock tree run (see the clock
tree record), routed on M2 to M7 with the M7 bands kept, the supply mesh up to
M9, and filled. Each stage is a make target and keeps its database::

    make layout_route          # global route, detailed route
    make layout                # ECO, fill, final DEF, netlist and GDS
    signoff run signoff/unst_bpu.toml --only slack,electrical,clocks --out build/signoff_runs/pnr_timing

Global route
------------

With a quarter of every layer held back for the detailed router, the global
route ended 32 tracks over the reduced capacity on 31 gcell edges, all of them
with free tracks underneath. A fifth held back gives no overflow::

    Total          1880819        425828           22.64%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (92.3, 74.1) (94.6, 76.4) um: 106% of what detailed routing can fill; 0.9% of the die is above 100%.

The tightest spot lies over the pick and corrector logic in the middle of the
die. On the global routes the repair adds the hold cells for a 10 ps margin at
the fast corner and routes them incrementally, again without overflow.

Detailed route
--------------

The first detailed route stopped after nine iterations with 532 violations,
all on M4 and its vias along four pin edges of the macro row::

    Violations left: 174 Metal Spacing on M4, 148 Lef58SpacingEndOfLine on M4, 65 Lef58EolKeepOut on M4, 53 Corner Spacing on M4, ...
      19 at ( 132.78 1.44 ) - ( 132.81 2.76 ): pins or wires hemmed in by obstructions or supply wires

==================  ===========  ==========
Pin edge            Orientation  Violations
==================  ===========  ==========
u_tage_t5 (east)    MY           321
u_tage_t9 (west)    R0           58
u_tage_t3 (west)    R0           47
u_sc_w0 (west)      R0           38
elsewhere                        68
==================  ===========  ==========

The macro pins are 24 nm stubs at the edge on M4, and the macro's own M4
supply stripes start 48 nm inside the edge. On these four edges a vertical M5
or M3 track fell on a pin or just inside it, so the router dropped its vias on
the pins, and their M4 enclosure came too close to the supply stripes. The
other edges had their nearest tracks just outside and routed clean. The M3 and
M5 pitches (36 and 48 nm) repeat with the 54 nm site every 432 nm, so the
floorplan now sets every west pin edge at 0.378 um and every east pin edge at
0.044 um of that period, the phases of edges that had routed clean
(``u_tage_t7`` and ``u_tage_t0``). The pair channels narrow from 7.94 to
7.68 um.

After that change the detailed route converged in seven iterations with no
violation (3,872, 1,225, 537, 352, 275, 2, 0), in 15 s on 8 threads and 23 s
on 4. ASAP7 has no antenna rules, and the check finds none.

Sign-off timing
---------------

Four runs of sign-off's slack, electrical and clocks checks decided the rest.

The first failed hold in shift mode (36 endpoints, -165 ps at the slow corner,
from port_clk registers into core_clk synchronizers), because the clock
trees were 200 ps apart, and the port buffer check (234 ports with no buffer).
The port_clk tree now starts behind delay buffers that match it to core_clk,
and the placement puts a buffer on every port that switches.

The second run passed electrical and clocks, and failed hold in shift mode on
ten scan inputs that enter port_clk flops at the head of a chain::

    fail hold/shift/SS: -0.039833 ns (at least 0), scan_in[14] to u_port_reset_sync.stage1$_DFF_P_/SI; 10 of 9492 endpoints miss

The scan inputs are timed on core_clk, so each chain now starts with its core_clk
flops and ends with its port_clk flops. The third run then missed one endpoint
by 1.7 ps at the fast corner, ``u_regport_port.req_q`` into
``u_regport_core.u_req_sync.stage1``, a crossing that only shift mode times.
The ECO stage now times the shift and capture modes at both corners beside the
functional one, and its hold repair added 103 hold cells and rerouted 40 nets.

Results
-------

Figures from the flow's own timing, slow corner for setup and fast corner for
hold, with extracted wires from the detailed route on.

============================  ========  ========  ========  ========  ============
Stage                         Setup     Hold      Overflow  Routing   Cell area
                              (ps)      (ps)                faults    (um2)
============================  ========  ========  ========  ========  ============
Clock tree                    +70       +10                           3,572
Global route, repaired        +80       +10       0                   3,607
Detailed route                +92       +7                  0         3,607
ECO, all three modes          +90       +10                 0         3,614
============================  ========  ========  ========  ========  ============

Setup WNS and TNS are 0 at every stage. The filled design has 26,025 cells
besides macros, taps and fill, 55.2% of the core placed, and 0.03% SLVT
cells.

The fourth sign-off run, on this design, passed all three checks:

===============  ==================================================
Check            Result
===============  ==================================================
slack            63 of 63 items, setup +90.0 ps, hold +8.5 ps
electrical       19 of 19 items
clocks           33 of 33 items
===============  ==================================================

Sign-off's layout checks passed on the same files, run one after the other
(``--only placement,macros,grid,routing,antenna``, then ``--only drc,lvs``):

===============  ==================================================
Check            Result
===============  ==================================================
placement        4 of 4 items
macros           11 of 11 items
grid             7 of 7 items
routing          6 of 6 items, 250,120 um of signal wire
antenna          not applicable, the kit has no rules
drc              3 of 3 items, on 38 of the die's 187 windows
lvs              7 of 7 items, the macros as black boxes
===============  ==================================================

The final netlist also proved equal to the RTL that this netlist was
synthesized from, with scan held off.

Not checked here: power and static IR drop, which need the bump feed points
(``make bumps`` writes them to ``signoff/bumps.toml``) and the workload, and
the sign-off checks on the RTL and the testbench.

Scan chain ends and the TAP reset buffer
----------------------------------------

A whole sign-off run on the layout above failed the crossings check in the
functional and capture modes, and one item of the electrical check::

    fail unlisted/func: 8 crossings with no [[crossing]] entry: u_port_reset_sync.stage2 (port_clk) to scan_out[14] (core_clk), ...
    fail synchroniser/u_regport_port.req_q: u_regport_port.req_q reaches scan_out[16], which is no flip-flop
    fail qualified/u_regport_port.cmd_we: scan_out[15] takes u_regport_port.cmd_addr with no select, enable or clock gate that follows from a listed synchroniser out of port_clk
    fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The crossings came from the chain order of the second run. Ten chains ended
on a port_clk flop, whose output reaches scan_out through the port buffer
alone, and the SDC times scan_out on core_clk. The scan enable blocks no part
of that path, so the check saw ten port_clk flops driving a core_clk output.
The stitch now places each chain's port_clk flops as one stretch between two
core_clk flops, with a lockup latch on either side, at the point of the
core_clk order where the stretch adds the least wire. Every chain therefore
starts and ends on core_clk, and each of the ten mixed chains carries two
lockup latches. The floorplan check has a new item that fails a chain whose
first or last flop is not on core_clk. On the old scan definition it fails
chains 14 to 23.

trst_n had lost its port buffer at the clock tree. Timing-driven placement had
put one buffer on the net, so the port buffering passed it over, and the
repairs behind the tree then removed that buffer and hung twelve TAP clears
on the port. Detailed placement now gives trst_n a port buffer of its own
(BUFx4), which the repairs are not allowed to touch.

=============================  ==========================  ==========================
Item                           Before                      After
=============================  ==========================  ==========================
crossings                      failed in func and capture  15 of 15 items
electrical                     failed port_buffers         19 of 19 items
slack                          not among the faults        63 of 63 items
clocks                         not among the faults        33 of 33 items
Sign-off setup, func SS        not in hand                 +85.3 ps
Sign-off hold, shift FF        not in hand                 +4.4 ps
Flow setup / hold at fill      +81.5 / +2.6 ps             +79.2 / +6.0 ps
Lockup latches                 10                          20
Chain wire, mean (longest)     421 um (1.21 of the mean)   426 um (1.22 of the mean)
Cell area                      3,582.5 um2                 3,574.3 um2
=============================  ==========================  ==========================

The new layout was built from the same netlist. Its global route ends 6
tracks over the reduced capacity on 6 gcell edges, all with free tracks, and
the detailed route has no violation. The ECO stage found setup and hold met in
all three modes and changed nothing. The worst hold at sign-off is +4.4 ps,
from ``u_regport_core.ack`` into ``u_regport_port.u_ack_sync.stage1`` in shift
mode at the fast corner. The floorplan check passed all its items on the placed
and on the filled design, and every chain of the final netlist flushed in
simulation. Sign-off's layout, equivalence and power checks were not run on
this layout.
