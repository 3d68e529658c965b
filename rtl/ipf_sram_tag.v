// One 128 x 64 two-port tag macro, held idle during scan shift.
module ipf_sram_tag (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);

  wire macro_write;
  wire macro_read;

  assign macro_write = write_enable & ~scan_en;
  assign macro_read = read_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
