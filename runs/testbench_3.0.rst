Testbench for the eight-table derivative
========================================

The ID register and the IDCODE now follow the number of tagged tables. The specification gives the
rule (*Unst-BPU specification*, sections Test access port and Register map, and *Unst-BPU
interface*, the register table). The ID register reads {16'h4250, N, 8'h02}, with N as its
configuration byte, and the IDCODE is {4'h2, 16'hB5D0 + (10 - N), 11'h000, 1'b1}. At ten tables
both keep the values of release 2.1, 0x4250_0A02 and 32'h2B5D_0001. At eight they are 0x4250_0802
and 32'h2B5D_2001.

Release 2.1's testbench held the ten-table values as constants, so at eight its register checks
and TAP checks failed in most bench lines. It now computes both from ``NUM_TAGGED``, which it
already takes from the package, by the specification's rule. The rule is written out in the
testbench and does not read the package's identity constants, so an RTL that gets the identity
wrong still fails. Nothing else that the testbench checks has changed.

Change
------

The testbench against release 2.1's (``git diff e8aa7da -- tb/``)::

    diff --git a/tb/unst_bpu_tb.sv b/tb/unst_bpu_tb.sv
    index ff2a1ef..50c6ce5 100644
    --- a/tb/unst_bpu_tb.sv
    +++ b/tb/unst_bpu_tb.sv
    @@ -7,8 +7,9 @@ module unst_bpu_tb;
     
       localparam int NUM_TAGGED = bpu_pkg::NUM_TAGGED;
       localparam int NUM_MACROS = NUM_TAGGED + 4;
    -  localparam logic [31:0] BPU_ID = 32'h4250_0A02;
    -  localparam logic [31:0] IDCODE = 32'h2B5D_0001;
    +  // identity by the table count, as the specification gives it
    +  localparam logic [31:0] BPU_ID = {16'h4250, 8'(NUM_TAGGED), 8'h02};
    +  localparam logic [31:0] IDCODE = {4'h2, 16'hB5D0 + 16'(10 - NUM_TAGGED), 11'h000, 1'b1};
     
       // ready must stay low for the synchronizer and the 128-row sweep after a core reset
       localparam int SWEEP_EDGES_MIN = 130;

Runs
----

All runs were made on commit 9006991 with this change applied and not yet committed
(``tb/unst_bpu_tb.sv`` with the SHA-256 prefix ``ef886b41a40e``). The bench lines ran under the
sign-off command, which runs them in Verilator and passes ``BPU_NUM_TAGGED=8`` from the
derivative's design description to the RTL and the bench.

=====  ===================  ===============  ===================
N      Checks run           Checks passed    Bench lines passed
=====  ===================  ===============  ===================
10     lock, design, bench  3 of 3           12 of 12
8      design, bench        2 of 2           12 of 12
=====  ===================  ===============  ===================

The verdict of both is SIGNOFF PARTIAL, as for any run limited by ``--only``.

At ten::

    signoff run signoff/unst_bpu_1g.toml --only lock,design,bench --out build/tb_identity/t10 -j 4

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 25 s
    PASS  bench        17 of 17 items passed, 118 s

At eight, with the ten-table grade's bump file, since the derivative has none yet and the bench
does not read it::

    signoff run signoff/unst_bpu_t8.toml --only design,bench --out build/tb_identity/t8 -j 4 \
        -D bumps=signoff/unst_bpu_1g.bumps.toml

    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        17 of 17 items passed, 122 s

Every one of the 12 lines reads ``BENCH PASS`` in both reports. At eight the BIST fault lines flag
the bimodal table as macro 8 and the first corrector table as macro 9, so the bench did run at
eight tables, and the BIST run ends at 2,753 ns against 2,913 ns at ten.

The lock check passed at ten. It holds two locked files, and the testbench is not one of them, so
it does not see this change.

Identity checks on a wrong RTL
------------------------------

``make identity_failures`` copies ``rtl/`` into ``build/identity_failures/rtl``, sets ``BPU_ID``
and ``TAP_IDCODE`` in the copy's package to 2.1's literals and runs the bench on it at eight tables
in the simulator. It takes the workload line, which reads the ID register, and the line with
``test=tap`` from ``design.json``. It passes only when each run fails on the identity checks
alone, and fails when a run passes, stops without a ``BENCH FAIL`` line or fails on any other
check::

    check_failures: ID register of ten tables at eight: identity: test=workload,seed=1: BENCH FAIL register 00 against the model reads 42500a02, expected 42500802 (at 5661.300 ns)  PASS
    check_failures: IDCODE of ten tables at eight: identity: test=bad_tags+fixed_lag+tap,seed=6: BENCH FAIL IDCODE 2b5d0001 after trst_n, expected 2b5d2001 (at 31752.700 ns)  PASS
    identity_failures: PASS, the ID register and the IDCODE checks failed on the ten-table identity

The TAP line failed 11 times, on all seven IDCODE compares of ``test=tap`` and on four reads of the
ID register, and on nothing else. The target itself was seen to fail twice. With the eight-table literals in the
copy the bench passes::

    make identity_failures "IDENTITY_ID=32'h4250_0802" "IDENTITY_IDCODE=32'h2B5D_2001" \
        IDENTITY_DIR=build/identity_failures_control

    check_failures: ID register of ten tables at eight: the check passed  FAIL

With 0x4250_0803 in the ID register the failure is not the expected one::

    make identity_failures "IDENTITY_ID=32'h4250_0803" IDENTITY_DIR=build/identity_failures_control

    identity: test=workload,seed=1: failed on another check, BENCH FAIL register 00 against the model reads 42500803, expected 42500802 (at 5661.300 ns)  FAIL
    check_failures: ID register of ten tables at eight: failed without the expected line  FAIL

Not run
-------

Only the lock, design and bench checks ran. Coverage, mutants, gate-level simulation, the layout
and every other sign-off check were not run at either count, and neither was ``make ci``. The
bench at nine tables did not run under the sign-off command. The wrong-identity RTL ran in the
project's simulator on two lines, not in Verilator and not on the other ten lines.
