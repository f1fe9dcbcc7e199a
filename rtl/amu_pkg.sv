package amu_pkg;

  // sizes
  localparam int BANKS = 4;
  localparam int SECTOR_BITS = 9;
  localparam int DATA_BITS = 256;
  localparam int BE_BITS = 32;
  localparam int OP_BITS = 4;
  localparam int SOURCE_BITS = 6;
  localparam int TAG_BITS = 4;
  localparam int STATUS_BITS = 3;
  localparam int BANK_STATUS_BITS = 2;
  localparam int REQBUF_ENTRIES = 32;
  localparam int RSP_QUEUE_DEPTH = 10;
  localparam int HOLD_DEPTH = 8;
  localparam int SIDE_DEPTH = 8;
  localparam int COUNT_BITS = 8;
  localparam int RESET_STRETCH = 16;
  localparam int FAR_STAGES = 1;
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int SPINE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = SPINE_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

  // opcodes
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_FILL = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_ADD = 4'd3;
  localparam logic [3:0] OP_AND = 4'd4;
  localparam logic [3:0] OP_OR = 4'd5;
  localparam logic [3:0] OP_XOR = 4'd6;
  localparam logic [3:0] OP_SMIN = 4'd7;
  localparam logic [3:0] OP_SMAX = 4'd8;
  localparam logic [3:0] OP_UMIN = 4'd9;
  localparam logic [3:0] OP_UMAX = 4'd10;
  localparam logic [3:0] OP_XCHG = 4'd11;
  localparam logic [3:0] OP_CAS = 4'd12;
  localparam logic [3:0] OP_CFG_READ = 4'd13;
  localparam logic [3:0] OP_CFG_WRITE = 4'd14;
  localparam logic [3:0] OP_RESERVED = 4'd15;

  // memory order and scope
  localparam logic [1:0] ORDER_RELAXED = 2'd0;
  localparam logic [1:0] ORDER_ACQUIRE = 2'd1;
  localparam logic [1:0] ORDER_RELEASE = 2'd2;
  localparam logic [1:0] ORDER_ACQ_REL = 2'd3;
  localparam logic [1:0] SCOPE_WORKGROUP = 2'd0;
  localparam logic [1:0] SCOPE_DEVICE = 2'd1;
  localparam logic [1:0] SCOPE_SYSTEM = 2'd2;
  localparam logic [1:0] SCOPE_REMOTE = 2'd3;

  // response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam int STATUS_INV_BIT = 2;

  // config registers
  localparam logic [3:0] BANK_REG_CTRL = 4'd0;
  localparam logic [3:0] BANK_REG_OCCUPANCY = 4'd1;
  localparam logic [3:0] SPINE_REG_STATUS = 4'd0;
  localparam logic [3:0] SPINE_REG_COUNT = 4'd1;

  function automatic logic is_atomic(input logic [3:0] op);
    return (op >= OP_ADD) && (op <= OP_CAS);
  endfunction

  function automatic logic is_counted(input logic [3:0] op);
    return (op == OP_READ) || (op == OP_WRITE) || is_atomic(op);
  endfunction

endpackage
