// ============================================================================
// ca_fifo_test.sv  Unit test of the flip-flop FIFO
// ============================================================================

module ca_fifo_test;

  localparam int WIDTH = 12;
  localparam int CASES = 4;
  localparam int DEPTHS [CASES] = '{2, 3, 5, 16};
  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;
  bit   corrupt_reference;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reset at the start and twice in mid-traffic
  assign rst_n = !(cycle < 3 || (cycle >= 1500 && cycle < 1502) || cycle == 2700);

  initial begin
    corrupt_reference = $test$plusargs("corrupt_reference");
  end

  for (genvar c = 0; c < CASES; c++) begin : g_case
    localparam int DEPTH = DEPTHS[c];

    logic                       push;
    logic [WIDTH-1:0]           push_data;
    logic                       pop;
    logic [WIDTH-1:0]           head;
    logic                       empty;
    logic                       full;
    logic [$clog2(DEPTH+1)-1:0] count;
    logic [WIDTH-1:0]           model [$];
    logic [WIDTH-1:0]           expected_head;
    int                         push_percent;

    ca_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push),
      .push_data (push_data),
      .pop       (pop),
      .head      (head),
      .empty     (empty),
      .full      (full),
      .count     (count)
    );

    initial begin
      push = 1'b0;
      pop = 1'b0;
      push_data = '0;
    end

    // Check the state after the last edge, then drive the next one
    always @(negedge clk) begin
      if (cycle > 3) begin
        checks++;
        expected_head = (model.size() > 0) ? model[0] : head;
        if (corrupt_reference && c == 0 && checks == 300) begin
          expected_head[0] = ~expected_head[0];
        end
        if (count != model.size() || empty != (model.size() == 0) || full != (model.size() == DEPTH) || head != expected_head) begin
          errors++;
          if (errors <= 5) begin
            $display("MISMATCH depth %0d cycle %0d: count %0d model %0d empty %b full %b", DEPTH, cycle, count, model.size(), empty, full);
          end
        end
      end

      // Phases fill, drain and mix the traffic
      push_percent = (cycle % 600 < 200) ? 80 : (cycle % 600 < 400) ? 20 : 50;
      pop = (model.size() > 0) && ($urandom_range(99) >= push_percent);
      push = (model.size() < DEPTH || pop) && ($urandom_range(99) < push_percent);
      push_data = WIDTH'($urandom());
      if (!rst_n) begin
        push = 1'b0;
        pop = 1'b0;
      end

      if (!rst_n) begin
        model.delete();
      end
      if (pop) begin
        void'(model.pop_front());
      end
      if (push) begin
        model.push_back(push_data);
      end
    end
  end

  initial begin
    wait (cycle == CYCLES);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
