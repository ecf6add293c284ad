// ----------------------------------------------------------------------------
// csirx_pkg.sv  Shared codes of the receiver and its tiles
// ----------------------------------------------------------------------------
package csirx_pkg;

  // Markers in a tile's order queue
  localparam logic [2:0] MARK_FS     = 3'd0;
  localparam logic [2:0] MARK_FE     = 3'd1;
  localparam logic [2:0] MARK_LS     = 3'd2;
  localparam logic [2:0] MARK_LS_RAW = 3'd3;
  localparam logic [2:0] MARK_LE     = 3'd4;
  localparam logic [2:0] MARK_LE_CUT = 3'd5;

  // Data types
  localparam logic [5:0] DT_FRAME_START = 6'h00;
  localparam logic [5:0] DT_FRAME_END   = 6'h01;
  localparam logic [5:0] DT_RAW10       = 6'h2B;
  localparam logic [5:0] DT_RAW12       = 6'h2C;
  localparam logic [5:0] DT_RAW14       = 6'h2D;

  // Event bits of IRQ_STATUS
  localparam int EVENT_HDR_FIX  = 0;
  localparam int EVENT_HDR_ERR  = 1;
  localparam int EVENT_HDR_MIS  = 2;
  localparam int EVENT_CRC_ERR  = 3;
  localparam int EVENT_LEN_ERR  = 4;
  localparam int EVENT_OVERFLOW = 5;
  localparam int EVENT_DROP     = 6;
  localparam int EVENT_WIDTH    = 7;
  localparam int EVENT_CUT      = 8;
  localparam int EVENT_FRAME    = 9;
  localparam int EVENT_LINE     = 10;
  localparam int EVENTS         = 11;

endpackage
