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

  // Beat position in the line: chunk tile in [4:3], word in [2:0]
  logic [4:0] beat_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || lk_line_start) begin
      beat_count <= 5'd0;
    end else if (lk_beat_valid) begin
      beat_count <= beat_count + 5'd1;
    end
  end

  // One writer per tile
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic beat_here;

    assign beat_here = lk_beat_valid && (beat_count[4:3] == 2'(s));

    csirx_demux_slice #(
      .DATA_SKID (s == 0)
    ) u_slice (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .frame_start   (lk_frame_start),
      .frame_end     (lk_frame_end),
      .line_start    (lk_line_start),
      .line_raw      (lk_line_raw),
      .line_end      (lk_line_end),
      .line_cut      (lk_line_cut),
      .beat_valid    (beat_here),
      .beat_data     (lk_beat_data),
      .group_valid   (lk_group_valid),
      .group_pair    (lk_group_data[28*s +: 28]),
      .cw_valid      (cw_valid[s]),
      .cw_data       (cw_data[64*s +: 64]),
      .cw_last       (cw_last[s]),
      .cw_mark_valid (cw_mark_valid[s]),
      .cw_mark       (cw_mark[3*s +: 3]),
      .cw_slot_free  (cw_slot_free[s]),
      .cw_entry_free (cw_entry_free[s]),
      .drop          (ev_drop[s])
    );
  end

endmodule
