// ============================================================================
// eqi_pkg.sv
// Sizes, field positions and codes of Mudstone-EQI
// ============================================================================

package eqi_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int PORTS             = 8;
  localparam int DEDICATED_QUEUES  = 24;
  localparam int CLASS_QUEUES      = 8;
  localparam int QUEUES            = CLASS_QUEUES + DEDICATED_QUEUES;
  localparam int QNUM_W            = 5;
  localparam int DQ_IDX_W          = 5;

  // ---------------------------------------------------------------- descriptor in
  localparam int DESC_W            = 96;
  localparam int HASH_LSB          = 0;
  localparam int HASH_W            = 32;
  localparam int LEN_LSB           = 32;
  localparam int LEN_W             = 14;
  localparam int CLASS_LSB         = 46;
  localparam int CLASS_W           = 3;

  // ---------------------------------------------------------------- descriptor out
  localparam int EGRESS_W          = 8;
  localparam int DESC_OUT_W        = DESC_W + EGRESS_W;
  localparam int EGRESS_DEDICATED  = 5;
  localparam int EGRESS_MIGRATE    = 6;
  localparam int EGRESS_UNTRACKED  = 7;

  // ---------------------------------------------------------------- dequeue event
  localparam int DEQ_W             = 20;
  localparam int DEQ_QUEUE_LSB     = 0;
  localparam int DEQ_LEN_LSB       = 5;
  localparam int DEQ_FLUSH         = 19;

  // ---------------------------------------------------------------- table
  localparam int SETS              = 256;
  localparam int WAYS              = 4;
  localparam int ROWS              = 128;
  localparam int ROW_W             = 7;
  localparam int SET_W             = 8;
  localparam int WORD_W            = 64;
  localparam int SIG_W             = 24;
  localparam int COUNT_W           = 28;
  localparam int LANE_W            = 8;

  // entry word
  localparam int ENTRY_VALID       = 0;
  localparam int ENTRY_SIG_LSB     = 1;
  localparam int ENTRY_CLASS_LSB   = 25;
  localparam int ENTRY_COUNT_LSB   = 28;
  localparam int ENTRY_QPTR_VALID  = 56;
  localparam int ENTRY_QPTR_LSB    = 57;

  // ---------------------------------------------------------------- counters
  localparam int DEPTH_W           = 21;
  localparam int IDLE_W            = 16;
  localparam int STAT_W            = 32;

  // ---------------------------------------------------------------- management stream
  localparam int MGMT_W            = 64;
  localparam logic [7:0] PKT_TYPE_CONFIG = 8'hC5;
  localparam logic [3:0] OP_READ   = 4'h1;
  localparam logic [3:0] OP_WRITE  = 4'h2;
  localparam logic [3:0] TARGET_TOP = 4'h8;

  localparam logic [3:0] STATUS_OK         = 4'h0;
  localparam logic [3:0] STATUS_BAD_TYPE   = 4'h1;
  localparam logic [3:0] STATUS_BAD_OP     = 4'h2;
  localparam logic [3:0] STATUS_BAD_TARGET = 4'h3;
  localparam logic [3:0] STATUS_BAD_ADDR   = 4'h4;
  localparam logic [3:0] STATUS_RESET      = 4'h5;

  // ---------------------------------------------------------------- register ring
  localparam int RING_ADDR_W       = 12;
  localparam int RING_DATA_W       = 32;
  localparam int RING_HOP_W        = 4;
  localparam int RING_W            = 3 + RING_HOP_W + RING_ADDR_W + RING_DATA_W;

  typedef struct packed {
    logic                   write;
    logic                   done;
    logic                   error;
    logic [RING_HOP_W-1:0]  hop;
    logic [RING_ADDR_W-1:0] addr;
    logic [RING_DATA_W-1:0] data;
  } ring_msg_t;

  // ---------------------------------------------------------------- management packets
  typedef struct packed {
    logic [7:0]             pkt_type;
    logic [3:0]             op;
    logic [3:0]             target;
    logic [7:0]             tag;
    logic [3:0]             status;
    logic [23:0]            unused;
    logic [RING_ADDR_W-1:0] addr;
  } mgmt_header_t;

  // crossing FIFO words
  typedef struct packed {
    logic                   write;
    logic [3:0]             target;
    logic [RING_ADDR_W-1:0] addr;
    logic [RING_DATA_W-1:0] data;
  } mgmt_req_t;

  typedef struct packed {
    logic                   error;
    logic [RING_DATA_W-1:0] data;
  } mgmt_resp_t;

  localparam int MGMT_REQ_W        = $bits(mgmt_req_t);
  localparam int MGMT_RESP_W       = $bits(mgmt_resp_t);

  // ---------------------------------------------------------------- top registers
  localparam logic [RING_ADDR_W-1:0] ADDR_EPOCH_CYCLES = 12'h000;
  localparam logic [RING_ADDR_W-1:0] ADDR_ID           = 12'h001;
  localparam logic [RING_ADDR_W-1:0] ADDR_MIGRATIONS   = 12'h010;
  localparam logic [RING_ADDR_W-1:0] ADDR_RECLAIMS     = 12'h018;

  localparam logic [31:0] EPOCH_CYCLES_RESET = 32'd850000;
  localparam logic [31:0] TOP_ID             = {16'h0E01, 8'(PORTS), 8'(DEDICATED_QUEUES)};

  // ---------------------------------------------------------------- scan
  localparam int PORT_SCAN_CHAINS  = 8;
  localparam int TOP_SCAN_CHAINS   = 6;
  localparam int SCAN_CHAINS       = PORTS * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
