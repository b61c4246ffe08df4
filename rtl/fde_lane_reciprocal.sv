// Reciprocal of the MMSE denominator: normalize, seed table, one Newton step.
module fde_lane_recip #(
  parameter int DEN_WIDTH = 28
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [16:12]         out_valid,   // output beat present, by cycle
  input  logic [DEN_WIDTH-1:0] den_12,
  output logic [15:0]          recip_17,    // r1, from 2^15 to 2^16 - 1
  output logic [4:0]           lead_17      // leading zeros of den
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
  logic [31:0] norm_0;
  logic [31:0] norm_1;
  logic [31:0] norm_2;
  logic [31:0] norm_3;
  logic [31:0] norm_4;
  logic [31:0] norm_5;
  logic [4:0]  lead;
  logic [14:0] mant_13;    // m without its leading one
  logic [4:0]  lead_13;

  assign norm_0 = 32'(den_12) << (32 - DEN_WIDTH);
  assign lead[4] = (norm_0[31:16] == 16'd0);
  assign norm_1 = lead[4] ? (norm_0 << 16) : norm_0;
  assign lead[3] = (norm_1[31:24] == 8'd0);
  assign norm_2 = lead[3] ? (norm_1 << 8) : norm_1;
  assign lead[2] = (norm_2[31:28] == 4'd0);
  assign norm_3 = lead[2] ? (norm_2 << 4) : norm_2;
  assign lead[1] = (norm_3[31:30] == 2'd0);
  assign norm_4 = lead[1] ? (norm_3 << 2) : norm_3;
  assign lead[0] = !norm_4[31];
  assign norm_5 = lead[0] ? (norm_4 << 1) : norm_4;

  always_ff @(posedge clk_13) begin
    mant_13 <= 15'(norm_5 >> 16);
    lead_13 <= lead;
  end

  // CYCLE 14: SEED TABLE
  logic [15:0] seed_table [128];
  logic [23:0] offset_table [128];
  logic [15:0] seed_14;
  logic [23:0] offset_14;
  logic [7:0]  frac_14;
  logic [4:0]  lead_14;

  for (genvar index = 0; index < 128; index++) begin : g_table
    assign seed_table[index] = seed_of(index);
    assign offset_table[index] = offset_of(index);
  end

  always_ff @(posedge clk_14) begin
    seed_14 <= seed_table[mant_13[14:8]];
    offset_14 <= offset_table[mant_13[14:8]];
    frac_14 <= mant_13[7:0];
    lead_14 <= lead_13;
  end

  // CYCLE 15: D = 2^31 - M R0
  logic signed [24:0] diff_15;
  logic [15:0]        seed_15;
  logic [4:0]         lead_15;

  always_ff @(posedge clk_15) begin
    diff_15 <= signed'(25'(offset_14) - 25'(frac_14) * 25'(seed_14));
    seed_15 <= seed_14;
    lead_15 <= lead_14;
  end

  // CYCLE 16: R0 D BY BYTES OF R0
  logic signed [8:0]  seed_low;
  logic signed [8:0]  seed_high;
  logic signed [31:0] corr_low_16;
  logic signed [31:0] corr_high_16;
  logic [15:0]        seed_16;
  logic [4:0]         lead_16;

  assign seed_low = signed'({1'b0, seed_15[7:0]});
  assign seed_high = signed'({1'b0, seed_15[15:8]});

  always_ff @(posedge clk_16) begin
    corr_low_16 <= 32'(diff_15) * 32'(seed_low);
    corr_high_16 <= 32'(diff_15) * 32'(seed_high);
    seed_16 <= seed_15;
    lead_16 <= lead_15;
  end

  // CYCLE 17: R1 = R0 + FLOOR(R0 D / 2^31)
  logic signed [SUM_W-1:0] newton;

  assign newton = (SUM_W'(signed'({1'b0, seed_16})) <<< 31) + (SUM_W'(corr_high_16) <<< 8) + SUM_W'(corr_low_16);

  always_ff @(posedge clk_17) begin
    recip_17 <= 16'(newton >>> 31);
    lead_17 <= lead_16;
  end

endmodule
