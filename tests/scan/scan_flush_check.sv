// ----------------------------------------------------------------------------
// scan_flush_check.sv  Chain flush pattern source and checker
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_flush_check #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int          PREFIX  = 16;
  localparam logic [7:0]  PATTERN = 8'b1101_0011;
  localparam int          TAIL    = 64;

  int                length[CHAINS];
  int                cycles;
  logic [CHAINS-1:0] observed[$];

  // Stream of one chain
  // Each stream opens with eight ones and the chain's number, which the
  // repeated pattern never shows, so only the true delay lines up and a
  // chain that reads another chain's input is caught.
  function automatic logic stream_bit(input int chain, input int index);
    logic [15:0] prefix;
    prefix = {8'hFF, 8'(chain)};
    if (index < 0)
      return 1'bx;
    if (index < PREFIX)
      return prefix[PREFIX - 1 - index];
    return PATTERN[7 - ((index - PREFIX) % 8)];
  endfunction

  function automatic bit lines_up(input int chain, input int delay, input bit inverted);
    logic              expected;
    logic [CHAINS-1:0] sample;
    for (int n = delay; n < cycles; n++) begin
      expected = stream_bit(chain, n - delay) ^ inverted;
      sample   = observed[n];
      if (sample[chain] !== expected)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Expected lengths
  initial begin
    int longest;
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        value = -1;
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + PREFIX + TAIL;
  end

  // Shift
  // scan_out is sampled before scan_in moves on, so that sample n is the
  // chain end after n rising edges and a chain of L flops shows bit k at n = k + L.
  initial begin
    scan_in = '0;
    @(negedge clk);
    for (int n = 0; n < cycles; n++) begin
      observed.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, n);
      @(negedge clk);
    end
    report();
    $finish;
  end

  // Verdict
  task automatic report();
    int  failed;
    int  measured;
    bit  inverted;
    string result;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      inverted = 1'b0;
      for (int delay = 1; delay <= cycles - PREFIX - 8 && measured < 0; delay++) begin
        if (lines_up(chain, delay, 1'b0)) begin
          measured = delay;
        end else if (lines_up(chain, delay, 1'b1)) begin
          measured = delay;
          inverted = 1'b1;
        end
      end
      if (length[chain] > 0 && measured == length[chain] && !inverted)
        result = "PASS";
      else begin
        result = "FAIL";
        failed++;
      end
      if (measured < 0)
        $display("CHAIN %0d expected %0d measured none %s", chain, length[chain], result);
      else if (inverted)
        $display("CHAIN %0d expected %0d measured %0d inverted %s", chain, length[chain], measured, result);
      else
        $display("CHAIN %0d expected %0d measured %0d %s", chain, length[chain], measured, result);
    end
    if (failed == 0)
      $display("SCAN FLUSH PASS %0d chains, %0d cycles", CHAINS, cycles);
    else
      $display("SCAN FLUSH FAIL %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
