// One register ring node: a one-bit shift stage with a toggle handshake to the core registers.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,     // ring-domain reset, already synchronised
  input  logic        core_clk,
  input  logic        core_rst_n,     // core-domain reset, already synchronised
  input  logic [2:0]  node_id,        // 0 top, 1..4 lanes 0..3
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,  // one ring_clk stage after ring_in
  output logic        ring_out_frame,
  output logic        reg_req,        // core_clk: one-cycle request
  output logic        reg_write,      // with reg_req: 1 write, 0 read
  output logic [7:0]  reg_addr,       // stable from reg_req until the next request
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata       // read data for reg_addr, sampled one core_clk cycle after reg_req
);

  // PACKET BIT POSITIONS
  localparam logic [5:0] BIT_HEADER_END = 6'd12;  // bits 0-11 are all held
  localparam logic [5:0] BIT_DATA_FIRST = 6'd20;
  localparam logic [5:0] BIT_DATA_LAST  = 6'd35;
  localparam logic [5:0] BIT_DONE       = 6'd36;
  localparam logic [5:0] BIT_NOT_READY  = 6'd37;
  localparam logic [5:0] BIT_PAST_END   = 6'd40;

  // OTHER DOMAIN'S RESET
  // Each synchroniser falls with the other domain's reset at once and rises two edges after its release. Its
  // output is registered once more in this domain, and only that register holds this domain's half of the
  // handshake in reset, synchronously: no register here samples a signal that the other domain's reset clears
  // at an arbitrary moment. The other domain's toggle passes two stages before it is seen, so the flag has
  // fallen by then and a toggle cleared by that reset is never taken for a request or an answer. The flops
  // keep their own domain's asynchronous reset and stay scan-controllable.
  logic core_up_sync;  // ring_clk, falls with the core reset at once
  logic ring_up_sync;  // core_clk, falls with the ring reset at once
  logic core_up;       // ring_clk
  logic ring_up;       // core_clk

  sync_2ff u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_up_sync)
  );

  sync_2ff u_ring_up_sync (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_up_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_up_sync;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= ring_up_sync;
    end
  end

  // RING SIDE
  logic [5:0]  bit_count;      // index of the incoming bit
  logic        frame_seen;     // ring_in_frame of the previous cycle, also during reset
  logic        pkt_live;       // packet began while the node was running
  logic [11:0] header;         // node, write flag, address
  logic [15:0] data;           // write data in, read data out
  logic [11:3] req_header;     // write flag and address of the issued access
  logic [15:0] req_data;       // write data of the issued access
  logic        pkt_match;
  logic        pkt_wait;       // read started, data not yet back
  logic        pkt_loaded;     // read data held in data
  logic        pkt_not_ready;
  logic        req_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic [15:0] rdata_hold;     // core_clk
  logic        req_sync;       // core_clk
  logic        req_seen;
  logic        req_event;
  logic        reg_ack;        // cycle after reg_req, read data sampled
  logic        ack_toggle;

  logic header_match;
  logic header_write;
  logic in_data_bits;
  logic ring_busy;
  logic node_ready;
  logic ack_event;
  logic start_read;
  logic start_write;
  logic issue;
  logic load_rdata;
  logic out_next;
  logic passing;

  assign header_match = pkt_live && header[2:0] == node_id;
  assign header_write = header[3];
  assign in_data_bits = bit_count >= BIT_DATA_FIRST && bit_count <= BIT_DATA_LAST;

  assign ring_busy  = req_toggle ^ ack_sync;
  assign node_ready = core_up && !ring_busy;
  assign ack_event  = (ack_sync ^ ack_seen) && core_up;

  assign start_read  = ring_in_frame && bit_count == BIT_HEADER_END && header_match && !header_write;
  assign start_write = ring_in_frame && bit_count == BIT_DONE && pkt_match && header_write;
  assign issue       = (start_read || start_write) && node_ready;

  // A late answer is ignored, and the read is reported as not ready at bit 20.
  assign load_rdata = ring_in_frame && pkt_wait && ack_event && bit_count < BIT_DATA_FIRST;

  // A packet that was under way when the node left reset is dropped whole. Passing its rest
  // would let the next node, which saw this node's outputs held low, take it for a new packet.
  assign passing = ring_in_frame && (pkt_live || !frame_seen);

  always_comb begin
    out_next = ring_in_data;
    if (ring_in_frame && !passing) begin
      out_next = 1'b0;
    end
    if (ring_in_frame && pkt_match) begin
      if (in_data_bits && pkt_loaded) begin
        out_next = data[0];
      end
      if (bit_count == BIT_DONE && (pkt_loaded || (header_write && node_ready))) begin
        out_next = 1'b1;
      end
      if (bit_count == BIT_NOT_READY && pkt_not_ready) begin
        out_next = 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 1'b0;
      ring_out_frame <= 1'b0;
      bit_count      <= '0;
      pkt_live       <= 1'b0;
      pkt_match      <= 1'b0;
      pkt_wait       <= 1'b0;
      pkt_loaded     <= 1'b0;
      pkt_not_ready  <= 1'b0;
    end else begin
      ring_out_data  <= out_next;
      ring_out_frame <= passing;

      if (!ring_in_frame) begin
        bit_count     <= '0;
        pkt_live      <= 1'b0;
        pkt_match     <= 1'b0;
        pkt_wait      <= 1'b0;
        pkt_loaded    <= 1'b0;
        pkt_not_ready <= 1'b0;
      end else begin
        if (bit_count != BIT_PAST_END) begin
          bit_count <= bit_count + 6'd1;
        end

        if (!frame_seen) begin
          pkt_live <= 1'b1;
        end

        if (bit_count == BIT_HEADER_END) begin
          pkt_match <= header_match;
        end

        if (start_read) begin
          pkt_wait      <= node_ready;
          pkt_not_ready <= !node_ready;
        end

        if (load_rdata) begin
          pkt_wait   <= 1'b0;
          pkt_loaded <= 1'b1;
        end

        if (bit_count == BIT_DATA_FIRST) begin
          pkt_wait <= 1'b0;
          if (pkt_match && !header_write && !pkt_loaded) begin
            pkt_not_ready <= 1'b1;
          end
        end

        if (start_write && !node_ready) begin
          pkt_not_ready <= 1'b1;
        end
      end
    end
  end

  // These flops have no reset. frame_seen keeps sampling during reset, so that a packet whose
  // first bit arrives in the first cycle after release is told from one cut by the reset.
  // Header and data are read only after a packet has filled them.
  always_ff @(posedge ring_clk) begin
    frame_seen <= ring_in_frame;

    if (ring_in_frame && bit_count < BIT_HEADER_END) begin
      header <= {ring_in_data, header[11:1]};
    end

    // The issued access is held apart from the shift registers, which the next packet refills while the core
    // may still be stopped. Copying from them let a refused write land once the core clock ran again.
    if (issue) begin
      req_header <= header[11:3];
      req_data   <= data;
    end

    if (load_rdata) begin
      data <= rdata_hold;
    end else if (ring_in_frame && pkt_match && in_data_bits) begin
      data <= {ring_in_data, data[15:1]};
    end
  end

  // RING HALF OF THE HANDSHAKE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req_toggle <= 1'b0;
      ack_seen   <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (!core_up) begin
        req_toggle <= 1'b0;
      end else if (issue) begin
        req_toggle <= !req_toggle;
      end
    end
  end

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // CORE HALF OF THE HANDSHAKE
  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign req_event = (req_sync ^ req_seen) && ring_up;

  // Read data has no reset: the ring side may load it in the cycle in which the core reset falls, and then takes
  // the whole answer.
  always_ff @(posedge core_clk) begin
    if (reg_ack && !reg_write) begin
      rdata_hold <= reg_rdata;
    end
  end

  // The issued header and data are copied only on a synchronised request edge, when the ring side holds them still.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen   <= 1'b0;
      reg_req    <= 1'b0;
      reg_ack    <= 1'b0;
      reg_write  <= 1'b0;
      reg_addr   <= '0;
      reg_wdata  <= '0;
      ack_toggle <= 1'b0;
    end else begin
      req_seen <= req_sync;
      reg_req  <= req_event;
      reg_ack  <= reg_req;

      if (req_event) begin
        reg_write <= req_header[3];
        reg_addr  <= req_header[11:4];
        reg_wdata <= req_data;
      end

      if (!ring_up) begin
        ack_toggle <= 1'b0;
      end else if (reg_ack) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

endmodule
