// ----------------------------------------------------------------------------
// csirx_slice_pkg.sv  Item kinds and prediction modes of the tile
// ----------------------------------------------------------------------------
package csirx_slice_pkg;

  // Items from the chunk buffer to the bit parser
  localparam logic [2:0] ITEM_WORD      = 3'd0;
  localparam logic [2:0] ITEM_FS        = 3'd1;
  localparam logic [2:0] ITEM_FE        = 3'd2;
  localparam logic [2:0] ITEM_LE        = 3'd3;
  localparam logic [2:0] ITEM_LS        = 3'd4;
  localparam logic [2:0] ITEM_LS_RAW    = 3'd5;
  localparam logic [2:0] ITEM_LE_LS     = 3'd6;
  localparam logic [2:0] ITEM_LE_LS_RAW = 3'd7;

  // Prediction modes, equal to the block header codes
  localparam logic [1:0] MODE_LEFT    = 2'd0;
  localparam logic [1:0] MODE_ABOVE   = 2'd1;
  localparam logic [1:0] MODE_AVERAGE = 2'd2;
  localparam logic [1:0] MODE_MEDIAN  = 2'd3;

endpackage
