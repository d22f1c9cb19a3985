// ============================================================================
// ca_tracker.sv  Tracker entries, message sequencing and fill queue
// ============================================================================

module ca_tracker
  import ca_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   node_id,

  // Address match of the lookup in A1, and that lookup in A2 if it acts
  input  lookup_t      match_lookup,
  input  lookup_t      acting_lookup,
  input  logic [7:0]   lock_set,
  output logic         match_miss,
  output logic         match_writeback,
  output logic         match_fill,
  output logic [11:0]  locked_ways,

  // Allocation at A3
  output logic         free_one,
  output logic         free_two,
  output logic         miss_entry_free,
  output logic [5:0]   free_first,
  output logic [5:0]   free_second,
  input  logic         allocate,
  input  logic [3:0]   allocate_opcode,
  input  line_t        allocate_line,
  input  logic [7:0]   allocate_ring_id,
  input  logic [3:0]   allocate_way,
  input  logic         allocate_writeback,
  input  line_t        allocate_victim,
  input  logic [5:0]   allocate_miss_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   allocate_writeback_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // Victim halves from the data-out stage
  input  logic         buffer_lower,
  input  logic         buffer_upper,
  // Entry numbers are six bits wide for every tracker size
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   buffer_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] buffer_data,

  // Ring write line of a WB that missed
  input  logic         line_valid,
  input  logic [511:0] line,
  input  logic [19:0]  line_check,
  output logic         line_pop,
  output logic         ring_line_pending,

  // Link receive heads
  input  logic         completion_valid,
  input  logic [77:0]  completion_header,
  output logic         completion_pop,
  input  logic         data_valid,
  input  logic [255:0] data_flit,
  input  logic         data_is_header,
  output logic         data_pop,

  // Link transmit queues
  output logic         snoop_push,
  output logic [255:0] snoop_flit,
  output logic         hom_push,
  output logic [255:0] hom_flit,
  input  logic [3:0]   hom_free,
  input  logic [4:0]   hom_pending,
  input  logic         hom_taken,
  output logic         drs_push,
  output logic [255:0] drs_flit,
  input  logic [2:0]   drs_free,
  input  logic [4:0]   drs_pending,
  input  logic         drs_busy,
  input  logic         snoop_valid,
  output logic         drs_want,
  output logic [1:0]   drs_remaining,

  // Fill queue towards the lookup
  output logic         fill_valid,
  output logic [1:0]   fill_slot,
  output line_t        fill_line,
  output logic [63:0]  fill_tag_word,
  output logic [3:0]   fill_way,
  output logic [3:0]   fill_opcode,
  output logic [7:0]   fill_ring_id,
  output logic [511:0] fill_data [FILL_SLOTS],
  input  logic         fill_issue,
  input  logic         fill_retire,

  // State updates after a forwarded request
  output logic         update_valid,
  output logic [5:0]   update_entry,
  output line_t        update_line,
  output logic [3:0]   update_opcode,
  input  logic         update_done,
  // Entry numbers are six bits wide for every tracker size
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   update_done_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         tracker_idle
);

  // One entry beyond TRACKER_ENTRIES is kept for the writeback of a
  // SnpInvItoE that finds a modified line. With every other entry held by
  // misses that wait on peer requests, that snoop would otherwise wait for
  // an entry at the head of the snoop queue, and the peers' snoops behind it
  // would never be answered. It never holds a miss, so it is built without
  // the miss logic.
  localparam int N     = TRACKER_ENTRIES + 1;
  localparam int EB    = $clog2(N);
  localparam int SPARE = TRACKER_ENTRIES;

  // Entry numbers are six bits outside the tracker
  typedef logic [EB-1:0] index_t;

  // ==========================================================================
  // Entry outputs
  // ==========================================================================
  logic [N-1:0] valid;
  logic [N-1:0] releasing;
  logic [N-1:0] ending;
  logic [N-1:0] writeback;
  logic [N-1:0] forwarding;
  logic [N-1:0] match;
  logic [N-1:0] want_request;
  logic [N-1:0] want_ack;
  logic [N-1:0] want_response;
  logic [N-1:0] want_message;
  logic [N-1:0] want_copy;
  logic [N-1:0] copy_near;
  logic [N-1:0] want_update;
  logic [N-1:0] needs_line;
  logic [N-1:0] fill_pending;
  logic [11:0]  entry_lock [N];
  logic [3:0]   opcode [N];
  logic [3:0]   request_opcode [N];
  line_t        entry_line [N];
  logic [7:0]   ring_id [N];
  logic [3:0]   way [N];
  logic [2:0]   installed_state [N];
  logic [3:0]   response_opcode [N];
  logic [3:0]   data_opcode [N];
  logic [3:0]   entry_update_opcode [N];
  logic [1:0]   forward_nid [N];
  logic [7:0]   forward_tid [N];
  logic [255:0] lower [N];
  logic [255:0] upper [N];
  logic [9:0]   lower_check [N];
  logic [9:0]   upper_check [N];

  // Strobes to the entries
  logic [N-1:0] allocate_entry;
  logic [N-1:0] allocate_writeback_entry_select;
  logic [N-1:0] request_sent;
  logic [N-1:0] ack_sent;
  logic [N-1:0] response_sent;
  logic [N-1:0] message_sent;
  logic [N-1:0] copy_done;
  logic [N-1:0] entry_update_done;
  logic [N-1:0] data_header;
  logic [N-1:0] completion;
  logic [N-1:0] write_lower;
  logic [N-1:0] write_upper;
  logic [255:0] lower_bus;
  logic [255:0] upper_bus;
  logic [9:0]   lower_bus_check;
  logic [9:0]   upper_bus_check;

  // ==========================================================================
  // Lowest index of a request vector
  // ==========================================================================
  // Each bit looks at all lower bits at once, so that the choice is a
  // balanced tree rather than a chain through every entry.
  function automatic logic [N-1:0] first_one(input logic [N-1:0] request);
    logic [N-1:0] first;
    for (int entry = 0; entry < N; entry++) begin
      first[entry] = request[entry] && (request & ((N'(1) << entry) - N'(1))) == '0;
    end
    return first;
  endfunction

  function automatic index_t first_of(input logic [N-1:0] request);
    logic [N-1:0] first;
    index_t       index;
    first = first_one(request);
    index = '0;
    for (int entry = 0; entry < N; entry++) begin
      index |= first[entry] ? EB'(entry) : '0;
    end
    return index;
  endfunction

  // ==========================================================================
  // Free entries
  // ==========================================================================
  // Entries chosen at A3 become valid at A4 and are not free in between.
  // An entry that ends at the next edge is free for a choice made now,
  // because the choice takes effect an edge later.
  logic [N-1:0] free;
  logic [N-1:0] claimed;
  logic [N-1:0] available;
  logic         snoop_choice;
  logic [N-1:0] free_after_first;
  index_t       free_first_index;
  index_t       free_second_index;

  // The spare entry is offered only to a snoop in A2
  always_ff @(posedge clk) begin
    snoop_choice <= match_lookup.valid && match_lookup.source == SOURCE_SNOOP;
  end

  assign available        = (~valid | releasing) & ~claimed;
  assign free             = snoop_choice ? available : available & ~(N'(1) << SPARE);

  // A ring miss that found no entry starts again once one is free, or once
  // a miss has its completion and lower half in, so that its A2 meets that
  // entry's end. The free term is a cycle late, which at worst costs one
  // more attempt.
  logic entry_was_free;

  always_ff @(posedge clk) begin
    entry_was_free <= (available & ~(N'(1) << SPARE)) != '0;
  end

  assign miss_entry_free = entry_was_free || ending != '0;
  assign free_first_index = first_of(free);
  assign free_first       = 6'(free_first_index);
  assign free_after_first = free & ~(N'(1) << free_first_index);
  assign free_second_index = first_of(free_after_first);
  assign free_second      = 6'(free_second_index);
  assign free_one         = free != '0;
  assign free_two         = free_after_first != '0;

  always_comb begin
    allocate_entry           = '0;
    allocate_writeback_entry_select = '0;
    if (allocate) begin
      allocate_entry[EB'(allocate_miss_entry)] = 1'b1;
    end
    if (allocate_writeback) begin
      allocate_entry[EB'(allocate_writeback_entry)]           = 1'b1;
      allocate_writeback_entry_select[EB'(allocate_writeback_entry)] = 1'b1;
    end
  end

  assign claimed = allocate_entry;

  // ==========================================================================
  // Line buffer write buses
  // ==========================================================================
  // Victim halves are registered once after the data-out stage, then go
  // first. The ring line of a WB miss needs both buses; received data waits
  // in the link queue.
  logic         victim_lower;
  logic         victim_upper;
  index_t       victim_entry;
  logic [255:0] victim_data;
  logic         victim_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_lower <= 1'b0;
      victim_upper <= 1'b0;
    end else begin
      victim_lower <= buffer_lower;
      victim_upper <= buffer_upper;
    end
  end

  ca_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (buffer_lower | buffer_upper),
    .test_enable (scan_en),
    .gated_clk   (victim_clock)
  );

  always_ff @(posedge victim_clock) begin
    victim_entry <= EB'(buffer_entry);
    victim_data  <= buffer_data;
  end

  index_t       line_entry;
  logic         ring_load;
  logic [1:0]   receive_step;
  index_t       receive_entry;
  logic         receive_lower;
  logic         receive_upper;

  assign ring_line_pending = needs_line != '0;
  assign line_entry        = first_of(needs_line);
  assign ring_load         = ring_line_pending && line_valid && !victim_lower && !victim_upper;
  assign line_pop          = ring_load;

  assign receive_lower = data_valid && !data_is_header && receive_step == 2'd1 && !victim_lower && !ring_load;
  assign receive_upper = data_valid && !data_is_header && receive_step == 2'd2 && !victim_upper && !ring_load;

  always_comb begin
    lower_bus   = data_flit;
    upper_bus   = data_flit;
    write_lower = '0;
    write_upper = '0;
    if (victim_lower) begin
      lower_bus                 = victim_data;
      write_lower[victim_entry] = 1'b1;
    end else if (ring_load) begin
      lower_bus               = line[255:0];
      write_lower[line_entry] = 1'b1;
    end else if (receive_lower) begin
      write_lower[receive_entry] = 1'b1;
    end

    if (victim_upper) begin
      upper_bus                 = victim_data;
      write_upper[victim_entry] = 1'b1;
    end else if (ring_load) begin
      upper_bus               = line[511:256];
      write_upper[line_entry] = 1'b1;
    end else if (receive_upper) begin
      write_upper[receive_entry] = 1'b1;
    end
  end

  // Check bits of a received or ring line, kept with the line for its fill.
  // The lookup keeps those of the ring line at the head.
  logic [9:0] flit_check;

  ca_secded_data_encode u_encode_flit (
    .data  (data_flit),
    .check (flit_check)
  );

  assign lower_bus_check = ring_load ? line_check[9:0] : flit_check;
  assign upper_bus_check = ring_load ? line_check[19:10] : flit_check;

  // ==========================================================================
  // Link receive: data messages and completions
  // ==========================================================================
  logic receive_header;

  assign receive_header = data_valid && data_is_header && receive_step == 2'd0;
  assign data_pop       = receive_header | receive_lower | receive_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_step <= '0;
    end else if (receive_header) begin
      receive_step <= 2'd1;
    end else if (receive_lower) begin
      receive_step <= 2'd2;
    end else if (receive_upper) begin
      receive_step <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (receive_header) begin
      receive_entry <= data_flit[HDR_RTID_LSB +: EB];
    end
  end

  assign completion_pop = completion_valid;

  always_comb begin
    data_header = '0;
    completion  = '0;
    if (receive_header) begin
      data_header[data_flit[HDR_RTID_LSB +: EB]] = 1'b1;
    end
    if (completion_valid) begin
      completion[completion_header[HDR_RTID_LSB +: EB]] = 1'b1;
    end
  end

  // ==========================================================================
  // Snoops and requests to the home
  // ==========================================================================
  // The snoop of a miss leaves in the cycle its entry is chosen, one cycle
  // ahead of the request to the home; the lookup reserved its slot.
  logic [N-1:0] want_hom;
  index_t       hom_entry;
  logic [N-1:0] hom_pick;
  logic         hom_request;
  logic         hom_ack;
  line_t        hom_line;
  logic [3:0]   hom_request_opcode;
  logic [3:0]   hom_response_opcode;
  logic [1:0]   hom_forward_nid;
  logic [7:0]   hom_forward_tid;

  assign snoop_push = allocate;

  always_comb begin
    snoop_flit = header(allocate_opcode, node_id, 2'd0, 8'(allocate_miss_entry), allocate_line);
    snoop_flit[HDR_TARGETS_LSB +: 4] = ~(4'd1 << node_id);
  end

  // The sender is chosen a cycle ahead, so that its fields come from a
  // register on the way into the link's transmit register. The choice is
  // made among the entries that want the HOM port and are not served in
  // this cycle, and the miss entry being chosen, whose request is due in
  // the next cycle. Any other new want waits one cycle more, and a chosen
  // entry that no longer wants sends nothing in its cycle.
  logic [N-1:0] hom_next;
  logic [N-1:0] hom_choice;

  assign want_hom = want_request | want_ack | want_response;
  assign hom_next = (want_hom & ~(hom_push ? hom_pick : '0)) | (allocate_entry & ~allocate_writeback_entry_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hom_choice <= '0;
    end else begin
      hom_choice <= first_one(hom_next);
    end
  end

  assign hom_entry = first_of(hom_choice);
  assign hom_pick  = hom_choice & want_hom;
  assign hom_push  = hom_pick != '0 && !hom_taken && 5'(hom_free) >= hom_pending + 5'd1;

  // The sender's fields are selected one-hot, which keeps an index decoder
  // off the path into the link's transmit register.
  always_comb begin
    hom_request         = (hom_choice & want_request) != '0;
    hom_ack             = (hom_choice & want_ack) != '0;
    hom_line            = '0;
    hom_request_opcode  = '0;
    hom_response_opcode = '0;
    hom_forward_nid     = '0;
    hom_forward_tid     = '0;
    for (int entry = 0; entry < N; entry++) begin
      hom_line            |= hom_choice[entry] ? entry_line[entry] : '0;
      hom_request_opcode  |= hom_choice[entry] ? request_opcode[entry] : '0;
      hom_response_opcode |= hom_choice[entry] ? response_opcode[entry] : '0;
      hom_forward_nid     |= hom_choice[entry] ? forward_nid[entry] : '0;
      hom_forward_tid     |= hom_choice[entry] ? forward_tid[entry] : '0;
    end
  end

  // Ring opcodes RD, RD_OWN and WB equal the home request opcodes
  always_comb begin
    if (hom_request) begin
      hom_flit = header(hom_request_opcode, node_id, 2'd0, 8'(hom_entry), hom_line);
    end else if (hom_ack) begin
      hom_flit = header(HOM_ACK_CNFLT, node_id, 2'd0, 8'(hom_entry), hom_line);
    end else begin
      hom_flit = header(hom_response_opcode, hom_forward_nid, 2'd0, hom_forward_tid, hom_line);
    end
  end

  always_comb begin
    request_sent  = '0;
    ack_sent      = '0;
    response_sent = '0;
    if (hom_push) begin
      if (hom_request) begin
        request_sent = hom_pick;
      end else if (hom_ack) begin
        ack_sent = hom_pick;
      end else begin
        response_sent = hom_pick;
      end
    end
  end

  // ==========================================================================
  // Buffer reader: copy into the fill queue, or a data message
  // ==========================================================================
  logic         reader_active;
  logic         reader_message;
  index_t       reader_entry;
  logic [N-1:0] reader_select;
  logic [1:0]   reader_step;
  index_t       message_entry;
  index_t       copy_entry;
  logic [N-1:0] copy_select;
  logic         start_message;
  logic         start_copy;
  logic         fill_full;
  logic         fill_empty;
  logic [255:0] read_bus;
  logic [9:0]   read_check;

  assign message_entry = first_of(want_message);
  assign copy_entry    = first_of(want_copy);
  assign copy_select   = first_one(want_copy);
  // The lookup arbiter sees a waiting message a cycle late, through a
  // register, and holds back forwarding snoops from then on. While a snoop
  // waits at the head of its queue, a message therefore starts only once
  // it has waited a cycle, so that no snoop issued in the same cycle can
  // forward into its flits, and no copy starts in that cycle either.
  logic message_waits;
  logic message_held;

  assign message_waits = !reader_active && want_message != '0;
  assign message_held  = message_waits && !drs_want && snoop_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drs_want <= 1'b0;
    end else begin
      drs_want <= message_waits;
    end
  end

  assign start_message = message_waits && !message_held && !drs_busy && 5'(drs_free) >= drs_pending + 5'd3;
  assign start_copy    = !reader_active && !start_message && !message_held && want_copy != '0 && !fill_full;

  // The lower half loads into the fill queue whenever a copy may start,
  // from registers alone, because the slot's clock gate sits early in the
  // clock tree. Only a started copy writes the upper half and makes the
  // slot valid, so a load without a copy leaves a free slot's data.
  logic copy_may_start;

  assign copy_may_start = !reader_active && !fill_full && copy_near != '0;

  // Reader state of the next cycle
  logic         next_active;
  logic         next_message;
  logic [1:0]   next_step;
  logic [N-1:0] next_select;
  logic         next_upper;

  always_comb begin
    next_active  = reader_active && !(reader_step == 2'd3 || (!reader_message && reader_step == 2'd1));
    next_message = reader_message;
    next_step    = reader_step + 2'd1;
    next_select  = reader_select;
    if (start_message || start_copy) begin
      next_active  = 1'b1;
      next_message = start_message;
      next_step    = 2'd1;
      next_select  = start_message ? N'(1) << message_entry : copy_select;
    end
    next_upper = next_active && (next_message ? next_step == 2'd3 : next_step == 2'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
    end else begin
      reader_active <= next_active;
    end
  end

  always_ff @(posedge clk) begin
    reader_message <= next_message;
    reader_select  <= next_select;
    reader_step    <= next_step;
    if (start_message || start_copy) begin
      reader_entry <= start_message ? message_entry : copy_entry;
    end
  end

  // Counted whole until the last flit has left the output register
  assign drs_remaining = (reader_active && reader_message) || drs_push ? 2'd3 : 2'd0;

  // Copy: lower half at the start, upper half next. Message: the entry is
  // chosen at the start, then header, lower half and upper half follow. The
  // entry is selected one-hot, with one select per entry and half that is
  // registered with the reader's state, and so is the end of a copy. Only
  // the first half of a copy is selected by the copy choice itself.
  logic [N-1:0] lower_pick;
  logic [N-1:0] upper_pick;
  logic [N-1:0] copy_pick;
  logic [N-1:0] read_lower_select;
  logic [N-1:0] read_upper_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_pick <= '0;
      upper_pick <= '0;
      copy_pick  <= '0;
    end else begin
      lower_pick <= next_active && !next_upper ? next_select : '0;
      upper_pick <= next_upper ? next_select : '0;
      copy_pick  <= next_active && !next_message ? next_select : '0;
    end
  end

  // A message reads through the registered picks alone, so the copy
  // choice of the same cycle stays off the path into its flit register.
  logic [255:0] pick_bus;
  logic [255:0] copy_bus;

  always_comb begin
    read_lower_select = lower_pick | (reader_active ? '0 : copy_select);
    read_upper_select = upper_pick;
    pick_bus          = '0;
    copy_bus          = '0;
    read_check        = '0;
    for (int entry = 0; entry < N; entry++) begin
      pick_bus   |= {256{lower_pick[entry]}} & lower[entry];
      pick_bus   |= {256{upper_pick[entry]}} & upper[entry];
      copy_bus   |= {256{!reader_active && copy_select[entry]}} & lower[entry];
      read_check |= {10{read_lower_select[entry]}} & lower_check[entry];
      read_check |= {10{read_upper_select[entry]}} & upper_check[entry];
    end
    read_bus = pick_bus | copy_bus;
  end

  // Message flits leave through a register, which keeps the copy's entry
  // choice out of the link's transmit path
  logic         message_push;
  logic [255:0] message_flit;
  logic         message_clock;

  ca_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (message_push),
    .test_enable (scan_en),
    .gated_clk   (message_clock)
  );

  always_ff @(posedge message_clock) begin
    drs_flit <= message_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drs_push <= 1'b0;
    end else begin
      drs_push <= message_push;
    end
  end

  always_comb begin
    message_push = 1'b0;
    message_flit = pick_bus;
    message_sent = '0;
    copy_done    = '0;
    if (reader_active && reader_message && reader_step == 2'd1) begin
      message_push = 1'b1;
      if (writeback[reader_entry]) begin
        message_flit = header(DRS_WB_IDATA, node_id, 2'd0, 8'(reader_entry), entry_line[reader_entry]);
      end else begin
        message_flit = header(data_opcode[reader_entry], forward_nid[reader_entry], forward_nid[reader_entry],
                              forward_tid[reader_entry], entry_line[reader_entry]);
      end
    end else if (reader_active && reader_message) begin
      message_push = 1'b1;
      if (reader_step == 2'd3) begin
        message_sent = reader_select;
      end
    end else if (reader_active) begin
      copy_done = copy_pick;
    end
  end

  // ==========================================================================
  // Fill queue
  // ==========================================================================
  logic [FILL_SLOTS-1:0] slot_valid;
  logic                  slot_match;
  logic [11:0]           fill_lock;
  logic [5:0]            slot_owner [FILL_SLOTS];
  index_t                writer;

  line_t      writer_line;
  logic [2:0] writer_state;
  logic [3:0] writer_way;
  logic [3:0] writer_opcode;
  logic [7:0] writer_ring_id;

  assign writer = reader_entry;

  // The copied entry's fields are registered as the copy starts, so that
  // the fill queue's new tag check and slot fields come from flip-flops
  // when the upper half is written in the next cycle.
  always_ff @(posedge clk) begin
    if (start_copy) begin
      writer_line    <= '0;
      writer_state   <= '0;
      writer_way     <= '0;
      writer_opcode  <= '0;
      writer_ring_id <= '0;
      for (int entry = 0; entry < N; entry++) begin
        if (copy_select[entry]) begin
          writer_line    <= entry_line[entry];
          writer_state   <= installed_state[entry];
          writer_way     <= way[entry];
          writer_opcode  <= opcode[entry];
          writer_ring_id <= ring_id[entry];
        end
      end
    end
  end

  ca_fill_queue u_fill_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_lower   (copy_may_start),
    .write_upper   (reader_active && !reader_message),
    .write_data    (read_bus),
    .write_check   (read_check),
    .write_line    (writer_line),
    .write_state   (writer_state),
    .write_way     (writer_way),
    .write_opcode  (writer_opcode),
    .write_ring_id (writer_ring_id),
    .write_owner   (6'(writer)),
    .full          (fill_full),
    .empty         (fill_empty),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_line     (fill_line),
    .fill_tag_word (fill_tag_word),
    .fill_way      (fill_way),
    .fill_opcode   (fill_opcode),
    .fill_ring_id  (fill_ring_id),
    .fill_data     (fill_data),
    .fill_issue    (fill_issue),
    .fill_retire   (fill_retire),
    .match_lookup  (match_lookup),
    .lock_set      (lock_set),
    .match         (slot_match),
    .locked_way    (fill_lock),
    .slot_valid    (slot_valid),
    .slot_owner    (slot_owner)
  );

  // Registered: a forwarded request reaches an entry only after its
  // AckCnflt, so never in the cycle after its copy
  always_ff @(posedge clk) begin
    fill_pending <= '0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      if (slot_valid[slot]) begin
        fill_pending[EB'(slot_owner[slot])] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // State updates
  // ==========================================================================
  // The request is registered, and dropped for a cycle when a state update
  // leaves A2, so that the entry just served is not chosen twice.
  index_t       update_index;
  logic [N-1:0] update_pick;
  line_t        update_pick_line;
  logic [3:0]   update_pick_opcode;

  assign update_index = first_of(want_update);
  assign update_pick  = first_one(want_update);

  always_comb begin
    update_pick_line   = '0;
    update_pick_opcode = '0;
    for (int entry = 0; entry < N; entry++) begin
      update_pick_line   |= update_pick[entry] ? entry_line[entry] : '0;
      update_pick_opcode |= update_pick[entry] ? entry_update_opcode[entry] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= want_update != '0 && !update_done;
    end
  end

  always_ff @(posedge clk) begin
    update_entry  <= 6'(update_index);
    update_line   <= update_pick_line;
    update_opcode <= update_pick_opcode;
  end

  always_comb begin
    entry_update_done = '0;
    if (update_done) begin
      entry_update_done[EB'(update_done_entry)] = 1'b1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    ca_tracker_entry #(
      .WRITEBACK_ONLY (entry == SPARE)
    ) u_entry (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .allocate           (allocate_entry[entry]),
      .allocate_writeback (allocate_writeback_entry_select[entry]),
      .allocate_opcode    (allocate_opcode),
      .allocate_line      (allocate_writeback_entry_select[entry] || entry == SPARE ? allocate_victim : allocate_line),
      .allocate_ring_id   (allocate_ring_id),
      .allocate_way       (allocate_way),
      .match_lookup       (match_lookup),
      .acting_lookup      (acting_lookup),
      .lock_set           (lock_set),
      .snoop_held         (match_fill),
      .match              (match[entry]),
      .locked_way         (entry_lock[entry]),
      .request_sent       (request_sent[entry]),
      .ack_sent           (ack_sent[entry]),
      .response_sent      (response_sent[entry]),
      .message_sent       (message_sent[entry]),
      .copy_done          (copy_done[entry]),
      .update_done        (entry_update_done[entry]),
      .data_header        (data_header[entry]),
      .data_flit          (data_flit[77:0]),
      .completion         (completion[entry]),
      .completion_header  (completion_header),
      .write_lower        (write_lower[entry]),
      .write_upper        (write_upper[entry]),
      .lower_bus          (lower_bus),
      .upper_bus          (upper_bus),
      .lower_bus_check    (lower_bus_check),
      .upper_bus_check    (upper_bus_check),
      .fill_pending       (fill_pending[entry]),
      .valid              (valid[entry]),
      .releasing          (releasing[entry]),
      .ending             (ending[entry]),
      .writeback          (writeback[entry]),
      .forwarding         (forwarding[entry]),
      .want_request       (want_request[entry]),
      .want_ack           (want_ack[entry]),
      .want_response      (want_response[entry]),
      .want_message       (want_message[entry]),
      .want_copy          (want_copy[entry]),
      .copy_near          (copy_near[entry]),
      .want_update        (want_update[entry]),
      .needs_line         (needs_line[entry]),
      .opcode             (opcode[entry]),
      .request_opcode     (request_opcode[entry]),
      .line               (entry_line[entry]),
      .ring_id            (ring_id[entry]),
      .way                (way[entry]),
      .installed_state    (installed_state[entry]),
      .response_opcode    (response_opcode[entry]),
      .data_opcode        (data_opcode[entry]),
      .update_opcode      (entry_update_opcode[entry]),
      .forward_nid        (forward_nid[entry]),
      .forward_tid        (forward_tid[entry]),
      .lower              (lower[entry]),
      .upper              (upper[entry]),
      .lower_check        (lower_check[entry]),
      .upper_check        (upper_check[entry])
    );
  end

  // ==========================================================================
  // Match results and locked ways
  // ==========================================================================
  // An entry that is answering a Cmp_Fwd message counts as a fill match
  always_comb begin
    match_miss      = 1'b0;
    match_writeback = 1'b0;
    match_fill      = slot_match;
    locked_ways     = fill_lock;
    for (int entry = 0; entry < N; entry++) begin
      match_miss      |= match[entry] && !writeback[entry] && !forwarding[entry];
      match_writeback |= match[entry] && writeback[entry];
      match_fill      |= match[entry] && forwarding[entry];
      locked_ways     |= entry_lock[entry];
    end
  end

  assign tracker_idle = valid == '0 && fill_empty;

  // ==========================================================================
  // Checks
  // ==========================================================================
  spare_never_missed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    allocate |-> allocate_miss_entry != 6'(SPARE));

  writer_fields_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reader_active && !reader_message |-> writer_line == entry_line[reader_entry]
                                         && writer_state == installed_state[reader_entry]
                                         && writer_way == way[reader_entry]
                                         && writer_opcode == opcode[reader_entry]
                                         && writer_ring_id == ring_id[reader_entry]);

endmodule
