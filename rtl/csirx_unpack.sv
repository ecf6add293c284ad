// ----------------------------------------------------------------------------
// csirx_unpack.sv  RAW10, RAW12 and RAW14 beats to pixel groups
// ----------------------------------------------------------------------------
module csirx_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   mode,
  input  logic         clear,
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [1:0]   beat_size,
  output logic         residual,
  output logic         group_valid,
  output logic [111:0] group_data
);

  localparam logic [1:0] MODE_RAW10 = 2'd0;
  localparam logic [1:0] MODE_RAW12 = 2'd1;

  // Group length in 16-bit words
  logic [3:0] group_words;

  always_comb begin
    case (mode)
      MODE_RAW10: group_words = 4'd5;
      MODE_RAW12: group_words = 4'd6;
      default:    group_words = 4'd7;
    endcase
  end

  // Words waiting for their group
  logic [2:0]       fill;
  logic [3:0][15:0] beat_words;
  logic [3:0]       count;
  logic             complete;

  assign beat_words = beat_data;
  assign count      = 4'(fill) + 4'(beat_size) + 4'd1;
  assign complete   = count >= group_words;
  assign residual   = fill != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill <= 3'd0;
    end else if (beat_valid) begin
      fill <= complete ? 3'(count - group_words) : 3'(count);
    end
  end

  // Last six words of the line, newest in [5]
  // Only a line's last beat can be short, so the waiting words are always
  // the newest ones. Beats shift in without any selection, and the group is
  // picked from the last beats and the new one by the fill.
  logic [5:0][15:0] recent;
  logic [9:0][15:0] window;
  logic [2:0]       start;
  logic [9:0][15:0] aligned;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      recent <= {beat_words, recent[5:4]};
    end
  end

  assign window  = {beat_words, recent};
  assign start   = 3'd6 - fill;
  assign aligned = window >> {start, 4'd0};

  // Pixels of a complete group, right-aligned in 14 bits
  logic [13:0][7:0] bytes;
  logic [1:0][23:0] low_bits;
  logic [7:0][13:0] pixels;

  assign bytes       = aligned[6:0];
  assign low_bits[0] = {bytes[6], bytes[5], bytes[4]};
  assign low_bits[1] = {bytes[13], bytes[12], bytes[11]};

  logic [7:0][13:0] raw10;
  logic [7:0][13:0] raw12;
  logic [7:0][13:0] raw14;

  for (genvar i = 0; i < 8; i++) begin : g_pixel
    localparam int HALF    = i / 4;
    localparam int QUARTER = i % 4;
    localparam int PAIR    = i / 2;
    localparam int ODD     = i % 2;
    assign raw10[i] = {4'd0, bytes[5 * HALF + QUARTER], bytes[5 * HALF + 4][2 * QUARTER +: 2]};
    assign raw12[i] = {2'd0, bytes[3 * PAIR + ODD], bytes[3 * PAIR + 2][4 * ODD +: 4]};
    assign raw14[i] = {bytes[7 * HALF + QUARTER], low_bits[HALF][6 * QUARTER +: 6]};
  end

  always_comb begin
    case (mode)
      MODE_RAW10: pixels = raw10;
      MODE_RAW12: pixels = raw12;
      default:    pixels = raw14;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= beat_valid & complete;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && complete) begin
      group_data <= pixels;
    end
  end

endmodule
