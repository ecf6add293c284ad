// ----------------------------------------------------------------------------
// csirx_demux_slice.sv  Chunk writer and credits of one tile
// ----------------------------------------------------------------------------
module csirx_demux_slice
  import csirx_pkg::*;
#(
  parameter bit DATA_SKID = 1'b1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        line_start,
  input  logic        line_raw,
  input  logic        line_end,
  input  logic        line_cut,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        group_valid,
  input  logic [27:0] group_pair,
  input  logic        held_valid,
  input  logic        half_valid,
  input  logic        chunk_end,

  output logic        cw_valid,
  output logic [63:0] cw_data,
  output logic        cw_last,
  output logic        cw_mark_valid,
  output logic [2:0]  cw_mark,
  input  logic        cw_slot_free,
  input  logic        cw_entry_free,

  output logic        drop
);

  // --------------------------------------------------------------------------
  // Credit returns from the tile
  // --------------------------------------------------------------------------
  logic slot_return;
  logic entry_return;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_return  <= 1'b0;
      entry_return <= 1'b0;
    end else begin
      slot_return  <= cw_slot_free;
      entry_return <= cw_entry_free;
    end
  end

  // --------------------------------------------------------------------------
  // Line and chunk state
  // --------------------------------------------------------------------------
  // entry_credit counts the tile's free order-queue entries less the one
  // reserved for the open line's end marker.
  logic [3:0]  slot_credit;
  logic [4:0]  entry_credit;
  logic        line_open;
  logic        chunk_open;
  logic [27:0] held_pair;

  // Room checks
  logic room_frame;
  logic room_line;
  logic room_chunk;

  assign room_frame = (entry_credit != 5'd0);
  assign room_line  = (entry_credit >= 5'd2);
  assign room_chunk = (slot_credit != 4'd0) && (entry_credit >= 5'd5);

  // Words to write
  logic        line_close;
  logic        raw_flush;
  logic        raw_full;
  logic        want_word;
  logic        word_last;
  logic        chunk_refused;
  logic        word_go;
  logic        chunk_start;
  logic        refund;

  assign line_close    = line_open && (line_end || line_cut);
  assign raw_flush     = line_close && held_valid;
  assign raw_full      = line_open && group_valid && held_valid && half_valid;
  assign want_word     = (line_open && beat_valid) || raw_full || raw_flush;
  assign word_last     = (chunk_open && chunk_end) || raw_flush;
  assign chunk_refused = want_word && !chunk_open && !room_chunk;
  assign word_go       = want_word && !chunk_refused;
  assign chunk_start   = word_go && !chunk_open;

  // A compressed chunk cut short is discarded by the tile at the next marker,
  // so its slot and entry come back here rather than from the tile.
  assign refund = line_close && chunk_open && !held_valid;

  // --------------------------------------------------------------------------
  // Items of this cycle
  // --------------------------------------------------------------------------
  // A is the first item, a word or a marker. B is the end marker that follows
  // a RAW flush word in the same cycle.
  logic        item_a_valid;
  logic        item_a_mark;
  logic [2:0]  item_a_code;
  logic        item_b_valid;
  logic [2:0]  close_code;
  logic        frame_go;
  logic        line_go;

  assign frame_go   = (frame_start || frame_end) && room_frame;
  assign line_go    = line_start && room_line;
  assign close_code = (line_cut || chunk_refused) ? MARK_LE_CUT : MARK_LE;

  assign item_a_valid = word_go || frame_go || line_go || chunk_refused || line_close;
  assign item_a_mark  = !word_go;
  assign item_b_valid = line_close && word_go;

  always_comb begin
    if (frame_start) begin
      item_a_code = MARK_FS;
    end else if (frame_end) begin
      item_a_code = MARK_FE;
    end else if (line_start) begin
      item_a_code = line_raw ? MARK_LS_RAW : MARK_LS;
    end else begin
      item_a_code = close_code;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Each count moves by a small signed step a cycle
  logic [2:0] slot_step;
  logic [2:0] entry_step;
  logic [2:0] entry_debit;
  logic [3:0] slot_credit_next;
  logic [4:0] entry_credit_next;

  always_comb begin
    entry_debit = 3'd0;
    if (line_go) begin
      entry_debit = 3'd2;
    end else if (frame_go || chunk_start) begin
      entry_debit = 3'd1;
    end
  end

  assign slot_step  = 3'(slot_return) + 3'(refund) - 3'(chunk_start);
  assign entry_step = 3'(entry_return) + 3'(refund) - entry_debit;

  assign slot_credit_next  = slot_credit + {slot_step[2], slot_step};
  assign entry_credit_next = entry_credit + {{2{entry_step[2]}}, entry_step};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_credit  <= 4'd8;
      entry_credit <= 5'd16;
    end else begin
      slot_credit  <= slot_credit_next;
      entry_credit <= entry_credit_next;
    end
  end

  // --------------------------------------------------------------------------
  // Line and chunk state
  // --------------------------------------------------------------------------
  logic line_stop;

  assign line_stop = line_start || line_close || chunk_refused;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_open  <= 1'b0;
      chunk_open <= 1'b0;
    end else if (line_stop) begin
      line_open  <= line_go;
      chunk_open <= 1'b0;
    end else if (word_go) begin
      chunk_open <= !word_last;
    end
  end

  // --------------------------------------------------------------------------
  // Tile write port
  // --------------------------------------------------------------------------
  // The port register takes one item a cycle, and the skid register holds
  // the second. Only a RAW flush brings two items, and the line's first
  // group always empties the skid before it, so a B item never finds the skid
  // full. A word can meet a full skid only when a compressed line's first
  // beat follows markers left from a RAW flush, and that beat always goes to
  // tile 0, so only tile 0 has a data skid.
  logic        skid_valid;
  logic        skid_mark;
  logic        skid_last;
  logic [2:0]  skid_code;
  logic [63:0] skid_data;
  logic [63:0] word_data;
  logic        skid_load_a;
  logic        skid_load_b;

  assign skid_load_a = skid_valid && item_a_valid;
  assign skid_load_b = !skid_valid && item_b_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load_a || skid_load_b;
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_load_a) begin
      skid_code <= item_a_code;
    end else if (skid_load_b) begin
      skid_code <= close_code;
    end
  end

  // Only tile 0's skid can hold a word
  if (DATA_SKID) begin : gen_data_skid
    always_ff @(posedge core_clk) begin
      if (skid_load_a) begin
        skid_mark <= item_a_mark;
        skid_last <= word_last;
      end else if (skid_load_b) begin
        skid_mark <= 1'b1;
        skid_last <= 1'b0;
      end
    end

    // The skid word also holds the RAW pair, which is never needed while
    // the skid holds a beat.
    always_ff @(posedge core_clk) begin
      if (group_valid) begin
        skid_data[27:0] <= group_pair;
      end else if (skid_valid && beat_valid) begin
        skid_data[27:0] <= beat_data[27:0];
      end
    end

    always_ff @(posedge core_clk) begin
      if (skid_valid && beat_valid) begin
        skid_data[63:28] <= beat_data[63:28];
      end
    end

    assign held_pair = skid_data[27:0];
  end else begin : gen_no_data_skid
    always_ff @(posedge core_clk) begin
      if (group_valid) begin
        held_pair <= group_pair;
      end
    end

    assign skid_mark = 1'b1;
    assign skid_last = 1'b0;
    assign skid_data = word_data;
  end

  // Port register
  logic       port_valid;
  logic       port_mark;
  logic       port_last;
  logic [2:0] port_code;

  assign port_valid = skid_valid || item_a_valid;
  assign port_mark  = skid_valid ? skid_mark : item_a_mark;
  assign port_last  = skid_valid ? skid_last : word_last;
  assign port_code  = skid_valid ? skid_code : item_a_code;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cw_valid      <= 1'b0;
      cw_mark_valid <= 1'b0;
    end else begin
      cw_valid      <= port_valid && !port_mark;
      cw_mark_valid <= port_valid && port_mark;
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_valid) begin
      cw_last <= port_last && !port_mark;
      cw_mark <= port_code;
    end
  end

  // RAW word: the earlier pair in [27:0], the later in [55:28]
  // The earlier pair of a RAW word waits in the low half of the word register,
  // which no other item loads while half_valid is set. A RAW word that is
  // written then takes only its later pair and its flags.
  logic low_load;
  logic high_load;

  assign word_data[27:0]  = beat_valid ? beat_data[27:0] : held_pair;
  assign word_data[55:28] = beat_valid ? beat_data[55:28] : (half_valid ? held_pair : 28'd0);
  assign word_data[56]    = beat_valid ? beat_data[56] : 1'b1;
  assign word_data[57]    = beat_valid ? beat_data[57] : half_valid;
  assign word_data[58]    = beat_valid ? beat_data[58] : line_end && !half_valid;
  assign word_data[59]    = beat_valid ? beat_data[59] : line_end && half_valid;
  assign word_data[63:60] = beat_valid ? beat_data[63:60] : 4'd0;

  // The data enables are taken straight from the inputs for timing, so the
  // word register also loads in cycles that write no word.
  assign high_load = skid_valid || beat_valid || group_valid || line_end || line_cut;
  assign low_load  = skid_valid || beat_valid || ((group_valid || line_end || line_cut) && !half_valid);

  always_ff @(posedge core_clk) begin
    if (low_load) begin
      cw_data[27:0] <= skid_valid ? skid_data[27:0] : word_data[27:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (high_load) begin
      cw_data[63:28] <= skid_valid ? skid_data[63:28] : word_data[63:28];
    end
  end

  // --------------------------------------------------------------------------
  // Drop event
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= ((frame_start || frame_end) && !room_frame) || (line_start && !room_line) || chunk_refused;
    end
  end

endmodule
