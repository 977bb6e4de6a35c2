// -----------------------------------------------------------------------------
// egx_link_tx.sv: transmit plane credits, framing and padding
// -----------------------------------------------------------------------------

module egx_link_tx (
  input  logic         clk,
  input  logic         credit_clk,
  input  logic         rst_n,

  input  logic         r_valid,
  input  logic [255:0] r_data,
  output logic         r_ready,
  input  logic         r_up,

  output logic [255:0] lnk_tx_data,
  output logic         lnk_tx_valid,
  input  logic         lnk_tx_credit,

  output logic         active
);

  localparam logic [5:0] CREDITS_INIT  = 6'd32;
  localparam logic [6:0] LAST_POSITION = 7'd64;

  logic         credit_in_q;
  logic [5:0]   credits_q;
  logic [5:0]   credits_kept;
  logic [5:0]   credits_spent;
  logic         have_credit_q;
  logic [6:0]   position_q;
  logic         in_segment_q;
  logic         pad_q;
  logic         padding;
  logic         take;
  logic         send;
  logic         segment_end;
  logic [255:0] data_q;
  logic         valid_q;

  // ---------------------------------------------------------------------------
  // Credit counter
  // ---------------------------------------------------------------------------
  // This part runs on the ungated receive-plane branch, so a credit returned
  // while the transmit branch is stopped is still counted. Both next counts
  // are formed ahead, and send only selects one of them.
  assign credits_kept  = credits_q + {5'd0, credit_in_q};
  assign credits_spent = credits_q - {5'd0, !credit_in_q};

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credit_in_q   <= 1'b0;
      credits_q     <= CREDITS_INIT;
      have_credit_q <= 1'b1;
    end else begin
      credit_in_q   <= lnk_tx_credit;
      credits_q     <= send ? credits_spent : credits_kept;
      have_credit_q <= credit_in_q || (send ? (credits_q > 6'd1) : have_credit_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Segment framing and padding
  // ---------------------------------------------------------------------------
  // Once the core side is gone, a segment already begun is finished with zero
  // flits, and nothing new is taken until that is done.
  assign padding     = pad_q || (!r_up && in_segment_q);
  assign r_ready     = have_credit_q && !padding;
  assign take        = r_valid && r_ready;
  assign send        = take || (padding && have_credit_q);
  assign segment_end = send && (position_q == LAST_POSITION);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q   <= '0;
      in_segment_q <= 1'b0;
      pad_q        <= 1'b0;
    end else begin
      pad_q <= padding && !segment_end;

      if (segment_end) begin
        position_q   <= '0;
        in_segment_q <= 1'b0;
      end else if (send) begin
        position_q   <= position_q + 7'd1;
        in_segment_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  // The data register loads in every cycle, so its 256 enables do not wait for
  // send. It matters only under valid_q.
  always_ff @(posedge clk) begin
    data_q <= padding ? '0 : r_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  assign lnk_tx_data  = data_q;
  assign lnk_tx_valid = valid_q;

  // The branch must see one more edge after the last flit to drop valid_q.
  assign active = in_segment_q || pad_q || valid_q;

endmodule
