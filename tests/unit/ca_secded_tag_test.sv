// ============================================================================
// ca_secded_tag_test.sv  Unit test of the tag word SEC-DED encoder
// ============================================================================

module ca_secded_tag_test;

  localparam int DATA_WIDTH = 35;
  localparam int CHECK_WIDTH = 7;
  localparam int CODE_WIDTH = DATA_WIDTH + CHECK_WIDTH;
  localparam int WORDS = 40;
  localparam int DOUBLE_FLIPS = 4000;

  logic [DATA_WIDTH-1:0]  data;
  logic [CHECK_WIDTH-1:0] check;
  logic [DATA_WIDTH-1:0]  received_data;
  logic [CHECK_WIDTH-1:0] received_check;
  logic [CHECK_WIDTH-1:0] recomputed;
  logic [CHECK_WIDTH-1:0] syndrome;
  logic [CHECK_WIDTH-1:0] column [CODE_WIDTH];

  int errors;
  int checks;
  bit corrupt_reference;

  // Check bits of the stored word, and again of the word as read
  ca_secded_tag_encode u_encode (
    .data  (data),
    .check (check)
  );

  ca_secded_tag_encode u_recheck (
    .data  (received_data),
    .check (recomputed)
  );

  assign syndrome = received_check ^ recomputed;

  // Compare the syndrome with what the code must give
  task automatic expect_syndrome(
    input logic  expected_zero,
    input logic  expected_odd,
    input string label
  );
    logic zero;
    logic odd;

    zero = syndrome == '0;
    odd  = ^syndrome;
    if (corrupt_reference && checks == 100) begin
      zero = !zero;
    end
    checks++;
    if (zero !== expected_zero || odd !== expected_odd) begin
      errors++;
      if (errors <= 5) begin
        $display("MISMATCH %s: syndrome %b", label, syndrome);
      end
    end
  endtask

  // Flip one or two positions of the stored word
  task automatic inject(input int first, input int second);
    logic [CODE_WIDTH-1:0] word;

    word = {check, data};
    if (first >= 0) begin
      word[first] = ~word[first];
    end
    if (second >= 0) begin
      word[second] = ~word[second];
    end
    received_data = word[DATA_WIDTH-1:0];
    received_check = word[CODE_WIDTH-1:DATA_WIDTH];
    #1;
  endtask

  initial begin
    int first;
    int second;

    corrupt_reference = $test$plusargs("corrupt_reference");
    errors = 0;
    checks = 0;

    for (int word_index = 0; word_index < WORDS; word_index++) begin
      for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
        data[bit_index] = 1'($urandom());
      end
      if (word_index == 0) begin
        data = '0;
      end
      if (word_index == 1) begin
        data = '1;
      end
      #1;

      // Clean word
      inject(-1, -1);
      expect_syndrome(1'b1, 1'b0, "clean");

      // Every single flip gives an odd syndrome of its own, the same for
      // every word, and a check bit flip gives its own bit alone
      for (int position = 0; position < CODE_WIDTH; position++) begin
        inject(position, -1);
        expect_syndrome(1'b0, 1'b1, $sformatf("single %0d", position));
        if (word_index == 0) begin
          column[position] = syndrome;
        end else if (syndrome !== column[position]) begin
          errors++;
          $display("MISMATCH single %0d: syndrome %b, %b in the first word", position, syndrome,
                   column[position]);
        end
        if (position >= DATA_WIDTH && syndrome !== CHECK_WIDTH'(1) << (position - DATA_WIDTH)) begin
          errors++;
          $display("MISMATCH check bit %0d: syndrome %b", position - DATA_WIDTH, syndrome);
        end
      end

      // Random double flips give an even, nonzero syndrome
      for (int trial = 0; trial < DOUBLE_FLIPS / WORDS; trial++) begin
        first = $urandom_range(CODE_WIDTH - 1);
        second = $urandom_range(CODE_WIDTH - 2);
        if (second >= first) begin
          second++;
        end
        inject(first, second);
        expect_syndrome(1'b0, 1'b0, $sformatf("double %0d %0d", first, second));
      end
    end

    // Distinct columns, so that a single error is corrected in place
    for (int position = 0; position < CODE_WIDTH; position++) begin
      for (int other = position + 1; other < CODE_WIDTH; other++) begin
        checks++;
        if (column[position] === column[other]) begin
          errors++;
          $display("MISMATCH positions %0d and %0d share syndrome %b", position, other, column[position]);
        end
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
