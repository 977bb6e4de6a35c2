// -----------------------------------------------------------------------------
// egx_tb_fabric_sink.sv: fabric write stream with checks and back-pressure
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module egx_tb_fabric_sink
  import egx_tb_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic [511:0] data,
  input  logic         valid,
  input  logic         last,
  input  logic [12:0]  row,
  input  logic [2:0]   seg,
  input  logic [5:0]   beat,
  output logic         ready
);

  // Settings
  int          ready_permille = 1000;
  bit          frozen         = 1'b0;
  int          hold_index     = -1;
  int          hold_beat      = BEATS - 1;
  int          hold_cycles    = 0;
  logic [31:0] random_state   = 32'hFEED_5EED;

  // State
  segment_t    queue [$];
  bit          lossy;
  int          errors;
  int          reset_edges;
  // From an arbitrary power-up state the clock controller and the
  // synchronous resets take a few edges to act, so the first reset is judged
  // after its eighth edge; the interface asks for at least eight
  bit          released = 1'b0;
  int          taken_index;
  int          position;
  segment_t    current;
  bit          current_known;
  int          hold_left;
  bit          holding;
  bit          hold_done;
  longint      segments_taken;
  int          skipped;
  int          chunk_segments_taken [64];

  // Beat offered but not taken, which must stay as it is
  bit          pending;
  logic [511:0] pending_data;
  logic [12:0] pending_row;
  logic [2:0]  pending_seg;
  logic [5:0]  pending_beat;
  logic        pending_last;

  function automatic void report(string text);
    errors++;
    $display("%t ERROR fabric write stream %0d: %s", $realtime, STREAM, text);
  endfunction

  function automatic void arm();
    taken_index = 0;
    skipped     = 0;
    hold_done   = 1'b0;
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      chunk_segments_taken[chunk] = 0;
    end
  endfunction

  function automatic void flush();
    queue.delete();
    lossy         = 1'b0;
    position      = 0;
    current_known = 1'b0;
  endfunction

  initial begin
    ready          = 1'b0;
    errors         = 0;
    reset_edges    = 0;
    position       = 0;
    hold_left      = 0;
    holding        = 1'b0;
    segments_taken = 0;
    pending        = 1'b0;
    flush();
    arm();
  end

  // Finds the segment that a first beat belongs to
  function automatic void start_segment();
    bit found;
    found = 1'b0;
    if (queue.size() != 0 && queue[0].row == row && queue[0].seg == seg) begin
      found = 1'b1;
    end else if (lossy) begin
      for (int index = 1; index < queue.size(); index++) begin
        if (queue[index].row == row && queue[index].seg == seg) begin
          for (int drop = 0; drop < index; drop++) begin
            void'(queue.pop_front());
            taken_index++;
            skipped++;
          end
          found = 1'b1;
          break;
        end
      end
    end
    if (found) begin
      current       = queue.pop_front();
      current_known = 1'b1;
    end else begin
      current_known = 1'b0;
      if (queue.size() != 0) begin
        report($sformatf("segment row %0d seg %0d, expected row %0d seg %0d (slot %0d)", row, seg,
                         queue[0].row, queue[0].seg, queue[0].slot));
      end else begin
        report($sformatf("unexpected segment row %0d seg %0d", row, seg));
      end
    end
  endfunction

  function automatic void take_beat();
    logic [511:0] expected;
    if (beat != 6'(position)) begin
      report($sformatf("beat field %0d, expected %0d", beat, position));
    end
    if (last != (position == BEATS - 1)) begin
      report($sformatf("last %0d on beat %0d", last, position));
    end
    if (position == 0) begin
      start_segment();
    end else if (current_known && (row != current.row || seg != current.seg)) begin
      report($sformatf("row %0d seg %0d changed inside the segment (row %0d seg %0d)", row, seg,
                       current.row, current.seg));
    end
    if (current_known) begin
      expected = writeback_beat(current.xfer, current.slot, current.seg, 6'(position));
      if (data != expected) begin
        string words;
        words = "";
        for (int index = 0; index < 16; index++) begin
          if (data[32*index +: 32] != expected[32*index +: 32]) begin
            words = {words, $sformatf(" word %0d %h/%h", index, data[32*index +: 32], expected[32*index +: 32])};
          end
        end
        report($sformatf("data of row %0d slot %0d seg %0d beat %0d (seen/expected):%s", current.row, current.slot,
                         current.seg, position, words));
      end
    end
    position++;
    if (position == BEATS) begin
      position = 0;
      segments_taken++;
      if (current_known) begin
        chunk_segments_taken[current.chunk]++;
        taken_index++;
      end
      current_known = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin : stream_cycle
    logic [31:0] draw;

    // Test mode
    if (frozen) begin
      ready <= 1'b0;
    end else begin
      reset_edges = rst_core_n ? 0 : reset_edges + 1;
      released    = released | rst_core_n;

      if (reset_edges >= (released ? 2 : 8) && valid === 1'b1) begin
        report("valid high while the core domain is in reset");
      end

      if (!rst_core_n) begin
        pending  = 1'b0;
        position = 0;
        ready   <= 1'b0;
      end else begin
        if (pending) begin
          if (valid !== 1'b1) begin
            report("valid fell before the beat was taken");
          end else if (data != pending_data || row != pending_row || seg != pending_seg
                       || beat != pending_beat || last != pending_last) begin
            report("beat changed before it was taken");
          end
        end
        pending = 1'b0;
        if (valid === 1'b1) begin
          if (ready) begin
            take_beat();
          end else begin
            pending      = 1'b1;
            pending_data = data;
            pending_row  = row;
            pending_seg  = seg;
            pending_beat = beat;
            pending_last = last;
          end
        end

        // Long hold on one chosen beat
        if (hold_index >= 0 && !hold_done && taken_index == hold_index && position == hold_beat) begin
          if (!holding) begin
            ready <= 1'b0;
            if (valid === 1'b1) begin
              holding   = 1'b1;
              hold_left = hold_cycles;
            end
          end else if (hold_left > 1) begin
            hold_left--;
            ready <= 1'b0;
          end else begin
            holding   = 1'b0;
            hold_done = 1'b1;
            ready    <= 1'b1;
          end
        end else begin
          draw = next_random(random_state);
          ready <= (ready_permille >= 1000) || int'(draw % 1000) < ready_permille;
        end
      end
    end
  end

endmodule
