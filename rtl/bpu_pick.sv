// TAGE provider, alternate and allocation pick for one slot (P3)
//
// Every choice is made as a one-hot vector over the tagged tables, straight from
// the registered hit bits, and the fields are then read out with AND-OR muxes.
// The provider state is one-hot over the eight counter values of a tagged
// provider and the four of the bimodal, so the corrector can select its sum late.
module bpu_pick
  import bpu_pkg::*;
(
  input  logic [NUM_TAGGED-1:0]                hit,
  input  logic [NUM_TAGGED-1:0][CTR_BITS-1:0]  ctr,
  input  logic [NUM_TAGGED-1:0][U_BITS-1:0]    useful,
  input  logic [NUM_TAGGED-1:0][ROW_BITS-1:0]  row,
  input  logic [NUM_TAGGED-1:0]                entry_sel,
  input  logic [NUM_TAGGED-1:0][TAG_BITS-1:0]  tag,
  input  logic [1:0]                           bim,

  output logic [3:0]                           prov,
  output logic [CTR_BITS-1:0]                  prov_ctr,
  output logic [U_BITS-1:0]                    prov_u,
  output logic [ROW_BITS-1:0]                  prov_row,
  output logic                                 prov_e,
  output logic [3:0]                           alt,
  output logic [CTR_BITS-1:0]                  alt_ctr,
  output logic [3:0]                           alloc,
  output logic                                 alloc_free,
  output logic [U_BITS-1:0]                    alloc_u,
  output logic [ROW_BITS-1:0]                  alloc_row,
  output logic                                 alloc_e,
  output logic [TAG_BITS-1:0]                  alloc_tag,
  output logic                                 tage_pred,
  output logic [11:0]                          prov_state
);

  // hits in longer tables
  logic [NUM_TAGGED-1:0] above_one;
  logic [NUM_TAGGED-1:0] above_two;

  assign above_one[NUM_TAGGED-1] = 1'b0;
  assign above_two[NUM_TAGGED-1] = 1'b0;

  for (genvar i = 0; i < NUM_TAGGED - 1; i++) begin : g_above
    assign above_one[i] = |hit[NUM_TAGGED-1:i+1];
    assign above_two[i] = |(hit[NUM_TAGGED-1:i+1] & above_one[NUM_TAGGED-1:i+1]);
  end

  // provider and alternate
  logic [NUM_TAGGED-1:0] prov_hot;
  logic [NUM_TAGGED-1:0] alt_hot;
  logic                  no_hit;
  logic                  no_alt;

  assign prov_hot = hit & ~above_one;
  assign alt_hot = hit & above_one & ~above_two;
  assign no_hit = ~|hit;
  assign no_alt = ~|alt_hot;

  // per-table terms
  logic [NUM_TAGGED-1:0]      taken;
  logic [NUM_TAGGED-1:0]      useful_zero;
  logic [NUM_TAGGED-1:0]      weak_new;
  logic [NUM_TAGGED-1:0][7:0] ctr_hot;

  for (genvar i = 0; i < NUM_TAGGED; i++) begin : g_table
    assign taken[i] = ctr[i][CTR_BITS-1];
    assign useful_zero[i] = useful[i] == '0;
    assign weak_new[i] = (ctr[i] == 3'd3 || ctr[i] == 3'd4) && useful_zero[i];
    for (genvar v = 0; v < 8; v++) begin : g_value
      assign ctr_hot[i][v] = ctr[i] == 3'(v);
    end
  end

  // alternate on a newly allocated provider
  logic prov_pred;
  logic alt_pred;
  logic use_alt;

  assign prov_pred = |(prov_hot & taken);
  assign alt_pred = |(alt_hot & taken) | (no_alt & bim[1]);
  assign use_alt = |(prov_hot & weak_new);
  assign tage_pred = no_hit ? bim[1] : (use_alt ? alt_pred : prov_pred);

  always_comb begin
    prov = '0;
    prov_ctr = '0;
    prov_u = '0;
    prov_row = '0;
    prov_e = 1'b0;
    alt = '0;
    alt_ctr = '0;
    prov_state = '0;
    for (int i = 0; i < NUM_TAGGED; i++) begin
      prov |= 4'(i + 1) & {4{prov_hot[i]}};
      prov_ctr |= ctr[i] & {CTR_BITS{prov_hot[i]}};
      prov_u |= useful[i] & {U_BITS{prov_hot[i]}};
      prov_row |= row[i] & {ROW_BITS{prov_hot[i]}};
      prov_e |= entry_sel[i] & prov_hot[i];
      alt |= 4'(i + 1) & {4{alt_hot[i]}};
      alt_ctr |= ctr[i] & {CTR_BITS{alt_hot[i]}};
      prov_state[7:0] |= ctr_hot[i] & {8{prov_hot[i]}};
    end
    for (int b = 0; b < 4; b++) begin
      prov_state[8+b] = no_hit & (bim == 2'(b));
    end
  end

  // allocation: first free table longer than the provider, else the next longer one
  logic [NUM_TAGGED-1:0] free;
  logic [NUM_TAGGED-1:0] free_below;
  logic [NUM_TAGGED-1:0] next_hot;
  logic [NUM_TAGGED-1:0] alloc_hot;

  assign free = ~(hit | above_one) & useful_zero;
  assign next_hot = {prov_hot[NUM_TAGGED-2:0], no_hit};

  assign free_below[0] = 1'b0;

  for (genvar j = 1; j < NUM_TAGGED; j++) begin : g_free_below
    assign free_below[j] = |free[j-1:0];
  end

  assign alloc_free = |free;
  assign alloc_hot = alloc_free ? (free & ~free_below) : next_hot;

  always_comb begin
    alloc = '0;
    alloc_u = '0;
    alloc_row = '0;
    alloc_e = 1'b0;
    alloc_tag = '0;
    for (int j = 0; j < NUM_TAGGED; j++) begin
      alloc |= 4'(j + 1) & {4{alloc_hot[j]}};
      alloc_u |= useful[j] & {U_BITS{alloc_hot[j]}};
      alloc_row |= row[j] & {ROW_BITS{alloc_hot[j]}};
      alloc_e |= entry_sel[j] & alloc_hot[j];
      alloc_tag |= tag[j] & {TAG_BITS{alloc_hot[j]}};
    end
  end

endmodule
