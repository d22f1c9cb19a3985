// ============================================================================
// directed_tag_port.sv  Probe bound into each tag macro model
// ============================================================================

module directed_tag_port (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  import directed_probe_pkg::*;

  int way;

  // The instance name holds u_tag_N whether or not the design is flattened
  initial begin
    string name;
    name = $sformatf("%m");
    way  = -1;
    for (int index = 0; index + 6 <= name.len(); index++) begin
      if (name.substr(index, index + 5) == "u_tag_") begin
        way = name.substr(index + 6, name.len() - 1).atoi();
      end
    end
    ports++;
    if (way >= 0 && way < 12) begin
      ways_found[way] = 1'b1;
    end
  end

  // Word access between edges
  always @(request) begin
    if (request_write && request_way == way) begin
      fakeram_256x64.memory[request_set] = request_value;
    end
    if (way >= 0 && way < 12) begin
      words[way] = fakeram_256x64.memory[request_set];
    end
    answered++;
  end

  // Pins read at the falling edge, where they are settled for the next edge
  always @(negedge clk) begin
    if (watching && ce_in === 1'b1 && way >= 0) begin
      accesses.push_back('{way: 4'(way), set: addr_in, write: we_in === 1'b1, cycle: now});
    end
  end

endmodule
