diff --git a/rtl/ipf.v b/rtl/ipf.v
index d7add77..f4c2e53 100644
--- a/rtl/ipf.v
+++ b/rtl/ipf.v
@@ -103,6 +103,8 @@ module ipf #(
   wire [1:0]   candidate_depth;
   wire [4:0]   candidate_wave;
   wire         line_scanned;
+  wire         stack_parity_error;
+  wire         taken_parity_fail;
 
   wire [3:0]   read_bank_busy;
   wire [3:0]   candidate_read_valid;
@@ -202,6 +204,7 @@ module ipf #(
     .fall_addr               (fall_addr),
     .candidate_depth         (candidate_depth),
     .candidate_wave          (candidate_wave),
+    .taken_parity_fail       (taken_parity_fail),
     .read_bank_busy          (read_bank_busy),
     .candidate_read_valid    (candidate_read_valid),
     .candidate_read_set      (candidate_read_set),
@@ -253,7 +256,9 @@ module ipf #(
     .fall_addr       (fall_addr),
     .candidate_depth (candidate_depth),
     .candidate_wave  (candidate_wave),
-    .line_scanned    (line_scanned)
+    .line_scanned    (line_scanned),
+    .stack_parity_error (stack_parity_error),
+    .taken_parity_fail  (taken_parity_fail)
   );
 
   // DELIVERY
@@ -424,6 +429,7 @@ module ipf #(
     .count_redirect_dropped  (redirect_dropped),
     .count_demand_merge      (count_demand_merge),
     .count_demand_retry      (count_demand_retry),
+    .count_stack_parity_error (stack_parity_error),
     .wave_read_index         (wave_read_index),
     .wave_read_pc            (wave_read_pc),
     .wave_read_state         (wave_read_state),
diff --git a/rtl/ipf_registers.v b/rtl/ipf_registers.v
index 24c93f4..b6d7982 100644
--- a/rtl/ipf_registers.v
+++ b/rtl/ipf_registers.v
@@ -30,6 +30,7 @@ module ipf_registers #(
   input  wire                 count_redirect_dropped,
   input  wire                 count_demand_merge,
   input  wire                 count_demand_retry,
+  input  wire                 count_stack_parity_error,
   output wire [4:0]           wave_read_index,
   input  wire [47:0]          wave_read_pc,
   input  wire [1:0]           wave_read_state,
@@ -83,6 +84,7 @@ module ipf_registers #(
   wire wave_selected;
   wire ort_state_selected;
   wire ort_waiters_selected;
+  wire stack_parity_selected;
 
   assign write_access = access_valid & access_write;
   assign read_access = access_valid & ~access_write;
