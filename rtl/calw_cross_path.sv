// Calw-ME cross-check path

module calw_cross_path #(
  parameter int CROSS_VECTORS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        accept,
  input  logic                        active,
  input  logic [6:0]                  block_x,
  input  logic [7:0]                  block_y,
  input  logic [CROSS_VECTORS*7-1:0]  vec_x,
  input  logic [CROSS_VECTORS*4-1:0]  vec_y,
  input  logic [255:0]                ref_block,
  input  logic [6:0]                  words,
  input  logic [7:0]                  rows,
  input  logic [3:0]                  base,
  input  logic                        parity_ref,
  input  logic                        parity_field,
  output logic                        rd_en_even,
  output logic [9:0]                  rd_addr_even,
  output logic                        rd_en_odd,
  output logic [9:0]                  rd_addr_odd,
  input  logic [63:0]                 rd_data_even,
  input  logic [63:0]                 rd_data_odd,
  output logic [CROSS_VECTORS*13-1:0] sad
);

  localparam int VECTOR_BITS = (CROSS_VECTORS > 1) ? $clog2(CROSS_VECTORS) : 1;

  // Count stages in cycles from the read address
  localparam int HOLD = 3;
  localparam int LINE = 4;
  localparam int ROW = 5;
  localparam int DIFF = 6;
  localparam int ACCUMULATE = 8;

  // Gate the clocks
  logic load_clk;
  logic data_clk;

  calw_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  calw_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Copy the reference block and vectors
  logic [3:0][63:0]               ref_q;
  logic [6:0]                     block_x_q;
  logic [7:0]                     block_y_q;
  logic [CROSS_VECTORS-1:0][6:0]  vec_x_q;
  logic [CROSS_VECTORS-1:0][3:0]  vec_y_q;

  always_ff @(posedge load_clk) begin
    ref_q <= ref_block;
    block_x_q <= block_x;
    block_y_q <= block_y;
    vec_x_q <= vec_x;
    vec_y_q <= vec_y;
  end

  // Step through six read slots a vector
  logic                   issuing_q;
  logic [VECTOR_BITS-1:0] vector_q;
  logic [2:0]             slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      vector_q <= '0;
      slot_q <= '0;
    end else if (accept) begin
      issuing_q <= 1'b1;
      vector_q <= '0;
      slot_q <= '0;
    end else if (issuing_q) begin
      if (slot_q != 3'd5) begin
        slot_q <= slot_q + 3'd1;
      end else begin
        slot_q <= '0;
        if (vector_q == VECTOR_BITS'(CROSS_VECTORS - 1)) begin
          issuing_q <= 1'b0;
        end else begin
          vector_q <= vector_q + 1'b1;
        end
      end
    end
  end

  // Select the vector
  logic signed [6:0] vector_x;
  logic signed [3:0] vector_y;

  assign vector_x = vec_x_q[vector_q];
  assign vector_y = vec_y_q[vector_q];

  // Locate the tap lines
  logic signed [5:0] line_offset;
  logic [3:0]        line_half;
  logic [3:0]        first_line;
  logic              top;
  logic              bottom;

  assign line_offset = 6'(parity_ref) - 6'(parity_field) - 6'(vector_y);
  assign line_half = 4'(line_offset >>> 1);
  assign first_line = base + {block_y_q[1:0], 2'b00} + line_half;

  // Clamped vectors keep the tap lines between -1 and L, so only line 0 at the top edge or
  // line 4 at the bottom edge can fall outside the field. Each is replaced by its neighbour.
  assign top = (block_y_q == 8'd0) && line_offset[5];
  assign bottom = (block_y_q == rows - 8'd1) && !line_offset[5];

  // Locate the tap samples
  logic signed [6:0] half_x;
  logic signed [6:0] word_offset;
  logic [6:0]        left_word;
  logic [6:0]        right_word;

  assign half_x = (-vector_x) >>> 1;
  assign word_offset = half_x >>> 3;
  assign left_word = block_x_q + word_offset;

  // The right word is fetched even when no tap uses it, so keep it inside the line
  assign right_word = (left_word == words - 7'd1) ? left_word : left_word + 7'd1;

  // Pick the reads of this slot
  logic [7:0] line_used;
  logic       read_left;
  logic       read_right;
  logic [3:0] left_abs;
  logic [2:0] left_entry;
  logic [2:0] right_entry;
  logic       left_macro;

  assign line_used = {3'b000, line_offset[0] && !bottom, 3'b111, !top};
  assign read_left = issuing_q && line_used[slot_q];

  // Slot 0 wraps to bit 7 and so reads no right word
  assign read_right = issuing_q && line_used[slot_q - 3'd1];
  assign left_abs = first_line + 4'(slot_q);
  assign left_entry = left_abs[3:1];
  assign right_entry = 3'((left_abs - 4'd1) >> 1);
  assign left_macro = left_abs[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_even <= 1'b0;
      rd_en_odd <= 1'b0;
    end else begin
      rd_en_even <= left_macro ? read_right : read_left;
      rd_en_odd <= left_macro ? read_left : read_right;
    end
  end

  always_ff @(posedge data_clk) begin
    rd_addr_even <= left_macro ? {right_entry, right_word} : {left_entry, left_word};
    rd_addr_odd <= left_macro ? {left_entry, left_word} : {right_entry, right_word};
  end

  // Follow each line down the pipeline
  logic                                  slot_valid;
  logic [ACCUMULATE:1]                   stage_valid_q;
  logic [ACCUMULATE:1][2:0]              stage_line_q;
  logic [ACCUMULATE:1][VECTOR_BITS-1:0]  stage_vector_q;
  logic [LINE:1]                         stage_macro_q;
  logic [LINE:1][2:0]                    stage_shift_q;
  logic [LINE:1]                         stage_x_odd_q;
  logic [ROW:1]                          stage_y_odd_q;
  logic [ROW:1]                          stage_top_q;
  logic [ROW:1]                          stage_bottom_q;

  assign slot_valid = issuing_q && slot_q != 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[ACCUMULATE-1:1], slot_valid};
    end
  end

  always_ff @(posedge data_clk) begin
    stage_line_q <= {stage_line_q[ACCUMULATE-1:1], slot_q};
    stage_vector_q <= {stage_vector_q[ACCUMULATE-1:1], vector_q};
    stage_macro_q <= {stage_macro_q[LINE-1:1], left_macro};
    stage_shift_q <= {stage_shift_q[LINE-1:1], half_x[2:0]};
    stage_x_odd_q <= {stage_x_odd_q[LINE-1:1], vector_x[0]};
    stage_y_odd_q <= {stage_y_odd_q[ROW-1:1], line_offset[0]};
    stage_top_q <= {stage_top_q[ROW-1:1], top};
    stage_bottom_q <= {stage_bottom_q[ROW-1:1], bottom};
  end

  // Hold the left word
  logic [63:0] word_hold_q;

  always_ff @(posedge data_clk) begin
    word_hold_q <= stage_macro_q[HOLD] ? rd_data_odd : rd_data_even;
  end

  // Align the line and add horizontal pairs
  logic [127:0]    line_window;
  logic [71:0]     line_shifted;
  logic [7:0][7:0] right_sample;
  logic [7:0][8:0] pair_sum;
  logic [7:0][8:0] line_sum_q;
  logic [7:0][8:0] prior_sum_q;

  assign line_window = {stage_macro_q[LINE] ? rd_data_odd : rd_data_even, word_hold_q};
  assign line_shifted = 72'(line_window >> {stage_shift_q[LINE], 3'b000});

  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign right_sample[i] = stage_x_odd_q[LINE] ? line_shifted[8*i+8 +: 8] : line_shifted[8*i +: 8];
    assign pair_sum[i] = 9'(line_shifted[8*i +: 8]) + 9'(right_sample[i]);
  end

  always_ff @(posedge data_clk) begin
    line_sum_q <= pair_sum;
    prior_sum_q <= line_sum_q;
  end

  // Interpolate one block line
  logic            upper_current;
  logic            lower_current;
  logic [7:0][8:0] upper_tap;
  logic [7:0][8:0] lower_tap;
  logic [7:0][9:0] tap_sum;
  logic [7:0][7:0] sample_q;

  assign upper_current = stage_top_q[ROW] && stage_line_q[ROW] == 3'd1;
  assign lower_current = stage_y_odd_q[ROW] && !(stage_bottom_q[ROW] && stage_line_q[ROW] == 3'd4);
  assign upper_tap = upper_current ? line_sum_q : prior_sum_q;
  assign lower_tap = lower_current ? line_sum_q : prior_sum_q;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tap_sum[i] = 10'(upper_tap[i]) + 10'(lower_tap[i]) + 10'd2;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 8; i++) begin
      sample_q[i] <= 8'(tap_sum[i] >> 2);
    end
  end

  // Take absolute differences
  logic [1:0]      row;
  logic [63:0]     reference;
  logic [7:0][8:0] signed_diff;
  logic [7:0][7:0] magnitude;
  logic [7:0][7:0] diff_q;

  assign row = 2'(stage_line_q[DIFF] - 3'd1);
  assign reference = ref_q[row];

  for (genvar i = 0; i < 8; i++) begin : g_diff
    assign signed_diff[i] = 9'(reference[8*i +: 8]) - 9'(sample_q[i]);
    assign magnitude[i] = signed_diff[i][8] ? 8'(-signed_diff[i]) : signed_diff[i][7:0];
  end

  always_ff @(posedge data_clk) begin
    diff_q <= magnitude;
  end

  // Add the block line
  logic [3:0][8:0] pair_diff;
  logic [1:0][9:0] quad_diff;
  logic [10:0]     row_sum_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_diff[i] = 9'(diff_q[2*i]) + 9'(diff_q[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad_diff[i] = 10'(pair_diff[2*i]) + 10'(pair_diff[2*i+1]);
    end
  end

  always_ff @(posedge data_clk) begin
    row_sum_q <= 11'(quad_diff[0]) + 11'(quad_diff[1]);
  end

  // Accumulate block lines per vector
  logic                   row_done;
  logic                   first_row;
  logic [VECTOR_BITS-1:0] row_vector;

  // Slot 0 also adds its meaningless sum, which the first block line then replaces
  assign row_done = stage_valid_q[ACCUMULATE];
  assign first_row = stage_line_q[ACCUMULATE] == 3'd1;
  assign row_vector = stage_vector_q[ACCUMULATE];

  for (genvar k = 0; k < CROSS_VECTORS; k++) begin : g_sad
    logic        sad_enable;
    logic        sad_clk;
    logic [12:0] sad_q;

    assign sad_enable = row_done && row_vector == VECTOR_BITS'(k);

    calw_clock_gate u_gate_sad (
      .clk         (clk),
      .enable      (sad_enable),
      .test_enable (scan_en),
      .gated_clk   (sad_clk)
    );

    always_ff @(posedge sad_clk) begin
      sad_q <= (first_row ? 13'd0 : sad_q) + 13'(row_sum_q);
    end

    assign sad[13*k +: 13] = sad_q;
  end

endmodule
