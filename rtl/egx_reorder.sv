// -----------------------------------------------------------------------------
// egx_reorder.sv: receive plane header decode and half-segment store
// -----------------------------------------------------------------------------

module egx_reorder (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [5:0]            cfg_xfer,

  // Receive FIFO read side
  input  logic                  r_valid,
  input  logic [255:0]          r_data,
  output logic                  r_ready,
  input  logic                  up,

  // Grants to the credit unit
  output logic                  grant_valid,
  input  logic                  grant_ready,
  output logic [5:0]            grant_xfer,
  output logic [5:0]            grant_chunk,
  output logic [5:0]            grant_peer,

  // Oldest stored half, read by the writeback
  output logic                  head_valid,
  output logic [5:0]            head_xfer,
  output logic [5:0]            head_chunk,
  output logic [5:0]            head_peer,
  output logic [12:0]           head_slot,
  output logic [2:0]            head_seg,
  input  logic                  rd_valid,
  input  logic [5:0]            rd_flit,
  output logic [255:0]          rd_data,
  input  logic                  head_release,

  // Plane activity for the branch clock gate
  output logic                  holds_data,

  // Error and counter pulses
  output logic                  err_rx_framing,
  output logic                  cnt_dropped_returns
);

  localparam logic [3:0] TYPE_GRANT  = 4'd2;
  localparam logic [3:0] TYPE_RETURN = 4'd3;
  localparam int         SLOTS       = 8;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Message framing
  logic [6:0]   payload_left_q;
  logic         at_header_q;
  logic         keep_q;
  logic [2:0]   write_loc_q;
  logic [2:0]   write_entry_q;
  logic [5:0]   write_flit_q;
  logic         write_last_q;
  logic [5:0]   xfer_q;

  // Grant register
  logic         grant_pending_q;

  // Header queue in arrival order
  logic [5:0]   queue_xfer  [SLOTS];
  logic [5:0]   queue_chunk [SLOTS];
  logic [5:0]   queue_peer  [SLOTS];
  logic [12:0]  queue_slot  [SLOTS];
  logic [2:0]   queue_seg   [SLOTS];
  logic [2:0]   queue_loc   [SLOTS];
  logic [SLOTS-1:0] queue_done_q;
  logic [2:0]   head_ptr_q;
  logic [2:0]   tail_ptr_q;
  logic [3:0]   count_q;
  logic [SLOTS-1:0] free_q;

  // Write buffer of two payload flits
  logic [1:0]        buffer_valid_q;
  logic [1:0][255:0] buffer_data_q;
  logic [1:0][2:0]   buffer_loc_q;
  logic [1:0][5:0]   buffer_flit_q;
  logic [1:0][2:0]   buffer_entry_q;
  logic [1:0]        buffer_last_q;
  logic              older_q;

  // Read pipeline
  logic         read_q;
  logic         read_bank_q;
  logic [7:0]   data_sel_q;
  logic [1:0][255:0] bank_rdata;
  logic [1:0][255:0] bank_data_q;

  // ---------------------------------------------------------------------------
  // Header decode and pop
  // ---------------------------------------------------------------------------

  logic [3:0]   flit_type;
  logic         hdr_grant;
  logic         hdr_return;
  logic         hdr_keep;
  logic         hdr_bad;
  logic         grant_hold;
  logic         pop;
  logic         pop_payload;
  logic         slot_ok;
  logic [2:0]   alloc_loc;

  assign flit_type  = r_data[3:0];
  assign hdr_grant  = at_header_q & (flit_type == TYPE_GRANT);
  assign hdr_return = at_header_q & (flit_type == TYPE_RETURN);
  assign hdr_keep   = hdr_return & (r_data[9:4] == xfer_q);
  assign hdr_bad    = at_header_q & ~hdr_grant & ~hdr_return;

  // The transfer number is static while a transfer runs, so a local copy one
  // cycle late keeps the register file's long wire out of the header compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_q <= 6'd0;
    end else begin
      xfer_q <= cfg_xfer;
    end
  end

  // Free slot
  assign slot_ok = |free_q;

  always_comb begin
    alloc_loc = 3'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free_q[i]) begin
        alloc_loc = 3'(i);
      end
    end
  end

  // A grant is taken only when the credit unit can register it on the next
  // edge. A pending grant can only wait in front of a header, so payload
  // flits are taken on registered state alone and the header decode stays
  // off the payload path.
  assign grant_hold  = grant_pending_q & ~grant_ready;
  assign r_ready     = up & (~at_header_q | (~grant_hold & (~hdr_grant | grant_ready) & (~hdr_keep | slot_ok)));
  assign pop         = r_valid & r_ready;
  assign pop_payload = r_valid & up & ~at_header_q;

  // ---------------------------------------------------------------------------
  // Framing and queue
  // ---------------------------------------------------------------------------

  logic         push;
  logic         store;
  logic         cancel;
  logic         complete;
  logic [2:0]   complete_entry;
  logic [2:0]   head_loc;
  logic [SLOTS-1:0] free_set;
  logic [SLOTS-1:0] free_clear;

  assign head_loc = queue_loc[head_ptr_q];
  assign push     = pop & hdr_keep;
  assign store    = pop_payload & keep_q;
  assign cancel   = ~up & keep_q & ~at_header_q;

  always_comb begin
    free_set   = '0;
    free_clear = '0;
    if (head_release) begin
      free_set[head_loc] = 1'b1;
    end
    if (cancel) begin
      free_set[write_loc_q] = 1'b1;
    end
    if (push) begin
      free_clear[alloc_loc] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_left_q  <= 7'd0;
      at_header_q     <= 1'b1;
      keep_q          <= 1'b0;
      write_loc_q     <= 3'd0;
      write_entry_q   <= 3'd0;
      write_flit_q    <= 6'd0;
      write_last_q    <= 1'b0;
      grant_pending_q <= 1'b0;
      head_ptr_q      <= 3'd0;
      tail_ptr_q      <= 3'd0;
      count_q         <= 4'd0;
      free_q          <= '1;
      queue_done_q    <= '0;
    end else begin

      // Message framing
      if (!up) begin
        payload_left_q <= 7'd0;
        at_header_q    <= 1'b1;
        keep_q         <= 1'b0;
      end else if (pop && hdr_return) begin
        payload_left_q <= 7'd64;
        at_header_q    <= 1'b0;
        keep_q         <= hdr_keep;
        if (hdr_keep) begin
          write_loc_q   <= alloc_loc;
          write_entry_q <= tail_ptr_q;
        end
      end else if (pop_payload) begin
        payload_left_q <= payload_left_q - 7'd1;
        at_header_q    <= (payload_left_q == 7'd1);
      end

      // Flit number, cleared in every header cycle so the header decode stays off it
      if (at_header_q) begin
        write_flit_q <= 6'd0;
        write_last_q <= 1'b0;
      end else if (pop_payload) begin
        write_flit_q <= write_flit_q + 6'd1;
        write_last_q <= (write_flit_q == 6'd62);
      end

      // Grant hand-off
      if (pop && hdr_grant) begin
        grant_pending_q <= 1'b1;
      end else if (grant_ready) begin
        grant_pending_q <= 1'b0;
      end

      // Queue pointers
      if (push) begin
        tail_ptr_q <= tail_ptr_q + 3'd1;
      end else if (cancel) begin
        tail_ptr_q <= tail_ptr_q - 3'd1;
      end
      if (head_release) begin
        head_ptr_q <= head_ptr_q + 3'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, head_release} - {3'd0, cancel};
      free_q  <= (free_q | free_set) & ~free_clear;

      // Half completion
      if (push) begin
        queue_done_q[tail_ptr_q] <= 1'b0;
      end
      if (complete) begin
        queue_done_q[complete_entry] <= 1'b1;
      end
    end
  end

  // Grant and header fields
  always_ff @(posedge clk) begin
    if (pop && hdr_grant) begin
      grant_xfer  <= r_data[9:4];
      grant_chunk <= r_data[15:10];
      grant_peer  <= r_data[21:16];
    end
    if (push) begin
      queue_xfer[tail_ptr_q]  <= r_data[9:4];
      queue_chunk[tail_ptr_q] <= r_data[15:10];
      queue_peer[tail_ptr_q]  <= r_data[21:16];
      queue_slot[tail_ptr_q]  <= r_data[34:22];
      queue_seg[tail_ptr_q]   <= r_data[37:35];
      queue_loc[tail_ptr_q]   <= alloc_loc;
    end
  end

  assign grant_valid = grant_pending_q;

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  // Bank is flit[0], so two buffered flits always sit in different banks and one
  // of them can be written in every cycle, whatever bank the reader uses
  logic         newer;
  logic [1:0]   eligible;
  logic         write;
  logic         pick;
  logic [1:0]   valid_after;
  logic         slot_in;
  logic         other;

  assign newer = ~older_q;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      eligible[i] = buffer_valid_q[i] & ~(rd_valid & (buffer_flit_q[i][0] == rd_flit[0]));
    end
  end

  assign write = |eligible;
  assign pick  = eligible[older_q] ? older_q : newer;
  assign other = ~pick;

  // The last flit may be written before its predecessor, which then completes the half
  assign complete       = write & buffer_last_q[pick] &
                          ~(buffer_valid_q[other] & (buffer_entry_q[other] == buffer_entry_q[pick]));
  assign complete_entry = buffer_entry_q[pick];

  always_comb begin
    valid_after = buffer_valid_q;
    if (write) begin
      valid_after[pick] = 1'b0;
    end
  end

  assign slot_in = valid_after[0] ? 1'b1 : 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= 2'b00;
      buffer_last_q  <= 2'b00;
      older_q        <= 1'b0;
    end else begin
      buffer_valid_q <= valid_after;
      if (store) begin
        buffer_valid_q[slot_in] <= 1'b1;
        buffer_last_q[slot_in]  <= write_last_q;
      end
      if (write && buffer_last_q[pick] && !complete) begin
        buffer_last_q[other] <= 1'b1;
      end

      // A partial half is dropped when the FIFO goes down, so are its buffered flits
      if (cancel) begin
        for (int i = 0; i < 2; i++) begin
          if (buffer_entry_q[i] == write_entry_q) begin
            buffer_valid_q[i] <= 1'b0;
          end
        end
      end

      // Age order
      if (valid_after == 2'b01) begin
        older_q <= 1'b0;
      end else if (valid_after == 2'b10) begin
        older_q <= 1'b1;
      end else if (valid_after == 2'b00) begin
        older_q <= slot_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      buffer_data_q[slot_in]  <= r_data;
      buffer_loc_q[slot_in]   <= write_loc_q;
      buffer_flit_q[slot_in]  <= write_flit_q;
      buffer_entry_q[slot_in] <= write_entry_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [7:0]   write_addr;
  logic         write_bank;
  logic [255:0] write_data;

  assign write_addr = {buffer_loc_q[pick], buffer_flit_q[pick][5:1]};
  assign write_bank = buffer_flit_q[pick][0];
  assign write_data = buffer_data_q[pick];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_hit;
    logic       read_hit;
    logic [7:0] bank_addr;

    assign write_hit = write & (write_bank == 1'(b));
    assign read_hit  = rd_valid & (rd_flit[0] == 1'(b));
    assign bank_addr = write_hit ? write_addr : {head_loc, rd_flit[5:1]};

    egx_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (write_hit | read_hit),
      .we    (write_hit),
      .addr  (bank_addr),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );
  end

  // Read data, with one bank select copy per 32-bit slice
  always_ff @(posedge clk) begin
    bank_data_q <= bank_rdata;
    if (read_q) begin
      data_sel_q <= {8{read_bank_q}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q      <= 1'b0;
      read_bank_q <= 1'b0;
    end else begin
      read_q      <= rd_valid;
      read_bank_q <= rd_flit[0];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_read_slice
    assign rd_data[32*k +: 32] = data_sel_q[k] ? bank_data_q[1][32*k +: 32] : bank_data_q[0][32*k +: 32];
  end

  // ---------------------------------------------------------------------------
  // Head and status
  // ---------------------------------------------------------------------------

  assign head_valid = (count_q != 4'd0) & queue_done_q[head_ptr_q];
  assign head_xfer  = queue_xfer[head_ptr_q];
  assign head_chunk = queue_chunk[head_ptr_q];
  assign head_peer  = queue_peer[head_ptr_q];
  assign head_slot  = queue_slot[head_ptr_q];
  assign head_seg   = queue_seg[head_ptr_q];

  // The plane's clock gate follows this, so it also covers a bank read whose
  // data still has to be registered and the pulse registers that must fall.
  assign holds_data = (count_q != 4'd0) | grant_pending_q | (|buffer_valid_q) | ~at_header_q
                    | read_q | err_rx_framing | cnt_dropped_returns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_rx_framing      <= 1'b0;
      cnt_dropped_returns <= 1'b0;
    end else begin
      err_rx_framing      <= pop & hdr_bad;
      cnt_dropped_returns <= pop & hdr_return & ~hdr_keep;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_release_valid : assert property (@(posedge clk) disable iff (!rst_n) head_release |-> head_valid);
  a_read_valid    : assert property (@(posedge clk) disable iff (!rst_n) rd_valid |-> head_valid);
  a_buffer_room   : assert property (@(posedge clk) disable iff (!rst_n) store |-> !valid_after[slot_in]);
  a_header_flag   : assert property (@(posedge clk) disable iff (!rst_n) at_header_q == (payload_left_q == 7'd0));
  a_payload_grant : assert property (@(posedge clk) disable iff (!rst_n) !at_header_q |-> !grant_pending_q);

endmodule
