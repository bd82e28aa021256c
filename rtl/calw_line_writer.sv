// Line stream writer

module calw_line_writer #(
  parameter int WIDTH     = 64,
  parameter bit VECTOR    = 1'b0,
  parameter int RING_LOG2 = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_sof,
  input  logic             in_bottom,
  input  logic [2:0]       in_period,

  input  logic [6:0]       words,
  input  logic [7:0]       rows,
  output logic             sof_accept,
  input  logic             hold,
  input  logic             field_start,
  input  logic [11:0]      release_ptr,
  output logic             pending,
  output logic [11:0]      base,
  output logic             parity,
  output logic [2:0]       period,
  input  logic             discard,
  output logic [11:0]      wr_ptr,

  output logic             wr_valid,
  output logic [11:0]      wr_line,
  output logic [6:0]       wr_word,
  output logic [WIDTH-1:0] wr_data,
  input  logic             wr_ready,

  output logic [7:0]       early_count,
  output logic [7:0]       extra_count,
  output logic [7:0]       discard_count
);

  localparam logic [11:0] RING = 12'(2 ** RING_LOG2);

  logic [1:0][WIDTH-1:0] entry_data;
  logic [1:0]            entry_sof;
  logic [1:0]            entry_bottom;
  logic [1:0][2:0]       entry_period;
  logic                  push_index;
  logic                  pop_index;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;
  logic                  pop;

  logic                  head_valid;
  logic                  head_sof;
  logic                  sof_taken;
  logic                  discarding;
  logic                  counted_drop;
  logic [7:0]            held_extra;
  logic [8:0]            start_sum;
  logic [8:0]            start_sum_drop;
  logic [7:0]            start_count;
  logic [7:0]            start_count_drop;
  logic                  field_done;
  logic                  drop;
  logic                  space;
  logic                  last_word;
  logic [11:0]           ahead;
  logic [11:0]           field_end;
  logic [6:0]            last_word_index;
  logic [6:0]            next_last_word_index;
  logic [9:0]            next_field_lines;

  // Field pointers
  logic                  field_enable;
  logic                  field_unchanged;
  logic                  field_clk;
  logic                  parity_next;
  logic [2:0]            period_next;
  logic [11:0]           base_next;
  logic [11:0]           field_end_next;
  logic [11:0]           wr_ptr_next;
  logic [6:0]            last_word_index_next;

  // Skid buffer
  assign push = in_valid & in_ready;

  // Skid entries, one clock gate each
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] data_next;
    logic             sof_next;
    logic             bottom_next;
    logic [2:0]       entry_period_next;
    logic [WIDTH-1:0] data_q;
    logic             sof_q;
    logic             bottom_q;
    logic [2:0]       period_q;

    assign entry_enable = push && push_index == 1'(i);

    assign data_next         = (push && push_index == 1'(i)) ? in_data : data_q;
    assign sof_next          = (push && push_index == 1'(i)) ? in_sof : sof_q;
    assign bottom_next       = (push && push_index == 1'(i)) ? in_bottom : bottom_q;
    assign entry_period_next = (push && push_index == 1'(i)) ? in_period : period_q;

    calw_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q   <= data_next;
      sof_q    <= sof_next;
      bottom_q <= bottom_next;
      period_q <= entry_period_next;
    end

    always_ff @(posedge clk) begin
      if (rst_n && !entry_enable) begin
        assert ({data_next, sof_next, bottom_next, entry_period_next} === {data_q, sof_q, bottom_q, period_q});
      end
    end

    assign entry_data[i]   = data_q;
    assign entry_sof[i]    = sof_q;
    assign entry_bottom[i] = bottom_q;
    assign entry_period[i] = period_q;
  end

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_index <= 1'b0;
      pop_index  <= 1'b0;
      count      <= 2'd0;
      in_ready   <= 1'b0;
    end else begin
      push_index <= push_index ^ push;
      pop_index  <= pop_index ^ pop;
      count      <= count_next;
      in_ready   <= enable & ~hold & (count_next != 2'd2);
    end
  end

  // Classify the head beat
  assign head_valid = count != 2'd0;
  assign head_sof   = entry_sof[pop_index] & ~sof_taken;
  assign field_done = wr_ptr == field_end;
  assign ahead      = wr_ptr - release_ptr;
  assign space      = ahead < RING;

  // A start of field is taken without popping the beat, so that marking the
  // missing lines never waits for ring space. The beat then writes word 0.
  assign sof_accept = head_valid & head_sof & ~pending;
  assign drop       = head_valid & ~head_sof & field_done;
  assign wr_valid   = head_valid & ~head_sof & ~field_done & space;
  assign pop        = drop | (wr_valid & wr_ready);

  assign wr_line   = wr_ptr;
  assign wr_data   = entry_data[pop_index];
  assign last_word = wr_word == last_word_index;

  // Derive the geometry of the next field
  if (VECTOR) begin : g_vector
    assign next_last_word_index = (words - 7'd1) >> 1;
    assign next_field_lines     = {2'b00, rows};
  end else begin : g_line
    assign next_last_word_index = words - 7'd1;
    assign next_field_lines     = {rows, 2'b00};
  end

  // Field and line counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_taken  <= 1'b0;
      discarding <= 1'b0;
      pending    <= 1'b0;
      wr_word    <= 7'd0;
    end else begin
      pending <= sof_accept | (pending & ~field_start & ~discard);

      if (sof_accept) begin
        sof_taken  <= 1'b1;
        discarding <= 1'b0;
        wr_word    <= 7'd0;
      end else if (pop) begin
        sof_taken <= 1'b0;
      end

      if (wr_valid && wr_ready) begin
        if (last_word) begin
          wr_word <= 7'd0;
        end else begin
          wr_word <= wr_word + 7'd1;
        end
      end

      // Roll back on a discard
      if (discard) begin
        discarding <= 1'b1;
        wr_word    <= 7'd0;
      end
    end
  end

  // Field pointers behind one clock gate
  // The writer may still write a line in the discard pulse cycle, so the roll back to the
  // discarded field's base wins over the line step. The gate also opens during reset, because a
  // simulation that starts in reset sees no reset edge and takes the reset values only from a
  // clock edge.
  assign field_enable = sof_accept || discard || (wr_valid && wr_ready && last_word) || !rst_n;

  assign parity_next          = sof_accept ? entry_bottom[pop_index] : parity;
  assign period_next          = sof_accept ? entry_period[pop_index] : period;
  assign base_next            = sof_accept ? field_end : base;
  assign last_word_index_next = sof_accept ? next_last_word_index : last_word_index;
  assign field_end_next       = discard ? base : (sof_accept ? field_end + {2'b00, next_field_lines} : field_end);
  assign wr_ptr_next          = discard ? base : ((wr_valid && wr_ready && last_word) ? wr_ptr + 12'd1 :
                                                  (sof_accept ? field_end : wr_ptr));

  calw_clock_gate u_gate_field (
    .clk         (clk),
    .enable      (field_enable),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity          <= 1'b0;
      period          <= 3'd0;
      base            <= 12'd0;
      field_end       <= 12'd0;
      wr_ptr          <= 12'd0;
      last_word_index <= 7'd0;
    end else begin
      parity          <= parity_next;
      period          <= period_next;
      base            <= base_next;
      field_end       <= field_end_next;
      wr_ptr          <= wr_ptr_next;
      last_word_index <= last_word_index_next;
    end
  end

  assign field_unchanged = {parity_next, period_next, base_next, field_end_next, wr_ptr_next, last_word_index_next} ===
                           {parity, period, base, field_end, wr_ptr, last_word_index};

  always_ff @(posedge clk) begin
    if (rst_n && !field_enable) begin
      assert (field_unchanged);
    end
  end

  // Error counters
  // Beats dropped after the last line of a waiting field are held until the field starts, and
  // forgotten if it is discarded, so that no beat of a discarded field is counted. Both sums at
  // the start come from registers, and the late drop only selects one of them.
  assign counted_drop     = drop & ~discarding;
  assign start_sum        = {1'b0, extra_count} + {1'b0, held_extra};
  assign start_sum_drop   = {1'b0, extra_count} + {1'b0, held_extra} + 9'd1;
  assign start_count      = start_sum[8] ? 8'hFF : start_sum[7:0];
  assign start_count_drop = start_sum_drop[8] ? 8'hFF : start_sum_drop[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_count   <= 8'd0;
      extra_count   <= 8'd0;
      held_extra    <= 8'd0;
      discard_count <= 8'd0;
    end else begin
      if (sof_accept && !field_done && early_count != 8'hFF) begin
        early_count <= early_count + 8'd1;
      end
      if (discard) begin
        held_extra <= 8'd0;
      end else if (field_start) begin
        held_extra  <= 8'd0;
        extra_count <= counted_drop ? start_count_drop : start_count;
      end else if (counted_drop && pending) begin
        if (held_extra != 8'hFF) begin
          held_extra <= held_extra + 8'd1;
        end
      end else if (counted_drop && extra_count != 8'hFF) begin
        extra_count <= extra_count + 8'd1;
      end
      if (discard && discard_count != 8'hFF) begin
        discard_count <= discard_count + 8'd1;
      end
    end
  end

endmodule
