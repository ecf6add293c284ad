// ----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state reset and idle check of the top RTL
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;
  import csirx_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime TRIO_PERIOD = 2.333;
  localparam realtime APB_PERIOD  = 5.0;

  // Edges seen with a reset low before that domain's outputs are judged
  localparam int RESET_EDGES = 8;

  localparam realtime WATCHDOG_NS = 20000.0;

  logic core_clk = 1'b0;
  logic pclk     = 1'b0;
  logic tw0_clk  = 1'b0;
  logic tw1_clk  = 1'b0;
  logic tw2_clk  = 1'b0;

  // The trio clocks start at different phases, as asynchronous clocks would
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial forever #(APB_PERIOD / 2) pclk = ~pclk;
  initial begin #0.31; forever #(TRIO_PERIOD / 2) tw0_clk = ~tw0_clk; end
  initial begin #0.77; forever #(TRIO_PERIOD / 2) tw1_clk = ~tw1_clk; end
  initial begin #1.42; forever #(TRIO_PERIOD / 2) tw2_clk = ~tw2_clk; end

  logic core_rst_n = 1'b0;
  logic tw0_rst_n  = 1'b0;
  logic tw1_rst_n  = 1'b0;
  logic tw2_rst_n  = 1'b0;
  logic presetn    = 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [31:0] ppi0_data;
  logic [31:0] ppi1_data;
  logic [31:0] ppi2_data;
  logic        ppi0_valid;
  logic        ppi1_valid;
  logic        ppi2_valid;

  logic [27:0] px0_data;
  logic [27:0] px1_data;
  logic [27:0] px2_data;
  logic [27:0] px3_data;
  logic [3:0]  px_valid;
  logic [3:0]  px_fs;
  logic [3:0]  px_fe;
  logic [3:0]  px_ls;
  logic [3:0]  px_le;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;
  logic [31:0] apb_pwdata  = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic [15:0] scan_out;

  csirx dut (
    .tw0_clk     (tw0_clk),
    .tw0_rst_n   (tw0_rst_n),
    .ppi0_data   (ppi0_data),
    .ppi0_valid  (ppi0_valid),
    .tw1_clk     (tw1_clk),
    .tw1_rst_n   (tw1_rst_n),
    .ppi1_data   (ppi1_data),
    .ppi1_valid  (ppi1_valid),
    .tw2_clk     (tw2_clk),
    .tw2_rst_n   (tw2_rst_n),
    .ppi2_data   (ppi2_data),
    .ppi2_valid  (ppi2_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .px0_data    (px0_data),
    .px0_valid   (px_valid[0]),
    .px0_fs      (px_fs[0]),
    .px0_fe      (px_fe[0]),
    .px0_ls      (px_ls[0]),
    .px0_le      (px_le[0]),
    .px1_data    (px1_data),
    .px1_valid   (px_valid[1]),
    .px1_fs      (px_fs[1]),
    .px1_fe      (px_fe[1]),
    .px1_ls      (px_ls[1]),
    .px1_le      (px_le[1]),
    .px2_data    (px2_data),
    .px2_valid   (px_valid[2]),
    .px2_fs      (px_fs[2]),
    .px2_fe      (px_fe[2]),
    .px2_ls      (px_ls[2]),
    .px2_le      (px_le[2]),
    .px3_data    (px3_data),
    .px3_valid   (px_valid[3]),
    .px3_fs      (px_fs[3]),
    .px3_fe      (px_fe[3]),
    .px3_ls      (px_ls[3]),
    .px3_le      (px_le[3]),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  xcheck_trio u_trio0 (.clk (tw0_clk), .ppi_data (ppi0_data), .ppi_valid (ppi0_valid));
  xcheck_trio u_trio1 (.clk (tw1_clk), .ppi_data (ppi1_data), .ppi_valid (ppi1_valid));
  xcheck_trio u_trio2 (.clk (tw2_clk), .ppi_data (ppi2_data), .ppi_valid (ppi2_valid));

  // ==========================================================================
  // Unknown-value monitors
  // ==========================================================================
  // Control outputs fail on any X or Z. The data outputs fail only where
  // the specification defines them, which is a pixel pair with its valid,
  // every stream during a core reset, and read data at the end of a read.
  // Elsewhere their unknown samples are counted and reported.
  localparam int SIGNALS  = 29;
  localparam int CONTROLS = 24;
  localparam int SCAN_OUT = 20;
  localparam int PREADY   = 21;
  localparam int PSLVERR  = 22;
  localparam int IRQ      = 23;
  localparam int PX_DATA  = 24;
  localparam int PRDATA   = 28;

  string   name[SIGNALS];
  int      failures[SIGNALS];
  int      unknown[SIGNALS];
  realtime first_failure[SIGNALS];
  int      samples_core;
  int      samples_apb;

  int core_reset_edges = 0;
  int apb_reset_edges  = 0;
  bit core_judged      = 1'b0;
  bit apb_judged       = 1'b0;

  initial begin
    for (int stream = 0; stream < 4; stream++) begin
      name[stream]           = $sformatf("px%0d_valid", stream);
      name[4 + stream]       = $sformatf("px%0d_fs", stream);
      name[8 + stream]       = $sformatf("px%0d_fe", stream);
      name[12 + stream]      = $sformatf("px%0d_ls", stream);
      name[16 + stream]      = $sformatf("px%0d_le", stream);
      name[PX_DATA + stream] = $sformatf("px%0d_data", stream);
    end
    name[SCAN_OUT] = "scan_out";
    name[PREADY]   = "apb_pready";
    name[PSLVERR]  = "apb_pslverr";
    name[IRQ]      = "irq";
    name[PRDATA]   = "apb_prdata";
    for (int index = 0; index < SIGNALS; index++) begin
      failures[index] = 0;
      unknown[index]  = 0;
    end
    samples_core = 0;
    samples_apb  = 0;
  end

  task automatic record_failure(input int index);
    if (failures[index] == 0)
      first_failure[index] = $realtime;
    failures[index]++;
  endtask

  task automatic judge(input int index, input logic [31:0] value, input bit defined);
    if ($isunknown(value)) begin
      unknown[index]++;
      if (defined)
        record_failure(index);
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_reset_edges++;
    if (core_reset_edges >= RESET_EDGES)
      core_judged = 1'b1;
  end

  always @(posedge pclk) begin
    if (!presetn)
      apb_reset_edges++;
    if (apb_reset_edges >= RESET_EDGES)
      apb_judged = 1'b1;
  end

  // Outputs are sampled at the falling edge, half a cycle after they moved
  always @(negedge core_clk) begin
    logic [3:0][27:0] data;
    data = {px3_data, px2_data, px1_data, px0_data};
    if (core_judged) begin
      samples_core++;
      for (int stream = 0; stream < 4; stream++) begin
        judge(stream,      px_valid[stream], 1'b1);
        judge(4 + stream,  px_fs[stream],    1'b1);
        judge(8 + stream,  px_fe[stream],    1'b1);
        judge(12 + stream, px_ls[stream],    1'b1);
        judge(16 + stream, px_le[stream],    1'b1);
        judge(PX_DATA + stream, data[stream], px_valid[stream] !== 1'b0 || !core_rst_n);
      end
      judge(SCAN_OUT, scan_out, 1'b1);
    end
  end

  always @(negedge pclk) begin
    if (apb_judged) begin
      samples_apb++;
      judge(PREADY,  apb_pready,  1'b1);
      judge(PSLVERR, apb_pslverr, 1'b1);
      judge(IRQ,     irq,         1'b1);
      judge(PRDATA,  apb_prdata,  1'b0);
    end
  end

  // ==========================================================================
  // Stream activity
  // ==========================================================================
  int pairs[4];
  int frame_starts[4];
  int frame_ends[4];

  initial begin
    for (int stream = 0; stream < 4; stream++) begin
      pairs[stream]        = 0;
      frame_starts[stream] = 0;
      frame_ends[stream]   = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (px_valid[stream] === 1'b1)
        pairs[stream]++;
      if (px_fs[stream] === 1'b1)
        frame_starts[stream]++;
      if (px_fe[stream] === 1'b1)
        frame_ends[stream]++;
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================
  int bench_errors = 0;
  int reads        = 0;

  // Read data is taken at the edge that ends the access, before that edge's
  // register updates, as a master would sample it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (!write) begin
      reads++;
      if ($isunknown(rdata))
        record_failure(PRDATA);
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, wdata, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    apb_transfer(1'b0, address, 32'd0, rdata);
  endtask

  task automatic read_every_register();
    logic [31:0] value;
    apb_read(REG_ID, value);
    apb_read(REG_CTRL, value);
    apb_read(REG_FORMAT, value);
    apb_read(REG_STATUS, value);
    apb_read(REG_IRQ_STATUS, value);
    apb_read(REG_IRQ_ENABLE, value);
    for (int index = 0; index < COUNTERS; index++)
      apb_read(counter_address(index), value);
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================
  localparam logic [5:0]  DT_COMPRESSED = 6'h30;
  localparam int          LINE_BYTES    = 256;

  // Six 16-bit words a trio, sent as three PPI words with the earlier word low
  task automatic push_header(input logic [5:0] data_type, input logic [15:0] word_count);
    logic [15:0] h0;
    logic [15:0] h1;
    logic [15:0] h2;
    h0 = {6'd0, 4'd0, data_type};
    h1 = word_count;
    h2 = header_crc(h0, h1);
    u_trio0.push({h1, h0});
    u_trio1.push({h1, h0});
    u_trio2.push({h1, h0});
    u_trio0.push({h0, h2});
    u_trio1.push({h0, h2});
    u_trio2.push({h0, h2});
    u_trio0.push({h2, h1});
    u_trio1.push({h2, h1});
    u_trio2.push({h2, h1});
  endtask

  task automatic push_idle(input int count);
    u_trio0.push_idle(count);
    u_trio1.push_idle(count);
    u_trio2.push_idle(count);
  endtask

  // A compressed line whose payload is all zero: every slice gets one block
  // of predictor 0 and width 0, so its eight pixels are predictions alone.
  // The payload words, CRC word and filler up to a multiple of six words
  // are dealt round the trios.
  localparam int LINE_WORDS = (LINE_BYTES / 2 + 1 + 5) / 6 * 6;

  logic [15:0] line_words[LINE_WORDS];

  task automatic push_line();
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < LINE_BYTES; index++)
      crc = crc16_byte(crc, 8'h00);
    for (int index = 0; index < LINE_WORDS; index++)
      line_words[index] = 16'h0000;
    line_words[LINE_BYTES / 2] = crc;

    push_header(DT_COMPRESSED, 16'(LINE_BYTES));
    for (int index = 0; index < LINE_WORDS; index += 6) begin
      u_trio0.push({line_words[index + 3], line_words[index]});
      u_trio1.push({line_words[index + 4], line_words[index + 1]});
      u_trio2.push({line_words[index + 5], line_words[index + 2]});
    end
  endtask

  task automatic wait_trios();
    while (!u_trio0.empty() || !u_trio1.empty() || !u_trio2.empty())
      @(posedge core_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] value;
    int          polls;

    // Reset on every domain, released one domain at a time
    #200;
    tw0_rst_n = 1'b1;
    #7;
    tw1_rst_n = 1'b1;
    #7;
    tw2_rst_n = 1'b1;
    #11;
    core_rst_n = 1'b1;
    #13;
    presetn = 1'b1;

    // Idle, then every register once at its reset value
    #300;
    read_every_register();

    // One frame of one compressed line, 8 pixels a slice at 12 bits
    apb_write(REG_IRQ_ENABLE, 32'h0000_03FF);
    apb_write(REG_FORMAT, 32'h0000_0130);
    apb_write(REG_CTRL, 32'h0000_0001);
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 100);
    if (value[0] !== 1'b1) begin
      $display("XCHECK bench: configuration not taken after %0d reads", polls);
      bench_errors++;
    end

    push_header(DT_FRAME_START, 16'd1);
    push_idle(4);
    push_line();
    push_idle(4);
    push_header(DT_FRAME_END, 16'd1);
    push_idle(4);
    wait_trios();

    // Idle while the tiles drain and the events cross to pclk
    #2000;
    read_every_register();
    apb_read(REG_CNT_LINE, value);
    if (value !== 32'd1) begin
      $display("XCHECK bench: CNT_LINE reads %h, not 1", value);
      bench_errors++;
    end
    #200;
    conclude();
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK bench: watchdog at %0t", $time);
    bench_errors++;
    conclude();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  task automatic conclude();
    int failed;
    failed = 0;
    $display("XCHECK samples: %0d core_clk, %0d pclk, %0d reads", samples_core, samples_apb, reads);
    $display("%-12s %-8s %8s %8s  %s", "output", "kind", "unknown", "failed", "first failure");
    for (int index = 0; index < SIGNALS; index++) begin
      if (failures[index] > 0)
        $display("%-12s %-8s %8d %8d  %0.1f ns", name[index], index < CONTROLS ? "control" : "data",
                 unknown[index], failures[index], first_failure[index]);
      else
        $display("%-12s %-8s %8d %8d  -", name[index], index < CONTROLS ? "control" : "data",
                 unknown[index], failures[index]);
      if (failures[index] > 0)
        failed++;
    end
    for (int stream = 0; stream < 4; stream++) begin
      $display("XCHECK stream %0d: %0d frame starts, %0d pairs, %0d frame ends", stream,
               frame_starts[stream], pairs[stream], frame_ends[stream]);
      if (frame_starts[stream] != 1 || pairs[stream] != 4 || frame_ends[stream] != 1) begin
        $display("XCHECK bench: stream %0d did not carry the frame", stream);
        bench_errors++;
      end
    end
    if (failed == 0 && bench_errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d outputs unknown, %0d bench errors", failed, bench_errors);
    $finish;
  endtask

endmodule
