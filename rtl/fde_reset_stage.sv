// One register stage of a synchronous reset tree.
module fde_reset_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n_in,
  output logic [WIDTH-1:0] reset_n_out
);

  always_ff @(posedge clk) begin
    reset_n_out <= {WIDTH{reset_n_in}};
  end

endmodule
