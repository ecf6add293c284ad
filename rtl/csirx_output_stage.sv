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

  // Pixel pair, held between valid pairs. Every stream shows 0 during a core
  // reset, so the reset is folded into the enable, and the group keeps its
  // clock gate instead of a hold multiplexer on each bit.
  logic data_load;

  assign data_load = po_valid | ~core_rst_n;

  always_ff @(posedge core_clk) begin
    if (data_load) begin
      px_data <= po_data & {28{core_rst_n}};
    end
  end

endmodule
