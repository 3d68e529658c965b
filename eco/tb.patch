diff --git a/models/fakeram_256x64.v b/models/fakeram_256x64.v
index a6fc91d..ee53e23 100644
--- a/models/fakeram_256x64.v
+++ b/models/fakeram_256x64.v
@@ -9,9 +9,15 @@ module fakeram_256x64 (
 );
 
   reg [63:0] mem [0:255];
+  int        flips_done = 0;
 
-  // write, or read with the output held between reads
+  // Bit flips asked for by the testbench come first, so that a write to
+  // the same word in that cycle still wins.
   always @(posedge clk) begin
+    if (ipf_fault_pkg::stack_flips != flips_done) begin
+      mem[ipf_fault_pkg::stack_flip_address] <= mem[ipf_fault_pkg::stack_flip_address] ^ ipf_fault_pkg::stack_flip_mask;
+      flips_done <= ipf_fault_pkg::stack_flips;
+    end
     if (ce_in && we_in)
       mem[addr_in] <= wd_in;
     if (ce_in && !we_in)
diff --git a/tb/ipf_model.sv b/tb/ipf_model.sv
index 9819878..1045f59 100644
--- a/tb/ipf_model.sv
+++ b/tb/ipf_model.sv
@@ -1,3 +1,12 @@
+// Bit flips that the bench asks the stack macro model to make. A flip
+// takes effect at the macro's next clock edge, and a write to the same
+// word in that cycle wins.
+package ipf_fault_pkg;
+  int        stack_flips = 0;
+  bit [7:0]  stack_flip_address = '0;
+  bit [63:0] stack_flip_mask = '0;
+endpackage
+
 package ipf_model_pkg;
 
   timeunit 1ns;
@@ -151,6 +160,7 @@ module ipf_model #(
     longint dropped_redirects;
     longint redirects;
     longint candidates;
+    longint parity;
   } tally_t;
 
   // TIME AND ERRORS
@@ -249,8 +259,10 @@ module ipf_model #(
   longint     fill_seq_at [$];
   longint     presentations;
   bit [47:0]  stack_mem   [32][8];
+  bit         stack_bad   [32][8];
   int         stack_depth [32];
   bit         stack_lost  [32];
+  int         parity_unsure;
   bit [7:0]   pushed_slots [bit [41:0]];
   bit [31:0]  wild_origins;
   string      history [bit [41:0]];
@@ -300,9 +312,12 @@ module ipf_model #(
       wave_serial[w] = 0;
       stack_depth[w] = 0;
       stack_lost[w] = 1'b0;
-      for (int k = 0; k < 8; k++)
+      for (int k = 0; k < 8; k++) begin
         stack_mem[w][k] = '0;
+        stack_bad[w][k] = 1'b0;
+      end
     end
+    parity_unsure = 0;
     line_shown = 1'b0;
     req_shown = 1'b0;
     free_ids.delete();
@@ -455,15 +470,49 @@ module ipf_model #(
 
   task automatic stack_push(int w, bit [47:0] value);
     if (stack_depth[w] == 8) begin
-      for (int k = 0; k < 7; k++)
+      for (int k = 0; k < 7; k++) begin
         stack_mem[w][k] = stack_mem[w][k+1];
+        stack_bad[w][k] = stack_bad[w][k+1];
+      end
       stack_mem[w][7] = value;
+      stack_bad[w][7] = 1'b0;
     end else begin
       stack_mem[w][stack_depth[w]] = value;
+      stack_bad[w][stack_depth[w]] = 1'b0;
       stack_depth[w]++;
     end
   endtask
 
