// Logic that release 1.4 adds to release 1.3's top, between nets that the top already has.
module metal_delta #(
  parameter logic [13:0] AR_PART = '0,   // address bits that the zero parts test
  parameter logic [13:0] AW_PART = '0
) (
  // READ ADDRESS
  input  logic [13:0] ar_addr_n,
  input  logic [1:0]  ar_zero_part,      // each is 1 when its bits of AR_PART are zero

  // WRITE ADDRESS
  input  logic [13:0] aw_addr_n,
  input  logic [1:0]  aw_zero_part,

  // READ RESPONSE
  input  logic [1:0]  read_state_n,
  input  logic        ar_held_n,
  input  logic        regs_reset,        // the register file's AXI reset leaf, asserted
  input  logic        port_reset,
  input  logic        rdata_2_old,       // next states of the read data and response
  input  logic        rdata_5_old,
  input  logic        rdata_8_old,
  input  logic        rresp_error_old,
  output logic        rdata_2,
  output logic        rdata_5,
  output logic        rdata_8,
  output logic        rresp_error,

  // WRITE RESPONSE
  input  logic        bresp_listed_old,  // OKAY term of a listed register address
  input  logic        bresp_accepted,    // the rest of that term
  output logic        bresp_listed,

  // CLEAR BIT
  input  logic        status_write,      // STATUS written with its low byte
  input  logic        wdata_5_n,
  output logic        clear_next,

  // FLAG
  input  logic        clear_n,
  input  logic        flag_n,
  input  logic        phase_n,
  input  logic        phase_seen_n,
  input  logic        in_reset,
  input  logic        partial_end_far,
  output logic        flag_next,

  // SET TERM, AT THE ESTIMATOR
  input  logic        end_open,          // no complete block ends at this edge
  input  logic        count_zero_low,    // the block's count is zero in its low bits
  input  logic        count_zero_high,   // and in the rest of [9:0]
  output logic        partial_end
);

  localparam logic [13:0] ZERO = 14'h3FC3;  // [13:6] and [1:0]

  logic read_taken;
  logic ar_near;
  logic aw_near;
  logic revision_read;
  logic status_read;
  logic revision_write;
  logic axi_fresh;

  assign ar_near = &ar_zero_part && &(ar_addr_n | ~(ZERO & ~AR_PART));
  assign aw_near = &aw_zero_part && &(aw_addr_n | ~(ZERO & ~AW_PART));

  // REVISION and STATUS bit 5
  // A register read is answered from the idle state with an address held, out of reset.
  assign read_taken = read_state_n == 2'b11 && !ar_held_n && !regs_reset && !port_reset;
  assign revision_read = read_taken && ar_near && ar_addr_n[5:2] == 4'b0110;
  assign status_read = read_taken && ar_near && ar_addr_n[5:2] == 4'b1011;
  assign rdata_2 = rdata_2_old || revision_read;
  assign rdata_8 = rdata_8_old || revision_read;
  assign rdata_5 = rdata_5_old || (status_read && !flag_n);
  assign rresp_error = rresp_error_old && !revision_read;

  assign revision_write = aw_near && aw_addr_n[5:2] == 4'b0110;
  assign bresp_listed = bresp_listed_old || (bresp_accepted && revision_write);

  // DEC_PARTIAL
  assign clear_next = status_write && !wdata_5_n;
  assign axi_fresh = phase_n ^ phase_seen_n;
  assign flag_next = !in_reset && (partial_end_far || (!flag_n && !(!clear_n && axi_fresh)));

  // A count with [9:0] zero is 0 or 1024.
  assign partial_end = !end_open && !(count_zero_low && count_zero_high);

endmodule
