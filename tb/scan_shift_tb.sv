module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int REPORTED = 4;  // mismatches printed a chain

  // PORTS
  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  ipf dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .fill_valid  (1'b0),
    .fill_ready  (),
    .fill_id     (4'd0),
    .fill_data   (512'd0),
    .req_valid   (),
    .req_ready   (1'b1),
    .req_id      (),
    .req_addr    (),
    .redir_valid (1'b0),
    .redir_ready (),
    .redir_wave  (5'd0),
    .redir_pc    (48'd0),
    .line_valid  (),
    .line_ready  (1'b1),
    .line_wave   (),
    .line_epoch  (),
    .line_addr   (),
    .line_data   (),
    .reg_req     (1'b0),
    .reg_ack     (),
    .reg_write   (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // CHAINS
  // Lengths, order and the complement that each flop holds come from the
  // layout's chain table, the output polarity from the netlist.
  `include "scan_chains.svh"

  // PATTERN
  // A xorshift stream for each chain, seeded apart, so that neighbouring
  // flops and neighbouring chains differ.
  logic [31:0] stream [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] state = stream[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    stream[chain] = state;
    return state[0];
  endfunction

  // MODEL AND RESULTS
  logic [LONGEST-1:0] shifted [CHAINS];  // bit p: the bit that entered p+1 shifts ago
  logic [LONGEST-1:0] seen_zero [CHAINS];
  logic [LONGEST-1:0] seen_one [CHAINS];
  int flop_errors [CHAINS];
  int output_errors [CHAINS];
  int first_known [CHAINS];
  int failures = 0;

  function automatic logic [LONGEST-1:0] length_mask(int length);
    return (LONGEST'(1) << length) - 1;
  endfunction

  task automatic check_chain(int chain, int shift);
    int length = LENGTH[chain];
    logic [LONGEST-1:0] filled = length_mask(shift < length ? shift : length);
    logic [LONGEST-1:0] held = ~flop_qn[chain];
    logic [LONGEST-1:0] expected = shifted[chain] ^ COMPLEMENT[chain];
    logic [LONGEST-1:0] wrong = (held ^ expected) & filled;
    logic expected_out;

    // every loaded flop
    if (wrong !== '0) begin
      for (int position = 0; position < length; position++) begin
        if (filled[position] && held[position] !== expected[position]) begin
          if (flop_errors[chain] < REPORTED)
            $display("ERROR chain %0d position %0d after %0d shifts: holds %b, expected %b",
                     chain, position, shift, held[position], expected[position]);
          flop_errors[chain]++;
        end
      end
    end
    seen_zero[chain] |= ~held & filled;
    seen_one[chain] |= held & filled;

    // scan_out, exactly the chain's length behind scan_in
    if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
      first_known[chain] = shift;
    if (shift >= length) begin
      expected_out = shifted[chain][length-1] ^ OUTPUT_INVERTED[chain];
      if (scan_out[chain] !== expected_out) begin
        if (output_errors[chain] < REPORTED)
          $display("ERROR chain %0d after %0d shifts: scan_out %b, expected %b",
                   chain, shift, scan_out[chain], expected_out);
        output_errors[chain]++;
      end
    end
  endtask

  // SHIFT
  int shifts;
  int toggled;

  initial begin
    if (CHAINS != $bits(scan_in)) begin
      $display("ERROR the chain table has %0d chains for %0d scan ports", CHAINS, $bits(scan_in));
      failures++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 32'h9e3779b9 * (chain + 1);
      shifted[chain] = '0;
      seen_zero[chain] = '0;
      seen_one[chain] = '0;
      flop_errors[chain] = 0;
      output_errors[chain] = 0;
      first_known[chain] = -1;
    end

    // Every flop sees more than a chain's length of data, and scan_out is
    // compared for more than a chain's length after the chain is full.
    shifts = 2 * LONGEST + 16;
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain);
      @(posedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        shifted[chain] = {shifted[chain][LONGEST-2:0], scan_in[chain]};
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        check_chain(chain, shift);
    end

    // SUMMARY
    $display("chain  length  output    first out  flop errors  output errors  toggled");
    for (int chain = 0; chain < CHAINS; chain++) begin
      toggled = $countones(seen_zero[chain] & seen_one[chain] & length_mask(LENGTH[chain]));
      $display("%5d  %6d  %s  %9d  %11d  %13d  %7d", chain, LENGTH[chain],
               OUTPUT_INVERTED[chain] ? "inverted" : "true    ", first_known[chain],
               flop_errors[chain], output_errors[chain], toggled);
      // From power-up every flop is x, so the first known bit at scan_out
      // tells the number of flops in the path.
      if (first_known[chain] != LENGTH[chain]) begin
        $display("ERROR chain %0d: first known scan_out after %0d shifts, the table has %0d flops",
                 chain, first_known[chain], LENGTH[chain]);
        failures++;
      end
      if (toggled != LENGTH[chain]) begin
        $display("ERROR chain %0d: %0d of %0d flops held both 0 and 1", chain, toggled, LENGTH[chain]);
        failures++;
      end
      if (flop_errors[chain] || output_errors[chain])
        failures++;
    end
    $display("%0d shifts at %.1f ns, %0d chains", shifts, SHIFT_PERIOD_NS, CHAINS);

    if (failures) begin
      $error("%0d failed checks", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
