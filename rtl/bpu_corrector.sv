// Statistical corrector: weight table reads, per-class sums and threshold compare
//
// The provider is only known late in P3, so P2 already forms the sum for each of
// the twelve provider states of a slot (eight counter values of a tagged provider,
// four of the bimodal) and registers its sign and magnitude. P3 compares every
// magnitude against THETA at once, and the pick's one-hot state then selects the
// prediction, the threshold result and the weights for the metadata.
module bpu_corrector
  import bpu_pkg::*;
(
  input  logic                                       clk,

  // P1
  input  logic [13:0]                                addr_hash,
  input  logic [SC_FOLD_BITS-1:0]                    sc_fold,
  output logic [1:0][ROW_BITS-1:0]                   rd_addr,

  // P2
  input  logic [1:0][ROW_WIDTH-1:0]                  rd_data,

  // P3
  input  logic [THETA_BITS-1:0]                      theta,
  input  logic [1:0][11:0]                           prov_state,
  output logic [1:0]                                 sc_pred,
  output logic [1:0]                                 sc_confident,
  output logic [1:0][2:0]                            cls,
  output logic [1:0][WEIGHT_BITS-1:0]                w0,
  output logic [1:0][WEIGHT_BITS-1:0]                w1,
  output logic [ROW_BITS-1:0]                        sc1_row
);

  localparam int ROW_WEIGHTS = 2 * WEIGHTS_PER_SLOT;
  localparam int WEIGHT_FIELD = ROW_WEIGHTS * WEIGHT_BITS;

  // confidence class of a provider state
  function automatic int state_class(int state);
    if (state >= 8) begin
      return 4;
    end
    return (state < 4) ? 3 - state : state - 4;
  endfunction

  // twice the centred provider counter
  function automatic int state_offset(int state);
    if (state >= 8) begin
      return 4 * (state - 8) - 6;
    end
    return 4 * state - 14;
  endfunction

  // P1 rows
  assign rd_addr[0] = addr_hash[6:0] ^ addr_hash[13:7];
  assign rd_addr[1] = addr_hash[6:0] ^ sc_fold;

  logic [ROW_BITS-1:0] p2_sc1_row;

  always_ff @(posedge clk) begin
    p2_sc1_row <= rd_addr[1];
    sc1_row <= p2_sc1_row;
  end

  // P2 weights and the sum for every provider state
  logic [1:0][ROW_WEIGHTS-1:0][WEIGHT_BITS-1:0] p2_weight;
  logic [1:0][ROW_WEIGHTS-1:0][WEIGHT_BITS-1:0] weight;
  logic [1:0][11:0]                             p2_negative;
  logic [1:0][11:0][6:0]                        p2_magnitude;
  logic [1:0][11:0]                             negative;
  logic [1:0][11:0][6:0]                        magnitude;

  // bits 63:60 of a row hold no weight
  assign p2_weight[0] = rd_data[0][WEIGHT_FIELD-1:0];
  assign p2_weight[1] = rd_data[1][WEIGHT_FIELD-1:0];

  for (genvar s = 0; s < 2; s++) begin : g_sum
    for (genvar v = 0; v < 12; v++) begin : g_state
      localparam int K = WEIGHTS_PER_SLOT * s + state_class(v);

      logic signed [7:0] sum;

      assign sum = {{2{p2_weight[0][K][WEIGHT_BITS-1]}}, p2_weight[0][K]} + {{2{p2_weight[1][K][WEIGHT_BITS-1]}}, p2_weight[1][K]} + 8'(state_offset(v));
      assign p2_negative[s][v] = sum[7];
      assign p2_magnitude[s][v] = sum[7] ? 7'(-sum) : sum[6:0];
    end
  end

  always_ff @(posedge clk) begin
    weight <= p2_weight;
    negative <= p2_negative;
    magnitude <= p2_magnitude;
  end

  // P3 threshold compare for every state, then a late select by the provider state
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [11:0] confident;

    for (genvar v = 0; v < 12; v++) begin : g_state
      assign confident[v] = {1'b0, magnitude[s][v]} >= theta;
    end

    logic [4:0] class_hot;

    assign class_hot[0] = prov_state[s][3] | prov_state[s][4];
    assign class_hot[1] = prov_state[s][2] | prov_state[s][5];
    assign class_hot[2] = prov_state[s][1] | prov_state[s][6];
    assign class_hot[3] = prov_state[s][0] | prov_state[s][7];
    assign class_hot[4] = |prov_state[s][11:8];

    assign sc_pred[s] = |(prov_state[s] & ~negative[s]);
    assign sc_confident[s] = |(prov_state[s] & confident);
    assign cls[s] = {class_hot[4], class_hot[2] | class_hot[3], class_hot[1] | class_hot[3]};

    always_comb begin
      w0[s] = '0;
      w1[s] = '0;
      for (int k = 0; k < WEIGHTS_PER_SLOT; k++) begin
        w0[s] |= weight[0][WEIGHTS_PER_SLOT*s+k] & {WEIGHT_BITS{class_hot[k]}};
        w1[s] |= weight[1][WEIGHTS_PER_SLOT*s+k] & {WEIGHT_BITS{class_hot[k]}};
      end
    end
  end

endmodule
