// ============================================================================
// eqi_hh_table.sv
// Four-way heavy-hitter table with same-set bypass
// ============================================================================

module eqi_hh_table
  import eqi_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic                clear_active,
  input  logic [ROW_W-1:0]    clear_row,
  input  logic                epoch_tick,
  input  logic [COUNT_W-1:0]  threshold,

  input  logic                in_valid,
  input  logic [SET_W-1:0]    in_set,

  input  logic                rd_valid,
  input  logic [SET_W-1:0]    rd_set,
  input  logic [SIG_W-1:0]    rd_sig,
  input  logic [CLASS_W-1:0]  rd_class,
  input  logic [LEN_W-1:0]    rd_len,

  input  logic                rdq_valid,
  input  logic [SET_W-1:0]    rdq_set,
  input  logic [SIG_W-1:0]    rdq_sig,
  input  logic [CLASS_W-1:0]  rdq_class,
  input  logic [LEN_W-1:0]    rdq_len,

  input  logic [SET_W-1:0]    upd_set,
  input  logic [SIG_W-1:0]    upd_sig,
  input  logic [CLASS_W-1:0]  upd_class,
  input  logic [DQ_IDX_W-1:0] upd_alloc_index,

  input  logic [WAYS-1:0]     way_owned,
  input  logic [WAYS-1:0]     way_busy,
  input  logic                can_alloc,

  output logic                migrate_on,
  output logic                dec_migrate,
  output logic                dec_evict,
  output logic [WAYS-1:0]     dec_match,
  output logic [WAYS-1:0]     dec_way,
  output logic [1:0]          dec_index,

  output logic                upd_hit,
  output logic                upd_untracked,
  output logic [1:0]          upd_way
);

  localparam int COUNT_MSB = ENTRY_COUNT_LSB + COUNT_W - 1;
  localparam int SIG_MSB   = ENTRY_SIG_LSB + SIG_W - 1;
  localparam int CLASS_MSB = ENTRY_CLASS_LSB + CLASS_W - 1;

  localparam logic [WORD_W-1:0] HEAD_MASK  = WORD_W'((64'd1 << ENTRY_COUNT_LSB) - 64'd1);
  localparam logic [WORD_W-1:0] COUNT_MASK = WORD_W'(((64'd1 << COUNT_W) - 64'd1) << ENTRY_COUNT_LSB);
  localparam logic [WORD_W-1:0] TAIL_MASK  = ~(HEAD_MASK | COUNT_MASK);

  // ---------------------------------------------------------------- macros
  logic [1:0]              read_bank;
  logic [WORD_W-1:0]       read_word [WAYS][2];
  logic [ROW_W-1:0]        write_row;
  logic [WAYS-1:0]         write_way;
  logic [1:0]              write_bank;
  logic [WORD_W-1:0]       write_data [WAYS];
  logic [WORD_W-1:0]       write_mask [WAYS];

  assign read_bank[0] = in_valid & ~in_set[SET_W-1];
  assign read_bank[1] = in_valid & in_set[SET_W-1];

  eqi_sram_2p u_way0_bank0 (
    .clk     (core_clk),
    .rd_en   (read_bank[0]),
    .rd_addr (in_set[ROW_W-1:0]),
    .rd_data (read_word[0][0]),
    .wr_en   (write_way[0] & write_bank[0]),
    .wr_addr (write_row),
    .wr_data (write_data[0]),
    .wr_mask (write_mask[0])
  );

  eqi_sram_2p u_way0_bank1 (
    .clk     (core_clk),
    .rd_en   (read_bank[1]),
    .rd_addr (in_set[ROW_W-1:0]),
    .rd_data (read_word[0][1]),
    .wr_en   (write_way[0] & write_bank[1]),
    .wr_addr (write_row),
    .wr_data (write_data[0]),
    .wr_mask (write_mask[0])
  );

  eqi_sram_2p u_way1_bank0 (
    .clk     (core_clk),
    .rd_en   (read_bank[0]),
    .rd_addr (in_set[ROW_W-1:0]),
    .rd_data (read_word[1][0]),
    .wr_en   (write_way[1] & write_bank[0]),
    .wr_addr (write_row),
    .wr_data (write_data[1]),
    .wr_mask (write_mask[1])
  );

  eqi_sram_2p u_way1_bank1 (
    .clk     (core_clk),
    .rd_en   (read_bank[1]),
    .rd_addr (in_set[ROW_W-1:0]),
    .rd_data (read_word[1][1]),
    .wr_en   (write_way[1] & write_bank[1]),
    .wr_addr (write_row),
    .wr_data (write_data[1]),
    .wr_mask (write_mask[1])
  );

  eqi_sram_2p u_way2_bank0 (
    .clk     (core_clk),
    .rd_en   (read_bank[0]),
    .rd_addr (in_set[ROW_W-1:0]),
    .rd_data (read_word[2][0]),
    .wr_en   (write_way[2] & write_bank[0]),
    .wr_addr (write_row),
    .wr_data (write_data[2]),
    .wr_mask (write_mask[2])
  );

  eqi_sram_2p u_way2_bank1 (
    .clk     (core_clk),
    .rd_en   (read_bank[1]),
    .rd_addr (in_set[ROW_W-1:0]),
    .rd_data (read_word[2][1]),
    .wr_en   (write_way[2] & write_bank[1]),
    .wr_addr (write_row),
    .wr_data (write_data[2]),
    .wr_mask (write_mask[2])
  );

  eqi_sram_2p u_way3_bank0 (
    .clk     (core_clk),
    .rd_en   (read_bank[0]),
    .rd_addr (in_set[ROW_W-1:0]),
    .rd_data (read_word[3][0]),
    .wr_en   (write_way[3] & write_bank[0]),
    .wr_addr (write_row),
    .wr_data (write_data[3]),
    .wr_mask (write_mask[3])
  );

  eqi_sram_2p u_way3_bank1 (
    .clk     (core_clk),
    .rd_en   (read_bank[1]),
    .rd_addr (in_set[ROW_W-1:0]),
    .rd_data (read_word[3][1]),
    .wr_en   (write_way[3] & write_bank[1]),
    .wr_addr (write_row),
    .wr_data (write_data[3]),
    .wr_mask (write_mask[3])
  );

  // ---------------------------------------------------------------- write and history registers
  logic                tw_word;
  logic                tw_fresh;
  logic                tw_tail;
  logic                tw_owner;
  logic [COUNT_W-1:0]  tw_count;
  logic                upd_way_busy;

  logic                hist_word;
  logic                hist_fresh;
  logic [SET_W-1:0]    hist_set;
  logic [1:0]          hist_way;
  logic [SIG_W-1:0]    hist_sig;
  logic [CLASS_W-1:0]  hist_class;
  logic [COUNT_W-1:0]  hist_count;

  // ---------------------------------------------------------------- epoch flags
  // A descriptor that finds its set's flag clear, or that meets a tick at
  // RDQ, reads zero counts at UPD. This stands for zeroing the counts held
  // between RD and UPD, the bypass register included.
  logic [SETS-1:0]     epoch_seen;
  logic                rd_seen;

  assign rd_seen = epoch_seen[rd_set] | (rdq_valid & (rdq_set == rd_set));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || epoch_tick) begin
      epoch_seen <= '0;
    end else if (rdq_valid) begin
      epoch_seen[rdq_set] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- RDQ merge
  // Writes sampled by the macros in the read's own cycle and the next one
  // are merged here, the older first.
  logic                hist_here;
  logic                tw_here;
  logic [WAYS-1:0]     merge_valid;
  logic [COUNT_W-1:0]  merge_count [WAYS];
  logic [WAYS-1:0]     merge_match;
  logic [COUNT_W:0]    threshold_gap;
  logic                len_reaches;

  assign hist_here = hist_set == rd_set;
  assign tw_here   = upd_set == rd_set;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [WORD_W-1:0]  raw;
      logic               valid;
      logic [SIG_W-1:0]   sig;
      logic [CLASS_W-1:0] cls;
      logic [COUNT_W-1:0] count;
      raw   = rd_set[SET_W-1] ? read_word[w][1] : read_word[w][0];
      valid = raw[ENTRY_VALID];
      sig   = raw[SIG_MSB:ENTRY_SIG_LSB];
      cls   = raw[CLASS_MSB:ENTRY_CLASS_LSB];
      count = raw[COUNT_MSB:ENTRY_COUNT_LSB];
      if (hist_fresh && hist_here) begin
        count = '0;
      end
      if (hist_word && hist_here && (hist_way == 2'(w))) begin
        valid = 1'b1;
        sig   = hist_sig;
        cls   = hist_class;
        count = hist_count;
      end
      if (tw_fresh && tw_here) begin
        count = '0;
      end
      if (tw_word && tw_here && (upd_way == 2'(w))) begin
        valid = 1'b1;
        sig   = upd_sig;
        cls   = upd_class;
        count = tw_count;
      end
      merge_valid[w] = valid;
      merge_count[w] = count;
      merge_match[w] = valid & (sig == rd_sig) & (cls == rd_class);
    end
  end

  assign threshold_gap = {1'b0, threshold} - (COUNT_W + 1)'(rd_len);
  assign len_reaches   = threshold_gap[COUNT_W] | ~|threshold_gap[COUNT_W-1:0];

  // ---------------------------------------------------------------- RDQ registers
  logic                rdq_clk;
  logic [WAYS-1:0]     rdq_way_valid;
  logic [COUNT_W-1:0]  rdq_way_count [WAYS];
  logic [WAYS-1:0]     rdq_way_match;
  logic [COUNT_W-1:0]  rdq_gap;
  logic                rdq_len_reaches;
  logic                rdq_same_set;
  logic                rdq_same_flow;
  logic                rdq_fresh;

  eqi_clock_gate u_rdq_gate (
    .clk         (core_clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (rdq_clk)
  );

  always_ff @(posedge rdq_clk) begin
    rdq_way_valid   <= merge_valid;
    rdq_way_count   <= merge_count;
    rdq_way_match   <= merge_match;
    rdq_gap         <= threshold_gap[COUNT_W-1:0];
    rdq_len_reaches <= len_reaches;
    migrate_on      <= |threshold;
    rdq_same_set    <= rdq_valid & (rdq_set == rd_set);
    rdq_same_flow   <= (rdq_sig == rd_sig) & (rdq_class == rd_class);
    rdq_fresh       <= ~rd_seen | epoch_tick;
  end

  // ---------------------------------------------------------------- UPD bypass
  // Only the previous descriptor's update is taken here. Its selects come
  // from registers, so each way's count is two gates from its flops.
  logic [WAYS-1:0]     bypass_word;
  logic [WAYS-1:0]     way_valid;
  logic [WAYS-1:0]     way_match;
  logic [COUNT_W-1:0]  way_count [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      bypass_word[w] = rdq_same_set & tw_word & (upd_way == 2'(w));
      way_valid[w]   = bypass_word[w] | rdq_way_valid[w];
      way_match[w]   = bypass_word[w] ? rdq_same_flow : rdq_way_match[w];
      if (rdq_fresh) begin
        way_count[w] = '0;
      end else if (bypass_word[w]) begin
        way_count[w] = tw_count;
      end else if (rdq_same_set && tw_fresh) begin
        way_count[w] = '0;
      end else begin
        way_count[w] = rdq_way_count[w];
      end
    end
  end

  // ---------------------------------------------------------------- UPD per-way sum and test
  logic [COUNT_W-1:0]  way_sum [WAYS];
  logic [WAYS-1:0]     way_reaches;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [COUNT_W:0] total;
      total          = (COUNT_W + 1)'(way_count[w]) + (COUNT_W + 1)'(rdq_len);
      way_sum[w]     = total[COUNT_W] ? '1 : total[COUNT_W-1:0];
      way_reaches[w] = rdq_len_reaches | (way_count[w] >= rdq_gap);
    end
  end

  // ---------------------------------------------------------------- UPD victim
  // below[a][b] is set when way a, above way b, holds the smaller count
  logic [WAYS-1:0][WAYS-1:0] below;
  logic [WAYS-1:0]     way_taken;
  logic [WAYS-1:0]     eligible;
  logic [WAYS-1:0]     first_invalid;
  logic [WAYS-1:0]     smallest;
  logic [WAYS-1:0]     victim;

  always_comb begin
    below = '0;
    for (int a = 1; a < WAYS; a++) begin
      for (int b = 0; b < a; b++) begin
        below[a][b] = way_count[a] < way_count[b];
      end
    end
  end

  // The queue of an owner hit or just granted by the descriptor now in MAP
  // does not count that descriptor yet, so the owner stays busy.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_taken[w] = way_busy[w] | (way_owned[w] & rdq_same_set & upd_way_busy & (upd_way == 2'(w)));
    end
  end

  assign eligible = ~way_taken;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      first_invalid[w] = ~way_valid[w];
      for (int v = 0; v < w; v++) begin
        first_invalid[w] = first_invalid[w] & way_valid[v];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      smallest[w] = eligible[w];
      for (int v = 0; v < WAYS; v++) begin
        if (v > w) begin
          smallest[w] = smallest[w] & (~eligible[v] | ~below[v][w]);
        end else if (v < w) begin
          smallest[w] = smallest[w] & (~eligible[v] | below[w][v]);
        end
      end
    end
  end

  assign victim = (&way_valid) ? smallest : first_invalid;

  // ---------------------------------------------------------------- UPD decision
  logic                hit;
  logic                untracked;
  logic                new_entry;
  logic                hit_owned;
  logic                hit_reaches;
  logic [WAYS-1:0]     entry_way;
  logic [COUNT_W-1:0]  hit_sum;
  logic [COUNT_W-1:0]  new_count;
  logic [1:0]          entry_index;

  assign hit         = |way_match;
  assign untracked   = ~hit & ~|eligible;
  assign new_entry   = ~hit & |eligible;
  assign hit_owned   = |(way_match & way_owned);
  assign hit_reaches = |(way_match & way_reaches);
  assign entry_way   = hit ? way_match : victim;

  always_comb begin
    hit_sum = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_sum = hit_sum | (way_sum[w] & {COUNT_W{way_match[w]}});
    end
  end

  assign new_count = hit ? hit_sum : COUNT_W'(rdq_len);

  always_comb begin
    entry_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (entry_way[w]) begin
        entry_index = entry_index | 2'(w);
      end
    end
  end

  assign dec_migrate = rdq_valid & can_alloc & (hit ? (hit_reaches & ~hit_owned) : (new_entry & rdq_len_reaches));
  assign dec_evict   = rdq_valid & new_entry & |(victim & way_owned);
  assign dec_match   = way_match & {WAYS{rdq_valid}};
  assign dec_way     = entry_way;
  assign dec_index   = entry_index;

  // ---------------------------------------------------------------- UPD registers
  logic                upd_clk;

  eqi_clock_gate u_upd_gate (
    .clk         (core_clk),
    .enable      (rdq_valid),
    .test_enable (scan_en),
    .gated_clk   (upd_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tw_word  <= 1'b0;
      tw_fresh <= 1'b0;
    end else begin
      tw_word  <= rdq_valid & ~untracked;
      tw_fresh <= rdq_valid & rdq_fresh;
    end
  end

  always_ff @(posedge upd_clk) begin
    tw_count      <= new_count;
    tw_tail       <= new_entry | dec_migrate;
    tw_owner      <= dec_migrate;
    upd_way       <= entry_index;
    upd_hit       <= hit;
    upd_untracked <= untracked;
    upd_way_busy  <= (hit & hit_owned) | dec_migrate;
  end

  // ---------------------------------------------------------------- history register
  logic                hist_clk;

  eqi_clock_gate u_hist_gate (
    .clk         (core_clk),
    .enable      (tw_word | tw_fresh),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_word  <= 1'b0;
      hist_fresh <= 1'b0;
    end else begin
      hist_word  <= tw_word;
      hist_fresh <= tw_fresh;
    end
  end

  always_ff @(posedge hist_clk) begin
    hist_set   <= upd_set;
    hist_way   <= upd_way;
    hist_sig   <= upd_sig;
    hist_class <= upd_class;
    hist_count <= tw_count;
  end

  // ---------------------------------------------------------------- write port
  // The epoch's first descriptor of a set zeroes the counts of all four
  // ways, one masked write to each macro of the bank.
  logic [WORD_W-1:0]   word_data;

  assign write_row     = clear_active ? clear_row : upd_set[ROW_W-1:0];
  assign write_bank[0] = clear_active | ~upd_set[SET_W-1];
  assign write_bank[1] = clear_active | upd_set[SET_W-1];

  always_comb begin
    word_data = '0;
    word_data[ENTRY_VALID] = 1'b1;
    word_data[SIG_MSB:ENTRY_SIG_LSB]     = upd_sig;
    word_data[CLASS_MSB:ENTRY_CLASS_LSB] = upd_class;
    word_data[ENTRY_QPTR_VALID]          = tw_owner;
    word_data[ENTRY_QPTR_LSB +: DQ_IDX_W] = upd_alloc_index;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic whole;
      whole = tw_word & (upd_way == 2'(w));
      write_way[w]  = clear_active | whole | tw_fresh;
      write_data[w] = word_data & {WORD_W{~clear_active & whole}};
      write_data[w][COUNT_MSB:ENTRY_COUNT_LSB] = tw_count & {COUNT_W{~clear_active & whole}};
      if (clear_active) begin
        write_mask[w] = '1;
      end else if (whole) begin
        write_mask[w] = HEAD_MASK | COUNT_MASK | (TAIL_MASK & {WORD_W{tw_tail}});
      end else begin
        write_mask[w] = COUNT_MASK;
      end
    end
  end

endmodule
