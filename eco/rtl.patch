diff -ruN a/rtl/bpu_core.sv b/rtl/bpu_core.sv
--- a/rtl/bpu_core.sv
+++ b/rtl/bpu_core.sv
@@ -32,6 +32,7 @@
   // control and status
   input  logic                    sc_enable,
   input  logic                    loop_enable,
+  input  logic                    alloc_disable,
   input  logic                    error_clear,
   output logic                    protocol_error,
   output logic                    init_busy,
@@ -240,6 +241,7 @@
     .u1_loop_tag    (u1_loop_tag),
     .resolved_bit   (resolved_bit),
     .sc_enable      (sc_enable),
+    .alloc_disable  (alloc_disable),
     .theta          (theta),
     .sweep_write    (sweep_write),
     .sweep_row      (sweep_row),
diff -ruN a/rtl/bpu_pkg.sv b/rtl/bpu_pkg.sv
--- a/rtl/bpu_pkg.sv
+++ b/rtl/bpu_pkg.sv
@@ -94,7 +94,7 @@
   parameter int LOOP_COUNT_BITS = 10;
 
   // register port
-  parameter logic [31:0] BPU_ID = 32'h4250_0A01;
-  parameter logic [31:0] TAP_IDCODE = 32'h1B5D_0001;
+  parameter logic [31:0] BPU_ID = 32'h4250_0A02;
+  parameter logic [31:0] TAP_IDCODE = 32'h2B5D_0001;
 
 endpackage
diff -ruN a/rtl/bpu_regport_core.sv b/rtl/bpu_regport_core.sv
--- a/rtl/bpu_regport_core.sv
+++ b/rtl/bpu_regport_core.sv
@@ -11,7 +11,8 @@
   input  logic                  req,
   input  logic                  cmd_we,
   input  logic [7:0]            cmd_addr,
-  // Only CONTROL is writable, so bits 31:3 of the write data are never read.
+  // Only CONTROL is writable, and its bit 3 is held outside, so bits 31:3 of the write data are
+  // never read here.
   // verilator lint_off UNUSEDSIGNAL
   input  logic [31:0]           cmd_wdata,
   // verilator lint_on UNUSEDSIGNAL
@@ -28,7 +29,9 @@
 
   output logic                  sc_enable,
   output logic                  loop_enable,
-  output logic                  error_clear
+  output logic                  error_clear,
+  output logic                  control_write,
+  input  logic                  alloc_disable
 );
 
   // register map
@@ -41,7 +44,6 @@
 
   logic        req_sync;
   logic        access;
-  logic        control_write;
   logic [31:0] read_value;
   logic [31:0] update_count;
   logic [31:0] redirect_count;
@@ -75,6 +77,7 @@
       ADDR_CONTROL: begin
         read_value[0] = sc_enable;
         read_value[1] = loop_enable;
+        read_value[3] = alloc_disable;
       end
       ADDR_BIST: begin
         read_value[NUM_MACROS-1:0] = bist_fail;
diff -ruN a/rtl/bpu_regport_port.sv b/rtl/bpu_regport_port.sv
--- a/rtl/bpu_regport_port.sv
+++ b/rtl/bpu_regport_port.sv
@@ -17,6 +17,7 @@
   output logic        cmd_we,
   output logic [7:0]  cmd_addr,
   output logic [31:0] cmd_wdata,
+  output logic        cmd_load,
   input  logic        core_ack,
   input  logic [31:0] core_rdata
 );
@@ -35,6 +36,7 @@
   );
 
   assign launch = req_pin && !req_q && !ack_q && !ack_sync;
+  assign cmd_load = !req_q && !launch;
 
   // pin registers, held while a request is out
   always_ff @(posedge clk) begin
@@ -45,7 +47,7 @@
       cmd_wdata <= 32'd0;
     end else begin
       req_pin <= rp_req;
-      if (!req_q && !launch) begin
+      if (cmd_load) begin
         cmd_we <= rp_we;
         cmd_addr <= rp_addr;
         cmd_wdata <= rp_wdata;
