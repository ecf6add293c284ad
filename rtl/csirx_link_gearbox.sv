// ----------------------------------------------------------------------------
// csirx_link_gearbox.sv  Lockstep reads of 96 bits into 64-bit beats
// ----------------------------------------------------------------------------
module csirx_link_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [15:0] load_wc,
  input  logic        flush,
  input  logic        read_valid,
  input  logic        read_last,
  input  logic [95:0] read_data,
  output logic        room,
  output logic        busy,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_size,
  output logic        done
);

  // Units of 32 bits in payload order
  logic [2:0][31:0] read_units;

  assign read_units = {{read_data[95:80], read_data[63:48]},
                       {read_data[31:16], read_data[79:64]},
                       {read_data[47:32], read_data[15:0]}};

  // Beat count and last beat size
  // The count is kept as whole beats and one short beat, so that the load
  // needs no rounding. The short beat is counted off first. Only the total
  // matters, because last_size applies to whichever beat ends the count.
  logic [12:0] whole_left;
  logic        short_left;
  logic        beats_left;
  logic [1:0]  last_size;
  logic        draining;

  // Units in the gearbox and the beat to emit
  // The unit counts are one-hot, so that adding a read and taking a beat
  // are plain shifts. A read arrives only with room, so at most six units
  // are counted.
  logic [4:0] fill;
  logic [7:0] count;
  logic       last_beat;
  logic       need_one;
  logic       emit;
  logic [4:0] fill_next;

  assign count      = read_valid ? {fill, 3'd0} : {3'd0, fill};
  assign beats_left = (whole_left != 13'd0) | short_left;
  assign last_beat  = short_left ? (whole_left == 13'd0) : (whole_left == 13'd1);
  assign need_one   = last_beat && last_size < 2'd2;
  assign emit       = ~flush & beats_left & ~count[0] & (need_one | ~count[1]);

  // Units after the payload are the CRC and filler, and are dropped
  always_comb begin
    if (flush || !beats_left || (emit && last_beat)) begin
      fill_next = 5'd1;
    end else if (emit) begin
      fill_next = count[6:2];
    end else begin
      fill_next = count[4:0];
    end
  end

  assign room = ~fill_next[4];
  assign busy = draining | read_valid | flush | beats_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 5'd1;
    end else begin
      fill <= fill_next;
    end
  end

  // Last four units read, newest in [3]
  // A read arrives only with room, so at most four units wait and they are
  // always the newest ones. Reads shift in without any selection, and the
  // beat is picked from the last reads and the new one by the fill.
  logic [3:0][31:0] recent;
  logic [6:0][31:0] window;
  logic [63:0]      beat_next;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      recent <= {read_units, recent[3]};
    end
  end

  assign window = {read_units, recent};

  always_comb begin
    beat_next = 64'd0;
    for (int f = 0; f < 5; f++) begin
      beat_next |= {64{fill[f]}} & {window[5-f], window[4-f]};
    end
  end

  // Beat count from the word count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      whole_left <= 13'd0;
      short_left <= 1'b0;
    end else if (flush) begin
      whole_left <= 13'd0;
      short_left <= 1'b0;
    end else if (load) begin
      whole_left <= load_wc[15:3];
      short_left <= load_wc[2:0] != 3'd0;
    end else if (emit && short_left) begin
      short_left <= 1'b0;
    end else if (emit) begin
      whole_left <= whole_left - 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      last_size <= load_wc[2:1] - 2'd1;
    end
  end

  // Done follows the last beat in a cycle of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (flush) begin
        draining <= 1'b0;
      end else if (read_valid && read_last) begin
        draining <= 1'b1;
      end else if (draining && !beats_left) begin
        draining <= 1'b0;
        done     <= 1'b1;
      end
    end
  end

  // Beat output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_data <= beat_next;
      beat_size <= last_beat ? last_size : 2'd3;
    end
  end

endmodule
