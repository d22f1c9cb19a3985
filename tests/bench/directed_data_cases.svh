// ============================================================================
// directed_data_cases.svh  Data error cases of the slice
// ============================================================================

  // ==========================================================================
  // Single-bit error in the upper half of a stored line
  // ==========================================================================
  // The error injection of INJECT_CTRL reaches only the lower half, so the
  // upper half's correction is tried by flipping a bit of the upper data
  // macro under a line in M. A ring RD and then a SnpData, which forwards
  // the line, must both carry it corrected. Every bit of the half is tried,
  // one line each, because the decoder compares the syndrome with each
  // column separately. Each read counts once in DATA_CE_COUNT.
  localparam int HALF_BITS = 256;

  task automatic case_upper_half_error();
    logic [63:0] words [12];
    logic [39:0] line;
    int          set;
    int          way;
    int          id;
    int          peer;
    int          state;
    int          count;
    int          failed;
    int          per_bit;
    longint      key;
    ca_peer_line copy_record;
    string       what;
    per_bit = bound_of("data_ce_per_bit", DATA_CE_PER_BIT);
    start(2);
    settle_defaults();
    if (!probes_ready() || !data_probes_ready()) begin
      return;
    end
    cfg_write(REG_DATA_CE_COUNT, 0);
    system.slice.registers[REG_DATA_CE_COUNT].known = 0;
    failed = 0;

    for (int bit_index = 0; bit_index < HALF_BITS; bit_index++) begin
      set  = 60 + bit_index % 4;
      line = line_of(set, 1000 + bit_index);
      peer = bit_index % 2 == 0 ? first_peer() : second_peer();
      what = $sformatf("upper half error in bit %0d", bit_index);
      install(line, ST_M);
      drain(2000);
      read_tags(set, words);
      way = way_holding(words, line[39:8]);
      if (way < 0) begin
        ca_error($sformatf("%s: no way of set %0d holds line %h", what, set, line));
        failed++;
        continue;
      end
      flip_data_bit(way, set, 1'b1, bit_index);

      // Ring read
      ring_op(RING_RD, line, id);
      wait_id(id, 2000);
      if (!read_whole(id, line, what)) begin
        failed++;
      end else begin
        state = state_of_ring_code(system.ring.results[id].state);
        if (state != ST_M) begin
          ca_error($sformatf("%s: ring read answered %s, M expected", what, state_name(state)));
          failed++;
        end
      end

      // Forwarded to a peer
      key = issue_snoop(peer, HOM_RD_DATA, line);
      drain(2000);
      if (response_of(key) != HOM_RSP_FWD_I) begin
        ca_error($sformatf("%s: SnpData answered %s, RspFwdI expected", what,
                           hom_name(response_of(key))));
        failed++;
      end
      copy_record = system.peers[peer].copy(line);
      if (copy_record.state == ST_I || copy_record.data !== system.golden.current(line)) begin
        ca_error($sformatf("%s: socket %0d holds %h.. in %s, latest %h..", what, peer,
                           copy_record.data[511:448], state_name(copy_record.state),
                           system.golden.current(line)[511:448]));
        failed++;
      end

      // Macro word as before
      flip_data_bit(way, set, 1'b1, bit_index);
    end

    // Both reads of every bit counted, and no uncorrectable one
    cfg_read(REG_DATA_CE_COUNT, count);
    if (count != per_bit * HALF_BITS) begin
      ca_error($sformatf("upper half error: DATA_CE_COUNT %0d, %0d expected", count,
                         per_bit * HALF_BITS));
    end
    counter_expect(REG_DATA_UE_COUNT, 0, "upper half error");
    cfg_write(REG_DATA_CE_COUNT, 0);
    system.slice.registers[REG_DATA_CE_COUNT].known = 1;
    system.slice.registers[REG_DATA_CE_COUNT].value = 0;
    ca_note($sformatf("upper half error: %0d bits read and forwarded, %0d failed, DATA_CE_COUNT %0d",
                      HALF_BITS, failed, count));
    $display("FIGURE directed_upper_half_failed_bits %0d", failed);
  endtask
