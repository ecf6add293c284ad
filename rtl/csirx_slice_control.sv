// ----------------------------------------------------------------------------
// csirx_slice_control.sv  Line and frame sequence of one slice
// ----------------------------------------------------------------------------
module csirx_slice_control
  import csirx_slice_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  next_depth,
  input  logic [7:0]  next_last_block,
  output logic [7:0]  line_last_block,

  input  logic        head_valid,
  input  logic [2:0]  head_kind,
  // Bits 63 to 60 of a RAW chunk word are 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        block_ready,
  input  logic        block_short,
  input  logic        block_bad,
  input  logic        pair_busy,
  input  logic [1:0]  pair_index,
  input  logic [1:0]  pair_predictor,
  input  logic [14:0] pair_residual0,
  input  logic [14:0] pair_residual1,
  output logic        line_active,
  output logic        open_line,
  output logic        pop_item,
  output logic        drop_words,
  output logic        load_block,

  output logic        skip_request,
  output logic        skip_parity,
  output logic        decoder_parity,

  input  logic        above_ready,
  output logic        above_take,
  output logic        above_restart,
  output logic        above_restart_odd,

  output logic        slot_valid,
  output logic        slot_flat,
  output logic        slot_first,
  output logic        slot_top,
  output logic [1:0]  slot_pair,
  output logic [1:0]  slot_predictor,
  output logic [14:0] slot_residual0,
  output logic [14:0] slot_residual1,
  output logic        slot_ls,
  output logic        slot_le,
  output logic        slot_fs,
  output logic        slot_fe,
  output logic        slot_cut,
  output logic        slot_width_error,
  output logic [1:0]  slot_depth
);

  localparam logic [1:0] STATE_IDLE       = 2'd0;
  localparam logic [1:0] STATE_COMPRESSED = 2'd1;
  localparam logic [1:0] STATE_RAW        = 2'd2;

  // ==========================================================================
  // Sequence state
  // ==========================================================================

  logic [1:0] state;
  logic [7:0] block_count;
  logic       row_odd;
  logic       row_top;
  logic       line_parity;
  logic       line_started;
  logic       raw_second;
  logic [1:0] line_depth;

  // Block in the residual stage
  logic       block_first;
  logic       block_last;
  logic       block_top;
  logic [1:0] block_depth;

  logic       free_for_load;
  logic       free_for_event;
  logic       count_at_last;

  assign free_for_load  = ~pair_busy | (pair_index == 2'd3);
  assign free_for_event = ~pair_busy;
  assign count_at_last  = block_count == line_last_block;

  assign line_active    = state == STATE_COMPRESSED;
  assign decoder_parity = line_parity;
  assign above_take     = pair_busy & (pair_index == 2'd0);

  // RAW pairs of the head word
  logic [27:0] raw_pair0;
  logic [27:0] raw_pair1;
  logic        raw_valid0;
  logic        raw_valid1;
  logic        raw_last0;
  logic        raw_last1;

  assign raw_pair0  = head_data[27:0];
  assign raw_pair1  = head_data[55:28];
  assign raw_valid0 = head_data[56];
  assign raw_valid1 = head_data[57];
  assign raw_last0  = head_data[58];
  assign raw_last1  = head_data[59];

  // ==========================================================================
  // Decisions
  // ==========================================================================

  logic [1:0]  state_next;
  logic        line_end;
  logic        row_end;
  logic        frame_start;
  logic        event_pair;
  logic [27:0] event_pixels;
  logic        event_ls;
  logic        event_le;
  logic        event_fs;
  logic        event_fe;
  logic        event_cut;
  logic        event_width_error;
  logic        raw_second_next;
  logic        line_started_next;

  always_comb begin
    state_next        = state;
    open_line         = 1'b0;
    pop_item          = 1'b0;
    drop_words        = 1'b0;
    load_block        = 1'b0;
    line_end          = 1'b0;
    row_end           = 1'b0;
    frame_start       = 1'b0;
    event_pair        = 1'b0;
    event_pixels      = 28'd0;
    event_ls          = 1'b0;
    event_le          = 1'b0;
    event_fs          = 1'b0;
    event_fe          = 1'b0;
    event_cut         = 1'b0;
    event_width_error = 1'b0;
    raw_second_next   = raw_second;
    line_started_next = line_started;

    case (state)

      STATE_COMPRESSED: begin
        if (block_ready && free_for_load && above_ready) begin
          load_block = 1'b1;
          if (count_at_last) begin
            drop_words = 1'b1;
            line_end   = 1'b1;
            row_end    = 1'b1;
            state_next = STATE_IDLE;
          end
        end else if ((block_short || block_bad) && free_for_event) begin
          event_pair        = 1'b1;
          event_ls          = block_count == 8'd0;
          event_le          = 1'b1;
          event_cut         = 1'b1;
          event_width_error = block_bad;
          drop_words        = 1'b1;
          line_end          = 1'b1;
          row_end           = 1'b1;
          state_next        = STATE_IDLE;
        end
      end

      STATE_RAW: begin
        if (head_valid && head_kind == ITEM_WORD) begin
          if (free_for_event) begin
            if (raw_second) begin
              pop_item        = 1'b1;
              raw_second_next = 1'b0;
              event_pair      = raw_valid1;
              event_pixels    = raw_pair1;
              event_le        = raw_valid1 & raw_last1;
            end else if (raw_valid0) begin
              event_pair      = 1'b1;
              event_pixels    = raw_pair0;
              event_le        = raw_last0;
              raw_second_next = raw_valid1 & ~raw_last0;
              pop_item        = ~raw_valid1 | raw_last0;
            end else begin
              pop_item     = 1'b1;
              event_pair   = raw_valid1;
              event_pixels = raw_pair1;
              event_le     = raw_valid1 & raw_last1;
            end
            event_ls          = event_pair & ~line_started;
            line_started_next = line_started | event_pair;
            if (event_le) begin
              raw_second_next = 1'b0;
              line_end        = 1'b1;
              state_next      = STATE_IDLE;
            end
          end
        end else if (head_valid && free_for_event) begin
          event_pair = 1'b1;
          event_ls   = ~line_started;
          event_le   = 1'b1;
          event_cut  = 1'b1;
          line_end   = 1'b1;
          state_next = STATE_IDLE;
        end
      end

      default: begin
        if (head_valid) begin
          case (head_kind)
            ITEM_WORD: begin
              drop_words = 1'b1;
            end
            ITEM_LE: begin
              pop_item = 1'b1;
            end
            ITEM_FS: begin
              if (free_for_event) begin
                pop_item    = 1'b1;
                event_fs    = 1'b1;
                frame_start = 1'b1;
              end
            end
            ITEM_FE: begin
              if (free_for_event) begin
                pop_item = 1'b1;
                event_fe = 1'b1;
              end
            end
            ITEM_LS, ITEM_LE_LS: begin
              open_line  = 1'b1;
              state_next = STATE_COMPRESSED;
            end
            default: begin
              pop_item          = 1'b1;
              raw_second_next   = 1'b0;
              line_started_next = 1'b0;
              state_next        = STATE_RAW;
            end
          endcase
        end
      end

    endcase
  end

  // Line-store prefetch restarts after a cut line and at a frame start. It
  // also restarts at a line start whose block count differs from the open
  // line's, since its read of the next row's word 0 may have gone past it.
  logic blocks_change;

  assign blocks_change     = open_line & (next_last_block != line_last_block);
  assign above_restart     = frame_start | blocks_change
                           | (line_end & event_cut & (state == STATE_COMPRESSED));
  assign above_restart_odd = open_line ? row_odd : ~frame_start & ~row_odd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= STATE_IDLE;
      block_count  <= 8'd0;
      row_odd      <= 1'b0;
      row_top      <= 1'b1;
      line_parity  <= 1'b0;
      line_started <= 1'b0;
      raw_second   <= 1'b0;
      skip_request <= 1'b0;
      skip_parity  <= 1'b0;
    end else begin
      state        <= state_next;
      line_started <= line_started_next;
      raw_second   <= raw_second_next;
      skip_request <= line_end;
      skip_parity  <= line_parity;

      if (open_line || (state == STATE_IDLE && state_next == STATE_RAW)) begin
        line_parity <= ~line_parity;
      end

      if (open_line) begin
        block_count <= 8'd0;
      end else if (load_block) begin
        block_count <= block_count + 8'd1;
      end

      if (frame_start) begin
        row_odd <= 1'b0;
        row_top <= 1'b1;
      end else if (row_end) begin
        row_odd <= ~row_odd;
        row_top <= row_top & ~row_odd;
      end
    end
  end

  // Configuration of the open line
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_last_block <= 8'hFF;
    end else if (open_line) begin
      line_last_block <= next_last_block;
    end
  end

  always_ff @(posedge clk) begin
    if (open_line) begin
      line_depth <= next_depth;
    end
  end

  always_ff @(posedge clk) begin
    if (load_block) begin
      block_first <= block_count == 8'd0;
      block_last  <= count_at_last;
      block_top   <= row_top;
      block_depth <= line_depth;
    end
  end

  // ==========================================================================
  // Slot to the predictor
  // ==========================================================================

  logic slot_load;

  assign slot_load = pair_busy | event_pair;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid       <= 1'b0;
      slot_ls          <= 1'b0;
      slot_le          <= 1'b0;
      slot_fs          <= 1'b0;
      slot_fe          <= 1'b0;
      slot_cut         <= 1'b0;
      slot_width_error <= 1'b0;
    end else begin
      slot_valid       <= slot_load;
      slot_ls          <= pair_busy ? block_first & (pair_index == 2'd0) : event_ls;
      slot_le          <= pair_busy ? block_last & (pair_index == 2'd3) : event_le;
      slot_fs          <= event_fs;
      slot_fe          <= event_fe;
      slot_cut         <= event_cut;
      slot_width_error <= event_width_error;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_flat      <= ~pair_busy;
      slot_first     <= block_first & (pair_index == 2'd0);
      slot_top       <= block_top;
      slot_pair      <= pair_index;
      slot_predictor <= pair_predictor;
      slot_residual0 <= pair_busy ? pair_residual0 : {1'b0, event_pixels[13:0]};
      slot_residual1 <= pair_busy ? pair_residual1 : {1'b0, event_pixels[27:14]};
      slot_depth     <= block_depth;
    end
  end

endmodule
