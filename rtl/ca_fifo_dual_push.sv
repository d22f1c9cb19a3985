// ============================================================================
// ca_fifo_dual_push.sv  Flip-flop FIFO taking two pushes a cycle
// ============================================================================

module ca_fifo_dual_push #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 push,
  input  logic [WIDTH-1:0]           push_data0,
  input  logic [WIDTH-1:0]           push_data1,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0]   FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [POINTER_WIDTH-1:0] next_write_pointer;
  logic [COUNT_WIDTH-1:0]   next_count;

  // Write slots
  // Port 0 is written first. A lone push on port 1 takes the first free slot.
  assign second_pointer = (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;

  always_comb begin
    next_write_pointer = write_pointer;
    if (push[0] && push[1]) begin
      next_write_pointer = (second_pointer == LAST_ENTRY) ? '0 : second_pointer + 1'b1;
    end else if (push[0] || push[1]) begin
      next_write_pointer = second_pointer;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push[0] && write_pointer == POINTER_WIDTH'(slot)) begin
        storage[slot] <= push_data0;
      end else if (push[1] && !push[0] && write_pointer == POINTER_WIDTH'(slot)) begin
        storage[slot] <= push_data1;
      end else if (push[1] && push[0] && second_pointer == POINTER_WIDTH'(slot)) begin
        storage[slot] <= push_data1;
      end
    end
  end

  // Read mux over the slots that exist, so no pointer value reads past them
  always_comb begin
    head = storage[0];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (read_pointer == POINTER_WIDTH'(slot)) begin
        head = storage[slot];
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= next_write_pointer;
    end
  end

  // Occupancy and flags
  always_comb begin
    next_count = count + COUNT_WIDTH'(push[0]) + COUNT_WIDTH'(push[1]) - COUNT_WIDTH'(pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
      full  <= 1'b0;
    end else begin
      count <= next_count;
      empty <= next_count == '0;
      full  <= next_count == FULL_COUNT;
    end
  end

  // Caller errors
  no_overflow:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 32'(count) + 32'(push[0]) + 32'(push[1]) - 32'(pop) <= DEPTH);
  pop_nonempty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> !empty || push != '0);

endmodule
