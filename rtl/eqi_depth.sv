// ============================================================================
// eqi_depth.sv
// Depth counters of the class and dedicated queues
// ============================================================================

module eqi_depth
  import eqi_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,

  input  logic                                 deq_valid,
  input  logic [QNUM_W-1:0]                    deq_queue,
  input  logic [QUEUES-1:0]                    send,

  output logic [QUEUES-1:0][DEPTH_W-1:0]       depth,
  output logic [DEDICATED_QUEUES-1:0]          queue_empty,
  output logic [CLASS_QUEUES-1:0][DEPTH_W-1:0] class_depth,
  output logic [CLASS_QUEUES-1:0]              class_dequeue,
  output logic                                 deq_dropped
);

  // ---------------------------------------------------------------- dequeue decode
  logic [QUEUES-1:0]       deq_hit;
  logic                    deq_absent;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deq_hit    <= '0;
      deq_absent <= 1'b0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        deq_hit[q] <= deq_valid & (deq_queue == QNUM_W'(q));
      end
      deq_absent <= deq_valid & (32'(deq_queue) >= QUEUES);
    end
  end

  // ---------------------------------------------------------------- counters
  // A dequeue sees the depth before the increment of the same cycle, so a
  // dequeue at zero is dropped even when a descriptor arrives with it.
  logic [QUEUES-1:0]       depth_zero;
  logic [QUEUES-1:0]       taken;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic [DEPTH_W-1:0] count;
    logic               up;
    logic               down;
    logic [DEPTH_W-1:0] less;
    logic               depth_clk;

    assign depth[q]      = count;
    assign depth_zero[q] = ~|count;
    assign taken[q]      = deq_hit[q] & ~depth_zero[q];
    assign up            = send[q] & ~taken[q] & ~&count;
    assign down          = taken[q] & ~send[q];
    assign less          = count - DEPTH_W'(1);

    eqi_clock_gate u_depth_gate (
      .clk         (core_clk),
      .enable      (up | down | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (depth_clk)
    );

    always_ff @(posedge depth_clk) begin
      if (!core_rst_n) begin
        count <= '0;
      end else if (up) begin
        count <= count + DEPTH_W'(1);
      end else begin
        count <= less;
      end
    end

    if (q < CLASS_QUEUES) begin : g_class
      assign class_depth[q]   = taken[q] ? less : count;
      assign class_dequeue[q] = taken[q];
    end
  end

  assign queue_empty = depth_zero[QUEUES-1:CLASS_QUEUES];

  // ---------------------------------------------------------------- dropped events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deq_dropped <= 1'b0;
    end else begin
      deq_dropped <= deq_absent | |(deq_hit & depth_zero);
    end
  end

endmodule
