// -----------------------------------------------------------------------------
// egx_rst_sync.sv: reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------

module egx_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The tester drives the raw reset in test mode, so the synchronizer is
  // bypassed. The bypass is built from kept kit cells because synthesis folded
  // a plain select into a gate that let the raw reset through with test_mode low.
  egx_clkmux u_bypass (
    .clk_func    (stage2_q),
    .clk_scan    (rst_in_n),
    .select_scan (test_mode),
    .clk_out     (rst_out_n)
  );

endmodule
