// Lane partition of the equalizer, taking one bin of every fourth per cycle.
module fde_lane #(
  parameter int EST_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        rx_cef,
  input  logic [23:0] rx_data,
  input  logic        ref_valid,
  input  logic [31:0] ref_data,
  input  logic [3:0]  cfg_step,
  input  logic [15:0] cfg_nvar,
  input  logic        cfg_update_en,
  input  logic        cfg_eq_en,
  output logic        eq_valid,
  output logic        eq_first,
  output logic [27:0] eq_data,
  output logic        err_valid,
  output logic [15:0] err_sq
);

  localparam int W = EST_WIDTH;
  localparam int ESTIMATE_W = 2 * EST_WIDTH;

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // BEAT FLAGS BY CYCLE
  logic [10:3] beat_valid;
  logic [10:3] beat_first;
  logic [10:3] beat_bank; // estimate write bank
  logic [20:4] out_valid; // beat of a block that gives output
  logic [20:4] out_first;

  logic clk_rx;
  logic clk_cfg;
  logic clk_3;
  logic clk_4;

  // RECEIVED BIN PORT REGISTERS, CYCLE 2
  logic        rx_valid_2;
  logic        rx_first_2;
  logic        rx_cef_2;
  logic [23:0] rx_data_2;

  fde_clock_gate u_gate_rx (.clk(clk), .enable(rx_valid | !rst_n), .scan_en(scan_en), .gated_clk(clk_rx));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_2 <= 1'b0;
    end else begin
      rx_valid_2 <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_first_2 <= rx_first;
    rx_cef_2 <= rx_cef;
  end

  always_ff @(posedge clk_rx) begin
    rx_data_2 <= rx_data;
  end

  // BLOCK SETTINGS, TAKEN WITH BEAT 0
  logic [3:0]  step;
  logic [15:0] nvar;
  logic        update_en;
  logic        eq_en;

  fde_clock_gate u_gate_cfg (.clk(clk), .enable((rx_valid_2 & rx_first_2) | !rst_n), .scan_en(scan_en), .gated_clk(clk_cfg));

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      update_en <= 1'b0;
      eq_en <= 1'b0;
    end else begin
      update_en <= cfg_update_en;
      eq_en <= cfg_eq_en;
    end
  end

  always_ff @(posedge clk_cfg) begin
    step <= cfg_step;
    nvar <= cfg_nvar;
  end

  // BANK CONTROL AND MEMORIES
  logic            beat_estimate_bank;
  logic            beat_cef;
  logic [1:0]      beat_received_bank;
  logic            beat_use;
  logic            beat_seeded;
  logic [1:0]      estimate_ce;
  logic [1:0]      estimate_we;
  logic [1:0][7:0] estimate_address;
  logic [2:0]      received_ce;
  logic [2:0]      received_we;
  logic [7:0]      received_address;
  logic [2*W-1:0]  estimate_10;
  logic [31:0]     estimate_in;
  logic [31:0]     received_in;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]     estimate_out [2];
  logic [31:0]     received_out [3];
  // verilator lint_on UNUSEDSIGNAL

  fde_lane_bank_control u_bank_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .rx_valid           (rx_valid_2),
    .rx_first           (rx_first_2),
    .rx_cef             (rx_cef_2),
    .eq_en              (eq_en),
    .write_valid        (beat_valid[10]),
    .write_first        (beat_first[10]),
    .write_bank         (beat_bank[10]),
    .beat_estimate_bank (beat_estimate_bank),
    .beat_cef           (beat_cef),
    .beat_received_bank (beat_received_bank),
    .beat_use           (beat_use),
    .beat_seeded        (beat_seeded),
    .estimate_ce        (estimate_ce),
    .estimate_we        (estimate_we),
    .estimate_address   (estimate_address),
    .received_ce        (received_ce),
    .received_we        (received_we),
    .received_address   (received_address)
  );

  assign estimate_in = 32'(estimate_10);
  assign received_in = {8'd0, rx_data_2};

  for (genvar bank = 0; bank < 2; bank++) begin : g_estimate
    fde_sram_256x32 u_sram (
      .clk     (clk),
      .ce_in   (estimate_ce[bank]),
      .we_in   (estimate_we[bank]),
      .addr_in (estimate_address[bank]),
      .wd_in   (estimate_in),
      .rd_out  (estimate_out[bank])
    );
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_received
    fde_sram_256x32 u_sram (
      .clk     (clk),
      .ce_in   (received_ce[bank]),
      .we_in   (received_we[bank]),
      .addr_in (received_address),
      .wd_in   (received_in),
      .rd_out  (received_out[bank])
    );
  end

  // CYCLE 3: MEMORY ACCESS
  logic        cef_3;
  logic        use_3;
  logic        seeded_3;
  logic        estimate_bank_3;
  logic [1:0]  received_bank_3;
  logic [23:0] rx_data_3;

  fde_clock_gate u_gate_3 (.clk(clk), .enable(rx_valid_2 | !rst_n), .scan_en(scan_en), .gated_clk(clk_3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid[3] <= 1'b0;
    end else begin
      beat_valid[3] <= rx_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    beat_first[3] <= rx_first_2;
    beat_bank[3] <= !beat_estimate_bank;
    cef_3 <= beat_cef;
    use_3 <= beat_use;
    seeded_3 <= beat_seeded;
    estimate_bank_3 <= beat_estimate_bank;
    received_bank_3 <= beat_received_bank;
  end

  always_ff @(posedge clk_3) begin
    rx_data_3 <= rx_data_2;
  end

  // CYCLE 4: MEMORY OUTPUTS AND DECISION PORT REGISTERS
  logic            cef_4;
  logic            use_4;
  logic            ref_valid_4;
  logic [2*W-1:0]  estimate_4;
  logic [23:0]     past_4;
  logic [31:0]     ref_4;
  logic [23:0]     rx_data_4;
  logic            eligible_4;

  logic [23:0]     past_read;
  logic [2*W-1:0]  estimate_read;

  // a CEF block sends Y down the estimate path, to be multiplied by R
  always_comb begin
    if (cef_3) begin
      estimate_read = {W'(signed'(rx_data_3[23:12])), W'(signed'(rx_data_3[11:0]))};
    end else begin
      estimate_read = ESTIMATE_W'(estimate_out[estimate_bank_3]);
    end
  end

  always_comb begin
    case (received_bank_3)
      2'd0: past_read = received_out[0][23:0];
      2'd1: past_read = received_out[1][23:0];
      default: past_read = received_out[2][23:0];
    endcase
  end

  fde_clock_gate u_gate_4 (.clk(clk), .enable(beat_valid[3] | !rst_n), .scan_en(scan_en), .gated_clk(clk_4));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid[4] <= 1'b0;
      out_valid[4] <= 1'b0;
      out_first[4] <= 1'b0;
    end else begin
      beat_valid[4] <= beat_valid[3];
      out_valid[4] <= beat_valid[3] & !cef_3 & seeded_3 & eq_en;
      out_first[4] <= beat_valid[3] & !cef_3 & seeded_3 & eq_en & beat_first[3];
    end
  end

  always_ff @(posedge clk) begin
    beat_first[4] <= beat_first[3];
    beat_bank[4] <= beat_bank[3];
    cef_4 <= cef_3;
    use_4 <= use_3;
    ref_valid_4 <= ref_valid;
  end

  always_ff @(posedge clk_4) begin
    estimate_4 <= estimate_read;
    past_4 <= past_read;
    ref_4 <= ref_data;
    rx_data_4 <= rx_data_3;
  end

  assign eligible_4 = beat_valid[4] & !cef_4 & use_4 & ref_valid_4;

  // CYCLES 5 TO 20: FLAGS ALONG THE PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid[10:5] <= '0;
      out_valid[20:5] <= '0;
      out_first[20:5] <= '0;
    end else begin
      beat_valid[10:5] <= beat_valid[9:4];
      out_valid[20:5] <= out_valid[19:4];
      out_first[20:5] <= out_first[19:4];
    end
  end

  always_ff @(posedge clk) begin
    beat_first[10:5] <= beat_first[9:4];
    beat_bank[10:5] <= beat_bank[9:4];
  end

  // UPDATE, CYCLES 5 TO 10
  logic [23:0] rx_data_10;

  fde_lane_update #(
    .EST_WIDTH (W)
  ) u_update (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid[9:4]),
    .cef_4       (cef_4),
    .eligible_4  (eligible_4),
    .estimate_4  (estimate_4),
    .past_4      (past_4),
    .ref_4       (ref_4),
    .rx_4        (rx_data_4),
    .step        (step),
    .update_en   (update_en),
    .estimate_10 (estimate_10),
    .rx_10       (rx_data_10),
    .err_valid   (err_valid),
    .err_sq      (err_sq)
  );

  // EQUALIZATION, CYCLES 11 TO 21
  fde_lane_equalizer #(
    .EST_WIDTH (W)
  ) u_equalizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .out_valid    (out_valid[20:10]),
    .out_first_20 (out_first[20]),
    .estimate_10  (estimate_10),
    .rx_10        (rx_data_10),
    .nvar         (nvar),
    .eq_valid     (eq_valid),
    .eq_first     (eq_first),
    .eq_data      (eq_data)
  );

endmodule
