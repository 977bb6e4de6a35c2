// -----------------------------------------------------------------------------
// egx_csr.sv: register port, handshake and register file
// -----------------------------------------------------------------------------

module egx_csr (
  input  logic            reg_clk,
  input  logic            reg_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,

  input  logic            csr_req,
  input  logic            csr_write,
  input  logic [11:0]     csr_addr,
  input  logic [31:0]     csr_wdata,
  output logic            csr_ack,
  output logic [31:0]     csr_rdata,

  output logic            cfg_enable,
  output logic [3:0]      cfg_plane_enable,
  output logic [5:0]      cfg_xfer,
  output logic [2:0]      cfg_rseg_m1,
  output logic            cmd_start,
  output logic            cmd_abort,
  output logic            cmd_abort_next,
  output logic            cmd_abort_after,
  output logic            cmd_clear,
  input  logic            clear_busy,

  output logic            tbl_valid,
  output logic            tbl_write,
  output logic [1:0]      tbl_sel,
  output logic [12:0]     tbl_index,
  output logic [31:0]     tbl_wdata,
  input  logic            tbl_done,
  input  logic [31:0]     tbl_rdata,

  input  logic            complete_valid,
  input  logic [5:0]      complete_chunk,
  input  logic            busy,
  input  logic            done,
  input  logic            packers_active,
  input  logic [6:0]      entries_free,
  input  logic [3:0]      link_up,

  input  logic [1:0]      err_fab_framing,
  input  logic [3:0]      err_rx_framing,
  input  logic [1:0]      err_pair_mismatch,
  input  logic [1:0]      err_pair_timeout,
  input  logic            err_slot_overflow,
  input  logic            err_credit_collision,

  input  logic [3:0]      cnt_dropped_grants,
  input  logic [3:0]      cnt_dropped_returns,
  input  logic [1:0]      cnt_segments_sent,
  input  logic [1:0]      cnt_segments_returned
);

  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_CONTROL           = 12'h001;
  localparam logic [11:0] ADDR_XFER              = 12'h002;
  localparam logic [11:0] ADDR_COMMAND           = 12'h003;
  localparam logic [11:0] ADDR_STATUS            = 12'h004;
  localparam logic [11:0] ADDR_ERROR             = 12'h005;
  localparam logic [11:0] ADDR_DROPPED_GRANTS    = 12'h006;
  localparam logic [11:0] ADDR_DROPPED_RETURNS   = 12'h007;
  localparam logic [11:0] ADDR_COMPLETE_LO       = 12'h008;
  localparam logic [11:0] ADDR_COMPLETE_HI       = 12'h009;
  localparam logic [11:0] ADDR_COMPLETE_COUNT    = 12'h00A;
  localparam logic [11:0] ADDR_SEGMENTS_SENT     = 12'h00B;
  localparam logic [11:0] ADDR_SEGMENTS_RETURNED = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_INDEX       = 12'h010;
  localparam logic [11:0] ADDR_TABLE_DATA        = 12'h011;

  localparam logic [31:0] ID_VALUE = 32'h4547_5801;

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

  // Core-side access states
  localparam logic [1:0] ACCESS_IDLE   = 2'd0;
  localparam logic [1:0] ACCESS_DECODE = 2'd1;
  localparam logic [1:0] ACCESS_TABLE  = 2'd2;
  localparam logic [1:0] ACCESS_DONE   = 2'd3;

  // ---------------------------------------------------------------------------
  // Register clock side
  // ---------------------------------------------------------------------------

  logic        req_pin_q;
  logic        write_pin_q;
  logic [11:0] addr_pin_q;
  logic [31:0] wdata_pin_q;

  logic        req_level_q;
  logic        wait_release_q;
  logic        hold_write_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        ack_seen;
  logic        launch;

  logic        ack_level_q;
  logic [31:0] reply_q;

  // The request pin register has no reset, so it still follows the pin while
  // the register domain is in reset (see wait_release_q).
  always_ff @(posedge reg_clk) begin
    req_pin_q   <= csr_req;
    write_pin_q <= csr_write;
    addr_pin_q  <= csr_addr;
    wdata_pin_q <= csr_wdata;
  end

  egx_sync2 u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level_q),
    .q   (ack_seen)
  );

  assign launch = req_pin_q & ~req_level_q & ~wait_release_q & ~ack_seen;

  // A request held across a register reset is never served twice, because
  // the port first waits for csr_req to fall. Only a request that was in
  // flight, or already served, when the reset came and that stays high
  // through the reset is waited for. One raised while the reset synchronizer
  // still holds the port is served once the reset ends.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_level_q    <= 1'b0;
      wait_release_q <= (wait_release_q | req_level_q) & req_pin_q;
      csr_ack        <= 1'b0;
      csr_rdata      <= '0;
    end else begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
      if (req_level_q) begin
        if (ack_seen) begin
          req_level_q    <= 1'b0;
          wait_release_q <= 1'b1;
          csr_ack        <= 1'b1;
          csr_rdata      <= reply_q;
        end
      end else if (wait_release_q) begin
        if (!req_pin_q) begin
          wait_release_q <= 1'b0;
        end
      end else if (launch) begin
        req_level_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (launch) begin
      hold_write_q <= write_pin_q;
      hold_addr_q  <= addr_pin_q;
      hold_wdata_q <= wdata_pin_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock side
  // ---------------------------------------------------------------------------

  logic        req_seen;
  logic [1:0]  state_q;
  logic        dropped_q;
  logic        access_write_q;
  logic [11:0] access_addr_q;
  logic [31:0] access_wdata_q;

  egx_sync2 u_req_sync (
    .clk (core_clk),
    .d   (req_level_q),
    .q   (req_seen)
  );

  // Register file
  logic        enable_q;
  logic [3:0]  plane_enable_q;
  logic [5:0]  xfer_q;
  logic [2:0]  rseg_m1_q;
  logic [8:0]  error_q;
  logic [15:0] dropped_grants_q;
  logic [15:0] dropped_returns_q;
  logic [63:0] complete_q;
  logic [6:0]  complete_count_q;
  logic [31:0] segments_sent_q;
  logic [31:0] segments_returned_q;
  logic [12:0] table_index_q;
  logic [1:0]  table_sel_q;
  logic [3:0]  link_up_q;

  logic        clearing;
  logic        decode;
  logic        table_access;
  logic        table_skip;
  logic        table_forward;
  logic [8:0]  error_set;
  logic [8:0]  error_clear;
  logic [31:0] read_value;

  assign clearing = cmd_clear | clear_busy;
  assign decode   = state_q == ACCESS_DECODE;

  // TABLE_DATA accesses that never reach a table: table 3, any write while
  // busy, and writes to the read-only credit table
  assign table_access  = decode & (access_addr_q == ADDR_TABLE_DATA);
  assign table_skip    = (table_sel_q == 2'd3) | (access_write_q & (busy | table_sel_q == 2'd2));
  assign table_forward = table_access & ~table_skip;

  // A request that falls before its access is done was cut by a register
  // reset. The access still completes but is not acknowledged, so a new
  // request raised meanwhile cannot take the old reply, and it is served from
  // IDLE with its own address and data.
  //
  // A core reset holds a raised acknowledge level, and the DONE state, until
  // the request falls, because the register side may already have the level
  // in its synchronizer. The access is then acknowledged once with its own
  // reply and is not performed again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q     <= (ack_level_q && req_seen) ? ACCESS_DONE : ACCESS_IDLE;
      dropped_q   <= 1'b0;
      ack_level_q <= ack_level_q & req_seen;
      tbl_valid   <= 1'b0;
    end else begin
      case (state_q)
        ACCESS_IDLE: begin
          dropped_q <= 1'b0;
          if (req_seen) begin
            state_q <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (table_forward) begin
            state_q   <= ACCESS_TABLE;
            tbl_valid <= 1'b1;
            dropped_q <= !req_seen;
          end else if (!req_seen) begin
            state_q <= ACCESS_IDLE;
          end else begin
            state_q     <= ACCESS_DONE;
            ack_level_q <= 1'b1;
          end
        end
        ACCESS_TABLE: begin
          if (!req_seen) begin
            dropped_q <= 1'b1;
          end
          if (tbl_done) begin
            tbl_valid <= 1'b0;
            if (dropped_q || !req_seen) begin
              state_q <= ACCESS_IDLE;
            end else begin
              state_q     <= ACCESS_DONE;
              ack_level_q <= 1'b1;
            end
          end
        end
        default: begin
          if (!req_seen) begin
            state_q     <= ACCESS_IDLE;
            ack_level_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // The reg-side hold registers are stable while the request level is high.
  always_ff @(posedge core_clk) begin
    if (state_q == ACCESS_IDLE && req_seen) begin
      access_write_q <= hold_write_q;
      access_addr_q  <= hold_addr_q;
      access_wdata_q <= hold_wdata_q;
    end
  end

  // Read data, held until the next access
  always_comb begin
    read_value = '0;
    case (access_addr_q)
      ADDR_ID:                read_value = ID_VALUE;
      ADDR_CONTROL:           read_value = {24'd0, plane_enable_q, 3'd0, enable_q};
      ADDR_XFER:              read_value = {21'd0, rseg_m1_q, 2'd0, xfer_q};
      ADDR_STATUS:            read_value = {17'd0, entries_free, link_up, packers_active & ~busy, clearing, done, busy};
      ADDR_ERROR:             read_value = {23'd0, error_q};
      ADDR_DROPPED_GRANTS:    read_value = {16'd0, dropped_grants_q};
      ADDR_DROPPED_RETURNS:   read_value = {16'd0, dropped_returns_q};
      ADDR_COMPLETE_LO:       read_value = complete_q[31:0];
      ADDR_COMPLETE_HI:       read_value = complete_q[63:32];
      ADDR_COMPLETE_COUNT:    read_value = {25'd0, complete_count_q};
      ADDR_SEGMENTS_SENT:     read_value = segments_sent_q;
      ADDR_SEGMENTS_RETURNED: read_value = segments_returned_q;
      ADDR_TABLE_INDEX:       read_value = {14'd0, table_sel_q, 3'd0, table_index_q};
      default:                read_value = '0;
    endcase
  end

  // The reply word has no reset because it must stay valid while a core reset
  // holds the acknowledge level.
  always_ff @(posedge core_clk) begin
    if (decode && !table_forward) begin
      reply_q <= access_write_q ? 32'd0 : read_value;
    end else if (state_q == ACCESS_TABLE && tbl_done) begin
      reply_q <= access_write_q ? 32'd0 : tbl_rdata;
    end
  end

  // Table access
  assign tbl_write = access_write_q;
  assign tbl_sel   = table_sel_q;
  assign tbl_index = table_index_q;
  assign tbl_wdata = access_wdata_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_index_q <= '0;
      table_sel_q   <= '0;
    end else if (decode && access_write_q && access_addr_q == ADDR_TABLE_INDEX) begin
      table_index_q <= access_wdata_q[12:0];
      table_sel_q   <= access_wdata_q[17:16];
    end else if (state_q == ACCESS_TABLE && tbl_done) begin
      table_index_q <= table_index_q + (table_sel_q == 2'd2 ? 13'd4 : 13'd2);
    end
  end

  // Control and transfer settings
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_q       <= 1'b0;
      plane_enable_q <= '0;
      xfer_q         <= '0;
      rseg_m1_q      <= '0;
    end else if (decode && access_write_q) begin
      if (access_addr_q == ADDR_CONTROL) begin
        enable_q       <= access_wdata_q[0];
        plane_enable_q <= access_wdata_q[7:4];
      end
      if (access_addr_q == ADDR_XFER && !busy) begin
        xfer_q    <= access_wdata_q[5:0];
        rseg_m1_q <= access_wdata_q[10:8];
      end
    end
  end

  assign cfg_enable       = enable_q;
  assign cfg_plane_enable = plane_enable_q;
  assign cfg_xfer         = xfer_q;
  assign cfg_rseg_m1      = rseg_m1_q;

  // Commands, abort first, then clear, then start
  logic command;
  logic start_refused;

  assign command       = decode & access_write_q & (access_addr_q == ADDR_COMMAND);
  assign cmd_abort_next = command & access_wdata_q[1];
  // A start written together with clear_tables is always refused, so the
  // clear acts alone.
  assign start_refused = command & ~access_wdata_q[1]
                       & ((access_wdata_q[2] & busy)
                         | (access_wdata_q[0] & (access_wdata_q[2] | ~enable_q | busy | clearing)));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_start       <= 1'b0;
      cmd_abort       <= 1'b0;
      cmd_abort_after <= 1'b0;
      cmd_clear       <= 1'b0;
    end else begin
      cmd_abort       <= cmd_abort_next;
      cmd_abort_after <= cmd_abort;
      cmd_clear       <= command & ~access_wdata_q[1] & access_wdata_q[2] & ~busy;
      cmd_start       <= command & ~access_wdata_q[1] & ~access_wdata_q[2] & access_wdata_q[0]
                       & enable_q & ~busy & ~clearing;
    end
  end

  // Errors, write 1 to clear, a new event wins
  always_comb begin
    error_set                       = '0;
    error_set[ERR_FAB_FRAMING]      = err_fab_framing != '0;
    error_set[ERR_RX_FRAMING]       = err_rx_framing != '0;
    error_set[ERR_PAIR_MISMATCH]    = err_pair_mismatch != '0;
    error_set[ERR_PAIR_TIMEOUT]     = err_pair_timeout != '0;
    error_set[ERR_SLOT_OVERFLOW]    = err_slot_overflow;
    error_set[ERR_CREDIT_COLLISION] = err_credit_collision;
    error_set[ERR_BUSY_WRITE]       = decode & access_write_q & busy
                                    & ((access_addr_q == ADDR_XFER) | (table_access & ~table_sel_q[1]));
    error_set[ERR_START_REFUSED]    = start_refused;
    error_set[ERR_LINK_DOWN]        = busy & ((link_up_q & ~link_up) != '0);
    error_clear                     = (decode && access_write_q && access_addr_q == ADDR_ERROR)
                                    ? access_wdata_q[8:0] : 9'd0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_q   <= '0;
      link_up_q <= '0;
    end else begin
      error_q   <= (error_q & ~error_clear) | error_set;
      link_up_q <= link_up;
    end
  end

  // Counters
  function automatic logic [2:0] ones(input logic [3:0] pulses);
    return 3'(pulses[0]) + 3'(pulses[1]) + 3'(pulses[2]) + 3'(pulses[3]);
  endfunction

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [2:0] step);
    logic [16:0] sum;
    sum = 17'(value) + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dropped_grants_q    <= '0;
      dropped_returns_q   <= '0;
      segments_sent_q     <= '0;
      segments_returned_q <= '0;
    end else begin
      dropped_grants_q    <= saturate_add(dropped_grants_q, ones(cnt_dropped_grants));
      dropped_returns_q   <= saturate_add(dropped_returns_q, ones(cnt_dropped_returns));
      segments_sent_q     <= segments_sent_q + 32'(ones({2'b00, cnt_segments_sent}));
      segments_returned_q <= segments_returned_q + 32'(ones({2'b00, cnt_segments_returned}));
    end
  end

  // Chunk completion, cleared by an accepted start
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || cmd_start) begin
      complete_q       <= '0;
      complete_count_q <= '0;
    end else if (complete_valid) begin
      complete_q[complete_chunk] <= 1'b1;
      complete_count_q           <= complete_count_q + 7'd1;
    end
  end

endmodule
