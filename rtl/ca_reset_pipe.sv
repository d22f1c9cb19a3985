// ============================================================================
// ca_reset_pipe.sv  Reset port register and distribution stages
// ============================================================================

module ca_reset_pipe #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] unit_rst_n
);

  logic port_rst_n;
  logic middle_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n   <= rst_n;
    middle_rst_n <= port_rst_n;
  end

  // Last stage replicated, one copy per unit
  always_ff @(posedge clk) begin
    unit_rst_n <= {COPIES{middle_rst_n}};
  end

endmodule
