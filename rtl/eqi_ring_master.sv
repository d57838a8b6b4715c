// ============================================================================
// eqi_ring_master.sv
// Register ring master and top register decoder
// ============================================================================

module eqi_ring_master
  import eqi_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              link_rst_n,
  input  logic                              scan_en,

  input  logic                              req_valid,
  input  mgmt_req_t                         req_word,
  output logic                              req_pop,

  output logic                              resp_valid,
  output mgmt_resp_t                        resp_word,
  input  logic                              resp_ready,

  output logic                              ring_out_valid,
  output logic [RING_W-1:0]                 ring_out_data,
  input  logic                              ring_in_valid,
  input  logic [RING_W-1:0]                 ring_in_data,

  input  logic [RING_DATA_W-1:0]            epoch_cycles,
  output logic                              epoch_write,
  output logic [RING_DATA_W-1:0]            write_data,
  input  logic [PORTS-1:0][STAT_W-1:0]      migrations,
  input  logic [PORTS-1:0][STAT_W-1:0]      reclaims,
  output logic [PORTS-1:0]                  migrations_clear,
  output logic [PORTS-1:0]                  reclaims_clear,

  output logic                              core_ready
);

  logic                   busy;
  logic                   stale;
  logic                   capture;
  logic                   serve_top;
  logic                   ring_clk;
  logic                   held_write;
  logic [RING_HOP_W-1:0]  held_hop;
  logic [RING_ADDR_W-1:0] held_addr;
  logic [RING_DATA_W-1:0] held_data;
  ring_msg_t              message;
  ring_msg_t              returned;
  logic [2:0]             port;
  logic                   hit_epoch;
  logic                   hit_id;
  logic                   hit_migrations;
  logic                   hit_reclaims;
  logic                   top_error;
  logic [RING_DATA_W-1:0] top_data;

  // ---------------------------------------------------------------- request capture
  // The request is taken out of the FIFO into the ring message register,
  // which also holds a top register access for the cycle in which it is
  // served.
  assign capture = req_valid && resp_ready && !busy;
  assign req_pop = capture;

  eqi_clock_gate u_ring_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    held_write <= req_word.write;
    held_hop   <= req_word.target;
    held_addr  <= req_word.addr;
    held_data  <= req_word.data;
  end

  always_comb begin
    message       = '0;
    message.write = held_write;
    message.hop   = held_hop;
    message.addr  = held_addr;
    message.data  = held_data;
  end

  assign ring_out_data = message;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      serve_top      <= 1'b0;
    end else begin
      ring_out_valid <= capture && (req_word.target != TARGET_TOP);
      serve_top      <= capture && (req_word.target == TARGET_TOP);
    end
  end

  // ---------------------------------------------------------------- request state
  // A management reset cannot recall a message already on the ring. It is
  // marked stale, and its return is dropped instead of answering a request
  // of the new session.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      stale <= 1'b0;
    end else if (serve_top || ring_in_valid) begin
      busy  <= 1'b0;
      stale <= 1'b0;
    end else begin
      busy  <= busy || capture;
      stale <= stale || (busy && !link_rst_n);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= link_rst_n && !stale;
    end
  end

  // ---------------------------------------------------------------- top registers
  assign port           = held_addr[2:0];
  assign hit_epoch      = held_addr == ADDR_EPOCH_CYCLES;
  assign hit_id         = held_addr == ADDR_ID;
  assign hit_migrations = held_addr[RING_ADDR_W-1:3] == ADDR_MIGRATIONS[RING_ADDR_W-1:3];
  assign hit_reclaims   = held_addr[RING_ADDR_W-1:3] == ADDR_RECLAIMS[RING_ADDR_W-1:3];

  assign top_error = !(hit_epoch || hit_id || hit_migrations || hit_reclaims)
                  || (hit_id && held_write);

  always_comb begin
    if (hit_epoch) begin
      top_data = epoch_cycles;
    end else if (hit_id) begin
      top_data = TOP_ID;
    end else if (hit_migrations) begin
      top_data = migrations[port];
    end else begin
      top_data = reclaims[port];
    end
  end

  assign write_data  = held_data;
  assign epoch_write = serve_top && held_write && hit_epoch;

  for (genvar p = 0; p < PORTS; p++) begin : g_clear
    assign migrations_clear[p] = serve_top && held_write && hit_migrations && (port == p);
    assign reclaims_clear[p]   = serve_top && held_write && hit_reclaims && (port == p);
  end

  // ---------------------------------------------------------------- response
  assign returned   = ring_msg_t'(ring_in_data);
  assign resp_valid = (serve_top || ring_in_valid) && !stale;

  always_comb begin
    if (serve_top) begin
      resp_word.error = top_error;
      resp_word.data  = top_data;
    end else begin
      resp_word.error = returned.error;
      resp_word.data  = returned.data;
    end
  end

endmodule
