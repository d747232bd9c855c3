// ============================================================================
// snoop_regs.sv : link-domain registers and handshake link side
// ============================================================================

module snoop_regs
  import snoop_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Block events
  input  logic        block_ready,
  input  logic        update_dropped,
  input  logic        bad_command,
  input  logic        error_valid,
  input  logic        error_corrected,
  input  logic        error_uncorrectable,
  input  logic [1:0]  error_slice,
  input  logic [6:0]  error_set,
  input  logic [2:0]  error_way,
  input  logic [6:0]  error_syndrome,
  input  logic        ecc_taken,
  output logic [1:0]  ecc_mode_q,

  // Handshake with the AHB side
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge_q,
  output logic [31:0] read_data_q,
  output logic        busy_q
);

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_ERR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERR_LOG    = 10'h003;
  localparam logic [9:0] ADDR_ECC_INJECT = 10'h004;
  localparam logic [9:0] ADDR_SCRATCH    = 10'h005;

  logic [3:0]  err_status_q;
  logic [20:0] err_log_q;
  logic [31:0] scratch_q;

  logic        request_synced;
  logic        take;
  logic        log_clk;
  logic        write_err_status;
  logic        write_ecc_inject;
  logic        write_scratch;
  logic [3:0]  err_status_next;
  logic [31:0] read_value;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  snoop_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Address, write flag and data are held by the AHB side while the request
  // is high, so they are stable once the synchronized request is seen
  assign take = request_synced && !acknowledge_q && !busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      busy_q        <= 1'b1;
    end else begin
      acknowledge_q <= take || (acknowledge_q && request_synced);
      busy_q        <= !block_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  assign write_err_status = take && request_write && request_address == ADDR_ERR_STATUS;
  assign write_ecc_inject = take && request_write && request_address == ADDR_ECC_INJECT;
  assign write_scratch    = take && request_write && request_address == ADDR_SCRATCH;

  always_comb begin
    case (request_address)
      ADDR_ID:         read_value = {ID_MAGIC, ID_VERSION, 8'(PROBE_DEPTH)};
      ADDR_STATUS:     read_value = {31'd0, block_ready};
      ADDR_ERR_STATUS: read_value = {28'd0, err_status_q};
      ADDR_ERR_LOG:    read_value = {11'd0, err_log_q};
      ADDR_ECC_INJECT: read_value = {30'd0, ecc_mode_q};
      ADDR_SCRATCH:    read_value = scratch_q;
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_data_q <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Error status and log
  // --------------------------------------------------------------------------

  // New events are set after the write-one-to-clear, so an event at the edge
  // of the write is never lost
  always_comb begin
    err_status_next = err_status_q;
    if (write_err_status) begin
      err_status_next = err_status_next & ~request_data[3:0];
    end
    err_status_next[0] = err_status_next[0] || update_dropped;
    err_status_next[1] = err_status_next[1] || bad_command;
    err_status_next[2] = err_status_next[2] || error_corrected;
    err_status_next[3] = err_status_next[3] || error_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_status_q <= '0;
    end else begin
      err_status_q <= err_status_next;
    end
  end

  // The log is clocked only for an error, a status write or reset
  snoop_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (error_valid || write_err_status || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (log_clk)
  );

  // The logged way is uncorrectable when its syndrome shows a double error
  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      err_log_q <= '0;
    end else if (error_valid) begin
      err_log_q <= {error_syndrome, error_way, error_set, error_slice, !error_syndrome[6] && error_syndrome[5:0] != '0, 1'b1};
    end else if (write_err_status && err_status_next[3:2] == 2'b00) begin
      err_log_q[0] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Error injection and scratch
  // --------------------------------------------------------------------------

  // A write at the edge where a line update takes the mode wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_mode_q <= 2'd0;
      scratch_q  <= '0;
    end else begin
      if (write_ecc_inject) begin
        ecc_mode_q <= request_data[1:0];
      end else if (ecc_taken) begin
        ecc_mode_q <= 2'd0;
      end
      if (write_scratch) begin
        scratch_q <= request_data;
      end
    end
  end

endmodule
