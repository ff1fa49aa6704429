Power of release 2.1
====================

Release 2.1 keeps the function of 2.0 and adds clock gates in front of registers that seldom take
a new value. The 1 GHz grade of 2.1 asks for at most 42.2 mW at the workload. Release 2.0 gives
43.587 mW there, so 1.387 mW must come off. The macros take 34.28 mW of that figure and register
gating leaves them alone, so the saving has to come from the 9.31 mW of the standard cells, of
which the registers draw 4.55 mW.

Measurement of 2.0
------------------

Everything in this section was measured on release 2.0 (commit 8fd70f1) before any change to the
RTL, and the RTL of this tree is still equal to that commit's.

Runs
~~~~

The layout of record is the one of the release run of 8fd70f1 from a clean checkout (record
*Release 2.0*), whose whole sign-off run gave the workload figures. For the BIST load we made a
clean clone of 8fd70f1 whose ``build/`` folder holds links to the results of that release run
(``syn``, ``pnr``, ``views`` and the rest), and ran the power check there under both loads. The
window options are those that the configuration's comment gives::

    signoff run signoff/unst_bpu_1g.toml --only power \
        --out /var/cache/unst_bpu/power_2.0/workload -j 4
    signoff run signoff/unst_bpu_1g.toml --only power -D load=test=bist \
        -D window_start=bist_start_ns -D window_end=bist_end_ns \
        --out /var/cache/unst_bpu/power_2.0/bist -j 4

Both passed (``PASS  power  5 of 5 items passed``, 100% of 122,562 pins annotated, core_clk at
1 ns). Their reports list the same SHA-256 for all 39 input files as the release run
(``final.def`` prefix ``944ebc4ddbdf``, synthesized netlist ``d9698499a321``). The power-only run
of the workload gives the release run's figures to the last digit, and its ``instances.tsv`` is
byte-identical to the release run's.

=======================  ======================  =====================  ======================
Component (mW)           Workload, release run   Workload, power only   BIST, power only
=======================  ======================  =====================  ======================
Power                    43.587                  43.587                 40.673
Internal                 5.814                   5.814                  4.604
Switching                3.147                   3.147                  1.428
Leakage                  0.416                   0.416                  0.431
Clock                    1.985                   1.985                  1.916
Sequential               4.546                   4.546                  3.878
Combinational            2.779                   2.779                  0.667
Macro                    34.277                  34.277                 34.212
=======================  ======================  =====================  ======================

The workload window is 1,762 to 4,762 ns of ``test=workload,seed=1`` (3,000 ns), and the BIST
window is 873 to 2,913 ns of ``test=bist`` (2,040 ns). Clock, sequential and combinational power
add up to the total with the macros. The clock tree and the flops draw 6.53 mW at the workload
and still 5.79 mW under BIST, when most registers hold still, because every register is clocked
in every cycle whether it takes a new value or not. That is the power that gating goes after.

Enable duty of the register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The duty of a register group is the share of the window's core_clk cycles in which any flop of
the group takes a new value. ``make register_duty`` runs the RTL simulation of the workload line
(``+test=workload +seed=1 +period_ns=1.0``) with every signal dumped, and
``flow/scripts/register_duty.py`` reads the dump between the bench's figures
``workload_start_ns`` and ``workload_end_ns``, which is the window of the power check. The flops
come from a synthesized netlist, by default ``build/syn/unst_bpu.v``. For this measurement it was
the release run's netlist of 2.0::

    make register_duty REGISTER_DUTY_NETLIST=/var/cache/unst_bpu/release_2.0_build/syn/unst_bpu.v \
        REGISTER_DUTY_INSTANCES=/var/cache/unst_bpu/release_2.0_build/signoff/unst_bpu_1g/power/instances.tsv
    register_duty: 3712 flops in 307 groups, 3000 cycles of core_clk from 1762 to 4762 ns

A group is one RTL register at its generate instance, such as
``u_core.u_history.g_table[3].u_tag_fold.fold``, with these exceptions:

