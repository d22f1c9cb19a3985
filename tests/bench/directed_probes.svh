// ============================================================================
// directed_probes.svh  Access to the tag macros through their probes
// ============================================================================

  // The probes sit in the macro model, which is the same in the design as
  // written and in the flattened copy that the mutant check simulates, so
  // no case names a path inside the block.
  bind fakeram_256x64 directed_tag_port u_directed_port (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in)
  );

  bind fakeregfile_128x64 directed_word_port u_directed_word_port (
    .rclk     (rclk),
    .ren_in   (ren_in),
    .raddr_in (raddr_in),
    .wen_in   (wen_in),
    .waddr_in (waddr_in)
  );

  bind fakeram7_256x256 directed_data_port u_directed_data_port ();

  bind ICGx2_ASAP7_75t_R directed_gate_port u_directed_gate_port (
    .CLK  (CLK),
    .GCLK (GCLK)
  );

  // Each request ends at the next falling edge. Many requests in one time
  // step exceeded the simulator's limit of passes over the active region in
  // the flattened design.
  task automatic tag_request(int way, int set, bit write, logic [63:0] value);
    directed_probe_pkg::request_way   = way;
    directed_probe_pkg::request_set   = set;
    directed_probe_pkg::request_write = write;
    directed_probe_pkg::request_value = value;
    directed_probe_pkg::answered      = 0;
    -> directed_probe_pkg::request;
    wait (directed_probe_pkg::answered == directed_probe_pkg::ports);
    cycles(1);
  endtask

  task automatic read_tags(int set, output logic [63:0] words [12]);
    tag_request(-1, set, 0, '0);
    words = directed_probe_pkg::words;
  endtask

  task automatic write_tag(int way, int set, logic [63:0] value);
    tag_request(way, set, 1, value);
  endtask

  // Flips one bit of a data macro word. The reference model does not see
  // it, so the data error counts are left to the case.
  task automatic flip_data_bit(int way, int set, bit upper, int bit_index);
    directed_probe_pkg::data_request_way   = way;
    directed_probe_pkg::data_request_set   = set;
    directed_probe_pkg::data_request_upper = upper;
    directed_probe_pkg::data_request_bit   = bit_index;
    directed_probe_pkg::data_answered      = 0;
    -> directed_probe_pkg::data_request;
    wait (directed_probe_pkg::data_answered == directed_probe_pkg::data_ports);
    cycles(1);
  endtask

  function automatic bit data_probes_ready();
    if (directed_probe_pkg::data_ports != 24 || directed_probe_pkg::data_found != 24'hffffff) begin
      ca_error($sformatf("%0d data macro probes found, halves %b, 24 expected",
                         directed_probe_pkg::data_ports, directed_probe_pkg::data_found));
      return 0;
    end
    return 1;
  endfunction

  // A probe for each of the 12 ways, or the cases cannot run
  function automatic bit probes_ready();
    if (directed_probe_pkg::ports != 12 || directed_probe_pkg::ways_found != 12'hfff) begin
      ca_error($sformatf("%0d tag macro probes found, ways %b, 12 expected",
                         directed_probe_pkg::ports, directed_probe_pkg::ways_found));
      return 0;
    end
    if (directed_probe_pkg::word_ports != 1) begin
      ca_error($sformatf("%0d replacement macro probes found, 1 expected",
                         directed_probe_pkg::word_ports));
      return 0;
    end
    return 1;
  endfunction

  function automatic void watch_tags(bit on);
    directed_probe_pkg::watching = on;
    if (on) begin
      directed_probe_pkg::accesses.delete();
      directed_probe_pkg::word_accesses.delete();
    end
  endfunction

  // A lookup that finds an error rewrites the word in its write slot. One
  // deferred behind another replay reads the set again before that write,
  // so two reads ahead of the first write mark the deferral.
  function automatic bit deferred_on(int way, int set);
    int reads;
    reads = 0;
    foreach (directed_probe_pkg::accesses[index]) begin
      if (int'(directed_probe_pkg::accesses[index].way) == way &&
          int'(directed_probe_pkg::accesses[index].set) == set) begin
        if (directed_probe_pkg::accesses[index].write) begin
          return reads >= 2;
        end
        reads++;
      end
    end
    return 0;
  endfunction

  // Cycles at which the set's tag words were read (way 0 stands for the
  // whole read) or written, from the cycle 'from' on
  function automatic void tag_cycles(int set, bit write, int from, ref int found [$]);
    found.delete();
    foreach (directed_probe_pkg::accesses[index]) begin
      if (int'(directed_probe_pkg::accesses[index].set) == set &&
          directed_probe_pkg::accesses[index].write == write &&
          int'(directed_probe_pkg::accesses[index].cycle) >= from &&
          (write || directed_probe_pkg::accesses[index].way == 0)) begin
        if (found.size() == 0 || found[found.size() - 1] != int'(directed_probe_pkg::accesses[index].cycle)) begin
          found.push_back(int'(directed_probe_pkg::accesses[index].cycle));
        end
      end
    end
  endfunction
