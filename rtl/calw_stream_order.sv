// Stream pacing: keeps the five sources within three periods of each other

module calw_stream_order (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [4:0]      in_valid,
  input  logic [4:0]      in_ready,
  input  logic [4:0]      in_sof,
  input  logic [4:0][2:0] in_period,
  output logic [4:0]      hold
);

  // Place of each source: the number of the last start of field taken on its stream. The places
  // have no rst_n, because a source keeps its place through a core reset while the skid buffers
  // lose the starts of field that it sent. They are learnt anew from offered starts of field
  // after a clear exchange with no configuration (power-on, or a fabric reset during a core
  // reset), and after a restart, which shows as a first start of field after a core reset that
  // does not follow its stream's place.
  logic [4:0][2:0] place;
  logic [4:0][2:0] place_next;
  logic [4:0]      known;
  logic [4:0]      known_next;
  logic [4:0]      fresh;
  logic            learning;
  logic [4:0]      offer;
  logic [4:0]      take;
  logic [4:0]      restart;
  logic [4:0]      ahead;
  logic [2:0]      lead;
  logic [4:0]      held;

  assign offer    = in_valid & in_sof;
  assign take     = in_valid & in_ready & in_sof;
  assign learning = ~&known;

  // Spot a restart at the first start of field offered on each stream after a core reset
  for (genvar stream = 0; stream < 5; stream++) begin : g_restart
    assign restart[stream] = fresh[stream] & offer[stream] & ~learning &
                             (in_period[stream] != place[stream] + 3'd1);
  end

  // Learn a place from an offered start of field while places are unknown. At a restart the
  // streams that have offered since the reset keep their places, which their own starts of field
  // set, because a source that sent its only field before the restart was seen would not offer
  // another.
  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      if (take[stream]) begin
        place_next[stream] = in_period[stream];
      end else if (offer[stream] && (learning || restart[stream])) begin
        place_next[stream] = in_period[stream] - 3'd1;
      end else begin
        place_next[stream] = place[stream];
      end
    end
    if (|restart) begin
      known_next = restart | ~fresh | offer;
    end else begin
      known_next = known | offer;
    end
  end

  // Hold a source whose place is two or three periods ahead of another's. Ready is registered
  // from hold, so one more start of field can be taken before ready falls, and the sources are
  // never more than three periods apart. A difference of 2 or 3 modulo 8 is then always ahead.
  // The places come from registers to keep the stream inputs off this path.
  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      ahead[stream] = 1'b0;
      for (int other = 0; other < 5; other++) begin
        lead = place[stream] - place[other];
        if (other != stream && (lead == 3'd2 || lead == 3'd3)) begin
          ahead[stream] = 1'b1;
        end
      end
    end
  end

  // While places are learnt, no start of field is taken on a stream whose place is known. A
  // stream whose place is unknown gets ready in the cycle after it offers a beat that is not a
  // start of field, so that the rest of a field sent before the reset is taken and dropped.
  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      if (learning) begin
        hold[stream] = known[stream] | ~(in_valid[stream] & ~in_sof[stream]);
      end else begin
        hold[stream] = ahead[stream];
      end
    end
  end

  // Places and the learning state through core resets
  always_ff @(posedge clk) begin
    if (clear) begin
      known <= '0;
    end else if (rst_n) begin
      known <= known_next;
    end
    if (rst_n) begin
      place <= place_next;
    end
  end

  // First start of field offered after a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '1;
      held  <= '1;
    end else begin
      fresh <= fresh & ~offer;
      held  <= hold;
    end
  end

  // No start of field is taken on a stream that was held in the cycle before
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((take & held) == '0);
    end
  end

endmodule
