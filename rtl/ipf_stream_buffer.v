// Four banks of line and tag macros, and the tag walker.
module ipf_stream_buffer (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,
  input  wire          read_valid,
  input  wire [1:0]    read_bank,
  input  wire [6:0]    read_set,
  output wire [3:0]    read_bank_busy,
  input  wire          fill_write_valid,
  input  wire          fill_bank_reserved,
  input  wire [1:0]    fill_write_bank,
  input  wire [6:0]    fill_write_set,
  input  wire [32:0]   fill_write_tag,
  input  wire [511:0]  fill_write_data,
  input  wire [3:0]    candidate_read_valid,
  input  wire [27:0]   candidate_read_set,
  output wire [135:0]  tag_read_data,
  output wire [4095:0] line_read_data,   // bank b, depth d at [1024b+512d +: 512]
  input  wire          walk_start,
  output reg           walk_busy,
  output wire          walk_ending
);

  // TAG WALKER

  reg [6:0] walk_set;

  always @(posedge clk) begin
    if (reset) begin
      walk_busy <= 1'b1;
      walk_set <= 7'd0;
    end else if (walk_busy) begin
      walk_set <= walk_set + 7'd1;
      if (walk_ending)
        walk_busy <= 1'b0;
    end else if (walk_start) begin
      walk_busy <= 1'b1;
    end
  end

  assign walk_ending = walk_busy & (&walk_set);

  // BANK PORTS

  // A reserved bank is never read, so the reservation alone steers the
  // line macro address and enable. The write pins alone wait for the late
  // fill decision, which depends on the hold check. A fill that is held
  // back reads its half instead, and that output is never used.
  wire [3:0]  fill_bank;
  wire [3:0]  line_write;
  wire [7:0]  line_enable;        // bank b, depth d at [2b+d]
  wire [23:0] line_address;
  wire [3:0]  tag_write;
  wire [6:0]  tag_write_address;
  wire [63:0] tag_write_data;
  wire [3:0]  tag_read;
  wire [27:0] tag_read_address;

  assign tag_write_address = walk_busy ? walk_set : fill_write_set;
  assign tag_write_data = {30'd0, fill_write_tag, ~walk_busy};

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank
      assign fill_bank[b] = fill_bank_reserved & (fill_write_bank == b);
      assign read_bank_busy[b] = read_valid & (read_bank == b);
      assign line_write[b] = fill_bank[b] & fill_write_valid;
      assign line_enable[2*b] = fill_bank[b] ? ~fill_write_set[6] : (read_bank_busy[b] & ~read_set[6]);
      assign line_enable[2*b+1] = fill_bank[b] ? fill_write_set[6] : (read_bank_busy[b] & read_set[6]);
      assign line_address[6*b+5:6*b] = fill_bank[b] ? fill_write_set[5:0] : read_set[5:0];
      assign tag_write[b] = walk_busy | (fill_bank[b] & fill_write_valid);
      assign tag_read[b] = read_bank_busy[b] | candidate_read_valid[b];
      assign tag_read_address[7*b+6:7*b] = read_bank_busy[b] ? read_set : candidate_read_set[7*b+6:7*b];
    end
  endgenerate

  // LINE MACROS

  ipf_sram_line u_line_b0_h0_d0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[0]),
    .write      (line_write[0]),
    .address    (line_address[5:0]),
    .write_data (fill_write_data[255:0]),
    .read_data  (line_read_data[255:0])
  );

  ipf_sram_line u_line_b0_h1_d0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[0]),
    .write      (line_write[0]),
    .address    (line_address[5:0]),
    .write_data (fill_write_data[511:256]),
    .read_data  (line_read_data[511:256])
  );

  ipf_sram_line u_line_b0_h0_d1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[1]),
    .write      (line_write[0]),
    .address    (line_address[5:0]),
    .write_data (fill_write_data[255:0]),
    .read_data  (line_read_data[767:512])
  );

  ipf_sram_line u_line_b0_h1_d1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[1]),
    .write      (line_write[0]),
    .address    (line_address[5:0]),
    .write_data (fill_write_data[511:256]),
    .read_data  (line_read_data[1023:768])
  );

  ipf_sram_line u_line_b1_h0_d0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[2]),
    .write      (line_write[1]),
    .address    (line_address[11:6]),
    .write_data (fill_write_data[255:0]),
    .read_data  (line_read_data[1279:1024])
  );

  ipf_sram_line u_line_b1_h1_d0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[2]),
    .write      (line_write[1]),
    .address    (line_address[11:6]),
    .write_data (fill_write_data[511:256]),
    .read_data  (line_read_data[1535:1280])
  );

  ipf_sram_line u_line_b1_h0_d1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[3]),
    .write      (line_write[1]),
    .address    (line_address[11:6]),
    .write_data (fill_write_data[255:0]),
    .read_data  (line_read_data[1791:1536])
  );

  ipf_sram_line u_line_b1_h1_d1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[3]),
    .write      (line_write[1]),
    .address    (line_address[11:6]),
    .write_data (fill_write_data[511:256]),
    .read_data  (line_read_data[2047:1792])
  );

  ipf_sram_line u_line_b2_h0_d0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[4]),
    .write      (line_write[2]),
    .address    (line_address[17:12]),
    .write_data (fill_write_data[255:0]),
    .read_data  (line_read_data[2303:2048])
  );

  ipf_sram_line u_line_b2_h1_d0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[4]),
    .write      (line_write[2]),
    .address    (line_address[17:12]),
    .write_data (fill_write_data[511:256]),
    .read_data  (line_read_data[2559:2304])
  );

  ipf_sram_line u_line_b2_h0_d1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[5]),
    .write      (line_write[2]),
    .address    (line_address[17:12]),
    .write_data (fill_write_data[255:0]),
    .read_data  (line_read_data[2815:2560])
  );

  ipf_sram_line u_line_b2_h1_d1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[5]),
    .write      (line_write[2]),
    .address    (line_address[17:12]),
    .write_data (fill_write_data[511:256]),
    .read_data  (line_read_data[3071:2816])
  );

  ipf_sram_line u_line_b3_h0_d0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[6]),
    .write      (line_write[3]),
    .address    (line_address[23:18]),
    .write_data (fill_write_data[255:0]),
    .read_data  (line_read_data[3327:3072])
  );

  ipf_sram_line u_line_b3_h1_d0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[6]),
    .write      (line_write[3]),
    .address    (line_address[23:18]),
    .write_data (fill_write_data[511:256]),
    .read_data  (line_read_data[3583:3328])
  );

  ipf_sram_line u_line_b3_h0_d1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[7]),
    .write      (line_write[3]),
    .address    (line_address[23:18]),
    .write_data (fill_write_data[255:0]),
    .read_data  (line_read_data[3839:3584])
  );

  ipf_sram_line u_line_b3_h1_d1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (line_enable[7]),
    .write      (line_write[3]),
    .address    (line_address[23:18]),
    .write_data (fill_write_data[511:256]),
    .read_data  (line_read_data[4095:3840])
  );

  // TAG MACROS

  // Bits [63:34] of a tag word are spare and written zero.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0] tag_word;
  /* verilator lint_on UNUSEDSIGNAL */

  ipf_sram_tag u_tag_b0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (tag_write[0]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .read_enable   (tag_read[0]),
    .read_address  (tag_read_address[6:0]),
    .read_data     (tag_word[63:0])
  );

  ipf_sram_tag u_tag_b1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (tag_write[1]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .read_enable   (tag_read[1]),
    .read_address  (tag_read_address[13:7]),
    .read_data     (tag_word[127:64])
  );

  ipf_sram_tag u_tag_b2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (tag_write[2]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .read_enable   (tag_read[2]),
    .read_address  (tag_read_address[20:14]),
    .read_data     (tag_word[191:128])
  );

  ipf_sram_tag u_tag_b3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (tag_write[3]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data),
    .read_enable   (tag_read[3]),
    .read_address  (tag_read_address[27:21]),
    .read_data     (tag_word[255:192])
  );

  assign tag_read_data[33:0] = tag_word[33:0];
  assign tag_read_data[67:34] = tag_word[97:64];
  assign tag_read_data[101:68] = tag_word[161:128];
  assign tag_read_data[135:102] = tag_word[225:192];

endmodule
