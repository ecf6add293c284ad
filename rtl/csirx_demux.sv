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

  // Word position in the line: chunk tile in [4:3], word in [2:0]
  // A compressed line counts its beats and a RAW line its words. RAW words
  // go to every tile at once, so the word count serves all of them.
  logic [4:0] beat_count;
  logic       held_valid;
  logic       half_valid;
  logic       raw_full;
  logic       chunk_end;

  assign raw_full  = lk_group_valid && held_valid && half_valid;
  assign chunk_end = beat_count[2:0] == 3'd7;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || lk_line_start) begin
      beat_count <= 5'd0;
    end else if (lk_beat_valid || raw_full) begin
      beat_count <= beat_count + 5'd1;
    end
  end

  // RAW pairs waiting in the writers
  // Every tile sees the same groups, and a tile whose line is closed ignores
  // the pair state, so one copy serves all tiles.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || lk_line_start) begin
      held_valid <= 1'b0;
      half_valid <= 1'b0;
    end else if (lk_group_valid) begin
      held_valid <= 1'b1;
      half_valid <= held_valid && !half_valid;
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
      .held_valid    (held_valid),
      .half_valid    (half_valid),
      .chunk_end     (chunk_end),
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
