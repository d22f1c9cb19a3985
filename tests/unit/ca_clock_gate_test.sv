// ============================================================================
// ca_clock_gate_test.sv  Unit test of the clock gate wrapper
// ============================================================================

module ca_clock_gate_test;

  localparam int CYCLES = 2000;

  logic clk = 1'b0;
  logic enable;
  logic test_enable;
  logic gated_clk;
  int   gated_edges = 0;
  int   expected_edges = 0;
  int   errors = 0;
  int   checks = 0;
  bit   corrupt_reference;

  always #5 clk = ~clk;

  ca_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // The gated clock may only be high while clk is high
  always @(gated_clk) begin
    if (gated_clk && !clk) begin
      errors++;
      $display("GLITCH at %0t", $time);
    end
  end

  initial begin
    logic pass_edge;

    corrupt_reference = $test$plusargs("corrupt_reference");
    enable = 1'b0;
    test_enable = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Inputs change in the low phase; the value at the rising edge decides
      @(negedge clk);
      #1;
      enable = $urandom_range(1);
      test_enable = ($urandom_range(3) == 0);
      pass_edge = enable | test_enable;

      // A change in the high phase must not reach the gated clock
      @(posedge clk);
      #2;
      enable = $urandom_range(1);
      test_enable = ($urandom_range(3) == 0);

      checks++;
      if (pass_edge) begin
        expected_edges++;
      end
      if (corrupt_reference && cycle == 500) begin
        expected_edges++;
      end
      if (gated_edges != expected_edges) begin
        errors++;
        if (errors <= 5) begin
          $display("MISMATCH cycle %0d: %0d gated edges, %0d expected", cycle, gated_edges, expected_edges);
        end
        expected_edges = gated_edges;
      end
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
