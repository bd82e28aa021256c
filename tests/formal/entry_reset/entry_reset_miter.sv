// Match, cross-check and decision against the entry_vector reset mutant

module entry_reset_miter (
  input logic         clk,
  input logic         rst_n,
  input logic [55:0]  field_penalty,
  input logic [2:0]   row_line_n,
  input logic [3:0]   row_line_n2,
  input logic         block_issue,
  input logic [6:0]   issue_x,
  input logic [27:0]  issue_vx,
  input logic [15:0]  issue_vy,
  input logic         left_valid,
  input logic [13:0]  left_vx,
  input logic [7:0]   left_vy,
  input logic [63:0]  n_rd_data,
  input logic [63:0]  n2_rd_data_even,
  input logic [63:0]  n2_rd_data_odd,
  input logic [6:0]   cross_block_x,
  input logic [7:0]   row_y,
  input logic [6:0]   field_words,
  input logic [7:0]   field_rows,
  input logic [11:0]  field_base_n1,
  input logic [11:0]  field_base_n3,
  input logic [3:0]   parity,
  input logic [63:0]  n1_rd_data_even,
  input logic [63:0]  n1_rd_data_odd,
  input logic [63:0]  n3_rd_data_even,
  input logic [63:0]  n3_rd_data_odd,
  input logic [12:0]  field_match_threshold,
  input logic [12:0]  field_cross_threshold,
  input logic         cross_first,
  input logic         vout_ready
);

  localparam int K = 3;
  localparam int MATCH_BITS = 1 + 11 + 11 + 11 + 1 + K * 14 + K * 13 + 256 + 256;
  localparam int CROSS_BITS = 4 * 11 + 1 + 2 * K * 13;
  localparam int DECISION_BITS = 1 + 7 + 4 + 1 + 32 + 1;
  localparam int OUTPUT_BITS = MATCH_BITS + CROSS_BITS + DECISION_BITS;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  // Connect one chain of match engine, cross-check and decision
  `define CALW_CHAIN(prefix, outputs) \
    logic               prefix``_cross_start; \
    logic               prefix``_cross_busy; \
    logic               prefix``_cross_done; \
    logic [K*7-1:0]     prefix``_best_vx; \
    logic [K*4-1:0]     prefix``_best_vy; \
    logic [K*14-1:0]    prefix``_best_cost; \
    logic [K*13-1:0]    prefix``_best_sad; \
    logic [255:0]       prefix``_ref_n; \
    logic [255:0]       prefix``_ref_n2; \
    logic [K*13-1:0]    prefix``_sad_a; \
    logic [K*13-1:0]    prefix``_sad_b; \
    calw_cross_check #(.CROSS_VECTORS(K)) prefix``_cross_check ( \
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0), \
      .start (prefix``_cross_start), .busy (prefix``_cross_busy), \
      .block_x (cross_block_x), .block_y (row_y), \
      .vec_x (prefix``_best_vx), .vec_y (prefix``_best_vy), \
      .ref_n (prefix``_ref_n), .ref_n2 (prefix``_ref_n2), \
      .words (field_words), .rows (field_rows), \
      .base_n1 (field_base_n1), .base_n3 (field_base_n3), \
      .parity_n (parity[0]), .parity_n1 (parity[1]), .parity_n2 (parity[2]), .parity_n3 (parity[3]), \
      .n1_rd_en_even (outputs[MATCH_BITS + 0]), .n1_rd_addr_even (outputs[MATCH_BITS + 1 +: 10]), \
      .n1_rd_en_odd (outputs[MATCH_BITS + 11]), .n1_rd_addr_odd (outputs[MATCH_BITS + 12 +: 10]), \
      .n1_rd_data_even (n1_rd_data_even), .n1_rd_data_odd (n1_rd_data_odd), \
      .n3_rd_en_even (outputs[MATCH_BITS + 22]), .n3_rd_addr_even (outputs[MATCH_BITS + 23 +: 10]), \
      .n3_rd_en_odd (outputs[MATCH_BITS + 33]), .n3_rd_addr_odd (outputs[MATCH_BITS + 34 +: 10]), \
      .n3_rd_data_even (n3_rd_data_even), .n3_rd_data_odd (n3_rd_data_odd), \
      .done (prefix``_cross_done), .sad_a (prefix``_sad_a), .sad_b (prefix``_sad_b)); \
    calw_decision #(.CROSS_VECTORS(K)) prefix``_decision ( \
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0), \
      .field_match_threshold (field_match_threshold), .field_cross_threshold (field_cross_threshold), \
      .field_parity_n (parity[0]), .cross_start (prefix``_cross_start), .cross_first (cross_first), \
      .best_vx (prefix``_best_vx), .best_vy (prefix``_best_vy), \
      .best_cost (prefix``_best_cost), .best_sad (prefix``_best_sad), \
      .cross_done (prefix``_cross_done), .cross_sad_a (prefix``_sad_a), .cross_sad_b (prefix``_sad_b), \
      .decision_valid (outputs[MATCH_BITS + CROSS_BITS + 0]), \
      .decision_vx (outputs[MATCH_BITS + CROSS_BITS + 1 +: 7]), \
      .decision_vy (outputs[MATCH_BITS + CROSS_BITS + 8 +: 4]), \
      .vout_valid (outputs[MATCH_BITS + CROSS_BITS + 12]), .vout_ready (vout_ready), \
      .vout_data (outputs[MATCH_BITS + CROSS_BITS + 13 +: 32]), \
      .vout_sof (outputs[MATCH_BITS + CROSS_BITS + 45])); \
    assign outputs[MATCH_BITS - 1 -: K * 27 + 512] = {prefix``_best_cost, prefix``_best_sad, prefix``_ref_n, prefix``_ref_n2}; \
    assign outputs[MATCH_BITS + 44] = prefix``_cross_done; \
    assign outputs[MATCH_BITS + 45 +: 2 * K * 13] = {prefix``_sad_a, prefix``_sad_b}

  `define CALW_MATCH_PORTS(prefix, outputs) \
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), \
    .field_penalty (field_penalty), .row_line_n (row_line_n), .row_line_n2 (row_line_n2), \
    .block_issue (block_issue), .issue_x (issue_x), .issue_vx (issue_vx), .issue_vy (issue_vy), \
    .left_valid (left_valid), .left_vx (left_vx), .left_vy (left_vy), .left_read (outputs[0]), \
    .n_rd_en (outputs[1]), .n_rd_addr (outputs[11:2]), .n_rd_data (n_rd_data), \
    .n2_rd_en_even (outputs[12]), .n2_rd_addr_even (outputs[22:13]), \
    .n2_rd_en_odd (outputs[23]), .n2_rd_addr_odd (outputs[33:24]), \
    .n2_rd_data_even (n2_rd_data_even), .n2_rd_data_odd (n2_rd_data_odd), \
    .cross_busy (prefix``_cross_busy), .cross_start (prefix``_cross_start), \
    .best_vx (prefix``_best_vx), .best_vy (prefix``_best_vy), \
    .best_cost (prefix``_best_cost), .best_sad (prefix``_best_sad), \
    .ref_n (prefix``_ref_n), .ref_n2 (prefix``_ref_n2)

  // Build both chains on the same inputs
  `CALW_CHAIN(design, design_outputs);
  `CALW_CHAIN(mutant, mutant_outputs);

  calw_match_design design_match (`CALW_MATCH_PORTS(design, design_outputs));
  calw_match_mutant mutant_match (`CALW_MATCH_PORTS(mutant, mutant_outputs));

  assign design_outputs[34] = design_cross_start;
  assign mutant_outputs[34] = mutant_cross_start;

  // Registers of a cross-check path that no reset reaches
  `define CALW_PATH_STATE(chain, path) { \
    chain``_cross_check.path.ref_q, chain``_cross_check.path.block_x_q, \
    chain``_cross_check.path.block_y_q, chain``_cross_check.path.vec_x_q, \
    chain``_cross_check.path.vec_y_q, chain``_cross_check.path.rd_addr_even, \
    chain``_cross_check.path.rd_addr_odd, chain``_cross_check.path.stage_line_q, \
    chain``_cross_check.path.stage_vector_q, chain``_cross_check.path.stage_macro_q, \
    chain``_cross_check.path.stage_shift_q, chain``_cross_check.path.stage_x_odd_q, \
    chain``_cross_check.path.stage_y_odd_q, chain``_cross_check.path.stage_top_q, \
    chain``_cross_check.path.stage_bottom_q, chain``_cross_check.path.word_hold_q, \
    chain``_cross_check.path.line_sum_q, chain``_cross_check.path.prior_sum_q, \
    chain``_cross_check.path.sample_q, chain``_cross_check.path.diff_q, \
    chain``_cross_check.path.row_sum_q, chain``_cross_check.path.g_sad[0].sad_q, \
    chain``_cross_check.path.g_sad[1].sad_q, chain``_cross_check.path.g_sad[2].sad_q}

  // Start from reset, then leave every input free, rst_n included
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Power up both chains alike
  // The path registers have no reset. Both copies of each stand for one register of the chip,
  // so they start from one value. The mutated entry starts free in both copies.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (`CALW_PATH_STATE(design, u_path_a) == `CALW_PATH_STATE(mutant, u_path_a));
      assume (`CALW_PATH_STATE(design, u_path_b) == `CALW_PATH_STATE(mutant, u_path_b));
    end
  end

  // Count list insertions since the last reset, up to two
  logic       insertion;
  logic [1:0] inserts;

  assign insertion = design_match.cost_valid && !design_cross_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inserts <= 2'd0;
    end else if (insertion && inserts != 2'd2) begin
      inserts <= inserts + 2'd1;
    end
  end

  // Hold the induction invariants
  // Indices of 7 and a path vector of 3 select no element, and each copy would read its own
  // undefined value there, so every index register is held in range.
  always_comb begin
    if (started) begin
      assert (inserts != 2'd3);
      assert (design_cross_check.u_path_a.vector_q != 2'd3);
      assert (design_cross_check.u_path_b.vector_q != 2'd3);
      assert (design_match.burst_index != 3'd7);
      assert (design_match.read_tag[7:5] != 3'd7);
      assert (design_match.macro_tag[7:5] != 3'd7);
      assert (design_match.capture_tag[7:5] != 3'd7);
      assert (design_match.aligned_tag[2:0] != 3'd7);
      assert (design_match.select_tag[2:0] != 3'd7);
      assert (design_match.diff_tag[2:0] != 3'd7);
      assert (design_match.accum_tag[2:0] != 3'd7);
      assert (design_match.cost_index != 3'd7);
      assert (design_match.cost_q <= 14'd8446);

      // Entry 0 keeps its reset, entry 1 is rewritten by the first insertion, entry 2 by the second
      assert (design_match.entry_vector[10:0] == mutant_match.entry_vector[10:0]);
      if (inserts >= 2'd1) begin
        assert (design_match.entry_vector[21:11] == mutant_match.entry_vector[21:11]);
      end
      if (inserts == 2'd2) begin
        assert (design_match.entry_vector[32:22] == mutant_match.entry_vector[32:22]);
      end

      // Keep the list empty and not ready until two insertions
      if (inserts != 2'd2) begin
        assert (!design_match.set_ready);
        assert (design_match.inserted == 3'(inserts));
        assert (design_match.entry_cost[41:14] == '1);
        assert (design_match.entry_index[8:3] == '1);
      end
      if (inserts == 2'd0) begin
        assert (design_match.entry_cost[13:0] == '1);
        assert (design_match.entry_index[2:0] == '1);
      end

      // Keep the registers that follow the list equal
      assert (`CALW_PATH_STATE(design, u_path_a) == `CALW_PATH_STATE(mutant, u_path_a));
      assert (`CALW_PATH_STATE(design, u_path_b) == `CALW_PATH_STATE(mutant, u_path_b));
      assert ({design_decision.entry_vector, design_decision.total, design_decision.cross_a_ok,
               design_decision.cross_b_ok, design_decision.queue_data} ==
              {mutant_decision.entry_vector, mutant_decision.total, mutant_decision.cross_a_ok,
               mutant_decision.cross_b_ok, mutant_decision.queue_data});
    end
  end

  // Compare every output of the three units in every cycle
  always_comb begin
    if (started) begin
      assert (design_outputs == mutant_outputs);
    end
  end

endmodule
