// ============================================================================
// directed_word_port.sv  Probe bound into the replacement macro model
// ============================================================================

module directed_word_port (
  input logic       rclk,
  input logic       ren_in,
  input logic [6:0] raddr_in,
  input logic       wen_in,
  input logic [6:0] waddr_in
);

  import directed_probe_pkg::*;

  initial begin
    word_ports++;
  end

  // Both ports read at the falling edge, settled for the next rising edge
  always @(negedge rclk) begin
    if (watching && (ren_in === 1'b1 || wen_in === 1'b1)) begin
      word_accesses.push_back('{read: ren_in === 1'b1, read_word: raddr_in,
                                write: wen_in === 1'b1, write_word: waddr_in, cycle: now});
    end
  end

endmodule
