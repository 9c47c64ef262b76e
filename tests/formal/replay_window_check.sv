// Replay window proof harness

module replay_window_check
  import lsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  window_ready,
  input  logic                  window_short,
  input  logic [SLOT_WIDTH-1:0] fault_slot,
  input  logic                  trc_ready
);

  // Pairs before the fault pair
  // Written out rather than taken from the package, so that a wrong package
  // constant fails the proof.
  localparam int HISTORY = 64;

  logic                  rst_n;
  logic                  started;
  logic                  window_short_q;
  logic [SLOT_WIDTH-1:0] fault_slot_q;
  logic [SLOT_WIDTH-1:0] start_slot;
  logic [SLOT_WIDTH:0]   reads;
  logic [SLOT_WIDTH:0]   window_pairs;
  logic [SLOT_WIDTH-1:0] last_slot;
  logic                  last_read;
  logic [2:0]            phases;
  logic                  active;
  logic                  read_enable;
  logic [SLOT_WIDTH-1:0] read_address;
  logic                  trc_valid;
  logic [63:0]           trc_data;
  logic                  busy;
  logic                  done;

  lsc_replay u_replay (
    .clk          (clk),
    .rst_n        (rst_n),
    .window_ready (window_ready),
    .window_short (window_short),
    .fault_slot   (fault_slot),
    .core0_pair   ('0),
    .core1_pair   ('0),
    .active       (active),
    .read_enable  (read_enable),
    .read_address (read_address),
    .trc_ready    (trc_ready),
    .trc_valid    (trc_valid),
    .trc_data     (trc_data),
    .busy         (busy),
    .done         (done)
  );

  // The pair data plays no part in the walk, so it is held at zero to keep
  // the proof small.

  // Reset in the first cycle only
  initial rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // Hold the fault pair once the window is ready
  // The compare control fixes the fault pair and the short flag before it
  // raises window_ready, and holds all three until rst_core_n.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (window_ready) begin
      started <= 1'b1;
      window_short_q <= window_short;
      fault_slot_q <= fault_slot;
    end
  end

  always_comb begin
    if (rst_n && started) begin
      assume (window_ready);
      assume (window_short == window_short_q);
      assume (fault_slot == fault_slot_q);
    end
    if (!rst_n) begin
      assume (!window_ready);
    end
  end

  // Expected window
  // A short window runs from pair 0, so its fault pair number equals its slot.
  assign start_slot = window_short ? '0 : fault_slot - SLOT_WIDTH'(HISTORY);
  assign window_pairs = window_short ? {1'b0, fault_slot} + 1'b1 : (SLOT_WIDTH+1)'(HISTORY + 1);

  // Count reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads <= '0;
    end else if (read_enable) begin
      reads <= reads + 1'b1;
    end
  end

  // Check the walk
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (read_enable) begin
        assert (window_ready);
        assert (read_address == start_slot + SLOT_WIDTH'(reads));
        assert (reads < window_pairs);
      end
      if (done) begin
        assert (reads == window_pairs);
      end
      assert (reads <= window_pairs || !window_ready);
    end
  end

  // Slot of the last read issued
  // Once a read has been issued, address_q keeps its slot until the next
  // read, so the walk position follows from the read count alone.
  assign last_slot = start_slot + SLOT_WIDTH'(reads) - 1'b1;
  assign last_read = reads == window_pairs;

  // Count walk phases
  // A walk is in exactly one phase: read, fetch, beats or finished.
  assign phases = 3'(u_replay.read_q) + 3'(u_replay.fetch_q) + 3'(u_replay.have_pair_q) + 3'(u_replay.all_loaded_q);

  // Tie the walk to the read count
  // These invariants make the proof close by induction. Without them a stall
  // of any length in the middle of a pair hides the start of the walk.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (u_replay.active_q == started);
      assert (u_replay.busy_q == (u_replay.active_q && !u_replay.done_q));
      assert (u_replay.beat_index_q < 3'(BEATS_PER_PAIR));
      assert (u_replay.have_pair_q || u_replay.beat_index_q == '0);
      assert (!u_replay.spare_valid_q || u_replay.out_valid_q);

      if (!u_replay.active_q) begin
        assert (reads == '0);
        assert (!u_replay.read_q);
        assert (!u_replay.fetch_q);
        assert (!u_replay.have_pair_q);
        assert (!u_replay.all_loaded_q);
        assert (!u_replay.done_q);
        assert (!u_replay.beat_valid_q);
        assert (!u_replay.out_valid_q);
      end else begin
        assert (phases == 3'd1);
        if (u_replay.read_q) begin
          assert (u_replay.address_q == start_slot + SLOT_WIDTH'(reads));
          assert (reads < window_pairs);
        end else begin
          assert (u_replay.address_q == last_slot);
          assert (reads != '0);
          assert (reads <= window_pairs);
        end
        if (u_replay.fetch_q) begin
          assert (u_replay.fetch_final_q == last_read);
        end
        if (u_replay.have_pair_q) begin
          assert (u_replay.final_pair_q == last_read);
        end
        if (u_replay.all_loaded_q) begin
          assert (last_read);
        end
      end

      if (u_replay.done_q) begin
        assert (u_replay.all_loaded_q);
        assert (!u_replay.beat_valid_q);
        assert (!u_replay.spare_valid_q);
        assert (!u_replay.out_valid_q);
      end
    end
  end

  // Reach the end of a window
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cover (done && window_short && fault_slot == SLOT_WIDTH'(1));
      cover (read_enable && !window_short && fault_slot < SLOT_WIDTH'(HISTORY) && reads == '0);
      cover (trc_valid && !trc_ready && reads == 2);
    end
  end

endmodule
