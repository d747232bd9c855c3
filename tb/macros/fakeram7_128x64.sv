// ============================================================================
// fakeram7_128x64.sv : simulation model of the 128x64 single-port macro
// ============================================================================

// Stored-word faults that a testbench arms. Each macro whose word at the
// address equals the match inverts the flip bits once, so a request is
// aimed by content and needs no path to the instance.
package fakeram7_fault_pkg;

  localparam int FAULT_SLOTS = 8;

  int unsigned fault_count = 0;
  logic [6:0]  fault_address [FAULT_SLOTS];
  logic [63:0] fault_match   [FAULT_SLOTS];
  logic [63:0] fault_flip    [FAULT_SLOTS];
  int unsigned fault_applied [FAULT_SLOTS];

endpackage

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import fakeram7_fault_pkg::*;

  logic [63:0] memory [128];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end

    // Armed faults, never at an edge that writes
    if (!(ce_in && we_in)) begin
      for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
        if (slot < fault_count && memory[fault_address[slot]] === fault_match[slot]) begin
          memory[fault_address[slot]] <= fault_match[slot] ^ fault_flip[slot];
          fault_applied[slot]++;
        end
      end
    end
  end

endmodule
