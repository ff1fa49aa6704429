// Global history buffer, path history and the folded histories of every table.
// When block n is accepted each fold takes in the bit of block n-4 and drops the
// bit that falls out of its length. Both bits are read from the buffer one cycle
// ahead into flops, so the acceptance update is only a rotate, two XORs and the
// restore mux. A redirect restores pointers, path history and folds from the
// checkpoint macro in R2 and writes the resolved bit of the redirecting block.
module bpu_history
  import bpu_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_se,
  input  logic                                         hold,

  // acceptance in P0
  input  logic                                         accept,
  input  logic                                         path_bit,

  // response in P4
  input  logic                                         rsp_valid,
  input  logic                                         rsp_bit,

  // redirect
  input  logic                                         restart,
  input  logic                                         recover,
  input  logic                                         resolved_bit,
  // bits above the checkpoint map are written as zero and not read back
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CKPT_WIDTH-1:0]                        ckpt_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                                         restore_stage,

  // state seen by the P1 block
  output logic [CKPT_WIDTH-1:0]                        ckpt_wr_data,
  output logic [NUM_TAGGED-1:0][INDEX_FOLD_BITS-1:0]   index_fold,
  output logic [NUM_TAGGED-1:0][TAG_FOLD_BITS-1:0]     tag_fold,
  output logic [SC_FOLD_BITS-1:0]                      sc_fold,
  output logic [PATH_BITS-1:0]                         path
);

  // Every tagged table length, then the corrector table 1 length
  localparam int NUM_LENGTHS = NUM_TAGGED + 1;

  // F starts at S - 5, so the first block takes in GH[508], a zero from before reset
  localparam logic [PTR_BITS-1:0] FOLD_PTR_RESET = 9'd507;

  localparam int CKPT_USED_BITS = CKPT_FOLDS_LSB + NUM_TAGGED * CKPT_TABLE_STRIDE;

  function automatic int fold_length(int k);
    if (k < NUM_TAGGED) begin
      return HIST_LEN[k];
    end
    return SC_HIST_LEN;
  endfunction

  // result[j] = value[j + offset], indexes modulo the buffer size
  function automatic logic [GHIST_BITS-1:0] rotate_down(logic [GHIST_BITS-1:0] value, int offset);
    logic [GHIST_BITS-1:0] result;
    for (int j = 0; j < GHIST_BITS; j++) begin
      result[j] = value[(j + offset) % GHIST_BITS];
    end
    return result;
  endfunction

  logic                      clear;
  logic [GHIST_BITS-1:0]     gh;
  logic [PTR_BITS-1:0]       seq_ptr;
  logic [PTR_BITS-1:0]       write_ptr;
  logic [PTR_BITS-1:0]       fold_ptr;
  logic [PENDING_BITS-1:0]   pending;
  logic                      restore_q;
  logic                      restore_bit_q;
  logic                      enter_q;
  logic [NUM_LENGTHS-1:0]    drop_q;
  logic [2:0]                lag;

  assign clear = hold || recover;
  assign restore_stage = restore_q;

  // checkpoint fields in R2
  logic [PTR_BITS-1:0]       restored_seq;
  logic [PATH_BITS-1:0]      restored_path;
  logic [PENDING_BITS-1:0]   restored_pending;

  assign restored_seq = ckpt_rd_data[CKPT_SEQ_LSB +: PTR_BITS];
  assign restored_path = ckpt_rd_data[CKPT_PATH_LSB +: PATH_BITS];
  assign restored_pending = ckpt_rd_data[CKPT_PENDING_LSB +: PENDING_BITS];

  // redirect stages
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      restore_q <= 1'b0;
      restore_bit_q <= 1'b0;
    end else begin
      restore_q <= restart;
      restore_bit_q <= resolved_bit;
    end
  end

  // buffer write of the P4 bit at W, or of the resolved bit at the restored seq in R2
  logic [GHIST_BITS-1:0] restored_select;
  logic [GHIST_BITS-1:0] write_select;
  logic                  write_bit;

  assign restored_select = GHIST_BITS'(1) << restored_seq;

  always_comb begin
    write_select = '0;
    write_bit = rsp_bit;
    if (restore_q) begin
      write_select = restored_select;
      write_bit = restore_bit_q;
    end else if (rsp_valid) begin
      write_select = GHIST_BITS'(1) << write_ptr;
    end
  end

  // The buffer is clocked in slices of 16 bits. A slice loads when the P4 write
  // pointer is in it, in R2 (the restored seq can be anywhere), on a clear and
  // in reset.
  localparam int SLICE_BITS = 16;
  localparam int SLICES = GHIST_BITS / SLICE_BITS;
  localparam int SLICE_SELECT_BITS = PTR_BITS - $clog2(SLICE_BITS);

  logic [SLICES-1:0] slice_enable;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic slice_clock;

    assign slice_enable[s] = !rst_n || clear || restore_q
                             || (rsp_valid && write_ptr[PTR_BITS-1 -: SLICE_SELECT_BITS] == SLICE_SELECT_BITS'(s));

    bpu_clock_gate u_gate (
      .clk     (clk),
      .enable  (slice_enable[s]),
      .test_se (test_se),
      .gclk    (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      if (!rst_n || clear) begin
        gh[s*SLICE_BITS +: SLICE_BITS] <= '0;
      end else begin
        gh[s*SLICE_BITS +: SLICE_BITS] <= (gh[s*SLICE_BITS +: SLICE_BITS] & ~write_select[s*SLICE_BITS +: SLICE_BITS])
                                          | (write_select[s*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{write_bit}});
      end
    end
  end

  // pointers and path history
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seq_ptr <= '0;
      write_ptr <= '0;
      fold_ptr <= FOLD_PTR_RESET;
      path <= '0;
      pending <= '0;
    end else if (restore_q) begin
      seq_ptr <= restored_seq + 9'd1;
      write_ptr <= restored_seq + 9'd1;
      fold_ptr <= restored_seq - 9'd4;
      path <= restored_path;
      pending <= restored_pending;
    end else begin
      if (accept) begin
        seq_ptr <= seq_ptr + 9'd1;
        fold_ptr <= fold_ptr + 9'd1;
        path <= {path[PATH_BITS-2:0], pending[PENDING_BITS-1]};
        pending <= {pending[PENDING_BITS-2:0], path_bit};
      end
      if (rsp_valid) begin
        write_ptr <= write_ptr + 9'd1;
      end
    end
  end

  // W - F - 1, kept as a small count so the P4 bypass needs no pointer compare.
  // It stays within 0..4 because at most four accepted blocks are unanswered.
  always_ff @(posedge clk) begin
    if (!rst_n || clear || restore_q) begin
      lag <= 3'd4;
    end else begin
      lag <= lag + 3'(rsp_valid) - 3'(accept);
    end
  end

  // Early reads. The flops hold GH[F+1] and GH[F+1-L] for the next acceptance.
  // They are loaded from GH[base+2] and GH[base+2-L], base being F, or seq-5 in R2
  // when F is being restored. A P4 write never lands on a drop position, because
  // W stays within F+1..F+5 and L is at most 444, so only the entering bit needs
  // a bypass from the P4 register.
  logic [GHIST_BITS-1:0] base_select;
  logic                  enter_bit;
  logic                  enter_read;
  logic                  reload;

  assign base_select = restore_q ? rotate_down(restored_select, 5) : (GHIST_BITS'(1) << fold_ptr);
  assign reload = restore_q || accept;
  assign enter_bit = (rsp_valid && lag == 3'd0) ? rsp_bit : enter_q;
  assign enter_read = (rsp_valid && lag == 3'd1) ? rsp_bit : |(base_select & rotate_down(gh, 2));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      enter_q <= 1'b0;
    end else if (reload) begin
      enter_q <= enter_read;
    end else begin
      enter_q <= enter_bit;
    end
  end

  for (genvar k = 0; k < NUM_LENGTHS; k++) begin : g_drop
    localparam int OFFSET = (GHIST_BITS + 2 - fold_length(k)) % GHIST_BITS;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        drop_q[k] <= 1'b0;
      end else if (reload) begin
        drop_q[k] <= |(base_select & rotate_down(gh, OFFSET));
      end
    end
  end

  // folds
  for (genvar i = 0; i < NUM_TAGGED; i++) begin : g_table
    localparam int INDEX_LSB = CKPT_FOLDS_LSB + i * CKPT_TABLE_STRIDE;
    localparam int TAG_LSB = INDEX_LSB + INDEX_FOLD_BITS;

    bpu_fold #(
      .LENGTH (HIST_LEN[i]),
      .WIDTH  (INDEX_FOLD_BITS)
    ) u_index_fold (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear),
      .restore       (restore_q),
      .restore_value (ckpt_rd_data[INDEX_LSB +: INDEX_FOLD_BITS]),
      .accept        (accept),
      .enter_bit     (enter_bit),
      .drop_bit      (drop_q[i]),
      .fold          (index_fold[i])
    );

    bpu_fold #(
      .LENGTH (HIST_LEN[i]),
      .WIDTH  (TAG_FOLD_BITS)
    ) u_tag_fold (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear),
      .restore       (restore_q),
      .restore_value (ckpt_rd_data[TAG_LSB +: TAG_FOLD_BITS]),
      .accept        (accept),
      .enter_bit     (enter_bit),
      .drop_bit      (drop_q[i]),
      .fold          (tag_fold[i])
    );

    assign ckpt_wr_data[INDEX_LSB +: INDEX_FOLD_BITS] = index_fold[i];
    assign ckpt_wr_data[TAG_LSB +: TAG_FOLD_BITS] = tag_fold[i];
  end

  bpu_fold #(
    .LENGTH (SC_HIST_LEN),
    .WIDTH  (SC_FOLD_BITS)
  ) u_sc_fold (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .restore       (restore_q),
    .restore_value (ckpt_rd_data[CKPT_SC_FOLD_LSB +: SC_FOLD_BITS]),
    .accept        (accept),
    .enter_bit     (enter_bit),
    .drop_bit      (drop_q[NUM_TAGGED]),
    .fold          (sc_fold)
  );

  // checkpoint of the P1 block, whose seq is S-1
  assign ckpt_wr_data[CKPT_SEQ_LSB +: PTR_BITS] = seq_ptr - 9'd1;
  assign ckpt_wr_data[CKPT_PATH_LSB +: PATH_BITS] = path;
  assign ckpt_wr_data[CKPT_PENDING_LSB +: PENDING_BITS] = pending;
  assign ckpt_wr_data[CKPT_SC_FOLD_LSB +: SC_FOLD_BITS] = sc_fold;
  assign ckpt_wr_data[CKPT_WIDTH-1:CKPT_USED_BITS] = '0;

`ifndef SYNTHESIS
  // S = F + 5, and W = F + 1 + lag with lag in 0..4
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) seq_ptr - fold_ptr == 9'd5);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lag <= 3'd4 && write_ptr - fold_ptr - 9'd1 == {6'd0, lag});

  // block n-4 has been answered, or is answered in this cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept && lag == 3'd0 |-> rsp_valid);

  // nothing else moves the state in R2
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) restore_q |-> !accept && !rsp_valid);

  // the early reads equal a direct read of the buffer in every cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enter_q == gh[fold_ptr + 9'd1]);

  for (genvar k = 0; k < NUM_LENGTHS; k++) begin : g_check_drop
    localparam logic [PTR_BITS-1:0] DISTANCE = PTR_BITS'(fold_length(k));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) drop_q[k] == gh[fold_ptr + 9'd1 - DISTANCE]);
  end
`endif

endmodule
