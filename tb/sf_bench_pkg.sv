// Scoreboard and shared state of the slice testbench.
package sf_bench_pkg;

  import sf_interface_pkg::*;
  import sf_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // RANDOM NUMBERS
  // A local generator keeps every run repeatable whatever seeds the simulator is given.
  class sf_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in 0 to limit - 1
    function int unsigned below(int unsigned limit);
      return limit == 0 ? 0 : int'(next() % 64'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // REQUESTS TO SEND
  typedef struct {
    bit [REQ_FLIT_W-1:0] flit;
    int unsigned gap;                      // cycles after the previous send, 1 for back to back
    bit without_credit;                    // protocol error, the slice must drop it
  } sf_request_t;

  // OUTSTANDING REQUESTS
  typedef struct {
    longint unsigned number;
    longint unsigned accepted;
    bit [LINE_W-1:0] line;
    bit [TXN_W-1:0] txn;
    sf_outcome_t outcome;
    bit response_seen;
    bit snoop_seen;
    bit stale;
  } sf_record_t;

  // OUTCOME STATED BY A DIRECTED CASE
  typedef struct {
    bit [STATUS_W-1:0] status;
    bit [1:0] snoop_type;                  // 0 for no snoop
    bit [CORES-1:0] target;
    bit [LINE_W-1:0] line;
    bit check_line;
  } sf_directed_t;

  // LAST SNOOP OF A LINE
  typedef struct {
    longint unsigned number;               // request that caused it
    longint unsigned cycle;
  } sf_snoop_mark_t;

  // SCOREBOARD
  class sf_scoreboard;
    sf_model model;
    sf_record_t pending[$];
    longint unsigned accepted_count;
    longint unsigned response_count;
    longint unsigned snoop_count;
    longint unsigned status_count [16];
    longint unsigned snoop_type_count [4];
    longint unsigned overtakes;
    sf_directed_t directed [bit [TXN_W-1:0]];
    sf_snoop_mark_t last_snoop [bit [LINE_W-1:0]];
    longint unsigned response_left [bit [TXN_W-1:0]];  // cycle, by transaction ID
    longint unsigned snoop_left [bit [TXN_W-1:0]];
    int errors;

    function new();
      model = new();
      accepted_count = 0;
      response_count = 0;
      snoop_count = 0;
      errors = 0;
      overtakes = 0;
      foreach (status_count[s]) status_count[s] = 0;
      foreach (snoop_type_count[s]) snoop_type_count[s] = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("[%0t] ERROR %s", $time, message);
      if (errors == 30)
        $display("[%0t] further errors are counted but not printed", $time);
    endfunction

    function bit txn_busy(bit [TXN_W-1:0] txn);
      foreach (pending[i])
        if (pending[i].txn == txn)
          return 1;
      return 0;
    endfunction

    function bit idle();
      return pending.size() == 0;
    endfunction

    // lost in a mesh reset
    function void flush();
      pending.delete();
      last_snoop.delete();
    endfunction

    function void accept(bit [REQ_FLIT_W-1:0] flit, longint unsigned cycle);
      sf_record_t record;
      if (txn_busy(flit[REQ_TXN_LSB +: TXN_W]))
        fail($sformatf("bench reused busy transaction ID %0h", flit[REQ_TXN_LSB +: TXN_W]));
      record.number = accepted_count;
      record.accepted = cycle;
      record.line = flit[REQ_LINE_LSB +: LINE_W];
      record.txn = flit[REQ_TXN_LSB +: TXN_W];
      record.outcome = model.lookup(flit);
      record.response_seen = 0;
      record.snoop_seen = 0;
      record.stale = 0;
      accepted_count++;
      pending.push_back(record);
      if (directed.exists(record.txn)) begin
        check_directed(record, directed[record.txn]);
        directed.delete(record.txn);
      end
    endfunction

    // Guards the directed cases against a fault shared by the model and the design
    function void check_directed(sf_record_t record, sf_directed_t stated);
      bit [SNP_FLIT_W-1:0] snoop;
      snoop = record.outcome.snoop;
      if (record.outcome.response[RSP_STATUS_LSB +: STATUS_W] != stated.status
          || record.outcome.snoop_valid != (stated.snoop_type != 0)
          || (stated.snoop_type != 0 && (snoop[SNP_TYPE_LSB +: SNP_TYPE_W] != stated.snoop_type
                                         || snoop[SNP_TARGET_LSB +: CORES] != stated.target))
          || (stated.check_line && snoop[SNP_LINE_LSB +: LINE_W] != stated.line))
        fail($sformatf("model disagrees with directed case for request %0d on line %h: model status %0d snoop %0d type %0d target %h line %h, case status %0d type %0d target %h line %h",
                       record.number, record.line, record.outcome.response[RSP_STATUS_LSB +: STATUS_W],
                       record.outcome.snoop_valid, snoop[SNP_TYPE_LSB +: SNP_TYPE_W], snoop[SNP_TARGET_LSB +: CORES],
                       snoop[SNP_LINE_LSB +: LINE_W], stated.status, stated.snoop_type, stated.target, stated.line));
    endfunction

    function void retire(int index);
      if (pending[index].response_seen && (pending[index].snoop_seen || !pending[index].outcome.snoop_valid))
        pending.delete(index);
    endfunction

    function string describe_response(bit [RSP_FLIT_W-1:0] flit);
      return $sformatf("txn %0h core %0d stop %0d status %0d owner %0d slot %0d bucket %0d reserved %0h",
                       flit[RSP_TXN_LSB +: TXN_W], flit[RSP_CORE_LSB +: CORE_W], flit[RSP_STOP_LSB +: STOP_W],
                       flit[RSP_STATUS_LSB +: STATUS_W], flit[RSP_OWNER_LSB +: SLICE_W], flit[RSP_SLOT_LSB +: SLOT_W],
                       flit[RSP_BUCKET_LSB +: BUCKET_W], flit[63:42]);
    endfunction

    function string describe_snoop(bit [SNP_FLIT_W-1:0] flit);
      return $sformatf("txn %0h type %0d line %h target %h core %0d stop %0d",
                       flit[SNP_TXN_LSB +: TXN_W], flit[SNP_TYPE_LSB +: SNP_TYPE_W], flit[SNP_LINE_LSB +: LINE_W],
                       flit[SNP_TARGET_LSB +: CORES], flit[SNP_CORE_LSB +: CORE_W], flit[SNP_STOP_LSB +: STOP_W]);
    endfunction

    // RESPONSE LINK
    function void response(bit [RSP_FLIT_W-1:0] flit, longint unsigned cycle);
      int index;
      bit remap;
      bit overtook;
      index = -1;
      foreach (pending[i])
        if (index < 0 && !pending[i].response_seen && pending[i].txn == flit[RSP_TXN_LSB +: TXN_W])
          index = i;
      if (index < 0) begin
        fail($sformatf("unexpected response: %s", describe_response(flit)));
        return;
      end
      response_count++;
      status_count[flit[RSP_STATUS_LSB +: STATUS_W]]++;
      if (flit != pending[index].outcome.response)
        fail($sformatf("response mismatch for request %0d (line %h, accepted in cycle %0d)\n    seen     %s\n    expected %s",
                       pending[index].number, pending[index].line, pending[index].accepted,
                       describe_response(flit), describe_response(pending[index].outcome.response)));
      remap = pending[index].outcome.remap;
      if (!remap)
        check_older_snoops(index, cycle);
      overtook = 0;
      for (int i = 0; i < index; i++) begin
        if (pending[i].response_seen)
          continue;
        if (pending[i].line == pending[index].line && !(remap && !pending[i].outcome.remap))
          fail($sformatf("response to request %0d overtook request %0d on line %h",
                         pending[index].number, pending[i].number, pending[index].line));
        if (remap && !pending[i].outcome.remap)
          overtook = 1;
      end
      if (overtook)
        overtakes++;
      response_left[pending[index].txn] = cycle;
      pending[index].response_seen = 1;
      retire(index);
    endfunction

    // SNOOP LINK
    function void snoop(bit [SNP_FLIT_W-1:0] flit, longint unsigned cycle);
      int index;
      index = -1;
      foreach (pending[i])
        if (index < 0 && pending[i].outcome.snoop_valid && !pending[i].snoop_seen && pending[i].txn == flit[SNP_TXN_LSB +: TXN_W])
          index = i;
      if (index < 0) begin
        fail($sformatf("unexpected snoop: %s", describe_snoop(flit)));
        return;
      end
      snoop_count++;
      snoop_type_count[flit[SNP_TYPE_LSB +: SNP_TYPE_W]]++;
      if (flit != pending[index].outcome.snoop)
        fail($sformatf("snoop mismatch for request %0d (line %h, accepted in cycle %0d)\n    seen     %s\n    expected %s",
                       pending[index].number, pending[index].line, pending[index].accepted,
                       describe_snoop(flit), describe_snoop(pending[index].outcome.snoop)));
      for (int i = 0; i < index; i++) begin
        if (pending[i].line != pending[index].line)
          continue;
        if (pending[i].outcome.snoop_valid && !pending[i].snoop_seen)
          fail($sformatf("snoop of request %0d overtook the snoop of request %0d on line %h",
                         pending[index].number, pending[i].number, pending[index].line));
        if (!pending[i].response_seen)
          fail($sformatf("snoop of request %0d left before the response to request %0d on line %h",
                         pending[index].number, pending[i].number, pending[index].line));
      end
      mark_snoop(pending[index].line, pending[index].number, cycle);
      mark_snoop(snoop_line(pending[index]), pending[index].number, cycle);
      snoop_left[pending[index].txn] = cycle;
      pending[index].snoop_seen = 1;
      retire(index);
    endfunction

    // SNOOP BEFORE LATER RESPONSE
    // A snoop must leave in an earlier cycle than the response to any later request of its line,
    // where a back-invalidation counts for both the victim line and the request's own line.
    // Remap responses enter the queue early and are exempt.
    function bit [LINE_W-1:0] snoop_line(sf_record_t record);
      return record.outcome.snoop[SNP_LINE_LSB +: LINE_W];
    endfunction

    function void mark_snoop(bit [LINE_W-1:0] line, longint unsigned number, longint unsigned cycle);
      if (!last_snoop.exists(line) || last_snoop[line].number < number)
        last_snoop[line] = '{number: number, cycle: cycle};
    endfunction

    function void check_older_snoops(int index, longint unsigned cycle);
      bit [LINE_W-1:0] line;
      line = pending[index].line;
      for (int i = 0; i < index; i++)
        if (pending[i].outcome.snoop_valid && !pending[i].snoop_seen
            && (pending[i].line == line || snoop_line(pending[i]) == line))
          fail($sformatf("response to request %0d left before the snoop of request %0d on line %h",
                         pending[index].number, pending[i].number, line));
      if (last_snoop.exists(line) && last_snoop[line].number < pending[index].number
          && last_snoop[line].cycle >= cycle)
        fail($sformatf("response to request %0d left in the cycle of the snoop of request %0d on line %h",
                       pending[index].number, last_snoop[line].number, line));
    endfunction

    // hung requests
    function void check_stale(longint unsigned cycle, longint unsigned since, longint unsigned limit);
      foreach (pending[i])
        if (!pending[i].stale && cycle > (pending[i].accepted > since ? pending[i].accepted : since) + limit) begin
          fail($sformatf("request %0d (txn %0h, line %h) still open after %0d cycles, response %0s, snoop %0s",
                         pending[i].number, pending[i].txn, pending[i].line, limit,
                         pending[i].response_seen ? "seen" : "missing",
                         pending[i].outcome.snoop_valid ? (pending[i].snoop_seen ? "seen" : "missing") : "none"));
          pending[i].stale = 1;
        end
    endfunction
  endclass

  // SHARED STATE
  sf_scoreboard board;
  realtime mesh_release = 0;
  int mesh_resets = 0;
  int ring_resets = 0;
  bit mesh_ready = 0;                      // the walk has ended since the last mesh reset
  bit credit_allowed = 0;
  bit stop_early = 0;                      // the mesh stop leaves reset a cycle ahead
  longint unsigned stale_since = 0;
  longint unsigned ring_cycle = 0;
  bit ring_checks = 0;                     // ring outputs are judged
  int ring_waiting = 0;
  bit [RING_W-1:0] ring_answers[$];
  longint unsigned ring_answer_cycles[$];
  sf_request_t send_queue[$];
  longint unsigned cycle = 0;
  longint unsigned accept_cycles[$];
  longint unsigned credit_ages[$];         // cycles from each accepted flit's credit to the flit
  int request_delay = 1;                   // cycles from a request credit to the first flit it allows
  int held_request_credits = 0;
  bit mesh_checks = 0;                     // slice outputs are judged
  bit hold_snoop_credits = 0;
  bit hold_response_credits = 0;
  int snoop_credit_percent = 100;
  int response_credit_percent = 100;
  longint unsigned request_credit_count = 0;
  longint unsigned snoop_flit_count = 0;
  longint unsigned response_flit_count = 0;

endpackage
