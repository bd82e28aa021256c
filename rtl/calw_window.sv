// Field line window

module calw_window #(
  parameter bit SPLIT = 1'b1
) (
  input  logic        clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        rst_n,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        wr_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] wr_line,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [6:0]  wr_word,
  input  logic [63:0] wr_data,
  output logic        wr_ready,

  input  logic        rd_en_even,
  input  logic [9:0]  rd_addr_even,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        rd_en_odd,
  input  logic [9:0]  rd_addr_odd,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0] rd_data_even,
  output logic [63:0] rd_data_odd
);

  logic        write_even;
  logic        enable_even;
  logic [9:0]  address_even;
  logic [9:0]  write_address;
  logic [63:0] macro_data_even;

  // Capture every read at the macro pins
  always_ff @(posedge clk) begin
    rd_data_even <= macro_data_even;
  end

  assign enable_even  = rd_en_even | write_even;
  assign address_even = rd_en_even ? rd_addr_even : write_address;

  calw_sram_1024x64 u_sram_even (
    .clk        (clk),
    .enable     (enable_even),
    .write      (write_even),
    .address    (address_even),
    .write_data (wr_data),
    .read_data  (macro_data_even)
  );

  if (SPLIT) begin : g_split
    logic        write_odd;
    logic        enable_odd;
    logic [9:0]  address_odd;
    logic [63:0] macro_data_odd;

    // Send even lines to one macro and odd lines to the other
    assign write_address = {wr_line[3:1], wr_word};
    assign wr_ready      = wr_line[0] ? ~rd_en_odd : ~rd_en_even;
    assign write_even    = wr_valid & ~wr_line[0] & ~rd_en_even;
    assign write_odd     = wr_valid & wr_line[0] & ~rd_en_odd;

    assign enable_odd  = rd_en_odd | write_odd;
    assign address_odd = rd_en_odd ? rd_addr_odd : write_address;

    calw_sram_1024x64 u_sram_odd (
      .clk        (clk),
      .enable     (enable_odd),
      .write      (write_odd),
      .address    (address_odd),
      .write_data (wr_data),
      .read_data  (macro_data_odd)
    );

    always_ff @(posedge clk) begin
      rd_data_odd <= macro_data_odd;
    end
  end else begin : g_single
    // Keep all eight lines in one macro
    assign write_address = {wr_line[2:0], wr_word};
    assign wr_ready      = ~rd_en_even;
    assign write_even    = wr_valid & ~rd_en_even;
    assign rd_data_odd   = '0;
  end

endmodule
