// APB3 register slave

module lsc_apb #(
  parameter int LOG_ENTRIES = 8
) (
  input  logic pclk,
  input  logic presetn,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic cfg_fault_en,
  output logic cfg_log_en,
  output logic [7:0] cfg_skew_limit,
  output logic [2:0] cfg_mask,

  input  logic [9:0] status,
  input  logic [31:0] fault_pair,
  input  logic [10:0] skew,
  input  logic [3:0] log_count,
  input  logic log_lost,
  input  logic [127:0] signatures,
  input  logic [31:0] sig_pairs,
  input  logic [LOG_ENTRIES*224-1:0] log_words
);

  // Word addresses
  localparam logic [9:0] ADDRESS_CTRL = 10'd0;
  localparam logic [9:0] ADDRESS_SKEW_LIMIT = 10'd1;
  localparam logic [9:0] ADDRESS_FAULT_MASK = 10'd2;
  localparam logic [9:0] ADDRESS_CFG_STATUS = 10'd3;
  localparam logic [9:0] ADDRESS_CORE_FIRST = 10'd4;
  localparam logic [9:0] ADDRESS_CORE_LAST = 10'd13;
  localparam logic [9:0] ADDRESS_LOG_FIRST = 10'd64;
  localparam logic [9:0] ADDRESS_LOG_LAST = 10'(64 + 8 * LOG_ENTRIES - 1);

  logic reset_n;
  logic core_running;
  logic cfg_reset_n;
  logic core_ready;
  logic core_ready_previous;
  logic core_release;

  logic fault_en;
  logic log_en;
  logic [7:0] skew_limit;
  logic [2:0] mask;
  logic cfg_pending;
  logic cfg_req;
  logic cfg_ack;
  logic cfg_ack_core;
  logic cfg_start;
  logic cfg_busy;
  logic [12:0] cfg_hold;

  logic read_req;
  logic read_ack;
  logic read_ack_core;
  logic read_pending;
  logic read_idle;
  logic read_returning;
  logic core_refused;
  logic read_start;
  logic read_done;
  logic read_abort;
  logic [9:0] read_address;
  logic [31:0] read_data;
  logic read_valid;

  logic [9:0] word_address;
  logic access;
  logic select_ctrl;
  logic select_skew_limit;
  logic select_fault_mask;
  logic select_cfg_status;
  logic select_core;
  logic cfg_write;
  logic local_read;
  logic core_read;
  logic error;
  logic respond;
  logic [31:0] local_data;

  // Synchronize presetn on both clocks
  lsc_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // The clk_core copy takes presetn as data, not as a reset
  lsc_sync u_cfg_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (cfg_reset_n)
  );

  // Watch the clk_core reset
  lsc_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (reset_n),
    .d     (core_running),
    .q     (core_ready)
  );

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      core_ready_previous <= 1'b0;
    end else begin
      core_ready_previous <= core_ready;
    end
  end

  assign core_release = core_ready & ~core_ready_previous;

  // Synchronize the acknowledges
  // Both reset high, so that no request starts until an acknowledge left
  // over from before presetn has been seen low. A clk_core read waits for
  // this too, because the reset state from clk_core shows in the same cycle.
  lsc_sync #(
    .RESET_VALUE (1'b1)
  ) u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (reset_n),
    .d     (cfg_ack_core),
    .q     (cfg_ack)
  );

  lsc_sync #(
    .RESET_VALUE (1'b1)
  ) u_read_ack_sync (
    .clk   (pclk),
    .rst_n (reset_n),
    .d     (read_ack_core),
    .q     (read_ack)
  );

  // Decode the access phase
  assign word_address = apb_paddr[11:2];
  assign access = apb_psel & apb_penable & ~apb_pready & ~read_pending;
  assign select_ctrl = word_address == ADDRESS_CTRL;
  assign select_skew_limit = word_address == ADDRESS_SKEW_LIMIT;
  assign select_fault_mask = word_address == ADDRESS_FAULT_MASK;
  assign select_cfg_status = word_address == ADDRESS_CFG_STATUS;
  assign select_core = (word_address >= ADDRESS_CORE_FIRST && word_address <= ADDRESS_CORE_LAST) || (word_address >= ADDRESS_LOG_FIRST && word_address <= ADDRESS_LOG_LAST);

  assign cfg_write = access & apb_pwrite & (select_ctrl | select_skew_limit | select_fault_mask);
  assign local_read = access & ~apb_pwrite & (select_ctrl | select_skew_limit | select_fault_mask | select_cfg_status);
  assign core_read = access & ~apb_pwrite & select_core;
  assign error = (access & ~cfg_write & ~local_read & ~core_read) | core_refused;

  // Read the pclk registers
  assign cfg_busy = cfg_pending | (cfg_req & ~cfg_ack);

  always_comb begin
    local_data = 32'd0;
    if (select_ctrl) begin
      local_data = {30'd0, log_en, fault_en};
    end
    if (select_skew_limit) begin
      local_data = {24'd0, skew_limit};
    end
    if (select_fault_mask) begin
      local_data = {29'd0, mask};
    end
    if (select_cfg_status) begin
      local_data = {30'd0, ~core_ready, cfg_busy};
    end
  end

  // Write the configuration registers
  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      fault_en <= 1'b1;
      log_en <= 1'b1;
      skew_limit <= 8'd64;
      mask <= 3'd0;
    end else if (cfg_write) begin
      if (select_ctrl) begin
        fault_en <= apb_pwdata[0];
        log_en <= apb_pwdata[1];
      end
      if (select_skew_limit) begin
        skew_limit <= apb_pwdata[7:0];
      end
      if (select_fault_mask) begin
        mask <= apb_pwdata[2:0];
      end
    end
  end

  // Request a configuration transfer
  // Pending from reset, so that presetn release sends the word again.
  assign cfg_start = cfg_pending & ~cfg_req & ~cfg_ack & core_ready;

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      cfg_pending <= (cfg_pending & ~cfg_start) | cfg_write | core_release;
      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Hold the word while the transfer runs
  always_ff @(posedge pclk) begin
    if (cfg_start) begin
      cfg_hold <= {mask, skew_limit, log_en, fault_en};
    end
  end

  // Request a clk_core read
  assign read_idle = ~read_req & ~read_ack;
  assign read_returning = ~read_req & read_ack;
  assign core_refused = core_read & ~core_ready & ~read_returning;
  assign read_start = core_read & core_ready & read_idle;
  assign read_done = read_pending & read_req & read_ack;
  assign read_abort = read_pending & ~read_done & ~core_ready;

  // A read refused by a checker reset keeps its request up until
  // clk_core answers, so that a late acknowledge cannot meet a new request.
  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      read_req <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (read_start) begin
        read_req <= 1'b1;
      end else if (read_ack) begin
        read_req <= 1'b0;
      end
      if (read_start) begin
        read_pending <= 1'b1;
      end else if (read_done || read_abort) begin
        read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (read_start) begin
      read_address <= word_address;
    end
  end

  // Register the response
  assign respond = cfg_write | local_read | error | read_done | read_abort;

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= respond;
      if (respond) begin
        apb_pslverr <= error | read_abort | (read_done & ~read_valid);
        apb_prdata <= 32'd0;
        if (local_read) begin
          apb_prdata <= local_data;
        end
        if (read_done && read_valid) begin
          apb_prdata <= read_data;
        end
      end
    end
  end

  // Cross to clk_core
  lsc_cdc #(
    .LOG_ENTRIES (LOG_ENTRIES)
  ) u_cdc (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cfg_reset_n    (cfg_reset_n),
    .core_running   (core_running),
    .cfg_req        (cfg_req),
    .cfg_word       (cfg_hold),
    .cfg_ack        (cfg_ack_core),
    .cfg_fault_en   (cfg_fault_en),
    .cfg_log_en     (cfg_log_en),
    .cfg_skew_limit (cfg_skew_limit),
    .cfg_mask       (cfg_mask),
    .read_req       (read_req),
    .read_address   (read_address),
    .read_ack       (read_ack_core),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .status         (status),
    .fault_pair     (fault_pair),
    .skew           (skew),
    .log_count      (log_count),
    .log_lost       (log_lost),
    .signatures     (signatures),
    .sig_pairs      (sig_pairs),
    .log_words      (log_words)
  );

endmodule
