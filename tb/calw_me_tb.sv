// Calw-ME top-level testbench

`timescale 1ns/1ps

module calw_me_tb;

  localparam int LINE_DEPTH = 32768;
  localparam int VIN_DEPTH = 8192;
  localparam int VECTOR_DEPTH = 16384;
  localparam int PERIOD_LIMIT = 256;
  localparam int STALL_LIMIT = 40000;
  localparam int ERROR_LIMIT = 10;
  localparam int PERIOD_BITS = 3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] GEOMETRY = 12'h008;
  localparam logic [11:0] PENALTY_SPATIAL = 12'h00C;
  localparam logic [11:0] PENALTY_OTHER = 12'h010;
  localparam logic [11:0] THRESHOLD = 12'h014;
  localparam logic [11:0] SEED = 12'h018;
  localparam logic [11:0] STATUS_EARLY = 12'h020;
  localparam logic [11:0] STATUS_EXTRA = 12'h024;
  localparam logic [11:0] STATUS_VIN = 12'h028;
  localparam logic [11:0] STATUS_DISCARD = 12'h02C;
  localparam logic [11:0] STATUS_DISCARD_VIN = 12'h030;

  // Clocks
  real  period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.433;
    #1.3;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #4.1;
    forever #10.0 hclk = ~hclk;
  end

  // Design under test
  logic        rst_n;
  logic        line_n_valid, line_n1_valid, line_n2_valid, line_n3_valid;
  logic        line_n_ready, line_n1_ready, line_n2_ready, line_n3_ready;
  logic [63:0] line_n_data, line_n1_data, line_n2_data, line_n3_data;
  logic        line_n_sof, line_n1_sof, line_n2_sof, line_n3_sof;
  logic        line_n_bottom, line_n1_bottom, line_n2_bottom, line_n3_bottom;
  logic [PERIOD_BITS-1:0] line_n_period, line_n1_period, line_n2_period, line_n3_period;
  logic        vin_valid, vin_ready, vin_sof;
  logic [PERIOD_BITS-1:0] vin_period;
  logic [31:0] vin_data;
  logic        vout_valid, vout_ready, vout_sof;
  logic [31:0] vout_data;
  logic        ahb_hresetn, ahb_hsel, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata, ahb_hrdata;
  logic [8:0]  scan_out;
  logic        test_mode;

  calw_me dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .line_n_valid   (line_n_valid),
    .line_n_ready   (line_n_ready),
    .line_n_data    (line_n_data),
    .line_n_sof     (line_n_sof),
    .line_n_bottom  (line_n_bottom),
    .line_n_period  (line_n_period),
    .line_n1_valid  (line_n1_valid),
    .line_n1_ready  (line_n1_ready),
    .line_n1_data   (line_n1_data),
    .line_n1_sof    (line_n1_sof),
    .line_n1_bottom (line_n1_bottom),
    .line_n1_period (line_n1_period),
    .line_n2_valid  (line_n2_valid),
    .line_n2_ready  (line_n2_ready),
    .line_n2_data   (line_n2_data),
    .line_n2_sof    (line_n2_sof),
    .line_n2_bottom (line_n2_bottom),
    .line_n2_period (line_n2_period),
    .line_n3_valid  (line_n3_valid),
    .line_n3_ready  (line_n3_ready),
    .line_n3_data   (line_n3_data),
    .line_n3_sof    (line_n3_sof),
    .line_n3_bottom (line_n3_bottom),
    .line_n3_period (line_n3_period),
    .vin_valid      (vin_valid),
    .vin_ready      (vin_ready),
    .vin_data       (vin_data),
    .vin_sof        (vin_sof),
    .vin_period     (vin_period),
    .vout_valid     (vout_valid),
    .vout_ready     (vout_ready),
    .vout_data      (vout_data),
    .vout_sof       (vout_sof),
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
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  // Stream sources
  logic [PERIOD_BITS+65:0] beat_n, beat_n1, beat_n2, beat_n3;
  logic [PERIOD_BITS+32:0] beat_vin;

  calw_stream_source #(.WIDTH(PERIOD_BITS + 66), .PERIOD_BITS(PERIOD_BITS), .DEPTH(LINE_DEPTH)) u_source_n (
    .clk(clk), .ready(line_n_ready), .valid(line_n_valid), .beat(beat_n));
  calw_stream_source #(.WIDTH(PERIOD_BITS + 66), .PERIOD_BITS(PERIOD_BITS), .DEPTH(LINE_DEPTH)) u_source_n1 (
    .clk(clk), .ready(line_n1_ready), .valid(line_n1_valid), .beat(beat_n1));
  calw_stream_source #(.WIDTH(PERIOD_BITS + 66), .PERIOD_BITS(PERIOD_BITS), .DEPTH(LINE_DEPTH)) u_source_n2 (
    .clk(clk), .ready(line_n2_ready), .valid(line_n2_valid), .beat(beat_n2));
  calw_stream_source #(.WIDTH(PERIOD_BITS + 66), .PERIOD_BITS(PERIOD_BITS), .DEPTH(LINE_DEPTH)) u_source_n3 (
    .clk(clk), .ready(line_n3_ready), .valid(line_n3_valid), .beat(beat_n3));
  calw_stream_source #(.WIDTH(PERIOD_BITS + 33), .PERIOD_BITS(PERIOD_BITS), .DEPTH(VIN_DEPTH)) u_source_vin (
    .clk(clk), .ready(vin_ready), .valid(vin_valid), .beat(beat_vin));

  assign {line_n_period, line_n_sof, line_n_bottom, line_n_data} = beat_n;
  assign {line_n1_period, line_n1_sof, line_n1_bottom, line_n1_data} = beat_n1;
  assign {line_n2_period, line_n2_sof, line_n2_bottom, line_n2_data} = beat_n2;
  assign {line_n3_period, line_n3_sof, line_n3_bottom, line_n3_data} = beat_n3;
  assign {vin_period, vin_sof, vin_data} = beat_vin;

  // Register port
  int ahb_errors;

  calw_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp),
    .errors    (ahb_errors)
  );

  // Error reporting
  int    errors = 0;
  string first_error = "";

  // Report once, away from the falling edges at which the checks run, so that the result is the last line
  bit finished = 1'b0;

  task automatic finish(input string reason = "");
    int total;
    if (!finished) begin
      finished = 1'b1;
      @(posedge clk);
      #0.1;
      total = errors + ahb_errors;
      if (reason != "" && total != 0)
        $display("BENCH FAIL: %s, after %0d errors, first: %s", reason, total,
                 errors != 0 ? first_error : u_ahb.first_error);
      else if (reason != "")
        $display("BENCH FAIL: %s", reason);
      else if (total != 0)
        $display("BENCH FAIL: %0d errors, first: %s", total, errors != 0 ? first_error : u_ahb.first_error);
      else
        $display("BENCH PASS");
      $finish;
    end
    forever
      @(negedge clk);
  endtask

  function automatic void error(input string message);
    $display("ERROR %t %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  always @(negedge clk)
    if (errors + ahb_errors >= ERROR_LIMIT)
      finish();

  // Case data
  string       case_name;
  logic [31:0] counts [8];
  logic [33:0] expected [VECTOR_DEPTH];
  logic [31:0] config_words [5 * PERIOD_LIMIT];
  logic [31:0] status_words [3];
  logic [31:0] discard_words [2];
  int          vectors;
  int          periods;
  int          vector_start [PERIOD_LIMIT + 1];

  function automatic int words_of(input int period);
    int words;
    words = int'(config_words[5 * period][6:0]);
    return (words == 0 || words > 120) ? 120 : words;
  endfunction

  function automatic int rows_of(input int period);
    int rows;
    rows = int'(config_words[5 * period][15:8]);
    return (rows == 0 || rows > 135) ? 135 : rows;
  endfunction

  task automatic load_case(input string name);
    string    folder;
    bit [4:0] loaded;
    int       found;
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    // Preset the last entry of each file to all ones, which shows a missing or short file
    counts[7] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    if (counts[7] === '1)
      finish({"cannot read ", folder, "counts.hex"});
    if (counts[5] < 1 || counts[5] > VECTOR_DEPTH || counts[7] < 1 || counts[7] > PERIOD_LIMIT
        || counts[6] != 5 * counts[7])
      finish($sformatf("case %s has counts the bench cannot hold", name));
    u_source_n.load({folder, "n.hex"}, counts[0], counts[7], loaded[0]);
    u_source_n1.load({folder, "n1.hex"}, counts[1], counts[7], loaded[1]);
    u_source_n2.load({folder, "n2.hex"}, counts[2], counts[7], loaded[2]);
    u_source_n3.load({folder, "n3.hex"}, counts[3], counts[7], loaded[3]);
    u_source_vin.load({folder, "vin.hex"}, counts[4], counts[7], loaded[4]);
    if (loaded != 5'b11111)
      finish($sformatf("case %s: a stream file is missing or short, too long, or lacks a field for one of %0d periods",
                       name, counts[7]));
    expected[counts[5] - 1] = '1;
    config_words[counts[6] - 1] = '1;
    status_words[2] = '1;
    discard_words[1] = '1;
    $readmemh({folder, "vout.hex"}, expected, 0, counts[5] - 1);
    $readmemh({folder, "config.hex"}, config_words, 0, counts[6] - 1);
    $readmemh({folder, "status.hex"}, status_words);
    $readmemh({folder, "discard.hex"}, discard_words);
    if (expected[counts[5] - 1] === '1 || config_words[counts[6] - 1] === '1 || status_words[2] === '1
        || discard_words[1] === '1)
      finish($sformatf("case %s: vout.hex, config.hex, status.hex or discard.hex is missing or short", name));
    vectors = counts[5];
    periods = counts[7];

    // Index the field periods on vout
    found = 0;
    for (int i = 0; i < vectors; i++)
      if (expected[i][32] && found < PERIOD_LIMIT) begin
        vector_start[found] = i;
        found++;
      end
    vector_start[periods] = vectors;
    if (found != periods)
      finish($sformatf("case %s: vout.hex has %0d starts of field for %0d periods", name, found, periods));
    $display("case %s: %0d periods, %0d vectors, %0d line beats per stream", name, periods, vectors, counts[0]);
    $display("case %s: fields to discard n %0d n-1 %0d n-2 %0d n-3 %0d vin %0d", name, u_source_n.lead,
             u_source_n1.lead, u_source_n2.lead, u_source_n3.lead, u_source_vin.lead);
  endtask

  // Vector output monitor
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_LOW = 2;
  localparam int READY_RANDOM = 3;

  longint      cycle = 0;
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 50;
  int          vout_index = 0;
  bit          vout_expecting = 1'b0;
  int          idle_cycles = 0;
  int          measure_from = -1;
  longint      measure_first = 0;
  longint      measure_last = 0;
  longint      quiet_until = 0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic        last_sof = 1'b0;
  logic        last_rst_n = 1'b0;
  logic [31:0] last_data = '0;
  bit          checks_on = 1'b0;
  bit          vout_barred = 1'b0;

  function automatic int vout_period(input int index);
    int period;
    period = 0;
    while (period + 1 < periods && index >= vector_start[period + 1])
      period++;
    return period;
  endfunction

  function automatic string describe(input int index);
    int period;
    int block;
    int words;
    period = vout_period(index);
    block = index - vector_start[period];
    words = words_of(period);
    return $sformatf("vector %0d (period %0d, block x %0d y %0d)", index, period, block % words, block / words);
  endfunction

  function automatic string fields(input logic [31:0] data, input logic sof);
    return $sformatf("%08h sof %0d (vx %0d vy %0d sad %0d conf %0d parity %0d)", data, sof,
                     $signed(data[7:0]), $signed(data[15:8]), data[28:16], data[30:29], data[31]);
  endfunction

  task automatic take_vector();
    logic        check;
    logic        sof;
    logic [31:0] data;
    string       note;
    if (vout_barred) begin
      error($sformatf("case %s: vector on vout while no field may start: %s", case_name,
                      fields(vout_data, vout_sof)));
      return;
    end
    if (vout_index >= vectors) begin
      error($sformatf("case %s: vector beyond the %0d expected: %s", case_name, vectors,
                      fields(vout_data, vout_sof)));
      return;
    end
    {check, sof, data} = expected[vout_index];
    note = check ? "" : " (sof only)";
    if (vout_sof !== sof || (check && vout_data !== data))
      error($sformatf("case %s, %s: expected %s, got %s%s", case_name, describe(vout_index), fields(data, sof),
                      fields(vout_data, vout_sof), note));
    if (sof)
      $display("%t period %0d starts on vout", $realtime, vout_period(vout_index));
    if (vout_index == measure_from)
      measure_first = cycle;
    measure_last = cycle;
    vout_index++;
    idle_cycles = 0;
  endtask

  // Decide vout_ready and check the beat that the coming rising edge transfers
  always @(negedge clk) begin
    string phase;
    cycle++;
    case (ready_mode)
      READY_TOGGLE: vout_ready = !vout_ready;
      READY_LOW:    vout_ready = 1'b0;
      READY_RANDOM: vout_ready = $urandom_range(99) < ready_percent;
      default:      vout_ready = 1'b1;
    endcase

    if (checks_on) begin
      if ($isunknown({line_n_ready, line_n1_ready, line_n2_ready, line_n3_ready, vin_ready, vout_valid}))
        error("unknown ready or vout_valid after reset");
      if (vout_valid && $isunknown({vout_data, vout_sof}))
        error("unknown vout_data or vout_sof with vout_valid");
      if ((!rst_n || cycle < quiet_until)
          && {line_n_ready, line_n1_ready, line_n2_ready, line_n3_ready, vin_ready, vout_valid} != 6'b0) begin
        phase = rst_n ? "before the core can hold its configuration" : "during rst_n";
        error($sformatf("ready or vout_valid is 1 %s (n %b n1 %b n2 %b n3 %b vin %b vout_valid %b)", phase,
                        line_n_ready, line_n1_ready, line_n2_ready, line_n3_ready, vin_ready, vout_valid));
      end
      if (rst_n && last_rst_n && last_valid && !last_ready
          && (!vout_valid || vout_data !== last_data || vout_sof !== last_sof))
        error($sformatf("vout changed while stalled: held %s, now valid %b %s", fields(last_data, last_sof),
                        vout_valid, fields(vout_data, vout_sof)));
    end

    if (vout_valid && vout_ready && rst_n)
      take_vector();
    if (vout_expecting) begin
      idle_cycles++;
      if (idle_cycles > STALL_LIMIT)
        finish($sformatf("watchdog: no vector on vout for %0d cycles, %0d of %0d received", STALL_LIMIT,
                         vout_index, vectors));
    end

    last_valid = vout_valid;
    last_ready = vout_ready;
    last_data = vout_data;
    last_sof = vout_sof;
    last_rst_n = rst_n;
  end

  // Check the AHB response outputs every cycle
  always @(negedge hclk)
    if (checks_on) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        error("unknown ahb_hreadyout or ahb_hresp after reset");
      else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        error($sformatf("ahb_hreadyout %b ahb_hresp %b, the bank never waits and always answers OKAY",
                        ahb_hreadyout, ahb_hresp));
    end

  // Stream pacing

  // Each stream's ready for the next cycle, as the pacing rule sets it: held at 0, owed 1 when the skid buffer
  // has room, or free
  localparam int PACE_FREE = 0;
  localparam int PACE_LOW = 1;
  localparam int PACE_HIGH = 2;
  localparam int HANG_LIMIT = 20000;

  bit          pacing_checks = 1'b1;
  bit          configured_known = 1'b0;
  longint      configured_at = 0;
  int          core_resets = 0;
  realtime     reset_asserted_at = 0.0;
  realtime     clear_until = 0.0;
  logic [2:0]  place [5];
  bit          known [5];
  bit          place_sure [5] = '{default: 0};
  bit          known_sure [5] = '{default: 0};
  bit          seen [5] = '{default: 0};
  bit          taken [5] = '{default: 0};
  bit          restart_seen = 1'b0;
  bit          restart_sure = 1'b1;
  logic [2:0]  restart_place = '0;
  bit          restart_keep [5] = '{default: 0};
  int          flight [5] = '{default: 0};
  bit          started_field [5];
  int          pace [5];
  string       pace_reason [5];
  int          skid_bound [5];
  bit          pace_reported [5];
  bit          spread_reported = 1'b0;
  int          starts_taken [5] = '{default: 0};
  int          held_run [5] = '{default: 0};
  int          restarts_seen = 0;
  string       stream_names [5] = '{"n", "n-1", "n-2", "n-3", "vin"};

  // Field starts and discards of the engine, and the writers' waiting fields, which no port shows. Sign-off's
  // bench and the netlist simulations build without PACING_PROBE, and the monitor then leaves unchecked what
  // depends on the starts of field in flight.
  logic       probe_field_start;
  logic [4:0] probe_discard;
  logic [4:0] probe_pending;

`ifdef PACING_PROBE
  localparam bit FLIGHT_KNOWN = 1'b1;

  assign probe_field_start = dut.field_start;
  assign probe_discard = {dut.vin_discard, dut.n3_discard, dut.n2_discard, dut.n1_discard, dut.n_discard};
  assign probe_pending = {dut.vin_pending, dut.n3_pending, dut.n2_pending, dut.n1_pending, dut.n_pending};
