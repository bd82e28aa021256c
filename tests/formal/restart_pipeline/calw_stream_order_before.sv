// Stream pacing of commit 1ef3ff0, the reference for the restart pipeline

module calw_stream_order_before (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [4:0]      in_valid,
  input  logic [4:0]      in_ready,
  input  logic [4:0]      in_sof,
  input  logic [4:0][2:0] in_period,
  input  logic [4:0]      pending,
  input  logic            field_start,
  input  logic [4:0]      discard,
  output logic [4:0]      hold
);

  // Place of each source: the number of the last start of field taken on its stream. The places
  // have no rst_n, because a source keeps its place through a core reset while the skid buffers
  // lose the starts of field that it sent. A place is known once a start of field has been taken
  // or offered on its stream, or a restart has set it. A clear exchange with no configuration
  // (power-on, or a fabric reset during a core reset, which the core cannot tell apart) makes
  // every place unknown and every stream unseen. An unknown place keeps its value, which is
  // right unless the clear was a power-on.
  logic [4:0][2:0] place;
  logic [4:0][2:0] place_next;
  logic [4:0]      known;
  logic [4:0]      known_next;
  logic [4:0]      seen;
  logic [4:0]      taken;
  logic [4:0]      taken_next;
  logic [4:0]      offer;
  logic [4:0]      take;
  logic [4:0]      leave;
  logic [4:0]      restart;
  logic [2:0]      restart_period;
  logic            restart_seen;
  logic [2:0]      restart_place;
  logic [4:0]      restart_keep;
  logic [4:0][1:0] flight;
  logic [4:0][1:0] flight_next;
  logic [4:0]      busy_next;
  logic [4:0]      waits;
  logic [4:0]      busy;
  logic [4:0]      nearing;
  logic            round;
  logic [2:0]      lead;
  logic [4:0]      ahead;
  logic [4:0]      held;

  assign offer = in_valid & in_sof;
  assign take  = in_valid & in_ready & in_sof;
  assign leave = pending & (discard | {5{field_start}});

  // Starts of field in flight: taken and not yet started or discarded by the engine. A core
  // reset empties the writers, so it clears them.
  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      busy[stream]        = flight[stream] != 2'd0;
      flight_next[stream] = flight[stream] + {1'b0, take[stream]} - {1'b0, leave[stream]};
      busy_next[stream]   = flight_next[stream] != 2'd0;
    end
  end

  // A restart shows as a start of field offered on a stream whose place is known and whose number
  // does not follow that place. The sources restart together, so in the next cycle every stream
  // with no start of field in flight that takes none is given the new first number less 1. The
  // cycle of delay keeps the stream inputs off the place registers.
  always_comb begin
    restart_period = '0;
    for (int stream = 4; stream >= 0; stream--) begin
      restart[stream] = offer[stream] & known[stream] & (in_period[stream] != place[stream] + 3'd1);
      if (restart[stream]) begin
        restart_period = in_period[stream];
      end
    end
  end

  // The restart is kept through a core reset, as the places are. The streams with a start of field
  // in flight when it is seen have taken the new numbers already and keep their places. An offered
  // start of field always sets its own stream's place, which changes a place only at a restart.
  always_ff @(posedge clk) begin
    if (clear) begin
      restart_seen <= 1'b0;
    end else if (rst_n) begin
      restart_seen <= |restart;
    end
    if (rst_n && |restart) begin
      restart_place <= restart_period - 3'd1;
      restart_keep  <= (restart_seen ? restart_keep : '0) | busy_next;
    end
  end

  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      if (take[stream]) begin
        place_next[stream] = in_period[stream];
        known_next[stream] = 1'b1;
      end else if (offer[stream]) begin
        place_next[stream] = in_period[stream] - 3'd1;
        known_next[stream] = 1'b1;
      end else if (restart_seen && !busy_next[stream] && !restart_keep[stream]) begin
        place_next[stream] = restart_place;
        known_next[stream] = 1'b1;
      end else begin
        place_next[stream] = place[stream];
        known_next[stream] = known[stream];
      end
    end
  end

  // Streams that cannot take a start of field before the engine or the other streams move
  assign round = ~&taken;
  assign waits = busy | (taken & {5{round}});

  // Hold a stream whose place is three ahead of another stream's place, modulo 8, and a stream
  // that takes a start of field while two ahead. Ready is registered from hold, so no start of
  // field is taken on a stream while it is three ahead, and the places stay within three
  // periods. A stream with no start of field in flight is not held by one that waits for the
  // engine or for the other streams: the engine may need its next start of field, and the places
  // never stand that way while they follow the sources. Only the take comes from the stream
  // inputs, to keep them off the long path to ready. The other streams' takes of the cycle are
  // left out, which holds a stream a cycle longer at most.
  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      ahead[stream]   = 1'b0;
      nearing[stream] = 1'b0;
      for (int other = 0; other < 5; other++) begin
        lead = place[stream] - place[other];
        if (other != stream && lead == 3'd3 && (busy[stream] || !waits[other])) begin
          ahead[stream] = 1'b1;
        end
        if (other != stream && lead == 3'd2) begin
          nearing[stream] = 1'b1;
        end
      end
    end
  end

  // After a clear every stream is held until each has offered a beat, so that a place whose value
  // a power-on left undefined is not used before its stream has shown a start of field or the
  // rest of a field. Each stream then takes one start of field and waits until all five have
  // taken one, so that a place learnt from an offer that a restart made stale moves no stream
  // more than one period.
  assign taken_next = taken | take;
  assign hold       = (&seen) ? (ahead | (take & (nearing | {5{round}})) | (taken & {5{round}})) : '1;

  // Places and the learning state through core resets
  always_ff @(posedge clk) begin
    if (clear) begin
      known <= '0;
      seen  <= '0;
      taken <= '0;
    end else if (rst_n) begin
      known <= known_next;
      seen  <= seen | in_valid;
      taken <= taken_next;
    end
    if (rst_n) begin
      place <= place_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
      held   <= '1;
    end else begin
      flight <= flight_next;
      held   <= hold;
    end
  end

  // No start of field is taken on a stream that was held in the cycle before, and no count of
  // starts of field in flight wraps
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((take & held) == '0);
      for (int stream = 0; stream < 5; stream++) begin
        assert (!(take[stream] && flight[stream] == 2'd3));
        assert (!(leave[stream] && flight[stream] == 2'd0));
      end
    end
  end

endmodule
