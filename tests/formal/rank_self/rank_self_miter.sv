// Sequencer against its rank self-comparison mutant

module rank_self_miter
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
  input logic [4:0][2:0] period,
  input logic [11:0] n_wr_ptr,
  input logic [11:0] n1_wr_ptr,
  input logic [11:0] n2_wr_ptr,
  input logic [11:0] n3_wr_ptr,
  input logic [11:0] vin_wr_ptr,
  input logic        prepared,
  input logic        left_read,
  input logic        cross_start,
  input logic        decision_valid
);

  localparam int OUTPUT_BITS = 7 + 8 + 1 + 5 * 12 + 8 + 8 + 8 + 56 + 13 + 13 + 4 + 12 + 12
                             + 8 + 3 + 4 + 2 + 1 + 7 + 6 + 1 + 7 + 1 + 1 + 7 + 1 + 7 + 5;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;
  logic [6:0]             design_field_words;
  logic [6:0]             mutant_field_words;

  // Instantiate both sequencers on the same inputs
  `define CALW_SEQUENCER_PORTS(outputs, words) \
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .cfg_next (cfg_next), .configured (configured), \
    .n_sof_accept (sof_accept[0]), .n_pending (pending[0]), .n_base (n_base), \
    .n_parity (parity[0]), .n_period (period[0]), .n_wr_ptr (n_wr_ptr), .n_discard (outputs[266]), .n_release (outputs[11:0]), \
    .n1_sof_accept (sof_accept[1]), .n1_pending (pending[1]), .n1_base (n1_base), \
    .n1_parity (parity[1]), .n1_period (period[1]), .n1_wr_ptr (n1_wr_ptr), .n1_discard (outputs[267]), .n1_release (outputs[23:12]), \
    .n2_sof_accept (sof_accept[2]), .n2_pending (pending[2]), .n2_base (n2_base), \
    .n2_parity (parity[2]), .n2_period (period[2]), .n2_wr_ptr (n2_wr_ptr), .n2_discard (outputs[268]), .n2_release (outputs[35:24]), \
    .n3_sof_accept (sof_accept[3]), .n3_pending (pending[3]), .n3_base (n3_base), \
    .n3_parity (parity[3]), .n3_period (period[3]), .n3_wr_ptr (n3_wr_ptr), .n3_discard (outputs[269]), .n3_release (outputs[47:36]), \
    .vin_sof_accept (sof_accept[4]), .vin_pending (pending[4]), .vin_base (vin_base), \
    .vin_period (period[4]), .vin_wr_ptr (vin_wr_ptr), .vin_discard (outputs[270]), .vin_release (outputs[59:48]), \
    .writer_words (outputs[66:60]), .writer_rows (outputs[74:67]), .field_start (outputs[75]), \
    .parity_errors (outputs[83:76]), .fields (outputs[91:84]), .field_words (words), \
    .field_rows (outputs[99:92]), .field_penalty (outputs[155:100]), \
    .field_match_threshold (outputs[168:156]), .field_cross_threshold (outputs[181:169]), \
    .field_parity_n (outputs[182]), .field_parity_n1 (outputs[183]), \
    .field_parity_n2 (outputs[184]), .field_parity_n3 (outputs[185]), \
    .field_base_n1 (outputs[197:186]), .field_base_n3 (outputs[209:198]), \
    .row_y (outputs[217:210]), .row_line_n (outputs[220:218]), .row_line_n2 (outputs[224:221]), \
    .row_line_vin (outputs[226:225]), .prepare_start (outputs[227]), \
    .prepare_x (outputs[234:228]), .prepare_updates (outputs[240:235]), .prepared (prepared), \
    .block_issue (outputs[241]), .issue_x (outputs[248:242]), .left_load (outputs[249]), \
    .left_zero (outputs[250]), .left_read (left_read), .cross_start (cross_start), \
    .cross_block_x (outputs[257:251]), .cross_first (outputs[258]), \
    .decision_valid (decision_valid), .decision_x (outputs[265:259])

  calw_sequencer u_design (`CALW_SEQUENCER_PORTS(design_outputs, design_field_words));
  calw_sequencer_mutant u_mutant (`CALW_SEQUENCER_PORTS(mutant_outputs, mutant_field_words));

  // Start from reset, and leave every other input free in every cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare every output in every cycle, field_words included
  always_comb begin
    if (started) begin
      assert (design_outputs == mutant_outputs);
      assert (design_field_words == mutant_field_words);
    end
  end

endmodule
