// ============================================================================
// eqi_reset_sync.sv
// Reset synchronizer built from the two-flop cell
// ============================================================================

module eqi_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // The kit's scan flops have no asynchronous reset, so assertion is also
  // taken through the two stages and the chain itself is never reset.
  eqi_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (async_rst_n),
    .sync_out (sync_rst_n)
  );

endmodule
