// Gathers the four lane outputs and the block's noise variance into the east port register.
module fde_collect (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,              // core reset leaf

  // LANE OUTPUTS, loaded by the lanes 20 edges after the port
  input  logic [3:0]   lane_eq_valid,
  input  logic [3:0]   lane_eq_first,
  input  logic [111:0] lane_eq_data,

  // BLOCK NOISE VARIANCE, held from the edge after the port
  input  logic         mark_first,
  input  logic [15:0]  block_nvar,

  // EQUALIZED PORT
  output logic         eq_valid,
  output logic         eq_first,
  output logic [111:0] eq_data,
  output logic [15:0]  eq_nvar
);

  // Beat 0 leaves the lanes 19 edges after its mark.
  localparam int MARK_DELAY = 19;
  localparam int QUEUE_DEPTH = 6;

  // NOISE VARIANCE QUEUE
  // A value is queued only when it differs from the previous block's. The value changes at most once per
  // register write, and writes are at least six clk cycles apart, so six entries cover the 20 cycles in flight.
  logic [15:0]           queue_value [QUEUE_DEPTH];
  logic [2:0]            queue_write;
  logic [2:0]            queue_read;
  logic [15:0]           last_nvar;
  logic                  last_known;
  logic                  changed;
  logic                  queue_push;
  logic [MARK_DELAY-1:0] new_pipe;
  logic                  queue_pop;
  logic [15:0]           current_nvar;
  logic [15:0]           block_nvar_out;

  assign changed = !last_known || block_nvar != last_nvar;
  assign queue_push = mark_first && changed;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_value[queue_write] <= block_nvar;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      last_known <= 1'b0;
    end else if (queue_push) begin
      queue_write <= queue_write == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_write + 3'd1;
      last_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      last_nvar <= block_nvar;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_pipe <= '0;
    end else begin
      new_pipe <= {new_pipe[MARK_DELAY-2:0], queue_push};
    end
  end

  assign queue_pop = new_pipe[MARK_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 3'd0;
    end else if (queue_pop) begin
      queue_read <= queue_read == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_read + 3'd1;
    end
  end

  // the pointers stay below six, so the two spare codes read the last entry
  logic [15:0] queue_head;

  always_comb begin
    case (queue_read)
      3'd0: queue_head = queue_value[0];
      3'd1: queue_head = queue_value[1];
      3'd2: queue_head = queue_value[2];
      3'd3: queue_head = queue_value[3];
      3'd4: queue_head = queue_value[4];
      default: queue_head = queue_value[5];
    endcase
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_nvar <= queue_head;
    end
  end

  assign block_nvar_out = queue_pop ? queue_head : current_nvar;

  // EAST PORT REGISTER
  logic output_beat;
  logic output_first;
  logic data_clk;
  logic nvar_clk;

  // the lanes run in lockstep, so lane 0 stands for all four
  assign output_beat = rst_n && lane_eq_valid[0];
  assign output_first = output_beat && lane_eq_first[0];

  always_ff @(posedge clk) begin
    eq_valid <= output_beat;
    eq_first <= output_first;
  end

  // eq_data and eq_nvar hold their last values through a core reset, so these gates follow the output beat alone
  fde_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (output_beat),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  fde_clock_gate u_gate_nvar (
    .clk       (clk),
    .enable    (output_first),
    .scan_en   (scan_en),
    .gated_clk (nvar_clk)
  );

  always_ff @(posedge data_clk) begin
    eq_data <= lane_eq_data;
  end

  always_ff @(posedge nvar_clk) begin
    eq_nvar <= block_nvar_out;
  end

endmodule
