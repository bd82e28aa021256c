// Valid/ready stream source

module calw_stream_source #(
  parameter int WIDTH = 69,
  parameter int PERIOD_BITS = 3,
  parameter int DEPTH = 32768
) (
  input  logic             clk,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] beat
);

  // The period number sits above the start of field, and a line beat carries its parity below it
  localparam int SOF = WIDTH - PERIOD_BITS - 1;
  localparam bit LINE = WIDTH > 64;
  localparam int FIELD_LIMIT = 1024;

  logic [WIDTH-1:0] memory [DEPTH];
  int               field_start [FIELD_LIMIT];
  int               fields;
  int               lead;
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
    fields = 0;
    lead = 0;
    index = 0;
    sofs_sent = 0;
    sof_limit = 0;
    valid_percent = 100;
    running = 1'b0;
    taken = 1'b0;
  end

  // Load a case file and index its starts of field. Fields ahead of the case's first period are
  // the ones that the core must discard.
  task automatic load(input string path, input int beats, input int periods, output bit loaded);
    loaded = 1'b0;
    if (beats < 1 || beats > DEPTH)
      return;

    // A missing or short file leaves the last entry at all ones, which no case beat can be
    memory[beats - 1] = '1;
    $readmemh(path, memory, 0, beats - 1);
    count = beats;
    fields = 0;
    for (int i = 0; i < beats; i++) begin
      if (memory[i][SOF] && fields < FIELD_LIMIT) begin
        field_start[fields] = i;
        fields++;
      end
    end
    lead = fields - periods;
    loaded = memory[beats - 1] !== '1 && lead >= 0 && fields < FIELD_LIMIT;
    index = 0;
    sofs_sent = 0;
    sof_limit = 0;
    taken = 1'b0;
    valid = 1'b0;
  endtask

  function automatic int start_of(input int period);
    return (period + lead < fields) ? field_start[period + lead] : count;
  endfunction

  // Move to the first beat of a field period
  task automatic restart(input int period);
    index = start_of(period);
    sofs_sent = period + lead;
    taken = 1'b0;
    valid = 1'b0;
  endtask

  // Keep the first field period and continue that field with random beats
  task automatic extend(input int beats);
    for (int i = start_of(1); i < beats && i < DEPTH; i++) begin
      memory[i] = WIDTH'({$urandom, $urandom, $urandom});
      memory[i][SOF] = 1'b0;
    end
    count = beats;
    fields = lead + 1;
  endtask

  // Add an offset to the period number of every start of field
  task automatic renumber(input int offset);
    for (int i = 0; i < fields; i++)
      memory[field_start[i]][WIDTH-1:SOF+1] += PERIOD_BITS'(offset);
  endtask

  // Append the first beats of one more field, numbered one period on and, on a line stream, of the
  // other parity. The data is random.
  task automatic append_field(input int beats);
    logic [WIDTH-1:0] last;
    if (beats < 1 || fields < 1 || fields >= FIELD_LIMIT || count + beats > DEPTH)
      return;
    last = memory[field_start[fields - 1]];
    for (int i = count; i < count + beats; i++) begin
      memory[i] = WIDTH'({$urandom, $urandom, $urandom});
      memory[i][SOF] = 1'b0;
    end
    memory[count][WIDTH-1:SOF] = {last[WIDTH-1:SOF+1] + PERIOD_BITS'(1), 1'b1};
    if (LINE)
      memory[count][SOF-1] = !last[SOF-1];
    field_start[fields] = count;
    fields++;
    count += beats;
  endtask

  // Replace the stream by fields of one beat each, all with the same period number
  task automatic load_fields(input int number, input int beats);
    if (beats < 1 || beats > DEPTH)
      return;
    for (int i = 0; i < beats; i++) begin
      memory[i] = WIDTH'({$urandom, $urandom, $urandom});
      memory[i][WIDTH-1:SOF] = {PERIOD_BITS'(number), 1'b1};
      if (i < FIELD_LIMIT)
        field_start[i] = i;
    end
    count = beats;
    fields = (beats < FIELD_LIMIT) ? beats : FIELD_LIMIT;
    lead = 0;
    index = 0;
    sofs_sent = 0;
    sof_limit = DEPTH;
    taken = 1'b0;
    valid = 1'b0;
  endtask

  function automatic int last_number();
    return (fields > 0) ? int'(memory[field_start[fields - 1]][WIDTH-1:SOF+1]) : -1;
  endfunction

  function automatic int number_of(input int period);
    return int'(memory[start_of(period)][WIDTH-1:SOF+1]);
  endfunction

  // First field period whose start of field the source has still to send
  function automatic int next_field();
    for (int i = 0; i < fields; i++)
      if (field_start[i] >= index)
        return i - lead;
    return fields - lead;
  endfunction

  function automatic bit done();
    return index >= count;
  endfunction

  // Drive at the falling edge so that the core samples settled values
  always @(negedge clk) begin
    int period;
    if (taken) begin
      if (memory[index][SOF])
        sofs_sent++;
      index++;
    end

    // Hold a field to be discarded with period 0, because its start of field chooses that period's set
    period = (sofs_sent > lead) ? sofs_sent - lead : 0;

    // Valid may fall without a transfer, so every cycle draws it again
    valid = running && index < count && !(memory[index][SOF] && period >= sof_limit)
            && $urandom_range(99) < valid_percent;
    if (valid)
      beat = memory[index];
    else
      beat = WIDTH'({$urandom, $urandom, $urandom});

    taken = valid && ready;
  end

endmodule
