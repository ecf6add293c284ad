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

  // Held words followed by the new beat
  logic [5:0][15:0] held;
  logic [2:0]       fill;
  logic [3:0][15:0] beat_words;
  logic [9:0][15:0] joined;
  logic [3:0]       count;
  logic             complete;

  assign beat_words = beat_data;
  assign count      = 4'(fill) + 4'(beat_size) + 4'd1;
  assign complete   = count >= group_words;
  assign residual   = fill != 3'd0;

  function automatic logic [9:0][15:0] join_words(input logic [5:0][15:0] first,
                                                  input logic [3:0][15:0] second,
                                                  input logic [2:0]       first_count);
    logic [9:0][15:0] result;
    for (int p = 0; p < 10; p++) begin
      result[p] = (p < 6) ? first[p] : second[0];
      for (int s = 0; s < 7; s++) begin
        if (first_count == 3'(s) && p >= s && p < s + 4) begin
          result[p] = second[p-s];
        end
      end
    end
    return result;
  endfunction

  assign joined = join_words(held, beat_words, fill);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill <= 3'd0;
    end else if (beat_valid) begin
      fill <= complete ? 3'(count - group_words) : 3'(count);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int q = 0; q < 6; q++) begin
        if (!complete) begin
          held[q] <= joined[q];
        end else if (mode == MODE_RAW10) begin
          held[q] <= joined[(q + 5) % 10];
        end else if (mode == MODE_RAW12) begin
          held[q] <= joined[(q + 6) % 10];
        end else begin
          held[q] <= joined[(q + 7) % 10];
        end
      end
    end
  end

  // Pixels of a complete group, right-aligned in 14 bits
  logic [13:0][7:0] bytes;
  logic [1:0][23:0] low_bits;
  logic [7:0][13:0] pixels;

  assign bytes       = joined[6:0];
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
