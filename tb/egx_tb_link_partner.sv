// -----------------------------------------------------------------------------
// egx_tb_link_partner.sv: link partner and peers on four planes
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module egx_tb_link_partner
  import egx_tb_pkg::*;
(
  input  logic              link_clk,
  input  logic              rst_link_n,
  input  logic [3:0][255:0] tx_data,
  input  logic [3:0]        tx_valid,
  output logic [3:0]        tx_credit,
  output logic [3:0][255:0] rx_data,
  output logic [3:0]        rx_valid,
  input  logic [3:0]        rx_credit
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  int          tx_credit_delay_min   = 15;
  int          tx_credit_delay_max   = 15;
  int          rx_credit_delay_min   = 15;
  int          rx_credit_delay_max   = 15;
  int          stall_permille        = 0;
  int          credit_pause_permille = 0;
  int          plane_delay [4]       = '{0, 0, 0, 0};
  int          return_latency        = 4;
  int          return_backlog        = 0;
  logic [31:0] random_state          = 32'h1234_5678;

  logic [5:0]  poison_xfer           = POISON_XFER;
  logic [5:0]  poison_chunk          = 6'd0;
  logic [5:0]  poison_peer           = 6'd0;

  // Set by the bench around a core reset
  logic        core_down             = 1'b0;
  longint      core_down_cycle       = -1000;

  // Set in test mode, when the link ports carry no protocol
  bit          frozen                = 1'b0;

  // Credits kept back on chosen planes, and returns left out
  bit          credits_held [4]      = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          returns_off           = 1'b0;

  // Transfer whose launches are checked against the grants sent
  int          armed_xfer            = -1;
  logic [63:0] need_mask [64];

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  longint      cycle;
  int          errors;

  header_t     expect_queue [4][$];
  header_t     unbegun_queue [4][$];
  int          headers_taken [4];
  bit          lossy [4];
  message_t    message_queue [4][$];

  int          block_credits [4];
  logic [2:0]  credit_history [4];
  longint      credit_pause_end [4];
  longint      credit_due [4][$];
  longint      last_credit_due [4];

  int          rx_credits [4];
  longint      rx_credit_due [4][$];
  longint      last_rx_credit_due [4];
  int          rx_position [4];

  int          tx_position [4];
  header_t     tx_head [4];
  bit          tx_matched [4];
  bit          tx_padded [4];
  bit          tx_pad_allowed [4];

  logic [1:0]  halves_seen [logic [24:0]];
  logic [63:0] grant_mask [64][64];

  bit          gate_open [2];
  int          returns_waiting [2];
  longint      last_half_cycle [2];

  longint      tx_segments [4];
  longint      returns_sent;

  // Last run granted by each peer, for rule L5
  bit          peer_granted [64];
  logic [5:0]  peer_last_xfer [64];
  logic [5:0]  peer_last_chunk [64];

  bit          four_plane_grant;
  realtime     four_plane_grant_time;
  logic [5:0]  four_plane_grant_chunk;

  // Order swap of the odd half of two returns on one pair
  int          swap_after [2]        = '{-1, -1};
  int          returns_made [2]      = '{0, 0};
  bit          swap_holding [2]      = '{1'b0, 1'b0};
  header_t     swap_held [2];

  // ---------------------------------------------------------------------------
  // Bench interface
  // ---------------------------------------------------------------------------

  function automatic void report(string text);
    errors++;
    $display("%t ERROR link partner: %s", $realtime, text);
  endfunction

  function automatic string header_text(header_t head);
    return $sformatf("type %0d xfer %0d chunk %0d peer %0d slot %0d seg %0d half %0d",
                     head.kind, head.xfer, head.chunk, head.peer, head.slot, head.seg, head.half);
  endfunction

  function automatic void push_message(int plane, header_t head, bit payload, int extra_delay);
    message_t message;
    message.head          = head;
    message.payload       = payload;
    message.release_cycle = cycle + plane_delay[plane] + extra_delay;
    message_queue[plane].push_back(message);
  endfunction

  // Rule L5: a peer grants in (transfer, chunk) order. Transfer numbers wrap, so
  // a step of up to half the number space counts as forward. Faults injected on
  // purpose pass follows_rules 0.
  function automatic void send_grant(int pair, logic [5:0] xfer, logic [5:0] chunk, logic [5:0] peer,
                                     bit follows_rules = 1'b1);
    header_t    head;
    logic [5:0] step;
    if (follows_rules) begin
      step = xfer - peer_last_xfer[peer];
      if (peer_granted[peer] && (step >= 6'd32 || (step == 6'd0 && chunk < peer_last_chunk[peer]))) begin
        report($sformatf("peer %0d grants transfer %0d chunk %0d after transfer %0d chunk %0d, against rule L5",
                         peer, xfer, chunk, peer_last_xfer[peer], peer_last_chunk[peer]));
      end
      peer_granted[peer]    = 1'b1;
      peer_last_xfer[peer]  = xfer;
      peer_last_chunk[peer] = chunk;
    end
    head = make_header(TYPE_GRANT, xfer, chunk, peer, 13'd0, 3'd0, 1'b0);
    push_message(2 * pair, head, 1'b0, 0);
    push_message(2 * pair + 1, head, 1'b0, 0);
  endfunction

  // Peers reserve afresh once software has cleared the tables
  function automatic void forget_grant_order();
    for (int peer = 0; peer < chunk_count; peer++) begin
      peer_granted[peer] = 1'b0;
    end
  endfunction

  function automatic void expect_header(int plane, header_t head);
    expect_queue[plane].push_back(head);
  endfunction

  function automatic void clear_expectations();
    for (int plane = 0; plane < 4; plane++) begin
      expect_queue[plane].delete();
      unbegun_queue[plane].delete();
      headers_taken[plane] = 0;
      lossy[plane] = 1'b0;
    end
  endfunction

  // After an abort only the begun segments of the pair come, so the rest of
  // the expected headers move aside and are reported if they are ever sent
  function automatic void end_transfer(int plane, int begun);
    int left;
    left = begun - headers_taken[plane];
    if (left < 0) begin
      report($sformatf("plane %0d sent %0d headers of the aborted transfer, but only %0d segments had begun",
                       plane, headers_taken[plane], begun));
      left = 0;
    end
    while (expect_queue[plane].size() > left) begin
      unbegun_queue[plane].push_front(expect_queue[plane].pop_back());
    end
  endfunction

  function automatic void clear_grants();
    for (int xfer = 0; xfer < chunk_count; xfer++) begin
      for (int chunk = 0; chunk < chunk_count; chunk++) begin
        grant_mask[xfer][chunk] = '0;
      end
    end
  endfunction

  function automatic void close_gates();
    gate_open[0]       = (return_backlog == 0);
    gate_open[1]       = (return_backlog == 0);
    returns_waiting[0] = 0;
    returns_waiting[1] = 0;
  endfunction

  function automatic bit idle();
    for (int plane = 0; plane < 4; plane++) begin
      if (message_queue[plane].size() != 0 || rx_position[plane] != 0 || tx_position[plane] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit credits_home();
    for (int plane = 0; plane < 4; plane++) begin
      if (rx_credits[plane] != RX_CREDITS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int draw(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random(random_state) % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Reset of the partner's own link state
  // ---------------------------------------------------------------------------

  function automatic void reset_link_state();
    for (int plane = 0; plane < 4; plane++) begin
      message_queue[plane].delete();
      credit_due[plane].delete();
      rx_credit_due[plane].delete();
      block_credits[plane]      = TX_CREDITS;
      credit_pause_end[plane]   = 0;
      credit_history[plane]     = '0;
      last_credit_due[plane]    = 0;
      rx_credits[plane]         = RX_CREDITS;
      last_rx_credit_due[plane] = 0;
      rx_position[plane]        = 0;
      tx_position[plane]        = 0;
      if (expect_queue[plane].size() != 0) begin
        lossy[plane] = 1'b1;
      end
    end
    halves_seen.delete();
    returns_waiting[0] = 0;
    returns_waiting[1] = 0;
  endfunction

  initial begin
    cycle  = 0;
    errors = 0;
    for (int plane = 0; plane < 4; plane++) begin
      tx_segments[plane] = 0;
      lossy[plane]       = 1'b0;
    end
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      need_mask[chunk] = '0;
    end
    clear_grants();
    forget_grant_order();
    reset_link_state();
    close_gates();
    four_plane_grant = 1'b0;
    returns_sent     = 0;
  end

  // ---------------------------------------------------------------------------
  // Transmit planes: credit return, framing, header and payload checks
  // ---------------------------------------------------------------------------

  function automatic void take_header(int plane, logic [255:0] flit);
    header_t head;
    bit      found;
    head = flit_header(flit);
    tx_head[plane]        = head;
    tx_position[plane]    = 1;
    tx_padded[plane]      = 1'b0;
    tx_pad_allowed[plane] = core_down || (cycle - core_down_cycle < 8);
    tx_matched[plane]     = 1'b0;
    tx_segments[plane]++;

    if (flit[255:39] != '0) begin
      report($sformatf("plane %0d header has nonzero bits 255:39", plane));
    end
    if (head.kind != TYPE_DATA || head.half != plane[0]) begin
      report($sformatf("plane %0d bad header: %s", plane, header_text(head)));
      return;
    end
    if (core_down && cycle - core_down_cycle >= 8) begin
      report($sformatf("plane %0d sent a header while the core side is in reset: %s", plane, header_text(head)));
    end

    found = 1'b0;
    if (expect_queue[plane].size() != 0 && expect_queue[plane][0] == head) begin
      void'(expect_queue[plane].pop_front());
      found = 1'b1;
    end else if (lossy[plane]) begin
      for (int index = 1; index < expect_queue[plane].size(); index++) begin
        if (expect_queue[plane][index] == head) begin
          for (int drop = 0; drop <= index; drop++) begin
            void'(expect_queue[plane].pop_front());
          end
          found = 1'b1;
          break;
        end
      end
    end
    if (found) begin
      headers_taken[plane]++;
    end else if (unbegun_queue[plane].size() != 0 && unbegun_queue[plane][0] == head) begin
      void'(unbegun_queue[plane].pop_front());
      report($sformatf("plane %0d sent the header of a segment that had not begun at the abort: %s", plane,
                       header_text(head)));
    end else begin
      if (expect_queue[plane].size() != 0) begin
        report($sformatf("plane %0d header %s, expected %s", plane, header_text(head),
                         header_text(expect_queue[plane][0])));
      end else begin
        report($sformatf("plane %0d unexpected header %s", plane, header_text(head)));
      end
    end
    tx_matched[plane] = found;

    if (int'(head.xfer) == armed_xfer && (need_mask[head.chunk] & ~grant_mask[head.xfer][head.chunk]) != '0) begin
      report($sformatf("plane %0d chunk %0d launched before peers %h granted", plane, head.chunk,
                       need_mask[head.chunk] & ~grant_mask[head.xfer][head.chunk]));
    end
  endfunction

  function automatic void take_payload(int plane, logic [255:0] flit);
    header_t      head;
    logic [511:0] beat;
    logic [255:0] expected;
    head     = tx_head[plane];
    beat     = tx_beat(head.xfer, head.slot, head.seg, 6'(tx_position[plane] - 1));
    expected = plane[0] ? beat[511:256] : beat[255:0];
    if (core_down) begin
      tx_pad_allowed[plane] = 1'b1;
    end
    if (tx_padded[plane] || flit != expected) begin
      if (tx_pad_allowed[plane] && flit == '0) begin
        tx_padded[plane] = 1'b1;
      end else if (tx_matched[plane]) begin
        report($sformatf("plane %0d payload flit %0d of slot %0d seg %0d: got %h expected %h", plane,
                         tx_position[plane] - 1, head.slot, head.seg, flit[63:0], expected[63:0]));
        tx_matched[plane] = 1'b0;
      end
    end
    tx_position[plane]++;
    if (tx_position[plane] == BEATS + 1) begin
      tx_position[plane] = 0;
      if (tx_matched[plane] && !tx_padded[plane]) begin
        take_half(plane, head);
      end
    end
  endfunction

  // Both halves in: the peer returns the segment on the pair that carried it
  function automatic void take_half(int plane, header_t head);
    logic [24:0] key;
    int          pair;
    header_t     back;
    pair = plane / 2;
    key  = {pair[0], head.xfer, head.slot, head.seg};
    last_half_cycle[pair] = cycle;
    if (!halves_seen.exists(key)) begin
      halves_seen[key] = 2'b00;
    end
    halves_seen[key][plane[0]] = 1'b1;
    if (halves_seen[key] == 2'b11 && returns_off) begin
      halves_seen.delete(key);
    end else if (halves_seen[key] == 2'b11) begin
      halves_seen.delete(key);
      back      = head;
      back.kind = TYPE_RETURN;
      back.half = 1'b0;
      push_message(2 * pair, back, 1'b1, return_latency);
      back.half = 1'b1;
      returns_made[pair]++;
      if (returns_made[pair] == swap_after[pair]) begin
        swap_holding[pair] = 1'b1;
        swap_held[pair]    = back;
      end else begin
        push_message(2 * pair + 1, back, 1'b1, return_latency);
        if (swap_holding[pair]) begin
          swap_holding[pair] = 1'b0;
          push_message(2 * pair + 1, swap_held[pair], 1'b1, return_latency);
        end
      end
      returns_waiting[pair]++;
      if (returns_waiting[pair] >= return_backlog) begin
        gate_open[pair] = 1'b1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Receive planes: credits, message sending
  // ---------------------------------------------------------------------------

  function automatic bit may_start(int plane);
    message_t message;
    if (message_queue[plane].size() == 0) begin
      return 1'b0;
    end
    message = message_queue[plane][0];
    if (message.release_cycle > cycle) begin
      return 1'b0;
    end
    if (message.head.kind == TYPE_RETURN && !gate_open[plane / 2]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [255:0] message_flit(int plane);
    message_t message;
    message = message_queue[plane][0];
    if (rx_position[plane] == 0) begin
      return header_flit(message.head);
    end
    return return_flit(message.head.xfer, message.head.slot, message.head.seg, 6'(rx_position[plane] - 1),
                       message.head.half, poison_xfer, poison_chunk, poison_peer);
  endfunction

  // ---------------------------------------------------------------------------
  // Link cycle
  // ---------------------------------------------------------------------------

  logic [3:0]        tx_credit_next;
  logic [3:0]        rx_valid_next;
  logic [3:0][255:0] rx_data_next;

  always @(posedge link_clk) begin : link_cycle
    int         grant_planes;
    logic [5:0] grant_chunk;
    logic [5:0] grant_xfer;
    bit         grant_same;
    longint     due;

    cycle++;
    if (frozen) begin
      tx_credit <= '0;
      rx_valid  <= '0;
      rx_data   <= '0;
    end else if (!rst_link_n) begin
      reset_link_state();
      tx_credit <= '0;
      rx_valid  <= '0;
      rx_data   <= '0;
    end else begin
      grant_planes = 0;
      grant_same   = 1'b1;
      grant_chunk  = '0;
      grant_xfer   = '0;
      for (int plane = 0; plane < 4; plane++) begin

        // Credits back to the transmitter; a partner whose own buffers fill holds them back
        tx_credit_next[plane] = 1'b0;
        if (credit_pause_permille > 0 && cycle >= credit_pause_end[plane] && draw(0, 999) < credit_pause_permille) begin
          credit_pause_end[plane] = cycle + draw(40, 160);
        end
        if (credit_due[plane].size() != 0 && credit_due[plane][0] <= cycle && cycle >= credit_pause_end[plane]
            && !credits_held[plane]) begin
          void'(credit_due[plane].pop_front());
          tx_credit_next[plane] = 1'b1;
        end
        block_credits[plane] += int'(credit_history[plane][2]);
        credit_history[plane] = {credit_history[plane][1:0], tx_credit_next[plane]};

        // Transmitted flit
        if (tx_valid[plane]) begin
          if (block_credits[plane] <= 0) begin
            report($sformatf("plane %0d sent a flit without a credit", plane));
          end else begin
            block_credits[plane]--;
          end
          due = cycle + draw(tx_credit_delay_min, tx_credit_delay_max);
          if (due <= last_credit_due[plane]) begin
            due = last_credit_due[plane] + 1;
          end
          last_credit_due[plane] = due;
          credit_due[plane].push_back(due);
          if (tx_position[plane] == 0) begin
            take_header(plane, tx_data[plane]);
          end else begin
            take_payload(plane, tx_data[plane]);
          end
        end else if (core_down && tx_position[plane] != 0) begin
          tx_pad_allowed[plane] = 1'b1;
        end

        // Credits from the receiver
        if (rx_credit[plane]) begin
          due = cycle + draw(rx_credit_delay_min, rx_credit_delay_max);
          if (due <= last_rx_credit_due[plane]) begin
            due = last_rx_credit_due[plane] + 1;
          end
          last_rx_credit_due[plane] = due;
          rx_credit_due[plane].push_back(due);
        end
        while (rx_credit_due[plane].size() != 0 && rx_credit_due[plane][0] <= cycle) begin
          void'(rx_credit_due[plane].pop_front());
          rx_credits[plane]++;
        end
        if (rx_credits[plane] + rx_credit_due[plane].size() > RX_CREDITS) begin
          report($sformatf("plane %0d returned more receive credits than flits sent", plane));
          rx_credits[plane] = RX_CREDITS - rx_credit_due[plane].size();
        end

        // Flit to the receiver
        rx_valid_next[plane] = 1'b0;
        rx_data_next[plane]  = '0;
        if (rx_credits[plane] > 0 && (rx_position[plane] != 0 || may_start(plane))
            && !(stall_permille > 0 && draw(0, 999) < stall_permille)) begin
          message_t message;
          message = message_queue[plane][0];
          rx_valid_next[plane] = 1'b1;
          rx_data_next[plane]  = message_flit(plane);
          rx_credits[plane]--;
          if (rx_position[plane] == 0 && message.head.kind == TYPE_GRANT) begin
            grant_mask[message.head.xfer][message.head.chunk][message.head.peer] = 1'b1;
            if (grant_planes != 0 && (message.head.chunk != grant_chunk || message.head.xfer != grant_xfer)) begin
              grant_same = 1'b0;
            end
            grant_chunk = message.head.chunk;
            grant_xfer  = message.head.xfer;
            grant_planes++;
          end
          rx_position[plane]++;
          if (rx_position[plane] == (message.payload ? BEATS + 1 : 1)) begin
            rx_position[plane] = 0;
            void'(message_queue[plane].pop_front());
            if (message.head.kind == TYPE_RETURN && plane[0]) begin
              returns_sent++;
              returns_waiting[plane / 2]--;
            end
          end
        end
      end

      if (grant_planes == 4 && grant_same) begin
        four_plane_grant       = 1'b1;
        four_plane_grant_time  = $realtime;
        four_plane_grant_chunk = grant_chunk;
      end

      // Returns held for a backlog go out once the transmit side has paused
      for (int pair = 0; pair < 2; pair++) begin
        if (!gate_open[pair] && returns_waiting[pair] > 0 && cycle - last_half_cycle[pair] > 300) begin
          gate_open[pair] = 1'b1;
        end
      end

      tx_credit <= tx_credit_next;
      rx_valid  <= rx_valid_next;
      rx_data   <= rx_data_next;
    end
  end

endmodule
