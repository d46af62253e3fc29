// Sizes, codes and message layouts shared by every level of the directory slice.
package banting_pkg;

  // SIZING
  localparam int OUTSTANDING = 128;           // transactions in flight, a multiple of 4 from 32 to 128
  localparam int BANKS = 4;
  localparam int IDS_PER_BANK = OUTSTANDING / BANKS;
  localparam int LOCAL_ID_WIDTH = $clog2(IDS_PER_BANK);
  localparam int TXN_ID_WIDTH = 7;
  localparam int CORE_WIDTH = 6;
  localparam int REQ_TAG_WIDTH = 8;
  localparam int SET_WIDTH = 8;
  localparam int LINE_TAG_WIDTH = 16;
  localparam int COUNT_WIDTH = 7;
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int LANES = 8;
  localparam int FILL_WIDTH = 272;

  // QUEUES AND CREDITS
  localparam int REQUEST_QUEUE_DEPTH = 8;     // per bank, credits held by the top's steering
  localparam int COMPLETION_QUEUE_DEPTH = 4;  // per bank, credits held by the engine
  localparam int BANK_RESPONSE_DEPTH = 4;     // top egress queue per bank, credits held by the bank
  localparam int ENGINE_RESPONSE_DEPTH = 8;   // top egress queue for the engine, credits held by the engine
  localparam int SNOOP_FIFO_DEPTH = 4;        // engine snoop queue per bank, credits held by the bank
  localparam int SNOOP_FENCE_DEPTH = 10;      // top snoop queue in front of the port buffer
  localparam int SNOOP_PATH_CREDITS = SNOOP_FENCE_DEPTH;

  // SCAN CHAINS PER LEVEL
  localparam int BANK_CHAINS = 2;
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 2;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + ENGINE_CHAINS + TOP_CORE_CHAINS + TOP_RING_CHAINS;

  // REQUEST OPCODES
  localparam logic [2:0] OP_READ_SHARED = 3'd0;
  localparam logic [2:0] OP_READ_EXCLUSIVE = 3'd1;
  localparam logic [2:0] OP_UPGRADE = 3'd2;
  localparam logic [2:0] OP_WRITEBACK = 3'd3;
  localparam logic [2:0] OP_EVICT_NOTICE = 3'd4;

  // RESPONSE OPCODES
  localparam logic [2:0] RESP_GRANT_SHARED = 3'd0;
  localparam logic [2:0] RESP_GRANT_EXCLUSIVE = 3'd1;
  localparam logic [2:0] RESP_WRITEBACK_ACK = 3'd2;
  localparam logic [2:0] RESP_RETRY = 3'd3;

  // DIRECTORY STATES
  localparam logic [2:0] STATE_INVALID = 3'd0;
  localparam logic [2:0] STATE_SHARED_ONE = 3'd1;
  localparam logic [2:0] STATE_SHARED_MANY = 3'd2;
  localparam logic [2:0] STATE_EXCLUSIVE = 3'd3;
  localparam logic [2:0] STATE_PENDING = 3'd4;

  // SNOOP KINDS
  localparam logic SNOOP_DIRECTED = 1'b0;
  localparam logic SNOOP_BROADCAST = 1'b1;

  // PORT PACKETS (the first field is the most significant)
  typedef struct packed {
    logic [20:0] reserved;
    logic [15:0] line_tag;
    logic [7:0] set;
    logic [1:0] bank;
    logic [7:0] req_tag;
    logic [5:0] core;
    logic [2:0] opcode;
  } request_packet_t;

  typedef struct packed {
    logic [46:0] reserved;
    logic [7:0] req_tag;
    logic [5:0] core;
    logic [2:0] opcode;
  } response_packet_t;

  typedef struct packed {
    logic [23:0] reserved;
    logic [15:0] line_tag;
    logic [7:0] set;
    logic [1:0] bank;
    logic [6:0] txn_id;
    logic [5:0] target;
    logic kind;
  } snoop_packet_t;

  typedef struct packed {
    logic [2:0] spare;
    logic [5:0] core;
    logic [6:0] txn_id;
  } ack_lane_t;

  // DIRECTORY ENTRY (two per 64-bit word, way 2m+1 in the upper half)
  typedef struct packed {
    logic [15:0] line_tag;
    logic [2:0] state;
    logic [5:0] owner;
    logic [6:0] count;                        // holds the transaction id while pending
  } directory_entry_t;

  // PARTITION MESSAGES
  typedef struct packed {
    logic [15:0] line_tag;
    logic [7:0] set;
    logic [7:0] req_tag;
    logic [5:0] core;
    logic [2:0] opcode;
  } bank_request_t;

  typedef struct packed {
    logic [7:0] req_tag;
    logic [5:0] core;
    logic [2:0] opcode;
  } bank_response_t;

  typedef struct packed {
    logic [5:0] requester;
    logic [7:0] req_tag;
    logic grant_exclusive;
    logic install;
    logic [15:0] new_tag;
  } transaction_record_t;

  typedef struct packed {
    logic is_notice;
    logic [LOCAL_ID_WIDTH-1:0] local_id;
    logic broadcast;
    logic [5:0] target;
    logic [7:0] set;
    logic [15:0] line_tag;
    logic [6:0] expected;
    transaction_record_t record;
  } engine_message_t;

  typedef struct packed {
    logic [LOCAL_ID_WIDTH-1:0] local_id;
    logic grant_exclusive;
    logic install;
    logic [15:0] new_tag;
    logic [5:0] requester;
  } completion_t;

  localparam int BANK_REQUEST_WIDTH = $bits(bank_request_t);
  localparam int BANK_RESPONSE_WIDTH = $bits(bank_response_t);
  localparam int ENGINE_MESSAGE_WIDTH = $bits(engine_message_t);
  localparam int COMPLETION_WIDTH = $bits(completion_t);

  // CONTROL RING
  localparam logic [7:0] RING_ID_VALUE = 8'hD1;
  localparam logic [7:0] RING_ADDR_ID = 8'h00;
  localparam logic [7:0] RING_ADDR_CONTROL = 8'h01;
  localparam logic [7:0] RING_ADDR_STATUS = 8'h02;
  localparam logic [7:0] RING_ADDR_ERROR_CLEAR = 8'h03;
  localparam logic [5:0] RING_HOP_ANSWERED = 6'h3F;
  localparam logic [7:0] RING_RESULT_OK = 8'h01;
  localparam logic [7:0] RING_RESULT_BUSY = 8'h02;
  localparam logic [7:0] RING_RESULT_UNKNOWN = 8'h03;

endpackage