diff -ruN a/rtl/bpu_update.sv b/rtl/bpu_update.sv
--- a/rtl/bpu_update.sv
+++ b/rtl/bpu_update.sv
@@ -41,6 +41,9 @@
   input  logic                                         sc_enable,
   output logic [THETA_BITS-1:0]                        theta,
 
+  // allocation control
+  input  logic                                         alloc_disable,
+
   // init sweep
   input  logic                                         sweep_write,
   input  logic [ROW_BITS-1:0]                          sweep_row,
@@ -182,7 +185,10 @@
     assign alt[s] = u1_meta[BASE + META_ALT +: 4];
     assign alt_ctr[s] = u1_meta[BASE + META_ALT_CTR +: CTR_BITS];
     assign bim[s] = u1_meta[BASE + META_BIM +: 2];
-    assign alloc[s] = u1_meta[BASE + META_ALLOC +: 4];
+    // The allocation field is read as zero at the U1 register's output, so that neither an
+    // allocation nor the decay of a failed one reaches any write, and every other training term stays
+    // as it was.
+    assign alloc[s] = alloc_disable ? 4'd0 : u1_meta[BASE + META_ALLOC +: 4];
     assign alloc_free[s] = u1_meta[BASE + META_ALLOC_FREE];
     assign alloc_u[s] = u1_meta[BASE + META_ALLOC_U +: U_BITS];
     assign alloc_row[s] = u1_meta[BASE + META_ALLOC_ROW +: ROW_BITS];
diff -ruN a/rtl/unst_bpu.sv b/rtl/unst_bpu.sv
--- a/rtl/unst_bpu.sv
+++ b/rtl/unst_bpu.sv
@@ -75,6 +75,7 @@
   logic                  core_upd_ready;
   logic                  sc_enable;
   logic                  loop_enable;
+  logic                  alloc_disable;
   logic                  error_clear;
   logic                  protocol_error;
   logic                  init_busy;
@@ -119,6 +120,7 @@
     .upd_ready_q       (core_upd_ready),
     .sc_enable         (sc_enable),
     .loop_enable       (loop_enable),
+    .alloc_disable     (alloc_disable),
     .error_clear       (error_clear),
     .protocol_error    (protocol_error),
     .init_busy         (init_busy),
@@ -188,6 +190,10 @@
   logic        cmd_we;
   logic [7:0]  cmd_addr;
   logic [31:0] cmd_wdata;
+  logic        cmd_load;
+  logic        control_write;
+  logic        spare_p1_flop;
+  logic        spare_c30_flop;
   logic        core_ack;
   logic [31:0] core_rdata;
 
@@ -204,6 +210,7 @@
     .cmd_we     (cmd_we),
     .cmd_addr   (cmd_addr),
     .cmd_wdata  (cmd_wdata),
+    .cmd_load   (cmd_load),
     .core_ack   (core_ack),
     .core_rdata (core_rdata)
   );
@@ -226,11 +233,35 @@
     .redirect_accept (redirect_accept),
     .sc_enable       (sc_enable),
     .loop_enable     (loop_enable),
-    .error_clear     (error_clear)
+    .error_clear     (error_clear),
+    .control_write   (control_write),
+    .alloc_disable   (alloc_disable)
   );
 
   assign rp_ack = port_ack & port_rst_n & port_rst_sync_n;
 
+  // CONTROL[3]
+  // Release 1.2 adds this bit in metal only, on two spare flops of release 1.1's layout. The
+  // registers carry the spares' instance names so that the changed layout pairs with this RTL
+  // register by register. Bit 3 of the write data is held as the other command bits are.
+  always_ff @(posedge port_clk) begin
+    if (!port_rst_sync_n) begin
+      spare_p1_flop <= 1'b0;
+    end else if (cmd_load) begin
+      spare_p1_flop <= rp_wdata[3];
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_sync_n) begin
+      spare_c30_flop <= 1'b0;
+    end else if (control_write) begin
+      spare_c30_flop <= spare_p1_flop;
+    end
+  end
+
+  assign alloc_disable = spare_c30_flop;
+
   // test access port
   bpu_tap u_tap (
     .tck               (tck),
