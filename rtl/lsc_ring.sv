// History ring
module lsc_ring
  import lsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pair_valid,
  input  logic [PAIR_WIDTH-1:0] pair,
  input  logic [SLOT_WIDTH-1:0] pair_slot,
  input  logic                  freeze,
  input  logic [SLOT_WIDTH-1:0] compare_pointer,
  input  logic                  read_enable,
  input  logic [SLOT_WIDTH-1:0] read_address,
  output logic [SLOT_WIDTH-1:0] write_count,
  output logic                  overrun,
  output logic [PAIR_WIDTH-1:0] read_data
);

  logic [SLOT_WIDTH-1:0] write_count_q;
  logic                  overrun_q;
  logic [PAIR_WIDTH-1:0] read_data_q;
  logic [PAIR_WIDTH-1:0] bank_data;
  logic [SLOT_WIDTH-1:0] uncompared;
  logic                  full;
  logic                  write_enable;

  // Check the uncompared bound
  assign uncompared = write_count_q - compare_pointer;
  assign full = uncompared >= SLOT_WIDTH'(UNCOMPARED_LIMIT);
  assign write_enable = pair_valid && !freeze && !full;

  // Count writes and flag overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_q <= '0;
      overrun_q <= 1'b0;
    end else begin
      overrun_q <= pair_valid && full;
      if (write_enable) begin
        write_count_q <= write_count_q + 1'b1;
      end
    end
  end

  // Place one bank per 32-bit slice
  for (genvar bank = 0; bank < RING_BANKS; bank++) begin : gen_bank
    lsc_ram u_ram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (pair_slot),
      .write_data    (pair[32*bank +: 32]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (bank_data[32*bank +: 32])
    );
  end

  // Capture read data beside the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= bank_data;
    end
  end

  assign write_count = write_count_q;
  assign overrun = overrun_q;
  assign read_data = read_data_q;

endmodule
