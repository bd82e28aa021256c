// Stream pacing against five legal sources

module pacing_check (
  input logic       clk,
  input logic       rst_n,
  input logic       enable,
  input logic [4:0] valid,
  input logic [4:0] sof,
  input logic [4:0] room,
  input logic       restart,
  input logic [4:0] restart_place
);

  logic [4:0]      ready;
  logic [4:0]      hold;
  logic [4:0]      must_start;
  logic [4:0][4:0] source = '0;
  logic [4:0][2:0] number;
  logic [4:0]      take;
  logic            started = 1'b0;

  calw_stream_order u_order (
    .clk       (clk),
    .rst_n     (rst_n),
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

  // Sources: each offers the number after its place, and starts with a start of field after a
  // core reset. A restart during a reset puts all five at one new place.
  assign take = valid & ready & sof;

  for (genvar stream = 0; stream < 5; stream++) begin : g_source
    assign number[stream] = source[stream][2:0] + 3'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        must_start[stream] <= 1'b1;
        if (restart) begin
          source[stream] <= restart_place;
        end
      end else if (take[stream]) begin
        must_start[stream] <= 1'b0;
        source[stream]     <= source[stream] + 5'd1;
      end
    end

    always_comb begin
      if (must_start[stream] && valid[stream]) begin
        assume (sof[stream]);
      end
    end
  end

  // Start in reset with the sources level
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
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
