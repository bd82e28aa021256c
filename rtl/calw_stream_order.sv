// Stream pacing: keeps the five sources within three periods of each other

module calw_stream_order (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4:0]      in_valid,
  input  logic [4:0]      in_ready,
  input  logic [4:0]      in_sof,
  input  logic [4:0][2:0] in_period,
  output logic [4:0]      hold
);

  // Place of each source: the number of the last start of field taken on its stream. After a
  // core reset the place is learnt from the first start of field that the source offers, less
  // one, before any start of field is taken, so the reset cannot move the sources apart and a
  // restart with a new first number is learnt like any other place.
  logic [4:0][2:0] place;
  logic [4:0][2:0] place_next;
  logic [4:0]      known;
  logic            learning;
  logic [4:0]      offer;
  logic [4:0]      take;
  logic [4:0]      ahead;
  logic [2:0]      lead;
  logic [4:0]      held;

  assign offer    = in_valid & in_sof;
  assign take     = in_valid & in_ready & in_sof;
  assign learning = ~&known;

  // Learn the places while any source has not offered a start of field since the reset
  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      if (take[stream]) begin
        place_next[stream] = in_period[stream];
      end else if (offer[stream] && learning) begin
        place_next[stream] = in_period[stream] - 3'd1;
      end else begin
        place_next[stream] = place[stream];
      end
    end
  end

  // Hold a source whose place is two or three periods ahead of another's. Ready is registered
  // from hold, so one more start of field can be taken before ready falls, and the sources are
  // never more than three periods apart. A difference of 2 or 3 modulo 8 is then always ahead.
  // The places are taken from registers to keep the stream inputs off this path.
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

  // While the places are learnt, no start of field is taken. A source that has not offered one
  // yet gets ready in the cycle after it offers a beat that is not a start of field, so that
  // beats before its first start of field are taken and dropped as before.
  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      if (learning) begin
        hold[stream] = known[stream] | ~(in_valid[stream] & ~in_sof[stream]);
      end else begin
        hold[stream] = ahead[stream];
      end
    end
  end

  // The writers register ready from hold, so a stream held now has ready 0 in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= '0;
      known <= '0;
      held  <= '1;
    end else begin
      place <= place_next;
      known <= known | offer;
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
