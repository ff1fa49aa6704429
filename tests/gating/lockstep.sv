// Lockstep of release 2.0's RTL beside the RTL under test, bound into unst_bpu
`timescale 1ns / 1ps

module gating_lockstep (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         port_clk,
  input logic         port_rst_n,
  input logic         tck,
  input logic         trst_n,
  input logic         fetch_req_valid,
  input logic [47:0]  fetch_req_addr,
  input logic         upd_valid,
  input logic [47:0]  upd_addr,
  input logic [191:0] upd_meta,
  input logic [5:0]   upd_ckpt,
  input logic [1:0]   upd_br_valid,
  input logic [1:0]   upd_taken,
  input logic         upd_redirect,
  input logic         rp_req,
  input logic         rp_we,
  input logic [7:0]   rp_addr,
  input logic [31:0]  rp_wdata,
  input logic         tap_tms,
  input logic         tap_tdi,
  input logic         test_mode,
  input logic         scan_en,
  input logic [23:0]  scan_in
);

  // Release 2.0 on the same inputs. Its outputs go nowhere.
  r20_unst_bpu u_r20 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk),
    .port_rst_n      (port_rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_ready (),
    .fetch_rsp_valid (),
    .fetch_rsp_taken (),
    .fetch_rsp_ckpt  (),
    .fetch_rsp_meta  (),
    .upd_valid       (upd_valid),
    .upd_addr        (upd_addr),
    .upd_meta        (upd_meta),
    .upd_ckpt        (upd_ckpt),
    .upd_br_valid    (upd_br_valid),
    .upd_taken       (upd_taken),
    .upd_redirect    (upd_redirect),
    .upd_ready       (),
    .rp_req          (rp_req),
    .rp_we           (rp_we),
    .rp_addr         (rp_addr),
    .rp_wdata        (rp_wdata),
    .rp_ack          (),
    .rp_rdata        (),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        ()
  );

  // register classes of the generated list
  localparam int PLAIN = 0;
  localparam int LOOP_SPECULATIVE = 1;
  localparam int RUNNING_COPY = 2;
  localparam int LOOP_RESPONSE = 3;
  localparam int ERROR_BIT = 4;
  localparam int TAP_RESULT = 5;

  localparam int REPORT_LIMIT = 20;

  // Macro writes are taken from the write monitor a little after the core_clk edge that made them,
  // before the testbench drains its queue at the falling edge.
  localparam realtime WRITE_SETTLE = 0.1;

  longint unsigned cycles = 0;
  longint unsigned compares = 0;
  longint unsigned mismatches = 0;
  longint unsigned skipped_cycles = 0;
  longint unsigned skipped_responses = 0;
  longint unsigned skipped_error_bit = 0;
  longint unsigned skipped_tap_result = 0;
  longint unsigned writes_compared = 0;
  longint unsigned write_mismatches = 0;
  int              reported = 0;
  bit              skip_loop_speculative;
  bit              skip_loop_response;
  bit              after_skip = 1'b0;

  // The R1 and R2 cycles of a redirect in release 2.0, in which the speculative loop counts of the
  // two releases may differ until the copy at the edge ending R2
  assign skip_loop_speculative = (u_r20.u_core.u_update.u1_valid && u_r20.u_core.u_update.u1_redirect) === 1'b1
                                 || u_r20.u_core.u_history.restore_q === 1'b1;

  // The response registers of the cycle after those, while release 2.0 gives no valid response
  assign skip_loop_response = after_skip && u_r20.u_core.u_predict.rsp_valid === 1'b0;

  // The cycle after an error clear's access, in which release 2.0 has yet to apply the clear
  bit skip_error_bit;
  assign skip_error_bit = u_r20.u_regport_core.error_clear === 1'b1;

  // Whether the result flops here were out of reset at the last tck edge. Until then release 2.0's
  // may already hold the result that these take again once their reset synchronizer releases them.
  bit tap_result_loaded = 1'b0;
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_result_loaded <= 1'b0;
    end else begin
      tap_result_loaded <= u_tap.result_rst_n === 1'b1;
    end
  end

  `include "lockstep_registers.svh"

  // Bits that are not flops are masked to zero, and an x in release 2.0 must be an x in the other.
  function automatic void compare(string name, int width, int kind, logic [COMPARE_BITS-1:0] reference,
                                  logic [COMPARE_BITS-1:0] current, logic [COMPARE_BITS-1:0] mask);
    if ((kind == LOOP_SPECULATIVE && skip_loop_speculative) || (kind == LOOP_RESPONSE && skip_loop_response)
        || (kind == ERROR_BIT && skip_error_bit) || (kind == TAP_RESULT && !tap_result_loaded)) begin
      return;
    end
    compares++;
    if ((reference & mask) !== (current & mask)) begin
      mismatches++;
      if (reported < REPORT_LIMIT) begin
        for (int bit_index = 0; bit_index < width; bit_index++) begin
          if (mask[bit_index] && reference[bit_index] !== current[bit_index]) begin
            $error("LOCKSTEP MISMATCH %s%s: release 2.0 %b, current %b (at %0.3f ns)", name,
                   width > 1 ? $sformatf("[%0d]", bit_index) : "", reference[bit_index], current[bit_index],
                   $realtime);
            break;
          end
        end
      end
      reported++;
    end
  endfunction

  always @(negedge core_clk) begin
    cycles++;
    if (skip_loop_speculative) skipped_cycles++;
    if (skip_loop_response) skipped_responses++;
    if (skip_error_bit) skipped_error_bit++;
    if (!tap_result_loaded) skipped_tap_result++;
    compare_registers();
    after_skip = skip_loop_speculative;
  end

  // macro writes of the two copies, pairwise at each edge
  string own_scope;
  string current_scope;

  initial begin
    string path;
    path = $sformatf("%m");
    own_scope = {path, ".u_r20."};
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        current_scope = path.substr(0, i);
        break;
      end
    end
  end

  function automatic bit starts_with(string text, string head);
    return text.len() >= head.len() && text.substr(0, head.len() - 1) == head;
  endfunction

  function automatic string write_key(bpu_fault_pkg::write_event_t write_event, string scope_head);
    return $sformatf("%s row %0d mask %h data %h", write_event.scope.substr(scope_head.len(), write_event.scope.len() - 1),
                     write_event.row, write_event.mask, write_event.data & write_event.mask);
  endfunction

  always @(posedge core_clk) begin
    bpu_fault_pkg::write_event_t kept [$];
    int pending [string];
    #(WRITE_SETTLE);
    kept.delete();
    pending.delete();
    foreach (bpu_fault_pkg::write_events[k]) begin
      if (starts_with(bpu_fault_pkg::write_events[k].scope, own_scope)) begin
        pending[write_key(bpu_fault_pkg::write_events[k], own_scope)]++;
      end else begin
        kept.push_back(bpu_fault_pkg::write_events[k]);
      end
    end
    foreach (kept[k]) begin
      string key;
      key = write_key(kept[k], current_scope);
      writes_compared++;
      if (pending.exists(key) && pending[key] > 0) begin
        pending[key]--;
      end else begin
        write_mismatches++;
        if (reported < REPORT_LIMIT) $error("LOCKSTEP MISMATCH macro write %s of the current RTL only (at %0.3f ns)", key, $realtime);
        reported++;
      end
    end
    foreach (pending[key]) begin
      if (pending[key] > 0) begin
        write_mismatches += pending[key];
        if (reported < REPORT_LIMIT) $error("LOCKSTEP MISMATCH macro write %s of release 2.0 only (at %0.3f ns)", key, $realtime);
        reported++;
      end
    end
    bpu_fault_pkg::write_events = kept;
  end

  final begin
    $display("LOCKSTEP SUMMARY %0d registers with %0d flops of release 2.0 and %0d running copies compared in %0d cycles, %0d mismatches; %0d macro writes compared, %0d mismatches; loop_spec skipped in %0d cycles, the squashed response in %0d, the error bit in %0d, the TAP result in %0d",
             REGISTERS, FLOPS, RUNNING_COPIES, cycles, mismatches, writes_compared, write_mismatches, skipped_cycles,
             skipped_responses, skipped_error_bit, skipped_tap_result);
  end

endmodule

bind unst_bpu gating_lockstep u_gating_lockstep (.*);
