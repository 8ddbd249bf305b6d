// Carrier loop of the top: error sum, loop filter, phase NCO and look-ahead phases.
module top_carrier
  import demod_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // LANE ERRORS, lane 0 in [0]
  input  logic [3:0][ERR_W-1:0]  err_phase,
  input  logic                   err_valid,       // lane 0 err_valid[1]; the lanes are in step
  input  logic [3:0][ERR_W-1:0]  err_timing,
  input  logic                   err_timing_valid,  // lane 0 err_valid[0], two cycles ahead of err_valid[1]

  // SETTINGS
  input  logic                   cfg_mode,
  input  logic                   cfg_tim_en,
  input  logic                   cfg_car_en,
  input  logic [3:0]             cfg_car_kp,
  input  logic [3:0]             cfg_car_ki,
  input  logic                   car_freq_load,
  input  logic [23:0]            car_freq_value,
  output logic [23:0]            car_omega,

  // LOOK-AHEAD PHASES
  input  logic                   car_group,       // a group's phases are registered this cycle (edge T+3)
  output logic [3:0][11:0]       car_phase,
  output logic [3:0][11:0]       car_phase_mid
);

  // INPUT REGISTERS
  logic [3:0][ERR_W-1:0] error_held;
  logic                  error_new;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_held <= '0;
      error_new  <= 1'b0;
    end else begin
      error_new <= err_valid;
      if (err_valid) begin
        error_held <= err_phase;
      end
    end
  end

  // TIMING QUIET
  // In 8PSK the decision-directed phase error is biased while the timing loop pulls in, and the integrator
  // would carry omega out of the pull-in range. So with the timing loop on, omega moves only after a block of
  // 16 groups whose timing errors sum to at most HOLD_LIMIT in magnitude. A block ends at the edge where its
  // last group's phase error is registered, and the verdict lands one edge later, with that group's own step.
  localparam int HOLD_LIMIT = 256;
  localparam int GROUP_W    = ERR_W + 2;
  localparam int BLOCK_W    = GROUP_W + 4;

  logic [3:0][ERR_W-1:0]     timing_held;
  logic                      timing_new;
  logic signed [GROUP_W-1:0] timing_group;
  logic                      timing_group_new;
  logic signed [BLOCK_W-1:0] block_sum;
  logic [3:0]                block_count;
  logic                      block_done;
  logic                      timing_quiet;
  logic                      hold_8psk;
  logic                      hold_tim_en;

  always_ff @(posedge core_clk) begin
    if (err_timing_valid) begin
      timing_held <= err_timing;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timing_new       <= 1'b0;
      timing_group     <= '0;
      timing_group_new <= 1'b0;
      block_sum        <= '0;
      block_count      <= '0;
      block_done       <= 1'b0;
      timing_quiet     <= 1'b0;
      hold_8psk        <= 1'b1;
      hold_tim_en      <= 1'b1;
    end else begin
      timing_new       <= err_timing_valid;
      timing_group_new <= timing_new;
      if (timing_new) begin
        timing_group <= GROUP_W'($signed(timing_held[0])) + GROUP_W'($signed(timing_held[1]))
                        + GROUP_W'($signed(timing_held[2])) + GROUP_W'($signed(timing_held[3]));
      end

      block_done <= 1'b0;
      if (timing_group_new) begin
        block_sum   <= (block_count == 4'd0 ? BLOCK_W'(0) : block_sum) + BLOCK_W'(timing_group);
        block_count <= block_count + 4'd1;
        block_done  <= block_count == 4'd15;
      end
      if (block_done) begin
        timing_quiet <= block_sum >= -BLOCK_W'(HOLD_LIMIT) && block_sum <= BLOCK_W'(HOLD_LIMIT);
      end

      hold_8psk   <= !cfg_mode;
      hold_tim_en <= cfg_tim_en;
    end
  end

  // CARRY-SAVE SUMS
  // Multi-operand sums are written as 3:2 compressors and one final adder, because
  // synthesis chains the adders of a plain sum, which is too slow here. All are modulo 2^27.
  typedef logic [26:0] word_t;

  function automatic word_t add3(word_t a, word_t b, word_t c);
    word_t sum;
    word_t carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return sum + carry;
  endfunction

  function automatic word_t add4(word_t a, word_t b, word_t c, word_t d);
    word_t sum;
    word_t carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return add3(sum, carry, d);
  endfunction

  // LOOP FILTER
  // omega moves here, one edge ahead of the phase, so that the group whose phases load
  // with the proportional step already sees the new omega.
  // The four errors are reduced to a carry-save pair first, and each half is then scaled.
  // Scaling is a left shift by 15 - shift, which is exact and linear modulo 2^27. The
  // three extra fraction bits keep the floor of (e_sum * 4096) >>> shift exact.
  function automatic word_t scaled(word_t value, logic [3:0] left);
    return value << left;
  endfunction

  // The gains are registered beside the filter as left-shift amounts, so that their
  // fanout across the shifters starts here and not at the register file.
  logic [3:0] kp_left;
  logic [3:0] ki_left;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      kp_left <= 4'd15 - REG_DEFAULT_CAR_GAIN[3:0];
      ki_left <= 4'd15 - REG_DEFAULT_CAR_GAIN[7:4];
    end else begin
      kp_left <= 4'd15 - cfg_car_kp;
      ki_left <= 4'd15 - cfg_car_ki;
    end
  end

  word_t [3:0] error_wide;
  word_t       partial_sum;
  word_t       partial_carry;
  word_t       error_sum;          // error_sum + error_carry is e_sum
  word_t       error_carry;
  word_t       prop_sum;           // prop_sum + prop_carry is 8 * prop, exactly, zero without a loop step
  word_t       prop_carry;
  word_t       phase_turn;         // 4 * omega at a group, else zero
  logic [23:0] omega_step;
  logic        loop_step;
  logic        omega_free;

  assign loop_step  = error_new && cfg_car_en;
  assign omega_free = timing_quiet || !hold_8psk || !hold_tim_en;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      error_wide[k] = 27'($signed(error_held[k]));
    end
  end

  assign partial_sum   = error_wide[0] ^ error_wide[1] ^ error_wide[2];
  assign partial_carry = ((error_wide[0] & error_wide[1]) | (error_wide[0] & error_wide[2])
                         | (error_wide[1] & error_wide[2])) << 1;
  assign error_sum     = partial_sum ^ partial_carry ^ error_wide[3];
  assign error_carry   = ((partial_sum & partial_carry) | (partial_sum & error_wide[3])
                         | (partial_carry & error_wide[3])) << 1;

  // The step is zeroed after the shifters, because loop_step comes from the register
  // file's enable and arrives late.
  assign prop_sum   = loop_step ? scaled(error_sum, kp_left) : '0;
  assign prop_carry = loop_step ? scaled(error_carry, kp_left) : '0;
  assign omega_step = 24'(add3({car_omega, 3'b000}, scaled(error_sum, ki_left), scaled(error_carry, ki_left)) >> 3);

  // A CAR_FREQ write wins over the loop's update of omega in the same cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      car_omega <= '0;
    end else begin
      if (car_freq_load) begin
        car_omega <= car_freq_value;
      end else if (loop_step && omega_free) begin
        car_omega <= omega_step;
      end
    end
  end

  // PHASE NCO AND LOOK-AHEAD
  // The phase register holds PHI with the proportional step already added, one edge ahead
  // of the phase itself. The step is then summed in the filter cycle, where the phase
  // register sits, and the look-ahead sums beside the lanes lose an operand.
  // The step enters in carry-save form with three fraction bits, so that its floor is exact.
  logic [23:0]      phase;
  logic [23:0]      omega_half;
  logic [23:0]      omega_twice;
  logic [3:0][23:0] on_sum;
  logic [3:0][23:0] mid_sum;

  assign phase_turn  = car_group ? {car_omega, 5'b00000} : '0;
  assign omega_half  = {car_omega[23], car_omega[23:1]};
  assign omega_twice = {car_omega[22:0], 1'b0};

  assign on_sum[0]  = phase;
  assign on_sum[1]  = phase + car_omega;
  assign on_sum[2]  = phase + omega_twice;
  assign on_sum[3]  = 24'(add3(27'(phase), 27'(car_omega), 27'(omega_twice)));
  assign mid_sum[0] = phase + omega_half;
  assign mid_sum[1] = 24'(add3(27'(phase), 27'(car_omega), 27'(omega_half)));
  assign mid_sum[2] = 24'(add3(27'(phase), 27'(omega_twice), 27'(omega_half)));
  assign mid_sum[3] = 24'(add4(27'(phase), 27'(car_omega), 27'(omega_twice), 27'(omega_half)));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase         <= '0;
      car_phase     <= '0;
      car_phase_mid <= '0;
    end else begin
      phase <= 24'(add4({phase, 3'b000}, phase_turn, prop_sum, prop_carry) >> 3);

      if (car_group) begin
        car_phase     <= {on_sum[3][23:12], on_sum[2][23:12], on_sum[1][23:12], on_sum[0][23:12]};
        car_phase_mid <= {mid_sum[3][23:12], mid_sum[2][23:12], mid_sum[1][23:12], mid_sum[0][23:12]};
      end
    end
  end

  // LOOP STAGES
  // A lane error is filtered one edge after the input register, where the phase register
  // takes the proportional step, and the look-ahead registers take it at the next edge.
  function automatic logic [23:0] filtered(logic [3:0][ERR_W-1:0] errors, logic [3:0] shift);
    logic signed [ERR_W+13:0] sum;
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      sum = sum + (ERR_W+14)'($signed(errors[k]));
    end
    return 24'((sum <<< 12) >>> shift);
  endfunction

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

  a_nco_in_one_cycle : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !$past(core_rst_n) || phase == $past(phase) + ($past(car_group) ? {$past(car_omega[21:0]), 2'b00} : 24'd0)
                                   + (($past(error_new) && $past(cfg_car_en)) ? filtered($past(err_phase, 2), $past(cfg_car_kp, 2)) : 24'd0)
  );

  a_look_ahead_with_nco : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    !($past(core_rst_n) && $past(car_group)) || car_phase[0] == $past(phase[23:12])
  );

endmodule
