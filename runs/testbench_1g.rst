Testbench at the 1 GHz core clock
=================================

The 1 GHz grade runs ``core_clk`` at 1000 ps, and release 1.2's testbench stopped fitting it in
two places. Its BIST register reads waited a fixed number of ``tck`` cycles that suited 1176 ps,
and at exactly 1, 10 and 20 ns the three clocks keep one phase for a whole run, so every crossing
is simulated at one point of the other clock's cycle. The testbench now derives the read window
from the two periods, takes ``+port_phase_ns`` beside ``+tck_phase_ns``, and the bench has two
more runs that repeat every test across clocks at other phases. Nothing else that it checks has
changed.

Every figure below comes from a run on the RTL and testbench of commit c97ddfd, which folded in
the 1.2 RTL and testbench, with release 1.2's bench lines and this change applied before it was
committed (``tb/unst_bpu_tb.sv`` and
``design.json`` with the SHA-256 prefixes ``de5fb39ca2a9`` and ``95f2a3f98f83``), unless its row
names another state.

The read window
---------------

``test=bist_read`` starts one run with a planted fault for each wait in a window, idles that many
``tck`` cycles in Run-Test/Idle and reads the BIST register. The window must hold reads on both
sides of the end of the run. In 1.2 it was 40 to 52 cycles, six either side of the first read that
shows done at 1176 ps (46). At 1000 ps the run ends seven ``tck`` cycles sooner, every read of that
window already shows done, and 1.2's testbench fails::

    BENCH FAIL reads after 40 to 52 tck cycles in Run-Test/Idle do not bracket the end of a failing run (at 53852.700 ns)

Done rises at the 779th ``core_clk`` edge after the start request (*Unst-BPU integration notes*,
section Running BIST): three edges to the first held cycle, the 6 x 129 = 774 cycles of March C-
and two to compare the last read. It then passes two ``tck`` flops and is taken with the flags at
the next edge, and a read captures three ``tck`` edges after its wait. The first read with done = 1
therefore follows a wait of 779 x ``core_clk`` / ``tck`` cycles, rounded up. The testbench computes
this from the periods of the run and reads six cycles either side of it, as 1.2 did.

==========  ==================  ==========  ===================
core_clk    First done, worked  Window      First done, simulated
==========  ==================  ==========  ===================
1176 ps     46                  40 to 52    46
1000 ps     39                  33 to 45    39
==========  ==================  ==========  ===================

At 1176 ps the window is 1.2's own. A synchronizer stage that resolves late adds at most one cycle,
well inside the six.

We went through the other constants and fixed delays that a period could reach, and none needed a
change:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Constant or delay
     - Why 1000 ps leaves it valid
   * - BIST hold of 902 to 918 cycles, sweep of 130 to 136 edges, start after 3 edges
     - Counted in ``core_clk`` cycles.
   * - Poll age that must read running, 40 to 600 cycles
     - A poll shows the running bit as the core had it at the poll's first ``tck`` edge, 20 ns
       after the age is taken. The run lasts about 776 cycles, so any age up to about 750 reads
       running.
   * - Second start at most 600 cycles into a run (``test=bist``)
     - Its shift takes 21 ``tck`` cycles, 420 core cycles at 1000 ps.
   * - ``rp_ack`` after 4 to 7 ``port_clk`` cycles, and low 1 to 3 cycles after the request
     - The core's part of the handshake is a few core cycles, under one ``port_clk`` cycle at
       either period. Every run measured 5 or 6, and 2.
   * - 12 back-to-back reads from a start
     - Each read takes 20 ``tck`` cycles, and done came in the third read (fourth at 1176 ps).
   * - Power-up, 20 core cycles and 25 ns in reset
     - At least three ``port_clk`` edges at every phase used, where the interface asks for two.
       ``trst_n`` needs no ``tck`` edge.
   * - Core resets of 17.9 to 31.3 ns
     - At least two ``core_clk`` edges, as the interface asks.
   * - TAP reset 0.6 ``tck`` cycles after a start (``test=bist``)
     - The request reaches the core three ``core_clk`` edges after it, within 4 ns.
   * - Watchdog of 60 us for each test
     - The longest test, ``bist_read``, takes 25.2 us (27.8 us at 1176 ps).

Phases
------

