// ============================================================================
// ca_data_array_test.sv  Unit test of the data ways and read select
// ============================================================================

module ca_data_array_test;

  localparam int WAYS = 12;
  localparam int SETS = 256;
  localparam int CYCLES = 3000;
  localparam int LATENCY = 2;
  localparam int SCAN_START = 1200;
  localparam int SCAN_END = 1230;

  logic         clk = 1'b0;
  logic         scan_en;
  logic         access;
  logic         write_enable;
  logic [7:0]   address;
  logic [11:0]  way_select;
  logic [511:0] write_data;
  logic [511:0] read_data;

  logic [511:0] model [WAYS][SETS];
  bit           written [WAYS][SETS];
  int           written_way [$];
  int           written_set [$];
  logic [511:0] expected [int];
  int           expected_way [int];
  int           edge_count = 0;
  int           errors = 0;
  int           checks = 0;
  bit           corrupt_reference;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  ca_data_array u_array (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (access),
    .write_enable (write_enable),
    .address      (address),
    .way_select   (way_select),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Random line
  function automatic logic [511:0] random_line();
    logic [511:0] line;

    for (int lane = 0; lane < 16; lane++) begin
      line[32*lane +: 32] = $urandom();
    end
    return line;
  endfunction

  // Check the read that reached A5 at the last edge
  task automatic check_read();
    logic [511:0] reference;

    if (!expected.exists(edge_count)) begin
      return;
    end
    reference = expected[edge_count];
    checks++;
    if (corrupt_reference && checks == 50) begin
      reference[300] = ~reference[300];
    end
    if (read_data !== reference) begin
      errors++;
      if (errors <= 5) begin
        $display("MISMATCH edge %0d way %0d: %0d bits differ", edge_count, expected_way[edge_count], $countones(read_data ^ reference));
      end
    end
    expected.delete(edge_count);
  endtask

  initial begin
    int choice;
    int way;
    int set;
    int pick;

    corrupt_reference = $test$plusargs("corrupt_reference");
    scan_en = 1'b0;
    access = 1'b0;
    write_enable = 1'b0;
    address = '0;
    way_select = '0;
    write_data = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_read();

      // Drive the operation that the next edge (A3) captures
      scan_en = (cycle >= SCAN_START && cycle < SCAN_END);
      choice = $urandom_range(99);
      access = 1'b0;
      write_enable = 1'b0;
      way_select = '0;
      address = 8'($urandom());
      write_data = random_line();

      if (choice < 35 || written_way.size() == 0 || scan_en) begin
        // Write a random line; sets 0 to 15 are reused often to hit every way of a set
        way = $urandom_range(WAYS - 1);
        set = ($urandom_range(1) == 0) ? $urandom_range(15) : $urandom_range(SETS - 1);
        access = 1'b1;
        write_enable = 1'b1;
        way_select[way] = 1'b1;
        address = 8'(set);
        if (!scan_en) begin
          model[way][set] = write_data;
          if (!written[way][set]) begin
            written[way][set] = 1'b1;
            written_way.push_back(way);
            written_set.push_back(set);
          end
        end
      end else if (choice < 85) begin
        // Read a line written before
        pick = $urandom_range(written_way.size() - 1);
        way = written_way[pick];
        set = written_set[pick];
        access = 1'b1;
        way_select[way] = 1'b1;
        address = 8'(set);
        expected[edge_count + 1 + LATENCY] = model[way][set];
        expected_way[edge_count + 1 + LATENCY] = way;
      end
    end

    repeat (LATENCY + 1) begin
      @(negedge clk);
      check_read();
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0 || expected.size() != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
