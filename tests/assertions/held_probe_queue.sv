// ============================================================================
// held_probe_queue.sv : probe queue pointers against release 1.2
// ============================================================================

module held_probe_queue
  import snoop_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   push,
  input logic                   pop,
  input logic [PROBE_DEPTH-1:0] occupied_q,
  input logic [PROBE_DEPTH-1:0] write_pointer_q,
  input logic [PROBE_DEPTH-1:0] read_pointer_q
);

  logic [PROBE_DEPTH-1:0] occupied_shadow_q;
  logic [PROBE_DEPTH-1:0] write_shadow_q;
  logic [PROBE_DEPTH-1:0] read_shadow_q;
  int unsigned            pointer_passes;

  // Release 1.2 pointers, clocked at every edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_shadow_q <= '0;
      write_shadow_q    <= PROBE_DEPTH'(1);
      read_shadow_q     <= PROBE_DEPTH'(1);
    end else begin
      occupied_shadow_q <= (occupied_shadow_q & ~({PROBE_DEPTH{pop}} & read_shadow_q)) |
                           ({PROBE_DEPTH{push}} & write_shadow_q);
      if (push) begin
        write_shadow_q <= {write_shadow_q[PROBE_DEPTH-2:0], write_shadow_q[PROBE_DEPTH-1]};
      end
      if (pop) begin
        read_shadow_q <= {read_shadow_q[PROBE_DEPTH-2:0], read_shadow_q[PROBE_DEPTH-1]};
      end
    end
  end

  // Head select, push and pop read the pointers at every edge
  always @(posedge clk) begin
    probe_queue_pointers: assert ({occupied_q, write_pointer_q, read_pointer_q} ===
                                  {occupied_shadow_q, write_shadow_q, read_shadow_q})
      pointer_passes++;
    else
      $error("HELD FAIL probe_queue_pointers held %h/%h/%h shadow %h/%h/%h", occupied_q, write_pointer_q,
             read_pointer_q, occupied_shadow_q, write_shadow_q, read_shadow_q);
  end

  final begin
    $display("HELD COUNT probe_queue_pointers %0d %m", pointer_passes);
  end

endmodule
