// ============================================================================
// ca_config.sv  Configuration and error counter registers
// ============================================================================

module ca_config #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  input  logic        tracker_idle,

  // Request from the lookup pipeline at A1
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_bad,
  input  logic [7:0]  cfg_index,
  // No register holds bits 15:14
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  cfg_id,

  // Error events
  input  logic        count_tag_ce,
  input  logic        count_tag_ue,
  input  logic        count_data_ce,
  input  logic        count_data_ue,

  // Settings
  output logic [1:0]  node_id,
  output logic [15:0] inject_ctrl,
  output logic [7:0]  inject_set,

  // Response to the ring
  output logic        response_push,
  output logic [31:0] response
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] INDEX_ID          = 8'h00;
  localparam logic [7:0] INDEX_NODE        = 8'h01;
  localparam logic [7:0] INDEX_STATUS      = 8'h02;
  localparam logic [7:0] INDEX_TAG_CE      = 8'h03;
  localparam logic [7:0] INDEX_TAG_UE      = 8'h04;
  localparam logic [7:0] INDEX_DATA_CE     = 8'h05;
  localparam logic [7:0] INDEX_DATA_UE     = 8'h06;
  localparam logic [7:0] INDEX_INJECT_CTRL = 8'h07;
  localparam logic [7:0] INDEX_INJECT_SET  = 8'h08;

  localparam logic [15:0] ID_VALUE = {8'hCA, 8'(TRACKER_ENTRIES)};

  localparam logic [3:0] CODE_CFG_RD_DATA = 4'd2;
  localparam logic [3:0] CODE_CFG_WR_DONE = 4'd3;
  localparam logic [3:0] CODE_BAD_REQ     = 4'd4;

  logic write_enable;

  assign write_enable = cfg_valid && cfg_write && !cfg_bad;

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic       inject_tag_enable;
  logic       inject_data_enable;
  logic       inject_double;
  logic [3:0] inject_way;
  logic [5:0] inject_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id <= 2'd0;
    end else if (write_enable && cfg_index == INDEX_NODE) begin
      node_id <= cfg_data[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_tag_enable  <= 1'b0;
      inject_data_enable <= 1'b0;
      inject_double      <= 1'b0;
      inject_way         <= 4'd0;
      inject_bit         <= 6'd0;
    end else if (write_enable && cfg_index == INDEX_INJECT_CTRL) begin
      inject_tag_enable  <= cfg_data[0];
      inject_data_enable <= cfg_data[1];
      inject_double      <= cfg_data[2];
      inject_way         <= cfg_data[6:3];
      inject_bit         <= cfg_data[13:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_set <= 8'd0;
    end else if (write_enable && cfg_index == INDEX_INJECT_SET) begin
      inject_set <= cfg_data[7:0];
    end
  end

  assign inject_ctrl = {2'b00, inject_bit, 1'b0, inject_way, inject_double, inject_data_enable, inject_tag_enable};

  // ==========================================================================
  // Error counters
  // ==========================================================================

  // A write clears a counter, and an event in the same cycle is counted
  // after the clear, so no event is lost.
  logic [3:0]  error_event;
  logic [15:0] error_count [4];

  assign error_event = {count_data_ue, count_data_ce, count_tag_ue, count_tag_ce};

  for (genvar counter = 0; counter < 4; counter++) begin : g_error_count
    localparam logic [7:0] INDEX = INDEX_TAG_CE + 8'(counter);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error_count[counter] <= 16'd0;
      end else if (write_enable && cfg_index == INDEX) begin
        error_count[counter] <= 16'(error_event[counter]);
      end else if (error_event[counter] && error_count[counter] != 16'hFFFF) begin
        error_count[counter] <= error_count[counter] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read and response
  // ==========================================================================

  logic [15:0] read_data;
  logic [3:0]  code;

  always_comb begin
    case (cfg_index)
      INDEX_ID:          read_data = ID_VALUE;
      INDEX_NODE:        read_data = {14'd0, node_id};
      INDEX_STATUS:      read_data = {14'd0, tracker_idle, init_done};
      INDEX_TAG_CE:      read_data = error_count[0];
      INDEX_TAG_UE:      read_data = error_count[1];
      INDEX_DATA_CE:     read_data = error_count[2];
      INDEX_DATA_UE:     read_data = error_count[3];
      INDEX_INJECT_CTRL: read_data = inject_ctrl;
      INDEX_INJECT_SET:  read_data = {8'd0, inject_set};
      default:           read_data = 16'd0;
    endcase
  end

  always_comb begin
    if (cfg_bad) begin
      code = CODE_BAD_REQ;
    end else if (cfg_write) begin
      code = CODE_CFG_WR_DONE;
    end else begin
      code = CODE_CFG_RD_DATA;
    end
  end

  assign response_push = cfg_valid;
  assign response      = {code, cfg_id, 4'd0, (code == CODE_CFG_RD_DATA) ? read_data : 16'd0};

endmodule
