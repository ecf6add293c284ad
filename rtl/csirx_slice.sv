// ----------------------------------------------------------------------------
// csirx_slice.sv  Slice tile of the compressed-Bayer decoder
// ----------------------------------------------------------------------------
module csirx_slice (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        cw_valid,
  input  logic [63:0] cw_data,
  input  logic        cw_last,
  input  logic        cw_mark_valid,
  input  logic [2:0]  cw_mark,
  output logic        cw_slot_free,
  output logic        cw_entry_free,

  input  logic [1:0]  cfg_depth,
  input  logic [7:0]  cfg_last_block,

  output logic        po_valid,
  output logic [27:0] po_data,
  output logic        po_fs,
  output logic        po_fe,
  output logic        po_ls,
  output logic        po_le,

  output logic        st_width_error,
  output logic        st_line_cut
);

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cw_slot_free   <= 1'b0;
      cw_entry_free  <= 1'b0;
      po_valid       <= 1'b0;
      po_data        <= 28'd0;
      po_fs          <= 1'b0;
      po_fe          <= 1'b0;
      po_ls          <= 1'b0;
      po_le          <= 1'b0;
      st_width_error <= 1'b0;
      st_line_cut    <= 1'b0;
    end else begin
      cw_slot_free   <= 1'b0;
      cw_entry_free  <= 1'b0;
      po_valid       <= 1'b0;
      po_data        <= 28'd0;
      po_fs          <= 1'b0;
      po_fe          <= 1'b0;
      po_ls          <= 1'b0;
      po_le          <= 1'b0;
      st_width_error <= 1'b0;
      st_line_cut    <= 1'b0;
    end
  end

endmodule
