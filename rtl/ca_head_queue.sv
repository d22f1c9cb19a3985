// ============================================================================
// ca_head_queue.sv  Queue whose head is a register
// ============================================================================

// The store's full flag is not needed
/* verilator lint_off PINCONNECTEMPTY */

module ca_head_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 push,
  input  logic [WIDTH-1:0]           push_data0,
  input  logic [WIDTH-1:0]           push_data1,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head,
  output logic                       second_valid,
  output logic [WIDTH-1:0]           second,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);


  logic                             head_free;
  logic [1:0]                       store_push;
  logic                             store_pop;
  logic [WIDTH-1:0]                 store_head;
  logic                             store_empty;
  logic [$clog2(DEPTH)-1:0]         store_count;
  logic [COUNT_WIDTH-1:0]           next_count;

  // Head selection
  // The head takes the oldest entry: the store, then push port 0, then port 1.
  // Every push is written into the store, and an entry that the head takes
  // in the same cycle is popped from it at once. The store's write enables
  // then do not wait for the pop, which comes late from the port.
  // Two pushes taken beside a pop need two store slots
  if (DEPTH < 3) begin : g_depth_check
    $error("ca_head_queue: DEPTH must be at least 3");
  end

  assign head_free  = !head_valid || pop;
  assign store_push = push;
  assign store_pop  = head_free && (!store_empty || push != '0);

  // The pop and the pushes arrive late, from ports and from the lookup
  // arbiter, so each source of the head has a select of its own, and the
  // data only passes one AND-OR level behind them.
  logic take_store;
  logic take_push0;
  logic take_push1;
  logic keep_head;

  assign take_store = head_free && !store_empty;
  assign take_push0 = head_free && store_empty && push[0];
  assign take_push1 = head_free && store_empty && !push[0] && push[1];
  assign keep_head  = !(take_store || take_push0 || take_push1);

  always_ff @(posedge clk) begin
    head <= {WIDTH{take_store}} & store_head
          | {WIDTH{take_push0}} & push_data0
          | {WIDTH{take_push1}} & push_data1
          | {WIDTH{keep_head}}  & head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !store_empty || push[0] || push[1];
    end
  end

  // Entries behind the head
  ca_fifo_dual_push #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH - 1)
  ) u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (store_push),
    .push_data0 (push_data0),
    .push_data1 (push_data1),
    .pop        (store_pop),
    .head       (store_head),
    .empty      (store_empty),
    .full       (),
    .count      (store_count)
  );

  // Entry behind the head
  assign second_valid = head_valid && !store_empty;
  assign second       = store_head;

  // Occupancy
  // The pop comes late from the lookup arbiter, so the full flag is found
  // for both of its values and the pop only selects.
  logic [COUNT_WIDTH:0] pushed_count;
  logic                 full_if_kept;
  logic                 full_if_popped;

  assign pushed_count   = (COUNT_WIDTH + 1)'(count) + (COUNT_WIDTH + 1)'(push[0]) + (COUNT_WIDTH + 1)'(push[1]);
  assign next_count     = COUNT_WIDTH'(pushed_count - (COUNT_WIDTH + 1)'(pop));
  assign full_if_kept   = pushed_count == (COUNT_WIDTH + 1)'(DEPTH);
  assign full_if_popped = pushed_count == (COUNT_WIDTH + 1)'(DEPTH + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      full  <= 1'b0;
    end else begin
      count <= next_count;
      full  <= pop ? full_if_popped : full_if_kept;
    end
  end

  // Caller errors
  no_overflow:   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 32'(count) + 32'(push[0]) + 32'(push[1]) - 32'(pop) <= DEPTH);
  pop_with_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);
  count_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 32'(count) == 32'(head_valid) + 32'(store_count));

endmodule
