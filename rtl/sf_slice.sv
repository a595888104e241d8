// Snoop-filter slice: mesh-stop queues, scheduler, return path and register ring.
module sf_slice
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  // The top's own chains are used only once scan is inserted.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]  scan_out,

  input  logic                     req_valid,
  input  logic [REQ_FLIT_W-1:0]    req_flit,
  output logic                     req_credit,

  output logic                     snp_valid,
  output logic [SNP_FLIT_W-1:0]    snp_flit,
  input  logic                     snp_credit,

  output logic                     rsp_valid,
  output logic [RSP_FLIT_W-1:0]    rsp_flit,
  input  logic                     rsp_credit,

  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_packet,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_packet
);

  localparam int PARTITION_CHAINS = BANKS * BANK_CHAINS + REMAP_CHAINS;

  // RESETS
  logic mesh_rst_n;
  logic ring_domain_rst_n;

  // REGISTER ACCESS
  logic              acc_valid;
  logic              acc_write;
  logic [11:0]       acc_addr;
  logic [31:0]       acc_wdata;
  logic              acc_done;
  logic              acc_error;
  logic [31:0]       acc_rdata;
  logic              cfg_valid;
  logic              cfg_write;
  logic [11:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic              cfg_ack;
  logic              cfg_hit;
  logic [31:0]       cfg_rdata;
  logic              enable;
  logic [1:0]        inject;
  logic              inject_taken;

  // BANK STATUS
  logic [BANKS-1:0]  bank_init_done;
  logic              banks_ready_q;

  // HAND-OFF
  logic              hand_valid;
  logic [LINE_W-1:0] hand_line;
  logic [CORE_W-1:0] hand_core;
  logic [OP_W-1:0]   hand_opcode;
  logic [TXN_W-1:0]  hand_txn;
  logic [STOP_W-1:0] hand_stop;
  logic              bank_room;
  logic              out_room;

  // LOOKUP REGISTER
  logic               lookup_valid;
  logic [1:0]         lookup_bank;
  logic [OP_W-1:0]    lookup_opcode;
  logic [TAG_W-1:0]   lookup_tag;
  logic [SET_W-1:0]   lookup_set;
  logic [CORE_W-1:0]  lookup_live;
  logic [CORE_W-1:0]  lookup_core;
  logic [STOP_W-1:0]  lookup_stop;
  logic [TXN_W-1:0]   lookup_txn;

  // REMAP RESPONSE
  logic                mr_valid;
  logic [STATUS_W-1:0] mr_status;
  logic [SLICE_W-1:0]  mr_owner;
  logic [SLOT_W-1:0]   mr_slot;
  logic [BUCKET_W-1:0] mr_bucket;
  logic [TXN_W-1:0]    mr_txn;
  logic [CORE_W-1:0]   mr_core;
  logic [STOP_W-1:0]   mr_stop;

  // LOOKUP BUS
  logic [BANKS-1:0]    issue_valid;
  logic [OP_W-1:0]     issue_opcode;
  logic [TAG_W-1:0]    issue_tag;
  logic [SET_W-1:0]    issue_set;
  logic [CORE_W-1:0]   issue_live;
  logic [CORE_W-1:0]   issue_core;
  logic [STOP_W-1:0]   issue_stop;
  logic [TXN_W-1:0]    issue_txn;
  logic [1:0]          issue_inject;

  // BANK RESULTS
  logic [BANKS-1:0]                  bank_valid;
  logic [BANKS-1:0][STATUS_W-1:0]    bank_status;
  logic [BANKS-1:0]                  bank_snoop;
  logic [BANKS-1:0][SNP_TYPE_W-1:0]  bank_snoop_type;
  logic [BANKS-1:0][LIVE-1:0]        bank_presence;
  logic [BANKS-1:0][CORE_W-1:0]      bank_live;
  logic [BANKS-1:0][TAG_W-1:0]       bank_tag;
  logic [BANKS-1:0][SET_W-1:0]       bank_set;
  logic [BANKS-1:0][TXN_W-1:0]       bank_txn;
  logic [BANKS-1:0][CORE_W-1:0]      bank_core;
  logic [BANKS-1:0][STOP_W-1:0]      bank_stop;
  logic [BANKS-1:0]                  bank_corrected;
  logic [BANKS-1:0]                  bank_uncorrectable;
  logic [BANKS-1:0]                  bank_parity;

  // RETURN BUS
  logic                  ret_valid;
  logic                  ret_hit;
  logic [LIVE-1:0]       ret_presence;
  logic [CORE_W-1:0]     ret_live;
  logic [CORES-1:0]      tgt_vector;
  logic                  result_valid;
  logic                  result_snoop;
  logic [STATUS_W-1:0]   result_status;
  logic [SNP_TYPE_W-1:0] result_snoop_type;
  logic [LINE_W-1:0]     result_line;
  logic [TXN_W-1:0]      result_txn;
  logic [CORE_W-1:0]     result_core;
  logic [STOP_W-1:0]     result_stop;

  // ERROR REPORT
  logic              err_valid;
  logic              err_corrected;
  logic              err_uncorrectable;
  logic              err_parity;
  logic [1:0]        err_bank;
  logic [SET_W-1:0]  err_set;

  // RESET SYNCHRONISERS
  sf_reset_sync u_mesh_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(mesh_rst_n)
  );

  sf_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  // REGISTER RING
  sf_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .clk(clk),
    .rst_n(mesh_rst_n),
    .mesh_ready(banks_ready_q),
    .ring_in_valid(ring_in_valid),
    .ring_in_packet(ring_in_packet),
    .ring_out_valid(ring_out_valid),
    .ring_out_packet(ring_out_packet),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_error(acc_error),
    .acc_rdata(acc_rdata)
  );

  sf_regs u_regs (
    .clk(clk),
    .rst_n(mesh_rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_error(acc_error),
    .acc_rdata(acc_rdata),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_hit(cfg_hit),
    .cfg_rdata(cfg_rdata),
    .enable(enable),
    .init_done(banks_ready_q),
    .err_valid(err_valid),
    .err_corrected(err_corrected),
    .err_uncorrectable(err_uncorrectable),
    .err_parity(err_parity),
    .err_bank(err_bank),
    .err_set(err_set),
    .inject(inject),
    .inject_taken(inject_taken)
  );

  // INITIALISATION WALK
  always_ff @(posedge clk) begin
    if (!mesh_rst_n)
      banks_ready_q <= 1'b0;
    else
      banks_ready_q <= &bank_init_done;
  end

  // REQUEST QUEUE
  sf_req_queue u_req_queue (
    .clk(clk),
    .rst_n(mesh_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_flit(req_flit),
    .req_credit(req_credit),
    .enable(enable),
    .banks_ready(banks_ready_q),
    .bank_room(bank_room),
    .out_room(out_room),
    .hand_valid(hand_valid),
    .hand_line(hand_line),
    .hand_core(hand_core),
    .hand_opcode(hand_opcode),
    .hand_txn(hand_txn),
    .hand_stop(hand_stop)
  );

  // REMAP
  sf_remap u_remap (
    .clk(clk),
    .rst_n(mesh_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[PARTITION_CHAINS-1 -: REMAP_CHAINS]),
    .scan_out(scan_out[PARTITION_CHAINS-1 -: REMAP_CHAINS]),
    .hand_valid(hand_valid),
    .hand_line(hand_line),
    .hand_core(hand_core),
    .hand_opcode(hand_opcode),
    .hand_txn(hand_txn),
    .hand_stop(hand_stop),
    .lk_valid(lookup_valid),
    .lk_bank(lookup_bank),
    .lk_opcode(lookup_opcode),
    .lk_tag(lookup_tag),
    .lk_set(lookup_set),
    .lk_live(lookup_live),
    .lk_core(lookup_core),
    .lk_stop(lookup_stop),
    .lk_txn(lookup_txn),
    .mr_valid(mr_valid),
    .mr_status(mr_status),
    .mr_owner(mr_owner),
    .mr_slot(mr_slot),
    .mr_bucket(mr_bucket),
    .mr_txn(mr_txn),
    .mr_core(mr_core),
    .mr_stop(mr_stop),
    .ret_valid(ret_valid),
    .ret_hit(ret_hit),
    .ret_presence(ret_presence),
    .ret_live(ret_live),
    .tgt_vector(tgt_vector),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_hit(cfg_hit),
    .cfg_rdata(cfg_rdata)
  );

  // SCHEDULER
  sf_scheduler u_scheduler (
    .clk(clk),
    .rst_n(mesh_rst_n),
    .scan_en(scan_en),
    .hand_valid(hand_valid),
    .bank_room(bank_room),
    .lookup_valid(lookup_valid),
    .lookup_bank(lookup_bank),
    .lookup_opcode(lookup_opcode),
    .lookup_tag(lookup_tag),
    .lookup_set(lookup_set),
    .lookup_live(lookup_live),
    .lookup_core(lookup_core),
    .lookup_stop(lookup_stop),
    .lookup_txn(lookup_txn),
    .inject(inject),
    .inject_taken(inject_taken),
    .issue_valid(issue_valid),
    .issue_opcode(issue_opcode),
    .issue_tag(issue_tag),
    .issue_set(issue_set),
    .issue_live(issue_live),
    .issue_core(issue_core),
    .issue_stop(issue_stop),
    .issue_txn(issue_txn),
    .issue_inject(issue_inject)
  );

  // BANKS
  sf_bank u_bank0 (
    .clk(clk),
    .rst_n(mesh_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .lk_valid(issue_valid[0]),
    .lk_opcode(issue_opcode),
    .lk_tag(issue_tag),
    .lk_set(issue_set),
    .lk_live(issue_live),
    .lk_core(issue_core),
    .lk_stop(issue_stop),
    .lk_txn(issue_txn),
    .lk_inject(issue_inject),
    .init_done(bank_init_done[0]),
    .rs_valid(bank_valid[0]),
    .rs_status(bank_status[0]),
    .rs_snoop(bank_snoop[0]),
    .rs_snoop_type(bank_snoop_type[0]),
    .rs_presence(bank_presence[0]),
    .rs_live(bank_live[0]),
    .rs_tag(bank_tag[0]),
    .rs_set(bank_set[0]),
    .rs_txn(bank_txn[0]),
    .rs_core(bank_core[0]),
    .rs_stop(bank_stop[0]),
    .rs_err_corrected(bank_corrected[0]),
    .rs_err_uncorrectable(bank_uncorrectable[0]),
    .rs_err_parity(bank_parity[0])
  );

  sf_bank u_bank1 (
    .clk(clk),
    .rst_n(mesh_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .lk_valid(issue_valid[1]),
    .lk_opcode(issue_opcode),
    .lk_tag(issue_tag),
    .lk_set(issue_set),
    .lk_live(issue_live),
    .lk_core(issue_core),
    .lk_stop(issue_stop),
    .lk_txn(issue_txn),
    .lk_inject(issue_inject),
    .init_done(bank_init_done[1]),
    .rs_valid(bank_valid[1]),
    .rs_status(bank_status[1]),
    .rs_snoop(bank_snoop[1]),
    .rs_snoop_type(bank_snoop_type[1]),
    .rs_presence(bank_presence[1]),
    .rs_live(bank_live[1]),
    .rs_tag(bank_tag[1]),
    .rs_set(bank_set[1]),
    .rs_txn(bank_txn[1]),
    .rs_core(bank_core[1]),
    .rs_stop(bank_stop[1]),
    .rs_err_corrected(bank_corrected[1]),
    .rs_err_uncorrectable(bank_uncorrectable[1]),
    .rs_err_parity(bank_parity[1])
  );

  sf_bank u_bank2 (
    .clk(clk),
    .rst_n(mesh_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .lk_valid(issue_valid[2]),
    .lk_opcode(issue_opcode),
    .lk_tag(issue_tag),
    .lk_set(issue_set),
    .lk_live(issue_live),
    .lk_core(issue_core),
    .lk_stop(issue_stop),
    .lk_txn(issue_txn),
    .lk_inject(issue_inject),
    .init_done(bank_init_done[2]),
    .rs_valid(bank_valid[2]),
    .rs_status(bank_status[2]),
    .rs_snoop(bank_snoop[2]),
    .rs_snoop_type(bank_snoop_type[2]),
    .rs_presence(bank_presence[2]),
    .rs_live(bank_live[2]),
    .rs_tag(bank_tag[2]),
    .rs_set(bank_set[2]),
    .rs_txn(bank_txn[2]),
    .rs_core(bank_core[2]),
    .rs_stop(bank_stop[2]),
    .rs_err_corrected(bank_corrected[2]),
    .rs_err_uncorrectable(bank_uncorrectable[2]),
    .rs_err_parity(bank_parity[2])
  );

  sf_bank u_bank3 (
    .clk(clk),
    .rst_n(mesh_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .lk_valid(issue_valid[3]),
    .lk_opcode(issue_opcode),
    .lk_tag(issue_tag),
    .lk_set(issue_set),
    .lk_live(issue_live),
    .lk_core(issue_core),
    .lk_stop(issue_stop),
    .lk_txn(issue_txn),
    .lk_inject(issue_inject),
    .init_done(bank_init_done[3]),
    .rs_valid(bank_valid[3]),
    .rs_status(bank_status[3]),
    .rs_snoop(bank_snoop[3]),
    .rs_snoop_type(bank_snoop_type[3]),
    .rs_presence(bank_presence[3]),
    .rs_live(bank_live[3]),
    .rs_tag(bank_tag[3]),
    .rs_set(bank_set[3]),
    .rs_txn(bank_txn[3]),
    .rs_core(bank_core[3]),
    .rs_stop(bank_stop[3]),
    .rs_err_corrected(bank_corrected[3]),
    .rs_err_uncorrectable(bank_uncorrectable[3]),
    .rs_err_parity(bank_parity[3])
  );

  // RETURN PATH
  sf_return u_return (
    .clk(clk),
    .rst_n(mesh_rst_n),
    .rs_valid(bank_valid),
    .rs_status(bank_status),
    .rs_snoop(bank_snoop),
    .rs_snoop_type(bank_snoop_type),
    .rs_presence(bank_presence),
    .rs_live(bank_live),
    .rs_tag(bank_tag),
    .rs_set(bank_set),
    .rs_txn(bank_txn),
    .rs_core(bank_core),
    .rs_stop(bank_stop),
    .rs_err_corrected(bank_corrected),
    .rs_err_uncorrectable(bank_uncorrectable),
    .rs_err_parity(bank_parity),
    .ret_valid(ret_valid),
    .ret_hit(ret_hit),
    .ret_presence(ret_presence),
    .ret_live(ret_live),
    .result_valid(result_valid),
    .result_snoop(result_snoop),
    .result_status(result_status),
    .result_snoop_type(result_snoop_type),
    .result_line(result_line),
    .result_txn(result_txn),
    .result_core(result_core),
    .result_stop(result_stop),
    .err_valid(err_valid),
    .err_corrected(err_corrected),
    .err_uncorrectable(err_uncorrectable),
    .err_parity(err_parity),
    .err_bank(err_bank),
    .err_set(err_set)
  );

  // SNOOP AND RESPONSE QUEUES
  sf_out_queue u_out_queue (
    .clk(clk),
    .rst_n(mesh_rst_n),
    .scan_en(scan_en),
    .hand_valid(hand_valid),
    .out_room(out_room),
    .mr_valid(mr_valid),
    .mr_status(mr_status),
    .mr_owner(mr_owner),
    .mr_slot(mr_slot),
    .mr_bucket(mr_bucket),
    .mr_txn(mr_txn),
    .mr_core(mr_core),
    .mr_stop(mr_stop),
    .result_valid(result_valid),
    .result_snoop(result_snoop),
    .result_status(result_status),
    .result_snoop_type(result_snoop_type),
    .result_line(result_line),
    .result_txn(result_txn),
    .result_core(result_core),
    .result_stop(result_stop),
    .tgt_vector(tgt_vector),
    .snp_valid(snp_valid),
    .snp_flit(snp_flit),
    .snp_credit(snp_credit),
    .rsp_valid(rsp_valid),
    .rsp_flit(rsp_flit),
    .rsp_credit(rsp_credit)
  );

  // TOP CHAINS
  assign scan_out[SLICE_CHAINS-1:PARTITION_CHAINS] = '0;

endmodule
