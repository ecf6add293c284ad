// ----------------------------------------------------------------------------
// csirx_demux.sv  Slice demux from the packet layer to the tiles
// ----------------------------------------------------------------------------
module csirx_demux (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lk_frame_start,
  input  logic         lk_frame_end,
  input  logic         lk_line_start,
  input  logic         lk_line_raw,
  input  logic         lk_beat_valid,
  input  logic [63:0]  lk_beat_data,
  input  logic         lk_group_valid,
  input  logic [111:0] lk_group_data,
  input  logic         lk_line_end,
  input  logic         lk_line_cut,

  output logic [3:0]   cw_valid,
  output logic [255:0] cw_data,
  output logic [3:0]   cw_last,
  output logic [3:0]   cw_mark_valid,
  output logic [11:0]  cw_mark,
  input  logic [3:0]   cw_slot_free,
  input  logic [3:0]   cw_entry_free,

  output logic [3:0]   ev_drop
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cw_valid      <= 4'd0;
      cw_data       <= 256'd0;
      cw_last       <= 4'd0;
      cw_mark_valid <= 4'd0;
      cw_mark       <= 12'd0;
      ev_drop       <= 4'd0;
    end else begin
      cw_valid      <= 4'd0;
      cw_data       <= 256'd0;
      cw_last       <= 4'd0;
      cw_mark_valid <= 4'd0;
      cw_mark       <= 12'd0;
      ev_drop       <= 4'd0;
    end
  end

endmodule