``+port_phase_ns`` moves ``port_clk`` as ``+tck_phase_ns`` moves ``tck``. Each is the delay before
that clock starts toggling. With the testbench's ``core_clk`` start, a ``tck`` edge falls
(phase + 0.25) mod 1 ns after a rising ``core_clk`` edge at 1000 ps, and so does a ``port_clk``
edge. A request into ``core_clk`` is latest when it changes just after a ``core_clk`` edge, because
it then waits almost a whole cycle for the next one. We chose the phases so that each crossing into
``core_clk`` is once at its latest, the starts spread over the ``tck`` and ``port_clk`` periods,
and no two edges of different clocks meet:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 28 36

   * - Runs
     - ``tck`` phase (ns)
     - ``port_clk`` phase (ns)
     - Edges after a rising ``core_clk`` edge
     - Chosen for
   * - The other ten runs
     - 2.7
     - 1.3
     - ``tck`` 0.95 ns, ``port_clk`` 0.55 ns
     - ``tck`` just before ``core_clk``, the defaults of 1.2, unchanged
   * - Seed 9
     - 9.8
     - 5.7
     - ``tck`` 0.05 ns, ``port_clk`` 0.95 ns
     - The BIST start request at its latest, and ``port_clk`` just before ``core_clk``
   * - Seed 10
     - 16.2
     - 8.8
     - ``tck`` 0.45 ns, ``port_clk`` 0.05 ns
     - The register-port request at its latest, and ``tck`` in the middle of a cycle

The phases start 2.7, 9.8 and 16.2 ns into the 20 ns of ``tck`` and 1.3, 5.7 and 8.8 ns into the
10 ns of ``port_clk``, and the closest edges of the two slow clocks are 0.9 ns apart (seed 9).
An edge that meets a ``core_clk`` edge exactly makes a race in the testbench, which samples the
core ports at the falling edge. In a trial with the ``port_clk`` edges on the falling ``core_clk``
edges (phase 3.25), ``test=regport`` lowered ``core_rst_n`` and sampled the handshake outputs in
the same instant, before they fell, and failed with ``handshake output active during core reset:
101``. Such phases are not used.

The crossings back from ``core_clk`` are set off by an edge of the slow clock, so the phase moves
them by less than one core cycle. At 1000 ps done rises 1.05 to 1.95 ns before the ``tck`` edge
that samples it, near its earliest. The start echo changes 1.05 to 1.95 ns after a ``tck`` edge and
running 2.05 to 2.95 ns after one, near their latest. ``rp_ack`` changes a few core cycles after the
``port_clk`` edge that registered the request, well before the next one. A first stage that
resolves late, which adds one edge in silicon, cannot happen in a simulation without delays.

Before choosing, we ran the chain of the crossing tests with ``test=bist`` among them at eight
``tck`` phases by seven ``port_clk`` phases at 1000 ps, in a Verilator build of the same sources
made as sign-off makes its own. Of the 56 runs 26 failed. Eight were the race above, at
``port_clk`` phase 3.25, and the other 18 failed in ``test=bist`` at every ``tck`` phase with an
edge 0.05 ns after a ``core_clk`` edge (0.8, 9.8 and 10.8), in its start given during a core reset
(below). Without ``test=bist`` the chain passed in all 20 runs at four such ``tck`` phases (0.8,
9.8, 10.8 and 15.8) and five ``port_clk`` phases.

Bench lines
-----------

