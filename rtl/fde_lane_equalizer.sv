// MMSE equalization of a bin with the updated estimate, cycles 11 to 21.
module fde_lane_equalizer #(
  parameter int EST_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [20:10]           out_valid,   // output beat present, by cycle
  input  logic                   out_first_20,
  input  logic [2*EST_WIDTH-1:0] estimate_10, // H', Q above I
  input  logic [23:0]            rx_10,       // Y of this block
  input  logic [15:0]            nvar,
  output logic                   eq_valid,
  output logic                   eq_first,
  output logic [27:0]            eq_data
);

  localparam int W = EST_WIDTH;
  localparam int MHALF_W = W + 7;     // H' times six bits of Y, summed
  localparam int M_W = W + 13;        // conj(H') Y
  localparam int SQLOW_W = 2 * W - 2; // squares by the low byte, with nvar
  localparam int SQHIGH_W = 2 * W - 7;
  localparam int DEN_W = 2 * W;
  localparam int ZHALF_W = W + 20;    // M times one byte of r1
  localparam int Z_W = W + 28;        // M r1

  logic clk_11;
  logic clk_12;
  logic clk_13;
  logic clk_14;
  logic clk_15;
  logic clk_16;
  logic clk_17;
  logic clk_18;
  logic clk_19;
  logic clk_20;
  logic clk_21;

  fde_clock_gate u_gate_11 (.clk(clk), .enable(out_valid[10] | !rst_n), .scan_en(scan_en), .gated_clk(clk_11));
  fde_clock_gate u_gate_12 (.clk(clk), .enable(out_valid[11] | !rst_n), .scan_en(scan_en), .gated_clk(clk_12));
  fde_clock_gate u_gate_13 (.clk(clk), .enable(out_valid[12] | !rst_n), .scan_en(scan_en), .gated_clk(clk_13));
  fde_clock_gate u_gate_14 (.clk(clk), .enable(out_valid[13] | !rst_n), .scan_en(scan_en), .gated_clk(clk_14));
  fde_clock_gate u_gate_15 (.clk(clk), .enable(out_valid[14] | !rst_n), .scan_en(scan_en), .gated_clk(clk_15));
  fde_clock_gate u_gate_16 (.clk(clk), .enable(out_valid[15] | !rst_n), .scan_en(scan_en), .gated_clk(clk_16));
  fde_clock_gate u_gate_17 (.clk(clk), .enable(out_valid[16] | !rst_n), .scan_en(scan_en), .gated_clk(clk_17));
  fde_clock_gate u_gate_18 (.clk(clk), .enable(out_valid[17] | !rst_n), .scan_en(scan_en), .gated_clk(clk_18));
  fde_clock_gate u_gate_19 (.clk(clk), .enable(out_valid[18] | !rst_n), .scan_en(scan_en), .gated_clk(clk_19));
  fde_clock_gate u_gate_20 (.clk(clk), .enable(out_valid[19] | !rst_n), .scan_en(scan_en), .gated_clk(clk_20));
  fde_clock_gate u_gate_21 (.clk(clk), .enable(out_valid[20] | !rst_n), .scan_en(scan_en), .gated_clk(clk_21));

  // CYCLE 11: CONJ(H') Y BY HALVES OF Y, AND |H'|^2 + S BY BYTES OF H'
  logic signed [W-1:0]        estimate_r;
  logic signed [W-1:0]        estimate_i;
  logic signed [6:0]          rx_r_low;
  logic signed [6:0]          rx_i_low;
  logic signed [5:0]          rx_r_high;
  logic signed [5:0]          rx_i_high;
  logic signed [8:0]          estimate_r_low;
  logic signed [8:0]          estimate_i_low;
  logic signed [W-9:0]        estimate_r_high;
  logic signed [W-9:0]        estimate_i_high;
  logic signed [SQLOW_W-1:0]  noise;
  logic signed [MHALF_W-1:0]  coefficient_r_low_11;
  logic signed [MHALF_W-1:0]  coefficient_r_high_11;
  logic signed [MHALF_W-1:0]  coefficient_i_low_11;
  logic signed [MHALF_W-1:0]  coefficient_i_high_11;
  logic signed [SQLOW_W-1:0]  square_low_11;
  logic signed [SQHIGH_W-1:0] square_high_11;
  logic                       zero_11;

  assign estimate_r = estimate_10[W-1:0];
  assign estimate_i = estimate_10[2*W-1:W];
  assign rx_r_low = signed'({1'b0, rx_10[5:0]});
  assign rx_r_high = signed'(rx_10[11:6]);
  assign rx_i_low = signed'({1'b0, rx_10[17:12]});
  assign rx_i_high = signed'(rx_10[23:18]);
  assign estimate_r_low = signed'({1'b0, estimate_10[7:0]});
  assign estimate_r_high = signed'(estimate_10[W-1:8]);
  assign estimate_i_low = signed'({1'b0, estimate_10[W+7:W]});
  assign estimate_i_high = signed'(estimate_10[2*W-1:W+8]);

  // nvar counts in units of 2^(2F-12)
  assign noise = SQLOW_W'(signed'({1'b0, nvar})) <<< (2 * W - 20);

  always_ff @(posedge clk_11) begin
    coefficient_r_low_11 <= MHALF_W'(estimate_r) * MHALF_W'(rx_r_low) + MHALF_W'(estimate_i) * MHALF_W'(rx_i_low);
    coefficient_r_high_11 <= MHALF_W'(estimate_r) * MHALF_W'(rx_r_high) + MHALF_W'(estimate_i) * MHALF_W'(rx_i_high);
    coefficient_i_low_11 <= MHALF_W'(estimate_r) * MHALF_W'(rx_i_low) - MHALF_W'(estimate_i) * MHALF_W'(rx_r_low);
    coefficient_i_high_11 <= MHALF_W'(estimate_r) * MHALF_W'(rx_i_high) - MHALF_W'(estimate_i) * MHALF_W'(rx_r_high);
    square_low_11 <= SQLOW_W'(estimate_r) * SQLOW_W'(estimate_r_low) + SQLOW_W'(estimate_i) * SQLOW_W'(estimate_i_low) + noise;
    square_high_11 <= SQHIGH_W'(estimate_r) * SQHIGH_W'(estimate_r_high) + SQHIGH_W'(estimate_i) * SQHIGH_W'(estimate_i_high);
    zero_11 <= (estimate_10 == '0) & (nvar == 16'd0);
  end

  // CYCLE 12: M AND THE DENOMINATOR
  logic [DEN_W-1:0]        den_sum;
  logic signed [M_W-1:0]   coefficient_r_12;
  logic signed [M_W-1:0]   coefficient_i_12;
  logic [DEN_W-1:0]        den_12;

  assign den_sum = DEN_W'(square_low_11) + (DEN_W'(square_high_11) <<< 8);

  always_ff @(posedge clk_12) begin
    coefficient_r_12 <= M_W'(coefficient_r_low_11) + (M_W'(coefficient_r_high_11) <<< 6);
    coefficient_i_12 <= M_W'(coefficient_i_low_11) + (M_W'(coefficient_i_high_11) <<< 6);
    // a zero sum can only come with a zero estimate and nvar, and becomes 1
    den_12 <= den_sum | DEN_W'(zero_11);
  end

  // CYCLES 13 TO 17: RECIPROCAL, WITH M ALONGSIDE
  logic [15:0]          reciprocal_17;
  logic [4:0]           leading_17;
  logic [2*M_W-1:0]     coefficient_13;
  logic [2*M_W-1:0]     coefficient_14;
  logic [2*M_W-1:0]     coefficient_15;
  logic [2*M_W-1:0]     coefficient_16;
  logic [2*M_W-1:0]     coefficient_17;

  fde_lane_reciprocal #(
    .DEN_WIDTH (DEN_W)
  ) u_reciprocal (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid[16:12]),
    .den_12        (den_12),
    .reciprocal_17 (reciprocal_17),
    .leading_17    (leading_17)
  );

  always_ff @(posedge clk_13) begin
    coefficient_13 <= {coefficient_i_12, coefficient_r_12};
  end

  always_ff @(posedge clk_14) begin
    coefficient_14 <= coefficient_13;
  end

  always_ff @(posedge clk_15) begin
    coefficient_15 <= coefficient_14;
  end

  always_ff @(posedge clk_16) begin
    coefficient_16 <= coefficient_15;
  end

  always_ff @(posedge clk_17) begin
    coefficient_17 <= coefficient_16;
  end

  // CYCLE 18: M R1 BY BYTES OF R1
  logic signed [M_W-1:0]     factor_r;
  logic signed [M_W-1:0]     factor_i;
  logic signed [8:0]         reciprocal_low;
  logic signed [8:0]         reciprocal_high;
  logic signed [ZHALF_W-1:0] out_r_low_18;
  logic signed [ZHALF_W-1:0] out_r_high_18;
  logic signed [ZHALF_W-1:0] out_i_low_18;
  logic signed [ZHALF_W-1:0] out_i_high_18;
  logic [4:0]                shift_18;

  assign factor_r = coefficient_17[M_W-1:0];
  assign factor_i = coefficient_17[2*M_W-1:M_W];
  assign reciprocal_low = signed'({1'b0, reciprocal_17[7:0]});
  assign reciprocal_high = signed'({1'b0, reciprocal_17[15:8]});

  always_ff @(posedge clk_18) begin
    out_r_low_18 <= ZHALF_W'(factor_r) * ZHALF_W'(reciprocal_low);
    out_r_high_18 <= ZHALF_W'(factor_r) * ZHALF_W'(reciprocal_high);
    out_i_low_18 <= ZHALF_W'(factor_i) * ZHALF_W'(reciprocal_low);
    out_i_high_18 <= ZHALF_W'(factor_i) * ZHALF_W'(reciprocal_high);
    // shift by p + 16 - W, where p = 2W - 1 - leading
    shift_18 <= 5'(W + 15) - leading_17;
  end

  // CYCLE 19: M R1
  logic signed [Z_W-1:0] out_r_19;
  logic signed [Z_W-1:0] out_i_19;
  logic [4:0]            shift_19;

  always_ff @(posedge clk_19) begin
    out_r_19 <= Z_W'(out_r_low_18) + (Z_W'(out_r_high_18) <<< 8);
    out_i_19 <= Z_W'(out_i_low_18) + (Z_W'(out_i_high_18) <<< 8);
    shift_19 <= shift_18;
  end

  // CYCLE 20: M R1 SCALED BY 2^(1 - S), S = P + 17 - W
  logic [14:0] scaled_r_20;
  logic [14:0] scaled_i_20;

  // rnd(x, s) is floor((floor(x / 2^(s-1)) + 1) / 2), of which 14 bits are kept
  always_ff @(posedge clk_20) begin
    scaled_r_20 <= 15'(out_r_19 >>> shift_19);
    scaled_i_20 <= 15'(out_i_19 >>> shift_19);
  end

  // CYCLE 21: ROUNDING AND PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_first <= 1'b0;
    end else begin
      eq_valid <= out_valid[20];
      eq_first <= out_first_20;
    end
  end

  always_ff @(posedge clk_21) begin
    eq_data[13:0] <= 14'((scaled_r_20 + 15'd1) >> 1);
    eq_data[27:14] <= 14'((scaled_i_20 + 15'd1) >> 1);
  end

endmodule
