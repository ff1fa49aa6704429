// March C- controller for every macro at core speed, started by the rising edge of a request level
// from the TAP unless a run is in progress. Two sequencers walk the elements side by side, one for all
// two-port macros (the read port leads the write port by one cycle at the same address) and one for
// the checkpoint macro. Each wrapper compares its own read data in the cycle after the read and keeps
// a sticky fail flag. The core is held for the whole run.
module bpu_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_request,
  output logic       start_acknowledge,

  output logic       bist_hold,
  output logic       bist_active_next,
  output logic       bist_clear,

  output logic       bist2_rd_en,
  output logic [6:0] bist2_rd_addr,
  output logic       bist2_wr_en,
  output logic [6:0] bist2_wr_addr,
  output logic       bist2_wr_value,
  output logic       bist2_cmp_en,
  output logic       bist2_expect,

  output logic       bist1_en,
  output logic       bist1_we,
  output logic [5:0] bist1_addr,
  output logic       bist1_wr_value,
  output logic       bist1_cmp_en,
  output logic       bist1_expect,

  output logic       running,
  output logic       done
);

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] ELEMENT_IDLE = 3'd6;
  localparam logic [7:0] TWO_PORT_LAST_STEP = 8'd128;
  localparam logic [5:0] CKPT_LAST_ROW = 6'd63;

  function automatic logic element_reads(logic [2:0] element);
    return element != 3'd0 && element < 3'd6;
  endfunction

  function automatic logic element_writes(logic [2:0] element);
    return element < 3'd5;
  endfunction

  function automatic logic element_down(logic [2:0] element);
    return element == 3'd3 || element == 3'd4;
  endfunction

  function automatic logic element_read_value(logic [2:0] element);
    return element == 3'd2 || element == 3'd4;
  endfunction

  function automatic logic element_write_value(logic [2:0] element);
    return element == 3'd1 || element == 3'd3;
  endfunction

  // start from the TAP
  logic request_sync;
  logic request_seen;
  logic start;
  logic finished;

  // The start synchronizer and its edge detector run through a core reset, so a request level left
  // over from before the reset is never taken for a new start.
  bpu_sync u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  // Starts are taken from the third edge after the core reset ends. A request raised while the
  // core is in reset can reach the controller on the edge that ends the reset, or one edge later
  // through a late synchronizer stage, and it must be dropped at every phase of tck.
  logic [1:0] start_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_armed <= 2'b00;
    end else begin
      start_armed <= {start_armed[0], 1'b1};
    end
  end

  assign start = request_sync && !request_seen && !running && start_armed[1];
  assign start_acknowledge = request_sync;

  // two-port sequencer state
  logic [2:0] element2;
  logic [7:0] step2;
  logic [6:0] address2;
  logic       expect2;

  // checkpoint sequencer state
  logic [2:0] element1;
  logic [5:0] row1;
  logic       write_phase1;
  logic       read_op1;
  logic       write_op1;
  logic [5:0] address1;
  logic       expect1;

  assign finished = element2 == ELEMENT_IDLE
                    && element1 == ELEMENT_IDLE
                    && !bist2_rd_en
                    && !bist2_wr_en
                    && !bist2_cmp_en
                    && !bist1_en
                    && !bist1_cmp_en;

  // run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= start;
      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
      end else if (running && finished) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign bist_hold = running;

  // Next state of running, for the copies in the RAM wrappers. Each copy then equals running in
  // every cycle, so the ports pass to BIST on the same edge as the core is held.
  assign bist_active_next = start || (running && !finished);

  // two-port sequencer, steps 0..128 per element, read at step s and write of step s-1's address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element2 <= ELEMENT_IDLE;
      step2 <= 8'd0;
    end else if (start) begin
      element2 <= 3'd0;
      step2 <= 8'd0;
    end else if (element2 != ELEMENT_IDLE) begin
      if (step2 == TWO_PORT_LAST_STEP) begin
        element2 <= element2 + 3'd1;
        step2 <= 8'd0;
      end else begin
        step2 <= step2 + 8'd1;
      end
    end
  end

  assign address2 = element_down(element2) ? ~step2[6:0] : step2[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist2_rd_en <= 1'b0;
      bist2_rd_addr <= 7'd0;
      bist2_wr_en <= 1'b0;
      bist2_wr_addr <= 7'd0;
      bist2_wr_value <= 1'b0;
      expect2 <= 1'b0;
      bist2_cmp_en <= 1'b0;
      bist2_expect <= 1'b0;
    end else begin
      bist2_rd_en <= element_reads(element2) && !step2[7];
      bist2_rd_addr <= address2;
      bist2_wr_en <= element_writes(element2) && step2 != 8'd0;
      bist2_wr_addr <= bist2_rd_addr;
      bist2_wr_value <= element_write_value(element2);
      expect2 <= element_read_value(element2);
      bist2_cmp_en <= bist2_rd_en;
      bist2_expect <= expect2;
    end
  end

  // checkpoint sequencer, a read and a write of each row in elements that do both
  assign read_op1 = element_reads(element1) && !write_phase1;
  assign write_op1 = element_writes(element1) && (write_phase1 || !element_reads(element1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element1 <= ELEMENT_IDLE;
      row1 <= 6'd0;
      write_phase1 <= 1'b0;
    end else if (start) begin
      element1 <= 3'd0;
      row1 <= 6'd0;
      write_phase1 <= 1'b0;
    end else if (element1 != ELEMENT_IDLE) begin
      if (read_op1 && element_writes(element1)) begin
        write_phase1 <= 1'b1;
      end else begin
        write_phase1 <= 1'b0;
        if (row1 == CKPT_LAST_ROW) begin
          element1 <= element1 + 3'd1;
          row1 <= 6'd0;
        end else begin
          row1 <= row1 + 6'd1;
        end
      end
    end
  end

  assign address1 = element_down(element1) ? ~row1 : row1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist1_en <= 1'b0;
      bist1_we <= 1'b0;
      bist1_addr <= 6'd0;
      bist1_wr_value <= 1'b0;
      expect1 <= 1'b0;
      bist1_cmp_en <= 1'b0;
      bist1_expect <= 1'b0;
    end else begin
      bist1_en <= read_op1 || write_op1;
      bist1_we <= write_op1;
      bist1_addr <= address1;
      bist1_wr_value <= element_write_value(element1);
      expect1 <= element_read_value(element1);
      bist1_cmp_en <= bist1_en && !bist1_we;
      bist1_expect <= expect1;
    end
  end

endmodule
