// Bank pointers, beat addresses and the seed and history state of a lane.
module fde_lane_bank_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rx_valid,           // beat in cycle 2
  input  logic            rx_first,
  input  logic            rx_cef,
  input  logic            eq_en,              // setting of the open block
  input  logic            write_valid,        // beat in cycle 10
  input  logic            write_first,
  input  logic            write_bank,
  output logic            beat_estimate_bank, // estimate read bank of the beat
  output logic            beat_cef,
  output logic [1:0]      beat_received_bank, // received read bank of the beat
  output logic            beat_use,           // history bit of block b-2
  output logic            beat_seeded,
  output logic [1:0]      estimate_ce,
  output logic [1:0]      estimate_we,
  output logic [1:0][7:0] estimate_address,
  output logic [2:0]      received_ce,
  output logic [2:0]      received_we,
  output logic [7:0]      received_address
);

  logic       estimate_bank; // read bank of the open block
  logic [1:0] received_bank; // read bank of the open block
  logic [1:0] received_next;
  logic [1:0] received_write;
  logic [7:0] read_count;
  logic [7:0] read_address;
  logic       block_full;    // open block has 256 beats
  logic       block_cef;
  logic       block_seeded;
  logic       block_use;
  logic       seeded;
  logic       history;       // bit of the block before the open one
  logic [7:0] write_count;
  logic [7:0] write_address;
  logic [1:0] estimate_read;
  logic [1:0] estimate_write;

  // BEAT SIDE, CYCLE 2
  assign received_next = (received_bank == 2'd2) ? 2'd0 : received_bank + 2'd1;
  assign beat_estimate_bank = rx_first ? !estimate_bank : estimate_bank;
  assign beat_received_bank = rx_first ? received_next : received_bank;
  assign beat_cef = rx_first ? rx_cef : block_cef;
  assign beat_use = rx_first ? (history & !rx_cef) : block_use;
  assign beat_seeded = rx_first ? (seeded | rx_cef) : block_seeded;
  assign read_address = rx_first ? 8'd0 : read_count;

  // write bank is (b+2) mod 3, the read bank of block b+1
  assign received_write = (beat_received_bank == 2'd0) ? 2'd2 : beat_received_bank - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_bank <= 1'b1;
      received_bank <= 2'd2;
      block_full <= 1'b0;
      block_cef <= 1'b0;
      block_seeded <= 1'b0;
      block_use <= 1'b0;
      seeded <= 1'b0;
      history <= 1'b0;
    end else if (rx_valid) begin
      if (rx_first) begin
        estimate_bank <= !estimate_bank;
        received_bank <= received_next;
        block_cef <= rx_cef;
        block_seeded <= seeded | rx_cef;
        block_use <= history & !rx_cef;
        seeded <= seeded | rx_cef;
        history <= block_full & !block_cef & block_seeded & eq_en & !rx_cef;
      end
      block_full <= (read_address == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      read_count <= read_address + 8'd1;
    end
  end

  // WRITE SIDE, CYCLE 10
  assign write_address = write_first ? 8'd0 : write_count;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_count <= write_address + 8'd1;
    end
  end

  // MEMORY PORTS
  // A write meets a read only below the 12-cycle gap, where the write is kept.
  for (genvar bank = 0; bank < 2; bank++) begin : g_estimate
    assign estimate_read[bank] = rx_valid & (beat_estimate_bank == 1'(bank));
    assign estimate_write[bank] = write_valid & (write_bank == 1'(bank));
    assign estimate_ce[bank] = estimate_read[bank] | estimate_write[bank];
    assign estimate_we[bank] = estimate_write[bank];
    assign estimate_address[bank] = estimate_write[bank] ? write_address : read_address;
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_received
    assign received_ce[bank] = rx_valid & ((beat_received_bank == 2'(bank)) | (received_write == 2'(bank)));
    assign received_we[bank] = rx_valid & (received_write == 2'(bank));
  end

  assign received_address = read_address;

endmodule
