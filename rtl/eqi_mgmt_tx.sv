// ============================================================================
// eqi_mgmt_tx.sv
// Management responder
// ============================================================================

module eqi_mgmt_tx
  import eqi_pkg::*;
(
  input  logic                   mgmt_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   core_rst_n,

  input  logic                   issue,
  input  logic                   issue_local,
  input  logic [2:0]             issue_status,
  input  logic [3:0]             hdr_op,
  input  logic [3:0]             hdr_target,
  input  logic [7:0]             hdr_tag,
  input  logic [RING_ADDR_W-1:0] hdr_addr,
  output logic                   done,

  input  logic                   resp_valid,
  input  mgmt_resp_t             resp_word,
  output logic                   resp_pop,

  output logic                   mgmt_out_valid,
  output logic [MGMT_W-1:0]      mgmt_out_data,
  input  logic                   mgmt_out_ready
);

  // bit 1 of the code is the output valid
  typedef enum logic [1:0] {
    TX_IDLE = 2'd0,
    TX_WAIT = 2'd1,
    TX_HEAD = 2'd2,
    TX_BODY = 2'd3
  } tx_state_t;

  tx_state_t              state;
  logic [2:0]             status;
  logic [RING_DATA_W-1:0] read_data;
  logic                   read_clk;
  logic                   load_header;
  logic                   out_clk;
  logic                   read_ok;
  logic                   in_body;
  logic [15:0]            out_fields;
  logic [2:0]             out_status;
  logic [RING_ADDR_W-1:0] out_addr;
  logic [RING_DATA_W-1:0] out_low;

  // ---------------------------------------------------------------- state
  // A core reset seen while the core holds the request answers it with
  // status 5 at once, because the reset has emptied both FIFOs.
  assign resp_pop = (state == TX_WAIT) && core_rst_n && resp_valid;

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      state <= TX_IDLE;
    end else begin
      case (state)
        TX_IDLE: begin
          if (issue) begin
            state <= issue_local ? TX_HEAD : TX_WAIT;
          end
        end
        TX_WAIT: begin
          if (!core_rst_n || resp_valid) begin
            state <= TX_HEAD;
          end
        end
        TX_HEAD: begin
          if (mgmt_out_ready) begin
            state <= TX_BODY;
          end
        end
        default: begin
          if (mgmt_out_ready) begin
            state <= TX_IDLE;
          end
        end
      endcase
    end
  end

  assign done = (state == TX_BODY) && mgmt_out_ready;

  // ---------------------------------------------------------------- status and read data
  // A core reset seen before a local answer is loaded also gives status 5,
  // as it does for a request sent to the core.
  always_comb begin
    if (!core_rst_n) begin
      status = STATUS_RESET[2:0];
    end else if (state == TX_IDLE) begin
      status = issue_status;
    end else if (resp_word.error) begin
      status = STATUS_BAD_ADDR[2:0];
    end else begin
      status = STATUS_OK[2:0];
    end
  end

  eqi_clock_gate u_read_gate (
    .clk         (mgmt_clk),
    .enable      (resp_pop),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= resp_word.data;
  end

  // ---------------------------------------------------------------- output register
  // The header fields are registered when the answer is known, and the data
  // beat is selected from registers by the state, so that mgmt_out_ready
  // reaches only the state register and no clock gate. Status codes stop at
  // 5, so status is carried in three bits and its top bit is wired to zero.
  assign load_header = ((state == TX_IDLE) && issue && issue_local)
                    || ((state == TX_WAIT) && (!core_rst_n || resp_valid));
  assign read_ok     = (out_status == STATUS_OK[2:0]) && (hdr_op == OP_READ);

  eqi_clock_gate u_out_gate (
    .clk         (mgmt_clk),
    .enable      (load_header),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_fields <= {hdr_op, hdr_target, hdr_tag};
    out_status <= status;
    out_addr   <= hdr_addr;
  end

  // Outside the header beat the bus holds the data beat's form.
  assign in_body = state != TX_HEAD;
  assign out_low = in_body ? (read_ok ? read_data : '0) : RING_DATA_W'(out_addr);

  // Gated with the reset, because the state clears one edge after the domain
  // enters reset. One more beat could move there, a lone data beat among them.
  assign mgmt_out_valid = state[1] && rst_n;
  assign mgmt_out_data  = {PKT_TYPE_CONFIG & {8{!in_body}}, out_fields & {16{!in_body}}, 1'b0,
                           out_status & {3{!in_body}}, 4'b0, out_low};

endmodule
