// Target resolver with the outstanding-request table, its free list and the request port.
module ipf_resolver #(
  parameter NUM_WAVES = 32
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 scan_en,

  input  wire                 fill_valid,
  output wire                 fill_ready,
  input  wire [3:0]           fill_id,
  input  wire [511:0]         fill_data,

  output reg                  req_valid,
  input  wire                 req_ready,
  output reg  [3:0]           req_id,
  output reg  [41:0]          req_addr,

  output wire                 fill_write_valid,
  output wire                 fill_bank_reserved,
  output wire [1:0]           fill_write_bank,
  output wire [6:0]           fill_write_set,
  output wire [32:0]          fill_write_tag,
  output wire [511:0]         fill_write_data,
  output wire [2:0]           fill_write_slot,
  output wire [1:0]           fill_write_depth,
  output wire [4:0]           fill_write_wave,

  output wire [1:0]           hold_query_bank,
  output wire [6:0]           hold_query_set,
  input  wire                 hold_hit,

  output wire                 wake_valid,
  output wire [NUM_WAVES-1:0] wake_mask,

  input  wire                 redirect_apply,
  input  wire [4:0]           redirect_wave,

  input  wire                 taken_valid,
  input  wire [41:0]          taken_addr,
  input  wire [2:0]           taken_slot,
  input  wire                 fall_valid,
  input  wire [41:0]          fall_addr,
  input  wire [1:0]           candidate_depth,
  input  wire [4:0]           candidate_wave,

  input  wire [3:0]           read_bank_busy,
  output wire [3:0]           candidate_read_valid,
  output wire [27:0]          candidate_read_set,
  input  wire [135:0]         tag_read_data,

  input  wire                 demand_valid,
  input  wire [4:0]           demand_wave,
  input  wire [41:0]          demand_addr,
  input  wire [2:0]           demand_slot,
  output reg                  demand_done,
  output reg  [4:0]           demand_done_wave,
  output reg                  demand_wait,

  input  wire                 allocation_stop,
  input  wire [3:0]           prefetch_share,     // at most 12
  input  wire                 walk_ending,
  output wire                 ort_empty,
  output reg  [4:0]           ort_count,

  input  wire [3:0]           ort_read_index,
  output wire [41:0]          ort_read_addr,
  output wire                 ort_read_valid,
  output wire                 ort_read_sent,
  output wire                 ort_read_filling,
  output wire                 ort_read_prefetch,
  output wire [1:0]           ort_read_depth,
  output wire [NUM_WAVES-1:0] ort_read_waiters,

  output reg                  count_request_sent,
  output reg  [2:0]           count_prefetch_dropped,
  output reg  [1:0]           count_candidate_dropped,
  output wire                 count_protocol_error,
  output reg                  count_demand_merge,
  output wire                 count_demand_retry
);

  localparam ENTRIES = 16;

  integer i;
  integer j;
  genvar  b;
  genvar  e;
  genvar  w;

  // ORT FIELDS, ONE BUS A FIELD

  wire [ENTRIES-1:0]           entry_valid;
  wire [ENTRIES-1:0]           entry_sent;
  wire [ENTRIES-1:0]           entry_filling;
  wire [ENTRIES-1:0]           entry_prefetch;
  wire [ENTRIES*42-1:0]        entry_addr;
  wire [ENTRIES*3-1:0]         entry_slot;
  wire [ENTRIES*2-1:0]         entry_depth;
  wire [ENTRIES*5-1:0]         entry_wave;
  wire [ENTRIES*NUM_WAVES-1:0] entry_waiters;

  // REDIRECT

  wire [NUM_WAVES-1:0] redirect_mask;

  generate
    for (w = 0; w < NUM_WAVES; w = w + 1) begin : gen_redirect
      assign redirect_mask[w] = redirect_apply & (redirect_wave == w);
    end
  endgenerate

  // CYCLE 0: FILL INPUT AND ORT READ BY IDENTIFIER

  wire       fill_accepted;
  wire [3:0] fill_write_entry;
  wire       wake_hold;
  wire [8:0] wake_slot;

  reg        fill_entry_accept;
  reg [41:0] fill_entry_addr;
  reg [2:0]  fill_entry_slot;
  reg [1:0]  fill_entry_depth;
  reg [4:0]  fill_entry_wave;

  always @* begin
    fill_entry_accept = 1'b0;
    fill_entry_addr = 42'd0;
    fill_entry_slot = 3'd0;
    fill_entry_depth = 2'd0;
    fill_entry_wave = 5'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (fill_id == i[3:0]) begin
        fill_entry_accept = fill_entry_accept | (entry_valid[i] & entry_sent[i]);
        fill_entry_addr = fill_entry_addr | entry_addr[42*i +: 42];
        fill_entry_slot = fill_entry_slot | entry_slot[3*i +: 3];
        fill_entry_depth = fill_entry_depth | entry_depth[2*i +: 2];
        fill_entry_wave = fill_entry_wave | entry_wave[5*i +: 5];
      end
    end
  end

  ipf_fill_input u_fill_input (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .walk_ending          (walk_ending),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_id              (fill_id),
    .fill_data            (fill_data),
    .entry_accept         (fill_entry_accept),
    .entry_addr           (fill_entry_addr),
    .entry_slot           (fill_entry_slot),
    .entry_depth          (fill_entry_depth),
    .entry_wave           (fill_entry_wave),
    .fill_accepted        (fill_accepted),
    .count_protocol_error (count_protocol_error),
    .hold_hit             (hold_hit),
    .wake_hold            (wake_hold),
    .wake_slot            (wake_slot),
    .fill_bank_reserved   (fill_bank_reserved),
    .fill_write_valid     (fill_write_valid),
    .fill_write_entry     (fill_write_entry),
    .fill_write_bank      (fill_write_bank),
    .fill_write_set       (fill_write_set),
    .fill_write_tag       (fill_write_tag),
    .fill_write_data      (fill_write_data),
    .fill_write_slot      (fill_write_slot),
    .fill_write_depth     (fill_write_depth),
    .fill_write_wave      (fill_write_wave)
  );

  assign hold_query_bank = fill_write_bank;
  assign hold_query_set = fill_write_set;

  // CYCLE 2: WAKE AND RELEASE

  // An entry is filling in the wake cycle only, and is released at its end.
  wire [ENTRIES-1:0] waking;
  reg  [NUM_WAVES-1:0] waking_waiters;
  reg  [8:0]           waking_slot;
  reg  [3:0]           waking_index;

  assign waking = entry_valid & entry_filling;

  always @* begin
    waking_waiters = {NUM_WAVES{1'b0}};
    waking_slot = 9'd0;
    waking_index = 4'd0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      waking_waiters = waking_waiters | ({NUM_WAVES{waking[i]}} & entry_waiters[i*NUM_WAVES +: NUM_WAVES]);
      waking_slot = waking_slot | ({9{waking[i]}} & entry_addr[i*42 +: 9]);
      waking_index = waking_index | ({4{waking[i]}} & i[3:0]);
    end
  end

  assign wake_valid = |waking;
  assign wake_mask = waking_waiters;
  assign wake_hold = |waking_waiters;
  assign wake_slot = waking_slot;

  // FREE LIST

  // Identifiers leave in the order they were freed. The count is kept
  // beside the pointers so that the room checks start from a register, and
  // the head is one-hot so that the five head identifiers need no decoder.
  wire [63:0] free_list;
  reg  [15:0] free_head;
  reg  [3:0]  free_tail;
  reg  [4:0]  free_count;
  reg  [19:0] free_next;            // the five identifiers at the head

  always @* begin
    free_next = 20'd0;
    for (j = 0; j < 5; j = j + 1)
      for (i = 0; i < ENTRIES; i = i + 1)
        free_next[4*j +: 4] = free_next[4*j +: 4] | ({4{free_head[i]}} & free_list[4*((i+j)%16) +: 4]);
  end

  // CYCLE 3: TAG BANK ARBITRATION

  // Sources in order of priority: the held taken and fall-through
  // candidates, then the new taken and fall-through candidates.
  reg         held_taken_valid;
  reg  [41:0] held_taken_addr;
  reg  [2:0]  held_taken_slot;
  reg         held_fall_valid;
  reg  [41:0] held_fall_addr;
  reg  [1:0]  held_depth;
  reg  [4:0]  held_wave;

  wire [3:0]   source_valid;
  wire [167:0] source_addr;
  wire [11:0]  source_slot;
  wire [7:0]   source_depth;
  wire [19:0]  source_wave;

  assign source_valid = {fall_valid, taken_valid, held_fall_valid, held_taken_valid};
  assign source_addr = {fall_addr, taken_addr, held_fall_addr, held_taken_addr};
  assign source_slot = {3'd0, taken_slot, 3'd0, held_taken_slot};
  assign source_depth = {candidate_depth, candidate_depth, held_depth, held_depth};
  assign source_wave = {candidate_wave, candidate_wave, held_wave, held_wave};

  wire [15:0] source_wants;         // source s, bank b at [4s+b]
  wire [15:0] source_wins;
  wire [3:0]  bank_wanted;
  wire [3:0]  granted;

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank_pick
      assign source_wants[b] = source_valid[0] & (source_addr[1:0] == b);
      assign source_wants[4+b] = source_valid[1] & (source_addr[43:42] == b);
      assign source_wants[8+b] = source_valid[2] & (source_addr[85:84] == b);
      assign source_wants[12+b] = source_valid[3] & (source_addr[127:126] == b);
      assign source_wins[b] = source_wants[b];
      assign source_wins[4+b] = source_wants[4+b] & ~source_wants[b];
      assign source_wins[8+b] = source_wants[8+b] & ~source_wants[4+b] & ~source_wants[b];
      assign source_wins[12+b] = source_wants[12+b] & ~source_wants[8+b] & ~source_wants[4+b] & ~source_wants[b];
      assign bank_wanted[b] = |{source_wants[12+b], source_wants[8+b], source_wants[4+b], source_wants[b]};
      assign candidate_read_valid[b] = bank_wanted[b] & ~read_bank_busy[b];
    end
  endgenerate

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_grant
      assign granted[b] = |(source_wins[4*b+3:4*b] & ~read_bank_busy);
    end
  endgenerate

  // winner of each bank
  reg [27:0] pick_set;
  reg [7:0]  pick_rank;
  reg [159:0] pick_addr;            // bits [41:2] of the line address
  reg [11:0] pick_slot;
  reg [7:0]  pick_depth;
  reg [19:0] pick_wave;

  always @* begin
    pick_set = 28'd0;
    pick_rank = 8'd0;
    pick_addr = 160'd0;
    pick_slot = 12'd0;
    pick_depth = 8'd0;
    pick_wave = 20'd0;
    for (j = 0; j < 4; j = j + 1) begin
      for (i = 0; i < 4; i = i + 1) begin
        if (source_wins[4*i+j]) begin
          pick_set[7*j +: 7] = pick_set[7*j +: 7] | source_addr[42*i+2 +: 7];
          pick_rank[2*j +: 2] = pick_rank[2*j +: 2] | i[1:0];
          pick_addr[40*j +: 40] = pick_addr[40*j +: 40] | source_addr[42*i+2 +: 40];
          pick_slot[3*j +: 3] = pick_slot[3*j +: 3] | source_slot[3*i +: 3];
          pick_depth[2*j +: 2] = pick_depth[2*j +: 2] | source_depth[2*i +: 2];
          pick_wave[5*j +: 5] = pick_wave[5*j +: 5] | source_wave[5*i +: 5];
        end
      end
    end
  end

  assign candidate_read_set = pick_set;

  // A new candidate that loses waits once in the holding register. Both
  // held candidates always come from the same line, so they share depth and wave.
  always @(posedge clk) begin
    if (reset) begin
      held_taken_valid <= 1'b0;
      held_fall_valid <= 1'b0;
      count_candidate_dropped <= 2'd0;
    end else begin
      held_taken_valid <= taken_valid & ~granted[2];
      held_fall_valid <= fall_valid & ~granted[3];
      count_candidate_dropped <= {1'b0, held_taken_valid & ~granted[0]} + {1'b0, held_fall_valid & ~granted[1]};
    end
  end

  always @(posedge clk) begin
    if (taken_valid) begin
      held_taken_addr <= taken_addr;
      held_taken_slot <= taken_slot;
    end
    if (fall_valid)
      held_fall_addr <= fall_addr;
    if (taken_valid | fall_valid) begin
      held_depth <= candidate_depth;
      held_wave <= candidate_wave;
    end
  end

  // CYCLE 4: LOOKUP REGISTERS, ONE LANE A TAG BANK

  reg [3:0]   lane_valid;
  reg [7:0]   lane_rank;
  reg [159:0] lane_addr;
  reg [11:0]  lane_slot;
  reg [7:0]   lane_depth;
  reg [19:0]  lane_wave;

  always @(posedge clk) begin
    if (reset)
      lane_valid <= 4'd0;
    else
      lane_valid <= candidate_read_valid;
  end

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_lane
      // loaded on the wish alone, to keep read_bank_busy off the enables
      always @(posedge clk) begin
        if (bank_wanted[b]) begin
          lane_rank[2*b +: 2] <= pick_rank[2*b +: 2];
          lane_addr[40*b +: 40] <= pick_addr[40*b +: 40];
          lane_slot[3*b +: 3] <= pick_slot[3*b +: 3];
          lane_depth[2*b +: 2] <= pick_depth[2*b +: 2];
          lane_wave[5*b +: 5] <= pick_wave[5*b +: 5];
        end
      end
    end
  endgenerate

  // CYCLE 5 REGISTERS

  reg [3:0]   choose_valid;
  reg [7:0]   choose_rank;
  reg [159:0] choose_addr;
  reg [11:0]  choose_slot;
  reg [7:0]   choose_depth;
  reg [19:0]  choose_wave;
  reg [3:0]   choose_with_demand;   // same line as the demand beside it

  reg         demand_stage_valid;
  reg  [4:0]  demand_stage_wave;
  reg  [41:0] demand_stage_addr;
  reg  [2:0]  demand_stage_slot;
  reg         demand_stage_hit;
  reg         demand_stage_filling;
  reg         demand_stage_joins;   // matched an allocation of the previous cycle
  reg  [3:0]  demand_stage_target;

  wire        demand_allocate;
  wire [3:0]  lane_allocate;
  wire [15:0] lane_index;

  // CYCLE 4: MATCH

  // A lane matches the tag it read, every entry of its bank, and the lookups
  // in the decide stage that allocate in this cycle.
  wire [3:0] lane_tag_hit;
  wire [3:0] lane_entry_hit;
  wire [3:0] lane_in_flight;
  wire [3:0] lane_with_demand;

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_match
      wire [ENTRIES-1:0] entry_hit;
      wire [39:0]        address;

      assign address = lane_addr[40*b +: 40];
      assign lane_tag_hit[b] = tag_read_data[34*b] & (tag_read_data[34*b+1 +: 33] == address[39:7]);

      for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry_hit
        assign entry_hit[e] = entry_valid[e] & (entry_addr[42*e +: 42] == {address, b[1:0]});
      end

      assign lane_entry_hit[b] = |entry_hit;
      assign lane_in_flight[b] = (lane_allocate[b] & (choose_addr[40*b +: 40] == address))
                               | (demand_allocate & (demand_stage_addr == {address, b[1:0]}));
      assign lane_with_demand[b] = demand_valid & (demand_addr == {address, b[1:0]});
    end
  endgenerate

  // A demand comes two cycles after its tag read, but needs no match against
  // the entry released in the previous cycle: that entry's line was written
  // in the cycle of the read, and no read uses the bank that a fill writes.
  wire [ENTRIES-1:0] demand_hits;
  wire               demand_cancel;
  wire               demand_live;
  reg  [3:0]         demand_hit_index;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_demand_hit
      assign demand_hits[e] = entry_valid[e] & (entry_addr[42*e +: 42] == demand_addr);
    end
  endgenerate

  always @* begin
    demand_hit_index = 4'd0;
    for (i = 0; i < ENTRIES; i = i + 1)
      demand_hit_index = demand_hit_index | ({4{demand_hits[i]}} & i[3:0]);
  end

  wire [1:0] demand_bank;
  wire       demand_joins_demand;
  wire       demand_joins_lane;
  wire [3:0] lane_holds_demand;     // decide-stage lane with the demand's line
  reg  [3:0] joined_index;

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_demand_lane
      assign lane_holds_demand[b] = (demand_bank == b) & (choose_addr[40*b +: 40] == demand_addr[41:2]);
    end
  endgenerate

  always @* begin
    joined_index = 4'd0;
    for (i = 0; i < 4; i = i + 1)
      if (demand_bank == i[1:0])
        joined_index = joined_index | lane_index[4*i +: 4];
  end

  assign demand_bank = demand_addr[1:0];
  assign demand_joins_demand = demand_allocate & (demand_stage_addr == demand_addr);
  assign demand_joins_lane = |(lane_allocate & lane_holds_demand);
  assign demand_cancel = redirect_apply & (redirect_wave == demand_wave);
  assign demand_live = demand_valid & ~demand_cancel;

  always @(posedge clk) begin
    if (reset) begin
      choose_valid <= 4'd0;
      demand_stage_valid <= 1'b0;
    end else begin
      choose_valid <= lane_valid & ~lane_tag_hit & ~lane_entry_hit & ~lane_in_flight;
      demand_stage_valid <= demand_live;
    end
  end

  always @(posedge clk) begin
    choose_rank <= lane_rank;
    choose_addr <= lane_addr;
    choose_slot <= lane_slot;
    choose_depth <= lane_depth;
    choose_wave <= lane_wave;
    choose_with_demand <= lane_with_demand;
  end

  always @(posedge clk) begin
    if (demand_valid) begin
      demand_stage_wave <= demand_wave;
      demand_stage_addr <= demand_addr;
      demand_stage_slot <= demand_slot;
      demand_stage_hit <= |demand_hits;
      demand_stage_filling <= |(demand_hits & entry_filling);
      demand_stage_joins <= demand_joins_demand | demand_joins_lane;
      if (|demand_hits)
        demand_stage_target <= demand_hit_index;
      else if (demand_joins_demand)
        demand_stage_target <= free_next[3:0];
      else
        demand_stage_target <= joined_index;
    end
  end

  // CYCLE 5: DECIDE

  // demand merge, allocation or retry
  wire demand_stage_cancel;
  wire demand_stage_live;
  wire target_filling;
  wire target_prefetch;
  wire demand_merge;

  assign demand_stage_cancel = redirect_apply & (redirect_wave == demand_stage_wave);
  assign demand_stage_live = demand_stage_valid & ~demand_stage_cancel;
  assign target_filling = entry_filling[demand_stage_target];
  assign target_prefetch = entry_prefetch[demand_stage_target];
  assign demand_merge = demand_stage_live & (demand_stage_hit ? ~(demand_stage_filling | target_filling) : demand_stage_joins);
  assign demand_allocate = demand_stage_live & ~demand_stage_hit & ~demand_stage_joins & ~allocation_stop & (free_count != 5'd0);

  always @(posedge clk) begin
    if (reset) begin
      demand_done <= 1'b0;
      count_demand_merge <= 1'b0;
    end else begin
      demand_done <= demand_stage_live;
      count_demand_merge <= demand_merge;
    end
  end

  always @(posedge clk) begin
    demand_done_wave <= demand_stage_wave;
    demand_wait <= demand_merge | demand_allocate;
  end

  assign count_demand_retry = demand_done & ~demand_wait;

  // CANDIDATE ORDER

  // A candidate for the demand's line leaves the entry to the demand. It is
  // counted as dropped when the demand does not allocate after all, so that
  // the late demand outcome never reaches the order below.
  wire [3:0] candidate_wants;
  wire [3:0] candidate_yields;
  reg  [7:0] candidate_order;       // older candidates that also want an entry

  assign candidate_yields = choose_valid & choose_with_demand & {4{demand_stage_valid & ~demand_stage_hit & ~demand_stage_joins}};
  assign candidate_wants = choose_valid & ~candidate_yields;

  always @* begin
    candidate_order = 8'd0;
    for (j = 0; j < 4; j = j + 1)
      for (i = 0; i < 4; i = i + 1)
        if ((i != j) && candidate_wants[i] && (choose_rank[2*i +: 2] < choose_rank[2*j +: 2]))
          candidate_order[2*j +: 2] = candidate_order[2*j +: 2] + 2'd1;
  end

  // PREFETCH AND FREE ROOM

  // Room is checked for each position in the order from registers, and the
  // demand outcome only selects among the results. A prefetch entry that the
  // demand joins in this cycle already counts as a demand entry.
  reg [4:0] prefetch_total;         // valid prefetch entries

  wire [3:0] share_fits;            // position k fits in the prefetch share
  wire [3:0] share_fits_joined;     // the same with one prefetch entry joined
  wire [3:0] free_fits;             // position k finds a free entry
  wire [3:0] free_fits_demand;      // the same behind the demand's entry

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_room
      assign share_fits[b] = prefetch_total + b < {1'b0, prefetch_share};
      assign share_fits_joined[b] = prefetch_total + b <= {1'b0, prefetch_share};
      assign free_fits[b] = b < free_count;
      assign free_fits_demand[b] = b + 1 < free_count;
    end
  endgenerate

  wire joined_prefetch;

  assign joined_prefetch = demand_merge & target_prefetch;

  // The count is kept rather than added up from the table, because the sum
  // of 16 bits would start the longest path of this stage.
  wire released_prefetch;

  assign released_prefetch = |(waking & entry_prefetch);

  always @(posedge clk) begin
    if (reset)
      prefetch_total <= 5'd0;
    else
      prefetch_total <= prefetch_total + {4'd0, lane_allocate[0]} + {4'd0, lane_allocate[1]} + {4'd0, lane_allocate[2]}
                      + {4'd0, lane_allocate[3]} - {4'd0, released_prefetch} - {4'd0, joined_prefetch};
  end

  // CANDIDATE ALLOCATION

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_allocate
      wire [1:0] order;
      wire       share_ok;
      wire       free_ok;
      reg  [3:0] index_first;
      reg  [3:0] index_second;

      assign order = candidate_order[2*b +: 2];
      assign share_ok = joined_prefetch ? share_fits_joined[order] : share_fits[order];
      assign free_ok = demand_allocate ? free_fits_demand[order] : free_fits[order];
      assign lane_allocate[b] = candidate_wants[b] & ~allocation_stop & share_ok & free_ok;

      always @* begin
        index_first = 4'd0;
        index_second = 4'd0;
        for (i = 0; i < 4; i = i + 1) begin
          if (order == i[1:0]) begin
            index_first = index_first | free_next[4*i +: 4];
            index_second = index_second | free_next[4*i+4 +: 4];
          end
        end
      end

      assign lane_index[4*b+3:4*b] = demand_allocate ? index_second : index_first;
    end
  endgenerate

  wire [2:0] allocations;
  wire [3:0] candidate_dropped;

  assign allocations = {2'd0, demand_allocate} + {2'd0, lane_allocate[0]} + {2'd0, lane_allocate[1]}
                     + {2'd0, lane_allocate[2]} + {2'd0, lane_allocate[3]};
  assign candidate_dropped = (candidate_wants & ~lane_allocate) | (candidate_yields & {4{~demand_allocate}});

  always @(posedge clk) begin
    if (reset)
      count_prefetch_dropped <= 3'd0;
    else
      count_prefetch_dropped <= {2'd0, candidate_dropped[0]} + {2'd0, candidate_dropped[1]}
                              + {2'd0, candidate_dropped[2]} + {2'd0, candidate_dropped[3]};
  end

  // FREE LIST UPDATE

  reg [15:0] free_head_next;

  always @* begin
    free_head_next = free_head;
    for (i = 1; i < 6; i = i + 1)
      if (allocations == i[2:0])
        free_head_next = (free_head << i) | (free_head >> (16 - i));
  end

  always @(posedge clk) begin
    if (reset) begin
      free_head <= 16'd1;
      free_tail <= 4'd0;
      free_count <= 5'd16;
    end else begin
      free_head <= free_head_next;
      free_tail <= free_tail + {3'd0, wake_valid};
      free_count <= free_count - {2'd0, allocations} + {4'd0, wake_valid};
    end
  end

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_free_slot
      reg [3:0] index;

      always @(posedge clk) begin
        if (reset)
          index <= e;
        else if (wake_valid & (free_tail == e))
          index <= waking_index;
      end

      assign free_list[4*e +: 4] = index;
    end
  endgenerate

  // ORT ENTRIES

  wire [NUM_WAVES-1:0] demand_wave_mask;

  generate
    for (w = 0; w < NUM_WAVES; w = w + 1) begin : gen_demand_wave
      assign demand_wave_mask[w] = (demand_stage_wave == w);
    end
  endgenerate

  wire request_taken;

  assign request_taken = req_valid & req_ready;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
      reg                 valid;
      reg                 sent;
      reg                 filling;
      reg                 prefetch;
      reg [41:0]          addr;
      reg [2:0]           slot;
      reg [1:0]           depth;
      reg [4:0]           wave;
      reg [NUM_WAVES-1:0] waiters;

      wire       from_demand;
      wire [3:0] from_lane;
      wire       allocate;
      wire       merge_here;

      assign from_demand = demand_allocate & (free_next[3:0] == e);
      assign from_lane[0] = lane_allocate[0] & (lane_index[3:0] == e);
      assign from_lane[1] = lane_allocate[1] & (lane_index[7:4] == e);
      assign from_lane[2] = lane_allocate[2] & (lane_index[11:8] == e);
      assign from_lane[3] = lane_allocate[3] & (lane_index[15:12] == e);
      assign allocate = from_demand | (|from_lane);
      assign merge_here = demand_merge & (demand_stage_target == e);

      always @(posedge clk) begin
        if (reset) begin
          valid <= 1'b0;
          filling <= 1'b0;
        end else begin
          valid <= allocate | (valid & ~filling);
          filling <= fill_write_valid & (fill_write_entry == e);
        end
      end

      // The sent bit falls when the fill is taken, so that a second fill
      // with the same identifier is dropped while the first still waits.
      always @(posedge clk) begin
        if (allocate)
          sent <= 1'b0;
        else if (request_taken & (req_id == e))
          sent <= 1'b1;
        else if (fill_accepted & (fill_id == e))
          sent <= 1'b0;
      end

      always @(posedge clk) begin
        if (allocate)
          prefetch <= ~from_demand;
        else if (merge_here)
          prefetch <= 1'b0;
      end

      always @(posedge clk) begin
        if (allocate) begin
          addr <= ({42{from_demand}} & demand_stage_addr)
                | ({42{from_lane[0]}} & {choose_addr[39:0], 2'd0})
                | ({42{from_lane[1]}} & {choose_addr[79:40], 2'd1})
                | ({42{from_lane[2]}} & {choose_addr[119:80], 2'd2})
                | ({42{from_lane[3]}} & {choose_addr[159:120], 2'd3});
          slot <= ({3{from_demand}} & demand_stage_slot)
                | ({3{from_lane[0]}} & choose_slot[2:0])
                | ({3{from_lane[1]}} & choose_slot[5:3])
                | ({3{from_lane[2]}} & choose_slot[8:6])
                | ({3{from_lane[3]}} & choose_slot[11:9]);
          depth <= ({2{from_lane[0]}} & choose_depth[1:0])
                 | ({2{from_lane[1]}} & choose_depth[3:2])
                 | ({2{from_lane[2]}} & choose_depth[5:4])
                 | ({2{from_lane[3]}} & choose_depth[7:6]);
          wave <= ({5{from_demand}} & demand_stage_wave)
                | ({5{from_lane[0]}} & choose_wave[4:0])
                | ({5{from_lane[1]}} & choose_wave[9:5])
                | ({5{from_lane[2]}} & choose_wave[14:10])
                | ({5{from_lane[3]}} & choose_wave[19:15]);
        end
      end

      always @(posedge clk) begin
        if (allocate)
          waiters <= {NUM_WAVES{from_demand}} & demand_wave_mask;
        else
          waiters <= (waiters | ({NUM_WAVES{merge_here}} & demand_wave_mask)) & ~redirect_mask;
      end

      assign entry_valid[e] = valid;
      assign entry_sent[e] = sent;
      assign entry_filling[e] = filling;
      assign entry_prefetch[e] = prefetch;
      assign entry_addr[42*e +: 42] = addr;
      assign entry_slot[3*e +: 3] = slot;
      assign entry_depth[2*e +: 2] = depth;
      assign entry_wave[5*e +: 5] = wave;
      assign entry_waiters[NUM_WAVES*e +: NUM_WAVES] = waiters;
    end
  endgenerate

  // REQUEST QUEUE

  // Entries queue in allocation order, which is the order they leave the
  // free list. The port register takes this cycle's first allocation
  // directly when the queue is empty.
  wire [63:0] queue_list;
  reg  [3:0]  queue_head;
  reg  [3:0]  queue_tail;
  reg  [4:0]  queue_count;
  wire        queue_empty;
  reg  [3:0]  queue_first;
  reg  [41:0] queue_first_addr;

  assign queue_empty = (queue_count == 5'd0);

  always @* begin
    queue_first = 4'd0;
    for (i = 0; i < ENTRIES; i = i + 1)
      if (queue_head == i[3:0])
        queue_first = queue_first | queue_list[4*i +: 4];
  end

  always @* begin
    queue_first_addr = 42'd0;
    for (i = 0; i < ENTRIES; i = i + 1)
      if (queue_first == i[3:0])
        queue_first_addr = queue_first_addr | entry_addr[42*i +: 42];
  end

  // The first candidate in the order is known from registers, and only the
  // demand outcome picks between it and the demand.
  reg [41:0] first_candidate_addr;

  always @* begin
    first_candidate_addr = 42'd0;
    for (i = 0; i < 4; i = i + 1)
      if (candidate_wants[i] && (candidate_order[2*i +: 2] == 2'd0))
        first_candidate_addr = {choose_addr[40*i +: 40], i[1:0]};
  end

  wire port_open;
  wire pending;

  assign port_open = ~req_valid | req_ready;
  assign pending = ~queue_empty | demand_allocate | (|lane_allocate);

  always @(posedge clk) begin
    if (reset) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      req_valid <= 1'b0;
      count_request_sent <= 1'b0;
    end else begin
      queue_head <= queue_head + {3'd0, port_open & pending};
      queue_tail <= queue_tail + {1'b0, allocations};
      queue_count <= queue_count + {2'd0, allocations} - {4'd0, port_open & pending};
      if (port_open)
        req_valid <= pending;
      count_request_sent <= request_taken;
    end
  end

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_queue_slot
      reg  [3:0] index;
      wire [3:0] offset;
      reg  [3:0] source;

      assign offset = e[3:0] - queue_tail;

      always @* begin
        source = 4'd0;
        for (i = 0; i < 5; i = i + 1)
          if (offset == i[3:0])
            source = source | free_next[4*i +: 4];
      end

      always @(posedge clk) begin
        if ({1'b0, offset} < {2'd0, allocations})
          index <= source;
      end

      assign queue_list[4*e +: 4] = index;
    end
  endgenerate

  always @(posedge clk) begin
    if (port_open & pending) begin
      if (queue_empty) begin
        req_id <= free_next[3:0];
        req_addr <= demand_allocate ? demand_stage_addr : first_candidate_addr;
      end else begin
        req_id <= queue_first;
        req_addr <= queue_first_addr;
      end
    end
  end

  // STATUS AND READ-BACK

  always @* begin
    ort_count = 5'd0;
    for (i = 0; i < ENTRIES; i = i + 1)
      ort_count = ort_count + {4'd0, entry_valid[i]};
  end

  assign ort_empty = ~|entry_valid;

  // A free entry reads zero.
  reg                 read_valid;
  reg                 read_sent;
  reg                 read_filling;
  reg                 read_prefetch;
  reg [41:0]          read_addr;
  reg [1:0]           read_depth;
  reg [NUM_WAVES-1:0] read_waiters;

  always @* begin
    read_valid = 1'b0;
    read_sent = 1'b0;
    read_filling = 1'b0;
    read_prefetch = 1'b0;
    read_addr = 42'd0;
    read_depth = 2'd0;
    read_waiters = {NUM_WAVES{1'b0}};
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if ((ort_read_index == i[3:0]) && entry_valid[i]) begin
        read_valid = 1'b1;
        read_sent = entry_sent[i];
        read_filling = entry_filling[i];
        read_prefetch = entry_prefetch[i];
        read_addr = entry_addr[42*i +: 42];
        read_depth = entry_depth[2*i +: 2];
        read_waiters = entry_waiters[NUM_WAVES*i +: NUM_WAVES];
      end
    end
  end

  assign ort_read_valid = read_valid;
  assign ort_read_sent = read_sent;
  assign ort_read_filling = read_filling;
  assign ort_read_prefetch = read_prefetch;
  assign ort_read_addr = read_addr;
  assign ort_read_depth = read_depth;
  assign ort_read_waiters = read_waiters;

endmodule
