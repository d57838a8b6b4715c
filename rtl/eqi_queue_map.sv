// ============================================================================
// eqi_queue_map.sv
// Entry-to-queue map, map forwarding and egress field
// ============================================================================

module eqi_queue_map
  import eqi_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic                clear_active,
  input  logic [ROW_W-1:0]    clear_row,

  input  logic                in_valid,
  input  logic [ROW_W-1:0]    in_row,

  input  logic                rd_valid,
  input  logic [SET_W-1:0]    rd_set,

  input  logic                rdq_valid,
  input  logic [SET_W-1:0]    rdq_set,
  input  logic [WAYS-1:0]     dec_match,
  input  logic [1:0]          dec_index,
  input  logic                dec_migrate,
  input  logic                dec_evict,
  input  logic [DQ_IDX_W-1:0] alloc_index,

  input  logic                revert_pending,
  input  logic                revert_write,
  input  logic [SET_W-1:0]    revert_set,
  input  logic [1:0]          revert_way,

  input  logic                upd_valid,
  input  logic [SET_W-1:0]    upd_set,
  input  logic [CLASS_W-1:0]  upd_class,
  input  logic                upd_hit,
  input  logic                upd_untracked,
  input  logic                upd_migrate,
  input  logic [1:0]          upd_way,
  input  logic [DQ_IDX_W-1:0] upd_alloc_index,

  output logic [EGRESS_W-1:0] egress,
  output logic [QUEUES-1:0]   send
);

  // Lane bit 7 marks a dedicated queue and bits 4:0 hold its number (8 + d).
  // A zero lane sends the flow to its class queue.
  localparam int LANE_DEDICATED = 7;
  localparam int LANES_PER_ROW  = WORD_W / LANE_W;

  // ---------------------------------------------------------------- write register
  logic                map_write;
  logic                wr_valid;
  logic                wr_revert;
  logic [SET_W-1:0]    wr_set;
  logic [1:0]          wr_way;
  logic [LANE_W-1:0]   wr_lane;
  logic [LANE_W-1:0]   dec_lane;
  logic                wr_clk;

  assign map_write = dec_migrate | dec_evict;

  always_comb begin
    dec_lane = '0;
    if (dec_migrate) begin
      dec_lane[LANE_DEDICATED] = 1'b1;
      dec_lane[QNUM_W-1:0]     = QNUM_W'(CLASS_QUEUES) + QNUM_W'(alloc_index);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_valid  <= 1'b0;
      wr_revert <= 1'b0;
    end else begin
      wr_valid  <= map_write | revert_write;
      wr_revert <= ~map_write & revert_write;
    end
  end

  eqi_clock_gate u_wr_gate (
    .clk         (core_clk),
    .enable      (map_write | revert_write),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    if (map_write) begin
      wr_set  <= rdq_set;
      wr_way  <= dec_index;
      wr_lane <= dec_lane;
    end else begin
      wr_set  <= revert_set;
      wr_way  <= revert_way;
      wr_lane <= '0;
    end
  end

  // ---------------------------------------------------------------- history register
  logic                hist_valid;
  logic [SET_W-1:0]    hist_set;
  logic [1:0]          hist_way;
  logic [LANE_W-1:0]   hist_lane;
  logic                hist_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_valid <= 1'b0;
    end else begin
      hist_valid <= wr_valid;
    end
  end

  eqi_clock_gate u_hist_gate (
    .clk         (core_clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    hist_set  <= wr_set;
    hist_way  <= wr_way;
    hist_lane <= wr_lane;
  end

  // ---------------------------------------------------------------- macro
  logic [WORD_W-1:0]   read_word;
  logic [ROW_W-1:0]    write_row;
  logic [WORD_W-1:0]   write_data;
  logic [WORD_W-1:0]   write_mask;
  logic [2:0]          write_lane;

  assign write_row  = clear_active ? clear_row : wr_set[SET_W-1:1];
  assign write_lane = {wr_set[0], wr_way};
  assign write_data = {LANES_PER_ROW{wr_lane & {LANE_W{~clear_active}}}};

  always_comb begin
    for (int l = 0; l < LANES_PER_ROW; l++) begin
      write_mask[l*LANE_W +: LANE_W] = {LANE_W{clear_active | (write_lane == 3'(l))}};
    end
  end

  eqi_sram_2p u_map (
    .clk     (core_clk),
    .rd_en   (in_valid),
    .rd_addr (in_row),
    .rd_data (read_word),
    .wr_en   (clear_active | wr_valid),
    .wr_addr (write_row),
    .wr_data (write_data),
    .wr_mask (write_mask)
  );

  // ---------------------------------------------------------------- RDQ forwarding
  // The write sampled with the read and the one sampled a cycle later were
  // not seen by the read, so both are merged, the older first.
  logic [LANE_W-1:0]   merge_lane [WAYS];
  logic                rdq_clk;
  logic [LANE_W-1:0]   rdq_lane [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      merge_lane[w] = read_word[{rd_set[0], 2'(w)}*LANE_W +: LANE_W];
      if (hist_valid && (hist_set == rd_set) && (hist_way == 2'(w))) begin
        merge_lane[w] = hist_lane;
      end
      if (wr_valid && (wr_set == rd_set) && (wr_way == 2'(w))) begin
        merge_lane[w] = wr_lane;
      end
    end
  end

  eqi_clock_gate u_rdq_gate (
    .clk         (core_clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (rdq_clk)
  );

  always_ff @(posedge rdq_clk) begin
    rdq_lane <= merge_lane;
  end

  // ---------------------------------------------------------------- UPD forwarding and lane select
  logic [LANE_W-1:0]   hit_lane;
  logic                upd_clk;
  logic [LANE_W-1:0]   upd_lane;

  always_comb begin
    hit_lane = '0;
    for (int w = 0; w < WAYS; w++) begin
      logic [LANE_W-1:0] lane;
      lane = rdq_lane[w];
      if (wr_valid && (wr_set == rdq_set) && (wr_way == 2'(w))) begin
        lane = wr_lane;
      end
      hit_lane = hit_lane | (lane & {LANE_W{dec_match[w]}});
    end
  end

  eqi_clock_gate u_upd_gate (
    .clk         (core_clk),
    .enable      (rdq_valid),
    .test_enable (scan_en),
    .gated_clk   (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_lane <= hit_lane;
  end

  // ---------------------------------------------------------------- MAP egress
  // A revert reaches the descriptor here whether it still waits or sits in
  // the write register. The descriptor's own write never needs it.
  logic                revert_here;
  logic                lane_dedicated;

  assign revert_here    = (revert_pending & (revert_set == upd_set) & (revert_way == upd_way))
                        | (wr_revert & (wr_set == upd_set) & (wr_way == upd_way));
  assign lane_dedicated = upd_hit & upd_lane[LANE_DEDICATED] & ~revert_here;

  always_comb begin
    egress = '0;
    egress[QNUM_W-1:0] = QNUM_W'(upd_class);
    if (upd_untracked) begin
      egress[EGRESS_UNTRACKED] = 1'b1;
    end else if (upd_migrate) begin
      egress[EGRESS_MIGRATE]   = 1'b1;
      egress[EGRESS_DEDICATED] = 1'b1;
      egress[QNUM_W-1:0]       = QNUM_W'(CLASS_QUEUES) + QNUM_W'(upd_alloc_index);
    end else if (lane_dedicated) begin
      egress[EGRESS_DEDICATED] = 1'b1;
      egress[QNUM_W-1:0]       = upd_lane[QNUM_W-1:0];
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      send[q] = upd_valid & (egress[QNUM_W-1:0] == QNUM_W'(q));
    end
  end

endmodule
