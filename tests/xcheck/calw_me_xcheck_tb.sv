// Four-state reset check

`timescale 1ns/1ps

module calw_me_xcheck_tb;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n;
  logic ahb_hresetn;

  logic [3:0] line_valid = '0;
  logic [3:0] line_ready;
  logic [3:0] line_sof = '0;
  logic [3:0] line_bottom = '0;
  logic [3:0][2:0] line_period = '0;
  logic [63:0] line_data = '0;
  logic vin_valid = 0;
  logic vin_ready;
  logic [31:0] vin_data = '0;
  logic vin_sof = 0;
  logic [2:0] vin_period = '0;
  logic vout_valid;
  logic vout_ready = 1;
  logic [31:0] vout_data;
  logic vout_sof;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [8:0] scan_out;

  int errors = 0;
  int cycles = 0;

  always #4.7165 clk = ~clk;
  always #10 hclk = ~hclk;

  calw_me dut (
    .clk, .rst_n, .hclk, .ahb_hresetn,
    .line_n_valid(line_valid[0]), .line_n_ready(line_ready[0]), .line_n_data(line_data),
    .line_n_sof(line_sof[0]), .line_n_bottom(line_bottom[0]),
    .line_n_period(line_period[0]),
    .line_n1_valid(line_valid[1]), .line_n1_ready(line_ready[1]), .line_n1_data(line_data),
    .line_n1_sof(line_sof[1]), .line_n1_bottom(line_bottom[1]),
    .line_n1_period(line_period[1]),
    .line_n2_valid(line_valid[2]), .line_n2_ready(line_ready[2]), .line_n2_data(line_data),
    .line_n2_sof(line_sof[2]), .line_n2_bottom(line_bottom[2]),
    .line_n2_period(line_period[2]),
    .line_n3_valid(line_valid[3]), .line_n3_ready(line_ready[3]), .line_n3_data(line_data),
    .line_n3_sof(line_sof[3]), .line_n3_bottom(line_bottom[3]),
    .line_n3_period(line_period[3]),
    .vin_valid, .vin_ready, .vin_data, .vin_sof, .vin_period,
    .vout_valid, .vout_ready, .vout_data, .vout_sof,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout, .ahb_hrdata, .ahb_hresp,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out
  );

  // Check control outputs every core cycle after reset
  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if ((^{line_ready, vin_ready, vout_valid}) === 1'bx) begin
        errors <= errors + 1;
        $display("xcheck: unknown core control output at %0t: ready=%b vin_ready=%b vout_valid=%b",
                 $time, line_ready, vin_ready, vout_valid);
      end
      if (vout_valid === 1'b1 && vout_sof === 1'bx) begin
        errors <= errors + 1;
        $display("xcheck: unknown vout_sof at %0t", $time);
      end
    end
  end

  always @(posedge hclk) begin
    if (ahb_hresetn && (^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
      errors <= errors + 1;
      $display("xcheck: unknown AHB control output at %0t", $time);
    end
  end

  // Offer a start of field on every stream once the core is ready
  initial begin
    $display("xcheck: reset");
    rst_n = 1'bx;
    ahb_hresetn = 1'bx;
    #1;
    rst_n = 0;
    ahb_hresetn = 0;
    repeat (5) @(posedge hclk);
    ahb_hresetn = 1;
    repeat (5) @(posedge clk);
    rst_n = 1;
    $display("xcheck: reset released, streams offered");
    line_valid = 4'hf;
    line_sof = 4'hf;
    line_bottom = 4'b1010;
    vin_valid = 1;
    vin_sof = 1;
    repeat (3000) @(posedge clk);
    $display("xcheck: %0d cycles checked, %0d errors", cycles, errors);
    if (errors == 0 && cycles > 2000)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