* The history buffer ``u_core.u_history.gh`` is split into 32 slices of 16 bits, the slices that
  ``write_ptr[8:4]`` selects.
* The loop table is split by entry. Entry k holds ``loop_valid[k]``, ``loop_slot[k]``,
  ``loop_tag[k]``, ``loop_trip[k]``, ``loop_spec[k]``, ``retired[k]`` and ``loop_conf[k]``
  (44 flops).
* The U2 write registers of ``u_core.u_update`` are split by table. Table i holds
  ``tage_row_q[i]``, ``tage_data_q[i]`` and ``tage_mask_q[i]`` (7, 32 and 12 bits, packed in
  that order of tables), and ``bim`` and ``sc`` hold the row, data and mask registers of the
  bimodal table and of the corrector (43 and 60 flops).

The script fails on a flop of the netlist that the dump lacks, on a bit beyond its register's
width, on a group without flops and on a flop that the power table lacks.
``make register_duty_failures`` shows each on a spoiled copy::

    check_failures: a flop that the simulation lacks: register_duty: 1 of 3712 flops of the netlist are not in the VCD FAIL  PASS
    check_failures: a bit beyond the width of gh: register_duty: u_core.u_history.gh[600]$_DFF_P_: bit 600 is outside the VCD's range [511:0] FAIL  PASS
    check_failures: history slice 2 without flops: register_duty: the group u_core.u_history.gh[47:32] has no flop in the netlist FAIL  PASS
    check_failures: a flop missing from the power table: register_duty: 1 flops of the netlist are not in build/power/failures/lost_flop.tsv, the first u_core.u_update.tage_data_q[144]$_DFFE_PP_ FAIL  PASS

Note that a new value is counted, not an asserted enable, so a gate's enable will be on somewhat
more often than the duty says. A history slice is written in 1/32 of the cycles (3.1%) but
changes in 1.2 to 2.0% of them, and the write enable of table 0 is on in 17.5% of the cycles
against a duty of 13.0% for its U2 registers. The registers of ``u_regport_port`` run on
port_clk and those of ``u_tap`` on tck, and they are counted in core_clk cycles too. They hold
still in this window.

The table gives the 126 groups of 8 flops or more and the three aggregates. The other 181 groups
hold 515 flops and are listed with the rest in ``build/power/register_duty.tsv``. The clock column
is the clock part of the group's flop power and the saving column is filled for the groups that
the rule below picks, both from the method of the next section.

