// -----------------------------------------------------------------------------
// egx_clkmux.sv: test clock mux from kit cells
// -----------------------------------------------------------------------------

module egx_clkmux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  // An AND-OR mux can glitch while select moves, so select only changes with
  // every branch gate of the domain closed and scan_clk held low.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
