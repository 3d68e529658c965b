// Two-entry fill input that holds each line with the ORT fields read by its identifier.
module ipf_fill_input (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         walk_ending,
  input  wire         fill_valid,
  output reg          fill_ready,
  input  wire [3:0]   fill_id,
  input  wire [511:0] fill_data,
  input  wire         entry_accept,
  input  wire [41:0]  entry_addr,
  input  wire [2:0]   entry_slot,
  input  wire [1:0]   entry_depth,
  input  wire [4:0]   entry_wave,
  output wire         fill_accepted,
  output reg          count_protocol_error,
  input  wire         hold_hit,
  input  wire         wake_hold,
  input  wire [8:0]   wake_slot,
  output reg          fill_bank_reserved,
  output wire         fill_write_valid,
  output wire [3:0]   fill_write_entry,
  output wire [1:0]   fill_write_bank,
  output wire [6:0]   fill_write_set,
  output wire [32:0]  fill_write_tag,
  output wire [511:0] fill_write_data,
  output wire [2:0]   fill_write_slot,
  output wire [1:0]   fill_write_depth,
  output wire [4:0]   fill_write_wave
);

  reg         first_valid;
  reg [511:0] first_data;
  reg [3:0]   first_entry;
  reg [41:0]  first_addr;
  reg [2:0]   first_slot;
  reg [1:0]   first_depth;
  reg [4:0]   first_wave;

  reg         second_valid;
  reg [511:0] second_data;
  reg [3:0]   second_entry;
  reg [41:0]  second_addr;
  reg [2:0]   second_slot;
  reg [1:0]   second_depth;
  reg [4:0]   second_wave;

  // HANDSHAKE

  // A fill with a free or unsent identifier is taken and counted, and its
  // entry is written but left invalid.
  wire taken;

  assign taken = fill_valid & fill_ready;
  assign fill_accepted = taken & entry_accept;

  always @(posedge clk) begin
    if (reset)
      count_protocol_error <= 1'b0;
    else
      count_protocol_error <= taken & ~entry_accept;
  end

  // WRITE ISSUE

  // The waves woken by the previous fill hold their slot only from the next
  // cycle, so a fill to that slot waits one cycle here.
  wire blocked;

  assign blocked = hold_hit | (wake_hold & (wake_slot == first_addr[8:0]));
  assign fill_write_valid = first_valid & fill_bank_reserved & ~blocked;

  // ENTRY MOVES

  wire first_open;
  wire first_load;
  wire second_load;
  wire first_valid_next;
  wire second_valid_next;

  assign first_open = ~first_valid | fill_write_valid;
  assign first_load = first_open & (second_valid | taken);
  assign second_load = taken & ~first_open;
  assign first_valid_next = (first_valid & ~fill_write_valid) | second_valid | fill_accepted;
  assign second_valid_next = (second_valid | fill_accepted) & ~first_open;

  always @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_valid_next;
      second_valid <= second_valid_next;
    end
  end

  // The ready stays low from reset to the end of the tag walk. Once open,
  // either it is high or the second entry is occupied.
  always @(posedge clk) begin
    if (reset)
      fill_ready <= 1'b0;
    else
      fill_ready <= (fill_ready | second_valid | walk_ending) & ~second_valid_next;
  end

  // A head that finds its slot held releases the bank reservation, so that
  // the woken wave can read that bank, and takes it again once the hold is
  // gone. A new head reserves whether or not its fill was accepted, which
  // keeps the ORT read by fill_id off this path at the cost of one idle bank
  // cycle after a fill with a bad identifier.
  wire head_stays;

  assign head_stays = first_valid & ~fill_write_valid;

  always @(posedge clk) begin
    if (reset)
      fill_bank_reserved <= 1'b0;
    else
      fill_bank_reserved <= head_stays ? ~blocked : (second_valid | taken);
  end

  // LINE REGISTERS

  wire first_clk;
  wire second_clk;

  ipf_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  ipf_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge first_clk) begin
    if (second_valid) begin
      first_data <= second_data;
      first_entry <= second_entry;
      first_addr <= second_addr;
      first_slot <= second_slot;
      first_depth <= second_depth;
      first_wave <= second_wave;
    end else begin
      first_data <= fill_data;
      first_entry <= fill_id;
      first_addr <= entry_addr;
      first_slot <= entry_slot;
      first_depth <= entry_depth;
      first_wave <= entry_wave;
    end
  end

  always @(posedge second_clk) begin
    second_data <= fill_data;
    second_entry <= fill_id;
    second_addr <= entry_addr;
    second_slot <= entry_slot;
    second_depth <= entry_depth;
    second_wave <= entry_wave;
  end

  // HEAD

  assign fill_write_entry = first_entry;
  assign fill_write_bank = first_addr[1:0];
  assign fill_write_set = first_addr[8:2];
  assign fill_write_tag = first_addr[41:9];
  assign fill_write_data = first_data;
  assign fill_write_slot = first_slot;
  assign fill_write_depth = first_depth;
  assign fill_write_wave = first_wave;

endmodule
