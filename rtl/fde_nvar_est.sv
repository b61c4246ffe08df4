// Noise variance estimator and per-block error statistics.
module fde_nvar_est (
  input  logic        clk,
  input  logic        rst_n,               // core reset leaf

  // LANE ERRORS, loaded by the lanes 8 edges after the port
  input  logic [3:0]  err_valid,
  input  logic [63:0] err_sq,

  // BLOCK MARKS AND SETTINGS
  input  logic        mark_first,
  input  logic        mark_last,
  input  logic        mark_short,
  input  logic [2:0]  block_smooth,
  input  logic [15:0] block_inv_pow,
  input  logic [15:0] nvar_init,

  output logic [15:0] state,
  output logic [10:0] err_count,
  output logic [25:0] err_sum
);

  // Marks arrive one edge after the port register and meet the beat's errors at the accumulator, 11 edges after the port.
  localparam int MARK_DELAY = 9;
  // Statistics and the new state are taken 24 edges after the port, 13 after the accumulator.
  localparam int EVENT_DELAY = 13;
  localparam int FIFO_DEPTH = 3;

  // ERROR CAPTURE
  logic [3:0]  err_valid_q;
  logic [63:0] err_sq_q;
  logic [17:0] beat_sum;
  logic [2:0]  beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid_q <= 4'b0;
    end else begin
      err_valid_q <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    err_sq_q <= err_sq;
  end

  // BEAT SUM
  always_ff @(posedge clk) begin
    beat_sum <= (err_valid_q[0] ? {2'b0, err_sq_q[15:0]} : 18'd0)
              + (err_valid_q[1] ? {2'b0, err_sq_q[31:16]} : 18'd0)
              + (err_valid_q[2] ? {2'b0, err_sq_q[47:32]} : 18'd0)
              + (err_valid_q[3] ? {2'b0, err_sq_q[63:48]} : 18'd0);
    beat_count <= {2'b0, err_valid_q[0]} + {2'b0, err_valid_q[1]} + {2'b0, err_valid_q[2]} + {2'b0, err_valid_q[3]};
  end

  // MARK DELAY
  // first alone opens a block, first with end also ends a short block, end alone ends a complete block
  logic [MARK_DELAY-1:0] first_pipe;
  logic [MARK_DELAY-1:0] end_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pipe <= '0;
      end_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[MARK_DELAY-2:0], mark_first};
      end_pipe <= {end_pipe[MARK_DELAY-2:0], mark_last || mark_short};
    end
  end

  // ACCUMULATOR
  logic        beat_first;
  logic        end_complete;
  logic        end_any;
  logic [25:0] acc_sum;
  logic [10:0] acc_count;
  logic [25:0] acc_sum_next;
  logic [10:0] acc_count_next;
  logic [25:0] figure_sum;
  logic [10:0] figure_count;

  assign beat_first = first_pipe[MARK_DELAY-1];
  assign end_any = end_pipe[MARK_DELAY-1];
  assign end_complete = end_any && !beat_first;
  assign acc_sum_next = acc_sum + {8'b0, beat_sum};
  assign acc_count_next = acc_count + {8'b0, beat_count};

  // a short block ends before the beat that opens the next block, a complete block with its own last beat
  assign figure_sum = end_complete ? acc_sum_next : acc_sum;
  assign figure_count = end_complete ? acc_count_next : acc_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_sum <= 26'd0;
      acc_count <= 11'd0;
    end else if (beat_first) begin
      acc_sum <= {8'b0, beat_sum};
      acc_count <= {8'b0, beat_count};
    end else begin
      acc_sum <= acc_sum_next;
      acc_count <= acc_count_next;
    end
  end

  // BLOCK SETTINGS OF THE UPDATE
  logic [2:0]  est_smooth;
  logic [15:0] est_inv_pow;

  always_ff @(posedge clk) begin
    if (mark_last) begin
      est_smooth <= block_smooth;
      est_inv_pow <= block_inv_pow;
    end
  end

  // STATE UPDATE PIPELINE
  // One complete block at a time passes through, and every stage holds until the next block ends.
  logic [15:0]        mean;
  logic [23:0]        product_high;
  logic [15:0]        product_low;
  logic [15:0]        inst;
  logic signed [16:0] step;
  logic [15:0]        pending_state;

  always_ff @(posedge clk) begin
    if (end_complete) begin
      mean <= figure_sum[25:10];
    end
  end

  always_ff @(posedge clk) begin
    product_high <= mean * est_inv_pow[15:8];
    product_low <= 16'((24'(mean) * est_inv_pow[7:0]) >> 8);
  end

  // mean * INV_POW fits in 32 bits, so usat(., 16) of its top half is the top half
  always_ff @(posedge clk) begin
    inst <= 16'((product_high + {8'b0, product_low}) >> 8);
  end

  always_ff @(posedge clk) begin
    step <= ($signed({1'b0, inst}) - $signed({1'b0, state})) >>> est_smooth;
  end

  always_ff @(posedge clk) begin
    pending_state <= 16'($signed({1'b0, state}) + step);
  end

  // FIGURE QUEUE
  // Only the last complete block and the two short blocks after it can carry errors, so three entries cover the window.
  logic [10:0] queue_count [FIFO_DEPTH];
  logic [25:0] queue_sum [FIFO_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        queue_push;
  logic        queue_pop;

  assign queue_push = end_any && figure_count != 11'd0;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_count[queue_write] <= figure_count;
      queue_sum[queue_write] <= figure_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
    end else if (queue_push) begin
      queue_write <= queue_write == 2'(FIFO_DEPTH - 1) ? 2'd0 : queue_write + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
    end else if (queue_pop) begin
      queue_read <= queue_read == 2'(FIFO_DEPTH - 1) ? 2'd0 : queue_read + 2'd1;
    end
  end

  // the pointers stay below three, so the fourth code reads the last entry
  logic [10:0] head_count;
  logic [25:0] head_sum;

  always_comb begin
    case (queue_read)
      2'd0: begin
        head_count = queue_count[0];
        head_sum = queue_sum[0];
      end
      2'd1: begin
        head_count = queue_count[1];
        head_sum = queue_sum[1];
      end
      default: begin
        head_count = queue_count[2];
        head_sum = queue_sum[2];
      end
    endcase
  end

  // EVENT DELAY
  // taken: the block ended; queued: its figures are in the queue; update: the state takes the new value
  logic [EVENT_DELAY-1:0] taken_pipe;
  logic [EVENT_DELAY-1:0] queued_pipe;
  logic [EVENT_DELAY-1:0] update_pipe;
  logic                   event_taken;
  logic                   event_queued;
  logic                   event_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_pipe <= '0;
      queued_pipe <= '0;
      update_pipe <= '0;
    end else begin
      taken_pipe <= {taken_pipe[EVENT_DELAY-2:0], end_any};
      queued_pipe <= {queued_pipe[EVENT_DELAY-2:0], queue_push};
      update_pipe <= {update_pipe[EVENT_DELAY-2:0], end_complete && figure_count == 11'd1024};
    end
  end

  assign event_taken = taken_pipe[EVENT_DELAY-1];
  assign event_queued = queued_pipe[EVENT_DELAY-1];
  assign event_update = update_pipe[EVENT_DELAY-1];
  assign queue_pop = event_queued;

  // STATISTICS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count <= 11'd0;
      err_sum <= 26'd0;
    end else if (event_taken) begin
      err_count <= event_queued ? head_count : 11'd0;
      err_sum <= event_queued ? head_sum : 26'd0;
    end
  end

  // STATE
  // NVAR_INIT is loaded once more at the edge after the reset, so that a write at the last reset edge counts.
  logic rst_late_n;

  always_ff @(posedge clk) begin
    rst_late_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_late_n) begin
      state <= nvar_init;
    end else if (event_update) begin
      state <= pending_state;
    end
  end

endmodule
