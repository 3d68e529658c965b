// Three-entry line output queue and the line port registers.
module ipf_line_output (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         read_in_flight,
  input  wire         capture_valid,
  input  wire [4:0]   capture_wave,
  input  wire         capture_epoch,
  input  wire [41:0]  capture_addr,
  input  wire [511:0] capture_data,
  input  wire         redirect_taken,
  input  wire [4:0]   redir_wave,
  input  wire         redirect_apply,
  input  wire [4:0]   redirect_wave,
  input  wire         line_ready,
  output reg          line_valid,
  output reg  [4:0]   line_wave,
  output reg          line_epoch,
  output reg  [41:0]  line_addr,
  output reg  [511:0] line_data,
  output wire [2:0]   queue_valid,
  output reg          line_delivered
);

  // The port registers are the head entry. Two more entries wait behind
  // them, in no order, since a wave has at most one line that is not stale.
  reg         first_valid;
  reg [4:0]   first_wave;
  reg         first_epoch;
  reg [41:0]  first_addr;
  reg [511:0] first_data;
  reg         second_valid;
  reg [4:0]   second_wave;
  reg         second_epoch;
  reg [41:0]  second_addr;
  reg [511:0] second_data;

  assign queue_valid = {second_valid, first_valid, line_valid};

  // MOVES

  wire head_free;
  wire first_to_head;
  wire second_to_head;
  wire capture_to_head;
  wire capture_to_first;
  wire capture_to_second;

  assign head_free = ~line_valid | line_ready;
  assign first_to_head = head_free & first_valid;
  assign second_to_head = head_free & ~first_valid & second_valid;
  assign capture_to_head = head_free & ~first_valid & ~second_valid;
  assign capture_to_first = read_in_flight & ~capture_to_head & (~first_valid | first_to_head);
  assign capture_to_second = read_in_flight & first_valid & ~head_free;

  // CANCELS

  // A line of a redirected wave is dropped unless it is already presented.
  // The redirect in the cycle of its transfer keeps such a line off the
  // port here, and the registered redirect drops it from the entries and
  // the read a cycle later. Each source is compared on its own, so that
  // the late redir_wave meets the valid bits only in the last gate.
  wire source_valid;
  wire first_cancel;
  wire second_cancel;
  wire first_taken;
  wire second_taken;
  wire capture_taken;
  wire head_cancel;

  assign source_valid = first_valid | second_valid | capture_valid;
  assign first_cancel = redirect_apply & (redirect_wave == first_wave);
  assign second_cancel = redirect_apply & (redirect_wave == second_wave);
  assign first_taken = redirect_taken & (redir_wave == first_wave);
  assign second_taken = redirect_taken & (redir_wave == second_wave);
  assign capture_taken = redirect_taken & (redir_wave == capture_wave);
  assign head_cancel = first_valid ? (first_cancel | first_taken) : (second_valid ? (second_cancel | second_taken) : capture_taken);

  // VALID BITS

  always @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      line_delivered <= 1'b0;
    end else begin
      if (head_free)
        line_valid <= source_valid & ~head_cancel;

      if (capture_to_first)
        first_valid <= capture_valid;
      else if (first_to_head)
        first_valid <= 1'b0;
      else
        first_valid <= first_valid & ~first_cancel;

      if (capture_to_second)
        second_valid <= capture_valid;
      else if (second_to_head)
        second_valid <= 1'b0;
      else
        second_valid <= second_valid & ~second_cancel;

      line_delivered <= line_valid & line_ready;
    end
  end

  // ENTRY REGISTERS

  wire head_clk;
  wire first_clk;
  wire second_clk;

  ipf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free & (first_valid | second_valid | read_in_flight)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ipf_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (capture_to_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  ipf_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (capture_to_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // The head's source is chosen by valid bits alone, so line_ready only
  // reaches the gate enables.
  always @(posedge head_clk) begin
    if (first_valid) begin
      line_wave <= first_wave;
      line_epoch <= first_epoch;
      line_addr <= first_addr;
      line_data <= first_data;
    end else if (second_valid) begin
      line_wave <= second_wave;
      line_epoch <= second_epoch;
      line_addr <= second_addr;
      line_data <= second_data;
    end else begin
      line_wave <= capture_wave;
      line_epoch <= capture_epoch;
      line_addr <= capture_addr;
      line_data <= capture_data;
    end
  end

  always @(posedge first_clk) begin
    first_wave <= capture_wave;
    first_epoch <= capture_epoch;
    first_addr <= capture_addr;
    first_data <= capture_data;
  end

  always @(posedge second_clk) begin
    second_wave <= capture_wave;
    second_epoch <= capture_epoch;
    second_addr <= capture_addr;
    second_data <= capture_data;
  end

endmodule
