// ============================================================================
// eqi_in_regs.sv
// Top input register of one port
// ============================================================================

module eqi_in_regs
  import eqi_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              desc_in_valid,
  input  logic [DESC_W-1:0] desc_in_data,
  input  logic              deq_in_valid,
  input  logic [DEQ_W-1:0]  deq_in_data,

  output logic              port_desc_valid,
  output logic [DESC_W-1:0] port_desc_data,
  output logic              port_deq_valid,
  output logic [DEQ_W-1:0]  port_deq_data
);

  logic desc_clk;
  logic deq_clk;

  // ---------------------------------------------------------------- valid bits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_desc_valid <= 1'b0;
      port_deq_valid  <= 1'b0;
    end else begin
      port_desc_valid <= desc_in_valid;
      port_deq_valid  <= deq_in_valid;
    end
  end

  // ---------------------------------------------------------------- data
  eqi_clock_gate u_desc_gate (
    .clk         (core_clk),
    .enable      (desc_in_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    port_desc_data <= desc_in_data;
  end

  eqi_clock_gate u_deq_gate (
    .clk         (core_clk),
    .enable      (deq_in_valid),
    .test_enable (scan_en),
    .gated_clk   (deq_clk)
  );

  always_ff @(posedge deq_clk) begin
    port_deq_data <= deq_in_data;
  end

endmodule
