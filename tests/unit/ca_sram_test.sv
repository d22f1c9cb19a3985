// ============================================================================
// ca_sram_test.sv  Unit test of the SRAM wrappers and macro models
// ============================================================================

module ca_sram_test;

  localparam int CYCLES = 3000;
  localparam int SCAN_START = 1500;
  localparam int SCAN_END = 1600;

  logic clk = 1'b0;
  logic scan_en;
  int   errors = 0;
  int   checks = 0;
  bit   corrupt_reference;

  always #5 clk = ~clk;

  // Data wrapper
  logic         data_enable;
  logic         data_write;
  logic [7:0]   data_address;
  logic [255:0] data_write_data;
  logic [255:0] data_read_data;
  logic [255:0] data_model [256];
  logic [255:0] data_expected;

  ca_sram_data u_data (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (data_enable),
    .write_enable (data_write),
    .address      (data_address),
    .write_data   (data_write_data),
    .read_data    (data_read_data)
  );

  // Tag wrapper
  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_address;
  logic [63:0]  tag_write_data;
  logic [63:0]  tag_read_data;
  logic [63:0]  tag_model [256];
  logic [63:0]  tag_expected;

  ca_sram_tag u_tag (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data)
  );

  // Replacement wrapper
  logic         repl_read;
  logic [6:0]   repl_read_address;
  logic [63:0]  repl_read_data;
  logic         repl_write;
  logic [6:0]   repl_write_address;
  logic [63:0]  repl_write_data;
  logic [63:0]  repl_write_mask;
  logic [63:0]  repl_model [128];
  logic [63:0]  repl_expected;

  ca_sram_repl u_repl (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (repl_read),
    .read_address  (repl_read_address),
    .read_data     (repl_read_data),
    .write_enable  (repl_write),
    .write_address (repl_write_address),
    .write_data    (repl_write_data),
    .write_mask    (repl_write_mask)
  );

  // Random words
  function automatic logic [255:0] random_word();
    logic [255:0] word;

    for (int lane = 0; lane < 8; lane++) begin
      word[32*lane +: 32] = $urandom();
    end
    return word;
  endfunction

  // Few addresses most of the time, so that reads and writes collide
  function automatic int random_address(input int words);
    return ($urandom_range(3) == 0) ? $urandom_range(words - 1) : $urandom_range(3);
  endfunction

  // Compare one output with its reference
  task automatic compare(input logic [255:0] actual, input logic [255:0] reference, input string label);
    logic [255:0] target;

    target = reference;
    checks++;
    if (corrupt_reference && checks == 1000) begin
      target[1] = ~target[1];
    end
    if (actual !== target) begin
      errors++;
      if (errors <= 5) begin
        $display("MISMATCH %s at check %0d", label, checks);
      end
    end
  endtask

  initial begin
    bit init_done;

    corrupt_reference = $test$plusargs("corrupt_reference");
    scan_en = 1'b0;
    init_done = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Outputs of the last edge
      if (init_done) begin
        compare(256'(data_read_data), data_expected, "data");
        compare(256'(tag_read_data), 256'(tag_expected), "tag");
        compare(256'(repl_read_data), 256'(repl_expected), "repl");
      end
      init_done = cycle > 257;

      // Next operation: every word written first, then random traffic
      scan_en = (cycle >= SCAN_START && cycle < SCAN_END);
      if (cycle < 256) begin
        data_enable = 1'b1;
        data_write = 1'b1;
        data_address = 8'(cycle);
        tag_enable = 1'b1;
        tag_write = 1'b1;
        tag_address = 8'(cycle);
        repl_read = 1'b1;
        repl_read_address = 7'(cycle);
        repl_write = 1'b1;
        repl_write_address = 7'(cycle);
        repl_write_mask = '1;
      end else begin
        data_enable = $urandom_range(2) != 0;
        data_write = $urandom_range(1);
        data_address = 8'(random_address(256));
        tag_enable = $urandom_range(2) != 0;
        tag_write = $urandom_range(1);
        tag_address = 8'(random_address(256));
        repl_read = $urandom_range(2) != 0;
        repl_read_address = 7'(random_address(128));
        repl_write = $urandom_range(1);
        repl_write_address = 7'(random_address(128));
        repl_write_mask = 64'(random_word());
      end
      data_write_data = random_word();
      tag_write_data = 64'(random_word());
      repl_write_data = 64'(random_word());

      // Reference: read before write, output held without an access
      if (!scan_en && data_enable) begin
        data_expected = data_model[data_address];
        if (data_write) begin
          data_model[data_address] = data_write_data;
        end
      end
      if (!scan_en && tag_enable) begin
        tag_expected = tag_model[tag_address];
        if (tag_write) begin
          tag_model[tag_address] = tag_write_data;
        end
      end
      if (!scan_en && repl_read) begin
        repl_expected = repl_model[repl_read_address];
      end
      if (!scan_en && repl_write) begin
        repl_model[repl_write_address] = (repl_model[repl_write_address] & ~repl_write_mask) | (repl_write_data & repl_write_mask);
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
