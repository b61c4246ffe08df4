// Shift test of every scan chain of the minke_fde netlist, lanes included, with scan_en held at 1.
`timescale 1ns/1ps
module minke_fde_scan_tb;

  localparam int LANES = 4;
  localparam int LANE_CHAINS = 4;
  localparam int CHAINS = 19;
  localparam int LANE_LENGTH_MIN = 516;
  localparam int LANE_LENGTH_MAX = 545;
  localparam int CLK_LENGTH_MIN = 627;
  localparam int CLK_LENGTH_MAX = 700;  // the stitch's limit, which the fast top's 1,400 clk flops fill
  localparam int AXI_LENGTH_MIN = 159;
  localparam int AXI_LENGTH_MAX = 175;

  // SHIFT CLOCKS
  // Both clocks run at the shift period, in phase.
  logic clk;
  logic axi_clk;
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  // TOP
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              eq_valid;
  logic              eq_first;
  logic [111:0]      eq_data;
  logic [15:0]       eq_nvar;
  logic              awready;
  logic              wready;
  logic [1:0]        bresp;
  logic              bvalid;
  logic              arready;
  logic [31:0]       rdata;
  logic [1:0]        rresp;
  logic              rvalid;

  // Resets and data inputs are left unknown, so that no chain may depend on them.
  minke_fde dut (
    .clk           (clk),
    .rst_n         (1'bx),
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'bx),
    .rx_valid      (1'bx),
    .rx_first      (1'bx),
    .rx_cef        (1'bx),
    .rx_data       ('x),
    .dec_valid     (1'bx),
    .dec_first     (1'bx),
    .dec_data      ('x),
    .eq_valid      (eq_valid),
    .eq_first      (eq_first),
    .eq_data       (eq_data),
    .eq_nvar       (eq_nvar),
    .s_axi_awaddr  ('x),
    .s_axi_awvalid (1'bx),
    .s_axi_awready (awready),
    .s_axi_wdata   ('x),
    .s_axi_wstrb   ('x),
    .s_axi_wvalid  (1'bx),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'bx),
    .s_axi_araddr  ('x),
    .s_axi_arvalid (1'bx),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'bx),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAINS
  // Chains 0 to 15 run through the lanes, 16 and 17 hold the top's clk flops and 18 its
  // axi_clk flops.
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;
  int                length [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int MIN = chain < LANES * LANE_CHAINS ? LANE_LENGTH_MIN : chain < CHAINS - 1 ? CLK_LENGTH_MIN : AXI_LENGTH_MIN;
    localparam int MAX = chain < LANES * LANE_CHAINS ? LANE_LENGTH_MAX : chain < CHAINS - 1 ? CLK_LENGTH_MAX : AXI_LENGTH_MAX;
    scan_chain_check #(
      .INDEX      (chain),
      .LENGTH_MIN (MIN),
      .LENGTH_MAX (MAX)
    ) u_check (
      .clk      (clk),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain]),
      .passed   (passed[chain]),
      .length   (length[chain])
    );
  end

  // VERDICT
  // Every scan flop of the top must lie on chains 16 to 18, and every scan flop of a lane
  // on that lane's four chains.
  int top_flops;
  int lane_flops;
  int total;
  logic counted;
  initial begin
    if (!$value$plusargs("top_flops=%d", top_flops)) begin
      top_flops = -1;
    end
    if (!$value$plusargs("lane_flops=%d", lane_flops)) begin
      lane_flops = -1;
    end
    wait (&done);
    counted = top_flops >= 0 && lane_flops >= 0;
    if (!counted) begin
      $display("SCAN FAIL: the netlists' counts of scan flops were not given");
    end

    for (int lane = 0; lane < LANES && counted; lane++) begin
      total = 0;
      for (int chain = lane * LANE_CHAINS; chain < (lane + 1) * LANE_CHAINS; chain++) begin
        total += length[chain];
      end
      if (total != lane_flops) begin
        $display("SCAN FAIL: chains %0d to %0d hold %0d flops, the lane netlist has %0d scan flops",
                 lane * LANE_CHAINS, (lane + 1) * LANE_CHAINS - 1, total, lane_flops);
        counted = 1'b0;
      end else begin
        $display("chains %0d to %0d: %0d flops, every scan flop of u_lane%0d",
                 lane * LANE_CHAINS, (lane + 1) * LANE_CHAINS - 1, total, lane);
      end
    end

    total = 0;
    for (int chain = LANES * LANE_CHAINS; chain < CHAINS; chain++) begin
      total += length[chain];
    end
    if (counted && total != top_flops) begin
      $display("SCAN FAIL: chains %0d to %0d hold %0d flops, the top netlist has %0d scan flops",
               LANES * LANE_CHAINS, CHAINS - 1, total, top_flops);
      counted = 1'b0;
    end else if (counted) begin
      $display("chains %0d to %0d: %0d flops, every scan flop of the top", LANES * LANE_CHAINS, CHAINS - 1, total);
    end

    if (&passed && counted) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
