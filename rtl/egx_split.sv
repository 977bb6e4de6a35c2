// -----------------------------------------------------------------------------
// egx_split.sv: split table, prefix sums and segment descriptors
// -----------------------------------------------------------------------------

module egx_split (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [5:0]       cfg_xfer,
  input  logic [2:0]       cfg_rseg_m1,
  input  logic             cmd_start,
  input  logic             cmd_abort,
  input  logic             cmd_clear,
  output logic             clearing,

  input  logic             tbl_valid,
  input  logic             tbl_write,
  input  logic [1:0]       tbl_sel,
  input  logic [12:0]      tbl_index,
  input  logic [31:0]      tbl_wdata,
  output logic             tbl_done,
  output logic [31:0]      tbl_rdata,

  input  logic             trk_split_req,
  input  logic [5:0]       trk_split_chunk,
  output logic             split_trk_word_valid,
  output logic [2:0]       split_trk_word_index,
  output logic [127:0]     split_trk_word,

  input  logic             trk_launch_valid,
  input  logic [5:0]       trk_launch_chunk,
  output logic             trk_launch_ready,

  output logic [1:0]       desc_valid,
  input  logic [1:0]       desc_ready,
  output logic [1:0][5:0]  desc_peer,
  output logic [1:0][5:0]  desc_chunk,
  output logic [1:0][5:0]  desc_xfer,
  output logic [1:0][12:0] desc_slot,
  output logic [1:0][2:0]  desc_seg,

  output logic             err_slot_overflow
);

  localparam logic [13:0] SLOT_LIMIT = 14'd8192;
  localparam int          FIFO_DEPTH = 4;

  // Table pipeline requesters
  localparam logic [1:0] USER_WALK0 = 2'd0;
  localparam logic [1:0] USER_WALK1 = 2'd1;
  localparam logic [1:0] USER_ALLOC = 2'd2;
  localparam logic [1:0] USER_TABLE = 2'd3;

  // Walker states
  localparam logic [2:0] WALK_IDLE  = 3'd0;
  localparam logic [2:0] WALK_FETCH = 3'd1;
  localparam logic [2:0] WALK_WAIT  = 3'd2;
  localparam logic [2:0] WALK_PEER  = 3'd3;
  localparam logic [2:0] WALK_EMIT  = 3'd4;

  logic       flush;
  logic [5:0] run_xfer_q;
  logic [2:0] run_rseg_m1_q;

  assign flush = cmd_abort | cmd_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_xfer_q    <= '0;
      run_rseg_m1_q <= '0;
    end else if (cmd_start) begin
      run_xfer_q    <= cfg_xfer;
      run_rseg_m1_q <= cfg_rseg_m1;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear
  // ---------------------------------------------------------------------------

  logic       clear_active_q;
  logic [7:0] clear_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active_q  <= 1'b0;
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
  // Table pipeline
  // ---------------------------------------------------------------------------

  // Requests carry the word {chunk, peer[5:3]}. Bit 0 of the word picks the
  // macro and the rest is the macro address. The macro inputs are
  // registered, so read data is ready for its user in stage 3.
  logic         s1_valid_q;
  logic [1:0]   s1_user_q;
  logic [8:0]   s1_word_q;
  logic         s2_valid_q;
  logic [1:0]   s2_user_q;
  logic [8:0]   s2_word_q;
  logic         s3_valid_q;
  logic [1:0]   s3_user_q;
  logic [8:0]   s3_word_q;

  logic [127:0] rdata_even;
  logic [127:0] rdata_odd;
  logic [127:0] rdata_even_q;
  logic [127:0] rdata_odd_q;
  logic [127:0] s3_data;

  logic         issue;
  logic [1:0]   issue_user;
  logic [8:0]   issue_word;

  logic [1:0]   walk_request;
  logic [1:0]   walk_grant;
  logic [1:0][8:0] walk_word;

  logic         alloc_active_q;
  logic [5:0]   alloc_chunk_q;
  logic [3:0]   alloc_issued_q;

  logic         table_request;
  logic         table_issued_q;
  logic         table_busy;
  logic         table_skip;
  logic         table_misaligned;

  // A table write is a read, modify and write of one word, so nothing else
  // issues while it is in the pipeline. An odd index or one past 4095 reads 0
  // and ignores writes.
  assign table_busy       = (s1_valid_q && s1_user_q == USER_TABLE) || (s2_valid_q && s2_user_q == USER_TABLE)
                         || (s3_valid_q && s3_user_q == USER_TABLE);
  assign table_misaligned = tbl_index[12] | tbl_index[0];
  assign table_request    = tbl_valid & (tbl_sel == 2'd0) & ~table_misaligned & ~table_issued_q;
  assign table_skip       = tbl_valid & (tbl_sel == 2'd0) & table_misaligned & ~tbl_done;

  always_comb begin
    issue      = 1'b0;
    issue_user = USER_WALK0;
    issue_word = walk_word[0];
    walk_grant = '0;
    if (clear_active_q || table_busy) begin
      issue = 1'b0;
    end else if (walk_request[0]) begin
      issue         = 1'b1;
      walk_grant[0] = 1'b1;
    end else if (walk_request[1]) begin
      issue         = 1'b1;
      issue_user    = USER_WALK1;
      issue_word    = walk_word[1];
      walk_grant[1] = 1'b1;
    end else if (alloc_active_q && !alloc_issued_q[3]) begin
      issue      = 1'b1;
      issue_user = USER_ALLOC;
      issue_word = {alloc_chunk_q, alloc_issued_q[2:0]};
    end else if (table_request && !s1_valid_q && !s2_valid_q && !s3_valid_q) begin
      issue      = 1'b1;
      issue_user = USER_TABLE;
      issue_word = tbl_index[11:3];
    end
  end

  // Allocation read of eight words for the tracker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_active_q <= 1'b0;
      alloc_issued_q <= '0;
    end else if (trk_split_req) begin
      alloc_active_q <= 1'b1;
      alloc_issued_q <= '0;
    end else if (issue && issue_user == USER_ALLOC) begin
      alloc_issued_q <= alloc_issued_q + 4'd1;
      if (alloc_issued_q == 4'd7) begin
        alloc_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trk_split_req) begin
      alloc_chunk_q <= trk_split_chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_issued_q <= 1'b0;
    end else if (tbl_done) begin
      table_issued_q <= 1'b0;
    end else if (issue && issue_user == USER_TABLE) begin
      table_issued_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    s1_user_q    <= issue_user;
    s1_word_q    <= issue_word;
    s2_user_q    <= s1_user_q;
    s2_word_q    <= s1_word_q;
    s3_user_q    <= s2_user_q;
    s3_word_q    <= s2_word_q;
    rdata_even_q <= rdata_even;
    rdata_odd_q  <= rdata_odd;
  end

  assign s3_data = s3_word_q[0] ? rdata_odd_q : rdata_even_q;

  // Register-port access: two counts at index and index + 1
  logic [1:0]   table_pair;
  logic [127:0] table_write_data;
  logic         table_write_now;

  assign table_pair      = tbl_index[2:1];
  assign table_write_now = s3_valid_q & (s3_user_q == USER_TABLE) & tbl_write;

  always_comb begin
    table_write_data = s3_data;
    for (int i = 0; i < 4; i++) begin
      if (table_pair == 2'(i)) begin
        table_write_data[32*i +: 32] = tbl_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_done             <= 1'b0;
      split_trk_word_valid <= 1'b0;
    end else begin
      tbl_done             <= (s3_valid_q & (s3_user_q == USER_TABLE)) | table_skip;
      split_trk_word_valid <= s3_valid_q & (s3_user_q == USER_ALLOC);
    end
  end

  always_ff @(posedge clk) begin
    split_trk_word_index <= s3_word_q[2:0];
    split_trk_word       <= s3_data;
    if (s3_valid_q && s3_user_q == USER_TABLE && !tbl_write) begin
      tbl_rdata <= s3_data[32*table_pair +: 32];
    end else begin
      tbl_rdata <= '0;
    end
  end

  // Macros
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][7:0]   macro_address;
  logic [1:0][127:0] macro_wdata;
  logic [1:0]        macro_ce_q;
  logic [1:0]        macro_we_q;
  logic [1:0][7:0]   macro_address_q;
  logic [1:0][127:0] macro_wdata_q;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_ce[m]      = 1'b0;
      macro_we[m]      = 1'b0;
      macro_address[m] = issue_word[8:1];
      macro_wdata[m]   = table_write_data;
      if (clear_active_q) begin
        macro_ce[m]      = 1'b1;
        macro_we[m]      = 1'b1;
        macro_address[m] = clear_address_q;
        macro_wdata[m]   = '0;
      end else if (table_write_now && s3_word_q[0] == m[0]) begin
        macro_ce[m]      = 1'b1;
        macro_we[m]      = 1'b1;
        macro_address[m] = s3_word_q[8:1];
      end else if (issue && issue_word[0] == m[0]) begin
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

  egx_sram_256x128 u_table_even (
    .clk   (clk),
    .ce    (macro_ce_q[0]),
    .we    (macro_we_q[0]),
    .addr  (macro_address_q[0]),
    .wdata (macro_wdata_q[0]),
    .rdata (rdata_even)
  );

  egx_sram_256x128 u_table_odd (
    .clk   (clk),
    .ce    (macro_ce_q[1]),
    .we    (macro_we_q[1]),
    .addr  (macro_address_q[1]),
    .wdata (macro_wdata_q[1]),
    .rdata (rdata_odd)
  );

  // ---------------------------------------------------------------------------
  // Launch
  // ---------------------------------------------------------------------------

  // Each walker takes its own copy of a launched chunk, so the pair that
  // finishes first moves on to the next chunk without waiting for the other.
  logic [1:0]      pending_q;
  logic [5:0]      pending_chunk_q;
  logic            launch_fire;
  logic [1:0]      walk_take;

  assign trk_launch_ready = pending_q == 2'b00;
  assign launch_fire      = trk_launch_valid & trk_launch_ready & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending_q <= '0;
    end else if (launch_fire) begin
      pending_q <= 2'b11;
    end else begin
      pending_q <= pending_q & ~walk_take;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_fire) begin
      pending_chunk_q <= trk_launch_chunk;
    end
  end

  // ---------------------------------------------------------------------------
  // Walkers, one per pair
  // ---------------------------------------------------------------------------

  logic [1:0]             fifo_push;
  logic [1:0][27:0]       fifo_entry;
  logic [1:0]             fifo_full;
  logic [1:0]             overflow;

  for (genvar w = 0; w < 2; w++) begin : g_walk

    logic [2:0]        state_q;
    logic [5:0]        chunk_q;
    logic [2:0]        word_q;
    logic [7:0][15:0]  counts_q;
    logic [7:0]        rest_q;
    logic [2:0]        peer_q;
    logic [13:0]       base_q;
    logic [13:0]       slot_q;
    logic [13:0]       end_q;
    logic [2:0]        seg_q;

    logic              data_here;
    logic              read_in_flight;
    logic [7:0]        nonzero;
    logic [15:0]       count;
    logic [16:0]       run_end;
    logic [13:0]       run_end_clamped;
    logic [13:0]       first_slot;
    logic              parity_offset;
    logic              has_rows;
    logic [13:0]       next_slot;
    logic              last_segment;
    logic              last_slot;
    logic [7:0]        rest_pick;
    logic [2:0]        rest_index;
    logic [7:0]        load_pick;
    logic [2:0]        load_index;

    assign data_here      = s3_valid_q & (s3_user_q == 2'(w));
    assign read_in_flight = (s1_valid_q && s1_user_q == 2'(w)) || (s2_valid_q && s2_user_q == 2'(w))
                         || (s3_valid_q && s3_user_q == 2'(w));

    assign walk_request[w] = state_q == WALK_FETCH;
    assign walk_word[w]    = {chunk_q, word_q};
    assign walk_take[w]    = state_q == WALK_IDLE && pending_q[w] && !read_in_flight;

    // Run of the current peer, with slots above 8191 cut off. The run holds a
    // slot of this pair's parity when its count exceeds the parity offset.
    assign parity_offset = base_q[0] ^ 1'(w);

    always_comb begin
      // Tested in both macros' words before the select, so the zero test does
      // not wait for the 128-bit data select
      for (int i = 0; i < 8; i++) begin
        nonzero[i] = s3_word_q[0] ? (rdata_odd_q[16*i +: 16] != 16'd0) : (rdata_even_q[16*i +: 16] != 16'd0);
      end
      count           = counts_q[peer_q];
      run_end         = 17'(base_q) + 17'(count);
      run_end_clamped = run_end > 17'(SLOT_LIMIT) ? SLOT_LIMIT : run_end[13:0];
      first_slot      = base_q + 14'(parity_offset);
      has_rows        = (parity_offset ? count > 16'd1 : count != 16'd0) & (first_slot < SLOT_LIMIT);
      next_slot       = slot_q + 14'd2;
      last_segment    = seg_q == run_rseg_m1_q;
      last_slot       = next_slot >= end_q;
      rest_pick       = rest_q & (~rest_q + 8'd1);
      load_pick       = nonzero & (~nonzero + 8'd1);
      rest_index      = '0;
      load_index      = '0;
      for (int i = 0; i < 8; i++) begin
        if (rest_pick[i]) begin
          rest_index = 3'(i);
        end
        if (load_pick[i]) begin
          load_index = 3'(i);
        end
      end
    end

    assign overflow[w] = state_q == WALK_PEER && run_end > 17'(SLOT_LIMIT);

    assign fifo_push[w]  = state_q == WALK_EMIT && !fifo_full[w];
    assign fifo_entry[w] = {word_q, peer_q, chunk_q, slot_q[12:0], seg_q};

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        state_q <= WALK_IDLE;
      end else begin
        case (state_q)
          WALK_IDLE: begin
            if (walk_take[w]) begin
              state_q <= WALK_FETCH;
            end
          end
          WALK_FETCH: begin
            if (walk_grant[w]) begin
              state_q <= WALK_WAIT;
            end
          end
          WALK_WAIT: begin
            if (data_here) begin
              if (nonzero != 8'd0) begin
                state_q <= WALK_PEER;
              end else if (word_q == 3'd7) begin
                state_q <= WALK_IDLE;
              end else begin
                state_q <= WALK_FETCH;
              end
            end
          end
          WALK_PEER: begin
            if (has_rows) begin
              state_q <= WALK_EMIT;
            end else if (rest_q != 8'd0) begin
              state_q <= WALK_PEER;
            end else if (word_q == 3'd7) begin
              state_q <= WALK_IDLE;
            end else begin
              state_q <= WALK_FETCH;
            end
          end
          WALK_EMIT: begin
            if (fifo_push[w] && last_segment && last_slot) begin
              if (rest_q != 8'd0) begin
                state_q <= WALK_PEER;
              end else if (word_q == 3'd7) begin
                state_q <= WALK_IDLE;
              end else begin
                state_q <= WALK_FETCH;
              end
            end
          end
          default: begin
            state_q <= WALK_IDLE;
          end
        endcase
      end
    end

    // Slot base, kept across chunks and cleared by a start
    always_ff @(posedge clk) begin
      if (!rst_n || cmd_start) begin
        base_q <= '0;
      end else if (state_q == WALK_PEER && !has_rows) begin
        base_q <= run_end_clamped;
      end else if (fifo_push[w] && last_segment && last_slot) begin
        base_q <= end_q;
      end
    end

    always_ff @(posedge clk) begin
      if (walk_take[w]) begin
        chunk_q <= pending_chunk_q;
        word_q  <= '0;
      end else if (state_q == WALK_WAIT && data_here && nonzero == 8'd0) begin
        word_q <= word_q + 3'd1;
      end else if (state_q == WALK_PEER && !has_rows && rest_q == 8'd0) begin
        word_q <= word_q + 3'd1;
      end else if (fifo_push[w] && last_segment && last_slot && rest_q == 8'd0) begin
        word_q <= word_q + 3'd1;
      end

      if (state_q == WALK_WAIT && data_here) begin
        counts_q <= s3_data;
        peer_q   <= load_index;
        rest_q   <= nonzero & ~load_pick;
      end else if ((state_q == WALK_PEER && !has_rows) || (fifo_push[w] && last_segment && last_slot)) begin
        peer_q <= rest_index;
        rest_q <= rest_q & ~rest_pick;
      end

      if (state_q == WALK_PEER) begin
        slot_q <= first_slot;
        end_q  <= run_end_clamped;
        seg_q  <= '0;
      end else if (fifo_push[w]) begin
        if (last_segment) begin
          slot_q <= next_slot;
          seg_q  <= '0;
        end else begin
          seg_q <= seg_q + 3'd1;
        end
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_slot_overflow <= 1'b0;
    end else begin
      err_slot_overflow <= overflow != 2'b00;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor queues
  // ---------------------------------------------------------------------------

  for (genvar q = 0; q < 2; q++) begin : g_queue

    logic [FIFO_DEPTH-1:0][27:0] entry_q;
    logic [1:0]                  write_q;
    logic [1:0]                  read_q;
    logic [2:0]                  fill_q;
    logic                        pop;
    logic [27:0]                 head;

    assign pop           = desc_valid[q] & desc_ready[q];
    assign fifo_full[q]  = fill_q == 3'(FIFO_DEPTH);
    assign desc_valid[q] = fill_q != 3'd0;
    assign head          = entry_q[read_q];

    assign desc_peer[q]  = head[27:22];
    assign desc_chunk[q] = head[21:16];
    assign desc_slot[q]  = head[15:3];
    assign desc_seg[q]   = head[2:0];
    assign desc_xfer[q]  = run_xfer_q;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_q <= '0;
        read_q  <= '0;
        fill_q  <= '0;
      end else begin
        if (fifo_push[q]) begin
          write_q <= write_q + 2'd1;
        end
        if (pop) begin
          read_q <= read_q + 2'd1;
        end
        fill_q <= fill_q + 3'(fifo_push[q]) - 3'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (fifo_push[q]) begin
        entry_q[write_q] <= fifo_entry[q];
      end
    end

  end

endmodule
