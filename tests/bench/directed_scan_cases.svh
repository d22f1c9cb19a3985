// ============================================================================
// directed_scan_cases.svh  Scan shift case of the slice
// ============================================================================

  // ==========================================================================
  // Scan shift over a filled cache
  // ==========================================================================
  // While scan_en is high every clock gate must pass the clock, so that a
  // gated register whose enable is low still loads, and no macro may be
  // enabled, so that the cache holds its lines through the shift. The shift
  // runs with the functional clock and no traffic, and no reset follows it
  // before the lines are read back, because initialization clears the tags.
  localparam int SHIFT_CYCLES = 64;
  localparam int SHIFT_LINES  = 8;

  task automatic case_scan_shift();
    logic [39:0] lines [SHIFT_LINES];
    logic [63:0] saved [SHIFT_LINES][12];
    logic [63:0] after [12];
    int          states [SHIFT_LINES];
    int          ids [SHIFT_LINES];
    int          misses_before;
    string       what;
    what = "scan shift";
    start(2);
    settle_defaults();
    if (!probes_ready()) begin
      return;
    end

    // Lines in E and M, one set each
    for (int index = 0; index < SHIFT_LINES; index++) begin
      lines[index]  = line_of(80 + index, 220 + index);
      states[index] = index % 2 == 0 ? ST_E : ST_M;
      install(lines[index], states[index]);
    end
    drain(2000);
    for (int index = 0; index < SHIFT_LINES; index++) begin
      read_tags(int'(lines[index][7:0]), saved[index]);
    end

    // Shift, with the gates judged from the second cycle on
    directed_probe_pkg::gate_misses = 0;
    directed_probe_pkg::missed_gates.delete();
    watch_tags(1);
    scan_en = 1'b1;
    cycles(2);
    directed_probe_pkg::shifting = 1;
    cycles(SHIFT_CYCLES);
    directed_probe_pkg::shifting = 0;
    cycles(2);
    scan_en = 1'b0;
    cycles(2);
    watch_tags(0);

    // Every gate pulsed in every cycle
    if (directed_probe_pkg::gate_ports == 0) begin
      ca_error($sformatf("%s: no clock gate probe found", what));
    end
    if (directed_probe_pkg::gate_misses != 0) begin
      ca_error($sformatf("%s: %0d gated cycles missing in %0d gates, first %s", what,
                         directed_probe_pkg::gate_misses, directed_probe_pkg::missed_gates.size(),
                         directed_probe_pkg::missed_gates[0]));
    end

    // No tag or replacement macro enabled, and every tag word kept
    if (directed_probe_pkg::accesses.size() != 0 ||
        directed_probe_pkg::word_accesses.size() != 0) begin
      ca_error($sformatf("%s: %0d tag and %0d replacement macro accesses during the shift", what,
                         directed_probe_pkg::accesses.size(),
                         directed_probe_pkg::word_accesses.size()));
    end
    for (int index = 0; index < SHIFT_LINES; index++) begin
      read_tags(int'(lines[index][7:0]), after);
      foreach (after[way]) begin
        if (after[way] !== saved[index][way]) begin
          ca_error($sformatf("%s: set %0d way %0d holds %h after the shift, %h before", what,
                             lines[index][7:0], way, after[way], saved[index][way]));
        end
      end
    end

    // Every line still hits with its data
    misses_before = system.slice.misses;
    for (int index = 0; index < SHIFT_LINES; index++) begin
      ring_op(RING_RD, lines[index], ids[index]);
    end
    for (int index = 0; index < SHIFT_LINES; index++) begin
      wait_id(ids[index], 2000);
      if (read_whole(ids[index], lines[index], what) &&
          state_of_ring_code(system.ring.results[ids[index]].state) != states[index]) begin
        ca_error($sformatf("%s: line %h read in %s after the shift, %s expected", what,
                           lines[index],
                           state_name(state_of_ring_code(system.ring.results[ids[index]].state)),
                           state_name(states[index])));
      end
    end
    if (system.slice.misses != misses_before) begin
      ca_error($sformatf("%s: %0d reads missed after the shift", what,
                         system.slice.misses - misses_before));
    end
    drain(2000);
    ca_note($sformatf("%s: %0d clock gates pulsed in each of %0d cycles", what,
                      directed_probe_pkg::gate_ports, SHIFT_CYCLES));
  endtask
