// ----------------------------------------------------------------------------
// csirx_link.sv  Link side from the PPI pins to payload beats
// ----------------------------------------------------------------------------
module csirx_link #(
  parameter int EB_DEPTH = 12
) (
  input  logic         tw0_clk,
  input  logic         tw1_clk,
  input  logic         tw2_clk,
  input  logic         tw0_rst_n,
  input  logic         tw1_rst_n,
  input  logic         tw2_rst_n,
  input  logic [31:0]  ppi0_data,
  input  logic [31:0]  ppi1_data,
  input  logic [31:0]  ppi2_data,
  input  logic         ppi0_valid,
  input  logic         ppi1_valid,
  input  logic         ppi2_valid,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_enable,
  input  logic [3:0]   cfg_vc,
  input  logic [5:0]   cfg_dt,
  output logic         lk_frame_start,
  output logic         lk_frame_end,
  output logic         lk_line_start,
  output logic         lk_line_raw,
  output logic         lk_beat_valid,
  output logic [63:0]  lk_beat_data,
  output logic         lk_group_valid,
  output logic [111:0] lk_group_data,
  output logic         lk_line_end,
  output logic         lk_line_cut,
  output logic         ev_hdr_fix,
  output logic         ev_hdr_err,
  output logic         ev_hdr_mis,
  output logic         ev_crc_err,
  output logic         ev_len_err,
  output logic         ev_overflow,
  output logic         ev_line,
  output logic         ev_frame
);

  // Elastic buffers
  // Arrival ages reach beyond any wait of a start that can still be paired
  localparam int AGE_BITS = $clog2(8 * EB_DEPTH);

  logic [2:0]  eb_ready;
  logic [2:0]  eb_full;
  logic [2:0]  eb_read;
  logic [33:0] eb_word0;
  logic [33:0] eb_word1;
  logic [33:0] eb_word2;
  logic [AGE_BITS-1:0] eb_age0;
  logic [AGE_BITS-1:0] eb_age1;
  logic [AGE_BITS-1:0] eb_age2;

  csirx_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH),
    .AGE_BITS (AGE_BITS)
  ) u_eb0 (
    .wr_clk   (tw0_clk),
    .wr_rst_n (tw0_rst_n),
    .wr_data  (ppi0_data),
    .wr_valid (ppi0_valid),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (eb_read[0]),
    .rd_ready (eb_ready[0]),
    .rd_full  (eb_full[0]),
    .rd_word  (eb_word0),
    .rd_age   (eb_age0)
  );

  csirx_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH),
    .AGE_BITS (AGE_BITS)
  ) u_eb1 (
    .wr_clk   (tw1_clk),
    .wr_rst_n (tw1_rst_n),
    .wr_data  (ppi1_data),
    .wr_valid (ppi1_valid),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (eb_read[1]),
    .rd_ready (eb_ready[1]),
    .rd_full  (eb_full[1]),
    .rd_word  (eb_word1),
    .rd_age   (eb_age1)
  );

  csirx_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH),
    .AGE_BITS (AGE_BITS)
  ) u_eb2 (
    .wr_clk   (tw2_clk),
    .wr_rst_n (tw2_rst_n),
    .wr_data  (ppi2_data),
    .wr_valid (ppi2_valid),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (eb_read[2]),
    .rd_ready (eb_ready[2]),
    .rd_full  (eb_full[2]),
    .rd_word  (eb_word2),
    .rd_age   (eb_age2)
  );

  // Trio resets seen from the core
  logic [2:0] trio_up;

  csirx_sync u_trio0_up_sync (
    .clk (core_clk),
    .d   (tw0_rst_n),
    .q   (trio_up[0])
  );

  csirx_sync u_trio1_up_sync (
    .clk (core_clk),
    .d   (tw1_rst_n),
    .q   (trio_up[1])
  );

  csirx_sync u_trio2_up_sync (
    .clk (core_clk),
    .d   (tw2_rst_n),
    .q   (trio_up[2])
  );

  // Alignment and header agreement
  logic        gear_room;
  logic        gear_busy;
  logic        gear_load;
  logic        gear_flush;
  logic        read_valid;
  logic        read_last;
  logic [95:0] read_data;
  logic        hdr_valid;
  logic [5:0]  hdr_dt;
  logic [3:0]  hdr_vc;
  logic [15:0] hdr_wc;
  logic [15:0] pkt_crc;
  logic        pkt_abort;

  csirx_align #(
    .EB_DEPTH (EB_DEPTH),
    .AGE_BITS (AGE_BITS)
  ) u_align (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cfg_enable  (cfg_enable),
    .trio_up     (trio_up),
    .eb_ready    (eb_ready),
    .eb_full     (eb_full),
    .eb_word0    (eb_word0),
    .eb_word1    (eb_word1),
    .eb_word2    (eb_word2),
    .eb_age0     (eb_age0),
    .eb_age1     (eb_age1),
    .eb_age2     (eb_age2),
    .eb_read     (eb_read),
    .gear_room   (gear_room),
    .gear_busy   (gear_busy),
    .gear_load   (gear_load),
    .gear_flush  (gear_flush),
    .read_valid  (read_valid),
    .read_last   (read_last),
    .read_data   (read_data),
    .hdr_valid   (hdr_valid),
    .hdr_dt      (hdr_dt),
    .hdr_vc      (hdr_vc),
    .hdr_wc      (hdr_wc),
    .pkt_crc     (pkt_crc),
    .pkt_abort   (pkt_abort),
    .ev_hdr_fix  (ev_hdr_fix),
    .ev_hdr_err  (ev_hdr_err),
    .ev_hdr_mis  (ev_hdr_mis),
    .ev_overflow (ev_overflow)
  );

  // Payload beats
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [1:0]  beat_size;
  logic        pkt_done;

  csirx_link_gearbox u_gearbox (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .load       (gear_load),
    .load_wc    (hdr_wc),
    .flush      (gear_flush),
    .read_valid (read_valid),
    .read_last  (read_last),
    .read_data  (read_data),
    .room       (gear_room),
    .busy       (gear_busy),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_size  (beat_size),
    .done       (pkt_done)
  );

  // Packet layer
  logic       crc_check;
  logic       unpack_clear;
  logic       unpack_beat;
  logic [1:0] unpack_mode;
  logic       unpack_residual;

  csirx_packet u_packet (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_vc          (cfg_vc),
    .cfg_dt          (cfg_dt),
    .hdr_valid       (hdr_valid),
    .hdr_dt          (hdr_dt),
    .hdr_vc          (hdr_vc),
    .hdr_wc          (hdr_wc),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .done            (pkt_done),
    .abort           (pkt_abort),
    .unpack_residual (unpack_residual),
    .crc_check       (crc_check),
    .unpack_clear    (unpack_clear),
    .unpack_beat     (unpack_beat),
    .unpack_mode     (unpack_mode),
    .lk_frame_start  (lk_frame_start),
    .lk_frame_end    (lk_frame_end),
    .lk_line_start   (lk_line_start),
    .lk_line_raw     (lk_line_raw),
    .lk_beat_valid   (lk_beat_valid),
    .lk_beat_data    (lk_beat_data),
    .lk_line_end     (lk_line_end),
    .lk_line_cut     (lk_line_cut),
    .ev_len_err      (ev_len_err),
    .ev_line         (ev_line),
    .ev_frame        (ev_frame)
  );

  csirx_payload_crc u_payload_crc (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (hdr_valid),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_size   (beat_size),
    .check_valid (crc_check),
    .check_crc   (pkt_crc),
    .crc_error   (ev_crc_err)
  );

  csirx_unpack u_unpack (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .mode        (unpack_mode),
    .clear       (unpack_clear),
    .beat_valid  (unpack_beat),
    .beat_data   (beat_data),
    .beat_size   (beat_size),
    .residual    (unpack_residual),
    .group_valid (lk_group_valid),
    .group_data  (lk_group_data)
  );

endmodule
