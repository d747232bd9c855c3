// ============================================================================
// scan_shift_slice_tb.sv : chain flush of the slice netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_slice_tb;

  import scan_chains_pkg::*;

  // ==========================================================================
  // Clock, ports and design
  // ==========================================================================

  // Scan shift runs at 100 MHz
  logic clk = 1'b0;
  always #5 clk = !clk;

  logic [287:0]             west_cmd_in = '0;
  logic [215:0]             east_cmd_out;
  logic [159:0]             west_rsp_out;
  logic [119:0]             east_rsp_in = '0;
  logic [CHAIN_COUNT-1:0]   scan_in;
  logic [CHAIN_COUNT-1:0]   scan_out;

  snoop_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .west_cmd_in  (west_cmd_in),
    .east_cmd_out (east_cmd_out),
    .west_rsp_out (west_rsp_out),
    .east_rsp_in  (east_rsp_in),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_check check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Function inputs
  // ==========================================================================

  // Random traffic on the lanes must not reach the chains while scan_en is high
  always @(negedge clk) begin
    foreach (west_cmd_in[bit_index])
      west_cmd_in[bit_index] = 1'($urandom);
    foreach (east_rsp_in[bit_index])
      east_rsp_in[bit_index] = 1'($urandom);
  end

endmodule
