// Candidate generator against its left_x_high mutant

module left_bound_miter
  import calw_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input config_t     cfg_next,
  input logic        configured,
  input logic [4:0]  sof_accept,
  input logic [4:0]  pending,
  input logic [11:0] n_base,
  input logic [11:0] n1_base,
  input logic [11:0] n2_base,
  input logic [11:0] n3_base,
  input logic [11:0] vin_base,
  input logic [3:0]  parity,
  input logic [11:0] n_wr_ptr,
  input logic [11:0] n1_wr_ptr,
  input logic [11:0] n2_wr_ptr,
  input logic [11:0] n3_wr_ptr,
  input logic [11:0] vin_wr_ptr,
  input logic        left_read,
  input logic        cross_start,
  input logic        decision_valid,
  input logic [6:0]  decision_vx,
  input logic [3:0]  decision_vy,
  input logic [31:0] band_rd_data
);

  logic [6:0]      field_words;
  logic [7:0]      field_rows;
  logic [7:0]      row_y;
  logic [1:0]      row_line_vin;
  logic            prepare_start;
  logic [6:0]      prepare_x;
  logic [5:0]      prepare_updates;
  logic            prepared;
  logic            block_issue;
  logic [6:0]      issue_x;
  logic            left_load;
  logic            left_zero;
  logic [6:0]      decision_x;

  // Sequencer driven by the design's candidate generator
  calw_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .cfg_next (cfg_next), .configured (configured),
    .writer_words (), .writer_rows (), .field_start (),
    .n_sof_accept (sof_accept[0]), .n_pending (pending[0]), .n_base (n_base),
    .n_parity (parity[0]), .n_wr_ptr (n_wr_ptr), .n_release (),
    .n1_sof_accept (sof_accept[1]), .n1_pending (pending[1]), .n1_base (n1_base),
    .n1_parity (parity[1]), .n1_wr_ptr (n1_wr_ptr), .n1_release (),
    .n2_sof_accept (sof_accept[2]), .n2_pending (pending[2]), .n2_base (n2_base),
    .n2_parity (parity[2]), .n2_wr_ptr (n2_wr_ptr), .n2_release (),
    .n3_sof_accept (sof_accept[3]), .n3_pending (pending[3]), .n3_base (n3_base),
    .n3_parity (parity[3]), .n3_wr_ptr (n3_wr_ptr), .n3_release (),
    .vin_sof_accept (sof_accept[4]), .vin_pending (pending[4]), .vin_base (vin_base),
    .vin_wr_ptr (vin_wr_ptr), .vin_release (),
    .parity_errors (), .fields (), .field_words (field_words), .field_rows (field_rows),
    .field_penalty (), .field_match_threshold (), .field_cross_threshold (),
    .field_parity_n (), .field_parity_n1 (), .field_parity_n2 (), .field_parity_n3 (),
    .field_base_n1 (), .field_base_n3 (),
    .row_y (row_y), .row_line_n (), .row_line_n2 (), .row_line_vin (row_line_vin),
    .prepare_start (prepare_start), .prepare_x (prepare_x), .prepare_updates (prepare_updates),
    .prepared (prepared), .block_issue (block_issue), .issue_x (issue_x),
    .left_load (left_load), .left_zero (left_zero), .left_read (left_read),
    .cross_start (cross_start), .cross_block_x (), .cross_first (),
    .decision_valid (decision_valid), .decision_x (decision_x)
  );

  // Both candidate generators on the same inputs
  localparam int OUTPUT_BITS = 1 + 1 + 8 + 28 + 16 + 1 + 14 + 8;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  `define CALW_CANDIDATES_PORTS(outputs) \
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), \
    .field_words (field_words), .field_rows (field_rows), .row_y (row_y), \
    .row_line_vin (row_line_vin), .prepare_start (prepare_start), .prepare_x (prepare_x), \
    .prepare_updates (prepare_updates), .prepared (outputs[0]), \
    .band_rd_en (outputs[1]), .band_rd_addr (outputs[9:2]), .band_rd_data (band_rd_data), \
    .block_issue (block_issue), .issue_vx (outputs[37:10]), .issue_vy (outputs[53:38]), \
    .left_load (left_load), .left_zero (left_zero), .left_valid (outputs[54]), \
    .left_vx (outputs[68:55]), .left_vy (outputs[76:69]), \
    .decision_valid (decision_valid), .decision_vx (decision_vx), .decision_vy (decision_vy), \
    .decision_x (decision_x)

  calw_candidates u_design (`CALW_CANDIDATES_PORTS(design_outputs));
  calw_candidates_mutant u_mutant (`CALW_CANDIDATES_PORTS(mutant_outputs));

  assign prepared = design_outputs[0];

  // Split the outputs at the left pair
  // The script checks that no mutant output outside the left pair is driven from left_x_high,
  // so only the left pair is compared and the rest of both copies is removed.
  logic [21:0] design_left;
  logic [21:0] mutant_left;
  logic [54:0] mutant_other;

  assign design_left  = design_outputs[76:55];
  assign mutant_left  = mutant_outputs[76:55];
  assign mutant_other = mutant_outputs[54:0];

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Track the blocks between match and decision
  logic issued;
  logic left_loaded;
  logic outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued      <= 1'b0;
      left_loaded <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      if (block_issue) begin
        issued <= 1'b1;
      end else if (cross_start) begin
        issued <= 1'b0;
      end
      if (block_issue) begin
        left_loaded <= 1'b0;
      end else if (left_load) begin
        left_loaded <= 1'b1;
      end
      if (cross_start) begin
        outstanding <= 1'b1;
      end else if (decision_valid) begin
        outstanding <= 1'b0;
      end
    end
  end

  // Behave as the match, cross-check and decision do
  // A decision keeps inside the bounds of its own block, as the cross-check asserts for
  // every vector it takes, and the left decision of a block follows that block's issue.
  logic signed [6:0] decision_signed;

  assign decision_signed = signed'(decision_vx);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!cross_start || (issued && left_loaded && !outstanding && !decision_valid));
    assume (!decision_valid || outstanding);
    assume (!decision_valid || (int'(decision_signed) <= 32 && int'(decision_signed) <= 8 * int'(decision_x)));
    assume (!(decision_valid && u_sequencer.decision_has_next) || u_sequencer.left_waiting);
  end

  // Compare the left pair
  always_comb begin
    if (started) begin
      assert (design_left == mutant_left);
    end
  end

  // Bound of a block in the design, x high
  function automatic logic signed [6:0] high_bound(input logic [6:0] x);
    return (x >= 7'd4) ? 7'sd32 : signed'({2'b00, x[1:0], 3'b000});
  endfunction

  localparam logic [2:0] RUN = 3'd4;

  logic       busy;
  logic       waiting;
  logic       has_next;
  logic [2:0] state;
  logic [6:0] context_x;
  logic [6:0] match_x;
  logic [6:0] decision_block;
  logic [6:0] prepare_count;

  assign busy           = u_sequencer.context_busy;
  assign waiting        = u_sequencer.left_waiting;
  assign has_next       = u_sequencer.decision_has_next;
  assign state          = u_sequencer.state;
  assign context_x      = u_sequencer.context_x;
  assign match_x        = u_sequencer.match_x;
  assign decision_block = u_sequencer.decision_block;
  assign prepare_count  = u_sequencer.prepare_count;

  // Strengthen the induction
  // These hold in every reachable state, and k-induction needs them to rule out states that
  // reset cannot reach. They are proved together with the comparison above.
  always_comb begin
    if (started) begin
      // Registers outside the mutated cone
      assert (u_mutant.next_x_low == u_design.next_x_low);
      assert (u_mutant.next_x_high == u_design.next_x_high);
      assert (u_mutant.next_y_low == u_design.next_y_low);
      assert (u_mutant.next_y_high == u_design.next_y_high);
      assert (u_mutant.next_update_left == u_design.next_update_left);
      assert (u_mutant.left_x_low == u_design.left_x_low);
      assert (u_mutant.left_y_low == u_design.left_y_low);
      assert (u_mutant.left_y_high == u_design.left_y_high);
      assert (u_mutant.left_update == u_design.left_update);

      // Upper x bounds
      assert (u_design.next_x_high == high_bound(context_x));
      assert (u_design.left_x_high == high_bound(match_x));
      assert (u_mutant.left_x_high == (u_design.prepare_stage[0] ? high_bound(match_x) : high_bound(context_x)));

      // Preparation of one block at a time
      assert ($countones(u_design.prepare_stage) <= 1);
      assert (u_design.prepare_stage == 3'b000 || (busy && !u_design.prepared));
      assert (!u_design.prepared || busy);
      assert (!busy || state == RUN);
      assert (!busy || context_x < field_words);
      assert (!busy || prepare_count == context_x + 7'd1);
      assert (!busy || context_x == match_x + 7'd1 || context_x == 7'd0);
      assert (busy || match_x == context_x);
      assert (busy || state != RUN || prepare_count == 7'd0 || prepare_count == match_x + 7'd1);
      assert (state != RUN || prepare_count <= field_words);

      // Issued block and its left pair
      assert (!issued || state == RUN);
      assert (!issued || match_x < field_words);
      assert (!(issued && busy) || context_x == match_x + 7'd1);
      assert (!waiting || issued);
      assert (!waiting || !left_loaded);
      assert (!waiting || state == RUN);
      assert (!waiting || has_next);
      assert (!waiting || match_x != 7'd0);
      assert (!waiting || match_x == decision_block + 7'd1);
      assert (!waiting || (busy ? context_x == match_x + 7'd1 : context_x == match_x));
      assert (!waiting || prepare_count == match_x + (busy ? 7'd2 : 7'd1));

      // Outstanding decision
      assert (!outstanding || state == RUN);
      assert (!outstanding || (issued ? decision_block + 7'd1 == match_x : decision_block == match_x));
      assert (!(outstanding && busy) || context_x == match_x + 7'd1);
      assert (!outstanding || has_next == (decision_block != field_words - 7'd1));
    end
  end

endmodule
