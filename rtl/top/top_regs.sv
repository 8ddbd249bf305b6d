// Top register file (ring node 0) with the settings of the lanes and the top units.
module top_regs
  import demod_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  // REGISTER RING
  input  logic                       ring_in_data,
  input  logic                       ring_in_frame,
  output logic                       ring_out_data,
  output logic                       ring_out_frame,

  // SETTINGS
  output logic                       cfg_mode,          // 0 8PSK, 1 OQPSK
  output logic                       cfg_tim_en,
  output logic                       cfg_car_en,
  output logic                       cfg_lms_en,
  output logic                       cfg_corr_en,
  output logic [5:0]                 cfg_soft_scale,
  output logic [9:0]                 cfg_ref_amp,
  output logic [3:0][7:0]            cfg_delay,         // one copy a lane, lane k in [k]
  output logic [3:0]                 cfg_tim_kp,
  output logic [3:0]                 cfg_tim_ki,
  output logic [3:0]                 cfg_car_kp,
  output logic [3:0]                 cfg_car_ki,
  output logic [3:0]                 cfg_lms_step,
  output logic [5:0]                 cfg_sync_thresh,
  output logic [31:0]                cfg_sync_i,
  output logic [31:0]                cfg_sync_q,
  output logic [31:0]                cfg_sync_x,

  // CARRIER FREQUENCY
  output logic                       car_freq_load,     // one cycle, loads omega
  output logic [23:0]                car_freq_value,
  input  logic [23:0]                car_omega,         // running omega

  // TAP WRITES FROM THE RING
  output logic                       tap_wr_en,
  output logic [3:0]                 tap_wr_index,      // {tap, component}
  output logic [TAP_W-1:0]           tap_wr_data,
  input  logic [2*EQ_TAPS-1:0][TAP_W-1:0] tap_value,    // master taps, index {tap, component}

  // STATUS AND COUNTERS
  input  logic                       overflow_set,      // any cycle it is high sets STATUS[0]
  input  logic                       sync_found,        // one cycle, sets STATUS[1]
  input  logic [2:0]                 sync_rotation,
  input  logic                       sync_skew,
  input  logic                       lms_overrun,       // one cycle, sets STATUS[2]
  input  logic [15:0]                tim_integ,         // sign-extended
  input  logic                       group_issued       // win_valid of an issued group
);

  // ADDRESSES
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_SOFT_SCALE  = 8'h02;
  localparam logic [7:0] ADDR_REF_AMP     = 8'h03;
  localparam logic [7:0] ADDR_DELAY       = 8'h04;
  localparam logic [7:0] ADDR_TIM_GAIN    = 8'h05;
  localparam logic [7:0] ADDR_CAR_GAIN    = 8'h06;
  localparam logic [7:0] ADDR_LMS_STEP    = 8'h07;
  localparam logic [7:0] ADDR_CAR_FREQ_LO = 8'h08;
  localparam logic [7:0] ADDR_CAR_FREQ_HI = 8'h09;
  localparam logic [7:0] ADDR_SYNC_THRESH = 8'h0A;
  localparam logic [7:0] ADDR_SYNC_I_LO   = 8'h10;
  localparam logic [7:0] ADDR_SYNC_I_HI   = 8'h11;
  localparam logic [7:0] ADDR_SYNC_Q_LO   = 8'h12;
  localparam logic [7:0] ADDR_SYNC_Q_HI   = 8'h13;
  localparam logic [7:0] ADDR_SYNC_X_LO   = 8'h14;
  localparam logic [7:0] ADDR_SYNC_X_HI   = 8'h15;
  localparam logic [7:0] ADDR_STATUS      = 8'h20;
  localparam logic [7:0] ADDR_TIM_INTEG   = 8'h21;
  localparam logic [7:0] ADDR_GROUPS      = 8'h22;
  localparam logic [7:0] ADDR_TAP         = 8'h30;

  // FIXED RESET VALUES
  localparam logic [15:0] ID_VALUE           = 16'h4944;
  localparam logic [4:0]  CTRL_DEFAULT       = 5'h1E;
  localparam logic [5:0]  SOFT_SCALE_DEFAULT = 6'd32;
  localparam logic [7:0]  DELAY_DEFAULT      = 8'd16;

  // RING NODE
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .node_id        (3'd0),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // WRITE DECODE
  logic write;
  logic tap_address;

  assign write       = reg_req && reg_write;
  assign tap_address = reg_addr >= ADDR_TAP && reg_addr < ADDR_TAP + 8'(2 * EQ_TAPS);

  // SETTINGS REGISTERS
  logic [4:0]  ctrl;
  logic [7:0]  tim_gain;
  logic [7:0]  car_gain;
  logic [15:0] car_freq_low;   // held until CAR_FREQ_HI is written

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl            <= CTRL_DEFAULT;
      cfg_soft_scale  <= SOFT_SCALE_DEFAULT;
      cfg_ref_amp     <= REG_DEFAULT_REF_AMP;
      tim_gain        <= REG_DEFAULT_TIM_GAIN;
      car_gain        <= REG_DEFAULT_CAR_GAIN;
      cfg_lms_step    <= REG_DEFAULT_LMS_STEP;
      car_freq_low    <= '0;
      cfg_sync_thresh <= REG_DEFAULT_SYNC_THRESH;
      cfg_sync_i      <= REG_DEFAULT_SYNC_I;
      cfg_sync_q      <= REG_DEFAULT_SYNC_Q;
      cfg_sync_x      <= REG_DEFAULT_SYNC_X;
    end else if (write) begin
      case (reg_addr)
        ADDR_CTRL:        ctrl                  <= reg_wdata[4:0];
        ADDR_SOFT_SCALE:  cfg_soft_scale        <= reg_wdata[5:0];
        ADDR_REF_AMP:     cfg_ref_amp           <= reg_wdata[9:0];
        ADDR_TIM_GAIN:    tim_gain              <= reg_wdata[7:0];
        ADDR_CAR_GAIN:    car_gain              <= reg_wdata[7:0];
        ADDR_LMS_STEP:    cfg_lms_step          <= reg_wdata[3:0];
        ADDR_CAR_FREQ_LO: car_freq_low          <= reg_wdata;
        ADDR_SYNC_THRESH: cfg_sync_thresh       <= reg_wdata[5:0];
        ADDR_SYNC_I_LO:   cfg_sync_i[15:0]      <= reg_wdata;
        ADDR_SYNC_I_HI:   cfg_sync_i[31:16]     <= reg_wdata;
        ADDR_SYNC_Q_LO:   cfg_sync_q[15:0]      <= reg_wdata;
        ADDR_SYNC_Q_HI:   cfg_sync_q[31:16]     <= reg_wdata;
        ADDR_SYNC_X_LO:   cfg_sync_x[15:0]      <= reg_wdata;
        ADDR_SYNC_X_HI:   cfg_sync_x[31:16]     <= reg_wdata;
        default: ;
      endcase
    end
  end

  // LANE DELAY
  // DELAY is held once for each lane, so that each copy can sit beside its lane, which
  // spends most of the cycle on it. keep stops synthesis from merging the copies.
  for (genvar k = 0; k < 4; k++) begin : g_delay
    (* keep *)
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        cfg_delay[k] <= DELAY_DEFAULT;
      end else if (write && reg_addr == ADDR_DELAY) begin
        cfg_delay[k] <= reg_wdata[7:0];
      end
    end
  end

  assign cfg_mode    = ctrl[0];
  assign cfg_tim_en  = ctrl[1];
  assign cfg_car_en  = ctrl[2];
  assign cfg_lms_en  = ctrl[3];
  assign cfg_corr_en = ctrl[4];
  assign cfg_tim_kp  = tim_gain[3:0];
  assign cfg_tim_ki  = tim_gain[7:4];
  assign cfg_car_kp  = car_gain[3:0];
  assign cfg_car_ki  = car_gain[7:4];

  // WRITES PASSED TO THE CARRIER LOOP AND THE TAPS
  assign car_freq_load  = write && reg_addr == ADDR_CAR_FREQ_HI;
  assign car_freq_value = {reg_wdata[7:0], car_freq_low};

  assign tap_wr_en    = write && tap_address;
  assign tap_wr_index = reg_addr[3:0];
  assign tap_wr_data  = reg_wdata[TAP_W-1:0];

  // STATUS
  // A write of 1 clears a sticky flag even when the flag is set again in the same cycle.
  logic       status_overflow;
  logic       status_sync;
  logic       status_overrun;
  logic [2:0] status_rotation;
  logic       status_skew;
  logic       status_write;

  assign status_write = write && reg_addr == ADDR_STATUS;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_overflow <= 1'b0;
      status_sync     <= 1'b0;
      status_overrun  <= 1'b0;
      status_rotation <= '0;
      status_skew     <= 1'b0;
    end else begin
      if (status_write && reg_wdata[0]) begin
        status_overflow <= 1'b0;
      end else if (overflow_set) begin
        status_overflow <= 1'b1;
      end

      if (status_write && reg_wdata[1]) begin
        status_sync <= 1'b0;
      end else if (sync_found) begin
        status_sync <= 1'b1;
      end

      if (status_write && reg_wdata[2]) begin
        status_overrun <= 1'b0;
      end else if (lms_overrun) begin
        status_overrun <= 1'b1;
      end

      if (sync_found) begin
        status_rotation <= sync_rotation;
        status_skew     <= sync_skew;
      end
    end
  end

  // GROUP COUNTER
  logic [15:0] group_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_count <= '0;
    end else if (group_issued) begin
      group_count <= group_count + 16'd1;
    end
  end

  // READ MUX
  // reg_addr holds still from the request, so the node samples this a cycle later.
  logic [TAP_W-1:0] tap_read;

  assign tap_read = tap_value[reg_addr[3:0]];

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID:          reg_rdata = ID_VALUE;
      ADDR_CTRL:        reg_rdata = {11'd0, ctrl};
      ADDR_SOFT_SCALE:  reg_rdata = {10'd0, cfg_soft_scale};
      ADDR_REF_AMP:     reg_rdata = {6'd0, cfg_ref_amp};
      ADDR_DELAY:       reg_rdata = {8'd0, cfg_delay[0]};
      ADDR_TIM_GAIN:    reg_rdata = {8'd0, tim_gain};
      ADDR_CAR_GAIN:    reg_rdata = {8'd0, car_gain};
      ADDR_LMS_STEP:    reg_rdata = {12'd0, cfg_lms_step};
      ADDR_CAR_FREQ_LO: reg_rdata = car_omega[15:0];
      ADDR_CAR_FREQ_HI: reg_rdata = {8'd0, car_omega[23:16]};
      ADDR_SYNC_THRESH: reg_rdata = {10'd0, cfg_sync_thresh};
      ADDR_SYNC_I_LO:   reg_rdata = cfg_sync_i[15:0];
      ADDR_SYNC_I_HI:   reg_rdata = cfg_sync_i[31:16];
      ADDR_SYNC_Q_LO:   reg_rdata = cfg_sync_q[15:0];
      ADDR_SYNC_Q_HI:   reg_rdata = cfg_sync_q[31:16];
      ADDR_SYNC_X_LO:   reg_rdata = cfg_sync_x[15:0];
      ADDR_SYNC_X_HI:   reg_rdata = cfg_sync_x[31:16];
      ADDR_STATUS:      reg_rdata = {8'd0, status_skew, status_rotation, 1'b0, status_overrun, status_sync, status_overflow};
      ADDR_TIM_INTEG:   reg_rdata = tim_integ;
      ADDR_GROUPS:      reg_rdata = group_count;
      default: begin
        if (tap_address) begin
          reg_rdata = {{(16 - TAP_W){tap_read[TAP_W-1]}}, tap_read};
        end
      end
    endcase
  end

endmodule
