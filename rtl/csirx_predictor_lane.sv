// ----------------------------------------------------------------------------
// csirx_predictor_lane.sv  One color lane of the predictor
// ----------------------------------------------------------------------------
module csirx_predictor_lane
  import csirx_slice_pkg::*;
(
  input  logic        clk,
  input  logic [13:0] pixel_max,
  input  logic [13:0] pixel_half,
  input  logic [16:0] over_mask,

  input  logic        slot_valid,
  input  logic        slot_flat,
  input  logic        slot_corner,
  input  logic        slot_median,
  input  logic [14:0] slot_residual,
  input  logic [13:0] slot_above,

  input  logic        stage_valid,
  input  logic [1:0]  stage_mode,
  output logic [13:0] pixel
);

  function automatic logic [13:0] clip(input logic [17:0] value, input logic [16:0] mask,
                                       input logic [13:0] limit);
    if (value[17]) begin
      clip = 14'd0;
    end else if ((value[16:0] & mask) != 17'd0) begin
      clip = limit;
    end else begin
      clip = value[13:0];
    end
  endfunction

  // ==========================================================================
  // Stage 1: terms that do not depend on the left neighbor
  // ==========================================================================

  logic [17:0] residual;
  logic [13:0] above_left;
  logic [13:0] base;
  logic [17:0] above_sum;
  logic [13:0] above_clip;
  logic [17:0] offset;
  logic [17:0] term;

  assign residual   = 18'($signed(slot_residual));
  assign base       = slot_corner ? pixel_half : slot_above;
  assign above_sum  = 18'(base) + residual;
  assign above_clip = slot_flat ? slot_residual[13:0] : clip(above_sum, over_mask, pixel_max);

  // Median edge adds b - c + r, average adds b + 2r
  assign offset = slot_median ? residual - 18'(above_left) : {residual[16:0], 1'b0};
  assign term   = 18'(slot_above) + offset;

  // Above-left is the above pixel of the lane's previous pair
  always_ff @(posedge clk) begin
    if (slot_valid && !slot_flat) begin
      above_left <= slot_above;
    end
  end

  logic [17:0] stage_residual;
  logic [13:0] stage_above;
  logic [13:0] stage_above_left;
  logic [13:0] stage_above_clip;
  logic [17:0] stage_term;
  logic        stage_corner_ge;
  logic        stage_corner_le;

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      stage_residual   <= residual;
      stage_above      <= slot_above;
      stage_above_left <= above_left;
      stage_above_clip <= above_clip;
      stage_term       <= term;
      stage_corner_ge  <= above_left >= slot_above;
      stage_corner_le  <= above_left <= slot_above;
    end
  end

  // ==========================================================================
  // Stage 2: loop through the left neighbor
  // ==========================================================================

  logic [17:0] left_sum;
  logic [17:0] term_sum;
  logic [13:0] left_clip;
  logic [13:0] term_clip;
  logic [13:0] half_clip;
  logic        left_le_above;
  logic        corner_high;
  logic        corner_low;
  logic [13:0] median;
  logic [13:0] result;

  assign left_sum  = 18'(pixel) + stage_residual;
  assign term_sum  = 18'(pixel) + stage_term;
  assign left_clip = clip(left_sum, over_mask, pixel_max);
  assign term_clip = clip(term_sum, over_mask, pixel_max);
  assign half_clip = clip({term_sum[17], term_sum[17:1]}, over_mask, pixel_max);

  // c at or above both neighbors picks the lower one, at or below both the higher
  assign left_le_above = pixel <= stage_above;
  assign corner_high   = (pixel <= stage_above_left) & stage_corner_ge;
  assign corner_low    = (pixel >= stage_above_left) & stage_corner_le;

  assign median = corner_high ? (left_le_above ? left_clip : stage_above_clip)
                : corner_low  ? (left_le_above ? stage_above_clip : left_clip)
                :               term_clip;

  always_comb begin
    case (stage_mode)
      MODE_LEFT:    result = left_clip;
      MODE_ABOVE:   result = stage_above_clip;
      MODE_AVERAGE: result = half_clip;
      default:      result = median;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      pixel <= result;
    end
  end

endmodule
