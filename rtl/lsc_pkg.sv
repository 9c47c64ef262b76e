// Checker constants
package lsc_pkg;

  // Log size
  localparam int LOG_ENTRIES = 10;

  // Record layout
  localparam int RECORD_WIDTH = 112;
  localparam int PAIR_WIDTH = 2 * RECORD_WIDTH;
  localparam int PC_LSB = 0;
  localparam int DATA_LSB = 32;
  localparam int ADDR_LSB = 64;
  localparam int RD_LSB = 96;
  localparam int BE_LSB = 101;
  localparam int KIND_LSB = 105;
  localparam int RD_WIDTH = 5;
  localparam int BE_WIDTH = 4;
  localparam int KIND_WIDTH = 7;

  // Ring and window
  localparam int RING_BANKS = 7;
  localparam int SLOT_WIDTH = 8;
  localparam int UNCOMPARED_LIMIT = 184;
  localparam int WINDOW_HISTORY = 64;
  localparam int BEATS_PER_PAIR = 7;

  // Skew and idle flush
  localparam int SKEW_WIDTH = 11;
  localparam int SKEW_MAX = 1023;
  localparam int IDLE_FLUSH_CYCLES = 16;

  // CRC-32 messages
  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam int REG_RECORD_BITS = 76;
  localparam int STORE_RECORD_BITS = 68;
  localparam int REG_MESSAGE_BITS = 2 * REG_RECORD_BITS;
  localparam int STORE_MESSAGE_BITS = 2 * STORE_RECORD_BITS;

  // Shift one bit into a reflected CRC register
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic message_bit);
    logic feedback;
    feedback = state[0] ^ message_bit;
    crc_step = state >> 1;
    if (feedback) begin
      crc_step = crc_step ^ CRC_POLY;
    end
  endfunction

  // Row j, at bits REG_MESSAGE_BITS*j, lists the message bits that feed CRC bit j
  function automatic logic [32*REG_MESSAGE_BITS-1:0] crc_message_rows(input int length);
    logic [31:0] state;
    crc_message_rows = '0;
    for (int position = 0; position < length; position++) begin
      state = '0;
      for (int index = 0; index < length; index++) begin
        state = crc_step(state, index == position);
      end
      for (int row = 0; row < 32; row++) begin
        crc_message_rows[REG_MESSAGE_BITS*row+position] = state[row];
      end
    end
  endfunction

  // Row j, at bits 32*j, lists the state bits that feed bit j after length zero bits
  function automatic logic [32*32-1:0] crc_advance_rows(input int length);
    logic [31:0] state;
    crc_advance_rows = '0;
    for (int column = 0; column < 32; column++) begin
      state = '0;
      state[column] = 1'b1;
      for (int index = 0; index < length; index++) begin
        state = crc_step(state, 1'b0);
      end
      for (int row = 0; row < 32; row++) begin
        crc_advance_rows[32*row+column] = state[row];
      end
    end
  endfunction

  // Constant term of the fold when the register holds the inverted value
  function automatic logic [31:0] crc_display_constant(input int length);
    logic [31:0] state;
    state = '1;
    for (int index = 0; index < length; index++) begin
      state = crc_step(state, 1'b0);
    end
    crc_display_constant = ~state;
  endfunction

endpackage
