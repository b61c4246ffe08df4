// Drives one scan chain through a shift and judges its length and the data that leaves it.
`timescale 1ns/1ps
module scan_chain_check #(
  parameter int INDEX = 0,
  parameter int LENGTH_MIN = 1,
  parameter int LENGTH_MAX = 700
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed,
  output int   length
);

  // STREAM
  // Zeros until every chain holds known values, one walking 1, zeros, a 0011 pattern,
  // the chain's index so that two crossed chains differ, and zeros to empty the chain.
  localparam int FLUSH = 1024;
  localparam int WALK = FLUSH;
  localparam int PATTERN_START = WALK + 32;
  localparam int PATTERN_BITS = 512;
  localparam int INDEX_START = PATTERN_START + PATTERN_BITS;
  localparam int SHIFTS = INDEX_START + 8 + FLUSH;

  function automatic logic stream(int shift);
    if (shift == WALK) begin
      return 1'b1;
    end
    if (shift >= PATTERN_START && shift < INDEX_START) begin
      return ((shift - PATTERN_START) % 4) >= 2;
    end
    if (shift >= INDEX_START && shift < INDEX_START + 8) begin
      return 1'((INDEX >> (7 - (shift - INDEX_START))) & 1);
    end
    return 1'b0;
  endfunction

  // LIMIT
  // A level may give one chain a limit of its own, as +chain_limit_INDEX=FLOPS.
  int length_max;
  initial begin
    length_max = LENGTH_MAX;
    if ($value$plusargs($sformatf("chain_limit_%0d=%%d", INDEX), length_max)) begin
      $display("chain %0d: the level's own limit of %0d flops", INDEX, length_max);
    end
  end

  // SHIFT
  // Bit n of the stream is applied before rising edge n + 1. The output is sampled at
  // the falling edge after rising edge n, where the next bit is applied.
  logic sampled [SHIFTS];
  initial begin
    done = 1'b0;
    passed = 1'b0;
    length = 0;
    scan_in = stream(0);
    for (int shift = 1; shift < SHIFTS; shift++) begin
      @(negedge clk);
      sampled[shift] = scan_out;
      scan_in = stream(shift);
    end
    judge();
    done = 1'b1;
  end

  // JUDGE
  // Each link of a chain goes through the scan flop's inverting output, so the data
  // leaves inverted exactly when the length is odd.
  task automatic judge();
    logic settled;
    logic inverted;
    int mismatches;
    int first_mismatch;

    settled = sampled[WALK];
    if ($isunknown(settled)) begin
      $display("SCAN FAIL chain %0d: output unknown after %0d shifts of zeros", INDEX, FLUSH);
      return;
    end

    for (int shift = WALK + 1; shift <= WALK + FLUSH - 1 && length == 0; shift++) begin
      if (sampled[shift] !== settled) begin
        length = shift - WALK;
      end
    end
    if (length == 0) begin
      $display("SCAN FAIL chain %0d: the walking 1 did not arrive within %0d shifts", INDEX, FLUSH - 1);
      return;
    end

    inverted = settled;
    mismatches = 0;
    first_mismatch = -1;
    for (int shift = WALK; shift < SHIFTS; shift++) begin
      if (sampled[shift] !== (stream(shift - length) ^ inverted)) begin
        if (mismatches == 0) begin
          first_mismatch = shift;
        end
        mismatches++;
      end
    end

    if (mismatches > 0) begin
      $display("SCAN FAIL chain %0d: %0d flops by the walking 1, but %0d bits differ, the first %0d shifts after the walking 1 went in (read %b)",
               INDEX, length, mismatches, first_mismatch - WALK, sampled[first_mismatch]);
    end else if (inverted != 1'(length % 2)) begin
      $display("SCAN FAIL chain %0d: %0d flops, but the data leaves %s", INDEX, length, inverted ? "inverted" : "true");
    end else if (length < LENGTH_MIN || length > length_max) begin
      $display("SCAN FAIL chain %0d: %0d flops, expected %0d to %0d", INDEX, length, LENGTH_MIN, length_max);
    end else begin
      $display("chain %0d: %0d flops, walking 1, 0011 pattern and index intact after exactly %0d shifts%s",
               INDEX, length, length, inverted ? ", inverted" : "");
      passed = 1'b1;
    end
  endtask

endmodule
