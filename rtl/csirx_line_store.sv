// ----------------------------------------------------------------------------
// csirx_line_store.sv  Two-row line store with above-row prefetch
// ----------------------------------------------------------------------------
module csirx_line_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [7:0]   last_block,

  input  logic         above_take,
  input  logic         above_restart,
  input  logic         above_restart_odd,
  output logic         above_ready,
  output logic [111:0] above_word,

  input  logic         pixel_valid,
  input  logic         pixel_first,
  input  logic [1:0]   pixel_pair,
  input  logic [13:0]  pixel0,
  input  logic [13:0]  pixel1
);

  // ==========================================================================
  // Block packing and write
  // ==========================================================================

  // The block's last pair goes to the SRAM with the three held before it
  logic [83:0]  pack;
  logic         write_now;
  logic         write_pending;
  logic [7:0]   write_index;
  logic         write_odd;

  assign write_now = pixel_valid & (pixel_pair == 2'd3);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (pixel_valid && pixel_pair == 2'(i)) begin
        pack[28 * i +: 28] <= {pixel1, pixel0};
      end
    end
  end

  // The block stays in flight until the cycle after its write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
      write_index   <= 8'd0;
    end else begin
      write_pending <= write_now;
      if (pixel_valid && pixel_first && pixel_pair == 2'd0) begin
        write_index <= 8'd0;
      end else if (write_pending) begin
        write_index <= write_index + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Blocks between above-row read and write
  // ==========================================================================

  // Each block is written back to the SRAM that held its above row. The
  // queue keeps that SRAM for the two blocks that can be in flight.
  logic [1:0] flight_count;
  logic [1:0] flight_odd;
  logic       take_odd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_count <= 2'd0;
    end else begin
      flight_count <= flight_count + 2'(above_take) - 2'(write_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      flight_odd[0] <= flight_odd[1];
    end
    if (above_take) begin
      if (write_pending ? flight_count == 2'd2 : flight_count == 2'd1) begin
        flight_odd[1] <= take_odd;
      end else begin
        flight_odd[0] <= take_odd;
      end
    end
  end

  assign write_odd = flight_odd[0];

  // ==========================================================================
  // Above-row prefetch
  // ==========================================================================

  logic         read_odd;
  logic [7:0]   read_index;
  logic [1:0]   bank_valid;
  logic         in_flight;
  logic         word_valid;
  logic         word_odd;
  logic [111:0] word;
  logic         read_blocked;
  logic         issue;

  // Word 0 of a row may still be on its way to the SRAM from a short line
  // two rows back, so it waits until no block of that SRAM is in flight.
  assign read_blocked = (write_now & (write_odd == read_odd))
                      | ((read_index == 8'd0)
                         & (((flight_count != 2'd0) & (flight_odd[0] == read_odd))
                            | ((flight_count == 2'd2) & (flight_odd[1] == read_odd))));

  assign in_flight   = bank_valid[0] | bank_valid[1];
  assign issue       = (~word_valid | above_take) & ~in_flight & ~read_blocked & ~above_restart;
  assign above_ready = word_valid | in_flight;
  assign take_odd    = word_odd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_odd   <= 1'b0;
      read_index <= 8'd0;
      word_valid <= 1'b0;
    end else if (above_restart) begin
      read_odd   <= above_restart_odd;
      read_index <= 8'd0;
      word_valid <= 1'b0;
    end else begin
      if (issue) begin
        if (read_index == last_block) begin
          read_index <= 8'd0;
          read_odd   <= ~read_odd;
        end else begin
          read_index <= read_index + 8'd1;
        end
      end
      if (in_flight) begin
        word_valid <= 1'b1;
      end else if (above_take) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      word_odd <= bank_valid[1];
    end
  end

  // ==========================================================================
  // SRAMs and prefetch register
  // ==========================================================================

  logic [1:0]         bank_write;
  logic [1:0]         bank_read;
  logic [1:0][111:0]  bank_data;

  assign bank_write[0] = write_now & ~write_odd;
  assign bank_write[1] = write_now & write_odd;
  assign bank_read[0]  = issue & ~read_odd;
  assign bank_read[1]  = issue & read_odd;

  // The SRAM read in the previous cycle, one-hot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_valid <= 2'b00;
    end else begin
      bank_valid <= bank_read;
    end
  end

  csirx_line_ram u_line_ram0 (
    .clk          (clk),
    .enable       (bank_write[0] | bank_read[0]),
    .write_enable (bank_write[0]),
    .address      (bank_write[0] ? write_index : read_index),
    .write_data   ({pixel1, pixel0, pack}),
    .read_data    (bank_data[0])
  );

  csirx_line_ram u_line_ram1 (
    .clk          (clk),
    .enable       (bank_write[1] | bank_read[1]),
    .write_enable (bank_write[1]),
    .address      (bank_write[1] ? write_index : read_index),
    .write_data   ({pixel1, pixel0, pack}),
    .read_data    (bank_data[1])
  );

  // Prefetched word
  always_ff @(posedge clk) begin
    if (in_flight) begin
      word <= (bank_data[0] & {112{bank_valid[0]}}) | (bank_data[1] & {112{bank_valid[1]}});
    end
  end

  // The library's flops have an inverted output only, so the above word is
  // held inverted and drives the pins without inverters.
  logic [111:0] above_inverse;

  always_ff @(posedge clk) begin
    if (above_take) begin
      above_inverse <= ~word;
    end
  end

  assign above_word = ~above_inverse;

endmodule
