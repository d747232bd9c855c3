// ============================================================================
// snoop_ref_pkg.sv : transaction-level reference model of the responder
// ============================================================================

package snoop_ref_pkg;

  // ==========================================================================
  // Field positions
  // ==========================================================================

  localparam logic [3:0] OPCODE_TKILL = 4'd1;
  localparam logic [3:0] OPCODE_CPUSH = 4'd2;

  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_M = 2'd3;

  localparam logic [1:0] STATUS_MISS   = 2'd0;
  localparam logic [1:0] STATUS_HIT    = 2'd1;
  localparam logic [1:0] STATUS_REJECT = 2'd2;
  localparam logic [1:0] STATUS_ERROR  = 2'd3;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_ERR_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR_LOG    = 12'h00C;
  localparam logic [11:0] REG_ECC_INJECT = 12'h010;
  localparam logic [11:0] REG_SCRATCH    = 12'h014;

  localparam logic [15:0] ID_MAGIC    = 16'h534E;
  localparam logic [7:0]  ID_REVISION = 8'h02;

  // ==========================================================================
  // Word builders
  // ==========================================================================

  function automatic logic [95:0] make_command(
      input logic [3:0]  opcode,
      input logic [15:0] tag,
      input logic [6:0]  context_id,
      input logic [63:0] ea,
      input logic [11:0] reserved = '0);
    logic [95:0] word;
    word        = '0;
    word[3:0]   = opcode;
    word[19:4]  = tag;
    word[26:20] = context_id;
    word[83:27] = ea[63:7];
    word[95:84] = reserved;
    return word;
  endfunction

  // Page number EA[63:16] is the line tag, {translation tag, translation set}
  function automatic logic [63:0] make_ea(
      input logic [41:0] xlate_tag,
      input logic [5:0]  xlate_set,
      input logic [6:0]  line_set,
      input logic [1:0]  slice);
    return {xlate_tag, xlate_set, line_set, slice, 7'd0};
  endfunction

  function automatic logic [79:0] make_xlate_update(
      input logic [5:0]  set,
      input logic        way,
      input logic        valid,
      input logic [6:0]  context_id,
      input logic [41:0] tag);
    logic [79:0] word;
    word        = '0;
    word[0]     = 1'b0;
    word[6:1]   = set;
    word[7]     = way;
    word[8]     = valid;
    word[15:9]  = context_id;
    word[57:16] = tag;
    return word;
  endfunction

  function automatic logic [79:0] make_line_update(
      input logic [1:0]  slice,
      input logic [6:0]  set,
      input logic [2:0]  way,
      input logic [1:0]  state,
      input logic [6:0]  context_id,
      input logic [47:0] tag);
    logic [79:0] word;
    word        = '0;
    word[0]     = 1'b1;
    word[2:1]   = slice;
    word[9:3]   = set;
    word[12:10] = way;
    word[14:13] = state;
    word[21:15] = context_id;
    word[69:22] = tag;
    return word;
  endfunction

  // ==========================================================================
  // SEC-DED code of a line entry
  // ==========================================================================

  function automatic logic [6:0] secded_check(input logic [56:0] data);
    logic [5:0] parity;
    int         index;
    parity = '0;
    index  = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index])
          parity ^= 6'(position);
        index++;
      end
    end
    return {^data ^ ^parity, parity};
  endfunction

  function automatic logic [63:0] secded_encode(input logic [56:0] data);
    return {secded_check(data), data};
  endfunction

  // Data bit index of a codeword position, -1 for a check bit position
  function automatic int data_index(input int position);
    int index;
    index = 0;
    for (int p = 1; p < position; p++)
      if ((p & (p - 1)) != 0)
        index++;
    if ((position & (position - 1)) == 0)
      return -1;
    return index;
  endfunction

  typedef struct packed {
    logic [56:0] data;
    logic [6:0]  syndrome;
    logic        single_error;
    logic        double_error;
  } decode_t;

  function automatic decode_t secded_decode(input logic [63:0] word);
    decode_t    result;
    logic [6:0] check;
    int         index;
    check           = secded_check(word[56:0]);
    result.data     = word[56:0];
    result.syndrome = {^word, check[5:0] ^ word[62:57]};
    result.single_error   = result.syndrome[6];
    result.double_error   = !result.syndrome[6] && (result.syndrome[5:0] != 0);
    if (result.single_error && result.syndrome[5:0] != 0) begin
      index = data_index(int'(result.syndrome[5:0]));
      if (index >= 0)
        result.data[index] = !result.data[index];
    end
    return result;
  endfunction

  function automatic logic [63:0] line_entry(
      input logic [1:0] state, input logic [6:0] context_id, input logic [47:0] tag);
    if (state == STATE_I)
      return '0;
    return secded_encode({context_id, state, tag});
  endfunction

  // ==========================================================================
  // Block model
  // ==========================================================================

  class snoop_model;

    logic [63:0] xlate [2][64];
    logic [63:0] line  [4][128][8];
    logic [31:0] scratch;
    logic [1:0]  ecc_inject;
    logic [3:0]  err_status;
    logic [20:0] err_log;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (xlate[way, set])
        xlate[way][set] = '0;
      foreach (line[slice, set, way])
        line[slice][set][way] = '0;
      scratch    = '0;
      ecc_inject = '0;
      err_status = '0;
      err_log    = '0;
    endfunction

    function void copy_from(snoop_model other);
      xlate      = other.xlate;
      line       = other.line;
      scratch    = other.scratch;
      ecc_inject = other.ecc_inject;
      err_status = other.err_status;
      err_log    = other.err_log;
    endfunction

    function snoop_model clone();
      snoop_model copy;
      copy = new();
      copy.copy_from(this);
      return copy;
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    static function bit is_rejected(logic [95:0] command);
      return !(command[3:0] inside {OPCODE_TKILL, OPCODE_CPUSH}) || command[95:84] != 0;
    endfunction

    function logic [31:0] command(logic [95:0] word);
      logic [3:0]  opcode;
      logic [6:0]  context_id;
      logic [1:0]  slice;
      logic [6:0]  line_set;
      logic [47:0] line_tag;
      logic [5:0]  xlate_set;
      logic [41:0] xlate_tag;
      logic [31:0] ack;
      logic [1:0]  way_hit;
      logic        xlate_hit;
      logic        xlate_way;
      logic        line_hit;
      logic [2:0]  line_way;
      logic [1:0]  old_state;
      logic [1:0]  new_state;
      logic        corrected;
      logic        uncorrectable;
      logic        logged;
      logic [2:0]  logged_way;
      logic        scrub;
      decode_t     decoded [8];

      opcode     = word[3:0];
      context_id = word[26:20];
      slice      = word[28:27];
      line_set   = word[35:29];
      line_tag   = word[83:36];
      xlate_set  = word[41:36];
      xlate_tag  = word[83:42];
      ack        = '0;
      ack[15:0]  = word[19:4];

      if (is_rejected(word)) begin
        ack[17:16]    = STATUS_REJECT;
        err_status[1] = 1'b1;
        return ack;
      end

      // Translation lookup
      for (int way = 0; way < 2; way++)
        way_hit[way] = xlate[way][xlate_set][0] &&
                       xlate[way][xlate_set][7:1] == context_id &&
                       xlate[way][xlate_set][49:8] == xlate_tag;
      xlate_hit = |way_hit;
      xlate_way = !way_hit[0] && way_hit[1];
      if (opcode == OPCODE_TKILL && xlate_hit)
        xlate[xlate_way][xlate_set][0] = 1'b0;

      // Line lookup
      line_hit      = 1'b0;
      line_way      = '0;
      old_state     = STATE_I;
      corrected     = 1'b0;
      uncorrectable = 1'b0;
      logged        = 1'b0;
      logged_way    = '0;
      for (int way = 0; way < 8; way++) begin
        decoded[way] = secded_decode(line[slice][line_set][way]);
        corrected     |= decoded[way].single_error;
        uncorrectable |= decoded[way].double_error;
        if (!line_hit && !decoded[way].double_error &&
            decoded[way].data[49:48] != STATE_I &&
            decoded[way].data[56:50] == context_id &&
            decoded[way].data[47:0] == line_tag) begin
          line_hit  = 1'b1;
          line_way  = 3'(way);
          old_state = decoded[way].data[49:48];
        end
        if (!logged && (decoded[way].single_error || decoded[way].double_error)) begin
          logged     = 1'b1;
          logged_way = 3'(way);
          err_log    = {decoded[way].syndrome, 3'(way), line_set, slice,
                        decoded[way].double_error, 1'b1};
        end
      end
      if (corrected)
        err_status[2] = 1'b1;
      if (uncorrectable)
        err_status[3] = 1'b1;

      // Next state and write-back. A hit way that is also the logged way
      // holds a corrected single error, and is scrubbed by the same write.
      if (line_hit) begin
        new_state = (opcode == OPCODE_TKILL) ? STATE_I : STATE_S;
        scrub     = logged && logged_way == line_way;
        if (new_state != old_state || scrub)
          line[slice][line_set][line_way] =
            secded_encode({decoded[line_way].data[56:50], new_state, decoded[line_way].data[47:0]});
      end

      ack[17:16] = line_hit ? STATUS_HIT : (uncorrectable ? STATUS_ERROR : STATUS_MISS);
      ack[18]    = xlate_hit;
      ack[19]    = xlate_hit && xlate_way;
      ack[22:20] = line_hit ? line_way : 3'd0;
      ack[24:23] = line_hit ? old_state : STATE_I;
      ack[25]    = corrected;
      ack[26]    = uncorrectable;
      return ack;
    endfunction

    // ------------------------------------------------------------------------
    // Updates
    // ------------------------------------------------------------------------

    function void update(logic [79:0] word);
      logic [63:0] entry;
      if (!word[0]) begin
        xlate[word[7]][word[6:1]] = {14'd0, word[57:16], word[15:9], word[8]};
        return;
      end
      entry = line_entry(word[14:13], word[21:15], word[69:22]);
      case (ecc_inject)
        2'd1:    entry[0]   = !entry[0];
        2'd2:    entry[1:0] = ~entry[1:0];
        default: ;
      endcase
      ecc_inject = '0;
      line[word[2:1]][word[9:3]][word[12:10]] = entry;
    endfunction

    function void drop_update();
      err_status[0] = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function logic [31:0] read_register(logic [11:0] address, int probe_depth, bit ready);
      case ({address[11:2], 2'b00})
        REG_ID:         return {ID_MAGIC, ID_REVISION, 8'(probe_depth)};
        REG_STATUS:     return {31'd0, ready};
        REG_ERR_STATUS: return {28'd0, err_status};
        REG_ERR_LOG:    return {11'd0, err_log};
        REG_ECC_INJECT: return {30'd0, ecc_inject};
        REG_SCRATCH:    return scratch;
        default:        return '0;
      endcase
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data);
      case ({address[11:2], 2'b00})
        REG_ERR_STATUS: begin
          err_status &= ~data[3:0];
          if (!err_status[2] && !err_status[3])
            err_log[0] = 1'b0;
        end
        REG_ECC_INJECT: ecc_inject = data[1:0];
        REG_SCRATCH:    scratch    = data;
        default:        ;
      endcase
    endfunction

  endclass

endpackage
