// ----------------------------------------------------------------------------
// csirx_predictor.sv  Predictor lanes and clip of one slice
// ----------------------------------------------------------------------------
module csirx_predictor
  import csirx_slice_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 slot_valid,
  input  logic [1:0]           slot_depth,
  input  logic                 slot_flat,
  input  logic                 slot_first,
  input  logic                 slot_top,
  input  logic [1:0]           slot_pair,
  input  logic [1:0]           slot_predictor,
  input  logic [14:0]          slot_residual0,
  input  logic [14:0]          slot_residual1,
  input  logic [TAG_WIDTH-1:0] slot_tag,
  input  logic [111:0]         above_word,

  output logic                 pixel_valid,
  output logic [13:0]          pixel0,
  output logic [13:0]          pixel1,
  output logic [TAG_WIDTH-1:0] pixel_tag
);

  // Depth of 12 bits or more, and of 14 bits, carried with each pair
  logic [1:0] depth_wide;
  logic [1:0] stage_depth_wide;

  assign depth_wide = {slot_depth[1], slot_depth[1] | slot_depth[0]};

  // Edge rules replace the block's predictor
  logic [1:0]  mode;
  logic        corner;
  logic        median;

  assign mode = (slot_flat | slot_first) ? MODE_ABOVE
              : slot_top                 ? MODE_LEFT
              :                            slot_predictor;

  assign corner     = slot_first & slot_top & ~slot_flat;
  assign median     = slot_predictor == MODE_MEDIAN;

  // Above pixels of each lane, one per pair of the word
  logic [55:0] above_even;
  logic [55:0] above_odd;

  assign above_even = {above_word[97:84], above_word[69:56], above_word[41:28], above_word[13:0]};
  assign above_odd  = {above_word[111:98], above_word[83:70], above_word[55:42], above_word[27:14]};

  // Stage registers shared by the lanes
  logic                 stage_valid;
  logic [1:0]           stage_mode;
  logic [TAG_WIDTH-1:0] stage_tag;
  logic [3:0]           stage_pick;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_tag   <= '0;
      pixel_valid <= 1'b0;
      pixel_tag   <= '0;
    end else begin
      stage_valid <= slot_valid;
      stage_tag   <= slot_tag;
      pixel_valid <= stage_valid;
      pixel_tag   <= stage_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      stage_mode       <= mode;
      stage_depth_wide <= depth_wide;
    end
  end

  assign stage_pick = {stage_mode == MODE_MEDIAN, stage_mode == MODE_AVERAGE,
                       stage_mode == MODE_ABOVE, stage_mode == MODE_LEFT};

  csirx_predictor_lane u_lane0 (
    .clk           (clk),
    .slot_valid    (slot_valid),
    .slot_wide     (depth_wide),
    .slot_flat     (slot_flat),
    .slot_corner   (corner),
    .slot_median   (median),
    .slot_residual (slot_residual0),
    .slot_pair     (slot_pair),
    .slot_word     (above_even),
    .stage_valid   (stage_valid),
    .stage_wide    (stage_depth_wide),
    .stage_pick    (stage_pick),
    .pixel         (pixel0)
  );

  csirx_predictor_lane u_lane1 (
    .clk           (clk),
    .slot_valid    (slot_valid),
    .slot_wide     (depth_wide),
    .slot_flat     (slot_flat),
    .slot_corner   (corner),
    .slot_median   (median),
    .slot_residual (slot_residual1),
    .slot_pair     (slot_pair),
    .slot_word     (above_odd),
    .stage_valid   (stage_valid),
    .stage_wide    (stage_depth_wide),
    .stage_pick    (stage_pick),
    .pixel         (pixel1)
  );

endmodule
