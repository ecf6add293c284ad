// ----------------------------------------------------------------------------
// csirx_packet.sv  Packet filter, length rules and line sequencing
// ----------------------------------------------------------------------------
module csirx_packet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_vc,
  input  logic [5:0]  cfg_dt,
  input  logic        hdr_valid,
  input  logic [5:0]  hdr_dt,
  input  logic [3:0]  hdr_vc,
  input  logic [15:0] hdr_wc,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        done,
  input  logic        abort,
  input  logic        unpack_residual,
  output logic        crc_check,
  output logic        unpack_clear,
  output logic        unpack_beat,
  output logic [1:0]  unpack_mode,
  output logic        lk_frame_start,
  output logic        lk_frame_end,
  output logic        lk_line_start,
  output logic        lk_line_raw,
  output logic        lk_beat_valid,
  output logic [63:0] lk_beat_data,
  output logic        lk_line_end,
  output logic        lk_line_cut,
  output logic        ev_len_err,
  output logic        ev_line,
  output logic        ev_frame
);

  import csirx_pkg::*;

  // Filter and data type
  logic pass;
  logic short_packet;
  logic raw_type;
  logic compressed_type;
  logic odd_length;
  logic compressed_length;
  logic raw_line;
  logic compressed_line;
  logic length_error;

  assign pass              = cfg_enable & (hdr_vc == cfg_vc);
  assign short_packet      = hdr_dt[5:4] == 2'b00;
  assign raw_type          = (hdr_dt == DT_RAW10) | (hdr_dt == DT_RAW12) | (hdr_dt == DT_RAW14);
  assign compressed_type   = ~short_packet & ~raw_type & (hdr_dt == cfg_dt);
  assign odd_length        = hdr_wc[0];
  assign compressed_length = (hdr_wc[7:0] == 8'd0) & (hdr_wc[15:8] != 8'd0);
  assign raw_line          = pass & raw_type & ~odd_length;
  assign compressed_line   = pass & compressed_type & ~odd_length & compressed_length;
  assign length_error      = pass & ~short_packet & (odd_length | (compressed_type & ~compressed_length));

  // Open line
  logic line_raw;
  logic line_compressed;
  logic line_open;

  assign line_open   = line_raw | line_compressed;
  assign crc_check   = done & line_open;
  assign unpack_beat = beat_valid & line_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_raw        <= 1'b0;
      line_compressed <= 1'b0;
    end else if (hdr_valid) begin
      line_raw        <= raw_line;
      line_compressed <= compressed_line;
    end else if (done || abort) begin
      line_raw        <= 1'b0;
      line_compressed <= 1'b0;
    end
  end

  // RAW10, RAW12 and RAW14 as modes 0, 1 and 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_clear <= 1'b0;
    end else begin
      unpack_clear <= hdr_valid & raw_line;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid && raw_line) begin
      unpack_mode <= hdr_dt[1:0] + 2'd1;
    end
  end

  // Stage 1: markers and events in packet order
  logic        frame_start_1;
  logic        frame_end_1;
  logic        line_start_1;
  logic        line_raw_1;
  logic        line_end_1;
  logic        line_cut_1;
  logic        length_error_1;
  logic        line_packet_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_1  <= 1'b0;
      frame_end_1    <= 1'b0;
      line_start_1   <= 1'b0;
      line_raw_1     <= 1'b0;
      line_end_1     <= 1'b0;
      line_cut_1     <= 1'b0;
      length_error_1 <= 1'b0;
      line_packet_1  <= 1'b0;
    end else begin
      frame_start_1  <= hdr_valid & pass & short_packet & (hdr_dt == DT_FRAME_START);
      frame_end_1    <= hdr_valid & pass & short_packet & (hdr_dt == DT_FRAME_END);
      line_start_1   <= hdr_valid & (raw_line | compressed_line);
      line_raw_1     <= hdr_valid & raw_line;
      line_end_1     <= done & line_open;
      line_cut_1     <= abort & line_open;
      length_error_1 <= (hdr_valid & length_error) | (done & line_raw & unpack_residual);
      line_packet_1  <= hdr_valid & pass & (raw_type | compressed_type);
    end
  end

  // Stage 2: outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_frame_start <= 1'b0;
      lk_frame_end   <= 1'b0;
      lk_line_start  <= 1'b0;
      lk_line_raw    <= 1'b0;
      lk_line_end    <= 1'b0;
      lk_line_cut    <= 1'b0;
      lk_beat_valid  <= 1'b0;
      ev_len_err     <= 1'b0;
      ev_line        <= 1'b0;
      ev_frame       <= 1'b0;
    end else begin
      lk_frame_start <= frame_start_1;
      lk_frame_end   <= frame_end_1;
      lk_line_start  <= line_start_1;
      lk_line_raw    <= line_raw_1;
      lk_line_end    <= line_end_1;
      lk_line_cut    <= line_cut_1;
      lk_beat_valid  <= beat_valid & line_compressed;
      ev_len_err     <= length_error_1;
      ev_line        <= line_packet_1;
      ev_frame       <= frame_end_1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && line_compressed) begin
      lk_beat_data <= beat_data;
    end
  end

endmodule
