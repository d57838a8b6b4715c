// ============================================================================
// eqi_top.sv
// Egress elephant-queue isolator of one eight-port pipe
// ============================================================================

module eqi_top
  import eqi_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                mgmt_clk,
  input  logic                                core_rst_n,
  input  logic                                mgmt_rst_n,

  input  logic                                scan_en,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  output logic [SCAN_CHAINS-1:0]              scan_out,

  input  logic [PORTS-1:0]                    desc_in_valid,
  input  logic [PORTS*DESC_W-1:0]             desc_in_data,
  input  logic [PORTS-1:0]                    deq_in_valid,
  input  logic [PORTS*DEQ_W-1:0]              deq_in_data,

  output logic [PORTS-1:0]                    desc_out_valid,
  output logic [PORTS*DESC_OUT_W-1:0]         desc_out_data,
  output logic [PORTS*DEDICATED_QUEUES-1:0]   hold_mask,

  input  logic                                mgmt_in_valid,
  input  logic [MGMT_W-1:0]                   mgmt_in_data,
  output logic                                mgmt_in_ready,
  output logic                                mgmt_out_valid,
  output logic [MGMT_W-1:0]                   mgmt_out_data,
  input  logic                                mgmt_out_ready
);

  logic                                   core_rst_sync_n;
  logic                                   core_link_rst_n;
  logic                                   mgmt_rst_sync_n;
  logic                                   core_rst_mgmt_n;
  logic                                   link_rst_n;
  logic                                   link_up;
  logic                                   core_ready;

  logic                                   req_push;
  mgmt_req_t                              req_push_word;
  logic                                   req_push_ready;
  logic                                   req_valid;
  mgmt_req_t                              req_word;
  logic                                   req_pop;
  logic                                   resp_push;
  mgmt_resp_t                             resp_push_word;
  logic                                   resp_push_ready;
  logic                                   resp_valid;
  mgmt_resp_t                             resp_word;
  logic                                   resp_pop;

  logic                                   issue;
  logic                                   issue_local;
  logic [2:0]                             issue_status;
  logic [3:0]                             hdr_op;
  logic [3:0]                             hdr_target;
  logic [7:0]                             hdr_tag;
  logic [RING_ADDR_W-1:0]                 hdr_addr;
  logic                                   response_done;

  logic [RING_DATA_W-1:0]                 epoch_cycles;
  logic                                   epoch_write;
  logic [RING_DATA_W-1:0]                 write_data;
  logic                                   epoch_tick;
  logic [PORTS-1:0][STAT_W-1:0]           migrations;
  logic [PORTS-1:0][STAT_W-1:0]           reclaims;
  logic [PORTS-1:0]                       migrations_clear;
  logic [PORTS-1:0]                       reclaims_clear;

  logic [PORTS-1:0]                       port_rst_n;
  logic [PORTS-1:0]                       port_epoch_tick;
  logic [PORTS-1:0]                       port_desc_valid;
  logic [PORTS-1:0][DESC_W-1:0]           port_desc_data;
  logic [PORTS-1:0]                       port_deq_valid;
  logic [PORTS-1:0][DEQ_W-1:0]            port_deq_data;
  logic [PORTS-1:0]                       port_out_valid;
  logic [PORTS-1:0][DESC_OUT_W-1:0]       port_out_data;
  logic [PORTS-1:0][DEDICATED_QUEUES-1:0] port_hold_mask;
  logic [PORTS-1:0]                       migrate_pulse;
  logic [PORTS-1:0]                       reclaim_pulse;
  logic [PORTS-1:0][PORT_SCAN_CHAINS-1:0] port_scan_out;

  // ring link p enters u_port<p>, link PORTS returns to the master
  logic [PORTS:0]                         ring_valid;
  logic [PORTS:0][RING_W-1:0]             ring_data;

  // ============================================================================
  // Resets
  // ============================================================================

  eqi_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  eqi_mgmt_reset u_mgmt_reset (
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .core_rst_n      (core_rst_n),
    .core_ready      (core_ready),
    .mgmt_rst_sync_n (mgmt_rst_sync_n),
    .core_rst_mgmt_n (core_rst_mgmt_n),
    .link_rst_n      (link_rst_n),
    .link_up         (link_up)
  );

  eqi_reset_sync u_link_rst_sync (
    .clk         (core_clk),
    .async_rst_n (link_rst_n),
    .sync_rst_n  (core_link_rst_n)
  );

  // ============================================================================
  // Management side
  // ============================================================================

  eqi_mgmt_rx u_mgmt_rx (
    .mgmt_clk      (mgmt_clk),
    .rst_n         (mgmt_rst_sync_n),
    .scan_en       (scan_en),
    .link_up       (link_up),
    .core_rst_n    (core_rst_mgmt_n),
    .mgmt_in_valid (mgmt_in_valid),
    .mgmt_in_data  (mgmt_in_data),
    .mgmt_in_ready (mgmt_in_ready),
    .req_valid     (req_push),
    .req_word      (req_push_word),
    .req_ready     (req_push_ready),
    .issue         (issue),
    .issue_local   (issue_local),
    .issue_status  (issue_status),
    .hdr_op        (hdr_op),
    .hdr_target    (hdr_target),
    .hdr_tag       (hdr_tag),
    .hdr_addr      (hdr_addr),
    .done          (response_done)
  );

  eqi_mgmt_tx u_mgmt_tx (
    .mgmt_clk       (mgmt_clk),
    .rst_n          (mgmt_rst_sync_n),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_mgmt_n),
    .issue          (issue),
    .issue_local    (issue_local),
    .issue_status   (issue_status),
    .hdr_op         (hdr_op),
    .hdr_target     (hdr_target),
    .hdr_tag        (hdr_tag),
    .hdr_addr       (hdr_addr),
    .done           (response_done),
    .resp_valid     (resp_valid),
    .resp_word      (resp_word),
    .resp_pop       (resp_pop),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_data  (mgmt_out_data),
    .mgmt_out_ready (mgmt_out_ready)
  );

  // ============================================================================
  // Crossing FIFOs
  // ============================================================================

  eqi_async_fifo #(
    .WIDTH (MGMT_REQ_W)
  ) u_req_fifo (
    .scan_en  (scan_en),
    .wr_clk   (mgmt_clk),
    .wr_rst_n (link_rst_n),
    .wr_valid (req_push),
    .wr_data  (req_push_word),
    .wr_ready (req_push_ready),
    .rd_clk   (core_clk),
    .rd_rst_n (core_link_rst_n),
    .rd_valid (req_valid),
    .rd_data  (req_word),
    .rd_pop   (req_pop)
  );

  eqi_async_fifo #(
    .WIDTH (MGMT_RESP_W)
  ) u_resp_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_rst_n (core_link_rst_n),
    .wr_valid (resp_push),
    .wr_data  (resp_push_word),
    .wr_ready (resp_push_ready),
    .rd_clk   (mgmt_clk),
    .rd_rst_n (link_rst_n),
    .rd_valid (resp_valid),
    .rd_data  (resp_word),
    .rd_pop   (resp_pop)
  );

  // ============================================================================
  // Core side
  // ============================================================================

  eqi_ring_master u_ring_master (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .link_rst_n       (core_link_rst_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_word         (req_word),
    .req_pop          (req_pop),
    .resp_valid       (resp_push),
    .resp_word        (resp_push_word),
    .resp_ready       (resp_push_ready),
    .ring_out_valid   (ring_valid[0]),
    .ring_out_data    (ring_data[0]),
    .ring_in_valid    (ring_valid[PORTS]),
    .ring_in_data     (ring_data[PORTS]),
    .epoch_cycles     (epoch_cycles),
    .epoch_write      (epoch_write),
    .write_data       (write_data),
    .migrations       (migrations),
    .reclaims         (reclaims),
    .migrations_clear (migrations_clear),
    .reclaims_clear   (reclaims_clear),
    .core_ready       (core_ready)
  );

  eqi_epoch_timer u_epoch_timer (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .write        (epoch_write),
    .write_data   (write_data),
    .epoch_cycles (epoch_cycles),
    .tick         (epoch_tick)
  );

  eqi_stats u_stats (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .migrate_pulse    (migrate_pulse),
    .reclaim_pulse    (reclaim_pulse),
    .migrations_clear (migrations_clear),
    .reclaims_clear   (reclaims_clear),
    .migrations       (migrations),
    .reclaims         (reclaims)
  );

  // ============================================================================
  // Port registers
  // ============================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    eqi_port_ctrl u_port_ctrl (
      .core_clk        (core_clk),
      .rst_n           (core_rst_sync_n),
      .epoch_tick      (epoch_tick),
      .port_rst_n      (port_rst_n[p]),
      .port_epoch_tick (port_epoch_tick[p])
    );

    eqi_in_regs u_in_regs (
      .core_clk        (core_clk),
      .rst_n           (core_rst_sync_n),
      .scan_en         (scan_en),
      .desc_in_valid   (desc_in_valid[p]),
      .desc_in_data    (desc_in_data[DESC_W*p +: DESC_W]),
      .deq_in_valid    (deq_in_valid[p]),
      .deq_in_data     (deq_in_data[DEQ_W*p +: DEQ_W]),
      .port_desc_valid (port_desc_valid[p]),
      .port_desc_data  (port_desc_data[p]),
      .port_deq_valid  (port_deq_valid[p]),
      .port_deq_data   (port_deq_data[p])
    );

    eqi_out_regs u_out_regs (
      .core_clk        (core_clk),
      .rst_n           (core_rst_sync_n),
      .scan_en         (scan_en),
      .port_desc_valid (port_out_valid[p]),
      .port_desc_data  (port_out_data[p]),
      .port_hold_mask  (port_hold_mask[p]),
      .desc_out_valid  (desc_out_valid[p]),
      .desc_out_data   (desc_out_data[DESC_OUT_W*p +: DESC_OUT_W]),
      .hold_mask       (hold_mask[DEDICATED_QUEUES*p +: DEDICATED_QUEUES])
    );
  end

  // ============================================================================
  // Partitions
  // ============================================================================

  eqi_port u_port0 (
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PORT_SCAN_CHAINS*0 +: PORT_SCAN_CHAINS]),
    .scan_out       (port_scan_out[0]),
    .desc_in_valid  (port_desc_valid[0]),
    .desc_in_data   (port_desc_data[0]),
    .deq_in_valid   (port_deq_valid[0]),
    .deq_in_data    (port_deq_data[0]),
    .desc_out_valid (port_out_valid[0]),
    .desc_out_data  (port_out_data[0]),
    .hold_mask      (port_hold_mask[0]),
    .epoch_tick     (port_epoch_tick[0]),
    .migrate_pulse  (migrate_pulse[0]),
    .reclaim_pulse  (reclaim_pulse[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  eqi_port u_port1 (
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PORT_SCAN_CHAINS*1 +: PORT_SCAN_CHAINS]),
    .scan_out       (port_scan_out[1]),
    .desc_in_valid  (port_desc_valid[1]),
    .desc_in_data   (port_desc_data[1]),
    .deq_in_valid   (port_deq_valid[1]),
    .deq_in_data    (port_deq_data[1]),
    .desc_out_valid (port_out_valid[1]),
    .desc_out_data  (port_out_data[1]),
    .hold_mask      (port_hold_mask[1]),
    .epoch_tick     (port_epoch_tick[1]),
    .migrate_pulse  (migrate_pulse[1]),
    .reclaim_pulse  (reclaim_pulse[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  eqi_port u_port2 (
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PORT_SCAN_CHAINS*2 +: PORT_SCAN_CHAINS]),
    .scan_out       (port_scan_out[2]),
    .desc_in_valid  (port_desc_valid[2]),
    .desc_in_data   (port_desc_data[2]),
    .deq_in_valid   (port_deq_valid[2]),
    .deq_in_data    (port_deq_data[2]),
    .desc_out_valid (port_out_valid[2]),
    .desc_out_data  (port_out_data[2]),
    .hold_mask      (port_hold_mask[2]),
    .epoch_tick     (port_epoch_tick[2]),
    .migrate_pulse  (migrate_pulse[2]),
    .reclaim_pulse  (reclaim_pulse[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  eqi_port u_port3 (
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PORT_SCAN_CHAINS*3 +: PORT_SCAN_CHAINS]),
    .scan_out       (port_scan_out[3]),
    .desc_in_valid  (port_desc_valid[3]),
    .desc_in_data   (port_desc_data[3]),
    .deq_in_valid   (port_deq_valid[3]),
    .deq_in_data    (port_deq_data[3]),
    .desc_out_valid (port_out_valid[3]),
    .desc_out_data  (port_out_data[3]),
    .hold_mask      (port_hold_mask[3]),
    .epoch_tick     (port_epoch_tick[3]),
    .migrate_pulse  (migrate_pulse[3]),
    .reclaim_pulse  (reclaim_pulse[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  eqi_port u_port4 (
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PORT_SCAN_CHAINS*4 +: PORT_SCAN_CHAINS]),
    .scan_out       (port_scan_out[4]),
    .desc_in_valid  (port_desc_valid[4]),
    .desc_in_data   (port_desc_data[4]),
    .deq_in_valid   (port_deq_valid[4]),
    .deq_in_data    (port_deq_data[4]),
    .desc_out_valid (port_out_valid[4]),
    .desc_out_data  (port_out_data[4]),
    .hold_mask      (port_hold_mask[4]),
    .epoch_tick     (port_epoch_tick[4]),
    .migrate_pulse  (migrate_pulse[4]),
    .reclaim_pulse  (reclaim_pulse[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5])
  );

  eqi_port u_port5 (
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PORT_SCAN_CHAINS*5 +: PORT_SCAN_CHAINS]),
    .scan_out       (port_scan_out[5]),
    .desc_in_valid  (port_desc_valid[5]),
    .desc_in_data   (port_desc_data[5]),
    .deq_in_valid   (port_deq_valid[5]),
    .deq_in_data    (port_deq_data[5]),
    .desc_out_valid (port_out_valid[5]),
    .desc_out_data  (port_out_data[5]),
    .hold_mask      (port_hold_mask[5]),
    .epoch_tick     (port_epoch_tick[5]),
    .migrate_pulse  (migrate_pulse[5]),
    .reclaim_pulse  (reclaim_pulse[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6])
  );

  eqi_port u_port6 (
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PORT_SCAN_CHAINS*6 +: PORT_SCAN_CHAINS]),
    .scan_out       (port_scan_out[6]),
    .desc_in_valid  (port_desc_valid[6]),
    .desc_in_data   (port_desc_data[6]),
    .deq_in_valid   (port_deq_valid[6]),
    .deq_in_data    (port_deq_data[6]),
    .desc_out_valid (port_out_valid[6]),
    .desc_out_data  (port_out_data[6]),
    .hold_mask      (port_hold_mask[6]),
    .epoch_tick     (port_epoch_tick[6]),
    .migrate_pulse  (migrate_pulse[6]),
    .reclaim_pulse  (reclaim_pulse[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7])
  );

  eqi_port u_port7 (
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PORT_SCAN_CHAINS*7 +: PORT_SCAN_CHAINS]),
    .scan_out       (port_scan_out[7]),
    .desc_in_valid  (port_desc_valid[7]),
    .desc_in_data   (port_desc_data[7]),
    .deq_in_valid   (port_deq_valid[7]),
    .deq_in_data    (port_deq_data[7]),
    .desc_out_valid (port_out_valid[7]),
    .desc_out_data  (port_out_data[7]),
    .hold_mask      (port_hold_mask[7]),
    .epoch_tick     (port_epoch_tick[7]),
    .migrate_pulse  (migrate_pulse[7]),
    .reclaim_pulse  (reclaim_pulse[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8])
  );

  // ============================================================================
  // Scan
  // ============================================================================

  // The top's own chains are stitched in the layout.
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, port_scan_out};

endmodule
