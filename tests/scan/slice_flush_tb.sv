// ----------------------------------------------------------------------------
// slice_flush_tb.sv  Scan flush bench of the slice tile netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module slice_flush_tb;

  logic       scan_clk;
  logic       scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // Shift clock, 100 MHz
  // It starts after scan_en has risen, so every clock gate's latch has
  // opened on a defined enable before the first edge.
  initial begin
    scan_clk = 1'b0;
    scan_en  = 1'b0;
    #2 scan_en = 1'b1;
    #18;
    forever #5 scan_clk = ~scan_clk;
  end

  csirx_slice dut (
    .core_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cw_valid       (1'b0),
    .cw_data        (64'd0),
    .cw_last        (1'b0),
    .cw_mark_valid  (1'b0),
    .cw_mark        (3'd0),
    .cw_slot_free   (),
    .cw_entry_free  (),
    .cfg_depth      (2'd0),
    .cfg_last_block (8'd0),
    .po_valid       (),
    .po_data        (),
    .po_fs          (),
    .po_fe          (),
    .po_ls          (),
    .po_le          (),
    .st_width_error (),
    .st_line_cut    ()
  );

  scan_flush_check #(
    .CHAINS (2)
  ) u_check (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
