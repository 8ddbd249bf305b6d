`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD  = 7.2727;
  localparam real ADC_PHASE    = 0.37;      // adc_wclk delay behind core_clk, fraction of a period
  localparam real RING_PERIOD  = 40.0;
  localparam real SCAN_PERIOD  = 40.0;
  localparam real RESET_MIN_NS = 160.0;
  localparam int  STREAM_WORDS = 240;
  localparam int  TAIL_CYCLES  = 60;

  // PORTS
  reg          adc_wclk;
  reg          adc_rst_n;
  reg  [127:0] adc_data;
  reg          adc_valid;
  wire [63:0]  sym_data;
  wire [3:0]   sym_valid;
  wire         sym_frame_start;
  reg          ring_clk;
  reg          ring_rst_n;
  reg          ring_in_data;
  reg          ring_in_frame;
  wire         ring_out_data;
  wire         ring_out_frame;
  reg          core_clk;
  reg          core_rst_n;
  reg          scan_clk;
  reg          scan_en;
  reg          test_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  demod_top dut (
    .adc_wclk        (adc_wclk),
    .adc_rst_n       (adc_rst_n),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .sym_data        (sym_data),
    .sym_valid       (sym_valid),
    .sym_frame_start (sym_frame_start),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  integer errors = 0;

  task fail(input string message);
    begin
      errors = errors + 1;
      $display("RESET-X FAIL %.1f ns: %0s", $realtime, message);
      if (errors >= 8) begin
        $display("RESET-X FAIL stopping after %0d errors", errors);
        $finish;
      end
    end
  endtask

  // CLOCKS
  // Every clock runs from time zero, so that the registers meet their reset already toggling.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    adc_wclk = 1'b0;
    #(ADC_PHASE * CORE_PERIOD);
    forever #(CORE_PERIOD / 2.0) adc_wclk = !adc_wclk;
  end

  initial begin
    ring_clk = 1'b0;
    #(3.1);
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #(11.3);
    forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;
  end

  // CONTROL OUTPUTS
  // From the release on, every control output and every sym_data field whose valid bit is clear
  // must be known. A valid symbol must be known too, since it was written after the reset.
  reg     checking = 1'b0;
  integer words_seen = 0;
  integer frame_starts = 0;
  integer field;

  always @(sym_valid or sym_frame_start or ring_out_data or ring_out_frame or scan_out) begin
    if (checking && ^{sym_valid, sym_frame_start, ring_out_data, ring_out_frame, scan_out} === 1'bx)
      fail($sformatf("control output unknown: sym_valid %b sym_frame_start %b ring_out %b/%b scan_out %b",
                     sym_valid, sym_frame_start, ring_out_frame, ring_out_data, scan_out));
  end

  always @(negedge core_clk) begin
    if (checking) begin
      if (^{sym_valid, sym_frame_start, ring_out_data, ring_out_frame, scan_out} === 1'bx)
        fail($sformatf("control output unknown at a core_clk falling edge: sym_valid %b sym_frame_start %b",
                       sym_valid, sym_frame_start));
      for (field = 0; field < 4; field = field + 1) begin
        if (sym_valid[field] === 1'b0 && sym_data[16*field +: 16] !== 16'h0000)
          fail($sformatf("sym_data[%0d +: 16] is %h with its valid bit clear", 16 * field, sym_data[16*field +: 16]));
        if (sym_valid[field] === 1'b1 && ^sym_data[16*field +: 16] === 1'bx)
          fail($sformatf("sym_data[%0d +: 16] is %h with its valid bit set", 16 * field, sym_data[16*field +: 16]));
      end
      if (sym_valid !== 4'b0000) words_seen = words_seen + 1;
      if (sym_frame_start === 1'b1) frame_starts = frame_starts + 1;
    end
  end

  // RING READ
  reg [39:0] returned;
  integer    returned_bits;

  always @(negedge ring_clk) begin
    if (checking && ring_out_frame === 1'b1) begin
      if (returned_bits < 40) returned[returned_bits] = ring_out_data;
      returned_bits = returned_bits + 1;
    end
  end

  task ring_read(input [2:0] node, input [7:0] address, input [15:0] expected);
    reg [39:0] packet;
    integer    position;
    integer    limit;
    begin
      packet = 40'd0;
      packet[2:0] = node;
      packet[11:4] = address;
      returned = 40'd0;
      returned_bits = 0;
      @(negedge ring_clk);
      for (position = 0; position < 40; position = position + 1) begin
        ring_in_frame = 1'b1;
        ring_in_data = packet[position];
        @(negedge ring_clk);
      end
      ring_in_frame = 1'b0;
      ring_in_data = 1'b0;
      limit = 0;
      while (returned_bits < 40 && limit < 100) begin
        @(negedge ring_clk);
        limit = limit + 1;
      end
      repeat (2) @(negedge ring_clk);
      if (returned_bits != 40 || returned[36] !== 1'b1 || returned[37] !== 1'b0 || returned[35:20] !== expected)
        fail($sformatf("read of node %0d address %h: %0d bits %h, expected done with %h", node, address,
                       returned_bits, returned, expected));
    end
  endtask

  // ADC STREAM
  reg [131:0] adc_lines [0:STREAM_WORDS-1];
  integer     line;

  initial begin
    // POWER-UP
    // Everything but the test pins is unknown until the resets are asserted.
    adc_rst_n = 1'bx;
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;
    adc_data = {128{1'bx}};
    adc_valid = 1'bx;
    ring_in_data = 1'bx;
    ring_in_frame = 1'bx;
    scan_in = 8'bx;
    scan_en = 1'b0;
    test_mode = 1'b0;
    $readmemh("tests/cases/workload_8psk/adc.hex", adc_lines, 0, STREAM_WORDS - 1);
    if (^adc_lines[STREAM_WORDS - 1] === 1'bx) begin
      $display("RESET-X FAIL cannot read tests/cases/workload_8psk/adc.hex");
      $finish;
    end

    // ALL RESETS AT THEIR MINIMUM LENGTH
    #(57.3);
    adc_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    adc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    adc_valid = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
    if (^{sym_valid, sym_frame_start, ring_out_data, ring_out_frame, scan_out} === 1'bx)
      fail("control output unknown at the release");

    // RING READ AND TRAFFIC TOGETHER
    repeat (4) @(negedge ring_clk);
    fork
      begin
        ring_read(3'd4, 8'h00, 16'h0003);
      end
      begin
        for (line = 0; line < STREAM_WORDS; line = line + 1) begin
          @(negedge adc_wclk);
          adc_valid = adc_lines[line][128];
          adc_data = adc_lines[line][127:0];
        end
        @(negedge adc_wclk);
        adc_valid = 1'b0;
        adc_data = {128{1'bx}};
      end
    join
    repeat (TAIL_CYCLES) @(negedge core_clk);

    if (frame_starts == 0)
      fail($sformatf("no frame start in %0d ADC words, so the stream did not reach sym_*", STREAM_WORDS));
    $display("reset-x: %0d words with sym_valid set, %0d frame starts, %0d errors", words_seen, frame_starts,
             errors);
    if (errors == 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL %0d errors", errors);
    $finish;
  end

endmodule