=================================================  =====  ========  ==========  ===========
Group                                              Flops  Duty (%)  Clock (µW)  Saving (µW)
=================================================  =====  ========  ==========  ===========
``u_core.u_frontend.p1_addr``                      36     61.33     35.39
``u_core.u_history.drop_q``                        11     99.50     10.87
``u_core.u_history.fold_ptr``                      9      100.00    8.60
``u_core.u_history.g_table[0].u_index_fold.fold``  8      72.57     8.07
``u_core.u_history.g_table[0].u_tag_fold.fold``    11     72.57     11.18
``u_core.u_history.g_table[1].u_index_fold.fold``  8      81.20     7.94
``u_core.u_history.g_table[1].u_tag_fold.fold``    11     81.20     11.07
``u_core.u_history.g_table[2].u_index_fold.fold``  8      92.70     7.86
``u_core.u_history.g_table[2].u_tag_fold.fold``    11     92.93     10.89
``u_core.u_history.g_table[3].u_index_fold.fold``  8      99.57     7.87
``u_core.u_history.g_table[3].u_tag_fold.fold``    11     99.73     10.77
``u_core.u_history.g_table[4].u_index_fold.fold``  8      99.70     7.90
``u_core.u_history.g_table[4].u_tag_fold.fold``    11     99.93     10.79
``u_core.u_history.g_table[5].u_index_fold.fold``  8      99.87     7.89
``u_core.u_history.g_table[5].u_tag_fold.fold``    11     99.97     10.84
``u_core.u_history.g_table[6].u_index_fold.fold``  8      98.80     7.86
``u_core.u_history.g_table[6].u_tag_fold.fold``    11     100.00    10.87
``u_core.u_history.g_table[7].u_index_fold.fold``  8      99.37     7.87
``u_core.u_history.g_table[7].u_tag_fold.fold``    11     100.00    10.82
``u_core.u_history.g_table[8].u_index_fold.fold``  8      99.73     7.87
``u_core.u_history.g_table[8].u_tag_fold.fold``    11     99.93     10.84
``u_core.u_history.g_table[9].u_index_fold.fold``  8      99.70     7.87
``u_core.u_history.g_table[9].u_tag_fold.fold``    11     99.90     10.81
``u_core.u_history.gh[15:0]``                      16     1.57      15.61       14.87
``u_core.u_history.gh[31:16]``                     16     1.97      15.33       14.53
``u_core.u_history.gh[47:32]``                     16     1.73      15.38       14.61
``u_core.u_history.gh[63:48]``                     16     1.87      15.36       14.57
``u_core.u_history.gh[79:64]``                     16     1.70      15.45       14.69
``u_core.u_history.gh[95:80]``                     16     1.57      15.54       14.80
``u_core.u_history.gh[111:96]``                    16     1.90      15.36       14.57
``u_core.u_history.gh[127:112]``                   16     1.70      15.39       14.63
``u_core.u_history.gh[143:128]``                   16     1.63      15.68       14.93
``u_core.u_history.gh[159:144]``                   16     1.90      15.43       14.63
``u_core.u_history.gh[175:160]``                   16     1.70      15.51       14.74
``u_core.u_history.gh[191:176]``                   16     1.63      15.66       14.91
``u_core.u_history.gh[207:192]``                   16     1.70      15.47       14.71
``u_core.u_history.gh[223:208]``                   16     1.67      15.59       14.83
``u_core.u_history.gh[239:224]``                   16     1.43      15.74       15.02
``u_core.u_history.gh[255:240]``                   16     2.03      15.40       14.58
``u_core.u_history.gh[271:256]``                   16     1.77      15.54       14.77
``u_core.u_history.gh[287:272]``                   16     1.27      15.76       15.07
``u_core.u_history.gh[303:288]``                   16     1.23      15.42       14.74
``u_core.u_history.gh[319:304]``                   16     1.37      15.25       14.55
``u_core.u_history.gh[335:320]``                   16     1.37      15.59       14.89
``u_core.u_history.gh[351:336]``                   16     1.37      15.63       14.92
``u_core.u_history.gh[367:352]``                   16     1.83      15.31       14.53
``u_core.u_history.gh[383:368]``                   16     2.03      15.60       14.78
``u_core.u_history.gh[399:384]``                   16     1.57      15.51       14.77
``u_core.u_history.gh[415:400]``                   16     1.70      15.25       14.49
``u_core.u_history.gh[431:416]``                   16     1.77      15.50       14.73
``u_core.u_history.gh[447:432]``                   16     1.70      15.60       14.83
``u_core.u_history.gh[463:448]``                   16     1.63      15.29       14.54
``u_core.u_history.gh[479:464]``                   16     1.60      15.58       14.84
``u_core.u_history.gh[495:480]``                   16     1.73      15.25       14.48
``u_core.u_history.gh[511:496]``                   16     1.73      15.29       14.52
``u_core.u_history.path``                          16     82.63     16.01
``u_core.u_history.seq_ptr``                       9      100.00    8.63
``u_core.u_history.write_ptr``                     9      100.00    8.59
``u_core.u_loop entry 0``                          44     2.00      45.12       43.71
``u_core.u_loop entry 1``                          44     1.47      44.90       43.75
``u_core.u_loop entry 2``                          44     7.07      44.14       40.41
``u_core.u_loop entry 3``                          44     10.93     44.52       38.97
``u_core.u_loop entry 4``                          44     1.97      44.76       43.38
``u_core.u_loop entry 5``                          44     1.60      45.42       44.20
``u_core.u_loop entry 6``                          44     20.63     45.42       35.18
``u_core.u_loop entry 7``                          44     22.00     44.91       34.13
``u_core.u_loop entry 8``                          44     2.03      44.71       43.29
``u_core.u_loop entry 9``                          44     59.20     45.32
``u_core.u_loop entry 10``                         44     4.13      44.43       42.04
``u_core.u_loop entry 11``                         44     2.10      44.76       43.32
``u_core.u_loop entry 12``                         44     1.97      45.30       43.90
``u_core.u_loop entry 13``                         44     3.97      44.30       42.00
``u_core.u_loop entry 14``                         44     2.13      44.77       43.30
``u_core.u_loop entry 15``                         44     3.87      44.31       42.06
``u_core.u_predict.g_table[0].u_channel.p2_tag``   11     76.07     10.83
``u_core.u_predict.g_table[0].u_channel.tag``      11     76.10     10.89
``u_core.u_predict.g_table[1].u_channel.p2_tag``   11     83.73     10.74
``u_core.u_predict.g_table[1].u_channel.tag``      11     83.77     10.81
``u_core.u_predict.g_table[2].u_channel.p2_tag``   11     94.20     10.84
``u_core.u_predict.g_table[2].u_channel.tag``      11     94.20     10.93
``u_core.u_predict.g_table[3].u_channel.p2_tag``   11     99.87     10.76
``u_core.u_predict.g_table[3].u_channel.tag``      11     99.90     10.81
``u_core.u_predict.g_table[4].u_channel.p2_tag``   11     99.90     10.77
``u_core.u_predict.g_table[4].u_channel.tag``      11     99.90     10.86
``u_core.u_predict.g_table[5].u_channel.p2_tag``   11     99.97     10.81
``u_core.u_predict.g_table[5].u_channel.tag``      11     99.97     10.85
``u_core.u_predict.g_table[6].u_channel.p2_tag``   11     100.00    10.80
``u_core.u_predict.g_table[6].u_channel.tag``      11     100.00    10.88
``u_core.u_predict.g_table[7].u_channel.p2_tag``   11     99.93     10.88
``u_core.u_predict.g_table[7].u_channel.tag``      11     99.93     10.89
``u_core.u_predict.g_table[8].u_channel.p2_tag``   11     100.00    10.77
``u_core.u_predict.g_table[8].u_channel.tag``      11     100.00    10.87
``u_core.u_predict.g_table[9].u_channel.p2_tag``   11     100.00    10.87
``u_core.u_predict.g_table[9].u_channel.tag``      11     100.00    10.84
``u_core.u_predict.rsp_meta_used``                 143    99.97     142.20
``u_core.u_predict.u_corrector.magnitude``         168    89.90     170.04
``u_core.u_predict.u_corrector.negative``          24     72.50     24.59
``u_core.u_predict.u_corrector.weight``            120    91.43     120.02
``u_core.u_predict.u_loop.p2_index``               8      48.73     7.93        2.64
``u_core.u_predict.u_loop.p3_index``               8      48.77     7.93        2.64
``u_core.u_update bim``                            43     23.10     43.68       32.67
``u_core.u_update sc``                             60     28.17     58.86       41.26
``u_core.u_update table 0``                        51     13.03     51.52       44.09
``u_core.u_update table 1``                        51     14.03     51.16       43.24
``u_core.u_update table 2``                        51     5.00      50.52       47.43
``u_core.u_update table 3``                        51     6.07      50.86       47.19
``u_core.u_update table 4``                        51     10.83     50.33       44.20
``u_core.u_update table 5``                        51     5.30      49.93       46.71
``u_core.u_update table 6``                        51     0.73      50.05       49.20
``u_core.u_update table 7``                        51     0.00      53.35       52.88
``u_core.u_update table 8``                        51     0.00      53.32       52.85
``u_core.u_update table 9``                        51     0.03      51.45       50.96
``u_core.u_update.tage_en_q``                      10     54.43     10.11
``u_core.u_update.theta``                          8      4.27      7.96        7.07
``u_core.u_update.u1_addr_high``                   14     61.40     13.77
``u_core.u_update.u1_addr_low``                    20     61.40     19.78
``u_core.u_update.u1_meta``                        139    99.83     138.06
``u_mbist.step2``                                  8      0.00      8.29        7.82
``u_regport_core.rdata``                           32     0.00      33.04       32.57
``u_regport_core.redirect_count``                  32     0.00      33.12       32.65
``u_regport_core.update_count``                    32     100.00    32.12
``u_regport_port.cmd_addr``                        8      0.00      0.82        0.36
``u_regport_port.rdata_q``                         32     0.00      3.30        2.84
``u_tap.bist_dr``                                  16     0.00      0.86        0.39
``u_tap.fail_result``                              14     0.00      0.75        0.29
``u_tap.idcode_dr``                                32     0.00      1.71        1.25
``u_core.u_update`` (10 tables)                    510    43.07     512.47
``u_core.u_history.gh`` (32 slices)                512    53.37     495.27
``u_core.u_loop`` (16 entries)                     704    93.33     717.08
=================================================  =====  ========  ==========  ===========

