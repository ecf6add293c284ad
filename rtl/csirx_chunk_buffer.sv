// ----------------------------------------------------------------------------
// csirx_chunk_buffer.sv  Chunk slots, order queue and word fetch
// ----------------------------------------------------------------------------
module csirx_chunk_buffer
  import csirx_pkg::*;
  import csirx_slice_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cw_valid,
  input  logic [63:0] cw_data,
  input  logic        cw_last,
  input  logic        cw_mark_valid,
  input  logic [2:0]  cw_mark,
  output logic        cw_slot_free,
  output logic        cw_entry_free,

  input  logic        skip_request,
  input  logic        skip_parity,
  input  logic        decoder_parity,
  input  logic [2:0]  window_pop,

  output logic        item_valid,
  output logic [2:0]  item_kind,
  output logic [63:0] item_data
);

  localparam int          QUEUE_DEPTH  = 16;
  localparam logic [2:0]  WINDOW_DEPTH = 3'd4;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Slot ring
  logic [2:0] write_slot;
  logic [2:0] write_word;

  // A marker drops a chunk whose last word has not arrived
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 3'd0;
      write_word <= 3'd0;
    end else if (cw_mark_valid) begin
      write_word <= 3'd0;
    end else if (cw_valid) begin
      if (cw_last) begin
        write_slot <= write_slot + 3'd1;
        write_word <= 3'd0;
      end else begin
        write_word <= write_word + 3'd1;
      end
    end
  end

  // Entry write
  // Words go to the SRAM as they arrive. An entry is written with its chunk's
  // last word or its marker and counted a cycle later, which keeps the
  // tile's port timing.
  logic       entry_write;
  logic [2:0] entry_field;
  logic       push_valid;

  assign entry_write = (cw_valid & cw_last) | cw_mark_valid;
  assign entry_field = cw_mark_valid ? cw_mark : write_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= entry_write;
    end
  end

  // ==========================================================================
  // Order queue
  // ==========================================================================

  // An entry is a marker with its code, or a chunk with its last word. Chunks
  // are read in the order of their slots, so the slot is not kept. Entries
  // alternate between two banks, so the first three come from two rows.
  localparam int QUEUE_ROWS = QUEUE_DEPTH / 2;

  logic [QUEUE_ROWS-1:0][1:0][3:0] queue_entry;
  logic [3:0]                      queue_head;
  logic [3:0]                      queue_tail;
  logic [4:0]                      queue_count;
  logic [1:0]                      queue_pops;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_write && queue_tail == 4'(i)) begin
        queue_entry[i / 2][i % 2] <= {cw_mark_valid, entry_field};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head  <= 4'd0;
      queue_tail  <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      queue_head  <= queue_head + 4'(queue_pops);
      queue_tail  <= queue_tail + 4'(entry_write);
      queue_count <= queue_count + 5'(push_valid) - 5'(queue_pops);
    end
  end

  // First entries of the queue
  logic [2:0]      head_row;
  logic [2:0]      next_row;
  logic [1:0][3:0] row0;
  logic [1:0][3:0] row1;
  logic [3:0]      next_even;
  logic            next_odd_mark;
  logic            entry0_mark;
  logic [2:0]      entry0_field;
  logic            entry1_mark;
  logic [2:0]      entry1_field;
  logic            entry2_mark;
  logic            entry0_raw;
  logic            entry0_frame_end;
  logic            entry1_raw;
  logic            entry1_start;

  assign head_row      = queue_head[3:1];
  assign next_row      = head_row + 3'd1;
  assign row0          = queue_entry[head_row];
  assign row1          = queue_entry[next_row];
  assign next_even     = row1[0];
  assign next_odd_mark = row1[1][3];

  assign {entry0_mark, entry0_field} = queue_head[0] ? row0[1] : row0[0];
  assign {entry1_mark, entry1_field} = queue_head[0] ? next_even : row0[1];
  assign entry2_mark                 = queue_head[0] ? next_odd_mark : next_even[3];

  assign entry0_raw       = entry0_field == MARK_LS_RAW;
  assign entry0_frame_end = entry0_field == MARK_FE;
  assign entry1_raw       = entry1_field == MARK_LS_RAW;
  assign entry1_start     = entry1_mark & (entry1_field == MARK_LS || entry1_raw);

  // A compressed line starts once two chunks are complete or its data has
  // ended. The decoder then never waits for a slice's next chunk within a
  // line at the workload's rate, because the link delivers chunks in bursts.
  logic start0_ready;
  logic start1_ready;

  assign start0_ready = entry0_raw | (queue_count >= 5'd3) | ((queue_count >= 5'd2) & entry1_mark);
  assign start1_ready = entry1_raw | (queue_count >= 5'd4) | ((queue_count >= 5'd3) & entry2_mark);

  // ==========================================================================
  // Word fetch
  // ==========================================================================

  logic       reading;
  logic [2:0] fetch_slot;
  logic [2:0] read_word;
  logic [2:0] read_last;
  logic       fetch_in_line;
  logic       fetch_parity;
  logic       skipping;
  logic [2:0] credit;
  logic [3:0] slot_pending;
  logic [3:0] entry_pending;

  logic       skip_now;
  logic [2:0] credit_now;
  logic       have_credit;
  logic       parity_match;

  logic       read_enable;
  logic [5:0] read_address;
  logic       issue;
  logic [2:0] issue_kind;
  logic [1:0] slot_release;

  logic       reading_next;
  logic [2:0] read_word_next;
  logic [2:0] read_last_next;
  logic       fetch_in_line_next;
  logic       fetch_parity_next;
  logic       skipping_next;

  // The skip applies only to the line that the decoder has finished
  assign skip_now     = skipping | (skip_request & fetch_in_line & (skip_parity == fetch_parity));
  assign credit_now   = credit + window_pop;
  assign have_credit  = credit_now != 3'd0;
  assign parity_match = fetch_parity == decoder_parity;

  always_comb begin
    read_enable        = 1'b0;
    read_address       = {fetch_slot, read_word};
    issue              = 1'b0;
    issue_kind         = ITEM_WORD;
    queue_pops         = 2'd0;
    slot_release       = 2'd0;
    reading_next       = reading;
    read_word_next     = read_word;
    read_last_next     = read_last;
    fetch_in_line_next = fetch_in_line;
    fetch_parity_next  = fetch_parity;
    skipping_next      = skip_now;

    if (reading && !skip_now) begin

      // Next word of the current chunk
      if (have_credit) begin
        read_enable = 1'b1;
        issue       = 1'b1;
        if (read_word == read_last) begin
          reading_next = 1'b0;
          slot_release = 2'd1;
        end else begin
          read_word_next = read_word + 3'd1;
        end
      end

    end else begin

      // Abandon the rest of a finished line's chunk
      if (reading) begin
        reading_next = 1'b0;
        slot_release = 2'd1;
      end

      if (queue_count != 5'd0) begin
        if (!entry0_mark) begin

          // Chunk entry
          if (skip_now || !fetch_in_line) begin
            queue_pops   = 2'd1;
            slot_release = slot_release + 2'd1;
          end else if (have_credit) begin
            queue_pops   = 2'd1;
            read_enable  = 1'b1;
            read_address = {fetch_slot, 3'd0};
            issue        = 1'b1;
            if (entry0_field == 3'd0) begin
              slot_release = slot_release + 2'd1;
            end else begin
              reading_next   = 1'b1;
              read_word_next = 3'd1;
              read_last_next = entry0_field;
            end
          end

        end else begin

          // Marker entry
          case (entry0_field)
            MARK_LS, MARK_LS_RAW: begin
              if (have_credit && parity_match && start0_ready) begin
                queue_pops         = 2'd1;
                issue              = 1'b1;
                issue_kind         = entry0_raw ? ITEM_LS_RAW : ITEM_LS;
                fetch_in_line_next = 1'b1;
                fetch_parity_next  = ~fetch_parity;
                skipping_next      = 1'b0;
              end
            end
            MARK_LE, MARK_LE_CUT: begin
              if (have_credit) begin
                issue         = 1'b1;
                skipping_next = 1'b0;
                if (queue_count >= 5'd2 && entry1_start && parity_match && start1_ready) begin
                  queue_pops         = 2'd2;
                  issue_kind         = entry1_raw ? ITEM_LE_LS_RAW : ITEM_LE_LS;
                  fetch_in_line_next = 1'b1;
                  fetch_parity_next  = ~fetch_parity;
                end else begin
                  queue_pops         = 2'd1;
                  issue_kind         = ITEM_LE;
                  fetch_in_line_next = 1'b0;
                end
              end
            end
            MARK_FS, MARK_FE: begin
              if (have_credit) begin
                queue_pops         = 2'd1;
                issue              = 1'b1;
                issue_kind         = entry0_frame_end ? ITEM_FE : ITEM_FS;
                fetch_in_line_next = 1'b0;
                skipping_next      = 1'b0;
              end
            end
            default: begin
              queue_pops = 2'd1;
            end
          endcase

        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading       <= 1'b0;
      fetch_slot    <= 3'd0;
      fetch_in_line <= 1'b0;
      fetch_parity  <= 1'b0;
      skipping      <= 1'b0;
      credit        <= WINDOW_DEPTH;
    end else begin
      reading       <= reading_next;
      fetch_slot    <= fetch_slot + 3'(slot_release);
      fetch_in_line <= fetch_in_line_next;
      fetch_parity  <= fetch_parity_next;
      skipping      <= skipping_next;
      credit        <= credit_now - 3'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (reading_next) begin
      read_word <= read_word_next;
      read_last <= read_last_next;
    end
  end

  // ==========================================================================
  // Credit pulses
  // ==========================================================================

  // Up to two slots or two entries are released in one cycle, and the
  // demux takes one pulse a cycle, so the surplus waits in a count.
  logic [3:0] slot_total;
  logic [3:0] entry_total;

  assign slot_total  = slot_pending + 4'(slot_release);
  assign entry_total = entry_pending + 4'(queue_pops);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_pending  <= 4'd0;
      entry_pending <= 4'd0;
      cw_slot_free  <= 1'b0;
      cw_entry_free <= 1'b0;
    end else begin
      slot_pending  <= slot_total - 4'(slot_total != 4'd0);
      entry_pending <= entry_total - 4'(entry_total != 4'd0);
      cw_slot_free  <= slot_total != 4'd0;
      cw_entry_free <= entry_total != 4'd0;
    end
  end

  // ==========================================================================
  // Chunk SRAM and item stage
  // ==========================================================================

  csirx_chunk_ram u_chunk_ram (
    .clk           (clk),
    .write_enable  (cw_valid),
    .write_address ({write_slot, write_word}),
    .write_data    (cw_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (item_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      item_kind <= issue_kind;
    end
  end

endmodule
