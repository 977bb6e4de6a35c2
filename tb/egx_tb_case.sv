// -----------------------------------------------------------------------------
// egx_tb_case.sv: one transfer case as written by the model
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package egx_tb_case;

  import egx_tb_pkg::*;

  localparam int WORDS = 8192;

  class transfer_case;
    string       name;
    int          row_segments;
    logic [15:0] counts [int];
    int          run_chunk [$];
    int          run_peer [$];
    logic [15:0] rows [int];
    int          slots [$];
    header_t     tx [4][$];
    segment_t    writeback [2][$];
    int          chunk_segments [64];
    logic [63:0] need_mask [64];
    int          total_segments;
    int          errors;

    function new(string name);
      this.name = name;
      row_segments   = 1;
      total_segments = 0;
      errors         = 0;
      for (int chunk = 0; chunk < chunk_count; chunk++) begin
        chunk_segments[chunk] = 0;
        need_mask[chunk]      = '0;
      end
    endfunction

    // Records: kind in bits 63:60, fields as model/make_cases.py writes them
    function automatic void parse(logic [63:0] words [WORDS]);
      int          index;
      logic [63:0] word;
      logic [3:0]  kind;
      logic [1:0]  lane;
      logic [5:0]  chunk;
      logic [5:0]  peer;
      logic [12:0] slot;
      logic [2:0]  seg;
      header_t     head;
      segment_t    segment;
      logic [63:0] value;
      logic [511:0] beat;
      logic [255:0] flit;
      index = 0;
      while (index < WORDS) begin
        word  = words[index];
        index++;
        kind  = word[63:60];
        lane  = word[57:56];
        chunk = word[55:50];
        peer  = word[49:44];
        slot  = word[43:31];
        seg   = word[30:28];
        case (kind)
          4'd1: begin
            row_segments = int'(word[2:0]) + 1;
          end
          4'd2: begin
            counts[int'(chunk) * 64 + int'(peer)] = word[15:0];
            run_chunk.push_back(int'(chunk));
            run_peer.push_back(int'(peer));
            need_mask[chunk][peer] = 1'b1;
          end
          4'd3: begin
            rows[int'(slot)] = word[15:0];
            slots.push_back(int'(slot));
          end
          4'd4: begin
            head = make_header(TYPE_DATA, 6'd0, chunk, peer, slot, seg, lane[0]);
            tx[lane].push_back(head);
          end
          4'd5: begin
            segment            = '0;
            segment.chunk      = chunk;
            segment.peer       = peer;
            segment.slot       = slot;
            segment.seg        = seg;
            segment.row        = word[12:0];
            writeback[lane[0]].push_back(segment);
          end
          4'd6: begin
            chunk_segments[chunk] = int'(word[15:0]);
            total_segments += int'(word[15:0]);
          end
          4'd7: begin
            value = words[index];
            index++;
            beat  = tx_beat(chunk, slot, seg, word[27:22]);
            if (beat[64*word[18:16] +: 64] != value) begin
              errors++;
              $display("ERROR case %s: transmit pattern differs from the model's", name);
            end
          end
          4'd8: begin
            value = words[index];
            index++;
            flit  = return_flit(chunk, slot, seg, word[27:22], word[21], POISON_XFER, 6'd0, 6'd0);
            if (flit[64*word[17:16] +: 64] != value) begin
              errors++;
              $display("ERROR case %s: return pattern differs from the model's", name);
            end
          end
          4'd15: begin
            break;
          end
          default: begin
            errors++;
            $display("ERROR case %s: record %0d has kind %0d", name, index - 1, kind);
            break;
          end
        endcase
      end
      if (total_segments == 0 || tx[0].size() + tx[2].size() != total_segments) begin
        errors++;
        $display("ERROR case %s: %0d segments listed, %0d in the chunk totals", name,
                 tx[0].size() + tx[2].size(), total_segments);
      end
    endfunction

    // Pair of 16-bit entries as one TABLE_DATA word
    function automatic logic [31:0] split_word(int index);
      logic [15:0] low;
      logic [15:0] high;
      low  = counts.exists(index) ? counts[index] : 16'd0;
      high = counts.exists(index + 1) ? counts[index + 1] : 16'd0;
      return {high, low};
    endfunction

    function automatic logic [31:0] row_word(int slot);
      logic [15:0] low;
      logic [15:0] high;
      low  = rows.exists(slot) ? rows[slot] : 16'd0;
      high = rows.exists(slot + 1) ? rows[slot + 1] : 16'd0;
      return {high, low};
    endfunction
  endclass

endpackage
