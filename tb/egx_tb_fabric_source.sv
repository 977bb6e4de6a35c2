// -----------------------------------------------------------------------------
// egx_tb_fabric_source.sv: fabric read stream delivering rows in slot order
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module egx_tb_fabric_source
  import egx_tb_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         ready,
  output logic [511:0] data,
  output logic         valid,
  output logic         last
);

  // Settings
  int          stall_permille = 0;
  bit          frozen         = 1'b0;
  logic [31:0] random_state   = 32'h0BAD_F00D;

  // Abort controls. stop_beat holds the stream before that beat of the
  // stream count, and hold keeps valid low, withdrawing a beat on offer.
  longint      stop_beat      = -1;
  bit          hold           = 1'b0;
  bit          offer_past_end = 1'b0;

  // State
  segment_t    queue [$];
  longint      beats_taken    = 0;
  bit          took_first_beat;
  bit          aborted        = 1'b0;
  longint      end_beat;
  int          idle_ready;
  int          beat;
  int          errors;
  int          reset_edges;
  // From an arbitrary power-up state the clock controller and the
  // synchronous resets take a few edges to act, so the first reset is judged
  // after its eighth edge; the interface asks for at least eight
  bit          released = 1'b0;
  int          empty_ready;

  function automatic void report(string text);
    errors++;
    $display("%t ERROR fabric read stream %0d: %s", $realtime, STREAM, text);
  endfunction

  // The beat on offer goes too, since the stream restarts at a new transfer
  bit          restart        = 1'b0;

  function automatic void flush();
    queue.delete();
    beat    = 0;
    restart = 1'b1;
  endfunction

  // The block takes the rest of a begun segment and nothing more until the
  // next start issues descriptors
  function automatic void abort_at(longint end_at);
    aborted    = 1'b1;
    end_beat   = end_at;
    idle_ready = 0;
  endfunction

  function automatic void start_seen();
    aborted = 1'b0;
  endfunction

  function automatic bit drained();
    return queue.size() == 0;
  endfunction

  function automatic logic [511:0] beat_data();
    if (queue.size() == 0) begin
      return '0;
    end
    return tx_beat(queue[0].xfer, queue[0].slot, queue[0].seg, 6'(beat));
  endfunction

  function automatic logic beat_last();
    if (queue.size() != 0) begin
      case (queue[0].last_error)
        2'd1:    return beat == 10 || beat == BEATS - 1;
        2'd2:    return 1'b0;
        default: return beat == BEATS - 1;
      endcase
    end
    return beat == BEATS - 1;
  endfunction

  initial begin
    valid           = 1'b0;
    last            = 1'b0;
    data            = '0;
    beat            = 0;
    errors          = 0;
    reset_edges     = 0;
    empty_ready     = 0;
  end

  always @(posedge core_clk) begin : stream_cycle
    logic [31:0] draw;
    bit          offer;

    // Test mode
    if (frozen) begin
      valid <= 1'b0;
    end else begin
      reset_edges = rst_core_n ? 0 : reset_edges + 1;
      released    = released | rst_core_n;

      // The block raises ready only with a descriptor, never in reset
      if (reset_edges >= (released ? 2 : 8) && ready === 1'b1) begin
        report("ready high while the core domain is in reset");
      end
      // Ready for three cycles with nothing left to send means a descriptor too many
      empty_ready = (ready === 1'b1 && queue.size() == 0 && rst_core_n) ? empty_ready + 1 : 0;
      if (empty_ready == 3) begin
        report("ready high with no row left in the transfer");
      end

      took_first_beat = 1'b0;
      if (aborted && rst_core_n && ready === 1'b1 && beats_taken >= end_beat) begin
        idle_ready++;
        if (idle_ready == 3) begin
          report($sformatf("ready high after the begun segment of the aborted transfer ended at stream beat %0d",
                           end_beat));
        end
      end else begin
        idle_ready = 0;
      end

      if (!rst_core_n) begin
        valid <= 1'b0;
        beat = 0;
      end else if (restart) begin
        restart = 1'b0;
        valid  <= 1'b0;
        if (valid && ready === 1'b1) begin
          report("a beat was taken in the cycle in which the stream restarted");
        end
      end else begin
        if (valid && ready === 1'b1) begin
          if (aborted && beats_taken >= end_beat) begin
            report($sformatf("stream beat %0d taken after the abort, past the begun segment that ended at %0d (slot %0d seg %0d beat %0d not begun)",
                             beats_taken, end_beat, queue.size() != 0 ? queue[0].slot : 0,
                             queue.size() != 0 ? queue[0].seg : 0, beat));
          end
          took_first_beat = beat == 0;
          beats_taken++;
          beat++;
          if (beat == BEATS) begin
            beat = 0;
            if (queue.size() != 0) begin
              void'(queue.pop_front());
            end
          end
          offer = 1'b1;
        end else begin
          offer = !valid;
        end

        // A raised valid stays up with the same beat until it is taken, unless
        // the bench holds the stream or the transfer was aborted
        if (hold || (stop_beat >= 0 && beats_taken >= stop_beat)
            || (aborted && !offer_past_end && beats_taken >= end_beat)) begin
          valid <= 1'b0;
          data  <= '0;
          last  <= 1'b0;
        end else if (offer) begin
          draw = next_random(random_state);
          if (queue.size() != 0 && !(stall_permille > 0 && int'(draw % 1000) < stall_permille)) begin
            valid <= 1'b1;
            data  <= beat_data();
            last  <= beat_last();
          end else begin
            valid <= 1'b0;
            data  <= '0;
            last  <= 1'b0;
          end
        end
      end
    end
  end

endmodule
