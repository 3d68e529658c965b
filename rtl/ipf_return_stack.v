// Per-wave return-address stacks, the top entry in flops and the rest in the stack macro.
module ipf_return_stack (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        push,
  input  wire        pop,
  input  wire [4:0]  wave,
  input  wire [47:3] push_pc,
  output wire        top_valid,
  output wire [47:3] top_pc
);

  localparam WAVES = 32;

  // SELECTED WAVE

  wire [WAVES*45-1:0] top_bus;
  wire [WAVES*4-1:0]  depth_bus;
  wire [WAVES*3-1:0]  pointer_bus;
  wire [3:0]          depth;
  wire [2:0]          pointer;

  assign depth = depth_bus[wave*4 +: 4];
  assign pointer = pointer_bus[wave*3 +: 3];

  // Bits [63:48] are kept for the stack parity, and [2:0] of a PC are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  reg       refill_valid;
  reg [4:0] refill_wave;
  wire      refill_selected;

  // A popped entry reaches the top flops one cycle after its read, so the
  // macro output stands in for the top of that wave during that cycle.
  assign refill_selected = refill_valid & (refill_wave == wave);
  assign top_pc = refill_selected ? ram_read_data[47:3] : top_bus[wave*45 +: 45];
  assign top_valid = (depth != 4'd0);

  // OPERATION

  wire       spill;
  wire       fetch;
  wire       update;
  wire [3:0] depth_next;
  wire [2:0] pointer_next;

  assign spill = push & (depth != 4'd0);
  assign fetch = pop & (depth > 4'd1);
  assign update = push | (pop & top_valid);
  assign depth_next = push ? ((depth == 4'd8) ? depth : depth + 4'd1) : depth - 4'd1;
  assign pointer_next = spill ? pointer + 3'd1 : (fetch ? pointer - 3'd1 : pointer);

  always @(posedge clk) begin
    if (reset)
      refill_valid <= 1'b0;
    else
      refill_valid <= fetch;
  end

  always @(posedge clk) begin
    if (fetch)
      refill_wave <= wave;
  end

  // STACK MACRO

  wire [7:0] ram_address;

  assign ram_address = {wave, spill ? pointer : pointer - 3'd1};

  ipf_sram_stack u_stack_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (spill | fetch),
    .write      (push),
    .address    (ram_address),
    .write_data ({16'd0, top_pc, 3'd0}),
    .read_data  (ram_read_data)
  );

  // PER-WAVE STATE

  genvar w;
  generate
    for (w = 0; w < WAVES; w = w + 1) begin : gen_wave
      localparam [4:0] WAVE = w;
      wire       selected;
      wire       push_here;
      wire       top_write;
      wire       top_clk;
      reg [47:3] top;
      reg [3:0]  wave_depth;
      reg [2:0]  wave_pointer;

      assign selected = (wave == WAVE);
      assign push_here = push & selected;
      assign top_write = push_here | (refill_valid & (refill_wave == WAVE));

      ipf_clock_gate u_top_gate (
        .clk         (clk),
        .enable      (top_write),
        .test_enable (scan_en),
        .gated_clk   (top_clk)
      );

      // a push in the refill cycle wins, and the refilled entry spills instead
      always @(posedge top_clk) begin
        top <= push_here ? push_pc : ram_read_data[47:3];
      end

      always @(posedge clk) begin
        if (reset) begin
          wave_depth <= 4'd0;
          wave_pointer <= 3'd0;
        end else if (selected & update) begin
          wave_depth <= depth_next;
          wave_pointer <= pointer_next;
        end
      end

      assign top_bus[w*45 +: 45] = top;
      assign depth_bus[w*4 +: 4] = wave_depth;
      assign pointer_bus[w*3 +: 3] = wave_pointer;
    end
  endgenerate

endmodule
