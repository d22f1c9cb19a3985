// ============================================================================
// ca_secded_data_test.sv  Unit test of the half-line SEC-DED code
// ============================================================================

module ca_secded_data_test;

  localparam int DATA_WIDTH = 256;
  localparam int CHECK_WIDTH = 10;
  localparam int CODE_WIDTH = DATA_WIDTH + CHECK_WIDTH;
  localparam int WORDS = 8;
  localparam int DOUBLE_FLIPS = 4000;

  logic [DATA_WIDTH-1:0]  data;
  logic [CHECK_WIDTH-1:0] check;
  logic [DATA_WIDTH-1:0]  received_data;
  logic [CHECK_WIDTH-1:0] received_check;
  logic [DATA_WIDTH-1:0]  corrected;
  logic                   single_error;
  logic                   double_error;

  int errors;
  int checks;
  bit corrupt_reference;

  ca_secded_data_encode u_encode (
    .data  (data),
    .check (check)
  );

  ca_secded_data_decode u_decode (
    .data         (received_data),
    .check        (received_check),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // Compare against the expected outcome
  task automatic expect_outcome(
    input logic [DATA_WIDTH-1:0] expected_data,
    input logic                  expected_single,
    input logic                  expected_double,
    input string                 label
  );
    logic [DATA_WIDTH-1:0] reference;

    reference = expected_data;
    if (corrupt_reference && checks == 100) begin
      reference[5] = ~reference[5];
    end
    checks++;
    if (corrected !== reference || single_error !== expected_single || double_error !== expected_double) begin
      errors++;
      if (errors <= 5) begin
        $display("MISMATCH %s: single %b double %b", label, single_error, double_error);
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
      expect_outcome(data, 1'b0, 1'b0, "clean");

      // Every single flip, data and check
      for (int position = 0; position < CODE_WIDTH; position++) begin
        inject(position, -1);
        expect_outcome(data, 1'b1, 1'b0, $sformatf("single %0d", position));
      end

      // Random double flips
      for (int trial = 0; trial < DOUBLE_FLIPS / WORDS; trial++) begin
        first = $urandom_range(CODE_WIDTH - 1);
        second = $urandom_range(CODE_WIDTH - 2);
        if (second >= first) begin
          second++;
        end
        inject(first, second);
        expect_outcome(received_data, 1'b0, 1'b1, $sformatf("double %0d %0d", first, second));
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
