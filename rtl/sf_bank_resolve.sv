// Way mux, presence correction and opcode effects of one lookup.
module sf_bank_resolve
  import sf_pkg::*;
(
  input  logic [OP_W-1:0]                 opcode,
  input  logic [TAG_W-1:0]                tag,
  input  logic [CORE_W-1:0]               live,
  input  logic [1:0]                      inject,
  input  logic                            hit,
  input  logic [WAYS-1:0]                 select,
  input  logic [$clog2(TAG_SRAMS)-1:0]    tag_index,
  input  logic                            victim_live,
  input  logic [TAG_SRAMS-1:0][127:0]     tag_words,
  input  logic [2*PRES_SRAMS-1:0][62:0]   presence_entries,
  input  logic [2*PRES_SRAMS-1:0][6:0]    presence_checks,
  output logic [STATUS_W-1:0]             status,
  output logic                            snoop,
  output logic [SNP_TYPE_W-1:0]           snoop_type,
  output logic [LIVE-1:0]                 presence,
  output logic [TAG_W-1:0]                result_tag,
  output logic                            error_corrected,
  output logic                            error_uncorrectable,
  output logic                            write,
  output logic                            touch,
  output logic [127:0]                    tag_word
);

  logic            read_shared;
  logic            read_unique;
  logic            evict;
  logic            allocate;
  logic [LIVE-1:0] requester;
  logic [31:0]     selected_tag;
  logic [62:0]     selected_presence;
  logic [6:0]      selected_check;
  logic [LIVE-1:0] checked;
  logic            corrected;
  logic            uncorrectable;
  logic            others;
  logic            holders;
  logic            exclusive;
  logic [31:0]     entry_with_others;
  logic [31:0]     entry_without_others;
  logic [31:0]     new_entry;
  logic [127:0]    base_word;
  logic [3:0]      slot_select;

  // OPCODE CLASS
  // Remap answers every other code, so anything that is not a read is an eviction here.
  assign read_shared = opcode == OP_READ_SHARED;
  assign read_unique = opcode == OP_READ_UNIQUE || opcode == OP_UPGRADE;
  assign evict = !read_shared && !read_unique;
  assign allocate = !hit && !evict;
  assign write = hit || allocate;
  assign touch = !evict;
  assign requester = LIVE'(1) << live;

  // WAY MUX
  always_comb begin
    selected_tag = '0;
    selected_presence = '0;
    selected_check = '0;
    for (int way = 0; way < WAYS; way++) begin
      selected_tag = selected_tag | (tag_words[way / 4][32 * (way % 4) +: 32] & {32{select[way]}});
      selected_presence = selected_presence | (presence_entries[way] & {63{select[way]}});
      selected_check = selected_check | (presence_checks[way] & {7{select[way]}});
    end
  end

  sf_bank_secded_correct u_correct (
    .stored(selected_presence[LIVE-1:0]),
    .syndrome(selected_check[5:0]),
    .odd(selected_check[6]),
    .data(checked),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  assign others = |(checked & ~requester);
  assign holders = |checked;
  assign exclusive = selected_tag[TAG_W+1];

  // SNOOP AND STATUS
  always_comb begin
    snoop = 1'b0;
    snoop_type = '0;
    status = ST_MISS;
    if (hit && read_shared) begin
      snoop = exclusive && others;
      snoop_type = SNP_SHARED;
      status = snoop ? ST_HIT_SNOOPED : ST_HIT;
    end else if (hit && read_unique) begin
      snoop = others;
      snoop_type = SNP_INVALIDATE;
      status = snoop ? ST_HIT_SNOOPED : ST_HIT;
    end else if (hit) begin
      status = ST_EVICTED;
    end else if (allocate) begin
      snoop = victim_live && holders;
      snoop_type = SNP_BACK_INVALIDATE;
    end else begin
      status = ST_EVICT_MISS;
    end
    if (!snoop) begin
      snoop_type = '0;
    end
  end

  assign presence = write ? checked : '0;
  assign result_tag = allocate && snoop ? selected_tag[TAG_W-1:0] : tag;
  assign error_corrected = write && corrected;
  assign error_uncorrectable = write && uncorrectable;

  // NEW TAG ENTRY
  // Both entries are built ahead, so that the late holder check only picks one.
  assign entry_with_others[TAG_W-1:0] = tag;
  assign entry_with_others[TAG_W] = 1'b1;
  assign entry_with_others[TAG_W+1] = evict ? exclusive : !(hit && read_shared);
  assign entry_with_others[31] = ^entry_with_others[30:0] ^ (inject == 2'd3);

  assign entry_without_others[TAG_W-1:0] = tag;
  assign entry_without_others[TAG_W] = !evict;
  assign entry_without_others[TAG_W+1] = evict ? exclusive : 1'b1;
  assign entry_without_others[31] = ^entry_without_others[30:0] ^ (inject == 2'd3);

  assign new_entry = others ? entry_with_others : entry_without_others;

  // NEW TAG WORD
  always_comb begin
    slot_select = '0;
    for (int way = 0; way < WAYS; way++) begin
      slot_select[way % 4] = slot_select[way % 4] || select[way];
    end
  end

  assign base_word = tag_words[tag_index];

  for (genvar slot = 0; slot < 4; slot++) begin : tag_slot
    assign tag_word[32 * slot +: 32] = slot_select[slot] ? new_entry : base_word[32 * slot +: 32];
  end

endmodule
