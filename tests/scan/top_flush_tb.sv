// ----------------------------------------------------------------------------
// top_flush_tb.sv  Scan flush bench of the top netlist with its tiles
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_flush_tb;

  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Shift clock, 100 MHz
  // It starts after test_mode and scan_en have risen, so every tree is on
  // its test clock and every clock gate's latch has opened on a defined
  // enable before the first edge.
  initial begin
    scan_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #2;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #18;
    forever #5 scan_clk = ~scan_clk;
  end

  // Functional clocks stand still and resets stay released
  csirx dut (
    .tw0_clk     (1'b0),
    .tw0_rst_n   (1'b1),
    .ppi0_data   (32'd0),
    .ppi0_valid  (1'b0),
    .tw1_clk     (1'b0),
    .tw1_rst_n   (1'b1),
    .ppi1_data   (32'd0),
    .ppi1_valid  (1'b0),
    .tw2_clk     (1'b0),
    .tw2_rst_n   (1'b1),
    .ppi2_data   (32'd0),
    .ppi2_valid  (1'b0),
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .px0_data    (),
    .px0_valid   (),
    .px0_fs      (),
    .px0_fe      (),
    .px0_ls      (),
    .px0_le      (),
    .px1_data    (),
    .px1_valid   (),
    .px1_fs      (),
    .px1_fe      (),
    .px1_ls      (),
    .px1_le      (),
    .px2_data    (),
    .px2_valid   (),
    .px2_fs      (),
    .px2_fe      (),
    .px2_ls      (),
    .px2_le      (),
    .px3_data    (),
    .px3_valid   (),
    .px3_fs      (),
    .px3_fe      (),
    .px3_ls      (),
    .px3_le      (),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush_check #(
    .CHAINS (16)
  ) u_check (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
