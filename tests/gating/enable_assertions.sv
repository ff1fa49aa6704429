// Enable assertions of the gated register groups, bound into unst_bpu of release 2.0 or 2.1
`timescale 1ns / 1ps

package gating_enable_pkg;

  // run totals
  int              groups = 0;
  longint unsigned cycles = 0;
  longint unsigned checks = 0;
  longint unsigned skipped = 0;
  longint unsigned failures = 0;

  // messages per group before they are only counted
  localparam int REPORT_LIMIT = 5;

  // widest group, each value is zero-extended to it
  localparam int VALUE_BITS = 256;

endpackage

// One register group. The value sampled in the middle of a cycle must equal the value of the cycle
// before whenever that cycle's enable was a known 0. A change out of x counts as a change.
module gating_group_check
  import gating_enable_pkg::*;
#(
  parameter string GROUP = "group",
  parameter int    INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [VALUE_BITS-1:0] value
);

  logic                  enable_seen = 1'b1;
  logic [VALUE_BITS-1:0] value_seen;
  int                    reported = 0;

  initial gating_enable_pkg::groups++;

  // Before the synchronized reset is first known every enable is x through !rst_n, so those
  // cycles are counted as skipped. An unknown enable after that is a failure of its own.
  always @(negedge clk) begin
    if (enable_seen === 1'b0) begin
      gating_enable_pkg::checks++;
      if (value !== value_seen) begin
        gating_enable_pkg::failures++;
        if (reported < gating_enable_pkg::REPORT_LIMIT) begin
          $error("GATING FAIL %s %0d changed from %0h to %0h with its enable low (edge before %0.3f ns)",
                 GROUP, INDEX, value_seen, value, $realtime);
        end
        reported++;
      end
    end

    if (enable === 1'b0 || enable === 1'b1) begin
      enable_seen = enable;
    end else if (rst_n === 1'b1) begin
      gating_enable_pkg::failures++;
      if (reported < gating_enable_pkg::REPORT_LIMIT) begin
        $error("GATING FAIL %s %0d has an unknown enable after reset (at %0.3f ns)", GROUP, INDEX, $realtime);
      end
      reported++;
      enable_seen = 1'b1;
    end else begin
      gating_enable_pkg::skipped++;
      enable_seen = 1'b1;
    end
    value_seen = value;
  end

endmodule

module gating_enable_assertions (
  input logic clk
);

  // Fault options of the failure runs, each taking one term out of an enable
`ifdef GATING_DROP_RESTORE
  `define GATING_RESTORE 1'b0
`else
  `define GATING_RESTORE u_core.u_history.restore_q
`endif
`ifdef GATING_DROP_SWEEP
  `define GATING_SWEEP 1'b0
`else
  `define GATING_SWEEP u_core.u_update.sweep_write
`endif
`ifdef GATING_DROP_RECOVER
  `define GATING_HISTORY_CLEAR u_core.bist_hold
  `define GATING_LOOP_CLEAR u_core.bist_hold
`else
  `define GATING_HISTORY_CLEAR u_core.u_history.clear
  `define GATING_LOOP_CLEAR u_core.u_loop.clear
`endif

  localparam int NUM_TAGGED = bpu_pkg::NUM_TAGGED;
  localparam int SLICES = 32;
  localparam int SLICE_BITS = 16;
  localparam int LOOP_ENTRIES = bpu_pkg::LOOP_ENTRIES;

  // Group table: one block per group, with its enable and the registers it covers

  // history slices
  for (genvar s = 0; s < SLICES; s++) begin : g_history
    gating_group_check #(.GROUP("history slice"), .INDEX(s)) u_check (
      .clk    (clk),
      .rst_n  (u_core.u_history.rst_n),
      .enable (!u_core.u_history.rst_n || `GATING_HISTORY_CLEAR || `GATING_RESTORE
               || (u_core.u_history.rsp_valid && u_core.u_history.write_ptr[8:4] == 5'(s))),
      .value  (u_core.u_history.gh[SLICE_BITS*s +: SLICE_BITS])
    );
  end

  // loop entries
  for (genvar k = 0; k < LOOP_ENTRIES; k++) begin : g_loop
    gating_group_check #(.GROUP("loop entry"), .INDEX(k)) u_check (
      .clk    (clk),
      .rst_n  (u_core.u_loop.rst_n),
      .enable (!u_core.u_loop.rst_n || `GATING_LOOP_CLEAR
               || (u_core.u_loop.copy && u_core.u_loop.loop_valid[k])
               || u_core.u_loop.g_entry[k].spec_here[0] || u_core.u_loop.g_entry[k].spec_here[1]
               || u_core.u_loop.g_entry[k].retire_here || u_core.u_loop.g_entry[k].allocate_here),
      .value  ({u_core.u_loop.loop_valid[k], u_core.u_loop.loop_slot[k], u_core.u_loop.loop_tag[k],
                u_core.u_loop.loop_trip[k], u_core.u_loop.loop_spec[k], u_core.u_loop.retired[k],
                u_core.u_loop.loop_conf[k]})
    );
  end

  // U2 write registers of the tagged tables
  for (genvar i = 0; i < NUM_TAGGED; i++) begin : g_tage
    gating_group_check #(.GROUP("tagged table U2 write"), .INDEX(i)) u_check (
      .clk    (clk),
      .rst_n  (u_core.u_update.rst_n),
      .enable (`GATING_SWEEP || u_core.u_update.tage_en[i]),
      .value  ({u_core.u_update.tage_row_q[i], u_core.u_update.tage_data_q[i], u_core.u_update.tage_mask_q[i]})
    );
  end

  // U2 write registers of the bimodal table and the corrector
  gating_group_check #(.GROUP("bimodal U2 write")) u_bimodal (
    .clk    (clk),
    .rst_n  (u_core.u_update.rst_n),
    .enable (`GATING_SWEEP || u_core.u_update.bim_en),
    .value  ({u_core.u_update.bim_row_q, u_core.u_update.bim_data_q, u_core.u_update.bim_mask_q})
  );

  gating_group_check #(.GROUP("corrector U2 write")) u_corrector (
    .clk    (clk),
    .rst_n  (u_core.u_update.rst_n),
    .enable (`GATING_SWEEP || u_core.u_update.sc_en),
    .value  ({u_core.u_update.sc_row_q, u_core.u_update.sc_data_q, u_core.u_update.sc_mask_q})
  );

  // redirect count of the register port
  gating_group_check #(.GROUP("redirect count")) u_redirect_count (
    .clk    (clk),
    .rst_n  (u_regport_core.rst_n),
    .enable (!u_regport_core.rst_n || u_regport_core.redirect_accept),
    .value  (u_regport_core.redirect_count)
  );

  always @(negedge clk) gating_enable_pkg::cycles++;

  final begin
    $display("GATING SUMMARY %0d groups, %0d cycles, %0d checks with the enable low, %0d skipped before reset, %0d failures",
             gating_enable_pkg::groups, gating_enable_pkg::cycles, gating_enable_pkg::checks, gating_enable_pkg::skipped,
             gating_enable_pkg::failures);
  end

endmodule

bind unst_bpu gating_enable_assertions u_gating_enable_assertions (.clk(core_clk));
