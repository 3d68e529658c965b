// Lookahead scanner that turns each filled line into its prefetch candidates.
module ipf_scanner (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         line_valid,
  input  wire [511:0] line_data,
  input  wire [41:0]  line_addr,
  input  wire [2:0]   line_entry_slot,
  input  wire [1:0]   line_depth,
  input  wire [4:0]   line_wave,
  input  wire         prefetch_enable,
  input  wire [1:0]   lookahead,
  output reg          taken_valid,
  output reg  [41:0]  taken_addr,
  output reg  [2:0]   taken_slot,
  output reg          fall_valid,
  output reg  [41:0]  fall_addr,
  output reg  [1:0]   candidate_depth,
  output reg  [4:0]   candidate_wave,
  output reg          line_scanned
);

  // CYCLE 1: CLASSIFY AND PICK

  wire [7:0] entry_mask;
  wire [7:0] slot_eligible;

  assign entry_mask = 8'hff << line_entry_slot;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_slot
      wire [4:0] opcode;
      wire       transfer;

      assign opcode = line_data[64*k+63:64*k+59];
      assign transfer = (opcode[4:3] == 2'b11) & (~opcode[2] | (opcode[1:0] == 2'b00));
      assign slot_eligible[k] = transfer & entry_mask[k];
    end
  endgenerate

  // lowest eligible slot, one-hot
  wire [7:0] first_slot;
  wire       found;

  assign first_slot = slot_eligible & ~(slot_eligible - 8'd1);
  assign found = |slot_eligible;

  wire [2:0] first_index;

  assign first_index[0] = first_slot[1] | first_slot[3] | first_slot[5] | first_slot[7];
  assign first_index[1] = first_slot[2] | first_slot[3] | first_slot[6] | first_slot[7];
  assign first_index[2] = first_slot[4] | first_slot[5] | first_slot[6] | first_slot[7];

  // opcode and immediate of the picked slot
  reg [2:0]  first_opcode;
  reg [31:0] first_offset;
  integer    i;

  always @* begin
    first_opcode = 3'd0;
    first_offset = 32'd0;
    for (i = 0; i < 8; i = i + 1) begin
      first_opcode = first_opcode | ({3{first_slot[i]}} & line_data[64*i+59 +: 3]);
      first_offset = first_offset | ({32{first_slot[i]}} & line_data[64*i +: 32]);
    end
  end

  // outcome by class
  wire is_branch;
  wire is_call;
  wire is_return;
  wire has_target;
  wire allowed;

  assign is_branch = found & (first_opcode == 3'b001);
  assign is_call = found & (first_opcode == 3'b010);
  assign is_return = found & (first_opcode == 3'b011);
  assign has_target = found & ~first_opcode[2] & ~(first_opcode[1] & first_opcode[0]);
  assign allowed = prefetch_enable & (line_depth < lookahead);

  reg         stage_valid;
  reg         stage_target;    // jump, branch or call, candidates allowed
  reg         stage_return;    // return, candidates allowed
  reg         stage_fall;
  reg         stage_push;
  reg         stage_pop;
  reg [41:0]  stage_addr;
  reg [2:0]   stage_slot;
  reg [31:0]  stage_offset;
  reg [1:0]   stage_depth;
  reg [4:0]   stage_wave;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_target <= 1'b0;
      stage_return <= 1'b0;
      stage_fall <= 1'b0;
      stage_push <= 1'b0;
      stage_pop <= 1'b0;
    end else begin
      stage_valid <= line_valid;
      stage_target <= line_valid & allowed & has_target;
      stage_return <= line_valid & allowed & is_return;
      stage_fall <= line_valid & allowed & (~found | is_branch);
      stage_push <= line_valid & is_call;
      stage_pop <= line_valid & is_return;
    end
  end

  always @(posedge clk) begin
    stage_addr <= line_addr;
    stage_slot <= first_index;
    stage_offset <= first_offset;
    stage_depth <= line_depth;
    stage_wave <= line_wave;
  end

  // CYCLE 2: TARGET AND RETURN STACK

  // The target add is carry-selected in 8-bit blocks, and the upper 13 bits
  // only move by one, so a ripple adder from synthesis cannot set the cycle.
  wire [31:0] base_low;
  wire [4:0]  block_carry;
  wire [31:0] target_low;

  assign base_low = {stage_addr[28:0], stage_slot};
  assign block_carry[0] = 1'b0;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_block
      wire [8:0] sum_carry_clear;
      wire [8:0] sum_carry_set;

      assign sum_carry_clear = {1'b0, base_low[8*b +: 8]} + {1'b0, stage_offset[8*b +: 8]};
      assign sum_carry_set = {1'b0, base_low[8*b +: 8]} + {1'b0, stage_offset[8*b +: 8]} + 9'd1;
      assign target_low[8*b +: 8] = block_carry[b] ? sum_carry_set[7:0] : sum_carry_clear[7:0];
      assign block_carry[b+1] = block_carry[b] ? sum_carry_set[8] : sum_carry_clear[8];
    end
  endgenerate

  wire [12:0] base_high;
  wire [12:0] base_high_up;
  wire [12:0] base_high_down;
  wire [12:0] target_high;

  assign base_high = stage_addr[41:29];
  assign base_high_up = base_high + 13'd1;
  assign base_high_down = base_high - 13'd1;
  assign target_high = (block_carry[4] == stage_offset[31]) ? base_high : (block_carry[4] ? base_high_up : base_high_down);

  wire [44:0] target;
  wire [41:0] next_addr;
  wire [47:3] return_pc;

  assign target = {target_high, target_low};
  assign next_addr = stage_addr + 42'd1;
  assign return_pc = (stage_slot == 3'd7) ? {next_addr, 3'd0} : {stage_addr, stage_slot + 3'd1};

  wire        top_valid;
  wire [47:3] top_pc;

  ipf_return_stack u_return_stack (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (stage_push),
    .pop       (stage_pop),
    .wave      (stage_wave),
    .push_pc   (return_pc),
    .top_valid (top_valid),
    .top_pc    (top_pc)
  );

  // CYCLE 3: CANDIDATE REGISTERS

  always @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
      fall_valid <= 1'b0;
      line_scanned <= 1'b0;
    end else begin
      taken_valid <= stage_target | (stage_return & top_valid);
      fall_valid <= stage_fall;
      line_scanned <= stage_valid;
    end
  end

  always @(posedge clk) begin
    taken_addr <= stage_pop ? top_pc[47:6] : target[44:3];
    taken_slot <= stage_pop ? top_pc[5:3] : target[2:0];
    fall_addr <= next_addr;
    candidate_depth <= stage_depth + 2'd1;
    candidate_wave <= stage_wave;
  end

endmodule
