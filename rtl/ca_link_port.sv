// ============================================================================
// ca_link_port.sv  Coherent link port with class queues and credits
// ============================================================================

// Queue flags that a user does not need are left open
/* verilator lint_off PINCONNECTEMPTY */

module ca_link_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,

  // Link receive side
  input  logic         lnk_rx_valid,
  input  logic [1:0]   lnk_rx_class,
  input  logic [255:0] lnk_rx_flit,
  output logic [3:0]   lnk_rx_credit,

  // Link transmit side
  output logic         lnk_tx_valid,
  output logic [1:0]   lnk_tx_class,
  output logic [255:0] lnk_tx_flit,
  input  logic [3:0]   lnk_tx_credit,

  // Received snoops
  output logic         snoop_valid,
  output logic [77:0]  snoop_header,
  input  logic         snoop_pop,

  // Received completions
  output logic         completion_valid,
  output logic [77:0]  completion_header,
  input  logic         completion_pop,

  // Received data messages
  output logic         data_valid,
  output logic [255:0] data_flit,
  output logic         data_is_header,
  input  logic         data_pop,

  // HOM flits to send
  // Header flits carry nothing above bit 77, so only 77:0 are queued.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   hom_push,
  input  logic [255:0] hom_flit0,
  input  logic [255:0] hom_flit1,
  output logic [3:0]   hom_free,

  // SNP flits to send
  input  logic         snoop_push,
  input  logic [255:0] snoop_flit,
  output logic [2:0]   snoop_free,
  /* verilator lint_on UNUSEDSIGNAL */

  // DRS flits to send
  input  logic         drs_push,
  input  logic [255:0] drs_flit,
  output logic [2:0]   drs_free
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] CLASS_SNP = 2'd0;
  localparam logic [1:0] CLASS_HOM = 2'd1;
  localparam logic [1:0] CLASS_NDR = 2'd2;
  localparam logic [1:0] CLASS_DRS = 2'd3;

  localparam int HEADER_WIDTH = 78;

  localparam int RX_SNOOP_DEPTH      = 4;
  localparam int RX_COMPLETION_DEPTH = 4;
  localparam int RX_DATA_DEPTH       = 6;
  localparam int TX_HOM_DEPTH        = 8;
  localparam int TX_SNOOP_DEPTH      = 4;
  localparam int TX_DRS_DEPTH        = 6;

  // ==========================================================================
  // Initialization
  // ==========================================================================

  logic initialized;
  logic init_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initialized <= 1'b0;
    end else begin
      initialized <= init_done;
    end
  end

  assign init_start = init_done && !initialized;

  // ==========================================================================
  // Receive register
  // ==========================================================================

  logic         rx_valid;
  logic [1:0]   rx_class;
  logic [255:0] rx_flit;
  logic         rx_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= lnk_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_class <= lnk_rx_class;
    rx_flit  <= lnk_rx_flit;
  end

  // Flits are dropped until initialization ends, since no credit was given
  assign rx_accept = rx_valid && initialized;

  // ==========================================================================
  // Receive queues
  // ==========================================================================

  logic                    snoop_receive;
  logic                    completion_receive;
  logic                    data_receive;
  logic [1:0]              rx_data_position;

  assign snoop_receive      = rx_accept && rx_class == CLASS_SNP;
  assign completion_receive = rx_accept && rx_class == CLASS_NDR;
  assign data_receive       = rx_accept && rx_class == CLASS_DRS;

  // Every queue head is a register. An empty snoop queue loads it straight
  // from the rx register, so a snoop sampled at S0 is at the head at S1.

  // Snoops
  ca_head_queue #(
    .WIDTH (HEADER_WIDTH),
    .DEPTH (RX_SNOOP_DEPTH)
  ) u_rx_snoop (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       ({1'b0, snoop_receive}),
    .push_data0 (rx_flit[HEADER_WIDTH-1:0]),
    .push_data1 ('0),
    .pop        (snoop_pop),
    .head_valid (snoop_valid),
    .head       (snoop_header),
    .second_valid (),
    .second       (),
    .full       (),
    .count      ()
  );

  // Completions
  ca_head_queue #(
    .WIDTH (HEADER_WIDTH),
    .DEPTH (RX_COMPLETION_DEPTH)
  ) u_rx_completion (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       ({1'b0, completion_receive}),
    .push_data0 (rx_flit[HEADER_WIDTH-1:0]),
    .push_data1 ('0),
    .pop        (completion_pop),
    .head_valid (completion_valid),
    .head       (completion_header),
    .second_valid (),
    .second       (),
    .full       (),
    .count      ()
  );

  // Data messages, header first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_data_position <= 2'd0;
    end else if (data_receive) begin
      rx_data_position <= (rx_data_position == 2'd2) ? 2'd0 : rx_data_position + 2'd1;
    end
  end

  ca_head_queue #(
    .WIDTH (257),
    .DEPTH (RX_DATA_DEPTH)
  ) u_rx_data (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       ({1'b0, data_receive}),
    .push_data0 ({rx_data_position == 2'd0, rx_flit}),
    .push_data1 ('0),
    .pop        (data_pop),
    .head_valid (data_valid),
    .head       ({data_is_header, data_flit}),
    .second_valid (),
    .second       (),
    .full       (),
    .count      ()
  );

  // ==========================================================================
  // Receive credits
  // ==========================================================================

  // Each class owes one credit per freed slot, and its full depth once
  // initialization ends. One credit per class leaves per cycle.
  logic [2:0] rx_freed;
  logic [2:0] rx_credit;

  assign rx_freed = {data_pop, completion_pop, snoop_pop};

  for (genvar class_index = 0; class_index < 3; class_index++) begin : g_rx_credit
    localparam int          DEPTH      = (class_index == 0) ? RX_SNOOP_DEPTH : (class_index == 1) ? RX_COMPLETION_DEPTH : RX_DATA_DEPTH;
    localparam logic [3:0]  FULL_DEPTH = 4'(DEPTH);

    logic [3:0] owed;
    logic [3:0] owed_total;
    logic       credit_next;

    assign owed_total  = owed + 4'(rx_freed[class_index]) + (init_start ? FULL_DEPTH : 4'd0);
    assign credit_next = owed_total != 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed                   <= 4'd0;
        rx_credit[class_index] <= 1'b0;
      end else begin
        owed                   <= owed_total - 4'(credit_next);
        rx_credit[class_index] <= credit_next;
      end
    end
  end

  assign lnk_rx_credit = {rx_credit[2], rx_credit[1], 1'b0, rx_credit[0]};

  // ==========================================================================
  // Transmit credits
  // ==========================================================================

  logic [3:0] tx_grant;
  logic [4:0] hom_credits;
  logic [4:0] snoop_credits;
  logic [4:0] drs_credits;
  logic       send_hom;
  logic       send_snoop;
  logic       send_drs;

  // Grants arriving in reset are lost with the register contents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_grant <= 4'd0;
    end else begin
      tx_grant <= lnk_tx_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_credits <= 5'd0;
      hom_credits   <= 5'd0;
      drs_credits   <= 5'd0;
    end else begin
      snoop_credits <= snoop_credits + 5'(tx_grant[CLASS_SNP]) - 5'(send_snoop);
      hom_credits   <= hom_credits + 5'(tx_grant[CLASS_HOM]) - 5'(send_hom);
      drs_credits   <= drs_credits + 5'(tx_grant[CLASS_DRS]) - 5'(send_drs);
    end
  end

  // ==========================================================================
  // Transmit order counters
  // ==========================================================================

  // A miss sends its snoop before its HOM request, and a writeback sends
  // WbMtoI before WbIData. Each SNP entry records how many HOM flits were
  // formed before it, and each HOM entry how many DRS messages. A HOM flit
  // waits while the oldest unsent snoop was formed before it (same cycle
  // counts as before), and a DRS message likewise waits for older HOM flits.
  logic [3:0] hom_formed;
  logic [3:0] hom_sent;
  logic [2:0] drs_messages_formed;
  logic [2:0] drs_messages_sent;
  logic [1:0] drs_push_position;
  logic [1:0] drs_send_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hom_formed <= 4'd0;
      hom_sent   <= 4'd0;
    end else begin
      hom_formed <= hom_formed + 4'(hom_push[0]) + 4'(hom_push[1]);
      hom_sent   <= hom_sent + 4'(send_hom);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drs_push_position   <= 2'd0;
      drs_messages_formed <= 3'd0;
    end else if (drs_push) begin
      drs_push_position   <= (drs_push_position == 2'd2) ? 2'd0 : drs_push_position + 2'd1;
      drs_messages_formed <= drs_messages_formed + 3'(drs_push_position == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drs_send_position <= 2'd0;
      drs_messages_sent <= 3'd0;
    end else if (send_drs) begin
      drs_send_position <= (drs_send_position == 2'd2) ? 2'd0 : drs_send_position + 2'd1;
      drs_messages_sent <= drs_messages_sent + 3'(drs_send_position == 2'd0);
    end
  end

  // ==========================================================================
  // Transmit queues
  // ==========================================================================

  // Every queue falls through: with the queue empty, a pushed flit that wins
  // arbitration goes to the tx register at the push cycle's edge. Queue heads
  // are registers, which keeps the storage read mux off the arbiter's path.

  // SNP
  logic                    snoop_store_push;
  logic                    snoop_store_pop;
  logic                    snoop_head_valid;
  logic [3:0]              snoop_head_mark;
  logic [HEADER_WIDTH-1:0] snoop_head_header;
  logic [2:0]              snoop_count;
  logic                    snoop_candidate;
  logic [3:0]              snoop_candidate_mark;
  logic [HEADER_WIDTH-1:0] snoop_candidate_header;

  assign snoop_store_push = snoop_push && !(!snoop_head_valid && send_snoop);
  assign snoop_store_pop  = send_snoop && snoop_head_valid;

  ca_head_queue #(
    .WIDTH (4 + HEADER_WIDTH),
    .DEPTH (TX_SNOOP_DEPTH)
  ) u_tx_snoop (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       ({1'b0, snoop_store_push}),
    .push_data0 ({hom_formed, snoop_flit[HEADER_WIDTH-1:0]}),
    .push_data1 ('0),
    .pop        (snoop_store_pop),
    .head_valid (snoop_head_valid),
    .head       ({snoop_head_mark, snoop_head_header}),
    .second_valid (),
    .second       (),
    .full       (),
    .count      (snoop_count)
  );

  assign snoop_candidate        = snoop_head_valid || snoop_push;
  assign snoop_candidate_mark   = snoop_head_valid ? snoop_head_mark : hom_formed;
  assign snoop_candidate_header = snoop_head_valid ? snoop_head_header : snoop_flit[HEADER_WIDTH-1:0];
  assign snoop_free             = 3'(TX_SNOOP_DEPTH) - snoop_count;

  // HOM, two push ports, port 0 first
  logic                    hom_fall_through;
  logic [1:0]              hom_store_push;
  logic                    hom_store_pop;
  logic                    hom_head_valid;
  logic [2:0]              hom_head_mark;
  logic [HEADER_WIDTH-1:0] hom_head_header;
  logic [3:0]              hom_count;
  logic                    hom_candidate;
  logic [2:0]              hom_candidate_mark;
  logic [HEADER_WIDTH-1:0] hom_candidate_header;

  assign hom_fall_through  = !hom_head_valid && send_hom;
  assign hom_store_push[0] = hom_push[0] && !hom_fall_through;
  assign hom_store_push[1] = hom_push[1] && !(hom_fall_through && !hom_push[0]);
  assign hom_store_pop     = send_hom && hom_head_valid;

  ca_head_queue #(
    .WIDTH (3 + HEADER_WIDTH),
    .DEPTH (TX_HOM_DEPTH)
  ) u_tx_hom (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (hom_store_push),
    .push_data0 ({drs_messages_formed, hom_flit0[HEADER_WIDTH-1:0]}),
    .push_data1 ({drs_messages_formed, hom_flit1[HEADER_WIDTH-1:0]}),
    .pop        (hom_store_pop),
    .head_valid (hom_head_valid),
    .head       ({hom_head_mark, hom_head_header}),
    .second_valid (),
    .second       (),
    .full       (),
    .count      (hom_count)
  );

  always_comb begin
    hom_candidate_header = hom_head_header;
    if (!hom_head_valid && hom_push[0]) begin
      hom_candidate_header = hom_flit0[HEADER_WIDTH-1:0];
    end else if (!hom_head_valid) begin
      hom_candidate_header = hom_flit1[HEADER_WIDTH-1:0];
    end
  end

  assign hom_candidate      = hom_head_valid || hom_push != 2'b00;
  assign hom_candidate_mark = hom_head_valid ? hom_head_mark : drs_messages_formed;
  assign hom_free           = 4'(TX_HOM_DEPTH) - hom_count;

  // DRS
  logic         drs_store_push;
  logic         drs_store_pop;
  logic         drs_head_valid;
  logic [255:0] drs_head_flit;
  logic [2:0]   drs_count;
  logic         drs_candidate;
  logic [255:0] drs_candidate_flit;

  assign drs_store_push = drs_push && !(!drs_head_valid && send_drs);
  assign drs_store_pop  = send_drs && drs_head_valid;

  ca_head_queue #(
    .WIDTH (256),
    .DEPTH (TX_DRS_DEPTH)
  ) u_tx_drs (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       ({1'b0, drs_store_push}),
    .push_data0 (drs_flit),
    .push_data1 ('0),
    .pop        (drs_store_pop),
    .head_valid (drs_head_valid),
    .head       (drs_head_flit),
    .second_valid (),
    .second       (),
    .full       (),
    .count      (drs_count)
  );

  assign drs_candidate      = drs_head_valid || drs_push;
  assign drs_candidate_flit = drs_head_valid ? drs_head_flit : drs_flit;
  assign drs_free           = 3'(TX_DRS_DEPTH) - drs_count;

  // ==========================================================================
  // Transmit arbiter
  // ==========================================================================

  // Priority is HOM, then DRS, then SNP. A DRS message in progress takes
  // every cycle until its last flit, so messages never interleave.
  logic drs_in_progress;
  logic hom_after_snoop;
  logic drs_after_hom;
  logic hom_ready;
  logic drs_start_ready;
  logic snoop_ready;

  assign drs_in_progress = drs_send_position != 2'd0;
  assign hom_after_snoop = snoop_candidate && hom_sent == snoop_candidate_mark;
  assign drs_after_hom   = hom_candidate && drs_messages_sent == hom_candidate_mark;

  assign hom_ready       = hom_candidate && hom_credits != 5'd0 && !hom_after_snoop;
  assign drs_start_ready = drs_candidate && drs_credits >= 5'd3 && !drs_after_hom;
  assign snoop_ready     = snoop_candidate && snoop_credits != 5'd0;

  always_comb begin
    send_hom   = 1'b0;
    send_drs   = 1'b0;
    send_snoop = 1'b0;
    if (drs_in_progress) begin
      send_drs = drs_candidate;
    end else if (hom_ready) begin
      send_hom = 1'b1;
    end else if (drs_start_ready) begin
      send_drs = 1'b1;
    end else if (snoop_ready) begin
      send_snoop = 1'b1;
    end
  end

  // ==========================================================================
  // Transmit register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_tx_valid <= 1'b0;
    end else begin
      lnk_tx_valid <= send_hom || send_drs || send_snoop;
    end
  end

  // The class is reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_tx_class <= CLASS_SNP;
    end else if (send_hom) begin
      lnk_tx_class <= CLASS_HOM;
    end else if (send_drs) begin
      lnk_tx_class <= CLASS_DRS;
    end else if (send_snoop) begin
      lnk_tx_class <= CLASS_SNP;
    end
  end

  always_ff @(posedge clk) begin
    if (send_hom) begin
      lnk_tx_flit <= 256'(hom_candidate_header);
    end else if (send_drs) begin
      lnk_tx_flit <= drs_candidate_flit;
    end else if (send_snoop) begin
      lnk_tx_flit <= 256'(snoop_candidate_header);
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  no_hom_received:      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rx_accept |-> rx_class != CLASS_HOM);
  // The partner drops a partly sent message as soon as rst_n falls, up to
  // three cycles before the reset reaches this port, so a gap is allowed.
  rx_data_contiguous:   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rx_data_position != 2'd0 && rx_accept |-> data_receive);
  tx_data_contiguous:   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) drs_push_position != 2'd0 |-> drs_push);
  tx_message_available: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) drs_in_progress |-> drs_candidate);

endmodule
