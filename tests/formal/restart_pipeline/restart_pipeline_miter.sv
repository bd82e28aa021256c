// Stream pacing with the restart pipeline against the version before it

module restart_pipeline_miter (
  input logic            clk,
  input logic            rst_n,
  input logic            clear,
  input logic [4:0]      in_valid,
  input logic [4:0]      in_ready,
  input logic [4:0]      in_sof,
  input logic [4:0][2:0] in_period,
  input logic [4:0]      pending,
  input logic            field_start,
  input logic [4:0]      discard
);

  logic [4:0] before_hold;
  logic [4:0] after_hold;
  logic       started = 1'b0;

  calw_stream_order_before u_before (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_sof      (in_sof),
    .in_period   (in_period),
    .pending     (pending),
    .field_start (field_start),
    .discard     (discard),
    .hold        (before_hold)
  );

  calw_stream_order u_after (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_sof      (in_sof),
    .in_period   (in_period),
    .pending     (pending),
    .field_start (field_start),
    .discard     (discard),
    .hold        (after_hold)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start both in a core reset with a clear
  // The places have no reset. Both copies stand for one chip, so their places start from one
  // value. Every other register without a reset starts free in each copy.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (clear);
      assume (u_before.place == u_after.place);
    end
  end

  // Compare the holds in every later cycle
  always_comb begin
    if (started) begin
      assert (before_hold == after_hold);
    end
  end

endmodule
