// -----------------------------------------------------------------------------
// egx_packer.sv: header insertion and beat split for one pair
// -----------------------------------------------------------------------------

module egx_packer (
  input  logic                  clk,
  input  logic                  rst_n,

  // Fabric read stream
  input  logic [511:0]          fab_in_data,
  input  logic                  fab_in_valid,
  input  logic                  fab_in_last,
  output logic                  fab_in_ready,

  // Segment descriptors
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [5:0]            desc_peer,
  input  logic [5:0]            desc_chunk,
  input  logic [5:0]            desc_xfer,
  input  logic [12:0]           desc_slot,
  input  logic [2:0]            desc_seg,

  // Transmit FIFO write sides, index 0 = even plane, 1 = odd plane
  output logic [1:0]            w_valid,
  output logic [1:0][255:0]     w_data,
  input  logic [1:0]            w_ready,
  input  logic [1:0]            w_up,

  // Error and counter pulses
  output logic                  err_fab_framing,
  output logic                  cnt_segments_sent
);

  localparam logic [3:0] TYPE_DATA   = 4'd1;
  localparam int         BEAT_DEPTH  = 2;
  localparam int         DESC_DEPTH  = 2;

  typedef struct packed {
    logic [5:0]  peer;
    logic [5:0]  chunk;
    logic [5:0]  xfer;
    logic [12:0] slot;
    logic [2:0]  seg;
  } desc_t;

  // ---------------------------------------------------------------------------
  // Fabric pin registers
  // ---------------------------------------------------------------------------

  logic [511:0] in_data_q;
  logic         in_valid_q;
  logic         in_last_q;
  logic         ready_q;
  logic         ready_d_q;
  logic         beat_in;

  always_ff @(posedge clk) begin
    in_data_q <= fab_in_data;
    in_last_q <= fab_in_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      ready_d_q  <= 1'b0;
    end else begin
      in_valid_q <= fab_in_valid;
      ready_d_q  <= ready_q;
    end
  end

  // The pin valid is registered raw and qualified with the ready it saw
  assign beat_in      = in_valid_q & ready_d_q;
  assign fab_in_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Fabric framing check
  // ---------------------------------------------------------------------------

  logic [5:0]   fab_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_beat_q      <= 6'd0;
      err_fab_framing <= 1'b0;
    end else begin
      if (beat_in) begin
        fab_beat_q <= fab_beat_q + 6'd1;
      end
      err_fab_framing <= beat_in & (in_last_q != (fab_beat_q == 6'd63));
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  desc_t        desc_q [DESC_DEPTH];
  logic         desc_wr_q;
  logic         desc_rd_q;
  logic [1:0]   desc_count_q;
  logic         desc_take;
  logic         desc_pop;
  desc_t        desc_head;

  assign desc_ready = (desc_count_q != 2'(DESC_DEPTH));
  assign desc_take  = desc_valid & desc_ready;
  assign desc_head  = desc_q[desc_rd_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_wr_q    <= 1'b0;
      desc_rd_q    <= 1'b0;
      desc_count_q <= 2'd0;
    end else begin
      if (desc_take) begin
        desc_wr_q <= ~desc_wr_q;
      end
      if (desc_pop) begin
        desc_rd_q <= ~desc_rd_q;
      end
      desc_count_q <= desc_count_q + {1'b0, desc_take} - {1'b0, desc_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (desc_take) begin
      desc_q[desc_wr_q] <= '{peer:  desc_peer,
                             chunk: desc_chunk,
                             xfer:  desc_xfer,
                             slot:  desc_slot,
                             seg:   desc_seg};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------

  logic [511:0] beat_q [BEAT_DEPTH];
  logic         beat_wr_q;
  logic         beat_rd_q;
  logic [1:0]   beat_count_q;
  logic [1:0]   beat_count_next;
  logic         beat_avail;
  logic [511:0] beat_data;
  logic         consume;
  logic         beat_push;

  // A beat is taken straight from the pin register when the buffer is empty
  assign beat_avail = (beat_count_q != 2'd0) | beat_in;
  assign beat_data  = (beat_count_q != 2'd0) ? beat_q[beat_rd_q] : in_data_q;
  assign beat_push  = beat_in & ~(consume & (beat_count_q == 2'd0));

  assign beat_count_next = beat_count_q + {1'b0, beat_push} - {1'b0, consume & (beat_count_q != 2'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_wr_q    <= 1'b0;
      beat_rd_q    <= 1'b0;
      beat_count_q <= 2'd0;
    end else begin
      if (beat_push) begin
        beat_wr_q <= ~beat_wr_q;
      end
      if (consume && beat_count_q != 2'd0) begin
        beat_rd_q <= ~beat_rd_q;
      end
      beat_count_q <= beat_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_q[beat_wr_q] <= in_data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric ready
  // ---------------------------------------------------------------------------

  logic [7:0]   owed_q;
  logic [7:0]   owed_next;

  // Beats still expected for the descriptors taken so far
  assign owed_next = owed_q + (desc_take ? 8'd64 : 8'd0) - {7'd0, beat_in};

  // Ready reaches the pin a cycle late and its beat lands a cycle later still,
  // so it stays high only if the buffer can hold both beats that may be on the way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q  <= 8'd0;
      ready_q <= 1'b0;
    end else begin
      owed_q  <= owed_next;
      ready_q <= (owed_next > {7'd0, ready_q}) &
                 (({1'b0, beat_count_next} + {2'd0, ready_q}) < 3'(BEAT_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Segment writer
  // ---------------------------------------------------------------------------

  logic         in_segment_q;
  logic         discard_q;
  logic [5:0]   write_beat_q;
  logic         links_up;
  logic         room;
  logic         write_header;
  logic         write_beat;
  logic         drop_beat;
  logic         segment_end;

  // A FIFO is ready only while it is open, so room covers links_up here and
  // the write decision takes the two registered readies alone.
  assign links_up = &w_up;
  assign room     = &w_ready;

  assign write_header = ~in_segment_q & (desc_count_q != 2'd0) & room;
  assign write_beat   = in_segment_q & ~discard_q & room & beat_avail;
  assign drop_beat    = in_segment_q & (discard_q | ~links_up) & beat_avail;
  assign consume      = write_beat | drop_beat;
  assign segment_end  = consume & (write_beat_q == 6'd63);
  assign desc_pop     = segment_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment_q      <= 1'b0;
      discard_q         <= 1'b0;
      write_beat_q      <= 6'd0;
      cnt_segments_sent <= 1'b0;
    end else begin
      if (write_header) begin
        in_segment_q <= 1'b1;
        write_beat_q <= 6'd0;
      end else if (consume) begin
        write_beat_q <= write_beat_q + 6'd1;
        if (segment_end) begin
          in_segment_q <= 1'b0;
        end
      end

      // A link that goes down mid-segment has lost the header, so the rest is dropped
      if (segment_end) begin
        discard_q <= 1'b0;
      end else if (in_segment_q && !links_up) begin
        discard_q <= 1'b1;
      end

      cnt_segments_sent <= write_beat & (write_beat_q == 6'd63);
    end
  end

  // ---------------------------------------------------------------------------
  // Flit pair
  // ---------------------------------------------------------------------------

  logic [255:0] header_even;
  logic [255:0] header_odd;

  assign header_even = {217'd0, 1'b0, desc_head.seg, desc_head.slot, desc_head.peer,
                        desc_head.chunk, desc_head.xfer, TYPE_DATA};
  assign header_odd  = {217'd0, 1'b1, desc_head.seg, desc_head.slot, desc_head.peer,
                        desc_head.chunk, desc_head.xfer, TYPE_DATA};

  assign w_valid   = {2{write_header | write_beat}};
  assign w_data[0] = in_segment_q ? beat_data[255:0]   : header_even;
  assign w_data[1] = in_segment_q ? beat_data[511:256] : header_odd;

  a_owed_bound : assert property (@(posedge clk) disable iff (!rst_n) owed_q <= 8'd128);

endmodule
