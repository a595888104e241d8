// Bank queues, issue scheduler and the lookup bus to the banks.
module sf_scheduler
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   hand_valid,
  output logic                   bank_room,

  input  logic                   lookup_valid,
  input  logic [1:0]             lookup_bank,
  input  logic [OP_W-1:0]        lookup_opcode,
  input  logic [TAG_W-1:0]       lookup_tag,
  input  logic [SET_W-1:0]       lookup_set,
  input  logic [CORE_W-1:0]      lookup_live,
  input  logic [CORE_W-1:0]      lookup_core,
  input  logic [STOP_W-1:0]      lookup_stop,
  input  logic [TXN_W-1:0]       lookup_txn,

  input  logic [1:0]             inject,
  output logic                   inject_taken,

  output logic [BANKS-1:0]       issue_valid,
  output logic [OP_W-1:0]        issue_opcode,
  output logic [TAG_W-1:0]       issue_tag,
  output logic [SET_W-1:0]       issue_set,
  output logic [CORE_W-1:0]      issue_live,
  output logic [CORE_W-1:0]      issue_core,
  output logic [STOP_W-1:0]      issue_stop,
  output logic [TXN_W-1:0]       issue_txn,
  output logic [1:0]             issue_inject
);

  localparam int LOOKUP_W = OP_W + TAG_W + SET_W + CORE_W + CORE_W + STOP_W + TXN_W;
  localparam int COUNT_W = $clog2(BANK_QUEUE + 1);
  localparam int BANK_W = $clog2(BANKS);

  logic [LOOKUP_W-1:0]               lookup_word;
  logic [LOOKUP_W-1:0]               queued_word;
  logic [LOOKUP_W-1:0]               bus_word;
  logic [BANKS-1:0][LOOKUP_W-1:0]    head;
  logic [BANKS-1:0][COUNT_W-1:0]     count;

  logic                              room_next;
  logic                              room_q;
  logic [BANKS-1:0]                  busy_q;       // issued last cycle
  logic [BANK_W-1:0]                 last_q;       // bank of the last issue
  logic [BANKS-1:0]                  eligible;
  logic [BANKS-1:0]                  pop;
  logic                              queued;
  logic [BANKS-1:0]                  target;
  logic [BANKS-1:0]                  open;
  logic [BANKS-1:0]                  bypass;
  logic [BANKS-1:0]                  push;
  logic [BANK_W-1:0]                 issue_bank;

  assign lookup_word = {lookup_opcode, lookup_tag, lookup_set, lookup_live, lookup_core, lookup_stop, lookup_txn};

  // BANK QUEUES
  for (genvar bank = 0; bank < BANKS; bank++) begin : queue
    sf_lookup_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push[bank]),
      .push_word(lookup_word),
      .pop(pop[bank]),
      .head(head[bank]),
      .count(count[bank])
    );
  end

  // HAND-OFF ROOM
  // A lookup handed over last cycle can still land in any queue, so every
  // queue must hold it and the one being handed over now. The check is made
  // a cycle early on the next counts, so that hand_valid is one gate after
  // registers.
  always_comb begin
    logic [COUNT_W-1:0] count_next;

    room_next = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      count_next = count[bank] + COUNT_W'(push[bank]) - COUNT_W'(pop[bank]);
      room_next &= (count_next + COUNT_W'(hand_valid)) < COUNT_W'(BANK_QUEUE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      room_q <= 1'b1;
    else
      room_q <= room_next;
  end

  assign bank_room = room_q;

  // QUEUE ISSUE
  // Round robin from the bank after the last one issued. Queued lookups go
  // ahead of a new one, so a bank left waiting behind a busy neighbour is
  // never starved by the bypass.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      eligible[bank] = (count[bank] != '0) & ~busy_q[bank];
  end

  always_comb begin
    logic [BANK_W-1:0] candidate;

    pop = '0;
    for (int offset = 1; offset <= BANKS; offset++) begin
      candidate = last_q + BANK_W'(offset);
      if (eligible[candidate] && pop == '0)
        pop[candidate] = 1'b1;
    end
  end

  assign queued = |eligible;

  // BYPASS
  // Only into an empty queue, which keeps the lookups of each bank in order.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      target[bank] = lookup_valid & (lookup_bank == BANK_W'(bank));
      open[bank] = ~queued & (count[bank] == '0) & ~busy_q[bank];
    end
  end

  assign bypass = target & open;
  assign push = target & ~open;
  assign issue_valid = pop | bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      last_q <= '0;
    end else begin
      busy_q <= issue_valid;
      if (issue_valid != '0)
        last_q <= issue_bank;
    end
  end

  always_comb begin
    issue_bank = '0;
    for (int bank = 0; bank < BANKS; bank++)
      issue_bank |= BANK_W'(bank) & {BANK_W{issue_valid[bank]}};
  end

  // LOOKUP BUS
  // The select comes from registers only, so a bypassed lookup sees one
  // mux level between remap's register and the bank input registers.
  always_comb begin
    queued_word = '0;
    for (int bank = 0; bank < BANKS; bank++)
      queued_word |= head[bank] & {LOOKUP_W{pop[bank]}};
  end

  assign bus_word = queued ? queued_word : lookup_word;
  assign {issue_opcode, issue_tag, issue_set, issue_live, issue_core, issue_stop, issue_txn} = bus_word;

  // ERROR INJECTION
  assign issue_inject = inject;
  assign inject_taken = (issue_valid != '0) & (inject != 2'b00);

endmodule
