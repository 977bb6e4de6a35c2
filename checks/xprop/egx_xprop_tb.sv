// -----------------------------------------------------------------------------
// egx_xprop_tb.sv: control outputs known after reset, four-state
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module egx_xprop_tb;

  // Clocks
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic scan_clk = 1'b0;

  always #0.338983 core_clk = ~core_clk;
  always #0.357143 link_clk = ~link_clk;
  always #2.5      reg_clk  = ~reg_clk;

  // Inputs held idle
  logic              rst_core_n = 1'b0;
  logic              rst_link_n = 1'b0;
  logic              rst_reg_n  = 1'b0;
  logic              csr_req    = 1'b0;
  logic              csr_write  = 1'b0;
  logic [11:0]       csr_addr   = '0;
  logic [31:0]       csr_wdata  = '0;

  logic [79:0]       scan_out;
  logic [1:0]        fab_in_ready;
  logic [1:0][511:0] fab_out_data;
  logic [1:0]        fab_out_valid;
  logic [1:0]        fab_out_last;
  logic [1:0][12:0]  fab_out_row;
  logic [1:0][2:0]   fab_out_seg;
  logic [1:0][5:0]   fab_out_beat;
  logic [3:0][255:0] lnk_tx_data;
  logic [3:0]        lnk_tx_valid;
  logic [3:0]        lnk_rx_credit;
  logic              csr_ack;
  logic [31:0]       csr_rdata;

  egx dut (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .occ_start      (1'b0),
    .scan_in        (80'd0),
    .scan_out       (scan_out),
    .fab_in0_data   (512'd0),
    .fab_in1_data   (512'd0),
    .fab_in0_valid  (1'b0),
    .fab_in1_valid  (1'b0),
    .fab_in0_last   (1'b0),
    .fab_in1_last   (1'b0),
    .fab_in0_ready  (fab_in_ready[0]),
    .fab_in1_ready  (fab_in_ready[1]),
    .fab_out0_data  (fab_out_data[0]),
    .fab_out1_data  (fab_out_data[1]),
    .fab_out0_valid (fab_out_valid[0]),
    .fab_out1_valid (fab_out_valid[1]),
    .fab_out0_last  (fab_out_last[0]),
    .fab_out1_last  (fab_out_last[1]),
    .fab_out0_row   (fab_out_row[0]),
    .fab_out1_row   (fab_out_row[1]),
    .fab_out0_seg   (fab_out_seg[0]),
    .fab_out1_seg   (fab_out_seg[1]),
    .fab_out0_beat  (fab_out_beat[0]),
    .fab_out1_beat  (fab_out_beat[1]),
    .fab_out0_ready (1'b1),
    .fab_out1_ready (1'b1),
    .lnk_tx0_data   (lnk_tx_data[0]),
    .lnk_tx1_data   (lnk_tx_data[1]),
    .lnk_tx2_data   (lnk_tx_data[2]),
    .lnk_tx3_data   (lnk_tx_data[3]),
    .lnk_tx0_valid  (lnk_tx_valid[0]),
    .lnk_tx1_valid  (lnk_tx_valid[1]),
    .lnk_tx2_valid  (lnk_tx_valid[2]),
    .lnk_tx3_valid  (lnk_tx_valid[3]),
    .lnk_tx0_credit (1'b0),
    .lnk_tx1_credit (1'b0),
    .lnk_tx2_credit (1'b0),
    .lnk_tx3_credit (1'b0),
    .lnk_rx0_data   (256'd0),
    .lnk_rx1_data   (256'd0),
    .lnk_rx2_data   (256'd0),
    .lnk_rx3_data   (256'd0),
    .lnk_rx0_valid  (1'b0),
    .lnk_rx1_valid  (1'b0),
    .lnk_rx2_valid  (1'b0),
    .lnk_rx3_valid  (1'b0),
    .lnk_rx0_credit (lnk_rx_credit[0]),
    .lnk_rx1_credit (lnk_rx_credit[1]),
    .lnk_rx2_credit (lnk_rx_credit[2]),
    .lnk_rx3_credit (lnk_rx_credit[3]),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata)
  );

  // Every output but the 512-bit and 256-bit data buses
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(scan_out))      names = {names, " scan_out"};
    if ($isunknown(fab_in_ready))  names = {names, " fab_in*_ready"};
    if ($isunknown(fab_out_valid)) names = {names, " fab_out*_valid"};
    if ($isunknown(fab_out_last))  names = {names, " fab_out*_last"};
    if ($isunknown(fab_out_row))   names = {names, " fab_out*_row"};
    if ($isunknown(fab_out_seg))   names = {names, " fab_out*_seg"};
    if ($isunknown(fab_out_beat))  names = {names, " fab_out*_beat"};
    if ($isunknown(lnk_tx_valid))  names = {names, " lnk_tx*_valid"};
    if ($isunknown(lnk_rx_credit)) names = {names, " lnk_rx*_credit"};
    if ($isunknown(csr_ack))       names = {names, " csr_ack"};
    if ($isunknown(csr_rdata))     names = {names, " csr_rdata"};
    return names;
  endfunction

  bit checking = 1'b0;
  int failures = 0;

  always @(negedge core_clk) begin
    if (checking && unknown_outputs() != "") begin
      failures++;
      if (failures <= 5) begin
        $display("%t unknown outputs:%s", $realtime, unknown_outputs());
      end
    end
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] value);
    @(posedge reg_clk);
    #0.2;
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = address;
    csr_wdata = value;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1) begin
        break;
      end
    end
    @(posedge reg_clk);
    #0.2;
    csr_req = 1'b0;
  endtask

  // Plane enables written after reset, or left at 0
  logic [3:0] planes = 4'h0;

  initial begin
    void'($value$plusargs("planes=%h", planes));
    $timeformat(-9, 3, " ns", 12);

    // Outputs of flops behind gates must take their reset too
    repeat (12) @(posedge reg_clk);
    checking = 1'b1;
    #1.3 rst_link_n = 1'b1;
    #2.1 rst_core_n = 1'b1;
    #1.7 rst_reg_n  = 1'b1;
    repeat (20) @(posedge reg_clk);

    if (planes != 4'h0) begin
      register_access(1'b1, 12'h001, {24'd0, planes, 4'h1});
      register_access(1'b0, 12'h004, 32'd0);
    end
    repeat (400) @(posedge reg_clk);

    if (failures != 0) begin
      $display("%t still unknown at the end:%s", $realtime, unknown_outputs());
      $error("%0d cycles with unknown control outputs, planes %h", failures, planes);
      $display("XPROP FAIL planes=%h", planes);
    end else begin
      $display("XPROP PASS planes=%h", planes);
    end
    $finish;
  end

endmodule
