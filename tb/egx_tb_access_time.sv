// -----------------------------------------------------------------------------
// egx_tb_access_time.sv: register access spacing in a bench run
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Second top beside egx_tb, outside the sign-off's bench. Times are counted
// in tenths of a nanosecond.
module egx_tb_access_time;

  realtime request_rise = 0;
  realtime last_rise    = 0;
  int      spacing[int];
  int      latency[int];

  always @(posedge egx_tb.csr_req) begin
    if (last_rise > 0) begin
      spacing[int'(($realtime - last_rise) * 10)]++;
    end
    last_rise    = $realtime;
    request_rise = $realtime;
  end

  always @(posedge egx_tb.csr_ack) begin
    latency[int'(($realtime - request_rise) * 10)]++;
  end

  final begin
    foreach (spacing[tenths]) begin
      $display("ACCESS request_spacing_ns %0.1f count %0d", tenths / 10.0, spacing[tenths]);
    end
    foreach (latency[tenths]) begin
      $display("ACCESS ack_after_request_ns %0.1f count %0d", tenths / 10.0, latency[tenths]);
    end
  end

endmodule
