// Self-checking top-level testbench of unst_bpu
`timescale 1ns / 1ps

module unst_bpu_tb;
  import bpu_ref_model_pkg::*;
  import bpu_tb_pkg::*;

  localparam int NUM_TAGGED = bpu_pkg::NUM_TAGGED;
  localparam int NUM_MACROS = NUM_TAGGED + 4;
  // identity by the table count, as the specification gives it
  localparam logic [31:0] BPU_ID = {16'h4250, 8'(NUM_TAGGED), 8'h02};
  localparam logic [31:0] IDCODE = {4'h2, 16'hB5D0 + 16'(10 - NUM_TAGGED), 11'h000, 1'b1};

  // ready must stay low for the synchronizer and the 128-row sweep after a core reset
  localparam int SWEEP_EDGES_MIN = 130;
  localparam int SWEEP_EDGES_MAX = 136;

  // in test mode the reset pin bypasses its synchronizer
  localparam int SWEEP_EDGES_MIN_TEST = 128;

  // ports held by a BIST run: March C- over 6 x 129 cycles, the sweep and the crossings
  localparam int BIST_HOLD_MIN = 6 * 129 + 128;
  localparam int BIST_HOLD_MAX = 6 * 129 + 128 + 16;

  // The core is held from the third core_clk edge after the TAP raises the start request, two for
  // the synchronizer and one for the running flag.
  localparam int BIST_START_EDGES = 3;

  // done rises at this core_clk edge after the start request, as the last read is compared two
  // cycles after March C- ends
  localparam int BIST_DONE_EDGES = BIST_START_EDGES + 6 * 129 + 2;

  // run age at the start of a TAP poll that surely captures the running bit
  localparam int BIST_POLL_AGE_MIN = 40;
  localparam int BIST_POLL_AGE_MAX = 600;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h08;
  localparam logic [7:0] REG_BIST = 8'h0C;
  localparam logic [7:0] REG_UPDATES = 8'h10;
  localparam logic [7:0] REG_REDIRECTS = 8'h14;

  // instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // run options
  string test_name = "random";
  string mix_name = "";
  bit alloc_toggle = 0;
  int unsigned seed = 1;
  real core_period_ns = 1.1765;
  real port_period_ns = 10.0;
  real tck_period_ns = 20.0;
  real tck_phase_ns = 2.7;
  real port_phase_ns = 1.3;
  real watchdog_ns = 60000.0;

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
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [23:0]  scan_in = '0;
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

  // failures
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL %s (at %0.3f ns)", text, $realtime);
    $error("%s", text);
  endfunction

  // -------------------------------------------------------------------------
  // clocks and options
  // -------------------------------------------------------------------------

  initial begin
    #0.25;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // +port_phase_ns and +tck_phase_ns move port_clk and tck against core_clk, so a crossing can be
  // tried on either side of an edge
  initial begin
    void'($value$plusargs("port_phase_ns=%f", port_phase_ns));
    #(port_phase_ns);
    forever #(port_period_ns / 2.0) port_clk = ~port_clk;
  end

  initial begin
    void'($value$plusargs("tck_phase_ns=%f", tck_phase_ns));
    #(tck_phase_ns);
    forever #(tck_period_ns / 2.0) tck = ~tck;
  end

  // each test of a chained run moves the deadline on
  realtime watchdog_deadline = watchdog_ns;

  initial begin
    while ($realtime < watchdog_deadline) #(watchdog_deadline - $realtime);
    fail($sformatf("watchdog: test %s still running", test_name));
    $finish;
  end

  // -------------------------------------------------------------------------
  // core side: reference model, fetch unit and retire queue
  // -------------------------------------------------------------------------

  typedef enum int {
    CORE_RESET,
    CORE_STRICT,
    CORE_BIST
  } core_mode_t;

  typedef struct {
    int          trace_index;
    bit          wrong;
    bit          pre_retired;
    longint      accept_cycle;
    logic [47:0] addr;
  } fetch_record_t;

  typedef struct {
    int           trace_index;
    bit           wrong;
    bit           redirect;
    longint       ready_cycle;
    logic [47:0]  addr;
    logic [191:0] meta;
    logic [5:0]   ckpt;
    logic [1:0]   br_valid;
    logic [1:0]   taken;
    logic [1:0]   predicted;
  } retire_record_t;

  typedef struct {
    bit           redirect;
    bit           from_retire_head;
    bit           tag_from_head;
    int           tag_offset;
    logic [5:0]   tag;
    logic [1:0]   br_valid;
    int           resume_index;
    bit           given;
    logic [47:0]  addr;
    logic [191:0] meta;
    logic [1:0]   taken;
  } injection_t;

  typedef struct {
    int           index;
    logic [1:0]   taken;
    logic [5:0]   ckpt;
    logic [191:0] meta;
    longint       cycle;
  } response_log_t;

  // traffic mix
  typedef struct {
    bit fetch_on;
    int fetch_gap_pct;
    int fetch_gap_max;
    bit update_on;
    int retire_delay_min;
    int retire_delay_max;
    int stall_pct;
    int stall_max;
    int redirect_mispredict_pct;
    int redirect_random_pct;
    int fetch_r0_pct;
    int wrong_random_pct;
    bit junk_taken;
    bit neutral_updates;
  } mix_t;

  bpu_ref_model   model;
  bpu_program     code_path;
  bpu_random      rng;
  mix_t           mix;
  core_mode_t     core_mode = CORE_RESET;
  fetch_record_t  inflight [$];
  retire_record_t retire_queue [$];
  injection_t     injections [$];
  response_log_t  response_log [$];

  longint core_cycle = 0;
  int     edges_since_release = 0;
  bit     core_reset_fell = 0;
  int     cursor = 0;
  int     sequence_end = -1;
  bit     wrong_path = 0;
  int     gap_left = 0;
  int     stall_left = 0;
  bit     probe_fetch = 0;
  bit     probe_update = 0;
  bit     log_responses = 0;
  bit     first_ready_cycle = 0;
  bit     trace_cycles = 0;
  bit     probe_update_fired_now = 0;
  bit     bist_done_expected = 0;
  logic [NUM_MACROS-1:0] bist_fail_expected = '0;

  // BIST runs as the core ports show them
  int     bist_runs_seen = 0;
  longint bist_run_start = 0;
  int     bist_hold_cycles = 0;

  // start request as the TAP raises it, and core_clk edges since then
  bit     bist_request_pending = 0;
  int     bist_request_edges = 0;

  // an update offered in one cycle only, named by its core_clk edges after the start request
  bpu_update timed_update = null;
  int     timed_update_edges = 0;
  bit     timed_update_taken = 0;

  // statistics and figures
  longint responses_checked = 0;
  longint fetch_fires = 0;
  longint update_fires = 0;
  longint redirect_fires = 0;
  longint r0_accepts = 0;
  int     response_latency_max = 0;
  int     redirect_restart_max = -1;
  longint restart_from = -1;
  bit     restart_clean = 0;
  int     sweep_edges = 0;
  int     mispredicts = 0;
  int     provider_hits = 0;
  bit     measuring = 0;
  longint window_cycles = 0;
  longint window_fetches = 0;
  longint window_updates = 0;
  longint window_redirects = 0;
  logic [47:0] watch_addr = '0;
  bit     watch_on = 0;
  int     watch_mispredicts = 0;
  int     watch_count = 0;

  function automatic mix_t quiet_mix();
    mix_t m;
    m.fetch_on = 0;
    m.fetch_gap_pct = 0;
    m.fetch_gap_max = 1;
    m.update_on = 0;
    m.retire_delay_min = 2;
    m.retire_delay_max = 2;
    m.stall_pct = 0;
    m.stall_max = 1;
    m.redirect_mispredict_pct = 0;
    m.redirect_random_pct = 0;
    m.fetch_r0_pct = 0;
    m.wrong_random_pct = 0;
    m.junk_taken = 0;
    m.neutral_updates = 0;
    return m;
  endfunction

  // everyday traffic: gaps, stalls, redirects on most mispredictions
  function automatic mix_t normal_mix();
    mix_t m = quiet_mix();
    m.fetch_on = 1;
    m.fetch_gap_pct = 8;
    m.fetch_gap_max = 4;
    m.update_on = 1;
    m.retire_delay_min = 0;
    m.retire_delay_max = 20;
    m.stall_pct = 4;
    m.stall_max = 8;
    m.redirect_mispredict_pct = 90;
    m.redirect_random_pct = 3;
    m.fetch_r0_pct = 50;
    m.wrong_random_pct = 50;
    m.junk_taken = 1;
    return m;
  endfunction

  // long stalls that fill the ring, bursts of requests, same-cycle retirement
  function automatic mix_t stress_mix();
    mix_t m = normal_mix();
    m.fetch_gap_pct = 20;
    m.fetch_gap_max = 12;
    m.retire_delay_min = 0;
    m.retire_delay_max = 3;
    m.stall_pct = 6;
    m.stall_max = 90;
    m.redirect_mispredict_pct = 60;
    m.redirect_random_pct = 6;
    m.fetch_r0_pct = 90;
    m.wrong_random_pct = 80;
    return m;
  endfunction

  // back-to-back requests and one update a cycle, mispredictions retire as plain updates
  function automatic mix_t steady_mix(int retire_delay);
    mix_t m = quiet_mix();
    m.fetch_on = 1;
    m.update_on = 1;
    m.retire_delay_min = retire_delay;
    m.retire_delay_max = retire_delay;
    return m;
  endfunction

  function automatic int macro_index(string name);
    for (int k = 0; k < NUM_TAGGED; k++) begin
      if (name == $sformatf("u_tage_t%0d", k)) return k;
    end
    if (name == "u_bimodal") return NUM_TAGGED;
    if (name == "u_sc_w0") return NUM_TAGGED + 1;
    if (name == "u_sc_w1") return NUM_TAGGED + 2;
    if (name == "u_ckpt") return NUM_TAGGED + 3;
    return -1;
  endfunction

  function automatic string describe_meta_difference(logic [191:0] got, logic [191:0] want);
    string text = "";
    slot_meta_t g;
    slot_meta_t w;
    for (int s = 0; s < 2; s++) begin
      g = got[SLOT_META_BITS * s +: SLOT_META_BITS];
      w = want[SLOT_META_BITS * s +: SLOT_META_BITS];
      if (g !== w) begin
        text = {text, $sformatf(" slot%0d prov %0d/%0d ctr %0d/%0d u %0d/%0d row %0d/%0d e %0d/%0d alt %0d/%0d altctr %0d/%0d bim %0d/%0d",
                                s, g.prov, w.prov, g.prov_ctr, w.prov_ctr, g.prov_u, w.prov_u, g.prov_row, w.prov_row,
                                g.prov_e, w.prov_e, g.alt, w.alt, g.alt_ctr, w.alt_ctr, g.bim, w.bim)};
        text = {text, $sformatf(" alloc %0d/%0d free %0d/%0d au %0d/%0d arow %0d/%0d ae %0d/%0d atag %0h/%0h w0 %0d/%0d w1 %0d/%0d cls %0d/%0d final %0d/%0d",
                                g.alloc, w.alloc, g.alloc_free, w.alloc_free, g.alloc_u, w.alloc_u, g.alloc_row, w.alloc_row,
                                g.alloc_e, w.alloc_e, g.alloc_tag, w.alloc_tag, g.w0, w.w0, g.w1, w.w1, g.cls, w.cls,
                                g.final_taken, w.final_taken)};
      end
    end
    if (got[191:136] !== want[191:136]) text = {text, $sformatf(" sc1_row/reserved %h/%h", got[191:136], want[191:136])};
    return text;
  endfunction

  function automatic void check_strict(model_outputs_t expected);
    if (fetch_req_ready !== expected.fetch_ready) begin
      fail($sformatf("fetch_req_ready %b, model %b (count %0d)", fetch_req_ready, expected.fetch_ready, model.count));
    end
    if (upd_ready !== expected.update_ready) begin
      fail($sformatf("upd_ready %b, model %b", upd_ready, expected.update_ready));
    end
    if (fetch_rsp_valid !== expected.rsp_valid) begin
      fail($sformatf("fetch_rsp_valid %b, model %b", fetch_rsp_valid, expected.rsp_valid));
    end else if (expected.rsp_valid) begin
      check_response(expected);
    end
  endfunction

  function automatic void check_response(model_outputs_t expected);
    slot_meta_t m;
    responses_checked++;
    if (fetch_rsp_ckpt !== expected.rsp_ckpt) fail($sformatf("fetch_rsp_ckpt %0d, model %0d", fetch_rsp_ckpt, expected.rsp_ckpt));
    if (fetch_rsp_taken !== expected.rsp_taken) fail($sformatf("fetch_rsp_taken %b, model %b", fetch_rsp_taken, expected.rsp_taken));
    if (fetch_rsp_meta !== expected.rsp_meta) begin
      fail($sformatf("fetch_rsp_meta of tag %0d differs:%s", expected.rsp_ckpt,
                     describe_meta_difference(fetch_rsp_meta, expected.rsp_meta)));
    end
    for (int s = 0; s < 2; s++) begin
      m = expected.rsp_meta[SLOT_META_BITS * s +: SLOT_META_BITS];
      if (m.prov != 0) provider_hits++;
    end
  endfunction

  function automatic void flush_fetch_unit();
    inflight.delete();
    retire_queue.delete();
    wrong_path = 0;
    gap_left = 0;
    stall_left = 0;
  endfunction

  function automatic void mark_wrong_path();
    wrong_path = 1;
    foreach (inflight[k]) inflight[k].wrong = 1;
  endfunction

  // a response enters the fetch target queue and, later, the retire queue
  function automatic void take_response();
    fetch_record_t f;
    retire_record_t r;
    trace_entry_t entry;
    int latency;
    bit mispredicted;
    if (inflight.size() == 0) begin
      fail($sformatf("response with tag %0d but no request in flight", fetch_rsp_ckpt));
      return;
    end
    f = inflight.pop_front();
    latency = int'(core_cycle - f.accept_cycle);
    if (latency > response_latency_max) response_latency_max = latency;
    if (latency != 4) fail($sformatf("response %0d cycles after acceptance", latency));
    if (f.pre_retired) return;
    if (log_responses && !f.wrong) begin
      response_log_t l;
      l.index = f.trace_index;
      l.taken = fetch_rsp_taken;
      l.ckpt = fetch_rsp_ckpt;
      l.meta = fetch_rsp_meta;
      l.cycle = core_cycle;
      response_log.push_back(l);
    end
    r.trace_index = f.trace_index;
    r.wrong = f.wrong;
    r.redirect = 0;
    r.ready_cycle = core_cycle + longint'(rng.range(mix.retire_delay_min, mix.retire_delay_max));
    r.addr = f.addr;
    r.meta = fetch_rsp_meta;
    r.ckpt = fetch_rsp_ckpt;
    r.predicted = fetch_rsp_taken;
    if (f.trace_index >= 0) begin
      entry = code_path.at(f.trace_index);
      r.br_valid = entry.br_valid;
      r.taken = entry.taken;
    end else begin
      r.br_valid = 2'(rng.next());
      r.taken = 2'(rng.next());
    end
    if (mix.junk_taken) r.taken = r.taken | (~r.br_valid & 2'(rng.next()));
    if (mix.neutral_updates) r.br_valid = 2'b00;
    if (!f.wrong) begin
      mispredicted = ((r.predicted ^ r.taken) & r.br_valid) != 0;
      if (mispredicted) mispredicts++;
      if (watch_on && f.addr == watch_addr) begin
        watch_count++;
        if (mispredicted) watch_mispredicts++;
      end
      r.redirect = mispredicted ? rng.chance(mix.redirect_mispredict_pct) : rng.chance(mix.redirect_random_pct);
      if (r.redirect) mark_wrong_path();
    end
    retire_queue.push_back(r);
  endfunction

  function automatic bit redirect_pending();
    if (wrong_path) return 1;
    foreach (retire_queue[k]) begin
      if (retire_queue[k].redirect) return 1;
    end
    return 0;
  endfunction

  function automatic bit head_ready_to_retire();
    return retire_queue.size() > 0 && retire_queue[0].ready_cycle <= core_cycle && !retire_queue[0].wrong;
  endfunction

  // this cycle's update, or none
  bpu_update current_update;
  retire_record_t current_record;
  bit current_from_queue;
  bit current_injected;
  bit current_timed;
  injection_t current_injection;

  function automatic void choose_update();
    bpu_update u;
    injection_t j;
    current_update = null;
    current_from_queue = 0;
    current_injected = 0;
    current_timed = 0;

    if ((core_mode == CORE_RESET || first_ready_cycle) && probe_update) begin
      u = new;
      u.addr = '0;
      u.meta = '0;
      u.ckpt = '0;
      u.br_valid = '0;
      u.taken = '0;
      u.redirect = 0;
      current_update = u;
      return;
    end
    if (core_mode != CORE_STRICT) return;

    // nothing else is offered while a timed update waits for its cycle
    if (timed_update != null) begin
      if (bist_request_pending && bist_request_edges == timed_update_edges) begin
        current_update = timed_update;
        current_timed = 1;
      end
      return;
    end

    // Injected updates wait for an idle update pipe, so that the model's head is the head at U1. A plain
    // one lets a head that is due for a redirect go first, or the fetch unit would never leave its wrong path.
    if (injections.size() > 0 && core_mode == CORE_STRICT
        && !(injections[0].from_retire_head && !injections[0].redirect && retire_queue.size() > 0 && retire_queue[0].redirect)) begin
      j = injections[0];
      if (model.u1 != null || model.in_r1 || model.in_r2) return;
      if (j.from_retire_head && !head_ready_to_retire()) return;
      u = new;
      if (j.from_retire_head) begin
        current_record = retire_queue[0];
        u.addr = current_record.addr;
        u.meta = current_record.meta;
        u.br_valid = current_record.br_valid;
        u.taken = current_record.taken;
      end else begin
        u.addr = j.given ? j.addr : rng.address();
        u.meta = j.given ? j.meta : '0;
        u.br_valid = j.br_valid;
        u.taken = j.given ? j.taken : 2'(rng.next());
      end
      u.redirect = j.redirect;
      u.ckpt = j.tag_from_head ? 6'(int'(model.head) + j.tag_offset) : j.tag;
      current_update = u;
      current_injected = 1;
      current_injection = j;
      return;
    end

    if (!mix.update_on || !head_ready_to_retire()) return;
    if (stall_left > 0) begin
      stall_left--;
      return;
    end
    if (rng.chance(mix.stall_pct)) begin
      stall_left = rng.range(0, mix.stall_max - 1);
      return;
    end
    current_record = retire_queue[0];
    u = new;
    u.addr = current_record.addr;
    u.meta = current_record.meta;
    u.ckpt = current_record.ckpt;
    u.br_valid = current_record.br_valid;
    u.taken = current_record.taken;
    u.redirect = current_record.redirect;
    current_update = u;
    current_from_queue = 1;
  endfunction

  function automatic void drive_update();
    if (current_update == null) begin
      upd_valid = 0;
      upd_redirect = rng.chance(30);
      upd_addr = rng.address();
      upd_ckpt = 6'(rng.next());
      return;
    end
    upd_valid = 1;
    upd_addr = current_update.addr;
    upd_meta = current_update.meta;
    upd_ckpt = current_update.ckpt;
    upd_br_valid = current_update.br_valid;
    upd_taken = current_update.taken;
    upd_redirect = current_update.redirect;
  endfunction

  // what the fetch unit does once its update is accepted
  function automatic void update_accepted();
    int resume = -1;
    update_fires++;
    if (measuring) window_updates++;
    if (current_injected) begin
      void'(injections.pop_front());
      if (current_injection.from_retire_head) begin
        void'(retire_queue.pop_front());
        resume = current_record.trace_index + 1;
      end else begin
        resume = current_injection.resume_index;
      end
    end else if (current_from_queue) begin
      void'(retire_queue.pop_front());
      resume = current_record.trace_index + 1;
    end else if (current_timed) begin
      timed_update = null;
      timed_update_taken = 1;
    end else if (probe_update) begin
      probe_update = 0;
    end
    if (current_update.redirect) begin
      redirect_fires++;
      if (measuring) window_redirects++;
      flush_fetch_unit();
      if (resume >= 0) cursor = resume;
      restart_from = core_cycle;
      restart_clean = 1;
    end
  endfunction

  // choose and drive this cycle's request; returns the fire flag
  function automatic bit drive_fetch(bit redirect_now);
    bit valid = 0;
    logic [47:0] addr;
    trace_entry_t entry;
    bit use_trace;

    if (core_mode == CORE_RESET || core_mode == CORE_BIST) begin
      valid = probe_fetch;
    end else if (first_ready_cycle && probe_fetch) begin
      valid = 1;
    end else if (mix.fetch_on && (sequence_end < 0 || cursor < sequence_end || wrong_path)) begin
      if (redirect_now) begin
        valid = rng.chance(mix.fetch_r0_pct);
      end else if (gap_left > 0) begin
        gap_left--;
      end else if (rng.chance(mix.fetch_gap_pct)) begin
        gap_left = rng.range(0, mix.fetch_gap_max - 1);
      end else begin
        valid = 1;
      end
    end

    use_trace = !wrong_path || !rng.chance(mix.wrong_random_pct);
    entry = code_path.at(cursor);
    addr = use_trace ? entry.addr : rng.address();
    fetch_req_valid = valid;
    fetch_req_addr = addr;

    if (restart_from >= 0 && !redirect_now && core_cycle > restart_from && !valid) restart_clean = 0;
    if (!(valid && fetch_req_ready === 1'b1 && core_rst_n)) return 0;

    fetch_fires++;
    if (measuring) window_fetches++;
    if (restart_from >= 0 && !redirect_now && core_cycle > restart_from) begin
      if (restart_clean && int'(core_cycle - restart_from) > redirect_restart_max) begin
        redirect_restart_max = int'(core_cycle - restart_from);
      end
      restart_from = -1;
    end
    if (redirect_now) begin
      r0_accepts++;
      return 1;
    end
    begin
      fetch_record_t f;
      f.trace_index = wrong_path ? -1 : cursor;
      f.wrong = wrong_path;
      f.pre_retired = probe_update_fired_now;
      f.accept_cycle = core_cycle;
      f.addr = addr;
      inflight.push_back(f);
    end
    if (!wrong_path) cursor++;
    return 1;
  endfunction

  // -------------------------------------------------------------------------
  // macro writes
  // -------------------------------------------------------------------------

  // Writes that land within this many edges of the reset pin falling come from blocks and updates in
  // flight before the synchronized reset acts, and are not judged.
  localparam int RESET_WRITE_GRACE = 3;

  localparam int TWO_PORT_ROWS = 128;
  localparam int CKPT_ROWS = 64;
  localparam int MARCH_WRITE_ELEMENTS = 5;

  macro_write_t expected_writes [$];
  macro_write_t bist_writes [$];
  macro_write_t reset_writes [$];
  int           scope_macro [string];
  longint       reset_fall_cycle = 0;
  longint       writes_checked = 0;
  longint       sweep_writes_checked = 0;
  longint       bist_writes_checked = 0;

  function automatic string macro_name(int macro);
    if (macro < NUM_TAGGED) return $sformatf("u_tage_t%0d", macro);
    if (macro == NUM_TAGGED) return "u_bimodal";
    if (macro == NUM_TAGGED + 1) return "u_sc_w0";
    if (macro == NUM_TAGGED + 2) return "u_sc_w1";
    return "u_ckpt";
  endfunction

  // instance name inside a hierarchical or flattened name, not followed by a digit
  function automatic bit names_instance(string scope, string name);
    byte next;
    for (int i = 0; i + name.len() <= scope.len(); i++) begin
      if (scope.substr(i, i + name.len() - 1) == name) begin
        if (i + name.len() == scope.len()) return 1;
        next = scope.getc(i + name.len());
        if (next < 8'h30 || next > 8'h39) return 1;
      end
    end
    return 0;
  endfunction

  // macro index of a write monitor scope, -1 for none and -2 for more than one
  function automatic int scope_to_macro(string scope);
    int found = -1;
    if (scope_macro.exists(scope)) return scope_macro[scope];
    for (int k = 0; k < NUM_MACROS; k++) begin
      if (names_instance(scope, macro_name(k))) found = (found == -1) ? k : -2;
    end
    scope_macro[scope] = found;
    return found;
  endfunction

  function automatic logic [255:0] macro_mask(int macro);
    return (macro == NUM_TAGGED + 3) ? {256{1'b1}} : {192'b0, 64'hFFFF_FFFF_FFFF_FFFF};
  endfunction

  function automatic string describe_write(macro_write_t w);
    return $sformatf("%s row %0d mask %h data %h", macro_name(w.macro), w.row, w.mask, w.data & w.mask);
  endfunction

  // row and mask exactly, data under the mask
  function automatic bit same_write(macro_write_t seen, macro_write_t want);
    return seen.macro == want.macro && seen.row == want.row && seen.mask === want.mask
           && (seen.data & want.mask) === (want.data & want.mask);
  endfunction

  // writes that landed at the edge before this step, as the macro models report them
  function automatic void take_write_events(ref macro_write_t seen [$]);
    bpu_fault_pkg::write_event_t event_in;
    macro_write_t w;
    while (bpu_fault_pkg::write_events.size() > 0) begin
      event_in = bpu_fault_pkg::write_events.pop_front();
      w.macro = scope_to_macro(event_in.scope);
      w.row = event_in.row;
      w.data = event_in.data;
      w.mask = event_in.mask;
      w.cycle = core_cycle;
      if (w.macro < 0) fail($sformatf("write from %s, which names no single macro", event_in.scope));
      else seen.push_back(w);
    end
  endfunction

  // Compare the writes that landed at the last edge with those the model made at its last tick. Writes
  // in a BIST run or a reset are kept for the checks at their end.
  function automatic void check_macro_writes();
    macro_write_t seen [$];
    macro_write_t want [$];
    int found;
    want = expected_writes;
    expected_writes.delete();
    take_write_events(seen);
    foreach (seen[k]) begin
      found = -1;
      foreach (want[j]) begin
        if (found < 0 && want[j].macro == seen[k].macro) found = j;
      end
      case (core_mode)
        CORE_STRICT: begin
          if (found < 0) begin
            fail($sformatf("write that the model does not make: %s", describe_write(seen[k])));
          end else begin
            if (!same_write(seen[k], want[found])) begin
              fail($sformatf("write differs from the model: %s, model %s", describe_write(seen[k]),
                             describe_write(want[found])));
            end
            writes_checked++;
            want.delete(found);
          end
        end
        CORE_BIST: bist_writes.push_back(seen[k]);
        default: begin
          if (core_cycle - reset_fall_cycle > RESET_WRITE_GRACE) reset_writes.push_back(seen[k]);
        end
      endcase
    end
    if (core_mode == CORE_STRICT) begin
      foreach (want[j]) fail($sformatf("write of the model did not land: %s", describe_write(want[j])));
    end
  endfunction

  // every row of every two-port macro once, zeros under a full mask, in 128 consecutive edges
  function automatic void check_sweep(macro_write_t writes [$], string when);
    bit row_seen [TWO_PORT_ROWS];
    longint first_cycle;
    int count;
    for (int m = 0; m < NUM_MACROS; m++) begin
      count = 0;
      foreach (row_seen[r]) row_seen[r] = 0;
      foreach (writes[k]) begin
        if (writes[k].macro != m) continue;
        if (m == NUM_TAGGED + 3) begin
          fail($sformatf("checkpoint write in the sweep %s: %s", when, describe_write(writes[k])));
          continue;
        end
        if (count == 0) first_cycle = writes[k].cycle;
        count++;
        if (writes[k].mask !== macro_mask(m) || (writes[k].data & writes[k].mask) !== '0
            || writes[k].row < 0 || writes[k].row >= TWO_PORT_ROWS || row_seen[writes[k].row]) begin
          fail($sformatf("sweep write %s: %s", when, describe_write(writes[k])));
        end else begin
          row_seen[writes[k].row] = 1;
        end
        if (writes[k].cycle != first_cycle + longint'(count - 1)) begin
          fail($sformatf("sweep of %s %s skipped a cycle at row %0d", macro_name(m), when, writes[k].row));
        end
        sweep_writes_checked++;
      end
      if (m < NUM_TAGGED + 3 && count != TWO_PORT_ROWS) begin
        fail($sformatf("sweep %s wrote %0d rows of %s", when, count, macro_name(m)));
      end
    end
  endfunction

  // The write elements of March C- in order, w0 up, w1 up, w0 up, w1 down and w0 down, one shared
  // sequence for the two-port macros and one for the checkpoint macro. The sweep follows on the
  // two-port macros.
  function automatic void check_bist_writes();
    macro_write_t march [$];
    macro_write_t sweep [$];
    macro_write_t want;
    int rows;
    int index;
    longint lead_cycle [$];
    for (int m = 0; m < NUM_MACROS; m++) begin
      rows = (m == NUM_TAGGED + 3) ? CKPT_ROWS : TWO_PORT_ROWS;
      march.delete();
      foreach (bist_writes[k]) begin
        if (bist_writes[k].macro != m) continue;
        if (march.size() < MARCH_WRITE_ELEMENTS * rows) march.push_back(bist_writes[k]);
        else sweep.push_back(bist_writes[k]);
      end
      if (march.size() != MARCH_WRITE_ELEMENTS * rows) begin
        fail($sformatf("BIST wrote %0d rows of %s, expected %0d", march.size(), macro_name(m),
                       MARCH_WRITE_ELEMENTS * rows));
        continue;
      end
      foreach (march[k]) begin
        index = k % rows;
        want.macro = m;
        want.row = (k / rows == 3 || k / rows == 4) ? rows - 1 - index : index;
        want.mask = macro_mask(m);
        want.data = (k / rows == 1 || k / rows == 3) ? macro_mask(m) : '0;
        if (!same_write(march[k], want)) begin
          fail($sformatf("BIST write %0d differs: %s, expected %s", k, describe_write(march[k]), describe_write(want)));
          break;
        end
        if (m == 0) lead_cycle.push_back(march[k].cycle);
        else if (m < NUM_TAGGED + 3 && march[k].cycle != lead_cycle[k]) begin
          fail($sformatf("BIST write %0d of %s not in step with %s", k, macro_name(m), macro_name(0)));
          break;
        end
        bist_writes_checked++;
      end
    end
    check_sweep(sweep, "after BIST");
    bist_writes.delete();
  endfunction

  function automatic void enter_reset_mode();
    core_mode = CORE_RESET;
    bist_done_expected = 0;
    bist_fail_expected = '0;
    flush_fetch_unit();
    injections.delete();
    restart_from = -1;
  endfunction

  always @(negedge core_rst_n) begin
    core_reset_fell = 1;
    #0.01;
    if (core_rst_n === 1'b0 && (fetch_req_ready !== 1'b0 || fetch_rsp_valid !== 1'b0 || upd_ready !== 1'b0)) begin
      fail("handshake outputs did not fall with core_rst_n");
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) edges_since_release <= 0;
    else edges_since_release <= edges_since_release + 1;
  end

  always @(posedge core_clk) begin
    if (bist_request_pending) bist_request_edges++;
  end

  always @(negedge core_clk) core_step();

  function automatic void core_step();
    model_outputs_t expected;
    bit fetch_fire;
    bit update_fire;
    bit redirect_now;
    bit hold_now;
    logic [47:0] addr;
    bit rsp_valid_now = (fetch_rsp_valid === 1'b1);

    core_cycle++;
    if (measuring) window_cycles++;
    first_ready_cycle = 0;
    check_macro_writes();

    // reset
    if (core_reset_fell) begin
      reset_fall_cycle = core_cycle;
      reset_writes.delete();
      bist_writes.delete();
    end
    if (!core_rst_n || core_reset_fell) begin
      core_reset_fell = 0;
      if (core_mode != CORE_RESET) enter_reset_mode();
    end
    if (core_mode == CORE_RESET && !core_rst_n) begin
      if (fetch_req_ready !== 1'b0 || fetch_rsp_valid !== 1'b0 || upd_ready !== 1'b0) begin
        fail($sformatf("handshake output active during core reset: %b%b%b", fetch_req_ready, fetch_rsp_valid, upd_ready));
      end
    end

    if (core_mode == CORE_BIST && core_cycle == bist_run_start && (fetch_req_ready !== 1'b0 || upd_ready !== 1'b0)) begin
      fail("both ready outputs must be low in the cycle after the BIST hold begins");
    end

    // leaving reset or BIST: the model restarts at the first ready cycle
    if ((core_mode == CORE_RESET && core_rst_n) || core_mode == CORE_BIST) begin
      if (fetch_req_ready === 1'b1) begin
        if (core_mode == CORE_RESET) begin
          sweep_edges = edges_since_release;
          if (sweep_edges < (test_mode ? SWEEP_EDGES_MIN_TEST : SWEEP_EDGES_MIN) || sweep_edges > SWEEP_EDGES_MAX) begin
            fail($sformatf("ready rose %0d edges after core_rst_n, expected %0d to %0d", sweep_edges,
                           test_mode ? SWEEP_EDGES_MIN_TEST : SWEEP_EDGES_MIN, SWEEP_EDGES_MAX));
          end
          check_sweep(reset_writes, "after core reset");
          reset_writes.delete();
          model.core_reset();
        end else begin
          check_bist_writes();
          bist_hold_cycles = int'(core_cycle - bist_run_start);
          if (bist_hold_cycles < BIST_HOLD_MIN || bist_hold_cycles > BIST_HOLD_MAX) begin
            fail($sformatf("BIST held the ports for %0d cycles, expected %0d to %0d", bist_hold_cycles, BIST_HOLD_MIN,
                           BIST_HOLD_MAX));
          end
          model.bist_reinit();
        end
        core_mode = CORE_STRICT;
        first_ready_cycle = 1;
      end else begin
        if (fetch_rsp_valid !== 1'b0 || upd_ready !== 1'b0) begin
          fail($sformatf("fetch_rsp_valid %b upd_ready %b while fetch_req_ready is low after reset or BIST",
                         fetch_rsp_valid, upd_ready));
        end
        if (core_mode == CORE_RESET && edges_since_release > SWEEP_EDGES_MAX + 2) begin
          fail("fetch_req_ready never rose after core reset");
          core_mode = CORE_STRICT;
          model.core_reset();
        end
        if (core_mode == CORE_BIST && core_cycle - bist_run_start > BIST_HOLD_MAX + 2) begin
          fail("fetch_req_ready never rose after the BIST run");
          core_mode = CORE_STRICT;
          model.bist_reinit();
        end
      end
    end

    // compare with the model
    expected = model.outputs();
    if (core_mode == CORE_STRICT) begin
      check_strict(expected);
      if (rsp_valid_now) take_response();
    end

    // update, then request
    choose_update();
    drive_update();
    update_fire = (current_update != null) && upd_ready === 1'b1 && core_rst_n;
    redirect_now = update_fire && current_update.redirect;
    probe_update_fired_now = update_fire && !current_from_queue && !current_injected && !current_timed;
    if (update_fire) update_accepted();
    fetch_fire = drive_fetch(redirect_now);
    addr = fetch_req_addr;
    probe_update_fired_now = 0;

    if (trace_cycles) begin
      $display("TRACE %0d mode %s req %b/%b rsp %b/%0d/%b/%h upd %b/%b%s ckpt %0d count %0d inflight %0d retire %0d cursor %0d wrong %b theta %0d",
               core_cycle, core_mode.name(), fetch_req_valid, fetch_req_ready, rsp_valid_now, fetch_rsp_ckpt,
               fetch_rsp_taken, fetch_rsp_meta, upd_valid, upd_ready, upd_redirect ? " redirect" : "", upd_ckpt,
               model.count, inflight.size(), retire_queue.size(), cursor, wrong_path, model.theta);
    end

    // the first ready cycle after a reset is already strict
    hold_now = bist_request_pending && bist_request_edges == BIST_START_EDGES;
    if (hold_now) bist_request_pending = 0;
    if (core_mode == CORE_STRICT && hold_now) begin
      model.bist_hold(update_fire, update_fire ? current_update : null);
      expected_writes.delete();
      bist_runs_seen++;
      bist_run_start = core_cycle + 1;
      core_mode = CORE_BIST;
      flush_fetch_unit();
      injections.delete();
      if (timed_update != null) fail("the timed update was not accepted by the first cycle of the BIST hold");
      timed_update = null;
    end else if (core_mode == CORE_STRICT) begin
      model.tick(fetch_fire, addr, update_fire, update_fire ? current_update : null);
      if (model.model_errors > 0) begin
        fail("reference model reported an inconsistency");
        model.model_errors = 0;
      end
      expected_writes = model.write_log;
      model.write_log.delete();
    end
  endfunction

  // -------------------------------------------------------------------------
  // core-side helpers for the tests
  // -------------------------------------------------------------------------

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_core_strict(int limit = 4000);
    int n = 0;
    while (core_mode != CORE_STRICT) begin
      @(negedge core_clk);
      n++;
      if (n > limit) begin
        fail("core never became ready");
        return;
      end
    end
  endtask

  // stop new requests, retire everything in flight, then stop updates
  task automatic drain(int limit = 3000);
    int n = 0;
    mix.fetch_on = 0;
    mix.redirect_random_pct = 0;
    mix.stall_pct = 0;
    while (!(inflight.size() == 0 && retire_queue.size() == 0 && injections.size() == 0 && model.idle()
             && core_mode == CORE_STRICT)) begin
      @(negedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("traffic did not drain: %0d in flight, %0d to retire", inflight.size(), retire_queue.size()));
        return;
      end
    end
    core_cycles(2);
  endtask

  task automatic inject(injection_t j, int limit = 2000);
    int n = 0;
    int queued = injections.size();
    injections.push_back(j);
    while (injections.size() > queued) begin
      @(negedge core_clk);
      n++;
      if (n > limit) begin
        fail("injected update was never accepted");
        injections.delete();
        return;
      end
    end
  endtask

  function automatic injection_t plain_injection(logic [5:0] tag, logic [1:0] br_valid);
    injection_t j;
    j.redirect = 0;
    j.from_retire_head = 0;
    j.tag_from_head = 0;
    j.tag_offset = 0;
    j.tag = tag;
    j.br_valid = br_valid;
    j.resume_index = -1;
    j.given = 0;
    j.addr = '0;
    j.meta = '0;
    j.taken = '0;
    return j;
  endfunction

  // a plain update with the given address, outcome and metadata
  function automatic injection_t given_injection(logic [47:0] addr, logic [1:0] br_valid, logic [1:0] taken,
                                                 slot_meta_t slot0, slot_meta_t slot1, logic [6:0] sc1_row);
    injection_t j = plain_injection(6'(model.head), br_valid);
    j.given = 1;
    j.addr = addr;
    j.taken = taken;
    j.meta[SLOT_META_BITS-1:0] = slot0;
    j.meta[2*SLOT_META_BITS-1:SLOT_META_BITS] = slot1;
    j.meta[142:136] = sc1_row;
    return j;
  endfunction

  // a redirect or update built from the oldest block in the retire queue, with its tag moved
  function automatic injection_t head_injection(bit redirect, int tag_offset);
    injection_t j = plain_injection(0, 0);
    j.redirect = redirect;
    j.from_retire_head = 1;
    j.tag_from_head = 1;
    j.tag_offset = tag_offset;
    return j;
  endfunction

  // a redirect that releases nothing and trains nothing, so only the speculative state resets
  function automatic injection_t recovery_injection(int resume_index);
    injection_t j = plain_injection(0, 0);
    j.redirect = 1;
    j.tag_from_head = 1;
    j.tag_offset = 40;
    j.resume_index = resume_index;
    return j;
  endfunction

  // move the core reset pin away from core_clk edges, where the testbench samples it
  task automatic set_core_reset_pin(bit level);
    @(negedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = level;
  endtask

  task automatic core_reset_pulse(real low_ns);
    core_rst_n = 0;
    #(low_ns);
    core_rst_n = 1;
  endtask

  // -------------------------------------------------------------------------
  // register port
  // -------------------------------------------------------------------------

  function automatic logic [31:0] expected_register(logic [7:0] addr);
    logic [31:0] value = '0;
    case (addr)
      REG_ID: value = BPU_ID;
      REG_STATUS: begin
        value[0] = model.error;
        value[3] = bist_done_expected;
        value[4] = bist_done_expected && bist_fail_expected == 0;
      end
      REG_CONTROL: value = {28'b0, model.alloc_disable, 1'b0, model.loop_enable, model.sc_enable};
      REG_BIST: begin
        value[NUM_MACROS-1:0] = bist_fail_expected;
        value[16] = bist_done_expected;
      end
      REG_UPDATES: value = model.update_count;
      REG_REDIRECTS: value = model.redirect_count;
      default: value = '0;
    endcase
    return value;
  endfunction

  task automatic rp_raise(bit we, logic [7:0] addr, logic [31:0] wdata);
    @(negedge port_clk);
    rp_we = we;
    rp_addr = addr;
    rp_wdata = wdata;
    rp_req = 1;
  endtask

  int ack_edges;

  // wait for rp_ack at the given level; seen stays 0 on a time-out
  task automatic rp_wait_ack(bit level, int limit, output bit seen, output int edges);
    seen = 0;
    edges = 0;
    while (edges < limit) begin
      @(negedge port_clk);
      edges++;
      if (rp_ack === level) begin
        seen = 1;
        return;
      end
    end
  endtask

  // Acknowledge latency in port_clk cycles, of accesses with no reset in between. The pin registers,
  // the two synchronizers and the core cycle give about five to rise and two to fall.
  localparam int RP_ACK_RISE_MIN = 4;
  localparam int RP_ACK_RISE_MAX = 7;
  localparam int RP_ACK_FALL_MAX = 3;

  int rp_rise_min = 1000;
  int rp_rise_max = 0;
  int rp_fall_max = 0;
  int resets_seen = 0;

  always @(negedge core_rst_n or negedge port_rst_n) resets_seen++;

  task automatic reg_access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    bit seen;
    logic [31:0] held;
    int resets_before;
    int rise_edges;
    int fall_edges = 0;
    rdata = 'x;
    if (rp_ack !== 1'b0) begin
      rp_wait_ack(1'b0, 400, seen, ack_edges);
      if (!seen) fail("rp_ack high before a new request");
    end
    resets_before = resets_seen;
    rp_raise(we, addr, wdata);
    rp_wait_ack(1'b1, 400, seen, rise_edges);
    if (!seen) begin
      fail($sformatf("register access to %h never acknowledged", addr));
      rp_req = 0;
      return;
    end
    rdata = rp_rdata;
    held = rp_rdata;
    if (we && rdata !== '0) fail($sformatf("write to %h acknowledged with read data %h", addr, rdata));
    rp_req = 0;
    while (rp_ack === 1'b1) begin
      if (rp_rdata !== held) fail("rp_rdata changed while rp_ack was high");
      @(negedge port_clk);
      fall_edges++;
    end
    if (resets_seen == resets_before && core_rst_n && port_rst_n) begin
      if (rise_edges < RP_ACK_RISE_MIN || rise_edges > RP_ACK_RISE_MAX || fall_edges < 1 || fall_edges > RP_ACK_FALL_MAX) begin
        fail($sformatf("rp_ack rose %0d and fell %0d port_clk cycles after rp_req", rise_edges, fall_edges));
      end
      if (rise_edges < rp_rise_min) rp_rise_min = rise_edges;
      if (rise_edges > rp_rise_max) rp_rise_max = rise_edges;
      if (fall_edges > rp_fall_max) rp_fall_max = fall_edges;
    end
    if (we && addr == REG_CONTROL) begin
      model.sc_enable = wdata[0];
      model.loop_enable = wdata[1];
      model.alloc_disable = wdata[3];
      if (wdata[2]) model.error = 0;
    end
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what = "");
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expected) fail($sformatf("register %h %s reads %h, expected %h", addr, what, rdata, expected));
  endtask

  task automatic reg_expect_model(logic [7:0] addr);
    reg_expect(addr, expected_register(addr), "against the model");
  endtask

  task automatic check_all_registers();
    reg_expect_model(REG_ID);
    reg_expect_model(REG_STATUS);
    reg_expect_model(REG_CONTROL);
    reg_expect_model(REG_BIST);
    reg_expect_model(REG_UPDATES);
    reg_expect_model(REG_REDIRECTS);
  endtask

  always @(negedge port_rst_n) begin
    #0.01;
    if (port_rst_n === 1'b0 && rp_ack !== 1'b0) fail("rp_ack did not fall with port_rst_n");
  end

  always @(negedge port_clk) begin
    if (port_rst_n === 1'b0 && rp_ack !== 1'b0) fail("rp_ack high during port reset");
  end

  // -------------------------------------------------------------------------
  // TAP
  // -------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  realtime last_tck_fall = 0;
  longint tdo_checks = 0;
  int ir_shifts = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SEL_DR : RTI;
      SEL_DR: return tms ? SEL_IR : CAP_DR;
      CAP_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPD_DR : SHIFT_DR;
      UPD_DR: return tms ? SEL_DR : RTI;
      SEL_IR: return tms ? TLR : CAP_IR;
      CAP_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPD_IR : SHIFT_IR;
      default: return tms ? SEL_DR : RTI;
    endcase
  endfunction

  // controller state as the testbench sees it; tdo is zero outside the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_state != SHIFT_DR && tap_state != SHIFT_IR) begin
        tdo_checks++;
        if (tap_tdo !== 1'b0) fail($sformatf("tap_tdo %b in TAP state %s", tap_tdo, tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  always @(negedge tck) last_tck_fall = $realtime;

  always @(tap_tdo) begin
    if (trst_n === 1'b1 && $realtime > 0 && $realtime != last_tck_fall) begin
      fail("tap_tdo changed away from a falling tck edge");
    end
  end

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_steps(bit tms, int n);
    bit unused;
    repeat (n) tap_step(tms, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
  endtask

  // from Run-Test/Idle (or Test-Logic-Reset) to Run-Test/Idle through Update-IR; every shift checks the capture value
  task automatic tap_shift_ir(logic [3:0] instruction);
    bit tdo;
    logic [3:0] captured;
    if (tap_state == TLR) tap_steps(1'b0, 1);
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, instruction[k], tdo);
      captured[k] = tdo;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    ir_shifts++;
    if (captured !== 4'b0101) fail($sformatf("IR capture %b, expected 0101", captured));
  endtask

  // from Run-Test/Idle (or Test-Logic-Reset) to Run-Test/Idle through Update-DR
  task automatic tap_shift_dr(logic [63:0] data_in, int length, output logic [63:0] data_out,
                              input bit on_update = 0);
    bit tdo;
    data_out = '0;
    if (tap_state == TLR) tap_steps(1'b0, 1);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);

    // the start request rises at the edge that leaves Update-DR
    if (on_update) begin
      bist_request_pending = 1;
      bist_request_edges = 0;
    end
  endtask

  task automatic tap_expect_idcode(string when);
    logic [63:0] value;
    tap_shift_dr(64'h0, 32, value);
    if (value[31:0] !== IDCODE) fail($sformatf("IDCODE %h %s, expected %h", value[31:0], when, IDCODE));
  endtask

  function automatic logic [15:0] expected_bist_dr(bit running);
    logic [15:0] value = '0;
    value[0] = bist_done_expected;
    value[1] = running;
    value[2 +: NUM_MACROS] = bist_fail_expected;
    return value;
  endfunction

  realtime bist_start_ns = 0;
  realtime bist_end_ns = 0;

  int bist_runs_before = 0;

  task automatic bist_start();
    logic [63:0] unused;
    tap_shift_ir(IR_BIST);
    bist_start_ns = $realtime;
    bist_runs_before = bist_runs_seen;
    tap_shift_dr(64'h1, NUM_MACROS + 2, unused, 1'b1);
  endtask

  // Poll the BIST register through the TAP until the ports are ready again after the run that the
  // last start began. A run can end before the first poll, so the run is counted at the core ports
  // and not by the running bit. A poll captured well inside the run must show it running.
  task automatic bist_wait_done(int limit_polls = 16);
    logic [63:0] value;
    logic [15:0] running_value;
    int polls = 0;
    bit finished;
    longint age;
    running_value = '0;
    running_value[1] = 1'b1;
    tap_shift_ir(IR_BIST);
    forever begin
      finished = bist_runs_seen > bist_runs_before && core_mode == CORE_STRICT;
      age = (bist_runs_seen > bist_runs_before && core_mode == CORE_BIST) ? core_cycle - bist_run_start : -1;
      tap_shift_dr(64'h0, NUM_MACROS + 2, value);
      polls++;
      if (finished) break;
      if (age >= BIST_POLL_AGE_MIN && age <= BIST_POLL_AGE_MAX && value[15:0] !== running_value) begin
        fail($sformatf("BIST register through the TAP %h %0d cycles into the run, expected %h", value[15:0], age,
                       running_value));
      end
      if (polls >= limit_polls) begin
        fail(bist_runs_seen > bist_runs_before ? "ports not ready again after the BIST run" : "BIST start did not hold the ports");
        return;
      end
    end
    if (bist_runs_seen != bist_runs_before + 1) fail($sformatf("%0d BIST runs after one start", bist_runs_seen - bist_runs_before));
    bist_end_ns = $realtime;
    bist_done_expected = 1;
    if (value[15:0] !== expected_bist_dr(1'b0)) begin
      fail($sformatf("BIST register through the TAP %h, expected %h", value[15:0], expected_bist_dr(1'b0)));
    end
  endtask

  // wait until the core ports show a BIST run
  task automatic bist_wait_running(int limit = 400);
    int n = 0;
    while (bist_runs_seen == bist_runs_before) begin
      @(negedge core_clk);
      n++;
      if (n > limit) begin
        fail("BIST start did not hold the ports");
        return;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // power-up
  // -------------------------------------------------------------------------

  task automatic power_up();
    core_rst_n = 0;
    port_rst_n = 0;
    trst_n = 0;
    #(20 * core_period_ns + 25.0);
    trst_n = 1;
    #3.1;
    port_rst_n = 1;
    #1.7;
    bpu_fault_pkg::monitor_enable = 1'b1;
    core_rst_n = 1;
    wait_core_strict();
  endtask

  // -------------------------------------------------------------------------
  // tests
  // -------------------------------------------------------------------------

  task automatic test_workload();
    mix = normal_mix();
    mix.fetch_gap_pct = 0;
    mix.stall_pct = 0;
    mix.fetch_r0_pct = 100;
    mix.redirect_random_pct = 4;
    core_cycles(1500);

    // let the last redirect pass before the window
    mix = steady_mix(16);
    while (redirect_pending()) @(negedge core_clk);
    core_cycles(80);

    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    measuring = 1;
    core_cycles(3000);
    measuring = 0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (window_redirects != 0) fail("redirect inside the measuring window");

    mix = normal_mix();
    mix.fetch_gap_pct = 0;
    mix.stall_pct = 0;
    mix.fetch_r0_pct = 0;
    mix.redirect_random_pct = 6;
    core_cycles(800);
    drain();
    check_all_registers();

    $display("FIGURE fetch_rate_pct %0d", (window_fetches * 100) / window_cycles);
    $display("FIGURE update_rate_pct %0d", (window_updates * 100) / window_cycles);
    $display("FIGURE response_latency_max %0d", response_latency_max);
    $display("FIGURE redirect_restart_max %0d", redirect_restart_max);
    if (redirect_restart_max < 0) fail("no redirect restart was measured");
  endtask

  // training counted by the model over a stretch of traffic
  typedef struct {
    int claims;
    int decays;
    int held;
    int provider;
    int bimodal;
    int weights;
    int threshold;
    int loop_retires;
    int loop_allocations;
  } training_counts_t;

  function automatic training_counts_t training_counts();
    training_counts_t c;
    c.claims = model.stat_claims;
    c.decays = model.stat_decays;
    c.held = model.stat_allocations_held;
    c.provider = model.stat_provider_trains;
    c.bimodal = model.stat_bimodal_trains;
    c.weights = model.stat_weight_trains;
    c.threshold = model.stat_threshold_moves;
    c.loop_retires = model.stat_loop_retires;
    c.loop_allocations = model.stat_loop_allocations;
    return c;
  endfunction

  function automatic training_counts_t counts_since(training_counts_t start);
    training_counts_t c = training_counts();
    c.claims -= start.claims;
    c.decays -= start.decays;
    c.held -= start.held;
    c.provider -= start.provider;
    c.bimodal -= start.bimodal;
    c.weights -= start.weights;
    c.threshold -= start.threshold;
    c.loop_retires -= start.loop_retires;
    c.loop_allocations -= start.loop_allocations;
    return c;
  endfunction

  function automatic string describe_counts(training_counts_t c);
    return $sformatf("%0d claims, %0d decays, %0d held off, %0d provider, %0d bimodal and %0d weight updates, %0d threshold moves, %0d loop retires, %0d loop allocations",
                     c.claims, c.decays, c.held, c.provider, c.bimodal, c.weights, c.threshold, c.loop_retires,
                     c.loop_allocations);
  endfunction

  // CONTROL writes are made with fetch and update idle
  task automatic set_alloc_disable(bit value);
    drain();
    reg_write(REG_CONTROL, {28'b0, value, 1'b0, model.loop_enable, model.sc_enable});
    reg_expect_model(REG_CONTROL);
  endtask

  // +alloc_toggle=1 sets alloc_disable for the middle half of each part
  task automatic random_part(int cycles);
    training_counts_t start;
    training_counts_t seen;
    mix = (mix_name == "stress") ? stress_mix() : normal_mix();
    if (!alloc_toggle) begin
      core_cycles(cycles);
      return;
    end
    core_cycles(cycles / 4);
    set_alloc_disable(1'b1);
    start = training_counts();
    mix = (mix_name == "stress") ? stress_mix() : normal_mix();
    core_cycles(cycles / 2);
    drain();
    seen = counts_since(start);
    if (seen.claims != 0 || seen.decays != 0) fail("the model allocated with alloc_disable set");
    if (seen.held == 0) fail("alloc_disable was set while no allocation fell due");
    $display("INFO random traffic with alloc_disable set: %0d allocations held off", seen.held);
    set_alloc_disable(1'b0);
    mix = (mix_name == "stress") ? stress_mix() : normal_mix();
    core_cycles(cycles / 4);
  endtask

  task automatic test_random();
    random_part(2500);
    drain();
    check_all_registers();
    random_part(2500);
    drain();
    check_all_registers();
  endtask

  // The register read raised here waits through the core reset. Request and update stay valid
  // through the reset, so both are taken in the first ready cycle.
  task automatic core_reset_mid_traffic(real phase, real low_ns);
    logic [31:0] rdata;
    probe_fetch = 1;
    probe_update = 1;
    #(core_period_ns * phase);
    fork
      core_reset_pulse(low_ns);
      begin
        #(low_ns / 3.0);
        reg_read(REG_CONTROL, rdata);
        if (rdata !== 32'h3) fail($sformatf("CONTROL read across a core reset gave %h, expected the reset value 3", rdata));
      end
    join
    tap_expect_idcode("in the first cycles after a core reset");
    wait_core_strict();
    probe_fetch = 0;
    if (probe_update) fail("the update waiting at the end of core reset was not accepted in the first ready cycle");
    probe_update = 0;
    $display("INFO core reset: ready rose %0d edges after core_rst_n", sweep_edges);
  endtask

  task automatic test_resets();
    logic [63:0] value;
    bit seen;

    reg_write(REG_CONTROL, 32'h1);
    mix = normal_mix();
    core_cycles(1200);
    core_reset_mid_traffic(0.37, 31.3);
    mix = normal_mix();
    core_cycles(1200);
    core_reset_mid_traffic(0.81, 24.1);
    mix = normal_mix();
    core_cycles(600);

    // A core reset with every history bit set, so that every fold had a bit to drop and only the
    // reset clears what the history side read ahead. One branch taken in every block fills the
    // buffer with ones.
    drain();
    code_path = new(PROGRAM_LOOP, seed + 41);
    code_path.loop_trip = 1 << 20;
    cursor = 0;
    inject(recovery_injection(0));
    mix = steady_mix(4);
    core_cycles(700);
    core_reset_mid_traffic(0.52, 17.9);
    mix = steady_mix(4);
    core_cycles(100);
    drain();
    code_path = new(PROGRAM_MIXED, seed + 43);
    cursor = 0;
    inject(recovery_injection(0));
    mix = normal_mix();
    core_cycles(300);

    // Port reset with a read waiting for its acknowledge. The next read is raised during the
    // reset, so the first port_clk edge after it takes the request.
    drain();
    reg_write(REG_CONTROL, 32'h2);
    mix = normal_mix();
    core_cycles(200);
    rp_raise(1'b0, REG_ID, '0);
    #(port_period_ns * 0.41);
    port_rst_n = 0;
    @(negedge port_clk);
    rp_req = 0;
    repeat (3) @(negedge port_clk);
    rp_raise(1'b0, REG_CONTROL, '0);
    #(port_period_ns * 0.23);
    port_rst_n = 1;
    rp_wait_ack(1'b1, 100, seen, ack_edges);
    if (!seen) fail("read raised during the port reset never acknowledged");
    if (rp_rdata !== expected_register(REG_CONTROL)) fail($sformatf("CONTROL after a port reset %h", rp_rdata));
    rp_req = 0;
    rp_wait_ack(1'b0, 100, seen, ack_edges);
    reg_expect_model(REG_ID);
    core_cycles(300);

    // The shortest core reset, low over two rising edges only, with traffic on both sides. The pin
    // rises before the edge at which the synchronized reset first clears the core.
    mix = normal_mix();
    core_cycles(200);
    @(posedge core_clk);
    #(core_period_ns * 0.1);
    core_rst_n = 0;
    @(posedge core_clk);
    @(posedge core_clk);
    #(core_period_ns * 0.1);
    core_rst_n = 1;
    wait_core_strict();
    mix = normal_mix();
    core_cycles(300);

    // core reset in capture mode, with traffic after it
    drain();
    set_core_reset_pin(1'b0);
    #(core_period_ns * 3);
    test_mode = 1;
    #(core_period_ns * 3);
    core_rst_n = 1;
    wait_core_strict();
    mix = normal_mix();
    core_cycles(300);
    drain();
    test_mode = 0;
    core_cycles(20);

    // TAP reset ten bits into an IDCODE shift
    tap_reset_by_tms();
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    tap_steps(1'b0, 10);
    #(tck_period_ns * 0.3);
    trst_n = 0;
    repeat (3) @(negedge tck);
    #(tck_period_ns * 0.3);
    trst_n = 1;
    tap_expect_idcode("in the first cycles after a TAP reset");
    tap_shift_ir(IR_BYPASS);
    tap_shift_dr(64'hA5, 8, value);
    if (value[7:0] !== 8'h4A) fail($sformatf("BYPASS after a TAP reset shifted out %h", value[7:0]));
    core_cycles(300);

    drain();
    check_all_registers();
    if (responses_checked < 1000) fail("too few responses checked across the resets");
  endtask

  // core reset in each phase of a register read, with the error bit set beforehand
  task automatic set_error_bit();
    inject(plain_injection(6'd0, 2'b00));
    core_cycles(4);
    if (!model.error) fail("plain update on an empty ring did not set the model's error bit");
  endtask

  task automatic test_regport();
    logic [31:0] pre;
    bit seen;
    int pre_count = 0;
    int post_count = 0;

    // every register after reset
    check_all_registers();
    reg_expect(8'h18, 0, "(unlisted)");
    reg_expect(8'h1C, 0, "(unlisted)");
    reg_expect(8'h80, 0, "(unlisted)");
    reg_expect(8'hFC, 0, "(unlisted)");
    reg_expect(8'h09, 0, "(unaligned)");

    // writes to read-only and unlisted addresses are ignored
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BIST, 32'hFFFF_FFFF);
    reg_write(REG_UPDATES, 32'hFFFF_FFFF);
    reg_write(REG_REDIRECTS, 32'hFFFF_FFFF);
    reg_write(8'h18, 32'hFFFF_FFFF);
    reg_write(8'h09, 32'h0);
    reg_write(8'hFC, 32'h0);
    check_all_registers();

    // control bits
    reg_write(REG_CONTROL, 32'hFFFF_FFF0);
    reg_expect(REG_CONTROL, 32'h0, "after writing zeros to its bits");
    reg_write(REG_CONTROL, 32'hFFFF_FFF8);
    reg_expect(REG_CONTROL, 32'h8, "with alloc_disable alone set");
    reg_write(REG_CONTROL, 32'h2);
    reg_expect(REG_CONTROL, 32'h2);
    reg_write(REG_CONTROL, 32'h5);
    reg_expect(REG_CONTROL, 32'h1);
    reg_write(REG_CONTROL, 32'h3);

    // sticky error and its clear
    set_error_bit();
    reg_expect(REG_STATUS, 32'h1, "with the error bit set");
    reg_expect(REG_STATUS, 32'h1, "read twice");
    reg_write(REG_CONTROL, 32'h3);
    reg_expect(REG_STATUS, 32'h1, "after a CONTROL write without the error clear");
    reg_write(REG_CONTROL, 32'h7);
    reg_expect(REG_STATUS, 32'h0, "after the error clear");
    reg_expect(REG_CONTROL, 32'h3, "after the error clear");

    // counters
    mix = normal_mix();
    core_cycles(1500);
    drain();
    check_all_registers();
    if (model.redirect_count == 0 || model.update_count == 0) fail("no updates or redirects to count");

    // phase 1: request raised as the core enters reset; the core never saw it, so the data is from after the reset
    set_error_bit();
    fork
      rp_raise(1'b0, REG_STATUS, '0);
      begin
        @(negedge port_clk);
        core_rst_n = 0;
      end
    join
    repeat (4) begin
      @(negedge port_clk);
      if (rp_ack !== 1'b0) fail("rp_ack rose while the core was in reset");
    end
    core_rst_n = 1;
    rp_wait_ack(1'b1, 100, seen, ack_edges);
    if (!seen) fail("read raised during core reset never acknowledged");
    if (rp_rdata !== 32'h2) fail($sformatf("read raised during core reset gave %h, expected 2 (sweep running)", rp_rdata));
    rp_req = 0;
    rp_wait_ack(1'b0, 100, seen, ack_edges);
    wait_core_strict();

    // phase 2: reset a few core cycles after the request, so either the old or the new data is right
    for (int k = 0; k < 6; k++) begin
      set_error_bit();
      rp_raise(1'b0, REG_STATUS, '0);
      #(port_period_ns * 0.5 + core_period_ns * (1.0 + 0.7 * k));
      core_rst_n = 0;
      #(core_period_ns * 12);
      core_rst_n = 1;
      rp_wait_ack(1'b1, 100, seen, ack_edges);
      if (!seen) fail("read with core reset after its request never acknowledged");
      if (rp_rdata === 32'h1) pre_count++;
      else if (rp_rdata === 32'h2) post_count++;
      else fail($sformatf("read with core reset after its request gave %h, neither 1 before nor 2 after", rp_rdata));
      rp_req = 0;
      rp_wait_ack(1'b0, 100, seen, ack_edges);
      if (!seen) fail("rp_ack stayed high after the request fell");
      wait_core_strict();
    end
    $display("INFO core reset after the request: %0d reads gave data from before, %0d from after", pre_count, post_count);

    // phase 3: reset while rp_ack is high; ack and data hold until the request falls
    set_error_bit();
    rp_raise(1'b0, REG_STATUS, '0);
    rp_wait_ack(1'b1, 100, seen, ack_edges);
    pre = rp_rdata;
    if (pre !== 32'h1) fail($sformatf("STATUS before the reset %h", pre));
    #(port_period_ns * 0.3);
    core_rst_n = 0;
    repeat (5) begin
      @(negedge port_clk);
      if (rp_ack !== 1'b1 || rp_rdata !== pre) fail($sformatf("core reset disturbed an acknowledged read: ack %b data %h", rp_ack, rp_rdata));
    end
    rp_req = 0;
    rp_wait_ack(1'b0, 20, seen, ack_edges);
    if (!seen) fail("rp_ack did not fall after the request fell during core reset");
    repeat (3) begin
      @(negedge port_clk);
      if (rp_ack !== 1'b0) fail("rp_ack rose again during core reset");
    end
    core_rst_n = 1;
    wait_core_strict();

    // phase 4: reset after the request fell while rp_ack is still high
    set_error_bit();
    rp_raise(1'b0, REG_STATUS, '0);
    rp_wait_ack(1'b1, 100, seen, ack_edges);
    rp_req = 0;
    core_rst_n = 0;
    rp_wait_ack(1'b0, 20, seen, ack_edges);
    if (!seen) fail("rp_ack did not fall after the request fell, with the core in reset");
    #(core_period_ns * 20);
    core_rst_n = 1;
    wait_core_strict();
    reg_expect(REG_STATUS, 32'h0, "after a reset behind a finished read");

    // phase 5: writes on both sides of a reset
    fork
      rp_raise(1'b1, REG_CONTROL, 32'h0);
      begin
        @(negedge port_clk);
        core_rst_n = 0;
      end
    join
    #(core_period_ns * 15);
    core_rst_n = 1;
    rp_wait_ack(1'b1, 100, seen, ack_edges);
    if (!seen) fail("write raised during core reset never acknowledged");
    rp_req = 0;
    rp_wait_ack(1'b0, 100, seen, ack_edges);
    wait_core_strict();
    model.sc_enable = 0;
    model.loop_enable = 0;
    reg_expect(REG_CONTROL, 32'h0, "after a write that waited for the end of core reset");

    rp_raise(1'b1, REG_CONTROL, 32'h1);
    rp_wait_ack(1'b1, 100, seen, ack_edges);
    core_rst_n = 0;
    #(core_period_ns * 15);
    rp_req = 0;
    core_rst_n = 1;
    rp_wait_ack(1'b0, 100, seen, ack_edges);
    wait_core_strict();
    reg_expect(REG_CONTROL, 32'h3, "after a write done before a core reset");

    // port reset before and after the acknowledge
    reg_write(REG_CONTROL, 32'h2);
    rp_raise(1'b0, REG_UPDATES, '0);
    #(port_period_ns * 0.6);
    port_rst_n = 0;
    #(port_period_ns * 0.3);
    rp_req = 0;
    repeat (3) @(negedge port_clk);
    port_rst_n = 1;
    reg_expect_model(REG_CONTROL);

    rp_raise(1'b0, REG_ID, '0);
    rp_wait_ack(1'b1, 100, seen, ack_edges);
    #(port_period_ns * 0.2);
    port_rst_n = 0;
    #(port_period_ns * 0.4);
    rp_req = 0;
    repeat (3) @(negedge port_clk);
    port_rst_n = 1;
    reg_expect_model(REG_ID);
    reg_expect_model(REG_CONTROL);
    reg_write(REG_CONTROL, 32'h3);
    mix = normal_mix();
    core_cycles(300);
    drain();
    check_all_registers();
  endtask

  task automatic test_tap();
    logic [63:0] value;

    mix = normal_mix();
    mix.fetch_gap_pct = 30;

    // IDCODE straight after trst_n and after a TMS reset
    tap_expect_idcode("after trst_n");
    tap_shift_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("after Test-Logic-Reset by TMS");

    // IDCODE loaded by its code
    tap_shift_ir(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");

    // BYPASS: one stage, capturing 0
    tap_shift_ir(IR_BYPASS);
    tap_shift_dr(64'hDEAD_BEEF_0123_4567, 64, value);
    if (value !== {64'hDEAD_BEEF_0123_4567 << 1}) fail($sformatf("BYPASS shifted out %h", value));

    // every other code is BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code == int'(IR_IDCODE) || code == int'(IR_BIST)) continue;
      tap_shift_ir(code[3:0]);
      tap_shift_dr(64'h5A, 8, value);
      if (value[7:0] !== 8'hB4) fail($sformatf("instruction %b shifted out %h, expected BYPASS", code[3:0], value[7:0]));
    end

    // BIST register without a start
    tap_shift_ir(IR_BIST);
    tap_shift_dr(64'h0, NUM_MACROS + 2, value);
    if (value[15:0] !== 16'h0) fail($sformatf("BIST register before any run %h", value[15:0]));

    // Pause-DR keeps the shift going
    tap_shift_ir(IR_IDCODE);
    begin
      bit tdo;
      logic [31:0] id;
      tap_steps(1'b1, 1);
      tap_steps(1'b0, 2);
      for (int k = 0; k < 32; k++) begin
        tap_step(k == 15 || k == 31, 1'b0, tdo);
        id[k] = tdo;
        if (k == 15) begin
          tap_steps(1'b0, 3);
          tap_steps(1'b1, 1);
          tap_steps(1'b0, 1);
        end
      end
      tap_steps(1'b1, 1);
      tap_steps(1'b0, 1);
      if (id !== IDCODE) fail($sformatf("IDCODE through Pause-DR %h", id));
    end

    // Pause-IR in the middle of an instruction, left through Exit2-IR to Shift-IR
    tap_shift_ir(IR_BYPASS);
    begin
      bit tdo;
      logic [3:0] captured;
      tap_steps(1'b1, 2);
      tap_steps(1'b0, 2);
      for (int k = 0; k < 4; k++) begin
        tap_step(k == 1 || k == 3, IR_IDCODE[k], tdo);
        captured[k] = tdo;
        if (k == 1) begin
          tap_steps(1'b0, 3);
          tap_steps(1'b1, 1);
          tap_steps(1'b0, 1);
        end
      end
      tap_steps(1'b1, 1);
      tap_steps(1'b0, 1);
      if (captured !== 4'b0101) fail($sformatf("IR capture through Pause-IR %b", captured));
    end
    tap_expect_idcode("after an instruction shifted through Pause-IR");

    // Exit2-IR straight to Update-IR
    tap_shift_ir(IR_BYPASS);
    begin
      bit tdo;
      tap_steps(1'b1, 2);
      tap_steps(1'b0, 2);
      for (int k = 0; k < 4; k++) tap_step(k == 3, IR_IDCODE[k], tdo);
      tap_steps(1'b0, 2);
      tap_steps(1'b1, 2);
      tap_steps(1'b0, 1);
    end
    tap_expect_idcode("after Exit2-IR to Update-IR");

    // Capture-IR to Exit1-IR loads the capture value 0101, which selects BYPASS
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 1);
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 1);
    tap_shift_dr(64'h5A, 8, value);
    if (value[7:0] !== 8'hB4) fail($sformatf("instruction left at the IR capture value shifted out %h", value[7:0]));

    // Capture-DR to Exit1-DR updates IDCODE without a shift
    tap_shift_ir(IR_IDCODE);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 1);
    tap_expect_idcode("after an update without a shift");

    drain();
    check_all_registers();
    if (tdo_checks < 100 || ir_shifts < 15) fail("TAP hardly exercised");
  endtask

  task automatic check_bist_results();
    reg_expect_model(REG_BIST);
    reg_expect_model(REG_STATUS);
  endtask

  task automatic test_bist();
    logic [31:0] rdata;
    logic [63:0] value;
    longint update_cycle;
    mix = quiet_mix();
    check_all_registers();

    bist_start();
    reg_read(REG_STATUS, rdata);
    if (rdata[4:1] !== 4'b0010) fail($sformatf("STATUS during the first BIST run %h", rdata));
    reg_read(REG_BIST, rdata);
    if (rdata[17:16] !== 2'b10) fail($sformatf("BIST register during the run %h", rdata));
    tap_shift_dr(64'h0, NUM_MACROS + 2, value);
    if (value[1:0] !== 2'b10) fail($sformatf("BIST register through the TAP during the run %h", value[15:0]));
    bist_wait_done();
    $display("FIGURE bist_start_ns %0d", longint'(bist_start_ns));
    $display("FIGURE bist_end_ns %0d", longint'(bist_end_ns));
    check_bist_results();

    // a second start while running is ignored
    bist_start();
    bist_wait_running();
    tap_shift_dr(64'h1, NUM_MACROS + 2, value);
    update_cycle = core_cycle;
    bist_wait_done();
    if (update_cycle - bist_run_start > BIST_POLL_AGE_MAX) fail("second start came too late in the run to test");
    mix = normal_mix();
    core_cycles(1000);
    drain();
    reg_read(REG_STATUS, rdata);
    if (rdata[2] !== 1'b0) fail("a second BIST run followed a start given while running");
    check_bist_results();
    check_all_registers();

    // A TAP reset while the start is still being acknowledged lowers the request without a new run,
    // and the run goes on. The controller is held in Test-Logic-Reset by TMS as trst_n rises.
    mix = quiet_mix();
    bist_start();
    tap_tms = 1'b1;
    #(tck_period_ns * 0.6);
    trst_n = 0;
    #(tck_period_ns * 1.1);
    trst_n = 1;
    bist_wait_done();
    check_bist_results();

    // A start given during a core reset is dropped. The reset ends one tck cycle after Update-DR,
    // while the request is still waiting for its acknowledge.
    set_core_reset_pin(1'b0);
    #(core_period_ns * 4);
    tap_shift_dr(64'h1, NUM_MACROS + 2, value);
    set_core_reset_pin(1'b1);
    wait_core_strict();
    tap_shift_dr(64'h0, NUM_MACROS + 2, value);
    if (value[15:0] !== 16'h0) fail($sformatf("BIST register through the TAP after a start during core reset %h", value[15:0]));

    // a core reset stops a run, and the next start runs in full
    bist_start();
    bist_wait_running();
    core_cycles(300);
    set_core_reset_pin(1'b0);
    #(core_period_ns * 5);
    set_core_reset_pin(1'b1);
    wait_core_strict();
    mix = normal_mix();
    core_cycles(600);
    drain();
    check_all_registers();
    bist_start();
    bist_wait_done();
    check_bist_results();
    mix = normal_mix();
    core_cycles(600);
    drain();
    check_all_registers();
  endtask

  // one run with a single stuck bit, which must raise the fail flag of macro index and no other
  task automatic bist_stuck_run(string macro, int row, int bit_index, bit value, int index);
    bpu_fault_pkg::stuck_instance = macro;
    bpu_fault_pkg::stuck_row = row;
    bpu_fault_pkg::stuck_bit = bit_index;
    bpu_fault_pkg::stuck_value = value;
    bist_fail_expected = '0;
    bist_fail_expected[index] = 1'b1;
    bist_start();
    bist_wait_done();
    wait_core_strict();
    check_bist_results();
    $display("INFO stuck bit in %s row %0d bit %0d flagged as macro %0d", macro, row, bit_index, index);
  endtask

  task automatic test_bist_fault();
    int index;
    logic [63:0] value;
    if (bpu_fault_pkg::stuck_instance == "") begin
      bpu_fault_pkg::stuck_instance = "u_tage_t6";
      bpu_fault_pkg::stuck_row = 93;
      bpu_fault_pkg::stuck_bit = 41;
      bpu_fault_pkg::stuck_value = 1'b0;
    end
    index = macro_index(bpu_fault_pkg::stuck_instance);
    mix = quiet_mix();
    if (index < 0) begin
      fail($sformatf("no macro named %s", bpu_fault_pkg::stuck_instance));
      return;
    end
    bist_stuck_run(bpu_fault_pkg::stuck_instance, bpu_fault_pkg::stuck_row, bpu_fault_pkg::stuck_bit,
                   bpu_fault_pkg::stuck_value, index);

    // The bimodal and corrector tables are numbered after the tagged tables, so their flags move
    // with NUM_TAGGED. Corrector table 1 is planted by bist_resets.
    bist_stuck_run("u_bimodal", 127, 63, 1'b1, NUM_TAGGED);
    bist_stuck_run("u_sc_w0", 0, 0, 1'b0, NUM_TAGGED + 1);

    // a bit stuck at 1 in the checkpoint macro, whose result is read again after a TAP reset
    bpu_fault_pkg::stuck_instance = "u_ckpt";
    bpu_fault_pkg::stuck_row = 41;
    bpu_fault_pkg::stuck_bit = 203;
    bpu_fault_pkg::stuck_value = 1'b1;
    bist_fail_expected = '0;
    bist_fail_expected[NUM_TAGGED + 3] = 1'b1;
    bist_start();
    bist_wait_done();
    check_bist_results();
    tap_tms = 1'b1;
    trst_n = 0;
    #(tck_period_ns * 1.3);
    trst_n = 1;
    tap_shift_ir(IR_BIST);
    tap_shift_dr(64'h0, NUM_MACROS + 2, value);
    if (value[15:0] !== expected_bist_dr(1'b0)) begin
      fail($sformatf("BIST register through the TAP after a TAP reset %h, expected %h", value[15:0], expected_bist_dr(1'b0)));
    end

    // a core reset clears the flags and the done bit, and with a TAP reset after it nothing of the
    // run is left to capture
    set_core_reset_pin(1'b0);
    #(core_period_ns * 4);
    set_core_reset_pin(1'b1);
    wait_core_strict();
    check_bist_results();
    tap_tms = 1'b1;
    trst_n = 0;
    #(tck_period_ns * 1.3);
    trst_n = 1;
    tap_shift_ir(IR_BIST);
    tap_shift_dr(64'h0, NUM_MACROS + 2, value);
    if (value[15:0] !== 16'h0) fail($sformatf("BIST register through the TAP after a core and a TAP reset %h", value[15:0]));

    // a clean run clears the flags
    bpu_fault_pkg::stuck_instance = "";
    bist_fail_expected = '0;
    bist_start();
    bist_wait_done();
    check_bist_results();
  endtask

  task automatic test_bist_traffic();
    reg_write(REG_CONTROL, 32'h2);
    mix = normal_mix();
    core_cycles(800);
    inject(head_injection(1'b0, 9));
    core_cycles(400);

    // long retire delays and no redirects, so the ring is nearly full
    mix.fetch_gap_pct = 0;
    mix.stall_pct = 0;
    mix.redirect_mispredict_pct = 0;
    mix.redirect_random_pct = 0;
    mix.retire_delay_min = 36;
    mix.retire_delay_max = 40;
    core_cycles(150);

    // Updates stop before the start, so the ring fills and every tag is in flight when the run starts
    mix.update_on = 0;
    probe_fetch = 1;
    bist_start();
    if (model.count < 40) fail($sformatf("only %0d blocks in flight when BIST started", model.count));
    bist_wait_done();
    wait_core_strict();
    probe_fetch = 0;
    mix = normal_mix();
    core_cycles(2000);
    drain();
    if (!model.error) fail("error bit was not set before the BIST run");
    check_all_registers();
  endtask

  // One BIST run with a single update offered in one cycle next to the start. cycles_before counts
  // back from the first held cycle, so 1 puts the update in U1 in that cycle. The error bit is
  // cleared first, and the rule gives its value after the run. Filling the ring afterwards shows
  // that the run emptied it.
  typedef struct {
    string what;
    int    cycles_before;
    bit    redirect;
    bit    live_ring;
    int    tag_offset;
    bit    error_after;
  } hold_case_t;

  task automatic bist_hold_case(hold_case_t c);
    bpu_update u = new;
    slot_meta_t slot0 = '0;
    slot_meta_t slot1 = '0;
    drain();
    reg_write(REG_CONTROL, 32'h7);
    if (c.live_ring) begin
      mix = steady_mix(2);
      mix.update_on = 0;
      while (model.count < 12) @(negedge core_clk);
      mix.fetch_on = 0;
      core_cycles(6);
    end

    // a provider hit in slot 0 and a free allocation in slot 1, so that training writes
    slot0.prov = 4'd3;
    slot0.prov_ctr = 3'(rng.next());
    slot0.prov_u = 2'(rng.next());
    slot0.prov_row = 7'(rng.next());
    slot0.prov_e = 1'(rng.next());
    slot0.cls = 3'(rng.range(0, 4));
    slot0.w0 = 6'(rng.next());
    slot1.bim = 2'(rng.next());
    slot1.alloc = 4'd6;
    slot1.alloc_free = 1'b1;
    slot1.alloc_row = 7'(rng.next());
    slot1.alloc_tag = 11'(rng.next());
    slot1.cls = 3'(rng.range(0, 4));
    slot1.w1 = 6'(rng.next());
    u.addr = rng.address();
    u.meta = '0;
    u.meta[SLOT_META_BITS-1:0] = slot0;
    u.meta[2*SLOT_META_BITS-1:SLOT_META_BITS] = slot1;
    u.meta[142:136] = 7'(rng.next());
    u.ckpt = 6'(int'(model.head) + c.tag_offset);
    u.br_valid = 2'b11;
    u.taken = 2'(rng.next());
    u.redirect = c.redirect;
    timed_update = u;
    timed_update_edges = BIST_START_EDGES - c.cycles_before;
    timed_update_taken = 0;

    bist_start();
    bist_wait_done();
    wait_core_strict();
    if (!timed_update_taken) fail($sformatf("%s: the update was not accepted", c.what));
    if (model.error !== c.error_after) fail($sformatf("%s: the model's error bit is %b, not %b", c.what, model.error, c.error_after));
    reg_expect_model(REG_STATUS);

    fill_ring(64);
    mix = normal_mix();
    core_cycles(300);
    drain();
    check_all_registers();
    $display("INFO BIST hold: %s, error bit %b", c.what, c.error_after);
  endtask

  task automatic test_bist_hold();
    hold_case_t cases [8] = '{
      // in U1 or accepted in the first held cycle, so dropped whole
      '{"plain update with a live tag that is not the oldest in U1", 1, 0, 1, 5, 0},
      '{"plain update on an empty ring in U1", 1, 0, 0, 0, 0},
      '{"plain update with the oldest tag in U1", 1, 0, 1, 0, 0},
      '{"redirect with a dead tag in R1", 1, 1, 0, 9, 0},
      '{"redirect with a live tag that is not the oldest in R1", 1, 1, 1, 3, 0},
      '{"plain update with a wrong tag accepted in the first held cycle", 0, 0, 1, 5, 0},

      // in U1 one cycle before the hold, so judged as usual
      '{"plain update with a wrong tag in U1 before the hold", 2, 0, 1, 5, 1},
      '{"valid redirect in R1 before the hold", 2, 1, 1, 0, 0}
    };
    mix = quiet_mix();
    foreach (cases[k]) bist_hold_case(cases[k]);
  endtask

  // What the TAP register ({fail, running, done}) and the register port show of a finished run after
  // each reset alone, in the order of the specification's table. The core reset comes last because
  // it clears the core's result, and a TAP reset after it shows that nothing is taken again.
  typedef struct {
    string after;
    bit    tap_fail;
    bit    tap_done;
    bit    core_result;
  } reset_view_t;

  task automatic bist_reset_views(logic [NUM_MACROS-1:0] planted, string run);
    reset_view_t views [6] = '{
      '{"no reset", 1, 1, 1},
      '{"port_rst_n alone", 1, 1, 1},
      '{"Test-Logic-Reset by TMS alone", 1, 1, 1},
      '{"trst_n alone", 1, 1, 1},
      '{"core_rst_n alone", 1, 0, 0},
      '{"core_rst_n, then trst_n", 0, 0, 0}
    };
    string when;
    logic [63:0] value;
    logic [15:0] tap_value;
    logic [31:0] bist_value;
    logic [31:0] status_value;

    bist_fail_expected = planted;
    bist_start();
    bist_wait_done();
    wait_core_strict();

    foreach (views[k]) begin
      case (k)
        1: begin
          @(negedge port_clk);
          #(port_period_ns * 0.3);
          port_rst_n = 0;
          repeat (3) @(negedge port_clk);
          port_rst_n = 1;
        end
        2: tap_reset_by_tms();
        3, 5: begin
          @(negedge tck);
          tap_tms = 1'b1;
          #(tck_period_ns * 0.2);
          trst_n = 0;
          #(tck_period_ns * 1.3);
          trst_n = 1;
        end
        4: begin
          set_core_reset_pin(1'b0);
          #(core_period_ns * 4);
          set_core_reset_pin(1'b1);
          wait_core_strict();
        end
        default: ;
      endcase
      when = {"after a ", run, " and ", views[k].after};
      if (k == 2 || k == 3) tap_expect_idcode(when);

      tap_value = '0;
      tap_value[0] = views[k].tap_done;
      if (views[k].tap_fail) tap_value[2 +: NUM_MACROS] = planted;
      tap_shift_ir(IR_BIST);
      tap_shift_dr(64'h0, NUM_MACROS + 2, value);
      if (value[15:0] !== tap_value) begin
        fail($sformatf("BIST register through the TAP %s %h, expected %h", when, value[15:0], tap_value));
      end

      bist_value = '0;
      status_value = '0;
      status_value[0] = model.error;
      if (views[k].core_result) bist_value[NUM_MACROS-1:0] = planted;
      bist_value[16] = views[k].core_result;
      status_value[3] = views[k].core_result;
      status_value[4] = views[k].core_result && planted == '0;
      reg_expect(REG_BIST, bist_value, when);
      reg_expect(REG_STATUS, status_value, when);
    end
  endtask

  task automatic test_bist_resets();
    logic [NUM_MACROS-1:0] planted = '0;
    mix = quiet_mix();

    // failing run, corrector table 1 at NUM_TAGGED + 2
    bpu_fault_pkg::stuck_instance = "u_sc_w1";
    bpu_fault_pkg::stuck_row = 77;
    bpu_fault_pkg::stuck_bit = 12;
    bpu_fault_pkg::stuck_value = 1'b1;
    planted[NUM_TAGGED + 2] = 1'b1;
    bist_reset_views(planted, "failing run");

    // The sweeps wrote the stuck bit into its row, and the clean run rewrites it. Its pass bit
    // follows the core's done through every reset.
    bpu_fault_pkg::stuck_instance = "";
    bist_reset_views('0, "clean run");
  endtask

  // BIST register reads timed around the end of a run and straight after a start. Every read with
  // done = 1 must carry the flags of the run that has just ended.
  localparam int READ_LIMIT = 12;

  // reads on each side of the first one expected to show done
  localparam int READ_IDLE_MARGIN = 6;

  // Done reaches the TAP through two tck flops and is taken at the next edge, and a read captures
  // three tck edges after its wait in Run-Test/Idle. The first read with done = 1 therefore follows
  // the wait that ends on the first tck edge after done rises.
  function automatic int read_idle_done();
    return int'($ceil(BIST_DONE_EDGES * core_period_ns / tck_period_ns));
  endfunction

  // from Select-DR-Scan through Capture-DR and Shift-DR to Update-DR
  task automatic bist_dr_scan(logic [15:0] data_in, output logic [15:0] data_out);
    bit tdo;
    data_out = '0;
    tap_steps(1'b0, 2);
    for (int k = 0; k < NUM_MACROS + 2; k++) begin
      tap_step(k == NUM_MACROS + 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    tap_steps(1'b1, 1);
  endtask

  // From Run-Test/Idle to Update-DR with a start, and on to Run-Test/Idle or Select-DR-Scan. The
  // request rises at the edge that leaves Update-DR.
  task automatic bist_read_start(bit to_select);
    logic [15:0] unused;
    bist_runs_before = bist_runs_seen;
    tap_steps(1'b1, 1);
    bist_dr_scan(16'h1, unused);
    tap_steps(to_select, 1);
    bist_request_pending = 1;
    bist_request_edges = 0;
  endtask

  // a read with done = 1 carries the finished run's flags, and running is low
  function automatic void check_done_read(logic [15:0] value, logic [NUM_MACROS-1:0] flags, string read);
    logic [15:0] expected = {flags, 2'b01};
    if (value[0] !== 1'b0 && value !== expected) begin
      fail($sformatf("BIST register read %s: read %h, expected %h or done = 0", read, value, expected));
    end
  endfunction

  task automatic bist_read_finish(logic [NUM_MACROS-1:0] flags);
    bist_wait_running();
    wait_core_strict();
    if (bist_runs_seen != bist_runs_before + 1) fail($sformatf("%0d BIST runs after one start", bist_runs_seen - bist_runs_before));
    bist_done_expected = 1;
    bist_fail_expected = flags;
  endtask

  // One new run for each wait in Run-Test/Idle, counted in tck edges with tap_tms low after the
  // edge that leaves Update-DR, and one read after it. The window must hold reads on both sides
  // of the end of the run.
  task automatic bist_read_window(logic [NUM_MACROS-1:0] flags, string run);
    logic [15:0] value;
    string read;
    int first_done = -1;
    int last_running = -1;
    int idle_first = read_idle_done() - READ_IDLE_MARGIN;
    int idle_last = read_idle_done() + READ_IDLE_MARGIN;
    for (int idle = idle_first; idle <= idle_last; idle++) begin
      bist_read_start(1'b0);
      tap_steps(1'b0, idle);
      tap_steps(1'b1, 1);
      bist_dr_scan(16'h0, value);
      tap_steps(1'b0, 1);
      read = $sformatf("after %0d tck cycles in Run-Test/Idle from the start of a %s", idle, run);
      check_done_read(value, flags, read);
      if (value[0] === 1'b1 && first_done < 0) first_done = idle;
      if (value[0] === 1'b0) begin
        last_running = idle;
        if (first_done >= 0) fail($sformatf("BIST register read %s: read %h, done fell again after %0d cycles", read,
                                            value, first_done));
      end
      bist_read_finish(flags);
    end
    if (last_running < 0 || first_done < 0) begin
      fail($sformatf("reads after %0d to %0d tck cycles in Run-Test/Idle do not bracket the end of a %s",
                     idle_first, idle_last, run));
    end
    $display("INFO BIST %s: first read with done = 1 after %0d tck cycles in Run-Test/Idle, reads after %0d to %0d", run,
             first_done, idle_first, idle_last);
  endtask

  // A start left through Select-DR-Scan, so the first capture is two tck edges after the start,
  // then reads back to back until one shows done.
  task automatic bist_read_after_start(logic [NUM_MACROS-1:0] flags, string run);
    logic [15:0] value;
    string read;
    int reads = 0;
    bist_read_start(1'b1);
    forever begin
      bist_dr_scan(16'h0, value);
      reads++;
      read = $sformatf("%0d back to back from the start of a %s", reads, run);
      if (reads > 1) begin
        check_done_read(value, flags, read);
      end else if ((value & ~16'h2) !== 16'h0) begin
        fail($sformatf("BIST register read %s: read %h, expected 0000 or 0002 as the run has just started", read, value));
      end
      if (value[0] !== 1'b0 || reads == READ_LIMIT) break;
      tap_steps(1'b1, 1);
    end
    tap_steps(1'b0, 1);
    if (value[0] !== 1'b1) fail($sformatf("BIST register never read done in %0d reads from the start of a %s", reads, run));
    bist_read_finish(flags);
    $display("INFO BIST %s: done in read %0d back to back from the start", run, reads);
  endtask

  task automatic test_bist_read();
    logic [NUM_MACROS-1:0] planted = '0;
    mix = quiet_mix();
    tap_shift_ir(IR_BIST);

    // failing run, around its end
    bpu_fault_pkg::stuck_instance = "u_tage_t6";
    bpu_fault_pkg::stuck_row = 93;
    bpu_fault_pkg::stuck_bit = 41;
    bpu_fault_pkg::stuck_value = 1'b0;
    planted[6] = 1'b1;
    bist_read_window(planted, "failing run");
    check_bist_results();

    // another fault, read from its start while the last run's done is still high
    bpu_fault_pkg::stuck_instance = "u_ckpt";
    bpu_fault_pkg::stuck_row = 41;
    bpu_fault_pkg::stuck_bit = 203;
    bpu_fault_pkg::stuck_value = 1'b1;
    planted = '0;
    planted[NUM_TAGGED + 3] = 1'b1;
    bist_read_after_start(planted, "run with another fault");
    check_bist_results();

    // clean part
    bpu_fault_pkg::stuck_instance = "";
    bist_read_after_start('0, "clean run");
    check_bist_results();
  endtask

  // sustained requests until the ring is full, with updates held back
  task automatic fill_ring(int expected_count);
    longint fires_before = fetch_fires;
    mix = steady_mix(2);
    mix.update_on = 0;
    while (fetch_req_ready === 1'b1 || fetch_fires == fires_before) @(negedge core_clk);
    core_cycles(6);
    if (fetch_fires - fires_before != longint'(expected_count)) begin
      fail($sformatf("ring took %0d blocks before fetch_req_ready fell, expected %0d", fetch_fires - fires_before, expected_count));
    end
  endtask

  task automatic test_bad_tags();
    longint fires_start;

    // plain update with a wrong tag
    mix = normal_mix();
    core_cycles(600);
    inject(head_injection(1'b0, 5));
    core_cycles(400);
    drain();
    reg_expect(REG_STATUS, 32'h1, "after a plain update with a wrong tag");
    reg_write(REG_CONTROL, 32'h7);
    reg_expect(REG_STATUS, 32'h0, "after the error clear");

    // redirect with a dead tag
    mix = normal_mix();
    mix.redirect_random_pct = 0;
    mix.redirect_mispredict_pct = 0;
    core_cycles(300);
    while (model.count > 20 || retire_queue.size() == 0) @(negedge core_clk);
    inject(head_injection(1'b1, 40));
    core_cycles(600);
    drain();
    reg_expect(REG_STATUS, 32'h1, "after a redirect with a dead tag");
    reg_write(REG_CONTROL, 32'h7);

    // redirect with a live tag that is not the oldest
    mix = normal_mix();
    mix.redirect_random_pct = 0;
    mix.redirect_mispredict_pct = 0;
    mix.retire_delay_min = 20;
    mix.retire_delay_max = 30;
    core_cycles(300);
    while (model.count < 8 || retire_queue.size() == 0) @(negedge core_clk);
    mix.fetch_on = 0;
    inject(head_injection(1'b1, 2));
    core_cycles(4);
    if (model.count != 0) fail("recovery left tags in the model's ring");

    // the whole ring is usable again, then sustained traffic at full rate
    fill_ring(64);
    if (model.count != 64) fail($sformatf("model ring holds %0d after the fill", model.count));
    mix = steady_mix(56);
    core_cycles(400);
    fires_start = fetch_fires;
    core_cycles(400);
    if (fetch_fires - fires_start != 400) begin
      fail($sformatf("sustained traffic after recovery took %0d requests in 400 cycles", fetch_fires - fires_start));
    end
    $display("INFO ring after recovery: %0d blocks in flight at most", model.max_count);
    drain();
    reg_expect(REG_STATUS, 32'h1, "after a redirect with a live tag that is not the oldest");
    reg_write(REG_CONTROL, 32'h7);

    // plain update on an empty ring releases nothing
    inject(plain_injection(6'd0, 2'b11));
    core_cycles(4);
    reg_expect(REG_STATUS, 32'h1, "after a plain update on an empty ring");
    fill_ring(64);
    mix = normal_mix();
    core_cycles(500);
    drain();
    check_all_registers();
  endtask

  // one program path always gives one hash, whatever the timing
  response_log_t reference [$];

  task automatic fixed_lag_pass(int length, int pass);
    int start = cursor;
    int n = 0;
    inject(recovery_injection(start));
    response_log.delete();
    log_responses = 1;
    sequence_end = start + length;
    case (pass)
      0: mix = steady_mix(3);
      1: begin
        mix = steady_mix(3);
        mix.fetch_gap_pct = 35;
        mix.fetch_gap_max = 5;
        mix.retire_delay_min = 0;
        mix.retire_delay_max = 8;
      end
      default: begin
        mix = steady_mix(3);
        mix.stall_pct = 10;
        mix.stall_max = 70;
        mix.fetch_gap_pct = 5;
        mix.fetch_gap_max = 3;
      end
    endcase
    mix.neutral_updates = 1;
    while (response_log.size() < length) begin
      @(negedge core_clk);
      n++;
      if (n > 20 * length + 2000) begin
        fail($sformatf("fixed-lag pass %0d got %0d of %0d responses", pass, response_log.size(), length));
        break;
      end
    end
    drain();
    log_responses = 0;
    sequence_end = -1;
    if (pass == 0) begin
      reference = response_log;
    end else begin
      for (int k = 0; k < length && k < response_log.size(); k++) begin
        if (response_log[k].index != reference[k].index || response_log[k].taken !== reference[k].taken
            || response_log[k].meta !== reference[k].meta || response_log[k].ckpt !== reference[k].ckpt) begin
          fail($sformatf("fixed-lag pass %0d block %0d differs from the back-to-back pass:%s", pass, k,
                         describe_meta_difference(response_log[k].meta, reference[k].meta)));
          break;
        end
      end
    end
    cursor = start;
  endtask

  task automatic test_fixed_lag();
    int taken_blocks = 0;
    int provider_blocks = 0;
    int uses_before;
    int rounds_cycles = 0;
    slot_meta_t m;

    // train the tables, then replay one path three times from a reset history
    mix = normal_mix();
    core_cycles(2000);
    drain();
    for (int pass = 0; pass < 3; pass++) fixed_lag_pass(150, pass);
    foreach (reference[k]) begin
      if (reference[k].taken != 0) taken_blocks++;
      m = reference[k].meta[SLOT_META_BITS-1:0];
      if (m.prov != 0) provider_blocks++;
    end
    $display("INFO fixed-lag path: %0d of %0d blocks predicted taken, %0d with a tagged provider",
             taken_blocks, reference.size(), provider_blocks);
    if (taken_blocks == 0 || taken_blocks == reference.size() || provider_blocks == 0) begin
      fail("fixed-lag path has too little history variation to test the hashes");
    end

    // loop exit after redirects in mid-loop
    code_path = new(PROGRAM_LOOP, seed + 17);
    cursor = 0;
    inject(recovery_injection(0));
    mix = normal_mix();
    mix.redirect_random_pct = 12;
    mix.redirect_mispredict_pct = 100;
    core_cycles(1500);
    watch_addr = code_path.block_addr[0];
    watch_on = 1;
    watch_count = 0;
    watch_mispredicts = 0;
    core_cycles(2500);
    watch_on = 0;
    $display("INFO loop branch after training: %0d mispredictions in %0d blocks, %0d redirects so far",
             watch_mispredicts, watch_count, redirect_fires);
    if (watch_count < 200) fail("loop branch was fetched too rarely");
    if (watch_mispredicts != 0) fail("loop exit mispredicted after training, with redirects in mid-loop");
    drain();
    check_all_registers();

    // every loop entry counting at once, in both slots, then counts that saturate
    code_path = new(PROGRAM_ROUNDS, seed + 29);
    uses_before = model.stat_loop_uses;
    for (int part = 0; part < 4; part++) begin
      if (part != 1) begin
        inject(recovery_injection(code_path.rounds_part_start(part)));
        mix = normal_mix();
        mix.fetch_gap_pct = 2;
        mix.redirect_mispredict_pct = 40;
        mix.redirect_random_pct = 1;
      end
      while (cursor < code_path.rounds_part_start(part + 1)) begin
        @(negedge core_clk);
        if (++rounds_cycles > 24000) begin
          fail($sformatf("loop rounds reached block %0d only", cursor));
          break;
        end
      end
      if (part != 0) drain();
    end
    check_all_registers();
    $display("INFO loop rounds: %0d confident loop predictions, %0d saturated counts", model.stat_loop_uses - uses_before,
             model.stat_loop_saturations);
    if (model.stat_loop_uses - uses_before < 400 || model.stat_loop_saturations == 0) begin
      fail("loop rounds left the loop predictor unconfident or its counts short of saturation");
    end
  endtask

  // Training corners from hand-made metadata, each a plain update on an empty ring: weights that
  // saturate at both ends, claims that only age the candidate's useful bits (also from 0, which no
  // predictor sends), and the threshold driven to its clamp at 255 and back.
  task automatic training_corners();
    slot_meta_t slot0;
    slot_meta_t slot1;
    int theta_peak;

    slot0 = '0;
    slot0.bim = 2'd0;
    slot0.cls = 3'd4;
    slot0.w0 = 6'd31;
    slot0.w1 = 6'h20;
    slot0.final_taken = 1'b1;
    inject(given_injection(48'h0000_1234_5678, 2'b01, 2'b01, slot0, '0, 7'd5));

    slot0.bim = 2'd3;
    slot0.w0 = 6'h20;
    slot0.w1 = 6'd31;
    slot0.final_taken = 1'b0;
    inject(given_injection(48'h0000_1234_9abc, 2'b01, 2'b00, slot0, '0, 7'd6));

    slot0 = '0;
    slot0.prov = 4'd2;
    slot0.prov_ctr = 3'd2;
    slot0.prov_u = 2'd1;
    slot0.prov_row = 7'd10;
    slot0.prov_e = 1'b1;
    slot0.alloc = 4'd3;
    slot0.alloc_u = 2'd2;
    slot0.alloc_row = 7'd20;
    slot0.cls = 3'd1;
    slot0.final_taken = 1'b1;
    slot1 = slot0;
    slot1.prov_ctr = 3'd1;
    slot1.prov_u = 2'd0;
    slot1.prov_e = 1'b0;
    slot1.alloc_u = 2'd3;
    slot1.alloc_e = 1'b1;
    slot1.cls = 3'd2;
    inject(given_injection(48'h0000_4321_0fed, 2'b11, 2'b11, slot0, slot1, 7'd7));

    slot0.alloc_u = 2'd0;
    slot1.alloc_u = 2'd0;
    inject(given_injection(48'h0000_4321_0fed, 2'b11, 2'b11, slot0, slot1, 7'd7));

    slot0 = '0;
    slot0.bim = 2'd3;
    slot0.cls = 3'd4;
    slot0.w0 = 6'h20;
    slot0.w1 = 6'h20;
    slot0.final_taken = 1'b1;
    repeat (125) inject(given_injection(48'h0000_0bad_cafe, 2'b11, 2'b11, slot0, slot0, 7'd8));
    theta_peak = int'(model.theta);
    slot0.final_taken = 1'b0;
    repeat (120) inject(given_injection(48'h0000_0bad_cafe, 2'b11, 2'b00, slot0, slot0, 7'd8));
    core_cycles(4);
    $display("INFO training corners: threshold %0d at its peak, %0d after", theta_peak, model.theta);
    if (theta_peak != 255) fail("threshold never reached its clamp");
    reg_write(REG_CONTROL, 32'h7);
  endtask

  task automatic test_controls();
    logic [31:0] control [4] = '{32'h0, 32'h1, 32'h2, 32'h3};
    training_corners();
    foreach (control[k]) begin
      drain();
      reg_write(REG_CONTROL, control[k]);
      reg_expect_model(REG_CONTROL);
      mix = normal_mix();
      core_cycles(1200);
    end
    drain();
    check_all_registers();
  endtask

  // -------------------------------------------------------------------------
  // CONTROL[3] alloc_disable
  // -------------------------------------------------------------------------

  // One prediction of addr after an error recovery, retired without training. The recovery clears
  // the history, so every call hashes addr into the same rows and tags.
  task automatic predict_from_clear_history(logic [47:0] addr, output logic [191:0] meta);
    int start = code_path.trace.size();
    int n = 0;
    code_path.push(addr, 2'b01, 2'b00);
    inject(recovery_injection(start));
    response_log.delete();
    log_responses = 1;
    sequence_end = start + 1;
    mix = steady_mix(3);
    mix.neutral_updates = 1;
    while (response_log.size() == 0) begin
      @(negedge core_clk);
      if (++n > 400) begin
        fail($sformatf("no response to %h after a recovery", addr));
        break;
      end
    end
    drain();
    log_responses = 0;
    sequence_end = -1;
    meta = (response_log.size() > 0) ? response_log[0].meta : '0;
  endtask

  // Slot 0 of a fresh block with a free candidate mispredicts once, as a claim and, at a second
  // block, as a failed claim whose metadata gives the candidate u = 3. The block's next prediction
  // from the same history shows at the outputs whether its candidate entry was written.
  task automatic probe_allocation(bit allocating, string phase);
    logic [191:0] first_meta;
    logic [191:0] second_meta;
    logic [47:0] addr;
    slot_meta_t first;
    slot_meta_t claim;
    slot_meta_t second;
    bit t;
    bit written;
    string what;
    for (int decay = 0; decay < 2; decay++) begin
      what = decay ? "failed claim" : "claim";
      first = '0;
      for (int k = 0; k < 8 && !(first.alloc != 0 && first.alloc_free); k++) begin
        addr = rng.address();
        predict_from_clear_history(addr, first_meta);
        first = first_meta[SLOT_META_BITS-1:0];
      end
      if (!(first.alloc != 0 && first.alloc_free)) begin
        fail($sformatf("%s: no block with a free candidate found", phase));
        return;
      end

      t = !tage_prediction(first);
      claim = first;
      if (decay) begin
        claim.alloc_free = 1'b0;
        claim.alloc_u = 2'd3;
      end
      inject(given_injection(addr, 2'b01, {1'b0, t}, claim, first_meta[2*SLOT_META_BITS-1:SLOT_META_BITS], first_meta[142:136]));
      predict_from_clear_history(addr, second_meta);
      second = second_meta[SLOT_META_BITS-1:0];

      // a claim makes the candidate the provider, a decay leaves it no longer free
      if (decay) written = !(second.alloc == first.alloc && second.alloc_free);
      else written = second.prov == first.alloc && second.prov_ctr == (t ? 3'd4 : 3'd3) && second.prov_u == 2'd0;
      if (written && !allocating) begin
        fail($sformatf("%s: a %s at table %0d row %0d was made (provider %0d/%0d, candidate %0d/%0d free %0d/%0d u %0d)",
                       phase, what, first.alloc, first.alloc_row, second.prov, first.prov, second.alloc, first.alloc,
                       second.alloc_free, first.alloc_free, second.alloc_u));
      end
      if (!written && allocating) begin
        fail($sformatf("%s: a %s at table %0d row %0d was not made (provider %0d/%0d, candidate %0d/%0d free %0d/%0d u %0d)",
                       phase, what, first.alloc, first.alloc_row, second.prov, first.prov, second.alloc, first.alloc,
                       second.alloc_free, first.alloc_free, second.alloc_u));
      end
      if (!written && (second.prov != first.prov || second.alloc != first.alloc || second.alloc_free != first.alloc_free
                       || second.alloc_u != first.alloc_u || second.alloc_row != first.alloc_row
                       || second.alloc_e != first.alloc_e || second.alloc_tag != first.alloc_tag)) begin
        fail($sformatf("%s: a held-off %s changed the block's provider or candidate", phase, what));
      end

      // the provider or bimodal counter trains whatever the bit
      if (first.prov == 0 && second.bim != 2'(sat_step(int'(first.bim), t, 0, 3))) begin
        fail($sformatf("%s: bimodal counter %0d after a %s with outcome %b from %0d", phase, second.bim, what, t, first.bim));
      end
      if (first.prov != 0 && second.prov == first.prov && second.prov_ctr != 3'(sat_step(int'(first.prov_ctr), t, 0, 7))) begin
        fail($sformatf("%s: provider counter %0d after a %s with outcome %b from %0d", phase, second.prov_ctr, what, t,
                       first.prov_ctr));
      end
    end
  endtask

  // one CONTROL value with traffic, then the probes
  task automatic alloc_phase(logic [31:0] control, string phase, output training_counts_t seen);
    training_counts_t start;
    drain();
    reg_write(REG_CONTROL, control);
    reg_expect(REG_CONTROL, control & 32'hB, {"after writing ", phase});
    reg_expect_model(REG_STATUS);
    start = training_counts();
    mix = normal_mix();
    core_cycles(1500);
    drain();
    probe_allocation(!control[3], phase);
    check_all_registers();
    seen = counts_since(start);
    $display("INFO %s: %s", phase, describe_counts(seen));
  endtask

  // CONTROL = 0x3 and 0x7, as software of release 1.1 writes it, keeps allocation on (DR-19), 0xB
  // holds it off and leaves every other training as it was, and a core reset clears the bit.
  task automatic test_alloc_disable();
    training_counts_t start = training_counts();
    training_counts_t seen;
    logic [31:0] on_writes [2] = '{32'h3, 32'h7};

    foreach (on_writes[k]) begin
      alloc_phase(on_writes[k], $sformatf("CONTROL = 0x%0h", on_writes[k]), seen);
      if (seen.claims == 0 || seen.decays == 0 || seen.held != 0) begin
        fail($sformatf("CONTROL = 0x%0h: allocation did not go on: %s", on_writes[k], describe_counts(seen)));
      end
    end

    alloc_phase(32'hB, "CONTROL = 0xb", seen);
    if (seen.claims != 0 || seen.decays != 0 || seen.held == 0 || seen.provider == 0 || seen.bimodal == 0
        || seen.weights == 0 || seen.threshold == 0 || seen.loop_retires == 0 || seen.loop_allocations == 0) begin
      fail($sformatf("CONTROL = 0xb: training other than allocation stopped, or allocation went on: %s",
                     describe_counts(seen)));
    end

    // BIST leaves CONTROL as it is
    bist_start();
    bist_wait_done();
    wait_core_strict();
    reg_expect(REG_CONTROL, 32'hB, "after a BIST run");
    probe_allocation(1'b0, "after a BIST run with CONTROL = 0xb");
    reg_write(REG_CONTROL, 32'hF);
    reg_expect(REG_CONTROL, 32'hB, "after an error clear with alloc_disable set");
    check_all_registers();

    // a core reset clears the bit, and allocation goes on
    set_core_reset_pin(1'b0);
    #(core_period_ns * 4);
    set_core_reset_pin(1'b1);
    wait_core_strict();
    reg_expect(REG_CONTROL, 32'h3, "after a core reset with alloc_disable set");
    check_all_registers();
    probe_allocation(1'b1, "after a core reset");
    check_all_registers();
    $display("INFO alloc_disable test: %s", describe_counts(counts_since(start)));
  endtask

  // -------------------------------------------------------------------------
  // main
  // -------------------------------------------------------------------------

  // A run may name several tests joined by "+", which run one after the other, each from its own
  // power-up. Sign-off allows twelve runs, and a comma would split the name in the scripts that
  // turn run names back into plusargs.
  function automatic void split_tests(string list, ref string names [$]);
    int from = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == "+") begin
        if (k > from) names.push_back(list.substr(from, k - 1));
        from = k + 1;
      end
    end
  endfunction

  // One test from its own power-up, and what it must have exercised. Its power-up sweep counts
  // with it.
  task automatic run_test(string name);
    longint responses_before = responses_checked;
    longint writes_before = writes_checked;
    longint sweep_before = sweep_writes_checked;
    longint bist_before = bist_writes_checked;
    longint hits_before = provider_hits;
    int allocations_before = model.stat_allocations;
    int overrides_before = model.stat_sc_overrides;
    int loop_before = model.stat_loop_overrides;
    int restores_before = model.stat_restores;
    int recoveries_before = model.stat_recoveries;
    bit quiet_test = name == "bist_fault" || name == "bist_resets" || name == "bist_read";

    test_name = name;
    watchdog_deadline = $realtime + watchdog_ns;
    $display("INFO test %s seed %0d core period %0.4f ns", name, seed, core_period_ns);
    mix = quiet_mix();
    tap_tms = 1'b1;
    power_up();
    case (name)
      "workload": test_workload();
      "random": test_random();
      "resets": test_resets();
      "regport": test_regport();
      "tap": test_tap();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "bist_traffic": test_bist_traffic();
      "bist_hold": test_bist_hold();
      "bist_resets": test_bist_resets();
      "bist_read": test_bist_read();
      "bad_tags": test_bad_tags();
      "fixed_lag": test_fixed_lag();
      "controls": test_controls();
      "alloc_disable": test_alloc_disable();
      default: fail($sformatf("unknown test %s", name));
    endcase

    if (!quiet_test && responses_checked == responses_before) fail($sformatf("%s checked no response", name));
    if (!quiet_test && writes_checked == writes_before) fail($sformatf("%s compared no table write with the model", name));
    if (sweep_writes_checked == sweep_before) fail($sformatf("%s checked no sweep write", name));
    if (name.substr(0, 3) == "bist" && bist_writes_checked == bist_before) fail($sformatf("%s checked no BIST write", name));
    if ((name == "random" || name == "workload") && (model.stat_allocations == allocations_before
        || model.stat_sc_overrides == overrides_before || model.stat_loop_overrides == loop_before
        || model.stat_restores == restores_before || provider_hits == hits_before)) begin
      fail("traffic left a predictor feature unexercised");
    end
    if (name == "bad_tags" && model.stat_recoveries - recoveries_before < 2) fail("fewer than two recoveries from bad redirects");
    $display("INFO test %s ended at %0.3f us", name, $realtime / 1000.0);
  endtask

  initial begin
    string tests_arg;
    string names [$];
    string stuck_instance;
    int value;
    if (!$value$plusargs("test=%s", tests_arg)) tests_arg = "random";
    void'($value$plusargs("mix=%s", mix_name));
    if ($value$plusargs("alloc_toggle=%d", value)) alloc_toggle = value != 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    trace_cycles = $test$plusargs("trace");
    if (core_period_ns <= 0.0) core_period_ns = 1.1765;
    if ($value$plusargs("stuck_instance=%s", stuck_instance)) bpu_fault_pkg::stuck_instance = stuck_instance;
    if ($value$plusargs("stuck_row=%d", value)) bpu_fault_pkg::stuck_row = value;
    if ($value$plusargs("stuck_bit=%d", value)) bpu_fault_pkg::stuck_bit = value;
    if ($value$plusargs("stuck_value=%d", value)) bpu_fault_pkg::stuck_value = value[0];

    model = new(NUM_TAGGED);
    model.log_writes = 1;
    rng = new(seed * 7919 + 1);
    code_path = new(PROGRAM_MIXED, seed);

    split_tests(tests_arg, names);
    if (names.size() == 0) fail("no test named");
    foreach (names[k]) run_test(names[k]);

    $display("INFO %0d responses checked, %0d requests, %0d updates, %0d redirects, %0d squashed requests from R0, %0d mispredictions",
             responses_checked, fetch_fires, update_fires, redirect_fires, r0_accepts, mispredicts);
    $display("INFO model: %0d provider hits, %0d allocations, %0d corrector overrides, %0d loop overrides, %0d restores, %0d recoveries",
             provider_hits, model.stat_allocations, model.stat_sc_overrides, model.stat_loop_overrides, model.stat_restores,
             model.stat_recoveries);
    $display("INFO register port: acknowledge %0d to %0d port_clk cycles after the request, low %0d cycles after it falls",
             rp_rise_min, rp_rise_max, rp_fall_max);
    $display("INFO writes: %0d compared with the model, %0d sweep and %0d BIST writes checked", writes_checked,
             sweep_writes_checked, bist_writes_checked);
    $display("INFO clocks: core_clk period %0.4f ns, port_clk phase %0.2f ns, tck phase %0.2f ns", core_period_ns,
             port_phase_ns, tck_phase_ns);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
