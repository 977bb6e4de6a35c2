// -----------------------------------------------------------------------------
// egx_capture_tb.sv: clock pulses at roots and branch gates in test mode
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module egx_capture_tb;

  import egx_capture_pkg::*;

  localparam real CORE_PERIOD  = 0.677966;
  localparam real LINK_PERIOD  = 0.714286;
  localparam real SCAN_HALF    = 5.0;
  localparam real SETTLE_TIME  = 40.0;
  localparam int  LOAD_EDGES   = 400;
  localparam int  UNLOAD_EDGES = 16;

  // The protocol asks for 8 link_clk cycles around scan_en and occ_start
  // edges. The bench keeps 16 and holds occ_start well past both pulses.
  localparam real GUARD        = 16 * LINK_PERIOD;
  localparam real START_HOLD   = 32 * LINK_PERIOD;

  `include "egx_dut.svh"

  test_phase_t phase = SETTLE;
  logic        done  = 1'b0;

  `include "clock_monitors.svh"

  task automatic shift(input int edges);
    phase = SHIFT;
    for (int edge_number = 0; edge_number < edges; edge_number++) begin
      scan_in = {40{edge_number[1] ? 2'b11 : 2'b00}};
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
    phase = HOLD;
  endtask

  int rounds = 1;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("occ_rounds=%d", rounds));

    // Load
    #(SETTLE_TIME);
    shift(LOAD_EDGES);
    #(GUARD) scan_en = 1'b0;
    #(GUARD);

    // Capture, one round unless the bench is told to break the protocol
    phase = CAPTURE;
    for (int round = 0; round < rounds; round++) begin
      occ_start = 1'b1;
      #(START_HOLD) occ_start = 1'b0;
      #(GUARD);
    end
    scan_en = 1'b1;
    phase   = HOLD;

    // Unload
    #(GUARD);
    shift(UNLOAD_EDGES);
    #(GUARD);

    done = 1'b1;
    #1;
    if (&clock_ok) begin
      $display("CAPTURE PASS %0d clocks, two pulses at each of %0d gates, %0d and %0d shift edges",
               CLOCKS, GATES, LOAD_EDGES, UNLOAD_EDGES);
    end else begin
      $display("CAPTURE FAIL %0d of %0d clocks wrong", CLOCKS - $countones(clock_ok), CLOCKS);
      $error("capture clocking failed");
    end
    $finish;
  end

endmodule
