// ============================================================================
// eqi_stats.sv
// Per-port migration and reclaim counters
// ============================================================================

module eqi_stats
  import eqi_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [PORTS-1:0]             migrate_pulse,
  input  logic [PORTS-1:0]             reclaim_pulse,
  input  logic [PORTS-1:0]             migrations_clear,
  input  logic [PORTS-1:0]             reclaims_clear,
  output logic [PORTS-1:0][STAT_W-1:0] migrations,
  output logic [PORTS-1:0][STAT_W-1:0] reclaims
);

  localparam int COUNTERS = 2 * PORTS;

  logic [COUNTERS-1:0]             pulse;
  logic [COUNTERS-1:0]             clear;
  logic [COUNTERS-1:0][STAT_W-1:0] count;

  // ---------------------------------------------------------------- pulse register
  // The pulses come from every partition across the die, so they get a
  // register beside the counters before the increment.
  always_ff @(posedge core_clk) begin
    pulse <= {reclaim_pulse, migrate_pulse};
  end

  assign clear = {reclaims_clear, migrations_clear};

  // ---------------------------------------------------------------- counters
  // A write that clears a counter wins over a pulse in the same cycle.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic              count_clk;
    logic              full;
    logic              enable;
    logic [STAT_W-1:0] value;

    assign full   = &value;
    assign enable = !rst_n || clear[c] || (pulse[c] && !full);

    eqi_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || clear[c]) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[c] = value;
  end

  assign migrations = count[PORTS-1:0];
  assign reclaims   = count[COUNTERS-1:PORTS];

endmodule
