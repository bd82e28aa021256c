// Line pointer test of the line writer

`timescale 1ns/1ps

module calw_line_writer_tb;

  // Short lines and many fields carry the pointer past 255 and past 4095
  localparam int WORDS  = 2;
  localparam int ROWS   = 50;
  localparam int LINES  = 4 * ROWS;
  localparam int FIELDS = 21;
  localparam int BEATS  = FIELDS * LINES * WORDS;
  localparam int RING   = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_sof = 1'b0;
  logic        in_bottom = 1'b0;
  logic [2:0]  in_period = '0;
  logic        sof_accept;
  logic        field_start = 1'b0;
  logic [11:0] release_ptr = '0;
  logic        pending;
  logic [11:0] base;
  logic        parity;
  logic [2:0]  period;
  logic [11:0] wr_ptr;
  logic        wr_valid;
  logic [11:0] wr_line;
  logic [6:0]  wr_word;
  logic [63:0] wr_data;
  logic        wr_ready = 1'b0;
  logic [7:0]  early_count;
  logic [7:0]  extra_count;
  logic [7:0]  discard_count;

  calw_line_writer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enable        (1'b1),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sof        (in_sof),
    .in_bottom     (in_bottom),
    .in_period     (in_period),
    .words         (7'(WORDS)),
    .rows          (8'(ROWS)),
    .sof_accept    (sof_accept),
    .hold          (1'b0),
    .field_start   (field_start),
    .release_ptr   (release_ptr),
    .pending       (pending),
    .base          (base),
    .parity        (parity),
    .period        (period),
    .discard       (1'b0),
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

  function automatic logic [63:0] pattern(input int beat);
    return {32'(beat), 32'(beat) ^ 32'hA5A5_5A5A};
  endfunction

  int errors = 0;
  int sent = 0;
  int written = 0;
  int fields_started = 0;
  int idle = 0;
  int cycle = 0;
  logic [11:0] expected_line = '0;

  task automatic fail(input string message);
    $display("unit: error in cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 5) begin
      $display("UNIT FAIL");
      $finish;
    end
  endtask

  // Send every beat with random gaps
  int next_beat;
  int next_field;

  always @(posedge clk) begin
    next_beat = sent + ((in_valid && in_ready) ? 1 : 0);
    next_field = next_beat / (LINES * WORDS);
    sent <= next_beat;
    if (!rst_n || (in_valid && !in_ready)) begin
      in_valid <= in_valid;
    end else if (next_beat < BEATS && $urandom_range(3) != 0) begin
      in_valid  <= 1'b1;
      in_data   <= pattern(next_beat);
      in_sof    <= next_beat % (LINES * WORDS) == 0;
      in_bottom <= next_field[0];
      in_period <= 3'(next_field);
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Act as the engine: start each waiting field and release lines four at a time
  always @(posedge clk) begin
    field_start <= rst_n && pending && !field_start;
    if (rst_n && 12'(wr_ptr - release_ptr) >= 12'd8 && 12'(wr_ptr - release_ptr) < 12'd2048) begin
      release_ptr <= release_ptr + 12'd4;
    end
    wr_ready <= $urandom_range(3) != 0;
  end

  // Check every write against the absolute line it belongs to
  always @(posedge clk) begin
    if (rst_n && wr_valid && wr_ready) begin
      if (wr_line !== expected_line || wr_word !== 7'(written % WORDS)) begin
        fail($sformatf("write %0d went to line %0d word %0d, expected line %0d word %0d",
                       written, wr_line, wr_word, expected_line, written % WORDS));
      end
      if (wr_data !== pattern(written)) begin
        fail($sformatf("write %0d carried data of another beat", written));
      end
      if (12'(wr_line - release_ptr) >= 12'(RING)) begin
        fail($sformatf("line %0d written with release at %0d", wr_line, release_ptr));
      end
      if (written % WORDS == WORDS - 1) begin
        expected_line <= expected_line + 12'd1;
      end
      written <= written + 1;
    end
  end

  // Check the pointer and each field's base
  always @(negedge clk) begin
    if (rst_n) begin
      if (wr_ptr !== expected_line) begin
        fail($sformatf("pointer is %0d after %0d lines, expected %0d", wr_ptr, written / WORDS, expected_line));
      end
      if (field_start) begin
        if (base !== 12'(fields_started * LINES)) begin
          fail($sformatf("field %0d starts at line %0d, expected %0d", fields_started, base, 12'(fields_started * LINES)));
        end
        if (fields_started % 4 == 0) begin
          $display("unit: field %0d starts at line %0d", fields_started, base);
        end
        fields_started++;
      end
    end
  end

  // Stop on a stall or when every beat is written
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && !(wr_valid && wr_ready)) begin
      idle <= idle + 1;
    end else begin
      idle <= 0;
    end
    if (idle > 1000) begin
      $display("unit: error in cycle %0d: no write for 1000 cycles, pointer at %0d, %0d of %0d beats written",
               cycle, wr_ptr, written, BEATS);
      $display("UNIT FAIL");
      $finish;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $display("unit: %0d fields of %0d lines of %0d words", FIELDS, LINES, WORDS);
    wait (written == BEATS);
    repeat (4) @(posedge clk);
    if (wr_ptr !== 12'(FIELDS * LINES)) begin
      fail($sformatf("pointer ends at %0d, expected %0d", wr_ptr, 12'(FIELDS * LINES)));
    end
    if (fields_started != FIELDS) begin
      fail($sformatf("%0d fields started, expected %0d", fields_started, FIELDS));
    end
    if (early_count != 0 || extra_count != 0 || discard_count != 0) begin
      fail($sformatf("counts early %0d, extra %0d, discard %0d, expected none", early_count, extra_count, discard_count));
    end
    $display("unit: %0d lines written, pointer at %0d", written / WORDS, wr_ptr);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
