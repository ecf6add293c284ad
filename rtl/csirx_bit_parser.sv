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

  // Entry 0 is the head, and the entries move down by the pop count
  logic [3:0][63:0] window_data;
  logic [3:0][2:0]  window_kind;
  logic [2:0]       window_count;
  logic [2:0]       pop_count;
  logic [3:0][63:0] refill_data;
  logic [3:0][2:0]  refill_kind;

  // Entry j moves to entry i, and the item fills the first free entry
  always_comb begin : refill
    logic [3:0] from;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        from[j] = (j > i) && (pop_count == 3'(j - i)) && (window_count > 3'(j));
      end
      refill_data[i] = {64{from == 4'd0}} & item_data;
      refill_kind[i] = {3{from == 4'd0}} & item_kind;
      for (int j = 0; j < 4; j++) begin
        refill_data[i] = refill_data[i] | ({64{from[j]}} & window_data[j]);
        refill_kind[i] = refill_kind[i] | ({3{from[j]}} & window_kind[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pop_count != 3'd0 || (item_valid && window_count == 3'(i))) begin
        window_data[i] <= refill_data[i];
        window_kind[i] <= refill_kind[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_count <= 3'd0;
      window_pop   <= 3'd0;
    end else begin
      window_count <= window_count + 3'(item_valid) - pop_count;
      window_pop   <= pop_count;
    end
  end

  logic [3:0] near_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      near_word[i] = (window_count > 3'(i)) && (window_kind[i] == ITEM_WORD);
    end
  end

  assign head_valid = window_count != 3'd0;
  assign head_kind  = window_kind[0];
  assign head_data  = window_data[0];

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
  // Bitstream
  // ==========================================================================

  // Byte 0 of a chunk word is in bits 7 to 0 and is read MSB first
  function automatic logic [63:0] stream_order(input logic [63:0] word);
    for (int i = 0; i < 8; i++) begin
      stream_order[63 - 8 * i -: 8] = word[8 * i +: 8];
    end
  endfunction

  // Stream bit n is in bit 191 - n
  logic [191:0] stream;
  logic [5:0]   bit_offset;
  logic [69:0]  header_bits;
  logic [6:0]   header_field;

  assign stream = {stream_order(window_data[0]), stream_order(window_data[1]), stream_order(window_data[2])};

  // Shifters are written stage by stage, largest first, because the mapped
  // shift operator came out at about twice the area.
  always_comb begin
    header_bits = stream[191:122];
    for (int k = 5; k >= 0; k--) begin
      header_bits = bit_offset[k] ? header_bits << (1 << k) : header_bits;
    end
  end

  assign header_field = header_bits[69:63];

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
  // the header shift never follows the 7 + 8w add in one cycle.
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

  // The body holds 151 stream bits from bit 7, or from bit 39 when the block
  // starts in the second half of the head word. It moves up by 32 bits once
  // a pair ends past its bit 32, so the pair shifter spans 61 bits only.
  logic         busy;
  logic [1:0]   pair;
  logic [150:0] body;
  logic [5:0]   pair_end;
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
      body_width     <= header_width[3:0];
      body_predictor <= header_predictor;
    end
  end

  always_ff @(posedge clk) begin
    if (load_block) begin
      body <= bit_offset[5] ? stream[152:2] : stream[184:34];
    end else if (busy && pair_end[5]) begin
      body <= body << 32;
    end
  end

  always_ff @(posedge clk) begin
    if (load_block) begin
      pair_end <= {1'b0, bit_offset[4:0]} + {1'b0, header_width[3:0], 1'b0};
    end else if (busy) begin
      pair_end <= {1'b0, pair_end[4:0]} + {1'b0, body_width, 1'b0};
    end
  end

  // Both residuals of the pair, right-aligned, the second in bits w-1 to 0
  logic [90:0] pair_bits;
  logic [29:0] first_bits;
  logic [14:0] width_mask;

  always_comb begin
    pair_bits = {30'd0, body[150:90]};
    for (int k = 5; k >= 0; k--) begin
      pair_bits = pair_end[k] ? pair_bits << (1 << k) : pair_bits;
    end
    first_bits = pair_bits[90:61];
    for (int k = 3; k >= 0; k--) begin
      first_bits = body_width[k] ? first_bits >> (1 << k) : first_bits;
    end
  end

  assign width_mask = ~(15'h7fff << body_width);

  // Bits w-1 to 0 sign extended, and 0 when w is 0
  function automatic logic [14:0] residual(input logic [14:0] bits, input logic [14:0] mask);
    logic sign;
    sign     = |(bits & mask & ~(mask >> 1));
    residual = (bits & mask) | ({15{sign}} & ~mask);
  endfunction

  assign pair_busy      = busy;
  assign pair_index     = pair;
  assign pair_predictor = body_predictor;
  assign pair_residual0 = residual(first_bits[14:0], width_mask);
  assign pair_residual1 = residual(pair_bits[75:61], width_mask);

endmodule
