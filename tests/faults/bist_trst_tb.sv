// BIST result through the TAP after trst_n, with skew across the result flops
`timescale 1ns / 1ps

module bist_trst_tb;
  import bpu_pkg::*;

  localparam int DR_BITS = NUM_MACROS + 2;
  localparam logic [3:0] IR_BIST = 4'b1000;

  localparam realtime CORE_PERIOD_NS = 1.0;
  localparam realtime TCK_PERIOD_NS = 20.0;
  localparam realtime WATCHDOG_NS = 400000.0;
  localparam int READY_LIMIT = 300;
  localparam int POLL_LIMIT = 20;

  // planted fault, in the longest tagged table
  localparam int FAILING_MACRO = NUM_TAGGED - 1;
  localparam int STUCK_ROW = 21;
  localparam int STUCK_BIT = 37;

  // pins
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         port_clk = 0;
  logic         port_rst_n = 0;
  logic         tck = 0;
  logic         trst_n = 0;
  logic         fetch_req_ready;
  logic         fetch_rsp_valid;
  logic [1:0]   fetch_rsp_taken;
  logic [5:0]   fetch_rsp_ckpt;
  logic [191:0] fetch_rsp_meta;
  logic         upd_ready;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         tap_tms = 1;
  logic         tap_tdi = 0;
  logic         tap_tdo;
  logic [23:0]  scan_out;

  unst_bpu dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk),
    .port_rst_n      (port_rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .fetch_req_valid (1'b0),
    .fetch_req_addr  (48'b0),
    .fetch_req_ready (fetch_req_ready),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_taken (fetch_rsp_taken),
    .fetch_rsp_ckpt  (fetch_rsp_ckpt),
    .fetch_rsp_meta  (fetch_rsp_meta),
    .upd_valid       (1'b0),
    .upd_addr        (48'b0),
    .upd_meta        (192'b0),
    .upd_ckpt        (6'b0),
    .upd_br_valid    (2'b0),
    .upd_taken       (2'b0),
    .upd_redirect    (1'b0),
    .upd_ready       (upd_ready),
    .rp_req          (1'b0),
    .rp_we           (1'b0),
    .rp_addr         (8'b0),
    .rp_wdata        (32'b0),
    .rp_ack          (rp_ack),
    .rp_rdata        (rp_rdata),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (24'b0),
    .scan_out        (scan_out)
  );

  // Fixed phases keep every run alike. Core edges fall on whole and half ns, port_clk edges
  // 0.3 ns and tck edges 0.7 ns past a whole ns.
  initial begin
    #0.5;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #5.0 port_clk = ~port_clk;
  end

  initial begin
    #0.7;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // results
  string case_name = "setup";
  int passed = 0;
  int failed = 0;
  string problems [$];

  function automatic void problem(string text);
    problems.push_back(text);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("FAULT TEST FAIL %s: watchdog, still running at %0.1f ns", case_name, $realtime);
    $fatal(1, "bist_trst: watchdog");
  end

  // TAP pins and edges
  int      tck_edges = 0;
  int      forced_edges = 0;
  bit      force_on = 0;
  realtime pin_change_ns = 0;
  bit      tms_at_release = 0;

  always @(posedge tck) begin
    tck_edges++;
    if (force_on) forced_edges++;
  end

  always @(tap_tms or tap_tdi) pin_change_ns = $realtime;
  always @(posedge trst_n) tms_at_release = tap_tms;

  // TAP sequences, from Test-Logic-Reset or Run-Test/Idle to Run-Test/Idle
  bit tap_in_reset = 1;

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_steps(bit tms, int count);
    bit unused;
    repeat (count) tap_step(tms, 1'b0, unused);
  endtask

  task automatic tap_leave_reset();
    if (tap_in_reset) tap_steps(1'b0, 1);
    tap_in_reset = 0;
  endtask

  task automatic tap_shift_ir(logic [3:0] instruction);
    bit unused;
    tap_leave_reset();
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int k = 0; k < 4; k++) tap_step(k == 3, instruction[k], unused);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  task automatic tap_shift_dr(logic [DR_BITS-1:0] data_in, output logic [DR_BITS-1:0] data_out);
    bit tdo;
    tap_leave_reset();
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int k = 0; k < DR_BITS; k++) begin
      tap_step(k == DR_BITS - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  function automatic string describe(logic [DR_BITS-1:0] value);
    return $sformatf("%h (done %b, running %b, fail flags %b)", value, value[0], value[1], value[DR_BITS-1:2]);
  endfunction

  // power-up, all three resets
  task automatic power_up();
    int edges = 0;
    core_rst_n = 0;
    port_rst_n = 0;
    trst_n = 0;
    tap_tms = 1;
    tap_in_reset = 1;
    #30.1;
    trst_n = 1;
    port_rst_n = 1;
    #2.0;
    core_rst_n = 1;
    while (!(fetch_req_ready === 1'b1 && upd_ready === 1'b1) && edges <= READY_LIMIT) begin
      @(posedge core_clk);
      edges++;
    end
    if (edges > READY_LIMIT) problem($sformatf("ports not ready %0d core cycles after power-up", READY_LIMIT));
  endtask

  // a run with the planted fault, read until done
  task automatic failing_run(logic [DR_BITS-1:0] expected, output bit ready);
    logic [DR_BITS-1:0] value;
    logic [DR_BITS-1:0] start = '0;
    int polls = 0;
    ready = 0;
    start[0] = 1'b1;
    tap_shift_ir(IR_BIST);
    tap_shift_dr(start, value);
    do begin
      tap_shift_dr('0, value);
      polls++;
    end while (!(value[0] === 1'b1 && value[1] === 1'b0) && polls < POLL_LIMIT);
    if (value !== expected) begin
      problem($sformatf("after the run, before trst_n, BIST register reads %s, expected %s", describe(value),
                        describe(expected)));
    end else begin
      ready = 1;
    end
  endtask

  // flops of the TAP held at reset over the first edge
  typedef enum int {
    HOLD_NONE,
    HOLD_DONE_SEEN,
    HOLD_DONE_TAKEN,
    HOLD_FAIL_RESULT
  } hold_t;

  function automatic logic held_value(hold_t hold);
    case (hold)
      HOLD_DONE_SEEN: return dut.u_tap.done_seen;
      HOLD_DONE_TAKEN: return dut.u_tap.done_taken;
      HOLD_FAIL_RESULT: return dut.u_tap.fail_result[FAILING_MACRO];
      default: return 1'b0;
    endcase
  endfunction

  // Standard SystemVerilog has no force on one bit of a variable, so the whole vector is forced
  // to the run's flags with the planted bit at its reset value. The other bits take those same
  // values at edge n in any case. A force may not read an automatic variable, so this one is static.
  logic [NUM_MACROS-1:0] fail_held;

  // trst_n pulse, released before edge n with one flop kept in reset over that edge
  task automatic trst_pulse(hold_t hold, logic [NUM_MACROS-1:0] planted);
    realtime edge_before;
    realtime released_at;
    realtime edge_n;
    realtime edge_after;
    int edges_before;

    fail_held = planted;
    fail_held[FAILING_MACRO] = 1'b0;

    @(negedge tck);
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    #2.0;
    trst_n = 0;
    @(posedge tck);
    edge_before = $realtime;
    edges_before = tck_edges;

    #(TCK_PERIOD_NS - 3.0);
    trst_n = 1;
    released_at = $realtime;
    tap_in_reset = 1;

    #1.0;
    forced_edges = 0;
    force_on = 1;
    case (hold)
      HOLD_DONE_SEEN: force dut.u_tap.done_seen = 1'b0;
      HOLD_DONE_TAKEN: force dut.u_tap.done_taken = 1'b0;
      HOLD_FAIL_RESULT: force dut.u_tap.fail_result = fail_held;
      default: ;
    endcase

    @(posedge tck);
    edge_n = $realtime;
    #0.5;
    if (hold != HOLD_NONE && held_value(hold) !== 1'b0) problem($sformatf("%s not held at 0 over edge n", hold.name()));

    #1.5;
    case (hold)
      HOLD_DONE_SEEN: release dut.u_tap.done_seen;
      HOLD_DONE_TAKEN: release dut.u_tap.done_taken;
      HOLD_FAIL_RESULT: release dut.u_tap.fail_result;
      default: ;
    endcase
    force_on = 0;

    // A released variable keeps the forced value until the next edge assigns it.
    #0.5;
    if (hold != HOLD_NONE && held_value(hold) !== 1'b0) problem($sformatf("%s left 0 on its release, before edge n+1", hold.name()));

    @(posedge tck);
    edge_after = $realtime;

    // edges
    if (!(released_at > edge_before && released_at < edge_n && tck_edges == edges_before + 2)) begin
      problem($sformatf("trst_n rose at %0.1f ns, not between the edges at %0.1f and %0.1f ns", released_at,
                        edge_before, edge_n));
    end
    if (forced_edges != 1) problem($sformatf("the force spanned %0d tck edges, not edge n alone", forced_edges));
    if (tms_at_release !== 1'b1) problem("tap_tms low while trst_n rose");
    if (pin_change_ns > edge_before) begin
      problem($sformatf("tap_tms or tap_tdi changed at %0.1f ns, between the edges at %0.1f and %0.1f ns", pin_change_ns,
                        edge_before, edge_after));
    end
  endtask

  // one case
  task automatic run_case(string name, hold_t hold);
    logic [NUM_MACROS-1:0] planted = '0;
    logic [DR_BITS-1:0] expected = '0;
    logic [DR_BITS-1:0] value;
    bit ready;

    case_name = name;
    problems.delete();
    planted[FAILING_MACRO] = 1'b1;
    expected[0] = 1'b1;
    expected[DR_BITS-1:2] = planted;

    power_up();
    failing_run(expected, ready);
    if (ready) begin
      trst_pulse(hold, planted);
      tap_shift_ir(IR_BIST);
      tap_shift_dr('0, value);
    end

    if (problems.size() > 0) begin
      failed++;
      $display("FAULT TEST FAIL %s: %s", name, problems[0]);
      for (int k = 1; k < problems.size(); k++) $display("  also: %s", problems[k]);
    end else if (value !== expected) begin
      failed++;
      $display("FAULT TEST FAIL %s: after trst_n, BIST register reads %s, expected %s", name, describe(value),
               describe(expected));
    end else begin
      passed++;
      $display("FAULT TEST PASS %s", name);
    end
  endtask

  initial begin
    bpu_fault_pkg::stuck_instance = $sformatf("u_tage_t%0d", FAILING_MACRO);
    bpu_fault_pkg::stuck_row = STUCK_ROW;
    bpu_fault_pkg::stuck_bit = STUCK_BIT;
    bpu_fault_pkg::stuck_value = 1'b0;

    run_case("trst_plain", HOLD_NONE);
    run_case("trst_done_taken_late", HOLD_DONE_TAKEN);
    run_case("trst_fail_flag_late", HOLD_FAIL_RESULT);
    run_case("trst_done_seen_late", HOLD_DONE_SEEN);

    $display("FAULT TEST END bist_trst: %0d cases, %0d passed, %0d failed", passed + failed, passed, failed);
    $finish;
  end

endmodule
