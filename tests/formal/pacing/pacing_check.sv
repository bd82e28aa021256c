// Stream pacing against five legal sources

module pacing_check (
  input logic       clk,
  input logic       rst_n,
  input logic       clear,
  input logic       enable,
  input logic [4:0] valid,
  input logic [4:0] sof,
  input logic [4:0] room,
  input logic [4:0] consume,
  input logic       restart,
  input logic [4:0] restart_place
);

  logic [4:0]      ready;
  logic [4:0]      hold;
  logic [4:0][4:0] source;
  logic [4:0][1:0] queued = '0;
  logic [4:0]      unsettled = '0;
  logic [4:0]      must_start = '1;
  logic [4:0][2:0] number;
  logic [4:0]      take;
  logic            started = 1'b0;
  logic            was_reset = 1'b1;

  calw_stream_order u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (valid),
    .in_ready  (ready),
    .in_sof    (sof),
    .in_period (number),
    .hold      (hold)
  );

  // Ready as the writers register it, with the skid buffer's room left free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= {5{enable}} & ~hold & room;
    end
  end

  // Sources: each offers the number after its place and starts with a start of field after a
  // core reset. A restart during a core reset puts all five at one new place, and every source
  // then offers a start of field before the next core reset. The clear exchange with no
  // configuration comes at power-on and with a fabric reset during a core reset.
  assign take = valid & ready & sof;

  for (genvar stream = 0; stream < 5; stream++) begin : g_source
    assign number[stream] = source[stream][2:0] + 3'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        if (restart) begin
          source[stream]    <= restart_place;
          unsettled[stream] <= 1'b1;
        end
      end else begin
        if (take[stream]) begin
          source[stream] <= source[stream] + 5'd1;
        end
        if (valid[stream] && sof[stream]) begin
          unsettled[stream]  <= 1'b0;
          must_start[stream] <= 1'b0;
        end
      end
      if (!rst_n) begin
        must_start[stream] <= 1'b1;
      end
    end

    always_comb begin
      if (must_start[stream] && valid[stream]) begin
        assume (sof[stream]);
      end
    end

    // Writer: a field waiting and two starts of field in the skid buffer at most. Fields leave
    // only while every writer holds one, since the engine starts or discards only then.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[stream] <= '0;
      end else begin
        queued[stream] <= queued[stream] + {1'b0, take[stream]} -
                          {1'b0, consume[stream] && queued_any[stream] && (&queued_any)};
      end
    end

    always_comb begin
      if (queued[stream] == 2'd3) begin
        assume (!take[stream]);
      end
    end
  end

  logic [4:0] queued_any;
  for (genvar stream = 0; stream < 5; stream++) begin : g_any
    assign queued_any[stream] = queued[stream] != 2'd0;
  end

  // Start in reset with the sources level, and reset again only once every source has offered
  always_ff @(posedge clk) begin
    started   <= 1'b1;
    was_reset <= !rst_n;
  end

  always_comb begin
    if (clear) begin
      assume (!rst_n);
    end
    if (!started) begin
      assume (!rst_n);
      assume (clear);
      for (int stream = 1; stream < 5; stream++) begin
        assume (source[stream] == source[0]);
      end
    end
    if (started && !was_reset && !rst_n) begin
      assume (unsettled == '0);
    end
  end

  // The sources never stand more than three periods apart
  always_comb begin
    if (started) begin
      for (int stream = 0; stream < 5; stream++) begin
        for (int other = 0; other < 5; other++) begin
          assert (5'(source[stream] - source[other] + 5'd3) <= 5'd6);
        end
      end
    end
  end

endmodule
