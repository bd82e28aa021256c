// Field, row and block sequencer

module calw_sequencer
  import calw_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  config_t         cfg_next,
  input  logic            configured,

  output logic [6:0]      writer_words,
  output logic [7:0]      writer_rows,
  output logic            field_start,

  input  logic            n_sof_accept,
  input  logic            n_pending,
  input  logic [11:0]     n_base,
  input  logic            n_parity,
  input  logic [2:0]      n_period,
  input  logic [11:0]     n_wr_ptr,
  output logic [11:0]     n_release,
  output logic            n_discard,

  input  logic            n1_sof_accept,
  input  logic            n1_pending,
  input  logic [11:0]     n1_base,
  input  logic            n1_parity,
  input  logic [2:0]      n1_period,
  input  logic [11:0]     n1_wr_ptr,
  output logic [11:0]     n1_release,
  output logic            n1_discard,

  input  logic            n2_sof_accept,
  input  logic            n2_pending,
  input  logic [11:0]     n2_base,
  input  logic            n2_parity,
  input  logic [2:0]      n2_period,
  input  logic [11:0]     n2_wr_ptr,
  output logic [11:0]     n2_release,
  output logic            n2_discard,

  input  logic            n3_sof_accept,
  input  logic            n3_pending,
  input  logic [11:0]     n3_base,
  input  logic            n3_parity,
  input  logic [2:0]      n3_period,
  input  logic [11:0]     n3_wr_ptr,
  output logic [11:0]     n3_release,
  output logic            n3_discard,

  input  logic            vin_sof_accept,
  input  logic            vin_pending,
  input  logic [11:0]     vin_base,
  input  logic [2:0]      vin_period,
  input  logic [11:0]     vin_wr_ptr,
  output logic [11:0]     vin_release,
  output logic            vin_discard,

  output logic [7:0]      parity_errors,
  output logic [7:0]      fields,

  output logic [6:0]      field_words,
  output logic [7:0]      field_rows,
  output logic [6:0][7:0] field_penalty,
  output logic [12:0]     field_match_threshold,
  output logic [12:0]     field_cross_threshold,
  output logic            field_parity_n,
  output logic            field_parity_n1,
  output logic            field_parity_n2,
  output logic            field_parity_n3,
  output logic [11:0]     field_base_n1,
  output logic [11:0]     field_base_n3,

  output logic [7:0]      row_y,
  output logic [2:0]      row_line_n,
  output logic [3:0]      row_line_n2,
  output logic [1:0]      row_line_vin,

  output logic            prepare_start,
  output logic [6:0]      prepare_x,
  output logic [5:0]      prepare_updates,
  input  logic            prepared,
  output logic            block_issue,
  output logic [6:0]      issue_x,
  output logic            left_load,
  output logic            left_zero,
  input  logic            left_read,

  input  logic            cross_start,
  output logic [6:0]      cross_block_x,
  output logic            cross_first,
  input  logic            decision_valid,
  output logic [6:0]      decision_x
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    SETUP,
    WAIT,
    RUN
  } state_t;

  state_t      state;

  // Field set and engine copy
  logic        set_open;
  config_t     field_set;
  logic        sof_any;
  logic        all_pending;
  logic [15:0] lfsr;
  logic [11:0] base_n;
  logic [11:0] base_n2;
  logic [11:0] base_vin;
  logic [9:0]  field_lines;

  // Period alignment
  logic            compare;
  logic            aligned;
  logic [4:0][2:0] rank;
  logic [4:0]      behind;
  logic [4:0]      discard;

  // Readiness of the next row
  logic [11:0] delivered_n;
  logic [11:0] delivered_n1;
  logic [11:0] delivered_n2;
  logic [11:0] delivered_n3;
  logic [11:0] delivered_vin;
  logic [9:0]  need_n;
  logic [9:0]  need_older;
  logic [7:0]  need_vin;
  logic        row_ready;
  logic [9:0]  row_line;
  logic [9:0]  row_line_next;
  logic [7:0]  temporal_row;
  logic        parity_error;

  // Blocks of the current row
  logic [6:0]  prepare_count;
  logic        context_busy;
  logic [6:0]  context_x;
  logic        issue_open;
  logic [6:0]  match_x;
  logic [6:0]  decision_block;
  logic        decision_has_next;
  logic        left_waiting;
  logic        row_done;
  logic        last_row;

  // Next values of the gated groups
  state_t          state_next;
  config_t         field_set_next;
  logic            field_set_enable;
  logic            field_set_clk;
  logic [6:0]      field_words_next;
  logic [7:0]      field_rows_next;
  logic [6:0][7:0] field_penalty_next;
  logic [12:0]     field_match_threshold_next;
  logic [12:0]     field_cross_threshold_next;
  logic            field_parity_n_next;
  logic            field_parity_n1_next;
  logic            field_parity_n2_next;
  logic            field_parity_n3_next;
  logic [11:0]     base_n_next;
  logic [11:0]     field_base_n1_next;
  logic [11:0]     base_n2_next;
  logic [11:0]     field_base_n3_next;
  logic [11:0]     base_vin_next;
  logic [7:0]      parity_errors_next;
  logic [7:0]      fields_next;
  logic            start_enable;
  logic            start_unchanged;
  logic            start_clk;
  logic [2:0]      row_line_n_next;
  logic [3:0]      row_line_n2_next;
  logic [1:0]      row_line_vin_next;
  logic [9:0]      need_n_next;
  logic [9:0]      need_older_next;
  logic [7:0]      need_vin_next;
  logic            setup_enable;
  logic            setup_unchanged;
  logic            setup_clk;
  logic [7:0]      row_y_next;
  logic [11:0]     n_release_next;
  logic [11:0]     n1_release_next;
  logic [11:0]     n2_release_next;
  logic [11:0]     n3_release_next;
  logic [11:0]     vin_release_next;
  logic            release_enable;
  logic            release_unchanged;
  logic            release_clk;
  logic [15:0]     lfsr_next;
  logic            lfsr_enable;
  logic            lfsr_clk;

  // Recursion loop measurement
  logic        loop_open;
  logic [3:0]  loop_count;
  logic [3:0]  recursion_latency;

  assign sof_any     = n_sof_accept || n1_sof_accept || n2_sof_accept || n3_sof_accept || vin_sof_accept;
  assign all_pending = n_pending && n1_pending && n2_pending && n3_pending && vin_pending;

  // Offer the writers the geometry of the field being opened
  assign writer_words = set_open ? field_set.words : cfg_next.words;
  assign writer_rows  = set_open ? field_set.rows : cfg_next.rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_open <= 1'b0;
    end else begin
      if (field_start) begin
        set_open <= 1'b0;
      end else if (sof_any) begin
        set_open <= 1'b1;
      end
    end
  end

  // Field set behind its clock gate
  // The gates below also open during reset. A simulation that starts in reset sees no reset
  // edge, so the gated flops take their reset values only from a clock edge.
  assign field_set_enable = (sof_any && !set_open) || !rst_n;
  assign field_set_next   = (sof_any && !set_open) ? cfg_next : field_set;

  calw_clock_gate u_gate_field_set (
    .clk         (clk),
    .enable      (field_set_enable),
    .test_enable (scan_en),
    .gated_clk   (field_set_clk)
  );

  always_ff @(posedge field_set_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_set <= '0;
    end else begin
      field_set <= field_set_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !field_set_enable) begin
      assert (field_set_next === field_set);
    end
  end

  // Rank each waiting field against n
  // Rank 0 is three periods behind n and rank 7 four ahead, so a difference of 4 counts as ahead.
  assign rank[0] = 3'd3;
  assign rank[1] = n1_period - n_period + 3'd3;
  assign rank[2] = n2_period - n_period + 3'd3;
  assign rank[3] = n3_period - n_period + 3'd3;
  assign rank[4] = vin_period - n_period + 3'd3;

  // Find the streams behind the furthest ahead
  always_comb begin
    behind = '0;
    for (int stream = 0; stream < 5; stream++) begin
      for (int other = 0; other < 5; other++) begin
        if (rank[other] > rank[stream]) begin
          behind[stream] = 1'b1;
        end
      end
    end
  end

  assign compare = (state == IDLE) && configured && all_pending;
  assign aligned = (n1_period == n_period) && (n2_period == n_period) && (n3_period == n_period) &&
                   (vin_period == n_period);

  // Discard the fields behind for one cycle
  // A writer clears its waiting flag one cycle after the pulse, so the pulse cycle must not compare again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= '0;
    end else if (compare && !aligned && discard == '0) begin
      discard <= behind;
    end else begin
      discard <= '0;
    end
  end

  assign n_discard   = discard[0];
  assign n1_discard  = discard[1];
  assign n2_discard  = discard[2];
  assign n3_discard  = discard[3];
  assign vin_discard = discard[4];

  // Check parities as delivered
  assign parity_error = (n2_parity != n_parity) || (n1_parity == n_parity) || (n3_parity == n_parity);

  // Sequence fields and rows
  assign row_line      = {row_y, 2'b00};
  assign row_line_next = row_line + 10'd4;
  assign field_lines   = {field_rows, 2'b00};
  assign last_row      = (row_y == field_rows - 8'd1);
  assign temporal_row  = last_row ? row_y : row_y + 8'd1;
  assign row_ready     = (delivered_n >= 12'(need_n)) && (delivered_n1 >= 12'(need_older)) &&
                         (delivered_n2 >= 12'(need_older)) && (delivered_n3 >= 12'(need_older)) &&
                         (delivered_vin >= 12'(need_vin));
  assign row_done      = decision_valid && !decision_has_next;

  // Next state and field values
  always_comb begin
    state_next                 = state;
    field_words_next           = field_words;
    field_rows_next            = field_rows;
    field_penalty_next         = field_penalty;
    field_match_threshold_next = field_match_threshold;
    field_cross_threshold_next = field_cross_threshold;
    field_parity_n_next        = field_parity_n;
    field_parity_n1_next       = field_parity_n1;
    field_parity_n2_next       = field_parity_n2;
    field_parity_n3_next       = field_parity_n3;
    base_n_next                = base_n;
    field_base_n1_next         = field_base_n1;
    base_n2_next               = base_n2;
    field_base_n3_next         = field_base_n3;
    base_vin_next              = base_vin;
    parity_errors_next         = parity_errors;
    fields_next                = fields;
    row_y_next                 = row_y;
    row_line_n_next            = row_line_n;
    row_line_n2_next           = row_line_n2;
    row_line_vin_next          = row_line_vin;
    need_n_next                = need_n;
    need_older_next            = need_older;
    need_vin_next              = need_vin;
    n_release_next             = n_release;
    n1_release_next            = n1_release;
    n2_release_next            = n2_release;
    n3_release_next            = n3_release;
    vin_release_next           = vin_release;
    case (state)
      IDLE: begin
        if (configured && all_pending && aligned) begin
          state_next = START;
        end
      end

      // Take the field set, bases and parities
      START: begin
        state_next                 = SETUP;
        field_words_next           = field_set.words;
        field_rows_next            = field_set.rows;
        field_penalty_next         = field_set.penalty;
        field_match_threshold_next = field_set.match_threshold;
        field_cross_threshold_next = field_set.cross_threshold;
        field_parity_n_next        = n_parity;
        field_parity_n1_next       = n1_parity;
        field_parity_n2_next       = n2_parity;
        field_parity_n3_next       = n3_parity;
        base_n_next                = n_base;
        field_base_n1_next         = n1_base;
        base_n2_next               = n2_base;
        field_base_n3_next         = n3_base;
        base_vin_next              = vin_base;
        row_y_next                 = '0;
        fields_next                = fields + 8'(fields != 8'hFF);
        parity_errors_next         = parity_errors + 8'(parity_error && parity_errors != 8'hFF);
      end

      // Set the lines needed by this row
      SETUP: begin
        state_next        = WAIT;
        row_line_n_next   = base_n[2:0] + row_line[2:0];
        row_line_n2_next  = base_n2[3:0] + row_line[3:0];
        row_line_vin_next = base_vin[1:0] + temporal_row[1:0];
        need_n_next       = row_line_next;
        need_older_next   = (row_line_next + 10'd4 > field_lines) ? field_lines : row_line_next + 10'd4;
        need_vin_next     = temporal_row + 8'd1;
      end

      // Release below this row once it can start
      // The band releases vector row 0 during block row 0. A pointer moved before the row is
      // ready could pass a writer that has not written that row yet and stall it for good.
      WAIT: begin
        if (row_ready) begin
          state_next       = RUN;
          n_release_next   = base_n + 12'(row_line);
          n1_release_next  = field_base_n1 + ((row_y == 8'd0) ? 12'd0 : 12'(row_line) - 12'd4);
          n2_release_next  = base_n2 + ((row_y == 8'd0) ? 12'd0 : 12'(row_line) - 12'd4);
          n3_release_next  = field_base_n3 + ((row_y == 8'd0) ? 12'd0 : 12'(row_line) - 12'd4);
          vin_release_next = base_vin + 12'(temporal_row);
        end
      end

      // Release the whole field after its last decision
      RUN: begin
        if (row_done && last_row) begin
          state_next       = IDLE;
          n_release_next   = base_n + 12'(field_lines);
          n1_release_next  = field_base_n1 + 12'(field_lines);
          n2_release_next  = base_n2 + 12'(field_lines);
          n3_release_next  = field_base_n3 + 12'(field_lines);
          vin_release_next = base_vin + 12'(field_rows);
        end else if (row_done) begin
          state_next = SETUP;
          row_y_next = row_y + 8'd1;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Step the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      field_start <= 1'b0;
    end else begin
      state       <= state_next;
      field_start <= compare && aligned;
    end
  end

  // Field copy, taken in START
  assign start_enable = (state == START) || !rst_n;

  calw_clock_gate u_gate_start (
    .clk         (clk),
    .enable      (start_enable),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_words           <= '0;
      field_rows            <= '0;
      field_penalty         <= '0;
      field_match_threshold <= '0;
      field_cross_threshold <= '0;
      field_parity_n        <= 1'b0;
      field_parity_n1       <= 1'b0;
      field_parity_n2       <= 1'b0;
      field_parity_n3       <= 1'b0;
      base_n                <= '0;
      field_base_n1         <= '0;
      base_n2               <= '0;
      field_base_n3         <= '0;
      base_vin              <= '0;
      parity_errors         <= '0;
      fields                <= '0;
    end else begin
      field_words           <= field_words_next;
      field_rows            <= field_rows_next;
      field_penalty         <= field_penalty_next;
      field_match_threshold <= field_match_threshold_next;
      field_cross_threshold <= field_cross_threshold_next;
      field_parity_n        <= field_parity_n_next;
      field_parity_n1       <= field_parity_n1_next;
      field_parity_n2       <= field_parity_n2_next;
      field_parity_n3       <= field_parity_n3_next;
      base_n                <= base_n_next;
      field_base_n1         <= field_base_n1_next;
      base_n2               <= base_n2_next;
      field_base_n3         <= field_base_n3_next;
      base_vin              <= base_vin_next;
      parity_errors         <= parity_errors_next;
      fields                <= fields_next;
    end
  end

  assign start_unchanged = {field_words_next, field_rows_next, field_penalty_next, field_match_threshold_next,
                            field_cross_threshold_next, field_parity_n_next, field_parity_n1_next,
                            field_parity_n2_next, field_parity_n3_next, base_n_next, field_base_n1_next,
                            base_n2_next, field_base_n3_next, base_vin_next, parity_errors_next, fields_next} ===
                           {field_words, field_rows, field_penalty, field_match_threshold,
                            field_cross_threshold, field_parity_n, field_parity_n1,
                            field_parity_n2, field_parity_n3, base_n, field_base_n1,
                            base_n2, field_base_n3, base_vin, parity_errors, fields};

  always_ff @(posedge clk) begin
    if (rst_n && !start_enable) begin
      assert (start_unchanged);
    end
  end

  // Row needs, set in SETUP
  assign setup_enable = (state == SETUP) || !rst_n;

  calw_clock_gate u_gate_setup (
    .clk         (clk),
    .enable      (setup_enable),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_line_n   <= '0;
      row_line_n2  <= '0;
      row_line_vin <= '0;
      need_n       <= '0;
      need_older   <= '0;
      need_vin     <= '0;
    end else begin
      row_line_n   <= row_line_n_next;
      row_line_n2  <= row_line_n2_next;
      row_line_vin <= row_line_vin_next;
      need_n       <= need_n_next;
      need_older   <= need_older_next;
      need_vin     <= need_vin_next;
    end
  end

  assign setup_unchanged = {row_line_n_next, row_line_n2_next, row_line_vin_next, need_n_next, need_older_next, need_vin_next} ===
                           {row_line_n, row_line_n2, row_line_vin, need_n, need_older, need_vin};

  always_ff @(posedge clk) begin
    if (rst_n && !setup_enable) begin
      assert (setup_unchanged);
    end
  end

  // Row counter and release pointers
  // The gate opens for the whole of WAIT and at every row end, because row_ready comes late
  // from the five delivered-line compares.
  assign release_enable = (state == START) || (state == WAIT) || (state == RUN && row_done) || !rst_n;

  calw_clock_gate u_gate_release (
    .clk         (clk),
    .enable      (release_enable),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_y       <= '0;
      n_release   <= '0;
      n1_release  <= '0;
      n2_release  <= '0;
      n3_release  <= '0;
      vin_release <= '0;
    end else begin
      row_y       <= row_y_next;
      n_release   <= n_release_next;
      n1_release  <= n1_release_next;
      n2_release  <= n2_release_next;
      n3_release  <= n3_release_next;
      vin_release <= vin_release_next;
    end
  end

  assign release_unchanged = {row_y_next, n_release_next, n1_release_next, n2_release_next, n3_release_next, vin_release_next} ===
                             {row_y, n_release, n1_release, n2_release, n3_release, vin_release};

  always_ff @(posedge clk) begin
    if (rst_n && !release_enable) begin
      assert (release_unchanged);
    end
  end

  // Count the lines delivered in each window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered_n   <= '0;
      delivered_n1  <= '0;
      delivered_n2  <= '0;
      delivered_n3  <= '0;
      delivered_vin <= '0;
    end else begin
      delivered_n   <= n_wr_ptr - base_n;
      delivered_n1  <= n1_wr_ptr - field_base_n1;
      delivered_n2  <= n2_wr_ptr - base_n2;
      delivered_n3  <= n3_wr_ptr - field_base_n3;
      delivered_vin <= vin_wr_ptr - base_vin;
    end
  end

  // Prepare the next block while the current one is matched
  assign prepare_start   = (state == RUN) && !context_busy && (prepare_count != field_words);
  assign prepare_x       = prepare_count;
  assign prepare_updates = lfsr[5:0];
  assign block_issue     = prepared && issue_open;
  assign issue_x         = context_x;
  assign left_load       = left_zero || (decision_valid && decision_has_next);
  assign cross_block_x   = match_x;
  assign cross_first     = (match_x == 7'd0) && (row_y == 8'd0);
  assign decision_x      = decision_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_count     <= '0;
      context_busy      <= 1'b0;
      context_x         <= '0;
      issue_open        <= 1'b0;
      match_x           <= '0;
      decision_block    <= '0;
      decision_has_next <= 1'b0;
      left_zero         <= 1'b0;
      left_waiting      <= 1'b0;
    end else begin
      left_zero <= block_issue && context_x == 7'd0;

      // Open a row
      if (state == WAIT && row_ready) begin
        prepare_count <= '0;
        issue_open    <= 1'b1;
      end else if (block_issue) begin
        issue_open <= 1'b0;
      end else if (cross_start && match_x != field_words - 7'd1) begin
        issue_open <= 1'b1;
      end

      if (prepare_start) begin
        prepare_count <= prepare_count + 7'd1;
        context_busy  <= 1'b1;
        context_x     <= prepare_count;
      end else if (block_issue) begin
        context_busy <= 1'b0;
      end

      if (block_issue) begin
        match_x <= context_x;
      end

      if (block_issue && context_x != 7'd0) begin
        left_waiting <= 1'b1;
      end else if (left_load) begin
        left_waiting <= 1'b0;
      end

      if (cross_start) begin
        decision_block    <= match_x;
        decision_has_next <= match_x != field_words - 7'd1;
      end
    end
  end

  // Restart the LFSR at each field
  assign lfsr_enable = (state == START) || prepare_start || !rst_n;
  assign lfsr_next   = (state == START) ? (field_set.seed | 16'd1) :
                       (prepare_start ? {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000) : lfsr);

  calw_clock_gate u_gate_lfsr (
    .clk         (clk),
    .enable      (lfsr_enable),
    .test_enable (scan_en),
    .gated_clk   (lfsr_clk)
  );

  always_ff @(posedge lfsr_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= '0;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !lfsr_enable) begin
      assert (lfsr_next === lfsr);
    end
  end

  // Measure the loop from a decision to the next left candidate read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_open         <= 1'b0;
      loop_count        <= '0;
      recursion_latency <= '0;
    end else begin
      if (decision_valid && decision_has_next) begin
        loop_open  <= 1'b1;
        loop_count <= 4'd1;
      end else if (loop_open && left_read) begin
        loop_open         <= 1'b0;
        recursion_latency <= loop_count;
      end else if (loop_open) begin
        loop_count <= loop_count + 4'd1;
      end
      if (loop_open) begin
        assert (loop_count <= 4'd6);
      end
      assert (recursion_latency <= 4'd6);
      if (decision_valid && decision_has_next) begin
        assert (left_waiting);
      end
    end
  end

endmodule
