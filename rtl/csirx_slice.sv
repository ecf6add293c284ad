// ----------------------------------------------------------------------------
// csirx_slice.sv  Slice tile of the compressed-Bayer decoder
// ----------------------------------------------------------------------------
module csirx_slice
  import csirx_pkg::*;
  import csirx_slice_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Scan is inserted after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // ==========================================================================
  // Reset and configuration capture
  // ==========================================================================

  logic       reset_n;
  logic [1:0] depth;
  logic [7:0] last_block;

  always_ff @(posedge core_clk) begin
    reset_n    <= core_rst_n;
    depth      <= cfg_depth;
    last_block <= cfg_last_block;
  end

  assign scan_out = 2'b00;

  // ==========================================================================
  // Chunk buffer
  // ==========================================================================

  logic        skip_request;
  logic        skip_parity;
  logic        decoder_parity;
  logic [2:0]  window_pop;
  logic        item_valid;
  logic [2:0]  item_kind;
  logic [63:0] item_data;

  csirx_chunk_buffer u_chunk_buffer (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .cw_valid       (cw_valid),
    .cw_data        (cw_data),
    .cw_last        (cw_last),
    .cw_mark_valid  (cw_mark_valid),
    .cw_mark        (cw_mark),
    .cw_slot_free   (cw_slot_free),
    .cw_entry_free  (cw_entry_free),
    .skip_request   (skip_request),
    .skip_parity    (skip_parity),
    .decoder_parity (decoder_parity),
    .window_pop     (window_pop),
    .item_valid     (item_valid),
    .item_kind      (item_kind),
    .item_data      (item_data)
  );

  // ==========================================================================
  // Line configuration
  // ==========================================================================

  // A compressed line is decoded under the depth and block count in force
  // when its LS marker arrives. The demux holds two order-queue entries for
  // each line it starts, so no more than eight lines wait behind the one on
  // its way to the decoder.
  localparam int CONFIG_SLOTS = 8;

  logic [CONFIG_SLOTS-1:0][9:0] config_queue;
  logic [2:0]                   config_tail;
  logic [2:0]                   config_head;
  logic                         config_push;
  logic                         config_pop;
  logic [1:0]                   next_depth;
  logic [7:0]                   next_last_block;

  assign config_push = cw_mark_valid & (cw_mark == MARK_LS);
  assign config_pop  = item_valid & ((item_kind == ITEM_LS) | (item_kind == ITEM_LE_LS));

  always_ff @(posedge core_clk) begin
    if (config_push) begin
      config_queue[config_tail] <= {depth, last_block};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      config_tail <= 3'd0;
      config_head <= 3'd0;
    end else begin
      config_tail <= config_tail + 3'(config_push);
      config_head <= config_head + 3'(config_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (config_pop) begin
      {next_depth, next_last_block} <= config_queue[config_head];
    end
  end

  // ==========================================================================
  // Bit parser and slice control
  // ==========================================================================

  logic        line_active;
  logic        open_line;
  logic        pop_item;
  logic        drop_words;
  logic        load_block;
  logic        head_valid;
  logic [2:0]  head_kind;
  logic [63:0] head_data;
  logic        block_ready;
  logic        block_short;
  logic        block_bad;
  logic        pair_busy;
  logic [1:0]  pair_index;
  logic [1:0]  pair_predictor;
  logic [14:0] pair_residual0;
  logic [14:0] pair_residual1;

  csirx_bit_parser u_bit_parser (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .item_valid     (item_valid),
    .item_kind      (item_kind),
    .item_data      (item_data),
    .window_pop     (window_pop),
    .line_active    (line_active),
    .open_line      (open_line),
    .pop_item       (pop_item),
    .drop_words     (drop_words),
    .load_block     (load_block),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_data      (head_data),
    .block_ready    (block_ready),
    .block_short    (block_short),
    .block_bad      (block_bad),
    .pair_busy      (pair_busy),
    .pair_index     (pair_index),
    .pair_predictor (pair_predictor),
    .pair_residual0 (pair_residual0),
    .pair_residual1 (pair_residual1)
  );

  logic        above_ready;
  logic        above_take;
  logic        above_restart;
  logic        above_restart_odd;
  logic        slot_valid;
  logic        slot_flat;
  logic        slot_first;
  logic        slot_top;
  logic [1:0]  slot_pair;
  logic [1:0]  slot_predictor;
  logic [14:0] slot_residual0;
  logic [14:0] slot_residual1;
  logic        slot_ls;
  logic        slot_le;
  logic        slot_fs;
  logic        slot_fe;
  logic        slot_cut;
  logic        slot_width_error;
  logic [1:0]  slot_depth;
  logic [7:0]  line_last_block;

  csirx_slice_control u_slice_control (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .next_depth        (next_depth),
    .next_last_block   (next_last_block),
    .line_last_block   (line_last_block),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_data         (head_data),
    .block_ready       (block_ready),
    .block_short       (block_short),
    .block_bad         (block_bad),
    .pair_busy         (pair_busy),
    .pair_index        (pair_index),
    .pair_predictor    (pair_predictor),
    .pair_residual0    (pair_residual0),
    .pair_residual1    (pair_residual1),
    .line_active       (line_active),
    .open_line         (open_line),
    .pop_item          (pop_item),
    .drop_words        (drop_words),
    .load_block        (load_block),
    .skip_request      (skip_request),
    .skip_parity       (skip_parity),
    .decoder_parity    (decoder_parity),
    .above_ready       (above_ready),
    .above_take        (above_take),
    .above_restart     (above_restart),
    .above_restart_odd (above_restart_odd),
    .slot_valid        (slot_valid),
    .slot_flat         (slot_flat),
    .slot_first        (slot_first),
    .slot_top          (slot_top),
    .slot_pair         (slot_pair),
    .slot_predictor    (slot_predictor),
    .slot_residual0    (slot_residual0),
    .slot_residual1    (slot_residual1),
    .slot_ls           (slot_ls),
    .slot_le           (slot_le),
    .slot_fs           (slot_fs),
    .slot_fe           (slot_fe),
    .slot_cut          (slot_cut),
    .slot_width_error  (slot_width_error),
    .slot_depth        (slot_depth)
  );

  // ==========================================================================
  // Predictor
  // ==========================================================================

  localparam int TAG_WIDTH = 10;

  logic [TAG_WIDTH-1:0] slot_tag;
  logic [TAG_WIDTH-1:0] pixel_tag;
  logic [111:0]         above_word;
  logic                 pixel_valid;
  logic [13:0]          pixel0;
  logic [13:0]          pixel1;

  assign slot_tag = {slot_pair, slot_first, slot_flat, slot_width_error, slot_cut,
                     slot_fe, slot_fs, slot_le, slot_ls};

  csirx_predictor #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_predictor (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .slot_valid     (slot_valid),
    .slot_depth     (slot_depth),
    .slot_flat      (slot_flat),
    .slot_first     (slot_first),
    .slot_top       (slot_top),
    .slot_pair      (slot_pair),
    .slot_predictor (slot_predictor),
    .slot_residual0 (slot_residual0),
    .slot_residual1 (slot_residual1),
    .slot_tag       (slot_tag),
    .above_word     (above_word),
    .pixel_valid    (pixel_valid),
    .pixel0         (pixel0),
    .pixel1         (pixel1),
    .pixel_tag      (pixel_tag)
  );

  logic       pixel_ls;
  logic       pixel_le;
  logic       pixel_fs;
  logic       pixel_fe;
  logic       pixel_cut;
  logic       pixel_width_error;
  logic       pixel_flat;
  logic       pixel_first;
  logic [1:0] pixel_pair;

  assign {pixel_pair, pixel_first, pixel_flat, pixel_width_error, pixel_cut,
          pixel_fe, pixel_fs, pixel_le, pixel_ls} = pixel_tag;

  // ==========================================================================
  // Line store
  // ==========================================================================

  csirx_line_store u_line_store (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .last_block        (line_last_block),
    .above_take        (above_take),
    .above_restart     (above_restart),
    .above_restart_odd (above_restart_odd),
    .above_ready       (above_ready),
    .above_word        (above_word),
    .pixel_valid       (pixel_valid & ~pixel_flat),
    .pixel_first       (pixel_first),
    .pixel_pair        (pixel_pair),
    .pixel0            (pixel0),
    .pixel1            (pixel1)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // The library's flops have an inverted output only. The output flops hold
  // the complement, so the pins need no inverters.
  logic [6:0]  flag_inverse;
  logic [27:0] data_inverse;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      flag_inverse <= 7'h7F;
    end else begin
      flag_inverse <= ~{pixel_valid, pixel_fs, pixel_fe, pixel_valid & pixel_ls,
                        pixel_valid & pixel_le, pixel_width_error, pixel_cut};
    end
  end

  // Pixel data holds between pairs and clears in reset
  always_ff @(posedge core_clk) begin
    if (pixel_valid || !reset_n) begin
      data_inverse <= ~({pixel1, pixel0} & {28{reset_n}});
    end
  end

  assign {po_valid, po_fs, po_fe, po_ls, po_le, st_width_error, st_line_cut} = ~flag_inverse;
  assign po_data = ~data_inverse;

endmodule
