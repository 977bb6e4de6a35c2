// -----------------------------------------------------------------------------
// egx_credit.sv: grant decode and grant record table
// -----------------------------------------------------------------------------

module egx_credit (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [5:0]      cfg_xfer,
  input  logic            cmd_start,
  input  logic            cmd_clear,
  output logic            clearing,

  input  logic            tbl_valid,
  input  logic            tbl_write,
  input  logic [1:0]      tbl_sel,
  input  logic [12:0]     tbl_index,
  output logic            tbl_done,
  output logic [31:0]     tbl_rdata,

  input  logic [3:0]      grant_valid,
  output logic [3:0]      grant_ready,
  input  logic [3:0][5:0] grant_xfer,
  input  logic [3:0][5:0] grant_chunk,
  input  logic [3:0][5:0] grant_peer,

  output logic [3:0]      cg_valid,
  output logic [3:0][5:0] cg_xfer,
  output logic [3:0][5:0] cg_chunk,
  output logic [3:0][5:0] cg_peer,

  input  logic            trk_credit_req,
  input  logic [5:0]      trk_credit_chunk,
  input  logic [5:0]      trk_credit_xfer,
  output logic            credit_trk_word_valid,
  output logic [2:0]      credit_trk_word_index,
  output logic [63:0]     credit_trk_word,

  output logic            err_credit_collision,
  output logic [3:0]      cnt_dropped_grants
);

  localparam int QUEUE_DEPTH = 4;

  // Operation kinds in the table pipeline
  localparam logic [1:0] OP_GRANT = 2'd0;
  localparam logic [1:0] OP_ALLOC = 2'd1;
  localparam logic [1:0] OP_TABLE = 2'd2;

  // ---------------------------------------------------------------------------
  // Hardware clear
  // ---------------------------------------------------------------------------

  // The table is cleared after every core reset, so the clear starts from reset.
  logic       clear_active_q;
  logic [7:0] clear_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active_q  <= 1'b1;
      clear_address_q <= '0;
    end else if (cmd_clear) begin
      clear_active_q  <= 1'b1;
      clear_address_q <= '0;
    end else if (clear_active_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'd255) begin
        clear_active_q <= 1'b0;
      end
    end
  end

  assign clearing = clear_active_q;

  // ---------------------------------------------------------------------------
  // Allocation window
  // ---------------------------------------------------------------------------

  // Chunks below alloc_next_q of run_xfer_q have a tracker entry (or had one),
  // so their grants go to the tracker only. A grant taken in the cycle of the
  // tracker's request is still written, and the allocation read waits for it.
  logic       run_valid_q;
  logic [5:0] run_xfer_q;
  logic [6:0] alloc_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid_q  <= 1'b0;
      run_xfer_q   <= '0;
      alloc_next_q <= '0;
    end else if (cmd_start) begin
      run_valid_q  <= 1'b1;
      run_xfer_q   <= cfg_xfer;
      alloc_next_q <= '0;
    end else if (trk_credit_req) begin
      run_xfer_q   <= trk_credit_xfer;
      alloc_next_q <= {1'b0, trk_credit_chunk} + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant decode (edge 2)
  // ---------------------------------------------------------------------------

  logic [3:0] grant_take;
  logic [3:0] grant_current;
  logic [3:0] grant_next;
  logic [3:0] grant_has_entry;
  logic [3:0] grant_store;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_take[p]      = grant_valid[p] & grant_ready[p];
      grant_current[p]   = grant_xfer[p] == cfg_xfer;
      grant_next[p]      = grant_xfer[p] == cfg_xfer + 6'd1;
      grant_has_entry[p] = run_valid_q & (grant_xfer[p] == run_xfer_q) & ({1'b0, grant_chunk[p]} < alloc_next_q);
      grant_store[p]     = grant_take[p] & ((grant_current[p] & ~grant_has_entry[p]) | grant_next[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cg_valid           <= '0;
      cnt_dropped_grants <= '0;
    end else begin
      cg_valid           <= grant_take & grant_current;
      cnt_dropped_grants <= grant_take & ~grant_current & ~grant_next;
    end
  end

  always_ff @(posedge clk) begin
    cg_xfer  <= grant_xfer;
    cg_chunk <= grant_chunk;
    cg_peer  <= grant_peer;
  end

  // ---------------------------------------------------------------------------
  // Record write queues, one per plane
  // ---------------------------------------------------------------------------

  // Shift queues, so the head is always slot 0. The slot that takes a new
  // grant is found for both cases, with and without a pop, so the pop only
  // selects between two prepared queues.
  logic [3:0][QUEUE_DEPTH-1:0]       queue_valid_q;
  logic [3:0][QUEUE_DEPTH-1:0][17:0] queue_entry_q;
  logic [3:0][QUEUE_DEPTH-1:0]       queue_valid_next;
  logic [3:0][QUEUE_DEPTH-1:0][17:0] queue_entry_next;
  logic [3:0][QUEUE_DEPTH:0]         queue_valid_ext;
  logic [3:0][QUEUE_DEPTH-1:0]       queue_below_valid;
  logic [3:0][QUEUE_DEPTH-1:0]       insert_kept;
  logic [3:0][QUEUE_DEPTH-1:0]       insert_shifted;
  logic [3:0]                        queue_pop;
  logic [3:0][17:0]                  queue_head;
  logic [3:0]                        queue_head_valid;
  logic [3:0][17:0]                  grant_entry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_head[p]        = queue_entry_q[p][0];
      queue_head_valid[p]  = queue_valid_q[p][0];
      grant_entry[p]       = {grant_xfer[p], grant_chunk[p], grant_peer[p]};
      queue_valid_ext[p]   = {1'b0, queue_valid_q[p]};
      queue_below_valid[p] = {queue_valid_q[p][QUEUE_DEPTH-2:0], 1'b1};
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        insert_kept[p][j]    = grant_store[p] & ~queue_valid_q[p][j] & queue_below_valid[p][j];
        insert_shifted[p][j] = grant_store[p] & ~queue_valid_ext[p][j+1] & queue_valid_ext[p][j];
        if (queue_pop[p]) begin
          queue_valid_next[p][j] = queue_valid_ext[p][j+1] | insert_shifted[p][j];
          queue_entry_next[p][j] = insert_shifted[p][j] ? grant_entry[p]
                                 : queue_entry_q[p][(j == QUEUE_DEPTH - 1) ? j : j + 1];
        end else begin
          queue_valid_next[p][j] = queue_valid_q[p][j] | insert_kept[p][j];
          queue_entry_next[p][j] = insert_kept[p][j] ? grant_entry[p] : queue_entry_q[p][j];
        end
      end
    end
  end

  // A clear drops the queued grants along with the table contents.
  always_ff @(posedge clk) begin
    if (!rst_n || cmd_clear) begin
      queue_valid_q <= '0;
      grant_ready   <= '0;
    end else begin
      queue_valid_q <= queue_valid_next;
      for (int p = 0; p < 4; p++) begin
        grant_ready[p] <= ~clear_active_q & ~queue_valid_next[p][QUEUE_DEPTH-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_entry_q <= queue_entry_next;
  end

  // ---------------------------------------------------------------------------
  // Table pipeline
  // ---------------------------------------------------------------------------

  // The macro inputs are registered, so a read chosen in one cycle reaches
  // the macro in stage 1, its data comes out in stage 2, and stage 3
  // modifies the registered data and sends it back as a write.
  logic        s1_valid_q;
  logic [1:0]  s1_kind_q;
  logic [17:0] s1_entry_q;
  logic        s2_valid_q;
  logic [1:0]  s2_kind_q;
  logic [17:0] s2_entry_q;
  logic        s3_valid_q;
  logic [1:0]  s3_kind_q;
  logic [17:0] s3_entry_q;
  logic        s1_writes;
  logic        s2_writes;
  logic        s3_writes;

  logic [63:0] rdata_even;
  logic [63:0] rdata_odd;
  logic [63:0] rdata_even_q;
  logic [63:0] rdata_odd_q;

  // Issue choice
  logic        issue;
  logic [1:0]  issue_kind;
  logic [17:0] issue_entry;
  logic [3:0]  grant_pick;

  // Allocation service
  logic        alloc_pending_q;
  logic        alloc_active_q;
  logic [5:0]  alloc_chunk_q;
  logic [5:0]  alloc_xfer_q;
  logic [3:0]  alloc_issued_q;
  logic        alloc_blocked;

  // Register-port read
  logic        table_issued_q;
  logic        table_read;
  logic        table_skip;
  logic        table_misaligned;

  logic [1:0]  round_q;

  assign s1_writes = s1_kind_q != OP_TABLE;
  assign s2_writes = s2_kind_q != OP_TABLE;
  assign s3_writes = s3_kind_q != OP_TABLE;

  // A read waits while stage 3 writes the same macro. It also waits while
  // stage 1 or 2 holds a write of the same word, which would otherwise be lost.
  logic [1:0] macro_writing;
  logic [1:0] word_pending;
  logic [1:0][8:0] pending_word;

  assign macro_writing   = {s3_valid_q & s3_writes & s3_entry_q[3], s3_valid_q & s3_writes & ~s3_entry_q[3]};
  assign word_pending    = {s2_valid_q & s2_writes, s1_valid_q & s1_writes};
  assign pending_word[0] = s1_entry_q[11:3];
  assign pending_word[1] = s2_entry_q[11:3];

  function automatic logic port_free(input logic [8:0] word, input logic [1:0] writing,
                                     input logic [1:0] pending, input logic [1:0][8:0] pending_at);
    return !writing[word[0]]
        && !(pending[0] && pending_at[0] == word)
        && !(pending[1] && pending_at[1] == word);
  endfunction

  // Queued or in-flight record of the chunk under allocation
  always_comb begin
    alloc_blocked = (s1_valid_q && s1_kind_q == OP_GRANT && s1_entry_q[11:6] == alloc_chunk_q)
                 || (s2_valid_q && s2_kind_q == OP_GRANT && s2_entry_q[11:6] == alloc_chunk_q)
                 || (s3_valid_q && s3_kind_q == OP_GRANT && s3_entry_q[11:6] == alloc_chunk_q);
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (queue_valid_q[p][j] && queue_entry_q[p][j][11:6] == alloc_chunk_q) begin
          alloc_blocked = 1'b1;
        end
      end
    end
  end

  // Round-robin choice among the queue heads that may issue
  logic [3:0] grant_eligible;
  logic [7:0] eligible_twice;
  logic [7:0] first_after;
  logic [3:0] round_pick;
  logic [3:0] round_mask;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_eligible[p] = queue_head_valid[p] & port_free(queue_head[p][11:3], macro_writing, word_pending, pending_word);
    end
    round_mask     = 4'b1111 << round_q;
    eligible_twice = {grant_eligible, grant_eligible & round_mask};
    first_after    = eligible_twice & (~eligible_twice + 8'd1);
    round_pick     = first_after[7:4] | first_after[3:0];
  end

  // Entries are {xfer, chunk, peer}, so bits [11:3] name the word and bit 3
  // the macro.
  always_comb begin
    issue       = 1'b0;
    issue_kind  = OP_GRANT;
    issue_entry = '0;
    grant_pick  = '0;
    if (clear_active_q || cmd_clear) begin
      issue = 1'b0;
    end else if (alloc_active_q) begin
      issue_kind  = OP_ALLOC;
      issue_entry = {alloc_xfer_q, alloc_chunk_q, alloc_issued_q[2:0], 3'd0};
      issue       = ~alloc_issued_q[3]
                  & port_free(issue_entry[11:3], macro_writing, word_pending, pending_word);
    end else begin
      if (grant_eligible != 4'd0) begin
        issue      = 1'b1;
        issue_kind = OP_GRANT;
        grant_pick = round_pick;
        for (int p = 0; p < 4; p++) begin
          issue_entry = issue_entry | (queue_head[p] & {18{round_pick[p]}});
        end
      end
      if (!issue && table_read
          && port_free(tbl_index[11:3], macro_writing, word_pending, pending_word)) begin
        issue       = 1'b1;
        issue_kind  = OP_TABLE;
        issue_entry = {6'd0, tbl_index[11:0]};
      end
    end
  end

  assign queue_pop = grant_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pending_q <= 1'b0;
      alloc_active_q  <= 1'b0;
      alloc_issued_q  <= '0;
    end else begin
      if (trk_credit_req) begin
        alloc_pending_q <= 1'b1;
      end else if (alloc_pending_q && !alloc_blocked && !clear_active_q) begin
        alloc_pending_q <= 1'b0;
        alloc_active_q  <= 1'b1;
        alloc_issued_q  <= '0;
      end
      if (alloc_active_q && issue) begin
        alloc_issued_q <= alloc_issued_q + 4'd1;
      end
      if (alloc_active_q && alloc_issued_q[3]) begin
        alloc_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trk_credit_req) begin
      alloc_chunk_q <= trk_credit_chunk;
      alloc_xfer_q  <= trk_credit_xfer;
    end
  end

  // Table 2 is read only. A write, an index that is not a multiple of 4 or
  // one past 4095 finishes at once and reads 0.
  assign table_misaligned = tbl_index[12] | (tbl_index[1:0] != 2'd0);
  assign table_read       = tbl_valid & (tbl_sel == 2'd2) & ~tbl_write & ~table_misaligned & ~table_issued_q;
  assign table_skip       = tbl_valid & (tbl_sel == 2'd2) & (tbl_write | table_misaligned) & ~tbl_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_issued_q <= 1'b0;
    end else if (tbl_done) begin
      table_issued_q <= 1'b0;
    end else if (issue && issue_kind == OP_TABLE) begin
      table_issued_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_q <= '0;
    end else if (grant_pick != '0) begin
      round_q <= round_q + 2'd1;
    end
  end

  // A clear drops the operations in flight, so none writes after it.
  always_ff @(posedge clk) begin
    if (!rst_n || cmd_clear) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= issue;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind_q    <= issue_kind;
    s1_entry_q   <= issue_entry;
    s2_kind_q    <= s1_kind_q;
    s2_entry_q   <= s1_entry_q;
    s3_kind_q    <= s2_kind_q;
    s3_entry_q   <= s2_entry_q;
    rdata_even_q <= rdata_even;
    rdata_odd_q  <= rdata_odd;
  end

  // ---------------------------------------------------------------------------
  // Modify and write back (stage 3)
  // ---------------------------------------------------------------------------

  logic [63:0] s3_word_data;
  logic [63:0] s3_write_data;
  logic [2:0]  s3_slot;
  logic [5:0]  s3_xfer;
  logic [5:0]  keep_xfer;
  logic        record_granted;
  logic [5:0]  record_xfer;
  logic        record_live;
  logic [5:0]  cfg_xfer_next_q;
  logic        run_started;
  logic        collision;

  assign s3_word_data   = s3_entry_q[3] ? rdata_odd_q : rdata_even_q;
  assign s3_slot        = s3_entry_q[2:0];
  assign s3_xfer        = s3_entry_q[17:12];
  assign keep_xfer      = s3_xfer + 6'd1;
  assign record_granted = s3_word_data[8*s3_slot+7];
  assign record_xfer    = s3_word_data[8*s3_slot +: 6];
  assign record_live    = (record_xfer == cfg_xfer) || (record_xfer == cfg_xfer_next_q);
  assign run_started    = run_valid_q & (run_xfer_q == cfg_xfer);

  always_ff @(posedge clk) begin
    cfg_xfer_next_q <= cfg_xfer + 6'd1;
  end

  // Records: [7] granted, [6] duplicate, [5:0] xfer
  //
  // No peer may grant N+1 before transfer N (cfg_xfer) has started, so a
  // meeting of the two live grants of one run is a collision only until then.
  // After the start they meet only for a run of N without rows, which no entry
  // waits for, so the grant of N+1 is kept in either order.
  always_comb begin
    s3_write_data = s3_word_data;
    collision     = 1'b0;
    if (s3_kind_q == OP_ALLOC) begin
      for (int i = 0; i < 8; i++) begin
        if (!(s3_word_data[8*i+7] && s3_word_data[8*i +: 6] == keep_xfer)) begin
          s3_write_data[8*i +: 8] = 8'd0;
        end
      end
    end else if (record_granted && record_xfer == s3_xfer) begin
      for (int i = 0; i < 8; i++) begin
        if (s3_slot == 3'(i)) begin
          s3_write_data[8*i+6] = 1'b1;
        end
      end
    end else if (record_granted && record_live && !run_started) begin
      collision = 1'b1;
    end else if (record_granted && record_xfer == cfg_xfer_next_q) begin
      // Grant of N+1 kept
    end else begin
      // Empty, stale, or N's record under a grant of N+1
      for (int i = 0; i < 8; i++) begin
        if (s3_slot == 3'(i)) begin
          s3_write_data[8*i +: 8] = {2'b10, s3_xfer};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_credit_collision  <= 1'b0;
      credit_trk_word_valid <= 1'b0;
      tbl_done              <= 1'b0;
    end else begin
      err_credit_collision  <= s3_valid_q & (s3_kind_q == OP_GRANT) & collision;
      credit_trk_word_valid <= s3_valid_q & (s3_kind_q == OP_ALLOC);
      tbl_done              <= (s3_valid_q & (s3_kind_q == OP_TABLE)) | table_skip;
    end
  end

  always_ff @(posedge clk) begin
    credit_trk_word_index <= s3_entry_q[5:3];
    credit_trk_word       <= s3_word_data;
    if (s3_valid_q && s3_kind_q == OP_TABLE) begin
      tbl_rdata <= s3_slot[2] ? s3_word_data[63:32] : s3_word_data[31:0];
    end else begin
      tbl_rdata <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_address;
  logic [1:0][63:0] macro_wdata;
  logic [1:0]       macro_ce_q;
  logic [1:0]       macro_we_q;
  logic [1:0][7:0]  macro_address_q;
  logic [1:0][63:0] macro_wdata_q;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_ce[m]      = 1'b0;
      macro_we[m]      = 1'b0;
      macro_address[m] = {issue_entry[11:6], issue_entry[5:4]};
      macro_wdata[m]   = s3_write_data;
      if (clear_active_q) begin
        macro_ce[m]      = 1'b1;
        macro_we[m]      = 1'b1;
        macro_address[m] = clear_address_q;
        macro_wdata[m]   = '0;
      end else if (s3_valid_q && s3_writes && s3_entry_q[3] == m[0]) begin
        macro_ce[m]      = 1'b1;
        macro_we[m]      = 1'b1;
        macro_address[m] = {s3_entry_q[11:6], s3_entry_q[5:4]};
      end else if (issue && issue_entry[3] == m[0]) begin
        macro_ce[m] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce_q <= '0;
      macro_we_q <= '0;
    end else begin
      macro_ce_q <= macro_ce;
      macro_we_q <= macro_we;
    end
  end

  always_ff @(posedge clk) begin
    macro_address_q <= macro_address;
    macro_wdata_q   <= macro_wdata;
  end

  egx_sram_256x64 u_table_even (
    .clk   (clk),
    .ce    (macro_ce_q[0]),
    .we    (macro_we_q[0]),
    .addr  (macro_address_q[0]),
    .wdata (macro_wdata_q[0]),
    .rdata (rdata_even)
  );

  egx_sram_256x64 u_table_odd (
    .clk   (clk),
    .ce    (macro_ce_q[1]),
    .we    (macro_we_q[1]),
    .addr  (macro_address_q[1]),
    .wdata (macro_wdata_q[1]),
    .rdata (rdata_odd)
  );

endmodule
