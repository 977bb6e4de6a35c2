// -----------------------------------------------------------------------------
// egx_cdc_fifo.sv: 64 x 256 dual-clock FIFO with join handshake
// -----------------------------------------------------------------------------

module egx_cdc_fifo (
  input  logic         w_clk,
  input  logic         w_gated_clk,
  input  logic         w_rst_n,
  input  logic         w_valid,
  input  logic [255:0] w_data,
  output logic         w_ready,
  output logic         w_open,
  output logic         w_joined,
  output logic [6:0]   w_freed,

  input  logic         r_clk,
  input  logic         r_gated_clk,
  input  logic         r_rst_n,
  output logic         r_valid,
  output logic [255:0] r_data,
  input  logic         r_ready,
  output logic         r_up,
  output logic         r_active
);

  // Join states, Gray-coded along DOWN, READY, UP, LEAVING
  localparam logic [1:0] JOIN_DOWN    = 2'b00;
  localparam logic [1:0] JOIN_READY   = 2'b01;
  localparam logic [1:0] JOIN_UP      = 2'b11;
  localparam logic [1:0] JOIN_LEAVING = 2'b10;

  // A side leaves DOWN once the other is not UP, so it can never miss a reset
  // of the other side. READY waits for the other to be READY or UP (bit 0 set).
  // UP leaves when the other is DOWN or LEAVING. Only a reset from UP moves two
  // bits at once, and either value seen on the way makes the other side leave.
  function automatic logic [1:0] join_next(input logic [1:0] own, input logic [1:0] other);
    case (own)
      JOIN_DOWN:  join_next = (other == JOIN_UP) ? JOIN_DOWN : JOIN_READY;
      JOIN_READY: join_next = other[0] ? JOIN_UP : JOIN_READY;
      JOIN_UP:    join_next = other[0] ? JOIN_UP : JOIN_LEAVING;
      default:    join_next = JOIN_DOWN;
    endcase
  endfunction

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] to_binary(input logic [6:0] gray);
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      to_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // Full test of a write pointer against a read pointer
  function automatic logic is_full(input logic [6:0] write_pointer, input logic [6:0] read_pointer);
    is_full = (write_pointer[6] != read_pointer[6]) && (write_pointer[5:0] == read_pointer[5:0]);
  endfunction

  logic [1:0]   w_state_q;
  logic [1:0]   r_state_at_w;
  logic         w_flowing;
  logic         w_leaving;
  logic         w_flushing;
  logic         w_open_q;
  logic         w_open_next;
  logic [6:0]   w_pointer_q;
  logic [6:0]   w_pointer_plus_q;
  logic [6:0]   w_gray_q;
  logic [6:0]   r_gray_at_w;
  logic [6:0]   r_pointer_at_w_q;
  logic [6:0]   r_seen_q;
  logic         w_full_next;
  logic         w_ready_q;
  logic         w_write;
  logic         flowed_q;
  logic         left_q;
  logic [6:0]   read_step_q;
  logic [6:0]   write_end_q;
  logic [6:0]   read_end_q;
  logic [6:0]   freed_q;

  logic [1:0]   r_state_q;
  logic [1:0]   w_state_at_r;
  logic         r_flowing;
  logic [6:0]   r_pointer_q;
  logic [6:0]   r_pointer_plus_q;
  logic [6:0]   r_gray_q;
  logic [6:0]   w_gray_at_r;
  logic [6:0]   w_pointer_at_r_q;
  logic         r_filled_q;
  logic         r_can_read;
  logic         r_read;
  logic         memory_valid_q;
  logic         output_valid_q;
  logic         output_load;
  logic [3:0]   memory_valid_copy_q;
  logic [3:0]   output_valid_copy_q;
  logic [3:0]   output_load_slice;
  logic [255:0] memory_rdata;
  logic [255:0] output_data_q;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  egx_sram_rf64x64 u_ram0 (
    .wclk  (w_gated_clk),
    .we    (w_write),
    .waddr (w_pointer_q[5:0]),
    .wdata (w_data[63:0]),
    .rclk  (r_gated_clk),
    .re    (r_read),
    .raddr (r_pointer_q[5:0]),
    .rdata (memory_rdata[63:0])
  );

  egx_sram_rf64x64 u_ram1 (
    .wclk  (w_gated_clk),
    .we    (w_write),
    .waddr (w_pointer_q[5:0]),
    .wdata (w_data[127:64]),
    .rclk  (r_gated_clk),
    .re    (r_read),
    .raddr (r_pointer_q[5:0]),
    .rdata (memory_rdata[127:64])
  );

  egx_sram_rf64x64 u_ram2 (
    .wclk  (w_gated_clk),
    .we    (w_write),
    .waddr (w_pointer_q[5:0]),
    .wdata (w_data[191:128]),
    .rclk  (r_gated_clk),
    .re    (r_read),
    .raddr (r_pointer_q[5:0]),
    .rdata (memory_rdata[191:128])
  );

  egx_sram_rf64x64 u_ram3 (
    .wclk  (w_gated_clk),
    .we    (w_write),
    .waddr (w_pointer_q[5:0]),
    .wdata (w_data[255:192]),
    .rclk  (r_gated_clk),
    .re    (r_read),
    .raddr (r_pointer_q[5:0]),
    .rdata (memory_rdata[255:192])
  );

  // ===========================================================================
  // Write side
  // ===========================================================================
  egx_sync2 #(
    .WIDTH (2)
  ) u_r_state_sync (
    .clk (w_clk),
    .d   (r_state_q),
    .q   (r_state_at_w)
  );

  egx_sync2 #(
    .WIDTH (7)
  ) u_r_gray_sync (
    .clk (w_clk),
    .d   (r_gray_q),
    .q   (r_gray_at_w)
  );

  // Registered after conversion, so a reset of the read side reaches its state
  // here no later than its pointer.
  always_ff @(posedge w_clk) begin
    r_pointer_at_w_q <= to_binary(r_gray_at_w);
  end

  assign w_flowing      = (w_state_q == JOIN_UP) && (r_state_at_w == JOIN_UP);
  assign w_leaving      = (w_state_q == JOIN_UP) && !r_state_at_w[0];
  assign w_flushing     = (w_state_q == JOIN_LEAVING);
  assign w_write        = w_valid && w_ready_q;

  // The write side closes on the edge that enters LEAVING and flushes in the
  // LEAVING cycle itself, so w_open and w_ready are plain flops. A write taken
  // in the cycle that sees the read side go is flushed and freed with the rest.
  assign w_open_next = !w_leaving && !w_flushing && (w_open_q || w_flowing);

  // Full is prepared for both outcomes from the read pointer as seen one
  // cycle earlier, and this cycle's write only picks one of them. The
  // pointer is kept incremented in a register of its own for the same reason.
  assign w_full_next = !w_flushing &&
                       (w_write ? is_full(w_pointer_plus_q, r_seen_q) : is_full(w_pointer_q, r_seen_q));

  always_ff @(posedge w_clk) begin
    if (!w_rst_n) begin
      w_state_q   <= JOIN_DOWN;
      w_open_q    <= 1'b1;
      w_ready_q   <= 1'b1;
      w_pointer_q      <= '0;
      w_pointer_plus_q <= 7'd1;
      w_gray_q         <= '0;
      r_seen_q         <= '0;
    end else begin
      w_state_q <= join_next(w_state_q, r_state_at_w);
      w_open_q  <= w_open_next;
      w_ready_q <= w_open_next && !w_full_next;

      if (w_flushing) begin
        w_pointer_q      <= '0;
        w_pointer_plus_q <= 7'd1;
        w_gray_q         <= '0;
        r_seen_q         <= '0;
      end else begin
        if (w_flowing) begin
          r_seen_q <= r_pointer_at_w_q;
        end

        if (w_write) begin
          w_pointer_q      <= w_pointer_plus_q;
          w_pointer_plus_q <= w_pointer_plus_q + 7'd1;
          w_gray_q         <= to_gray(w_pointer_plus_q);
        end
      end
    end
  end

  // Freed entries, including those flushed when the read side leaves. The
  // read step is registered before it is chosen, and the flush takes copies
  // of the two pointers, so neither subtraction shares a cycle with the join
  // state, the loaded pointer nets or the credit adder.
  always_ff @(posedge w_clk) begin
    read_step_q <= r_pointer_at_w_q - r_seen_q;
    write_end_q <= w_pointer_q;
    read_end_q  <= r_seen_q;
  end

  always_ff @(posedge w_clk) begin
    if (!w_rst_n) begin
      flowed_q <= 1'b0;
      left_q   <= 1'b0;
      freed_q  <= '0;
    end else begin
      flowed_q <= w_flowing;
      left_q   <= w_flushing;
      if (left_q) begin
        freed_q <= write_end_q - read_end_q;
      end else if (flowed_q) begin
        freed_q <= read_step_q;
      end else begin
        freed_q <= '0;
      end
    end
  end

  // Closed in the cycle that flushes, so a flit offered then is dropped and
  // credited by the link side instead of being lost.
  assign w_open   = w_open_q;
  assign w_ready  = w_ready_q;
  assign w_joined = w_flowing;
  assign w_freed  = freed_q;

  // ===========================================================================
  // Read side
  // ===========================================================================
  egx_sync2 #(
    .WIDTH (2)
  ) u_w_state_sync (
    .clk (r_clk),
    .d   (w_state_q),
    .q   (w_state_at_r)
  );

  egx_sync2 #(
    .WIDTH (7)
  ) u_w_gray_sync (
    .clk (r_clk),
    .d   (w_gray_q),
    .q   (w_gray_at_r)
  );

  always_ff @(posedge r_clk) begin
    w_pointer_at_r_q <= to_binary(w_gray_at_r);
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  // r_filled_q says that entries are waiting. It compares with the write
  // pointer one cycle older, so a write side reset still reaches the state
  // here before the pointer, and no compare sits in front of the read enable.
  assign r_flowing      = (r_state_q == JOIN_UP) && (w_state_at_r == JOIN_UP);
  assign r_can_read     = r_flowing && r_filled_q;

  // Two stages: the macro's own output register, then output_data_q. The
  // two valid flags are kept once more per quarter of the data register, so
  // r_ready reaches each quarter's load through one gate and a small fan-out.
  assign output_load       = memory_valid_q && (!output_valid_q || r_ready);
  assign output_load_slice = memory_valid_copy_q & (~output_valid_copy_q | {4{r_ready}});
  assign r_read            = r_can_read && (!memory_valid_q || output_load);

  always_ff @(posedge r_clk) begin
    if (!r_rst_n) begin
      r_state_q           <= JOIN_DOWN;
      r_pointer_q         <= '0;
      r_pointer_plus_q    <= 7'd1;
      r_gray_q            <= '0;
      r_filled_q          <= 1'b0;
      memory_valid_q      <= 1'b0;
      output_valid_q      <= 1'b0;
      memory_valid_copy_q <= '0;
      output_valid_copy_q <= '0;
    end else begin
      r_state_q <= join_next(r_state_q, w_state_at_r);

      if (!r_flowing) begin
        r_pointer_q         <= '0;
        r_pointer_plus_q    <= 7'd1;
        r_gray_q            <= '0;
        r_filled_q          <= 1'b0;
        memory_valid_q      <= 1'b0;
        output_valid_q      <= 1'b0;
        memory_valid_copy_q <= '0;
        output_valid_copy_q <= '0;
      end else begin
        memory_valid_q      <= r_read || (memory_valid_q && !output_load);
        output_valid_q      <= output_load || (output_valid_q && !r_ready);
        memory_valid_copy_q <= {4{r_read || (memory_valid_q && !output_load)}};
        output_valid_copy_q <= {4{output_load || (output_valid_q && !r_ready)}};

        if (r_read) begin
          r_pointer_q      <= r_pointer_plus_q;
          r_pointer_plus_q <= r_pointer_plus_q + 7'd1;
          r_gray_q         <= to_gray(r_pointer_plus_q);
          r_filled_q       <= w_pointer_at_r_q != r_pointer_plus_q;
        end else begin
          r_filled_q <= w_pointer_at_r_q != r_pointer_q;
        end
      end
    end
  end

  always_ff @(posedge r_gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (output_load_slice[k]) begin
        output_data_q[64*k +: 64] <= memory_rdata[64*k +: 64];
      end
    end
  end

  a_valid_copy : assert property (@(posedge r_clk) disable iff (!r_rst_n)
                                  memory_valid_copy_q == {4{memory_valid_q}}
                                  && output_valid_copy_q == {4{output_valid_q}});

  assign r_valid  = output_valid_q && r_flowing;
  assign r_data   = output_data_q;
  assign r_up     = r_flowing;
  assign r_active = r_can_read || memory_valid_q || output_valid_q;

endmodule
