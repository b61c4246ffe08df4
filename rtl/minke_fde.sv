// Frequency-domain equalizer top with four lanes, the register file and the reference memories.
module minke_fde (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // RECEIVED SPECTRUM
  input  logic         rx_valid,
  input  logic         rx_first,
  input  logic         rx_cef,
  input  logic [95:0]  rx_data,

  // DECISION SPECTRUM
  input  logic         dec_valid,
  input  logic         dec_first,
  input  logic [79:0]  dec_data,

  // EQUALIZED SPECTRUM
  output logic         eq_valid,
  output logic         eq_first,
  output logic [111:0] eq_data,
  output logic [15:0]  eq_nvar,

  // AXI4-LITE
  input  logic [13:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [13:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // SCAN
  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // RESET TREES
  // Four stages put the core and the lanes in reset at edges t0+4 to t1+3, two stages the AXI side at a0+2 to a1+1.
  localparam int CORE_LEAF_LANE0   = 0;
  localparam int CORE_LEAF_LANE1   = 1;
  localparam int CORE_LEAF_LANE2   = 2;
  localparam int CORE_LEAF_LANE3   = 3;
  localparam int CORE_LEAF_DIST    = 4;
  localparam int CORE_LEAF_EST     = 5;
  localparam int CORE_LEAF_COLLECT = 6;
  localparam int CORE_LEAF_AXI     = 7;
  localparam int AXI_LEAF_REGS     = 0;
  localparam int AXI_LEAF_CORE     = 1;

  logic       core_stage1_rst_n;
  logic       core_stage2_rst_n;
  logic       core_stage3_rst_n;
  logic [7:0] core_rst_n;
  logic [1:0] axi_stage1_rst_n;
  logic [1:0] axi_rst_leaf_n;

  fde_reset_stage u_core_reset_port (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_stage1_rst_n)
  );

  fde_reset_stage u_core_reset_stage2 (
    .clk         (clk),
    .reset_n_in  (core_stage1_rst_n),
    .reset_n_out (core_stage2_rst_n)
  );

  fde_reset_stage u_core_reset_stage3 (
    .clk         (clk),
    .reset_n_in  (core_stage2_rst_n),
    .reset_n_out (core_stage3_rst_n)
  );

  fde_reset_stage #(
    .WIDTH (8)
  ) u_core_reset_leaves (
    .clk         (clk),
    .reset_n_in  (core_stage3_rst_n),
    .reset_n_out (core_rst_n)
  );

  // the slave's ready and valid outputs take their reset from the port stage
  fde_reset_stage #(
    .WIDTH (2)
  ) u_axi_reset_port (
    .clk         (axi_clk),
    .reset_n_in  (axi_rst_n),
    .reset_n_out (axi_stage1_rst_n)
  );

  fde_reset_stage #(
    .WIDTH (2)
  ) u_axi_reset_leaves (
    .clk         (axi_clk),
    .reset_n_in  (axi_stage1_rst_n[0]),
    .reset_n_out (axi_rst_leaf_n)
  );

  // REGISTER FILE
  logic        ctrl_update_en;
  logic        ctrl_eq_en;
  logic        ctrl_nv_track;
  logic [3:0]  ctrl_step;
  logic [2:0]  ctrl_smooth;
  logic [15:0] nvar_init;
  logic [15:0] inv_pow;
  logic [4:0]  status_flags;
  logic        seeded;
  logic [31:0] block_count;
  logic [15:0] nvar_state;
  logic [15:0] cfg_nvar;
  logic [10:0] err_count;
  logic [25:0] err_sum;
  logic [4:0]  status_clear;
  logic        axi_phase;
  logic        ref_wr_req;
  logic [11:0] ref_wr_word;
  logic [31:0] ref_wr_data;
  logic [3:0]  ref_wr_strb;
  logic        ref_wr_ack;
  logic        ref_wr_error;
  logic        ref_rd_req;
  logic [11:0] ref_rd_word;
  logic        ref_rd_ack;
  logic        ref_rd_error;
  logic [31:0] ref_rd_data;

  fde_axi_regs u_axi_regs (
    .axi_clk        (axi_clk),
    .scan_en        (scan_en),
    .port_rst_n     (axi_stage1_rst_n[1]),
    .rst_n          (axi_rst_leaf_n[AXI_LEAF_REGS]),
    .core_rst_n     (core_rst_n[CORE_LEAF_AXI]),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .ctrl_update_en (ctrl_update_en),
    .ctrl_eq_en     (ctrl_eq_en),
    .ctrl_nv_track  (ctrl_nv_track),
    .ctrl_step      (ctrl_step),
    .ctrl_smooth    (ctrl_smooth),
    .nvar_init      (nvar_init),
    .inv_pow        (inv_pow),
    .status_flags   (status_flags),
    .seeded         (seeded),
    .block_count    (block_count),
    .nvar_state     (nvar_state),
    .nvar_block     (cfg_nvar),
    .err_count      (err_count),
    .err_sum        (err_sum),
    .status_clear   (status_clear),
    .axi_phase      (axi_phase),
    .ref_wr_req     (ref_wr_req),
    .ref_wr_word    (ref_wr_word),
    .ref_wr_data    (ref_wr_data),
    .ref_wr_strb    (ref_wr_strb),
    .ref_wr_ack     (ref_wr_ack),
    .ref_wr_error   (ref_wr_error),
    .ref_rd_req     (ref_rd_req),
    .ref_rd_word    (ref_rd_word),
    .ref_rd_ack     (ref_rd_ack),
    .ref_rd_error   (ref_rd_error),
    .ref_rd_data    (ref_rd_data)
  );

  // BIN DISTRIBUTION
  logic         lane_rx_valid;
  logic         lane_rx_first;
  logic         lane_rx_cef;
  logic [95:0]  lane_rx_data;
  logic         lane_ref_valid;
  logic [127:0] lane_ref_data;
  logic [3:0]   cfg_step;
  logic         cfg_update_en;
  logic         cfg_eq_en;
  logic [2:0]   cfg_smooth;
  logic [15:0]  cfg_inv_pow;
  logic         mark_first;
  logic         mark_last;
  logic         mark_short;
  logic         gi_ce;
  logic         gi_we;
  logic [7:0]   gi_addr;
  logic [127:0] gi_wd;
  logic [127:0] gi_rd;
  logic         cef_ce;
  logic         cef_we;
  logic [7:0]   cef_addr;
  logic [127:0] cef_wd;
  logic [127:0] cef_rd;

  fde_bin_dist u_bin_dist (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (core_rst_n[CORE_LEAF_DIST]),
    .axi_rst_n      (axi_rst_leaf_n[AXI_LEAF_CORE]),
    .rx_valid       (rx_valid),
    .rx_first       (rx_first),
    .rx_cef         (rx_cef),
    .rx_data        (rx_data),
    .dec_valid      (dec_valid),
    .dec_first      (dec_first),
    .dec_data       (dec_data),
    .lane_rx_valid  (lane_rx_valid),
    .lane_rx_first  (lane_rx_first),
    .lane_rx_cef    (lane_rx_cef),
    .lane_rx_data   (lane_rx_data),
    .lane_ref_valid (lane_ref_valid),
    .lane_ref_data  (lane_ref_data),
    .cfg_step       (cfg_step),
    .cfg_nvar       (cfg_nvar),
    .cfg_update_en  (cfg_update_en),
    .cfg_eq_en      (cfg_eq_en),
    .cfg_smooth     (cfg_smooth),
    .cfg_inv_pow    (cfg_inv_pow),
    .ctrl_update_en (ctrl_update_en),
    .ctrl_eq_en     (ctrl_eq_en),
    .ctrl_nv_track  (ctrl_nv_track),
    .ctrl_step      (ctrl_step),
    .ctrl_smooth    (ctrl_smooth),
    .nvar_init      (nvar_init),
    .inv_pow        (inv_pow),
    .nvar_state     (nvar_state),
    .mark_first     (mark_first),
    .mark_last      (mark_last),
    .mark_short     (mark_short),
    .status_flags   (status_flags),
    .seeded         (seeded),
    .block_count    (block_count),
    .status_clear   (status_clear),
    .axi_phase      (axi_phase),
    .gi_ce          (gi_ce),
    .gi_we          (gi_we),
    .gi_addr        (gi_addr),
    .gi_wd          (gi_wd),
    .gi_rd          (gi_rd),
    .cef_ce         (cef_ce),
    .cef_we         (cef_we),
    .cef_addr       (cef_addr),
    .cef_wd         (cef_wd),
    .cef_rd         (cef_rd),
    .ref_wr_req     (ref_wr_req),
    .ref_wr_word    (ref_wr_word),
    .ref_wr_data    (ref_wr_data),
    .ref_wr_strb    (ref_wr_strb),
    .ref_wr_ack     (ref_wr_ack),
    .ref_wr_error   (ref_wr_error),
    .ref_rd_req     (ref_rd_req),
    .ref_rd_word    (ref_rd_word),
    .ref_rd_ack     (ref_rd_ack),
    .ref_rd_error   (ref_rd_error),
    .ref_rd_data    (ref_rd_data)
  );

  // REFERENCE MEMORIES
  fde_sram_256x128 u_gi_ram (
    .clk     (clk),
    .ce_in   (gi_ce),
    .we_in   (gi_we),
    .addr_in (gi_addr),
    .wd_in   (gi_wd),
    .rd_out  (gi_rd)
  );

  fde_sram_256x128 u_cef_ram (
    .clk     (clk),
    .ce_in   (cef_ce),
    .we_in   (cef_we),
    .addr_in (cef_addr),
    .wd_in   (cef_wd),
    .rd_out  (cef_rd)
  );

  // LANES
  logic [3:0]   lane_eq_valid;
  logic [3:0]   lane_eq_first;
  logic [111:0] lane_eq_data;
  logic [3:0]   lane_err_valid;
  logic [63:0]  lane_err_sq;

  fde_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n[CORE_LEAF_LANE0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .rx_valid      (lane_rx_valid),
    .rx_first      (lane_rx_first),
    .rx_cef        (lane_rx_cef),
    .rx_data       (lane_rx_data[23:0]),
    .ref_valid     (lane_ref_valid),
    .ref_data      (lane_ref_data[31:0]),
    .cfg_step      (cfg_step),
    .cfg_nvar      (cfg_nvar),
    .cfg_update_en (cfg_update_en),
    .cfg_eq_en     (cfg_eq_en),
    .eq_valid      (lane_eq_valid[0]),
    .eq_first      (lane_eq_first[0]),
    .eq_data       (lane_eq_data[27:0]),
    .err_valid     (lane_err_valid[0]),
    .err_sq        (lane_err_sq[15:0])
  );

  fde_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n[CORE_LEAF_LANE1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .rx_valid      (lane_rx_valid),
    .rx_first      (lane_rx_first),
    .rx_cef        (lane_rx_cef),
    .rx_data       (lane_rx_data[47:24]),
    .ref_valid     (lane_ref_valid),
    .ref_data      (lane_ref_data[63:32]),
    .cfg_step      (cfg_step),
    .cfg_nvar      (cfg_nvar),
    .cfg_update_en (cfg_update_en),
    .cfg_eq_en     (cfg_eq_en),
    .eq_valid      (lane_eq_valid[1]),
    .eq_first      (lane_eq_first[1]),
    .eq_data       (lane_eq_data[55:28]),
    .err_valid     (lane_err_valid[1]),
    .err_sq        (lane_err_sq[31:16])
  );

  fde_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n[CORE_LEAF_LANE2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .rx_valid      (lane_rx_valid),
    .rx_first      (lane_rx_first),
    .rx_cef        (lane_rx_cef),
    .rx_data       (lane_rx_data[71:48]),
    .ref_valid     (lane_ref_valid),
    .ref_data      (lane_ref_data[95:64]),
    .cfg_step      (cfg_step),
    .cfg_nvar      (cfg_nvar),
    .cfg_update_en (cfg_update_en),
    .cfg_eq_en     (cfg_eq_en),
    .eq_valid      (lane_eq_valid[2]),
    .eq_first      (lane_eq_first[2]),
    .eq_data       (lane_eq_data[83:56]),
    .err_valid     (lane_err_valid[2]),
    .err_sq        (lane_err_sq[47:32])
  );

  fde_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n[CORE_LEAF_LANE3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .rx_valid      (lane_rx_valid),
    .rx_first      (lane_rx_first),
    .rx_cef        (lane_rx_cef),
    .rx_data       (lane_rx_data[95:72]),
    .ref_valid     (lane_ref_valid),
    .ref_data      (lane_ref_data[127:96]),
    .cfg_step      (cfg_step),
    .cfg_nvar      (cfg_nvar),
    .cfg_update_en (cfg_update_en),
    .cfg_eq_en     (cfg_eq_en),
    .eq_valid      (lane_eq_valid[3]),
    .eq_first      (lane_eq_first[3]),
    .eq_data       (lane_eq_data[111:84]),
    .err_valid     (lane_err_valid[3]),
    .err_sq        (lane_err_sq[63:48])
  );

  // NOISE VARIANCE ESTIMATOR
  fde_nvar_est u_nvar_est (
    .clk           (clk),
    .rst_n         (core_rst_n[CORE_LEAF_EST]),
    .err_valid     (lane_err_valid),
    .err_sq        (lane_err_sq),
    .mark_first    (mark_first),
    .mark_last     (mark_last),
    .mark_short    (mark_short),
    .block_smooth  (cfg_smooth),
    .block_inv_pow (cfg_inv_pow),
    .nvar_init     (nvar_init),
    .state         (nvar_state),
    .err_count     (err_count),
    .err_sum       (err_sum)
  );

  // COLLECTION
  fde_collect u_collect (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (core_rst_n[CORE_LEAF_COLLECT]),
    .lane_eq_valid (lane_eq_valid),
    .lane_eq_first (lane_eq_first),
    .lane_eq_data  (lane_eq_data),
    .mark_first    (mark_first),
    .block_nvar    (cfg_nvar),
    .eq_valid      (eq_valid),
    .eq_first      (eq_first),
    .eq_data       (eq_data),
    .eq_nvar       (eq_nvar)
  );

  // SCAN
  // The lanes' chains use scan ports 0 to 15. The top's own chains are stitched after placement.
  assign scan_out[18:16] = 3'b000;

endmodule
