// One demodulator lane: interpolator, derotator, equalizer, detectors, slicer and symbol delay.
module demod_lane
  import demod_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // WINDOW AND LOOP INPUTS
  input  logic [191:0] win_data,
  input  logic         win_valid,
  input  logic [3:0]   tim_base,
  input  logic [9:0]   tim_mu,
  input  logic [11:0]  car_phase,
  input  logic [11:0]  car_phase_mid,

  // TAP WRITE PORT
  input  logic [11:0]  eq_wr_data,
  input  logic [3:0]   eq_wr_index,
  input  logic         eq_wr_en,

  // STATIC SETTINGS
  input  logic         cfg_mode,        // 0 8PSK, 1 OQPSK
  input  logic [5:0]   cfg_soft_scale,
  input  logic [9:0]   cfg_ref_amp,
  input  logic         cfg_lms_en,
  input  logic [7:0]   cfg_delay,

  // NEIGHBOUR LINK
  input  logic [87:0]  nbr_in_data,
  output logic [87:0]  nbr_out_data,
  output logic [1:0]   nbr_out_valid,

  // LOOP ERRORS
  output logic [11:0]  err_timing,
  output logic [11:0]  err_phase,
  output logic [1:0]   err_valid,       // bit 0 timing, bit 1 phase

  // LMS GRADIENT SUMS
  output logic [15:0]  lms_grad,
  output logic [3:0]   lms_index,
  output logic         lms_valid,

  // DECISIONS AND SOFT SYMBOLS
  output logic [2:0]   dec_sym,
  output logic         dec_valid,
  output logic [15:0]  soft_sym,
  output logic         soft_valid,

  // REGISTER RING
  input  logic         ring_in_data,
  input  logic         ring_in_frame,
  output logic         ring_out_data,
  output logic         ring_out_frame,

  input  logic [1:0]   lane_id,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // LANE-EDGE RESETS
  // Each reset is asserted at once and released one edge after the port, so that the lanes
  // and the top leave reset in the same cycle. test_mode holds every internal reset off.
  logic core_rst_port_n;
  logic ring_rst_port_n;
  logic core_rst_q;
  logic ring_rst_q;
  logic core_rst_lane_n;
  logic ring_rst_lane_n;

  assign core_rst_port_n = core_rst_n | test_mode;
  assign ring_rst_port_n = ring_rst_n | test_mode;

  always_ff @(posedge core_clk or negedge core_rst_port_n) begin
    if (!core_rst_port_n) begin
      core_rst_q <= 1'b0;
    end else begin
      core_rst_q <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_port_n) begin
    if (!ring_rst_port_n) begin
      ring_rst_q <= 1'b0;
    end else begin
      ring_rst_q <= 1'b1;
    end
  end

  assign core_rst_lane_n = core_rst_q | test_mode;
  assign ring_rst_lane_n = ring_rst_q | test_mode;

  // SCAN
  // The flow stitches the chains from scan_in to scan_out. Until then the outputs are held low, because a
  // feed-through would be a combinational path from input to output that the port budgets cannot carry.
  assign scan_out = '0;

  // INTERPOLATOR (L0 TO L3)
  logic                       group_valid;
  logic                       interp_valid;
  logic signed [INTERP_W-1:0] interp_on_i;
  logic signed [INTERP_W-1:0] interp_on_q;
  logic signed [INTERP_W-1:0] interp_mid_i;
  logic signed [INTERP_W-1:0] interp_mid_q;

  lane_interp u_interp (
    .clk          (core_clk),
    .rst_n        (core_rst_lane_n),
    .scan_en      (scan_en),
    .win_data     (win_data),
    .win_valid    (win_valid),
    .tim_base     (tim_base),
    .tim_mu       (tim_mu),
    .group_valid  (group_valid),
    .interp_valid (interp_valid),
    .on_i         (interp_on_i),
    .on_q         (interp_on_q),
    .mid_i        (interp_mid_i),
    .mid_q        (interp_mid_q)
  );

  // DEROTATOR (L3 TO L5)
  logic                       derot_valid;
  logic signed [INTERP_W-1:0] derot_on_i;
  logic signed [INTERP_W-1:0] derot_on_q;
  logic signed [INTERP_W-1:0] derot_mid_i;
  logic signed [INTERP_W-1:0] derot_mid_q;

  lane_derot u_derot (
    .clk           (core_clk),
    .rst_n         (core_rst_lane_n),
    .scan_en       (scan_en),
    .car_phase     (car_phase),
    .car_phase_mid (car_phase_mid),
    .interp_valid  (interp_valid),
    .on_i          (interp_on_i),
    .on_q          (interp_on_q),
    .mid_i         (interp_mid_i),
    .mid_q         (interp_mid_q),
    .derot_valid   (derot_valid),
    .derot_on_i    (derot_on_i),
    .derot_on_q    (derot_on_q),
    .derot_mid_i   (derot_mid_i),
    .derot_mid_q   (derot_mid_q)
  );

  // NEIGHBOUR LINK (L5 TO L7)
  logic                                   pair_valid;
  logic signed [INTERP_W-1:0]             own_on_i;
  logic signed [INTERP_W-1:0]             own_on_q;
  logic signed [INTERP_W-1:0]             own_mid_i;
  logic signed [INTERP_W-1:0]             prev_on_i;
  logic signed [INTERP_W-1:0]             prev_on_q;
  logic signed [INTERP_W-1:0]             prev_mid_i;
  logic signed [INTERP_W-1:0]             prev_mid_q;
  logic                                   x_valid;
  logic [EQ_TAPS:0][INTERP_W-1:0]         x_re;
  logic [EQ_TAPS:0][INTERP_W-1:0]         x_im;
  logic [EQ_TAPS-1:0][INTERP_W-1:0]       xa_re;
  logic [EQ_TAPS-1:0][INTERP_W-1:0]       xa_im;

  lane_neighbour u_neighbour (
    .clk           (core_clk),
    .rst_n         (core_rst_lane_n),
    .scan_en       (scan_en),
    .cfg_mode      (cfg_mode),
    .derot_valid   (derot_valid),
    .derot_on_i    (derot_on_i),
    .derot_on_q    (derot_on_q),
    .derot_mid_i   (derot_mid_i),
    .derot_mid_q   (derot_mid_q),
    .nbr_in_data   (nbr_in_data),
    .nbr_out_data  (nbr_out_data),
    .nbr_out_valid (nbr_out_valid),
    .pair_valid    (pair_valid),
    .own_on_i      (own_on_i),
    .own_on_q      (own_on_q),
    .own_mid_i     (own_mid_i),
    .prev_on_i     (prev_on_i),
    .prev_on_q     (prev_on_q),
    .prev_mid_i    (prev_mid_i),
    .prev_mid_q    (prev_mid_q),
    .x_valid       (x_valid),
    .x_re          (x_re),
    .x_im          (x_im),
    .xa_re         (xa_re),
    .xa_im         (xa_im)
  );

  // GARDNER DETECTOR (L8)
  logic timing_valid;

  lane_gardner u_gardner (
    .clk        (core_clk),
    .rst_n      (core_rst_lane_n),
    .scan_en    (scan_en),
    .cfg_mode   (cfg_mode),
    .pair_valid (pair_valid),
    .own_on_i   (own_on_i),
    .own_on_q   (own_on_q),
    .own_mid_i  (own_mid_i),
    .prev_on_i  (prev_on_i),
    .prev_on_q  (prev_on_q),
    .prev_mid_i (prev_mid_i),
    .prev_mid_q (prev_mid_q),
    .err_valid  (timing_valid),
    .err_timing (err_timing)
  );

  // TAPS
  logic [EQ_TAPS-1:0][TAP_W-1:0]   tap_re;
  logic [EQ_TAPS-1:0][TAP_W-1:0]   tap_im;
  logic [EQ_TAPS-1:0][TAP_W/2-1:0] tap_re_one;
  logic [EQ_TAPS-1:0][TAP_W/2-1:0] tap_re_two;
  logic [EQ_TAPS-1:0][TAP_W/2-1:0] tap_im_one;
  logic [EQ_TAPS-1:0][TAP_W/2-1:0] tap_im_two;

  lane_taps u_taps (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_lane_n),
    .scan_en     (scan_en),
    .eq_wr_data  (eq_wr_data),
    .eq_wr_index (eq_wr_index),
    .eq_wr_en    (eq_wr_en),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .tap_re_one  (tap_re_one),
    .tap_re_two  (tap_re_two),
    .tap_im_one  (tap_im_one),
    .tap_im_two  (tap_im_two)
  );

  // EQUALIZER (L7 TO L9)
  logic                           z_valid;
  logic                           z_mode;
  logic [INTERP_W-1:0]            z_re;
  logic [INTERP_W-1:0]            z_im;
  logic [EQ_TAPS:0][INTERP_W-1:0] z_window_re;
  logic [EQ_TAPS:0][INTERP_W-1:0] z_window_im;

  lane_equalizer u_equalizer (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_lane_n),
    .cfg_mode    (cfg_mode),
    .x_valid     (x_valid),
    .x_re        (x_re),
    .x_im        (x_im),
    .xa_re       (xa_re),
    .xa_im       (xa_im),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .tap_re_one  (tap_re_one),
    .tap_re_two  (tap_re_two),
    .tap_im_one  (tap_im_one),
    .tap_im_two  (tap_im_two),
    .z_valid     (z_valid),
    .z_mode      (z_mode),
    .z_re        (z_re),
    .z_im        (z_im),
    .z_window_re (z_window_re),
    .z_window_im (z_window_im)
  );

  // SLICER AND COSTAS DETECTOR (L10)
  logic        slice_valid;
  logic [15:0] soft_symbol;
  logic        err_neg_re;
  logic        err_neg_im;

  lane_slicer u_slicer (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_lane_n),
    .cfg_soft_scale (cfg_soft_scale),
    .cfg_ref_amp    (cfg_ref_amp),
    .z_valid        (z_valid),
    .z_mode         (z_mode),
    .z_re           (z_re),
    .z_im           (z_im),
    .dec_valid      (slice_valid),
    .dec_sym        (dec_sym),
    .err_phase      (err_phase),
    .soft_symbol    (soft_symbol),
    .err_neg_re     (err_neg_re),
    .err_neg_im     (err_neg_im)
  );

  assign dec_valid = slice_valid;
  assign err_valid = {slice_valid, timing_valid};

  // LMS GRADIENT SUMS
  logic lms_overrun;

  lane_lms u_lms (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_lane_n),
    .scan_en     (scan_en),
    .cfg_lms_en  (cfg_lms_en),
    .z_mode      (z_mode),
    .z_window_re (z_window_re),
    .z_window_im (z_window_im),
    .err_valid   (slice_valid),
    .err_neg_re  (err_neg_re),
    .err_neg_im  (err_neg_im),
    .lms_grad    (lms_grad),
    .lms_index   (lms_index),
    .lms_valid   (lms_valid),
    .lms_overrun (lms_overrun)
  );

  // SYMBOL DELAY (L11 TO L13)
  lane_symbuf u_symbuf (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_lane_n),
    .cfg_delay  (cfg_delay),
    .sym_valid  (slice_valid),
    .sym_soft   (soft_symbol),
    .soft_valid (soft_valid),
    .soft_sym   (soft_sym)
  );

  // REGISTERS
  lane_regs u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_lane_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_lane_n),
    .lane_id        (lane_id),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .lms_overrun    (lms_overrun),
    .err_valid      (err_valid),
    .err_timing     (err_timing),
    .err_phase      (err_phase),
    .tap_re         (tap_re),
    .tap_im         (tap_im)
  );

  // ASSERTIONS
  // The checks start after the first reset that is low at three edges. From an arbitrary start the
  // synchronised reset can be low at two, which leaves the registers without a reset arbitrary.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_edges <= {reset_edges[1:0], !core_rst_lane_n};
    if (&reset_edges) begin
      reset_seen <= 1'b1;
    end
  end

  // STAGE COUNTS
  // The loop latencies of the top rest on these distances from the L0 valid.
  a_link_own_stage : assert property (
    @(posedge core_clk) disable iff (!core_rst_lane_n || !reset_seen)
    nbr_out_valid[0] == $past(group_valid, 5)
  );

  a_link_forward_stage : assert property (
    @(posedge core_clk) disable iff (!core_rst_lane_n || !reset_seen)
    nbr_out_valid[1] == $past(group_valid, 6)
  );

  a_timing_error_stage : assert property (
    @(posedge core_clk) disable iff (!core_rst_lane_n || !reset_seen)
    err_valid[0] == $past(group_valid, 8)
  );

  a_phase_error_stage : assert property (
    @(posedge core_clk) disable iff (!core_rst_lane_n || !reset_seen)
    err_valid[1] == $past(group_valid, 10)
  );

endmodule
