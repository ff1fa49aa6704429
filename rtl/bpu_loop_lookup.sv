// Loop predictor lookup: P1 search of the loop table, P3 field read and speculative count
module bpu_loop_lookup
  import bpu_pkg::*;
(
  input  logic                                         clk,

  // P1 search
  input  logic [19:0]                                  addr_hash,
  input  logic [LOOP_ENTRIES-1:0]                      loop_valid,
  input  logic [LOOP_ENTRIES-1:0]                      loop_slot,
  input  logic [LOOP_ENTRIES-1:0][LOOP_TAG_BITS-1:0]   loop_tag,

  // P3 read
  input  logic [LOOP_ENTRIES-1:0][LOOP_COUNT_BITS-1:0] loop_spec,
  input  logic [LOOP_ENTRIES-1:0][LOOP_COUNT_BITS-1:0] loop_trip,
  input  logic [LOOP_ENTRIES-1:0][1:0]                 loop_conf,
  input  logic                                         loop_enable,
  output logic [1:0]                                   loop_use,
  output logic [1:0]                                   loop_pred,

  // P3 speculative count
  input  logic                                         p3_valid,
  input  logic                                         hold,
  input  logic [1:0]                                   final_taken,
  output logic [1:0]                                   loop_spec_we,
  output logic [1:0][LOOP_INDEX_BITS-1:0]              loop_spec_index,
  output logic [1:0][LOOP_COUNT_BITS-1:0]              loop_spec_value
);

  logic [LOOP_TAG_BITS-1:0] lookup_tag;

  assign lookup_tag = addr_hash[9:0] ^ addr_hash[19:10];

  // P1 search, lowest index wins
  logic [1:0][LOOP_ENTRIES-1:0]    match;
  logic [1:0]                      match_any;
  logic [1:0][LOOP_INDEX_BITS-1:0] match_index;

  for (genvar s = 0; s < 2; s++) begin : g_search
    for (genvar k = 0; k < LOOP_ENTRIES; k++) begin : g_entry
      assign match[s][k] = loop_valid[k] & (loop_slot[k] == 1'(s)) & (loop_tag[k] == lookup_tag);
    end

    assign match_any[s] = |match[s];

    always_comb begin
      match_index[s] = '0;
      for (int k = LOOP_ENTRIES - 1; k >= 0; k--) begin
        if (match[s][k]) begin
          match_index[s] = LOOP_INDEX_BITS'(k);
        end
      end
    end
  end

  logic [1:0]                      p2_hit;
  logic [1:0][LOOP_INDEX_BITS-1:0] p2_index;
  logic [1:0]                      p3_hit;
  logic [1:0][LOOP_INDEX_BITS-1:0] p3_index;

  always_ff @(posedge clk) begin
    p2_hit <= match_any;
    p2_index <= match_index;
    p3_hit <= p2_hit;
    p3_index <= p2_index;
  end

  // P3 read of the entry as it is now
  logic [1:0][LOOP_ENTRIES-1:0]    index_hot;
  logic [1:0][LOOP_COUNT_BITS-1:0] spec;
  logic [1:0][LOOP_COUNT_BITS-1:0] trip;
  logic [1:0][1:0]                 conf;
  logic [1:0][LOOP_COUNT_BITS-1:0] spec_next;

  for (genvar s = 0; s < 2; s++) begin : g_read
    for (genvar k = 0; k < LOOP_ENTRIES; k++) begin : g_entry
      assign index_hot[s][k] = p3_index[s] == LOOP_INDEX_BITS'(k);
    end

    always_comb begin
      spec[s] = '0;
      trip[s] = '0;
      conf[s] = '0;
      for (int k = 0; k < LOOP_ENTRIES; k++) begin
        spec[s] |= loop_spec[k] & {LOOP_COUNT_BITS{index_hot[s][k]}};
        trip[s] |= loop_trip[k] & {LOOP_COUNT_BITS{index_hot[s][k]}};
        conf[s] |= loop_conf[k] & {2{index_hot[s][k]}};
      end
    end

    assign loop_use[s] = loop_enable & p3_hit[s] & (conf[s] == 2'b11);
    assign loop_pred[s] = spec[s] < trip[s];

    // the count saturates at its top value
    assign spec_next[s] = (&spec[s]) ? spec[s] : spec[s] + 1'b1;

    // A redirect does not cancel the count of a P3 block in R0. The R2 copy or the
    // recovery's clear overwrites it before any block reads the entry again, and the
    // late update handshake stays off the count flops.
    assign loop_spec_we[s] = p3_valid & p3_hit[s] & ~hold;
    assign loop_spec_index[s] = p3_index[s];
    assign loop_spec_value[s] = spec_next[s] & {LOOP_COUNT_BITS{final_taken[s]}};
  end

endmodule
