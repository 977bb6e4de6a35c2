// -----------------------------------------------------------------------------
// egx_abort_tb.sv: bench top that forces aborts in chosen core cycles
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module egx_abort_tb;

  import egx_tb_pkg::*;

  egx_tb bench ();

  // ---------------------------------------------------------------------------
  // Packer state of each pair
  // ---------------------------------------------------------------------------

  typedef struct {
    int          desc_count;
    int          owed;
    bit          in_segment;
    int          write_beat;
    int          beat_count;
    bit          ready;
    logic [1:0]  w_valid;
    logic [1:0]  w_ready;
    logic [1:0]  w_up;
    bit          desc_valid;
    bit          desc_ready;
  } packer_state_t;

  function automatic packer_state_t packer_state(int pair);
    packer_state_t state;
    if (pair == 0) begin
      state.desc_count = int'(bench.dut.u_packer0.desc_count_q);
      state.owed       = int'(bench.dut.u_packer0.owed_q);
      state.in_segment = bench.dut.u_packer0.in_segment_q;
      state.write_beat = int'(bench.dut.u_packer0.write_beat_q);
      state.beat_count = int'(bench.dut.u_packer0.beat_count_q);
      state.ready      = bench.dut.u_packer0.ready_q;
      state.w_valid    = bench.dut.u_packer0.w_valid;
      state.w_ready    = bench.dut.u_packer0.w_ready;
      state.w_up       = bench.dut.u_packer0.w_up;
    end else begin
      state.desc_count = int'(bench.dut.u_packer1.desc_count_q);
      state.owed       = int'(bench.dut.u_packer1.owed_q);
      state.in_segment = bench.dut.u_packer1.in_segment_q;
      state.write_beat = int'(bench.dut.u_packer1.write_beat_q);
      state.beat_count = int'(bench.dut.u_packer1.beat_count_q);
      state.ready      = bench.dut.u_packer1.ready_q;
      state.w_valid    = bench.dut.u_packer1.w_valid;
      state.w_ready    = bench.dut.u_packer1.w_ready;
      state.w_up       = bench.dut.u_packer1.w_up;
    end
    state.desc_valid = bench.dut.desc_valid[pair];
    state.desc_ready = bench.dut.desc_ready[pair];
    return state;
  endfunction

  function automatic bit stream_inside(int pair);
    return (pair == 0 ? bench.u_source0.beats_taken : bench.u_source1.beats_taken) % BEATS != 0;
  endfunction

  function automatic bit first_beat_offered(int pair);
    if (pair == 0) begin
      return bench.u_source0.valid && bench.fab_in_ready[0] === 1'b1 && bench.u_source0.beat == 0;
    end
    return bench.u_source1.valid && bench.fab_in_ready[1] === 1'b1 && bench.u_source1.beat == 0;
  endfunction

  bit header_waits [2];

  // A header already on the link whose first payload flit is not, seen at
  // the forced decode or in the abort cycle. The header waits in the packer
  // for the segment's first beat, so its payload follows closely.
  function automatic bit link_header_waits(int pair);
    return bench.u_partner.tx_position[2 * pair] == 1 || bench.u_partner.tx_position[2 * pair + 1] == 1;
  endfunction

  // A begun segment not yet written: the stream is inside it, beats wait in
  // the buffer, or the writer has started its payload
  function automatic bit segment_in_progress(int pair, packer_state_t state);
    return stream_inside(pair) || state.beat_count != 0 || (state.in_segment && state.write_beat != 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Choice of the cycle
  // ---------------------------------------------------------------------------

  // The abort acts one cycle after the forced decode, so each target names the
  // state that leads into it
  function automatic bit target_met(int target, int pair);
    packer_state_t state;
    state = packer_state(pair);
    case (target)
      bench.TARGET_IDLE:        return state.desc_count == 0 && state.owed == 0;
      bench.TARGET_ONE_BEGUN:   return state.desc_count == 1 && stream_inside(pair) && !state.ready;
      bench.TARGET_TWO_BEGUN:   return state.desc_count == 2 && stream_inside(pair) && !state.ready;
      bench.TARGET_BOUNDARY:    return state.desc_count == 2 && state.owed == 128 && !state.ready;
      bench.TARGET_HANDOVER:    return state.desc_valid && state.desc_ready;
      bench.TARGET_SEGMENT_END: return state.in_segment && state.write_beat == 62 && state.w_valid[0];
      bench.TARGET_HEADER:      return first_beat_offered(pair) || (state.desc_valid && state.desc_ready)
                                       || (state.in_segment && state.write_beat == 63 && state.w_valid[0]
                                           && state.desc_count == 2);
      bench.TARGET_FIRST_BEAT:  return first_beat_offered(pair);
      bench.TARGET_STALL_EVEN:  return !state.ready && state.owed != 0 && state.w_ready == 2'b10;
      bench.TARGET_STALL_ODD:   return !state.ready && state.owed != 0 && state.w_ready == 2'b01;
      bench.TARGET_LINK_HEADER: return link_header_waits(pair);
      bench.TARGET_LINK_DOWN:   return state.w_up != 2'b11;
      default:                  return 1'b1;
    endcase
  endfunction

  function automatic void count_hits(int pair);
    packer_state_t state;
    bit            in_progress;
    bit            taken_first;
    state       = packer_state(pair);
    in_progress = segment_in_progress(pair, state);
    taken_first = pair == 0 ? bench.u_source0.took_first_beat : bench.u_source1.took_first_beat;
    if (state.desc_count <= 2) begin
      bench.state_hits[pair][2 * state.desc_count + in_progress]++;
    end
    bench.state_hits[pair][6]  += state.owed == 0;
    bench.state_hits[pair][7]  += state.owed >= 1 && state.owed <= 63;
    bench.state_hits[pair][8]  += state.owed == 64;
    bench.state_hits[pair][9]  += state.owed >= 65 && state.owed <= 127;
    bench.state_hits[pair][10] += state.owed == 128;
    bench.state_hits[pair][11] += state.beat_count != 0;
    bench.state_hits[pair][12] += taken_first;
    bench.state_hits[pair][13] += !state.ready && state.owed != 0 && state.w_ready == 2'b10;
    bench.state_hits[pair][14] += !state.ready && state.owed != 0 && state.w_ready == 2'b01;
    bench.state_hits[pair][15] += state.w_valid[0] && !state.in_segment;
    bench.state_hits[pair][16] += link_header_waits(pair) || header_waits[pair];
    bench.state_hits[pair][17] += state.desc_valid && state.desc_ready;
    bench.state_hits[pair][18] += state.w_valid[0] && state.in_segment && state.write_beat == 63;
    bench.state_hits[pair][19] += state.w_up != 2'b11 && in_progress;
    bench.note($sformatf("abort cycle on pair %0d: descriptors %0d, owed %0d, in segment %0d beat %0d, buffered %0d, ready %0d, fifo ready %b, up %b, handover %0d, first beat %0d",
                         pair, state.desc_count, state.owed, state.in_segment, state.write_beat,
                         state.beat_count, state.ready, state.w_ready, state.w_up,
                         state.desc_valid && state.desc_ready, taken_first));
  endfunction

  // ---------------------------------------------------------------------------
  // Forced decode of an abort
  // ---------------------------------------------------------------------------

  // The decode is forced for one core edge. The write data register keeps a
  // forced value after release, so its old value is written back.
  logic [31:0] saved_wdata;

  always @(negedge bench.core_clk) begin
    if (bench.abort_requested && !bench.abort_served && target_met(bench.abort_target, bench.abort_pair)) begin
      header_waits[0] = link_header_waits(0);
      header_waits[1] = link_header_waits(1);
      saved_wdata = bench.dut.u_csr.access_wdata_q;
      force bench.dut.u_csr.access_wdata_q = 32'h2;
      force bench.dut.u_csr.command = 1'b1;
      @(negedge bench.core_clk);
      release bench.dut.u_csr.command;
      release bench.dut.u_csr.access_wdata_q;
      bench.dut.u_csr.access_wdata_q = saved_wdata;
      if (bench.dut.u_csr.cmd_abort !== 1'b1) begin
        bench.fail("forced abort did not reach cmd_abort");
      end
      for (int stream = 0; stream < 2; stream++) begin
        if (bench.fab_in_ready[stream] !== 1'b0) begin
          bench.fail($sformatf("fab_in%0d_ready high in the abort cycle", stream));
        end
      end
      bench.forced_beats[0] = bench.u_source0.beats_taken;
      bench.forced_beats[1] = bench.u_source1.beats_taken;
      count_hits(0);
      count_hits(1);
      bench.abort_served = 1'b1;
    end
  end

endmodule
