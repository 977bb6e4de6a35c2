// -----------------------------------------------------------------------------
// egx.sv: gradient exchange engine, top level
// -----------------------------------------------------------------------------

module egx #(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         rst_reg_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         occ_start,
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out,
  input  logic [511:0] fab_in0_data,
  input  logic [511:0] fab_in1_data,
  input  logic         fab_in0_valid,
  input  logic         fab_in1_valid,
  input  logic         fab_in0_last,
  input  logic         fab_in1_last,
  output logic         fab_in0_ready,
  output logic         fab_in1_ready,
  output logic [511:0] fab_out0_data,
  output logic [511:0] fab_out1_data,
  output logic         fab_out0_valid,
  output logic         fab_out1_valid,
  output logic         fab_out0_last,
  output logic         fab_out1_last,
  output logic [12:0]  fab_out0_row,
  output logic [12:0]  fab_out1_row,
  output logic [2:0]   fab_out0_seg,
  output logic [2:0]   fab_out1_seg,
  output logic [5:0]   fab_out0_beat,
  output logic [5:0]   fab_out1_beat,
  input  logic         fab_out0_ready,
  input  logic         fab_out1_ready,
  output logic [255:0] lnk_tx0_data,
  output logic [255:0] lnk_tx1_data,
  output logic [255:0] lnk_tx2_data,
  output logic [255:0] lnk_tx3_data,
  output logic         lnk_tx0_valid,
  output logic         lnk_tx1_valid,
  output logic         lnk_tx2_valid,
  output logic         lnk_tx3_valid,
  input  logic         lnk_tx0_credit,
  input  logic         lnk_tx1_credit,
  input  logic         lnk_tx2_credit,
  input  logic         lnk_tx3_credit,
  input  logic [255:0] lnk_rx0_data,
  input  logic [255:0] lnk_rx1_data,
  input  logic [255:0] lnk_rx2_data,
  input  logic [255:0] lnk_rx3_data,
  input  logic         lnk_rx0_valid,
  input  logic         lnk_rx1_valid,
  input  logic         lnk_rx2_valid,
  input  logic         lnk_rx3_valid,
  output logic         lnk_rx0_credit,
  output logic         lnk_rx1_credit,
  output logic         lnk_rx2_credit,
  output logic         lnk_rx3_credit,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata
);

  logic       core_root_clk;
  logic       link_root_clk;
  logic       reg_root_clk;
  logic       core_select_scan;
  logic       link_select_scan;
  logic       reg_select_scan;
  logic       core_test_gate_en;
  logic       link_test_gate_en;
  logic       core_rst_n;
  logic       link_rst_n;
  logic       reg_rst_n;
  logic       core_common_clk;
  logic       core_common_gate_en;
  logic [3:0] core_plane_clk;
  logic [3:0] core_plane_gate_en;
  logic [3:0] core_plane_func_en;
  logic [3:0] link_tx_clk;
  logic [3:0] link_tx_gate_en;
  logic [3:0] link_tx_func_en;
  logic [3:0] link_rx_clk;
  logic       link_rx_gate_en;
  logic [3:0] link_plane_enable;

  logic [3:0]       cfg_plane_enable;
  logic [5:0]       cfg_xfer;
  logic [2:0]       cfg_rseg_m1;
  logic             cmd_start;
  logic             cmd_abort;
  logic             cmd_abort_next;
  logic             cmd_abort_after;
  logic [1:0]       packer_active;
  logic             cmd_clear;
  logic             tbl_valid;
  logic             tbl_write;
  logic [1:0]       tbl_sel;
  logic [12:0]      tbl_index;
  logic [31:0]      tbl_wdata;
  logic             tbl_done;
  logic [31:0]      tbl_rdata;
  logic             split_tbl_done;
  logic [31:0]      split_tbl_rdata;
  logic             split_clearing;
  logic             rowmap_tbl_done;
  logic [31:0]      rowmap_tbl_rdata;
  logic             rowmap_clearing;
  logic             credit_tbl_done;
  logic [31:0]      credit_tbl_rdata;
  logic             credit_clearing;
  logic             tables_clearing;
  logic             trk_split_req;
  logic [5:0]       trk_split_chunk;
  logic             split_trk_word_valid;
  logic [2:0]       split_trk_word_index;
  logic [127:0]     split_trk_word;
  logic             trk_credit_req;
  logic [5:0]       trk_credit_chunk;
  logic [5:0]       trk_credit_xfer;
  logic             credit_trk_word_valid;
  logic [2:0]       credit_trk_word_index;
  logic [63:0]      credit_trk_word;
  logic             trk_launch_valid;
  logic [5:0]       trk_launch_chunk;
  logic             trk_launch_ready;
  logic [1:0]       desc_valid;
  logic [1:0]       desc_ready;
  logic [1:0][5:0]  desc_peer;
  logic [1:0][5:0]  desc_chunk;
  logic [1:0][5:0]  desc_xfer;
  logic [1:0][12:0] desc_slot;
  logic [1:0][2:0]  desc_seg;
  logic [3:0]       grant_valid;
  logic [3:0]       grant_ready;
  logic [3:0][5:0]  grant_xfer;
  logic [3:0][5:0]  grant_chunk;
  logic [3:0][5:0]  grant_peer;
  logic [3:0]       cg_valid;
  logic [3:0][5:0]  cg_xfer;
  logic [3:0][5:0]  cg_chunk;
  logic [3:0][5:0]  cg_peer;
  logic [3:0]       ret_valid;
  logic [3:0][5:0]  ret_xfer;
  logic [3:0][5:0]  ret_chunk;
  logic [1:0][5:0]  writeback_ret_xfer;
  logic [1:0][5:0]  writeback_ret_chunk;
  logic             complete_valid;
  logic [5:0]       complete_chunk;
  logic             busy;
  logic             done;
  logic [6:0]       entries_free;
  logic [3:0]       link_up;
  logic [1:0]       err_fab_framing;
  logic [3:0]       err_rx_framing;
  logic [1:0]       err_pair_mismatch;
  logic [1:0]       err_pair_timeout;
  logic             err_slot_overflow;
  logic             err_credit_collision;
  logic             err_early_grant;
  logic [3:0]       cnt_dropped_grants;
  logic [3:0]       cnt_dropped_returns;
  logic [1:0]       cnt_segments_sent;
  logic [1:0]       cnt_segments_returned;

  logic [3:0]        tx_w_valid;
  logic [3:0][255:0] tx_w_data;
  logic [3:0]        tx_w_ready;
  logic [3:0]        tx_w_open;
  logic [3:0]        tx_w_joined;
  logic [3:0]        tx_r_valid;
  logic [3:0][255:0] tx_r_data;
  logic [3:0]        tx_r_ready;
  logic [3:0]        tx_r_up;
  logic [3:0]        tx_r_active;
  logic [3:0]        link_tx_active;
  logic [3:0]        rx_w_valid;
  logic [3:0][255:0] rx_w_data;
  logic [3:0]        rx_w_ready;
  logic [3:0]        rx_w_open;
  logic [3:0][6:0]   rx_w_freed;
  logic [3:0]        rx_r_valid;
  logic [3:0][255:0] rx_r_data;
  logic [3:0]        rx_r_ready;
  logic [3:0]        rx_r_up;
  logic [3:0]        rx_r_active;
  logic [3:0]        reorder_holds_data;
  logic [3:0]        head_valid;
  logic [3:0][5:0]   head_xfer;
  logic [3:0][5:0]   head_chunk;
  logic [3:0][5:0]   head_peer;
  logic [3:0][12:0]  head_slot;
  logic [3:0][2:0]   head_seg;
  logic [3:0][255:0] rd_data;
  logic [3:0]        head_release;
  logic [1:0]        rd_valid;
  logic [1:0][5:0]   rd_flit;
  logic [1:0]        lookup_valid;
  logic [1:0][12:0]  lookup_slot;
  logic [1:0][12:0]  lookup_row;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // Root muxes and clock controllers
  // ---------------------------------------------------------------------------
  egx_occ u_occ_core (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .occ_start    (occ_start),
    .select_scan  (core_select_scan),
    .test_gate_en (core_test_gate_en)
  );

  egx_occ u_occ_link (
    .clk          (link_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .occ_start    (occ_start),
    .select_scan  (link_select_scan),
    .test_gate_en (link_test_gate_en)
  );

  egx_clkmux u_mux_core (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (core_select_scan),
    .clk_out     (core_root_clk)
  );

  egx_clkmux u_mux_link (
    .clk_func    (link_clk),
    .clk_scan    (scan_clk),
    .select_scan (link_select_scan),
    .clk_out     (link_root_clk)
  );

  // The register domain has no gates, so its select comes straight from the pins.
  assign reg_select_scan = test_mode & scan_en;

  egx_clkmux u_mux_reg (
    .clk_func    (reg_clk),
    .clk_scan    (scan_clk),
    .select_scan (reg_select_scan),
    .clk_out     (reg_root_clk)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  egx_rst_sync u_rst_sync_core (
    .clk       (core_root_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  egx_rst_sync u_rst_sync_link (
    .clk       (link_root_clk),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  egx_rst_sync u_rst_sync_reg (
    .clk       (reg_root_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Branch gate enables
  // ---------------------------------------------------------------------------
  // Every gate opens during its domain's reset, so gated flops see the
  // synchronous reset. In test mode only the clock controller's enable counts.
  assign core_plane_func_en = cfg_plane_enable | reorder_holds_data | rx_r_active | tx_w_valid | {4{~core_rst_n}};
  assign link_tx_func_en    = link_plane_enable | tx_r_active | link_tx_active | {4{~link_rst_n}};

  assign core_common_gate_en = test_mode ? core_test_gate_en : 1'b1;
  assign core_plane_gate_en  = test_mode ? {4{core_test_gate_en}} : core_plane_func_en;
  assign link_tx_gate_en     = test_mode ? {4{link_test_gate_en}} : link_tx_func_en;
  assign link_rx_gate_en     = test_mode ? link_test_gate_en : 1'b1;

  // ---------------------------------------------------------------------------
  // Branch gates
  // ---------------------------------------------------------------------------
  egx_icg u_gate_core_common (
    .clk    (core_root_clk),
    .enable (core_common_gate_en),
    .gclk   (core_common_clk)
  );

  egx_icg u_gate_core_plane0 (
    .clk    (core_root_clk),
    .enable (core_plane_gate_en[0]),
    .gclk   (core_plane_clk[0])
  );

  egx_icg u_gate_core_plane1 (
    .clk    (core_root_clk),
    .enable (core_plane_gate_en[1]),
    .gclk   (core_plane_clk[1])
  );

  egx_icg u_gate_core_plane2 (
    .clk    (core_root_clk),
    .enable (core_plane_gate_en[2]),
    .gclk   (core_plane_clk[2])
  );

  egx_icg u_gate_core_plane3 (
    .clk    (core_root_clk),
    .enable (core_plane_gate_en[3]),
    .gclk   (core_plane_clk[3])
  );

  egx_icg u_gate_link_tx0 (
    .clk    (link_root_clk),
    .enable (link_tx_gate_en[0]),
    .gclk   (link_tx_clk[0])
  );

  egx_icg u_gate_link_tx1 (
    .clk    (link_root_clk),
    .enable (link_tx_gate_en[1]),
    .gclk   (link_tx_clk[1])
  );

  egx_icg u_gate_link_tx2 (
    .clk    (link_root_clk),
    .enable (link_tx_gate_en[2]),
    .gclk   (link_tx_clk[2])
  );

  egx_icg u_gate_link_tx3 (
    .clk    (link_root_clk),
    .enable (link_tx_gate_en[3]),
    .gclk   (link_tx_clk[3])
  );

  egx_icg u_gate_link_rx0 (
    .clk    (link_root_clk),
    .enable (link_rx_gate_en),
    .gclk   (link_rx_clk[0])
  );

  egx_icg u_gate_link_rx1 (
    .clk    (link_root_clk),
    .enable (link_rx_gate_en),
    .gclk   (link_rx_clk[1])
  );

  egx_icg u_gate_link_rx2 (
    .clk    (link_root_clk),
    .enable (link_rx_gate_en),
    .gclk   (link_rx_clk[2])
  );

  egx_icg u_gate_link_rx3 (
    .clk    (link_root_clk),
    .enable (link_rx_gate_en),
    .gclk   (link_rx_clk[3])
  );

  // ---------------------------------------------------------------------------
  // Plane enables into the link domain
  // ---------------------------------------------------------------------------
  egx_sync2 u_plane_enable_sync0 (
    .clk (link_rx_clk[0]),
    .d   (cfg_plane_enable[0]),
    .q   (link_plane_enable[0])
  );

  egx_sync2 u_plane_enable_sync1 (
    .clk (link_rx_clk[1]),
    .d   (cfg_plane_enable[1]),
    .q   (link_plane_enable[1])
  );

  egx_sync2 u_plane_enable_sync2 (
    .clk (link_rx_clk[2]),
    .d   (cfg_plane_enable[2]),
    .q   (link_plane_enable[2])
  );

  egx_sync2 u_plane_enable_sync3 (
    .clk (link_rx_clk[3]),
    .d   (cfg_plane_enable[3]),
    .q   (link_plane_enable[3])
  );

  // ===========================================================================
  // Control
  // ===========================================================================
  egx_csr u_csr (
    .reg_clk               (reg_root_clk),
    .reg_rst_n             (reg_rst_n),
    .core_clk              (core_common_clk),
    .core_rst_n            (core_rst_n),
    .csr_req               (csr_req),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_ack               (csr_ack),
    .csr_rdata             (csr_rdata),
    .cfg_enable            (),
    .cfg_plane_enable      (cfg_plane_enable),
    .cfg_xfer              (cfg_xfer),
    .cfg_rseg_m1           (cfg_rseg_m1),
    .cmd_start             (cmd_start),
    .cmd_abort             (cmd_abort),
    .cmd_abort_next        (cmd_abort_next),
    .cmd_abort_after       (cmd_abort_after),
    .cmd_clear             (cmd_clear),
    .clear_busy            (tables_clearing),
    .tbl_valid             (tbl_valid),
    .tbl_write             (tbl_write),
    .tbl_sel               (tbl_sel),
    .tbl_index             (tbl_index),
    .tbl_wdata             (tbl_wdata),
    .tbl_done              (tbl_done),
    .tbl_rdata             (tbl_rdata),
    .complete_valid        (complete_valid),
    .complete_chunk        (complete_chunk),
    .busy                  (busy),
    .done                  (done),
    .packers_active        (|packer_active),
    .entries_free          (entries_free),
    .link_up               (link_up),
    .err_fab_framing       (err_fab_framing),
    .err_rx_framing        (err_rx_framing),
    .err_pair_mismatch     (err_pair_mismatch),
    .err_pair_timeout      (err_pair_timeout),
    .err_slot_overflow     (err_slot_overflow),
    .err_credit_collision  (err_credit_collision | err_early_grant),
    .cnt_dropped_grants    (cnt_dropped_grants),
    .cnt_dropped_returns   (cnt_dropped_returns),
    .cnt_segments_sent     (cnt_segments_sent),
    .cnt_segments_returned (cnt_segments_returned)
  );

  assign tables_clearing = split_clearing | rowmap_clearing | credit_clearing;

  // Each table unit drives zero unless the access is for its own table.
  assign tbl_done  = split_tbl_done | rowmap_tbl_done | credit_tbl_done;
  assign tbl_rdata = split_tbl_rdata | rowmap_tbl_rdata | credit_tbl_rdata;

  assign link_up = rx_r_up & tx_w_joined;

  egx_split u_split (
    .clk                  (core_common_clk),
    .rst_n                (core_rst_n),
    .cfg_xfer             (cfg_xfer),
    .cfg_rseg_m1          (cfg_rseg_m1),
    .cmd_start            (cmd_start),
    .cmd_abort            (cmd_abort),
    .cmd_clear            (cmd_clear),
    .clearing             (split_clearing),
    .tbl_valid            (tbl_valid),
    .tbl_write            (tbl_write),
    .tbl_sel              (tbl_sel),
    .tbl_index            (tbl_index),
    .tbl_wdata            (tbl_wdata),
    .tbl_done             (split_tbl_done),
    .tbl_rdata            (split_tbl_rdata),
    .trk_split_req        (trk_split_req),
    .trk_split_chunk      (trk_split_chunk),
    .split_trk_word_valid (split_trk_word_valid),
    .split_trk_word_index (split_trk_word_index),
    .split_trk_word       (split_trk_word),
    .trk_launch_valid     (trk_launch_valid),
    .trk_launch_chunk     (trk_launch_chunk),
    .trk_launch_ready     (trk_launch_ready),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_peer            (desc_peer),
    .desc_chunk           (desc_chunk),
    .desc_xfer            (desc_xfer),
    .desc_slot            (desc_slot),
    .desc_seg             (desc_seg),
    .err_slot_overflow    (err_slot_overflow)
  );

  egx_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                   (core_common_clk),
    .rst_n                 (core_rst_n),
    .cfg_xfer              (cfg_xfer),
    .cfg_rseg_m1           (cfg_rseg_m1),
    .cmd_start             (cmd_start),
    .cmd_abort             (cmd_abort),
    .trk_split_req         (trk_split_req),
    .trk_split_chunk       (trk_split_chunk),
    .split_trk_word_valid  (split_trk_word_valid),
    .split_trk_word_index  (split_trk_word_index),
    .split_trk_word        (split_trk_word),
    .trk_credit_req        (trk_credit_req),
    .trk_credit_chunk      (trk_credit_chunk),
    .trk_credit_xfer       (trk_credit_xfer),
    .credit_trk_word_valid (credit_trk_word_valid),
    .credit_trk_word_index (credit_trk_word_index),
    .credit_trk_word       (credit_trk_word),
    .trk_launch_valid      (trk_launch_valid),
    .trk_launch_chunk      (trk_launch_chunk),
    .trk_launch_ready      (trk_launch_ready),
    .cg_valid              (cg_valid),
    .cg_xfer               (cg_xfer),
    .cg_chunk              (cg_chunk),
    .cg_peer               (cg_peer),
    .ret_valid             (ret_valid),
    .ret_xfer              (ret_xfer),
    .ret_chunk             (ret_chunk),
    .complete_valid        (complete_valid),
    .complete_chunk        (complete_chunk),
    .busy                  (busy),
    .done                  (done),
    .entries_free          (entries_free),
    .err_early_grant       (err_early_grant)
  );

  egx_credit u_credit (
    .clk                   (core_common_clk),
    .rst_n                 (core_rst_n),
    .cfg_xfer              (cfg_xfer),
    .cmd_start             (cmd_start),
    .cmd_clear             (cmd_clear),
    .clearing              (credit_clearing),
    .tbl_valid             (tbl_valid),
    .tbl_write             (tbl_write),
    .tbl_sel               (tbl_sel),
    .tbl_index             (tbl_index),
    .tbl_done              (credit_tbl_done),
    .tbl_rdata             (credit_tbl_rdata),
    .grant_valid           (grant_valid),
    .grant_ready           (grant_ready),
    .grant_xfer            (grant_xfer),
    .grant_chunk           (grant_chunk),
    .grant_peer            (grant_peer),
    .cg_valid              (cg_valid),
    .cg_xfer               (cg_xfer),
    .cg_chunk              (cg_chunk),
    .cg_peer               (cg_peer),
    .trk_credit_req        (trk_credit_req),
    .trk_credit_chunk      (trk_credit_chunk),
    .trk_credit_xfer       (trk_credit_xfer),
    .credit_trk_word_valid (credit_trk_word_valid),
    .credit_trk_word_index (credit_trk_word_index),
    .credit_trk_word       (credit_trk_word),
    .err_credit_collision  (err_credit_collision),
    .cnt_dropped_grants    (cnt_dropped_grants)
  );

  egx_rowmap u_rowmap (
    .clk          (core_common_clk),
    .rst_n        (core_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_slot  (lookup_slot),
    .lookup_row   (lookup_row),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_sel      (tbl_sel),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_done     (rowmap_tbl_done),
    .tbl_rdata    (rowmap_tbl_rdata),
    .cmd_clear    (cmd_clear),
    .clearing     (rowmap_clearing)
  );

  // ===========================================================================
  // Fabric streams
  // ===========================================================================
  egx_packer u_packer0 (
    .clk               (core_common_clk),
    .rst_n             (core_rst_n),
    .abort_next        (cmd_abort_next),
    .abort             (cmd_abort),
    .abort_after       (cmd_abort_after),
    .active            (packer_active[0]),
    .fab_in_data       (fab_in0_data),
    .fab_in_valid      (fab_in0_valid),
    .fab_in_last       (fab_in0_last),
    .fab_in_ready      (fab_in0_ready),
    .desc_valid        (desc_valid[0]),
    .desc_ready        (desc_ready[0]),
    .desc_peer         (desc_peer[0]),
    .desc_chunk        (desc_chunk[0]),
    .desc_xfer         (desc_xfer[0]),
    .desc_slot         (desc_slot[0]),
    .desc_seg          (desc_seg[0]),
    .w_valid           (tx_w_valid[1:0]),
    .w_data            (tx_w_data[1:0]),
    .w_ready           (tx_w_ready[1:0]),
    .w_up              (tx_w_open[1:0]),
    .err_fab_framing   (err_fab_framing[0]),
    .cnt_segments_sent (cnt_segments_sent[0])
  );

  egx_packer u_packer1 (
    .clk               (core_common_clk),
    .rst_n             (core_rst_n),
    .abort_next        (cmd_abort_next),
    .abort             (cmd_abort),
    .abort_after       (cmd_abort_after),
    .active            (packer_active[1]),
    .fab_in_data       (fab_in1_data),
    .fab_in_valid      (fab_in1_valid),
    .fab_in_last       (fab_in1_last),
    .fab_in_ready      (fab_in1_ready),
    .desc_valid        (desc_valid[1]),
    .desc_ready        (desc_ready[1]),
    .desc_peer         (desc_peer[1]),
    .desc_chunk        (desc_chunk[1]),
    .desc_xfer         (desc_xfer[1]),
    .desc_slot         (desc_slot[1]),
    .desc_seg          (desc_seg[1]),
    .w_valid           (tx_w_valid[3:2]),
    .w_data            (tx_w_data[3:2]),
    .w_ready           (tx_w_ready[3:2]),
    .w_up              (tx_w_open[3:2]),
    .err_fab_framing   (err_fab_framing[1]),
    .cnt_segments_sent (cnt_segments_sent[1])
  );

  egx_writeback u_writeback0 (
    .clk                   (core_common_clk),
    .rst_n                 (core_rst_n),
    .head_valid            (head_valid[1:0]),
    .head_xfer             (head_xfer[1:0]),
    .head_chunk            (head_chunk[1:0]),
    .head_peer             (head_peer[1:0]),
    .head_slot             (head_slot[1:0]),
    .head_seg              (head_seg[1:0]),
    .cfg_xfer              (cfg_xfer),
    .rd_valid              (rd_valid[0]),
    .rd_flit               (rd_flit[0]),
    .rd_data               (rd_data[1:0]),
    .head_release          (head_release[1:0]),
    .lookup_valid          (lookup_valid[0]),
    .lookup_slot           (lookup_slot[0]),
    .lookup_row            (lookup_row[0]),
    .fab_out_data          (fab_out0_data),
    .fab_out_valid         (fab_out0_valid),
    .fab_out_last          (fab_out0_last),
    .fab_out_row           (fab_out0_row),
    .fab_out_seg           (fab_out0_seg),
    .fab_out_beat          (fab_out0_beat),
    .fab_out_ready         (fab_out0_ready),
    .ret_valid             (ret_valid[1:0]),
    .ret_xfer              (writeback_ret_xfer[0]),
    .ret_chunk             (writeback_ret_chunk[0]),
    .err_pair_mismatch     (err_pair_mismatch[0]),
    .err_pair_timeout      (err_pair_timeout[0]),
    .cnt_segments_returned (cnt_segments_returned[0])
  );

  egx_writeback u_writeback1 (
    .clk                   (core_common_clk),
    .rst_n                 (core_rst_n),
    .head_valid            (head_valid[3:2]),
    .head_xfer             (head_xfer[3:2]),
    .head_chunk            (head_chunk[3:2]),
    .head_peer             (head_peer[3:2]),
    .head_slot             (head_slot[3:2]),
    .head_seg              (head_seg[3:2]),
    .cfg_xfer              (cfg_xfer),
    .rd_valid              (rd_valid[1]),
    .rd_flit               (rd_flit[1]),
    .rd_data               (rd_data[3:2]),
    .head_release          (head_release[3:2]),
    .lookup_valid          (lookup_valid[1]),
    .lookup_slot           (lookup_slot[1]),
    .lookup_row            (lookup_row[1]),
    .fab_out_data          (fab_out1_data),
    .fab_out_valid         (fab_out1_valid),
    .fab_out_last          (fab_out1_last),
    .fab_out_row           (fab_out1_row),
    .fab_out_seg           (fab_out1_seg),
    .fab_out_beat          (fab_out1_beat),
    .fab_out_ready         (fab_out1_ready),
    .ret_valid             (ret_valid[3:2]),
    .ret_xfer              (writeback_ret_xfer[1]),
    .ret_chunk             (writeback_ret_chunk[1]),
    .err_pair_mismatch     (err_pair_mismatch[1]),
    .err_pair_timeout      (err_pair_timeout[1]),
    .cnt_segments_returned (cnt_segments_returned[1])
  );

  // A writeback tags both planes of its pair in the same cycle.
  assign ret_xfer  = {writeback_ret_xfer[1], writeback_ret_xfer[1], writeback_ret_xfer[0], writeback_ret_xfer[0]};
  assign ret_chunk = {writeback_ret_chunk[1], writeback_ret_chunk[1], writeback_ret_chunk[0], writeback_ret_chunk[0]};

  // ===========================================================================
  // Link planes
  // ===========================================================================
  egx_cdc_fifo u_tx_fifo0 (
    .w_clk       (core_common_clk),
    .w_gated_clk (core_plane_clk[0]),
    .w_rst_n     (core_rst_n),
    .w_valid     (tx_w_valid[0]),
    .w_data      (tx_w_data[0]),
    .w_ready     (tx_w_ready[0]),
    .w_open      (tx_w_open[0]),
    .w_joined    (tx_w_joined[0]),
    .w_freed     (),
    .r_clk       (link_rx_clk[0]),
    .r_gated_clk (link_tx_clk[0]),
    .r_rst_n     (link_rst_n),
    .r_valid     (tx_r_valid[0]),
    .r_data      (tx_r_data[0]),
    .r_ready     (tx_r_ready[0]),
    .r_up        (tx_r_up[0]),
    .r_active    (tx_r_active[0])
  );

  egx_cdc_fifo u_tx_fifo1 (
    .w_clk       (core_common_clk),
    .w_gated_clk (core_plane_clk[1]),
    .w_rst_n     (core_rst_n),
    .w_valid     (tx_w_valid[1]),
    .w_data      (tx_w_data[1]),
    .w_ready     (tx_w_ready[1]),
    .w_open      (tx_w_open[1]),
    .w_joined    (tx_w_joined[1]),
    .w_freed     (),
    .r_clk       (link_rx_clk[1]),
    .r_gated_clk (link_tx_clk[1]),
    .r_rst_n     (link_rst_n),
    .r_valid     (tx_r_valid[1]),
    .r_data      (tx_r_data[1]),
    .r_ready     (tx_r_ready[1]),
    .r_up        (tx_r_up[1]),
    .r_active    (tx_r_active[1])
  );

  egx_cdc_fifo u_tx_fifo2 (
    .w_clk       (core_common_clk),
    .w_gated_clk (core_plane_clk[2]),
    .w_rst_n     (core_rst_n),
    .w_valid     (tx_w_valid[2]),
    .w_data      (tx_w_data[2]),
    .w_ready     (tx_w_ready[2]),
    .w_open      (tx_w_open[2]),
    .w_joined    (tx_w_joined[2]),
    .w_freed     (),
    .r_clk       (link_rx_clk[2]),
    .r_gated_clk (link_tx_clk[2]),
    .r_rst_n     (link_rst_n),
    .r_valid     (tx_r_valid[2]),
    .r_data      (tx_r_data[2]),
    .r_ready     (tx_r_ready[2]),
    .r_up        (tx_r_up[2]),
    .r_active    (tx_r_active[2])
  );

  egx_cdc_fifo u_tx_fifo3 (
    .w_clk       (core_common_clk),
    .w_gated_clk (core_plane_clk[3]),
    .w_rst_n     (core_rst_n),
    .w_valid     (tx_w_valid[3]),
    .w_data      (tx_w_data[3]),
    .w_ready     (tx_w_ready[3]),
    .w_open      (tx_w_open[3]),
    .w_joined    (tx_w_joined[3]),
    .w_freed     (),
    .r_clk       (link_rx_clk[3]),
    .r_gated_clk (link_tx_clk[3]),
    .r_rst_n     (link_rst_n),
    .r_valid     (tx_r_valid[3]),
    .r_data      (tx_r_data[3]),
    .r_ready     (tx_r_ready[3]),
    .r_up        (tx_r_up[3]),
    .r_active    (tx_r_active[3])
  );

  egx_link_tx u_link_tx0 (
    .clk           (link_tx_clk[0]),
    .credit_clk    (link_rx_clk[0]),
    .rst_n         (link_rst_n),
    .r_valid       (tx_r_valid[0]),
    .r_data        (tx_r_data[0]),
    .r_ready       (tx_r_ready[0]),
    .r_up          (tx_r_up[0]),
    .lnk_tx_data   (lnk_tx0_data),
    .lnk_tx_valid  (lnk_tx0_valid),
    .lnk_tx_credit (lnk_tx0_credit),
    .active        (link_tx_active[0])
  );

  egx_link_tx u_link_tx1 (
    .clk           (link_tx_clk[1]),
    .credit_clk    (link_rx_clk[1]),
    .rst_n         (link_rst_n),
    .r_valid       (tx_r_valid[1]),
    .r_data        (tx_r_data[1]),
    .r_ready       (tx_r_ready[1]),
    .r_up          (tx_r_up[1]),
    .lnk_tx_data   (lnk_tx1_data),
    .lnk_tx_valid  (lnk_tx1_valid),
    .lnk_tx_credit (lnk_tx1_credit),
    .active        (link_tx_active[1])
  );

  egx_link_tx u_link_tx2 (
    .clk           (link_tx_clk[2]),
    .credit_clk    (link_rx_clk[2]),
    .rst_n         (link_rst_n),
    .r_valid       (tx_r_valid[2]),
    .r_data        (tx_r_data[2]),
    .r_ready       (tx_r_ready[2]),
    .r_up          (tx_r_up[2]),
    .lnk_tx_data   (lnk_tx2_data),
    .lnk_tx_valid  (lnk_tx2_valid),
    .lnk_tx_credit (lnk_tx2_credit),
    .active        (link_tx_active[2])
  );

  egx_link_tx u_link_tx3 (
    .clk           (link_tx_clk[3]),
    .credit_clk    (link_rx_clk[3]),
    .rst_n         (link_rst_n),
    .r_valid       (tx_r_valid[3]),
    .r_data        (tx_r_data[3]),
    .r_ready       (tx_r_ready[3]),
    .r_up          (tx_r_up[3]),
    .lnk_tx_data   (lnk_tx3_data),
    .lnk_tx_valid  (lnk_tx3_valid),
    .lnk_tx_credit (lnk_tx3_credit),
    .active        (link_tx_active[3])
  );

  egx_link_rx u_link_rx0 (
    .clk           (link_rx_clk[0]),
    .rst_n         (link_rst_n),
    .lnk_rx_data   (lnk_rx0_data),
    .lnk_rx_valid  (lnk_rx0_valid),
    .lnk_rx_credit (lnk_rx0_credit),
    .w_valid       (rx_w_valid[0]),
    .w_data        (rx_w_data[0]),
    .w_ready       (rx_w_ready[0]),
    .w_open        (rx_w_open[0]),
    .w_freed       (rx_w_freed[0])
  );

  egx_link_rx u_link_rx1 (
    .clk           (link_rx_clk[1]),
    .rst_n         (link_rst_n),
    .lnk_rx_data   (lnk_rx1_data),
    .lnk_rx_valid  (lnk_rx1_valid),
    .lnk_rx_credit (lnk_rx1_credit),
    .w_valid       (rx_w_valid[1]),
    .w_data        (rx_w_data[1]),
    .w_ready       (rx_w_ready[1]),
    .w_open        (rx_w_open[1]),
    .w_freed       (rx_w_freed[1])
  );

  egx_link_rx u_link_rx2 (
    .clk           (link_rx_clk[2]),
    .rst_n         (link_rst_n),
    .lnk_rx_data   (lnk_rx2_data),
    .lnk_rx_valid  (lnk_rx2_valid),
    .lnk_rx_credit (lnk_rx2_credit),
    .w_valid       (rx_w_valid[2]),
    .w_data        (rx_w_data[2]),
    .w_ready       (rx_w_ready[2]),
    .w_open        (rx_w_open[2]),
    .w_freed       (rx_w_freed[2])
  );

  egx_link_rx u_link_rx3 (
    .clk           (link_rx_clk[3]),
    .rst_n         (link_rst_n),
    .lnk_rx_data   (lnk_rx3_data),
    .lnk_rx_valid  (lnk_rx3_valid),
    .lnk_rx_credit (lnk_rx3_credit),
    .w_valid       (rx_w_valid[3]),
    .w_data        (rx_w_data[3]),
    .w_ready       (rx_w_ready[3]),
    .w_open        (rx_w_open[3]),
    .w_freed       (rx_w_freed[3])
  );

  egx_cdc_fifo u_rx_fifo0 (
    .w_clk       (link_rx_clk[0]),
    .w_gated_clk (link_rx_clk[0]),
    .w_rst_n     (link_rst_n),
    .w_valid     (rx_w_valid[0]),
    .w_data      (rx_w_data[0]),
    .w_ready     (rx_w_ready[0]),
    .w_open      (rx_w_open[0]),
    .w_joined    (),
    .w_freed     (rx_w_freed[0]),
    .r_clk       (core_common_clk),
    .r_gated_clk (core_plane_clk[0]),
    .r_rst_n     (core_rst_n),
    .r_valid     (rx_r_valid[0]),
    .r_data      (rx_r_data[0]),
    .r_ready     (rx_r_ready[0]),
    .r_up        (rx_r_up[0]),
    .r_active    (rx_r_active[0])
  );

  egx_cdc_fifo u_rx_fifo1 (
    .w_clk       (link_rx_clk[1]),
    .w_gated_clk (link_rx_clk[1]),
    .w_rst_n     (link_rst_n),
    .w_valid     (rx_w_valid[1]),
    .w_data      (rx_w_data[1]),
    .w_ready     (rx_w_ready[1]),
    .w_open      (rx_w_open[1]),
    .w_joined    (),
    .w_freed     (rx_w_freed[1]),
    .r_clk       (core_common_clk),
    .r_gated_clk (core_plane_clk[1]),
    .r_rst_n     (core_rst_n),
    .r_valid     (rx_r_valid[1]),
    .r_data      (rx_r_data[1]),
    .r_ready     (rx_r_ready[1]),
    .r_up        (rx_r_up[1]),
    .r_active    (rx_r_active[1])
  );

  egx_cdc_fifo u_rx_fifo2 (
    .w_clk       (link_rx_clk[2]),
    .w_gated_clk (link_rx_clk[2]),
    .w_rst_n     (link_rst_n),
    .w_valid     (rx_w_valid[2]),
    .w_data      (rx_w_data[2]),
    .w_ready     (rx_w_ready[2]),
    .w_open      (rx_w_open[2]),
    .w_joined    (),
    .w_freed     (rx_w_freed[2]),
    .r_clk       (core_common_clk),
    .r_gated_clk (core_plane_clk[2]),
    .r_rst_n     (core_rst_n),
    .r_valid     (rx_r_valid[2]),
    .r_data      (rx_r_data[2]),
    .r_ready     (rx_r_ready[2]),
    .r_up        (rx_r_up[2]),
    .r_active    (rx_r_active[2])
  );

  egx_cdc_fifo u_rx_fifo3 (
    .w_clk       (link_rx_clk[3]),
    .w_gated_clk (link_rx_clk[3]),
    .w_rst_n     (link_rst_n),
    .w_valid     (rx_w_valid[3]),
    .w_data      (rx_w_data[3]),
    .w_ready     (rx_w_ready[3]),
    .w_open      (rx_w_open[3]),
    .w_joined    (),
    .w_freed     (rx_w_freed[3]),
    .r_clk       (core_common_clk),
    .r_gated_clk (core_plane_clk[3]),
    .r_rst_n     (core_rst_n),
    .r_valid     (rx_r_valid[3]),
    .r_data      (rx_r_data[3]),
    .r_ready     (rx_r_ready[3]),
    .r_up        (rx_r_up[3]),
    .r_active    (rx_r_active[3])
  );

  egx_reorder u_reorder0 (
    .clk                 (core_plane_clk[0]),
    .rst_n               (core_rst_n),
    .cfg_xfer            (cfg_xfer),
    .r_valid             (rx_r_valid[0]),
    .r_data              (rx_r_data[0]),
    .r_ready             (rx_r_ready[0]),
    .up                  (rx_r_up[0]),
    .grant_valid         (grant_valid[0]),
    .grant_ready         (grant_ready[0]),
    .grant_xfer          (grant_xfer[0]),
    .grant_chunk         (grant_chunk[0]),
    .grant_peer          (grant_peer[0]),
    .head_valid          (head_valid[0]),
    .head_xfer           (head_xfer[0]),
    .head_chunk          (head_chunk[0]),
    .head_peer           (head_peer[0]),
    .head_slot           (head_slot[0]),
    .head_seg            (head_seg[0]),
    .rd_valid            (rd_valid[0]),
    .rd_flit             (rd_flit[0]),
    .rd_data             (rd_data[0]),
    .head_release        (head_release[0]),
    .holds_data          (reorder_holds_data[0]),
    .err_rx_framing      (err_rx_framing[0]),
    .cnt_dropped_returns (cnt_dropped_returns[0])
  );

  egx_reorder u_reorder1 (
    .clk                 (core_plane_clk[1]),
    .rst_n               (core_rst_n),
    .cfg_xfer            (cfg_xfer),
    .r_valid             (rx_r_valid[1]),
    .r_data              (rx_r_data[1]),
    .r_ready             (rx_r_ready[1]),
    .up                  (rx_r_up[1]),
    .grant_valid         (grant_valid[1]),
    .grant_ready         (grant_ready[1]),
    .grant_xfer          (grant_xfer[1]),
    .grant_chunk         (grant_chunk[1]),
    .grant_peer          (grant_peer[1]),
    .head_valid          (head_valid[1]),
    .head_xfer           (head_xfer[1]),
    .head_chunk          (head_chunk[1]),
    .head_peer           (head_peer[1]),
    .head_slot           (head_slot[1]),
    .head_seg            (head_seg[1]),
    .rd_valid            (rd_valid[0]),
    .rd_flit             (rd_flit[0]),
    .rd_data             (rd_data[1]),
    .head_release        (head_release[1]),
    .holds_data          (reorder_holds_data[1]),
    .err_rx_framing      (err_rx_framing[1]),
    .cnt_dropped_returns (cnt_dropped_returns[1])
  );

  egx_reorder u_reorder2 (
    .clk                 (core_plane_clk[2]),
    .rst_n               (core_rst_n),
    .cfg_xfer            (cfg_xfer),
    .r_valid             (rx_r_valid[2]),
    .r_data              (rx_r_data[2]),
    .r_ready             (rx_r_ready[2]),
    .up                  (rx_r_up[2]),
    .grant_valid         (grant_valid[2]),
    .grant_ready         (grant_ready[2]),
    .grant_xfer          (grant_xfer[2]),
    .grant_chunk         (grant_chunk[2]),
    .grant_peer          (grant_peer[2]),
    .head_valid          (head_valid[2]),
    .head_xfer           (head_xfer[2]),
    .head_chunk          (head_chunk[2]),
    .head_peer           (head_peer[2]),
    .head_slot           (head_slot[2]),
    .head_seg            (head_seg[2]),
    .rd_valid            (rd_valid[1]),
    .rd_flit             (rd_flit[1]),
    .rd_data             (rd_data[2]),
    .head_release        (head_release[2]),
    .holds_data          (reorder_holds_data[2]),
    .err_rx_framing      (err_rx_framing[2]),
    .cnt_dropped_returns (cnt_dropped_returns[2])
  );

  egx_reorder u_reorder3 (
    .clk                 (core_plane_clk[3]),
    .rst_n               (core_rst_n),
    .cfg_xfer            (cfg_xfer),
    .r_valid             (rx_r_valid[3]),
    .r_data              (rx_r_data[3]),
    .r_ready             (rx_r_ready[3]),
    .up                  (rx_r_up[3]),
    .grant_valid         (grant_valid[3]),
    .grant_ready         (grant_ready[3]),
    .grant_xfer          (grant_xfer[3]),
    .grant_chunk         (grant_chunk[3]),
    .grant_peer          (grant_peer[3]),
    .head_valid          (head_valid[3]),
    .head_xfer           (head_xfer[3]),
    .head_chunk          (head_chunk[3]),
    .head_peer           (head_peer[3]),
    .head_slot           (head_slot[3]),
    .head_seg            (head_seg[3]),
    .rd_valid            (rd_valid[1]),
    .rd_flit             (rd_flit[1]),
    .rd_data             (rd_data[3]),
    .head_release        (head_release[3]),
    .holds_data          (reorder_holds_data[3]),
    .err_rx_framing      (err_rx_framing[3]),
    .cnt_dropped_returns (cnt_dropped_returns[3])
  );

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Tied off here and reconnected when the flow stitches the chains.
  assign scan_out = '0;

endmodule
