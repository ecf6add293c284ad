// ----------------------------------------------------------------------------
// csirx_event_count.sv  Saturating delta count of one event
// ----------------------------------------------------------------------------
module csirx_event_count #(
  parameter int INPUTS = 1
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic [INPUTS-1:0] pulse,
  input  logic              take,
  input  logic              discard,
  output logic [7:0]        count
);

  // Input stage
  logic [INPUTS-1:0] pulse_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pulse_q <= '0;
    end else begin
      pulse_q <= pulse;
    end
  end

  // Pulses of this cycle
  logic [2:0] increment;

  always_comb begin
    increment = 3'd0;
    for (int i = 0; i < INPUTS; i++) begin
      increment = increment + {2'd0, pulse_q[i]};
    end
  end

  // Saturating count. A transfer takes the count and keeps this cycle's
  // pulses, so no event is lost at the hand-over.
  logic [8:0] sum;

  assign sum = {1'b0, count} + {6'd0, increment};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || discard) begin
      count <= 8'd0;
    end else if (take) begin
      count <= {5'd0, increment};
    end else if (increment != 3'd0) begin
      count <= sum[8] ? 8'hFF : sum[7:0];
    end
  end

endmodule
