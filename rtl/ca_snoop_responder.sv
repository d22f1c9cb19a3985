// ============================================================================
// ca_snoop_responder.sv  Snoop response and forwarded data flits
// ============================================================================

module ca_snoop_responder
  import ca_pkg::*;
(
  // Only the message fields of the stages are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  action_t      stage3,
  input  action_t      stage4,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   node_id,

  // Corrected halves of a forwarded line, from the data-out stage
  input  logic         data_push,
  input  logic [255:0] data_flit,

  // Messages of the tracker entries
  input  logic         tracker_drs_push,
  input  logic [255:0] tracker_drs_flit,

  output logic [1:0]   hom_push,
  output logic [255:0] hom_flit0,
  output logic [255:0] hom_flit1,
  output logic         drs_push,
  output logic [255:0] drs_flit
);

  // Response, WbMtoI of a modified line, or both at A3. WbMtoI goes first
  // on port 0 and its RspIWb takes port 1 from the tracker in that cycle.
  logic [255:0] writeback_flit;
  logic [255:0] response_flit;

  assign writeback_flit = header(HOM_WB_M_TO_I, node_id, 2'd0, 8'(stage3.entry), stage3.line);
  assign response_flit  = header(stage3.hom_opcode, stage3.rnid, 2'd0, stage3.rtid, stage3.line);

  always_comb begin
    hom_push  = '0;
    hom_flit0 = response_flit;
    hom_flit1 = response_flit;
    if (stage3.valid && stage3.hom_writeback) begin
      hom_push[0] = 1'b1;
      hom_push[1] = stage3.hom_push;
      hom_flit0   = writeback_flit;
    end else if (stage3.valid && stage3.hom_push) begin
      hom_push[0] = 1'b1;
    end
  end

  // Data header at A4, data flits at A5 and A6. The tracker never starts a
  // message that could meet these cycles.
  logic header_push;

  assign header_push = stage4.valid && stage4.drs_forward;

  always_comb begin
    drs_push = header_push | data_push | tracker_drs_push;
    if (header_push) begin
      drs_flit = header(stage4.drs_opcode, stage4.rnid, stage4.rnid, stage4.rtid, stage4.line);
    end else if (data_push) begin
      drs_flit = data_flit;
    end else begin
      drs_flit = tracker_drs_flit;
    end
  end

endmodule
