// AHB-Lite register bank

module calw_regs
  import calw_pkg::*;
(
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  ahb_hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output config_t     bank,
  output logic        pending,
  input  logic        snapshot_taken,
  input  logic        in_flight,
  input  status_t     status
);

  localparam logic [31:0] IDENTITY = 32'h4341_4C57;

  localparam logic [3:0] ADDRESS_ID                 = 4'h0;
  localparam logic [3:0] ADDRESS_CONTROL            = 4'h1;
  localparam logic [3:0] ADDRESS_GEOMETRY           = 4'h2;
  localparam logic [3:0] ADDRESS_PENALTY_SPATIAL    = 4'h3;
  localparam logic [3:0] ADDRESS_PENALTY_OTHER      = 4'h4;
  localparam logic [3:0] ADDRESS_THRESHOLD          = 4'h5;
  localparam logic [3:0] ADDRESS_SEED               = 4'h6;
  localparam logic [3:0] ADDRESS_STATUS_EARLY       = 4'h8;
  localparam logic [3:0] ADDRESS_STATUS_EXTRA       = 4'h9;
  localparam logic [3:0] ADDRESS_STATUS_VIN         = 4'hA;
  localparam logic [3:0] ADDRESS_STATUS_DISCARD     = 4'hB;
  localparam logic [3:0] ADDRESS_STATUS_DISCARD_VIN = 4'hC;

  logic        transfer;
  logic        mapped;
  logic [3:0]  index;
  logic        write_control;
  logic        write_geometry;
  logic        write_penalty_spatial;
  logic        write_penalty_other;
  logic        write_threshold;
  logic        write_seed;
  logic        apply;
  logic [6:0]  words_written;
  logic [7:0]  rows_written;
  logic [6:0]  words;
  logic [7:0]  rows;
  logic [31:0] penalty_spatial;
  logic [23:0] penalty_other;
  logic [12:0] match_threshold;
  logic [12:0] cross_threshold;
  logic [15:0] seed;
  config_t     bank_next;
  logic [31:0] read_value;
  logic        geometry_clk;
  logic        penalty_spatial_clk;
  logic        penalty_other_clk;
  logic        threshold_clk;
  logic        seed_clk;

  // The slave never waits and never fails, also in reset
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign mapped   = ahb_haddr[11:6] == 6'd0;
  assign index    = ahb_haddr[5:2];

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      write_control         <= 1'b0;
      write_geometry        <= 1'b0;
      write_penalty_spatial <= 1'b0;
      write_penalty_other   <= 1'b0;
      write_threshold       <= 1'b0;
      write_seed            <= 1'b0;
    end else begin
      write_control         <= transfer & ahb_hwrite & mapped & (index == ADDRESS_CONTROL);
      write_geometry        <= transfer & ahb_hwrite & mapped & (index == ADDRESS_GEOMETRY);
      write_penalty_spatial <= transfer & ahb_hwrite & mapped & (index == ADDRESS_PENALTY_SPATIAL);
      write_penalty_other   <= transfer & ahb_hwrite & mapped & (index == ADDRESS_PENALTY_OTHER);
      write_threshold       <= transfer & ahb_hwrite & mapped & (index == ADDRESS_THRESHOLD);
      write_seed            <= transfer & ahb_hwrite & mapped & (index == ADDRESS_SEED);
    end
  end

  // Clamp the geometry to the supported field
  always_comb begin
    words_written = ahb_hwdata[6:0];
    if (words_written == 7'd0 || words_written > 7'd120) begin
      words_written = 7'd120;
    end
    rows_written = ahb_hwdata[15:8];
    if (rows_written == 8'd0 || rows_written > 8'd135) begin
      rows_written = 8'd135;
    end
  end

  // Form each register's value after the data phase
  always_comb begin
    bank_next = bank;
    if (write_geometry) begin
      bank_next.words = words_written;
      bank_next.rows  = rows_written;
    end
    if (write_penalty_spatial) begin
      bank_next.penalty[3:0] = ahb_hwdata;
    end
    if (write_penalty_other) begin
      bank_next.penalty[6:4] = ahb_hwdata[23:0];
    end
    if (write_threshold) begin
      bank_next.match_threshold = ahb_hwdata[12:0];
      bank_next.cross_threshold = ahb_hwdata[28:16];
    end
    if (write_seed) begin
      bank_next.seed = ahb_hwdata[15:0];
    end
  end

  // Bank registers, one clock gate each
  calw_clock_gate u_gate_geometry (
    .clk         (hclk),
    .enable      (write_geometry),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      words <= DEFAULT_WORDS;
      rows  <= DEFAULT_ROWS;
    end else begin
      words <= words_written;
      rows  <= rows_written;
    end
  end

  calw_clock_gate u_gate_penalty_spatial (
    .clk         (hclk),
    .enable      (write_penalty_spatial),
    .test_enable (scan_en),
    .gated_clk   (penalty_spatial_clk)
  );

  always_ff @(posedge penalty_spatial_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      penalty_spatial <= DEFAULT_PENALTY[31:0];
    end else begin
      penalty_spatial <= ahb_hwdata;
    end
  end

  calw_clock_gate u_gate_penalty_other (
    .clk         (hclk),
    .enable      (write_penalty_other),
    .test_enable (scan_en),
    .gated_clk   (penalty_other_clk)
  );

  always_ff @(posedge penalty_other_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      penalty_other <= DEFAULT_PENALTY[55:32];
    end else begin
      penalty_other <= ahb_hwdata[23:0];
    end
  end

  calw_clock_gate u_gate_threshold (
    .clk         (hclk),
    .enable      (write_threshold),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      match_threshold <= DEFAULT_MATCH_THRESHOLD;
      cross_threshold <= DEFAULT_CROSS_THRESHOLD;
    end else begin
      match_threshold <= ahb_hwdata[12:0];
      cross_threshold <= ahb_hwdata[28:16];
    end
  end

  calw_clock_gate u_gate_seed (
    .clk         (hclk),
    .enable      (write_seed),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      seed <= DEFAULT_SEED;
    end else begin
      seed <= ahb_hwdata[15:0];
    end
  end

  // Present the bank as one configuration set
  assign bank.words           = words;
  assign bank.rows            = rows;
  assign bank.penalty         = {penalty_other, penalty_spatial};
  assign bank.match_threshold = match_threshold;
  assign bank.cross_threshold = cross_threshold;
  assign bank.seed            = seed;

  // Mark the bank pending after reset and on apply. An apply in the cycle
  // of a snapshot copy wins, because the copy took the bank before it.
  assign apply = write_control & ahb_hwdata[0];

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      pending <= 1'b1;
    end else begin
      pending <= apply | (pending & ~snapshot_taken);
    end
  end

  // Select read data, forwarding a write in its data phase
  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case (index)
        ADDRESS_ID:                 read_value = IDENTITY;
        ADDRESS_CONTROL:            read_value = {30'd0, in_flight, pending | apply};
        ADDRESS_GEOMETRY:           read_value = {16'd0, bank_next.rows, 1'b0, bank_next.words};
        ADDRESS_PENALTY_SPATIAL:    read_value = bank_next.penalty[3:0];
        ADDRESS_PENALTY_OTHER:      read_value = {8'd0, bank_next.penalty[6:4]};
        ADDRESS_THRESHOLD:          read_value = {3'd0, bank_next.cross_threshold, 3'd0, bank_next.match_threshold};
        ADDRESS_SEED:               read_value = {16'd0, bank_next.seed};
        ADDRESS_STATUS_EARLY:       read_value = status.early_starts[3:0];
        ADDRESS_STATUS_EXTRA:       read_value = status.extra_beats[3:0];
        ADDRESS_STATUS_VIN:         read_value = {status.fields, status.parity_errors, status.extra_beats[4], status.early_starts[4]};
        ADDRESS_STATUS_DISCARD:     read_value = status.discards[3:0];
        ADDRESS_STATUS_DISCARD_VIN: read_value = {24'd0, status.discards[4]};
        default:                    read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (transfer && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
