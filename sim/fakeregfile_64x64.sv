// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv  Two-port model, writes replace, same-cycle reads see old data
// ----------------------------------------------------------------------------
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Clock check
  // A write clock edge between two read clock edges stops the run. The design
  // clocks both ports from one net, and a write half a cycle off still looks
  // right in a zero-delay simulation.
  realtime write_edge = 0.0;
  realtime read_edge  = 0.0;

  always @(posedge wclk)
    write_edge = $realtime;

  always @(posedge rclk) begin
    if (write_edge > read_edge && write_edge < $realtime)
      $error("write clock rose at %0t, between read clock edges at %0t and %0t", write_edge, read_edge, $realtime);
    read_edge = $realtime;
  end

endmodule
