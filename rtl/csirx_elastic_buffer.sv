// ----------------------------------------------------------------------------
// csirx_elastic_buffer.sv  Elastic buffer of one trio into core_clk
// ----------------------------------------------------------------------------
module csirx_elastic_buffer #(
  parameter int EB_DEPTH = 12,
  parameter int AGE_BITS = 6
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic [31:0]         wr_data,
  input  logic                wr_valid,
  input  logic                rd_clk,
  input  logic                rd_rst_n,
  input  logic                rd_en,
  output logic                rd_ready,
  output logic                rd_full,
  output logic [33:0]         rd_word,
  output logic [AGE_BITS-1:0] rd_age
);

  // Pointer code
  localparam int PTR_BITS  = $clog2(2 * EB_DEPTH);
  localparam int FIRST     = (1 << (PTR_BITS - 1)) - EB_DEPTH;
  localparam int LAST      = (1 << (PTR_BITS - 1)) + EB_DEPTH - 1;
  localparam int SKIP      = (1 << PTR_BITS) - 2 * EB_DEPTH;

  localparam logic [PTR_BITS-1:0] PTR_FIRST = FIRST[PTR_BITS-1:0];
  localparam logic [PTR_BITS-1:0] PTR_LAST  = LAST[PTR_BITS-1:0];
  localparam logic [PTR_BITS-1:0] PTR_SKIP  = SKIP[PTR_BITS-1:0];
  localparam logic [PTR_BITS-1:0] PTR_DEPTH = PTR_BITS'(EB_DEPTH);

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] code);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = code[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // The pointer code skips the unused binary values at the wrap. At a depth
  // of a power of two there are none, and the skip folds away.
  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] value);
    return value + 1'b1 + ((value == PTR_LAST) ? PTR_SKIP : '0);
  endfunction

  // One-hot word slot of a pointer
  function automatic logic [EB_DEPTH-1:0] slot(input logic [PTR_BITS-1:0] value);
    return EB_DEPTH'(1) << ((value - PTR_FIRST) % EB_DEPTH);
  endfunction

  // Words in the buffer, used modulo the span of 2 x EB_DEPTH states
  function automatic logic [PTR_BITS-1:0] used(input logic [PTR_BITS-1:0] head, input logic [PTR_BITS-1:0] tail);
    logic [PTR_BITS:0] difference;
    difference = {1'b0, head} - {1'b0, tail};
    return difference[PTR_BITS-1:0] - (difference[PTR_BITS] ? PTR_SKIP : '0);
  endfunction

  logic [PTR_BITS-1:0]        wr_gray;
  logic [PTR_BITS-1:0]        rd_gray;
  logic [EB_DEPTH-1:0][33:0]  words;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Views of the read side
  logic [PTR_BITS-1:0] rd_gray_seen;
  logic                core_up_seen;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_rd_gray_sync
    csirx_sync u_sync (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_seen[i])
    );
  end

  csirx_sync u_core_up_sync (
    .clk (wr_clk),
    .d   (rd_rst_n),
    .q   (core_up_seen)
  );

  // Write pointer and slot
  logic [PTR_BITS-1:0] wr_ptr;
  logic [EB_DEPTH-1:0] wr_slot;
  logic [PTR_BITS-1:0] rd_ptr_seen;
  logic [PTR_BITS-1:0] wr_rd_view;
  logic                wr_rd_stale;
  logic                wr_released;
  logic                wr_room;
  logic                wr_open;
  logic [EB_DEPTH-1:0] wr_armed;
  logic                wr_overflow;
  logic                wr_valid_prev;
  logic                write;
  logic                lost;

  // Room and slot come from registers early in the cycle, so that the late
  // PPI valid meets them in a single AND in front of each word register.
  assign rd_ptr_seen = from_gray(rd_gray_seen);
  assign wr_rd_view  = wr_rd_stale ? PTR_FIRST : rd_ptr_seen;
  assign wr_room     = used(wr_ptr, wr_rd_view) < PTR_DEPTH;
  assign wr_open     = wr_rst_n & core_up_seen;
  assign wr_slot     = slot(wr_ptr);
  assign wr_armed    = wr_slot & {EB_DEPTH{wr_open & wr_room}};
  assign write       = wr_valid & wr_open & wr_room;
  assign lost        = wr_valid & wr_open & ~wr_room;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr  <= PTR_FIRST;
      wr_gray <= to_gray(PTR_FIRST);
    end else if (write) begin
      wr_ptr  <= step(wr_ptr);
      wr_gray <= to_gray(step(wr_ptr));
    end
  end

  // A trio reset clears the write pointer at once, while the read side clears
  // its own only after its view of the reset, and the cleared value needs two
  // more edges to arrive here. Until it does, the read pointer is taken at its
  // reset value, or a short reset would meet the old one and read as full.
  // The view seen at the first edge after the release may still predate the
  // read side's reset, so it is not trusted.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_released <= 1'b0;
      wr_rd_stale <= 1'b1;
    end else begin
      wr_released <= 1'b1;
      if (wr_released && rd_gray_seen == to_gray(PTR_FIRST)) begin
        wr_rd_stale <= 1'b0;
      end
    end
  end

  // Overflow flag for the next word written
  always_ff @(posedge wr_clk) begin
    if (!wr_open) begin
      wr_overflow <= 1'b0;
    end else if (lost) begin
      wr_overflow <= 1'b1;
    end else if (write) begin
      wr_overflow <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_valid_prev <= wr_valid;
  end

  // Word registers, written straight from the PPI pins
  always_ff @(posedge wr_clk) begin
    for (int s = 0; s < EB_DEPTH; s++) begin
      if (wr_valid & wr_armed[s]) begin
        words[s] <= {wr_overflow, ~wr_valid_prev, wr_data};
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // Views of the write side
  logic [PTR_BITS-1:0] wr_gray_seen;
  logic                trio_up_seen;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_wr_gray_sync
    csirx_sync u_sync (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_seen[i])
    );
  end

  csirx_sync u_trio_up_sync (
    .clk (rd_clk),
    .d   (wr_rst_n),
    .q   (trio_up_seen)
  );

  // Read pointer and one-hot slot
  logic [PTR_BITS-1:0] rd_ptr;
  logic [EB_DEPTH-1:0] rd_slot;
  logic                rd_flush;
  logic [PTR_BITS-1:0] rd_target;
  logic                rd_step;

  assign rd_ready = trio_up_seen & rd_rst_n & ~rd_flush & (wr_gray_seen != rd_gray);

  always_comb begin
    rd_word = '0;
    for (int s = 0; s < EB_DEPTH; s++) begin
      rd_word = rd_word | (words[s] & {34{rd_slot[s]}});
    end
  end

  // A core reset walks the read pointer up to the write pointer one state per
  // cycle rather than loading it, so that rd_gray never changes more than one
  // bit. Words passed this way, also after the release, are discarded.
  always_comb begin
    if (!rd_rst_n) begin
      rd_step = wr_gray_seen != rd_gray;
    end else if (rd_flush) begin
      rd_step = rd_target != rd_gray;
    end else begin
      rd_step = rd_en & rd_ready;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!trio_up_seen) begin
      rd_ptr  <= PTR_FIRST;
      rd_gray <= to_gray(PTR_FIRST);
      rd_slot <= EB_DEPTH'(1);
    end else if (rd_step) begin
      rd_ptr  <= step(rd_ptr);
      rd_gray <= to_gray(step(rd_ptr));
      rd_slot <= {rd_slot[EB_DEPTH-2:0], rd_slot[EB_DEPTH-1]};
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!trio_up_seen) begin
      rd_flush <= 1'b0;
    end else if (!rd_rst_n) begin
      rd_flush <= 1'b1;
    end else if (rd_target == rd_gray) begin
      rd_flush <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_target <= wr_gray_seen;
    end
  end

  // Arrival ages
  // Each slot counts the core cycles since its word's write pointer step was
  // first seen here, so that alignment can compare when the trios' words
  // came on the link, however long they waited in the buffer. A new word's
  // own slot reads 0 in the cycle of its arrival.
  localparam logic [AGE_BITS-1:0] AGE_MAX = '1;

  logic [PTR_BITS-1:0]               wr_gray_last;
  logic [EB_DEPTH-1:0]               arrive_slot;
  logic                              arrival;
  logic [EB_DEPTH-1:0][AGE_BITS-1:0] age;

  assign arrival = trio_up_seen & (wr_gray_seen != wr_gray_last);

  always_ff @(posedge rd_clk) begin
    if (!trio_up_seen) begin
      wr_gray_last <= to_gray(PTR_FIRST);
      arrive_slot  <= EB_DEPTH'(1);
    end else if (arrival) begin
      wr_gray_last <= wr_gray_seen;
      arrive_slot  <= {arrive_slot[EB_DEPTH-2:0], arrive_slot[EB_DEPTH-1]};
    end
  end

  always_ff @(posedge rd_clk) begin
    for (int s = 0; s < EB_DEPTH; s++) begin
      if (!trio_up_seen) begin
        age[s] <= AGE_MAX;
      end else if (arrival && arrive_slot[s]) begin
        age[s] <= AGE_BITS'(1);
      end else if (age[s] != AGE_MAX) begin
        age[s] <= age[s] + 1'b1;
      end
    end
  end

  always_comb begin
    rd_age = '0;
    for (int s = 0; s < EB_DEPTH; s++) begin
      rd_age = rd_age | (age[s] & {AGE_BITS{rd_slot[s]}});
    end
    if (arrival && (arrive_slot & rd_slot) != '0) begin
      rd_age = '0;
    end
  end

  // Every word slot in use, as the read side sees it
  always_ff @(posedge rd_clk) begin
    rd_full <= used(from_gray(wr_gray_seen), rd_ptr) == PTR_DEPTH;
  end

endmodule
