// Sign-error LMS gradient sums over 16 groups and their send sequence.
module lane_lms
  import demod_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,
  input  logic                             cfg_lms_en,      // lane port, registered here

  // L9 samples behind z, from the equalizer
  input  logic                             z_mode,
  input  logic [EQ_TAPS:0][INTERP_W-1:0]   z_window_re,
  input  logic [EQ_TAPS:0][INTERP_W-1:0]   z_window_im,

  // L10 error signs, from the slicer
  input  logic                             err_valid,
  input  logic                             err_neg_re,
  input  logic                             err_neg_im,

  output logic [GRAD_W-1:0]                lms_grad,
  output logic [3:0]                       lms_index,       // {tap, component}
  output logic                             lms_valid,
  output logic                             lms_overrun      // one cycle, to the lane STATUS register
);

  localparam int SENDS = 2 * EQ_TAPS;

  // L10 SAMPLES
  logic                           mode_l10;
  logic [EQ_TAPS:0][INTERP_W-1:0] window_re_l10;
  logic [EQ_TAPS:0][INTERP_W-1:0] window_im_l10;

  always_ff @(posedge core_clk) begin
    mode_l10      <= z_mode;
    window_re_l10 <= z_window_re;
    window_im_l10 <= z_window_im;
  end

  // GRADIENT OF ONE GROUP
  // A negated term is added as its complement plus one, and both ones enter the sum as
  // carries, which leaves a single carry-propagate adder in the update.
  logic [GRAD_W-1:0] term_first   [SENDS];
  logic [GRAD_W-1:0] term_second  [SENDS];
  logic              carry_first  [SENDS];
  logic              carry_second [SENDS];

  always_comb begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      logic [GRAD_W-1:0] a_re;
      logic [GRAD_W-1:0] a_im;
      logic [GRAD_W-1:0] b_re;
      logic [GRAD_W-1:0] b_im;

      b_re = GRAD_W'(signed'(window_re_l10[i]));
      b_im = GRAD_W'(signed'(window_im_l10[i]));
      a_re = GRAD_W'(signed'(mode_l10 ? window_re_l10[i+1] : window_re_l10[i]));
      a_im = GRAD_W'(signed'(mode_l10 ? window_im_l10[i+1] : window_im_l10[i]));

      term_first[2*i]     = a_re ^ {GRAD_W{err_neg_re}};
      carry_first[2*i]    = err_neg_re;
      term_second[2*i]    = b_im ^ {GRAD_W{err_neg_im}};
      carry_second[2*i]   = err_neg_im;
      term_first[2*i+1]   = b_re ^ {GRAD_W{err_neg_im}};
      carry_first[2*i+1]  = err_neg_im;
      term_second[2*i+1]  = a_im ^ {GRAD_W{!err_neg_re}};
      carry_second[2*i+1] = !err_neg_re;
    end
  end

  // L11 SUMS OVER 16 GROUPS
  // The first group of a block starts from zero instead of the old sum, so the sums need no
  // clear and no reset. The last group's total goes to the send register instead.
  logic                     clk_sum;
  logic [3:0]               group_count;
  logic                     block_end;
  logic signed [GRAD_W-1:0] sum   [SENDS];
  logic signed [GRAD_W-1:0] total [SENDS];

  always_comb begin
    for (int c = 0; c < SENDS; c++) begin
      total[c] = ((group_count == 4'd0) ? '0 : sum[c])
               + term_first[c] + term_second[c]
               + GRAD_W'(carry_first[c]) + GRAD_W'(carry_second[c]);
    end
  end

  clock_gate u_gate_sum (
    .clk       (core_clk),
    .enable    (err_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_sum)
  );

  always_ff @(posedge clk_sum or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_count <= '0;
    end else begin
      group_count <= group_count + 4'd1;
    end
  end

  always_ff @(posedge clk_sum) begin
    for (int c = 0; c < SENDS; c++) begin
      sum[c] <= total[c];
    end
  end

  assign block_end = err_valid && (group_count == 4'd15);

  // SEND REGISTER
  logic                     clk_send;
  logic signed [GRAD_W-1:0] send [SENDS];

  clock_gate u_gate_send (
    .clk       (core_clk),
    .enable    (block_end),
    .scan_en   (scan_en),
    .gated_clk (clk_send)
  );

  always_ff @(posedge clk_send) begin
    for (int c = 0; c < SENDS; c++) begin
      send[c] <= total[c];
    end
  end

  // SEND SEQUENCE
  logic       lms_en_q;
  logic       sending;
  logic [3:0] send_index;
  logic       send_last;

  assign send_last = send_index == 4'(SENDS - 1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lms_en_q    <= 1'b0;
      sending     <= 1'b0;
      send_index  <= '0;
      lms_valid   <= 1'b0;
      lms_overrun <= 1'b0;
    end else begin
      lms_en_q    <= cfg_lms_en;
      lms_valid   <= sending;
      lms_overrun <= block_end && sending && !send_last;
      if (block_end) begin
        sending    <= lms_en_q;
        send_index <= '0;
      end else if (sending && send_last) begin
        sending    <= 1'b0;
      end else if (sending) begin
        send_index <= send_index + 4'd1;
      end
    end
  end

  logic signed [GRAD_W-1:0] send_selected;

  always_comb begin
    send_selected = '0;
    for (int c = 0; c < SENDS; c++) begin
      if (send_index == 4'(c)) begin
        send_selected = send[c];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    lms_grad  <= send_selected;
    lms_index <= send_index;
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

  // A block takes at least 16 cycles and a send at most 10, so a send never overlaps the next copy.
  send_done_before_copy: assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) !(block_end && sending && !send_last));

endmodule
