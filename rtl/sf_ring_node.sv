// Register-ring node and its handshake into the mesh clock domain.
module sf_ring_node
  import sf_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mesh_ready,
  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_packet,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_packet,
  output logic                acc_valid,
  output logic                acc_write,
  output logic [11:0]         acc_addr,
  output logic [31:0]         acc_wdata,
  input  logic                acc_done,
  input  logic                acc_error,
  input  logic [31:0]         acc_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } ring_state_t;

  // RING DOMAIN
  logic                in_valid_q;
  logic [RING_W-1:0]   in_packet_q;
  logic [1:0]          in_status;
  logic [1:0]          in_command;
  logic [11:0]         in_address;
  logic [31:0]         in_data;
  logic [5:0]          next_hop;
  logic                arrive;
  logic                local_access;
  logic                known_command;
  logic                start_access;
  logic                reject;
  logic                forward;
  logic                finish;
  logic                capture;
  ring_state_t         state_q;
  logic                request_q;
  logic                ack_sync;
  logic [1:0]          access_command_q;
  logic [11:0]         access_address_q;
  logic [31:0]         access_data_q;
  logic                response_error_q;
  logic [31:0]         response_data;
  logic [RING_W-1:0]   forward_packet;
  logic [RING_W-1:0]   reject_packet;
  logic [RING_W-1:0]   response_packet;

  // MESH DOMAIN
  logic                request_sync;
  logic                seen_q;
  logic                start;
  logic                perform;
  logic                refuse;
  logic                complete;
  logic                answer;
  logic                busy_q;
  logic                ack_q;
  logic                answer_error_q;
  logic [31:0]         read_data_q;

  // INPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_packet_q <= '0;
    end else begin
      in_valid_q <= ring_in_valid;
      if (ring_in_valid) begin
        in_packet_q <= ring_in_packet;
      end
    end
  end

  // PACKET DECODE
  assign in_status = in_packet_q[RING_STATUS_LSB +: 2];
  assign in_command = in_packet_q[RING_CMD_LSB +: 2];
  assign in_address = in_packet_q[RING_ADDR_LSB +: 12];
  assign in_data = in_packet_q[RING_DATA_LSB +: 32];
  assign next_hop = in_packet_q[RING_HOP_LSB +: 6] - 6'd1;

  // A packet that arrives while this node has an access in flight is dropped.
  assign arrive = in_valid_q && state_q == IDLE;
  assign local_access = arrive && in_status == RING_ST_REQUEST && next_hop == 6'd0;
  assign known_command = in_command == RING_CMD_READ || in_command == RING_CMD_WRITE;
  assign start_access = local_access && known_command;
  assign reject = local_access && !known_command;
  assign forward = arrive && !local_access;

  // HANDSHAKE CONTROL
  assign capture = state_q == REQUEST && ack_sync;
  assign finish = state_q == RELEASE && !ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state_q <= IDLE;
      request_q <= 1'b0;
    end else begin
      if (start_access) begin
        state_q <= REQUEST;
      end else if (capture) begin
        state_q <= RELEASE;
      end else if (finish) begin
        state_q <= IDLE;
      end

      if (start_access) begin
        request_q <= 1'b1;
      end else if (capture) begin
        request_q <= 1'b0;
      end
    end
  end

  sf_sync u_ack_sync (
    .clk(ring_clk),
    .d(ack_q),
    .q(ack_sync)
  );

  // ACCESS REGISTERS
  // The answer is read only once the synchronised acknowledge is high,
  // and the mesh side holds it steady from before it raises the acknowledge.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_command_q <= 2'd0;
      access_address_q <= 12'd0;
      access_data_q <= 32'd0;
      response_error_q <= 1'b0;
    end else begin
      if (start_access) begin
        access_command_q <= in_command;
        access_address_q <= in_address;
        access_data_q <= in_data;
      end else if (capture && access_command_q == RING_CMD_READ) begin
        access_data_q <= read_data_q;
      end

      if (capture) begin
        response_error_q <= answer_error_q;
      end
    end
  end

  // OUTPUT PACKETS
  assign response_data = (access_command_q == RING_CMD_READ && response_error_q) ? 32'd0 : access_data_q;

  always_comb begin
    forward_packet = in_packet_q;
    if (in_status == RING_ST_REQUEST) begin
      forward_packet[RING_HOP_LSB +: 6] = next_hop;
    end
  end

  always_comb begin
    reject_packet = '0;
    reject_packet[RING_DATA_LSB +: 32] = in_data;
    reject_packet[RING_ADDR_LSB +: 12] = in_address;
    reject_packet[RING_CMD_LSB +: 2] = in_command;
    reject_packet[RING_STATUS_LSB +: 2] = RING_ST_ERROR;
  end

  always_comb begin
    response_packet = '0;
    response_packet[RING_DATA_LSB +: 32] = response_data;
    response_packet[RING_ADDR_LSB +: 12] = access_address_q;
    response_packet[RING_CMD_LSB +: 2] = access_command_q;
    response_packet[RING_STATUS_LSB +: 2] = response_error_q ? RING_ST_ERROR : RING_ST_OK;
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_packet <= '0;
    end else begin
      ring_out_valid <= forward || reject || finish;
      if (finish) begin
        ring_out_packet <= response_packet;
      end else if (reject) begin
        ring_out_packet <= reject_packet;
      end else if (forward) begin
        ring_out_packet <= forward_packet;
      end
    end
  end

  // MESH HALF
  sf_sync u_request_sync (
    .clk(clk),
    .d(request_q),
    .q(request_sync)
  );

  // A request still high after a mesh reset looks new, and is refused
  // because the walk has restarted.
  assign start = request_sync && !seen_q;
  assign perform = start && mesh_ready;
  assign refuse = start && !mesh_ready;
  assign complete = busy_q && acc_done;
  assign answer = refuse || complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
      busy_q <= 1'b0;
      ack_q <= 1'b0;
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      acc_addr <= 12'd0;
      acc_wdata <= 32'd0;
    end else begin
      seen_q <= request_sync;
      acc_valid <= perform;
      ack_q <= (ack_q || answer) && request_sync;

      if (perform) begin
        busy_q <= 1'b1;
      end else if (acc_done) begin
        busy_q <= 1'b0;
      end

      if (start) begin
        acc_write <= access_command_q == RING_CMD_WRITE;
        acc_addr <= access_address_q;
        acc_wdata <= access_data_q;
      end
    end
  end

  // ANSWER HOLDING
  // No reset here, so a read answered just before a mesh reset keeps its
  // value, and the ring side never samples a register changed by the reset.
  always_ff @(posedge clk) begin
    if (answer) begin
      answer_error_q <= refuse || acc_error;
    end

    if (complete) begin
      read_data_q <= acc_rdata;
    end
  end

endmodule
