// ----------------------------------------------------------------------------
// xcheck_trio.sv  PPI word source of one trio
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_trio (
  input  logic        clk,
  output logic [31:0] ppi_data,
  output logic        ppi_valid
);

  // Queued words, {valid, word}
  logic [32:0] words[$];

  initial begin
    ppi_data  = 32'd0;
    ppi_valid = 1'b0;
  end

  always @(posedge clk) begin
    logic [32:0] word;
    word = 33'd0;
    if (words.size() > 0)
      word = words.pop_front();
    ppi_valid <= word[32];
    ppi_data  <= word[31:0];
  end

  task automatic push(input logic [31:0] value);
    words.push_back({1'b1, value});
  endtask

  task automatic push_idle(input int count);
    repeat (count)
      words.push_back(33'd0);
  endtask

  function automatic bit empty();
    return words.size() == 0;
  endfunction

endmodule
