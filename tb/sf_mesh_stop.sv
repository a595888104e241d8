// Mesh-stop model on the slice's request, snoop and response links.
module sf_mesh_stop
  import sf_interface_pkg::*;
  import sf_bench_pkg::*;
(
  input  logic clk,
  input  logic stop_rst_n,                     // the stop's own synchronised reset
  output logic req_valid,
  output logic [REQ_FLIT_W-1:0] req_flit,
  input  logic req_credit,
  input  logic snp_valid,
  input  logic [SNP_FLIT_W-1:0] snp_flit,
  output logic snp_credit,
  input  logic rsp_valid,
  input  logic [RSP_FLIT_W-1:0] rsp_flit,
  output logic rsp_credit
);

  localparam int LINK_CREDITS = 15;
  localparam int GRANT_DELAY = 4;

  sf_random throttle;
  int released = 0;                            // cycles since own reset release
  longint unsigned last_send = 0;
  longint unsigned credit_cycles[$];           // cycles of the held request credits, oldest first
  int snoop_credits = 0;                       // held by the slice, as seen from here
  int response_credits = 0;

  initial begin
    throttle = new(64'h51DE);
    req_valid = 0;
    req_flit = 0;
    snp_credit = 0;
    rsp_credit = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // REQUEST LINK
  always @(posedge clk) begin
    int usable;
    if (!stop_rst_n) begin
      req_valid <= 0;
      req_flit <= 0;
      held_request_credits = 0;
      credit_cycles.delete();
    end
    else begin
      if (req_credit) begin
        held_request_credits++;
        request_credit_count++;
        credit_cycles.push_back(cycle);
        if (held_request_credits > REQ_QUEUE)
          board.fail($sformatf("request credits held by the mesh stop reached %0d", held_request_credits));
      end

      // A flit driven at this edge is in cycle + 1. A credit high in cycle c allows flits from
      // c + request_delay on, and the newest credit that allows one is taken, so that spare credits stay spare.
      usable = -1;
      foreach (credit_cycles[i])
        if (credit_cycles[i] + request_delay <= cycle + 1)
          usable = i;
      req_valid <= 0;
      if (send_queue.size() > 0 && cycle >= last_send + send_queue[0].gap
          && (usable >= 0 || send_queue[0].without_credit)) begin
        sf_request_t request;
        request = send_queue.pop_front();
        req_valid <= 1;
        req_flit <= request.flit;
        last_send = cycle;
        if (!request.without_credit) begin
          held_request_credits--;
          board.accept(request.flit, cycle);
          accept_cycles.push_back(cycle);
          credit_ages.push_back(cycle + 1 - credit_cycles[usable]);
          credit_cycles.delete(usable);
        end
      end
    end
  end

  // SNOOP AND RESPONSE LINKS
  // A flit seen at this edge was launched on credits that reached the slice one edge earlier,
  // so the credit driven in the current cycle is not yet usable.
  always @(posedge clk) begin
    if (!stop_rst_n) begin
      snp_credit <= 0;
      rsp_credit <= 0;
      released = 0;
      snoop_credits = 0;
      response_credits = 0;
    end
    else begin
      if (snp_valid) begin
        snoop_flit_count++;
        if (snoop_credits - int'(snp_credit) < 1)
          board.fail("snoop flit sent without a credit");
        if (snoop_credits > 0)
          snoop_credits--;
        board.snoop(snp_flit, cycle);
      end
      if (rsp_valid) begin
        response_flit_count++;
        if (response_credits - int'(rsp_credit) < 1)
          board.fail("response flit sent without a credit");
        if (response_credits > 0)
          response_credits--;
        board.response(rsp_flit, cycle);
      end

      snp_credit <= 0;
      rsp_credit <= 0;
      if (released >= GRANT_DELAY) begin
        if (!hold_snoop_credits && snoop_credits < LINK_CREDITS && throttle.chance(snoop_credit_percent)) begin
          snp_credit <= 1;
          snoop_credits++;
        end
        if (!hold_response_credits && response_credits < LINK_CREDITS && throttle.chance(response_credit_percent)) begin
          rsp_credit <= 1;
          response_credits++;
        end
      end
      else
        released++;
    end
  end

endmodule
