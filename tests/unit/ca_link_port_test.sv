// ============================================================================
// ca_link_port_test.sv  Unit test of the link port
// ============================================================================

module ca_link_port_test;

  localparam int CYCLES      = 24000;
  localparam int DRAIN_START = CYCLES - 800;
  localparam int RESETS      = 3;
  localparam int RESET_AFTER [RESETS] = '{6000, 11000, 16000};
  localparam int RESET_LENGTH = 6;
  localparam int INIT_LENGTH  = 40;

  localparam int SNP = 0;
  localparam int HOM = 1;
  localparam int NDR = 2;
  localparam int DRS = 3;

  localparam int RX_DEPTH [4] = '{4, 0, 4, 6};

  typedef struct packed {
    logic [255:0] flit;
    logic         is_header;
    logic [31:0]  edge_number;
  } entry_t;

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         rst_n;
  logic         init_done;
  logic         lnk_rx_valid;
  logic [1:0]   lnk_rx_class;
  logic [255:0] lnk_rx_flit;
  logic [3:0]   lnk_rx_credit;
  logic         lnk_tx_valid;
  logic [1:0]   lnk_tx_class;
  logic [255:0] lnk_tx_flit;
  logic [3:0]   lnk_tx_credit;
  logic         snoop_valid;
  logic [77:0]  snoop_header;
  logic         snoop_pop;
  logic         completion_valid;
  logic [77:0]  completion_header;
  logic         completion_pop;
  logic         data_valid;
  logic [255:0] data_flit;
  logic         data_is_header;
  logic         data_pop;
  logic [1:0]   hom_push;
  logic [255:0] hom_flit0;
  logic [255:0] hom_flit1;
  logic [3:0]   hom_free;
  logic         snoop_push;
  logic [255:0] snoop_flit;
  logic [2:0]   snoop_free;
  logic         drs_push;
  logic [255:0] drs_flit;
  logic [2:0]   drs_free;

  ca_link_port u_link (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .lnk_rx_valid      (lnk_rx_valid),
    .lnk_rx_class      (lnk_rx_class),
    .lnk_rx_flit       (lnk_rx_flit),
    .lnk_rx_credit     (lnk_rx_credit),
    .lnk_tx_valid      (lnk_tx_valid),
    .lnk_tx_class      (lnk_tx_class),
    .lnk_tx_flit       (lnk_tx_flit),
    .lnk_tx_credit     (lnk_tx_credit),
    .snoop_valid       (snoop_valid),
    .snoop_header      (snoop_header),
    .snoop_pop         (snoop_pop),
    .completion_valid  (completion_valid),
    .completion_header (completion_header),
    .completion_pop    (completion_pop),
    .data_valid        (data_valid),
    .data_flit         (data_flit),
    .data_is_header    (data_is_header),
    .data_pop          (data_pop),
    .hom_push          (hom_push),
    .hom_flit0         (hom_flit0),
    .hom_flit1         (hom_flit1),
    .hom_free          (hom_free),
    .snoop_push        (snoop_push),
    .snoop_flit        (snoop_flit),
    .snoop_free        (snoop_free),
    .drs_push          (drs_push),
    .drs_flit          (drs_flit),
    .drs_free          (drs_free)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int errors = 0;
  int checks = 0;
  int completion_checks = 0;
  int transmit_checks = 0;
  bit corrupt_reference;

  // Reset and initialization schedule, decided as the run goes
  int reset_index = 0;
  int reset_end = 4;
  int init_edge = 4 + INIT_LENGTH;

  // Receive side: partner credits, flit in the rx register, queues
  int     partner_credit [4];
  int     partner_drs_position = 0;
  bit     partner_sends_header = 1'b0;
  bit     rx_register_valid = 1'b0;
  int     rx_register_class;
  entry_t rx_register_entry;
  bit     initialized_model = 1'b0;
  entry_t rx_queue [4][$];

  // Transmit side: flits formed and not sent, credits as the port counts them
  entry_t tx_pending [4][$];
  int     tx_credit [4];
  logic [3:0] grant_register = 4'd0;
  int     tx_drs_position = 0;
  int     core_drs_position = 0;

  // Coverage of the interesting cases
  int init_credit_checks = 0;
  int dropped_flits = 0;
  int fall_through_sends = 0;
  int hom_held_by_snoop = 0;
  int drs_held_by_hom = 0;
  int drs_messages = 0;
  int resets_mid_message = 0;

  initial begin
    corrupt_reference = $test$plusargs("corrupt_reference");
    for (int c = 0; c < 4; c++) begin
      partner_credit[c] = 0;
      tx_credit[c] = 0;
    end
    rst_n = 1'b0;
    init_done = 1'b0;
    lnk_rx_valid = 1'b0;
    lnk_rx_class = 2'd0;
    lnk_rx_flit = '0;
    lnk_tx_credit = 4'd0;
    snoop_pop = 1'b0;
    completion_pop = 1'b0;
    data_pop = 1'b0;
    hom_push = 2'b00;
    hom_flit0 = '0;
    hom_flit1 = '0;
    snoop_push = 1'b0;
    snoop_flit = '0;
    drs_push = 1'b0;
    drs_flit = '0;
  end

  function automatic logic [255:0] random_flit();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[word*32 +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic clear_models();
    for (int c = 0; c < 4; c++) begin
      partner_credit[c] = 0;
      tx_credit[c] = 0;
      rx_queue[c].delete();
      tx_pending[c].delete();
    end
    partner_drs_position = 0;
    rx_register_valid = 1'b0;
    initialized_model = 1'b0;
    grant_register = 4'd0;
    tx_drs_position = 0;
    core_drs_position = 0;
  endtask

  // ==========================================================================
  // Receive side checks after an edge
  // ==========================================================================

  task automatic check_receive();
    entry_t expected;

    // The flit held in the rx register since the last edge was queued at
    // this edge if the port was initialized
    if (rx_register_valid && initialized_model) begin
      rx_register_entry.edge_number = cycle;
      rx_queue[rx_register_class].push_back(rx_register_entry);
    end else if (rx_register_valid) begin
      dropped_flits++;
    end
    rx_register_valid = lnk_rx_valid;
    rx_register_class = int'(lnk_rx_class);
    rx_register_entry.flit = lnk_rx_flit;
    rx_register_entry.is_header = partner_sends_header;
    initialized_model = init_done;

    // Credits: the full depth one per cycle from the first initialized cycle
    for (int c = 0; c < 4; c++) begin
      if (cycle < init_edge && lnk_rx_credit[c]) begin
        fail($sformatf("credit of class %0d before initialization ended", c));
      end
      if (cycle >= init_edge && cycle < init_edge + RX_DEPTH[c]) begin
        checks++;
        init_credit_checks++;
        if (!lnk_rx_credit[c]) begin
          fail($sformatf("class %0d credit %0d after initialization missing", c, cycle - init_edge));
        end
      end
      partner_credit[c] += int'(lnk_rx_credit[c]);
      if (partner_credit[c] + rx_queue[c].size() + int'(rx_register_valid && rx_register_class == c && initialized_model) > RX_DEPTH[c]) begin
        fail($sformatf("class %0d has more credits than free slots", c));
      end
    end

    // Queue heads, cycle exact
    checks++;
    if (snoop_valid != (rx_queue[SNP].size() > 0)) begin
      fail($sformatf("snoop_valid %b, model holds %0d", snoop_valid, rx_queue[SNP].size()));
    end else if (snoop_valid && snoop_header != rx_queue[SNP][0].flit[77:0]) begin
      fail("snoop header");
    end

    checks++;
    if (completion_valid != (rx_queue[NDR].size() > 0)) begin
      fail($sformatf("completion_valid %b, model holds %0d", completion_valid, rx_queue[NDR].size()));
    end else if (completion_valid) begin
      expected = rx_queue[NDR][0];
      if (corrupt_reference && completion_checks == 700) begin
        expected.flit[3] = ~expected.flit[3];
      end
      completion_checks++;
      if (completion_header != expected.flit[77:0]) begin
        fail("completion header");
      end
    end

    checks++;
    if (data_valid != (rx_queue[DRS].size() > 0)) begin
      fail($sformatf("data_valid %b, model holds %0d", data_valid, rx_queue[DRS].size()));
    end else if (data_valid && (data_flit != rx_queue[DRS][0].flit || data_is_header != rx_queue[DRS][0].is_header)) begin
      fail("data flit");
    end
  endtask

  // ==========================================================================
  // Transmit side checks after an edge
  // ==========================================================================

  task automatic check_transmit();
    int     expected_class;
    entry_t expected;
    bit     hom_blocked;
    bit     drs_blocked;

    // Flits pushed before this edge are candidates at it
    if (hom_push[0]) begin
      tx_pending[HOM].push_back('{{178'd0, hom_flit0[77:0]}, 1'b0, cycle});
    end
    if (hom_push[1]) begin
      tx_pending[HOM].push_back('{{178'd0, hom_flit1[77:0]}, 1'b0, cycle});
    end
    if (snoop_push) begin
      tx_pending[SNP].push_back('{{178'd0, snoop_flit[77:0]}, 1'b0, cycle});
    end
    if (drs_push) begin
      tx_pending[DRS].push_back('{drs_flit, core_drs_position == 0, cycle});
      core_drs_position = (core_drs_position + 1) % 3;
    end

    // Arbiter: DRS message in progress, then HOM, DRS, SNP. HOM waits for
    // older snoops, a DRS message for older HOM flits.
    hom_blocked = tx_pending[SNP].size() > 0 && tx_pending[HOM].size() > 0 && tx_pending[SNP][0].edge_number <= tx_pending[HOM][0].edge_number;
    drs_blocked = tx_pending[HOM].size() > 0 && tx_pending[DRS].size() > 0 && tx_pending[HOM][0].edge_number <= tx_pending[DRS][0].edge_number;
    expected_class = -1;
    if (tx_drs_position != 0) begin
      expected_class = DRS;
    end else if (tx_pending[HOM].size() > 0 && tx_credit[HOM] >= 1 && !hom_blocked) begin
      expected_class = HOM;
    end else if (tx_pending[DRS].size() > 0 && tx_credit[DRS] >= 3 && !drs_blocked) begin
      expected_class = DRS;
    end else if (tx_pending[SNP].size() > 0 && tx_credit[SNP] >= 1) begin
      expected_class = SNP;
    end
    if (hom_blocked && tx_credit[HOM] >= 1) begin
      hom_held_by_snoop++;
    end
    if (drs_blocked && tx_credit[DRS] >= 3 && tx_drs_position == 0) begin
      drs_held_by_hom++;
    end

    checks++;
    if (expected_class < 0) begin
      if (lnk_tx_valid) begin
        fail($sformatf("flit of class %0d sent, none expected", lnk_tx_class));
      end
    end else begin
      expected = tx_pending[expected_class].pop_front();
      if (corrupt_reference && transmit_checks == 900) begin
        expected.flit[200] = ~expected.flit[200];
      end
      transmit_checks++;
      if (!lnk_tx_valid || int'(lnk_tx_class) != expected_class || lnk_tx_flit != expected.flit) begin
        fail($sformatf("expected class %0d, got valid %b class %0d", expected_class, lnk_tx_valid, lnk_tx_class));
      end
      if (expected.edge_number == cycle) begin
        fall_through_sends++;
      end
      if (expected_class == DRS) begin
        if (tx_drs_position == 0) begin
          drs_messages++;
        end
        tx_drs_position = (tx_drs_position + 1) % 3;
      end
      tx_credit[expected_class]--;
    end

    // Credit counters take the grants registered at the previous edge
    for (int c = 0; c < 4; c++) begin
      tx_credit[c] += int'(grant_register[c]);
    end
    grant_register = lnk_tx_credit;
  endtask

  // ==========================================================================
  // Partner and core stimulus for the next edge
  // ==========================================================================

  task automatic drive_next(input bit next_reset, input bit draining);
    int  class_choice;
    int  push_percent;
    int  pushes;
    int  grant_percent;
    bit  busy;

    busy = (cycle % 2000) < 1200;
    push_percent = busy ? 45 : 6;

    // Link partner, receive side
    lnk_rx_valid = 1'b0;
    lnk_rx_class = 2'd0;
    lnk_rx_flit = random_flit();
    partner_sends_header = 1'b0;
    if (!next_reset && partner_drs_position != 0) begin
      lnk_rx_valid = 1'b1;
      lnk_rx_class = 2'(DRS);
      partner_drs_position = (partner_drs_position + 1) % 3;
    end else if (!next_reset && !draining) begin
      if (cycle + 3 < init_edge) begin
        // Flits sent without credit during initialization must be dropped
        if ($urandom_range(99) < 20) begin
          lnk_rx_valid = 1'b1;
          lnk_rx_class = 2'($urandom_range(2));
        end
      end else if ($urandom_range(99) < push_percent + 20) begin
        class_choice = $urandom_range(2);
        if (class_choice == 0 && partner_credit[SNP] > 0) begin
          lnk_rx_valid = 1'b1;
          lnk_rx_class = 2'(SNP);
        end else if (class_choice == 1 && partner_credit[NDR] > 0) begin
          lnk_rx_valid = 1'b1;
          lnk_rx_class = 2'(NDR);
        end else if (class_choice == 2 && partner_credit[DRS] >= 3) begin
          lnk_rx_valid = 1'b1;
          lnk_rx_class = 2'(DRS);
        end
      end
      if (lnk_rx_valid && cycle + 3 >= init_edge) begin
        partner_credit[lnk_rx_class] -= (lnk_rx_class == 2'(DRS)) ? 3 : 1;
        if (lnk_rx_class == 2'(DRS)) begin
          partner_sends_header = 1'b1;
          partner_drs_position = 1;
        end
      end
    end

    // Link partner, transmit grants, also during reset to see them ignored.
    // One class in turn is starved of credits for a while.
    for (int c = 0; c < 4; c++) begin
      grant_percent = busy ? 35 : 60;
      if ((cycle / 700) % 5 == c) begin
        grant_percent = 4;
      end
      lnk_tx_credit[c] = tx_credit[c] < 24 && $urandom_range(99) < grant_percent;
    end

    // Core, receive queues
    snoop_pop = 1'b0;
    completion_pop = 1'b0;
    data_pop = 1'b0;
    if (!next_reset) begin
      if (snoop_valid && $urandom_range(99) < (busy ? 40 : 90)) begin
        snoop_pop = 1'b1;
        void'(rx_queue[SNP].pop_front());
      end
      if (completion_valid && $urandom_range(99) < (busy ? 40 : 90)) begin
        completion_pop = 1'b1;
        void'(rx_queue[NDR].pop_front());
      end
      if (data_valid && $urandom_range(99) < (busy ? 60 : 90)) begin
        data_pop = 1'b1;
        void'(rx_queue[DRS].pop_front());
      end
    end

    // Core, transmit queues, only once initialized
    hom_push = 2'b00;
    snoop_push = 1'b0;
    drs_push = 1'b0;
    hom_flit0 = random_flit();
    hom_flit1 = random_flit();
    snoop_flit = random_flit();
    drs_flit = random_flit();
    if (!next_reset && initialized_model && init_done) begin
      if (core_drs_position != 0) begin
        drs_push = 1'b1;
      end else if (!draining && drs_free >= 3 && $urandom_range(99) < push_percent / 2) begin
        drs_push = 1'b1;
      end
      if (!draining && $urandom_range(99) < push_percent) begin
        pushes = $urandom_range(1, 2);
        if (pushes > int'(hom_free)) begin
          pushes = int'(hom_free);
        end
        if (pushes == 2) begin
          hom_push = 2'b11;
        end else if (pushes == 1) begin
          hom_push = ($urandom_range(1) == 1) ? 2'b01 : 2'b10;
        end
      end
      if (!draining && snoop_free > 0 && $urandom_range(99) < push_percent) begin
        snoop_push = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  bit next_reset;
  bit in_progress;

  always @(negedge clk) begin
    if (cycle > 0) begin
      if (!rst_n) begin
        // The reset edge clears every queue, credit and register
        clear_models();
        checks++;
        if (lnk_tx_valid || lnk_rx_credit != 4'd0 || snoop_valid || completion_valid || data_valid) begin
          fail("outputs active in reset");
        end
      end else begin
        check_receive();
        check_transmit();
      end
    end

    // Next reset: after each scheduled cycle, once a DRS message is half
    // received and half sent
    in_progress = partner_drs_position == 2 && tx_drs_position != 0;
    if (reset_index < RESETS && cycle >= RESET_AFTER[reset_index] && in_progress && rst_n) begin
      resets_mid_message++;
      reset_end = cycle + 1 + RESET_LENGTH;
      init_edge = reset_end + INIT_LENGTH;
      reset_index++;
    end
    next_reset = cycle + 1 < reset_end;
    rst_n = !next_reset;
    init_done = !next_reset && cycle + 1 >= init_edge;

    drive_next(next_reset, cycle >= DRAIN_START);
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    wait (cycle == CYCLES);
    @(negedge clk);
    for (int c = 0; c < 4; c++) begin
      checks++;
      if (partner_credit[c] != RX_DEPTH[c]) begin
        fail($sformatf("class %0d: partner holds %0d credits after draining", c, partner_credit[c]));
      end
      if (tx_pending[c].size() != 0) begin
        fail($sformatf("class %0d: %0d flits never sent", c, tx_pending[c].size()));
      end
    end
    if (init_credit_checks == 0 || dropped_flits == 0 || fall_through_sends == 0 || hom_held_by_snoop == 0 || drs_held_by_hom == 0 || resets_mid_message != RESETS) begin
      fail("a case was not reached");
    end
    $display("coverage: init credits %0d, dropped %0d, fall-through %0d, HOM held %0d, DRS held %0d, DRS messages %0d, resets mid-message %0d",
             init_credit_checks, dropped_flits, fall_through_sends, hom_held_by_snoop, drs_held_by_hom, drs_messages, resets_mid_message);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
