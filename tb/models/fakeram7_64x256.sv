// Behavioural model of the fakeram7_64x256 single-port macro
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // planted fault
  string scope_name = "";
  string pattern_seen = "";
  bit fault_here = 1'b0;

  function bit row_is_stuck(logic [5:0] row);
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
           && bpu_fault_pkg::stuck_bit >= 0 && bpu_fault_pkg::stuck_bit < 256;
  endfunction

  function logic [255:0] with_fault(logic [5:0] row, logic [255:0] value);
    logic [255:0] result;
    result = value;
    if (row_is_stuck(row)) begin
      result[bpu_fault_pkg::stuck_bit] = bpu_fault_pkg::stuck_value;
    end
    return result;
  endfunction

  // a write leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= with_fault(addr_in, wd_in);
        if (bpu_fault_pkg::monitor_enable) begin
          record_write(addr_in, wd_in);
        end
      end else begin
        rd_out <= with_fault(addr_in, mem[addr_in]);
      end
    end
  end

  // write monitor
  function void record_write(logic [5:0] row, logic [255:0] data);
    bpu_fault_pkg::write_event_t write_event;
    if (scope_name.len() == 0) begin
      scope_name = $sformatf("%m");
    end
    write_event.scope = scope_name;
    write_event.row = int'(row);
    write_event.data = data;
    write_event.mask = '1;
    write_event.at = $time;
    bpu_fault_pkg::write_events.push_back(write_event);
  endfunction

endmodule
