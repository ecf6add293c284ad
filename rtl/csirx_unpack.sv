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
  logic [159:0]     window;
  logic [2:0]       start;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      recent <= {beat_words, recent[5:4]};
    end
  end

  assign window = {beat_words, recent};
  assign start  = 3'd6 - fill;

  // Pixels of a group, right-aligned in 14 bits
  function automatic logic [7:0][13:0] raw10_pixels(input logic [9:0][7:0] bytes);
    logic [7:0][13:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = {4'd0, bytes[5*(i/4) + i%4], bytes[5*(i/4) + 4][2*(i%4) +: 2]};
    end
    return result;
  endfunction

  function automatic logic [7:0][13:0] raw12_pixels(input logic [11:0][7:0] bytes);
    logic [7:0][13:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = {2'd0, bytes[3*(i/2) + i%2], bytes[3*(i/2) + 2][4*(i%2) +: 4]};
    end
    return result;
  endfunction

  function automatic logic [7:0][13:0] raw14_pixels(input logic [13:0][7:0] bytes);
    logic [7:0][13:0]  result;
    logic [1:0][23:0] low_bits;
    low_bits[0] = {bytes[6], bytes[5], bytes[4]};
    low_bits[1] = {bytes[13], bytes[12], bytes[11]};
    for (int i = 0; i < 8; i++) begin
      result[i] = {bytes[7*(i/4) + i%4], low_bits[i/4][6*(i%4) +: 6]};
    end
    return result;
  endfunction

  // Group start by format
  // A complete RAW10 group starts at window word 2 to 5 and a RAW14 group at
  // word 0 to 3. A RAW12 group starts only at word 2 or 4, because every beat
  // before a line's last is whole and keeps the fill even.
  logic             raw10;
  logic             raw12;
  logic             raw14;
  logic [7:0][13:0] pixels;

  assign raw10 = mode == MODE_RAW10;
  assign raw12 = mode == MODE_RAW12;
  assign raw14 = !raw10 && !raw12;

  logic [3:0][111:0] raw10_picks;
  logic [1:0][111:0] raw12_picks;
  logic [3:0][111:0] raw14_picks;

  for (genvar w = 0; w < 4; w++) begin : g_pick
    assign raw10_picks[w] = {112{raw10 && start == 3'(w + 2)}} & raw10_pixels(window[16*(w+2) +: 80]);
    assign raw14_picks[w] = {112{raw14 && start == 3'(w)}} & raw14_pixels(window[16*w +: 112]);
  end

  for (genvar w = 0; w < 2; w++) begin : g_pick_raw12
    assign raw12_picks[w] = {112{raw12 && start == 3'(2*w + 2)}} & raw12_pixels(window[32*(w+1) +: 96]);
  end

  always_comb begin
    pixels = raw12_picks[0] | raw12_picks[1];
    for (int w = 0; w < 4; w++) begin
      pixels |= raw10_picks[w] | raw14_picks[w];
    end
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
