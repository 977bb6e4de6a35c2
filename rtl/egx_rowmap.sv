// -----------------------------------------------------------------------------
// egx_rowmap.sv: slot to token row map with two lookup ports
// -----------------------------------------------------------------------------

module egx_rowmap (
  input  logic                  clk,
  input  logic                  rst_n,

  // Lookups, port 0 for even slots, port 1 for odd slots
  input  logic [1:0]            lookup_valid,
  input  logic [1:0][12:0]      lookup_slot,
  output logic [1:0][12:0]      lookup_row,

  // Table access from the register file
  input  logic                  tbl_valid,
  input  logic                  tbl_write,
  input  logic [1:0]            tbl_sel,
  input  logic [12:0]           tbl_index,
  input  logic [31:0]           tbl_wdata,
  output logic                  tbl_done,
  output logic [31:0]           tbl_rdata,

  // Clear command
  input  logic                  cmd_clear,
  output logic                  clearing
);

  localparam logic [1:0] TABLE_ROWMAP = 2'd1;

  typedef enum logic [2:0] {
    TBL_IDLE,
    TBL_READ,
    TBL_WAIT,
    TBL_USE,
    TBL_REPLY
  } tbl_state_t;

  // Macro m holds slots with slot[0] = m[1] and slot[12] = m[0]
  logic [3:0]            mem_ce;
  logic [3:0]            mem_we;
  logic [3:0][7:0]       mem_addr;
  logic [3:0][127:0]     mem_wdata;
  logic [3:0][127:0]     mem_rdata;
  logic [3:0][127:0]     word_q;

  // ---------------------------------------------------------------------------
  // Table access and clear state
  // ---------------------------------------------------------------------------

  tbl_state_t   tbl_state_q;
  logic         tbl_valid_d_q;
  logic         tbl_start;
  logic         tbl_write_q;
  logic [12:4]  tbl_index_q;
  logic [31:0]  tbl_wdata_q;
  logic         lookup_any;
  logic         tbl_read_issue;
  logic         tbl_write_issue;
  logic [7:0]   clear_addr_q;
  logic         clear_issue;

  // A request is taken on its first cycle, so a held or a pulsed tbl_valid both work
  assign tbl_start  = tbl_valid & ~tbl_valid_d_q & (tbl_sel == TABLE_ROWMAP);
  assign lookup_any = |lookup_valid;

  // Lookups have a fixed latency and always win the macros
  assign clear_issue     = clearing & ~lookup_any;
  assign tbl_read_issue  = (tbl_state_q == TBL_READ) & ~clearing & ~lookup_any;
  assign tbl_write_issue = (tbl_state_q == TBL_USE) & tbl_write_q & ~lookup_any;

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  logic [3:0][7:0]   write_pick_q;
  logic [3:0][127:0] word_modified;

  // Entries go in pairs, so index bit 0 is always zero
  logic unused_index_bit;
  assign unused_index_bit = tbl_index[0];

  // Entry writes take constant positions, because simulators differ on a
  // part-select at a variable offset, which some readers lower to one. Each
  // macro has its own one-hot copy of the entry to bound the select fan-out.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      word_modified[m] = word_q[m];
      for (int i = 0; i < 8; i++) begin
        if (write_pick_q[m][i]) begin
          word_modified[m][16*i +: 16] = (m >= 2) ? tbl_wdata_q[31:16] : tbl_wdata_q[15:0];
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mem_ce[m]    = 1'b0;
      mem_we[m]    = 1'b0;
      mem_addr[m]  = tbl_index_q[11:4];
      mem_wdata[m] = word_modified[m];

      // Lookup
      if (lookup_valid[m / 2] && lookup_slot[m / 2][12] == 1'(m % 2)) begin
        mem_ce[m]   = 1'b1;
        mem_addr[m] = lookup_slot[m / 2][11:4];
      end

      // Clear
      if (clear_issue) begin
        mem_ce[m]    = 1'b1;
        mem_we[m]    = 1'b1;
        mem_addr[m]  = clear_addr_q;
        mem_wdata[m] = '0;
      end

      // Register port read and write back
      if ((tbl_read_issue || tbl_write_issue) && tbl_index_q[12] == 1'(m % 2)) begin
        mem_ce[m] = 1'b1;
        mem_we[m] = tbl_write_issue;
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    egx_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (mem_ce[m]),
      .we    (mem_we[m]),
      .addr  (mem_addr[m]),
      .wdata (mem_wdata[m]),
      .rdata (mem_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    word_q <= mem_rdata;
  end

  // ---------------------------------------------------------------------------
  // Lookup ports
  // ---------------------------------------------------------------------------

  logic [1:0]        upper1_q;
  logic [1:0]        upper2_q;
  logic [1:0][2:0]   entry1_q;
  logic [1:0][2:0]   entry2_q;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      upper1_q[q] <= lookup_slot[q][12];
      entry1_q[q] <= lookup_slot[q][3:1];
    end
    upper2_q <= upper1_q;
    entry2_q <= entry1_q;
  end

  for (genvar q = 0; q < 2; q++) begin : g_port
    logic [127:0] word;

    assign word          = upper2_q[q] ? word_q[2 * q + 1] : word_q[2 * q];
    assign lookup_row[q] = word[16 * entry2_q[q] +: 13];
  end

  // ---------------------------------------------------------------------------
  // Register port sequence
  // ---------------------------------------------------------------------------

  logic [15:0]  read_pick_q;
  logic [31:0]  read_pair;
  logic [31:0]  read_pair_q;

  // The entry select is decoded once at the start into one-hot registers apart
  // from tbl_index_q, which also drives the macro addresses.
  always_comb begin
    read_pair = '0;
    for (int u = 0; u < 2; u++) begin
      for (int i = 0; i < 8; i++) begin
        if (read_pick_q[8 * u + i]) begin
          read_pair = read_pair | {word_q[2 + u][16 * i +: 16], word_q[u][16 * i +: 16]};
        end
      end
    end
  end

  // The request is sampled in every idle cycle rather than on tbl_start, to
  // keep the register file's long wires out of the load enable.
  always_ff @(posedge clk) begin
    if (tbl_state_q == TBL_IDLE) begin
      tbl_write_q <= tbl_write;
      tbl_index_q <= tbl_index[12:4];
      tbl_wdata_q <= tbl_wdata;
      read_pick_q <= 16'd1 << {tbl_index[12], tbl_index[3:1]};
      for (int m = 0; m < 4; m++) begin
        write_pick_q[m] <= 8'd1 << tbl_index[3:1];
      end
    end
    if (tbl_state_q == TBL_USE) begin
      read_pair_q <= read_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_state_q   <= TBL_IDLE;
      tbl_valid_d_q <= 1'b0;
      tbl_done      <= 1'b0;
      tbl_rdata     <= 32'd0;
      clearing      <= 1'b0;
      clear_addr_q  <= 8'd0;
    end else begin
      tbl_valid_d_q <= tbl_valid;
      tbl_done      <= 1'b0;
      tbl_rdata     <= 32'd0;

      case (tbl_state_q)
        TBL_IDLE: begin
          if (tbl_start) begin
            tbl_state_q <= TBL_READ;
          end
        end
        TBL_READ: begin
          if (tbl_read_issue) begin
            tbl_state_q <= TBL_WAIT;
          end
        end
        TBL_WAIT: begin
          tbl_state_q <= TBL_USE;
        end
        TBL_USE: begin
          // A lookup in the write cycle may replace the read words, so the access starts again
          if (!tbl_write_q) begin
            tbl_state_q <= TBL_REPLY;
          end else if (tbl_write_issue) begin
            tbl_done    <= 1'b1;
            tbl_state_q <= TBL_IDLE;
          end else begin
            tbl_state_q <= TBL_READ;
          end
        end
        TBL_REPLY: begin
          tbl_done    <= 1'b1;
          tbl_rdata   <= read_pair_q;
          tbl_state_q <= TBL_IDLE;
        end
        default: begin
          tbl_state_q <= TBL_IDLE;
        end
      endcase

      // Clear all four macros in 256 free cycles
      if (cmd_clear) begin
        clearing     <= 1'b1;
        clear_addr_q <= 8'd0;
      end else if (clear_issue) begin
        clear_addr_q <= clear_addr_q + 8'd1;
        if (clear_addr_q == 8'd255) begin
          clearing <= 1'b0;
        end
      end
    end
  end

endmodule