Predicted saving of the picked groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule picks every group of at least 8 flops with a duty under 50%: 70 groups with 1,983
flops. For each we predict the saving at the workload of one integrated clock gate (ICGx1) in
front of the whole group, from sign-off's ``power/instances.tsv`` of the 2.0 workload run. The
script does the sums when it is given that table.

Most of a flop's internal power is drawn by its clock pin. Across groups, the internal power of
a flop follows its own toggle rate and not the duty of its group. The flops of the history slices
(duty 1.2 to 2.0%) draw 0.95 to 0.99 µW each, those of the U2 tables (0 to 14%) 0.98 to
1.05 µW and those of the loop entries 1.01 to 1.06 µW. Registers with a duty near 100% draw
1.21 µW a flop (``write_ptr``, 0.22 toggles a cycle), 1.27 µW (``u1_meta``, 0.25) and up to
1.61 µW (the history folds, about 0.5). A line fitted over the 3,619 SDFHx1_ASAP7_75t_L flops
gives::

    register_duty: SDFHx1_ASAP7_75t_L: 3619 flops, internal power 0.986 + 1.133 * toggles uW

So about 0.99 µW a flop is paid in every cycle at 1 GHz whether the flop toggles or not. The
port_clk flops draw 0.10 µW and the tck flops 0.05 µW, a tenth and a twentieth of it, as their
clocks are 10 and 20 times slower. The clock part of a flop is its internal power less
1.133 µW times its toggles a cycle. Cells with fewer than 20 flops get no fit, and all of their
internal power is counted as clock power.

