--- a/tb/ipf_model.sv
+++ b/tb/ipf_model.sv
@@ -44,7 +44,7 @@
   localparam bit [15:0] REG_ORT_BASE           = 16'h0200;
   localparam bit [15:0] REG_WAITERS_BASE       = 16'h0300;
 
-  localparam bit [7:0] CTRL_RESET = 8'hCB;
+  localparam bit [8:0] CTRL_RESET = 9'h0CB;
 
   function automatic int slot_kind(bit [63:0] ins);
     case (ins[63:59])
@@ -192,7 +192,7 @@
   int     reg_start_reading;   // 0 unknown, 2 or 3 cycles after release
 
   // CONTROL
-  bit [7:0] ctrl;
+  bit [8:0] ctrl;
 
   // WAVES
   bit [47:0] wave_pc        [32];
@@ -254,8 +254,18 @@
     longint    requests_at_close;
   } reason_t;
 
+  typedef struct {
+    bit [41:0] line;
+    int        slot;
+    bit [3:0]  depths;
+    bit [31:0] origins;
+    bit [41:0] source;
+    longint    fill_at;
+  } held_return_t;
+
   reason_t    cand_list [$];
   reason_t    superseded [$];
+  held_return_t returns_off [$];    // predictions held back by RETURN_PREDICT_OFF
   longint     fill_seq_at [$];
   longint     presentations;
   bit [47:0]  stack_mem   [32][8];
@@ -318,6 +328,7 @@
       end
     end
     parity_unsure = 0;
+    returns_off.delete();
     line_shown = 1'b0;
     req_shown = 1'b0;
     free_ids.delete();
@@ -513,6 +524,41 @@
     stack_lost[w] = 1'b1;
   endtask
 
