--- a/rtl/ipf.v
+++ b/rtl/ipf.v
@@ -27,7 +27,7 @@
   input  wire         reg_write,
   /* verilator lint_off UNUSEDSIGNAL */
   input  wire [15:0]  reg_addr,       // [1:0] ignored
-  input  wire [31:0]  reg_wdata,      // [31:8] written to no register
+  input  wire [31:0]  reg_wdata,      // [31:9] written to no register
   /* verilator lint_on UNUSEDSIGNAL */
   output wire [31:0]  reg_rdata,
   input  wire         scan_en,
@@ -71,6 +71,7 @@
   wire       read_enable;
   wire       prefetch_enable;
   wire [1:0] lookahead;
+  wire       return_predict_off;
   wire [3:0] prefetch_share;
   wire       allocation_stop;
   wire       walk_busy;
@@ -249,6 +250,7 @@
     .line_wave       (fill_write_wave),
     .prefetch_enable (prefetch_enable),
     .lookahead       (lookahead),
+    .return_predict_off (return_predict_off),
     .taken_valid     (taken_valid),
     .taken_addr      (taken_addr),
     .taken_slot      (taken_slot),
@@ -407,11 +409,12 @@
     .reg_ack                 (reg_ack_unit),
     .reg_write               (reg_write),
     .reg_addr                (reg_addr[15:2]),
-    .reg_wdata               (reg_wdata[7:0]),
+    .reg_wdata               (reg_wdata[8:0]),
     .reg_rdata               (reg_rdata),
     .read_enable             (read_enable),
     .prefetch_enable         (prefetch_enable),
     .lookahead               (lookahead),
+    .return_predict_off      (return_predict_off),
     .prefetch_share          (prefetch_share),
     .allocation_stop         (allocation_stop),
     .walk_busy               (walk_busy),
--- a/rtl/ipf_registers.v
+++ b/rtl/ipf_registers.v
@@ -8,11 +8,12 @@
   output reg                  reg_ack,
   input  wire                 reg_write,
   input  wire [15:2]          reg_addr,
-  input  wire [7:0]           reg_wdata,     // only CTRL and INVALIDATE take data
+  input  wire [8:0]           reg_wdata,     // only CTRL and INVALIDATE take data
   output reg  [31:0]          reg_rdata,
   output wire                 read_enable,
   output wire                 prefetch_enable,
   output wire [1:0]           lookahead,
+  output wire                 return_predict_off,
   output wire [3:0]           prefetch_share,
   output wire                 allocation_stop,
   input  wire                 walk_busy,
@@ -70,7 +71,7 @@
   always @(posedge clk) begin
     access_write <= reg_write;
     access_addr <= reg_addr;
-    access_wdata <= reg_wdata;
+    access_wdata <= reg_wdata[7:0];
   end
 
   // DECODE
@@ -106,24 +107,31 @@
   reg       ctrl_prefetch;
   reg [1:0] ctrl_lookahead;
   reg [3:0] ctrl_share;
+  reg       ctrl_return_off;
 
+  // RETURN_PREDICT_OFF is taken from the port in the write cycle, which the
+  // requester's hold until the acknowledge allows, so that the metal change
+  // needs one spare flop and no sampling flop.
   always @(posedge clk) begin
     if (reset) begin
       ctrl_enable <= 1'b1;
       ctrl_prefetch <= 1'b1;
       ctrl_lookahead <= 2'd2;
       ctrl_share <= 4'd12;
+      ctrl_return_off <= 1'b0;
     end else if (write_access & ctrl_selected) begin
       ctrl_enable <= access_wdata[0];
       ctrl_prefetch <= access_wdata[1];
       ctrl_lookahead <= access_wdata[3:2];
       ctrl_share <= access_wdata[7:4];
+      ctrl_return_off <= reg_wdata[8];
     end
   end
 
   assign read_enable = ctrl_enable;
   assign prefetch_enable = ctrl_prefetch;
   assign lookahead = ctrl_lookahead;
+  assign return_predict_off = ctrl_return_off;
   assign prefetch_share = (ctrl_share > 4'd12) ? 4'd12 : ctrl_share;
 
   // INVALIDATE
@@ -200,7 +208,7 @@
   always @* begin
     read_data = 32'd0;
     if (ctrl_selected)
-      read_data = {24'd0, ctrl_share, ctrl_lookahead, ctrl_prefetch, ctrl_enable};
+      read_data = {23'd0, ctrl_return_off, ctrl_share, ctrl_lookahead, ctrl_prefetch, ctrl_enable};
     if (status_selected)
       read_data = {19'd0, ort_count, 5'd0, invalidate_pending, invalidate_done, walk_busy};
     for (k = 0; k < 9; k = k + 1) begin
--- a/rtl/ipf_scanner.v
+++ b/rtl/ipf_scanner.v
@@ -11,6 +11,7 @@
   input  wire [4:0]   line_wave,
   input  wire         prefetch_enable,
   input  wire [1:0]   lookahead,
+  input  wire         return_predict_off,
   output reg          taken_valid,
   output reg  [41:0]  taken_addr,
   output reg  [2:0]   taken_slot,
@@ -111,7 +112,7 @@
 
   reg         stage_valid;
   reg         stage_target;    // jump, branch or call, candidates allowed
-  reg         stage_return;    // return, candidates allowed
+  reg         stage_return;    // return, candidates allowed, prediction on
   reg         stage_fall;
   reg         stage_push;
   reg         stage_pop;
@@ -134,7 +135,7 @@
     end else begin
       stage_valid <= line_valid;
       stage_target <= line_valid & allowed & has_target;
-      stage_return <= line_valid & allowed & is_return;
+      stage_return <= line_valid & allowed & is_return & ~return_predict_off;
       stage_fall <= line_valid & allowed & (~found | is_branch);
       stage_push <= line_valid & is_call;
       stage_pop <= line_valid & is_return;
