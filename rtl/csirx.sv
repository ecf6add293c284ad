// ----------------------------------------------------------------------------
// csirx.sv  Settat-CSIRX top level
// ----------------------------------------------------------------------------
module csirx #(
  parameter int EB_DEPTH = 8
) (
  input  logic        tw0_clk,
  input  logic        tw0_rst_n,
  input  logic [31:0] ppi0_data,
  input  logic        ppi0_valid,

  input  logic        tw1_clk,
  input  logic        tw1_rst_n,
  input  logic [31:0] ppi1_data,
  input  logic        ppi1_valid,

  input  logic        tw2_clk,
  input  logic        tw2_rst_n,
  input  logic [31:0] ppi2_data,
  input  logic        ppi2_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic [27:0] px0_data,
  output logic        px0_valid,
  output logic        px0_fs,
  output logic        px0_fe,
  output logic        px0_ls,
  output logic        px0_le,

  output logic [27:0] px1_data,
  output logic        px1_valid,
  output logic        px1_fs,
  output logic        px1_fe,
  output logic        px1_ls,
  output logic        px1_le,

  output logic [27:0] px2_data,
  output logic        px2_valid,
  output logic        px2_fs,
  output logic        px2_fe,
  output logic        px2_ls,
  output logic        px2_le,

  output logic [27:0] px3_data,
  output logic        px3_valid,
  output logic        px3_fs,
  output logic        px3_fe,
  output logic        px3_ls,
  output logic        px3_le,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Test clock muxes
  // --------------------------------------------------------------------------
  logic clk_core;
  logic clk_tw0;
  logic clk_tw1;
  logic clk_tw2;
  logic clk_apb;

  csirx_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  csirx_clock_mux u_tw0_clock_mux (
    .clk_func  (tw0_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_tw0)
  );

  csirx_clock_mux u_tw1_clock_mux (
    .clk_func  (tw1_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_tw1)
  );

  csirx_clock_mux u_tw2_clock_mux (
    .clk_func  (tw2_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_tw2)
  );

  csirx_clock_mux u_pclk_clock_mux (
    .clk_func  (pclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_apb)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  logic rst_core_n;
  logic rst_tw0_n;
  logic rst_tw1_n;
  logic rst_tw2_n;
  logic rst_apb_n;

  csirx_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  csirx_reset_sync u_tw0_reset_sync (
    .clk       (clk_tw0),
    .rst_in_n  (tw0_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_tw0_n)
  );

  csirx_reset_sync u_tw1_reset_sync (
    .clk       (clk_tw1),
    .rst_in_n  (tw1_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_tw1_n)
  );

  csirx_reset_sync u_tw2_reset_sync (
    .clk       (clk_tw2),
    .rst_in_n  (tw2_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_tw2_n)
  );

  csirx_reset_sync u_pclk_reset_sync (
    .clk       (clk_apb),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  // --------------------------------------------------------------------------
  // Link side
  // --------------------------------------------------------------------------
  logic         cfg_enable;
  logic [3:0]   cfg_vc;
  logic [5:0]   cfg_dt;
  logic [1:0]   cfg_depth;
  logic [7:0]   cfg_last_block;

  logic         lk_frame_start;
  logic         lk_frame_end;
  logic         lk_line_start;
  logic         lk_line_raw;
  logic         lk_beat_valid;
  logic [63:0]  lk_beat_data;
  logic         lk_group_valid;
  logic [111:0] lk_group_data;
  logic         lk_line_end;
  logic         lk_line_cut;

  logic         ev_hdr_fix;
  logic         ev_hdr_err;
  logic         ev_hdr_mis;
  logic         ev_crc_err;
  logic         ev_len_err;
  logic         ev_overflow;
  logic         ev_line;
  logic         ev_frame;

  csirx_link #(
    .EB_DEPTH (EB_DEPTH)
  ) u_link (
    .tw0_clk        (clk_tw0),
    .tw1_clk        (clk_tw1),
    .tw2_clk        (clk_tw2),
    .tw0_rst_n      (rst_tw0_n),
    .tw1_rst_n      (rst_tw1_n),
    .tw2_rst_n      (rst_tw2_n),
    .ppi0_data      (ppi0_data),
    .ppi1_data      (ppi1_data),
    .ppi2_data      (ppi2_data),
    .ppi0_valid     (ppi0_valid),
    .ppi1_valid     (ppi1_valid),
    .ppi2_valid     (ppi2_valid),
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_n),
    .cfg_enable     (cfg_enable),
    .cfg_vc         (cfg_vc),
    .cfg_dt         (cfg_dt),
    .lk_frame_start (lk_frame_start),
    .lk_frame_end   (lk_frame_end),
    .lk_line_start  (lk_line_start),
    .lk_line_raw    (lk_line_raw),
    .lk_beat_valid  (lk_beat_valid),
    .lk_beat_data   (lk_beat_data),
    .lk_group_valid (lk_group_valid),
    .lk_group_data  (lk_group_data),
    .lk_line_end    (lk_line_end),
    .lk_line_cut    (lk_line_cut),
    .ev_hdr_fix     (ev_hdr_fix),
    .ev_hdr_err     (ev_hdr_err),
    .ev_hdr_mis     (ev_hdr_mis),
    .ev_crc_err     (ev_crc_err),
    .ev_len_err     (ev_len_err),
    .ev_overflow    (ev_overflow),
    .ev_line        (ev_line),
    .ev_frame       (ev_frame)
  );

  // --------------------------------------------------------------------------
  // Slice demux
  // --------------------------------------------------------------------------
  logic [3:0]   cw_valid;
  logic [255:0] cw_data;
  logic [3:0]   cw_last;
  logic [3:0]   cw_mark_valid;
  logic [11:0]  cw_mark;
  logic [3:0]   cw_slot_free;
  logic [3:0]   cw_entry_free;
  logic [3:0]   ev_drop;

  csirx_demux u_demux (
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_n),
    .lk_frame_start (lk_frame_start),
    .lk_frame_end   (lk_frame_end),
    .lk_line_start  (lk_line_start),
    .lk_line_raw    (lk_line_raw),
    .lk_beat_valid  (lk_beat_valid),
    .lk_beat_data   (lk_beat_data),
    .lk_group_valid (lk_group_valid),
    .lk_group_data  (lk_group_data),
    .lk_line_end    (lk_line_end),
    .lk_line_cut    (lk_line_cut),
    .cw_valid       (cw_valid),
    .cw_data        (cw_data),
    .cw_last        (cw_last),
    .cw_mark_valid  (cw_mark_valid),
    .cw_mark        (cw_mark),
    .cw_slot_free   (cw_slot_free),
    .cw_entry_free  (cw_entry_free),
    .ev_drop        (ev_drop)
  );

  // --------------------------------------------------------------------------
  // Slice tiles
  // --------------------------------------------------------------------------
  logic [3:0]   po_valid;
  logic [111:0] po_data;
  logic [3:0]   po_fs;
  logic [3:0]   po_fe;
  logic [3:0]   po_ls;
  logic [3:0]   po_le;
  logic [3:0]   ev_width;
  logic [3:0]   ev_cut;

  csirx_slice u_slice0 (
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .cw_valid       (cw_valid[0]),
    .cw_data        (cw_data[63:0]),
    .cw_last        (cw_last[0]),
    .cw_mark_valid  (cw_mark_valid[0]),
    .cw_mark        (cw_mark[2:0]),
    .cw_slot_free   (cw_slot_free[0]),
    .cw_entry_free  (cw_entry_free[0]),
    .cfg_depth      (cfg_depth),
    .cfg_last_block (cfg_last_block),
    .po_valid       (po_valid[0]),
    .po_data        (po_data[27:0]),
    .po_fs          (po_fs[0]),
    .po_fe          (po_fe[0]),
    .po_ls          (po_ls[0]),
    .po_le          (po_le[0]),
    .st_width_error (ev_width[0]),
    .st_line_cut    (ev_cut[0])
  );

  csirx_slice u_slice1 (
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .cw_valid       (cw_valid[1]),
    .cw_data        (cw_data[127:64]),
    .cw_last        (cw_last[1]),
    .cw_mark_valid  (cw_mark_valid[1]),
    .cw_mark        (cw_mark[5:3]),
    .cw_slot_free   (cw_slot_free[1]),
    .cw_entry_free  (cw_entry_free[1]),
    .cfg_depth      (cfg_depth),
    .cfg_last_block (cfg_last_block),
    .po_valid       (po_valid[1]),
    .po_data        (po_data[55:28]),
    .po_fs          (po_fs[1]),
    .po_fe          (po_fe[1]),
    .po_ls          (po_ls[1]),
    .po_le          (po_le[1]),
    .st_width_error (ev_width[1]),
    .st_line_cut    (ev_cut[1])
  );

  csirx_slice u_slice2 (
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .cw_valid       (cw_valid[2]),
    .cw_data        (cw_data[191:128]),
    .cw_last        (cw_last[2]),
    .cw_mark_valid  (cw_mark_valid[2]),
    .cw_mark        (cw_mark[8:6]),
    .cw_slot_free   (cw_slot_free[2]),
    .cw_entry_free  (cw_entry_free[2]),
    .cfg_depth      (cfg_depth),
    .cfg_last_block (cfg_last_block),
    .po_valid       (po_valid[2]),
    .po_data        (po_data[83:56]),
    .po_fs          (po_fs[2]),
    .po_fe          (po_fe[2]),
    .po_ls          (po_ls[2]),
    .po_le          (po_le[2]),
    .st_width_error (ev_width[2]),
    .st_line_cut    (ev_cut[2])
  );

  csirx_slice u_slice3 (
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .cw_valid       (cw_valid[3]),
    .cw_data        (cw_data[255:192]),
    .cw_last        (cw_last[3]),
    .cw_mark_valid  (cw_mark_valid[3]),
    .cw_mark        (cw_mark[11:9]),
    .cw_slot_free   (cw_slot_free[3]),
    .cw_entry_free  (cw_entry_free[3]),
    .cfg_depth      (cfg_depth),
    .cfg_last_block (cfg_last_block),
    .po_valid       (po_valid[3]),
    .po_data        (po_data[111:84]),
    .po_fs          (po_fs[3]),
    .po_fe          (po_fe[3]),
    .po_ls          (po_ls[3]),
    .po_le          (po_le[3]),
    .st_width_error (ev_width[3]),
    .st_line_cut    (ev_cut[3])
  );

  // Top-level and trio chains are stitched by the scan flow
  assign scan_out[15:8] = 8'd0;

  // --------------------------------------------------------------------------
  // Output stages
  // --------------------------------------------------------------------------
  csirx_output_stage u_output0 (
    .core_clk   (clk_core),
    .core_rst_n (rst_core_n),
    .po_valid   (po_valid[0]),
    .po_data    (po_data[27:0]),
    .po_fs      (po_fs[0]),
    .po_fe      (po_fe[0]),
    .po_ls      (po_ls[0]),
    .po_le      (po_le[0]),
    .px_valid   (px0_valid),
    .px_data    (px0_data),
    .px_fs      (px0_fs),
    .px_fe      (px0_fe),
    .px_ls      (px0_ls),
    .px_le      (px0_le)
  );

  csirx_output_stage u_output1 (
    .core_clk   (clk_core),
    .core_rst_n (rst_core_n),
    .po_valid   (po_valid[1]),
    .po_data    (po_data[55:28]),
    .po_fs      (po_fs[1]),
    .po_fe      (po_fe[1]),
    .po_ls      (po_ls[1]),
    .po_le      (po_le[1]),
    .px_valid   (px1_valid),
    .px_data    (px1_data),
    .px_fs      (px1_fs),
    .px_fe      (px1_fe),
    .px_ls      (px1_ls),
    .px_le      (px1_le)
  );

  csirx_output_stage u_output2 (
    .core_clk   (clk_core),
    .core_rst_n (rst_core_n),
    .po_valid   (po_valid[2]),
    .po_data    (po_data[83:56]),
    .po_fs      (po_fs[2]),
    .po_fe      (po_fe[2]),
    .po_ls      (po_ls[2]),
    .po_le      (po_le[2]),
    .px_valid   (px2_valid),
    .px_data    (px2_data),
    .px_fs      (px2_fs),
    .px_fe      (px2_fe),
    .px_ls      (px2_ls),
    .px_le      (px2_le)
  );

  csirx_output_stage u_output3 (
    .core_clk   (clk_core),
    .core_rst_n (rst_core_n),
    .po_valid   (po_valid[3]),
    .po_data    (po_data[111:84]),
    .po_fs      (po_fs[3]),
    .po_fe      (po_fe[3]),
    .po_ls      (po_ls[3]),
    .po_le      (po_le[3]),
    .px_valid   (px3_valid),
    .px_data    (px3_data),
    .px_fs      (px3_fs),
    .px_fe      (px3_fe),
    .px_ls      (px3_ls),
    .px_le      (px3_le)
  );

  // --------------------------------------------------------------------------
  // APB registers and crossings
  // --------------------------------------------------------------------------
  csirx_apb_regs u_regs (
    .pclk           (clk_apb),
    .apb_rst_n      (rst_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .core_clk       (clk_core),
    .core_rst_n     (rst_core_n),
    .cfg_enable     (cfg_enable),
    .cfg_vc         (cfg_vc),
    .cfg_dt         (cfg_dt),
    .cfg_depth      (cfg_depth),
    .cfg_last_block (cfg_last_block),
    .ev_hdr_fix     (ev_hdr_fix),
    .ev_hdr_err     (ev_hdr_err),
    .ev_hdr_mis     (ev_hdr_mis),
    .ev_crc_err     (ev_crc_err),
    .ev_len_err     (ev_len_err),
    .ev_overflow    (ev_overflow),
    .ev_drop        (ev_drop),
    .ev_width       (ev_width),
    .ev_cut         (ev_cut),
    .ev_frame       (ev_frame),
    .ev_line        (ev_line)
  );

endmodule
