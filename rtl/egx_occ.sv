// -----------------------------------------------------------------------------
// egx_occ.sv: test clock select and two-pulse capture enable
// -----------------------------------------------------------------------------

module egx_occ (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_start,
  output logic select_scan,
  output logic test_gate_en
);

  logic scan_en_sync;
  logic start_sync;
  logic select_q;
  logic shift_open_q;
  logic start_q;
  logic start_rise;
  logic [1:0] pulse_q;

  // ---------------------------------------------------------------------------
  // Trigger synchronizers
  // ---------------------------------------------------------------------------
  egx_sync2 u_scan_en_sync (
    .clk (clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  egx_sync2 u_start_sync (
    .clk (clk),
    .d   (occ_start),
    .q   (start_sync)
  );

  // ---------------------------------------------------------------------------
  // Mux select and shift opening
  // ---------------------------------------------------------------------------
  // The select moves on the falling edge, while both mux inputs are low, so
  // the root never carries a short pulse. It rises before the gates open and
  // falls half a cycle after they close, held up by shift_open_q.
  always_ff @(negedge clk) begin
    select_q <= test_mode & (scan_en_sync | shift_open_q);
  end

  always_ff @(posedge clk) begin
    shift_open_q <= scan_en_sync & select_q;
  end

  // ---------------------------------------------------------------------------
  // Capture pulses
  // ---------------------------------------------------------------------------
  assign start_rise = start_sync & ~start_q & ~scan_en_sync & ~select_q;

  // Every flop here flushes itself within three cycles, so none needs a reset.
  always_ff @(posedge clk) begin
    start_q    <= start_sync;
    pulse_q[0] <= start_rise;
    pulse_q[1] <= pulse_q[0];
  end

  assign select_scan  = select_q;
  assign test_gate_en = shift_open_q | pulse_q[0] | pulse_q[1];

endmodule
