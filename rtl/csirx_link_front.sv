// ----------------------------------------------------------------------------
// csirx_link_front.sv  Two-word read-ahead of one elastic buffer
// ----------------------------------------------------------------------------
module csirx_link_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        eb_ready,
  input  logic [33:0] eb_word,
  output logic        eb_read,
  output logic        head_valid,
  output logic [33:0] head_word,
  input  logic        pop
);

  logic [1:0][33:0] entry;
  logic [1:0]       count;
  logic             held;
  logic             direct;
  logic             push;

  // An empty read-ahead passes the buffer's head straight through
  assign held       = count != 2'd0;
  assign head_valid = held | (eb_ready & ~flush);
  assign head_word  = held ? entry[0] : eb_word;
  assign direct     = pop & ~held;
  assign push       = eb_ready & ~flush & ~direct & ((count != 2'd2) | pop);
  assign eb_read    = eb_ready & ~flush & (direct | push);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(pop & held);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && held) begin
      entry[0] <= (push && count == 2'd1) ? eb_word : entry[1];
    end else if (push && count == 2'd0) begin
      entry[0] <= eb_word;
    end
  end

  always_ff @(posedge clk) begin
    if (push && count == (pop ? 2'd2 : 2'd1)) begin
      entry[1] <= eb_word;
    end
  end

endmodule
