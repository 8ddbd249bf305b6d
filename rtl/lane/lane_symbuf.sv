// Soft-symbol delay of D groups through the lane SRAM.
module lane_symbuf (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  cfg_delay,      // lane port, registered here

  // L10 soft symbol
  input  logic        sym_valid,
  input  logic [15:0] sym_soft,

  // L13 delayed soft symbol
  output logic        soft_valid,
  output logic [15:0] soft_sym
);

  // DELAY SETTING
  logic [7:0] delay_q;
  logic       delay_change;
  logic [7:0] delay;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      delay_q <= '0;
    end else begin
      delay_q <= cfg_delay;
    end
  end

  assign delay_change = cfg_delay != delay_q;
  assign delay        = (delay_q == 8'd0) ? 8'd1 : delay_q;

  // ADDRESSES AND FILL COUNT
  // The fill count restarts when a new delay is loaded, and a group written in that cycle is not counted.
  logic [7:0] wr_addr;
  logic [7:0] rd_addr;
  logic [7:0] fill_count;
  logic       filled;

  assign rd_addr = wr_addr - delay;
  assign filled  = fill_count >= delay;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_addr    <= '0;
      fill_count <= '0;
    end else begin
      if (sym_valid) begin
        wr_addr <= wr_addr + 8'd1;
      end
      if (delay_change) begin
        fill_count <= '0;
      end else if (sym_valid && fill_count != 8'hff) begin
        fill_count <= fill_count + 8'd1;
      end
    end
  end

  // SYMBOL SRAM
  logic [31:0] rd_data;

  ram_2p_256x32 u_ram (
    .wr_clk  (core_clk),
    .wr_en   (sym_valid),
    .wr_addr (wr_addr),
    .wr_data ({16'd0, sym_soft}),
    .rd_clk  (core_clk),
    .rd_en   (sym_valid),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // READ REGISTER AND OUTPUT
  logic        valid_l11;
  logic        valid_l12;
  logic [15:0] read_l12;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_l11  <= 1'b0;
      valid_l12  <= 1'b0;
      soft_valid <= 1'b0;
    end else begin
      valid_l11  <= sym_valid && filled;
      valid_l12  <= valid_l11;
      soft_valid <= valid_l12;
    end
  end

  always_ff @(posedge core_clk) begin
    read_l12 <= rd_data[15:0];
    soft_sym <= read_l12;
  end

  // ASSERTIONS
  // The checks start after the first reset that is low at three edges. From an arbitrary start the
  // synchronised reset can be low at two, which leaves the registers without a reset arbitrary.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_edges <= {reset_edges[1:0], !core_rst_n};
    if (&reset_edges) begin
      reset_seen <= 1'b1;
    end
  end

  ports_on_different_addresses: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) !(sym_valid && rd_addr == wr_addr));

endmodule
