// Sizes, flit fields, codes and registers of the slice interface, for the model and testbenches.
package sf_interface_pkg;

  // The values are typed in from the interface specification and never taken
  // from the RTL's package, so that a wrong field or code there shows at the
  // ports instead of moving the bench's expectation with it.

  // SIZES
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int BANKS = 4;
  localparam int CORES = 64;
  localparam int LIVE = 56;
  localparam int BUCKETS = 128;
  localparam int PLRU_BITS = 7;
  localparam int REQ_QUEUE = 8;                  // request credits
  localparam int SLICE_CHAINS = 28;

  // FIELD WIDTHS
  localparam int LINE_W = 39;
  localparam int TAG_W = 29;
  localparam int SET_W = 8;
  localparam int CORE_W = 6;
  localparam int STOP_W = 5;
  localparam int TXN_W = 12;
  localparam int OP_W = 4;
  localparam int BUCKET_W = 7;
  localparam int SLICE_W = 5;
  localparam int SLOT_W = 3;
  localparam int STATUS_W = 4;
  localparam int SNP_TYPE_W = 2;

  // FLIT WIDTHS
  localparam int REQ_FLIT_W = 96;
  localparam int SNP_FLIT_W = 128;
  localparam int RSP_FLIT_W = 64;
  localparam int RING_W = 56;

  // REQUEST FLIT
  localparam int REQ_LINE_LSB = 0;
  localparam int REQ_CORE_LSB = 39;
  localparam int REQ_OP_LSB = 45;
  localparam int REQ_TXN_LSB = 49;
  localparam int REQ_STOP_LSB = 61;

  // SNOOP FLIT
  localparam int SNP_TARGET_LSB = 0;
  localparam int SNP_LINE_LSB = 64;
  localparam int SNP_TYPE_LSB = 103;
  localparam int SNP_TXN_LSB = 105;
  localparam int SNP_CORE_LSB = 117;
  localparam int SNP_STOP_LSB = 123;

  // RESPONSE FLIT
  localparam int RSP_TXN_LSB = 0;
  localparam int RSP_CORE_LSB = 12;
  localparam int RSP_STOP_LSB = 18;
  localparam int RSP_STATUS_LSB = 23;
  localparam int RSP_OWNER_LSB = 27;
  localparam int RSP_SLOT_LSB = 32;
  localparam int RSP_BUCKET_LSB = 35;

  // RING PACKET
  localparam int RING_DATA_LSB = 0;
  localparam int RING_ADDR_LSB = 32;
  localparam int RING_CMD_LSB = 44;
  localparam int RING_STATUS_LSB = 46;
  localparam int RING_HOP_LSB = 48;

  // OPCODES
  localparam bit [3:0] OP_READ_SHARED = 4'd1;
  localparam bit [3:0] OP_READ_UNIQUE = 4'd2;
  localparam bit [3:0] OP_UPGRADE = 4'd3;
  localparam bit [3:0] OP_EVICT_CLEAN = 4'd4;
  localparam bit [3:0] OP_EVICT_DIRTY = 4'd5;

  // SNOOP TYPES
  localparam bit [1:0] SNP_SHARED = 2'd1;
  localparam bit [1:0] SNP_INVALIDATE = 2'd2;
  localparam bit [1:0] SNP_BACK_INVALIDATE = 2'd3;

  // RESPONSE STATUS
  localparam bit [3:0] ST_MISS = 4'd0;
  localparam bit [3:0] ST_HIT = 4'd1;
  localparam bit [3:0] ST_HIT_SNOOPED = 4'd2;
  localparam bit [3:0] ST_EVICTED = 4'd3;
  localparam bit [3:0] ST_EVICT_MISS = 4'd4;
  localparam bit [3:0] ST_MISROUTE = 4'd8;
  localparam bit [3:0] ST_UNMAPPED = 4'd9;
  localparam bit [3:0] ST_NOT_LIVE = 4'd10;
  localparam bit [3:0] ST_BAD_OPCODE = 4'd11;

  // RING COMMANDS AND STATUS
  localparam bit [1:0] RING_CMD_READ = 2'd1;
  localparam bit [1:0] RING_CMD_WRITE = 2'd2;
  localparam bit [1:0] RING_ST_REQUEST = 2'd0;
  localparam bit [1:0] RING_ST_OK = 2'd1;
  localparam bit [1:0] RING_ST_ERROR = 2'd2;

  // REGISTERS
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h001;
  localparam bit [11:0] REG_SLICE = 12'h002;
  localparam bit [11:0] REG_ERR_STATUS = 12'h003;
  localparam bit [11:0] REG_ERR_CAPTURE = 12'h004;
  localparam bit [11:0] REG_SCRATCH = 12'h005;
  localparam bit [11:0] REG_ERR_INJECT = 12'h006;
  localparam bit [11:0] REG_BUCKET_BASE = 12'h100;
  localparam bit [11:0] REG_CORE_MAP_BASE = 12'h200;
  localparam bit [31:0] ID_VALUE = 32'h5F51_0100 + WAYS;

endpackage
