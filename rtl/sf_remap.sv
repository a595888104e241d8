// Remap partition of the snoop-filter slice.
module sf_remap
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // Scan insertion stitches scan_in. Remap has no reset synchroniser, so
  // scan_mode has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_mode,
  input  logic [REMAP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [REMAP_CHAINS-1:0] scan_out,

  // REQUEST HAND-OFF
  input  logic hand_valid,
  input  logic [LINE_W-1:0] hand_line,
  input  logic [CORE_W-1:0] hand_core,
  input  logic [OP_W-1:0] hand_opcode,
  input  logic [TXN_W-1:0] hand_txn,
  input  logic [STOP_W-1:0] hand_stop,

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
  output logic [STOP_W-1:0] mr_stop,

  // RETURN BUS
  input  logic ret_valid,
  input  logic ret_hit,
  input  logic [LIVE-1:0] ret_presence,
  input  logic [CORE_W-1:0] ret_live,
  output logic [CORES-1:0] tgt_vector,

  // CONFIGURATION
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic cfg_hit,
  output logic [31:0] cfg_rdata
);

  logic [SLICE_W-1:0] slice;
  logic [BUCKETS-1:0] bucket_valid;
  logic [BUCKETS-1:0][SLICE_W-1:0] bucket_owner;
  logic [BUCKETS-1:0][SLOT_W-1:0] bucket_slot;
  logic [CORES-1:0] core_live;
  logic [CORES-1:0][CORE_W-1:0] core_index;

  // SCAN
  assign scan_out = '0;

  // REGISTERS
  sf_remap_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_hit(cfg_hit),
    .cfg_rdata(cfg_rdata),
    .slice(slice),
    .bucket_valid(bucket_valid),
    .bucket_owner(bucket_owner),
    .bucket_slot(bucket_slot),
    .core_live(core_live),
    .core_index(core_index)
  );

  // LOOKUP
  sf_remap_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .hand_valid(hand_valid),
    .hand_line(hand_line),
    .hand_core(hand_core),
    .hand_opcode(hand_opcode),
    .hand_txn(hand_txn),
    .hand_stop(hand_stop),
    .slice(slice),
    .bucket_valid(bucket_valid),
    .bucket_owner(bucket_owner),
    .bucket_slot(bucket_slot),
    .core_live(core_live),
    .core_index(core_index),
    .lk_valid(lk_valid),
    .lk_bank(lk_bank),
    .lk_opcode(lk_opcode),
    .lk_tag(lk_tag),
    .lk_set(lk_set),
    .lk_live(lk_live),
    .lk_core(lk_core),
    .lk_stop(lk_stop),
    .lk_txn(lk_txn),
    .mr_valid(mr_valid),
    .mr_status(mr_status),
    .mr_owner(mr_owner),
    .mr_slot(mr_slot),
    .mr_bucket(mr_bucket),
    .mr_txn(mr_txn),
    .mr_core(mr_core),
    .mr_stop(mr_stop)
  );

  // SELECT NETWORK
  sf_remap_select u_select (
    .clk(clk),
    .rst_n(rst_n),
    .ret_valid(ret_valid),
    .ret_hit(ret_hit),
    .ret_presence(ret_presence),
    .ret_live(ret_live),
    .core_live(core_live),
    .core_index(core_index),
    .tgt_vector(tgt_vector)
  );

endmodule
