// ============================================================================
// held_register.sv : held register against its ungated reference
// ============================================================================

module held_register #(
  parameter string NAME  = "held",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             load,
  input logic             read,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] reference_q;
  logic [WIDTH-1:0] last_read_q;
  logic             armed_q = 1'b0;
  int unsigned      hits    = 0;
  int unsigned      changes = 0;

  // Every value is taken as it stood before the edge. At gate level the
  // register's own clock edge arrives a few delta cycles after this one
  // through the tree, and the sampled values keep the two apart.
  always @(posedge clk) begin
    if (armed_q && $sampled(read)) begin
      if (hits > 0 && $sampled(q) !== last_read_q) begin
        changes++;
      end
      hits++;
      last_read_q <= $sampled(q);
      held: assert ($sampled(q) === reference_q)
      else $error("HELD FAIL %s in %m: held %h, reference %h", NAME, $sampled(q), reference_q);
    end

    // Reference register, loaded whenever the ungated one would be
    if ($sampled(load)) begin
      reference_q <= $sampled(d);
    end

    armed_q <= armed_q || !$sampled(rst_n);
  end

  final begin
    $display("HELD COUNT %s hits %0d changes %0d in %m", NAME, hits, changes);
  end

endmodule
