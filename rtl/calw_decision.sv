// Decision and output queue

module calw_decision #(
  parameter int CROSS_VECTORS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [12:0]                 field_match_threshold,
  input  logic [12:0]                 field_cross_threshold,
  input  logic                        field_parity_n,

  input  logic                        cross_start,
  input  logic                        cross_first,
  input  logic [CROSS_VECTORS*7-1:0]  best_vx,
  input  logic [CROSS_VECTORS*4-1:0]  best_vy,
  input  logic [CROSS_VECTORS*14-1:0] best_cost,
  input  logic [CROSS_VECTORS*13-1:0] best_sad,

  input  logic                        cross_done,
  input  logic [CROSS_VECTORS*13-1:0] cross_sad_a,
  input  logic [CROSS_VECTORS*13-1:0] cross_sad_b,

  output logic                        decision_valid,
  output logic [6:0]                  decision_vx,
  output logic [3:0]                  decision_vy,

  output logic                        vout_valid,
  input  logic                        vout_ready,
  output logic [31:0]                 vout_data,
  output logic                        vout_sof
);

  localparam int K     = CROSS_VECTORS;
  localparam int DEPTH = 4;

  // Entries under cross-check
  logic [K-1:0][10:0] entry_vector;
  logic [K-1:0][13:0] entry_cost;
  logic [K-1:0][12:0] entry_sad;
  logic [K-1:0]       entry_match_ok;
  logic               entry_first;

  // Combined costs
  logic               total_valid;
  logic [K-1:0][14:0] total;
  logic [K-1:0]       cross_a_ok;
  logic [K-1:0]       cross_b_ok;
  logic [K-1:0]       wins;
  logic [10:0]        select_vector;
  logic [12:0]        select_sad;
  logic [1:0]         select_confidence;
  logic               push;

  // Gated groups
  logic [K-1:0][10:0] entry_vector_next;
  logic [K-1:0][13:0] entry_cost_next;
  logic [K-1:0][12:0] entry_sad_next;
  logic [K-1:0]       entry_match_ok_next;
  logic               entry_first_next;
  logic               entry_enable;
  logic               entry_unchanged;
  logic               entry_clk;
  logic [K-1:0][14:0] total_next;
  logic [K-1:0]       cross_a_ok_next;
  logic [K-1:0]       cross_b_ok_next;
  logic               total_enable;
  logic               total_clk;

  // Output queue, entry 0 drives the port
  logic [DEPTH-1:0]        queue_valid;
  logic [DEPTH-1:0][32:0]  queue_data;
  logic [DEPTH-1:0]        shifted_valid;
  logic [DEPTH-1:0][32:0]  shifted_data;
  logic [DEPTH-1:0]        ahead_valid;
  logic                    pop;
  logic [32:0]             push_data;

  // Capture the list when the cross-check starts
  // The gates below also open during reset. A simulation that starts in reset sees no reset
  // edge, so the gated flops take their reset values only from a clock edge.
  assign entry_enable     = cross_start || !rst_n;
  assign entry_first_next = cross_start ? cross_first : entry_first;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      entry_vector_next[k]   = cross_start ? {best_vy[4*k +: 4], best_vx[7*k +: 7]} : entry_vector[k];
      entry_cost_next[k]     = cross_start ? best_cost[14*k +: 14] : entry_cost[k];
      entry_sad_next[k]      = cross_start ? best_sad[13*k +: 13] : entry_sad[k];
      entry_match_ok_next[k] = cross_start ? best_sad[13*k +: 13] <= field_match_threshold : entry_match_ok[k];
    end
  end

  calw_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_vector   <= '0;
      entry_cost     <= '0;
      entry_sad      <= '0;
      entry_match_ok <= '0;
      entry_first    <= 1'b0;
    end else begin
      entry_vector   <= entry_vector_next;
      entry_cost     <= entry_cost_next;
      entry_sad      <= entry_sad_next;
      entry_match_ok <= entry_match_ok_next;
      entry_first    <= entry_first_next;
    end
  end

  assign entry_unchanged = {entry_vector_next, entry_cost_next, entry_sad_next, entry_match_ok_next, entry_first_next} ===
                           {entry_vector, entry_cost, entry_sad, entry_match_ok, entry_first};

  always_ff @(posedge clk) begin
    if (rst_n && !entry_enable) begin
      assert (entry_unchanged);
    end
  end

  // Combine the three costs of each entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      if (cross_done) begin
        total_valid <= 1'b1;
      end else if (push) begin
        total_valid <= 1'b0;
      end
    end
  end

  assign total_enable = cross_done || !rst_n;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      total_next[k]      = cross_done ? 15'(entry_cost[k]) + 15'(cross_sad_a[13*k +: 13]) + 15'(cross_sad_b[13*k +: 13]) :
                           total[k];
      cross_a_ok_next[k] = cross_done ? cross_sad_a[13*k +: 13] <= field_cross_threshold : cross_a_ok[k];
      cross_b_ok_next[k] = cross_done ? cross_sad_b[13*k +: 13] <= field_cross_threshold : cross_b_ok[k];
    end
  end

  calw_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (total_enable),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total      <= '0;
      cross_a_ok <= '0;
      cross_b_ok <= '0;
    end else begin
      total      <= total_next;
      cross_a_ok <= cross_a_ok_next;
      cross_b_ok <= cross_b_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !total_enable) begin
      assert ({total_next, cross_a_ok_next, cross_b_ok_next} === {total, cross_a_ok, cross_b_ok});
    end
  end

  // Select the lowest total, the earlier entry on a tie
  always_comb begin
    for (int k = 0; k < K; k++) begin
      wins[k] = 1'b1;
      for (int j = 0; j < K; j++) begin
        if (j < k && total[j] <= total[k]) begin
          wins[k] = 1'b0;
        end
        if (j > k && total[j] < total[k]) begin
          wins[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    select_vector     = '0;
    select_sad        = '0;
    select_confidence = '0;
    for (int k = 0; k < K; k++) begin
      if (wins[k]) begin
        select_vector     = entry_vector[k];
        select_sad        = entry_sad[k];
        select_confidence = 2'(cross_a_ok[k]) + 2'(cross_b_ok[k]) + 2'(entry_match_ok[k]);
      end
    end
  end

  // Decide when the queue has room
  assign push      = total_valid && !queue_valid[DEPTH-1];
  assign push_data = {entry_first, field_parity_n, select_confidence, select_sad,
                      {{4{select_vector[10]}}, select_vector[10:7]},
                      {select_vector[6], select_vector[6:0]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_vx    <= '0;
      decision_vy    <= '0;
    end else begin
      decision_valid <= push;
      if (push) begin
        decision_vx <= select_vector[6:0];
        decision_vy <= select_vector[10:7];
      end
    end
  end

  // Shift the queue on a transfer and append behind the last entry
  assign pop = queue_valid[0] && vout_ready;

  assign shifted_valid = pop ? {1'b0, queue_valid[DEPTH-1:1]} : queue_valid;
  assign shifted_data  = pop ? {queue_data[DEPTH-1], queue_data[DEPTH-1:1]} : queue_data;
  assign ahead_valid   = {shifted_valid[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_data  <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && !shifted_valid[i] && ahead_valid[i]) begin
          queue_valid[i] <= 1'b1;
          queue_data[i]  <= push_data;
        end else begin
          queue_valid[i] <= shifted_valid[i];
          queue_data[i]  <= shifted_data[i];
        end
      end
    end
  end

  assign vout_valid = queue_valid[0];
  assign vout_sof   = queue_data[0][32];
  assign vout_data  = queue_data[0][31:0];

endmodule
