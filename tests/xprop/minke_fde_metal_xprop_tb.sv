// Four-state reset check of release 1.4: no control output and no STATUS.DEC_PARTIAL is unknown after reset.
`timescale 1ns/1ps
module minke_fde_metal_xprop_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  always #0.444444 clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  // STIMULUS
  logic         rst_n;
  logic         axi_rst_n;
  logic         rx_valid;
  logic         rx_first;
  logic         rx_cef;
  logic [95:0]  rx_data;
  logic         dec_valid;
  logic         dec_first;
  logic [79:0]  dec_data;
  logic [13:0]  awaddr;
  logic         awvalid;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         wvalid;
  logic         bready;
  logic [13:0]  araddr;
  logic         arvalid;
  logic         rready;

  // CONTROL OUTPUTS
  logic         eq_valid;
  logic         eq_first;
  logic [111:0] eq_data;
  logic [15:0]  eq_nvar;
  logic         awready;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic [18:0]  scan_out;

  minke_fde dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_cef        (rx_cef),
    .rx_data       (rx_data),
    .dec_valid     (dec_valid),
    .dec_first     (dec_first),
    .dec_data      (dec_data),
    .eq_valid      (eq_valid),
    .eq_first      (eq_first),
    .eq_data       (eq_data),
    .eq_nvar       (eq_nvar),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .scan_en       (1'b0),
    .scan_in       (19'd0),
    .scan_out      (scan_out)
  );

  // CHECK
  // Data buses stay unknown here on purpose: only the qualifiers and handshakes are judged.
  logic checking = 1'b0;
  int   unknown_cycles = 0;
  always @(posedge clk) begin
    if (checking && $isunknown({eq_valid, eq_first, awready, wready, bvalid, bresp, arready, rvalid, rresp, scan_out})) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $display("unknown control output at %0t: eq_valid %b eq_first %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                 $time, eq_valid, eq_first, awready, wready, bvalid, bresp, arready, rvalid, rresp);
    end
  end

  // STATUS[5]
  // Each STATUS read must return DEC_PARTIAL known and 0, since no block here has decisions.
  logic status_pending = 1'b0;
  int   status_reads = 0;
  int   status_faults = 0;
  always @(posedge axi_clk) begin
    if (status_pending && rvalid === 1'b1) begin
      status_pending <= 1'b0;
      status_reads++;
      if (rdata[5] !== 1'b0) begin
        status_faults++;
        $display("STATUS[5] reads %b at %0t, expected 0", rdata[5], $time);
      end
    end
  end

  task automatic read_register(input logic [13:0] address, input bit status);
    @(negedge axi_clk);
    araddr  = address;
    arvalid = 1'b1;
    status_pending = status;
    @(posedge axi_clk);
    while (!arready) @(posedge axi_clk);
    @(negedge axi_clk);
    arvalid = 1'b0;
    araddr  = 'x;
    repeat (40) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    rx_valid  = 1'b0;
    rx_first  = 1'bx;
    rx_cef    = 1'bx;
    rx_data   = 'x;
    dec_valid = 1'b0;
    dec_first = 1'bx;
    dec_data  = 'x;
    awaddr    = 'x;
    awvalid   = 1'b0;
    wdata     = 'x;
    wstrb     = 'x;
    wvalid    = 1'b0;
    bready    = 1'b1;
    araddr    = 'x;
    arvalid   = 1'b0;
    rready    = 1'b1;

    // minimum reset lengths, both together
    repeat (16) @(posedge clk);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;

    // the reset trees settle, then every control output must be known
    repeat (8) @(posedge clk);
    checking = 1'b1;
    read_register(14'h0010, 1'b1);

    // a CEF block and a data block with unknown-free data
    for (int block = 0; block < 2; block++) begin
      for (int beat = 0; beat < 256; beat++) begin
        @(negedge clk);
        rx_valid  = 1'b1;
        rx_first  = (beat == 0);
        rx_cef    = (block == 0);
        rx_data   = {4{12'h040, 12'h010}};
        dec_valid = 1'b0;
      end
      @(negedge clk);
      rx_valid = 1'b0;
      rx_first = 1'bx;
      rx_data  = 'x;
      repeat (40) @(posedge clk);
    end

    // register reads
    read_register(14'h000c, 1'b0);
    read_register(14'h0010, 1'b1);

    if (unknown_cycles != 0) begin
      $display("XPROP FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $error("unknown control output after reset");
    end
    else if (status_reads != 2 || status_faults != 0) begin
      $display("XPROP FAIL: STATUS[5] unknown or 1 in %0d of %0d STATUS reads (2 expected)", status_faults, status_reads);
      $error("STATUS[5] unknown or set after reset");
    end
    else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