+  // A flip of the bits in mask in the stored entry at a level of a wave's
+  // stack (0 the oldest). Mask bits [47:3] change the address, bit 48 is
+  // the parity bit, and the entry fails its check when an odd number of
+  // bits [48:3] flipped. Where the stack is not tracked, the counter can
+  // only be bounded from then on.
+  task automatic corrupt_entry(int w, int level, bit [63:0] mask);
+    if (stack_lost[w] || level >= stack_depth[w]) begin
+      parity_unsure++;
+      note($sformatf("flip in wave %0d level %0d, which the model does not track", w, level));
+      return;
+    end
+    stack_mem[w][level] = stack_mem[w][level] ^ {mask[47:3], 3'b000};
+    stack_bad[w][level] = stack_bad[w][level] ^ (^mask[48:3]);
+  endtask
+
+  function automatic int bad_entries(int w);
+    int n;
+    n = 0;
+    for (int k = 0; k < stack_depth[w]; k++)
+      if (stack_bad[w][k])
+        n++;
+    return n;
+  endfunction
+
+  task automatic lose_stack(int w);
+    if (!stack_lost[w])
+      parity_unsure += bad_entries(w);
+    stack_lost[w] = 1'b1;
+  endtask
+
   task automatic add_candidate(bit [41:0] line, int slot, bit [3:0] depths, bit [31:0] origins, bit [41:0] source);
     context_t c;
     reason_t  r;
@@ -571,20 +620,25 @@ module ipf_model #(
           else
             for (int w = 0; w < 32; w++)
               if (ctx.origins[w])
-                stack_lost[w] = 1'b1;
+                lose_stack(w);
         end
         KIND_RETURN: begin
           if (exact && !stack_lost[origin]) begin
             if (stack_depth[origin] > 0) begin
               stack_depth[origin]--;
               back = stack_mem[origin][stack_depth[origin]];
-              log_event(back[47:6], $sformatf("popped by %h for wave %0d", line, origin));
-              add_candidate(back[47:6], int'(back[5:3]), next_depths, ctx.origins, line);
+              if (stack_bad[origin][stack_depth[origin]]) begin
+                tally.parity++;
+                log_event(back[47:6], $sformatf("popped by %h for wave %0d, parity failed", line, origin));
+              end else begin
+                log_event(back[47:6], $sformatf("popped by %h for wave %0d", line, origin));
+                add_candidate(back[47:6], int'(back[5:3]), next_depths, ctx.origins, line);
+              end
             end
           end else begin
             for (int w = 0; w < 32; w++)
               if (ctx.origins[w]) begin
-                stack_lost[w] = 1'b1;
+                lose_stack(w);
                 if (next_depths != 0)
                   wild_origins[w] = 1'b1;
               end
@@ -1002,8 +1056,10 @@ module ipf_model #(
     end else if (a == REG_DEMAND_RETRIES) begin
       check_growing("DEMAND_RETRIES", a, value, 64'h7FFFFFFF);
     end else if (a == REG_STACK_PARITY) begin
-      if (value != 0)
-        fail($sformatf("STACK_PARITY_ERRORS read %h, expected zero", value));
+      if (parity_unsure > 0)
+        check_growing("STACK_PARITY_ERRORS", a, value, tally.parity + parity_unsure);
+      else
+        check_counter("STACK_PARITY_ERRORS", a, value, earlier.parity - 2, tally.parity);
     end else if (a >= REG_WAVE_BASE && a < REG_ORT_BASE) begin
       index = int'((a - REG_WAVE_BASE) >> 3);
       check_wave(index, a[2], value, s);
diff --git a/tb/ipf_tb.sv b/tb/ipf_tb.sv
index 8f64a86..61aa42c 100644
--- a/tb/ipf_tb.sv
+++ b/tb/ipf_tb.sv
@@ -666,6 +666,9 @@ module ipf_tb;
     read_counter(REG_REDIRECTS_DROPPED, value);
     if (value != model.tally.dropped_redirects)
       bench_fail($sformatf("%s: REDIRECTS_DROPPED %0d, expected %0d", where, value, model.tally.dropped_redirects));
+    read_counter(REG_STACK_PARITY, value);
+    if (model.parity_unsure == 0 && value != model.tally.parity)
+      bench_fail($sformatf("%s: STACK_PARITY_ERRORS %0d, expected %0d", where, value, model.tally.parity));
     reg_read(REG_STATUS, word);
     if (word[12:8] != 0)
       bench_fail($sformatf("%s: STATUS shows %0d valid ORT entries at rest", where, word[12:8]));
@@ -1440,9 +1443,341 @@ module ipf_tb;
     expected = '{probe, line, other};
     step_expect("return into slot 3 of an evicted line", 26, probe, expected);
 
+    test_parity();
     check_at_rest("scan");
   endtask
 
+  // RETURN STACK PARITY
+  // Stack word {wave, level} holds a wave's entries in push order until
+  // its first pop or overflow, so the cases use waves 13 to 19, whose
+  // stacks no earlier case of the scan run moves. Flips go through the
+  // macro model while the block is quiet.
+  localparam bit [63:0] FLIP_ADDRESS = 64'h0000_0000_0010_0000;   // pc bit 20, line bit 14
+  localparam bit [63:0] FLIP_PARITY  = 64'h0001_0000_0000_0000;   // bit 48
+  localparam bit [63:0] FLIP_TWO     = 64'h0000_0000_0030_0000;   // pc bits 20 and 21
+  localparam bit [63:0] FLIP_SPARE   = 64'h8000_0000_0000_0007;   // bits 63 and [2:0]
+  localparam bit [63:0] FLIP_THREE   = 64'h0000_0000_0070_0000;   // pc bits 20 to 22
+
+  task automatic flip_stack_word(int wave, int level, bit [63:0] mask);
+    ipf_fault_pkg::stack_flip_address = 8'(8 * wave + level);
+    ipf_fault_pkg::stack_flip_mask = mask;
+    ipf_fault_pkg::stack_flips++;
+    tick(2);
+    model.corrupt_entry(wave, level, mask);
+  endtask
+
+  function automatic bit [41:0] flipped_line(bit [41:0] line, bit [63:0] mask);
+    bit [47:0] pc;
+    pc = pc_of(line, 0) ^ mask[47:0];
+    return pc[47:6];
+  endfunction
+
+  task automatic expect_parity_count(string what, longint expected);
+    longint value;
+    read_counter(REG_STACK_PARITY, value);
+    if (value != expected)
+      bench_fail($sformatf("%s: STACK_PARITY_ERRORS %0d, expected %0d", what, value, expected));
+    if (model.tally.parity != expected)
+      bench_fail($sformatf("%s: model counts %0d parity failures, expected %0d", what, model.tally.parity, expected));
+  endtask
+
+  task automatic push_calls(string what, int wave, int count, int set, ref bit [41:0] calls [9]);
+    bit [41:0] target;
+    bit [41:0] expected [$];
+    for (int i = 0; i < count; i++) begin
+      target = fresh_line(2, set + i);
+      calls[i] = call_line(0, set + i, target);
+      expected = '{calls[i], target};
+      step_expect($sformatf("%s, push %0d", what, i), wave, calls[i], expected);
+    end
+  endtask
+
+  task automatic pop_expect(string what, int wave, int set, bit [41:0] predicted);
+    bit [41:0] line;
+    bit [41:0] expected [$];
+    line = return_line(1, set);
+    expected = '{line};
+    if (predicted != '1)
+      expected.push_back(predicted);
+    step_expect(what, wave, line, expected);
+  endtask
+
+  function automatic bit [41:0] push_line(int set, bit [41:0] target);
+    return call_line(0, set, target);
+  endfunction
+
+  // Two scanned lines of one wave, gap cycles apart: the taken target and
+  // the fall-through of a branch, filled back to back for a gap of 1.
+  task automatic back_to_back(string what, int wave, bit [41:0] line, bit [41:0] first, bit [41:0] second, bit [41:0] expected [$], int gap = 1);
+    int     req_from;
+    int     fill_from;
+    longint apart;
+    hold(first);
+    hold(second);
+    req_from = model.req_log_line.size();
+    fill_from = model.fill_log_line.size();
+    fetch(wave, pc_of(line, 0));
+    wait_until_sent(first);
+    wait_until_sent(second);
+    tick(10);
+    release_line(first);
+    tick(gap);
+    release_line(second);
+    drain(what);
+    expect_requests(what, req_from, expected);
+    apart = fill_cycle(fill_from, second) - fill_cycle(fill_from, first);
+    if (apart != gap)
+      bench_fail($sformatf("%s: the two fills were %0d cycles apart, expected %0d", what, apart, gap));
+  endtask
+
+  task automatic test_parity();
+    bit [41:0] calls [9];
+    bit [41:0] line;
+    bit [41:0] target;
+    bit [41:0] other;
+    bit [41:0] expected [$];
+    longint    base;
+    int        req_from;
+    int        fill_from;
+    set_ctrl(1'b1, 1'b1, 2, 12);
+    read_counter(REG_STACK_PARITY, base);
+    if (base != model.tally.parity)
+      bench_fail($sformatf("parity: STACK_PARITY_ERRORS %0d before the cases, expected %0d", base, model.tally.parity));
+
+    // a flipped address bit in the second entry: the entry above pops
+    // normally, the flipped one gives no candidate and no request for
+    // either address, and the oldest entry still pairs with its call
+    begin_case("parity: flipped address bit");
+    push_calls("parity address", 14, 3, 10, calls);
+    flip_stack_word(14, 1, FLIP_ADDRESS);
+    pop_expect("parity address, pop of the top", 14, 10, calls[2] + 42'd1);
+    expect_parity_count("parity address, top popped", base);
+    pop_expect("parity address, pop of the flipped entry", 14, 11, '1);
+    if (requests_of(0, flipped_line(calls[1] + 42'd1, FLIP_ADDRESS)) != 0)
+      bench_fail("parity address: the flipped return address was requested");
+    expect_parity_count("parity address, flipped entry popped", base + 1);
+    pop_expect("parity address, pop of the oldest", 14, 12, calls[0] + 42'd1);
+    pop_expect("parity address, pop of the empty stack", 14, 13, '1);
+    expect_parity_count("parity address, stack empty", base + 1);
+
+    // the counter is read-only
+    reg_write_word(REG_STACK_PARITY, 32'h0);
+    reg_write_word(REG_STACK_PARITY, 32'hFFFF_FFFF);
+    expect_parity_count("parity counter after writes", base + 1);
+
+    // a flipped parity bit alone, with the address intact
+    begin_case("parity: flipped parity bit");
+    push_calls("parity bit", 13, 2, 14, calls);
+    flip_stack_word(13, 0, FLIP_PARITY);
+    pop_expect("parity bit, pop of the top", 13, 14, calls[1] + 42'd1);
+    pop_expect("parity bit, pop of the flipped entry", 13, 15, '1);
+    expect_parity_count("parity bit", base + 2);
+
+    // the flipped entry stays in the top flip-flops of the empty stack,
+    // and a pop of the empty stack must not check it
+    pop_expect("parity bit, pop of the empty stack", 13, 16, '1);
+    expect_parity_count("parity bit, stack empty", base + 2);
+
+    // The flipped entry is popped in the cycle after the pop that reads
+    // it from the macro, so its check is made on the macro output. Two
+    // returns are filled back to back as in the back-to-back stack case.
+    begin_case("parity: flipped entry popped in its refill cycle");
+    push_calls("parity refill", 15, 3, 20, calls);
+    flip_stack_word(15, 1, FLIP_ADDRESS);
+    line = fresh_line(0, 24);
+    target = fresh_line(2, 24);
+    mem_override[line] = line_with(line, 0, ins_branch(line, 0, pc_of(target, 0)));
+    mem_override[target] = line_with(target, 0, ins_return());
+    mem_override[line + 42'd1] = line_with(line + 42'd1, 0, ins_return());
+    expected = '{line, target, line + 42'd1, calls[2] + 42'd1};
+    back_to_back("parity refill", 15, line, target, line + 42'd1, expected);
+    expect_parity_count("parity refill", base + 3);
+    pop_expect("parity refill, pop of the oldest", 15, 25, calls[0] + 42'd1);
+
+    // an entry that is read from the macro into the top but never popped,
+    // and one that sits below it, are never checked
+    begin_case("parity: flipped entries never popped");
+    push_calls("parity unread", 16, 3, 30, calls);
+    flip_stack_word(16, 0, FLIP_ADDRESS);
+    flip_stack_word(16, 1, FLIP_PARITY);
+    pop_expect("parity unread, pop of the top", 16, 30, calls[2] + 42'd1);
+    expect_parity_count("parity unread", base + 3);
+
+    // the oldest entry, flipped, is dropped by a push onto a full stack
+    begin_case("parity: flipped entry dropped by overflow");
+    push_calls("parity overflow", 17, 8, 40, calls);
+    flip_stack_word(17, 0, FLIP_ADDRESS);
+    target = fresh_line(2, 48);
+    calls[8] = call_line(0, 48, target);
+    expected = '{calls[8], target};
+    step_expect("parity overflow, push 8", 17, calls[8], expected);
+    for (int j = 0; j < 9; j++)
+      pop_expect($sformatf("parity overflow, pop %0d", j), 17, 50 + j, (j < 8) ? calls[8-j] + 42'd1 : '1);
+    expect_parity_count("parity overflow", base + 3);
+
+    // two flipped address bits keep the parity even and go unseen, and
+    // flips outside bits [48:3] change nothing
+    begin_case("parity: even flip and spare bits");
+    push_calls("parity even", 18, 3, 60, calls);
+    flip_stack_word(18, 1, FLIP_TWO);
+    flip_stack_word(18, 0, FLIP_SPARE);
+    pop_expect("parity even, pop of the top", 18, 60, calls[2] + 42'd1);
+    pop_expect("parity even, pop of the doubly flipped entry", 18, 61, flipped_line(calls[1] + 42'd1, FLIP_TWO));
+    pop_expect("parity even, pop of the entry with spare bits flipped", 18, 62, calls[0] + 42'd1);
+    expect_parity_count("parity even", base + 3);
+
+    // A flipped entry refilled into the top and spilled back by a push,
+    // twice, keeps its stored parity and fails when it is finally popped.
+    begin_case("parity: flipped entry written back twice");
+    push_calls("parity write-back", 19, 3, 70, calls);
+    flip_stack_word(19, 1, FLIP_THREE);
+    pop_expect("parity write-back, pop of the top", 19, 70, calls[2] + 42'd1);
+    for (int round = 0; round < 2; round++) begin
+      target = fresh_line(2, 71 + round);
+      line = push_line(71 + round, target);
+      expected = '{line, target};
+      step_expect($sformatf("parity write-back, push %0d over the flipped entry", round), 19, line, expected);
+      pop_expect($sformatf("parity write-back, pop %0d of the push", round), 19, 73 + round, line + 42'd1);
+    end
+    expect_parity_count("parity write-back, before the flipped entry", base + 3);
+    pop_expect("parity write-back, pop of the flipped entry", 19, 75, '1);
+    expect_parity_count("parity write-back", base + 4);
+    pop_expect("parity write-back, pop of the oldest", 19, 76, calls[0] + 42'd1);
+
+    // A push in the cycle in which a pop's refill arrives spills the
+    // refilled entry from the macro output, with the parity read with it.
+    begin_case("parity: flipped entry spilled in its refill cycle");
+    push_calls("parity refill spill", 30, 3, 80, calls);
+    flip_stack_word(30, 1, FLIP_ADDRESS);
+    line = fresh_line(0, 84);
+    target = fresh_line(2, 84);
+    other = fresh_line(3, 84);
+    mem_override[line] = line_with(line, 0, ins_branch(line, 0, pc_of(target, 0)));
+    mem_override[target] = line_with(target, 0, ins_return());
+    mem_override[line + 42'd1] = line_with(line + 42'd1, 7, ins_call(line + 42'd1, 7, pc_of(other, 0)));
+    expected = '{line, target, line + 42'd1, calls[2] + 42'd1, other};
+    back_to_back("parity refill spill", 30, line, target, line + 42'd1, expected);
+    pop_expect("parity refill spill, pop of the call", 30, 85, line + 42'd2);
+    pop_expect("parity refill spill, pop of the flipped entry", 30, 86, '1);
+    expect_parity_count("parity refill spill", base + 5);
+    pop_expect("parity refill spill, pop of the oldest", 30, 87, calls[0] + 42'd1);
+
+    // reset clears the counter and empties the stacks, so flipped words
+    // from before it are not reached again until a push rewrites them
+    begin_case("parity: counter and stacks after reset");
+    reset_block(4);
+    expect_parity_count("parity after reset", 0);
+    pop_expect("parity after reset, pop of an empty stack", 14, 90, '1);
+    push_calls("parity after reset", 14, 2, 91, calls);
+    pop_expect("parity after reset, pop of the top", 14, 93, calls[1] + 42'd1);
+    pop_expect("parity after reset, pop of a rewritten word", 14, 94, calls[0] + 42'd1);
+    expect_parity_count("parity after reset, stack empty", 0);
+
+    // two waves pop flipped entries in consecutive cycles
+    begin_case("parity: failing pops of two waves back to back");
+    push_calls("parity two waves, wave 1", 1, 2, 100, calls);
+    flip_stack_word(1, 0, FLIP_ADDRESS);
+    pop_expect("parity two waves, wave 1 top", 1, 102, calls[1] + 42'd1);
+    push_calls("parity two waves, wave 2", 2, 2, 103, calls);
+    flip_stack_word(2, 0, FLIP_PARITY);
+    pop_expect("parity two waves, wave 2 top", 2, 105, calls[1] + 42'd1);
+    line = return_line(1, 106);
+    other = return_line(3, 107);
+    hold(line);
+    hold(other);
+    req_from = model.req_log_line.size();
+    fill_from = model.fill_log_line.size();
+    redirect(1, pc_of(line, 0));
+    redirect(2, pc_of(other, 0));
+    wait_until_sent(line);
+    wait_until_sent(other);
+    tick(10);
+    release_line(line);
+    tick();
+    release_line(other);
+    drain("parity two waves");
+    expected = '{line, other};
+    expect_requests("parity two waves", req_from, expected);
+    if (fill_cycle(fill_from, other) - fill_cycle(fill_from, line) != 1)
+      bench_fail("parity two waves: the two fills were not in consecutive cycles");
+    expect_parity_count("parity two waves", 2);
+
+    // With PREFETCH_EN at 0 a failing pop is still counted. The model
+    // cannot follow stacks then, so the register is checked on its own.
+    begin_case("parity: failing pop with PREFETCH_EN 0");
+    push_calls("parity prefetch off", 3, 2, 110, calls);
+    flip_stack_word(3, 0, FLIP_ADDRESS);
+    pop_expect("parity prefetch off, pop of the top", 3, 112, calls[1] + 42'd1);
+    set_ctrl(1'b1, 1'b0, 2, 12);
+    line = return_line(1, 113);
+    expected = '{line};
+    step_expect("parity prefetch off, pop of the flipped entry", 3, line, expected);
+    set_ctrl(1'b1, 1'b1, 2, 12);
+    read_counter(REG_STACK_PARITY, base);
+    if (base != 3)
+      bench_fail($sformatf("parity prefetch off: STACK_PARITY_ERRORS %0d, expected 3", base));
+
+    // reset clears the counter
+    begin_case("parity: counter after reset");
+    reset_block(4);
+    expect_parity_count("parity after reset", 0);
+
+    // A call in slot 7 pushes the next line's address with a parity made
+    // from the line's own and its run of trailing ones. The call lines
+    // end in runs of every length, with a zero above the run's zero, and
+    // the last is all ones and wraps to line 0. A second call spills each
+    // entry, so that its pop checks the parity read back from the macro.
+    begin_case("parity: next line's parity across every carry");
+    for (int run = 0; run <= 42; run++) begin
+      line = carry_line(run);
+      target = line ^ 42'h800_0000;   // within a call's reach
+      mem_override[line] = line_with(line, 7, ins_call(line, 7, pc_of(target, 0)));
+      expected = '{line, target};
+      step_expect($sformatf("parity carry %0d, call", run), 20, line, expected);
+      push_calls($sformatf("parity carry %0d, spill", run), 20, 1, 121, calls);
+      pop_expect($sformatf("parity carry %0d, pop of the spilling call", run), 20, 122, calls[0] + 42'd1);
+      pop_expect($sformatf("parity carry %0d, pop of the carried entry", run), 20, 123, line + 42'd1);
+    end
+    expect_parity_count("parity carry", 0);
+
+    // The flipped entry is popped two cycles after the pop that reads it
+    // from the macro, so the pop takes the check that ends that cycle,
+    // before the wave's flag holds it. The returns are filled two cycles
+    // apart, and the bench fails if the fills do not land so.
+    begin_case("parity: flipped entry popped in the cycle after its refill");
+    push_calls("parity after refill", 21, 3, 26, calls);
+    flip_stack_word(21, 1, FLIP_ADDRESS);
+    line = fresh_line(0, 29);
+    target = fresh_line(2, 29);
+    mem_override[line] = line_with(line, 0, ins_branch(line, 0, pc_of(target, 0)));
+    mem_override[target] = line_with(target, 0, ins_return());
+    mem_override[line + 42'd1] = line_with(line + 42'd1, 0, ins_return());
+    expected = '{line, target, line + 42'd1, calls[2] + 42'd1};
+    req_from = model.req_log_line.size();
+    back_to_back("parity after refill", 21, line, target, line + 42'd1, expected, 2);
+    if (requests_of(req_from, flipped_line(calls[1] + 42'd1, FLIP_ADDRESS)) != 0)
+      bench_fail("parity after refill: the flipped return address was requested");
+    expect_parity_count("parity after refill", 1);
+
+    // depth 1 left, holding the oldest entry
+    pop_expect("parity after refill, pop of the oldest", 21, 30, calls[0] + 42'd1);
+    pop_expect("parity after refill, pop of the empty stack", 21, 31, '1);
+    expect_parity_count("parity after refill, stack empty", 1);
+  endtask
+
+  // bits [run-1:0] set and the two above them clear, on a pattern that
+  // keeps the lines apart from those of fresh_line
+  function automatic bit [41:0] carry_line(int run);
+    bit [41:0] line;
+    line = 42'h2A5_5A5A_5A5A ^ (42'(run) << 36);
+    for (int k = 0; k < 42; k++)
+      if (k < run)
+        line[k] = 1'b1;
+      else if (k < run + 2)
+        line[k] = 1'b0;
+    return line;
+  endfunction
+
   // MERGES, HOLDS AND BACK-TO-BACK FILLS
 
   // Up to five hits with line_ready low fill the line output queue, so that
@@ -2162,6 +2497,7 @@ module ipf_tb;
     expect_reg(REG_CTRL, 32'hCB, "CTRL after reset");
     for (int a = REG_LINES_SCANNED; a <= REG_DEMAND_RETRIES; a += 4)
       expect_reg(16'(a), 32'h0, "counter after reset");
+    expect_reg(REG_STACK_PARITY, 32'h0, "STACK_PARITY_ERRORS after reset");
     reg_write_word(REG_CTRL, 32'h0000_00A7);
     expect_reg(REG_CTRL, 32'hA7, "CTRL written during the walk");
     reg_write_word(REG_CTRL, 32'h0000_00CB);
@@ -2928,6 +3264,7 @@ module ipf_tb;
       "redirect":   test_redirect();
       "ort":        test_ort();
       "scan":       test_scan();
+      "parity":     test_parity();
       "regs":       test_regs();
       "invalidate": test_invalidate();
       "stall":      test_stall();
