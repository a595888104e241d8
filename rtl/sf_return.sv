// Return bus from the banks to remap's expander and the outbound queues.
module sf_return
  import sf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [BANKS-1:0]                   rs_valid,
  input  logic [BANKS-1:0][STATUS_W-1:0]     rs_status,
  input  logic [BANKS-1:0]                   rs_snoop,
  input  logic [BANKS-1:0][SNP_TYPE_W-1:0]   rs_snoop_type,
  input  logic [BANKS-1:0][LIVE-1:0]         rs_presence,
  input  logic [BANKS-1:0][CORE_W-1:0]       rs_live,
  input  logic [BANKS-1:0][TAG_W-1:0]        rs_tag,
  input  logic [BANKS-1:0][SET_W-1:0]        rs_set,
  input  logic [BANKS-1:0][TXN_W-1:0]        rs_txn,
  input  logic [BANKS-1:0][CORE_W-1:0]       rs_core,
  input  logic [BANKS-1:0][STOP_W-1:0]       rs_stop,
  input  logic [BANKS-1:0]                   rs_err_corrected,
  input  logic [BANKS-1:0]                   rs_err_uncorrectable,
  input  logic [BANKS-1:0]                   rs_err_parity,

  output logic                               ret_valid,
  output logic                               ret_hit,
  output logic [LIVE-1:0]                    ret_presence,
  output logic [CORE_W-1:0]                  ret_live,

  output logic                               result_valid,
  output logic                               result_snoop,
  output logic [STATUS_W-1:0]                result_status,
  output logic [SNP_TYPE_W-1:0]              result_snoop_type,
  output logic [LINE_W-1:0]                  result_line,
  output logic [TXN_W-1:0]                   result_txn,
  output logic [CORE_W-1:0]                  result_core,
  output logic [STOP_W-1:0]                  result_stop,

  output logic                               err_valid,
  output logic                               err_corrected,
  output logic                               err_uncorrectable,
  output logic                               err_parity,
  output logic [1:0]                         err_bank,
  output logic [SET_W-1:0]                   err_set
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int EXPANDER_W = 1 + 1 + SNP_TYPE_W + LIVE + CORE_W + 3 + SET_W;
  localparam int QUEUE_W = 1 + STATUS_W + 1 + SNP_TYPE_W + TAG_W + SET_W + TXN_W + CORE_W + STOP_W;

  logic [BANKS-1:0][EXPANDER_W-1:0] expander_result;
  logic [BANKS-1:0][EXPANDER_W-1:0] expander_chain;
  logic [BANKS-1:0][QUEUE_W-1:0]    queue_result;
  logic [QUEUE_W-1:0]               queue_west;
  logic [QUEUE_W-1:0]               queue_east;
  logic [QUEUE_W-1:0]               queue_merged;

  logic                  expander_valid;
  logic                  expander_snoop;
  logic [SNP_TYPE_W-1:0] expander_snoop_type;
  logic [LIVE-1:0]       expander_presence;
  logic [CORE_W-1:0]     expander_live;
  logic                  expander_corrected;
  logic                  expander_uncorrectable;
  logic                  expander_parity;
  logic [SET_W-1:0]      expander_set;

  logic                  merged_valid;
  logic [STATUS_W-1:0]   merged_status;
  logic                  merged_snoop;
  logic [SNP_TYPE_W-1:0] merged_snoop_type;
  logic [TAG_W-1:0]      merged_tag;
  logic [SET_W-1:0]      merged_set;
  logic [TXN_W-1:0]      merged_txn;
  logic [CORE_W-1:0]     merged_core;
  logic [STOP_W-1:0]     merged_stop;
  logic [BANK_W-1:0]     merged_bank;

  logic                  error_valid_q;
  logic                  error_corrected_q;
  logic                  error_uncorrectable_q;
  logic                  error_parity_q;
  logic [BANK_W-1:0]     error_bank_q;
  logic [SET_W-1:0]      error_set_q;

  logic                  first_valid_q;
  logic                  first_snoop_q;
  logic [STATUS_W-1:0]   first_status_q;
  logic [SNP_TYPE_W-1:0] first_snoop_type_q;
  logic [TAG_W-1:0]      first_tag_q;
  logic [SET_W-1:0]      first_set_q;
  logic [BANK_W-1:0]     first_bank_q;
  logic [TXN_W-1:0]      first_txn_q;
  logic [CORE_W-1:0]     first_core_q;
  logic [STOP_W-1:0]     first_stop_q;
  logic [LINE_W-1:0]     first_line;

  logic                  second_valid_q;
  logic                  second_snoop_q;
  logic [STATUS_W-1:0]   second_status_q;
  logic [SNP_TYPE_W-1:0] second_snoop_type_q;
  logic [LINE_W-1:0]     second_line_q;
  logic [TXN_W-1:0]      second_txn_q;
  logic [CORE_W-1:0]     second_core_q;
  logic [STOP_W-1:0]     second_stop_q;

  // BANK MERGE
  // Every field of an idle bank is zero, so the four result registers are ORed.
  // The channel above the banks is the tile's only east-west route, so each
  // field is merged towards the units that read it. The expander's fields and
  // the error log go west to remap and the registers, u_bank3 first. The
  // queues' fields go east, u_bank0 with u_bank1 and u_bank3 with u_bank2,
  // and the last OR stands at the reading register.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      expander_result[bank] = {rs_valid[bank], rs_snoop[bank], rs_snoop_type[bank],
                               rs_presence[bank], rs_live[bank],
                               rs_err_corrected[bank], rs_err_uncorrectable[bank], rs_err_parity[bank],
                               rs_set[bank]};
      queue_result[bank] = {rs_valid[bank], rs_status[bank], rs_snoop[bank], rs_snoop_type[bank],
                            rs_tag[bank], rs_set[bank], rs_txn[bank], rs_core[bank], rs_stop[bank]};
    end
  end

  // WESTBOUND FIELDS
  assign expander_chain[BANKS-1] = expander_result[BANKS-1];

  for (genvar bank = 0; bank < BANKS - 1; bank++) begin : g_expander
    sf_return_merge #(
      .WIDTH(EXPANDER_W)
    ) u_merge (
      .bank_result(expander_result[bank]),
      .chain(expander_chain[bank+1]),
      .merged(expander_chain[bank])
    );
  end

  assign {expander_valid, expander_snoop, expander_snoop_type, expander_presence, expander_live,
          expander_corrected, expander_uncorrectable, expander_parity, expander_set} = expander_chain[0];

  // EASTBOUND FIELDS
  sf_return_merge #(
    .WIDTH(QUEUE_W)
  ) u_queue_west (
    .bank_result(queue_result[1]),
    .chain(queue_result[0]),
    .merged(queue_west)
  );

  sf_return_merge #(
    .WIDTH(QUEUE_W)
  ) u_queue_east (
    .bank_result(queue_result[2]),
    .chain(queue_result[3]),
    .merged(queue_east)
  );

  sf_return_merge #(
    .WIDTH(QUEUE_W)
  ) u_queue_last (
    .bank_result(queue_east),
    .chain(queue_west),
    .merged(queue_merged)
  );

  assign {merged_valid, merged_status, merged_snoop, merged_snoop_type,
          merged_tag, merged_set, merged_txn, merged_core, merged_stop} = queue_merged;

  always_comb begin
    merged_bank = '0;
    for (int bank = 0; bank < BANKS; bank++)
      merged_bank |= BANK_W'(bank) & {BANK_W{rs_valid[bank]}};
  end

  // EXPANDER REQUEST
  assign ret_valid = expander_valid & expander_snoop;
  assign ret_hit = (expander_snoop_type == SNP_SHARED) | (expander_snoop_type == SNP_INVALIDATE);
  assign ret_presence = expander_presence;
  assign ret_live = expander_live;

  // ERROR REPORT
  always_ff @(posedge clk) begin
    if (!rst_n)
      error_valid_q <= 1'b0;
    else
      error_valid_q <= expander_valid;
  end

  always_ff @(posedge clk) begin
    error_corrected_q <= expander_corrected;
    error_uncorrectable_q <= expander_uncorrectable;
    error_parity_q <= expander_parity;
    error_bank_q <= merged_bank;
    error_set_q <= expander_set;
  end

  assign err_corrected = error_corrected_q;
  assign err_uncorrectable = error_uncorrectable_q;
  assign err_parity = error_parity_q;
  assign err_valid = error_valid_q & (error_corrected_q | error_uncorrectable_q | error_parity_q);
  assign err_bank = error_bank_q;
  assign err_set = error_set_q;

  // FIRST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid_q <= 1'b0;
    else
      first_valid_q <= merged_valid;
  end

  always_ff @(posedge clk) begin
    first_snoop_q <= merged_snoop;
    first_status_q <= merged_status;
    first_snoop_type_q <= merged_snoop_type;
    first_tag_q <= merged_tag;
    first_set_q <= merged_set;
    first_bank_q <= merged_bank;
    first_txn_q <= merged_txn;
    first_core_q <= merged_core;
    first_stop_q <= merged_stop;
  end

  // LINE ADDRESS
  sf_snoop_line u_line (
    .tag(first_tag_q),
    .set_index(first_set_q),
    .bank(first_bank_q),
    .line(first_line)
  );

  // SECOND STAGE
  // Lines the result up with remap's snoop-target register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid_q <= 1'b0;
    else
      second_valid_q <= first_valid_q;
  end

  always_ff @(posedge clk) begin
    second_snoop_q <= first_snoop_q;
    second_status_q <= first_status_q;
    second_snoop_type_q <= first_snoop_type_q;
    second_line_q <= first_line;
    second_txn_q <= first_txn_q;
    second_core_q <= first_core_q;
    second_stop_q <= first_stop_q;
  end

  assign result_valid = second_valid_q;
  assign result_snoop = second_snoop_q;
  assign result_status = second_status_q;
  assign result_snoop_type = second_snoop_type_q;
  assign result_line = second_line_q;
  assign result_txn = second_txn_q;
  assign result_core = second_core_q;
  assign result_stop = second_stop_q;

endmodule
