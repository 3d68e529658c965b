// Round-robin pick of one fetching wave a cycle.
module ipf_fetch_arbiter #(
  parameter NUM_WAVES = 32
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire [NUM_WAVES-1:0]   fetch,
  input  wire [2*NUM_WAVES-1:0] wave_bank,
  input  wire                   fill_bank_reserved,
  input  wire [1:0]             fill_write_bank,
  input  wire                   read_enable,        // CTRL.ENABLE
  input  wire [2:0]             queue_valid,
  input  wire                   read_in_flight,
  output wire                   pick_valid,
  output reg  [NUM_WAVES-1:0]   pick_grant,
  output reg  [4:0]             pick_wave
);

  // CREDITS

  // Count every read in flight as if it hits, and every queued line as if
  // line_ready stays low, because line_ready arrives too late for the pick.
  wire [2:0] occupied;
  wire       allow;

  assign occupied = {2'd0, queue_valid[0]} + {2'd0, queue_valid[1]} + {2'd0, queue_valid[2]} + {2'd0, read_in_flight};
  assign allow = (occupied <= 3'd2) & read_enable;

  // REQUESTS

  wire [3:0]           fill_bank;
  wire [NUM_WAVES-1:0] request;

  assign fill_bank = {4{fill_bank_reserved}} & (4'd1 << fill_write_bank);

  genvar w;
  generate
    for (w = 0; w < NUM_WAVES; w = w + 1) begin : gen_request
      assign request[w] = fetch[w] & ~fill_bank[wave_bank[2*w+1:2*w]];
    end
  endgenerate

  // ROUND ROBIN

  // The first request above the last pick and the first request overall
  // are found side by side, and the choice between them comes last.
  reg  [NUM_WAVES-1:0] above;         // waves after the last pick
  wire [NUM_WAVES-1:0] masked;
  reg  [NUM_WAVES-1:0] masked_lower;
  reg  [NUM_WAVES-1:0] request_lower;
  integer i;

  assign masked = request & above;

  always @* begin
    masked_lower[0] = 1'b0;
    request_lower[0] = 1'b0;
    for (i = 1; i < NUM_WAVES; i = i + 1) begin
      masked_lower[i] = masked_lower[i-1] | masked[i-1];
      request_lower[i] = request_lower[i-1] | request[i-1];
    end
  end

  always @* begin
    if (|masked)
      pick_grant = masked & ~masked_lower & {NUM_WAVES{allow}};
    else
      pick_grant = request & ~request_lower & {NUM_WAVES{allow}};
    pick_wave = 5'd0;
    for (i = 0; i < NUM_WAVES; i = i + 1)
      pick_wave = pick_wave | ({5{pick_grant[i]}} & i[4:0]);
  end

  assign pick_valid = (|request) & allow;

  // the waves above the pick, empty after the last wave so the search wraps
  reg [NUM_WAVES-1:0] above_next;

  always @* begin
    above_next[0] = 1'b0;
    for (i = 1; i < NUM_WAVES; i = i + 1)
      above_next[i] = above_next[i-1] | pick_grant[i-1];
  end

  always @(posedge clk) begin
    if (reset)
      above <= {NUM_WAVES{1'b0}};
    else if (pick_valid)
      above <= above_next;
  end

endmodule