The gate's own cost is taken from the 13 macro write gates (ICGx5_ASAP7_75t_L) that 2.0 already
has, whose enables are on in 0 to 33% of the cycles of the window. Their internal and leakage
power, fitted against that share, give::

    register_duty: 13 clock gates (ICGx5_ASAP7_75t_L): internal and leakage 0.467 + 1.957 * enable duty uW, enable duty 0.00 to 33.03 %

An ICGx1 is smaller than an ICGx5, so this overstates the gate's cost. The switching power of the
gated clock net is not counted against the gate, because the clock tree drives the same pins
today. The predicted saving of a group is then (1 - duty) times the clock part of its flops, less
the gate at the group's duty. By family:

===============================================  ======  =====  ============  ==========  ===========
Picked groups                                    Groups  Flops  Duty (%)      Clock (µW)  Saving (µW)
===============================================  ======  =====  ============  ==========  ===========
History slices ``gh[15:0]`` to ``gh[511:496]``   32      512    1.23 to 2.03  495.27      471.07
Loop entries 0 to 8 and 10 to 15                 15      660    1.47 to 22.0  671.77      623.64
U2 tables 0 to 9                                 10      510    0 to 14.03    512.49      478.75
``u_core.u_update`` bim and sc                   2       103    23.1, 28.2    102.54      73.93
``u_core.u_predict.u_loop`` p2_index, p3_index   2       16     48.7, 48.8    15.86       5.28
``u_core.u_update.theta``                        1       8      4.27          7.96        7.07
``u_mbist.step2``                                1       8      0             8.29        7.82
``u_regport_core`` rdata, redirect_count         2       64     0             66.16       65.22
``u_regport_port`` cmd_addr, rdata_q (port_clk)  2       40     0             4.12        3.20
``u_tap`` bist_dr, fail_result, idcode_dr (tck)  3       62     0             3.32        1.93
Total                                            70      1,983                1,887.78    1,737.91
===============================================  ======  =====  ============  ==========  ===========

