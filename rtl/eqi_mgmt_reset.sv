// ============================================================================
// eqi_mgmt_reset.sv
// Management resets and crossing reset handshake
// ============================================================================

module eqi_mgmt_reset (
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  input  logic core_rst_n,
  input  logic core_ready,

  output logic mgmt_rst_sync_n,
  output logic core_rst_mgmt_n,
  output logic link_rst_n,
  output logic link_up
);

  logic core_ready_mgmt;

  // ---------------------------------------------------------------- synchronizers
  eqi_reset_sync u_mgmt_rst (
    .clk         (mgmt_clk),
    .async_rst_n (mgmt_rst_n),
    .sync_rst_n  (mgmt_rst_sync_n)
  );

  eqi_reset_sync u_core_rst (
    .clk         (mgmt_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_mgmt_n)
  );

  // Left unreset so that it shows the core side's real state right after a
  // management reset, which the handshake below depends on.
  eqi_sync u_core_ready (
    .clk      (mgmt_clk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (core_ready_mgmt)
  );

  // ---------------------------------------------------------------- crossing reset
  // link_rst_n resets both FIFOs, the management side at once and the core
  // side through a synchronizer. It is held low until the core side answers
  // with core_ready low, so the core side has always been reset before this
  // side uses the FIFOs again, however short the reset pulse was.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_sync_n || !core_rst_mgmt_n) begin
      link_rst_n <= 1'b0;
    end else if (!core_ready_mgmt) begin
      link_rst_n <= 1'b1;
    end
  end

  assign link_up = link_rst_n && core_ready_mgmt;

endmodule
