// Tagged-table count of the build, 10 unless the design description sets it (8, 9 or 10)
`ifndef BPU_NUM_TAGGED
`define BPU_NUM_TAGGED 10
`endif

package bpu_pkg;

  // sizing
  parameter int NUM_TAGGED = `BPU_NUM_TAGGED;
  parameter int NUM_MACROS = NUM_TAGGED + 4;
  parameter int NUM_TWO_PORT = NUM_TAGGED + 3;

  // macro indices
  parameter int MACRO_BIMODAL = NUM_TAGGED;
  parameter int MACRO_SC0 = NUM_TAGGED + 1;
  parameter int MACRO_SC1 = NUM_TAGGED + 2;
  parameter int MACRO_CKPT = NUM_TAGGED + 3;

  // table geometry
  parameter int ROW_BITS = 7;
  parameter int ROWS = 128;
  parameter int ROW_WIDTH = 64;
  parameter int TAG_BITS = 11;
  parameter int CTR_BITS = 3;
  parameter int U_BITS = 2;
  parameter int ENTRY_BITS = 16;

  // history
  parameter int GHIST_BITS = 512;
  parameter int PTR_BITS = 9;
  parameter int PATH_BITS = 16;
  parameter int PENDING_BITS = 4;
  parameter int INDEX_FOLD_BITS = 8;
  parameter int TAG_FOLD_BITS = 11;
  parameter int SC_FOLD_BITS = 7;
  parameter int SC_HIST_LEN = 12;
  parameter int CKPT_TAGS = 64;
  parameter int CKPT_TAG_BITS = 6;
  parameter int CKPT_WIDTH = 256;
  parameter int MAX_HIST_LEN = 444;

  // geometric history lengths, shortest first
  typedef int hist_len_t [10];

  function automatic hist_len_t history_lengths(int num_tagged);
    hist_len_t lengths;
    lengths = '{5, 8, 14, 22, 37, 60, 99, 163, 268, 444};
    if (num_tagged == 9) begin
      lengths = '{5, 8, 14, 22, 37, 60, 99, 163, 444, 0};
    end
    if (num_tagged == 8) begin
      lengths = '{5, 8, 14, 22, 37, 60, 163, 444, 0, 0};
    end
    return lengths;
  endfunction

  parameter hist_len_t HIST_LEN = history_lengths(NUM_TAGGED);

  // checkpoint map
  parameter int CKPT_SEQ_LSB = 0;
  parameter int CKPT_PATH_LSB = 9;
  parameter int CKPT_PENDING_LSB = 25;
  parameter int CKPT_SC_FOLD_LSB = 29;
  parameter int CKPT_FOLDS_LSB = 36;
  parameter int CKPT_TABLE_STRIDE = INDEX_FOLD_BITS + TAG_FOLD_BITS;

  // metadata map, per slot at offset META_SLOT_BITS * slot
  parameter int META_WIDTH = 192;
  parameter int META_SLOT_BITS = 68;
  parameter int META_PROV = 0;
  parameter int META_PROV_CTR = 4;
  parameter int META_PROV_U = 7;
  parameter int META_PROV_ROW = 9;
  parameter int META_PROV_E = 16;
  parameter int META_ALT = 17;
  parameter int META_ALT_CTR = 21;
  parameter int META_BIM = 24;
  parameter int META_ALLOC = 26;
  parameter int META_ALLOC_FREE = 30;
  parameter int META_ALLOC_U = 31;
  parameter int META_ALLOC_ROW = 33;
  parameter int META_ALLOC_E = 40;
  parameter int META_ALLOC_TAG = 41;
  parameter int META_W0 = 52;
  parameter int META_W1 = 58;
  parameter int META_CLASS = 64;
  parameter int META_FINAL = 67;
  parameter int META_SC1_ROW = 136;
  parameter int META_USED_BITS = 143;

  // corrector and loop
  parameter int WEIGHT_BITS = 6;
  parameter int WEIGHTS_PER_SLOT = 5;
  parameter int THETA_BITS = 8;
  parameter int THETA_RESET = 16;
  parameter int LOOP_ENTRIES = 16;
  parameter int LOOP_INDEX_BITS = 4;
  parameter int LOOP_TAG_BITS = 10;
  parameter int LOOP_COUNT_BITS = 10;

  // identity
  // The configuration byte of the ID register is the tagged-table count, and the IDCODE part
  // number counts up from 16'hB5D0 by the tables left out of ten, so each build names itself.
  parameter logic [7:0] ID_REVISION = 8'h02;
  parameter logic [31:0] BPU_ID = {16'h4250, 8'(NUM_TAGGED), ID_REVISION};
  parameter logic [15:0] IDCODE_PART = 16'hB5D0 + 16'(10 - NUM_TAGGED);
  parameter logic [31:0] TAP_IDCODE = {4'h2, IDCODE_PART, 11'h000, 1'b1};

endpackage
