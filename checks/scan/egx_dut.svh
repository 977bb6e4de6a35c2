// -----------------------------------------------------------------------------
// egx_dut.svh: egx instance for the test-mode benches
// -----------------------------------------------------------------------------

  logic              core_clk   = 1'b0;
  logic              link_clk   = 1'b0;
  logic              reg_clk    = 1'b0;
  logic              scan_clk   = 1'b0;
  logic              rst_core_n = 1'b1;
  logic              rst_link_n = 1'b1;
  logic              rst_reg_n  = 1'b1;
  logic              test_mode  = 1'b1;
  logic              scan_en    = 1'b1;
  logic              occ_start  = 1'b0;
  logic [79:0]       scan_in    = '0;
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

  // Functional clocks run in every test mode
  always #0.338983 core_clk = ~core_clk;
  always #0.357143 link_clk = ~link_clk;
  always #2.5      reg_clk  = ~reg_clk;

  egx dut (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .occ_start      (occ_start),
    .scan_in        (scan_in),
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
    .csr_req        (1'b0),
    .csr_write      (1'b0),
    .csr_addr       (12'd0),
    .csr_wdata      (32'd0),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata)
  );
