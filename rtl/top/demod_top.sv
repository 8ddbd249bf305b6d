// Igloolik-DEMOD: sample buffer, loops, LMS, correlator, packer and register ring around four lanes.
module demod_top
  import demod_pkg::*;
(
  // ADC
  input  logic         adc_wclk,
  input  logic         adc_rst_n,
  input  logic [127:0] adc_data,
  input  logic         adc_valid,

  // SOFT SYMBOLS
  output logic [63:0]  sym_data,
  output logic [3:0]   sym_valid,
  output logic         sym_frame_start,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_data,
  input  logic         ring_in_frame,
  output logic         ring_out_data,
  output logic         ring_out_frame,

  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic adc_root_clk;
  logic core_root_clk;
  logic ring_root_clk;
  logic buffer_write_rst_n;
  logic buffer_read_rst_n;
  logic core_sync_rst_n;
  logic ring_sync_rst_n;

  top_clocks u_clocks (
    .adc_wclk      (adc_wclk),
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .adc_root_clk  (adc_root_clk),
    .core_root_clk (core_root_clk),
    .ring_root_clk (ring_root_clk)
  );

  top_resets u_resets (
    .adc_clk            (adc_root_clk),
    .core_clk           (core_root_clk),
    .ring_clk           (ring_root_clk),
    .adc_rst_n          (adc_rst_n),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .buffer_write_rst_n (buffer_write_rst_n),
    .buffer_read_rst_n  (buffer_read_rst_n),
    .core_sync_rst_n    (core_sync_rst_n),
    .ring_sync_rst_n    (ring_sync_rst_n)
  );

  // LANE OUTPUTS, lane k in [k]
  // The lanes run in step, so the top takes every valid flag from lane 0 alone.
  logic [3:0][87:0]        nbr_out_data;
  logic [3:0][1:0]         nbr_out_valid;
  logic [3:0][ERR_W-1:0]   err_timing;
  logic [3:0][ERR_W-1:0]   err_phase;
  logic [3:0][1:0]         err_valid;
  logic [3:0][GRAD_W-1:0]  lms_grad;
  logic [3:0][3:0]         lms_index;
  logic [3:0]              lms_valid;
  logic [3:0][2:0]         dec_sym;
  logic [3:0]              dec_valid;
  logic [3:0][15:0]        soft_sym;
  logic [3:0]              soft_valid;
  logic [3:0][7:0]         lane_scan_out;

  // REGISTERS AND RING
  // The ring runs ring_in, top node, lanes 0 to 3, ring_out.
  logic [4:0]              ring_data;
  logic [4:0]              ring_frame;
  logic                    cfg_mode;
  logic                    cfg_tim_en;
  logic                    cfg_car_en;
  logic                    cfg_lms_en;
  logic                    cfg_corr_en;
  logic [5:0]              cfg_soft_scale;
  logic [9:0]              cfg_ref_amp;
  logic [3:0][7:0]         cfg_delay;
  logic [3:0]              cfg_tim_kp;
  logic [3:0]              cfg_tim_ki;
  logic [3:0]              cfg_car_kp;
  logic [3:0]              cfg_car_ki;
  logic [3:0]              cfg_lms_step;
  logic [5:0]              cfg_sync_thresh;
  logic [31:0]             cfg_sync_i;
  logic [31:0]             cfg_sync_q;
  logic [31:0]             cfg_sync_x;
  logic                    car_freq_load;
  logic [23:0]             car_freq_value;
  logic [23:0]             car_omega;
  logic                    tap_wr_en;
  logic [3:0]              tap_wr_index;
  logic [TAP_W-1:0]        tap_wr_data;
  logic [2*EQ_TAPS-1:0][TAP_W-1:0] tap_value;
  logic                    buffer_overflow;
  logic                    sync_found;
  logic [7:0]              sync_group;
  logic [1:0]              sync_align;
  logic [2:0]              sync_rotation;
  logic                    sync_skew;
  logic                    lms_overrun;
  logic [15:0]             tim_integ;
  logic                    win_valid;

  top_regs u_regs (
    .core_clk        (core_root_clk),
    .core_rst_n      (core_sync_rst_n),
    .ring_clk        (ring_root_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_data[0]),
    .ring_out_frame  (ring_frame[0]),
    .cfg_mode        (cfg_mode),
    .cfg_tim_en      (cfg_tim_en),
    .cfg_car_en      (cfg_car_en),
    .cfg_lms_en      (cfg_lms_en),
    .cfg_corr_en     (cfg_corr_en),
    .cfg_soft_scale  (cfg_soft_scale),
    .cfg_ref_amp     (cfg_ref_amp),
    .cfg_delay       (cfg_delay),
    .cfg_tim_kp      (cfg_tim_kp),
    .cfg_tim_ki      (cfg_tim_ki),
    .cfg_car_kp      (cfg_car_kp),
    .cfg_car_ki      (cfg_car_ki),
    .cfg_lms_step    (cfg_lms_step),
    .cfg_sync_thresh (cfg_sync_thresh),
    .cfg_sync_i      (cfg_sync_i),
    .cfg_sync_q      (cfg_sync_q),
    .cfg_sync_x      (cfg_sync_x),
    .car_freq_load   (car_freq_load),
    .car_freq_value  (car_freq_value),
    .car_omega       (car_omega),
    .tap_wr_en       (tap_wr_en),
    .tap_wr_index    (tap_wr_index),
    .tap_wr_data     (tap_wr_data),
    .tap_value       (tap_value),
    .overflow_set    (buffer_overflow),
    .sync_found      (sync_found),
    .sync_rotation   (sync_rotation),
    .sync_skew       (sync_skew),
    .lms_overrun     (lms_overrun),
    .tim_integ       (tim_integ),
    .group_issued    (win_valid)
  );

  assign ring_out_data  = ring_data[4];
  assign ring_out_frame = ring_frame[4];

  // SAMPLE BUFFER AND WINDOW
  logic                    read_room;
  logic                    read_issue;
  logic                    word_valid;
  logic [127:0]            word_data;
  logic [3:0]              window_offset;
  logic [4:0][9:0]         window_select;
  logic [1:0]              drop_words;
  logic [2:0]              stage_words;
  logic                    issue;
  logic [191:0]            win_data_west;
  logic [191:0]            win_data_east;
  logic                    car_group;

  top_sbuf u_buffer (
    .adc_clk     (adc_root_clk),
    .write_rst_n (buffer_write_rst_n),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .core_clk    (core_root_clk),
    .read_rst_n  (buffer_read_rst_n),
    .scan_en     (scan_en),
    .read_room   (read_room),
    .read_issue  (read_issue),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .overflow    (buffer_overflow)
  );

  top_window u_window (
    .core_clk       (core_root_clk),
    .core_rst_n     (core_sync_rst_n),
    .window_rst_n   (buffer_read_rst_n),
    .scan_en        (scan_en),
    .read_issue     (read_issue),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .read_room      (read_room),
    .window_offset  (window_offset),
    .window_select  (window_select),
    .drop_words     (drop_words),
    .stage_words    (stage_words),
    .issue          (issue),
    .win_data_west  (win_data_west),
    .win_data_east  (win_data_east),
    .win_valid      (win_valid),
    .car_group      (car_group)
  );

  // LOOPS AND TAPS
  logic [3:0][3:0]         tim_base;
  logic [3:0][9:0]         tim_mu;
  logic [3:0][11:0]        car_phase;
  logic [3:0][11:0]        car_phase_mid;
  logic [TAP_W-1:0]        eq_wr_data;
  logic [3:0]              eq_wr_index;
  logic                    eq_wr_en;

  top_timing u_timing (
    .core_clk      (core_root_clk),
    .core_rst_n    (core_sync_rst_n),
    .window_rst_n  (buffer_read_rst_n),
    .err_timing    (err_timing),
    .err_valid     (err_valid[0][0]),
    .cfg_tim_en    (cfg_tim_en),
    .cfg_tim_kp    (cfg_tim_kp),
    .cfg_tim_ki    (cfg_tim_ki),
    .stage_words   (stage_words),
    .issue         (issue),
    .window_offset (window_offset),
    .window_select (window_select),
    .drop_words    (drop_words),
    .tim_base      (tim_base),
    .tim_mu        (tim_mu),
    .tim_integ     (tim_integ)
  );

  top_carrier u_carrier (
    .core_clk       (core_root_clk),
    .core_rst_n     (core_sync_rst_n),
    .err_phase      (err_phase),
    .err_valid      (err_valid[0][1]),
    .err_timing     (err_timing),
    .err_timing_valid (err_valid[0][0]),
    .cfg_mode       (cfg_mode),
    .cfg_tim_en     (cfg_tim_en),
    .cfg_car_en     (cfg_car_en),
    .cfg_car_kp     (cfg_car_kp),
    .cfg_car_ki     (cfg_car_ki),
    .car_freq_load  (car_freq_load),
    .car_freq_value (car_freq_value),
    .car_omega      (car_omega),
    .car_group      (car_group),
    .car_phase      (car_phase),
    .car_phase_mid  (car_phase_mid)
  );

  top_lms u_lms (
    .core_clk     (core_root_clk),
    .core_rst_n   (core_sync_rst_n),
    .lms_grad     (lms_grad),
    .lms_index    (lms_index),
    .lms_valid    (lms_valid),
    .cfg_lms_step (cfg_lms_step),
    .tap_wr_en    (tap_wr_en),
    .tap_wr_index (tap_wr_index),
    .tap_wr_data  (tap_wr_data),
    .tap_value    (tap_value),
    .eq_wr_data   (eq_wr_data),
    .eq_wr_index  (eq_wr_index),
    .eq_wr_en     (eq_wr_en),
    .lms_overrun  (lms_overrun)
  );

  // NEIGHBOUR WRAP
  logic [87:0]             wrap_data;

  top_wrap u_wrap (
    .core_clk      (core_root_clk),
    .core_rst_n    (core_sync_rst_n),
    .nbr_out_data  (nbr_out_data[3]),
    .nbr_out_valid (nbr_out_valid[3]),
    .wrap_data     (wrap_data)
  );

  // LANES
  demod_lane u_lane0 (
    .core_clk       (core_root_clk),
    .ring_clk       (ring_root_clk),
    .core_rst_n     (core_sync_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .win_data       (win_data_west),
    .win_valid      (win_valid),
    .tim_base       (tim_base[0]),
    .tim_mu         (tim_mu[0]),
    .car_phase      (car_phase[0]),
    .car_phase_mid  (car_phase_mid[0]),
    .eq_wr_data     (eq_wr_data),
    .eq_wr_index    (eq_wr_index),
    .eq_wr_en       (eq_wr_en),
    .cfg_mode       (cfg_mode),
    .cfg_soft_scale (cfg_soft_scale),
    .cfg_ref_amp    (cfg_ref_amp),
    .cfg_lms_en     (cfg_lms_en),
    .cfg_delay      (cfg_delay[0]),
    .nbr_in_data    (wrap_data),
    .nbr_out_data   (nbr_out_data[0]),
    .nbr_out_valid  (nbr_out_valid[0]),
    .err_timing     (err_timing[0]),
    .err_phase      (err_phase[0]),
    .err_valid      (err_valid[0]),
    .lms_grad       (lms_grad[0]),
    .lms_index      (lms_index[0]),
    .lms_valid      (lms_valid[0]),
    .dec_sym        (dec_sym[0]),
    .dec_valid      (dec_valid[0]),
    .soft_sym       (soft_sym[0]),
    .soft_valid     (soft_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1]),
    .lane_id        (2'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (lane_scan_out[0])
  );

  demod_lane u_lane1 (
    .core_clk       (core_root_clk),
    .ring_clk       (ring_root_clk),
    .core_rst_n     (core_sync_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .win_data       (win_data_west),
    .win_valid      (win_valid),
    .tim_base       (tim_base[1]),
    .tim_mu         (tim_mu[1]),
    .car_phase      (car_phase[1]),
    .car_phase_mid  (car_phase_mid[1]),
    .eq_wr_data     (eq_wr_data),
    .eq_wr_index    (eq_wr_index),
    .eq_wr_en       (eq_wr_en),
    .cfg_mode       (cfg_mode),
    .cfg_soft_scale (cfg_soft_scale),
    .cfg_ref_amp    (cfg_ref_amp),
    .cfg_lms_en     (cfg_lms_en),
    .cfg_delay      (cfg_delay[1]),
    .nbr_in_data    (nbr_out_data[0]),
    .nbr_out_data   (nbr_out_data[1]),
    .nbr_out_valid  (nbr_out_valid[1]),
    .err_timing     (err_timing[1]),
    .err_phase      (err_phase[1]),
    .err_valid      (err_valid[1]),
    .lms_grad       (lms_grad[1]),
    .lms_index      (lms_index[1]),
    .lms_valid      (lms_valid[1]),
    .dec_sym        (dec_sym[1]),
    .dec_valid      (dec_valid[1]),
    .soft_sym       (soft_sym[1]),
    .soft_valid     (soft_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2]),
    .lane_id        (2'd1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (lane_scan_out[1])
  );

  demod_lane u_lane2 (
    .core_clk       (core_root_clk),
    .ring_clk       (ring_root_clk),
    .core_rst_n     (core_sync_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .win_data       (win_data_east),
    .win_valid      (win_valid),
    .tim_base       (tim_base[2]),
    .tim_mu         (tim_mu[2]),
    .car_phase      (car_phase[2]),
    .car_phase_mid  (car_phase_mid[2]),
    .eq_wr_data     (eq_wr_data),
    .eq_wr_index    (eq_wr_index),
    .eq_wr_en       (eq_wr_en),
    .cfg_mode       (cfg_mode),
    .cfg_soft_scale (cfg_soft_scale),
    .cfg_ref_amp    (cfg_ref_amp),
    .cfg_lms_en     (cfg_lms_en),
    .cfg_delay      (cfg_delay[2]),
    .nbr_in_data    (nbr_out_data[1]),
    .nbr_out_data   (nbr_out_data[2]),
    .nbr_out_valid  (nbr_out_valid[2]),
    .err_timing     (err_timing[2]),
    .err_phase      (err_phase[2]),
    .err_valid      (err_valid[2]),
    .lms_grad       (lms_grad[2]),
    .lms_index      (lms_index[2]),
    .lms_valid      (lms_valid[2]),
    .dec_sym        (dec_sym[2]),
    .dec_valid      (dec_valid[2]),
    .soft_sym       (soft_sym[2]),
    .soft_valid     (soft_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3]),
    .lane_id        (2'd2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (lane_scan_out[2])
  );

  demod_lane u_lane3 (
    .core_clk       (core_root_clk),
    .ring_clk       (ring_root_clk),
    .core_rst_n     (core_sync_rst_n),
    .ring_rst_n     (ring_sync_rst_n),
    .win_data       (win_data_east),
    .win_valid      (win_valid),
    .tim_base       (tim_base[3]),
    .tim_mu         (tim_mu[3]),
    .car_phase      (car_phase[3]),
    .car_phase_mid  (car_phase_mid[3]),
    .eq_wr_data     (eq_wr_data),
    .eq_wr_index    (eq_wr_index),
    .eq_wr_en       (eq_wr_en),
    .cfg_mode       (cfg_mode),
    .cfg_soft_scale (cfg_soft_scale),
    .cfg_ref_amp    (cfg_ref_amp),
    .cfg_lms_en     (cfg_lms_en),
    .cfg_delay      (cfg_delay[3]),
    .nbr_in_data    (nbr_out_data[2]),
    .nbr_out_data   (nbr_out_data[3]),
    .nbr_out_valid  (nbr_out_valid[3]),
    .err_timing     (err_timing[3]),
    .err_phase      (err_phase[3]),
    .err_valid      (err_valid[3]),
    .lms_grad       (lms_grad[3]),
    .lms_index      (lms_index[3]),
    .lms_valid      (lms_valid[3]),
    .dec_sym        (dec_sym[3]),
    .dec_valid      (dec_valid[3]),
    .soft_sym       (soft_sym[3]),
    .soft_valid     (soft_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4]),
    .lane_id        (2'd3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (lane_scan_out[3])
  );

  // SYNC WORD AND OUTPUT
  top_correlator u_correlator (
    .core_clk        (core_root_clk),
    .core_rst_n      (core_sync_rst_n),
    .dec_sym         (dec_sym),
    .dec_valid       (dec_valid[0]),
    .cfg_mode        (cfg_mode),
    .cfg_corr_en     (cfg_corr_en),
    .cfg_sync_thresh (cfg_sync_thresh),
    .cfg_sync_i      (cfg_sync_i),
    .cfg_sync_q      (cfg_sync_q),
    .cfg_sync_x      (cfg_sync_x),
    .sync_found      (sync_found),
    .sync_group      (sync_group),
    .sync_align      (sync_align),
    .sync_rotation   (sync_rotation),
    .sync_skew       (sync_skew)
  );

  top_packer u_packer (
    .core_clk        (core_root_clk),
    .core_rst_n      (core_sync_rst_n),
    .soft_sym        (soft_sym),
    .soft_valid      (soft_valid[0]),
    .cfg_mode        (cfg_mode),
    .cfg_corr_en     (cfg_corr_en),
    .sync_found      (sync_found),
    .sync_group      (sync_group),
    .sync_align      (sync_align),
    .sync_rotation   (sync_rotation),
    .sync_skew       (sync_skew),
    .sym_data        (sym_data),
    .sym_valid       (sym_valid),
    .sym_frame_start (sym_frame_start)
  );

  // SCAN
  // The flow stitches each chain through top registers and one chain of every lane. Until then the outputs
  // are held low, because a feed-through would be an input-to-output path that the port budgets cannot carry.
  assign scan_out = '0;

endmodule
