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
  logic [2:0]  eb_ready;
  logic [2:0]  eb_read;
  logic [33:0] eb_word0;
  logic [33:0] eb_word1;
  logic [33:0] eb_word2;

  csirx_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_eb0 (
    .wr_clk   (tw0_clk),
    .wr_rst_n (tw0_rst_n),
    .wr_data  (ppi0_data),
    .wr_valid (ppi0_valid),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (eb_read[0]),
    .rd_ready (eb_ready[0]),
    .rd_word  (eb_word0)
  );

  csirx_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_eb1 (
    .wr_clk   (tw1_clk),
    .wr_rst_n (tw1_rst_n),
    .wr_data  (ppi1_data),
    .wr_valid (ppi1_valid),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (eb_read[1]),
    .rd_ready (eb_ready[1]),
    .rd_word  (eb_word1)
  );

  csirx_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_eb2 (
    .wr_clk   (tw2_clk),
    .wr_rst_n (tw2_rst_n),
    .wr_data  (ppi2_data),
    .wr_valid (ppi2_valid),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (eb_read[2]),
    .rd_ready (eb_ready[2]),
    .rd_word  (eb_word2)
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

  // Drain until the packet path is in place
  assign eb_read = eb_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lk_frame_start <= 1'b0;
      lk_frame_end   <= 1'b0;
      lk_line_start  <= 1'b0;
      lk_line_raw    <= 1'b0;
      lk_beat_valid  <= 1'b0;
      lk_beat_data   <= '0;
      lk_group_valid <= 1'b0;
      lk_group_data  <= '0;
      lk_line_end    <= 1'b0;
      lk_line_cut    <= 1'b0;
      ev_hdr_fix     <= 1'b0;
      ev_hdr_err     <= 1'b0;
      ev_hdr_mis     <= 1'b0;
      ev_crc_err     <= 1'b0;
      ev_len_err     <= 1'b0;
      ev_overflow    <= 1'b0;
      ev_line        <= 1'b0;
      ev_frame       <= 1'b0;
    end
  end

endmodule
