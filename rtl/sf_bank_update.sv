// New presence entry of one lookup, encoded and merged into its SRAM word.
module sf_bank_update
  import sf_pkg::*;
(
  input  logic [OP_W-1:0]                 opcode,
  input  logic                            hit,
  input  logic [CORE_W-1:0]               live,
  input  logic [1:0]                      inject,
  input  logic [WAYS-1:0]                 select,
  input  logic [LIVE-1:0]                 presence,
  input  logic [2*PRES_SRAMS-1:0][62:0]   presence_entries,
  input  logic [2*PRES_SRAMS-1:0][6:0]    presence_checks,
  output logic [127:0]                    presence_word,
  output logic [1:0][6:0]                 presence_check
);

  logic            read_shared;
  logic            evict;
  logic [LIVE-1:0] requester;
  logic [LIVE-1:0] holders;
  logic [62:0]     encoded;
  logic [1:0]      flip;
  logic [62:0]     stored;
  logic [6:0]      stored_check;
  logic            odd_slot;
  logic [62:0]     partner;
  logic [6:0]      partner_check;

  // NEW PRESENCE
  assign read_shared = opcode == OP_READ_SHARED;
  assign evict = opcode != OP_READ_SHARED && opcode != OP_READ_UNIQUE && opcode != OP_UPGRADE;
  assign requester = LIVE'(1) << live;

  always_comb begin
    if (evict) begin
      holders = presence & ~requester;
    end else if (hit && read_shared) begin
      holders = presence | requester;
    end else begin
      holders = requester;
    end
  end

  sf_bank_secded_encode u_encode (
    .data(holders),
    .entry(encoded)
  );

  // ERROR INJECTION
  // The flips are stored as if they were the written data. A fresh entry has a zero
  // syndrome, so its syndrome is that of the flips alone.
  assign flip[0] = inject == 2'd1 || inject == 2'd2;
  assign flip[1] = inject == 2'd2;
  assign stored = encoded ^ {61'd0, flip};

  sf_bank_secded_syndrome u_flip_syndrome (
    .entry({61'd0, flip}),
    .syndrome(stored_check[5:0]),
    .odd(stored_check[6])
  );

  // WORD MERGE
  always_comb begin
    odd_slot = 1'b0;
    partner = '0;
    partner_check = '0;
    for (int way = 0; way < WAYS; way++) begin
      odd_slot = odd_slot || (select[way] && way % 2 == 1);
      partner = partner | (presence_entries[way ^ 1] & {63{select[way]}});
      partner_check = partner_check | (presence_checks[way ^ 1] & {7{select[way]}});
    end
  end

  assign presence_word[62:0] = odd_slot ? partner : stored;
  assign presence_word[63] = 1'b0;
  assign presence_word[126:64] = odd_slot ? stored : partner;
  assign presence_word[127] = 1'b0;
  assign presence_check[0] = odd_slot ? partner_check : stored_check;
  assign presence_check[1] = odd_slot ? stored_check : partner_check;

endmodule
