// ============================================================================
// eqi_mgmt_rx.sv
// Management request decoder
// ============================================================================

module eqi_mgmt_rx
  import eqi_pkg::*;
(
  input  logic                   mgmt_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   link_up,
  input  logic                   core_rst_n,

  input  logic                   mgmt_in_valid,
  input  logic [MGMT_W-1:0]      mgmt_in_data,
  output logic                   mgmt_in_ready,

  output logic                   req_valid,
  output mgmt_req_t              req_word,
  input  logic                   req_ready,

  output logic                   issue,
  output logic                   issue_local,
  output logic [2:0]             issue_status,
  output logic [3:0]             hdr_op,
  output logic [3:0]             hdr_target,
  output logic [7:0]             hdr_tag,
  output logic [RING_ADDR_W-1:0] hdr_addr,
  input  logic                   done
);

  typedef enum logic [1:0] {
    RX_IDLE = 2'd0,
    RX_DATA = 2'd1,
    RX_OPEN = 2'd2
  } rx_state_t;

  rx_state_t    state;
  rx_state_t    state_next;
  mgmt_header_t header;
  logic         accept;
  logic         header_beat;
  logic         data_beat;
  logic         bad_type;
  logic         bad_op;
  logic         bad_target;
  logic         good_read;
  logic         write_header;
  logic         held_bad_target;
  logic         ready;
  logic         aborted;
  logic         header_clk;
  logic         beat_valid;
  logic [MGMT_W-1:0] beat_data;
  logic         beat_clk;

  // ---------------------------------------------------------------- input register
  // Every accepted beat is registered before it is decoded, because the
  // port budget leaves too little of the period for the decode and the
  // request FIFO's write enable behind it.
  assign accept = mgmt_in_valid && mgmt_in_ready;

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  eqi_clock_gate u_beat_gate (
    .clk         (mgmt_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= mgmt_in_data;
  end

  // ---------------------------------------------------------------- beat decode
  assign header      = mgmt_header_t'(beat_data);
  assign header_beat = beat_valid && (state == RX_IDLE);
  assign data_beat   = beat_valid && (state == RX_DATA);

  assign bad_type   = header.pkt_type != PKT_TYPE_CONFIG;
  assign bad_op     = (header.op != OP_READ) && (header.op != OP_WRITE);
  assign bad_target = header.target > TARGET_TOP;
  assign good_read  = !bad_type && !bad_op && !bad_target && (header.op == OP_READ);

  // A write is two beats whatever its target, so a bad target is answered
  // after its data beat.
  assign write_header    = !bad_type && (header.op == OP_WRITE);
  assign held_bad_target = hdr_target > TARGET_TOP;

  // ---------------------------------------------------------------- state
  always_comb begin
    state_next = state;
    case (state)
      RX_IDLE: begin
        if (header_beat) begin
          state_next = write_header ? RX_DATA : RX_OPEN;
        end
      end
      RX_DATA: begin
        if (data_beat) begin
          state_next = RX_OPEN;
        end
      end
      default: begin
        if (done) begin
          state_next = RX_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      state <= RX_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------- ready
  // Registered for the port budget, so it follows link_up and the core reset
  // a cycle late. A beat taken in that cycle is answered with status 5,
  // because the same core reset or crossing reset is then already seen by
  // the responder. A write's data beat is still taken after a core reset, so
  // the packet ends where the requester expects. Ready drops for the cycle
  // after each accepted beat, while that beat is decoded.
  always_ff @(posedge mgmt_clk) begin
    if (!rst_n || accept) begin
      ready <= 1'b0;
    end else begin
      case (state_next)
        RX_IDLE: ready <= link_up && req_ready;
        RX_DATA: ready <= 1'b1;
        default: ready <= 1'b0;
      endcase
    end
  end

  // Gated with the reset, because the register clears one edge after the
  // domain enters reset and would take one more beat there.
  assign mgmt_in_ready = ready && rst_n;

  // core reset between a write's header and data beats
  always_ff @(posedge mgmt_clk) begin
    if (!rst_n || (state != RX_DATA)) begin
      aborted <= 1'b0;
    end else if (!core_rst_n) begin
      aborted <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- header fields
  eqi_clock_gate u_header_gate (
    .clk         (mgmt_clk),
    .enable      (header_beat),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_op     <= header.op;
    hdr_target <= header.target;
    hdr_tag    <= header.tag;
    hdr_addr   <= header.addr;
  end

  // ---------------------------------------------------------------- request to the core
  // A read is sent with its header beat, a write with its data beat.
  assign req_valid = (header_beat && good_read) || (data_beat && !aborted && !held_bad_target);

  always_comb begin
    req_word.write = state == RX_DATA;
    req_word.data  = beat_data[RING_DATA_W-1:0];
    if (state == RX_DATA) begin
      req_word.target = hdr_target;
      req_word.addr   = hdr_addr;
    end else begin
      req_word.target = header.target;
      req_word.addr   = header.addr;
    end
  end

  // ---------------------------------------------------------------- response order
  // The responder is told a cycle after the last beat, once the header
  // fields above hold the request.
  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
    end else begin
      issue <= (header_beat && !write_header) || data_beat;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    issue_local <= !req_valid;
    if (data_beat && aborted) begin
      issue_status <= STATUS_RESET[2:0];
    end else if (data_beat) begin
      issue_status <= STATUS_BAD_TARGET[2:0];
    end else if (bad_type) begin
      issue_status <= STATUS_BAD_TYPE[2:0];
    end else if (bad_op) begin
      issue_status <= STATUS_BAD_OP[2:0];
    end else begin
      issue_status <= STATUS_BAD_TARGET[2:0];
    end
  end

endmodule
