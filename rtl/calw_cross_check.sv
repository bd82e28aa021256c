// Calw-ME cross-check

module calw_cross_check #(
  parameter int CROSS_VECTORS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  output logic                        busy,
  input  logic [6:0]                  block_x,
  input  logic [7:0]                  block_y,
  input  logic [CROSS_VECTORS*7-1:0]  vec_x,
  input  logic [CROSS_VECTORS*4-1:0]  vec_y,
  input  logic [255:0]                ref_n,
  input  logic [255:0]                ref_n2,
  input  logic [6:0]                  words,
  input  logic [7:0]                  rows,
  // Only bits 3:0 of a base select a ring slot.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                 base_n1,
  input  logic [11:0]                 base_n3,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        parity_n,
  input  logic                        parity_n1,
  input  logic                        parity_n2,
  input  logic                        parity_n3,
  output logic                        n1_rd_en_even,
  output logic [9:0]                  n1_rd_addr_even,
  output logic                        n1_rd_en_odd,
  output logic [9:0]                  n1_rd_addr_odd,
  input  logic [63:0]                 n1_rd_data_even,
  input  logic [63:0]                 n1_rd_data_odd,
  output logic                        n3_rd_en_even,
  output logic [9:0]                  n3_rd_addr_even,
  output logic                        n3_rd_en_odd,
  output logic [9:0]                  n3_rd_addr_odd,
  input  logic [63:0]                 n3_rd_data_even,
  input  logic [63:0]                 n3_rd_data_odd,
  output logic                        done,
  output logic [CROSS_VECTORS*13-1:0] sad_a,
  output logic [CROSS_VECTORS*13-1:0] sad_b
);

  // The first address is formed one cycle after start and each vector takes six read
  // slots. A block line is accumulated eight cycles after the address of its lower tap line.
  localparam int DONE_CYCLES = 6 * CROSS_VECTORS + 8;
  localparam int COUNT_BITS = $clog2(DONE_CYCLES);

  // Accept and count to done
  logic                  accept;
  logic                  busy_q;
  logic                  done_q;
  logic [COUNT_BITS-1:0] count_q;

  assign accept = start && !busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      count_q <= '0;
    end else begin
      done_q <= busy_q && count_q == COUNT_BITS'(1);
      if (accept) begin
        busy_q <= 1'b1;
        count_q <= COUNT_BITS'(DONE_CYCLES - 1);
      end else if (busy_q) begin
        count_q <= count_q - COUNT_BITS'(1);
        if (count_q == COUNT_BITS'(1)) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;

  // Match n against n-1
  calw_cross_path #(
    .CROSS_VECTORS (CROSS_VECTORS)
  ) u_path_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .active       (busy_q),
    .block_x      (block_x),
    .block_y      (block_y),
    .vec_x        (vec_x),
    .vec_y        (vec_y),
    .ref_block    (ref_n),
    .words        (words),
    .rows         (rows),
    .base         (base_n1[3:0]),
    .parity_ref   (parity_n),
    .parity_field (parity_n1),
    .rd_en_even   (n1_rd_en_even),
    .rd_addr_even (n1_rd_addr_even),
    .rd_en_odd    (n1_rd_en_odd),
    .rd_addr_odd  (n1_rd_addr_odd),
    .rd_data_even (n1_rd_data_even),
    .rd_data_odd  (n1_rd_data_odd),
    .sad          (sad_a)
  );

  // Match n-2 against n-3
  calw_cross_path #(
    .CROSS_VECTORS (CROSS_VECTORS)
  ) u_path_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .active       (busy_q),
    .block_x      (block_x),
    .block_y      (block_y),
    .vec_x        (vec_x),
    .vec_y        (vec_y),
    .ref_block    (ref_n2),
    .words        (words),
    .rows         (rows),
    .base         (base_n3[3:0]),
    .parity_ref   (parity_n2),
    .parity_field (parity_n3),
    .rd_en_even   (n3_rd_en_even),
    .rd_addr_even (n3_rd_addr_even),
    .rd_en_odd    (n3_rd_en_odd),
    .rd_addr_odd  (n3_rd_addr_odd),
    .rd_data_even (n3_rd_data_even),
    .rd_data_odd  (n3_rd_data_odd),
    .sad          (sad_b)
  );

  // Check that vectors arrive clamped, because the edge handling of the paths relies on it
  for (genvar k = 0; k < CROSS_VECTORS; k++) begin : g_clamp_check
    logic signed [6:0] vector_x;
    logic signed [3:0] vector_y;

    assign vector_x = vec_x[7*k +: 7];
    assign vector_y = vec_y[4*k +: 4];

    assert property (@(posedge clk)
      !accept || int'(vector_x) >= -32 && int'(vector_x) <= 32
              && int'(vector_x) <= 8 * int'(block_x)
              && int'(vector_x) >= 8 * (int'(block_x) - int'(words) + 1)
              && int'(vector_y) >= -4 && int'(vector_y) <= 4
              && int'(vector_y) <= 4 * int'(block_y)
              && int'(vector_y) >= 4 * (int'(block_y) - int'(rows) + 1));
  end

endmodule
