// ----------------------------------------------------------------------------
// csirx_bit_parser.sv  Bitstream window, header loop and residual pairs
// ----------------------------------------------------------------------------
module csirx_bit_parser
  import csirx_slice_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        item_valid,
  input  logic [2:0]  item_kind,
  input  logic [63:0] item_data,
  output logic [2:0]  window_pop,

  input  logic        line_active,
  input  logic        open_line,
  input  logic        pop_item,
  input  logic        drop_words,
  input  logic        load_block,

  output logic        head_valid,
  output logic [2:0]  head_kind,
  output logic [63:0] head_data,
  output logic        block_ready,
  output logic        block_short,
  output logic        block_bad,

  output logic        pair_busy,
  output logic [1:0]  pair_index,
  output logic [1:0]  pair_predictor,
  output logic [14:0] pair_residual0,
  output logic [14:0] pair_residual1
);

  // ==========================================================================
  // Window of four items
  // ==========================================================================

  logic [3:0][63:0] window_data;
  logic [3:0][2:0]  window_kind;
  logic [1:0]       window_head;
  logic [2:0]       window_count;
  logic [1:0]       window_tail;
  logic [2:0]       pop_count;

  assign window_tail = window_head + window_count[1:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (item_valid && window_tail == 2'(i)) begin
        window_data[i] <= item_data;
        window_kind[i] <= item_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_head  <= 2'd0;
      window_count <= 3'd0;
      window_pop   <= 3'd0;
    end else begin
      window_head  <= window_head + pop_count[1:0];
      window_count <= window_count + 3'(item_valid) - pop_count;
      window_pop   <= pop_count;
    end
  end

  // Items in order from the head
  logic [2:0][63:0] near_data;
  logic [3:0][2:0]  near_kind;
  logic [3:0]       near_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      near_kind[i] = window_kind[window_head + 2'(i)];
      near_word[i] = (window_count > 3'(i)) && (near_kind[i] == ITEM_WORD);
    end
    for (int i = 0; i < 3; i++) begin
      near_data[i] = window_data[window_head + 2'(i)];
    end
  end

  assign head_valid = window_count != 3'd0;
  assign head_kind  = near_kind[0];
  assign head_data  = near_data[0];

  // Words at the head, and whether a marker ends them
  logic [2:0] run;
  logic       run_ended;

  assign run = !near_word[0] ? 3'd0
             : !near_word[1] ? 3'd1
             : !near_word[2] ? 3'd2
             : !near_word[3] ? 3'd3
             :                 3'd4;

  assign run_ended = window_count > run;

  // ==========================================================================
  // Bit extraction
  // ==========================================================================

  // Byte 0 of a chunk word is in bits 7 to 0 and is read MSB first
  function automatic logic [63:0] stream_order(input logic [63:0] word);
    for (int i = 0; i < 8; i++) begin
      stream_order[63 - 8 * i -: 8] = word[8 * i +: 8];
    end
  endfunction

  logic [5:0]   bit_offset;
  logic [191:0] stream;
  logic [126:0] aligned;
  logic [6:0]   header_field;
  logic [119:0] body_field;

  assign stream       = {stream_order(near_data[0]), stream_order(near_data[1]), stream_order(near_data[2])};
  assign aligned      = 127'((stream << bit_offset) >> 65);
  assign header_field = aligned[126:120];
  assign body_field   = aligned[119:0];

  // ==========================================================================
  // Header loop
  // ==========================================================================

  logic       header_valid;
  logic [1:0] header_predictor;
  logic [4:0] header_width;
  logic       header_ok;

  logic       size_valid;
  logic [1:0] size_need;
  logic [1:0] size_advance;
  logic [5:0] size_offset;
  logic       size_bad;

  logic [7:0] next_bit;

  assign header_ok = (run >= 3'd2) | ((run == 3'd1) & (bit_offset <= 6'd57));

  // Start of the next block, counted from the head word
  assign next_bit = 8'(bit_offset) + 8'd7 + {1'b0, header_width[3:0], 3'b000};

  // The pointer update and the header extraction are registered apart, so
  // the 192-bit shift never follows the 7 + 8w add in one cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
      size_valid   <= 1'b0;
      bit_offset   <= 6'd0;
    end else if (open_line) begin
      header_valid <= 1'b0;
      size_valid   <= 1'b0;
      bit_offset   <= 6'd0;
    end else if (load_block) begin
      header_valid <= 1'b0;
      size_valid   <= 1'b0;
      bit_offset   <= size_offset;
    end else if (line_active) begin
      if (!header_valid && header_ok) begin
        header_valid <= 1'b1;
      end
      if (header_valid && !size_valid) begin
        size_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!header_valid) begin
      header_predictor <= header_field[6:5];
      header_width     <= header_field[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!size_valid) begin
      size_need    <= next_bit[7:6] + 2'(next_bit[5:0] != 6'd0);
      size_advance <= next_bit[7:6];
      size_offset  <= next_bit[5:0];
      size_bad     <= header_width[4];
    end
  end

  assign block_ready = size_valid & ~size_bad & (run >= 3'(size_need));
  assign block_bad   = line_active & size_valid & size_bad;
  assign block_short = line_active & run_ended
                     & ((~header_valid & ~header_ok) | (size_valid & ~size_bad & (run < 3'(size_need))));

  always_comb begin
    if (drop_words) begin
      pop_count = run;
    end else if (load_block) begin
      pop_count = 3'(size_advance);
    end else if (open_line || pop_item) begin
      pop_count = 3'd1;
    end else begin
      pop_count = 3'd0;
    end
  end

  // ==========================================================================
  // Residual pairs
  // ==========================================================================

  logic         busy;
  logic [1:0]   pair;
  logic [119:0] body;
  logic [3:0]   body_width;
  logic [1:0]   body_predictor;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      pair <= 2'd0;
    end else if (load_block) begin
      busy <= 1'b1;
      pair <= 2'd0;
    end else if (busy) begin
      busy <= pair != 2'd3;
      pair <= pair + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_block) begin
      body           <= body_field;
      body_width     <= header_width[3:0];
      body_predictor <= header_predictor;
    end else if (busy) begin
      body <= body << {body_width, 1'b0};
    end
  end

  // A w-bit field at the top of a 15-bit value, sign extended
  function automatic logic [14:0] residual(input logic [14:0] field, input logic [3:0] width);
    if (width == 4'd0) begin
      residual = 15'd0;
    end else begin
      residual = 15'($signed(field) >>> (4'd15 - width));
    end
  endfunction

  logic [14:0] second_field;

  assign second_field = 15'((body[119:90] << body_width) >> 15);

  assign pair_busy      = busy;
  assign pair_index     = pair;
  assign pair_predictor = body_predictor;
  assign pair_residual0 = residual(body[119:105], body_width);
  assign pair_residual1 = residual(second_field, body_width);

endmodule
