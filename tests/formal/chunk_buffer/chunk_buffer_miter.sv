// ----------------------------------------------------------------------------
// chunk_buffer_miter.sv  Chunk buffer against its mutated copy
// ----------------------------------------------------------------------------
module chunk_buffer_miter
  import csirx_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cw_valid,
  input  logic [63:0] cw_data,
  input  logic        cw_last,
  input  logic        cw_mark_valid,
  input  logic [2:0]  cw_mark,

  input  logic        skip_request,
  input  logic        skip_parity,
  input  logic        decoder_parity,
  input  logic [2:0]  window_pop
);

  // ==========================================================================
  // Both copies
  // ==========================================================================

  logic        gold_slot_free;
  logic        gold_entry_free;
  logic        gold_item_valid;
  logic [2:0]  gold_item_kind;
  logic [63:0] gold_item_data;

  logic        mutant_slot_free;
  logic        mutant_entry_free;
  logic        mutant_item_valid;
  logic [2:0]  mutant_item_kind;
  logic [63:0] mutant_item_data;

  csirx_chunk_buffer gold (
    .clk            (clk),
    .reset_n        (reset_n),
    .cw_valid       (cw_valid),
    .cw_data        (cw_data),
    .cw_last        (cw_last),
    .cw_mark_valid  (cw_mark_valid),
    .cw_mark        (cw_mark),
    .cw_slot_free   (gold_slot_free),
    .cw_entry_free  (gold_entry_free),
    .skip_request   (skip_request),
    .skip_parity    (skip_parity),
    .decoder_parity (decoder_parity),
    .window_pop     (window_pop),
    .item_valid     (gold_item_valid),
    .item_kind      (gold_item_kind),
    .item_data      (gold_item_data)
  );

  csirx_chunk_buffer_mutant mutant (
    .clk            (clk),
    .reset_n        (reset_n),
    .cw_valid       (cw_valid),
    .cw_data        (cw_data),
    .cw_last        (cw_last),
    .cw_mark_valid  (cw_mark_valid),
    .cw_mark        (cw_mark),
    .cw_slot_free   (mutant_slot_free),
    .cw_entry_free  (mutant_entry_free),
    .skip_request   (skip_request),
    .skip_parity    (skip_parity),
    .decoder_parity (decoder_parity),
    .window_pop     (window_pop),
    .item_valid     (mutant_item_valid),
    .item_kind      (mutant_item_kind),
    .item_data      (mutant_item_data)
  );

  // ==========================================================================
  // Port history
  // ==========================================================================

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  logic entry_write;
  logic line_start;
  logic line_end;
  logic frame_mark;

  assign entry_write = (cw_valid && cw_last) || cw_mark_valid;
  assign line_start  = cw_mark_valid && (cw_mark == MARK_LS || cw_mark == MARK_LS_RAW);
  assign line_end    = cw_mark_valid && (cw_mark == MARK_LE || cw_mark == MARK_LE_CUT);
  assign frame_mark  = cw_mark_valid && (cw_mark == MARK_FS || cw_mark == MARK_FE);

  // Line open at the port, and entries written but not yet returned by a
  // cw_entry_free pulse
  logic       line_open   = 1'b0;
  logic [4:0] entries_out = 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_open   <= 1'b0;
      entries_out <= 5'd0;
    end else begin
      if (line_start)
        line_open <= 1'b1;
      else if (line_end)
        line_open <= 1'b0;
      entries_out <= entries_out + 5'(entry_write) - 5'(gold_entry_free);
    end
  end

  // ==========================================================================
  // Input rules of the chunk-write port
  // ==========================================================================

  // Reset in the first cycle
  always_comb
    if (first)
      assume (!reset_n);

  // Word and marker never together (interface specification section 2)
  always_comb
    assume (!(cw_valid && cw_mark_valid));

  // Marker codes 0 to 5 (specification section 5.1)
  always_comb
    if (cw_mark_valid)
      assume (cw_mark <= MARK_LE_CUT);

  // No transfer during a reset (specification section 7)
  always_comb
    if (!reset_n)
      assume (!cw_valid && !cw_mark_valid);

  // A line opens with LS or LS_RAW and takes words until its LE or LE_CUT
  // (specification section 5.1)
`ifndef DROP_WORDS_IN_LINE
  always_comb
    if (cw_valid)
      assume (line_open);
`endif

  always_comb
    if (line_end)
      assume (line_open);

  // Line and frame markers come between lines. The link ends or aborts a
  // line before it accepts the next packet's header, and the demux writes
  // the line's end into the entry that it reserved at the line's start
  // (specification sections 2.3, 2.6 and 5.1).
