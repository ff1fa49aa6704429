// IEEE 1149.1 test access port with BYPASS, IDCODE and BIST instructions. The controller and registers
// run on the rising edge of tck, and TDO comes from a falling-edge register. An Update-DR of the BIST
// register with bit 0 set raises a start request, which core_clk synchronizes and echoes back; the
// request falls when the echo arrives. A run starts on the request's rising edge, so a TAP reset,
// which only lowers it, never starts one. Results come back
// through a synchronizer on done, and the fail flags are taken when it rises. The register's done bit
// is set on that same edge, so a capture never pairs done with flags from before the run's end.
module bpu_tap
  import bpu_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,

  input  logic                  bist_done,
  input  logic                  bist_running,
  input  logic [NUM_MACROS-1:0] bist_fail,
  input  logic                  bist_start_acknowledge,
  output logic                  bist_start_request
);

  localparam int BIST_DR_BITS = NUM_MACROS + 2;

  // instruction codes, every other code selects BYPASS
  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_BIST = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  logic [3:0]              ir_shift;
  logic [3:0]              ir;
  logic                    bypass_dr;
  logic [31:0]             idcode_dr;
  logic [BIST_DR_BITS-1:0] bist_dr;
  logic                    dr_out;
  logic                    done_sync;
  logic                    running_sync;
  logic                    done_seen;
  logic                    done_taken;
  logic [NUM_MACROS-1:0]   fail_result;
  logic                    start_run;
  logic                    acknowledge_sync;

  // controller
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      ir <= INSTR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        ir <= INSTR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // results from core_clk
  bpu_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_sync)
  );

  bpu_sync u_acknowledge_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_start_acknowledge),
    .q     (acknowledge_sync)
  );

  bpu_sync u_running_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_running),
    .q     (running_sync)
  );

  // The result flops load from done and the fail flags in Test-Logic-Reset too, so a release of
  // trst_n straight into them could let them leave reset on different tck edges and lose the result.
  // Their release comes from this synchronizer instead and is timed in tck.
  logic result_rst_n;

  bpu_async_reset_sync u_result_reset_sync (
    .clk       (tck),
    .rst_pin_n (trst_n),
    .rst_n     (result_rst_n)
  );

  // The fail flags are only taken on the rising edge of the synchronized done, so they have been
  // stable in core_clk for at least two tck cycles. The done bit that the register captures is
  // done_taken, set with them. It drops at a start, while the synchronized done of the last run may
  // still be high, and when the synchronized done falls after a core reset.
  always_ff @(posedge tck or negedge result_rst_n) begin
    if (!result_rst_n) begin
      done_seen <= 1'b0;
      done_taken <= 1'b0;
      fail_result <= '0;
    end else begin
      done_seen <= done_sync;
      if (start_run) begin
        done_taken <= 1'b0;
        fail_result <= '0;
      end else if (done_sync && !done_seen) begin
        done_taken <= 1'b1;
        fail_result <= bist_fail;
      end else if (!done_sync) begin
        done_taken <= 1'b0;
      end
    end
  end

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_dr <= 1'b0;
      idcode_dr <= TAP_IDCODE;
      bist_dr <= '0;
    end else if (state == CAPTURE_DR) begin
      bypass_dr <= 1'b0;
      idcode_dr <= TAP_IDCODE;
      bist_dr <= {fail_result, running_sync, done_taken};
    end else if (state == SHIFT_DR) begin
      bypass_dr <= tdi;
      idcode_dr <= {tdi, idcode_dr[31:1]};
      bist_dr <= {tdi, bist_dr[BIST_DR_BITS-1:1]};
    end
  end

  // BIST start
  assign start_run = state == UPDATE_DR && ir == INSTR_BIST && bist_dr[0] && !bist_start_request
                     && !acknowledge_sync && !running_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_request <= 1'b0;
    end else if (start_run) begin
      bist_start_request <= 1'b1;
    end else if (acknowledge_sync) begin
      bist_start_request <= 1'b0;
    end
  end

  // TDO on the falling edge
  always_comb begin
    case (ir)
      INSTR_IDCODE: dr_out = idcode_dr[0];
      INSTR_BIST:   dr_out = bist_dr[0];
      default:      dr_out = bypass_dr;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
