// ============================================================================
// handshake_reset_tb.sv : AHB reset released around link readiness
// ============================================================================

`timescale 1ns / 100fs

module handshake_reset_tb;

  import snoop_ref_pkg::*;

  localparam realtime CLK_PERIOD   = 1.2412;
  localparam realtime HCLK_PERIOD  = 2.0;
  localparam realtime RESET_DELAY  = 0.3;
  localparam int      LINK_CYCLES  = 10;
  localparam int      AHB_CYCLES   = 16;
  localparam int      FIRST_OFFSET = -15;
  localparam int      LAST_OFFSET  = 3;
  localparam int      PHASES       = 5;
  localparam int      REGISTERS    = 3;
  localparam int      HCLK_TIMEOUT = 64;
  localparam int      CLK_TIMEOUT  = 400;

  localparam int      OFFSETS      = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int      CASES        = OFFSETS * PHASES * REGISTERS;

  localparam logic [1:0]  LINE_SLICE   = 2'd1;
  localparam logic [6:0]  LINE_SET     = 7'd9;
  localparam logic [2:0]  LINE_WAY     = 3'd2;
  localparam logic [6:0]  LINE_CONTEXT = 7'd3;
  localparam logic [47:0] LINE_TAG     = 48'h1234_5678_9ABC;

  // ==========================================================================
  // Clocks, ports and design
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        hclk       = 1'b0;
  logic        rst_n      = 1'b0;
  logic        hresetn    = 1'b0;
  logic        cmd_valid  = 1'b0;
  logic        cmd_ready;
  logic [95:0] cmd_data   = '0;
  logic        ack_valid;
  logic [31:0] ack_data;
  logic        upd_valid  = 1'b0;
  logic [79:0] upd_data   = '0;
  logic        upd_credit;
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [4:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;

  function automatic realtime modulo(input realtime value, input realtime period);
    return value - period * $floor(value / period);
  endfunction

  // A rising edge of hclk is moved onto hclk_target, modulo its period, by
  // stretching one low phase. This is done only while the AHB side is idle.
  realtime hclk_target = -1.0;

  initial begin
    realtime next_rise;
    next_rise = 0.37;
    forever begin
      #(next_rise - $realtime) hclk = 1'b1;
      #(HCLK_PERIOD / 2) hclk = 1'b0;
      next_rise = $realtime + HCLK_PERIOD / 2;
      if (hclk_target >= 0.0) begin
        next_rise   = next_rise + modulo(hclk_target - next_rise, HCLK_PERIOD);
        hclk_target = -1.0;
      end
    end
  end

  snoop_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .ack_valid     (ack_valid),
    .ack_ready     (1'b1),
    .ack_data      (ack_data),
    .upd_valid     (upd_valid),
    .upd_data      (upd_data),
    .upd_credit    (upd_credit),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Link-side monitors
  // ==========================================================================

  int      clk_edges     = 0;
  realtime clk_edge_time = 0.0;
  int      ready_edge    = -1;
  realtime ready_time    = 0.0;
  int      credits       = 0;

  // A write-one-to-clear of ERR_STATUS after a link reset clears flags that
  // are already zero, so it cannot be seen at the ports. The link side's
  // write strobe of that register is counted instead, as the sign of a
  // performed write.
  int      status_writes = 0;

  always @(posedge clk) begin
    if (ready_edge < 0 && cmd_ready === 1'b1) begin
      ready_edge = clk_edges;
      ready_time = clk_edge_time;
    end
    if (dut.u_regs.write_err_status === 1'b1)
      status_writes++;
    if (upd_credit === 1'b1)
      credits++;
    clk_edges++;
    clk_edge_time = $realtime;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // hclk is set to rise phase ns after the clk edge that releases rst_n
  task automatic link_reset(input realtime phase, output int release_edge);
    @(negedge clk);
    rst_n         = 1'b0;
    ready_edge    = -1;
    status_writes = 0;
    credits       = 0;
    hclk_target   = $realtime + CLK_PERIOD / 2 + (LINK_CYCLES - 1) * CLK_PERIOD + phase;
    repeat (LINK_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    release_edge = clk_edges;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  realtime ahb_release_time = 0.0;

  task automatic ahb_reset_until(input int release_edge);
    wait (clk_edges >= release_edge - AHB_CYCLES);
    #RESET_DELAY;
    hresetn = 1'b0;
    wait (clk_edges >= release_edge);
    #RESET_DELAY;
    hresetn          = 1'b1;
    ahb_release_time = $realtime;
  endtask

  task automatic wait_ready(input int limit_edge);
    while (ready_edge < 0 && clk_edges < limit_edge)
      @(posedge clk);
  endtask

  // ==========================================================================
  // AHB master
  // ==========================================================================

  typedef struct {
    bit          placed;
    bit          done;
    bit          error;
    realtime     address_time;
    logic [31:0] rdata;
  } transfer_t;

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // The address phase is driven at once and held until hreadyout is high
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output transfer_t result);
    int waited;
    result = '{default: 0};
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    for (waited = 0; waited < HCLK_TIMEOUT; waited++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
    end
    if (waited == HCLK_TIMEOUT) begin
      ahb_idle();
      return;
    end
    result.placed       = 1'b1;
    result.address_time = $realtime;

    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = write ? data : 32'h0;
    for (waited = 0; waited < HCLK_TIMEOUT; waited++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
    end
    if (waited == HCLK_TIMEOUT)
      return;
    result.done  = 1'b1;
    result.error = ahb_hresp === 1'b1;
    result.rdata = ahb_hrdata;
  endtask

  task automatic write_in_reset(input logic [11:0] address, input logic [31:0] data, output transfer_t result);
    @(negedge hresetn);
    ahb_transfer(1'b1, address, data, result);
  endtask

  // ==========================================================================
  // Line check
  // ==========================================================================

  // One line update and a CPUSH probe of that line. The acknowledgment shows
  // whether the update was stored with an injected error.
  task automatic probe_line(input logic [15:0] tag, output bit answered, output logic [31:0] ack);
    int waited;
    answered = 1'b0;
    ack      = '0;
    for (waited = 0; credits == 0 && waited < CLK_TIMEOUT; waited++)
      @(posedge clk);
    if (credits == 0)
      return;

    @(negedge clk);
    upd_valid = 1'b1;
    upd_data  = make_line_update(LINE_SLICE, LINE_SET, LINE_WAY, STATE_S, LINE_CONTEXT, LINE_TAG);
    @(negedge clk);
    upd_valid = 1'b0;

    cmd_valid = 1'b1;
    cmd_data  = make_command(OPCODE_CPUSH, tag, LINE_CONTEXT, {LINE_TAG, LINE_SET, LINE_SLICE, 7'd0});
    for (waited = 0; waited < CLK_TIMEOUT; waited++) begin
      @(posedge clk);
      if (cmd_ready === 1'b1)
        break;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    if (waited == CLK_TIMEOUT)
      return;

    for (waited = 0; waited < CLK_TIMEOUT; waited++) begin
      @(posedge clk);
      if (ack_valid === 1'b1)
        break;
    end
    if (waited == CLK_TIMEOUT)
      return;
    answered = 1'b1;
    ack      = ack_data;
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  int ready_cycles;
  int judged;
  int failures;
  int failed_cases;
  bit case_failed;
  int error_count;
  int okay_count;
  int effect_count;
  int late_count;
  int late_served;

  function automatic string register_name(input int index);
    case (index)
      0:       return "SCRATCH";
      1:       return "ECC_INJECT";
      default: return "ERR_STATUS";
    endcase
  endfunction

  function automatic logic [11:0] register_address(input int index);
    case (index)
      0:       return REG_SCRATCH;
      1:       return REG_ECC_INJECT;
      default: return REG_ERR_STATUS;
    endcase
  endfunction

  task automatic fail_case(input string label, input string reason);
    failures++;
    case_failed = 1'b1;
    $error("%s: %s", label, reason);
  endtask

  task automatic run_case(input int offset, input int phase_index, input int register_index);
    realtime     phase;
    int          base_edge;
    int          release_edge;
    logic [11:0] address;
    logic [31:0] data;
    transfer_t   write;
    transfer_t   read;
    bit          effect;
    bit          recognized;
    string       seen;
    bit          answered;
    logic [31:0] ack;
    realtime     position;
    string       label;

    phase   = phase_index * HCLK_PERIOD / PHASES + 0.1;
    address = register_address(register_index);
    case (register_index)
      0:       data = 32'h8000_0000 | (32'(offset + 64) << 16) | (32'(phase_index) << 8) | 32'h5A;
      1:       data = 32'h8000_0001;
      default: data = 32'h0000_000F;
    endcase
    label = $sformatf("offset %0d phase %.2f ns %s", offset, phase, register_name(register_index));

    // Link reset, then an AHB reset released at the offset from readiness
    link_reset(phase, base_edge);
    release_edge = base_edge + ready_cycles + offset;
    fork
      ahb_reset_until(release_edge);
      write_in_reset(address, data, write);
    join
    wait_ready(base_edge + ready_cycles + CLK_TIMEOUT);

    if (ready_edge != base_edge + ready_cycles) begin
      fail_case(label, $sformatf("cmd_ready rose at edge %0d after release, not %0d", ready_edge - base_edge,
                                 ready_cycles));
      return;
    end
    if (!write.placed || !write.done) begin
      fail_case(label, write.placed ? "write took no response" : "write never reached its address phase");
      return;
    end
    if (write.address_time < ahb_release_time) begin
      fail_case(label, "address phase taken while hresetn was low");
      return;
    end
    position = (write.address_time - ready_time) / CLK_PERIOD;

    // Read-back after readiness
    repeat (8) @(posedge clk);
    ahb_transfer(1'b0, address, 32'h0, read);
    if (!read.done || read.error) begin
      fail_case(label, "read-back not served");
      return;
    end
    case (register_index)
      0: begin
        effect     = read.rdata === data;
        recognized = effect || read.rdata === 32'h0;
      end
      1: begin
        effect     = read.rdata === 32'h1;
        recognized = effect || read.rdata === 32'h0;
      end
      default: begin
        effect     = status_writes == 1;
        recognized = (status_writes == 0 || status_writes == 1) && read.rdata === 32'h0;
      end
    endcase
    seen = $sformatf("reads %08h, %0d status writes", read.rdata, status_writes);
    if (!recognized) begin
      fail_case(label, seen);
      return;
    end

    // Outcome against the response
    if (write.error && effect)
      fail_case(label, $sformatf("address phase at %+.2f clk from ready, ERROR response, write took effect (%s)",
                                 position, seen));
    if (!write.error && !effect)
      fail_case(label, $sformatf("address phase at %+.2f clk from ready, OKAY response, write had no effect (%s)",
                                 position, seen));

    // A transfer taken a clk period or more before cmd_ready rises started
    // while the link domain was busy. A release after readiness is an AHB
    // reset alone, whose first transfer is served.
    if (!write.error && position < -1.0)
      fail_case(label, $sformatf("address phase at %+.2f clk from ready, served while the link was busy", position));
    if (write.error && offset >= 0)
      fail_case(label, "first transfer after the AHB reset, with the link ready, ended with ERROR");

    // An injected error shows as a corrected way in the next line probe
    if (register_index == 1) begin
      probe_line(16'(judged), answered, ack);
      if (!answered)
        fail_case(label, "line probe not answered");
      else if (ack[15:0] !== 16'(judged) || ack[17:16] !== STATUS_HIT || ack[26] !== 1'b0 ||
               ack[25] !== !write.error)
        fail_case(label, $sformatf("line probe acknowledged as %08h after an %s response", ack,
                                   write.error ? "ERROR" : "OKAY"));
    end

    judged++;
    if (write.error)
      error_count++;
    else
      okay_count++;
    if (effect)
      effect_count++;
    if (offset >= 0)
      late_count++;
    if (offset >= 0 && !write.error)
      late_served++;
  endtask

  initial begin
    int base_edge;

    fork
      begin
        #1000000.0;
        $fatal(1, "HANDSHAKE RESET FAIL watchdog");
      end
    join_none

    // Calibration of readiness against the rst_n release
    repeat (AHB_CYCLES) @(posedge clk);
    hresetn = 1'b1;
    link_reset(0.1, base_edge);
    wait_ready(base_edge + 1000);
    if (ready_edge < 0 || ready_edge - base_edge < AHB_CYCLES - FIRST_OFFSET + 8)
      $fatal(1, "HANDSHAKE RESET FAIL cmd_ready edge %0d after release", ready_edge - base_edge);
    ready_cycles = ready_edge - base_edge;
    $display("cmd_ready rises %0d clk edges after the rst_n release edge", ready_cycles);

    for (int phase_index = 0; phase_index < PHASES; phase_index++)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        for (int register_index = 0; register_index < REGISTERS; register_index++) begin
          case_failed = 1'b0;
          run_case(offset, phase_index, register_index);
          if (case_failed)
            failed_cases++;
        end

    $write("HANDSHAKE RESET: %0d of %0d cases judged (%0d offsets, %0d hclk phases, %0d registers), ",
           judged, CASES, OFFSETS, PHASES, REGISTERS);
    $display("%0d ERROR, %0d OKAY, %0d took effect, %0d of %0d released after readiness served, %0d cases failed",
             error_count, okay_count, effect_count, late_served, late_count, failed_cases);
    if (failures != 0 || judged != CASES)
      $fatal(1, "HANDSHAKE RESET FAIL");
    $display("HANDSHAKE RESET PASS");
    $finish;
  end

endmodule
