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

  // Corrected halves of a forwarded line, from the data-out stage
  input  logic         data_push,
  input  logic [255:0] data_flit,

  // Messages of the tracker entries
  input  logic         tracker_drs_push,
  input  logic [255:0] tracker_drs_flit,

  output logic         hom_push,
  output logic [255:0] hom_flit,
  output logic         drs_push,
  output logic [255:0] drs_flit
);

  // Response, or WbMtoI of a miss's modified victim, at A3
  assign hom_push = stage3.valid && stage3.hom_push;
  assign hom_flit = header(stage3.hom_opcode, stage3.rnid, 2'd0, stage3.rtid, stage3.line);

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
