// Valid/ready stream source

module calw_stream_source #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 32768
) (
  input  logic             clk,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] beat
);

  localparam int SOF = WIDTH - 1;

  logic [WIDTH-1:0] memory [DEPTH];
  int               period_start [256];
  int               periods;
  int               count;
  int               index;
  int               sofs_sent;
  int               sof_limit;
  int               valid_percent;
  bit               running;
  bit               taken;

  initial begin
    valid = 1'b0;
    beat = '0;
    count = 0;
    periods = 0;
    index = 0;
    sofs_sent = 0;
    sof_limit = 0;
    valid_percent = 100;
    running = 1'b0;
    taken = 1'b0;
  end

  // Load a case file and index its starts of field
  task automatic load(input string path, input int beats, output bit loaded);
    loaded = 1'b0;
    if (beats < 1 || beats > DEPTH)
      return;

    // A missing or short file leaves the last entry at all ones, which no case beat can be
    memory[beats - 1] = '1;
    $readmemh(path, memory, 0, beats - 1);
    loaded = memory[beats - 1] !== '1;
    count = beats;
    periods = 0;
    for (int i = 0; i < beats; i++) begin
      if (memory[i][SOF] && periods < 256) begin
        period_start[periods] = i;
        periods++;
      end
    end
    index = 0;
    sofs_sent = 0;
    sof_limit = 0;
    taken = 1'b0;
    valid = 1'b0;
  endtask

  // Move to the first beat of a field period
  task automatic restart(input int period);
    index = (period < periods) ? period_start[period] : count;
    sofs_sent = period;
    taken = 1'b0;
    valid = 1'b0;
  endtask

  // Keep the first field period and continue that field with random beats
  task automatic extend(input int beats);
    for (int i = period_start[1]; i < beats && i < DEPTH; i++) begin
      memory[i] = WIDTH'({$urandom, $urandom, $urandom});
      memory[i][SOF] = 1'b0;
    end
    count = beats;
    periods = 1;
  endtask

  function automatic bit done();
    return index >= count;
  endfunction

  // Drive at the falling edge so that the core samples settled values
  always @(negedge clk) begin
    if (taken) begin
      if (memory[index][SOF])
        sofs_sent++;
      index++;
    end

    // Valid may fall without a transfer, so every cycle draws it again
    valid = running && index < count && !(memory[index][SOF] && sofs_sent >= sof_limit)
            && $urandom_range(99) < valid_percent;
    if (valid)
      beat = memory[index];
    else
      beat = WIDTH'({$urandom, $urandom, $urandom});

    taken = valid && ready;
  end

endmodule
