// ============================================================================
// ca_ring_station_test.sv  Unit test of the ring station
// ============================================================================

module ca_ring_station_test;

  localparam int CYCLES = 200;

  logic         clk = 1'b0;
  logic [287:0] ring_e_in;
  logic [287:0] ring_w_in;
  logic [287:0] ring_e_out;
  logic [287:0] ring_w_out;
  logic [287:0] previous_e;
  logic [287:0] previous_w;
  int           errors = 0;
  int           checks = 0;
  bit           corrupt_reference;

  always #5 clk = ~clk;

  ca_ring_station u_station (
    .clk        (clk),
    .ring_e_in  (ring_e_in),
    .ring_w_in  (ring_w_in),
    .ring_e_out (ring_e_out),
    .ring_w_out (ring_w_out)
  );

  // Random words
  function automatic logic [287:0] random_word();
    logic [287:0] word;

    for (int lane = 0; lane < 9; lane++) begin
      word[32*lane +: 32] = $urandom();
    end
    return word;
  endfunction

  // Each output is its input one edge later
  initial begin
    corrupt_reference = $test$plusargs("corrupt_reference");
    ring_e_in = random_word();
    ring_w_in = random_word();
    previous_e = ring_e_in;
    previous_w = ring_w_in;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      checks++;
      if (corrupt_reference && cycle == 100) begin
        previous_w[287] = ~previous_w[287];
      end
      if (ring_e_out !== previous_e || ring_w_out !== previous_w) begin
        errors++;
        $display("MISMATCH cycle %0d", cycle);
      end
      ring_e_in = random_word();
      ring_w_in = random_word();
      previous_e = ring_e_in;
      previous_w = ring_w_in;
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
