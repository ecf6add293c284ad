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
  input  logic [1:0]           depth,

  input  logic                 slot_valid,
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

  // Depth limits
  logic [13:0] pixel_max;
  logic [13:0] pixel_half;
  logic [16:0] over_mask;

  always_comb begin
    case (depth)
      2'd0: begin
        pixel_max  = 14'h03FF;
        pixel_half = 14'h0200;
        over_mask  = 17'h1FC00;
      end
      2'd1: begin
        pixel_max  = 14'h0FFF;
        pixel_half = 14'h0800;
        over_mask  = 17'h1F000;
      end
      default: begin
        pixel_max  = 14'h3FFF;
        pixel_half = 14'h2000;
        over_mask  = 17'h1C000;
      end
    endcase
  end

  // Edge rules replace the block's predictor
  logic [1:0]  mode;
  logic        corner;
  logic        median;
  logic [27:0] above_pair;

  assign mode = (slot_flat | slot_first) ? MODE_ABOVE
              : slot_top                 ? MODE_LEFT
              :                            slot_predictor;

  assign corner     = slot_first & slot_top & ~slot_flat;
  assign median     = slot_predictor == MODE_MEDIAN;
  assign above_pair = slot_flat ? 28'd0 : above_word[28 * slot_pair +: 28];

  // Stage registers shared by the lanes
  logic                 stage_valid;
  logic [1:0]           stage_mode;
  logic [TAG_WIDTH-1:0] stage_tag;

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
      stage_mode <= mode;
    end
  end

  csirx_predictor_lane u_lane0 (
    .clk           (clk),
    .pixel_max     (pixel_max),
    .pixel_half    (pixel_half),
    .over_mask     (over_mask),
    .slot_valid    (slot_valid),
    .slot_flat     (slot_flat),
    .slot_corner   (corner),
    .slot_median   (median),
    .slot_residual (slot_residual0),
    .slot_above    (above_pair[13:0]),
    .stage_valid   (stage_valid),
    .stage_mode    (stage_mode),
    .pixel         (pixel0)
  );

  csirx_predictor_lane u_lane1 (
    .clk           (clk),
    .pixel_max     (pixel_max),
    .pixel_half    (pixel_half),
    .over_mask     (over_mask),
    .slot_valid    (slot_valid),
    .slot_flat     (slot_flat),
    .slot_corner   (corner),
    .slot_median   (median),
    .slot_residual (slot_residual1),
    .slot_above    (above_pair[27:14]),
    .stage_valid   (stage_valid),
    .stage_mode    (stage_mode),
    .pixel         (pixel1)
  );

endmodule
