// ============================================================================
// held_idle.sv : table entries that must hold between their loads
// ============================================================================

module held_idle #(
  parameter string NAME    = "idle",
  parameter int    ENTRIES = 2,
  parameter int    WIDTH   = 1
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic [ENTRIES-1:0]       load,
  input logic [ENTRIES*WIDTH-1:0] q
);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [WIDTH-1:0] last_q;
    logic             last_load_q = 1'b0;
    logic             armed_q     = 1'b0;
    int unsigned      hits        = 0;
    int unsigned      changes     = 0;

    // An entry that was not loaded at the last edge keeps its value. A
    // narrowed enable that opens too often writes an entry out of turn.
    always @(posedge clk) begin
      if (armed_q && !last_load_q) begin
        hits++;
        idle: assert ($sampled(q[entry*WIDTH +: WIDTH]) === last_q)
        else $error("HELD FAIL %s in %m: changed from %h to %h without a load", NAME, last_q,
                    $sampled(q[entry*WIDTH +: WIDTH]));
      end
      if (armed_q && last_load_q && $sampled(q[entry*WIDTH +: WIDTH]) !== last_q) begin
        changes++;
      end
      last_q      <= $sampled(q[entry*WIDTH +: WIDTH]);
      last_load_q <= $sampled(load[entry]);
      armed_q     <= $sampled(rst_n) && (armed_q || last_load_q);
    end

    final begin
      $display("HELD COUNT %s hits %0d changes %0d in %m", NAME, hits, changes);
    end
  end

endmodule
