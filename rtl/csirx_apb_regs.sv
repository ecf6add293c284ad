// ----------------------------------------------------------------------------
// csirx_apb_regs.sv  APB registers, counters and interrupt
// ----------------------------------------------------------------------------
module csirx_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cfg_enable,
  output logic [3:0]  cfg_vc,
  output logic [5:0]  cfg_dt,
  output logic [1:0]  cfg_depth,
  output logic [7:0]  cfg_last_block,

  input  logic        ev_hdr_fix,
  input  logic        ev_hdr_err,
  input  logic        ev_hdr_mis,
  input  logic        ev_crc_err,
  input  logic        ev_len_err,
  input  logic        ev_overflow,
  input  logic [3:0]  ev_drop,
  input  logic [3:0]  ev_width,
  input  logic [3:0]  ev_cut,
  input  logic        ev_frame,
  input  logic        ev_line
);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_prdata  <= 32'd0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      irq         <= 1'b0;
    end else begin
      apb_prdata  <= 32'd0;
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
      irq         <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_enable     <= 1'b0;
      cfg_vc         <= 4'd0;
      cfg_dt         <= 6'h30;
      cfg_depth      <= 2'd1;
      cfg_last_block <= 8'hFF;
    end
  end

endmodule
