// Register crossing, clk_core side

module lsc_cdc #(
  parameter int LOG_ENTRIES = 8
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic cfg_reset_n,
  output logic core_running,

  input  logic cfg_req,
  input  logic [12:0] cfg_word,
  output logic cfg_ack,
  output logic cfg_fault_en,
  output logic cfg_log_en,
  output logic [7:0] cfg_skew_limit,
  output logic [2:0] cfg_mask,

  input  logic read_req,
  input  logic [9:0] read_address,
  output logic read_ack,
  output logic [31:0] read_data,
  output logic read_valid,

  input  logic [9:0] status,
  input  logic [31:0] fault_pair,
  input  logic [10:0] skew,
  input  logic [3:0] log_count,
  input  logic log_lost,
  input  logic [127:0] signatures,
  input  logic [31:0] sig_pairs,
  input  logic [LOG_ENTRIES*224-1:0] log_words
);

  // Word addresses of the clk_core registers
  localparam logic [9:0] ADDRESS_STATUS = 10'd4;
  localparam logic [9:0] ADDRESS_FAULT_PAIR = 10'd5;
  localparam logic [9:0] ADDRESS_SKEW = 10'd6;
  localparam logic [9:0] ADDRESS_LOG_COUNT = 10'd7;
  localparam logic [9:0] ADDRESS_SIG_C0_REG = 10'd8;
  localparam logic [9:0] ADDRESS_SIG_C0_STORE = 10'd9;
  localparam logic [9:0] ADDRESS_SIG_C1_REG = 10'd10;
  localparam logic [9:0] ADDRESS_SIG_C1_STORE = 10'd11;
  localparam logic [9:0] ADDRESS_SIG_PAIRS = 10'd12;
  localparam logic [9:0] ADDRESS_CFG_ACTIVE = 10'd13;
  localparam int ADDRESS_LOG = 64;

  logic cfg_req_core;
  logic cfg_load;
  logic read_req_core;
  logic read_sample;
  logic read_sampled;
  logic sample_running;
  logic [31:0] snapshot_c0_store;
  logic [31:0] snapshot_c1_reg;
  logic [31:0] snapshot_c1_store;
  logic [31:0] snapshot_pairs;
  logic [31:0] log_value;
  logic [31:0] selected;

  // Show the reset state to pclk
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // Synchronize the configuration request
  lsc_sync u_cfg_req_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (cfg_req),
    .q     (cfg_req_core)
  );

  // Acknowledge one cycle after the request
  always_ff @(posedge clk_core) begin
    if (!cfg_reset_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_core;
    end
  end

  assign cfg_load = cfg_req_core & ~cfg_ack;

  // Load the whole configuration word at once
  // The copy and its handshake take presetn synchronously, never as an
  // asynchronous reset, so that every bit changes at the same edge. An
  // asynchronous reset could show a mixed word to the skew and fault logic.
  always_ff @(posedge clk_core) begin
    if (!cfg_reset_n) begin
      cfg_fault_en <= 1'b1;
      cfg_log_en <= 1'b1;
      cfg_skew_limit <= 8'd64;
      cfg_mask <= 3'd0;
    end else if (cfg_load) begin
      cfg_fault_en <= cfg_word[0];
      cfg_log_en <= cfg_word[1];
      cfg_skew_limit <= cfg_word[9:2];
      cfg_mask <= cfg_word[12:10];
    end
  end

  // Synchronize the read request
  // The read handshake has no reset on clk_core, so that rst_core_n cannot
  // pulse the sample enable while pclk takes the held value.
  lsc_sync u_read_req_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (read_req),
    .q     (read_req_core)
  );

  // Acknowledge one cycle after the sample
  always_ff @(posedge clk_core) begin
    read_sampled <= read_sample;
    if (!read_req_core) begin
      read_ack <= 1'b0;
    end else if (read_sampled) begin
      read_ack <= 1'b1;
    end
  end

  assign read_sample = read_req_core & ~read_ack & ~read_sampled;

  // Take the signature snapshot
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snapshot_c0_store <= 32'd0;
      snapshot_c1_reg <= 32'd0;
      snapshot_c1_store <= 32'd0;
      snapshot_pairs <= 32'd0;
    end else if (read_sample && read_address == ADDRESS_SIG_C0_REG) begin
      snapshot_c0_store <= signatures[63:32];
      snapshot_c1_reg <= signatures[95:64];
      snapshot_c1_store <= signatures[127:96];
      snapshot_pairs <= sig_pairs;
    end
  end

  // Select a log word
  always_comb begin
    log_value = 32'd0;
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      for (int word = 0; word < 7; word++) begin
        log_value = log_value | ({32{read_address == 10'(ADDRESS_LOG + 8 * entry + word)}} & log_words[(7 * entry + word) * 32 +: 32]);
      end
    end
  end

  // Select a register
  always_comb begin
    case (read_address)
      ADDRESS_STATUS: selected = {22'd0, status};
      ADDRESS_FAULT_PAIR: selected = fault_pair;
      ADDRESS_SKEW: selected = {{21{skew[10]}}, skew};
      ADDRESS_LOG_COUNT: selected = {23'd0, log_lost, 4'd0, log_count};
      ADDRESS_SIG_C0_REG: selected = signatures[31:0];
      ADDRESS_SIG_C0_STORE: selected = snapshot_c0_store;
      ADDRESS_SIG_C1_REG: selected = snapshot_c1_reg;
      ADDRESS_SIG_C1_STORE: selected = snapshot_c1_store;
      ADDRESS_SIG_PAIRS: selected = snapshot_pairs;
      ADDRESS_CFG_ACTIVE: selected = {13'd0, cfg_mask, cfg_skew_limit, 6'd0, cfg_log_en, cfg_fault_en};
      default: selected = log_value;
    endcase
  end

  // Hold the sampled value for pclk
  // No reset, so that a checker reset keeps a value that pclk may be taking.
  always_ff @(posedge clk_core) begin
    if (read_sample) begin
      read_data <= selected;
    end
  end

  // Mark a sample taken near a checker reset as invalid
  // The domain must be running at the sample and one cycle later, so a
  // value that rst_core_n may have cleared, even in part, is answered with
  // pslverr. Neither flop has a reset, so that a reset cannot change them
  // while pclk takes them.
  always_ff @(posedge clk_core) begin
    if (read_sample) begin
      sample_running <= core_running;
    end
    if (read_sampled) begin
      read_valid <= sample_running & core_running;
    end
  end

endmodule
