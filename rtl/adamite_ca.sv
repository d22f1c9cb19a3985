// ============================================================================
// adamite_ca.sv  Cache slice with its caching agent, block top
// ============================================================================

module adamite_ca
  import ca_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Coherent link
  input  logic         lnk_rx_valid,
  input  logic [1:0]   lnk_rx_class,
  input  logic [255:0] lnk_rx_flit,
  output logic [3:0]   lnk_rx_credit,
  output logic         lnk_tx_valid,
  output logic [1:0]   lnk_tx_class,
  output logic [255:0] lnk_tx_flit,
  input  logic [3:0]   lnk_tx_credit,

  // Ring stop
  input  logic         rs_req_valid,
  output logic         rs_req_ready,
  input  logic [79:0]  rs_req,
  input  logic         rs_wdata_valid,
  output logic         rs_wdata_ready,
  input  logic [255:0] rs_wdata,
  output logic         rs_rdata_valid,
  input  logic         rs_rdata_ready,
  output logic [255:0] rs_rdata,
  output logic         rs_rsp_valid,
  input  logic         rs_rsp_ready,
  output logic [31:0]  rs_rsp,

  // Ring through buses
  input  logic [287:0] ring_e_in,
  output logic [287:0] ring_e_out,
  input  logic [287:0] ring_w_in,
  output logic [287:0] ring_w_out,

  // Scan
  input  logic         scan_en,
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // ==========================================================================
  // Reset, one copy per unit
  // ==========================================================================
  logic [3:0] unit_rst_n;
  logic       link_rst_n;
  logic       ring_rst_n;
  logic       lookup_rst_n;
  logic       tracker_rst_n;

  ca_reset_pipe #(
    .COPIES (4)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .unit_rst_n (unit_rst_n)
  );

  assign link_rst_n    = unit_rst_n[0];
  assign ring_rst_n    = unit_rst_n[1];
  assign lookup_rst_n  = unit_rst_n[2];
  assign tracker_rst_n = unit_rst_n[3];

  assign scan_out = '0;

  // ==========================================================================
  // Signals between the units
  // ==========================================================================
  logic         init_done;

  // Link port
  logic         snoop_valid;
  logic [77:0]  snoop_header;
  logic         snoop_pop;
  logic         snoop_waiting;
  logic         completion_valid;
  logic [77:0]  completion_header;
  logic         completion_pop;
  logic         data_valid;
  logic [255:0] data_flit;
  logic         data_is_header;
  logic         data_pop;
  logic [1:0]   pipeline_hom_push;
  logic [255:0] pipeline_hom_flit0;
  logic [255:0] pipeline_hom_flit1;
  logic         tracker_hom_push;
  logic [255:0] tracker_hom_flit;
  logic [3:0]   hom_free;
  logic         snoop_push;
  logic [255:0] snoop_flit;
  logic [2:0]   snoop_free;
  logic         drs_push;
  logic [255:0] drs_flit;
  logic [2:0]   drs_free;

  // Ring port
  logic         request_valid;
  logic [79:0]  request;
  logic         request_second_valid;
  logic [79:0]  request_second;
  logic         request_pop;
  logic         line_valid;
  logic [511:0] line;
  logic         second_line_valid;
  logic [511:0] second_line;
  logic         lookup_line_pop;
  logic         tracker_line_pop;
  logic [19:0]  line_check;
  logic         beat_push;
  logic [255:0] beat;
  logic [3:0]   beat_free;
  logic         response_push;
  logic [31:0]  response;
  logic [2:0]   response_free;
  logic         cfg_valid;
  logic         cfg_write;
  logic         cfg_bad;
  logic [7:0]   cfg_index;
  logic [15:0]  cfg_data;
  logic [7:0]   cfg_id;
  logic [1:0]   node_id;
  logic [1:0]   message_node_id;
  logic [15:0]  inject_ctrl;
  logic [7:0]   inject_set;
  logic         count_tag_ce;
  logic         count_tag_ue;
  logic         count_data_ce;
  logic         count_data_ue;
  logic         tracker_idle;

  // Lookup and tracker
  lookup_t      match_lookup;
  lookup_t      acting_lookup;
  logic [7:0]   lock_set;
  logic         match_miss;
  logic         match_writeback;
  logic         match_fill;
  logic [11:0]  locked_ways;
  logic         free_one;
  logic         free_two;
  logic         miss_entry_free;
  logic [5:0]   free_first;
  logic [5:0]   free_second;
  logic         allocate;
  logic [3:0]   allocate_opcode;
  line_t        allocate_line;
  logic [7:0]   allocate_ring_id;
  logic [3:0]   allocate_way;
  logic         allocate_writeback;
  line_t        allocate_victim;
  logic [5:0]   allocate_miss_entry;
  logic [5:0]   allocate_writeback_entry;
  logic         ring_line_pending;
  logic         fill_valid;
  logic [1:0]   fill_slot;
  line_t        fill_line;
  logic [63:0]  fill_tag_word;
  logic [3:0]   fill_way;
  logic [3:0]   fill_opcode;
  logic [7:0]   fill_ring_id;
  logic [511:0] fill_data [FILL_SLOTS];
  logic         fill_issue;
  logic         fill_retire;
  logic         update_valid;
  logic [5:0]   update_entry;
  line_t        update_line;
  logic [3:0]   update_opcode;
  logic         update_done;
  logic [5:0]   update_done_entry;
  logic [4:0]   hom_pending;
  logic [4:0]   drs_pending;
  logic         drs_busy;
  logic         drs_want;
  logic [1:0]   drs_remaining;
  logic         tracker_drs_push;
  logic [255:0] tracker_drs_flit;

  // Data path
  logic         array_access;
  logic         array_write;
  logic [7:0]   array_address;
  logic [11:0]  array_way;
  logic [511:0] array_write_data;
  logic [511:0] array_read_data;
  logic [511:0] array_column_sum;
  action_t      stage3;
  action_t      stage4;
  action_t      stage5;
  action_t      stage6;
  logic         link_data_push;
  logic [255:0] link_data_flit;
  logic         buffer_lower;
  logic         buffer_upper;
  logic [5:0]   buffer_entry;
  logic [255:0] buffer_data;

  // ==========================================================================
  // Link port
  // ==========================================================================
  ca_link_port u_link (
    .clk               (clk),
    .rst_n             (link_rst_n),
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
    .hom_push          ({tracker_hom_push | pipeline_hom_push[1], pipeline_hom_push[0]}),
    .hom_flit0         (pipeline_hom_flit0),
    .hom_flit1         (pipeline_hom_push[1] ? pipeline_hom_flit1 : tracker_hom_flit),
    .hom_free          (hom_free),
    .snoop_push        (snoop_push),
    .snoop_flit        (snoop_flit),
    .snoop_free        (snoop_free),
    .drs_push          (drs_push),
    .drs_flit          (drs_flit),
    .drs_free          (drs_free)
  );

  // ==========================================================================
  // Ring port with the configuration registers
  // ==========================================================================
  ca_ring_port #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_ring (
    .clk            (clk),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .tracker_idle   (tracker_idle),
    .rs_req_valid   (rs_req_valid),
    .rs_req_ready   (rs_req_ready),
    .rs_req         (rs_req),
    .rs_wdata_valid (rs_wdata_valid),
    .rs_wdata_ready (rs_wdata_ready),
    .rs_wdata       (rs_wdata),
    .rs_rdata_valid (rs_rdata_valid),
    .rs_rdata_ready (rs_rdata_ready),
    .rs_rdata       (rs_rdata),
    .rs_rsp_valid   (rs_rsp_valid),
    .rs_rsp_ready   (rs_rsp_ready),
    .rs_rsp         (rs_rsp),
    .request_valid  (request_valid),
    .request        (request),
    .request_second_valid (request_second_valid),
    .request_second (request_second),
    .request_pop    (request_pop),
    .line_valid     (line_valid),
    .line           (line),
    .second_line_valid (second_line_valid),
    .second_line    (second_line),
    .line_pop       (lookup_line_pop | tracker_line_pop),
    .beat_push      (beat_push),
    .beat           (beat),
    .beat_free      (beat_free),
    .response_push  (response_push),
    .response       (response),
    .response_free  (response_free),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_bad        (cfg_bad),
    .cfg_index      (cfg_index),
    .cfg_data       (cfg_data),
    .cfg_id         (cfg_id),
    .node_id        (node_id),
    .inject_ctrl    (inject_ctrl),
    .inject_set     (inject_set),
    .count_tag_ce   (count_tag_ce),
    .count_tag_ue   (count_tag_ue),
    .count_data_ce  (count_data_ce),
    .count_data_ue  (count_data_ue)
  );

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================
  ca_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (lookup_rst_n),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .request_valid         (request_valid),
    .request               (request),
    .request_second_valid  (request_second_valid),
    .request_second        (request_second),
    .request_pop           (request_pop),
    .line_valid            (line_valid),
    .line                  (line),
    .second_line_valid     (second_line_valid),
    .second_line           (second_line),
    .line_pop              (lookup_line_pop),
    .line_check            (line_check),
    .ring_line_pending     (ring_line_pending),
    .snoop_valid           (snoop_valid),
    .snoop_header          (snoop_header),
    .snoop_pop             (snoop_pop),
    .snoop_waiting         (snoop_waiting),
    .fill_valid            (fill_valid),
    .fill_slot             (fill_slot),
    .fill_line             (fill_line),
    .fill_tag_word         (fill_tag_word),
    .fill_way              (fill_way),
    .fill_opcode           (fill_opcode),
    .fill_ring_id          (fill_ring_id),
    .fill_data             (fill_data),
    .fill_issue            (fill_issue),
    .fill_retire           (fill_retire),
    .update_valid          (update_valid),
    .update_entry          (update_entry),
    .update_line           (update_line),
    .update_opcode         (update_opcode),
    .update_done           (update_done),
    .update_done_entry     (update_done_entry),
    .match_lookup          (match_lookup),
    .acting_lookup         (acting_lookup),
    .lock_set              (lock_set),
    .match_miss            (match_miss),
    .match_writeback       (match_writeback),
    .match_fill            (match_fill),
    .locked_ways           (locked_ways),
    .free_one              (free_one),
    .free_two              (free_two),
    .miss_entry_free       (miss_entry_free),
    .free_first            (free_first),
    .free_second           (free_second),
    .allocate              (allocate),
    .allocate_opcode       (allocate_opcode),
    .allocate_line         (allocate_line),
    .allocate_ring_id      (allocate_ring_id),
    .allocate_way          (allocate_way),
    .allocate_writeback    (allocate_writeback),
    .allocate_victim       (allocate_victim),
    .allocate_miss_entry   (allocate_miss_entry),
    .allocate_writeback_entry (allocate_writeback_entry),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_bad               (cfg_bad),
    .cfg_index             (cfg_index),
    .cfg_data              (cfg_data),
    .cfg_id                (cfg_id),
    .inject_ctrl           (inject_ctrl),
    .inject_set            (inject_set),
    .count_tag_ce          (count_tag_ce),
    .count_tag_ue          (count_tag_ue),
    .hom_free              (hom_free),
    .drs_free              (drs_free),
    .beat_free             (beat_free),
    .snoop_free            (snoop_free),
    .response_free         (response_free),
    .tracker_drs_want      (drs_want),
    .tracker_drs_remaining (drs_remaining),
    .hom_pending           (hom_pending),
    .drs_pending           (drs_pending),
    .drs_busy              (drs_busy),
    .array_access          (array_access),
    .array_write           (array_write),
    .array_address         (array_address),
    .array_way             (array_way),
    .array_write_data      (array_write_data),
    .stage3                (stage3),
    .stage4                (stage4),
    .stage5                (stage5),
    .stage6                (stage6)
  );

  // ==========================================================================
  // Node number for the message headers
  // ==========================================================================
  // The node number is registered again for the tracker and the snoop
  // responder, whose headers reach the link's transmit register, so that the
  // configuration register in the ring port stays off that path. NODE is
  // written only while the tracker is empty and before any link traffic,
  // so the extra cycle is never seen.
  always_ff @(posedge clk) begin
    message_node_id <= node_id;
  end

  // ==========================================================================
  // Tracker and fill queue
  // ==========================================================================
  ca_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (tracker_rst_n),
    .scan_en            (scan_en),
    .node_id            (message_node_id),
    .match_lookup       (match_lookup),
    .acting_lookup      (acting_lookup),
    .lock_set           (lock_set),
    .match_miss         (match_miss),
    .match_writeback    (match_writeback),
    .match_fill         (match_fill),
    .locked_ways        (locked_ways),
    .free_one           (free_one),
    .free_two           (free_two),
    .miss_entry_free    (miss_entry_free),
    .free_first         (free_first),
    .free_second        (free_second),
    .allocate           (allocate),
    .allocate_opcode    (allocate_opcode),
    .allocate_line      (allocate_line),
    .allocate_ring_id   (allocate_ring_id),
    .allocate_way       (allocate_way),
    .allocate_writeback (allocate_writeback),
    .allocate_victim    (allocate_victim),
    .allocate_miss_entry      (allocate_miss_entry),
    .allocate_writeback_entry (allocate_writeback_entry),
    .buffer_lower       (buffer_lower),
    .buffer_upper       (buffer_upper),
    .buffer_entry       (buffer_entry),
    .buffer_data        (buffer_data),
    .line_valid         (line_valid),
    .line               (line),
    .line_check         (line_check),
    .line_pop           (tracker_line_pop),
    .ring_line_pending  (ring_line_pending),
    .completion_valid   (completion_valid),
    .completion_header  (completion_header),
    .completion_pop     (completion_pop),
    .data_valid         (data_valid),
    .data_flit          (data_flit),
    .data_is_header     (data_is_header),
    .data_pop           (data_pop),
    .snoop_push         (snoop_push),
    .snoop_flit         (snoop_flit),
    .hom_push           (tracker_hom_push),
    .hom_flit           (tracker_hom_flit),
    .hom_free           (hom_free),
    .hom_pending        (hom_pending),
    .hom_taken          (pipeline_hom_push[1]),
    .drs_push           (tracker_drs_push),
    .drs_flit           (tracker_drs_flit),
    .drs_free           (drs_free),
    .drs_pending        (drs_pending),
    .drs_busy           (drs_busy),
    .snoop_valid        (snoop_waiting),
    .drs_want           (drs_want),
    .drs_remaining      (drs_remaining),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_line          (fill_line),
    .fill_tag_word      (fill_tag_word),
    .fill_way           (fill_way),
    .fill_opcode        (fill_opcode),
    .fill_ring_id       (fill_ring_id),
    .fill_data          (fill_data),
    .fill_issue         (fill_issue),
    .fill_retire        (fill_retire),
    .update_valid       (update_valid),
    .update_entry       (update_entry),
    .update_line        (update_line),
    .update_opcode      (update_opcode),
    .update_done        (update_done),
    .update_done_entry  (update_done_entry),
    .tracker_idle       (tracker_idle)
  );

  // ==========================================================================
  // Data array, data-out stage and snoop responder
  // ==========================================================================
  ca_data_array u_data_array (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (array_access),
    .write_enable (array_write),
    .address      (array_address),
    .way_select   (array_way),
    .write_data   (array_write_data),
    .read_data    (array_read_data),
    .column_sum   (array_column_sum)
  );

  ca_data_out u_data_out (
    .clk           (clk),
    .stage4        (stage4),
    .stage5        (stage5),
    .stage6        (stage6),
    .read_data     (array_read_data),
    .column_sum    (array_column_sum),
    .fill_data     (fill_data),
    .inject_ctrl   (inject_ctrl),
    .beat_push     (beat_push),
    .beat          (beat),
    .response_push (response_push),
    .response      (response),
    .link_push     (link_data_push),
    .link_flit     (link_data_flit),
    .buffer_lower  (buffer_lower),
    .buffer_upper  (buffer_upper),
    .buffer_entry  (buffer_entry),
    .buffer_data   (buffer_data),
    .count_data_ce (count_data_ce),
    .count_data_ue (count_data_ue)
  );

  ca_snoop_responder u_snoop (
    .stage3           (stage3),
    .stage4           (stage4),
    .node_id          (message_node_id),
    .data_push        (link_data_push),
    .data_flit        (link_data_flit),
    .tracker_drs_push (tracker_drs_push),
    .tracker_drs_flit (tracker_drs_flit),
    .hom_push         (pipeline_hom_push),
    .hom_flit0        (pipeline_hom_flit0),
    .hom_flit1        (pipeline_hom_flit1),
    .drs_push         (drs_push),
    .drs_flit         (drs_flit)
  );

  // ==========================================================================
  // Ring through-bus station
  // ==========================================================================
  ca_ring_station u_station (
    .clk        (clk),
    .ring_e_in  (ring_e_in),
    .ring_w_in  (ring_w_in),
    .ring_e_out (ring_e_out),
    .ring_w_out (ring_w_out)
  );

endmodule
