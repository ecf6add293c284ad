// ----------------------------------------------------------------------------
// csirx_output_stage.sv  Pin registers of one pixel stream
// ----------------------------------------------------------------------------
module csirx_output_stage (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        po_valid,
  input  logic [27:0] po_data,
  input  logic        po_fs,
  input  logic        po_fe,
  input  logic        po_ls,
  input  logic        po_le,

  output logic        px_valid,
  output logic [27:0] px_data,
  output logic        px_fs,
  output logic        px_fe,
  output logic        px_ls,
  output logic        px_le
);

  // Markers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      px_valid <= 1'b0;
      px_fs    <= 1'b0;
      px_fe    <= 1'b0;
      px_ls    <= 1'b0;
      px_le    <= 1'b0;
    end else begin
      px_valid <= po_valid;
      px_fs    <= po_fs;
      px_fe    <= po_fe;
      px_ls    <= po_ls;
      px_le    <= po_le;
    end
  end

  // Pixel pair, held between valid pairs. It is reset as well, because every
  // stream shows 0 during a core reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      px_data <= 28'd0;
    end else if (po_valid) begin
      px_data <= po_data;
    end
  end

endmodule
