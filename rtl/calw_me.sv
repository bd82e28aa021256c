// Calw-ME motion estimator

module calw_me
  import calw_pkg::*;
#(
  parameter int CROSS_VECTORS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        ahb_hresetn,

  input  logic        line_n_valid,
  output logic        line_n_ready,
  input  logic [63:0] line_n_data,
  input  logic        line_n_sof,
  input  logic        line_n_bottom,
  input  logic [2:0]  line_n_period,

  input  logic        line_n1_valid,
  output logic        line_n1_ready,
  input  logic [63:0] line_n1_data,
  input  logic        line_n1_sof,
  input  logic        line_n1_bottom,
  input  logic [2:0]  line_n1_period,

  input  logic        line_n2_valid,
  output logic        line_n2_ready,
  input  logic [63:0] line_n2_data,
  input  logic        line_n2_sof,
  input  logic        line_n2_bottom,
  input  logic [2:0]  line_n2_period,

  input  logic        line_n3_valid,
  output logic        line_n3_ready,
  input  logic [63:0] line_n3_data,
  input  logic        line_n3_sof,
  input  logic        line_n3_bottom,
  input  logic [2:0]  line_n3_period,

  input  logic        vin_valid,
  output logic        vin_ready,
  input  logic [31:0] vin_data,
  input  logic        vin_sof,
  input  logic [2:0]  vin_period,

  output logic        vout_valid,
  input  logic        vout_ready,
  output logic [31:0] vout_data,
  output logic        vout_sof,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan insertion connects the chains after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Core reset
  logic core_rst_n;

  calw_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Register bank and configuration snapshot
  config_t bank;
  config_t cfg_next;
  status_t status;
  status_t status_copy;
  logic    bank_pending;
  logic    snapshot_taken;
  logic    snapshot_in_flight;
  logic    configured;
  logic    clearing;

  calw_regs u_regs (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .bank           (bank),
    .pending        (bank_pending),
    .snapshot_taken (snapshot_taken),
    .in_flight      (snapshot_in_flight),
    .status         (status_copy)
  );

  calw_config_sync u_config_sync (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .scan_en        (scan_en),
    .bank           (bank),
    .pending        (bank_pending),
    .snapshot_taken (snapshot_taken),
    .in_flight      (snapshot_in_flight),
    .status_copy    (status_copy),
    .cfg_next       (cfg_next),
    .configured     (configured),
    .clearing       (clearing),
    .status         (status)
  );

  // Field set and stream handshake
  logic [6:0]  writer_words;
  logic [7:0]  writer_rows;
  logic        field_start;
  logic [4:0]      stream_hold;

  logic        n_sof_accept;
  logic        n_pending;
  logic [11:0] n_base;
  logic        n_parity;
  logic [2:0]  n_period;
  logic        n_discard;
  logic [11:0] n_wr_ptr;
  logic [11:0] n_release;

  logic        n1_sof_accept;
  logic        n1_pending;
  logic [11:0] n1_base;
  logic        n1_parity;
  logic [2:0]  n1_period;
  logic        n1_discard;
  logic [11:0] n1_wr_ptr;
  logic [11:0] n1_release;

  logic        n2_sof_accept;
  logic        n2_pending;
  logic [11:0] n2_base;
  logic        n2_parity;
  logic [2:0]  n2_period;
  logic        n2_discard;
  logic [11:0] n2_wr_ptr;
  logic [11:0] n2_release;

  logic        n3_sof_accept;
  logic        n3_pending;
  logic [11:0] n3_base;
  logic        n3_parity;
  logic [2:0]  n3_period;
  logic        n3_discard;
  logic [11:0] n3_wr_ptr;
  logic [11:0] n3_release;

  logic        vin_sof_accept;
  logic        vin_pending;
  logic [11:0] vin_base;
  logic [2:0]  vin_period_taken;
  logic        vin_discard;
  logic [11:0] vin_wr_ptr;
  logic [11:0] vin_release;

  // Window write ports
  logic        n_wr_valid;
  logic [11:0] n_wr_line;
  logic [6:0]  n_wr_word;
  logic [63:0] n_wr_data;
  logic        n_wr_ready;

  logic        n1_wr_valid;
  logic [11:0] n1_wr_line;
  logic [6:0]  n1_wr_word;
  logic [63:0] n1_wr_data;
  logic        n1_wr_ready;

  logic        n2_wr_valid;
  logic [11:0] n2_wr_line;
  logic [6:0]  n2_wr_word;
  logic [63:0] n2_wr_data;
  logic        n2_wr_ready;

  logic        n3_wr_valid;
  logic [11:0] n3_wr_line;
  logic [6:0]  n3_wr_word;
  logic [63:0] n3_wr_data;
  logic        n3_wr_ready;

  // Window read ports
  logic        n_rd_en;
  logic [9:0]  n_rd_addr;
  logic [63:0] n_rd_data;
  logic [63:0] n_rd_data_unused;

  logic        n1_rd_en_even;
  logic [9:0]  n1_rd_addr_even;
  logic        n1_rd_en_odd;
  logic [9:0]  n1_rd_addr_odd;
  logic [63:0] n1_rd_data_even;
  logic [63:0] n1_rd_data_odd;

  logic        n2_rd_en_even;
  logic [9:0]  n2_rd_addr_even;
  logic        n2_rd_en_odd;
  logic [9:0]  n2_rd_addr_odd;
  logic [63:0] n2_rd_data_even;
  logic [63:0] n2_rd_data_odd;

  logic        n3_rd_en_even;
  logic [9:0]  n3_rd_addr_even;
  logic        n3_rd_en_odd;
  logic [9:0]  n3_rd_addr_odd;
  logic [63:0] n3_rd_data_even;
  logic [63:0] n3_rd_data_odd;

  logic        band_rd_en;
  logic [7:0]  band_rd_addr;
  logic [31:0] band_rd_data;

  // Status counters
  logic [4:0][7:0] early_starts;
  logic [4:0][7:0] extra_beats;
  logic [4:0][7:0] discards;
  logic [7:0]      parity_errors;
  logic [7:0]      fields;

  assign status.early_starts  = early_starts;
  assign status.extra_beats   = extra_beats;
  assign status.discards      = discards;
  assign status.parity_errors = parity_errors;
  assign status.fields        = fields;

  // Line writers
  calw_line_writer #(.WIDTH(64), .VECTOR(1'b0), .RING_LOG2(3)) u_writer_n (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (configured),
    .in_valid      (line_n_valid),
    .in_ready      (line_n_ready),
    .in_data       (line_n_data),
    .in_sof        (line_n_sof),
    .in_bottom     (line_n_bottom),
    .in_period     (line_n_period),
    .words         (writer_words),
    .rows          (writer_rows),
    .sof_accept    (n_sof_accept),
    .hold          (stream_hold[0]),
    .field_start   (field_start),
    .release_ptr   (n_release),
    .pending       (n_pending),
    .base          (n_base),
    .parity        (n_parity),
    .period        (n_period),
    .discard       (n_discard),
    .wr_ptr        (n_wr_ptr),
    .wr_valid      (n_wr_valid),
    .wr_line       (n_wr_line),
    .wr_word       (n_wr_word),
    .wr_data       (n_wr_data),
    .wr_ready      (n_wr_ready),
    .early_count   (early_starts[0]),
    .extra_count   (extra_beats[0]),
    .discard_count (discards[0])
  );

  calw_line_writer #(.WIDTH(64), .VECTOR(1'b0), .RING_LOG2(4)) u_writer_n1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (configured),
    .in_valid      (line_n1_valid),
    .in_ready      (line_n1_ready),
    .in_data       (line_n1_data),
    .in_sof        (line_n1_sof),
    .in_bottom     (line_n1_bottom),
    .in_period     (line_n1_period),
    .words         (writer_words),
    .rows          (writer_rows),
    .sof_accept    (n1_sof_accept),
    .hold          (stream_hold[1]),
    .field_start   (field_start),
    .release_ptr   (n1_release),
    .pending       (n1_pending),
    .base          (n1_base),
    .parity        (n1_parity),
    .period        (n1_period),
    .discard       (n1_discard),
    .wr_ptr        (n1_wr_ptr),
    .wr_valid      (n1_wr_valid),
    .wr_line       (n1_wr_line),
    .wr_word       (n1_wr_word),
    .wr_data       (n1_wr_data),
    .wr_ready      (n1_wr_ready),
    .early_count   (early_starts[1]),
    .extra_count   (extra_beats[1]),
    .discard_count (discards[1])
  );

  calw_line_writer #(.WIDTH(64), .VECTOR(1'b0), .RING_LOG2(4)) u_writer_n2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (configured),
    .in_valid      (line_n2_valid),
    .in_ready      (line_n2_ready),
    .in_data       (line_n2_data),
    .in_sof        (line_n2_sof),
    .in_bottom     (line_n2_bottom),
    .in_period     (line_n2_period),
    .words         (writer_words),
    .rows          (writer_rows),
    .sof_accept    (n2_sof_accept),
    .hold          (stream_hold[2]),
    .field_start   (field_start),
    .release_ptr   (n2_release),
    .pending       (n2_pending),
    .base          (n2_base),
    .parity        (n2_parity),
    .period        (n2_period),
    .discard       (n2_discard),
    .wr_ptr        (n2_wr_ptr),
    .wr_valid      (n2_wr_valid),
    .wr_line       (n2_wr_line),
    .wr_word       (n2_wr_word),
    .wr_data       (n2_wr_data),
    .wr_ready      (n2_wr_ready),
    .early_count   (early_starts[2]),
    .extra_count   (extra_beats[2]),
    .discard_count (discards[2])
  );

  calw_line_writer #(.WIDTH(64), .VECTOR(1'b0), .RING_LOG2(4)) u_writer_n3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (configured),
    .in_valid      (line_n3_valid),
    .in_ready      (line_n3_ready),
    .in_data       (line_n3_data),
    .in_sof        (line_n3_sof),
    .in_bottom     (line_n3_bottom),
    .in_period     (line_n3_period),
    .words         (writer_words),
    .rows          (writer_rows),
    .sof_accept    (n3_sof_accept),
    .hold          (stream_hold[3]),
    .field_start   (field_start),
    .release_ptr   (n3_release),
    .pending       (n3_pending),
    .base          (n3_base),
    .parity        (n3_parity),
    .period        (n3_period),
    .discard       (n3_discard),
    .wr_ptr        (n3_wr_ptr),
    .wr_valid      (n3_wr_valid),
    .wr_line       (n3_wr_line),
    .wr_word       (n3_wr_word),
    .wr_data       (n3_wr_data),
    .wr_ready      (n3_wr_ready),
    .early_count   (early_starts[3]),
    .extra_count   (extra_beats[3]),
    .discard_count (discards[3])
  );

  // Windows
  calw_window #(.SPLIT(1'b0)) u_window_n (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_valid     (n_wr_valid),
    .wr_line      (n_wr_line),
    .wr_word      (n_wr_word),
    .wr_data      (n_wr_data),
    .wr_ready     (n_wr_ready),
    .rd_en_even   (n_rd_en),
    .rd_addr_even (n_rd_addr),
    .rd_en_odd    (1'b0),
    .rd_addr_odd  (10'd0),
    .rd_data_even (n_rd_data),
    .rd_data_odd  (n_rd_data_unused)
  );

  calw_window #(.SPLIT(1'b1)) u_window_n1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_valid     (n1_wr_valid),
    .wr_line      (n1_wr_line),
    .wr_word      (n1_wr_word),
    .wr_data      (n1_wr_data),
    .wr_ready     (n1_wr_ready),
    .rd_en_even   (n1_rd_en_even),
    .rd_addr_even (n1_rd_addr_even),
    .rd_en_odd    (n1_rd_en_odd),
    .rd_addr_odd  (n1_rd_addr_odd),
    .rd_data_even (n1_rd_data_even),
    .rd_data_odd  (n1_rd_data_odd)
  );

  calw_window #(.SPLIT(1'b1)) u_window_n2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_valid     (n2_wr_valid),
    .wr_line      (n2_wr_line),
    .wr_word      (n2_wr_word),
    .wr_data      (n2_wr_data),
    .wr_ready     (n2_wr_ready),
    .rd_en_even   (n2_rd_en_even),
    .rd_addr_even (n2_rd_addr_even),
    .rd_en_odd    (n2_rd_en_odd),
    .rd_addr_odd  (n2_rd_addr_odd),
    .rd_data_even (n2_rd_data_even),
    .rd_data_odd  (n2_rd_data_odd)
  );

  calw_window #(.SPLIT(1'b1)) u_window_n3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .wr_valid     (n3_wr_valid),
    .wr_line      (n3_wr_line),
    .wr_word      (n3_wr_word),
    .wr_data      (n3_wr_data),
    .wr_ready     (n3_wr_ready),
    .rd_en_even   (n3_rd_en_even),
    .rd_addr_even (n3_rd_addr_even),
    .rd_en_odd    (n3_rd_en_odd),
    .rd_addr_odd  (n3_rd_addr_odd),
    .rd_data_even (n3_rd_data_even),
    .rd_data_odd  (n3_rd_data_odd)
  );

  // Previous vector field
  calw_vector_band u_vector_band (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (configured),
    .vin_valid     (vin_valid),
    .vin_ready     (vin_ready),
    .vin_data      (vin_data),
    .vin_sof       (vin_sof),
    .vin_period    (vin_period),
    .words         (writer_words),
    .rows          (writer_rows),
    .sof_accept    (vin_sof_accept),
    .hold          (stream_hold[4]),
    .field_start   (field_start),
    .release_ptr   (vin_release),
    .pending       (vin_pending),
    .base          (vin_base),
    .period        (vin_period_taken),
    .discard       (vin_discard),
    .wr_ptr        (vin_wr_ptr),
    .early_count   (early_starts[4]),
    .extra_count   (extra_beats[4]),
    .discard_count (discards[4]),
    .rd_en         (band_rd_en),
    .rd_addr       (band_rd_addr),
    .rd_data       (band_rd_data)
  );

  // Engine control
  logic [6:0]      field_words;
  logic [7:0]      field_rows;
  logic [6:0][7:0] field_penalty;
  logic [12:0]     field_match_threshold;
  logic [12:0]     field_cross_threshold;
  logic            field_parity_n;
  logic            field_parity_n1;
  logic            field_parity_n2;
  logic            field_parity_n3;
  logic [11:0]     field_base_n1;
  logic [11:0]     field_base_n3;
  logic [7:0]      row_y;
  logic [2:0]      row_line_n;
  logic [3:0]      row_line_n2;
  logic [1:0]      row_line_vin;
  logic            prepare_start;
  logic [6:0]      prepare_x;
  logic [5:0]      prepare_updates;
  logic            prepared;
  logic            block_issue;
  logic [6:0]      issue_x;
  logic            left_load;
  logic            left_zero;
  logic            left_read;
  logic            cross_start;
  logic [6:0]      cross_block_x;
  logic            cross_first;
  logic            decision_valid;
  logic [6:0]      decision_x;

  // Keep the sources within three periods of each other, so that the three-bit numbers order them
  calw_stream_order u_stream_order (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clear      (clearing & ~configured),
    .in_valid   ({vin_valid, line_n3_valid, line_n2_valid, line_n1_valid, line_n_valid}),
    .in_ready   ({vin_ready, line_n3_ready, line_n2_ready, line_n1_ready, line_n_ready}),
    .in_sof     ({vin_sof, line_n3_sof, line_n2_sof, line_n1_sof, line_n_sof}),
    .in_period  ({vin_period, line_n3_period, line_n2_period, line_n1_period, line_n_period}),
    .pending    ({vin_pending, n3_pending, n2_pending, n1_pending, n_pending}),
    .field_start(field_start),
    .discard    ({vin_discard, n3_discard, n2_discard, n1_discard, n_discard}),
    .hold       (stream_hold)
  );

  calw_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cfg_next              (cfg_next),
    .configured            (configured),
    .writer_words          (writer_words),
    .writer_rows           (writer_rows),
    .field_start           (field_start),
    .n_sof_accept          (n_sof_accept),
    .n_pending             (n_pending),
    .n_base                (n_base),
    .n_parity              (n_parity),
    .n_period              (n_period),
    .n_wr_ptr              (n_wr_ptr),
    .n_release             (n_release),
    .n_discard             (n_discard),
    .n1_sof_accept         (n1_sof_accept),
    .n1_pending            (n1_pending),
    .n1_base               (n1_base),
    .n1_parity             (n1_parity),
    .n1_period             (n1_period),
    .n1_wr_ptr             (n1_wr_ptr),
    .n1_release            (n1_release),
    .n1_discard            (n1_discard),
    .n2_sof_accept         (n2_sof_accept),
    .n2_pending            (n2_pending),
    .n2_base               (n2_base),
    .n2_parity             (n2_parity),
    .n2_period             (n2_period),
    .n2_wr_ptr             (n2_wr_ptr),
    .n2_release            (n2_release),
    .n2_discard            (n2_discard),
    .n3_sof_accept         (n3_sof_accept),
    .n3_pending            (n3_pending),
    .n3_base               (n3_base),
    .n3_parity             (n3_parity),
    .n3_period             (n3_period),
    .n3_wr_ptr             (n3_wr_ptr),
    .n3_release            (n3_release),
    .n3_discard            (n3_discard),
    .vin_sof_accept        (vin_sof_accept),
    .vin_pending           (vin_pending),
    .vin_base              (vin_base),
    .vin_period            (vin_period_taken),
    .vin_wr_ptr            (vin_wr_ptr),
    .vin_release           (vin_release),
    .vin_discard           (vin_discard),
    .parity_errors         (parity_errors),
    .fields                (fields),
    .field_words           (field_words),
    .field_rows            (field_rows),
    .field_penalty         (field_penalty),
    .field_match_threshold (field_match_threshold),
    .field_cross_threshold (field_cross_threshold),
    .field_parity_n        (field_parity_n),
    .field_parity_n1       (field_parity_n1),
    .field_parity_n2       (field_parity_n2),
    .field_parity_n3       (field_parity_n3),
    .field_base_n1         (field_base_n1),
    .field_base_n3         (field_base_n3),
    .row_y                 (row_y),
    .row_line_n            (row_line_n),
    .row_line_n2           (row_line_n2),
    .row_line_vin          (row_line_vin),
    .prepare_start            (prepare_start),
    .prepare_x                (prepare_x),
    .prepare_updates          (prepare_updates),
    .prepared            (prepared),
    .block_issue             (block_issue),
    .issue_x               (issue_x),
    .left_load              (left_load),
    .left_zero              (left_zero),
    .left_read              (left_read),
    .cross_start              (cross_start),
    .cross_block_x            (cross_block_x),
    .cross_first              (cross_first),
    .decision_valid             (decision_valid),
    .decision_x           (decision_x)
  );

  // Candidates
  logic [27:0] issue_vx;
  logic [15:0] issue_vy;
  logic        left_valid;
  logic [13:0] left_vx;
  logic [7:0]  left_vy;
  logic [6:0]  decision_vx;
  logic [3:0]  decision_vy;

  calw_candidates u_candidates (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .field_words  (field_words),
    .field_rows   (field_rows),
    .row_y        (row_y),
    .row_line_vin (row_line_vin),
    .prepare_start   (prepare_start),
    .prepare_x       (prepare_x),
    .prepare_updates (prepare_updates),
    .prepared   (prepared),
    .band_rd_en   (band_rd_en),
    .band_rd_addr (band_rd_addr),
    .band_rd_data (band_rd_data),
    .block_issue    (block_issue),
    .issue_vx       (issue_vx),
    .issue_vy       (issue_vy),
    .left_load     (left_load),
    .left_zero     (left_zero),
    .left_valid    (left_valid),
    .left_vx       (left_vx),
    .left_vy       (left_vy),
    .decision_valid    (decision_valid),
    .decision_vx       (decision_vx),
    .decision_vy       (decision_vy),
    .decision_x  (decision_x)
  );

  // Match engine
  logic                        cross_busy;
  logic [CROSS_VECTORS*7-1:0]  best_vx;
  logic [CROSS_VECTORS*4-1:0]  best_vy;
  logic [CROSS_VECTORS*14-1:0] best_cost;
  logic [CROSS_VECTORS*13-1:0] best_sad;
  logic [255:0]                ref_n;
  logic [255:0]                ref_n2;

  calw_match #(.CROSS_VECTORS(CROSS_VECTORS)) u_match (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .field_penalty   (field_penalty),
    .row_line_n      (row_line_n),
    .row_line_n2     (row_line_n2),
    .block_issue       (block_issue),
    .issue_x         (issue_x),
    .issue_vx          (issue_vx),
    .issue_vy          (issue_vy),
    .left_valid       (left_valid),
    .left_vx          (left_vx),
    .left_vy          (left_vy),
    .left_read        (left_read),
    .n_rd_en         (n_rd_en),
    .n_rd_addr       (n_rd_addr),
    .n_rd_data       (n_rd_data),
    .n2_rd_en_even   (n2_rd_en_even),
    .n2_rd_addr_even (n2_rd_addr_even),
    .n2_rd_en_odd    (n2_rd_en_odd),
    .n2_rd_addr_odd  (n2_rd_addr_odd),
    .n2_rd_data_even (n2_rd_data_even),
    .n2_rd_data_odd  (n2_rd_data_odd),
    .cross_busy         (cross_busy),
    .cross_start        (cross_start),
    .best_vx         (best_vx),
    .best_vy         (best_vy),
    .best_cost       (best_cost),
    .best_sad        (best_sad),
    .ref_n           (ref_n),
    .ref_n2          (ref_n2)
  );

  // Cross-check
  logic                        cross_done;
  logic [CROSS_VECTORS*13-1:0] cross_sad_a;
  logic [CROSS_VECTORS*13-1:0] cross_sad_b;

  calw_cross_check #(.CROSS_VECTORS(CROSS_VECTORS)) u_cross_check (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (cross_start),
    .busy            (cross_busy),
    .block_x         (cross_block_x),
    .block_y         (row_y),
    .vec_x           (best_vx),
    .vec_y           (best_vy),
    .ref_n           (ref_n),
    .ref_n2          (ref_n2),
    .words           (field_words),
    .rows            (field_rows),
    .base_n1         (field_base_n1),
    .base_n3         (field_base_n3),
    .parity_n        (field_parity_n),
    .parity_n1       (field_parity_n1),
    .parity_n2       (field_parity_n2),
    .parity_n3       (field_parity_n3),
    .n1_rd_en_even   (n1_rd_en_even),
    .n1_rd_addr_even (n1_rd_addr_even),
    .n1_rd_en_odd    (n1_rd_en_odd),
    .n1_rd_addr_odd  (n1_rd_addr_odd),
    .n1_rd_data_even (n1_rd_data_even),
    .n1_rd_data_odd  (n1_rd_data_odd),
    .n3_rd_en_even   (n3_rd_en_even),
    .n3_rd_addr_even (n3_rd_addr_even),
    .n3_rd_en_odd    (n3_rd_en_odd),
    .n3_rd_addr_odd  (n3_rd_addr_odd),
    .n3_rd_data_even (n3_rd_data_even),
    .n3_rd_data_odd  (n3_rd_data_odd),
    .done            (cross_done),
    .sad_a           (cross_sad_a),
    .sad_b           (cross_sad_b)
  );

  // Decision and output queue
  calw_decision #(.CROSS_VECTORS(CROSS_VECTORS)) u_decision (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .field_match_threshold (field_match_threshold),
    .field_cross_threshold (field_cross_threshold),
    .field_parity_n        (field_parity_n),
    .cross_start              (cross_start),
    .cross_first              (cross_first),
    .best_vx               (best_vx),
    .best_vy               (best_vy),
    .best_cost             (best_cost),
    .best_sad              (best_sad),
    .cross_done               (cross_done),
    .cross_sad_a              (cross_sad_a),
    .cross_sad_b              (cross_sad_b),
    .decision_valid             (decision_valid),
    .decision_vx                (decision_vx),
    .decision_vy                (decision_vy),
    .vout_valid            (vout_valid),
    .vout_ready            (vout_ready),
    .vout_data             (vout_data),
    .vout_sof              (vout_sof)
  );

endmodule
