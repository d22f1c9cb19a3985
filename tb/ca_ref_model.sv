// ============================================================================
// ca_ref_model.sv  Message-level reference model of the slice
// ============================================================================

package ca_ref_pkg;

  // ==========================================================================
  // Link classes, opcodes and line states
  // ==========================================================================
  localparam int CLS_SNP              = 0;
  localparam int CLS_HOM              = 1;
  localparam int CLS_NDR              = 2;
  localparam int CLS_DRS              = 3;

  localparam int SNP_DATA             = 0;
  localparam int SNP_INV_OWN          = 1;
  localparam int SNP_INV_ITOE         = 2;

  localparam int HOM_RD_DATA          = 0;
  localparam int HOM_RD_INV_OWN       = 1;
  localparam int HOM_INV_ITOE         = 2;
  localparam int HOM_WB_MTOI          = 3;
  localparam int HOM_RSP_I            = 4;
  localparam int HOM_RSP_S            = 5;
  localparam int HOM_RSP_FWD_S        = 6;
  localparam int HOM_RSP_FWD_I        = 7;
  localparam int HOM_RSP_CNFLT        = 8;
  localparam int HOM_RSP_IWB          = 9;
  localparam int HOM_ACK_CNFLT        = 10;

  localparam int NDR_CMP              = 0;
  localparam int NDR_CMP_FWD_CODE     = 1;
  localparam int NDR_CMP_FWD_INV_OWN  = 2;
  localparam int NDR_CMP_FWD_INV_ITOE = 3;

  localparam int DRS_DATA_E           = 0;
  localparam int DRS_DATA_F           = 1;
  localparam int DRS_DATA_M           = 2;
  localparam int DRS_DATA_S           = 3;
  localparam int DRS_WB_I_DATA        = 4;

  localparam int ST_I                 = 0;
  localparam int ST_S                 = 1;
  localparam int ST_E                 = 2;
  localparam int ST_F                 = 3;
  localparam int ST_M                 = 4;

  localparam int HOME                 = 4;

  // ==========================================================================
  // Ring-stop requests, responses and registers
  // ==========================================================================
  localparam int RING_RD              = 0;
  localparam int RING_RD_OWN          = 1;
  localparam int RING_WB              = 2;
  localparam int RING_CFG_RD          = 8;
  localparam int RING_CFG_WR          = 9;

  localparam int RSP_RD_DATA          = 0;
  localparam int RSP_WB_DONE          = 1;
  localparam int RSP_CFG_RD_DATA      = 2;
  localparam int RSP_CFG_WR_DONE      = 3;
  localparam int RSP_BAD_REQ          = 4;

  localparam int REG_ID               = 8'h00;
  localparam int REG_NODE             = 8'h01;
  localparam int REG_STATUS           = 8'h02;
  localparam int REG_TAG_CE_COUNT     = 8'h03;
  localparam int REG_TAG_UE_COUNT     = 8'h04;
  localparam int REG_DATA_CE_COUNT    = 8'h05;
  localparam int REG_DATA_UE_COUNT    = 8'h06;
  localparam int REG_INJECT_CTRL      = 8'h07;
  localparam int REG_INJECT_SET       = 8'h08;

  // Receive buffer depths of the block, per class
  localparam int RX_DEPTH [4]         = '{4, 0, 4, 6};

  // A snoop that meets an entry within this many cycles of its release may
  // still see it, because the release is internal to the block.
  localparam int RELEASE_SLACK        = 12;

  // ==========================================================================
  // Run state shared by every model
  // ==========================================================================
  longint ca_now;
  bit     ca_verbose;
  int     ca_errors;
  int     ca_error_limit = 40;

  function automatic void ca_error(string text);
    ca_errors++;
    if (ca_errors <= ca_error_limit) begin
      $display("ERROR %0d: %s", ca_now, text);
    end
  endfunction

  function automatic void ca_note(string text);
    $display("NOTE %0d: %s", ca_now, text);
  endfunction

  function automatic void ca_trace(string text);
    if (ca_verbose) begin
      $display("TRACE %0d: %s", ca_now, text);
    end
  endfunction

  function automatic string state_name(int state);
    case (state)
      ST_I:    return "I";
      ST_S:    return "S";
      ST_E:    return "E";
      ST_F:    return "F";
      ST_M:    return "M";
      default: return "?";
    endcase
  endfunction

  function automatic string hom_name(int opcode);
    case (opcode)
      HOM_RD_DATA:    return "RdData";
      HOM_RD_INV_OWN: return "RdInvOwn";
      HOM_INV_ITOE:   return "InvItoE";
      HOM_WB_MTOI:    return "WbMtoI";
      HOM_RSP_I:      return "RspI";
      HOM_RSP_S:      return "RspS";
      HOM_RSP_FWD_S:  return "RspFwdS";
      HOM_RSP_FWD_I:  return "RspFwdI";
      HOM_RSP_CNFLT:  return "RspCnflt";
      HOM_RSP_IWB:    return "RspIWb";
      HOM_ACK_CNFLT:  return "AckCnflt";
      default:        return $sformatf("HOM%0d", opcode);
    endcase
  endfunction

  // Ring state field: 0 S, 1 E, 2 M, 3 F
  function automatic int ring_state_code(int state);
    case (state)
      ST_S:    return 0;
      ST_E:    return 1;
      ST_M:    return 2;
      ST_F:    return 3;
      default: return -1;
    endcase
  endfunction

  function automatic int state_of_ring_code(int code);
    case (code)
      0:       return ST_S;
      1:       return ST_E;
      2:       return ST_M;
      default: return ST_F;
    endcase
  endfunction

  function automatic int state_of_data(int opcode);
    case (opcode)
      DRS_DATA_E: return ST_E;
      DRS_DATA_F: return ST_F;
      DRS_DATA_M: return ST_M;
      default:    return ST_S;
    endcase
  endfunction

  function automatic bit is_owner(int state);
    return state == ST_E || state == ST_F || state == ST_M;
  endfunction

  // ==========================================================================
  // Snoop table and forwarding kinds
  // ==========================================================================
  // Answer of a holder in 'state' to a snoop of 'kind': response, forwarded
  // data opcode (-1 for none) and the state after.
  function automatic void snoop_table(input int kind, input int state,
                                      output int response, output int data_opcode,
                                      output int state_after);
    data_opcode = -1;
    state_after = ST_I;
    response    = HOM_RSP_I;
    if (kind == SNP_DATA) begin
      case (state)
        ST_M: begin response = HOM_RSP_FWD_I; data_opcode = DRS_DATA_M; end
        ST_F: begin response = HOM_RSP_FWD_S; data_opcode = DRS_DATA_F; state_after = ST_S; end
        ST_E, ST_S: begin response = HOM_RSP_S; state_after = ST_S; end
        default: ;
      endcase
    end else if (kind == SNP_INV_OWN) begin
      case (state)
        ST_M:    begin response = HOM_RSP_FWD_I; data_opcode = DRS_DATA_M; end
        ST_F:    begin response = HOM_RSP_FWD_I; data_opcode = DRS_DATA_E; end
        default: ;
      endcase
    end
  endfunction

  function automatic int snoop_of_request(int hom_opcode);
    case (hom_opcode)
      HOM_RD_DATA:    return SNP_DATA;
      HOM_RD_INV_OWN: return SNP_INV_OWN;
      default:        return SNP_INV_ITOE;
    endcase
  endfunction

  function automatic int forward_of_request(int hom_opcode);
    case (hom_opcode)
      HOM_RD_DATA:    return NDR_CMP_FWD_CODE;
      HOM_RD_INV_OWN: return NDR_CMP_FWD_INV_OWN;
      default:        return NDR_CMP_FWD_INV_ITOE;
    endcase
  endfunction

  function automatic int snoop_of_forward(int ndr_opcode);
    case (ndr_opcode)
      NDR_CMP_FWD_CODE:    return SNP_DATA;
      NDR_CMP_FWD_INV_OWN: return SNP_INV_OWN;
      default:             return SNP_INV_ITOE;
    endcase
  endfunction

  function automatic longint message_key(int nid, int tid, logic [39:0] line);
    return (longint'(nid) << 56) | (longint'(tid & 8'hff) << 48) | longint'(line);
  endfunction

  // ==========================================================================
  // Link message
  // ==========================================================================
  class ca_msg;
    int           cls;
    int           opcode;
    int           rnid;
    int           dnid;
    int           rtid;
    logic [45:0]  address;
    bit           force_ack;
    bit           with_cmp;
    logic [3:0]   targets;
    int           fwd_nid;
    int           fwd_tid;
    logic [511:0] data;
    int           src;
    int           dst;
    longint       t_first;
    longint       t_last;

    function new();
      cls       = 0;
      opcode    = 0;
      rnid      = 0;
      dnid      = 0;
      rtid      = 0;
      address   = '0;
      force_ack = 0;
      with_cmp  = 0;
      targets   = '0;
      fwd_nid   = 0;
      fwd_tid   = 0;
      data      = '0;
      src       = 0;
      dst       = 0;
      t_first   = 0;
      t_last    = 0;
    endfunction

    function logic [39:0] line();
      return address[45:6];
    endfunction

    function logic [255:0] header();
      logic [255:0] flit;
      flit        = '0;
      flit[3:0]   = opcode[3:0];
      flit[5:4]   = rnid[1:0];
      flit[7:6]   = dnid[1:0];
      flit[15:8]  = rtid[7:0];
      flit[61:16] = {address[45:6], 6'b0};
      flit[62]    = force_ack;
      flit[63]    = with_cmp;
      flit[67:64] = targets;
      flit[69:68] = fwd_nid[1:0];
      flit[77:70] = fwd_tid[7:0];
      return flit;
    endfunction

    function void unpack(int flit_class, logic [255:0] flit);
      cls       = flit_class;
      opcode    = int'(flit[3:0]);
      rnid      = int'(flit[5:4]);
      dnid      = int'(flit[7:6]);
      rtid      = int'(flit[15:8]);
      address   = flit[61:16];
      force_ack = flit[62];
      with_cmp  = flit[63];
      targets   = flit[67:64];
      fwd_nid   = int'(flit[69:68]);
      fwd_tid   = int'(flit[77:70]);
    endfunction

    function ca_msg copy();
      ca_msg other;
      other           = new();
      other.cls       = cls;
      other.opcode    = opcode;
      other.rnid      = rnid;
      other.dnid      = dnid;
      other.rtid      = rtid;
      other.address   = address;
      other.force_ack = force_ack;
      other.with_cmp  = with_cmp;
      other.targets   = targets;
      other.fwd_nid   = fwd_nid;
      other.fwd_tid   = fwd_tid;
      other.data      = data;
      other.src       = src;
      other.dst       = dst;
      return other;
    endfunction

    function string text();
      string names [4];
      names = '{"SNP", "HOM", "NDR", "DRS"};
      if (cls == CLS_HOM) begin
        return $sformatf("%s rnid %0d rtid %0d line %h", hom_name(opcode), rnid, rtid, line());
      end
      return $sformatf("%s.%0d rnid %0d rtid %0d dnid %0d line %h fa %0d wc %0d fwd %0d/%0d",
                       names[cls], opcode, rnid, rtid, dnid, line(), force_ack, with_cmp,
                       fwd_nid, fwd_tid);
    endfunction
  endclass

  // ==========================================================================
  // Golden memory image
  // ==========================================================================
  class ca_version;
    logic [511:0] value;
    longint       stamp;
  endclass

  class ca_pending_write;
    int           id;
    logic [511:0] value;
    longint       t_req;
  endclass

  class ca_line_image;
    ca_version       versions [$];
    ca_pending_write pending  [$];
    int              peer_state [4];
    longint          peer_since [4];
  endclass

  // Every write of the system is a version of its line, ordered by the cycle
  // at which it became the latest value. A ring write has no visible cycle:
  // it stays pending until its value is seen or its response returns.
  class ca_golden;
    ca_line_image lines [logic [39:0]];

    function logic [511:0] initial_value(logic [39:0] line);
      logic [511:0] value;
      logic [63:0]  mix;
      for (int word = 0; word < 8; word++) begin
        mix = {24'h0, line} * 64'h9e3779b97f4a7c15 + 64'(word) * 64'hc2b2ae3d27d4eb4f;
        mix = mix ^ (mix >> 29);
        mix = mix * 64'hbf58476d1ce4e5b9;
        mix = mix ^ (mix >> 32);
        value[word*64 +: 64] = mix;
      end
      return value;
    endfunction

    function ca_line_image image(logic [39:0] line);
      ca_line_image record;
      ca_version    first;
      if (!lines.exists(line)) begin
        record         = new();
        first          = new();
        first.value    = initial_value(line);
        first.stamp    = 0;
        record.versions.push_back(first);
        for (int socket = 0; socket < 4; socket++) begin
          record.peer_state[socket] = ST_I;
          record.peer_since[socket] = 0;
        end
        lines[line] = record;
      end
      return lines[line];
    endfunction

    function logic [511:0] current(logic [39:0] line);
      ca_line_image record;
      record = image(line);
      return record.versions[record.versions.size() - 1].value;
    endfunction

    function void insert(logic [39:0] line, logic [511:0] value, longint stamp);
      ca_line_image record;
      ca_version    entry;
      int           position;
      record      = image(line);
      entry       = new();
      entry.value = value;
      entry.stamp = stamp;
      ca_trace($sformatf("line %h takes value %h.. at %0d", line, value[511:448], stamp));
      position    = record.versions.size();
      while (position > 1 && record.versions[position - 1].stamp > stamp) begin
        position--;
      end
      record.versions.insert(position, entry);
    endfunction

    function void write(logic [39:0] line, logic [511:0] value);
      insert(line, value, ca_now);
    endfunction

    function void add_pending(logic [39:0] line, int id, logic [511:0] value);
      ca_line_image    record;
      ca_pending_write write_record;
      record             = image(line);
      write_record       = new();
      write_record.id    = id;
      write_record.value = value;
      write_record.t_req = ca_now;
      record.pending.push_back(write_record);
    endfunction

    function bit commit_pending(logic [39:0] line, int id, longint stamp);
      ca_line_image record;
      record = image(line);
      foreach (record.pending[index]) begin
        if (record.pending[index].id == id) begin
          insert(line, record.pending[index].value, stamp);
          record.pending.delete(index);
          return 1;
        end
      end
      return 0;
    endfunction

    function bit commit_value(logic [39:0] line, logic [511:0] value, longint stamp);
      ca_line_image record;
      record = image(line);
      foreach (record.pending[index]) begin
        if (record.pending[index].value == value) begin
          insert(line, value, stamp);
          record.pending.delete(index);
          return 1;
        end
      end
      return 0;
    endfunction

    function void drop_pending(logic [39:0] line, int id);
      ca_line_image record;
      record = image(line);
      foreach (record.pending[index]) begin
        if (record.pending[index].id == id) begin
          record.pending.delete(index);
          return;
        end
      end
    endfunction

    function void clear_pending(logic [39:0] line);
      ca_line_image record;
      record = image(line);
      record.pending.delete();
    endfunction

    function bit has_pending(logic [39:0] line);
      ca_line_image record;
      record = image(line);
      return record.pending.size() != 0;
    endfunction

    // The value was the latest at some cycle of [t_from, t_to]
    function bit held_between(logic [39:0] line, logic [511:0] value,
                              longint t_from, longint t_to);
      ca_line_image record;
      int           count;
      record = image(line);
      count  = record.versions.size();
      for (int index = 0; index < count; index++) begin
        if (record.versions[index].value == value && record.versions[index].stamp <= t_to) begin
          if (index == count - 1 || record.versions[index + 1].stamp >= t_from) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit check_data(logic [39:0] line, logic [511:0] value,
                            longint t_from, longint t_to, string what);
      ca_version history [$];
      if (held_between(line, value, t_from, t_to)) begin
        return 1;
      end
      if (commit_value(line, value, t_to)) begin
        return 1;
      end
      ca_error($sformatf("%s: stale or wrong data for line %h: got %h.., latest %h..",
                         what, line, value[511:448], current(line) >> 448));
      if (ca_verbose) begin
        history = lines[line].versions;
        foreach (history[index]) begin
          $display("NOTE   version %0d of line %h: %h.. from %0d", index, line,
                   history[index].value[511:448], history[index].stamp);
        end
      end
      return 0;
    endfunction

    // ----------------------------------------------------------------------
    // Peer copies: at most one owner (E, F or M) among the peers
    // ----------------------------------------------------------------------
    function void set_peer(logic [39:0] line, int socket, int state);
      ca_line_image record;
      record = image(line);
      if (is_owner(state) && !is_owner(record.peer_state[socket])) begin
        record.peer_since[socket] = ca_now;
      end
      record.peer_state[socket] = state;
      if (is_owner(state)) begin
        for (int other = 0; other < 4; other++) begin
          if (other != socket && is_owner(record.peer_state[other])) begin
            ca_error($sformatf("line %h has two owners: socket %0d in %s and socket %0d in %s",
                               line, socket, state_name(state), other,
                               state_name(record.peer_state[other])));
          end
        end
      end
      if (state == ST_E || state == ST_M) begin
        for (int other = 0; other < 4; other++) begin
          if (other != socket && record.peer_state[other] != ST_I) begin
            ca_error($sformatf("line %h is %s at socket %0d while socket %0d holds %s",
                               line, state_name(state), socket, other,
                               state_name(record.peer_state[other])));
          end
        end
      end
    endfunction

    function int peer_state(logic [39:0] line, int socket);
      ca_line_image record;
      record = image(line);
      return record.peer_state[socket];
    endfunction

    // A peer state that conflicts with 'state' at the slice and was held
    // through the whole window [t_from, now]: -1 if there is none.
    function int peer_blocking(logic [39:0] line, int state, longint t_from);
      ca_line_image record;
      record = image(line);
      for (int socket = 0; socket < 4; socket++) begin
        if (record.peer_since[socket] < t_from) begin
          if (is_owner(state) && is_owner(record.peer_state[socket])) begin
            return socket;
          end
          if (state == ST_S && (record.peer_state[socket] == ST_E ||
                                record.peer_state[socket] == ST_M)) begin
            return socket;
          end
        end
      end
      return -1;
    endfunction

    // After a reset of the slice its modified lines and unfinished writes are
    // lost, and the latest value is the one that the system still holds.
    function void slice_lost(logic [39:0] line, logic [511:0] survivor);
      ca_line_image record;
      record = image(line);
      record.pending.delete();
      if (current(line) != survivor) begin
        insert(line, survivor, ca_now);
      end
    endfunction
  endclass

  // ==========================================================================
  // Replacement state of one set
  // ==========================================================================
  // SRRIP with a 2-bit value per way. It predicts victims exactly only where
  // the bench knows the order of the set's lookups, that is, where requests
  // to the set are issued one at a time or while the earlier misses wait for
  // the home.
  class ca_replacement;
    int          value  [12];
    int          state  [12];
    bit          locked [12];
    logic [31:0] tag    [12];

    function new();
      for (int way = 0; way < 12; way++) begin
        value[way]  = 0;
        state[way]  = ST_I;
        locked[way] = 0;
        tag[way]    = '0;
      end
    endfunction

    function int find(logic [31:0] wanted);
      for (int way = 0; way < 12; way++) begin
        if (state[way] != ST_I && tag[way] == wanted) begin
          return way;
        end
      end
      return -1;
    endfunction

    // First invalid unlocked way, else the first unlocked way of the largest
    // value, whose choice ages every way by 3 - value
    function int choose();
      int top;
      int victim;
      for (int way = 0; way < 12; way++) begin
        if (state[way] == ST_I && !locked[way]) begin
          return way;
        end
      end
      top    = -1;
      victim = -1;
      for (int way = 0; way < 12; way++) begin
        if (!locked[way] && value[way] > top) begin
          top    = value[way];
          victim = way;
        end
      end
      if (victim >= 0) begin
        for (int way = 0; way < 12; way++) begin
          value[way] = value[way] + 3 - top > 3 ? 3 : value[way] + 3 - top;
        end
      end
      return victim;
    endfunction

    function void install(int way, logic [31:0] new_tag, int new_state);
      state[way]  = new_state;
      locked[way] = 0;
      tag[way]    = new_tag;
      value[way]  = 2;
    endfunction

    function string text();
      string values;
      values = "";
      for (int way = 11; way >= 0; way--) begin
        values = {values, state[way] == ST_I ? "-" : $sformatf("%0d", value[way])};
      end
      return values;
    endfunction
  endclass

  // ==========================================================================
  // Slice transactions as seen at the ports
  // ==========================================================================
  class ca_entry;
    int           rtid;
    logic [39:0]  line;
    bit           writeback;
    int           snoop_kind;
    int           request;
    longint       t_alloc;
    longint       t_request;
    bit           request_sent;
    bit           data_in;
    bit           cmp_in;
    int           fill_state;
    logic [511:0] fill_data;
    longint       t_done;
    bit           done;
    bit           force_ack;
    bit           conflict;
    bit           ack_sent;
    bit           ack_open;
    bit           reack;
    bit           conflict_after_ack;
    bit           forwarded;
    bit           answered;
    bit           ended;
    longint       t_end;
    bit           wb_data_sent;
    int           ring_id;
    bit           bound;
    int           answer_state;
    longint       named_key;
    longint       late_keys [$];
    ca_entry      resumes;

    function new();
      rtid         = 0;
      line         = '0;
      writeback    = 0;
      snoop_kind   = 0;
      request      = 0;
      t_alloc      = 0;
      t_request    = 0;
      request_sent = 0;
      data_in      = 0;
      cmp_in       = 0;
      fill_state   = ST_I;
      fill_data    = '0;
      t_done       = 0;
      done         = 0;
      force_ack    = 0;
      conflict     = 0;
      ack_sent     = 0;
      ack_open     = 0;
      reack        = 0;
      conflict_after_ack = 0;
      forwarded    = 0;
      answered     = 0;
      ended        = 0;
      t_end        = 0;
      wb_data_sent = 0;
      ring_id      = -1;
      bound        = 0;
      answer_state = -1;
      named_key    = 0;
      resumes      = null;
    endfunction
  endclass

  class ca_ring_op;
    int           id;
    int           opcode;
    logic [45:0]  address;
    logic [15:0]  cfg_data;
    logic [511:0] wdata;
    longint       t_req;
    longint       t_lost;
    bit           lost;
    int           acc_may;
    ca_entry      entry;
    bit           bound;

    function logic [39:0] line();
      return address[45:6];
    endfunction
  endclass

  class ca_snoop_record;
    ca_msg   snoop;
    longint  t_in;
    bit      from_forward;
    ca_entry entry;
  endclass

  class ca_forward_record;
    longint key;
    int     response;
    int     allowed_data [$];
    bit     data_seen;
    int     data_opcode;
    longint t_seen;
  endclass

  class ca_fill_record;
    int     state;
    longint stamp;
  endclass

  class ca_register;
    int     value;
    int     previous;
    longint t_request;
    longint t_done;
    bit     known;
  endclass

  // ==========================================================================
  // Slice model
  // ==========================================================================
  // The slice's state of a line is kept as the set of states that it can be
  // in, because clean victims leave silently and the order of events inside
  // the block is not visible. Every message and response is checked against
  // that set, and the rules of the interface datasheet narrow it again.
  class ca_slice_ref;
    ca_golden         golden;
    int               node;
    int               entries;
    int               may       [logic [39:0]];
    ca_fill_record    fills     [logic [39:0]][$];
    ca_entry          tracker    [int];
    ca_entry          history   [$];
    ca_ring_op        ring_ops  [int];
    ca_snoop_record   snoops    [longint][$];
    ca_forward_record forwards  [longint];
    int               pending_conflict [logic [39:0]];
    ca_register       registers [int];
    longint           snoop_time       [longint];
    int               last_response    [longint];
    int               response_latency [longint];
    int               data_latency     [longint];
    logic [39:0]      last_writeback_line;
    logic [39:0]      writeback_lines  [$];
    int               forward_answers;
    int               round_trips;
    longint           round_trip_sum;
    longint           lead_sum;
    bit               poison_allowed;
    int               poison_seen;
    int               hits;
    int               misses;
    int               writebacks;
    int               conflicts;
    int               acks;

    function new(ca_golden image);
      golden         = image;
      node           = 0;
      entries        = 32;
      poison_allowed = 0;
      poison_seen    = 0;
      hits           = 0;
      misses         = 0;
      writebacks     = 0;
      conflicts      = 0;
      acks           = 0;
      forward_answers = 0;
      round_trips     = 0;
      round_trip_sum  = 0;
      lead_sum        = 0;
      reset_registers();
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the block
    // ------------------------------------------------------------------------
    function void reset_registers();
      for (int index = 0; index < 9; index++) begin
        registers[index]           = new();
        registers[index].value     = 0;
        registers[index].previous  = 0;
        registers[index].t_request = 0;
        registers[index].t_done    = 0;
        registers[index].known     = 1;
      end
      registers[REG_ID].known     = 0;
      registers[REG_STATUS].known = 0;
    endfunction

    function void reset();
      may.delete();
      fills.delete();
      tracker.delete();
      ring_ops.delete();
      snoops.delete();
      forwards.delete();
      pending_conflict.delete();
      node = 0;
      reset_registers();
    endfunction

    function int may_of(logic [39:0] line);
      if (!may.exists(line)) begin
        may[line] = 1 << ST_I;
      end
      return may[line];
    endfunction

    function void set_may(logic [39:0] line, int states);
      if ((states & (1 << ST_E)) != 0) begin
        foreach (ring_ops[id]) begin
          if (ring_ops[id].line() == line &&
              (ring_ops[id].opcode == RING_RD_OWN || ring_ops[id].opcode == RING_WB)) begin
            states |= 1 << ST_M;
          end
        end
      end
      if ((states & (1 << ST_M)) == 0) begin
        states |= 1 << ST_I;
      end
      may[line] = states;
      foreach (ring_ops[id]) begin
        if (ring_ops[id].line() == line) begin
          ring_ops[id].acc_may |= states;
        end
      end
    endfunction

    function void add_may(logic [39:0] line, int states);
      set_may(line, may_of(line) | states);
    endfunction

    function int fills_since(logic [39:0] line, longint stamp);
      int            states;
      ca_fill_record recent [$];
      states = 0;
      if (fills.exists(line)) begin
        recent = fills[line];
        foreach (recent[index]) begin
          if (recent[index].stamp >= stamp) begin
            states |= 1 << recent[index].state;
          end
        end
      end
      return states;
    endfunction

    function void record_fill(logic [39:0] line, int state);
      ca_fill_record record;
      record       = new();
      record.state = state;
      record.stamp = ca_now;
      fills[line].push_back(record);
      while (fills[line].size() > 4) begin
        void'(fills[line].pop_front());
      end
      add_may(line, 1 << state);
    endfunction

    // Slice loses ownership of a line: writes to it by the ring are ordered
    // before this cycle unless they miss later.
    function void ownership_lost(logic [39:0] line);
      foreach (ring_ops[id]) begin
        if (ring_ops[id].line() == line && !ring_ops[id].lost) begin
          ring_ops[id].lost   = 1;
          ring_ops[id].t_lost = ca_now;
        end
      end
    endfunction

    function ca_entry open_miss(logic [39:0] line);
      foreach (tracker[rtid]) begin
        if (!tracker[rtid].writeback && tracker[rtid].line == line && !tracker[rtid].ended) begin
          return tracker[rtid];
        end
      end
      return null;
    endfunction

    // A miss entry released without a conflict, so recently that a snoop
    // could still meet it. It is opened again and must send AckCnflt.
    function ca_entry recently_released(logic [39:0] line, longint t_in);
      ca_entry entry;
      entry = null;
      foreach (history[index]) begin
        if (!history[index].writeback && history[index].line == line && history[index].ended &&
            history[index].done && history[index].t_end + RELEASE_SLACK >= t_in) begin
          entry = history[index];
        end
      end
      if (entry != null) begin
        if (tracker.exists(entry.rtid) && tracker[entry.rtid] != entry &&
            !tracker[entry.rtid].ended) begin
          return null;
        end

        // An entry that forwarded by Cmp_Fwd has answered the conflict
        if (entry.forwarded) begin
          return entry;
        end
        entry.ended = 0;
        entry.reack = entry.ack_sent;
        tracker[entry.rtid] = entry;
      end
      return entry;
    endfunction

    // States that snoops taken by the block, whose answers are still inside
    // it, can have left behind
    function int snooped_states(logic [39:0] line, int states);
      ca_snoop_record waiting [$];
      int             after;
      int             response;
      int             data_opcode;
      int             state_after;
      after = 0;
      foreach (snoops[key]) begin
        waiting = snoops[key];
        foreach (waiting[index]) begin
          if (waiting[index].snoop.line() == line) begin
            for (int state = ST_I; state <= ST_M; state++) begin
              if ((states & (1 << state)) != 0) begin
                snoop_table(waiting[index].snoop.opcode, state, response, data_opcode,
                            state_after);
                after |= 1 << state_after;
              end
            end
          end
        end
      end
      return after;
    endfunction

    // A snoop to the line, taken by the block no later than t_latest and
    // not answered yet
    function bit snoop_pending(logic [39:0] line, longint t_latest);
      ca_snoop_record waiting [$];
      foreach (snoops[key]) begin
        waiting = snoops[key];
        foreach (waiting[index]) begin
          if (waiting[index].snoop.line() == line && waiting[index].t_in <= t_latest &&
              !waiting[index].from_forward) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit ack_out(logic [39:0] line);
      ca_entry entry;
      entry = open_miss(line);
      if (entry == null) begin
        return 0;
      end
      return entry.ack_sent;
    endfunction

    function bit request_out(logic [39:0] line);
      ca_entry entry;
      entry = open_miss(line);
      if (entry == null) begin
        return 0;
      end
      return entry.request_sent;
    endfunction

    // ------------------------------------------------------------------------
    // Ring stop
    // ------------------------------------------------------------------------
    function void ring_request(ca_ring_op op);
      op.t_req   = ca_now;
      op.acc_may = may_of(op.line());
      op.lost    = 0;
      op.bound   = 0;
      op.entry   = null;
      if (ring_ops.exists(op.id)) begin
        ca_error($sformatf("bench reused ring id %0d", op.id));
      end
      ring_ops[op.id] = op;
      if (op.opcode == RING_RD_OWN || op.opcode == RING_WB) begin
        if ((may_of(op.line()) & (1 << ST_E)) != 0) begin
          add_may(op.line(), 1 << ST_M);
        end
      end
      if (op.opcode == RING_WB) begin
        golden.add_pending(op.line(), op.id, op.wdata);
      end
      if (op.opcode == RING_CFG_WR && registers.exists(int'(op.address[7:0]))) begin
        registers[int'(op.address[7:0])].t_request = ca_now;
      end
    endfunction

    function bit register_matches(int index, int value, longint t_req);
      ca_register reg_model;
      if (!registers.exists(index)) begin
        return value == 0;
      end
      reg_model = registers[index];
      if (!reg_model.known) begin
        return 1;
      end
      if (value == reg_model.value && reg_model.t_request <= ca_now) begin
        return 1;
      end
      return value == reg_model.previous && t_req <= reg_model.t_done;
    endfunction

    function void register_written(int index, int value);
      int stored;
      if (!registers.exists(index)) begin
        return;
      end
      case (index)
        REG_NODE:          stored = value & 16'h0003;
        REG_INJECT_CTRL:   stored = value & 16'h3f7f;
        REG_INJECT_SET:    stored = value & 16'h00ff;
        REG_TAG_CE_COUNT,
        REG_TAG_UE_COUNT,
        REG_DATA_CE_COUNT,
        REG_DATA_UE_COUNT: stored = 0;
        default:           return;
      endcase
      registers[index].previous = registers[index].value;
      registers[index].value    = stored;
      registers[index].t_done   = ca_now;
      if (index >= REG_TAG_CE_COUNT && index <= REG_DATA_UE_COUNT) begin
        registers[index].known = (registers[REG_INJECT_CTRL].value & 3) == 0;
      end
      if (index == REG_INJECT_CTRL && (stored & 3) != 0) begin
        for (int counter = REG_TAG_CE_COUNT; counter <= REG_DATA_UE_COUNT; counter++) begin
          registers[counter].known = 0;
        end
      end
      if (index == REG_NODE) begin
        node = stored;
      end
    endfunction

    // Response and, for a read, its line. Returns 0 when the id is unknown.
    function bit ring_response(int code, int id, int state_code, bit poison,
                               int cfg_value, logic [511:0] line_data,
                               logic [31:0] raw);
      ca_ring_op op;
      int        expected_code;
      int        state;
      int        index;
      if (!ring_ops.exists(id)) begin
        ca_error($sformatf("response code %0d for id %0d with no request outstanding", code, id));
        return 0;
      end
      op = ring_ops[id];
      ring_ops.delete(id);
      case (op.opcode)
        RING_RD, RING_RD_OWN: expected_code = RSP_RD_DATA;
        RING_WB:              expected_code = RSP_WB_DONE;
        RING_CFG_RD:          expected_code = RSP_CFG_RD_DATA;
        RING_CFG_WR:          expected_code = RSP_CFG_WR_DONE;
        default:              expected_code = RSP_BAD_REQ;
      endcase
      if (code != expected_code) begin
        ca_error($sformatf("id %0d opcode %0d answered with code %0d, expected %0d",
                           id, op.opcode, code, expected_code));
        return 1;
      end
      if (raw[16] != 0) begin
        ca_error($sformatf("id %0d: reserved response bit set", id));
      end
      if (code != RSP_CFG_RD_DATA && cfg_value != 0) begin
        ca_error($sformatf("id %0d: cfg_data %h in a response of code %0d", id, cfg_value, code));
      end
      if (code != RSP_RD_DATA && (poison || state_code != 0)) begin
        ca_error($sformatf("id %0d: state or poison set in a response of code %0d", id, code));
      end

      // Reads
      if (code == RSP_RD_DATA) begin
        state = state_of_ring_code(state_code);
        if (op.bound) begin
          if (!op.entry.done) begin
            ca_error($sformatf("id %0d answered before its data and completion arrived", id));
          end
          if (state != op.entry.fill_state) begin
            ca_error($sformatf("id %0d miss line %h: state %s, fill installed %s",
                               id, op.line(), state_name(state), state_name(op.entry.fill_state)));
          end
        end else begin
          hits++;
          if (op.opcode == RING_RD_OWN && state != ST_M) begin
            ca_error($sformatf("id %0d RD_OWN hit on line %h left state %s", id, op.line(),
                               state_name(state)));
          end
          if (((op.acc_may | snooped_states(op.line(), op.acc_may)) & (1 << state)) == 0) begin
            ca_error($sformatf("id %0d RD hit on line %h in %s, slice can hold only %b (MSFEI)",
                               id, op.line(), state_name(state), op.acc_may));
          end
        end
        if (golden.peer_blocking(op.line(), state, op.t_req) >= 0) begin
          ca_error($sformatf("id %0d: slice reports line %h in %s while socket %0d held %s throughout",
                             id, op.line(), state_name(state),
                             golden.peer_blocking(op.line(), state, op.t_req),
                             state_name(golden.peer_state(op.line(),
                                        golden.peer_blocking(op.line(), state, op.t_req)))));
        end
        if (poison) begin
          poison_seen++;
          if (!poison_allowed) begin
            ca_error($sformatf("id %0d line %h returned with poison", id, op.line()));
          end
        end else begin
          void'(golden.check_data(op.line(), line_data, op.t_req, ca_now,
                                  $sformatf("ring read id %0d", id)));
        end
      end

      // Writes
      if (code == RSP_WB_DONE) begin
        if (op.bound) begin
          if (!op.entry.done) begin
            ca_error($sformatf("WB id %0d done before its completion arrived", id));
          end
          void'(golden.commit_pending(op.line(), id, op.entry.t_done));
        end else begin
          hits++;

          // A hit before the slice lost the line, unless the slice owned it
          // again later, when the write can have come after that fill
          if (op.lost && (fills_since(op.line(), op.t_lost + 1) & ((1 << ST_E) | (1 << ST_M))) == 0) begin
            void'(golden.commit_pending(op.line(), id, op.t_lost));
          end else begin
            void'(golden.commit_pending(op.line(), id, ca_now));
          end
        end
      end

      // Configuration
      if (code == RSP_CFG_RD_DATA) begin
        index = int'(op.address[7:0]);
        if (index == REG_ID) begin
          if (cfg_value[15:8] != 8'hca || cfg_value[7:0] < 8 || cfg_value[7:0] > 40) begin
            ca_error($sformatf("ID reads %h", cfg_value));
          end
        end else if (index == REG_STATUS) begin
          if (cfg_value[0] != 1 || cfg_value[15:2] != 0) begin
            ca_error($sformatf("STATUS reads %h", cfg_value));
          end
        end else if (!register_matches(index, cfg_value, op.t_req)) begin
          ca_error($sformatf("register %h reads %h, expected %h", index, cfg_value,
                             registers[index].value));
        end
      end
      if (code == RSP_CFG_WR_DONE) begin
        register_written(int'(op.address[7:0]), int'(op.cfg_data));
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Messages sent by the block
    // ------------------------------------------------------------------------
    // Entry number entries is kept for the writeback of a SnpInvItoE that
    // finds the line in M, so only such a WbMtoI may carry it.
    function void check_rtid(ca_msg message, bit snoop_writeback = 0);
      if (message.rnid != node) begin
        ca_error($sformatf("slice message with rnid %0d, NODE is %0d: %s", message.rnid, node,
                           message.text()));
      end
      if (message.rtid > entries || (message.rtid == entries && !snoop_writeback)) begin
        ca_error($sformatf("slice message with rtid %0d beyond %0d entries: %s", message.rtid,
                           entries, message.text()));
      end
      if (tracker.exists(message.rtid) && !tracker[message.rtid].ended &&
          !(message.opcode == HOM_WB_MTOI && tracker[message.rtid].forwarded &&
            !tracker[message.rtid].writeback)) begin
        ca_error($sformatf("rtid %0d reused while its entry is open: %s", message.rtid,
                           message.text()));
      end
    endfunction

    function void sent_snoop(ca_msg message);
      ca_entry entry;
      int      wanted;
      longint  oldest;
      int      chosen;
      logic [3:0] expected_targets;
      check_rtid(message);
      expected_targets = 4'hf & ~(4'h1 << node);
      if (message.targets != expected_targets) begin
        ca_error($sformatf("snoop targets %b, expected %b", message.targets, expected_targets));
      end
      if (message.opcode > SNP_INV_ITOE) begin
        ca_error($sformatf("slice sent SNP opcode %0d", message.opcode));
        return;
      end
      entry            = new();
      entry.rtid       = message.rtid;
      entry.line       = message.line();
      entry.snoop_kind = message.opcode;
      entry.t_alloc    = ca_now;
      case (message.opcode)
        SNP_DATA:    begin wanted = RING_RD;     entry.request = HOM_RD_DATA;    end
        SNP_INV_OWN: begin wanted = RING_RD_OWN; entry.request = HOM_RD_INV_OWN; end
        default:     begin wanted = RING_WB;     entry.request = HOM_INV_ITOE;   end
      endcase
      if (open_miss(entry.line) != null) begin
        ca_error($sformatf("second miss to line %h while rtid %0d is open", entry.line,
                           open_miss(entry.line).rtid));
      end
      chosen = -1;
      oldest = 0;
      foreach (ring_ops[id]) begin
        if (ring_ops[id].opcode == wanted && ring_ops[id].line() == entry.line &&
            !ring_ops[id].bound) begin
          if (chosen < 0 || ring_ops[id].t_req < oldest) begin
            chosen = id;
            oldest = ring_ops[id].t_req;
          end
        end
      end
      if (chosen < 0) begin
        ca_error($sformatf("slice snoop with no ring request that misses: %s", message.text()));
      end else begin
        ring_ops[chosen].bound = 1;
        ring_ops[chosen].entry = entry;
        entry.ring_id          = chosen;
        entry.bound            = 1;
        if (wanted == RING_RD && (may_of(entry.line) & (1 << ST_I)) == 0) begin
          ca_error($sformatf("RD miss on line %h that the slice holds in M", entry.line));
        end
      end
      if (pending_conflict.exists(entry.line) && pending_conflict[entry.line] != 0) begin
        entry.conflict = 1;
        pending_conflict[entry.line] = 0;
      end
      tracker[entry.rtid] = entry;
      history.push_back(entry);
      while (history.size() > 64) begin
        void'(history.pop_front());
      end
      misses++;
    endfunction

    function void sent_request(ca_msg message);
      ca_entry entry;
      if (message.rnid != node) begin
        ca_error($sformatf("request with rnid %0d, NODE %0d", message.rnid, node));
      end
      if (!tracker.exists(message.rtid) || tracker[message.rtid].ended ||
          tracker[message.rtid].writeback) begin
        ca_error($sformatf("home request without its snoop: %s", message.text()));
        return;
      end
      entry = tracker[message.rtid];
      if (entry.request_sent) begin
        ca_error($sformatf("second home request for rtid %0d", message.rtid));
      end
      if (entry.request != message.opcode || entry.line != message.line()) begin
        ca_error($sformatf("home request %s does not match its snoop (line %h, %s)",
                           message.text(), entry.line, hom_name(entry.request)));
      end
      entry.request_sent = 1;
      entry.t_request    = ca_now;
    endfunction

    function void sent_writeback(ca_msg message);
      ca_entry        entry;
      bit             reason;
      bit             converted;
      bit             snooped;
      ca_snoop_record waiting [$];
      converted = tracker.exists(message.rtid) && tracker[message.rtid].line == message.line() &&
                  tracker[message.rtid].forwarded && tracker[message.rtid].fill_state == ST_M;
      snooped = 0;
      foreach (snoops[key]) begin
        waiting = snoops[key];
        foreach (waiting[index]) begin
          if (waiting[index].snoop.line() == message.line() &&
              waiting[index].snoop.opcode == SNP_INV_ITOE) begin
            snooped = 1;
          end
        end
      end
      check_rtid(message, snooped);
      if ((may_of(message.line()) & (1 << ST_M)) == 0 && !converted) begin
        ca_error($sformatf("WbMtoI for line %h that the slice cannot hold in M (%b)",
                           message.line(), may_of(message.line())));
      end
      reason = snooped;
      foreach (ring_ops[id]) begin
        if (ring_ops[id].line()[7:0] == message.line()[7:0] &&
            ring_ops[id].opcode <= RING_WB) begin
          reason = 1;
        end
      end
      if (!reason && !converted) begin
        ca_error($sformatf("WbMtoI for line %h with no ring request to its set", message.line()));
      end
      entry           = new();
      entry.rtid      = message.rtid;
      entry.line      = message.line();
      entry.writeback = 1;
      entry.t_alloc   = ca_now;
      if (converted) begin
        if (!tracker[entry.rtid].ended) begin
          entry.resumes = tracker[entry.rtid];
        end
      end
      tracker[entry.rtid] = entry;
      history.push_back(entry);
      last_writeback_line = entry.line;
      writeback_lines.push_back(entry.line);
      ownership_lost(entry.line);
      set_may(entry.line, (1 << ST_I) | fills_since(entry.line, ca_now - RELEASE_SLACK));
      writebacks++;
    endfunction

    function void sent_wb_data(ca_msg message);
      ca_entry entry;
      if (!tracker.exists(message.rtid) || !tracker[message.rtid].writeback ||
          tracker[message.rtid].ended) begin
        ca_error($sformatf("WbIData without WbMtoI: %s", message.text()));
        return;
      end
      entry = tracker[message.rtid];
      if (entry.line != message.line() || message.rnid != node || entry.wb_data_sent) begin
        ca_error($sformatf("WbIData does not match its WbMtoI: %s", message.text()));
      end
      entry.wb_data_sent = 1;
      void'(golden.check_data(entry.line, message.data, ca_now, ca_now, "writeback data"));
    endfunction

    function void sent_ack(ca_msg message);
      ca_entry entry;
      if (tracker.exists(message.rtid) && tracker[message.rtid].ended &&
          !tracker[message.rtid].writeback && !tracker[message.rtid].forwarded &&
          snoop_pending(tracker[message.rtid].line, tracker[message.rtid].t_end + RELEASE_SLACK)) begin
        tracker[message.rtid].ended    = 0;
        tracker[message.rtid].conflict = 1;
        tracker[message.rtid].reack    = tracker[message.rtid].ack_sent;
      end
      if (!tracker.exists(message.rtid) || tracker[message.rtid].writeback ||
          tracker[message.rtid].ended) begin
        ca_error($sformatf("AckCnflt for no open entry: %s", message.text()));
        return;
      end
      entry = tracker[message.rtid];
      if (!entry.done) begin
        ca_error($sformatf("AckCnflt before data and completion: %s", message.text()));
      end else if (!entry.conflict && !entry.force_ack) begin
        ca_error($sformatf("AckCnflt with no conflict and no force_ack: %s", message.text()));
      end
      if ((entry.ack_sent && !entry.reack) || entry.line != message.line() ||
          message.rnid != node) begin
        ca_error($sformatf("AckCnflt does not match its entry: %s", message.text()));
      end
      entry.ack_sent = 1;
      entry.reack    = 0;
      entry.ack_open = 1;
      acks++;
    endfunction

    // ------------------------------------------------------------------------
    // Snoops and forwards delivered to the block, and its answers
    // ------------------------------------------------------------------------
    function void snoop_in(ca_msg snoop);
      ca_snoop_record record;
      longint         key;
      record              = new();
      record.snoop        = snoop;
      record.t_in         = ca_now;
      record.from_forward = 0;
      key                 = message_key(snoop.rnid, snoop.rtid, snoop.line());
      snoops[key].push_back(record);
      snoop_time[key]     = ca_now;
    endfunction

    function void completion_in(ca_msg message);
      ca_entry entry;
      if (!tracker.exists(message.rtid) || tracker[message.rtid].ended) begin
        ca_error($sformatf("bench delivered %s to no open entry", message.text()));
        return;
      end
      entry = tracker[message.rtid];

      // Writeback entry
      if (entry.writeback) begin
        if (message.cls != CLS_NDR || message.opcode != NDR_CMP || !entry.wb_data_sent) begin
          ca_error($sformatf("unexpected %s for writeback rtid %0d", message.text(), entry.rtid));
        end
        entry.ended = 1;
        entry.t_end = ca_now;

        // A miss entry that became this writeback sends its AckCnflt now
        if (entry.resumes != null) begin
          tracker[entry.rtid] = entry.resumes;
        end
        return;
      end

      // Answer to AckCnflt
      if (entry.done) begin
        if (!entry.ack_sent || message.cls != CLS_NDR) begin
          ca_error($sformatf("unexpected %s for finished rtid %0d", message.text(), entry.rtid));
        end
        entry.ack_open = 0;
        if (message.opcode != NDR_CMP) begin
          entry.forwarded = 1;
          entry.named_key = message_key(message.fwd_nid, message.fwd_tid, entry.line);
          forward_in(entry, message);

          // A snoop of another request than the named one met the entry
          // after its AckCnflt, so it sends AckCnflt again
          foreach (entry.late_keys[index]) begin
            if (entry.late_keys[index] != message_key(message.fwd_nid, message.fwd_tid,
                                                      entry.line)) begin
              entry.reack = 1;
            end
          end
          entry.late_keys.delete();
          entry.conflict_after_ack = 0;
          if (entry.reack) begin
            entry.t_end = ca_now;
            return;
          end
        end else if (entry.conflict_after_ack) begin
          entry.conflict_after_ack = 0;
          entry.late_keys.delete();
          entry.reack              = 1;
          entry.t_end              = ca_now;
          return;
        end
        entry.ended = 1;
        entry.t_end = ca_now;
        return;
      end

      // Data and completion of the miss
      if (message.cls == CLS_DRS) begin
        entry.data_in    = 1;
        entry.fill_state = state_of_data(message.opcode);
        entry.fill_data  = message.data;
        if (message.with_cmp) begin
          entry.cmp_in    = 1;
          entry.force_ack = message.force_ack;
        end
      end else begin
        entry.cmp_in    = 1;
        entry.force_ack = message.force_ack;
      end
      if (entry.request != HOM_RD_DATA) begin
        entry.fill_state = ST_M;
      end
      if (entry.cmp_in && (entry.data_in || entry.request == HOM_INV_ITOE)) begin
        entry.done   = 1;
        entry.t_done = ca_now;
        round_trips++;
        round_trip_sum += ca_now - entry.t_request;
        if (entry.bound && ring_ops.exists(entry.ring_id)) begin
          lead_sum += entry.t_request - ring_ops[entry.ring_id].t_req;
        end
        if (entry.request == HOM_INV_ITOE && entry.bound && ring_ops.exists(entry.ring_id)) begin
          entry.fill_data = ring_ops[entry.ring_id].wdata;
        end
        record_fill(entry.line, entry.fill_state);
        if (!entry.conflict && !entry.force_ack) begin
          entry.ended = 1;
          entry.t_end = ca_now;
        end
      end
    endfunction

    function int forward_state(ca_entry entry);
      return entry.answer_state >= 0 ? entry.answer_state : entry.fill_state;
    endfunction

    // Cmp_Fwd: the entry answers from the state that its fill installed
    function void forward_in(ca_entry entry, ca_msg message);
      ca_snoop_record   record;
      ca_msg            snoop;
      longint           key;
      snoop         = new();
      snoop.cls     = CLS_SNP;
      snoop.opcode  = snoop_of_forward(message.opcode);
      snoop.rnid    = message.fwd_nid;
      snoop.rtid    = message.fwd_tid;
      snoop.address = message.address;
      record              = new();
      record.snoop        = snoop;
      record.t_in         = ca_now;
      record.from_forward = 1;
      record.entry        = entry;
      key = message_key(snoop.rnid, snoop.rtid, snoop.line());
      snoops[key].push_back(record);
      snoop_time[key] = ca_now;
    endfunction

    function bit conflict_possible(logic [39:0] line, longint t_in);
      foreach (tracker[rtid]) begin
        if (!tracker[rtid].writeback && tracker[rtid].line == line) begin
          if (!tracker[rtid].ended || tracker[rtid].t_end + RELEASE_SLACK >= t_in) begin
            return 1;
          end
        end
      end
      foreach (history[index]) begin
        if (!history[index].writeback && history[index].line == line &&
            history[index].t_end + RELEASE_SLACK >= t_in) begin
          return 1;
        end
      end
      foreach (ring_ops[id]) begin
        if (ring_ops[id].line() == line && ring_ops[id].opcode <= RING_WB &&
            !ring_ops[id].bound) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A snoop can wait in the block's queue, so only an entry that is still
    // waiting for its data or completion when the answer leaves must have
    // met it
    function bit conflict_required(logic [39:0] line, longint t_in);
      foreach (tracker[rtid]) begin
        if (!tracker[rtid].writeback && tracker[rtid].line == line &&
            tracker[rtid].t_alloc < t_in && !tracker[rtid].done) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit writeback_possible(logic [39:0] line, longint t_in);
      foreach (history[index]) begin
        if (history[index].writeback && history[index].line == line) begin
          if (!history[index].ended || history[index].t_end + RELEASE_SLACK >= t_in) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit writeback_required(logic [39:0] line, longint t_in);
      foreach (tracker[rtid]) begin
        if (tracker[rtid].writeback && tracker[rtid].line == line &&
            tracker[rtid].t_alloc < t_in && !tracker[rtid].ended) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void sent_response(ca_msg message);
      ca_snoop_record   record;
      ca_forward_record forward;
      longint           key;
      int               kind;
      int               states;
      int               after;
      int               response;
      int               data_opcode;
      int               state_after;
      int               held;
      bit               legal;
      logic [39:0]      line;
      ca_entry          matched;
      int               chosen;
      ca_snoop_record   waiting [$];
      key = message_key(message.rnid, message.rtid, message.line());
      if (!snoops.exists(key) || snoops[key].size() == 0) begin
        ca_error($sformatf("snoop response with no snoop outstanding: %s", message.text()));
        return;
      end

      // A Cmp_Fwd answer and a late snoop can name the same request
      waiting = snoops[key];
      chosen  = -1;
      foreach (waiting[index]) begin
        if (chosen < 0 && waiting[index].from_forward) begin
          snoop_table(waiting[index].snoop.opcode, forward_state(waiting[index].entry),
                      response, data_opcode, state_after);
          if (response == message.opcode) begin
            chosen = index;
          end
        end
      end
      foreach (waiting[index]) begin
        if (chosen < 0 && !waiting[index].from_forward) begin
          chosen = index;
        end
      end
      if (chosen < 0) begin
        chosen = 0;
      end
      record = waiting[chosen];
      snoops[key].delete(chosen);
      if (snoops[key].size() == 0) begin
        snoops.delete(key);
      end
      if (!record.from_forward) begin
        last_response[key]    = message.opcode;
        response_latency[key] = int'(ca_now - record.t_in);
      end
      kind   = record.snoop.opcode;
      line   = message.line();
      after  = 0;
      legal  = 0;

      // Answer to a Cmp_Fwd: exact, from the fill, and a later one from the
      // state that the first left
      if (record.from_forward) begin
        held = forward_state(record.entry);
        snoop_table(kind, held, response, data_opcode, state_after);
        if (record.entry.answer_state < 0) begin
          record.entry.answer_state = state_after;
        end
        if (kind == SNP_INV_ITOE && held == ST_M &&
            message.opcode == HOM_RSP_IWB && writeback_possible(line, record.t_in)) begin
          response = HOM_RSP_IWB;
        end
        if (message.opcode != response) begin
          ca_error($sformatf("Cmp_Fwd answered %s, state %s gives %s", hom_name(message.opcode),
                             state_name(held), hom_name(response)));
        end
        forward_answers++;
        if (data_opcode >= 0) begin
          void'(expect_forward(key, message.opcode, data_opcode));
        end
        states = 0;
        for (int state = ST_I; state <= ST_M; state++) begin
          if ((may_of(line) & (1 << state)) != 0) begin
            snoop_table(kind, state, response, data_opcode, state_after);
            states |= 1 << state_after;
          end
        end
        if (kind != SNP_DATA || held == ST_M) begin
          ownership_lost(line);
        end
        set_may(line, states | fills_since(line, record.t_in + 1));
        return;
      end

      // Conflict with an entry of the block
      if (message.opcode == HOM_RSP_CNFLT) begin
        if (!conflict_possible(line, record.t_in)) begin
          ca_error($sformatf("RspCnflt with no miss to line %h", line));
        end
        conflicts++;
        matched = open_miss(line);
        if (matched == null) begin
          matched = recently_released(line, record.t_in);

          // The snoop met the entry before it acted on its Cmp_Fwd answer.
          // Unless the answer named the snoop's own request, the entry
          // sends AckCnflt again.
          if (matched != null) begin
            if (matched.forwarded && matched.ended && key != matched.named_key) begin
              matched.ended = 0;
              matched.reack = 1;
              tracker[matched.rtid] = matched;
            end
          end
        end
        if (matched != null) begin
          if (!matched.forwarded) begin
            matched.conflict = 1;
          end
          if (matched.ack_open) begin
            matched.conflict_after_ack = 1;
            matched.late_keys.push_back(key);
          end
        end else begin
          pending_conflict[line] = 1;
        end
        legal = 1;
      end else if (message.opcode == HOM_RSP_IWB) begin
        if (!writeback_possible(line, record.t_in)) begin
          ca_error($sformatf("RspIWb with no writeback of line %h open", line));
        end
        legal = 1;
      end else begin
        if (conflict_required(line, record.t_in)) begin
          ca_error($sformatf("%s to a snoop of line %h that met an open miss, RspCnflt expected",
                             hom_name(message.opcode), line));
        end else if (writeback_required(line, record.t_in)) begin
          ca_error($sformatf("%s to a snoop of line %h whose writeback is open, RspIWb expected",
                             hom_name(message.opcode), line));
        end
      end

      // Answer from the slice's own copy
      states = may_of(line) | fills_since(line, record.t_in);
      forward = null;
      for (int state = ST_I; state <= ST_M; state++) begin
        if ((states & (1 << state)) != 0) begin
          snoop_table(kind, state, response, data_opcode, state_after);
          if (message.opcode == HOM_RSP_CNFLT || message.opcode == HOM_RSP_IWB) begin
            after |= 1 << state_after;
          end else if (response == message.opcode) begin
            legal  = 1;
            after |= 1 << state_after;
            if (data_opcode >= 0) begin
              if (forward == null) begin
                forward = expect_forward(key, message.opcode, data_opcode);
              end else begin
                forward.allowed_data.push_back(data_opcode);
              end
            end
          end
        end
      end
      if (!legal) begin
        ca_error($sformatf("%s to snoop %0d of line %h, slice can hold only %b (MFESI)",
                           hom_name(message.opcode), kind, line, states));
      end
      if (message.opcode != HOM_RSP_S && message.opcode != HOM_RSP_FWD_S) begin
        ownership_lost(line);
      end
      set_may(line, after | fills_since(line, record.t_in + 1));
    endfunction

    function ca_forward_record expect_forward(longint key, int response, int data_opcode);
      ca_forward_record forward;
      if (forwards.exists(key)) begin
        forward = forwards[key];
        forward.response = response;
        forward.allowed_data.push_back(data_opcode);
        return forward;
      end
      forward           = new();
      forward.key       = key;
      forward.response  = response;
      forward.data_seen = 0;
      forward.allowed_data.push_back(data_opcode);
      forwards[key] = forward;
      return forward;
    endfunction

    // Forwarded data from the block. Checked against the response when both
    // are in, in either order.
    function void sent_forward(ca_msg message);
      longint           key;
      ca_forward_record forward;
      if (message.dnid != message.rnid) begin
        ca_error($sformatf("forwarded data with dnid %0d and rnid %0d", message.dnid,
                           message.rnid));
      end
      if (message.with_cmp || message.force_ack) begin
        ca_error($sformatf("forwarded data with with_cmp or force_ack: %s", message.text()));
      end
      if (message.opcode == DRS_DATA_S || message.opcode > DRS_WB_I_DATA) begin
        ca_error($sformatf("slice sent DRS opcode %0d", message.opcode));
      end
      key = message_key(message.rnid, message.rtid, message.line());
      if (!forwards.exists(key) && message.opcode == DRS_DATA_M &&
          (may_of(message.line()) & (1 << ST_M)) == 0) begin
        ca_error($sformatf("DataC_M for line %h that the slice cannot hold in M", message.line()));
      end
      void'(golden.check_data(message.line(), message.data, ca_now, ca_now, "forwarded data"));
      if (snoop_time.exists(key)) begin
        data_latency[key] = int'(message.t_first + 1 - snoop_time[key]);
      end
      if (forwards.exists(key)) begin
        forward = forwards[key];
      end else begin
        forward              = new();
        forward.key          = key;
        forward.response     = -1;
        forwards[key]        = forward;
        if (!snoops.exists(key)) begin
          ca_error($sformatf("forwarded data for no snoop: %s", message.text()));
        end
      end
      forward.data_seen   = 1;
      forward.data_opcode = message.opcode;
      forward.t_seen      = ca_now;
    endfunction

    // Pairs of responses and forwarded data that are complete
    function void match_forwards(bit final_check);
      ca_forward_record forward;
      bit               found;
      longint           keys [$];
      foreach (forwards[key]) begin
        keys.push_back(key);
      end
      foreach (keys[index]) begin
        forward = forwards[keys[index]];
        if (forward.data_seen && forward.response >= 0) begin
          found = 0;
          foreach (forward.allowed_data[choice]) begin
            if (forward.allowed_data[choice] == forward.data_opcode) begin
              found = 1;
            end
          end
          if (!found) begin
            ca_error($sformatf("forwarded DRS opcode %0d does not go with %s", forward.data_opcode,
                               hom_name(forward.response)));
          end
          forwards.delete(keys[index]);
        end else if (final_check) begin
          ca_error($sformatf("forward %h: response %0d, data seen %0d, never paired", keys[index],
                             forward.response, forward.data_seen));
        end else if (forward.data_seen && ca_now > forward.t_seen + 2000) begin
          ca_error($sformatf("forwarded data with no RspFwd after 2000 cycles, key %h",
                             keys[index]));
          forwards.delete(keys[index]);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // End of a run: everything answered and ended
    // ------------------------------------------------------------------------
    function void final_check();
      ca_snoop_record waiting [$];
      match_forwards(1);
      foreach (ring_ops[id]) begin
        ca_error($sformatf("ring request id %0d (opcode %0d, line %h) never answered", id,
                           ring_ops[id].opcode, ring_ops[id].line()));
      end
      foreach (snoops[key]) begin
        waiting = snoops[key];
        foreach (waiting[index]) begin
          ca_error($sformatf("snoop %s never answered", waiting[index].snoop.text()));
        end
      end
      foreach (tracker[rtid]) begin
        if (!tracker[rtid].ended) begin
          ca_error($sformatf("entry rtid %0d line %h never ended (done %0d, conflict %0d, ack %0d)",
                             rtid, tracker[rtid].line, tracker[rtid].done, tracker[rtid].conflict,
                             tracker[rtid].ack_sent));
        end
      end
      foreach (pending_conflict[line]) begin
        if (pending_conflict[line] != 0) begin
          ca_error($sformatf("RspCnflt to line %h was never followed by a miss", line));
        end
      end
    endfunction
  endclass

endpackage
