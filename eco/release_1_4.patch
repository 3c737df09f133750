--- a/rtl/zpr_pkg.sv
+++ b/rtl/zpr_pkg.sv
@@ -105,7 +105,7 @@
   localparam logic [11:0] REG_BANK_CONFLICTS = 12'h028;
   localparam logic [11:0] REG_LATENCY_BASE = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h5A50_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5A50_0101;
   localparam logic [3:0] STATE_SHIFT_RESET = 4'd12;
   localparam logic [3:0] COST_SHIFT_RESET = 4'd2;
 
--- a/rtl/zpr_regs.sv
+++ b/rtl/zpr_regs.sv
@@ -73,6 +73,8 @@
   logic                         writable;
   logic [31:0]                  read_value;
   logic [31:0]                  status;
+  logic                         busy;
+  logic                         refused;
 
   // Synchronize the request
   zpr_sync u_request_sync (
@@ -87,6 +89,13 @@
   // Decode the address
   assign word = request_word;
   assign status = {15'd0, pts_waiting, channels_held, groups_running};
+  assign busy = |status[15:0];
+
+  // Refuse a change of CFG or of gate_en while any job runs
+  assign refused = request_write
+                && busy
+                && (word == REG_CFG[11:2]
+                    || (word == REG_CTRL[11:2] && request_wdata[1] != ctrl_gate_en));
 
   always_comb begin
     known = 1'b1;
@@ -168,10 +177,11 @@
   // Keep the answer through a core reset, because the APB side can still see
   // the acknowledge for two pclk edges after the reset has cleared it. Take no
   // new answer in reset, where the request is still seen but the registers
-  // already hold their reset values.
+  // already hold their reset values. A refused write keeps its read data,
+  // because the APB side returns zero with every error.
   always_ff @(posedge clk) begin
     if (access && rst_n) begin
-      response_error <= !known || (request_write && !writable);
+      response_error <= !known || (request_write && !writable) || refused;
       response_rdata <= known && !(request_write && !writable) ? read_value : '0;
     end
   end
@@ -183,7 +193,7 @@
       ctrl_gate_en <= 1'b1;
       cfg_state_shift <= STATE_SHIFT_RESET;
       cfg_cost_shift <= COST_SHIFT_RESET;
-    end else if (access && request_write) begin
+    end else if (access && request_write && !refused) begin
       if (word == REG_CTRL[11:2]) begin
         ctrl_enable <= request_wdata[0];
         ctrl_gate_en <= request_wdata[1];
