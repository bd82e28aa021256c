// Candidate generator

module calw_candidates (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [6:0]  field_words,
  input  logic [7:0]  field_rows,
  input  logic [7:0]  row_y,
  input  logic [1:0]  row_line_vin,

  input  logic        prepare_start,
  input  logic [6:0]  prepare_x,
  input  logic [5:0]  prepare_updates,
  output logic        prepared,

  output logic        band_rd_en,
  output logic [7:0]  band_rd_addr,
  input  logic [31:0] band_rd_data,

  input  logic        block_issue,
  output logic [27:0] issue_vx,
  output logic [15:0] issue_vy,

  input  logic        left_load,
  input  logic        left_zero,
  output logic        left_valid,
  output logic [13:0] left_vx,
  output logic [7:0]  left_vy,

  input  logic        decision_valid,
  input  logic [6:0]  decision_vx,
  input  logic [3:0]  decision_vy,
  input  logic [6:0]  decision_x
);

  localparam int BLOCKS = 120;

  // Update table, x in [2:0] and y in [4:3]
  function automatic logic [4:0] update_vector(input logic [2:0] index);
    logic [4:0] result;
    case (index)
      3'd0:    result = {2'sd0, 3'sd1};
      3'd1:    result = {2'sd0, -3'sd1};
      3'd2:    result = {2'sd0, 3'sd2};
      3'd3:    result = {2'sd0, -3'sd2};
      3'd4:    result = {2'sd1, 3'sd0};
      3'd5:    result = {-2'sd1, 3'sd0};
      3'd6:    result = {2'sd0, 3'sd3};
      default: result = {2'sd0, -3'sd3};
    endcase
    return result;
  endfunction

  // Clamp each component to its bounds
  function automatic logic [6:0] clamp_x(input logic signed [8:0] raw,
                                         input logic signed [6:0] low,
                                         input logic signed [6:0] high);
    logic [6:0] result;
    if (raw < 9'(low)) begin
      result = low;
    end else if (raw > 9'(high)) begin
      result = high;
    end else begin
      result = raw[6:0];
    end
    return result;
  endfunction

  function automatic logic [3:0] clamp_y(input logic signed [8:0] raw,
                                         input logic signed [3:0] low,
                                         input logic signed [3:0] high);
    logic [3:0] result;
    if (raw < 9'(low)) begin
      result = low;
    end else if (raw > 9'(high)) begin
      result = high;
    end else begin
      result = raw[3:0];
    end
    return result;
  endfunction

  // Clamp a vector, x in [6:0] and y in [10:7]
  function automatic logic [10:0] clamp_vector(input logic signed [8:0] raw_x,
                                               input logic signed [8:0] raw_y,
                                               input logic signed [6:0] x_low,
                                               input logic signed [6:0] x_high,
                                               input logic signed [3:0] y_low,
                                               input logic signed [3:0] y_high);
    return {clamp_y(raw_y, y_low, y_high), clamp_x(raw_x, x_low, x_high)};
  endfunction

  // Add an update to a clamped vector
  function automatic logic [17:0] add_update(input logic [10:0] vector, input logic [2:0] index);
    logic [4:0]        update;
    logic signed [8:0] sum_x;
    logic signed [8:0] sum_y;
    update = update_vector(index);
    sum_x  = 9'(signed'(vector[6:0])) + 9'(signed'(update[2:0]));
    sum_y  = 9'(signed'(vector[10:7])) + 9'(signed'(update[4:3]));
    return {sum_y, sum_x};
  endfunction

  // Prepared block context
  logic signed       [6:0]  next_x_low;
  logic signed       [6:0]  next_x_high;
  logic signed       [3:0]  next_y_low;
  logic signed       [3:0]  next_y_high;
  logic              [2:0]  next_update_left;
  logic              [2:0]  next_update_above;
  logic              [6:0]  above_index;
  logic                     above_zero;
  logic                     odd_last;
  logic              [10:0] above_right;
  logic              [2:0]  prepare_stage;
  logic              [10:0] candidate_above;
  logic              [10:0] candidate_above_update;
  logic              [10:0] candidate_temporal_even;
  logic              [10:0] candidate_temporal_odd;

  // Context of the block waiting for its left neighbour
  logic signed       [6:0]  left_x_low;
  logic signed       [6:0]  left_x_high;
  logic signed       [3:0]  left_y_low;
  logic signed       [3:0]  left_y_high;
  logic              [2:0]  left_update;
  logic              [10:0] candidate_left;
  logic              [10:0] candidate_left_update;

  // Spatial row buffer
  logic [BLOCKS-1:0][10:0] row_buffer;
  logic [BLOCKS-1:0]        row_write;
  logic [BLOCKS-1:0]        row_clk;
  logic              [10:0] row_data;

  logic              [6:0]  distance_right;
  logic              [17:0] above_sum;
  logic              [17:0] left_sum;
  logic              [10:0] left_raw;
  logic signed       [8:0]  vin_even_x;
  logic signed       [8:0]  vin_even_y;
  logic signed       [8:0]  vin_odd_x;
  logic signed       [8:0]  vin_odd_y;

  assign distance_right = field_words - 7'd1 - prepare_x;

  // Latch the bounds and read addresses of a new block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_x_low        <= '0;
      next_x_high       <= '0;
      next_y_low        <= '0;
      next_y_high       <= '0;
      next_update_left  <= '0;
      next_update_above <= '0;
      above_index       <= '0;
      above_zero        <= 1'b0;
      odd_last          <= 1'b0;
      band_rd_en        <= 1'b0;
      band_rd_addr      <= '0;
    end else begin
      band_rd_en <= prepare_start;
      if (prepare_start) begin
        next_x_high       <= (prepare_x >= 7'd4) ? 7'sd32 : signed'({2'b00, prepare_x[1:0], 3'b000});
        next_x_low        <= (distance_right >= 7'd4) ? -7'sd32 : -signed'({2'b00, distance_right[1:0], 3'b000});
        next_y_high       <= (row_y == 8'd0) ? 4'sd0 : 4'sd4;
        next_y_low        <= (row_y == field_rows - 8'd1) ? 4'sd0 : -4'sd4;
        next_update_left  <= prepare_updates[2:0];
        next_update_above <= prepare_updates[5:3];
        above_index       <= (distance_right == 7'd0) ? prepare_x : prepare_x + 7'd1;
        above_zero        <= (row_y == 8'd0);
        odd_last          <= !prepare_x[0] && (distance_right == 7'd0);
        band_rd_addr      <= {row_line_vin, prepare_x[6:1]};
      end
    end
  end

  // Step the preparation pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_stage <= '0;
      prepared      <= 1'b0;
    end else begin
      prepare_stage <= {prepare_stage[1:0], prepare_start};
      if (prepare_stage[2]) begin
        prepared <= 1'b1;
      end else if (block_issue) begin
        prepared <= 1'b0;
      end
    end
  end

  // Read the above-right neighbour
  // The 120:1 multiplexer has a register stage of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_right <= '0;
    end else if (prepare_stage[0]) begin
      above_right <= above_zero ? 11'd0 : row_buffer[above_index];
    end
  end

  assign above_sum = add_update(above_right, next_update_above);

  // Clamp the spatial candidates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_above        <= '0;
      candidate_above_update <= '0;
    end else if (prepare_stage[1]) begin
      candidate_above        <= clamp_vector(9'(signed'(above_right[6:0])), 9'(signed'(above_right[10:7])),
                                             next_x_low, next_x_high, next_y_low, next_y_high);
      candidate_above_update <= clamp_vector(above_sum[8:0], above_sum[17:9],
                                             next_x_low, next_x_high, next_y_low, next_y_high);
    end
  end

  // Select the temporal vectors
  // On the last column of an odd width the odd candidate repeats the even one.
  assign vin_even_x = 9'(signed'(band_rd_data[7:0]));
  assign vin_even_y = 9'(signed'(band_rd_data[15:8]));
  assign vin_odd_x  = odd_last ? vin_even_x : 9'(signed'(band_rd_data[23:16]));
  assign vin_odd_y  = odd_last ? vin_even_y : 9'(signed'(band_rd_data[31:24]));

  // Clamp the temporal candidates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_temporal_even <= '0;
      candidate_temporal_odd  <= '0;
    end else if (prepare_stage[2]) begin
      candidate_temporal_even <= clamp_vector(vin_even_x, vin_even_y,
                                              next_x_low, next_x_high, next_y_low, next_y_high);
      candidate_temporal_odd  <= clamp_vector(vin_odd_x, vin_odd_y,
                                              next_x_low, next_x_high, next_y_low, next_y_high);
    end
  end

  assign issue_vx = {candidate_temporal_odd[6:0], candidate_temporal_even[6:0],
                     candidate_above_update[6:0], candidate_above[6:0]};
  assign issue_vy = {candidate_temporal_odd[10:7], candidate_temporal_even[10:7],
                     candidate_above_update[10:7], candidate_above[10:7]};

  // Hand the bounds over when the block is issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_x_low  <= '0;
      left_x_high <= '0;
      left_y_low  <= '0;
      left_y_high <= '0;
      left_update <= '0;
    end else if (block_issue) begin
      left_x_low  <= next_x_low;
      left_x_high <= next_x_high;
      left_y_low  <= next_y_low;
      left_y_high <= next_y_high;
      left_update <= next_update_left;
    end
  end

  // Form the left candidates from the decision
  assign left_raw = left_zero ? 11'd0 : {decision_vy, decision_vx};
  assign left_sum = add_update(left_raw, left_update);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_left        <= '0;
      candidate_left_update <= '0;
      left_valid            <= 1'b0;
    end else begin
      left_valid <= left_load;
      if (left_load) begin
        candidate_left        <= clamp_vector(9'(signed'(left_raw[6:0])), 9'(signed'(left_raw[10:7])),
                                              left_x_low, left_x_high, left_y_low, left_y_high);
        candidate_left_update <= clamp_vector(left_sum[8:0], left_sum[17:9],
                                              left_x_low, left_x_high, left_y_low, left_y_high);
      end
    end
  end

  assign left_vx = {candidate_left_update[6:0], candidate_left[6:0]};
  assign left_vy = {candidate_left_update[10:7], candidate_left[10:7]};

  // Write the decision into the row buffer
  assign row_data = {decision_vy, decision_vx};

  for (genvar entry = 0; entry < BLOCKS; entry++) begin : g_row
    assign row_write[entry] = decision_valid && (decision_x == 7'(entry));

    calw_clock_gate u_gate (
      .clk        (clk),
      .enable     (row_write[entry]),
      .test_enable(scan_en),
      .gated_clk  (row_clk[entry])
    );

    logic [10:0] vector_q;

    always_ff @(posedge row_clk[entry]) begin
      vector_q <= row_data;
    end

    assign row_buffer[entry] = vector_q;
  end

endmodule