Sign-off takes twelve runs at most, and 1.2 had twelve. ``test=fixed_lag`` and ``test=tap`` now
follow ``test=bad_tags`` in one run (seed 6). ``test=bad_tags`` runs exactly as before. The other
two start from their own power-ups later in the run and draw their traffic where the test before
left the generator, so their traffic differs from 1.2's while their checks do not. Neither of the
first two shifts an instruction, so the count of instruction shifts that ``test=tap`` requires
still comes from ``test=tap`` alone. ``test=bist`` keeps its own run for two reasons. Its start
during a core reset depends on where the reset falls against the clocks (below), and the BIST load
of the IR check names the run (``-D load=test=bist``). The two new runs chain ``resets``,
``regport``, ``bist_fault``, ``bist_resets``, ``bist_read``, ``bist_traffic`` and ``bist_hold`` at
the two new phases, with the phases first so that the run names, which sign-off cuts at 100
characters, keep them. The workload run stays first and unchanged. All twelve runs simulate in
10.1 s at 1000 ps and 10.9 s at 1176 ps (sign-off's ``rtl_simulation_s``), under the 40 s
allowed.

``make bench_1176`` (``checks/bench.mk``) runs the bench at 1176 ps. The sign-off command adds the
first clock's period to every run, so the target writes copies of ``design.json`` and the
configuration under ``build/bench_1176/`` with ``core_clk`` at 1.1765 ns and the copy's design line
pointing at the copied design file, and runs ``signoff run ... --only bench`` on them. The sign-off
command took the copies as they are. The target stops if the configuration has no design line to
change, as it did with the limits file given as the configuration::

    bench_1176: no design line in signoff/unst_bpu_1g.limits.toml to point at the copy  FAIL

Change against release 1.2
--------------------------

Release 1.2's testbench is the ``tb/`` of commit 1189e0b with that commit's ``eco/tb.patch``
applied. Its four files are equal to those of commit c97ddfd (``cmp``), so the change to ``tb/`` is
``git diff c97ddfd -- tb/``, and only ``tb/unst_bpu_tb.sv`` changes (blank context lines are shown
empty)::

    diff --git a/tb/unst_bpu_tb.sv b/tb/unst_bpu_tb.sv
    index 8b6532d..ff2a1ef 100644
    --- a/tb/unst_bpu_tb.sv
    +++ b/tb/unst_bpu_tb.sv
    @@ -25,6 +25,10 @@ module unst_bpu_tb;
       // the synchronizer and one for the running flag.
       localparam int BIST_START_EDGES = 3;

    +  // done rises at this core_clk edge after the start request, as the last read is compared two
    +  // cycles after March C- ends
    +  localparam int BIST_DONE_EDGES = BIST_START_EDGES + 6 * 129 + 2;
    +
       // run age at the start of a TAP poll that surely captures the running bit
       localparam int BIST_POLL_AGE_MIN = 40;
       localparam int BIST_POLL_AGE_MAX = 600;
    @@ -51,6 +55,7 @@ module unst_bpu_tb;
       real port_period_ns = 10.0;
       real tck_period_ns = 20.0;
       real tck_phase_ns = 2.7;
    +  real port_phase_ns = 1.3;
       real watchdog_ns = 60000.0;

       // pins
    @@ -144,12 +149,14 @@ module unst_bpu_tb;
         forever #(core_period_ns / 2.0) core_clk = ~core_clk;
       end

    +  // +port_phase_ns and +tck_phase_ns move port_clk and tck against core_clk, so a crossing can be
    +  // tried on either side of an edge
       initial begin
    -    #1.3;
    +    void'($value$plusargs("port_phase_ns=%f", port_phase_ns));
    +    #(port_phase_ns);
         forever #(port_period_ns / 2.0) port_clk = ~port_clk;
       end

    -  // +tck_phase_ns moves tck against core_clk, so a crossing can be tried on either side of an edge
       initial begin
         void'($value$plusargs("tck_phase_ns=%f", tck_phase_ns));
         #(tck_phase_ns);
    @@ -2457,10 +2464,18 @@ module unst_bpu_tb;

       // BIST register reads timed around the end of a run and straight after a start. Every read with
       // done = 1 must carry the flags of the run that has just ended.
    -  localparam int READ_IDLE_FIRST = 40;
    -  localparam int READ_IDLE_LAST = 52;
       localparam int READ_LIMIT = 12;

    +  // reads on each side of the first one expected to show done
    +  localparam int READ_IDLE_MARGIN = 6;
    +
    +  // Done reaches the TAP through two tck flops and is taken at the next edge, and a read captures
    +  // three tck edges after its wait in Run-Test/Idle. The first read with done = 1 therefore follows
    +  // the wait that ends on the first tck edge after done rises.
    +  function automatic int read_idle_done();
    +    return int'($ceil(BIST_DONE_EDGES * core_period_ns / tck_period_ns));
    +  endfunction
    +
       // from Select-DR-Scan through Capture-DR and Shift-DR to Update-DR
       task automatic bist_dr_scan(logic [15:0] data_in, output logic [15:0] data_out);
         bit tdo;
    @@ -2509,7 +2524,9 @@ module unst_bpu_tb;
         string read;
         int first_done = -1;
         int last_running = -1;
    -    for (int idle = READ_IDLE_FIRST; idle <= READ_IDLE_LAST; idle++) begin
    +    int idle_first = read_idle_done() - READ_IDLE_MARGIN;
    +    int idle_last = read_idle_done() + READ_IDLE_MARGIN;
    +    for (int idle = idle_first; idle <= idle_last; idle++) begin
           bist_read_start(1'b0);
           tap_steps(1'b0, idle);
           tap_steps(1'b1, 1);
    @@ -2527,9 +2544,10 @@ module unst_bpu_tb;
         end
         if (last_running < 0 || first_done < 0) begin
           fail($sformatf("reads after %0d to %0d tck cycles in Run-Test/Idle do not bracket the end of a %s",
    -                     READ_IDLE_FIRST, READ_IDLE_LAST, run));
    +                     idle_first, idle_last, run));
         end
    -    $display("INFO BIST %s: first read with done = 1 after %0d tck cycles in Run-Test/Idle", run, first_done);
    +    $display("INFO BIST %s: first read with done = 1 after %0d tck cycles in Run-Test/Idle, reads after %0d to %0d", run,
    +             first_done, idle_first, idle_last);
       endtask

       // A start left through Select-DR-Scan, so the first capture is two tck edges after the start,
    @@ -3125,6 +3143,8 @@ module unst_bpu_tb;
                  rp_rise_min, rp_rise_max, rp_fall_max);
         $display("INFO writes: %0d compared with the model, %0d sweep and %0d BIST writes checked", writes_checked,
                  sweep_writes_checked, bist_writes_checked);
    +    $display("INFO clocks: core_clk period %0.4f ns, port_clk phase %0.2f ns, tck phase %0.2f ns", core_period_ns,
    +             port_phase_ns, tck_phase_ns);
         if (error_count == 0) $display("BENCH PASS");
         else $display("BENCH FAIL %0d errors", error_count);
         $finish;

The bench lines against those of 1.2's design file, from ``diff -u`` of the ``plusargs`` lists of
``git show 1189e0b:eco/design.json`` and ``design.json``::

    --- release 1.2 (eco/design.json of 1189e0b)
    +++ design.json
    @@ -4,11 +4,11 @@
        "+test=random +seed=2 +mix=stress +alloc_toggle=1",
        "+test=resets +seed=3",
        "+test=regport +seed=4",
    -   "+test=tap",
        "+test=bist",
        "+test=bist_fault+bist_resets+bist_read",
        "+test=bist_traffic+bist_hold +seed=5",
    -   "+test=bad_tags +seed=6",
    -   "+test=fixed_lag +seed=7",
    -   "+test=controls+alloc_disable +seed=8"
    +   "+test=bad_tags+fixed_lag+tap +seed=6",
    +   "+test=controls+alloc_disable +seed=8",
    +   "+tck_phase_ns=9.8 +port_phase_ns=5.7 +test=resets+regport+bist_fault+bist_resets+bist_read+bist_traffic+bist_hold +seed=9",
    +   "+tck_phase_ns=16.2 +port_phase_ns=8.8 +test=resets+regport+bist_fault+bist_resets+bist_read+bist_traffic+bist_hold +seed=10"
       ]

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Command
     - Result
   * - Bench at 1000 ps
     - ``signoff run signoff/unst_bpu_1g.toml --only design,bench --out
       build/signoff_runs/bench_1000 -j 4``
     - Design 14 of 14 and bench 17 of 17 items, all 12 runs pass. The first read with done = 1
       follows 39 cycles in all three runs that read it.
   * - Bench at 1176 ps
     - ``make bench_1176``
     - Bench 17 of 17 items, all 12 runs pass. The first read with done = 1 follows 46 cycles in
       all three.
   * - Mutants at 1000 ps
     - ``signoff run signoff/unst_bpu_1g.toml --only mutants,coverage --out
       build/signoff_runs/mutants_1000 -j 4``
     - 30 of 30 caught (bar 26) and 20 of 20 in control logic (bar 14), one more proved
       equivalent
   * - Coverage at 1000 ps
     - The same run
     - Lines 708 of 708 (100%), branches 343 of 343 (100%), bar 90%
   * - 1.2's testbench at 1000 ps
     - ``signoff run signoff/unst_bpu_1g.toml --only design,bench --out
       build/signoff_runs/bench_1000_tb12 -j 4``, on the testbench of commit c97ddfd with no change
     - 11 of 12 runs pass. ``test=bist_fault+bist_resets+bist_read`` fails with the line quoted
       above.

