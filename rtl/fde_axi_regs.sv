// AXI4-Lite slave and register file on axi_clk.
module fde_axi_regs (
  input  logic        axi_clk,
  input  logic        scan_en,
  input  logic        port_rst_n,          // first stage of the AXI reset
  input  logic        rst_n,               // AXI reset leaf
  input  logic        core_rst_n,          // core reset leaf

  // AXI4-LITE
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // CONTROL
  output logic        ctrl_update_en,
  output logic        ctrl_eq_en,
  output logic        ctrl_nv_track,
  output logic [3:0]  ctrl_step,
  output logic [2:0]  ctrl_smooth,
  output logic [15:0] nvar_init,
  output logic [15:0] inv_pow,

  // STATUS
  input  logic [4:0]  status_flags,
  input  logic        seeded,
  input  logic [31:0] block_count,
  input  logic [15:0] nvar_state,
  input  logic [15:0] nvar_block,
  input  logic [10:0] err_count,
  input  logic [25:0] err_sum,
  output logic [4:0]  status_clear,        // one axi_clk cycle
  output logic        axi_phase,           // toggles on every axi_clk edge

  // REFERENCE MEMORY REQUESTS
  output logic        ref_wr_req,
  output logic [11:0] ref_wr_word,
  output logic [31:0] ref_wr_data,
  output logic [3:0]  ref_wr_strb,
  input  logic        ref_wr_ack,
  input  logic        ref_wr_error,
  output logic        ref_rd_req,
  output logic [11:0] ref_rd_word,
  input  logic        ref_rd_ack,
  input  logic        ref_rd_error,
  input  logic [31:0] ref_rd_data
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE    = 32'h4D46_4445;

  localparam logic [9:0] INDEX_CTRL      = 10'd0;
  localparam logic [9:0] INDEX_NVAR_INIT = 10'd1;
  localparam logic [9:0] INDEX_INV_POW   = 10'd2;
  localparam logic [9:0] INDEX_STATUS    = 10'd4;
  localparam logic [9:0] INDEX_LAST      = 10'd8;

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_REF,
    CHANNEL_RESP
  } channel_state_t;

  // CORE RESET COPY
  logic core_in_reset;

  always_ff @(posedge axi_clk) begin
    core_in_reset <= !core_rst_n;
  end

  // PHASE FLOP
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  // ADDRESS AND DATA CAPTURE
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic [13:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [13:0] ar_addr;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  fde_clock_gate u_gate_aw (
    .clk       (axi_clk),
    .enable    (aw_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  fde_clock_gate u_gate_w (
    .clk       (axi_clk),
    .enable    (w_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  fde_clock_gate u_gate_ar (
    .clk       (axi_clk),
    .enable    (ar_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= s_axi_awaddr;
  end

  always_ff @(posedge w_clk) begin
    w_data <= s_axi_wdata;
    w_strb <= s_axi_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_addr <= s_axi_araddr;
  end

  assign ref_wr_word = aw_addr[13:2];
  assign ref_wr_data = w_data;
  assign ref_wr_strb = w_strb;
  assign ref_rd_word = ar_addr[13:2];

  // ADDRESS DECODE
  // A byte address that is not word aligned is not listed, so it gets SLVERR.
  logic aw_is_ref;
  logic aw_is_reg;
  logic ar_is_ref;
  logic ar_is_reg;

  assign aw_is_ref = aw_addr[1:0] == 2'b00 && (aw_addr[13:12] == 2'b01 || aw_addr[13:12] == 2'b10);
  assign aw_is_reg = aw_addr[1:0] == 2'b00 && aw_addr[13:12] == 2'b00 && aw_addr[11:2] <= INDEX_LAST;
  assign ar_is_ref = ar_addr[1:0] == 2'b00 && (ar_addr[13:12] == 2'b01 || ar_addr[13:12] == 2'b10);
  assign ar_is_reg = ar_addr[1:0] == 2'b00 && ar_addr[13:12] == 2'b00 && ar_addr[11:2] <= INDEX_LAST;

  // WRITE CHANNEL
  channel_state_t write_state;
  channel_state_t write_state_next;
  logic           aw_held;
  logic           aw_held_next;
  logic           w_held;
  logic           w_held_next;
  logic           write_req_next;
  logic [1:0]     bresp_next;
  logic           write_perform;

  always_comb begin
    write_state_next = write_state;
    aw_held_next = aw_held || aw_take;
    w_held_next = w_held || w_take;
    write_req_next = ref_wr_req;
    bresp_next = s_axi_bresp;
    write_perform = 1'b0;

    case (write_state)
      CHANNEL_IDLE: begin
        if (aw_held && w_held) begin
          aw_held_next = 1'b0;
          w_held_next = 1'b0;
          if (aw_is_ref && !core_in_reset) begin
            write_state_next = CHANNEL_REF;
            write_req_next = !ref_wr_ack;
          end else begin
            write_state_next = CHANNEL_RESP;
            write_perform = aw_is_reg;
            bresp_next = aw_is_reg ? RESP_OKAY : RESP_SLVERR;
          end
        end
      end

      CHANNEL_REF: begin
        if (core_in_reset) begin
          write_state_next = CHANNEL_RESP;
          write_req_next = 1'b0;
          bresp_next = RESP_SLVERR;
        end else if (ref_wr_req && ref_wr_ack) begin
          write_state_next = CHANNEL_RESP;
          write_req_next = 1'b0;
          bresp_next = ref_wr_error ? RESP_SLVERR : RESP_OKAY;
        end else if (!ref_wr_ack) begin
          write_req_next = 1'b1;
        end
      end

      CHANNEL_RESP: begin
        if (s_axi_bvalid && s_axi_bready) begin
          write_state_next = CHANNEL_IDLE;
        end
      end

      default: begin
        write_state_next = CHANNEL_IDLE;
      end
    endcase

    // reset drops the access in progress without a response
    if (!rst_n) begin
      write_state_next = CHANNEL_IDLE;
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
      write_req_next = 1'b0;
      write_perform = 1'b0;
    end

    if (write_state_next != CHANNEL_RESP) begin
      bresp_next = RESP_OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    write_state <= write_state_next;
    aw_held <= aw_held_next;
    w_held <= w_held_next;
    ref_wr_req <= write_req_next;
  end

  // ready and valid outputs leave reset one edge ahead of the state, so that an access can be accepted at the first edge out of reset
  always_ff @(posedge axi_clk) begin
    if (!port_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      s_axi_awready <= write_state_next == CHANNEL_IDLE && !aw_held_next;
      s_axi_wready <= write_state_next == CHANNEL_IDLE && !w_held_next;
      s_axi_bvalid <= write_state_next == CHANNEL_RESP;
      s_axi_bresp <= bresp_next;
    end
  end

  // REGISTER FILE
  logic ctrl_write;
  logic nvar_init_write;
  logic inv_pow_write;
  logic status_write;
  logic ctrl_low_clk;
  logic ctrl_high_clk;
  logic nvar_init_low_clk;
  logic nvar_init_high_clk;
  logic inv_pow_low_clk;
  logic inv_pow_high_clk;

  assign ctrl_write = write_perform && aw_addr[11:2] == INDEX_CTRL;
  assign nvar_init_write = write_perform && aw_addr[11:2] == INDEX_NVAR_INIT;
  assign inv_pow_write = write_perform && aw_addr[11:2] == INDEX_INV_POW;
  assign status_write = write_perform && aw_addr[11:2] == INDEX_STATUS;

  fde_clock_gate u_gate_ctrl_low (
    .clk       (axi_clk),
    .enable    ((ctrl_write && w_strb[0]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ctrl_low_clk)
  );

  fde_clock_gate u_gate_ctrl_high (
    .clk       (axi_clk),
    .enable    ((ctrl_write && w_strb[1]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ctrl_high_clk)
  );

  fde_clock_gate u_gate_nvar_init_low (
    .clk       (axi_clk),
    .enable    ((nvar_init_write && w_strb[0]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (nvar_init_low_clk)
  );

  fde_clock_gate u_gate_nvar_init_high (
    .clk       (axi_clk),
    .enable    ((nvar_init_write && w_strb[1]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (nvar_init_high_clk)
  );

  fde_clock_gate u_gate_inv_pow_low (
    .clk       (axi_clk),
    .enable    ((inv_pow_write && w_strb[0]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (inv_pow_low_clk)
  );

  fde_clock_gate u_gate_inv_pow_high (
    .clk       (axi_clk),
    .enable    ((inv_pow_write && w_strb[1]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (inv_pow_high_clk)
  );

  // CTRL, reset 0x0000_0243
  always_ff @(posedge ctrl_low_clk) begin
    if (!rst_n) begin
      ctrl_update_en <= 1'b1;
      ctrl_eq_en <= 1'b1;
      ctrl_nv_track <= 1'b0;
      ctrl_step <= 4'd4;
    end else begin
      ctrl_update_en <= w_data[0];
      ctrl_eq_en <= w_data[1];
      ctrl_nv_track <= w_data[2];
      ctrl_step <= w_data[7:4];
    end
  end

  always_ff @(posedge ctrl_high_clk) begin
    if (!rst_n) begin
      ctrl_smooth <= 3'd2;
    end else begin
      ctrl_smooth <= w_data[10:8];
    end
  end

  // NVAR_INIT, reset 0x0000_0040
  logic [7:0] nvar_init_low;
  logic [7:0] nvar_init_high;

  always_ff @(posedge nvar_init_low_clk) begin
    if (!rst_n) begin
      nvar_init_low <= 8'h40;
    end else begin
      nvar_init_low <= w_data[7:0];
    end
  end

  always_ff @(posedge nvar_init_high_clk) begin
    if (!rst_n) begin
      nvar_init_high <= 8'h00;
    end else begin
      nvar_init_high <= w_data[15:8];
    end
  end

  assign nvar_init = {nvar_init_high, nvar_init_low};

  // INV_POW, reset 0x0000_0800
  logic [7:0] inv_pow_low;
  logic [7:0] inv_pow_high;

  always_ff @(posedge inv_pow_low_clk) begin
    if (!rst_n) begin
      inv_pow_low <= 8'h00;
    end else begin
      inv_pow_low <= w_data[7:0];
    end
  end

  always_ff @(posedge inv_pow_high_clk) begin
    if (!rst_n) begin
      inv_pow_high <= 8'h08;
    end else begin
      inv_pow_high <= w_data[15:8];
    end
  end

  assign inv_pow = {inv_pow_high, inv_pow_low};

  // STATUS CLEAR
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      status_clear <= 5'b0;
    end else if (status_write && w_strb[0]) begin
      status_clear <= w_data[4:0];
    end else begin
      status_clear <= 5'b0;
    end
  end

  // READ MULTIPLEXER
  logic [31:0] register_value;

  always_comb begin
    case (ar_addr[5:2])
      4'd0: register_value = {21'b0, ctrl_smooth, ctrl_step, 1'b0, ctrl_nv_track, ctrl_eq_en, ctrl_update_en};
      4'd1: register_value = {16'b0, nvar_init};
      4'd2: register_value = {16'b0, inv_pow};
      4'd3: register_value = ID_VALUE;
      4'd4: register_value = {22'b0, core_in_reset, seeded, 3'b0, status_flags};
      4'd5: register_value = block_count;
      4'd6: register_value = {nvar_block, nvar_state};
      4'd7: register_value = {21'b0, err_count};
      4'd8: register_value = {6'b0, err_sum};
      default: register_value = 32'b0;
    endcase
  end

  // READ CHANNEL
  channel_state_t read_state;
  channel_state_t read_state_next;
  logic           ar_held;
  logic           ar_held_next;
  logic           read_req_next;
  logic [31:0]    rdata_next;
  logic [1:0]     rresp_next;

  always_comb begin
    read_state_next = read_state;
    ar_held_next = ar_held || ar_take;
    read_req_next = ref_rd_req;
    rdata_next = s_axi_rdata;
    rresp_next = s_axi_rresp;

    case (read_state)
      CHANNEL_IDLE: begin
        if (ar_held) begin
          ar_held_next = 1'b0;
          if (ar_is_ref && !core_in_reset) begin
            read_state_next = CHANNEL_REF;
            read_req_next = !ref_rd_ack;
          end else begin
            read_state_next = CHANNEL_RESP;
            rdata_next = ar_is_reg ? register_value : 32'b0;
            rresp_next = ar_is_reg ? RESP_OKAY : RESP_SLVERR;
          end
        end
      end

      CHANNEL_REF: begin
        if (core_in_reset) begin
          read_state_next = CHANNEL_RESP;
          read_req_next = 1'b0;
          rdata_next = 32'b0;
          rresp_next = RESP_SLVERR;
        end else if (ref_rd_req && ref_rd_ack) begin
          read_state_next = CHANNEL_RESP;
          read_req_next = 1'b0;
          rdata_next = ref_rd_error ? 32'b0 : ref_rd_data;
          rresp_next = ref_rd_error ? RESP_SLVERR : RESP_OKAY;
        end else if (!ref_rd_ack) begin
          read_req_next = 1'b1;
        end
      end

      CHANNEL_RESP: begin
        if (s_axi_rvalid && s_axi_rready) begin
          read_state_next = CHANNEL_IDLE;
        end
      end

      default: begin
        read_state_next = CHANNEL_IDLE;
      end
    endcase

    if (!rst_n) begin
      read_state_next = CHANNEL_IDLE;
      ar_held_next = 1'b0;
      read_req_next = 1'b0;
    end

    if (read_state_next != CHANNEL_RESP) begin
      rdata_next = 32'b0;
      rresp_next = RESP_OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    read_state <= read_state_next;
    ar_held <= ar_held_next;
    ref_rd_req <= read_req_next;
  end

  always_ff @(posedge axi_clk) begin
    if (!port_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_arready <= read_state_next == CHANNEL_IDLE && !ar_held_next;
      s_axi_rvalid <= read_state_next == CHANNEL_RESP;
      s_axi_rdata <= rdata_next;
      s_axi_rresp <= rresp_next;
    end
  end

endmodule
