// Retirement packer
module lsc_packer
  import lsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              ret_valid,
  input  logic [RECORD_WIDTH-1:0] ret_rec0,
  input  logic [RECORD_WIDTH-1:0] ret_rec1,
  input  logic                    flush,
  output logic [1:0]              port_valid,
  output logic                    holding,
  output logic                    pair_valid,
  output logic [PAIR_WIDTH-1:0]   pair,
  output logic [SLOT_WIDTH-1:0]   pair_slot
);

  logic [1:0]              ret_valid_q;
  logic [RECORD_WIDTH-1:0] ret_rec0_q;
  logic [RECORD_WIDTH-1:0] ret_rec1_q;
  logic                    held_valid_q;
  logic [RECORD_WIDTH-1:0] held_q;
  logic                    pair_valid_q;
  logic [PAIR_WIDTH-1:0]   pair_q;
  logic [SLOT_WIDTH-1:0]   pair_slot_q;
  logic                    form;
  logic                    keep_rec1;
  logic                    hold_next;
  logic [RECORD_WIDTH-1:0] slot0;
  logic [RECORD_WIDTH-1:0] slot1;

  // Capture port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid_q <= '0;
      ret_rec0_q <= '0;
      ret_rec1_q <= '0;
    end else begin
      ret_valid_q <= ret_valid;
      ret_rec0_q <= ret_rec0;
      ret_rec1_q <= ret_rec1;
    end
  end

  // Count records held and taken
  always_comb begin
    form = (held_valid_q && ret_valid_q != 2'b00) || ret_valid_q == 2'b11 || flush;
    hold_next = (held_valid_q ^ ret_valid_q[0] ^ ret_valid_q[1]) && !flush;
    keep_rec1 = ret_valid_q[1] && (held_valid_q || !ret_valid_q[0]);
  end

  // Order records into the pair slots
  always_comb begin
    if (held_valid_q) begin
      slot0 = held_q;
    end else begin
      slot0 = ret_rec0_q;
    end
    if (!held_valid_q) begin
      slot1 = ret_rec1_q;
    end else if (ret_valid_q[0]) begin
      slot1 = ret_rec0_q;
    end else if (ret_valid_q[1]) begin
      slot1 = ret_rec1_q;
    end else begin
      slot1 = '0;
    end
  end

  // Update held record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      held_q <= '0;
    end else begin
      held_valid_q <= hold_next;
      if (hold_next && ret_valid_q != 2'b00) begin
        if (keep_rec1) begin
          held_q <= ret_rec1_q;
        end else begin
          held_q <= ret_rec0_q;
        end
      end
    end
  end

  // Register pair and advance pair counter
  // The counter resets to 255 so that it holds the slot of pair_q once advanced.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      pair_q <= '0;
      pair_slot_q <= '1;
    end else begin
      pair_valid_q <= form;
      if (form) begin
        pair_q <= {slot1, slot0};
        pair_slot_q <= pair_slot_q + 1'b1;
      end
    end
  end

  assign port_valid = ret_valid_q;
  assign holding = held_valid_q;
  assign pair_valid = pair_valid_q;
  assign pair = pair_q;
  assign pair_slot = pair_slot_q;

endmodule
