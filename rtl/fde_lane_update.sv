// LMS update of the channel estimate and the squared error, cycles 5 to 10.
module fde_lane_update #(
  parameter int EST_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [9:4]             beat_valid,  // beat present, by cycle
  input  logic                   cef_4,
  input  logic                   eligible_4,  // decision used for the update
  input  logic [2*EST_WIDTH-1:0] estimate_4,  // H, or Y in a CEF block
  input  logic [23:0]            past_4,      // Y of block b-2
  input  logic [31:0]            ref_4,       // X, or R in a CEF block
  input  logic [23:0]            rx_4,        // Y of this block
  input  logic [3:0]             step,
  input  logic                   update_en,
  output logic [2*EST_WIDTH-1:0] estimate_10, // H' written back
  output logic [23:0]            rx_10,
  output logic                   err_valid,
  output logic [15:0]            err_sq
);

  localparam int W = EST_WIDTH;
  localparam int F = EST_WIDTH - 4;
  localparam int HALF_W = W + 9;      // H times one byte of X, summed
  localparam int PROD_W = W + 17;     // H times X
  localparam int DIFF_W = PROD_W - F + 1;
  localparam int SEED_W = PROD_W - 22 + F;
  localparam int QHALF_W = 25;        // e times one byte of X, summed
  localparam int Q_W = 33;            // e times conj(X)
  localparam int QF_W = Q_W - 17 + F; // Q scaled by 2^(F-17)
  localparam int CLAMP_W = W + 2;
  localparam int TOTAL_W = W + 3;     // 2H + Q + 1

  localparam logic signed [PROD_W-1:0] ROUND_DATA = PROD_W'(1) <<< (F - 1);
  localparam logic signed [PROD_W-1:0] ROUND_SEED = PROD_W'(1) <<< (21 - F);

  logic clk_5;
  logic clk_6;
  logic clk_7;
  logic clk_8;
  logic clk_9;
  logic clk_10;
  logic clk_err;

  logic [6:5]  cef;
  logic [9:5]  eligible;

  // BEAT FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      err_valid <= 1'b0;
    end else begin
      eligible <= {eligible[8:5], eligible_4};
      err_valid <= eligible[8];
    end
  end

  always_ff @(posedge clk) begin
    cef <= {cef[5], cef_4};
  end

  // CLOCK GATES
  fde_clock_gate u_gate_5 (.clk(clk), .enable(beat_valid[4] | !rst_n), .scan_en(scan_en), .gated_clk(clk_5));
  fde_clock_gate u_gate_6 (.clk(clk), .enable(beat_valid[5] | !rst_n), .scan_en(scan_en), .gated_clk(clk_6));
  fde_clock_gate u_gate_7 (.clk(clk), .enable(beat_valid[6] | !rst_n), .scan_en(scan_en), .gated_clk(clk_7));
  fde_clock_gate u_gate_8 (.clk(clk), .enable(beat_valid[7] | !rst_n), .scan_en(scan_en), .gated_clk(clk_8));
  fde_clock_gate u_gate_9 (.clk(clk), .enable(beat_valid[8] | !rst_n), .scan_en(scan_en), .gated_clk(clk_9));
  fde_clock_gate u_gate_10 (.clk(clk), .enable(beat_valid[9] | !rst_n), .scan_en(scan_en), .gated_clk(clk_10));
  fde_clock_gate u_gate_err (.clk(clk), .enable(eligible[8] | !rst_n), .scan_en(scan_en), .gated_clk(clk_err));

  // CYCLE 5: H X BY BYTES OF X
  logic signed [W-1:0]      factor_r;
  logic signed [W-1:0]      factor_i;
  logic signed [8:0]        ref_r_low;
  logic signed [8:0]        ref_i_low;
  logic signed [7:0]        ref_r_high;
  logic signed [7:0]        ref_i_high;
  logic signed [HALF_W-1:0] real_low_5;
  logic signed [HALF_W-1:0] real_high_5;
  logic signed [HALF_W-1:0] imag_low_5;
  logic signed [HALF_W-1:0] imag_high_5;
  logic [2*W-1:0]           estimate_5;
  logic [23:0]              past_5;
  logic [31:0]              ref_5;
  logic [23:0]              rx_5;

  assign factor_r = estimate_4[W-1:0];
  assign factor_i = estimate_4[2*W-1:W];
  assign ref_r_low = signed'({1'b0, ref_4[7:0]});
  assign ref_r_high = signed'(ref_4[15:8]);
  assign ref_i_low = signed'({1'b0, ref_4[23:16]});
  assign ref_i_high = signed'(ref_4[31:24]);

  always_ff @(posedge clk_5) begin
    real_low_5 <= HALF_W'(factor_r) * HALF_W'(ref_r_low) - HALF_W'(factor_i) * HALF_W'(ref_i_low);
    real_high_5 <= HALF_W'(factor_r) * HALF_W'(ref_r_high) - HALF_W'(factor_i) * HALF_W'(ref_i_high);
    imag_low_5 <= HALF_W'(factor_r) * HALF_W'(ref_i_low) + HALF_W'(factor_i) * HALF_W'(ref_r_low);
    imag_high_5 <= HALF_W'(factor_r) * HALF_W'(ref_i_high) + HALF_W'(factor_i) * HALF_W'(ref_r_high);
    estimate_5 <= estimate_4;
    past_5 <= past_4;
    ref_5 <= ref_4;
    rx_5 <= rx_4;
  end

  // CYCLE 6: P WITH ITS ROUNDING CONSTANT
  logic signed [PROD_W-1:0] prod_r_6;
  logic signed [PROD_W-1:0] prod_i_6;
  logic [2*W-1:0]           estimate_6;
  logic [23:0]              past_6;
  logic [31:0]              ref_6;
  logic [23:0]              rx_6;

  always_ff @(posedge clk_6) begin
    prod_r_6 <= PROD_W'(real_low_5) + (PROD_W'(real_high_5) <<< 8) + (cef[5] ? ROUND_SEED : ROUND_DATA);
    prod_i_6 <= PROD_W'(imag_low_5) + (PROD_W'(imag_high_5) <<< 8) + (cef[5] ? ROUND_SEED : ROUND_DATA);
    estimate_6 <= estimate_5;
    past_6 <= past_5;
    ref_6 <= ref_5;
    rx_6 <= rx_5;
  end

  // CYCLE 7: ERROR, OR THE SEED IN A CEF BLOCK
  logic signed [DIFF_W-1:0] difference_r;
  logic signed [DIFF_W-1:0] difference_i;
  logic signed [15:0]       error_r;
  logic signed [15:0]       error_i;
  logic signed [SEED_W-1:0] wide_seed_r;
  logic signed [SEED_W-1:0] wide_seed_i;
  logic signed [W-1:0]      seed_r;
  logic signed [W-1:0]      seed_i;
  logic signed [15:0]       error_r_7;
  logic signed [15:0]       error_i_7;
  logic [2*W-1:0]           estimate_7;
  logic [31:0]              ref_7;
  logic [23:0]              rx_7;

  assign difference_r = DIFF_W'(signed'(past_6[11:0])) - DIFF_W'(prod_r_6 >>> F);
  assign difference_i = DIFF_W'(signed'(past_6[23:12])) - DIFF_W'(prod_i_6 >>> F);
  assign wide_seed_r = SEED_W'(prod_r_6 >>> (22 - F));
  assign wide_seed_i = SEED_W'(prod_i_6 >>> (22 - F));

  always_comb begin
    if (difference_r[DIFF_W-1:15] == {(DIFF_W - 15){difference_r[DIFF_W-1]}}) begin
      error_r = difference_r[15:0];
    end else begin
      error_r = {difference_r[DIFF_W-1], {15{!difference_r[DIFF_W-1]}}};
    end
    if (difference_i[DIFF_W-1:15] == {(DIFF_W - 15){difference_i[DIFF_W-1]}}) begin
      error_i = difference_i[15:0];
    end else begin
      error_i = {difference_i[DIFF_W-1], {15{!difference_i[DIFF_W-1]}}};
    end
    if (wide_seed_r[SEED_W-1:W-1] == {(SEED_W - W + 1){wide_seed_r[SEED_W-1]}}) begin
      seed_r = wide_seed_r[W-1:0];
    end else begin
      seed_r = {wide_seed_r[SEED_W-1], {(W - 1){!wide_seed_r[SEED_W-1]}}};
    end
    if (wide_seed_i[SEED_W-1:W-1] == {(SEED_W - W + 1){wide_seed_i[SEED_W-1]}}) begin
      seed_i = wide_seed_i[W-1:0];
    end else begin
      seed_i = {wide_seed_i[SEED_W-1], {(W - 1){!wide_seed_i[SEED_W-1]}}};
    end
  end

  always_ff @(posedge clk_7) begin
    error_r_7 <= error_r;
    error_i_7 <= error_i;
    estimate_7 <= cef[6] ? {seed_i, seed_r} : estimate_6;
    ref_7 <= ref_6;
    rx_7 <= rx_6;
  end

  // CYCLE 8: E CONJ(X) BY BYTES OF X, AND THE ERROR SQUARES
  logic signed [8:0]         x_r_low;
  logic signed [8:0]         x_i_low;
  logic signed [7:0]         x_r_high;
  logic signed [7:0]         x_i_high;
  logic signed [8:0]         short_r;
  logic signed [8:0]         short_i;
  logic signed [QHALF_W-1:0] update_r_low_8;
  logic signed [QHALF_W-1:0] update_r_high_8;
  logic signed [QHALF_W-1:0] update_i_low_8;
  logic signed [QHALF_W-1:0] update_i_high_8;
  logic [16:0]               square_r_8;
  logic [16:0]               square_i_8;
  logic                      large_8;
  logic [2*W-1:0]            estimate_8;
  logic [23:0]               rx_8;

  assign x_r_low = signed'({1'b0, ref_7[7:0]});
  assign x_r_high = signed'(ref_7[15:8]);
  assign x_i_low = signed'({1'b0, ref_7[23:16]});
  assign x_i_high = signed'(ref_7[31:24]);
  assign short_r = error_r_7[8:0];
  assign short_i = error_i_7[8:0];

  always_ff @(posedge clk_8) begin
    update_r_low_8 <= QHALF_W'(error_r_7) * QHALF_W'(x_r_low) + QHALF_W'(error_i_7) * QHALF_W'(x_i_low);
    update_r_high_8 <= QHALF_W'(error_r_7) * QHALF_W'(x_r_high) + QHALF_W'(error_i_7) * QHALF_W'(x_i_high);
    update_i_low_8 <= QHALF_W'(error_i_7) * QHALF_W'(x_r_low) - QHALF_W'(error_r_7) * QHALF_W'(x_i_low);
    update_i_high_8 <= QHALF_W'(error_i_7) * QHALF_W'(x_r_high) - QHALF_W'(error_r_7) * QHALF_W'(x_i_high);
    // an error outside 9 bits saturates the square sum
    square_r_8 <= 17'(18'(short_r) * 18'(short_r));
    square_i_8 <= 17'(18'(short_i) * 18'(short_i));
    large_8 <= (error_r_7[15:8] != {8{error_r_7[8]}}) | (error_i_7[15:8] != {8{error_i_7[8]}});
    estimate_8 <= estimate_7;
    rx_8 <= rx_7;
  end

  // CYCLE 9: Q, AND THE SQUARED ERROR PORT REGISTER
  logic signed [Q_W-1:0]  update_r;
  logic signed [Q_W-1:0]  update_i;
  logic [17:0]            square_sum;
  logic signed [QF_W-1:0] scaled_r_9;
  logic signed [QF_W-1:0] scaled_i_9;
  logic [2*W-1:0]         estimate_9;
  logic [23:0]            rx_9;

  assign update_r = Q_W'(update_r_low_8) + (Q_W'(update_r_high_8) <<< 8);
  assign update_i = Q_W'(update_i_low_8) + (Q_W'(update_i_high_8) <<< 8);
  assign square_sum = 18'(square_r_8) + 18'(square_i_8);

  always_ff @(posedge clk_9) begin
    scaled_r_9 <= QF_W'(update_r >>> (17 - F));
    scaled_i_9 <= QF_W'(update_i >>> (17 - F));
    estimate_9 <= estimate_8;
    rx_9 <= rx_8;
  end

  always_ff @(posedge clk_err) begin
    if (large_8 | (square_sum > 18'h0_ffff)) begin
      err_sq <= 16'hffff;
    end else begin
      err_sq <= square_sum[15:0];
    end
  end

  // CYCLE 10: H' = SAT(H + RND(Q, 18 - F + STEP), W)
  logic signed [QF_W-1:0]    shifted_r;
  logic signed [QF_W-1:0]    shifted_i;
  logic signed [CLAMP_W-1:0] clamped_r;
  logic signed [CLAMP_W-1:0] clamped_i;
  logic signed [TOTAL_W-1:0] total_r;
  logic signed [TOTAL_W-1:0] total_i;
  logic signed [CLAMP_W-1:0] half_r;
  logic signed [CLAMP_W-1:0] half_i;
  logic signed [W-1:0]       new_r;
  logic signed [W-1:0]       new_i;
  logic signed [W-1:0]       old_r;
  logic signed [W-1:0]       old_i;

  assign shifted_r = scaled_r_9 >>> step;
  assign shifted_i = scaled_i_9 >>> step;
  assign old_r = estimate_9[W-1:0];
  assign old_i = estimate_9[2*W-1:W];

  // rnd(Q, s) is floor((floor(Q / 2^(s-1)) + 1) / 2), and the clamp to
  // W + 2 bits leaves the saturated sum unchanged
  always_comb begin
    if (shifted_r[QF_W-1:CLAMP_W-1] == {(QF_W - CLAMP_W + 1){shifted_r[QF_W-1]}}) begin
      clamped_r = shifted_r[CLAMP_W-1:0];
    end else begin
      clamped_r = {shifted_r[QF_W-1], {(CLAMP_W - 1){!shifted_r[QF_W-1]}}};
    end
    if (shifted_i[QF_W-1:CLAMP_W-1] == {(QF_W - CLAMP_W + 1){shifted_i[QF_W-1]}}) begin
      clamped_i = shifted_i[CLAMP_W-1:0];
    end else begin
      clamped_i = {shifted_i[QF_W-1], {(CLAMP_W - 1){!shifted_i[QF_W-1]}}};
    end
    total_r = (TOTAL_W'(old_r) <<< 1) + TOTAL_W'(clamped_r) + TOTAL_W'(1);
    total_i = (TOTAL_W'(old_i) <<< 1) + TOTAL_W'(clamped_i) + TOTAL_W'(1);
    half_r = CLAMP_W'(total_r >>> 1);
    half_i = CLAMP_W'(total_i >>> 1);
    if (half_r[W+1:W-1] == {3{half_r[W+1]}}) begin
      new_r = half_r[W-1:0];
    end else begin
      new_r = {half_r[W+1], {(W - 1){!half_r[W+1]}}};
    end
    if (half_i[W+1:W-1] == {3{half_i[W+1]}}) begin
      new_i = half_i[W-1:0];
    end else begin
      new_i = {half_i[W+1], {(W - 1){!half_i[W+1]}}};
    end
  end

  always_ff @(posedge clk_10) begin
    if (eligible[9] & update_en) begin
      estimate_10 <= {new_i, new_r};
    end else begin
      estimate_10 <= estimate_9;
    end
    rx_10 <= rx_9;
  end

endmodule
