// ============================================================================
// directed_data_port.sv  Probe bound into each data macro model
// ============================================================================

module directed_data_port;

  import directed_probe_pkg::*;

  int way;
  bit upper;

  // The instance name holds u_way_N and u_lower or u_upper whether or not
  // the design is flattened
  initial begin
    string name;
    name  = $sformatf("%m");
    way   = -1;
    upper = 1'b0;
    for (int index = 0; index + 7 <= name.len(); index++) begin
      if (name.substr(index, index + 5) == "u_way_") begin
        way = name.substr(index + 6, name.len() - 1).atoi();
      end
      if (name.substr(index, index + 6) == "u_upper") begin
        upper = 1'b1;
      end
    end
    data_ports++;
    if (way >= 0 && way < 12) begin
      data_found[2 * way + int'(upper)] = 1'b1;
    end
  end

  // Bit flip between edges
  always @(data_request) begin
    if (data_request_way == way && data_request_upper == upper) begin
      fakeram7_256x256.memory[data_request_set][data_request_bit] =
        ~fakeram7_256x256.memory[data_request_set][data_request_bit];
    end
    data_answered++;
  end

endmodule
