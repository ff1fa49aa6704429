diff -ruN a/tb/bpu_ref_model.sv b/tb/bpu_ref_model.sv
--- a/tb/bpu_ref_model.sv
+++ b/tb/bpu_ref_model.sv
@@ -178,6 +178,7 @@
     // register state
     bit           sc_enable;
     bit           loop_enable;
+    bit           alloc_disable;
     bit           error;
     logic [31:0]  update_count;
     logic [31:0]  redirect_count;
@@ -199,6 +200,15 @@
     int           stat_sc_overrides;
     int           stat_loop_overrides;
     int           stat_allocations;
+    int           stat_claims;
+    int           stat_decays;
+    int           stat_allocations_held;
+    int           stat_provider_trains;
+    int           stat_bimodal_trains;
+    int           stat_weight_trains;
+    int           stat_threshold_moves;
+    int           stat_loop_retires;
+    int           stat_loop_allocations;
     int           stat_restores;
     int           stat_recoveries;
     int           stat_loop_saturations;
@@ -225,6 +235,7 @@
       reinit(1'b1);
       sc_enable = 1;
       loop_enable = 1;
+      alloc_disable = 0;
       error = 0;
       update_count = 0;
       redirect_count = 0;
@@ -524,21 +535,27 @@
           entry_lsb = 16 * (2 * s + int'(m.prov_e));
           add_write(int'(m.prov) - 1, int'(m.prov_row), entry_lsb + 11, 5,
                     64'({ctr_next[2:0], u_next[1:0]}));
+          stat_provider_trains++;
         end else begin
           bim_next = sat_step(int'(m.bim), t, 0, 3);
           add_write(num_tagged, int'(a[6:0]), 2 * (2 * int'(a[10:7]) + s), 2, 64'(bim_next[1:0]));
+          stat_bimodal_trains++;
         end
 
-        // allocation
-        if (tage_pred != t && m.alloc != 0) begin
+        // allocation, held off whole by alloc_disable
+        if (tage_pred != t && m.alloc != 0 && alloc_disable) begin
+          stat_allocations_held++;
+        end else if (tage_pred != t && m.alloc != 0) begin
           stat_allocations++;
           entry_lsb = 16 * (2 * s + int'(m.alloc_e));
           if (m.alloc_free) begin
             add_write(int'(m.alloc) - 1, int'(m.alloc_row), entry_lsb, 16,
                       64'({t ? 3'd4 : 3'd3, 2'd0, m.alloc_tag}));
+            stat_claims++;
           end else begin
             add_write(int'(m.alloc) - 1, int'(m.alloc_row), entry_lsb + 11, 2,
                       64'((m.alloc_u == 2'd0) ? 2'd0 : 2'(m.alloc_u - 2'd1)));
+            stat_decays++;
           end
         end
 
@@ -549,6 +566,7 @@
           w1_next = sat_step(signed_weight(m.w1), t, -32, 31);
           add_write(num_tagged + 1, int'(7'(a[6:0] ^ a[13:7])), 6 * weight_index, 6, 64'(w0_next[5:0]));
           add_write(num_tagged + 2, int'(upd.meta[142:136]), 6 * weight_index, 6, 64'(w1_next[5:0]));
+          stat_weight_trains++;
         end
 
         // threshold
@@ -557,6 +575,7 @@
       if (theta_sum < 0) theta_sum = 0;
       if (theta_sum > 255) theta_sum = 255;
       theta_next = theta_sum[7:0];
+      if (theta_next != theta) stat_threshold_moves++;
     endfunction
 
     // U1: retired loop counts, then at most one allocation, which wins over every other write
@@ -577,6 +596,7 @@
           if (loop_table[k].valid && loop_table[k].slot == s[0] && loop_table[k].tag == loop_tag) hit_index = k;
         end
         if (hit_index >= 0) begin
+          stat_loop_retires++;
           entry = loop_table[hit_index];
           if (t) begin
             if (entry.ret == 10'h3ff) stat_loop_saturations++;
@@ -601,6 +621,7 @@
         entry.tag = loop_tag;
         loop_next[victim] = entry;
         victim = victim + 4'd1;
+        stat_loop_allocations++;
       end
     endfunction
 
diff -ruN a/tb/unst_bpu_tb.sv b/tb/unst_bpu_tb.sv
--- a/tb/unst_bpu_tb.sv
+++ b/tb/unst_bpu_tb.sv
@@ -7,8 +7,8 @@
 
   localparam int NUM_TAGGED = bpu_pkg::NUM_TAGGED;
   localparam int NUM_MACROS = NUM_TAGGED + 4;
-  localparam logic [31:0] BPU_ID = 32'h4250_0A01;
-  localparam logic [31:0] IDCODE = 32'h1B5D_0001;
+  localparam logic [31:0] BPU_ID = 32'h4250_0A02;
+  localparam logic [31:0] IDCODE = 32'h2B5D_0001;
 
   // ready must stay low for the synchronizer and the 128-row sweep after a core reset
   localparam int SWEEP_EDGES_MIN = 130;
@@ -45,6 +45,7 @@
   // run options
   string test_name = "random";
   string mix_name = "";
+  bit alloc_toggle = 0;
   int unsigned seed = 1;
   real core_period_ns = 1.1765;
   real port_period_ns = 10.0;
@@ -1177,7 +1178,7 @@
         value[3] = bist_done_expected;
         value[4] = bist_done_expected && bist_fail_expected == 0;
       end
-      REG_CONTROL: value = {30'b0, model.loop_enable, model.sc_enable};
+      REG_CONTROL: value = {28'b0, model.alloc_disable, 1'b0, model.loop_enable, model.sc_enable};
       REG_BIST: begin
         value[NUM_MACROS-1:0] = bist_fail_expected;
         value[16] = bist_done_expected;
@@ -1265,6 +1266,7 @@
     if (we && addr == REG_CONTROL) begin
       model.sc_enable = wdata[0];
       model.loop_enable = wdata[1];
+      model.alloc_disable = wdata[3];
       if (wdata[2]) model.error = 0;
     end
   endtask
@@ -1552,13 +1554,89 @@
     if (redirect_restart_max < 0) fail("no redirect restart was measured");
   endtask
 
-  task automatic test_random();
+  // training counted by the model over a stretch of traffic
+  typedef struct {
+    int claims;
+    int decays;
+    int held;
+    int provider;
+    int bimodal;
+    int weights;
+    int threshold;
+    int loop_retires;
+    int loop_allocations;
+  } training_counts_t;
+
+  function automatic training_counts_t training_counts();
+    training_counts_t c;
+    c.claims = model.stat_claims;
+    c.decays = model.stat_decays;
+    c.held = model.stat_allocations_held;
+    c.provider = model.stat_provider_trains;
+    c.bimodal = model.stat_bimodal_trains;
+    c.weights = model.stat_weight_trains;
+    c.threshold = model.stat_threshold_moves;
+    c.loop_retires = model.stat_loop_retires;
+    c.loop_allocations = model.stat_loop_allocations;
+    return c;
+  endfunction
+
+  function automatic training_counts_t counts_since(training_counts_t start);
+    training_counts_t c = training_counts();
+    c.claims -= start.claims;
+    c.decays -= start.decays;
+    c.held -= start.held;
+    c.provider -= start.provider;
+    c.bimodal -= start.bimodal;
+    c.weights -= start.weights;
+    c.threshold -= start.threshold;
+    c.loop_retires -= start.loop_retires;
+    c.loop_allocations -= start.loop_allocations;
+    return c;
+  endfunction
+
+  function automatic string describe_counts(training_counts_t c);
+    return $sformatf("%0d claims, %0d decays, %0d held off, %0d provider, %0d bimodal and %0d weight updates, %0d threshold moves, %0d loop retires, %0d loop allocations",
+                     c.claims, c.decays, c.held, c.provider, c.bimodal, c.weights, c.threshold, c.loop_retires,
+                     c.loop_allocations);
+  endfunction
+
+  // CONTROL writes are made with fetch and update idle
+  task automatic set_alloc_disable(bit value);
+    drain();
+    reg_write(REG_CONTROL, {28'b0, value, 1'b0, model.loop_enable, model.sc_enable});
+    reg_expect_model(REG_CONTROL);
+  endtask
+
+  // +alloc_toggle=1 sets alloc_disable for the middle half of each part
+  task automatic random_part(int cycles);
+    training_counts_t start;
+    training_counts_t seen;
     mix = (mix_name == "stress") ? stress_mix() : normal_mix();
-    core_cycles(2500);
+    if (!alloc_toggle) begin
+      core_cycles(cycles);
+      return;
+    end
+    core_cycles(cycles / 4);
+    set_alloc_disable(1'b1);
+    start = training_counts();
+    mix = (mix_name == "stress") ? stress_mix() : normal_mix();
+    core_cycles(cycles / 2);
     drain();
-    check_all_registers();
+    seen = counts_since(start);
+    if (seen.claims != 0 || seen.decays != 0) fail("the model allocated with alloc_disable set");
+    if (seen.held == 0) fail("alloc_disable was set while no allocation fell due");
+    $display("INFO random traffic with alloc_disable set: %0d allocations held off", seen.held);
+    set_alloc_disable(1'b0);
     mix = (mix_name == "stress") ? stress_mix() : normal_mix();
-    core_cycles(2500);
+    core_cycles(cycles / 4);
+  endtask
+
+  task automatic test_random();
+    random_part(2500);
+    drain();
+    check_all_registers();
+    random_part(2500);
     drain();
     check_all_registers();
   endtask
@@ -1726,8 +1804,10 @@
     check_all_registers();
 
     // control bits
-    reg_write(REG_CONTROL, 32'hFFFF_FFF8);
+    reg_write(REG_CONTROL, 32'hFFFF_FFF0);
     reg_expect(REG_CONTROL, 32'h0, "after writing zeros to its bits");
+    reg_write(REG_CONTROL, 32'hFFFF_FFF8);
+    reg_expect(REG_CONTROL, 32'h8, "with alloc_disable alone set");
     reg_write(REG_CONTROL, 32'h2);
     reg_expect(REG_CONTROL, 32'h2);
     reg_write(REG_CONTROL, 32'h5);
@@ -2786,6 +2866,161 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // CONTROL[3] alloc_disable
+  // -------------------------------------------------------------------------
+
+  // One prediction of addr after an error recovery, retired without training. The recovery clears
+  // the history, so every call hashes addr into the same rows and tags.
+  task automatic predict_from_clear_history(logic [47:0] addr, output logic [191:0] meta);
+    int start = code_path.trace.size();
+    int n = 0;
+    code_path.push(addr, 2'b01, 2'b00);
+    inject(recovery_injection(start));
+    response_log.delete();
+    log_responses = 1;
+    sequence_end = start + 1;
+    mix = steady_mix(3);
+    mix.neutral_updates = 1;
+    while (response_log.size() == 0) begin
+      @(negedge core_clk);
+      if (++n > 400) begin
+        fail($sformatf("no response to %h after a recovery", addr));
+        break;
+      end
+    end
+    drain();
+    log_responses = 0;
+    sequence_end = -1;
+    meta = (response_log.size() > 0) ? response_log[0].meta : '0;
+  endtask
+
+  // Slot 0 of a fresh block with a free candidate mispredicts once, as a claim and, at a second
+  // block, as a failed claim whose metadata gives the candidate u = 3. The block's next prediction
+  // from the same history shows at the outputs whether its candidate entry was written.
+  task automatic probe_allocation(bit allocating, string phase);
+    logic [191:0] first_meta;
+    logic [191:0] second_meta;
+    logic [47:0] addr;
+    slot_meta_t first;
+    slot_meta_t claim;
+    slot_meta_t second;
+    bit t;
+    bit written;
+    string what;
+    for (int decay = 0; decay < 2; decay++) begin
+      what = decay ? "failed claim" : "claim";
+      first = '0;
+      for (int k = 0; k < 8 && !(first.alloc != 0 && first.alloc_free); k++) begin
+        addr = rng.address();
+        predict_from_clear_history(addr, first_meta);
+        first = first_meta[SLOT_META_BITS-1:0];
+      end
+      if (!(first.alloc != 0 && first.alloc_free)) begin
+        fail($sformatf("%s: no block with a free candidate found", phase));
+        return;
+      end
+
+      t = !tage_prediction(first);
+      claim = first;
+      if (decay) begin
+        claim.alloc_free = 1'b0;
+        claim.alloc_u = 2'd3;
+      end
+      inject(given_injection(addr, 2'b01, {1'b0, t}, claim, first_meta[2*SLOT_META_BITS-1:SLOT_META_BITS], first_meta[142:136]));
+      predict_from_clear_history(addr, second_meta);
+      second = second_meta[SLOT_META_BITS-1:0];
+
+      // a claim makes the candidate the provider, a decay leaves it no longer free
+      if (decay) written = !(second.alloc == first.alloc && second.alloc_free);
+      else written = second.prov == first.alloc && second.prov_ctr == (t ? 3'd4 : 3'd3) && second.prov_u == 2'd0;
+      if (written && !allocating) begin
+        fail($sformatf("%s: a %s at table %0d row %0d was made (provider %0d/%0d, candidate %0d/%0d free %0d/%0d u %0d)",
+                       phase, what, first.alloc, first.alloc_row, second.prov, first.prov, second.alloc, first.alloc,
+                       second.alloc_free, first.alloc_free, second.alloc_u));
+      end
+      if (!written && allocating) begin
+        fail($sformatf("%s: a %s at table %0d row %0d was not made (provider %0d/%0d, candidate %0d/%0d free %0d/%0d u %0d)",
+                       phase, what, first.alloc, first.alloc_row, second.prov, first.prov, second.alloc, first.alloc,
+                       second.alloc_free, first.alloc_free, second.alloc_u));
+      end
+      if (!written && (second.prov != first.prov || second.alloc != first.alloc || second.alloc_free != first.alloc_free
+                       || second.alloc_u != first.alloc_u || second.alloc_row != first.alloc_row
+                       || second.alloc_e != first.alloc_e || second.alloc_tag != first.alloc_tag)) begin
+        fail($sformatf("%s: a held-off %s changed the block's provider or candidate", phase, what));
+      end
+
+      // the provider or bimodal counter trains whatever the bit
+      if (first.prov == 0 && second.bim != 2'(sat_step(int'(first.bim), t, 0, 3))) begin
+        fail($sformatf("%s: bimodal counter %0d after a %s with outcome %b from %0d", phase, second.bim, what, t, first.bim));
+      end
+      if (first.prov != 0 && second.prov == first.prov && second.prov_ctr != 3'(sat_step(int'(first.prov_ctr), t, 0, 7))) begin
+        fail($sformatf("%s: provider counter %0d after a %s with outcome %b from %0d", phase, second.prov_ctr, what, t,
+                       first.prov_ctr));
+      end
+    end
+  endtask
+
+  // one CONTROL value with traffic, then the probes
+  task automatic alloc_phase(logic [31:0] control, string phase, output training_counts_t seen);
+    training_counts_t start;
+    drain();
+    reg_write(REG_CONTROL, control);
+    reg_expect(REG_CONTROL, control & 32'hB, {"after writing ", phase});
+    reg_expect_model(REG_STATUS);
+    start = training_counts();
+    mix = normal_mix();
+    core_cycles(1500);
+    drain();
+    probe_allocation(!control[3], phase);
+    check_all_registers();
+    seen = counts_since(start);
+    $display("INFO %s: %s", phase, describe_counts(seen));
+  endtask
+
+  // CONTROL = 0x3 and 0x7, as software of release 1.1 writes it, keeps allocation on (DR-19), 0xB
+  // holds it off and leaves every other training as it was, and a core reset clears the bit.
+  task automatic test_alloc_disable();
+    training_counts_t start = training_counts();
+    training_counts_t seen;
+    logic [31:0] on_writes [2] = '{32'h3, 32'h7};
+
+    foreach (on_writes[k]) begin
+      alloc_phase(on_writes[k], $sformatf("CONTROL = 0x%0h", on_writes[k]), seen);
+      if (seen.claims == 0 || seen.decays == 0 || seen.held != 0) begin
+        fail($sformatf("CONTROL = 0x%0h: allocation did not go on: %s", on_writes[k], describe_counts(seen)));
+      end
+    end
+
+    alloc_phase(32'hB, "CONTROL = 0xb", seen);
+    if (seen.claims != 0 || seen.decays != 0 || seen.held == 0 || seen.provider == 0 || seen.bimodal == 0
+        || seen.weights == 0 || seen.threshold == 0 || seen.loop_retires == 0 || seen.loop_allocations == 0) begin
+      fail($sformatf("CONTROL = 0xb: training other than allocation stopped, or allocation went on: %s",
+                     describe_counts(seen)));
+    end
+
+    // BIST leaves CONTROL as it is
+    bist_start();
+    bist_wait_done();
+    wait_core_strict();
+    reg_expect(REG_CONTROL, 32'hB, "after a BIST run");
+    probe_allocation(1'b0, "after a BIST run with CONTROL = 0xb");
+    reg_write(REG_CONTROL, 32'hF);
+    reg_expect(REG_CONTROL, 32'hB, "after an error clear with alloc_disable set");
+    check_all_registers();
+
+    // a core reset clears the bit, and allocation goes on
+    set_core_reset_pin(1'b0);
+    #(core_period_ns * 4);
+    set_core_reset_pin(1'b1);
+    wait_core_strict();
+    reg_expect(REG_CONTROL, 32'h3, "after a core reset with alloc_disable set");
+    check_all_registers();
+    probe_allocation(1'b1, "after a core reset");
+    check_all_registers();
+    $display("INFO alloc_disable test: %s", describe_counts(counts_since(start)));
+  endtask
+
+  // -------------------------------------------------------------------------
   // main
   // -------------------------------------------------------------------------
 
@@ -2838,6 +3073,7 @@
       "bad_tags": test_bad_tags();
       "fixed_lag": test_fixed_lag();
       "controls": test_controls();
+      "alloc_disable": test_alloc_disable();
       default: fail($sformatf("unknown test %s", name));
     endcase
 
@@ -2861,6 +3097,7 @@
     int value;
     if (!$value$plusargs("test=%s", tests_arg)) tests_arg = "random";
     void'($value$plusargs("mix=%s", mix_name));
+    if ($value$plusargs("alloc_toggle=%d", value)) alloc_toggle = value != 0;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period_ns));
     trace_cycles = $test$plusargs("trace");
