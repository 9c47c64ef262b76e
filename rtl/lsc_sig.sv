// Signature unit
module lsc_sig
  import lsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PAIR_WIDTH-1:0] pair,
  input  logic                  fold,
  output logic [31:0]           reg_crc,
  output logic [31:0]           store_crc,
  output logic [31:0]           reg_signature,
  output logic [31:0]           store_signature,
  output logic [31:0]           reg_signature_next,
  output logic [31:0]           store_signature_next
);

  localparam logic [32*REG_MESSAGE_BITS-1:0] REG_ROWS = crc_message_rows(REG_MESSAGE_BITS);
  localparam logic [32*REG_MESSAGE_BITS-1:0] STORE_ROWS = crc_message_rows(STORE_MESSAGE_BITS);
  localparam logic [32*32-1:0] REG_ADVANCE = crc_advance_rows(REG_MESSAGE_BITS);
  localparam logic [32*32-1:0] STORE_ADVANCE = crc_advance_rows(STORE_MESSAGE_BITS);
  localparam logic [31:0] REG_CONSTANT = crc_display_constant(REG_MESSAGE_BITS);
  localparam logic [31:0] STORE_CONSTANT = crc_display_constant(STORE_MESSAGE_BITS);

  logic [REG_MESSAGE_BITS-1:0]   reg_message;
  logic [STORE_MESSAGE_BITS-1:0] store_message;
  logic [31:0]                   reg_crc_next;
  logic [31:0]                   store_crc_next;
  logic [31:0]                   reg_crc_q;
  logic [31:0]                   store_crc_q;
  logic [31:0]                   reg_signature_q;
  logic [31:0]                   store_signature_q;

  // Build both messages, slot 0 in the low bits
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic [RECORD_WIDTH-1:0] record;
    logic                    writes_register;
    logic                    stores;

    assign record = pair[RECORD_WIDTH*slot +: RECORD_WIDTH];
    assign writes_register = record[KIND_LSB];
    assign stores = record[KIND_LSB+1];

    assign reg_message[REG_RECORD_BITS*slot +: REG_RECORD_BITS] = {
      record[DATA_LSB +: 32] & {32{writes_register}},
      record[RD_LSB +: RD_WIDTH] & {RD_WIDTH{writes_register}},
      record[KIND_LSB +: KIND_WIDTH],
      record[PC_LSB +: 32]
    };

    assign store_message[STORE_RECORD_BITS*slot +: STORE_RECORD_BITS] = {
      record[BE_LSB +: BE_WIDTH] & {BE_WIDTH{stores}},
      record[DATA_LSB +: 32] & {32{stores}},
      record[ADDR_LSB +: 32] & {32{stores}}
    };
  end

  // Reduce each CRC bit over its message bits
  for (genvar row = 0; row < 32; row++) begin : gen_crc
    assign reg_crc_next[row] = ^(reg_message & REG_ROWS[REG_MESSAGE_BITS*row +: REG_MESSAGE_BITS]);
    assign store_crc_next[row] = ^(store_message & STORE_ROWS[REG_MESSAGE_BITS*row +: STORE_MESSAGE_BITS]);
  end

  // Register pair CRCs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_crc_q <= '0;
      store_crc_q <= '0;
    end else begin
      reg_crc_q <= reg_crc_next;
      store_crc_q <= store_crc_next;
    end
  end

  // Advance the displayed signatures past one message and add the pair CRC
  // The registers hold the running value inverted, so they reset to 0.
  for (genvar row = 0; row < 32; row++) begin : gen_fold
    assign reg_signature_next[row] = ^(reg_signature_q & REG_ADVANCE[32*row +: 32]) ^ reg_crc_q[row] ^ REG_CONSTANT[row];
    assign store_signature_next[row] = ^(store_signature_q & STORE_ADVANCE[32*row +: 32]) ^ store_crc_q[row] ^ STORE_CONSTANT[row];
  end

  // Fold running signatures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_signature_q <= '0;
      store_signature_q <= '0;
    end else if (fold) begin
      reg_signature_q <= reg_signature_next;
      store_signature_q <= store_signature_next;
    end
  end

  assign reg_crc = reg_crc_q;
  assign store_crc = store_crc_q;
  assign reg_signature = reg_signature_q;
  assign store_signature = store_signature_q;

endmodule
