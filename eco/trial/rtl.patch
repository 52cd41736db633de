--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -12,6 +12,7 @@
   input  logic                count_slip,
 
   input  logic [15:0]         header_errors,
+  input  logic                header_errors_overflow,
   input  logic [15:0]         aborts,
   input  logic [15:0]         transform_cycles,
 
@@ -109,7 +110,7 @@
         ADDR_TRANSFORM_CYCLES: read_data = {16'd0, transform_cycles};
         ADDR_REPORTS:          read_data = {16'd0, reports};
         ADDR_ABORTS:           read_data = {16'd0, aborts};
-        ADDR_HEADER_ERRORS:    read_data = {16'd0, header_errors};
+        ADDR_HEADER_ERRORS:    read_data = {15'd0, header_errors_overflow, header_errors};
         ADDR_SLIPS:            read_data = {16'd0, slips};
         default:               read_data = '0;
       endcase
--- a/rtl/ingress_parser.sv
+++ b/rtl/ingress_parser.sv
@@ -16,6 +16,7 @@
   input  logic                cmd_taken_toggle,
   output cmd_t                cmd,
   output logic [15:0]         header_errors,
+  output logic                header_errors_overflow,
   output logic [15:0]         aborts,
 
   input  logic [1:0]          store_owner,
@@ -196,6 +197,7 @@
   logic occasion_end;
   logic issue_token;
   logic release_now;
+  logic header_errors_full;              // count at 0xFFFF, registered
 
   assign slot_free = cmd_toggle == cmd_taken_toggle;
   assign store_ok = store_owner == OWNER_INGRESS && !store_lent;
@@ -506,11 +508,19 @@
   always_ff @(posedge clk) begin
     if (core_rst) begin
       header_errors <= '0;
+      header_errors_full <= 1'b0;
+      header_errors_overflow <= 1'b0;
       aborts <= '0;
     end else begin
-      if (header_error) begin
+      if (header_error && !header_errors_full) begin
         header_errors <= header_errors + 16'd1;
       end
+      if (header_error && header_errors == 16'hfffe) begin
+        header_errors_full <= 1'b1;
+      end
+      if (header_error && header_errors_full) begin
+        header_errors_overflow <= 1'b1;
+      end
       if (issue_token && token_aborted) begin
         aborts <= aborts + 16'd1;
       end
--- a/rtl/prs_config.sv
+++ b/rtl/prs_config.sv
@@ -14,6 +14,7 @@
   output trp_cfg_t [TRPS-1:0] trp_cfg,
   output ctrl_t               ctrl,
   input  logic [15:0]         header_errors,
+  input  logic                header_errors_overflow,
   input  logic [15:0]         aborts,
   input  logic [15:0]         transform_cycles,
 
@@ -96,6 +97,7 @@
     .count_report,
     .count_slip,
     .header_errors,
+    .header_errors_overflow,
     .aborts,
     .transform_cycles,
     .read_addr,
--- a/rtl/prs_engine.sv
+++ b/rtl/prs_engine.sv
@@ -57,6 +57,7 @@
   logic                cmd_taken_toggle;
   cmd_t                cmd;
   logic [15:0]         header_errors;
+  logic                header_errors_overflow;
   logic [15:0]         aborts;
   logic [15:0]         transform_cycles;
 
@@ -164,6 +165,7 @@
     .cmd_taken_toggle,
     .cmd,
     .header_errors,
+    .header_errors_overflow,
     .aborts,
     .store_owner,
     .store_rdata,
@@ -279,6 +281,7 @@
     .trp_cfg,
     .ctrl,
     .header_errors,
+    .header_errors_overflow,
     .aborts,
     .transform_cycles,
     .result_toggle,
--- a/rtl/prs_ingress.sv
+++ b/rtl/prs_ingress.sv
@@ -17,6 +17,7 @@
   input  logic                             cmd_taken_toggle,
   output cmd_t                             cmd,
   output logic [15:0]                      header_errors,
+  output logic                             header_errors_overflow,
   output logic [15:0]                      aborts,
 
   input  logic [1:0]                       store_owner,
@@ -63,6 +64,7 @@
     .cmd_taken_toggle,
     .cmd,
     .header_errors,
+    .header_errors_overflow,
     .aborts,
     .store_owner,
     .accept,
