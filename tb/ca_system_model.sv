// ============================================================================
// ca_system_model.sv  Home, peer sockets, link partner and ring stop
// ============================================================================

package ca_system_pkg;

  import ca_ref_pkg::*;

  typedef class ca_system;

  function automatic logic [39:0] key_line(longint key);
    return key[39:0];
  endfunction

  function automatic int key_nid(longint key);
    return int'(key[57:56]);
  endfunction

  function automatic int key_tid(longint key);
    return int'(key[55:48]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own generator, so that every simulator draws the same stimulus.
  class ca_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [511:0] line_value();
      logic [511:0] value;
      for (int word = 0; word < 16; word++) begin
        value[word*32 +: 32] = next();
      end
      return value;
    endfunction
  endclass

  class ca_event;
    longint due;
    longint order;
    ca_msg  message;
  endclass

  // ==========================================================================
  // Peer caching agent
  // ==========================================================================
  class ca_peer_line;
    int           state;
    logic [511:0] data;
  endclass

  class ca_peer_request;
    int           rtid;
    logic [39:0]  line;
    int           opcode;
    bit           data_in;
    int           data_opcode;
    logic [511:0] data;
    bit           cmp_in;
    bit           force_ack;
    bit           conflict;
    bit           done;
    bit           ack_sent;
    bit           reack;
    int           kept_state;
    logic [511:0] kept_data;
    bit           writeback;
    bit           wb_cmp_in;
    longint       t_issue;
  endclass

  // A peer behaves like the slice at message level: it answers snoops by
  // the table, answers RspCnflt while it has a request in flight to the
  // line, keeps a modified victim's writeback open and forwards data.
  class ca_peer;
    int             socket;
    ca_system       system;
    ca_peer_line    lines    [logic [39:0]];
    ca_peer_request requests [int];
    int             busy     [logic [39:0]];
    int             next_tid;
    int             issued;
    int             writes;

    function new(int id, ca_system owner);
      socket   = id;
      system   = owner;
      next_tid = 0;
      issued   = 0;
      writes   = 0;
    endfunction

    function ca_peer_line copy(logic [39:0] line);
      ca_peer_line record;
      if (!lines.exists(line)) begin
        record       = new();
        record.state = ST_I;
        record.data  = '0;
        lines[line]  = record;
      end
      return lines[line];
    endfunction

    function int state_of(logic [39:0] line);
      return copy(line).state;
    endfunction

    function bit idle_on(logic [39:0] line);
      return !busy.exists(line);
    endfunction

    function void report_open();
      foreach (requests[tid]) begin
        ca_note($sformatf("socket %0d rtid %0d line %h: %s, data %0d, completion %0d, done %0d, AckCnflt %0d, writeback %0d, issued at %0d",
                          socket, tid, requests[tid].line, hom_name(requests[tid].opcode),
                          requests[tid].data_in, requests[tid].cmp_in, requests[tid].done,
                          requests[tid].ack_sent, requests[tid].writeback, requests[tid].t_issue));
      end
    endfunction

    // Data that arrived for a request still waiting for its completion
    function bit holds_data(logic [39:0] line);
      return busy.exists(line) && requests.exists(busy[line]) && requests[busy[line]].data_in &&
             !requests[busy[line]].writeback;
    endfunction

    function bit idle();
      return requests.size() == 0;
    endfunction

    function void set_state(logic [39:0] line, int state);
      ca_peer_line record;
      ca_trace($sformatf("socket %0d line %h goes to %s", socket, line, state_name(state)));
      record       = copy(line);
      record.state = state;
      system.golden.set_peer(line, socket, state);
    endfunction

    function int allocate_tid();
      for (int attempt = 0; attempt < 64; attempt++) begin
        next_tid = (next_tid + 1) % 64;
        if (!requests.exists(next_tid)) begin
          return next_tid;
        end
      end
      return -1;
    endfunction

    function ca_msg message(int cls, int opcode, int destination, int rnid, int rtid,
                            logic [39:0] line);
      ca_msg item;
      item         = new();
      item.cls     = cls;
      item.opcode  = opcode;
      item.src     = socket;
      item.dst     = destination;
      item.rnid    = rnid;
      item.rtid    = rtid;
      item.dnid    = rnid;
      item.address = {line, 6'b0};
      return item;
    endfunction

    // ------------------------------------------------------------------------
    // Own requests
    // ------------------------------------------------------------------------
    function bit issue(logic [39:0] line, int opcode);
      ca_peer_request request;
      ca_msg          item;
      int             tid;
      if (!idle_on(line)) begin
        return 0;
      end
      tid = allocate_tid();
      if (tid < 0) begin
        return 0;
      end
      request             = new();
      request.rtid        = tid;
      request.line        = line;
      request.opcode      = opcode;
      request.t_issue     = ca_now;
      request.writeback   = 0;
      requests[tid]       = request;
      busy[line]          = tid;
      issued++;
      for (int target = 0; target < 4; target++) begin
        if (target != socket) begin
          item = message(CLS_SNP, snoop_of_request(opcode), target, socket, tid, line);
          system.send(item, system.rng.range(1, system.peer_delay));
        end
      end
      item = message(CLS_HOM, opcode, HOME, socket, tid, line);
      system.send(item, system.rng.range(1, system.peer_delay) + system.peer_request_lag);
      return 1;
    endfunction

    function void write_line(logic [39:0] line);
      ca_peer_line record;
      record = copy(line);
      if (!idle_on(line) || (record.state != ST_M && record.state != ST_E)) begin
        return;
      end
      check_copy(line);
      record.data = system.rng.line_value();
      system.golden.write(line, record.data);
      set_state(line, ST_M);
      writes++;
    endfunction

    function void check_copy(logic [39:0] line);
      ca_peer_line record;
      record = copy(line);
      if (record.state != ST_I && record.data != system.golden.current(line)) begin
        ca_error($sformatf("socket %0d holds line %h in %s with stale data", socket, line,
                           state_name(record.state)));
      end
    endfunction

    function void evict(logic [39:0] line);
      ca_peer_line record;
      record = copy(line);
      if (!idle_on(line) || record.state == ST_I) begin
        return;
      end
      if (record.state == ST_M) begin
        void'(start_writeback(line));
      end
      set_state(line, ST_I);
    endfunction

    // WbMtoI on HOM, then WbIData on DRS; open until the home's Cmp
    function int start_writeback(logic [39:0] line);
      ca_peer_request request;
      ca_msg          item;
      int             tid;
      tid = allocate_tid();
      if (tid < 0) begin
        ca_error($sformatf("socket %0d has no transaction id for a writeback", socket));
        return -1;
      end
      request           = new();
      request.rtid      = tid;
      request.line      = line;
      request.writeback = 1;
      request.wb_cmp_in = 0;
      requests[tid]     = request;
      busy[line]        = tid;
      item = message(CLS_HOM, HOM_WB_MTOI, HOME, socket, tid, line);
      system.send(item, system.rng.range(1, system.peer_delay));
      item      = message(CLS_DRS, DRS_WB_I_DATA, HOME, socket, tid, line);
      item.data = copy(line).data;
      system.send(item, system.rng.range(1, system.peer_delay));
      return tid;
    endfunction

    // ------------------------------------------------------------------------
    // Incoming messages
    // ------------------------------------------------------------------------
    function void receive(ca_msg item);
      if (item.cls == CLS_SNP) begin
        snoop(item);
      end else if (requests.exists(item.rtid)) begin
        own_message(requests[item.rtid], item);
      end else begin
        ca_error($sformatf("socket %0d got %s for no transaction", socket, item.text()));
      end
    endfunction

    function void answer(int kind, int state, logic [511:0] data, int requester, int tid,
                         logic [39:0] line, bit from_entry);
      int    response;
      int    data_opcode;
      int    state_after;
      ca_msg item;
      snoop_table(kind, state, response, data_opcode, state_after);

      // A modified line that SnpInvItoE meets is written back, not dropped.
      if (kind == SNP_INV_ITOE && state == ST_M && !from_entry) begin
        void'(start_writeback(line));
        response = HOM_RSP_IWB;
      end
      if (data_opcode >= 0) begin
        item      = message(CLS_DRS, data_opcode, requester, requester, tid, line);
        item.data = data;
        system.send(item, system.rng.range(1, system.peer_delay));
      end
      item = message(CLS_HOM, response, HOME, requester, tid, line);
      system.send(item, system.rng.range(1, system.peer_delay));
      if (!from_entry || copy(line).state != ST_I) begin
        set_state(line, state_after);
      end
    endfunction

    function void snoop(ca_msg item);
      ca_peer_request request;
      ca_peer_line    record;
      ca_msg          reply;
      record = copy(item.line());
      if (busy.exists(item.line())) begin
        request = requests[busy[item.line()]];
        if (request.writeback) begin
          reply = message(CLS_HOM, HOM_RSP_IWB, HOME, item.rnid, item.rtid, item.line());
          system.send(reply, system.rng.range(1, system.peer_delay));
          return;
        end
        reply = message(CLS_HOM, HOM_RSP_CNFLT, HOME, item.rnid, item.rtid, item.line());
        system.send(reply, system.rng.range(1, system.peer_delay));
        request.conflict = 1;
        if (request.ack_sent) begin
          request.reack = 1;
        end
        set_state(item.line(), ST_I);
        return;
      end
      if (record.state != ST_I) begin
        check_copy(item.line());
      end
      answer(item.opcode, record.state, record.data, item.rnid, item.rtid, item.line(), 0);
    endfunction

    function void own_message(ca_peer_request request, ca_msg item);
      ca_msg reply;
      if (request.writeback) begin
        if (item.cls != CLS_NDR || item.opcode != NDR_CMP) begin
          ca_error($sformatf("socket %0d writeback got %s", socket, item.text()));
        end
        requests.delete(request.rtid);
        busy.delete(request.line);
        return;
      end

      // Answer to AckCnflt
      if (request.done) begin
        if (item.cls != CLS_NDR) begin
          ca_error($sformatf("socket %0d got %s after its fill", socket, item.text()));
          return;
        end
        if (item.opcode != NDR_CMP) begin
          answer(snoop_of_forward(item.opcode), request.kept_state, request.kept_data,
                 item.fwd_nid, item.fwd_tid, request.line, 1);
          if (snoop_of_forward(item.opcode) != SNP_DATA) begin
            set_state(request.line, ST_I);
          end
        end else if (request.reack) begin
          request.reack = 0;
          reply = message(CLS_HOM, HOM_ACK_CNFLT, HOME, socket, request.rtid, request.line);
          system.send(reply, system.rng.range(1, system.peer_delay));
          return;
        end
        finish(request);
        return;
      end

      // Data and completion
      if (item.cls == CLS_DRS) begin
        if (request.data_in) begin
          ca_error($sformatf("socket %0d got a second data message for %h", socket, request.line));
        end
        request.data_in     = 1;
        request.data_opcode = item.opcode;
        request.data        = item.data;
        void'(system.golden.check_data(request.line, item.data, ca_now, ca_now,
                                       $sformatf("data to socket %0d", socket)));
        if (item.with_cmp) begin
          request.cmp_in    = 1;
          request.force_ack = item.force_ack;
        end
      end else if (item.opcode == NDR_CMP) begin
        request.cmp_in    = 1;
        request.force_ack = item.force_ack;
      end else begin
        ca_error($sformatf("socket %0d got %s before its completion", socket, item.text()));
      end
      if (request.cmp_in && (request.data_in || request.opcode == HOM_INV_ITOE)) begin
        install(request);
      end
    endfunction

    function void install(ca_peer_request request);
      ca_peer_line record;
      ca_msg       reply;
      record = copy(request.line);
      if (request.opcode == HOM_INV_ITOE) begin
        record.data = system.rng.line_value();
        system.golden.write(request.line, record.data);
        set_state(request.line, ST_M);
      end else begin
        record.data = request.data;
        if (request.opcode == HOM_RD_INV_OWN) begin
          if (request.data_opcode != DRS_DATA_E && request.data_opcode != DRS_DATA_M) begin
            ca_error($sformatf("RdInvOwn of socket %0d answered with DRS %0d", socket,
                               request.data_opcode));
          end
          set_state(request.line, ST_M);
          record.data = system.rng.line_value();
          system.golden.write(request.line, record.data);
        end else begin
          set_state(request.line, state_of_data(request.data_opcode));
        end
      end
      request.done       = 1;
      request.kept_state = record.state;
      request.kept_data  = record.data;
      if (request.conflict || request.force_ack) begin
        request.ack_sent = 1;
        reply = message(CLS_HOM, HOM_ACK_CNFLT, HOME, socket, request.rtid, request.line);
        system.send(reply, system.rng.range(1, system.peer_delay));
      end else begin
        finish(request);
      end
    endfunction

    function void finish(ca_peer_request request);
      requests.delete(request.rtid);
      busy.delete(request.line);
    endfunction
  endclass

  // ==========================================================================
  // Home agent
  // ==========================================================================
  class ca_home_request;
    int          socket;
    int          rtid;
    logic [39:0] line;
    int          opcode;
    longint      t_link;
    bit          completed;
    bit          force_ack;
  endclass

  class ca_home_votes;
    int received [4];
    int fwd_sent [4];
    bit cnflt    [4];
    bit fwd      [4];
    bit iwb      [4];
    bit settled  [4];
    bit any_s;
    bit any_cnflt;
  endclass

  class ca_home_owed;
    int     socket;
    int     rtid;
    longint key;
    bit     decide;
  endclass

  class ca_home_line;
    ca_home_request queue [$];
    ca_home_owed    owed  [$];
  endclass

  class ca_home;
    ca_system     system;
    logic [511:0] memory  [logic [39:0]];
    ca_home_line  lines   [logic [39:0]];
    ca_home_votes votes   [longint];
    int           wb      [longint];
    logic [39:0]  wb_line [longint];
    int           completions;
    int           forwards;
    int           repeats;
    bit           acked   [longint];

    function new(ca_system owner);
      system      = owner;
      completions = 0;
      forwards    = 0;
      repeats     = 0;
    endfunction

    function logic [511:0] read(logic [39:0] line);
      if (!memory.exists(line)) begin
        memory[line] = system.golden.initial_value(line);
      end
      return memory[line];
    endfunction

    function ca_home_line line_of(logic [39:0] line);
      if (!lines.exists(line)) begin
        lines[line] = new();
      end
      return lines[line];
    endfunction

    function ca_home_votes votes_of(longint key);
      ca_home_votes record;
      if (!votes.exists(key)) begin
        record = new();
        for (int socket = 0; socket < 4; socket++) begin
          record.received[socket] = 0;
          record.fwd_sent[socket] = 0;
          record.cnflt[socket]    = 0;
          record.fwd[socket]      = 0;
          record.iwb[socket]      = 0;
          record.settled[socket]  = 0;
        end
        record.any_s     = 0;
        record.any_cnflt = 0;
        votes[key]       = record;
      end
      return votes[key];
    endfunction

    function bit idle();
      foreach (lines[line]) begin
        if (lines[line].queue.size() != 0 || lines[line].owed.size() != 0) begin
          return 0;
        end
      end
      return wb.size() == 0;
    endfunction

    // Open work, for the message of a run that does not drain
    function void report_open();
      ca_home_votes record;
      ca_home_request queue [$];
      ca_home_owed    owed  [$];
      foreach (lines[line]) begin
        queue = lines[line].queue;
        owed  = lines[line].owed;
        foreach (queue[index]) begin
          record = votes_of(message_key(queue[index].socket, queue[index].rtid, line));
          $display("NOTE home line %h: request %s of socket %0d rtid %0d, completed %0d, answers %p, conflicts %p, forwards %p",
                   line, hom_name(queue[index].opcode), queue[index].socket, queue[index].rtid,
                   queue[index].completed, record.received, record.cnflt, record.fwd_sent);
        end
        foreach (owed[index]) begin
          $display("NOTE home line %h: socket %0d rtid %0d waits for an answer to its AckCnflt",
                   line, owed[index].socket, owed[index].rtid);
        end
      end
      foreach (wb[key]) begin
        $display("NOTE home: writeback of socket %0d rtid %0d line %h open (%0d)", key_nid(key),
                 key_tid(key), key_line(key), wb[key]);
      end
    endfunction

    function bit writeback_open(int socket, logic [39:0] line);
      foreach (wb[key]) begin
        if (key_nid(key) == socket && wb_line[key] == line && (wb[key] & 2) == 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void send_to(int destination, ca_msg item, longint not_before);
      item.src = HOME;
      item.dst = destination;
      system.send_at(item, not_before);
    endfunction

    function ca_msg completion(int cls, int opcode, ca_home_request request);
      ca_msg item;
      item         = new();
      item.cls     = cls;
      item.opcode  = opcode;
      item.rnid    = request.socket;
      item.dnid    = request.socket;
      item.rtid    = request.rtid;
      item.address = {request.line, 6'b0};
      return item;
    endfunction

    // ------------------------------------------------------------------------
    // HOM and writeback data arriving at the home
    // ------------------------------------------------------------------------
    function void receive(ca_msg item);
      longint       key;
      ca_home_votes record;
      ca_trace($sformatf("home got from %0d: %s", item.src, item.text()));
      case (item.opcode)
        HOM_RD_DATA, HOM_RD_INV_OWN, HOM_INV_ITOE: begin
          if (item.cls == CLS_HOM) begin
            arrive(item);
            return;
          end
        end
        default: ;
      endcase
      if (item.cls == CLS_DRS && item.opcode == DRS_WB_I_DATA) begin
        key          = message_key(item.src, item.rtid, item.line());
        memory[item.line()] = item.data;
        wb[key]      = (wb.exists(key) ? wb[key] : 0) | 2;
        wb_line[key] = item.line();
        close_writeback(key, item);
        return;
      end
      if (item.cls != CLS_HOM) begin
        ca_error($sformatf("home got %s", item.text()));
        return;
      end
      if (item.opcode == HOM_WB_MTOI) begin
        key          = message_key(item.src, item.rtid, item.line());
        wb[key]      = (wb.exists(key) ? wb[key] : 0) | 1;
        wb_line[key] = item.line();
        close_writeback(key, item);
        return;
      end
      if (item.opcode == HOM_ACK_CNFLT) begin
        ack(item);
        return;
      end

      // Snoop responses and answers to Cmp_Fwd. Those for the slice's own
      // transactions that a reset ended are dropped.
      if (item.rnid == system.node && system.slice_down) begin
        ca_trace($sformatf("home drops %s for a transaction that the reset ended", item.text()));
        return;
      end
      key    = message_key(item.rnid, item.rtid, item.line());
      record = votes_of(key);
      record.received[item.src]++;
      if (item.opcode == HOM_RSP_S) begin
        record.any_s = 1;
      end else if (item.opcode == HOM_RSP_FWD_S || item.opcode == HOM_RSP_FWD_I) begin
        record.fwd[item.src] = 1;
      end else if (item.opcode == HOM_RSP_CNFLT) begin
        record.cnflt[item.src] = 1;
        record.any_cnflt       = 1;
      end else if (item.opcode == HOM_RSP_IWB) begin
        record.iwb[item.src] = 1;
      end else if (item.opcode != HOM_RSP_I) begin
        ca_error($sformatf("home got %s", item.text()));
      end
      settle(item, key);
      evaluate(item.line());
    endfunction

    function void close_writeback(longint key, ca_msg item);
      ca_msg reply;
      if (wb[key] == 3) begin
        reply         = new();
        reply.cls     = CLS_NDR;
        reply.opcode  = NDR_CMP;
        reply.rnid    = item.src;
        reply.dnid    = item.src;
        reply.rtid    = item.rtid;
        reply.address = item.address;
        send_to(item.src, reply, ca_now + system.rng.range(1, system.home_delay));
        wb.delete(key);
        wb_line.delete(key);
        evaluate(item.line());
      end
    endfunction

    function void arrive(ca_msg item);
      ca_home_request request;
      ca_home_line    record;
      ca_home_owed    debt;
      longint         key;
      request           = new();
      request.socket    = item.src;
      request.rtid      = item.rtid;
      request.line      = item.line();
      request.opcode    = item.opcode;
      request.t_link    = item.t_last;
      request.completed = 0;
      request.force_ack = 0;
      record            = line_of(item.line());
      record.queue.push_back(request);
      foreach (acked[old_key]) begin
        if (key_nid(old_key) == request.socket && key_line(old_key) == request.line) begin
          acked.delete(old_key);
        end
      end
      key = message_key(request.socket, request.rtid, request.line);
      for (int index = record.owed.size() - 1; index >= 0; index--) begin
        debt = record.owed[index];
        if (!debt.decide &&
            (debt.key == key || (debt.key < 0 && int'((-debt.key) - 1) == request.socket))) begin
          forward(debt.socket, debt.rtid, request);
          record.owed.delete(index);
        end
      end
      evaluate(item.line());
    endfunction

    // A late AckCnflt waited for its sender's answer to the active request
    function void settle(ca_msg item, longint key);
      ca_home_line record;
      ca_home_owed debt;
      record = line_of(item.line());
      for (int index = record.owed.size() - 1; index >= 0; index--) begin
        debt = record.owed[index];
        if (debt.decide && debt.key == key && debt.socket == item.src) begin
          record.owed.delete(index);
          if (item.opcode == HOM_RSP_CNFLT && record.queue.size() != 0) begin
            forward(debt.socket, debt.rtid, record.queue[0]);
          end else begin
            plain_cmp(debt.socket, debt.rtid, item.line());
          end
        end else if (debt.decide && debt.key == 0 && debt.socket == item.src) begin
          record.owed.delete(index);
          if (item.opcode == HOM_RSP_CNFLT) begin
            debt.decide = 0;
            debt.key    = key;
            record.owed.push_back(debt);
            foreach (record.queue[position]) begin
              if (message_key(record.queue[position].socket, record.queue[position].rtid,
                              item.line()) == key) begin
                forward(debt.socket, debt.rtid, record.queue[position]);
                void'(record.owed.pop_back());
              end
            end
          end else begin
            plain_cmp(debt.socket, debt.rtid, item.line());
          end
        end
      end
    endfunction

    function void forward(int socket, int rtid, ca_home_request target);
      ca_msg item;
      item         = new();
      item.cls     = CLS_NDR;
      item.opcode  = forward_of_request(target.opcode);
      item.rnid    = socket;
      item.dnid    = socket;
      item.rtid    = rtid;
      item.address = {target.line, 6'b0};
      item.fwd_nid = target.socket;
      item.fwd_tid = target.rtid;
      votes_of(message_key(target.socket, target.rtid, target.line)).fwd_sent[socket]++;
      forwards++;
      ca_trace($sformatf("home sends %s", item.text()));
      send_to(socket, item, ca_now + system.rng.range(1, system.home_delay) +
                            (socket == system.node ? system.forward_answer_lag : 0));
    endfunction

    function void plain_cmp(int socket, int rtid, logic [39:0] line);
      ca_msg item;
      item         = new();
      item.cls     = CLS_NDR;
      item.opcode  = NDR_CMP;
      item.rnid    = socket;
      item.dnid    = socket;
      item.rtid    = rtid;
      item.address = {line, 6'b0};
      send_to(socket, item, ca_now + system.rng.range(1, system.home_delay) +
                            (socket == system.node ? system.ack_answer_lag : 0));
    endfunction

    function bit has_request(ca_home_line record, int socket);
      foreach (record.queue[index]) begin
        if (record.queue[index].socket == socket) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A request that the socket answered RspCnflt to and that is not at the
    // home yet. Returns its key, or 0.
    function longint unanswered_conflict(int socket, logic [39:0] line);
      foreach (votes[key]) begin
        if (votes[key].cnflt[socket] && votes[key].fwd_sent[socket] == 0 &&
            key_line(key) == line) begin
          if (!has_request(line_of(line), key_nid(key))) begin
            return key;
          end
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // AckCnflt
    // ------------------------------------------------------------------------
    function void ack(ca_msg item);
      ca_home_line    record;
      ca_home_request head;
      ca_home_owed    debt;
      ca_home_votes   own;
      longint         key;
      int             waiting;
      bit             is_head;
      bit             active;
      bit             again;
      again   = acked.exists(message_key(item.src, item.rtid, item.line()));
      acked[message_key(item.src, item.rtid, item.line())] = 1;
      record  = line_of(item.line());
      head    = record.queue.size() != 0 ? record.queue[0] : null;
      is_head = 0;
      active  = 0;
      if (head != null) begin
        is_head = head.socket == item.src && head.rtid == item.rtid && head.completed;
        active  = !head.completed;
      end
      if (is_head) begin
        own = votes_of(message_key(head.socket, head.rtid, head.line));
        void'(record.queue.pop_front());
        votes.delete(message_key(head.socket, head.rtid, head.line));
        if (record.queue.size() != 0) begin
          settle_conflicts(item.src, record.queue[0]);
          forward(item.src, item.rtid, record.queue[0]);
        end else begin
          waiting = -1;
          for (int socket = 0; socket < 4; socket++) begin
            if (own.cnflt[socket] && own.fwd_sent[socket] == 0 && !own.settled[socket] &&
                socket != item.src) begin
              waiting = socket;
            end
          end
          key = unanswered_conflict(item.src, item.line());
          if (waiting >= 0 || key != 0) begin
            debt        = new();
            debt.socket = item.src;
            debt.rtid   = item.rtid;
            debt.key    = key != 0 ? key : -longint'(waiting + 1);
            record.owed.push_back(debt);
          end else begin
            plain_cmp(item.src, item.rtid, item.line());
          end
        end
        evaluate(item.line());
        return;
      end

      // Late AckCnflt: the home had already completed the request. It can
      // overtake the sender's RspCnflt to the active request, so the home
      // waits for that response before it answers.
      if (active) begin
        own = votes_of(message_key(head.socket, head.rtid, head.line));
        if (own.received[item.src] == 0 && head.socket != item.src) begin
          debt          = new();
          debt.socket   = item.src;
          debt.rtid     = item.rtid;
          debt.key      = message_key(head.socket, head.rtid, head.line);
          debt.decide   = 1;
          record.owed.push_back(debt);
          return;
        end
        if (own.cnflt[item.src] && own.fwd_sent[item.src] == 0) begin
          settle_conflicts(item.src, head);
          forward(item.src, item.rtid, head);
          evaluate(item.line());
          return;
        end
      end
      key = unanswered_conflict(item.src, item.line());
      if (key != 0) begin
        debt        = new();
        debt.socket = item.src;
        debt.rtid   = item.rtid;
        debt.key    = key;
        record.owed.push_back(debt);
        return;
      end

      // A second AckCnflt of one entry comes from a snoop that met it after
      // its first. The RspCnflt of that snoop can still be behind it on HOM,
      // so the home waits for the sender's next answer on the line.
      if (again) begin
        debt        = new();
        debt.socket = item.src;
        debt.rtid   = item.rtid;
        debt.key    = 0;
        debt.decide = 1;
        record.owed.push_back(debt);
        repeats++;
        return;
      end
      plain_cmp(item.src, item.rtid, item.line());
    endfunction

    // An AckCnflt that the home answers with a Cmp_FwdInvOwn or
    // Cmp_FwdInvItoE message settles every RspCnflt that its sender sent
    // before it. The sender's line goes to the named request, so the others
    // complete without it. After Cmp_FwdCode the sender may keep S, so those
    // requests still wait for it.
    function void settle_conflicts(int socket, ca_home_request target);
      if (target.opcode == HOM_RD_DATA) begin
        return;
      end
      foreach (votes[key]) begin
        if (key_line(key) == target.line && votes[key].cnflt[socket]) begin
          votes[key].settled[socket] = 1;
        end
      end
    endfunction

    function bit forwarded_to(longint key);
      for (int socket = 0; socket < 4; socket++) begin
        if (votes[key].fwd[socket]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Completion of the active request
    // ------------------------------------------------------------------------
    function void evaluate(logic [39:0] line);
      ca_home_line    record;
      ca_home_request head;
      ca_home_votes   record_votes;
      ca_msg          item;
      longint         key;
      bit             forced;
      bit             any_fwd;
      int             kind;
      record = line_of(line);
      if (record.queue.size() == 0) begin
        return;
      end
      head = record.queue[0];
      if (head.completed) begin
        return;
      end

      // A request that a peer has already forwarded the line to goes first,
      // because memory is stale until it completes.
      foreach (votes[other]) begin
        if (key_line(other) == line &&
            other != message_key(head.socket, head.rtid, line) && forwarded_to(other)) begin
          for (int index = 1; index < record.queue.size(); index++) begin
            if (message_key(record.queue[index].socket, record.queue[index].rtid, line) == other) begin
              record.queue[0]     = record.queue[index];
              record.queue[index] = head;
              evaluate(line);
              return;
            end
          end
          return;
        end
      end

      key          = message_key(head.socket, head.rtid, head.line);
      record_votes = votes_of(key);
      any_fwd      = 0;
      for (int socket = 0; socket < 4; socket++) begin
        if (socket != head.socket) begin
          if (record_votes.received[socket] < 1 + record_votes.fwd_sent[socket]) begin
            return;
          end
          if (record_votes.iwb[socket] && writeback_open(socket, line)) begin
            return;
          end
          if (record_votes.cnflt[socket] && record_votes.fwd_sent[socket] == 0 &&
              !record_votes.settled[socket] && !has_request(record, socket)) begin
            return;
          end
          any_fwd |= record_votes.fwd[socket];
        end
      end

      // Complete
      forced = record_votes.any_cnflt || record.queue.size() > 1;
      if (any_fwd || head.opcode == HOM_INV_ITOE) begin
        item = completion(CLS_NDR, NDR_CMP, head);
      end else begin
        if (head.opcode == HOM_RD_DATA && record_votes.any_s) begin
          kind = DRS_DATA_S;
        end else begin
          kind = DRS_DATA_E;
        end
        item          = completion(CLS_DRS, kind, head);
        item.with_cmp = 1;
        item.data     = read(line);
      end
      item.force_ack = forced;
      completions++;
      ca_trace($sformatf("home completes %s for socket %0d rtid %0d: %s", hom_name(head.opcode),
                         head.socket, head.rtid, item.text()));
      if (head.socket == system.node) begin
        send_to(head.socket, item, system.slice_due(head.t_link, item.cls == CLS_DRS));
      end else begin
        send_to(head.socket, item, ca_now + system.rng.range(1, system.home_delay));
      end
      head.completed = 1;
      head.force_ack = forced;
      if (!forced) begin
        void'(record.queue.pop_front());
        votes.delete(key);
        evaluate(line);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the slice: its old transactions are dropped, and it answers
    // every snoop that it had not answered with RspI.
    // ------------------------------------------------------------------------
    function void slice_reset(int slice_node);
      ca_home_line record;
      longint      keys [$];
      foreach (lines[line]) begin
        record = lines[line];
        for (int index = record.queue.size() - 1; index >= 0; index--) begin
          if (record.queue[index].socket == slice_node) begin
            votes.delete(message_key(slice_node, record.queue[index].rtid, line));
            record.queue.delete(index);
          end
        end
        for (int index = record.owed.size() - 1; index >= 0; index--) begin
          if (record.owed[index].socket == slice_node) begin
            record.owed.delete(index);
          end else if (record.owed[index].key < 0 &&
                       int'((-record.owed[index].key) - 1) == slice_node) begin
            plain_cmp(record.owed[index].socket, record.owed[index].rtid, line);
            record.owed.delete(index);
          end
        end
      end
      foreach (wb[key]) begin
        if (key_nid(key) == slice_node) begin
          keys.push_back(key);
        end
      end
      foreach (keys[index]) begin
        wb.delete(keys[index]);
        wb_line.delete(keys[index]);
      end
      keys.delete();
      foreach (votes[key]) begin
        if (key_nid(key) == slice_node) begin
          keys.push_back(key);
        end
      end
      foreach (keys[index]) begin
        votes.delete(keys[index]);
      end
      acked.delete();
      foreach (votes[key]) begin
        if (votes[key].cnflt[slice_node]) begin
          votes[key].cnflt[slice_node] = 0;
          votes[key].any_cnflt         = 0;
          for (int socket = 0; socket < 4; socket++) begin
            votes[key].any_cnflt |= votes[key].cnflt[socket];
          end
        end
        votes[key].iwb[slice_node] = 0;
      end
    endfunction

    // The slice's answer to a snoop or Cmp_Fwd that it did not give
    function void answer_for_slice(int slice_node, int requester, int rtid, logic [39:0] line,
                                   bit replace_forward);
      ca_home_votes record;
      record = votes_of(message_key(requester, rtid, line));
      if (replace_forward) begin
        record.fwd[slice_node] = 0;
      end else begin
        record.received[slice_node]++;
      end
    endfunction

    function void reevaluate_all();
      foreach (lines[line]) begin
        evaluate(line);
      end
    endfunction
  endclass

  // ==========================================================================
  // Link partner
  // ==========================================================================
  class ca_pending;
    ca_msg  message;
    longint not_before;
  endclass

  class ca_link;
    ca_system  system;

    // Toward the block
    ca_pending rx_queue   [4][$];
    int        rx_credits [4];
    ca_msg     rx_message;
    int        rx_beat;
    ca_msg     rx_arrived [$];
    bit        rx_valid;
    int        rx_class;
    logic [255:0] rx_flit;
    int        rx_stall_percent;
    bit        link_open;
    int        rx_returned [4];
    bit        snoop_held [logic [39:0]];

    // From the block
    int        tx_avail   [4];
    int        tx_granted [4];
    int        tx_grant_pending [4];
    int        tx_target  [4];
    int        tx_zero    [4];
    int        tx_zero_percent;
    int        tx_zero_length;
    logic [3:0] tx_credit;
    ca_msg     tx_message;
    int        tx_beat;
    int        tx_flits;
    int        rx_flits;

    function new(ca_system owner);
      system           = owner;
      rx_stall_percent = 0;
      tx_zero_percent  = 0;
      tx_zero_length   = 0;
      clear();
    endfunction

    function void clear();
      for (int cls = 0; cls < 4; cls++) begin
        rx_queue[cls].delete();
        rx_credits[cls]       = 0;
        rx_returned[cls]      = 0;
        tx_avail[cls]         = 0;
        tx_granted[cls]       = 0;
        tx_grant_pending[cls] = 0;
        tx_target[cls]        = 8;
        tx_zero[cls]          = 0;
      end
      rx_message = null;
      rx_beat    = 0;
      rx_arrived.delete();
      snoop_held.delete();
      rx_valid   = 0;
      rx_class   = 0;
      rx_flit    = '0;
      link_open  = 0;
      tx_credit  = '0;
      tx_message = null;
      tx_beat    = 0;
      tx_flits   = 0;
      rx_flits   = 0;
    endfunction

    function void to_slice(ca_msg item, longint not_before);
      ca_pending record;
      int        cls;
      record            = new();
      record.message    = item;
      record.not_before = not_before;
      cls               = item.cls;
      rx_queue[cls].push_back(record);
    endfunction

    // Peer snoops to a line wait in the link until released. SNP is not
    // ordered with the other classes, so a snoop may reach the slice long
    // after its request has reached the home.
    function void hold_snoops(logic [39:0] line);
      snoop_held[line] = 1;
    endfunction

    function void release_snoops(logic [39:0] line);
      snoop_held.delete(line);
    endfunction

    // Edge at which a plain Cmp to the slice for the line is due, or 0
    function longint pending_cmp(logic [39:0] line);
      ca_pending waiting [$];
      waiting = rx_queue[CLS_NDR];
      foreach (waiting[index]) begin
        if (waiting[index].message.opcode == NDR_CMP && waiting[index].message.line() == line) begin
          return waiting[index].not_before;
        end
      end
      return 0;
    endfunction

    function bit idle();
      for (int cls = 0; cls < 4; cls++) begin
        if (rx_queue[cls].size() != 0) begin
          return 0;
        end
      end
      return rx_message == null && tx_message == null && rx_arrived.size() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Sampled at an edge: flits and credits from the block
    // ------------------------------------------------------------------------
    function void sample(bit tx_valid, int tx_class, logic [255:0] tx_flit_in,
                         logic [3:0] rx_credit_in);
      ca_msg item;

      // Flits delivered at this edge
      while (rx_arrived.size() != 0) begin
        item        = rx_arrived.pop_front();
        item.t_last = ca_now;
        system.delivered(item);
      end

      // Credits returned by the block
      for (int cls = 0; cls < 4; cls++) begin
        if (rx_credit_in[cls]) begin
          rx_credits[cls]++;
          rx_returned[cls]++;
          link_open = 1;
          if (rx_credits[cls] > RX_DEPTH[cls]) begin
            ca_error($sformatf("block returned credit %0d of class %0d, buffer depth %0d",
                               rx_credits[cls], cls, RX_DEPTH[cls]));
            rx_credits[cls] = RX_DEPTH[cls];
          end
        end
      end

      // Flits from the block
      if (tx_message != null) begin
        if (!tx_valid || tx_class != CLS_DRS) begin
          ca_error("DRS message from the block interrupted before its two data flits");
          tx_message = null;
        end
      end
      if (tx_valid) begin
        tx_flits++;
        if (tx_avail[tx_class] <= 0) begin
          ca_error($sformatf("block sent a class %0d flit with no credit", tx_class));
        end else begin
          tx_avail[tx_class]--;
        end
        if (tx_message != null) begin
          tx_message.data[tx_beat*256 +: 256] = tx_flit_in;
          tx_beat++;
          if (tx_beat == 2) begin
            tx_message.t_last = ca_now;
            system.from_slice(tx_message);
            tx_message = null;
          end
        end else begin
          item         = new();
          item.unpack(tx_class, tx_flit_in);
          item.t_first = ca_now;
          item.t_last  = ca_now;
          item.src     = system.node;
          if (tx_class == CLS_DRS) begin
            if (tx_avail[CLS_DRS] < 2) begin
              ca_error("block started a DRS message with fewer than three credits");
            end
            tx_message = item;
            tx_beat    = 0;
          end else if (tx_class == CLS_NDR) begin
            ca_error($sformatf("block sent an NDR flit: %s", item.text()));
          end else begin
            system.from_slice(item);
          end
        end
      end

      // Grants driven at the previous edge are usable from now on
      for (int cls = 0; cls < 4; cls++) begin
        tx_avail[cls]         += tx_grant_pending[cls];
        tx_grant_pending[cls]  = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Driven after an edge: one flit and the credit pulses
    // ------------------------------------------------------------------------
    function void drive(output bit valid_out, output logic [1:0] class_out,
                        output logic [255:0] flit_out, output logic [3:0] credit_out);
      choose();
      valid_out  = rx_valid;
      class_out  = 2'(rx_class);
      flit_out   = rx_flit;
      credit_out = tx_credit;
    endfunction

    function void choose();
      int        order [4];
      int        cls;
      ca_pending record;

      // Credits toward the block, after it has opened the link
      tx_credit = '0;
      for (int index = 0; index < 4; index++) begin
        if (tx_zero[index] > 0) begin
          tx_zero[index]--;
        end else if (tx_zero_percent > 0 && system.rng.chance(tx_zero_percent)) begin
          tx_zero[index] = system.rng.range(tx_zero_length / 2, tx_zero_length);
        end
        if (link_open && tx_zero[index] == 0 &&
            tx_avail[index] + tx_grant_pending[index] < tx_target[index]) begin
          tx_credit[index]        = 1;
          tx_grant_pending[index] = 1;
          tx_granted[index]++;
        end
      end

      // Continue a data message
      rx_valid = 0;
      if (rx_message != null) begin
        rx_valid = 1;
        rx_class = CLS_DRS;
        rx_flit  = rx_message.data[rx_beat*256 +: 256];
        rx_beat++;
        rx_flits++;
        if (rx_beat == 2) begin
          rx_arrived.push_back(rx_message);
          rx_message = null;
        end
        return;
      end
      if (rx_stall_percent > 0 && system.rng.chance(rx_stall_percent)) begin
        return;
      end

      // Start a message of a class that has credit
      order = '{CLS_SNP, CLS_NDR, CLS_DRS, CLS_HOM};
      for (int shift = system.rng.range(0, 2); shift > 0; shift--) begin
        cls      = order[0];
        order[0] = order[1];
        order[1] = order[2];
        order[2] = cls;
      end
      foreach (order[index]) begin
        cls = order[index];
        if (rx_queue[cls].size() == 0) begin
          continue;
        end
        if (rx_credits[cls] < (cls == CLS_DRS ? 3 : 1)) begin
          continue;
        end
        for (int position = 0; position < rx_queue[cls].size(); position++) begin
          record = rx_queue[cls][position];
          if (record.not_before > ca_now + 1) begin
            continue;
          end
          if (cls == CLS_SNP && snoop_held.exists(record.message.line())) begin
            continue;
          end
          rx_queue[cls].delete(position);
          rx_valid = 1;
          rx_class = cls;
          rx_flit  = record.message.header();
          rx_flits++;
          record.message.t_first = ca_now + 1;
          if (cls == CLS_DRS) begin
            rx_credits[cls] -= 3;
            rx_message = record.message;
            rx_beat    = 0;
          end else begin
            rx_credits[cls]--;
            rx_arrived.push_back(record.message);
          end
          return;
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Ring stop
  // ==========================================================================
  class ca_ring_result;
    int           id;
    int           opcode;
    int           code;
    int           state;
    bit           poison;
    int           cfg_value;
    logic [511:0] data;
    longint       t_req;
    longint       t_rsp;
    longint       t_beat;
    logic [31:0]  raw;
    bit           done;
  endclass

  class ca_ring;
    ca_system      system;
    ca_ring_op     request_queue [$];
    ca_ring_op     presented;
    logic [255:0]  beat_queue [$];
    bit            beat_presented;
    logic [255:0]  beat_value;
    ca_ring_result results [int];
    ca_ring_result read_order [$];
    logic [511:0]  lines_in [$];
    longint        line_first_valid [$];
    int            beats_in;
    logic [255:0]  low_half;
    bit            expect_second;
    longint        first_valid_pending;
    bit            rsp_ready;
    bit            rdata_ready;
    int            rsp_ready_percent;
    int            rdata_ready_percent;
    int            req_gap_percent;
    bit            hold_second_beat;
    int            beats_sent;
    int            outstanding;
    int            next_id;
    bit            last_rsp_valid;
    bit            last_rsp_ready;
    logic [31:0]   last_rsp;
    bit            last_rdata_valid;
    bit            last_rdata_ready;
    logic [255:0]  last_rdata;
    int            rd_rsp_presented;
    int            lines_started;
    int            responses;

    function new(ca_system owner);
      system              = owner;
      rsp_ready_percent   = 100;
      rdata_ready_percent = 100;
      req_gap_percent     = 0;
      hold_second_beat    = 0;
      next_id             = 0;
      clear();
    endfunction

    function void clear();
      request_queue.delete();
      presented      = null;
      beat_queue.delete();
      beat_presented = 0;
      beat_value     = '0;
      read_order.delete();
      lines_in.delete();
      line_first_valid.delete();
      beats_in       = 0;
      expect_second  = 0;
      first_valid_pending = -1;
      rsp_ready      = 0;
      rdata_ready    = 0;
      outstanding    = 0;
      beats_sent     = 0;
      last_rsp_valid = 0;
      last_rsp_ready = 0;
      last_rsp       = '0;
      last_rdata_valid = 0;
      last_rdata_ready = 0;
      last_rdata     = '0;
      rd_rsp_presented = 0;
      lines_started  = 0;
      responses      = 0;
      foreach (results[id]) begin
        if (!results[id].done) begin
          results.delete(id);
        end
      end
    endfunction

    function int allocate_id();
      for (int attempt = 0; attempt < 256; attempt++) begin
        next_id = (next_id + 1) % 256;
        if (!results.exists(next_id) || results[next_id].done) begin
          return next_id;
        end
      end
      return -1;
    endfunction

    function int request(int opcode, logic [45:0] address, logic [15:0] cfg_data,
                         logic [511:0] wdata);
      ca_ring_op     op;
      ca_ring_result result;
      int            id;
      id = allocate_id();
      if (id < 0) begin
        ca_error("bench ran out of ring ids");
        return -1;
      end
      op          = new();
      op.id       = id;
      op.opcode   = opcode;
      op.address  = address;
      op.cfg_data = cfg_data;
      op.wdata    = wdata;
      request_queue.push_back(op);
      result        = new();
      result.id     = id;
      result.opcode = opcode;
      result.done   = 0;
      result.t_beat = -1;
      results[id]   = result;
      outstanding++;
      if (opcode == RING_WB) begin
        beat_queue.push_back(wdata[255:0]);
        beat_queue.push_back(wdata[511:256]);
      end
      return id;
    endfunction

    function bit done(int id);
      return results.exists(id) && results[id].done;
    endfunction

    function bit idle();
      return outstanding == 0 && request_queue.size() == 0 && presented == null;
    endfunction

    // ------------------------------------------------------------------------
    // Sampled at an edge
    // ------------------------------------------------------------------------
    function void sample(bit req_ready, bit wdata_ready, bit rdata_valid, logic [255:0] rdata,
                         bit rsp_valid, logic [31:0] rsp);
      ca_ring_result result;
      int            code;
      int            id;

      // Stable payload while not taken
      if (last_rsp_valid && !last_rsp_ready && (!rsp_valid || rsp != last_rsp)) begin
        ca_error("rs_rsp dropped or changed before its transfer");
      end
      if (last_rdata_valid && !last_rdata_ready && (!rdata_valid || rdata != last_rdata)) begin
        ca_error("rs_rdata dropped or changed before its transfer");
      end
      if (expect_second && !rdata_valid) begin
        ca_error("second beat did not follow the first beat's transfer");
      end
      expect_second = 0;

      // Requests and write beats
      if (presented != null) begin
        if (req_ready) begin
          ca_trace($sformatf("ring request id %0d opcode %0d line %h", presented.id,
                             presented.opcode, presented.line()));
          system.slice.ring_request(presented);
          results[presented.id].t_req = ca_now;
          presented = null;
        end
      end
      if (beat_presented && wdata_ready) begin
        beat_presented = 0;
        beats_sent++;
      end

      // Read beats
      if (rdata_valid && first_valid_pending < 0) begin
        first_valid_pending = ca_now;
      end
      if (rsp_valid && rsp[31:28] == RSP_RD_DATA && !(last_rsp_valid && !last_rsp_ready)) begin
        if (lines_started <= rd_rsp_presented && !rdata_valid) begin
          ca_error("RD_DATA response presented before its first beat");
        end
        rd_rsp_presented++;
      end
      if (rdata_valid && rdata_ready) begin
        if (beats_in == 0) begin
          lines_started++;
          low_half      = rdata;
          beats_in      = 1;
          expect_second = 1;
        end else begin
          lines_in.push_back({rdata, low_half});
          line_first_valid.push_back(first_valid_pending);
          first_valid_pending = -1;
          beats_in = 0;
        end
      end

      // Responses
      if (rsp_valid && rsp_ready) begin
        code = int'(rsp[31:28]);
        id   = int'(rsp[27:20]);
        responses++;
        ca_trace($sformatf("ring response %h", rsp));
        if (!results.exists(id) || results[id].done) begin
          ca_error($sformatf("response %h names id %0d that is not outstanding", rsp, id));
        end else begin
          result           = results[id];
          result.code      = code;
          result.state     = int'(rsp[19:18]);
          result.poison    = rsp[17];
          result.cfg_value = int'(rsp[15:0]);
          result.t_rsp     = ca_now;
          result.raw       = rsp;
          if (code == RSP_RD_DATA) begin
            read_order.push_back(result);
          end else begin
            finish(result, rsp);
          end
        end
      end

      // Pair read responses with their lines, in order
      while (read_order.size() != 0 && lines_in.size() != 0) begin
        result        = read_order.pop_front();
        result.data   = lines_in.pop_front();
        result.t_beat = line_first_valid.pop_front();
        finish(result, result.raw);
      end

      last_rsp_valid   = rsp_valid;
      last_rsp_ready   = rsp_ready;
      last_rsp         = rsp;
      last_rdata_valid = rdata_valid;
      last_rdata_ready = rdata_ready;
      last_rdata       = rdata;
    endfunction

    function void finish(ca_ring_result result, logic [31:0] raw);
      bit known;
      known = system.slice.ring_response(result.code, result.id, result.state, result.poison,
                                         result.cfg_value, result.data, raw);
      result.done = 1;
      outstanding--;
    endfunction

    // ------------------------------------------------------------------------
    // Driven after an edge
    // ------------------------------------------------------------------------
    function void drive(output bit req_valid_out, output logic [79:0] req_out,
                        output bit wdata_valid_out, output logic [255:0] wdata_out,
                        output bit rdata_ready_out, output bit rsp_ready_out);
      choose();
      req_valid_out   = presented != null;
      req_out         = request_word();
      wdata_valid_out = beat_presented;
      wdata_out       = beat_value;
      rdata_ready_out = rdata_ready;
      rsp_ready_out   = rsp_ready;
    endfunction

    function void choose();
      if (presented == null && request_queue.size() != 0) begin
        if (req_gap_percent == 0 || !system.rng.chance(req_gap_percent)) begin
          presented = request_queue.pop_front();
        end
      end
      if (!beat_presented && beat_queue.size() != 0 && !(hold_second_beat && beats_sent % 2 == 1)) begin
        if (req_gap_percent == 0 || !system.rng.chance(req_gap_percent)) begin
          beat_value     = beat_queue.pop_front();
          beat_presented = 1;
        end
      end
      rsp_ready   = rsp_ready_percent >= 100 || system.rng.chance(rsp_ready_percent);
      rdata_ready = rdata_ready_percent >= 100 || system.rng.chance(rdata_ready_percent);
    endfunction

    function logic [79:0] request_word();
      logic [79:0] word;
      word = '0;
      if (presented != null) begin
        word[79:76] = presented.opcode[3:0];
        word[75:68] = presented.id[7:0];
        word[61:46] = presented.cfg_data;
        word[45:0]  = presented.address;
      end
      return word;
    endfunction
  endclass

  // ==========================================================================
  // The system around the slice
  // ==========================================================================
  class ca_system;
    ca_rng       rng;
    ca_golden    golden;
    ca_slice_ref slice;
    ca_home      home;
    ca_link      link;
    ca_ring      ring;
    ca_peer      peers [4];
    ca_event     events [$];
    longint      event_order;
    longint      last_hom_due [5];
    int          node;

    // Traffic and timing settings
    int          peer_delay;
    int          peer_request_lag;
    int          slice_home_lag;
    int          ack_answer_lag;
    int          forward_answer_lag;
    longint      snoop_at;
    int          home_delay;
    int          slice_round_trip;
    bit          fixed_round_trip;
    int          peer_percent;
    int          peer_write_percent;
    int          peer_evict_percent;
    int          ring_percent;
    int          ring_limit;
    int          ring_mix [5];
    logic [39:0] pool [$];
    bit          traffic;
    bit          slice_down;
    logic [39:0] discarded [$];

    function new(longint unsigned seed);
      rng    = new(seed);
      golden = new();
      slice  = new(golden);
      home   = new(this);
      link   = new(this);
      ring   = new(this);
      node   = 0;
      for (int socket = 0; socket < 4; socket++) begin
        peers[socket] = new(socket, this);
      end
      event_order        = 0;
      peer_delay         = 6;
      peer_request_lag   = 0;
      slice_home_lag     = 0;
      ack_answer_lag     = 0;
      forward_answer_lag = 0;
      snoop_at           = 0;
      home_delay         = 6;
      slice_round_trip   = 24;
      fixed_round_trip   = 0;
      peer_percent       = 0;
      peer_write_percent = 0;
      peer_evict_percent = 0;
      ring_percent       = 0;
      ring_limit         = 8;
      ring_mix           = '{40, 20, 20, 10, 10};
      traffic            = 0;
      slice_down         = 0;
      for (int index = 0; index < 5; index++) begin
        last_hom_due[index] = 0;
      end
    endfunction

    function void set_node(int value);
      node       = value;
      slice.node = value;
    endfunction

    // ------------------------------------------------------------------------
    // Message transport
    // ------------------------------------------------------------------------
    function void send(ca_msg item, int delay);
      send_at(item, ca_now + delay);
    endfunction

    function void send_at(ca_msg item, longint due);
      ca_event record;
      int      position;
      if (item.dst == node) begin
        // Data and completions formed while the slice is in reset or
        // initializing belong to transactions that the reset ended
        if (slice_down && item.cls != CLS_SNP) begin
          ca_trace($sformatf("link partner discards %s for the reset slice", item.text()));
          if (item.cls == CLS_DRS) begin
            discarded.push_back(item.line());
          end
          return;
        end
        if (item.cls == CLS_SNP && snoop_at > 0) begin
          due      = snoop_at;
          snoop_at = 0;
        end
        link.to_slice(item, due);
        return;
      end
      if (item.cls == CLS_HOM && item.dst == HOME) begin
        if (due < last_hom_due[item.src]) begin
          due = last_hom_due[item.src];
        end
        last_hom_due[item.src] = due;
      end
      record         = new();
      record.due     = due;
      record.order   = event_order++;
      record.message = item;
      position       = events.size();
      while (position > 0 && events[position - 1].due > due) begin
        position--;
      end
      events.insert(position, record);
    endfunction

    function longint slice_due(longint t_link, bit data);
      longint due;
      due = ca_now + rng.range(1, home_delay);
      if (fixed_round_trip) begin
        due = t_link + slice_round_trip - (data ? 2 : 0);
      end else if (t_link + slice_round_trip > due) begin
        due = t_link + rng.range(slice_round_trip / 2, slice_round_trip);
      end
      return due;
    endfunction

    // A complete message from the block
    function void from_slice(ca_msg item);
      ca_msg copy_item;
      item.src = node;
      ca_trace($sformatf("slice sent %s", item.text()));
      case (item.cls)
        CLS_SNP: begin
          slice.sent_snoop(item);
          for (int target = 0; target < 4; target++) begin
            if (target != node) begin
              copy_item     = item.copy();
              copy_item.src = node;
              copy_item.dst = target;
              send(copy_item, rng.range(1, peer_delay));
            end
          end
        end
        CLS_HOM: begin
          case (item.opcode)
            HOM_RD_DATA, HOM_RD_INV_OWN, HOM_INV_ITOE: slice.sent_request(item);
            HOM_WB_MTOI:                              slice.sent_writeback(item);
            HOM_ACK_CNFLT:                            slice.sent_ack(item);
            HOM_RSP_I, HOM_RSP_S, HOM_RSP_FWD_S, HOM_RSP_FWD_I, HOM_RSP_CNFLT,
            HOM_RSP_IWB:                              slice.sent_response(item);
            default: begin
              ca_error($sformatf("block sent HOM opcode %0d", item.opcode));
              return;
            end
          endcase
          item.dst = HOME;
          send(item, rng.range(1, home_delay) + slice_home_lag);
        end
        CLS_DRS: begin
          if (item.opcode == DRS_WB_I_DATA) begin
            slice.sent_wb_data(item);
            item.dst = HOME;
            send(item, rng.range(1, home_delay));
          end else begin
            slice.sent_forward(item);
            if (item.dnid == node || item.dnid > 3) begin
              ca_error($sformatf("block forwarded data to itself: %s", item.text()));
              return;
            end
            item.dst = item.dnid;
            send(item, rng.range(1, peer_delay));
          end
        end
        default: ;
      endcase
    endfunction

    // A complete message taken by the block
    function void delivered(ca_msg item);
      ca_trace($sformatf("slice took %s", item.text()));
      if (item.cls == CLS_SNP) begin
        slice.snoop_in(item);
      end else begin
        slice.completion_in(item);
      end
    endfunction

    // ------------------------------------------------------------------------
    // One cycle of the system
    // ------------------------------------------------------------------------
    function void step();
      ca_event record;

      // A line forwarded to the reset slice is lost unless a copy remains,
      // judged a cycle later, once the sender has dropped its own
      foreach (discarded[index]) begin
        if (!held_elsewhere(discarded[index])) begin
          golden.slice_lost(discarded[index], home.read(discarded[index]));
        end
      end
      discarded.delete();
      while (events.size() != 0 && events[0].due <= ca_now) begin
        record = events.pop_front();
        if (record.message.dst == HOME) begin
          home.receive(record.message);
        end else begin
          peers[record.message.dst].receive(record.message);
        end
      end
      slice.match_forwards(0);
      if (traffic) begin
        generate_traffic();
      end
    endfunction

    function bit line_free_of_peers(logic [39:0] line);
      for (int socket = 0; socket < 4; socket++) begin
        if (socket != node && !peers[socket].idle_on(line)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit ring_writes_line(logic [39:0] line);
      foreach (slice.ring_ops[id]) begin
        if (slice.ring_ops[id].opcode == RING_WB && slice.ring_ops[id].line() == line) begin
          return 1;
        end
      end
      foreach (ring.request_queue[index]) begin
        if (ring.request_queue[index].opcode == RING_WB &&
            ring.request_queue[index].line() == line) begin
          return 1;
        end
      end
      if (ring.presented != null) begin
        if (ring.presented.opcode == RING_WB && ring.presented.line() == line) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void generate_traffic();
      int          socket;
      int          state;
      int          pick;
      logic [39:0] line;
      if (pool.size() == 0) begin
        return;
      end

      // Peer requests, writes and victims
      if (peer_percent > 0 && rng.chance(peer_percent)) begin
        socket = rng.range(0, 3);
        line   = pool[rng.range(0, pool.size() - 1)];
        if (socket != node && line_free_of_peers(line)) begin
          state = peers[socket].state_of(line);
          pick  = rng.range(0, 99);
          if (state == ST_I) begin
            void'(peers[socket].issue(line, pick < 55 ? HOM_RD_DATA :
                                            pick < 85 ? HOM_RD_INV_OWN : HOM_INV_ITOE));
          end else if (state == ST_S || state == ST_F) begin
            if (pick < 30) begin
              peers[socket].evict(line);
            end else begin
              void'(peers[socket].issue(line, pick < 80 ? HOM_RD_INV_OWN : HOM_INV_ITOE));
            end
          end else if (pick < peer_evict_percent) begin
            peers[socket].evict(line);
          end else if (rng.chance(peer_write_percent)) begin
            peers[socket].write_line(line);
          end
        end
      end

      // Ring requests
      if (ring_percent > 0 && rng.chance(ring_percent) && ring.outstanding < ring_limit) begin
        line = pool[rng.range(0, pool.size() - 1)];
        pick = rng.range(0, 99);
        if (pick < ring_mix[0]) begin
          void'(ring.request(RING_RD, {line, 6'b0}, 16'h0, '0));
        end else if (pick < ring_mix[0] + ring_mix[1]) begin
          void'(ring.request(RING_RD_OWN, {line, 6'b0}, 16'h0, '0));
        end else if (pick < ring_mix[0] + ring_mix[1] + ring_mix[2]) begin
          if (!ring_writes_line(line)) begin
            void'(ring.request(RING_WB, {line, 6'b0}, 16'h0, rng.line_value()));
          end
        end else if (pick < ring_mix[0] + ring_mix[1] + ring_mix[2] + ring_mix[3]) begin
          void'(ring.request(RING_CFG_RD, 46'(rng.range(0, 12)), 16'h0, '0));
        end else begin
          void'(ring.request(rng.range(3, 7), {line, 6'b0}, 16'h0, '0));
        end
      end
    endfunction

    function bit peers_idle();
      for (int socket = 0; socket < 4; socket++) begin
        if (socket != node && !peers[socket].idle()) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit idle();
      return events.size() == 0 && home.idle() && link.idle() && ring.idle() && peers_idle();
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the slice, as its partners see it
    // ------------------------------------------------------------------------
    // A copy of the line at a peer, or data for it on the way
    function bit held_elsewhere(logic [39:0] line);
      for (int socket = 0; socket < 4; socket++) begin
        if (socket != node && (peers[socket].state_of(line) != ST_I || peers[socket].holds_data(line))) begin
          return 1;
        end
      end
      foreach (events[position]) begin
        if (events[position].message.cls == CLS_DRS && events[position].message.line() == line) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // The requester of a forward holds its completion, or has it on the way,
    // and waits for data that only the slice was to send
    function bit completion_given(longint key);
      int nid;
      int tid;
      nid = key_nid(key);
      tid = key_tid(key);
      if (peers[nid].requests.exists(tid) && peers[nid].requests[tid].line == key_line(key) &&
          peers[nid].requests[tid].cmp_in && !peers[nid].requests[tid].data_in) begin
        return 1;
      end
      foreach (events[position]) begin
        if (events[position].message.src == HOME && events[position].message.dst == nid &&
            events[position].message.cls == CLS_NDR && events[position].message.rtid == tid &&
            events[position].message.line() == key_line(key)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void slice_reset();
      ca_snoop_record record;
      ca_snoop_record waiting [$];
      ca_pending      queued  [$];
      ca_msg          item;
      logic [39:0]    line;
      logic [39:0]    touched [$];
      longint         owed    [$];
      bit             forwarded;
      slice_down = 1;

      // Snoops that the block had taken or was about to take: answered RspI
      foreach (slice.snoops[key]) begin
        waiting = slice.snoops[key];
        foreach (waiting[index]) begin
          record = waiting[index];
          home.answer_for_slice(node, record.snoop.rnid, record.snoop.rtid,
                                record.snoop.line(), 0);
          touched.push_back(record.snoop.line());
        end
      end
      for (int cls = 0; cls < 4; cls++) begin
        queued = link.rx_queue[cls];
        foreach (queued[index]) begin
          item = queued[index].message;
          if (cls == CLS_SNP) begin
            home.answer_for_slice(node, item.rnid, item.rtid, item.line(), 0);
          end else if (cls == CLS_NDR && item.opcode != NDR_CMP) begin
            home.answer_for_slice(node, item.fwd_nid, item.fwd_tid, item.line(), 0);
          end
          touched.push_back(item.line());
        end
      end
      if (link.rx_message != null) begin
        touched.push_back(link.rx_message.line());
      end
      foreach (link.rx_arrived[index]) begin
        item = link.rx_arrived[index];
        if (item.cls == CLS_SNP) begin
          home.answer_for_slice(node, item.rnid, item.rtid, item.line(), 0);
        end
      end

      // Forwards whose data never left the block completely: a response in
      // flight to the home counts as RspI
      foreach (events[position]) begin
        item = events[position].message;
        if (item.src == node && item.cls == CLS_HOM &&
            (item.opcode == HOM_RSP_FWD_S || item.opcode == HOM_RSP_FWD_I)) begin
          if (slice.forwards.exists(message_key(item.rnid, item.rtid, item.line())) &&
              !slice.forwards[message_key(item.rnid, item.rtid, item.line())].data_seen) begin
            item.opcode = HOM_RSP_I;
          end
        end
      end
      foreach (slice.forwards[key]) begin
        if (!slice.forwards[key].data_seen && slice.forwards[key].response >= 0) begin
          if (completion_given(key)) begin
            owed.push_back(key);
          end
          home.answer_for_slice(node, key_nid(key), key_tid(key), key_line(key), 1);
          touched.push_back(key_line(key));
        end
      end
      home.slice_reset(node);

      // The slice's own transactions in flight to the home are dropped. Its
      // answers to the peers' requests stay.
      for (int position = events.size() - 1; position >= 0; position--) begin
        item = events[position].message;
        if (item.src == node && item.dst == HOME &&
            (item.cls == CLS_DRS || item.opcode <= HOM_WB_MTOI || item.opcode == HOM_ACK_CNFLT)) begin
          events.delete(position);
        end else if (item.src == node && item.cls == CLS_SNP) begin
          events.delete(position);
        end else if (item.dst == HOME && item.cls == CLS_HOM && item.rnid == node &&
                     item.opcode >= HOM_RSP_I && item.opcode <= HOM_RSP_IWB) begin
          events.delete(position);
        end
      end

      // Lines that only the slice held modified fall back to memory
      foreach (slice.may[line_key]) begin
        if ((slice.may[line_key] & (1 << ST_M)) != 0 || golden.has_pending(line_key)) begin
          touched.push_back(line_key);
        end
      end
      foreach (slice.ring_ops[id]) begin
        touched.push_back(slice.ring_ops[id].line());
      end
      foreach (touched[index]) begin
        line      = touched[index];
        forwarded = held_elsewhere(line);
        if (!forwarded) begin
          golden.slice_lost(line, home.read(line));
        end else begin
          golden.clear_pending(line);
        end
      end

      // A forward whose requester already has its completion: the home takes
      // the owed data as RspI and sends memory's line, the modified one lost
      foreach (owed[index]) begin
        item          = new();
        item.cls      = CLS_DRS;
        item.opcode   = peers[key_nid(owed[index])].requests[key_tid(owed[index])].opcode == HOM_RD_DATA ?
                        DRS_DATA_S : DRS_DATA_E;
        item.rnid     = key_nid(owed[index]);
        item.dnid     = key_nid(owed[index]);
        item.rtid     = key_tid(owed[index]);
        item.address  = {key_line(owed[index]), 6'b0};
        item.with_cmp = 0;
        item.data     = home.read(key_line(owed[index]));
        ca_trace($sformatf("home sends the data that the reset slice owed: %s", item.text()));
        home.send_to(key_nid(owed[index]), item, ca_now + 1);
      end

      // Old traffic to the block is dropped
      link.clear();
      ring.clear();
      slice.reset();
      home.reevaluate_all();
    endfunction
  endclass

endpackage
