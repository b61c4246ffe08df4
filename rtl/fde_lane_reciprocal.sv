// Reciprocal of the MMSE denominator: normalize, seed table, one Newton step.
module fde_lane_reciprocal #(
  parameter int DEN_WIDTH = 28
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [16:12]         out_valid,     // output beat present, by cycle
  input  logic [DEN_WIDTH-1:0] den_12,
  output logic [15:0]          reciprocal_17, // r1, from 2^15 to 2^16 - 1
  output logic [4:0]           leading_17     // leading zeros of den
);

  localparam int SUM_W = 48;

  // seed r0 = floor(2^31 / (2^15 + 256 i + 128)) and the Newton offset
  // 2^31 - (2^15 + 256 i) r0, so that 2^31 - m r0 = offset - (m mod 256) r0
  function automatic logic [15:0] seed_of(input int index);
    seed_of = 16'(64'h8000_0000 / (64'd32896 + 64'(256 * index)));
  endfunction

  function automatic logic [23:0] offset_of(input int index);
    offset_of = 24'(64'h8000_0000 - (64'd32768 + 64'(256 * index)) * 64'(seed_of(index)));
  endfunction

  logic clk_13;
  logic clk_14;
  logic clk_15;
  logic clk_16;
  logic clk_17;

  fde_clock_gate u_gate_13 (.clk(clk), .enable(out_valid[12] | !rst_n), .scan_en(scan_en), .gated_clk(clk_13));
  fde_clock_gate u_gate_14 (.clk(clk), .enable(out_valid[13] | !rst_n), .scan_en(scan_en), .gated_clk(clk_14));
  fde_clock_gate u_gate_15 (.clk(clk), .enable(out_valid[14] | !rst_n), .scan_en(scan_en), .gated_clk(clk_15));
  fde_clock_gate u_gate_16 (.clk(clk), .enable(out_valid[15] | !rst_n), .scan_en(scan_en), .gated_clk(clk_16));
  fde_clock_gate u_gate_17 (.clk(clk), .enable(out_valid[16] | !rst_n), .scan_en(scan_en), .gated_clk(clk_17));

  // CYCLE 13: NORMALIZE
  logic [31:0] aligned_0;
  logic [31:0] aligned_1;
  logic [31:0] aligned_2;
  logic [31:0] aligned_3;
  logic [31:0] aligned_4;
  logic [31:0] aligned_5;
  logic [4:0]  leading;
  logic [14:0] mantissa_13; // m without its leading one
  logic [4:0]  leading_13;

  assign aligned_0 = 32'(den_12) << (32 - DEN_WIDTH);
  assign leading[4] = (aligned_0[31:16] == 16'd0);
  assign aligned_1 = leading[4] ? (aligned_0 << 16) : aligned_0;
  assign leading[3] = (aligned_1[31:24] == 8'd0);
  assign aligned_2 = leading[3] ? (aligned_1 << 8) : aligned_1;
  assign leading[2] = (aligned_2[31:28] == 4'd0);
  assign aligned_3 = leading[2] ? (aligned_2 << 4) : aligned_2;
  assign leading[1] = (aligned_3[31:30] == 2'd0);
  assign aligned_4 = leading[1] ? (aligned_3 << 2) : aligned_3;
  assign leading[0] = !aligned_4[31];
  assign aligned_5 = leading[0] ? (aligned_4 << 1) : aligned_4;

  always_ff @(posedge clk_13) begin
    mantissa_13 <= 15'(aligned_5 >> 16);
    leading_13 <= leading;
  end

  // CYCLE 14: SEED TABLE
  logic [15:0] seed_table [128];
  logic [23:0] offset_table [128];
  logic [15:0] seed_14;
  logic [23:0] offset_14;
  logic [7:0]  fraction_14;
  logic [4:0]  leading_14;

  for (genvar index = 0; index < 128; index++) begin : g_table
    assign seed_table[index] = seed_of(index);
    assign offset_table[index] = offset_of(index);
  end

  always_ff @(posedge clk_14) begin
    seed_14 <= seed_table[mantissa_13[14:8]];
    offset_14 <= offset_table[mantissa_13[14:8]];
    fraction_14 <= mantissa_13[7:0];
    leading_14 <= leading_13;
  end

  // CYCLE 15: D = 2^31 - M R0
  logic signed [24:0] difference_15;
  logic [15:0]        seed_15;
  logic [4:0]         leading_15;

  always_ff @(posedge clk_15) begin
    difference_15 <= signed'(25'(offset_14) - 25'(fraction_14) * 25'(seed_14));
    seed_15 <= seed_14;
    leading_15 <= leading_14;
  end

  // CYCLE 16: R0 D BY BYTES OF R0
  logic signed [8:0]  seed_low;
  logic signed [8:0]  seed_high;
  logic signed [31:0] correction_low_16;
  logic signed [31:0] correction_high_16;
  logic [15:0]        seed_16;
  logic [4:0]         leading_16;

  assign seed_low = signed'({1'b0, seed_15[7:0]});
  assign seed_high = signed'({1'b0, seed_15[15:8]});

  always_ff @(posedge clk_16) begin
    correction_low_16 <= 32'(difference_15) * 32'(seed_low);
    correction_high_16 <= 32'(difference_15) * 32'(seed_high);
    seed_16 <= seed_15;
    leading_16 <= leading_15;
  end

  // CYCLE 17: R1 = R0 + FLOOR(R0 D / 2^31)
  logic signed [SUM_W-1:0] newton;

  assign newton = (SUM_W'(signed'({1'b0, seed_16})) <<< 31) + (SUM_W'(correction_high_16) <<< 8) + SUM_W'(correction_low_16);

  always_ff @(posedge clk_17) begin
    reciprocal_17 <= 16'(newton >>> 31);
    leading_17 <= leading_16;
  end

endmodule
