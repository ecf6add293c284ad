// ----------------------------------------------------------------------------
// csirx_eco_overflow.sv  Overflow count logic of the align's fix
// ----------------------------------------------------------------------------
// The flops hold inverted values, since the library's scan flop has an
// inverted output only.
module csirx_eco_overflow (
  input  logic [2:0] pop,
  input  logic [2:0] head_valid,
  input  logic [2:0] head_flag,
  input  logic       rst_n,
  input  logic [4:0] pending_inverse,
  output logic [4:0] pending_next,
  output logic       event_next
);

  logic [4:0] pending;
  logic [2:0] overflow_read;
  logic [1:0] overflow_count;
  logic [5:0] overflow_sum;

  assign pending        = ~pending_inverse;
  assign overflow_read  = pop & head_valid & head_flag;
  assign overflow_count = 2'(overflow_read[0]) + 2'(overflow_read[1]) + 2'(overflow_read[2]);
  assign overflow_sum   = 6'(pending) + 6'(overflow_count) - 6'(pending != 5'd0);

  // Next state
  assign pending_next = !rst_n ? 5'd0 : (overflow_sum > 6'd31) ? 5'd31 : overflow_sum[4:0];
  assign event_next   = rst_n & (pending != 5'd0);

endmodule
