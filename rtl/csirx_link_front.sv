// ----------------------------------------------------------------------------
// csirx_link_front.sv  Two-word read-ahead of one elastic buffer
// ----------------------------------------------------------------------------
module csirx_link_front #(
  parameter int AGE_BITS = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                eb_ready,
  input  logic [33:0]         eb_word,
  input  logic [AGE_BITS-1:0] eb_age,
  output logic                eb_read,
  output logic                head_valid,
  output logic [33:0]         head_word,
  output logic [AGE_BITS-1:0] head_age,
  output logic                next_start,
  input  logic                pop
);

  localparam logic [AGE_BITS-1:0] AGE_MAX = '1;

  logic [1:0][33:0]         entry;
  logic [1:0][AGE_BITS-1:0] entry_age;
  logic [1:0]               count;
  logic                     first;
  logic                     next;
  logic                     held;
  logic                     direct;
  logic                     push;

  // An empty read-ahead passes the buffer's head straight through. The two
  // entries are used in turn, so a word is written once and never moved.
  assign held       = count != 2'd0;
  assign next       = first ^ (count == 2'd1);
  assign head_valid = held | (eb_ready & ~flush);
  assign head_word  = held ? entry[first] : eb_word;
  assign head_age   = held ? entry_age[first] : eb_age;
  assign direct     = pop & ~held;
  assign push       = eb_ready & ~flush & ~direct & ((count != 2'd2) | pop);
  assign eb_read    = eb_ready & ~flush & (direct | push);
  assign next_start = (count == 2'd2) & (first ? entry[0][32] : entry[1][32]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= 2'd0;
      first <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop & held);
      first <= first ^ (pop & held);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && next == 1'(e)) begin
        entry[e] <= eb_word;
      end
    end
  end

  // Ages go on counting in the read-ahead
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && next == 1'(e)) begin
        entry_age[e] <= (eb_age == AGE_MAX) ? AGE_MAX : eb_age + 1'b1;
      end else if (entry_age[e] != AGE_MAX) begin
        entry_age[e] <= entry_age[e] + 1'b1;
      end
    end
  end

endmodule
