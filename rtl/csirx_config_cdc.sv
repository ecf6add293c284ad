// ----------------------------------------------------------------------------
// csirx_config_cdc.sv  Configuration from pclk to core_clk
// ----------------------------------------------------------------------------
module csirx_config_cdc (
  input  logic       pclk,
  input  logic       apb_rst_n,
  input  logic       config_write,
  input  logic       ctrl_enable,
  input  logic [3:0] ctrl_vc,
  input  logic [5:0] format_dt,
  input  logic [1:0] format_depth,
  input  logic [7:0] format_blocks,
  output logic       config_done,
  output logic       config_busy,

  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       cfg_enable,
  output logic [3:0] cfg_vc,
  output logic [5:0] cfg_dt,
  output logic [1:0] cfg_depth,
  output logic [7:0] cfg_last_block
);

  // ==========================================================================
  // pclk side
  // ==========================================================================
  logic req;
  logic ack;
  logic configured;
  logic ack_seen;
  logic configured_seen;

  csirx_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // The core side's configured flag is cleared by its reset and set by the
  // next transfer, so a core reset of any length is seen here as a request
  // to send again.
  csirx_sync u_configured_sync (
    .clk (pclk),
    .d   (configured),
    .q   (configured_seen)
  );

  // Pending from reset, so the reset configuration is sent after presetn
  logic pending;
  logic send;

  assign send = !req && !ack_seen && (pending || !configured_seen);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pending <= 1'b1;
      req     <= 1'b0;
    end else begin
      pending <= config_write || (pending && !send);
      if (send) begin
        req <= 1'b1;
      end else if (ack_seen) begin
        req <= 1'b0;
      end
    end
  end

  // Held configuration, stable while the request is high
  logic [20:0] hold;

  always_ff @(posedge pclk) begin
    if (send) begin
      hold <= {format_blocks, format_depth, format_dt, ctrl_vc, ctrl_enable};
    end
  end

  assign config_busy = req || ack_seen;
  assign config_done = !config_busy && !pending && configured_seen;

  // ==========================================================================
  // core_clk side
  // ==========================================================================
  logic req_seen;
  logic capture;

  csirx_sync u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_seen)
  );

  assign capture = req_seen && !ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack        <= 1'b0;
      configured <= 1'b0;
    end else begin
      if (capture) begin
        ack        <= 1'b1;
        configured <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Configuration registers, at their reset values during a core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_enable     <= 1'b0;
      cfg_vc         <= 4'd0;
      cfg_dt         <= 6'h30;
      cfg_depth      <= 2'd1;
      cfg_last_block <= 8'hFF;
    end else if (capture) begin
      cfg_enable     <= hold[0];
      cfg_vc         <= hold[4:1];
      cfg_dt         <= hold[10:5];
      cfg_depth      <= hold[12:11];
      cfg_last_block <= hold[20:13];
    end
  end

endmodule
