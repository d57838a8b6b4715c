// ============================================================================
// eqi_port.sv
// One port's partition: table, map, migration, depth, reclaim
// ============================================================================

module eqi_port
  import eqi_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,

  input  logic                        desc_in_valid,
  input  logic [DESC_W-1:0]           desc_in_data,
  input  logic                        deq_in_valid,
  input  logic [DEQ_W-1:0]            deq_in_data,

  output logic                        desc_out_valid,
  output logic [DESC_OUT_W-1:0]       desc_out_data,
  output logic [DEDICATED_QUEUES-1:0] hold_mask,

  input  logic                        epoch_tick,
  output logic                        migrate_pulse,
  output logic                        reclaim_pulse,

  input  logic                        ring_in_valid,
  input  logic [RING_W-1:0]           ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_W-1:0]           ring_out_data
);

  localparam int SET_LSB = HASH_LSB;
  localparam int SIG_LSB = HASH_LSB + SET_W;

  // ---------------------------------------------------------------- IN_P
  logic                        in_valid;
  logic [DESC_W-1:0]           in_data;
  logic                        in_clk;
  logic                        deq_valid;
  logic [QNUM_W-1:0]           deq_queue;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid  <= 1'b0;
      deq_valid <= 1'b0;
    end else begin
      in_valid  <= desc_in_valid;
      deq_valid <= deq_in_valid & ~deq_in_data[DEQ_FLUSH];
    end
  end

  eqi_clock_gate u_in_gate (
    .clk         (core_clk),
    .enable      (desc_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= desc_in_data;
  end

  always_ff @(posedge core_clk) begin
    deq_queue <= deq_in_data[DEQ_QUEUE_LSB +: QNUM_W];
  end

  // ---------------------------------------------------------------- RD, RDQ and UPD
  logic                        rd_valid;
  logic [DESC_W-1:0]           rd_data;
  logic                        rd_clk;
  logic                        rdq_valid;
  logic [DESC_W-1:0]           rdq_data;
  logic                        rdq_clk;
  logic                        upd_valid;
  logic [DESC_W-1:0]           upd_data;
  logic                        upd_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_valid  <= 1'b0;
      rdq_valid <= 1'b0;
      upd_valid <= 1'b0;
    end else begin
      rd_valid  <= in_valid;
      rdq_valid <= rd_valid;
      upd_valid <= rdq_valid;
    end
  end

  eqi_clock_gate u_rd_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= in_data;
  end

  eqi_clock_gate u_rdq_gate (
    .clk         (core_clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (rdq_clk)
  );

  always_ff @(posedge rdq_clk) begin
    rdq_data <= rd_data;
  end

  eqi_clock_gate u_upd_gate (
    .clk         (core_clk),
    .enable      (rdq_valid),
    .test_enable (scan_en),
    .gated_clk   (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_data <= rdq_data;
  end

  // ---------------------------------------------------------------- macro clear
  // The macros have no reset. Each row of all nine is zeroed once every 128
  // cycles of reset.
  logic                        clear_active;
  logic [ROW_W-1:0]            clear_row;

  // The count follows the registered flag, which starts unknown at power-up,
  // so that a four-state simulation also starts it from row 0.
  always_ff @(posedge core_clk) begin
    clear_active <= ~core_rst_n;
    if (clear_active) begin
      clear_row <= clear_row + ROW_W'(1);
    end else begin
      clear_row <= '0;
    end
  end

  // ---------------------------------------------------------------- units
  logic [COUNT_W-1:0]                       threshold;
  logic                                     migrate_on;
  logic [IDLE_W-1:0]                        idle_cycles;

  logic                                     dec_migrate;
  logic                                     dec_evict;
  logic [WAYS-1:0]                          dec_match;
  logic [WAYS-1:0]                          dec_way;
  logic [1:0]                               dec_index;
  logic                                     upd_hit;
  logic                                     upd_untracked;
  logic [1:0]                               upd_way;

  logic [WAYS-1:0]                          way_owned;
  logic [WAYS-1:0]                          way_busy;
  logic                                     can_alloc;
  logic [DQ_IDX_W-1:0]                      alloc_index;
  logic [DEDICATED_QUEUES-1:0]              evicted;
  logic [DEDICATED_QUEUES-1:0]              pool;
  logic [DEDICATED_QUEUES-1:0]              owner_valid;
  logic [DEDICATED_QUEUES-1:0][SET_W-1:0]   owner_set;
  logic [DEDICATED_QUEUES-1:0][1:0]         owner_way;
  logic                                     upd_migrate;
  logic [DQ_IDX_W-1:0]                      upd_alloc_index;
  logic [DEDICATED_QUEUES-1:0]              upd_busy;
  logic [DEDICATED_QUEUES-1:0]              hold;
  logic [DQ_IDX_W-1:0]                      pool_free;

  logic [DEDICATED_QUEUES-1:0]              queue_idle;
  logic                                     reclaim_take;
  logic [DEDICATED_QUEUES-1:0]              reclaim_queue;
  logic [DEDICATED_QUEUES-1:0]              reclaim_return;
  logic                                     revert_pending;
  logic                                     revert_write;
  logic [SET_W-1:0]                         revert_set;
  logic [1:0]                               revert_way;

  logic [EGRESS_W-1:0]                      egress;
  logic [QUEUES-1:0]                        send;

  logic [QUEUES-1:0][DEPTH_W-1:0]           depth;
  logic [DEDICATED_QUEUES-1:0]              queue_empty;
  logic [CLASS_QUEUES-1:0][DEPTH_W-1:0]     class_depth;
  logic [CLASS_QUEUES-1:0]                  class_dequeue;
  logic                                     deq_dropped;

  eqi_hh_table u_hh_table (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .clear_active    (clear_active),
    .clear_row       (clear_row),
    .epoch_tick      (epoch_tick),
    .threshold       (threshold),
    .in_valid        (in_valid),
    .in_set          (in_data[SET_LSB +: SET_W]),
    .rd_valid        (rd_valid),
    .rd_set          (rd_data[SET_LSB +: SET_W]),
    .rd_sig          (rd_data[SIG_LSB +: SIG_W]),
    .rd_class        (rd_data[CLASS_LSB +: CLASS_W]),
    .rd_len          (rd_data[LEN_LSB +: LEN_W]),
    .rdq_valid       (rdq_valid),
    .rdq_set         (rdq_data[SET_LSB +: SET_W]),
    .rdq_sig         (rdq_data[SIG_LSB +: SIG_W]),
    .rdq_class       (rdq_data[CLASS_LSB +: CLASS_W]),
    .rdq_len         (rdq_data[LEN_LSB +: LEN_W]),
    .upd_set         (upd_data[SET_LSB +: SET_W]),
    .upd_sig         (upd_data[SIG_LSB +: SIG_W]),
    .upd_class       (upd_data[CLASS_LSB +: CLASS_W]),
    .upd_alloc_index (upd_alloc_index),
    .way_owned       (way_owned),
    .way_busy        (way_busy),
    .can_alloc       (can_alloc),
    .migrate_on      (migrate_on),
    .dec_migrate     (dec_migrate),
    .dec_evict       (dec_evict),
    .dec_match       (dec_match),
    .dec_way         (dec_way),
    .dec_index       (dec_index),
    .upd_hit         (upd_hit),
    .upd_untracked   (upd_untracked),
    .upd_way         (upd_way)
  );

  eqi_queue_map u_queue_map (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .clear_active    (clear_active),
    .clear_row       (clear_row),
    .in_valid        (in_valid),
    .in_row          (in_data[SET_LSB + 1 +: ROW_W]),
    .rd_valid        (rd_valid),
    .rd_set          (rd_data[SET_LSB +: SET_W]),
    .rdq_valid       (rdq_valid),
    .rdq_set         (rdq_data[SET_LSB +: SET_W]),
    .dec_match       (dec_match),
    .dec_index       (dec_index),
    .dec_migrate     (dec_migrate),
    .dec_evict       (dec_evict),
    .alloc_index     (alloc_index),
    .revert_pending  (revert_pending),
    .revert_write    (revert_write),
    .revert_set      (revert_set),
    .revert_way      (revert_way),
    .upd_valid       (upd_valid),
    .upd_set         (upd_data[SET_LSB +: SET_W]),
    .upd_class       (upd_data[CLASS_LSB +: CLASS_W]),
    .upd_hit         (upd_hit),
    .upd_untracked   (upd_untracked),
    .upd_migrate     (upd_migrate),
    .upd_way         (upd_way),
    .upd_alloc_index (upd_alloc_index),
    .egress          (egress),
    .send            (send)
  );

  eqi_migrate u_migrate (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .migrate_on      (migrate_on),
    .rdq_valid       (rdq_valid),
    .rdq_set         (rdq_data[SET_LSB +: SET_W]),
    .dec_migrate     (dec_migrate),
    .dec_evict       (dec_evict),
    .dec_match       (dec_match),
    .dec_way         (dec_way),
    .dec_index       (dec_index),
    .way_owned       (way_owned),
    .way_busy        (way_busy),
    .can_alloc       (can_alloc),
    .alloc_index     (alloc_index),
    .evicted         (evicted),
    .queue_idle      (queue_idle),
    .reclaim_take    (reclaim_take),
    .reclaim_queue   (reclaim_queue),
    .reclaim_return  (reclaim_return),
    .pool            (pool),
    .owner_valid     (owner_valid),
    .owner_set       (owner_set),
    .owner_way       (owner_way),
    .upd_class       (upd_data[CLASS_LSB +: CLASS_W]),
    .class_depth     (class_depth),
    .class_dequeue   (class_dequeue),
    .upd_migrate     (upd_migrate),
    .upd_alloc_index (upd_alloc_index),
    .upd_busy        (upd_busy),
    .hold            (hold),
    .pool_free       (pool_free)
  );

  eqi_reclaim u_reclaim (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .idle_cycles     (idle_cycles),
    .queue_empty     (queue_empty),
    .hold            (hold),
    .send            (send[QUEUES-1:CLASS_QUEUES]),
    .pool            (pool),
    .owner_valid     (owner_valid),
    .owner_set       (owner_set),
    .owner_way       (owner_way),
    .upd_busy        (upd_busy),
    .rdq_set         (rdq_data[SET_LSB +: SET_W]),
    .dec_migrate     (dec_migrate),
    .dec_evict       (dec_evict),
    .dec_index       (dec_index),
    .evicted         (evicted),
    .queue_idle      (queue_idle),
    .reclaim_take    (reclaim_take),
    .reclaim_queue   (reclaim_queue),
    .reclaim_return  (reclaim_return),
    .revert_pending  (revert_pending),
    .revert_write    (revert_write),
    .revert_set      (revert_set),
    .revert_way      (revert_way),
    .reclaim_pulse   (reclaim_pulse)
  );

  eqi_depth u_depth (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .deq_valid       (deq_valid),
    .deq_queue       (deq_queue),
    .send            (send),
    .depth           (depth),
    .queue_empty     (queue_empty),
    .class_depth     (class_depth),
    .class_dequeue   (class_dequeue),
    .deq_dropped     (deq_dropped)
  );

  eqi_ring_node u_ring_node (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .threshold       (threshold),
    .idle_cycles     (idle_cycles),
    .deq_dropped     (deq_dropped),
    .untracked       (upd_valid & upd_untracked),
    .pool_free       (pool_free),
    .hold            (hold),
    .depth           (depth)
  );

  // ---------------------------------------------------------------- OUT_P
  logic                        out_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_out_valid <= 1'b0;
    end else begin
      desc_out_valid <= upd_valid;
    end
  end

  eqi_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    desc_out_data <= {egress, upd_data};
  end

  assign hold_mask     = hold;
  assign migrate_pulse = upd_migrate;
  assign scan_out      = '0;

endmodule
