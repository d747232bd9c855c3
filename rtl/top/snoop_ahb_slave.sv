// ============================================================================
// snoop_ahb_slave.sv : AHB-Lite slave and handshake AHB side
// ============================================================================

module snoop_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Handshake with the link side
  output logic        request_q,
  output logic [9:0]  address_q,
  output logic        write_q,
  output logic [31:0] write_data_q,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        link_busy
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    REQUEST,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state_q;
  logic [31:0] read_data_q;

  logic        acknowledge_synced;
  logic        busy_synced;
  logic        address_phase;
  logic        open_state;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  snoop_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  snoop_sync u_busy_sync (
    .clk      (hclk),
    .data_in  (link_busy),
    .data_out (busy_synced)
  );

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  assign open_state    = state_q == IDLE || state_q == DONE || state_q == ERROR_SECOND;
  assign address_phase = open_state && ahb_hsel && ahb_htrans[1] && ahb_hready;

  // A new request is raised only once the acknowledge of the last one has
  // fallen, so the two sides stay in step after either reset
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        START: begin
          if (busy_synced) begin
            state_q <= ERROR_FIRST;
          end else if (!acknowledge_synced) begin
            state_q   <= REQUEST;
            request_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (busy_synced) begin
            state_q   <= ERROR_FIRST;
            request_q <= 1'b0;
          end else if (acknowledge_synced) begin
            state_q   <= DONE;
            request_q <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state_q <= ERROR_SECOND;
        end
        default: begin
          state_q <= address_phase ? START : IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Held transfer data
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      address_q <= ahb_haddr[11:2];
      write_q   <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state_q == START && !busy_synced && !acknowledge_synced) begin
      write_data_q <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state_q == REQUEST && !busy_synced && acknowledge_synced) begin
      read_data_q <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // The slave leaves reset two edges after hresetn rises. Holding hreadyout
  // low until then keeps a transfer placed in that window in its address
  // phase, so it is served once the slave can take it.
  assign ahb_hreadyout = open_state && rst_n;
  assign ahb_hresp     = (state_q == ERROR_FIRST || state_q == ERROR_SECOND) && rst_n;
  assign ahb_hrdata    = read_data_q;

endmodule
