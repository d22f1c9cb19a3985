// ============================================================================
// tb_reset_x.sv  Control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module tb_reset_x;

  // ==========================================================================
  // Clock and limits
  // ==========================================================================
  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT   = 300;
  localparam int IDLE_CYCLES  = 200;

  logic clk = 1'b0;

  always #0.3845 clk = ~clk;

  // ==========================================================================
  // Block under test
  // ==========================================================================
  logic         rst_n;
  logic [3:0]   lnk_rx_credit;
  logic         lnk_tx_valid;
  logic [1:0]   lnk_tx_class;
  logic [255:0] lnk_tx_flit;
  logic         rs_req_ready;
  logic         rs_wdata_ready;
  logic         rs_rdata_valid;
  logic [255:0] rs_rdata;
  logic         rs_rsp_valid;
  logic [31:0]  rs_rsp;
  logic [287:0] ring_e_out;
  logic [287:0] ring_w_out;
  logic [31:0]  scan_out;

  // Every input is idle and known; only the registers start unknown
  adamite_ca dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lnk_rx_valid   (1'b0),
    .lnk_rx_class   (2'b0),
    .lnk_rx_flit    (256'b0),
    .lnk_rx_credit  (lnk_rx_credit),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_class   (lnk_tx_class),
    .lnk_tx_flit    (lnk_tx_flit),
    .lnk_tx_credit  (4'b0),
    .rs_req_valid   (1'b0),
    .rs_req_ready   (rs_req_ready),
    .rs_req         (80'b0),
    .rs_wdata_valid (1'b0),
    .rs_wdata_ready (rs_wdata_ready),
    .rs_wdata       (256'b0),
    .rs_rdata_valid (rs_rdata_valid),
    .rs_rdata_ready (1'b1),
    .rs_rdata       (rs_rdata),
    .rs_rsp_valid   (rs_rsp_valid),
    .rs_rsp_ready   (1'b1),
    .rs_rsp         (rs_rsp),
    .ring_e_in      (288'b0),
    .ring_e_out     (ring_e_out),
    .ring_w_in      (288'b0),
    .ring_w_out     (ring_w_out),
    .scan_en        (1'b0),
    .scan_in        (32'b0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  logic [43:0] control;

  assign control = {lnk_rx_credit, lnk_tx_valid, lnk_tx_class, rs_req_ready, rs_wdata_ready,
                    rs_rdata_valid, rs_rsp_valid, scan_out};

  int unknown_cycles;
  int checked_cycles;

  task automatic check_control(string phase, int cycle);
    checked_cycles++;
    if ($isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        $display("reset-x: %s cycle %0d: lnk_rx_credit %b lnk_tx_valid %b lnk_tx_class %b rs_req_ready %b rs_wdata_ready %b rs_rdata_valid %b rs_rsp_valid %b scan_out %h",
                 phase, cycle, lnk_rx_credit, lnk_tx_valid, lnk_tx_class, rs_req_ready,
                 rs_wdata_ready, rs_rdata_valid, rs_rsp_valid, scan_out);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The block is in reset from the third edge that samples rst_n low, and
  // its outputs are registered once more, so checks start at the fifth.
  int init_cycles;

  initial begin
    unknown_cycles = 0;
    checked_cycles = 0;
    rst_n = 1'b0;

    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= 4) begin
        check_control("reset", cycle);
      end
    end
    rst_n = 1'b1;

    init_cycles = 0;
    while (rs_req_ready !== 1'b1 && init_cycles < INIT_LIMIT) begin
      @(negedge clk);
      check_control("initialization", init_cycles);
      init_cycles++;
    end

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_control("idle", cycle);
    end

    $display("reset-x: %0d cycles checked, initialization took %0d, %0d with unknown control outputs",
             checked_cycles, init_cycles, unknown_cycles);
    if (init_cycles >= INIT_LIMIT) begin
      $error("reset-x: FAIL, rs_req_ready not high %0d cycles after reset", INIT_LIMIT);
    end else if (unknown_cycles != 0) begin
      $error("reset-x: FAIL, control outputs unknown in %0d cycles", unknown_cycles);
    end else begin
      $display("reset-x: PASS");
    end
    $finish;
  end

endmodule
