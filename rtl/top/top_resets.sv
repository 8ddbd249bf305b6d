// Reset synchronisers of the three domains and the sample buffer's shared reset.
module top_resets (
  input  logic adc_clk,
  input  logic core_clk,
  input  logic ring_clk,
  input  logic adc_rst_n,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic buffer_write_rst_n,  // adc_clk: either adc_rst_n or core_rst_n
  output logic buffer_read_rst_n,   // core_clk: core_rst_n at once, adc_rst_n at a core_clk edge
  output logic core_sync_rst_n,
  output logic ring_sync_rst_n
);

  // SAMPLE BUFFER
  // Either reset clears the write side at once, through a synchroniser that releases it in adc_clk. The read side,
  // the staging register and the window are cleared at once by the core reset, and by the ADC reset only at a
  // core_clk edge, through a two-stage synchroniser of adc_rst_n for both edges: the lanes, the loops and the
  // top's counters sample the window's registers, and keep their state through an ADC reset, so every one of them
  // must see the window's reset in the same cycle. The write pointer crosses in two stages and is registered once
  // more before the read side compares it, so the read side is in reset before it can see the cleared pointer.
  // Each side leaves reset two edges of its own clock after the last release.
  logic buffer_arst_n;
  logic core_arst_gated_n;
  logic adc_rst_core_n;

  assign buffer_arst_n = adc_rst_n & core_rst_n;

  reset_sync u_sync_buffer_write (
    .clk       (adc_clk),
    .arst_n    (buffer_arst_n),
    .test_mode (test_mode),
    .rst_n     (buffer_write_rst_n)
  );

  // In test mode the core reset is held off so that scan controls both stages
  assign core_arst_gated_n = core_rst_n | test_mode;

  sync_2ff u_sync_buffer_read (
    .clk   (core_clk),
    .rst_n (core_arst_gated_n),
    .d     (adc_rst_n),
    .q     (adc_rst_core_n)
  );

  assign buffer_read_rst_n = adc_rst_core_n | test_mode;

  // CORE AND RING
  reset_sync u_sync_core (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_rst_n)
  );

  reset_sync u_sync_ring (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_sync_rst_n)
  );

endmodule
