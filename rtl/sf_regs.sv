// Top-level registers and the router for ring accesses.
module sf_regs
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_error,
  output logic [31:0] acc_rdata,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_hit,
  input  logic [31:0] cfg_rdata,
  output logic        enable,
  input  logic        init_done,
  input  logic        err_valid,
  input  logic        err_corrected,
  input  logic        err_uncorrectable,
  input  logic        err_parity,
  input  logic [1:0]  err_bank,
  input  logic [7:0]  err_set,
  output logic [1:0]  inject,
  input  logic        inject_taken
);

  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic        select_capture;
  logic        select_inject;
  logic        own_access;
  logic        write_control;
  logic        write_status;
  logic        write_capture;
  logic        write_inject;
  logic [2:0]  status_q;                         // parity, uncorrectable, corrected
  logic [2:0]  status_set;
  logic        capture_valid_q;
  logic [1:0]  capture_bank_q;
  logic [7:0]  capture_set_q;
  logic        capture_event;
  logic [31:0] own_read_data;

  // ADDRESS DECODE
  assign select_id = acc_addr == REG_ID;
  assign select_control = acc_addr == REG_CTRL;
  assign select_status = acc_addr == REG_ERR_STATUS;
  assign select_capture = acc_addr == REG_ERR_CAPTURE;
  assign select_inject = acc_addr == REG_ERR_INJECT;
  assign own_access = select_id || select_control || select_status || select_capture || select_inject;

  assign write_control = acc_valid && acc_write && select_control;
  assign write_status = acc_valid && acc_write && select_status;
  assign write_capture = acc_valid && acc_write && select_capture;
  assign write_inject = acc_valid && acc_write && select_inject;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_control) begin
      enable <= acc_wdata[0];
    end
  end

  // ERROR STATUS
  // A flag raised in the cycle of its clearing write stays set, so no event is lost.
  assign status_set[0] = err_valid && err_corrected;
  assign status_set[1] = err_valid && err_uncorrectable;
  assign status_set[2] = err_valid && err_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 3'd0;
    end else if (write_status) begin
      status_q <= (status_q & ~acc_wdata[2:0]) | status_set;
    end else begin
      status_q <= status_q | status_set;
    end
  end

  // ERROR CAPTURE
  assign capture_event = err_valid && (err_uncorrectable || err_parity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      capture_bank_q <= 2'd0;
      capture_set_q <= 8'd0;
    end else if (capture_event && (write_capture || !capture_valid_q)) begin
      capture_valid_q <= 1'b1;
      capture_bank_q <= err_bank;
      capture_set_q <= err_set;
    end else if (write_capture) begin
      capture_valid_q <= 1'b0;
      capture_bank_q <= 2'd0;
      capture_set_q <= 8'd0;
    end
  end

  // ERROR INJECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= 2'd0;
    end else if (write_inject) begin
      inject <= acc_wdata[1:0];
    end else if (inject_taken) begin
      inject <= 2'd0;
    end
  end

  // READ DATA
  always_comb begin
    own_read_data = 32'd0;
    if (select_id) begin
      own_read_data = ID_VALUE;
    end
    if (select_control) begin
      own_read_data[1:0] = {init_done, enable};
    end
    if (select_status) begin
      own_read_data[2:0] = status_q;
    end
    if (select_capture) begin
      own_read_data[31] = capture_valid_q;
      own_read_data[9:8] = capture_bank_q;
      own_read_data[7:0] = capture_set_q;
    end
    if (select_inject) begin
      own_read_data[1:0] = inject;
    end
  end

  // REMAP FORWARDING
  // The ring node holds the access fields until its next access, so they
  // drive remap directly and only the valid is registered.
  assign cfg_write = acc_write;
  assign cfg_addr = acc_addr;
  assign cfg_wdata = acc_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= acc_valid && !own_access;
    end
  end

  // FIELD HOLD CHECK
  // The constraints give remap two cycles for cfg_write, cfg_addr and
  // cfg_wdata. This holds only while the fields are unchanged in the cycle
  // of cfg_valid, which this assertion checks in every simulation.
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge clk) begin
    held_write <= cfg_write;
    held_addr <= cfg_addr;
    held_wdata <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst_n && cfg_valid) begin
      assert (cfg_write == held_write && cfg_addr == held_addr && cfg_wdata == held_wdata);
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_error <= 1'b0;
      acc_rdata <= 32'd0;
    end else begin
      acc_done <= (acc_valid && own_access) || cfg_ack;
      acc_error <= cfg_ack && !cfg_hit;
      if (acc_valid && own_access) begin
        acc_rdata <= own_read_data;
      end else if (cfg_ack) begin
        acc_rdata <= cfg_rdata;
      end
    end
  end

endmodule
