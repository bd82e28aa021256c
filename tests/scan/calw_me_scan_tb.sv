// Calw-ME scan shift testbench

`timescale 1ns/1ps

module calw_me_scan_tb;

  // Chain lengths and flop order, from the chain file
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int  EXTRA = 128;

  // Fill each chain once with every bit of the position index, so that any two flops out of order
  // differ in at least one fill, and once more at random
  localparam int  INDEX_BITS = 12;

  int longest;
  int shifts;
  int checkpoint;

  // Shift clock on both clock pins
  logic shift_clk = 1'b0;

  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       ahb_hrdata;
  logic [31:0]       vout_data;
  logic [4:0]        readies;
  logic [2:0]        bus_outputs;
  logic [1:0]        vout_flags;

  calw_me dut (
    .clk            (shift_clk),
    .rst_n          (1'b1),
    .hclk           (shift_clk),
    .ahb_hresetn    (1'b1),
    .line_n_valid   (1'b0),
    .line_n_ready   (readies[0]),
    .line_n_data    (64'd0),
    .line_n_sof     (1'b0),
    .line_n_bottom  (1'b0),
    .line_n1_valid  (1'b0),
    .line_n1_ready  (readies[1]),
    .line_n1_data   (64'd0),
    .line_n1_sof    (1'b0),
    .line_n1_bottom (1'b0),
    .line_n2_valid  (1'b0),
    .line_n2_ready  (readies[2]),
    .line_n2_data   (64'd0),
    .line_n2_sof    (1'b0),
    .line_n2_bottom (1'b0),
    .line_n3_valid  (1'b0),
    .line_n3_ready  (readies[3]),
    .line_n3_data   (64'd0),
    .line_n3_sof    (1'b0),
    .line_n3_bottom (1'b0),
    .vin_valid      (1'b0),
    .vin_ready      (readies[4]),
    .vin_data       (32'd0),
    .vin_sof        (1'b0),
    .vout_valid     (vout_flags[0]),
    .vout_ready     (1'b0),
    .vout_data      (vout_data),
    .vout_sof       (vout_flags[1]),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (bus_outputs[0]),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (bus_outputs[1]),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pattern of each chain, one bit a shift, in one flat array because Verilator 5.046 loses writes to an
  // unpacked array of dynamic arrays
  bit sent [];
  int out_errors [CHAINS];
  int place_errors [CHAINS];
  int out_checked [CHAINS];
  int place_checked [CHAINS];

  // Compare one flop with the bit that should have reached its position
  function automatic void check_flop(input int chain, input int position, input string name, input logic value);
    bit expected;
    expected = sent[chain * (shifts + 1) + checkpoint - position];
    place_checked[chain]++;
    if (value !== expected) begin
      if (place_errors[chain] < 5)
        $display("scan_shift: chain %0d position %0d (%s) holds %b, expected %b", chain, position, name, value,
                 expected);
      place_errors[chain]++;
    end
  endfunction

  initial begin
    logic [31:0] state;
    int failed;

    // Draw a pseudo-random pattern for every chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    if (longest >= 2 ** INDEX_BITS)
      $fatal(1, "scan_shift: a chain of %0d flops needs more than %0d index bits", longest, INDEX_BITS);
    shifts = (INDEX_BITS + 1) * longest + EXTRA;
    state = 32'h1D87_2B41;
    sent = new[CHAINS * (shifts + 1)];
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k <= shifts; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[chain * (shifts + 1) + k] = state[7];
      end

      // Make position p hold bit b of p at the end of fill b
      for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++)
        for (int position = 0; position < LENGTH[chain]; position++)
          sent[chain * (shifts + 1) + (bit_index + 1) * longest - 1 - position] = ((position >> bit_index) & 1) != 0;
      out_errors[chain] = 0;
      place_errors[chain] = 0;
      out_checked[chain] = 0;
      place_checked[chain] = 0;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shifts at %0.1f ns, %0d fills checked flop by flop",
             CHAINS, longest, shifts, PERIOD_NS, INDEX_BITS + 1);

    // Shift, and compare each scan_out once its chain is full
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = sent[chain * (shifts + 1)];
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= LENGTH[chain] - 1) begin
          out_checked[chain]++;
          if (scan_out[chain] !== sent[chain * (shifts + 1) + edge_index - LENGTH[chain] + 1]) begin
            if (out_errors[chain] < 5)
              $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], sent[chain * (shifts + 1) + edge_index - LENGTH[chain] + 1]);
            out_errors[chain]++;
          end
        end
        scan_in[chain] = sent[chain * (shifts + 1) + edge_index + 1];
      end

      // Check every flop against its place in the chain file before the next edge
      if ((edge_index + 1) % longest == 0 && edge_index < INDEX_BITS * longest || edge_index == shifts - 1) begin
        checkpoint = edge_index;
        check_positions();
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops: %0d of %0d bits out wrong, %0d of %0d flop checks wrong", chain,
               LENGTH[chain], out_errors[chain], out_checked[chain], place_errors[chain], place_checked[chain]);
      if (out_errors[chain] != 0 || place_errors[chain] != 0 || out_checked[chain] == 0
          || place_checked[chain] != (INDEX_BITS + 1) * LENGTH[chain])
        failed++;
    end
    if (failed == 0)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
