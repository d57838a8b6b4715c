// ============================================================================
// eqi_enable_check.sv
// Map write gate and table read enables of one partition
// ============================================================================

`timescale 1ns/1ps

module eqi_enable_check;

  import eqi_pkg::*;

  localparam int DQ = DEDICATED_QUEUES;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real period_ns     = 1.000;
  int  seed          = 1;
  int  reset_cycles  = 200;
  int  cycles        = 6000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("cycles=%d", cycles));
  end

  // Each enable must be seen high and low this often, and the map must see
  // reverts as well as migrations, or the run proves nothing.
  localparam int MIN_EVENTS  = 20;
  localparam int MIN_REVERTS = 10;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    #(period_ns / 2.0);
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [PORT_SCAN_CHAINS-1:0] scan_in        = '0;
  wire  [PORT_SCAN_CHAINS-1:0] scan_out;
  logic                        desc_in_valid  = 1'b0;
  logic [DESC_W-1:0]           desc_in_data   = '0;
  logic                        deq_in_valid   = 1'b0;
  logic [DEQ_W-1:0]            deq_in_data    = '0;
  wire                         desc_out_valid;
  wire  [DESC_OUT_W-1:0]       desc_out_data;
  wire  [DQ-1:0]               hold_mask;
  logic                        epoch_tick     = 1'b0;
  wire                         migrate_pulse;
  wire                         reclaim_pulse;
  logic                        ring_in_valid  = 1'b0;
  logic [RING_W-1:0]           ring_in_data   = '0;
  wire                         ring_out_valid;
  wire  [RING_W-1:0]           ring_out_data;

  eqi_port dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_in_valid  (desc_in_valid),
    .desc_in_data   (desc_in_data),
    .deq_in_valid   (deq_in_valid),
    .deq_in_data    (deq_in_data),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),
    .hold_mask      (hold_mask),
    .epoch_tick     (epoch_tick),
    .migrate_pulse  (migrate_pulse),
    .reclaim_pulse  (reclaim_pulse),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Enables and what makes them due
  // ==========================================================================

  wire       map_gate_enable = dut.u_queue_map.u_wr_gate.enable;
  wire       map_wr_valid    = dut.u_queue_map.wr_valid;
  wire       map_wr_revert   = dut.u_queue_map.wr_revert;
  wire [1:0] read_bank       = dut.u_hh_table.read_bank;
  wire       table_rd_valid  = dut.u_hh_table.rd_valid;
  wire       table_rd_upper  = dut.u_hh_table.rd_set[SET_W-1];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Enables are taken a quarter period before the rising edge, when the
  // inputs driven at the falling edge have settled. They are judged at the
  // next falling edge against the registers loaded at that rising edge: the
  // map's write-port valid, and the table's RD-stage valid and set.

  longint    cycle        = 0;
  bit        checking     = 0;
  bit        sampled      = 0;
  int        errors       = 0;
  string     first_error  = "";

  logic      held_gate;
  logic [1:0] held_bank;

  int        gate_high    = 0;
  int        gate_low     = 0;
  int        reverts      = 0;
  int        bank_high [2] = '{0, 0};
  int        bank_low  [2] = '{0, 0};

  function automatic void fail(string name, string detail);
    errors++;
    if (errors == 1) begin
      first_error = $sformatf("%s: %s", name, detail);
    end
    if (errors <= 10) begin
      $display("error: %s at cycle %0d: %s", name, cycle, detail);
    end
  endfunction

  initial begin
    forever begin
      @(negedge core_clk);
      #(period_ns / 4.0);
      held_gate = map_gate_enable;
      held_bank = read_bank;
      sampled   = checking;
    end
  end

  always @(negedge core_clk) begin
    cycle++;
    if (sampled) begin
      if (held_gate !== map_wr_valid) begin
        fail("map_write_gate", $sformatf("u_wr_gate enable %b, map or revert write due %b", held_gate, map_wr_valid));
      end
      if (held_gate === 1'b1) begin
        gate_high++;
      end else begin
        gate_low++;
      end
      if (map_wr_revert === 1'b1) begin
        reverts++;
      end

      for (int bank = 0; bank < 2; bank++) begin
        logic due;
        due = table_rd_valid & (table_rd_upper == bank[0]);
        if (held_bank[bank] !== due) begin
          fail(bank == 1 ? "read_bank_upper" : "read_bank_lower",
               $sformatf("read enable %b, valid descriptor read from the bank %b", held_bank[bank], due));
        end
        if (held_bank[bank] === 1'b1) begin
          bank_high[bank]++;
        end else begin
          bank_low[bank]++;
        end
      end
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Flows are drawn from a small pool spread over a few sets of both banks,
  // so entries are hit, evicted and migrated. Low thresholds and short idle
  // times empty the pool of dedicated queues, and reclaim then reverts map
  // lanes.

  localparam int FLOWS = 96;

  logic [31:0] flow_hash  [FLOWS];
  logic [2:0]  flow_class [FLOWS];

  int          load_pct   = 60;
  int          deq_pct    = 70;

  function automatic logic [DESC_W-1:0] descriptor(int flow);
    logic [DESC_W-1:0] word;
    word                                 = {$urandom(), $urandom(), $urandom()};
    word[HASH_LSB +: HASH_W]             = flow_hash[flow];
    word[LEN_LSB +: LEN_W]               = LEN_W'(64 + $urandom_range(0, 1436));
    word[CLASS_LSB +: CLASS_W]           = flow_class[flow];
    return word;
  endfunction

  function automatic logic [RING_W-1:0] ring_write(logic [RING_ADDR_W-1:0] addr, logic [31:0] data);
    ring_msg_t message;
    message       = '0;
    message.write = 1'b1;
    message.addr  = addr;
    message.data  = data;
    return message;
  endfunction

  // One cycle of every input, driven at the falling edge
  task automatic drive_cycle(int step);
    int pick;

    if ($urandom_range(0, 99) < load_pct) begin
      desc_in_valid = 1'b1;
      desc_in_data  = descriptor($urandom_range(0, FLOWS - 1));
    end else begin
      desc_in_valid = 1'b0;
      desc_in_data  = {$urandom(), $urandom(), $urandom()};
    end

    deq_in_valid = ($urandom_range(0, 99) < deq_pct);
    pick         = $urandom_range(0, 9);
    deq_in_data  = DEQ_W'($urandom());
    deq_in_data[DEQ_QUEUE_LSB +: QNUM_W] = (pick < 3) ? QNUM_W'($urandom_range(0, CLASS_QUEUES - 1))
                                                      : QNUM_W'($urandom_range(CLASS_QUEUES, QUEUES - 1));

    epoch_tick = ($urandom_range(0, 399) == 0);

    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    // THRESHOLD is mostly low, so flows migrate, and now and then zero or
    // its reset value.
    if (step % 250 == 0) begin
      ring_in_valid = 1'b1;
      case ($urandom_range(0, 7))
        0:       ring_in_data = ring_write(12'h000, 32'h0);
        1:       ring_in_data = ring_write(12'h000, 32'h10000);
        2, 3, 4: ring_in_data = ring_write(12'h000, 32'(64 + $urandom_range(0, 1000)));
        default: ring_in_data = ring_write(12'h000, 32'(1000 + $urandom_range(0, 4000)));
      endcase
    end else if (step % 250 == 125) begin
      ring_in_valid = 1'b1;
      ring_in_data  = ring_write(12'h001, 32'($urandom_range(0, 40)));
    end

    // Load changes every 500 cycles, with idle stretches among them.
    if (step % 500 == 0) begin
      load_pct = $urandom_range(0, 4) == 0 ? 5 : $urandom_range(30, 95);
      deq_pct  = $urandom_range(40, 95);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($urandom(seed));
    for (int flow = 0; flow < FLOWS; flow++) begin
      flow_hash[flow]      = $urandom();
      flow_hash[flow][7:0] = 8'($urandom_range(0, 5)) ^ (flow[0] ? 8'h80 : 8'h00);
      flow_class[flow]     = 3'($urandom_range(0, CLASS_QUEUES - 1));
    end

    repeat (reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("enables: eqi_port, seed %0d, reset released after %0d cycles", seed, reset_cycles);

    // The first edge after release still sees the reset values.
    @(negedge core_clk);
    checking = 1;

    for (int step = 0; step < cycles; step++) begin
      @(negedge core_clk);
      drive_cycle(step);
    end

    @(negedge core_clk);
    desc_in_valid = 1'b0;
    deq_in_valid  = 1'b0;
    ring_in_valid = 1'b0;
    epoch_tick    = 1'b0;
    repeat (12) @(negedge core_clk);
    checking = 0;
    repeat (2) @(negedge core_clk);

    $display("enables: map write gate high %0d, low %0d, reverts %0d", gate_high, gate_low, reverts);
    $display("enables: lower-bank read high %0d, low %0d", bank_high[0], bank_low[0]);
    $display("enables: upper-bank read high %0d, low %0d", bank_high[1], bank_low[1]);

    if (errors == 0) begin
      if (gate_high < MIN_EVENTS || gate_low < MIN_EVENTS || reverts < MIN_REVERTS) begin
        fail("coverage", "map write gate or reverts seen too rarely");
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_high[bank] < MIN_EVENTS || bank_low[bank] < MIN_EVENTS) begin
          fail("coverage", $sformatf("bank %0d read enable seen too rarely", bank));
        end
      end
    end

    if (errors == 0) begin
      $display("ENABLES PASS");
    end else begin
      $display("ENABLES FAIL %0d errors, first %s", errors, first_error);
    end
    $finish;
  end

endmodule