::

    register_duty: 70 groups of at least 8 flops under 50 % duty, predicted saving 1.738 mW

The predicted saving is 1.738 mW, against the 1.387 mW that the goal asks, so the workload would
fall to 41.849 mW, 0.351 mW under 42.2 mW. The history slices, the loop entries and the U2
tables give 1.573 mW of it. Loop entry 9 (duty 59.2%) and the aggregates are not picked.

The prediction leaves out some effects in both directions:

* The enables will be on more often than the duty counts. For the history slices and the U2
  registers, taking the write enables' share instead costs about 20 µW. The loop entries' enables
  were not measured.
* The clock tree's own saving is not counted. Its 139 buffers switch 1.07 mW into about 3,800
  clock pins, and a gated group's share of that net switches only when its gate is on.
* The load of each gate's clock pin on the tree, and the logic of the enables, are not counted.
* The gates of the port_clk and tck groups are costed at the core_clk rate, which overstates
  them.

Groups that are gated
~~~~~~~~~~~~~~~~~~~~~

A gate's enable must be on in every cycle in which any branch of the group's RTL assigns it, so a
group that 2.0's RTL assigns in every cycle gains nothing from a gate, whatever its duty. These
picked groups are gated:

* The 32 history slices, each behind a gate enabled by the P4 write at ``write_ptr[8:4]``, the R2
  write, the clear and the reset.
* All 16 loop entries. Entry 9 changes in 59.2% of this window's cycles and the rule does not pick
  it, but which entry is busy follows the program and the allocation victim, so every entry has
  the same gate.
* The U2 write registers of the ten tables, of the bimodal table and of the corrector, each group
  behind a gate enabled by its write and by the init sweep.
* ``u_regport_core.redirect_count``, enabled by a taken redirect and the reset.

These picked groups are not gated. The RTL of 2.0 assigns ``u_regport_core.rdata`` in every cycle
without a request, and ``theta``, ``p2_index`` and ``p3_index`` in every cycle, so their enables
would be always on. ``u_mbist.step2`` is assigned only in reset, at a start and while the two-port
sequencer runs, but its 8 flops would save 8 µW, too little for a gate and an enable path in the
BIST controller. The port_clk and tck groups are predicted to save 5 µW together, because their
clocks are 10 and 20 times slower than core_clk.

The gated groups hold 1,861 flops. By the method above they are predicted to save 1.697 mW: 471 µW
in the history slices, 641 µW in the loop entries (17 µW of it in entry 9), 479 µW in the U2
registers of the tables, 74 µW in those of the bimodal table and the corrector, and 33 µW in the
redirect count. That is 0.310 mW more than the 1.387 mW that the goal asks.

Not run
~~~~~~~

No RTL was changed and no gated layout was built, so the saving is a prediction from 2.0's power
table. The duty was measured at the workload only, not under BIST. The power of 2.1 will be the
figure of its own sign-off run.
