// Stuck-bit fault and write monitor shared by the testbench and the macro models
package bpu_fault_pkg;

  // Part of the hierarchical name of one macro wrapper instance (u_tage_t3, say), empty for no fault
  string stuck_instance = "";
  int stuck_row = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b1;

  // write monitor
  typedef struct {
    string scope;
    int row;
    logic [255:0] data;
    logic [255:0] mask;
    longint unsigned at;
  } write_event_t;

  bit monitor_enable = 1'b0;
  write_event_t write_events[$];

endpackage
