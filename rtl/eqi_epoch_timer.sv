// ============================================================================
// eqi_epoch_timer.sv
// EPOCH_CYCLES register and epoch tick counter
// ============================================================================

module eqi_epoch_timer
  import eqi_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write,
  input  logic [RING_DATA_W-1:0] write_data,
  output logic [RING_DATA_W-1:0] epoch_cycles,
  output logic                   tick
);

  logic                   epoch_clk;
  logic [RING_DATA_W-1:0] remaining;
  logic                   last;

  // ---------------------------------------------------------------- register
  eqi_clock_gate u_epoch_gate (
    .clk         (core_clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      epoch_cycles <= EPOCH_CYCLES_RESET;
    end else begin
      epoch_cycles <= write_data;
    end
  end

  // ---------------------------------------------------------------- counter
  // The counter runs down to 1 and reloads, so it ticks once every
  // epoch_cycles cycles. At 0 it reloads 0 and never ticks. last marks a
  // count of 0 or 1 and is formed a cycle ahead, from a count of 2 while
  // counting down, to keep the compare out of the decrement path.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      remaining <= EPOCH_CYCLES_RESET;
      last      <= EPOCH_CYCLES_RESET[RING_DATA_W-1:1] == '0;
    end else if (write) begin
      remaining <= write_data;
      last      <= write_data[RING_DATA_W-1:1] == '0;
    end else if (last) begin
      remaining <= epoch_cycles;
      last      <= epoch_cycles[RING_DATA_W-1:1] == '0;
    end else begin
      remaining <= remaining - 1'b1;
      last      <= (remaining[RING_DATA_W-1:2] == '0) && !remaining[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= last && remaining[0] && !write;
    end
  end

endmodule
