// ============================================================================
// adamite_ca_test.sv  Directed test of the slice's main paths
// ============================================================================

`timescale 1ns/1ps

module adamite_ca_test;
  logic clk = 0;
  always #0.5 clk = ~clk;
  logic rst_n;
  logic lnk_rx_valid; logic [1:0] lnk_rx_class; logic [255:0] lnk_rx_flit; logic [3:0] lnk_rx_credit;
  logic lnk_tx_valid; logic [1:0] lnk_tx_class; logic [255:0] lnk_tx_flit; logic [3:0] lnk_tx_credit;
  logic rs_req_valid, rs_req_ready; logic [79:0] rs_req;
  logic rs_wdata_valid, rs_wdata_ready; logic [255:0] rs_wdata;
  logic rs_rdata_valid, rs_rdata_ready; logic [255:0] rs_rdata;
  logic rs_rsp_valid, rs_rsp_ready; logic [31:0] rs_rsp;
  logic [287:0] ring_e_in, ring_e_out, ring_w_in, ring_w_out;
  logic scan_en; logic [31:0] scan_in, scan_out;

  logic [3:0] credit_grant, credit_return;
  assign lnk_tx_credit = credit_grant | credit_return;
  always @(posedge clk) credit_return <= lnk_tx_valid ? 4'(1 << lnk_tx_class) : 4'(0);
  adamite_ca dut (.*);

  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  int errors = 0;
  int checks = 0;
  int hit_latency = 7;
  bit verbose;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask
  int req_edge, first_beat_edge, first_rsp_edge;
  logic [255:0] tx_log_flit [$];
  logic [1:0]   tx_log_class [$];
  int           tx_log_edge [$];
  logic [255:0] beats [$];
  int           beat_edge [$];
  logic [31:0]  rsps [$];
  int           rsp_edge [$];

  // monitors sample at posedge
  always @(posedge clk) begin
    if (lnk_tx_valid) begin
      tx_log_flit.push_back(lnk_tx_flit); tx_log_class.push_back(lnk_tx_class); tx_log_edge.push_back(edge_count+1);
      if (verbose) $display("[%0d] TX class %0d opcode %0d rnid %0d dnid %0d rtid %0d line %h targets %h", edge_count+1, lnk_tx_class, lnk_tx_flit[3:0], lnk_tx_flit[5:4], lnk_tx_flit[7:6], lnk_tx_flit[15:8], lnk_tx_flit[61:22], lnk_tx_flit[67:64]);
    end
    if (rs_rdata_valid && rs_rdata_ready) begin beats.push_back(rs_rdata); beat_edge.push_back(edge_count+1); if (verbose) $display("[%0d] BEAT %h", edge_count+1, rs_rdata[63:0]); end
    if (rs_rsp_valid && rs_rsp_ready) begin rsps.push_back(rs_rsp); rsp_edge.push_back(edge_count+1); if (verbose) $display("[%0d] RSP %h", edge_count+1, rs_rsp); end
    if (verbose && lnk_rx_credit != 0) $display("[%0d] RX credit %b", edge_count+1, lnk_rx_credit);
  end

  task automatic tick(int n = 1); repeat (n) @(posedge clk); #0.1; endtask

  task automatic ring_request(input logic [3:0] opcode, input logic [7:0] id, input logic [45:0] address, output int edge_sampled);
    rs_req_valid = 1; rs_req = {opcode, id, 6'b0, 16'b0, address};
    do begin @(posedge clk); end while (!rs_req_ready);
    edge_sampled = edge_count; // edge_count increments at this edge via NBA: value seen before update
    edge_sampled = edge_count + 1;
    #0.1; rs_req_valid = 0;
  endtask

  task automatic link_send(input logic [1:0] cls, input logic [255:0] flit);
    lnk_rx_valid = 1; lnk_rx_class = cls; lnk_rx_flit = flit;
    @(posedge clk); #0.1;
    lnk_rx_valid = 0;
  endtask

  function automatic logic [255:0] hdr(input logic [3:0] op, input logic [1:0] rnid, input logic [7:0] rtid, input logic [45:0] addr, input logic with_cmp, input logic force_ack);
    logic [255:0] f = '0;
    f[3:0] = op; f[5:4] = rnid; f[15:8] = rtid; f[61:16] = addr; f[62] = force_ack; f[63] = with_cmp;
    return f;
  endfunction

  logic [45:0] A = 46'h0000_1234_5640;
  logic [511:0] line_a;
  int r_edge, p_edge;
  int n;
  logic [7:0] rtid;

  initial begin
    verbose = $test$plusargs("verbose");
    // The reference is made wrong on purpose to show that the test fails
    if ($test$plusargs("corrupt_reference")) begin
      hit_latency = 6;
    end
    rst_n = 0; lnk_rx_valid = 0; lnk_rx_class = 0; lnk_rx_flit = 0; credit_grant = 0;
    rs_req_valid = 0; rs_req = 0; rs_wdata_valid = 0; rs_wdata = 0; rs_rdata_ready = 1; rs_rsp_ready = 1;
    ring_e_in = 0; ring_w_in = 0; scan_en = 0; scan_in = 0;
    line_a = {8{64'hA5A5_0000_0000_0000}} ^ {16{32'h0123_4567}};
    tick(6); rst_n = 1;
    // credits: grant 8 per class during init
    for (int i = 0; i < 8; i++) begin credit_grant = 4'b1111; tick(); credit_grant = 0; tick(); end
    n = 0;
    while (!rs_req_ready) begin tick(); n++; if (n > 400) $fatal(1, "TEST FAIL initialization did not end"); end
    $display("[%0d] init done", edge_count);
    tick(10);

    // ---- RD miss
    ring_request(4'h0, 8'h11, A, r_edge);
    $display("[%0d] RD miss request sampled", r_edge);
    // wait for HOM RdData
    n = 0;
    while (tx_log_flit.size() < 2 && n < 50) begin tick(); n++; end
    check(!(tx_log_flit.size() < 2), "no SNP/HOM from miss");
    if (!(tx_log_flit.size() < 2)) begin
      check(!(tx_log_class[0] != 0 || tx_log_flit[0][3:0] != 0), "first flit not SnpData");
      check(!(tx_log_class[1] != 1 || tx_log_flit[1][3:0] != 0), "second flit not RdData");
      rtid = tx_log_flit[1][15:8];
    end
    tick(5);
    link_send(3, hdr(4'd0, 2'd0, rtid, A, 1'b1, 1'b0));
    link_send(3, line_a[255:0]);
    link_send(3, line_a[511:256]);
    n = 0;
    while (rsps.size() < 1 && n < 60) begin tick(); n++; end
    tick(3);
    check(!(rsps.size() != 1 || rsps[0][31:28] != 0 || rsps[0][27:20] != 8'h11 || rsps[0][19:18] != 2'd1), "miss response");
    check(!(beats.size() != 2 || {beats[1], beats[0]} != line_a), "miss data");
    beats.delete(); rsps.delete(); beat_edge.delete(); rsp_edge.delete();
    tick(10);

    // ---- RD hit, latency
    ring_request(4'h0, 8'h22, A, r_edge);
    n = 0; while (beats.size() < 2 && n < 40) begin tick(); n++; end
    check(!(beats.size() != 2 || {beats[1], beats[0]} != line_a), "hit data");
    if (!(beats.size() != 2 || {beats[1], beats[0]} != line_a)) $display("HIT latency %0d (first beat sampled at %0d, request at %0d)", beat_edge[0] - r_edge, beat_edge[0], r_edge);
    check(!(rsps.size() != 1 || rsp_edge[0] != beat_edge[0] || rsps[0][19:18] != 2'd1), "hit response");
    check(!(beat_edge.size() > 0 && beat_edge[0] - r_edge != hit_latency), "hit latency");
    beats.delete(); rsps.delete(); beat_edge.delete(); rsp_edge.delete();
    tick(10);

    // ---- snoop SnpData on E: RspS, latency 6
    tx_log_flit.delete(); tx_log_class.delete(); tx_log_edge.delete();
    link_send(0, hdr(4'd0, 2'd2, 8'd5, A, 1'b0, 1'b0));
    p_edge = edge_count;
    n = 0; while (tx_log_flit.size() < 1 && n < 30) begin tick(); n++; end
    check(!(tx_log_flit.size() < 1 || tx_log_class[0] != 1 || tx_log_flit[0][3:0] != 5 || tx_log_flit[0][15:8] != 5 || tx_log_flit[0][5:4] != 2), "snoop response");
    if (!(tx_log_flit.size() < 1 || tx_log_class[0] != 1 || tx_log_flit[0][3:0] != 5 || tx_log_flit[0][15:8] != 5 || tx_log_flit[0][5:4] != 2)) $display("SNOOP response latency %0d", tx_log_edge[0] - p_edge);
    check(!(tx_log_edge.size() > 0 && tx_log_edge[0] - p_edge != 6), "snoop latency not 6");
    tick(10);

    // ---- RD_OWN miss on S line (upgrade) -> M via DataC_E; then SnpData on M: DataC_M + RspFwdI
    tx_log_flit.delete(); tx_log_class.delete(); tx_log_edge.delete();
    ring_request(4'h1, 8'h33, A, r_edge);
    n = 0; while (tx_log_flit.size() < 2 && n < 50) begin tick(); n++; end
    check(!(tx_log_flit.size() < 2 || tx_log_flit[0][3:0] != 1 || tx_log_flit[1][3:0] != 1), "upgrade messages");
    if (!(tx_log_flit.size() < 2 || tx_log_flit[0][3:0] != 1 || tx_log_flit[1][3:0] != 1)) rtid = tx_log_flit[1][15:8];
    tick(3);
    link_send(3, hdr(4'd0, 2'd0, rtid, A, 1'b1, 1'b0));
    link_send(3, line_a[255:0] ^ 256'hFF);
    link_send(3, line_a[511:256]);
    n = 0; while (rsps.size() < 1 && n < 60) begin tick(); n++; end
    tick(3);
    check(!(rsps.size() != 1 || rsps[0][19:18] != 2'd2 || beats.size() != 2 || beats[0] != (line_a[255:0] ^ 256'hFF)), "upgrade response");
    beats.delete(); rsps.delete(); beat_edge.delete(); rsp_edge.delete();
    tick(10);
    tx_log_flit.delete(); tx_log_class.delete(); tx_log_edge.delete();
    link_send(0, hdr(4'd0, 2'd3, 8'd9, A, 1'b0, 1'b0));
    p_edge = edge_count;
    tick(20);
    for (int i = 0; i < tx_log_flit.size(); i++) $display("  flit %0d class %0d edge +%0d", i, tx_log_class[i], tx_log_edge[i] - p_edge);
    check(!(tx_log_flit.size() != 4), "fwd flits");
    if (!(tx_log_flit.size() != 4)) begin
      check(!(tx_log_class[0] != 1 || tx_log_flit[0][3:0] != 7), "fwd rsp");
      check(!(tx_log_edge[0] - p_edge != 6), "fwd rsp latency");
      check(!(tx_log_class[1] != 3 || tx_log_flit[1][3:0] != 2 || tx_log_flit[1][7:6] != 3 || tx_log_flit[1][15:8] != 9), "fwd header");
      check(!(tx_log_class[2] != 3 || tx_log_flit[2] != (line_a[255:0] ^ 256'hFF) || tx_log_flit[3] != line_a[511:256]), "fwd data");
      check(!(tx_log_edge[2] - p_edge != 8), "fwd data latency");
      if (!(tx_log_edge[2] - p_edge != 8)) $display("SNOOP data latency %0d", tx_log_edge[2] - p_edge);
    end


    // ---- WB miss: SnpInvItoE, InvItoE, Cmp -> WB_DONE; then RD hit returns the line in M
    begin : wb_miss
      logic [45:0] B; logic [511:0] line_b;
      B = 46'h0000_2222_3380; line_b = {16{32'hBEEF_0000}} ^ {8{64'h1}};
      tx_log_flit.delete(); tx_log_class.delete(); tx_log_edge.delete();
      fork
        begin rs_wdata_valid = 1; rs_wdata = line_b[255:0]; do @(posedge clk); while (!rs_wdata_ready); #0.1;
              rs_wdata = line_b[511:256]; do @(posedge clk); while (!rs_wdata_ready); #0.1; rs_wdata_valid = 0; end
        begin tick(1); ring_request(4'h2, 8'h44, B, r_edge); end
      join
      n = 0; while (tx_log_flit.size() < 2 && n < 50) begin tick(); n++; end
      check(!(tx_log_flit.size() < 2 || tx_log_flit[0][3:0] != 2 || tx_log_class[0] != 0 || tx_log_flit[1][3:0] != 2 || tx_log_class[1] != 1), "WB miss messages");
      if (!(tx_log_flit.size() < 2 || tx_log_flit[0][3:0] != 2 || tx_log_class[0] != 0 || tx_log_flit[1][3:0] != 2 || tx_log_class[1] != 1)) rtid = tx_log_flit[1][15:8];
      tick(3);
      link_send(2, hdr(4'd0, 2'd0, rtid, B, 1'b0, 1'b0));
      n = 0; while (rsps.size() < 1 && n < 60) begin tick(); n++; end
      check(!(rsps.size() != 1 || rsps[0][31:28] != 1 || rsps[0][27:20] != 8'h44), "WB_DONE");
      rsps.delete(); rsp_edge.delete(); beats.delete(); beat_edge.delete();
      tick(5);
      ring_request(4'h0, 8'h45, B, r_edge);
      n = 0; while (beats.size() < 2 && n < 40) begin tick(); n++; end
      check(!(beats.size() != 2 || {beats[1], beats[0]} != line_b || rsps.size() != 1 || rsps[0][19:18] != 2), "RD after WB");
      if (!(beats.size() != 2 || {beats[1], beats[0]} != line_b || rsps.size() != 1 || rsps[0][19:18] != 2)) $display("WB miss then RD hit in M: ok");
      rsps.delete(); rsp_edge.delete(); beats.delete(); beat_edge.delete();
      // WB hit on the M line, back to back with its data, then read it back
      line_b = ~line_b;
      fork
        begin rs_wdata_valid = 1; rs_wdata = line_b[255:0]; do @(posedge clk); while (!rs_wdata_ready); #0.1;
              rs_wdata = line_b[511:256]; do @(posedge clk); while (!rs_wdata_ready); #0.1; rs_wdata_valid = 0; end
        begin ring_request(4'h2, 8'h46, B, r_edge); end
      join
      n = 0; while (rsps.size() < 1 && n < 40) begin tick(); n++; end
      check(!(rsps.size() != 1 || rsps[0][31:28] != 1), "WB hit response");
      rsps.delete(); rsp_edge.delete();
      ring_request(4'h0, 8'h47, B, r_edge);
      n = 0; while (beats.size() < 2 && n < 40) begin tick(); n++; end
      check(!(beats.size() != 2 || {beats[1], beats[0]} != line_b), "RD after WB hit");
      if (!(beats.size() != 2 || {beats[1], beats[0]} != line_b)) $display("WB hit then RD: ok");
      tick(3);
      line_b = ~line_b;
      // put the original line back for the later tests
      fork
        begin rs_wdata_valid = 1; rs_wdata = line_b[255:0]; do @(posedge clk); while (!rs_wdata_ready); #0.1;
              rs_wdata = line_b[511:256]; do @(posedge clk); while (!rs_wdata_ready); #0.1; rs_wdata_valid = 0; end
        begin ring_request(4'h2, 8'h48, B, r_edge); end
      join
      tick(20);
      rsps.delete(); rsp_edge.delete(); beats.delete(); beat_edge.delete();
      tick(5);
    end

    // ---- twelve RD_OWN misses to one set (installed M), a thirteenth evicts an M victim
    begin : victim
      logic [45:0] addr; logic [511:0] data; int wb_rtid; int found_wbm; int k;
      for (int w = 0; w < 13; w++) begin
        addr = {14'(w + 16'h100), 32'h0} | (46'h55 << 6);
        addr = 46'(addr);
        data = {16{32'(w * 32'h1111_1111)}};
        tx_log_flit.delete(); tx_log_class.delete(); tx_log_edge.delete();
        ring_request(4'h1, 8'(8'h60 + w), addr, r_edge);
        n = 0; while (tx_log_flit.size() < 2 && n < 50) begin tick(); n++; end
        tick(4);
        found_wbm = -1; rtid = 0;
        for (k = 0; k < tx_log_flit.size(); k++) begin
          if (tx_log_class[k] == 1 && tx_log_flit[k][3:0] == 1) rtid = tx_log_flit[k][15:8];
          if (tx_log_class[k] == 1 && tx_log_flit[k][3:0] == 3) found_wbm = k;
        end
        check(!(w == 12 && found_wbm < 0), "no WbMtoI on 13th miss");
        check(!(w < 12 && found_wbm >= 0), "WbMtoI on miss");
        if (found_wbm >= 0) begin
          wb_rtid = tx_log_flit[found_wbm][15:8];
          $display("13th miss: WbMtoI rtid %0d line %h", wb_rtid, tx_log_flit[found_wbm][61:22]);
        end
        link_send(3, hdr(4'd0, 2'd0, rtid, addr, 1'b1, 1'b0));
        link_send(3, data[255:0]);
        link_send(3, data[511:256]);
        n = 0; while (rsps.size() < 1 && n < 60) begin tick(); n++; end
        check(!(rsps.size() != 1 || rsps[0][19:18] != 2), "RD_OWN miss");
        rsps.delete(); rsp_edge.delete(); beats.delete(); beat_edge.delete();
        tick(4);
        if (w == 12) begin
          // WbIData: header + 2 data flits of the victim
          k = 0;
          for (int j = 0; j < tx_log_flit.size(); j++) if (tx_log_class[j] == 3 && tx_log_flit[j][3:0] == 4 && tx_log_flit[j][15:8] == wb_rtid) k = j;
          check(!(k == 0 || k + 2 >= tx_log_flit.size()), "no WbIData");
          if (!(k == 0 || k + 2 >= tx_log_flit.size())) begin
            $display("WbIData data %h", tx_log_flit[k+1][31:0]);
            check(!(tx_log_flit[k+1] != tx_log_flit[k+2] || tx_log_class[k+1] != 3), "WbIData flits");
          end
          link_send(2, hdr(4'd0, 2'd0, 8'(wb_rtid), 46'h0, 1'b0, 1'b0));
        end
      end
      tick(10);
    end

    // ---- conflict: RD miss, snoop behind it -> RspCnflt, AckCnflt, Cmp_FwdCode -> DataC_M + RspFwdI
    begin : conflict
      logic [45:0] C; logic [511:0] data; int k; int got;
      C = 46'h0000_7777_0ac0; data = {8{64'hC0FF_EE00_1234_5678}};
      tx_log_flit.delete(); tx_log_class.delete(); tx_log_edge.delete();
      ring_request(4'h0, 8'h70, C, r_edge);
      link_send(0, hdr(4'd1, 2'd1, 8'd3, C, 1'b0, 1'b0));
      n = 0; while (tx_log_flit.size() < 3 && n < 50) begin tick(); n++; end
      got = 0; rtid = 0;
      for (k = 0; k < tx_log_flit.size(); k++) begin
        if (tx_log_class[k] == 1 && tx_log_flit[k][3:0] == 8) got = 1;
        if (tx_log_class[k] == 1 && tx_log_flit[k][3:0] == 0) rtid = tx_log_flit[k][15:8];
      end
      check(!(!got), "no RspCnflt");
      tx_log_flit.delete(); tx_log_class.delete(); tx_log_edge.delete();
      link_send(3, hdr(4'd2, 2'd0, rtid, C, 1'b1, 1'b0));
      link_send(3, data[255:0]);
      link_send(3, data[511:256]);
      n = 0; while (rsps.size() < 1 && n < 60) begin tick(); n++; end
      tick(5);
      got = 0;
      for (k = 0; k < tx_log_flit.size(); k++) if (tx_log_class[k] == 1 && tx_log_flit[k][3:0] == 10) got = 1;
      check(!(!got), "no AckCnflt");
      tx_log_flit.delete(); tx_log_class.delete(); tx_log_edge.delete();
      begin logic [255:0] f; f = hdr(4'd1, 2'd0, rtid, C, 1'b0, 1'b0); f[69:68] = 2'd2; f[77:70] = 8'd7; link_send(2, f); end
      tick(15);
      check(tx_log_flit.size() == 4 && tx_log_flit[0][3:0] == 7 && tx_log_flit[0][5:4] == 2 && tx_log_flit[0][15:8] == 7
            && tx_log_class[1] == 3 && tx_log_flit[1][3:0] == 2 && tx_log_flit[2] == data[255:0] && tx_log_flit[3] == data[511:256],
            "Cmp_FwdCode answered with RspFwdI and DataC_M");
      rsps.delete(); rsp_edge.delete(); beats.delete(); beat_edge.delete();
      // the copy is invalid now: a RD misses again
      tx_log_flit.delete(); tx_log_class.delete(); tx_log_edge.delete();
      ring_request(4'h0, 8'h71, C, r_edge);
      n = 0; while (tx_log_flit.size() < 2 && n < 50) begin tick(); n++; end
      check(!(tx_log_flit.size() < 2 || tx_log_flit[0][3:0] != 0 || tx_log_class[0] != 0), "copy not invalidated");
      if (!(tx_log_flit.size() < 2 || tx_log_flit[0][3:0] != 0 || tx_log_class[0] != 0)) begin
        rtid = tx_log_flit[1][15:8];
        link_send(3, hdr(4'd3, 2'd0, rtid, C, 1'b1, 1'b0)); link_send(3, data[255:0]); link_send(3, data[511:256]);
        n = 0; while (rsps.size() < 1 && n < 60) begin tick(); n++; end
      end
      rsps.delete(); rsp_edge.delete(); beats.delete(); beat_edge.delete();
      tick(10);
    end

    // ---- configuration and a stuck correctable tag error on line A's set
    begin : errors_cfg
      tick(5); beats.delete(); beat_edge.delete(); rsps.delete(); rsp_edge.delete();
      ring_request(4'h8, 8'h80, 46'h0, r_edge);
      n = 0; while (rsps.size() < 1 && n < 20) begin tick(); n++; end
      check(!(rsps.size() != 1 || rsps[0][31:28] != 2 || rsps[0][15:8] != 8'hCA), "ID read");
      rsps.delete(); rsp_edge.delete();
      // inject on every way of A's set would need a way; sweep ways 0..11 by writing INJECT_SET then INJECT_CTRL per way
      rs_req_valid = 1; rs_req = {4'h9, 8'h81, 6'b0, 16'(8'hCE), 38'h0, 8'h08};
      do @(posedge clk); while (!rs_req_ready); #0.1; rs_req_valid = 0;
      tick(5);
      rsps.delete(); rsp_edge.delete();
      for (int w = 0; w < 12; w++) begin
        logic [15:0] ctrl; ctrl = 16'h0001 | 16'(w << 3) | 16'(5 << 8);
        rs_req_valid = 1; rs_req = {4'h9, 8'h82, 6'b0, ctrl, 38'h0, 8'h07};
        do @(posedge clk); while (!rs_req_ready); #0.1; rs_req_valid = 0;
        tick(6);
        rsps.delete(); rsp_edge.delete();
        ring_request(4'h0, 8'h90, 46'h0000_2222_3380, r_edge);
        n = 0; while (beats.size() < 2 && n < 60) begin tick(); n++; end
        check(beats.size() == 2 && {beats[1], beats[0]} == ({16{32'hBEEF_0000}} ^ {8{64'h1}}), "read with a stuck tag error");
        beats.delete(); beat_edge.delete(); rsps.delete(); rsp_edge.delete();
      end
      // data errors on B's way (way 0): single then double, lower half bit 5
      for (int dbl = 0; dbl < 2; dbl++) begin
        logic [15:0] ctrl; ctrl = 16'h0002 | 16'(dbl << 2) | 16'(0 << 3) | 16'(5 << 8);
        rs_req_valid = 1; rs_req = {4'h9, 8'h85, 6'b0, ctrl, 38'h0, 8'h07};
        do @(posedge clk); while (!rs_req_ready); #0.1; rs_req_valid = 0;
        tick(6); rsps.delete(); rsp_edge.delete();
        ring_request(4'h0, 8'h91, 46'h0000_2222_3380, r_edge);
        n = 0; while (beats.size() < 2 && n < 60) begin tick(); n++; end
        check(!(dbl == 0 && (beats.size() != 2 || {beats[1], beats[0]} != ({16{32'hBEEF_0000}} ^ {8{64'h1}}) || rsps[0][17])), "single data error not corrected");
        check(!(dbl == 1 && (rsps.size() != 1 || !rsps[0][17])), "double data error not poisoned");
        beats.delete(); beat_edge.delete(); rsps.delete(); rsp_edge.delete();
      end
      rs_req_valid = 1; rs_req = {4'h9, 8'h83, 6'b0, 16'h0, 38'h0, 8'h07};
      do @(posedge clk); while (!rs_req_ready); #0.1; rs_req_valid = 0;
      tick(6); rsps.delete(); rsp_edge.delete();
      ring_request(4'h8, 8'h84, 46'h03, r_edge);
      n = 0; while (rsps.size() < 1 && n < 20) begin tick(); n++; end
      $display("TAG_CE_COUNT %0d", rsps[0][15:0]);
      check(!(rsps[0][15:0] != 12), "TAG_CE_COUNT");
      rsps.delete(); rsp_edge.delete();
      ring_request(4'h8, 8'h86, 46'h05, r_edge);
      n = 0; while (rsps.size() < 1 && n < 20) begin tick(); n++; end
      $display("DATA_CE_COUNT %0d", rsps[0][15:0]);
      check(!(rsps[0][15:0] != 1), "DATA_CE_COUNT");
      rsps.delete(); rsp_edge.delete();
      ring_request(4'h8, 8'h87, 46'h06, r_edge);
      n = 0; while (rsps.size() < 1 && n < 20) begin tick(); n++; end
      $display("DATA_UE_COUNT %0d", rsps[0][15:0]);
      check(!(rsps[0][15:0] != 1), "DATA_UE_COUNT");
      rsps.delete(); rsp_edge.delete();
    end

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $fatal(1, "TEST FAIL");
    end
    $finish;
  end
  initial begin
    #200000;
    $fatal(1, "TEST FAIL watchdog");
  end
endmodule
