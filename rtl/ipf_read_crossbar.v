// Tag compare and bank select of the delivery read.
module ipf_read_crossbar (
  input  wire          clk,
  input  wire          reset,
  input  wire          pick_valid,
  input  wire [4:0]    pick_wave,
  input  wire [1:0]    pick_bank,
  input  wire          pick_depth,
  input  wire          redirect_apply,
  input  wire [4:0]    redirect_wave,
  output reg           read_valid,
  output reg  [4:0]    read_wave,
  input  wire [41:0]   read_addr,
  input  wire [2:0]    read_slot,
  input  wire [4095:0] line_read_data,
  input  wire [135:0]  tag_read_data,
  output wire          capture_valid,
  output wire [511:0]  capture_data,
  output reg           read_hit,
  output reg           demand_valid,
  output reg  [4:0]    demand_wave,
  output reg  [41:0]   demand_addr,
  output reg  [2:0]    demand_slot
);

  // CYCLE A

  reg  [7:0] read_select;             // bank b, depth d at [2b+d]
  wire [7:0] pick_select;

  assign pick_select = 8'd1 << {pick_bank, pick_depth};

  always @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= pick_valid & ~(redirect_apply & (redirect_wave == pick_wave));
  end

  always @(posedge clk) begin
    read_wave <= pick_wave;
    read_select <= pick_select;
  end

  // CYCLE B

  wire [3:0] bank_hit;
  wire       hit;
  wire       cancel;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_compare
      assign bank_hit[b] = (read_select[2*b] | read_select[2*b+1]) & tag_read_data[34*b] & (tag_read_data[34*b+33:34*b+1] == read_addr[41:9]);
    end
  endgenerate

  assign hit = |bank_hit;
  assign cancel = redirect_apply & (redirect_wave == read_wave);
  assign capture_valid = read_valid & hit & ~cancel;

  // Each bank's depth select stays a net of its own, so that placement can
  // keep it in the bank's channel. Merged across banks by synthesis, it
  // pulled read data from opposite corners of the bank field into one cell.
  (* keep *) wire [2047:0] bank_data;  // bank b at [512b +: 512]

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank_data
      assign bank_data[512*b +: 512] = ({512{read_select[2*b]}} & line_read_data[1024*b +: 512]) | ({512{read_select[2*b+1]}} & line_read_data[1024*b+512 +: 512]);
    end
  endgenerate

  assign capture_data = bank_data[511:0] | bank_data[1023:512] | bank_data[1535:1024] | bank_data[2047:1536];

  // CYCLE C

  always @(posedge clk) begin
    if (reset) begin
      read_hit <= 1'b0;
      demand_valid <= 1'b0;
    end else begin
      read_hit <= read_valid & hit & ~cancel;
      demand_valid <= read_valid & ~hit & ~cancel;
    end
  end

  always @(posedge clk) begin
    demand_wave <= read_wave;
    demand_addr <= read_addr;
    demand_slot <= read_slot;
  end

endmodule
