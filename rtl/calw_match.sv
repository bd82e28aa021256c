// Match engine

module calw_match #(
  parameter int CROSS_VECTORS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [6:0][7:0]             field_penalty,
  input  logic [2:0]                  row_line_n,
  input  logic [3:0]                  row_line_n2,

  input  logic                        block_issue,
  input  logic [6:0]                  issue_x,
  input  logic [27:0]                 issue_vx,
  input  logic [15:0]                 issue_vy,
  input  logic                        left_valid,
  input  logic [13:0]                 left_vx,
  input  logic [7:0]                  left_vy,
  output logic                        left_read,

  output logic                        n_rd_en,
  output logic [9:0]                  n_rd_addr,
  input  logic [63:0]                 n_rd_data,
  output logic                        n2_rd_en_even,
  output logic [9:0]                  n2_rd_addr_even,
  output logic                        n2_rd_en_odd,
  output logic [9:0]                  n2_rd_addr_odd,
  input  logic [63:0]                 n2_rd_data_even,
  input  logic [63:0]                 n2_rd_data_odd,

  input  logic                        cross_busy,
  output logic                        cross_start,
  output logic [CROSS_VECTORS*7-1:0]  best_vx,
  output logic [CROSS_VECTORS*4-1:0]  best_vy,
  output logic [CROSS_VECTORS*14-1:0] best_cost,
  output logic [CROSS_VECTORS*13-1:0] best_sad,
  output logic [255:0]                ref_n,
  output logic [255:0]                ref_n2
);

  localparam int K = CROSS_VECTORS;

  typedef struct packed {
    logic       valid;
    logic [1:0] step;
    logic [2:0] index;
    logic [2:0] shift;
    logic       swap;
    logic       load_ref;
  } read_tag_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] step;
    logic [2:0] index;
  } row_tag_t;

  // Byte shift of a two-word window
  function automatic logic [63:0] align_line(input logic [63:0] high_word,
                                             input logic [63:0] low_word,
                                             input logic [2:0]  shift);
    logic [15:0][7:0] window;
    logic [7:0][7:0]  result;
    window = {high_word, low_word};
    for (int i = 0; i < 8; i++) begin
      result[i] = window[4'(shift) + 4'(i)];
    end
    return result;
  endfunction

  function automatic logic [7:0] abs_diff(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    if (a >= b) begin
      result = a - b;
    end else begin
      result = b - a;
    end
    return result;
  endfunction

  // Candidate vectors of the block, x in [6:0] and y in [10:7]
  logic [3:0][10:0] held_vector;
  logic [6:0][10:0] vector;
  logic [6:0]       block_x;
  logic [6:0]       pending;
  logic             ref_pending;

  // Read bursts, four reads per candidate
  logic             burst_active;
  logic [1:0]       burst_step;
  logic [2:0]       burst_base;
  logic             burst_swap;
  logic [6:0]       burst_word;
  logic [2:0]       burst_shift;
  logic [2:0]       burst_index;
  logic             burst_ref;

  logic [6:0]       live_pending;
  logic             start_burst;
  logic             issue;
  logic [2:0]       select_index;
  logic [10:0]      select_vector;
  logic [3:0]       select_line;
  logic [9:0]       select_sample;
  logic [1:0]       next_step;
  logic [2:0]       next_base;
  logic             next_swap;
  logic [6:0]       next_word;
  logic [2:0]       next_shift;
  logic [2:0]       next_index;
  logic             next_ref;
  logic             second_word;

  // Datapath stages
  read_tag_t        read_tag;
  read_tag_t        macro_tag;
  read_tag_t        capture_tag;
  row_tag_t         aligned_tag;
  row_tag_t         select_tag;
  row_tag_t         diff_tag;
  row_tag_t         accum_tag;
  logic [63:0]      hold_even;
  logic [63:0]      hold_odd;
  logic [63:0]      aligned_even;
  logic [63:0]      aligned_odd;
  logic [63:0]      aligned_row0;
  logic [63:0]      aligned_row1;
  logic [63:0]      diff_data;
  logic [63:0]      diff_ref;
  logic [7:0][7:0]  abs_q;
  logic [12:0]      accum_sum;
  logic [12:0]      accum;
  logic             cost_valid;
  logic [2:0]       cost_index;
  logic [13:0]      cost_q;
  logic [12:0]      sad_q;

  // Reference blocks, one gated row each
  logic [3:0][63:0] ref_n_row;
  logic [3:0][63:0] ref_n2_row;
  logic [3:0]       ref_n_load;
  logic [3:0]       ref_n2_load;
  logic [3:0]       ref_n_clk;
  logic [3:0]       ref_n2_clk;

  // K best list, ascending by cost and index
  logic [K-1:0][13:0] entry_cost;
  logic [K-1:0][2:0]  entry_index;
  logic [K-1:0][10:0] entry_vector;
  logic [K-1:0][12:0] entry_sad;
  logic [K-1:0]       entry_less;
  logic [K-1:0]       entry_shift;
  logic [2:0]         inserted;
  logic               set_ready;

  // Gated groups
  logic [3:0][10:0]   held_vector_next;
  logic [6:0]         block_x_next;
  logic               block_enable;
  logic               block_clk;
  logic [63:0]        hold_even_next;
  logic [63:0]        hold_odd_next;
  logic               hold_enable;
  logic               hold_clk;
  logic [63:0]        aligned_row0_next;
  logic [63:0]        aligned_row1_next;
  logic               aligned_enable;
  logic               aligned_clk;
  logic [2:0]         cost_index_next;
  logic [13:0]        cost_next;
  logic [12:0]        sad_next;
  logic               cost_enable;
  logic               cost_clk;
  logic [K-1:0][13:0] entry_cost_next;
  logic [K-1:0][2:0]  entry_index_next;
  logic [K-1:0][10:0] entry_vector_next;
  logic [K-1:0][12:0] entry_sad_next;
  logic [2:0]         inserted_next;
  logic               set_ready_next;
  logic               list_enable;
  logic               list_unchanged;
  logic               list_clk;

  // Collect the candidates of the block
  // The gates below also open during reset. A simulation that starts in reset sees no reset
  // edge, so the gated flops take their reset values only from a clock edge.
  assign block_enable = block_issue || !rst_n;
  assign block_x_next = block_issue ? issue_x : block_x;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      held_vector_next[c] = block_issue ? {issue_vy[4*c +: 4], issue_vx[7*c +: 7]} : held_vector[c];
    end
  end

  calw_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (block_enable),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_vector <= '0;
      block_x     <= '0;
    end else begin
      held_vector <= held_vector_next;
      block_x     <= block_x_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !block_enable) begin
      assert ({held_vector_next, block_x_next} === {held_vector, block_x});
    end
  end

  assign vector[0] = {left_vy[3:0], left_vx[6:0]};
  assign vector[1] = {left_vy[7:4], left_vx[13:7]};
  assign vector[2] = held_vector[0];
  assign vector[3] = held_vector[1];
  assign vector[4] = held_vector[2];
  assign vector[5] = held_vector[3];
  assign vector[6] = '0;

  // Pick the lowest pending candidate
  // The left pair is taken in the cycle it arrives and always has priority. It waits at most
  // for the last three reads of the candidate in flight.
  assign live_pending = pending | {5'd0, left_valid, left_valid};

  always_comb begin
    select_index = 3'd6;
    for (int c = 6; c >= 0; c--) begin
      if (live_pending[c]) begin
        select_index = 3'(c);
      end
    end
  end

  assign start_burst   = !burst_active && (live_pending != '0);
  assign issue         = start_burst || burst_active;
  assign select_vector = vector[select_index];
  assign select_line   = row_line_n2 - select_vector[10:7];
  assign select_sample = {block_x, 3'b000} - 10'(signed'(select_vector[6:0]));

  // Choose the context of the next read
  always_comb begin
    if (start_burst) begin
      next_step  = 2'd0;
      next_base  = select_line[3:1];
      next_swap  = select_line[0];
      next_word  = select_sample[9:3];
      next_shift = select_sample[2:0];
      next_index = select_index;
      next_ref   = ref_pending;
    end else begin
      next_step  = burst_step + 2'd1;
      next_base  = burst_base;
      next_swap  = burst_swap;
      next_word  = burst_word;
      next_shift = burst_shift;
      next_index = burst_index;
      next_ref   = burst_ref;
    end
  end

  // Track pending candidates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= '0;
      ref_pending <= 1'b0;
    end else begin
      for (int c = 0; c < 7; c++) begin
        if (start_burst && select_index == 3'(c)) begin
          pending[c] <= 1'b0;
        end else if ((c >= 2 && block_issue) || (c < 2 && left_valid)) begin
          pending[c] <= 1'b1;
        end
      end
      if (block_issue) begin
        ref_pending <= 1'b1;
      end else if (start_burst) begin
        ref_pending <= 1'b0;
      end
    end
  end

  // Issue four reads per candidate
  // Each step reads one word of two adjacent lines, which always sit in different macros. An
  // aligned candidate reads its word twice, because the word after it may lie outside the picture.
  assign second_word = next_step[0] && next_shift != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active    <= 1'b0;
      burst_step      <= '0;
      burst_base      <= '0;
      burst_swap      <= 1'b0;
      burst_word      <= '0;
      burst_shift     <= '0;
      burst_index     <= '0;
      burst_ref       <= 1'b0;
      n2_rd_en_even   <= 1'b0;
      n2_rd_en_odd    <= 1'b0;
      n2_rd_addr_even <= '0;
      n2_rd_addr_odd  <= '0;
      n_rd_en         <= 1'b0;
      n_rd_addr       <= '0;
      left_read       <= 1'b0;
      read_tag        <= '0;
    end else begin
      burst_active      <= issue && next_step != 2'd3;
      n2_rd_en_even     <= issue;
      n2_rd_en_odd      <= issue;
      n_rd_en           <= issue && next_ref;
      left_read         <= start_burst && select_index == 3'd0;
      read_tag.valid    <= issue;
      read_tag.step     <= next_step;
      read_tag.index    <= next_index;
      read_tag.shift    <= next_shift;
      read_tag.swap     <= next_swap;
      read_tag.load_ref <= next_ref;
      if (issue) begin
        burst_step      <= next_step;
        burst_base      <= next_base;
        burst_swap      <= next_swap;
        burst_word      <= next_word;
        burst_shift     <= next_shift;
        burst_index     <= next_index;
        burst_ref       <= next_ref;
        n2_rd_addr_even <= {next_base + {2'b00, next_step[1]} + {2'b00, next_swap}, next_word + {6'd0, second_word}};
        n2_rd_addr_odd  <= {next_base + {2'b00, next_step[1]}, next_word + {6'd0, second_word}};
      end
      if (issue && next_ref) begin
        n_rd_addr <= {row_line_n + {1'b0, next_step}, block_x};
      end
    end
  end

  // Follow the reads to the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_tag   <= '0;
      capture_tag <= '0;
    end else begin
      macro_tag   <= read_tag;
      capture_tag <= macro_tag;
    end
  end

  // Align each line pair once its second word is captured
  assign aligned_even = align_line(n2_rd_data_even, hold_even, capture_tag.shift);
  assign aligned_odd  = align_line(n2_rd_data_odd, hold_odd, capture_tag.shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_tag <= '0;
      select_tag  <= '0;
    end else begin
      aligned_tag.valid <= capture_tag.valid;
      aligned_tag.step  <= capture_tag.step;
      aligned_tag.index <= capture_tag.index;
      select_tag        <= aligned_tag;
    end
  end

  // First words, held on even steps
  assign hold_enable    = (capture_tag.valid && !capture_tag.step[0]) || !rst_n;
  assign hold_even_next = (capture_tag.valid && !capture_tag.step[0]) ? n2_rd_data_even : hold_even;
  assign hold_odd_next  = (capture_tag.valid && !capture_tag.step[0]) ? n2_rd_data_odd : hold_odd;

  calw_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_even <= '0;
      hold_odd  <= '0;
    end else begin
      hold_even <= hold_even_next;
      hold_odd  <= hold_odd_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !hold_enable) begin
      assert ({hold_even_next, hold_odd_next} === {hold_even, hold_odd});
    end
  end

  // Aligned line pair, taken on odd steps
  assign aligned_enable    = (capture_tag.valid && capture_tag.step[0]) || !rst_n;
  assign aligned_row0_next = (capture_tag.valid && capture_tag.step[0]) ?
                             (capture_tag.swap ? aligned_odd : aligned_even) : aligned_row0;
  assign aligned_row1_next = (capture_tag.valid && capture_tag.step[0]) ?
                             (capture_tag.swap ? aligned_even : aligned_odd) : aligned_row1;

  calw_clock_gate u_gate_aligned (
    .clk         (clk),
    .enable      (aligned_enable),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_row0 <= '0;
      aligned_row1 <= '0;
    end else begin
      aligned_row0 <= aligned_row0_next;
      aligned_row1 <= aligned_row1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !aligned_enable) begin
      assert ({aligned_row0_next, aligned_row1_next} === {aligned_row0, aligned_row1});
    end
  end

  // Load the reference block of field n
  for (genvar row = 0; row < 4; row++) begin : g_ref_n
    assign ref_n_load[row] = capture_tag.valid && capture_tag.load_ref && capture_tag.step == 2'(row);

    calw_clock_gate u_gate (
      .clk        (clk),
      .enable     (ref_n_load[row]),
      .test_enable(scan_en),
      .gated_clk  (ref_n_clk[row])
    );

    logic [63:0] line_q;

    always_ff @(posedge ref_n_clk[row]) begin
      line_q <= n_rd_data;
    end

    assign ref_n_row[row] = line_q;
  end

  // Take absolute differences, one line a cycle
  assign diff_data = select_tag.step[0] ? aligned_row1 : aligned_row0;
  assign diff_ref  = ref_n_row[select_tag.step];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_q    <= '0;
      diff_tag <= '0;
    end else begin
      diff_tag <= select_tag;
      for (int i = 0; i < 8; i++) begin
        abs_q[i] <= abs_diff(diff_data[8*i +: 8], diff_ref[8*i +: 8]);
      end
    end
  end

  // Keep the zero candidate as the reference block of field n-2
  for (genvar row = 0; row < 4; row++) begin : g_ref_n2
    assign ref_n2_load[row] = select_tag.valid && select_tag.index == 3'd6 && select_tag.step == 2'(row);

    calw_clock_gate u_gate (
      .clk        (clk),
      .enable     (ref_n2_load[row]),
      .test_enable(scan_en),
      .gated_clk  (ref_n2_clk[row])
    );

    logic [63:0] line_q;

    always_ff @(posedge ref_n2_clk[row]) begin
      line_q <= diff_data;
    end

    assign ref_n2_row[row] = line_q;
  end

  assign ref_n  = ref_n_row;
  assign ref_n2 = ref_n2_row;

  // Sum the line into the candidate's SAD
  // The running sum joins the eight differences in one adder tree to save a stage.
  always_comb begin
    accum_sum = (diff_tag.step == 2'd0) ? 13'd0 : accum;
    for (int i = 0; i < 8; i++) begin
      accum_sum = accum_sum + 13'(abs_q[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum     <= '0;
      accum_tag <= '0;
    end else begin
      accum_tag <= diff_tag;
      if (diff_tag.valid) begin
        accum <= accum_sum;
      end
    end
  end

  // Add the penalty of the candidate type
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= accum_tag.valid && accum_tag.step == 2'd3;
    end
  end

  assign cost_enable     = (accum_tag.valid && accum_tag.step == 2'd3) || !rst_n;
  assign cost_index_next = (accum_tag.valid && accum_tag.step == 2'd3) ? accum_tag.index : cost_index;
  assign cost_next       = (accum_tag.valid && accum_tag.step == 2'd3) ?
                           14'(accum) + 14'(field_penalty[accum_tag.index]) : cost_q;
  assign sad_next        = (accum_tag.valid && accum_tag.step == 2'd3) ? accum : sad_q;

  calw_clock_gate u_gate_cost (
    .clk         (clk),
    .enable      (cost_enable),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_index <= '0;
      cost_q     <= '0;
      sad_q      <= '0;
    end else begin
      cost_index <= cost_index_next;
      cost_q     <= cost_next;
      sad_q      <= sad_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !cost_enable) begin
      assert ({cost_index_next, cost_next, sad_next} === {cost_index, cost_q, sad_q});
    end
  end

  // Insert into the K best list
  // The index breaks ties because the left pair may finish after the other five.
  for (genvar k = 0; k < K; k++) begin : g_less
    assign entry_less[k] = {cost_q, cost_index} < {entry_cost[k], entry_index[k]};
    if (k == 0) begin : g_first
      assign entry_shift[k] = 1'b0;
    end else begin : g_next
      assign entry_shift[k] = entry_less[k-1];
    end
  end

  always_comb begin
    entry_cost_next   = entry_cost;
    entry_index_next  = entry_index;
    entry_vector_next = entry_vector;
    entry_sad_next    = entry_sad;
    inserted_next     = inserted;
    set_ready_next    = set_ready;
    if (cross_start) begin
      entry_cost_next  = '1;
      entry_index_next = '1;
      set_ready_next   = 1'b0;
    end else if (cost_valid) begin
      for (int k = 0; k < K; k++) begin
        if (entry_shift[k]) begin
          entry_cost_next[k]   = entry_cost[k-1];
          entry_index_next[k]  = entry_index[k-1];
          entry_vector_next[k] = entry_vector[k-1];
          entry_sad_next[k]    = entry_sad[k-1];
        end else if (entry_less[k]) begin
          entry_cost_next[k]   = cost_q;
          entry_index_next[k]  = cost_index;
          entry_vector_next[k] = vector[cost_index];
          entry_sad_next[k]    = sad_q;
        end
      end
      if (inserted == 3'd6) begin
        inserted_next  = '0;
        set_ready_next = 1'b1;
      end else begin
        inserted_next = inserted + 3'd1;
      end
    end
  end

  // The list clock follows both strobes, since the compare that picks an entry is too late
  // for a gate enable.
  assign list_enable = cross_start || cost_valid || !rst_n;

  calw_clock_gate u_gate_list (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_cost   <= '1;
      entry_index  <= '1;
      entry_vector <= '0;
      entry_sad    <= '0;
      inserted     <= '0;
      set_ready    <= 1'b0;
    end else begin
      entry_cost   <= entry_cost_next;
      entry_index  <= entry_index_next;
      entry_vector <= entry_vector_next;
      entry_sad    <= entry_sad_next;
      inserted     <= inserted_next;
      set_ready    <= set_ready_next;
    end
  end

  assign list_unchanged = {entry_cost_next, entry_index_next, entry_vector_next, entry_sad_next, inserted_next, set_ready_next} ===
                          {entry_cost, entry_index, entry_vector, entry_sad, inserted, set_ready};

  always_ff @(posedge clk) begin
    if (rst_n && !list_enable) begin
      assert (list_unchanged);
    end
  end

  // Start the cross-check with the list
  assign cross_start = set_ready && !cross_busy;

  for (genvar k = 0; k < K; k++) begin : g_best
    assign best_vx[7*k +: 7]     = entry_vector[k][6:0];
    assign best_vy[4*k +: 4]     = entry_vector[k][10:7];
    assign best_cost[14*k +: 14] = entry_cost[k];
    assign best_sad[13*k +: 13]  = entry_sad[k];
  end

endmodule
