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

  wire [NUM_WAVES-1:0] request;

  genvar w;
  generate
    for (w = 0; w < NUM_WAVES; w = w + 1) begin : gen_request
      assign request[w] = fetch[w] & ~(fill_bank_reserved & (wave_bank[2*w+1:2*w] == fill_write_bank));
    end
  endgenerate

  // ROUND ROBIN

  reg  [NUM_WAVES-1:0] above;         // waves after the last pick
  wire [NUM_WAVES-1:0] masked;
  wire [NUM_WAVES-1:0] candidates;

  assign masked = request & above;
  assign candidates = (|masked) ? masked : request;

  reg [NUM_WAVES-1:0] lower;
  integer i;

  always @* begin
    lower[0] = 1'b0;
    for (i = 1; i < NUM_WAVES; i = i + 1)
      lower[i] = lower[i-1] | candidates[i-1];
  end

  always @* begin
    pick_grant = candidates & ~lower & {NUM_WAVES{allow}};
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
