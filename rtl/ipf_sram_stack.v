// The 256 x 64 return stack macro, held idle during scan shift.
module ipf_sram_stack (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  wire macro_enable;

  assign macro_enable = enable & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
