// Stream pacing against five legal sources and an abstract engine

module pacing_check #(
  parameter bit DEFINED = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       clear,
  input logic       enable,
  input logic [4:0] valid,
  input logic [4:0] sof,
  input logic [4:0] room,
  input logic       go,
  input logic       restart,
  input logic [4:0] restart_place
);

  logic [4:0]      ready = '0;
  logic [4:0]      hold;
  logic [4:0][4:0] source;
  logic [4:0][1:0] flight = '0;
  logic [4:0][4:0] head;
  logic [4:0][2:0] number;
  logic [4:0]      take;
  logic [4:0]      busy;
  logic [4:0]      behind;
  logic [4:0]      discard;
  logic            field_start;
  logic            compare;
  logic            started = 1'b0;
  logic            configured = 1'b0;

  calw_stream_order u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .in_valid    (valid),
    .in_ready    (ready),
    .in_sof      (sof),
    .in_period   (number),
    .pending     (busy),
    .field_start (field_start),
    .discard     (discard),
    .hold        (hold)
  );

  // Ready as the writers register it, with the skid buffer's room left free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= {5{enable}} & ~hold & room;
    end
  end

  // Sources: each sends the number after its place, any other beats in between. A source's
  // place is five bits wide here, so that a drift of four or more periods shows.
  assign take = valid & ready & sof;

  for (genvar stream = 0; stream < 5; stream++) begin : g_source
    assign number[stream] = source[stream][2:0] + 3'd1;
    assign busy[stream]   = flight[stream] != 2'd0;
    assign head[stream]   = source[stream] - {3'd0, flight[stream]} + 5'd1;

    // Restart all five sources at one new place
    always_ff @(posedge clk) begin
      if (restart) begin
        source[stream] <= restart_place;
      end else if (take[stream]) begin
        source[stream] <= source[stream] + 5'd1;
      end
    end

    // Writers: a field waiting and two starts of field in the skid buffer at most
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flight[stream] <= '0;
      end else begin
        flight[stream] <= flight[stream] + {1'b0, take[stream]} -
                          {1'b0, discard[stream] || field_start};
      end
    end

    always_comb begin
      if (flight[stream] == 2'd3) begin
        assume (!take[stream]);
      end
    end
  end

  // Engine: with a field waiting on every stream, start it if all five heads agree, or else
  // discard every head behind the one furthest ahead
  assign compare = go && rst_n && (&busy);

  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      behind[stream] = 1'b0;
      for (int other = 0; other < 5; other++) begin
        if (5'(head[other] - head[stream]) != 5'd0 && 5'(head[other] - head[stream]) < 5'd16) begin
          behind[stream] = 1'b1;
        end
      end
    end
    field_start = compare && behind == '0;
    discard     = compare ? behind : '0;
  end

  // The core keeps its configuration until the next core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (enable) begin
      configured <= 1'b1;
    end
  end

  // Environment: start in reset with a clear and the sources level, clear only while the core
  // has no configuration, restart only with the sources level, every place known, nothing in
  // flight and the last restart seen and applied
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (clear) begin
      assume (!enable && ready == '0);
    end
    if (!rst_n) begin
      assume (!enable);
    end
    if (configured && rst_n) begin
      assume (enable);
    end
    if (restart) begin
      assume (busy == '0 && take == '0 && (&u_order.known) && (&u_order.taken) && !u_order.restart_seen &&
              u_order.restart == '0);
      for (int stream = 1; stream < 5; stream++) begin
        assume (source[stream][2:0] == source[0][2:0]);
      end
    end
    if (!started) begin
      assume (!rst_n);
      assume (clear);
      assume (!restart);
      for (int stream = 1; stream < 5; stream++) begin
        assume (source[stream] == source[0]);
      end
      if (DEFINED) begin
        for (int stream = 0; stream < 5; stream++) begin
          assume (u_order.place[stream] == source[stream][2:0]);
        end
      end
    end
  end

  // The sources never stand more than three periods apart, and the heads that the engine compares
  // belong to at most four periods, unless the places start undefined as at power-on. Some stream
  // that the engine waits for is always free.
  always_comb begin
    if (started && DEFINED) begin
      for (int stream = 0; stream < 5; stream++) begin
        for (int other = 0; other < 5; other++) begin
          assert (5'(source[stream] - source[other] + 5'd3) <= 5'd6);
          if (&busy) begin
            assert (5'(head[stream] - head[other] + 5'd3) <= 5'd6);
          end
        end
      end
    end
    if (started) begin
      if (rst_n && (&u_order.seen) && !(&busy) && take == '0) begin
        assert ((~busy & ~hold) != '0);
      end
      assert (u_order.flight == flight);
    end
  end

endmodule
