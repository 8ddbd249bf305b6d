// Dual-clock sample buffer: ADC input register, four two-port SRAMs and their read registers.
module top_sbuf (
  // WRITE SIDE
  input  logic         adc_clk,
  input  logic         write_rst_n,
  input  logic [127:0] adc_data,
  input  logic         adc_valid,

  // READ SIDE
  input  logic         core_clk,
  input  logic         read_rst_n,
  input  logic         scan_en,
  input  logic         read_room,      // staging can take one more word
  output logic         read_issue,     // the SRAMs are read in this cycle
  output logic         word_valid,     // word_data enters staging at the next edge
  output logic [127:0] word_data,
  output logic         overflow        // a write was dropped
);

  localparam int PTR_W = 9;  // 256 words and a wrap bit

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is the parity of the Gray bits above it, formed on its own so that the
  // conversion is a tree of four XOR levels instead of a chain of eight.
  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    for (int i = 0; i < PTR_W; i++) begin
      value[i] = ^(gray >> i);
    end
    return value;
  endfunction

  // ADC INPUT REGISTER
  logic [127:0] adc_in_data;
  logic         adc_in_valid;

  always_ff @(posedge adc_clk) begin
    adc_in_data <= adc_data;
  end

  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      adc_in_valid <= 1'b0;
    end else begin
      adc_in_valid <= adc_valid;
    end
  end

  // WRITE POINTER AND OVERFLOW
  logic [PTR_W-1:0] write_ptr;        // words written since reset
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray_sync;
  logic [PTR_W-1:0] read_ptr_seen;    // reader position as the write side knows it
  logic [1:0]       drop_gray;        // Gray count of dropped writes
  logic [PTR_W-1:0] read_ptr;         // words read since reset
  logic [PTR_W-1:0] read_gray;
  logic             buffer_full;
  logic             write_accept;
  logic [PTR_W-1:0] write_ptr_next;

  assign buffer_full    = write_ptr == {~read_ptr_seen[PTR_W-1], read_ptr_seen[PTR_W-2:0]};
  assign write_accept   = adc_in_valid && !buffer_full;
  assign write_ptr_next = write_ptr + PTR_W'(1);

  // The Gray pointer follows the binary one by an edge, so a word is in the SRAM
  // at least one cycle before the read side can see it.
  always_ff @(posedge adc_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr     <= '0;
      write_gray    <= '0;
      read_ptr_seen <= '0;
      drop_gray     <= '0;
    end else begin
      if (write_accept) begin
        write_ptr <= write_ptr_next;
      end
      write_gray    <= to_gray(write_ptr);
      read_ptr_seen <= from_gray(read_gray_sync);
      if (adc_in_valid && buffer_full) begin
        drop_gray <= {drop_gray[0], !drop_gray[1]};
      end
    end
  end

  for (genvar i = 0; i < PTR_W; i++) begin : g_read_ptr_sync
    sync_2ff u_sync (
      .clk   (adc_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // SRAMS
  logic [3:0][31:0] sram_data;

  ram_2p_256x32 u_sbuf0 (
    .wr_clk  (adc_clk),
    .wr_en   (write_accept),
    .wr_addr (write_ptr[7:0]),
    .wr_data (adc_in_data[31:0]),
    .rd_clk  (core_clk),
    .rd_en   (read_issue),
    .rd_addr (read_ptr[7:0]),
    .rd_data (sram_data[0])
  );

  ram_2p_256x32 u_sbuf1 (
    .wr_clk  (adc_clk),
    .wr_en   (write_accept),
    .wr_addr (write_ptr[7:0]),
    .wr_data (adc_in_data[63:32]),
    .rd_clk  (core_clk),
    .rd_en   (read_issue),
    .rd_addr (read_ptr[7:0]),
    .rd_data (sram_data[1])
  );

  ram_2p_256x32 u_sbuf2 (
    .wr_clk  (adc_clk),
    .wr_en   (write_accept),
    .wr_addr (write_ptr[7:0]),
    .wr_data (adc_in_data[95:64]),
    .rd_clk  (core_clk),
    .rd_en   (read_issue),
    .rd_addr (read_ptr[7:0]),
    .rd_data (sram_data[2])
  );

  ram_2p_256x32 u_sbuf3 (
    .wr_clk  (adc_clk),
    .wr_en   (write_accept),
    .wr_addr (write_ptr[7:0]),
    .wr_data (adc_in_data[127:96]),
    .rd_clk  (core_clk),
    .rd_en   (read_issue),
    .rd_addr (read_ptr[7:0]),
    .rd_data (sram_data[3])
  );

  // READ POINTER
  logic [PTR_W-1:0] write_gray_sync;
  logic [PTR_W-1:0] write_ptr_seen;   // writer position as the read side knows it
  logic             read_pending;     // SRAM outputs hold a word
  logic [1:0]       drop_sync;
  logic [1:0]       drop_seen;
  logic [PTR_W-1:0] read_ptr_next;

  assign read_issue    = write_ptr_seen != read_ptr && read_room;
  assign read_ptr_next = read_ptr + PTR_W'(1);

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr       <= '0;
      read_gray      <= '0;
      write_ptr_seen <= '0;
      read_pending   <= 1'b0;
      word_valid     <= 1'b0;
      drop_seen      <= '0;
      overflow       <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_ptr_next;
      end
      read_gray      <= to_gray(read_ptr);
      write_ptr_seen <= from_gray(write_gray_sync);
      read_pending   <= read_issue;
      word_valid     <= read_pending;
      drop_seen      <= drop_sync;
      overflow       <= drop_sync != drop_seen;
    end
  end

  for (genvar i = 0; i < PTR_W; i++) begin : g_write_ptr_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_drop_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (read_rst_n),
      .d     (drop_gray[i]),
      .q     (drop_sync[i])
    );
  end

  // READ REGISTERS
  // Each sits beside its SRAM; the word then crosses to the central block in a cycle of its own.
  for (genvar i = 0; i < 4; i++) begin : g_read_register
    logic read_clk;
    logic [31:0] read_data;

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (read_pending),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= sram_data[i];
    end

    assign word_data[32*i +: 32] = read_data;
  end

endmodule
