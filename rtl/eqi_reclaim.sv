// ============================================================================
// eqi_reclaim.sv
// Idle timers, LRU order and reclaim of dedicated queues
// ============================================================================

module eqi_reclaim
  import eqi_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   scan_en,

  input  logic [IDLE_W-1:0]                      idle_cycles,

  input  logic [DEDICATED_QUEUES-1:0]            queue_empty,
  input  logic [DEDICATED_QUEUES-1:0]            hold,
  input  logic [DEDICATED_QUEUES-1:0]            send,
  input  logic [DEDICATED_QUEUES-1:0]            pool,
  input  logic [DEDICATED_QUEUES-1:0]            owner_valid,
  input  logic [DEDICATED_QUEUES-1:0][SET_W-1:0] owner_set,
  input  logic [DEDICATED_QUEUES-1:0][1:0]       owner_way,
  input  logic [DEDICATED_QUEUES-1:0]            upd_busy,

  input  logic [SET_W-1:0]                       rdq_set,
  input  logic                                   dec_migrate,
  input  logic                                   dec_evict,
  input  logic [1:0]                             dec_index,
  input  logic [DEDICATED_QUEUES-1:0]            evicted,

  output logic [DEDICATED_QUEUES-1:0]            queue_idle,
  output logic                                   reclaim_take,
  output logic [DEDICATED_QUEUES-1:0]            reclaim_queue,
  output logic [DEDICATED_QUEUES-1:0]            reclaim_return,

  output logic                                   revert_pending,
  output logic                                   revert_write,
  output logic [SET_W-1:0]                       revert_set,
  output logic [1:0]                             revert_way,

  output logic                                   reclaim_pulse
);

  localparam int DQ    = DEDICATED_QUEUES;
  localparam int PAIRS = DQ * (DQ - 1) / 2;

  // Bit of the pair (i, j), i below j, in the LRU order.
  function automatic int pair(input int i, input int j);
    return i * DQ - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // ---------------------------------------------------------------- idle timers
  logic [DQ-1:0]           timer_running;

  for (genvar d = 0; d < DQ; d++) begin : g_timer
    logic [IDLE_W-1:0] timer;
    logic              timer_clk;

    assign timer_running[d] = |timer;

    eqi_clock_gate u_timer_gate (
      .clk         (core_clk),
      .enable      (send[d] | timer_running[d] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (!core_rst_n) begin
        timer <= '0;
      end else if (send[d]) begin
        timer <= idle_cycles;
      end else begin
        timer <= timer - IDLE_W'(1);
      end
    end
  end

  assign queue_idle = queue_empty & ~hold & ~timer_running;

  // ---------------------------------------------------------------- LRU order
  // older[pair(i, j)] is set while queue i was used less recently than
  // queue j. At most one queue is sent a descriptor in a cycle, and an
  // allocation reaches the order through its own descriptor one cycle later.
  logic [PAIRS-1:0]        older;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      older <= '1;
    end else begin
      for (int i = 0; i < DQ; i++) begin
        for (int j = i + 1; j < DQ; j++) begin
          if (send[i]) begin
            older[pair(i, j)] <= 1'b0;
          end else if (send[j]) begin
            older[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- decision
  logic [DQ-1:0]           candidate;
  logic [DQ-1:0]           choice;

  assign candidate = owner_valid & queue_idle & ~upd_busy;

  always_comb begin
    for (int i = 0; i < DQ; i++) begin
      choice[i] = candidate[i];
      for (int j = 0; j < DQ; j++) begin
        if (j < i) begin
          choice[i] = choice[i] & ~(candidate[j] & older[pair(j, i)]);
        end else if (j > i) begin
          choice[i] = choice[i] & ~(candidate[j] & ~older[pair(i, j)]);
        end
      end
    end
  end

  assign reclaim_take  = ~|pool & ~revert_pending & |candidate;
  assign reclaim_queue = choice;

  // ---------------------------------------------------------------- revert register
  // The map's write port belongs to the update stage, so the revert waits
  // here. A write of the update stage to the same lane cancels it, and an
  // eviction of the owner in the decision cycle returns the queue at once.
  logic [DQ-1:0]           revert_queue;
  logic [SET_W-1:0]        choice_set;
  logic [1:0]              choice_way;
  logic                    choice_evicted;
  logic                    map_write;
  logic                    revert_cancel;
  logic                    revert_clk;

  always_comb begin
    choice_set = '0;
    choice_way = '0;
    for (int d = 0; d < DQ; d++) begin
      choice_set = choice_set | (owner_set[d] & {SET_W{choice[d]}});
      choice_way = choice_way | (owner_way[d] & {2{choice[d]}});
    end
  end

  assign choice_evicted = |(choice & evicted);
  assign map_write      = dec_migrate | dec_evict;
  assign revert_cancel  = revert_pending & map_write & (rdq_set == revert_set) & (dec_index == revert_way);
  assign revert_write   = revert_pending & ~map_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      revert_pending <= 1'b0;
      reclaim_pulse  <= 1'b0;
    end else begin
      revert_pending <= (reclaim_take & ~choice_evicted) | (revert_pending & map_write & ~revert_cancel);
      reclaim_pulse  <= (reclaim_take & choice_evicted) | revert_cancel | revert_write;
    end
  end

  eqi_clock_gate u_revert_gate (
    .clk         (core_clk),
    .enable      (reclaim_take),
    .test_enable (scan_en),
    .gated_clk   (revert_clk)
  );

  always_ff @(posedge revert_clk) begin
    revert_queue <= choice;
    revert_set   <= choice_set;
    revert_way   <= choice_way;
  end

  assign reclaim_return = revert_queue & {DQ{revert_cancel | revert_write}};

endmodule
