// ============================================================================
// snoop_pkg.sv : shared widths and field positions
// ============================================================================

package snoop_pkg;

  // Sizing
  localparam int PROBE_DEPTH   = 24;
  localparam int NUM_SLICES    = 4;
  localparam int NUM_WAYS      = 8;
  localparam int PENDING_SIZE  = 32;
  localparam int ROB_SIZE      = 128;

  // Port widths
  localparam int CMD_WIDTH     = 96;
  localparam int ACK_WIDTH     = 32;
  localparam int UPD_WIDTH     = 80;
  localparam int SCAN_CHAINS   = 5;

  // Top-slice lanes
  localparam int LANE_CMD      = 72;
  localparam int LANE_RSP      = 40;

  // Opcodes
  localparam logic [3:0] OP_TKILL = 4'd1;
  localparam logic [3:0] OP_CPUSH = 4'd2;

  // Line states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_M = 2'd3;

  // Acknowledgment status
  localparam logic [1:0] ACK_MISS   = 2'd0;
  localparam logic [1:0] ACK_HIT    = 2'd1;
  localparam logic [1:0] ACK_REJECT = 2'd2;
  localparam logic [1:0] ACK_ERROR  = 2'd3;

  // Command lane kinds
  localparam logic [1:0] KIND_PROBE_KILL = 2'd0;
  localparam logic [1:0] KIND_PROBE_PUSH = 2'd1;
  localparam logic [1:0] KIND_LINE_WRITE = 2'd2;
  localparam logic [1:0] KIND_CONFIG     = 2'd3;

  // Command word fields
  localparam int CMD_OPCODE_LSB   = 0;
  localparam int CMD_TAG_LSB      = 4;
  localparam int CMD_CONTEXT_LSB  = 20;
  localparam int CMD_EA_LSB       = 27;   // EA[7] sits here
  localparam int CMD_RESERVED_LSB = 84;
  localparam int CMD_SLICE_LSB    = 27;   // EA[8:7]
  localparam int CMD_LSET_LSB     = 29;   // EA[15:9]
  localparam int CMD_LTAG_LSB     = 36;   // EA[63:16]
  localparam int CMD_XSET_LSB     = 36;   // EA[21:16]
  localparam int CMD_XTAG_LSB     = 42;   // EA[63:22]

  // Translation update fields
  localparam int UPDX_SET_LSB     = 1;
  localparam int UPDX_WAY_BIT     = 7;
  localparam int UPDX_VALID_BIT   = 8;
  localparam int UPDX_CONTEXT_LSB = 9;
  localparam int UPDX_TAG_LSB     = 16;

  // Line update fields
  localparam int UPDL_SLICE_LSB   = 1;
  localparam int UPDL_SET_LSB     = 3;
  localparam int UPDL_WAY_LSB     = 10;
  localparam int UPDL_STATE_LSB   = 13;
  localparam int UPDL_CONTEXT_LSB = 15;
  localparam int UPDL_TAG_LSB     = 22;

  // Command lane fields
  localparam int LC_VALID_BIT     = 0;
  localparam int LC_KIND_LSB      = 1;
  localparam int LC_SET_LSB       = 3;
  localparam int LC_CONTEXT_LSB   = 10;
  localparam int LC_TAG_LSB       = 17;
  localparam int LC_ROB_LSB       = 65;
  localparam int LC_WAY_LSB       = 65;
  localparam int LC_STATE_LSB     = 68;
  localparam int LC_INJECT_LSB    = 70;

  // Response lane fields
  localparam int LR_VALID_BIT     = 0;
  localparam int LR_KIND_BIT      = 1;
  localparam int LR_ROB_LSB       = 2;
  localparam int LR_HIT_BIT       = 9;
  localparam int LR_WAY_LSB       = 10;
  localparam int LR_STATE_LSB     = 13;
  localparam int LR_CORRECTED_BIT = 15;
  localparam int LR_UNCORR_BIT    = 16;
  localparam int LR_CREDIT_BIT    = 17;
  localparam int LR_LOG_SET_LSB   = 18;
  localparam int LR_LOG_WAY_LSB   = 25;
  localparam int LR_LOG_SYN_LSB   = 28;

  // Line entry
  localparam int LINE_SETS         = 128;
  localparam int SET_WIDTH         = 7;
  localparam int CONTEXT_WIDTH     = 7;
  localparam int TAG_WIDTH         = 48;
  localparam int ROB_WIDTH         = 7;
  localparam int ENTRY_WIDTH       = 64;
  localparam int ENTRY_DATA_WIDTH  = 57;
  localparam int ENTRY_CHECK_WIDTH = 7;
  localparam int ENTRY_STATE_LSB   = 48;
  localparam int ENTRY_CONTEXT_LSB = 50;
  localparam int ENTRY_CHECK_LSB   = 57;
  localparam int LR_ZERO_LSB       = 35;

  // Top level
  localparam int XLATE_SETS        = 64;
  localparam int XSET_WIDTH        = 6;
  localparam int XTAG_WIDTH        = 42;
  localparam int XWORD_WIDTH       = 50;
  localparam int LINE_SEQ_WIDTH    = 6;
  localparam int SLOT_RESULT_WIDTH = 8;
  localparam logic [15:0] ID_MAGIC   = 16'h534E;
  localparam logic [7:0]  ID_VERSION = 8'h02;

  // Decoded command
  typedef struct packed {
    logic        kill;
    logic        reject;
    logic [15:0] tag;
    logic [6:0]  ctx;
    logic [63:7] ea;
    logic [6:0]  rob;
  } command_t;

endpackage
