// -----------------------------------------------------------------------------
// egx_icg.sv: branch clock gate around the kit cell
// -----------------------------------------------------------------------------

module egx_icg (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  // Test opening comes through enable, so the cell's own SE pin is tied off.
  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
