// ----------------------------------------------------------------------------
// csirx_apb_regs.sv  APB registers, counters and interrupt
// ----------------------------------------------------------------------------
module csirx_apb_regs
  import csirx_pkg::*;
(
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

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_FORMAT     = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [31:0] BLOCK_ID        = 32'h4353_5258;
  localparam int          IRQ_BITS        = 10;

  logic                     ctrl_enable;
  logic [3:0]               ctrl_vc;
  logic [5:0]               format_dt;
  logic [1:0]               format_depth;
  logic [7:0]               format_blocks;
  logic [IRQ_BITS-1:0]      irq_status;
  logic [IRQ_BITS-1:0]      irq_enable;
  logic [EVENTS-1:0][15:0]  counter;
  logic                     config_done;
  logic                     config_busy;

  // --------------------------------------------------------------------------
  // APB transfer
  // --------------------------------------------------------------------------
  // Read data and the error response must be registered by the end of the
  // setup cycle, so the address pins feed their decode directly. Write address
  // and data are captured at the same edge and applied at the end of the
  // access cycle.
  //
  // A transfer that reached its access cycle while pready was 0 in reset is
  // captured at the first edge after the reset, with pready still 0.
  //
  // The synchronized reset asserts at once, so pready is gated with it and
  // falls with presetn, ahead of the first pclk edge of the reset. The flop
  // alone would show 1 at that edge, and a flop with an asynchronous reset
  // has no scan cell.
  logic        access;
  logic        capture;
  logic        ready;
  logic [11:0] address_q;
  logic [31:0] wdata_q;
  logic        write_q;

  assign apb_pready = ready & apb_rst_n;
  assign capture    = apb_psel && !access && (!apb_penable || !apb_pready);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      access <= 1'b0;
      ready  <= 1'b0;
    end else begin
      access <= capture;
      ready  <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (capture) begin
      address_q <= apb_paddr;
      wdata_q   <= apb_pwdata;
      write_q   <= apb_pwrite;
    end
  end

  // Read decode. Counters sit at 0x020 to 0x048 in event order.
  logic [31:0] read_value;
  logic        read_only;
  logic        known;
  logic        read_counter;
  logic [3:0]  counter_slot;

  assign read_counter = (apb_paddr[11:7] == 5'd0) && (apb_paddr[1:0] == 2'd0) && (apb_paddr[6:2] >= 5'd8) && (apb_paddr[6:2] <= 5'd18);
  assign counter_slot = apb_paddr[5:2] - 4'd8;

  always_comb begin
    read_value = 32'd0;
    read_only  = 1'b0;
    known      = 1'b1;
    case (apb_paddr)
      ADDR_ID: begin
        read_value = BLOCK_ID;
        read_only  = 1'b1;
      end
      ADDR_CTRL: begin
        read_value[0]   = ctrl_enable;
        read_value[7:4] = ctrl_vc;
      end
      ADDR_FORMAT: begin
        read_value[5:0]   = format_dt;
        read_value[9:8]   = format_depth;
        read_value[23:16] = format_blocks;
      end
      ADDR_STATUS: begin
        read_value[0] = config_done;
        read_value[1] = config_busy;
        read_only     = 1'b1;
      end
      ADDR_IRQ_STATUS: begin
        read_value[IRQ_BITS-1:0] = irq_status;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[IRQ_BITS-1:0] = irq_enable;
      end
      default: begin
        if (read_counter) begin
          read_value[15:0] = counter[counter_slot];
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
    end else if (capture) begin
      apb_pslverr <= !known || (apb_pwrite && read_only);
    end
  end

  always_ff @(posedge pclk) begin
    if (capture) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
    end
  end

  // Write decode
  logic              write_commit;
  logic              ctrl_write;
  logic              format_write;
  logic              status_clear;
  logic              enable_write;
  logic [EVENTS-1:0] counter_clear;
  logic              write_counter;
  logic [3:0]        write_slot;

  assign write_commit  = access && write_q && !apb_pslverr;
  assign ctrl_write    = write_commit && (address_q == ADDR_CTRL);
  assign format_write  = write_commit && (address_q == ADDR_FORMAT);
  assign status_clear  = write_commit && (address_q == ADDR_IRQ_STATUS);
  assign enable_write  = write_commit && (address_q == ADDR_IRQ_ENABLE);
  assign write_counter = (address_q[11:7] == 5'd0) && (address_q[1:0] == 2'd0) && (address_q[6:2] >= 5'd8) && (address_q[6:2] <= 5'd18);
  assign write_slot    = address_q[5:2] - 4'd8;

  always_comb begin
    counter_clear = '0;
    if (write_commit && write_counter) begin
      counter_clear[write_slot] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_vc     <= 4'd0;
    end else if (ctrl_write) begin
      ctrl_enable <= wdata_q[0];
      ctrl_vc     <= wdata_q[7:4];
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      format_dt     <= 6'h30;
      format_depth  <= 2'd1;
      format_blocks <= 8'hFF;
    end else if (format_write) begin
      format_dt     <= wdata_q[5:0];
      format_depth  <= wdata_q[9:8];
      format_blocks <= wdata_q[23:16];
    end
  end

  csirx_config_cdc u_config_cdc (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .config_write   (ctrl_write || format_write),
    .ctrl_enable    (ctrl_enable),
    .ctrl_vc        (ctrl_vc),
    .format_dt      (format_dt),
    .format_depth   (format_depth),
    .format_blocks  (format_blocks),
    .config_done    (config_done),
    .config_busy    (config_busy),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_vc         (cfg_vc),
    .cfg_dt         (cfg_dt),
    .cfg_depth      (cfg_depth),
    .cfg_last_block (cfg_last_block)
  );

  // --------------------------------------------------------------------------
  // Events, counters and interrupt
  // --------------------------------------------------------------------------
  logic                delta_valid;
  logic [8*EVENTS-1:0] delta;

  csirx_event_cdc u_event_cdc (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ev_hdr_fix  (ev_hdr_fix),
    .ev_hdr_err  (ev_hdr_err),
    .ev_hdr_mis  (ev_hdr_mis),
    .ev_crc_err  (ev_crc_err),
    .ev_len_err  (ev_len_err),
    .ev_overflow (ev_overflow),
    .ev_drop     (ev_drop),
    .ev_width    (ev_width),
    .ev_cut      (ev_cut),
    .ev_frame    (ev_frame),
    .ev_line     (ev_line),
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .delta_valid (delta_valid),
    .delta       (delta)
  );

  // Events that arrived with this delta
  logic [EVENTS-1:0] arrived;

  for (genvar e = 0; e < EVENTS; e++) begin : gen_counter
    logic [16:0] sum;
    logic [15:0] base;

    assign arrived[e] = delta_valid && (delta[8*e +: 8] != 8'd0);
    assign base       = counter_clear[e] ? 16'd0 : counter[e];
    assign sum        = {1'b0, base} + {9'd0, delta[8*e +: 8]};

    // A clear in the cycle of an increment leaves the increment
    always_ff @(posedge pclk) begin
      if (!apb_rst_n) begin
        counter[e] <= 16'd0;
      end else if (arrived[e]) begin
        counter[e] <= sum[16] ? 16'hFFFF : sum[15:0];
      end else if (counter_clear[e]) begin
        counter[e] <= 16'd0;
      end
    end
  end

  // An event arriving with a write of one keeps its bit set
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
    end else if (status_clear || (arrived[IRQ_BITS-1:0] != '0)) begin
      irq_status <= (irq_status & ~(status_clear ? wdata_q[IRQ_BITS-1:0] : '0)) | arrived[IRQ_BITS-1:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_enable <= '0;
    end else if (enable_write) begin
      irq_enable <= wdata_q[IRQ_BITS-1:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_status & irq_enable) != '0;
    end
  end

endmodule
