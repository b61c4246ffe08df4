// Port registers, block framing, reference reads and the decision bins for the four lanes.
module fde_bin_dist (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,              // core reset leaf
  input  logic         axi_rst_n,          // AXI reset leaf

  // RECEIVED AND DECISION PORTS
  input  logic         rx_valid,
  input  logic         rx_first,
  input  logic         rx_cef,
  input  logic [95:0]  rx_data,
  input  logic         dec_valid,
  input  logic         dec_first,
  input  logic [79:0]  dec_data,

  // LANE INPUTS
  output logic         lane_rx_valid,
  output logic         lane_rx_first,
  output logic         lane_rx_cef,
  output logic [95:0]  lane_rx_data,
  output logic         lane_ref_valid,
  output logic [127:0] lane_ref_data,
  output logic [3:0]   cfg_step,
  output logic [15:0]  cfg_nvar,
  output logic         cfg_update_en,
  output logic         cfg_eq_en,
  output logic [2:0]   cfg_smooth,
  output logic [15:0]  cfg_inv_pow,

  // CONTROL REGISTERS
  input  logic         ctrl_update_en,
  input  logic         ctrl_eq_en,
  input  logic         ctrl_nv_track,
  input  logic [3:0]   ctrl_step,
  input  logic [2:0]   ctrl_smooth,
  input  logic [15:0]  nvar_init,
  input  logic [15:0]  inv_pow,
  input  logic [15:0]  nvar_state,

  // BLOCK MARKS, one cycle after the port register
  output logic         mark_first,
  output logic         mark_last,
  output logic         mark_short,

  // STATUS
  output logic [4:0]   status_flags,
  output logic         seeded,
  output logic [31:0]  block_count,
  input  logic [4:0]   status_clear,
  input  logic         axi_phase,

  // REFERENCE MEMORIES
  output logic         gi_ce,
  output logic         gi_we,
  output logic [7:0]   gi_addr,
  output logic [127:0] gi_wd,
  input  logic [127:0] gi_rd,
  output logic         cef_ce,
  output logic         cef_we,
  output logic [7:0]   cef_addr,
  output logic [127:0] cef_wd,
  input  logic [127:0] cef_rd,

  // REFERENCE ACCESS HANDSHAKE
  input  logic         ref_wr_req,
  input  logic [11:0]  ref_wr_word,
  input  logic [31:0]  ref_wr_data,
  input  logic [3:0]   ref_wr_strb,
  output logic         ref_wr_ack,
  output logic         ref_wr_error,
  input  logic         ref_rd_req,
  input  logic [11:0]  ref_rd_word,
  output logic         ref_rd_ack,
  output logic         ref_rd_error,
  output logic [31:0]  ref_rd_data
);

  localparam logic [5:0] MIN_GAP = 6'd32;
  localparam logic [9:0] WAIT_LIMIT = 10'd1023;

  // PORT REGISTERS
  logic        rx_valid_q;
  logic        rx_first_q;
  logic        rx_cef_q;
  logic [95:0] rx_data_q;
  logic        dec_valid_q;
  logic        dec_first_q;
  logic [79:0] dec_data_q;
  logic        rx_data_clk;
  logic        dec_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      dec_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      dec_valid_q <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_first_q <= rx_first;
    rx_cef_q <= rx_cef;
    dec_first_q <= dec_first;
  end

  fde_clock_gate u_gate_rx (
    .clk       (clk),
    .enable    (rx_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rx_data_clk)
  );

  fde_clock_gate u_gate_dec (
    .clk       (clk),
    .enable    (dec_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (dec_data_clk)
  );

  always_ff @(posedge rx_data_clk) begin
    rx_data_q <= rx_data;
  end

  always_ff @(posedge dec_data_clk) begin
    dec_data_q <= dec_data;
  end

  // BLOCK FRAMING
  logic       block_open;
  logic       block_cef;
  logic [7:0] beat_count;
  logic [5:0] gap_count;
  logic       accept;
  logic       opens;
  logic       closes;
  logic [7:0] beat_index;
  logic       beat_cef;
  logic       rx_stray;
  logic       short_end;
  logic       gap_short;
  logic       dec_used;
  logic       dec_stray;

  assign accept = rx_valid_q && (rx_first_q || block_open);
  assign opens = accept && rx_first_q;
  assign beat_index = rx_first_q ? 8'd0 : beat_count;
  assign closes = accept && beat_index == 8'd255;
  assign beat_cef = rx_first_q ? rx_cef_q : block_cef;
  assign rx_stray = rx_valid_q && !rx_first_q && !block_open;
  assign short_end = opens && block_open;
  assign gap_short = opens && gap_count < MIN_GAP;
  assign dec_used = dec_valid_q && accept && !beat_cef && dec_first_q == rx_first_q;
  assign dec_stray = dec_valid_q && !dec_used && !(accept && beat_cef);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      block_cef <= 1'b0;
      beat_count <= 8'd0;
    end else if (opens) begin
      block_open <= 1'b1;
      block_cef <= rx_cef_q;
      beat_count <= 8'd1;
    end else if (accept) begin
      block_open <= !closes;
      beat_count <= beat_count + 8'd1;
    end
  end

  // cycles since a complete block ended, held at the minimum gap once another block opens
  always_ff @(posedge clk) begin
    if (!rst_n || opens) begin
      gap_count <= MIN_GAP;
    end else if (closes) begin
      gap_count <= 6'd1;
    end else if (gap_count < MIN_GAP) begin
      gap_count <= gap_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= 32'd0;
      seeded <= 1'b0;
    end else if (opens) begin
      block_count <= block_count + 32'd1;
      seeded <= seeded || rx_cef_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_first <= 1'b0;
      mark_last <= 1'b0;
      mark_short <= 1'b0;
    end else begin
      mark_first <= opens;
      mark_last <= closes;
      mark_short <= short_end;
    end
  end

  // BLOCK SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_update_en <= 1'b0;
      cfg_eq_en <= 1'b0;
      cfg_step <= 4'd0;
      cfg_smooth <= 3'd0;
      cfg_inv_pow <= 16'd0;
      cfg_nvar <= 16'd0;
    end else if (opens) begin
      cfg_update_en <= ctrl_update_en;
      cfg_eq_en <= ctrl_eq_en;
      cfg_step <= ctrl_step;
      cfg_smooth <= ctrl_smooth;
      cfg_inv_pow <= inv_pow;
      cfg_nvar <= ctrl_nv_track ? nvar_state : nvar_init;
    end
  end

  // LANE RECEIVED BINS
  assign lane_rx_valid = accept;
  assign lane_rx_first = opens;
  assign lane_rx_cef = beat_cef;
  assign lane_rx_data = rx_data_q;

  // DECISION STAGE
  logic        decision_used;
  logic        decision_cef;
  logic [79:0] decision_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_used <= 1'b0;
      decision_cef <= 1'b0;
    end else begin
      decision_used <= dec_used;
      decision_cef <= accept && beat_cef;
    end
  end

  always_ff @(posedge clk) begin
    decision_data <= dec_data_q;
  end

  // X = sat(D + G, 16) per component
  function automatic logic [15:0] add_saturate(input logic [9:0] decision, input logic [15:0] reference);
    logic [16:0] sum;
    sum = {{7{decision[9]}}, decision} + {reference[15], reference};
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7FFF;
    end
    return sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ref_valid <= 1'b0;
    end else begin
      lane_ref_valid <= decision_used;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_reference
    always_ff @(posedge clk) begin
      if (decision_cef) begin
        lane_ref_data[32*lane+31:32*lane] <= cef_rd[32*lane+31:32*lane];
      end else begin
        lane_ref_data[32*lane+15:32*lane] <= add_saturate(decision_data[20*lane+9:20*lane], gi_rd[32*lane+15:32*lane]);
        lane_ref_data[32*lane+31:32*lane+16] <= add_saturate(decision_data[20*lane+19:20*lane+10], gi_rd[32*lane+31:32*lane+16]);
      end
    end
  end

  // REFERENCE ACCESS ENGINE
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_MERGE,
    ENGINE_CAPTURE
  } engine_state_t;

  engine_state_t engine_state;
  logic          axi_down;
  logic [9:0]    wr_wait;
  logic [9:0]    rd_wait;
  logic          wr_pending;
  logic          rd_pending;
  logic          window;
  logic          start_write;
  logic          start_read;
  logic          do_write;
  logic          wr_timeout;
  logic          rd_timeout;
  logic          wr_target_cef;
  logic          rd_target_cef;
  logic          engine_wr_access;
  logic          engine_gi;
  logic          engine_cef;
  logic [7:0]    engine_addr;
  logic [127:0]  wr_old_word;
  logic [127:0]  wr_new_word;
  logic [127:0]  rd_word;

  always_ff @(posedge clk) begin
    axi_down <= !axi_rst_n;
  end

  // word[11:10] is 01 for GI and 10 for CEF, word[9:2] the row, word[1:0] the bin
  assign wr_target_cef = ref_wr_word[11:10] == 2'b10;
  assign rd_target_cef = ref_rd_word[11:10] == 2'b10;

  assign wr_pending = ref_wr_req && !ref_wr_ack;
  assign rd_pending = ref_rd_req && !ref_rd_ack;

  // the memories are free at this edge only if no block is open and no block opens in the port register
  assign window = !block_open && !accept;
  assign start_write = engine_state == ENGINE_IDLE && window && wr_pending;
  assign start_read = engine_state == ENGINE_IDLE && window && rd_pending && !wr_pending;
  assign do_write = engine_state == ENGINE_MERGE && !accept && ref_wr_req;
  assign wr_timeout = engine_state == ENGINE_IDLE && wr_pending && !start_write && wr_wait == WAIT_LIMIT;
  assign rd_timeout = engine_state == ENGINE_IDLE && rd_pending && !start_read && rd_wait == WAIT_LIMIT;

  assign engine_wr_access = start_write || do_write;
  assign engine_gi = (engine_wr_access && !wr_target_cef) || (start_read && !rd_target_cef);
  assign engine_cef = (engine_wr_access && wr_target_cef) || (start_read && rd_target_cef);
  assign engine_addr = engine_wr_access ? ref_wr_word[9:2] : ref_rd_word[9:2];

  // read-modify-write of one bin
  // Every byte lane of the word is selected by constant index, because a variable
  // part-select here comes out of flattening with a negative start that one simulator misreads.
  always_comb begin
    wr_old_word = wr_target_cef ? cef_rd : gi_rd;
    wr_new_word = wr_old_word;
    for (int b = 0; b < 16; b++) begin
      if (ref_wr_word[1:0] == 2'(b / 4) && ref_wr_strb[b % 4]) begin
        wr_new_word[8*b +: 8] = ref_wr_data[8*(b % 4) +: 8];
      end
    end
  end

  assign rd_word = rd_target_cef ? cef_rd : gi_rd;

  always_ff @(posedge clk) begin
    if (!rst_n || axi_down) begin
      engine_state <= ENGINE_IDLE;
    end else if (start_write) begin
      engine_state <= ENGINE_MERGE;
    end else if (start_read) begin
      engine_state <= ENGINE_CAPTURE;
    end else begin
      engine_state <= ENGINE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || axi_down) begin
      ref_wr_ack <= 1'b0;
      ref_wr_error <= 1'b0;
    end else if (ref_wr_ack && !ref_wr_req) begin
      ref_wr_ack <= 1'b0;
      ref_wr_error <= 1'b0;
    end else if (do_write || wr_timeout) begin
      ref_wr_ack <= 1'b1;
      ref_wr_error <= wr_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || axi_down) begin
      ref_rd_ack <= 1'b0;
      ref_rd_error <= 1'b0;
    end else if (ref_rd_ack && !ref_rd_req) begin
      ref_rd_ack <= 1'b0;
      ref_rd_error <= 1'b0;
    end else if (engine_state == ENGINE_CAPTURE || rd_timeout) begin
      ref_rd_ack <= 1'b1;
      ref_rd_error <= rd_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_CAPTURE) begin
      ref_rd_data <= rd_word[{ref_rd_word[1:0], 5'd0} +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || axi_down || !wr_pending) begin
      wr_wait <= 10'd0;
    end else if (wr_wait != WAIT_LIMIT) begin
      wr_wait <= wr_wait + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || axi_down || !rd_pending) begin
      rd_wait <= 10'd0;
    end else if (rd_wait != WAIT_LIMIT) begin
      rd_wait <= rd_wait + 10'd1;
    end
  end

  // MEMORY PORTS
  assign gi_ce = dec_used || engine_gi;
  assign gi_we = do_write && !wr_target_cef;
  assign gi_addr = engine_gi ? engine_addr : beat_index;
  assign gi_wd = wr_new_word;
  assign cef_ce = (accept && beat_cef) || engine_cef;
  assign cef_we = do_write && wr_target_cef;
  assign cef_addr = engine_cef ? engine_addr : beat_index;
  assign cef_wd = wr_new_word;

  // STATUS FLAGS
  // An AXI signal is seen at two clk edges, so the clear is taken at the first one only.
  logic       phase_seen;
  logic       axi_fresh;
  logic [4:0] flag_events;

  always_ff @(posedge clk) begin
    phase_seen <= axi_phase;
  end

  assign axi_fresh = axi_phase != phase_seen;
  assign flag_events = {wr_timeout || rd_timeout, dec_stray, rx_stray, short_end, gap_short};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flags <= 5'b0;
    end else if (axi_fresh) begin
      status_flags <= (status_flags & ~status_clear) | flag_events;
    end else begin
      status_flags <= status_flags | flag_events;
    end
  end

endmodule
