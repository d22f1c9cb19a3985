// ============================================================================
// ca_tag_init.sv  Tag and replacement memory clearing after reset
// ============================================================================

module ca_tag_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [7:0] address,
  output logic       init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address   <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      address   <= address + 8'd1;
      init_done <= address == 8'd255;
    end
  end

  assign active = !init_done;

endmodule
