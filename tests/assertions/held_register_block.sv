// ============================================================================
// held_register_block.sv : register read data, error log, scratch against release 1.2
// ============================================================================

module held_register_block (
  input logic        clk,
  input logic        hclk,
  input logic        rst_n,
  input logic        take,
  input logic [9:0]  request_address,
  input logic [31:0] request_data,
  input logic [31:0] read_value,
  input logic [31:0] read_data_q,
  input logic        read_take,
  input logic        error_valid,
  input logic [1:0]  error_slice,
  input logic [6:0]  error_set,
  input logic [2:0]  error_way,
  input logic [6:0]  error_syndrome,
  input logic        write_err_status,
  input logic [3:0]  err_status_next,
  input logic [20:0] err_log_q,
  input logic        write_scratch,
  input logic [31:0] scratch_q
);

  // Word addresses of ERR_LOG and SCRATCH
  localparam logic [9:0] ADDRESS_ERR_LOG = 10'h003;
  localparam logic [9:0] ADDRESS_SCRATCH = 10'h005;

  logic [31:0] read_shadow_q;
  logic [20:0] log_shadow_q;
  logic [31:0] scratch_shadow_q;
  int unsigned read_passes;
  int unsigned log_passes;
  int unsigned scratch_passes;

  // Release 1.2 registers
  always_ff @(posedge clk) begin
    if (take) begin
      read_shadow_q <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_shadow_q     <= '0;
      scratch_shadow_q <= '0;
    end else begin
      if (error_valid) begin
        log_shadow_q <= {error_syndrome, error_way, error_set, error_slice,
                         !error_syndrome[6] && error_syndrome[5:0] != '0, 1'b1};
      end else if (write_err_status && err_status_next[3:2] == 2'b00) begin
        log_shadow_q[0] <= 1'b0;
      end
      if (write_scratch) begin
        scratch_shadow_q <= request_data;
      end
    end
  end

  // The AHB side takes the read data once it sees the acknowledge. The
  // handshake holds it stable across the crossing.
  always @(posedge hclk) begin
    if (read_take) begin
      register_read_data: assert (read_data_q === read_shadow_q)
        read_passes++;
      else
        $error("HELD FAIL register_read_data held %h shadow %h", read_data_q, read_shadow_q);
    end
  end

  // A register read takes the log or the scratch value
  always @(posedge clk) begin
    if (take && request_address == ADDRESS_ERR_LOG) begin
      register_error_log: assert (err_log_q === log_shadow_q)
        log_passes++;
      else
        $error("HELD FAIL register_error_log held %h shadow %h", err_log_q, log_shadow_q);
    end

    if (take && request_address == ADDRESS_SCRATCH) begin
      register_scratch: assert (scratch_q === scratch_shadow_q)
        scratch_passes++;
      else
        $error("HELD FAIL register_scratch held %h shadow %h", scratch_q, scratch_shadow_q);
    end
  end

  final begin
    $display("HELD COUNT register_read_data %0d %m", read_passes);
    $display("HELD COUNT register_error_log %0d %m", log_passes);
    $display("HELD COUNT register_scratch %0d %m", scratch_passes);
  end

endmodule
