// -----------------------------------------------------------------------------
// egx_tb_pkg.sv: testbench types, flit formats and data patterns
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package egx_tb_pkg;

  localparam int          BEATS        = 64;
  localparam int          TX_CREDITS   = 32;
  localparam int          RX_CREDITS   = 64;

  localparam logic [3:0]  TYPE_DATA    = 4'd1;
  localparam logic [3:0]  TYPE_GRANT   = 4'd2;
  localparam logic [3:0]  TYPE_RETURN  = 4'd3;

  localparam logic [31:0] TX_SALT      = 32'h5BD1_E995;
  localparam logic [31:0] RETURN_SALT  = 32'hC2B2_AE35;
  localparam logic [5:0]  POISON_XFER  = 6'd63;

  // A variable rather than a parameter, so that the C++ of the simulator keeps
  // loops over chunks rolled instead of unrolling their bodies 64 times.
  int                     chunk_count  = 64;

  // Register map
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h001;
  localparam logic [11:0] REG_XFER            = 12'h002;
  localparam logic [11:0] REG_COMMAND         = 12'h003;
  localparam logic [11:0] REG_STATUS          = 12'h004;
  localparam logic [11:0] REG_ERROR           = 12'h005;
  localparam logic [11:0] REG_DROPPED_GRANTS  = 12'h006;
  localparam logic [11:0] REG_DROPPED_RETURNS = 12'h007;
  localparam logic [11:0] REG_COMPLETE_LO     = 12'h008;
  localparam logic [11:0] REG_COMPLETE_HI     = 12'h009;
  localparam logic [11:0] REG_COMPLETE_COUNT  = 12'h00A;
  localparam logic [11:0] REG_SEGMENTS_SENT   = 12'h00B;
  localparam logic [11:0] REG_SEGMENTS_RET    = 12'h00C;
  localparam logic [11:0] REG_TABLE_INDEX     = 12'h010;
  localparam logic [11:0] REG_TABLE_DATA      = 12'h011;

  localparam logic [31:0] ID_VALUE            = 32'h4547_5801;

  // ERROR bits
  localparam int ERR_FAB_FRAMING      = 0;
  localparam int ERR_RX_FRAMING       = 1;
  localparam int ERR_PAIR_MISMATCH    = 2;
  localparam int ERR_PAIR_TIMEOUT     = 3;
  localparam int ERR_SLOT_OVERFLOW    = 4;
  localparam int ERR_CREDIT_COLLISION = 5;
  localparam int ERR_BUSY_WRITE       = 6;
  localparam int ERR_START_REFUSED    = 7;
  localparam int ERR_LINK_DOWN        = 8;

  typedef struct packed {
    logic        half;
    logic [2:0]  seg;
    logic [12:0] slot;
    logic [5:0]  peer;
    logic [5:0]  chunk;
    logic [5:0]  xfer;
    logic [3:0]  kind;
  } header_t;

  // Segment as the fabric and the writeback see it
  typedef struct packed {
    logic [5:0]  xfer;
    logic [5:0]  chunk;
    logic [5:0]  peer;
    logic [12:0] slot;
    logic [2:0]  seg;
    logic [12:0] row;
    logic [1:0]  last_error;
  } segment_t;

  // Message queued by the link partner on one receive plane
  typedef struct packed {
    header_t     head;
    logic        payload;
    logic [63:0] release_cycle;
  } message_t;

  function automatic logic [255:0] header_flit(header_t head);
    return {217'd0, head};
  endfunction

  function automatic header_t flit_header(logic [255:0] flit);
    return flit[38:0];
  endfunction

  function automatic header_t make_header(logic [3:0] kind, logic [5:0] xfer, logic [5:0] chunk,
                                          logic [5:0] peer, logic [12:0] slot, logic [2:0] seg,
                                          logic half);
    header_t head;
    head.kind  = kind;
    head.xfer  = xfer;
    head.chunk = chunk;
    head.peer  = peer;
    head.slot  = slot;
    head.seg   = seg;
    head.half  = half;
    return head;
  endfunction

  // Data patterns, the same as the reference model's

  function automatic logic [511:0] tx_beat(logic [5:0] xfer, logic [12:0] slot, logic [2:0] seg,
                                           logic [5:0] beat);
    logic [511:0] value;
    for (int index = 0; index < 16; index++) begin
      value[32*index +: 32] = {slot, seg, beat, 4'(index), xfer} ^ TX_SALT;
    end
    return value;
  endfunction

  function automatic logic [255:0] return_flit(logic [5:0] xfer, logic [12:0] slot, logic [2:0] seg,
                                               logic [5:0] flit, logic half, logic [5:0] poison_xfer,
                                               logic [5:0] poison_chunk, logic [5:0] poison_peer);
    logic [255:0] value;
    for (int index = 0; index < 8; index++) begin
      value[32*index +: 32] = {slot, seg, flit, half, 3'(index), xfer} ^ RETURN_SALT;
    end
    value[21:0] = {poison_peer, poison_chunk, poison_xfer, TYPE_GRANT};
    return value;
  endfunction

  function automatic logic [511:0] writeback_beat(logic [5:0] xfer, logic [12:0] slot, logic [2:0] seg,
                                                  logic [5:0] beat);
    return {return_flit(xfer, slot, seg, beat, 1'b1, POISON_XFER, 6'd0, 6'd0),
            return_flit(xfer, slot, seg, beat, 1'b0, POISON_XFER, 6'd0, 6'd0)};
  endfunction

  // Small generator so that every simulator draws the same sequence
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
