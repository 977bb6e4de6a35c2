// -----------------------------------------------------------------------------
// egx_writeback.sv: pair join and fabric write stream
// -----------------------------------------------------------------------------

module egx_writeback (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [5:0]            cfg_xfer,

  // Heads of the two reorders, index 0 = even plane, 1 = odd plane
  input  logic [1:0]            head_valid,
  input  logic [1:0][5:0]       head_xfer,
  input  logic [1:0][5:0]       head_chunk,
  input  logic [1:0][5:0]       head_peer,
  input  logic [1:0][12:0]      head_slot,
  input  logic [1:0][2:0]       head_seg,
  output logic                  rd_valid,
  output logic [5:0]            rd_flit,
  input  logic [1:0][255:0]     rd_data,
  output logic [1:0]            head_release,

  // Row map lookup
  output logic                  lookup_valid,
  output logic [12:0]           lookup_slot,
  input  logic [12:0]           lookup_row,

  // Fabric write stream
  output logic [511:0]          fab_out_data,
  output logic                  fab_out_valid,
  output logic                  fab_out_last,
  output logic [12:0]           fab_out_row,
  output logic [2:0]            fab_out_seg,
  output logic [5:0]            fab_out_beat,
  input  logic                  fab_out_ready,

  // Return tags to the tracker, one per plane
  output logic [1:0]            ret_valid,
  output logic [5:0]            ret_xfer,
  output logic [5:0]            ret_chunk,

  // Error and counter pulses
  output logic                  err_pair_mismatch,
  output logic                  err_pair_timeout,
  output logic                  cnt_segments_returned
);

  localparam int          SKID_DEPTH   = 4;
  localparam int          SLICES       = 18;
  localparam logic [12:0] PAIR_TIMEOUT = 13'd4096;

  // Fields that travel with a read
  typedef struct packed {
    logic [2:0]   seg;
    logic [5:0]   beat;
    logic         last;
    logic [5:0]   xfer;
    logic [5:0]   chunk;
  } tag_t;

  // Beat with its stream fields
  typedef struct packed {
    logic [511:0] data;
    logic [12:0]  row;
    tag_t         tag;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Pair compare
  // ---------------------------------------------------------------------------

  logic         fresh_q;
  logic         both_q;
  logic         single_q;
  logic         match_q;
  logic [1:0]   stale_q;
  logic [12:0]  pair_slot_q;
  logic [2:0]   pair_seg_q;
  logic [5:0]   pair_xfer_q;
  logic [5:0]   pair_chunk_q;
  logic [12:0]  wait_q;
  logic         fields_equal;
  logic [1:0]   release_now;

  assign fields_equal = (head_xfer[0]  == head_xfer[1])  &
                        (head_chunk[0] == head_chunk[1]) &
                        (head_peer[0]  == head_peer[1])  &
                        (head_slot[0]  == head_slot[1])  &
                        (head_seg[0]   == head_seg[1]);

  // A released head leaves two edges after the decision, so compare results are
  // trusted again only once they were taken from the heads that follow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q  <= 1'b0;
      both_q   <= 1'b0;
      single_q <= 1'b0;
      match_q  <= 1'b0;
      stale_q  <= 2'b00;
    end else begin
      fresh_q  <= ~(|release_now) & ~(|head_release);
      both_q   <= &head_valid;
      single_q <= ^head_valid;
      match_q  <= fields_equal;
      for (int i = 0; i < 2; i++) begin
        stale_q[i] <= head_valid[i] & (head_xfer[i] != cfg_xfer);
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_slot_q  <= head_slot[0];
    pair_seg_q   <= head_seg[0];
    pair_xfer_q  <= head_xfer[0];
    pair_chunk_q <= head_chunk[0];
  end

  // ---------------------------------------------------------------------------
  // Segment control
  // ---------------------------------------------------------------------------

  logic         active_q;
  logic [5:0]   beat_q;
  logic [2:0]   seg_q;
  logic [5:0]   xfer_q;
  logic [5:0]   chunk_q;
  logic         start;
  logic         mismatch;
  logic         timeout;
  logic         purge;
  logic         settled;
  logic         issue;
  logic         issue_last;
  logic         room;

  // Halves of an earlier transfer can remain after an abort or a link reset, and
  // pairing them with new halves would keep the planes out of step, so they go first
  assign settled    = ~active_q & fresh_q;
  assign purge      = settled & (|stale_q);
  assign start      = settled & ~purge & both_q & match_q;
  assign mismatch   = settled & ~purge & both_q & ~match_q;
  assign timeout    = settled & ~purge & single_q & (^head_valid) & (wait_q == PAIR_TIMEOUT);
  assign issue      = (active_q | start) & room;
  assign issue_last = issue & (beat_q == 6'd63);

  // Both heads leave with their last flit read, ahead of the fabric
  always_comb begin
    release_now = 2'b00;
    if (issue_last || mismatch) begin
      release_now = 2'b11;
    end
    if (timeout) begin
      release_now = head_valid;
    end
    if (purge) begin
      release_now = stale_q;
    end
  end

  // Read requests and releases leave from flops, since they fan out to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid     <= 1'b0;
      rd_flit      <= 6'd0;
      head_release <= 2'b00;
    end else begin
      rd_valid     <= issue;
      rd_flit      <= beat_q;
      head_release <= release_now;
    end
  end

  // The beat counter wraps to zero after beat 63, ready for the next segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      beat_q   <= 6'd0;
      wait_q   <= 13'd0;
    end else begin
      if (issue) begin
        beat_q <= beat_q + 6'd1;
      end
      if (issue_last) begin
        active_q <= 1'b0;
      end else if (start) begin
        active_q <= 1'b1;
      end

      // Wait for a missing partner half
      if (settled && !purge && single_q && !timeout) begin
        wait_q <= wait_q + 13'd1;
      end else begin
        wait_q <= 13'd0;
      end
    end
  end

  logic [2:0]   issue_seg;
  logic [5:0]   issue_xfer;
  logic [5:0]   issue_chunk;

  assign issue_seg   = active_q ? seg_q   : pair_seg_q;
  assign issue_xfer  = active_q ? xfer_q  : pair_xfer_q;
  assign issue_chunk = active_q ? chunk_q : pair_chunk_q;

  always_ff @(posedge clk) begin
    if (start) begin
      seg_q   <= pair_seg_q;
      xfer_q  <= pair_xfer_q;
      chunk_q <= pair_chunk_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Row lookup
  // ---------------------------------------------------------------------------

  logic         lookup_d1_q;
  logic         lookup_d2_q;
  logic [12:0]  row_q;
  logic [12:0]  row_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_d1_q  <= 1'b0;
      lookup_d2_q  <= 1'b0;
    end else begin
      lookup_valid <= start;
      lookup_d1_q  <= lookup_valid;
      lookup_d2_q  <= lookup_d1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lookup_slot <= pair_slot_q;
    end
    if (lookup_d2_q) begin
      row_q <= lookup_row;
    end
  end

  // The row map answers two cycles after the request, together with the first beat
  assign row_now = lookup_d2_q ? lookup_row : row_q;

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  logic         read2_q;
  logic         read3_q;
  tag_t         tag1_q;
  tag_t         tag2_q;
  tag_t         tag3_q;
  beat_t        arrival;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read2_q <= 1'b0;
      read3_q <= 1'b0;
    end else begin
      read2_q <= rd_valid;
      read3_q <= read2_q;
    end
  end

  always_ff @(posedge clk) begin
    tag1_q.seg   <= issue_seg;
    tag1_q.beat  <= beat_q;
    tag1_q.last  <= (beat_q == 6'd63);
    tag1_q.xfer  <= issue_xfer;
    tag1_q.chunk <= issue_chunk;
    tag2_q       <= tag1_q;
    tag3_q       <= tag2_q;
  end

  assign arrival.data = {rd_data[1], rd_data[0]};
  assign arrival.row  = row_now;
  assign arrival.tag  = tag3_q;

  // ---------------------------------------------------------------------------
  // Skid queue and output register
  // ---------------------------------------------------------------------------

  beat_t                  skid_q [SKID_DEPTH];
  logic [1:0]             skid_wr_q;
  logic [1:0]             skid_rd_q;
  logic [2:0]             skid_count_q;
  logic                   out_valid_q;
  logic [511:0]           out_data_q;
  logic [12:0]            out_row_q;
  tag_t                   out_tag_q;
  logic                   take;
  logic                   queued;
  logic [2:0]             count_taken;
  logic [2:0]             count_kept;
  logic                   avail_taken;
  logic                   avail_kept;
  logic [SLICES-1:0]      avail_q;
  logic [SLICES-1:0]      start_q;
  logic [SLICES-1:0]      out_enable;
  logic [SLICES-1:0][1:0] read_select_q;
  logic [SLICES-1:0]      from_skid_q;
  beat_t                  skid_head [SLICES];

  // Every beat in flight must find a queue entry even if the fabric stops
  assign room = (skid_count_q + {2'b0, rd_valid} + {2'b0, read2_q} + {2'b0, read3_q}) < 3'(SKID_DEPTH);

  // The output register loads on the pin ready itself, since a registered ready
  // would repeat or drop a beat. take is that load: the pin through one gate,
  // with avail_q (a beat waits in the queue or arrives now) and start_q (the
  // register is empty and a beat waits). Every state that depends on take is
  // prepared for both outcomes, and take only selects, so the pin reaches no
  // adder. The flags and the selects of the next beat are kept one copy per
  // slice of the output register, to bound the fan-out of each.
  assign out_enable = start_q | ({SLICES{fab_out_ready}} & avail_q);
  assign take       = out_enable[0];
  assign queued     = skid_count_q != 3'd0;

  assign count_taken = queued ? skid_count_q - 3'd1 + 3'(read3_q) : 3'd0;
  assign count_kept  = skid_count_q + 3'(read3_q);
  assign avail_taken = read2_q | (skid_count_q > 3'd1) | (skid_count_q == 3'd1 && read3_q);
  assign avail_kept  = read2_q | queued | read3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_wr_q    <= 2'd0;
      skid_rd_q    <= 2'd0;
      skid_count_q <= 3'd0;
      out_valid_q  <= 1'b0;
    end else if (take) begin
      skid_wr_q    <= skid_wr_q + 2'(read3_q && queued);
      skid_rd_q    <= skid_rd_q + 2'(queued);
      skid_count_q <= count_taken;
      out_valid_q  <= 1'b1;
    end else begin
      skid_wr_q    <= skid_wr_q + 2'(read3_q);
      skid_count_q <= count_kept;
      out_valid_q  <= out_valid_q & ~fab_out_ready;
    end
  end

  // Each slice's copies follow that slice's own enable
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!rst_n) begin
        avail_q[k]       <= 1'b0;
        start_q[k]       <= 1'b0;
        read_select_q[k] <= 2'd0;
        from_skid_q[k]   <= 1'b0;
      end else if (out_enable[k]) begin
        avail_q[k]       <= avail_taken;
        start_q[k]       <= 1'b0;
        read_select_q[k] <= skid_rd_q + 2'(queued);
        from_skid_q[k]   <= count_taken != 3'd0;
      end else begin
        avail_q[k]       <= avail_kept;
        start_q[k]       <= avail_kept & ~(out_valid_q & ~fab_out_ready);
        from_skid_q[k]   <= count_kept != 3'd0;
      end
    end
  end

  // Every arriving beat is written at the write pointer, which moves only on
  // a push. A beat that goes straight to the output register leaves a free
  // entry behind, so the write needs no term from the pin.
  always_ff @(posedge clk) begin
    if (read3_q) begin
      skid_q[skid_wr_q] <= arrival;
    end
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      skid_head[k] = skid_q[read_select_q[k]];
    end
  end

  // Only the data word goes without a reset. The stream fields are known from
  // reset on, although they count only under valid.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES - 2; k++) begin
      if (out_enable[k]) begin
        out_data_q[32*k +: 32] <= from_skid_q[k] ? skid_head[k].data[32*k +: 32] : arrival.data[32*k +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_row_q <= '0;
      out_tag_q <= '0;
    end else begin
      if (out_enable[SLICES-2]) begin
        out_row_q <= from_skid_q[SLICES-2] ? skid_head[SLICES-2].row : arrival.row;
      end
      if (out_enable[SLICES-1]) begin
        out_tag_q <= from_skid_q[SLICES-1] ? skid_head[SLICES-1].tag : arrival.tag;
      end
    end
  end

  assign fab_out_valid = out_valid_q;
  assign fab_out_data  = out_data_q;
  assign fab_out_row   = out_row_q;
  assign fab_out_seg   = out_tag_q.seg;
  assign fab_out_beat  = out_tag_q.beat;
  assign fab_out_last  = out_tag_q.last;

  // ---------------------------------------------------------------------------
  // Return tags
  // ---------------------------------------------------------------------------

  logic         ready_q;
  logic         last_shown_q;
  logic [5:0]   last_xfer_q;
  logic [5:0]   last_chunk_q;
  logic         tag_valid_q;

  // Acceptance of beat 63 is seen through the registered pin ready, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      last_shown_q <= 1'b0;
      tag_valid_q  <= 1'b0;
    end else begin
      ready_q      <= fab_out_ready;
      last_shown_q <= out_valid_q & fab_out_last;
      tag_valid_q  <= ready_q & last_shown_q;
    end
  end

  always_ff @(posedge clk) begin
    last_xfer_q  <= out_tag_q.xfer;
    last_chunk_q <= out_tag_q.chunk;
    if (ready_q && last_shown_q) begin
      ret_xfer  <= last_xfer_q;
      ret_chunk <= last_chunk_q;
    end
  end

  assign ret_valid             = {2{tag_valid_q}};
  assign cnt_segments_returned = tag_valid_q;

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_pair_mismatch <= 1'b0;
      err_pair_timeout  <= 1'b0;
    end else begin
      err_pair_mismatch <= mismatch;
      err_pair_timeout  <= timeout;
    end
  end

  a_read_allowed : assert property (@(posedge clk) disable iff (!rst_n) rd_valid |-> &head_valid);
  a_skid_bound   : assert property (@(posedge clk) disable iff (!rst_n) skid_count_q <= 3'(SKID_DEPTH));
  a_flag_copy    : assert property (@(posedge clk) disable iff (!rst_n)
                                    avail_q == {SLICES{queued | read3_q}}
                                    && start_q == {SLICES{~out_valid_q & (queued | read3_q)}});
  a_select_copy  : assert property (@(posedge clk) disable iff (!rst_n)
                                    read_select_q == {SLICES{skid_rd_q}} && from_skid_q == {SLICES{queued}});

endmodule
