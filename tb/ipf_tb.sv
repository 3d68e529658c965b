module ipf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ipf_model_pkg::*;

  // The bench cannot read the parameter of the design, so it states the
  // value that is built. Every 5-bit wave number is present at 32.
  localparam int NUM_WAVES = 32;

  // CLOCK AND RESET
  real  period_ns;
  logic clk;
  logic rst_n;

  // PORTS
  logic         fill_valid;
  wire          fill_ready;
  logic [3:0]   fill_id;
  logic [511:0] fill_data;
  wire          req_valid;
  logic         req_ready;
  wire  [3:0]   req_id;
  wire  [41:0]  req_addr;
  logic         redir_valid;
  wire          redir_ready;
  logic [4:0]   redir_wave;
  logic [47:0]  redir_pc;
  wire          line_valid;
  logic         line_ready;
  wire  [4:0]   line_wave;
  wire          line_epoch;
  wire  [41:0]  line_addr;
  wire  [511:0] line_data;
  logic         reg_req;
  wire          reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  ipf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_id     (fill_id),
    .fill_data   (fill_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_id      (req_id),
    .req_addr    (req_addr),
    .redir_valid (redir_valid),
    .redir_ready (redir_ready),
    .redir_wave  (redir_wave),
    .redir_pc    (redir_pc),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_wave   (line_wave),
    .line_epoch  (line_epoch),
    .line_addr   (line_addr),
    .line_data   (line_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  ipf_model #(.NUM_WAVES(NUM_WAVES)) model (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_id     (fill_id),
    .fill_data   (fill_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_id      (req_id),
    .req_addr    (req_addr),
    .redir_valid (redir_valid),
    .redir_ready (redir_ready),
    .redir_wave  (redir_wave),
    .redir_pc    (redir_pc),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_wave   (line_wave),
    .line_epoch  (line_epoch),
    .line_addr   (line_addr),
    .line_data   (line_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  // BENCH STATE
  string  test_name;
  int     seed;
  int     bench_errors;
  longint cycle_limit;
  bit     finished;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR cycle %0d: %s", model.cycle, text);
  endfunction

  // RANDOM NUMBERS
  // One stream for each driver, so that the order in which the simulator
  // runs their processes does not change what they draw.
  localparam int RNG_TEST = 0;
  localparam int RNG_CACHE = 1;
  localparam int RNG_SEQ = 2;
  localparam int RNG_IB = 3;
  localparam int RNG_STRAY = 4;
  bit [63:0] rng_state [5];

  function automatic bit [63:0] rng(int stream);
    rng_state[stream] = rng_state[stream] + 64'h9E3779B97F4A7C15;
    return mix64(rng_state[stream]);
  endfunction

  function automatic int pick(int stream, int n);
    if (n <= 1)
      return 0;
    return int'(rng(stream) % 64'(n));
  endfunction

  function automatic bit chance(int stream, int percent);
    return pick(stream, 100) < percent;
  endfunction

  // MEMORY BEHIND THE CACHE
  // Line content is a function of the line address and a generation that
  // moves at every reset and invalidate, so that a stale line shows up as
  // different data. Lines in the random region carry a controllable mix of
  // transfers; other lines are quiet unless a test writes them.
  bit [511:0]  mem_override [bit [41:0]];
  int unsigned mem_gen;
  bit [41:0]   random_base;
  int          random_lines;
  int          mix_other;
  int          mix_jump;
  int          mix_branch;
  int          mix_call;
  int          mix_return;
  int          mix_indirect;
  int          target_span;

  function automatic bit [63:0] quiet_slot(bit [41:0] line, int k, int unsigned gen);
    bit [63:0] h;
    h = mix64({22'd0, line} ^ (64'(gen) << 44) ^ (64'(k) << 56));
    return {OP_INDIRECT, h[58:0]};
  endfunction

  function automatic bit [511:0] quiet_line(bit [41:0] line, int unsigned gen);
    bit [511:0] data;
    for (int k = 0; k < 8; k++)
      data[64*k +: 64] = quiet_slot(line, k, gen);
    return data;
  endfunction

  function automatic bit [511:0] mixed_line(bit [41:0] line, int unsigned gen);
    bit [511:0] data;
    bit [63:0]  h;
    bit [63:0]  g;
    int         total;
    int         r;
    bit [41:0]  target_line;
    bit [47:0]  target;
    total = mix_other + mix_jump + mix_branch + mix_call + mix_return + mix_indirect;
    for (int k = 0; k < 8; k++) begin
      h = mix64({22'd0, line} ^ (64'(gen) << 44) ^ (64'(k) << 56) ^ 64'h5A5A);
      g = mix64(h);
      r = int'(h % 64'(total));
      target_line = line + 42'(int'(g[15:0] % 16'(2 * target_span + 1)) - target_span);
      target = {target_line, g[18:16], 3'b000};
      if (r < mix_other)
        data[64*k +: 64] = make_other(g);
      else if (r < mix_other + mix_jump)
        data[64*k +: 64] = make_transfer(OP_JUMP, slot_pc(line, k), target, g[58:32]);
      else if (r < mix_other + mix_jump + mix_branch)
        data[64*k +: 64] = make_transfer(OP_BRANCH, slot_pc(line, k), target, g[58:32]);
      else if (r < mix_other + mix_jump + mix_branch + mix_call)
        data[64*k +: 64] = make_transfer(OP_CALL, slot_pc(line, k), target, g[58:32]);
      else if (r < mix_other + mix_jump + mix_branch + mix_call + mix_return)
        data[64*k +: 64] = {OP_RETURN, g[58:0]};
      else
        data[64*k +: 64] = {OP_INDIRECT, g[58:0]};
    end
    return data;
  endfunction

  function automatic bit in_random_region(bit [41:0] line);
    return line >= random_base && line < random_base + 42'(random_lines);
  endfunction

  function automatic bit [511:0] mem_line(bit [41:0] line, int unsigned gen);
    if (mem_override.exists(line))
      return mem_override[line];
    if (in_random_region(line))
      return mixed_line(line, gen);
    return quiet_line(line, gen);
  endfunction

  // LINE BUILDERS
  bit [32:0] next_tag;

  function automatic bit [41:0] fresh_line(int bank, int set);
    bit [41:0] line;
    line = {next_tag, 7'(set), 2'(bank)};
    next_tag++;
    return line;
  endfunction

  function automatic bit [47:0] pc_of(bit [41:0] line, int slot);
    return slot_pc(line, slot);
  endfunction

  function automatic bit [63:0] other_slot(bit [41:0] line, int k);
    return make_other(mix64({22'd0, line} ^ (64'(k) << 50) ^ 64'h0123));
  endfunction

  // a line of class-other slots, with one instruction in slot k
  function automatic bit [511:0] line_with(bit [41:0] line, int k, bit [63:0] ins);
    bit [511:0] data;
    for (int i = 0; i < 8; i++)
      data[64*i +: 64] = other_slot(line, i);
    if (k >= 0)
      data[64*k +: 64] = ins;
    return data;
  endfunction

  function automatic bit [63:0] ins_jump(bit [41:0] line, int k, bit [47:0] target);
    return make_transfer(OP_JUMP, slot_pc(line, k), target, 27'h12345);
  endfunction

  function automatic bit [63:0] ins_branch(bit [41:0] line, int k, bit [47:0] target);
    return make_transfer(OP_BRANCH, slot_pc(line, k), target, 27'h2468A);
  endfunction

  function automatic bit [63:0] ins_call(bit [41:0] line, int k, bit [47:0] target);
    return make_transfer(OP_CALL, slot_pc(line, k), target, 27'h13579);
  endfunction

  function automatic bit [63:0] ins_return();
    return {OP_RETURN, 59'h0ABCDEF};
  endfunction

  function automatic bit [63:0] ins_indirect();
    return {OP_INDIRECT, 59'h0FEDCBA};
  endfunction

  // CACHE
  typedef struct {
    bit [3:0]    id;
    bit [41:0]   line;
    longint      due;
    int unsigned gen;
  } cache_item_t;

  typedef struct {
    bit [3:0]   id;
    bit [511:0] data;
  } stray_t;

  cache_item_t cache_pending [$];
  stray_t      stray_fills [$];
  bit          cache_hold_line [bit [41:0]];
  bit          cache_hold_all;
  bit          cache_in_order;
  int          cache_delay_min;
  int          cache_delay_max;
  int          fill_gap_percent;
  int          req_ready_percent;
  bit          cache_flush;
  bit          stray_showing;
  longint      fill_stalled_cycles;
  longint      cache_cycle;

  always @(posedge clk) begin
    cache_item_t item;
    int          chosen;
    int          eligible [$];
    bit          gap;
    int          draw;

    cache_cycle++;
    gap = chance(RNG_CACHE, fill_gap_percent);
    draw = pick(RNG_CACHE, 1 << 30);
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      item.id = req_id;
      item.line = req_addr;
      item.due = cache_cycle + longint'(cache_delay_min + pick(RNG_CACHE, cache_delay_max - cache_delay_min + 1));
      item.gen = mem_gen;
      cache_pending.push_back(item);
    end
    if (fill_valid === 1'b1 && fill_ready !== 1'b1)
      fill_stalled_cycles++;
    if (fill_valid === 1'b1 && fill_ready === 1'b1)
      stray_showing <= 1'b0;

    req_ready <= chance(RNG_CACHE, req_ready_percent);

    if (cache_flush) begin
      cache_pending.delete();
      fill_valid <= 1'b0;
      stray_showing <= 1'b0;
    end else if (!(fill_valid === 1'b1 && fill_ready !== 1'b1)) begin
      eligible.delete();
      if (!cache_hold_all)
        for (int i = 0; i < cache_pending.size(); i++)
          if (cache_pending[i].due <= cache_cycle && !cache_hold_line.exists(cache_pending[i].line))
            eligible.push_back(i);
      if (stray_fills.size() > 0) begin
        fill_valid <= 1'b1;
        fill_id <= stray_fills[0].id;
        fill_data <= stray_fills[0].data;
        stray_fills.pop_front();
        stray_showing <= 1'b1;
      end else if (eligible.size() > 0 && !gap) begin
        chosen = cache_in_order ? eligible[0] : eligible[draw % eligible.size()];
        fill_valid <= 1'b1;
        fill_id <= cache_pending[chosen].id;
        fill_data <= mem_line(cache_pending[chosen].line, cache_pending[chosen].gen);
        cache_pending.delete(chosen);
      end else
        fill_valid <= 1'b0;
    end
  end

  // SEQUENCER
  typedef struct {
    bit [4:0]  wave;
    bit [47:0] pc;
  } redirect_t;

  redirect_t seq_queue [$];
  int        seq_gap_percent;
  bit        seq_flush;
  longint    redirects_accepted;

  always @(posedge clk) begin
    bit seq_gap;
    seq_gap = chance(RNG_SEQ, seq_gap_percent);
    if (redir_valid === 1'b1 && redir_ready === 1'b1)
      redirects_accepted++;
    if (seq_flush)
      redir_valid <= 1'b0;
    else if (!(redir_valid === 1'b1 && redir_ready !== 1'b1)) begin
      if (seq_queue.size() > 0 && !seq_gap) begin
        redir_valid <= 1'b1;
        redir_wave <= seq_queue[0].wave;
        redir_pc <= seq_queue[0].pc;
        seq_queue.pop_front();
      end else
        redir_valid <= 1'b0;
    end
  end

  // INSTRUCTION BUFFER
  // Keeps each wave's epoch by the rule of the interface and drops stale
  // lines, independently of the reference model.
  bit     ib_epoch [32];
  int     ib_ready_percent;
  longint ib_fresh;
  longint ib_stale;
  bit     ib_flush;
  bit [41:0] ib_last_addr [32];

  always @(posedge clk) begin
    int w;
    if (ib_flush) begin
      for (int i = 0; i < 32; i++) begin
        ib_epoch[i] = 1'b0;
        ib_last_addr[i] = '1;
      end
      ib_fresh = 0;
      ib_stale = 0;
    end else if (rst_n === 1'b1) begin
      if (redir_valid === 1'b1 && redir_ready === 1'b1 && int'(redir_wave) < 32) begin
        w = int'(redir_wave);
        if (line_valid === 1'b1 && line_wave == redir_wave)
          ib_epoch[w] = ~line_epoch;
        else
          ib_epoch[w] = ~ib_epoch[w];
      end
      if (line_valid === 1'b1 && line_ready === 1'b1) begin
        w = int'(line_wave);
        if (line_epoch == ib_epoch[w]) begin
          ib_fresh++;
          ib_last_addr[w] = line_addr;
        end else
          ib_stale++;
      end
    end
    line_ready <= chance(RNG_IB, ib_ready_percent);
  end

  // REGISTER PORT
  // Driven at the falling edge; the acknowledge is taken from the model,
  // which samples the port at the rising edge.
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    longint acks;
    int     waited;
    acks = model.ack_count;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (model.ack_count == acks && waited < 400);
    if (model.ack_count == acks)
      bench_fail($sformatf("no acknowledge for register %h", addr));
    rdata = model.last_rdata;
    reg_req = 1'b0;
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_write_word(input bit [15:0] addr, input bit [31:0] wdata);
    bit [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(input bit [15:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value != expected)
      bench_fail($sformatf("%s: register %h read %h, expected %h", what, addr, value, expected));
  endtask

  task automatic read_counter(input bit [15:0] addr, output longint value);
    bit [31:0] word;
    reg_read(addr, word);
    value = longint'(word);
  endtask

  task automatic set_ctrl(input bit enable, input bit prefetch, input int lookahead, input int share);
    reg_write_word(REG_CTRL, {24'd0, 4'(share), 2'(lookahead), prefetch, enable});
  endtask

  // DRIVER SETTINGS
  task automatic calm_drivers();
    cache_hold_all = 1'b0;
    cache_hold_line.delete();
    cache_in_order = 1'b1;
    cache_delay_min = 2;
    cache_delay_max = 6;
    fill_gap_percent = 0;
    req_ready_percent = 100;
    seq_gap_percent = 0;
    ib_ready_percent = 100;
  endtask

  // RESET
  task automatic flush_drivers();
    seq_queue.delete();
    stray_fills.delete();
    cache_flush = 1'b1;
    seq_flush = 1'b1;
    ib_flush = 1'b1;
    tick();
    cache_flush = 1'b0;
    seq_flush = 1'b0;
    ib_flush = 1'b0;
  endtask

  task automatic wait_walk();
    int waited;
    waited = 0;
    while (!(model.walk_over && model.cycle > model.release_at + 2) && waited < 400) begin
      tick();
      waited++;
    end
    if (!model.walk_over)
      bench_fail("readies never rose after reset");
  endtask

  task automatic reset_block(int edges);
    reg_req = 1'b0;
    rst_n = 1'b0;
    flush_drivers();
    mem_gen++;
    tick(edges - 1);
    rst_n = 1'b1;
    wait_walk();
  endtask

  // WAITING
  function automatic bit cache_idle();
    return cache_pending.size() == 0 && stray_fills.size() == 0 && fill_valid !== 1'b1;
  endfunction

  function automatic bit block_quiet();
    return model.pending_lines() == 0 && model.outstanding_ids() == 0 && cache_idle() &&
           seq_queue.size() == 0 && redir_valid !== 1'b1 && !model.line_shown && line_valid !== 1'b1 &&
           req_valid !== 1'b1;
  endfunction

  // Lets every redirect reach its line and every request its fill, with
  // back-pressure removed. A line that never comes is a hang.
  task automatic drain(string where, int limit = 3000);
    int waited;
    int calm;
    calm_drivers();
    waited = 0;
    calm = 0;
    while (calm < 24 && waited < limit) begin
      tick();
      waited++;
      calm = block_quiet() ? calm + 1 : 0;
    end
    if (calm < 24) begin
      bench_fail($sformatf("%s: block did not settle in %0d cycles (%0d lines awaited, %0d IDs outstanding, %0d fills held by the cache)",
                           where, limit, model.pending_lines(), model.outstanding_ids(), cache_pending.size()));
      for (int w = 0; w < NUM_WAVES; w++)
        if (model.wave_pending[w])
          $display("  wave %0d waits for line %h since cycle %0d", w, model.wave_pc[w][47:6], model.wave_redirect_at[w]);
      for (int e = 0; e < 16; e++)
        if (model.id_out[e])
          $display("  ID %0d outstanding for line %h since cycle %0d", e, model.id_line[e], model.id_sent_at[e]);
    end
  endtask

  task automatic redirect(int wave, bit [47:0] pc);
    redirect_t item;
    item.wave = 5'(wave);
    item.pc = pc;
    seq_queue.push_back(item);
  endtask

  task automatic wait_accepted();
    int waited;
    waited = 0;
    while ((seq_queue.size() > 0 || redir_valid === 1'b1) && waited < 400) begin
      tick();
      waited++;
    end
  endtask

  // redirect one wave and wait until its line has been taken
  task automatic fetch(int wave, bit [47:0] pc, int limit = 600);
    longint serial;
    int     waited;
    serial = model.wave_serial[wave];
    redirect(wave, pc);
    waited = 0;
    while ((model.wave_serial[wave] == serial || model.wave_pending[wave] ||
            (model.line_shown && int'(model.shown_wave) == wave)) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      bench_fail($sformatf("wave %0d got no line for pc %h in %0d cycles", wave, pc, limit));
  endtask

  task automatic wait_until_sent(bit [41:0] line, int limit = 200);
    int waited;
    bit found;
    waited = 0;
    found = 1'b0;
    while (!found && waited < limit) begin
      for (int e = 0; e < 16; e++)
        if (model.id_out[e] && model.id_line[e] == line)
          found = 1'b1;
      if (!found) begin
        tick();
        waited++;
      end
    end
    if (!found)
      bench_fail($sformatf("line %h was not requested", line));
  endtask

  function automatic int id_of(bit [41:0] line);
    for (int e = 0; e < 16; e++)
      if (model.id_out[e] && model.id_line[e] == line)
        return e;
    return -1;
  endfunction

  // lines requested since a point in the model's log
  function automatic int requests_of(int from, bit [41:0] line);
    int n;
    n = 0;
    for (int i = from; i < model.req_log_line.size(); i++)
      if (model.req_log_line[i] == line)
        n++;
    return n;
  endfunction

  function automatic longint request_cycle(int from, bit [41:0] line);
    for (int i = from; i < model.req_log_line.size(); i++)
      if (model.req_log_line[i] == line)
        return model.req_log_at[i];
    return -1;
  endfunction

  function automatic longint fill_cycle(int from, bit [41:0] line);
    for (int i = from; i < model.fill_log_line.size(); i++)
      if (model.fill_log_line[i] == line)
        return model.fill_log_at[i];
    return -1;
  endfunction

  // the requests since a point must be exactly the given lines, in any order
  task automatic expect_requests(string what, int from, bit [41:0] lines [$]);
    bit [41:0] seen [$];
    bit        listed;
    for (int i = from; i < model.req_log_line.size(); i++)
      seen.push_back(model.req_log_line[i]);
    foreach (lines[j]) begin
      if (requests_of(from, lines[j]) != 1)
        bench_fail($sformatf("%s: line %h requested %0d times, expected once", what, lines[j], requests_of(from, lines[j])));
    end
    foreach (seen[i]) begin
      listed = 1'b0;
      foreach (lines[j])
        if (lines[j] == seen[i])
          listed = 1'b1;
      if (!listed)
        bench_fail($sformatf("%s: line %h requested, not expected", what, seen[i]));
    end
  endtask

  // COUNTERS AT REST
  // With nothing in flight, the counters that count port transfers must
  // equal the model's counts exactly, and every ORT entry must read free.
  task automatic check_at_rest(string where);
    longint    value;
    bit [31:0] word;
    read_counter(REG_LINES_DELIVERED, value);
    if (value != model.tally.delivered)
      bench_fail($sformatf("%s: LINES_DELIVERED %0d, expected %0d", where, value, model.tally.delivered));
    read_counter(REG_REQUESTS_SENT, value);
    if (value != model.tally.sent)
      bench_fail($sformatf("%s: REQUESTS_SENT %0d, expected %0d", where, value, model.tally.sent));
    read_counter(REG_LINES_SCANNED, value);
    if (value != model.tally.scanned)
      bench_fail($sformatf("%s: LINES_SCANNED %0d, expected %0d", where, value, model.tally.scanned));
    read_counter(REG_PROTOCOL_ERRORS, value);
    if (value != model.tally.errors)
      bench_fail($sformatf("%s: PROTOCOL_ERRORS %0d, expected %0d", where, value, model.tally.errors));
    read_counter(REG_REDIRECTS_DROPPED, value);
    if (value != model.tally.dropped_redirects)
      bench_fail($sformatf("%s: REDIRECTS_DROPPED %0d, expected %0d", where, value, model.tally.dropped_redirects));
    reg_read(REG_STATUS, word);
    if (word[12:8] != 0)
      bench_fail($sformatf("%s: STATUS shows %0d valid ORT entries at rest", where, word[12:8]));
    for (int e = 0; e < 16; e++) begin
      reg_read(16'(REG_ORT_BASE + 8 * e), word);
      if (word != 0)
        bench_fail($sformatf("%s: ORT_ADDR_LO[%0d] reads %h for a free entry", where, e, word));
      reg_read(16'(REG_ORT_BASE + 8 * e + 4), word);
      if (word != 0)
        bench_fail($sformatf("%s: ORT_STATE[%0d] reads %h for a free entry", where, e, word));
      reg_read(16'(REG_WAITERS_BASE + 4 * e), word);
      if (word != 0)
        bench_fail($sformatf("%s: ORT_WAITERS[%0d] reads %h for a free entry", where, e, word));
    end
    for (int w = 0; w < NUM_WAVES; w++)
      reg_read(16'(REG_WAVE_BASE + 8 * w + 4), word);
    if (ib_fresh != model.fresh_lines || ib_stale != model.stale_lines)
      bench_fail($sformatf("%s: instruction buffer took %0d fresh and %0d stale lines, the model %0d and %0d",
                           where, ib_fresh, ib_stale, model.fresh_lines, model.stale_lines));
  endtask

  // SHARED STEPS

  task automatic begin_case(string name);
    $display("case %s (cycle %0d)", name, model.cycle);
  endtask

  task automatic preload(bit [41:0] lines [$]);
    int w;
    w = 0;
    foreach (lines[i]) begin
      redirect(w, pc_of(lines[i], 0));
      w++;
      if (w == NUM_WAVES) begin
        drain("preload");
        w = 0;
      end
    end
    drain("preload");
  endtask

  task automatic hold(bit [41:0] line);
    cache_hold_line[line] = 1'b1;
  endtask

  task automatic release_line(bit [41:0] line);
    cache_hold_line.delete(line);
  endtask

  task automatic wait_cycles_until(longint at);
    while (model.cycle < at)
      tick();
  endtask

  function automatic bit wave_busy(int w);
    if (model.wave_pending[w])
      return 1'b1;
    if (model.line_shown && int'(model.shown_wave) == w)
      return 1'b1;
    if (redir_valid === 1'b1 && int'(redir_wave) == w)
      return 1'b1;
    foreach (seq_queue[i])
      if (int'(seq_queue[i].wave) == w)
        return 1'b1;
    return 1'b0;
  endfunction

  // A fill sent while req_ready is held low cannot meet a request for the
  // same ID, so stray fills are only injected then.
  task automatic inject_stray(int id, bit [511:0] data);
    stray_t s;
    int     saved;
    int     waited;
    saved = req_ready_percent;
    req_ready_percent = 0;
    tick(3);
    if (id < 0) begin
      id = 15;
      for (int e = 15; e >= 0; e--)
        if (!model.id_out[e] && !(model.req_shown && int'(model.shown_id) == e)) begin
          id = e;
          break;
        end
    end
    s.id = 4'(id);
    s.data = data;
    stray_fills.push_back(s);
    waited = 0;
    while ((stray_fills.size() > 0 || stray_showing) && waited < 400) begin
      tick();
      waited++;
    end
    if (waited >= 400)
      bench_fail("a stray fill was never taken");
    req_ready_percent = saved;
  endtask

  function automatic bit [511:0] garbage(int salt);
    bit [511:0] data;
    for (int k = 0; k < 8; k++)
      data[64*k +: 64] = mix64(64'(salt) * 64'd77 + 64'(k) + 64'hDEAD0000);
    return data;
  endfunction

  // RANDOM TRAFFIC
  // Redirects of random waves over the random region. Half follow the
  // program from the wave's last line (next line or the target of its
  // first transfer), so that prefetched lines are used.
  function automatic bit [47:0] next_pc(int w);
    bit [41:0]  line;
    bit [511:0] data;
    int         k;
    bit [47:0]  target;
    bit        jump_away;
    bit        follow;
    bit [47:0] anywhere;
    line = model.wave_pc[w][47:6];
    jump_away = chance(RNG_TEST, 50);
    follow = chance(RNG_TEST, 70);
    anywhere = {random_base + 42'(pick(RNG_TEST, random_lines)), 6'd0};
    anywhere[5:3] = 3'(pick(RNG_TEST, 8));
    if (!in_random_region(line) || jump_away)
      return anywhere;
    data = mem_line(line, mem_gen);
    k = first_transfer(data, int'(model.wave_pc[w][5:3]));
    if (k >= 0 && follow) begin
      target = taken_target(line, k, data[64*k +: 64]);
      if (in_random_region(target[47:6]))
        return target;
    end
    if (in_random_region(line + 42'd1))
      return pc_of(line + 42'd1, 0);
    return pc_of(random_base, 0);
  endfunction

  bit [15:0] probe_addresses [$];

  task automatic build_probe_addresses();
    probe_addresses.delete();
    for (int a = 0; a <= 16'h0044; a += 4)
      probe_addresses.push_back(16'(a));
    for (int w = 0; w < 32; w++) begin
      probe_addresses.push_back(16'(REG_WAVE_BASE + 8 * w));
      probe_addresses.push_back(16'(REG_WAVE_BASE + 8 * w + 4));
    end
    for (int e = 0; e < 16; e++) begin
      probe_addresses.push_back(16'(REG_ORT_BASE + 8 * e));
      probe_addresses.push_back(16'(REG_ORT_BASE + 8 * e + 4));
      probe_addresses.push_back(16'(REG_WAITERS_BASE + 4 * e));
    end
    probe_addresses.push_back(16'h0280);
    probe_addresses.push_back(16'h0340);
    probe_addresses.push_back(16'h1000);
    probe_addresses.push_back(16'hFFFC);
  endtask

  task automatic random_traffic(int cycles, int redirect_percent, int register_percent);
    bit [31:0] word;
    int        w;
    for (int t = 0; t < cycles; t++) begin
      if (chance(RNG_TEST, redirect_percent) && seq_queue.size() < 3) begin
        w = pick(RNG_TEST, NUM_WAVES);
        redirect(w, next_pc(w));
      end
      if (chance(RNG_TEST, register_percent))
        reg_read(probe_addresses[pick(RNG_TEST, probe_addresses.size())], word);
      else
        tick();
    end
  endtask

  task automatic random_pressure();
    case (pick(RNG_TEST, 6))
      0: begin
        ib_ready_percent = 100;
        req_ready_percent = 100;
        cache_delay_min = 1;
        cache_delay_max = 8;
        fill_gap_percent = 0;
      end
      1: begin
        ib_ready_percent = 30;
        req_ready_percent = 100;
        cache_delay_min = 1;
        cache_delay_max = 20;
        fill_gap_percent = 10;
      end
      2: begin
        ib_ready_percent = 80;
        req_ready_percent = 30;
        cache_delay_min = 4;
        cache_delay_max = 60;
        fill_gap_percent = 30;
      end
      3: begin
        ib_ready_percent = 5;
        req_ready_percent = 60;
        cache_delay_min = 1;
        cache_delay_max = 4;
        fill_gap_percent = 0;
      end
      4: begin
        ib_ready_percent = 60;
        req_ready_percent = 80;
        cache_delay_min = 20;
        cache_delay_max = 120;
        fill_gap_percent = 50;
      end
      default: begin
        ib_ready_percent = 90;
        req_ready_percent = 90;
        cache_delay_min = 1;
        cache_delay_max = 3;
        fill_gap_percent = 5;
      end
    endcase
    cache_in_order = chance(RNG_TEST, 30);
    seq_gap_percent = pick(RNG_TEST, 50);
  endtask

  // WORKLOAD
  // Each burst holds twelve demand misses (roots, bank 0) at the cache,
  // starts a stream of hits in banks 1 to 3 at one redirect a cycle, then
  // releases the roots. Every root leads a chain of three prefetches in
  // bank 0 (depths 1 to 3 at LOOKAHEAD 3), and the cache answers each
  // request one cycle after it, so fills arrive one a cycle for 48 cycles.
  // Branches in the chain put their fall-through candidate in tag bank 1,
  // where the hit stream reads, so some candidates lose to the delivery read.
  localparam int WORK_ROOTS = 12;
  localparam int WORK_BURSTS = 4;

  bit [41:0] hit_lines [$];
  int        hit_next;
  int        feed_next;
  longint    delivered_at [longint];
  longint    window_cycles;
  longint    window_fills;
  longint    window_lines;
  int        latency_max;
  int        latency_min;

  task automatic feed_hits(int first_wave, int last_wave);
    int w;
    int span;
    span = last_wave - first_wave + 1;
    if (seq_queue.size() >= 2)
      return;
    for (int k = 0; k < span; k++) begin
      w = first_wave + (feed_next + k) % span;
      if (!wave_busy(w)) begin
        redirect(w, pc_of(hit_lines[hit_next % hit_lines.size()], 0));
        hit_next++;
        feed_next = (feed_next + k + 1) % span;
        return;
      end
    end
  endtask

  task automatic note_latency(int value);
    if (value > latency_max)
      latency_max = value;
    if (value < latency_min)
      latency_min = value;
  endtask

  task automatic workload_burst(int burst, bit [41:0] spare [$]);
    bit [41:0] roots [WORK_ROOTS];
    bit [41:0] chain [WORK_ROOTS][4];
    bit [41:0] pool [$];
    bit [32:0] root_tag;
    bit [32:0] chain_tag;
    int        fill_from;
    int        req_from;
    longint    start;
    longint    first_fill;
    longint    parent_fill;
    longint    child_request;
    int        fills;
    longint    lines;

    root_tag = 33'h40000 + 33'(burst * 4);
    chain_tag = root_tag + 33'd1;
    for (int i = 0; i < WORK_ROOTS; i++) begin
      roots[i] = {root_tag, 7'(i), 2'd0};
      chain[i][0] = roots[i];
      for (int d = 1; d < 4; d++)
        chain[i][d] = {chain_tag, 7'(12 + 3 * i + d - 1), 2'd0};
      for (int d = 0; d < 3; d++) begin
        if (d == 0 || (d == 1 && i % 2 == 1) || (d == 2 && i % 2 == 0)) begin
          mem_override[chain[i][d]] = line_with(chain[i][d], 0, ins_branch(chain[i][d], 0, pc_of(chain[i][d+1], 0)));
          pool.push_back(chain[i][d] + 42'd1);
        end else
          mem_override[chain[i][d]] = line_with(chain[i][d], 0, ins_jump(chain[i][d], 0, pc_of(chain[i][d+1], 0)));
      end
      mem_override[chain[i][3]] = line_with(chain[i][3], 0, ins_jump(chain[i][3], 0, pc_of(chain[i][3], 0)));
    end

    // fall-through targets must hit, and the hit stream reads them too
    preload(pool);
    hit_lines.delete();
    for (int i = 0; i < spare.size() || i < pool.size(); i++) begin
      if (i < pool.size())
        hit_lines.push_back(pool[i]);
      if (i < spare.size())
        hit_lines.push_back(spare[i]);
    end

    // roots outstanding and held
    cache_in_order = 1'b1;
    cache_delay_min = 1;
    cache_delay_max = 1;
    for (int i = 0; i < WORK_ROOTS; i++)
      hold(roots[i]);
    for (int i = 0; i < WORK_ROOTS; i++)
      redirect(i, pc_of(roots[i], 0));
    for (int i = 0; i < WORK_ROOTS; i++)
      wait_until_sent(roots[i]);

    // hit stream, then the release
    fill_from = model.fill_log_line.size();
    req_from = model.req_log_line.size();
    start = model.cycle;
    while (model.cycle < start + 40) begin
      feed_hits(WORK_ROOTS, NUM_WAVES - 1);
      delivered_at[model.cycle] = model.tally.delivered;
      tick();
    end
    for (int i = 0; i < WORK_ROOTS; i++)
      release_line(roots[i]);
    while (model.cycle < start + 40 + 90) begin
      feed_hits(WORK_ROOTS, NUM_WAVES - 1);
      delivered_at[model.cycle] = model.tally.delivered;
      tick();
    end
    drain("workload burst");

    // window of 48 cycles from the first root fill
    first_fill = -1;
    for (int i = 0; i < WORK_ROOTS; i++) begin
      longint at;
      at = fill_cycle(fill_from, roots[i]);
      if (at >= 0 && (first_fill < 0 || at < first_fill))
        first_fill = at;
    end
    if (first_fill < 0 || !delivered_at.exists(first_fill - 1) || !delivered_at.exists(first_fill + 47)) begin
      bench_fail($sformatf("workload burst %0d: no measurable window", burst));
      return;
    end
    fills = 0;
    for (int i = fill_from; i < model.fill_log_at.size(); i++)
      if (model.fill_log_at[i] >= first_fill && model.fill_log_at[i] < first_fill + 48)
        fills++;
    lines = delivered_at[first_fill + 47] - delivered_at[first_fill - 1];
    window_cycles += 48;
    window_fills += fills;
    window_lines += lines;
    $display("workload burst %0d: window from cycle %0d, %0d fills and %0d lines in 48 cycles", burst, first_fill, fills, lines);

    for (int i = 0; i < WORK_ROOTS; i++)
      for (int d = 0; d < 3; d++) begin
        parent_fill = fill_cycle(fill_from, chain[i][d]);
        child_request = request_cycle(req_from, chain[i][d+1]);
        if (parent_fill < 0 || child_request < 0)
          bench_fail($sformatf("workload burst %0d: chain %0d depth %0d line %h was not requested", burst, i, d + 1, chain[i][d+1]));
        else
          note_latency(int'(child_request - parent_fill));
      end
  endtask

  // A quiet fill whose taken candidate has a free tag bank, an ORT entry,
  // an idle request port and nothing ahead of it: req_valid in cycle 6.
  task automatic latency_probe(string what, int wave, bit exact);
    bit [41:0] first;
    bit [41:0] second;
    bit [41:0] third;
    int        fill_from;
    int        req_from;
    longint    at;
    first = fresh_line(0, 100);
    second = fresh_line(2, 101);
    third = fresh_line(3, 102);
    mem_override[first] = line_with(first, 0, ins_jump(first, 0, pc_of(second, 0)));
    mem_override[second] = line_with(second, 0, ins_jump(second, 0, pc_of(third, 0)));
    cache_delay_min = 10;
    cache_delay_max = 10;
    fill_from = model.fill_log_line.size();
    req_from = model.req_log_line.size();
    fetch(wave, pc_of(first, 0));
    drain(what);
    at = request_cycle(req_from, second) - fill_cycle(fill_from, first);
    note_latency(int'(at));
    if (exact && at != 6)
      bench_fail($sformatf("%s: demand line fill to candidate request %0d cycles, expected 6", what, at));
    at = request_cycle(req_from, third) - fill_cycle(fill_from, second);
    note_latency(int'(at));
    if (exact && at != 6)
      bench_fail($sformatf("%s: prefetched line fill to candidate request %0d cycles, expected 6", what, at));
  endtask

  task automatic test_workload();
    bit [41:0] spare [$];
    longint    lost;
    cycle_limit = 20000;
    window_cycles = 0;
    window_fills = 0;
    window_lines = 0;
    latency_max = 0;
    latency_min = 1000;
    hit_next = 0;
    feed_next = 0;
    set_ctrl(1'b1, 1'b1, 3, 12);

    for (int i = 0; i < 48; i++)
      spare.push_back({33'h3FFFF, 7'(64 + i / 2), 2'(2 + i % 2)});
    preload(spare);

    begin_case("DR-02 sustained workload with candidate collisions");
    for (int b = 0; b < WORK_BURSTS; b++)
      workload_burst(b, spare);
    read_counter(REG_CANDIDATES_DROPPED, lost);
    $display("workload: %0d candidates lost their tag bank twice to the delivery read", lost);

    latency_probe("latency probe", 0, 1'b1);
    check_at_rest("workload");

    if (window_cycles == 0)
      bench_fail("workload measured no window");
    else begin
      $display("FIGURE scan_lines_per_cycle %0.3f", real'(window_fills) / real'(window_cycles));
      $display("FIGURE delivered_lines_per_cycle %0.3f", real'(window_lines) / real'(window_cycles));
      $display("FIGURE fill_to_request_cycles %0d", latency_max);
    end
    if (latency_max > 7)
      bench_fail($sformatf("fill to request took %0d cycles, the bound is 7", latency_max));
  endtask

  // SCANNER, DEPTHS AND RETURN STACKS

  task automatic scan_case(string name, int wave, int kind);
    bit [41:0]  line;
    bit [41:0]  target;
    bit [41:0]  ignored;
    bit [511:0] data;
    bit [41:0]  expected [$];
    int         req_from;
    int         fill_from;
    longint     at;
    line = fresh_line(0, 20);
    target = fresh_line(2, 21);
    ignored = fresh_line(3, 22);
    data = line_with(line, -1, 64'd0);
    data[63:0] = ins_jump(line, 0, pc_of(ignored, 0));
    data[127:64] = ins_call(line, 1, pc_of(ignored, 0));
    data[64*6 +: 64] = ins_jump(line, 6, pc_of(ignored, 0));
    data[64*7 +: 64] = ins_branch(line, 7, pc_of(ignored, 0));
    case (kind)
      KIND_JUMP:     data[64*5 +: 64] = ins_jump(line, 5, pc_of(target, 0));
      KIND_BRANCH:   data[64*5 +: 64] = ins_branch(line, 5, pc_of(target, 0));
      KIND_CALL:     data[64*5 +: 64] = ins_call(line, 5, pc_of(target, 0));
      KIND_RETURN:   data[64*5 +: 64] = ins_return();
      KIND_INDIRECT: data[64*5 +: 64] = ins_indirect();
      default: begin
        data[64*6 +: 64] = other_slot(line, 6);
        data[64*7 +: 64] = other_slot(line, 7);
      end
    endcase
    mem_override[line] = data;
    expected.push_back(line);
    if (kind == KIND_JUMP || kind == KIND_BRANCH || kind == KIND_CALL)
      expected.push_back(target);
    if (kind == KIND_BRANCH || kind == KIND_OTHER)
      expected.push_back(line + 42'd1);
    req_from = model.req_log_line.size();
    fill_from = model.fill_log_line.size();
    fetch(wave, pc_of(line, 2));
    drain(name);
    expect_requests(name, req_from, expected);
    if (kind == KIND_JUMP) begin
      at = request_cycle(req_from, target) - fill_cycle(fill_from, line);
      if (at != 6)
        bench_fail($sformatf("%s: fill to request %0d cycles, expected 6", name, at));
    end
    if (kind == KIND_BRANCH) begin
      at = request_cycle(req_from, target) - fill_cycle(fill_from, line);
      if (at < 6 || at > 7)
        bench_fail($sformatf("%s: fill to taken request %0d cycles, expected 6 or 7", name, at));
    end
  endtask

  task automatic chain_case(string name, int wave, int lookahead, bit prefetch);
    bit [41:0] chain [6];
    bit [41:0] expected [$];
    int        req_from;
    for (int i = 0; i < 6; i++)
      chain[i] = fresh_line(i % 4, 30 + i);
    for (int i = 0; i < 5; i++)
      mem_override[chain[i]] = line_with(chain[i], 0, ins_jump(chain[i], 0, pc_of(chain[i+1], 0)));
    set_ctrl(1'b1, prefetch, lookahead, 12);
    expected.push_back(chain[0]);
    if (prefetch)
      for (int i = 1; i <= lookahead; i++)
        expected.push_back(chain[i]);
    req_from = model.req_log_line.size();
    fetch(wave, pc_of(chain[0], 0));
    drain(name);
    expect_requests(name, req_from, expected);
  endtask

  // a line whose only transfer is a call in slot 7, so that the return
  // point is slot 0 of the next line
  function automatic bit [41:0] call_line(int bank, int set, bit [41:0] target);
    bit [41:0] line;
    line = fresh_line(bank, set);
    mem_override[line] = line_with(line, 7, ins_call(line, 7, pc_of(target, 0)));
    return line;
  endfunction

  function automatic bit [41:0] return_line(int bank, int set);
    bit [41:0] line;
    line = fresh_line(bank, set);
    mem_override[line] = line_with(line, 0, ins_return());
    return line;
  endfunction

  task automatic step_expect(string name, int wave, bit [41:0] line, bit [41:0] expected [$]);
    int req_from;
    req_from = model.req_log_line.size();
    fetch(wave, pc_of(line, 0));
    drain(name);
    expect_requests(name, req_from, expected);
  endtask

  task automatic test_scan();
    bit [41:0] line;
    bit [41:0] target;
    bit [41:0] other;
    bit [41:0] calls [9];
    bit [41:0] targets [9];
    bit [41:0] returns [9];
    bit [41:0] expected [$];
    bit [41:0] sentinel;
    bit [41:0] sentinel_target;
    bit [41:0] probe;
    bit [41:0] dr05_call;
    bit [41:0] dr05_callee;
    bit [41:0] dr05_inner;
    bit [41:0] outer;
    bit [41:0] outer_target;
    bit [41:0] inner_target;
    bit [511:0] data;
    longint    lost_start;
    longint    after;
    longint    first_at;
    longint    second_at;
    int        req_from;
    int        fill_from;
    cycle_limit = 60000;
    cache_delay_min = 8;
    cache_delay_max = 8;

    // first transfer of each class, entry slot 2
    scan_case("scan jump", 1, KIND_JUMP);
    scan_case("scan branch", 2, KIND_BRANCH);
    scan_case("scan call", 3, KIND_CALL);
    scan_case("scan return on an empty stack", 4, KIND_RETURN);
    scan_case("scan indirect", 5, KIND_INDIRECT);
    scan_case("scan no transfer", 6, KIND_OTHER);

    // entry slot of a taken target, and slot 0 for a fall-through
    line = fresh_line(0, 40);
    target = fresh_line(2, 41);
    other = fresh_line(3, 42);
    mem_override[line] = line_with(line, 0, ins_jump(line, 0, pc_of(target, 4)));
    data = line_with(target, 1, ins_jump(target, 1, pc_of(fresh_line(3, 43), 0)));
    data[64*6 +: 64] = ins_jump(target, 6, pc_of(other, 0));
    mem_override[target] = data;
    expected = '{line, target, other};
    step_expect("entry slot of a taken target", 7, line, expected);

    line = fresh_line(0, 44);
    target = fresh_line(2, 45);
    other = fresh_line(3, 46);
    mem_override[line] = line_with(line, 0, ins_branch(line, 0, pc_of(target, 0)));
    mem_override[line + 42'd1] = line_with(line + 42'd1, 0, ins_jump(line + 42'd1, 0, pc_of(other, 0)));
    expected = '{line, target, line + 42'd1, other};
    step_expect("entry slot of a fall-through", 8, line, expected);

    // depth against LOOKAHEAD, and PREFETCH_EN
    for (int lookahead = 0; lookahead < 4; lookahead++)
      chain_case($sformatf("chain at LOOKAHEAD %0d", lookahead), 9, lookahead, 1'b1);
    chain_case("chain with PREFETCH_EN 0", 9, 3, 1'b0);
    set_ctrl(1'b1, 1'b1, 2, 12);

    // two candidates in one tag bank go taken first
    line = fresh_line(0, 48);
    target = fresh_line(1, 49);
    mem_override[line] = line_with(line, 0, ins_branch(line, 0, pc_of(target, 0)));
    read_counter(REG_CANDIDATES_DROPPED, lost_start);
    req_from = model.req_log_line.size();
    fetch(10, pc_of(line, 0));
    drain("candidates in one tag bank");
    expected = '{line, target, line + 42'd1};
    expect_requests("candidates in one tag bank", req_from, expected);
    first_at = request_cycle(req_from, target);
    second_at = request_cycle(req_from, line + 42'd1);
    if (first_at >= 0 && second_at >= 0 && first_at > second_at)
      bench_fail("candidates in one tag bank: the fall-through was requested before the taken target");
    read_counter(REG_CANDIDATES_DROPPED, after);
    if (after != lost_start)
      bench_fail($sformatf("candidates in one tag bank: CANDIDATES_DROPPED rose by %0d with no other reader", after - lost_start));

    // The fall-through waits behind the taken target in tag bank 2 and must
    // keep the wave that the return stack is taken from. Wave 0's stack is
    // left empty here, so a candidate that lost its wave gives no request.
    target = fresh_line(2, 52);
    other = call_line(0, 52, target);
    expected = '{other, target};
    step_expect("push before a waiting fall-through", 29, other, expected);
    line = fresh_line(1, 53);
    target = fresh_line(2, 54);
    mem_override[line] = line_with(line, 0, ins_branch(line, 0, pc_of(target, 0)));
    mem_override[line + 42'd1] = line_with(line + 42'd1, 0, ins_return());
    expected = '{line, target, line + 42'd1, other + 42'd1};
    step_expect("waiting fall-through pops its own wave's stack", 29, line, expected);

    // taken candidate in the demand line's own bank: 6, or 7 after a wait
    line = fresh_line(1, 50);
    target = fresh_line(1, 51);
    mem_override[line] = line_with(line, 0, ins_jump(line, 0, pc_of(target, 0)));
    req_from = model.req_log_line.size();
    fill_from = model.fill_log_line.size();
    fetch(11, pc_of(line, 0));
    drain("candidate in the read bank");
    first_at = request_cycle(req_from, target) - fill_cycle(fill_from, line);
    $display("candidate in the bank of the demand read: requested %0d cycles after the fill", first_at);
    if (first_at < 6 || first_at > 7)
      bench_fail($sformatf("candidate in the read bank: %0d cycles, expected 6 or 7", first_at));

    latency_probe("latency of a quiet chain", 12, 1'b1);

    // stack overflow drops the oldest entry, then underflow
    begin_case("stack overflow and underflow");
    for (int i = 0; i < 9; i++) begin
      targets[i] = fresh_line(2, 60 + i);
      calls[i] = call_line(0, 60 + i, targets[i]);
      expected = '{calls[i], targets[i]};
      step_expect($sformatf("push %0d", i), 20, calls[i], expected);
    end
    for (int j = 0; j < 9; j++) begin
      returns[j] = return_line(0, 80 + j);
      if (j < 8)
        expected = '{returns[j], calls[8-j] + 42'd1};
      else
        expected = '{returns[j]};
      step_expect($sformatf("pop %0d", j), 20, returns[j], expected);
    end

    // stacks are per wave
    target = fresh_line(2, 90);
    line = call_line(0, 90, target);
    expected = '{line, target};
    step_expect("push on wave 21", 21, line, expected);
    other = return_line(0, 91);
    expected = '{other};
    step_expect("pop on wave 22", 22, other, expected);
    other = return_line(0, 92);
    expected = '{other, line + 42'd1};
    step_expect("pop on wave 21", 21, other, expected);

    // a line at or beyond LOOKAHEAD still moves the stack
    set_ctrl(1'b1, 1'b1, 1, 12);
    inner_target = fresh_line(3, 93);
    outer_target = call_line(2, 94, inner_target);
    outer = call_line(0, 95, outer_target);
    expected = '{outer, outer_target};
    step_expect("push at depth 1 with LOOKAHEAD 1", 23, outer, expected);
    other = return_line(0, 96);
    expected = '{other, outer_target + 42'd1};
    step_expect("pop of the push made at depth 1", 23, other, expected);
    other = return_line(0, 97);
    expected = '{other, outer + 42'd1};
    step_expect("pop of the push made at depth 0", 23, other, expected);

    // DR-05: the return point of a call holds another call
    begin_case("DR-05 call at the return point of a call");
    set_ctrl(1'b1, 1'b1, 3, 12);
    sentinel_target = fresh_line(2, 100);
    sentinel = call_line(0, 100, sentinel_target);
    expected = '{sentinel, sentinel_target};
    step_expect("DR-05 sentinel push", 24, sentinel, expected);
    dr05_callee = return_line(2, 101);
    dr05_call = call_line(0, 101, dr05_callee);
    dr05_inner = return_line(3, 102);
    mem_override[dr05_call + 42'd1] = line_with(dr05_call + 42'd1, 0, ins_call(dr05_call + 42'd1, 0, pc_of(dr05_inner, 0)));
    expected = '{dr05_call, dr05_callee, dr05_call + 42'd1, dr05_inner};
    step_expect("DR-05 call whose return point holds a call", 24, dr05_call, expected);
    probe = return_line(0, 103);
    expected = '{probe, sentinel + 42'd1};
    step_expect("DR-05 stack after the nested call", 24, probe, expected);
    set_ctrl(1'b1, 1'b1, 2, 12);

    // stack operations of one wave in consecutive scans: the taken and
    // fall-through lines of one branch are filled back to back
    begin_case("back-to-back stack operations of one wave");
    for (int i = 0; i < 3; i++) begin
      targets[i] = fresh_line(2, 110 + i);
      calls[i] = call_line(0, 110 + i, targets[i]);
      expected = '{calls[i], targets[i]};
      step_expect($sformatf("push %0d before back-to-back pops", i), 28, calls[i], expected);
    end
    for (int round = 0; round < 2; round++) begin
      line = fresh_line(0, 114 + round);
      target = fresh_line(2, 114 + round);
      mem_override[line] = line_with(line, 0, ins_branch(line, 0, pc_of(target, 0)));
      if (round == 0) begin
        mem_override[target] = line_with(target, 0, ins_return());
        expected = '{line, target, line + 42'd1, calls[2] + 42'd1, calls[1] + 42'd1};
      end else begin
        other = fresh_line(3, 116);
        mem_override[target] = line_with(target, 7, ins_call(target, 7, pc_of(other, 0)));
        expected = '{line, target, line + 42'd1, other, target + 42'd1};
      end
      mem_override[line + 42'd1] = line_with(line + 42'd1, 0, ins_return());
      hold(target);
      hold(line + 42'd1);
      req_from = model.req_log_line.size();
      fill_from = model.fill_log_line.size();
      fetch(28, pc_of(line, 0));
      wait_until_sent(target);
      wait_until_sent(line + 42'd1);
      tick(10);
      release_line(target);
      tick();
      release_line(line + 42'd1);
      drain("back-to-back stack operations");
      expect_requests($sformatf("back-to-back stack operations, round %0d", round), req_from, expected);
      if (fill_cycle(fill_from, line + 42'd1) - fill_cycle(fill_from, target) != 1)
        bench_fail("back-to-back stack operations: the two fills were not in consecutive cycles");
    end
    other = return_line(0, 117);
    expected = '{other, calls[0] + 42'd1};
    step_expect("pop after back-to-back operations", 28, other, expected);

    // target arithmetic wraps at 2^48, forward and back
    begin_case("targets modulo 2^48");
    line = 42'h3FF_FFFF_FFFF;
    mem_override[line] = line_with(line, 0, ins_branch(line, 0, pc_of(42'h1, 0)));
    expected = '{line, 42'h1, 42'h0};
    step_expect("branch past the top of the address space", 25, line, expected);
    line = 42'h6;
    mem_override[line] = line_with(line, 0, ins_jump(line, 0, pc_of(42'h3FF_FFFF_FFFD, 0)));
    expected = '{line, 42'h3FF_FFFF_FFFD};
    step_expect("jump below address zero", 25, line, expected);

    // a popped return address enters its line at its own slot
    begin_case("entry slot of a popped return address");
    target = fresh_line(2, 104);
    other = fresh_line(3, 104);
    line = fresh_line(0, 104);
    data = line_with(line, 2, ins_call(line, 2, pc_of(target, 0)));
    data[127:64] = ins_jump(line, 1, pc_of(fresh_line(3, 105), 0));
    data[64*5 +: 64] = ins_jump(line, 5, pc_of(other, 0));
    mem_override[line] = data;
    req_from = model.req_log_line.size();
    fetch(26, pc_of(line, 2));
    drain("call in slot 2");
    expected = '{line, target};
    expect_requests("call in slot 2", req_from, expected);
    fetch(27, pc_of({line[41:9] + 33'd1, line[8:0]}, 0));
    drain("eviction of the call's line");
    probe = return_line(1, 106);
    expected = '{probe, line, other};
    step_expect("return into slot 3 of an evicted line", 26, probe, expected);

    check_at_rest("scan");
  endtask

  // MERGES, HOLDS AND BACK-TO-BACK FILLS

  // Up to five hits with line_ready low fill the line output queue, so that
  // a woken wave cannot read and keeps its slot.
  task automatic block_reads(bit [41:0] hits [$], int first_wave);
    ib_ready_percent = 0;
    foreach (hits[i])
      redirect(first_wave + i, pc_of(hits[i], 0));
    tick(30);
  endtask

  task automatic test_merge();
    bit [41:0] x;
    bit [41:0] y;
    bit [41:0] hits [$];
    longint    base;
    longint    fill_at;
    longint    merges_before;
    longint    merges_after;
    longint    retries_before;
    longint    retries_after;
    int        fill_from;
    int        offsets [$];
    cycle_limit = 60000;
    cache_delay_min = 2;
    cache_delay_max = 2;

    // DR-01: a second wave misses the same line around the first one's fill
    begin_case("DR-01 merge window");
    for (int offset = -12; offset <= 7; offset++) begin
      x = fresh_line(0, 10);
      hold(x);
      redirect(0, pc_of(x, 0));
      wait_until_sent(x);
      tick(4);
      read_counter(REG_DEMAND_MERGES, merges_before);
      read_counter(REG_DEMAND_RETRIES, retries_before);
      fill_from = model.fill_log_line.size();
      base = model.cycle + 14;
      while (model.cycle < base + 12) begin
        if (model.cycle == base)
          release_line(x);
        if (model.cycle == base + 1 + offset)
          redirect(1, pc_of(x, 3));
        tick();
      end
      drain($sformatf("DR-01 second wave %0d cycles from the fill", offset));
      fill_at = fill_cycle(fill_from, x);
      read_counter(REG_DEMAND_MERGES, merges_after);
      read_counter(REG_DEMAND_RETRIES, retries_after);
      $display("DR-01: second redirect %0d cycles after the fill, merges +%0d, retries +%0d",
               model.wave_redirect_at[1] - fill_at, merges_after - merges_before, retries_after - retries_before);
      if (model.wave_redirect_at[1] < fill_at - 6 && merges_after - merges_before != 1)
        bench_fail("DR-01: a demand long before the fill did not merge");
    end

    // hits for the read blockade, in sets no other case uses
    for (int i = 0; i < 5; i++)
      hits.push_back(fresh_line(1 + i % 3, 110 + i));
    preload(hits);

    // a demand that matches before and after the entry starts filling,
    // while its fill waits in the fill input behind a held slot
    begin_case("demand around the start of a waiting fill");
    offsets = '{-10, -4, -2, -1, 0, 1, 2, 3, 4, 6, 10};
    foreach (offsets[k]) begin
      y = fresh_line(0, 50);
      x = fresh_line(0, 50);
      hold(y);
      hold(x);
      redirect(10, pc_of(y, 0));
      redirect(11, pc_of(x, 0));
      wait_until_sent(y);
      wait_until_sent(x);
      block_reads(hits, 2);
      release_line(y);
      tick(10);
      release_line(x);
      tick(10);
      base = model.cycle + 12;
      while (model.cycle < base + 16) begin
        if (model.cycle == base)
          ib_ready_percent = 100;
        if (model.cycle == base + offsets[k])
          redirect(12, pc_of(x, 5));
        tick();
      end
      drain($sformatf("demand around the start of a waiting fill, offset %0d", offsets[k]));
    end

    // a redirect between wake-up and read while a fill to the slot waits
    begin_case("redirect between wake-up and read");
    offsets = '{-6, -2, 0, 1, 3};
    foreach (offsets[k]) begin
      y = fresh_line(0, 51);
      x = fresh_line(0, 51);
      hold(y);
      hold(x);
      redirect(10, pc_of(y, 0));
      redirect(11, pc_of(x, 0));
      wait_until_sent(y);
      wait_until_sent(x);
      block_reads(hits, 2);
      release_line(y);
      tick(10);
      release_line(x);
      tick(10);
      base = model.cycle + 12;
      while (model.cycle < base + 16) begin
        if (model.cycle == base)
          ib_ready_percent = 100;
        if (model.cycle == base + offsets[k])
          redirect(10, pc_of(k % 2 == 0 ? y : x, 1));
        tick();
      end
      drain($sformatf("redirect of a woken wave, offset %0d", offsets[k]));
    end

    // DR-04: a second fill to a slot with unread woken waves, back to back
    begin_case("DR-04 back-to-back fills to a held slot");
    for (int blocked = 0; blocked < 2; blocked++) begin
      y = fresh_line(0, 52);
      x = fresh_line(0, 52);
      hold(y);
      hold(x);
      redirect(13, pc_of(y, 0));
      redirect(14, pc_of(y, 4));
      wait_until_sent(y);
      redirect(15, pc_of(x, 0));
      wait_until_sent(x);
      tick(10);
      if (blocked)
        block_reads(hits, 2);
      fill_from = model.fill_log_line.size();
      release_line(y);
      release_line(x);
      tick(20);
      drain($sformatf("DR-04 back-to-back fills, reads blocked %0d", blocked));
      if (fill_cycle(fill_from, x) - fill_cycle(fill_from, y) != 1)
        $display("NOTE: DR-04 fills came %0d cycles apart", fill_cycle(fill_from, x) - fill_cycle(fill_from, y));
    end

    check_at_rest("merge");
  endtask

  // REDIRECTS AND EPOCHS

  task automatic wait_shown(int wave, int limit = 200);
    int waited;
    waited = 0;
    while (!(model.line_shown && int'(model.shown_wave) == wave) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      bench_fail($sformatf("no line of wave %0d presented with line_ready low", wave));
  endtask

  task automatic test_redirect();
    bit [41:0] hits [$];
    bit [41:0] x;
    bit [31:0] word;
    longint    stale_before;
    longint    fresh_before;
    int        id;
    int        w;
    int        idle;
    cycle_limit = 60000;
    for (int i = 0; i < 24; i++)
      hits.push_back(fresh_line(1 + i % 3, 20 + i));
    preload(hits);

    // DR-06: redirect while that wave's line is presented and line_ready is low
    begin_case("DR-06 redirect of a wave with a presented line");
    stale_before = ib_stale;
    fresh_before = ib_fresh;
    ib_ready_percent = 0;
    redirect(0, pc_of(hits[0], 0));
    wait_shown(0);
    redirect(0, pc_of(hits[1], 0));
    tick(8);
    if (!(model.line_shown && int'(model.shown_wave) == 0))
      bench_fail("DR-06: the presented line was withdrawn after the redirect");
    ib_ready_percent = 100;
    drain("DR-06");
    if (ib_stale - stale_before != 1 || ib_fresh - fresh_before != 1)
      bench_fail($sformatf("DR-06: instruction buffer took %0d stale and %0d fresh lines, expected 1 and 1",
                           ib_stale - stale_before, ib_fresh - fresh_before));
    if (ib_last_addr[0] != hits[1])
      bench_fail("DR-06: the fresh line is not the second redirect's line");

    // two redirects of one wave while its stale line stays presented
    begin_case("two redirects while a stale line is presented");
    stale_before = ib_stale;
    fresh_before = ib_fresh;
    ib_ready_percent = 0;
    redirect(1, pc_of(hits[2], 0));
    wait_shown(1);
    redirect(1, pc_of(hits[3], 0));
    tick(3);
    redirect(1, pc_of(hits[4], 0));
    tick(8);
    ib_ready_percent = 100;
    drain("two redirects while a stale line is presented");
    if (ib_stale - stale_before != 1 || ib_fresh - fresh_before != 1 || ib_last_addr[1] != hits[4])
      bench_fail("two redirects while a stale line is presented: the instruction buffer took the wrong lines");

    // the same again, back to back
    ib_ready_percent = 0;
    redirect(2, pc_of(hits[5], 0));
    wait_shown(2);
    redirect(2, pc_of(hits[6], 0));
    redirect(2, pc_of(hits[7], 0));
    tick(8);
    ib_ready_percent = 100;
    drain("two back-to-back redirects while a stale line is presented");
    if (ib_last_addr[2] != hits[7])
      bench_fail("back-to-back redirects: the fresh line is not the last redirect's");

    // a redirect in the cycle in which the wave's line is taken
    begin_case("redirect in the cycle of the line transfer");
    stale_before = ib_stale;
    ib_ready_percent = 0;
    redirect(3, pc_of(hits[8], 0));
    wait_shown(3);
    tick(2);
    ib_ready_percent = 100;
    redirect(3, pc_of(hits[9], 0));
    drain("redirect in the cycle of the line transfer");
    if (ib_stale - stale_before != 1 || ib_last_addr[3] != hits[9])
      bench_fail("redirect in the cycle of the line transfer: the taken line was not stale");

    // a waiting wave leaves the waiter list when redirected
    x = fresh_line(0, 70);
    hold(x);
    redirect(4, pc_of(x, 0));
    wait_until_sent(x);
    tick(4);
    id = id_of(x);
    if (id >= 0) begin
      expect_reg(16'(REG_WAITERS_BASE + 4 * id), 32'h10, "waiter list of a demand entry");
      reg_read(16'(REG_ORT_BASE + 8 * id + 4), word);
      reg_read(16'(REG_ORT_BASE + 8 * id), word);
    end
    fetch(4, pc_of(hits[10], 0));
    if (id >= 0)
      expect_reg(16'(REG_WAITERS_BASE + 4 * id), 32'h0, "waiter list after the wave was redirected");
    release_line(x);
    drain("redirect of a waiting wave");

    // a wave redirected every cycle, hits and misses mixed
    for (int i = 0; i < 8; i++)
      redirect(5, pc_of(i % 2 == 0 ? hits[11 + i] : fresh_line(0, 71 + i), i));
    drain("redirect every cycle");

    // line_ready held low with many waves waiting: three lines are read
    // into the output queue and the other waves stay in fetch
    begin_case("line output queue full");
    ib_ready_percent = 0;
    for (int i = 0; i < 20; i++)
      redirect(6 + i, pc_of(hits[i], i % 8));
    tick(100);
    idle = 0;
    for (int i = 0; i < 20; i++) begin
      reg_read(16'(REG_WAVE_BASE + 8 * (6 + i) + 4), word);
      if (word[17:16] == 2'd0)
        idle++;
    end
    if (idle != 3)
      bench_fail($sformatf("line_ready low: %0d of 20 waves had their lines read, expected 3 for a three-entry queue", idle));
    tick(200);
    ib_ready_percent = 100;
    drain("line_ready held low");

    // line_ready random while waves come and go
    ib_ready_percent = 40;
    for (int t = 0; t < 600; t++) begin
      if (chance(RNG_TEST, 60)) begin
        bit        to_hit;
        bit [41:0] hit;
        bit [41:0] miss;
        int        slot;
        w = pick(RNG_TEST, NUM_WAVES);
        to_hit = chance(RNG_TEST, 80);
        hit = hits[pick(RNG_TEST, hits.size())];
        miss = fresh_line(pick(RNG_TEST, 4), 72);
        slot = pick(RNG_TEST, 8);
        redirect(w, pc_of(to_hit ? hit : miss, slot));
      end
      tick();
    end
    drain("random line_ready");
    check_at_rest("redirect");
  endtask

  // OUTSTANDING-REQUEST TABLE

  task automatic share_case(int share, int expected_entries);
    bit [41:0] demand_lines [$];
    bit [41:0] held [$];
    longint    dropped_before;
    longint    dropped_after;
    longint    lost_before;
    longint    lost_after;
    bit [31:0] word;
    int        count;
    set_ctrl(1'b1, 1'b1, 2, share);
    read_counter(REG_PREFETCH_DROPPED, dropped_before);
    read_counter(REG_CANDIDATES_DROPPED, lost_before);
    for (int i = 0; i < 8; i++) begin
      bit [41:0] line;
      bit [41:0] target;
      line = fresh_line(0, 4 * i);
      target = fresh_line(2, 4 * i);
      mem_override[line] = line_with(line, 0, ins_branch(line, 0, pc_of(target, 0)));
      hold(target);
      hold(line + 42'd1);
      held.push_back(target);
      held.push_back(line + 42'd1);
      fetch(i, pc_of(line, 0));
      tick(12);
    end
    tick(20);
    count = 0;
    for (int e = 0; e < 16; e++)
      if (model.id_out[e])
        count++;
    if (count != expected_entries)
      bench_fail($sformatf("share %0d: %0d prefetch entries outstanding, expected %0d", share, count, expected_entries));
    reg_read(REG_STATUS, word);
    if (word[12:8] != 5'(expected_entries))
      bench_fail($sformatf("share %0d: STATUS shows %0d valid entries, expected %0d", share, word[12:8], expected_entries));
    read_counter(REG_PREFETCH_DROPPED, dropped_after);
    read_counter(REG_CANDIDATES_DROPPED, lost_after);
    if (dropped_after - dropped_before != 16 - expected_entries)
      bench_fail($sformatf("share %0d: PREFETCH_DROPPED rose by %0d, expected %0d", share, dropped_after - dropped_before, 16 - expected_entries));
    if (lost_after != lost_before)
      bench_fail($sformatf("share %0d: CANDIDATES_DROPPED rose by %0d", share, lost_after - lost_before));
    for (int e = 0; e < 16; e++) begin
      reg_read(16'(REG_ORT_BASE + 8 * e), word);
      reg_read(16'(REG_ORT_BASE + 8 * e + 4), word);
      reg_read(16'(REG_WAITERS_BASE + 4 * e), word);
    end
  endtask

  // a demand line whose only transfer is a jump to a held line, so that the
  // held line is outstanding as a prefetch entry
  task automatic held_prefetch(int wave, int bank, int set, bit [41:0] line);
    bit [41:0] feeder;
    feeder = fresh_line(bank, set);
    mem_override[feeder] = line_with(feeder, 0, ins_jump(feeder, 0, pc_of(line, 0)));
    hold(line);
    fetch(wave, pc_of(feeder, 0));
    wait_until_sent(line);
  endtask

  // Candidates that allocate in the cycle in which a demand joins a prefetch
  // entry. They come from held prefetch lines, so that no woken wave reads a
  // tag bank. With two the fall-through is second in the order, and with
  // three the bank-0 candidate is third. The redirect is moved across the
  // fills a cycle at a time, because the cycle of the join is not visible.
  task automatic join_case(int offset, bit three);
    string     name;
    bit [41:0] joined;
    bit [41:0] first;
    bit [41:0] second;
    bit [41:0] first_target;
    bit [41:0] second_target;
    bit [41:0] expected [$];
    longint    dropped_before;
    longint    dropped_after;
    longint    merges_before;
    longint    merges_after;
    int        req_from;
    name = $sformatf("%s candidates beside a join, redirect at %0d", three ? "three" : "two", offset);
    begin_case(name);

    // held prefetch lines
    joined = fresh_line(3, 112);
    held_prefetch(16, 1, 113, joined);
    first = fresh_line(0, 114);
    if (three) begin
      first_target = fresh_line(1, 115);
      second = fresh_line(3, 116);
      second_target = fresh_line(2, 117);
      mem_override[second] = line_with(second, 0, ins_branch(second, 0, pc_of(second_target, 0)));
    end else
      first_target = fresh_line(2, 115);
    mem_override[first] = line_with(first, 0, ins_branch(first, 0, pc_of(first_target, 0)));
    held_prefetch(17, 1, 118, first);
    if (three)
      held_prefetch(18, 1, 119, second);
    expected = '{first_target, first + 42'd1};
    if (three) begin
      expected.push_back(second_target);
      expected.push_back(second + 42'd1);
    end
    tick(10);

    // fills and the joining redirect
    read_counter(REG_PREFETCH_DROPPED, dropped_before);
    read_counter(REG_DEMAND_MERGES, merges_before);
    req_from = model.req_log_line.size();
    if (offset < 0) begin
      redirect(19, pc_of(joined, 0));
      tick(-offset);
    end
    release_line(first);
    if (three)
      release_line(second);
    if (offset > 0) begin
      tick(offset);
      redirect(19, pc_of(joined, 0));
    end else if (offset == 0)
      redirect(19, pc_of(joined, 0));
    tick(40);

    expect_requests(name, req_from, expected);
    read_counter(REG_PREFETCH_DROPPED, dropped_after);
    if (dropped_after != dropped_before)
      bench_fail($sformatf("%s: PREFETCH_DROPPED rose by %0d with the share far from full", name, dropped_after - dropped_before));
    read_counter(REG_DEMAND_MERGES, merges_after);
    if (merges_after - merges_before != 1)
      bench_fail($sformatf("%s: DEMAND_MERGES rose by %0d, expected 1", name, merges_after - merges_before));
    release_line(joined);
    drain(name);
  endtask

  task automatic test_ort();
    bit [41:0] misses [$];
    bit [41:0] more [$];
    bit [31:0] word;
    longint    retries_before;
    longint    retries_after;
    longint    errors_before;
    longint    errors_after;
    longint    scanned_before;
    longint    scanned_after;
    bit [41:0] x;
    bit [41:0] y;
    int        id;
    int        old_id;
    cycle_limit = 60000;

    // twenty demands for sixteen entries
    begin_case("ORT full of demands");
    cache_hold_all = 1'b1;
    for (int i = 0; i < 20; i++) begin
      misses.push_back(fresh_line(i % 4, 5 * i));
      redirect(i, pc_of(misses[i], 0));
    end
    tick(60);
    if (model.outstanding_ids() != 16)
      bench_fail($sformatf("ORT full: %0d requests sent for 20 demands, expected 16", model.outstanding_ids()));
    expect_reg(REG_STATUS, 32'h1000, "STATUS with the ORT full");
    read_counter(REG_DEMAND_RETRIES, retries_before);
    tick(20);
    read_counter(REG_DEMAND_RETRIES, retries_after);
    if (retries_after <= retries_before)
      bench_fail("ORT full: DEMAND_RETRIES did not grow while demands waited for an entry");
    for (int e = 0; e < 16; e++) begin
      reg_read(16'(REG_ORT_BASE + 8 * e + 4), word);
      reg_read(16'(REG_WAITERS_BASE + 4 * e), word);
    end
    cache_hold_all = 1'b0;
    cache_in_order = 1'b0;
    drain("ORT full of demands");

    // prefetch share: 15 acts as 12, then 4
    begin_case("prefetch share");
    share_case(15, 12);
    for (int i = 0; i < 4; i++) begin
      more.push_back(fresh_line(i, 100 + i));
      hold(more[i]);
      redirect(10 + i, pc_of(more[i], 0));
    end
    tick(40);
    if (model.outstanding_ids() != 16)
      bench_fail($sformatf("demands beside 12 prefetches: %0d entries outstanding, expected 16", model.outstanding_ids()));
    x = fresh_line(0, 110);
    redirect(14, pc_of(x, 0));
    tick(40);
    if (id_of(x) >= 0)
      bench_fail("a seventeenth entry was allocated");
    release_line(more[0]);
    tick(40);
    if (id_of(x) < 0 && model.wave_pending[14])
      bench_fail("the waiting demand did not take the entry freed by a fill");
    cache_hold_line.delete();
    drain("demands beside held prefetches");
    share_case(4, 4);
    cache_hold_line.delete();
    drain("share of 4");
    set_ctrl(1'b1, 1'b1, 2, 12);

    // candidates allocating beside a demand that joins a prefetch entry
    for (int offset = -3; offset <= 3; offset++)
      join_case(offset, 1'b0);
    for (int offset = -3; offset <= 3; offset++)
      join_case(offset, 1'b1);

    // DR-07: fills to a free ID, to a queued ID and to a freed ID
    begin_case("DR-07 fills to free and unsent IDs");
    read_counter(REG_PROTOCOL_ERRORS, errors_before);
    read_counter(REG_LINES_SCANNED, scanned_before);
    inject_stray(-1, garbage(1));
    req_ready_percent = 0;
    x = fresh_line(0, 120);
    y = fresh_line(1, 121);
    redirect(20, pc_of(x, 0));
    wait_shown_request();
    id = int'(model.shown_id);
    tick(4);
    expect_reg(16'(REG_ORT_BASE + 8 * id), x[31:0], "ORT_ADDR_LO of a queued entry");
    expect_reg(16'(REG_ORT_BASE + 8 * id + 4), {10'd0, 2'd0, 4'b0001, 6'd0, x[41:32]}, "ORT_STATE of a queued entry");
    expect_reg(16'(REG_WAITERS_BASE + 4 * id), 32'h0010_0000, "ORT_WAITERS of a queued entry");
    inject_stray(id, garbage(2));
    req_ready_percent = 0;
    redirect(21, pc_of(y, 0));
    tick(20);
    reg_read(REG_STATUS, word);
    if (word[12:8] != 2)
      bench_fail($sformatf("two queued requests: STATUS shows %0d valid entries", word[12:8]));
    inject_stray(model.free_ids[0], garbage(3));
    req_ready_percent = 100;
    drain("fills to queued IDs");
    old_id = id;
    inject_stray(old_id, garbage(4));
    read_counter(REG_PROTOCOL_ERRORS, errors_after);
    read_counter(REG_LINES_SCANNED, scanned_after);
    if (errors_after - errors_before != 4)
      bench_fail($sformatf("DR-07: PROTOCOL_ERRORS rose by %0d, expected 4", errors_after - errors_before));
    if (scanned_after - scanned_before != 2)
      bench_fail($sformatf("DR-07: LINES_SCANNED rose by %0d, expected 2", scanned_after - scanned_before));
    check_at_rest("ort");
  endtask

  // INVALIDATE

  task automatic wait_invalidate(string what, longint written, int minimum, bit expect_busy, output longint last_pending);
    bit [31:0] word;
    bit        busy_seen;
    int        polls;
    busy_seen = 1'b0;
    polls = 0;
    last_pending = written;
    do begin
      tick(6);
      reg_read(REG_STATUS, word);
      if (word[0])
        busy_seen = 1'b1;
      if (word[2])
        last_pending = model.reg_start;
      polls++;
    end while (!word[1] && polls < 300);
    if (!word[1])
      bench_fail($sformatf("%s: INVALIDATE_DONE never rose", what));
    if (expect_busy && !busy_seen)
      bench_fail($sformatf("%s: WALK_BUSY was never seen high", what));
    if (model.cycle - written < minimum)
      bench_fail($sformatf("%s: done %0d cycles after the write, expected at least %0d", what, model.cycle - written, minimum));
  endtask

  // The walk waits for the ORT, the fill input and every woken wave, so
  // INVALIDATE_DONE must stay clear while one of them is held back.
  task automatic expect_not_done(string what, longint written, int cycles);
    bit [31:0] word;
    longint    deadline;
    deadline = model.cycle + cycles;
    while (model.cycle < deadline) begin
      tick(8);
      reg_read(REG_STATUS, word);
      if (word[1] || !word[2]) begin
        bench_fail($sformatf("%s: STATUS %h in the read started in cycle %0d, the invalidate written in cycle %0d finished while it had to wait",
                             what, word, model.reg_start, written));
        break;
      end
    end
  endtask

  task automatic test_invalidate();
    bit [41:0] kept [$];
    bit [41:0] misses [$];
    bit [41:0] late [$];
    bit [41:0] targets [$];
    bit [41:0] blockers [$];
    bit [41:0] held_line;
    bit [31:0] word;
    longint    written;
    longint    last_pending;
    longint    dropped_before;
    longint    dropped_after;
    int        req_from;
    cycle_limit = 60000;
    for (int i = 0; i < 6; i++)
      kept.push_back(fresh_line(1 + i % 3, 10 + i));
    preload(kept);
    req_from = model.req_log_line.size();
    for (int i = 0; i < 6; i++)
      fetch(i, pc_of(kept[i], 0));
    if (model.req_log_line.size() != req_from)
      bench_fail("resident lines were requested again");

    // DR-10: invalidate with four entries outstanding
    begin_case("DR-10 invalidate with entries outstanding");
    cache_hold_all = 1'b1;
    for (int i = 0; i < 4; i++) begin
      misses.push_back(fresh_line(0, 20 + i));
      targets.push_back(fresh_line(2, 20 + i));
      mem_override[misses[i]] = line_with(misses[i], 0, ins_jump(misses[i], 0, pc_of(targets[i], 0)));
      redirect(i, pc_of(misses[i], 0));
    end
    for (int i = 0; i < 4; i++)
      wait_until_sent(misses[i]);
    read_counter(REG_PREFETCH_DROPPED, dropped_before);
    reg_write_word(REG_INVALIDATE, 32'h1);
    written = model.cycle;
    mem_gen++;
    reg_read(REG_STATUS, word);
    if (!word[2] || word[1] || word[12:8] != 4)
      bench_fail($sformatf("STATUS %h after the invalidate write, expected pending with 4 entries", word));
    req_from = model.req_log_line.size();
    for (int i = 0; i < 2; i++) begin
      late.push_back(fresh_line(3, 30 + i));
      redirect(10 + i, pc_of(late[i], 0));
    end
    tick(40);
    cache_hold_all = 1'b0;
    wait_invalidate("invalidate with entries outstanding", written, 128, 1'b1, last_pending);
    for (int i = req_from; i < model.req_log_at.size(); i++)
      if (model.req_log_at[i] > written + 4 && model.req_log_at[i] < last_pending)
        bench_fail($sformatf("request for line %h in cycle %0d, while the invalidate was pending", model.req_log_line[i], model.req_log_at[i]));
    read_counter(REG_PREFETCH_DROPPED, dropped_after);
    if (dropped_after - dropped_before != 4)
      bench_fail($sformatf("candidates of the drained fills: PREFETCH_DROPPED rose by %0d, expected 4", dropped_after - dropped_before));
    drain("invalidate with entries outstanding");

    // every line is gone after the walk
    req_from = model.req_log_line.size();
    for (int i = 0; i < 6; i++)
      fetch(i, pc_of(kept[i], 0));
    for (int i = 0; i < 6; i++)
      if (requests_of(req_from, kept[i]) != 1)
        bench_fail($sformatf("line %h was not requested again after the invalidate", kept[i]));
    drain("after the invalidate");

    // invalidate while a woken wave holds its slot
    begin_case("invalidate while a woken wave holds its slot");
    for (int i = 0; i < 5; i++)
      blockers.push_back(fresh_line(1 + i % 3, 40 + i));
    preload(blockers);
    held_line = fresh_line(0, 53);
    hold(held_line);
    redirect(10, pc_of(held_line, 0));
    wait_until_sent(held_line);
    block_reads(blockers, 2);
    release_line(held_line);
    tick(10);
    reg_write_word(REG_INVALIDATE, 32'h1);
    written = model.cycle;
    mem_gen++;
    expect_not_done("invalidate while a woken wave holds its slot", written, 300);
    ib_ready_percent = 100;
    wait_invalidate("invalidate while a woken wave holds its slot", written, 128, 1'b0, last_pending);
    drain("invalidate while a woken wave holds its slot");
    if (ib_last_addr[10] != held_line)
      bench_fail("the woken wave did not get its line after the invalidate");

    // two writes run two walks
    reg_write_word(REG_INVALIDATE, 32'h1);
    written = model.cycle;
    reg_write_word(REG_INVALIDATE, 32'h1);
    mem_gen++;
    wait_invalidate("two invalidate writes", written, 256, 1'b1, last_pending);

    // a write of zero changes nothing
    reg_write_word(REG_INVALIDATE, 32'h0);
    tick(4);
    reg_read(REG_STATUS, word);
    if (word[2])
      bench_fail("a write of zero to INVALIDATE started an invalidate");

    // invalidate in traffic
    random_traffic(600, 40, 2);
    reg_write_word(REG_INVALIDATE, 32'h1);
    written = model.cycle;
    mem_gen++;
    random_traffic(300, 40, 0);
    wait_invalidate("invalidate in traffic", written, 128, 1'b0, last_pending);
    random_traffic(600, 40, 2);
    drain("invalidate in traffic");
    check_at_rest("invalidate");
  endtask

  // REGISTER PORT

  task automatic test_regs();
    bit [31:0] word;
    bit [15:0] unmapped [$];
    bit [41:0] lines [$];
    bit [41:0] x;
    int        req_from;
    longint    scanned_before;
    longint    scanned_after;
    cycle_limit = 60000;

    // during the walk after a reset
    reg_req = 1'b0;
    rst_n = 1'b0;
    flush_drivers();
    tick(5);
    rst_n = 1'b1;
    tick(4);
    reg_read(REG_STATUS, word);
    if (!word[0])
      bench_fail("WALK_BUSY low right after reset");
    expect_reg(REG_CTRL, 32'hCB, "CTRL after reset");
    for (int a = REG_LINES_SCANNED; a <= REG_DEMAND_RETRIES; a += 4)
      expect_reg(16'(a), 32'h0, "counter after reset");
    reg_write_word(REG_CTRL, 32'h0000_00A7);
    expect_reg(REG_CTRL, 32'hA7, "CTRL written during the walk");
    reg_write_word(REG_CTRL, 32'h0000_00CB);
    if (model.walk_over)
      bench_fail("the register accesses did not fall in the walk");
    wait_walk();

    // every mapped register, then unmapped addresses
    build_probe_addresses();
    foreach (probe_addresses[i])
      reg_read(probe_addresses[i], word);
    unmapped = '{16'h000C, 16'h0034, 16'h0038, 16'h003C, 16'h0044, 16'h0080, 16'h00FC,
                 16'h0280, 16'h02FC, 16'h0340, 16'h03FC, 16'h0400, 16'h1000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_reg(unmapped[i], 32'h0, "unmapped address");
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0, "unmapped address after a write");
    end

    // CTRL bits, low address bits ignored
    reg_write_word(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'hFF, "CTRL after writing ones");
    reg_write_word(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, "CTRL after writing zero");
    reg_write_word(16'h0002, 32'hCB);
    expect_reg(16'h0003, 32'hCB, "CTRL through byte address 3");
    expect_reg(16'h0001, 32'hCB, "CTRL through byte address 1");

    // writes to read-only registers change nothing
    for (int a = REG_STATUS; a <= REG_STACK_PARITY; a += 4)
      if (a != REG_INVALIDATE)
        reg_write_word(16'(a), 32'hFFFF_FFFF);
    reg_write_word(16'(REG_WAVE_BASE + 8 * 3), 32'h1234_5678);
    reg_write_word(16'(REG_WAVE_BASE + 8 * 3 + 4), 32'h0013_0000);
    reg_write_word(16'(REG_ORT_BASE + 8 * 2 + 4), 32'hFFFF_FFFF);
    reg_write_word(16'(REG_WAITERS_BASE + 4 * 2), 32'hFFFF_FFFF);
    reg_read(REG_STATUS, word);
    if (word[2])
      bench_fail("a write of ones to STATUS started an invalidate");
    foreach (probe_addresses[i])
      reg_read(probe_addresses[i], word);

    // back-to-back transfers with reg_req held high
    for (int i = 0; i < probe_addresses.size(); i++) begin
      longint acks;
      acks = model.ack_count;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = probe_addresses[(i * 7) % probe_addresses.size()];
      while (model.ack_count == acks)
        tick();
    end
    reg_req = 1'b0;
    tick(4);

    // every wave, with all pc bits in use
    for (int w = 0; w < NUM_WAVES; w++)
      lines.push_back({33'(33'h1_5555_0000 + 33'(w) * 33'h0_0100_0203), 7'(w), 2'(w)});
    for (int w = 0; w < NUM_WAVES; w++)
      redirect(w, pc_of(lines[w], w % 8));
    drain("every wave");
    for (int w = 0; w < NUM_WAVES; w++) begin
      reg_read(16'(REG_WAVE_BASE + 8 * w), word);
      reg_read(16'(REG_WAVE_BASE + 8 * w + 4), word);
    end

    begin_case("DR-09 high wave numbers");
    // DR-09: waves 24 to 31 are present at 32 and must work as any other.
    // Below 32, a redirect to them must be dropped and counted. The bench is
    // built at 32 only, so the dropped branch does not run here.
    for (int w = 24; w < 32; w++) begin
      longint    dropped;
      bit [47:0] pc;
      x = fresh_line(w % 4, w);
      pc = pc_of(x, 1);
      fetch(w, pc_of(x, 1));
      read_counter(REG_REDIRECTS_DROPPED, dropped);
      if (w >= NUM_WAVES && dropped == 0)
        bench_fail($sformatf("redirect of absent wave %0d was not counted", w));
      if (w < NUM_WAVES && ib_last_addr[w] != x)
        bench_fail($sformatf("wave %0d did not get its line", w));
      expect_reg(16'(REG_WAVE_BASE + 8 * w), w < NUM_WAVES ? pc[31:0] : 32'h0, "PC of a high wave number");
    end

    // ENABLE at 0 stops reads and allocations, not redirects or fills
    x = fresh_line(0, 60);
    hold(x);
    redirect(6, pc_of(x, 0));
    wait_until_sent(x);
    set_ctrl(1'b0, 1'b1, 2, 12);
    tick(4);
    req_from = model.req_log_line.size();
    read_counter(REG_LINES_SCANNED, scanned_before);
    for (int w = 0; w < 4; w++)
      redirect(w, pc_of(lines[w], 0));
    redirect(4, pc_of(fresh_line(1, 61), 0));
    redirect(5, pc_of(fresh_line(2, 62), 0));
    tick(10);
    release_line(x);
    tick(60);
    if (model.tally.delivered != ib_fresh + ib_stale)
      bench_fail("instruction buffer count differs from the model");
    if (model.pending_lines() != 7)
      bench_fail($sformatf("ENABLE 0: %0d lines delivered, expected none", 7 - model.pending_lines()));
    if (model.req_log_line.size() != req_from)
      bench_fail("ENABLE 0: a request was made");
    read_counter(REG_LINES_SCANNED, scanned_after);
    if (scanned_after != scanned_before + 1)
      bench_fail("ENABLE 0: the outstanding fill was not scanned");
    set_ctrl(1'b1, 1'b1, 2, 12);
    drain("ENABLE back to 1");
    check_at_rest("regs");
  endtask

  // RESET

  // Reset at the minimum length in traffic, then an access on every port in
  // the first cycle after reset ends. The register read is held through
  // the reset, and the stray fill must count as a protocol error.
  task automatic reset_in_traffic(int edges, bit [41:0] resident_line);
    stray_t    s;
    longint    errors;
    longint    acks;
    int        req_from;
    acks = model.ack_count;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_CTRL;
    rst_n = 1'b0;
    flush_drivers();
    mem_gen++;
    tick(edges - 2);
    s.id = 4'd5;
    s.data = garbage(edges);
    stray_fills.push_back(s);
    redirect(0, pc_of(resident_line, 3));
    req_ready_percent = 100;
    ib_ready_percent = 100;
    tick();
    rst_n = 1'b1;
    req_from = model.req_log_line.size();
    while (model.ack_count == acks || model.cycle < model.release_at + 6)
      tick();
    reg_req = 1'b0;
    if (model.last_rdata != 32'hCB)
      bench_fail($sformatf("register read held through reset returned %h, expected CTRL %h", model.last_rdata, 8'hCB));
    wait_walk();
    drain("after a reset in traffic");
    if (requests_of(req_from, resident_line) != 1)
      bench_fail($sformatf("line %h, resident before the reset, was not requested after it", resident_line));
    read_counter(REG_PROTOCOL_ERRORS, errors);
    if (errors != 1)
      bench_fail($sformatf("PROTOCOL_ERRORS %0d after a stray fill at reset, expected 1", errors));
  endtask

  task automatic test_reset();
    bit [41:0] line;
    bit [31:0] word;
    cycle_limit = 60000;
    build_probe_addresses();

    for (int round = 0; round < 6; round++) begin
      random_pressure();
      random_traffic(200 + pick(RNG_TEST, 300), 50, 3);
      line = model.wave_pc[0][47:6];
      if (!model.is_resident(line)) begin
        line = fresh_line(1, 5);
        calm_drivers();
        fetch(0, pc_of(line, 0));
      end
      reset_in_traffic(round < 4 ? 4 : 5 + round, line);
      random_traffic(300, 40, 3);
      drain("reset round");
      check_at_rest("reset round");
    end

    // reset during the walk that follows a reset
    rst_n = 1'b0;
    flush_drivers();
    tick(3);
    rst_n = 1'b1;
    tick(50);
    reset_block(4);
    random_traffic(300, 40, 3);
    drain("reset during the walk");

    // reset between the start and the acknowledge of a register transfer
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_CTRL;
    reg_wdata = 32'h33;
    tick();
    rst_n = 1'b0;
    reg_req = 1'b0;
    flush_drivers();
    tick(5);
    rst_n = 1'b1;
    wait_walk();
    expect_reg(REG_CTRL, 32'hCB, "CTRL after a reset cut a write short");

    // long reset with traffic stopped at once
    random_traffic(300, 50, 3);
    reset_block(20);
    random_traffic(300, 40, 3);
    drain("after a long reset");
    check_at_rest("reset");
  endtask

  // BACK-PRESSURE HELD ON EACH PORT

  task automatic test_stall();
    bit [31:0] word;
    longint    stalled;
    cycle_limit = 60000;
    build_probe_addresses();

    ib_ready_percent = 0;
    random_traffic(500, 40, 2);
    ib_ready_percent = 100;
    drain("line_ready held low");

    req_ready_percent = 0;
    random_traffic(500, 40, 2);
    reg_read(REG_STATUS, word);
    req_ready_percent = 100;
    drain("req_ready held low");

    cache_hold_all = 1'b1;
    random_traffic(500, 40, 2);
    cache_hold_all = 1'b0;
    drain("fills withheld");

    // woken waves that cannot read keep their slots, so fills to the same
    // slots wait and the fill input must push back
    stalled = fill_stalled_cycles;
    ib_ready_percent = 0;
    cache_delay_min = 1;
    cache_delay_max = 2;
    for (int i = 0; i < 24; i++)
      redirect(i, pc_of({33'h2_0000 + 33'(i), 7'd3, 2'd0}, 0));
    tick(400);
    if (fill_stalled_cycles == stalled)
      bench_fail("fill_ready never pushed back with every slot of the fills held");
    ib_ready_percent = 100;
    drain("fill input full");

    // everything held at once, then the register port kept busy
    ib_ready_percent = 0;
    req_ready_percent = 0;
    cache_hold_all = 1'b1;
    random_traffic(300, 50, 0);
    for (int i = 0; i < 200; i++) begin
      longint acks;
      acks = model.ack_count;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = probe_addresses[i % probe_addresses.size()];
      while (model.ack_count == acks)
        tick();
    end
    reg_req = 1'b0;
    drain("all ports held");
    check_at_rest("stall");
  endtask

  // RANDOM

  task automatic test_random();
    bit        prefetch;
    int        lookahead;
    int        share;
    bit [31:0] word;
    longint    written;
    longint    last_pending;
    cycle_limit = 200000;
    build_probe_addresses();
    for (int phase = 0; phase < 24; phase++) begin
      random_pressure();
      case (pick(RNG_TEST, 8))
        0: begin
          drain("before a CTRL change");
          prefetch = chance(RNG_TEST, 85);
          lookahead = pick(RNG_TEST, 4);
          share = 1 + pick(RNG_TEST, 15);
          set_ctrl(1'b1, prefetch, lookahead, share);
          random_pressure();
        end
        1: begin
          reg_write_word(REG_INVALIDATE, 32'h1);
          written = model.cycle;
          mem_gen++;
          random_traffic(200, 40, 1);
          wait_invalidate("invalidate in random traffic", written, 128, 1'b0, last_pending);
        end
        2: inject_stray(-1, garbage(phase));
        default: ;
      endcase
      random_traffic(800, 20 + pick(RNG_TEST, 60), 2);
    end
    drain("random");
    check_at_rest("random");
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  // The cases found by the Murphi models of the request and fill protocol.
  // A and B share bank 0 and set 1 and differ in tag; C is in bank 1.
  // Cycles count from a point just after the walk, and each sweep point
  // starts from its own reset.
  localparam bit [41:0] LINE_A = 42'h004;
  localparam bit [41:0] LINE_B = 42'h204;
  localparam bit [41:0] LINE_C = 42'h005;
  localparam bit [47:0] PC_A = 48'h100;
  localparam bit [47:0] PC_B = 48'h8100;
  localparam bit [47:0] PC_C = 48'h140;

  longint t0;
  int     proto_req_from;
  bit [41:0] proto_hits [$];

  task automatic protocol_start(string name);
    reset_block(4);
    for (int w = 0; w < 32; w++)
      ib_last_addr[w] = '1;
    cache_delay_min = 1;
    cache_delay_max = 1;
    proto_req_from = model.req_log_line.size();
    t0 = model.cycle + 4;
    begin_case(name);
  endtask

  task automatic until_cycle(longint at);
    while (model.cycle < at)
      tick();
  endtask

  // a redirect taken in the given cycle, since redir_ready is high
  task automatic redirect_at(longint at, int wave, bit [47:0] pc);
    if (model.cycle > at - 2)
      bench_fail($sformatf("redirect of wave %0d meant for cycle %0d issued late", wave, at));
    until_cycle(at - 2);
    redirect(wave, pc);
  endtask

  // three hits in banks 2 and 3 that fill the line output queue
  task automatic protocol_hits();
    proto_hits = '{42'h00A, 42'h00B, 42'h00E};
    for (int i = 0; i < 3; i++)
      fetch(2 + i, pc_of(proto_hits[i], 0));
  endtask

  task automatic fill_output_queue(int first_wave);
    ib_ready_percent = 0;
    for (int i = 0; i < 3; i++)
      redirect(first_wave + i, pc_of(proto_hits[i], 1));
    tick(20);
  endtask

  task automatic wait_fill(int from, bit [41:0] line);
    longint deadline;
    deadline = model.cycle + 200;
    while (fill_cycle(from, line) < 0 && model.cycle < deadline)
      tick();
    if (fill_cycle(from, line) < 0)
      bench_fail($sformatf("line %h was not filled", line));
  endtask

  task automatic wait_shown_request();
    longint deadline;
    deadline = model.cycle + 200;
    while (!model.req_shown && model.cycle < deadline)
      tick();
    if (!model.req_shown)
      bench_fail("no request presented");
  endtask

  task automatic wait_strays();
    longint deadline;
    deadline = model.cycle + 400;
    while ((stray_fills.size() > 0 || stray_showing) && model.cycle < deadline)
      tick();
    if (stray_fills.size() > 0 || stray_showing)
      bench_fail("a stray fill was never taken");
  endtask

  task automatic expect_lines(string what, int wave, bit [41:0] line);
    if (ib_last_addr[wave] != line)
      bench_fail($sformatf("%s: wave %0d took %h as its current line, expected %h", what, wave, ib_last_addr[wave], line));
  endtask

  task automatic expect_single(string what, bit [41:0] line);
    if (requests_of(proto_req_from, line) != 1)
      bench_fail($sformatf("%s: line %h requested %0d times, expected once", what, line, requests_of(proto_req_from, line)));
  endtask

  task automatic test_protocol();
    string     name;
    bit        released;
    longint    at;
    longint    latency;
    longint    errors;
    longint    stale_before;
    longint    fresh_before;
    longint    written;
    longint    last_pending;
    int        id;
    stray_t    stray;
    int        fill_from;
    cycle_limit = 60000;

    // DR-01: wave 1 asks for A around the fill of wave 0's request
    for (int s = 1; s <= 9; s++) begin
      name = $sformatf("model_dr01_merge_during_fill, wave 1 in cycle %0d", s);
      protocol_start(name);
      hold(LINE_A);
      redirect_at(t0, 0, PC_A);
      released = 1'b0;
      while (model.cycle < t0 + 30) begin
        if (!released && id_of(LINE_A) >= 0 && model.cycle >= t0 + 3) begin
          release_line(LINE_A);
          released = 1'b1;
        end
        if (model.cycle == t0 + s - 2)
          redirect(1, PC_A);
        tick();
      end
      drain(name, 400);
      expect_single(name, LINE_A);
      expect_lines(name, 0, LINE_A);
      expect_lines(name, 1, LINE_A);
    end

    // DR-04: fills of A and B back to back, then with wave 0 unable to read
    for (int blocked = 0; blocked < 2; blocked++) begin
      name = $sformatf("model_dr04_back_to_back_fills, reads blocked %0d", blocked);
      protocol_start(name);
      if (blocked) begin
        protocol_hits();
        t0 = model.cycle + 4;
      end
      hold(LINE_A);
      hold(LINE_B);
      fill_from = model.fill_log_line.size();
      redirect_at(t0, 0, PC_A);
      redirect_at(t0 + 1, 1, PC_B);
      if (blocked) begin
        redirect_at(t0 + 2, 2, pc_of(proto_hits[0], 2));
        redirect_at(t0 + 3, 3, pc_of(proto_hits[1], 2));
        redirect_at(t0 + 4, 4, pc_of(proto_hits[2], 2));
        until_cycle(t0 + 3);
        ib_ready_percent = 0;
      end
      wait_until_sent(LINE_A);
      wait_until_sent(LINE_B);
      tick(2);
      release_line(LINE_A);
      release_line(LINE_B);
      if (blocked) begin
        until_cycle(t0 + 38);
        ib_ready_percent = 100;
      end
      drain(name, 400);
      if (fill_cycle(fill_from, LINE_B) - fill_cycle(fill_from, LINE_A) != 1)
        bench_fail($sformatf("%s: the fills were not back to back", name));
      expect_lines(name, 0, LINE_A);
      expect_lines(name, 1, LINE_B);
    end

    // a demand for A while A's fill waits behind wave 2, woken on B
    // The misses are requested before the queue fills, because the block
    // makes no lookup while the line output queue is full.
    name = "model_merge_while_fill_waits";
    protocol_start(name);
    protocol_hits();
    hold(LINE_B);
    hold(LINE_A);
    redirect(2, PC_B);
    wait_until_sent(LINE_B);
    redirect(0, PC_A);
    wait_until_sent(LINE_A);
    fill_output_queue(3);
    release_line(LINE_B);
    tick(10);
    fill_from = model.fill_log_line.size();
    release_line(LINE_A);
    wait_fill(fill_from, LINE_A);
    until_cycle(fill_cycle(fill_from, LINE_A) + 2);
    redirect(1, PC_A);
    tick(12);
    ib_ready_percent = 100;
    drain(name, 400);
    expect_single(name, LINE_A);
    expect_lines(name, 0, LINE_A);
    expect_lines(name, 1, LINE_A);
    expect_lines(name, 2, LINE_B);

    // a woken wave redirected away while a fill to its slot waits
    name = "model_redirect_woken_wave";
    protocol_start(name);
    protocol_hits();
    hold(LINE_A);
    hold(LINE_B);
    redirect(0, PC_A);
    wait_until_sent(LINE_A);
    redirect(1, PC_B);
    wait_until_sent(LINE_B);
    fill_output_queue(3);
    release_line(LINE_A);
    tick(10);
    redirect(0, PC_C);
    tick(4);
    release_line(LINE_B);
    tick(20);
    ib_ready_percent = 100;
    drain(name, 400);
    expect_lines(name, 0, LINE_C);
    expect_lines(name, 1, LINE_B);

    // wave 0 redirected away while its lookup of A is in flight
    for (int k = 1; k <= 4; k++) begin
      name = $sformatf("model_redirect_during_lookup, second redirect %0d cycles later", k);
      protocol_start(name);
      req_ready_percent = 0;
      redirect_at(t0, 1, PC_A);
      redirect_at(t0 + 4, 0, PC_A);
      redirect_at(t0 + 4 + k, 0, PC_B);
      until_cycle(t0 + 18);
      req_ready_percent = 100;
      drain(name, 400);
      expect_single(name, LINE_A);
      expect_lines(name, 0, LINE_B);
      expect_lines(name, 1, LINE_A);
    end

    // a candidate and a demand for A in neighbouring cycles
    for (int j = -4; j <= 1; j++) begin
      name = $sformatf("model_same_line_back_to_back, fill of B in cycle d%0d", j);
      protocol_start(name);
      mem_override[LINE_B] = line_with(LINE_B, 0, ins_jump(LINE_B, 0, PC_A));
      hold(LINE_B);
      redirect_at(t0, 0, PC_B);
      wait_until_sent(LINE_B);
      while (model.cycle < t0 + 40) begin
        if (model.cycle == t0 + 20 - 2)
          redirect(1, PC_A);
        if (model.cycle == t0 + 20 + j - 2)
          release_line(LINE_B);
        tick();
      end
      drain(name, 400);
      expect_single(name, LINE_A);
      expect_lines(name, 0, LINE_B);
      expect_lines(name, 1, LINE_A);
    end
    mem_override.delete(LINE_B);
    for (int k = 1; k <= 3; k++) begin
      name = $sformatf("model_same_line_back_to_back, two demands %0d cycles apart", k);
      protocol_start(name);
      redirect_at(t0, 0, PC_A);
      redirect_at(t0 + k, 1, PC_A);
      drain(name, 400);
      expect_single(name, LINE_A);
      expect_lines(name, 0, LINE_A);
      expect_lines(name, 1, LINE_A);
    end

    // two redirects while a stale line is presented; the first pass
    // measures when the line is presented, the second places the redirects
    latency = 0;
    for (int pass = 0; pass < 2; pass++) begin
      name = "model_epoch_two_redirects";
      protocol_start(name);
      fetch(1, PC_B);
      ib_ready_percent = 0;
      at = model.cycle + 4;
      stale_before = ib_stale;
      fresh_before = ib_fresh;
      redirect_at(at, 0, PC_B);
      if (pass == 0) begin
        wait_shown(0);
        latency = model.wave_presented_at[0] - at;
        ib_ready_percent = 100;
        drain(name, 400);
      end else begin
        redirect_at(at + latency + 2, 0, PC_A);
        redirect_at(at + latency + 4, 0, PC_A);
        until_cycle(at + latency + 5);
        ib_ready_percent = 100;
        drain(name, 400);
        if (!(model.line_shown == 1'b0 && ib_stale - stale_before == 1 && ib_fresh - fresh_before == 1))
          bench_fail($sformatf("%s: instruction buffer took %0d stale and %0d fresh lines, expected 1 and 1",
                               name, ib_stale - stale_before, ib_fresh - fresh_before));
        expect_lines(name, 0, LINE_A);
      end
    end
    name = "model_epoch_two_redirects, redirect in the cycle of the transfer";
    protocol_start(name);
    fetch(1, PC_B);
    ib_ready_percent = 0;
    stale_before = ib_stale;
    redirect(0, PC_B);
    wait_shown(0);
    tick(2);
    ib_ready_percent = 100;
    redirect(0, PC_A);
    drain(name, 400);
    if (ib_stale - stale_before != 1)
      bench_fail($sformatf("%s: the line taken with the redirect was not stale", name));
    expect_lines(name, 0, LINE_A);

    // stray fills to the queued entry and to a free ID, then a duplicate
    name = "model_stray_and_duplicate_fills";
    protocol_start(name);
    req_ready_percent = 0;
    tick(2);
    redirect(0, PC_A);
    wait_shown_request();
    id = int'(model.shown_id);
    stray.id = 4'(id);
    stray.data = mem_line(LINE_B, mem_gen);
    stray_fills.push_back(stray);
    stray.id = 4'(id + 1);
    stray.data = garbage(7);
    stray_fills.push_back(stray);
    wait_strays();
    read_counter(REG_PROTOCOL_ERRORS, errors);
    if (errors != 2)
      bench_fail($sformatf("%s: PROTOCOL_ERRORS %0d after two stray fills, expected 2", name, errors));
    req_ready_percent = 100;
    at = model.cycle + 200;
    while (!(fill_valid === 1'b1 && !stray_showing && int'(fill_id) == id) && model.cycle < at)
      tick();
    stray.id = 4'(id);
    stray.data = garbage(8);
    stray_fills.push_back(stray);
    drain(name, 400);
    read_counter(REG_PROTOCOL_ERRORS, errors);
    if (errors != 3)
      bench_fail($sformatf("%s: PROTOCOL_ERRORS %0d after a duplicate fill, expected 3", name, errors));
    expect_lines(name, 0, LINE_A);

    // invalidate with A outstanding, then with wave 0 woken and unable to read
    for (int blocked = 0; blocked < 2; blocked++) begin
      name = $sformatf("model_invalidate_with_outstanding, reads blocked %0d", blocked);
      protocol_start(name);
      if (blocked)
        protocol_hits();
      hold(LINE_A);
      redirect(0, PC_A);
      wait_until_sent(LINE_A);
      if (blocked) begin
        fill_output_queue(3);
        release_line(LINE_A);
        tick(10);
      end
      reg_write_word(REG_INVALIDATE, 32'h1);
      written = model.cycle;
      mem_gen++;
      expect_not_done(name, written, 300);
      release_line(LINE_A);
      ib_ready_percent = 100;
      wait_invalidate(name, written, 128, 1'b0, last_pending);
      drain(name, 400);
      expect_lines(name, 0, LINE_A);
      fetch(1, PC_A);
      if (!model.was_filled(LINE_A) || model.fill_last_req[LINE_A] <= written)
        bench_fail($sformatf("%s: after done, line %h came from a request made before the invalidate", name, LINE_A));
    end

    check_at_rest("protocol");
  endtask


  // WATCHDOG
  initial begin
    wait (cycle_limit > 0);
    while (model.cycle < cycle_limit && !finished)
      @(posedge clk);
    if (!finished) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_bench();
    end
  end

  task automatic finish_bench();
    int total;
    finished = 1'b1;
    total = bench_errors + model.errors;
    $display("test %s: %0d cycles, %0d lines delivered, %0d requests, %0d lines scanned, %0d errors",
             test_name, model.cycle, model.tally.delivered, model.tally.sent, model.tally.scanned, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    bench_errors = 0;
    finished = 1'b0;
    cycle_limit = 0;
    period_ns = 1.0416;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    for (int i = 0; i < 5; i++)
      rng_state[i] = mix64(64'(seed) * 64'd1000003 + 64'(i));

    clk = 1'b0;
    rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
    req_ready = 1'b0;
    redir_valid = 1'b0;
    redir_wave = '0;
    redir_pc = '0;
    line_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cache_flush = 1'b0;
    stray_showing = 1'b0;
    seq_flush = 1'b0;
    ib_flush = 1'b0;
    fill_stalled_cycles = 0;
    cache_cycle = 0;
    redirects_accepted = 0;
    ib_fresh = 0;
    ib_stale = 0;
    for (int w = 0; w < 32; w++) begin
      ib_epoch[w] = 1'b0;
      ib_last_addr[w] = '0;
    end
    mem_gen = 1;
    next_tag = 33'h100;
    random_base = 42'h1_0000_0000;
    random_lines = 1536;
    mix_other = 60;
    mix_jump = 8;
    mix_branch = 10;
    mix_call = 6;
    mix_return = 6;
    mix_indirect = 10;
    target_span = 12;
    calm_drivers();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    tick(2);
    reset_block(6);

    case (test_name)
      "workload":   test_workload();
      "reset":      test_reset();
      "merge":      test_merge();
      "redirect":   test_redirect();
      "ort":        test_ort();
      "scan":       test_scan();
      "regs":       test_regs();
      "invalidate": test_invalidate();
      "stall":      test_stall();
      "random":     test_random();
      "protocol":   test_protocol();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

endmodule
