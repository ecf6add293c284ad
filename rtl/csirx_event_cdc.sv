// ----------------------------------------------------------------------------
// csirx_event_cdc.sv  Event deltas from core_clk to pclk
// ----------------------------------------------------------------------------
module csirx_event_cdc
  import csirx_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                ev_hdr_fix,
  input  logic                ev_hdr_err,
  input  logic                ev_hdr_mis,
  input  logic                ev_crc_err,
  input  logic                ev_len_err,
  input  logic                ev_overflow,
  input  logic [3:0]          ev_drop,
  input  logic [3:0]          ev_width,
  input  logic [3:0]          ev_cut,
  input  logic                ev_frame,
  input  logic                ev_line,

  input  logic                pclk,
  input  logic                apb_rst_n,
  output logic                delta_valid,
  output logic [8*EVENTS-1:0] delta
);

  // ==========================================================================
  // core_clk side
  // ==========================================================================
  logic apb_running;
  logic ack_seen;
  logic req;
  logic ack;

  csirx_sync u_apb_reset_sync (
    .clk (core_clk),
    .d   (apb_rst_n),
    .q   (apb_running)
  );

  csirx_sync u_ack_sync (
    .clk (core_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Event pulses by bit of IRQ_STATUS
  logic [EVENTS-1:0][3:0] pulse;

  assign pulse[EVENT_HDR_FIX]  = {3'd0, ev_hdr_fix};
  assign pulse[EVENT_HDR_ERR]  = {3'd0, ev_hdr_err};
  assign pulse[EVENT_HDR_MIS]  = {3'd0, ev_hdr_mis};
  assign pulse[EVENT_CRC_ERR]  = {3'd0, ev_crc_err};
  assign pulse[EVENT_LEN_ERR]  = {3'd0, ev_len_err};
  assign pulse[EVENT_OVERFLOW] = {3'd0, ev_overflow};
  assign pulse[EVENT_DROP]     = ev_drop;
  assign pulse[EVENT_WIDTH]    = ev_width;
  assign pulse[EVENT_CUT]      = ev_cut;
  assign pulse[EVENT_FRAME]    = {3'd0, ev_frame};
  assign pulse[EVENT_LINE]     = {3'd0, ev_line};

  // Delta counters
  logic [8*EVENTS-1:0] count;
  logic                take;

  for (genvar e = 0; e < EVENTS; e++) begin : gen_count
    localparam bit TILES = (e == EVENT_DROP) || (e == EVENT_WIDTH) || (e == EVENT_CUT);
    localparam int INPUTS = TILES ? 4 : 1;

    csirx_event_count #(
      .INPUTS (INPUTS)
    ) u_count (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .pulse      (pulse[e][INPUTS-1:0]),
      .take       (take),
      .discard    (!apb_running),
      .count      (count[8*e +: 8])
    );
  end

  // Wait after a core reset. A request cut short by the reset may still be
  // taken on the pclk side up to three pclk edges later, so the hold register
  // is not loaded again until that has settled.
  logic [3:0] settle;
  logic       settled;

  assign settled = (settle == 4'd15);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle <= 4'd0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  // Four-phase request
  assign take = !req && !ack_seen && settled && apb_running && (count != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !apb_running) begin
      req <= 1'b0;
    end else if (take) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  // Held deltas, stable while the request is high
  logic [8*EVENTS-1:0] hold;

  always_ff @(posedge core_clk) begin
    if (take) begin
      hold <= count;
    end
  end

  // ==========================================================================
  // pclk side
  // ==========================================================================
  logic req_seen;
  logic armed;
  logic accept;

  csirx_sync u_req_sync (
    .clk (pclk),
    .d   (req),
    .q   (req_seen)
  );

  // A request still high from before an APB reset is not taken. The side is
  // armed once it has seen the request low.
  assign accept = armed && req_seen && !ack;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      armed       <= 1'b0;
      ack         <= 1'b0;
      delta_valid <= 1'b0;
    end else begin
      if (!req_seen) begin
        armed <= 1'b1;
      end
      if (accept) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
      delta_valid <= accept;
    end
  end

  always_ff @(posedge pclk) begin
    if (accept) begin
      delta <= hold;
    end
  end

endmodule
