// Recursion loop monitor

module calw_me_recursion;

  calw_me_tb bench ();

  int loops = 0;
  int worst = 0;

  // Record each closed loop from a decision to the next left candidate read
  always @(posedge bench.clk) begin
    if (bench.dut.u_sequencer.loop_open && bench.dut.u_sequencer.left_read) begin
      loops <= loops + 1;
      if (int'(bench.dut.u_sequencer.loop_count) > worst) begin
        worst <= int'(bench.dut.u_sequencer.loop_count);
      end
    end
  end

  final begin
    $display("recursion: %0d loops closed, longest %0d cycles, bound 6", loops, worst);
    $display("FIGURE recursion_latency_max %0d", worst);
    if (loops > 0 && worst <= 6) begin
      $display("RECURSION PASS");
    end else begin
      $display("RECURSION FAIL");
    end
  end

endmodule
