// ============================================================================
// ca_ring_station.sv  Pipeline station of the two ring through buses
// ============================================================================

module ca_ring_station (
  input  logic         clk,
  input  logic [287:0] ring_e_in,
  input  logic [287:0] ring_w_in,
  output logic [287:0] ring_e_out,
  output logic [287:0] ring_w_out
);

  // No reset and no enable, so that ring traffic passes during the slice's reset
  always_ff @(posedge clk) begin
    ring_e_out <= ring_e_in;
    ring_w_out <= ring_w_in;
  end

endmodule
