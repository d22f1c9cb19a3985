// ============================================================================
// directed_gate_port.sv  Probe bound into each clock gate cell
// ============================================================================

module directed_gate_port (
  input logic CLK,
  input logic GCLK
);

  import directed_probe_pkg::*;

  string name;
  bit    pulsed;
  int    misses;

  initial begin
    name   = $sformatf("%m");
    pulsed = 1'b0;
    misses = 0;
    gate_ports++;
  end

  always @(posedge GCLK) begin
    pulsed = 1'b1;
  end

  // The gated clock rises in the high phase that ends here
  always @(negedge CLK) begin
    if (shifting && !pulsed) begin
      if (misses == 0) begin
        missed_gates.push_back(name);
      end
      misses++;
      gate_misses++;
    end
    pulsed = 1'b0;
  end

endmodule
