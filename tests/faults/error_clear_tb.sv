// Protocol error and error clear meeting in one core cycle
`timescale 1ns / 1ps

module error_clear_tb;
  import bpu_pkg::*;

  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h08;
  localparam logic [31:0] CONTROL_CLEAR = 32'h7;
  localparam logic [31:0] CONTROL_KEEP = 32'h3;

  localparam realtime WATCHDOG_NS = 100000.0;
  localparam int READY_LIMIT = 300;
  localparam int ACK_LIMIT = 40;

  // Updates trail responses by this many answered blocks, so a live tag newer than the oldest is
  // always at hand for the wrong-tag update.
  localparam int ANSWERED_MIN = 4;

  // pins
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         port_clk = 0;
  logic         port_rst_n = 0;
  logic         tck = 0;
  logic         trst_n = 0;
  logic         fetch_req_valid = 0;
  logic [47:0]  fetch_req_addr = '0;
  logic         fetch_req_ready;
  logic         fetch_rsp_valid;
  logic [1:0]   fetch_rsp_taken;
  logic [5:0]   fetch_rsp_ckpt;
  logic [191:0] fetch_rsp_meta;
  logic         upd_valid = 0;
  logic [47:0]  upd_addr = '0;
  logic [191:0] upd_meta = '0;
  logic [5:0]   upd_ckpt = '0;
  logic [1:0]   upd_br_valid = '0;
  logic [1:0]   upd_taken = '0;
  logic         upd_redirect = 0;
  logic         upd_ready;
  logic         rp_req = 0;
  logic         rp_we = 0;
  logic [7:0]   rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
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
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_ready (fetch_req_ready),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_taken (fetch_rsp_taken),
    .fetch_rsp_ckpt  (fetch_rsp_ckpt),
    .fetch_rsp_meta  (fetch_rsp_meta),
    .upd_valid       (upd_valid),
    .upd_addr        (upd_addr),
    .upd_meta        (upd_meta),
    .upd_ckpt        (upd_ckpt),
    .upd_br_valid    (upd_br_valid),
    .upd_taken       (upd_taken),
    .upd_redirect    (upd_redirect),
    .upd_ready       (upd_ready),
    .rp_req          (rp_req),
    .rp_we           (rp_we),
    .rp_addr         (rp_addr),
    .rp_wdata        (rp_wdata),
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
  // 0.3 ns and tck edges 0.7 ns past a whole ns, so no two clocks share an edge.
  initial begin
    #0.5;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #5.0 port_clk = ~port_clk;
  end

  initial begin
    #0.7;
    forever #10.0 tck = ~tck;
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
    $fatal(1, "error_clear: watchdog");
  end

  // core cycles
  // A cycle is numbered from the rising edge that starts it. The monitor samples at the edge
  // that ends it, before the design's registers change.
  longint cycle = 0;

  // blocks in flight
  typedef struct {
    logic [47:0]  addr;
    logic [5:0]   ckpt;
    logic [1:0]   taken;
    logic [191:0] meta;
  } block_t;

  logic [47:0] requested [$];
  block_t      answered [$];
  logic [47:0] next_addr = 48'h0000_4000_0000;
  logic [5:0]  next_tag = '0;
  bit          fetch_on = 0;
  bit          update_on = 0;

  // the wrong-tag update
  longint bad_u0 = -1;
  bit     bad_offered = 0;
  longint bad_taken_cycle = -1;
  bit     bad_missing = 0;

  // request synchronizer as seen by the monitor
  bit     watching = 0;
  longint stage1_cycle = -1;
  longint req_sync_cycle = -1;
  longint access_cycle = -1;
  int     access_count = 0;

  // drive
  always @(negedge core_clk) begin
    fetch_req_valid = fetch_on;
    fetch_req_addr = next_addr;

    bad_offered = 0;
    if (update_on && answered.size() >= ANSWERED_MIN) begin
      upd_valid = 1;
      upd_addr = answered[0].addr;
      upd_meta = answered[0].meta;
      upd_ckpt = answered[0].ckpt;
      upd_br_valid = 2'b11;
      upd_taken = answered[0].taken;
      if (cycle == bad_u0) begin
        upd_ckpt = answered[1].ckpt;
        bad_offered = 1;
      end
    end else begin
      upd_valid = 0;
      if (cycle == bad_u0) bad_missing = 1;
    end
  end

  // monitor
  always @(posedge core_clk) begin
    if (fetch_req_valid && fetch_req_ready) begin
      requested.push_back(fetch_req_addr);
      next_addr = next_addr + 48'h40;
    end

    if (fetch_rsp_valid) begin
      block_t block;
      if (requested.size() == 0) begin
        problem($sformatf("response in cycle %0d with no request outstanding", cycle));
      end else begin
        block.addr = requested.pop_front();
        block.ckpt = fetch_rsp_ckpt;
        block.taken = fetch_rsp_taken;
        block.meta = fetch_rsp_meta;
        if (fetch_rsp_ckpt !== next_tag) begin
          problem($sformatf("response in cycle %0d carries tag %0d, expected %0d", cycle, fetch_rsp_ckpt, next_tag));
        end
        next_tag = next_tag + 6'd1;
        answered.push_back(block);
      end
    end

    if (upd_valid && upd_ready) begin
      void'(answered.pop_front());
      if (bad_offered) bad_taken_cycle = cycle;
    end

    if (watching) begin
      if (dut.u_regport_core.u_req_sync.stage1 === 1'b1 && stage1_cycle < 0) stage1_cycle = cycle;
      if (dut.u_regport_core.req_sync === 1'b1 && req_sync_cycle < 0) req_sync_cycle = cycle;
      if (dut.u_regport_core.access === 1'b1) begin
        access_count++;
        if (access_cycle < 0) access_cycle = cycle;
      end
    end

    cycle++;
  end

  // resets
  task automatic wait_ready();
    int edges = 0;
    while (!(fetch_req_ready === 1'b1 && upd_ready === 1'b1)) begin
      @(posedge core_clk);
      edges++;
      if (edges > READY_LIMIT) begin
        problem($sformatf("ports not ready %0d core cycles after the reset", READY_LIMIT));
        return;
      end
    end
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    #0.2;
    core_rst_n = 0;
    repeat (4) @(posedge core_clk);
    requested.delete();
    answered.delete();
    next_tag = '0;
    @(negedge core_clk);
    #0.2;
    core_rst_n = 1;
    wait_ready();
  endtask

  task automatic power_up();
    core_rst_n = 0;
    port_rst_n = 0;
    trst_n = 0;
    tap_tms = 1;
    #30.1;
    trst_n = 1;
    port_rst_n = 1;
    #2.0;
    core_rst_n = 1;
    wait_ready();
  endtask

  // register port
  task automatic rp_raise(bit write, logic [7:0] addr, logic [31:0] data, output longint raised);
    int edges = 0;
    while (rp_ack !== 1'b0 && edges < ACK_LIMIT) begin
      @(negedge port_clk);
      edges++;
    end

    // A few idle port cycles let the core side drop its last acknowledge, so every request
    // crosses with the same latency.
    repeat (3) @(negedge port_clk);
    rp_we = write;
    rp_addr = addr;
    rp_wdata = data;
    rp_req = 1;
    raised = cycle;
    stage1_cycle = -1;
    req_sync_cycle = -1;
    access_cycle = -1;
    access_count = 0;
    watching = 1;
  endtask

  task automatic rp_finish(output logic [31:0] value, output bit acknowledged);
    int edges = 0;
    acknowledged = 0;
    value = 'x;
    while (edges < ACK_LIMIT) begin
      @(negedge port_clk);
      edges++;
      if (rp_ack === 1'b1) begin
        acknowledged = 1;
        value = rp_rdata;
        break;
      end
    end
    rp_req = 0;
    edges = 0;
    while (rp_ack !== 1'b0 && edges < ACK_LIMIT) begin
      @(negedge port_clk);
      edges++;
    end
    watching = 0;
  endtask

  task automatic read_status(output logic [31:0] value);
    longint raised;
    bit acknowledged;
    rp_raise(1'b0, REG_STATUS, '0, raised);
    rp_finish(value, acknowledged);
    if (!acknowledged) problem("STATUS read never acknowledged");
  endtask

  // one case
  // offset is the wrong-tag update's U1 cycle less the access cycle of the CONTROL write.
  task automatic run_case(string name, int offset, logic [31:0] control, bit expected);
    logic [31:0] value;
    longint raised;
    longint latency;
    longint aimed_access;
    bit acknowledged;

    case_name = name;
    problems.delete();
    bad_u0 = -1;
    bad_taken_cycle = -1;
    bad_missing = 0;
    core_reset();

    // clean start, and the crossing latency of the request
    rp_raise(1'b0, REG_STATUS, '0, raised);
    rp_finish(value, acknowledged);
    latency = stage1_cycle - raised;
    if (!acknowledged) begin
      problem("STATUS read before the case never acknowledged");
    end else if (value[0] !== 1'b0) begin
      problem($sformatf("STATUS reads %h before the case, expected bit 0 clear", value));
    end
    if (stage1_cycle < 0 || req_sync_cycle != stage1_cycle + 1 || access_cycle != req_sync_cycle || access_count != 1) begin
      problem($sformatf("STATUS read: stage1 high from cycle %0d, req_sync from %0d, access in %0d (%0d cycles)",
                        stage1_cycle, req_sync_cycle, access_cycle, access_count));
    end

    // traffic
    fetch_on = 1;
    update_on = 1;
    repeat (20) @(posedge core_clk);

    // the CONTROL write, with the wrong-tag update placed against its access cycle
    rp_raise(1'b1, REG_CONTROL, control, raised);
    aimed_access = raised + latency + 1;
    bad_u0 = aimed_access + offset - 1;
    rp_finish(value, acknowledged);
    while (cycle <= bad_u0 + 4) @(posedge core_clk);

    fetch_on = 0;
    repeat (8) @(posedge core_clk);
    update_on = 0;
    repeat (8) @(posedge core_clk);

    if (!acknowledged) problem("CONTROL write never acknowledged");
    if (stage1_cycle != aimed_access - 1 || req_sync_cycle != aimed_access) begin
      problem($sformatf("CONTROL write: stage1 high from cycle %0d and req_sync from %0d, aimed at %0d and %0d",
                        stage1_cycle, req_sync_cycle, aimed_access - 1, aimed_access));
    end
    if (access_cycle != aimed_access || access_count != 1) begin
      problem($sformatf("CONTROL write: access in cycle %0d (%0d cycles), aimed at %0d", access_cycle, access_count,
                        aimed_access));
    end
    if (bad_missing) problem($sformatf("no update to offer in cycle %0d", bad_u0));
    if (bad_taken_cycle != bad_u0) begin
      problem($sformatf("wrong-tag update accepted in cycle %0d, aimed at %0d", bad_taken_cycle, bad_u0));
    end

    // result
    read_status(value);
    if (problems.size() > 0) begin
      failed++;
      $display("FAULT TEST FAIL %s: %s", name, problems[0]);
      for (int k = 1; k < problems.size(); k++) $display("  also: %s", problems[k]);
    end else if (value[0] !== expected) begin
      failed++;
      $display("FAULT TEST FAIL %s: STATUS reads %h with error bit %b, expected %b (wrong-tag U1 in cycle %0d, CONTROL write of %h made in cycle %0d)",
               name, value, value[0], expected, bad_u0 + 1, control, aimed_access);
    end else begin
      passed++;
      $display("FAULT TEST PASS %s", name);
    end
  endtask

  // cases
  // Each offset runs twice. With the clear bit the error must survive only if it is set in the
  // access cycle or later. Without it the error must always stay, which shows that the aimed
  // update is what sets it.
  typedef struct {
    string name;
    int    offset;
  } offset_t;

  offset_t offsets [6] = '{
    '{"u1_3_before", -3},
    '{"u1_2_before", -2},
    '{"u1_1_before", -1},
    '{"u1_same_cycle", 0},
    '{"u1_1_after", 1},
    '{"u1_2_after", 2}
  };

  initial begin
    power_up();
    foreach (offsets[k]) begin
      run_case({"clear_", offsets[k].name}, offsets[k].offset, CONTROL_CLEAR, offsets[k].offset >= 0);
    end
    foreach (offsets[k]) begin
      run_case({"no_clear_", offsets[k].name}, offsets[k].offset, CONTROL_KEEP, 1'b1);
    end

    $display("FAULT TEST END error_clear: %0d cases, %0d passed, %0d failed", passed + failed, passed, failed);
    $finish;
  end

endmodule
