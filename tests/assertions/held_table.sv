// ============================================================================
// held_table.sv : held entries of a table, one check per entry
// ============================================================================

module held_table #(
  parameter string NAME    = "table",
  parameter int    ENTRIES = 2,
  parameter int    WIDTH   = 1
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic [ENTRIES-1:0]       load,
  input logic [ENTRIES-1:0]       read,
  input logic [ENTRIES*WIDTH-1:0] d,
  input logic [ENTRIES*WIDTH-1:0] q
);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    held_register #(.NAME(NAME), .WIDTH(WIDTH)) u_entry (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (load[entry]),
      .read  (read[entry]),
      .d     (d[entry*WIDTH +: WIDTH]),
      .q     (q[entry*WIDTH +: WIDTH])
    );
  end

endmodule
