// Scan flush through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 24;
  localparam int HEADER = 8;
  localparam int INDEX_BITS = 5;
  localparam int WALK_AT = HEADER + 2 * INDEX_BITS + 2;
  localparam int TAIL = 24;

  // pins
  logic         shift_clk = 0;
  logic         core_rst_n = 1;
  logic         port_rst_n = 1;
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
  logic         test_mode = 1;
  logic         scan_en = 1;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  // Shift runs core_clk and port_clk from one source, and the TAP stays in
  // reset with tck idle.
  unst_bpu dut (
    .core_clk        (shift_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (shift_clk),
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

  always #5 shift_clk = ~shift_clk;

  // Stream into chain c at shift cycle t: 0011 0101, the chain number as
  // 01 or 10 pairs (most significant bit first), 00, then a walking one
  // and zeros to the end. No two chains carry the same stream.
  function automatic logic stream(int chain, int t);
    if (t < HEADER) begin
      return 8'b0011_0101 >> (HEADER - 1 - t);
    end
    if (t < HEADER + 2 * INDEX_BITS) begin
      int bit_index = INDEX_BITS - 1 - (t - HEADER) / 2;
      logic value = chain[bit_index];
      return ((t - HEADER) % 2 == 0) ? value : ~value;
    end
    return t == WALK_AT;
  endfunction

  // chain table: chain, flops, lockup latches, inverted
  int flops [CHAINS];
  int lockups [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string table_name;
    int table_file;
    int fields;
    int chain;
    int chain_flops;
    int chain_lockups;
    int chain_inverted;
    int read_count;
    int longest;
    int cycles;
    int failed;
    logic expected;
    logic seen;

    if (!$value$plusargs("chains=%s", table_name)) begin
      $fatal(1, "scan_flush: no +chains=FILE");
    end
    table_file = $fopen(table_name, "r");
    if (table_file == 0) begin
      $fatal(1, "scan_flush: cannot open %s", table_name);
    end
    for (int c = 0; c < CHAINS; c++) begin
      flops[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end
    read_count = 0;
    while (!$feof(table_file)) begin
      fields = $fscanf(table_file, "%d %d %d %d\n", chain, chain_flops, chain_lockups, chain_inverted);
      if (fields != 4) begin
        break;
      end
      if (chain < 0 || chain >= CHAINS || flops[chain] != 0) begin
        $fatal(1, "scan_flush: bad or repeated chain %0d in %s", chain, table_name);
      end
      flops[chain] = chain_flops;
      lockups[chain] = chain_lockups;
      inverted[chain] = chain_inverted;
      read_count++;
    end
    $fclose(table_file);
    if (read_count != CHAINS) begin
      $fatal(1, "scan_flush: %s holds %0d chains, not %0d", table_name, read_count, CHAINS);
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (flops[c] > longest) ? flops[c] : longest;
    end
    cycles = longest + WALK_AT + TAIL;

    // Inputs change on the falling edge. After rising edge t the last flop
    // of a chain of n flops holds stream(t - n + 1), once per flop inverted.
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream(c, t);
      end
      @(posedge shift_clk);
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= flops[c] - 1) begin
          expected = stream(c, t - flops[c] + 1) ^ inverted[c][0];
          seen = scan_out[c];
          if (seen !== expected) begin
            if (mismatches[c] == 0) begin
              first_mismatch[c] = t;
            end
            mismatches[c]++;
          end
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        $display("scan_flush: chain %2d  %4d flops  %0d lockups  %s  %0d cycles compared  PASS", c, flops[c],
                 lockups[c], inverted[c] ? "inverting" : "true     ", cycles - flops[c] + 1);
      end else begin
        failed++;
        $display("scan_flush: chain %2d  %4d flops  %0d lockups  %s  %0d of %0d cycles differ, first at cycle %0d  FAIL",
                 c, flops[c], lockups[c], inverted[c] ? "inverting" : "true     ", mismatches[c],
                 cycles - flops[c] + 1, first_mismatch[c]);
      end
    end
    if (failed == 0) begin
      $display("scan_flush: PASS, %0d chains flushed in %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("scan_flush: FAIL, %0d of %0d chains", failed, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
