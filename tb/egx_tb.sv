// -----------------------------------------------------------------------------
// egx_tb.sv: self-checking top-level testbench of egx
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module egx_tb;

  import egx_tb_pkg::*;
  import egx_tb_case::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real  core_period_ns = 0.677966;
  real  link_period_ns = 0.714286;
  real  reg_period_ns  = 5.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Link and register clocks start off the core edges
  initial begin
    #0.137;
    forever #(link_period_ns / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #0.411;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic              rst_core_n = 1'b0;
  logic              rst_link_n = 1'b0;
  logic              rst_reg_n  = 1'b0;
  logic              test_mode  = 1'b0;
  logic              scan_en    = 1'b0;
  logic              occ_start  = 1'b0;
  logic [79:0]       scan_in    = '0;
  logic [79:0]       scan_out;

  logic [1:0][511:0] fab_in_data;
  logic [1:0]        fab_in_valid;
  logic [1:0]        fab_in_last;
  logic [1:0]        fab_in_ready;
  logic [1:0][511:0] fab_out_data;
  logic [1:0]        fab_out_valid;
  logic [1:0]        fab_out_last;
  logic [1:0][12:0]  fab_out_row;
  logic [1:0][2:0]   fab_out_seg;
  logic [1:0][5:0]   fab_out_beat;
  logic [1:0]        fab_out_ready;

  logic [3:0][255:0] lnk_tx_data;
  logic [3:0]        lnk_tx_valid;
  logic [3:0]        lnk_tx_credit;
  logic [3:0][255:0] lnk_rx_data;
  logic [3:0]        lnk_rx_valid;
  logic [3:0]        lnk_rx_credit;

  logic              csr_req    = 1'b0;
  logic              csr_write  = 1'b0;
  logic [11:0]       csr_addr   = '0;
  logic [31:0]       csr_wdata  = '0;
  logic              csr_ack;
  logic [31:0]       csr_rdata;

  egx dut (
    .core_clk         (core_clk),
    .link_clk         (link_clk),
    .reg_clk          (reg_clk),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .rst_reg_n        (rst_reg_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .occ_start        (occ_start),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fab_in0_data     (fab_in_data[0]),
    .fab_in1_data     (fab_in_data[1]),
    .fab_in0_valid    (fab_in_valid[0]),
    .fab_in1_valid    (fab_in_valid[1]),
    .fab_in0_last     (fab_in_last[0]),
    .fab_in1_last     (fab_in_last[1]),
    .fab_in0_ready    (fab_in_ready[0]),
    .fab_in1_ready    (fab_in_ready[1]),
    .fab_out0_data    (fab_out_data[0]),
    .fab_out1_data    (fab_out_data[1]),
    .fab_out0_valid   (fab_out_valid[0]),
    .fab_out1_valid   (fab_out_valid[1]),
    .fab_out0_last    (fab_out_last[0]),
    .fab_out1_last    (fab_out_last[1]),
    .fab_out0_row     (fab_out_row[0]),
    .fab_out1_row     (fab_out_row[1]),
    .fab_out0_seg     (fab_out_seg[0]),
    .fab_out1_seg     (fab_out_seg[1]),
    .fab_out0_beat    (fab_out_beat[0]),
    .fab_out1_beat    (fab_out_beat[1]),
    .fab_out0_ready   (fab_out_ready[0]),
    .fab_out1_ready   (fab_out_ready[1]),
    .lnk_tx0_data     (lnk_tx_data[0]),
    .lnk_tx1_data     (lnk_tx_data[1]),
    .lnk_tx2_data     (lnk_tx_data[2]),
    .lnk_tx3_data     (lnk_tx_data[3]),
    .lnk_tx0_valid    (lnk_tx_valid[0]),
    .lnk_tx1_valid    (lnk_tx_valid[1]),
    .lnk_tx2_valid    (lnk_tx_valid[2]),
    .lnk_tx3_valid    (lnk_tx_valid[3]),
    .lnk_tx0_credit   (lnk_tx_credit[0]),
    .lnk_tx1_credit   (lnk_tx_credit[1]),
    .lnk_tx2_credit   (lnk_tx_credit[2]),
    .lnk_tx3_credit   (lnk_tx_credit[3]),
    .lnk_rx0_data     (lnk_rx_data[0]),
    .lnk_rx1_data     (lnk_rx_data[1]),
    .lnk_rx2_data     (lnk_rx_data[2]),
    .lnk_rx3_data     (lnk_rx_data[3]),
    .lnk_rx0_valid    (lnk_rx_valid[0]),
    .lnk_rx1_valid    (lnk_rx_valid[1]),
    .lnk_rx2_valid    (lnk_rx_valid[2]),
    .lnk_rx3_valid    (lnk_rx_valid[3]),
    .lnk_rx0_credit   (lnk_rx_credit[0]),
    .lnk_rx1_credit   (lnk_rx_credit[1]),
    .lnk_rx2_credit   (lnk_rx_credit[2]),
    .lnk_rx3_credit   (lnk_rx_credit[3]),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata)
  );

  // ---------------------------------------------------------------------------
  // Fabric streams and link partner
  // ---------------------------------------------------------------------------

  egx_tb_fabric_source #(.STREAM(0)) u_source0 (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .ready      (fab_in_ready[0]),
    .data       (fab_in_data[0]),
    .valid      (fab_in_valid[0]),
    .last       (fab_in_last[0])
  );

  egx_tb_fabric_source #(.STREAM(1)) u_source1 (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .ready      (fab_in_ready[1]),
    .data       (fab_in_data[1]),
    .valid      (fab_in_valid[1]),
    .last       (fab_in_last[1])
  );

  egx_tb_fabric_sink #(.STREAM(0)) u_sink0 (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .data       (fab_out_data[0]),
    .valid      (fab_out_valid[0]),
    .last       (fab_out_last[0]),
    .row        (fab_out_row[0]),
    .seg        (fab_out_seg[0]),
    .beat       (fab_out_beat[0]),
    .ready      (fab_out_ready[0])
  );

  egx_tb_fabric_sink #(.STREAM(1)) u_sink1 (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .data       (fab_out_data[1]),
    .valid      (fab_out_valid[1]),
    .last       (fab_out_last[1]),
    .row        (fab_out_row[1]),
    .seg        (fab_out_seg[1]),
    .beat       (fab_out_beat[1]),
    .ready      (fab_out_ready[1])
  );

  egx_tb_link_partner u_partner (
    .link_clk   (link_clk),
    .rst_link_n (rst_link_n),
    .tx_data    (lnk_tx_data),
    .tx_valid   (lnk_tx_valid),
    .tx_credit  (lnk_tx_credit),
    .rx_data    (lnk_rx_data),
    .rx_valid   (lnk_rx_valid),
    .rx_credit  (lnk_rx_credit)
  );

  // ---------------------------------------------------------------------------
  // Error accounting
  // ---------------------------------------------------------------------------

  string       test_name = "workload";
  int          seed      = 1;
  int          errors    = 0;
  bit          finished  = 1'b0;
  logic [31:0] random_state;

  function automatic int total_errors();
    return errors + u_partner.errors + u_source0.errors + u_source1.errors + u_sink0.errors
           + u_sink1.errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%t %s: %s", $realtime, test_name, text);
  endfunction

  function automatic int draw(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random(random_state) % (high - low + 1));
  endfunction

  task automatic finish_bench();
    finished = 1'b1;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors in run %s", total_errors(), test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop early once errors pile up, so that the first ones stay readable
  always @(posedge reg_clk) begin
    if (!finished && total_errors() >= 12) begin
      $display("%t stopping after %0d errors", $realtime, total_errors());
      finish_bench();
    end
  end

  // Watchdog, which a long run raises while it runs
  real watchdog_us = 200.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    do begin
      #(watchdog_us * 1000.0 - $realtime);
    end while ($realtime + 1.0 < watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // Port checks in every cycle
  // ---------------------------------------------------------------------------

  bit started              = 1'b0;
  int link_reset_edges     = 0;
  int reg_reset_edges      = 0;
  int core_reset_reg_edges = 0;
  bit ack_previous         = 1'b0;
  bit reg_reset_at_edge    = 1'b0;
  int acks_counted         = 0;

  // csr_ack must be low from this register clock edge of a core reset on. An
  // acknowledge already in the synchronizer can show on the edges before it.
  int core_reset_ack_edge  = 3;

  always @(posedge link_clk) begin
    link_reset_edges = rst_link_n ? 0 : link_reset_edges + 1;
    if (started && !test_mode && link_reset_edges >= 2) begin
      if (lnk_tx_valid !== 4'b0000) begin
        fail($sformatf("lnk_tx valid %b while the link domain is in reset", lnk_tx_valid));
      end
      if (lnk_rx_credit !== 4'b0000) begin
        fail($sformatf("lnk_rx credit %b while the link domain is in reset", lnk_rx_credit));
      end
    end
  end

  always @(posedge reg_clk) begin
    reg_reset_edges      = rst_reg_n ? 0 : reg_reset_edges + 1;
    core_reset_reg_edges = rst_core_n ? 0 : core_reset_reg_edges + 1;
    if (started) begin
      if (csr_ack === 1'b1 && csr_req !== 1'b1) begin
        fail("csr_ack without a request");
      end
      if (csr_ack === 1'b1 && ack_previous) begin
        fail("csr_ack high for two cycles");
      end
      if (csr_ack !== 1'b1 && csr_rdata !== '0 && reg_reset_edges == 0) begin
        fail($sformatf("csr_rdata %h outside an acknowledge", csr_rdata));
      end
      if (csr_ack === 1'b1 && (reg_reset_edges >= 2 || core_reset_reg_edges >= core_reset_ack_edge)) begin
        fail("csr_ack while the register or core domain is in reset");
      end
    end
    ack_previous = (csr_ack === 1'b1);
    acks_counted += int'(ack_previous);
    reg_reset_at_edge = !rst_reg_n;
  end

  // The reset is asserted asynchronously, so the port registers take their
  // reset values on the first edge with rst_reg_n low.
  always @(negedge reg_clk) begin
    if (started && reg_reset_at_edge && (csr_ack !== 1'b0 || csr_rdata !== '0)) begin
      fail($sformatf("csr_ack %b, csr_rdata %h after a register clock edge with rst_reg_n low", csr_ack,
                     csr_rdata));
    end
  end

  // A read stream may be ready only for a row whose chunk holds every grant.
  // Ready may linger for two cycles after the last beat of a segment.
  int ungranted_ready [2] = '{0, 0};

  always @(negedge core_clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      segment_t head;
      bit       early;
      early = 1'b0;
      if (started && !test_mode && fab_in_ready[stream] === 1'b1) begin
        if (stream == 0 && u_source0.queue.size() != 0) begin
          head  = u_source0.queue[0];
          early = 1'b1;
        end else if (stream == 1 && u_source1.queue.size() != 0) begin
          head  = u_source1.queue[0];
          early = 1'b1;
        end
        early &= int'(head.xfer) == u_partner.armed_xfer
              && (u_partner.need_mask[head.chunk] & ~u_partner.grant_mask[head.xfer][head.chunk]) != '0;
      end
      ungranted_ready[stream] = early ? ungranted_ready[stream] + 1 : 0;
      if (ungranted_ready[stream] == 3) begin
        fail($sformatf("fab_in%0d_ready for chunk %0d slot %0d before peers %h granted", stream, head.chunk,
                       head.slot, u_partner.need_mask[head.chunk] & ~u_partner.grant_mask[head.xfer][head.chunk]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  int  csr_timeout_cycles = 100;

  // Inputs change a little after the clock edge and outputs are sampled on the
  // falling edge, as a synchronous master would see them.
  real drive_skew_ns      = 0.2;

  // One process drives the port; callers hand it a request and wait for the answer
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] answer_rdata;
  bit          answer_acked;
  int          requests_made  = 0;
  int          requests_ended = 0;

  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    requests_made++;
    wait (requests_ended == requests_made);
    rdata = answer_rdata;
    acked = answer_acked;
  endtask

  initial begin : register_master
    int waited;
    forever begin
      wait (requests_made != requests_ended);
      answer_acked = 1'b0;
      answer_rdata = '0;
      @(posedge reg_clk);
      #(drive_skew_ns);
      csr_req   = 1'b1;
      csr_write = request_write;
      csr_addr  = request_address;
      csr_wdata = request_wdata;
      waited    = 0;
      forever begin
        @(negedge reg_clk);
        if (csr_ack === 1'b1) begin
          answer_rdata = csr_rdata;
          answer_acked = 1'b1;
          @(posedge reg_clk);
          #(drive_skew_ns);
          break;
        end
        if (!rst_reg_n) begin
          break;
        end
        waited++;
        if (waited > csr_timeout_cycles) begin
          fail($sformatf("no acknowledge for %s of address %h", request_write ? "write" : "read", request_address));
          break;
        end
      end
      csr_req   = 1'b0;
      csr_write = 1'b0;
      requests_ended++;
    end
  end

  task automatic csr_write_word(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit          acked;
    csr_access(1'b1, address, value, ignored, acked);
  endtask

  task automatic csr_read_word(input logic [11:0] address, output logic [31:0] value);
    bit acked;
    csr_access(1'b0, address, '0, value, acked);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    csr_read_word(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  int withheld_segments;

  task automatic reset_all();
    withheld_segments = 0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (10) @(posedge reg_clk);
    started = 1'b1;
    #1.3 rst_link_n = 1'b1;
    #2.1 rst_core_n = 1'b1;
    #1.7 rst_reg_n  = 1'b1;

    // Past the credit table clear that follows a core reset
    repeat (40) @(posedge reg_clk);
    read_entry_count();
  endtask

  // The tracker's entry count is a parameter of the design; its reset value of
  // STATUS.entries_free tells it.
  int tracker_entries = 64;

  task automatic read_entry_count();
    logic [31:0] status;
    csr_read_word(REG_STATUS, status);
    tracker_entries = int'(status[14:8]);
    if (tracker_entries < 24 || tracker_entries > 64) begin
      fail($sformatf("STATUS.entries_free %0d after reset, outside 24..64", tracker_entries));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases and tables
  // ---------------------------------------------------------------------------

  logic [63:0] case_words [egx_tb_case::WORDS];

  function automatic transfer_case load_case(string name);
    transfer_case loaded;
    for (int index = 0; index < egx_tb_case::WORDS; index++) begin
      case_words[index] = {4'd15, 60'd0};
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    loaded = new(name);
    loaded.parse(case_words);
    errors += loaded.errors;
    return loaded;
  endfunction

  task automatic wait_not_clearing();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      csr_read_word(REG_STATUS, status);
      if (!status[2]) begin
        return;
      end
    end
    fail("STATUS.clearing stays high");
  endtask

  task automatic load_tables(transfer_case tc);
    int last_index;
    csr_write_word(REG_COMMAND, 32'h4);
    wait_not_clearing();

    // Split table, pairs of entries from even indexes
    last_index = -10;
    for (int index = 0; index < 4096; index += 2) begin
      if (tc.split_word(index) != '0) begin
        if (index != last_index + 2) begin
          csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'(index)});
        end
        csr_write_word(REG_TABLE_DATA, tc.split_word(index));
        last_index = index;
      end
    end

    // Row map
    last_index = -10;
    foreach (tc.slots[position]) begin
      int slot;
      slot = tc.slots[position] & ~1;
      if (slot != last_index) begin
        if (slot != last_index + 2) begin
          csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd1, 3'd0, 13'(slot)});
        end
        csr_write_word(REG_TABLE_DATA, tc.row_word(slot));
        last_index = slot;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Transfer set-up and checks
  // ---------------------------------------------------------------------------

  transfer_case active_case;
  int           active_xfer;
  logic [63:0]  complete_seen;
  logic [31:0]  sent_before;
  logic [31:0]  returned_before;

  task automatic configure(transfer_case tc, int xfer);
    csr_write_word(REG_XFER, {21'd0, 3'(tc.row_segments - 1), 2'd0, 6'(xfer)});
    expect_register(REG_XFER, {21'd0, 3'(tc.row_segments - 1), 2'd0, 6'(xfer)}, 32'hFFFF_FFFF, "XFER");
  endtask

  function automatic void arm_sources(transfer_case tc, int xfer);
    segment_t segment;
    u_source0.flush();
    u_source1.flush();
    for (int stream = 0; stream < 2; stream++) begin
      for (int index = 0; index < tc.tx[2 * stream].size(); index++) begin
        segment            = '0;
        segment.xfer       = 6'(xfer);
        segment.chunk      = tc.tx[2 * stream][index].chunk;
        segment.peer       = tc.tx[2 * stream][index].peer;
        segment.slot       = tc.tx[2 * stream][index].slot;
        segment.seg        = tc.tx[2 * stream][index].seg;
        if (stream == 0) begin
          u_source0.queue.push_back(segment);
        end else begin
          u_source1.queue.push_back(segment);
        end
      end
    end
  endfunction

  // Expectations of the partner and the write streams
  function automatic void arm_checks(transfer_case tc, int xfer);
    header_t  head;
    segment_t segment;
    active_case = tc;
    active_xfer = xfer;
    complete_seen = '0;
    u_partner.clear_expectations();
    u_partner.armed_xfer = xfer;
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      u_partner.need_mask[chunk] = tc.need_mask[chunk];
    end
    for (int plane = 0; plane < 4; plane++) begin
      for (int index = 0; index < tc.tx[plane].size(); index++) begin
        head      = tc.tx[plane][index];
        head.xfer = 6'(xfer);
        u_partner.expect_header(plane, head);
      end
    end
    u_partner.close_gates();
    u_sink0.flush();
    u_sink1.flush();
    u_sink0.arm();
    u_sink1.arm();
    for (int stream = 0; stream < 2; stream++) begin
      for (int index = 0; index < tc.writeback[stream].size(); index++) begin
        segment      = tc.writeback[stream][index];
        segment.xfer = 6'(xfer);
        if (stream == 0) begin
          u_sink0.queue.push_back(segment);
        end else begin
          u_sink1.queue.push_back(segment);
        end
      end
    end
  endfunction

  task automatic arm(transfer_case tc, int xfer);
    csr_read_word(REG_SEGMENTS_SENT, sent_before);
    csr_read_word(REG_SEGMENTS_RET, returned_before);
    arm_sources(tc, xfer);
    arm_checks(tc, xfer);
  endtask

  // Grants in the common order; pair chosen per run
  bit grant_pair_random = 1'b0;

  function automatic void grant_run(transfer_case tc, int xfer, int run);
    int pair;
    pair = grant_pair_random ? draw(0, 1) : (run % 2);
    u_partner.send_grant(pair, 6'(xfer), 6'(tc.run_chunk[run]), 6'(tc.run_peer[run]));
  endfunction

  function automatic void grant_all(transfer_case tc, int xfer);
    foreach (tc.run_chunk[run]) begin
      grant_run(tc, xfer, run);
    end
  endfunction

  function automatic void grant_chunks(transfer_case tc, int xfer, int first_chunk, int last_chunk);
    foreach (tc.run_chunk[run]) begin
      if (tc.run_chunk[run] >= first_chunk && tc.run_chunk[run] <= last_chunk) begin
        grant_run(tc, xfer, run);
      end
    end
  endfunction

  task automatic start_transfer();
    csr_write_word(REG_COMMAND, 32'h1);
  endtask

  function automatic int chunk_taken(int chunk);
    return u_sink0.chunk_segments_taken[chunk] + u_sink1.chunk_segments_taken[chunk];
  endfunction

  // A COMPLETE bit may only be set once every beat of the chunk is in the fabric
  task automatic check_completion();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] count;
    logic [63:0] complete;
    csr_read_word(REG_COMPLETE_LO, low);
    csr_read_word(REG_COMPLETE_HI, high);
    csr_read_word(REG_COMPLETE_COUNT, count);
    complete = {high, low};
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      if (complete[chunk] && chunk_taken(chunk) != active_case.chunk_segments[chunk]) begin
        fail($sformatf("chunk %0d complete with %0d of %0d segments in the fabric", chunk, chunk_taken(chunk),
                       active_case.chunk_segments[chunk]));
      end
    end
    if ((complete_seen & ~complete) != '0) begin
      fail($sformatf("COMPLETE bits fell: %h then %h", complete_seen, complete));
    end
    if (count[31:7] != '0 || int'(count) < $countones(complete)) begin
      fail($sformatf("COMPLETE_COUNT %0d with %0d COMPLETE bits", count, $countones(complete)));
    end
    complete_seen = complete;
  endtask

  int hold_polls = 0;

  task automatic wait_done(real limit_us);
    logic [31:0] status;
    realtime     deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      csr_read_word(REG_STATUS, status);
      if (status[1]) begin
        if (status[0]) begin
          fail("STATUS busy and done together");
        end
        break;
      end
      if (!status[0]) begin
        fail("STATUS neither busy nor done during a transfer");
        break;
      end
      check_completion();
      if (u_sink0.holding || u_sink1.holding) begin
        hold_polls++;
      end
      if ($realtime > deadline) begin
        fail($sformatf("transfer %0d not done after %0.1f us (sent %0d %0d %0d %0d, fabric %0d %0d)",
                       active_xfer, limit_us, u_partner.tx_segments[0], u_partner.tx_segments[1],
                       u_partner.tx_segments[2], u_partner.tx_segments[3], u_sink0.segments_taken,
                       u_sink1.segments_taken));
        break;
      end
    end
  endtask

  task automatic expect_errors(logic [31:0] expected, string what);
    expect_register(REG_ERROR, expected, 32'hFFFF_FFFF, {what, ": ERROR"});
  endtask

  task automatic clear_errors();
    csr_write_word(REG_ERROR, 32'h0000_01FF);
    expect_register(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing");
  endtask

  task automatic wait_credits_home();
    for (int cycle = 0; cycle < 400 && !u_partner.credits_home(); cycle++) begin
      @(posedge link_clk);
    end
    if (!u_partner.credits_home()) begin
      fail($sformatf("receive credits not returned: %0d %0d %0d %0d", u_partner.rx_credits[0],
                     u_partner.rx_credits[1], u_partner.rx_credits[2], u_partner.rx_credits[3]));
    end
  endtask

  // Everything that a clean transfer leaves behind
  task automatic check_transfer_end(logic [31:0] error_bits, int dropped_grants, int dropped_returns);
    expect_register(REG_STATUS, {17'd0, 7'(tracker_entries), 4'hF, 1'b0, 3'b010}, 32'hFFFF_FFFF, "STATUS at the end");
    expect_register(REG_COMPLETE_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "COMPLETE_LO at the end");
    expect_register(REG_COMPLETE_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "COMPLETE_HI at the end");
    expect_register(REG_COMPLETE_COUNT, 32'd64, 32'hFFFF_FFFF, "COMPLETE_COUNT at the end");
    expect_register(REG_SEGMENTS_SENT, sent_before + active_case.total_segments, 32'hFFFF_FFFF,
                    "SEGMENTS_SENT");
    expect_register(REG_SEGMENTS_RET, returned_before + active_case.total_segments, 32'hFFFF_FFFF,
                    "SEGMENTS_RETURNED");
    expect_errors(error_bits, "end of transfer");
    expect_register(REG_DROPPED_GRANTS, dropped_grants, 32'hFFFF_FFFF, "DROPPED_GRANTS");
    expect_register(REG_DROPPED_RETURNS, dropped_returns, 32'hFFFF_FFFF, "DROPPED_RETURNS");
    for (int plane = 0; plane < 4; plane++) begin
      if (u_partner.expect_queue[plane].size() != 0) begin
        fail($sformatf("plane %0d: %0d segments never sent", plane, u_partner.expect_queue[plane].size()));
      end
    end
    if (u_sink0.queue.size() != 0 || u_sink1.queue.size() != 0) begin
      fail($sformatf("%0d and %0d segments never written to the fabric", u_sink0.queue.size(),
                     u_sink1.queue.size()));
    end
    if (!u_source0.drained() || !u_source1.drained()) begin
      fail("fabric read streams not drained");
    end
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      if (chunk_taken(chunk) != active_case.chunk_segments[chunk]) begin
        fail($sformatf("chunk %0d: %0d of %0d segments written", chunk, chunk_taken(chunk),
                       active_case.chunk_segments[chunk]));
      end
    end
    wait_credits_home();
  endtask

  // Tables already loaded; every grant before the start
  task automatic plain_transfer(transfer_case tc, int xfer, real limit_us);
    configure(tc, xfer);
    arm(tc, xfer);
    grant_all(tc, xfer);
    start_transfer();
    wait_done(limit_us);
  endtask

  task automatic enable_all();
    csr_write_word(REG_CONTROL, 32'h0000_00F1);
    expect_register(REG_CONTROL, 32'h0000_00F1, 32'hFFFF_FFFF, "CONTROL");
  endtask

  task automatic wait_link_cycles(int count);
    repeat (count) @(posedge link_clk);
    #(drive_skew_ns);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(drive_skew_ns);
  endtask

  // Waits until neither direction has carried a flit for a while
  task automatic wait_link_quiet(int quiet_cycles, int limit_cycles);
    int quiet;
    quiet = 0;
    for (int cycle = 0; cycle < limit_cycles; cycle++) begin
      @(negedge link_clk);
      quiet = (lnk_tx_valid == '0 && lnk_rx_valid == '0 && u_partner.idle()) ? quiet + 1 : 0;
      if (quiet >= quiet_cycles) begin
        return;
      end
    end
    fail("link never went quiet");
  endtask

  // ---------------------------------------------------------------------------
  // Link activity for the throughput figures
  // ---------------------------------------------------------------------------

  bit         trace_on = 1'b0;
  logic [3:0] tx_trace [$];
  logic [3:0] rx_trace [$];

  always @(posedge link_clk) begin
    if (trace_on) begin
      tx_trace.push_back(lnk_tx_valid);
      rx_trace.push_back(lnk_rx_valid);
    end
  end

  // Share of cycles in the window, for the plane that carries the fewest flits
  function automatic int worst_plane_pct(ref logic [3:0] trace [$], input int first, input int last);
    int busy [4];
    int worst;
    for (int plane = 0; plane < 4; plane++) begin
      busy[plane] = 0;
    end
    for (int index = first; index <= last; index++) begin
      for (int plane = 0; plane < 4; plane++) begin
        busy[plane] += int'(trace[index][plane]);
      end
    end
    worst = busy[0];
    for (int plane = 1; plane < 4; plane++) begin
      if (busy[plane] < worst) begin
        worst = busy[plane];
      end
    end
    return (worst * 100) / (last - first + 1);
  endfunction

  // Steady window: from the last plane's first flit to the first plane's last flit, less a margin
  function automatic void steady_window(ref logic [3:0] trace [$], input int margin, output int first,
                                        output int last);
    int start [4];
    int stop [4];
    for (int plane = 0; plane < 4; plane++) begin
      start[plane] = -1;
      stop[plane]  = -1;
      foreach (trace[index]) begin
        if (trace[index][plane]) begin
          if (start[plane] < 0) begin
            start[plane] = index;
          end
          stop[plane] = index;
        end
      end
    end
    first = start[0];
    last  = stop[0];
    for (int plane = 1; plane < 4; plane++) begin
      first = (start[plane] > first) ? start[plane] : first;
      last  = (stop[plane] < last) ? stop[plane] : last;
    end
    first += margin;
    last  -= margin;
  endfunction

  task automatic measure_throughput(output int tx_pct, output int rx_pct);
    int first;
    int last;
    steady_window(tx_trace, 200, first, last);
    if (last - first < 2000) begin
      fail($sformatf("transmit window of %0d cycles is too short to measure", last - first));
      tx_pct = 0;
    end else begin
      tx_pct = worst_plane_pct(tx_trace, first, last);
      note($sformatf("transmit window link cycles %0d..%0d", first, last));
    end

    steady_window(rx_trace, 200, first, last);
    if (last - first < 2000) begin
      fail($sformatf("receive window of %0d cycles is too short to measure", last - first));
      rx_pct = 0;
    end else begin
      rx_pct = worst_plane_pct(rx_trace, first, last);
      note($sformatf("receive window link cycles %0d..%0d", first, last));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Replaces the entries of one case by those of the next without clearing the
  // credit table, which holds grants recorded for the next transfer.
  task automatic replace_tables(transfer_case previous, transfer_case next);
    int indexes [int];
    foreach (previous.counts[index]) begin
      indexes[index & ~1] = 1;
    end
    foreach (next.counts[index]) begin
      indexes[index & ~1] = 1;
    end
    foreach (indexes[index]) begin
      csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'(index)});
      csr_write_word(REG_TABLE_DATA, next.split_word(index));
    end
    foreach (next.slots[position]) begin
      if ((next.slots[position] & 1) == 0) begin
        csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd1, 3'd0, 13'(next.slots[position])});
        csr_write_word(REG_TABLE_DATA, next.row_word(next.slots[position]));
      end
    end
  endtask

  task automatic read_credit_record(int chunk, int peer, output logic [7:0] record);
    logic [31:0] value;
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'((chunk * 64 + peer) & ~3)});
    csr_read_word(REG_TABLE_DATA, value);
    record = value[8 * (peer % 4) +: 8];
  endtask

  // Every grant comes on both planes of a pair, so a recorded grant has its
  // duplicate bit set by the second copy.
  task automatic expect_credit_record(int chunk, int peer, int xfer, string what);
    logic [7:0] record;
    read_credit_record(chunk, peer, record);
    if (record != {2'b11, 6'(xfer)}) begin
      fail($sformatf("%s: credit record of chunk %0d peer %0d is %h, expected %h (both copies of a grant)", what,
                     chunk, peer, record, {2'b11, 6'(xfer)}));
    end
  endtask

  // Records of peers first_peer..last_peer of one chunk, four to a read
  task automatic expect_credit_range(int chunk, int first_peer, int last_peer, int xfer, string what);
    logic [31:0] value;
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'(chunk * 64 + first_peer)});
    for (int peer = first_peer; peer <= last_peer; peer += 4) begin
      csr_read_word(REG_TABLE_DATA, value);
      for (int index = 0; index < 4; index++) begin
        if (value[8 * index +: 8] != {2'b11, 6'(xfer)}) begin
          fail($sformatf("%s: credit record of chunk %0d peer %0d is %h, expected %h", what, chunk, peer + index,
                         value[8 * index +: 8], {2'b11, 6'(xfer)}));
        end
      end
    end
  endtask

  task automatic expect_credit_clear(int chunk, int peer, string what);
    logic [7:0] record;
    read_credit_record(chunk, peer, record);
    if (record != '0) begin
      fail($sformatf("%s: credit record of chunk %0d peer %0d is %h, expected clear", what, chunk, peer, record));
    end
  endtask

  function automatic bit scoreboards_empty();
    for (int plane = 0; plane < 4; plane++) begin
      if (u_partner.expect_queue[plane].size() != 0) begin
        return 1'b0;
      end
    end
    return u_sink0.queue.size() == 0 && u_sink1.queue.size() == 0;
  endfunction

  function automatic longint segments_sent();
    return u_partner.tx_segments[0] + u_partner.tx_segments[1] + u_partner.tx_segments[2]
           + u_partner.tx_segments[3];
  endfunction

  task automatic plain_transfer_start(transfer_case tc, int xfer);
    configure(tc, xfer);
    arm(tc, xfer);
    grant_all(tc, xfer);
    start_transfer();
  endtask

  task automatic wait_link_up();
    logic [31:0] status;
    for (int poll = 0; poll < 50; poll++) begin
      csr_read_word(REG_STATUS, status);
      if (status[7:4] == 4'hF) begin
        return;
      end
    end
    fail($sformatf("STATUS.link_up stays %b", status[7:4]));
  endtask

  // The first run of a case waits for its grant; nothing may leave before it.
  // The other runs of that peer wait too, to keep its grant order.
  task automatic start_with_first_grant_late(transfer_case tc, int xfer, string what);
    longint sent;
    for (int run = 1; run < tc.run_chunk.size(); run++) begin
      if (tc.run_peer[run] != tc.run_peer[0]) begin
        grant_run(tc, xfer, run);
      end
    end
    sent = segments_sent();
    start_transfer();
    wait_core_cycles(1500);
    if (segments_sent() != sent) begin
      fail($sformatf("%s: a chunk launched before its first run was granted", what));
    end
    foreach (tc.run_chunk[run]) begin
      if (tc.run_peer[run] == tc.run_peer[0]) begin
        grant_run(tc, xfer, run);
      end
    end
  endtask

  task automatic push_old_return(int pair, logic [5:0] xfer, logic [12:0] slot);
    u_partner.push_message(2 * pair, make_header(TYPE_RETURN, xfer, 6'd1, 6'd2, slot, 3'd0, 1'b0), 1'b1, 0);
    u_partner.push_message(2 * pair + 1, make_header(TYPE_RETURN, xfer, 6'd1, 6'd2, slot, 3'd0, 1'b1), 1'b1, 0);
  endtask

  // Waits until the read streams hold no row of a chunk below the given one
  task automatic wait_rows_before(int chunk);
    for (int cycle = 0; cycle < 200000; cycle++) begin
      if ((u_source0.queue.size() == 0 || int'(u_source0.queue[0].chunk) >= chunk)
          && (u_source1.queue.size() == 0 || int'(u_source1.queue[0].chunk) >= chunk)) begin
        return;
      end
      @(negedge core_clk);
    end
    fail($sformatf("rows before chunk %0d never taken from the fabric", chunk));
  endtask

  // Grants chunk by chunk. One peer of each chunk grants last, once every
  // earlier row has left the fabric and a gap has passed, so a chunk that
  // launches without that grant shows as a ready read stream. The late run is
  // drawn, or taken in turn from the chunk's runs.
  task automatic grant_late_peers(transfer_case tc, int xfer, int gap_cycles, int turn = -1);
    int runs [$];
    int late;
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      runs.delete();
      foreach (tc.run_chunk[run]) begin
        if (tc.run_chunk[run] == chunk) begin
          runs.push_back(run);
        end
      end
      if (runs.size() == 0) begin
        continue;
      end
      late = runs[turn < 0 ? draw(0, runs.size() - 1) : turn % runs.size()];
      foreach (runs[index]) begin
        if (runs[index] != late) begin
          grant_run(tc, xfer, runs[index]);
        end
      end
      wait_rows_before(chunk);
      wait_core_cycles(gap_cycles);
      grant_run(tc, xfer, late);
    end
  endtask

  function automatic int most_runs_per_chunk(transfer_case tc);
    int runs [64];
    int most;
    most = 0;
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      runs[chunk] = 0;
    end
    foreach (tc.run_chunk[run]) begin
      runs[tc.run_chunk[run]]++;
      most = runs[tc.run_chunk[run]] > most ? runs[tc.run_chunk[run]] : most;
    end
    return most;
  endfunction

  // Capture after traffic. Stream 0 has no data, so fab_in0_ready stays high,
  // while stream 1 keeps the planes of pair 1 sending.
  task automatic capture_after_traffic(transfer_case tc, int xfer);
    bit         streaming;
    logic [3:0] tx_valid;
    logic [3:0] rx_credit;
    configure(tc, xfer);
    arm(tc, xfer);
    u_source0.stall_permille = 1000;
    grant_all(tc, xfer);
    start_transfer();
    streaming = 1'b0;
    for (int cycle = 0; cycle < 40000 && !streaming; cycle++) begin
      @(negedge link_clk);
      streaming = fab_in_ready[0] === 1'b1 && lnk_tx_valid[3:2] === 2'b11 && u_partner.tx_segments[2] >= 4;
    end
    if (!streaming) begin
      fail("stream 1 never sent while stream 0 waited for data");
    end

    // Capture mode; the bench drives nothing on the fabric and link meanwhile
    u_partner.frozen = 1'b1;
    u_source0.frozen = 1'b1;
    u_source1.frozen = 1'b1;
    u_sink0.frozen   = 1'b1;
    u_sink1.frozen   = 1'b1;
    #(0.05 * draw(1, 9));
    test_mode = 1'b1;
    wait_link_cycles(12);
    if (fab_in_ready[0] !== 1'b1) begin
      fail("fab_in0_ready fell on entry to capture");
    end

    // Two pulses with the resets high keep the waiting stream ready
    occ_start = 1'b1;
    wait_link_cycles(20);
    if (fab_in_ready[0] !== 1'b1) begin
      fail("fab_in0_ready fell in capture with rst_core_n high");
    end
    occ_start = 1'b0;
    wait_link_cycles(12);
    tx_valid  = lnk_tx_valid;
    rx_credit = lnk_rx_credit;
    if (tx_valid == '0 && rx_credit == '0) begin
      fail("no link output left high to show the capture reset");
    end

    // Resets bypassed in test mode; nothing moves until the next pulses
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    wait_link_cycles(20);
    if (fab_in_ready[0] !== 1'b1 || lnk_tx_valid !== tx_valid || lnk_rx_credit !== rx_credit) begin
      fail($sformatf("ports moved in capture without occ_start: ready %b, tx valid %b, rx credit %b", fab_in_ready,
                     lnk_tx_valid, lnk_rx_credit));
    end
    occ_start = 1'b1;
    wait_link_cycles(20);
    if (fab_in_ready !== 2'b00 || fab_out_valid !== 2'b00) begin
      fail($sformatf("capture pulses with rst_core_n low left fab_in ready %b, fab_out valid %b", fab_in_ready,
                     fab_out_valid));
    end
    if (lnk_tx_valid !== 4'b0000 || lnk_rx_credit !== 4'b0000) begin
      fail($sformatf("capture pulses with rst_link_n low left lnk_tx valid %b (was %b), lnk_rx credit %b (was %b)",
                     lnk_tx_valid, tx_valid, lnk_rx_credit, rx_credit));
    end
    occ_start = 1'b0;
    note($sformatf("capture: link outputs tx valid %b, rx credit %b before the reset pulses", tx_valid, rx_credit));
  endtask

  // Workload: one sustained transfer with the planes of each pair at the skew
  // bound and the partner at its latency bounds (DR-15)
  task automatic run_workload();
    transfer_case tc;
    int           tx_pct;
    int           rx_pct;
    int           accesses;
    realtime      begin_time;
    tc = load_case("workload");
    u_partner.plane_delay    = '{0, 130, 0, 130};
    u_partner.return_backlog = 6;
    reset_all();
    enable_all();

    begin_time = $realtime;
    accesses   = requests_made;
    load_tables(tc);
    accesses   = requests_made - accesses;
    $display("FIGURE table_access_ns %0d", int'(($realtime - begin_time) / accesses));

    configure(tc, 1);
    arm(tc, 1);
    grant_all(tc, 1);
    wait_link_quiet(40, 4000);
    trace_on = 1'b1;
    begin_time = $realtime;
    start_transfer();
    wait_done(60.0);
    trace_on = 1'b0;
    $display("FIGURE cycles %0d", int'(($realtime - begin_time) / core_period_ns));
    check_transfer_end(32'h0, 0, 0);
    measure_throughput(tx_pct, rx_pct);
    $display("FIGURE tx_link_util_pct %0d", tx_pct);
    $display("FIGURE rx_link_util_pct %0d", rx_pct);
    if (tx_pct < 100 || rx_pct < 100) begin
      fail($sformatf("throughput with 130 cycles of plane skew: transmit %0d%%, receive %0d%%", tx_pct, rx_pct));
    end

    // Every run of the case is once the last grant that its chunk waits for
    for (int turn = 0; turn < most_runs_per_chunk(tc); turn++) begin
      configure(tc, 2 + turn);
      arm(tc, 2 + turn);
      start_transfer();
      grant_late_peers(tc, 2 + turn, 40, turn);
      wait_done(60.0);
      check_transfer_end(32'h0, 0, 0);
    end
  endtask

  // Core reset alone while a return segment is halfway over the link (DR-4, R2-6)
  task automatic run_reset_core();
    transfer_case first;
    transfer_case second;
    logic [31:0]  dropped_returns;
    bit           mid_flight;
    first  = load_case("medium");
    second = load_case("small");
    u_partner.return_latency = 30;
    reset_all();
    enable_all();
    load_tables(first);
    plain_transfer_start(first, 20);

    // A return message some way into its payload, with data still leaving
    mid_flight = 1'b0;
    for (int cycle = 0; cycle < 40000 && !mid_flight; cycle++) begin
      @(posedge link_clk);
      for (int plane = 0; plane < 4; plane++) begin
        if (u_partner.returns_sent >= 3 && u_partner.rx_position[plane] >= 20 && u_partner.rx_position[plane] <= 40
            && u_partner.message_queue[plane].size() != 0
            && u_partner.message_queue[plane][0].head.kind == TYPE_RETURN && lnk_tx_valid != '0) begin
          mid_flight = 1'b1;
        end
      end
    end
    if (!mid_flight) begin
      fail("no return segment in flight to reset the core under");
    end

    // Payload that loses its framing would read as this grant of the next transfer
    u_partner.poison_xfer  = 6'd21;
    u_partner.poison_chunk = 6'(second.run_chunk[0]);
    u_partner.poison_peer  = 6'(second.run_peer[0]);
    #(0.05 * draw(1, 9));
    rst_core_n = 1'b0;
    u_partner.core_down       = 1'b1;
    u_partner.core_down_cycle = u_partner.cycle;
    for (int plane = 0; plane < 4; plane++) begin
      u_partner.lossy[plane] = 1'b1;
    end
    note($sformatf("core reset at link cycle %0d", u_partner.cycle));

    // Late returns keep every receive plane busy until after the core side is up
    for (int index = 0; index < 3; index++) begin
      push_old_return(0, 6'd20, 13'(100 + 2 * index));
      push_old_return(1, 6'd20, 13'(101 + 2 * index));
    end
    wait_core_cycles(draw(40, 120));

    // The next transfer's rows are offered from the first cycle out of reset
    u_sink0.flush();
    u_sink1.flush();
    arm_sources(second, 21);
    #(0.07 * draw(1, 9));
    rst_core_n = 1'b1;
    u_partner.core_down = 1'b0;
    if (u_partner.rx_position[0] == 0 && u_partner.rx_position[2] == 0) begin
      fail("no return message in flight when the core reset ended");
    end
    csr_timeout_cycles = 200;
    expect_register(REG_STATUS, {17'd0, 7'(tracker_entries), 4'h0, 4'h0}, 32'hFFFF_FF0B, "STATUS right after the core reset");
    csr_timeout_cycles = 100;
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the core reset");
    expect_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the core reset");
    enable_all();
    wait_link_up();
    wait_link_quiet(300, 40000);
    u_partner.poison_xfer  = POISON_XFER;
    u_partner.poison_chunk = 6'd0;
    u_partner.poison_peer  = 6'd0;
    expect_errors(32'h0, "after the core reset");
    expect_register(REG_DROPPED_GRANTS, 32'h0, 32'hFFFF_FFFF, "DROPPED_GRANTS after the core reset (misframed payload)");

    // Late returns of the old transfer, once the core side is up, are dropped and counted
    csr_read_word(REG_DROPPED_RETURNS, dropped_returns);
    push_old_return(0, 6'd20, 13'd2);
    push_old_return(1, 6'd20, 13'd3);
    wait_link_quiet(50, 4000);
    dropped_returns += 4;
    expect_register(REG_DROPPED_RETURNS, dropped_returns, 32'hFFFF_FFFF, "DROPPED_RETURNS after late returns");

    // Tables cleared and reloaded before the peers grant the next transfer
    load_tables(second);
    configure(second, 21);
    csr_read_word(REG_SEGMENTS_SENT, sent_before);
    csr_read_word(REG_SEGMENTS_RET, returned_before);
    arm_checks(second, 21);
    start_with_first_grant_late(second, 21, "after the core reset");
    wait_done(40.0);
    check_transfer_end(32'h0, 0, int'(dropped_returns));
  endtask

  // Link reset alone in mid-traffic; later chunks granted in its first cycle
  task automatic run_reset_link();
    transfer_case tc;
    logic [31:0]  value;
    logic [31:0]  low;
    logic [31:0]  high;
    bit           mid_traffic;
    int           held_chunk;
    tc = load_case("medium");
    u_partner.return_latency = 30;
    reset_all();
    enable_all();
    load_tables(tc);
    configure(tc, 30);
    arm(tc, 30);
    held_chunk = tc.run_chunk[0];
    foreach (tc.run_chunk[run]) begin
      if (held_chunk < 8) begin
        held_chunk = tc.run_chunk[run];
      end
    end
    grant_chunks(tc, 30, 0, held_chunk - 1);
    start_transfer();

    mid_traffic = 1'b0;
    for (int cycle = 0; cycle < 40000 && !mid_traffic; cycle++) begin
      @(posedge link_clk);
      mid_traffic = u_partner.returns_sent >= 4 && lnk_tx_valid != '0 && lnk_rx_valid != '0;
    end
    if (!mid_traffic) begin
      fail("no traffic in both directions to reset the link under");
    end
    #(0.05 * draw(1, 9));
    rst_link_n = 1'b0;
    u_sink0.lossy = 1'b1;
    u_sink1.lossy = 1'b1;
    note($sformatf("link reset at link cycle %0d, chunks from %0d granted after it", u_partner.cycle, held_chunk));
    wait_link_cycles(draw(20, 60));
    #(0.05 * draw(1, 9));
    rst_link_n = 1'b1;
    grant_chunks(tc, 30, held_chunk, 63);
    expect_register(REG_STATUS, 32'h1, 32'h0000_0007, "STATUS right after the link reset");

    // Chunks granted after the reset that hold an entry from the start go through
    // whole; halves that lost their partner time out
    wait_link_quiet(1500, 60000);
    wait_core_cycles(4300);
    csr_read_word(REG_ERROR, value);
    if (value[ERR_LINK_DOWN] !== 1'b1 || (value & ~(32'h1 << ERR_LINK_DOWN | 32'h1 << ERR_PAIR_TIMEOUT)) != '0) begin
      fail($sformatf("ERROR %h after a link reset, expected link_down and at most pair_timeout", value));
    end
    csr_read_word(REG_COMPLETE_LO, low);
    csr_read_word(REG_COMPLETE_HI, high);
    for (int chunk = held_chunk; chunk < tracker_entries; chunk++) begin
      if (chunk_taken(chunk) != tc.chunk_segments[chunk] || !{high, low}[chunk]) begin
        fail($sformatf("chunk %0d granted after the link reset: %0d of %0d segments written, complete %0d", chunk,
                       chunk_taken(chunk), tc.chunk_segments[chunk], {high, low}[chunk]));
      end
    end
    expect_register(REG_STATUS, 32'h1, 32'h0000_0007, "STATUS with chunks lost to the link reset");
    csr_write_word(REG_COMMAND, 32'h2);
    expect_register(REG_STATUS, {17'd0, 7'(tracker_entries), 4'hF, 4'h0}, 32'hFFFF_FFFF, "STATUS after the abort");
    clear_errors();
    if (u_source0.beat != 0 || u_source1.beat != 0) begin
      fail($sformatf("fabric read streams stopped inside a segment, at beats %0d and %0d", u_source0.beat,
                     u_source1.beat));
    end

    // Tables cleared and reloaded before the next transfer is granted
    load_tables(tc);
    plain_transfer(tc, 31, 40.0);
    check_transfer_end(32'h0, 0, 0);
  endtask

  // Register reset alone during table reads, while a transfer runs
  logic reg_reset_released;

  // Register clock edges from a raised request to the edge that raises csr_ack
  task automatic measure_ack_edges(output int edges);
    logic [31:0] value;
    int          counted;
    counted = 0;
    fork
      begin
        wait (csr_req === 1'b1);
        forever begin
          @(posedge reg_clk);
          counted++;
          @(negedge reg_clk);
          if (csr_ack === 1'b1) begin
            break;
          end
        end
      end
    join_none
    csr_read_word(REG_ID, value);
    edges = counted;
  endtask

  task automatic run_reset_reg();
    transfer_case first;
    transfer_case second;
    int           ack_edges;
    first  = load_case("medium");
    second = load_case("small");
    reset_all();
    enable_all();
    load_tables(first);
    plain_transfer_start(first, 40);

    for (int round = 0; round < 4; round++) begin
      int          index;
      int          delay;
      logic [31:0] value;
      logic [31:0] position;
      bit          acked;
      index = 2 * draw(0, 2047);
      delay = draw(0, 3) + 2 * round;
      csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'(index)});
      reg_reset_released = 1'b0;
      fork
        begin
          wait (csr_req === 1'b1);
          repeat (delay) @(posedge reg_clk);
          #0.9 rst_reg_n = 1'b0;
          repeat (9) @(posedge reg_clk);
          #1.1 rst_reg_n = 1'b1;
          reg_reset_released = 1'b1;
        end
      join_none
      csr_access(1'b0, REG_TABLE_DATA, 32'h0, value, acked);
      wait (reg_reset_released);

      // First request after the reset; the read in flight happened once or not at all
      csr_access(1'b0, REG_TABLE_INDEX, 32'h0, position, acked);
      if (!acked) begin
        fail("first request after the register reset not served");
      end else if (position[12:0] != 13'(index + 2) && position[12:0] != 13'(index)) begin
        fail($sformatf("table index %0d after a read of index %0d cut by a register reset", position[12:0], index));
      end
      note($sformatf("register reset %0d cycles into a read: index %0d -> %0d", delay, index, position[12:0]));
    end

    // Reset asserted just before the edge that would raise csr_ack; the
    // port must stay low from the first edge of the reset on
    measure_ack_edges(ack_edges);
    for (int round = 0; round < 6; round++) begin
      logic [31:0] value;
      bit          acked;
      int          edges;
      edges = ack_edges + (round % 3) - 1;
      reg_reset_released = 1'b0;
      fork
        begin
          wait (csr_req === 1'b1);
          repeat (edges - 1) @(posedge reg_clk);
          @(negedge reg_clk);
          rst_reg_n = 1'b0;
          repeat (9) @(posedge reg_clk);
          #1.1 rst_reg_n = 1'b1;
          reg_reset_released = 1'b1;
        end
      join_none
      csr_access(1'b0, REG_ID, 32'h0, value, acked);
      wait (reg_reset_released);
      note($sformatf("register reset before edge %0d of a read (acknowledge on edge %0d): acked %0d", edges,
                     ack_edges, acked));
    end
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after register resets at the acknowledge");

    expect_register(REG_CONTROL, 32'hF1, 32'hFFFF_FFFF, "CONTROL after register resets");
    wait_done(40.0);
    check_transfer_end(32'h0, 0, 0);

    load_tables(second);
    plain_transfer(second, 41, 40.0);
    check_transfer_end(32'h0, 0, 0);
  endtask

  // Reads of ID and STATUS with a core reset from 0 to 38 ns after csr_req
  // rises, held 10 to 30 core cycles. Each read is acknowledged once, with ID
  // or with STATUS as it was before the reset or in the reset state, where
  // clearing and link_up are still settling.
  logic core_reset_released;

  task automatic run_csr_read_core_reset();
    int reads;
    int wrong;
    reset_all();

    // The acknowledge of a read in flight can still come on the first three
    // register clock edges of the reset, so its value and count are judged.
    core_reset_ack_edge = 5;
    reads = 0;
    wrong = 0;
    for (int step = 0; step < 78; step++) begin
      logic [11:0] address;
      real         delay_ns;
      int          hold_cycles;
      int          acks;
      logic [31:0] status_before;
      logic [31:0] value;
      bit          acked;
      bit          allowed;
      address     = step % 2 == 0 ? REG_ID : REG_STATUS;
      delay_ns    = real'(step / 2);
      hold_cycles = draw(10, 30);
      wait_not_clearing();
      wait_link_up();
      csr_read_word(REG_STATUS, status_before);

      core_reset_released = 1'b0;
      fork
        begin
          wait (csr_req === 1'b1);
          #(delay_ns);
          rst_core_n = 1'b0;
          repeat (hold_cycles) @(posedge core_clk);
          #0.1 rst_core_n = 1'b1;
          core_reset_released = 1'b1;
        end
      join_none
      acks = acks_counted;
      csr_access(1'b0, address, 32'h0, value, acked);
      wait (core_reset_released);
      repeat (12) @(posedge reg_clk);
      acks = acks_counted - acks;

      reads++;
      if (address == REG_ID) begin
        allowed = value == ID_VALUE;
      end else begin
        allowed = value == status_before || (value & 32'hFFFF_FF0B) == {17'd0, 7'(tracker_entries), 8'h00};
      end
      if (acks != 1) begin
        fail($sformatf("read of %h with a core reset %0.1f ns into it acknowledged %0d times", address, delay_ns,
                       acks));
      end
      if (acked && !allowed) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("read of %h with a core reset %0.1f ns into it for %0d cycles returned %h (STATUS %h before)",
                         address, delay_ns, hold_cycles, value, status_before));
        end
      end
    end
    note($sformatf("%0d reads cut by a core reset, %0d returned a value of no state of the block", reads, wrong));
    if (wrong > 4) begin
      fail($sformatf("%0d of %0d reads cut by a core reset returned a value of no state of the block", wrong, reads));
    end
    core_reset_ack_edge = 3;
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the core resets");
  endtask

  // DR-2: the fabric holds beat 63 of the last segments of chunk 7 for 10,000 cycles
  task automatic run_hold_fabric();
    transfer_case tc;
    tc = load_case("backpressure");
    u_sink0.ready_permille        = 700;
    u_sink1.ready_permille        = 700;
    u_source0.stall_permille      = 100;
    u_source1.stall_permille      = 100;
    u_partner.stall_permille        = 50;
    u_partner.credit_pause_permille = 5;
    u_partner.tx_credit_delay_min   = 0;
    u_partner.rx_credit_delay_min   = 0;
    reset_all();
    enable_all();
    load_tables(tc);
    configure(tc, 5);
    arm(tc, 5);
    for (int index = 0; index < tc.writeback[0].size(); index++) begin
      if (tc.writeback[0][index].chunk == 6'd7) begin
        u_sink0.hold_index = index;
      end
    end
    for (int index = 0; index < tc.writeback[1].size(); index++) begin
      if (tc.writeback[1][index].chunk == 6'd7) begin
        u_sink1.hold_index = index;
      end
    end
    u_sink0.hold_cycles = 10000;
    u_sink1.hold_cycles = 10000;
    grant_all(tc, 5);
    start_transfer();
    hold_polls = 0;
    wait_done(80.0);
    check_transfer_end(32'h0, 0, 0);
    if (!u_sink0.hold_done || !u_sink1.hold_done || hold_polls < 10) begin
      fail($sformatf("long hold not exercised (%0d %0d, %0d polls)", u_sink0.hold_done, u_sink1.hold_done,
                     hold_polls));
    end
  endtask

  // DR-18, DR-1, DR-11 and R2-2: grant order, latency, early grants and next-transfer grants
  task automatic run_grant_order();
    transfer_case order_case;
    transfer_case sweep_case;
    int           first_slot;
    int           stream;
    real          latency;
    order_case = load_case("order");
    sweep_case = load_case("sweep");
    reset_all();
    enable_all();

    // Chunk 1 granted long before chunk 0, the rest before the start
    load_tables(order_case);
    configure(order_case, 10);
    arm(order_case, 10);
    foreach (order_case.run_chunk[run]) begin
      if (order_case.run_chunk[run] != 0 && order_case.run_chunk[run] != 10) begin
        grant_run(order_case, 10, run);
      end
    end

    // A grant of the next transfer onto the record of this one is lost (model
    // case credit_collision)
    wait_link_quiet(20, 20000);
    u_partner.send_grant(1, 6'd11, 6'd20, 6'd3);
    wait_link_quiet(50, 20000);
    expect_errors(32'h1 << ERR_CREDIT_COLLISION, "two grants of one run before its allocation");
    expect_credit_record(20, 3, 10, "record after a collision");
    clear_errors();
    start_transfer();
    wait_core_cycles(800);
    if (segments_sent() != 0) begin
      fail("a chunk launched before chunk 0 was granted");
    end
    grant_chunks(order_case, 10, 0, 0);

    // Chunk 10 waits for two peers, granted on all four planes in one cycle
    for (int cycle = 0; cycle < 40000; cycle++) begin
      bit before_done;
      @(posedge core_clk);
      before_done = 1'b1;
      for (int chunk = 0; chunk < 10; chunk++) begin
        before_done &= chunk_taken(chunk) == order_case.chunk_segments[chunk];
      end
      if (before_done) begin
        break;
      end
    end
    wait_link_quiet(50, 20000);
    first_slot = 8192;
    for (int plane = 0; plane < 4; plane += 2) begin
      for (int index = 0; index < order_case.tx[plane].size(); index++) begin
        if (order_case.tx[plane][index].chunk == 6'd10 && int'(order_case.tx[plane][index].slot) < first_slot) begin
          first_slot = int'(order_case.tx[plane][index].slot);
        end
      end
    end
    stream = first_slot % 2;
    u_partner.four_plane_grant = 1'b0;
    u_partner.send_grant(0, 6'd10, 6'd10, 6'd12);
    u_partner.send_grant(1, 6'd10, 6'd10, 6'd44);
    wait (u_partner.four_plane_grant);
    if (u_partner.four_plane_grant_chunk != 6'd10) begin
      fail($sformatf("grants of chunk %0d on four planes, expected chunk 10", u_partner.four_plane_grant_chunk));
    end
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge core_clk);
      if (fab_in_ready[stream] === 1'b1) begin
        break;
      end
    end
    latency = ($realtime - u_partner.four_plane_grant_time) / core_period_ns;
    note($sformatf("grant on four planes to fabric ready: %0.1f core cycles", latency));
    // The six core cycles of the grant path, plus the link input register, the
    // FIFO crossing, the offset generator and the packer's port register.
    if (latency > 40.0) begin
      fail($sformatf("grant to fabric ready took %0.1f core cycles", latency));
    end

    // Grants of the next transfer while this one runs
    grant_chunks(sweep_case, 11, 32, 63);
    wait_done(40.0);
    check_transfer_end(32'h0, 0, 0);
    expect_credit_clear(order_case.run_chunk[2], order_case.run_peer[2], "record read at allocation");
    expect_credit_record(sweep_case.run_chunk[40], sweep_case.run_peer[40], 11, "grant recorded for the next transfer");

    // Early chunks granted one by one around their allocation, later ones from the credit table
    replace_tables(order_case, sweep_case);
    configure(sweep_case, 11);
    arm(sweep_case, 11);
    start_transfer();
    for (int run = 0; run < 32; run++) begin
      wait_link_cycles(run < 16 ? 7 : 13);
      grant_run(sweep_case, 11, run);
    end
    wait_done(40.0);
    check_transfer_end(32'h0, 0, 0);
    expect_credit_clear(sweep_case.run_chunk[40], sweep_case.run_peer[40], "record used by its transfer");

    // Late copies of a grant of the finished transfer and grants of other
    // transfers, on both pairs, leave no record
    u_partner.send_grant(0, 6'd11, 6'(sweep_case.run_chunk[40]), 6'(sweep_case.run_peer[40]), 1'b0);
    u_partner.send_grant(1, 6'd11, 6'(sweep_case.run_chunk[40]), 6'(sweep_case.run_peer[40]), 1'b0);
    u_partner.send_grant(0, 6'd40, 6'(sweep_case.run_chunk[41]), 6'(sweep_case.run_peer[41]), 1'b0);
    u_partner.send_grant(1, 6'd40, 6'(sweep_case.run_chunk[42]), 6'(sweep_case.run_peer[42]), 1'b0);
    wait_link_quiet(50, 20000);
    expect_credit_clear(sweep_case.run_chunk[40], sweep_case.run_peer[40], "record after late copies of a grant");
    expect_credit_clear(sweep_case.run_chunk[41], sweep_case.run_peer[41], "record after a dropped grant on pair 0");
    expect_credit_clear(sweep_case.run_chunk[42], sweep_case.run_peer[42], "record after a dropped grant on pair 1");
    expect_register(REG_DROPPED_GRANTS, 32'd4, 32'hFFFF_FFFF, "DROPPED_GRANTS after grants of transfer 40");

    // Every chunk waits for its one peer until the rows before it have left
    configure(sweep_case, 12);
    arm(sweep_case, 12);
    start_transfer();
    grant_late_peers(sweep_case, 12, 40);
    wait_done(40.0);
    check_transfer_end(32'h0, 4, 0);

    // A burst of grants of the next transfer for 16 peers on each pair fills
    // the record write queues; each record ends with both copies
    for (int peer = 0; peer < 32; peer++) begin
      u_partner.send_grant(peer / 16, 6'd13, 6'd50, 6'(peer));
    end
    wait_link_quiet(50, 20000);
    expect_credit_range(50, 0, 31, 13, "burst of grants of the next transfer");
  endtask

  // Runs (60, 17) and (61, 20) have no rows in transfer 26, so their peers may
  // grant them in 26 and early in 27, in either order (interface
  // specification, rules L4, L5, L7 and L8). Chunk 30 is granted last, which
  // keeps chunks 60 and 61 unallocated at 24 entries while the grants arrive.
  // The runs of chunks 60 and 61 without rows are also granted early in 27 by
  // every peer whose runs with rows in 26 are granted, so that the records of
  // each word of eight peers hold grants of 27 where another word has rows.
  task automatic run_early_grant_empty_run();
    transfer_case first;
    transfer_case second;
    logic [31:0]  status;
    first  = load_case("empty_run");
    second = load_case("empty_run_next");
    reset_all();
    enable_all();
    load_tables(first);
    configure(first, 26);
    arm(first, 26);
    start_transfer();
    grant_chunks(first, 26, 0, 29);
    grant_chunks(first, 26, 31, 60);

    // Grant of the empty run, then the early grant of the same run
    u_partner.send_grant(0, 6'd26, 6'd60, 6'd17);
    wait_link_cycles(100);
    u_partner.send_grant(1, 6'd27, 6'd60, 6'd17);
    wait_link_cycles(300);
    expect_errors(32'h0, "early grant of run (60, 17) after its grant in the transfer without rows");
    clear_errors();

    // Early grants of the other runs without rows of chunks 60 and 61
    for (int peer = 0; peer < 56; peer++) begin
      if (peer != 17 && peer != 30 && !first.need_mask[60][peer]) begin
        u_partner.send_grant(peer % 2, 6'd27, 6'd60, 6'(peer), 1'b0);
      end
    end
    for (int peer = 56; peer < 64; peer++) begin
      u_partner.send_grant(peer % 2, 6'd27, 6'd61, 6'(peer), 1'b0);
    end
    wait_link_cycles(600);
    expect_errors(32'h0, "early grants of the runs of chunks 60 and 61 without rows");

    // Early grant first. The partner's order check does not know that the
    // run has no rows, so the second grant is sent past it.
    u_partner.send_grant(1, 6'd27, 6'd61, 6'd20);
    wait_link_cycles(100);
    u_partner.send_grant(0, 6'd26, 6'd61, 6'd20, 1'b0);
    wait_link_cycles(300);
    expect_errors(32'h0, "grant of run (61, 20) without rows after its early grant");
    clear_errors();

    grant_chunks(first, 26, 30, 30);
    grant_chunks(first, 26, 61, 63);
    wait_done(40.0);
    check_transfer_end(32'h0, 0, 0);
    expect_credit_record(60, 17, 27, "early grant that followed the grant of its empty run");
    expect_credit_record(61, 20, 27, "early grant that came before the grant of its empty run");

    // Peers 17 and 20 have granted already and do not grant again
    replace_tables(first, second);
    configure(second, 27);
    arm(second, 27);
    start_transfer();
    grant_chunks(second, 27, 1, 1);
    wait_done(20.0);
    csr_read_word(REG_STATUS, status);
    if (status[1]) begin
      check_transfer_end(32'h0, 0, 0);
    end else begin
      // Aborted, so that the check below still runs
      csr_write_word(REG_COMMAND, 32'h2);
      expect_abort_status(-1, "abort of transfer 27");
    end

    // Run (60, 3) has a row, so its early grant before that row has reached
    // peer 3 breaks rule L8. The collision may be flagged when the grant
    // arrives or when chunk 60 is allocated. The transfer is then aborted.
    load_tables(first);
    configure(first, 28);
    arm(first, 28);
    start_transfer();
    grant_chunks(first, 28, 0, 29);
    u_partner.send_grant(0, 6'd28, 6'd60, 6'd3);
    wait_link_cycles(100);
    u_partner.send_grant(1, 6'd29, 6'd60, 6'd3, 1'b0);
    wait_link_cycles(300);
    grant_chunks(first, 28, 30, 63);
    wait_collision(10.0);
    csr_write_word(REG_COMMAND, 32'h2);
    expect_abort_status(-1, "abort after a collision");
    clear_errors();
    wait_link_quiet(100, 20000);
  endtask

  task automatic wait_collision(real limit_us);
    logic [31:0] value;
    realtime     deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      csr_read_word(REG_ERROR, value);
    end while (!value[ERR_CREDIT_COLLISION] && $realtime < deadline);
    if (value != 32'h1 << ERR_CREDIT_COLLISION) begin
      fail($sformatf("ERROR %h after an early grant against rule L8, expected credit_collision", value));
    end
  endtask

  // Injected faults: fabric framing, foreign transfers, pair mismatch and timeout,
  // a skipped transfer number, invalid message types
  task automatic run_pair_mismatch();
    transfer_case small_case;
    transfer_case medium_case;
    realtime      sent_time;
    longint       sent;
    longint       returned;
    longint       taken_before;
    int           last_run;
    small_case  = load_case("small");
    medium_case = load_case("medium");
    reset_all();
    enable_all();

    // Framing faults on the fabric and messages of other transfers
    load_tables(small_case);
    configure(small_case, 50);
    arm(small_case, 50);
    u_source0.queue[2].last_error = 2'd1;
    u_source1.queue[4].last_error = 2'd2;
    u_partner.send_grant(1, 6'd55, 6'd3, 6'd7, 1'b0);
    push_old_return(0, 6'd57, 13'd4);
    grant_all(small_case, 50);
    start_transfer();
    wait_done(40.0);
    check_transfer_end(32'h1 << ERR_FAB_FRAMING, 2, 2);
    clear_errors();

    // Two halves that do not belong together
    u_partner.push_message(0, make_header(TYPE_RETURN, 6'd50, 6'd3, 6'd1, 13'd8, 3'd0, 1'b0), 1'b1, 0);
    u_partner.push_message(1, make_header(TYPE_RETURN, 6'd50, 6'd3, 6'd1, 13'd10, 3'd0, 1'b1), 1'b1, 0);
    wait_link_quiet(100, 2000);
    wait_core_cycles(200);
    expect_errors(32'h1 << ERR_PAIR_MISMATCH, "halves of different segments");
    clear_errors();

    // A half whose partner never comes
    u_partner.push_message(2, make_header(TYPE_RETURN, 6'd50, 6'd4, 6'd2, 13'd9, 3'd0, 1'b0), 1'b1, 0);
    wait_link_quiet(5, 2000);
    sent_time = $realtime;
    wait_core_cycles(3700);
    expect_errors(32'h0, "3700 cycles after a lone half");
    wait_core_cycles(4600 - int'(($realtime - sent_time) / core_period_ns));
    expect_errors(32'h1 << ERR_PAIR_TIMEOUT, "4600 cycles after a lone half");
    clear_errors();
    if (u_sink0.segments_taken + u_sink1.segments_taken != small_case.total_segments) begin
      fail("a discarded half reached the fabric");
    end

    // DR-3: the odd plane of pair 0 swaps two returns in mid-traffic
    replace_tables(small_case, medium_case);
    taken_before = u_sink0.segments_taken + u_sink1.segments_taken;
    u_partner.swap_after[0]   = 5;
    u_partner.returns_made[0] = 0;
    configure(medium_case, 51);
    arm(medium_case, 51);
    u_sink0.lossy = 1'b1;
    returned = u_partner.returns_sent;
    grant_all(medium_case, 51);
    start_transfer();
    wait_link_quiet(1500, 60000);
    expect_errors(32'h1 << ERR_PAIR_MISMATCH, "returns swapped on one plane");
    expect_register(REG_STATUS, 32'h1, 32'h0000_0007, "STATUS with two segments discarded");
    wait_credits_home();

    // Every other returned segment reaches the fabric. With fewer entries than
    // chunks, the chunk that lost data holds its entry, so later chunks may not launch.
    returned = u_partner.returns_sent - returned;
    if (u_sink0.skipped != 2 || u_sink0.segments_taken + u_sink1.segments_taken - taken_before != returned - 2) begin
      fail($sformatf("after the swap: %0d segments missing on stream 0, %0d of %0d returned segments written",
                     u_sink0.skipped, u_sink0.segments_taken + u_sink1.segments_taken - taken_before, returned));
    end

    // Abort with every command bit set: only the abort acts
    csr_write_word(REG_COMMAND, 32'h7);
    expect_register(REG_STATUS, {17'd0, 7'(tracker_entries), 4'hF, 4'h0}, 32'hFFFF_FFFF, "STATUS after the abort");
    expect_errors(32'h1 << ERR_PAIR_MISMATCH, "after an abort written with start and clear");
    clear_errors();

    // Later traffic passes
    load_tables(small_case);
    plain_transfer(small_case, 52, 40.0);
    check_transfer_end(32'h0, 2, 2);

    // Records of transfer 53, which software skips on purpose, must not launch 54;
    // a grant of 54 replaces such a stale record without an error
    grant_all(small_case, 53);
    wait_link_quiet(50, 20000);
    expect_credit_record(small_case.run_chunk[0], small_case.run_peer[0], 53, "grant recorded for transfer 53");
    configure(small_case, 54);
    arm(small_case, 54);
    last_run = small_case.run_chunk.size() - 1;
    u_partner.send_grant(0, 6'd54, 6'(small_case.run_chunk[last_run]), 6'(small_case.run_peer[last_run]), 1'b0);
    wait_link_quiet(50, 20000);
    expect_errors(32'h0, "grant of 54 onto a stale record of 53");
    expect_credit_record(small_case.run_chunk[last_run], small_case.run_peer[last_run], 54,
                         "stale record replaced by transfer 54");

    // A grant of 54 that meets a record of 55, the other live transfer, is lost and flagged
    u_partner.send_grant(0, 6'd55, 6'(small_case.run_chunk[0]), 6'(small_case.run_peer[0]), 1'b0);
    wait_link_quiet(50, 20000);
    u_partner.send_grant(0, 6'd54, 6'(small_case.run_chunk[0]), 6'(small_case.run_peer[0]), 1'b0);
    wait_link_quiet(50, 20000);
    expect_errors(32'h1 << ERR_CREDIT_COLLISION, "grant of 54 onto a record of 55");
    expect_credit_record(small_case.run_chunk[0], small_case.run_peer[0], 55, "record of 55 kept");
    clear_errors();
    sent = segments_sent();
    start_transfer();
    wait_core_cycles(2000);
    if (segments_sent() != sent) begin
      fail("stale credit records launched a chunk");
    end
    // The allocation finds the record of 55 on a run with rows and flags it again
    grant_all(small_case, 54);
    wait_done(40.0);
    check_transfer_end(32'h1 << ERR_CREDIT_COLLISION, 2, 2);
    clear_errors();

    // Headers of invalid types are dropped alone
    u_partner.push_message(3, make_header(4'd5, 6'd54, 6'd3, 6'd4, 13'd0, 3'd0, 1'b0), 1'b0, 0);
    u_partner.push_message(0, make_header(TYPE_DATA, 6'd54, 6'd3, 6'd4, 13'd0, 3'd0, 1'b0), 1'b0, 0);
    u_partner.send_grant(0, 6'd60, 6'd0, 6'd0, 1'b0);
    wait_link_quiet(50, 2000);
    wait_core_cycles(100);
    expect_errors(32'h1 << ERR_RX_FRAMING, "headers of invalid types");
    expect_register(REG_DROPPED_GRANTS, 32'd4, 32'hFFFF_FFFF, "DROPPED_GRANTS behind invalid headers");
  endtask

  // DR-5 and the register map: planes enabled only after reset, grants taken meanwhile
  task automatic run_late_enable();
    transfer_case tc;
    logic [11:0]  unmapped [7] = '{12'h00D, 12'h00F, 12'h012, 12'h013, 12'h080, 12'h800, 12'hFFF};
    int           late_run;
    tc = load_case("small");
    reset_all();

    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reset value");
    expect_register(REG_XFER, 32'h0, 32'hFFFF_FFFF, "XFER reset value");
    expect_register(REG_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND reads 0");
    expect_register(REG_STATUS, {17'd0, 7'(tracker_entries), 8'h0}, 32'hFFFF_FF0B, "STATUS reset value");
    expect_register(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR reset value");
    expect_register(REG_DROPPED_GRANTS, 32'h0, 32'hFFFF_FFFF, "DROPPED_GRANTS reset value");
    expect_register(REG_DROPPED_RETURNS, 32'h0, 32'hFFFF_FFFF, "DROPPED_RETURNS reset value");
    expect_register(REG_COMPLETE_LO, 32'h0, 32'hFFFF_FFFF, "COMPLETE_LO reset value");
    expect_register(REG_COMPLETE_HI, 32'h0, 32'hFFFF_FFFF, "COMPLETE_HI reset value");
    expect_register(REG_COMPLETE_COUNT, 32'h0, 32'hFFFF_FFFF, "COMPLETE_COUNT reset value");
    expect_register(REG_SEGMENTS_SENT, 32'h0, 32'hFFFF_FFFF, "SEGMENTS_SENT reset value");
    expect_register(REG_SEGMENTS_RET, 32'h0, 32'hFFFF_FFFF, "SEGMENTS_RETURNED reset value");
    expect_register(REG_TABLE_INDEX, 32'h0, 32'hFFFF_FFFF, "TABLE_INDEX reset value");

    // A grant two transfers ahead is dropped on either pair (model case grant_lead)
    u_partner.send_grant(0, 6'd2, 6'd0, 6'd1, 1'b0);
    u_partner.send_grant(1, 6'd2, 6'd0, 6'd6, 1'b0);
    wait_link_quiet(20, 2000);
    expect_register(REG_DROPPED_GRANTS, 32'd4, 32'hFFFF_FFFF, "DROPPED_GRANTS after grants two transfers ahead");
    expect_credit_clear(0, 1, "record of a grant two transfers ahead on pair 0");
    expect_credit_clear(0, 6, "record of a grant two transfers ahead on pair 1");

    // Start refused while disabled; ERROR bits clear on writing 1 only
    csr_write_word(REG_COMMAND, 32'h1);
    expect_errors(32'h1 << ERR_START_REFUSED, "start while disabled");
    expect_register(REG_STATUS, 32'h0, 32'h0000_0007, "STATUS after a refused start");
    csr_write_word(REG_ERROR, 32'hFFFF_FE7F);
    expect_errors(32'h1 << ERR_START_REFUSED, "ERROR after writing 0 to its bit");
    csr_write_word(REG_ERROR, 32'h1 << ERR_START_REFUSED);
    expect_errors(32'h0, "ERROR after writing 1 to its bit");

    // Writable fields only
    csr_write_word(REG_CONTROL, 32'hFFFF_FF0E);
    expect_register(REG_CONTROL, 32'h0000_0000, 32'hFFFF_FFFF, "CONTROL outside its fields");
    csr_write_word(REG_XFER, 32'hFFFF_FFFF);
    expect_register(REG_XFER, 32'h0000_073F, 32'hFFFF_FFFF, "XFER fields");
    csr_write_word(REG_TABLE_INDEX, 32'hFFFF_FFFF);
    expect_register(REG_TABLE_INDEX, 32'h0003_1FFF, 32'hFFFF_FFFF, "TABLE_INDEX fields");
    csr_write_word(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    csr_write_word(REG_STATUS, 32'hFFFF_FFFF);
    csr_write_word(REG_COMPLETE_COUNT, 32'hFFFF_FFFF);
    expect_register(REG_COMPLETE_COUNT, 32'h0, 32'hFFFF_FFFF, "COMPLETE_COUNT after a write");
    foreach (unmapped[index]) begin
      csr_write_word(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    expect_register(REG_XFER, 32'h0000_073F, 32'hFFFF_FFFF, "XFER after unmapped writes");
    expect_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after unmapped writes");

    // Start refused while clearing, and refused when written together with clear_tables
    csr_write_word(REG_CONTROL, 32'h0000_0001);
    csr_write_word(REG_COMMAND, 32'h4);
    expect_register(REG_STATUS, 32'h4, 32'h0000_0007, "STATUS while clearing");
    csr_write_word(REG_COMMAND, 32'h1);
    wait_not_clearing();
    expect_errors(32'h1 << ERR_START_REFUSED, "start while clearing");
    clear_errors();
    csr_write_word(REG_COMMAND, 32'h5);
    expect_register(REG_STATUS, 32'h4, 32'h0000_0007, "STATUS after start with clear_tables");
    wait_not_clearing();
    expect_errors(32'h1 << ERR_START_REFUSED, "start written with clear_tables");
    clear_errors();
    expect_register(REG_STATUS, 32'h0, 32'h0000_0007, "STATUS after clearing");
    csr_write_word(REG_CONTROL, 32'h0);

    // Tables written and read back; index steps by 2, the credit table by 4
    load_tables(tc);
    for (int run = 0; run < 4; run++) begin
      int index;
      index = (tc.run_chunk[run] * 64 + tc.run_peer[run]) & ~1;
      csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'(index)});
      expect_register(REG_TABLE_DATA, tc.split_word(index), 32'hFFFF_FFFF, "split table read back");
      expect_register(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'(index + 2)}, 32'hFFFF_FFFF, "index after a read");
    end
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd1, 3'd0, 13'd0});
    for (int slot = 0; slot < 8; slot += 2) begin
      expect_register(REG_TABLE_DATA, tc.row_word(slot), 32'hFFFF_FFFF, "row map read back");
    end
    expect_register(REG_TABLE_INDEX, {14'd0, 2'd1, 3'd0, 13'd8}, 32'hFFFF_FFFF, "index after row map reads");
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'd64});
    csr_write_word(REG_TABLE_DATA, 32'hFFFF_FFFF);
    expect_register(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'd64}, 32'hFFFF_FFFF, "index after a credit table write");
    expect_register(REG_TABLE_DATA, 32'h0, 32'hFFFF_FFFF, "credit table after a write");
    expect_register(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'd68}, 32'hFFFF_FFFF, "index after a credit table read");

    // Indexes outside a table complete, read 0 and still step
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'd5});
    expect_register(REG_TABLE_DATA, 32'h0, 32'hFFFF_FFFF, "split table at an odd index");
    expect_register(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'd7}, 32'hFFFF_FFFF, "index after an odd split read");
    csr_write_word(REG_TABLE_DATA, 32'hFFFF_FFFF);
    expect_register(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'd9}, 32'hFFFF_FFFF, "index after an odd split write");
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'd4});
    expect_register(REG_TABLE_DATA, tc.split_word(4), 32'hFFFF_FFFF, "split entries 4 and 5 after odd accesses");
    expect_register(REG_TABLE_DATA, tc.split_word(6), 32'hFFFF_FFFF, "split entries 6 and 7 after odd accesses");
    expect_register(REG_TABLE_DATA, tc.split_word(8), 32'hFFFF_FFFF, "split entries 8 and 9 after odd accesses");
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'd4096});
    csr_write_word(REG_TABLE_DATA, 32'hFFFF_FFFF);
    expect_register(REG_TABLE_DATA, 32'h0, 32'hFFFF_FFFF, "split table past index 4095");
    expect_register(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'd4100}, 32'hFFFF_FFFF, "index after split accesses");
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'd66});
    expect_register(REG_TABLE_DATA, 32'h0, 32'hFFFF_FFFF, "credit table at an index not a multiple of 4");
    expect_register(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'd70}, 32'hFFFF_FFFF, "index after a misaligned read");
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'd4096});
    expect_register(REG_TABLE_DATA, 32'h0, 32'hFFFF_FFFF, "credit table past index 4095");
    expect_register(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'd4100}, 32'hFFFF_FFFF, "index after a credit read");
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd1, 3'd0, 13'd1});
    expect_register(REG_TABLE_DATA, tc.row_word(0), 32'hFFFF_FFFF, "row map at an odd index");
    expect_register(REG_TABLE_INDEX, {14'd0, 2'd1, 3'd0, 13'd3}, 32'hFFFF_FFFF, "index after an odd row map read");

    // clear_tables clears the credit records too (R2-4)
    configure(tc, 59);
    grant_run(tc, 60, 1);
    wait_link_quiet(50, 20000);
    expect_credit_record(tc.run_chunk[1], tc.run_peer[1], 60, "grant of the next transfer with planes disabled");

    // A read made during the clear waits for it. A grant that arrives during
    // the clear waits in its FIFO and is recorded afterwards.
    late_run = tc.run_chunk.size() - 1;
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'((tc.run_chunk[1] * 64 + tc.run_peer[1]) & ~3)});
    csr_write_word(REG_COMMAND, 32'h4);
    grant_run(tc, 60, late_run);
    expect_register(REG_TABLE_DATA, 32'h0, 32'hFFFF_FFFF, "credit table read during clear_tables");
    wait_not_clearing();
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd2, 3'd0, 13'd0});
    expect_register(REG_TABLE_DATA, 32'h0, 32'hFFFF_FFFF, "credit records of chunk 0 after clear_tables");
    expect_register(REG_TABLE_DATA, 32'h0, 32'hFFFF_FFFF, "credit records of chunk 0 after clear_tables");
    wait_link_quiet(50, 20000);
    expect_credit_record(tc.run_chunk[late_run], tc.run_peer[late_run], 60, "grant that arrived during clear_tables");
    load_tables(tc);
    expect_credit_clear(tc.run_chunk[1], tc.run_peer[1], "record after clear_tables");
    expect_credit_clear(tc.run_chunk[late_run], tc.run_peer[late_run], "record after a second clear_tables");
    u_partner.forget_grant_order();

    // Grants arrive while the block and its planes are disabled
    configure(tc, 60);
    grant_all(tc, 60);
    wait_link_quiet(50, 20000);
    expect_credit_record(tc.run_chunk[0], tc.run_peer[0], 60, "grant taken with the planes disabled");

    // The transfer runs with the plane enables still 0, and clearing enable does not stop it
    csr_write_word(REG_CONTROL, 32'h0000_0001);
    wait_link_up();
    arm(tc, 60);
    start_transfer();
    wait_core_cycles(300);
    csr_write_word(REG_CONTROL, 32'h0);
    wait_done(40.0);
    check_transfer_end(32'h0, 4, 0);

    // Planes enabled; writes refused while busy
    enable_all();
    load_tables(tc);
    configure(tc, 61);
    arm(tc, 61);
    grant_all(tc, 61);
    start_transfer();
    csr_write_word(REG_XFER, 32'h0000_0011);
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'd0});
    csr_write_word(REG_TABLE_DATA, 32'h1234_5678);
    expect_register(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'd0}, 32'hFFFF_FFFF, "index after a refused table write");
    csr_write_word(REG_COMMAND, 32'h1);
    expect_errors(32'h1 << ERR_BUSY_WRITE | 32'h1 << ERR_START_REFUSED, "writes while busy");
    clear_errors();
    csr_write_word(REG_COMMAND, 32'h4);
    expect_errors(32'h1 << ERR_START_REFUSED, "clear_tables while busy");
    clear_errors();
    expect_register(REG_XFER, {21'd0, 3'(tc.row_segments - 1), 2'd0, 6'd61}, 32'hFFFF_FFFF, "XFER written while busy");
    wait_done(40.0);
    check_transfer_end(32'h0, 4, 0);
    csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd0, 3'd0, 13'd0});
    expect_register(REG_TABLE_DATA, tc.split_word(0), 32'hFFFF_FFFF, "split table written while busy");
  endtask

  // A grant of the next transfer that meets the record of this transfer's own
  // early grant, before this transfer has allocated the chunk, is lost as a
  // credit collision. The peers therefore wait until every chunk with rows is
  // complete, which implies that it was allocated.
  task automatic wait_allocated(transfer_case tc);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] need;
    need = '0;
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      need[chunk] = tc.chunk_segments[chunk] != 0;
    end
    for (int poll = 0; poll < 400; poll++) begin
      csr_read_word(REG_COMPLETE_LO, low);
      csr_read_word(REG_COMPLETE_HI, high);
      if ((need & ~{high, low}) == '0) begin
        return;
      end
    end
    fail("chunks with rows never complete");
  endtask

  // DR-10, R2-2 across the number wrap, R2-3 and R2-4 after power-up:
  // transfers 63, 0 and 1 back to back
  task automatic run_back_to_back();
    transfer_case tc;
    int           xfers [3] = '{63, 0, 1};
    tc = load_case("small");
    reset_all();
    enable_all();
    load_tables(tc);
    configure(tc, xfers[0]);
    arm(tc, xfers[0]);
    start_with_first_grant_late(tc, xfers[0], "first transfer after power-up");
    for (int index = 0; index < 3; index++) begin
      if (index < 2) begin
        wait_allocated(tc);
        grant_all(tc, xfers[index + 1]);
      end
      if (index == 1) begin
        csr_write_word(REG_XFER, 32'h0000_0022);
        csr_write_word(REG_TABLE_INDEX, {14'd0, 2'd1, 3'd0, 13'd0});
        csr_write_word(REG_TABLE_DATA, 32'h0000_0000);
        csr_write_word(REG_COMMAND, 32'h1);
        expect_errors(32'h1 << ERR_BUSY_WRITE | 32'h1 << ERR_START_REFUSED, "writes while busy");
        clear_errors();
      end
      wait_done(40.0);
      if (index < 2) begin
        if (!scoreboards_empty()) begin
          fail($sformatf("transfer %0d done with segments still expected", xfers[index]));
        end
        configure(tc, xfers[index + 1]);
        arm(tc, xfers[index + 1]);
        start_transfer();
      end
    end
    check_transfer_end(32'h0, 0, 0);
  endtask

  // DR-17: 300 rows from one chunk to one peer, then capture pulses on the
  // state that the next transfer leaves
  task automatic run_long_run();
    transfer_case tc;
    tc = load_case("long_run");
    reset_all();
    enable_all();
    load_tables(tc);
    plain_transfer(tc, 5, 60.0);
    check_transfer_end(32'h0, 0, 0);
    capture_after_traffic(tc, 6);
  endtask

  // One run, chunk 0 to peer 0, with every row written to token row 0 of the
  // cleared row map. Rows from slot 8,192 on are never sent. Built here,
  // because its records would not fit a case file.
  function automatic transfer_case single_run_case(string name, int rows);
    transfer_case built;
    segment_t     segment;
    built = new(name);
    built.counts[0] = 16'(rows);
    built.run_chunk.push_back(0);
    built.run_peer.push_back(0);
    built.need_mask[0][0]   = 1'b1;
    built.chunk_segments[0] = rows;
    for (int slot = 0; slot < rows && slot < 8192; slot++) begin
      for (int half = 0; half < 2; half++) begin
        built.tx[2 * (slot % 2) + half].push_back(make_header(TYPE_DATA, 6'd0, 6'd0, 6'd0, 13'(slot), 3'd0,
                                                              1'(half)));
      end
      segment      = '0;
      segment.slot = 13'(slot);
      built.writeback[slot % 2].push_back(segment);
      built.total_segments++;
    end
    return built;
  endfunction

  // Chunk 0 with exactly 8,192 rows fills every slot and completes. With
  // 8,193 rows the same slots are sent, slot_overflow is set and the chunk
  // expects one row more than it gets, so it never completes and holds its
  // entry. The chunks behind it without rows complete as they launch.
  task automatic run_chunk_over_slots();
    transfer_case full;
    transfer_case over;
    logic [63:0]  complete;
    logic [63:0]  launched;
    logic [31:0]  low;
    logic [31:0]  high;
    realtime      deadline;
    full = single_run_case("rows_8192", 8192);
    over = single_run_case("rows_8193", 8193);
    watchdog_us = $realtime / 1000.0 + 800.0;
    reset_all();
    enable_all();
    load_tables(full);
    plain_transfer(full, 1, 300.0);
    check_transfer_end(32'h0, 0, 0);

    load_tables(over);
    plain_transfer_start(over, 2);
    deadline = $realtime + 300000.0;
    while (!scoreboards_empty() && $realtime < deadline) begin
      wait_core_cycles(500);
    end
    if (!scoreboards_empty()) begin
      fail("not every slot of the run of 8,193 rows was sent and written back");
    end

    // Well past the last return tag
    wait_core_cycles(2000);
    launched = '0;
    for (int chunk = 1; chunk < tracker_entries; chunk++) begin
      launched[chunk] = 1'b1;
    end
    check_completion();
    csr_read_word(REG_COMPLETE_LO, low);
    csr_read_word(REG_COMPLETE_HI, high);
    complete = {high, low};
    if (complete != launched) begin
      fail($sformatf("COMPLETE %h after the overflowing run, expected %h (chunk 0 incomplete)", complete, launched));
    end
    expect_register(REG_COMPLETE_COUNT, tracker_entries - 1, 32'hFFFF_FFFF, "COMPLETE_COUNT after the overflowing run");
    expect_register(REG_STATUS, 32'h0000_00F1, 32'hFFFF_FFFF, "STATUS with chunk 0 holding its entry");
    expect_errors(32'h1 << ERR_SLOT_OVERFLOW, "run of 8,193 rows");
    expect_register(REG_SEGMENTS_SENT, sent_before + 8192, 32'hFFFF_FFFF, "SEGMENTS_SENT after the overflowing run");
    expect_register(REG_SEGMENTS_RET, returned_before + 8192, 32'hFFFF_FFFF,
                    "SEGMENTS_RETURNED after the overflowing run");

    csr_write_word(REG_COMMAND, 32'h2);
    expect_register(REG_STATUS, {17'd0, 7'(tracker_entries), 4'hF, 4'h0}, 32'hFFFF_FFFF, "STATUS after the abort");
    clear_errors();
  endtask

  // Random back-pressure, latencies, skew and grant timing
  task automatic run_random();
    transfer_case tc;
    tc = load_case(seed % 2 == 1 ? "random_11" : "random_12");
    u_sink0.ready_permille        = draw(500, 1000);
    u_sink1.ready_permille        = draw(500, 1000);
    u_source0.stall_permille      = draw(0, 300);
    u_source1.stall_permille      = draw(0, 300);
    u_partner.stall_permille      = draw(0, 100);
    u_partner.credit_pause_permille = draw(0, 10);
    u_partner.tx_credit_delay_min = 0;
    u_partner.rx_credit_delay_min = 0;
    u_partner.plane_delay         = '{0, draw(0, 130), 0, draw(0, 130)};
    grant_pair_random             = 1'b1;
    note($sformatf("%s: row_segments %0d, ready %0d %0d, stalls %0d %0d %0d", tc.name, tc.row_segments,
                   u_sink0.ready_permille, u_sink1.ready_permille, u_source0.stall_permille,
                   u_source1.stall_permille, u_partner.stall_permille));
    reset_all();
    enable_all();
    load_tables(tc);
    for (int round = 0; round < 2; round++) begin
      int xfer;
      int split;
      xfer = seed + round;
      configure(tc, xfer);
      arm(tc, xfer);
      if (round == 0) begin
        split = draw(0, tc.run_chunk.size());
        for (int run = 0; run < split; run++) begin
          grant_run(tc, xfer, run);
        end
        start_transfer();
        for (int run = split; run < tc.run_chunk.size(); run++) begin
          wait_link_cycles(draw(0, 60));
          grant_run(tc, xfer, run);
        end
      end else begin
        start_transfer();
        grant_late_peers(tc, xfer, 150);
      end
      wait_done(100.0);
      check_transfer_end(32'h0, 0, 0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Aborts while the packers are busy
  // ---------------------------------------------------------------------------

  // Mirror of the model's begun_segments
  function automatic int begun_segments(longint beats);
    return int'((beats + BEATS - 1) / BEATS);
  endfunction

  longint transfer_base [2];
  longint abort_beats [2];
  int     abort_begun [2];

  function automatic longint stream_beats(int stream);
    return stream == 0 ? u_source0.beats_taken : u_source1.beats_taken;
  endfunction

  function automatic void mark_transfer_base();
    transfer_base[0] = u_source0.beats_taken;
    transfer_base[1] = u_source1.beats_taken;
  endfunction

  // Stream counts in the abort cycle, written by the abort probe
  longint forced_beats [2];

  // Cuts every expectation down to the begun segments of each pair
  function automatic void abort_taken(bit forced = 1'b0);
    int keep;
    for (int stream = 0; stream < 2; stream++) begin
      abort_beats[stream] = (forced ? forced_beats[stream] : stream_beats(stream)) - transfer_base[stream];
      abort_begun[stream] = begun_segments(abort_beats[stream]);
      u_partner.end_transfer(2 * stream, abort_begun[stream]);
      u_partner.end_transfer(2 * stream + 1, abort_begun[stream]);
    end
    u_source0.abort_at(transfer_base[0] + BEATS * abort_begun[0]);
    u_source1.abort_at(transfer_base[1] + BEATS * abort_begun[1]);
    // A segment that a sink is taking has already left its queue
    keep = u_partner.returns_off ? 0 : abort_begun[0] - u_sink0.taken_index - int'(u_sink0.current_known);
    while (u_sink0.queue.size() > (keep > 0 ? keep : 0)) begin
      void'(u_sink0.queue.pop_back());
    end
    keep = u_partner.returns_off ? 0 : abort_begun[1] - u_sink1.taken_index - int'(u_sink1.current_known);
    while (u_sink1.queue.size() > (keep > 0 ? keep : 0)) begin
      void'(u_sink1.queue.pop_back());
    end
    note($sformatf("abort after stream beats %0d and %0d, segments begun %0d and %0d", abort_beats[0],
                   abort_beats[1], abort_begun[0], abort_begun[1]));
  endfunction

  // Requests to the abort probe, which forces the abort in a core cycle that
  // it picks by the target. Hits are counted per pair at the abort cycle.
  localparam int TARGET_IDLE        = 0;
  localparam int TARGET_ONE_BEGUN   = 1;
  localparam int TARGET_TWO_BEGUN   = 2;
  localparam int TARGET_BOUNDARY    = 3;
  localparam int TARGET_HANDOVER    = 4;
  localparam int TARGET_SEGMENT_END = 5;
  localparam int TARGET_FIRST_BEAT  = 6;
  localparam int TARGET_STALL_EVEN  = 7;
  localparam int TARGET_STALL_ODD   = 8;
  localparam int TARGET_LINK_HEADER = 9;
  localparam int TARGET_LINK_DOWN   = 10;
  localparam int TARGET_HEADER      = 11;
  localparam int TARGET_ANY         = 12;
  localparam int TARGETS            = 13;

  localparam int STATES = 20;
  string state_names [STATES] = '{
    "0 descriptors, no segment in progress", "0 descriptors, segment in progress",
    "1 descriptor, no segment in progress", "1 descriptor, segment in progress",
    "2 descriptors, no segment in progress", "2 descriptors, segment in progress",
    "owed 0", "owed 1 to 63", "owed 64", "owed 65 to 127", "owed 128",
    "fabric ahead of the writer", "beat 0 taken in the cycle before",
    "credit stall on the even plane alone", "credit stall on the odd plane alone",
    "header written in the abort cycle", "header on the link before its payload",
    "descriptor handed over in the abort cycle", "segment ending in the abort cycle",
    "link down with a segment in progress"};

  // A packer cannot drop the descriptor of a segment that it is still writing.
  // A header waits in the packer for its segment's first beat, so its first
  // payload flit follows it onto the link within a cycle or two and the forced
  // decode seldom meets the gap. That state is counted but not required.
  bit state_required [STATES] = '{1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1};

  int  state_hits [2][STATES];
  bit  abort_requested = 1'b0;
  int  abort_target;
  int  abort_pair;
  bit  abort_served    = 1'b0;

  task automatic forced_abort(int target, int pair, int limit_cycles);
    abort_target    = target;
    abort_pair      = pair;
    abort_served    = 1'b0;
    abort_requested = 1'b1;
    for (int cycle = 0; cycle < limit_cycles && !abort_served; cycle++) begin
      @(negedge core_clk);
    end
    if (!abort_served) begin
      abort_target = TARGET_ANY;
      for (int cycle = 0; cycle < 200 && !abort_served; cycle++) begin
        @(negedge core_clk);
      end
    end
    abort_requested = 1'b0;
    if (!abort_served) begin
      fail("no abort probe forced the abort; the forced runs need the bench top egx_abort_tb");
      finish_bench();
    end
    abort_taken(1'b1);
  endtask

  function automatic void check_state_hits();
    for (int pair = 0; pair < 2; pair++) begin
      for (int state = 0; state < STATES; state++) begin
        note($sformatf("pair %0d: %0d aborts with %s", pair, state_hits[pair][state], state_names[state]));
        if (state_required[state] && state_hits[pair][state] == 0) begin
          fail($sformatf("no abort on pair %0d with %s", pair, state_names[state]));
        end
      end
    end
  endfunction

  // STATUS after an abort: busy and done 0, draining as expected
  task automatic expect_abort_status(int draining, string what);
    logic [31:0] status;
    csr_read_word(REG_STATUS, status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("%s: STATUS %h, busy or done set after the abort", what, status));
    end
    if (draining >= 0 && status[3] != draining[0]) begin
      fail($sformatf("%s: STATUS.draining %0d, expected %0d", what, status[3], draining));
    end
  endtask

  task automatic wait_drained(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      csr_read_word(REG_STATUS, status);
      if (!status[3]) begin
        break;
      end
    end
    if (status[3] || status[1:0] != 2'b00) begin
      fail($sformatf("%s: STATUS %h, still draining or busy", what, status));
    end
    for (int stream = 0; stream < 2; stream++) begin
      if (stream_beats(stream) != transfer_base[stream] + BEATS * abort_begun[stream]) begin
        fail($sformatf("%s: stream %0d took %0d beats of the aborted transfer, its begun segments hold %0d",
                       what, stream, stream_beats(stream) - transfer_base[stream], BEATS * abort_begun[stream]));
      end
    end
  endtask

  // Returns of the aborted transfer land while XFER is unchanged. Segments
  // that the partner keeps while its returns are off never come back, so
  // they are carried until the next core reset.
  task automatic wait_returns_home(string what, bit lossy = 1'b0);
    logic [31:0] sent;
    logic [31:0] returned;
    csr_read_word(REG_SEGMENTS_SENT, sent);
    for (int poll = 0; poll < 200; poll++) begin
      csr_read_word(REG_SEGMENTS_RET, returned);
      if (u_partner.returns_off || lossy || returned + 32'(withheld_segments) == sent) begin
        break;
      end
    end
    if (u_partner.returns_off || lossy) begin
      wait_link_quiet(100, 20000);
      csr_read_word(REG_SEGMENTS_RET, returned);
      withheld_segments = int'(sent - returned);
    end else if (returned + 32'(withheld_segments) != sent) begin
      fail($sformatf("%s: SEGMENTS_RETURNED %0d never reached SEGMENTS_SENT %0d", what, returned, sent));
    end
    wait_link_quiet(100, 20000);
    if (u_sink0.queue.size() != 0 || u_sink1.queue.size() != 0) begin
      fail($sformatf("%s: %0d and %0d begun segments never written back", what, u_sink0.queue.size(),
                     u_sink1.queue.size()));
    end
    for (int plane = 0; plane < 4; plane++) begin
      if (u_partner.expect_queue[plane].size() != 0) begin
        fail($sformatf("%s: plane %0d, %0d begun segments never sent", what, plane,
                       u_partner.expect_queue[plane].size()));
      end
    end
  endtask

  // Everything that the abort leaves, then the tables are reloaded
  task automatic finish_abort(int link_lost, string what);
    logic [31:0] value;
    wait_drained(what);
    csr_read_word(REG_SEGMENTS_SENT, value);
    // A link reset drops the segment that each pair was writing, which the
    // bench cannot see from outside, so up to link_lost segments may be missing
    if (value - sent_before > 32'(abort_begun[0] + abort_begun[1])
        || value - sent_before + 32'(link_lost) < 32'(abort_begun[0] + abort_begun[1])) begin
      fail($sformatf("%s: SEGMENTS_SENT grew by %0d, %0d segments had begun, of which up to %0d may be lost",
                     what, value - sent_before, abort_begun[0] + abort_begun[1], link_lost));
    end
    if (link_lost != 0) begin
      u_partner.clear_expectations();
      u_sink0.flush();
      u_sink1.flush();
    end
    wait_returns_home(what, link_lost != 0);
    csr_read_word(REG_ERROR, value);
    if (value[ERR_FAB_FRAMING] || (value & ~(link_lost != 0 ? 32'h108 : 32'h0)) != '0) begin
      fail($sformatf("%s: ERROR %h after the abort", what, value));
    end
    if (value != '0) begin
      clear_errors();
    end
    load_tables(active_case);
    u_partner.forget_grant_order();
  endtask

  // Next transfer with the read sources held until well after the start
  task automatic late_source_start(transfer_case tc, int xfer, int first_chunk, int last_chunk);
    configure(tc, xfer);
    arm(tc, xfer);
    mark_transfer_base();
    u_source0.hold = 1'b1;
    u_source1.hold = 1'b1;
    grant_chunks(tc, xfer, first_chunk, last_chunk);
    u_source0.start_seen();
    u_source1.start_seen();
    start_transfer();
  endtask

  task automatic release_sources(int delay_cycles);
    wait_core_cycles(delay_cycles);
    u_source0.hold = 1'b0;
    u_source1.hold = 1'b0;
  endtask

  task automatic wait_stream_beats(int stream, longint beats);
    for (int cycle = 0; cycle < 20000 && stream_beats(stream) - transfer_base[stream] < beats; cycle++) begin
      @(negedge core_clk);
    end
  endtask

  // Aborts forced at the core side of the register block, one target a round
  task automatic run_abort_cycle();
    transfer_case tc;
    int           xfer;
    int           rounds;
    tc = load_case("abort");
    u_partner.return_latency = 30;
    reset_all();
    enable_all();
    load_tables(tc);
    active_case = tc;
    xfer   = seed;
    rounds = 2 * TARGETS - 2;
    for (int round = 0; round < rounds; round++) begin
      int  target;
      int  pair;
      int  link_lost;
      bit  grant_rest;
      int  stop [2];
      target    = round % (TARGETS - 1);
      pair      = (round / (TARGETS - 1) + round) % 2;
      link_lost = 0;
      u_partner.returns_off = (round % 3 == 2);
      u_source0.offer_past_end = draw(0, 1);
      u_source1.offer_past_end = draw(0, 1);
      u_source0.stall_permille = target == TARGET_SEGMENT_END ? 0 : draw(0, 1) * 200;
      u_source1.stall_permille = target == TARGET_SEGMENT_END ? 0 : draw(0, 1) * 200;
      stop = '{-1, -1};
      grant_rest = 1'b1;
      case (target)
        TARGET_IDLE, TARGET_HANDOVER: grant_rest = 1'b0;
        TARGET_ONE_BEGUN: begin
          stop[pair] = BEATS * 3 + draw(1, 62);
          grant_rest = 1'b0;
        end
        TARGET_TWO_BEGUN: stop[pair] = BEATS + draw(1, 62);
        TARGET_BOUNDARY:  stop[pair] = BEATS * draw(1, 2);
        TARGET_LINK_DOWN: stop[pair] = BEATS + draw(5, 40);
        TARGET_LINK_HEADER: stop[pair] = BEATS * 2;
        default: ;
      endcase
      note($sformatf("round %0d: target %0d on pair %0d, transfer %0d", round, target, pair, xfer));
      late_source_start(tc, xfer, 0, grant_rest ? 63 : 0);
      for (int stream = 0; stream < 2; stream++) begin
        if (stop[stream] >= 0) begin
          if (stream == 0) begin
            u_source0.stop_beat = transfer_base[0] + stop[0];
          end else begin
            u_source1.stop_beat = transfer_base[1] + stop[1];
          end
        end
      end
      release_sources(round == 0 ? 20 : draw(300, 900));

      case (target)
        TARGET_IDLE: begin
          wait_stream_beats(pair, BEATS * 4);
          wait_core_cycles(200);
        end
        TARGET_HANDOVER: begin
          wait_stream_beats(pair, BEATS * 4);
          wait_core_cycles(200);
          grant_chunks(tc, xfer, 1, 63);
        end
        TARGET_STALL_EVEN, TARGET_STALL_ODD, TARGET_LINK_HEADER: begin
          wait_stream_beats(pair, BEATS * draw(1, 2) + draw(0, 30));
          u_partner.credits_held[2 * pair + (target == TARGET_STALL_ODD)] = 1'b1;
        end
        TARGET_LINK_DOWN: begin
          wait_stream_beats(pair, stop[pair]);
          wait_core_cycles(20);
          #(0.05 * draw(1, 9));
          rst_link_n = 1'b0;
          u_sink0.lossy = 1'b1;
          u_sink1.lossy = 1'b1;
        end
        default: wait_stream_beats(pair, draw(1, 40));
      endcase
      forced_abort(target, pair, 6000);

      // The begun segment waits in the fabric, so the block is still draining
      if (stop[pair] >= 0 && stop[pair] % BEATS != 0 && target != TARGET_LINK_DOWN) begin
        expect_abort_status(1, $sformatf("round %0d, begun segment held in the fabric", round));
      end
      for (int plane = 0; plane < 4; plane++) begin
        u_partner.credits_held[plane] = 1'b0;
      end
      if (target == TARGET_LINK_DOWN) begin
        wait_link_cycles(draw(20, 60));
        rst_link_n = 1'b1;
        link_lost = 2;
      end
      u_source0.stop_beat = -1;
      u_source1.stop_beat = -1;
      finish_abort(link_lost, $sformatf("round %0d", round));
      if (target == TARGET_IDLE) begin
        expect_abort_status(0, $sformatf("round %0d, nothing in flight", round));
      end
      xfer = (xfer + 1) % 64;
    end

    // Last transfer runs to its end
    u_partner.returns_off    = 1'b0;
    u_source0.stall_permille = 0;
    u_source1.stall_permille = 0;
    late_source_start(tc, xfer, 0, 63);
    release_sources(2000);
    wait_done(60.0);
    check_transfer_end(32'h0, 0, 0);
    check_state_hits();
  endtask

  // Aborts through the register port with each stream held at a chosen beat
  task automatic abort_held(transfer_case tc, int xfer, int stop0, int stop1, string what);
    int draining;
    late_source_start(tc, xfer, 0, 63);
    u_source0.stop_beat = transfer_base[0] + stop0;
    u_source1.stop_beat = transfer_base[1] + stop1;
    release_sources(draw(200, 600));
    wait_stream_beats(0, stop0);
    wait_stream_beats(1, stop1);
    wait_core_cycles(100);

    // draining stays low while the transfer runs, although the packers are busy
    expect_register(REG_STATUS, 32'h1, 32'h0000_000B, {what, ", busy before the abort"});
    csr_write_word(REG_COMMAND, 32'h2);
    abort_taken();
    draining = (stop0 % BEATS != 0 || stop1 % BEATS != 0) ? 1 : 0;
    expect_abort_status(draining, {what, ", streams held"});
    wait_core_cycles(draw(50, 400));
    u_source0.stop_beat = -1;
    u_source1.stop_beat = -1;
    finish_abort(0, what);
    expect_abort_status(0, {what, ", drained"});
  endtask

  // Abort through the register port while both streams run freely. The abort
  // acts at some cycle of the access, so the begun segments are read after it.
  task automatic abort_running(transfer_case tc, int xfer, string what);
    late_source_start(tc, xfer, 0, 63);
    release_sources(draw(200, 600));
    wait_stream_beats(0, draw(70, 300));
    csr_write_word(REG_COMMAND, 32'h2);
    u_source0.hold = 1'b1;
    u_source1.hold = 1'b1;
    wait_core_cycles(4);
    abort_taken();
    u_source0.hold = 1'b0;
    u_source1.hold = 1'b0;
    finish_abort(0, what);
  endtask

  task automatic run_abort_busy();
    transfer_case tc;
    tc = load_case("abort");

    // Held streams alone decide where each abort falls
    u_sink0.ready_permille          = 1000;
    u_sink1.ready_permille          = 1000;
    u_source0.stall_permille        = 0;
    u_source1.stall_permille        = 0;
    u_partner.stall_permille        = 0;
    u_partner.credit_pause_permille = 0;
    u_partner.tx_credit_delay_min   = 15;
    u_partner.rx_credit_delay_min   = 15;
    u_partner.return_latency        = 30;
    reset_all();
    enable_all();
    load_tables(tc);
    active_case = tc;
    abort_held(tc, 20, BEATS + 17, BEATS * 2, "abort with stream 0 inside a segment");
    abort_held(tc, 21, BEATS * 3, BEATS * 2 + 40, "abort with stream 1 inside a segment");
    u_partner.returns_off = 1'b1;
    abort_held(tc, 22, BEATS * 2 + 63, BEATS + 1, "abort with both streams inside a segment");
    u_partner.returns_off = 1'b0;
    abort_held(tc, 23, BEATS * 2, BEATS * 3, "abort with both streams at a boundary");
    abort_running(tc, 24, "abort while both streams run");
    late_source_start(tc, 25, 0, 63);
    release_sources(3000);
    wait_done(60.0);
    check_transfer_end(32'h0, 0, 0);
  endtask

  // Names of +test, separated by commas
  function automatic void split_names(string text, ref string names [$]);
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (index > first) begin
          names.push_back(text.substr(first, index - 1));
        end
        first = index + 1;
      end
    end
  endfunction

  // Tests named together run in turn in one simulation, each from its own
  // reset of all three domains. A test after the first keeps the model
  // settings that the one before it left, so only tests that leave them at
  // their defaults go first.
  initial begin : main
    string test_list;
    string names [$];
    test_list = test_name;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    split_names(test_list, names);
    test_name = test_list;
    $timeformat(-9, 3, " ns", 12);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    u_partner.random_state = random_state ^ 32'h1111_1111;
    u_source0.random_state = random_state ^ 32'h2222_2222;
    u_source1.random_state = random_state ^ 32'h3333_3333;
    u_sink0.random_state   = random_state ^ 32'h4444_4444;
    u_sink1.random_state   = random_state ^ 32'h5555_5555;
    note($sformatf("seed %0d, core clock period %0.6f ns", seed, core_period_ns));

    foreach (names[position]) begin
      test_name = names[position];
      if (position > 0) begin
        u_partner.forget_grant_order();
        u_partner.clear_grants();
        note($sformatf("after %s, %0d errors so far", names[position - 1], total_errors()));
      end
      run_test();
    end
    finish_bench();
  end

  task automatic run_test();
    case (test_name)
      "workload":              run_workload();
      "reset_core":            run_reset_core();
      "reset_link":            run_reset_link();
      "reset_reg":             run_reset_reg();
      "hold_fabric":           begin
                                 run_hold_fabric();
                                 run_abort_busy();
                               end
      "grant_order":           run_grant_order();
      "pair_mismatch":         run_pair_mismatch();
      "late_enable":           run_late_enable();
      "back_to_back":          run_back_to_back();
      "long_run":              run_long_run();
      "random":                run_random();
      "abort_cycle":           run_abort_cycle();
      "early_grant_empty_run": run_early_grant_empty_run();
      "chunk_over_slots":      run_chunk_over_slots();
      "csr_read_core_reset":   run_csr_read_core_reset();
      default:                 fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
