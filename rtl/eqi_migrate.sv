// ============================================================================
// eqi_migrate.sv
// Owner table, queue pool, drain counters and hold bits
// ============================================================================

module eqi_migrate
  import eqi_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      core_rst_n,
  input  logic                                      scan_en,
  input  logic                                      migrate_on,

  input  logic                                      rdq_valid,
  input  logic [SET_W-1:0]                          rdq_set,
  input  logic                                      dec_migrate,
  input  logic                                      dec_evict,
  input  logic [WAYS-1:0]                           dec_match,
  input  logic [WAYS-1:0]                           dec_way,
  input  logic [1:0]                                dec_index,

  output logic [WAYS-1:0]                           way_owned,
  output logic [WAYS-1:0]                           way_busy,
  output logic                                      can_alloc,
  output logic [DQ_IDX_W-1:0]                       alloc_index,
  output logic [DEDICATED_QUEUES-1:0]               evicted,

  input  logic [DEDICATED_QUEUES-1:0]               queue_idle,
  input  logic                                      reclaim_take,
  input  logic [DEDICATED_QUEUES-1:0]               reclaim_queue,
  input  logic [DEDICATED_QUEUES-1:0]               reclaim_return,

  output logic [DEDICATED_QUEUES-1:0]               pool,
  output logic [DEDICATED_QUEUES-1:0]               owner_valid,
  output logic [DEDICATED_QUEUES-1:0][SET_W-1:0]    owner_set,
  output logic [DEDICATED_QUEUES-1:0][1:0]          owner_way,

  input  logic [CLASS_W-1:0]                        upd_class,
  input  logic [CLASS_QUEUES-1:0][DEPTH_W-1:0]      class_depth,
  input  logic [CLASS_QUEUES-1:0]                   class_dequeue,

  output logic                                      upd_migrate,
  output logic [DQ_IDX_W-1:0]                       upd_alloc_index,
  output logic [DEDICATED_QUEUES-1:0]               upd_busy,
  output logic [DEDICATED_QUEUES-1:0]               hold,
  output logic [DQ_IDX_W-1:0]                       pool_free
);

  localparam int DQ = DEDICATED_QUEUES;

  // ---------------------------------------------------------------- owner lookup by location
  logic [DQ-1:0][WAYS-1:0] owns;
  logic [DQ-1:0]           hit_owner;

  always_comb begin
    for (int d = 0; d < DQ; d++) begin
      for (int w = 0; w < WAYS; w++) begin
        owns[d][w] = owner_valid[d] & (owner_set[d] == rdq_set) & (owner_way[d] == 2'(w));
      end
      hit_owner[d] = rdq_valid & |(owns[d] & dec_match);
      evicted[d]   = dec_evict & |(owns[d] & dec_way);
    end
  end

  always_comb begin
    way_owned = '0;
    way_busy  = '0;
    for (int d = 0; d < DQ; d++) begin
      way_owned = way_owned | owns[d];
      way_busy  = way_busy | (owns[d] & {WAYS{~queue_idle[d]}});
    end
  end

  // ---------------------------------------------------------------- allocation
  logic [DQ-1:0]           first_free;
  logic [DQ-1:0]           granted;
  logic [DQ-1:0]           taken;

  always_comb begin
    for (int d = 0; d < DQ; d++) begin
      first_free[d] = pool[d];
      for (int e = 0; e < d; e++) begin
        first_free[d] = first_free[d] & ~pool[e];
      end
    end
  end

  always_comb begin
    alloc_index = '0;
    for (int d = 0; d < DQ; d++) begin
      if (first_free[d]) begin
        alloc_index = alloc_index | DQ_IDX_W'(d);
      end
    end
  end

  // A threshold of zero turns migration off. The flag is registered with
  // the threshold test of the descriptor in UPD, so that both come from one
  // THRESHOLD value, and it joins the pool's flags, so the UPD decision
  // gains no gate.
  assign can_alloc = |pool & ~upd_migrate & migrate_on;
  assign granted   = first_free & {DQ{dec_migrate}};
  assign taken     = reclaim_queue & {DQ{reclaim_take}};

  // ---------------------------------------------------------------- pool and owner table
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pool        <= '1;
      owner_valid <= '0;
    end else begin
      pool        <= (pool & ~granted) | evicted | reclaim_return;
      owner_valid <= (owner_valid & ~evicted & ~taken) | granted;
    end
  end

  // A free queue's location is loaded whether or not it is granted, so the
  // gate opens on early signals only.
  for (genvar d = 0; d < DQ; d++) begin : g_owner
    logic             owner_clk;
    logic [SET_W-1:0] set;
    logic [1:0]       way;

    eqi_clock_gate u_owner_gate (
      .clk         (core_clk),
      .enable      (rdq_valid & first_free[d]),
      .test_enable (scan_en),
      .gated_clk   (owner_clk)
    );

    always_ff @(posedge owner_clk) begin
      set <= rdq_set;
      way <= dec_index;
    end

    assign owner_set[d] = set;
    assign owner_way[d] = way;
  end

  // ---------------------------------------------------------------- UPD registers
  // Queues hit or granted in UPD are busy for reclaim while their
  // descriptor is in MAP.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      upd_migrate <= 1'b0;
      upd_busy    <= '0;
    end else begin
      upd_migrate <= dec_migrate;
      upd_busy    <= hit_owner | granted;
    end
  end

  always_ff @(posedge core_clk) begin
    upd_alloc_index <= alloc_index;
  end

  // ---------------------------------------------------------------- drain and hold
  logic [DEPTH_W-1:0]      snapshot;

  assign snapshot = class_depth[upd_class];

  for (genvar d = 0; d < DQ; d++) begin : g_drain
    logic                 load;
    logic                 step;
    logic [DEPTH_W-1:0]   drain;
    logic [CLASS_W-1:0]   drain_class;
    logic                 drain_clk;

    assign load = upd_migrate & (upd_alloc_index == DQ_IDX_W'(d));
    assign step = class_dequeue[drain_class] & (drain != '0);

    eqi_clock_gate u_drain_gate (
      .clk         (core_clk),
      .enable      (load | step | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
      if (!core_rst_n) begin
        drain <= '0;
      end else if (load) begin
        drain <= snapshot;
      end else begin
        drain <= drain - DEPTH_W'(1);
      end
    end

    always_ff @(posedge core_clk) begin
      if (load) begin
        drain_class <= upd_class;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        hold[d] <= 1'b0;
      end else if (load) begin
        hold[d] <= snapshot != '0;
      end else if (step) begin
        hold[d] <= drain != DEPTH_W'(1);
      end
    end
  end

  // ---------------------------------------------------------------- pool count
  logic [DQ_IDX_W-1:0]     pool_count;

  always_comb begin
    pool_count = '0;
    for (int d = 0; d < DQ; d++) begin
      pool_count = pool_count + DQ_IDX_W'(pool[d]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pool_free <= DQ_IDX_W'(DQ);
    end else begin
      pool_free <= pool_count;
    end
  end

endmodule
