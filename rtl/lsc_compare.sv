// Compare control
module lsc_compare
  import lsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Configuration
  input  logic                  cfg_fault_en,
  input  logic                  cfg_log_en,
  input  logic [7:0]            cfg_skew_limit,
  input  logic [2:0]            cfg_mask,

  // Packers
  input  logic [1:0]            port_valid0,
  input  logic [1:0]            port_valid1,
  input  logic                  holding0,
  input  logic                  holding1,
  output logic                  flush,

  // Rings
  input  logic [SLOT_WIDTH-1:0] write_count0,
  input  logic [SLOT_WIDTH-1:0] write_count1,
  input  logic                  overrun0,
  input  logic                  overrun1,
  output logic [SLOT_WIDTH-1:0] compare_pointer,
  output logic                  read_enable,
  output logic [SLOT_WIDTH-1:0] read_address,
  output logic                  fault,

  // Signature units
  input  logic [31:0]           reg_crc0,
  input  logic [31:0]           store_crc0,
  input  logic [31:0]           reg_crc1,
  input  logic [31:0]           store_crc1,
  output logic                  fold,

  // Log
  output logic                  log_write,
  output logic [3:0]            log_flags,
  output logic [31:0]           pair_number,
  output logic [31:0]           cycle,

  // Replay
  input  logic                  replay_active,
  input  logic                  replay_read,
  input  logic [SLOT_WIDTH-1:0] replay_address,
  output logic                  window_ready,
  output logic                  window_short,

  // Status
  output logic [3:0]            cause,
  output logic                  fault_pair_valid,
  output logic                  no_window,
  output logic [31:0]           fault_pair,
  output logic [SKEW_WIDTH-1:0] skew
);

  // Compare pointer and read pipeline
  logic [SLOT_WIDTH-1:0] pointer_q;
  logic                  issue;
  logic                  issued_q;
  logic                  issued_late_q;
  logic                  captured_q;
  logic                  captured_late_q;
  logic                  compare_q;
  logic                  any_issued_q;

  // Skew
  logic signed [SKEW_WIDTH-1:0] skew_q;
  logic signed [SKEW_WIDTH:0]   skew_sum;
  logic [SKEW_WIDTH-2:0]        skew_magnitude;
  logic                         skew_raise_q;

  // Idle flush
  logic [3:0] idle_count_q;
  logic       flush_armed_q;
  logic       ports_busy;

  // Comparison
  logic        reg_differ;
  logic        store_differ;
  logic        reg_raise;
  logic        store_raise;
  logic        reg_raise_q;
  logic        store_raise_q;
  logic [31:0] folded_q;
  logic [31:0] last_compared_q;
  logic [31:0] cycle_q;
  logic        long_window_q;

  // Fault and fault pair
  logic        fault_q;
  logic        fault_rise;
  logic        mismatch_rise;
  logic [3:0]  cause_q;
  logic        searching_q;
  logic        earlier_in_flight;
  logic        fault_pair_valid_q;
  logic [31:0] fault_pair_q;
  logic        short_q;
  logic        no_window_q;
  logic        set_from_compare;
  logic        set_from_last;
  logic        start_search;

  // Issue a read while both rings hold unread pairs
  assign issue = write_count0 != pointer_q && write_count1 != pointer_q;

  // Share port B with replay
  always_comb begin
    read_enable = issue || replay_read;
    if (replay_active) begin
      read_address = replay_address;
    end else begin
      read_address = pointer_q;
    end
  end

  // Advance pointer and read pipeline
  // A read issued after the fault is marked late, so it cannot become the fault pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= '0;
      issued_q <= 1'b0;
      issued_late_q <= 1'b0;
      captured_q <= 1'b0;
      captured_late_q <= 1'b0;
      compare_q <= 1'b0;
      any_issued_q <= 1'b0;
    end else begin
      if (issue) begin
        pointer_q <= pointer_q + 1'b1;
      end
      issued_q <= issue;
      issued_late_q <= fault_q;
      captured_q <= issued_q;
      captured_late_q <= issued_late_q;
      compare_q <= captured_q;
      any_issued_q <= any_issued_q || issue;
    end
  end

  // Sum record counts with saturation
  always_comb begin
    skew_sum = {skew_q[SKEW_WIDTH-1], skew_q};
    skew_sum = skew_sum + (SKEW_WIDTH+1)'(port_valid0[0]) + (SKEW_WIDTH+1)'(port_valid0[1]);
    skew_sum = skew_sum - (SKEW_WIDTH+1)'(port_valid1[0]) - (SKEW_WIDTH+1)'(port_valid1[1]);
    if (skew_q[SKEW_WIDTH-1]) begin
      skew_magnitude = (SKEW_WIDTH-1)'(-skew_q);
    end else begin
      skew_magnitude = skew_q[SKEW_WIDTH-2:0];
    end
  end

  // Update skew and its limit check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_q <= '0;
      skew_raise_q <= 1'b0;
    end else begin
      if (skew_sum > (SKEW_WIDTH+1)'(SKEW_MAX)) begin
        skew_q <= SKEW_WIDTH'(SKEW_MAX);
      end else if (skew_sum < -(SKEW_WIDTH+1)'(SKEW_MAX)) begin
        skew_q <= -SKEW_WIDTH'(SKEW_MAX);
      end else begin
        skew_q <= skew_sum[SKEW_WIDTH-1:0];
      end
      skew_raise_q <= skew_magnitude > (SKEW_WIDTH-1)'(cfg_skew_limit) && cfg_fault_en && !cfg_mask[2];
    end
  end

  // Close half pairs after 16 idle cycles
  // Held records and skew cannot change after an idle cycle, so their check is
  // registered one cycle ahead and only the port valids arrive late. For the
  // same reason the idle count may wrap without a second flush.
  assign ports_busy = port_valid0 != 2'b00 || port_valid1 != 2'b00;
  assign flush = flush_armed_q && !ports_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_q <= '0;
      flush_armed_q <= 1'b0;
    end else begin
      flush_armed_q <= !ports_busy && idle_count_q == 4'(IDLE_FLUSH_CYCLES - 2) && holding0 && holding1 && skew_q == '0;
      if (ports_busy) begin
        idle_count_q <= '0;
      end else begin
        idle_count_q <= idle_count_q + 1'b1;
      end
    end
  end

  // Compare pair CRCs
  always_comb begin
    reg_differ = compare_q && reg_crc0 != reg_crc1;
    store_differ = compare_q && store_crc0 != store_crc1;
    reg_raise = reg_differ && cfg_fault_en && !cfg_mask[0];
    store_raise = store_differ && cfg_fault_en && !cfg_mask[1];
  end

  // Register mismatch and count folded pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_raise_q <= 1'b0;
      store_raise_q <= 1'b0;
      folded_q <= '0;
      last_compared_q <= '0;
      long_window_q <= 1'b0;
    end else begin
      reg_raise_q <= reg_raise;
      store_raise_q <= store_raise;
      if (compare_q) begin
        folded_q <= folded_q + 1'b1;
        last_compared_q <= folded_q;
        long_window_q <= long_window_q || folded_q[6];
      end
    end
  end

  // Count cycles from the first edge that takes records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 1'b1;
    end
  end

  // Raise fault
  assign mismatch_rise = reg_raise_q || store_raise_q;
  assign fault_rise = !fault_q && (mismatch_rise || skew_raise_q || overrun0 || overrun1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_q <= 1'b0;
      cause_q <= '0;
    end else if (fault_rise) begin
      fault_q <= 1'b1;
      cause_q <= {overrun0 || overrun1, skew_raise_q, store_raise_q, reg_raise_q};
    end
  end

  // Choose the fault pair
  // On a skew or overrun fault the reads issued up to the fault edge finish first:
  // the first of them that differs is the fault pair, else the last one.
  always_comb begin
    earlier_in_flight = (issued_q && !issued_late_q) || (captured_q && !captured_late_q);
    set_from_compare = 1'b0;
    set_from_last = 1'b0;
    start_search = 1'b0;
    if (fault_rise && mismatch_rise) begin
      set_from_last = 1'b1;
    end else if (fault_rise) begin
      if (compare_q && (reg_differ || store_differ || !(earlier_in_flight || issue))) begin
        set_from_compare = 1'b1;
      end else if (earlier_in_flight || issue) begin
        start_search = 1'b1;
      end else if (any_issued_q) begin
        set_from_last = 1'b1;
      end
    end else if (searching_q && compare_q) begin
      set_from_compare = reg_differ || store_differ || !earlier_in_flight;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching_q <= 1'b0;
      fault_pair_valid_q <= 1'b0;
      fault_pair_q <= '0;
      short_q <= 1'b0;
      no_window_q <= 1'b0;
    end else begin
      if (start_search) begin
        searching_q <= 1'b1;
      end else if (set_from_compare) begin
        searching_q <= 1'b0;
      end
      if (set_from_compare) begin
        fault_pair_valid_q <= 1'b1;
        fault_pair_q <= folded_q;
        short_q <= !(long_window_q || folded_q[6]);
      end else if (set_from_last) begin
        fault_pair_valid_q <= 1'b1;
        fault_pair_q <= last_compared_q;
        short_q <= !long_window_q;
      end
      if (fault_rise && !mismatch_rise && !issue && !any_issued_q) begin
        no_window_q <= 1'b1;
      end
    end
  end

  // Start replay once comparison has drained
  assign window_ready = fault_q && fault_pair_valid_q && !issue && !issued_q && !captured_q && !compare_q;

  // Drive outputs
  assign compare_pointer = pointer_q;
  assign fault = fault_q;
  assign fold = compare_q;
  assign log_write = (reg_differ || store_differ) && cfg_log_en;
  assign log_flags = {fault_q, !(reg_raise || store_raise), store_differ, reg_differ};
  assign pair_number = folded_q;
  assign cycle = cycle_q;
  assign window_short = short_q;
  assign cause = cause_q;
  assign fault_pair_valid = fault_pair_valid_q;
  assign no_window = no_window_q;
  assign fault_pair = fault_pair_q;
  assign skew = skew_q;

endmodule
