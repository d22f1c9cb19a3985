// ============================================================================
// ca_head_queue_test.sv  Unit test of the two-push FIFO and head queue
// ============================================================================

module ca_head_queue_test;

  localparam int WIDTH = 12;
  localparam int CASES = 4;
  localparam int DEPTHS [CASES] = '{3, 4, 6, 8};
  localparam int CYCLES = 6000;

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
  assign rst_n = !(cycle < 3 || (cycle >= 2100 && cycle < 2103) || cycle == 4000);

  initial begin
    corrupt_reference = $test$plusargs("corrupt_reference");
  end

  for (genvar c = 0; c < CASES; c++) begin : g_case
    localparam int DEPTH = DEPTHS[c];
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    logic [1:0]             push;
    logic [WIDTH-1:0]       push_data0;
    logic [WIDTH-1:0]       push_data1;
    logic                   fifo_pop;
    logic [WIDTH-1:0]       fifo_head;
    logic                   fifo_empty;
    logic                   fifo_full;
    logic [COUNT_WIDTH-1:0] fifo_count;
    logic                   queue_pop;
    logic                   queue_head_valid;
    logic [WIDTH-1:0]       queue_head;
    logic                   queue_second_valid;
    logic [WIDTH-1:0]       queue_second;
    logic                   queue_full;
    logic [COUNT_WIDTH-1:0] queue_count;
    logic [WIDTH-1:0]       fifo_model [$];
    logic [WIDTH-1:0]       queue_model [$];
    logic [WIDTH-1:0]       expected_head;
    int                     push_percent;
    int                     room;
    int                     case_checks = 0;

    // Both units see the same pushes and keep their own contents
    ca_fifo_dual_push #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push),
      .push_data0 (push_data0),
      .push_data1 (push_data1),
      .pop        (fifo_pop),
      .head       (fifo_head),
      .empty      (fifo_empty),
      .full       (fifo_full),
      .count      (fifo_count)
    );

    ca_head_queue #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push),
      .push_data0 (push_data0),
      .push_data1 (push_data1),
      .pop        (queue_pop),
      .head_valid (queue_head_valid),
      .head       (queue_head),
      .second_valid (queue_second_valid),
      .second     (queue_second),
      .full       (queue_full),
      .count      (queue_count)
    );

    initial begin
      push = 2'b00;
      fifo_pop = 1'b0;
      queue_pop = 1'b0;
      push_data0 = '0;
      push_data1 = '0;
    end

    // Check the state after the last edge, then drive the next one
    always @(negedge clk) begin
      if (cycle > 3) begin
        checks++;
        case_checks++;
        expected_head = (fifo_model.size() > 0) ? fifo_model[0] : fifo_head;
        if (corrupt_reference && c == 1 && case_checks == 500) begin
          expected_head[2] = ~expected_head[2];
        end
        if (fifo_count != COUNT_WIDTH'(fifo_model.size()) || fifo_empty != (fifo_model.size() == 0) || fifo_full != (fifo_model.size() == DEPTH) || fifo_head != expected_head) begin
          errors++;
          if (errors <= 5) begin
            $display("MISMATCH fifo depth %0d cycle %0d: count %0d model %0d", DEPTH, cycle, fifo_count, fifo_model.size());
          end
        end

        checks++;
        expected_head = (queue_model.size() > 0) ? queue_model[0] : queue_head;
        if (queue_count != COUNT_WIDTH'(queue_model.size()) || queue_head_valid != (queue_model.size() > 0) || queue_full != (queue_model.size() == DEPTH) || queue_head != expected_head) begin
          errors++;
          if (errors <= 5) begin
            $display("MISMATCH queue depth %0d cycle %0d: count %0d model %0d", DEPTH, cycle, queue_count, queue_model.size());
          end
        end

        checks++;
        if (queue_second_valid != (queue_model.size() > 1) || queue_model.size() > 1 && queue_second != queue_model[1]) begin
          errors++;
          if (errors <= 5) begin
            $display("MISMATCH queue depth %0d cycle %0d: second entry", DEPTH, cycle);
          end
        end
      end

      // Phases fill, drain and mix the traffic
      push_percent = (cycle % 900 < 300) ? 70 : (cycle % 900 < 600) ? 15 : 45;
      fifo_pop = fifo_model.size() > 0 && $urandom_range(99) >= push_percent;
      queue_pop = queue_model.size() > 0 && $urandom_range(99) >= push_percent;
      room = DEPTH - fifo_model.size() + int'(fifo_pop);
      if (DEPTH - queue_model.size() + int'(queue_pop) < room) begin
        room = DEPTH - queue_model.size() + int'(queue_pop);
      end
      push = 2'(($urandom_range(99) < push_percent) ? $urandom_range(1, 3) : 0);
      if (room < 2 && push == 2'b11) begin
        push = 2'b01;
      end
      if (room < 1) begin
        push = 2'b00;
      end
      push_data0 = WIDTH'($urandom());
      push_data1 = WIDTH'($urandom());
      if (!rst_n) begin
        push = 2'b00;
        fifo_pop = 1'b0;
        queue_pop = 1'b0;
      end

      if (!rst_n) begin
        fifo_model.delete();
        queue_model.delete();
      end
      if (fifo_pop) begin
        void'(fifo_model.pop_front());
      end
      if (queue_pop) begin
        void'(queue_model.pop_front());
      end
      if (push[0]) begin
        fifo_model.push_back(push_data0);
        queue_model.push_back(push_data0);
      end
      if (push[1]) begin
        fifo_model.push_back(push_data1);
        queue_model.push_back(push_data1);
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
