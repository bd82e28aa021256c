// Stream order record

module calw_stream_order (
  input  logic            clk,
  input  logic            clear,
  input  logic [4:0]      start_push,
  input  logic [4:0][1:0] queued_starts,
  input  logic [4:0]      waiting,
  input  logic [4:0][2:0] waiting_period,
  output logic [4:0][2:0] order_period
);

  // Starts of field taken from each stream, modulo 256. The counts have no rst_n, because a
  // source keeps its place through a core reset while the skid buffers lose the starts that
  // they held, so only these counts know how far apart the streams came out of the reset.
  logic [4:0][7:0] count;
  logic [4:0][7:0] count_next;
  logic [4:0][7:0] position;
  logic [4:0][7:0] distance;
  logic [4:0][2:0] difference;
  logic [4:0][7:0] near;
  logic [4:0]      behind;
  logic            consistent;
  logic            rebase;

  // Place each waiting field against n's, by count and by number
  logic [4:0] agree;

  for (genvar stream = 0; stream < 5; stream++) begin : g_place
    logic [7:0] distance_bits;

    assign position[stream]   = count[stream] - {6'd0, queued_starts[stream]};
    assign distance_bits      = position[stream] - position[0];
    assign distance[stream]   = distance_bits;
    assign difference[stream] = waiting_period[stream] - waiting_period[0];
    assign near[stream]       = difference[stream] >= 3'd5 ? {5'h1F, difference[stream]} : {5'h00, difference[stream]};
    assign agree[stream]      = distance_bits[2:0] == difference[stream];
  end

  // Trust the counts only where the numbers agree with them. They disagree after the sources
  // restart with a new first number, and the numbers then rule as they would alone.
  assign consistent = &agree;

  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      behind[stream] = 1'b0;
      for (int other = 0; other < 5; other++) begin
        if ($signed(distance[other]) > $signed(distance[stream])) begin
          behind[stream] = 1'b1;
        end
      end
    end
  end

  // Hand the sequencer numbers that rank the streams as the counts do
  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      if (consistent) begin
        order_period[stream] = behind[stream] ? 3'd0 : 3'd1;
      end else begin
        order_period[stream] = waiting_period[stream];
      end
    end
  end

  // Count starts, and take the numbers' order when all five fields wait and the counts disagree
  assign rebase = (&waiting) && !consistent;

  always_comb begin
    for (int stream = 0; stream < 5; stream++) begin
      if (rebase) begin
        count_next[stream] = near[stream] + {6'd0, queued_starts[stream]} + {7'd0, start_push[stream]};
      end else begin
        count_next[stream] = count[stream] + {7'd0, start_push[stream]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