`ifndef DROP_MARKERS_BETWEEN_LINES
  always_comb
    if (line_start || frame_mark)
      assume (!line_open);
`endif

  // No entry without a free one, counting the returns up to this cycle
  // (specification section 5.1)
  always_comb
    if (entry_write)
      assume (entries_out - 5'(gold_entry_free) < 5'd16);

  // ==========================================================================
  // Outputs in every cycle
  // ==========================================================================

  always_comb begin
    assert (mutant_slot_free  == gold_slot_free);
    assert (mutant_entry_free == gold_entry_free);
    assert (mutant_item_valid == gold_item_valid);
    assert (mutant_item_kind  == gold_item_kind);
    assert (mutant_item_data  == gold_item_data);
  end

  // ==========================================================================
  // State of the two copies
  // ==========================================================================

  logic [63:0] memory_same;
  logic        write_word_same;
  logic        fetch_same;
  logic        rest_same;
  logic        state_same;

  for (genvar word = 0; word < 64; word++) begin : g_memory
    assign memory_same[word] = mutant.u_chunk_ram.u_sram.memory[word] == gold.u_chunk_ram.u_sram.memory[word];
  end

  assign write_word_same = mutant.write_word == gold.write_word;

  assign fetch_same = mutant.fetch_in_line == gold.fetch_in_line &&
                      mutant.skipping      == gold.skipping;

  assign rest_same = mutant.write_slot    == gold.write_slot    &&
                     mutant.push_valid    == gold.push_valid    &&
                     mutant.queue_entry   == gold.queue_entry   &&
                     mutant.queue_head    == gold.queue_head    &&
                     mutant.queue_tail    == gold.queue_tail    &&
                     mutant.queue_count   == gold.queue_count   &&
                     mutant.reading       == gold.reading       &&
                     mutant.fetch_slot    == gold.fetch_slot    &&
                     mutant.read_word     == gold.read_word     &&
                     mutant.read_last     == gold.read_last     &&
                     mutant.fetch_parity  == gold.fetch_parity  &&
                     mutant.credit        == gold.credit        &&
                     mutant.slot_pending  == gold.slot_pending  &&
                     mutant.entry_pending == gold.entry_pending &&
                     mutant.cw_slot_free  == gold.cw_slot_free  &&
                     mutant.cw_entry_free == gold.cw_entry_free &&
                     mutant.item_valid    == gold.item_valid    &&
                     mutant.item_kind     == gold.item_kind     &&
                     mutant.item_data     == gold.item_data     &&
                     &memory_same;

  assign state_same = write_word_same && fetch_same && rest_same;

  // Registers without a reset and the SRAM start from the same unknown
  // values in both copies, so that only the mutation can set them apart.
  always_comb
    if (first)
      assume (state_same);

  // ==========================================================================
  // Induction helpers
  // ==========================================================================

`ifdef HELPERS

  // Entry kinds by the line state that they need and leave
  function automatic logic known(input logic [3:0] entry);
    return !entry[3] || entry[2:0] <= MARK_LE_CUT;
  endfunction

  function automatic logic needs_line(input logic [3:0] entry);
    return !entry[3] || entry[2:0] == MARK_LE || entry[2:0] == MARK_LE_CUT;
  endfunction

  function automatic logic leaves_line(input logic [3:0] entry);
    return !entry[3] || entry[2:0] == MARK_LS || entry[2:0] == MARK_LS_RAW;
  endfunction

  // Entries of the original's queue, the newest of them not yet counted
  logic [5:0]  occupancy;
  logic [3:0]  last_index;
  logic [3:0]  last_entry;
  logic [15:0] entry_legal;

  assign occupancy  = 6'(gold.queue_count) + 6'(gold.push_valid);
  assign last_index = gold.queue_tail - 4'd1;
  assign last_entry = gold.queue_entry[last_index[3:1]][last_index[0]];

  // Each entry in the queue is known, and leaves the line as its follower needs it
  for (genvar index = 0; index < 16; index++) begin : g_queue
    localparam int FOLLOWING = (index + 1) % 16;

    logic [3:0] entry;
    logic [3:0] following;
    logic [3:0] offset;
    logic [5:0] position;

    assign entry     = gold.queue_entry[index / 2][index % 2];
    assign following = gold.queue_entry[FOLLOWING / 2][FOLLOWING % 2];
    assign offset    = 4'(index) - gold.queue_head;
    assign position  = 6'(offset);

    assign entry_legal[index] = position >= occupancy ||
                                (known(entry) && (position + 6'd1 >= occupancy || leaves_line(entry) == needs_line(following)));
  end

  // The helpers hold from the first reset edge on
  always_comb
    if (!first) begin

      // Copies equal apart from the mutant's own fields
      assert (rest_same);
`ifndef DIFFER_WRITE_WORD
      assert (write_word_same);
`endif
`ifndef DIFFER_FETCH_IN_LINE
      assert (fetch_same);
`endif

      // Queue occupancy and credit
      assert (entries_out <= 5'd16);
      assert (6'(entries_out) == 6'(occupancy) + 6'(gold.entry_pending) + 6'(gold.cw_entry_free));
      assert (gold.queue_tail - gold.queue_head == occupancy[3:0]);

      // A pending pulse is always behind one in flight, which keeps
      // entry_total from wrapping in the induction step.
      if (gold.entry_pending != 4'd0)
        assert (gold.cw_entry_free);

      // Entry order from the fetch state to the port's line state
      assert (entry_legal == '1);
      if (occupancy == 6'd0) begin
        assert (gold.fetch_in_line == line_open);
      end else begin
        assert (needs_line({gold.entry0_mark, gold.entry0_field}) == gold.fetch_in_line);
        assert (leaves_line(last_entry) == line_open);
      end

      // Fetch state of the original
      if (gold.reading)
        assert (gold.fetch_in_line);
      if (!gold.fetch_in_line)
        assert (!gold.skipping);

`ifdef DIFFER_WRITE_WORD
      if (line_open)
        assert (mutant.write_word == gold.write_word);
`endif

`ifdef DIFFER_FETCH_IN_LINE
      if (mutant.fetch_in_line != gold.fetch_in_line)
        assert (!gold.fetch_in_line);
      if (mutant.skipping != gold.skipping)
        assert (mutant.fetch_in_line != gold.fetch_in_line);
`endif

    end

`endif

endmodule
