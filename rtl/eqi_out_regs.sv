// ============================================================================
// eqi_out_regs.sv
// Top output register of one port
// ============================================================================

module eqi_out_regs
  import eqi_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        port_desc_valid,
  input  logic [DESC_OUT_W-1:0]       port_desc_data,
  input  logic [DEDICATED_QUEUES-1:0] port_hold_mask,

  output logic                        desc_out_valid,
  output logic [DESC_OUT_W-1:0]       desc_out_data,
  output logic [DEDICATED_QUEUES-1:0] hold_mask
);

  logic desc_clk;

  // ---------------------------------------------------------------- valid and hold
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_out_valid <= 1'b0;
      hold_mask      <= '0;
    end else begin
      desc_out_valid <= port_desc_valid;
      hold_mask      <= port_hold_mask;
    end
  end

  // ---------------------------------------------------------------- data
  // The partition keeps its output data while its valid is low, so loading
  // only on valid still gives the last descriptor at the pins.
  eqi_clock_gate u_desc_gate (
    .clk         (core_clk),
    .enable      (port_desc_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_out_data <= port_desc_data;
  end

endmodule
