// -----------------------------------------------------------------------------
// egx_link_rx.sv: receive plane input, framing and credit return
// -----------------------------------------------------------------------------

module egx_link_rx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] lnk_rx_data,
  input  logic         lnk_rx_valid,
  output logic         lnk_rx_credit,

  output logic         w_valid,
  output logic [255:0] w_data,
  input  logic         w_ready,
  input  logic         w_open,
  input  logic [6:0]   w_freed
);

  localparam logic [3:0] TYPE_RETURN = 4'd3;

  logic [255:0] flit_data_q;
  logic         flit_valid_q;
  logic [6:0]   remaining_q;
  logic         at_header_q;
  logic         writing_q;
  logic         keep;
  logic         dropped;
  logic [6:0]   owed_q;
  logic         credit_q;
  logic         send_credit;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  // The valid register has no reset either. The reset synchronizer holds the
  // plane in reset for two edges after rst_link_n rises, and a flit that the
  // partner sends in the first cycle after the release must still be taken.
  always_ff @(posedge clk) begin
    flit_data_q  <= lnk_rx_data;
    flit_valid_q <= lnk_rx_valid;
  end

  // ---------------------------------------------------------------------------
  // Message framing
  // ---------------------------------------------------------------------------
  // A RETURN header is followed by 64 payload flits. Every other header,
  // GRANT or not, is one flit long, and the core side flags a bad type.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= '0;
      at_header_q <= 1'b1;
    end else if (flit_valid_q) begin
      if (at_header_q) begin
        remaining_q <= (flit_data_q[3:0] == TYPE_RETURN) ? 7'd64 : 7'd0;
        at_header_q <= (flit_data_q[3:0] != TYPE_RETURN);
      end else begin
        remaining_q <= remaining_q - 7'd1;
        at_header_q <= (remaining_q == 7'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO write and drop mode
  // ---------------------------------------------------------------------------
  // Writing stops as soon as the FIFO closes and resumes only at a header, so
  // the core side never sees the tail of a message.
  assign keep    = w_open && (at_header_q || writing_q);
  assign w_valid = flit_valid_q && keep;
  assign w_data  = flit_data_q;
  assign dropped = flit_valid_q && !keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing_q <= 1'b0;
    end else if (!w_open) begin
      writing_q <= 1'b0;
    end else if (flit_valid_q && at_header_q) begin
      writing_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  // At most 64 credits are ever owed, so seven bits suffice.
  assign send_credit = (owed_q != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q   <= '0;
      credit_q <= 1'b0;
    end else begin
      owed_q   <= owed_q + w_freed + {6'd0, dropped} - {6'd0, send_credit};
      credit_q <= send_credit;
    end
  end

  assign lnk_rx_credit = credit_q;

  // The partner holds at most 64 credits, so the FIFO always has room.
  assert property (@(posedge clk) disable iff (!rst_n) w_valid |-> w_ready);

endmodule
