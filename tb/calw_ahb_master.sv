// AHB-Lite master and register model

module calw_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  output int          errors
);

  // Register offsets
  localparam logic [11:0] ID                 = 12'h000;
  localparam logic [11:0] CONTROL            = 12'h004;
  localparam logic [11:0] GEOMETRY           = 12'h008;
  localparam logic [11:0] PENALTY_SPATIAL    = 12'h00C;
  localparam logic [11:0] PENALTY_OTHER      = 12'h010;
  localparam logic [11:0] THRESHOLD          = 12'h014;
  localparam logic [11:0] SEED               = 12'h018;
  localparam logic [11:0] STATUS_EARLY       = 12'h020;
  localparam logic [11:0] STATUS_EXTRA       = 12'h024;
  localparam logic [11:0] STATUS_VIN         = 12'h028;
  localparam logic [11:0] STATUS_DISCARD     = 12'h02C;
  localparam logic [11:0] STATUS_DISCARD_VIN = 12'h030;

  // Bus operation kinds
  localparam logic [2:0] OURS  = 3'd0;  // transfer to this slave
  localparam logic [2:0] OTHER = 3'd1;  // transfer to another slave, with wait states
  localparam logic [2:0] IDLE  = 3'd2;  // hsel high, htrans IDLE
  localparam logic [2:0] BUSY  = 3'd3;  // hsel high, htrans BUSY
  localparam logic [2:0] GAP   = 3'd4;  // bus idle
  localparam logic [2:0] GHOST = 3'd5;  // write offered only while hready is low, then withdrawn

  typedef struct packed {
    logic [2:0]  kind;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [7:0]  waits;
    logic        seq;
    logic        check;
    logic        expect_busy;
    logic        record;
    logic        hold_reset;
  } op_t;

  op_t         queue [$];
  logic [31:0] read_data [$];
  op_t         address_op;
  op_t         data_op;
  bit          address_live;
  bit          data_live;
  int          data_waits;
  bit          ready_prev;
  bit          bus_busy;
  bit          status_known;
  int          reads_checked;
  string       first_error;

  logic [31:0] geometry;
  logic [31:0] penalty_spatial;
  logic [31:0] penalty_other;
  logic [31:0] threshold;
  logic [31:0] seed;

  // Start inactive so that asserting the reset gives asynchronous reset flops an edge
  initial begin
    hresetn = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1'b1;
    errors = 0;
    address_live = 1'b0;
    data_live = 1'b0;
    data_waits = 0;
    ready_prev = 1'b1;
    bus_busy = 1'b0;
    status_known = 1'b0;
    reads_checked = 0;
    first_error = "";
    model_reset();
  end

  function automatic void error(input string message);
    $display("ERROR %t %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  // Register model
  function automatic void model_reset();
    geometry = 32'h0000_8778;
    penalty_spatial = 32'h0C04_0800;
    penalty_other = 32'h0010_0606;
    threshold = 32'h0280_0100;
    seed = 32'h0000_ACE1;
  endfunction

  function automatic void model_write(input logic [11:0] addr, input logic [31:0] data);
    logic [6:0] words;
    logic [7:0] rows;
    case ({addr[11:2], 2'b00})
      GEOMETRY: begin
        words = (data[6:0] == 0 || data[6:0] > 120) ? 7'd120 : data[6:0];
        rows = (data[15:8] == 0 || data[15:8] > 135) ? 8'd135 : data[15:8];
        geometry = {16'h0000, rows, 1'b0, words};
      end
      PENALTY_SPATIAL: penalty_spatial = data;
      PENALTY_OTHER:   penalty_other = data & 32'h00FF_FFFF;
      THRESHOLD:       threshold = data & 32'h1FFF_1FFF;
      SEED:            seed = data & 32'h0000_FFFF;
      default: ;
    endcase
  endfunction

  // Expected read value and the bits that are predictable
  function automatic void model_read(input logic [11:0] addr, output logic [31:0] value,
                                     output logic [31:0] mask);
    mask = 32'hFFFF_FFFF;
    case ({addr[11:2], 2'b00})
      ID:              value = 32'h4341_4C57;
      CONTROL: begin
        value = 32'h0;
        mask = 32'hFFFF_FFFC;
      end
      GEOMETRY:        value = geometry;
      PENALTY_SPATIAL: value = penalty_spatial;
      PENALTY_OTHER:   value = penalty_other;
      THRESHOLD:       value = threshold;
      SEED:            value = seed;
      STATUS_EARLY, STATUS_EXTRA, STATUS_VIN, STATUS_DISCARD, STATUS_DISCARD_VIN: begin
        value = 32'h0;
        if (!status_known)
          mask = 32'h0;
      end
      default:         value = 32'h0;
    endcase
  endfunction

  // Read data may change only at an edge that takes a read of this slave, or in reset
  logic [31:0] hrdata_seen = '0;
  bit          hold_checks = 1'b0;

  // Look 1 ns after the rising edge, when the bus still shows what that edge sampled
  always @(posedge hclk) begin
    #1;
    if (hold_checks && hresetn && hrdata !== hrdata_seen && !(hsel && hready && htrans[1] && !hwrite))
      error($sformatf("ahb_hrdata changed from 0x%08h to 0x%08h with no read", hrdata_seen, hrdata));
    hrdata_seen = hrdata;
  end

  // Queue one operation
  task automatic push(input logic [2:0] kind, input logic write, input logic [11:0] addr,
                      input logic [31:0] wdata, input int waits = 0, input logic [2:0] size = 3'd2,
                      input bit seq = 0, input bit check = 1, input bit expect_busy = 0,
                      input bit record = 0, input bit hold_reset = 0);
    op_t op;
    op.kind = kind;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = wdata;
    op.waits = 8'(waits);
    op.seq = seq;
    op.check = check;
    op.expect_busy = expect_busy;
    op.record = record;
    op.hold_reset = hold_reset;
    queue.push_back(op);
  endtask

  task automatic push_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2,
                            input bit seq = 0, input bit hold_reset = 0);
    push(OURS, 1'b1, addr, data, 0, size, seq, 1, 0, 0, hold_reset);
  endtask

  task automatic push_read(input logic [11:0] addr, input bit seq = 0, input bit expect_busy = 0,
                           input bit record = 0, input bit check = 1);
    push(OURS, 1'b0, addr, '0, 0, 3'd2, seq, check, expect_busy, record);
  endtask

  task automatic push_other(input bit write, input logic [11:0] addr, input logic [31:0] data, input int waits);
    push(OTHER, write, addr, data, waits);
  endtask

  // IDLE or BUSY with hsel and hwrite high
  task automatic push_unused(input bit busy, input logic [11:0] addr, input logic [31:0] data);
    push(busy ? BUSY : IDLE, 1'b1, addr, data);
  endtask

  task automatic push_ghost(input logic [11:0] addr, input logic [31:0] data);
    push(GHOST, 1'b1, addr, data);
  endtask

  task automatic push_gap(input bit hold_reset = 0);
    push(GAP, 1'b0, '0, '0, 0, 3'd2, 0, 0, 0, 0, hold_reset);
  endtask

  // Run one hclk cycle of the pipelined bus
  task automatic step();
    bit   ready_now;
    bit   reset_now;
    logic [31:0] value;
    logic [31:0] mask;

    @(negedge hclk);

    // Retire the address phase that the last edge took
    if (ready_prev) begin
      data_live = address_live && (address_op.kind == OURS || address_op.kind == OTHER)
                  && !address_op.hold_reset;
      data_op = address_op;
      data_waits = (data_live && data_op.kind == OTHER) ? int'(data_op.waits) : 0;
      address_live = queue.size() != 0;
      if (address_live)
        address_op = queue.pop_front();
    end

    // Data phase
    if (data_live && data_op.kind == OURS)
      ready_now = hreadyout;
    else
      ready_now = data_waits == 0;
    if (data_waits > 0)
      data_waits--;

    // Withdraw an offer that the bus never let through
    while (ready_now && address_live && address_op.kind == GHOST) begin
      address_live = queue.size() != 0;
      if (address_live)
        address_op = queue.pop_front();
    end

    // Address phase
    reset_now = address_live && address_op.hold_reset;
    hresetn <= !reset_now;
    hready <= ready_now;
    if (address_live && address_op.kind != GAP) begin
      hsel <= address_op.kind != OTHER;
      haddr <= address_op.addr;
      hwrite <= address_op.write;
      hsize <= address_op.size;
      case (address_op.kind)
        IDLE:    htrans <= 2'b00;
        BUSY:    htrans <= 2'b01;
        default: htrans <= address_op.seq ? 2'b11 : 2'b10;
      endcase
    end else begin
      hsel <= 1'($urandom);
      haddr <= 12'($urandom);
      hwrite <= 1'($urandom);
      hsize <= 3'd2;
      htrans <= 2'b00;
    end
    hwdata <= (data_live && data_op.write) ? data_op.wdata : $urandom;

    // Complete or check the data phase
    if (ready_now && data_live && data_op.kind == OURS) begin
      if (data_op.write) begin
        model_write(data_op.addr, data_op.wdata);
      end else begin
        if (data_op.record)
          read_data.push_back(hrdata);
        if (data_op.check) begin
          model_read(data_op.addr, value, mask);
          reads_checked++;
          if ((hrdata & mask) != (value & mask))
            error($sformatf("AHB read of 0x%03h returned 0x%08h, expected 0x%08h (mask 0x%08h)",
                            data_op.addr, hrdata, value, mask));
          if (data_op.expect_busy && hrdata[1:0] == 2'b00)
            error($sformatf("CONTROL read right after apply returned 0x%08h, pending or in flight expected",
                            hrdata));
        end
      end
    end

    if (reset_now)
      model_reset();
    ready_prev = ready_now;
  endtask

  // Run the queue until the bus is idle
  task automatic run();
    while (queue.size() != 0 || address_live || data_live)
      step();
  endtask

  task automatic lock();
    while (bus_busy)
      @(negedge hclk);
    bus_busy = 1'b1;
  endtask

  task automatic unlock();
    bus_busy = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    lock();
    push_write(addr, data);
    run();
    unlock();
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    lock();
    push_read(addr, 0, 0, 1, 0);
    run();
    data = read_data.pop_front();
    unlock();
  endtask

  // Write a configuration set, apply it and wait until the core holds it
  task automatic apply(input logic [31:0] set [5], input bit torn = 0);
    logic [31:0] control;
    int polls;
    lock();

    push_write(PENALTY_SPATIAL, set[1]);
    push_write(PENALTY_OTHER, set[2]);
    push_write(THRESHOLD, set[3]);

    // Apply a scrambled set first, so that the real one is written and applied while that snapshot is in flight
    if (torn) begin
      push_write(GEOMETRY, set[0] ^ 32'h0000_0305);
      push_write(SEED, ~set[4]);
      push_write(CONTROL, 32'h1);
    end
    push_write(GEOMETRY, set[0]);
    push_write(SEED, set[4]);
    push_write(CONTROL, 32'h1);
    push_read(CONTROL, 0, 1);
    run();

    // Poll until nothing is pending or in flight
    polls = 0;
    do begin
      push_read(CONTROL, 0, 0, 1, 1);
      run();
      control = read_data.pop_front();
      polls++;
      if (polls > 500) begin
        error($sformatf("configuration not taken by the core, CONTROL reads 0x%08h", control));
        break;
      end
    end while (control[1:0] != 2'b00);
    unlock();
  endtask

  // Hold the fabric reset for a number of cycles
  task automatic reset(input int cycles);
    lock();
    repeat (cycles)
      push_gap(1);
    run();
    unlock();
  endtask

endmodule
