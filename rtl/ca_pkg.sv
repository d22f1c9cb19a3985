// ============================================================================
// ca_pkg.sv  Shared constants and field positions of the slice
// ============================================================================

package ca_pkg;

  // ==========================================================================
  // Geometry
  // ==========================================================================
  localparam int WAYS       = 12;
  localparam int FILL_SLOTS = 3;

  // ==========================================================================
  // Tag states, as stored in the tag word
  // ==========================================================================
  localparam logic [2:0] STATE_I = 3'd0;
  localparam logic [2:0] STATE_S = 3'd1;
  localparam logic [2:0] STATE_E = 3'd2;
  localparam logic [2:0] STATE_F = 3'd3;
  localparam logic [2:0] STATE_M = 3'd4;

  // Tag word layout
  localparam int TAG_LSB         = 0;
  localparam int STATE_LSB       = 32;
  localparam int TAG_CHECK_LSB   = 35;
  localparam int LOWER_CHECK_LSB = 42;

  // ==========================================================================
  // Ring request and response
  // ==========================================================================
  localparam logic [3:0] RING_RD     = 4'h0;
  localparam logic [3:0] RING_RD_OWN = 4'h1;
  localparam logic [3:0] RING_WB     = 4'h2;
  localparam logic [3:0] RING_CFG_RD = 4'h8;
  localparam logic [3:0] RING_CFG_WR = 4'h9;

  localparam logic [3:0] RSP_RD_DATA = 4'd0;
  localparam logic [3:0] RSP_WB_DONE = 4'd1;

  // Response state field
  localparam logic [1:0] RSP_STATE_S = 2'd0;
  localparam logic [1:0] RSP_STATE_E = 2'd1;
  localparam logic [1:0] RSP_STATE_M = 2'd2;
  localparam logic [1:0] RSP_STATE_F = 2'd3;

  // ==========================================================================
  // Link opcodes
  // ==========================================================================
  localparam logic [3:0] SNP_DATA       = 4'd0;
  localparam logic [3:0] SNP_INV_OWN    = 4'd1;
  localparam logic [3:0] SNP_INV_ITOE   = 4'd2;

  localparam logic [3:0] HOM_WB_M_TO_I  = 4'd3;
  localparam logic [3:0] HOM_RSP_I      = 4'd4;
  localparam logic [3:0] HOM_RSP_S      = 4'd5;
  localparam logic [3:0] HOM_RSP_FWD_S  = 4'd6;
  localparam logic [3:0] HOM_RSP_FWD_I  = 4'd7;
  localparam logic [3:0] HOM_RSP_CNFLT  = 4'd8;
  localparam logic [3:0] HOM_RSP_I_WB   = 4'd9;
  localparam logic [3:0] HOM_ACK_CNFLT  = 4'd10;

  localparam logic [3:0] NDR_CMP              = 4'd0;
  localparam logic [3:0] NDR_CMP_FWD_CODE     = 4'd1;
  localparam logic [3:0] NDR_CMP_FWD_INV_OWN  = 4'd2;
  localparam logic [3:0] NDR_CMP_FWD_INV_ITOE = 4'd3;

  localparam logic [3:0] DRS_DATA_E   = 4'd0;
  localparam logic [3:0] DRS_DATA_F   = 4'd1;
  localparam logic [3:0] DRS_DATA_M   = 4'd2;
  localparam logic [3:0] DRS_DATA_S   = 4'd3;
  localparam logic [3:0] DRS_WB_IDATA = 4'd4;

  // Header flit fields
  localparam int HDR_OPCODE_LSB  = 0;
  localparam int HDR_RNID_LSB    = 4;
  localparam int HDR_DNID_LSB    = 6;
  localparam int HDR_RTID_LSB    = 8;
  localparam int HDR_LINE_LSB    = 22;
  localparam int HDR_FORCE_ACK   = 62;
  localparam int HDR_WITH_CMP    = 63;
  localparam int HDR_TARGETS_LSB = 64;
  localparam int HDR_FWD_NID_LSB = 68;
  localparam int HDR_FWD_TID_LSB = 70;

  // ==========================================================================
  // Lookup sources and the state of one pipeline stage
  // ==========================================================================
  typedef enum logic [1:0] {
    SOURCE_RING   = 2'd0,
    SOURCE_SNOOP  = 2'd1,
    SOURCE_FILL   = 2'd2,
    SOURCE_UPDATE = 2'd3
  } source_t;

  // Line address is physical address bits 45:6; the set is its low byte
  typedef logic [39:0] line_t;

  // Destination of a line leaving the data-out stage
  typedef enum logic [1:0] {
    TO_RING   = 2'd0,
    TO_LINK   = 2'd1,
    TO_BUFFER = 2'd2
  } destination_t;

  // Lookup in stages A0 to A2. The user flags mark what the lookup may
  // still need from the shared queues and from the data-out stage.
  typedef struct packed {
    logic        valid;
    source_t     source;
    logic        configuration;
    logic [3:0]  opcode;
    line_t       line;
    logic [7:0]  ring_id;
    logic [1:0]  rnid;
    logic [7:0]  rtid;
    logic [5:0]  entry;
    logic [1:0]  slot;
    logic [3:0]  fill_way;
    logic [2:0]  fill_state;
    logic [19:0] fill_check;
    logic        replay;
    logic        data_user;
    logic        beat_user;
    logic        response_user;
    logic        hom_user;
    logic        drs_user;
  } lookup_t;

  // Lookup in stages A3 to A7, after the decision
  typedef struct packed {
    logic         valid;
    logic         acts;
    source_t      source;
    line_t        line;
    logic [7:0]   ring_id;
    logic [1:0]   rnid;
    logic [7:0]   rtid;
    logic [5:0]   entry;
    logic [1:0]   slot;
    logic [11:0]  tag_write;
    logic         rewrite;
    logic [63:0]  tag_word;
    logic         repl_write;
    logic [23:0]  repl_data;
    logic [23:0]  repl_mask;
    logic         data_read;
    logic         from_fill;
    destination_t destination;
    logic [19:0]  data_check;
    logic         inject;
    logic         response;
    logic [3:0]   response_code;
    logic [1:0]   response_state;
    logic         hom_writeback;
    logic         hom_push;
    logic [3:0]   hom_opcode;
    logic         drs_forward;
    logic [3:0]   drs_opcode;
  } action_t;

  // Header of a message that the block sends
  function automatic logic [255:0] header(
    input logic [3:0] opcode,
    input logic [1:0] rnid,
    input logic [1:0] dnid,
    input logic [7:0] rtid,
    input line_t      line
  );
    logic [255:0] flit;
    flit = '0;
    flit[HDR_OPCODE_LSB +: 4] = opcode;
    flit[HDR_RNID_LSB   +: 2] = rnid;
    flit[HDR_DNID_LSB   +: 2] = dnid;
    flit[HDR_RTID_LSB   +: 8] = rtid;
    flit[HDR_LINE_LSB   +: 40] = line;
    return flit;
  endfunction

  // Response state field of a tag state
  function automatic logic [1:0] response_state(input logic [2:0] state);
    logic [1:0] field;
    case (state)
      STATE_E: field = RSP_STATE_E;
      STATE_M: field = RSP_STATE_M;
      STATE_F: field = RSP_STATE_F;
      default: field = RSP_STATE_S;
    endcase
    return field;
  endfunction

  // A lookup of a set may not start while an older lookup of it is in A1
  // or A2, or in A3 with a write, or its replacement word is rewritten
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic set_busy(
    input logic [7:0] set,
    input lookup_t    first,
    input lookup_t    second,
    input action_t    third
  );
    return (first.valid && first.line[7:0] == set)
         | (second.valid && second.line[7:0] == set)
         | (third.valid && third.acts && third.line[7:0] == set)
         | (third.valid && third.repl_write && third.line[7:1] == set[7:1]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