Release 1.2 had 30 of 30, 20 of 20 and 100% of lines and branches, so nothing moved, and there is
no survivor. The workload figures at 1000 ps equal 1.2's, with fetch and update rates of 100%, a
response latency of 4 cycles and a redirect restart of 3. The seed 9 run also passed in the
simulator named in ``tools/``, in four states, with the file list of the ``NUM_TAGGED`` runs.
That run had 1.1's bench lines, without ``+alloc_toggle=1`` and ``test=alloc_disable``. The
CI steps run in a clean clone of commit 4468c4d, which has 1.2's bench lines and testbench, failed
the same run with the same line.

With this change the testbench is locked for the rest of release 2.0. Tests added later go into
files of their own.

Not checked and open
--------------------

* ``test=bist`` gives a start while the core is in reset and lets the pin rise about one core cycle
  after the request. The synchronized request can then reach the BIST controller on the edge at
  which the core leaves reset, and a run starts. The test then fails with ``fetch_req_ready never
  rose after core reset``, at ``tck`` phases 0.8, 9.8 and 10.8 at 1000 ps and at 1176 ps when it
  follows ``test=tap``. A copy with the reset held three core cycles longer passed in all of these
  cases. The test therefore runs only at the default phase, and it was not changed here.
* Done and ``rp_ack`` never change just after the edge that samples them, at 1000 ps or 1176 ps,
  so their latest case is not simulated, and a late synchronizer stage is not simulated at all
  (above).
* In ``test=regport`` the six reads with a core reset a few core cycles after the request all
  returned the data from after the reset, in every run at both periods and in 1.2's testbench at
  1000 ps. The outcome with the data from before is accepted and never seen.
* Gate-level simulation of the new runs was not made, since it needs the 1 GHz netlists.
* The testbench's own default period, used when no ``+period_ns`` is given, is still 1.1765 ns.
