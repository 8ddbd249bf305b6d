// Sample select and Farrow interpolation of the on-time point and the midpoint.
module lane_interp
  import demod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [191:0]               win_data,
  input  logic                       win_valid,
  input  logic [3:0]                 tim_base,
  input  logic [9:0]                 tim_mu,

  output logic                       group_valid,   // L0
  output logic                       interp_valid,  // L3
  output logic signed [INTERP_W-1:0] on_i,
  output logic signed [INTERP_W-1:0] on_q,
  output logic signed [INTERP_W-1:0] mid_i,
  output logic signed [INTERP_W-1:0] mid_q
);

  localparam int WINDOW = 12;
  localparam int TAPS   = WINDOW - 3;   // first taps 0 to 8

  // POINT POSITIONS
  // The on-time point's first tap is tim_base - 1. The midpoint is 1.1 samples later, so its
  // first tap is one or two samples later, two when the fraction carries. The window limits
  // hold the on-time first tap to 0..7 and the midpoint's to 1..8.
  localparam logic [9:0] MID_FRACTION   = 10'(MID_OFFSET - 1024);
  localparam logic [9:0] MID_CARRY_FROM = 10'(2048 - MID_OFFSET);

  logic       mid_carry;
  logic [7:0] on_select;
  logic [7:0] mid_select;

  assign mid_carry = tim_mu >= MID_CARRY_FROM;

  for (genvar tap = 0; tap < 8; tap++) begin : g_select
    assign on_select[tap]  = tim_base == 4'(tap + 1);
    assign mid_select[tap] = mid_carry ? tim_base == 4'(tap) : tim_base == 4'(tap + 1);
  end

  // INPUT REGISTERS (L0)
  // The base is decoded into one-hot selects on its way into the register, so that the
  // select fans out from registers with no decoder behind them. The select registers hold
  // the base in the form that the datapath uses, one bit for each first tap.
  logic [191:0] win_data_l0;
  logic [7:0]   on_select_l0;   // bit p: on-time first tap is p
  logic [7:0]   mid_select_l0;  // bit p: midpoint first tap is p + 1
  logic [9:0]   tim_mu_l0;
  logic         valid_l0;

  always_ff @(posedge clk) begin
    win_data_l0   <= win_data;
    on_select_l0  <= on_select;
    mid_select_l0 <= mid_select;
    tim_mu_l0     <= tim_mu;
  end

  // VALID PIPELINE
  logic valid_l1;
  logic valid_l2;
  logic valid_l3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_l0 <= 1'b0;
      valid_l1 <= 1'b0;
      valid_l2 <= 1'b0;
      valid_l3 <= 1'b0;
    end else begin
      valid_l0 <= win_valid;
      valid_l1 <= valid_l0;
      valid_l2 <= valid_l1;
      valid_l3 <= valid_l2;
    end
  end

  assign group_valid  = valid_l0;
  assign interp_valid = valid_l3;

  // STAGE CLOCKS
  logic clk_l1;
  logic clk_l2;
  logic clk_l3;

  clock_gate u_gate_l1 (
    .clk       (clk),
    .enable    (valid_l0),
    .scan_en   (scan_en),
    .gated_clk (clk_l1)
  );

  clock_gate u_gate_l2 (
    .clk       (clk),
    .enable    (valid_l1),
    .scan_en   (scan_en),
    .gated_clk (clk_l2)
  );

  clock_gate u_gate_l3 (
    .clk       (clk),
    .enable    (valid_l2),
    .scan_en   (scan_en),
    .gated_clk (clk_l3)
  );

  logic [9:0] mid_mu;

  assign mid_mu = tim_mu_l0 + MID_FRACTION;

  // FARROW TERMS
  // For every first tap p that a point can have, a, b and x[p+1] are formed ahead of the
  // select from the steps between samples (step k is x[k+1] - x[k]):
  //   a = step(p+2) - step(p),  b = 2*step(p+1) - step(p+2) + step(p)
  // so that only the select and the Booth recoding of a lie between L0 and L1. Each set of
  // terms is one select input.
  localparam int STEP_W = SAMPLE_W + 1;
  localparam int TERMS  = 29;              // b 11 bits, a 10 bits, x[p+1] 8 bits

  logic [WINDOW*SAMPLE_W-1:0] window_i;
  logic [WINDOW*SAMPLE_W-1:0] window_q;
  logic [TERMS-1:0]           sets_i [TAPS];
  logic [TERMS-1:0]           sets_q [TAPS];

  for (genvar sample = 0; sample < WINDOW; sample++) begin : g_sample
    assign window_i[SAMPLE_W*sample +: SAMPLE_W] = win_data_l0[16*sample +: SAMPLE_W];
    assign window_q[SAMPLE_W*sample +: SAMPLE_W] = win_data_l0[16*sample+8 +: SAMPLE_W];
  end

  logic signed [STEP_W-1:0] step_i [WINDOW-1];
  logic signed [STEP_W-1:0] step_q [WINDOW-1];

  for (genvar step = 0; step < WINDOW-1; step++) begin : g_step
    assign step_i[step] = STEP_W'(signed'(window_i[SAMPLE_W*(step+1) +: SAMPLE_W]))
                        - STEP_W'(signed'(window_i[SAMPLE_W*step +: SAMPLE_W]));
    assign step_q[step] = STEP_W'(signed'(window_q[SAMPLE_W*(step+1) +: SAMPLE_W]))
                        - STEP_W'(signed'(window_q[SAMPLE_W*step +: SAMPLE_W]));
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_set
    logic signed [9:0]  a_i;
    logic signed [9:0]  a_q;
    logic signed [10:0] b_i;
    logic signed [10:0] b_q;

    assign a_i = 10'(step_i[tap+2]) - 10'(step_i[tap]);
    assign a_q = 10'(step_q[tap+2]) - 10'(step_q[tap]);
    assign b_i = (11'(step_i[tap+1]) <<< 1) - 11'(step_i[tap+2]) + 11'(step_i[tap]);
    assign b_q = (11'(step_q[tap+1]) <<< 1) - 11'(step_q[tap+2]) + 11'(step_q[tap]);

    assign sets_i[tap] = {b_i, a_i, window_i[SAMPLE_W*(tap+1) +: SAMPLE_W]};
    assign sets_q[tap] = {b_q, a_q, window_q[SAMPLE_W*(tap+1) +: SAMPLE_W]};
  end

  // SELECT
  logic [TERMS-1:0] on_terms_i;
  logic [TERMS-1:0] on_terms_q;
  logic [TERMS-1:0] mid_terms_i;
  logic [TERMS-1:0] mid_terms_q;

  always_comb begin
    on_terms_i  = '0;
    on_terms_q  = '0;
    mid_terms_i = '0;
    mid_terms_q = '0;
    for (int tap = 0; tap < 8; tap++) begin
      on_terms_i  = on_terms_i  | ({TERMS{on_select_l0[tap]}} & sets_i[tap]);
      on_terms_q  = on_terms_q  | ({TERMS{on_select_l0[tap]}} & sets_q[tap]);
      mid_terms_i = mid_terms_i | ({TERMS{mid_select_l0[tap]}} & sets_i[tap+1]);
      mid_terms_q = mid_terms_q | ({TERMS{mid_select_l0[tap]}} & sets_q[tap+1]);
    end
  end

  // FRACTION PIPELINE
  // The fractions are the multiplicands of both Farrow products, so each is carried with
  // its triple for the radix-8 partial products.
  logic [12:0] on_mu_l1;
  logic [12:0] on_mu_triple_l1;
  logic [12:0] on_mu_l2;
  logic [12:0] on_mu_triple_l2;
  logic [12:0] mid_mu_l1;
  logic [12:0] mid_mu_triple_l1;
  logic [12:0] mid_mu_l2;
  logic [12:0] mid_mu_triple_l2;

  always_ff @(posedge clk_l1) begin
    on_mu_l1         <= 13'(tim_mu_l0);
    on_mu_triple_l1  <= 13'(tim_mu_l0) + (13'(tim_mu_l0) << 1);
    mid_mu_l1        <= 13'(mid_mu);
    mid_mu_triple_l1 <= 13'(mid_mu) + (13'(mid_mu) << 1);
  end

  always_ff @(posedge clk_l2) begin
    on_mu_l2         <= on_mu_l1;
    on_mu_triple_l2  <= on_mu_triple_l1;
    mid_mu_l2        <= mid_mu_l1;
    mid_mu_triple_l2 <= mid_mu_triple_l1;
  end

  // FARROW FILTERS
  lane_interp_farrow u_farrow_on_i (
    .clk_l1       (clk_l1),
    .clk_l2       (clk_l2),
    .clk_l3       (clk_l3),
    .terms        (on_terms_i),
    .mu_l1        (on_mu_l1),
    .mu_triple_l1 (on_mu_triple_l1),
    .mu_l2        (on_mu_l2),
    .mu_triple_l2 (on_mu_triple_l2),
    .y            (on_i)
  );

  lane_interp_farrow u_farrow_on_q (
    .clk_l1       (clk_l1),
    .clk_l2       (clk_l2),
    .clk_l3       (clk_l3),
    .terms        (on_terms_q),
    .mu_l1        (on_mu_l1),
    .mu_triple_l1 (on_mu_triple_l1),
    .mu_l2        (on_mu_l2),
    .mu_triple_l2 (on_mu_triple_l2),
    .y            (on_q)
  );

  lane_interp_farrow u_farrow_mid_i (
    .clk_l1       (clk_l1),
    .clk_l2       (clk_l2),
    .clk_l3       (clk_l3),
    .terms        (mid_terms_i),
    .mu_l1        (mid_mu_l1),
    .mu_triple_l1 (mid_mu_triple_l1),
    .mu_l2        (mid_mu_l2),
    .mu_triple_l2 (mid_mu_triple_l2),
    .y            (mid_i)
  );

  lane_interp_farrow u_farrow_mid_q (
    .clk_l1       (clk_l1),
    .clk_l2       (clk_l2),
    .clk_l3       (clk_l3),
    .terms        (mid_terms_q),
    .mu_l1        (mid_mu_l1),
    .mu_triple_l1 (mid_mu_triple_l1),
    .mu_l2        (mid_mu_l2),
    .mu_triple_l2 (mid_mu_triple_l2),
    .y            (mid_q)
  );

  // ASSERTIONS
  // The checks start after the first reset that is low at three edges. From an arbitrary start the
  // synchronised reset can be low at two, which leaves the registers without a reset arbitrary.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_edges <= {reset_edges[1:0], !rst_n};
    if (&reset_edges) begin
      reset_seen <= 1'b1;
    end
  end

  // WINDOW LIMITS
  // Both points' taps must lie inside the window. A point whose taps leave it has no select
  // bit set and would be interpolated from zeros.
  a_taps_in_window : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !valid_l0 || (on_select_l0 != 8'd0 && mid_select_l0 != 8'd0)
  );

endmodule
