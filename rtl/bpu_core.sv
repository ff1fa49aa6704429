// Predictor core: fetch and update registers, checkpoint ring, history, loop
// table, prediction pipeline, training, init sweep and the macro wrappers.
// A redirect squashes the prediction pipeline at the end of R0, decides on its
// checkpoint in R1 and restores the history in R2, and both ports are not ready
// in R1 and R2. BIST holds every unit at its reset state and the sweep follows.
module bpu_core
  import bpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_se,

  // fetch request and response
  input  logic                    fetch_req_valid,
  input  logic [47:0]             fetch_req_addr,
  output logic                    fetch_req_ready_q,
  output logic                    fetch_rsp_valid_q,
  output logic [1:0]              fetch_rsp_taken,
  output logic [5:0]              fetch_rsp_ckpt,
  output logic [191:0]            fetch_rsp_meta,

  // update
  input  logic                    upd_valid,
  input  logic [47:0]             upd_addr,
  input  logic [191:0]            upd_meta,
  input  logic [5:0]              upd_ckpt,
  input  logic [1:0]              upd_br_valid,
  input  logic [1:0]              upd_taken,
  input  logic                    upd_redirect,
  output logic                    upd_ready_q,

  // control and status
  input  logic                    sc_enable,
  input  logic                    loop_enable,
  input  logic                    alloc_disable,
  input  logic                    error_clear,
  output logic                    protocol_error,
  output logic                    init_busy,
  output logic                    upd_accept,
  output logic                    redirect_accept,

  // BIST
  input  logic                    bist_hold,
  input  logic                    bist_active_next,
  input  logic                    bist_clear,
  input  logic                    bist2_rd_en,
  input  logic [6:0]              bist2_rd_addr,
  input  logic                    bist2_wr_en,
  input  logic [6:0]              bist2_wr_addr,
  input  logic                    bist2_wr_value,
  input  logic                    bist2_cmp_en,
  input  logic                    bist2_expect,
  input  logic                    bist1_en,
  input  logic                    bist1_we,
  input  logic [5:0]              bist1_addr,
  input  logic                    bist1_wr_value,
  input  logic                    bist1_cmp_en,
  input  logic                    bist1_expect,
  output logic [NUM_MACROS-1:0]   bist_fail
);

  // redirect and readiness
  logic                           redirect_now;
  logic                           squash;
  logic                           in_r1;
  logic                           ready_allow;
  logic                           sweep_done_next;
  logic                           ring_full_next;

  // front end
  logic                           accept;
  logic                           path_bit;
  logic                           p1_valid;
  logic [47:0]                    p1_addr;
  logic [CKPT_TAG_BITS-1:0]       p1_tag;
  logic [CKPT_TAG_BITS-1:0]       tail;

  // update U1
  logic                           u1_valid;
  logic                           u1_redirect;
  logic [CKPT_TAG_BITS-1:0]       u1_ckpt;
  logic [1:0]                     u1_br_valid;
  logic [1:0]                     u1_taken;
  logic [1:0]                     u1_final;
  logic [LOOP_TAG_BITS-1:0]       u1_loop_tag;
  logic                           resolved_bit;
  logic                           restart;
  logic                           recover;
  logic [THETA_BITS-1:0]          theta;

  // history
  logic [NUM_TAGGED-1:0][INDEX_FOLD_BITS-1:0] index_fold;
  logic [NUM_TAGGED-1:0][TAG_FOLD_BITS-1:0]   tag_fold;
  logic [SC_FOLD_BITS-1:0]        sc_fold;
  logic [PATH_BITS-1:0]           path;
  logic [CKPT_WIDTH-1:0]          ckpt_wr_data;
  logic [CKPT_WIDTH-1:0]          ckpt_rd_data;
  logic                           restore_stage;

  // prediction
  logic                           rsp_valid;
  logic [1:0]                     rsp_taken;

  // loop table
  logic [LOOP_ENTRIES-1:0]                        loop_valid;
  logic [LOOP_ENTRIES-1:0]                        loop_slot;
  logic [LOOP_ENTRIES-1:0][LOOP_TAG_BITS-1:0]     loop_tag;
  logic [LOOP_ENTRIES-1:0][LOOP_COUNT_BITS-1:0]   loop_spec;
  logic [LOOP_ENTRIES-1:0][LOOP_COUNT_BITS-1:0]   loop_trip;
  logic [LOOP_ENTRIES-1:0][1:0]                   loop_conf;
  logic [1:0]                                     loop_spec_we;
  logic [1:0][LOOP_INDEX_BITS-1:0]                loop_spec_index;
  logic [1:0][LOOP_COUNT_BITS-1:0]                loop_spec_value;

  // two-port macros
  logic [NUM_TAGGED-1:0]                  tage_rd_en;
  logic [NUM_TAGGED-1:0][ROW_BITS-1:0]    tage_rd_addr;
  logic [NUM_TAGGED-1:0][ROW_WIDTH-1:0]   tage_rd_data;
  logic                                   bim_rd_en;
  logic [ROW_BITS-1:0]                    bim_rd_addr;
  logic [ROW_WIDTH-1:0]                   bim_rd_data;
  logic [1:0]                             sc_rd_en;
  logic [1:0][ROW_BITS-1:0]               sc_rd_addr;
  logic [1:0][ROW_WIDTH-1:0]              sc_rd_data;
  logic [NUM_TWO_PORT-1:0]                rd_en;
  logic [NUM_TWO_PORT-1:0][ROW_BITS-1:0]  rd_addr;
  logic [NUM_TWO_PORT-1:0][ROW_WIDTH-1:0] rd_data;
  logic [NUM_TWO_PORT-1:0]                wr_en;
  logic [NUM_TWO_PORT-1:0][ROW_BITS-1:0]  wr_addr;
  logic [NUM_TWO_PORT-1:0][ROW_WIDTH-1:0] wr_data;
  logic [NUM_TWO_PORT-1:0][ROW_WIDTH-1:0] wr_mask;
  logic                                   sweep_write;
  logic [ROW_BITS-1:0]                    sweep_row;

  // checkpoint macro
  logic                                   ckpt_en;
  logic                                   ckpt_we;
  logic [CKPT_TAG_BITS-1:0]               ckpt_addr;

  // Readiness for the next cycle, low in R1 and R2 of a redirect
  assign in_r1 = u1_valid && u1_redirect;
  assign ready_allow = !bist_hold && sweep_done_next && !redirect_now && !in_r1;
  assign squash = redirect_now || bist_hold;

  bpu_frontend u_frontend (
    .clk               (clk),
    .rst_n             (rst_n),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_addr    (fetch_req_addr),
    .fetch_req_ready_q (fetch_req_ready_q),
    .ready_allow       (ready_allow),
    .ring_full_next    (ring_full_next),
    .squash            (squash),
    .tail              (tail),
    .accept            (accept),
    .path_bit          (path_bit),
    .p1_valid          (p1_valid),
    .p1_addr           (p1_addr),
    .p1_tag            (p1_tag)
  );

  bpu_ring u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (bist_hold),
    .accept         (accept),
    .tail           (tail),
    .full_next      (ring_full_next),
    .u1_valid       (u1_valid),
    .u1_redirect    (u1_redirect),
    .u1_ckpt        (u1_ckpt),
    .restart        (restart),
    .recover        (recover),
    .error_clear    (error_clear),
    .protocol_error (protocol_error)
  );

  bpu_history u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_se       (test_se),
    .hold          (bist_hold),
    .accept        (accept),
    .path_bit      (path_bit),
    .rsp_valid     (rsp_valid),
    .rsp_bit       (|rsp_taken),
    .restart       (restart),
    .recover       (recover),
    .resolved_bit  (resolved_bit),
    .ckpt_rd_data  (ckpt_rd_data),
    .restore_stage (restore_stage),
    .ckpt_wr_data  (ckpt_wr_data),
    .index_fold    (index_fold),
    .tag_fold      (tag_fold),
    .sc_fold       (sc_fold),
    .path          (path)
  );

  bpu_loop u_loop (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_se         (test_se),
    .clear           (bist_hold || recover),
    .loop_valid      (loop_valid),
    .loop_slot       (loop_slot),
    .loop_tag        (loop_tag),
    .loop_spec       (loop_spec),
    .loop_trip       (loop_trip),
    .loop_conf       (loop_conf),
    .spec_we         (loop_spec_we),
    .spec_index      (loop_spec_index),
    .spec_value      (loop_spec_value),
    .retire_valid    (u1_valid && !bist_hold),
    .retire_br_valid (u1_br_valid),
    .retire_taken    (u1_taken),
    .retire_final    (u1_final),
    .retire_tag      (u1_loop_tag),
    .copy            (restore_stage)
  );

  bpu_update u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_se        (test_se),
    .hold           (bist_hold),
    .ready_allow    (ready_allow),
    .upd_valid      (upd_valid),
    .upd_addr       (upd_addr),
    .upd_meta       (upd_meta),
    .upd_ckpt       (upd_ckpt),
    .upd_br_valid   (upd_br_valid),
    .upd_taken      (upd_taken),
    .upd_redirect   (upd_redirect),
    .upd_ready_q    (upd_ready_q),
    .redirect_now   (redirect_now),
    .accept_pulse   (upd_accept),
    .redirect_pulse (redirect_accept),
    .u1_valid       (u1_valid),
    .u1_redirect    (u1_redirect),
    .u1_ckpt        (u1_ckpt),
    .u1_br_valid    (u1_br_valid),
    .u1_taken       (u1_taken),
    .u1_final       (u1_final),
    .u1_loop_tag    (u1_loop_tag),
    .resolved_bit   (resolved_bit),
    .sc_enable      (sc_enable),
    .alloc_disable  (alloc_disable),
    .theta          (theta),
    .sweep_write    (sweep_write),
    .sweep_row      (sweep_row),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_mask        (wr_mask)
  );

  bpu_init u_init (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (bist_hold),
    .sweep_write (sweep_write),
    .sweep_row   (sweep_row),
    .busy        (init_busy),
    .done_next   (sweep_done_next)
  );

  bpu_predict u_predict (
    .clk             (clk),
    .rst_n           (rst_n),
    .squash          (squash),
    .hold            (bist_hold),
    .p1_valid        (p1_valid),
    .p1_addr         (p1_addr),
    .p1_tag          (p1_tag),
    .index_fold      (index_fold),
    .tag_fold        (tag_fold),
    .sc_fold         (sc_fold),
    .path            (path),
    .tage_rd_en      (tage_rd_en),
    .tage_rd_addr    (tage_rd_addr),
    .tage_rd_data    (tage_rd_data),
    .bim_rd_en       (bim_rd_en),
    .bim_rd_addr     (bim_rd_addr),
    .bim_rd_data     (bim_rd_data),
    .sc_rd_en        (sc_rd_en),
    .sc_rd_addr      (sc_rd_addr),
    .sc_rd_data      (sc_rd_data),
    .loop_valid      (loop_valid),
    .loop_slot       (loop_slot),
    .loop_tag        (loop_tag),
    .loop_spec       (loop_spec),
    .loop_trip       (loop_trip),
    .loop_conf       (loop_conf),
    .loop_spec_we    (loop_spec_we),
    .loop_spec_index (loop_spec_index),
    .loop_spec_value (loop_spec_value),
    .theta           (theta),
    .sc_enable       (sc_enable),
    .loop_enable     (loop_enable),
    .rsp_valid       (rsp_valid),
    .rsp_taken       (rsp_taken),
    .rsp_ckpt        (fetch_rsp_ckpt),
    .rsp_meta        (fetch_rsp_meta)
  );

  assign fetch_rsp_valid_q = rsp_valid;
  assign fetch_rsp_taken = rsp_taken;

  // read ports in macro order
  assign rd_en = {sc_rd_en, bim_rd_en, tage_rd_en};
  assign rd_addr = {sc_rd_addr, bim_rd_addr, tage_rd_addr};
  assign tage_rd_data = rd_data[NUM_TAGGED-1:0];
  assign bim_rd_data = rd_data[MACRO_BIMODAL];
  assign sc_rd_data = rd_data[MACRO_SC1:MACRO_SC0];

  // Tagged tables. Tables 8 and 9 exist only for the larger sizes, so they sit
  // in generate blocks of their own.
  bpu_ram_2p u_tage_t0 (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[0]), .rd_addr (rd_addr[0]), .rd_data (rd_data[0]),
    .wr_en (wr_en[0]), .wr_addr (wr_addr[0]), .wr_data (wr_data[0]), .wr_mask (wr_mask[0]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[0])
  );

  bpu_ram_2p u_tage_t1 (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[1]), .rd_addr (rd_addr[1]), .rd_data (rd_data[1]),
    .wr_en (wr_en[1]), .wr_addr (wr_addr[1]), .wr_data (wr_data[1]), .wr_mask (wr_mask[1]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[1])
  );

  bpu_ram_2p u_tage_t2 (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[2]), .rd_addr (rd_addr[2]), .rd_data (rd_data[2]),
    .wr_en (wr_en[2]), .wr_addr (wr_addr[2]), .wr_data (wr_data[2]), .wr_mask (wr_mask[2]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[2])
  );

  bpu_ram_2p u_tage_t3 (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[3]), .rd_addr (rd_addr[3]), .rd_data (rd_data[3]),
    .wr_en (wr_en[3]), .wr_addr (wr_addr[3]), .wr_data (wr_data[3]), .wr_mask (wr_mask[3]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[3])
  );

  bpu_ram_2p u_tage_t4 (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[4]), .rd_addr (rd_addr[4]), .rd_data (rd_data[4]),
    .wr_en (wr_en[4]), .wr_addr (wr_addr[4]), .wr_data (wr_data[4]), .wr_mask (wr_mask[4]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[4])
  );

  bpu_ram_2p u_tage_t5 (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[5]), .rd_addr (rd_addr[5]), .rd_data (rd_data[5]),
    .wr_en (wr_en[5]), .wr_addr (wr_addr[5]), .wr_data (wr_data[5]), .wr_mask (wr_mask[5]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[5])
  );

  bpu_ram_2p u_tage_t6 (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[6]), .rd_addr (rd_addr[6]), .rd_data (rd_data[6]),
    .wr_en (wr_en[6]), .wr_addr (wr_addr[6]), .wr_data (wr_data[6]), .wr_mask (wr_mask[6]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[6])
  );

  bpu_ram_2p u_tage_t7 (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[7]), .rd_addr (rd_addr[7]), .rd_data (rd_data[7]),
    .wr_en (wr_en[7]), .wr_addr (wr_addr[7]), .wr_data (wr_data[7]), .wr_mask (wr_mask[7]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[7])
  );

  if (NUM_TAGGED > 8) begin : g_tage_t8
    bpu_ram_2p u_tage_t8 (
      .clk (clk), .rst_n (rst_n), .test_se (test_se),
      .rd_en (rd_en[8]), .rd_addr (rd_addr[8]), .rd_data (rd_data[8]),
      .wr_en (wr_en[8]), .wr_addr (wr_addr[8]), .wr_data (wr_data[8]), .wr_mask (wr_mask[8]),
      .bist_active_next (bist_active_next), .bist_clear (bist_clear),
      .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
      .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
      .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
      .bist_fail (bist_fail[8])
    );
  end

  if (NUM_TAGGED > 9) begin : g_tage_t9
    bpu_ram_2p u_tage_t9 (
      .clk (clk), .rst_n (rst_n), .test_se (test_se),
      .rd_en (rd_en[9]), .rd_addr (rd_addr[9]), .rd_data (rd_data[9]),
      .wr_en (wr_en[9]), .wr_addr (wr_addr[9]), .wr_data (wr_data[9]), .wr_mask (wr_mask[9]),
      .bist_active_next (bist_active_next), .bist_clear (bist_clear),
      .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
      .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
      .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
      .bist_fail (bist_fail[9])
    );
  end

  bpu_ram_2p u_bimodal (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[MACRO_BIMODAL]), .rd_addr (rd_addr[MACRO_BIMODAL]), .rd_data (rd_data[MACRO_BIMODAL]),
    .wr_en (wr_en[MACRO_BIMODAL]), .wr_addr (wr_addr[MACRO_BIMODAL]),
    .wr_data (wr_data[MACRO_BIMODAL]), .wr_mask (wr_mask[MACRO_BIMODAL]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[MACRO_BIMODAL])
  );

  bpu_ram_2p u_sc_w0 (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[MACRO_SC0]), .rd_addr (rd_addr[MACRO_SC0]), .rd_data (rd_data[MACRO_SC0]),
    .wr_en (wr_en[MACRO_SC0]), .wr_addr (wr_addr[MACRO_SC0]),
    .wr_data (wr_data[MACRO_SC0]), .wr_mask (wr_mask[MACRO_SC0]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[MACRO_SC0])
  );

  bpu_ram_2p u_sc_w1 (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .rd_en (rd_en[MACRO_SC1]), .rd_addr (rd_addr[MACRO_SC1]), .rd_data (rd_data[MACRO_SC1]),
    .wr_en (wr_en[MACRO_SC1]), .wr_addr (wr_addr[MACRO_SC1]),
    .wr_data (wr_data[MACRO_SC1]), .wr_mask (wr_mask[MACRO_SC1]),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_rd_en (bist2_rd_en), .bist_rd_addr (bist2_rd_addr),
    .bist_wr_en (bist2_wr_en), .bist_wr_addr (bist2_wr_addr), .bist_wr_value (bist2_wr_value),
    .bist_cmp_en (bist2_cmp_en), .bist_expect (bist2_expect),
    .bist_fail (bist_fail[MACRO_SC1])
  );

  // Checkpoint macro: written by the P1 block, read in R1. The squash at the end
  // of R0 empties P1, so the two never meet.
  assign ckpt_we = p1_valid;
  assign ckpt_en = p1_valid || (in_r1 && !bist_hold);
  assign ckpt_addr = p1_valid ? p1_tag : u1_ckpt;

  bpu_ram_1p u_ckpt (
    .clk (clk), .rst_n (rst_n), .test_se (test_se),
    .en (ckpt_en), .we (ckpt_we), .addr (ckpt_addr),
    .wr_data (ckpt_wr_data), .rd_data (ckpt_rd_data),
    .bist_active_next (bist_active_next), .bist_clear (bist_clear),
    .bist_en (bist1_en), .bist_we (bist1_we), .bist_addr (bist1_addr), .bist_wr_value (bist1_wr_value),
    .bist_cmp_en (bist1_cmp_en), .bist_expect (bist1_expect),
    .bist_fail (bist_fail[MACRO_CKPT])
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(p1_valid && in_r1));
`endif

endmodule
