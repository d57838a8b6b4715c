// ============================================================================
// eqi_port_ctrl.sv
// Reset and epoch tick registers of one partition
// ============================================================================

module eqi_port_ctrl (
  input  logic core_clk,
  input  logic rst_n,
  input  logic epoch_tick,
  output logic port_rst_n,
  output logic port_epoch_tick
);

  // Every partition has its own copy, to be placed beside it, so synthesis
  // must not join the eight equal registers.
  (* keep *) logic rst_q;
  (* keep *) logic tick_q;

  // The extra stage on the reset releases the partition in the same cycle as
  // the first descriptor accepted by the top input register reaches the
  // partition's input register.
  always_ff @(posedge core_clk) begin
    rst_q  <= rst_n;
    tick_q <= epoch_tick;
  end

  assign port_rst_n      = rst_q;
  assign port_epoch_tick = tick_q;

endmodule
