// Cycle-based reference model of the Unst-BPU core clock domain
package bpu_ref_model_pkg;

  localparam int MAX_TAGGED = 10;
  localparam int RING_TAGS = 64;
  localparam int LOOP_ENTRIES = 16;
  localparam int SLOT_META_BITS = 68;
  localparam int GHIST_BITS = 512;

  // F = S - 5 holds from reset on, so block 0 folds in the bit of block -4 and the lag stays at four
  localparam logic [8:0] FOLD_PTR_RESET = 9'd507;

  // one slot of the response metadata, highest field first
  typedef struct packed {
    logic        final_taken;
    logic [2:0]  cls;
    logic [5:0]  w1;
    logic [5:0]  w0;
    logic [10:0] alloc_tag;
    logic        alloc_e;
    logic [6:0]  alloc_row;
    logic [1:0]  alloc_u;
    logic        alloc_free;
    logic [3:0]  alloc;
    logic [1:0]  bim;
    logic [2:0]  alt_ctr;
    logic [3:0]  alt;
    logic        prov_e;
    logic [6:0]  prov_row;
    logic [1:0]  prov_u;
    logic [2:0]  prov_ctr;
    logic [3:0]  prov;
  } slot_meta_t;

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic [9:0] tag;
    logic [9:0] trip;
    logic [9:0] spec;
    logic [9:0] ret;
    logic [1:0] conf;
  } loop_entry_t;

  // one macro write as the macro pins see it
  typedef struct {
    int           macro;
    int           row;
    logic [255:0] data;
    logic [255:0] mask;
    longint       cycle;
  } macro_write_t;

  typedef struct {
    bit           fetch_ready;
    bit           update_ready;
    bit           rsp_valid;
    logic [1:0]   rsp_taken;
    logic [5:0]   rsp_ckpt;
    logic [191:0] rsp_meta;
  } model_outputs_t;

  function automatic logic [31:0] hash_input(logic [47:0] addr);
    return addr[33:2] ^ {18'b0, addr[47:34]};
  endfunction

  function automatic int sat_step(int value, bit up, int low, int high);
    int next = up ? value + 1 : value - 1;
    if (next > high) next = high;
    if (next < low) next = low;
    return next;
  endfunction

  function automatic int confidence_class(logic [3:0] prov, logic [2:0] ctr);
    if (prov == 0) return 4;
    case (ctr)
      3'd3, 3'd4: return 0;
      3'd2, 3'd5: return 1;
      3'd1, 3'd6: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int centred_counter(logic [3:0] prov, logic [2:0] ctr, logic [1:0] bim);
    if (prov == 0) return 2 * int'(bim) - 3;
    return 2 * int'(ctr) - 7;
  endfunction

  function automatic int signed_weight(logic [5:0] weight);
    return int'($signed(weight));
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // TAGE choice from the fields that the metadata carries
  function automatic bit tage_prediction(slot_meta_t m);
    bit prov_pred = m.prov_ctr[2];
    bit alt_pred = (m.alt == 0) ? m.bim[1] : m.alt_ctr[2];
    bit use_alt = (m.prov != 0) && (m.prov_ctr == 3 || m.prov_ctr == 4) && (m.prov_u == 0);
    if (m.prov == 0) return m.bim[1];
    return use_alt ? alt_pred : prov_pred;
  endfunction

  class bpu_block;
    logic [47:0]  addr;
    logic [31:0]  a;
    logic [5:0]   tag;
    logic [8:0]   seq;
    longint       accept_cycle;
    logic [6:0]   row [MAX_TAGGED];
    logic         e [MAX_TAGGED];
    logic [10:0]  tag_hash [MAX_TAGGED];
    logic [63:0]  tagged_data [MAX_TAGGED];
    logic [63:0]  bim_data;
    logic [63:0]  sc0_data;
    logic [63:0]  sc1_data;
    logic [6:0]   sc1_row;
    bit           loop_hit [2];
    int           loop_index [2];
    logic [1:0]   taken;
    logic [191:0] meta;
  endclass

  class bpu_update;
    logic [47:0]  addr;
    logic [191:0] meta;
    logic [5:0]   ckpt;
    logic [1:0]   br_valid;
    logic [1:0]   taken;
    logic         redirect;
  endclass

  class bpu_ref_model;
    int num_tagged;
    int hist_len [MAX_TAGGED];

    // tables
    logic [63:0]  tage_table [MAX_TAGGED][128];
    logic [63:0]  bimodal [128];
    logic [63:0]  sc_table0 [128];
    logic [63:0]  sc_table1 [128];
    logic [255:0] ckpt_table [RING_TAGS];
    bit           ckpt_written [RING_TAGS];

    // history
    bit           gh [GHIST_BITS];
    logic [8:0]   seq_next;
    logic [8:0]   write_ptr;
    logic [8:0]   fold_ptr;
    logic [15:0]  path;
    logic [3:0]   pending;
    logic [7:0]   index_fold [MAX_TAGGED];
    logic [10:0]  tag_fold [MAX_TAGGED];
    logic [6:0]   sc_fold;

    // checkpoint ring
    logic [5:0]   head;
    logic [5:0]   tail;
    int           count;

    // prediction and update pipelines
    bpu_block     stage [5];
    bpu_update    u1;
    macro_write_t u2_writes [$];
    bit           in_r1;
    bit           in_r2;
    bit           restore_pending;
    logic [255:0] restore_data;
    bit           restore_bit;

    // loop predictor and corrector
    loop_entry_t  loop_table [LOOP_ENTRIES];
    logic [3:0]   victim;
    logic [7:0]   theta;

    // register state
    bit           sc_enable;
    bit           loop_enable;
    bit           alloc_disable;
    bit           error;
    logic [31:0]  update_count;
    logic [31:0]  redirect_count;

    // bookkeeping
    longint       cycle;
    int           model_errors;
    bit           log_writes;
    macro_write_t write_log [$];
    bit           reset_victim_on_recovery = 1;

    // next-state scratch of one edge
    macro_write_t writes_next [$];
    loop_entry_t  loop_next [LOOP_ENTRIES];
    logic [7:0]   theta_next;
    int           max_count;

    // how often each feature decided an outcome
    int           stat_sc_overrides;
    int           stat_loop_overrides;
    int           stat_allocations;
    int           stat_claims;
    int           stat_decays;
    int           stat_allocations_held;
    int           stat_provider_trains;
    int           stat_bimodal_trains;
    int           stat_weight_trains;
    int           stat_threshold_moves;
    int           stat_loop_retires;
    int           stat_loop_allocations;
    int           stat_restores;
    int           stat_recoveries;
    int           stat_loop_saturations;
    int           stat_loop_uses;

    function new(int tagged_tables);
      int lengths10 [10] = '{5, 8, 14, 22, 37, 60, 99, 163, 268, 444};
      int lengths9 [10] = '{5, 8, 14, 22, 37, 60, 99, 163, 444, 0};
      int lengths8 [10] = '{5, 8, 14, 22, 37, 60, 163, 444, 0, 0};
      num_tagged = tagged_tables;
      for (int i = 0; i < MAX_TAGGED; i++) begin
        hist_len[i] = (num_tagged == 8) ? lengths8[i] : (num_tagged == 9) ? lengths9[i] : lengths10[i];
      end
      core_reset();
    endfunction

    function void model_error(string text);
      model_errors++;
      $display("MODEL ERROR at cycle %0d: %s", cycle, text);
    endfunction

    // state after a core reset and the init sweep
    function void core_reset();
      reinit(1'b1);
      sc_enable = 1;
      loop_enable = 1;
      alloc_disable = 0;
      error = 0;
      update_count = 0;
      redirect_count = 0;
      for (int row = 0; row < RING_TAGS; row++) begin
        ckpt_written[row] = 0;
      end
    endfunction

    // state after a BIST run and the init sweep: March C- leaves every word zero
    function void bist_reinit();
      reinit(1'b1);
      for (int row = 0; row < RING_TAGS; row++) begin
        ckpt_table[row] = '0;
        ckpt_written[row] = 1;
      end
    endfunction

    function void reinit(bit clear_tables);
      if (clear_tables) begin
        for (int row = 0; row < 128; row++) begin
          for (int i = 0; i < MAX_TAGGED; i++) tage_table[i][row] = '0;
          bimodal[row] = '0;
          sc_table0[row] = '0;
          sc_table1[row] = '0;
        end
      end
      reset_history();
      head = 0;
      tail = 0;
      count = 0;
      for (int k = 0; k < 5; k++) stage[k] = null;
      u1 = null;
      u2_writes.delete();
      in_r1 = 0;
      in_r2 = 0;
      restore_pending = 0;
      reset_loop_table();
      theta = 8'd16;
    endfunction

    function void reset_history();
      for (int k = 0; k < GHIST_BITS; k++) gh[k] = 0;
      seq_next = 0;
      write_ptr = 0;
      fold_ptr = FOLD_PTR_RESET;
      path = 0;
      pending = 0;
      for (int i = 0; i < MAX_TAGGED; i++) begin
        index_fold[i] = 0;
        tag_fold[i] = 0;
      end
      sc_fold = 0;
    endfunction

    function void reset_loop_table();
      for (int k = 0; k < LOOP_ENTRIES; k++) loop_table[k] = '0;
      victim = 0;
    endfunction

    // F(L,W) straight from its definition over the history buffer
    function logic [10:0] fold(int length, int width, logic [8:0] pointer);
      logic [10:0] value = '0;
      for (int j = 0; j < length; j++) begin
        if (gh[(int'(pointer) - j + 2 * GHIST_BITS) % GHIST_BITS]) value[j % width] ^= 1'b1;
      end
      return value;
    endfunction

    function void compute_folds();
      logic [10:0] value;
      for (int i = 0; i < num_tagged; i++) begin
        value = fold(hist_len[i], 8, fold_ptr);
        index_fold[i] = value[7:0];
        tag_fold[i] = fold(hist_len[i], 11, fold_ptr);
      end
      value = fold(12, 7, fold_ptr);
      sc_fold = value[6:0];
    endfunction

    // outputs during the current cycle
    function model_outputs_t outputs();
      model_outputs_t o;
      o.fetch_ready = !in_r1 && !in_r2 && (count < RING_TAGS);
      o.update_ready = !in_r1 && !in_r2;
      o.rsp_valid = (stage[4] != null);
      o.rsp_taken = o.rsp_valid ? stage[4].taken : '0;
      o.rsp_ckpt = o.rsp_valid ? stage[4].tag : '0;
      o.rsp_meta = o.rsp_valid ? stage[4].meta : '0;
      return o;
    endfunction

    function logic [255:0] pack_checkpoint(logic [8:0] seq);
      logic [255:0] data = '0;
      data[8:0] = seq;
      data[24:9] = path;
      data[28:25] = pending;
      data[35:29] = sc_fold;
      for (int i = 0; i < num_tagged; i++) begin
        data[36 + 19 * i +: 8] = index_fold[i];
        data[36 + 19 * i + 8 +: 11] = tag_fold[i];
      end
      return data;
    endfunction

    // P1: hashes, table reads, loop search
    function void read_tables(bpu_block b);
      logic [7:0] hash;
      logic [15:0] path_masked;
      logic [9:0] loop_tag;
      for (int i = 0; i < MAX_TAGGED; i++) begin
        b.row[i] = 0;
        b.e[i] = 0;
        b.tag_hash[i] = 0;
        b.tagged_data[i] = 0;
      end
      for (int i = 0; i < num_tagged; i++) begin
        path_masked = (hist_len[i] >= 16) ? path : (path & ((16'd1 << hist_len[i]) - 16'd1));
        hash = b.a[7:0] ^ b.a[15:8] ^ index_fold[i] ^ path_masked[7:0] ^ path_masked[15:8];
        b.row[i] = hash[6:0];
        b.e[i] = hash[7];
        b.tag_hash[i] = b.a[10:0] ^ b.a[21:11] ^ tag_fold[i];
        b.tagged_data[i] = tage_table[i][b.row[i]];
      end
      b.bim_data = bimodal[b.a[6:0]];
      b.sc0_data = sc_table0[b.a[6:0] ^ b.a[13:7]];
      b.sc1_row = b.a[6:0] ^ sc_fold;
      b.sc1_data = sc_table1[b.sc1_row];
      loop_tag = b.a[9:0] ^ b.a[19:10];
      for (int s = 0; s < 2; s++) begin
        b.loop_hit[s] = 0;
        b.loop_index[s] = 0;
        for (int k = LOOP_ENTRIES - 1; k >= 0; k--) begin
          if (loop_table[k].valid && loop_table[k].slot == s[0] && loop_table[k].tag == loop_tag) begin
            b.loop_hit[s] = 1;
            b.loop_index[s] = k;
          end
        end
      end
    endfunction

    // P3: pick, corrector, loop override, metadata; returns the speculative loop writes
    function void predict(bpu_block b);
      slot_meta_t m;
      logic [15:0] entry;
      logic [2:0] ctr [MAX_TAGGED];
      logic [1:0] u [MAX_TAGGED];
      bit hit [MAX_TAGGED];
      int prov;
      int alt;
      int alloc;
      int weight_index;
      int sum;
      bit tage_pred;
      bit sc_pred;
      bit pred_sc;
      bit final_pred;
      loop_entry_t loop_entry;
      b.meta = '0;
      b.taken = '0;
      for (int s = 0; s < 2; s++) begin
        m = '0;
        prov = 0;
        alt = 0;
        alloc = 0;
        for (int i = 0; i < num_tagged; i++) begin
          entry = b.tagged_data[i][16 * (2 * s + int'(b.e[i])) +: 16];
          ctr[i] = entry[15:13];
          u[i] = entry[12:11];
          hit[i] = (entry[10:0] == b.tag_hash[i]);
          if (hit[i]) prov = i + 1;
        end
        for (int i = 0; i < prov - 1; i++) begin
          if (hit[i]) alt = i + 1;
        end

        m.prov = 4'(prov);
        m.alt = 4'(alt);
        m.bim = b.bim_data[2 * (2 * int'(b.a[10:7]) + s) +: 2];
        if (prov != 0) begin
          m.prov_ctr = ctr[prov - 1];
          m.prov_u = u[prov - 1];
          m.prov_row = b.row[prov - 1];
          m.prov_e = b.e[prov - 1];
        end
        if (alt != 0) m.alt_ctr = ctr[alt - 1];

        // allocation candidate
        for (int j = prov; j < num_tagged; j++) begin
          if (alloc == 0 && u[j] == 0) begin
            alloc = j + 1;
            m.alloc_free = 1;
          end
        end
        if (alloc == 0 && prov < num_tagged) begin
          alloc = prov + 1;
          m.alloc_free = 0;
          m.alloc_u = u[prov];
        end
        m.alloc = 4'(alloc);
        if (alloc != 0) begin
          m.alloc_row = b.row[alloc - 1];
          m.alloc_e = b.e[alloc - 1];
          m.alloc_tag = b.tag_hash[alloc - 1];
        end

        // corrector
        tage_pred = tage_prediction(m);
        m.cls = 3'(confidence_class(m.prov, m.prov_ctr));
        weight_index = 5 * s + int'(m.cls);
        m.w0 = b.sc0_data[6 * weight_index +: 6];
        m.w1 = b.sc1_data[6 * weight_index +: 6];
        sum = signed_weight(m.w0) + signed_weight(m.w1) + 2 * centred_counter(m.prov, m.prov_ctr, m.bim);
        sc_pred = (sum >= 0);
        pred_sc = (sc_enable && sc_pred != tage_pred && magnitude(sum) >= int'(theta)) ? sc_pred : tage_pred;
        if (pred_sc != tage_pred) stat_sc_overrides++;

        // loop override
        final_pred = pred_sc;
        if (b.loop_hit[s]) begin
          loop_entry = loop_table[b.loop_index[s]];
          if (loop_enable && loop_entry.conf == 2'd3) begin
            final_pred = (loop_entry.spec < loop_entry.trip);
            stat_loop_uses++;
          end
          if (final_pred != pred_sc) stat_loop_overrides++;
          loop_next[b.loop_index[s]].spec = final_pred ? ((loop_entry.spec == 10'h3ff) ? 10'h3ff : loop_entry.spec + 10'd1) : 10'd0;
        end

        m.final_taken = final_pred;
        b.taken[s] = final_pred;
        b.meta[SLOT_META_BITS * s +: SLOT_META_BITS] = m;
      end
      b.meta[142:136] = b.sc1_row;
    endfunction

    function int write_index(int macro);
      int found = -1;
      foreach (writes_next[k]) begin
        if (writes_next[k].macro == macro) found = k;
      end
      return found;
    endfunction

    // merge one field write into the write list of a table
    function void add_write(int macro, int row, int lsb, int width, logic [63:0] value);
      int found;
      macro_write_t w;
      w.macro = macro;
      w.row = row;
      w.data = '0;
      w.mask = '0;
      w.cycle = 0;
      if (write_index(macro) < 0) writes_next.push_back(w);
      found = write_index(macro);
      if (writes_next[found].row != row) begin
        model_error($sformatf("update writes rows %0d and %0d of macro %0d", writes_next[found].row, row, macro));
      end
      for (int k = 0; k < width; k++) begin
        writes_next[found].data[lsb + k] = value[k];
        writes_next[found].mask[lsb + k] = 1'b1;
      end
    endfunction

    // U1: training of the tables and the threshold
    function void train(bpu_update upd);
      logic [31:0] a = hash_input(upd.addr);
      int theta_sum = int'(theta);
      slot_meta_t m;
      bit t;
      bit prov_pred;
      bit alt_pred;
      bit tage_pred;
      bit sc_pred;
      int sum;
      int weight_index;
      int entry_lsb;
      int ctr_next;
      int u_next;
      int bim_next;
      int w0_next;
      int w1_next;
      for (int s = 0; s < 2; s++) begin
        if (!upd.br_valid[s]) continue;
        m = upd.meta[SLOT_META_BITS * s +: SLOT_META_BITS];
        t = upd.taken[s];
        prov_pred = m.prov_ctr[2];
        alt_pred = (m.alt == 0) ? m.bim[1] : m.alt_ctr[2];
        tage_pred = tage_prediction(m);
        sum = signed_weight(m.w0) + signed_weight(m.w1) + 2 * centred_counter(m.prov, m.prov_ctr, m.bim);
        sc_pred = (sum >= 0);

        // provider or bimodal counter
        if (m.prov != 0) begin
          ctr_next = sat_step(int'(m.prov_ctr), t, 0, 7);
          u_next = int'(m.prov_u);
          if (prov_pred != alt_pred) u_next = sat_step(int'(m.prov_u), prov_pred == t, 0, 3);
          entry_lsb = 16 * (2 * s + int'(m.prov_e));
          add_write(int'(m.prov) - 1, int'(m.prov_row), entry_lsb + 11, 5,
                    64'({ctr_next[2:0], u_next[1:0]}));
          stat_provider_trains++;
        end else begin
          bim_next = sat_step(int'(m.bim), t, 0, 3);
          add_write(num_tagged, int'(a[6:0]), 2 * (2 * int'(a[10:7]) + s), 2, 64'(bim_next[1:0]));
          stat_bimodal_trains++;
        end

        // allocation, held off whole by alloc_disable
        if (tage_pred != t && m.alloc != 0 && alloc_disable) begin
          stat_allocations_held++;
        end else if (tage_pred != t && m.alloc != 0) begin
          stat_allocations++;
          entry_lsb = 16 * (2 * s + int'(m.alloc_e));
          if (m.alloc_free) begin
            add_write(int'(m.alloc) - 1, int'(m.alloc_row), entry_lsb, 16,
                      64'({t ? 3'd4 : 3'd3, 2'd0, m.alloc_tag}));
            stat_claims++;
          end else begin
            add_write(int'(m.alloc) - 1, int'(m.alloc_row), entry_lsb + 11, 2,
                      64'((m.alloc_u == 2'd0) ? 2'd0 : 2'(m.alloc_u - 2'd1)));
            stat_decays++;
          end
        end

        // corrector weights
        weight_index = 5 * s + int'(m.cls);
        if (sc_enable && (sc_pred != t || magnitude(sum) < int'(theta))) begin
          w0_next = sat_step(signed_weight(m.w0), t, -32, 31);
          w1_next = sat_step(signed_weight(m.w1), t, -32, 31);
          add_write(num_tagged + 1, int'(7'(a[6:0] ^ a[13:7])), 6 * weight_index, 6, 64'(w0_next[5:0]));
          add_write(num_tagged + 2, int'(upd.meta[142:136]), 6 * weight_index, 6, 64'(w1_next[5:0]));
          stat_weight_trains++;
        end

        // threshold
        if (sc_enable && sc_pred != tage_pred) theta_sum += (sc_pred == t) ? -1 : 1;
      end
      if (theta_sum < 0) theta_sum = 0;
      if (theta_sum > 255) theta_sum = 255;
      theta_next = theta_sum[7:0];
      if (theta_next != theta) stat_threshold_moves++;
    endfunction

    // U1: retired loop counts, then at most one allocation, which wins over every other write
    function void loop_retire(bpu_update upd);
      logic [31:0] a = hash_input(upd.addr);
      logic [9:0] loop_tag = a[9:0] ^ a[19:10];
      int hit_index;
      int alloc_slot = -1;
      slot_meta_t m;
      bit t;
      loop_entry_t entry;
      for (int s = 0; s < 2; s++) begin
        if (!upd.br_valid[s]) continue;
        m = upd.meta[SLOT_META_BITS * s +: SLOT_META_BITS];
        t = upd.taken[s];
        hit_index = -1;
        for (int k = LOOP_ENTRIES - 1; k >= 0; k--) begin
          if (loop_table[k].valid && loop_table[k].slot == s[0] && loop_table[k].tag == loop_tag) hit_index = k;
        end
        if (hit_index >= 0) begin
          stat_loop_retires++;
          entry = loop_table[hit_index];
          if (t) begin
            if (entry.ret == 10'h3ff) stat_loop_saturations++;
            loop_next[hit_index].ret = (entry.ret == 10'h3ff) ? 10'h3ff : entry.ret + 10'd1;
          end else begin
            if (entry.ret == entry.trip) begin
              loop_next[hit_index].conf = (entry.conf == 2'd3) ? 2'd3 : entry.conf + 2'd1;
            end else begin
              loop_next[hit_index].trip = entry.ret;
              loop_next[hit_index].conf = 0;
            end
            loop_next[hit_index].ret = 0;
          end
        end else if (m.final_taken != t && alloc_slot < 0) begin
          alloc_slot = s;
        end
      end
      if (alloc_slot >= 0) begin
        entry = '0;
        entry.valid = 1;
        entry.slot = alloc_slot[0];
        entry.tag = loop_tag;
        loop_next[victim] = entry;
        victim = victim + 4'd1;
        stat_loop_allocations++;
      end
    endfunction

    function void log_write(int macro, int row, logic [255:0] data, logic [255:0] mask);
      macro_write_t w;
      if (!log_writes) return;
      w.macro = macro;
      w.row = row;
      w.data = data;
      w.mask = mask;
      w.cycle = cycle;
      write_log.push_back(w);
    endfunction

    function void apply_table_write(macro_write_t w);
      logic [63:0] old;
      logic [63:0] data = w.data[63:0];
      logic [63:0] mask = w.mask[63:0];
      if (w.macro < num_tagged) begin
        old = tage_table[w.macro][w.row];
        tage_table[w.macro][w.row] = (old & ~mask) | (data & mask);
      end else if (w.macro == num_tagged) begin
        old = bimodal[w.row];
        bimodal[w.row] = (old & ~mask) | (data & mask);
      end else if (w.macro == num_tagged + 1) begin
        old = sc_table0[w.row];
        sc_table0[w.row] = (old & ~mask) | (data & mask);
      end else begin
        old = sc_table1[w.row];
        sc_table1[w.row] = (old & ~mask) | (data & mask);
      end
      log_write(w.macro, w.row, w.data, w.mask);
    endfunction

    function bpu_block new_block(bit fire);
      bpu_block b;
      if (!fire) return null;
      b = new;
      return b;
    endfunction

    // one rising core_clk edge: inputs are those sampled at the edge
    function void tick(bit fetch_fire, logic [47:0] fetch_addr, bit upd_fire, bpu_update upd);
      bpu_block p1 = stage[1];
      bpu_block p3 = stage[3];
      bpu_block p4 = stage[4];
      bpu_block accepted;
      logic [255:0] ckpt_data;
      logic [8:0] restored_seq;
      bit squash;
      bit plain_update;
      bit release_head;
      bit redirect_valid;
      bit redirect_invalid;
      logic [255:0] redirect_ckpt;
      bit restore_now;

      // Every flag below is set by one unconditional assignment. Verilator 5.046 drops a store that
      // is followed by a method call in the same branch and then folds the flag to its earlier value.
      squash = upd_fire ? upd.redirect : 1'b0;
      plain_update = (u1 != null) ? !u1.redirect : 1'b0;
      release_head = plain_update && count > 0;
      redirect_valid = (u1 != null) ? (u1.redirect && count > 0 && u1.ckpt == head) : 1'b0;
      redirect_invalid = (u1 != null) ? (u1.redirect && !redirect_valid) : 1'b0;
      redirect_ckpt = redirect_valid ? ckpt_table[u1.ckpt] : '0;
      restore_now = restore_pending;
      writes_next.delete();
      theta_next = theta;
      foreach (loop_table[k]) loop_next[k] = loop_table[k];

      // P1
      if (p1 != null) begin
        read_tables(p1);
        ckpt_data = pack_checkpoint(p1.seq);
      end

      // P3
      if (p3 != null) predict(p3);

      if (redirect_valid) stat_restores++;
      if (redirect_invalid) stat_recoveries++;

      // U1
      if (u1 != null) begin
        if ((plain_update && (count == 0 || u1.ckpt != head)) || redirect_invalid) error = 1;
        if (u1.redirect) redirect_count++;
        update_count++;
        if (redirect_valid && !ckpt_written[u1.ckpt]) begin
          model_error($sformatf("redirect restores checkpoint %0d that was never written", u1.ckpt));
        end
        train(u1);
        loop_retire(u1);
      end

      // edge: table writes of U2 land after the P1 reads above
      foreach (u2_writes[k]) apply_table_write(u2_writes[k]);
      u2_writes = writes_next;

      // edge: checkpoint
      if (p1 != null) begin
        ckpt_table[p1.tag] = ckpt_data;
        ckpt_written[p1.tag] = 1;
        log_write(num_tagged + 3, int'(p1.tag), ckpt_data, '1);
      end

      // edge: history bit of the response
      if (p4 != null) begin
        gh[write_ptr] = |p4.taken;
        write_ptr = write_ptr + 9'd1;
      end

      // edge: loop table
      if (redirect_invalid) begin
        foreach (loop_next[k]) loop_next[k] = '0;
        if (reset_victim_on_recovery) victim = 0;
      end
      if (restore_now) begin
        foreach (loop_next[k]) begin
          if (loop_next[k].valid) loop_next[k].spec = loop_next[k].ret;
        end
      end
      foreach (loop_table[k]) loop_table[k] = loop_next[k];

      theta = theta_next;

      // edge: history restore, recovery reset and acceptance
      if (redirect_invalid) begin
        reset_history();
      end else if (restore_now) begin
        restored_seq = restore_data[8:0];
        seq_next = restored_seq + 9'd1;
        write_ptr = restored_seq + 9'd1;
        fold_ptr = restored_seq - 9'd4;
        path = restore_data[24:9];
        pending = restore_data[28:25];
        sc_fold = restore_data[35:29];
        for (int i = 0; i < num_tagged; i++) begin
          index_fold[i] = restore_data[36 + 19 * i +: 8];
          tag_fold[i] = restore_data[36 + 19 * i + 8 +: 11];
        end
        gh[restored_seq] = restore_bit;
        check_restored_folds();
      end
      accepted = new_block(fetch_fire);
      if (fetch_fire) begin
        accepted.addr = fetch_addr;
        accepted.a = hash_input(fetch_addr);
        accepted.tag = tail;
        accepted.seq = seq_next;
        accepted.accept_cycle = cycle;
        seq_next = seq_next + 9'd1;
        fold_ptr = fold_ptr + 9'd1;
        compute_folds();
        path = {path[14:0], pending[3]};
        pending = {pending[2:0], accepted.a[0] ^ accepted.a[3]};
      end

      // edge: ring
      if (redirect_invalid) begin
        head = 0;
        tail = 0;
        count = 0;
      end else if (redirect_valid) begin
        head = u1.ckpt + 6'd1;
        tail = u1.ckpt + 6'd1;
        count = 0;
      end else begin
        if (fetch_fire) tail = tail + 6'd1;
        if (release_head) head = head + 6'd1;
        count = count + int'(fetch_fire) - int'(release_head);
      end
      if (count > max_count) max_count = count;

      // edge: redirect sequence
      restore_pending = redirect_valid;
      restore_data = redirect_ckpt;
      restore_bit = (u1 != null) ? |(u1.taken & u1.br_valid) : 1'b0;
      in_r2 = in_r1;
      in_r1 = squash;

      // edge: pipeline registers
      stage[4] = squash ? null : stage[3];
      stage[3] = squash ? null : stage[2];
      stage[2] = squash ? null : stage[1];
      stage[1] = squash ? null : accepted;
      u1 = upd_fire ? upd : null;

      cycle++;
    endfunction

    function void count_update(bpu_update upd);
      update_count++;
      if (upd.redirect) redirect_count++;
    endfunction

    // The edge that ends the first cycle of a BIST hold. The hold empties the ring and the
    // pipelines, so the update in U1 and one accepted in this cycle are dropped whole. They release
    // no tag, train nothing and leave the error bit as it is, but the counters count both. The U2
    // writes due at this edge and the checkpoint of the block in P1 are lost to the BIST multiplexers.
    function void bist_hold(bit upd_fire, bpu_update upd);
      if (u1 != null) count_update(u1);
      if (upd_fire) count_update(upd);
      reinit(1'b0);
      cycle++;
    endfunction

    // the restored folds must equal the folds of the buffer itself
    function void check_restored_folds();
      logic [10:0] index_value;
      logic [10:0] tag_value;
      logic [10:0] sc_value;
      for (int i = 0; i < num_tagged; i++) begin
        index_value = fold(hist_len[i], 8, fold_ptr);
        tag_value = fold(hist_len[i], 11, fold_ptr);
        if (11'(index_fold[i]) != index_value || tag_fold[i] != tag_value) begin
          model_error($sformatf("restored folds of table %0d differ from the history buffer", i));
        end
      end
      sc_value = fold(12, 7, fold_ptr);
      if (11'(sc_fold) != sc_value) model_error("restored corrector fold differs from the history buffer");
    endfunction

    function bit idle();
      return stage[1] == null && stage[2] == null && stage[3] == null && stage[4] == null && u1 == null
             && u2_writes.size() == 0 && !in_r1 && !in_r2;
    endfunction

  endclass

endpackage
