// ============================================================================
// tb_scan_flush.sv  Scan flush through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module tb_scan_flush;

  // ==========================================================================
  // Shift clock, 100 MHz
  // ==========================================================================
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Netlist under test
  // ==========================================================================
  logic         rst_n;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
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

  // Functional inputs stay idle during the shift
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
    .rs_rdata_ready (1'b0),
    .rs_rdata       (rs_rdata),
    .rs_rsp_valid   (rs_rsp_valid),
    .rs_rsp_ready   (1'b0),
    .rs_rsp         (rs_rsp),
    .ring_e_in      (288'b0),
    .ring_e_out     (ring_e_out),
    .ring_w_in      (288'b0),
    .ring_w_out     (ring_w_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths, output parities and the probe vectors chain_state
  `include "scan_chains.svh"

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // Every chain is first filled with 0011 repeating. A single one then
  // follows, one cycle later on each chain than on the one before, so that
  // a chain joined to the wrong port or a flop out of place shows up.
  localparam int FILL_CYCLES  = LONGEST + 4;
  localparam int TOTAL_CYCLES = FILL_CYCLES + CHAINS + 2 + LONGEST + 2;

  function automatic logic pattern(int chain, int cycle);
    if (cycle < FILL_CYCLES) begin
      return cycle[1];
    end
    return cycle == FILL_CYCLES + 1 + chain;
  endfunction

  // ==========================================================================
  // Reference shift registers
  // ==========================================================================
  // expected[c][k] is the bit that flop k + 1 of chain c must hold, and
  // known[c][k] says whether such a bit has reached it yet.
  logic [LONGEST-1:0] expected [CHAINS];
  logic [LONGEST-1:0] known    [CHAINS];
  logic [LONGEST-1:0] in_chain [CHAINS];

  int errors;
  int edges;
  int output_checks;
  longint state_checks;

  task automatic report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("scan-flush: mismatch after %0d shift edges: %s", edges, text);
    end
  endtask

  task automatic check_chains();
    logic [LONGEST-1:0] difference;
    logic output_expected;
    int last;
    for (int chain = 0; chain < CHAINS; chain++) begin
      last = CHAIN_LENGTH[chain] - 1;
      difference = (chain_state[chain] ^ expected[chain]) & known[chain] & in_chain[chain];
      if (difference !== '0) begin
        for (int position = 0; position <= last; position++) begin
          if (difference[position] !== 1'b0) begin
            report_error($sformatf("chain %0d flop %0d holds %b, expected %b", chain,
                                   position + 1, chain_state[chain][position],
                                   expected[chain][position]));
          end
        end
      end
      for (int position = 0; position <= last; position++) begin
        state_checks += known[chain][position];
      end
      if (known[chain][last]) begin
        output_expected = expected[chain][last] ^ OUTPUT_PARITY[chain];
        output_checks++;
        if (scan_out[chain] !== output_expected) begin
          report_error($sformatf("scan_out[%0d] is %b, expected %b", chain, scan_out[chain],
                                 output_expected));
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  int expected_output_checks;

  initial begin
    rst_n   = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    errors        = 0;
    edges         = 0;
    output_checks = 0;
    state_checks  = 0;
    expected_output_checks = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = '0;
      known[chain]    = '0;
      in_chain[chain] = '0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        in_chain[chain][position] = 1'b1;
      end
      expected_output_checks += TOTAL_CYCLES + 1 - CHAIN_LENGTH[chain];
    end

    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      @(negedge clk);
      check_chains();
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(posedge clk);
      edges++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected[chain] = {expected[chain][LONGEST-2:0], scan_in[chain]};
        known[chain]    = {known[chain][LONGEST-2:0], 1'b1};
      end
    end
    @(negedge clk);
    check_chains();

    $display("scan-flush: %0d chains, %0d cycles, %0d output bits and %0d flop states checked, %0d mismatches",
             CHAINS, TOTAL_CYCLES, output_checks, state_checks, errors);
    if (output_checks != expected_output_checks) begin
      $error("scan-flush: FAIL, %0d output checks made of %0d", output_checks, expected_output_checks);
    end else if (errors != 0) begin
      $error("scan-flush: FAIL, %0d mismatches", errors);
    end else begin
      $display("scan-flush: PASS");
    end
    $finish;
  end

endmodule
