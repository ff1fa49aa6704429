// Four-state reset check of the control outputs, from an all-X start
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int OUTPUTS = 5;
  localparam real CORE_HALF = 1.1765 / 2.0;
  localparam real PORT_HALF = 5.0;
  localparam real TCK_HALF = 10.0;

  // Outputs are watched from this long after their reset pin falls, which
  // covers the cell models' clock-to-output delay.
  localparam real SETTLE = 0.1;

  // minimum edges during a reset, from the interface's reset rules
  localparam int CORE_RESET_EDGES = `CORE_EDGES;
  localparam int PORT_RESET_EDGES = `PORT_EDGES;

  // pins, all unknown at the start
  logic         core_clk;
  logic         core_rst_n;
  logic         port_clk;
  logic         port_rst_n;
  logic         tck;
  logic         trst_n;
  logic         fetch_req_valid;
  logic [47:0]  fetch_req_addr;
  logic         fetch_req_ready;
  logic         fetch_rsp_valid;
  logic [1:0]   fetch_rsp_taken;
  logic [5:0]   fetch_rsp_ckpt;
  logic [191:0] fetch_rsp_meta;
  logic         upd_valid;
  logic [47:0]  upd_addr;
  logic [191:0] upd_meta;
  logic [5:0]   upd_ckpt;
  logic [1:0]   upd_br_valid;
  logic [1:0]   upd_taken;
  logic         upd_redirect;
  logic         upd_ready;
  logic         rp_req;
  logic         rp_we;
  logic [7:0]   rp_addr;
  logic [31:0]  rp_wdata;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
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
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    core_clk = 0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    port_clk = 0;
    #0.3;
    forever #(PORT_HALF) port_clk = ~port_clk;
  end

  initial begin
    wait (clocks_on);
    tck = 0;
    #0.7;
    forever #(TCK_HALF) tck = ~tck;
  end

  // Watch: each output is watched from the assertion of the reset behind it
  // to the end, and every change to an unknown value counts.
  string names [OUTPUTS] = '{"fetch_req_ready", "fetch_rsp_valid", "upd_ready", "rp_ack", "tap_tdo"};
  logic values [OUTPUTS];
  bit armed [OUTPUTS];
  realtime armed_at [OUTPUTS];
  int unknowns [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  int rises [OUTPUTS];

  assign values[0] = fetch_req_ready;
  assign values[1] = fetch_rsp_valid;
  assign values[2] = upd_ready;
  assign values[3] = rp_ack;
  assign values[4] = tap_tdo;

  function automatic void look(int index);
    if (!armed[index]) begin
      return;
    end
    if ($isunknown(values[index])) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      last_unknown[index] = $realtime;
      unknowns[index]++;
    end
  endfunction

  function automatic void arm(int index);
    if (!armed[index]) begin
      armed[index] = 1;
      armed_at[index] = $realtime;
    end
    look(index);
  endfunction

  for (genvar index = 0; index < OUTPUTS; index++) begin : g_watch
    always @(values[index]) begin
      look(index);
      if (armed[index] && values[index] === 1'b1) begin
        rises[index]++;
      end
    end
  end

  // A change at the same time as the clock edge is seen after the edge.
  always @(posedge core_clk) begin
    #0.05;
    for (int index = 0; index < OUTPUTS; index++) begin
      look(index);
    end
  end

  // resets
  task automatic core_reset();
    core_rst_n = 0;
    #SETTLE;
    arm(0);
    arm(1);
    arm(2);
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic port_reset();
    port_rst_n = 0;
    #SETTLE;
    arm(3);
    repeat (PORT_RESET_EDGES) @(posedge port_clk);
    @(negedge port_clk);
    port_rst_n = 1;
  endtask

  task automatic tap_reset();
    tap_tms = 1;
    trst_n = 0;
    #SETTLE;
    arm(4);
    #5;
    trst_n = 1;
  endtask

  // TAP walk from Run-Test/Idle through eight Shift-DR cycles of IDCODE and
  // back, with tdi unknown
  localparam bit WALK_TMS [15] = '{0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0};

  task automatic tap_walk();
    foreach (WALK_TMS[step]) begin
      @(negedge tck);
      tap_tms = WALK_TMS[step];
    end
    @(negedge tck);
  endtask

  // register read with an unknown address
  task automatic register_read();
    @(negedge port_clk);
    rp_we = 0;
    rp_req = 1;
    for (int cycle = 0; cycle < 40 && rp_ack !== 1'b1; cycle++) begin
      @(negedge port_clk);
    end
    rp_req = 0;
    for (int cycle = 0; cycle < 40 && rp_ack !== 1'b0; cycle++) begin
      @(negedge port_clk);
    end
  endtask

  initial begin
    string label;
    int failed;

    if (!$value$plusargs("label=%s", label)) begin
      label = "design";
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      armed[index] = 0;
      unknowns[index] = 0;
      rises[index] = 0;
    end

    // Power-up: every pin unknown, then the resets with the valid inputs
    // low. Data inputs stay unknown throughout.
    #2;
    test_mode = 0;
    scan_en = 0;
    fetch_req_valid = 0;
    upd_valid = 0;
    rp_req = 0;
    tap_tms = 1;
    clocks_on = 1;
    fork
      core_reset();
      port_reset();
      tap_reset();
    join

    // sweep, a register read and a TAP walk
    fork
      repeat (200) @(posedge core_clk);
      register_read();
      tap_walk();
    join

    // each reset alone, the others running
    core_reset();
    repeat (160) @(posedge core_clk);
    port_reset();
    register_read();
    tap_reset();
    tap_walk();
    repeat (20) @(posedge core_clk);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!armed[index]) begin
        failed++;
        $display("xcheck %s: %-16s never watched  FAIL", label, names[index]);
      end else if (unknowns[index] != 0) begin
        failed++;
        $display("xcheck %s: %-16s seen unknown %0d times between %.3f and %.3f ns, watched from %.3f ns  FAIL",
                 label, names[index], unknowns[index], first_unknown[index], last_unknown[index], armed_at[index]);
      end else begin
        $display("xcheck %s: %-16s known from %.3f ns to %.3f ns, rose %0d times  PASS", label, names[index],
                 armed_at[index], $realtime, rises[index]);
      end
    end
    if (failed == 0) begin
      $display("xcheck %s: PASS, %0d control outputs known after reset", label, OUTPUTS);
    end else begin
      $display("xcheck %s: FAIL, %0d of %0d control outputs unknown after reset", label, failed, OUTPUTS);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