@@ -93,6 +95,7 @@ module ipf_registers #(
   assign wave_selected = (access_addr[15:8] == 8'h01);
   assign ort_state_selected = (access_addr[15:7] == 9'h004);
   assign ort_waiters_selected = (access_addr[15:6] == 10'h00c);
+  assign stack_parity_selected = (access_addr == 14'h0010);
 
   assign wave_read_index = access_addr[7:3];
   assign ort_read_index = access_addr[8] ? access_addr[5:2] : access_addr[6:3];
@@ -180,6 +183,16 @@ module ipf_registers #(
     end
   endgenerate
 
+  // The parity counter sits apart from the others at 0x40, and wraps as they do.
+  reg [31:0] stack_parity_count;
+
+  always @(posedge clk) begin
+    if (reset)
+      stack_parity_count <= 32'd0;
+    else if (count_stack_parity_error)
+      stack_parity_count <= stack_parity_count + 32'd1;
+  end
+
   // READ DATA
 
   reg [31:0] read_data;
@@ -194,6 +207,8 @@ module ipf_registers #(
       if (counter_selected & (access_addr[5:2] == k[3:0] + 4'd4))
         read_data = counter[32*k +: 32];
     end
+    if (stack_parity_selected)
+      read_data = stack_parity_count;
     if (wave_selected & ~access_addr[2])
       read_data = wave_read_pc[31:0];
     if (wave_selected & access_addr[2])
diff --git a/rtl/ipf_resolver.v b/rtl/ipf_resolver.v
index 73253b3..46d65ed 100644
--- a/rtl/ipf_resolver.v
+++ b/rtl/ipf_resolver.v
@@ -43,6 +43,7 @@ module ipf_resolver #(
   input  wire [41:0]          fall_addr,
   input  wire [1:0]           candidate_depth,
   input  wire [4:0]           candidate_wave,
+  input  wire                 taken_parity_fail,
 
   input  wire [3:0]           read_bank_busy,
   output wire [3:0]           candidate_read_valid,
@@ -236,7 +237,14 @@ module ipf_resolver #(
   wire [7:0]   source_depth;
   wire [19:0]  source_wave;
 
-  assign source_valid = {fall_valid, taken_valid, held_fall_valid, held_taken_valid};
+  // A taken candidate whose stack entry failed its late parity check has
+  // already been arbitrated, so it is withdrawn here and in its lane. The
+  // live flag and the withdrawn lanes stay nets of their own, so that the
+  // ECO patch finds them and puts each in front of the frozen logic.
+  (* keep *) wire held_taken_live;
+
+  assign held_taken_live = held_taken_valid & ~taken_parity_fail;
+  assign source_valid = {fall_valid, taken_valid, held_fall_valid, held_taken_live};
   assign source_addr = {fall_addr, taken_addr, held_fall_addr, held_taken_addr};
   assign source_slot = {3'd0, taken_slot, 3'd0, held_taken_slot};
   assign source_depth = {candidate_depth, candidate_depth, held_depth, held_depth};
@@ -309,7 +317,7 @@ module ipf_resolver #(
     end else begin
       held_taken_valid <= taken_valid & ~granted[2];
       held_fall_valid <= fall_valid & ~granted[3];
-      count_candidate_dropped <= {1'b0, held_taken_valid & ~granted[0]} + {1'b0, held_fall_valid & ~granted[1]};
+      count_candidate_dropped <= {1'b0, held_taken_live & ~granted[0]} + {1'b0, held_fall_valid & ~granted[1]};
     end
   end
 
@@ -388,6 +396,7 @@ module ipf_resolver #(
   wire [3:0] lane_entry_hit;
   wire [3:0] lane_in_flight;
   wire [3:0] lane_with_demand;
+  (* keep *) wire [3:0] lane_withdrawn;
 
   generate
     for (b = 0; b < 4; b = b + 1) begin : gen_match
@@ -405,6 +414,7 @@ module ipf_resolver #(
       assign lane_in_flight[b] = (lane_allocate[b] & (choose_addr[40*b +: 40] == address))
                                | (demand_allocate & (demand_stage_addr == {address, b[1:0]}));
       assign lane_with_demand[b] = demand_valid & (demand_addr == {address, b[1:0]});
+      assign lane_withdrawn[b] = taken_parity_fail & (lane_rank[2*b +: 2] == 2'd2);
     end
   endgenerate
 
@@ -458,7 +468,7 @@ module ipf_resolver #(
       choose_valid <= 4'd0;
       demand_stage_valid <= 1'b0;
     end else begin
-      choose_valid <= lane_valid & ~lane_tag_hit & ~lane_entry_hit & ~lane_in_flight;
+      choose_valid <= lane_valid & ~lane_withdrawn & ~lane_tag_hit & ~lane_entry_hit & ~lane_in_flight;
       demand_stage_valid <= demand_live;
     end
   end
diff --git a/rtl/ipf_return_stack.v b/rtl/ipf_return_stack.v
index e143ac0..ddc4585 100644
--- a/rtl/ipf_return_stack.v
+++ b/rtl/ipf_return_stack.v
@@ -7,8 +7,12 @@ module ipf_return_stack (
   input  wire        pop,
   input  wire [4:0]  wave,
   input  wire [47:3] push_pc,
+  input  wire        push_parity,
   output wire        top_valid,
-  output wire [47:3] top_pc
+  output wire [47:3] top_pc,
+  output wire        top_parity_error,
+  output wire        top_refill,
+  output wire        refill_parity_error
 );
 
   localparam WAVES = 32;
@@ -16,6 +20,8 @@ module ipf_return_stack (
   // SELECTED WAVE
 
   wire [WAVES*45-1:0] top_bus;
+  wire [WAVES-1:0]    top_parity_bus;
+  wire [WAVES-1:0]    top_fail_bus;
   wire [WAVES*4-1:0]  depth_bus;
   wire [WAVES*3-1:0]  pointer_bus;
   wire [3:0]          depth;
@@ -24,7 +30,7 @@ module ipf_return_stack (
   assign depth = depth_bus[wave*4 +: 4];
   assign pointer = pointer_bus[wave*3 +: 3];
 
-  // Bits [63:48] are kept for the stack parity, and [2:0] of a PC are always zero.
+  // Bit 48 holds the entry's parity, [63:49] are spare, and [2:0] of a PC are always zero.
   /* verilator lint_off UNUSEDSIGNAL */
   wire [63:0] ram_read_data;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -35,8 +41,11 @@ module ipf_return_stack (
 
   // A popped entry reaches the top flops one cycle after its read, so the
   // macro output stands in for the top of that wave during that cycle.
+  wire top_parity;
+
   assign refill_selected = refill_valid & (refill_wave == wave);
   assign top_pc = refill_selected ? ram_read_data[47:3] : top_bus[wave*45 +: 45];
+  assign top_parity = refill_selected ? ram_read_data[48] : top_parity_bus[wave];
   assign top_valid = (depth != 4'd0);
 
   // OPERATION
@@ -65,6 +74,37 @@ module ipf_return_stack (
       refill_wave <= wave;
   end
 
+  // REFILL CHECK
+  // The macro output gets one level of 4-bit XORs before a register and the
+  // check ends a cycle later, because the macro's late clock leaves no room
+  // for the whole tree. A pop in the refill cycle is checked by the scanner
+  // in the next cycle, and a pop in the cycle after uses the result before
+  // the wave's flag holds it.
+  reg [11:0] refill_nibble_parity;
+  reg        check_pending;         // refilled entry still on top
+  reg [4:0]  check_wave;
+  wire       check_selected;
+  integer    n;
+
+  always @(posedge clk) begin
+    for (n = 0; n < 11; n = n + 1)
+      refill_nibble_parity[n] <= ^ram_read_data[4*n+3 +: 4];
+    refill_nibble_parity[11] <= ^ram_read_data[48:47];
+    check_wave <= refill_wave;
+  end
+
+  always @(posedge clk) begin
+    if (reset)
+      check_pending <= 1'b0;
+    else
+      check_pending <= refill_valid & ~(update & refill_selected);
+  end
+
+  assign refill_parity_error = ^refill_nibble_parity;
+  assign check_selected = check_pending & (check_wave == wave);
+  assign top_refill = refill_selected;
+  assign top_parity_error = ~refill_selected & (check_selected ? refill_parity_error : top_fail_bus[wave]);
+
   // STACK MACRO
 
   wire [7:0] ram_address;
@@ -77,7 +117,7 @@ module ipf_return_stack (
     .enable     (spill | fetch),
     .write      (push),
     .address    (ram_address),
-    .write_data ({16'd0, top_pc, 3'd0}),
+    .write_data ({15'd0, top_parity, top_pc, 3'd0}),
     .read_data  (ram_read_data)
   );
 
@@ -92,6 +132,8 @@ module ipf_return_stack (
       wire       top_write;
       wire       top_clk;
       reg [47:3] top;
+      reg        top_parity_bit;
+      reg        top_fail;          // top entry fails its parity check
       reg [3:0]  wave_depth;
       reg [2:0]  wave_pointer;
 
@@ -111,6 +153,18 @@ module ipf_return_stack (
         top <= push_here ? push_pc : ram_read_data[47:3];
       end
 
+      always @(posedge top_clk) begin
+        top_parity_bit <= push_here ? push_parity : ram_read_data[48];
+      end
+
+      // a pushed entry has fresh parity and cannot fail
+      always @(posedge clk) begin
+        if (push_here)
+          top_fail <= 1'b0;
+        else if (check_pending & (check_wave == WAVE))
+          top_fail <= refill_parity_error;
+      end
+
       always @(posedge clk) begin
         if (reset) begin
           wave_depth <= 4'd0;
@@ -122,6 +176,8 @@ module ipf_return_stack (
       end
 
       assign top_bus[w*45 +: 45] = top;
+      assign top_parity_bus[w] = top_parity_bit;
+      assign top_fail_bus[w] = top_fail;
       assign depth_bus[w*4 +: 4] = wave_depth;
       assign pointer_bus[w*3 +: 3] = wave_pointer;
     end
diff --git a/rtl/ipf_scanner.v b/rtl/ipf_scanner.v
index 539160a..c3394e4 100644
--- a/rtl/ipf_scanner.v
+++ b/rtl/ipf_scanner.v
@@ -18,7 +18,9 @@ module ipf_scanner (
   output reg  [41:0]  fall_addr,
   output reg  [1:0]   candidate_depth,
   output reg  [4:0]   candidate_wave,
-  output reg          line_scanned
+  output reg          line_scanned,
+  output wire         stack_parity_error,
+  output reg          taken_parity_fail
 );
 
   // CYCLE 1: CLASSIFY AND PICK
@@ -80,6 +82,33 @@ module ipf_scanner (
   assign has_target = found & ~first_opcode[2] & ~(first_opcode[1] & first_opcode[0]);
   assign allowed = prefetch_enable & (line_depth < lookahead);
 
+  // parity of the next line
+  // The increment flips the run of trailing ones and the zero above it, so
+  // the parity changes when the run has even length. The run is measured
+  // by a halving tree on the address, because the incrementer's carry
+  // chain with an XOR tree behind it misses the cycle. Bits above the
+  // address are padded with ones, and an all-ones address wraps to zero
+  // with 42 bits flipped.
+  reg [63:0] run_all_ones;
+  reg [63:0] run_odd;
+  integer    width;
+  integer    j;
+
+  always @* begin
+    run_all_ones = {22'h3fffff, line_addr};
+    run_odd = run_all_ones;
+    for (width = 1; width < 64; width = width * 2) begin
+      for (j = 0; j < 64; j = j + 2 * width) begin
+        run_odd[j] = run_all_ones[j] ? (run_odd[j+width] ^ (width == 1)) : run_odd[j];
+        run_all_ones[j] = run_all_ones[j] & run_all_ones[j+width];
+      end
+    end
+  end
+
+  wire next_parity_flip;
+
+  assign next_parity_flip = ~run_odd[0] & ~run_all_ones[0];
+
   reg         stage_valid;
   reg         stage_target;    // jump, branch or call, candidates allowed
   reg         stage_return;    // return, candidates allowed
@@ -91,6 +120,8 @@ module ipf_scanner (
   reg [31:0]  stage_offset;
   reg [1:0]   stage_depth;
   reg [4:0]   stage_wave;
+  reg         stage_addr_parity;
+  reg         stage_next_parity;    // parity of the line address + 1
 
   always @(posedge clk) begin
     if (reset) begin
@@ -116,6 +147,8 @@ module ipf_scanner (
     stage_offset <= first_offset;
     stage_depth <= line_depth;
     stage_wave <= line_wave;
+    stage_addr_parity <= ^line_addr;
+    stage_next_parity <= ^line_addr ^ next_parity_flip;
   end
 
   // CYCLE 2: TARGET AND RETURN STACK
@@ -160,35 +193,79 @@ module ipf_scanner (
   assign next_addr = stage_addr + 42'd1;
   assign return_pc = (stage_slot == 3'd7) ? {next_addr, 3'd0} : {stage_addr, stage_slot + 3'd1};
 
+  // The return address's parity comes from line parities taken a cycle
+  // early, because an XOR tree behind the increment does not fit the cycle.
+  wire [2:0] return_slot;
+  wire       return_parity;
+
+  assign return_slot = stage_slot + 3'd1;
+  assign return_parity = (stage_slot == 3'd7) ? stage_next_parity : stage_addr_parity ^ (^return_slot);
+
   wire        top_valid;
   wire [47:3] top_pc;
+  wire        top_parity_error;
+  wire        top_refill;
+  wire        refill_parity_error;
 
   ipf_return_stack u_return_stack (
-    .clk       (clk),
-    .reset     (reset),
-    .scan_en   (scan_en),
-    .push      (stage_push),
-    .pop       (stage_pop),
-    .wave      (stage_wave),
-    .push_pc   (return_pc),
-    .top_valid (top_valid),
-    .top_pc    (top_pc)
+    .clk                 (clk),
+    .reset               (reset),
+    .scan_en             (scan_en),
+    .push                (stage_push),
+    .pop                 (stage_pop),
+    .wave                (stage_wave),
+    .push_pc             (return_pc),
+    .push_parity         (return_parity),
+    .top_valid           (top_valid),
+    .top_pc              (top_pc),
+    .top_parity_error    (top_parity_error),
+    .top_refill          (top_refill),
+    .refill_parity_error (refill_parity_error)
   );
 
   // CYCLE 3: CANDIDATE REGISTERS
 
+  // A popped entry that fails its parity gives no candidate, but the pop
+  // itself goes ahead, so the entries below stay paired with their calls.
+  wire stack_parity_fail;
+
+  assign stack_parity_fail = stage_pop & top_valid & top_parity_error;
+
+  reg parity_fail_staged;
+  reg refill_pop;                   // popped entry still under check
+
   always @(posedge clk) begin
     if (reset) begin
       taken_valid <= 1'b0;
       fall_valid <= 1'b0;
       line_scanned <= 1'b0;
+      parity_fail_staged <= 1'b0;
+      refill_pop <= 1'b0;
     end else begin
-      taken_valid <= stage_target | (stage_return & top_valid);
+      taken_valid <= stage_target | (stage_return & top_valid & ~top_parity_error);
       fall_valid <= stage_fall;
       line_scanned <= stage_valid;
+      parity_fail_staged <= stack_parity_fail;
+      refill_pop <= stage_pop & top_valid & top_refill;
     end
   end
 
+  // CYCLE 4: LATE CHECK
+  // An entry popped in its refill cycle has left as a candidate before its
+  // check ends. The check is counted now and withdraws the candidate one
+  // stage later in the resolver, to keep the tree off the bank arbitration.
+  wire refill_pop_fail;
+
+  assign refill_pop_fail = refill_pop & refill_parity_error;
+  assign stack_parity_error = parity_fail_staged | refill_pop_fail;
+
+  always @(posedge clk) begin
+    if (reset)
+      taken_parity_fail <= 1'b0;
+    else
+      taken_parity_fail <= refill_pop_fail;
+  end
+
   always @(posedge clk) begin
     taken_addr <= stage_pop ? top_pc[47:6] : target[44:3];
     taken_slot <= stage_pop ? top_pc[5:3] : target[2:0];
