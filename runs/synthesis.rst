Synthesis at the slow corner
============================

The first synthesis of the whole RTL (3,703 register bits) was made at the SS corner with the
functional constraints and the macro clock lead, and three settings were compared. The netlist
is equal to the RTL, the constraints pass the early sign-off run in all three modes, and every
pipeline stage meets 1176 ps with ideal clocks. The cell count is about half of the 48,000 that
the plan was sized for, which the floorplan run takes up.

Runs
----

All three runs use LVT and SLVT cells, registers kept by name and polarity, and only flops with a
scan twin. Run C stands.

===  ===============================  ======  =========  ============  ==========  ==============
Run  Settings                         Cells   Registers  Logic (um2)   SLVT cells  Slack estimate
===  ===============================  ======  =========  ============  ==========  ==============
A    medium effort                    23,289  3,703      3,082         162 (0.7%)  +4 ps
B    A with a 5% late derate figure   23,479  3,703      3,093         357 (1.5%)  +3 ps
C    B at high effort                 22,912  3,703      3,066         692 (3.0%)  +1 ps
===  ===============================  ======  =========  ============  ==========  ==============

Cells include the 14 macros, whose area (5,095 um2 in their Liberty views) is not in the logic
column. The slack is the synthesis tool's estimate of the layout (wires, a clock tree and port
buffers), and it trades all spare time for area, so a few picoseconds is the expected result at
a clock that is in reach. The extra 5% derate in B costs 0.4% of area and leaves that much room
for placement and the tree. High effort in C takes the area back and 40 s of run time. SLVT stays
far below the specification's 28%, because the tool counts leakage against each faster twin.

The netlist of run C holds 3,622 DFFHQNx1, 2 DFFHQNx1 in SLVT and 1 DFFHQNx2, all of which have a
scan twin, 78 DFFASRHQNx1 in the TAP (off the chains), 27 ICGx1 clock gates as instantiated, and
no latch.

Stages
------

Worst setup path of each stage at SS with the functional SDC, the macro clock lead of 70 ps, the
10% macro derate and ideal clocks, without wire load. The macro read and setup times come from
typical-only views, so these figures are estimates.

=============================  ================================================  =======  =====
Stage                          Worst path                                        Arrival  Slack
=============================  ================================================  =======  =====
P1 hash to macro read pins     u_mbist.running to u_tage_t8 ren_in               844      172
P2 read, select, compare       u_sc_w0 read data to corrector magnitude          833      286
P3 pick, corrector, metadata   table 9 hit to rsp_meta_used[31]                  791      334
P4 fold update                 fetch_req_valid to fold_ptr[2]                    885      249
R2 checkpoint to folds         u_ckpt read data to drop_q[6]                     862      272
U1 training                    u1_meta[53] to sc_mask_q[12]                      909      223
U1 loop table                  upd_valid to loop_spec[31]                        975      159
U2 write to macro pins         u_mbist.running to u_bimodal wdata_in             883      133
=============================  ================================================  =======  =====

With wires estimated, the latest path runs through the loop table at U1::

    Note: [FLOW-040] 22912 cells, 3703 of them registers, area 8160.7; the clock of 1176 ps is met
    with 1 ps to spare
    Path from u_core.u_update.u1_addr_high[11]$_DFFE_PP_/QN to u_core.u_loop.loop_spec[70]$_DFFE_PP_/D:
    starts at 0.000, arrives at 1065.963, is needed at 1067.246, slack 1.283

The macro paths are set by ``u_mbist.running``, which selects the BIST side of every wrapper's
mux and reaches more than 2,000 pins. Synthesis leaves that tree to the layout flow, but a register
copy of the select in each wrapper would take it off the read and write paths.

Checks
------

The first early sign-off run failed on the macro derate::

    fail derate/func: fakeregfile_128x64 -early -cell_check, fakeram7_64x256 -early -cell_check:
    the derate helps, by 10%

An early derate of 0.9 on the macros' checks shrinks their hold times. Both check derates are now
1.10, which gives the 55 ps macro hold of the plan. After that fix the early run passes in all
modes (``sdc`` 31 of 31, ``constrained`` 26 of 26, ``exceptions`` 3 of 3, 56 exceptions), on
the synthesized netlist and on the placed DEF with its taps. The crossings check passes on the
synthesized netlist (16 of 16 items, 2,256 crossings).

``make equivalence`` proves the netlist equal to the RTL in about 12 s. A copy of the netlist with one
AND2 changed to an OR2 fails it (NOT-EQUIVALENT, exit 1), and make stops. The scan-stitched
netlist after detailed placement (3,621 scan flops and 10 lockup latches) passes the same job in
12 s.

The structure check passes on the placed netlist once the ports that the specification leaves
unused are listed: the reserved metadata bits, the address bits that no hash reads, the low bits
of alt_ctr and the write data beyond CONTROL. On that netlist the crossings check finds one fault,
which the scan order must mend::

    fail reset/core_rst_n: port_rst_n to u_port_reset_sync.stage1: stage 1 of 2
    (u_port_reset_sync.stage1) must feed one flip-flop of its own clock and nothing else, and
    feeds lockup_0, u_port_reset_sync.stage2

Not checked here: hold, which synthesis does not time, and timing with wires or a clock tree,
which the floorplan run covers.
