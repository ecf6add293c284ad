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
  logic [2:0]       fill_next;

  assign beat_words = beat_data;
  assign count      = 4'(fill) + 4'(beat_size) + 4'd1;
  assign complete   = count >= group_words;
  assign residual   = fill != 3'd0;

  always_comb begin
    if (clear) begin
      fill_next = 3'd0;
    end else if (beat_valid) begin
      fill_next = complete ? 3'(count - group_words) : 3'(count);
    end else begin
      fill_next = fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'd0;
    end else begin
      fill <= fill_next;
    end
  end

  // Last six words of the line, newest in [5]
  // Only a line's last beat can be short, so the waiting words are always
  // the newest ones. Beats shift in without any selection, and the group is
  // picked from the last beats and the new one by the fill.
  logic [5:0][15:0] recent;
  logic [159:0]     window;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      recent <= {beat_words, recent[5:4]};
    end
  end

  assign window = {beat_words, recent};

  // Pixels of a group, right-aligned in 14 bits
  function automatic logic [7:0][13:0] raw10_pixels(input logic [9:0][7:0] bytes);
    logic [7:0][13:0] result;
    logic [7:0]       low;
    for (int i = 0; i < 8; i++) begin
      low       = bytes[5*(i/4) + 4];
      result[i] = {4'd0, bytes[5*(i/4) + i%4], low[2*(i%4) +: 2]};
    end
    return result;
  endfunction

  function automatic logic [7:0][13:0] raw12_pixels(input logic [11:0][7:0] bytes);
    logic [7:0][13:0] result;
    logic [7:0]       low;
    for (int i = 0; i < 8; i++) begin
      low       = bytes[3*(i/2) + 2];
      result[i] = {2'd0, bytes[3*(i/2) + i%2], low[4*(i%2) +: 4]};
    end
    return result;
  endfunction

  function automatic logic [7:0][13:0] raw14_pixels(input logic [13:0][7:0] bytes);
    logic [7:0][13:0]  result;
    logic [1:0][23:0] low_bits;
    logic [23:0]      low;
    low_bits[0] = {bytes[6], bytes[5], bytes[4]};
    low_bits[1] = {bytes[13], bytes[12], bytes[11]};
    for (int i = 0; i < 8; i++) begin
      low       = low_bits[i/4];
      result[i] = {bytes[7*(i/4) + i%4], low[6*(i%4) +: 6]};
    end
    return result;
  endfunction

  // Group start
  // A complete RAW14 group starts at window word 0 to 3, and a RAW10 or RAW12
  // group at word 2 to 5, so a shift of 0 to 3 words serves all formats. The
  // shift is decoded a cycle ahead from the next fill. The format changes
  // only at a RAW line's header, two cycles before the line's first beat can
  // arrive.
  logic             raw10;
  logic             raw12;
  logic             raw14;
  logic [3:0]       shift;
  logic [7:0][15:0] shifted;
  logic [7:0][13:0] pixels;

  assign raw10 = mode == MODE_RAW10;
  assign raw12 = mode == MODE_RAW12;
  assign raw14 = !raw10 && !raw12;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      shift[u] <= fill_next == (raw14 ? 3'(6 - u) : 3'(4 - u));
    end
  end

  // Only RAW12 uses word 7, and its groups start at word 2 or 4
  always_comb begin
    shifted = 128'd0;
    for (int u = 0; u < 4; u++) begin
      for (int k = 0; k < 7; k++) begin
        shifted[k] |= {16{shift[u]}} & window[16*(k+u) +: 16];
      end
    end
    shifted[7] |= {16{shift[0]}} & window[16*7 +: 16];
    shifted[7] |= {16{shift[2]}} & window[16*9 +: 16];
  end

  assign pixels = ({112{raw10}} & raw10_pixels(shifted[6:2]))
                | ({112{raw12}} & raw12_pixels(shifted[7:2]))
                | ({112{raw14}} & raw14_pixels(shifted[6:0]));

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
