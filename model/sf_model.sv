// Reference model of the snoop-filter slice as seen at its ports and registers.
package sf_model_pkg;

  import sf_interface_pkg::*;

  localparam int BUCKET_VALID = 8;
  localparam int CORE_LIVE = 6;

  typedef struct {
    bit remap;                             // answered by remap, status 8 to 11
    bit [1:0] bank;
    bit [RSP_FLIT_W-1:0] response;
    bit snoop_valid;
    bit [SNP_FLIT_W-1:0] snoop;
  } sf_outcome_t;

  class sf_model;

    // REGISTERS
    bit enable;
    bit [SLICE_W-1:0] slice;
    bit [8:0] bucket_entry [BUCKETS];
    bit [6:0] core_entry [CORES];
    bit [2:0] error_status;                // corrected, uncorrectable, parity
    bit [31:0] error_capture;
    bit [7:0] scratch;
    bit [1:0] inject;

    // FILTER
    bit [TAG_W-1:0] tag [BANKS][SETS][WAYS];
    bit valid [BANKS][SETS][WAYS];
    bit exclusive [BANKS][SETS][WAYS];
    bit [LIVE-1:0] presence [BANKS][SETS][WAYS];
    bit parity_bad [BANKS][SETS][WAYS];
    bit [1:0] presence_flips [BANKS][SETS][WAYS];  // 1 single, 2 double
    bit [PLRU_BITS-1:0] tree [BANKS][SETS];

    function new();
      reset();
    endfunction

    // MESH RESET
    function void reset();
      enable = 0;
      slice = 0;
      error_status = 0;
      error_capture = 0;
      scratch = 0;
      inject = 0;
      foreach (bucket_entry[b]) bucket_entry[b] = 0;
      foreach (core_entry[c]) core_entry[c] = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int set = 0; set < SETS; set++) begin
          tree[bank][set] = 0;
          for (int way = 0; way < WAYS; way++) begin
            tag[bank][set][way] = 0;
            valid[bank][set][way] = 0;
            exclusive[bank][set][way] = 0;
            presence[bank][set][way] = 0;
            parity_bad[bank][set][way] = 0;
            presence_flips[bank][set][way] = 0;
          end
        end
      end
    endfunction

    // HASH AND MAPS
    static function bit [BUCKET_W-1:0] bucket_of(bit [LINE_W-1:0] line);
      return line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ line[34:28] ^ {3'b0, line[38:35]};
    endfunction

    function bit live(bit [CORE_W-1:0] core);
      return core_entry[core][CORE_LIVE];
    endfunction

    function bit owned(bit [LINE_W-1:0] line);
      bit [8:0] entry;
      entry = bucket_entry[bucket_of(line)];
      return entry[BUCKET_VALID] && entry[7:3] == slice;
    endfunction

    function bit [CORES-1:0] expand(bit [LIVE-1:0] vector);
      bit [CORES-1:0] target;
      target = 0;
      for (int core = 0; core < CORES; core++) begin
        bit [5:0] index;
        index = core_entry[core][5:0];
        if (core_entry[core][CORE_LIVE] && index < LIVE && vector[index])
          target[core] = 1;
      end
      return target;
    endfunction

    // REGISTER ACCESS
    // Returns the ring status of an access made after the initialisation walk.
    function bit [1:0] access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] value);
      value = 0;
      if (address >= REG_BUCKET_BASE && address < REG_BUCKET_BASE + BUCKETS) begin
        if (write)
          bucket_entry[address - REG_BUCKET_BASE] = data[8:0];
        value = 32'(bucket_entry[address - REG_BUCKET_BASE]);
        return RING_ST_OK;
      end
      if (address >= REG_CORE_MAP_BASE && address < REG_CORE_MAP_BASE + CORES) begin
        if (write)
          core_entry[address - REG_CORE_MAP_BASE] = data[6:0];
        value = 32'(core_entry[address - REG_CORE_MAP_BASE]);
        return RING_ST_OK;
      end
      case (address)
        REG_ID: value = ID_VALUE;
        REG_CTRL: begin
          if (write)
            enable = data[0];
          value = {30'b0, 1'b1, enable};
        end
        REG_SLICE: begin
          if (write)
            slice = data[SLICE_W-1:0];
          value = 32'(slice);
        end
        REG_ERR_STATUS: begin
          if (write)
            error_status = error_status & ~data[2:0];
          value = 32'(error_status);
        end
        REG_ERR_CAPTURE: begin
          if (write)
            error_capture = 0;
          value = error_capture;
        end
        REG_SCRATCH: begin
          if (write)
            scratch = data[7:0];
          value = 32'(scratch);
        end
        REG_ERR_INJECT: begin
          if (write)
            inject = data[1:0];
          value = 32'(inject);
        end
        default: return RING_ST_ERROR;
      endcase
      return RING_ST_OK;
    endfunction

    // ERROR LOG
    function void log_error(int kind, bit [1:0] bank, bit [SET_W-1:0] set);
      error_status[kind] = 1;
      if (kind != 0 && !error_capture[31])
        error_capture = {1'b1, 21'b0, bank, set};
    endfunction

    // Presence of the selected way after the SEC-DED check.
    function bit [LIVE-1:0] checked_presence(bit [1:0] bank, bit [SET_W-1:0] set, int way);
      case (presence_flips[bank][set][way])
        1: log_error(0, bank, set);
        2: begin
          log_error(1, bank, set);
          return '1;
        end
        default: ;
      endcase
      return presence[bank][set][way];
    endfunction

    // PSEUDO-LRU
    function int victim_way(bit [PLRU_BITS-1:0] bits);
      int half;
      int pair;
      int way;
      half = bits[0];
      if (4 * half >= WAYS)
        half = 0;
      pair = 2 * half + bits[1 + half];
      if (2 * pair >= WAYS)
        pair = 2 * half;
      way = 2 * pair + bits[3 + pair];
      if (way >= WAYS)
        way = 2 * pair;
      return way;
    endfunction

    function bit [PLRU_BITS-1:0] touch(bit [PLRU_BITS-1:0] bits, int way);
      bits[0] = way < 4;
      bits[1 + way / 4] = (way / 2) % 2 == 0;
      bits[3 + way / 2] = way % 2 == 0;
      return bits;
    endfunction

    // Victim of an allocating miss in the set
    function int victim_of(bit [1:0] bank, bit [SET_W-1:0] set);
      for (int way = 0; way < WAYS; way++)
        if (parity_bad[bank][set][way])
          return way;
      for (int way = 0; way < WAYS; way++)
        if (!valid[bank][set][way])
          return way;
      return victim_way(tree[bank][set]);
    endfunction

    // Way that a lookup of the line hits, or -1
    function int way_of(bit [LINE_W-1:0] line);
      for (int way = 0; way < WAYS; way++)
        if (valid[line[1:0]][line[9:2]][way] && !parity_bad[line[1:0]][line[9:2]][way]
            && tag[line[1:0]][line[9:2]][way] == line[38:10])
          return way;
      return -1;
    endfunction

    // STORED UPSETS
    // Bits flipped in the SRAM words by the testbench. One flip in a presence codeword is
    // corrected and two are not, and one flip in a tag entry breaks its parity.
    function void upset_presence(bit [1:0] bank, bit [SET_W-1:0] set, int way, int flips);
      presence_flips[bank][set][way] = 2'(flips);
    endfunction

    function void upset_tag(bit [1:0] bank, bit [SET_W-1:0] set, int way);
      parity_bad[bank][set][way] = 1;
    endfunction

    // Stores the way's words with the injected flips taken by this lookup.
    function void store(bit [1:0] bank, bit [SET_W-1:0] set, int way, bit [1:0] flip);
      parity_bad[bank][set][way] = flip == 3;
      presence_flips[bank][set][way] = flip == 3 ? 2'd0 : flip;
    endfunction

    // LOOKUP
    function sf_outcome_t lookup(bit [REQ_FLIT_W-1:0] flit);
      sf_outcome_t outcome;
      bit [LINE_W-1:0] line;
      bit [CORE_W-1:0] core;
      bit [OP_W-1:0] opcode;
      bit [BUCKET_W-1:0] bucket;
      bit [8:0] entry;
      bit [STATUS_W-1:0] status;
      bit [1:0] bank;
      bit [SET_W-1:0] set;
      bit [TAG_W-1:0] line_tag;
      bit [LIVE-1:0] requester;
      bit [LIVE-1:0] old_presence;
      bit [LIVE-1:0] others;
      bit [1:0] flip;
      bit hit;
      bit read;
      int way;

      line = flit[REQ_LINE_LSB +: LINE_W];
      core = flit[REQ_CORE_LSB +: CORE_W];
      opcode = flit[REQ_OP_LSB +: OP_W];
      bucket = bucket_of(line);
      entry = bucket_entry[bucket];

      outcome.remap = 1;
      outcome.bank = line[1:0];
      outcome.response = 0;
      outcome.snoop_valid = 0;
      outcome.snoop = 0;
      outcome.response[RSP_TXN_LSB +: TXN_W] = flit[REQ_TXN_LSB +: TXN_W];
      outcome.response[RSP_CORE_LSB +: CORE_W] = core;
      outcome.response[RSP_STOP_LSB +: STOP_W] = flit[REQ_STOP_LSB +: STOP_W];
      outcome.snoop[SNP_TXN_LSB +: TXN_W] = flit[REQ_TXN_LSB +: TXN_W];
      outcome.snoop[SNP_CORE_LSB +: CORE_W] = core;
      outcome.snoop[SNP_STOP_LSB +: STOP_W] = flit[REQ_STOP_LSB +: STOP_W];

      // REMAP CHECKS
      if (opcode < OP_READ_SHARED || opcode > OP_EVICT_DIRTY) begin
        outcome.response[RSP_STATUS_LSB +: STATUS_W] = ST_BAD_OPCODE;
        return outcome;
      end
      if (!entry[BUCKET_VALID]) begin
        outcome.response[RSP_STATUS_LSB +: STATUS_W] = ST_UNMAPPED;
        outcome.response[RSP_BUCKET_LSB +: BUCKET_W] = bucket;
        return outcome;
      end
      if (entry[7:3] != slice) begin
        outcome.response[RSP_STATUS_LSB +: STATUS_W] = ST_MISROUTE;
        outcome.response[RSP_OWNER_LSB +: SLICE_W] = entry[7:3];
        outcome.response[RSP_SLOT_LSB +: SLOT_W] = entry[2:0];
        outcome.response[RSP_BUCKET_LSB +: BUCKET_W] = bucket;
        return outcome;
      end
      if (!live(core)) begin
        outcome.response[RSP_STATUS_LSB +: STATUS_W] = ST_NOT_LIVE;
        return outcome;
      end

      // TAG COMPARE
      outcome.remap = 0;
      bank = line[1:0];
      set = line[9:2];
      line_tag = line[38:10];
      requester = 0;
      requester[core_entry[core][5:0]] = 1;
      flip = inject;
      inject = 0;
      read = opcode != OP_EVICT_CLEAN && opcode != OP_EVICT_DIRTY;
      hit = 0;
      way = 0;
      for (int candidate = WAYS - 1; candidate >= 0; candidate--) begin
        if (parity_bad[bank][set][candidate])
          log_error(2, bank, set);
        else if (valid[bank][set][candidate] && tag[bank][set][candidate] == line_tag) begin
          hit = 1;
          way = candidate;
        end
      end

      // HIT
      if (hit) begin
        old_presence = checked_presence(bank, set, way);
        others = old_presence & ~requester;
        case (opcode)
          OP_READ_SHARED: begin
            if (exclusive[bank][set][way] && others != 0) begin
              outcome.snoop_valid = 1;
              outcome.snoop[SNP_TYPE_LSB +: SNP_TYPE_W] = SNP_SHARED;
            end
            presence[bank][set][way] = old_presence | requester;
            exclusive[bank][set][way] = old_presence == requester;
          end
          OP_READ_UNIQUE, OP_UPGRADE: begin
            if (others != 0) begin
              outcome.snoop_valid = 1;
              outcome.snoop[SNP_TYPE_LSB +: SNP_TYPE_W] = SNP_INVALIDATE;
            end
            presence[bank][set][way] = requester;
            exclusive[bank][set][way] = 1;
          end
          default: begin
            presence[bank][set][way] = others;
            valid[bank][set][way] = others != 0;
          end
        endcase
        if (read) begin
          tree[bank][set] = touch(tree[bank][set], way);
          status = outcome.snoop_valid ? ST_HIT_SNOOPED : ST_HIT;
        end
        else
          status = ST_EVICTED;
        outcome.snoop[SNP_TARGET_LSB +: CORES] = expand(others);
        outcome.snoop[SNP_LINE_LSB +: LINE_W] = line;
        store(bank, set, way, flip);
        outcome.response[RSP_STATUS_LSB +: STATUS_W] = status;
        if (!outcome.snoop_valid)
          outcome.snoop = 0;
        return outcome;
      end

      // EVICTION MISS
      if (!read) begin
        outcome.response[RSP_STATUS_LSB +: STATUS_W] = ST_EVICT_MISS;
        return outcome;
      end

      // VICTIM CHOICE
      way = victim_of(bank, set);

      // BACK-INVALIDATION
      old_presence = checked_presence(bank, set, way);
      if (!parity_bad[bank][set][way] && valid[bank][set][way] && old_presence != 0) begin
        outcome.snoop_valid = 1;
        outcome.snoop[SNP_TARGET_LSB +: CORES] = expand(old_presence);
        outcome.snoop[SNP_LINE_LSB +: LINE_W] = {tag[bank][set][way], set, bank};
        outcome.snoop[SNP_TYPE_LSB +: SNP_TYPE_W] = SNP_BACK_INVALIDATE;
      end
      else
        outcome.snoop = 0;

      // ALLOCATION
      tag[bank][set][way] = line_tag;
      valid[bank][set][way] = 1;
      exclusive[bank][set][way] = 1;
      presence[bank][set][way] = requester;
      store(bank, set, way, flip);
      tree[bank][set] = touch(tree[bank][set], way);
      outcome.response[RSP_STATUS_LSB +: STATUS_W] = ST_MISS;
      return outcome;
    endfunction

  endclass

endpackage
