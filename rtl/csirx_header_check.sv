// ----------------------------------------------------------------------------
// csirx_header_check.sv  Both header copies of one trio
// ----------------------------------------------------------------------------
module csirx_header_check (
  input  logic        clk,
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [31:0] word,
  output logic        header_good,
  output logic        header_fixed,
  output logic [25:0] header
);

  import csirx_crc_pkg::*;

  // Word 0 holds h0 and h1, word 1 h2 and h3, word 2 h4 and h5
  logic [15:0] low;
  logic [15:0] high;
  logic        first_good;

  // One CRC tree over the held pair, h0 and h1 or else h3 and h4
  logic [15:0] crc;

  for (genvar i = 0; i < 16; i++) begin : g_crc
    localparam logic [79:0] MASK = crc16_mask(i, 32);
    localparam logic        SEED = ^(CRC_INIT & MASK[15:0]);
    assign crc[i] = ^({high, low} & MASK[47:16]) ^ SEED;
  end

  // The first copy is replaced by the second where its CRC fails. The
  // second copy is checked against h5 while word 2 is still the held read,
  // which alignment keeps through its check and decide states.
  logic [15:0] received;
  logic        agrees;

  assign received = (word_index == 2'd1) ? word[15:0] : word[31:16];
  assign agrees   = crc == received;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      case (word_index)
        2'd0: begin
          low  <= word[15:0];
          high <= word[31:16];
        end
        2'd1: begin
          first_good <= agrees;
          if (!agrees) begin
            low <= word[31:16];
          end
        end
        default: begin
          if (!first_good) begin
            high <= word[15:0];
          end
        end
      endcase
    end
  end

  assign header       = {high, low[9:0]};
  assign header_good  = first_good | agrees;
  assign header_fixed = ~first_good & header_good;

endmodule