+  // RETURN_PREDICT_OFF
+  // The scanner reads the bit in the cycle in which the line is written,
+  // the cycle after its fill when the fill does not wait. A CTRL write
+  // whose acknowledge is in the fill's cycle or the next one has set it
+  // by then. A fill that waits may still be written after a later write
+  // has cleared the bit, so a prediction held back is allowed again if
+  // the bit clears within RETURN_OFF_WINDOW cycles of its fill.
+  localparam int RETURN_OFF_WINDOW = 16;
+
+  function automatic bit return_off_at_write();
+    if (reg_phase != 0 && reg_held_write && {reg_held_addr[15:2], 2'b00} == REG_CTRL)
+      return reg_held_wdata[8];
+    return ctrl[8];
+  endfunction
+
+  task automatic hold_back_return(bit [47:0] back, bit [3:0] depths, bit [31:0] origins, bit [41:0] source);
+    held_return_t r;
+    if (depths == 0)
+      return;
+    r.line = back[47:6];
+    r.slot = int'(back[5:3]);
+    r.depths = depths;
+    r.origins = origins;
+    r.source = source;
+    r.fill_at = cycle;
+    returns_off.push_back(r);
+  endtask
+
+  task automatic release_returns();
+    foreach (returns_off[i])
+      if (cycle - returns_off[i].fill_at <= RETURN_OFF_WINDOW)
+        add_candidate(returns_off[i].line, returns_off[i].slot, returns_off[i].depths, returns_off[i].origins, returns_off[i].source);
+    returns_off.delete();
+  endtask
+
   task automatic add_candidate(bit [41:0] line, int slot, bit [3:0] depths, bit [31:0] origins, bit [41:0] source);
     context_t c;
     reason_t  r;
@@ -564,8 +610,10 @@
     bit [47:0] target;
     bit [47:0] back;
     int        kind;
+    bit        return_off;
 
     lookahead = int'(ctrl[3:2]);
+    return_off = return_off_at_write();
     next_depths = '0;
     for (int d = 0; d < 3; d++)
       if (ctx.depths[d] && d < lookahead && ctrl[1])
@@ -630,6 +678,9 @@
               if (stack_bad[origin][stack_depth[origin]]) begin
                 tally.parity++;
                 log_event(back[47:6], $sformatf("popped by %h for wave %0d, parity failed", line, origin));
+              end else if (return_off) begin
+                log_event(back[47:6], $sformatf("popped by %h for wave %0d, prediction off", line, origin));
+                hold_back_return(back, next_depths, ctx.origins, line);
               end else begin
                 log_event(back[47:6], $sformatf("popped by %h for wave %0d", line, origin));
                 add_candidate(back[47:6], int'(back[5:3]), next_depths, ctx.origins, line);
@@ -1030,7 +1081,7 @@
     earlier = tally_at(s - 8);
 
     if (a == REG_CTRL) begin
-      if (value != {24'd0, ctrl})
+      if (value != {23'd0, ctrl})
         fail($sformatf("CTRL read %h, expected %h", value, ctrl));
     end else if (a == REG_STATUS) begin
       check_status(value, s);
@@ -1194,8 +1245,11 @@
     if (reg_held_write) begin
       if (reg_rdata !== 32'd0)
         fail($sformatf("reg_rdata %h at the acknowledge of a write, expected zero", reg_rdata));
-      if ({reg_held_addr[15:2], 2'b00} == REG_CTRL)
-        ctrl = reg_held_wdata[7:0];
+      if ({reg_held_addr[15:2], 2'b00} == REG_CTRL) begin
+        if (ctrl[8] && !reg_held_wdata[8])
+          release_returns();
+        ctrl = reg_held_wdata[8:0];
+      end
       if ({reg_held_addr[15:2], 2'b00} == REG_INVALIDATE && reg_held_wdata[0]) begin
         if (!inval_pending)
           inval_min_done = cycle;
--- a/tb/ipf_tb.sv
+++ b/tb/ipf_tb.sv
@@ -1445,6 +1445,7 @@
 
     test_parity();
     check_at_rest("scan");
+    test_return_off();
   endtask
 
   // RETURN STACK PARITY
@@ -1778,6 +1779,287 @@
     return line;
   endfunction
 
+  // RETURN PREDICTION OFF
+  // CTRL[8] takes away a return's candidate while its pop and parity check
+  // go on. The cases start from reset, so that stack word {wave, level}
+  // holds a wave's entries in push order, as the parity cases need.
+  function automatic bit [31:0] ctrl_word(bit return_off);
+    return {23'd0, return_off, 8'hCB};
+  endfunction
+
+  task automatic set_return_off(bit return_off);
+    reg_write_word(REG_CTRL, ctrl_word(return_off));
+  endtask
+
+  task automatic read_drops(output longint drops);
+    longint prefetch;
+    longint candidate;
+    read_counter(REG_PREFETCH_DROPPED, prefetch);
+    read_counter(REG_CANDIDATES_DROPPED, candidate);
+    drops = prefetch + candidate;
+  endtask
+
+  task automatic expect_drops(string what, longint earlier);
+    longint drops;
+    read_drops(drops);
+    if (drops != earlier)
+      bench_fail($sformatf("%s: drop counters moved by %0d", what, drops - earlier));
+  endtask
+
+  task automatic test_return_off_regs();
+    bit [31:0] word;
+    bit [31:0] other;
+    cycle_limit = model.cycle + 20000;
+
+    begin_case("RETURN_PREDICT_OFF: reset value and read-back");
+    reset_block(4);
+    expect_reg(REG_CTRL, 32'h0CB, "CTRL after reset");
+    reg_write_word(REG_CTRL, 32'h0000_01CB);
+    expect_reg(REG_CTRL, 32'h1CB, "CTRL with RETURN_PREDICT_OFF set");
+
+    // The other fields change in writes that carry bit 8 as it was read.
+    reg_read(REG_CTRL, word);
+    reg_write_word(REG_CTRL, {word[31:8], 8'hA6});
+    expect_reg(REG_CTRL, 32'h1A6, "CTRL fields rewritten with bit 8 kept at 1");
+    reg_write_word(REG_CTRL, 32'h0000_0135);
+    expect_reg(REG_CTRL, 32'h135, "CTRL fields rewritten again with bit 8 kept at 1");
+    reg_write_word(16'h0002, 32'h0000_00CB);
+    expect_reg(16'h0001, 32'h0CB, "CTRL after a write through byte address 2");
+    reg_read(REG_CTRL, word);
+    reg_write_word(REG_CTRL, {word[31:8], 8'h35});
+    expect_reg(REG_CTRL, 32'h035, "CTRL fields rewritten with bit 8 kept at 0");
+    reg_write_word(REG_CTRL, 32'hFFFF_FEFF);
+    expect_reg(REG_CTRL, 32'h0FF, "CTRL after writing ones but bit 8");
+    reg_write_word(REG_CTRL, 32'h0000_0100);
+    expect_reg(REG_CTRL, 32'h100, "CTRL with bit 8 alone");
+
+    // writes elsewhere carry the opposite bit 8
+    for (int off = 1; off >= 0; off--) begin
+      other = off ? 32'h0 : 32'hFFFF_FFFF;
+      reg_write_word(REG_CTRL, ctrl_word(off));
+      for (int a = REG_STATUS; a <= REG_STACK_PARITY; a += 4)
+        reg_write_word(16'(a), (a == REG_INVALIDATE) ? {other[31:1], 1'b0} : other);
+      reg_write_word(16'h0044, other);
+      reg_write_word(16'(REG_WAVE_BASE + 8 * 5), other);
+      reg_write_word(16'(REG_ORT_BASE + 8 * 3 + 4), other);
+      reg_write_word(16'(REG_WAITERS_BASE + 4 * 7), other);
+      reg_write_word(16'hFFFC, other);
+      expect_reg(REG_CTRL, ctrl_word(off), "CTRL after writes to other registers");
+      expect_reg(REG_CTRL, ctrl_word(off), "CTRL read twice");
+    end
+
+    begin_case("RETURN_PREDICT_OFF: cleared by reset");
+    reg_write_word(REG_CTRL, 32'h0000_01CB);
+    reset_block(4);
+    expect_reg(REG_CTRL, 32'h0CB, "CTRL after a reset with bit 8 set");
+    check_at_rest("return_off_regs");
+  endtask
+
+  // One return of a wave with one entry pushed, and a CTRL write to
+  // return_off started lead cycles before the return's fill is released
+  // (after it, for a negative lead). The scanner reads the bit in the
+  // line's write cycle, the cycle after the fill, so the write decides
+  // when its acknowledge is no later than that cycle.
+  task automatic return_off_timing(int wave, int set, bit return_off, int lead, ref int boundary [2]);
+    string     what;
+    bit [41:0] calls [9];
+    bit [41:0] line;
+    bit [41:0] expected [$];
+    int        req_from;
+    int        fill_from;
+    longint    fill_at;
+    longint    ack_at;
+    bit        bit_at_write;
+    what = $sformatf("return off timing, bit to %0d, lead %0d", return_off, lead);
+    set_return_off(~return_off);
+    push_calls(what, wave, 1, set, calls);
+    line = return_line(1, set + 1);
+    hold(line);
+    req_from = model.req_log_line.size();
+    fill_from = model.fill_log_line.size();
+    redirect(wave, pc_of(line, 0));
+    wait_until_sent(line);
+    tick(10);
+    fork
+      begin
+        tick(lead < 0 ? -lead : 0);
+        reg_write_word(REG_CTRL, ctrl_word(return_off));
+        ack_at = model.reg_last_ack;
+      end
+      begin
+        tick(lead > 0 ? lead : 0);
+        release_line(line);
+      end
+    join
+    drain(what);
+    fill_at = fill_cycle(fill_from, line);
+    bit_at_write = (ack_at <= fill_at + 1) ? return_off : ~return_off;
+    if (ack_at - fill_at == 1)
+      boundary[0]++;
+    if (ack_at - fill_at == 2)
+      boundary[1]++;
+    expected = '{line};
+    if (!bit_at_write)
+      expected.push_back(calls[0] + 42'd1);
+    $display("%s: fill in cycle %0d, acknowledge in cycle %0d, prediction %s", what, fill_at, ack_at,
+             bit_at_write ? "off" : "on");
+    expect_requests(what, req_from, expected);
+  endtask
+
+  // Returns of eight waves filled in consecutive cycles while CTRL[8] is
+  // set and cleared. Each wave has two entries, so that a second return
+  // after the stream shows that every pop went ahead.
+  task automatic return_off_stream();
+    bit [41:0] calls [9];
+    bit [41:0] lower [8];
+    bit [41:0] upper [8];
+    bit [41:0] returns [8];
+    bit [41:0] expected [$];
+    longint    ack_at [4];
+    longint    fill_at;
+    bit        bit_at_write;
+    int        req_from;
+    int        fill_from;
+    int        off_count;
+    begin_case("RETURN_PREDICT_OFF: set and cleared while returns stream");
+    set_return_off(1'b0);
+    for (int w = 0; w < 8; w++) begin
+      push_calls($sformatf("return off stream, wave %0d", 8 + w), 8 + w, 2, 50 + 2 * w, calls);
+      lower[w] = calls[0] + 42'd1;
+      upper[w] = calls[1] + 42'd1;
+    end
+
+    // the returns' lines in banks 2 and 3, away from the predicted lines in bank 1
+    for (int w = 0; w < 8; w++) begin
+      returns[w] = return_line(2 + w % 2, 70 + w);
+      hold(returns[w]);
+    end
+    req_from = model.req_log_line.size();
+    fill_from = model.fill_log_line.size();
+    for (int w = 0; w < 8; w++)
+      redirect(8 + w, pc_of(returns[w], 0));
+    for (int w = 0; w < 8; w++)
+      wait_until_sent(returns[w]);
+    tick(10);
+    fork
+      begin
+        for (int w = 0; w < 8; w++) begin
+          release_line(returns[w]);
+          tick();
+        end
+      end
+      begin
+        tick();
+        for (int i = 0; i < 4; i++) begin
+          reg_write_word(REG_CTRL, ctrl_word(i % 2 == 0));
+          ack_at[i] = model.reg_last_ack;
+        end
+      end
+    join
+    drain("return off stream");
+
+    expected.delete();
+    off_count = 0;
+    for (int w = 0; w < 8; w++) begin
+      fill_at = fill_cycle(fill_from, returns[w]);
+      bit_at_write = 1'b0;
+      for (int i = 0; i < 4; i++)
+        if (ack_at[i] <= fill_at + 1)
+          bit_at_write = (i % 2 == 0);
+      expected.push_back(returns[w]);
+      if (bit_at_write)
+        off_count++;
+      else
+        expected.push_back(upper[w]);
+      if (w > 0 && fill_at != fill_cycle(fill_from, returns[w-1]) + 1)
+        bench_fail($sformatf("return off stream: fill of wave %0d not in the cycle after the one before", 8 + w));
+    end
+    $display("return off stream: %0d of 8 returns without a prediction, acknowledges in cycles %0d %0d %0d %0d, first fill in cycle %0d",
+             off_count, ack_at[0], ack_at[1], ack_at[2], ack_at[3], fill_cycle(fill_from, returns[0]));
+    if (off_count == 0 || off_count == 8)
+      bench_fail("return off stream: the writes did not fall among the fills");
+    expect_requests("return off stream", req_from, expected);
+
+    // the entries below, popped with the bit at 0
+    for (int w = 0; w < 8; w++)
+      pop_expect($sformatf("return off stream, second return of wave %0d", 8 + w), 8 + w, 80 + w, lower[w]);
+  endtask
+
+  task automatic test_return_off();
+    bit [41:0] calls [9];
+    bit [41:0] line;
+    bit [41:0] target;
+    bit [41:0] expected [$];
+    longint    drops;
+    int        boundary [2];
+    cycle_limit = model.cycle + 40000;
+    reset_block(4);
+
+    // The pop goes ahead without a candidate, so that the next return
+    // predicts the entry below.
+    begin_case("RETURN_PREDICT_OFF: pop without a candidate");
+    push_calls("return off", 4, 3, 10, calls);
+    set_return_off(1'b1);
+    read_drops(drops);
+    pop_expect("return off, pop of the top", 4, 10, '1);
+    expect_drops("return off, pop of the top", drops);
+    set_return_off(1'b0);
+    pop_expect("return off, pop after the bit cleared", 4, 11, calls[1] + 42'd1);
+    pop_expect("return off, pop of the oldest", 4, 12, calls[0] + 42'd1);
+    pop_expect("return off, pop of the empty stack", 4, 13, '1);
+    expect_parity_count("return off", 0);
+
+    // an entry that fails its parity check while the bit is set, checked
+    // from the wave's flag
+    begin_case("RETURN_PREDICT_OFF: parity failure counted");
+    push_calls("return off parity", 5, 3, 20, calls);
+    flip_stack_word(5, 1, FLIP_ADDRESS);
+    set_return_off(1'b1);
+    read_drops(drops);
+    pop_expect("return off parity, pop of the top", 5, 20, '1);
+    expect_parity_count("return off parity, top popped", 0);
+    pop_expect("return off parity, pop of the flipped entry", 5, 21, '1);
+    expect_parity_count("return off parity, flipped entry popped", 1);
+    expect_drops("return off parity", drops);
+    set_return_off(1'b0);
+    pop_expect("return off parity, pop of the oldest", 5, 22, calls[0] + 42'd1);
+
+    // the same, popped in its refill cycle and in the cycle after, where
+    // the check comes from the macro output
+    for (int gap = 1; gap <= 2; gap++) begin
+      begin_case($sformatf("RETURN_PREDICT_OFF: parity failure popped %0d cycles after its refill", gap));
+      push_calls("return off refill", 5 + gap, 3, 20 + 10 * gap, calls);
+      flip_stack_word(5 + gap, 1, FLIP_ADDRESS);
+      set_return_off(1'b1);
+      line = fresh_line(0, 24 + 10 * gap);
+      target = fresh_line(2, 24 + 10 * gap);
+      mem_override[line] = line_with(line, 0, ins_branch(line, 0, pc_of(target, 0)));
+      mem_override[target] = line_with(target, 0, ins_return());
+      mem_override[line + 42'd1] = line_with(line + 42'd1, 0, ins_return());
+      expected = '{line, target, line + 42'd1};
+      back_to_back($sformatf("return off refill, gap %0d", gap), 5 + gap, line, target, line + 42'd1, expected, gap);
+      expect_parity_count($sformatf("return off refill, gap %0d", gap), 1 + gap);
+      set_return_off(1'b0);
+      pop_expect($sformatf("return off refill, gap %0d, pop of the oldest", gap), 5 + gap, 25 + 10 * gap, calls[0] + 42'd1);
+    end
+
+    // Writes around the fill of a return, on both sides of the line's
+    // write cycle. Each side of the boundary must be reached.
+    begin_case("RETURN_PREDICT_OFF: first line that follows a write");
+    boundary = '{0, 0};
+    for (int lead = 1; lead >= -2; lead--) begin
+      return_off_timing(20, 90 + 4 * (1 - lead), 1'b1, lead, boundary);
+      return_off_timing(21, 92 + 4 * (1 - lead), 1'b0, lead, boundary);
+    end
+    if (boundary[0] != 2 || boundary[1] != 2)
+      bench_fail($sformatf("return off timing: %0d writes acknowledged in the line's write cycle and %0d in the cycle after, expected 2 and 2",
+                           boundary[0], boundary[1]));
+
+    return_off_stream();
+    set_return_off(1'b0);
+    check_at_rest("return_off");
+  endtask
+
   // MERGES, HOLDS AND BACK-TO-BACK FILLS
 
   // Up to five hits with line_ready low fill the line output queue, so that
@@ -2519,7 +2801,7 @@
 
     // CTRL bits, low address bits ignored
     reg_write_word(REG_CTRL, 32'hFFFF_FFFF);
-    expect_reg(REG_CTRL, 32'hFF, "CTRL after writing ones");
+    expect_reg(REG_CTRL, 32'h1FF, "CTRL after writing ones");
     reg_write_word(REG_CTRL, 32'h0);
     expect_reg(REG_CTRL, 32'h0, "CTRL after writing zero");
     reg_write_word(16'h0002, 32'hCB);
@@ -2610,6 +2892,7 @@
     set_ctrl(1'b1, 1'b1, 2, 12);
     drain("ENABLE back to 1");
     check_at_rest("regs");
+    test_return_off_regs();
   endtask
 
   // RESET
@@ -3266,6 +3549,8 @@
       "scan":       test_scan();
       "parity":     test_parity();
       "regs":       test_regs();
+      "return_off": test_return_off();
+      "return_off_regs": test_return_off_regs();
       "invalidate": test_invalidate();
       "stall":      test_stall();
       "random":     test_random();
