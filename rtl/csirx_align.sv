// ----------------------------------------------------------------------------
// csirx_align.sv  Lockstep trio reads and packet header agreement
// ----------------------------------------------------------------------------
module csirx_align #(
  parameter int EB_DEPTH = 12,
  parameter int AGE_BITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [2:0]  trio_up,
  input  logic [2:0]  eb_ready,
  input  logic [2:0]  eb_full,
  input  logic [33:0] eb_word0,
  input  logic [33:0] eb_word1,
  input  logic [33:0] eb_word2,
  input  logic [AGE_BITS-1:0] eb_age0,
  input  logic [AGE_BITS-1:0] eb_age1,
  input  logic [AGE_BITS-1:0] eb_age2,
  output logic [2:0]  eb_read,
  input  logic        gear_room,
  input  logic        gear_busy,
  output logic        gear_load,
  output logic        gear_flush,
  output logic        read_valid,
  output logic        read_last,
  output logic [95:0] read_data,
  output logic        hdr_valid,
  output logic [5:0]  hdr_dt,
  output logic [3:0]  hdr_vc,
  output logic [15:0] hdr_wc,
  output logic [15:0] pkt_crc,
  output logic        pkt_abort,
  output logic        ev_hdr_fix,
  output logic        ev_hdr_err,
  output logic        ev_hdr_mis,
  output logic        ev_overflow
);

  typedef enum logic [2:0] {
    SEARCH,
    HEADER,
    CHECK,
    DECIDE,
    PAYLOAD
  } state_t;

  state_t state;

  // Read-ahead of each buffer, so that a leading trio frees its buffer
  // before the other trios' words of the same read have arrived
  logic [2:0]  head_valid;
  logic [33:0] head0;
  logic [33:0] head1;
  logic [33:0] head2;
  logic [2:0]  pop;
  logic [2:0]  next_start;
  logic [2:0][AGE_BITS-1:0] age;

  csirx_link_front #(
    .AGE_BITS (AGE_BITS)
  ) u_front0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (~trio_up[0]),
    .eb_ready   (eb_ready[0]),
    .eb_word    (eb_word0),
    .eb_age     (eb_age0),
    .eb_read    (eb_read[0]),
    .head_valid (head_valid[0]),
    .head_word  (head0),
    .head_age   (age[0]),
    .next_start (next_start[0]),
    .pop        (pop[0])
  );

  csirx_link_front #(
    .AGE_BITS (AGE_BITS)
  ) u_front1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (~trio_up[1]),
    .eb_ready   (eb_ready[1]),
    .eb_word    (eb_word1),
    .eb_age     (eb_age1),
    .eb_read    (eb_read[1]),
    .head_valid (head_valid[1]),
    .head_word  (head1),
    .head_age   (age[1]),
    .next_start (next_start[1]),
    .pop        (pop[1])
  );

  csirx_link_front #(
    .AGE_BITS (AGE_BITS)
  ) u_front2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (~trio_up[2]),
    .eb_ready   (eb_ready[2]),
    .eb_word    (eb_word2),
    .eb_age     (eb_age2),
    .eb_read    (eb_read[2]),
    .head_valid (head_valid[2]),
    .head_word  (head2),
    .head_age   (age[2]),
    .next_start (next_start[2]),
    .pop        (pop[2])
  );

  // Heads of the three trios
  logic [2:0] start_flag;
  logic [2:0] overflow_flag;
  logic       link_up;
  logic       all_ready;
  logic       any_flag;

  assign start_flag    = head_valid & {head2[32], head1[32], head0[32]};
  assign overflow_flag = head_valid & {head2[33], head1[33], head0[33]};
  assign link_up       = cfg_enable & (&trio_up);
  assign all_ready     = &head_valid;
  assign any_flag      = |(start_flag | overflow_flag);

  // Start groups
  // A group gathers one packet start from each trio, matched by the time at
  // which each start came on the link, which its arrival age gives however
  // long it waited in the buffer. The group opens with the oldest start or
  // loss mark shown, and a trio's start joins when it came no more than
  // WINDOW_CYCLES after the group's earliest start and no more than
  // WINDOW_CYCLES before its latest. A trio loses its place when it shows a
  // word that came after the window, or has nothing left to show once the
  // window has passed. A loss mark (the first word after a reset that is not
  // a start, or a word behind lost words) means that the trio's start in the
  // window may be gone, so it fails the group. With no group open, a loss
  // mark opens a failed group that takes the other trios' starts of the lost
  // packet, which came at most MARK_CYCLES after the mark, one word time
  // being two cycles. A start or loss mark that comes after its trio's place
  // is settled is held for the next group.
  //
  // The window's ends are kept as the ages at which a word is late (limit)
  // or early (early_limit), so that each head is compared with registers
  // alone. Opening only sets the window, a failure takes effect in the next
  // cycle, and a group is read once all three starts are held, which keeps
  // the other trios' heads out of each trio's discard.
  localparam int WINDOW_CYCLES = 2 * (EB_DEPTH - 3) + 1;
  localparam int MARK_CYCLES   = WINDOW_CYCLES - 2;
  localparam int LIMIT_BITS    = AGE_BITS + 2;
  localparam int EARLY_BITS    = AGE_BITS + 1;

  localparam logic signed [LIMIT_BITS-1:0] LIMIT_MAX = LIMIT_BITS'(1) << AGE_BITS;
  localparam logic signed [LIMIT_BITS-1:0] LIMIT_MIN = -LIMIT_MAX;
  localparam logic        [EARLY_BITS-1:0] EARLY_MAX = '1;

  logic                         group_open;
  logic                         group_failed;
  logic [2:0]                   joined;
  logic [2:0]                   lost;
  logic [2:0]                   holding;
  logic signed [LIMIT_BITS-1:0] limit;
  logic signed [LIMIT_BITS-1:0] limit_join;
  logic [EARLY_BITS-1:0]        early_limit;
  logic [EARLY_BITS-1:0]        early_join;
  logic [2:0]                   fresh;
  logic                         searching;
  logic                         search_entry;

  logic [2:0] start_word;
  logic [2:0] overflow_word;
  logic [2:0] loss_mark;
  logic [2:0] candidate;
  logic [2:0] late;
  logic [2:0] early;
  logic       opening;
  logic       closed;
  logic [2:0] settle;
  logic [2:0] arrive;
  logic [2:0] mark_fail;
  logic [2:0] drop_out;
  logic [2:0] held_gone;
  logic [2:0] stale;
  logic       fail_now;
  logic [2:0] pending;
  logic [2:0] keep;
  logic       take_start;
  logic       close;

  assign start_word    = {head2[32], head1[32], head0[32]};
  assign overflow_word = {head2[33], head1[33], head0[33]};

  // An overflow flag at a head when the search begins is the word that ended
  // the previous packet, whose own start was read.
  assign loss_mark = head_valid & ~start_word & (fresh | (overflow_word & {3{~search_entry}}));
  assign candidate = start_flag | loss_mark;

  // Heads against the window
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      late[t]  = head_valid[t] & (($signed({2'b00, age[t]}) < limit) | ($signed({2'b00, age[t]}) < limit_join));
      early[t] = head_valid[t] & (({1'b0, age[t]} > early_limit) | ({1'b0, age[t]} > early_join));
    end
  end

  assign opening   = (state == SEARCH) & ~group_open & (candidate != 3'b000);
  assign closed    = (limit > 0) | (limit_join > 0);
  assign settle    = {3{group_open}} & ~joined & ~lost;
  assign arrive    = settle & start_flag & ~late & ~early;
  assign mark_fail = settle & loss_mark & ~late & ~early;
  assign drop_out  = mark_fail | (settle & late) | (settle & ~head_valid & {3{closed}});
  assign held_gone = holding & ~start_flag;
  assign stale     = holding & start_flag & ~next_start & eb_full;
  assign fail_now  = group_open & (~cfg_enable | ((drop_out | held_gone | stale) != 3'b000));

  // Held: starts that joined a group that has not failed, and the starts
  // and loss marks of trios whose place is settled, for the next group. A
  // group that fails discards its starts in the next cycle.
  assign pending = candidate & ({3{opening}}
                              | ({3{group_open}} & (lost | (settle & late) | (joined & ~holding & {3{group_failed}}))));
  assign keep    = (start_flag & (holding | arrive) & {3{~group_failed}}) | pending;
  assign close   = take_start | (group_open & group_failed & (&(joined | lost)) & (holding == 3'b000));

  always_ff @(posedge clk) begin
    if (!rst_n || state != SEARCH || close) begin
      group_open   <= 1'b0;
      group_failed <= 1'b0;
      joined       <= 3'b000;
      lost         <= 3'b000;
      holding      <= 3'b000;
    end else begin
      group_open   <= group_open | opening;
      group_failed <= group_failed | fail_now | (opening & ~cfg_enable);
      joined       <= joined | arrive;
      lost         <= lost | drop_out;
      holding      <= (holding | (arrive & {3{~group_failed}})) & ~pop;
    end
  end

  // Window ends
  // Opening takes the oldest candidate, trio 0 first among equals. Each
  // start that joins can move the late end earlier and the early end later.
  // Its bound is kept for a cycle beside the window's own and then merged
  // into it, so that no head waits on another head's comparison. Every bound
  // ages by one each cycle, as the heads do.
  logic [2:0]                        opener;
  logic [2:0][LIMIT_BITS-1:0]        start_limit;
  logic [2:0][LIMIT_BITS-1:0]        mark_limit;
  logic [2:0][EARLY_BITS-1:0]        start_early;
  logic signed [LIMIT_BITS-1:0]      open_limit;
  logic signed [LIMIT_BITS-1:0]      join_limit;
  logic [EARLY_BITS-1:0]             join_early;
  logic signed [LIMIT_BITS-1:0]      merged_limit;
  logic [EARLY_BITS-1:0]             merged_early;

  // Bounds of each head, a cycle on
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      start_limit[t] = $signed({2'b00, age[t]}) - LIMIT_BITS'(WINDOW_CYCLES - 1);
      mark_limit[t]  = $signed({2'b00, age[t]}) - LIMIT_BITS'(MARK_CYCLES - 1);
      start_early[t] = {1'b0, age[t]} + EARLY_BITS'(WINDOW_CYCLES + 1);
    end
  end

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      opener[t] = candidate[t];
      for (int u = 0; u < 3; u++) begin
        if (u != t && candidate[u] && (age[u] > age[t] || (age[u] == age[t] && u < t))) begin
          opener[t] = 1'b0;
        end
      end
    end
    open_limit = '0;
    for (int t = 0; t < 3; t++) begin
      open_limit = open_limit | ((start_flag[t] ? start_limit[t] : mark_limit[t]) & {LIMIT_BITS{opener[t]}});
    end
  end

  // Oldest and youngest of the starts that join, picked in parallel
  logic [2:0] join_oldest;
  logic [2:0] join_youngest;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      join_oldest[t]   = arrive[t];
      join_youngest[t] = arrive[t];
      for (int u = 0; u < 3; u++) begin
        if (u != t && arrive[u] && (age[u] > age[t] || (age[u] == age[t] && u < t))) begin
          join_oldest[t] = 1'b0;
        end
        if (u != t && arrive[u] && (age[u] < age[t] || (age[u] == age[t] && u < t))) begin
          join_youngest[t] = 1'b0;
        end
      end
    end
    join_limit = (arrive == 3'b000) ? LIMIT_MIN : '0;
    join_early = (arrive == 3'b000) ? EARLY_MAX : '0;
    for (int t = 0; t < 3; t++) begin
      join_limit = join_limit | (start_limit[t] & {LIMIT_BITS{join_oldest[t]}});
      join_early = join_early | (start_early[t] & {EARLY_BITS{join_youngest[t]}});
    end
  end

  assign merged_limit = (limit_join > limit) ? limit_join : limit;
  assign merged_early = (early_join < early_limit) ? early_join : early_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || opening) begin
      limit <= LIMIT_MIN;
    end else if (merged_limit >= LIMIT_MAX) begin
      limit <= LIMIT_MAX;
    end else begin
      limit <= merged_limit + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || opening || merged_early == EARLY_MAX) begin
      early_limit <= EARLY_MAX;
    end else begin
      early_limit <= merged_early + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_join <= LIMIT_MIN;
      early_join <= EARLY_MAX;
    end else if (opening) begin
      limit_join <= open_limit;
      early_join <= EARLY_MAX;
    end else begin
      limit_join <= join_limit;
      early_join <= join_early;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh     <= 3'b111;
      searching <= 1'b0;
    end else begin
      fresh     <= (fresh & ~pop) | ~trio_up;
      searching <= state == SEARCH;
    end
  end

  assign search_entry = (state == SEARCH) & ~searching;

  // Read decision
  logic       reading;
  logic       take;
  logic       abort_now;
  logic [2:0] discard;

  assign reading    = (state == HEADER) | (state == PAYLOAD);
  assign take_start = (state == SEARCH) & link_up & group_open & ~group_failed & (&holding) & (&start_flag);
  assign take       = reading & link_up & all_ready & ~any_flag & ((state == HEADER) | gear_room);
  assign abort_now  = ~link_up | (reading & any_flag);
  assign discard    = (state == SEARCH) ? head_valid & ~keep : 3'b000;

  assign pop = discard | {3{take_start | take}};

  // Header decision, held while the previous packet's last beats drain
  logic        decide;
  logic [2:0]  header_good;
  logic [2:0]  header_fixed;
  logic [25:0] header0;
  logic [25:0] header1;
  logic [25:0] header2;
  logic        header_error;
  logic        header_mismatch;
  logic        header_accept;
  logic        long_packet;
  logic        even_length;

  assign header_error    = ~(&header_good);
  assign header_mismatch = ~header_error & ((header0 != header1) | (header0 != header2));
  assign header_accept   = ~header_error & ~header_mismatch;
  assign long_packet     = header0[5:4] != 2'b00;
  assign even_length     = ~header0[10];
  assign decide          = (state == DECIDE) & ~abort_now & ~gear_busy;

  // Sequence
  logic [1:0]  header_count;
  logic [14:0] words_left;
  logic        last_take;
  logic [2:0]  crc_position;

  assign last_take = words_left < 15'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= SEARCH;
      header_count <= 2'd0;
    end else begin
      case (state)
        SEARCH: begin
          if (take_start) begin
            state        <= HEADER;
            header_count <= 2'd1;
          end
        end
        HEADER: begin
          if (abort_now) begin
            state <= SEARCH;
          end else if (take) begin
            header_count <= header_count + 2'd1;
            if (header_count == 2'd2) begin
              state <= CHECK;
            end
          end
        end
        CHECK: begin
          if (abort_now) begin
            state <= SEARCH;
          end else begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (abort_now) begin
            state <= SEARCH;
          end else if (!gear_busy) begin
            if (header_accept && long_packet && even_length) begin
              state <= PAYLOAD;
            end else begin
              state <= SEARCH;
            end
          end
        end
        PAYLOAD: begin
          if (abort_now || (take && last_take)) begin
            state <= SEARCH;
          end
        end
        default: begin
          state <= SEARCH;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      words_left <= header0[25:11];
    end else if (take && state == PAYLOAD) begin
      words_left <= words_left - 15'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (take && state == PAYLOAD && last_take) begin
      crc_position <= words_left[2:0];
    end
  end

  // Registered read of the three heads
  logic       header_word_valid;
  logic [1:0] header_word_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_word_valid <= 1'b0;
      read_valid        <= 1'b0;
      read_last         <= 1'b0;
    end else begin
      header_word_valid <= take_start | (take & (state == HEADER));
      read_valid        <= take & (state == PAYLOAD);
      read_last         <= take & (state == PAYLOAD) & last_take;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      header_word_index <= 2'd0;
    end else if (take && state == HEADER) begin
      header_word_index <= header_count;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start || take) begin
      read_data <= {head2[31:0], head1[31:0], head0[31:0]};
    end
  end

  // Header checks
  csirx_header_check u_header_check0 (
    .clk          (clk),
    .word_valid   (header_word_valid),
    .word_index   (header_word_index),
    .word         (read_data[31:0]),
    .header_good  (header_good[0]),
    .header_fixed (header_fixed[0]),
    .header       (header0)
  );

  csirx_header_check u_header_check1 (
    .clk          (clk),
    .word_valid   (header_word_valid),
    .word_index   (header_word_index),
    .word         (read_data[63:32]),
    .header_good  (header_good[1]),
    .header_fixed (header_fixed[1]),
    .header       (header1)
  );

  csirx_header_check u_header_check2 (
    .clk          (clk),
    .word_valid   (header_word_valid),
    .word_index   (header_word_index),
    .word         (read_data[95:64]),
    .header_good  (header_good[2]),
    .header_fixed (header_fixed[2]),
    .header       (header2)
  );

  // Accepted header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      gear_load <= 1'b0;
    end else begin
      hdr_valid <= decide & header_accept;
      gear_load <= decide & header_accept & long_packet & even_length;
    end
  end

  // Trio 0's header holds until the next packet's first header word, which
  // comes two cycles after hdr_valid at the earliest
  assign hdr_dt = header0[5:0];
  assign hdr_vc = header0[9:6];
  assign hdr_wc = header0[25:10];

  // Received payload CRC, 16-bit words in the order of the payload
  logic [5:0][15:0] read_words;

  assign read_words = {read_data[95:80], read_data[63:48], read_data[31:16],
                       read_data[79:64], read_data[47:32], read_data[15:0]};

  always_ff @(posedge clk) begin
    if (read_valid && read_last) begin
      pkt_crc <= read_words[crc_position];
    end
  end

  // The abort waits one cycle behind the flush, so that it never meets the
  // beat that the gearbox emits in the cycle of the decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gear_flush <= 1'b0;
      pkt_abort  <= 1'b0;
    end else begin
      gear_flush <= (state == PAYLOAD) & abort_now;
      pkt_abort  <= gear_flush;
    end
  end

  // Events
  // Several trios can report in one cycle, so each event keeps a count and
  // pulses once per cycle until it is empty. Every word in the three buffers
  // and read-aheads can carry an overflow flag, and a trio writes at most
  // one flagged word in two word periods, which is slower than the count
  // drains. The count therefore never passes 3 x EB_DEPTH + 12, and it has
  // room for four times the words that the buffers hold.
  localparam int OVERFLOW_BITS = $clog2(4 * (EB_DEPTH + 2) + 1);

  logic [1:0]               fix_count;
  logic [1:0]               fix_pending;
  logic [1:0]               overflow_count;
  logic [OVERFLOW_BITS-1:0] overflow_pending;
  logic [2:0]               overflow_read;
  logic [OVERFLOW_BITS-1:0] overflow_next;

  assign overflow_read = pop & overflow_flag;

  function automatic logic [1:0] ones(input logic [2:0] flags);
    return 2'(flags[0]) + 2'(flags[1]) + 2'(flags[2]);
  endfunction

  assign fix_count      = decide ? ones(header_fixed) : 2'd0;
  assign overflow_count = ones(overflow_read);
  assign overflow_next  = overflow_pending + OVERFLOW_BITS'(overflow_count) - OVERFLOW_BITS'(overflow_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_pending      <= 2'd0;
      overflow_pending <= '0;
      ev_hdr_fix       <= 1'b0;
      ev_hdr_err       <= 1'b0;
      ev_hdr_mis       <= 1'b0;
      ev_overflow      <= 1'b0;
    end else begin
      fix_pending      <= fix_pending - 2'(fix_pending != 2'd0) + fix_count;
      overflow_pending <= overflow_next;
      ev_hdr_fix       <= fix_pending != 2'd0;
      ev_hdr_err       <= decide & header_error;
      ev_hdr_mis       <= decide & header_mismatch;
      ev_overflow      <= overflow_pending != '0;
    end
  end

endmodule
