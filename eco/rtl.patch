diff --git a/rtl/emu_csr.sv b/rtl/emu_csr.sv
index a364a0a..275c77b 100644
--- a/rtl/emu_csr.sv
+++ b/rtl/emu_csr.sv
@@ -15,6 +15,7 @@ module emu_csr (
   input  logic        rst_n,
   input  logic        stat_dispatch,
   input  logic        stat_hold,
+  input  logic        stat_conflict,
   input  logic        stat_stim_wait,
   input  logic        busy,
   input  logic [63:0] fail,
@@ -22,16 +23,17 @@ module emu_csr (
   input  logic        resp_pending
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h454D5501;
+  localparam logic [31:0] ID_VALUE = 32'h454D5502;
 
-  localparam logic [2:0] REG_ID = 3'd0;
-  localparam logic [2:0] REG_STATUS = 3'd1;
-  localparam logic [2:0] REG_FAIL_LO = 3'd2;
-  localparam logic [2:0] REG_FAIL_HI = 3'd3;
-  localparam logic [2:0] REG_LANE_EN_LO = 3'd4;
-  localparam logic [2:0] REG_LANE_EN_HI = 3'd5;
-  localparam logic [2:0] REG_BUNDLES = 3'd6;
-  localparam logic [2:0] REG_HOLDS = 3'd7;
+  localparam logic [3:0] REG_ID = 4'd0;
+  localparam logic [3:0] REG_STATUS = 4'd1;
+  localparam logic [3:0] REG_FAIL_LO = 4'd2;
+  localparam logic [3:0] REG_FAIL_HI = 4'd3;
+  localparam logic [3:0] REG_LANE_EN_LO = 4'd4;
+  localparam logic [3:0] REG_LANE_EN_HI = 4'd5;
+  localparam logic [3:0] REG_BUNDLES = 4'd6;
+  localparam logic [3:0] REG_HOLDS = 4'd7;
+  localparam logic [3:0] REG_CONFLICTS = 4'd8;
 
   // HANDSHAKE
   //
@@ -72,7 +74,7 @@ module emu_csr (
   logic [1:0]  settle;                     // synchronizer outputs valid after an APB reset
   logic        req;
   logic        waiting;                    // an APB access waits for ack
-  logic [2:0]  req_index;
+  logic [3:0]  req_index;
   logic        req_write;
   logic [31:0] req_wdata;
   logic        ack;
@@ -104,8 +106,8 @@ module emu_csr (
   );
 
   assign access = apb_psel && apb_penable && !apb_pready && !waiting;
-  assign bad_addr = apb_paddr[11:5] != 7'd0 || apb_paddr[1:0] != 2'd0;
-  assign id_addr = apb_paddr[4:2] == REG_ID;
+  assign bad_addr = apb_paddr[11:6] != 6'd0 || apb_paddr[5:2] > REG_CONFLICTS || apb_paddr[1:0] != 2'd0;
+  assign id_addr = apb_paddr[5:2] == REG_ID;
   assign start = access && !bad_addr && !id_addr && core_up_pclk && settle[1] && !req && !ack_pclk;
 
   always_comb begin
@@ -156,7 +158,7 @@ module emu_csr (
 
   always_ff @(posedge pclk) begin
     if (start) begin
-      req_index <= apb_paddr[4:2];
+      req_index <= apb_paddr[5:2];
       req_write <= apb_pwrite;
       req_wdata <= apb_pwdata;
     end
@@ -175,8 +177,10 @@ module emu_csr (
   logic        stim_wait;
   logic [31:0] bundles;
   logic [31:0] holds;
+  logic [31:0] conflicts;
   logic        bundles_low_full;           // bundles[15:0] is all ones
   logic        holds_low_full;             // holds[15:0] is all ones
+  logic        conflicts_low_full;         // conflicts[15:0] is all ones
 
   emu_sync u_sync_req (
     .clk   (clk),
@@ -197,6 +201,7 @@ module emu_csr (
       REG_LANE_EN_HI: read_value = lane_en[63:32];
       REG_BUNDLES: read_value = bundles;
       REG_HOLDS: read_value = holds;
+      REG_CONFLICTS: read_value = conflicts;
       default: read_value = '0;
     endcase
   end
@@ -237,8 +242,10 @@ module emu_csr (
       stim_wait <= 1'b0;
       bundles <= '0;
       holds <= '0;
+      conflicts <= '0;
       bundles_low_full <= 1'b0;
       holds_low_full <= 1'b0;
+      conflicts_low_full <= 1'b0;
     end else begin
       if (stat_stim_wait) begin
         stim_wait <= 1'b1;
@@ -267,6 +274,17 @@ module emu_csr (
           holds[31:16] <= holds[31:16] + 16'd1;
         end
       end
+
+      if (perform && req_write && req_index == REG_CONFLICTS) begin
+        conflicts <= req_wdata;
+        conflicts_low_full <= &req_wdata[15:0];
+      end else if (stat_conflict) begin
+        conflicts[15:0] <= conflicts[15:0] + 16'd1;
+        conflicts_low_full <= conflicts[15:0] == 16'hFFFE;
+        if (conflicts_low_full) begin
+          conflicts[31:16] <= conflicts[31:16] + 16'd1;
+        end
+      end
     end
   end
 
diff --git a/rtl/emu_issue.sv b/rtl/emu_issue.sv
index bd8bf3d..76b3982 100644
--- a/rtl/emu_issue.sv
+++ b/rtl/emu_issue.sv
@@ -16,6 +16,7 @@ module emu_issue (
   input  logic [3:0]   resp_space,
   output logic         stat_dispatch,
   output logic         stat_hold,
+  output logic         stat_conflict,
   output logic         stat_stim_wait
 );
 
@@ -344,11 +345,13 @@ module emu_issue (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stat_hold <= 1'b0;
+      stat_conflict <= 1'b0;
       stat_stim_wait <= 1'b0;
       drain_count <= '0;
       seq_busy <= 1'b0;
     end else begin
       stat_hold <= input_valid && hold;
+      stat_conflict <= input_valid && empty_owed;
       stat_stim_wait <= input_valid && stim_short;
       if (dispatch) begin
         drain_count <= DRAIN_CYCLES;
diff --git a/rtl/emu_top.sv b/rtl/emu_top.sv
index e8ad3af..5c7177d 100644
--- a/rtl/emu_top.sv
+++ b/rtl/emu_top.sv
@@ -66,6 +66,7 @@ module emu_top (
   logic [3:0]   resp_space;
   logic         stat_dispatch;
   logic         stat_hold;
+  logic         stat_conflict;
   logic         stat_stim_wait;
 
   emu_issue u_issue (
@@ -85,6 +86,7 @@ module emu_top (
     .resp_space      (resp_space),
     .stat_dispatch   (stat_dispatch),
     .stat_hold       (stat_hold),
+    .stat_conflict   (stat_conflict),
     .stat_stim_wait  (stat_stim_wait)
   );
 
@@ -224,6 +226,7 @@ module emu_top (
     .rst_n          (core_rst_n),
     .stat_dispatch  (stat_dispatch),
     .stat_hold      (stat_hold),
+    .stat_conflict  (stat_conflict),
     .stat_stim_wait (stat_stim_wait),
     .busy           (seq_busy),
     .fail           (fail),
