// Update pipeline: the east input register (U0), training in U1 and the U2
// write registers that drive the write ports of the two-port macros. Training
// reads no table. Every old value comes in the metadata, and only the bimodal and
// corrector table 0 rows are recomputed from the address. Both slots of a block
// write one row of a table, so their writes merge into one masked write.
module bpu_update
  import bpu_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_se,
  input  logic                                         hold,
  input  logic                                         ready_allow,

  // update pins
  input  logic                                         upd_valid,
  // Address bits above the hash and the reserved metadata bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]                                  upd_addr,
  input  logic [META_WIDTH-1:0]                        upd_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CKPT_TAG_BITS-1:0]                     upd_ckpt,
  input  logic [1:0]                                   upd_br_valid,
  input  logic [1:0]                                   upd_taken,
  input  logic                                         upd_redirect,
  output logic                                         upd_ready_q,
  output logic                                         redirect_now,
  output logic                                         accept_pulse,
  output logic                                         redirect_pulse,

  // U1 state
  output logic                                         u1_valid,
  output logic                                         u1_redirect,
  output logic [CKPT_TAG_BITS-1:0]                     u1_ckpt,
  output logic [1:0]                                   u1_br_valid,
  output logic [1:0]                                   u1_taken,
  output logic [1:0]                                   u1_final,
  output logic [LOOP_TAG_BITS-1:0]                     u1_loop_tag,
  output logic                                         resolved_bit,

  // corrector control
  input  logic                                         sc_enable,
  output logic [THETA_BITS-1:0]                        theta,

  // allocation control
  input  logic                                         alloc_disable,

  // init sweep
  input  logic                                         sweep_write,
  input  logic [ROW_BITS-1:0]                          sweep_row,

  // U2 write ports, in macro order
  output logic [NUM_TWO_PORT-1:0]                      wr_en,
  output logic [NUM_TWO_PORT-1:0][ROW_BITS-1:0]        wr_addr,
  output logic [NUM_TWO_PORT-1:0][ROW_WIDTH-1:0]       wr_data,
  output logic [NUM_TWO_PORT-1:0][ROW_WIDTH-1:0]       wr_mask
);

  localparam int HASH_BITS = 20;
  localparam int HIGH_BITS = 14;
  localparam int ENTRIES = ROW_WIDTH / ENTRY_BITS;
  localparam int BIM_COLUMNS = ROW_WIDTH / 2;
  localparam int WEIGHTS = 2 * WEIGHTS_PER_SLOT;
  localparam int SUM_BITS = 8;

  // U0: east input register
  logic                  accept_now;
  logic [HASH_BITS-1:0]  u1_addr_low;
  logic [HIGH_BITS-1:0]  u1_addr_high;
  logic [META_USED_BITS-1:0] u1_meta;

  assign accept_now = upd_valid && upd_ready_q;
  assign redirect_now = accept_now && upd_redirect;

  // An update taken in the first cycle of a BIST hold is dropped, but it still
  // counts as accepted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready_q <= 1'b0;
      u1_valid <= 1'b0;
      accept_pulse <= 1'b0;
      redirect_pulse <= 1'b0;
    end else begin
      upd_ready_q <= ready_allow;
      u1_valid <= accept_now && !hold;
      accept_pulse <= accept_now;
      redirect_pulse <= redirect_now;
    end
  end

  // The update fields are taken every cycle and qualified by u1_valid, so the
  // late handshake does not fan out to some 250 enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u1_redirect <= 1'b0;
      u1_ckpt <= '0;
      u1_br_valid <= '0;
      u1_taken <= '0;
    end else begin
      u1_redirect <= upd_redirect;
      u1_ckpt <= upd_ckpt;
      u1_br_valid <= upd_br_valid;
      u1_taken <= upd_taken;
    end
  end

  always_ff @(posedge clk) begin
    u1_addr_low <= upd_addr[HASH_BITS+1:2];
    u1_addr_high <= upd_addr[47:34];
    u1_meta <= upd_meta[META_USED_BITS-1:0];
  end

  // U1: address hash and rows
  logic [HASH_BITS-1:0] hashed;
  logic [ROW_BITS-1:0]  bim_row;
  logic [3:0]           bim_group;
  logic [ROW_BITS-1:0]  sc0_row;
  logic [ROW_BITS-1:0]  sc1_row;

  assign hashed = u1_addr_low ^ {{(HASH_BITS-HIGH_BITS){1'b0}}, u1_addr_high};
  assign bim_row = hashed[6:0];
  assign bim_group = hashed[10:7];
  assign sc0_row = hashed[6:0] ^ hashed[13:7];
  assign sc1_row = u1_meta[META_SC1_ROW +: ROW_BITS];
  assign u1_loop_tag = hashed[9:0] ^ hashed[19:10];
  assign resolved_bit = |(u1_taken & u1_br_valid);

  // U1: metadata fields and training per slot
  logic [1:0][3:0]              prov;
  logic [1:0][CTR_BITS-1:0]     prov_ctr;
  logic [1:0][U_BITS-1:0]       prov_u;
  logic [1:0][ROW_BITS-1:0]     prov_row;
  logic [1:0]                   prov_e;
  logic [1:0][3:0]              alt;
  logic [1:0][CTR_BITS-1:0]     alt_ctr;
  logic [1:0][1:0]              bim;
  logic [1:0][3:0]              alloc;
  logic [1:0]                   alloc_free;
  logic [1:0][U_BITS-1:0]       alloc_u;
  logic [1:0][ROW_BITS-1:0]     alloc_row;
  logic [1:0]                   alloc_e;
  logic [1:0][TAG_BITS-1:0]     alloc_tag;
  logic [1:0][WEIGHT_BITS-1:0]  weight0;
  logic [1:0][WEIGHT_BITS-1:0]  weight1;
  logic [1:0][2:0]              weight_class;

  logic [1:0]                   active;
  logic [1:0]                   taken;
  logic [1:0]                   tage_pred;
  logic [1:0]                   sc_pred;
  logic [1:0]                   prov_write;
  logic [1:0]                   bim_write;
  logic [1:0]                   alloc_write;
  logic [1:0]                   sc_write;
  logic [1:0]                   theta_up;
  logic [1:0]                   theta_down;
  logic [1:0][CTR_BITS-1:0]     ctr_new;
  logic [1:0][U_BITS-1:0]       u_new;
  logic [1:0][U_BITS-1:0]       alloc_u_new;
  logic [1:0][1:0]              bim_new;
  logic [1:0][WEIGHT_BITS-1:0]  weight0_new;
  logic [1:0][WEIGHT_BITS-1:0]  weight1_new;

  function automatic logic [WEIGHT_BITS-1:0] weight_step(logic [WEIGHT_BITS-1:0] weight, logic up);
    if (up) begin
      return (weight == 6'd31) ? weight : weight + 6'd1;
    end
    return (weight == 6'b100000) ? weight : weight - 6'd1;
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_slot
    localparam int BASE = META_SLOT_BITS * s;

    logic                 prov_pred;
    logic                 alt_pred;
    logic                 use_alt;
    logic [SUM_BITS-1:0]  centred;      // twice the centred counter
    logic [SUM_BITS-1:0]  sum;
    logic [SUM_BITS-1:0]  magnitude;

    assign prov[s] = u1_meta[BASE + META_PROV +: 4];
    assign prov_ctr[s] = u1_meta[BASE + META_PROV_CTR +: CTR_BITS];
    assign prov_u[s] = u1_meta[BASE + META_PROV_U +: U_BITS];
    assign prov_row[s] = u1_meta[BASE + META_PROV_ROW +: ROW_BITS];
    assign prov_e[s] = u1_meta[BASE + META_PROV_E];
    assign alt[s] = u1_meta[BASE + META_ALT +: 4];
    assign alt_ctr[s] = u1_meta[BASE + META_ALT_CTR +: CTR_BITS];
    assign bim[s] = u1_meta[BASE + META_BIM +: 2];
    // The allocation field is read as zero at the U1 register's output, so that neither an
    // allocation nor the decay of a failed one reaches any write, and every other training term stays
    // as it was.
    assign alloc[s] = alloc_disable ? 4'd0 : u1_meta[BASE + META_ALLOC +: 4];
    assign alloc_free[s] = u1_meta[BASE + META_ALLOC_FREE];
    assign alloc_u[s] = u1_meta[BASE + META_ALLOC_U +: U_BITS];
    assign alloc_row[s] = u1_meta[BASE + META_ALLOC_ROW +: ROW_BITS];
    assign alloc_e[s] = u1_meta[BASE + META_ALLOC_E];
    assign alloc_tag[s] = u1_meta[BASE + META_ALLOC_TAG +: TAG_BITS];
    assign weight0[s] = u1_meta[BASE + META_W0 +: WEIGHT_BITS];
    assign weight1[s] = u1_meta[BASE + META_W1 +: WEIGHT_BITS];
    assign weight_class[s] = u1_meta[BASE + META_CLASS +: 3];
    assign u1_final[s] = u1_meta[BASE + META_FINAL];

    // prediction as it was made
    assign prov_pred = prov_ctr[s][CTR_BITS-1];
    assign alt_pred = (alt[s] == 4'd0) ? bim[s][1] : alt_ctr[s][CTR_BITS-1];
    assign use_alt = prov[s] != 4'd0 && (prov_ctr[s] == 3'd3 || prov_ctr[s] == 3'd4) && prov_u[s] == 2'd0;
    assign tage_pred[s] = (prov[s] == 4'd0) ? bim[s][1] : (use_alt ? alt_pred : prov_pred);

    // Corrector sum in 8-bit two's complement, range -78..76
    assign centred = (prov[s] == 4'd0) ? {4'd0, bim[s], 2'd0} - 8'd6 : {3'd0, prov_ctr[s], 2'd0} - 8'd14;
    assign sum = {{2{weight0[s][WEIGHT_BITS-1]}}, weight0[s]} + {{2{weight1[s][WEIGHT_BITS-1]}}, weight1[s]} + centred;
    assign magnitude = sum[SUM_BITS-1] ? 8'd0 - sum : sum;
    assign sc_pred[s] = !sum[SUM_BITS-1];

    assign active[s] = u1_valid && !hold && u1_br_valid[s];
    assign taken[s] = u1_taken[s];

    // provider or bimodal
    assign prov_write[s] = active[s] && prov[s] != 4'd0;
    assign bim_write[s] = active[s] && prov[s] == 4'd0;

    always_comb begin
      if (taken[s]) begin
        ctr_new[s] = (prov_ctr[s] == 3'd7) ? prov_ctr[s] : prov_ctr[s] + 3'd1;
        bim_new[s] = (bim[s] == 2'd3) ? bim[s] : bim[s] + 2'd1;
      end else begin
        ctr_new[s] = (prov_ctr[s] == 3'd0) ? prov_ctr[s] : prov_ctr[s] - 3'd1;
        bim_new[s] = (bim[s] == 2'd0) ? bim[s] : bim[s] - 2'd1;
      end
    end

    always_comb begin
      u_new[s] = prov_u[s];
      if (prov_pred != alt_pred && prov_pred == taken[s]) begin
        u_new[s] = (prov_u[s] == 2'd3) ? prov_u[s] : prov_u[s] + 2'd1;
      end else if (prov_pred != alt_pred) begin
        u_new[s] = (prov_u[s] == 2'd0) ? prov_u[s] : prov_u[s] - 2'd1;
      end
    end

    // allocation
    assign alloc_write[s] = active[s] && tage_pred[s] != taken[s] && alloc[s] != 4'd0;
    assign alloc_u_new[s] = (alloc_u[s] == 2'd0) ? alloc_u[s] : alloc_u[s] - 2'd1;

    // corrector weights and threshold
    assign sc_write[s] = active[s] && sc_enable && (sc_pred[s] != taken[s] || magnitude < theta) && weight_class[s] < 3'(WEIGHTS_PER_SLOT);
    assign weight0_new[s] = weight_step(weight0[s], taken[s]);
    assign weight1_new[s] = weight_step(weight1[s], taken[s]);
    assign theta_up[s] = active[s] && sc_enable && sc_pred[s] != tage_pred[s] && sc_pred[s] != taken[s];
    assign theta_down[s] = active[s] && sc_enable && sc_pred[s] != tage_pred[s] && sc_pred[s] == taken[s];
  end

  // threshold, written at the end of U1
  logic [THETA_BITS+1:0] theta_sum;

  assign theta_sum = {2'b00, theta} + 10'(theta_up[0]) + 10'(theta_up[1]) - 10'(theta_down[0]) - 10'(theta_down[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      theta <= THETA_BITS'(THETA_RESET);
    end else if (theta_sum[THETA_BITS+1]) begin
      theta <= '0;
    end else if (theta_sum[THETA_BITS]) begin
      theta <= '1;
    end else begin
      theta <= theta_sum[THETA_BITS-1:0];
    end
  end

  // Tagged tables. The U2 registers keep one 16-bit entry value per slot, which
  // drives both entries of that slot, and a tag, counter and useful mask bit per
  // entry. Provider and allocation of one slot never meet in one table.
  logic [NUM_TAGGED-1:0]                              tage_en;
  logic [NUM_TAGGED-1:0][ROW_BITS-1:0]                tage_row;
  logic [NUM_TAGGED-1:0][1:0][ENTRY_BITS-1:0]         tage_data;
  logic [NUM_TAGGED-1:0][ENTRIES-1:0][2:0]            tage_mask;

  logic [NUM_TAGGED-1:0]                              tage_en_q;
  logic [NUM_TAGGED-1:0][ROW_BITS-1:0]                tage_row_q;
  logic [NUM_TAGGED-1:0][1:0][ENTRY_BITS-1:0]         tage_data_q;
  logic [NUM_TAGGED-1:0][ENTRIES-1:0][2:0]            tage_mask_q;

  for (genvar i = 0; i < NUM_TAGGED; i++) begin : g_tage
    logic [1:0]                 prov_here;
    logic [1:0]                 alloc_here;
    logic [1:0]                 slot_write;
    logic [1:0][ROW_BITS-1:0]   slot_row;
    logic [1:0]                 slot_entry;
    logic [1:0][2:0]            slot_mask;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign prov_here[s] = prov_write[s] && prov[s] == 4'(i + 1);
      assign alloc_here[s] = alloc_write[s] && alloc[s] == 4'(i + 1);
      assign slot_write[s] = prov_here[s] || alloc_here[s];
      assign slot_row[s] = alloc_here[s] ? alloc_row[s] : prov_row[s];
      assign slot_entry[s] = alloc_here[s] ? alloc_e[s] : prov_e[s];

      // mask bits: counter, useful, tag
      assign slot_mask[s][2] = alloc_here[s] ? alloc_free[s] : prov_here[s];
      assign slot_mask[s][1] = slot_write[s];
      assign slot_mask[s][0] = alloc_here[s] && alloc_free[s];

      always_comb begin
        if (alloc_here[s] && alloc_free[s]) begin
          tage_data[i][s] = {(taken[s] ? 3'd4 : 3'd3), 2'd0, alloc_tag[s]};
        end else if (alloc_here[s]) begin
          tage_data[i][s] = {3'd0, alloc_u_new[s], {TAG_BITS{1'b0}}};
        end else begin
          tage_data[i][s] = {ctr_new[s], u_new[s], {TAG_BITS{1'b0}}};
        end
      end

      assign tage_mask[i][2*s] = (slot_write[s] && !slot_entry[s]) ? slot_mask[s] : 3'd0;
      assign tage_mask[i][2*s+1] = (slot_write[s] && slot_entry[s]) ? slot_mask[s] : 3'd0;
    end

    assign tage_en[i] = |slot_write;
    assign tage_row[i] = slot_write[0] ? slot_row[0] : slot_row[1];
  end

  // bimodal
  logic                          bim_en;
  logic [BIM_COLUMNS-1:0]        bim_mask;
  logic                          bim_en_q;
  logic [ROW_BITS-1:0]           bim_row_q;
  logic [1:0][1:0]               bim_data_q;
  logic [BIM_COLUMNS-1:0]        bim_mask_q;

  assign bim_en = |bim_write;

  for (genvar c = 0; c < BIM_COLUMNS; c++) begin : g_bim_column
    assign bim_mask[c] = bim_write[c % 2] && bim_group == 4'(c / 2);
  end

  // corrector tables: one new weight per slot drives the five weights of the slot
  logic                          sc_en;
  logic [WEIGHTS:0]              sc_mask;
  logic [1:0]                    sc_en_q;
  logic [1:0][ROW_BITS-1:0]      sc_row_q;
  logic [1:0][1:0][WEIGHT_BITS-1:0] sc_data_q;
  logic [1:0][WEIGHTS:0]         sc_mask_q;

  assign sc_en = |sc_write;

  for (genvar k = 0; k < WEIGHTS; k++) begin : g_weight
    assign sc_mask[k] = sc_write[k / WEIGHTS_PER_SLOT] && weight_class[k / WEIGHTS_PER_SLOT] == 3'(k % WEIGHTS_PER_SLOT);
  end

  // spare bits 63:60 are written by the sweep alone
  assign sc_mask[WEIGHTS] = 1'b0;

  // U2 write registers
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      tage_en_q <= '0;
      bim_en_q <= 1'b0;
      sc_en_q <= '0;
    end else if (sweep_write) begin
      tage_en_q <= '1;
      bim_en_q <= 1'b1;
      sc_en_q <= '1;
    end else begin
      tage_en_q <= tage_en;
      bim_en_q <= bim_en;
      sc_en_q <= {2{sc_en}};
    end
  end

  // Each table's registers, the bimodal's and the correctors' are clocked only
  // in training that writes them and in the init sweep.
  for (genvar i = 0; i < NUM_TAGGED; i++) begin : g_tage_q
    logic tage_clock;

    bpu_clock_gate u_gate (
      .clk     (clk),
      .enable  (sweep_write || tage_en[i]),
      .test_se (test_se),
      .gclk    (tage_clock)
    );

    always_ff @(posedge tage_clock) begin
      if (sweep_write) begin
        tage_row_q[i] <= sweep_row;
        tage_data_q[i] <= '0;
        tage_mask_q[i] <= '1;
      end else if (tage_en[i]) begin
        tage_row_q[i] <= tage_row[i];
        tage_data_q[i] <= tage_data[i];
        tage_mask_q[i] <= tage_mask[i];
      end
    end
  end

  logic bim_clock;

  bpu_clock_gate u_bim_gate (
    .clk     (clk),
    .enable  (sweep_write || bim_en),
    .test_se (test_se),
    .gclk    (bim_clock)
  );

  always_ff @(posedge bim_clock) begin
    if (sweep_write) begin
      bim_row_q <= sweep_row;
      bim_data_q <= '0;
      bim_mask_q <= '1;
    end else if (bim_en) begin
      bim_row_q <= bim_row;
      bim_data_q <= bim_new;
      bim_mask_q <= bim_mask;
    end
  end

  logic sc_clock;

  bpu_clock_gate u_sc_gate (
    .clk     (clk),
    .enable  (sweep_write || sc_en),
    .test_se (test_se),
    .gclk    (sc_clock)
  );

  always_ff @(posedge sc_clock) begin
    if (sweep_write) begin
      sc_row_q <= {2{sweep_row}};
      sc_data_q <= '0;
      sc_mask_q <= '1;
    end else if (sc_en) begin
      sc_row_q <= {sc1_row, sc0_row};
      sc_data_q[0] <= weight0_new;
      sc_data_q[1] <= weight1_new;
      sc_mask_q <= {2{sc_mask}};
    end
  end

  // write ports
  for (genvar i = 0; i < NUM_TAGGED; i++) begin : g_tage_port
    assign wr_en[i] = tage_en_q[i];
    assign wr_addr[i] = tage_row_q[i];

    for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
      assign wr_data[i][ENTRY_BITS*j +: ENTRY_BITS] = tage_data_q[i][j / 2];
      assign wr_mask[i][ENTRY_BITS*j +: ENTRY_BITS] = {{CTR_BITS{tage_mask_q[i][j][2]}}, {U_BITS{tage_mask_q[i][j][1]}}, {TAG_BITS{tage_mask_q[i][j][0]}}};
    end
  end

  assign wr_en[MACRO_BIMODAL] = bim_en_q;
  assign wr_addr[MACRO_BIMODAL] = bim_row_q;
  assign wr_data[MACRO_BIMODAL] = {(BIM_COLUMNS / 2){bim_data_q[1], bim_data_q[0]}};

  for (genvar c = 0; c < BIM_COLUMNS; c++) begin : g_bim_port
    assign wr_mask[MACRO_BIMODAL][2*c +: 2] = {2{bim_mask_q[c]}};
  end

  for (genvar t = 0; t < 2; t++) begin : g_sc_port
    assign wr_en[MACRO_SC0 + t] = sc_en_q[t];
    assign wr_addr[MACRO_SC0 + t] = sc_row_q[t];
    assign wr_data[MACRO_SC0 + t] = {4'd0, {WEIGHTS_PER_SLOT{sc_data_q[t][1]}}, {WEIGHTS_PER_SLOT{sc_data_q[t][0]}}};

    for (genvar k = 0; k < WEIGHTS; k++) begin : g_weight
      assign wr_mask[MACRO_SC0 + t][WEIGHT_BITS*k +: WEIGHT_BITS] = {WEIGHT_BITS{sc_mask_q[t][k]}};
    end

    assign wr_mask[MACRO_SC0 + t][ROW_WIDTH-1:WEIGHTS*WEIGHT_BITS] = {(ROW_WIDTH - WEIGHTS * WEIGHT_BITS){sc_mask_q[t][WEIGHTS]}};
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sweep_write |-> !u1_valid);
`endif

endmodule
