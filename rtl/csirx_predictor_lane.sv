// ----------------------------------------------------------------------------
// csirx_predictor_lane.sv  One color lane of the predictor
// ----------------------------------------------------------------------------
module csirx_predictor_lane (
  input  logic        clk,

  input  logic        slot_valid,
  input  logic [1:0]  slot_wide,
  input  logic        slot_flat,
  input  logic        slot_corner,
  input  logic        slot_median,
  input  logic [14:0] slot_residual,
  input  logic [1:0]  slot_pair,
  input  logic [55:0] slot_word,

  input  logic        stage_valid,
  input  logic [1:0]  stage_wide,
  input  logic [3:0]  stage_pick,
  output logic [13:0] pixel
);

  // A sum is over the rail when a bit at or above the depth is set. Bits 14
  // and up arrive ORed in high, bits 13 to 10 count only at lower depths.
  function automatic logic over(input logic high, input logic [3:0] middle,
                                input logic [1:0] wide);
    over = high | (~wide[1] & (middle[3] | middle[2])) | (~wide[0] & (middle[1] | middle[0]));
  endfunction

  function automatic logic [13:0] clip(input logic negative, input logic over,
                                       input logic [13:0] value, input logic [13:0] limit);
    if (negative) begin
      clip = 14'd0;
    end else if (over) begin
      clip = limit;
    end else begin
      clip = value;
    end
  endfunction

  // Depth limits of each stage
  logic [13:0] slot_max;
  logic [13:0] slot_half;
  logic [13:0] stage_max;

  assign slot_max  = {{2{slot_wide[1]}}, {2{slot_wide[0]}}, 10'h3FF};
  assign slot_half = {slot_wide[1], 1'b0, slot_wide[0] & ~slot_wide[1], 1'b0,
                      ~slot_wide[0], 9'd0};
  assign stage_max = {{2{stage_wide[1]}}, {2{stage_wide[0]}}, 10'h3FF};

  // ==========================================================================
  // Stage 1: terms that do not depend on the left neighbor
  // ==========================================================================

  logic [13:0] slot_above;
  logic [13:0] above;
  logic [13:0] above_left;
  logic [13:0] base;
  logic [15:0] above_sum;
  logic        above_over;
  logic [13:0] above_clip;
  logic [16:0] offset;
  logic [16:0] term;

  assign slot_above = slot_word[14 * slot_pair +: 14];
  assign base       = slot_corner ? slot_half : slot_above;
  assign above_sum  = 16'(base) + 16'($signed(slot_residual));
  assign above_over = over(above_sum[14], above_sum[13:10], slot_wide);
  assign above_clip = slot_flat ? slot_residual[13:0]
                    : clip(above_sum[15], above_over, above_sum[13:0], slot_max);

  // Median edge adds (b + r) - c, average adds (b + r) + r
  assign offset = slot_median ? ~17'(above) : 17'($signed(slot_residual));
  assign term   = 17'($signed(above_sum)) + offset + 17'(slot_median);

  // Stage registers
  // The above register is b in the loop and c for the next pair. It loads on
  // flat pairs too, because the first pair of a line never reads c.
  logic [14:0] stage_residual;
  logic [13:0] stage_above_clip;
  logic [16:0] stage_term;
  logic        stage_corner_ge;

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      above            <= slot_above;
      above_left       <= above;
      stage_residual   <= slot_residual;
      stage_above_clip <= above_clip;
      stage_term       <= term;
      stage_corner_ge  <= above >= slot_above;
    end
  end

  // ==========================================================================
  // Stage 2: loop through the left neighbor
  // ==========================================================================

  logic [15:0] left_sum;
  logic [16:0] term_sum;
  logic        left_over;
  logic        term_over;
  logic        half_over;

  assign left_sum  = 16'(pixel) + 16'($signed(stage_residual));
  assign term_sum  = 17'(pixel) + stage_term;
  assign left_over = over(left_sum[14], left_sum[13:10], stage_wide);
  assign term_over = over(term_sum[15] | term_sum[14], term_sum[13:10], stage_wide);
  assign half_over = over(term_sum[15], term_sum[14:11], stage_wide);

  // Median edge
  // With c at or above b, a up to b gives a + r, a up to c gives b + r and a
  // above c gives a + X. With c below b the order is mirrored. A tie gives the
  // same pixel on either side, so one compare of a with c serves.
  logic left_le_above;
  logic left_le_corner;
  logic corner;
  logic pick_left;
  logic pick_above;
  logic pick_term;

  assign left_le_above  = pixel <= above;
  assign left_le_corner = pixel <= above_left;
  assign corner         = left_le_corner == stage_corner_ge;

  assign pick_left  = stage_pick[0] | (stage_pick[3] & corner & (left_le_above == stage_corner_ge));
  assign pick_above = stage_pick[1] | (stage_pick[3] & corner & (left_le_above != stage_corner_ge));
  assign pick_term  = stage_pick[2] | (stage_pick[3] & ~corner);

  // Average takes a + X halved
  logic [13:0] term_value;
  logic        term_saturate;

  assign term_value    = stage_pick[2] ? term_sum[14:1] : term_sum[13:0];
  assign term_saturate = stage_pick[2] ? half_over : term_over;

  // Select, then clip once
  logic [13:0] value;
  logic        negative;
  logic        saturate;

  assign value    = ({14{pick_left}} & left_sum[13:0])
                  | ({14{pick_above}} & stage_above_clip)
                  | ({14{pick_term}} & term_value);
  assign negative = (pick_left & left_sum[15]) | (pick_term & term_sum[16]);
  assign saturate = (pick_left & left_over) | (pick_term & term_saturate);

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      pixel <= clip(negative, saturate, value, stage_max);
    end
  end

endmodule
