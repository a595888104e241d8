// Signals that the test program drives or waits on.
interface sf_bench_if (
  input logic clk,
  input logic ring_clk
);
  import sf_interface_pkg::*;

  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic ring_in_valid = 0;
  logic [RING_W-1:0] ring_in_packet = 0;
endinterface
