// ============================================================================
// scan_shift.sv
// Harness that shifts a pattern through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter int CYCLES = 1000
);

  // ==========================================================================
  // Shift mode: both clocks at 10 ns, scan_en high
  // ==========================================================================

  logic              core_clk = 1'b1;
  logic              mgmt_clk = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 core_clk = ~core_clk;
  always #5 mgmt_clk = ~mgmt_clk;

`ifdef SCAN_TOP
  eqi_top dut (
    .core_clk       (core_clk),
    .mgmt_clk       (mgmt_clk),
    .core_rst_n     (1'b0),
    .mgmt_rst_n     (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_in_valid  ('0),
    .desc_in_data   ('0),
    .deq_in_valid   ('0),
    .deq_in_data    ('0),
    .desc_out_valid (),
    .desc_out_data  (),
    .hold_mask      (),
    .mgmt_in_valid  (1'b0),
    .mgmt_in_data   ('0),
    .mgmt_in_ready  (),
    .mgmt_out_valid (),
    .mgmt_out_data  (),
    .mgmt_out_ready (1'b0)
  );
`else
  eqi_port dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_in_valid  (1'b0),
    .desc_in_data   ('0),
    .deq_in_valid   (1'b0),
    .deq_in_data    ('0),
    .desc_out_valid (),
    .desc_out_data  (),
    .hold_mask      (),
    .epoch_tick     (1'b0),
    .migrate_pulse  (),
    .reclaim_pulse  (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  ()
  );
`endif

  // ==========================================================================
  // Pattern in, samples out
  // ==========================================================================

  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             sample_file;
  int                samples;

  // Each falling edge first records scan_out, which then holds the state
  // after as many rising edges as samples written, and then drives the next
  // pattern bit.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)) begin
      $fatal(1, "scan_shift_tb: +pattern=FILE and +samples=FILE are needed");
    end
    $readmemb(pattern_file, pattern);
    samples = $fopen(sample_file, "w");
    if (samples == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", sample_file);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      $fwrite(samples, "%b\n", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(samples);
    $finish;
  end

endmodule
