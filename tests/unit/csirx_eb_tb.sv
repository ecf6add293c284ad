// ----------------------------------------------------------------------------
// csirx_eb_tb.sv  Unit testbench of the elastic buffer
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module csirx_eb_tb #(
  parameter int DEPTH = 12
);

  localparam int  POINTER_BITS = $clog2(2 * DEPTH);
  localparam int  FIRST_STATE  = (1 << (POINTER_BITS - 1)) - DEPTH;
  localparam int  LAST_STATE   = (1 << (POINTER_BITS - 1)) + DEPTH - 1;
  localparam real WR_HALF_NS   = 1.1665;
  localparam real RD_HALF_NS   = 0.588;
  localparam int  GAP_MOST     = 4;
  localparam int  BURST_MOST   = 40;

  // ==========================================================================
  // Clocks, resets and the buffer
  // ==========================================================================

  logic        wr_clk   = 1'b0;
  logic        rd_clk   = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic [31:0] wr_data  = 32'h0;
  logic        wr_valid = 1'b0;
  logic        rd_en    = 1'b0;
  logic        rd_ready;
  logic [33:0] rd_word;

  initial begin
    #(0.41);
    forever #(WR_HALF_NS) wr_clk = ~wr_clk;
  end

  initial begin
    #(0.13);
    forever #(RD_HALF_NS) rd_clk = ~rd_clk;
  end

  csirx_elastic_buffer #(.EB_DEPTH(DEPTH)) dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_data  (wr_data),
    .wr_valid (wr_valid),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_ready (rd_ready),
    .rd_word  (rd_word)
  );

  task automatic fail(input string reason);
    $display("EB FAIL depth %0d: %s (at %0t)", DEPTH, reason, $realtime);
    $finish;
  endtask

  // ==========================================================================
  // Gray pointers
  // ==========================================================================

  bit judge_pointers = 1'b0;

  function automatic logic [POINTER_BITS-1:0] gray(input int value);
    logic [POINTER_BITS-1:0] binary;
    binary = POINTER_BITS'(value);
    return binary ^ (binary >> 1);
  endfunction

  function automatic bit valid_state(input logic [POINTER_BITS-1:0] code);
    for (int value = FIRST_STATE; value <= LAST_STATE; value++)
      if (gray(value) == code)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int bits_changed(input logic [POINTER_BITS-1:0] previous, input logic [POINTER_BITS-1:0] current);
    int count;
    count = 0;
    for (int index = 0; index < POINTER_BITS; index++)
      if (previous[index] != current[index])
        count++;
    return count;
  endfunction

  // Each pointer is sampled on the falling edge of its own clock, so one
  // rising edge lies between two samples.
  logic [POINTER_BITS-1:0] wr_gray_before;
  logic [POINTER_BITS-1:0] rd_gray_before;
  int                      wr_wraps = 0;
  int                      rd_wraps = 0;
  bit                      wr_sampled = 1'b0;
  bit                      rd_sampled = 1'b0;

  always @(negedge wr_clk) begin
    if (judge_pointers) begin
      if (!valid_state(dut.wr_gray))
        fail($sformatf("wr_gray %b is not a state of the pointer code", dut.wr_gray));
      if (wr_sampled && bits_changed(wr_gray_before, dut.wr_gray) > 1)
        fail($sformatf("wr_gray moved from %b to %b in one wr_clk edge", wr_gray_before, dut.wr_gray));
      if (wr_sampled && wr_gray_before == gray(LAST_STATE) && dut.wr_gray == gray(FIRST_STATE))
        wr_wraps++;
      wr_sampled = 1'b1;
    end
    wr_gray_before = dut.wr_gray;
  end

  always @(negedge rd_clk) begin
    if (judge_pointers) begin
      if (!valid_state(dut.rd_gray))
        fail($sformatf("rd_gray %b is not a state of the pointer code", dut.rd_gray));
      if (rd_sampled && bits_changed(rd_gray_before, dut.rd_gray) > 1)
        fail($sformatf("rd_gray moved from %b to %b in one rd_clk edge", rd_gray_before, dut.rd_gray));
      if (rd_sampled && rd_gray_before == gray(LAST_STATE) && dut.rd_gray == gray(FIRST_STATE))
        rd_wraps++;
      rd_sampled = 1'b1;
    end
    rd_gray_before = dut.rd_gray;
  end

  // ==========================================================================
  // Writer
  // ==========================================================================

  // Words offered while the buffer accepts them, {start, data}
  logic [32:0] offered[$];
  int          next_value  = 1;
  int          words_sent  = 0;
  bit          write_on    = 1'b0;
  bit          was_valid   = 1'b0;
  int          burst_left  = 0;

  always @(posedge wr_clk) begin
    if (!write_on)
      burst_left = 0;
    else if (!wr_valid && burst_left == 0 && $urandom_range(GAP_MOST, 0) == 0)
      burst_left = $urandom_range(BURST_MOST, 1);
    if (burst_left > 0) begin
      offered.push_back({!was_valid, 32'(next_value)});
      wr_data    <= 32'(next_value);
      wr_valid   <= 1'b1;
      was_valid   = 1'b1;
      next_value++;
      words_sent++;
      burst_left--;
    end else begin
      wr_data   <= 32'h0;
      wr_valid  <= 1'b0;
      was_valid  = 1'b0;
    end
  end

  // Writes exactly count words back to back, with idle cycles around them
  task automatic write_burst(input int count);
    write_on = 1'b0;
    @(posedge wr_clk);
    @(posedge wr_clk);
    #(0.05);
    burst_left = count;
    write_on   = 1'b1;
    wait (burst_left == 0);
    write_on = 1'b0;
    @(posedge wr_clk);
    @(posedge wr_clk);
  endtask

  // ==========================================================================
  // Reader and scoreboard
  // ==========================================================================

  int read_percent = 100;
  bit read_on      = 1'b0;
  int words_read   = 0;
  int words_lost   = 0;
  int overflows    = 0;

  always @(posedge rd_clk) begin
    logic [32:0] head;
    int          skipped;
    if (rd_en && rd_ready === 1'b1) begin
      words_read++;
      if (rd_word[33] === 1'b0) begin
        if (offered.size() == 0)
          fail($sformatf("read %08h with nothing written", rd_word[31:0]));
        head = offered.pop_front();
        if (rd_word[32:0] !== head)
          fail($sformatf("read start %b word %08h, expected start %b word %08h",
                         rd_word[32], rd_word[31:0], head[32], head[31:0]));
      end else begin
        // Words were lost at a full buffer, and this one carries the flag.
        overflows++;
        skipped = 0;
        forever begin
          if (offered.size() == 0)
            fail($sformatf("overflow word %08h was never written", rd_word[31:0]));
          head = offered.pop_front();
          if (head[31:0] == rd_word[31:0])
            break;
          skipped++;
        end
        if (skipped == 0)
          fail($sformatf("word %08h carries the overflow flag, but no word before it was lost", rd_word[31:0]));
        words_lost += skipped;
      end
    end
    rd_en <= read_on && ($urandom_range(99, 0) < read_percent);
  end

  task automatic wait_drained();
    read_percent = 100;
    read_on      = 1'b1;
    repeat (4 * DEPTH + 20) @(posedge rd_clk);
    if (offered.size() != 0)
      fail($sformatf("%0d words written were never read", offered.size()));
    if (rd_ready !== 1'b0)
      fail("rd_ready is high with the buffer drained");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int lost_before;
  int read_mark;

  initial begin
    // Both sides leave reset, and the write side then learns that the read side is up.
    repeat (4) @(posedge wr_clk);
    wr_rst_n <= 1'b1;
    repeat (3) @(posedge rd_clk);
    rd_rst_n <= 1'b1;
    repeat (8) @(posedge wr_clk);
    judge_pointers = 1'b1;

    // Random traffic at several read rates, wrapping both pointers many times
    write_on = 1'b1;
    read_on  = 1'b1;
    run_at_rate(100);
    run_at_rate(70);
    run_at_rate(45);
    run_at_rate(25);
    run_at_rate(90);
    write_on = 1'b0;
    wait_drained();

    // A stopped reader: exactly DEPTH words stay, the rest are lost.
    read_on = 1'b0;
    repeat (10) @(posedge wr_clk);
    write_burst(DEPTH + 5);
    repeat (10) @(posedge rd_clk);
    if (rd_ready !== 1'b1)
      fail("rd_ready is low with a full buffer");
    lost_before = words_lost;
    read_on = 1'b1;
    repeat (DEPTH + 10) @(posedge rd_clk);
    if (offered.size() != 5)
      fail($sformatf("%0d of %0d words read from a full buffer", DEPTH + 5 - offered.size(), DEPTH));
    write_burst(3);
    wait_drained();
    if (words_lost - lost_before != 5)
      fail($sformatf("%0d words lost at the full buffer, expected 5", words_lost - lost_before));

    // A read-side reset with words in the buffer: none of them is read afterwards.
    read_on = 1'b0;
    repeat (10) @(posedge wr_clk);
    write_burst(DEPTH / 2 + 1);
    repeat (10) @(posedge rd_clk);
    read_mark = words_read;
    rd_rst_n <= 1'b0;
    @(posedge rd_clk);
    repeat (6) begin
      @(posedge rd_clk);
      if (rd_ready !== 1'b0)
        fail("rd_ready is high during the read-side reset");
    end
    rd_rst_n <= 1'b1;
    offered.delete();
    read_on = 1'b1;
    repeat (DEPTH + 20) @(posedge rd_clk);
    repeat (10) @(posedge wr_clk);
    if (words_read != read_mark)
      fail($sformatf("%0d words from before the read-side reset were read after it", words_read - read_mark));
    write_burst(7);
    wait_drained();

    // Enough words at full rate to wrap both pointers again
    read_percent = 100;
    write_on = 1'b1;
    repeat (20 * DEPTH) @(posedge wr_clk);
    write_on = 1'b0;
    wait_drained();

    if (wr_wraps < 5 || rd_wraps < 5)
      fail($sformatf("pointers wrapped only %0d and %0d times", wr_wraps, rd_wraps));
    if (overflows < 2)
      fail($sformatf("only %0d overflows were seen", overflows));
    $display("EB PASS depth %0d: %0d words written, %0d read, %0d lost in %0d overflows, %0d and %0d pointer wraps",
             DEPTH, words_sent, words_read, words_lost, overflows, wr_wraps, rd_wraps);
    $finish;
  end

  task automatic run_at_rate(input int percent);
    read_percent = percent;
    repeat (30 * DEPTH) @(posedge wr_clk);
  endtask

  // Watchdog
  initial begin
    #(200000.0);
    fail("watchdog");
  end

endmodule
