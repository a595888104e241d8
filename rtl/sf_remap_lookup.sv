// Hash, ownership and requester checks in front of the lookup register.
module sf_remap_lookup
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // REQUEST HAND-OFF
  input  logic hand_valid,
  input  logic [LINE_W-1:0] hand_line,
  input  logic [CORE_W-1:0] hand_core,
  input  logic [OP_W-1:0] hand_opcode,
  input  logic [TXN_W-1:0] hand_txn,
  input  logic [STOP_W-1:0] hand_stop,

  // TABLES
  input  logic [SLICE_W-1:0] slice,
  input  logic [BUCKETS-1:0] bucket_valid,
  input  logic [BUCKETS-1:0][SLICE_W-1:0] bucket_owner,
  input  logic [BUCKETS-1:0][SLOT_W-1:0] bucket_slot,
  input  logic [CORES-1:0] core_live,
  input  logic [CORES-1:0][CORE_W-1:0] core_index,

  // LOOKUP REGISTER
  output logic lk_valid,
  output logic [1:0] lk_bank,
  output logic [OP_W-1:0] lk_opcode,
  output logic [TAG_W-1:0] lk_tag,
  output logic [SET_W-1:0] lk_set,
  output logic [CORE_W-1:0] lk_live,
  output logic [CORE_W-1:0] lk_core,
  output logic [STOP_W-1:0] lk_stop,
  output logic [TXN_W-1:0] lk_txn,

  // REMAP RESPONSE
  output logic mr_valid,
  output logic [STATUS_W-1:0] mr_status,
  output logic [SLICE_W-1:0] mr_owner,
  output logic [SLOT_W-1:0] mr_slot,
  output logic [BUCKET_W-1:0] mr_bucket,
  output logic [TXN_W-1:0] mr_txn,
  output logic [CORE_W-1:0] mr_core,
  output logic [STOP_W-1:0] mr_stop
);

  logic [BUCKETS-1:0] bucket_foreign;   // owned by another slice
  logic [BUCKET_W-1:0] bucket;
  logic entry_valid;
  logic entry_foreign;
  logic [SLICE_W-1:0] entry_owner;
  logic [SLOT_W-1:0] entry_slot;
  logic requester_live;
  logic [CORE_W-1:0] requester_index;
  logic opcode_known;
  logic accept;
  logic misroute;
  logic report_bucket;
  logic [STATUS_W-1:0] status;

  // OWNERSHIP
  // Each entry is compared with SLICE before the table read, which takes the
  // compare off the one-cycle path. Both change only on configuration writes.
  for (genvar entry = 0; entry < BUCKETS; entry++) begin : g_owner
    assign bucket_foreign[entry] = bucket_owner[entry] != slice;
  end

  // HASH
  assign bucket = hand_line[6:0]
                ^ hand_line[13:7]
                ^ hand_line[20:14]
                ^ hand_line[27:21]
                ^ hand_line[34:28]
                ^ {3'b0, hand_line[38:35]};

  // TABLE READS
  assign entry_valid = bucket_valid[bucket];
  assign entry_foreign = bucket_foreign[bucket];
  assign entry_owner = bucket_owner[bucket];
  assign entry_slot = bucket_slot[bucket];
  assign requester_live = core_live[hand_core];
  assign requester_index = core_index[hand_core];

  // CHECKS
  always_comb begin
    case (hand_opcode)
      OP_READ_SHARED,
      OP_READ_UNIQUE,
      OP_UPGRADE,
      OP_EVICT_CLEAN,
      OP_EVICT_DIRTY: opcode_known = 1'b1;
      default: opcode_known = 1'b0;
    endcase
  end

  assign accept = opcode_known & entry_valid & !entry_foreign & requester_live;
  assign misroute = opcode_known & entry_valid & entry_foreign;
  assign report_bucket = opcode_known & (!entry_valid | entry_foreign);

  always_comb begin
    if (!opcode_known) begin
      status = ST_BAD_OPCODE;
    end else if (!entry_valid) begin
      status = ST_UNMAPPED;
    end else if (entry_foreign) begin
      status = ST_MISROUTE;
    end else if (!requester_live) begin
      status = ST_NOT_LIVE;
    end else begin
      status = '0;
    end
  end

  // VALIDS AND RESPONSE FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      mr_valid <= 1'b0;
      mr_status <= '0;
      mr_owner <= '0;
      mr_slot <= '0;
      mr_bucket <= '0;
    end else begin
      lk_valid <= hand_valid & accept;
      mr_valid <= hand_valid & !accept;
      mr_status <= hand_valid ? status : '0;
      mr_owner <= hand_valid & misroute ? entry_owner : '0;
      mr_slot <= hand_valid & misroute ? entry_slot : '0;
      mr_bucket <= hand_valid & report_bucket ? bucket : '0;
    end
  end

  // PAYLOAD
  // These load every cycle, with no enable or reset, to keep the one-cycle
  // stage shallow.
  always_ff @(posedge clk) begin
    lk_bank <= hand_line[1:0];
    lk_set <= hand_line[2 +: SET_W];
    lk_tag <= hand_line[LINE_W-1 -: TAG_W];
    lk_opcode <= hand_opcode;
    lk_live <= requester_index;
    lk_core <= hand_core;
    lk_stop <= hand_stop;
    lk_txn <= hand_txn;
  end

  // Remap's response shares the request fields of the lookup register.
  assign mr_txn = lk_txn;
  assign mr_core = lk_core;
  assign mr_stop = lk_stop;

endmodule
