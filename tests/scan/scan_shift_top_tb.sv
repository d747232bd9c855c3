// ============================================================================
// scan_shift_top_tb.sv : chain flush of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_top_tb;

  import scan_chains_pkg::*;

  // ==========================================================================
  // Clock, ports and design
  // ==========================================================================

  // Both clock ports carry the one 100 MHz test clock while shifting
  logic clk = 1'b0;
  always #5 clk = !clk;

  logic                   cmd_valid  = 1'b0;
  logic                   cmd_ready;
  logic [95:0]            cmd_data   = '0;
  logic                   ack_valid;
  logic                   ack_ready  = 1'b0;
  logic [31:0]            ack_data;
  logic                   upd_valid  = 1'b0;
  logic [79:0]            upd_data   = '0;
  logic                   upd_credit;
  logic                   ahb_hsel   = 1'b0;
  logic [11:0]            ahb_haddr  = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready = 1'b1;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  snoop_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_data      (ack_data),
    .upd_valid     (upd_valid),
    .upd_data      (upd_data),
    .upd_credit    (upd_credit),
    .hclk          (clk),
    .hresetn       (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Function inputs
  // ==========================================================================

  // Random traffic on every port must not reach the chains while scan_en is high
  always @(negedge clk) begin
    cmd_valid  = 1'($urandom);
    ack_ready  = 1'($urandom);
    upd_valid  = 1'($urandom);
    ahb_hsel   = 1'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_htrans = 2'($urandom);
    ahb_haddr  = 12'($urandom);
    ahb_hwdata = $urandom;
    foreach (cmd_data[bit_index])
      cmd_data[bit_index] = 1'($urandom);
    foreach (upd_data[bit_index])
      upd_data[bit_index] = 1'($urandom);
  end

endmodule
