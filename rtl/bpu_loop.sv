// Loop predictor table, 16 entries in flops.
// The prediction side reads the entries directly and writes speculative counts
// from P3. Retired counts, trip counts and confidence are trained in U1, where a
// miss that was mispredicted allocates the entry at the round-robin victim. A
// redirect copies retired counts into speculative ones in R2.
module bpu_loop
  import bpu_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             test_se,
  input  logic                                             clear,

  // prediction side
  output logic [LOOP_ENTRIES-1:0]                          loop_valid,
  output logic [LOOP_ENTRIES-1:0]                          loop_slot,
  output logic [LOOP_ENTRIES-1:0][LOOP_TAG_BITS-1:0]       loop_tag,
  output logic [LOOP_ENTRIES-1:0][LOOP_COUNT_BITS-1:0]     loop_spec,
  output logic [LOOP_ENTRIES-1:0][LOOP_COUNT_BITS-1:0]     loop_trip,
  output logic [LOOP_ENTRIES-1:0][1:0]                     loop_conf,
  input  logic [1:0]                                       spec_we,
  input  logic [1:0][LOOP_INDEX_BITS-1:0]                  spec_index,
  input  logic [1:0][LOOP_COUNT_BITS-1:0]                  spec_value,

  // retired update in U1
  input  logic                                             retire_valid,
  input  logic [1:0]                                       retire_br_valid,
  input  logic [1:0]                                       retire_taken,
  input  logic [1:0]                                       retire_final,
  input  logic [LOOP_TAG_BITS-1:0]                         retire_tag,

  // retired to speculative copy in R2
  input  logic                                             copy
);

  localparam logic [LOOP_COUNT_BITS-1:0] COUNT_MAX = '1;

  logic [LOOP_ENTRIES-1:0][LOOP_COUNT_BITS-1:0] retired;
  logic [LOOP_INDEX_BITS-1:0]                   victim;

  // search
  logic [1:0][LOOP_ENTRIES-1:0] match;
  logic [1:0][LOOP_ENTRIES-1:0] first;
  logic [1:0]                   active;
  logic [1:0]                   hit;
  logic [1:0]                   allocate_slot;
  logic                         allocate;
  logic                         new_slot;

  for (genvar s = 0; s < 2; s++) begin : g_search
    for (genvar k = 0; k < LOOP_ENTRIES; k++) begin : g_entry
      assign match[s][k] = loop_valid[k] && loop_slot[k] == 1'(s) && loop_tag[k] == retire_tag;
    end

    // lowest index wins
    assign first[s] = match[s] & ~(match[s] - LOOP_ENTRIES'(1));
    assign active[s] = retire_valid && retire_br_valid[s];
    assign hit[s] = active[s] && match[s] != '0;
    assign allocate_slot[s] = active[s] && match[s] == '0 && retire_final[s] != retire_taken[s];
  end

  // one allocation per update, slot 0 first
  assign allocate = allocate_slot[0] || allocate_slot[1];
  assign new_slot = !allocate_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      victim <= '0;
    end else if (allocate) begin
      victim <= victim + 4'd1;
    end
  end

  // entries
  for (genvar k = 0; k < LOOP_ENTRIES; k++) begin : g_entry
    logic allocate_here;
    logic retire_here;
    logic taken;
    logic [1:0] spec_here;

    assign allocate_here = allocate && victim == LOOP_INDEX_BITS'(k);
    assign retire_here = (hit[0] && first[0][k]) || (hit[1] && first[1][k]);
    assign taken = (hit[1] && first[1][k]) ? retire_taken[1] : retire_taken[0];
    assign spec_here[0] = spec_we[0] && spec_index[0] == LOOP_INDEX_BITS'(k);
    assign spec_here[1] = spec_we[1] && spec_index[1] == LOOP_INDEX_BITS'(k);

    // entry clock, on for every branch below
    logic entry_enable;
    logic entry_clock;

    assign entry_enable = !rst_n || clear || allocate_here || retire_here
                          || (copy && loop_valid[k]) || spec_here[0] || spec_here[1];

    bpu_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .test_se (test_se),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n || clear) begin
        loop_valid[k] <= 1'b0;
        loop_slot[k] <= 1'b0;
        loop_tag[k] <= '0;
        loop_trip[k] <= '0;
        loop_spec[k] <= '0;
        retired[k] <= '0;
        loop_conf[k] <= '0;
      end else if (allocate_here) begin
        loop_valid[k] <= 1'b1;
        loop_slot[k] <= new_slot;
        loop_tag[k] <= retire_tag;
        loop_trip[k] <= '0;
        loop_spec[k] <= '0;
        retired[k] <= '0;
        loop_conf[k] <= '0;
      end else begin
        // retired fields
        if (retire_here && taken) begin
          if (retired[k] != COUNT_MAX) begin
            retired[k] <= retired[k] + 10'd1;
          end
        end else if (retire_here) begin
          if (retired[k] == loop_trip[k]) begin
            if (loop_conf[k] != 2'd3) begin
              loop_conf[k] <= loop_conf[k] + 2'd1;
            end
          end else begin
            loop_trip[k] <= retired[k];
            loop_conf[k] <= 2'd0;
          end
          retired[k] <= '0;
        end

        // speculative field
        if (copy && loop_valid[k]) begin
          loop_spec[k] <= retired[k];
        end else if (spec_here[1]) begin
          loop_spec[k] <= spec_value[1];
        end else if (spec_here[0]) begin
          loop_spec[k] <= spec_value[0];
        end
      end
    end
  end

`ifndef SYNTHESIS
  // R2 holds no retired update and no P3 block
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) copy |-> !retire_valid && spec_we == 2'b00);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) spec_we == 2'b11 |-> spec_index[0] != spec_index[1]);
`endif

endmodule
