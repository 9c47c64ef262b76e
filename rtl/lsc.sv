// Lockstep divergence checker
module lsc
  import lsc_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [1:0]   c0_ret_valid,
  input  logic [111:0] c0_ret_rec0,
  input  logic [111:0] c0_ret_rec1,
  input  logic [1:0]   c1_ret_valid,
  input  logic [111:0] c1_ret_rec0,
  input  logic [111:0] c1_ret_rec1,

  input  logic [143:0] ft_in,
  output logic [143:0] ft_out,

  output logic [63:0]  trc_data,
  output logic         trc_valid,
  input  logic         trc_ready,
  output logic         fault,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched in the flow, so the inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets and configuration
  logic                 rst_core_sync_n;
  logic                 cfg_fault_en;
  logic                 cfg_log_en;
  logic [7:0]           cfg_skew_limit;
  logic [2:0]           cfg_mask;

  // Packers
  logic [1:0]           port_valid0;
  logic [1:0]           port_valid1;
  logic                 holding0;
  logic                 holding1;
  logic                 flush;
  logic                 pair_valid0;
  logic                 pair_valid1;
  logic [PAIR_WIDTH-1:0] pair0;
  logic [PAIR_WIDTH-1:0] pair1;
  logic [SLOT_WIDTH-1:0] pair_slot0;
  logic [SLOT_WIDTH-1:0] pair_slot1;

  // Rings
  logic [SLOT_WIDTH-1:0] write_count0;
  logic [SLOT_WIDTH-1:0] write_count1;
  logic                  overrun0;
  logic                  overrun1;
  logic [SLOT_WIDTH-1:0] compare_pointer;
  logic                  read_enable;
  logic [SLOT_WIDTH-1:0] read_address;
  logic [PAIR_WIDTH-1:0] read_data0;
  logic [PAIR_WIDTH-1:0] read_data1;

  // Signatures
  logic                  fold;
  logic [31:0]           reg_crc0;
  logic [31:0]           store_crc0;
  logic [31:0]           reg_crc1;
  logic [31:0]           store_crc1;
  logic [127:0]          signatures;
  logic [127:0]          signatures_next;

  // Log
  logic                  log_write;
  logic [3:0]            log_flags;
  logic [31:0]           pair_number;
  logic [31:0]           cycle;
  logic [3:0]            log_count;
  logic                  log_lost;
  logic [LOG_ENTRIES*224-1:0] log_words;

  // Fault and replay
  logic                  replay_active;
  logic                  replay_read;
  logic [SLOT_WIDTH-1:0] replay_address;
  logic                  window_ready;
  logic                  window_short;
  logic [3:0]            cause;
  logic                  fault_pair_valid;
  logic                  no_window;
  logic [31:0]           fault_pair;
  logic [SKEW_WIDTH-1:0] skew;
  logic                  replay_busy;
  logic                  replay_done;
  logic [9:0]            status;

  // Release the core reset
  lsc_reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // Pack both cores
  lsc_packer u_packer0 (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .ret_valid  (c0_ret_valid),
    .ret_rec0   (c0_ret_rec0),
    .ret_rec1   (c0_ret_rec1),
    .flush      (flush),
    .port_valid (port_valid0),
    .holding    (holding0),
    .pair_valid (pair_valid0),
    .pair       (pair0),
    .pair_slot  (pair_slot0)
  );

  lsc_packer u_packer1 (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .ret_valid  (c1_ret_valid),
    .ret_rec0   (c1_ret_rec0),
    .ret_rec1   (c1_ret_rec1),
    .flush      (flush),
    .port_valid (port_valid1),
    .holding    (holding1),
    .pair_valid (pair_valid1),
    .pair       (pair1),
    .pair_slot  (pair_slot1)
  );

  // Store pairs in both rings
  lsc_ring u_ring0 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .pair_valid      (pair_valid0),
    .pair            (pair0),
    .pair_slot       (pair_slot0),
    .freeze          (fault),
    .compare_pointer (compare_pointer),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_count     (write_count0),
    .overrun         (overrun0),
    .read_data       (read_data0)
  );

  lsc_ring u_ring1 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .pair_valid      (pair_valid1),
    .pair            (pair1),
    .pair_slot       (pair_slot1),
    .freeze          (fault),
    .compare_pointer (compare_pointer),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_count     (write_count1),
    .overrun         (overrun1),
    .read_data       (read_data1)
  );

  // Fold signatures of both cores
  lsc_sig u_sig0 (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .pair                 (read_data0),
    .fold                 (fold),
    .reg_crc              (reg_crc0),
    .store_crc            (store_crc0),
    .reg_signature        (signatures[31:0]),
    .store_signature      (signatures[63:32]),
    .reg_signature_next   (signatures_next[31:0]),
    .store_signature_next (signatures_next[63:32])
  );

  lsc_sig u_sig1 (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .pair                 (read_data1),
    .fold                 (fold),
    .reg_crc              (reg_crc1),
    .store_crc            (store_crc1),
    .reg_signature        (signatures[95:64]),
    .store_signature      (signatures[127:96]),
    .reg_signature_next   (signatures_next[95:64]),
    .store_signature_next (signatures_next[127:96])
  );

  // Compare and raise the fault
  lsc_compare u_compare (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .cfg_fault_en     (cfg_fault_en),
    .cfg_log_en       (cfg_log_en),
    .cfg_skew_limit   (cfg_skew_limit),
    .cfg_mask         (cfg_mask),
    .port_valid0      (port_valid0),
    .port_valid1      (port_valid1),
    .holding0         (holding0),
    .holding1         (holding1),
    .flush            (flush),
    .write_count0     (write_count0),
    .write_count1     (write_count1),
    .overrun0         (overrun0),
    .overrun1         (overrun1),
    .compare_pointer  (compare_pointer),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .fault            (fault),
    .reg_crc0         (reg_crc0),
    .store_crc0       (store_crc0),
    .reg_crc1         (reg_crc1),
    .store_crc1       (store_crc1),
    .fold             (fold),
    .log_write        (log_write),
    .log_flags        (log_flags),
    .pair_number      (pair_number),
    .cycle            (cycle),
    .replay_active    (replay_active),
    .replay_read      (replay_read),
    .replay_address   (replay_address),
    .window_ready     (window_ready),
    .window_short     (window_short),
    .cause            (cause),
    .fault_pair_valid (fault_pair_valid),
    .no_window        (no_window),
    .fault_pair       (fault_pair),
    .skew             (skew)
  );

  // Log mismatches
  lsc_log u_log (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .write       (log_write),
    .pair_number (pair_number),
    .signatures  (signatures_next),
    .cycle       (cycle),
    .flags       (log_flags),
    .count       (log_count),
    .lost        (log_lost),
    .words       (log_words)
  );

  // Replay the window
  lsc_replay u_replay (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .window_ready (window_ready),
    .window_short (window_short),
    .fault_slot   (fault_pair[SLOT_WIDTH-1:0]),
    .core0_pair   (read_data0),
    .core1_pair   (read_data1),
    .active       (replay_active),
    .read_enable  (replay_read),
    .read_address (replay_address),
    .trc_ready    (trc_ready),
    .trc_valid    (trc_valid),
    .trc_data     (trc_data),
    .busy         (replay_busy),
    .done         (replay_done)
  );

  // Collect status
  assign status = {window_short, no_window, replay_done, replay_busy, fault_pair_valid, cause, fault};

  // Serve registers
  lsc_apb #(
    .LOG_ENTRIES (LOG_ENTRIES)
  ) u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .test_mode      (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_fault_en   (cfg_fault_en),
    .cfg_log_en     (cfg_log_en),
    .cfg_skew_limit (cfg_skew_limit),
    .cfg_mask       (cfg_mask),
    .status         (status),
    .fault_pair     (fault_pair),
    .skew           (skew),
    .log_count      (log_count),
    .log_lost       (log_lost),
    .signatures     (signatures),
    .sig_pairs      (pair_number),
    .log_words      (log_words)
  );

  // Delay the flash bus
  lsc_ft u_ft (
    .clk    (clk_core),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // Tie scan outputs until stitching
  assign scan_out = '0;

endmodule
