// -----------------------------------------------------------------------------
// egx_clock_monitor.sv: pulse count and source of one clock net
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module egx_clock_monitor
  import egx_capture_pkg::*;
#(
  parameter string NAME   = "",
  parameter bit    ROOT   = 1'b0,
  parameter real   PERIOD = 1.0
) (
  input  logic        clock,
  input  logic        port_clock,
  input  logic        scan_clk,
  input  test_phase_t phase,
  input  logic        done,
  output logic        ok
);

  // Delays of the bench round to whole picoseconds, so edges match within two
  localparam realtime TOLERANCE = 0.002;
  localparam int      REPORTS   = 3;

  realtime scan_rise  = -1.0;
  realtime port_rise  = -1.0;
  int      scan_edges;
  int      shift_pulses;
  int      capture_pulses;
  int      errors;
  realtime capture_rise [$];
  realtime capture_fall [$];

  initial ok = 1'b0;

  function automatic void error(input string text);
    errors++;
    if (errors <= REPORTS) begin
      $display("%t %s: %s", $realtime, NAME, text);
    end
  endfunction

  function automatic realtime distance(input realtime value, input realtime target);
    return value > target ? value - target : target - value;
  endfunction

  // Source edges
  always @(posedge scan_clk) begin
    scan_rise = $realtime;
    if (phase == SHIFT) begin
      scan_edges++;
    end
  end

  always @(posedge port_clock) begin
    port_rise = $realtime;
  end

  // Pulses by phase
  always @(clock) begin
    if (phase != SETTLE && $isunknown(clock)) begin
      error("clock is unknown");
    end
  end

  always @(posedge clock) begin
    case (phase)
      SHIFT: begin
        shift_pulses++;
        if (scan_clk !== 1'b1 || $realtime - scan_rise > TOLERANCE) begin
          error("pulse in shift without a scan_clk edge");
        end
      end
      HOLD: begin
        if (!ROOT) begin
          error("pulse while scan_clk is held low and occ_start is low");
        end
      end
      CAPTURE: begin
        capture_pulses++;
        if (port_clock !== 1'b1 || scan_clk !== 1'b0 || $realtime - port_rise > TOLERANCE) begin
          error("capture pulse without a functional clock edge");
        end
        capture_rise.push_back($realtime);
      end
      default: ;
    endcase
  end

  always @(negedge clock) begin
    if (phase == CAPTURE) begin
      capture_fall.push_back($realtime);
    end
  end

  // Verdict
  always @(posedge done) begin
    if (shift_pulses != scan_edges) begin
      error($sformatf("expected %0d pulses in shift, saw %0d", scan_edges, shift_pulses));
    end
    if (!ROOT && capture_pulses != 2) begin
      error($sformatf("expected 2 pulses in capture, saw %0d", capture_pulses));
    end
    if (!ROOT && capture_pulses == 2) begin
      if (distance(capture_rise[1] - capture_rise[0], PERIOD) > TOLERANCE) begin
        error($sformatf("capture pulses %.3f ns apart, period %.3f ns", capture_rise[1] - capture_rise[0],
                        PERIOD));
      end
      for (int pulse = 0; pulse < 2; pulse++) begin
        if (capture_fall.size() <= pulse ||
            distance(capture_fall[pulse] - capture_rise[pulse], PERIOD / 2) > TOLERANCE) begin
          error($sformatf("capture pulse %0d is not half a period wide", pulse + 1));
        end
      end
    end
    $display("clock %-24s shift %4d of %4d  capture %4d  %s", NAME, shift_pulses, scan_edges,
             capture_pulses, errors == 0 ? "ok" : "FAILED");
    ok = errors == 0;
  end

endmodule
