// -----------------------------------------------------------------------------
// egx_scan_tb.sv: shift flush through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module egx_scan_tb;

  localparam int  CHAINS    = 80;
  localparam int  MARGIN    = 40;
  localparam int  PROBES    = 16;
  localparam int  REPORTS   = 3;
  localparam real SCAN_HALF = 5.0;
  localparam real SETTLE    = 40.0;

  `include "egx_dut.svh"

  // Bits shifted in, one vector per scan_clk edge
  logic [CHAINS-1:0] shifted [$];
  int                mismatches [CHAINS];
  int                unknowns   [CHAINS];
  int                flop_errors;

  function automatic logic expected_bit(input int chain, input int position, input int edges);
    return shifted[edges - position][chain] ^ position[0];
  endfunction

  // QN of the flop at a position holds the bit shifted in that many edges ago,
  // inverted once for every flop it passed
  function automatic void check_flop(input int chain, input int position, input int edges,
                                     input logic value, input string name);
    logic expected;
    expected = expected_bit(chain, position, edges);
    if (value !== expected) begin
      flop_errors++;
      if (flop_errors <= REPORTS) begin
        $display("chain %0d position %0d (%s) holds %b after %0d edges, expected %b", chain, position,
                 name, value, edges, expected);
      end
    end
  endfunction

  `include "scan_chains.svh"

  function automatic void check_outputs(input int edges);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges < CHAIN_LENGTH[chain]) begin
        continue;
      end
      expected = expected_bit(chain, CHAIN_LENGTH[chain], edges);
      if ($isunknown(scan_out[chain])) begin
        unknowns[chain]++;
      end
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORTS) begin
          $display("%t scan_out[%0d] is %b after %0d edges, expected %b", $realtime, chain,
                   scan_out[chain], edges, expected);
        end
      end
    end
  endfunction

  // xorshift32, so every run shifts the same bits
  logic [31:0] state = 32'h2545_f491;

  localparam int WORDS = (CHAINS + 31) / 32;

  function automatic logic [CHAINS-1:0] draw();
    logic [WORDS*32-1:0] bits;
    for (int word = 0; word < WORDS; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bits[word * 32 +: 32] = state;
    end
    return bits[CHAINS-1:0];
  endfunction

  int edges;
  int failed_chains;

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Shift mode from the start, scan_clk low while the controllers switch
    #(SETTLE);

    for (edges = 1; edges <= LONGEST_CHAIN + MARGIN; edges++) begin
      shifted.push_back(draw());
      scan_in = shifted[$];
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
      check_outputs(edges);

      // Probes over several edges, because two swapped flops can hold equal bits
      if (edges > LONGEST_CHAIN + MARGIN - PROBES) begin
        check_flops(edges);
      end
    end
    edges--;

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed_chains++;
        $display("chain %0d (%0d flops): %0d wrong bits, %0d unknown", chain, CHAIN_LENGTH[chain],
                 mismatches[chain], unknowns[chain]);
      end
    end

    if (failed_chains == 0 && flop_errors == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d edges", CHAINS, SCAN_FLOPS, edges);
    end else begin
      $display("SCAN FAIL %0d of %0d chains wrong at scan_out, %0d flop probes wrong, %0d edges",
               failed_chains, CHAINS, flop_errors, edges);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
