// Shift test of every scan chain of the fde_lane netlist, with scan_en held at 1.
`timescale 1ns/1ps
module fde_lane_scan_tb;

  localparam int CHAINS = 4;
  localparam int LENGTH_MIN = 516;
  localparam int LENGTH_MAX = 545;

  // SHIFT CLOCK
  logic clk;
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // LANE
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [27:0]       eq_data;
  logic [15:0]       err_sq;
  logic              eq_valid;
  logic              eq_first;
  logic              err_valid;

  // Reset and data inputs are left unknown, so that no chain may depend on them.
  fde_lane dut (
    .clk           (clk),
    .rst_n         (1'bx),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_valid      (1'bx),
    .rx_first      (1'bx),
    .rx_cef        (1'bx),
    .rx_data       ('x),
    .ref_valid     (1'bx),
    .ref_data      ('x),
    .cfg_step      ('x),
    .cfg_nvar      ('x),
    .cfg_update_en (1'bx),
    .cfg_eq_en     (1'bx),
    .eq_valid      (eq_valid),
    .eq_first      (eq_first),
    .eq_data       (eq_data),
    .err_valid     (err_valid),
    .err_sq        (err_sq)
  );

  // CHAINS
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;
  int                length [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(
      .INDEX      (chain),
      .LENGTH_MIN (LENGTH_MIN),
      .LENGTH_MAX (LENGTH_MAX)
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
  // Every scan flop of the netlist must lie on exactly one chain.
  int scan_flops;
  int total;
  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      scan_flops = -1;
    end
    wait (&done);
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
    end
    if (scan_flops < 0) begin
      $display("SCAN FAIL: the netlist's count of scan flops was not given");
    end else if (total != scan_flops) begin
      $display("SCAN FAIL: the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
    end else begin
      $display("chains 0 to %0d: %0d flops, every scan flop of the netlist", CHAINS - 1, total);
    end
    if (&passed && total == scan_flops) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
