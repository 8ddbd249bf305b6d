// Shared sizes, formats and register defaults of the demodulator.
package demod_pkg;

  // EQUALIZER
  localparam int EQ_TAPS   = 3;   // complex T/2 taps, 3 to 5
  localparam int EQ_CENTRE = 1;   // tap held real

  // SAMPLE AND SYMBOL FORMATS
  localparam int SAMPLE_W  = 8;   // ADC I and Q
  localparam int INTERP_W  = 11;  // interpolants and derotated values, two fraction bits
  localparam int TAP_W     = 12;  // tap components, 1024 is unity
  localparam int ERR_W     = 12;
  localparam int GRAD_W    = 16;

  // TIMING NCO
  localparam int POS_FRAC  = 16;            // fraction bits of a sample position
  localparam int GROUP_STEP = 576717;       // 8.8 samples in 2^-16 units
  localparam int TIM_LIMIT = 19661;         // 0.3 sample a group
  localparam int MID_OFFSET = 1126;         // 1.1 samples in 2^-10 units

  // REGISTER DEFAULTS
  localparam logic [9:0]  REG_DEFAULT_REF_AMP     = 10'd288;      // constellation radius in z units
  localparam logic [7:0]  REG_DEFAULT_TIM_GAIN    = 8'hB4;        // ki 11, kp 4
  localparam logic [7:0]  REG_DEFAULT_CAR_GAIN    = 8'hD4;        // ki 13, kp 4
  localparam logic [3:0]  REG_DEFAULT_LMS_STEP    = 4'd10;
  localparam logic [5:0]  REG_DEFAULT_SYNC_THRESH = 6'd28;
  localparam logic [31:0] REG_DEFAULT_SYNC_I      = 32'h14ECC070;
  localparam logic [31:0] REG_DEFAULT_SYNC_Q      = 32'hB4CCBEC7;
  localparam logic [31:0] REG_DEFAULT_SYNC_X      = 32'hAEB5C680;

endpackage