`else
  localparam bit FLIGHT_KNOWN = 1'b0;

  assign probe_field_start = 1'b0;
  assign probe_discard = '0;
  assign probe_pending = '0;
`endif

  always @(negedge rst_n) begin
    core_resets++;
    reset_asserted_at = $realtime;
  end

  // A fabric reset while the core has no configuration clears the places' known flags and the offers seen. The
  // clear reaches the core and is acknowledged through synchronizers, so it is taken to last 4 hclk and 4 clk
  // cycles beyond the release.
  always @(posedge clk)
    if (!ahb_hresetn && (!rst_n || !configured_known))
      clear_until = $realtime + 80.0 + 4.0 * period_ns;

  function automatic void pacing_error(input int stream, input string message);
    if (!pacing_checks || pace_reported[stream])
      return;
    pace_reported[stream] = 1'b1;
    error($sformatf("stream %s: %s", stream_names[stream], message));
  endfunction

  function automatic string pacing_state();
    string text;
    text = "";
    for (int stream = 0; stream < 5; stream++)
      text = {text, $sformatf("%s%s place %0d%s%s in flight %0d", stream == 0 ? string'("") : string'(", "),
                              stream_names[stream], place[stream], known[stream] ? string'("") : string'(" (unknown)"),
                              place_sure[stream] ? string'("") : string'("?"), flight[stream])};
    return text;
  endfunction

  // A core reset keeps the places and empties the writers
  function automatic void pacing_clear();
    configured_known = 1'b0;
    spread_reported = 1'b0;
    for (int stream = 0; stream < 5; stream++) begin
      started_field[stream] = 1'b0;
      pace[stream] = PACE_LOW;
      pace_reason[stream] = "the core is in reset";
      skid_bound[stream] = 0;
      pace_reported[stream] = 1'b0;
      held_run[stream] = 0;
      flight[stream] = 0;
    end
  endfunction

  // Mark the core as configured, unless rst_n was asserted since the caller looked
  function automatic void core_configured(input int resets);
    if (rst_n && resets == core_resets && !configured_known) begin
      configured_known = 1'b1;
      configured_at = cycle;
    end
  endfunction

  // Clear the known flags and the offers seen while the clear may reach the core
  function automatic void pacing_fabric_clear();
    for (int stream = 0; stream < 5; stream++) begin
      known[stream] = 1'b0;
      known_sure[stream] = 1'b1;
      seen[stream] = 1'b0;
      taken[stream] = 1'b0;
    end
    restart_seen = 1'b0;
    restart_sure = 1'b1;
  endfunction

  // Check one cycle against the rule and work out the next. The core sees the streams from the third falling
  // edge after release, one in test mode.
  function automatic void pacing_step();
    logic [4:0] valid;
    logic [4:0] ready;
    logic [4:0] sof;
    logic [2:0] number [5];
    logic [2:0] lead;
    bit         take [5];
    bit         offer [5];
    bit         leave [5];
    bit         busy [5];
    bit         busy_after [5];
    bit         waits [5];
    bit         round;
    int         nearing;
    bit         transfer;
    bit         all_seen;
    bit         unsure;
    int         ahead;
    int         restarter;
    bit         restart_unsure;
    logic [2:0] restart_number;

    valid = {vin_valid, line_n3_valid, line_n2_valid, line_n1_valid, line_n_valid};
    ready = {vin_ready, line_n3_ready, line_n2_ready, line_n1_ready, line_n_ready};
    sof = {vin_sof, line_n3_sof, line_n2_sof, line_n1_sof, line_n_sof};
    number = '{line_n_period, line_n1_period, line_n2_period, line_n3_period, vin_period};
    if ($realtime < clear_until)
      pacing_fabric_clear();
    if (!rst_n || cycle < quiet_until - 1 || $isunknown(ready)) begin
      pacing_clear();
      return;
    end

    // Any ready at 1 shows that the core has its configuration
    if (ready != '0 && !configured_known) begin
      configured_known = 1'b1;
      configured_at = cycle;
    end

    // This cycle's ready
    for (int stream = 0; stream < 5; stream++) begin
      if (pace[stream] == PACE_LOW && ready[stream])
        pacing_error(stream, $sformatf("%s while %s", valid[stream] && sof[stream]
                                       ? string'("start of field taken") : string'("ready is 1"),
                                       pace_reason[stream]));
      if (pace[stream] == PACE_HIGH && !ready[stream] && configured_known && skid_bound[stream] <= 1)
        pacing_error(stream, $sformatf("ready is 0 with room in the skid buffer while %s", pace_reason[stream]));
    end

    // Starts of field taken and offered, and those in flight at the start and at the end of the cycle
    all_seen = seen[0] && seen[1] && seen[2] && seen[3] && seen[4];
    round = !(taken[0] && taken[1] && taken[2] && taken[3] && taken[4]);
    for (int stream = 0; stream < 5; stream++) begin
      take[stream] = valid[stream] && ready[stream] && sof[stream];
      offer[stream] = valid[stream] && sof[stream];
      leave[stream] = probe_pending[stream] && (probe_discard[stream] || probe_field_start);
      busy[stream] = flight[stream] != 0;
      if (FLIGHT_KNOWN)
        flight[stream] += int'(take[stream]) - int'(leave[stream]);
      if (flight[stream] < 0 || flight[stream] > 3) begin
        error($sformatf("stream %s: %0d starts of field in flight", stream_names[stream], flight[stream]));
        flight[stream] = (flight[stream] < 0) ? 0 : 3;
      end
      busy_after[stream] = flight[stream] != 0;
      waits[stream] = busy[stream] || (taken[stream] && round);
    end

    // Next cycle's ready. Until every stream has offered a beat after a clear, every stream is held. After that
    // a stream is held while its place at the start of this cycle is three ahead of another's, unless it has no
    // start of field in flight and the other one waits, and also after it takes a start of field while two ahead.
    // In the round after a clear, a stream that has taken a start of field waits for the others.
    for (int stream = 0; stream < 5; stream++) begin
      if (!all_seen) begin
        pace[stream] = PACE_LOW;
        pace_reason[stream] = "not every stream had offered a beat since the clear";
        continue;
      end
      if ((taken[stream] || take[stream]) && round) begin
        pace[stream] = PACE_LOW;
        pace_reason[stream] = "it took its start of field of the round after a clear and others had not";
        continue;
      end
      ahead = -1;
      nearing = -1;
      unsure = 1'b0;
      for (int other = 0; other < 5; other++) begin
        if (other == stream)
          continue;
        lead = place[stream] - place[other];
        if (!place_sure[stream] || !place_sure[other])
          unsure = 1'b1;
        else if (lead == 3'd3 && !FLIGHT_KNOWN)
          unsure = 1'b1;
        else if (lead == 3'd3 && (busy[stream] || !waits[other]))
          ahead = other;
        else if (lead == 3'd2 && take[stream])
          nearing = other;
      end
      if (ahead >= 0) begin
        pace[stream] = PACE_LOW;
        pace_reason[stream] = $sformatf("its place %0d (%0d in flight) was three ahead of %s's %0d", place[stream],
                                        int'(busy[stream]), stream_names[ahead], place[ahead]);
      end else if (nearing >= 0) begin
        pace[stream] = PACE_LOW;
        pace_reason[stream] = $sformatf("it took a start of field with its place %0d two ahead of %s's %0d",
                                        place[stream], stream_names[nearing], place[nearing]);
      end else begin
        pace[stream] = unsure ? PACE_FREE : PACE_HIGH;
        pace_reason[stream] = $sformatf("its place %0d was not three ahead of a place that holds it", place[stream]);
      end
    end

    // An offered start of field on a known place that it does not follow is a restart, which sets the places of
    // the streams with nothing in flight in the next cycle
    restarter = -1;
    restart_unsure = 1'b0;
    restart_number = '0;
    for (int stream = 4; stream >= 0; stream--) begin
      if (!offer[stream] || (known_sure[stream] && !known[stream]))
        continue;
      if (!known_sure[stream] || !place_sure[stream]) begin
        restart_unsure = 1'b1;
      end else if (number[stream] != 3'(place[stream] + 1)) begin
        restarter = stream;
        restart_number = number[stream];
      end
    end
    if (restarter >= 0) begin
      restarts_seen++;
      $display("%t restart: %s offers number %0d on place %0d", $realtime, stream_names[restarter], restart_number,
               place[restarter]);
    end

    // This cycle's transfers, restarts, offers and places
    for (int stream = 0; stream < 5; stream++) begin
      transfer = valid[stream] && ready[stream];
      held_run[stream] = (valid[stream] && !ready[stream]) ? held_run[stream] + 1 : 0;
      if (ready[stream] && skid_bound[stream] > 1)
        skid_bound[stream] = 1;

      // A beat before the first start of field taken after a reset leaves the skid buffer in the next cycle
      if (!started_field[stream] && !(transfer && sof[stream]))
        skid_bound[stream] = transfer;
      else if (transfer && skid_bound[stream] < 2)
        skid_bound[stream]++;

      if (take[stream]) begin
        starts_taken[stream]++;
        started_field[stream] = 1'b1;
        place[stream] = number[stream];
        known[stream] = 1'b1;
        place_sure[stream] = 1'b1;
        known_sure[stream] = 1'b1;
      end else if (offer[stream]) begin
        place[stream] = number[stream] - 3'd1;
        known[stream] = 1'b1;
        place_sure[stream] = 1'b1;
        known_sure[stream] = 1'b1;
      end else if (restart_seen && (!restart_sure || !FLIGHT_KNOWN)) begin
        place_sure[stream] = place_sure[stream] && place[stream] == restart_place;
      end else if (restart_seen && !busy_after[stream] && !restart_keep[stream]) begin
        place[stream] = restart_place;
        known[stream] = 1'b1;
        known_sure[stream] = 1'b1;
      end
      seen[stream] |= valid[stream];
      taken[stream] |= take[stream];
    end

    // Keep a restart for the next cycle, with the streams that it leaves alone
    for (int stream = 0; stream < 5; stream++)
      if (restarter >= 0)
        restart_keep[stream] = (restart_seen && restart_keep[stream]) || busy_after[stream];
    restart_sure = (restarter >= 0) ? !restart_unsure && (!restart_seen || restart_sure) : 1'b1;
    restart_seen = restarter >= 0;
    if (restarter >= 0)
      restart_place = restart_number - 3'd1;
    else if (restart_unsure)
      for (int stream = 0; stream < 5; stream++)
        if (!take[stream] && !offer[stream])
          place_sure[stream] = 1'b0;

    if (!all_seen && seen[0] && seen[1] && seen[2] && seen[3] && seen[4])
      $display("%t every stream has offered a beat: %s", $realtime, pacing_state());

    // Three apart at most, so no two known places may differ by four
    if (!spread_reported)
      for (int stream = 0; stream < 5; stream++)
        for (int other = 0; other < 5; other++)
          if (known[stream] && known[other] && known_sure[stream] && known_sure[other] && place_sure[stream]
              && place_sure[other] && 3'(place[stream] - place[other]) == 3'd4 && !spread_reported) begin
            spread_reported = 1'b1;
            error($sformatf("streams %s and %s are four periods apart, places %0d and %0d (%s)",
                            stream_names[stream], stream_names[other], place[stream], place[other],
                            pacing_state()));
          end
  endfunction

  // Sample a quarter period after the sources drive, when valid and ready both hold this cycle's values
  always begin
    @(negedge clk);
    #(period_ns / 4.0);
    pacing_step();
  end

  // A hang: beats on offer and no transfer on any stream or on vout for HANG_LIMIT cycles
  int quiet_cycles = 0;

  always begin
    logic [5:0] valid;
    logic [5:0] ready;
    @(negedge clk);
    #(period_ns / 4.0);
    valid = {vout_valid, vin_valid, line_n3_valid, line_n2_valid, line_n1_valid, line_n_valid};
    ready = {vout_ready, vin_ready, line_n3_ready, line_n2_ready, line_n1_ready, line_n_ready};
    if (!rst_n || valid == '0 || (valid & ready) != '0)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    if (quiet_cycles == HANG_LIMIT) begin
      error($sformatf("case %s: hang, no transfer on any stream and no vector on vout for %0d cycles with valid %b (vout, vin, n-3 to n): %s",
                      case_name, HANG_LIMIT, valid, pacing_state()));
      finish("hang");
    end
  end

  // Poll CONTROL until the snapshot that rst_n asked for has reached the core. It is in flight within 4 hclk
  // cycles of the assertion, so the poll starts no earlier.
  task automatic wait_core_configured();
    int resets;
    wait (rst_n);
    resets = core_resets;
    while ($realtime < reset_asserted_at + 100.0)
      @(negedge hclk);
    wait_control_idle();
    core_configured(resets);
  endtask

  // Global watchdog
  real timeout_us;

  initial begin
    if (!$value$plusargs("timeout_us=%f", timeout_us))
      timeout_us = 3000.0;
    #(timeout_us * 1000.0);
    finish($sformatf("watchdog: run still going after %0.0f us", timeout_us));
  end

  // Stream control
  task automatic sources_running(input bit running, input int valid_percent = 100);
    u_source_n.valid_percent = valid_percent;
    u_source_n1.valid_percent = valid_percent;
    u_source_n2.valid_percent = valid_percent;
    u_source_n3.valid_percent = valid_percent;
    u_source_vin.valid_percent = valid_percent;
    u_source_n.running = running;
    u_source_n1.running = running;
    u_source_n2.running = running;
    u_source_n3.running = running;
    u_source_vin.running = running;
  endtask

  task automatic sources_limit(input int limit);
    u_source_n.sof_limit = limit;
    u_source_n1.sof_limit = limit;
    u_source_n2.sof_limit = limit;
    u_source_n3.sof_limit = limit;
    u_source_vin.sof_limit = limit;
  endtask

  task automatic sources_restart(input int period);
    u_source_n.restart(period);
    u_source_n1.restart(period);
    u_source_n2.restart(period);
    u_source_n3.restart(period);
    u_source_vin.restart(period);
  endtask

  function automatic bit sources_done();
    return u_source_n.done() && u_source_n1.done() && u_source_n2.done() && u_source_n3.done()
           && u_source_vin.done();
  endfunction

  // Configuration sequencing
  int  config_next = 0;
  int  config_last = -1;
  int  field_base = 0;
  bit  config_pause = 1'b0;
  bit  config_busy = 1'b0;
  bit  config_running = 1'b0;
  bit  config_force = 1'b0;
  bit  config_eager = 1'b0;
  bit  config_torn = 1'b0;
  bit  config_scramble = 1'b0;
  int  config_stop = PERIOD_LIMIT;
  int  fabric_reset_at = -1;
  bit  fabric_reset_in_flight = 1'b0;

  function automatic bit same_set(input int first, input int second);
    for (int i = 0; i < 5; i++)
      if (config_words[5 * first + i] !== config_words[5 * second + i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  // Wait until the engine has started a given field period
  task automatic wait_field_started(input int period);
    logic [31:0] status;
    forever begin
      read_register(STATUS_VIN, status);
      if (int'(status[31:24]) >= period - field_base + 1)
        break;
      repeat (8)
        @(negedge hclk);
    end
  endtask

  // Wait until a writer has taken a start of field, which shows when three more beats of that stream have passed
  // its two-entry skid buffer
  task automatic wait_field_begun(input int period);
    while (!(u_source_n.index > u_source_n.start_of(period) + 3
             || u_source_n1.index > u_source_n1.start_of(period) + 3
             || u_source_n2.index > u_source_n2.start_of(period) + 3
             || u_source_n3.index > u_source_n3.start_of(period) + 3
             || u_source_vin.index > u_source_vin.start_of(period) + 3))
      @(negedge clk);
    $display("%t field %0d has begun on a stream", $realtime, period);
  endtask

  task automatic apply_period(input int period, input bit torn);
    logic [31:0] set [5];
    string       note;
    for (int i = 0; i < 5; i++)
      set[i] = config_words[5 * period + i];
    note = torn ? " behind a scrambled snapshot" : "";
    $display("%t applying configuration of period %0d: %08h %08h %08h %08h %08h%s", $realtime, period,
             set[0], set[1], set[2], set[3], set[4], note);
    u_ahb.apply(set, torn);
  endtask

  // Check that the bank reads its reset values
  task automatic check_defaults();
    u_ahb.lock();
    for (int offset = 'h4; offset <= 'h18; offset += 4)
      u_ahb.push_read(12'(offset));
    u_ahb.run();
    u_ahb.unlock();
  endtask

  // Pulse the fabric reset, idle or right behind an apply, and read the bank in the first cycle after it
  task automatic fabric_reset(input int period);
    u_ahb.lock();
    if (fabric_reset_in_flight) begin
      $display("%t ahb_hresetn pulsed while the snapshot of period %0d is in flight", $realtime, period);
      u_ahb.push_write(GEOMETRY, config_words[5 * period]);
      u_ahb.push_write(SEED, config_words[5 * period + 4]);
      u_ahb.push_write(CONTROL, 32'h1);
      u_ahb.push_read(CONTROL, 0, 1);

      // Leave one idle cycle so that the bank has made its offer when the reset comes
      u_ahb.push_gap();
    end else begin
      $display("%t ahb_hresetn pulsed with no snapshot in flight", $realtime);
    end
    repeat (3)
      u_ahb.push_gap(1);
    for (int offset = 'h4; offset <= 'h18; offset += 4)
      u_ahb.push_read(12'(offset));
    u_ahb.run();
    u_ahb.unlock();
    config_last = -1;
  endtask

  task automatic config_loop();
    config_running = 1'b1;
    while (config_next < periods && config_next < config_stop) begin
      wait (!config_pause);
      config_busy = 1'b1;
      if (config_last < 0 || config_force || !same_set(config_next, config_last)) begin
        if (config_eager && config_next > field_base)
          wait_field_begun(config_next - 1);
        else if (config_next > field_base)
          wait_field_started(config_next - 1);
        if (config_next == fabric_reset_at)
          fabric_reset(config_next);
        apply_period(config_next, config_torn && config_next > 0);
        config_last = config_next;
      end
      sources_limit(config_next + 1);
      config_next++;

      // Scramble the bank while the new field starts, with no apply
      if (config_scramble && config_next < periods) begin
        u_ahb.write(GEOMETRY, 32'h0000_0101);
        u_ahb.write(PENALTY_SPATIAL, 32'hFFFF_FFFF);
        u_ahb.write(SEED, 32'h0000_0000);
      end
      config_busy = 1'b0;
    end
    config_running = 1'b0;
  endtask

  // Run the loaded case from a given period to the end and check the status
  task automatic wait_case_end(input int first_period);
    int waited;

    wait (vout_index >= vectors);
    vout_expecting = 1'b0;
    waited = 0;
    while (!sources_done()) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT)
        finish("watchdog: the streams were not all accepted after the last vector");
    end
    wait (!config_busy);
    repeat (200)
      @(negedge hclk);
    check_status(first_period);
    $display("%t case %s: %0d vectors checked", $realtime, case_name, vout_index);

    // Nothing may follow the last vector
    repeat (100)
      @(negedge clk);
  endtask

  // Compare the five status registers with the case, less the periods before a restart
  task automatic check_status(input int first_period);
    logic [31:0] status [5];
    logic [31:0] wanted [5];
    string       names [5];
    names = '{"STATUS_EARLY", "STATUS_EXTRA", "STATUS_VIN", "STATUS_DISCARD", "STATUS_DISCARD_VIN"};
    read_register(STATUS_EARLY, status[0]);
    read_register(STATUS_EXTRA, status[1]);
    read_register(STATUS_VIN, status[2]);
    read_register(STATUS_DISCARD, status[3]);
    read_register(STATUS_DISCARD_VIN, status[4]);
    wanted = '{status_words[0], status_words[1], status_words[2], discard_words[0], discard_words[1]};
    if (first_period != 0) begin
      if (wanted[0] != 0 || wanted[1] != 0 || wanted[2][23:0] != 0 || wanted[3] != 0 || wanted[4] != 0)
        error("status of a restarted case with stream errors or discards cannot be predicted");
      wanted[2][31:24] = status_words[2][31:24] - 8'(first_period);
    end
    for (int i = 0; i < 5; i++)
      if (status[i] !== wanted[i])
        error($sformatf("%s 0x%08h, expected 0x%08h", names[i], status[i], wanted[i]));
    $display("%t status %08h %08h %08h, discards %08h %08h", $realtime, status[0], status[1], status[2],
             status[3], status[4]);
  endtask

  task automatic start_case(input string name, input int valid_percent = 100);
    load_case(name);
    vout_index = 0;
    idle_cycles = 0;
    vout_expecting = 1'b1;
    config_next = 0;
    config_last = -1;
    field_base = 0;
    sources_limit(0);
    sources_running(1'b1, valid_percent);
    fork
      config_loop();
    join_none
  endtask

  // Runs
  task automatic run_workload();
    real mean;
    start_case("workload");
    measure_from = words_of(0);
    wait_case_end(0);
    mean = real'(measure_last - measure_first) / real'(vectors - 1 - measure_from);
    $display("FIGURE cycles_per_vector %0.2f", mean);
  endtask

  // Beats that a stream has taken once its window is filled to the ring limit and its skid buffer holds
  // two more, while the engine waits in a block row. The stream continues into the next period when the
  // limit lies beyond the field.
  function automatic int fill_limit(input int period, input int row, input int ring, input bit vector,
                                    input int start, input int next_start);
    int rows;
    int lines;
    int width;
    int released;
    int target;
    rows = rows_of(period);
    lines = vector ? rows : 4 * rows;
    width = vector ? (words_of(period) + 1) / 2 : words_of(period);
    if (vector)
      released = (row + 1 < rows) ? row + 1 : rows - 1;
    else if (ring == 8)
      released = 4 * row;
    else
      released = (row == 0) ? 0 : 4 * row - 4;
    target = released + ring;
    if (target < lines || period + 1 >= periods)
      return start + target * width + 2;
    width = vector ? (words_of(period + 1) + 1) / 2 : words_of(period + 1);
    return next_start + (target - lines) * width + 2;
  endfunction

  task automatic check_fill(input string name, input int taken, input int expected);
    if (taken != expected)
      error($sformatf("stream %s took %0d beats while the engine was held, expected %0d from its ring and skid",
                      name, taken, expected));
    else
      $display("%t stream %s filled its window to beat %0d", $realtime, name, taken);
  endtask

  // Every window fills exactly to its ring limit while vout holds the engine in a block row
  task automatic check_fill_ahead(input int period, input int row);
    $display("%t checking the fill of every window with the engine held in period %0d block row %0d",
             $realtime, period, row);
    check_fill("n", u_source_n.index, fill_limit(period, row, 8, 1'b0, u_source_n.start_of(period),
                                                 u_source_n.start_of(period + 1)));
    check_fill("n-1", u_source_n1.index, fill_limit(period, row, 16, 1'b0, u_source_n1.start_of(period),
                                                    u_source_n1.start_of(period + 1)));
    check_fill("n-2", u_source_n2.index, fill_limit(period, row, 16, 1'b0, u_source_n2.start_of(period),
                                                    u_source_n2.start_of(period + 1)));
    check_fill("n-3", u_source_n3.index, fill_limit(period, row, 16, 1'b0, u_source_n3.start_of(period),
                                                    u_source_n3.start_of(period + 1)));
    check_fill("vin", u_source_vin.index, fill_limit(period, row, 4, 1'b1, u_source_vin.start_of(period),
                                                     u_source_vin.start_of(period + 1)));
  endtask

  task automatic run_backpressure();
    int stall_at;
    start_case("small");
    ready_mode = READY_TOGGLE;
    $display("%t vout_ready toggles every cycle", $realtime);

    // Stall once the first vector of block row 1 in period 1 is out, so that the engine holds in that row
    stall_at = vector_start[1] + words_of(1) + 1;
    wait (vout_index >= stall_at);
    ready_mode = READY_LOW;
    $display("%t vout_ready held low", $realtime);
    repeat (700)
      @(negedge clk);
    check_fill_ahead(1, 1);
    idle_cycles = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    $display("%t vout_ready random", $realtime);
    wait_case_end(0);
  endtask

  task automatic run_random_stall();
    string name;
    if (!$value$plusargs("case=%s", name))
      name = "small";
    start_case(name, 55);
    ready_mode = READY_RANDOM;
    ready_percent = 45;
    wait_case_end(0);
  endtask

  task automatic run_plain(input string name);
    start_case(name);
    wait_case_end(0);
  endtask

  task automatic run_config_change();
    config_force = 1'b1;
    config_eager = 1'b1;
    config_torn = 1'b1;
    config_scramble = 1'b1;
    start_case("config_change", 90);
    wait_case_end(0);
  endtask

  longint released_at = 0;

  // Release rst_n between edges and expect no ready until the core can be out of reset. Through the
  // synchronizer that is three falling edges, in test mode only the first.
  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    released_at = cycle;
    quiet_until = cycle + (test_mode ? 2 : 4);
  endtask

  // Reset the core alone in the middle of a field and restart the streams at that field
  task automatic core_reset_mid_field(input int period, input bit in_flight);
    int restart;

    wait (vout_index >= (vector_start[period] + vector_start[period + 1]) / 2);
    config_pause = 1'b1;
    wait (!config_busy);

    // Apply the current set again so that its snapshot is in flight when the reset comes
    if (in_flight) begin
      u_ahb.lock();
      u_ahb.push_write(GEOMETRY, config_words[5 * config_last]);
      u_ahb.push_write(CONTROL, 32'h1);
      u_ahb.run();
      u_ahb.unlock();
    end

    // Assert rst_n between edges, as an asynchronous reset may be
    @(posedge clk);
    #(period_ns / 4.0);
    restart = vout_period(vout_index);
    $display("%t rst_n asserted at vector %0d%s, restarting at period %0d", $realtime, vout_index,
             in_flight ? string'(" with a snapshot in flight") : string'(""), restart);
    rst_n = 1'b0;
    sources_restart(restart);
    hold_core_reset(restart);
  endtask

  // Hold rst_n, then release it with every stream offering the given period, and resume the configuration
  task automatic hold_core_reset(input int restart);
    vout_index = vector_start[restart];
    field_base = restart;
    repeat (12)
      @(negedge clk);

    // The bank keeps its values
    u_ahb.lock();
    for (int offset = 'h8; offset <= 'h18; offset += 4)
      u_ahb.push_read(12'(offset));
    u_ahb.run();
    u_ahb.unlock();

    // Offer each stream's start of field before and in the first cycle after release
    sources_limit(same_set(restart, config_last) ? restart + 1 : restart);
    release_core_reset();
    idle_cycles = 0;
    wait_core_configured();
    $display("%t core configured %0d cycles after rst_n release", $realtime, cycle - released_at);
    if (!same_set(restart, config_last)) begin
      apply_period(restart, 1'b0);
      config_last = restart;
      sources_limit(restart + 1);
    end
    config_next = restart + 1;
    config_pause = 1'b0;
    if (!config_running)
      fork
        config_loop();
      join_none
  endtask

  string burst_cases [3] = '{"reset_burst_short", "reset_burst_long", "reset_burst_fabric"};

  string ahead_cases [3] = '{"reset_burst_restart", "reset_burst_overlap", "reset_burst_chain"};

  string slip_cases [6] = '{"slip_n2", "slip_vin", "slip_two", "slip_long_n2", "slip_long_n1", "slip_long_vin"};

  task automatic run_core_reset();
    start_case("small");
    core_reset_mid_field(1, 1'b0);
    core_reset_mid_field(2, 1'b1);
    if (vout_period(vout_index) != 2)
      error("core_reset: the second reset did not restart period 2");
    wait_case_end(2);

    // Run on through the slip cases, each from a core reset with every stream idle
    foreach (slip_cases[i]) begin
      reset_idle_core();
      run_slip(slip_cases[i]);
    end
    run_discard_saturation();

    // Finish with the reset bursts
    foreach (burst_cases[i]) begin
      reset_idle_core();
      run_reset_burst(burst_cases[i]);
    end
    foreach (ahead_cases[i]) begin
      reset_idle_core();
      run_vin_ahead(ahead_cases[i]);
    end

    // Then the restarts without a core reset, and the fabric reset during a core reset with vin held
    reset_idle_core();
    run_restart_no_reset();
    reset_idle_core();
    run_rest_while_learnt();
  endtask

  task automatic stream_fields(input int stream, input int number, input int beats);
    case (stream)
      0:       u_source_n.load_fields(number, beats);
      1:       u_source_n1.load_fields(number, beats);
      2:       u_source_n2.load_fields(number, beats);
      3:       u_source_n3.load_fields(number, beats);
      default: u_source_vin.load_fields(number, beats);
    endcase
  endtask

  // Saturate each discard counter in turn. One stream presents 260 fields of one beat, numbered a
  // period behind the single field that every other stream presents, so that it discards each of
  // them, and its lane must stop at 255 while every other lane stays 0.
  task automatic run_discard_saturation();
    string       names [5];
    logic [31:0] status [2];
    logic [31:0] wanted [2];
    names = '{"n", "n-1", "n-2", "n-3", "vin"};
    vout_expecting = 1'b0;
    for (int behind = 0; behind < 5; behind++) begin
      reset_idle_core();
      sources_running(1'b0);
      for (int stream = 0; stream < 5; stream++)
        stream_fields(stream, stream == behind ? 7 : 0, stream == behind ? 260 : 1);
      sources_running(1'b1);
      while (stream_index(behind) < 260)
        @(negedge clk);
      repeat (40)
        @(negedge clk);
      read_register(STATUS_DISCARD, status[0]);
      read_register(STATUS_DISCARD_VIN, status[1]);
      wanted = '{32'd0, 32'd0};
      if (behind == 4)
        wanted[1] = 32'h000000ff;
      else
        wanted[0][8 * behind +: 8] = 8'hff;
      if (status[0] !== wanted[0] || status[1] !== wanted[1])
        error($sformatf("%s behind for 260 fields: discards %08h %08h, expected %08h %08h", names[behind],
                        status[0], status[1], wanted[0], wanted[1]));
      else
        $display("%t %s discarded 260 fields, its lane saturated at 255", $realtime, names[behind]);
    end
    sources_running(1'b0);
    reset_idle_core();
  endtask

  // Pulse rst_n alone between cases, which clears the status counters and lets every stream take a new
  // first period number
  task automatic reset_idle_core();
    wait (!config_running && !config_busy);
    @(posedge clk);
    #(period_ns / 4.0);
    $display("%t rst_n asserted between cases", $realtime);
    rst_n = 1'b0;
    repeat (12)
      @(negedge clk);
    release_core_reset();
    wait_core_configured();
  endtask

  function automatic int head_beats(input int lead, input int tail, input int field_beats);
    return (lead == 0 && tail > 0) ? field_beats - tail : 0;
  endfunction

  // Streams by number, in the order n, n-1, n-2, n-3, vin
  function automatic int stream_index(input int stream);
    case (stream)
      0:       return u_source_n.index;
      1:       return u_source_n1.index;
      2:       return u_source_n2.index;
      3:       return u_source_n3.index;
      default: return u_source_vin.index;
    endcase
  endfunction

  function automatic int stream_next_field(input int stream);
    case (stream)
      0:       return u_source_n.next_field();
      1:       return u_source_n1.next_field();
      2:       return u_source_n2.next_field();
      3:       return u_source_n3.next_field();
      default: return u_source_vin.next_field();
    endcase
  endfunction

  function automatic int stream_start_of(input int stream, input int period);
    case (stream)
      0:       return u_source_n.start_of(period);
      1:       return u_source_n1.start_of(period);
      2:       return u_source_n2.start_of(period);
      3:       return u_source_n3.start_of(period);
      default: return u_source_vin.start_of(period);
    endcase
  endfunction

  function automatic int stream_count(input int stream);
    case (stream)
      0:       return u_source_n.count;
      1:       return u_source_n1.count;
      2:       return u_source_n2.count;
      3:       return u_source_n3.count;
      default: return u_source_vin.count;
    endcase
  endfunction

  function automatic logic [1:0] stream_handshake(input int stream);
    case (stream)
      0:       return {line_n_valid, line_n_ready};
      1:       return {line_n1_valid, line_n1_ready};
      2:       return {line_n2_valid, line_n2_ready};
      3:       return {line_n3_valid, line_n3_ready};
      default: return {vin_valid, vin_ready};
    endcase
  endfunction

  task automatic stream_append(input int stream, input int beats);
    case (stream)
      0:       u_source_n.append_field(beats);
      1:       u_source_n1.append_field(beats);
      2:       u_source_n2.append_field(beats);
      3:       u_source_n3.append_field(beats);
      default: u_source_vin.append_field(beats);
    endcase
  endtask

  // Show that the head's start of field waits in the skid buffer. The port must take no third beat, and the
  // writer must count no early start, which it would on taking a start of field behind the short field.
  task automatic check_skid_held(input int stream, input string name, input int cycles);
    logic [1:0]  handshake;
    logic [31:0] status;
    int          early;
    int          wanted;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      #(period_ns / 4.0);
      handshake = stream_handshake(stream);
      if (handshake !== 2'b10 || stream_index(stream) != stream_count(stream) - 1) begin
        error($sformatf("stream %s took %0d of the head's 3 beats, ready %b %0d cycles after the second",
                        name, stream_index(stream) - stream_count(stream) + 3, handshake[0], i));
        return;
      end
    end

    // Read the stream's early-start lane
    if (stream == 4) begin
      read_register(STATUS_VIN, status);
      early = int'(status[7:0]);
      wanted = int'(status_words[2][7:0]);
    end else begin
      read_register(STATUS_EARLY, status);
      early = int'(status[8 * stream +: 8]);
      wanted = int'(status_words[0][8 * stream +: 8]);
    end
    if (early != wanted)
      error($sformatf("stream %s counts %0d early starts, expected %0d, so its writer took the head's start of field",
                      name, early, wanted));
    else
      $display("%t stream %s holds the head's start of field and one more beat in its skid buffer", $realtime,
               name);
  endtask

  // Run a slip case, let the stream that it shows ahead take the start of the next field and as many beats
  // as its tail lacks, then reset the core alone and send the case again from its first beat. When the
  // others are two periods behind, the stream ahead first ends a field early, so that the head's start of
  // field stays in the skid buffer until the reset.
  task automatic run_slip(input string name);
    string names [5];
    int    leads [5];
    int    tails [5];
    int    heads [5];
    int    line_beats;
    int    vin_beats;
    int    ahead;
    int    found;
    int    slip;
    int    waited;

    names = '{"n", "n-1", "n-2", "n-3", "vin"};
    start_case(name);
    line_beats = 4 * rows_of(0) * words_of(0);
    vin_beats = rows_of(0) * ((words_of(0) + 1) / 2);
    leads[0] = u_source_n.lead;
    leads[1] = u_source_n1.lead;
    leads[2] = u_source_n2.lead;
    leads[3] = u_source_n3.lead;
    leads[4] = u_source_vin.lead;
    tails[0] = u_source_n.start_of(0);
    tails[1] = u_source_n1.start_of(0);
    tails[2] = u_source_n2.start_of(0);
    tails[3] = u_source_n3.start_of(0);
    tails[4] = u_source_vin.start_of(0);

    // Find the one stream ahead, and the periods by which every other stream is behind
    ahead = 0;
    found = 0;
    foreach (heads[i]) begin
      heads[i] = head_beats(leads[i], tails[i], i == 4 ? vin_beats : line_beats);
      if (heads[i] > 0) begin
        ahead = i;
        found++;
      end
    end
    if (found != 1)
      finish($sformatf("case %s shows no single stream ahead", name));
    slip = leads[(ahead + 1) % 5];
    foreach (leads[i])
      if (i != ahead && leads[i] != slip)
        finish($sformatf("case %s: the streams behind are not all the same number of periods behind", name));

    // Vector 0 must come from the third start of field of a stream at the latest, the bound after a core reset
    if (slip < 1 || slip > 2)
      finish($sformatf("case %s has %0d fields to discard on a stream, not one or two", name, slip));

    // One period ahead, a head of four beats or more has pushed its start of field through the two-entry
    // skid buffer. Two periods ahead, the head is its start of field and one more beat, which fill it.
    if ((slip == 1 && heads[ahead] < 4) || (slip == 2 && heads[ahead] != 2))
      finish($sformatf("case %s: a head of %0d beats on %s does not fit a slip of %0d periods", name,
                       heads[ahead], names[ahead], slip));

    // Number the first pass so that the numbers run on across the reset into the case
    u_source_n.renumber(-(periods + slip));
    u_source_n1.renumber(-(periods + slip));
    u_source_n2.renumber(-(periods + slip));
    u_source_n3.renumber(-(periods + slip));
    u_source_vin.renumber(-(periods + slip));
    $display("%t stream %s is ahead with a head of %0d beats, every other stream discards %0d fields", $realtime,
             names[ahead], heads[ahead], slip);

    // Append the head once the case has its last set, and let the stream ahead present it
    if (slip == 1) begin
      wait (config_next >= periods && !config_busy);
      stream_append(ahead, heads[ahead]);
    end else begin
      // Finish the first pass, then send one line of a short field and the head with one beat to spare
      wait (vout_index >= vectors && !config_running);
      waited = 0;
      while (!sources_done()) begin
        @(negedge clk);
        waited++;
        if (waited > STALL_LIMIT)
          finish("watchdog: the streams were not all accepted after the last vector of the first pass");
      end
      $display("%t first pass ended with %0d vectors, %s sends a short field of one line", $realtime, vout_index,
               names[ahead]);
      stream_append(ahead, ahead == 4 ? (words_of(0) + 1) / 2 : words_of(0));
      stream_append(ahead, heads[ahead] + 1);
    end
    sources_limit(periods + slip);
    $display("%t last period numbers of the first pass: n %0d n-1 %0d n-2 %0d n-3 %0d vin %0d", $realtime,
             u_source_n.last_number(), u_source_n1.last_number(), u_source_n2.last_number(),
             u_source_n3.last_number(), u_source_vin.last_number());

    // Wait until the head is taken, while the other streams have no further start of field
    waited = 0;
    while (stream_index(ahead) < stream_count(ahead) - (slip - 1)) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT)
        finish("watchdog: the head of the next field was not taken");
    end
    $display("%t head taken with vector %0d of %0d out, streams at n %0d n-1 %0d n-2 %0d n-3 %0d vin %0d",
             $realtime, vout_index, vectors, u_source_n.index, u_source_n1.index, u_source_n2.index,
             u_source_n3.index, u_source_vin.index);
    if (slip == 2)
      check_skid_held(ahead, names[ahead], 200);

    // Every counter of the first pass, just before the reset clears it
    config_pause = 1'b1;
    repeat (20)
      @(negedge hclk);
    check_status(0);

    // Assert rst_n between edges, and have every stream start again from its first beat
    @(posedge clk);
    #(period_ns / 4.0);
    $display("%t rst_n asserted at vector %0d of %0d", $realtime, vout_index, vectors);
    rst_n = 1'b0;
    load_case(name);
    hold_core_reset(0);

    // The first vector after release must be vector 0 of the case, from the first field started
    wait (vout_index > 0);
    $display("%t first vector %0d cycles after rst_n release", $realtime, measure_last - released_at);
    wait_case_end(0);
  endtask

  // Reset bursts

  // Wait for the point of the next pulse in a burst. The streams ahead must have stalled, so that their
  // writers hold every field they will take. Before the first pulse n must be within two beats of the end
  // of the field that the engine runs; before each later pulse n must have sent the start of field that it
  // presents first after the previous release, while the field that ends the realignment is still to come.
  task automatic wait_burst_point(input int pulse, input bit vin_only, input int first_n, input int target);
    int stalled [5];
    int next_n;
    int left_n;
    int waited;
    bit held;
    stalled = '{default: 0};
    waited = 0;
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      for (int stream = 1; stream < 5; stream++)
        stalled[stream] = (stream_handshake(stream) == 2'b10) ? stalled[stream] + 1 : 0;
      held = stalled[4] >= 16;
      if (!vin_only)
        held = held && stalled[1] >= 16 && stalled[2] >= 16 && stalled[3] >= 16;
      next_n = u_source_n.next_field();
      left_n = u_source_n.start_of(next_n) - u_source_n.index;
      if (pulse > 1 && next_n > target)
        finish($sformatf("case %s: n sent the start of field of period %0d before pulse %0d, so the realignment ended",
                         case_name, target, pulse));
      if (held && (pulse == 1 ? next_n >= 1 && left_n <= 2 : next_n > first_n))
        break;
      waited++;
      if (waited > STALL_LIMIT)
        finish($sformatf("case %s: watchdog, the point of pulse %0d never came", case_name, pulse));
    end
  endtask

  // Pulse rst_n a number of times, each time before the realignment after the previous pulse has ended, and
  // check every field that starts after the last pulse
  task automatic run_reset_burst(input string name);
    string folder;
    int    pulses;
    int    percent_n;
    bit    vin_only;
    bit    fabric;
    int    first [5];
    int    dropped [5];
    int    target;

    folder = name;
    fabric = 1'b0;
    case (name)
      "reset_burst_short": begin
        pulses = 2;
        percent_n = 5;
        vin_only = 1'b1;
      end
      "reset_burst_fabric": begin
        folder = "reset_burst_short";
        pulses = 2;
        percent_n = 5;
        vin_only = 1'b1;
        fabric = 1'b1;
      end
      default: begin
        pulses = 4;
        percent_n = 3;
        vin_only = 1'b0;
      end
    endcase

    // Send n slowly and the other four streams in every cycle
    start_case(folder);
    case_name = name;
    u_source_n.valid_percent = percent_n;
    $display("%t case %s: %0d pulses of rst_n, n valid in %0d%% of cycles", $realtime, name, pulses, percent_n);
    first = '{default: 0};
    target = 0;
    for (int pulse = 1; pulse <= pulses; pulse++) begin
      wait_burst_point(pulse, vin_only, first[0], target);

      // Hold rst_n low for three cycles, and allow no vector until the last pulse is over
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      vout_barred = 1'b1;
      vout_expecting = 1'b0;
      $display("%t rst_n pulse %0d, streams sent up to n %0d n-1 %0d n-2 %0d n-3 %0d vin %0d", $realtime, pulse,
               u_source_n.next_field() - 1, u_source_n1.next_field() - 1, u_source_n2.next_field() - 1,
               u_source_n3.next_field() - 1, u_source_vin.next_field() - 1);
      repeat (2)
        @(posedge clk);
      release_core_reset();

      // Note where each stream stands, since its next start of field decides the period that it presents
      target = 0;
      for (int stream = 0; stream < 5; stream++) begin
        first[stream] = stream_next_field(stream);
        dropped[stream] = stream_start_of(stream, first[stream]) - stream_index(stream);
        if (first[stream] > target)
          target = first[stream];
      end
      $display("%t released, streams present periods n %0d n-1 %0d n-2 %0d n-3 %0d vin %0d, %0d apart",
               $realtime, first[0], first[1], first[2], first[3], first[4], target - first[0]);
      if (target + 2 > periods)
        finish($sformatf("case %s: period %0d comes first after pulse %0d, too late for two whole fields",
                         name, target, pulse));
    end

    if (fabric)
      fabric_reset_in_burst(name, first, target);
    check_after_release(name, first, dropped, target);
  endtask

  // The first field after the last release must be that of the stream furthest ahead, and it must start at the
  // latest with the fourth start of field that a stream presents
  task automatic check_after_release(input string name, input int first [5], input int dropped [5],
                                     input int target);
    int  waited;
    bit  early;
    early = 1'b0;
    for (int stream = 0; stream < 5; stream++)
      early = early || dropped[stream] > 0;
    if (early)
      $display("%t a stream sends beats before its first start of field, which the bound does not cover", $realtime);
    for (int stream = 0; stream < 5; stream++)
      if (!early && target - first[stream] > 3)
        error($sformatf("case %s: %s presents period %0d first and the stream furthest ahead period %0d, %0d %s",
                        name, stream_names[stream], first[stream], target, target - first[stream],
                        "fields to discard where three at most are allowed"));
    $display("%t expecting periods %0d to %0d after the last release", $realtime, target, periods - 1);
    vout_index = vector_start[target];
    vout_barred = 1'b0;
    vout_expecting = 1'b1;
    idle_cycles = 0;
    wait (vout_index >= vectors);
    vout_expecting = 1'b0;
    waited = 0;
    while (!sources_done()) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT)
        finish("watchdog: the streams were not all accepted after the last vector");
    end
    repeat (200)
      @(negedge hclk);
    check_burst_status(first, dropped, target);
    $display("%t case %s: %0d vectors checked after the last release", $realtime, name, vectors - vector_start[target]);
    repeat (100)
      @(negedge clk);
  endtask

  // Pulse ahb_hresetn alone while the streams are still as far apart as the last core reset left them.
  // Every source is held before its next start of field until the case's set is back in the core, because
  // the defaults that the fabric reset offers would otherwise reach the fields that the writers choose next.
  task automatic fabric_reset_in_burst(input string name, input int first [5], input int target);
    wait (!config_running && !config_busy);
    u_source_n.sof_limit = first[0];
    u_source_n1.sof_limit = first[1];
    u_source_n2.sof_limit = first[2];
    u_source_n3.sof_limit = first[3];
    u_source_vin.sof_limit = first[4];
    wait_core_configured();
    if (target == first[0])
      finish($sformatf("case %s: n is level with the stream furthest ahead at the fabric reset", name));
    $display("%t case %s: ahb_hresetn with the streams %0d periods apart", $realtime, name, target - first[0]);
    fabric_reset_in_flight = 1'b0;
    fabric_reset(target);

    // Restore the case's set, then let every stream go on
    apply_period(target, 1'b0);
    config_last = target;
    sources_limit(periods);
    $display("%t case %s: set restored, streams resume", $realtime, name);
  endtask

  // Compare the status with the counts since the last release. Each stream drops the rest of the field it
  // was sending as extra beats and discards one field for each period that it is behind the target.
  task automatic check_burst_status(input int first [5], input int dropped [5], input int target);
    logic [31:0] status [5];
    logic [31:0] wanted [5];
    string       names [5];
    names = '{"STATUS_EARLY", "STATUS_EXTRA", "STATUS_VIN", "STATUS_DISCARD", "STATUS_DISCARD_VIN"};
    read_register(STATUS_EARLY, status[0]);
    read_register(STATUS_EXTRA, status[1]);
    read_register(STATUS_VIN, status[2]);
    read_register(STATUS_DISCARD, status[3]);
    read_register(STATUS_DISCARD_VIN, status[4]);
    wanted = '{default: 0};
    for (int stream = 0; stream < 4; stream++) begin
      wanted[1][8 * stream +: 8] = 8'(dropped[stream] > 255 ? 255 : dropped[stream]);
      wanted[3][8 * stream +: 8] = 8'(target - first[stream]);
    end
    wanted[2] = {8'(periods - target), 8'd0, 8'(dropped[4] > 255 ? 255 : dropped[4]), 8'd0};
    wanted[4] = 32'(target - first[4]);
    for (int i = 0; i < 5; i++)
      if (status[i] !== wanted[i])
        error($sformatf("case %s: %s 0x%08h, expected 0x%08h", case_name, names[i], status[i], wanted[i]));
    $display("%t status %08h %08h %08h, discards %08h %08h", $realtime, status[0], status[1], status[2],
             status[3], status[4]);
  endtask

  // Vin running ahead

  localparam int STOP_PERIOD = 2;
  localparam int HELD_LIMIT = 32;
  localparam int VIN_EXTRA_LIMIT = 400;

  bit vin_topping = 1'b0;

  // Keep vin offering one-beat fields beyond the case, numbered on, as long as a block lets it run that far
  task automatic top_up_vin();
    int appended;
    appended = 0;
    while (vin_topping) begin
      @(negedge clk);
      if (u_source_vin.count - u_source_vin.index < 2 && appended < VIN_EXTRA_LIMIT) begin
        u_source_vin.append_field(1);
        appended++;
        if (appended == 1)
          $display("%t vin reached the end of the case, one-beat fields are appended", $realtime);
      end
    end
  endtask

  // Wait until vin's writer has taken a number of starts of field since the line streams stopped, or until vin
  // has been held for HELD_LIMIT cycles with the core configured. Returns with the next rst_n assertion due.
  task automatic wait_vin_point(input string name, input int base, input int goal);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (starts_taken[4] - base >= goal) begin
        $display("%t vin's writer has taken %0d starts of field since the line streams stopped", $realtime, goal);
        break;
      end
      if (configured_known && held_run[4] >= HELD_LIMIT && cycle - configured_at >= HELD_LIMIT) begin
        $display("%t vin held for %0d cycles after %0d of %0d starts of field", $realtime, HELD_LIMIT,
                 starts_taken[4] - base, goal);
        break;
      end
      waited++;
      if (waited > STALL_LIMIT)
        finish($sformatf("case %s: watchdog, vin neither took %0d starts of field nor was held", name, goal));
    end
  endtask

  // Run the case normally up to STOP_PERIOD, stop the line streams before their next start of field and let vin
  // run on, then reset the core at each point that the case names
  task automatic run_vin_ahead(input string name);
    int goals [$];
    bit restart;
    bit overlap;
    int base;
    int hclks;
    int resets;
    int first [5];
    int dropped [5];
    int target;

    restart = name == "reset_burst_restart";
    overlap = name == "reset_burst_overlap";
    case (name)
      "reset_burst_restart": goals = {3, 6, 8};
      "reset_burst_overlap": goals = {3, 6};
      default:
        for (int i = 1; i <= 43; i++)
          goals.push_back(3 * i);
    endcase

    config_stop = STOP_PERIOD;
    start_case(name);
    wait (vout_index >= vector_start[STOP_PERIOD] && !config_running);
    config_stop = PERIOD_LIMIT;
    vout_barred = 1'b1;
    vout_expecting = 1'b0;
    base = starts_taken[4];
    u_source_vin.sof_limit = periods + VIN_EXTRA_LIMIT;
    vin_topping = 1'b1;
    fork
      top_up_vin();
    join_none
    $display("%t case %s: line streams stopped before period %0d, vin runs on, %0d core resets", $realtime, name,
             STOP_PERIOD, goals.size());

    for (int i = 0; i < goals.size(); i++) begin
      wait_vin_point(name, base, goals[i]);
      rst_n = 1'b0;
      $display("%t rst_n %0d with vin_ready %b, %0d starts of field taken on vin since the line streams stopped",
               $realtime, i + 1, vin_ready, starts_taken[4] - base);

      // At the last reset of the overlap case, reset the fabric from two cycles into the core reset until
      // shortly before its release, and hold every source before its next start of field
      if (overlap && i == goals.size() - 1) begin
        repeat (2)
          @(posedge clk);
        hclks = $urandom_range(6, 2);
        $display("%t ahb_hresetn asserted for %0d hclk cycles", $realtime, hclks);
        for (int stream = 0; stream < 5; stream++)
          stream_hold(stream, stream_next_field(stream));
        u_ahb.reset(hclks);
        config_last = -1;
        release_core_reset();
      end else begin
        repeat (2)
          @(posedge clk);

        // At the last reset of the restart case, every source starts again at STOP_PERIOD with a new number
        if (restart && i == goals.size() - 1) begin
          sources_restart(STOP_PERIOD);
          u_source_n.renumber(4);
          u_source_n1.renumber(4);
          u_source_n2.renumber(4);
          u_source_n3.renumber(4);
          u_source_vin.renumber(4);
          $display("%t every stream restarts at period %0d with number %0d", $realtime, STOP_PERIOD,
                   u_source_n.number_of(STOP_PERIOD));
        end
        if (i == goals.size() - 1) begin
          sources_limit(periods);
          u_source_vin.sof_limit = periods + VIN_EXTRA_LIMIT;
        end
        release_core_reset();
      end
      resets = core_resets;
      fork
        wait_core_configured();
      join_none
    end

    // After the fabric reset the case's set goes back into the core before any stream goes on
    if (overlap) begin
      apply_period(STOP_PERIOD, 1'b0);
      config_last = STOP_PERIOD;
      core_configured(resets);
      sources_limit(periods);
      u_source_vin.sof_limit = periods + VIN_EXTRA_LIMIT;
      $display("%t case %s: set applied again, streams go on", $realtime, name);
    end

    target = 0;
    for (int stream = 0; stream < 5; stream++) begin
      first[stream] = stream_next_field(stream);
      dropped[stream] = stream_start_of(stream, first[stream]) - stream_index(stream);
      if (first[stream] > target)
        target = first[stream];
    end
    $display("%t streams present periods n %0d n-1 %0d n-2 %0d n-3 %0d vin %0d", $realtime, first[0], first[1],
             first[2], first[3], first[4]);

    // No line stream holds a field of a period that vin has reached beyond the case, so no field may start
    if (target + 2 > periods) begin
      error($sformatf("case %s: vin presents period %0d first, %0d periods ahead of the line streams", name,
                      first[4], first[4] - first[0]));
      repeat (STALL_LIMIT / 2)
        @(negedge clk);
      vin_topping = 1'b0;
      return;
    end
    vin_topping = 1'b0;
    check_after_release(name, first, dropped, target);
  endtask

  // Restarts without a core reset

  localparam int RESTART_FIRST = 3;
  localparam int RESTART_SECOND = 6;

  // Hold every source before the start of field of a period until every field before it has left vout. Then one
  // stream offers its start of field, and each of the others 1 to 100 cycles later.
  task automatic restart_sources(input int period, input int limit, input int first);
    wait (vout_index >= vector_start[period]);
    @(negedge clk);
    #(period_ns / 4.0);
    $display("%t every field up to period %0d has finished, %s offers number %0d first (%s)", $realtime,
             period - 1, stream_names[first], u_source_n.number_of(period), pacing_state());
    stream_hold(first, limit);
    for (int stream = 0; stream < 5; stream++)
      if (stream != first) begin
        automatic int other = stream;
        automatic int delay = $urandom_range(100, 1);
        fork
          begin
            repeat (delay)
              @(negedge clk);
            #(period_ns / 4.0);
            stream_hold(other, limit);
          end
        join_none
      end
  endtask

  task automatic run_restart_no_reset();
    int restarts;
    config_stop = RESTART_FIRST;
    start_case("restart_no_reset");
    wait (vout_index > 0 && config_next >= RESTART_FIRST && !config_running);
    config_stop = PERIOD_LIMIT;
    restarts = restarts_seen;
    restart_sources(RESTART_FIRST, RESTART_SECOND, 0);
    restart_sources(RESTART_SECOND, periods, 4);
    wait_case_end(0);
    if (FLIGHT_KNOWN && restarts_seen - restarts != 2)
      error($sformatf("case restart_no_reset: the monitor saw %0d restarts, expected 2", restarts_seen - restarts));
  endtask

  // A core reset with a fabric reset inside it while vin is held three periods ahead. vin stops in the extra
  // beats of its field 3, so after the clear it offers beats that are not a start of field first.
  task automatic run_rest_while_learnt();
    string name;
    int    waited;
    int    hclks;
    int    resets;
    int    first [5];
    int    dropped [5];
    int    target;

    name = "rest_while_learnt";
    config_stop = 1;
    start_case(name);
    wait (vout_index >= vector_start[1] && !config_running);
    config_stop = PERIOD_LIMIT;
    vout_barred = 1'b1;
    vout_expecting = 1'b0;
    u_source_vin.sof_limit = periods;
    $display("%t case %s: line streams stopped before period 1, vin runs on", $realtime, name);

    // Wait until vin is held
    waited = 0;
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
      waited++;
      if (waited > STALL_LIMIT)
        finish($sformatf("case %s: watchdog, vin was never held", name));
    end while (held_run[4] < HELD_LIMIT);
    rst_n = 1'b0;
    $display("%t rst_n with vin held for %0d cycles after %0d starts of field, vin sent up to period %0d (%s)",
             $realtime, HELD_LIMIT, starts_taken[4], u_source_vin.next_field() - 1, pacing_state());

    // Reset the fabric from two cycles into the core reset, hold every source before its next start of field,
    // and release rst_n 1 to 4 cycles after ahb_hresetn
    repeat (2)
      @(posedge clk);
    for (int stream = 0; stream < 5; stream++)
      stream_hold(stream, stream_next_field(stream));
    hclks = $urandom_range(6, 2);
    $display("%t ahb_hresetn asserted for %0d hclk cycles", $realtime, hclks);
    u_ahb.reset(hclks);
    config_last = -1;
    repeat ($urandom_range(4, 1))
      @(posedge clk);
    release_core_reset();
    resets = core_resets;
    for (int stream = 0; stream < 5; stream++) begin
      first[stream] = stream_next_field(stream);
      dropped[stream] = stream_start_of(stream, first[stream]) - stream_index(stream);
    end
    target = first[4];
    fork
      wait_core_configured();
    join_none

    // Apply the case's set again, then let every source go on where it was
    apply_period(1, 1'b0);
    config_last = 1;
    core_configured(resets);
    sources_limit(periods);
    $display("%t case %s: set applied again, streams present periods n %0d n-1 %0d n-2 %0d n-3 %0d vin %0d", $realtime,
             name, first[0], first[1], first[2], first[3], first[4]);
    if (target + 2 > periods || first[0] != 1)
      finish($sformatf("case %s: vin presents period %0d and n period %0d after the reset, not 3 and 1 apart", name,
                       target, first[0]));
    check_after_release(name, first, dropped, target);
  endtask

  task automatic stream_hold(input int stream, input int period);
    case (stream)
      0:       u_source_n.sof_limit = period;
      1:       u_source_n1.sof_limit = period;
      2:       u_source_n2.sof_limit = period;
      3:       u_source_n3.sof_limit = period;
      default: u_source_vin.sof_limit = period;
    endcase
  endtask

  task automatic run_fabric_reset();
    logic [31:0] status [5];
    int          stops [5];

    // Reset the bank while field 0 runs, then apply period 1 again
    config_force = 1'b1;
    fabric_reset_at = 1;
    config_stop = 2;
    start_case("small");

    // Interrupt the snapshot of period 2 while field 1 runs, and let the defaults follow
    wait (config_next >= 2 && !config_busy);
    wait_field_started(1);
    fabric_reset_in_flight = 1'b1;
    fabric_reset(2);
    wait_control_idle();

    // Let field 1 finish and every stream stop at the next start of field
    wait (vout_index >= vector_start[2]);
    stops[0] = u_source_n.start_of(2);
    stops[1] = u_source_n1.start_of(2);
    stops[2] = u_source_n2.start_of(2);
    stops[3] = u_source_n3.start_of(2);
    stops[4] = u_source_vin.start_of(2);
    wait (u_source_n.index == stops[0] && u_source_n1.index == stops[1] && u_source_n2.index == stops[2]
          && u_source_n3.index == stops[3] && u_source_vin.index == stops[4]);

    // Run 17 block rows of a 120-word field on the defaults. Rows 0 to 2 read only the 16 lines and 4 vin
    // rows of workload period 0 and are checked against its vectors. The 56 random lines after them take
    // the line counters past 64, and rows 3 to 16 are only counted.
    $display("%t field 2 runs on the defaults with the data of workload period 0", $realtime);
    load_case("workload");
    u_source_n.extend(72 * 120);
    u_source_n1.extend(72 * 120);
    u_source_n2.extend(72 * 120);
    u_source_n3.extend(72 * 120);
    u_source_vin.extend(18 * 60);
    vectors = 17 * 120;
    for (int i = 3 * 120; i < vectors; i++)
      expected[i] = '0;
    vout_index = 0;
    idle_cycles = 0;
    sources_limit(1);
    sources_running(1'b1);
    wait (vout_index >= vectors);
    vout_expecting = 1'b0;
    repeat (3000)
      @(negedge clk);

    // Two fields of small and the started default field, without stream errors
    read_register(STATUS_EARLY, status[0]);
    read_register(STATUS_EXTRA, status[1]);
    read_register(STATUS_VIN, status[2]);
    read_register(STATUS_DISCARD, status[3]);
    read_register(STATUS_DISCARD_VIN, status[4]);
    if (status[0] !== 32'h0 || status[1] !== 32'h0 || status[2] !== 32'h0300_0000 || status[3] !== 32'h0
        || status[4] !== 32'h0)
      error($sformatf("status %08h %08h %08h, discards %08h %08h, expected 00000000 00000000 03000000 and none",
                      status[0], status[1], status[2], status[3], status[4]));
    $display("%t %0d vectors of the default field received, the first 360 compared", $realtime, vout_index);
  endtask

  task automatic run_ahb();
    logic [31:0] control;
    logic [11:0] targets [16];
    logic [6:0] words [7];
    logic [7:0] rows [7];

    u_ahb.status_known = 1'b1;
    targets = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
                12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC};
    words = '{7'd0, 7'd1, 7'd7, 7'd119, 7'd120, 7'd121, 7'd127};
    rows = '{8'd0, 8'd1, 8'd2, 8'd134, 8'd135, 8'd136, 8'd255};

    // Reset values, with other slaves' wait states and idle or busy cycles between
    $display("%t reading reset values", $realtime);
    u_ahb.lock();
    foreach (targets[i]) begin
      bus_noise();
      u_ahb.push_read(targets[i]);
    end
    u_ahb.run();

    // Write and read back every register, the read right behind the write
    $display("%t write and read back", $realtime);
    for (int round = 0; round < 4; round++)
      foreach (targets[i]) begin
        u_ahb.push_write(targets[i], $urandom);
        if (round[0])
          bus_noise();
        u_ahb.push_read(targets[i], round[1]);
      end
    u_ahb.run();

    // Clamp words per line and block rows
    $display("%t geometry clamping", $realtime);
    foreach (words[i])
      foreach (rows[j]) begin
        u_ahb.push_write(GEOMETRY, {16'($urandom), rows[j], 1'($urandom), words[i]});
        u_ahb.push_read(GEOMETRY);
      end
    u_ahb.run();

    // Narrow and unaligned writes still write the whole word
    $display("%t narrow writes, IDLE, BUSY and other slaves", $realtime);
    u_ahb.push_write(PENALTY_SPATIAL + 12'h2, 32'h1234_5678, 3'd0);
    u_ahb.push_read(PENALTY_SPATIAL);
    u_ahb.push_write(SEED + 12'h1, 32'hABCD_9876, 3'd1);
    u_ahb.push_read(SEED);
    u_ahb.push_write(THRESHOLD + 12'h3, 32'hFFFF_FFFF, 3'd0);
    u_ahb.push_read(THRESHOLD + 12'h1);

    // IDLE, BUSY and other slaves' transfers change nothing
    u_ahb.push_unused(0, GEOMETRY, 32'h0000_0505);
    u_ahb.push_unused(1, SEED, 32'h0000_1111);
    u_ahb.push_other(1'b1, THRESHOLD, 32'h0000_2222, 3);
    u_ahb.push_unused(0, PENALTY_OTHER, 32'h0000_3333);
    u_ahb.push_read(GEOMETRY);
    u_ahb.push_read(SEED);
    u_ahb.push_read(THRESHOLD);
    u_ahb.push_read(PENALTY_OTHER);

    // Sequential transfers, and ours held behind other slaves' wait states
    u_ahb.push_write(PENALTY_SPATIAL, 32'h0102_0304);
    u_ahb.push_write(PENALTY_OTHER, 32'h0506_0708, 3'd2, 1);
    u_ahb.push_read(PENALTY_SPATIAL, 1);
    u_ahb.push_read(PENALTY_OTHER, 1);
    for (int waits = 1; waits <= 4; waits++) begin
      u_ahb.push_other(1'b1, 12'($urandom), $urandom, waits);
      u_ahb.push_ghost(GEOMETRY, $urandom);
      u_ahb.push_read(GEOMETRY);
      u_ahb.push_other(1'b0, 12'($urandom), '0, waits);
      u_ahb.push_write(SEED, $urandom);
      u_ahb.push_other(1'b1, 12'($urandom), $urandom, waits);
      u_ahb.push_read(SEED);
      u_ahb.push_other(1'b1, 12'($urandom), $urandom, waits);
      u_ahb.push_write(THRESHOLD, $urandom);
      u_ahb.push_read(THRESHOLD);
    end
    u_ahb.run();

    // Apply shows pending or in flight at once and then settles
    $display("%t apply and snapshot status", $realtime);
    u_ahb.push_write(GEOMETRY, 32'h0000_0408);
    u_ahb.push_write(CONTROL, 32'h1);
    u_ahb.push_read(CONTROL, 0, 1);
    u_ahb.push_write(CONTROL, 32'h1);
    u_ahb.push_read(CONTROL, 0, 1);
    u_ahb.run();
    u_ahb.unlock();
    wait_control_idle();

    // A second apply while the first snapshot is in flight stays pending until the acknowledge returns
    $display("%t apply twice in a row", $realtime);
    u_ahb.lock();
    u_ahb.push_write(SEED, 32'h0000_3C3C);
    u_ahb.push_write(CONTROL, 32'h1);
    u_ahb.push_write(CONTROL, 32'h1);
    for (int i = 0; i < 3; i++)
      u_ahb.push_read(CONTROL, 0, 1, 1);
    u_ahb.run();
    u_ahb.unlock();
    for (int i = 0; i < 3; i++) begin
      control = u_ahb.read_data.pop_front();
      if (i > 0 && control !== 32'h3)
        error($sformatf("CONTROL read %0d after a second apply returned 0x%08h, expected 0x00000003", i,
                        control));
    end
    wait_control_idle();

    // Fabric reset, a write ignored during it, and a write and reads in the first cycle after it
    $display("%t ahb_hresetn with a write in the first cycle after release", $realtime);
    u_ahb.lock();
    write_all_registers();
    u_ahb.push_gap(1);
    u_ahb.push_write(SEED, 32'h0000_5A5A, 3'd2, 0, 1);
    u_ahb.push_gap(1);
    u_ahb.push_write(GEOMETRY, 32'h0000_0710);
    u_ahb.push_read(GEOMETRY);
    u_ahb.push_read(SEED);
    u_ahb.push_read(PENALTY_SPATIAL);
    u_ahb.push_read(PENALTY_OTHER);
    u_ahb.push_read(THRESHOLD);
    u_ahb.run();

    // Fabric reset with a read in the first cycle after release
    $display("%t ahb_hresetn with a read in the first cycle after release", $realtime);
    write_all_registers();
    repeat (2)
      u_ahb.push_gap(1);
    u_ahb.push_read(GEOMETRY);
    u_ahb.push_read(SEED);
    u_ahb.push_read(ID);
    u_ahb.run();
    u_ahb.unlock();
    wait_control_idle();
    check_defaults();
    $display("%t %0d AHB reads checked", $realtime, u_ahb.reads_checked);
  endtask

  task automatic write_all_registers();
    u_ahb.push_write(GEOMETRY, 32'h0000_0A0C);
    u_ahb.push_write(PENALTY_SPATIAL, $urandom);
    u_ahb.push_write(PENALTY_OTHER, $urandom);
    u_ahb.push_write(THRESHOLD, $urandom);
    u_ahb.push_write(SEED, $urandom);
    u_ahb.push_read(GEOMETRY);
  endtask

  // Put a random other-slave transfer, IDLE, BUSY or gap on the bus
  task automatic bus_noise();
    case ($urandom_range(5))
      0: u_ahb.push_other(1'($urandom), 12'($urandom), $urandom, $urandom_range(4, 1));
      1: u_ahb.push_unused(0, 12'(4 * $urandom_range(2, 6)), $urandom);
      2: u_ahb.push_unused(1, 12'(4 * $urandom_range(2, 6)), $urandom);
      3: u_ahb.push_gap();
      default: ;
    endcase
  endtask

  task automatic wait_control_idle();
    logic [31:0] control;
    int polls;
    polls = 0;
    do begin
      read_register(CONTROL, control);
      polls++;
      if (polls > 500)
        finish($sformatf("CONTROL stays at 0x%08h, the snapshot never completes", control));
    end while (control != 32'h0);
  endtask

  // Reset both domains and run the selected test
  string test;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Test mode passes rst_n straight to the core and changes nothing else with scan_en at 0
    if (!$value$plusargs("test_mode=%b", test_mode))
      test_mode = 1'b0;
    if (!$value$plusargs("pacing_checks=%b", pacing_checks))
      pacing_checks = 1'b1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    $display("calw_me_tb: test %s, seed %0d, clk period %0.3f ns, test_mode %b", test, seed, period_ns, test_mode);

    // Give both resets a falling edge, which flops behind an idle clock gate need
    rst_n = 1'b1;
    vout_ready = 1'b0;
    #0.5;
    rst_n = 1'b0;
    u_ahb.reset(4);
    checks_on = 1'b1;
    u_ahb.hold_checks = 1'b1;
    repeat (4)
      @(negedge clk);
    release_core_reset();
    repeat (4)
      @(negedge hclk);

    case (test)
      "workload":      run_workload();
      "backpressure":  run_backpressure();
      "ahb":           run_ahb();
      "core_reset":    run_core_reset();
      "slip_n2":       run_slip("slip_n2");
      "slip_vin":      run_slip("slip_vin");
      "slip_two":      run_slip("slip_two");
      "slip_long_n2":  run_slip("slip_long_n2");
      "slip_long_n1":  run_slip("slip_long_n1");
      "slip_long_vin": run_slip("slip_long_vin");
      "reset_burst_short": run_reset_burst("reset_burst_short");
      "reset_burst_long":  run_reset_burst("reset_burst_long");
      "reset_burst_fabric": run_reset_burst("reset_burst_fabric");
      "reset_burst_restart": run_vin_ahead("reset_burst_restart");
      "reset_burst_overlap": run_vin_ahead("reset_burst_overlap");
      "reset_burst_chain":   run_vin_ahead("reset_burst_chain");
      "restart_no_reset":    run_restart_no_reset();
      "rest_while_learnt":   run_rest_while_learnt();
      "fabric_reset":  run_fabric_reset();
      "config_change": run_config_change();
      "short_long":    run_plain("short_long");
      "parity":        run_plain("parity");
      "edges":         run_plain("edges");
      "tall":          run_plain("tall");
      "random_stall":  run_random_stall();
      default:         finish({"unknown test ", test});
    endcase
    finish();
  end

endmodule
