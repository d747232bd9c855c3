// ============================================================================
// snoop_tb.sv : self-checking testbench of snoop_top
// ============================================================================

module snoop_tb;

  import snoop_ref_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  real         period_ns = 1.2412;
  string       test_name = "random";
  int unsigned seed      = 1;
  logic [63:0] prng_state = '0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed * 2654435761)};
    if (prng_state == 0)
      prng_state = 64'h1;
  end

  function automatic logic [31:0] random32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic         clk     = 1'b0;
  logic         hclk    = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready = 1'b0;
  logic [95:0]  cmd_data  = '0;
  logic         ack_valid = 1'b0;
  logic         ack_ready = 1'b0;
  logic [31:0]  ack_data = '0;
  logic         upd_valid = 1'b0;
  logic [79:0]  upd_data  = '0;
  logic         upd_credit = 1'b0;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b0;
  logic [31:0]  ahb_hrdata = '0;
  logic         ahb_hreadyout = 1'b0;
  logic         ahb_hresp = 1'b0;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [4:0]   scan_in   = '0;
  logic [4:0]   scan_out = '0;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  initial begin
    #0.05;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // The AHB clock starts at a phase of its own to keep the domains apart
  initial begin
    #(0.11 + (seed % 17) * 0.097);
    forever #1.0 hclk = !hclk;
  end

  snoop_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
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
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [95:0] data;
    longint      not_before;
    bit          strict;
  } command_item_t;

  typedef struct {
    logic [79:0] data;
    longint      not_before;
    bit          strict;
    bit          without_credit;
  } update_item_t;

  typedef struct {
    logic [95:0] data;
    longint      accepted;
    longint      reconcile;
    longint      acknowledged;
  } command_record_t;

  typedef struct {
    logic [79:0] data;
    longint      edge_number;
  } update_record_t;

  snoop_model      model;
  longint          cycle = 0;
  event            tick;

  command_item_t   command_queue [$];
  update_item_t    update_queue [$];
  command_record_t pending_queue [$];
  command_record_t inflight_queue [$];
  logic [31:0]     expected_queue [$];

  int              credits = 0;
  bit              update_without_credit = 1'b0;
  bit              link_busy = 1'b1;
  bit              ready_seen = 1'b0;
  bit              reset_fell = 1'b0;
  longint          release_cycle = 0;
  longint          ready_cycle = 0;
  realtime         ready_time = 0.0;
  realtime         busy_starts [$];
  realtime         busy_ends [$];
  int              init_credit_count = 0;
  longint          last_credit_cycle = 0;
  int              probe_depth = 0;

  longint          accepted_count = 0;
  int              dropped_count = 0;
  realtime         clock_period = 0.0;
  realtime         last_edge_time = 0.0;
  longint          acknowledged_count = 0;
  longint          last_accept_cycle = 0;
  longint          last_reconcile = 0;
  logic [5:0]      last_xlate_set = '0;
  longint          accept_cycles [$];
  int              max_latency = 0;
  int              status_count [4] = '{default: 0};
  int              xlate_hit_count = 0;
  bit              record_accepts = 1'b0;
  logic [31:0]     ack_history [$];

  int              ack_ready_mode = 0;
  int              ack_ready_percent = 50;
  bit              previous_ack_valid = 1'b0;
  bit              previous_ack_ready = 1'b0;
  logic [31:0]     previous_ack_data = '0;

  int              xlate_set_busy [64] = '{default: 0};
  int              line_set_busy [4][128] = '{default: '{default: 0}};

  // Ordering window of the collision tests
  bit              manual = 1'b0;
  snoop_model      window_start;
  command_record_t window_commands [$];
  update_record_t  window_updates [$];
  logic [31:0]     window_acks [$];

  // Random traffic
  bit              random_on = 1'b0;
  int              random_command_percent = 70;
  int              random_update_percent  = 35;
  int              random_reject_percent  = 3;
  longint          random_commands = 0;

  initial begin
    model = new();
  end

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  initial begin
    #200000.0;
    fail("watchdog");
  end

  // ==========================================================================
  // Link reset bookkeeping
  // ==========================================================================

  always @(negedge rst_n) begin
    link_busy         = 1'b1;
    reset_fell        = 1'b1;
    busy_starts.push_back($realtime);
    credits           = 0;
    init_credit_count = 0;
    model.reset();
    pending_queue.delete();
    inflight_queue.delete();
    expected_queue.delete();
    window_commands.delete();
    window_updates.delete();
    window_acks.delete();
    foreach (xlate_set_busy[set])
      xlate_set_busy[set] = 0;
    foreach (line_set_busy[slice, set])
      line_set_busy[slice][set] = 0;
  end

  always @(posedge rst_n)
    release_cycle = cycle;

  // ==========================================================================
  // Monitor and scoreboard
  // ==========================================================================

  function automatic void command_sets(input logic [95:0] data, output int xlate_set,
                                       output int slice, output int line_set);
    xlate_set = int'(data[41:36]);
    slice     = int'(data[28:27]);
    line_set  = int'(data[35:29]);
  endfunction

  always @(posedge clk) begin
    command_record_t record;
    logic [31:0]     expected;
    int              xlate_set;
    int              slice;
    int              line_set;
    int              latency;

    cycle = cycle + 1;
    clock_period   = $realtime - last_edge_time;
    last_edge_time = $realtime;

    // No handshake at an edge with rst_n low
    if (!rst_n && cycle > 2) begin
      if (cmd_valid && cmd_ready !== 1'b0)
        fail("command taken at an edge with rst_n low");
      if (ack_ready && ack_valid !== 1'b0)
        fail("acknowledgment taken at an edge with rst_n low");
      if (upd_credit !== 1'b0)
        fail("update credit at an edge with rst_n low");
    end

    if (rst_n && ready_seen && $isunknown({cmd_ready, ack_valid, upd_credit}))
      fail("control output unknown");

    // End of initialization
    if (link_busy && rst_n && cmd_ready === 1'b1) begin
      link_busy  = 1'b0;
      ready_seen = 1'b1;
      ready_cycle = cycle;
      ready_time  = $realtime;
      if (busy_starts.size() > busy_ends.size())
        busy_ends.push_back($realtime);
      if (probe_depth != 0 && cycle - release_cycle < 128 + probe_depth)
        fail($sformatf("cmd_ready rose %0d cycles after reset release", cycle - release_cycle));
    end

    // Update credits
    if (rst_n && upd_credit === 1'b1) begin
      if (link_busy)
        fail("update credit returned before cmd_ready");
      credits++;
      if (credits > 32)
        fail("controller would hold more than 32 credits");
      if (init_credit_count > 0 && init_credit_count < 32 && last_credit_cycle != cycle - 1)
        fail("initial credits not on consecutive cycles");
      if (init_credit_count < 32)
        init_credit_count++;
      last_credit_cycle = cycle;
    end else if (rst_n && init_credit_count > 0 && init_credit_count < 32) begin
      fail($sformatf("initial credits stopped after %0d", init_credit_count));
    end

    // Acknowledgment held while stalled
    if (rst_n && !reset_fell && previous_ack_valid && !previous_ack_ready)
      if (ack_valid !== 1'b1 || ack_data !== previous_ack_data)
        fail($sformatf("acknowledgment %08h changed to %b/%08h while ack_ready was low",
                       previous_ack_data, ack_valid, ack_data));

    // Commands reach their ordering point
    while (!manual && pending_queue.size() != 0 && pending_queue[0].reconcile <= cycle) begin
      record = pending_queue.pop_front();
      expected_queue.push_back(model.command(record.data));
    end

    // Update transfer
    if (upd_valid && rst_n && !link_busy) begin
      if (update_without_credit) begin
        model.drop_update();
        dropped_count++;
      end
      else if (manual)
        window_updates.push_back(update_record_t'{upd_data, cycle});
      else
        model.update(upd_data);
    end

    // Command acceptance
    if (cmd_valid && cmd_ready === 1'b1 && rst_n) begin
      if (command_queue.size() == 0 || command_queue[0].data !== cmd_data)
        fail("bench: command queue out of step");
      if (command_queue[0].strict && command_queue[0].not_before != cycle)
        fail($sformatf("bench: command planned for edge %0d taken at %0d",
                       command_queue[0].not_before, cycle));
      void'(command_queue.pop_front());
      record.data     = cmd_data;
      record.accepted = cycle;
      record.reconcile = cycle + 2;
      if (last_reconcile + 1 > record.reconcile)
        record.reconcile = last_reconcile + 1;
      if (cmd_data[41:36] == last_xlate_set && last_reconcile + 2 > record.reconcile)
        record.reconcile = last_reconcile + 2;
      record.acknowledged = -1;
      last_reconcile = record.reconcile;
      last_xlate_set = cmd_data[41:36];
      if (manual)
        window_commands.push_back(record);
      else
        pending_queue.push_back(record);
      inflight_queue.push_back(record);
      command_sets(cmd_data, xlate_set, slice, line_set);
      xlate_set_busy[xlate_set]++;
      line_set_busy[slice][line_set]++;
      if (inflight_queue.size() > 128)
        fail("more than 128 commands outstanding");
      accepted_count++;
      last_accept_cycle = cycle;
      if (record_accepts)
        accept_cycles.push_back(cycle);
    end

    // Acknowledgment transfer
    if (ack_valid === 1'b1 && ack_ready && rst_n) begin
      if (inflight_queue.size() == 0)
        fail($sformatf("acknowledgment %08h without a command", ack_data));
      record  = inflight_queue.pop_front();
      latency = int'(cycle - record.accepted);
      if (latency > max_latency)
        max_latency = latency;
      command_sets(record.data, xlate_set, slice, line_set);
      xlate_set_busy[xlate_set]--;
      line_set_busy[slice][line_set]--;
      acknowledged_count++;
      status_count[ack_data[17:16]]++;
      ack_history.push_back(ack_data);
      if (ack_data[18])
        xlate_hit_count++;
      if (manual) begin
        window_acks.push_back(ack_data);
        foreach (window_commands[index])
          if (window_commands[index].accepted == record.accepted)
            window_commands[index].acknowledged = cycle;
      end else begin
        if (expected_queue.size() == 0)
          fail($sformatf("acknowledgment %08h before its command's ordering point", ack_data));
        expected = expected_queue.pop_front();
        if (ack_data !== expected)
          fail($sformatf("acknowledgment %08h, expected %08h, command %024h accepted at %0d",
                         ack_data, expected, record.data, record.accepted));
      end
    end

    previous_ack_valid = (ack_valid === 1'b1) && rst_n;
    previous_ack_ready = ack_ready;
    previous_ack_data  = ack_data;
    reset_fell         = 1'b0;

    if (random_on)
      random_step();

    -> tick;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  always @(negedge clk) begin
    // Commands
    if (command_queue.size() != 0 && command_queue[0].not_before <= cycle + 1) begin
      if (command_queue[0].strict && command_queue[0].not_before < cycle + 1)
        fail($sformatf("bench: command planned for edge %0d not taken", command_queue[0].not_before));
      cmd_valid <= 1'b1;
      cmd_data  <= command_queue[0].data;
    end else begin
      cmd_valid <= 1'b0;
      cmd_data  <= {random32(), random32(), random32()};
    end

    // Updates
    upd_valid             <= 1'b0;
    update_without_credit <= 1'b0;
    upd_data              <= {random32(), random32(), random32()};
    if (update_queue.size() != 0 && update_queue[0].not_before <= cycle + 1) begin
      if (update_queue[0].strict && update_queue[0].not_before < cycle + 1)
        fail($sformatf("bench: update planned for edge %0d not sent", update_queue[0].not_before));
      // An update meant to go without a credit goes only when no credit is
      // held or arriving, and takes a credit like any other otherwise
      if (update_queue[0].without_credit && credits == 0 && upd_credit !== 1'b1) begin
        upd_valid             <= 1'b1;
        upd_data              <= update_queue[0].data;
        update_without_credit <= 1'b1;
        void'(update_queue.pop_front());
      end else if (credits > 0) begin
        upd_valid <= 1'b1;
        upd_data  <= update_queue[0].data;
        credits--;
        void'(update_queue.pop_front());
      end else if (update_queue[0].strict && !update_queue[0].without_credit) begin
        fail($sformatf("bench: no credit for the update planned for edge %0d", update_queue[0].not_before));
      end
    end

    // Acknowledgment ready
    case (ack_ready_mode)
      0:       ack_ready <= 1'b1;
      1:       ack_ready <= 1'b0;
      default: ack_ready <= (random_below(100) < ack_ready_percent);
    endcase
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  typedef struct {
    bit          done;
    bit          error;
    logic [31:0] rdata;
    realtime     start_time;
    realtime     end_time;
  } ahb_result_t;

  bit ahb_previous_hresp = 1'b0;
  bit ahb_previous_hreadyout = 1'b0;
  bit ahb_reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_reset_seen = 1'b1;
    end else if (ahb_reset_seen) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("AHB control output unknown");
      if (ahb_hreadyout && ahb_hresp && !(ahb_previous_hresp && !ahb_previous_hreadyout))
        fail("AHB ERROR response without its first cycle");
    end
    ahb_previous_hresp     = ahb_hresp === 1'b1;
    ahb_previous_hreadyout = ahb_hreadyout === 1'b1;
  end

  // Slave outputs around an AHB reset
  bit ahb_reset_fell = 1'b0;
  int ahb_release_edges = 3;

  realtime ahb_fall_time = 0.0;

  always @(negedge hresetn) begin
    ahb_reset_fell = 1'b1;
    ahb_fall_time  = $realtime;
  end

  always @(posedge hresetn)
    ahb_release_edges = 0;

  always @(posedge hclk)
    if (hresetn && ahb_release_edges < 2)
      ahb_release_edges++;

  // Sampled between edges, so the answer does not depend on event order
  always @(negedge hclk) begin
    if (ahb_reset_fell && ((!hresetn && $realtime > ahb_fall_time) || ahb_release_edges < 2) &&
        (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0))
      fail($sformatf("AHB slave answers %b/%b %0d hclk edges after hresetn rose", ahb_hreadyout, ahb_hresp,
                     ahb_release_edges));
    if (ahb_reset_fell && hresetn && ahb_release_edges == 2) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("AHB slave not idle at the second hclk edge after hresetn rose");
      ahb_release_edges = 3;
    end
  end

  task automatic ahb_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output ahb_result_t result);
    result = '{default: 0};
    @(negedge hclk);
    if (!hresetn)
      return;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_idle();
        return;
      end
      if (ahb_hready === 1'b1)
        break;
    end
    result.start_time = $realtime;
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata <= write ? wdata : random32();
    forever begin
      @(posedge hclk);
      if (!hresetn)
        return;
      if (ahb_hreadyout === 1'b1)
        break;
    end
    result.done     = 1'b1;
    result.error    = ahb_hresp;
    result.rdata    = ahb_hrdata;
    result.end_time = $realtime;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(1'b1, address, data, result);
    if (!result.done || result.error)
      fail($sformatf("AHB write to %03h not served", address));
    model.write_register(address, data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(1'b0, address, '0, result);
    if (!result.done || result.error)
      fail($sformatf("AHB read of %03h not served", address));
    data = result.rdata;
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] mask = '1);
    logic [31:0] data;
    logic [31:0] expected;
    ahb_read(address, data);
    expected = model.read_register(address, probe_depth, !link_busy);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  // ERR_LOG fields other than valid are only compared while valid is set
  task automatic ahb_check_errors();
    ahb_check(REG_ERR_STATUS);
    ahb_check(REG_ERR_LOG, model.err_log[0] ? 32'hFFFF_FFFF : 32'h0000_0001);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic send_command(input logic [95:0] data, input longint not_before = 0,
                              input bit strict = 1'b0);
    command_queue.push_back(command_item_t'{data, not_before, strict});
  endtask

  task automatic send_update(input logic [79:0] data, input longint not_before = 0,
                             input bit strict = 1'b0, input bit without_credit = 1'b0);
    update_queue.push_back(update_item_t'{data, not_before, strict, without_credit});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_idle(input int limit = 6000);
    int waited;
    waited = 0;
    while (command_queue.size() != 0 || update_queue.size() != 0 || inflight_queue.size() != 0 ||
           credits != 32 || link_busy) begin
      @(tick);
      waited++;
      if (waited > limit)
        fail($sformatf("block not idle: %0d commands queued, %0d updates queued, %0d outstanding, %0d credits",
                       command_queue.size(), update_queue.size(), inflight_queue.size(), credits));
    end
    wait_cycles(3);
  endtask

  task automatic wait_ready(input int limit = 2000);
    int waited;
    waited = 0;
    while (link_busy) begin
      @(tick);
      waited++;
      if (waited > limit)
        fail("cmd_ready never rose after reset");
    end
  endtask

  // Pages and lines used by the tests
  function automatic logic [95:0] command_for(input logic [3:0] opcode, input logic [41:0] xlate_tag,
                                              input logic [5:0] xlate_set, input logic [6:0] context_id,
                                              input logic [1:0] slice, input logic [6:0] line_set);
    return make_command(opcode, 16'(random32()), context_id,
                        make_ea(xlate_tag, xlate_set, line_set, slice));
  endfunction

  function automatic logic [79:0] line_for(input logic [41:0] xlate_tag, input logic [5:0] xlate_set,
                                           input logic [6:0] context_id, input logic [1:0] slice,
                                           input logic [6:0] line_set, input logic [2:0] way,
                                           input logic [1:0] state);
    return make_line_update(slice, line_set, way, state, context_id, {xlate_tag, xlate_set});
  endfunction

  function automatic logic [95:0] as_kill(input logic [95:0] command);
    return {command[95:4], OPCODE_TKILL};
  endfunction

  // A command in a set that no test installs, so the next command is not held
  task automatic send_spacer();
    send_command(command_for(OPCODE_CPUSH, 42'h3FF_FFFF_FFFF, 6'd63, 7'd127, 2'd0, 7'd127));
  endtask

  task automatic clear_line_set(input logic [1:0] slice, input logic [6:0] line_set);
    for (int way = 0; way < 8; way++)
      send_update(make_line_update(slice, line_set, 3'(way), STATE_I, '0, '0));
  endtask

  // One push to every line that the model holds in a range of line sets
  task automatic probe_installed_lines(input logic [1:0] slice, input logic [6:0] first_set,
                                       input logic [6:0] last_set);
    decode_t decoded;
    for (int line_set = int'(first_set); line_set <= int'(last_set); line_set++)
      for (int way = 0; way < 8; way++) begin
        decoded = secded_decode(model.line[slice][line_set][way]);
        if (decoded.data[49:48] != STATE_I)
          send_command(make_command(OPCODE_CPUSH, 16'(random32()), decoded.data[56:50],
                                    {decoded.data[47:0], 7'(line_set), slice, 7'd0}));
      end
  endtask

  // ==========================================================================
  // Reset and start
  // ==========================================================================

  task automatic start_block();
    logic [31:0] id;
    ack_ready_mode = 0;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    wait_cycles(8);
    #(0.3);
    hresetn = 1'b1;
    wait_cycles(2);
    #(0.2 + random_below(900) * 0.001);
    rst_n = 1'b1;
    wait_ready();
    ahb_read(REG_ID, id);
    probe_depth = int'(id[7:0]);

    // The revision is left to the tests that compare ID with the model
    if (id[31:16] != ID_MAGIC || probe_depth < 8 || probe_depth > 24)
      fail($sformatf("ID reads %08h", id));
    if (ready_cycle - release_cycle < 128 + probe_depth)
      fail($sformatf("cmd_ready rose %0d cycles after reset release", ready_cycle - release_cycle));
    wait_idle();
    ahb_check(REG_STATUS);
  endtask

  task automatic finish_pass();
    wait_idle();
    if (expected_queue.size() != 0 || pending_queue.size() != 0)
      fail("bench: predictions left over");
    $display("commands %0d, acknowledgments %0d (%0d miss, %0d hit, %0d reject, %0d error, %0d translation hits)",
             accepted_count, acknowledged_count, status_count[0], status_count[1], status_count[2],
             status_count[3], xlate_hit_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Ordering windows
  // ==========================================================================

  // Inside a window each update may fall on either side of any command that
  // was in flight when it arrived. The window passes when some placement,
  // the same for both copies, gives every observed acknowledgment.
  task automatic window_begin();
    wait_idle();
    window_start = model.clone();
    window_commands.delete();
    window_updates.delete();
    window_acks.delete();
    manual = 1'b1;
  endtask

  int window_low [$];
  int window_high [$];
  int window_place [$];
  int window_candidates = 0;
  bit window_found = 1'b0;
  snoop_model window_match;

  function automatic bit window_replay();
    snoop_model trial;
    int         next_update;
    trial       = window_start.clone();
    next_update = 0;
    foreach (window_commands[index]) begin
      while (next_update < window_updates.size() && window_place[next_update] == index) begin
        trial.update(window_updates[next_update].data);
        next_update++;
      end
      if (trial.command(window_commands[index].data) !== window_acks[index])
        return 1'b0;
    end
    while (next_update < window_updates.size()) begin
      trial.update(window_updates[next_update].data);
      next_update++;
    end
    window_match = trial;
    return 1'b1;
  endfunction

  // Placements are counted like an odometer, skipping those out of order
  function automatic void window_search();
    int  last;
    bit  ordered;
    int  digit;
    last = window_updates.size() - 1;
    foreach (window_place[index])
      window_place[index] = window_low[index];
    forever begin
      ordered = 1'b1;
      for (int index = 1; index <= last; index++)
        if (window_place[index] < window_place[index - 1])
          ordered = 1'b0;
      if (ordered) begin
        window_candidates++;
        if (window_replay()) begin
          window_found = 1'b1;
          return;
        end
      end
      if (window_candidates > 20000)
        return;
      digit = last;
      while (digit >= 0 && window_place[digit] == window_high[digit]) begin
        window_place[digit] = window_low[digit];
        digit--;
      end
      if (digit < 0)
        return;
      window_place[digit]++;
    end
  endfunction

  task automatic window_end(input string label);
    int low;
    int high;
    wait_idle();
    manual = 1'b0;
    if (window_acks.size() != window_commands.size())
      fail($sformatf("%s: %0d acknowledgments for %0d commands", label, window_acks.size(),
                     window_commands.size()));
    window_low.delete();
    window_high.delete();
    window_place.delete();
    foreach (window_updates[update_index]) begin
      low  = 0;
      high = 0;
      foreach (window_commands[index]) begin
        if (window_commands[index].acknowledged < window_updates[update_index].edge_number)
          low = index + 1;
        if (window_commands[index].accepted < window_updates[update_index].edge_number)
          high = index + 1;
      end
      window_low.push_back(low);
      window_high.push_back(high);
      window_place.push_back(low);
    end
    window_candidates = 0;
    window_found      = 1'b0;
    window_search();
    if (!window_found) begin
      foreach (window_commands[index])
        $display("  command %024h accepted %0d acknowledged %0d ack %08h", window_commands[index].data,
                 window_commands[index].accepted, window_commands[index].acknowledged, window_acks[index]);
      foreach (window_updates[index])
        $display("  update %020h at %0d, before command %0d to %0d", window_updates[index].data,
                 window_updates[index].edge_number, window_low[index], window_high[index]);
      fail($sformatf("%s: no single ordering point explains the acknowledgments (%0d placements tried)",
                     label, window_candidates));
    end
    model.copy_from(window_match);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  // Random pages: 24 pages over 8 translation sets, lines in line sets 0 to 7
  function automatic logic [41:0] pool_tag(input int page);
    return 42'h0_3A00 + 42'(page);
  endfunction

  function automatic logic [5:0] pool_set(input int page);
    return 6'((page % 8) * 5 + 2);
  endfunction

  function automatic logic [6:0] pool_context(input int page);
    return 7'(page % 3);
  endfunction

  function automatic bit update_target_busy(input logic [79:0] data);
    if (!data[0])
      return xlate_set_busy[data[6:1]] != 0;
    return line_set_busy[data[2:1]][data[9:3]] != 0;
  endfunction

  function automatic bit command_target_queued(input logic [95:0] data);
    foreach (update_queue[index]) begin
      if (!update_queue[index].data[0] && update_queue[index].data[6:1] == data[41:36])
        return 1'b1;
      if (update_queue[index].data[0] && update_queue[index].data[2:1] == data[28:27] &&
          update_queue[index].data[9:3] == data[35:29])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Recent line updates, so that about half of the commands hit
  logic [79:0] recent_lines [$];

  function automatic logic [95:0] random_command();
    int          page;
    logic [79:0] recent;
    logic [3:0]  opcode;
    logic [6:0]  context_id;
    logic [11:0] reserved;
    int          choice;
    page       = random_below(24);
    choice     = random_below(100);
    opcode     = (choice < 35) ? OPCODE_TKILL : OPCODE_CPUSH;
    context_id = (random_below(10) == 0) ? 7'(random_below(4)) : pool_context(page);
    reserved   = '0;
    if (random_below(100) < random_reject_percent) begin
      if (random32() & 1)
        opcode = 4'(random_below(16));
      else
        reserved = 12'(1 << random_below(12));
    end
    if (recent_lines.size() != 0 && random_below(2) == 0) begin
      recent = recent_lines[random_below(recent_lines.size())];
      return make_command(opcode, 16'(random32()), (random_below(10) == 0) ? 7'(random_below(4)) : recent[21:15],
                          {recent[69:22], recent[9:3], recent[2:1], 7'd0}) | {reserved, 84'd0};
    end
    return make_command(opcode, 16'(random32()), context_id,
                        make_ea(pool_tag(page), pool_set(page), 7'(random_below(8)), 2'(random_below(4))));
  endfunction

  function automatic logic [79:0] random_update();
    int          page;
    logic [5:0]  set;
    logic [47:0] tag;
    logic [1:0]  slice;
    logic [6:0]  line_set;
    int          way;
    decode_t     decoded;
    page = random_below(24);
    set  = pool_set(page);
    if (random32() & 1) begin
      way = -1;
      for (int index = 0; index < 2; index++)
        if (model.xlate[index][set][0] && model.xlate[index][set][49:8] == pool_tag(page))
          way = index;
      if (way < 0)
        return make_xlate_update(set, 1'(random_below(2)), 1'b1, pool_context(page), pool_tag(page));
      return make_xlate_update(set, 1'(way), random_below(10) < 7, pool_context(page), pool_tag(page));
    end
    slice    = 2'(random_below(4));
    line_set = 7'(random_below(8));
    tag      = {pool_tag(page), set};
    way      = -1;
    for (int index = 0; index < 8; index++) begin
      decoded = secded_decode(model.line[slice][line_set][index]);
      if (decoded.data[49:48] != STATE_I && decoded.data[47:0] == tag)
        way = index;
    end
    if (way < 0)
      way = random_below(8);
    recent_lines.push_back(make_line_update(slice, line_set, 3'(way), STATE_E, pool_context(page), tag));
    if (recent_lines.size() > 32)
      void'(recent_lines.pop_front());
    return make_line_update(slice, line_set, 3'(way), 2'(random_below(4)), pool_context(page), tag);
  endfunction

  // Called by the monitor after each edge; it plans the next edge
  function automatic void random_step();
    logic [95:0] command;
    logic [79:0] update;
    if (command_queue.size() == 0 && random_below(100) < random_command_percent) begin
      command = random_command();
      if (!command_target_queued(command)) begin
        command_queue.push_back(command_item_t'{command, cycle + 1, 1'b0});
        random_commands++;
      end
    end
    if (update_queue.size() == 0 && credits > 0 && random_below(100) < random_update_percent) begin
      update = random_update();
      if (!update_target_busy(update))
        update_queue.push_back(update_item_t'{update, cycle + 1, 1'b0, 1'b0});
    end
  endfunction

  // Register traffic beside the link traffic
  bit ahb_traffic_on = 1'b0;

  task automatic ahb_random_traffic();
    logic [31:0] value;
    while (ahb_traffic_on) begin
      case (random_below(5))
        0: begin
          value = random32();
          ahb_write(REG_SCRATCH, value);
        end
        1: ahb_check(REG_SCRATCH);
        2: ahb_check(REG_ID);
        3: ahb_check(REG_STATUS);
        default: ahb_check(12'h040 + 12'(random_below(16) * 4));
      endcase
      repeat (random_below(4)) @(posedge hclk);
    end
  endtask

  // ==========================================================================
  // Workloads
  // ==========================================================================

  // Spread stream: page of translation set k is installed in way k % 2 for
  // even k, and line i % 128 of the stream is installed before the start.
  function automatic logic [95:0] spread_command(input int index);
    logic [5:0] set;
    set = 6'(index % 64);
    return command_for((index % 3 == 0) ? OPCODE_TKILL : OPCODE_CPUSH, 42'h1000 + 42'(set), set,
                       7'(set % 8), 2'(index % 4), 7'((index >> 2) % 32));
  endfunction

  task automatic test_spread();
    logic [95:0] command;
    for (int set = 0; set < 64; set += 2)
      send_update(make_xlate_update(6'(set), 1'(set / 2 % 2), 1'b1, 7'(set % 8), 42'h1000 + 42'(set)));
    for (int index = 0; index < 128; index++) begin
      command = spread_command(index);
      send_update(make_line_update(command[28:27], command[35:29], 3'((index >> 2) % 8),
                                   2'(1 + index % 3), command[26:20], command[83:36]));
    end
    send_spacer();
    wait_idle();
    record_accepts = 1'b1;
    accept_cycles.delete();
    for (int index = 0; index < 1100; index++)
      send_command(spread_command(index));
    wait_idle();
    record_accepts = 1'b0;
    if (accept_cycles.size() < 1001)
      fail("bench: too few acceptances recorded");
    $display("FIGURE spread_cycles_per_kcmd %0d", accept_cycles[1000] - accept_cycles[0]);
    if (accept_cycles[1000] - accept_cycles[0] > 1000)
      fail($sformatf("spread stream took %0d cycles for 1000 commands", accept_cycles[1000] - accept_cycles[0]));
    finish_pass();
  endtask

  // Shared stream: every command in translation set 5. The second half
  // names the line of page 0x2000 in slice 2, line set 3.
  task automatic test_shared();
    longint line_cycles;
    for (int page = 0; page < 2; page++)
      send_update(make_xlate_update(6'd5, 1'(page), 1'b1, 7'd1, 42'h2000 + 42'(page)));
    for (int index = 0; index < 16; index++)
      send_update(line_for(42'h2000 + 42'(index), 6'd5, 7'd1, 2'(index % 4), 7'(index), 3'(index % 8), STATE_M));
    for (int way = 0; way < 8; way++)
      send_update(line_for(42'h2000 + 42'(way), 6'd5, 7'd1, 2'd2, 7'd3, 3'(way), STATE_M));
    wait_idle();
    record_accepts = 1'b1;
    accept_cycles.delete();
    for (int index = 0; index < 500; index++)
      send_command(command_for((index % 4 == 0) ? OPCODE_TKILL : OPCODE_CPUSH, 42'h2000 + 42'(index % 16),
                               6'd5, 7'd1, 2'(index % 4), 7'(index % 16)));
    // One line, then the eight lines of one line set with write-backs
    for (int index = 0; index < 400; index++)
      send_command(command_for((index == 399) ? OPCODE_TKILL : OPCODE_CPUSH, 42'h2000, 6'd5, 7'd1, 2'd2, 7'd3));
    for (int index = 0; index < 101; index++)
      send_command(command_for((index / 8 % 2 == 1) ? OPCODE_TKILL : OPCODE_CPUSH, 42'h2000 + 42'(index % 8),
                               6'd5, 7'd1, 2'd2, 7'd3));
    wait_idle();
    record_accepts = 1'b0;
    line_cycles = accept_cycles[1000] - accept_cycles[500];
    $display("FIGURE shared_cycles_per_kcmd %0d", accept_cycles[1000] - accept_cycles[0]);
    $display("FIGURE shared_line_cycles_per_kcmd %0d", line_cycles * 2);
    if (accept_cycles[1000] - accept_cycles[0] > 2000)
      fail($sformatf("shared stream took %0d cycles for 1000 commands", accept_cycles[1000] - accept_cycles[0]));
    if (line_cycles > 1000)
      fail($sformatf("one-line stream took %0d cycles for 500 commands", line_cycles));
    finish_pass();
  endtask

  // Isolated commands: each slice, each opcode, hit and miss, both slot phases
  task automatic test_latency();
    int          case_index;
    logic [5:0]  set;
    logic [41:0] tag;
    logic [95:0] command;
    int          worst;
    case_index = 0;
    worst      = 0;
    for (int slice = 0; slice < 4; slice++)
      for (int opcode = 1; opcode <= 2; opcode++)
        for (int hit = 0; hit < 2; hit++)
          for (int phase = 0; phase < 2; phase++) begin
            set = 6'(case_index % 60);
            tag = 42'h4400 + 42'(case_index);
            if (hit) begin
              send_update(make_xlate_update(set, 1'(phase), 1'b1, 7'd2, tag));
              send_update(line_for(tag, set, 7'd2, 2'(slice), 7'(40 + case_index), 3'(case_index % 8), STATE_E));
            end
            wait_idle();
            wait_cycles(phase);
            max_latency = 0;
            command = command_for(4'(opcode), tag, set, 7'd2, 2'(slice), 7'(40 + case_index));
            send_command(command);
            wait_idle();
            $display("latency slice %0d opcode %0d hit %0d phase %0d: %0d cycles", slice, opcode, hit, phase,
                     max_latency);
            if (max_latency > worst)
              worst = max_latency;
            if (max_latency < 14 || max_latency > 15)
              fail($sformatf("isolated command acknowledged after %0d cycles", max_latency));
            case_index++;
          end
    $display("FIGURE ack_latency_cycles %0d", worst);
    if (worst > 18)
      fail("latency above 18 cycles");
    finish_pass();
  endtask

  // ==========================================================================
  // Collisions
  // ==========================================================================

  logic [79:0] case_setup [$];
  logic [79:0] case_updates [$];
  int          case_offsets [$];
  logic [95:0] case_followups [$];

  // Command at edge base, update j at edge base + case_offsets[j] (ascending)
  task automatic collide_exact(input logic [95:0] command);
    longint base;
    foreach (case_setup[index])
      send_update(case_setup[index]);
    wait_idle();
    send_spacer();
    wait_idle();
    base = cycle + 8;
    send_command(command, base, 1'b1);
    foreach (case_updates[index])
      send_update(case_updates[index], base + case_offsets[index], 1'b1);
    wait_idle();
    foreach (case_followups[index])
      send_command(case_followups[index]);
    wait_idle();
  endtask

  task automatic collide_sweep();
    localparam logic [5:0]  SET   = 6'd12;
    localparam logic [1:0]  SLICE = 2'd1;
    localparam logic [6:0]  LSET  = 7'd17;
    localparam logic [6:0]  CTX   = 7'd3;
    localparam logic [41:0] PAGE  = 42'h0A1;
    localparam logic [41:0] PAGE2 = 42'h0A2;
    localparam logic [41:0] PAGE3 = 42'h0A3;
    logic [95:0] kill;
    logic [95:0] push;
    logic [95:0] push2;
    logic [95:0] push3;
    kill  = command_for(OPCODE_TKILL, PAGE, SET, CTX, SLICE, LSET);
    push  = command_for(OPCODE_CPUSH, PAGE, SET, CTX, SLICE, LSET);
    push2 = command_for(OPCODE_CPUSH, PAGE2, SET, CTX, SLICE, LSET);
    push3 = command_for(OPCODE_CPUSH, PAGE3, SET, CTX, SLICE, LSET);
    for (int kind = 0; kind < 10; kind++)
      for (int offset = -3; offset <= 15; offset++) begin
        case_setup.delete();
        case_updates.delete();
        case_offsets.delete();
        case_followups = '{push, push2, push3};
        for (int way = 0; way < 8; way++)
          case_setup.push_back(make_line_update(SLICE, LSET, 3'(way), STATE_I, '0, '0));
        case_setup.push_back(make_xlate_update(SET, 1'b0, 1'b0, '0, '0));
        case_setup.push_back(make_xlate_update(SET, 1'b1, 1'b0, '0, '0));
        case (kind)
          // Update replaces the entry the kill hits (R1)
          0: begin
            case_setup.push_back(make_xlate_update(SET, 1'b0, 1'b1, CTX, PAGE));
            case_updates.push_back(make_xlate_update(SET, 1'b0, 1'b1, CTX, PAGE2));
            case_offsets.push_back(offset);
            collide_exact(kill);
          end
          // Update installs the page the kill names (case a)
          1: begin
            case_setup.push_back(make_xlate_update(SET, 1'b1, 1'b1, CTX, PAGE3));
            case_updates.push_back(make_xlate_update(SET, 1'b0, 1'b1, CTX, PAGE));
            case_offsets.push_back(offset);
            collide_exact(kill);
          end
          // Update invalidates the page the kill names
          2: begin
            case_setup.push_back(make_xlate_update(SET, 1'b0, 1'b1, CTX, PAGE));
            case_updates.push_back(make_xlate_update(SET, 1'b0, 1'b0, CTX, PAGE));
            case_offsets.push_back(offset);
            collide_exact(kill);
          end
          // Update to the other way of the set
          3: begin
            case_setup.push_back(make_xlate_update(SET, 1'b0, 1'b1, CTX, PAGE3));
            case_setup.push_back(make_xlate_update(SET, 1'b1, 1'b1, CTX, PAGE));
            case_updates.push_back(make_xlate_update(SET, 1'b0, 1'b1, CTX, PAGE2));
            case_offsets.push_back(offset);
            collide_exact(kill);
          end
          // Push against an install
          4: begin
            case_updates.push_back(make_xlate_update(SET, 1'b1, 1'b1, CTX, PAGE));
            case_offsets.push_back(offset);
            collide_exact(push);
          end
          // Line eviction against a kill that hits the line
          5: begin
            case_setup.push_back(line_for(PAGE, SET, CTX, SLICE, LSET, 3'd3, STATE_M));
            case_updates.push_back(line_for(PAGE, SET, CTX, SLICE, LSET, 3'd3, STATE_I));
            case_offsets.push_back(offset);
            collide_exact(kill);
          end
          // Line install against a push
          6: begin
            case_updates.push_back(line_for(PAGE, SET, CTX, SLICE, LSET, 3'd6, STATE_E));
            case_offsets.push_back(offset);
            collide_exact(push);
          end
          // Line state change against a push that hits
          7: begin
            case_setup.push_back(line_for(PAGE, SET, CTX, SLICE, LSET, 3'd2, STATE_S));
            case_updates.push_back(line_for(PAGE, SET, CTX, SLICE, LSET, 3'd2, STATE_M));
            case_offsets.push_back(offset);
            collide_exact(push);
          end
          // Translation then line of one page against a kill
          8: begin
            case_updates.push_back(make_xlate_update(SET, 1'b0, 1'b1, CTX, PAGE));
            case_updates.push_back(line_for(PAGE, SET, CTX, SLICE, LSET, 3'd4, STATE_E));
            case_offsets = '{offset, offset + 1};
            collide_exact(kill);
          end
          // Line then translation of one page against a kill
          default: begin
            case_setup.push_back(make_xlate_update(SET, 1'b1, 1'b1, CTX, PAGE));
            case_setup.push_back(line_for(PAGE, SET, CTX, SLICE, LSET, 3'd5, STATE_M));
            case_updates.push_back(line_for(PAGE2, SET, CTX, SLICE, LSET, 3'd5, STATE_E));
            case_updates.push_back(make_xlate_update(SET, 1'b1, 1'b0, CTX, PAGE));
            case_offsets = '{offset, offset + 1};
            collide_exact(kill);
          end
        endcase
      end
  endtask

  // A kill hits through a pending update while write-backs hold the way-0
  // write port (R2), at every arrival of the update
  task automatic collide_port_busy();
    localparam logic [5:0]  SET  = 6'd20;
    localparam logic [41:0] PAGE = 42'h0B0;
    longint base;
    for (int offset = -2; offset <= 12; offset++) begin
      for (int index = 1; index <= 8; index++)
        send_update(make_xlate_update(SET + 6'(index), 1'b0, 1'b1, 7'd4, PAGE + 42'(index)));
      send_update(make_xlate_update(SET, 1'b0, 1'b0, '0, '0));
      send_update(make_xlate_update(SET, 1'b1, 1'b0, '0, '0));
      wait_idle();
      send_spacer();
      wait_idle();
      base = cycle + 8;
      for (int index = 1; index <= 8; index++)
        send_command(command_for(OPCODE_TKILL, PAGE + 42'(index), SET + 6'(index), 7'd4, 2'(index % 4), 7'd50),
                     base + index - 1, 1'b1);
      send_command(command_for(OPCODE_TKILL, PAGE, SET, 7'd4, 2'd0, 7'd51), base + 8, 1'b1);
      send_update(make_xlate_update(SET, 1'b0, 1'b1, 7'd4, PAGE), base + offset, 1'b1);
      wait_idle();
      send_command(command_for(OPCODE_CPUSH, PAGE, SET, 7'd4, 2'd0, 7'd51));
      wait_idle();
    end
  endtask

  // Pending updates to both ways and to a line of the same page (R3)
  task automatic collide_both_ways();
    localparam logic [5:0]  SET   = 6'd33;
    localparam logic [41:0] PAGE  = 42'h0C0;
    localparam logic [41:0] OTHER = 42'h0C1;
    localparam logic [41:0] OLD   = 42'h0C2;
    longint base;
    logic   way;
    for (int variant = 0; variant < 4; variant++)
      for (int offset = -5; offset <= 1; offset++) begin
        way = variant[0];
        clear_line_set(2'd3, 7'd60);
        send_update(make_xlate_update(SET, 1'b0, 1'b1, 7'd5, OLD));
        send_update(make_xlate_update(SET, 1'b1, 1'b0, '0, '0));
        for (int index = 0; index < 8; index++)
          send_update(make_xlate_update(6'(40 + index), 1'(index % 2), 1'b1, 7'd5, 42'h0D0 + 42'(index)));
        wait_idle();
        send_spacer();
        wait_idle();
        base = cycle + 14;
        // Write-backs on both ways ahead of the kill
        if (variant >= 2)
          for (int index = 0; index < 8; index++)
            send_command(command_for(OPCODE_TKILL, 42'h0D0 + 42'(index), 6'(40 + index), 7'd5, 2'(index % 4),
                                     7'd61), base - 8 + index, 1'b1);
        send_command(command_for(OPCODE_TKILL, PAGE, SET, 7'd5, 2'd3, 7'd60), base, 1'b1);
        send_update(make_xlate_update(SET, way, 1'b1, 7'd5, PAGE), base + offset, 1'b1);
        send_update(make_xlate_update(SET, !way, 1'b1, 7'd5, OTHER), base + offset + 1, 1'b1);
        send_update(line_for(PAGE, SET, 7'd5, 2'd3, 7'd60, 3'd5, STATE_M), base + offset + 2, 1'b1);
        wait_idle();
        send_command(command_for(OPCODE_CPUSH, PAGE, SET, 7'd5, 2'd3, 7'd60));
        send_command(command_for(OPCODE_CPUSH, OTHER, SET, 7'd5, 2'd3, 7'd60));
        send_command(command_for(OPCODE_CPUSH, OLD, SET, 7'd5, 2'd3, 7'd60));
        wait_idle();
      end
  endtask

  // A kill stalled before its ordering point by a full probe queue, then a
  // translation and a line of its page (case b)
  task automatic collide_stalled();
    localparam logic [5:0]  SET  = 6'd44;
    localparam logic [41:0] PAGE = 42'h0E0;
    longint accepted;
    longint target;
    for (int variant = 0; variant < 12; variant++) begin
      clear_line_set(2'd2, 7'd70);
      send_update(make_xlate_update(SET, 1'b0, variant % 2 == 0, 7'd6, PAGE));
      send_update(make_xlate_update(SET, 1'b1, 1'b0, '0, '0));
      send_update(line_for(PAGE, SET, 7'd6, 2'd2, 7'd70, 3'd2, STATE_M));
      window_begin();
      for (int index = 0; index < 40; index++)
        send_command(command_for(OPCODE_CPUSH, 42'h0E80 + 42'(index), 6'(index == SET ? 63 : index), 7'd6, 2'd2,
                                 7'(index % 64)));
      send_command(command_for(OPCODE_TKILL, PAGE, SET, 7'd6, 2'd2, 7'd70));
      target = accepted_count + 41;
      while (accepted_count < target)
        @(tick);
      accepted = last_accept_cycle;
      send_update(make_xlate_update(SET, 1'b0, variant % 2 == 1, 7'd6, PAGE), accepted + 1 + variant, 1'b1);
      send_update(line_for(PAGE, SET, 7'd6, 2'd2, 7'd70, 3'd2, (variant % 3 == 0) ? STATE_I : STATE_E),
                  accepted + 2 + variant + variant % 3, 1'b1);
      while (update_queue.size() != 0)
        @(tick);
      wait_cycles(1);
      send_command(command_for(OPCODE_CPUSH, PAGE, SET, 7'd6, 2'd2, 7'd70));
      send_command(command_for(OPCODE_TKILL, PAGE, SET, 7'd6, 2'd2, 7'd70));
      window_end($sformatf("stalled kill, variant %0d", variant));
    end

    // Same case with the kill held by the same-set rule
    for (int variant = 0; variant < 6; variant++) begin
      clear_line_set(2'd2, 7'd71);
      send_update(make_xlate_update(SET, 1'b0, 1'b1, 7'd6, PAGE));
      send_update(line_for(PAGE, SET, 7'd6, 2'd2, 7'd71, 3'd1, STATE_E));
      window_begin();
      send_command(command_for(OPCODE_CPUSH, 42'h0EF0, SET, 7'd6, 2'd1, 7'd71));
      send_command(command_for(OPCODE_TKILL, PAGE, SET, 7'd6, 2'd2, 7'd71));
      target = accepted_count + 2;
      while (accepted_count < target)
        @(tick);
      accepted = last_accept_cycle;
      send_update(make_xlate_update(SET, 1'b0, 1'b1, 7'd6, PAGE + 1), accepted + 1 + variant / 2, 1'b1);
      send_update(line_for(PAGE, SET, 7'd6, 2'd2, 7'd71, 3'd1, STATE_M), accepted + 2 + variant, 1'b1);
      while (update_queue.size() != 0)
        @(tick);
      wait_cycles(1);
      send_command(command_for(OPCODE_CPUSH, PAGE, SET, 7'd6, 2'd2, 7'd71));
      send_command(command_for(OPCODE_CPUSH, PAGE + 1, SET, 7'd6, 2'd2, 7'd71));
      window_end($sformatf("held kill, variant %0d", variant));
    end
  endtask

  // Probes A, B, C to one line set of slice 1 at every spacing, with other
  // slices filling the gaps round-robin (case c, R4 forwarding)
  task automatic collide_forwarding();
    logic [95:0] probes [$];
    logic [95:0] line_x;
    logic [95:0] line_y;
    logic [95:0] line_z;
    int          filler;
    filler = 0;
    for (int sequence_index = 0; sequence_index < 3; sequence_index++)
      for (int spacing = 1; spacing <= 6; spacing++) begin
        clear_line_set(2'd1, 7'd9);
        send_update(line_for(42'h0F1, 6'd7, 7'd2, 2'd1, 7'd9, 3'd2, STATE_M));
        send_update(line_for(42'h0F2, 6'd8, 7'd2, 2'd1, 7'd9, 3'd5, STATE_E));
        send_update(line_for(42'h0F3, 6'd9, 7'd2, 2'd1, 7'd9, 3'd7, STATE_S));
        wait_idle();
        line_x = command_for(OPCODE_CPUSH, 42'h0F1, 6'd7, 7'd2, 2'd1, 7'd9);
        line_y = command_for(OPCODE_CPUSH, 42'h0F2, 6'd8, 7'd2, 2'd1, 7'd9);
        line_z = command_for(OPCODE_CPUSH, 42'h0F3, 6'd9, 7'd2, 2'd1, 7'd9);
        case (sequence_index)
          0: probes = '{line_x, as_kill(line_y), line_x, line_y, as_kill(line_z), line_z, as_kill(line_x), line_x};
          1: probes = '{line_x, line_x, as_kill(line_x), line_x, line_y, line_y, as_kill(line_y), line_y};
          default: probes = '{as_kill(line_z), line_y, as_kill(line_x), line_z, as_kill(line_y), line_x, line_y};
        endcase
        foreach (probes[index]) begin
          send_command(probes[index]);
          for (int gap = 1; gap < spacing; gap++) begin
            send_command(command_for(OPCODE_CPUSH, 42'h0FF0 + 42'(filler), 6'(10 + filler % 40), 7'd2,
                                     2'((gap == 1) ? 0 : (gap == 2) ? 2 : 3), 7'(filler % 64)));
            filler++;
          end
        end
        wait_idle();
      end
  endtask

  // Directed cases from the protocol models, at exact edges in an idle block
  task automatic collide_model_cases();
    localparam logic [5:0]  SET   = 6'd50;
    localparam logic [41:0] PAGE  = 42'h0C80;
    localparam logic [41:0] OTHER = 42'h0C81;
    longint base;

    // Kill with an older update still pending, behind a held kill
    for (int shift = 0; shift < 3; shift++) begin
      clear_line_set(2'd0, 7'd80);
      send_update(make_xlate_update(SET, 1'b0, 1'b1, 7'd7, OTHER));
      send_update(make_xlate_update(SET, 1'b1, 1'b0, '0, '0));
      wait_idle();
      send_spacer();
      wait_idle();
      base = cycle + 8;
      send_command(command_for(OPCODE_TKILL, OTHER, SET, 7'd7, 2'd1, 7'd80), base, 1'b1);
      send_command(command_for(OPCODE_TKILL, PAGE, SET, 7'd7, 2'd0, 7'd80), base + 1, 1'b1);
      send_update(make_xlate_update(SET, 1'b0, 1'b0, 7'd7, OTHER), base + 1 + shift, 1'b1);
      send_update(make_xlate_update(SET, 1'b0, 1'b1, 7'd7, PAGE), base + 2 + shift, 1'b1);
      wait_idle();
      send_command(command_for(OPCODE_CPUSH, PAGE, SET, 7'd7, 2'd0, 7'd80));
      send_command(command_for(OPCODE_CPUSH, OTHER, SET, 7'd7, 2'd1, 7'd80));
      wait_idle();
    end

    // Updates of one page while a kill is held by the same-set rule
    for (int line_edge = 2; line_edge <= 5; line_edge++) begin
      clear_line_set(2'd2, 7'd81);
      send_update(make_xlate_update(SET, 1'b0, 1'b0, '0, '0));
      send_update(make_xlate_update(SET, 1'b1, 1'b0, '0, '0));
      wait_idle();
      send_spacer();
      wait_idle();
      base = cycle + 8;
      send_command(command_for(OPCODE_CPUSH, OTHER, SET, 7'd7, 2'd3, 7'd81), base, 1'b1);
      send_command(command_for(OPCODE_TKILL, PAGE, SET, 7'd7, 2'd2, 7'd81), base + 1, 1'b1);
      send_update(make_xlate_update(SET, 1'b0, 1'b1, 7'd7, PAGE), base + line_edge - 1, 1'b1);
      send_update(line_for(PAGE, SET, 7'd7, 2'd2, 7'd81, 3'd0, STATE_M), base + line_edge, 1'b1);
      wait_idle();
      send_command(command_for(OPCODE_CPUSH, PAGE, SET, 7'd7, 2'd2, 7'd81));
      wait_idle();
    end

    // Two kills of one line four cycles apart, then three probes two apart
    for (int spacing = 2; spacing <= 4; spacing += 2) begin
      clear_line_set(2'd1, 7'd82);
      send_update(line_for(PAGE, SET, 7'd7, 2'd1, 7'd82, 3'd0, STATE_M));
      wait_idle();
      send_spacer();
      wait_idle();
      base = cycle + 8;
      if (spacing == 4) begin
        send_command(command_for(OPCODE_TKILL, PAGE, SET, 7'd7, 2'd1, 7'd82), base, 1'b1);
        send_command(command_for(OPCODE_TKILL, PAGE, SET, 7'd7, 2'd1, 7'd82), base + 4, 1'b1);
      end else begin
        send_command(command_for(OPCODE_CPUSH, PAGE, SET, 7'd7, 2'd1, 7'd82), base, 1'b1);
        send_command(command_for(OPCODE_CPUSH, PAGE, SET, 7'd7, 2'd1, 7'd82), base + 2, 1'b1);
        send_command(command_for(OPCODE_TKILL, PAGE, SET, 7'd7, 2'd1, 7'd82), base + 4, 1'b1);
        for (int index = 3; index < 12; index++)
          send_command(command_for(OPCODE_CPUSH, PAGE, SET, 7'd7, 2'd1, 7'd82), base + 2 * index, 1'b1);
      end
      wait_idle();
    end
  endtask

  // Every entry of the pending table holds a translation update while a
  // way's write port is busy. Kills in sets 0 to 63 hit that way on 64
  // consecutive edges. The pages of sets 32 to 63 arrive as updates 32
  // edges ahead of their kills, so all 32 entries fill and each kill hits
  // through the table.
  task automatic collide_every_entry();
    localparam logic [41:0] PAGE = 42'h0D00;
    longint base;
    logic   way;
    for (int round = 0; round < 2; round++) begin
      way = 1'(round);
      for (int set = 0; set < 64; set++) begin
        send_update(make_xlate_update(6'(set), !way, 1'b0, '0, '0));
        send_update(make_xlate_update(6'(set), way, set < 32, 7'd8, PAGE + 42'(set)));
      end
      wait_idle();
      send_spacer();
      wait_idle();
      base = cycle + 8;
      for (int set = 0; set < 64; set++)
        send_command(command_for(OPCODE_TKILL, PAGE + 42'(set), 6'(set), 7'd8, 2'(set + round), 7'(90 + set / 4)),
                     base + set, 1'b1);
      for (int set = 32; set < 64; set++)
        send_update(make_xlate_update(6'(set), way, 1'b1, 7'd8, PAGE + 42'(set)), base + set - 30, 1'b1);
      wait_idle();
      for (int set = 30; set < 34; set++)
        send_command(command_for(OPCODE_CPUSH, PAGE + 42'(set), 6'(set), 7'd8, 2'd0, 7'd90));
      wait_idle();
    end
  endtask

  task automatic test_collide();
    collide_every_entry();
    collide_sweep();
    collide_port_busy();
    collide_both_ways();
    collide_stalled();
    collide_forwarding();
    collide_model_cases();
    finish_pass();
  endtask

  // ==========================================================================
  // Error correction
  // ==========================================================================

  task automatic install_with_error(input logic [1:0] mode, input logic [79:0] update);
    wait_idle();
    ahb_write(REG_ECC_INJECT, {30'd0, mode});
    ahb_check(REG_ECC_INJECT);
    send_update(update);
    wait_idle();
    ahb_check(REG_ECC_INJECT);
  endtask

  task automatic probe_and_check(input logic [95:0] command);
    send_command(command);
    wait_idle();
    wait_cycles(4);
    ahb_check_errors();
  endtask

  // Word bit that holds a codeword position
  function automatic int codeword_bit(input int position);
    if (position == 0)
      return 63;
    if ((position & (position - 1)) == 0)
      return 57 + $clog2(position);
    return data_index(position);
  endfunction

  // Inverts one bit of each listed stored word through the macro models
  task automatic inject_faults(input logic [1:0] slice, input logic [6:0] line_set, input int positions [8]);
    logic [63:0] flip;
    wait_idle();
    foreach (positions[way]) begin
      flip = 64'd1 << codeword_bit(positions[way]);
      fakeram7_fault_pkg::fault_address[way] = line_set;
      fakeram7_fault_pkg::fault_match[way]   = model.line[slice][line_set][way];
      fakeram7_fault_pkg::fault_flip[way]    = flip;
      fakeram7_fault_pkg::fault_applied[way] = 0;
      model.line[slice][line_set][way] ^= flip;
    end
    fakeram7_fault_pkg::fault_count = 8;
    wait_cycles(3);
    fakeram7_fault_pkg::fault_count = 0;
    foreach (positions[way])
      if (fakeram7_fault_pkg::fault_applied[way] != 1)
        fail($sformatf("bench: fault in slice %0d set %0d way %0d applied %0d times", slice, line_set, way,
                       fakeram7_fault_pkg::fault_applied[way]));
  endtask

  task automatic test_ecc();
    logic [6:0] line_set;
    for (int slice = 0; slice < 4; slice++) begin
      line_set = 7'(10 + slice);
      clear_line_set(2'(slice), line_set);
      wait_idle();

      // Single error, corrected and written back
      install_with_error(2'd1, line_for(42'h500, 6'd1, 7'd9, 2'(slice), line_set, 3'(3 + slice), STATE_M));
      probe_and_check(command_for(OPCODE_CPUSH, 42'h500, 6'd1, 7'd9, 2'(slice), line_set));
      probe_and_check(command_for(OPCODE_CPUSH, 42'h500, 6'd1, 7'd9, 2'(slice), line_set));
      ahb_write(REG_ERR_STATUS, 32'h4);
      ahb_check_errors();

      // Double error, never hits
      install_with_error(2'd2, line_for(42'h501, 6'd1, 7'd9, 2'(slice), line_set, 3'd6, STATE_E));
      probe_and_check(command_for(OPCODE_CPUSH, 42'h501, 6'd1, 7'd9, 2'(slice), line_set));

      // Same line clean in way 7, so the probe hits beside the error
      send_update(line_for(42'h501, 6'd1, 7'd9, 2'(slice), line_set, 3'd7, STATE_E));
      wait_idle();
      probe_and_check(command_for(OPCODE_TKILL, 42'h501, 6'd1, 7'd9, 2'(slice), line_set));

      // Single error below the double error, logged by the lower way
      install_with_error(2'd1, line_for(42'h502, 6'd2, 7'd9, 2'(slice), line_set, 3'd1, STATE_S));
      probe_and_check(command_for(OPCODE_TKILL, 42'h503, 6'd2, 7'd9, 2'(slice), line_set));
      ahb_write(REG_ERR_STATUS, 32'h4);
      ahb_check_errors();
      ahb_write(REG_ERR_STATUS, 32'h8);
      ahb_check_errors();

      // A push to S scrubs way 1, the lowest way in error, so the second
      // push reports only the double error of way 6
      probe_and_check(command_for(OPCODE_CPUSH, 42'h502, 6'd2, 7'd9, 2'(slice), line_set));
      probe_and_check(command_for(OPCODE_CPUSH, 42'h502, 6'd2, 7'd9, 2'(slice), line_set));

      // A kill writes the corrected word back as invalid
      probe_and_check(command_for(OPCODE_TKILL, 42'h502, 6'd2, 7'd9, 2'(slice), line_set));
      ahb_write(REG_ERR_STATUS, 32'hC);
      ahb_check_errors();

      // Eviction with an error, then mode 3, which injects nothing
      install_with_error(2'd1, line_for(42'h503, 6'd2, 7'd9, 2'(slice), line_set, 3'd6, STATE_I));
      probe_and_check(command_for(OPCODE_CPUSH, 42'h504, 6'd2, 7'd9, 2'(slice), line_set));
      install_with_error(2'd3, line_for(42'h503, 6'd2, 7'd9, 2'(slice), line_set, 3'd6, STATE_E));
      install_with_error(2'd2, line_for(42'h505, 6'd2, 7'd9, 2'(slice), line_set, 3'd1, STATE_E));
      install_with_error(2'd0, line_for(42'h506, 6'd2, 7'd9, 2'(slice), line_set, 3'd0, STATE_E));
      probe_and_check(command_for(OPCODE_CPUSH, 42'h503, 6'd2, 7'd9, 2'(slice), line_set));
      ahb_write(REG_ERR_STATUS, 32'hF);
      ahb_check_errors();
    end

    // Every way of every slice. The single error sits in the tag, so the
    // first probe hits only if it is corrected. The three probes share one
    // translation set and so reach the slice in consecutive read slots,
    // and the third takes both earlier write-backs by forwarding while
    // its double error is still reported.
    for (int slice = 0; slice < 4; slice++)
      for (int way = 0; way < 8; way++) begin
        line_set = 7'(32 + way);
        clear_line_set(2'(slice), line_set);
        install_with_error(2'd1, line_for(42'h510 + 42'(way), 6'd3, 7'd9, 2'(slice), line_set, 3'(way), STATE_E));
        install_with_error(2'd2, line_for(42'h520 + 42'(way), 6'd3, 7'd9, 2'(slice), line_set, 3'(way + 1), STATE_E));
        send_update(line_for(42'h530 + 42'(way), 6'd3, 7'd9, 2'(slice), line_set, 3'(way + 2), STATE_M));
        wait_idle();
        send_command(command_for(OPCODE_CPUSH, 42'h510 + 42'(way), 6'd3, 7'd9, 2'(slice), line_set));
        send_command(command_for(OPCODE_CPUSH, 42'h530 + 42'(way), 6'd3, 7'd9, 2'(slice), line_set));
        send_command(command_for(OPCODE_CPUSH, 42'h520 + 42'(way), 6'd3, 7'd9, 2'(slice), line_set));
        wait_idle();
        wait_cycles(4);
        ahb_check_errors();
        ahb_write(REG_ERR_STATUS, 32'hC);
      end

    // Every codeword position of every way of every slice, inverted in the
    // stored word. Way w of round r takes position (r + 8w) % 64. The probes
    // go up the ways and each writes its way back clean, so every probe logs
    // its own way.
    for (int slice = 0; slice < 4; slice++)
      for (int round = 0; round < 64; round++) begin
        int          positions [8];
        logic [41:0] page;
        line_set = 7'(64 + round);
        for (int way = 0; way < 8; way++) begin
          page = 42'h1_0000 + 42'(slice * 4096 + round * 8 + way);
          send_update(line_for(page, 6'(8 + way), 7'd9, 2'(slice), line_set, 3'(way),
                               (way % 2 == 0) ? STATE_E : STATE_M));
          positions[way] = (round + 8 * way) % 64;
        end
        inject_faults(2'(slice), line_set, positions);
        for (int way = 0; way < 8; way++) begin
          page = 42'h1_0000 + 42'(slice * 4096 + round * 8 + way);
          probe_and_check(command_for((way % 2 == 0) ? OPCODE_CPUSH : OPCODE_TKILL, page, 6'(8 + way), 7'd9,
                                      2'(slice), line_set));
        end
        ahb_write(REG_ERR_STATUS, 32'hC);
      end
    finish_pass();
  endtask

  // ==========================================================================
  // Line scrub
  // ==========================================================================

  localparam logic [6:0] SCRUB_CONTEXT = 7'd11;

  // Lines of the scrub cases share translation set 21
  function automatic logic [95:0] scrub_command(input logic [3:0] opcode, input int page, input logic [1:0] slice,
                                                input logic [6:0] line_set);
    return command_for(opcode, 42'h5A0 + 42'(page), 6'd21, SCRUB_CONTEXT, slice, line_set);
  endfunction

  function automatic logic [79:0] scrub_line(input int page, input logic [1:0] slice, input logic [6:0] line_set,
                                             input logic [2:0] way, input logic [1:0] state);
    return line_for(42'h5A0 + 42'(page), 6'd21, SCRUB_CONTEXT, slice, line_set, way, state);
  endfunction

  // A push that misses, each in a translation set of its own, so that it
  // takes one read slot of the slice and holds no later command
  function automatic logic [95:0] scrub_filler(input logic [1:0] slice, input int index);
    return command_for(OPCODE_CPUSH, 42'h5F0 + 42'(index), 6'(24 + index % 8), SCRUB_CONTEXT, slice,
                       7'(124 + index % 4));
  endfunction

  task automatic expect_ack(input string label, input int index, input logic [1:0] status, input logic [2:0] way,
                            input logic [1:0] old_state, input logic corrected, input logic uncorrectable);
    logic [31:0] ack;
    if (index >= ack_history.size())
      fail($sformatf("%s: acknowledgment %0d missing", label, index));
    ack = ack_history[index];
    if (ack[17:16] !== status || ack[22:20] !== way || ack[24:23] !== old_state || ack[25] !== corrected ||
        ack[26] !== uncorrectable)
      fail($sformatf("%s: acknowledgment %0d is %08h, expected status %0d way %0d old state %0d corrected %b uncorrectable %b",
                     label, index, ack, status, way, old_state, corrected, uncorrectable));
  endtask

  task automatic expect_hit(input string label, input int index, input logic [2:0] way, input logic [1:0] old_state,
                            input logic corrected, input logic uncorrectable = 1'b0);
    expect_ack(label, index, STATUS_HIT, way, old_state, corrected, uncorrectable);
  endtask

  task automatic expect_miss(input string label, input int index, input logic corrected);
    expect_ack(label, index, STATUS_MISS, 3'd0, STATE_I, corrected, 1'b0);
  endtask

  // Inverts bits of a stored word at the next edge that does not write its
  // macro. The fault is disarmed as soon as it has acted, because a write
  // that restores the word would otherwise be inverted again.
  task automatic flip_stored_bit(input logic [6:0] line_set, input logic [63:0] word, input logic [63:0] flip);
    int waited;
    fakeram7_fault_pkg::fault_address[0] = line_set;
    fakeram7_fault_pkg::fault_match[0]   = word;
    fakeram7_fault_pkg::fault_flip[0]    = flip;
    fakeram7_fault_pkg::fault_applied[0] = 0;
    fakeram7_fault_pkg::fault_count      = 1;
    waited = 0;
    while (fakeram7_fault_pkg::fault_applied[0] == 0 && waited < 8) begin
      @(tick);
      waited++;
    end
    fakeram7_fault_pkg::fault_count = 0;
    if (fakeram7_fault_pkg::fault_applied[0] != 1)
      fail($sformatf("bench: flip in line set %0d applied %0d times", line_set,
                     fakeram7_fault_pkg::fault_applied[0]));
  endtask

  // Pushes of a line in S whose way holds a corrected error. The second push
  // comes one to four read cycles after the first, the third right behind
  // it and the fourth from the macro. Only the first reports the error.
  task automatic scrub_push();
    logic [1:0]  slice;
    logic [2:0]  way;
    logic [6:0]  line_set;
    logic [95:0] push;
    int          gap;
    string       label;
    for (int round = 0; round < 11; round++) begin
      slice    = (round < 8) ? 2'd0 : 2'(round - 7);
      way      = 3'(round);
      gap      = round % 4;
      line_set = 7'(100 + round % 8);
      label    = $sformatf("scrub, slice %0d way %0d gap %0d", slice, way, gap);
      push     = scrub_command(OPCODE_CPUSH, round, slice, line_set);
      clear_line_set(slice, line_set);
      install_with_error(2'd1, scrub_line(round, slice, line_set, way, STATE_S));
      ahb_write(REG_ERR_STATUS, 32'hF);

      ack_history.delete();
      send_command(push);
      for (int index = 0; index < gap; index++)
        send_command(scrub_filler(slice, index));
      send_command(push);
      send_command(push);
      wait_idle();
      send_command(push);
      wait_idle();
      expect_hit(label, 0, way, STATE_S, 1'b1);
      for (int index = gap + 1; index <= gap + 3; index++)
        expect_hit(label, index, way, STATE_S, 1'b0);
      wait_cycles(4);
      ahb_check_errors();
    end
  endtask

  // The hit way holds a corrected error and a lower way holds a single
  // error in a valid line, a double error, or a single error in an invalid
  // entry. The lower way is logged, so nothing is scrubbed and every push
  // reports the error. Once the lower way is clean, the next push scrubs.
  task automatic scrub_lower();
    logic [1:0]  slice;
    logic [2:0]  lower;
    logic [2:0]  upper;
    logic [6:0]  line_set;
    logic [95:0] push;
    int          kind;
    string       label;
    for (int round = 0; round < 6; round++) begin
      kind     = round % 3;
      slice    = (round < 3) ? 2'd0 : 2'(round - 2);
      lower    = 3'(round % 4);
      upper    = 3'(2 * (round % 4) + 1);
      line_set = 7'(108 + round);
      label    = $sformatf("lower error, kind %0d, slice %0d ways %0d and %0d", kind, slice, lower, upper);
      push     = scrub_command(OPCODE_CPUSH, 16 + round, slice, line_set);
      clear_line_set(slice, line_set);
      install_with_error((kind == 1) ? 2'd2 : 2'd1,
                         scrub_line(24 + round, slice, line_set, lower, (kind == 2) ? STATE_I : STATE_M));
      install_with_error(2'd1, scrub_line(16 + round, slice, line_set, upper, STATE_S));
      ahb_write(REG_ERR_STATUS, 32'hF);

      ack_history.delete();
      send_command(push);
      send_command(push);
      send_command(scrub_filler(slice, round));
      send_command(push);
      wait_idle();
      send_command(push);
      wait_idle();
      for (int index = 0; index < 5; index++)
        if (index != 2)
          expect_hit(label, index, upper, STATE_S, 1'b1, kind == 1);
      wait_cycles(4);
      ahb_check_errors();

      // Lower way made clean by a kill of its line or by a line update
      if (kind == 0)
        send_command(scrub_command(OPCODE_TKILL, 24 + round, slice, line_set));
      else
        send_update(scrub_line(24 + round, slice, line_set, lower, STATE_I));
      wait_idle();
      ack_history.delete();
      send_command(push);
      send_command(push);
      wait_idle();
      send_command(push);
      wait_idle();
      expect_hit(label, 0, upper, STATE_S, 1'b1);
      expect_hit(label, 1, upper, STATE_S, 1'b0);
      expect_hit(label, 2, upper, STATE_S, 1'b0);
      wait_cycles(4);
      ahb_check_errors();
    end
  endtask

  // A clean hit in way 0 writes nothing. One stored bit of the hit word is
  // inverted at a sweep of edges from the push's acceptance on. A flip that
  // lands before the read turns the push into a scrub. One that lands after
  // the read must still be stored afterwards, since no write may follow.
  task automatic scrub_clean();
    localparam logic [1:0] SLICE    = 2'd0;
    localparam logic [6:0] LINE_SET = 7'd114;
    logic [95:0] push;
    logic [95:0] other;
    logic [95:0] kill;
    logic [63:0] word;
    logic [63:0] flip;
    logic [31:0] expected;
    snoop_model  trial;
    longint      base;
    bit          before_read;
    int          before_count;
    int          after_count;
    string       label;

    push         = scrub_command(OPCODE_CPUSH, 32, SLICE, LINE_SET);
    before_count = 0;
    after_count  = 0;
    for (int offset = 0; offset < 16; offset++) begin
      label = $sformatf("clean hit, flip %0d edges after acceptance", offset);
      clear_line_set(SLICE, LINE_SET);
      send_update(scrub_line(32, SLICE, LINE_SET, 3'd0, STATE_S));
      window_begin();
      word = window_start.line[SLICE][LINE_SET][0];
      flip = 64'd1 << codeword_bit(3 + offset);
      base = cycle + 8;
      send_command(push, base, 1'b1);
      while (cycle < base + offset)
        @(tick);
      flip_stored_bit(LINE_SET, word, flip);
      wait_idle();
      manual = 1'b0;

      // Replay with the flip on the side of the read that the push saw
      if (window_acks.size() != 1)
        fail($sformatf("%s: %0d acknowledgments", label, window_acks.size()));
      before_read = window_acks[0][25];
      trial       = window_start.clone();
      if (before_read)
        trial.line[SLICE][LINE_SET][0] ^= flip;
      expected = trial.command(push);
      if (!before_read)
        trial.line[SLICE][LINE_SET][0] ^= flip;
      if (window_acks[0] !== expected)
        fail($sformatf("%s: acknowledgment %08h, expected %08h", label, window_acks[0], expected));
      model.copy_from(trial);
      if (before_read)
        before_count++;
      else
        after_count++;

      ack_history.delete();
      send_command(push);
      send_command(push);
      wait_idle();
      expect_hit(label, 0, 3'd0, STATE_S, !before_read);
      expect_hit(label, 1, 3'd0, STATE_S, 1'b0);
      wait_cycles(4);
      ahb_check_errors();
      ahb_write(REG_ERR_STATUS, 32'hF);
    end
    $display("clean hit: flip before the read in %0d cases, after it in %0d", before_count, after_count);
    if (before_count == 0 || after_count == 0)
      fail("bench: the flips do not fall on both sides of the read");

    // A corrected error in a way that does not hit stays until its own
    // line is pushed
    label = "error in a way that does not hit";
    other = scrub_command(OPCODE_CPUSH, 33, SLICE, LINE_SET);
    clear_line_set(SLICE, LINE_SET);
    send_update(scrub_line(32, SLICE, LINE_SET, 3'd0, STATE_S));
    install_with_error(2'd1, scrub_line(33, SLICE, LINE_SET, 3'd5, STATE_S));
    ack_history.delete();
    send_command(push);
    send_command(push);
    wait_idle();
    send_command(push);
    send_command(other);
    send_command(push);
    wait_idle();
    for (int index = 0; index < 3; index++)
      expect_hit(label, index, 3'd0, STATE_S, 1'b1);
    expect_hit(label, 3, 3'd5, STATE_S, 1'b1);
    expect_hit(label, 4, 3'd0, STATE_S, 1'b0);
    wait_cycles(4);
    ahb_check_errors();

    // One line in two ways, clean in way 1 and with an error in way 6. Way
    // 1 hits and way 6 is logged, until a kill leaves way 6 to hit.
    label = "line in two ways";
    kill  = scrub_command(OPCODE_TKILL, 34, SLICE, LINE_SET + 1);
    clear_line_set(SLICE, LINE_SET + 1);
    send_update(scrub_line(34, SLICE, LINE_SET + 1, 3'd1, STATE_S));
    install_with_error(2'd1, scrub_line(34, SLICE, LINE_SET + 1, 3'd6, STATE_S));
    ack_history.delete();
    send_command(scrub_command(OPCODE_CPUSH, 34, SLICE, LINE_SET + 1));
    send_command(scrub_command(OPCODE_CPUSH, 34, SLICE, LINE_SET + 1));
    wait_idle();
    send_command(kill);
    send_command(scrub_command(OPCODE_CPUSH, 34, SLICE, LINE_SET + 1));
    send_command(scrub_command(OPCODE_CPUSH, 34, SLICE, LINE_SET + 1));
    wait_idle();
    expect_hit(label, 0, 3'd1, STATE_S, 1'b1);
    expect_hit(label, 1, 3'd1, STATE_S, 1'b1);
    expect_hit(label, 2, 3'd1, STATE_S, 1'b1);
    expect_hit(label, 3, 3'd6, STATE_S, 1'b1);
    expect_hit(label, 4, 3'd6, STATE_S, 1'b0);
    wait_cycles(4);
    ahb_check_errors();

    // A miss beside a corrected error in way 0 writes nothing
    label = "miss beside an error in way 0";
    clear_line_set(SLICE, LINE_SET);
    install_with_error(2'd1, scrub_line(35, SLICE, LINE_SET, 3'd0, STATE_S));
    ack_history.delete();
    send_command(scrub_command(OPCODE_CPUSH, 36, SLICE, LINE_SET));
    send_command(scrub_command(OPCODE_CPUSH, 36, SLICE, LINE_SET));
    send_command(scrub_command(OPCODE_TKILL, 36, SLICE, LINE_SET));
    wait_idle();
    send_command(scrub_command(OPCODE_CPUSH, 35, SLICE, LINE_SET));
    send_command(scrub_command(OPCODE_CPUSH, 35, SLICE, LINE_SET));
    wait_idle();
    for (int index = 0; index < 3; index++)
      expect_miss(label, index, 1'b1);
    expect_hit(label, 3, 3'd0, STATE_S, 1'b1);
    expect_hit(label, 4, 3'd0, STATE_S, 1'b0);
    wait_cycles(4);
    ahb_check_errors();
  endtask

  // A scrub, then a line update of its set at a sweep of edges: the same
  // line in the same way, another line in the same way, or another line in
  // another way. The younger of the two words stays in the macro.
  task automatic scrub_update();
    localparam logic [1:0] SLICE = 2'd0;
    logic [6:0]  line_set;
    logic [79:0] update;
    logic [95:0] push;
    logic [95:0] other;
    longint      base;
    string       label;
    for (int variant = 0; variant < 3; variant++)
      for (int offset = -1; offset <= 10; offset++) begin
        line_set = 7'(116 + variant);
        label    = $sformatf("scrub and update, variant %0d, update %0d edges after the push", variant, offset);
        push     = scrub_command(OPCODE_CPUSH, 40, SLICE, line_set);
        other    = scrub_command(OPCODE_CPUSH, 41, SLICE, line_set);
        case (variant)
          0:       update = scrub_line(40, SLICE, line_set, 3'd2, STATE_M);
          1:       update = scrub_line(41, SLICE, line_set, 3'd2, STATE_M);
          default: update = scrub_line(41, SLICE, line_set, 3'd6, STATE_E);
        endcase
        clear_line_set(SLICE, line_set);
        install_with_error(2'd1, scrub_line(40, SLICE, line_set, 3'd2, STATE_S));
        send_spacer();
        wait_idle();

        ack_history.delete();
        base = cycle + 8;
        send_command(push, base, 1'b1);
        send_update(update, base + offset, 1'b1);
        wait_idle();
        send_command(push);
        send_command(other);
        wait_idle();

        // An update at the reconcile edge or later is ordered after the push
        if (offset >= 2) begin
          expect_hit(label, 0, 3'd2, STATE_S, 1'b1);
          case (variant)
            0: begin
              expect_hit(label, 1, 3'd2, STATE_M, 1'b0);
              expect_miss(label, 2, 1'b0);
            end
            1: begin
              expect_miss(label, 1, 1'b0);
              expect_hit(label, 2, 3'd2, STATE_M, 1'b0);
            end
            default: begin
              expect_hit(label, 1, 3'd2, STATE_S, 1'b0);
              expect_hit(label, 2, 3'd6, STATE_E, 1'b0);
            end
          endcase
        end
      end
  endtask

  // A kill that hits a corrected error writes the line invalid and clean in
  // one write. A kill one read cycle after a scrubbing push takes the
  // scrubbed word. A push of E or M scrubs in its own state change.
  task automatic scrub_kill();
    logic [1:0]  slice;
    logic [1:0]  state;
    logic [2:0]  way;
    logic [6:0]  line_set;
    logic [95:0] push;
    logic [95:0] kill;
    string       label;
    for (int round = 0; round < 6; round++) begin
      slice    = (round < 3) ? 2'd0 : 2'(round - 2);
      state    = 2'(1 + round % 3);
      way      = 3'(7 - round);
      line_set = 7'(119 + round % 3);
      label    = $sformatf("kill on an error, slice %0d way %0d state %0d", slice, way, state);
      push     = scrub_command(OPCODE_CPUSH, 48 + round, slice, line_set);
      kill     = scrub_command(OPCODE_TKILL, 48 + round, slice, line_set);
      clear_line_set(slice, line_set);
      install_with_error(2'd1, scrub_line(48 + round, slice, line_set, way, state));
      ack_history.delete();
      send_command(kill);
      send_command(push);
      wait_idle();
      send_command(push);
      wait_idle();
      expect_hit(label, 0, way, state, 1'b1);
      expect_miss(label, 1, 1'b0);
      expect_miss(label, 2, 1'b0);

      // Push, then a kill and a push in the next read cycles
      install_with_error(2'd1, scrub_line(48 + round, slice, line_set, way, state));
      ack_history.delete();
      send_command(push);
      send_command(kill);
      send_command(push);
      wait_idle();
      expect_hit(label, 0, way, state, 1'b1);
      expect_hit(label, 1, way, STATE_S, 1'b0);
      expect_miss(label, 2, 1'b0);
      wait_cycles(4);
      ahb_check_errors();
    end
  endtask

  // ==========================================================================
  // Revision
  // ==========================================================================

  // Revision 0x02 and a probe queue depth of 24
  task automatic check_revision();
    logic [31:0] id;
    ahb_read(REG_ID, id);
    if (id !== 32'h534E_0218)
      fail($sformatf("ID reads %08h, expected 534e0218", id));
    ahb_check(REG_ID);
    ahb_write(REG_ID, ~id);
    ahb_check(REG_ID);
  endtask

  // Every case of engineering change 1 in one run
  task automatic test_change_1();
    check_revision();
    scrub_push();
    scrub_lower();
    scrub_clean();
    scrub_update();
    scrub_kill();
    finish_pass();
  endtask

  // ==========================================================================
  // Random pool updates
  // ==========================================================================

  task automatic send_pool_updates(input int count);
    for (int index = 0; index < count; index++) begin
      send_update(random_update());
      while (update_queue.size() != 0)
        @(tick);
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Back-pressure
  // ==========================================================================

  task automatic test_backpressure();
    longint start_count;
    send_pool_updates(60);

    // Random ack_ready
    for (int round = 0; round < 3; round++) begin
      ack_ready_mode    = 2;
      ack_ready_percent = 20 + round * 30;
      for (int index = 0; index < 200; index++) begin
        send_command(random_command());
        if (random_below(4) == 0)
          send_command(random_command());
      end
      wait_idle();
    end

    // Fill all 128 slots
    ack_ready_mode = 1;
    wait_cycles(2);
    start_count = accepted_count;
    for (int index = 0; index < 200; index++)
      send_command(random_command());
    while (cycle - last_accept_cycle < 200)
      @(tick);
    if (accepted_count - start_count != 128 || inflight_queue.size() != 128)
      fail($sformatf("%0d commands taken with ack_ready low, 128 expected", accepted_count - start_count));
    if (cmd_ready !== 1'b0)
      fail("cmd_ready high with 128 outstanding");
    ack_ready_mode = 0;
    wait_idle();

    // Ready toggling in every cycle
    ack_ready_mode    = 2;
    ack_ready_percent = 50;
    for (int index = 0; index < 300; index++)
      send_command(random_command());
    wait_idle();
    ack_ready_mode = 0;
    finish_pass();
  endtask

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Length of a burst to one idle slice that the top can launch without
  // waiting. A probe takes its slice credit at edge 3, the credit comes back
  // fewer than ten cycles later and counts from the edge after, and the
  // slice frees one queue entry every second cycle.
  function automatic int burst_without_wait(input int depth);
    int held;
    for (int count = 0; count < 1000; count++) begin
      held = depth - count + ((count >= 10) ? (count - 10) / 2 + 1 : 0);
      if (held < 1)
        return count;
    end
    return 1000;
  endfunction

  task automatic test_credits();
    logic [95:0] probe;
    if (init_credit_count != 32)
      fail("initial credits not returned");

    // Return counting with both copies
    for (int index = 0; index < 40; index++) begin
      send_update(make_xlate_update(6'(index % 64), 1'(index % 2), 1'b1, 7'd1, 42'h600 + 42'(index)));
      send_update(line_for(42'h600 + 42'(index), 6'(index % 64), 7'd1, 2'(index % 4), 7'(index % 8),
                           3'(index % 8), STATE_E));
    end
    wait_idle();

    // Exhaustion. A stream of kills that hit way 0 holds its write port, so
    // updates to way 0 wait and return no credit. Once none is left, one
    // update goes without a credit and must be dropped. In odd rounds it
    // is a line update that would remove a line, and every line installed
    // in that part of the slice is probed afterwards.
    for (int round = 0; round < 4; round++) begin
      int          target;
      int          index;
      logic [1:0]  slice;
      logic [79:0] dropped;
      slice   = 2'(round);
      dropped = make_xlate_update(6'd62, 1'b1, 1'b1, 7'd1, 42'h7FF);
      if (round % 2 == 1) begin
        for (int line_set = 96; line_set < 112; line_set++)
          send_update(line_for(42'hC00 + 42'(line_set), 6'd0, 7'd1, slice, 7'(line_set), 3'd0, STATE_M));
        dropped = line_for(42'hC00 + 42'd100, 6'd0, 7'd1, slice, 7'd100, 3'd0, STATE_I);
      end
      for (int set = 0; set < 48; set++)
        send_update(make_xlate_update(6'(set), 1'b0, 1'b1, 7'd1, 42'h900 + 42'(set)));
      wait_idle();
      for (int set = 0; set < 48; set++)
        send_command(command_for(OPCODE_TKILL, 42'h900 + 42'(set), 6'(set), 7'd1, 2'(set % 4), 7'd22));
      wait_cycles(4);
      target = dropped_count + 1;
      index  = 0;
      while (dropped_count < target) begin
        if (update_queue.size() != 0 && update_queue[0].without_credit && credits > 0)
          void'(update_queue.pop_front());
        if (update_queue.size() == 0) begin
          if (credits == 0)
            send_update(dropped, 0, 1'b0, 1'b1);
          else
            send_update(make_xlate_update(6'(48 + index % 14), 1'b0, 1'b1, 7'd1, 42'hA00 + 42'(index)));
          index++;
        end
        @(tick);
        if (index > 400)
          fail("update credits never ran out");
      end
      wait_idle();
      probe = command_for(OPCODE_CPUSH, 42'h7FF, 6'd62, 7'd1, slice, 7'd21);
      send_command(probe);
      if (round % 2 == 1)
        probe_installed_lines(slice, 7'd96, 7'd111);
      wait_idle();
      ahb_check(REG_ERR_STATUS);
      ahb_write(REG_ERR_STATUS, 32'h1);
      ahb_check(REG_ERR_STATUS);
    end

    // Slice credit backlog. A burst to one slice takes all its queue
    // credits. In the rotating stream that follows, the slice gains one
    // credit every four cycles, so from the 16th command on the top holds
    // one whenever a command for the slice arrives. The burst itself must
    // not wait while the top still holds a credit for the slice.
    for (int slice = 0; slice < 4; slice++) begin
      int first;
      int credit_run;
      credit_run = burst_without_wait(probe_depth);
      if (credit_run > 40)
        fail("bench: slice burst shorter than its credit bound");
      for (int index = 0; index < 40; index++)
        send_command(command_for(OPCODE_CPUSH, 42'hD80 + 42'(index), 6'(index % 60), 7'd1, 2'(slice),
                                 7'(index)));
      record_accepts = 1'b1;
      accept_cycles.delete();
      for (int index = 0; index < 64; index++)
        send_command(command_for(OPCODE_CPUSH, 42'hDC0 + 42'(index), 6'(index % 60), 7'd1, 2'(slice + 1 + index),
                                 7'(index)));
      wait_idle();
      record_accepts = 1'b0;
      for (int index = 1; index < credit_run; index++)
        if (accept_cycles[index] != accept_cycles[index - 1] + 1)
          fail($sformatf("slice %0d burst: command %0d accepted %0d cycles after the one before, with credits left",
                         slice, index, accept_cycles[index] - accept_cycles[index - 1]));
      first = 40 + 16;
      for (int index = first + 1; index < accept_cycles.size(); index++)
        if (accept_cycles[index] != accept_cycles[index - 1] + 1)
          fail($sformatf("slice %0d backlog: command %0d of the rotating stream accepted %0d cycles after the one before",
                         slice, index - 40, accept_cycles[index] - accept_cycles[index - 1]));
    end

    // Queue credits after line writes to one slice
    for (int index = 0; index < 2 * probe_depth; index++)
      send_update(line_for(42'hB00 + 42'(index), 6'd4, 7'd1, 2'd1, 7'(index % 8), 3'(index % 8), STATE_E));
    while (update_queue.size() != 0)
      @(tick);
    for (int index = 0; index <= probe_depth; index++)
      send_command(command_for(OPCODE_CPUSH, 42'hB00 + 42'(index), 6'd4, 7'd1, 2'd1, 7'(index % 8)));
    wait_idle();

    // Line updates to one slice on every credit. The slice writes one every
    // second cycle, so the pending table fills and each of its entries holds
    // line updates in turn. Update n writes slot n % 16, and the probes that
    // follow show whether the last two updates of each slot kept their order.
    for (int slice = 0; slice < 4; slice++) begin
      int starved;
      for (int index = 0; index < 160; index++)
        send_update(line_for(42'hE000 + 42'(slice * 256 + index), 6'd6, 7'd2, 2'(slice), 7'(56 + index % 8),
                             3'(index % 16 / 8 * 5), 2'((index / 16 + 1) % 4)));
      starved = 0;
      while (update_queue.size() != 0) begin
        @(tick);
        if (credits == 0)
          starved++;
      end
      if (starved < 32)
        fail($sformatf("slice %0d line stream: pending table full for %0d cycles only", slice, starved));
      for (int index = 128; index < 160; index++)
        send_command(command_for(OPCODE_CPUSH, 42'hE000 + 42'(slice * 256 + index), 6'd6, 7'd2, 2'(slice),
                                 7'(56 + index % 8)));
      wait_idle();
    end

    // Updates beside commands, at the highest update rate
    random_update_percent  = 100;
    random_command_percent = 50;
    random_on              = 1'b1;
    wait_cycles(800);
    random_on = 1'b0;
    wait_idle();
    ahb_check(REG_ERR_STATUS);
    wait_idle();
    if (credits != 32)
      fail("credits not all returned");
    finish_pass();
  endtask

  // ==========================================================================
  // Rejected commands
  // ==========================================================================

  task automatic test_reject();
    logic [95:0] command;
    send_update(make_xlate_update(6'd9, 1'b0, 1'b1, 7'd3, 42'h800));
    send_update(line_for(42'h800, 6'd9, 7'd3, 2'd1, 7'd5, 3'd4, STATE_M));
    wait_idle();
    for (int opcode = 0; opcode < 16; opcode++) begin
      send_command(command_for(4'(opcode), 42'h800, 6'd9, 7'd3, 2'd1, 7'd5));
      send_command(command_for(OPCODE_CPUSH, 42'h801, 6'd10, 7'd3, 2'(opcode % 4), 7'd5));
    end
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      command = command_for(OPCODE_TKILL, 42'h800, 6'd9, 7'd3, 2'd1, 7'd5);
      command[84 + bit_index] = 1'b1;
      send_command(command);
    end
    send_command(command_for(OPCODE_CPUSH, 42'h800, 6'd9, 7'd3, 2'd1, 7'd5));
    wait_idle();
    ahb_check(REG_ERR_STATUS);
    ahb_write(REG_ERR_STATUS, 32'h2);
    ahb_check(REG_ERR_STATUS);

    // Rejects in a random stream, with back-pressure
    random_reject_percent = 30;
    send_pool_updates(40);
    ack_ready_mode = 2;
    ack_ready_percent = 60;
    for (int index = 0; index < 300; index++)
      send_command(random_command());
    wait_idle();
    ack_ready_mode = 0;
    ahb_check(REG_ERR_STATUS);
    finish_pass();
  endtask

  // ==========================================================================
  // Link reset
  // ==========================================================================

  int      ahb_errors_seen = 0;
  int      ahb_okays_seen = 0;

  // A transfer that starts while the link domain is busy must end in ERROR.
  // One that starts some synchronizer delays after the busy period must be
  // served. Between the two either answer is taken.
  function automatic int ahb_expectation(input ahb_result_t result);
    realtime margin;
    margin = 3 * 2.0 + 3 * period_ns;
    foreach (busy_starts[index]) begin
      if (result.start_time >= busy_starts[index] &&
          (index >= busy_ends.size() || result.start_time <= busy_ends[index] - 3 * period_ns))
        return 1;
      if (result.start_time < busy_starts[index] && result.end_time > busy_starts[index])
        return 2;
      if (index < busy_ends.size() && result.start_time > busy_ends[index] - 3 * period_ns &&
          result.start_time < busy_ends[index] + margin)
        return 2;
    end
    return 0;
  endfunction

  bit link_reset_ahb_on = 1'b0;
  bit link_reset_ahb_running = 1'b0;

  task automatic link_reset_ahb_check(input bit write, input logic [11:0] address, input logic [31:0] value);
    ahb_result_t result;
    logic [31:0] expected;
    int          expectation;
    expected = model.read_register(address, probe_depth, 1'b1);
    ahb_transfer(write, address, value, result);
    if (!result.done)
      fail("AHB transfer cut without an AHB reset");
    expectation = ahb_expectation(result);
    if (result.error) begin
      ahb_errors_seen++;
      if (expectation == 0)
        fail($sformatf("AHB transfer to %03h at %0t answered ERROR outside a link reset", address,
                       result.start_time));
    end else begin
      ahb_okays_seen++;
      if (expectation == 1)
        fail($sformatf("AHB transfer to %03h at %0t served while the link domain was busy", address,
                       result.start_time));
      if (write && expectation == 0)
        model.write_register(address, value);
      if (write && expectation == 2 && !link_busy)
        model.scratch = value;
      if (!write && expectation == 0 && result.rdata !== expected)
        fail($sformatf("register %03h reads %08h, expected %08h", address, result.rdata, expected));
    end
  endtask

  task automatic link_reset_ahb_traffic();
    bit write;
    link_reset_ahb_running = 1'b1;
    while (link_reset_ahb_on) begin
      write = random_below(3) == 0;
      link_reset_ahb_check(write, write ? REG_SCRATCH : (random_below(2) ? REG_STATUS : REG_SCRATCH),
                           random32());
      repeat (random_below(3)) @(posedge hclk);
    end
    link_reset_ahb_running = 1'b0;
  endtask

  task automatic test_link_reset();
    realtime phase;
    realtime release_time;
    longint  first_edge;
    longint  assert_cycle;
    send_pool_updates(40);
    for (int round = 0; round < 4; round++) begin
      // Odd number of transfers before the reset (R5)
      ahb_write(REG_SCRATCH, 32'h5C00_0000 + round);
      ahb_check(REG_SCRATCH);
      ahb_write(REG_ECC_INJECT, 32'h3);
      send_command(command_for(4'hF, 42'h1, 6'd1, 7'd1, 2'd1, 7'd1));
      wait_idle();
      ahb_check(REG_ERR_STATUS);

      // Assertion in mid-traffic at a random phase of the cycle
      random_on         = 1'b1;
      ack_ready_mode    = (round == 1) ? 1 : 2;
      ack_ready_percent = 70;
      wait_cycles(150 + random_below(100));
      if (round != 0) begin
        link_reset_ahb_on = 1'b1;
        fork
          link_reset_ahb_traffic();
        join_none
      end
      wait_cycles(random_below(20));

      // The first round holds rst_n for the shortest time allowed, eight
      // edges, and asserts it seven edges after a TKILL or CPUSH was taken,
      // so that its probe is in the slice tag pipeline. It runs no AHB
      // traffic into the reset, because draining that traffic would lengthen
      // the reset.
      if (round == 0) begin
        while (!(last_accept_cycle == cycle && inflight_queue.size() != 0 &&
                 inflight_queue[$].data[3:0] inside {OPCODE_TKILL, OPCODE_CPUSH}))
          @(tick);
        wait_cycles(6);
      end
      phase = 0.001 * (1 + random_below(int'(clock_period * 1000.0) - 2));
      @(posedge clk);
      #(phase);
      rst_n = 1'b0;
      assert_cycle = cycle;
      random_on = 1'b0;
      wait_cycles((round == 0) ? 3 : 3 + random_below(20));
      link_reset_ahb_on = 1'b0;
      while (link_reset_ahb_running)
        @(posedge hclk);

      // The host keeps a command presented through the release. An update
      // without credit and an AHB transfer fall on the first edges after it.
      command_queue.delete();
      update_queue.delete();
      send_command(command_for(OPCODE_CPUSH, pool_tag(0), pool_set(0), pool_context(0), 2'd0, 7'd0));
      @(tick);
      phase        = 0.001 * (1 + random_below(int'(clock_period * 1000.0) - 2));
      release_time = last_edge_time + 4 * clock_period + phase;
      first_edge   = cycle + 5;
      send_update(line_for(pool_tag(0), pool_set(0), pool_context(0), 2'd0, 7'd0, 3'd0, STATE_M),
                  first_edge, 1'b1, 1'b1);
      fork
        begin
          #(release_time - $realtime);
          rst_n = 1'b1;
        end
        begin
          forever begin
            @(posedge hclk);
            if ($realtime + 2.0 > release_time)
              break;
          end
          link_reset_ahb_check(1'b0, REG_SCRATCH, '0);
        end
      join
      if (release_cycle != first_edge - 1)
        fail("bench: link reset released at the wrong edge");
      if (round == 0 && release_cycle - assert_cycle != 8)
        fail($sformatf("bench: shortest link reset held for %0d edges", release_cycle - assert_cycle));
      ack_ready_mode    = 0;
      link_reset_ahb_on = 1'b1;
      fork
        link_reset_ahb_traffic();
      join_none
      wait_ready();
      wait_cycles(30);
      link_reset_ahb_on = 1'b0;
      while (link_reset_ahb_running)
        @(posedge hclk);
      wait_idle();

      // Registers after the reset
      ahb_check(REG_STATUS);
      ahb_check(REG_ERR_STATUS);
      ahb_check(REG_ERR_LOG);
      ahb_check(REG_ECC_INJECT);
      ahb_check(REG_SCRATCH);
      ahb_check(REG_ID);

      // Both copies after the sweep
      send_pool_updates(40);
      for (int index = 0; index < 100; index++)
        send_command(random_command());
      wait_idle();
    end
    $display("AHB transfers around link resets: %0d ERROR, %0d OKAY", ahb_errors_seen, ahb_okays_seen);
    if (ahb_errors_seen == 0)
      fail("no AHB transfer met a link reset");

    // Both resets in shift mode, where they bypass their synchronizers. The
    // window closes before the next clk edge, and the block then restarts
    // in function mode.
    @(posedge clk);
    #(0.1);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    #(0.1);
    if (cmd_ready !== 1'b0 || ack_valid !== 1'b0 || upd_credit !== 1'b0)
      fail($sformatf("rst_n in shift mode leaves ready, valid and credit at %b%b%b", cmd_ready, ack_valid,
                     upd_credit));
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
      fail($sformatf("hresetn in shift mode leaves hreadyout and hresp at %b%b", ahb_hreadyout, ahb_hresp));
    test_mode = 1'b0;
    scan_en   = 1'b0;
    start_block();
    send_pool_updates(40);
    for (int index = 0; index < 100; index++)
      send_command(random_command());
    wait_idle();
    ahb_check(REG_SCRATCH);
    finish_pass();
  endtask

  // ==========================================================================
  // AHB reset
  // ==========================================================================

  task automatic test_ahb_reset();
    ahb_result_t result;
    logic [31:0] kept;
    logic [31:0] cut;
    logic [31:0] value;
    bit          cut_write;
    send_pool_updates(40);
    random_on = 1'b1;
    ack_ready_mode = 2;
    ack_ready_percent = 80;
    for (int round = 0; round < 6; round++) begin
      // Odd number of transfers, and a flag set kept the reset
      kept = 32'hA5A5_0000 + round;
      ahb_write(REG_SCRATCH, kept);
      ahb_check(REG_SCRATCH);
      ahb_write(REG_SCRATCH, ~kept);
      kept = ~kept;

      // Reset in the middle of a transfer, or between transfers
      cut       = 32'h3C3C_0000 + round;
      cut_write = (round % 3) != 2;
      fork
        begin
          if (round % 3 == 0)
            ahb_transfer(1'b1, REG_SCRATCH, cut, result);
          else if (round % 3 == 1)
            ahb_transfer(1'b0, REG_SCRATCH, '0, result);
        end
        begin
          #(0.5 + 0.1 * random_below(60));
          hresetn = 1'b0;
        end
      join
      ahb_idle();
      if (round % 3 == 0 && result.done && !result.error)
        kept = cut;
      repeat (2 + random_below(4)) @(posedge hclk);
      #(0.3);
      hresetn = 1'b1;

      // First cycle after the release
      ahb_transfer(1'b0, REG_SCRATCH, '0, result);
      if (!result.done || result.error)
        fail("first AHB transfer after the AHB reset not served");
      if (result.rdata !== kept && !(round % 3 == 0 && result.rdata === cut))
        fail($sformatf("SCRATCH reads %08h after the AHB reset, expected %08h", result.rdata, kept));
      model.scratch = result.rdata;

      // Every later transfer returns its own data (R5)
      for (int index = 0; index < 5; index++) begin
        value = random32();
        ahb_write(REG_SCRATCH, value);
        ahb_check(REG_SCRATCH);
        ahb_check(REG_ID);
        ahb_check(REG_STATUS);
      end
    end
    random_on = 1'b0;
    ack_ready_mode = 0;
    finish_pass();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic test_random();
    send_pool_updates(60);
    random_on      = 1'b1;
    ahb_traffic_on = 1'b1;
    fork
      ahb_random_traffic();
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      ack_ready_mode         = (phase == 0) ? 0 : 2;
      ack_ready_percent      = 90 - phase * 20;
      random_command_percent = 60 + phase * 10;
      random_update_percent  = 50 - phase * 10;
      wait_cycles(1200);
    end
    random_on      = 1'b0;
    ahb_traffic_on = 1'b0;
    ack_ready_mode = 0;
    wait_idle();
    #(20.0);
    $display("random commands %0d", random_commands);
    finish_pass();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Both resets fall at time zero so that asynchronous resets act at once
  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #0.01;
    start_block();
    case (test_name)
      "spread":       test_spread();
      "shared":       test_shared();
      "latency":      test_latency();
      "collide":      test_collide();
      "ecc":          test_ecc();
      "backpressure": test_backpressure();
      "credits":      test_credits();
      "reject":       test_reject();
      "link_reset":   test_link_reset();
      "ahb_reset":    test_ahb_reset();
      "random":       test_random();
      "revision":     begin check_revision(); finish_pass(); end
      "scrub_push":   begin scrub_push(); finish_pass(); end
      "scrub_lower":  begin scrub_lower(); finish_pass(); end
      "scrub_clean":  begin scrub_clean(); finish_pass(); end
      "scrub_update": begin scrub_update(); finish_pass(); end
      "scrub_kill":   begin scrub_kill(); finish_pass(); end
      "change_1":     test_change_1();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
