module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.0416;
  localparam int RESET_EDGES = 4;      // the specification's minimum
  localparam int READY_BOUND = 136;    // edges after rst_n is first sampled high
  localparam int EDGES_AFTER = 240;    // past the 128-cycle tag walk
  localparam int RELEASE_EDGE = RESET_EDGES + 1;
  localparam int REPORTED = 8;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  wire          fill_ready;
  wire          req_valid;
  wire  [3:0]   req_id;
  wire  [41:0]  req_addr;
  wire          redir_ready;
  wire          line_valid;
  wire  [4:0]   line_wave;
  wire          line_epoch;
  wire  [41:0]  line_addr;
  wire  [511:0] line_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  // Inputs idle: no valid, every ready high, scan off.
  ipf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_valid  (1'b0),
    .fill_ready  (fill_ready),
    .fill_id     (4'd0),
    .fill_data   (512'd0),
    .req_valid   (req_valid),
    .req_ready   (1'b1),
    .req_id      (req_id),
    .req_addr    (req_addr),
    .redir_valid (1'b0),
    .redir_ready (redir_ready),
    .redir_wave  (5'd0),
    .redir_pc    (48'd0),
    .line_valid  (line_valid),
    .line_ready  (1'b1),
    .line_wave   (line_wave),
    .line_epoch  (line_epoch),
    .line_addr   (line_addr),
    .line_data   (line_data),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_write   (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 5;
  localparam string CONTROL_NAME [CONTROLS] = '{"fill_ready", "req_valid", "redir_ready", "line_valid", "reg_ack"};
  wire [CONTROLS-1:0] control = {reg_ack, line_valid, redir_ready, req_valid, fill_ready};

  int unknown_cycles [CONTROLS];
  int high_in_reset [CONTROLS];
  int first_high [CONTROLS];
  int failures = 0;
  int reported = 0;

  task automatic complain(string text);
    if (reported < REPORTED)
      $display("ERROR %s", text);
    reported++;
  endtask

  // Data outputs may hold x until first loaded, so they are only counted.
  task automatic count_data();
    $display("data outputs with x bits after %0d edges (not a failure):", RELEASE_EDGE + EDGES_AFTER);
    $display("  req_id %0d of 4, req_addr %0d of 42", count_x(req_id), count_x(req_addr));
    $display("  line_wave %0d of 5, line_epoch %0d of 1, line_addr %0d of 42, line_data %0d of 512",
             count_x(line_wave), count_x(line_epoch), count_x(line_addr), count_x(line_data));
    $display("  reg_rdata %0d of 32, scan_out %0d of 16", count_x(reg_rdata), count_x(scan_out));
  endtask

  function automatic int count_x(logic [511:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

  // RUN
  // Edge e is the e-th rising edge. Outputs are read a quarter period after
  // it, which is the cycle that follows the edge, and rst_n is then set for
  // the next edge.
  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      high_in_reset[index] = 0;
      first_high[index] = -1;
    end

    for (int edge_number = 1; edge_number <= RELEASE_EDGE + EDGES_AFTER; edge_number++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          unknown_cycles[index]++;
          complain($sformatf("%s is %b after edge %0d", CONTROL_NAME[index], control[index], edge_number));
        end else if (edge_number <= RESET_EDGES && control[index]) begin
          high_in_reset[index]++;
          complain($sformatf("%s is high after edge %0d, in reset", CONTROL_NAME[index], edge_number));
        end else if (edge_number >= RELEASE_EDGE && control[index] && first_high[index] < 0) begin
          first_high[index] = edge_number - RELEASE_EDGE;
        end
      end
      rst_n = edge_number >= RESET_EDGES;
    end

    // SUMMARY
    $display("rst_n low for edges 1 to %0d, first sampled high at edge %0d, %0d edges after",
             RESET_EDGES, RELEASE_EDGE, EDGES_AFTER);
    $display("     output  x or z cycles  high in reset  first high after release");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%11s  %13d  %13d  %24d", CONTROL_NAME[index], unknown_cycles[index],
               high_in_reset[index], first_high[index]);
      if (unknown_cycles[index] || high_in_reset[index])
        failures++;
    end
    foreach (CONTROL_NAME[index]) begin
      if (CONTROL_NAME[index] == "fill_ready" || CONTROL_NAME[index] == "redir_ready") begin
        if (first_high[index] < 0 || first_high[index] > READY_BOUND) begin
          $display("ERROR %s rose %0d edges after release, the bound is %0d",
                   CONTROL_NAME[index], first_high[index], READY_BOUND);
          failures++;
        end
      end
    end
    count_data();

    if (failures) begin
      $error("%0d failed checks", failures);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
