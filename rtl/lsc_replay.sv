// Replay engine
module lsc_replay
  import lsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  window_ready,
  input  logic                  window_short,
  input  logic [SLOT_WIDTH-1:0] fault_slot,
  input  logic [PAIR_WIDTH-1:0] core0_pair,
  input  logic [PAIR_WIDTH-1:0] core1_pair,
  output logic                  active,
  output logic                  read_enable,
  output logic [SLOT_WIDTH-1:0] read_address,
  input  logic                  trc_ready,
  output logic                  trc_valid,
  output logic [63:0]           trc_data,
  output logic                  busy,
  output logic                  done
);

  // Window walk
  logic                  active_q;
  logic [SLOT_WIDTH-1:0] address_q;
  logic                  read_q;
  logic                  fetch_q;
  logic                  fetch_final_q;
  logic                  have_pair_q;
  logic                  final_pair_q;
  logic [2:0]            beat_index_q;
  logic                  all_loaded_q;
  logic                  busy_q;
  logic                  done_q;

  // Beat register and skid buffer
  logic [63:0]                      beat_q;
  logic                             beat_valid_q;
  logic [63:0]                      out_q;
  logic                             out_valid_q;
  logic [63:0]                      spare_q;
  logic                             spare_valid_q;
  logic [2*PAIR_WIDTH-1:0]          window_word;
  logic [BEATS_PER_PAIR-1:0][63:0]  beats;
  logic                             beat_free;
  logic                             advance;
  logic                             push;
  logic                             take;
  logic                             last_taken;

  // Split the pair word into beats
  assign window_word = {core1_pair, core0_pair};
  assign beats = window_word;

  // Hand beats on with registered ready
  assign beat_free = !beat_valid_q || !spare_valid_q;
  assign advance = beat_free && have_pair_q;
  assign push = beat_valid_q && !spare_valid_q;
  assign take = out_valid_q && trc_ready;
  assign last_taken = all_loaded_q && !beat_valid_q && !spare_valid_q && take;

  // Walk the window from its oldest pair to the fault pair
  // Slot arithmetic is enough because the window never spans more than 65 of 256 slots.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      address_q <= '0;
      read_q <= 1'b0;
      fetch_q <= 1'b0;
      fetch_final_q <= 1'b0;
      have_pair_q <= 1'b0;
      final_pair_q <= 1'b0;
      beat_index_q <= '0;
      all_loaded_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (window_ready && !active_q) begin
        active_q <= 1'b1;
        busy_q <= 1'b1;
        read_q <= 1'b1;
        if (window_short) begin
          address_q <= '0;
        end else begin
          address_q <= fault_slot - SLOT_WIDTH'(WINDOW_HISTORY);
        end
      end

      fetch_q <= read_q;
      if (read_q) begin
        read_q <= 1'b0;
        fetch_final_q <= address_q == fault_slot;
      end

      if (fetch_q) begin
        have_pair_q <= 1'b1;
        final_pair_q <= fetch_final_q;
      end

      if (advance) begin
        if (beat_index_q == 3'(BEATS_PER_PAIR - 1)) begin
          beat_index_q <= '0;
          have_pair_q <= 1'b0;
          if (final_pair_q) begin
            all_loaded_q <= 1'b1;
          end else begin
            address_q <= address_q + 1'b1;
            read_q <= 1'b1;
          end
        end else begin
          beat_index_q <= beat_index_q + 1'b1;
        end
      end

      if (last_taken) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // Select and register each beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
      beat_valid_q <= 1'b0;
    end else if (beat_free) begin
      beat_valid_q <= have_pair_q;
      if (have_pair_q) begin
        beat_q <= beats[beat_index_q];
      end
    end
  end

  // Hold two beats at the trace pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q <= '0;
      out_valid_q <= 1'b0;
      spare_q <= '0;
      spare_valid_q <= 1'b0;
    end else if (!out_valid_q || take) begin
      if (spare_valid_q) begin
        out_q <= spare_q;
        out_valid_q <= 1'b1;
        spare_valid_q <= 1'b0;
      end else begin
        out_valid_q <= push;
        if (push) begin
          out_q <= beat_q;
        end
      end
    end else if (push) begin
      spare_q <= beat_q;
      spare_valid_q <= 1'b1;
    end
  end

  assign active = active_q;
  assign read_enable = read_q;
  assign read_address = address_q;
  assign trc_valid = out_valid_q;
  assign trc_data = out_q;
  assign busy = busy_q;
  assign done = done_q;

endmodule
