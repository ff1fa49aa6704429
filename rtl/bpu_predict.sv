// Prediction pipeline, P1 to P4
//
// P1 hashes the registered fetch address with the folds and path history, presents
// the read addresses of the tagged, bimodal and corrector tables and searches the
// loop table. P2 selects entries, compares tags and registers counters and weights
// beside each table. P3 picks provider and alternate, adds the corrector and the
// loop override and builds the metadata, which P4 returns with the directions.
module bpu_predict
  import bpu_pkg::*;
(
  input  logic clk, input logic rst_n,
  input  logic squash,
  input  logic hold,
  // P1 block
  // address bits 33:24 and 1:0 take no part in any hash
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic p1_valid, input logic [47:0] p1_addr, input logic [5:0] p1_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  // history state in the P1 cycle
  input  logic [NUM_TAGGED-1:0][INDEX_FOLD_BITS-1:0] index_fold,
  input  logic [NUM_TAGGED-1:0][TAG_FOLD_BITS-1:0]   tag_fold,
  input  logic [SC_FOLD_BITS-1:0] sc_fold,
  input  logic [PATH_BITS-1:0]    path,
  // macro read ports
  output logic [NUM_TAGGED-1:0] tage_rd_en, output logic [NUM_TAGGED-1:0][6:0] tage_rd_addr,
  input  logic [NUM_TAGGED-1:0][63:0] tage_rd_data,
  output logic bim_rd_en, output logic [6:0] bim_rd_addr, input logic [63:0] bim_rd_data,
  output logic [1:0] sc_rd_en, output logic [1:0][6:0] sc_rd_addr, input logic [1:0][63:0] sc_rd_data,
  // loop table view
  input  logic [LOOP_ENTRIES-1:0] loop_valid, input logic [LOOP_ENTRIES-1:0] loop_slot,
  input  logic [LOOP_ENTRIES-1:0][LOOP_TAG_BITS-1:0] loop_tag,
  input  logic [LOOP_ENTRIES-1:0][LOOP_COUNT_BITS-1:0] loop_spec,
  input  logic [LOOP_ENTRIES-1:0][LOOP_COUNT_BITS-1:0] loop_trip,
  input  logic [LOOP_ENTRIES-1:0][1:0] loop_conf,
  output logic [1:0] loop_spec_we, output logic [1:0][LOOP_INDEX_BITS-1:0] loop_spec_index,
  output logic [1:0][LOOP_COUNT_BITS-1:0] loop_spec_value,
  // corrector state
  input  logic [THETA_BITS-1:0] theta, input logic sc_enable, input logic loop_enable,
  // P4 response
  output logic rsp_valid, output logic [1:0] rsp_taken, output logic [5:0] rsp_ckpt, output logic [191:0] rsp_meta
);

  // P1 address hash
  logic [21:0] addr_hash;

  assign addr_hash = p1_addr[23:2] ^ {8'b0, p1_addr[47:34]};

  assign tage_rd_en = {NUM_TAGGED{p1_valid}};
  assign bim_rd_en = p1_valid;
  assign sc_rd_en = {2{p1_valid}};

  // valid and checkpoint tag pipeline
  logic       p2_valid;
  logic       p3_valid;
  logic [5:0] p2_ckpt;
  logic [5:0] p3_ckpt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid & ~squash;
      p3_valid <= p2_valid & ~squash;
      rsp_valid <= p3_valid & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    p2_ckpt <= p1_tag;
    p3_ckpt <= p2_ckpt;
  end

  // tagged tables
  logic [1:0][NUM_TAGGED-1:0]                hit;
  logic [1:0][NUM_TAGGED-1:0][CTR_BITS-1:0]  ctr;
  logic [1:0][NUM_TAGGED-1:0][U_BITS-1:0]    useful;
  logic [NUM_TAGGED-1:0][ROW_BITS-1:0]       row;
  logic [NUM_TAGGED-1:0]                     entry_sel;
  logic [NUM_TAGGED-1:0][TAG_BITS-1:0]       tag;

  for (genvar i = 0; i < NUM_TAGGED; i++) begin : g_table
    logic [1:0]               table_hit;
    logic [1:0][CTR_BITS-1:0] table_ctr;
    logic [1:0][U_BITS-1:0]   table_useful;

    bpu_tage_channel #(
      .HISTORY_LENGTH(HIST_LEN[i])
    ) u_channel (
      .clk        (clk),
      .addr_hash  (addr_hash),
      .index_fold (index_fold[i]),
      .tag_fold   (tag_fold[i]),
      .path       (path),
      .rd_addr    (tage_rd_addr[i]),
      .rd_data    (tage_rd_data[i]),
      .hit        (table_hit),
      .ctr        (table_ctr),
      .useful     (table_useful),
      .row        (row[i]),
      .entry_sel  (entry_sel[i]),
      .tag        (tag[i])
    );

    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign hit[s][i] = table_hit[s];
      assign ctr[s][i] = table_ctr[s];
      assign useful[s][i] = table_useful[s];
    end
  end

  // bimodal
  logic [1:0][1:0] bim;

  bpu_bimodal_channel u_bimodal (
    .clk       (clk),
    .addr_hash (addr_hash[10:0]),
    .rd_addr   (bim_rd_addr),
    .rd_data   (bim_rd_data),
    .counter   (bim)
  );

  // P3 pick per slot
  logic [1:0][3:0]           prov;
  logic [1:0][CTR_BITS-1:0]  prov_ctr;
  logic [1:0][U_BITS-1:0]    prov_u;
  logic [1:0][ROW_BITS-1:0]  prov_row;
  logic [1:0]                prov_e;
  logic [1:0][3:0]           alt;
  logic [1:0][CTR_BITS-1:0]  alt_ctr;
  logic [1:0][3:0]           alloc;
  logic [1:0]                alloc_free;
  logic [1:0][U_BITS-1:0]    alloc_u;
  logic [1:0][ROW_BITS-1:0]  alloc_row;
  logic [1:0]                alloc_e;
  logic [1:0][TAG_BITS-1:0]  alloc_tag;
  logic [1:0]                tage_pred;
  logic [1:0][11:0]          prov_state;

  for (genvar s = 0; s < 2; s++) begin : g_pick
    bpu_pick u_pick (
      .hit        (hit[s]),
      .ctr        (ctr[s]),
      .useful     (useful[s]),
      .row        (row),
      .entry_sel  (entry_sel),
      .tag        (tag),
      .bim        (bim[s]),
      .prov       (prov[s]),
      .prov_ctr   (prov_ctr[s]),
      .prov_u     (prov_u[s]),
      .prov_row   (prov_row[s]),
      .prov_e     (prov_e[s]),
      .alt        (alt[s]),
      .alt_ctr    (alt_ctr[s]),
      .alloc      (alloc[s]),
      .alloc_free (alloc_free[s]),
      .alloc_u    (alloc_u[s]),
      .alloc_row  (alloc_row[s]),
      .alloc_e    (alloc_e[s]),
      .alloc_tag  (alloc_tag[s]),
      .tage_pred  (tage_pred[s]),
      .prov_state (prov_state[s])
    );
  end

  // corrector
  logic [1:0]                  sc_pred;
  logic [1:0]                  sc_confident;
  logic [1:0][2:0]             cls;
  logic [1:0][WEIGHT_BITS-1:0] w0;
  logic [1:0][WEIGHT_BITS-1:0] w1;
  logic [ROW_BITS-1:0]         sc1_row;

  bpu_corrector u_corrector (
    .clk        (clk),
    .addr_hash  (addr_hash[13:0]),
    .sc_fold    (sc_fold),
    .rd_addr    (sc_rd_addr),
    .rd_data    (sc_rd_data),
    .theta      (theta),
    .prov_state (prov_state),
    .sc_pred    (sc_pred),
    .sc_confident  (sc_confident),
    .cls        (cls),
    .w0         (w0),
    .w1         (w1),
    .sc1_row    (sc1_row)
  );

  // loop predictor
  logic [1:0] loop_use;
  logic [1:0] loop_pred;
  logic [1:0] final_taken;

  bpu_loop_lookup u_loop (
    .clk             (clk),
    .addr_hash       (addr_hash[19:0]),
    .loop_valid      (loop_valid),
    .loop_slot       (loop_slot),
    .loop_tag        (loop_tag),
    .loop_spec       (loop_spec),
    .loop_trip       (loop_trip),
    .loop_conf       (loop_conf),
    .loop_enable     (loop_enable),
    .loop_use        (loop_use),
    .loop_pred       (loop_pred),
    .p3_valid        (p3_valid),
    .hold            (hold),
    .final_taken     (final_taken),
    .loop_spec_we    (loop_spec_we),
    .loop_spec_index (loop_spec_index),
    .loop_spec_value (loop_spec_value)
  );

  // Selecting the corrector whenever it is enabled and confident gives the override
  // rule, because where both predictions agree the choice makes no difference.
  logic [1:0] pred_sc;

  for (genvar s = 0; s < 2; s++) begin : g_final
    assign pred_sc[s] = (sc_enable & sc_confident[s]) ? sc_pred[s] : tage_pred[s];
    assign final_taken[s] = loop_use[s] ? loop_pred[s] : pred_sc[s];
  end

  // metadata
  logic [META_USED_BITS-1:0] meta;

  always_comb begin
    meta = '0;
    for (int s = 0; s < 2; s++) begin
      meta[META_SLOT_BITS*s + META_PROV +: 4] = prov[s];
      meta[META_SLOT_BITS*s + META_PROV_CTR +: CTR_BITS] = prov_ctr[s];
      meta[META_SLOT_BITS*s + META_PROV_U +: U_BITS] = prov_u[s];
      meta[META_SLOT_BITS*s + META_PROV_ROW +: ROW_BITS] = prov_row[s];
      meta[META_SLOT_BITS*s + META_PROV_E] = prov_e[s];
      meta[META_SLOT_BITS*s + META_ALT +: 4] = alt[s];
      meta[META_SLOT_BITS*s + META_ALT_CTR +: CTR_BITS] = alt_ctr[s];
      meta[META_SLOT_BITS*s + META_BIM +: 2] = bim[s];
      meta[META_SLOT_BITS*s + META_ALLOC +: 4] = alloc[s];
      meta[META_SLOT_BITS*s + META_ALLOC_FREE] = alloc_free[s];
      meta[META_SLOT_BITS*s + META_ALLOC_U +: U_BITS] = alloc_u[s];
      meta[META_SLOT_BITS*s + META_ALLOC_ROW +: ROW_BITS] = alloc_row[s];
      meta[META_SLOT_BITS*s + META_ALLOC_E] = alloc_e[s];
      meta[META_SLOT_BITS*s + META_ALLOC_TAG +: TAG_BITS] = alloc_tag[s];
      meta[META_SLOT_BITS*s + META_W0 +: WEIGHT_BITS] = w0[s];
      meta[META_SLOT_BITS*s + META_W1 +: WEIGHT_BITS] = w1[s];
      meta[META_SLOT_BITS*s + META_CLASS +: 3] = cls[s];
      meta[META_SLOT_BITS*s + META_FINAL] = final_taken[s];
    end
    meta[META_SC1_ROW +: ROW_BITS] = sc1_row;
  end

  // P4 response
  logic [META_USED_BITS-1:0] rsp_meta_used;

  always_ff @(posedge clk) begin
    rsp_taken <= final_taken;
    rsp_ckpt <= p3_ckpt;
    rsp_meta_used <= meta;
  end

  assign rsp_meta = {{(META_WIDTH - META_USED_BITS){1'b0}}, rsp_meta_used};

endmodule
