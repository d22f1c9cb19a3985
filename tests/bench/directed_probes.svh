// ============================================================================
// directed_probes.svh  Hierarchical probes into the lookup pipeline
// ============================================================================

  // Every path into the block is kept here, so that a new lookup pipeline
  // changes this file and no case.

  // --------------------------------------------------------------------------
  // Tag macro contents, written and read between edges
  // --------------------------------------------------------------------------
  function automatic logic [63:0] tag_word(int way, int set);
    case (way)
      0:       return dut.u_lookup.u_tag_0.u_macro.memory[set];
      1:       return dut.u_lookup.u_tag_1.u_macro.memory[set];
      2:       return dut.u_lookup.u_tag_2.u_macro.memory[set];
      3:       return dut.u_lookup.u_tag_3.u_macro.memory[set];
      4:       return dut.u_lookup.u_tag_4.u_macro.memory[set];
      5:       return dut.u_lookup.u_tag_5.u_macro.memory[set];
      6:       return dut.u_lookup.u_tag_6.u_macro.memory[set];
      7:       return dut.u_lookup.u_tag_7.u_macro.memory[set];
      8:       return dut.u_lookup.u_tag_8.u_macro.memory[set];
      9:       return dut.u_lookup.u_tag_9.u_macro.memory[set];
      10:      return dut.u_lookup.u_tag_10.u_macro.memory[set];
      11:      return dut.u_lookup.u_tag_11.u_macro.memory[set];
      default: return 'x;
    endcase
  endfunction

  function automatic void set_tag_word(int way, int set, logic [63:0] value);
    case (way)
      0:       dut.u_lookup.u_tag_0.u_macro.memory[set]  = value;
      1:       dut.u_lookup.u_tag_1.u_macro.memory[set]  = value;
      2:       dut.u_lookup.u_tag_2.u_macro.memory[set]  = value;
      3:       dut.u_lookup.u_tag_3.u_macro.memory[set]  = value;
      4:       dut.u_lookup.u_tag_4.u_macro.memory[set]  = value;
      5:       dut.u_lookup.u_tag_5.u_macro.memory[set]  = value;
      6:       dut.u_lookup.u_tag_6.u_macro.memory[set]  = value;
      7:       dut.u_lookup.u_tag_7.u_macro.memory[set]  = value;
      8:       dut.u_lookup.u_tag_8.u_macro.memory[set]  = value;
      9:       dut.u_lookup.u_tag_9.u_macro.memory[set]  = value;
      10:      dut.u_lookup.u_tag_10.u_macro.memory[set] = value;
      11:      dut.u_lookup.u_tag_11.u_macro.memory[set] = value;
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Tag errors at A2
  // --------------------------------------------------------------------------
  // A deferred error is one found while another source's replay is pending,
  // which neither rewrites nor counts. Read at the falling edge, where the
  // A2 register is settled.
  bit probe_errors = 0;
  int deferred_errors = 0;
  int error_rewrites = 0;

  always @(negedge clk) begin
    if (probe_errors && rst_n === 1'b1) begin
      if (dut.u_lookup.tag_error === 1'b1 && dut.u_lookup.error_rewrite !== 1'b1) begin
        deferred_errors++;
      end
      if (dut.u_lookup.error_rewrite === 1'b1) begin
        error_rewrites++;
      end
    end
  end
