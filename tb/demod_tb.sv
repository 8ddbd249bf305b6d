`timescale 1ns/1ps

module demod_tb;
  import demod_pkg::*;

  // CHECK FLAVOURS
  localparam int CHECK_CLOSED = 0;   // hard decisions against tx.hex after lock
  localparam int CHECK_OPEN   = 1;   // exact stream against sym.hex

  // ADC SOURCES
  localparam int ADC_IDLE   = 0;
  localparam int ADC_RANDOM = 1;
  localparam int ADC_CASE   = 2;
  localparam int ADC_CONSTANT = 3;   // one sample value in every word, for the synthetic runs
  localparam int ADC_TONE_STEP = 4;  // the constant, then a tone from one sample on

  // RING EXPECTATIONS
  localparam int RING_DONE       = 0;
  localparam int RING_NOT_READY  = 1;
  localparam int RING_PASS       = 2;   // unaddressed, returns unchanged
  localparam int RING_DONE_OR_NR = 3;
  localparam int RING_LOST       = 4;   // dropped whole, nothing returns
  localparam int RING_MAY_LOSE   = 5;   // cut by a ring reset, anything but a hang

  // RING OUTCOMES
  localparam int OUT_NONE      = 0;
  localparam int OUT_DONE      = 1;
  localparam int OUT_NOT_READY = 2;
  localparam int OUT_PASS      = 3;
  localparam int OUT_PARTIAL   = 4;

  // TOP REGISTERS
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_SOFT_SCALE  = 8'h02;
  localparam logic [7:0] REG_REF_AMP     = 8'h03;
  localparam logic [7:0] REG_DELAY       = 8'h04;
  localparam logic [7:0] REG_TIM_GAIN    = 8'h05;
  localparam logic [7:0] REG_CAR_GAIN    = 8'h06;
  localparam logic [7:0] REG_LMS_STEP    = 8'h07;
  localparam logic [7:0] REG_CAR_FREQ_LO = 8'h08;
  localparam logic [7:0] REG_CAR_FREQ_HI = 8'h09;
  localparam logic [7:0] REG_SYNC_THRESH = 8'h0A;
  localparam logic [7:0] REG_STATUS      = 8'h20;
  localparam logic [7:0] REG_TIM_INTEG   = 8'h21;
  localparam logic [7:0] REG_GROUPS      = 8'h22;
  localparam logic [7:0] REG_TAP         = 8'h30;

  // LANE REGISTERS
  localparam logic [7:0] LANE_ID         = 8'h00;
  localparam logic [7:0] LANE_STATUS     = 8'h01;
  localparam logic [7:0] LANE_ERR_TIMING = 8'h02;
  localparam logic [7:0] LANE_ERR_PHASE  = 8'h03;
  localparam logic [7:0] LANE_TAP        = 8'h10;

  // DEFAULTS FROM THE REGISTER TABLE
  localparam logic [15:0] DEFAULT_REF_AMP     = 16'd288;
  localparam logic [15:0] DEFAULT_TIM_GAIN    = 16'h00B4;
  localparam logic [15:0] DEFAULT_CAR_GAIN    = 16'h00D4;
  localparam logic [15:0] DEFAULT_LMS_STEP    = 16'd10;
  localparam logic [15:0] DEFAULT_SYNC_THRESH = 16'd28;
  localparam logic [31:0] DEFAULT_SYNC_I      = 32'h14ECC070;
  localparam logic [31:0] DEFAULT_SYNC_Q      = 32'hB4CCBEC7;
  localparam logic [31:0] DEFAULT_SYNC_X      = 32'hAEB5C680;

  localparam real RESET_MIN_NS = 160.0;
  // ring_clk is 40 ns and slips slowly against core_clk, so that resets meet every phase of the two
  localparam real RING_PERIOD  = 40.0124;
  localparam real SCAN_PERIOD  = 40.0;
  localparam int  RING_GAP     = 8;

  // RUN SETTINGS
  string test_name;
  string case_arg;
  int    seed;
  real   period_ns;
  real   adc_phase;       // adc_wclk delay behind core_clk, fraction of a period
  int    adc_lines_used;  // 0 streams the whole case
  bit    settings_ready = 0;

  // PORTS
  logic         core_clk;
  logic         adc_wclk;
  logic         ring_clk;
  logic         scan_clk;
  logic         adc_rst_n;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [127:0] adc_data;
  logic         adc_valid;
  logic [63:0]  sym_data;
  logic [3:0]   sym_valid;
  logic         sym_frame_start;
  logic         ring_in_data;
  logic         ring_in_frame;
  logic         ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Outside test mode no chain may shift, which the flow's false paths through the scan inputs rely on
  a_scan_en_functional: assert property (@(posedge core_clk) !test_mode |-> !scan_en);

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

  // ERRORS AND THE END OF A RUN
  int errors = 0;
  int max_errors;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %.1f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%.1f ns] %s", $realtime, message);
  endfunction

  // CLOCKS
  // Edges are placed at absolute times so that core_clk and adc_wclk keep their phase.
  bit  core_clock_on;
  int  core_cycle = 0;
  int  ring_cycle = 0;

  initial begin
    core_clk = 1'b0;
    core_clock_on = 1'b1;
    wait (settings_ready);
    for (longint edge_index = 1; ; edge_index++) begin
      #(edge_index * period_ns / 2.0 - $realtime);
      core_clk = core_clock_on ? !core_clk : 1'b0;
    end
  end

  initial begin
    adc_wclk = 1'b0;
    wait (settings_ready);
    for (longint edge_index = 1; ; edge_index++) begin
      #((adc_phase + edge_index / 2.0) * period_ns - $realtime);
      adc_wclk = !adc_wclk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (settings_ready);
    #(3.1 + 0.37 * (seed % 7));
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    wait (settings_ready);
    #(11.3);
    forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Scan inputs toggle to show that they do nothing outside test mode.
  always @(negedge scan_clk) scan_in <= 8'($urandom());

  // CASE DATA
  logic [131:0] hex_lines[$];
  logic [128:0] adc_words[$];
  logic [27:0]  reg_writes[$];
  logic [2:0]   tx_symbols[$];
  int           frame_index[$];
  logic [16:0]  expected_symbols[$];
  int           params[$];
  string        case_name;
  int           case_mode;       // 0 8PSK, 1 OQPSK
  int           lock_symbols;
  int           case_delay = 0;      // symbol delay D in groups after regs.hex
  int           case_pace = 1;       // cycles from one ADC word to the next
  bit           case_timing_on;
  logic [43:0]  end_checks[$];       // node, address, value and mask read once the stream has drained
  bit           case_is_open = 0;
  bit           case_correlator_on;
  int           segment_line[$];   // first adc.hex line of each segment
  int           segment_tx[$];     // first tx.hex index of each segment
  int           segment_check[$];  // tx.hex index from which the segment must be right
  int           tx_low = 0;            // tx.hex range of the segment being checked
  int           tx_high = 0;

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // Reads one hex value a line into hex_lines and fails on any line it cannot parse.
  function automatic int read_hex(string path, int digits);
    int          fd;
    string       line;
    int          line_number = 0;
    bit          blank_seen = 0;
    logic [131:0] value;
    hex_lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    while ($fgets(line, fd) > 0) begin
      line_number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) == 8'h0A || line.getc(line.len() - 1) == 8'h0D))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0) begin
        blank_seen = 1'b1;
        continue;
      end
      if (blank_seen || line.len() != digits) begin
        fail($sformatf("%s line %0d: expected %0d hex digits, read \"%s\"", path, line_number, digits, line));
        $fclose(fd);
        return -1;
      end
      for (int position = 0; position < digits; position++) begin
        if (!is_hex_digit(line.getc(position))) begin
          fail($sformatf("%s line %0d: not hex: \"%s\"", path, line_number, line));
          $fclose(fd);
          return -1;
        end
      end
      value = '0;
      void'($sscanf(line, "%h", value));
      hex_lines.push_back(value);
    end
    $fclose(fd);
    return hex_lines.size();
  endfunction

  function automatic bit load_case(string name);
    string directory;
    int    count;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    adc_words.delete();
    reg_writes.delete();
    tx_symbols.delete();
    frame_index.delete();
    expected_symbols.delete();
    params.delete();

    if (read_hex({directory, "params.hex"}, 8) < 7) begin
      fail($sformatf("%s: params.hex needs at least 7 lines", name));
      return 0;
    end
    foreach (hex_lines[i]) params.push_back(int'(hex_lines[i][31:0]));

    count = read_hex({directory, "adc.hex"}, 33);
    if (count < 0) return 0;
    foreach (hex_lines[i]) begin
      if (hex_lines[i][131:129] != 0) begin
        fail($sformatf("%s adc.hex line %0d: valid digit is not 0 or 1", name, i + 1));
        return 0;
      end
      adc_words.push_back(hex_lines[i][128:0]);
    end

    count = read_hex({directory, "regs.hex"}, 7);
    if (count < 0) return 0;
    foreach (hex_lines[i]) begin
      if (hex_lines[i][27:24] > 4) begin
        fail($sformatf("%s regs.hex line %0d: node %0d does not exist", name, i + 1, hex_lines[i][27:24]));
        return 0;
      end
      reg_writes.push_back(hex_lines[i][27:0]);
    end

    end_checks.delete();
    begin
      int fd;
      fd = $fopen({directory, "regs_end.hex"}, "r");
      if (fd != 0) begin
        $fclose(fd);
        count = read_hex({directory, "regs_end.hex"}, 11);
        if (count < 0) return 0;
        foreach (hex_lines[i]) begin
          if (hex_lines[i][43:40] > 4) begin
            fail($sformatf("%s regs_end.hex line %0d: node %0d does not exist", name, i + 1, hex_lines[i][43:40]));
            return 0;
          end
          end_checks.push_back(hex_lines[i][43:0]);
        end
      end
    end

    count = read_hex({directory, "tx.hex"}, 1);
    if (count < 0) return 0;
    foreach (hex_lines[i]) tx_symbols.push_back(hex_lines[i][2:0]);

    count = read_hex({directory, "frames.hex"}, 8);
    if (count < 0) return 0;
    foreach (hex_lines[i]) frame_index.push_back(int'(hex_lines[i][31:0]));

    case_mode = params[4];
    lock_symbols = params[5];
    case_is_open = params[3] > 0;
    case_pace = params.size() > 7 && params[7] > 1 ? params[7] : 1;
    if (case_is_open && end_checks.size() == 0) begin
      fail($sformatf("%s: a bit-exact case needs regs_end.hex", name));
      return 0;
    end
    if (case_is_open) begin
      count = read_hex({directory, "sym.hex"}, 5);
      if (count < 0) return 0;
      foreach (hex_lines[i]) begin
        if (hex_lines[i][19:17] != 0) begin
          fail($sformatf("%s sym.hex line %0d: frame flag is not 0 or 1", name, i + 1));
          return 0;
        end
        expected_symbols.push_back(hex_lines[i][16:0]);
      end
    end

    // Counts in params.hex must agree with the files
    if (adc_words.size() != params[0] || tx_symbols.size() != params[1] ||
        frame_index.size() != params[2] || expected_symbols.size() != params[3]) begin
      fail($sformatf("%s: params.hex counts %0d %0d %0d %0d, files hold %0d %0d %0d %0d", name,
                     params[0], params[1], params[2], params[3], adc_words.size(), tx_symbols.size(),
                     frame_index.size(), expected_symbols.size()));
      return 0;
    end
    if (case_mode != 0 && case_mode != 1) begin
      fail($sformatf("%s: mode %0d is neither 8PSK nor OQPSK", name, case_mode));
      return 0;
    end
    foreach (tx_symbols[i]) begin
      if (case_mode == 1 && tx_symbols[i] > 3) begin
        fail($sformatf("%s tx.hex line %0d: %0d is not an OQPSK symbol", name, i + 1, tx_symbols[i]));
        return 0;
      end
    end
    for (int i = 1; i < frame_index.size(); i++) begin
      if (frame_index[i] <= frame_index[i - 1] || frame_index[i] >= tx_symbols.size()) begin
        fail($sformatf("%s frames.hex line %0d: %0d is out of order or range", name, i + 1, frame_index[i]));
        return 0;
      end
    end

    // Cases of several segments list them in segments.hex, the others are one segment.
    segment_line.delete();
    segment_tx.delete();
    segment_check.delete();
    begin
      int fd;
      fd = $fopen({directory, "segments.hex"}, "r");
      if (fd != 0) begin
        $fclose(fd);
        if (read_hex({directory, "segments.hex"}, 8) < 3 || hex_lines.size() % 3 != 0) begin
          fail($sformatf("%s: segments.hex needs three lines a segment", name));
          return 0;
        end
        for (int i = 0; i < hex_lines.size(); i += 3) begin
          segment_line.push_back(int'(hex_lines[i][31:0]));
          segment_tx.push_back(int'(hex_lines[i + 1][31:0]));
          segment_check.push_back(int'(hex_lines[i + 2][31:0]));
        end
      end else begin
        segment_line.push_back(0);
        segment_tx.push_back(0);
        segment_check.push_back(lock_symbols);
      end
    end
    segment_line.push_back(adc_words.size());
    segment_tx.push_back(tx_symbols.size());
    for (int i = 0; i + 1 < segment_line.size(); i++) begin
      if (segment_line[i + 1] <= segment_line[i] || segment_tx[i + 1] <= segment_tx[i] ||
          segment_check[i] < segment_tx[i] || segment_check[i] >= segment_tx[i + 1]) begin
        fail($sformatf("%s: segment %0d is out of order or range", name, i));
        return 0;
      end
    end

    case_delay = 16;
    case_correlator_on = 1'b1;
    case_timing_on = 1'b1;
    foreach (reg_writes[i]) begin
      if (reg_writes[i][27:24] == 0 && reg_writes[i][23:16] == REG_CTRL) begin
        case_correlator_on = reg_writes[i][4];
        case_timing_on = reg_writes[i][1];
      end
      if (reg_writes[i][27:24] == 0 && reg_writes[i][23:16] == REG_DELAY)
        case_delay = reg_writes[i][7:0] == 0 ? 1 : int'(reg_writes[i][7:0]);
    end
    note($sformatf("case %s: %0d ADC words, one every %0d cycles, %0d ring writes, %0d symbols, %0d frames, %0d expected symbols, %s, lock after %0d, offset %0d Hz, %0d segment(s)",
                   name, adc_words.size(), case_pace, reg_writes.size(), tx_symbols.size(), frame_index.size(),
                   expected_symbols.size(), case_mode ? "OQPSK" : "8PSK", lock_symbols, params[6],
                   segment_check.size()));
    tx_low = 0;
    tx_high = tx_symbols.size();
    return 1;
  endfunction

  // ADC DRIVER
  int  adc_source;
  int  adc_next_line = 0;
  int  adc_last_line = 0;      // one past the last line to stream
  bit  adc_case_done = 0;
  int  adc_words_sent = 0;     // valid words sent in the current stream
  int  adc_junk_edges = 0;     // random valid words ahead of the case stream
  int  adc_pause = 0;          // idle words left before the next case line
  logic [127:0] adc_constant;
  real adc_rotation = 0.0;       // extra carrier phase in degrees, applied from adc_rotate_line on
  int  adc_rotate_line;

  function automatic logic [7:0] saturate_byte(real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return 8'(rounded);
  endfunction

  function automatic logic [127:0] rotate_word(logic [127:0] word, real degrees);
    logic [127:0] rotated;
    real cosine;
    real sine;
    real sample_i;
    real sample_q;
    cosine = $cos(degrees * 3.14159265358979 / 180.0);
    sine = $sin(degrees * 3.14159265358979 / 180.0);
    for (int j = 0; j < 8; j++) begin
      sample_i = $itor($signed(word[16*j +: 8]));
      sample_q = $itor($signed(word[16*j + 8 +: 8]));
      rotated[16*j +: 8] = saturate_byte(sample_i * cosine - sample_q * sine);
      rotated[16*j + 8 +: 8] = saturate_byte(sample_i * sine + sample_q * cosine);
    end
    return rotated;
  endfunction

  // After a reset the timing NCO starts at P = 1.0 on the stream's first sample, so the on-time point of
  // symbol m lies at sample 1.0 + 2.2m. The tone alternates its symbols on I and Q with each peak a
  // quarter symbol ahead of the on-time point, so that every lane's Gardner error has the same sign.
  localparam real TONE_AMPLITUDE = 90.0;
  localparam real TONE_LEAD      = 0.55;   // samples
  int tone_first_sample = 0;

  function automatic logic [127:0] tone_step_word(int word_index);
    logic [127:0] word;
    int           sample;
    real          value;
    word = adc_constant;
    for (int j = 0; j < 8; j++) begin
      sample = 8 * word_index + j;
      if (sample >= tone_first_sample) begin
        value = TONE_AMPLITUDE * $cos(3.14159265358979 * (sample - 1.0 + TONE_LEAD) / 2.2);
        word[16*j +: 16] = {saturate_byte(value), saturate_byte(value)};
      end
    end
    return word;
  endfunction

  // Each word arrives 3.3 ns after a rising edge, the port's largest input delay, and is taken on the next one
  localparam real ADC_INPUT_DELAY_NS = 3.3;

  always @(posedge adc_wclk) begin
    logic [128:0] word;
    #(ADC_INPUT_DELAY_NS);
    case (adc_source)
      ADC_CASE: begin
        if (adc_junk_edges > 0) begin
          adc_valid <= 1'b1;
          adc_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
          adc_junk_edges <= adc_junk_edges - 1;
        end else if (adc_pause > 0) begin
          adc_valid <= 1'b0;
          adc_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
          adc_pause <= adc_pause - 1;
        end else if (adc_next_line < adc_last_line) begin
          word = adc_words[adc_next_line];
          adc_pause <= case_pace - 1;
          if (adc_rotate_line >= 0 && adc_next_line >= adc_rotate_line)
            word[127:0] = rotate_word(word[127:0], adc_rotation);
          adc_valid <= word[128];
          adc_data <= word[127:0];
          adc_words_sent <= adc_words_sent + int'(word[128]);
          adc_next_line <= adc_next_line + 1;
        end else begin
          adc_valid <= 1'b0;
          adc_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
          adc_case_done <= 1'b1;
        end
      end
      ADC_CONSTANT: begin
        adc_valid <= 1'b1;
        adc_data <= adc_rotate_line >= 0 && adc_words_sent >= adc_rotate_line ?
                    rotate_word(adc_constant, adc_rotation) : adc_constant;
        adc_words_sent <= adc_words_sent + 1;
      end
      ADC_TONE_STEP: begin
        adc_valid <= 1'b1;
        adc_data <= tone_step_word(adc_words_sent);
        adc_words_sent <= adc_words_sent + 1;
      end
      ADC_RANDOM: begin
        adc_valid <= 1'($urandom());
        adc_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      default: begin
        adc_valid <= 1'b0;
        adc_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    endcase
  end

  // Starts the case stream between two adc_wclk edges, junk valid words first.
  task automatic start_stream(int first, int last, int junk);
    @(posedge adc_wclk);
    #(period_ns / 4.0);
    adc_next_line = first;
    adc_last_line = last;
    adc_case_done = 1'b0;
    adc_words_sent = 0;
    adc_junk_edges = junk;
    adc_pause = 0;
    adc_source = ADC_CASE;
  endtask

  // Starts the case stream from an ADC reset of at least its minimum length, released after the falling edge
  // of a word-clock cycle. The synchronised copy holds the write side for the next two rising edges, so two junk
  // words go first and the first case line is taken on the third edge, the first after the reset ends.
  task automatic start_stream_after_adc_reset(int first, int last);
    @(posedge adc_wclk);
    #(period_ns * 0.3);
    assert_resets(1'b1, 1'b0, 1'b0);
    #(RESET_MIN_NS);
    start_stream(first, last, 2);
    #(period_ns * 0.5);
    release_resets(1'b1, 1'b0, 1'b0);
  endtask

  task automatic wait_stream_end();
    while (!adc_case_done) @(negedge adc_wclk);
    adc_source = ADC_IDLE;
  endtask

  // SYMBOL MONITOR
  typedef struct packed {
    logic [15:0] data;
    logic        flag;
    logic [31:0] cycle;
  } received_t;

  received_t received[$];
  bit        collect_on = 0;
  bit        core_reset_seen = 0;
  int        cycles_after_core_release = 0;
  int        open_compare_errors = 0;
  bit        open_compare_on = 0;
  int        full_run = 0;          // consecutive cycles with sym_valid 1111
  int        longest_full_run = 0;
  int        peak_per_cycle = 0;    // most sym_valid bits set in one cycle
  int        full_cycles = 0;
  int        last_symbol_cycle = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cycles_after_core_release <= 0;
    else if (cycles_after_core_release < 1000000)
      cycles_after_core_release <= cycles_after_core_release + 1;
  end

  always @(negedge core_rst_n) core_reset_seen = 1'b1;

  always @(negedge core_clk) begin
    if (core_reset_seen) begin
      if ((!core_rst_n || cycles_after_core_release <= 1) && (sym_valid != 4'b0000 || sym_frame_start))
        fail($sformatf("cycle %0d: sym_valid %b frame %b during core reset or in the first cycle after it",
                       core_cycle, sym_valid, sym_frame_start));
      if (!(sym_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111}))
        fail($sformatf("cycle %0d: sym_valid %b does not use the lowest bits", core_cycle, sym_valid));
      if (sym_frame_start && !sym_valid[0])
        fail($sformatf("cycle %0d: sym_frame_start without sym_valid[0]", core_cycle));
      for (int k = 0; k < 4; k++)
        if (!sym_valid[k] && sym_data[16*k +: 16] != 16'h0000)
          fail($sformatf("cycle %0d: sym_data[%0d +: 16] is %04h with its valid bit clear", core_cycle, 16 * k,
                         sym_data[16*k +: 16]));

      if ($countones(sym_valid) > peak_per_cycle) peak_per_cycle = $countones(sym_valid);
      if (sym_valid == 4'b1111) begin
        full_run++;
        full_cycles++;
        if (full_run > longest_full_run) longest_full_run = full_run;
      end else begin
        full_run = 0;
      end

      if (collect_on && core_rst_n) begin
        for (int k = 0; k < 4; k++) begin
          if (sym_valid[k]) begin
            received_t entry;
            entry.data = sym_data[16*k +: 16];
            entry.flag = (k == 0) && sym_frame_start;
            entry.cycle = core_cycle;
            if (open_compare_on) compare_open(received.size(), entry);
            received.push_back(entry);
            last_symbol_cycle = core_cycle;
          end
        end
      end
    end
  end

  function automatic void compare_open(int index, received_t entry);
    logic [16:0] expected;
    if (index >= expected_symbols.size()) begin
      if (open_compare_errors == 0)
        fail($sformatf("%s cycle %0d: symbol %0d is beyond the %0d of sym.hex", case_name, entry.cycle,
                       index, expected_symbols.size()));
      open_compare_errors++;
      return;
    end
    expected = expected_symbols[index];
    if ({entry.flag, entry.data} !== expected) begin
      if (open_compare_errors < 3)
        fail($sformatf("%s cycle %0d: symbol %0d is %0d:%04h, sym.hex has %0d:%04h", case_name, entry.cycle,
                       index, entry.flag, entry.data, expected[16], expected[15:0]));
      open_compare_errors++;
    end
  endfunction

  task automatic start_collection(bit open_compare);
    received.delete();
    open_compare_errors = 0;
    open_compare_on = open_compare;
    collect_on = 1'b1;
  endtask

  // Waits until no symbol has come out for quiet cycles.
  task automatic drain(int quiet);
    int limit;
    limit = core_cycle + 200000;
    last_symbol_cycle = core_cycle;
    while (core_cycle - last_symbol_cycle < quiet && core_cycle < limit) @(negedge core_clk);
  endtask

  task automatic wait_symbols(int count, int limit_cycles);
    int limit;
    limit = core_cycle + limit_cycles;
    while (received.size() < count && core_cycle < limit) @(negedge core_clk);
    if (received.size() < count)
      fail($sformatf("%s: only %0d of %0d symbols after %0d cycles", case_name, received.size(), count,
                     limit_cycles));
  endtask

  // HARD DECISIONS
  function automatic logic [2:0] hard_decision(logic [15:0] symbol, int mode);
    int soft_i;
    int soft_q;
    int abs_i;
    int abs_q;
    soft_i = $signed(symbol[7:0]);
    soft_q = $signed(symbol[15:8]);
    if (mode == 1) return {1'b0, soft_q < 0, soft_i < 0};
    abs_i = soft_i < 0 ? -soft_i : soft_i;
    abs_q = soft_q < 0 ? -soft_q : soft_q;
    if (256 * abs_q < 106 * abs_i) return soft_i >= 0 ? 3'd0 : 3'd4;
    if (256 * abs_i < 106 * abs_q) return soft_q >= 0 ? 3'd2 : 3'd6;
    if (soft_i >= 0 && soft_q >= 0) return 3'd1;
    if (soft_i < 0 && soft_q >= 0) return 3'd3;
    if (soft_i < 0) return 3'd5;
    return 3'd7;
  endfunction

  function automatic bit is_frame_start(int tx_index);
    foreach (frame_index[j]) if (frame_index[j] == tx_index) return 1'b1;
    return 1'b0;
  endfunction

  // CLOSED-LOOP CHECK
  // Every received symbol maps to tx index i + offset. The offset is voted by the frame flags and
  // confirmed by the hard decisions, then every symbol from lock_symbols on must match.
  int check_first_tx = 0;
  int check_last_tx = 0;
  int check_offset = 0;

  function automatic int match_count(int offset, int first_tx, int last_tx);
    int hits;
    int compared;
    match_fraction(offset, first_tx, last_tx, hits, compared);
    return hits;
  endfunction

  function automatic void match_fraction(input int offset, input int first_tx, input int last_tx, output int hits,
                                         output int compared);
    hits = 0;
    compared = 0;
    for (int k = first_tx; k <= last_tx; k++) begin
      int index;
      index = k - offset;
      if (index >= 0 && index < received.size() && k >= tx_low && k < tx_high) begin
        compared++;
        if (hard_decision(received[index].data, case_mode) == tx_symbols[k]) hits++;
      end
    end
  endfunction

  // Symbols from tx first_tx on are checked, up to the last that arrived.
  function automatic bit check_closed(string label, int first_tx);
    int votes[int];
    int best_offset;
    real best_score;
    int best_votes;
    int last_tx;
    int mismatches = 0;
    int first_bad;

    if (received.size() == 0) begin
      fail($sformatf("%s: no symbol received", label));
      return 0;
    end
    foreach (received[i]) begin
      if (received[i].flag) begin
        foreach (frame_index[j]) begin
          if (frame_index[j] < tx_low || frame_index[j] >= tx_high) continue;
          if (votes.exists(frame_index[j] - i)) votes[frame_index[j] - i]++;
          else votes[frame_index[j] - i] = 1;
        end
      end
    end
    if (votes.num() == 0) begin
      fail($sformatf("%s: no sym_frame_start in %0d symbols", label, received.size()));
      return 0;
    end

    // Candidates with at least half the best vote are scored on the decisions.
    best_votes = 0;
    foreach (votes[offset]) if (votes[offset] > best_votes) best_votes = votes[offset];
    // Regular frames give many offsets the same vote, so the share of matching decisions over the
    // first 1000 symbols after lock decides.
    best_score = -1.0;
    foreach (votes[offset]) begin
      if (2 * votes[offset] >= best_votes) begin
        int hits;
        int compared;
        real score;
        last_tx = received.size() - 1 + offset;
        if (last_tx >= tx_high) last_tx = tx_high - 1;
        if (last_tx > first_tx + 999) last_tx = first_tx + 999;
        match_fraction(offset, first_tx, last_tx, hits, compared);
        score = compared > 0 ? real'(hits) / compared : 0.0;
        if (score > best_score) begin
          best_score = score;
          best_offset = offset;
        end
      end
    end

    if (best_score < 0.9) begin
      fail($sformatf("%s: no alignment on the frame starts matches the decisions (best %.1f%% at offset %0d)",
                     label, 100.0 * best_score, best_offset));
      return 0;
    end
    last_tx = received.size() - 1 + best_offset;
    if (last_tx >= tx_high) last_tx = tx_high - 1;
    check_offset = best_offset;
    check_first_tx = first_tx;
    check_last_tx = last_tx;
    if (first_tx - best_offset < 0) begin
      fail($sformatf("%s: tx %0d (lock) was sent before the first received symbol (offset %0d)", label,
                     first_tx, best_offset));
      return 0;
    end
    if (last_tx - first_tx < 64) begin
      fail($sformatf("%s: only tx %0d to %0d received after lock", label, first_tx, last_tx));
      return 0;
    end

    first_bad = -1;
    for (int k = first_tx; k <= last_tx; k++) begin
      received_t entry;
      logic [2:0] decision;
      bit expected_flag;
      entry = received[k - best_offset];
      decision = hard_decision(entry.data, case_mode);
      expected_flag = is_frame_start(k);
      if (decision != tx_symbols[k] || entry.flag != expected_flag) begin
        if (mismatches < 4)
          fail($sformatf("%s: tx %0d (symbol %0d, cycle %0d): sent %0d, received %04h = %0d, frame %0d expected %0d%s",
                         label, k, k - best_offset, entry.cycle, tx_symbols[k], entry.data, decision, entry.flag,
                         expected_flag, first_bad < 0 ? slip_diagnosis(k, best_offset) : ""));
        if (first_bad < 0) first_bad = k;
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d of %0d symbols from tx %0d to %0d wrong, first at tx %0d", label, mismatches,
                     last_tx - first_tx + 1, first_tx, last_tx, first_bad));
      return 0;
    end
    note($sformatf("%s: tx %0d to %0d all received once, in order and correct (offset %0d, %0d frame votes)",
                   label, first_tx, last_tx, best_offset, best_votes));
    return 1;
  endfunction

  // Names a lost or repeated symbol when a shifted mapping explains the symbols after a mismatch.
  function automatic string slip_diagnosis(int tx_index, int offset);
    int span;
    span = 48;
    if (tx_index + span >= tx_high) return "";
    for (int shift = 1; shift <= 4; shift++) begin
      if (match_count(offset + shift, tx_index, tx_index + span) == span + 1)
        return $sformatf(" (the stream matches again with %0d symbol(s) lost)", shift);
      if (match_count(offset - shift, tx_index, tx_index + span) == span + 1)
        return $sformatf(" (the stream matches again with %0d symbol(s) repeated)", shift);
    end
    return "";
  endfunction

  // DELIVERED RATE
  // Counts the symbols delivered in the whole cycles from the one that carried tx first_tx up to
  // the one that carried tx last_tx.
  function automatic real delivered_rate(int first_tx, int last_tx, output int cycles, output int symbols,
                                         output int first_cycle);
    int first_index;
    int last_index;
    int last_cycle;
    first_index = first_tx - check_offset;
    last_index = last_tx - check_offset;
    first_cycle = received[first_index].cycle;
    last_cycle = received[last_index].cycle;
    while (first_index > 0 && received[first_index - 1].cycle == first_cycle) first_index--;
    while (last_index > 0 && received[last_index].cycle == last_cycle) last_index--;
    cycles = last_cycle - first_cycle;
    symbols = last_index - first_index + 1;
    return cycles > 0 ? symbols * 1000.0 / (cycles * period_ns) : 0.0;
  endfunction

  // REGISTER RING
  int          ring_next_id = 0;
  int          ring_latency;             // ring_clk cycles from a bit in to the same bit out
  int          ring_kind    [int];
  logic [39:0] ring_sent    [int];
  logic [15:0] ring_expect  [int];
  logic [15:0] ring_mask    [int];
  int          ring_first   [int];
  string       ring_what    [int];
  int          ring_outcome [int];
  logic [15:0] ring_data    [int];
  int          ring_pending [$];
  logic [39:0] ring_shift = '0;
  int          ring_count = 0;
  int          ring_out_first = 0;
  bit          ring_judge_on = 0;
  int          ring_last_id = -1;

  // A cut packet may leave pieces until its last bit has had time to pass the ring.
  function automatic bit ring_cut_window(int id, int out_first);
    return ring_kind[id] == RING_MAY_LOSE &&
           out_first <= ring_first[id] + 40 + (ring_latency < 0 ? 120 : ring_latency) + 8;
  endfunction

  function automatic logic [39:0] ring_packet(int node, bit write, logic [7:0] address, logic [15:0] data);
    logic [39:0] bits;
    bits = '0;
    bits[2:0] = 3'(node);
    bits[3] = write;
    bits[11:4] = address;
    bits[35:20] = data;
    return bits;
  endfunction

  function automatic string ring_name(int id);
    logic [39:0] bits;
    bits = ring_sent[id];
    return $sformatf("%s (node %0d %s 0x%02h data %04h)", ring_what[id], bits[2:0], bits[3] ? "write" : "read",
                     bits[11:4], bits[35:20]);
  endfunction

  function automatic bit ring_fields_ok(int id, logic [39:0] got);
    logic [39:0] sent;
    sent = ring_sent[id];
    if (got[19:0] !== sent[19:0] || got[39:38] !== 2'b00) begin
      fail($sformatf("%s: header or tail changed, sent %010h, returned %010h", ring_name(id), sent, got));
      return 0;
    end
    return 1;
  endfunction

  function automatic void ring_judge(logic [39:0] got, int length, int out_first);
    int          id;
    int          kind;
    logic [39:0] sent;
    int          outcome;
    // Of a packet cut by a ring reset only the part that had left before the reset may return. The
    // driver keeps sending the rest, which the nodes must drop whole after the release.
    if (ring_pending.size() == 0 || (length != 40 && ring_last_id >= 0 && ring_pending[0] != ring_last_id &&
                                     ring_cut_window(ring_last_id, out_first) && ring_first[ring_pending[0]] > out_first)) begin
      if (length != 40 && ring_last_id >= 0 && ring_cut_window(ring_last_id, out_first)) begin
        fail($sformatf("%s: %0d bits %010h returned after the ring reset, the rest must be dropped whole",
                       ring_name(ring_last_id), length, got));
        return;
      end
      fail($sformatf("ring: unexpected packet of %0d bits %010h", length, got));
      return;
    end
    id = ring_pending.pop_front();
    ring_last_id = id;
    kind = ring_kind[id];
    sent = ring_sent[id];

    if (kind == RING_LOST) begin
      fail($sformatf("%s: should be dropped whole, %0d bits %010h returned", ring_name(id), length, got));
      ring_outcome[id] = OUT_PARTIAL;
      return;
    end
    if (length != 40) begin
      if (kind == RING_MAY_LOSE) begin
        ring_outcome[id] = OUT_PARTIAL;
      end else begin
        fail($sformatf("%s: returned %0d bits %010h", ring_name(id), length, got));
        ring_outcome[id] = OUT_PARTIAL;
      end
      return;
    end

    if (!got[36] && !got[37] && got === sent) outcome = OUT_PASS;
    else if (got[36] && !got[37]) outcome = OUT_DONE;
    else if (!got[36] && got[37]) outcome = OUT_NOT_READY;
    else outcome = OUT_NONE;
    ring_outcome[id] = outcome;
    ring_data[id] = got[35:20];

    if (ring_latency < 0) begin
      ring_latency = out_first - ring_first[id];
      note($sformatf("ring latency %0d ring_clk cycles", ring_latency));
    end else if (out_first - ring_first[id] != ring_latency && kind != RING_MAY_LOSE) begin
      fail($sformatf("%s: returned after %0d cycles, earlier packets after %0d", ring_name(id),
                     out_first - ring_first[id], ring_latency));
    end

    case (kind)
      RING_PASS, RING_LOST: begin
        if (got !== sent)
          fail($sformatf("%s: should pass unchanged, sent %010h, returned %010h", ring_name(id), sent, got));
      end
      RING_DONE, RING_NOT_READY, RING_DONE_OR_NR: begin
        if (!ring_fields_ok(id, got)) return;
        if (outcome == OUT_DONE && kind != RING_NOT_READY) begin
          if (sent[3] && got[35:20] !== sent[35:20])
            fail($sformatf("%s: write data returned as %04h", ring_name(id), got[35:20]));
          if (!sent[3] && ((got[35:20] ^ ring_expect[id]) & ring_mask[id]) != 0)
            fail($sformatf("%s: read %04h, expected %04h under mask %04h", ring_name(id), got[35:20],
                           ring_expect[id], ring_mask[id]));
        end else if (outcome == OUT_NOT_READY && kind != RING_DONE) begin
          if (got[35:20] !== sent[35:20])
            fail($sformatf("%s: not ready but data changed to %04h", ring_name(id), got[35:20]));
        end else begin
          fail($sformatf("%s: done %0d, not ready %0d, expected %s", ring_name(id), got[36], got[37],
                         kind == RING_DONE ? string'("done") : kind == RING_NOT_READY ? string'("not ready") : string'("done or not ready")));
        end
      end
      default: begin
        if (outcome == OUT_NONE || !ring_fields_ok(id, got))
          fail($sformatf("%s: returned %010h", ring_name(id), got));
      end
    endcase
  endfunction

  // The ring is cleared at once by its reset, give or take the lane edge register.
  int ring_reset_cycle = 0;

  always @(negedge ring_rst_n) ring_reset_cycle = ring_cycle;

  always @(negedge ring_clk) begin
    if (ring_judge_on && !ring_rst_n && ring_cycle > ring_reset_cycle + 2 && ring_out_frame)
      fail($sformatf("ring: ring_out_frame high %0d ring_clk cycles into a ring reset", ring_cycle - ring_reset_cycle));
    if (ring_judge_on) begin
      if (ring_out_frame) begin
        if (ring_count == 0) ring_out_first = ring_cycle;
        if (ring_count < 40) ring_shift[ring_count] = ring_out_data;
        ring_count++;
        if (ring_count == 41) fail("ring: ring_out_frame high for more than 40 cycles");
      end else if (ring_count > 0) begin
        ring_judge(ring_shift, ring_count, ring_out_first);
        ring_count = 0;
        ring_shift = '0;
      end
    end else begin
      ring_count = 0;
    end
  end

  // Sends one packet. With aligned set the caller is at a ring_clk falling edge and bit 0 goes out now.
  task automatic ring_send(input int node, input bit write, input logic [7:0] address, input logic [15:0] data,
                           input int kind, input logic [15:0] expect_data, input logic [15:0] expect_mask,
                           input string what, input bit aligned, output int id);
    logic [39:0] bits;
    bits = ring_packet(node, write, address, data);
    id = ring_next_id++;
    ring_kind[id] = kind;
    ring_sent[id] = bits;
    ring_expect[id] = expect_data;
    ring_mask[id] = expect_mask;
    ring_what[id] = what;
    if (!aligned) @(negedge ring_clk);
    ring_first[id] = ring_cycle + 1;
    ring_pending.push_back(id);
    for (int position = 0; position < 40; position++) begin
      if (position > 0) @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bits[position];
    end
    for (int gap = 0; gap < RING_GAP; gap++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 1'($urandom());
    end
  endtask

  // Waits for the packet to return, or for its time-out when it may be lost.
  task automatic ring_wait(input int id, output int outcome, output logic [15:0] data);
    int limit;
    limit = ring_first[id] + 40 + (ring_latency < 0 ? 120 : ring_latency) + 6;
    while (!ring_outcome.exists(id) && ring_cycle < limit) @(negedge ring_clk);
    if (!ring_outcome.exists(id)) begin
      if (ring_pending.size() > 0 && ring_pending[0] == id) void'(ring_pending.pop_front());
      if (ring_kind[id] != RING_LOST && ring_kind[id] != RING_MAY_LOSE)
        fail($sformatf("%s: no packet returned within %0d ring_clk cycles", ring_name(id), limit - ring_first[id]));
      ring_outcome[id] = OUT_NONE;
      ring_data[id] = 'x;
    end
    outcome = ring_outcome[id];
    data = ring_data[id];
  endtask

  task automatic ring_access(input int node, input bit write, input logic [7:0] address, input logic [15:0] data,
                             input int kind, input logic [15:0] expect_data, input logic [15:0] expect_mask,
                             input string what, input bit aligned, output int outcome,
                             output logic [15:0] read_data);
    int id;
    ring_send(node, write, address, data, kind, expect_data, expect_mask, what, aligned, id);
    ring_wait(id, outcome, read_data);
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [15:0] data, string what);
    int          outcome;
    logic [15:0] read_data;
    ring_access(node, 1'b1, address, data, RING_DONE, 16'h0, 16'h0, what, 1'b0, outcome, read_data);
  endtask

  task automatic ring_read(input int node, input logic [7:0] address, input string what, output logic [15:0] value);
    int outcome;
    ring_access(node, 1'b0, address, 16'($urandom()), RING_DONE, 16'h0, 16'h0, what, 1'b0, outcome, value);
  endtask

  task automatic ring_check(int node, logic [7:0] address, logic [15:0] expected, logic [15:0] mask, string what);
    int          outcome;
    logic [15:0] read_data;
    ring_access(node, 1'b0, address, 16'($urandom()), RING_DONE, expected, mask, what, 1'b0, outcome, read_data);
  endtask

  // With strict_sync the correlator needs the whole sync word, 31 differences in 8PSK and 32 rail
  // bits in OQPSK, so that a single wrong count or sync-word bit loses the frame.
  bit strict_sync = 0;

  task automatic load_registers();
    foreach (reg_writes[i])
      ring_write(int'(reg_writes[i][27:24]), reg_writes[i][23:16], reg_writes[i][15:0],
                 $sformatf("%s regs.hex line %0d", case_name, i + 1));
    if (strict_sync)
      ring_write(0, REG_SYNC_THRESH, case_mode == 1 ? 16'd32 : 16'd31, "SYNC_THRESH at its maximum");
  endtask

  // RESETS
  task automatic assert_resets(bit adc, bit core, bit ring);
    if (adc) adc_rst_n = 1'b0;
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
  endtask

  task automatic release_resets(bit adc, bit core, bit ring);
    if (adc) adc_rst_n = 1'b1;
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // All three resets together at their minimum length. With random_start the inputs are random
  // for a while first, so that the design starts from whatever state they leave. scan_en stays low,
  // as functional mode requires, because on a netlist with scan chains it shifts the reset
  // synchronisers and pulses the lanes' resets.
  task automatic reset_all(bit random_start);
    ring_judge_on = 1'b0;
    collect_on = 1'b0;
    if (random_start) begin
      adc_source = ADC_RANDOM;
      repeat (60) begin
        @(negedge ring_clk);
        ring_in_frame = 1'($urandom());
        ring_in_data = 1'($urandom());
      end
    end
    #($urandom_range(0, 9999) / 1000.0);
    assert_resets(1, 1, 1);
    ring_in_frame = 1'b0;
    ring_pending.delete();
    #(RESET_MIN_NS);
    release_resets(1, 1, 1);
    adc_source = ADC_IDLE;
    repeat (4) @(negedge ring_clk);
    ring_count = 0;
    ring_judge_on = 1'b1;
  endtask

  // CASE RUNS
  task automatic read_status_after(string label, bit sync_expected);
    logic [15:0] status;
    ring_read(0, REG_STATUS, {label, " STATUS"}, status);
    if (status[0]) fail($sformatf("%s: STATUS %04h reports a buffer overflow", label, status));
    if (status[2]) fail($sformatf("%s: STATUS %04h reports an LMS overrun", label, status));
    if (sync_expected && !status[1]) fail($sformatf("%s: STATUS %04h has no sync found", label, status));
    for (int node = 1; node <= 4; node++)
      ring_check(node, LANE_STATUS, 16'h0000, 16'h0001, $sformatf("%s lane %0d STATUS", label, node - 1));
  endtask

  // Groups issued from a number of samples with the timing loop idle: group g starts at
  // sample floor(P) - 1 with P = 1.0 + g * GROUP_STEP and needs 12 samples.
  function automatic int groups_for_samples(longint samples);
    int groups = 0;
    longint position;
    position = 64'd65536;
    while ((position >>> 16) - 1 + 11 <= samples - 1) begin
      groups++;
      position += GROUP_STEP;
    end
    return groups;
  endfunction

  bit watch_integ_on = 0;

  // A case with sym.hex is compared bit for bit in any run.
  task automatic run_case(string name, int flavour, bit first);
    if (!load_case(name)) return;
    if (flavour == CHECK_OPEN && !case_is_open) begin
      fail($sformatf("%s has no sym.hex for a bit-exact run", name));
      return;
    end
    if (case_is_open) flavour = CHECK_OPEN;
    for (int segment = 0; segment < segment_check.size(); segment++) begin
      string label;
      int last_line;
      label = segment_check.size() > 1 ? $sformatf("%s segment %0d", name, segment) : name;
      if (segment == 0) begin
        reset_all(first);
        ring_check(0, REG_ID, 16'h4944, 16'hFFFF, "ID");
      end else begin
        // Each later segment starts from a core reset with the ADC idle
        #($urandom_range(0, 9999) / 1000.0);
        assert_resets(1'b0, 1'b1, 1'b0);
        #(RESET_MIN_NS);
        release_resets(1'b0, 1'b1, 1'b0);
      end
      load_registers();
      start_collection(flavour == CHECK_OPEN);
      last_line = segment_line[segment + 1];
      if (segment_check.size() == 1 && adc_lines_used > 0 && adc_lines_used < last_line) last_line = adc_lines_used;

      // A bit-exact stream shows whether its first word was taken in the first cycle after an ADC reset
      if (flavour == CHECK_OPEN)
        start_stream_after_adc_reset(segment_line[segment], last_line);
      else
        start_stream(segment_line[segment], last_line, 0);
      if (watch_integ_on) watch_integrator();
      wait_stream_end();
      drain(300);
      collect_on = 1'b0;
      if (flavour == CHECK_OPEN) begin
        logic [15:0] groups;
        int          expected_groups;
        if (received.size() != expected_symbols.size())
          fail($sformatf("%s: %0d symbols received, sym.hex holds %0d", label, received.size(),
                         expected_symbols.size()));
        else if (open_compare_errors == 0)
          note($sformatf("%s: all %0d symbols equal sym.hex, the first word taken in the first cycle after an ADC reset",
                         label, received.size()));
        if (!case_timing_on) begin
          ring_read(0, REG_GROUPS, "GROUPS", groups);
          expected_groups = groups_for_samples(8 * adc_words_sent);
          if (groups != 16'(expected_groups))
            fail($sformatf("%s: GROUPS reads %0d after %0d samples, the window rule gives %0d", label, groups,
                           8 * adc_words_sent, expected_groups));
        end
        check_end_registers(label);

        // A core reset alone in mid-traffic must leave the design as from power-up, bit for bit. The paced
        // cases leave this to the others, because their stream is twenty times as long.
        if (case_pace == 1) begin
          start_collection(1'b0);
          start_stream(0, last_line, 0);
          wait_symbols(600, 4000);
          #($urandom_range(0, 9999) / 1000.0);
          assert_resets(1'b0, 1'b1, 1'b0);
          adc_source = ADC_IDLE;
          collect_on = 1'b0;
          #(RESET_MIN_NS);
          release_resets(1'b0, 1'b1, 1'b0);
          load_registers();
          start_collection(1'b1);
          start_stream(0, last_line, 0);
          wait_stream_end();
          drain(300);
          collect_on = 1'b0;
          if (received.size() != expected_symbols.size())
            fail($sformatf("%s after a core reset: %0d symbols received, sym.hex holds %0d", label, received.size(),
                           expected_symbols.size()));
          else if (open_compare_errors == 0)
            note($sformatf("%s after a core reset in mid-traffic: all %0d symbols equal sym.hex", label,
                           received.size()));
          check_end_registers({label, " after a core reset"});
        end
      end else begin
        logic [15:0] groups;
        int          issued_out;
        tx_low = segment_tx[segment];
        tx_high = segment_tx[segment + 1];
        if (case_correlator_on && received.size() > 0 && !received[0].flag)
          fail($sformatf("%s: the first word after the core reset (cycle %0d) is not a frame start", label,
                         received[0].cycle));
        if (check_closed(label, segment_check[segment])) begin

        // Every soft symbol from the first frame start on must leave, except the D groups in the lane
        // SRAMs and the newest group's symbols in the packer. Two symbols of slack allow for the tx
        // index of the first symbol after reset, which the timing acquisition decides.
        ring_read(0, REG_GROUPS, "GROUPS", groups);
        issued_out = 4 * (int'(groups) - case_delay) - (check_offset - segment_tx[segment]);
        if (received.size() < issued_out - 6 || received.size() > issued_out + 2)
          fail($sformatf("%s: %0d groups issued leave %0d symbols from the first frame start on, %0d were received",
                         label, groups, issued_out, received.size()));
        end
        tx_low = 0;
        tx_high = tx_symbols.size();
      end
      read_status_after(label, frame_index.size() > 0 && case_correlator_on);
    end
  endtask

  // Loop state, taps, status and each lane's last errors once a bit-exact stream has drained.
  task automatic check_end_registers(string label);
    foreach (end_checks[i])
      ring_check(int'(end_checks[i][43:40]), end_checks[i][39:32], end_checks[i][31:16], end_checks[i][15:0],
                 $sformatf("%s regs_end.hex line %0d", label, i + 1));
  endtask

  // Runs a comma-separated list of cases, each from a full reset.
  task automatic run_cases(string list, int flavour);
    string name;
    bit first;
    first = 1'b1;
    name = "";
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list.getc(position) == ",") begin
        if (name.len() > 0) begin
          run_case(name, flavour, first);
          first = 1'b0;
        end
        name = "";
      end else begin
        name = {name, string'(list.getc(position))};
      end
    end
    if (first) fail($sformatf("test %s names no case", test_name));
  endtask

  // WORKLOAD
  task automatic run_workload(string name);
    int cycles;
    int symbols;
    int first_cycle;
    real rate;
    run_case(name, CHECK_CLOSED, 1'b1);
    if (errors > 0) return;
    rate = delivered_rate(check_first_tx, check_last_tx, cycles, symbols, first_cycle);
    note($sformatf("window: cycles %0d to %0d (%0d cycles, %.1f us), %0d symbols from tx %0d to %0d",
                   first_cycle, first_cycle + cycles, cycles, cycles * period_ns / 1000.0, symbols,
                   check_first_tx, check_last_tx));
    $display("FIGURE msym_per_s %.2f", rate);
    $display("FIGURE window_cycles %0d", cycles);
    $display("FIGURE window_start_ns %.0f", first_cycle * period_ns);
    $display("FIGURE window_end_ns %.0f", (first_cycle + cycles) * period_ns);
  endtask

  // REGISTER MAP
  function automatic logic [15:0] tap_default(int index);
    return index == 2 * EQ_CENTRE ? 16'd1024 : 16'd0;
  endfunction

  task automatic check_top_defaults(string label);
    ring_check(0, REG_ID, 16'h4944, 16'hFFFF, {label, " ID"});
    ring_check(0, REG_CTRL, 16'h001E, 16'h001F, {label, " CTRL"});
    ring_check(0, REG_SOFT_SCALE, 16'd32, 16'h003F, {label, " SOFT_SCALE"});
    ring_check(0, REG_REF_AMP, DEFAULT_REF_AMP, 16'h03FF, {label, " REF_AMP"});
    ring_check(0, REG_DELAY, 16'd16, 16'h00FF, {label, " DELAY"});
    ring_check(0, REG_TIM_GAIN, DEFAULT_TIM_GAIN, 16'h00FF, {label, " TIM_GAIN"});
    ring_check(0, REG_CAR_GAIN, DEFAULT_CAR_GAIN, 16'h00FF, {label, " CAR_GAIN"});
    ring_check(0, REG_LMS_STEP, DEFAULT_LMS_STEP, 16'h000F, {label, " LMS_STEP"});
    ring_check(0, REG_CAR_FREQ_LO, 16'h0000, 16'hFFFF, {label, " CAR_FREQ_LO"});
    ring_check(0, REG_CAR_FREQ_HI, 16'h0000, 16'h00FF, {label, " CAR_FREQ_HI"});
    ring_check(0, REG_SYNC_THRESH, DEFAULT_SYNC_THRESH, 16'h003F, {label, " SYNC_THRESH"});
    ring_check(0, 8'h10, DEFAULT_SYNC_I[15:0], 16'hFFFF, {label, " SYNC_I low"});
    ring_check(0, 8'h11, DEFAULT_SYNC_I[31:16], 16'hFFFF, {label, " SYNC_I high"});
    ring_check(0, 8'h12, DEFAULT_SYNC_Q[15:0], 16'hFFFF, {label, " SYNC_Q low"});
    ring_check(0, 8'h13, DEFAULT_SYNC_Q[31:16], 16'hFFFF, {label, " SYNC_Q high"});
    ring_check(0, 8'h14, DEFAULT_SYNC_X[15:0], 16'hFFFF, {label, " SYNC_X low"});
    ring_check(0, 8'h15, DEFAULT_SYNC_X[31:16], 16'hFFFF, {label, " SYNC_X high"});
    ring_check(0, REG_STATUS, 16'h0000, 16'h00FF, {label, " STATUS"});
    ring_check(0, REG_TIM_INTEG, 16'h0000, 16'hFFFF, {label, " TIM_INTEG"});
    for (int index = 0; index < 10; index++)
      ring_check(0, REG_TAP + 8'(index), tap_default(index), 16'hFFFF, $sformatf("%s TAP %0d", label, index));
  endtask

  task automatic check_lane_defaults(string label);
    for (int node = 1; node <= 4; node++) begin
      ring_check(node, LANE_ID, 16'(node - 1), 16'h0003, $sformatf("%s lane %0d LANE_ID", label, node - 1));
      ring_check(node, LANE_STATUS, 16'h0000, 16'h0001, $sformatf("%s lane %0d STATUS", label, node - 1));
      ring_check(node, LANE_ERR_TIMING, 16'h0000, 16'hFFFF, $sformatf("%s lane %0d ERR_TIMING", label, node - 1));
      ring_check(node, LANE_ERR_PHASE, 16'h0000, 16'hFFFF, $sformatf("%s lane %0d ERR_PHASE", label, node - 1));
      for (int index = 0; index < 10; index++)
        ring_check(node, LANE_TAP + 8'(index), tap_default(index), 16'hFFFF,
                   $sformatf("%s lane %0d TAP %0d", label, node - 1, index));
    end
  endtask

  // Writes a value and reads it back under the field mask.
  task automatic write_read(int node, logic [7:0] address, logic [15:0] value, logic [15:0] mask, string what);
    ring_write(node, address, value, what);
    ring_check(node, address, value, mask, what);
  endtask

  task automatic run_registers();
    int          outcome;
    logic [15:0] value;
    logic [15:0] tap_value;
    reset_all(1'b1);
    check_top_defaults("reset");
    check_lane_defaults("reset");

    // Unaddressed nodes pass packets unchanged
    for (int node = 5; node <= 7; node++) begin
      ring_access(node, 1'b1, REG_CTRL, 16'($urandom()), RING_PASS, 16'h0, 16'h0, "unaddressed write", 1'b0,
                  outcome, value);
      ring_access(node, 1'b0, REG_ID, 16'($urandom()), RING_PASS, 16'h0, 16'h0, "unaddressed read", 1'b0,
                  outcome, value);
    end

    // Unused addresses read zero and ignore writes
    begin
      logic [7:0] unused_top[9];
      logic [7:0] unused_lane[5];
      unused_top = '{8'h0B, 8'h0F, 8'h16, 8'h1F, 8'h23, 8'h2F, 8'h3A, 8'h80, 8'hFF};
      unused_lane = '{8'h04, 8'h0F, 8'h1A, 8'h30, 8'hFF};
      foreach (unused_top[i]) begin
        ring_write(0, unused_top[i], 16'($urandom()), "unused top address");
        ring_check(0, unused_top[i], 16'h0000, 16'hFFFF, "unused top address");
      end
      foreach (unused_lane[i]) begin
        int node;
        node = 1 + i % 4;
        ring_write(node, unused_lane[i], 16'($urandom()), "unused lane address");
        ring_check(node, unused_lane[i], 16'h0000, 16'hFFFF, "unused lane address");
      end
    end

    // Read-only registers ignore writes
    ring_write(0, REG_ID, 16'h0000, "ID write");
    ring_check(0, REG_ID, 16'h4944, 16'hFFFF, "ID after a write");
    ring_write(0, REG_TIM_INTEG, 16'h1234, "TIM_INTEG write");
    ring_check(0, REG_TIM_INTEG, 16'h0000, 16'hFFFF, "TIM_INTEG after a write");
    ring_write(0, REG_GROUPS, 16'h4321, "GROUPS write");
    ring_check(0, REG_GROUPS, 16'h0000, 16'hFFFF, "GROUPS after a write");
    for (int node = 1; node <= 4; node++) begin
      ring_write(node, LANE_ID, 16'hFFFF, "LANE_ID write");
      ring_check(node, LANE_ID, 16'(node - 1), 16'h0003, "LANE_ID after a write");
      ring_write(node, LANE_TAP + 8'd3, 16'h0155, "lane TAP write");
      ring_check(node, LANE_TAP + 8'd3, 16'h0000, 16'hFFFF, "lane TAP after a write");
      ring_write(node, LANE_STATUS, 16'hFFFF, "lane STATUS clear");
      ring_check(node, LANE_STATUS, 16'h0000, 16'h0001, "lane STATUS after a clear");
    end

    // Read and write fields
    write_read(0, REG_CTRL, 16'h0015, 16'h001F, "CTRL");
    write_read(0, REG_CTRL, 16'h000A, 16'h001F, "CTRL");
    write_read(0, REG_SOFT_SCALE, 16'h0029, 16'h003F, "SOFT_SCALE");
    write_read(0, REG_REF_AMP, 16'h02A5, 16'h03FF, "REF_AMP");
    write_read(0, REG_DELAY, 16'h00C3, 16'h00FF, "DELAY");
    write_read(0, REG_TIM_GAIN, 16'h005B, 16'h00FF, "TIM_GAIN");
    write_read(0, REG_CAR_GAIN, 16'h00C6, 16'h00FF, "CAR_GAIN");
    write_read(0, REG_LMS_STEP, 16'h0009, 16'h000F, "LMS_STEP");
    write_read(0, REG_SYNC_THRESH, 16'h0013, 16'h003F, "SYNC_THRESH");
    for (int address = 8'h10; address <= 8'h15; address++)
      write_read(0, 8'(address), 16'($urandom()) | 16'h8001, 16'hFFFF, "SYNC word");
    ring_write(0, REG_STATUS, 16'h00FF, "STATUS clear");
    ring_check(0, REG_STATUS, 16'h0000, 16'h0007, "STATUS after a clear");

    // CAR_FREQ loads omega whole when the high half is written
    ring_write(0, REG_CAR_FREQ_LO, 16'hBEEF, "CAR_FREQ_LO");
    ring_check(0, REG_CAR_FREQ_LO, 16'h0000, 16'hFFFF, "CAR_FREQ_LO before CAR_FREQ_HI");
    ring_write(0, REG_CAR_FREQ_HI, 16'h00A7, "CAR_FREQ_HI");
    ring_check(0, REG_CAR_FREQ_LO, 16'hBEEF, 16'hFFFF, "CAR_FREQ_LO after CAR_FREQ_HI");
    ring_check(0, REG_CAR_FREQ_HI, 16'h00A7, 16'h00FF, "CAR_FREQ_HI");

    // Taps are 12 bits, sign-extended, and copied to every lane
    for (int index = 0; index < 10; index++) check_tap(index, tap_value);

    // Core clock stopped
    // Read data cannot return by bit 20, so the read is not ready, and the access stays open, so
    // the next packet to that node is not ready either. A write refused that way must never land.
    ring_write(0, REG_SOFT_SCALE, 16'd21, "SOFT_SCALE before the core clock stops");
    @(negedge core_clk);
    core_clock_on = 1'b0;
    ring_access(2, 1'b0, LANE_ID, 16'hA5C3, RING_NOT_READY, 16'h0, 16'h0, "lane read with core_clk stopped", 1'b0,
                outcome, value);
    ring_access(2, 1'b0, LANE_ID, 16'h3CA5, RING_NOT_READY, 16'h0, 16'h0, "lane read behind an open read", 1'b0,
                outcome, value);
    ring_access(0, 1'b0, REG_ID, 16'h5A3C, RING_NOT_READY, 16'h0, 16'h0, "top read with core_clk stopped", 1'b0,
                outcome, value);
    ring_access(0, 1'b1, REG_SOFT_SCALE, 16'd45, RING_NOT_READY, 16'h0, 16'h0, "top write behind an open read", 1'b0,
                outcome, value);
    for (int node = 1; node <= 4; node++) begin
      if (node == 2) continue;
      ring_access(node, 1'b1, LANE_STATUS, 16'h0000, RING_DONE, 16'h0, 16'h0, "lane write with core_clk stopped", 1'b0,
                  outcome, value);
      ring_access(node, 1'b1, LANE_STATUS, 16'h0000, RING_NOT_READY, 16'h0, 16'h0, "lane write behind an open write",
                  1'b0, outcome, value);
    end
    core_clock_on = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_check(2, LANE_ID, 16'd1, 16'h0003, "lane read after core_clk restarts");
    ring_check(0, REG_ID, 16'h4944, 16'hFFFF, "top read after core_clk restarts");
    ring_check(0, REG_SOFT_SCALE, 16'd21, 16'h003F, "SOFT_SCALE after a refused write");
    write_read(0, REG_SOFT_SCALE, 16'd45, 16'h003F, "SOFT_SCALE after core_clk restarts");
    stop_after_read_issue();

    // Core reset brings every register back
    #($urandom_range(0, 9999) / 1000.0);
    assert_resets(1'b0, 1'b1, 1'b0);
    #(RESET_MIN_NS);
    release_resets(1'b0, 1'b1, 1'b0);
    repeat (2) @(negedge ring_clk);
    check_top_defaults("core reset");
    check_lane_defaults("core reset");
  endtask

  // The core clock stops a number of core cycles after the ring edge that issues a read, over about three
  // ring cycles in single steps, so that one step stops it just after the node has captured the read data.
  // The read must then return done with its own value or not ready, never the value of the access before.
  // Reads of each node alternate between two registers that hold different values.
  task automatic stop_after_read_issue();
    int          outcome;
    logic [15:0] value;
    logic [15:0] pattern;
    logic [15:0] tap_value;
    tap_pattern(0, pattern, tap_value);
    for (int node = 0; node <= 4; node++) begin
      for (int step = 0; step < 18; step++) begin
        int          issue_cycle;
        logic [7:0]  address;
        logic [15:0] expected;
        if (step % 2 == 1) begin
          address = node == 0 ? REG_TAP : LANE_TAP;
          expected = tap_value;
        end else begin
          address = node == 0 ? REG_ID : LANE_ID;
          expected = node == 0 ? 16'h4944 : 16'(node - 1);
        end
        @(negedge ring_clk);
        issue_cycle = ring_cycle + 1 + 12 + node;
        fork
          ring_access(node, 1'b0, address, 16'($urandom()), RING_DONE_OR_NR, expected, 16'hFFFF,
                      $sformatf("read with core_clk stopped %0d cycles after the issue", step), 1'b1, outcome, value);
          begin
            wait (ring_cycle == issue_cycle);
            repeat (step) @(posedge core_clk);
            @(negedge core_clk);
            core_clock_on = 1'b0;
          end
        join
        core_clock_on = 1'b1;
        repeat (3) @(negedge ring_clk);
      end
    end
  endtask

  // Writes one tap component with a 16-bit pattern and checks the top and every lane copy.
  task automatic check_tap(input int index, output logic [15:0] expected);
    logic [15:0] pattern;
    tap_pattern(index, pattern, expected);
    ring_write(0, REG_TAP + 8'(index), pattern, $sformatf("TAP %0d", index));
    ring_check(0, REG_TAP + 8'(index), expected, 16'hFFFF, $sformatf("TAP %0d", index));
    for (int node = 1; node <= 4; node++)
      ring_check(node, LANE_TAP + 8'(index), expected, 16'hFFFF, $sformatf("lane %0d TAP %0d", node - 1, index));
  endtask

  task automatic tap_pattern(input int index, output logic [15:0] pattern, output logic [15:0] expected);
    pattern = index % 2 == 0 ? 16'h7A35 : 16'h0955;   // high nibble dropped, bit 11 is the sign
    if (index == 4) pattern = 16'h0800;
    expected = {{4{pattern[11]}}, pattern[11:0]};
    if (index >= 2 * EQ_TAPS || index == 2 * EQ_CENTRE + 1) expected = 16'h0000;
  endtask

  // RESET RUN
  // The register that the reset checks write is the low half of SYNC_X, which OQPSK does not use,
  // so the reset run takes an OQPSK case and its writes leave the traffic alone.
  localparam logic [7:0]  PROBE_REG     = 8'h14;
  localparam logic [15:0] PROBE_DEFAULT = DEFAULT_SYNC_X[15:0];
  logic [15:0] probe_value;       // what the probe register should hold now
  int          stream_lines;

  function automatic logic [15:0] new_probe();
    logic [15:0] value;
    do value = 16'($urandom());
    while (value == PROBE_DEFAULT || value == probe_value || value == 16'h0000);
    return value;
  endfunction

  task automatic write_probe(string what);
    probe_value = new_probe();
    ring_write(0, PROBE_REG, probe_value, what);
  endtask

  task automatic check_probe(string what);
    ring_check(0, PROBE_REG, probe_value, 16'hFFFF, what);
  endtask

  // Holds until the stream of the current phase is 300 symbols past the lock index.
  task automatic wait_mid_traffic();
    int target;
    target = lock_symbols - frame_index[0] + 300;
    wait_symbols(target, 40 * target);
  endtask

  // Decision check of the symbols collected since the phase began.
  task automatic end_phase(string label);
    collect_on = 1'b0;
    void'(check_closed(label, lock_symbols));
  endtask

  // Asserts the chosen resets, holds them at the minimum length, and releases them just before a
  // ring_clk falling edge, so that a probe packet can start in the first ring cycle after the release.
  task automatic pulse_before_ring_edge(bit adc, bit core, bit ring);
    @(negedge ring_clk);
    #(5 * RING_PERIOD - RESET_MIN_NS - 0.5);
    assert_resets(adc, core, ring);
    #(RESET_MIN_NS);
    release_resets(adc, core, ring);
    @(negedge ring_clk);
  endtask

  // Releases the ADC reset a quarter period after an adc_wclk edge. The synchronised copy is asserted
  // for two more edges, whose words must be ignored, so two junk words go first and case line 0 is
  // sampled on the third edge.
  task automatic adc_reset_and_restart();
    @(posedge adc_wclk);
    #(period_ns * 0.3);
    collect_on = 1'b0;
    assert_resets(1'b1, 1'b0, 1'b0);
    #(RESET_MIN_NS);
    @(posedge adc_wclk);
    #(period_ns * 0.25);
    release_resets(1'b1, 1'b0, 1'b0);
    adc_next_line = 0;
    adc_last_line = stream_lines;
    adc_case_done = 1'b0;
    adc_words_sent = 0;
    adc_junk_edges = 2;
    adc_pause = 0;
    adc_source = ADC_CASE;
  endtask

  // BUFFER CAPACITY
  // An ADC reset empties the buffer, and core_clk then stops with the reader at the first word. The
  // buffer takes exactly 256 words: 256 leave STATUS[0] clear and 257 set it once the clock runs again.
  task automatic buffer_capacity();
    for (int extra = 0; extra <= 1; extra++) begin
      collect_on = 1'b0;
      adc_source = ADC_IDLE;
      @(posedge adc_wclk);
      #(period_ns * 0.3);
      assert_resets(1'b1, 1'b0, 1'b0);
      #(RESET_MIN_NS);
      release_resets(1'b1, 1'b0, 1'b0);
      repeat (8) @(posedge core_clk);
      @(negedge core_clk);
      core_clock_on = 1'b0;
      start_stream(0, 256 + extra, 0);
      wait_stream_end();
      repeat (8) @(posedge adc_wclk);
      core_clock_on = 1'b1;
      repeat (2) @(negedge ring_clk);
      ring_check(0, REG_STATUS, extra ? 16'h0001 : 16'h0000, 16'h0001,
                 $sformatf("STATUS after %0d words with core_clk stopped", adc_words_sent));
      ring_write(0, REG_STATUS, 16'h0001, "STATUS overflow clear");
    end
  endtask

  task automatic run_resets(string name);
    int          outcome;
    logic [15:0] value;

    if (!load_case(name)) return;
    if (case_mode != 1 || case_is_open || segment_check.size() != 1) begin
      fail($sformatf("%s: the reset run needs a closed-loop OQPSK case of one segment", name));
      return;
    end
    stream_lines = adc_words.size();
    probe_value = PROBE_DEFAULT;

    // ALL RESETS FROM A RANDOM START
    // The probe starts in the first ring cycle after the release. The ring side is still in reset
    // for two cycles, so its first bits are lost and no node may act on the rest.
    reset_all(1'b1);
    adc_source = ADC_RANDOM;
    pulse_before_ring_edge(1'b1, 1'b1, 1'b1);
    adc_source = ADC_IDLE;
    ring_access(0, 1'b1, PROBE_REG, 16'h0033, RING_LOST, 16'h0, 16'h0, "write in the first ring cycle after all resets",
                1'b1, outcome, value);
    check_top_defaults("all resets");
    check_lane_defaults("all resets");

    // PHASE A: RING RESET ALONE IN MID-TRAFFIC
    // The write before the ring reset must neither be lost nor replayed as zero, and the traffic
    // must go on without a lost symbol.
    load_registers();
    start_collection(1'b0);
    start_stream(0, stream_lines, 0);
    wait_mid_traffic();
    write_probe("write before a ring reset");
    pulse_before_ring_edge(1'b0, 1'b0, 1'b1);
    ring_access(0, 1'b1, PROBE_REG, new_probe(), RING_LOST, 16'h0, 16'h0,
                "write in the first ring cycle after a ring reset", 1'b1, outcome, value);

    // An ADC reset meets a ring read and write, which it must not disturb
    fork
      begin
        check_probe("read after a ring reset, during an ADC reset");
        write_probe("write during an ADC reset");
      end
      begin
        repeat (30) @(negedge ring_clk);
        #(7.3);
        collect_on = 1'b0;
        assert_resets(1'b1, 1'b0, 1'b0);
        #(RESET_MIN_NS);
        release_resets(1'b1, 1'b0, 1'b0);
      end
    join
    end_phase("phase A (ring reset in mid-traffic)");
    check_probe("read after the ADC reset");

    // PHASE B: ADC RESET ALONE, THEN A RING RESET WITH ACCESSES DURING IT
    adc_reset_and_restart();
    start_collection(1'b0);
    @(negedge ring_clk);
    ring_access(0, 1'b0, PROBE_REG, 16'hC3C3, RING_DONE, probe_value, 16'hFFFF,
                "read in the first ring cycle after an ADC reset", 1'b1, outcome, value);
    @(negedge ring_clk);
    assert_resets(1'b0, 1'b0, 1'b1);
    ring_access(0, 1'b1, PROBE_REG, new_probe(), RING_LOST, 16'h0, 16'h0, "write during a ring reset", 1'b0,
                outcome, value);
    ring_access(2, 1'b0, LANE_ID, 16'h5A5A, RING_LOST, 16'h0, 16'h0, "read during a ring reset", 1'b0,
                outcome, value);
    release_resets(1'b0, 1'b0, 1'b1);
    repeat (3) @(negedge ring_clk);
    check_probe("probe register after accesses during a ring reset");
    for (int node = 1; node <= 4; node++)
      ring_check(node, LANE_ID, 16'(node - 1), 16'h0003, $sformatf("lane %0d LANE_ID after a ring reset", node - 1));
    wait_mid_traffic();

    // PHASE C: CORE RESET ALONE IN MID-TRAFFIC
    // Registers come back to their reset values and the last write is not replayed.
    write_probe("write before a core reset");
    fork
      pulse_before_ring_edge(1'b0, 1'b1, 1'b0);
      begin
        wait (!core_rst_n);
        adc_source = ADC_IDLE;
        collect_on = 1'b0;
      end
    join
    probe_value = PROBE_DEFAULT;
    ring_access(0, 1'b0, PROBE_REG, 16'h3C3C, RING_DONE, probe_value, 16'hFFFF,
                "read in the first ring cycle after a core reset", 1'b1, outcome, value);
    end_phase("phase B (after an ADC reset, ring reset in mid-traffic)");
    check_top_defaults("core reset");
    ring_check(3, LANE_ID, 16'd2, 16'h0003, "lane 2 after a core reset");

    // The detectors' output registers keep the last errors through the reset, but ERR_TIMING and
    // ERR_PHASE must read their reset value until a group arrives.
    for (int node = 1; node <= 4; node++) begin
      ring_check(node, LANE_ERR_TIMING, 16'h0000, 16'hFFFF, $sformatf("lane %0d ERR_TIMING after a core reset", node - 1));
      ring_check(node, LANE_ERR_PHASE, 16'h0000, 16'hFFFF, $sformatf("lane %0d ERR_PHASE after a core reset", node - 1));
    end
    load_registers();
    start_collection(1'b0);
    start_stream(0, stream_lines, 0);
    wait_mid_traffic();

    // Accesses while the core is held in reset return not ready
    @(negedge ring_clk);
    collect_on = 1'b0;
    assert_resets(1'b0, 1'b1, 1'b0);
    adc_source = ADC_IDLE;
    ring_access(0, 1'b1, PROBE_REG, new_probe(), RING_NOT_READY, 16'h0, 16'h0, "write during a core reset", 1'b0,
                outcome, value);
    ring_access(0, 1'b0, REG_ID, 16'h1234, RING_NOT_READY, 16'h0, 16'h0, "read during a core reset", 1'b0,
                outcome, value);
    ring_access(4, 1'b0, LANE_ID, 16'h4321, RING_NOT_READY, 16'h0, 16'h0, "lane read during a core reset", 1'b0,
                outcome, value);
    ring_access(1, 1'b1, LANE_STATUS, 16'h0001, RING_NOT_READY, 16'h0, 16'h0, "lane write during a core reset", 1'b0,
                outcome, value);
    release_resets(1'b0, 1'b1, 1'b0);
    repeat (2) @(negedge ring_clk);
    check_probe("probe register after accesses during a core reset");
    end_phase("phase C (after a core reset)");

    // PHASE D: ALL RESETS TOGETHER IN MID-TRAFFIC, THEN THE WHOLE STREAM
    load_registers();
    start_collection(1'b0);
    start_stream(0, stream_lines, 0);
    wait_mid_traffic();
    adc_source = ADC_RANDOM;
    collect_on = 1'b0;
    pulse_before_ring_edge(1'b1, 1'b1, 1'b1);
    adc_source = ADC_IDLE;
    ring_access(3, 1'b0, LANE_ID, 16'h0F0F, RING_LOST, 16'h0, 16'h0, "read in the first ring cycle after all resets",
                1'b1, outcome, value);
    probe_value = PROBE_DEFAULT;
    check_probe("probe register after all resets");
    load_registers();
    start_collection(1'b0);
    start_stream(0, stream_lines, 0);
    wait_stream_end();
    drain(300);
    end_phase("phase D (after all resets, whole stream)");
    read_status_after("phase D", 1'b1);

    // BUFFER OVERFLOW
    // core_clk stops while the ADC keeps writing, so the writer must overtake the reader.
    start_collection(1'b0);
    start_stream(0, stream_lines, 0);
    wait_mid_traffic();
    @(negedge core_clk);
    core_clock_on = 1'b0;
    repeat (300) @(posedge adc_wclk);
    core_clock_on = 1'b1;
    collect_on = 1'b0;
    ring_check(0, REG_STATUS, 16'h0001, 16'h0001, "STATUS after the core clock stopped");

    // Only a one written to bit 0 clears it
    ring_check(0, REG_STATUS, 16'h0001, 16'h0001, "STATUS read a second time");
    ring_write(0, REG_STATUS, 16'h0000, "STATUS write of zero");
    ring_check(0, REG_STATUS, 16'h0001, 16'h0001, "STATUS after a write of zero");
    ring_write(0, REG_STATUS, 16'h0006, "STATUS write to the other flags");
    ring_check(0, REG_STATUS, 16'h0001, 16'h0001, "STATUS after a write to the other flags");
    ring_write(0, REG_STATUS, 16'h0001, "STATUS overflow clear");
    ring_check(0, REG_STATUS, 16'h0000, 16'h0001, "STATUS after the overflow clear");
    buffer_capacity();

    // PHASE E: AN ADC RESET RECOVERS THE STREAM
    adc_reset_and_restart();
    start_collection(1'b0);
    wait_stream_end();
    drain(300);
    end_phase("phase E (ADC reset after an overflow)");
    ring_check(0, REG_STATUS, 16'h0000, 16'h0001, "STATUS at the end of phase E");

    run_sweeps();
  endtask

  // RESET SWEEPS
  // Each sweep moves one reset edge across a ring packet, one ring_clk cycle a step, with a random
  // fraction of a cycle. A seed takes every other step.
  function automatic bit sweep_step(int step);
    return ((step + seed) % 2) == 0;
  endfunction

  task automatic run_sweeps();
    int          outcome;
    logic [15:0] value;
    logic [15:0] written;
    int          latency;
    int          points = 0;
    int          node;
    real         fraction;

    latency = ring_latency < 0 ? 20 : ring_latency;

    // CORE RESET RELEASED DURING A WRITE
    // Released before the first bit, the write is done. Released later, it is done or not ready, and
    // the register holds the write only when it is done.
    for (int step = -3; step <= 44; step++) begin
      if (!sweep_step(step)) continue;
      points++;
      fraction = $urandom_range(50, 950) / 1000.0;
      written = new_probe();
      @(negedge ring_clk);
      assert_resets(1'b0, 1'b1, 1'b0);
      repeat (5) @(negedge ring_clk);
      fork
        begin
          repeat (4) @(negedge ring_clk);
          ring_access(0, 1'b1, PROBE_REG, written, step < 0 ? RING_DONE : RING_DONE_OR_NR, 16'h0, 16'h0,
                      $sformatf("write with core reset released at bit %0d", step), 1'b1, outcome, value);
        end
        begin
          #((4 + step + fraction) * RING_PERIOD);
          release_resets(1'b0, 1'b1, 1'b0);
        end
      join
      probe_value = outcome == OUT_DONE ? written : PROBE_DEFAULT;
      check_probe($sformatf("the probe register after the core reset released at bit %0d", step));
    end

    // CORE RESET ASSERTED DURING A READ OR A WRITE
    // Reads are swept across the read handshake (bits 8 to 26) and writes across the write handshake.
    for (int step = 8; step <= 40 + latency + 2; step++) begin
      bit write;
      if (!sweep_step(step) || (step > 26 && step < 32)) continue;
      points++;
      write = step >= 32;
      node = write ? 0 : (step % 5);
      fraction = $urandom_range(0, 999) / 1000.0;
      fork
        begin
          @(negedge ring_clk);
          if (write)
            ring_access(0, 1'b1, PROBE_REG, new_probe(), RING_DONE_OR_NR, 16'h0, 16'h0,
                        $sformatf("write with core reset asserted at bit %0d", step), 1'b1, outcome, value);
          else
            ring_access(node, 1'b0, node == 0 ? REG_ID : LANE_ID, 16'($urandom()), RING_DONE_OR_NR,
                        node == 0 ? 16'h4944 : 16'(node - 1), 16'hFFFF,
                        $sformatf("read of node %0d with core reset asserted at bit %0d", node, step), 1'b1,
                        outcome, value);
        end
        begin
          @(negedge ring_clk);
          #((step + fraction) * RING_PERIOD);
          assert_resets(1'b0, 1'b1, 1'b0);
          #(RESET_MIN_NS);
          release_resets(1'b0, 1'b1, 1'b0);
        end
      join
      probe_value = PROBE_DEFAULT;
      if (write) check_probe($sformatf("the probe register after a core reset at bit %0d", step));
    end

    // RING RESET RELEASED DURING A WRITE
    // The ring side is active from the third ring_clk edge after the release. A packet whose first
    // bit comes on that edge is handled, and one already under way is dropped whole.
    for (int step = -3; step <= 39; step++) begin
      int kind;
      if (!sweep_step(step)) continue;
      points++;
      fraction = $urandom_range(0, 900) / 1000.0;
      written = new_probe();
      kind = step <= -2 ? RING_DONE : RING_LOST;
      @(negedge ring_clk);
      assert_resets(1'b0, 1'b0, 1'b1);
      repeat (5) @(negedge ring_clk);
      fork
        begin
          repeat (4) @(negedge ring_clk);
          ring_access(0, 1'b1, PROBE_REG, written, kind, 16'h0, 16'h0,
                      $sformatf("write with ring reset released at bit %0d", step), 1'b1, outcome, value);
        end
        begin
          #((4 + step + fraction * 0.5) * RING_PERIOD);
          release_resets(1'b0, 1'b0, 1'b1);
        end
      join
      repeat (3) @(negedge ring_clk);
      if (outcome == OUT_DONE) probe_value = written;
      check_probe($sformatf("the probe register after the ring reset released at bit %0d", step));
    end

    // RING RESET ASSERTED DURING A WRITE
    // The packet may be cut anywhere, but the register holds either the old or the new value and
    // the ring works again afterwards.
    for (int step = 0; step <= 40 + latency + 2; step++) begin
      logic [15:0] old_value;
      if (!sweep_step(step)) continue;
      points++;
      fraction = $urandom_range(0, 999) / 1000.0;
      written = new_probe();
      old_value = probe_value;
      fork
        begin
          @(negedge ring_clk);
          ring_access(0, 1'b1, PROBE_REG, written, RING_MAY_LOSE, 16'h0, 16'h0,
                      $sformatf("write with ring reset asserted at bit %0d", step), 1'b1, outcome, value);
        end
        begin
          @(negedge ring_clk);
          #((step + fraction) * RING_PERIOD);
          assert_resets(1'b0, 1'b0, 1'b1);
          #(RESET_MIN_NS);
          release_resets(1'b0, 1'b0, 1'b1);
        end
      join
      repeat (4) @(negedge ring_clk);
      ring_read(0, PROBE_REG, $sformatf("the probe register after a ring reset at bit %0d", step), value);
      if (outcome == OUT_DONE && value != written)
        fail($sformatf("ring reset at bit %0d: the write returned done, the probe register reads %04h, not %04h", step,
                       value, written));
      else if (value != old_value && value != written)
        fail($sformatf("ring reset at bit %0d: the probe register reads %04h, neither the old %04h nor the new %04h", step,
                       value, old_value, written));
      probe_value = value;
    end
    note($sformatf("reset sweeps: %0d points", points));
  endtask

  // ADC RESET NEAR A CORE EDGE
  // make reset-step builds the bench on a netlist in which lane 0 takes win_valid lane_delay_ns behind the other
  // lanes, all on one core_clk, and defines RESET_STEP_PROBES to read the registers below. An ADC reset that falls
  // just before the edge at which a group is handed over must still give every lane the same groups, or their LMS
  // blocks fall out of step and every update is skipped. Other builds never look inside the design.
  localparam int  RESET_STEP_CYCLES = 3000;
  localparam real RESET_STEP_LOW_NS = 200.0;
  // 3,000 cycles of the workload give about 1,000 LMS steps, eight for each block of 16 groups. Fewer than 500
  // before the reset means that the LMS never ran, and then nothing is judged.
  localparam int  RESET_STEP_LEAST  = 500;

  logic       probe_window_valid;
  logic [3:0] probe_lane_valid;    // each lane's win_valid port
  logic [3:0] probe_valid_l0;
  logic [3:0] probe_group_count [4];
  logic       probe_lms_step;
  logic       probe_lms_overrun;

`ifdef RESET_STEP_PROBES
  localparam bit RESET_STEP_PROBES_ON = 1'b1;

  assign probe_window_valid   = dut.u_window.win_valid;
  assign probe_lane_valid     = {dut.u_lane3.win_valid, dut.u_lane2.win_valid, dut.u_lane1.win_valid,
                                 dut.u_lane0.win_valid};
  assign probe_valid_l0       = {dut.u_lane3.u_interp.valid_l0, dut.u_lane2.u_interp.valid_l0,
                                 dut.u_lane1.u_interp.valid_l0, dut.u_lane0.u_interp.valid_l0};
  assign probe_group_count[0] = dut.u_lane0.u_lms.group_count;
  assign probe_group_count[1] = dut.u_lane1.u_lms.group_count;
  assign probe_group_count[2] = dut.u_lane2.u_lms.group_count;
  assign probe_group_count[3] = dut.u_lane3.u_lms.group_count;
  assign probe_lms_step       = dut.u_lms.step_valid;
  assign probe_lms_overrun    = dut.u_lms.lms_overrun;
