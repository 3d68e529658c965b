package ipf_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // INSTRUCTION CLASSES
  localparam bit [4:0] OP_JUMP     = 5'b11000;
  localparam bit [4:0] OP_BRANCH   = 5'b11001;
  localparam bit [4:0] OP_CALL     = 5'b11010;
  localparam bit [4:0] OP_RETURN   = 5'b11011;
  localparam bit [4:0] OP_INDIRECT = 5'b11100;

  localparam int KIND_OTHER    = 0;
  localparam int KIND_JUMP     = 1;
  localparam int KIND_BRANCH   = 2;
  localparam int KIND_CALL     = 3;
  localparam int KIND_RETURN   = 4;
  localparam int KIND_INDIRECT = 5;

  // REGISTER MAP
  localparam bit [15:0] REG_CTRL               = 16'h0000;
  localparam bit [15:0] REG_STATUS             = 16'h0004;
  localparam bit [15:0] REG_INVALIDATE         = 16'h0008;
  localparam bit [15:0] REG_LINES_SCANNED      = 16'h0010;
  localparam bit [15:0] REG_LINES_DELIVERED    = 16'h0014;
  localparam bit [15:0] REG_REQUESTS_SENT      = 16'h0018;
  localparam bit [15:0] REG_PREFETCH_DROPPED   = 16'h001C;
  localparam bit [15:0] REG_CANDIDATES_DROPPED = 16'h0020;
  localparam bit [15:0] REG_PROTOCOL_ERRORS    = 16'h0024;
  localparam bit [15:0] REG_REDIRECTS_DROPPED  = 16'h0028;
  localparam bit [15:0] REG_DEMAND_MERGES      = 16'h002C;
  localparam bit [15:0] REG_DEMAND_RETRIES     = 16'h0030;
  localparam bit [15:0] REG_STACK_PARITY       = 16'h0040;
  localparam bit [15:0] REG_WAVE_BASE          = 16'h0100;
  localparam bit [15:0] REG_ORT_BASE           = 16'h0200;
  localparam bit [15:0] REG_WAITERS_BASE       = 16'h0300;

  localparam bit [7:0] CTRL_RESET = 8'hCB;

  function automatic int slot_kind(bit [63:0] ins);
    case (ins[63:59])
      OP_JUMP:     return KIND_JUMP;
      OP_BRANCH:   return KIND_BRANCH;
      OP_CALL:     return KIND_CALL;
      OP_RETURN:   return KIND_RETURN;
      OP_INDIRECT: return KIND_INDIRECT;
      default:     return KIND_OTHER;
    endcase
  endfunction

  function automatic bit [47:0] slot_pc(bit [41:0] line, int slot);
    bit [2:0] k;
    k = slot[2:0];
    return {line, k, 3'b000};
  endfunction

  function automatic bit [47:0] taken_target(bit [41:0] line, int slot, bit [63:0] ins);
    bit [47:0] offset;
    offset = {{16{ins[31]}}, ins[31:0]};
    return slot_pc(line, slot) + (offset << 3);
  endfunction

  // first slot at or above entry that is not of class other, or -1
  function automatic int first_transfer(bit [511:0] data, int entry);
    for (int k = entry; k < 8; k++)
      if (slot_kind(data[64*k +: 64]) != KIND_OTHER)
        return k;
    return -1;
  endfunction

  function automatic bit [63:0] make_transfer(bit [4:0] op, bit [47:0] from_pc, bit [47:0] to_pc, bit [26:0] filler);
    bit [47:0] delta;
    delta = to_pc - from_pc;
    return {op, filler, delta[34:3]};
  endfunction

  // a slot that decodes as class other
  function automatic bit [63:0] make_other(bit [63:0] noise);
    bit [63:0] ins;
    ins = noise;
    if (ins[63:59] >= 5'b11000 && ins[63:59] <= 5'b11100)
      ins[63] = 1'b0;
    return ins;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] x);
    bit [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [8:0] slot_index(bit [41:0] line);
    return line[8:0];
  endfunction

endpackage


module ipf_model #(
  parameter int NUM_WAVES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_valid,
  input  logic         fill_ready,
  input  logic [3:0]   fill_id,
  input  logic [511:0] fill_data,
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [3:0]   req_id,
  input  logic [41:0]  req_addr,
  input  logic         redir_valid,
  input  logic         redir_ready,
  input  logic [4:0]   redir_wave,
  input  logic [47:0]  redir_pc,
  input  logic         line_valid,
  input  logic         line_ready,
  input  logic [4:0]   line_wave,
  input  logic         line_epoch,
  input  logic [41:0]  line_addr,
  input  logic [511:0] line_data,
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import ipf_model_pkg::*;

  // Interpretations of a line, kept as masks. Where the bench cannot tell
  // which of several allowed histories the block followed, the masks hold
  // all of them and the checks accept their cross product.
  typedef struct packed {
    bit [3:0]  depths;
    bit [7:0]  slots;
    bit [31:0] origins;
  } context_t;

  typedef struct {
    longint delivered;
    longint sent;
    longint scanned;
    longint errors;
    longint dropped_redirects;
    longint redirects;
    longint candidates;
  } tally_t;

  // TIME AND ERRORS
  longint cycle;
  int     errors;
  int     notes;
  bit     active;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    notes++;
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // RESET AND WALK
  bit     in_reset;
  bit     prev_low;
  int     reset_edges;
  longint release_at;
  bit     walk_over;
  longint walk_over_at;
  longint last_fill_at;
  bit     walk_noted;
  int     reg_start_reading;   // 0 unknown, 2 or 3 cycles after release

  // CONTROL
  bit [7:0] ctrl;

  // WAVES
  bit [47:0] wave_pc        [32];
  bit        wave_epoch     [32];
  bit        wave_pending   [32];
  longint    wave_redirect_at [32];
  longint    wave_floor     [32];
  bit [47:0] wave_old_pc    [32];
  bit        wave_old_epoch [32];
  longint    wave_presented_at [32];
  longint    wave_serial    [32];

  // LINE PORT
  bit         line_shown;
  bit [4:0]   shown_wave;
  bit         shown_epoch;
  bit [41:0]  shown_addr;
  bit [511:0] shown_data;
  bit         line_taken_now;
  bit [4:0]   taken_wave;
  bit         taken_epoch;
  longint     fresh_lines;
  longint     stale_lines;

  // REQUEST PORT AND ORT
  bit         req_shown;
  bit [3:0]   shown_id;
  bit [41:0]  shown_req_addr;
  bit         id_out      [16];
  bit [41:0]  id_line     [16];
  context_t   id_ctx      [16];
  bit         id_demand   [16];
  bit         id_cand     [16];
  longint     id_sent_at  [16];
  longint     id_filled_at [16];
  longint     id_shown_at [16];
  int         free_ids [$];
  longint     request_log [$];   // cycles of first presentation

  // STREAM BUFFER VIEW
  bit         resident    [bit [41:0]];
  bit [41:0]  slot_owner  [512];
  bit         slot_owned  [512];
  bit [511:0] fill_last_data [bit [41:0]];
  longint     fill_last_req  [bit [41:0]];
  bit [511:0] fill_prev_data [bit [41:0]];
  longint     fill_prev_req  [bit [41:0]];

  // CANDIDATES
  // A candidate can be allocated until eight cycles after the second
  // later fill transfer, since by then its own fill has left the two-entry
  // fill input. Entries leave in allocation order, so its request must show
  // within 17 more requests. A superseded demand gets the same 17.
  typedef struct {
    bit [41:0] line;
    context_t  ctx;
    int        fill_seq;
    longint    closes_at;
    longint    requests_at_close;
  } reason_t;

  reason_t    cand_list [$];
  reason_t    superseded [$];
  longint     fill_seq_at [$];
  longint     presentations;
  bit [47:0]  stack_mem   [32][8];
  int         stack_depth [32];
  bit         stack_lost  [32];
  bit [7:0]   pushed_slots [bit [41:0]];
  bit [31:0]  wild_origins;
  string      history [bit [41:0]];

  // INVALIDATE
  bit     inval_pending;
  longint inval_write_at;
  longint inval_min_done;
  bit     done_seen;
  longint done_floor;

  // REGISTER PORT
  int       reg_phase;        // 0 idle, 1 first cycle after start, 2 acknowledge due
  longint   reg_start;
  bit       reg_tentative;
  bit       reg_held_write;
  bit [15:0] reg_held_addr;
  bit [31:0] reg_held_wdata;
  longint   reg_last_ack;
  longint   last_read [bit [15:0]];
  longint   ack_count;
  bit [31:0] last_rdata;

  // COUNTS
  tally_t tally;
  tally_t tally_ring [16];

  // FIGURES AND LOGS FOR THE TESTS
  longint fill_log_at [$];
  bit [41:0] fill_log_line [$];
  longint req_log_at [$];
  bit [41:0] req_log_line [$];

  // STATE CLEARING

  task automatic clear_state();
    ctrl = CTRL_RESET;
    for (int w = 0; w < 32; w++) begin
      wave_pc[w] = '0;
      wave_epoch[w] = 1'b0;
      wave_pending[w] = 1'b0;
      wave_redirect_at[w] = -100;
      wave_floor[w] = 0;
      wave_old_pc[w] = '0;
      wave_old_epoch[w] = 1'b0;
      wave_presented_at[w] = -100;
      wave_serial[w] = 0;
      stack_depth[w] = 0;
      stack_lost[w] = 1'b0;
      for (int k = 0; k < 8; k++)
        stack_mem[w][k] = '0;
    end
    line_shown = 1'b0;
    req_shown = 1'b0;
    free_ids.delete();
    for (int e = 0; e < 16; e++) begin
      id_out[e] = 1'b0;
      id_line[e] = '0;
      id_ctx[e] = '0;
      id_demand[e] = 1'b0;
      id_cand[e] = 1'b0;
      id_sent_at[e] = -100;
      id_filled_at[e] = -100;
      id_shown_at[e] = -100;
      free_ids.push_back(e);
    end
    resident.delete();
    for (int s = 0; s < 512; s++) begin
      slot_owned[s] = 1'b0;
      slot_owner[s] = '0;
    end
    fill_last_data.delete();
    fill_last_req.delete();
    fill_prev_data.delete();
    fill_prev_req.delete();
    cand_list.delete();
    superseded.delete();
    fill_seq_at.delete();
    presentations = 0;
    pushed_slots.delete();
    history.delete();
    wild_origins = '0;
    inval_pending = 1'b0;
    inval_write_at = 0;
    inval_min_done = 0;
    done_seen = 1'b0;
    done_floor = 0;
    reg_phase = 0;
    reg_tentative = 1'b0;
    reg_last_ack = -100;
    last_read.delete();
    tally = '{default: 0};
    for (int i = 0; i < 16; i++)
      tally_ring[i] = '{default: 0};
    fresh_lines = 0;
    stale_lines = 0;
    request_log.delete();
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    notes = 0;
    active = 1'b0;
    in_reset = 1'b0;
    prev_low = 1'b0;
    reset_edges = 0;
    release_at = 0;
    walk_over = 1'b0;
    walk_over_at = 0;
    last_fill_at = 0;
    walk_noted = 1'b0;
    reg_start_reading = 0;
    ack_count = 0;
    last_rdata = '0;
    clear_state();
  end

  // HELPERS

  function automatic int share_limit();
    return (ctrl[7:4] > 12) ? 12 : int'(ctrl[7:4]);
  endfunction

  function automatic bit [47:0] line_pc_of(int w);
    return wave_pc[w];
  endfunction

  function automatic bit [41:0] wave_line(int w);
    return wave_pc[w][47:6];
  endfunction

  function automatic int pending_lines();
    int n;
    n = 0;
    for (int w = 0; w < NUM_WAVES; w++)
      if (wave_pending[w])
        n++;
    return n;
  endfunction

  function automatic int outstanding_ids();
    int n;
    n = 0;
    for (int e = 0; e < 16; e++)
      if (id_out[e])
        n++;
    return n;
  endfunction

  function automatic bit is_resident(bit [41:0] line);
    return resident.exists(line);
  endfunction

  function automatic bit was_filled(bit [41:0] line);
    return fill_last_data.exists(line);
  endfunction

  // The last events of a line, printed when a check on it fails.
  task automatic log_event(bit [41:0] line, string text);
    string old;
    old = history.exists(line) ? history[line] : "";
    if (old.len() > 600)
      old = old.substr(old.len() - 400, old.len() - 1);
    history[line] = {old, $sformatf(" [%0d %s]", cycle, text)};
  endtask

  // filled lines that could lead to a line under some entry slot
  function automatic string sources(bit [41:0] x);
    string     text;
    bit [63:0] ins;
    bit [47:0] target;
    int        kind;
    int        found;
    text = "";
    found = 0;
    foreach (fill_last_data[line]) begin
      if (found > 6)
        break;
      if (line + 42'd1 == x) begin
        text = {text, $sformatf(" fall-through of %h (first transfer from slot 0 at %0d);", line, first_transfer(fill_last_data[line], 0))};
        found++;
      end
      for (int k = 0; k < 8; k++) begin
        ins = fill_last_data[line][64*k +: 64];
        kind = slot_kind(ins);
        target = taken_target(line, k, ins);
        if ((kind == KIND_JUMP || kind == KIND_BRANCH || kind == KIND_CALL) && target[47:6] == x) begin
          text = {text, $sformatf(" kind %0d in slot %0d of %h (first from 0 at %0d)%s;", kind, k, line, first_transfer(fill_last_data[line], 0), story(line))};
          found++;
        end
      end
    end
    return text;
  endfunction

  function automatic string story(bit [41:0] line);
    return history.exists(line) ? history[line] : " [no events]";
  endfunction

  // STACKS

  task automatic stack_push(int w, bit [47:0] value);
    if (stack_depth[w] == 8) begin
      for (int k = 0; k < 7; k++)
        stack_mem[w][k] = stack_mem[w][k+1];
      stack_mem[w][7] = value;
    end else begin
      stack_mem[w][stack_depth[w]] = value;
      stack_depth[w]++;
    end
  endtask

  task automatic add_candidate(bit [41:0] line, int slot, bit [3:0] depths, bit [31:0] origins, bit [41:0] source);
    context_t c;
    reason_t  r;
    if (depths == 0)
      return;
    log_event(line, $sformatf("candidate of %h depths %b", source, depths));
    c.depths = depths;
    c.slots = 8'(1) << slot;
    c.origins = origins;
    r.line = line;
    r.ctx = c;
    r.fill_seq = fill_seq_at.size() - 1;
    r.closes_at = -1;
    r.requests_at_close = -1;
    cand_list.push_back(r);
    tally.candidates++;
  endtask

  task automatic expire_reasons();
    for (int i = 0; i < cand_list.size(); i++) begin
      if (cand_list[i].closes_at < 0 && fill_seq_at.size() > cand_list[i].fill_seq + 2)
        cand_list[i].closes_at = fill_seq_at[cand_list[i].fill_seq + 2] + 8;
      if (cand_list[i].closes_at < 0)
        break;
      if (cand_list[i].requests_at_close < 0 && cycle >= cand_list[i].closes_at)
        cand_list[i].requests_at_close = presentations;
    end
    while (cand_list.size() > 0 && cand_list[0].requests_at_close >= 0 &&
           presentations - cand_list[0].requests_at_close > 17)
      cand_list.pop_front();
    for (int i = 0; i < superseded.size(); i++)
      if (superseded[i].requests_at_close < 0 && cycle >= superseded[i].closes_at)
        superseded[i].requests_at_close = presentations;
    while (superseded.size() > 0 && superseded[0].requests_at_close >= 0 &&
           presentations - superseded[0].requests_at_close > 17)
      superseded.pop_front();
  endtask

  // SCANNING

  task automatic scan_line(bit [41:0] line, bit [511:0] data, context_t ctx);
    bit [3:0]  next_depths;
    bit [7:0]  firsts;
    bit        none;
    int        lookahead;
    bit        exact;
    int        origin;
    bit [63:0] ins;
    bit [47:0] target;
    bit [47:0] back;
    int        kind;

    lookahead = int'(ctrl[3:2]);
    next_depths = '0;
    for (int d = 0; d < 3; d++)
      if (ctx.depths[d] && d < lookahead && ctrl[1])
        next_depths[d+1] = 1'b1;

    firsts = '0;
    none = 1'b0;
    for (int s = 0; s < 8; s++)
      if (ctx.slots[s]) begin
        int k;
        k = first_transfer(data, s);
        if (k < 0)
          none = 1'b1;
        else
          firsts[k] = 1'b1;
      end

    // Whether the stacks move while PREFETCH_EN is 0 is not stated, so a
    // call or return scanned then makes that wave's stack unpredictable.
    exact = ($countones(ctx.origins) == 1) && ($countones(firsts) + int'(none) == 1) && ctrl[1];
    origin = 0;
    for (int w = 0; w < 32; w++)
      if (ctx.origins[w])
        origin = w;

    if (none)
      add_candidate(line + 42'd1, 0, next_depths, ctx.origins, line);

    for (int k = 0; k < 8; k++) begin
      if (!firsts[k])
        continue;
      ins = data[64*k +: 64];
      kind = slot_kind(ins);
      target = taken_target(line, k, ins);
      case (kind)
        KIND_JUMP:
          add_candidate(target[47:6], int'(target[5:3]), next_depths, ctx.origins, line);
        KIND_BRANCH: begin
          add_candidate(target[47:6], int'(target[5:3]), next_depths, ctx.origins, line);
          add_candidate(line + 42'd1, 0, next_depths, ctx.origins, line);
        end
        KIND_CALL: begin
          add_candidate(target[47:6], int'(target[5:3]), next_depths, ctx.origins, line);
          back = slot_pc(line, k) + 48'd8;
          if (pushed_slots.exists(back[47:6]))
            pushed_slots[back[47:6]] = pushed_slots[back[47:6]] | (8'(1) << back[5:3]);
          else
            pushed_slots[back[47:6]] = 8'(1) << back[5:3];
          log_event(back[47:6], $sformatf("pushed by %h for wave %0d%s", line, origin, exact ? "" : " (unsure)"));
          if (exact && !stack_lost[origin])
            stack_push(origin, back);
          else
            for (int w = 0; w < 32; w++)
              if (ctx.origins[w])
                stack_lost[w] = 1'b1;
        end
        KIND_RETURN: begin
          if (exact && !stack_lost[origin]) begin
            if (stack_depth[origin] > 0) begin
              stack_depth[origin]--;
              back = stack_mem[origin][stack_depth[origin]];
              log_event(back[47:6], $sformatf("popped by %h for wave %0d", line, origin));
              add_candidate(back[47:6], int'(back[5:3]), next_depths, ctx.origins, line);
            end
          end else begin
            for (int w = 0; w < 32; w++)
              if (ctx.origins[w]) begin
                stack_lost[w] = 1'b1;
                if (next_depths != 0)
                  wild_origins[w] = 1'b1;
              end
          end
        end
        default: ;
      endcase
    end
  endtask

  // RESET

  task automatic start_reset();
    clear_state();
    in_reset = 1'b1;
    active = 1'b1;
    reset_edges = 1;
    walk_over = 1'b0;
    last_fill_at = cycle;
  endtask

  task automatic check_reset_outputs();
    if (fill_ready !== 1'b0)
      fail("fill_ready is not low during reset");
    if (redir_ready !== 1'b0)
      fail("redir_ready is not low during reset");
    if (reg_ack !== 1'b0)
      fail("reg_ack is not low during reset");
    if (req_valid !== 1'b0)
      fail("req_valid is not low during reset");
    if (line_valid !== 1'b0)
      fail("line_valid is not low during reset");
  endtask

  // The readies stay low for the internal reset and the 128-cycle walk,
  // and must be up 136 cycles after rst_n is first sampled high.
  task automatic walk_rules();
    if (walk_over) begin
      if (redir_ready !== 1'b1)
        fail("redir_ready low outside reset and the walk after it");
      if (fill_ready !== 1'b1 && cycle - last_fill_at > 16 && cycle - walk_over_at > 16 &&
          pending_lines() == 0 && !line_shown)
        fail("fill_ready low with the fill input empty");
      return;
    end
    if (fill_ready === 1'b1 || redir_ready === 1'b1) begin
      if (cycle - release_at < 129)
        fail($sformatf("readies rose %0d cycles after reset release, before a 128-cycle walk could end",
                       cycle - release_at));
      if (fill_ready !== redir_ready)
        fail("fill_ready and redir_ready did not rise in the same cycle after the walk");
      walk_over = 1'b1;
      walk_over_at = cycle;
      if (!walk_noted)
        note($sformatf("readies rose %0d cycles after rst_n was first sampled high", cycle - release_at));
      walk_noted = 1'b1;
    end else if (cycle - release_at >= 136) begin
      fail("readies still low 136 cycles after reset release");
      walk_over = 1'b1;
      walk_over_at = cycle;
    end
  endtask

  // LINE PORT

  function automatic bit fill_matches(bit [41:0] line, bit [511:0] data, longint floor);
    if (fill_last_data.exists(line) && fill_last_req[line] >= floor && fill_last_data[line] == data)
      return 1'b1;
    if (fill_prev_data.exists(line) && fill_prev_req[line] >= floor && fill_prev_data[line] == data)
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_new_line();
    int w;
    w = int'(line_wave);
    if (w >= NUM_WAVES) begin
      fail($sformatf("line presented for absent wave %0d", w));
      return;
    end
    if (!wave_pending[w]) begin
      fail($sformatf("line %h presented for wave %0d, which has no redirect waiting for a line", line_addr, w));
      return;
    end
    if (line_addr != wave_line(w))
      fail($sformatf("wave %0d line address %h, expected %h (redirect pc %h)", w, line_addr, wave_line(w), wave_pc[w]));
    if (line_epoch != wave_epoch[w])
      fail($sformatf("wave %0d line epoch %0d, expected %0d", w, line_epoch, wave_epoch[w]));
    if (!fill_matches(line_addr, line_data, wave_floor[w])) begin
      if (!fill_last_data.exists(line_addr))
        fail($sformatf("wave %0d line %h was never filled since reset", w, line_addr));
      else
        fail($sformatf("wave %0d line %h data differs from the last fill of that line", w, line_addr));
    end
    wave_pending[w] = 1'b0;
    wave_presented_at[w] = cycle;
  endtask

  task automatic line_port();
    line_taken_now = 1'b0;
    if (line_valid === 1'b1) begin
      if ($isunknown({line_wave, line_epoch, line_addr, line_data}))
        fail("line payload unknown while line_valid is high");
      if (line_shown) begin
        if (line_wave != shown_wave || line_epoch != shown_epoch || line_addr != shown_addr || line_data != shown_data)
          fail("line payload changed before the transfer");
      end else
        check_new_line();
      if (line_ready === 1'b1) begin
        tally.delivered++;
        line_shown = 1'b0;
        line_taken_now = 1'b1;
        taken_wave = line_wave;
        taken_epoch = line_epoch;
      end else begin
        line_shown = 1'b1;
        shown_wave = line_wave;
        shown_epoch = line_epoch;
        shown_addr = line_addr;
        shown_data = line_data;
      end
    end else begin
      if (line_shown)
        fail("line_valid fell before the transfer");
      line_shown = 1'b0;
    end
  endtask

  // REQUEST PORT

  task automatic check_new_request();
    int        e;
    bit [41:0] x;
    context_t  ctx;
    bit        found;
    int        position;
    int        prefetch_entries;
    e = int'(req_id);
    x = req_addr;
    id_shown_at[e] = cycle;
    request_log.push_back(cycle);
    presentations++;
    req_log_at.push_back(cycle);
    req_log_line.push_back(x);

    // identifier order
    position = -1;
    for (int i = 0; i < free_ids.size(); i++)
      if (free_ids[i] == e) begin
        position = i;
        break;
      end
    if (position < 0)
      fail($sformatf("request uses ID %0d, which is not free", e));
    else begin
      if (position != 0)
        fail($sformatf("request uses ID %0d, the least recently freed free ID is %0d", e, free_ids[0]));
      free_ids.delete(position);
    end
    if (cycle <= id_filled_at[e] + 1)
      fail($sformatf("ID %0d requested %0d cycles after its fill", e, cycle - id_filled_at[e]));

    // one entry a line, and never a resident line
    for (int i = 0; i < 16; i++)
      if (id_out[i] && id_line[i] == x)
        fail($sformatf("request for line %h while ID %0d is outstanding for it", x, i));
    if (resident.exists(x))
      fail($sformatf("request for line %h, which is in the stream buffer; history%s", x, story(x)));

    // who asked for it
    ctx = '0;
    found = 1'b0;
    id_demand[e] = 1'b0;
    id_cand[e] = 1'b0;
    for (int w = 0; w < NUM_WAVES; w++)
      if (wave_pending[w] && wave_line(w) == x) begin
        ctx.depths[0] = 1'b1;
        ctx.slots[wave_pc[w][5:3]] = 1'b1;
        ctx.origins[w] = 1'b1;
        found = 1'b1;
        id_demand[e] = 1'b1;
      end
    for (int i = superseded.size() - 1; i >= 0; i--)
      if (superseded[i].line == x) begin
        ctx = ctx | superseded[i].ctx;
        superseded.delete(i);
        found = 1'b1;
        id_demand[e] = 1'b1;
      end
    for (int i = cand_list.size() - 1; i >= 0; i--)
      if (cand_list[i].line == x) begin
        ctx = ctx | cand_list[i].ctx;
        cand_list.delete(i);
        found = 1'b1;
        id_cand[e] = 1'b1;
      end
    if (!found && wild_origins != 0 && pushed_slots.exists(x)) begin
      ctx.depths = 4'b1110;
      ctx.slots = pushed_slots[x];
      ctx.origins = wild_origins;
      found = 1'b1;
      id_cand[e] = 1'b1;
    end
    if (!found)
      fail($sformatf("request for line %h, which no waiting wave and no scanned line asks for%s; history%s",
                     x, pushed_slots.exists(x) ? " (a return address pushed earlier)" : "", story(x)));
    if (!found)
      $display("  possible sources:%s", sources(x));
    log_event(x, $sformatf("request ID %0d", e));

    id_line[e] = x;
    id_ctx[e] = ctx;

    // prefetch share of the ORT
    prefetch_entries = (id_demand[e] || !found) ? 0 : 1;
    for (int i = 0; i < 16; i++)
      if (id_out[i] && !id_demand[i])
        prefetch_entries++;
    if (prefetch_entries > share_limit())
      fail($sformatf("%0d prefetch entries outstanding, above the share of %0d", prefetch_entries, share_limit()));
  endtask

  task automatic request_port();
    if (req_valid === 1'b1) begin
      if ($isunknown({req_id, req_addr}))
        fail("request payload unknown while req_valid is high");
      if (req_shown) begin
        if (req_id != shown_id || req_addr != shown_req_addr)
          fail("request payload changed before the transfer");
      end else
        check_new_request();
      if (req_ready === 1'b1) begin
        int e;
        e = int'(req_id);
        tally.sent++;
        id_out[e] = 1'b1;
        id_sent_at[e] = cycle;
        req_shown = 1'b0;
      end else begin
        req_shown = 1'b1;
        shown_id = req_id;
        shown_req_addr = req_addr;
      end
    end else begin
      if (req_shown)
        fail("req_valid fell before the transfer");
      req_shown = 1'b0;
    end
  endtask

  // REDIRECT PORT

  task automatic redirect_port();
    int        w;
    bit [41:0] x;
    context_t  c;
    if (redir_valid === 1'b1 && redir_ready === 1'b1) begin
      w = int'(redir_wave);
      tally.redirects++;
      if (w >= NUM_WAVES) begin
        tally.dropped_redirects++;
      end else begin
        if (wave_pending[w]) begin
          reason_t r;
          r.line = wave_pc[w][47:6];
          r.ctx.depths = 4'b0001;
          r.ctx.slots = 8'(1) << wave_pc[w][5:3];
          r.ctx.origins = 32'(1) << w;
          r.fill_seq = -1;
          r.closes_at = cycle + 2;
          r.requests_at_close = -1;
          superseded.push_back(r);
        end
        wave_old_pc[w] = wave_pc[w];
        wave_old_epoch[w] = wave_epoch[w];
        if (line_valid === 1'b1 && int'(line_wave) == w)
          wave_epoch[w] = ~line_epoch;
        else
          wave_epoch[w] = ~wave_epoch[w];
        wave_pc[w] = redir_pc;
        wave_pending[w] = 1'b1;
        wave_redirect_at[w] = cycle;
        wave_serial[w]++;
        wave_floor[w] = done_seen ? done_floor : release_at;
        x = redir_pc[47:6];
        log_event(x, $sformatf("redirect of wave %0d", w));
        c.depths = 4'b0001;
        c.slots = 8'(1) << redir_pc[5:3];
        c.origins = 32'(1) << w;
        for (int e = 0; e < 16; e++)
          if (id_out[e] && id_line[e] == x) begin
            id_ctx[e] = id_ctx[e] | c;
            id_demand[e] = 1'b1;
          end
        if (req_shown && shown_req_addr == x) begin
          id_ctx[shown_id] = id_ctx[shown_id] | c;
          id_demand[shown_id] = 1'b1;
        end
      end
    end

    // the redirect counts before a line taken in the same cycle
    if (line_taken_now) begin
      if (int'(taken_wave) < NUM_WAVES && taken_epoch == wave_epoch[taken_wave])
        fresh_lines++;
      else
        stale_lines++;
    end
  endtask

  // FILL PORT

  task automatic fill_port();
    int        e;
    bit [41:0] x;
    bit [8:0]  s;
    if (!(fill_valid === 1'b1 && fill_ready === 1'b1))
      return;
    if ($isunknown(fill_id)) begin
      fail("fill_id unknown at a fill transfer");
      return;
    end
    e = int'(fill_id);
    fill_seq_at.push_back(cycle);
    last_fill_at = cycle;
    if (!(id_out[e] && cycle > id_sent_at[e])) begin
      tally.errors++;
      return;
    end
    x = id_line[e];
    tally.scanned++;
    log_event(x, $sformatf("fill ID %0d", e));
    fill_log_at.push_back(cycle);
    fill_log_line.push_back(x);
    if (fill_last_data.exists(x)) begin
      fill_prev_data[x] = fill_last_data[x];
      fill_prev_req[x] = fill_last_req[x];
    end
    fill_last_data[x] = fill_data;
    fill_last_req[x] = id_sent_at[e];
    s = slot_index(x);
    if (slot_owned[s] && slot_owner[s] != x)
      resident.delete(slot_owner[s]);
    slot_owner[s] = x;
    slot_owned[s] = 1'b1;
    if (!inval_pending)
      resident[x] = 1'b1;
    id_out[e] = 1'b0;
    id_filled_at[e] = cycle;
    free_ids.push_back(e);
    scan_line(x, fill_data, id_ctx[e]);
  endtask

  // REGISTER PORT

  function automatic tally_t tally_at(longint at);
    if (at < 0)
      at = 0;
    return tally_ring[at % 16];
  endfunction

  function automatic bit in_range(longint value, longint low, longint high);
    return value >= low && value <= high;
  endfunction

  task automatic check_counter(string name, bit [15:0] a, bit [31:0] value, longint low, longint high);
    if (low < 0)
      low = 0;
    if (!in_range(longint'(value), low, high))
      fail($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
  endtask

  task automatic check_growing(string name, bit [15:0] a, bit [31:0] value, longint high);
    if (last_read.exists(a) && longint'(value) < last_read[a])
      fail($sformatf("%s went down from %0d to %0d", name, last_read[a], value));
    if (longint'(value) > high)
      fail($sformatf("%s read %0d, more than the %0d events that could have caused it", name, value, high));
    last_read[a] = longint'(value);
  endtask

  task automatic check_read(bit [15:0] raw, bit [31:0] value, longint s);
    bit [15:0] a;
    tally_t    low;
    tally_t    earlier;
    int        index;
    bit        recent;
    a = {raw[15:2], 2'b00};
    low = tally_at(s - 3);
    earlier = tally_at(s - 8);

    if (a == REG_CTRL) begin
      if (value != {24'd0, ctrl})
        fail($sformatf("CTRL read %h, expected %h", value, ctrl));
    end else if (a == REG_STATUS) begin
      check_status(value, s);
    end else if (a == REG_INVALIDATE) begin
      if (value != 0)
        fail($sformatf("INVALIDATE read %h, expected zero", value));
    end else if (a == REG_LINES_SCANNED) begin
      check_counter("LINES_SCANNED", a, value, earlier.scanned - 2, tally.scanned);
    end else if (a == REG_LINES_DELIVERED) begin
      check_counter("LINES_DELIVERED", a, value, low.delivered, tally.delivered);
    end else if (a == REG_REQUESTS_SENT) begin
      check_counter("REQUESTS_SENT", a, value, low.sent, tally.sent);
    end else if (a == REG_PREFETCH_DROPPED) begin
      check_growing("PREFETCH_DROPPED", a, value, tally.candidates);
    end else if (a == REG_CANDIDATES_DROPPED) begin
      check_growing("CANDIDATES_DROPPED", a, value, tally.candidates);
    end else if (a == REG_PROTOCOL_ERRORS) begin
      check_counter("PROTOCOL_ERRORS", a, value, earlier.errors - 2, tally.errors);
    end else if (a == REG_REDIRECTS_DROPPED) begin
      check_counter("REDIRECTS_DROPPED", a, value, low.dropped_redirects, tally.dropped_redirects);
    end else if (a == REG_DEMAND_MERGES) begin
      check_growing("DEMAND_MERGES", a, value, tally.redirects);
    end else if (a == REG_DEMAND_RETRIES) begin
      check_growing("DEMAND_RETRIES", a, value, 64'h7FFFFFFF);
    end else if (a == REG_STACK_PARITY) begin
      if (value != 0)
        fail($sformatf("STACK_PARITY_ERRORS read %h, expected zero", value));
    end else if (a >= REG_WAVE_BASE && a < REG_ORT_BASE) begin
      index = int'((a - REG_WAVE_BASE) >> 3);
      check_wave(index, a[2], value, s);
    end else if (a >= REG_ORT_BASE && a < REG_ORT_BASE + 16'h0080) begin
      index = int'((a - REG_ORT_BASE) >> 3);
      check_entry(index, a[2], value, s);
    end else if (a >= REG_WAITERS_BASE && a < REG_WAITERS_BASE + 16'h0040) begin
      index = int'((a - REG_WAITERS_BASE) >> 2);
      check_waiters(index, value, s);
    end else begin
      if (value != 0)
        fail($sformatf("unmapped address %h read %h, expected zero", raw, value));
    end
  endtask

  task automatic check_status(bit [31:0] value, longint s);
    int  valid_low;
    bit  busy;
    bit  done;
    bit  pending;
    busy = value[0];
    done = value[1];
    pending = value[2];
    if (value[7:3] != 0 || value[31:13] != 0)
      fail($sformatf("STATUS read %h, unused bits set", value));
    valid_low = 0;
    for (int e = 0; e < 16; e++)
      if (id_out[e] && id_sent_at[e] < s)
        valid_low++;
    if (int'(value[12:8]) < valid_low || value[12:8] > 16)
      fail($sformatf("STATUS shows %0d valid ORT entries, at least %0d are outstanding", value[12:8], valid_low));

    if (!walk_over) begin
      if (s >= release_at + 4 && cycle <= release_at + 128 && !busy)
        fail("STATUS.WALK_BUSY low during the walk after reset");
    end else if (!inval_pending && busy && cycle > walk_over_at + 1)
      fail("STATUS.WALK_BUSY high with no walk running");

    if (inval_pending) begin
      if (cycle < inval_min_done) begin
        if (!pending || done)
          fail($sformatf("STATUS invalidate bits pending %0d done %0d, %0d cycles after the write, before a walk could end",
                         pending, done, cycle - inval_write_at));
      end else if (pending == done) begin
        fail($sformatf("STATUS invalidate bits pending %0d done %0d", pending, done));
      end else if (done) begin
        inval_pending = 1'b0;
        done_seen = 1'b1;
        done_floor = inval_write_at + 1;
      end
    end else if (done_seen) begin
      if (pending || !done)
        fail($sformatf("STATUS invalidate bits pending %0d done %0d after the invalidate finished", pending, done));
    end else if (pending) begin
      fail("STATUS.INVALIDATE_PENDING set with no invalidate written since reset");
    end
  endtask

  task automatic check_wave(int w, bit upper, bit [31:0] value, longint s);
    bit        recent;
    bit [47:0] pc;
    bit [47:0] old_pc;
    if (w >= NUM_WAVES) begin
      if (value != 0)
        fail($sformatf("register of absent wave %0d read %h", w, value));
      return;
    end
    recent = wave_redirect_at[w] >= s - 2;
    pc = wave_pc[w];
    old_pc = wave_old_pc[w];
    if (!upper) begin
      if (value != pc[31:0] && !(recent && value == old_pc[31:0]))
        fail($sformatf("WAVE_PC_LO[%0d] read %h, expected %h", w, value, pc[31:0]));
      return;
    end
    if (value[15:0] != pc[47:32] && !(recent && value[15:0] == old_pc[47:32]))
      fail($sformatf("WAVE_STATE[%0d] pc bits %h, expected %h", w, value[15:0], pc[47:32]));
    if (value[20] != wave_epoch[w] && !(recent && value[20] == wave_old_epoch[w]))
      fail($sformatf("WAVE_STATE[%0d] epoch %0d, expected %0d", w, value[20], wave_epoch[w]));
    if (value[17:16] == 2'd3)
      fail($sformatf("WAVE_STATE[%0d] state 3", w));
    if (!recent && !wave_pending[w] && wave_presented_at[w] < s && value[17:16] != 2'd0)
      fail($sformatf("WAVE_STATE[%0d] state %0d after its line was presented, expected idle", w, value[17:16]));
    if (value[19:18] != 0 || value[31:21] != 0)
      fail($sformatf("WAVE_STATE[%0d] read %h, unused bits set", w, value));
  endtask

  task automatic check_entry(int e, bit upper, bit [31:0] value, longint s);
    bit [3:0] depth_mask;
    if (!(id_out[e] && id_sent_at[e] < s)) begin
      if (upper && (value[15:10] != 0 || value[31:22] != 0))
        fail($sformatf("ORT_STATE[%0d] read %h, unused bits set", e, value));
      return;
    end
    if (!upper) begin
      if (value != id_line[e][31:0])
        fail($sformatf("ORT_ADDR_LO[%0d] read %h, expected %h", e, value, id_line[e][31:0]));
      return;
    end
    if (value[9:0] != id_line[e][41:32])
      fail($sformatf("ORT_STATE[%0d] address bits %h, expected %h", e, value[9:0], id_line[e][41:32]));
    if (!value[16] || !value[17] || value[18])
      fail($sformatf("ORT_STATE[%0d] read %h, expected valid, sent and not filling", e, value));
    depth_mask = id_ctx[e].depths | (id_demand[e] ? 4'b0001 : 4'b0000);
    if (!depth_mask[value[21:20]])
      fail($sformatf("ORT_STATE[%0d] depth %0d, expected one of mask %b", e, value[21:20], depth_mask));
    if (!id_demand[e] && !value[19])
      fail($sformatf("ORT_STATE[%0d] prefetch bit clear on an entry that no demand asked for", e));
    if (!id_cand[e] && value[19])
      fail($sformatf("ORT_STATE[%0d] prefetch bit set on a demand entry", e));
    if (value[15:10] != 0 || value[31:22] != 0)
      fail($sformatf("ORT_STATE[%0d] read %h, unused bits set", e, value));
  endtask

  task automatic check_waiters(int e, bit [31:0] value, longint s);
    if (!(id_out[e] && id_sent_at[e] < s))
      return;
    for (int w = 0; w < 32; w++) begin
      if (!value[w])
        continue;
      if (w >= NUM_WAVES) begin
        fail($sformatf("ORT_WAITERS[%0d] holds absent wave %0d", e, w));
        continue;
      end
      if (!(wave_line(w) == id_line[e] && wave_pending[w]) &&
          !(wave_redirect_at[w] >= s - 2 && wave_old_pc[w][47:6] == id_line[e]))
        fail($sformatf("ORT_WAITERS[%0d] holds wave %0d, which does not wait for line %h", e, w, id_line[e]));
    end
  endtask

  task automatic finish_transfer();
    if (reg_held_write) begin
      if (reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %h at the acknowledge of a write, expected zero", reg_rdata));
      if ({reg_held_addr[15:2], 2'b00} == REG_CTRL)
        ctrl = reg_held_wdata[7:0];
      if ({reg_held_addr[15:2], 2'b00} == REG_INVALIDATE && reg_held_wdata[0]) begin
        if (!inval_pending)
          inval_min_done = cycle;
        inval_min_done = inval_min_done + 128;
        inval_pending = 1'b1;
        done_seen = 1'b0;
        inval_write_at = cycle;
        resident.delete();
      end
    end else begin
      if ($isunknown(reg_rdata))
        fail("reg_rdata unknown at the acknowledge");
      else
        check_read(reg_held_addr, reg_rdata, reg_start);
    end
    last_rdata = reg_rdata;
    ack_count++;
    reg_last_ack = cycle;
  endtask

  // A transfer starts when reg_req is high and none is in progress, and its
  // acknowledge comes in the second cycle after the start.
  task automatic register_port();
    if (release_at + 2 > cycle) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack high before the register port takes transfers");
      return;
    end
    case (reg_phase)
      0: begin
        if (reg_ack === 1'b1)
          fail("reg_ack high with no transfer in progress");
        if (reg_req === 1'b1 && cycle != reg_last_ack) begin
          if ($isunknown({reg_write, reg_addr}))
            fail("register request fields unknown");
          reg_phase = 1;
          reg_start = cycle;
          reg_tentative = (reg_start_reading == 0) && (cycle == release_at + 2);
          reg_held_write = reg_write;
          reg_held_addr = reg_addr;
          reg_held_wdata = reg_wdata;
        end
      end
      1: begin
        if (reg_ack === 1'b1)
          fail("reg_ack in the first cycle after the start");
        reg_phase = 2;
      end
      default: begin
        if (reg_ack === 1'b1) begin
          if (reg_tentative) begin
            reg_start_reading = 2;
            note("register port took its first transfer 2 cycles after reset release");
          end
          reg_tentative = 1'b0;
          finish_transfer();
          reg_phase = 0;
        end else if (reg_tentative) begin
          reg_tentative = 1'b0;
          reg_start_reading = 3;
          note("register port took its first transfer 3 cycles after reset release");
          reg_start = reg_start + 1;
          reg_phase = 2;
        end else begin
          fail($sformatf("no reg_ack in the second cycle after the start in cycle %0d", reg_start));
          reg_phase = 0;
          reg_last_ack = cycle;
        end
      end
    endcase
  endtask

  // CYCLE

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      if (!in_reset)
        start_reset();
      else
        reset_edges++;
      if (prev_low)
        check_reset_outputs();
      prev_low = 1'b1;
    end else begin
      if (prev_low) begin
        check_reset_outputs();
        if (reset_edges < 4)
          fail($sformatf("rst_n low for %0d edges, the minimum is 4", reset_edges));
        release_at = cycle;
        in_reset = 1'b0;
        prev_low = 1'b0;
      end else if (active) begin
        if ($isunknown({fill_ready, redir_ready, req_valid, line_valid, reg_ack}))
          fail("a ready, valid or reg_ack output is unknown");
        walk_rules();
        expire_reasons();
        line_port();
        request_port();
        redirect_port();
        fill_port();
        register_port();
      end
    end
    tally_ring[cycle % 16] = tally;
  end

endmodule
