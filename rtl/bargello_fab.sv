// ============================================================================
// bargello_fab.sv  Fabric top, four tiles around the spine
// ============================================================================
module bargello_fab
  import fab_pkg::*;
(
  // port 0
  input  logic         ing0_valid,
  input  logic         ing0_sop,
  input  logic [127:0] ing0_data,
  output logic         ing0_credit,
  output logic         egr0_valid,
  output logic         egr0_sop,
  output logic [127:0] egr0_data,
  input  logic         egr0_credit,

  // port 1
  input  logic         ing1_valid,
  input  logic         ing1_sop,
  input  logic [127:0] ing1_data,
  output logic         ing1_credit,
  output logic         egr1_valid,
  output logic         egr1_sop,
  output logic [127:0] egr1_data,
  input  logic         egr1_credit,

  // port 2
  input  logic         ing2_valid,
  input  logic         ing2_sop,
  input  logic [127:0] ing2_data,
  output logic         ing2_credit,
  output logic         egr2_valid,
  output logic         egr2_sop,
  output logic [127:0] egr2_data,
  input  logic         egr2_credit,

  // port 3
  input  logic         ing3_valid,
  input  logic         ing3_sop,
  input  logic [127:0] ing3_data,
  output logic         ing3_credit,
  output logic         egr3_valid,
  output logic         egr3_sop,
  output logic [127:0] egr3_data,
  input  logic         egr3_credit,

  // port 4
  input  logic         ing4_valid,
  input  logic         ing4_sop,
  input  logic [127:0] ing4_data,
  output logic         ing4_credit,
  output logic         egr4_valid,
  output logic         egr4_sop,
  output logic [127:0] egr4_data,
  input  logic         egr4_credit,

  // port 5
  input  logic         ing5_valid,
  input  logic         ing5_sop,
  input  logic [127:0] ing5_data,
  output logic         ing5_credit,
  output logic         egr5_valid,
  output logic         egr5_sop,
  output logic [127:0] egr5_data,
  input  logic         egr5_credit,

  // port 6
  input  logic         ing6_valid,
  input  logic         ing6_sop,
  input  logic [127:0] ing6_data,
  output logic         ing6_credit,
  output logic         egr6_valid,
  output logic         egr6_sop,
  output logic [127:0] egr6_data,
  input  logic         egr6_credit,

  // port 7
  input  logic         ing7_valid,
  input  logic         ing7_sop,
  input  logic [127:0] ing7_data,
  output logic         ing7_credit,
  output logic         egr7_valid,
  output logic         egr7_sop,
  output logic [127:0] egr7_data,
  input  logic         egr7_credit,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  output logic         fab_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Spine-edge nets, global port g = 2t + i
  // ==========================================================================
  logic [TILES-1:0]                          tile_rst_n;
  logic [TILES-1:0]                          ready_early;
  logic                                      slot_start;
  logic [TIMEOUT_BITS-1:0]                   cfg_timeout;
  logic [PORTS*PLANES*LINK_WIDTH-1:0]        link_out;
  logic [PORTS*PLANES*LINK_WIDTH-1:0]        link_in;
  logic [PORTS*PORTS*WEIGHT_BITS-1:0]        req_weight;
  logic [PORTS*PORTS-1:0]                    req_aged;
  logic [PORTS*PORTS*PARTIAL_BITS-1:0]       req_partial;
  logic [PORTS-1:0]                          grant_valid;
  logic [PORTS*PORT_BITS-1:0]                grant_port;
  logic [PORTS-1:0]                          served_valid;
  logic [PORTS*COUNT_BITS-1:0]               served_count;
  logic [PORTS-1:0]                          rx_start;
  logic [PORTS-1:0]                          cnt_valid;
  logic [PORTS*COUNT_BITS-1:0]               cnt_count;
  logic [PORTS-1:0]                          cnt_pop;
  logic [PORTS-1:0]                          slot_release;

  // ==========================================================================
  // Tiles
  // ==========================================================================
  bargello_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .ing0_valid   (ing0_valid),
    .ing0_sop     (ing0_sop),
    .ing0_data    (ing0_data),
    .ing0_credit  (ing0_credit),
    .ing1_valid   (ing1_valid),
    .ing1_sop     (ing1_sop),
    .ing1_data    (ing1_data),
    .ing1_credit  (ing1_credit),
    .egr0_valid   (egr0_valid),
    .egr0_sop     (egr0_sop),
    .egr0_data    (egr0_data),
    .egr0_credit  (egr0_credit),
    .egr1_valid   (egr1_valid),
    .egr1_sop     (egr1_sop),
    .egr1_data    (egr1_data),
    .egr1_credit  (egr1_credit),
    .link_out     (link_out[255:0]),
    .link_in      (link_in[255:0]),
    .req_weight   (req_weight[63:0]),
    .req_aged     (req_aged[15:0]),
    .req_partial  (req_partial[31:0]),
    .grant_valid  (grant_valid[1:0]),
    .grant_port   (grant_port[5:0]),
    .served_valid (served_valid[1:0]),
    .served_count (served_count[5:0]),
    .rx_start     (rx_start[1:0]),
    .cnt_valid    (cnt_valid[1:0]),
    .cnt_count    (cnt_count[5:0]),
    .cnt_pop      (cnt_pop[1:0]),
    .slot_release (slot_release[1:0]),
    .ready_early  (ready_early[0]),
    .cfg_timeout  (cfg_timeout),
    .slot_start   (slot_start)
  );

  bargello_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .ing0_valid   (ing2_valid),
    .ing0_sop     (ing2_sop),
    .ing0_data    (ing2_data),
    .ing0_credit  (ing2_credit),
    .ing1_valid   (ing3_valid),
    .ing1_sop     (ing3_sop),
    .ing1_data    (ing3_data),
    .ing1_credit  (ing3_credit),
    .egr0_valid   (egr2_valid),
    .egr0_sop     (egr2_sop),
    .egr0_data    (egr2_data),
    .egr0_credit  (egr2_credit),
    .egr1_valid   (egr3_valid),
    .egr1_sop     (egr3_sop),
    .egr1_data    (egr3_data),
    .egr1_credit  (egr3_credit),
    .link_out     (link_out[511:256]),
    .link_in      (link_in[511:256]),
    .req_weight   (req_weight[127:64]),
    .req_aged     (req_aged[31:16]),
    .req_partial  (req_partial[63:32]),
    .grant_valid  (grant_valid[3:2]),
    .grant_port   (grant_port[11:6]),
    .served_valid (served_valid[3:2]),
    .served_count (served_count[11:6]),
    .rx_start     (rx_start[3:2]),
    .cnt_valid    (cnt_valid[3:2]),
    .cnt_count    (cnt_count[11:6]),
    .cnt_pop      (cnt_pop[3:2]),
    .slot_release (slot_release[3:2]),
    .ready_early  (ready_early[1]),
    .cfg_timeout  (cfg_timeout),
    .slot_start   (slot_start)
  );

  bargello_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .ing0_valid   (ing4_valid),
    .ing0_sop     (ing4_sop),
    .ing0_data    (ing4_data),
    .ing0_credit  (ing4_credit),
    .ing1_valid   (ing5_valid),
    .ing1_sop     (ing5_sop),
    .ing1_data    (ing5_data),
    .ing1_credit  (ing5_credit),
    .egr0_valid   (egr4_valid),
    .egr0_sop     (egr4_sop),
    .egr0_data    (egr4_data),
    .egr0_credit  (egr4_credit),
    .egr1_valid   (egr5_valid),
    .egr1_sop     (egr5_sop),
    .egr1_data    (egr5_data),
    .egr1_credit  (egr5_credit),
    .link_out     (link_out[767:512]),
    .link_in      (link_in[767:512]),
    .req_weight   (req_weight[191:128]),
    .req_aged     (req_aged[47:32]),
    .req_partial  (req_partial[95:64]),
    .grant_valid  (grant_valid[5:4]),
    .grant_port   (grant_port[17:12]),
    .served_valid (served_valid[5:4]),
    .served_count (served_count[17:12]),
    .rx_start     (rx_start[5:4]),
    .cnt_valid    (cnt_valid[5:4]),
    .cnt_count    (cnt_count[17:12]),
    .cnt_pop      (cnt_pop[5:4]),
    .slot_release (slot_release[5:4]),
    .ready_early  (ready_early[2]),
    .cfg_timeout  (cfg_timeout),
    .slot_start   (slot_start)
  );

  bargello_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .ing0_valid   (ing6_valid),
    .ing0_sop     (ing6_sop),
    .ing0_data    (ing6_data),
    .ing0_credit  (ing6_credit),
    .ing1_valid   (ing7_valid),
    .ing1_sop     (ing7_sop),
    .ing1_data    (ing7_data),
    .ing1_credit  (ing7_credit),
    .egr0_valid   (egr6_valid),
    .egr0_sop     (egr6_sop),
    .egr0_data    (egr6_data),
    .egr0_credit  (egr6_credit),
    .egr1_valid   (egr7_valid),
    .egr1_sop     (egr7_sop),
    .egr1_data    (egr7_data),
    .egr1_credit  (egr7_credit),
    .link_out     (link_out[1023:768]),
    .link_in      (link_in[1023:768]),
    .req_weight   (req_weight[255:192]),
    .req_aged     (req_aged[63:48]),
    .req_partial  (req_partial[127:96]),
    .grant_valid  (grant_valid[7:6]),
    .grant_port   (grant_port[23:18]),
    .served_valid (served_valid[7:6]),
    .served_count (served_count[23:18]),
    .rx_start     (rx_start[7:6]),
    .cnt_valid    (cnt_valid[7:6]),
    .cnt_count    (cnt_count[23:18]),
    .cnt_pop      (cnt_pop[7:6]),
    .slot_release (slot_release[7:6]),
    .ready_early  (ready_early[3]),
    .cfg_timeout  (cfg_timeout),
    .slot_start   (slot_start)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================
  fab_spine u_spine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .fab_ready    (fab_ready),
    .tile_rst_n   (tile_rst_n),
    .ready_early  (ready_early),
    .slot_start   (slot_start),
    .cfg_timeout  (cfg_timeout),
    .link_out     (link_out),
    .link_in      (link_in),
    .req_weight   (req_weight),
    .req_aged     (req_aged),
    .req_partial  (req_partial),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .served_valid (served_valid),
    .served_count (served_count),
    .rx_start     (rx_start),
    .cnt_valid    (cnt_valid),
    .cnt_count    (cnt_count),
    .cnt_pop      (cnt_pop),
    .slot_release (slot_release)
  );

endmodule