`else
  localparam bit RESET_STEP_PROBES_ON = 1'b0;
`endif

  bit  reset_step_on = 1'b0;
  real lane_delay_ns;
  int  lms_steps = 0;
  int  lms_overrun_cycles = 0;

  always @(negedge core_clk) begin
    if (reset_step_on) begin
      if (probe_lms_step === 1'b1) lms_steps++;
      if (probe_lms_overrun !== 1'b0) lms_overrun_cycles++;
    end
  end

  // LANE COPIES OF WIN_VALID
  // At every edge that changes the top's win_valid, lane 0's copy must still hold the old value 10 ps before
  // lane_delay_ns and the new one 10 ps after it, and the other lanes' copies must have the new one already.
  // The check pauses around the ADC reset, whose assertion can clear win_valid between edges.
  bit   copy_check_on = 1'b0;
  logic window_valid_mid;
  int   copy_changes = 0;
  int   copy_late = 0;
  int   copy_apart = 0;

  always @(negedge core_clk) window_valid_mid = probe_window_valid;

  always @(posedge core_clk) begin
    if (copy_check_on) begin
      logic valid_before;
      logic valid_after;
      valid_before = window_valid_mid;
      #(lane_delay_ns - 0.01);
      valid_after = probe_window_valid;
      if (probe_lane_valid[3:1] !== {3{valid_after}}) copy_apart++;
      if (valid_before !== valid_after) begin
        bit held;
        held = probe_lane_valid[0] === valid_before;
        #(0.02);
        copy_changes++;
        if (!held || probe_lane_valid[0] !== valid_after) copy_late++;
      end
    end
  end

  task automatic run_adc_reset_step();
    real         lead_ns;
    real         edge_lead;
    realtime     fall_time;
    int          steps_start;
    int          steps_before;
    int          steps_after;
    logic [3:0]  valid_at_edge;
    logic [3:0]  counts [4];
    logic [15:0] status;
    bit          in_step;
    bit          passed;
    if (!$value$plusargs("adc_reset_lead_ns=%f", lead_ns)) lead_ns = 0.5;
    if (!$value$plusargs("lane_delay_ns=%f", lane_delay_ns)) lane_delay_ns = 1.0;
    if (!RESET_STEP_PROBES_ON) begin
      fail("adc_reset_step reads registers of the design, which only the reset-step build (RESET_STEP_PROBES) gives");
      return;
    end
    if (lead_ns <= 0.0 || lead_ns >= period_ns / 2.0) begin
      fail($sformatf("adc_reset_lead_ns %.3f is not within the half period before an edge", lead_ns));
      return;
    end
    if (lane_delay_ns < 0.1 || lane_delay_ns > period_ns / 2.0) begin
      fail($sformatf("lane_delay_ns %.3f is not between 0.1 ns and half a period", lane_delay_ns));
      return;
    end
    if (!load_case("workload_8psk")) return;
    case_name = "ADC reset near a core edge";

    // POWER-UP AND THE WORKLOAD
    reset_all(1'b1);
    load_registers();
    ring_check(0, REG_CTRL, 16'h000E, 16'h000F, "CTRL 8PSK with every loop and the LMS on");
    reset_step_on = 1'b1;
    copy_check_on = 1'b1;
    start_stream(0, adc_words.size(), 0);
    steps_start = lms_steps;
    repeat (RESET_STEP_CYCLES) @(negedge core_clk);
    steps_before = lms_steps - steps_start;

    // ADC RESET IN A GROUP CYCLE
    // win_valid high at a falling edge means that the lanes take a group at the next rising edge.
    while (probe_window_valid !== 1'b1) @(negedge core_clk);
    copy_check_on = 1'b0;
    #(period_ns / 2.0 - lead_ns);
    fall_time = $realtime;
    assert_resets(1'b1, 1'b0, 1'b0);
    @(posedge core_clk);
    edge_lead = $realtime - fall_time;
    #(0.1);
    valid_at_edge = probe_valid_l0;
    #(fall_time + RESET_STEP_LOW_NS - $realtime);
    release_resets(1'b1, 1'b0, 1'b0);

    // WORKLOAD AFTER THE RELEASE
    steps_start = lms_steps;
    repeat (4) @(negedge core_clk);
    copy_check_on = 1'b1;
    repeat (RESET_STEP_CYCLES - 4) @(negedge core_clk);
    steps_after = lms_steps - steps_start;
    counts = probe_group_count;
    ring_read(0, REG_STATUS, "STATUS after the ADC reset", status);
    reset_step_on = 1'b0;
    copy_check_on = 1'b0;
    adc_source = ADC_IDLE;

    // VERDICT
    in_step = counts[1] === counts[0] && counts[2] === counts[0] && counts[3] === counts[0];
    passed = steps_before >= RESET_STEP_LEAST && 2 * steps_after >= steps_before && lms_overrun_cycles == 0 &&
             status[2] === 1'b0 && in_step && copy_changes > 0 && copy_late == 0 && copy_apart == 0 &&
             edge_lead > lead_ns - 0.002 && edge_lead < lead_ns + 0.002;
    $display("RESET-STEP %s lead %.1f ns: valid_l0 %b %b %b %b, LMS steps %0d before and %0d after, overrun cycles %0d, STATUS[2] %b, group counts %0d %0d %0d %0d, lane 0 %.1f ns late at %0d edges",
             passed ? "PASS" : "FAIL", lead_ns, valid_at_edge[0], valid_at_edge[1], valid_at_edge[2], valid_at_edge[3],
             steps_before, steps_after, lms_overrun_cycles, status[2], counts[0], counts[1], counts[2], counts[3],
             lane_delay_ns, copy_changes - copy_late);
    $display("FIGURE lms_steps_before %0d", steps_before);
    $display("FIGURE lms_steps_after %0d", steps_after);
    $display("FIGURE lms_overrun_cycles %0d", lms_overrun_cycles);

    if (edge_lead < lead_ns - 0.002 || edge_lead > lead_ns + 0.002)
      fail($sformatf("adc_rst_n fell %.3f ns before the edge, not %.3f", edge_lead, lead_ns));
    if (copy_changes == 0 || copy_late > 0)
      fail($sformatf("lane 0's win_valid missed its delay of %.3f ns at %0d of the %0d edges that changed the top's",
                     lane_delay_ns, copy_late, copy_changes));
    if (copy_apart > 0)
      fail($sformatf("lanes 1 to 3 differed from the top's win_valid in %0d cycles", copy_apart));
    if (steps_before < RESET_STEP_LEAST)
      fail($sformatf("only %0d LMS steps in %0d cycles before the reset, so the LMS did not run", steps_before,
                     RESET_STEP_CYCLES));
    if (2 * steps_after < steps_before)
      fail($sformatf("%0d LMS steps in %0d cycles after the release, %0d before the reset", steps_after,
                     RESET_STEP_CYCLES, steps_before));
    if (lms_overrun_cycles > 0)
      fail($sformatf("the top's LMS overrun was set in %0d cycles", lms_overrun_cycles));
    if (status[2] !== 1'b0)
      fail($sformatf("STATUS %04h reports an LMS overrun", status));
    if (!in_step)
      fail($sformatf("the lanes' LMS block counters read %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3]));
  endtask

  // SYNTHETIC INPUT
  // Every sample is the same complex value. With the taps at reset only the centre tap acts, so
  // every symbol is the same, and with the correlator off every soft group leaves as one word.
  function automatic logic [127:0] constant_word(int sample_i, int sample_q);
    logic [127:0] word;
    for (int j = 0; j < 8; j++) word[16*j +: 16] = {8'(sample_q), 8'(sample_i)};
    return word;
  endfunction

  int step_cycle;     // core_clk cycle in which the rotated word was sampled

  always @(posedge adc_wclk)
    if (adc_source == ADC_CONSTANT && adc_rotate_line >= 0 && adc_words_sent == adc_rotate_line + 1 &&
        step_cycle < 0)
      step_cycle = core_cycle;

  task automatic stream_constant(int words);
    adc_constant = constant_word(40, 0);
    step_cycle = -1;
    @(posedge adc_wclk);
    #(period_ns / 4.0);
    adc_words_sent = 0;
    adc_source = ADC_CONSTANT;
    while (adc_words_sent < words) @(negedge adc_wclk);
    adc_source = ADC_IDLE;
  endtask

  // PEAK THROUGHPUT
  task automatic run_peak();
    logic [15:0] groups;
    int          expected_groups;
    int          first_index;
    int          last_index;
    int          cycles;
    int          symbols;
    int          bubbles;
    real         per_cycle;
    case_name = "constant input";
    reset_all(1'b1);
    ring_write(0, REG_CTRL, 16'h0000, "CTRL all loops and the correlator off");
    start_collection(1'b0);
    adc_rotate_line = -1;
    fork
      stream_constant(4000);
      begin
        wait_symbols(400, 2000);
        longest_full_run = 0;
        peak_per_cycle = 0;
        full_cycles = 0;
      end
    join
    drain(200);
    collect_on = 1'b0;

    // Every cycle of the window except the bubbles carries a full word
    first_index = 400;
    last_index = received.size() - 400;
    cycles = received[last_index].cycle - received[first_index].cycle;
    symbols = last_index - first_index;
    per_cycle = real'(symbols) / cycles;
    bubbles = cycles - symbols / 4;
    note($sformatf("constant input: %0d symbols in %0d cycles (%0d bubbles), %.4f a cycle, longest run of full words %0d",
                   symbols, cycles, bubbles, per_cycle, longest_full_run));
    if (symbols < 40 * cycles / 11 - 8 || symbols > 40 * cycles / 11 + 8)
      fail($sformatf("%0d symbols in %0d cycles, eight samples a cycle give %0d", symbols, cycles, 40 * cycles / 11));
    if (longest_full_run < 10)
      fail($sformatf("longest run of sym_valid 1111 is %0d cycles, the bubble rate allows 10", longest_full_run));
    foreach (received[i])
      if (received[i].flag) begin
        fail($sformatf("cycle %0d: sym_frame_start with the correlator off", received[i].cycle));
        break;
      end
    foreach (received[i])
      if (received[i].data != received[0].data) begin
        fail($sformatf("symbol %0d is %04h, symbol 0 is %04h, from a constant input", i, received[i].data,
                       received[0].data));
        break;
      end

    // Groups issued follow the window rule, and all but D of them have left
    ring_read(0, REG_GROUPS, "GROUPS", groups);
    expected_groups = groups_for_samples(8 * adc_words_sent);
    if (groups != 16'(expected_groups))
      fail($sformatf("GROUPS reads %0d after %0d samples, the window rule gives %0d", groups, 8 * adc_words_sent,
                     expected_groups));
    // With alignment 0 the word sent at soft group j holds group j - 1, so the newest group stays
    if (received.size() != 4 * (int'(groups) - 16 - 1))
      fail($sformatf("%0d symbols left for %0d groups, a delay of 16 groups and one group in the packer",
                     received.size(), groups));
    if (peak_per_cycle != 4)
      fail($sformatf("at most %0d symbols left in one cycle, the output carries 4", peak_per_cycle));
    $display("FIGURE peak_symbols_per_cycle %0d", peak_per_cycle);
    $display("FIGURE peak_full_run_cycles %0d", longest_full_run);
    $display("FIGURE symbols_per_cycle %.4f", per_cycle);
  endtask

  // CARRIER LOOP LATENCY
  // A 20 degree phase step in a constant input reaches the output through the lane pipeline and the
  // symbol delay. The same step is run with the carrier loop open and closed, and the first group in
  // which the two differ is the first group derotated with the loop's correction.
  received_t open_loop_symbols[$];

  task automatic run_latency();
    int first_group;
    int corrected_group;
    int groups = 0;
    int group_cycles;
    int edges_most;
    int edges_least;
    case_name = "phase step";
    for (int closed = 0; closed <= 1; closed++) begin
      reset_all(closed == 0);
      ring_write(0, REG_CTRL, closed ? 16'h0004 : 16'h0000, "CTRL carrier loop only");
      ring_write(0, REG_CAR_GAIN, 16'h00F0, "CAR_GAIN kp 0, ki 15");
      ring_write(0, REG_SOFT_SCALE, 16'd63, "SOFT_SCALE");
      // The packer holds one more group, so each group leaves 20 groups later, two bubble periods
      ring_write(0, REG_DELAY, 16'd19, "DELAY 19");
      adc_rotation = 20.0;
      adc_rotate_line = 600;
      start_collection(1'b0);
      stream_constant(1000);
      drain(200);
      collect_on = 1'b0;
      if (closed == 0) begin
        open_loop_symbols = received;
        continue;
      end
      if (received.size() != open_loop_symbols.size()) begin
        fail($sformatf("open loop gave %0d symbols, closed loop %0d", open_loop_symbols.size(), received.size()));
        return;
      end
    end

    // First group changed by the step, and first group changed by the loop
    groups = received.size() / 4;
    first_group = -1;
    corrected_group = -1;
    for (int g = 1; g < groups && first_group < 0; g++)
      for (int k = 0; k < 4; k++)
        if (open_loop_symbols[4*g + k].data != open_loop_symbols[k].data) first_group = g;
    for (int g = 0; g < groups && corrected_group < 0; g++)
      for (int k = 0; k < 4; k++)
        if (received[4*g + k].data != open_loop_symbols[4*g + k].data) corrected_group = g;
    if (first_group < 0 || corrected_group <= first_group) begin
      fail($sformatf("phase step: first changed group %0d, first corrected group %0d", first_group, corrected_group));
      return;
    end

    // Output cycles keep the spacing of the groups at the lanes, because each group leaves a whole number
    // of bubble periods after it was formed.
    // The derotated group reaches L5 two edges after its phase register at L3.
    group_cycles = received[4*corrected_group].cycle - received[4*first_group].cycle;
    edges_most = group_cycles - 2;
    edges_least = received[4*(corrected_group - 1)].cycle - received[4*first_group].cycle - 2 + 1;
    note($sformatf("phase step sampled in cycle %0d, first changed output in cycle %0d (%0d cycles port to port, DELAY 19)",
                   step_cycle, received[4*first_group].cycle, received[4*first_group].cycle - step_cycle));
    note($sformatf("carrier loop: group %0d changed by the step, group %0d by the correction, %0d cycles apart, so the loop takes %0d to %0d edges",
                   first_group, corrected_group, group_cycles, edges_least, edges_most));
    if (edges_least > 10)
      fail($sformatf("carrier loop takes at least %0d edges, the limit is 10", edges_least));
    $display("FIGURE step_port_to_port_cycles %0d", received[4*first_group].cycle - step_cycle);
    $display("FIGURE carrier_loop_edges_max %0d", edges_most);
  endtask

  // TIMING LOOP LATENCY
  // The constant input turns into a tone at a chosen sample, and the same stream runs with the timing
  // loop open and closed. On the constant every Gardner error is exactly zero, so the closed run follows
  // the open one up to the first group that the loop moves. The tone starts at the last tap of an on-time
  // point whose fraction is zero, which gives that tap no weight, so the first symbol to change is the
  // next one, in a known group.
  localparam int TONE_SYMBOL = 85;    // a multiple of 5, so its on-time point 1.0 + 2.2m is whole
  localparam int TONE_WORDS  = 100;

  received_t timing_open_symbols[$];

  task automatic stream_tone_step(int words);
    adc_constant = constant_word(40, 0);
    tone_first_sample = 1 + 11 * TONE_SYMBOL / 5 + 2;
    @(posedge adc_wclk);
    #(period_ns / 4.0);
    adc_words_sent = 0;
    adc_source = ADC_TONE_STEP;
    while (adc_words_sent < words) @(negedge adc_wclk);
    adc_source = ADC_IDLE;
  endtask

  task automatic run_timing_latency();
    int symbols;
    int first_symbol;
    int first_group;
    int moved_group;
    int edges_most;
    int edges_least;
    case_name = "tone step";
    for (int closed = 0; closed <= 1; closed++) begin
      reset_all(1'b0);
      ring_write(0, REG_CTRL, closed ? 16'h0002 : 16'h0000, "CTRL timing loop only");
      // The packer holds one more group, so each group leaves 20 groups later, two bubble periods
      ring_write(0, REG_DELAY, 16'd19, "DELAY 19");
      start_collection(1'b0);
      stream_tone_step(TONE_WORDS);
      drain(200);
      collect_on = 1'b0;
      if (closed == 0) timing_open_symbols = received;
    end

    // First symbol changed by the tone, and first group moved by the loop
    symbols = received.size() < timing_open_symbols.size() ? received.size() : timing_open_symbols.size();
    first_symbol = -1;
    moved_group = -1;
    for (int n = 0; n < symbols && first_symbol < 0; n++)
      if (timing_open_symbols[n].data != timing_open_symbols[0].data) first_symbol = n;
    for (int n = 0; n < symbols && moved_group < 0; n++)
      if (received[n].data != timing_open_symbols[n].data) moved_group = n / 4;
    if (first_symbol != TONE_SYMBOL + 1) begin
      fail($sformatf("tone step: first changed symbol %0d, the sample alignment gives %0d", first_symbol,
                     TONE_SYMBOL + 1));
      return;
    end
    first_group = first_symbol / 4;
    if (moved_group <= first_group || 4 * moved_group + 3 >= symbols) begin
      fail($sformatf("tone step: first changed group %0d, first group moved by the loop %0d of %0d", first_group,
                     moved_group, symbols / 4));
      return;
    end

    // The loop runs from the first group's interpolants (L3) to the moved group's lane input register
    // (L0), which is issue(moved) - issue(first) - 3 edges. Only the open run's output cycles are used,
    // since there the window moves at a fixed rate and the groups leave with their spacing at the lanes.
    // A bubble just ahead of the moved group leaves a range, whose top must be within the limit.
    edges_most = timing_open_symbols[4*moved_group].cycle - timing_open_symbols[4*first_group].cycle - 3;
    edges_least = timing_open_symbols[4*(moved_group - 1)].cycle - timing_open_symbols[4*first_group].cycle - 3 + 1;
    note($sformatf("timing loop: group %0d changed by the tone, group %0d moved by the loop, so the loop takes %0d to %0d edges",
                   first_group, moved_group, edges_least, edges_most));
    if (edges_most > 11)
      fail($sformatf("timing loop takes up to %0d edges, the limit is 11", edges_most));
    $display("FIGURE timing_loop_edges_least %0d", edges_least);
    $display("FIGURE timing_loop_edges_max %0d", edges_most);
  endtask

  // LMS AND LOOP LIMITS
  // The top's taps and every lane's copy must agree once the traffic has stopped.
  task automatic check_tap_copies(string label);
    logic [15:0] master;
    for (int index = 0; index < 2 * EQ_TAPS; index++) begin
      ring_read(0, REG_TAP + 8'(index), $sformatf("%s TAP %0d", label, index), master);
      for (int node = 1; node <= 4; node++)
        ring_check(node, LANE_TAP + 8'(index), master, 16'hFFFF,
                   $sformatf("%s lane %0d TAP %0d", label, node - 1, index));
    end
  endtask

  task automatic run_lms(string list);
    run_cases(list, CHECK_CLOSED);
    check_tap_copies("after LMS");
  endtask

  // TIM_INTEG is read during the stream and must stay within the integrator's limit.
  int integ_lowest = 0;
  int integ_highest = 0;

  task automatic watch_integrator();
    logic [15:0] value;
    integ_lowest = 32767;
    integ_highest = -32768;
    while (adc_source == ADC_CASE && !adc_case_done) begin
      ring_read(0, REG_TIM_INTEG, "TIM_INTEG", value);
      if ($signed(value) < integ_lowest) integ_lowest = $signed(value);
      if ($signed(value) > integ_highest) integ_highest = $signed(value);
      if ($signed(value) > TIM_LIMIT / 2 || $signed(value) < -(TIM_LIMIT / 2))
        fail($sformatf("TIM_INTEG reads %0d, beyond the limit of %0d", $signed(value), TIM_LIMIT / 2));
    end
  endtask

  // MAIN SEQUENCE
  real watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
    if (!$value$plusargs("adc_phase=%f", adc_phase)) adc_phase = 0.1 + 0.13 * (seed % 7);
    if (!$value$plusargs("lines=%d", adc_lines_used)) adc_lines_used = 0;
    // About twice the longest normal run of each kind, in simulated time
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = test_name == "registers" || test_name == "resets" ? 2000.0 : 1000.0;
    if (!$value$plusargs("case=%s", case_arg)) case_arg = "";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 6;
    strict_sync = $test$plusargs("strict_sync");
    void'($urandom(seed));
    adc_phase = adc_phase - $floor(adc_phase);

    adc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    adc_source = ADC_IDLE;
    adc_valid = 1'b0;
    adc_data = '0;
    adc_rotate_line = -1;
    step_cycle = -1;
    ring_in_frame = 1'b0;
    ring_in_data = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_latency = -1;
    settings_ready = 1'b1;
    note($sformatf("test %s, seed %0d, period %.4f ns, adc_wclk %.3f of a period behind core_clk",
                   test_name, seed, period_ns, adc_phase));

    case (test_name)
      "workload": run_workload(case_arg == "" ? "workload_8psk" : case_arg);
      "closed":   run_cases(case_arg, CHECK_CLOSED);
      "open":     run_cases(case_arg, CHECK_OPEN);
      "registers": run_registers();
      "resets":   run_resets(case_arg);
      "adc_reset_step": run_adc_reset_step();
      "peak":     run_peak();
      "latency": begin
        run_latency();
        run_timing_latency();
      end
      "lms":      run_lms(case_arg);
      "loop_limits": begin
        watch_integ_on = 1'b1;
        run_cases(case_arg, CHECK_CLOSED);
        // TIM_INTEG is read about every 2 us, so the reads must come within a tenth of each limit
        if (integ_highest < (TIM_LIMIT / 2) * 9 / 10 || integ_lowest > -((TIM_LIMIT / 2) * 9 / 10))
          fail($sformatf("TIM_INTEG read between %0d and %0d, the case should hold it at both limits of %0d",
                         integ_lowest, integ_highest, TIM_LIMIT / 2));
        $display("FIGURE tim_integ_lowest %0d", integ_lowest);
        $display("FIGURE tim_integ_highest %0d", integ_highest);
      end
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (settings_ready);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %.0f us", watchdog_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
