`ifndef DBC_NUM_BANKS
`define DBC_NUM_BANKS 12
`endif

package dbc_pkg;

  // sizes
  localparam int NUM_BANKS = `DBC_NUM_BANKS;
  localparam int NUM_PORTS = 4;
  localparam int QUEUE_W = 12;
  localparam int QLOCAL_W = 8;
  localparam int NUM_QUEUES = NUM_BANKS * 256;
  localparam int BANK_W = $clog2(NUM_BANKS);
  // one chain a bank, and at 16 banks eight top chains, so that none is much over 800 flip-flops
  localparam int SCAN_CHAINS = NUM_BANKS == 16 ? 24 : 20;

  // doorbell fields
  localparam int DB_W = 128;
  localparam int DB_QUEUE_LSB = 0;
  localparam int DB_PEER_LSB = 12;
  localparam int DB_DOMAIN_LSB = 22;
  localparam int DB_FUNCTION_LSB = 30;
  localparam int DB_KEY_LSB = 34;
  localparam int DB_PIDX_LSB = 66;
  localparam int DB_RESERVED_LSB = 82;

  localparam int PEER_W = 10;
  localparam int DOMAIN_W = 8;
  localparam int FUNCTION_W = 4;
  localparam int KEY_W = 32;
  localparam int PIDX_W = 16;
  localparam int COUNT_W = 8;

  // verdict
  localparam int VRD_W = 16;
  localparam logic [3:0] ST_NEW = 4'h0;
  localparam logic [3:0] ST_COALESCED = 4'h1;
  localparam logic [3:0] ST_NO_ENTRY = 4'h8;
  localparam logic [3:0] ST_KEY_MISMATCH = 4'h9;
  localparam logic [3:0] ST_DOMAIN_MISMATCH = 4'hA;
  localparam logic [3:0] ST_OWNER_MISMATCH = 4'hB;
  localparam logic [3:0] ST_MALFORMED = 4'hC;

  // key table entry
  localparam int ENTRY_W = 64;
  localparam int ENTRY_KEY_LSB = 0;
  localparam int ENTRY_FUNCTION_LSB = 32;
  localparam int ENTRY_DOMAIN_LSB = 36;
  localparam int ENTRY_PEER_LSB = 44;
  localparam int ENTRY_TAG_LSB = 54;
  localparam int ENTRY_STATE_LSB = 62;
  localparam logic [1:0] ENTRY_VALID = 2'b01;
  localparam logic [1:0] ENTRY_INVALID = 2'b00;
  localparam int KEY_SETS = 256;
  localparam int SET_W = 128;

  // queue-state word
  localparam int STATE_WORDS = 128;
  localparam int STATE_ADDR_W = 7;
  localparam int STATE_W = 64;
  localparam int HALF_W = 32;
  localparam int HALF_PIDX_LSB = 0;
  localparam int HALF_FUNCTION_LSB = 16;
  localparam int HALF_COUNT_LSB = 20;
  localparam int HALF_PENDING_BIT = 28;

  // drain entry from a bank
  localparam int DRN_W = 39;
  localparam int DRN_QLOCAL_LSB = 0;
  localparam int DRN_PIDX_LSB = 8;
  localparam int DRN_FUNCTION_LSB = 24;
  localparam int DRN_COUNT_LSB = 28;
  localparam int DRN_REVOKE_BIT = 36;
  localparam int DRN_MARKER_BIT = 37;
  localparam int DRN_EXISTED_BIT = 38;
  localparam int DRAIN_DEPTH = 4;

  // egress word
  localparam int EGR_W = 64;
  localparam int EGR_QUEUE_LSB = 0;
  localparam int EGR_PIDX_LSB = 12;
  localparam int EGR_FUNCTION_LSB = 28;
  localparam int EGR_COUNT_LSB = 32;
  localparam int EGR_REVOKE_BIT = 40;

  // bank operations
  localparam logic [1:0] BANK_LOOKUP = 2'd0;
  localparam logic [1:0] BANK_COMMAND = 2'd1;
  localparam logic [1:0] BANK_TAKE = 2'd2;
  localparam logic [1:0] BANK_FLUSH = 2'd3;
  localparam int KEY_WAYS = 2;
  localparam int TAKE_WAIT_LIMIT = 16;

  // register port
  localparam int REG_ADDR_W = 4;
  localparam int REG_DATA_W = 32;
  localparam logic [3:0] REG_KEY = 4'h0;
  localparam logic [3:0] REG_QUEUE = 4'h1;
  localparam logic [3:0] REG_ATTR = 4'h2;
  localparam logic [3:0] REG_COMMAND = 4'h3;
  localparam logic [3:0] REG_STATUS = 4'h4;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_REVOKE = 2'd2;

  // command status
  localparam logic [3:0] CS_INSTALLED = 4'h0;
  localparam logic [3:0] CS_OVERWRITTEN = 4'h1;
  localparam logic [3:0] CS_REVOKED = 4'h2;
  localparam logic [3:0] CS_REVOKED_NO_ENTRY = 4'h3;
  localparam logic [3:0] CS_SET_FULL = 4'h8;
  localparam logic [3:0] CS_STAGING_INCOMPLETE = 4'h9;
  localparam logic [3:0] CS_BAD_COMMAND = 4'hA;

  // ingress
  localparam int FIFO_DEPTH = 8;
  localparam int RX_W = 576;

  // top-level request and drain formats
  typedef struct packed {
    logic malformed;
    logic [PIDX_W-1:0] pidx;
    logic [KEY_W-1:0] key;
    logic [FUNCTION_W-1:0] function_id;
    logic [DOMAIN_W-1:0] domain;
    logic [PEER_W-1:0] peer;
    logic [QUEUE_W-1:0] queue;
  } doorbell_t;

  // drain entry after the bank number is added: egress word bits 40:0, then marker and existed
  localparam int DRAIN_ENTRY_W = 43;
  localparam int DRAIN_MARKER_BIT = 41;
  localparam int DRAIN_EXISTED_BIT = 42;
  localparam int DRAIN_GROUP = 4;

  function automatic logic [BANK_W-1:0] bank_of(input logic [QUEUE_W-1:0] queue);
    return BANK_W'(queue % NUM_BANKS);
  endfunction

  function automatic logic [QLOCAL_W-1:0] qlocal_of(input logic [QUEUE_W-1:0] queue);
    return QLOCAL_W'(queue / NUM_BANKS);
  endfunction

  function automatic logic [QUEUE_W-1:0] queue_of(input logic [QLOCAL_W-1:0] qlocal, input logic [BANK_W-1:0] bank);
    return QUEUE_W'(qlocal * NUM_BANKS + bank);
  endfunction

  function automatic logic [7:0] set_of(input logic [QLOCAL_W-1:0] qlocal, input logic [PEER_W-1:0] peer);
    return qlocal ^ peer[7:0] ^ {6'b0, peer[9:8]};
  endfunction

endpackage
