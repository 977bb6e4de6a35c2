// -----------------------------------------------------------------------------
// egx_tracker.sv: chunk tracker with one-cycle wakeup loop
// -----------------------------------------------------------------------------

module egx_tracker #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [5:0]      cfg_xfer,
  input  logic [2:0]      cfg_rseg_m1,
  input  logic            cmd_start,
  input  logic            cmd_abort,

  output logic            trk_split_req,
  output logic [5:0]      trk_split_chunk,
  input  logic            split_trk_word_valid,
  input  logic [2:0]      split_trk_word_index,
  input  logic [127:0]    split_trk_word,

  output logic            trk_credit_req,
  output logic [5:0]      trk_credit_chunk,
  output logic [5:0]      trk_credit_xfer,
  input  logic            credit_trk_word_valid,
  input  logic [2:0]      credit_trk_word_index,
  input  logic [63:0]     credit_trk_word,

  output logic            trk_launch_valid,
  output logic [5:0]      trk_launch_chunk,
  input  logic            trk_launch_ready,

  input  logic [3:0]      cg_valid,
  input  logic [3:0][5:0] cg_xfer,
  input  logic [3:0][5:0] cg_chunk,
  input  logic [3:0][5:0] cg_peer,

  input  logic [3:0]      ret_valid,
  input  logic [3:0][5:0] ret_xfer,
  input  logic [3:0][5:0] ret_chunk,

  output logic            complete_valid,
  output logic [5:0]      complete_chunk,
  output logic            busy,
  output logic            done,
  output logic [6:0]      entries_free,
  output logic            err_early_grant
);

  localparam int ENTRIES    = TRACKER_ENTRIES;
  localparam int COUNT_BITS = 18;

  if (TRACKER_ENTRIES < 24 || TRACKER_ENTRIES > 64) begin : g_entries_range
    $error("egx_tracker: TRACKER_ENTRIES must lie in 24..64");
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  logic                busy_q;
  logic                done_q;
  logic [5:0]          run_xfer_q;
  logic [2:0]          run_rseg_m1_q;
  logic [6:0]          next_chunk_q;
  logic [6:0]          completed_q;
  logic [6:0]          free_count_q;
  logic                restart;

  logic [ENTRIES-1:0]  alloc_ptr_q;
  logic [ENTRIES-1:0]  launch_ptr_q;
  logic [ENTRIES-1:0]  free_ptr_q;

  logic                alloc_fire;
  logic                launch_fire;
  logic                free_fire;
  logic                report_fire;
  logic [ENTRIES-1:0]  report_pick;

  assign restart = cmd_start | cmd_abort;

  function automatic logic [ENTRIES-1:0] rotate(input logic [ENTRIES-1:0] pointer);
    return {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      done_q        <= 1'b0;
      run_xfer_q    <= '0;
      run_rseg_m1_q <= '0;
      next_chunk_q  <= '0;
      completed_q   <= '0;
    end else if (cmd_abort) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (cmd_start) begin
      busy_q        <= 1'b1;
      done_q        <= 1'b0;
      run_xfer_q    <= cfg_xfer;
      run_rseg_m1_q <= cfg_rseg_m1;
      next_chunk_q  <= '0;
      completed_q   <= '0;
    end else begin
      if (alloc_fire) begin
        next_chunk_q <= next_chunk_q + 7'd1;
      end
      if (report_fire) begin
        completed_q <= completed_q + 7'd1;
      end
      if (report_fire && completed_q == 7'd63) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      alloc_ptr_q  <= ENTRIES'(1);
      launch_ptr_q <= ENTRIES'(1);
      free_ptr_q   <= ENTRIES'(1);
      free_count_q <= 7'(ENTRIES);
    end else begin
      if (alloc_fire) begin
        alloc_ptr_q <= rotate(alloc_ptr_q);
      end
      if (launch_fire) begin
        launch_ptr_q <= rotate(launch_ptr_q);
      end
      if (free_fire) begin
        free_ptr_q <= rotate(free_ptr_q);
      end
      free_count_q <= free_count_q + 7'(free_fire) - 7'(alloc_fire);
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation read
  // ---------------------------------------------------------------------------

  // A read keeps its word counters through an abort, so the words of an
  // abandoned read are absorbed before the next request goes out.
  logic                read_active_q;
  logic [3:0]          split_left_q;
  logic [3:0]          credit_left_q;
  logic [ENTRIES-1:0]  read_entry_q;
  logic [6:0]          finish_pipe_q;
  logic [3:0]          split_left_next;
  logic [3:0]          credit_left_next;
  logic                read_last;

  assign alloc_fire = busy_q & ~restart & ~next_chunk_q[6] & (free_count_q != 7'd0) & ~read_active_q;

  assign split_left_next  = split_left_q - 4'(split_trk_word_valid);
  assign credit_left_next = credit_left_q - 4'(credit_trk_word_valid);
  assign read_last        = read_active_q & (split_trk_word_valid | credit_trk_word_valid)
                          & (split_left_next == 4'd0) & (credit_left_next == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q   <= 1'b0;
      split_left_q    <= '0;
      credit_left_q   <= '0;
      finish_pipe_q   <= '0;
      trk_split_req   <= 1'b0;
      trk_credit_req  <= 1'b0;
    end else begin
      trk_split_req  <= alloc_fire;
      trk_credit_req <= alloc_fire;
      finish_pipe_q  <= {finish_pipe_q[5:0], read_last};
      if (alloc_fire) begin
        read_active_q <= 1'b1;
        split_left_q  <= 4'd8;
        credit_left_q <= 4'd8;
      end else begin
        split_left_q  <= split_left_next;
        credit_left_q <= credit_left_next;
        if (finish_pipe_q[6]) begin
          read_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      read_entry_q <= '0;
    end else if (alloc_fire) begin
      read_entry_q <= alloc_ptr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      trk_split_chunk  <= next_chunk_q[5:0];
      trk_credit_chunk <= next_chunk_q[5:0];
    end
  end

  assign trk_credit_xfer = run_xfer_q;

  // Word capture
  logic                split_valid_q;
  logic [2:0]          split_index_q;
  logic [127:0]        split_word_q;
  logic                credit_valid_q;
  logic [2:0]          credit_index_q;
  logic [63:0]         credit_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid_q  <= 1'b0;
      credit_valid_q <= 1'b0;
    end else begin
      split_valid_q  <= split_trk_word_valid;
      credit_valid_q <= credit_trk_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_index_q  <= split_trk_word_index;
    split_word_q   <= split_trk_word;
    credit_index_q <= credit_trk_word_index;
    credit_word_q  <= credit_trk_word;
  end

  // Peers to strike from the mask
  logic [7:0]          no_rows;
  logic [7:0]          granted;
  logic [63:0]         word_clear;
  logic [63:0]         alloc_clear_q;
  logic [ENTRIES-1:0]  alloc_apply_q;

  always_comb begin
    word_clear = '0;
    for (int i = 0; i < 8; i++) begin
      no_rows[i] = split_word_q[16*i +: 16] == 16'd0;
      granted[i] = credit_word_q[8*i+7] & (credit_word_q[8*i +: 6] == run_xfer_q);
    end
    for (int w = 0; w < 8; w++) begin
      if (split_valid_q && split_index_q == 3'(w)) begin
        word_clear[8*w +: 8] = no_rows;
      end
      if (credit_valid_q && credit_index_q == 3'(w)) begin
        word_clear[8*w +: 8] = word_clear[8*w +: 8] | granted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      alloc_apply_q <= '0;
    end else if (split_valid_q || credit_valid_q) begin
      alloc_apply_q <= read_entry_q;
    end else begin
      alloc_apply_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    alloc_clear_q <= word_clear;
  end

  // Early grants of runs with rows
  //
  // No peer may grant run (c, p) of the next transfer before the data of that
  // run in this transfer has reached it (rule L8), so a record of the next
  // transfer for a run with rows, found when the chunk is allocated, is a
  // broken rule. It is flagged as a credit collision once both reads are done.
  logic [5:0]          next_xfer_q;
  logic [63:0]         rows_seen_q;
  logic [63:0]         early_seen_q;
  logic                early_found_q;

  always_ff @(posedge clk) begin
    next_xfer_q <= run_xfer_q + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      rows_seen_q  <= '0;
      early_seen_q <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        for (int i = 0; i < 8; i++) begin
          if (split_valid_q && split_index_q == 3'(w)) begin
            rows_seen_q[8*w+i] <= split_word_q[16*i +: 16] != 16'd0;
          end
          if (credit_valid_q && credit_index_q == 3'(w)) begin
            early_seen_q[8*w+i] <= credit_word_q[8*i+7] & (credit_word_q[8*i +: 6] == next_xfer_q);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_found_q   <= 1'b0;
      err_early_grant <= 1'b0;
    end else begin
      early_found_q   <= finish_pipe_q[2] & ~restart & ((rows_seen_q & early_seen_q) != 64'd0);
      err_early_grant <= early_found_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding tags: rows * segments * two halves
  // ---------------------------------------------------------------------------
  // Counts and the total saturate at 16383 rows, above the 8192 slots, so a
  // chunk with more rows than slots waits for tags that are never sent. Each
  // word is summed as two registered halves of four counts, then as one
  // registered word sum, which goes into an unsaturated total (64 saturated
  // counts fit its 20 bits). The total saturates in a stage of its own. The
  // product with the segments (1 to 8) is formed as two registered partial
  // sums and their sum, so every stage holds one adder. The high partial sum
  // fits 17 bits only because segments bits 2 and 3 are never both set.
  function automatic logic [13:0] clamped(input logic [15:0] count);
    return (count[15:14] != 2'd0) ? 14'h3fff : count[13:0];
  endfunction

  logic [1:0][15:0]    quad_sum_q;
  logic [16:0]         word_sum_q;
  logic [19:0]         total_q;
  logic                total_over;
  logic [13:0]         rows_q;
  logic [3:0]          segments_q;
  logic [15:0]         product_low_q;
  logic [16:0]         product_high_q;
  logic [16:0]         product_q;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (split_valid_q) begin
        quad_sum_q[h] <= 16'(clamped(split_word_q[64*h      +: 16])) + 16'(clamped(split_word_q[64*h + 16 +: 16]))
                       + 16'(clamped(split_word_q[64*h + 32 +: 16])) + 16'(clamped(split_word_q[64*h + 48 +: 16]));
      end else begin
        quad_sum_q[h] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_sum_q <= 17'(quad_sum_q[0]) + 17'(quad_sum_q[1]);
    if (alloc_fire) begin
      total_q <= '0;
    end else begin
      total_q <= total_q + 20'(word_sum_q);
    end
  end

  assign total_over = total_q[19:14] != 6'd0;

  always_ff @(posedge clk) begin
    rows_q         <= total_over ? 14'h3fff : total_q[13:0];
    segments_q     <= 4'(run_rseg_m1_q) + 4'd1;
    product_low_q  <= (segments_q[0] ? 16'(rows_q) : 16'd0) + (segments_q[1] ? {1'b0, rows_q, 1'b0} : 16'd0);
    product_high_q <= (segments_q[2] ? {1'b0, rows_q, 2'b0} : 17'd0) + (segments_q[3] ? {rows_q, 3'b0} : 17'd0);
    product_q      <= 17'(product_low_q) + product_high_q;
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]                 valid_q;
  logic [ENTRIES-1:0]                 reading_q;
  logic [ENTRIES-1:0]                 launched_q;
  logic [ENTRIES-1:0]                 reported_q;
  logic [ENTRIES-1:0][7:0]            group_empty_q;
  logic [ENTRIES-1:0]                 alloc_init_q;
  logic [ENTRIES-1:0]                 ready;
  logic [ENTRIES-1:0]                 drained_q;
  logic [ENTRIES-1:0][5:0]            tag_xfer_q;
  logic [ENTRIES-1:0][5:0]            tag_chunk_q;
  logic [ENTRIES-1:0][63:0]           mask_q;
  logic [ENTRIES-1:0][COUNT_BITS-1:0] count_q;
  logic [ENTRIES-1:0][3:0][7:0]       grant_hit_q;
  logic [ENTRIES-1:0][2:0]            return_count_q;
  logic [3:0][7:0]                    grant_bit_q;

  // Grant and return match (edge 3 of the grant path). A grant hit is kept
  // per group of eight peers, and the peer within the group is decoded once
  // for all entries, so each hit drives eight mask bits only.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      grant_bit_q[g] <= 8'd1 << cg_peer[g][2:0];
    end
  end

  // The return tags of an entry are counted here, so the wakeup loop below
  // subtracts a registered number.
  logic [ENTRIES-1:0][3:0] return_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int g = 0; g < 4; g++) begin
        return_hit[e][g] = ret_valid[g] & valid_q[e]
                         & ({tag_xfer_q[e], tag_chunk_q[e]} == {ret_xfer[g], ret_chunk[g]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_hit_q    <= '0;
      return_count_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int g = 0; g < 4; g++) begin
          grant_hit_q[e][g] <= {8{cg_valid[g] & valid_q[e]
                                  & ({tag_xfer_q[e], tag_chunk_q[e]} == {cg_xfer[g], cg_chunk[g]})}}
                             & (8'd1 << cg_peer[g][5:3]);
        end
        return_count_q[e] <= 3'(return_hit[e][0]) + 3'(return_hit[e][1])
                           + 3'(return_hit[e][2]) + 3'(return_hit[e][3]);
      end
    end
  end

  // Wakeup loop: mask clear and group zero test (edge 4). The zero test of
  // the whole mask is split into registered flags of eight peers, which the
  // launch select combines.
  logic [ENTRIES-1:0][63:0] mask_clear;
  logic [ENTRIES-1:0][63:0] mask_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      mask_clear[e] = alloc_apply_q[e] ? alloc_clear_q : 64'd0;
      for (int j = 0; j < 8; j++) begin
        for (int g = 0; g < 4; g++) begin
          mask_clear[e][8*j +: 8] = mask_clear[e][8*j +: 8] | ({8{grant_hit_q[e][g][j]}} & grant_bit_q[g]);
        end
      end
      mask_next[e] = mask_q[e] & ~mask_clear[e];
      ready[e]     = &group_empty_q[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      valid_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_fire && alloc_ptr_q[e]) begin
          valid_q[e] <= 1'b1;
        end else if (free_fire && free_ptr_q[e]) begin
          valid_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_fire && alloc_ptr_q[e]) begin
        tag_xfer_q[e]  <= run_xfer_q;
        tag_chunk_q[e] <= next_chunk_q[5:0];
        reading_q[e]   <= 1'b1;
        launched_q[e]  <= 1'b0;
        reported_q[e]  <= 1'b0;
      end else begin
        if (finish_pipe_q[6] && read_entry_q[e]) begin
          reading_q[e] <= 1'b0;
        end
        if (launch_fire && launch_ptr_q[e]) begin
          launched_q[e] <= 1'b1;
        end
        if (report_pick[e]) begin
          reported_q[e] <= 1'b1;
        end
      end
    end
  end

  // The mask of a new entry is filled one cycle after its allocation, from a
  // registered flag, to keep the allocation decision off the wide mask. No
  // grant or count can reach the entry before its tag match registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_init_q <= '0;
    end else begin
      alloc_init_q <= alloc_fire ? alloc_ptr_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_init_q[e]) begin
        mask_q[e]        <= '1;
        group_empty_q[e] <= '0;
      end else begin
        mask_q[e] <= mask_next[e];
        for (int j = 0; j < 8; j++) begin
          group_empty_q[e][j] <= mask_next[e][8*j +: 8] == 8'd0;
        end
      end
    end
  end

  // Outstanding count, saturating at zero. At most four tags arrive in a
  // cycle, so only the low three bits are subtracted, and a borrow takes the
  // upper part from registers that hold its decrement and its tests for zero
  // and one. These are formed from the upper part a cycle late, which is safe
  // because a borrow leaves at least four in the low bits, so the next cycle
  // cannot borrow, and no tag reaches an entry in the cycle after its load.
  logic [ENTRIES-1:0][3:0]            count_low_diff;
  logic [ENTRIES-1:0][COUNT_BITS-4:0] upper_less_q;
  logic [ENTRIES-1:0]                 upper_zero_q;
  logic [ENTRIES-1:0]                 upper_one_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      count_low_diff[e] = {1'b0, count_q[e][2:0]} - {1'b0, return_count_q[e]};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      upper_less_q[e] <= count_q[e][COUNT_BITS-1:3] - 1'b1;
      upper_one_q[e]  <= count_q[e][COUNT_BITS-1:3] == 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (finish_pipe_q[6] && read_entry_q[e]) begin
        count_q[e]      <= {product_q, 1'b0};
        upper_zero_q[e] <= product_q[16:2] == 15'd0;
        drained_q[e]    <= product_q == 17'd0;
      end else if (upper_zero_q[e] && (count_low_diff[e][3] || count_low_diff[e][2:0] == 3'd0)) begin
        count_q[e]   <= '0;
        drained_q[e] <= 1'b1;
      end else if (count_low_diff[e][3]) begin
        count_q[e]      <= {upper_less_q[e], count_low_diff[e][2:0]};
        upper_zero_q[e] <= upper_one_q[e];
        drained_q[e]    <= 1'b0;
      end else begin
        count_q[e]   <= {count_q[e][COUNT_BITS-1:3], count_low_diff[e][2:0]};
        drained_q[e] <= 1'b0;
      end
    end
  end

  function automatic logic upper_flags_hold(
    input logic [ENTRIES-1:0]                 valid,
    input logic [ENTRIES-1:0]                 reading,
    input logic [ENTRIES-1:0]                 upper_zero,
    input logic [ENTRIES-1:0][COUNT_BITS-1:0] count
  );
    upper_flags_hold = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && !reading[e] && upper_zero[e] != (count[e][COUNT_BITS-1:3] == '0)) begin
        upper_flags_hold = 1'b0;
      end
    end
  endfunction

  a_upper_zero : assert property (@(posedge clk) disable iff (!rst_n || restart)
                                  upper_flags_hold(valid_q, reading_q, upper_zero_q, count_q));

  // ---------------------------------------------------------------------------
  // Launch (edge 5)
  // ---------------------------------------------------------------------------

  logic                head_ready;
  logic [5:0]          head_chunk;

  always_comb begin
    head_ready = 1'b0;
    head_chunk = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_ready = head_ready | (launch_ptr_q[e] & valid_q[e] & ~reading_q[e] & ~launched_q[e] & ready[e]);
      head_chunk = head_chunk | (tag_chunk_q[e] & {6{launch_ptr_q[e]}});
    end
  end

  assign launch_fire = trk_launch_valid & trk_launch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      trk_launch_valid <= 1'b0;
    end else begin
      trk_launch_valid <= busy_q & head_ready & ~launch_fire;
    end
  end

  always_ff @(posedge clk) begin
    trk_launch_chunk <= head_chunk;
  end

  // ---------------------------------------------------------------------------
  // Completion and release
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]  report_ready;
  logic [5:0]          report_chunk;

  always_comb begin
    report_ready = valid_q & launched_q & ~reading_q & drained_q & ~reported_q;
    report_pick  = report_ready & (~report_ready + ENTRIES'(1));
    report_chunk = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      report_chunk = report_chunk | (tag_chunk_q[e] & {6{report_pick[e]}});
    end
  end

  assign report_fire = (report_ready != '0) & ~restart;
  assign free_fire   = ((free_ptr_q & valid_q & reported_q) != '0) & ~restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= report_fire;
    end
  end

  always_ff @(posedge clk) begin
    complete_chunk <= report_chunk;
  end

  assign busy         = busy_q;
  assign done         = done_q;
  assign entries_free = free_count_q;

  // ---------------------------------------------------------------------------
  // Launch bound
  // ---------------------------------------------------------------------------

  // True when this cycle's grants strike every peer that the oldest
  // unlaunched, fully read entry still waits for.
  function automatic logic wakes_head(
    input logic [ENTRIES-1:0]       pointer,
    input logic [ENTRIES-1:0]       valid,
    input logic [ENTRIES-1:0]       reading,
    input logic [ENTRIES-1:0]       launched,
    input logic [ENTRIES-1:0][5:0]  xfer,
    input logic [ENTRIES-1:0][5:0]  chunk,
    input logic [ENTRIES-1:0][63:0] mask,
    input logic [3:0]               grant,
    input logic [3:0][5:0]          grant_xfer,
    input logic [3:0][5:0]          grant_chunk,
    input logic [3:0][5:0]          grant_peer
  );
    logic        result;
    logic [63:0] struck;
    result = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pointer[e] && valid[e] && !reading[e] && !launched[e]) begin
        struck = '0;
        for (int g = 0; g < 4; g++) begin
          if (grant[g] && {grant_xfer[g], grant_chunk[g]} == {xfer[e], chunk[e]}) begin
            struck[grant_peer[g]] = 1'b1;
          end
        end
        result = (mask[e] & struck) != 64'd0 && (mask[e] & ~struck) == 64'd0;
      end
    end
    return result;
  endfunction

  // Written as a plain boolean over $past so that every simulator and
  // synthesis front end in use accepts it.
  launch_bound: assert property (
    @(posedge clk) disable iff (!rst_n || restart)
    !$past(wakes_head(launch_ptr_q, valid_q, reading_q, launched_q, tag_xfer_q, tag_chunk_q, mask_q,
                      cg_valid, cg_xfer, cg_chunk, cg_peer), 3)
    || trk_launch_valid
    || $past(trk_launch_valid, 1)
    || $past(trk_launch_valid, 2)
    || $past(restart || !rst_n, 1)
    || $past(restart || !rst_n, 2)
    || $past(restart || !rst_n, 3)
  );

endmodule
