// Behavioural model of the fakeregfile_128x64 two-port macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // planted fault
  string scope_name = "";
  string pattern_seen = "";
  bit fault_here = 1'b0;

  function bit row_is_stuck(logic [6:0] row);
    if (scope_name.len() == 0) begin
      scope_name = $sformatf("%m");
    end
    if (pattern_seen != bpu_fault_pkg::stuck_instance) begin
      pattern_seen = bpu_fault_pkg::stuck_instance;
      fault_here = 1'b0;
      for (int i = 0; i + pattern_seen.len() <= scope_name.len(); i++) begin
        if (pattern_seen.len() > 0 && scope_name.substr(i, i + pattern_seen.len() - 1) == pattern_seen) begin
          fault_here = 1'b1;
        end
      end
    end
    return fault_here && int'(row) == bpu_fault_pkg::stuck_row
           && bpu_fault_pkg::stuck_bit >= 0 && bpu_fault_pkg::stuck_bit < 64;
  endfunction

  function logic [63:0] with_fault(logic [6:0] row, logic [63:0] value);
    logic [63:0] result;
    result = value;
    if (row_is_stuck(row)) begin
      result[bpu_fault_pkg::stuck_bit] = bpu_fault_pkg::stuck_value;
    end
    return result;
  endfunction

  // read port, returns the old row when written on the same edge
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= with_fault(raddr_in, mem[raddr_in]);
    end
  end

  // write port, bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= with_fault(waddr_in, (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
      if (bpu_fault_pkg::monitor_enable) begin
        record_write(waddr_in, wdata_in, wmask_in);
      end
    end
  end

  // write monitor
  function void record_write(logic [6:0] row, logic [63:0] data, logic [63:0] mask);
    bpu_fault_pkg::write_event_t write_event;
    if (scope_name.len() == 0) begin
      scope_name = $sformatf("%m");
    end
    write_event.scope = scope_name;
    write_event.row = int'(row);
    write_event.data = {192'b0, data};
    write_event.mask = {192'b0, mask};
    write_event.at = $time;
    bpu_fault_pkg::write_events.push_back(write_event);
  endfunction

endmodule
