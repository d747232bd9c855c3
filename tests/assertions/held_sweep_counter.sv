// ============================================================================
// held_sweep_counter.sv : slice sweep counter against release 1.2
// ============================================================================

module held_sweep_counter
  import snoop_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 sweeping_q,
  input logic [SET_WIDTH-1:0] sweep_set_q
);

  logic                 sweeping_shadow_q;
  logic [SET_WIDTH-1:0] set_shadow_q;
  int unsigned          state_passes;
  int unsigned          set_passes;

  // Release 1.2 counter, clocked at every edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping_shadow_q <= 1'b1;
      set_shadow_q      <= '0;
    end else if (sweeping_shadow_q) begin
      set_shadow_q <= set_shadow_q + 1'b1;
      if (set_shadow_q == SET_WIDTH'(LINE_SETS - 1)) begin
        sweeping_shadow_q <= 1'b0;
      end
    end
  end

  // The sweep flag selects the way address at every edge, and the set is
  // the address of every way write during the sweep
  always @(posedge clk) begin
    sweep_state: assert (sweeping_q === sweeping_shadow_q)
      state_passes++;
    else
      $error("HELD FAIL sweep_state held %b shadow %b", sweeping_q, sweeping_shadow_q);

    if (sweeping_q) begin
      sweep_set: assert (sweep_set_q === set_shadow_q)
        set_passes++;
      else
        $error("HELD FAIL sweep_set held %0d shadow %0d", sweep_set_q, set_shadow_q);
    end
  end

  final begin
    $display("HELD COUNT sweep_state %0d %m", state_passes);
    $display("HELD COUNT sweep_set %0d %m", set_passes);
  end

endmodule
