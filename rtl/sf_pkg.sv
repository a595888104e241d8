// Shared sizes, flit fields and encodings of the snoop-filter slice.
package sf_pkg;

  // SIZES
  localparam int WAYS = 8;                       // ways per set, 6 to 8
  localparam int SETS = 256;
  localparam int BANKS = 4;
  localparam int CORES = 64;                     // physical cores on the die
  localparam int LIVE = 56;                      // largest part's live cores
  localparam int BUCKETS = 128;
  localparam int TAG_SRAMS = (WAYS + 3) / 4;     // four ways a word
  localparam int PRES_SRAMS = (WAYS + 1) / 2;    // two ways a word
  localparam int PLRU_BITS = 7;                  // tree over eight leaves

  // ADDRESS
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
  localparam int RING_DATA_LSB = 0;              // 32 bits
  localparam int RING_ADDR_LSB = 32;             // 12 bits
  localparam int RING_CMD_LSB = 44;              // 2 bits
  localparam int RING_STATUS_LSB = 46;           // 2 bits
  localparam int RING_HOP_LSB = 48;              // 6 bits

  // OPCODES
  localparam logic [OP_W-1:0] OP_READ_SHARED = 4'h1;
  localparam logic [OP_W-1:0] OP_READ_UNIQUE = 4'h2;
  localparam logic [OP_W-1:0] OP_UPGRADE = 4'h3;
  localparam logic [OP_W-1:0] OP_EVICT_CLEAN = 4'h4;
  localparam logic [OP_W-1:0] OP_EVICT_DIRTY = 4'h5;

  // SNOOP TYPES
  localparam logic [SNP_TYPE_W-1:0] SNP_SHARED = 2'd1;
  localparam logic [SNP_TYPE_W-1:0] SNP_INVALIDATE = 2'd2;
  localparam logic [SNP_TYPE_W-1:0] SNP_BACK_INVALIDATE = 2'd3;

  // RESPONSE STATUS
  localparam logic [STATUS_W-1:0] ST_MISS = 4'h0;
  localparam logic [STATUS_W-1:0] ST_HIT = 4'h1;
  localparam logic [STATUS_W-1:0] ST_HIT_SNOOPED = 4'h2;
  localparam logic [STATUS_W-1:0] ST_EVICTED = 4'h3;
  localparam logic [STATUS_W-1:0] ST_EVICT_MISS = 4'h4;
  localparam logic [STATUS_W-1:0] ST_MISROUTE = 4'h8;
  localparam logic [STATUS_W-1:0] ST_UNMAPPED = 4'h9;
  localparam logic [STATUS_W-1:0] ST_NOT_LIVE = 4'hA;
  localparam logic [STATUS_W-1:0] ST_BAD_OPCODE = 4'hB;

  // RING COMMANDS AND STATUS
  localparam logic [1:0] RING_CMD_READ = 2'd1;
  localparam logic [1:0] RING_CMD_WRITE = 2'd2;
  localparam logic [1:0] RING_ST_REQUEST = 2'd0;
  localparam logic [1:0] RING_ST_OK = 2'd1;
  localparam logic [1:0] RING_ST_ERROR = 2'd2;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_SLICE = 12'h002;
  localparam logic [11:0] REG_ERR_STATUS = 12'h003;
  localparam logic [11:0] REG_ERR_CAPTURE = 12'h004;
  localparam logic [11:0] REG_SCRATCH = 12'h005;
  localparam logic [11:0] REG_ERR_INJECT = 12'h006;
  localparam logic [11:0] REG_BUCKET_BASE = 12'h100;  // 128 entries
  localparam logic [11:0] REG_CORE_MAP_BASE = 12'h200; // 64 entries
  localparam logic [31:0] ID_VALUE = 32'h5F51_0100 | WAYS;

  // SCAN
  localparam int BANK_CHAINS = 4;
  localparam int REMAP_CHAINS = 4;
  localparam int TOP_MESH_CHAINS = 7;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SLICE_CHAINS = BANKS * BANK_CHAINS + REMAP_CHAINS + TOP_MESH_CHAINS + TOP_RING_CHAINS;

  // QUEUES
  localparam int REQ_QUEUE = 8;
  localparam int BANK_QUEUE = 4;
  localparam int OUT_QUEUE = 12;

endpackage
