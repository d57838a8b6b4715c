// ============================================================================
// eqi_ring_node.sv
// Register ring stop with the port registers
// ============================================================================

module eqi_ring_node
  import eqi_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  input  logic                           ring_in_valid,
  input  logic [RING_W-1:0]              ring_in_data,
  output logic                           ring_out_valid,
  output logic [RING_W-1:0]              ring_out_data,

  output logic [COUNT_W-1:0]             threshold,
  output logic [IDLE_W-1:0]              idle_cycles,

  input  logic                           deq_dropped,
  input  logic                           untracked,
  input  logic [DQ_IDX_W-1:0]            pool_free,
  input  logic [DEDICATED_QUEUES-1:0]    hold,
  input  logic [QUEUES-1:0][DEPTH_W-1:0] depth
);

  // ---------------------------------------------------------------- register map
  localparam logic [RING_ADDR_W-1:0] ADDR_THRESHOLD   = 12'h000;
  localparam logic [RING_ADDR_W-1:0] ADDR_IDLE_CYCLES = 12'h001;
  localparam logic [RING_ADDR_W-1:0] ADDR_DEQ_DROPPED = 12'h008;
  localparam logic [RING_ADDR_W-1:0] ADDR_UNTRACKED   = 12'h009;
  localparam logic [RING_ADDR_W-1:0] ADDR_POOL_FREE   = 12'h00A;
  localparam logic [RING_ADDR_W-1:0] ADDR_HOLD        = 12'h00B;
  localparam logic [RING_ADDR_W-1:0] ADDR_DEPTH       = 12'h020;

  localparam logic [COUNT_W-1:0]     THRESHOLD_RESET  = 28'h0010000;
  localparam logic [IDLE_W-1:0]      IDLE_RESET       = 16'd64;
  localparam logic [IDLE_W-1:0]      IDLE_LEAST       = 16'd4;

  // ---------------------------------------------------------------- decode
  ring_msg_t               message;
  logic                    serve;
  logic                    is_threshold;
  logic                    is_idle;
  logic                    is_dropped;
  logic                    is_untracked;
  logic                    is_pool;
  logic                    is_hold;
  logic                    is_depth;
  logic [4:0]              depth_index;
  logic                    writable;
  logic                    readable;
  logic                    refused;
  logic                    accept_write;

  assign message      = ring_in_data;
  assign serve        = ring_in_valid & ~message.done & (message.hop == '0);
  assign depth_index  = message.addr[4:0];

  assign is_threshold = message.addr == ADDR_THRESHOLD;
  assign is_idle      = message.addr == ADDR_IDLE_CYCLES;
  assign is_dropped   = message.addr == ADDR_DEQ_DROPPED;
  assign is_untracked = message.addr == ADDR_UNTRACKED;
  assign is_pool      = message.addr == ADDR_POOL_FREE;
  assign is_hold      = message.addr == ADDR_HOLD;
  assign is_depth     = (message.addr[RING_ADDR_W-1:5] == ADDR_DEPTH[RING_ADDR_W-1:5]) & (32'(depth_index) < QUEUES);

  assign writable     = is_threshold | is_idle | is_dropped | is_untracked;
  assign readable     = writable | is_pool | is_hold | is_depth;
  assign refused      = ~readable | (message.write & ~writable);
  assign accept_write = serve & message.write & ~refused;

  // ---------------------------------------------------------------- configuration registers
  logic                    threshold_clk;
  logic                    idle_clk;

  eqi_clock_gate u_threshold_gate (
    .clk         (core_clk),
    .enable      ((accept_write & is_threshold) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!core_rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= message.data[COUNT_W-1:0];
    end
  end

  eqi_clock_gate u_idle_gate (
    .clk         (core_clk),
    .enable      ((accept_write & is_idle) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    if (!core_rst_n) begin
      idle_cycles <= IDLE_RESET;
    end else if (message.data[IDLE_W-1:0] < IDLE_LEAST) begin
      idle_cycles <= IDLE_LEAST;
    end else begin
      idle_cycles <= message.data[IDLE_W-1:0];
    end
  end

  // ---------------------------------------------------------------- status counters
  logic [STAT_W-1:0]       dropped_count;
  logic [STAT_W-1:0]       untracked_count;
  logic                    dropped_clear;
  logic                    untracked_clear;
  logic                    dropped_clk;
  logic                    untracked_clk;

  assign dropped_clear   = accept_write & is_dropped;
  assign untracked_clear = accept_write & is_untracked;

  eqi_clock_gate u_dropped_gate (
    .clk         (core_clk),
    .enable      (deq_dropped | dropped_clear | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!core_rst_n || dropped_clear) begin
      dropped_count <= '0;
    end else if (~&dropped_count) begin
      dropped_count <= dropped_count + STAT_W'(1);
    end
  end

  eqi_clock_gate u_untracked_gate (
    .clk         (core_clk),
    .enable      (untracked | untracked_clear | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (untracked_clk)
  );

  always_ff @(posedge untracked_clk) begin
    if (!core_rst_n || untracked_clear) begin
      untracked_count <= '0;
    end else if (~&untracked_count) begin
      untracked_count <= untracked_count + STAT_W'(1);
    end
  end

  // ---------------------------------------------------------------- read data
  // The selects are exclusive, so the sources are ANDed with their selects
  // and ORed, not taken in turn: the address arrives late in the cycle.
  logic [RING_DATA_W-1:0]  depth_data;
  logic [RING_DATA_W-1:0]  read_data;

  always_comb begin
    depth_data = '0;
    for (int q = 0; q < QUEUES; q++) begin
      depth_data = depth_data | (RING_DATA_W'(depth[q]) & {RING_DATA_W{depth_index == 5'(q)}});
    end
  end

  assign read_data = ({RING_DATA_W{is_threshold}} & RING_DATA_W'(threshold))
                   | ({RING_DATA_W{is_idle}} & RING_DATA_W'(idle_cycles))
                   | ({RING_DATA_W{is_dropped}} & dropped_count)
                   | ({RING_DATA_W{is_untracked}} & untracked_count)
                   | ({RING_DATA_W{is_pool}} & RING_DATA_W'(pool_free))
                   | ({RING_DATA_W{is_hold}} & RING_DATA_W'(hold))
                   | ({RING_DATA_W{is_depth}} & depth_data);

  // ---------------------------------------------------------------- forward
  ring_msg_t               forward;
  logic                    out_clk;

  always_comb begin
    forward = message;
    if (serve) begin
      forward.done  = 1'b1;
      forward.error = refused;
      if (!message.write && !refused) begin
        forward.data = read_data;
      end
    end else if (!message.done) begin
      forward.hop = message.hop - RING_HOP_W'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  eqi_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= forward;
  end

endmodule
