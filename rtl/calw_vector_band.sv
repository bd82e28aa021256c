// Previous vector field band

module calw_vector_band (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        vin_valid,
  output logic        vin_ready,
  input  logic [31:0] vin_data,
  input  logic        vin_sof,
  input  logic [2:0]  vin_period,

  input  logic [6:0]  words,
  input  logic [7:0]  rows,
  output logic        sof_accept,
  input  logic        hold,
  input  logic        field_start,
  input  logic [11:0] release_ptr,
  output logic        pending,
  output logic [11:0] base,
  output logic [2:0]  period,
  input  logic        discard,
  output logic [11:0] wr_ptr,
  output logic [7:0]  early_count,
  output logic [7:0]  extra_count,
  output logic [7:0]  discard_count,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        wr_valid;
  logic        wr_ready;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] wr_line;
  logic [6:0]  wr_word;
  logic        parity;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] wr_data;
  logic        write;
  logic        macro_enable;
  logic [7:0]  macro_address;
  logic [31:0] macro_data;

  calw_line_writer #(
    .WIDTH     (32),
    .VECTOR    (1'b1),
    .RING_LOG2 (2)
  ) u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .in_valid      (vin_valid),
    .in_ready      (vin_ready),
    .in_data       (vin_data),
    .in_sof        (vin_sof),
    .in_bottom     (1'b0),
    .in_period     (vin_period),
    .words         (words),
    .rows          (rows),
    .sof_accept    (sof_accept),
    .hold          (hold),
    .field_start   (field_start),
    .release_ptr   (release_ptr),
    .pending       (pending),
    .base          (base),
    .parity        (parity),
    .period        (period),
    .discard       (discard),
    .wr_ptr        (wr_ptr),
    .wr_valid      (wr_valid),
    .wr_line       (wr_line),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .early_count   (early_count),
    .extra_count   (extra_count),
    .discard_count (discard_count)
  );

  // Let a read take the macro ahead of the writer
  assign wr_ready      = ~rd_en;
  assign write         = wr_valid & ~rd_en;
  assign macro_enable  = rd_en | write;
  assign macro_address = rd_en ? rd_addr : {wr_line[1:0], wr_word[5:0]};

  calw_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write),
    .address    (macro_address),
    .write_data (wr_data),
    .read_data  (macro_data)
  );

  // Capture every read at the macro pins
  always_ff @(posedge clk) begin
    rd_data <= macro_data;
  end

endmodule
