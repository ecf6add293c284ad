// ----------------------------------------------------------------------------
// csirx_line_ram.sv  Wrapper of one 256x128 line-store SRAM
// ----------------------------------------------------------------------------
module csirx_line_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [111:0] write_data,
  output logic [111:0] read_data
);

  // Bits 127 to 112 are written as 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] sram_read;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   ({16'd0, write_data}),
    .rd_out  (sram_read)
  );

  assign read_data = sram_read[111:0];

endmodule
